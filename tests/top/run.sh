#!/usr/bin/env bash
# Top-level testbench: builds once, runs the scenario list side by side
#
#   run.sh                 CI list, short line
#   run.sh --full          full list, 5 km line (25 us each way)
#   run.sh --coverage      CI list on a line-coverage build, report per file
#   run.sh --plants        each planted fault of the testbench, which must fail
#   run.sh smoke login     named scenarios only
#   run.sh --build         build only, the CI step before the scenario checks
#   run.sh --no-build NAME with that build, which must match the sources
#   run.sh --list          the CI list, one name a line
#
# JOBS (default 2) scenarios run at once, SEED (default 1) seeds them all,
# BUILD_JOBS (default 2) threads build the model, TOP_BUILD (default build/top) holds
# the model and logs.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="${TOP_BUILD:-$root/build/top}"
jobs=${JOBS:-2}
seed=${SEED:-1}

ci_list="smoke payload_mod8 short_cells login tag_errors lost_last_frame resend_lost_again
reset_one_image client_clock_stop link_reset_outage eof_on_cell_boundary line_loss domain_resets latency
reset_twice reset_during_line_loss client_los client_nos_ols client_no_login credit_violation
client_clock_lost host host_registers reset_short_pulse client_cut_frame_los client_cut_frame_sequence
client_cut_frame_lr advertised_clamp outage_at_clamp client_stall_both_ends client_loss_counters
core_reset_queued_grants core_reset_fresh_word far_reset_last_cell client_tx_reset_slice irq_bits_2_3 resync_after_far_reset
ref_stop_frames ref_stop_random
advertised_raised advertised_lowered advertised_core_reset login_far_credit client_stall_twice
queued_login_outage queued_login_far_full"
# Every scenario file in tests/cases/link runs as link_<file name>. The slow
# ones are left out of the CI list and run by name.
link_slow="sched_deficit reset_replay both_fresh_freed stale_rebase ack_freed"
for file in "$root"/tests/cases/link/*.txt; do
  [[ -e $file ]] || continue
  case_name=$(basename "$file" .txt)
  [[ " $link_slow " == *" $case_name "* ]] || ci_list+=" link_$case_name"
done
full_list="soak saturated_largest saturated_short latency line_return reset_short_pulse"

mode=ci
no_build=0
tests=()
for arg in "$@"; do
  case "$arg" in
    --full) mode=full ;;
    --coverage) mode=coverage ;;
    --plants) mode=plants ;;
    --build) mode=build ;;
    --no-build) no_build=1 ;;
    --list) echo $ci_list | tr ' ' '\n'; exit 0 ;;
    -*) echo "unknown option $arg"; echo "0 passed, 1 failed"; exit 1 ;;
    *) tests+=("$arg") ;;
  esac
done
# planted faults, the scenario each runs and the errors each must raise
plants="registers rates running_top slice_reset irq_stuck corrupt bad_crc drop duplicate reorder parity credit proxy scheduler assertion refused
freed"
plant_scenario() {
  case $1 in
    registers) echo host_registers +limit_us=8000 ;;
    rates) echo client_clock_lost ;;
    running_top) echo far_reset_last_cell ;;
    slice_reset) echo client_tx_reset_slice ;;
    irq_stuck) echo irq_bits_2_3 +limit_us=3000 ;;
    *) echo smoke +frames=10 ;;
  esac
}
plant_errors() {
  case $1 in
    corrupt) echo "differs:" ;;
    bad_crc) echo "bad CRC" ;;
    drop|reorder) echo "lost or reordered" ;;
    duplicate) echo "a second time" ;;
    parity) echo "parity error" ;;
    credit) echo "beyond the client's BB_Credit" ;;
    proxy) echo "west proxy 2 differs from the model" ;;
    scheduler) echo "west scheduler differs from the model" ;;
    assertion) echo "west frame buffer failed" ;;
    refused) echo "west buffer refused frame" ;;
    freed) echo "which is already freed" ;;
    registers)
      echo "west lane [0-9]+ DELAYF at [0-9]+ taps after the writes"
      echo "west register 0x0081 \(credit word CRC errors after its clear\)"
      echo "cleared a line down event of the same cycle" ;;
    rates) echo "(east client 5|west client 2) (used|delivered)" ;;
    running_top) echo "left after the far reset reached line_tx" ;;
    slice_reset) echo "west client [0-3] lost 1 frames to the transmit reset, at most 0 allowed" ;;
    irq_stuck) echo "east host_irq_n is 0 after bit 2 was cleared" ;;
    *) echo "no such plant" ;;
  esac
}
if [[ ${#tests[@]} -eq 0 ]]; then
  case $mode in
    full) tests=($full_list) ;;
    plants) tests=($plants) ;;
    *) tests=($ci_list) ;;
  esac
fi

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator make; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[[ $mode != coverage ]] || command -v verilator_coverage > /dev/null || fail "verilator_coverage not found"

# sources
rtl=$(make -s --no-print-directory -C "$root" rtl-list) || fail "cannot list the RTL"
# packages first, because a file may import one listed after it
rtl_files=()
for file in $rtl; do [[ $file == *_pkg.sv ]] && rtl_files+=("$root/$file"); done
for file in $rtl; do [[ $file == *_pkg.sv ]] || rtl_files+=("$root/$file"); done
sim_models=("$root"/rtl/sim/*.sv)
[[ -e ${sim_models[0]} ]] || fail "no ECP5 simulation models in rtl/sim"
model="$root/model/cpp"
for file in "$model/ilish_dpi.svh" "$model/ilish_dpi.cpp" "$model/ilish_model.cpp"; do
  [[ -f $file ]] || fail "missing $file"
done
bench=(tb_top_pkg.sv tb_model_pkg.sv oscillator.sv client_model.sv line_model.sv spi_host.sv
       proxy_check.sv sched_check.sv tb_top.sv)

# build
# The stamp holds a checksum of every source, so that a run with --no-build
# takes only a finished build of the sources as they are now.
if [[ $mode == coverage ]]; then
  obj="$build/obj_cov"
  extra=(--coverage-line)
  build_log="$build/build_coverage.log"
else
  obj="$build/obj"
  extra=()
  build_log="$build/build_ci.log"
fi
mkdir -p "$obj" "$build/logs"
stamp="$obj/build.stamp"
sources=$( (cd "$here" && cat "${rtl_files[@]}" "${sim_models[@]}" "${bench[@]}" ./*.svh "$model"/*) \
           | sha1sum | cut -d' ' -f1)
start=$(date +%s)
if [[ $no_build == 1 ]]; then
  [[ -f $stamp && -x $obj/tb_top ]] || fail "no finished build in $obj (run.sh --build makes it)"
  [[ $(cat "$stamp") == "$sources" ]] || fail "the build in $obj is older than the sources"
else
  rm -f "$stamp" "$obj/tb_top"
  (cd "$here" && verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --timescale 1ns/1ps --x-initial unique --x-assign unique \
      --top-module tb_top -Mdir "$obj" -o tb_top \
      -I"$model" -I"$here" -CFLAGS "-O1 -std=c++20 -I$model" "${extra[@]}" \
      "${rtl_files[@]}" "${sim_models[@]}" "${bench[@]}" \
      "$model/ilish_dpi.cpp" "$model/ilish_model.cpp") > "$build_log" 2>&1 \
    || { grep -E '%Error' "$build_log" | head -30; tail -5 "$build_log"; \
         fail "verilator build failed ($build_log)"; }
  echo "$sources" > "$stamp"
  echo "build: $(( $(date +%s) - start )) s"
fi
if [[ $mode == build ]]; then
  echo "1 passed, 0 failed"
  exit 0
fi

# run
run_plant() {
  local name=$1 log="$build/logs/plant_$1.log" began scenario args missed=()
  read -r scenario args <<< "$(plant_scenario "$name")"
  began=$(date +%s)
  timeout "${TEST_TIMEOUT:-1800}" "$obj/tb_top" +test="$scenario" $args +plant="$name" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  while read -r pattern; do
    grep -q -E "ERROR.*$pattern" "$log" || missed+=("$pattern")
  done < <(plant_errors "$name")
  if grep -q "^FAIL $scenario" "$log" && [[ ${#missed[@]} -eq 0 ]]; then
    echo "PASS plant $name caught ($(( $(date +%s) - began )) s)"
  else
    echo "FAIL plant $name not caught as \"${missed[*]:-FAIL $scenario}\" ($(( $(date +%s) - began )) s)"
  fi
}

run_one() {
  local name=$1 log="$build/logs/$1.log" args=() began status result
  [[ $mode == full ]] && args+=(+full +line_delay_ns=25000 +limit_us=20000)
  [[ $mode == coverage ]] && args+=(+verilator+coverage+file+"$build/cov/$name.dat")
  # about 130 SPI transactions of 10 us each
  [[ ($name == host || $name == host_registers || $name == client_loss_counters) && $mode != full ]] \
    && args+=(+limit_us=8000)
  # a 260 us line cut and a Link Reset after it
  [[ $name == irq_bits_2_3 && $mode != full ]] && args+=(+limit_us=3000)
  if [[ $name == link_* ]]; then
    args+=(+case="$root/tests/cases/link/${name#link_}.txt")
    [[ $mode == full ]] || args+=(+limit_us=8000)
  fi
  # bring-up, 20 largest frames to fill the queues, then the drain of 16
  [[ $name == client_stall_both_ends && $mode != full ]] && args+=(+limit_us=1500)
  # a line cut, or two stalls, with the drains after them
  [[ ($name == advertised_raised || $name == advertised_lowered || $name == client_stall_twice
        || $name == queued_login_outage || $name == queued_login_far_full)
     && $mode != full ]] && args+=(+limit_us=2000)
  # a violator's frames after its overrun wait for the Link Reset at the end
  [[ $name == credit_violation && $mode != full ]] && args+=(+limit_us=2000)
  [[ $name == case_* ]] && args+=(+case="$root/tests/cases/top/${name#case_}.txt")
  began=$(date +%s)
  timeout "${TEST_TIMEOUT:-1800}" "$obj/tb_top" +test="$name" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 "${args[@]}" > "$log" 2>&1
  status=$?
  result=$(grep -E "^(PASS|FAIL) $name( |$)" "$log" | tail -1)
  if [[ $status -eq 0 && $result == PASS* ]]; then
    echo "PASS $name ($(( $(date +%s) - began )) s)"
  else
    [[ -n $result ]] || result="FAIL $name (exit $status, no result line)"
    echo "FAIL $name ($(( $(date +%s) - began )) s): ${result#FAIL $name }"
    grep ERROR "$log" | awk '{kind = $0; sub(/^[^]]*] /, "", kind); gsub(/[0-9a-f]+/, "", kind)
                             if (!seen[kind]++) print "    " $0}' | head -8
  fi
}
# a 10 ms soak runs for about 45 minutes
[[ $mode == full ]] && : "${TEST_TIMEOUT:=10800}"
export TEST_TIMEOUT
export -f run_one run_plant plant_scenario plant_errors
export build obj mode seed root

if [[ $mode == coverage ]]; then
  mkdir -p "$build/cov"
  rm -f "$build"/cov/*.dat
fi
runner=run_one
[[ $mode == plants ]] && runner=run_plant
# one results file for each run, because CI runs scenarios side by side
results=$(mktemp "$build/results.XXXXXX")
printf '%s\n' "${tests[@]}" | xargs -P "$jobs" -I{} bash -c "$runner {}" > "$results"
cat "$results"
passed=$(grep -c '^PASS' "$results")
rm -f "$results"
failed=$(( ${#tests[@]} - passed ))

# coverage
if [[ $mode == coverage ]]; then
  export COVERAGE_RUNS="${tests[*]}"
  if ls "$build"/cov/*.dat > /dev/null 2>&1; then
    verilator_coverage --write "$build/cov/merged.info.dat" "$build"/cov/*.dat > /dev/null
    python3 "$here/coverage_report.py" "$build/cov/merged.info.dat" "$root" || failed=$((failed + 1))
  else
    echo "no coverage data written"
    failed=$((failed + 1))
  fi
fi

echo "total: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
