#!/usr/bin/env bash
# Smoke scenario on the synthesized netlist (make synth first)
#
#   run.sh           both images as the netlist, which must pass
#   run.sh --plant   the same with two data inputs of one egress RAM swapped,
#                    which must fail
#
# The netlist is written from build/synth/ilish_top.json and run with the
# Yosys ECP5 cell library and our models of the cells it lacks or has only
# as black boxes.
set -u

here=$(cd "$(dirname "$0")" && pwd)
top="$here/.."
root=$(cd "$here/../../.." && pwd)
build="$root/build/top/netlist"
json="$root/build/synth/ilish_top.json"
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

plant=0
case "${1:-}" in
  "") ;;
  --plant) plant=1 ;;
  *) fail "unknown option $1" ;;
esac

for tool in yosys yosys-config verilator; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[[ -f $json ]] || fail "no $json: run make synth first"
cells="$(yosys-config --datdir)/lattice/cells_sim_ecp5.v"
[[ -f $cells ]] || fail "no ECP5 cell library at $cells"

variant=$([[ $plant == 1 ]] && echo plant || echo clean)
netlist="$build/ilish_top_$variant.v"
obj="$build/obj_$variant"
build_log="$build/build_$variant.log"
log="$build/smoke_$variant.log"

start=$(date +%s)
yosys -q -p "read_json $json; write_verilog -noattr $netlist" > "$build/yosys_$variant.log" 2>&1 \
  || { tail -20 "$build/yosys_$variant.log"; fail "yosys could not write the netlist"; }

# planted fault
if [[ $plant == 1 ]]; then
  target='\g_client[3].u_egress_buffer.ram.mem.0.0'
  awk -v target="$target" '
    index($0, ") " target " ") { inside = 1 }
    inside && /^    \.DIA0\(/ { sub(/\.DIA0\(/, ".DIA1("); print; next }
    inside && /^    \.DIA1\(/ { sub(/\.DIA1\(/, ".DIA0("); print; next }
    inside && /^  \);/ { inside = 0 }
    { print }' "$netlist" > "$netlist.tmp"
  changed=$(diff "$netlist" "$netlist.tmp" | grep -c '^>')
  [[ $changed -eq 2 ]] || fail "the planted fault changed $changed lines, not 2"
  mv "$netlist.tmp" "$netlist"
  # Started from the clean build's objects, make compiles again only the
  # units that the fault changes.
  [[ -d $obj || ! -d $build/obj_clean ]] || cp -a "$build/obj_clean" "$obj"
fi

# The library declares some cells as black boxes (DP16KD). They are left out
# of its copy in the build folder, and our models stand in for them and for
# the cells it lacks.
awk '/^\(\*.*blackbox.*\*\)/ { boxed = 1; next }
     boxed { if (/^endmodule/) boxed = 0; next }
     { print }' "$cells" > "$build/cells_sim_$variant.v"
library_cells=$(grep -h -o -E '^module +[A-Za-z0-9_$\\]+' "$build/cells_sim_$variant.v" "$(dirname "$cells")"/*.vh \
                | awk '{print $2}')
models=()
modelled=$library_cells
for model in "$root"/rtl/sim/*.sv; do
  name=$(basename "$model" .sv)
  grep -qx "$name" <<< "$library_cells" && continue
  models+=("$model")
  modelled+=$'\n'"$name"
done
missing=$(grep -o -E '^  [A-Za-z_][A-Za-z0-9_]* ' "$netlist" | awk '{print $1}' | sort -u \
          | grep -v -x -E 'assign|input|output|inout|wire|reg' | grep -v -x -F "$modelled")
[[ -z $missing ]] || fail "no simulation model of the netlist's cells: $(echo $missing)"

model_dir="$root/model/cpp"
(cd "$top" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -DTB_NO_PEEK \
    --top-module tb_top -Mdir "$obj" -o tb_top \
    -I"$model_dir" -I"$top" -I"$(dirname "$cells")" -CFLAGS "-O1 -std=c++20 -I$model_dir" \
    "$root/rtl/ilish_pkg.sv" "$root/rtl/fc_pkg.sv" "$netlist" "$build/cells_sim_$variant.v" "${models[@]}" \
    tb_top_pkg.sv tb_model_pkg.sv oscillator.sv client_model.sv line_model.sv spi_host.sv \
    proxy_check.sv sched_check.sv tb_top.sv \
    "$model_dir/ilish_dpi.cpp" "$model_dir/ilish_model.cpp") > "$build_log" 2>&1 \
  || { grep -E '%Error' "$build_log" | head -30; fail "verilator build failed ($build_log)"; }
built=$(date +%s)
echo "netlist and build: $(( built - start )) s"

timeout "${NETLIST_TIMEOUT:-3600}" "$obj/tb_top" +test=smoke +frames=${FRAMES:-4} +verilator+seed+${SEED:-1} \
  +verilator+rand+reset+2 > "$log" 2>&1
status=$?
echo "simulation: $(( $(date +%s) - built )) s"
result=$(grep -E '^(PASS|FAIL) smoke' "$log" | tail -1)
echo "${result:-FAIL smoke (exit $status, no result line)}"
grep -m 5 ERROR "$log"
if [[ $plant == 1 ]]; then
  # caught only by a finished run that reports the damage
  if [[ $result == FAIL* ]] && grep -q ERROR "$log"; then
    echo "1 passed, 0 failed"
  else
    echo "planted fault not caught"
    echo "0 passed, 1 failed"
    exit 1
  fi
elif [[ $status -eq 0 && $result == PASS* ]]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
