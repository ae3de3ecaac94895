#!/usr/bin/env bash
# usage: BUILD=DIR tb/unit/skid/run.sh
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/skid
here=tb/unit/skid
dut=rtl/common/skid_buffer.sv
mkdir -p "$out"

# The C++ is compiled at -O0: the build takes far longer than the run.
build() {
  verilator --binary --timing --assert -j 0 -CFLAGS -O0 --top-module tb_skid \
    --Mdir "$1" -o tb_skid "${@:2}" $here/tb_skid.sv > "$1.log" 2>&1
}

# bench on the tree's source, with the module's own check in
build "$out/obj" $dut || { cat "$out/obj.log"; echo "skid: the bench does not build"; exit 1; }
"$out/obj/tb_skid" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$out/run.log"
if grep -q "%Error\|%Fatal\|^FAIL" "$out/run.log"; then echo "skid: errors in the run"; exit 1; fi
grep -q "^PASS skid_buffer" "$out/run.log" || { echo "skid: no PASS line"; exit 1; }

# Planted faults, each in a copy of the source. The copies are built with
# SYNTHESIS defined, which drops the module's own in_ready check, so each
# fault must be caught by the bench itself.
plant() {
  mkdir -p "$out/fault_$1"
  sed "$2" $dut > "$out/fault_$1/skid_buffer.sv"
  cmp -s $dut "$out/fault_$1/skid_buffer.sv" && { echo "fault $1: the edit did not apply"; exit 1; }
  faults="${faults:-} $1"
}

# in_ready follows out_ready within the cycle
plant ready_path 's/^\( *\)in_ready    <=/\1in_ready_q  <=/; s/^  assign take /  logic in_ready_q;\n  assign in_ready = !spare_valid || out_ready;\n  assign take /'
# the spare takes every word offered while the output is held
plant spare_overwrite 's/if (take \&\& !out_load) spare_data <= in_data;/if (in_valid \&\& !out_load) spare_data <= in_data;/'
# the output loads from the input even with the spare full
plant spare_dropped 's/out_data <= spare_valid ? spare_data : in_data;/out_data <= in_data;/'
# clear leaves the spare full
plant clear_keeps_spare '/else if (clear)/,/end else/{s/spare_valid <= 1'"'"'b0;/spare_valid <= spare_valid;/; s/in_ready    <= 1'"'"'b1;/in_ready    <= !spare_valid;/}'

# copies build side by side to keep the script within a minute
declare -A builds
for name in $faults; do
  build "$out/fault_$name/obj" +define+SYNTHESIS "$out/fault_$name/skid_buffer.sv" &
  builds[$name]=$!
done
for name in $faults; do
  wait ${builds[$name]} || { cat "$out/fault_$name/obj.log"; echo "fault $name: the faulty copy does not build"; exit 1; }
done

for name in $faults; do
  log=$out/fault_$name/run.log
  if "$out/fault_$name/obj/tb_skid" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1; then
    echo "fault $name: not caught, the bench passed"
    exit 1
  fi
  grep -q "^FAIL width" "$log" || { tail -5 "$log"; echo "fault $name: not caught by a check"; exit 1; }
  echo "fault $name: caught, $(grep -c "^FAIL width" "$log") lines, first: $(grep -m1 "^FAIL width" "$log")"
done

echo "skid: all passed"
