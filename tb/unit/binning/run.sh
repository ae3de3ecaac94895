#!/usr/bin/env bash
# Runs of the binning units against the C++ model and the scheduler reference;
# exits non-zero on the first difference
# usage: BUILD=DIR tb/unit/binning/run.sh
set -euo pipefail
cd "$(dirname "$0")/../../.."

mkdir -p "${BUILD:-build}/binning"
out=$(realpath "${BUILD:-build}/binning")
here=tb/unit/binning
rtl="rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv rtl/bin/*.sv"

make -s -C model/cpp BUILD="$out/model" "$out/model/d2db_model" "$out/model/libd2db_model.a"
model=$out/model/d2db_model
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
iverilog -g2012 -o "$out/reset_tb" $rtl $here/reset_tb.sv 2> "$out/reset_build.log" \
  || { echo "FAIL: the reset bench does not build"; grep -i "error" "$out/reset_build.log"; exit 1; }
vvp -n "$out/reset_tb" | tee "$out/reset.log" | grep -q "reset check passed" || { cat "$out/reset.log"; exit 1; }
echo "reset: no unknown control output"

# figure path: random bands with bad records, extremes and full bins
for seed in 1 2 3; do
  dir=$out/figures$seed
  mkdir -p "$dir"
  python3 $here/cases.py figures $seed 12 "$dir"
  "$model" pieces --case "$dir/figures.case" > "$dir/model.txt"
  (cd "$dir" && "$out/figure_obj/figure_tb" +stall_wr=$((seed * 20)) > sim.log)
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
  if ! (cd "$dir" && "$bench" "$@" > sim.log 2>&1); then
    echo "FAIL: the bench stopped, $(grep -m1 "Error\|Fatal" "$dir/sim.log")"
    python3 $here/check.py render "$dir" ${checks:-} || true
    return 1
  fi
  python3 $here/check.py render "$dir" ${checks:-}
}

bench=$out/render_obj/render_tb
python3 $here/cases.py random 7 "$out/random.case"
"$model" pieces --tritone --case "$out/random.case" > "$out/random.txt"
python3 $here/cases.py full 3 "$out/full.case"
"$model" pieces --tritone --case "$out/full.case" > "$out/full.txt"
python3 $here/cases.py pairing 5 "$out/pairing.case"
"$model" pieces --tritone --case "$out/pairing.case" > "$out/pairing.txt"
python3 $here/cases.py tritone 11 "$out/tritone.case"
"$model" pieces --tritone --case "$out/tritone.case" > "$out/tritone.txt"
python3 $here/cases.py regions 13 "$out/regions.case"
"$model" pieces --tritone --case "$out/regions.case" > "$out/regions.txt"
python3 $here/cases.py tt-pairing 17 "$out/tt_pairing.case"
"$model" pieces --tritone --case "$out/tt_pairing.case" > "$out/tt_pairing.txt"
python3 $here/cases.py binary 19 "$out/binary.case"
"$model" pieces --case "$out/binary.case" > "$out/binary.txt"
# the reference against the model's schedule_group, then against its wrong mask
python3 $here/check.py model "$out/model_tokens" "$out/random.txt"
python3 $here/check.py model "$out/model_tokens" "$out/full.txt"
python3 $here/check.py model "$out/model_tokens" "$out/random.txt" --cull-per-group > "$out/model_fault.log" || true
grep -q "FAIL: unit at" "$out/model_fault.log" || { echo "model: group-wide mask not caught"; exit 1; }
echo "model: group-wide mask caught, $(cat "$out/model_fault.log")"
# the reference's layer units against the model's, then with layer 0 sent first
python3 $here/check.py model "$out/model_tokens" "$out/tritone.txt" --layer-units
python3 $here/check.py model "$out/model_tokens" "$out/regions.txt" --layer-units
python3 $here/check.py model "$out/model_tokens" "$out/tritone.txt" --layer-units --swap-layers \
  > "$out/model_order.log" || true
