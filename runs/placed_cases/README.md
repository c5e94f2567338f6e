# Scenarios that place their cases on purpose

Run on Tue Dec 22 2026 from 17:30 to 19:15 UTC on the working tree on top of
`c8ba8f1`, with Verilator 5.046, two cores. The model was built with
`bash tests/top/run.sh --build`, each scenario was run with
`SEED=n bash tests/top/run.sh --no-build NAME`, and each plant by running the
binary with `+test=NAME +plant=PLANT +verilator+seed+1 +verilator+rand+reset+2`.
The long link file ran as `link_sched_deficit` with `+limit_us=8000`.

## Results

| Scenario | Seed 1 | Seed 2 | Planted fault or broken input (seed 1) |
|---|---|---|---|
| `far_reset_last_cell` | pass, 5 frames left after the hold, 3 of them from the cell FIFO, round 1 | pass, 2 frames, 1 from the cell FIFO, round 1 | `running_top`: fails, all 5 frames lost |
| `client_tx_reset_slice` | pass, lost by west client: 0 0 0 0 1 1 1 1 | pass, same | `slice_reset`: fails, clients 0 to 3 lose one frame each |
| `irq_bits_2_3` | fail (known issue 19) | fail (known issue 19) | `irq_stuck`: fails, "east host_irq_n is 0 after bit 2 was cleared" |
| `link_sched_deficit` | pass, rows 924 and 1,800, ratio 0.5133 | pass, rows 924 and 1,800, ratio 0.5133 | ratio 1:1 in a copy of the file: fails |

The T1 scenario's monitor excused no tag on either seed. Every frame whose
last cell left east after the resync of the new west life reached `line_tx`
arrived. With `use_held` forced low, as before the T1 fix, the same seed
gives:

```
[212000 ns] ERROR frame 40000017 of east client 4 left after the far reset reached line_tx from the cell FIFO, and never arrived
[212000 ns] ERROR frame 50000017 of east client 5 left after the far reset reached line_tx from the cell FIFO, and never arrived
```

In `client_tx_reset_slice` all four idle west transmitters held a row in
their slice at the reset, and each busy one lost only the frame it was
sending. The plant clears the idle slices at the reset, as the transmit reset
did before the C2 fix, and each idle client then loses a frame.

## irq_bits_2_3

Bits 2 and 3 behave as `doc/interface.rst` gives them on both seeds. The pin
falls in the cycle of each event, the bit reads back set, and a write of 1
clears it and raises the pin. The run then fails on later ECC events:

```
[151000 ns] east store read of client 3 frame 1 uncorrectable
[151000 ns] east host_irq_n low 0 ns after the uncorrectable ECC error
[411000 ns] east host_irq_n low 0 ns after the buffer overflow
[465000 ns] east client 5 sent 4 frames beyond its credit, 1 refused
[680000 ns] east store read of client 5 frame 10 uncorrectable
[680000 ns] ERROR east frame buffer reports an ECC error, and no store error was injected
[744000 ns] ERROR east host_irq_n is 0 at the end, with bits 2 and 3 clear
```

Frame 10 of client 5 is the one that the buffer refused for want of a page.
Its uncorrectable reads (15 at seed 1, 6 at seed 2) come about 210 µs after
the line returns and set bit 2 again. The cause is not traced (README, known issue 19), and the
scenario is listed in `tests/known_misses.txt`.

A first version of the scenario cleared bit 3 after the first refusal and saw
it set again by two later ones, so the bit is now cleared only after the
client has sent all its frames. It also ran into the default time limit of
1,000 µs and into a drain that never ended, because an excused frame leaves
the scoreboard only when a later frame of its client arrives. The run script
now gives it 3,000 µs, and each of the two clients sends one more frame.

## sched_deficit

The share window now opens at the first grant to client 0 or 1 after both
images have receive lock again, here 2.4 µs after the lock at 396 µs (case
time), and lasts 225 µs. On the tree before the wider drain the case failed
at seed 1 with "traffic did not drain in 1500 us: 38 frames owed", frames 50
to 59 of east client 0 still on their way, so a link file without a credit
check now gets 2,500 µs to drain. Both seeds then pass, finishing at 1,906 µs.
Not run: the five long link files other than `sched_deficit`, the full list
and the coverage build.

## After the frame buffer fix

The uncorrectable reads came from the refused frame's cells past its stored
pages, which followed a link never written (review row F5). With the fix,
`irq_bits_2_3` passes at seeds 1 and 2 with one ECC event, the injected one,
and still fails on `c850f6d` (15 and 7 errors). It has left the known misses.
