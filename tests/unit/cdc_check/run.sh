#!/usr/bin/env bash
# Crossing check on out-of-context runs of the crossing cases, good and bad
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/signoff/cdc_check}
cases=$root/tests/cases/cdc
common=$root/rtl/common
check=$root/scripts/cdc_check.py
rules=$cases/rules.txt
cells=$(yosys-config --datdir 2> /dev/null)/lattice/cells_bb_ecp5.v
passed=0
failed=0

pass() { echo "PASS  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); }

for tool in yosys nextpnr-ecp5 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found on PATH"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if [ ! -f "$cells" ]; then
  echo "no ECP5 cell library at $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"

# synthesize and place one case out of context, both clocks constrained
place() {
  local name=$1 top=$2 out=$build/$1
  mkdir -p "$out"
  TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_slang -v $cells --empty-blackboxes \
    $common/sync_reset.sv $common/domain_reset.sv $common/sync_bit.sv \
    $common/handshake_bundle.sv $common/async_fifo.sv $cases/$name.sv --top $top; \
    synth_ecp5 -top $top -json $out/netlist.json" > /dev/null 2>&1 \
    && nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
      --json "$out/netlist.json" --pre-pack "$cases/clocks.py" \
      --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" > /dev/null 2>&1
}

# run the check on a placed case: expect pass, or fail with a given reason
judge() {
  local label=$1 expect=$2 reason=$3 out=$4 case_rules=$5 status
  python3 "$check" "$out/report.json" "$out/netlist.json" --rules "$case_rules" --log "$out/nextpnr.log" \
    --out-of-context > "$out/$label.log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && tail -1 "$out/$label.log" | grep -qE '^[1-9][0-9]* passed, 0 failed$'; then
      pass "$label: $(tail -1 "$out/$label.log")"
    else
      cat "$out/$label.log"
      fail "$label: expected to pass, exit $status"
    fi
  elif [ $status -ne 0 ] && grep -q -- "$reason" "$out/$label.log"; then
    pass "$label fails: $(grep -m1 -- "$reason" "$out/$label.log" | sed 's/^ *//')"
  else
    cat "$out/$label.log"
    fail "$label: expected to fail with '$reason', exit $status"
  fi
}

place good cdc_good & place logic_before_sync cdc_logic_before_sync & wait
place no_sync cdc_no_sync & place sync_fanout cdc_sync_fanout & wait
place pll_lock cdc_pll_lock & place pll_lock_gated cdc_pll_lock_gated & wait
place soft_async cdc_soft_async & wait

for name in good logic_before_sync no_sync sync_fanout pll_lock pll_lock_gated soft_async; do
  if [ ! -f "$build/$name/report.json" ]; then
    tail -5 "$build/$name/synth.log" "$build/$name/nextpnr.log" 2> /dev/null
    fail "$name: synthesis or place and route failed"
  fi
done

if [ -f "$build/good/report.json" ]; then
  judge good pass "" "$build/good" "$rules"
  sed -E 's/^(sync_bit .*) dst_period$/\1 0.2/' "$rules" > "$build/tight_rules.txt"
  judge tight_bound fail "over the" "$build/good" "$build/tight_rules.txt"
  printf 'sync_bit ^u_level\\.stage\nhalf_sync ^x dst_period\n' > "$build/broken_rules.txt"
  judge broken_rules fail "expected 'method regex bound" "$build/good" "$build/broken_rules.txt"
  mkdir -p "$build/no_detail"
  cp "$build/good/netlist.json" "$build/good/nextpnr.log" "$build/no_detail/"
  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["detailed_net_timings"]; json.dump(r, open(sys.argv[2], "w"))' \
    "$build/good/report.json" "$build/no_detail/report.json"
  judge no_detail fail "no detailed_net_timings section" "$build/no_detail" "$rules"
  grep -v '^dual_clock_ram' "$rules" > "$build/no_ram_rules.txt"
  judge no_ram_rule fail "^FAIL  none .*u_fifo.mem written on one clock" "$build/good" "$build/no_ram_rules.txt"
  sed -E 's/^(dual_clock_ram .*) none$/\1 dst_period/' "$rules" > "$build/ram_bound_rules.txt"
  judge ram_bound fail "dual_clock_ram takes bound 'none'" "$build/good" "$build/ram_bound_rules.txt"
fi
[ -f "$build/logic_before_sync/report.json" ] \
  && judge logic_before_sync fail "combinational logic between" "$build/logic_before_sync" "$rules"
[ -f "$build/no_sync/report.json" ] && judge no_sync fail "no rule matches" "$build/no_sync" "$rules"
[ -f "$build/sync_fanout/report.json" ] \
  && judge sync_fanout fail "next stage" "$build/sync_fanout" "$rules"
[ -f "$build/pll_lock/report.json" ] && judge pll_lock pass "" "$build/pll_lock" "$rules"
[ -f "$build/pll_lock_gated/report.json" ] \
  && judge pll_lock_gated fail "combinational logic between" "$build/pll_lock_gated" "$rules"
[ -f "$build/soft_async/report.json" ] \
  && judge soft_async fail "reset in_soft into .* no delay" "$build/soft_async" "$rules"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
