#!/usr/bin/env bash
# Egress buffer, register slice and client transmitter together in Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
bench=${BENCH:-tb_egress_to_client}
build=${BUILD_DIR:-$root/build/${bench#tb_}}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found on PATH"
sources=("$rtl/ilish_pkg.sv" "$rtl/fc_pkg.sv" "$rtl/common/gray_count_sync.sv" \
  "$rtl/egress_buffer/egress_ram.sv" "$rtl/egress_buffer/egress_reader.sv" "$rtl/egress_buffer.sv" \
  "$rtl/egress_buffer/frame_check.sv" "$rtl/common/skid_buffer.sv" "$rtl/sim/ODDRX1F.sv" "$rtl/client_port/port_state.sv" \
  "$rtl/client_port/client_tx.sv")
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module "$bench" -Mdir "$build/obj" -o "$bench" \
  "${sources[@]}" "$here/$bench.sv" > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; fail "verilator build failed"; }

timeout 120 "$build/obj/$bench" +seed=${SEED:-1} > "$build/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$build/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [[ $status -ne 0 || ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  tail -5 "$build/sim.log"
  fail "simulation did not finish cleanly (exit $status)"
fi
echo "$summary"
[[ ${BASH_REMATCH[2]} -eq 0 ]]
