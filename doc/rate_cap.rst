Per-client rate cap
===================

The rate cap limits how fast the frames of one client may take the line. The
host gives each client a rate and a burst, and a token bucket in ``core_clk``
holds the client to them. The scheduler passes over a capped client while its
bucket is empty, so the line time it would have used goes to the other clients
by their weights. The client's credit proxy meters the words the client sends
with a second bucket of the same rate, and holds back R_RDY while that bucket
cannot pay for the credit the client already holds. The client then waits for
credit at its end, as a Fibre Channel port expects, instead of filling its
pages in our buffer. Every cap is off after power-on and after a core reset,
and with every cap off the image behaves as release 1.0.

Each image caps the frames that its clients send onto the line, so capping
both directions of a client pair takes a write at each end. The line format,
``link_control``, ``frame_buffer``, ``line_tx``, the pins and the clocks do not
change. The figures below are worked out by hand from the specification and
the RTL of ``scheduler`` and ``credit_proxy``. Apart from the Murphi model of
the scheduler's bucket (Verification), nothing in this plan has been built
yet. The scheduler's bucket was also stepped in throwaway scripts for the
10 MB/s example, the late debit and the share run's cases, and the proxy's
pacing for its 10 MB/s example. The scripts are not part of the project.


Rate and burst
--------------

A bucket counts 4-byte words of stored frame data (header, payload and CRC),
the unit of the deficits and of ``cell_words``. SOF, EOF and Idles are not
counted. A 1GFC client brings in at most 104.7 MB/s of stored bytes (2,140
stored bytes in 2,172 bytes of link time at 106.25 MB/s).

The rate is 16 bits, in words per 65,536 core cycles, so one step is
5,493.16 bytes/s, and the host divides the cap it wants by that step. For
example, 100 MB/s is 18,204, 50 MB/s is 9,102 and 10 MB/s is 1,820
(9.998 MB/s). A nominal client sends at most 19,057.3 steps and one that is
100 ppm fast 19,059.2, so a rate of 19,060 or more never holds a client back.

The smallest rate is 176 (0.97 MB/s), and a write with the cap on and a lower
rate stores 176. The bound comes from link recovery. A client that starts a
Link Reset with frames queued gets LRR only once ``lr_allow`` rises, and that
can need ``ADVERTISED`` largest frames to leave first (3,210 words at the
default of 6). The plan was sized for nine frames or 4,815 words, the most that
``ADVERTISED`` held when it was written. A client in LR1 declares Link Failure
after R_T_TOV (100 ms, as in our own port), and we keep a factor of five below
it, so 4,815 words must leave within 20 ms. At rate 176 they take 19.9 ms.
``ADVERTISED`` now stores at most 6 (Credit proxy rules in the specification),
so at most 3,210 words are needed, and they take 13.3 ms.

The burst is 8 bits in units of 16 words (64 bytes, the unit of the weight
quantum), up to 4,080 words or 7.6 largest frames. A write with the cap on and
a burst below 32 units stores 32. A full bucket of 32 units passes a largest
frame at any rate, because its 16 full cells take 512 words and the level is
still at or above 0 for the 23-word last cell. A capped client with a full
bucket therefore meets the latency limit. A smaller burst would miss it, for
example by about 180 µs at 10 MB/s with one unit.

Tokens that arrive while the bucket is full are lost, so a backlogged client
keeps its rate only if its burst holds its rate over the longest wait between
its turns. With every client backlogged the wait is the other clients' quanta
(16 x weight words each) at the word rate that the line or the decisions allow,
whichever is lower:

* Largest frames are limited by the line, at 227 M words/s (535 words in 285
  of the 120.85 M line words a second).
* Minimum frames are limited by the decisions, at one 7-word cell per decision
  or 157.5 M words/s.

