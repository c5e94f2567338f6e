# Place and route of dae9d6f, seeds 1 and 2

`make pnr SEEDS="1 2"` on `dae9d6f`, which forms each client's state step in
the frame check before the egress valid picks it (46,213 LUT4, 5,129 CCU2C,
37,446 flip-flops, 160 DP16KD, 1,134 LUT4 more than `5eba692`), from 03:57
UTC beside the release run of `5eba692`.

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks (125) | Client receive, lowest | router1 |
|---|---|---|---|---|---|
| 1 | not ended | | | | still routing at 04:55 UTC |
| 2 | 90.39 | 127.96 | 145.12, 149.99 | 152.98 | 2,350 s |

Seed 2 meets every clock in nextpnr's report, core_clk by 0.05 ns. Its worst
core_clk path is no longer in the frame check. It is the egress check result
into link_control, as on seeds 1 and 4 of the release run of `5eba692`:

```
clk-to-q  0.40  0.40 Source g_client[7].u_egress_buffer.good_now_TRELLIS_FF_DI.Q
routing   3.83  4.23 Net u_scheduler.tx_space_ok_..._CIN
setup     0.00 11.06 Source u_link_control.issue_..._TRELLIS_FF_Q_1.DI
1.84 ns logic, 9.23 ns routing
```

`scripts/timing_report.py` was not run, because it needs all four seeds.
