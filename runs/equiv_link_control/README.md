# Equivalence of link_control across the check result pick

`df2a73d` forms each client's next state for no check result, a passed check
and a failed one, and picks one with the result, in place of using the result
inside the next-state logic. The state registers and outputs are meant to be
exactly as before, so the change was checked formally rather than by the
benches alone.

`bash tests/formal/link_control_equiv.sh` reads `rtl/link_control.sv` of
`dae9d6f` as gold and the working tree's as gate, makes the asynchronous
resets synchronous, matches every register by name and proves each matched
signal with `equiv_simple -seq 2` and `equiv_induct -seq 2`:

```
Found 4025 $equiv cells in equiv:
  Of those cells 4025 are proven and 0 are unproven.
  Equivalence successfully proven!
link_control_equiv: equal to dae9d6f
```

With `--plant` the script swaps the picks of the passed and failed results in
the gate, and the check fails as it must:

```
  Of those cells 3865 are proven and 160 are unproven.
ERROR: Found 160 unproven $equiv cells in 'equiv_status -assert'.
link_control_equiv plant: caught
```

The check needs the repository's history for the gold design, so it is run by
hand and is not in the CI list. The unit bench (95 passed) and the CI list (69
passed, 0 failed) were also run on `df2a73d`.