grep -q "FAIL: unit at" "$out/model_order.log" || { echo "model: layer order not caught"; exit 1; }
echo "model: layer 0 first caught, $(cat "$out/model_order.log")"

# The reference's pairing against the model's, exact on every pattern and
# offset of the model's rate gate, binary and tri-tone. The two-way table
# must fail it.
gate_patterns="contacts squares squares-gap dots45 dots45n slant45 slant45n slant45-gap slant45n-gap"
gate_offsets="0,0 64,0 128,0 192,0 0,64 0,128 96,160 17,43"
tritone_patterns="tt-contacts-pads tt-lines-pads"
for pattern in $gate_patterns; do
  tritone_patterns="$tritone_patterns $pattern-tt-fig $pattern-tt-line $pattern-tt-bin"
done
mkdir -p "$out/gate"
for pattern in $gate_patterns $tritone_patterns; do
  for offset in $gate_offsets; do
    name=$out/gate/${pattern}_${offset/,/_}
    "$model" gen --pattern $pattern --offset $offset --out "$name.case" > /dev/null
    "$model" pieces --tritone --case "$name.case" > "$name.txt"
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
python3 $here/check.py pairing "$out/model_tokens" "$out/random.txt" "$out/full.txt" "$out/pairing.txt" \
  "$out/tritone.txt" "$out/regions.txt" "$out/tt_pairing.txt"

run_render random "$out/random.txt" "$out/random.txt" $bench
run_render full "$out/full.txt" "$out/full.txt" $bench +stall_vx=40 +stall_rsp=30
run_render pairing "$out/pairing.txt" "$out/pairing.txt" $bench
# tri-tone: half the figures in layer 1, full bins with odd counts in both
# regions, and pairs within and across the layers
run_render tritone "$out/tritone.txt" "$out/tritone.txt" $bench
run_render regions "$out/regions.txt" "$out/regions.txt" $bench +stall_vx=40 +stall_rsp=30
run_render tt_pairing "$out/tt_pairing.txt" "$out/tt_pairing.txt" $bench
# Worst-density patterns: every pattern at the worst offset of the model's
# rate gate, the 45-degree patterns with gaps at every offset of the gate,
# and the rest at the bench's own offset. Band 0 must end within 0.5% of
# the model's cycles.
specs="contacts:0,0 squares:128,0 slant45:17,43 slant45n:17,43 dots45:0,128 dots45n:128,0 squares-gap:128,0"
for pattern in slant45-gap slant45n-gap; do
  for offset in $gate_offsets; do specs="$specs $pattern:$offset"; done
