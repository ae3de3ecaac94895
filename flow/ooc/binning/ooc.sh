#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one binning unit or band control, seeds side by side
# usage: BUILD=DIR FREQ=MHZ flow/ooc/binning/ooc.sh UNIT [SEED ...]   (FREQ defaults to 167)
set -euo pipefail
cd "$(dirname "$0")/../../.."

unit=$1
shift
seeds=${*:-1 2 3}
freq=${FREQ:-167}
out=${BUILD:-build}/binning/ooc/$unit
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_slang rtl/common/d2db_pkg.sv rtl/common/skid_buffer.sv rtl/bin/*.sv rtl/ctrl/*.sv --top $unit
  hierarchy -check -top $unit
  synth_ecp5 -abc9 -nowidelut -top $unit
  tee -q -o $out/util.txt stat
  write_json $out/$unit.json"

pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json "$out/$unit.json" --freq "$freq" --seed "$seed" --detailed-timing-report \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
  pids+=($!)
done

# nextpnr fails a seed that misses the clock, after writing its log
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  grep -q "Max frequency" "$out/pnr_$seed.log" || { echo "seed $seed: no timing result"; status=1; }
  echo "seed $seed: $(grep "Max frequency" "$out/pnr_$seed.log" | tail -1 | sed 's/.*: *//')"
done
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" "$out/pnr_${seeds%% *}.log" | head -4
exit $status
