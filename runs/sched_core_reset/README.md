# Scheduler against the model at a core reset

Run on Mon Dec 21 2026 from 21:50 to 22:20 UTC on the working tree on top of
da4574b, with Verilator 5.046. The top-level scenario was built with
`bash tests/top/run.sh --build` and run with
`SEED=n bash tests/top/run.sh --no-build domain_resets`.

## Cause

At seed 1 `domain_resets` failed in the west scheduler check at the first
decision after the west core reset:

    [284000 ns] ERROR west scheduler differs from the model at decision 5885: client 2 credit 454, model 462
    [284000 ns] ERROR west scheduler differs from the model at decision 5885: grant to client 2 with 445 rows after, model 2 with 437

The 8 rows are one small cell of client 2. We added a probe to the bench at
the rising edge of the west `core_rst` and saw the reset arrive right after the
decision edge, with the phase at 3, `grant_valid` still high, `sent[2]` at 437
and the model's count at 429. The scheduler had added the cell's rows to
`sent` at the decision edge. The reset then cleared `grant_valid` before
`frame_buffer` took the grant, and the decision trace with it, so the model
never made that decision. Because `sent` outlives a core reset, the RTL's
credit for client 2 stayed 8 rows below the model's. The soft reset bit is
registered on `core_clk`, so the reset can start after any of the four edges
of a decision, and the seed decides which. Only the edge right after the
decision shows the fault.

## Fix

`sent` now takes `grant_rows_after` at the edge where `grant_valid` passes the
grant to `frame_buffer`, one cycle after the decision. The next decision
samples credit one cycle after that, so every decision sees the same credit as
before. A grant that a core reset clears is now lost on both sides and its
rows are never counted. The rule is the row "A grant and a core reset" in the
interface document's table of meeting requests. The scheduler unit testbench
now checks `sent` against the model in every cycle and asserts a core reset
in the cycle of a grant and in the cycle after.

| Run | Before | After |
|---|---|---|
| `domain_resets`, seed 1 (with the probe) | 17 errors, 2 of them the scheduler check | 15 errors, none from the scheduler check |
| `domain_resets`, seed 2 | not run | 10 errors, none from the scheduler check |
| `domain_resets`, seed 3 | not run | 27 errors, none from the scheduler check |
| `unit_scheduler`, seed 1 (new testbench) | 22 passed, 2 failed | 24 passed, 0 failed |
| `unit_scheduler`, seeds 1 to 3 | not run | 72 passed, 0 failed |
| `cpp_model` | not run | 861 passed, 0 failed |
| scheduler alone, Yosys `synth_ecp5` | 1,573 LUT4, 1,159 FF | 1,576 LUT4, 1,159 FF |

Every other error in these runs comes from the row-read check of frames
already freed at east during the west core reset, except one at seed 2, an ECC
report by the west frame buffer at 2 us, long before the first grant. Neither
involves the scheduler, and neither was looked into here. The four-state run,
synthesis of the whole image and place and route were not run.