done
specs="$specs dots45:17,43 dots45n:17,43 squares:17,43 squares-gap:17,43 contacts:17,43"
rate_run() {
  local pattern=${1%:*} offset=${1#*:}
  local name=${pattern}_${offset/,/_}
  "$model" gen --pattern $pattern --offset $offset --out "$out/$name.case" > /dev/null
  "$model" pieces ${2:-} --case "$out/$name.case" > "$out/$name.txt"
  model_rate=$("$model" rate --pattern $pattern --offset $offset | tail -1)
  checks="--rate --model $(echo "$model_rate" | awk '{print $11}')" \
    run_render pattern_$name "$out/$name.txt" "$out/random.txt" $bench +stall_vx=0 +stall_rd=0 +stall_rsp=0
  echo "model rate: $model_rate"
}
for spec in $specs; do rate_run $spec; done
# every tri-tone pattern at the worst offset of the model's rate gate
specs="tt-contacts-pads:64,0 tt-lines-pads:64,0 contacts-tt-fig:0,0 contacts-tt-line:0,0 contacts-tt-bin:0,0
  squares-tt-fig:128,0 squares-tt-line:128,0 squares-tt-bin:128,0 squares-gap-tt-fig:128,0
  squares-gap-tt-line:128,0 squares-gap-tt-bin:128,0 dots45-tt-fig:0,128 dots45-tt-line:0,128
  dots45-tt-bin:0,128 dots45n-tt-fig:128,0 dots45n-tt-line:128,0 dots45n-tt-bin:128,0
  slant45-tt-fig:128,0 slant45-tt-line:17,43 slant45-tt-bin:128,0 slant45n-tt-fig:128,0
  slant45n-tt-line:17,43 slant45n-tt-bin:128,0 slant45-gap-tt-fig:128,0 slant45-gap-tt-line:128,0
  slant45-gap-tt-bin:128,0 slant45n-gap-tt-fig:128,0 slant45n-gap-tt-line:128,0 slant45n-gap-tt-bin:128,0"
for spec in $specs; do rate_run $spec --tritone; done
for at in 5 2000 60000; do
  run_render abort$at "$out/squares_17_43.txt" "$out/random.txt" $bench +abort_at=$at +stall_vx=40
done
# Aborts taken by one group with a layer-1 unit open (1), with its layer-1
# unit closed and its layer-0 unit not begun (2) or open (3)
cut=(none layer-1-cut empty-layer-0-after-layer-1 layer-0-cut-after-layer-1)
for group in 0 1; do
  for when in 1 2 3; do
    checks="--expect ${cut[$when]}" run_render abort_tt${when}_$group "$out/tritone.txt" "$out/random.txt" $bench \
      +abort_at=3000 +abort_when=$when +abort_group=$group +stall_vx=40
  done
done

# Binary bands against the scheduler and canceller of release 1.2 (commit
# ca8d14a), whose every token and cycle they must repeat
release=$out/release
mkdir -p "$release"
for file in group_sched vertex_cancel; do git show ca8d14a:rtl/bin/$file.sv > "$release/$file.sv"; done
build_render "$release/render_obj" rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv \
  $(ls rtl/bin/*.sv | grep -v "group_sched\|vertex_cancel") "$release/group_sched.sv" "$release/vertex_cancel.sv"
lockstep() {
  local name=$1 listing0=$2 listing1=$3 bench=$4
  shift 4
  for side in new release; do
    mkdir -p "$out/lockstep_${name}_$side"
    python3 $here/cases.py render "$out/lockstep_${name}_$side" "$listing0" "$listing1"
  done
  (cd "$out/lockstep_${name}_new" && "$bench" "$@" > sim.log 2>&1)
  (cd "$out/lockstep_${name}_release" && "$release/render_obj/render_tb" "$@" > sim.log 2>&1)
  if ! cmp -s "$out/lockstep_${name}_new/render_out.txt" "$out/lockstep_${name}_release/render_out.txt"; then
    echo "FAIL: lockstep $name: the output differs from release 1.2's, first at"
    diff "$out/lockstep_${name}_new/render_out.txt" "$out/lockstep_${name}_release/render_out.txt" | head -3
    return 1
  fi
  echo "lockstep $name: $(grep -c "^T" "$out/lockstep_${name}_new/render_out.txt") tokens, every cycle as release 1.2"
}
lockstep binary "$out/binary.txt" "$out/binary.txt" $bench
lockstep squares_abort "$out/squares_17_43.txt" "$out/binary.txt" $bench +abort_at=2000 +stall_vx=40
lockstep slant45n-gap "$out/slant45n-gap_128_0.txt" "$out/binary.txt" $bench +stall_vx=0 +stall_rd=0 +stall_rsp=0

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
checks=--rate plant serial_load "s/ \&\& !full\[write_buf\] \&\& cancel_idle/ \&\& full == '0 \&\& cancel_idle/" \
  "above the estimate" "$out/dots45_17_43.txt" +stall_vx=0 +stall_rd=0 +stall_rsp=0
# the canceller enters vertices into the two lower ways only
unit=vertex_cancel plant two_ways "s/usable\[w\] = s3_open\[w\] \&\&/usable[w] = w < 2 \&\& s3_open[w] \&\&/" \
  "differ from the reference" "$out/slant45-gap_128_0.txt" +stall_vx=0 +stall_rd=0 +stall_rsp=0
# a new vertex takes the lowest free way, even below an older one of its key
unit=vertex_cancel plant age "s/ \&\& (s3_same >> (w + 1)) == '0;/;/" "differ from the reference" "$out/pairing.txt"
# Vertices issue on any cycle, so a read can miss the write of the vertex
# three cycles ahead. That miss needs a piece to reach an empty queue one
# cycle after the last vertex of the one before, which bin fetch's cadence
# brings only with the SRAM answers stalled 80% of the time, so at the
# default stall rate the phase check must catch it, and at 80%, with the
# phase check taken out, the miss itself.
unit=vertex_cancel plant phase "s/phase <= !phase;/phase <= issue;/" "an odd cycle of the phase" "$out/random.txt"
unit=vertex_cancel plant phase_miss "s/phase <= !phase;/phase <= issue;/; s/assert (!issue || even_cycle)/assert (1'b1)/" \
  "a vertex three cycles behind" "$out/random.txt" +stall_rsp=80
# the bucket leaves out the type
unit=vertex_cancel plant untyped "s/ ^ {key.vtype, 7'd0}//" "differ from the reference" "$out/pairing.txt"
# a layer-1 unit that keeps no vertex still sends its empty last token
plant empty_upper "s/r5_close_copy <= p4_tag.unit_end \&\& !p4_tag.layer;/r5_close_copy <= p4_tag.unit_end;/" \
  "without a vertex" "$out/tritone.txt"
# layer 1 is written upward from word 64, and the scanner reads it downward from 127
plant upper_upward "s/{layer_now ? ~layer_index\[6:1\] : layer_index\[6:1\], layer_index\[0\]}/layer_index/" \
  "differ from the reference\|read from the layer" "$out/tritone.txt"
# the canceller collects the open word of both layers in one register
unit=vertex_cancel plant shared_word "s/word_kill\[s4_layer\]/word_kill[0]/g; s/word_kill\[flush_layer\]/word_kill[0]/" \
  "differ from the reference" "$out/tt_pairing.txt"
# vertices pair across the layers
unit=vertex_cancel plant across "s/probe.key.layer  = held_layer;/probe.key.layer  = 1'b0;/" \
  "differ from the reference" "$out/tt_pairing.txt"
# an abort closes an open layer-1 unit but sends no layer-0 unit after it
plant owed_open "s/owed_after = unit_open \&\& lower_owed;/owed_after = 1'b0;/" "the abort rule asks for" \
  "$out/tritone.txt" +abort_at=3000 +abort_when=1 +stall_vx=40
# an abort after a closed layer-1 unit sends nothing
plant owed_closed "s/owed_after = token.layer;/owed_after = 1'b0;/" "the abort rule asks for" \
  "$out/tritone.txt" +abort_at=3000 +abort_when=2 +stall_vx=40
# Timing alone: a group claims only once its scanner has stopped, which
# costs a cycle per unit and changes no token. The lockstep must see it.
dir=$out/fault_late_claim
mkdir -p "$dir"
sed "s/assign want\[s\] = !claim_scanning || (claim_credit \&\& claim_at_end);/assign want[s] = !claim_scanning;/" \
  rtl/bin/group_sched.sv > "$dir/group_sched.sv"
cmp -s rtl/bin/group_sched.sv "$dir/group_sched.sv" && { echo "fault late_claim: the edit did not apply"; exit 1; }
build_render "$dir/render_obj" rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv $(ls rtl/bin/*.sv | grep -v group_sched) \
  "$dir/group_sched.sv"
run_render fault_late_claim "$out/binary.txt" "$out/binary.txt" "$dir/render_obj/render_tb" > "$dir/check.log"
lockstep fault_late_claim "$out/binary.txt" "$out/binary.txt" "$dir/render_obj/render_tb" > "$dir/lockstep.log" || true
grep -q "FAIL: lockstep" "$dir/lockstep.log" || { echo "fault late_claim: not caught"; cat "$dir/lockstep.log"; exit 1; }
echo "fault late_claim: tokens as the reference, $(grep -m1 FAIL "$dir/lockstep.log")"
echo "binning: all passed"
