# One client stalled at both ends

Run on Tue Dec 22 2026 with Verilator 5.046 on the working tree on top of
`c8ba8f1`, and on release commit `c850f6d` with the same testbench files. The
scenario ran as `bash tests/top/run.sh client_stall_both_ends` (200 ns line,
seed 1 unless a row says otherwise). The runs with one end stalled used the
same build, as
`build/top/obj/tb_top +test=client_stall_both_ends +verilator+seed+1 +verilator+rand+reset+2 +limit_us=1500 +stall_ends=N`.

## What we saw

Client 3 at both images sends 24 largest frames (2,140 bytes) and withholds
every R_RDY. Both queues were full 400 µs later, and both links stayed in OL2
after both clients started a Link Reset:

    [519000 ns] client 3 queues full 400 us after the stall began (east: link PS_ACTIVE, lr_allow 0, 30 free quota pages, 0 rows of remote credit, held 0; west: ...same)
    [550000 ns] ERROR client 3 links not Active 30.8 us after the Link Reset (east: link PS_OL2, lr_allow 0, 30 free quota pages, 0 rows of remote credit, held 0; west: ...same)
    [550000 ns] ERROR 12 frames from east client 3 never arrived, first id 30000009 (535 words, sent at 282554 ns)
    [550000 ns] ERROR 12 frames from west client 3 never arrived, first id b0000009 (535 words, sent at 282558 ns)

## Cause

Each image sends its client 8 frames on the client's BB_Credit. The next
frames fill the egress buffer toward it, three whole frames and part of a
fourth (512 rows), so remote credit at the far image falls to 0. The far proxy
keeps granting while `quota_free >= (held + 1) x 34`, so its queue grows to
nine frames (306 pages) and stops with 30 free pages and `held` at 0. The 12
frames each way that never arrived are these nine and the three in the far
egress buffer.

`lr_allow` needs `6 x 34 = 204` free pages, so six frames must leave each
queue. They can leave only into the far egress buffer, which is full and
empties only once the other link is Active, and that link waits for its own
`lr_allow` in the same way. Nothing in either image can change the state
after this point: no grant, no send, no free.

With the client stalled at one end only, its far queue fills the same way, but
the stalled client's own queue is empty, so its `lr_allow` is high and its
link comes back at once. Its egress buffer then empties and the far queue
drains behind it.

## Fix

A rule on `quota_free` alone cannot avoid the state without giving up
credit, because a client can use all six credits it holds after its far
egress fills, and six frames stuck plus six fresh credits need 408 of 336
pages. We count in frames instead. A grant now also needs
`held + unsent + 1 <= (9 - advertised) + fit`, where `unsent` is the client's
frames in `frame_buffer` not yet sent in full and `fit` is
`floor(credit / 134)` of the scheduler's remote credit of the client. Behind a
full far egress at most `9 - advertised` frames then stay queued, three at the
default of 6, which leaves 234 free pages against the 204 that `lr_allow`
needs. `frame_buffer` keeps the count (up at an SOF, down a cycle after the
grant of a last cell, recounted at a rewind) and checks it against its cursors
every cycle, and the scheduler registers `fit` for each client.

The same arithmetic bounds `ADVERTISED`. After a line outage in which each
client at both ends sent a full set of largest frames, three fit each far
egress and the rest stay, which leaves enough pages for `lr_allow` up to 6
credits only (at 7: 200 free pages against 238). The credits come from the
link initialization, so no grant rule helps, and a write of 7 to 15 now
stores 6. An earlier try of the frame rule with the clamp at 9 failed
`advertised_clamp`, because at 7 to 9 credits an idle client gets back only
`12 - ADVERTISED` of them.

With the rule, seed 1:

    [413000 ns] client 3 queues full 294 us after the stall began (east: link PS_ACTIVE, lr_allow 1, 234 free quota pages, 0 rows of remote credit, held 0; west: ...same)
    [414000 ns] client 3 links Active 1.0 us after the Link Reset
    PASS client_stall_both_ends (0 errors, 742 us simulated)

| Run | Before (`39659a1`) | After |
|---|---|---|
| `client_stall_both_ends`, seed 1 | FAIL, queues at 9 frames and 30 free pages, links in OL2 30.8 µs after the Link Resets, 12 frames each way not delivered | PASS, queues at 3 frames and 234 free pages, links Active 1.0 µs after the Link Resets, 742 µs simulated |
| `client_stall_both_ends`, seeds 2 and 3 | not rerun (seed 2 failed the same way on `c8ba8f1`) | PASS, the same figures |
| `outage_at_clamp` (7 written), seed 1 | FAIL, `ADVERTISED` reads 7, each client sends 7 frames, links in OL2 300 µs after the line returned with 200 free pages and `lr_allow` low | PASS, 6 frames each end, links Active 97.0 µs after the line returned, every frame delivered once |
| `advertised_clamp` (15 written), seed 1 | FAIL, `ADVERTISED` reads 9, logins carry BB_Credit 9 | PASS |
| `unit_credit_proxy` (new test on the `39659a1` proxy with the two inputs unused) | 47 passed, 9 failed: the stalled far end ends with 9 frames queued and 30 free pages | 56 passed on each of seeds 1 to 3 |

The first scenario's "full" test changed with the rule: it now waits until the
client holds no credit, its remote credit is below one largest frame and no
grant has come for 20 µs, where it used to wait for fewer than 34 free pages,
a state that the rule no longer reaches.

Not run: a client that stalls again at both ends right after each Link Reset.
A link initialization loads `held` without the rule, so by hand such a client
with a far BB_Credit too small to empty the far egress deadlocks again.

The one-end runs (`+stall_ends=1` and `2`, seed 1) pass with the rule, each
link Active 13.5 µs after its Link Reset where it took 9.5 µs before. They
and the first three rows above ran on an earlier form of the count in
`frame_buffer` (the same rule, with the SOF and the close of an empty frame
inside its adder), and the scenarios of the last two rows and
`client_stall_both_ends` on seeds 1 to 3 ran again on the final form with the
same figures.
