# Release run of 420e9f3 (stopped after place and route)

`make release` on a clean clone of `420e9f3` with an empty build folder and
HOME, from 12:23 UTC. The commit gives each client's next state in
link_control its own kept copy of the decode word. The run was stopped at
12:57 UTC, once seed 1 had missed `line_tx_clk`, so that the fix could go into
a new release run (`runs/release_67a0e76/`). Only the place-and-route figures
below come from it.

## Place and route

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks, tx and rx (125) | router1 |
|---|---|---|---|---|
| 1 | 99.61 | 118.82 | 124.27 (fails), 159.97 | 696 s |
| 2 | | | | no progress: 252,484 arcs of 256,228 left after 1,369 s, stopped |
| 3 | 101.74 | 127.50 | 132.07, 150.53 | 1,749 s, beside the next release run |
| 4 | 97.93 | 125.60 | 146.67, 147.49 | 729 s |

Hold is met on seeds 1 and 4 (worst derived slack 0.342 ns, at the input
registers). The copies took the decode word's route off the worst path:
core_clk on seed 1 went from 91.85 MHz in the run of `3c301ed` to 99.61 MHz
(1.07 ns of slack). Its worst path now runs from the frame buffer's rewind
register through the rewind clamp (2.23 ns logic, 7.80 ns routing), and seed
4's from link_control's `crc_last_q` into the shared frame check.

Seed 1's `line_tx_clk` path starts in line_tx's FIFO at the synchronized
write pointer, passes the gray decode as a chain of nine LUTs and the
subtraction of `rd_used` (8.05 ns against 8.00):

```
clk-to-q  0.40  0.40 Source u_line_tx.u_fifo.wr_seen_next_LUT4_Z_3_C_TRELLIS_FF_Q.Q
routing   0.87  7.06 Net u_line_tx.u_fifo.wr_seen_next[0] (118,92) -> (118,90)
logic     0.35  7.41 Source u_line_tx.u_fifo.wr_gray_sync_CCU2C_A1_S1_CCU2C_S1_2$CCU2_COMB0.FCO
```

`67a0e76` forms `rd_used` from the registered pointers, which gives the same
value in every cycle (`tests/formal/async_fifo_count_equiv.sh`).

Seed 2's router1 rerouted about a third of its arcs with rip-up from the
first iteration and did not bring the count down, where seeds 1 and 4 fell
below 210,000 arcs within 70 s. Where its congestion sits was not read.

## Not checked

The test list, full-length runs, plants and the other release stages of this
commit; they were stopped with the run.
