# Run I: the shared CRC check's remainders in flip-flops

`make pnr SEEDS="1 2"` (`--placer static`) on the working tree on top of
137124c, in which `frame_check` keeps each client's remainder in flip-flops
picked by the one-hot `row_valid` instead of a LUT RAM read through the encoded
client number. Its ports and the timing of `crc_good` are unchanged. Seeds 3
and 4 followed on the same netlist (`make pnr SEEDS=3` and `SEEDS=4`). The
baseline is `make pnr SEEDS=1` on 137124c itself, whose netlist gave exactly
run H's seed 1 figures. Seeds 2 to 4 were not rerun on 137124c, so their
baseline figures are run H's. `scripts/timing_report.py --committed-seed 1`
over the four seeds prints "PASS: 4 of 4 seeds meet every clock, committed
seed 1":

| Seed | Tree | core_clk | client_tx_clk | line_tx_clk | line_rx_clk | client_rx_clk, worst | Worst setup slack (ns) | Worst derived hold slack (ns) |
|---|---|---|---|---|---|---|---|---|
| 1 | 137124c | 91.96 | 120.60 | 148.39 | 145.62 | 137.21 | 0.237 | 0.342 |
| 1 | run I | 98.05 | 126.12 | 134.81 | 154.70 | 137.32 | 0.582 | 0.342 |
| 2 | run H | 98.82 | 125.23 | 169.81 | 135.08 | 131.89 | 0.597 | 0.342 |
| 2 | run I | 104.73 | 125.03 | 140.43 | 149.28 | 134.99 | 0.879 | 0.342 |
| 3 | run H | 103.61 | 123.98 | 143.95 | 150.01 | 135.63 | 1.053 | 0.342 |
| 3 | run I | 105.08 | 123.70 | 160.51 | 145.79 | 136.84 | 1.141 | 0.342 |
| 4 | run H | 98.03 | 127.00 | 157.53 | 143.02 | 135.23 | 0.910 | 0.342 |
| 4 | run I | 102.88 | 125.69 | 154.30 | 154.77 | 135.89 | 1.391 | 0.342 |

Figures in MHz against 90, 106.26, 125, 125 and 106.26. nextpnr reports no
hold violation on any seed, no allow-fail or allow-unconstrained option was
used, and every bitstream packed (about 1.47 MB each). `scripts/cdc_check.py`
on seed 1 passes all 280 groups.

| Resource | 137124c | Run I |
|---|---|---|
| LUT4 (logic, carry, RAM) | 50,322 (41,008, 8,444, 580) | 50,680 (41,368, 8,490, 548) |
| slice combinational cells | 53,584 | 53,988 |
| flip-flops | 32,742 | 32,998 |
| DPR16X4 LUT RAMs | 145 | 137 |
| DP16KD block RAMs | 144 | 144 |

## Cause

On 137124c the worst `core_clk` path ran from the row bus register through
the client number encoder to the read address of the remainder RAM, and back
through the CRC step to its write data. The RAM was placed 34 columns from the
register, so 9.04 ns of the 10.87 ns were routing:

```
routing 2.59  2.99  Net u_frame_check.client_LUT4_Z_D[3] (102,33) -> (68,20)
setup        10.87  Source u_frame_check.saved.0.5$DPRAM_COMB3.WD
```

## Fix

The eight remainders are now 256 flip-flops. The row's own `row_valid` bit
picks one with an AND-OR ahead of the state half of the step, and the same bit
enables the write back, so the encoder and the RAM are gone from the loop.
Out of context (`tests/unit/frame_check/ooc.sh`, 120 MHz, seed 1) the engine
went from 962 LUT4, 8 LUT RAMs and 32 flip-flops at 140.7 MHz to 1,117 LUT4 and
288 flip-flops at 137.2 MHz. The path there is one LUT deeper, but it no longer
depends on where a RAM is placed. `flow/ooc.sh` times only the loop through
the flip-flops (153.5 MHz), and it finds no `core_clk` path at all in the RAM
version. In the whole design the check no longer sets the limit on seed 1. On
seed 2 it does, at 9.55 ns, from the row bus flags:

```
routing 2.96        Net eg_wr_last[0] (100,35) -> (63,13)
setup         9.55  Source u_frame_check.saved_TRELLIS_FF_Q_223.M
```

## Where the margin is

Seed 1's worst `core_clk` path now runs from the scheduler's grant to the next
cell view of the frame buffer, 8.36 ns of its 10.20 ns in routing:

```
routing 1.66  2.06  Net grant_client[0] (46,81) -> (72,87)
routing 1.76  6.79  Net u_frame_buffer.n_cell_LUT4_Z_37_C[1] (81,91) -> (103,93)
setup        10.20  Source u_frame_buffer.n_view_LUT4_Z_30_D_LUT4_Z_A_TRELLIS_FF_Q_1.DI
```

The worst slack of seed 1 is now in `line_tx_clk`, which fell from 148.39 to
134.81 MHz with the new placement. Its path is the carry chain from the
transmit FIFO's write pointer to the framer's staging register (18 logic steps,
7.42 ns), which this run did not change. `client_tx_clk` rose from 120.60 to
126.12 MHz on seed 1. On seed 3 the worst `core_clk` path runs from the line
receive FIFO's read enable into `link_control` (9.52 ns), and on seed 4 from
the scheduler's grant into the frame buffer's grant entries (9.72 ns).

## Open points

Synthesis of the changed tree logged an ABC abort in its final `&mfs` step
(`Assertion 'Lit >= 0' failed`, return code 134). Yosys then used the mapping
that ABC wrote before `&mfs`, so the netlist is complete but lacks that step's
area recovery, and the LUT4 figures above include that loss. The flow does not
fail on the abort, and the synthesis of 137124c had none. The 23 more CCU2C
cells of the changed tree were not traced to a source. No placement picture was
made for this run.
