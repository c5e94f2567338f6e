# Out-of-context unit timing

Each unit is synthesized alone (`synth_ecp5 -nowidelut`, read with `read_slang`
as in the whole-design flow) and placed and routed alone with `nextpnr-ecp5
--out-of-context --placer static --seed 1`. Every clock of the unit is
constrained a third above its own rate, which leaves room for the routes to
other units that a full-size placement adds:

| Clock port | Own rate | Target |
|---|---|---|
| `core_clk` | 90 MHz | 120 MHz |
| `line_clk` (line_tx, line_rx) | 125 MHz | 167 MHz |
| `rx_clk`, `tx_clk` (client_port, egress_buffer) | 106.25 MHz | 142 MHz |

A unit passes when every listed clock meets its target. A run that times out,
fails to synthesize or pack, or leaves a listed clock without a figure fails.

I/O registers and delays (IDDRX1F, ODDRX1F, IDDRX2F, ODDRX2F, DELAYF) must sit
next to a package pin, which an out-of-context run does not have. The flow cuts
them out with `expose -evert`, so their fabric side becomes unit ports and the
I/O paths themselves are not timed here. The 250 MHz line edge clock drives
only those cells and is not constrained.

Command: `make ooc` (`flow/ooc.sh`, four units side by side, one nextpnr core
each), here with `OOC_BUILD` pointing at a scratch folder. The whole table
takes about four minutes.

## Result

Working tree on top of 3a6350d, which held uncommitted edits of other units
(the shared egress CRC among them) at the time of the run. LUT4 and CCU2C are
counted after synthesis. `make ooc` exits 2 because two units fail.

| Unit | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| client_port | 1,131 | 75 | 699 | 1 | core 168.5 / 120, rx 147.3 / 142, tx 160.9 / 142 | pass |
| credit_proxy | 80 | 30 | 79 | 0 | core 170.6 / 120 | pass |
| frame_buffer | 9,015 | 451 | 7,069 | 93 | core 125.7 / 120 | pass |
| scheduler | 1,222 | 377 | 1,159 | 0 | core 147.5 / 120 | pass |
| line_tx | 1,070 | 81 | 2,040 | 4 | core 170.8 / 120, line 165.4 / 167 | fail |
| line_rx | 2,762 | 417 | 3,108 | 4 | core 188.1 / 120, line 165.9 / 167 | fail |
| link_control | 1,563 | 392 | 1,629 | 0 | core 143.5 / 120 | pass |
| egress_buffer | 995 | 55 | 680 | 4 | core 137.1 / 120, tx 148.3 / 142 | pass |
| host_regs | 5,467 | 1,000 | 2,848 | 4 | core 141.2 / 120 | pass |

The same flow on commit 529514b, before the changes below, passed 8 of 9:
egress_buffer missed `tx_clk` at 141.5 MHz, and line_tx and line_rx met
`line_clk` at 189.9 and 178.0 MHz. egress_buffer then still held its own CRC
step (1,880 LUT4), which now sits in the shared engine at the top level.

## Frame buffer

The frame buffer was also run on seeds 2 and 3, because one seed alone did not
show its spread.

| Seed | 529514b | Working tree |
|---|---|---|
| 1 | 129.6 | 125.7 |
| 2 | 125.5 | 120.8 |
| 3 | 117.8 | 129.6 |

On seed 3 the worst path ran from the grant into the look-ahead request flags
of every client. `grant_accept` and `grant_ahead` select the granted client's
`avail_raw`, `cell_last` and `far_closed` by `grant_client`, and the result
then went back out to all eight clients:

```
routing  2.52  4.40 Net grant_accept_LUT4_Z_D[3] (77,37) -> (61,65)
routing  1.67  6.26 Net grant_accept (61,65) -> (61,36)
setup  0.00  8.49 Source n_need_cur_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.DI
1.65 ns logic, 6.83 ns routing
```

Each client's flag now comes from its own `advanced` and `far_closed` bits,
which is the same function (`grant_ahead` with `grant_client == c` is
`advanced[c] && far_closed[c]`), and the select is gone from that path. The
frame buffer unit test passes unchanged. The worst paths left are the
page-allocation pick (`free_client` to `snap_alloc`, seed 1 before) and the
cursor next-state logic (seed 2 after, 8.28 ns of which 6.44 ns routing). Both
are mostly routing.

