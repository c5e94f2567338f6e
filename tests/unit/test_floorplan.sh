#!/usr/bin/env bash
# Floorplan on a small made-up routed design, then on bad copies of it
set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }

# Pads on the die's sides as the pinout puts them, two frame buffer block
# RAMs, one cell of each client port and one arc from each port into the
# buffer. The arc delays are 0.5 ns plus 0.1 ns for each client.
make_run() {
  python3 - "$scratch/$1" "$2" <<'EOF'
import json, os, sys

out, change = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
cells, arcs = {}, []

def cell(name, kind, x, y, bel="SLICEA"):
    cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/{bel}"}, "connections": {}}

for client in range(8):
    x, y = (10 + 10 * client, 0) if client < 6 else (0, 30 + 5 * client)
    for bit in range(5):
        cell(f"client_rx_data[{5 * client + bit}]$tr_io", "TRELLIS_IO", x, y, "PIOA")
    cell(f"g_client[{client}].u_client_port.word_TRELLIS_FF_Q", "TRELLIS_FF", x + 2, y + 5 if y == 0 else y)
    arcs.append((f"g_client[{client}].u_client_port.word", f"g_client[{client}].u_client_port.word_TRELLIS_FF_Q",
                 "Q", "u_frame_buffer.rows.0.0", "DIA0", 0.5 + 0.1 * client))
for lane in range(16):
    cell(f"line_rx_data[{lane}]$tr_io", "TRELLIS_IO", 0, 20 + lane, "PIOA")
    cell(f"line_tx_data[{lane}]$tr_io", "TRELLIS_IO", 126, 20 + lane, "PIOA")
cell("line_rx_fwd_clk$tr_io", "TRELLIS_IO", 0, 40, "PIOA")
cell("line_tx_fwd_clk$tr_io", "TRELLIS_IO", 126, 40, "PIOA")
cell("client_rx_los[0]$tr_io", "TRELLIS_IO", 50, 95, "PIOA")
cell("u_frame_buffer.rows.0.0", "DP16KD", 60, 46, "EBR0")
cell("u_frame_buffer.rows.0.1", "DP16KD", 70, 46, "EBR0")
if change == "unplaced":
    del cells["u_frame_buffer.rows.0.1"]["attributes"]["NEXTPNR_BEL"]
design = {"modules": {"ilish_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                    "cells": cells, "netnames": {}}}}
with open(f"{out}/routed.json", "w") as handle:
    json.dump(design, handle)
with open(f"{out}/arcs.tsv", "w") as handle:
    handle.write("net\tdriver\tdriver_port\tsink\tsink_port\tdelay_ns\n")
    for arc in arcs:
        fields = list(arc)
        if change == "bad_delay":
            fields[5] = "fast"
        handle.write("\t".join(map(str, fields)) + "\n")
EOF
}

run() {
  python3 scripts/floorplan.py "$scratch/$1" --source "a made-up run" "${@:2}" > "$scratch/$1.log" 2>&1
}

make_run good none
if run good --rst "$scratch/floorplan.rst" && run good --check "$scratch/floorplan.rst"; then
  pass "made-up run passes and its document checks"
else
  cat "$scratch/good.log"
  fail "made-up run fails"
fi
# clients 6 and 7 enter on the left (1.1 and 1.2 ns), clients 0 to 5 on the top (0.5 to 1.0 ns)
if grep -q "^client ports, left  frame buffer  2     1.20        1.15" "$scratch/floorplan.rst" \
   && grep -q "^client ports, top   frame buffer  6     1.00        0.75" "$scratch/floorplan.rst"; then
  pass "arcs grouped by the side of each client's bus"
else
  grep "frame buffer" "$scratch/floorplan.rst"
  fail "arcs not grouped as the pads put them"
fi

# each bad run must stop with its own reason
for case in "unplaced:is not placed" "bad_delay:could not convert" "no_arcs:cannot read"; do
  name=${case%%:*}
  expect=${case#*:}
  make_run "$name" "$name"
  [ "$name" = no_arcs ] && rm "$scratch/$name/arcs.tsv"
  run "$name" --check "$scratch/floorplan.rst"
  status=$?
  if [ "$status" -eq 2 ] && head -1 "$scratch/$name.log" | grep -qF "$expect"; then
    pass "$name: $(head -1 "$scratch/$name.log")"
  else
    cat "$scratch/$name.log"
    fail "$name: expected exit 2 and '$expect', got exit $status"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
