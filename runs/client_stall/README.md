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

None was built. A grant rule on `quota_free` alone cannot avoid the state
without giving up credit, because a client can use all six credits it holds
after its far egress fills, and six frames stuck plus six fresh credits need
408 of 336 pages. What removes it is keeping the pages not yet sent, plus 34
for each credit held, within `336 - 34 x advertised` plus the far egress room
less one largest frame. That needs a count from `frame_buffer` of the pages
not yet on the line and the remote credit at every proxy, and by hand
arithmetic it leaves a client about two credits on the 5 km line, where most
of the far egress room is taken by rows on their way. The throughput cost of
that has not been measured.

| Run | Result |
|---|---|
| both ends, `c8ba8f1` tree, seed 1 | FAIL, 3 errors, links in OL2 30.8 µs after the Link Reset, 550 µs simulated |
| both ends, `c850f6d`, seed 1 | FAIL, the same three errors (an earlier wording of the first, which printed the bound as 30 us) |
| both ends, `c8ba8f1` tree, seed 2 | FAIL, the same three errors |
| east stalled alone (`+stall_ends=1`), seed 1 | PASS, link Active 9.5 µs after the Link Reset, 856 µs simulated |
| west stalled alone (`+stall_ends=2`), seed 1 | PASS, link Active 9.5 µs after the Link Reset, 856 µs simulated |

Not run: the full-length list on the 5 km line, where the queues fill the same
way but the far egress room at the stall also holds the rows on the line.
The one-end runs are not in the CI list.