An earlier frame buffer run with the default placer reached 117.6 MHz through
the row assembler (`finish`, `cw_ready`, `accept`, `take_data`, `fill_count`).
That path did not come up on any of the six runs above, so the assembler has
no added input stage.

## Scheduler

The scheduler met its target before (155.2 MHz) and after (147.5 MHz). The
change is aimed at the full-size design, where the eight freed-row counts come
from link_control flops that can be placed far from the scheduler and feed its
credit arithmetic (`sent - freed`, the 512 limit, then the stage 1 flops).
`freed_rows` now passes through one register on entry. A count one cycle late
can only understate credit. The scheduler unit test follows the extra cycle and
still matches the reference and the C++ model on every decision, and the
model itself is unchanged because it takes the freed counts from the decision
trace. The million-frame share run still passes 35 of 35 cases.

## Other units

host_regs meets its target unchanged (7.08 ns, 5.78 ns of it routing, from the
SPI command header through the read mux to an event counter).

In the working tree line_tx misses `line_clk` by 0.3 ns (6.05 ns, 3.79 ns
routing, from the cell FIFO read enable through its tail pointer into the
framer's staging RAM), and line_rx by 0.3 ns (6.03 ns, 4.55 ns routing, from
the parser's valid flag through the credit word check to the entry register).
egress_buffer now meets `tx_clk` at 148.3 MHz.

## Full-size check

The core_clk paths that missed in runs D and E were in link_control, line_tx,
the merged reset flops and a credit proxy (`runs/pnr_runD/`, `runs/pnr_runE/`),
not in the frame buffer, scheduler or host_regs. To see the changes in place, an earlier working tree, on top of
a78dac1, was synthesized with the commands of `flow/synth.tcl` (40,701 LUT4,
144 DP16KD) and placed and routed with the options of `flow/pnr.sh` on seeds
1, 2 and 4 in a scratch folder. Several units changed at once in that tree
(the link_control credit pipelining and the shared egress CRC among them), so
the run says nothing about any one change, and it is no release run.

| Seed | core_clk | line_rx_clk | line_tx_clk | client_tx_clk | client_rx_clk, worst | Run E core_clk, client_tx_clk |
|---|---|---|---|---|---|---|
| 1 | 99.12 | 124.32 (missed) | 155.76 | 121.15 | 128.30 | 77.97, 98.34 |
| 2 | 99.99 | 131.86 | 159.39 | 118.29 | 135.61 | 100.98, 114.67 |
| 4 | 100.40 | 133.32 | 163.13 | 109.46 | 137.67 | 96.96, 100.55 |

Figures in MHz against 90, 125, 125, 106.26 and 106.26. Seeds 2 and 4 meet
every clock. On every seed the worst core_clk path is now inside the shared
egress CRC engine (`u_frame_check`, 10.09 ns on seed 1, of which 8.07 ns
routing), and seed 1 misses line_rx_clk in the line receiver's marker and
deskew logic (8.04 ns, 6.21 ns routing).

## Not covered

* Only seed 1 for every unit except the frame buffer.
* Paths into the I/O registers and every path between clocks. nextpnr does not
  time across clocks.
* Seed 3 of the full-size check was not run, and hold was not derived on any
  seed of it.
* The shared egress CRC engine (`frame_check`) sits at the top level, outside
  egress_buffer, and is not in the table. Run alone it has no register to
  register path, so nextpnr gives it no figure.

The table checks were seen to fail on bad inputs: a 400 MHz target, a listed
clock the unit does not have, a unit that does not exist, a unit missing from
the clock list, and synthesis and nextpnr cut off by the time limit. On edited
copies of a finished run, a packing error in the log and a missing report also
failed.

## At the release candidate

`OOC_BUILD=... make ooc` on commit 74ae739, which adds the registered proxy
inputs, the at-most-once link rules and the Icarus-compatible forms, with
`flow/ooc_synth.tcl` also cutting out the DELAYG cells that now sit in front of
the client receive pins (without that, nextpnr refused client_port because a
DELAYG must connect to a pin). Every unit meets its target:

| Unit | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| client_port | 1,139 | 75 | 699 | 1 | core 155.8 / 120, rx 151.5 / 142, tx 160.5 / 142 | pass |
| credit_proxy | 94 | 47 | 94 | 0 | core 200.2 / 120 | pass |
| frame_buffer | 8,981 | 455 | 7,069 | 93 | core 127.5 / 120 | pass |
| scheduler | 1,222 | 377 | 1,159 | 0 | core 157.7 / 120 | pass |
| line_tx | 1,235 | 121 | 2,120 | 4 | core 170.9 / 120, line 177.8 / 167 | pass |
| line_rx | 2,749 | 417 | 3,108 | 4 | core 180.0 / 120, line 180.7 / 167 | pass |
| link_control | 1,641 | 392 | 1,671 | 0 | core 146.6 / 120 | pass |
| egress_buffer | 988 | 55 | 681 | 4 | core 137.9 / 120, tx 142.9 / 142 | pass |
| host_regs | 5,470 | 1,000 | 2,848 | 4 | core 127.9 / 120 | pass |

The shared `frame_check` has no register-to-register path of its own and is
timed by `tests/unit/frame_check/ooc.sh` (140.7 MHz against 120). The egress
buffer's transmit side passes by 0.9 MHz and the frame buffer by 7.5 MHz, the
two smallest margins.

## Registered egress rows and host status

`OOC_BUILD=... OOC_JOBS=3 bash flow/ooc.sh egress_buffer host_regs client_port`
on the RTL of commit `ab91203` (the same RTL as release commit `c850f6d`).
The egress reader now takes each RAM row through a flop before any decision, and
host_regs registers its status word before the read mux. The transmit side of
the egress buffer goes from 143.8 MHz (the tree before this change) to 154.0 MHz,
for 144 more flip-flops and 11 fewer.

| Unit | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| egress_buffer | 997 | 55 | 814 | 4 | core 135.2 / 120, tx 154.0 / 142 | pass |
| host_regs | 5,461 | 1,000 | 2,868 | 4 | core 148.9 / 120 | pass |
| client_port | 1,262 | 85 | 832 | 3 | core 156.8 / 120, rx 151.5 / 142, tx 163.8 / 142 | pass |

The other units were not rerun on this RTL, so their last figures are those of
the sections above.

## After release 1.0

`make ooc` on commit `9a9c3f6` (every unit, seed 1, beside other work on the
machine), and `bash flow/ooc.sh link_control` again once its egress valids had
flops of their own. Eight of the ten units meet their targets, and
`make ooc` exits 2.

| Unit | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| client_port | 1,283 | 85 | 906 | 3 | core 159.5 / 120, rx 136.9 / 142, tx 151.8 / 142 | fail |
| credit_proxy | 94 | 47 | 94 | 0 | core 200.2 / 120 | pass |
| frame_buffer | 9,657 | 514 | 7,270 | 93 | core 123.3 / 120 | pass |
| scheduler | 1,224 | 377 | 1,159 | 0 | core 157.6 / 120 | pass |
| line_tx | 1,836 | 161 | 2,481 | 4 | core 175.7 / 120, line 145.2 / 167 | fail |
| line_rx | 2,749 | 417 | 3,108 | 4 | core 180.0 / 120, line 180.7 / 167 | pass |
| link_control | 1,603 | 392 | 1,677 | 0 | core 141.4 / 120 | pass |
| egress_buffer | 997 | 55 | 814 | 4 | core 135.2 / 120, tx 154.0 / 142 | pass |
| host_regs | 6,366 | 1,256 | 3,380 | 4 | core 133.3 / 120 | pass |
| frame_check | 1,117 | 0 | 288 | 0 | core 153.5 / 120 | pass |

client_port misses `rx_clk` in the receive crossing FIFO's write pointer, a
Gray increment eight LUTs deep (7.30 ns, 5.41 ns of it routing). line_tx
misses `line_clk` in the framer, from `hold_now` through seven LUTs into the
second word register (6.89 ns); line_tx grew from 1,070 to 1,836 LUT4 with
the scheduler's sent rows that it now carries after a core reset. In the
full-size runs both clocks keep 16% or more over their own rates. Neither
miss was fixed, and the frame buffer's and host_regs' changes after
`9a9c3f6` were not run here.

## Receive CRC and credit word pick

`OOC_JOBS=2 bash flow/ooc.sh client_port line_tx` on commit `39659a1`, whose
client_port and line_tx RTL is that of `9a9c3f6`, gave the two misses above
again on seed 1 (`rx_clk` 136.9 MHz, `line_clk` 145.2 MHz). The net names in
the nextpnr path report are made up by synthesis from a cell that the net
feeds, so `crossing.wr_push_...` and `hold_now_...` did not name the logic on
the path. The `src` attributes of the two end flops in the synthesized netlist
do:

* client_port: both ends are flops of the CRC-32 register in client_rx's
  parser, and the path is its own update through the byte loop of
  `crc32_word`, eight LUTs deep. The FIFO's write pointer is not on it, and
  `wr_gray` already comes from a flop loaded beside `wr_bin`.
* line_tx: the path starts at `client_1` (the registered `position[7:5]`) and
  ends at `word_2[30]`, bit 7 of `tx_seq`. The eight-way pick of
  `credit_info` and the tracking arrays by `client_1` came before the choice
  of `tx_seq` by `resync` and `use_held`.

The CRC now uses `crc32_word_parallel` (fc_pkg), which steps the register XORed
with the byte-swapped word through one parity tree a bit. It equals
`crc32_word` on all 64 unit inputs and 200,000 random pairs, in Verilator and
Icarus, and a wrong byte order gave 199,966 mismatches. The framer builds the
credit word of every client in place and picks it with a one-hot register
(`credit_client_1`) set with the slot. A lockstep simulation of the old and new
framer over 3,000,000 random cycles (93,743 credit words, 2,309 of them with
the held top) found no difference in `line_word` or `cell_pop`.

Two limits came up behind these. In line_tx, the handshake bundle's own
`dst_update` compared all 400 bits of `credit_info` and the sent rows (5.99 ns,
166.8 MHz on seed 2). `handshake_bundle` takes an `UPDATE_MASK` (all bits by
default), and line_tx sets it to the 56 bits that `held` reads (`resync`,
`fresh`, `far_fresh`, `tx_epoch`). This changes the credit words. In a cycle
where an update leaves those bits alone and `use_held` is set, the held top is
now sent where the running top was. That is safe because `use_held` set and
those bits unchanged imply `held` is still set (`holding` follows `hold_now`,
and `held_epoch` is not reloaded while `held`), so the word is the one the
specification asks for. The narrower compare also saves 311 LUT4.

In client_port, `tx_clk` then missed on seeds 1 and 3 (140.8 and 139.5 MHz)
through the port state machine, where `timer == R_T_TOV` and `stall == E_D_TOV`
fed `state_next` and the timer enable. Both flags are now registered from the
count one below the limit. A lockstep simulation of the old and new client_tx
over 2,000,000 random cycles (`R_T_TOV` 60, `E_D_TOV` 90, 3,928 and 2,712
timeouts) found no difference at its ports, and a limit off by one gave 53
mismatches.

| Unit, seed | LUT4 | FF | Before, `39659a1` (MHz) | After (MHz) |
|---|---|---|---|---|
| client_port, 1 | 1,283 / 1,328 | 906 / 908 | core 159.5, rx 136.9, tx 151.8 (fail) | core 181.2, rx 145.8, tx 161.0 |
| client_port, 2 | | | core 157.4, rx 146.8, tx 147.4 | core 163.9, rx 159.0, tx 167.7 |
| client_port, 3 | | | core 157.8, rx 146.5, tx 155.8 | core 173.8, rx 169.7, tx 164.3 |
| line_tx, 1 | 1,836 / 1,470 | 2,481 / 2,486 | core 175.7, line 145.2 (fail) | core 159.6, line 175.2 |
| line_tx, 2 | | | core 174.1, line 155.9 (fail) | core 167.7, line 180.1 |
| line_tx, 3 | | | core 178.4, line 151.6 (fail) | core 163.2, line 182.5 |
| line_rx, 1 | 2,749 / 2,737 | 3,108 | core 180.0, line 180.7 | core 171.1, line 167.1 |
| line_rx, 2 | | | core 172.1, line 179.1 | core 173.7, line 181.3 |

Every run after the change passes. Each client port is 45 LUT4 larger, 360 for
the image, about what line_tx saves. line_rx's RTL is unchanged apart from the
bundle, whose `dst_update` it leaves unused, yet the new compare expression
changed its mapping (12 fewer LUT4). On seed 1 its
`line_clk` now passes by 0.1 MHz, in the parser's loss-of-lock logic
(`u_parse.lose`). Worst paths on seed 1, before and after, with the generated
names shortened and the register added in parentheses where the name hides it:

```
client_port rx_clk before
  clk-to-q  0.40  0.40 Source crossing.wr_push_..._TRELLIS_FF_Q.Q          (crc, client_rx.sv:266)
  setup     0.00  7.30 Source crossing.wr_push_..._TRELLIS_FF_Q.DI         (crc, client_rx.sv:266)
  1.84 ns logic, 5.47 ns routing
client_port rx_clk after
  clk-to-q  0.40  0.40 Source receive.los_sync.stage_..._TRELLIS_FF_DI_Q_...
  setup     0.00  6.86 Source crossing.wr_push_LUT4_Z_C_LUT4_A_Z_LUT4_Z_C_TRELLIS_FF_Q.DI
  1.65 ns logic, 5.21 ns routing
line_tx line_clk before
  clk-to-q  0.40  0.40 Source u_framer.word_1_LUT4_Z_41_D_..._TRELLIS_FF_Q.Q  (client_1)
  setup     0.00  6.89 Source u_framer.word_2_TRELLIS_FF_Q_52.DI
  1.65 ns logic, 5.23 ns routing
line_tx line_clk after
  clk-to-q  0.40  0.40 Source u_fifo.rd_rst_sync_TRELLIS_FF_Q_1.Q
  setup     0.00  5.71 Source u_framer.staged.1.0_DO_..._TRELLIS_FF_Q_DI_....DI
  2.25 ns logic, 3.45 ns routing
```

The new `rx_clk` limit is the parser's entry logic, from the word class and
sync flops to its own registers, seven LUTs deep. The new `line_clk` limit is
the framer's prefetch ring and take decision.

On the final RTL, the unit tests of client_port, common, line,
egress_to_client (both benches), egress_buffer and frame_check pass on seeds 1
to 3, and `make lint`, the crossing check's own test and the four-state run
pass. The crossing test's case rules name the bundle's destination block by its
line, which moved from 43 to 45. The top-level scenarios `smoke`, `line_loss`,
`domain_resets`, `client_clock_lost`, `core_reset_queued_grants`,
`far_reset_last_cell`, `resync_after_far_reset`, the five `link_fresh_*`
cases, `link_readopt_down`, `link_second_reset`, `link_image_twice` and
`link_reset_outage` pass on seed 1, and the `running_top` plant is still
caught.

Not run: the full-size place and route and the crossing check on its routed
delays, `make ooc` for the units whose RTL did not change, the rest of the
top-level list, coverage and the plants other than `running_top`. Hold is not
derived out of context.

## Frame rule of the credit proxy

`OOC_JOBS=2 bash flow/ooc.sh credit_proxy frame_buffer` after the proxy took
the frame rule and the frame buffer its count of frames not yet sent in full,
beside other work on the machine. The frame buffer was also run on seed 2, and
on the RTL of `39659a1` with both seeds for comparison.

| Unit | RTL | Seed | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|---|---|
| credit_proxy | frame rule | 1 | 131 | 80 | 98 | 0 | core 153.0 / 120 | pass |
| frame_buffer | `39659a1` | 1 | 9,579 | 517 | 7,287 | 93 | core 122.4 / 120 | pass |
| frame_buffer | first count | 1 | 9,855 | 580 | 7,359 | 93 | core 109.7 / 120 | fail |
| frame_buffer | second count | 1 | 9,970 | 684 | 7,376 | 93 | core 110.3 / 120 | fail |
| frame_buffer | final count | 1 | 9,865 | 619 | 7,384 | 93 | core 116.8 / 120 | fail |
| frame_buffer | final count | 2 | 9,865 | 619 | 7,384 | 93 | core 121.1 / 120 | pass |
| frame_buffer | `39659a1` | 2 | 9,579 | 517 | 7,287 | 93 | core 120.9 / 120 | pass |

The first count took the SOF straight into its adder, and the worst path ran
from a client's row assembler through `sof_accept` and two carry chains into
the count (9.12 ns, 6.20 ns of it routing). The second took the SOF only as
the last select between the count and the count plus one, and the worst path
moved to the close of an empty frame, whose length test fed the same adder.
The final count takes that close a cycle later from a flop and the rewound
frames from flops loaded a cycle before the rewind. Its worst path on seed 1
starts at the store's output side register and crosses the die (2.83 ns in
one net) into a counter carry chain outside the new count, and on seed 2 it is
the free engine's check, as on `39659a1`. The credit proxy's worst path is
the frame compare, down from 200.2 MHz before the rule.

