#!/usr/bin/env bash
# Builds and runs the host_top smoke test in Verilator; extra arguments go to the simulation.
# SRC names another source tree for rtl/ (a mutated copy), OUT the build folder.
set -euo pipefail
cd "$(dirname "$0")/../../.."
src=${SRC:-.}
out=${OUT:-build/host/smoke}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module smoke_tb \
  -Mdir "$out/obj" -o smoke \
  $src/rtl/common/d2db_pkg.sv $src/rtl/host/host_pkg.sv $src/rtl/common/cdc_sync.sv $src/rtl/common/cdc_pulse.sv \
  $src/rtl/common/cdc_handshake.sv $src/rtl/common/reset_sync.sv $src/rtl/common/reset_leaf.sv tb/prims/ecp5_prims.sv \
  $(ls $src/rtl/host/*.sv | grep -v host_pkg) tb/unit/host/smoke_tb.sv > "$out/build.log"
"$out/obj/smoke" "$@" | tee "$out/smoke.log"
grep -q "^PASS" "$out/smoke.log"
