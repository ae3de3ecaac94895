#!/usr/bin/env bash
# Runs of the binning units against the C++ model and the scheduler reference;
# exits non-zero on the first difference
# usage: BUILD=DIR tb/unit/binning/run.sh
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/binning
mkdir -p "$out"
here=tb/unit/binning
rtl="rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv rtl/bin/*.sv"

make -s -C model/cpp BUILD="$PWD/$out/model" "$PWD/$out/model/d2db_model" "$PWD/$out/model/libd2db_model.a"
model=$PWD/$out/model/d2db_model
g++ -O2 -std=c++17 -Imodel/cpp/include $here/model_tokens.cpp "$out/model/libd2db_model.a" -pthread \
  -o "$out/model_tokens"

build_render() {
  verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$1" \
    -o render_tb "${@:2}" $here/render_tb.sv --top-module render_tb > "$1.log" 2>&1
}

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$out/figure_obj" \
  -o figure_tb $rtl $here/figure_tb.sv --top-module figure_tb > "$out/figure_build.log" 2>&1
build_render "$out/render_obj" $rtl

# four-state reset check
iverilog -g2012 -o "$out/reset_tb" $rtl $here/reset_tb.sv 2> /dev/null
vvp -n "$out/reset_tb" | tee "$out/reset.log" | grep -q "reset check passed" || { cat "$out/reset.log"; exit 1; }
echo "reset: no unknown control output"

# figure path: random bands with bad records, extremes and full bins
for seed in 1 2 3; do
  dir=$out/figures$seed
  mkdir -p "$dir"
  python3 $here/cases.py figures $seed 12 "$dir"
  "$model" pieces --case "$dir/figures.case" > "$dir/model.txt"
  (cd "$dir" && "$OLDPWD/$out/figure_obj/figure_tb" +stall_wr=$((seed * 20)) > sim.log)
  python3 $here/check.py figures "$dir" "$dir/model.txt"
done

# render path: random bins, full bins, model patterns, then aborts
run_render() {
  local name=$1 listing0=$2 listing1=$3 bench=$4
  shift 4
  local dir=$out/render_$name
  mkdir -p "$dir"
  python3 $here/cases.py render "$dir" "$listing0" "$listing1"
  echo "== $name"
  if ! (cd "$dir" && "$OLDPWD/$bench" "$@" > sim.log 2>&1); then
    echo "FAIL: the bench stopped, $(grep -m1 "Error\|Fatal" "$dir/sim.log")"
    python3 $here/check.py render "$dir" ${rate:-} || true
    return 1
  fi
  python3 $here/check.py render "$dir" ${rate:-}
}

bench=$out/render_obj/render_tb
python3 $here/cases.py random 7 "$out/random.case"
"$model" pieces --tritone --case "$out/random.case" > "$out/random.txt"
python3 $here/cases.py full 3 "$out/full.case"
"$model" pieces --tritone --case "$out/full.case" > "$out/full.txt"
python3 $here/cases.py pairing 5 "$out/pairing.case"
"$model" pieces --tritone --case "$out/pairing.case" > "$out/pairing.txt"
# the reference against the model's schedule_group, then against its wrong mask
python3 $here/check.py model "$out/model_tokens" "$out/random.txt"
python3 $here/check.py model "$out/model_tokens" "$out/full.txt"
python3 $here/check.py model "$out/model_tokens" "$out/random.txt" --cull-per-group > "$out/model_fault.log" || true
grep -q "FAIL: unit at" "$out/model_fault.log" || { echo "model: group-wide mask not caught"; exit 1; }
echo "model: group-wide mask caught, $(cat "$out/model_fault.log")"

# The reference's pairing against the model's, exact on every pattern and
# offset of the model's rate gate. The two-way table must fail it.
gate_patterns="contacts squares squares-gap dots45 dots45n slant45 slant45n slant45-gap slant45n-gap"
gate_offsets="0,0 64,0 128,0 192,0 0,64 0,128 96,160 17,43"
mkdir -p "$out/gate"
for pattern in $gate_patterns; do
  for offset in $gate_offsets; do
    name=$out/gate/${pattern}_${offset/,/_}
    "$model" gen --pattern $pattern --offset $offset --out "$name.case" > /dev/null
    "$model" pieces --case "$name.case" > "$name.txt"
  done
  python3 $here/check.py pairing "$out/model_tokens" --exact "$out/gate/${pattern}_"*.txt
  if [ $pattern = slant45-gap ]; then
    python3 $here/check.py pairing "$out/model_tokens" --exact --ways 2 "$out/gate/slant45-gap_128_0.txt" \
      > "$out/pairing_fault.log" || true
  fi
  rm -f "$out/gate/${pattern}_"*
done
grep -q "FAIL: .* not paired as the model" "$out/pairing_fault.log" || { echo "pairing: two ways not caught"; exit 1; }
echo "pairing: two ways caught, $(grep FAIL "$out/pairing_fault.log")"
# random bands are reported, not held to the model
python3 $here/check.py pairing "$out/model_tokens" "$out/random.txt" "$out/full.txt" "$out/pairing.txt"