So the frame buffer misses 120 MHz on seed 1 by 0.23 ns and meets it on seed 2,
where the RTL before the change met it on both. The full design was not
placed and routed with the change.

## Units changed since 9a9c3f6, at 5eba692

`OOC_JOBS=2 bash flow/ooc.sh scheduler link_control host_regs` on the RTL of
`5eba692` at nice 15, seed 1, beside the release run of that commit. With the
sections above (client_port and line_tx on seeds 1 to 3, credit_proxy and
frame_buffer on the frame rule), every unit whose RTL changed after `9a9c3f6`
has been run. egress_buffer, frame_check and line_rx (beyond the bundle
compare run above) have not changed since their last run.

| Unit | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| scheduler | 1,241 | 473 | 1,175 | 0 | core 136.1 / 120 | pass |
| link_control | 1,660 | 392 | 1,815 | 0 | core 143.6 / 120 | pass |
| host_regs | 6,415 | 1,256 | 3,395 | 4 | core 143.3 / 120 | pass |

The scheduler fell from 157.6 MHz, with the registered `remote_fit` beside the
credit compare. The frame buffer's miss on seed 1 (116.8 MHz, above) is the
only unit below its target at this commit.

## link_control with the check result picked last, at df2a73d

`OOC_BUILD=build/ooc_lc bash flow/ooc.sh link_control`, seed 1, on `df2a73d`
and on `7360267` (the RTL before it) in a second worktree, both while the
CI list ran ten wide.

