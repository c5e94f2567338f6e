#!/usr/bin/env bash
# Sequential equivalence of async_fifo against an earlier revision of it.
#
#   tests/formal/async_fifo_count_equiv.sh [--plant] [REV]
#
# REV (default 420e9f3, the last revision that registered rd_used from the
# decoded write pointer) gives the gold module from git, and the gate is the
# working tree's. Both are taken at the depth of line_tx's FIFO (512) and of
# a 16-entry FIFO, with a narrow word, the memory mapped to flip-flops and
# ptr_rst made a synchronous reset in the source of both. (async2sync hides
# each flop's state behind a reset mux whose net equiv_make cannot match, so
# the synchronizer flops could not be proven.) equiv_simple and equiv_induct
# must prove every output and matched register input equal. --plant makes
# the gate's count one less while the FIFO holds more than one entry, which
# must fail. Needs the repository's git history, so it is not in the CI list.
set -euo pipefail
cd "$(dirname "$0")/../.."
plant=0
if [[ ${1:-} == --plant ]]; then plant=1; shift; fi
rev=${1:-420e9f3}
out=build/formal/async_fifo_count_equiv
if [[ $plant == 1 ]]; then out=${out}_plant; fi
mkdir -p "$out"
git show "$rev:rtl/common/async_fifo.sv" > "$out/gold.sv"
cp rtl/common/async_fifo.sv "$out/gate.sv"
sed -i 's/ or posedge ptr_rst)/)/' "$out/gold.sv" "$out/gate.sv"
if grep -q "posedge ptr_rst" "$out/gold.sv" "$out/gate.sv"; then
  echo "async_fifo_count_equiv: an asynchronous ptr_rst is left"; exit 1
fi
if [[ $plant == 1 ]]; then
  sed -i 's/assign rd_used = wr_seen_bin - rd_tail;/assign rd_used = wr_seen_bin - rd_tail - PTR'"'"'(wr_seen_bin - rd_tail > PTR'"'"'(1));/' "$out/gate.sv"
  if cmp -s rtl/common/async_fifo.sv "$out/gate.sv"; then
    echo "async_fifo_count_equiv: the plant did not apply"; exit 1
  fi
fi

failed=0
for depth in 9 4; do
  cat > "$out/equiv_$depth.ys" <<YS
read_slang $out/gold.sv --top async_fifo -G WIDTH=4 -G DEPTH_LOG2=$depth
proc; memory -nomap; memory_map; opt_clean
rename async_fifo gold
design -stash gold
read_slang $out/gate.sv --top async_fifo -G WIDTH=4 -G DEPTH_LOG2=$depth
proc; memory -nomap; memory_map; opt_clean
rename async_fifo gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
opt -fast
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
  status=0
  yosys -q -l "$out/equiv_$depth.log" "$out/equiv_$depth.ys" > "$out/stdout_$depth.txt" 2>&1 || status=$?
  if [[ $plant == 1 ]]; then
    if [[ $status == 0 ]]; then
      echo "async_fifo_count_equiv plant: depth 2^$depth proven equal, so the check missed the plant"; failed=1
    elif ! grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$out/equiv_$depth.log"; then
      echo "async_fifo_count_equiv plant: depth 2^$depth failed without a verdict (see $out/equiv_$depth.log)"; failed=1
    else
      echo "async_fifo_count_equiv plant: depth 2^$depth caught"
    fi
  elif [[ $status != 0 ]] || ! grep -q "Equivalence successfully proven" "$out/equiv_$depth.log"; then
    echo "async_fifo_count_equiv: depth 2^$depth not proven equal to $rev (see $out/equiv_$depth.log)"; failed=1
  else
    echo "async_fifo_count_equiv: depth 2^$depth equal to $rev ($(grep -o 'Of those cells [0-9]* are proven' "$out/equiv_$depth.log" | tail -1))"
  fi
done
exit $failed
