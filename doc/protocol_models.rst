Protocol models
===============

The replay, credit and resync rules of the line are checked in two Murphi
models before and alongside the RTL. ``model/murphi/link.m`` follows one client
between two images, message by message. ``model/murphi/sched.m`` follows the
scheduler's decision pipeline against the remote credit mirror, cycle by cycle.
Both run under rumur with ``make -C model/murphi`` (``make model`` at the top),
outside CI. Each configuration is given 300 s and a time-out counts as a
failure.

The models found faults in the written rules. The corrected rules are given in
`Corrected rules`_, each with the configuration that still shows the fault when
the correction is switched off, and each fault has a scenario for the top-level
testbench in ``tests/cases/link``.

The link model was then extended to resets of either image, core alone or
whole image, twice and at any step, and the rules were changed so that a frame
is delivered at most once through them (`At most once through resets`_).
``link_control`` and ``line_tx`` implement those rules. Two later corrections
keep frames that the first set dropped without need (`Adoption after a line
loss`_ and `Top toward a reset end`_).

The scheduler model found two more faults, both now fixed: the carried deficit
in the specification, the RTL and the C++ model (`Carried deficit`_), and the
rewind under a decision in the top level, which times rewinds against the
decisions (`Rewind under a decision`_). Before the rate cap's RTL, the
scheduler model was given the cap's bucket (`Capped scheduler model`_).


Link model
----------

Each end has the sender half (``una``, send cursor, ``epoch_served``, ``sent``,
the far freed count, the sequence and epoch of the last tag with ``last`` set)
and the receiver half (``next``, ``epoch``, ``discard``, expected cell,
``rows_seen``, the rows accounted as lost or dropped, the egress buffer with a
partial frame and a queue of committed frames) of one client, plus the resync
phase and the fresh bit. The client at end 0 offers frames, and both ends send
credit words at any time, so resync and credit words flow both ways while data
flows one way.

Each direction of the line is a FIFO of words. A word is a tag (the cell's data
travels with its tag), a credit word or a marker. The line can lose any word,
fail a tag's CRC-8 (the receiver then drops everything up to the next marker),
corrupt a cell's data (the frame then fails its CRC-32 at the egress), go down
(its contents are lost and the receiving end sees the line down) and come back
up. Either end can be reset, at any step and up to twice. A core reset clears
the end's link state and its frame buffer, and keeps the committed frames in
its egress buffers and the line. A whole-image reset also empties the egress
buffers and restarts every count, and takes the line down both ways. Faults
are drawn from a budget so that every run can still finish.

With ``FIFO`` set, a granted cell first waits in a one-cell FIFO, as in the
cell FIFO of ``line_tx``, and leaves for the line in any phase, also after a
rewind or a resync. ``top``, the last sequence and epoch and the row count in
credit words then follow the cells as they leave, while the sender's ``sent``
counts them at the grant. A core reset in the model clears ``sent`` and the
row count of ``line_tx``, which the RTL keeps through it, so the model does not
hold the rows of the cells that a core reset drops (specification, Replay).
The top-level scenario ``core_reset_queued_grants`` covers them.

The model is reduced to the smallest size at which requests collide and every
counter wraps:

