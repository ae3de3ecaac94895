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

# Frames of one to three bytes bring the writer closest to the ring entry
# that the reader takes; the ring check must pass them, and must stop a copy
# whose ring has two entries.
"$out/obj/tb_tx_fifo" +seed=1 +plain +short > "$out/short.log" 2>&1 || true
if grep -q "^PASS tx_fifo" "$out/short.log" && ! grep -q "%Error\|%Fatal" "$out/short.log"; then
  echo "tx_fifo: frames of one to three bytes pass"
else
  grep "^FAIL\|%Error\|%Fatal" "$out/short.log" | head -5
  echo "tx_fifo: frames of one to three bytes fail"
  status=1
fi

ring2=$out/ring2
mkdir -p "$ring2"
sed 's/localparam int RING_ADDR = 4;/localparam int RING_ADDR = 1;/' "$dut" > "$ring2/tx_fifo.sv"
if ! grep -q "RING_ADDR = 1;" "$ring2/tx_fifo.sv"; then
  echo "tx_fifo: no RING_ADDR line to plant a two-entry ring in"
  status=1
elif ! verilator --binary --timing -j 3 -Wno-TIMESCALEMOD --top-module tb_tx_fifo --Mdir "$ring2/obj" -o tb_tx_fifo \
    rtl/common/cdc_sync.sv rtl/common/reset_sync.sv "$ring2/tx_fifo.sv" $here/tb_tx_fifo.sv > "$ring2/build.log" 2>&1; then
  echo "tx_fifo: the two-entry ring does not build"
  status=1
else
  "$ring2/obj/tb_tx_fifo" +seed=1 +plain +short > "$ring2/run.log" 2>&1 || true
  if grep -q "%Error.*taken from the ring with the writer at frame" "$ring2/run.log"; then
    echo "tx_fifo: a two-entry ring is caught"
  else
    tail -5 "$ring2/run.log"
    echo "tx_fifo: a two-entry ring was not caught"
    status=1
  fi
fi

[ $status = 0 ] && echo "tx_fifo: all passed" || echo "tx_fifo: failed"
exit $status
