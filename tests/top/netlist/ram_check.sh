#!/usr/bin/env bash
# Our DP16KD model against the RTL it was synthesized from
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/top/netlist/ram_check"
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config verilator; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
cells="$(yosys-config --datdir)/lattice/cells_sim_ecp5.v"
[[ -f $cells ]] || fail "no ECP5 cell library at $cells"
model=${DP16KD_MODEL:-$root/rtl/sim/DP16KD.sv}
case_file="$root/tests/cases/netlist/block_rams.sv"

yosys -q -l "$build/yosys.log" -p "read_slang $case_file; synth_ecp5 -top block_rams -nowidelut;
    rename block_rams block_rams_netlist; write_verilog -noattr $build/block_rams_netlist.v" > /dev/null 2>&1 \
  || { tail -20 "$build/yosys.log"; fail "yosys could not synthesize the block RAM case"; }

# every form must have become a DP16KD, or the check would prove nothing
for width in 36 18 9 4; do
  grep -q "DATA_WIDTH_A(32'd$width)" "$build/block_rams_netlist.v" \
    || fail "no DP16KD of $width bits in the netlist"
done

# the library's DP16KD is a black box, and our model takes its place
awk '/^\(\*.*blackbox.*\*\)/ { boxed = 1; next }
     boxed { if (/^endmodule/) boxed = 0; next }
     { print }' "$cells" > "$build/cells_sim.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module tb_block_rams -Mdir "$build/obj" -o tb_block_rams \
    -I"$(dirname "$cells")" "$here/tb_block_rams.sv" "$case_file" "$build/block_rams_netlist.v" \
    "$build/cells_sim.v" "$model" > "$build/build.log" 2>&1 \
  || { grep -E '%Error' "$build/build.log" | head -20; fail "verilator build failed"; }

timeout 300 "$build/obj/tb_block_rams" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/sim.log" 2>&1
status=$?
grep -E 'ERROR|comparisons' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[[ $status -eq 0 && $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] \
  || fail "simulation did not finish cleanly (exit $status)"
echo "$summary"
[[ $summary == "1 passed, 0 failed" ]]
