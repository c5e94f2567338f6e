#!/usr/bin/env bash
# Runs one unit test on several seeds in turn and adds up their counts
set -u
script=$1
passed=0
failed=0
for seed in ${UNIT_SEEDS:-1 2 3}; do
  output=$(SEED=$seed bash "$script" 2>&1)
  status=$?
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$output" | tail -n 1)
  if [[ $last =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    # a script that fails with a clean count still fails
    if [[ $status -ne 0 && ${BASH_REMATCH[2]} -eq 0 ]]; then
      failed=$((failed + 1))
    fi
  else
    failed=$((failed + 1))
  fi
  echo "seed $seed: ${last:-no count line} (exit $status)"
  if [[ $status -ne 0 ]]; then
    grep -v -E '^[0-9]+ passed, [0-9]+ failed$' <<< "$output" | tail -n 15 | sed 's/^/  /'
  fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