===========================  ===========================================================
Quantity                     Model value
===========================  ===========================================================
sequence space               8 (window check ``< 4``), counters start at 6
row counter, egress size     8 and 4 rows (the design's 1,024 and 512), start at 6
epochs                       4, start at 3
frames offered               3 by end 0: one cell of 2 rows, two cells of 2 and 1 rows,
                             one cell of 1 row
line FIFO                    2 to 4 words a direction, depending on configuration
faults                       up to 2 losses or corruptions, 1 line loss, 2 resets
===========================  ===========================================================

A message that a state does not expect is an assertion: a running row count
that goes backwards, an acknowledgement of a frame never sent in full, a rewind
outside the held frames, a cell of another frame joining the partial frame, a
frame committed or delivered out of order, and any write past the egress size.
The invariants are:

* the sender's view ``sent - freed`` never exceeds the egress size, and covers
  the rows in the far egress plus the rows of every tag on the line (with no
  reset),
* the receiver's ``rows_seen`` less its freed count equals the rows held in its
  egress buffer,
* frames reach the far client in order and at most once, always. With no reset
  every frame arrives. After a reset a frame may be missing only if it is below
  a ghost bound ``lost_below``, which is raised to the sender's offered count
  when the sender is reset, to the receiver's committed count when it is reset
  as a whole image, and to the ``top`` of the far sender's resync word when the
  receiver first adopts ``next`` for that far life. That ghost ``top`` is the
  sender's ``top`` when it first saw the receiver's life, whatever the word's
  ``tx_seq`` says, so a frame that left later may not be missing.

Progress is a rumur liveness property. From every reachable state there must be
a path on which every frame is offered and acknowledged or dropped, every frame
at or above ``lost_below`` is delivered, both ends are in ``DONE``, the egress
is empty, the line is empty and the sender's credit has returned in full, which
is the check that no credit leaks.
This catches deadlocks and livelocks that rumur's deadlock check cannot see,
because a credit word can always be sent.

The configurations in the makefile are:

================================  ===================================================  ==========  =====  ======
Configuration                     Settings                                             States      Time   Result
================================  ===================================================  ==========  =====  ======
``link``                          line of 2, 2 faults, 1 line loss, progress           4,621,705   147 s  pass
``link_deep``                     line of 4, 2 faults, no line loss, progress          460,595     27 s   pass
``link_deep_down``                line of 3, 1 fault, 1 line loss, progress            3,481,365   119 s  pass
``link_reset``                    core reset of either end, 1 fault, progress          1,105,393   44 s   pass
``link_reset_sender_down``        core reset of the sending end, 1 line loss,          173,718     4 s    pass
                                  2 frames, progress
``link_reset_receiver_down``      core reset of the receiving end, 1 line loss,        6,264,345   60 s   pass
                                  2 frames, no progress check
``link_reset_image``              whole-image reset of either end, 1 fault, progress   620,896     24 s   pass
``link_reset_twice``              two core resets of either end, progress              2,161,036   68 s   pass
``link_reset_twice_fault``        two core resets, 1 fault, 2 frames, progress         2,733,475   94 s   pass
``link_reset_mixed``              two resets, core or whole image, progress            4,637,239   171 s  pass
``link_reset_twice_down``         two core resets, 1 line loss, 1 frame, progress      1,335,322   54 s   pass
``link_reset_sender_twice_down``  two core resets of the sending end, 1 line loss,     496,688     5 s    pass
                                  2 frames, no progress check
``link_reset_fifo``               core reset of the receiving end, one-cell FIFO,      209,550     7 s    pass
                                  progress
================================  ===================================================  ==========  =====  ======

Each counterexample configuration switches one correction off and must fail
with its message. The reset ones are ``cx_reset_replay`` (frame committed
twice), ``cx_second_reset``, ``cx_both_fresh_freed`` and ``cx_image_twice``
(sender view past the egress size), ``cx_ack_freed`` (egress overflow),
``cx_fresh_echo`` (progress), and ``cx_readopt_down`` and ``cx_fifo_top``
(frame lost that the reset rules keep).

Two resets with a line loss and two frames do not finish in 300 s when the
receiving end may be reset, even without the progress check and with only one
line direction going down (24 to 25 M states at the time-out). The receiving end's
second reset during a line loss is therefore checked with one frame only
(``link_reset_twice_down``), and with two frames only for the sending end and
without the progress check (``link_reset_sender_twice_down``).
``link_reset_receiver_down`` ran past 300 s with the progress check in an
earlier run and was not tried with it again. A line of 3 or 4 words is not
combined with resets.

State counts and times are from the runs recorded in ``runs/model/README.md``
(two threads, on a shared machine). The rows of the five configurations with a
line loss whose counts changed are from the run after the rule for a request
word in ``DONE``.

What the link model leaves out:

* Data flows one way. The reverse sender's state and credit words are modelled,
  its cells are not.
* A cell is one word. The loss of a data word is modelled as a corrupted frame.
* The egress check result is immediate. The RTL's two-cycle check delay is
  covered by its unit test (see `Decisions`_).
* Markers are only sent while the receiver is dropping, and credit words at any
  time rather than at fixed positions.
* Cells go onto the line as they are granted, except in ``link_reset_fifo`` and
  ``cx_fifo_top``, which hold one cell between the grant and the line. A deeper
  FIFO, and the FIFO together with faults, line losses or a reset of the
  sending end, are not modelled.
* The time for the far end to drop lock is not modelled. The model's far end
  sees the line go down in the step of a whole-image reset, and the
  specification gives the reset length that makes this hold.
* Three resets of one end, a line loss in both directions at once (other than
  in a whole-image reset), ingress errors, the credit proxies and cell
  readiness in the frame buffer are not modelled.


Scheduler model
---------------

The model follows two clients, cycle by cycle, through the decision pipeline
of the specification (section "Scheduling decision") against the remote credit
mirror and the far egress. Deficits count words, credit counts rows
(``ceil(words / row size)``), and a turn reached by the search starts from
``d = sat(deficit + quantum)``. If ``d > 0`` the client is granted and keeps
``d - words``, otherwise it keeps ``d``, becomes ``cur`` and the decision makes
no grant. A decision takes four cycles. The inputs are registered in the first
cycle, the eligibility in the second, the pick and update in the third, and the
frame buffer takes ``grant_valid`` in the fourth and shows the client's next
cell from the following cycle. The second stage reads only first-stage
registers, so the model forms the eligibility bit when the inputs are
registered and keeps it in place of the registered credit. Between any two
clock edges the environment can ready a cell, free rows at the far egress and
deliver any far freed count between the last one and the true one, as line
receive does in any cycle. Registers that are idle in a stage are undefined.

The sizes are cut down with the ratios that matter kept:

======================  ==========================  ===========================
Quantity                Design                      Model
======================  ==========================  ===========================
clients                 8                           2, weights 1 and 2
words in a row          4                           2
cell                    1 to 32 words, 1 to 8 rows  1, 3 or 4 words, 1 or 2 rows
quantum                 16 words a unit of weight   2 words a unit of weight
deficit                 16 bits, -32768 to 32767    4 bits, -8 to 7
far egress              512 rows                    4 rows
ready cells queued      --                          1 a client
======================  ==========================  ===========================

A weight-1 quantum is half a full cell in both, so weight-1 clients lose
decisions in the model as in the design. The cell sizes are one word, one word
into the last row (which makes ``d = 0`` reachable) and a full cell.

The checks, with the bounds derived for the rule:

* A granted cell was ready and is the cell sampled for the decision, and the
  frame buffer never takes a grant without a ready cell.
* A grant never takes more rows than the remote credit, the far egress never
  holds more than its size, and the mirror never shows more credit than the far
  egress has.
* Every deficit is at least ``1 - W`` for the largest cell of ``W`` words (-31
  in the design, -3 in the model). A grant leaves ``d - words`` with ``d >= 1``,
  and a lost decision raises the deficit.
* A deficit is at most ``quantum - 1`` unless the client lost its eligibility
  while it was ``cur`` with a positive deficit and a ready cell, the search
  moved on, and the client has not spent that deficit since. Such a client keeps its deficit, and its next turn
  adds a quantum on top, so the only upper bound of the rule is the saturation
  limit (32767 in the design, 7 in the model). See `Carried deficit`_.
* An eligible client waits at most 12 decisions, which is the model's limit 7,
  plus one lost decision, plus a quantum of 4 for the other client's next turn.
  The model reaches 12, and a bound of 11 fails. The bound comes from the
  carried deficit, so in the design it is set by remote credit rather than by
  the weights.

=========================  ===========================================  ==========  =====  ==================
Configuration              Settings                                     States      Time   Result
=========================  ===========================================  ==========  =====  ==================
``sched``                  the design's rule: a turn starts from        4,698,544   32 s   pass
                           ``min(deficit, 0) + quantum``, deficit at
                           most ``quantum - 1``, wait bound 9
``sched_uncapped``         the earlier rule, weaker bound               14,429,167  108 s  pass
``sched_rewind_at_grant``  design's rule, rewinds only at the edge      6,474,912   50 s   pass
                           that takes a grant
``cx_sched_rewind``        design's rule, rewinds in any cycle          245         0 s    fault shown
``cx_sched_three_cycles``  a decision every three cycles                271         0 s    fault shown
``cx_sched_deficit``       first written rule                           3,049       0 s    fault shown
``cx_sched_carry``         earlier rule, deficit at most                324,941     1 s    fault shown
                           ``quantum - 1`` without exception
=========================  ===========================================  ==========  =====  ==================

The state counts of the failing configurations vary from run to run, because
the two verifier threads reach the error in a different order.

Each check was also seen to fail on a changed copy of the model: with credit
left out of the eligibility (remote credit overdrawn), with a freed count ahead
of the far egress (mirror), with the carry never recorded (deficit bound) and
with a wait bound of 11.

What the scheduler model leaves out:

* ``client_enable`` acts on the eligibility exactly as a lack of credit does,
  which the model covers, so it is not toggled. With it the model does not
  finish in 300 s. ``line_up`` and ``tx_space_ok`` act on every client alike,
  and ``rebase`` is tied off.
* Weights are fixed. A weight written by the host between decisions is not
  modelled.
* Three clients do not finish in 300 s, and the running counts are kept as
  ``sent - freed``, so their wrap is left to the link model.

Carried deficit
~~~~~~~~~~~~~~~

A client that runs out of remote credit while it is ``cur``, with a positive
deficit and a cell ready, keeps that deficit, because only a missing cell
clears it. When its credit returns, the search gives it ``deficit + quantum``.
The model's shortest case (``cx_sched_carry``) has client 1 (weight 2, quantum
4 words) take a 4-word and a 1-word cell, stop with a deficit of 3 for want of
credit, and return to a deficit of 4 after its next 3-word cell. In the design
a weight-2 client with 7-word frames gains 25 words each time credit stops it
after one cell, and a client that is often short of credit can climb to 32767
words. Its weight is then ignored, and it keeps the line for as long as its credit lasts whenever it is
reached, about 512 rows at a time, so the other clients wait for that long.
The share test does not see it, because credit never limits there.

