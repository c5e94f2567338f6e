#!/usr/bin/env bash
# Unit test of client_port: builds with Verilator into build/client_port and runs
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD_DIR:-build/client_port}/sim
mkdir -p "$out"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found on PATH"

for model in rtl/sim/IDDRX1F.sv rtl/sim/DELAYG.sv rtl/sim/ODDRX1F.sv tests/fixtures/fc_crc/crc32_check.txt; do
  [ -f "$model" ] || fail "missing $model"
done

sources="rtl/ilish_pkg.sv rtl/fc_pkg.sv rtl/common/sync_bit.sv rtl/common/gray_count_sync.sv
  rtl/common/async_fifo.sv rtl/common/handshake_bundle.sv rtl/sim/IDDRX1F.sv rtl/sim/DELAYG.sv rtl/sim/ODDRX1F.sv
  rtl/client_port/client_rx.sv rtl/client_port/client_rx_core.sv rtl/client_port/port_state.sv
  rtl/client_port/client_tx.sv rtl/client_port.sv tests/unit/client_port/tb_client_port.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top tb_client_port \
  -Mdir "$out/obj" -o tb_client_port $sources > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed"; }

timeout 120 "$out/obj/tb_client_port" +verilator+seed+${SEED:-1} > "$out/run.log" 2>&1
status=$?
grep -v "^- " "$out/run.log" | grep -v "^\s*$" | tail -40 | grep -v "passed, .* failed"
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulation exited with status $status"
[ -n "$last" ] || fail "no result line in the simulation log"
echo "$last"
case "$last" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
