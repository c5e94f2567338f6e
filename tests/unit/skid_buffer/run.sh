#!/usr/bin/env bash
# register slice between each egress buffer and its client transmitter
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/skid_buffer
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Mdir "$build/obj" --top-module tb_skid_buffer \
     "$root/rtl/common/skid_buffer.sv" "$root/tests/unit/skid_buffer/tb_skid_buffer.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 120 "$build/obj/Vtb_skid_buffer" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "^[0-9]* passed, 0 failed" "$build/sim.log"