Starting every turn from ``min(deficit, 0) + quantum`` removes it, with no other
change to the decision (``sched_capped_turn``). Every deficit then stays between
``1 - W`` and ``quantum - 1``, and the model's wait bound falls from 12 to 9
decisions (8 fails). The specification, the RTL and the C++ model have taken
this change, and ``sched`` checks it. ``cx_sched_carry`` keeps the earlier rule
to show the fault.

Rewind under a decision
~~~~~~~~~~~~~~~~~~~~~~~

``frame_buffer`` applies a rewind four cycles after ``rewind_valid``, in any
cycle. A rewind that lands after a decision has sampled the client's cell and
before the frame buffer takes the grant replaces the cell under the decision.
The scheduler then charges the sampled cell's words and rows, and the tag's
running row count (``grant_rows_after``) disagrees with the cell that is sent.
In the model's case (``cx_sched_rewind``) a 1-word cell is sampled, a rewind turns
it into a 3-word cell of 2 rows in the decision's third cycle, and the grant
charges 1 row. A cell with more rows than charged looks to the far receiver
like a negative loss and can fill the far egress past the credit. The
specification must say when a rewind may take effect. Applying a rewind only at
the clock edge where the frame buffer takes a grant (the end of the decision's
fourth cycle, while the scheduler's ``decision_valid`` is high), after that
grant, closes the gap in the model (``sched_rewind_at_grant``), because the next
sample then sees the rewound cell. The top level now holds each rewind from
``link_control`` until the cycle in which the scheduler's ``decision_valid`` is
high. ``frame_buffer`` applies it four cycles later, at the edge that takes the
next decision's grant and after that grant, which is the timing
``sched_rewind_at_grant`` checks. ``cx_sched_rewind`` keeps the rewind in any
cycle to show the fault.


Capped scheduler model
----------------------

With ``CAP`` set, ``sched.m`` gives client 1 the scheduler's token bucket of
the rate cap (Per-client rate cap, Scheduler) before any RTL of it exists.
Stage 1 copies the host's on bit and registers ``cap_ok`` with the other
inputs, and the eligibility takes the registered bit as one more term. The
bucket steps once a decision, at the edge where the frame buffer takes the
grant and ``sent`` counts it. A step adds the fill, clips the level at the
burst and subtracts the words of a grant to client 1. While the cap is off the
level is held at the burst and never debited, the first step with the cap on
loads the burst, and ``cap_ok`` is set from the new level and the on bit. The
design registers ``topped`` a cycle before the debit, but neither the level
nor the copy of the cap changes in that cycle, so the model forms it at the
debit.

The environment picks the on bit at every stage 1 edge and a fill of 0 or 1
word at every step. The cap can therefore be turned on or off in any decision,
and every rate up to a word a decision is covered, because at such rates the
whole part of the design's level moves by 0 or 1 word a step and ``cap_ok``
reads only the sign. A write that lands in another cycle of a decision only
takes effect at the next copy, so the model loses nothing by picking the bit
there.

=====================  =================================  ==========================
Quantity               Design                             Model
=====================  =================================  ==========================
level                  -32 to 16 x burst words            -4 (``-WMAX``) to 2 words
burst                  512 to 4,080 words                 2 words
fill a decision        rate / 16,384 words, up to 4       0 or 1 word, any sequence
capped clients         any of 8                           client 1 of 2
far egress             512 rows                           3 rows (4 without the cap)
=====================  =================================  ==========================

The checks added to those of the scheduler model are:

* No grant goes to a client whose sampled ``cap_ok`` was low.
* No grant to client 1 draws on an empty bucket. When the cap was on in the
  last step and is on for this decision, the level at the pick must be at
  least 0. A bucket that was off in the last step is loaded full at this one.
* The level never falls below ``-WMAX``.

The wait bound stays at 9 decisions with the cap on, and 8 fails. The longest
wait belongs to the uncapped client 0 (quantum 2) after a full cell has left
its deficit at -3. Client 1 (quantum 4) takes a turn of four 1-word cells, the
search reaches client 0 at -1 and loses that decision, and client 1 takes four
more cells before client 0 starts a turn at 1. The cap can only end client 1's
turns early, as a lack of credit does, so it never lengthens the wait of an
uncapped client. Client 1 can still take all eight cells at a word a decision,
and with the cap held on from the first decision a bound of 8 also fails. In
the design, too, every uncapped client waits at most as long as with every cap
off. For the capped client the count covers only the decisions whose sampled
``cap_ok`` was high, because its wait for tokens depends on its rate.

Two counterexample configurations each put back a fault that the plan rules
out. Note that ``sched_uncapped`` is named for the deficit and has no bucket.

* ``cx_sched_cap_late`` debits one cycle after the edge where ``sent`` counts
  the grant, which is the edge where stage 1 samples the next decision. In the
  run below, client 1 is granted a 3-word cell at a level of 2 with the cap on.
  The next decision samples ``cap_ok`` just before the debit takes the level to
  -1, so client 1 is granted a second cell against the empty bucket. A 4-word
  cell with no fill would take the level to -5.
* ``cx_sched_cap_start`` debits while the cap is off and does not load the
  level at turn-on. In the run below, client 1 takes a 3-word cell with the cap
  off, leaving -1. The cap is turned on in the next decision, whose sample
  still sees the ``cap_ok`` of a step with the cap off, so client 1 is granted
  a 4-word cell and the step takes the level to -5. The empty-bucket check lets
  this grant pass, because the correct design loads the bucket at that step,
  and the floor catches it. This is the case of review row RC3 (Design
  review, Rate cap plan).

==========================  ============================================  ==========  =====  ===========
Configuration               Settings                                      States      Time   Result
==========================  ============================================  ==========  =====  ===========
``sched_cap``               design's rule, cap on and off at any step,    17,691,024  111 s  pass
                            fill 0 or 1 word, far egress of 3 rows
``cx_sched_cap_late``       as ``sched_cap``, debit a cycle after the     1,253       0 s    fault shown
                            grant is counted
``cx_sched_cap_start``      as ``sched_cap``, debit with the cap off,     19,919      0 s    fault shown
                            no load at turn-on
==========================  ============================================  ==========  =====  ===========

The figures are from the run recorded in ``runs/model/README.md``. With
``CAP`` clear the model behaves as before, and ``sched``, ``sched_uncapped``
and ``sched_rewind_at_grant`` kept their state counts.

With the far egress at 4 rows, as in the other scheduler configurations, the
model passes in 44,910,884 states, but it took 361 and 405 s in two runs made
without the time-out, past the 300 s limit. Fixing the fill at one word every
other decision made it larger, because the phase of the fill is one more bit
of state, while a free fill adds only transitions. That run had 38.6 M states
and was still going at the time-out. ``sched_cap`` therefore keeps the free
fill and cuts the far egress to 3 rows.

The other checks were seen to fail on changed copies of the model: with the
cap left out of the eligibility (sampled ``cap_ok`` low), with a floor of
``-WMAX + 1`` (the level reaches -4) and with a wait bound of 8.

What the capped model leaves out:

* A far egress of 4 rows, except in the runs made by hand. With 3 rows a
  2-row cell can still find too little credit, but two 2-row cells of one
  client cannot be in flight at once.
* Rates above a word a decision (above 16,384, or 90 MB/s), a burst other
  than 2 words and a burst written below the level.
* A cap on the other client, the credit proxy's bucket and a core reset, which
  loses a grant and its debit together.


Corrected rules
---------------

Rows in resync words
~~~~~~~~~~~~~~~~~~~~

*Written rule.* Resync words carry the receiver's ``rows_seen`` in ``rows``, and
the sender sets ``sent`` to it.

*Counterexample* (``cx_stale_rebase``, ``tests/cases/link/stale_rebase.txt``).
The line toward B drops. B goes to ``REQ`` and sends resync words with its
``rows_seen``. The line returns, and A, still in ``DONE``, sends a cell. A then
applies B's resync word and sets ``sent`` back to a count that misses the cell
on the line. B's egress then holds more rows than A's mirror shows, and A's next
tag looks to B like a negative loss.

*Corrected rule.* Every credit word, normal or resync, carries the sender's own
running row count in ``rows``. The sender never changes ``sent`` in a resync, so
the scheduler's rebase is no longer needed. The receiver takes ``rows_seen``
from every good tag and every good credit word, and its freed count is the
egress buffer's freed rows plus ``rows_seen`` less the rows it has written. A
reset receiver is in step with the far sender from the first word it takes,
and a fresh sender's count starts again at zero with no cell sent while fresh.

Lost resent frame
~~~~~~~~~~~~~~~~~

*Written rule.* On a normal credit word the receiver makes a request if
``tx_epoch`` equals ``epoch``, ``discard`` is clear and
``(tx_seq - next) mod 1024 < 512``.

*Counterexample* (``cx_resent_frame_lost``,
``tests/cases/link/resent_frame_lost.txt``). The only frame of a client is lost.
The credit word's ``tx_seq`` makes a request, and the resent copy is lost too.
``discard`` is now set, so no further request is made and the frame is never
delivered.

*Corrected rule.* Drop the condition on ``discard``. With ``discard`` set, a
far ``tx_seq`` at or past ``next`` in the current epoch shows that the resent
frame was sent in full and lost again.

Reset of one end
~~~~~~~~~~~~~~~~

*Written rule.* Either end's fresh bit selects adoption of the far ``una`` and
a rewind to the own ``una`` when a resync word is applied in ``REQ``.

*Counterexample* (``cx_fresh_stale_word``,
``tests/cases/link/fresh_stale_word.txt``). B is reset while a normal word from
A is on the line. The fresh B takes it as an acknowledgement of frames in its
old numbering. While these rules were being corrected, the model found three
more cases (``fresh_inflight_cell.txt``, ``fresh_readopt.txt`` and
``fresh_during_ack.txt``): a reset receiver accepted an old cell whose sequence
and epoch happened to match its reset values, a fresh end in ``ACK`` adopted
``next`` again after it had delivered a frame, and an end waiting in ``ACK``
ignored the reset far end's request and reached ``DONE`` without its rewind.

*Corrected rules.*

#. Credit words carry a new bit ``far_fresh`` (spare bit 8): the last credit
   word this end received from the far end, heard or not, had ``fresh`` set.
#. A fresh end takes ``rows``, ``fresh`` (into ``far_fresh``) and the
   ``rx_epoch`` of a fresh word from every far word, and nothing else from a
   word it does not hear, because the far end sent such a word before it saw
   the reset.
#. An end ignores ``rx_next`` and ``rx_freed`` of a word with ``fresh`` set (no
   acknowledgement, freed rows unchanged). It still takes ``rx_epoch`` when it
   applies the word.