With every other weight at 255 the wait is 126 µs for largest frames and
181 µs for minimum frames. A cap of 50 MB/s then needs a burst of 99 and 142
units, and 10 MB/s needs 20 and 29, which the smallest burst covers. The
largest burst covers these waits only for caps up to 130 and 90 MB/s. In the
image the line carries every client's full rate (specification, Share test), so
such waits occur only while backlogs drain after an outage, and in the share
run. A client capped above its weight share needs less, because it loses no
share as long as its burst plus the tokens of its own turn cover its quantum.
At 120 MB/s and weight 255 that is about 220 units for largest frames.


Scheduler
---------

The eligibility of the decision (specification, Scheduling decision) takes
one more term::

    E[i] = avail[i] && rows[i] <= credit[i] && enable[i] && line_up && space_ok && cap_ok[i]

``cap_ok[i]`` is a flop, set while the cap is off or the bucket's level is at
or above 0. A client at level 0 may still take a cell of up to 32 words, so
the level never falls below -32. While a client stays backlogged and its
burst covers its wait, the words it is granted in *T* core cycles stay within
burst + 32 of rate x *T* / 65,536.

The level is 29 bits, 13 of them whole words (signed) and 16 a fraction. Each
decision steps every bucket once, with the cap as stage 1 copied it, and the
debit falls on the edge where ``sent`` counts the grant. While the cap is off
the level is held at 16 x burst and never debited. A flop keeps the on bit of
the last step, and the first step with the cap on loads 16 x burst of the new
value, so every cap starts with a full bucket.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Cycle
     - Decision pipeline
     - Bucket of client *i*
   * - 0
     - Stage 1 samples the inputs and registers ``client_enable[i] &&
       cap_ok[i]`` in the flop that the eligibility reads. Both raw values
       are kept for the trace.
     - Stage 1 copies ``RATE_CAP[i]``, and only stage 1 loads that copy.
       ``cap_ok[i]`` holds the result of the last step, which contains the
       previous decision's grant.
   * - 1
     - Stage 2 forms ``E[i]``.
     -
   * - 2
     - Stage 3 picks and registers ``grant_valid`` and ``grant_client``.
     - ``topped[i]`` is registered: the level plus ``rate / 16,384`` words,
       clipped at ``16 x burst``. While the cap is off, and in the first step
       with it on, ``topped[i]`` is ``16 x burst``.
   * - 3
     - ``frame_buffer`` takes the grant and ``sent`` counts it.
     - The level takes ``topped[i]``, less the cell's words if the grant went
       to *i* and the cap is on. ``cap_ok[i]`` is set from the new level and
       the copy.

The decision loop against the credit and deficit counters is the worst
``core_clk`` path, and the cap stays out of it. Because the cap joins
``client_enable`` in stage 1, stages 2 and 3 are unchanged. The bucket adds two
single-cycle paths, with no multicycle exception: the fill and burst compare
(a 29-bit add, a 13-bit compare and a mux) into ``topped``, and a 13-bit
subtract into the level. The subtract reads ``grant_valid`` and
``grant_client`` after the pick has registered them.

For example, client 3 capped at 10 MB/s (rate 1,820) with a backlog of largest
frames gains 0.111 words a decision. Once its burst is spent, each 32-word cell
takes the level to about -32, and the level needs 288 decisions (12.8 µs) to
reach 0 again. That is 128 bytes every 12.8 µs, or 10.0 MB/s. Meanwhile the
decision passes over client 3 as over a client without a cell.

The deficit rule does not change. A capped client that runs dry while it is
``cur`` is treated like one out of remote credit, so its deficit stays between
-31 and ``quantum - 1``, and the others share the decisions it leaves by their
weights. ``sent``, ``freed``, remote credit and ``rebase`` are untouched.
Cells sent again after a rewind are debited like any other, so the cap limits
line use rather than new data.


Credit proxy
------------

