#!/usr/bin/env bash
# usage: BUILD=DIR tb/unit/tx_fifo/run.sh [tx_fifo source]
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/tx_fifo
here=tb/unit/tx_fifo
dut=${1:-rtl/host/tx_fifo.sv}
seeds="1 2 3"
mkdir -p "$out"

verilator --binary --timing -j 3 -Wno-TIMESCALEMOD --top-module tb_tx_fifo --Mdir "$out/obj" -o tb_tx_fifo \
  rtl/common/cdc_sync.sv rtl/common/reset_sync.sv "$dut" $here/tb_tx_fifo.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "tx_fifo: the bench does not build"; exit 1; }

# seeds side by side
declare -A runs
for seed in $seeds; do
  "$out/obj/tb_tx_fifo" +seed=$seed > "$out/seed$seed.log" 2>&1 &
  runs[$seed]=$!
done

status=0
for seed in $seeds; do
  log=$out/seed$seed.log
  if ! wait ${runs[$seed]}; then
    tail -5 "$log"
    echo "tx_fifo: seed $seed did not finish"
    status=1
  elif grep -q "%Error\|%Fatal\|^FAIL" "$log" || ! grep -q "^PASS tx_fifo" "$log"; then
    grep "^FAIL\|%Error\|%Fatal" "$log" | head -12
    grep "^[0-9]* frames" "$log" || true
    status=1
  else
    grep "^[0-9]* frames\|^PASS" "$log"
  fi
done

# the byte check must catch one wrong byte
"$out/obj/tb_tx_fifo" +seed=1 +plain +inject=2 > "$out/inject.log" 2>&1 || true
if grep -q "^FAIL .*frame 2, byte 10: read" "$out/inject.log"; then
  echo "tx_fifo: a wrong byte is caught"
else
  tail -5 "$out/inject.log"
  echo "tx_fifo: a wrong byte was not caught"
  status=1
fi

[ $status = 0 ] && echo "tx_fifo: all passed" || echo "tx_fifo: failed"
exit $status
