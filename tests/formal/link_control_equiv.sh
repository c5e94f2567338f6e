#!/usr/bin/env bash
# Sequential equivalence of link_control against an earlier revision of it.
#
#   tests/formal/link_control_equiv.sh [--plant] [REV]
#
# REV (default dae9d6f, the last revision that used the egress check results
# in place and decoded the entries straight from line_rx) gives the gold
# design from git, behind the entry register that the working tree's
# rtl/link_control.sv has added; the gate is the working tree's module. Both are read with the working tree's packages, the
# asynchronous resets made synchronous, and every register matched by name;
# equiv_simple and equiv_induct must prove every output and register input
# equal. The per-client copies of in_word[58:8] are first proven equal to it
# by induction, and the gate then reads them through in_word. --plant swaps
# the picks of the passed and failed check results in the gate, which must
# fail; PLANT_COPY=1 flips a bit of client 3's copy, which the induction
# must refuse. Needs the repository's git history, so it is not
# in the CI list.
set -euo pipefail
cd "$(dirname "$0")/../.."
plant=0
if [[ ${1:-} == --plant ]]; then plant=1; shift; fi
rev=${1:-dae9d6f}
out=build/formal/link_control_equiv
if [[ $plant == 1 ]]; then out=${out}_plant; fi
mkdir -p "$out"
git show "$rev:rtl/link_control.sv" > "$out/gold_core.sv"

# The gate registers rx_valid, rx_entry, rx_lock and line_los once more
# before its decode, so the gold design is the old module with the same
# register put in front of its body, with the names the gate uses.
python3 - "$out/gold_core.sv" "$out/gold.sv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");", re.search(r"module link_control\b", text).end()) + 2
head, body = text[:end], text[end:]
for old, new in (("rx_valid", "entry_valid"), ("rx_entry", "entry"), ("rx_lock", "entry_lock"),
                 ("line_los", "entry_los")):
    body = re.sub(r"\b%s\b" % old, new, body)
stage = """
  logic         entry_valid, entry_lock, entry_los;
  logic [143:0] entry;
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      entry_valid <= 1'b0; entry_lock <= 1'b0; entry_los <= 1'b1;
    end else begin
      entry_valid <= rx_valid; entry_lock <= rx_lock; entry_los <= line_los;
    end
  always_ff @(posedge core_clk) entry <= rx_entry;
"""
open(sys.argv[2], "w").write(head + stage + body)
PY
# Each client's next state reads its own copy of in_word[58:8]. The copies
# are extra state that equiv_induct cannot match by name, so the proof has
# two parts: the copies equal in_word[58:8] in every cycle (an induction on
# the working tree's module, below), and, with the copies read through
# in_word, the gate equals the gold design.
cp rtl/link_control.sv "$out/gate_copies.sv"
sed 's/assign word_copy\[c\] = g_copy\[c\]\.word;/assign word_copy[c] = in_word[58:8];/' \
  rtl/link_control.sv > "$out/gate.sv"
if cmp -s rtl/link_control.sv "$out/gate.sv"; then
  echo "link_control_equiv: the copies could not be read through in_word"; exit 1
fi
if [[ ${PLANT_COPY:-0} == 1 ]]; then
  sed -i 's/word <= entry_word\[58:8\];/word <= entry_word[58:8] ^ 51'"'"'(c == 3);/' "$out/gate_copies.sv"
fi
python3 - "$out/gate_copies.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
end = text.rindex("endmodule")
check = """
  (* keep *) logic copy_ok;
  always_comb begin
    copy_ok = 1'b1;
    for (int c = 0; c < 8; c++) if (word_copy[c] != in_word[58:8]) copy_ok = 1'b0;
  end
"""
open(path, "w").write(text[:end] + check + text[end:])
PY
if [[ $plant == 1 ]]; then
  sed -i 's/eg_good\[c\]  ? next_for\[RES_GOOD\]\[c\] : next_for\[RES_BAD\]\[c\]/eg_good[c]  ? next_for[RES_BAD][c] : next_for[RES_GOOD][c]/' "$out/gate.sv"
  if cmp -s rtl/link_control.sv "$out/gate.sv"; then
    echo "link_control_equiv: the plant did not apply"; exit 1
  fi
fi
pkgs="rtl/ilish_pkg.sv rtl/fc_pkg.sv rtl/line/line_pkg.sv"
cat > "$out/equiv.ys" <<YS
read_slang -DSYNTHESIS $pkgs $out/gold.sv --top link_control
proc; opt_clean
rename link_control gold
design -stash gold
read_slang -DSYNTHESIS $pkgs $out/gate.sv --top link_control
proc; opt_clean
rename link_control gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
opt -fast
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
cat > "$out/copies.ys" <<YS
read_slang -DSYNTHESIS $pkgs $out/gate_copies.sv --top link_control
proc; flatten; async2sync; opt_clean -purge
sat -tempinduct -set-init-zero -maxsteps 8 -prove copy_ok 1 -verify
YS
copy_status=0
yosys -q -l "$out/copies.log" "$out/copies.ys" > "$out/copies_stdout.txt" 2>&1 || copy_status=$?
if [[ ${PLANT_COPY:-0} == 1 ]]; then
  if [[ $copy_status == 0 ]]; then echo "link_control_equiv copy plant: proven, so the check missed the plant"; exit 1; fi
  grep -q "failed" "$out/copies.log" || { echo "link_control_equiv copy plant: yosys failed without a verdict"; exit 1; }
  echo "link_control_equiv copy plant: caught"; exit 0
fi
if [[ $copy_status != 0 ]] || ! grep -q "Induction step proven: SUCCESS" "$out/copies.log"; then
  echo "link_control_equiv: the copies of in_word are not proven equal to it (see $out/copies.log)"; exit 1
fi
echo "link_control_equiv: the eight copies equal in_word[58:8] in every cycle"
status=0
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > "$out/stdout.txt" 2>&1 || status=$?
grep -E "Of those cells|Equivalence successfully proven|unproven \\\$equiv" "$out/equiv.log" | tail -3 || true
if [[ $plant == 1 ]]; then
  if [[ $status == 0 ]]; then echo "link_control_equiv plant: proven equal, so the check missed the plant"; exit 1; fi
  if ! grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$out/equiv.log"; then
    echo "link_control_equiv plant: yosys failed without an equivalence verdict (see $out/equiv.log)"; exit 1
  fi
  echo "link_control_equiv plant: caught"; exit 0
fi
if [[ $status != 0 ]]; then echo "link_control_equiv: FAILED against $rev"; exit 1; fi
grep -q "Equivalence successfully proven" "$out/equiv.log" || { echo "link_control_equiv: no verdict"; exit 1; }
echo "link_control_equiv: equal to $rev"
