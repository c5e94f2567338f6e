# Place and route of df2a73d inside a release run

The release run of `df2a73d` (clean clone, empty build folder and HOME, from
05:53 UTC) placed and routed seeds 1 to 4 with `flow/pnr.sh`. Seeds 1 to 3
ended, seed 1 and 2 missed core_clk, and the run was stopped at 06:35 UTC,
with seed 4 still routing, so that the fixes below could be built. None of its
other stages had ended.

| Seed | core_clk (90) | `client_tx_clk` (106.26) | Line clocks (125) | Client receive, lowest | router1 |
|---|---|---|---|---|---|
| 1 | 88.98 | 122.53 | 145.67, 157.90 | 138.01 | 790 s |
| 2 | 87.10 | 114.71 | 131.54, 156.15 | 131.84 | 754 s |
| 3 | 92.23 | 108.30 | 129.85, 154.99 | 145.67 | 826 s |
| 4 | stopped | | | | 121,448 arcs left after 1,979 s |

The egress check result no longer appears. The worst path of seed 1 starts at
the credit word register of link_control's decode, which the placer left at
(38,59) beside the receive FIFO at the left pins, and crosses the die into
the sequence compare of the per-client state at (117,53):

```
clk-to-q  0.40  0.40 Source u_link_control.next_for_LUT4_Z_1_D_TRELLIS_FF_Q.Q
routing   4.11  4.51 Net u_link_control.next_for_LUT4_Z_1_D[2] (38,59) -> (117,53)
setup     0.00 11.24 Source u_link_control.kill_..._TRELLIS_FF_Q.DI
2.47 ns logic, 8.77 ns routing
```

The source cell's name is one that synthesis made up. Its `src` attribute in
the netlist is `rtl/link_control.sv:141` (the decode register), its D input is
bit 25 of `rx_entry` from the receive FIFO's output register, and its 17
loads are the per-client compares of `tx_seq`.

On seeds 2 and 3 the worst path is the host register read: from
`read_address` at (94,59) to the lane delay registers by the receive pins
at (25,87) and back to `misc_read` at (88,65), 10.01 ns of routing on seed 2.

Fixes, in one run: every entry passes a register of its own at link_control's
input before the decode, and the host registers other than the client blocks
are picked in groups beside their own flops before a second level picks the
group.
