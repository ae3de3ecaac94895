#!/usr/bin/env bash
# Unit test of render_core against the C++ model. Usage: run.sh [quick|full|faults]
#   quick   random units on both groups, real and random tables
#   full    quick, then every lane-0 offset dx -2048..2047, dy -512..511 of
#           each type through both groups (the memory rule)
#   faults  plants each fault of the list below in a copy of the RTL; the
#           test must fail on every one
# The build folder is $BUILD/unit_render (default build/r), JOBS the
# Verilator build jobs (default 4). Exits non-zero on the first failure.
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
set_name=${1:-quick}
out=$root/${BUILD:-build/r}/unit_render
here=tb/unit/render
mkdir -p "$out"

make -s -C model/cpp BUILD="$out/model" "$out/model/libd2db_model.a"

# build rtl_dir obj_dir
build() {
  verilator --cc --exe --build -j "${JOBS:-4}" --top-module render_tb --prefix Vrender_tb -O2 --assert \
    --x-assign unique --x-initial unique \
    -CFLAGS "-std=c++17 -O2 -I$root/model/cpp/include" -LDFLAGS "$out/model/libd2db_model.a" \
    --Mdir "$2" -o render_tb rtl/common/d2db_pkg.sv rtl/common/reset_leaf.sv "$1"/*.sv tb/prims/ecp5_prims.sv \
    $here/render_tb.sv $here/main.cpp > "$2.log" 2>&1 || { tail -30 "$2.log"; return 1; }
}

tables=model/optics/data/d2db.tab
quick() {
  local sim=$1
  "$sim" random --seed 1 --units 3000 --tables $tables --settings model/optics/data/d2db_binary.set
  "$sim" random --seed 2 --units 3000 --tables $tables --settings model/optics/data/d2db_attpsm.set
  "$sim" random --seed 3 --units 3000
  "$sim" random --seed 4 --units 3000 --table-bits 11
}

# replace FILE ORIGINAL PLANTED: the original text must occur exactly once
replace() {
  python3 - "$@" <<'EOF'
import sys
path, original, planted = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"fault text not found exactly once in {path}: {original}")
open(path, "w").write(text.replace(original, planted))
EOF
}

# plant NUMBER DIR: the fault's name on stdout, its edits in DIR
plant() {
  local d=$2
  case $1 in
    1) echo "read path: colour of the even column taken from Iu"
       replace $d/lane_lookup.sv "stripe_3[0]   <= even_stripe;" "stripe_3[0]   <= iu_2[3:2];" ;;
    2) echo "broken map in both paths: colour from (iu - 1) >> 2"
       replace $d/lane_lookup.sv "stripe_3[0]   <= even_stripe;" \
         "stripe_3[0]   <= 2'((iu_2 + 7'(iu_2[0]) - 7'd1) >> 2);"
       replace $d/render_core.sv "wire [1:0] stripe   = write_iu_1[3:2];" \
         "wire [1:0] stripe   = 2'((write_iu_1 - 7'd1) >> 2);" ;;
    3) echo "even-row u weight taken from h"
       replace $d/lane_interp.sv "weight_1[0] <= {g_b, 4'b0000} - gh_b;" "weight_1[0] <= {h_b, 4'b0000} - gh_b;" ;;
    4) echo "low product of the odd row dropped"
       replace $d/lane_interp.sv "odd_3    <= diff_2[2][0] ? weight_2[1] : 9'd0;" "odd_3    <= 9'd0;" ;;
    5) echo "lane 1 ignores its mask bit"
       replace $d/lane_group.sv ".live(read && token_mask[j])" ".live(read && (j == 1 || token_mask[j]))" ;;
    6) echo "combiner weights kernels 0 and 1 alike"
       replace $d/combiner.sv ".a(set_weight[step_pipe[14][2:1]])" ".a(set_weight[{step_pipe[14][2], 1'b0}])" ;;
    7) echo "the pop overtakes the last read of a unit"
       replace $d/render_core.sv "      group_pop   <= pop_request;" "      group_pop   <= unit_pop;" ;;
    8) echo "odd steps of the combiner take the live kernel data"
       replace $d/combiner.sv "wire [17:0] s_re = fetch_step[0] ? held[17:0] : kernel_data[17:0];" \
         "wire [17:0] s_re = kernel_data[17:0];" ;;
    9) echo "row product drops h = 16"
       replace $d/lane_interp.sv "(h_2[4] ? 21'(diff_2[1]) <<< 2 : h_2[2] ? 21'(diff_2[1]) : 21'sd0)" \
         "(h_2[2] ? 21'(diff_2[1]) : 21'sd0)" ;;
  esac
}

if [ "$set_name" = faults ]; then
  status=0
  for number in 1 2 3 4 5 6 7 8 9; do
    dir=$out/fault$number
    rm -rf "$dir" && mkdir -p "$dir"
    cp rtl/render/*.sv "$dir/"
    echo "fault $number: $(plant $number "$dir")"
    build "$dir" "$dir/obj"
    # The broken map keeps the data right, so the memory rule must catch it.
    if [ $number = 2 ]; then
      run=("$dir/obj/render_tb" sweep --type 0 --dx -1200 1100 --dy -470 470)
    else
      run=("$dir/obj/render_tb" random --seed 5 --units 400 --table-bits 11)
    fi
    if "${run[@]}" > "$dir/run.log" 2>&1; then
      echo "  not detected"
      status=1
    else
      grep -m 3 -e "FAIL\|Error\|sum \|code " "$dir/run.log" | sed 's/^/  /'
    fi
  done
  [ $status = 0 ] && echo "faults: every planted fault was detected"
  exit $status
fi

build rtl/render "$out/obj"
sim=$out/obj/render_tb
quick "$sim"

if [ "$set_name" = full ]; then
  pids=()
  for type in 0 1 3; do
    "$sim" sweep --type $type --dx -2048 2047 --dy -512 511 > "$out/sweep_$type.log" 2>&1 &
    pids+=($!)
  done
  status=0
  for i in 0 1 2; do
    wait "${pids[$i]}" || status=1
  done
  cat "$out"/sweep_*.log
  exit $status
fi
