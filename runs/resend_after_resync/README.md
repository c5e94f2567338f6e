# Resend request after the drop that ends a resync

A probe of the release run of `8c3bfb5` saw west ask for a resend after the
first cell that east sent on reaching `DONE`. We added a resend monitor to the
top-level testbench (`tests/top/scenarios_resend.svh`), which counts the
requests after each resync of each image and fails one that no lost cell
explains, and ran it on the RTL of the latest main commit, on release commit
`c850f6d` and with the fix.

## Cause

The requests come only after a reset of the far image. East, in `ACK`, takes
west's fresh acknowledge word, drops the frames west will never take, rewinds
to west's adopted `next` and reaches `DONE` in the same cycle. `client_enable`
rises one cycle after the rewind leaves `link_control`, but the rewind waits
in `ilish_top` for the decision edge, up to four cycles, and `frame_buffer`
holds `cell_avail` low only from then on. A decision sampled in between picks
the old cursor (the first unacknowledged frame, cell 0). Its epoch is the
current one, because east took west's epoch when it entered `ACK`, so west
takes the cell as a gap:

```
[479000 ns] ERROR west asks for a resend of client 0 25.622 us after east enabled it (resync 1), and no cell was lost; last tag frame 2 cell 0 epoch 4, expected frame 19 cell 0 epoch 4
```

After a line loss both ends rewind on entering `ACK`, one phase before the
enable, so `line_loss` and `line_return` show no request after their resyncs.

## Fix

`ilish_top` holds `client_enable` low toward the scheduler while a rewind of
that client waits for the decision edge. The C++ model takes `enable` from the
decision trace, so it needed no change.

## Runs

Every run is `tb_top +test=NAME +verilator+seed+1 +verilator+rand+reset+2`,
through `tests/top/run.sh` on the 200 ns line, or with `+full
+line_delay_ns=25000 +limit_us=20000` on the 5 km line. "Main" is the RTL of
commit `c8ba8f1`, "release" that of `c850f6d`, both with the new bench.

| Scenario | Line | RTL | Result | Requests after a resync (unexplained) |
|---|---|---|---|---|
| `line_loss` | 200 ns | main | PASS | 1 (0), in the noise outage after resync 1 |
| `reset_one_image` | 200 ns | main | PASS | 0 |
| `line_return` | 5 km | main | PASS | 0 |
| `reset_short_pulse` | 5 km | main | FAIL | 1 (1), resync 1 of east |
| `reset_short_pulse` | 5 km | fix | PASS | 0, with 8 east clients enabled by a drop |
| `resync_after_far_reset` | 200 ns | release | FAIL | 6 (1), 24 east clients enabled by a drop |
| `resync_after_far_reset` | 200 ns | fix | PASS | 4 (0), 24 east clients enabled by a drop |

`reset_one_image` met no stale cell in its eight drops. The phase decides it,
and on the 200 ns line east's first unacknowledged frame is often the adopted
`next` already, so a stale cell there is the right one.

With the fix, `tests/top/run.sh --no-build` of the line and link scenarios
of the CI list passed 18 of 18 (`line_loss`, `tag_errors`, `lost_last_frame`,
`resend_lost_again`, `reset_one_image`, `reset_twice`,
`reset_during_line_loss`, `reset_short_pulse`, `link_reset_outage` and the
nine link files of the CI list), with no unexplained request. `reset_twice`
and `reset_during_line_loss` also showed requests after a fresh drop (below).
`make lint` passes.

## The short-line case that remains

The four requests left with the fix, and five of the six on `c850f6d`, came
about 1.1 µs after east enabled the client, each on a tag one or more frames
past west's `next` (for example frame 91 where 90 was expected). West was
still fresh in `ACK` when east's first cells arrived, dropped them as a fresh
end must, and reached `DONE` on the next east word of the client, up to one
credit rotation (2.05 µs) later. The monitor counts these apart. They need a
round trip shorter than the rotation, so the 5 km line cannot show them. This
is review row F4, open.

## Not run

`line_return` on the 5 km line and `soak` were not run with the fix, and no
place and route was run with it, so the extra gate in front of the
scheduler's first stage has no timing figure. The counts of requests after a
fresh drop in the runs above were read from the monitor's per-request lines,
because the first builds did not keep their per-resync total. The final bench
reran `resync_after_far_reset` with the fix (PASS, the same four requests,
each counted after a fresh drop).
