#!/usr/bin/env bash
# clock_reset and the ECP5 primitive models, each testbench in Verilator and Icarus
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/clock_reset}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

passed=0
failed=0

# run_sim NAME COMMAND...: run one simulation and add its tally
run_sim() {
  local name=$1
  shift
  local log=$build/$name.log
  timeout 120 "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log" | sed "s/^/[$name] /"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ $status -ne 0 || -z $summary ]]; then
    echo "[$name] FAIL simulation did not finish cleanly (exit $status)"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${summary%% passed*}))
  summary=${summary#*, }
  failed=$((failed + ${summary%% failed}))
}

# build_verilator NAME TOP FILES...
build_verilator() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps \
    --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1
}

models=("$rtl"/sim/*.sv)

if ! command -v verilator >/dev/null; then
  echo "FAIL verilator not found on PATH"
  failed=$((failed + 1))
else
  if build_verilator verilator_models tb_sim_models "${models[@]}" "$here/tb_sim_models.sv"; then
    run_sim verilator_models "$build/verilator_models/tb_sim_models"
  else
    tail -20 "$build/verilator_models.build.log"
    echo "FAIL verilator build of tb_sim_models"
    failed=$((failed + 1))
  fi
  if build_verilator verilator_clock_reset tb_clock_reset "${models[@]}" \
      "$rtl/common/sync_bit.sv" "$rtl/common/sync_reset.sv" "$rtl/common/domain_reset.sv" "$rtl/clock_reset.sv" \
      "$here/tb_clock_reset.sv"; then
    run_sim verilator_clock_reset "$build/verilator_clock_reset/tb_clock_reset"
  else
    tail -20 "$build/verilator_clock_reset.build.log"
    echo "FAIL verilator build of tb_clock_reset"
    failed=$((failed + 1))
  fi
fi

if ! command -v iverilog >/dev/null; then
  echo "FAIL iverilog not found on PATH"
  failed=$((failed + 1))
else
  if iverilog -g2012 -o "$build/icarus_models.vvp" "${models[@]}" "$here/tb_sim_models.sv" \
      > "$build/icarus_models.build.log" 2>&1; then
    run_sim icarus_models vvp -n "$build/icarus_models.vvp"
  else
    cat "$build/icarus_models.build.log"
    echo "FAIL icarus build of tb_sim_models"
    failed=$((failed + 1))
  fi
  if iverilog -g2012 -o "$build/icarus_clock_reset.vvp" "${models[@]}" \
      "$rtl/common/sync_bit.sv" "$rtl/common/sync_reset.sv" "$rtl/common/domain_reset.sv" "$rtl/clock_reset.sv" \
      "$here/tb_clock_reset.sv" > "$build/icarus_clock_reset.build.log" 2>&1; then
    run_sim icarus_clock_reset vvp -n "$build/icarus_clock_reset.vvp"
  else
    cat "$build/icarus_clock_reset.build.log"
    echo "FAIL icarus build of tb_clock_reset"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
