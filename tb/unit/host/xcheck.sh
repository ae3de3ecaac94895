#!/usr/bin/env bash
# Builds and runs the four-state reset check of host_top in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-build/host/xcheck}
mkdir -p "$out"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  rtl/common/d2db_pkg.sv rtl/host/host_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv \
  rtl/common/cdc_handshake.sv rtl/common/reset_sync.sv rtl/common/reset_leaf.sv tb/prims/ecp5_prims.sv \
  $(ls rtl/host/*.sv | grep -v host_pkg) tb/unit/host/xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log" | grep -E "^(PASS|FAIL|X at)"
grep -q "^PASS" "$out/xcheck.log"
