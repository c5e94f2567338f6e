# Place and route of e2cffbf

`make pnr` on `e2cffbf` (entries registered at link_control's input, host
registers picked in groups), 46,688 LUT4 and 37,695 flip-flops, from 06:44
UTC beside the CI list eight wide and other work on the machine. Seed 3 was
stopped at 07:51 UTC, still routing, once the cause below was found.

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks (125) | router1 |
|---|---|---|---|---|
| 1 | 91.31 | 115.58 | 144.65, 160.88 | 2,915 s |
| 2 | 92.18 | 120.77 | 147.75, 149.37 | 3,405 s |
| 3 | stopped | | | 19,893 arcs left after 3,618 s |
| 4 | 93.48 | 120.24 | 149.41, 150.31 | 2,208 s |

Every client receive clock met on seeds 1, 2 and 4. The host read mux is gone
from the worst paths. Seed 1 meets core_clk by 0.16 ns, short of the 0.3 ns
that the committed seed needs, and on seeds 1, 2 and 4 the worst path still
starts at the decode's credit word register, now placed at x 35 to 36:

```
clk-to-q  0.40  0.40 Source u_link_control.next_d_..._TRELLIS_FF_Q.Q
routing   3.75  4.15 Net u_link_control.next_d_LUT4_Z_43_D[0] (36,50) -> (106,50)
setup     0.00 10.95 Source u_link_control.next_d_..._TRELLIS_FF_Q.DI
2.53 ns logic, 8.43 ns routing
```

The netlist gives the source as `rtl/link_control.sv:170` (the decode
register) with its D input from the new entry register. That one register
also fed the row data register, which goes on to the egress ports and the
frame check by the receive side, so the placer kept it, and the decode
register after it, by the receive FIFO. `729f9dc` gives the decode a kept
copy of the entry of its own.

Routing took 37 to 57 minutes a seed here, against 13 to 14 minutes for
seeds 1 to 3 of `df2a73d` inside its release run (runs/pnr_df2a73d/), on a
machine carrying more simulation work this time.