#. A word with ``fresh`` set, received while ``far_fresh`` was clear, abandons the
   partial frame and sends the end to ``REQ`` from any phase.
#. In ``REQ``, when either end is fresh, the receiver takes
   ``next = tx_seq + 1`` and clears ``discard`` on every resync word (not only
   the one that moves it to ``ACK``), abandoning a partial frame if ``next``
   changes.
#. A fresh end drops every tag, counting its rows as freed, until it reaches
   ``DONE``.

These rules let a reset end deliver frames twice and did not hold for a second
reset. Both are corrected in the next section.

At most once through resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Written rule.* A reset of one image may deliver again frames that the far end
had committed but not yet acknowledged. On the first fresh word the sender
rewinds to its own ``una``, and the far receiver adopts ``next = una``.

*Counterexample* (``cx_reset_replay``, ``tests/cases/link/reset_replay.txt``).
A sends frame 0, B commits it, and B's core is reset before the
acknowledgement leaves. A rewinds to frame 0, the fresh B adopts it as
``next`` and commits it a second time. A Fibre Channel port can take a repeated
command or data frame as new, so the rule must be at most once.

*Corrected rule.* ``line_tx`` keeps ``top``, one past the newest frame whose
last tag has left, and resync words carry ``top - 1`` in ``tx_seq``. The fresh
receiver adopts ``next = top``, and its acknowledge words, sent only after that,
carry it back. A sender that is not fresh acknowledges and rewinds to the
``rx_next`` of a fresh acknowledge word, so it drops every frame the far end
may have delivered and sends only frames it never sent in full.

