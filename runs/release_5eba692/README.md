# Release run of 5eba692

`make release` on a clean clone of `5eba692` with an empty build folder and
HOME, from 03:20 UTC, on the 15-core machine beside a design review and, from
03:57, a place and route of two seeds of a later commit. The commit holds the
fixes after release 1.0: the frame check's own copy of the egress row, the
parallel receive CRC and the credit words built in place, the partial frame
dropped on a far request in `DONE`, and the grant rule in frames with
`ADVERTISED` clamped at 6. The run had not ended when this record was written
(05:05 UTC), so it has no summary; the stages below are read from their logs.

| Stage | Result |
|---|---|
| Synthesis | 45,079 LUT4, 5,124 CCU2C, 37,446 flip-flops, 160 DP16KD; every listed register copy kept apart (`scripts/kept_copies.py`, 8 of 8) |
| Test list (CI list and `tests/checks_release.txt`) | 79 passed, 0 failed, no known miss |
| Four-state plant | caught |
| Netlist smoke and its plant | pass (0 errors, 703 µs simulated, 560 s), plant caught |
| Full-length runs on the 5 km line | 5 of 6 ended, all passing: `saturated_largest` and `saturated_short` lowest ratios 0.99986 and 0.99973, added latency 21.381 µs, resync 109.4 µs after the line's return, `reset_short_pulse` with 0 unexplained resend requests; `soak` still running |
| Place and route | seeds 1, 2 and 4 miss core_clk at 86.06, 86.04 and 83.44 MHz, seed 3 meets at 90.34 MHz |
| Clock crossings (seed 1) | 306 of 306 |
| Size | failed: four reasons written for earlier figures; rewritten after the run and `size_table.py` on this run's counts passes (`doc/size.rst`) |
| Long link files | 5 of 5 pass (683 to 2,193 s); `sched_deficit` with 0 unexplained resend requests |
| Testbench plants (`run.sh --plants`) | 17 of 17 caught |
| Line coverage | not ended |

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks (125) | Client receive, lowest (106.26) | router1 |
|---|---|---|---|---|---|
| 1 | 86.06 (fails) | 122.80 | 147.10, 147.97 | 147.69 | 4,220 s |
| 2 | 86.04 (fails) | 124.29 | 146.82, 147.17 | not read | 5,431 s |
| 3 | 90.34 | 125.31 | 153.47, 151.26 | 143.49 | 749 s |
| 4 | 83.44 (fails) | 125.61 | 145.67, 156.52 | 136.39 | 3,808 s |

The bitstreams of seeds 1, 3 and 4 pack; seed 2's was still packing. The pre-route estimates were 61 to
63 MHz, against 70 to 72 MHz for `39659a1` (`runs/pnr_39659a1/`).

Seed 3's worst core_clk path starts at the frame check's own copy of client
5's egress valid, which the placer put beside link_control at the east edge,
and crosses the die into the pick of a saved remainder and the 32 state parity
trees (4.31 ns of routing, 9.23 ns in all). `dae9d6f` forms each client's step
before the pick.

The worst paths of seeds 1, 2 and 4 are new. Both start at an egress buffer's
check result at the west side and end in link_control at the east side, from
the result through `done_bad`, the kill and issue terms and the receive state
(`next_d`):

```
seed 4
clk-to-q  0.40  0.40 Source g_client[6].u_egress_buffer.good_now_TRELLIS_FF_DI.Q
routing   4.45  4.84 Net g_client[6].u_egress_buffer.good_now_TRELLIS_FF_DI_Q[0] (34,32) -> (116,53)
...
setup     0.00 11.98 Source u_link_control.issue_..._TRELLIS_FF_Q.DI
1.84 ns logic, 10.15 ns routing

seed 1
clk-to-q  0.40  0.40 Source g_client[7].u_egress_buffer.commit_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
routing   4.21  4.61 Net u_link_control.issue_..._A[2] (34,43) -> (117,57)
setup     0.00 11.62 Source u_link_control.kill_..._TRELLIS_FF_Q.DI
```

`eg_done` and `eg_good` leave flops in each egress buffer, but link_control
uses them in the same cycle for its check count, `done_bad`, the overtake
test and the kill, so the die crossing and seven LUT levels share one period.
Registering them at link_control's inputs adds a cycle to every check result,
which the check count and the overtake test of the last row must then allow
for. That change is not made.

## Not checked

The summary of `make release` and the stages listed as not ended. The release
list held no known miss; `link_outage_fifo_drain`, which fails and is listed,
was added to it after this commit.
