#!/usr/bin/env bash
# Reset source check on the elaborated image, on small good and bad designs, and on bad inputs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/reset_sources}
cases=$root/tests/cases/reset_sources
common=$root/rtl/common
check=$root/scripts/reset_sources.py
passed=0
failed=0

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }

for tool in yosys yosys-config python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
if [ ! -f "$cells" ]; then
  echo "no ECP5 cell library at $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"

# Elaborated with the hierarchy kept, then flattened with one $scopeinfo cell
# an instance, which is how the check finds each module's instances.
elaborate() {
  local out=$1 top=$2
  shift 2
  yosys -q -l "$out.log" -p "read_slang --keep-hierarchy --top $top -v $cells --empty-blackboxes $*; \
    hierarchy -check -top $top; proc; flatten -scopename; write_json $out.json" > /dev/null 2>&1
}

# run the check: expect pass, or fail with a given message
judge() {
  local label=$1 expect=$2 reason=$3 netlist=$4 rules=$5 status
  python3 "$check" "$netlist" --rules "$rules" > "$build/$label.out" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && tail -1 "$build/$label.out" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
      pass "$label: $(tail -1 "$build/$label.out")"
    else
      cat "$build/$label.out"
      fail "$label: expected to pass, exit $status"
    fi
  elif [ $status -ne 0 ] && grep -q -- "$reason" "$build/$label.out"; then
    pass "$label fails: $(grep -m1 -- "$reason" "$build/$label.out" | sed 's/^ *//')"
  else
    cat "$build/$label.out"
    fail "$label: expected to fail with '$reason', exit $status"
  fi
}

# small designs
small=("$common/sync_bit.sv" "$common/sync_reset.sv" "$common/async_fifo.sv" "$common/skid_buffer.sv"
       "$cases/cases.sv")
for top in reset_good reset_soft_async reset_through_flop; do
  elaborate "$build/$top" "$top" "${small[@]}" || fail "$top: elaboration failed"
done
[ -f "$build/reset_good.json" ] && judge reset_good pass "" "$build/reset_good.json" "$cases/cases_rules.txt"
[ -f "$build/reset_soft_async.json" ] && judge reset_soft_async fail "soft_a, a flop on a_clk, asserts crossing.rd_en" \
  "$build/reset_soft_async.json" "$cases/cases_rules.txt"
[ -f "$build/reset_through_flop.json" ] && judge reset_through_flop fail "soft_a, a flop on a_clk, asserts crossing.rd_en" \
  "$build/reset_through_flop.json" "$cases/cases_rules.txt"

# bad rules and netlists, on the good design
if [ -f "$build/reset_good.json" ]; then
  good=$build/reset_good.json
  sed 's/^domain b .*/domain b b_clk/' "$cases/cases_rules.txt" > "$build/short_rules.txt"
  judge short_rules fail "expected 'domain NAME CLOCK_REGEX" "$good" "$build/short_rules.txt"
  grep -v '^domain b ' "$cases/cases_rules.txt" > "$build/no_domain_rules.txt"
  judge no_domain fail "which no domain of the rules names" "$good" "$build/no_domain_rules.txt"
  sed 's/^domain b .*/& b_lost_flag/' "$cases/cases_rules.txt" > "$build/stale_rules.txt"
  judge stale_source fail "allows 'b_lost_flag', which no traced net has" "$good" "$build/stale_rules.txt"
  sed 's/^check skid_buffer/check skid_slice/' "$cases/cases_rules.txt" > "$build/no_module_rules.txt"
  judge no_module fail "check skid_slice (rules line [0-9]*) finds no instance" "$good" "$build/no_module_rules.txt"
  head -c 2000 "$good" > "$build/truncated.json"
  judge truncated fail "cannot read the netlist" "$build/truncated.json" "$cases/cases_rules.txt"
  python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
top = next(m for m in d["modules"].values() if m.get("attributes", {}).get("top"))
cell = next(c for c in top["cells"].values() if c["type"] == "$mux")
cell["type"] = "$frobnicate"
json.dump(d, open(sys.argv[2], "w"))' "$good" "$build/unknown_cell.json"
  judge unknown_cell fail "no model of cell type \$frobnicate" "$build/unknown_cell.json" "$cases/cases_rules.txt"
  # read_slang alone flattens and leaves no trace of which module an instance was
  yosys -q -p "read_slang --top reset_good ${small[*]}; proc; write_json $build/no_scopes.json" > /dev/null 2>&1
  judge no_scopes fail "no \$scopeinfo cells" "$build/no_scopes.json" "$cases/cases_rules.txt"
fi

# the image, last so that its faults end the output
rtl=$(make -s --no-print-directory -C "$root" rtl-list) || { echo "cannot list the RTL"; echo "0 passed, 1 failed"; exit 1; }
design_files=()
for file in $rtl; do design_files+=("$root/$file"); done
started=$(date +%s)
if elaborate "$build/ilish_top" ilish_top "${design_files[@]}"; then
  echo "image elaborated in $(( $(date +%s) - started )) s"
  judge image pass "" "$build/ilish_top.json" "$cases/rules.txt"
else
  tail -5 "$build/ilish_top.log"
  fail "image: elaboration failed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
