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
| `make test` | the test command, run by `.ci/run`: every check in `tests/checks.txt`, eight at a time, ending with `N passed, N failed` |
| `make lint` | Verilator lint of the whole design |
| `make synth`, `make pack` | whole-design synthesis into `build/synth/` (fails if ABC crashes inside Yosys), then nextpnr packing on the frozen pinout |
| `make ooc` | every unit synthesized, placed and timed alone, a third above its own clocks |
| `make pnr` | full-size place and route on seeds 1 to 4 side by side, each bitstream packed |
| `make size`, `make floorplan` | size by unit with every unit kept, and the floorplan of the routed committed seed, written to `build/` for `doc/size.rst` and `doc/floorplan.rst` |
| `make full` | the full-length testbench runs on the 5 km line with their record tables, then line coverage |
| `make netlist` | the smoke scenario on the synthesized netlist, then on a copy with a planted fault, which must fail |
| `make release` | every release check side by side from one commit: the test list, place and route on seeds 1 to 4 with the timing summary, the crossing check and picture of the committed seed, the floorplan, the size table, the netlist smoke, the full-length runs, line coverage and the five long link files, then one summary that fails if any check fails or cannot run (about ⟨RELEASE_MINUTES⟩ minutes) |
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

## Status

The RTL, LPF and flow of synthesis and place and route are those of commit `74ae739`; later commits change tests, the crossing rules, the out-of-context flow, documents and records only. Each row names the run its figures come from.

| Item | State |
|---|---|
| Specification, interface, budgets, review table, pinout | written (`doc/`); every meeting of requests in `doc/interface.rst` names the test that shows its outcome; the review table gives each finding's covering test and its state |
| Frozen pinout | 156 ports on 190 of 259 pins, checked by `scripts/pin_check.py` (22 bad LPFs must fail) |
| Sums (`scripts/budgets.py`) | line 7.48 of 8.00 Gb/s, buffer 19.43 of 23.04 Gb/s, egress 7,993 of 8,192 bytes, in-flight 119 of 132 pages, latency 21.23 of 22.22 µs (estimated), resync 208 µs of 1 ms, `rst_n` low at least 6.4 µs |
| Murphi models (`runs/model/`) | at-most-once delivery through resets of either image or its core, twice, during a resync and a line loss: 15 configurations pass and 13 counterexample configurations show their fault (`make model`, working tree on top of 3a6350d, the model files as committed in f7f6aeb) |
| C++ model | bit-exact with the scheduler and proxy RTL in the unit tests and the top-level bench; million-frame share run within 3% for 35 of 35 weight sets and frame mixes, worst 0.202% (`runs/model_share/`) |
| Unit tests | every unit passes its own testbench in CI, each with its out-of-context timing in `runs/ooc/` |
| Top-level testbench | two images back to back with the C++ model checking every scheduler decision and proxy cycle, each scenario a CI check of its own; in the clean-checkout CI run of commit `a47f0e7` (`.ci/run`, 57 passed, 0 failed, no known miss, 18 min 19 s) all 30 scenarios of the CI list passed. Delivery is at most once through every reset, and the image takes every client link through a Link Reset after a core reset (10.2 µs in `domain_resets`) |
| Full-length runs on the 5 km line (`runs/full/`) | at commit `0ad931d`, whose RTL differs from `74ae739` only in forms that Icarus takes, which Yosys equivalence checks proved equal unit by unit: all 16 clients saturated both ways deliver within 0.014% of the rate their models offer with 68-byte and 2,140-byte frames (limit 1%), 21.379 µs added latency for a 2,140-byte frame (limit 22.22 µs), resync 109.9 µs after a line return (limit 1 ms), and a 10 ms soak with 1,330 bit errors in every kind of line word ended with every frame delivered once, in order, and every credit back (all five on seed 1) |
| Four-state run (Icarus) | `tests/top/xprop/run.sh` passes 10 of 10 checks in CI: no output group X or Z from 6 to 121 µs, past bring-up |
| Line coverage | 96.6% of the RTL's lines (2,953 of 3,058) by the CI list at commit `74ae739` (`runs/coverage/`), counted from Verilator's line and branch points |
| Netlist smoke | fails: `tests/top/netlist/run.sh` on the run H netlist (commit `74ae739`) saw every east client get an R_RDY with no frame outstanding at link initialization, the logins did not complete and the east quota and credit read 0 over SPI at the end; the cause has not been found (known issue 2) |
| Whole-design synthesis and packing | in CI: 41,008 LUT4, 4,222 CCU2C, 32,742 flip-flops and 144 block RAMs after synthesis at commit `74ae739` |
| Full-size place and route | run H (`runs/pnr_runH/`, commit `74ae739`): every clock met, hold too, on the committed seed 1 (core_clk 91.96 MHz against 90) and on seeds 2, 3 and 4 (98.82, 103.61 and 98.03 MHz), all four bitstreams packed; each unit alone meets a clock a third above its own (`runs/ooc/`, `make ooc`) |
| Clock crossings | `scripts/cdc_check.py` passes all 280 crossing groups on run H seed 1, each listed in `constraints/crossings.txt`, synchronized and bounded in the routed delays, the credit returns from line_rx and the PLL locks included |
| External interface budgets | `doc/io_timing.rst`: client receive and transmit, line transmit and receive, device figures cited and external figures marked as assumed; DELAYG on the client receive pins and `LANE_DELAY` reset at 51 taps follow from them |
| Planted faults | 5 of 5 caught in CI (one in the LPF, one in the place-and-route settings) |
| Per-client rate cap | not started; it follows the first release |


