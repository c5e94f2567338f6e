# Place and route of 39659a1

`make pnr` on `39659a1`, which gave the shared frame check its own copy of the
egress row and valids (44,776 LUT4, 4,665 CCU2C, 37,258 flip-flops after
synthesis), seeds 1 to 4 side by side from about 23:55 UTC, beside a
clean-clone CI run and four simulation and out-of-context jobs (load 10 to 20
on 15 cores).

| Seed | core_clk (MHz, target 90) | `client_tx_clk` (106.26) | Line clocks (125), transmit and receive | router1 |
|---|---|---|---|---|
| 1 | 92.23 | 118.32 | 159.67, 147.93 | 3,356 s |
| 2 | not finished | | | stopped at 9,850 s with 10,099 arcs left |
| 3 | 92.53 | 124.72 | 139.49, 159.62 | 1,654 s |
| 4 | 95.01 | 116.55 | 153.70, 153.49 | 1,472 s |

Seeds 1, 3 and 4 met every clock in nextpnr's report; the client receive
clocks were at 139.9 MHz or more. `scripts/timing_report.py` was not run,
because seed 2 did not finish. Seed 1 met core_clk by 0.27 ns, short of the
0.3 ns wanted, and its worst path still began at an egress valid flop beside
client 2's egress buffer:

```
clk-to-q  0.40  0.40 Source g_client[2].u_egress_buffer.wr_valid_TRELLIS_FF_Q.Q
routing   3.90  4.30 Net crc_row_valid[2] (116,48) -> (28,47)
...
setup     0.00  10.84 Source u_frame_check.saved_TRELLIS_FF_Q_4.M
1.84 ns logic, 9.01 ns routing
```

The netlist showed why: `u_link_control.crc_for_q` and `out_for_q` were the
same bits, and so were the copied first, last and word-count flags and
`out_q`. The synthesis script puts keep on the flops that drive a kept wire,
but opt_merge still folds a kept flop into an equal one that has no keep.
`40424de` puts keep on `out_for_q` and `out_q` as well, and the synthesis rule
now runs `scripts/kept_copies.py` against `flow/copies.txt`, which fails 4 of
8 pairs on this netlist and passes all 8 after the change.

Seed 2 placed with a pre-route estimate of 71.8 MHz, like the others, but
router1 was still at 10,099 arcs after 9,850 s, when it was stopped. This is
beyond the 90 minutes a seed that the release run aims at, on a machine more
loaded than a release run leaves it.
