# Client port with the resend store

The client transmitter now keeps every data word of the frame it is sending in
a 1,024 x 32 store, so that a frame cut by the client can be sent again
(specification, Client loss). We ran `flow/ooc.sh client_port egress_buffer`
with `OOC_JOBS=1`, seed 1 and the targets of the README in this folder, on the
working tree of this change. The whole-design flow was not run.

The first run failed `tx_clk`. The store is read into the block RAM's own
output latch, whose clock-to-output is 4.26 ns, and the word chosen for the
line then passed three LUTs to the register that feeds the store's write data:

```
Info:   clk-to-q  4.26  4.26 Source transmit.resend_store.0.0.DOB13
Info:      setup  0.00  7.22 Source transmit.resend_store.0.0_DIA13_TRELLIS_FF_Q.M
Info: 4.80 ns logic, 2.42 ns routing
```

Two changes fixed it. The store is written from the egress row word directly
instead of from the word chosen for the line, which is the same word whenever a
write is made, and the read word passes one more register before it is used.
A word leaves every fourth cycle, so the extra cycle costs nothing.

| Run | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| client_port before this change (README) | 1,131 | 75 | 699 | 1 | core 168.5 / 120, rx 147.3 / 142, tx 160.9 / 142 | pass |
| client_port, first run | 1,247 | 85 | 800 | 3 | core 146.0 / 120, rx 148.4 / 142, tx 138.5 / 142 | fail |
| client_port, store written from the row, read registered | 1,262 | 85 | 832 | 3 | core 156.8 / 120, rx 151.5 / 142, tx 163.8 / 142 | pass |
| egress_buffer (unchanged RTL, new unit test only) | 988 | 55 | 681 | 4 | core 137.9 / 120, tx 142.9 / 142 | pass |

Each client port takes two more block RAMs, 16 for the image. The egress
buffer passes its `tx_clk` target by 0.9 MHz on seed 1, as it did before.
