# Resend requests after a one-way line outage

The long link file `sched_deficit` failed in the release run of `9a9c3f6` with
8 resend requests that the resend monitor could not explain, after its 300 µs
cut of the line from B. We wrote two short link files that cut one direction
in mid-traffic, ran them on `39659a1` and with the fix, and then ran the line,
reset and link scenarios of the CI list, the five long link files, the
link_control unit test and the Murphi models with the fix.

## Cause

When only the line from B is cut, A loses lock, drops its own partial frames
and sends request words. B still receives A and takes those words in `DONE`.
It went to `REQ` but kept its partial frames, so after the resync, when A
rewound to B's `rx_next` and sent each frame again from cell 0, B expected the
next cell and asked for a resend:

```
[255000 ns] ERROR west asks for a resend of client 0 0.828 us after east enabled it (resync 1), and no cell was lost; last tag frame 1 cell 0 epoch 4, expected frame 1 cell 9 epoch 4
[256000 ns] ERROR west asks for a resend of client 1 0.984 us after east enabled it (resync 1), and no cell was lost; last tag frame 1 cell 0 epoch 4, expected frame 1 cell 9 epoch 4
[336000 ns] east resync 1, every client enabled at 256.782 us: 4 resend requests by west within 40 us of each client's enable, 0 after a fresh drop, 4 unexplained
```

## Fix

A request word heard in `DONE` abandons the partial frame and sets the expected
cell to 0 in `link_control`, as a line loss does (review row F6). A request
word in `ACK` is still ignored. The link model follows the same rule.

## Runs

Every top-level run is `tests/top/run.sh --no-build NAME` on the 200 ns line,
seed 1, with `TEST_TIMEOUT=5400` for the long files.

| Run | `39659a1` | With the fix |
|---|---|---|
| `link_outage_from_b` | FAIL, 4 unexplained requests (west, clients 0 to 3) | PASS, 0 |
| `link_outage_from_a` | FAIL, 4 unexplained requests (east, clients 4 to 7) | PASS, 0 |
| `link_sched_deficit` | FAIL, 8 unexplained (release run of `9a9c3f6`) | PASS, 0, ratio 0.5116 |
| `unit:link_control` | 93 passed, 2 failed (the two new checks) | 95 passed, 0 failed |

With the fix these passed as well: `line_loss`, `reset_during_line_loss`,
`link_reset_outage`, `domain_resets`, `reset_twice`, `tag_errors`,
`resync_after_far_reset`, `far_reset_last_cell`, the nine other link files
of the CI list, and the long files `ack_freed`, `both_fresh_freed`,
`stale_rebase` and `reset_replay`. `make -C model/murphi` passed (see
`runs/model/`).

In `link_outage_from_b` with the fix, west made one resend request while east
was not yet enabled again, which the monitor counts apart and does not fail.
It is most likely a cell of the dropped frame that left east's cell FIFO after
east's first request word. Such a request costs nothing, because east rewinds
anyway, but it was not traced.

A probe build that printed every far request word, and every resync word
applied in `REQ`, meeting a partial frame found them only in `DONE` in
eleven runs: both new files, `line_loss`, `reset_during_line_loss`,
`link_reset_outage`, `tag_errors`, `link_readopt_down`,
`link_fresh_during_ack`, `link_ack_freed`, and two throwaway files with 33
and 64-word frames from eight clients of A and a 40 µs cut of the line from B.

## Not run

The full list on the 5 km line, the rest of the CI list, the plants, the
coverage build and place and route were not run with the fix. No test makes a
far request meet a partial frame in `ACK`.