| RTL | LUT4 | CCU2C | FF | EBR | Achieved / target (MHz) | Result |
|---|---|---|---|---|---|---|
| `7360267` | 1,660 | 392 | 1,815 | 0 | core 143.6 / 120 | pass |
| `df2a73d` | 2,124 | 392 | 1,815 | 0 | core 121.2 / 120 | pass |

Out of context the check results are inputs with no routing, so the change
shows only its cost here. The worst path of `7360267` ran from the tag
register through the issue decision into the next expected sequence number,
eight LUTs and 6.97 ns. On `df2a73d` it is ten LUTs from a state flop into
the same register (8.25 ns, 6.23 ns of it routing), because each of the three
forms has its own copy of the accept and kill decisions, and the pick by the
result is one more LUT in front of every register. The unit still meets 120
MHz, with 0.08 ns to spare, and in the full design that path stays inside
link_control's own region, while the path it replaces crossed the die.

## Units changed since their last run, at 67a0e76

`OOC_BUILD=build/ooc_sN OOC_SEED=N bash flow/ooc.sh link_control host_regs
line_tx line_rx client_port` on seeds 1 to 3 side by side, beside the
release run's line coverage. link_control gained the entry register and the
per-client copies of the decode word, host_regs its read groups, and
line_tx, line_rx and client_port the FIFO count from registered pointers.
Every unit meets a clock a third above its own on every seed.

