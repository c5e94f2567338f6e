#!/usr/bin/env bash
# Runs the unit test on a broken copy of the RTL and expects it to fail
set -u

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
name="${1:-threshold}"
copy="$root/build/frame_buffer/mutant_$name"

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl/ilish_pkg.sv" "$root/rtl/frame_buffer.sv" "$root/rtl/frame_buffer" "$copy/"

case "$name" in
  threshold)  file="frame_buffer.sv"
              from="(words[c][9:5] == cell_next[c] && words_low[c])"
              to="(words[c][9:5] == cell_next[c])" ;;
  rows)       file="frame_buffer.sv"
              from="rows_written[c][7:3] > send_cell[c]"
              to="rows_written[c][7:3] >= send_cell[c]" ;;
  stale)      file="frame_buffer.sv"
              from="else if (granted[c]) n_view[c] = step_view[c];"
              to="else if (granted[c]) n_view[c] = stay_view[c];" ;;
  quota)      file="frame_buffer.sv"
              from="quota_free[c] <= quota_free[c] >= 9'(MAX_FRAME_PAGES) ? quota_free[c] - 9'(MAX_FRAME_PAGES) : '0;"
              to="quota_free[c] <= quota_free[c];" ;;
  correction) file="frame_buffer/frame_buffer_store.sv"
              from="syndrome_data ^ flip"
              to="syndrome_data" ;;
  upper)      file="frame_buffer.sv"
              from="issue_upper_last <= job_head.words_m1[1];"
              to="issue_upper_last <= 1'b1;" ;;
  reads)      file="frame_buffer.sv"
              from="send_seq[free_pick] != una[free_pick]
                         && reads_clear;"
              to="send_seq[free_pick] != una[free_pick];" ;;
  rewind_reads) file="frame_buffer.sv"
              from="if (read_return[c] && reads_stale[c] == '0) reads_done[c] <= return_done;"
              to="if (read_return[c]) reads_done[c] <= return_done;" ;;
  *) echo "unknown mutation $name"; exit 2 ;;
esac

python3 - "$copy/$file" "$from" "$to" <<'PY' || { echo "mutation $name does not apply"; exit 2; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY

FRAME_BUFFER_RTL="$copy" FRAME_BUFFER_BUILD="$copy/sim" "$here/run.sh" > "$copy/result.log" 2>&1
status=$?
grep -m 3 FAIL "$copy/result.log"
tail -n 1 "$copy/result.log"
if [ "$status" -eq 0 ]; then
  echo "mutation $name was not caught"
  exit 1
fi
echo "mutation $name caught"