With that rule the model found five more faults as resets were added:

* ``cx_second_reset`` (``second_reset.txt``). A is reset, reaches ``DONE``,
  sends a frame and is reset again. B's words answering the first reset still
  have ``far_fresh`` set, and the second life takes a freed count against rows
  of the first, so its mirror shows more than the egress size. The fix is an
  epoch per life. Each core reset starts the receive epoch at 0 or 4 in turn, a
  new life is a fresh word whose ``rx_epoch`` differs from the last one, and a
  fresh end hears a word only if ``far_fresh`` is set and its ``tx_epoch``
  equals the end's own epoch. A fresh end makes no request, so the epoch holds.
* ``cx_fresh_echo`` (``fresh_echo.txt``). With ``tx_epoch`` of resync words
  left at ``epoch_served``, two ends reset together never hear each other, and
  the progress check fails. Resync words now echo the ``rx_epoch`` of the last
  fresh far word while ``far_fresh`` is set.
* ``cx_both_fresh_freed`` (``both_fresh_freed.txt``). Both ends reset while
  B's egress holds a frame from before. A reaches ``DONE`` on B's fresh
  acknowledge word, which set no freed count, and sends into a full egress.
* ``cx_ack_freed`` (``ack_freed.txt``). Taking ``rx_freed`` from fresh
  acknowledge words as well is not enough. Both ends reset, B reaches ``DONE``
  and the line toward B drops, so B runs the exchange again no longer fresh,
  and A leaves ``ACK`` on B's plain acknowledge word with its reset count. An
  end now takes ``rx_freed`` from every word it hears except a fresh request
  word.
