# Protocol model run

Run on Mon Dec 21 2026 from 14:38 to 15:00 UTC with
`make -k model BUILD=../../build/model_rules/run2` on the working tree on top of
3a6350d22cc2b7700b350ff9d81a8053f45f7901 (the two commits made during the run,
7980479 and 83152e2, change nothing under model/), with rumur v2025.02.02-1
(Debian package), C compiled by check.sh with `cc -O2 -mcx16` (gcc 12.4.0), two
verifier threads, one configuration at a time, on a machine shared with other
jobs (load about 12). Every configuration that must pass passed, every
counterexample configuration showed its fault, and make exited with status 0.
The whole run took 22 min.

| Configuration | States | Time | Result |
|---|---|---|---|
| link | 4,620,270 | 153 s | pass |
| link_deep | 460,595 | 20 s | pass |
| link_deep_down | 3,479,765 | 130 s | pass |
| link_reset | 1,105,393 | 28 s | pass |
| link_reset_sender_down | 173,565 | 4 s | pass |
| link_reset_receiver_down | 11,857,147 | 126 s | pass (no progress check) |
| link_reset_image | 620,896 | 17 s | pass |
| link_reset_twice | 2,161,036 | 58 s | pass |
| link_reset_twice_fault | 2,733,475 | 78 s | pass |
| link_reset_mixed | 4,637,239 | 129 s | pass |
| link_reset_twice_down | 1,335,359 | 39 s | pass |
| link_reset_sender_twice_down | 496,611 | 5 s | pass (no progress check) |
| sched | 4,698,544 | 32 s | pass |
| sched_uncapped | 14,429,167 | 108 s | pass |
| sched_rewind_at_grant | 6,474,912 | 50 s | pass |
| cx_stale_rebase | 4,028 | 0 s | fault shown |
| cx_resent_frame_lost | 1,239 | 0 s | fault shown |
| cx_fresh_stale_word | 53 | 0 s | fault shown |
| cx_reset_replay | 17,017 | 0 s | fault shown |
| cx_second_reset | 27,845 | 0 s | fault shown |
| cx_fresh_echo | 2,102,302 | 61 s | fault shown |
| cx_both_fresh_freed | 338,876 | 3 s | fault shown |
| cx_ack_freed | 2,508,414 | 25 s | fault shown |
| cx_image_twice | 4,197 | 0 s | fault shown |
| cx_sched_three_cycles | 271 | 0 s | fault shown |
| cx_sched_deficit | 3,049 | 0 s | fault shown |
| cx_sched_carry | 324,941 | 1 s | fault shown |
| cx_sched_rewind | 245 | 0 s | fault shown |

```
link_reset_mixed: pass, 4637239 states, 15661398 rules fired, 129 s
cx_reset_replay: counterexample found as expected (frame committed twice), 17017 states, 50323 rules fired, 0 s
cx_fresh_echo: counterexample found as expected (liveness property .* violated), 2102302 states, 6969937 rules fired, 61 s
cx_ack_freed: counterexample found as expected (egress buffer overflow), 2508414 states, 8149182 rules fired, 25 s
```

The scheduler configurations pass with the rule now in the specification, so
the carried deficit and the rewind under a decision are no longer open. The
state counts of failing configurations change from run to run with the order in
which the threads reach the error.

## At most once through resets

The specification let a reset image receive again frames it had already
delivered, because the far sender rewound to its first unacknowledged frame
and the fresh receiver adopted that frame as `next`. We added core and
whole-image resets of either end, up to two and at any step, to the link
model, and replaced the delivery check with one that never allows a repeat and
allows a gap only below a ghost bound set by the reset rules. With the written
rules the model found the duplicate at once (`cx_reset_replay`, frame committed
twice). Resync words now carry `top - 1`, one less than the first frame never
sent in full, and the sender drops up to the `rx_next` of the fresh end's
acknowledge word.

With that in place, each new reset configuration failed in turn:

