# Routing time of the full-size design

router1 needed 85 to 147 minutes a seed in the release run of `c850f6d`, and
a later clean-clone release run of `af8766b` (same RTL) routed seeds 1, 2 and
4 in 5,333, 8,113 and 7,682 s but stopped seed 3 at the 10,800 s limit with
13,202 arcs left. We looked for the cause in three ways: router2's congestion
maps on one placement, the cells placed in the congested region, and router1
on the same RTL with and without the rest of the release beside it.

## Where the overuse stays

`nextpnr-ecp5 --router router2 --router2-heatmap` on the netlist of `c8ba8f1`,
seed 1 of the static placer, overused 73,258 wires in its first iteration,
1,731 at iteration 20 and then climbed again (3,965 at iteration 43), as on
`8c3bfb5` before. At iteration 20, 47% of the overused wires (1,620 of 3,477)
lie in one 16 x 16 tile block, x 64 to 79 and y 32 to 47, and 2,450 in the
surrounding block x 48 to 95, y 16 to 63:

| x \ y | 0 | 16 | 32 | 48 | 64 | 80 |
|---|---|---|---|---|---|---|
| 48 | 4 | 42 | 182 | 78 | 4 | 0 |
| 64 | 10 | 442 | 1,620 | 377 | 46 | 2 |
| 80 | 4 | 28 | 158 | 30 | 42 | 14 |
| 112 | 0 | 2 | 0 | 0 | 144 | 16 |

The nets with the most overused wires were the frame buffer's row select
`a_client[0]` to `[2]` (47 to 64 each), the assemblers' `move_now` loads (13
to 24 each), `ptr_rst` (25) and the store's `write_row`. Short wires carry
the load: about 100,000 of the H02 and of the V02 wires are in use, half of
each. Of the 8,911 logic cells placed in x 56 to 79, y 16 to 55, 2,558 are
the frame buffer's row assemblers, 1,280 the shared frame check, 963 the
scheduler, 952 the rest of the frame buffer's write side and 764 its store.

## router1 with and without the release beside it

| RTL | Where run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `c850f6d` | release run, every stage at full priority | 5,074 s to 8,799 s over the four seeds | | | |
| `c850f6d` | this machine, beside the simulations of other work (load about 14, then idle) | 2,306 s | | 4,570 s | |
| `c8ba8f1` | this machine, load about 14 | 1,414 s | 1,264 s | 2,146 s | 3,789 s |
| `9a9c3f6` | clean-clone release run, simulations under `nice -n 15` | 1,906 s | 2,043 s | 2,752 s | 588 s |

On the same RTL and placement settings, seed 3 of `c850f6d` routed in
about half the release run's time once the machine was not oversubscribed,
so most of the spread came from the release itself: the test list five jobs
wide, the full-length runs four jobs wide, the netlist smoke and the size run
beside four single-core nextpnr runs on 15 cores. `c8ba8f1`, which moves the
lost flag of each client clock to a flop beside its port, routed faster again
on every seed.

## Fixes, in one run

* `make release` runs every simulation stage under `nice -n 15`, so the four
  nextpnr runs keep their cores.
* The frame buffer's row select has four copies, each driving a quarter of
  the 8-way row mux (`rtl/frame_buffer.sv`).
* `flow/synth.tcl` gives keep to every flop that drives a wire marked keep.
  opt_merge ignores the attribute on wires, so the row select copies and the
  store's three cluster copies of its write and read registers had been
  merged back into one each, and placed between the clusters.

The release run of `9a9c3f6` carried all three and routed every seed within
46 minutes, against the target of 90 minutes beside the other stages.

## Not done

No floorplan region constrains the frame buffer (nextpnr 0.11 skips them), and
the static placer has no density setting, so the congested block is only
thinned, not moved. router2 still diverges on this design.
