# Size by unit

The size table in `doc/size.rst` needs a count for each unit, but
`flow/synth.tcl` synthesizes the design flat. We first split the flat netlist
by cell name, the way the placement picture colours it, and then ran the same
synthesis with every unit instance kept (`flow/size.tcl`). Both runs are of
commit 137124c, whose RTL is that of 74ae739.

## Cell names do not give the size

In the flat netlist a cell takes the unit whose instance path begins its
name, and a cell named after a top-level net takes the unit most of its nets
name. Every cell got a unit that way, but many got the wrong one. Flip-flops
and carry cells keep the RTL file in their `src` attribute, and the scheduler's
share held 1,498 flip-flops and 835 CCU2C from `rtl/host_regs.sv`. Synthesis
had built their names from a chain of connected cells that starts at a
scheduler net (`u_scheduler.sent_next_CCU2C_S0_...` and
`u_scheduler.quantum_now_LUT4_Z_..._TRELLIS_FF_Q`).

| Unit | LUTs by cell name (flat) | LUTs kept | Estimate |
|---|---|---|---|
| scheduler | 7,658 | 1,977 | 3,200 |
| host registers | 973 | 7,451 | 3,400 |
| frame buffer | 9,859 | 9,951 | 4,500 |
| register slices (16) | 5,365 | 1,520 | -- |

LUTs are LUT4 plus two for each CCU2C. The cell-name split stays good enough
for a picture, but not for a size table, so the table now comes from the kept
run only.

## Kept run

`ILISH_RTL="$(make -s rtl-list)" yosys -q -l build/size/size.log -c
flow/size.tcl` took about 8 minutes and exited 0. Its totals against the flat
run of the same RTL:

| Run | LUT4 | CCU2C | LUT RAM | FF | EBR |
|---|---|---|---|---|---|
| kept at unit boundaries | 41,927 | 4,303 | 145 | 33,181 | 145 |
| flat (`flow/synth.tcl`) | 41,008 | 4,222 | 145 | 32,742 | 144 |

`scripts/size_table.py` then printed "3 passed, 0 failed" and wrote
`doc/size.rst`. Its checks were seen to fail on bad inputs: with no reasons
written it listed all eight units that are further than 25% from their
estimate, with the scheduler module taken out of `stat.json` it reported
"scheduler: 0 instances kept, expected 1" and units that no longer add up,
and with one count changed in a copy of the document `--check` failed.