* ``cx_image_twice`` (``image_twice.txt``). Two whole-image resets of A both
  start from the power-on epoch, and B still has ``far_fresh`` set from the
  first, so the second life hears B's old words. A line loss now clears
  ``far_fresh``, and a whole-image reset always causes one.

The model writes each fix as a constant (``FIX_ONCE``, ``FIX_TWICE``,
``FIX_ECHO``, ``FIX_BOTH``, ``FIX_DOWN``, and ``FIX_ADOPT`` and ``FIX_TOP`` of
the next two sections), and the ``cx_`` configuration sets it back (``FIX_BOTH`` is 0 for the first freed fault and 1 for the second). The full rule set is in the specification, section "Line loss and
resync". What the model needs from the RTL, signal by signal:

==========================  ===========================================================
Model                       RTL
==========================  ===========================================================
``phase``, ``fresh``        ``link_control`` ``phase_q``, ``fresh_q``
``adopted``                 ``adopted_q``
``fa``, ``fep``             ``ffresh_q``, and a new register of the last fresh far
                            ``rx_epoch``
``gen``                     a new bit in ``link_control``, cleared only by ``ptr_rst``
``ep``, ``eps``             ``epoch_q``, ``served_q`` (``epoch_served`` in
                            ``frame_buffer``)
