# Place and route of 18b3928

`make pnr` on the synthesis of `18b3928` (44,998 LUT4, 4,665 CCU2C, 37,130
flip-flops, 160 DP16KD), seeds 1 to 4 side by side from 21:42 UTC, on a
15-core machine that also ran the top-level CI list (five jobs) and the
coverage stage of another release run, both at low priority. This commit adds
to `9a9c3f6` the registered egress valids, the host read address flop and the
refused-frame fix.

| Seed | core_clk (MHz, target 90) | `client_tx_clk` (106.26) | Line clocks (125) | router1 |
|---|---|---|---|---|
| 1 | 93.08 | 117.84 | 153.26, 144.26 | 2,725 s |
| 2 | 92.70 | 117.15 | 150.94, 150.51 | 2,693 s |
| 3 | not finished | | | still routing at 22:40 UTC, 72,037 arcs left after 2,872 s |
| 4 | 89.81 (fails) | 118.64 | 149.39, 150.76 | 1,597 s |

`scripts/timing_report.py` on seeds 1, 2 and 4: seed 1 meets every clock
with 0.367 ns of worst slack (core_clk 0.36 ns) and 0.327 ns of derived hold
slack, and its bitstream packs; seed 2 meets with 0.323 ns; seed 4 fails by
0.023 ns. The client receive clocks met on all three. The report itself
fails, because it needs all four seeds.

The worst core_clk paths of seeds 1 and 2 end in the shared frame check too,
from the flops of client 5's egress valid (4.42 ns of routing) and client 0's
row last flag (3.61 ns). Seed 4's worst core_clk path starts at the new flop of client 6's egress
valid, which the placer put beside that client's egress buffer, and crosses
the die into the shared frame check (3.92 ns of routing, 11.13 ns in all):

```
routing  3.92  Net eg_wr_valid[6] (87,60) -> (62,9)
11.13 ns, 9.30 ns of it routing, from g_client[6].u_egress_buffer.wr_valid_TRELLIS_FF_Q
to u_frame_check.saved_TRELLIS_FF_Q_244
```

One flop cannot sit beside both its egress port and the frame check, so the
next change gives the frame check a kept copy of the valids of its own. It
was written and passes the link_control unit test (92 of 92, with an
assertion that both copies equal the row's client every cycle), but it was
not placed and routed in time and is not committed.

The pre-route estimate of core_clk was 70.5 to 72.8 MHz on the four seeds,
against 82 MHz for `c8ba8f1`, whose seeds all met core_clk with 0.8 ns or
more of slack. The design has grown since by 1,760 LUTs of counters and the
credit restore after a core reset.
