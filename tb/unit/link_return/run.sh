#!/usr/bin/env bash
# usage: BUILD=DIR tb/unit/link_return/run.sh [link_return source]
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/link_return
here=tb/unit/link_return
dut=${1:-rtl/io/link_return.sv}
mkdir -p "$out"

iverilog -g2012 -s tb_link_return -o "$out/tb_link_return.vvp" rtl/common/cdc_sync.sv "$dut" \
  $here/tb_link_return.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "link_return: the bench does not build"; exit 1; }
if [ -s "$out/build.log" ]; then cat "$out/build.log"; fi

status=0
if ! timeout 600 vvp -n "$out/tb_link_return.vvp" +seed=1 > "$out/run.log" 2>&1; then
  tail -5 "$out/run.log"
  echo "link_return: the bench did not finish"
  status=1
elif grep -q "^FAIL" "$out/run.log" || ! grep -q "^PASS link_return" "$out/run.log"; then
  grep "^FAIL\|^band\|^normal\|^release" "$out/run.log" | head -30
  status=1
else
  grep "^band\|^normal\|^release\|^PASS" "$out/run.log"
fi

# the normal operation check must catch one wrong line number
timeout 600 vvp -n "$out/tb_link_return.vvp" +seed=1 +normal +inject > "$out/inject.log" 2>&1 || true
if grep -q "^FAIL normal operation: 1 errors" "$out/inject.log"; then
  echo "link_return: a wrong line number is caught"
else
  tail -5 "$out/inject.log"
  echo "link_return: a wrong line number was not caught"
  status=1
fi

[ $status = 0 ] && echo "link_return: all passed" || echo "link_return: failed"
exit $status