| Step | Configuration | Failure | Fix |
|---|---|---|---|
| 1 | two core resets of one end | second life heard the answers to the first (view past the egress size) | epoch 0 or 4 per life, heard only with a matching `tx_epoch` |
| 2 | two core resets, one of each end | both fresh ends waited for each other (progress) | resync words echo the far fresh epoch |
| 3 | same | reached DONE with freed count 0, far egress still full (view) | freed rows from fresh acknowledge words too |
| 4 | two resets, core or whole image | two image resets share the power-on epoch (view) | a line loss clears far_fresh |
| 5 | two core resets, 1 line loss, 2 frames | fresh end left ACK on a plain acknowledge word with freed count 0 (egress overflow) | freed rows from every heard word but a fresh request |
| 6 | same | time-out at 300 s | cut to 1 frame, and 2 frames for the sending end only without progress |

Each fix is a constant in the model, and the `cx_` configuration with it turned
back keeps the failure (`cx_second_reset`, `cx_fresh_echo`,
`cx_both_fresh_freed`, `cx_image_twice`, `cx_ack_freed`). A first run of the
finished set at 14:13 passed too, and `cx_ack_freed` was added after it, so the
set was run again. The first failure of the new loss check
("frame lost that the reset rules keep") came from the ghost bound itself,
which was first raised only when the sender dropped frames rather than when the
receiver adopted a far `top`. The checks were also seen to fail on changed
copies of the model: without the commit check the replay is caught as "frame
delivered twice or out of order", and resync words that claim one frame more
than `top` are caught as "acknowledge of a frame never sent in full".

| Rule set | link_reset settings | link_reset_twice settings |
|---|---|---|
| as written (replay to a reset end) | fails, frame committed twice | not run |
| drop to `top`, far_fresh alone | pass, 919,565 states, 23 s | fails, sender view past the egress size |
| current | pass | pass |

## Limits of this run

Two resets with a line loss and two frames did not finish in 300 s when the
receiving end may be reset (24 to 25 M states at the time-out, also with only one
line direction going down and without the progress check). The receiving-end
configurations with a line loss run without the progress check or with one
frame. Three resets of one end, data in both directions, a line of more than 2
words together with resets, and the time the far end takes to drop lock were
not modelled. The RTL does not implement the reset rules checked here yet.

# Adoption once for each far life, and the held top

Run on Mon Dec 21 2026 from 19:13 to 19:22 UTC, one configuration at a time
with `model/murphi/check.sh` as the makefile calls it (rumur v2025.02.02-1, `cc
-O2 -mcx16`, two verifier threads), on the working tree on top of 137124c with
the `link.m` and makefile of this change. Only the configurations below were
run at first. The other link configurations followed later the same day (end
of this section), and the scheduler set was not rerun.

Two cases of the reset rules lost frames that nothing forced us to lose. A
reset end that lost the line while it waited in `ACK` adopted `next` again
when the line returned, from a `top` that by then covered the frames the far
sender had sent into the outage. And resync words carried the running `top`,
so cells that left the far sender's cell FIFO after it had seen the reset were
dropped by the fresh end and never sent again. The model saw neither. Its
ghost bound `lost_below` was raised at every adoption, which accepted the
first loss, and cells went onto the line at the grant, so the second could not
happen.

The ghost bound is now raised only at the first adoption of a far life, to the
`top` that the sender had when it first saw the receiver's life. With
adoption repeated as before (`FIX_ADOPT=0`), the settings of
`link_reset_receiver_down` then fail at once, which is `cx_readopt_down`. The
fix keeps a flag `adopted` in each end, cleared by its own reset and by a new
far life, and adoption needs it clear. A one-cell FIFO between the grant and
the line (`FIFO=1`) lets cells leave in any phase, with `top`, the last
sequence and the row count of credit words following them as they leave. With
the running `top` in resync words (`FIX_TOP=0`) that fails (`cx_fifo_top`),
and with the `top` latched when the far life was seen it passes
(`link_reset_fifo`).

| Configuration | States | Time | Result |
|---|---|---|---|
| link_reset | 1,105,393 | 44 s | pass (same count as before the change) |
| link_reset_receiver_down | 11,854,109 | 180 s | pass (no progress check) |
| link_reset_fifo | 209,550 | 7 s | pass |
| cx_readopt_down | 247,364 | 4 s | fault shown |
| cx_fifo_top | 31,776 | 1 s | fault shown |

```
link_reset_receiver_down: pass, 11854109 states, 32817564 rules fired, 180 s
cx_t2: counterexample found as expected (frame lost that the reset rules keep), 247364 states, 660189 rules fired, 4 s
cx_fifo_top: counterexample found as expected (frame lost that the reset rules keep), 31776 states, 101180 rules fired, 1 s
link_reset_fifo: pass, 209550 states, 720592 rules fired, 7 s
```