``una``, ``cur``            ``frame_buffer`` ``una`` (``tx_una``), send cursor
``hi``                      ``track_newest`` (``top - 1``) in ``line_tx_framer``
``ht``                      ``held_newest``, with ``held_epoch`` and ``holding``
``fq``, ``lrows``           the cell FIFO of ``line_tx``, ``track_rows``
``last_seq``, ``last_ep``   ``track_seq``, ``track_epoch``
``sent``, ``freed``         scheduler ``sent``, ``freed_q``
``next``, ``seen``          ``next_q`` (``rx_next`` less ``pend_q``), ``seen_q``
``top`` (word), ``dnext``,  ghost variables, no RTL
``lost_below``
==========================  ===========================================================

Adoption after a line loss
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Written rule.* In ``REQ``, while either end is fresh, the receiver adopts
``next = tx_seq + 1`` from every heard resync word.

*Counterexample* (``cx_readopt_down``, ``tests/cases/link/readopt_down.txt``).
B is reset and adopts ``next`` from A's resync word, and the line toward B
drops while B waits in ``ACK``. A takes B's acknowledge word, reaches ``DONE``
and sends a frame into the outage. B's request words take A back to ``REQ``
and ``ACK``, and A's acknowledge words now carry a ``top`` past that frame. B,
still fresh, adopts again and A drops the frame. Earlier runs did not see this,
because the ghost bound was raised at every adoption and so allowed the loss.
It is now raised only at the first adoption of a far life.

*Corrected rule.* An end adopts ``next`` once for each far life. A core reset
of the end and a new far life clear ``adopted``, and a line loss does not.

Top toward a reset end
~~~~~~~~~~~~~~~~~~~~~~

*Written rule.* Resync words carry the running ``top - 1``.

*Counterexample* (``cx_fifo_top``). With the cell FIFO, A grants a cell of
frame 0, B is reset, and A takes B's fresh request word. The cell then leaves
the FIFO and B, fresh, drops it. A's resync word carries ``top`` past frame 0,
B adopts it, and frame 0 is never sent again, although it reached no life of
B.

*Corrected rule.* While a client is in ``REQ`` or ``ACK``, ``far_fresh`` is set
and the end is not fresh, resync words carry ``top`` as it was when that
condition began or when the far epoch last changed. The model keeps it in
``ht``. The ghost ``top`` of a resync word is ``ht`` in both settings, so the
check does not depend on the rule under test.

