#!/usr/bin/env bash
# Size table on a small made-up kept run, then on bad copies of it
set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }

# Every unit gets the figures its reason was written for, so the good run passes.
make_run() {
  python3 - "$scratch/$1" "$2" <<'EOF'
import json, os, sys
sys.path.insert(0, "scripts")
import size_table

out, change = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
paths = {
    "client_port": "ilish_top.g_client[{i}].u_client_port", "credit_proxy": "ilish_top.g_client[{i}].u_credit_proxy",
    "egress_buffer": "ilish_top.g_client[{i}].u_egress_buffer", "skid_buffer": "ilish_top.g_client[{i}].u_{s}_slice",
}
modules, design = {}, {kind: 0 for kind in size_table.KINDS}
for unit, kept, count, _, _ in size_table.UNITS:
    luts, rams = size_table.REASONS.get(unit, (100, 0, None))[:2]
    for n in range(count):
        path = paths.get(kept, "ilish_top.u_" + kept).format(i=n % 8, s="word" if n < 8 else "egress")
        cells = {"LUT4": luts, "CCU2C": 0, "TRELLIS_DPR16X4": 0, "TRELLIS_FF": 10, "DP16KD": rams}
        if change == "drift" and unit == "scheduler":
            cells["LUT4"] = 2 * luts
        if change == "missing" and unit == "scheduler":
            continue
        modules[f"\\{kept}${path}"] = {"num_cells_by_type": cells}
        for kind in design:
            design[kind] += cells[kind]
if change == "total":
    design["LUT4"] += 1
modules["\\ilish_top"] = {"num_cells_by_type": {"TRELLIS_FF": 0}}
with open(f"{out}/stat.json", "w") as handle:
    json.dump({"modules": modules, "design": {"num_cells_by_type": design}}, handle)
with open(f"{out}/netlist.json", "w") as handle:
    json.dump({"modules": {"ilish_top": {"cells": {}, "netnames": {}}}}, handle)
with open(f"{out}/utilization.txt", "w") as handle:
    handle.write("".join(f"    {value}   {kind}\n" for kind, value in design.items()))
EOF
}

run() {
  python3 scripts/size_table.py "$scratch/$1/stat.json" "$scratch/$1/netlist.json" "$scratch/$1/utilization.txt" "${@:2}" \
    > "$scratch/$1.log" 2>&1
}

make_run good none
if run good --rst "$scratch/size.rst" && run good --check "$scratch/size.rst"; then
  pass "made-up run passes and its document checks"
else
  cat "$scratch/good.log"
  fail "made-up run fails"
fi

# each bad run must fail on its own check
for case in "missing:FAIL  every unit kept" "total:FAIL  units add up to the kept design" \
            "drift:FAIL  every large difference has a reason for its figures"; do
  name=${case%%:*}
  expect=${case#*:}
  make_run "$name" "$name"
  run "$name" --check "$scratch/size.rst"
  status=$?
  if [ "$status" -eq 1 ] && grep -qxF "$expect" "$scratch/$name.log"; then
    pass "$name: $(grep -A1 -xF "$expect" "$scratch/$name.log" | tail -1 | sed 's/^ *//')"
  else
    cat "$scratch/$name.log"
    fail "$name: expected exit 1 and '$expect', got exit $status"
  fi
done

sed 's/^scheduler /schedulers/' "$scratch/size.rst" > "$scratch/edited.rst"
if run good --check "$scratch/edited.rst"; then
  fail "an edited document passed the check"
else
  pass "edited document: $(grep 'is stale' "$scratch/good.log" | sed 's/^ *//')"
fi

if run none; then
  fail "size table passed without its inputs"
else
  pass "no inputs: $(head -1 "$scratch/none.log")"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
