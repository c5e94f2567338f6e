# Floorplan figures

`doc/floorplan.rst` was generated from seed 1 of a place and route of the
commit 74ae739 netlist with `--placer static`. That run reproduced run H's
figures exactly (core_clk 91.96 MHz, 53,584 slice combinational cells), so it
is run H's placement.

## Net delays: the report gives arrival times

The first version of `scripts/floorplan.py` took routed delays from the
`detailed_net_timings` of nextpnr's `--report` file. Only 33,684 nets were
listed, and the outputs of only 9 of the frame buffer's 93 block RAMs were
among them. Compared with nextpnr's own routed delay of the same arcs, read
back by `scripts/route_delays.py`, the report's figure was larger by 2.18 ns on
average and by up to 10.81 ns, and it was equal only where the path starts at
a pad:

```
report [3.086, 10.378]  routed 0.118  u_frame_check.remainder_LUT4_Z_30_D_LUT4_D_Z_LUT4_Z_24 -> g_client[1].u_egress_buffer....DI
report [4.469, 4.469]   routed 4.469  client_rx_los[4]$tr_io -> g_client[4].u_client_port.receive.los_sync.stage_TRELLIS_FF_Q.M
```

The endpoint `delay` of that report is the range of arrival times at the sink,
not the delay of the net. The floorplan now reads the arc list that nextpnr
writes when it runs `scripts/route_delays.py` on the routed design: 274,693
arcs in 1 min 26 s and 2.9 GB.

| Arcs | Worst, report (ns) | Worst, routed (ns) |
|---|---|---|
| client ports, left to frame buffer | 5.78 | 4.94 |
| client ports, top to frame buffer | 5.60 | 4.03 |
| frame buffer to link control | 9.17 | 2.09 |
| frame buffer block RAM outputs | 6.13 (61 arcs) | 3.20 (3,097 arcs) |

## Regions in the LPF

nextpnr 0.11.1 read an LPF with `UGROUP` and `REGION` lines without an error
or a warning, and stopped at `LOCATE UGROUP` with "expected 'COMP' after
'LOCATE'". `scripts/pin_check.py` refuses a `REGION` line ("LPF syntax",
"cannot parse"), so a region cannot be dropped without notice.

## Not checked

The floorplan figures are of one seed. Cells are given to units by their
names, as in the placement picture, so logic that synthesis named after a
neighbouring unit is counted there (see `runs/size/`).