Scheduler deficit
~~~~~~~~~~~~~~~~~

*Written rule.* When ``cur`` is not granted, the first eligible client after it
is granted whatever its deficit, and its deficit becomes
``deficit + quantum - rows``.

*Counterexample* (``cx_sched_deficit``, ``tests/cases/link/sched_deficit.txt``).
A client whose quantum is smaller than its cells (weight 1, 4 rows against
8-row cells) is granted a cell every turn, so it gets as much of the line as a
weight-2 client, and its deficit falls by the difference every turn until it
saturates.

*Corrected rule* (the specification, "Scheduling decision"). Deficits count
words, with a quantum of ``16 * max(weight, 1)`` words, while credit counts
``ceil(words / 4)`` rows. A turn reached by the search starts from
``d = sat16(deficit + quantum)``. If ``d > 0`` the client is granted and keeps
``d - words``. Otherwise it keeps ``d`` and becomes ``cur``, and the decision
makes no grant. A weight-1 client with full cells is therefore granted every
other turn, which gives it its share. The ``sched`` configuration checks this
rule. A different correction, in which a turn starts from
``min(deficit, 0) + quantum`` and the search goes on past a client still in
debt, was not taken. With the lost decision instead of a longer search, the
million-frame runs of the C++ model show every byte share within 0.21% of its
weight. The start value of that correction is kept in the model as
``sched_capped_turn``, because it removes the carried deficit.

The model also shows, with ``cx_sched_three_cycles``, that a decision every
three cycles grants a cell that the frame buffer has already given out. The
four-cycle cadence is needed as specified.


Review cases
------------

The plan's review raised six cases. The models cover three of them.

====  ======================================================  ==============================================
Case  Failing case                                            In the models
====  ======================================================  ==============================================
1     Link Reset at both ends after a long outage             not modelled (credit proxy rule)
2     one bad tag strands all remote credit                   covered by every link configuration: credit
                                                              returns in full after any loss, through the
                                                              rows in credit words
3     a resent frame lost again cannot be told apart          the written rule still fails
                                                              (``cx_resent_frame_lost``), corrected above
4     a client sending OLS bypasses the LRR gate              not modelled (client port)
5     credit words overtake cells and report a false loss     covered: cells and credit words share one FIFO
                                                              and ``tx_seq``, ``rows`` are taken as cells enter
                                                              it, and every configuration passes with that
                                                              order; the other order was not tried
6     a frame ending on a cell boundary has no cell for EOF   not modelled (frame buffer readiness)
====  ======================================================  ==============================================


Decisions
---------

The models and the RTL needed these choices, which the specification does not
state:

* Abandoning the partial frame on line loss also resets the expected cell to 0,
  so a frame that continues after the line returns makes a request.
* A line loss sends the client to ``REQ`` from ``ACK`` as well as from
  ``DONE``.
* A request word in ``ACK`` and an acknowledge word in ``DONE`` are expected and
  ignored.
* A request word in ``DONE`` abandons the partial frame too, because the far
  sender sends it again from cell 0. The model allows a resend request, so it
  passes with either rule, and the resend that the earlier rule cost was found
  by the top-level testbench.
* A bad tag makes ``line_rx`` drop credit words up to the marker as well. The
  models allow any word to be lost, so either choice is covered.
* ``link_control`` advances ``next`` when it accepts the tag of a frame's last
  cell and reports ``next`` less the frames still waiting for their check in
  ``rx_next``, so an acknowledgement never covers an unchecked frame. A failed
  check sets ``next`` back to the failed frame.
* The egress check result comes two cycles after the last row, when the next
  frame of the client can already be written. A failed check abandons that
  frame's rows, and a last row that would reach the egress before the previous
  frame's result makes a request instead (only a one-row frame right behind
  another can do that, and such a frame is never a valid FC frame).

The reset rules needed these choices, which the specification now states:

* The drop toward a reset end stops at ``top``, the first frame never sent in
  full, rather than at the send cursor. A half-sent frame is sent again from
  cell 0, because the far end cannot have committed it. A frame whose last
  cell is still in the cell FIFO is not counted in ``top`` either.
* The drop uses the far end's acknowledge word rather than our own ``top``,
  so ``link_control`` needs no copy of ``top`` from the line side.
* The two reset epochs are 0 and 4, so that a life differs from the one
  before it. A third reset within one round trip can repeat one, which the
  model leaves out.
* A whole-image reset cannot keep the epoch bit, so the far end clears
  ``far_fresh`` on the line loss that the reset causes.