The proxy's bucket fills by the rate every core cycle, and loses one word for
each ``CW_DATA`` word of the client that ``frame_buffer`` takes. The word
strobe passes the proxy's input register with the SOF strobe. The bucket holds
up to the burst plus one largest frame (16 x burst + 544 words). Tokens keep
arriving while the client answers an R_RDY, and with the scheduler's ceiling a
small burst would lose them there and pace the client below its rate. As in the
scheduler, the level is held full and never debited while the cap is off, and
the first cycle with the cap on loads it full.

A grant also needs ``pace_ok``, which is set while the cap is off or::

    level >= min(535 x held, 16 x burst)

The first term keeps a client from holding more credit than its bucket can pay
for at the largest frame, as the quota rule does in pages. The second lets a
client whose bucket is full regain all of its credit. Without it a bucket of
32 units (at most 1,056 words) would never reach 535 x 2, and an idle client
would be left with two credits.

For example, client 3 at 10 MB/s with a burst of 32 units, ``ADVERTISED`` 6
and a backlog of largest frames gets two R_RDYs every 428 µs once it has
repaid its link initialization, which is 10.0 MB/s. The second comes because
the proxy sees the SOF of the first frame before its words reach the level.
Client 3 then keeps at most four frames (136 pages) in our buffer, 91 pages on
average. Without pacing the reserved-slot rule (specification, Credit proxy
rules) would let it keep about 300 pages full, nine largest frames that each
wait 1.9 ms and that a core reset would lose. These figures come from a cycle
model of the proxy, a client with a 1 µs R_RDY loop and the scheduler's drain,
with pages freed 55 µs after a frame leaves.

Pacing cannot hold back the credit of a link initialization, when ``held`` is
loaded with ``ADVERTISED``, so R_RDY then waits for the debt. In the example,
with a full bucket at the initialization, the proxy also grants at the first
two SOFs. Client 3 sends eight frames, up to seven of them (238 pages) wait in
our buffer, and its next R_RDY comes 1.29 ms after the initialization.

The level stops at -8,192 words, so a client sending beyond its credit cannot
wrap it. Every link initialization can add ``ADVERTISED`` x 535 words of debt
whatever the level, so a client that initializes its link again before it has
repaid (as in ``client_nos_ols``) can reach the floor, and the words below it
are forgiven. Three initializations at ``ADVERTISED`` 6 from an empty bucket
owe 9,630 words and forgive 1,438. We keep the floor, because the scheduler's
bucket still debits every cell as it leaves, so line use stays capped. The
forgiven words only let frames wait in the client's own quota, which the quota
rule bounds. From the floor the next R_RDY comes after 34 ms at the smallest
rate, far inside E_D_TOV (2 s).

``held``, the violation count, ``lr_request``, ``lr_allow`` and the quota
compare stay as they are. ``pace_ok`` only delays grants, as a lower
``quota_free`` would, so every credit is still backed by 34 free pages. A link
that drops with frames queued recovers once ``lr_allow`` rises, which at the
smallest rate takes at most 20 ms (Rate and burst). The port sends OLS
meanwhile.

``pace_ok`` joins the flop-only terms of the grant (``line_up_q``,
``active_q``), so the ``held`` and grant loop gains no logic. It is registered
from the level and ``held`` of the cycle before, so it is cleared in the cycle
after a grant or a link initialization, when that ``held`` is stale. A capped
client therefore gets at most one grant every other cycle, which costs no
R_RDY, because the port sends one at most every four characters (3.4 core
cycles). The product 535 x ``held`` is shifts and adds. The bucket's loop is
one 30-bit add a cycle, whose addend is the rate (0 once a registered compare
has seen the level reach its ceiling) less one word for a data word, with a
load of the full value on the first cycle with the cap on. The level can pass
its ceiling by less than a word, which the C++ model follows.


Losses and resets
-----------------

