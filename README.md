# ilish-mxp

ilish-mxp is the FPGA image of an eight-client 1GFC storage aggregator for the
Lattice LFE5U-85F, speed grade 8, CABGA554. Two copies of the image, at two
data centres up to 5 km apart, extend eight Fibre Channel links over one
16-pair LVDS line. Each image terminates its client links, proxies their
buffer-to-buffer credit, and interleaves tagged frames by weight onto the line.

All RTL is SystemVerilog. The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, line format, proxy rules, scheduling decision, replay and resync, client loss, sums |
| `doc/interface.rst` | ports, host registers, what is seen where requests meet and the test that shows it |
| `doc/clocks_resets.rst` | clock and reset plan: clocks and PLL settings, resets, their release order and the `rst_n` stretch, a reset of one domain alone, clock monitors |
| `doc/pinout.rst` | pin and bank plan: every port's pin, bank, standard, VCCIO, drive, slew, pull and termination, every bank's VCCIO and VREF, generated from the frozen LPF |
| `doc/floorplan.rst` | unit areas, pin sides and the routed reach of the frame buffer, generated from the routed committed seed |
| `doc/size.rst` | size by unit against the estimates, generated from synthesis |
| `doc/io_timing.rst` | timing budgets of the client buses and the line lanes |
| `doc/design_review.rst` | faults found in the plan and in later changes, their fixes and covering tests |
| `doc/protocol_models.rst` | the Murphi models of the link protocol and the scheduler pipeline |
| `doc/rate_cap.rst` | plan of the per-client rate cap that follows release 1.0: rate and burst, scheduler and proxy rules, host registers, tests; reviewed (rows RC1 to RC12 of the design review), not built |

## Building and testing

The tools used for every figure below are Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 with ecppack and the Trellis database, Verilator 5.046,
Icarus Verilog 13.0, g++ 12.4, Python 3.11 with docutils, and Debian's rumur
2025.02.02 for `make model` (`.ci/run` installs docutils when it is missing).

The bitstream of the committed seed is built by `make pnr SEEDS=1`, which
synthesizes the design (`build/synth/`), places and routes it on the frozen
pinout and packs `build/pnr/seed1/ilish_top.bit`. `make release` runs every
release check and writes `build/release/summary.md`.

| Command | What it does |
|---|---|
| `make test` | the test command, run by `.ci/run`: every check in `tests/checks.txt`, as many at a time as the machine has cores (at most twelve), ending with `N passed, N failed`; `make release` adds the slow checks of `tests/checks_release.txt` |
| `make lint` | Verilator lint of the whole design |
| `make synth`, `make pack` | whole-design synthesis into `build/synth/` (fails if ABC crashes inside Yosys), then nextpnr packing on the frozen pinout |
| `make ooc` | every unit synthesized, placed and timed alone, a third above its own clocks |
| `make pnr` | full-size place and route on seeds 1 to 4 side by side, each bitstream packed |
| `make size`, `make floorplan` | size by unit with every unit kept, and the floorplan of the routed committed seed, written to `build/` for `doc/size.rst` and `doc/floorplan.rst` |
| `make full` | the full-length testbench runs on the 5 km line with their record tables, then line coverage |
| `make netlist` | the smoke scenario on the synthesized netlist, then on a copy with a planted fault, which must fail |
| `make release` | every release check side by side from one commit: the test list, place and route on seeds 1 to 4 with the timing summary, the crossing check and picture of the committed seed, the floorplan, the size table, the netlist smoke, the full-length runs, line coverage, the five long link files and every plant of the image (`tests/top/run.sh --plants`, the four-state plant and the netlist plant), then one summary that fails if any check fails or cannot run, or any plant passes its run (about three hours on 15 cores: routing took up to 147 minutes a seed beside the other stages, and each nextpnr run is stopped and counted as failed after `PNR_TIMEOUT`, 10,800 s) |
| `make model` | the Murphi models (outside CI) |
| `make share` | the C++ scheduler model's million-frame share run |
| `make results` | `make release`, `make model` and `make share`: every result in `runs/`, from committed files |

`build/` may be a link to a cache folder. Each build stage is redone when the
content of its inputs changes (`scripts/stage.py`), not their dates.

Checks that fail and stay in the test list are in
`tests/known_misses.txt`, each with its reason. They are reported as `MISS`
lines and counted apart from passes and failures. Each top-level scenario is a
check of its own (`top_<scenario>`), built once by `top_build`. Unit tests with
random stimulus run on seeds 1 to 3.

## Status after release 1.0

The RTL has changed since release 1.0 to fix the faults found in it. These
changes are not a release. The figures below come from the release run of
`3e6c8fd` (`runs/release_3e6c8fd/`), a clean clone with an empty build folder
and HOME, unless a row names another run. The commits after `3e6c8fd` add
tests, documents and records and list one known miss; the RTL is unchanged.

