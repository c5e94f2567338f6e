# ECC report at power-on in `domain_resets`

The scheduler run of `runs/sched_core_reset/` saw one ECC report that was left
unexplained: at seed 2, `domain_resets` printed
`[2000 ns] ERROR west frame buffer reports an ECC error, and no store error was injected`,
long before any traffic. That run was on a working tree on top of `da4574b`.
We ran the scenario again on the current tree and on an export of the old one.

## Runs

On commit `c8ba8f1` (Verilator 5.046, model built once with
`bash tests/top/run.sh --build`), each seed with its own log folder:

    SEED=n bash tests/top/run.sh --no-build domain_resets      # n = 1 to 10

| Seed | ECC error lines | ECC events (east, west) | Result | Wall time |
|---|---|---|---|---|
| 1 | 0 | 0, 0 | PASS, 333 µs simulated | 137 s |
| 2 | 0 | 0, 0 | PASS, 329 µs | 141 s |
| 3 | 0 | 0, 0 | PASS, 318 µs | 137 s |
| 4 | 0 | 0, 0 | PASS, 329 µs | 147 s |
| 5 | 0 | 0, 0 | PASS, 319 µs | 134 s |
| 6 | 0 | 0, 0 | PASS, 328 µs | 139 s |
| 7 | 0 | 0, 0 | PASS, 325 µs | 152 s |
| 8 | 0 | 0, 0 | PASS, 331 µs | 148 s |
| 9 | 0 | 0, 0 | PASS, 319 µs | 143 s |
| 10 | 0 | 0, 0 | PASS, 321 µs | 153 s |

The "ECC events" figures are the testbench's end-of-test count of
`ecc_corrected` and `ecc_uncorrectable` cycles. The old tree was exported from
`da4574b` with the scheduler change of `cf195ce` applied, as in the earlier
run, and its scenario binary was run for the first 5 µs only
(`+test=domain_resets +verilator+seed+n +verilator+rand+reset+2 +limit_us=5`).
Seed 2 reported the error again, and seeds 1 and 3 to 10 did not.

## Cause

The report came from the first core clock edge, not from a read of the store.
The core clock does not run until the PLL model has seen 64 steady reference
cycles (2.56 µs), and the log prints whole microseconds.

In Verilator an asynchronous reset acts only at a rising edge of its input.
On the old tree `sync_reset` had no start-up modelling, so each synchronizer
started at its random value. At seed 2 the output of the core reset
synchronizer in `clock_reset` happened to start at 1, so the per-unit copies
in `ilish_top` (`core_rst` and `core_rst_buffer` among them) never saw a
rising edge and kept their own start value of 0. The event flops of
`frame_buffer` were therefore never reset either. A probe added to the old
bench at 1 ns printed:

    [1] probe: west core_rst 0 buffer 0 root 1 ptr_rst 1 ecc 0 1

`ecc_uncorrectable` had started at 1. At the first core clock edge the
testbench's internal check sampled `core_rst` low and `ecc_uncorrectable` high
and counted an ECC event. At the same edge the synchronizers took their reset
branch, because the reset input was high, and the image was reset from then on.
The device is not affected, since configuration holds every flop at its reset
value.

## Fix

Commit `c950ccf` already models the device's level reset in `sync_reset`
under Verilator: the stages start released and take a reset input that is
already high 1 ps later, so every load sees an edge. It came after the tree of
the earlier run, and the README's note blamed the frame buffer change instead.

| Tree | Seeds | ECC reports |
|---|---|---|
| `da4574b` with the scheduler change, no level reset modelling | 1 to 10, first 5 µs | 1 (seed 2, west, at the first core clock edge) |
| `c8ba8f1` | 1 to 10, whole scenario | 0, every seed passes |

We did not rebuild the old tree with only the `sync_reset` change. Any change
to the RTL moves the random start values, so such a run could not separate the
cause from the shuffle. The probe above shows the cause directly.