The cap only withholds a client's eligibility in a decision or its grant in a
cycle. It never allows what release 1.0 would refuse, and it changes no
sequence number, row count, page or held credit. The replay, resync and drop
rules only see cells leave more slowly. So the cap loses, duplicates and
reorders no frame and leaks no credit. The resets follow the clock and reset
plan (A reset of one domain alone).

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Event
     - Buckets
     - ``RATE_CAP``
   * - Line down, also from a ``line_tx_clk`` or ``line_rx_clk`` reset
     - No grants in the scheduler or the proxies. Each scheduler bucket fills
       to 16 x burst. Each proxy bucket fills toward 16 x burst + 544 and is
       still debited by the frames that the client sends on the credit it
       holds. After the line returns a capped client sends its burst, then its
       rate. Resync is untouched, since credit words are not scheduled.
     - kept
   * - Client loss, ``client_rx_clk[i]`` reset
     - The words of the aborted partial frame stay debited in the proxy, and
       its cells are debited in the scheduler as they leave.
     - kept
   * - ``client_tx_clk`` reset
     - Not involved. The cap acts only toward the line.
     - kept
   * - Core reset, power-on
     - Levels 0, ``cap_ok`` and ``pace_ok`` set. A grant that the reset clears
       before the edge that hands it to ``frame_buffer`` is neither counted in
       ``sent`` nor debited.
     - 0, as ``WEIGHT`` returns to 1

After a core reset the clients run uncapped until the host writes the caps
again (open question 1).


Host registers
--------------

Both addresses read as zero and ignore writes in release 1.0. ``VERSION``
becomes 0x00010001, so that a driver can tell.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Address
     - Type
     - Reset
     - Contents
   * - 0x0018 + *i* ``RATE_CAP``
     - RW
     - 0
     - 15:0 rate of client *i* in 4-byte words per 65,536 core cycles, 23:16
       burst in 64-byte units, 31 cap on. A write with bit 31 set stores a
       rate below 176 as 176 and a burst below 32 as 32. Bits 30:24 read as
       zero.
   * - 0x010C + 0x10 *i* ``CAP_LEVEL``
     - RO
     - 0
     - scheduler bucket level of client *i* in whole words, -32 to 4,080,
       sign extended, and 16 x burst while the cap is off

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Requests
     - Outcome
     - Test
   * - A ``RATE_CAP`` write and a decision
     - A write whose register holds the new value in the decision's first
       cycle is in that decision's step, because stage 1 copies the register
       at the end of that cycle, and the next decision's eligibility shows
       it. A later write counts from the next step. The decision in progress
       keeps the ``cap_ok`` it sampled.
     - ``unit_scheduler`` (a write in each of the four cycles), top
       ``rate_cap``
   * - A ``RATE_CAP`` write and a proxy grant
     - The proxy registers the cap on entry and steps with it at the next
       edge, so grants from the third cycle after the write see it.
     - ``unit_credit_proxy``
   * - A cap turned on, turned off, or given a burst below its level
     - On, the first step loads both levels full from the new value (16 x
       burst and 16 x burst + 544). For example, client 1 is granted in every
       decision and a write of cap on, rate 9,102 and burst 34 lands in cycle
       1 of decision *k*. Step *k* leaves the level at 0 with no debit, and
       step *k* + 1 loads 544 and debits the cell, leaving 512. Off,
       ``cap_ok`` and ``pace_ok`` are set at the next step whatever the level.
       A lower burst clips the scheduler's level at its next step, while the
       proxy's level stops filling and falls with the client's words.
     - both unit tests, top ``rate_cap``, ``latency``
   * - A grant and a core reset
     - The debit is lost or made with the grant, as ``sent`` is (interface,
       Where requests meet).
     - ``unit_scheduler``


Verification
------------