`cx_t2` was the name of `cx_readopt_down` during the run, with the same
settings. Its trace is the review case: B is reset, adopts `next` and goes to
`ACK`, A sends a cell, the line toward B drops, and after the line returns B
adopts again past the cell. The trace of `cx_fifo_top` has A grant a cell into
the FIFO, take B's fresh request and only then put the cell on the line.

| Rule set | link_reset_receiver_down settings | link_reset_fifo settings |
|---|---|---|
| ghost bound at every adoption (before) | pass, 11,857,147 states | no FIFO in the model |
| ghost bound at the first adoption, adoption repeated, running top | fails, frame lost that the reset rules keep | fails, frame lost that the reset rules keep |
| adoption once, held top | pass, 11,854,109 states | pass, 209,550 states |

The other link configurations and the counterexample configurations of the
earlier rules were then run with the same model, with `make -k -C model/murphi`
naming them, from 21:18 to 21:41 UTC (two threads, load about 13 from other jobs). Every
configuration gave its expected result and make exited with status 0. The
scheduler configurations were not rerun, because `sched.m` did not change.

| Configuration | States | Time | Result | States before |
|---|---|---|---|---|
| link_reset_sender_down | 173,565 | 6 s | pass | 173,565 |
| link_reset_sender_twice_down | 496,611 | 8 s | pass (no progress check) | 496,611 |
| link_reset_image | 620,896 | 24 s | pass | 620,896 |
| link_reset_twice_down | 1,335,322 | 54 s | pass | 1,335,359 |
| cx_stale_rebase | 6,020 | 1 s | fault shown | 4,028 |
| cx_resent_frame_lost | 1,239 | 0 s | fault shown | 1,239 |
| cx_fresh_stale_word | 85 | 0 s | fault shown | 53 |
| cx_reset_replay | 28,214 | 1 s | fault shown | 17,017 |
| cx_second_reset | 4,549 | 0 s | fault shown | 27,845 |
| cx_image_twice | 26,619 | 0 s | fault shown | 4,197 |
| cx_both_fresh_freed | 468,532 | 7 s | fault shown | 338,876 |
| cx_ack_freed | 4,155,540 | 54 s | fault shown | 2,508,414 |
| link_reset_twice | 2,161,036 | 68 s | pass | 2,161,036 |
| link_reset_twice_fault | 2,733,475 | 94 s | pass | 2,733,475 |
| cx_fresh_echo | 2,102,302 | 76 s | fault shown | 2,102,302 |
| link_deep | 460,595 | 27 s | pass | 460,595 |
| link_reset_mixed | 4,637,239 | 171 s | pass | 4,637,239 |
| link_deep_down | 3,479,765 | 171 s | pass | 3,479,765 |
| link | 4,620,270 | 198 s | pass | 4,620,270 |

The state counts of the passing configurations are those of the run before,
except `link_reset_twice_down` with 37 fewer and `link_reset_receiver_down`
(above) with 3,038 fewer. Adoption is now refused in
a few states where it used to be repeated with the same value. The counts of
the counterexample configurations vary with the order in which the threads
reach the error. The FIFO is not combined with faults, line losses or a reset
of the sending end.

# Rate cap bucket in the scheduler model

Run on Wed Dec 23 2026 from 00:40 to 01:05 UTC with
`make -k -C model/murphi BUILD=../../build/model` at nice 10, on the working
tree on top of 39659a10c2c832b407689010fd75bef52aa5942b with the `sched.m` and
makefile of this change (rumur v2025.02.02-1, `cc -O2 -mcx16` with gcc 12.4.0,
two verifier threads, one configuration at a time, load about 10 to 13 from
other jobs). Every configuration gave its expected result and make exited with
status 0. The run took 24 min. Every link configuration and the three earlier
scheduler configurations kept the state counts of the runs above (`sched`
4,698,544, `sched_uncapped` 14,429,167, `sched_rewind_at_grant` 6,474,912), so
the model with `CAP` clear is the one checked before.

