# Release run of 9a9c3f6

`make release` on a clean clone of `9a9c3f6`, with an empty build folder and
HOME, started at 19:49 UTC on a 15-core machine. Beside it ran simulations of
other working trees, place and route of a later tree from 21:03, and
out-of-context runs. This commit carries the fixes made after release 1.0
up to the resend gate in `ilish_top`. The run failed place and route, so the
commit is not a release. The figures below are read from the stages' own
logs; the coverage stage was still running when this record was written.

| Stage | Result | Figure |
|---|---|---|
| synthesis | pass | 58,322 logic cells (LUT4, carry halves and LUT RAM) placed, 37,100 flip-flops, 160 DP16KD |
| test list (`make test`, 5 jobs) | pass | 73 passed, 0 failed; 2 known misses ran and failed as listed (`client_stall_both_ends`, `irq_bits_2_3`) |
| four-state run | pass | 27 of 27 |
| four-state plant | pass | planted X on `host_irq_n` caught |
| place and route | fail | 2 of 4 seeds meet every clock; see below |
| clock crossings, seed 1 | pass | 306 groups passed, 0 failed |
| netlist smoke and its plant | pass | `smoke` 0 errors, 703 µs; the RAM swap plant fails as it must |
| full-length runs on the 5 km line | pass | 6 of 6; lowest rate ratios 0.99973 and 0.99986 (limit 0.99), added latency 21.381 µs (limit 22.22), `soak` 4,988 s of run time |
| long link files | fail | 4 of 5; `sched_deficit` fails on 8 resend requests after the one-way outage (README known issue 20) |
| testbench plants | fail | 14 of 17 caught; `running_top`, `slice_reset` and `irq_stuck` failed their scenarios but had no expected error line in `run.sh` ("no such plant") |
| size | fail | the written reasons for host registers (7,451 LUTs then, 8,933 now) and line transmit (1,938 then, 2,152 now) were stale |

## Place and route

| Seed | core_clk (MHz, target 90) | `client_tx_clk` (106.26) | Worst slack (ns) | router1 |
|---|---|---|---|---|
| 1 | 89.49 | 113.29 | -0.063 | 1,906 s |
| 2 | 90.07 | 120.31 | 0.009 | 2,043 s |
| 3 | 87.42 | 117.15 | -0.328 | 2,752 s |
| 4 | 91.21 | 110.33 | 0.147 | 588 s |

Line clocks and client receive clocks met on every seed, and the worst
derived hold slack was 0.327 ns. The worst core_clk path of seed 1 started in
link_control, crossed the die to a LUT that decoded the egress valid of
client 1 (3.89 ns of routing) and ended in the shared frame check's CRC step:

```
routing  3.89  4.29 Net u_frame_check.remainder_LUT4_Z_16_D[0] (106,51) -> (66,12)
logic    0.18  4.47 Source g_client[1].u_egress_buffer.wr_valid_LUT4_Z.F
...
setup    0.00 11.17 Source u_frame_check.saved_TRELLIS_FF_Q_197.M
1.84 ns logic, 9.34 ns routing
```

Commit `18b3928` registers the one-hot valids in link_control. On that
netlist, before the second change, seed 1 failed at 86.39 MHz on host_regs'
SPI header decode, routed across the die twice into the register read mux,
and the same commit gives the read address a flop of its own. Its place and
route is recorded in `runs/pnr_18b3928/`.

## Fixed after the run

The three plants' error lines were added to `tests/top/run.sh`, and the three
were run again on a build with the egress valid flops, before the host_regs and frame buffer changes of `18b3928`: 3 of 3 caught. The two size reasons
were rewritten and `doc/size.rst` regenerated. `sched_deficit` is open.