## Known issues

Each item is open at the commits named above.

1. **Timing margin on the committed seed.** Run H meets core_clk on seed 1 with 0.237 ns to spare; its worst path is the shared CRC check, 9.04 ns of 10.87 ns in routing. Earlier netlists moved the committed seed between 77.97 and 91.96 MHz (runs D to H), so a change of the netlist can move it across the line again. Out of context the egress buffer's transmit side passes its 142 MHz target by 0.9 MHz. The 250 MHz edge clocks of the line lanes are not timed by nextpnr; `doc/io_timing.rst` budgets them.
2. **The netlist smoke fails.** On the run H netlist every east client got an R_RDY with no frame outstanding at link initialization, the logins did not complete, and the east quota and credit read 0 over SPI at the end of the run (`tests/top/netlist/run.sh`, about 33 minutes). The RTL passes the same scenario. The cause was not found; the netlist simulation's reset and start values are the first place to look.
3. **Host scenario.** It passes only because it clears the line counters once the line is up. In simulation the line-side toggles of the event synchronizers keep their random start value until line_rx_clk runs, because Verilator applies an asynchronous reset only on its edge, so the core side counted one credit-word CRC error and one receive FIFO overflow at power-on (a probe of `smoke` saw both pulses at 3.2 µs, as core left reset with line_rx still in reset and no clock); flops reset by level, as in the device, would not. The bench does not model the device's level reset. Lowering `ADVERTISED` in mid-traffic leaves each client one R_RDY short until its next link initialization, as the specification allows. Three rows of the table of meeting requests in `doc/interface.rst` are shown only in part: the read half of a host read of a counter that counts in the same cycle, the order of an acknowledgement and a rewind inside the frame buffer, and an acknowledgement of a frame still being read, which is checked against the grant cursor only.
4. **Two reset cases lose frames that could be kept** (review rows T1 and T2). Frames that the far sender finishes after it learns of a reset, before its first acknowledge word, are dropped (up to about 24 short frames), and a line loss during a reset end's `ACK` phase loses the frames sent during the outage. Neither duplicates a frame. Three core resets of one image within one round trip are not covered by the rules, and `rst_n` must stay low for at least 6.4 µs, which no test asserts (T5).
5. **A short loss of sync in Active costs a Link Reset.** The proxy asks for a Link Reset whenever it sees a link Active without a link initialization. After a core reset that is what the requirements ask; after an `rx_los` pulse it is stricter than needed. For about 1.4 µs after a client clock stops (128 quiet core cycles before the monitor declares it lost), frames can still start toward that client, and a frame already started toward a client that leaves Active is finished and dropped by the client.
6. **External budgets rest on assumed figures.** The transceiver, board and line module figures in `doc/io_timing.rst` are assumed, the data sheet's switching table was read only as the high-speed I/O technical note quotes it, and the edge clock skew between banks 2 and 3 is not published in the sources read. Deskew beyond 8 cycles is not exercised by any test.
7. **Hold** is derived from the minimum arrivals in nextpnr's report, without clock skew, which nextpnr does not model. The 48 DELAYF control inputs have no Trellis hold figure and are listed as not derived.
8. **Four-state run scope.** The Icarus run sees one image with Idles only and an idle host bus; no link becomes Active and no traffic flows, and only outputs and the frame buffer's own checks are looked at. Icarus also ignores `unique` on case statements.
9. **Test gaps.** The top-level bench does not read the frame buffer's own `assert_failures` (`credit_violation` prints four overflow events and passes), and never exercises `host_irq_n`, the interrupt registers, the lane delay writes or the line-counter clears. No test writes a frame past an egress buffer's space (review row U1), and the egress buffer's unit test fails at seed 5 because its transmit reset can land between frames (CI uses seed 1). The link scenario files run without login, so traffic toward the clients flows at one credit, and `stale_rebase`, `reset_replay`, `both_fresh_freed`, `ack_freed` and `sched_deficit` run outside CI and were not rerun after the at-most-once change. The 105 lines that the CI list does not reach are listed with their reasons in `runs/coverage/`.
10. **Share of weights at image level.** With all eight clients saturated the line is not oversubscribed (7.48 of 8.00 Gb/s), so each client gets its full rate whatever the weights; the 3% share criterion is met on the model with every queue backlogged (specification, Share test).
11. **Pin count.** The requirements' "about 246 of 259 pins" assumed single-data-rate client buses, which the external bank rules cannot hold; the design keeps the bank rules and uses 190 pins (specification, Pin arithmetic).
12. **Size against the estimates.** host_regs is 5,470 LUT4 out of context against 3,400, mostly its 62 saturating 32-bit counters. Each egress buffer is 988 LUT4 out of context against 700, plus one shared CRC check of 962 LUT4 for all eight; in the whole design the shared check saved 1,189 LUT4, because synthesis had already shared the row half of the eight checks (specification, Shared CRC check). Nothing was cut or padded to match an estimate. The placement picture colours cells by the names synthesis gave them, which for logic merged across units can be another unit's name.
13. **Per-client rate cap** is not started; it follows the first release.