| Configuration | States | Time | Result |
|---|---|---|---|
| sched_cap | 17,691,024 | 111 s | pass |
| cx_sched_cap_late | 1,253 | 0 s | fault shown |
| cx_sched_cap_start | 19,919 | 0 s | fault shown |

```
sched_cap: pass, 17691024 states, 78714168 rules fired, 111 s
cx_sched_cap_late: counterexample found as expected (granted a cell against an empty bucket), 1253 states, 2232 rules fired, 0 s
cx_sched_cap_start: counterexample found as expected (bucket level at or above -WMAX), 19919 states, 46355 rules fired, 0 s
```

The plan expected the capped model to reach up to fourteen times the states of
`sched`, and to fit in 300 s with the fill fixed at one word every other
decision if it did not fit with a free fill. With the far egress of 4 rows
that the other scheduler configurations use, `check.sh` timed out with 37.5 M
states explored. Run by hand without the time-out, the same model passed in
44.9 M states (9.6 times `sched`). The fixed fill did not help, because its
phase is one more bit of state while a free fill only adds transitions, and it
timed out with 2.0 M states still queued. Leaving out the carried-deficit flag
or the capped client's wait count, tried on copies, removed only 20% and 6% of
the states. `sched_cap` keeps the free fill and cuts the far egress to
3 rows.

| Settings (cap on and off at any step) | Run | States | Time | Result |
|---|---|---|---|---|
| egress 4 rows, fill 0 or 1 word | `check.sh` | 37.5 M explored | 300 s | time-out |
| egress 4 rows, fill 0 or 1 word | by hand, no time-out | 44,910,884 | 405 s | pass |
| same, initial state set of 1 GiB | by hand, no time-out | 44,910,884 | 361 s | pass |
| egress 4 rows, a word every other decision | `check.sh` | 38.6 M explored | 300 s | time-out |
| egress 4 rows, no fill | `check.sh` | 37.2 M explored | 300 s | time-out |
| egress 4 rows, no carried-deficit flag | by hand | 36,084,492 | 313 s | pass |
| egress 4 rows, no wait count for client 1 | by hand | 42,195,380 | 357 s | pass |
| egress 3 rows, fill 0 or 1 word | by hand | 17,691,024 | 132 s | pass |

Most of these runs overlapped with one other model run, at a load of 15 to 22. The checks were also run by hand on changed copies of
`sched.m` with the settings of `sched_cap`:

| Change | States | Time | Result |
|---|---|---|---|
| wait bound 8 | 16,843,101 | 112 s | fails, wait bound |
| cap held on from the first decision, wait bound 8 | 7,554,944 | 48 s | fails, wait bound |
| cap held on from the first decision, wait bound 9 | 7,741,039 | 52 s | pass |
| cap left out of the eligibility | 12,651 | 0 s | fails, sampled `cap_ok` low |
| floor of `-WMAX + 1` | 366,814 | 1 s | fails, the level reaches -4 |

The trace of the held-on case is the derivation of the bound in Protocol
models: client 1 takes two turns of four 1-word cells at a word a decision
around a lost decision of client 0. The 4-row egress with the cap and rates
above a word a decision are not checked by `make model`, and the RTL of the
cap does not exist yet.

# A request word in DONE

The receiver now abandons its partial frame on a far request word heard in
`DONE`, as `link_control` does (see `runs/one_way_outage/`). We ran
`make -C model/murphi` with the default build folder on the working tree on top
of `39659a1`, with the same rumur, compiler and two threads, beside other jobs
(load about 20). Every configuration that must pass passed, every
counterexample configuration showed its fault, and make exited with status 0.
Only the configurations with a line loss changed their counts:

| Configuration | States | Time | Result | States before |
|---|---|---|---|---|
| link | 4,621,705 | 147 s | pass | 4,620,270 |
| link_deep_down | 3,481,365 | 119 s | pass | 3,479,765 |
| link_reset_sender_down | 173,718 | 4 s | pass | 173,565 |
| link_reset_receiver_down | 6,264,345 | 60 s | pass (no progress check) | 11,854,109 |
| link_reset_sender_twice_down | 496,688 | 5 s | pass (no progress check) | 496,611 |

The other passing configurations kept their counts. `link_reset_receiver_down`
lost nearly half its states, because a receiving end that used to carry its
partial frame through `REQ` and `ACK` now starts those phases with none. The
model allows a resend request, so neither rule fails in it.