The C++ model gets a bucket per client in ``SchedulerModel``, stepped after
each decision, and one in ``ProxyModel``, stepped every cycle.
``SchedulerModel`` takes the cap from the decision trace as stage 1 copied it,
as it takes the weight. ``ProxyModel`` takes the cap every cycle beside
``advertised_credit`` and registers it on entry as the RTL does, because the
decision trace cannot show in which cycle a write reached the proxy. The
top-level testbench compares ``cap_ok`` and the level every decision and the
proxy's level and ``pace_ok`` every core cycle.

The share run gets a line model, because with ``tx_space_ok`` always high it
grants several times what the line carries. ``tx_space_ok`` then falls while
the cells granted exceed what 120.85 M line words a second have carried, at a
tag and ``ceil(words / 2)`` line words a cell. A new run, ``share_capped``,
takes the cases below, each with largest and with minimum frames for one
million frames. The bursts follow Rate and burst with some margin.

.. list-table::
   :header-rows: 1
   :widths: 18 16 34 32

   * - Case
     - Weights
     - Caps
     - Judged
   * - ``cap_wait``
     - 255 for all
     - client 0 at 9,102 (50 MB/s) with 150 units, client 3 at 1,820
       (10 MB/s) with 32 units
     - clients 0 and 3 within 1% of their rates, the others within 3% of
       equal shares
   * - ``cap_weighted``
     - 1 to 8 for clients 0 to 7
     - client 7 at 9,102 with 32 units
     - client 7 within 1% of its rate, clients 0 to 6 within 3% of their
       weights among themselves
   * - ``cap_above_share``
     - 255 for all
     - client 0 at 21,846 (120 MB/s) with 255 units
     - client 0 within 3% of a 12.5% share

Over 10 ms of decisions the throwaway script gave client 0 of ``cap_wait``
50.1 MB/s with largest frames and 50.0 MB/s with minimum frames, against 20.2
and 13.7 MB/s with 32 units. Client 0 of ``cap_above_share`` got 12.4% of the
words, against 4.1% with 66 units.

The Murphi scheduler model is extended before the RTL changes. Client 1 gets a
bucket from ``-WMAX`` (-4) to a burst of 2 words. The environment adds 0 or 1
word a step and can turn the cap off or on at any step, which covers every rate
up to a word a decision and the start of a cap. The model checks that no grant
goes to a client whose sampled ``cap_ok`` was low, that the level stays at or
above ``-WMAX``, and that every existing check holds, and the wait bound is
derived again. ``cx_sched_cap_late`` debits one cycle after the edge where
``sent`` counts the grant, so the next decision samples a stale ``cap_ok`` and
can grant a second cell against an empty bucket. ``cx_sched_cap_start`` debits
while the cap is off and does not load the level at turn-on, which gives the
same second grant. The model was built and run before any RTL of the cap
(Protocol models, Capped scheduler model). With the far egress of 4 rows of
the other scheduler configurations it passes in 44.9 M states, 9.6 times those
of ``sched``, but took 361 and 405 s in two runs without the time-out. Fixing
the fill at one word every other decision made it larger, because the phase of
the fill is a bit of state while a free fill adds only transitions. ``sched_cap``
therefore keeps the free fill and cuts the far egress to 3 rows, and passed in
17.7 M states and 111 s in a full ``make model`` run. The late debit is caught
at the pick as a grant against an empty bucket, and the missing load at
turn-on as a level below ``-WMAX``. An uncapped client still waits at most 9
decisions, as with every cap off.

The unit tests add random caps, writes in every cycle of a decision, a cap
turned on while the client is granted in every decision, and a core reset in
the cycle of a capped grant and the cycle after (``unit_scheduler``). They add
the credit of a link initialization and the R_RDY gap after it, link
initializations repeated until the level reaches its floor, a client beyond
its credit, an idle client regaining all of its credit, a cap turned on, and
writes in mid-traffic (``unit_credit_proxy``). ``unit_host_regs`` checks the
reset values, the smallest rate and burst and ``CAP_LEVEL``. Each new check
must fail once on a copy with the debit a cycle late, the cap left out of the
eligibility, or the level not loaded at turn-on.

