#!/usr/bin/env bash
# Every release check of one commit, side by side, then one summary
set -u
cd "$(dirname "$0")/.."

out=build/release
rm -rf "$out"
mkdir -p "$out"
git rev-parse HEAD > "$out/commit" 2> /dev/null || echo unknown > "$out/commit"
git status --porcelain --untracked-files=no > "$out/changes" 2> /dev/null
date -u +%s > "$out/start"

# run one stage in the background, its log and exit code in build/release
stage() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.exit" ) &
}

# Place and route is the longest stage and each seed runs on one core, so the
# simulations beside it run at a lower priority. Without that, router1 took
# two to four times as long on a loaded machine and one seed hit its limit.
low="nice -n 15"

# The full-length runs have their own bench build, and the four-state plant
# its own Icarus build, so both start at once.
stage full $low make -s full TOP_BUILD="$PWD/build/full_top"
stage xprop_plant $low bash tests/top/xprop/run.sh --plant

# Synthesis is shared by the test list, place and route and the netlist smoke,
# so it runs alone before them.
make -s synth > "$out/synth.log" 2>&1
echo $? > "$out/synth.exit"

# The long link files and the testbench plants need the top build of the
# test list, so they follow it. Five test jobs rather than eight leave cores
# to place and route.
stage test $low bash -c 'make -s test TEST_JOBS=5 TEST_LISTS="tests/checks.txt tests/checks_release.txt"; status=$?
  TEST_TIMEOUT=5400 JOBS=5 bash tests/top/run.sh --no-build link_stale_rebase link_reset_replay \
    link_both_fresh_freed link_ack_freed link_sched_deficit > build/release/link_long.log 2>&1
  echo $? > build/release/link_long.exit
  JOBS=5 bash tests/top/run.sh --no-build --plants > build/release/plants.log 2>&1
  echo $? > build/release/plants.exit
  exit $status'
seeds=${SEEDS:-1 2 3 4}
committed=${COMMITTED_SEED:-1}
stage pnr bash -c "make -s pnr SEEDS='$seeds' &&
  python3 scripts/timing_report.py --committed-seed $committed --markdown build/pnr/timing.md $(printf 'build/pnr/seed%s ' $seeds)"
# The netlist plant reuses the objects of the clean netlist build.
stage netlist $low bash -c 'bash tests/top/netlist/run.sh; status=$?
  bash tests/top/netlist/run.sh --plant > build/release/netlist_plant.log 2>&1
  echo $? > build/release/netlist_plant.exit
  exit $status'
stage size $low make -s size

# The crossing check, the picture and the floorplan need only the committed
# seed, so they start as soon as its place and route has ended in this run.
routed=build/pnr/seed$committed
until [ -n "$(find $routed/exit_code -newer "$out/start" 2> /dev/null)" ]; do
  [ -f "$out/pnr.exit" ] && break
  sleep 20
done
stage crossings python3 scripts/cdc_check.py $routed/report.json build/synth/ilish_top.json \
  --rules constraints/crossings.txt --log $routed/nextpnr.log --markdown build/pnr/crossings.md
stage picture bash scripts/placement_png.sh $routed/routed.json $routed/placed.svg build/pnr/placement.png
stage floorplan make -s floorplan COMMITTED_SEED=$committed
wait

date -u +%s > "$out/end"
python3 scripts/release_summary.py "$out" | tee "$out/summary.md"
exit "${PIPESTATUS[0]}"
