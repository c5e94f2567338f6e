#!/usr/bin/env bash
# Pin check on the frozen LPF and on bad copies of it
set -u
cd "$(dirname "$0")/../.."

check=scripts/pin_check.py
cases=tests/cases/pin_check
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }

# real pinout
if python3 "$check" --rst "$scratch/pinout.rst" > "$scratch/real.log" 2>&1; then
  pass "constraints/ilish_top.lpf passes every check"
else
  cat "$scratch/real.log"
  fail "constraints/ilish_top.lpf fails the pin check"
fi
grep '^PASS  pin total' "$scratch/real.log" | sed 's/^PASS  /      /'

if [ -f "$scratch/pinout.rst" ] && diff -u doc/pinout.rst "$scratch/pinout.rst" > "$scratch/doc.diff"; then
  pass "doc/pinout.rst matches the LPF"
else
  head -20 "$scratch/doc.diff" 2>/dev/null
  fail "doc/pinout.rst is stale: run scripts/pin_check.py --rst doc/pinout.rst"
fi

# bad pinouts, each must fail on its own rule
count=0
for lpf in "$cases"/*.lpf; do
  [ -e "$lpf" ] || break
  count=$((count + 1))
  name=$(basename "$lpf" .lpf)
  expect=$(head -1 "$lpf" | sed -n 's/.*Expected: FAIL //p')
  if [ -z "$expect" ]; then
    fail "$name: no 'Expected: FAIL <check>' on its first line"
    continue
  fi
  python3 "$check" --lpf "$lpf" > "$scratch/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 1 ] && grep -qxF "FAIL  $expect" "$scratch/$name.log"; then
    pass "$name fails '$expect'"
    grep -A1 -xF "FAIL  $expect" "$scratch/$name.log" | tail -1
  else
    cat "$scratch/$name.log"
    fail "$name: expected exit 1 and 'FAIL  $expect', got exit $status"
  fi
done
if [ "$count" -lt 5 ]; then
  fail "only $count bad pinouts in $cases"
fi

# a check that cannot run must fail
if TRELLIS_DB="$scratch/none" python3 "$check" > "$scratch/nodb.log" 2>&1; then
  fail "pin check passed without a Trellis database"
else
  pass "no Trellis database: $(head -1 "$scratch/nodb.log")"
fi
if python3 "$check" --top "$scratch/none.sv" > "$scratch/notop.log" 2>&1; then
  fail "pin check passed without the top level"
else
  pass "no top level: $(head -1 "$scratch/notop.log")"
fi
db=$(python3 -c 'import sys; sys.path.insert(0, "scripts"); import pin_check; print(pin_check.find_trellis_db())')
mkdir -p "$scratch/no_tiles/ECP5"
ln -s "$db/ECP5/LFE5U-85F" "$scratch/no_tiles/ECP5/LFE5U-85F"
if TRELLIS_DB="$scratch/no_tiles" python3 "$check" --rst "$scratch/no_tiles.rst" > "$scratch/no_tiles.log" 2>&1; then
  fail "pin and bank plan written without the pad defaults"
else
  pass "no I/O tile data: $(tail -1 "$scratch/no_tiles.log")"
fi
printf 'module ilish_top #(parameter int N = 8) (input logic [N-1:0] a);\nendmodule\n' > "$scratch/param.sv"
if python3 "$check" --top "$scratch/param.sv" > "$scratch/param.log" 2>&1; then
  fail "pin check passed on a port list it cannot read"
else
  pass "unreadable port list: $(head -1 "$scratch/param.log")"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
