#!/usr/bin/env bash
# the budget check must fail on a line or buffer it cannot cover
if python3 scripts/budgets.py --fibre-km 6 > /dev/null; then
  echo "budgets.py passed a 6 km line"
  echo "0 passed, 1 failed"
  exit 1
fi
if python3 scripts/budgets.py --egress-rows 480 > /dev/null; then
  echo "budgets.py passed a 480-row egress buffer"
  echo "1 passed, 1 failed"
  exit 1
fi

# A monitor wait of 10 ms breaks only the resync sum, so the row itself must miss.
output=$(python3 scripts/budgets.py --monitor-cycles 900000)
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^resync (us) .*\[MISS\]$' <<< "$output"; then
  echo "budgets.py passed a 10 ms line_rx_clk monitor wait"
  echo "2 passed, 1 failed"
  exit 1
fi
# 150 reference cycles (6 us) of reset stretch are below the 6.4 us bound.
output=$(python3 scripts/budgets.py --stretch-cycles 150)
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^reset stretch (us) .*\[MISS\]$' <<< "$output"; then
  echo "budgets.py passed a 6 us reset stretch"
  echo "3 passed, 1 failed"
  exit 1
fi
echo "4 passed, 0 failed"
