#!/usr/bin/env bash
# Out-of-context synthesis and place and route of render_core at 150 MHz, seeds side by side
# usage: ooc.sh [seed ...], with BUILD the build folder (default build/r)
set -euo pipefail
cd "$(dirname "$0")/../../.."
seeds=${*:-1 2 3}
out=${BUILD:-build/r}/ooc
mkdir -p "$out"

# the cell library and the parameterized black boxes, read as for the chip
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang rtl/common/d2db_pkg.sv rtl/common/reset_leaf.sv rtl/top/ecp5_cells.sv $(ls rtl/render/*.sv | tr "\n" " ") --top render_core
  hierarchy -check -top render_core
  synth_ecp5 -abc9 -nowidelut -top render_core
  tee -q -o $out/util.txt stat
  write_json $out/render_core.json"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --router router2 --freq 150 \
    --pre-place flow/floorplan.py \
    --seed "$seed" --json "$out/render_core.json" --detailed-timing-report \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

# The first Max frequency line is the estimate after placement, the last one
# the routed figure when routing finished. A seed that did not route or
# misses the target fails the run.
status=0
for seed in $seeds; do
  log=$out/pnr_$seed.log
  placed=$(grep -m 1 "Max frequency for clock" "$log" || echo "no placement")
  if grep -q "Critical path report" "$log"; then
    routed=$(grep "Max frequency for clock" "$log" | tail -1)
    echo "seed $seed routed: $routed"
    case $routed in *PASS*) ;; *) status=1 ;; esac
  else
    echo "seed $seed not routed, after placement: $placed"
    status=1
  fi
done
exit $status
