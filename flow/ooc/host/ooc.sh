#!/usr/bin/env bash
# Out-of-context synthesis and place and route of host_top or band_ctrl, seeds side by side
# usage: ooc.sh [host_top|band_ctrl] [seed ...], with OUT the build folder and SRC the source tree
set -euo pipefail
cd "$(dirname "$0")/../../.."
flow=$PWD/flow/ooc/host
top=${1:-host_top}
shift || true
seeds=${*:-1 2 3}
src=${SRC:-.}
out=${OUT:-build/host/ooc}/$top
mkdir -p "$out"

# the I/O cell models stand in for IDDRX1F and ODDRX1F, which need pads
common="$src/rtl/common/d2db_pkg.sv $src/rtl/common/cdc_sync.sv $src/rtl/common/cdc_pulse.sv
  $src/rtl/common/cdc_handshake.sv $src/rtl/common/reset_sync.sv $src/rtl/common/reset_leaf.sv"
case $top in
  host_top)
    files="$common $src/rtl/host/host_pkg.sv $src/tb/prims/ecp5_prims.sv
      $(ls $src/rtl/host/*.sv | grep -v host_pkg)" ;;
  band_ctrl)
    files="$src/rtl/common/d2db_pkg.sv $src/rtl/ctrl/band_ctrl.sv" ;;
  *)
    echo "unknown unit $top" >&2
    exit 1 ;;
esac

yosys -q -l "$out/synth.log" -p "
  read_slang $(echo $files) --top $top
  hierarchy -check -top $top
  synth_ecp5 -abc9 -nowidelut -top $top
  tee -q -o $out/util.txt stat
  write_json $out/$top.json"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/$top.json" --pre-pack "$flow/ooc_clocks.py" \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
status=0
wait || status=$?

for seed in $seeds; do
  echo "seed $seed"
  grep "Max frequency" "$out/pnr_$seed.log" | tail -4 || status=1
done
exit $status