| Item | Check and result |
|---|---|
| Place and route | all four seeds meet every clock, hold too, and every bitstream packs. core_clk 90.46, 95.17, 95.84 and 99.50 MHz against 90 (committed seed 1 by 0.056 ns), `client_tx_clk` 112.93 MHz or more against 106.26, client receive clocks 141.94 MHz or more, line clocks 134.79 MHz or more against 125, worst derived hold slack 0.327 ns. The worst core_clk path runs from the frame buffer's rewind register into a credit proxy's frame rule compare (known issue 1) |
| Routing time | router1 1,868, 3,113, 8,117 and 4,991 s on seeds 1 to 4, beside the other stages (known issue 1) |
| Test list | release run: 87 passed, 1 failed, `top_link_outage_fifo_drain` (review row F7, known issue 24), which fails the same way on `59d6c7a` and is listed as a known miss from `17b40d4`; clean-clone `.ci/run` of `65584a9` (same RTL, with the new tests): 80 passed, 0 failed |
| Four-state run, netlist smoke, crossings | four-state run 27 of 27 and its plant caught; netlist smoke passes (0 errors, 703 µs) and its plant is caught; crossings 354 of 354 on seed 1 |
| Plants and long link files | 17 of 17 image plants caught; 5 of 5 long link files pass |
| Full-length runs on the 5 km line | all six pass (the stage is marked failed by the coverage run after it): `saturated_short` and `saturated_largest` lowest ratios 0.99986, added latency 21.381 µs, resync 109.9 µs, `reset_short_pulse` drained in 1,496 µs with 154 µs to spare, `soak` 10 ms with 1,340 line errors |
| Line coverage | 97.1% of the RTL's lines (3,330 of 3,430), target 90%; the coverage run failed on `link_outage_fifo_drain` as well, so the release summary reads 13 passed, 3 failed, all three that one scenario (known issue 24) |
| First fresh resync word | a credit word built as the bundle turns fresh takes `tx_seq` from it (`unit_line`, `core_reset_fresh_word`, known issue 30) |
| Credit per link life | the proxy answers exactly the frames sent since the link's latest initialization, against the credit of the latest login frame delivered to the client, and a login frame carries the smaller of `ADVERTISED` and the far client's own BB_Credit (`advertised_raised`, `advertised_lowered`, `advertised_core_reset`, `login_far_credit`, `queued_login_outage`, `queued_login_far_full`, `client_stall_twice`, known issues 23 and 26) |
| Resets into crossing state | a core reset closes and flushes each client's receive FIFO, and every soft reset asserts at an edge of its own clock (`ref_stop_frames`, `ref_stop_random`, `reset_sources`, known issue 27) |
| Held top after a far reset | guarded per client (`far_reset_last_cell`, known issue 29) |
| Size | 46,978 LUT4, 5,185 CCU2C (57,348 LUTs against the estimate of 49,500), 38,669 flip-flops, 160 block RAMs (`doc/size.rst`) |
| Out of context | client_port and egress_buffer meet a clock a third above their own on seed 1; line_tx's line clock misses 167 MHz on seed 1 (165.2 MHz) and meets it on seeds 2 and 3; clock_reset was placed only by a scratch script; the frame buffer still misses on seed 1 (`runs/ooc/`, known issues 7 and 29) |
| CI time | a clean-clone `.ci/run` of `b6db1cb` with an empty HOME, alone on the machine: 80 passed, 0 failed in 1,484 s; the one of `65584a9` took 2,538 s beside the release run |
| Murphi models and share run | `make model`: 17 configurations pass and the 17 counterexamples fail as they must; `make share`: 35 of 35 |
| Host ID | `VERSION` reads 0x00010000 |
| Per-client rate cap | planned in `doc/rate_cap.rst`; only its Murphi model is built |

## Status of release 1.0

The release commit is `c850f6d`. Its release run (`make release` on a clean
clone, `runs/release/`) gives every figure below unless a row names another
run. The commits after it change the RTL, and their state is in the section
above.

Release 1.0 is closed: every release check passed in that run (its summary
ends "13 passed, 0 failed"), and all four seeds meet every clock, hold too.
The committed seed meets core_clk by 0.033 ns only (known issue 1), and the
open points of the design are the known issues below.