run_render random "$out/random.txt" "$out/random.txt" $bench
run_render full "$out/full.txt" "$out/full.txt" $bench +stall_vx=40 +stall_rsp=30
run_render pairing "$out/pairing.txt" "$out/pairing.txt" $bench
# Worst-density patterns: every pattern at the worst offset of the model's
# rate gate, the 45-degree patterns with gaps at every offset of the gate,
# and the rest at the bench's own offset. Band 0 must end within 0.5% of
# the model's cycles.
specs="contacts:0,0 squares:128,0 slant45:17,43 slant45n:17,43 dots45:0,128 dots45n:128,0 squares-gap:128,0"
for pattern in slant45-gap slant45n-gap; do
  for offset in $gate_offsets; do specs="$specs $pattern:$offset"; done
done
specs="$specs dots45:17,43 dots45n:17,43 squares:17,43 squares-gap:17,43 contacts:17,43"
for spec in $specs; do
  pattern=${spec%:*} offset=${spec#*:}
  name=${pattern}_${offset/,/_}
  "$model" gen --pattern $pattern --offset $offset --out "$out/$name.case" > /dev/null
  "$model" pieces --case "$out/$name.case" > "$out/$name.txt"
  model_rate=$("$model" rate --pattern $pattern --offset $offset | tail -1)
  rate="--rate --model $(echo "$model_rate" | awk '{print $11}')" \
    run_render pattern_$name "$out/$name.txt" "$out/random.txt" $bench +stall_vx=0 +stall_rd=0 +stall_rsp=0
  echo "model rate: $model_rate"
done
for at in 5 2000 60000; do
  run_render abort$at "$out/squares_17_43.txt" "$out/random.txt" $bench +abort_at=$at +stall_vx=40
done

# Planted faults, each in a copy of the scheduler or the canceller, must
# fail the comparison with the expected message, or the comparison proves
# nothing.
plant() {
  local name=$1 edit=$2 expect=$3 listing=${4:-$out/random.txt}
  shift $(($# < 4 ? $# : 4))
  local dir=$out/fault_$name file=${unit:-group_sched}
  mkdir -p "$dir"
  sed "$edit" rtl/bin/$file.sv > "$dir/$file.sv"
  cmp -s rtl/bin/$file.sv "$dir/$file.sv" && { echo "fault $name: the edit did not apply"; exit 1; }
  build_render "$dir/render_obj" rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv $(ls rtl/bin/*.sv | grep -v $file) \
    "$dir/$file.sv" || { echo "fault $name: the faulty copy does not build"; exit 1; }
  run_render fault_$name "$listing" "$out/random.txt" "$dir/render_obj/render_tb" "$@" > "$dir/check.log" || true
  grep -q "$expect" "$dir/check.log" || { echo "fault $name: not caught"; cat "$dir/check.log"; exit 1; }
  echo "fault $name: caught, $(grep -m1 FAIL "$dir/check.log")"
}

# every lane of a group adds a piece that meets any of its windows
plant group_mask "s/r5_mask\[j\] <= 4'(lanes_met);/r5_mask[j] <= lanes_met != 0 ? 4'((1 << LANES) - 1) : 4'd0;/" \
  "differ from the reference"
# The pair ignores a claim of the quad in the same cycle. Both then take a
# pair, the count of pairs left wraps, and the claims run on past the bin.
plant claim_tie "s/ \&\& !(want\[0\] \&\& quad_blocks_pair);/;/" "quad took\|did not finish"
# a bin loads only while the other buffer is empty too
rate=--rate plant serial_load "s/ \&\& !full\[write_buf\] \&\& cancel_idle/ \&\& full == '0 \&\& cancel_idle/" \
  "above the estimate" "$out/dots45_17_43.txt" +stall_vx=0 +stall_rd=0 +stall_rsp=0
# the canceller enters vertices into the two lower ways only
unit=vertex_cancel plant two_ways "s/usable\[w\] = s3_open\[w\] \&\&/usable[w] = w < 2 \&\& s3_open[w] \&\&/" \
  "differ from the reference" "$out/slant45-gap_128_0.txt" +stall_vx=0 +stall_rd=0 +stall_rsp=0
# a new vertex takes the lowest free way, even below an older one of its key
unit=vertex_cancel plant age "s/ \&\& (s3_same >> (w + 1)) == '0;/;/" "differ from the reference" "$out/pairing.txt"
# vertices issue on any cycle, so a read can miss the write of the vertex
# three cycles ahead. The fault shows only when a piece reaches an empty
# queue one cycle after the last vertex of the one before, so the SRAM
# answers are stalled often enough for the queue to run dry; at the
# default stall rate bin fetch's cadence never lines a piece up that way,
# and with its answer slice neither does a stall rate of 50%.
unit=vertex_cancel plant phase "s/phase <= !phase;/phase <= issue;/" "a vertex three cycles behind" \
  "$out/random.txt" +stall_rsp=80
# the bucket leaves out the type
unit=vertex_cancel plant untyped "s/ ^ {key.vtype, 7'd0}//" "differ from the reference" "$out/pairing.txt"
echo "binning: all passed"
