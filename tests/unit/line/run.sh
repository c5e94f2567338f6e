#!/usr/bin/env bash
# Build and run the line_tx/line_rx loopback testbench and the fresh word bench with Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/line}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found on PATH"

models=()
for cell in ODDRX2F IDDRX2F DELAYF CLKDIVF; do
  [[ -f $rtl/sim/$cell.sv ]] || fail "missing simulation model rtl/sim/$cell.sv"
  models+=("$rtl/sim/$cell.sv")
done

sources=(
  "$rtl/ilish_pkg.sv" "$rtl/line/line_pkg.sv"
  "$rtl/common/sync_bit.sv" "$rtl/common/handshake_bundle.sv" "$rtl/common/async_fifo.sv"
  "$rtl/line/line_fifo_flush.sv" "$rtl/line/line_pulse_sync.sv"
  "$rtl/line/line_tx_framer.sv" "$rtl/line/line_tx_lanes.sv" "$rtl/line_tx.sv"
  "$rtl/line/line_rx_lane.sv" "$rtl/line/line_rx_delay.sv" "$rtl/line/line_rx_deskew.sv"
  "$rtl/line/line_rx_parse.sv" "$rtl/line_rx.sv"
)

# lint of both units, counted as one more check
lint_ok=1
for top in line_tx line_rx; do
  verilator --lint-only -Wall --timescale 1ps/1ps --top-module $top \
    "${sources[@]}" "${models[@]}" > "$build/lint_$top.log" 2>&1 || { lint_ok=0; cat "$build/lint_$top.log"; }
done

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
  --top-module tb_line -Mdir "$build/obj" -o tb_line \
  "${sources[@]}" "${models[@]}" "$here/tb_line.sv" > "$build/verilate.log" 2>&1 \
  || { tail -30 "$build/verilate.log"; fail "verilator build failed"; }

# fresh resync words at every phase of the credit rotation, framer alone
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
  --top-module tb_line_fresh -Mdir "$build/obj_fresh" -o tb_line_fresh \
  "$rtl/ilish_pkg.sv" "$rtl/line/line_pkg.sv" "$rtl/line/line_tx_framer.sv" \
  "$here/tb_line_fresh.sv" > "$build/verilate_fresh.log" 2>&1 \
  || { tail -30 "$build/verilate_fresh.log"; fail "verilator build of tb_line_fresh failed"; }

passed=$lint_ok
failed=$((1 - lint_ok))
for bench in tb_line tb_line_fresh; do
  log="$build/sim_$bench.log"
  obj="$build/obj"
  [[ $bench == tb_line_fresh ]] && obj="$build/obj_fresh"
  timeout 120 "$obj/$bench" +verilator+seed+${SEED:-1} ${PLUSARGS:-} > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  grep -E '^ *[0-9]+ FAIL ' "$log" | head -n 5
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ $status -ne 0 || ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    tail -5 "$log"
    echo "FAIL $bench did not finish cleanly (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
done
if [[ $lint_ok -eq 1 ]]; then echo "PASS verilator -Wall lint of line_tx and line_rx"
else echo "FAIL verilator -Wall lint of line_tx and line_rx"; fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
