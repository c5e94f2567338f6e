# Netlist smoke

`tests/top/netlist/run.sh` runs `smoke` (four frames per client) with both
images as the netlist that `make synth` writes, with the Yosys ECP5 cell
library and our models in `rtl/sim`. The synthesis is that of the RTL of
commit `137124c` (41,008 LUT4, 32,742 TRELLIS_FF, 144 DP16KD, 145
TRELLIS_DPR16X4).

## Cause of the earlier failure

The earlier run saw every east client get an R_RDY with no frame outstanding
at link initialization, no login complete, and the east quota and credit read
as 0 at the end. The netlist was right and its simulation was wrong, in two
places.

- Yosys 0.69 declares DP16KD in `cells_sim_ecp5.v` as a black box with no
  behaviour, and the run script took the library's module for every cell the
  library names. Every block RAM of the netlist (client crossing FIFOs, egress
  buffers, the frame buffer's rows, descriptors and links, the line FIFOs and
  the trace) therefore had undriven outputs in Verilator. In the block RAM check
  the black box read back constants (an 18-bit RAM gave `00100` at every read).
- The end-of-test credit check used the testbench's peek macro, which gives a
  constant 0 when the netlist is built with `TB_NO_PEEK`, so it would have
  reported credit and quota of 0 for both images on any netlist. The run script
  prints only the first five errors.

Start values and resets were not the cause. The library's `TRELLIS_FF` starts
every flop at its set or reset value, as configuration does in the device.

## Fix

The run script leaves the library's black boxes out of its copy of the library,
and our DP16KD model (`rtl/sim/DP16KD.sv`) stands in for it. The model is
checked against the RTL it was synthesized from by
`tests/top/netlist/ram_check.sh` in each block RAM form of the image (36-bit
write and read ports with byte enables and an output reset, true dual ports of
9, 18 and 4 bits). Under `TB_NO_PEEK` the credit check reads the remote credit,
held credit and free quota registers over SPI.

## Results

| Run | Build | Simulation | Result |
|---|---|---|---|
| before, library black box, figures from the peek macro | about 23 min | about 4.5 min | FAIL, links up with spurious R_RDY, no login |
| `run.sh` | 1,852 s | 696 s, 680 µs simulated | PASS smoke, 0 errors, 40 frames each way |
| `run.sh --plant`, objects of the clean build reused | 1,577 s | 775 s, 965 µs simulated | FAIL smoke as it must, 13 errors |
| `ram_check.sh` | | 20 ms simulated | 3,469,925 comparisons, 0 differ |
| `ram_check.sh`, byte enables of the model rotated | | | 3,420,819 of 3,469,925 differ, fails |
| `ram_check.sh`, read-before-write of port B dropped | | | 1,679,391 of 3,469,925 differ, fails |

Lines from the planted run, two data inputs of client 3's first egress RAM
swapped:

```
[93000 ns] ERROR west client 3 received a frame with a bad CRC (36 words: 22fffffd 00010003 ...)
[97000 ns] ERROR east client 3 received a frame with a bad CRC (36 words: 23fffffd 0001000b ...)
[400000 ns] ERROR traffic did not drain in 300 us: 10 frames owed
[965000 ns] ERROR 5 frames from east client 3 never arrived, first id 30000000
FAIL smoke (13 errors, 965 us simulated)
```

Lines from the passing run:

```
[86000 ns] all links Active after 84 us
[680000 ns] east to west: 40 frames, 7060 bytes delivered, 0 lost where a reset allows it, 0 held for a stopped client
[680000 ns] west to east: 40 frames, 6808 bytes delivered, 0 lost where a reset allows it, 0 held for a stopped client
PASS smoke (0 errors, 680 us simulated)
```

The builds ran on two cores of a shared machine. Most of the 680 µs is the
48 register reads of the credit check at about 10 µs each.

## Not checked

The netlist runs only `smoke`, without the reference model comparisons. The
DP16KD model is checked against what Yosys assumes of the cell, not against
the device, and a read and a write of one address at the same edge on the two
ports give the old data, which the device does not promise.
