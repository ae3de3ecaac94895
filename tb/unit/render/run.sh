#!/usr/bin/env bash
# Unit test of render_core against the C++ model. Usage: run.sh [quick|full|faults [N ...]]
#   quick   random units on both groups, real and random tables, layer 0
#           alone and both layers, the settle hold after a change of t_1, and
#           a stream with a lost layer-0 unit that layer_partner must stop
#   full    quick, then every lane-0 offset dx -2048..2047, dy -512..511 of
#           each type through both groups (the memory rule)
#   faults  plants each fault of the list below, or those numbered, in a
#           copy of the RTL; the test must fail on every one
# The build folder is $BUILD/unit_render (default build/r), JOBS the
# Verilator build jobs (default 4). Exits non-zero on the first failure.
set -euo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
set_name=${1:-quick}
out=$(realpath -m "${BUILD:-build/r}")/unit_render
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
settings=model/optics/data
quick() {
  local sim=$1
  "$sim" random --seed 1 --units 3000 --tables $tables --settings $settings/d2db_binary.set
  "$sim" random --seed 2 --units 3000 --tables $tables --settings $settings/d2db_attpsm.set
  "$sim" random --seed 3 --units 3000
  "$sim" random --seed 4 --units 3000 --table-bits 11
  "$sim" random --seed 5 --units 3000 --layers 2 --tables $tables --settings $settings/d2db_tritone.set
  "$sim" random --seed 6 --units 3000 --layers 2 --tables $tables --settings $settings/d2db_attpsm.set --random-tfig1
  "$sim" random --seed 7 --units 3000 --layers 2
  "$sim" random --seed 8 --units 3000 --layers 2 --table-bits 11
  "$sim" settle --seed 9 --units 20 --table-bits 11
  orphan "$sim" "$out/orphan.log"
}

# orphan SIM LOG: the stream loses a layer-0 unit, and the run must stop on
# the layer_partner assertion, not pass and not fail for another reason
orphan() {
  if "$1" orphan --seed 10 --units 400 --table-bits 11 > "$2" 2>&1; then
    echo "orphan: a layer-1 unit without its layer-0 unit passed"
    return 1
  fi
  if ! grep -q "layer_partner" "$2"; then
    echo "orphan: the run failed without the layer_partner assertion"
    tail -5 "$2"
    return 1
  fi
  grep -m 1 "layer_partner" "$2"
  echo "orphan: stopped by layer_partner as it must"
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
    7) echo "the pop a cycle late, so the next unit is chosen from a stale head"
       replace $d/combiner.sv "busy && step == 3'd4 && last_lane" "busy && step == 3'd5 && last_lane" ;;
    8) echo "odd steps of the combiner take the live kernel data"
       replace $d/combiner.sv "wire [17:0] s_re = work_step[0] ? held[17:0] : kernel_data[17:0];" \
         "wire [17:0] s_re = kernel_data[17:0];" ;;
    9) echo "row product drops h = 16"
       replace $d/lane_interp.sv "(h_2[4] ? 21'(diff_2[1]) <<< 2 : h_2[2] ? 21'(diff_2[1]) : 21'sd0)" \
         "(h_2[2] ? 21'(diff_2[1]) : 21'sd0)" ;;
    10) echo "the quad takes layer-1 tokens for empty ones"
       replace $d/render_core.sv ".in_empty(vx_data[0].empty)" ".in_empty(vx_data[0].empty || vx_data[0].layer)" ;;
    11) echo "the combiner skips the layer-1 requests"
       replace $d/combiner.sv "read_valid <= busy && (step[0] || layered);" "read_valid <= busy && step[0];" ;;
    12) echo "layer-1 odd products from the even operands"
       replace $d/combiner.sv "operand1_0 <= work_step[0] ? operand1_1 : held[17:0];" "operand1_0 <= held[17:0];" ;;
    13) echo "the layer-0 request names the head"
       replace $d/combiner.sv "read_entry  <= head + 4'(step[0] && layered);" "read_entry  <= head;" ;;
    14) echo "a layer-1 head is offered before the unit behind it is done"
       replace $d/unit_queue.sv "valid <= waiting != '0 && !(head[16] && waiting == (ADDR + 1)'(1));" \
         "valid <= waiting != '0;" ;;
    15) echo "a pixel unit with layer 1 pops one entry"
       replace $d/combiner.sv "assign unit_pop_two = layered;" "assign unit_pop_two = 1'b0;" ;;
    16) echo "a pop of two returns one credit"
       replace $d/render_core.sv "(QUEUE_ADDR + 1)'(unit_pop_two) + 1'b1 : '0);" "(QUEUE_ADDR + 1)'(1) : '0);" ;;
    17) echo "idle between the two layer units of a pixel"
       replace $d/render_core.sv "if (accept[g]) open[g] <= !pixel_closing[g];" "if (accept[g]) open[g] <= !closing[g];" ;;
    18) echo "pixels owed for layer-1 units too"
       replace $d/render_core.sv "(pixel_closing[0] ? 8'd4 : 8'd0) + (pixel_closing[1] ? 8'd2 : 8'd0)" \
         "(closing[0] ? 8'd4 : 8'd0) + (closing[1] ? 8'd2 : 8'd0)" ;;
    19) echo "rounding constant of the amplitude dropped"
       replace $d/combiner.sv "term1_6      <= 38'(term1_5) + 38'sd16384;" "term1_6      <= 38'(term1_5);" ;;
    20) echo "d_1 from t_0"
       replace $d/combiner.sv "d1_re <= sat18(38'(set_tfig1_re) - 38'(set_tbg_re));" \
         "d1_re <= sat18(38'(set_tfig0_re) - 38'(set_tbg_re));" ;;
    21) echo "t_1 left out of the settle check"
       replace $d/combiner.sv "      differs[i] <= settings_in[i] != settings[i];" \
         "      differs[i] <= i != 4 && i != 5 && settings_in[i] != settings[i];" ;;
    22) echo "layer_partner never fires"
       replace $d/unit_queue.sv "layer_partner: assert (!(head[16]" "layer_partner: assert (1'b1 || !(head[16]" ;;
  esac
}

if [ "$set_name" = faults ]; then
  status=0
  numbers=${*:2}
  for number in ${numbers:-$(seq 1 22)}; do
    dir=$out/fault$number
    rm -rf "$dir" && mkdir -p "$dir"
    cp rtl/render/*.sv "$dir/"
    echo "fault $number: $(plant $number "$dir")"
    if ! build "$dir" "$dir/obj"; then
      echo "  the planted copy did not build"
      status=1
      continue
    fi
    # The broken map keeps the data right, so the memory rule must catch it.
    # The faults of layer 1 need streams with both layers, the settle fault
    # the settle run and the silenced assertion the orphan check.
    case $number in
      2)     run=("$dir/obj/render_tb" sweep --type 0 --dx -1200 1100 --dy -470 470) ;;
      1[0-8]|20) run=("$dir/obj/render_tb" random --seed 5 --units 400 --table-bits 11 --layers 2) ;;
      21)    run=("$dir/obj/render_tb" settle --seed 9 --units 20 --table-bits 11) ;;
      22)    run=(orphan "$dir/obj/render_tb" "$dir/orphan.log") ;;
      *)     run=("$dir/obj/render_tb" random --seed 5 --units 400 --table-bits 11) ;;
    esac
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