| Check | Result |
|---|---|
| Test list (`make test`, CI) | release run: 67 passed, 0 failed, no known miss; a clean-clone `.ci/run` of commit `7b02cae` (same RTL and bench) with an empty HOME: 67 passed, 0 failed, in 34 minutes beside the release run |
| Top-level testbench | two images back to back with the C++ model checking every scheduler decision and proxy cycle, and each image's own checks (frame buffer assertions, ECC, cell FIFO overflows, egress rows that do not fit, row reads of freed frames) read in every scenario; 32 scenarios in the CI list, each a check of its own, all passing |
| Place and route, committed seed 1 | every clock met, hold too: core_clk 90.27 MHz against 90 (0.033 ns of slack, known issue 1), `client_tx_clk` 124.44 MHz against 106.26, line clocks 147.34 and 151.29 MHz against 125, client receive clocks 135.56 MHz or more; worst derived hold slack 0.342 ns; the bitstream packs |
| Place and route, seeds 2 to 4 | every clock met, hold too, on all three: core_clk 93.48, 100.64 and 96.64 MHz, `client_tx_clk` 128.97, 124.60 and 127.52 MHz; worst derived hold slack 0.327 ns (seed 4); every bitstream packs |
| Clock crossings | 282 of 282 groups pass on seed 1, listed in `constraints/crossings.txt`, synchronized and bounded in the routed delays |
| Netlist smoke | passes: `smoke` with both images as the netlist, 0 errors, 703 µs simulated; `make netlist` also runs a copy with two RAM data inputs swapped, which must fail (`runs/netlist/`) |
| Four-state run (Icarus) | 24 of 24: two images, all 16 links initialized and logged in, ten frames each way a link, SPI reads and writes, one client receive reset in mid-traffic, no control output X or Z after its reset |
| Full-length runs on the 5 km line | `saturated_short` and `saturated_largest` deliver within 0.027% and 0.014% of the offered rate on all 16 clients (lowest ratios 0.99973 and 0.99986, limit 1%); added latency 21.381 µs for a 2,140-byte frame (limit 22.22 µs); resync 109.4 µs after a line return (limit 1 ms); `reset_short_pulse` passes; the 10 ms `soak` with 1,314 line errors injected passes with no frame lost, duplicated or reordered and no credit leaked |
| Line coverage | 96.7% of the RTL's lines (3,045 of 3,150) by the CI list on a coverage build, target 90% |
| Long link files (`stale_rebase`, `reset_replay`, `both_fresh_freed`, `ack_freed`, `sched_deficit`) | all five pass; `sched_deficit` gives weights 1 and 2 rows in the ratio 0.5047 against 0.5 |
| Size (`doc/size.rst`) | 43,336 LUT4, 4,366 CCU2C (52,068 LUTs counting two per carry cell, estimate 49,500), 35,440 flip-flops and 160 block RAMs (estimate 150) after synthesis; each unit with its reason where it differs |
| Sums (`scripts/budgets.py`) | line 7.48 of 8.00 Gb/s, buffer 19.43 of 23.04 Gb/s, egress 7,993 of 8,192 bytes, in-flight 119 of 132 pages, latency 21.23 of 22.22 µs (estimated), resync 208 µs of 1 ms, reset 6.4 µs needed against the 20.48 µs to which the image stretches every `rst_n` pulse |
| Murphi models (`runs/model/`) | the link model checks that nothing is lost below a life's first adoption: `link_reset_receiver_down` and `link_reset_fifo` pass, and the counterexamples `cx_readopt_down` (T2) and `cx_fifo_top` (T1) fail with the old rules; not rerun on `c850f6d`, whose changes are outside the modelled protocols |
| C++ model | bit-exact with the scheduler and proxy RTL in the unit tests and the top-level bench; million-frame share run within 3% for 35 of 35 weight sets and frame mixes, worst 0.202% (`runs/model_share/`) |
| Out of context (`make ooc`) | every unit meets a clock a third above its own (`runs/ooc/`); egress buffer, host_regs and client_port rerun on the release RTL (transmit side of the egress buffer 154.0 MHz against 142), the other units last run on earlier RTL, where the frame buffer met 120 MHz by 1.6 MHz |
| Hand-off | `doc/pinout.rst`, `doc/clocks_resets.rst`, `doc/floorplan.rst` (release run, seed 1), `doc/interface.rst` with every meeting of requests and the test that shows it |
| Frozen pinout | 156 ports on 190 of 259 pins, checked by `scripts/pin_check.py` |
| Planted faults | 5 of 5 caught in CI (one in the LPF, one in the place-and-route settings) |
| Host ID | `VERSION` reads 0x00010000, release 1.0 |
| Per-client rate cap | planned in `doc/rate_cap.rst` and reviewed, not built |

## Known issues

Each item is open at the latest commit unless it says it was fixed after release 1.0 (`c850f6d`).

