# Release run of 3e6c8fd

`make release`, with `make model share` beside it, on a clean clone of
`3e6c8fd` with an empty build folder and HOME, from 16:32 UTC. The commit
adds to `59d6c7a` two fixes: a credit word built in the cycle in which
`credit_info` first shows a client fresh takes `tx_seq` from the bundle
(`55fbdab`, review row P4), and the login credit is taken when the login
frame's EOF leaves the port instead of at its commit (`e1f900d`, row P5). It
also gives `top_host_registers` and the four-state runs longer time-outs.
Beside the run, other simulations ran at `nice -n 5` to `nice -n 10`, five
out-of-context runs for the first half hour and a clean-clone `.ci/run` of
`65584a9` (same RTL, with the tests of P4 and P5).

| Check | Result |
|---|---|
| Synthesis | 46,978 LUT4, 5,185 CCU2C, 38,669 flip-flops, 160 DP16KD (flat); `doc/size.rst` regenerated |
| Place and route, seeds 1 to 4 | every clock met, hold too, every bitstream packs; sign-off PASS |
| Test list (CI list and `tests/checks_release.txt`) | 87 passed, 1 failed: `top_link_outage_fifo_drain` (review row F7, see below) |
| Four-state run | 27 passed, 0 failed (1,156 s); its plant caught the planted X (1,061 s) |
| Clock crossings (seed 1) | 354 of 354, with the 24 new bits of the eight login credit bundles |
| Floorplan, placement picture, size | pass; `doc/floorplan.rst` regenerated |
| Netlist smoke | pass (0 errors, 703 µs simulated); the netlist plant is caught |
| Full-length runs | all six pass, `soak` included; the stage is marked failed because the coverage run after it failed on `link_outage_fifo_drain` |
| Line coverage | 97.1% of the RTL's lines (3,330 of 3,430, target 90%), 54 passed and 1 failed (`link_outage_fifo_drain` again) |
| Long link files | 5 of 5 |
| Image plants | 17 of 17 caught |
| `make model` | 17 configurations pass and the 17 counterexamples fail as they must |
| `make share` | 35 of 35 |

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | client rx, lowest (106.26) | line tx, rx (125) | Worst hold slack | router1 |
|---|---|---|---|---|---|---|
| 1 | 90.46 (0.056 ns) | 118.79 | 145.69 | 142.69, 157.80 | 0.342 ns | 1,868 s |
| 2 | 95.17 (0.581 ns) | 117.14 | 144.30 | 139.31, 134.79 | 0.327 ns | 3,113 s |
| 3 | 95.84 (0.677 ns) | 118.53 | 149.01 | 152.30, 146.03 | 0.327 ns | 8,117 s |
| 4 | 99.50 (0.556 ns) | 112.93 | 141.94 | 138.35, 145.43 | 0.342 ns | 4,991 s |

The committed seed meets core_clk by 0.056 ns, against 0.587 ns in the run of
`667e779`. Its worst path is the one of that run: from the frame buffer's
`rewind_line_client` through two LUTs and 5.8 ns of routing across the die
into client 2's credit proxy, where the frame rule's compare takes the
unsent count (2.23 ns of logic, 8.82 ns of routing). Seeds 2 and 4 have the
same path, seed 3 one from `rewind_clamped` in the frame buffer. Neither fix
touches this path. The login credit now enters each proxy from its client
port at the die's edge rather than from its egress buffer, which by
reasoning can draw the proxy toward the port, but no placement was compared
to show it. Seed 3 routed for 135 minutes beside the other stages, within
the 3-hour bound.

## Test list

`top_link_outage_fifo_drain` made one resend request that no lost cell
explains, after the third cut of the line from B: `west asks for a resend
of client 4 1.528 us after east enabled it (resync 3), and no cell was lost;
last tag frame 13 cell 0 epoch 4, expected frame 13 cell 1 epoch 4`. This is
the case of review row F7, in which nothing is lost or duplicated. Run alone
it fails the same way on `59d6c7a` at seed 1 and on the fixed RTL at seeds 1
and 2, and the log of the run of `667e779` shows the same failure, so it
predates both fixes. It is listed as a known miss from `17b40d4`. Every
other check passed, including `top_host_registers` (now within its longer
limit) and the two new unit benches' checks.

The tests written for P4 and P5 (`core_reset_fresh_word`,
`queued_login_outage`, `queued_login_far_full` and the unit bench changes)
came after this commit and are not in its list. The clean-clone `.ci/run`
of `65584a9`, whose RTL is that of `3e6c8fd`, ran them: 80 passed, 0 failed
in 2,538 s on the loaded machine.

## Full-length runs on the 5 km line

| Run | Figure |
|---|---|
| `saturated_short`, `saturated_largest` | lowest ratio 0.99986 each (limit 0.99) |
| `latency` | 21.381 µs added for a 2,140-byte frame (limit 22.22 µs) |
| `line_return` | every client resynchronized 109.9 µs after the line's return, no false start |
| `reset_short_pulse` | drained in 1,496 µs, window 1,650 µs, margin 154 µs |
| `soak` | 10 ms with 1,340 line errors injected, no loss, duplicate, reorder or leaked credit |

## Summary and what failed

The run ended at 19:44 UTC after 192 minutes, and its summary reads 13
passed, 3 failed. All three failures are `link_outage_fifo_drain`: once in
the test list, and once in the coverage run, which also marks the
full-length stage failed although its six runs passed. The coverage run
does not read `tests/known_misses.txt`, so the listed miss will keep failing
that stage until F7 is fixed. Nothing was skipped.

    | test list (CI list and tests/checks_release.txt) | FAIL | 87 passed, 1 failed; failed: top_link_outage_fifo_drain |
    | place and route, seeds 1 to 4 | pass | 4 of 4 seeds meet every clock, hold too; committed seed 1 |
    | line coverage | FAIL | 97.1% (3,330 of 3,430 lines, target 90%) |
    13 passed, 3 failed
