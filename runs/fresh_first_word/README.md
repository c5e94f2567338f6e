# First fresh resync word after a core reset

Run on Thu Dec 24 2026 with Verilator 5.046, on
`0ae4ff3` (the two tests on `59d6c7a`) and on `d973714` (the same tests
merged with the framer change `55fbdab`). The unit bench was run with
`bash scripts/seeds.sh tests/unit/line/run.sh`, and the scenario with
`bash tests/top/run.sh --build` and then
`SEED=n bash tests/top/run.sh --no-build core_reset_fresh_word`.

## Cause

A resync word carries `track_newest` as `tx_seq`, and while the client is
fresh `track_newest` takes the bundle's `tx_seq` at each edge. In the one line
cycle in which the bundle first shows fresh, a credit word built for that
client therefore has `fresh` set and the old life's `top - 1`. The far end
sees a new far life, adopts `next` from that word, and drops the new life's
first frames because their sequence is not `next`. It happens when the
bundle's change meets the client's credit slot, one line cycle in 256 per
client and core reset, so both tests place it there.

`tb_line_fresh` drives the framer's `credit_info` directly. Every client
turns fresh after a life whose last tags have left, and the change is swept
over all 256 cycles of the rotation, first with `tx_seq` 1023 and then with
other values. Its decoder checks every fresh credit word against the bundle
version that the word shows. `core_reset_fresh_word` resets the west core by
the host with top 2 for west client 1, holds west `line_tx`'s bundle until
the framer builds client 1's word (148 ns past the crossing's own load on
seeds 1 to 3) and then sends frames A, B and C from that client.

Before the change, every seed gave one bad word per client and sweep:

    FAIL every fresh credit word carries the tx_seq of the bundle version it shows: client 1 at phase 63 (0 cycles after its slot): fresh request word with tx_seq 0, bundle 1023, so the far end adopts next 1 and drops the new life's frames from 0

and the scenario failed with the reported case:

    [141000 ns] ERROR east asks for a resend of client 1 0.846 us after west enabled it (resync 1), and no cell was lost; last tag frame 0 cell 0 epoch 4, expected frame 2 cell 0 epoch 4
    [147000 ns] ERROR east client 1 received frame 90000004 before id 90000002 (57 words, sent at 136637 ns), which is lost or reordered
    [147000 ns] ERROR west's first fresh credit word of client 1 after the core reset carried tx_seq 1, not 1023
    [147000 ns] ERROR frame A (90000002) of west client 1, sent 0.6 us after the core reset, never reached east

## Fix

`55fbdab` makes the word take `tx_seq` straight from the bundle while the
bundle shows fresh, and `track_newest` from the edge after.

| Run | Before (`0ae4ff3`) | After (`d973714`) |
|---|---|---|
| `unit_line`, seeds 1 to 3 | 75 passed, 3 failed (16 of 4,792 fresh words wrong each seed) | 78 passed, 0 failed |
| `core_reset_fresh_word`, seeds 1 to 3 | 6 errors each, A and B lost | pass, 90 to 100 s each |
| `core_reset_queued_grants`, `far_reset_last_cell`, seed 1 | pass | pass |
| `smoke`, seed 1 | pass | not run |

The rest of the CI list, the full list and the netlist run were not run on
either commit.
