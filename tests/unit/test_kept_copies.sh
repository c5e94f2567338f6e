#!/usr/bin/env bash
# kept_copies.py on copies kept apart, merged, and a net that is not there
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/kept_copies
passed=0 failed=0

expect() {
  local name=$1 want=$2
  shift 2
  python3 scripts/kept_copies.py "$@" > /dev/null 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $got, expected $want"
    failed=$((failed + 1))
  fi
}

expect apart pass $cases/apart.json $cases/copies.txt
expect merged fail $cases/merged.json $cases/copies.txt
expect missing_net fail $cases/apart.json $cases/missing.txt
expect no_netlist fail $cases/none.json $cases/copies.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
