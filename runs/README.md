# Run records

Each folder records one run that decided something, failed ones too: the
command, the commit, a few lines from the tools' reports and what followed.
Whole logs, netlists and bitstreams are not kept. `make results` reruns all of
them from a clean checkout.

| Folder | Run |
|---|---|
| `model_share/` | the C++ scheduler model's million-frame share run |
| `model/` | the Murphi models of the link protocol and the scheduler pipeline |
| `pnr_first/` | full-size place and route runs A to C |
| `pnr_runD/` | full-size place and route run D, four seeds |
| `pnr_runE/` | run E, the reset stages kept apart |
| `pnr_runF/` | run F, the pipelined line units and the shared CRC check |
| `pnr_runH/` | run H, every clock met on all four seeds |
| `pnr_runI/` | run I, the shared CRC check's remainders in flip-flops |
| `release/` | the release run of `make release` on release commit `c850f6d` from a clean checkout, with its summary and the placement picture |
| `release_8c3bfb5/` | the earlier release run of commit `8c3bfb5`, which left four checks open |
| `release_probes/` | the runs after it that found the causes: egress RAM path, router2, the `sched_deficit` window, the 5 km reset pulse |
| `ooc/` | every unit placed and timed alone |
| `full/` | the full-length runs on the 5 km line |
| `coverage/` | line coverage of the RTL by the top-level testbench |
| `size/` | size by unit, the flat netlist split by cell name and the run with every unit kept |
| `floorplan/` | where the floorplan's routed delays come from |
| `netlist/` | the smoke scenario on the synthesized netlist, and the cause of its earlier failure |
| `resend_after_resync/` | the resend request after the drop that ends a resync toward a reset end, before and after its fix |
| `one_way_outage/` | the resend requests after a cut of one direction of the line, before and after its fix |
| `sched_core_reset/` | the scheduler against the C++ model at a core reset in the cycle after a grant |
| `client_stall/` | one client withholding R_RDY at both ends, the Link Reset that never completed, and the frame rule that fixed it |
| `ecc_power_on/` | the ECC report of `domain_resets` at power-on, seeds 1 to 10, and its cause |
| `placed_cases/` | the scenarios that place a last cell in the cell FIFO at a far reset, rows in the egress slice at a transmit reset, and interrupt bits 2 and 3, and the share window of `sched_deficit` |
| `routing_time/` | why router1 took up to two and a half hours a seed, where the overuse stays, and the fixes |
| `release_9a9c3f6/` | the release run of the fixes after release 1.0, which failed core_clk on its committed seed |
| `pnr_18b3928/` | place and route of the four seeds after the core_clk fixes that followed that run |
| `pnr_39659a1/` | place and route of the frame check's own copy of the egress row |
| `release_5eba692/` | the release run of the deadlock fix, the clamp at 6 and the drop in `DONE`, which missed core_clk on three seeds |
| `pnr_dae9d6f/` | place and route of each client's step formed before the frame check's pick |
| `pnr_df2a73d/` | place and route of link_control's next state formed for every check result |
| `equiv_link_control/` | the equivalence of link_control's refactors with `dae9d6f` |
| `pnr_e2cffbf/` | place and route of the entry register at link_control's input |
| `release_3c301ed/` | the release run of the entry register and its copies, cut off by a machine stop |
| `release_420e9f3/` | the release run of each client's own copy of the decode word, stopped after seed 1 missed `line_tx_clk` on the FIFO count |
| `release_67a0e76/` | the release run of the core_clk fixes: every clock met on all four seeds, `reset_short_pulse` over its drain window |
| `reset_drain/` | why the drain after the west reset in `reset_short_pulse` takes 1.5 ms on the 5 km line, and its window set from the scenario's load |
| `release_667e779/` | the release run of the login credit, the reset fixes and the per-client held-top guard, recorded as far as it went: seeds 1 to 3 meet every clock |
| `fresh_first_word/` | the first fresh resync word of a client built in the cycle its bundle turns fresh, before and after its fix |
| `release_3e6c8fd/` | the release run of the fresh-word and login-credit-at-delivery fixes: all four seeds meet every clock, committed seed by 0.056 ns; test list 87 passed, 1 failed (`link_outage_fifo_drain`, row F7) |
