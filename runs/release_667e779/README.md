# Release run of 667e779

`make release`, with `make model share` beside it, on a clean clone of
`667e779` with an empty build folder and HOME, from 09:18 UTC. The commit
adds to `67a0e76` the login credit and the proxy's credit per link life, the
core reset gate of each client's receive FIFO, soft resets asserted at their
own clock edge, the per-client guard of the held top in line_tx and the
documents of the interface. Beside it ran other simulations at `nice -n 5`
and three out-of-context runs of line_tx. The session ended before the run
did, so this record holds what had finished by 11:10 UTC and no summary.

An earlier run of `d7ffa7e` (the same RTL without the line_tx guard) was
stopped after two seeds once `far_reset_last_cell` showed a lost frame; its
seeds 1 and 2 met every clock and hold, core_clk 101.06 and 104.06 MHz.

| Check | Result |
|---|---|
| Synthesis | 47,063 LUT4, 5,180 CCU2C, 38,637 flip-flops, 160 DP16KD (flat); `doc/size.rst` regenerated |
| Test list (CI list and `tests/checks_release.txt`) | 85 passed, 1 failed: `top_host_registers` reached its 1,200 s limit beside four nextpnr runs; alone on `667e779` it passes in 792 s |
| Place and route, seeds 1 to 3 | every clock met, hold too, every bitstream packs |
| Place and route, seed 4 | still routing at the end of the session |
| Clock crossings (seed 1), floorplan, placement picture, size | pass; `doc/floorplan.rst` regenerated |
| Netlist smoke | pass (0 errors, 703 µs simulated); the netlist plant had not finished |
| Four-state plant | failed: the planted run was stopped by its time-out (1,445 s) before it ended, so it was not seen to fail |
| Full-length runs | `latency`, `line_return`, `reset_short_pulse`, `saturated_largest`, `saturated_short` pass; `soak` and line coverage had not finished |
| Long link files | not reached |
| `make model` | 17 configurations pass and the 17 counterexamples fail as they must |
| `make share` | 35 of 35 |

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | line tx, rx (125) | Worst hold slack | router1 |
|---|---|---|---|---|---|
| 1 | 95.02 (0.587 ns) | 126.01 | 139.96, 154.32 | 0.327 ns | 3,145 s |
| 2 | 92.83 (0.339 ns) | 117.90 | 143.27, 156.10 | 0.327 ns | 1,006 s |
| 3 | 96.94 (0.795 ns) | 114.34 | 140.71, 144.49 | 0.342 ns | 3,324 s |

The committed seed meets core_clk with 0.587 ns of slack, against 1.229 ns
in the run of `67a0e76`. On seeds 1 and 2 the worst core_clk path runs from
the frame buffer's `rewind_line_client` across the die into a credit proxy's
compare registers (2.21 ns of logic and 8.3 to 8.6 ns of routing), which
take the unsent count and now the life credit in place of `ADVERTISED`. The
line transmit clock reaches 139.96 to 143.27 MHz, against 147.89 to 168.24
MHz in the run of `67a0e76`, the cost of the per-client compare in front of
the `tx_seq` pick; out of
context it misses its 167 MHz target on seeds 2 and 3 (`runs/ooc/`).

## Full-length runs on the 5 km line

| Run | Figure |
|---|---|
| `saturated_largest`, `saturated_short` | lowest ratio 0.99986 each |
| `latency` | 21.381 µs added for a 2,140-byte frame (limit 22.22 µs) |
| `line_return` | every client resynchronized 109.9 µs after the line's return |
| `reset_short_pulse` | drained in 1,496 µs, window 1,650 µs, margin 154 µs |

## Not run or not finished

Seed 4, `soak`, line coverage, the five long link files, the image plants
and the netlist plant had not finished when the session ended. The
four-state plant and `top_host_registers` failed on their time-outs under
the load of the run, not on a check.

Read from the run's log after the session: the test list ended 86 passed, 2
failed. Besides `top_host_registers`, `top_link_outage_fifo_drain` failed
with one unexplained resend request (`west asks for a resend of client 4
... last tag frame 13 cell 0 epoch 4, expected frame 13 cell 1 epoch 4`),
the case of review row F7. It fails the same way when run alone on
`59d6c7a`, the same RTL.
