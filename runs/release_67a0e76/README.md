# Release run of 67a0e76

`make release` on a clean clone of `67a0e76` with an empty build folder and
HOME, 12:57 to 15:09 UTC, followed by `make model` and `make share`. Beside it
ran the last seed of the stopped run of `420e9f3` (to 13:40), out-of-context
runs and simulations of other work at `nice -n 19`, and from 14:45 three
probe simulations of `reset_short_pulse` at `nice -n 10`. The commit adds to
the fixes after release 1.0 the entry register at link_control's input, each
client's own copy of the decode word and the FIFO count formed from the
registered pointers.

The summary ends "14 passed, 2 failed":

| Check | Result |
|---|---|
| Synthesis | 46,627 LUT4, 5,180 CCU2C, 38,174 flip-flops, 160 DP16KD |
| Test list (CI list and `tests/checks_release.txt`) | 80 passed, 0 failed, no known miss |
| Four-state run, packing | pass |
| Long link files | 5 of 5 pass |
| Place and route | all four seeds meet every clock, hold too, and every bitstream packs |
| Clock crossings (seed 1) | 306 of 306 |
| Placement picture, floorplan, size | pass; `doc/floorplan.rst` and `doc/size.rst` are regenerated from this run |
| Netlist smoke | pass (0 errors, 703 µs simulated) |
| Plants | testbench 17 of 17, four-state and netlist plants caught |
| Full-length runs on the 5 km line | fail: `reset_short_pulse` fails, the other five pass |
| Line coverage | fail: not run, because `make full` stopped after the failed run |

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks, tx and rx (125) | Client receive, lowest (106.26) | Worst hold slack | router1 |
|---|---|---|---|---|---|---|
| 1 | 101.19 (1.229 ns) | 117.99 | 163.48, 155.33 | 136.61 | 0.342 ns | 784 s |
| 2 | 96.31 (0.728 ns) | 120.09 | 152.70, 151.84 | 146.43 | 0.327 ns | 7,050 s |
| 3 | 101.92 (1.299 ns) | 128.68 | 168.24, 151.08 | 142.43 | 0.342 ns | 4,365 s |
| 4 | 100.57 (1.168 ns) | 125.00 | 147.89, 154.15 | 136.18 | 0.342 ns | 2,484 s |

The committed seed meets core_clk with 1.229 ns of slack. The worst core_clk
path of seeds 1 and 2 starts at link_control's `crc_last_q` at the east side
and crosses the die into the shared frame check's CRC remainder, and that of
seeds 3 and 4 runs from the scheduler's `grant_client` into the frame
buffer's grant queue. Neither is the scheduler's decision loop.

```
seed 1
clk-to-q  0.40  0.40 Source u_link_control.crc_last_q_TRELLIS_FF_Q.Q
routing   2.58  2.98 Net crc_row_last (77,51) -> (28,47)
setup     0.00  9.88 Source u_frame_check.saved_TRELLIS_FF_Q_37.M
2.02 ns logic, 7.87 ns routing

seed 3
clk-to-q  0.40  0.40 Source u_scheduler.grant_client_TRELLIS_FF_Q_1.Q
routing   2.19  2.59 Net grant_client[1] (91,75) -> (60,85)
setup     0.00  9.81 Source u_frame_buffer.u_grants.entries.0.4$DPRAM_COMB0.WD
1.84 ns logic, 7.98 ns routing
```

Seed 2 took 7,050 s in router1, more than the 90 minutes aimed at. It
rerouted about a third of its arcs with rip-up from the start and had 34,445
arcs left after 3,170 s, 14,422 after 5,782 s, where seed 1 had routed
everything in 784 s. Seed 2 of `420e9f3`, on a netlist that differs only in
the FIFO count, made no progress in 1,369 s. Where the congestion of these
placements sits was not read.

## reset_short_pulse

The run fails with "traffic did not drain in 1500 us: 0 frames owed". East
client 6 had one frame without R_RDY when the window closed at 1,876 µs, and
its last R_RDY had arrived by the end report at 1,897 µs. No frame was lost
beyond those the reset allows, none was delivered twice, and there were no
unexplained resend requests. The same scenario was run on the 5 km line on
three earlier commits with the same testbench:

| Commit | Result | End of drain |
|---|---|---|
| `5eba692` | pass (920 s) | report at 1,881 µs, so the drain ended within 1,500 µs of a window of 1,500 µs |
| `dae9d6f` | pass | report at 1,881 µs |
| `e2cffbf` | fail, as in this run | window closed at 1,876 µs |

The change came with `e2cffbf`, whose entry register delays every line entry
by a cycle. The window of 1,400 µs plus four line delays was sized for about
1.1 ms of client link (300 queued frames a client), and the passing runs used
all but about 15 µs of it. Why the drain after the reset takes about 400 µs
longer than the client link needs has not been traced.

## Models

`make model` passed 17 configurations and found the 17 counterexamples that
must fail, in 24.6 minutes (15:09 to 15:33). `make share` gave 35 passed, 0
failed, every weight set and frame mix within 3% of its byte share over a
million frames.

## Line coverage, run after

Line coverage did not run inside the release run, because `make full` stopped
after the failed run. It was run on the same clone right after, with the
command of the `full` target (`bash tests/top/run.sh --coverage`, six jobs
wide, 15:13 to 15:57 UTC): 48 passed, 0 failed, and 3,247 of 3,361 RTL lines
covered, 96.6% against the 90% target.

## Not checked

Nothing else of the release list was left out.
