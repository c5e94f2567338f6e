#!/usr/bin/env bash
# Four-state run of two images in Icarus Verilog
#
# --plant runs the bench on a copy of host_regs whose IRQ_MASK is left out of
# reset, and passes only if the bench reports host_irq_n unknown.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="${XPROP_BUILD:-$root/build/top/xprop}"
plant=0
if [[ ${1:-} == --plant ]]; then
  plant=1
  build="$build/plant"
fi
mkdir -p "$build"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp make; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done

rtl=$(make -s --no-print-directory -C "$root" rtl-list) || fail "cannot list the RTL"
files=()
for file in $rtl; do [[ $file == *_pkg.sv ]] && files+=("$root/$file"); done
for file in $rtl; do [[ $file == *_pkg.sv ]] || files+=("$root/$file"); done
files+=("$root"/rtl/sim/*.sv "$root/tests/top/spi_host.sv" "$here/xprop_client.sv"
        "$here/xprop_watch.sv" "$here/tb_xprop.sv")

if (( plant )); then
  sed "/^ *irq_mask *<= '0;$/d" "$root/rtl/host_regs.sv" > "$build/host_regs.sv"
  cmp -s "$root/rtl/host_regs.sv" "$build/host_regs.sv" && fail "the plant did not apply to host_regs.sv"
  for k in "${!files[@]}"; do
    [[ ${files[$k]} == "$root/rtl/host_regs.sv" ]] && files[$k]="$build/host_regs.sv"
  done
fi

# The notes Icarus gives on constant selects in always_* (it wakes the
# process on the whole vector) and on unique case are left out of the listing.
start=$(date +%s)
iverilog -g2012 -s tb_xprop -o "$build/tb_xprop.vvp" "${files[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v -e 'sorry: constant selects' -e 'unique/unique0' "$build/compile.log" | head -40
       fail "iverilog could not compile the design"; }
timeout "${XPROP_TIMEOUT:-3600}" vvp -n "$build/tb_xprop.vvp" > "$build/sim.log" 2>&1
status=$?
grep -v -e '^WARNING: ' -e '^ *Time: ' "$build/sim.log" | grep -v -E '^[0-9]+ passed, [0-9]+ failed$'

# unique and priority case violations, which Icarus reports as warnings
warnings=$(grep -c '^WARNING: .*unique case' "$build/sim.log")
if (( warnings > 0 )); then
  last=$(grep -A1 '^WARNING: .*unique case' "$build/sim.log" | grep -o 'Time: [0-9]*' | sort -k2 -n | tail -n 1)
  echo "$warnings unique case warnings, the last at ${last#Time: } ps"
fi

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
echo "time: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 || ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  tail -n 5 "$build/sim.log"
  fail "simulation did not finish cleanly (exit $status)"
fi

if (( plant )); then
  grep -q '^FAIL east host_irq_n: X or Z' "$build/sim.log" || fail "the planted X on host_irq_n was not caught"
  echo "planted X on host_irq_n caught"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "$summary"
[[ ${BASH_REMATCH[2]} -eq 0 ]]