| Unit | LUT4 | CCU2C | FF | EBR | Seed 1 (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| link_control | 2,134 | 392 | 1,973 | 0 | core 124.3 | 124.3 | 123.6 |
| host_regs | 6,424 | 1,256 | 3,511 | 4 | core 165.5 | 171.9 | 159.7 |
| line_tx | 1,462 | 161 | 2,476 | 4 | core 162.7, line 180.4 | 185.3, 178.9 | 181.2, 178.1 |
| line_rx | 2,746 | 413 | 3,108 | 4 | core 155.9, line 172.1 | 177.2, 180.0 | 179.8, 172.3 |
| client_port | 1,328 | 85 | 908 | 3 | core 174.7, rx 170.9, tx 158.4 | 175.9, 166.0, 172.1 | 166.1, 156.8, 164.3 |

Targets: core 120, line 167, client rx and tx 142 MHz. line_rx's line clock,
which met by 0.1 MHz on seed 1 before, now has 5.1 MHz in hand there.
The frame buffer, scheduler, credit proxy, egress buffer and frame check
were not rerun; their RTL has not changed since their last runs.

## Login credit and the reset fixes

`OOC_BUILD=build/ooc OOC_SEED=N bash flow/ooc.sh credit_proxy egress_buffer`
and `... client_port` on seeds 1 to 3, on the branches that became
`c5ba8d2` (credit_proxy takes the login credit and keeps a life credit, the
egress buffer works out the login credit at its write side) and `d4a64c7`
(client_port closes and flushes its receive FIFO around a core reset and
takes `tx_rst` through a synchronizer of its own). Every unit meets a clock a
third above its own on every seed.

| Unit | Seed 1 (MHz) | Seed 2 | Seed 3 | Seed 1 before |
|---|---|---|---|---|
| credit_proxy | core 154.4 | 144.9 | 146.8 | 153.0 |
| egress_buffer | core 136.4, tx 160.7 | 131.5, 171.1 | 133.4, 157.8 | 135.2, 154.0 |
| client_port | core 167.1, rx 167.4, tx 162.2 | 169.7, 154.8, 168.7 | 146.2, 158.2, 153.6 | 174.7, 170.9, 158.4 |

Targets: core 120, client rx and tx 142 MHz. credit_proxy grew from 131 to
144 LUT4 and 98 to 103 flip-flops, the egress buffer from 997 to 1,040 LUT4
and 814 to 835 flip-flops.

clock_reset now builds each domain reset in a `domain_reset`. `flow/ooc.sh`
cannot run it: the unit is not in `flow/ooc_clocks.txt`, nextpnr's SDC
reader hangs on the unquoted bracket in `get_ports client_rx_clk_pin[5]`, and
out of context the forwarded clock cannot reach its edge clock buffer. It was
placed with a scratch script instead, with the clock inputs on their board
pins and the edge clock ports removed: core_clk 190.9, 193.5 and 185.2 MHz on
seeds 1 to 3 against 120, every other clock above 800 MHz. The script was
not kept, so this figure cannot be rebuilt from the repository.

## line_tx with the per-client guard of the held top

`OOC_BUILD=build/ooc_sN OOC_SEED=N bash flow/ooc.sh line_tx` on seeds 1 to 3
at `bb2dd67`, where the framer compares each client's own hold fields with
the cycle before in front of the `tx_seq` pick, in place of the bundle's
registered update flag.

| Unit | LUT4 | CCU2C | FF | EBR | Seed 1 (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| line_tx | 1,494 | 161 | 2,523 | 4 | core 166.6, line 168.0 | 161.6, 159.4 | 160.4, 164.4 |

The line clock misses the 167 MHz out-of-context target on seeds 2 and 3
(180.4, 178.9 and 178.1 before). The worst path of seed 2 runs from the
bundle's destination register (`u_info.dst_data`) through the compare and the
pick into the credit word register (`u_framer.word_1`), 5.5 ns of which about
half is routing. The full-design target is 125 MHz.

## line_tx, client_port and egress_buffer with the login credit at delivery

`OOC_BUILD=build/ooc_runs/sN OOC_SEED=N bash flow/ooc.sh ...` at `e1f900d`:
line_tx on seeds 1 to 3, where a fresh client's resync word now takes
`tx_seq` from the bundle, and client_port and egress_buffer on seed 1, where
the login credit moved from the egress buffer's write side to the port.

| Unit | LUT4 | CCU2C | FF | EBR | Seed 1 (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| line_tx | 1,581 | 161 | 2,523 | 4 | core 169.1, line 165.2 | 173.9, 171.1 | 169.5, 172.9 |
| client_port | 1,324 | 85 | 950 | 3 | core 160.8, rx 150.5, tx 173.1 | not run | not run |
| egress_buffer | 1,003 | 55 | 814 | 4 | core 136.4, tx 157.3 | not run | not run |

The line clock misses 167 MHz on seed 1 by 1.8 MHz and meets it on seeds 2
and 3. Its worst path on seed 1 starts at the framer's registered hold fields
(`hold_fields_q`), runs through the per-client compare and the `tx_seq` pick
into `word_1`, six LUT levels and 4.6 of 6.1 ns routing. The egress buffer lost
the write side's login classification (1,040 to 1,003 LUT4).