1. **core_clk margin and routing time.** At release 1.0 seed 1 met core_clk by 0.033 ns, on a path from the clock monitor's lost flag across the die into a crossing FIFO read. The fixes after the release moved the worst path from that flag (now registered beside each port) to the egress row into the shared frame check, then to the egress check results into link_control (each client's step now formed for every result, `df2a73d`), then to the line entry and the decode register, which the placer kept at the receive side, 4.1 to 4.2 ns from the per-client sequence compares at the east side (release run of `3c301ed`, seed 1 by 0.22 ns, `runs/release_3c301ed/`). An entry register at link_control's input (`e2cffbf`) and a copy of the entry for the decode (`729f9dc`) did not move it. Each client's own kept copy of the decode word (`420e9f3`) did: in the release run of `67a0e76` all four seeds meet core_clk at 96.31 to 101.92 MHz, committed seed 1 by 1.229 ns, and every other clock and hold on all four. Seed 1 of `420e9f3` had missed `line_tx_clk` by 0.05 ns on the gray decode and subtraction of line_tx's FIFO count, which `67a0e76` forms from registered pointers (`runs/release_420e9f3/`). Routing time is not closed: router1 took 784, 7,050, 4,365 and 2,484 s on seeds 1 to 4 in that run, so seed 2 needed 117 minutes against the 90 aimed at, beside the release's own stages and other work at low priority. Seed 2 of `420e9f3` made no progress in 23 minutes. Where these placements congest was not read; `runs/routing_time/` has the last study, on `c8ba8f1`. In the release run of `667e779` the committed seed meets core_clk by 0.587 ns and seeds 2 and 3 by 0.339 and 0.795 ns, with the worst path from the frame buffer's rewind register into a credit proxy's compare registers, and router1 took 3,145, 1,006 and 3,324 s on seeds 1 to 3 (`runs/release_667e779/`). In the release run of `3e6c8fd` all four seeds meet every clock, but the committed seed meets core_clk by only 0.056 ns on that path (2.23 ns of logic and 8.82 ns of routing from the frame buffer to client 2's proxy), against 0.556 to 0.677 ns on seeds 2 to 4, and router1 took 1,868 to 8,117 s (seed 3, 135 minutes, `runs/release_3e6c8fd/`). A register on the unsent count between the frame buffer and the proxies would cut the path, and it would move the frame rule by a cycle against the C++ model; it is not built.
2. **A resend after the first cell of a resync toward a reset end.** When a far image is reset, the drop that ends the resync rewinds the client and enables it one cycle later, while the rewind still waits in `ilish_top` for the decision edge. A decision sampled in those cycles sends one cell of a dropped frame in the current epoch, and the far end asks for a resend, one round trip lost. The resend monitor of the top-level testbench confirmed it: in `reset_short_pulse` on the 5 km line west asked for a resend of client 0 25.6 µs after east enabled it, on a tag of frame 2 while it expected frame 19, and `resync_after_far_reset` fails the same way on `c850f6d`. Line losses do not meet it (`line_loss`, and `line_return` on the 5 km line, show no request after a resync), because there the rewind comes one phase before the enable. Fixed after the release: the top level keeps the client from the scheduler while its rewind waits (review row F3, `runs/resend_after_resync/`). On a line whose round trip is shorter than a credit word rotation (2.05 µs), the reset end can still drop the first cells while fresh and then ask for a resend (row F4, open); the 200 ns line shows it in `resync_after_far_reset`, the 5 km line cannot.
3. **Client loss window.** A frame toward a client counts as delivered when its EOF leaves while the client is in sync and sending Idles, and a frame that the client leaves in the middle is cut with EOFa and sent again whole (review rows C1 and C2). The transmitter sees a client leave 0.22 to 0.26 µs after an LR, 0.26 to 0.29 µs after a loss of sync and about 1.58 µs after its clock stops, plus twice the client's cable delay. A frame whose EOF leaves in that window counts as delivered and is lost if the client had already stopped receiving, at most the smaller of its BB_Credit and the frames that end in the window. This falls short of the requirement that no frame is lost through a client loss, and no change of the transmitter closes it without duplicates. After the release, each client got host counters of frames cut with EOFa and of frames lost to a transmit reset, and frames delivered now counts a frame when its EOF has left the pins instead of at its commit, so it no longer counts a frame lost to a transmit reset (review row C3, `client_loss_counters`). A frame lost in the window above still counts as delivered, because the image cannot tell it from one that the client kept. These detection times are counted from the RTL pipeline and one throwaway sweep, not by a committed test.
4. **A short loss of sync in Active costs a Link Reset.** The proxy asks for a Link Reset whenever it sees a link Active without a link initialization. After a core reset that is what the requirements ask; after an `rx_los` pulse it is stricter than needed.
5. **Reset cases.** Review rows T1 and T2 are fixed. A reset end can still lose, never duplicate, the frames whose last cell leaves the far sender before the new life's resync reaches its `line_tx`: one line delay, the far receive path and the `credit_info` crossing, plus up to two line cycles after a bundle update. T1 is covered by the link model (`link_reset_fifo`, `cx_fifo_top`), the line unit test and the top-level scenario `far_reset_last_cell`. Three core resets of one image within one round trip are not covered by the rules. At the release commit, grants queued between the scheduler and the line at a core reset stay counted in the scheduler's sent rows and are never tagged, so that client's remote credit stays short by their rows until the client sends again (review row F2). `core_reset_queued_grants` (seed 1) measured 46 to 54 rows a client, with every west credit at 458 to 466 rows 44 µs after the reset and nothing in flight. After the release, `line_tx` moves its row count up to the scheduler's while a client is fresh, and the scenario passes on seeds 1 to 3 with every credit at 512 rows within 7 µs of the reset (client 2 at 5.5 µs, seed 1).
6. **Reset stretch limits.** Every `rst_n` pulse is stretched on `ref_clk` to 20.48 µs after it ends. The stretch does not reach the PLLs, which keep their lock through `rst_n`, it stops with `ref_clk`, and a runt pulse below the device's minimum reset width may be missed or give a shorter reset. The check that a reset image takes no early credit word has force only on the 5 km line (`reset_short_pulse` in the full list).
7. **Timing.** The 250 MHz edge clocks of the line lanes are not timed by nextpnr; `doc/io_timing.rst` budgets them. Hold is derived from the minimum arrivals in nextpnr's report, without clock skew, which nextpnr does not model, and the 48 DELAYF control inputs have no Trellis hold figure. Out of context (`make ooc` on `9a9c3f6`, `runs/ooc/`) two units missed the clock a third above their own: client_port's `rx_clk` at 136.9 MHz against 142 and line_tx's `line_clk` at 145.2 MHz against 167. The causes were the receive CRC-32 register through the byte loop of `crc32_word` and the eight-way pick of `credit_info` into the credit word (nextpnr's generated names had pointed at the crossing FIFO and `hold_now`). With a parallel CRC step, credit words built in place and a masked bundle update, `bash flow/ooc.sh` gives 145.8, 159.0 and 169.7 MHz for `rx_clk` and 175.2, 180.1 and 182.5 MHz for `line_clk` on seeds 1 to 3 (`runs/ooc/`, section Receive CRC and credit word pick). line_rx met 167 MHz on seed 1 by 0.1 MHz then, and 172.1 MHz at `67a0e76`, and client_port's `rx_clk` is limited by the frame parser's control logic.
8. **External budgets rest on assumed figures.** The transceiver, board and line module figures in `doc/io_timing.rst` are assumed, the data sheet's switching table was read only as the high-speed I/O technical note quotes it, and the edge clock skew between banks 2 and 3 is not published in the sources read. Deskew beyond 8 cycles is not exercised by any test.
9. **Netlist smoke scope.** Only `smoke` (four frames a client) runs on the netlist, without the reference model comparisons, and it takes about 45 minutes, so it runs in `make release` and `make netlist`, outside CI. The DP16KD model in `rtl/sim` is checked against what Yosys assumes of the cell (`netlist_ram`), not against the device; a read and a write of one address at the same edge return the old data.
10. **Four-state run scope.** The Icarus run covers power-on, link initialization, login, 28 frames a link each way, and in mid-traffic a client receive reset, a core reset, a line loss with `line_los` and its return, and a client transmit reset. It covers no `line_tx` or `line_rx` domain reset, no `rst_n` pulse after power-on, no line loss without `line_los` and no client clock loss. It runs in `make release` only (`tests/checks_release.txt`). It takes 8 to 10 minutes for 308 µs of simulated time (453 to 557 s, compile included, in three runs of `bash tests/top/xprop/run.sh` on a shared machine), most of it the images' bring-up and the line's return after its cut. Icarus reports 18 unique-case warnings at 2.62 µs because the core reset synchronizers stay X until the first core clock edge; the reset asserts in the same time step.
11. **Test gaps.** Bit 2 of `IRQ_STATUS` is raised at the top level only by a row that the testbench corrupts on its way into the store (`irq_bits_2_3`), since no pin can cause an ECC error. The image plants (`tests/top/run.sh --plants`, which holds `registers`, `rates`, `running_top`, `slice_reset` and `irq_stuck` beside the twelve on `smoke`, `tests/top/xprop/run.sh --plant` and the netlist plant of `make netlist`) run in `make release`, not in CI. The `rates` plant runs on `client_clock_lost`: on `client_nos_ols` the event's own clients kept 90% of their rate over the 50 µs window at seeds 1 to 3, so that scenario could not show it; why has not been looked into. No test shows that the frame buffer's count of cells granted before a rewind is needed (its mutation survives), and `host` no longer meets an acknowledgement of a frame being read, which the unit bench covers. Whether `far_reset_last_cell` places a last cell in the cell FIFO is a matter of timing; seeds 1 and 2 placed it in the first round. The link scenario file `readopt_down` was not run on the RTL before the T2 fix. The host ID register and link files are deterministic benches, so `unit_host_regs` and `unit_link_control` run on one seed. The five long link files run in `make release`, outside CI.
12. **Share of weights at image level.** With all eight clients saturated the line is not oversubscribed (7.48 of 8.00 Gb/s), so each client gets its full rate whatever the weights; the 3% share criterion is met on the model with every queue backlogged (specification, Share test).
13. **Pin count.** The requirements' "about 246 of 259 pins" assumed single-data-rate client buses, which the external bank rules cannot hold; the design keeps the bank rules and uses 190 pins (specification, Pin arithmetic).
14. **Size against the estimates** (`doc/size.rst`, `make size` on `18b3928`). With every unit kept, host_regs is 8,960 LUTs (LUT4 plus two a carry cell) against 3,400, mostly its 78 saturating 32-bit counters; the frame buffer 10,616 against 4,500 with 93 block RAMs against 84, since it also holds the row assemblers, write arbiter and cell read side; each egress buffer 1,109 against 700; each client port 3 block RAMs against 2, two of them the resend store. The whole design is 54,328 LUTs flat against the estimate of 49,500 (52,068 at release 1.0; the cut and lost counters and the credit restore after a core reset added most of the rest), and 160 block RAMs against 150. Nothing was cut or padded to match an estimate. The placement picture and the floorplan give cells to units by the names synthesis gave them, which for logic merged across units can be another unit's name.
15. **Floorplan.** No region constraint is used. nextpnr 0.11 skips UGROUP and REGION lines in an LPF without a warning, so the pin check refuses them. The floorplan's figures come from one seed.
16. **Per-client rate cap.** It follows this release. `doc/rate_cap.rst` plans it and a review of the plan found twelve faults (rows RC1 to RC12 of `doc/design_review.rst`), whose fixes are in the plan. The Murphi scheduler model has the cap's bucket (`sched_cap` passes, `cx_sched_cap_late` and `cx_sched_cap_start` fail as they must, with the far egress cut to 3 rows to fit 300 s, `runs/model/`). No RTL, C++ model or testbench of the cap is in this repository yet, and its other figures come from hand arithmetic and throwaway scripts. The plan's 13-bit proxy level cannot hold its range (-8,192 to 4,624 words), so the level port and register need 14 bits.
17. **`ADVERTISED` above 6 (fixed after the release).** Release 1.0 stored 10 to 15, so `lr_allow` never rose. A write of 7 to 15 now stores 6 and 0 stores 1 (review rows H1 and S1). After an outage in which each client at both ends sent a full set of largest frames, only three fit each far egress buffer, and the rest leave too few pages for `lr_allow` from 7 credits on (at 7, 200 free pages against 238). No grant rule can prevent this, because the credits come from the link initialization. The requirements' rule that a proxy grants only as many credits as its reserved slots hold at the largest frame size is an upper bound (9), which 6 meets. `unit_host_regs`, `advertised_clamp` (15 written) and `outage_at_clamp` (7 written, six largest frames at each end through the outage and both Link Resets, links Active 97 µs after the line returns) pass at seed 1 and fail on `39659a1`. The clamp at 6 replaces the clamp at 9 that was first built, which left this case open.
18. **Deadlock with one client stalled at both ends (fixed after the release).** A grant also needs `held + unsent + 1 <= (9 - ADVERTISED) + fit`, where `unsent` is the client's frames in `frame_buffer` not yet sent in full and `fit` is floor(remote credit / 134). Behind a full far egress buffer at most three frames then stay queued, which leaves 234 free pages. `client_stall_both_ends` passes on seeds 1 to 3 with both links Active 1.0 µs after the Link Resets, fails on `39659a1`, and is no longer a listed miss. `lr_allow` is unchanged. `saturated_largest` and `saturated_short` on the 5 km line kept their rates (lowest ratios 0.99986 and 0.99973, seed 1) on an earlier form of the count whose grants differ by one cycle in two counter cases. A link initialization still reloads `held` without the rule, so by reasoning a client that stalls again at both ends right after each Link Reset, with a small far BB_Credit, can deadlock again. No test runs this. The rule counts a short frame as a largest one, which only delays grants. The frame buffer's out-of-context figure fell to 116.8 MHz against 120 on seed 1 (121.1 on seed 2, against 122.4 and 120.9 before), with the worst path in the store's output side, not the new count (`runs/ooc/`).
19. **Reads of a refused frame beyond its stored pages (fixed after the release).** A frame refused a page kept its full word count in its descriptor, and the rows taken after the refusal were counted as written, so its cells beyond the stored pages followed a link that was never written and read rows of pages the frame never held. `irq_bits_2_3` showed it: east client 5's tenth frame was refused at row 120, and 14 later reads of page 1200, which no frame had written, were uncorrectable (seed 1; 6 at seed 2). On the device these reads return another frame's data, possibly another client's, inside the aborted frame that the far egress drops, and cost up to one largest frame of line time a refusal. Now a refused frame closes with 16 words for each stored page plus one, that last row passes the store unread (zero, no ECC check), and the count of rows written counts only rows written (review row F5). `irq_bits_2_3` passes at seeds 1 and 2 and fails on `c850f6d`. No test refuses an open frame while the line is up, so the count change is covered only by reading.
20. **A resend after a one-way line outage (fixed after the release).** When only one direction of the line was cut, the end whose receive side stayed up went from `DONE` to `REQ` on the far request word but kept its partial frame. The far end then restarted that frame at cell 0, and this end asked for a resend, one round trip for each client in mid-frame (8 in `sched_deficit`). A far request heard in `DONE` now drops the partial frame as a line loss does (review row F6). `link_outage_from_a`, `link_outage_from_b` and `sched_deficit` pass with no unexplained request (ratio 0.5116), and the two new files fail on `39659a1` (`runs/one_way_outage/`). A far request heard in `ACK` still keeps a partial frame. By reasoning it can meet one only when the far end returns to `REQ` within about one credit word rotation of reaching `DONE`, or when cells left in the far cell FIFO start a frame just after its first request word, and each case costs one resend, never a frame. No test produces either. In `outage_from_b` with the fix, west made one more resend request while east was still disabled, which the monitor allows and whose cause was not traced.
21. **CI time.** The landed CI of `7360267`, a clean clone run by `.ci/run` alone on the machine after the session had stopped, took 992 s for the CI list, within the 25 minutes asked. The four-state run, the `host` scenario and the eight link files of the protocol counterexamples run only in `make release` (`tests/checks_release.txt`), and `make test` runs as many checks as the machine has cores, at most twelve.
22. **`VERSION`.** It still reads 0x00010000, although the register map gained the cut and lost counters after release 1.0. Release 1.1, with the rate cap, is to read 0x00010001.
23. **A client that stalls again through a second Link Reset (review row D2, fixed after the release).** A Link Reset reloaded `held` with the advertised credit, so a client that kept withholding R_RDY at both ends with a BB_Credit *b* below 6 at both sent six more frames, each far egress took only *b*, and 9 - *b* stayed, too many for `lr_allow`. Both links then stayed down until a core reset. A login frame toward a client now carries the smaller of `ADVERTISED` and the far client's own BB_Credit, so the client gets *b* credits from each Link Reset and the queue stays at 9 - *b* frames or fewer. `client_stall_twice` (clients 1 to 5 with *b* = 1 to 5) fails on `ebe4f66` with both ports sending OLS after the second Link Resets and passes with the fix. A client whose far partner has BB_Credit 1 now gets one credit, which lowers its rate toward the image when the image is also sending a frame toward it, since its R_RDY waits for that frame.
24. **A one-way cut under load still costs resends (review row F7).** After a cut, the cut end's cell FIFO keeps draining for up to about 7 µs of line while its first request word leaves within 2.05 µs. When the next drained cell is cell 0 of a new frame, the far end takes it in `REQ` and keeps the frame open into `ACK`, where further request words are ignored, and after the resync it asks for a resend, one round trip (about 52 µs on the 5 km line). Nothing is lost or duplicated. `link_outage_fifo_drain` (five cuts of the line from B with 250 two-cell frames on each client of A, in `tests/checks_release.txt`) showed it with 6 unexplained resend requests at seed 1 up to `729f9dc`, and passed in the release run of `3c301ed` (`runs/release_3c301ed/`), since the entry register of `e2cffbf` moved the drain against the request words by a cycle. It fails again since `667e779`, with one unexplained request after the third cut (west asks for a resend of client 4, frame 13 restarted at cell 0), at seeds 1 and 2 and at `59d6c7a` as at the fixes after it, so it is a listed miss once more (`tests/known_misses.txt`). The line coverage run of `make full` runs it too and does not read the known misses, so that stage fails with it. Dropping the partial frame on a request word heard in `ACK` too would cover it and needs the link model first.
25. **`reset_short_pulse` on the 5 km line (window set from its load after the release run of `67a0e76`).** In that run the drain after the west reset ended 3 µs after the window of 1,500 µs, with one R_RDY still owed to east client 6. The window had been sized for the 1.1 ms that 300 frames take on the sending client's link. The `rst_n` pulse returns every west proxy's snooped BB_Credit to 1 and the scenario sends no login after it, so west sends to each west client one frame at a time, and while that client still sends its own frames its R_RDY waits for the frame in progress: 5.45 µs a frame instead of 3.65, then 3.4 to 3.6 µs once the client has sent its own. The east clients' remote credit stays near zero and the frame rule paces their R_RDYs, and no quota test holds a grant. With east's resync and a line delay before its first frames arrive, the drain takes 1,503 µs at seed 1 and 1,495 µs at seed 2. The design behaves as specified (our turnaround from the client's R_RDY to the next SOF is 0.22 µs). The window is now 1,550 µs plus four line delays, derived in the scenario from its load with three standard deviations added, and the scenario prints its drain time and margin (147 and 155 µs at seeds 1 and 2). A client that does not log in again after its own image's `rst_n` gets 58% of its link rate toward it while it sends at full rate itself, and whether real clients log in again then is not known here. Because `make full` stopped after that failure, line coverage did not run in the release run; the target now runs coverage in any case (`runs/release_67a0e76/`, `runs/reset_drain/`).
26. **Credit per link life (review row P1, fixed after the release).** The proxy compared `held` with the live `ADVERTISED`, so a write while the links ran gave R_RDYs the client was not owed or left frames unanswered, and after a core reset a client that had logged in with less than 6 could lose its link until its own E_D_TOV. The proxy now loads the credit of the latest login frame delivered to the client at each link initialization and grants only below it (`advertised_raised`, `advertised_lowered`, `advertised_core_reset`, `login_far_credit`, all failing on `ebe4f66`). A lower login credit waits for the next link initialization, and until then frames beyond the client's own credit but within the old one are answered and not counted as violations. Until `e1f900d` the login credit changed when the egress buffer committed the login frame, so a Link Reset while the frame still waited loaded the new credit while the client held the old one, and R_RDYs were lost (review row P5, `queued_login_outage` and `queued_login_far_full`, both failing on `59d6c7a`). It now changes when the frame's EOF leaves the port, and reaches the proxy about 150 ns later. A client that starts a frame on a raised credit sooner than that, with none of its old credit left, is counted as a violation; no test does this. The rise of the credit within a life is exercised only by the unit benches.
27. **Resets asserted into crossing state (review rows P2 and P3, fixed after the release).** A core reset now closes each client's receive FIFO and flushes it before opening it again, and every `SOFT_RESET` request asserts at an edge of its own domain's clock (`ref_stop_frames`, `ref_stop_random`, `reset_sources`, all failing on `ebe4f66`). Still open: the one-flop copies of the core and client transmit resets in `ilish_top` follow their root asynchronously, and the root-to-copy-to-load delay is not timed as one path. After a receive reset alone or a loss of sync, words still in flight reach core within about 0.1 µs against at least 0.8 µs to `link_init_done`, which is a margin, not a rule. A client clock that stutters can meet a lost-clock reset at a running edge; the FIFO write register has no reset, so the pointer cannot split, and at worst an SOF and an ABORT reach core before the link initializes. `clock_reset` was placed out of context with a scratch script, not `flow/ooc.sh`, which cannot place its forwarded edge clock alone (`runs/ooc/`).
28. **Clients that do not log in again.** `rst_n` returns each proxy's snooped BB_Credit to 1, and a login with BB_Credit 0 stores 0, after which the transmitter never starts a frame toward that client. A client that does not log in again after its own image's `rst_n` is sent one frame per R_RDY, which gave 58% of its link rate toward it in `reset_short_pulse` while it sent at full rate itself (`runs/reset_drain/`). Whether real clients log in again then is not known here.
29. **A resync word that passed over frames after a far reset (review row T1, fixed after the release).** The framer sent the running `top` in place of the held one whenever any client's hold fields changed, so a resync word of one client built in the cycle of another client's resync step passed over the frames whose last cell had left since the hold, and the far end, fresh at the time, never got them again. `far_reset_last_cell` lost one frame at seed 1 once the reset timing moved by three core cycles; it passes on seeds 1 to 3 with the guard per client, and the plant `running_top` still fails it. The case depends on where the credit slots of two clients fall, so any far-reset scenario can meet it, and no seed was found where the earlier build fails before the reset change. The per-client compare sits in front of the `tx_seq` pick, and out of context line_tx's line clock reaches 165.2, 171.1 and 172.9 MHz on seeds 1 to 3 at `e1f900d` against the 167 MHz target a third above 125 (168.0, 159.4 and 164.4 at `bb2dd67`), with the worst path of seed 1 through that compare (`runs/ooc/`).
30. **The first fresh resync word after a core reset (review row P4, fixed).** The framer's `top` follows the `credit_info` bundle one edge after the bundle turns fresh, so a credit word built in that one line cycle carried the old life's `top - 1`. The far end adopted it, and every frame of the new life below the old top was dropped after its R_RDY (about one core reset in 256 for each client). Such a word now takes `tx_seq` from the bundle (`55fbdab`). `unit_line` sweeps the change over every phase of the credit rotation and `core_reset_fresh_word` holds west's bundle until client 1's word is built; both fail on `59d6c7a` (frames A and B never delivered) and pass on seeds 1 to 3 (`runs/fresh_first_word/`). The row count and the normal words after a resync lag the bundle by the same cycle, which by reasoning only delays the far end's freeing and names no missing frame; no test checks those two.