The top-level testbench gets a CI scenario, ``rate_cap``, in which client 0 of
each image is capped at 50 MB/s with a burst of 32 units, every client is
saturated, and the cap is turned off and on in mid-traffic. ``domain_resets``,
``line_loss``, ``client_nos_ols`` and ``client_clock_lost`` run with client 0
capped, and ``domain_resets`` writes and reads ``RATE_CAP`` in the first cycle
after each reset ends. Link initializations can leave the proxy's level at its
floor, so each of these scenarios waits for the debt before it ends, up to the
time that 8,192 + 16 x burst words take at the capped rate. That is 0.70 ms at
50 MB/s with 32 units, so CI caps stay at 50 MB/s or more. The full list gets
``saturated_capped`` on the 5 km line, with clients 0 and 3 at 50 and 10 MB/s
and bursts of 150 and 32 units, and a second ``latency`` run with client 0
capped at 50 MB/s and 32 units, turned on in one write.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Figure
     - Target
     - Run
   * - words of a capped, backlogged client
     - within 1% of its rate
     - ``share_capped``, ``saturated_capped``
   * - uncapped clients' shares of the words left
     - within 3% of their weights among themselves
     - ``share_capped``
   * - a cap above the client's weight share
     - share within 3% of its weight
     - ``share_capped``
   * - uncapped clients at image level
     - within 1% of the offered rate
     - ``saturated_capped``
   * - added latency, uncapped or capped with a full bucket
     - 22.22 µs
     - ``latency``
   * - resync after the line returns
     - 1 ms
     - ``line_loss``, full-length runs
   * - every cap off
     - every decision and grant as in release 1.0
     - every scenario
   * - ``core_clk``
     - 90 MHz, hold too, on the committed seed and one of three others
     - ``make pnr``


Cost
----

These are estimates from the widths above, with LUTs counted as in the size
table (LUT4 plus two for each carry cell).

=======================  ==========  ========  ===========  ========
Unit                     LUTs added  FF added  LUTs after   Estimate
=======================  ==========  ========  ===========  ========
scheduler                760         704       2,750        3,200
credit proxy, each       164         60        350          900
host registers           200         200       7,650        3,400
whole design, flat       2,270       1,380     54,300       49,500
=======================  ==========  ========  ===========  ========

A scheduler bucket is 95 LUTs and 88 flip-flops (the cap copy, ``topped``, the
level and the on bit of the last step). A proxy bucket is 94 LUTs for the
level and its ceiling, about 40 for ``pace_ok`` (535 x ``held`` and two
compares) and about 30 for the load at turn-on. The whole design would fill
65% of the device's LUTs. The host registers are already past their estimate
because of the counters (Size against the estimates, Differences), and nothing
is cut to make room.


Open questions
--------------

#. A core reset clears ``RATE_CAP`` as it clears ``WEIGHT``, and grants can
   resume about 22 µs later, before a host can rewrite eight caps (77 µs of
   SPI). Should the caps be cleared only at power-on?
#. The cap counts stored bytes, so a client of 7-word frames capped at 10 MB/s
   fills 21 MB/s of its link. Should SOF, EOF and Idles count?
#. Resent cells count against the cap. Should a client on a noisy line get its
   full rate of new data instead?
#. The smallest rate rests on an R_T_TOV of 100 ms. Must shorter ones be
   served?
#. Is the proxy's bucket worth about 1,300 LUTs? With it a capped client of
   largest frames keeps at most four frames (136 pages) queued once it has
   repaid its link initialization, against about nine (300 pages) without.
#. The long link file ``sched_deficit`` fails with its cause not found
   (README, Known issues). Must it be explained before the scheduler changes?
#. The share that a cap frees shows at image level only while the line is the
   bottleneck (specification, Share test). Is the model run enough to accept
   it?
