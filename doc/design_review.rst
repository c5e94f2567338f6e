Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each row is a fault that
was shown with a failing case, the fix taken into the specification, and the
test or run that covers it. Rows R1 to R12 come from the first review of the
plan. Rows S1 to S6 come from a second review of the plan, and each was checked
against the specification as it then stood.

Rows T1 to T6 come from a review of the changed reset rules: the drop toward a
reset end, the epoch that tells a second reset from the first, the echo of the
far fresh epoch, freed rows from every heard word and the clearing of
``far_fresh`` on a line loss. The cases were worked through the sections
Replay and Line loss and resync of the specification and through the reset
behaviour of the RTL, with a line delay of 26 µs each way, before the link
model was read. The *Covered by* column of each T row says whether the model
holds the case. The fixes of all six T rows have been taken.

Row U1 comes from a review of the shared CRC check, in which one
``frame_check`` engine beside ``link_control`` checks the rows of every client
with a saved remainder for each and hands the egress buffers ``crc_good``. The
cases were worked through the egress_buffer section of the specification with
its Shared CRC check subsection, the row dispatch in ``link_control`` and the
RTL of ``frame_check``, ``egress_buffer`` and their wiring in ``ilish_top``.
The review found no fault in the check. U1 was a case that no test covered,
and ``unit:egress_buffer`` now covers it.

Row C1 is a loss through a client loss that the specification used to accept:
a frame already started toward a client whose link left Active was finished,
and the client dropped it. Rows C2 and C3 come from a review of the fix of C1,
worked through the Client loss section of the specification and the RTL of
``client_tx``, ``egress_reader`` and the register slice in ``ilish_top``.

Row F1 was found by the top-level testbench once it checked every row read of
the frame buffer against the frames already freed. The case was then worked
through the free engine and the read pipeline of ``frame_buffer``.

Row H1 was found after release 1.0 by working the credit proxy rules of the
specification through the RTL of ``credit_proxy`` and ``host_regs``.

Row D1 was found by working the Link recovery rule of the specification
through a client that stops returning R_RDY at both ends, and the top-level
testbench then showed it.

Row F2 was found by reading the core reset of the specification against the
RTL of the scheduler, ``frame_buffer`` and ``line_tx``, and then measured by a
top-level scenario written for it.

Row F5 was found by ``irq_bits_2_3``, whose ECC check saw reads of rows that
no frame had written, and was then traced through the write and read sides of
``frame_buffer``.

Rows F3 and F4 were found by the resend monitor of the top-level testbench,
which fails a resend request after a resync that no lost cell explains. F3 had
been seen once before, in a probe of the 5 km line. Both cases were then worked
through the resync phases of ``link_control``, the rewind register in
``ilish_top`` and the scheduler's decision phases.

Row F6 was found by the resend monitor in the long link file
``sched_deficit`` and then worked through the resync phases of
``link_control`` for a cut of one direction of the line.

Rows P1 to P3 were found by probes of the image, two images back to back on
a 200 ns line, with register writes while the links run, a stopped
reference in mid-frame and soft resets in mid-traffic, and then worked through
the RTL of ``credit_proxy``, ``client_port`` and ``clock_reset``. Rows P4 and
P5 were found in the same way, with a core reset on an idle line and a login
frame still waiting in an egress buffer across a Link Reset, and then worked
through the RTL of ``line_tx_framer`` and of ``egress_buffer`` and
``credit_proxy``.

Rows D2 and F7 come from a review of the frame rule, the clamp of
``ADVERTISED`` at 6 and the rule for a request word in ``DONE``. The cases
were worked through the Credit proxy rules and the Line loss and resync
section of the specification and through the RTL of ``credit_proxy``,
``frame_buffer``, the scheduler and ``link_control``. F7 was then shown by a
link file written for it.

Tests named ``top:...`` are scenarios of the top-level testbench
(``tests/top``), ``unit:...`` are unit testbenches, ``model:...`` are the
Murphi models (``make model``) and ``cpp:...`` the C++ model's runs. The
*Status* column says whether the covering test exists and passes at the commit
named in the README. "Listed miss" means the test runs and fails, and stands
in ``tests/known_misses.txt`` and the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 20 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A FLOGI carrying BB_Credit 16 is rewritten to 6 at ingress while its
       original CRC travels on, so the far egress fails the CRC and drops
       every login.
     - high
     - Snoop at ingress, rewrite at egress toward the local client, and
       correct the CRC with the received frame's syndrome so a bad frame stays
       bad.
     - ``top:login``, ``unit:egress_buffer``
     - unit and top tests pass
   * - R2
     - A bit error in a tag drops up to 2,044 words. About 109 rows of the
       client were counted as sent but never come back as freed, and after a
       few errors the client deadlocks.
     - high
     - Every tag carries the client's running row count. The receiver returns
       rows lost on the line on the next good tag, and counts dropped frames'
       rows as freed.
     - ``top:tag_errors``, ``model:link``
     - model and top test pass (the earlier top failure was the scenario's drain time, not credit)
   * - R3
     - A single FCP_CMND's only cell is lost. The far end sees no gap and
       nothing asks for a resend.
     - high
     - Credit words carry the sender's last fully sent sequence. A receiver
       behind it requests a resend. A CRC failure with good ingress status is
       a gap.
     - ``top:lost_last_frame``, ``model:link``
     - model and top test pass
   * - R4
     - End B is reset while end A's client is at sequence 40,000. B expects 0,
       A keeps rewinding, and traffic livelocks.
     - high
     - Resync words carry the first unacknowledged sequence and a fresh bit.
       A receiver adopts the sender's sequence when either end is fresh, and
       the sender rebases its credit on the receiver's rows seen.
     - ``top:reset_one_image``, ``top:reset_twice``, ``model:link``
     - model and top tests pass; delivery through resets is now at most once
   * - R5
     - A client clock stops with its FIFO empty. Resetting the receive domain
       moves the write pointer to 0 and core delivers 319 stale words again.
     - high
     - Crossing pointers and cumulative counters are reset only at power-on.
       Core flushes by adopting the synchronized write pointer.
     - ``top:client_clock_stop``, ``unit:client_port``, ``unit:common``
     - unit and top tests pass
   * - R6
     - During a line outage a client with six held frames starts Link Reset,
       gets LRR and sends six more frames into 132 free pages.
     - high
     - Link recovery completes only when the free quota backs a full set of
       credits (see S1 for the rule that replaced "slots drained").
     - ``top:link_reset_outage``, ``unit:credit_proxy``
     - unit and top tests pass
   * - R7
     - A 2,048-byte payload leaves 28 bytes in its last cell, and a count of
       8-byte words cannot place the CRC.
     - medium
     - Tags count 4-byte words (1 to 32).
     - ``top:payload_mod8``, ``unit:frame_buffer``
     - unit and top tests pass
   * - R8
     - With weights 3,1,1,1,1,1,1,1 and every client saturated, the line is
       not oversubscribed, so each client gets 12.5% and an image-level share
       test cannot pass.
     - medium
     - The specification records the arithmetic. The million-frame share test
       runs on the model with every queue backlogged, and the image-level test
       checks full rate for each saturated client.
     - ``cpp:share``, ``top:saturated_short``, ``top:saturated_largest`` (``make full``)
     - share run passes (35 of 35); both saturated runs on the 5 km line pass (``runs/full/``)
   * - R9
     - 68-byte frames keep 118 pages in flight against a quota of 116.
     - medium
     - A 21st group of four block RAMs: 2,688 pages, 336 a client, 132 for
       frames in flight.
     - ``scripts/budgets.py``, ``top:saturated_short`` (``make full``)
     - sum passes; the 68-byte saturated run on the 5 km line passes (``runs/full/``)
   * - R10
     - The line sum used a 1.050 tag factor and 4 marker words, where 2,052
       stored bytes give 1.052 and the marker's idle lead-in costs up to 16
       more.
     - low
     - The line sum is 7.48 Gb/s, a 6.5% margin.
     - ``scripts/budgets.py``, ``top:saturated_short``, ``top:saturated_largest``
     - sum passes; both saturated runs pass (``runs/full/``)
   * - R11
     - A cell can be a tag and one word, shorter than the five words a decision
       was assumed to carry.
     - low
     - Decisions every four core cycles (22.5 M/s) against at most 14.2 M
       cells/s from eight clients at full rate, with ``line_tx`` holding cells
       in its FIFO.
     - ``top:short_cells``, ``model:sched``
     - model and top test pass
   * - R12
     - The page links and free list need three block RAMs each at 12 bits,
       not about four in all.
     - low
     - The free list is threaded through the link table (three block RAMs).
     - block RAM count of the placed design (``runs/``)
     - 144 block RAMs placed (``runs/pnr_runH/``); link table in 3
   * - S1
     - After a long outage both ends hold six largest frames and both clients
       start Link Reset. Each far egress takes only 512 rows, cannot drain to
       its client in Link Reset, and neither slot set drains, so neither client
       gets LRR.
     - high
     - Grants and link recovery are gated on free quota pages, not on drained
       slots: a grant needs ``(held + 1) * 34`` free pages and recovery needs
       ``advertised * 34``. Frames that fit the far egress are acknowledged and
       free enough pages. That holds up to 6 credits: at *n* credits *n* - 3
       frames stay, and ``336 - 34 (n - 3) >= 34 n`` fails from 7 on (200
       free pages against 238), whatever the grant rule, because the credits
       come from the link initialization. ``ADVERTISED`` is clamped to 6.
     - ``top:link_reset_outage``, ``top:outage_at_clamp`` (7 written at both
       images, six largest frames queued at each end through the outage and
       the Link Resets), ``cpp`` proxy cases
     - fixed at 6 credits. ``top:outage_at_clamp`` passes on seed 1 (links
       Active 97 µs after the line returns) and fails on the RTL of
       ``39659a1``, where a write of 7 stores 7, seven frames stay queued
       at 200 free pages and both links stay in OL2.
       ``top:link_reset_outage`` passes on seed 1
   * - S2
     - One bad tag soon after a marker drops all 512 rows of a lone client's
       credit. The resend needs credit, which only a good tag could return.
     - high
     - Normal credit words carry the sender's running row count too, taken in
       line order, and the receiver returns lost rows on any good credit word.
     - ``top:tag_errors``, ``model:link``
     - model and top test pass
   * - S3
     - A resent frame's first cell is lost again. Without an epoch in the tags
       the receiver cannot tell new copies from old ones.
     - medium
     - Tags carry the epoch being served and credit words carry it beside the
       last sent sequence. The receiver requests again only on evidence of its
       current epoch.
     - ``top:resend_lost_again``, ``model:link``
     - model found the fault, rule fixed; model and top test pass
   * - S4
     - A client restarts and sends OLS during an outage. The port answers LR,
       the client answers LRR, and the link becomes Active without the proxy
       ever sending LRR, so the gate is bypassed.
     - high
     - While recovery is not allowed, a port that receives OLS keeps sending
       OLS, so Active is reached only through an LRR that the port sends.
     - ``top:link_reset_outage``, ``unit:client_port``
     - client_port unit test and top test pass
   * - S5
     - A credit word reporting frame 20 as sent leaves before frame 20's last
       cell, which still waits in the cell FIFO, and the far end requests a
       false resend.
     - medium
     - ``line_tx`` takes the last sent sequence, its epoch and the row count
       from the tags as they leave. ``line_rx`` passes credit words to core in
       the same FIFO as the cells.
     - ``unit:line``, ``unit:link_control``
     - line and link_control unit tests pass
   * - S6
     - A 128-byte frame's only cell is full one word before the EOF arrives.
       Sent at once, its tag cannot carry the EOF, and no cell is left for it.
     - medium
     - An open frame's full cell is ready only when the word after it has
       arrived, so the final cell always carries data and the EOF.
     - ``top:eof_on_cell_boundary``, ``unit:frame_buffer``
     - unit and top tests pass
   * - T1
     - #. End A has sent client 0's frames 90 to 99 in full (``top`` is 100),
          and its cell FIFO still holds the one-cell frames 100 and 101. The
          core of end B is reset at 0 µs.
       #. At 26 µs A takes B's first fresh request word and its scheduler
          stops. The FIFO still drains, and the last tags of 100 and 101
          leave at 26.3 µs. B is fresh and drops them.
       #. A's next credit slot for client 0 is at 27 µs, so its first
          acknowledge word carries ``tx_seq`` 101. B adopts ``next`` 102 and
          A drops frames 90 to 101.
       #. Frames 100 and 101 left after A learned of the reset, so no life of
          B can have delivered them, yet they are never sent again. Up to one
          credit rotation of FIFO drain is lost (about 24 short frames).
     - low
     - Resync words carry ``top`` as latched when the new far life was
       detected, not the running ``top``. Frames whose last cell leaves later
       are then sent again after the drop. ``line_tx`` latches ``top`` when the
       client's ``credit_info`` first shows a resync phase with ``far_fresh``
       set and the image not fresh, and again on a new far epoch. Frames whose
       last cell leaves in the few cycles of that crossing after
       ``link_control`` took the far word, or in the cycle after a change of
       the client's own hold fields, in which the running ``top`` is still
       sent, can still be dropped. The running ``top`` was first sent after a
       change of any client's fields, so a resync word of one client built in
       the cycle of another client's resync step passed over frames that had
       left microseconds before (``far_reset_last_cell`` lost one at seed 1
       once the reset timing moved by a few cycles); the guard is now per
       client.
     - ``model:link_reset_fifo`` and ``model:cx_fifo_top``. The model has a
       one-cell FIFO in these settings, and the ghost ``top`` is latched when
       the sender sees the reset. ``top:far_reset_last_cell`` resets the west
       core under one-cell east traffic until some frame's last cell is in
       the east cell FIFO when the resync reaches ``line_tx``, and every frame
       whose last cell leaves after that must arrive.
     - fixed; ``link_reset_fifo`` passes and ``cx_fifo_top`` shows the loss
       with the running ``top``. ``unit:line`` checks every resync word
       against the held ``top``. ``top:far_reset_last_cell`` passes on seeds
       1 and 2 (3 and 1 frames from the FIFO, first round), and with the
       running ``top`` forced (``+plant=running_top``, seed 1) all five such
       frames are lost and it fails
   * - T2
     - #. As in T1 without the FIFO frames: B adopts ``next`` 100 at 53 µs,
          goes to ``ACK`` and sends its fresh acknowledge word at 54 µs.
       #. At 54.5 µs, inside B's ``ACK`` phase (about one credit rotation),
          the A-to-B direction goes down. B returns to ``REQ``, still fresh,
          with ``next`` 100. The B-to-A direction stays up.
       #. At 80 µs A takes B's acknowledge word in ``ACK``, drops 90 to 99,
          reaches ``DONE`` and sends its held frames 100 to 109 in full into
          the dead direction. B's request words arrive one line delay after B lost
          lock and take A back through ``REQ`` (rewind to ``una`` 100) to
          ``ACK``.
       #. When the direction returns, B hears A's acknowledge word with
          ``tx_seq`` 109. Adoption is repeated in ``REQ``, so B takes
          ``next`` 110, and its fresh acknowledge word makes A drop 100 to
          109.
       #. Frames 100 to 109 reached no life of B and were lost only on the
          line. Without the reset the line loss would have replayed them,
          as the requirements' no-loss rule for line losses asks.
     - medium
     - A fresh end adopts ``next`` once for each far life. A line loss
       before ``DONE`` keeps its ``next``, and only a new far life lets it
       adopt again. A's drop then stops at 100, and 100 to 109 are sent
       again. ``link_control`` keeps ``adopted_q`` for each client, cleared by
       ``core_rst`` and by a new far life.
     - ``model:link_reset_receiver_down`` with ``lost_below`` raised only at
       the first adoption, ``model:cx_readopt_down``,
       ``top:link_readopt_down``
     - fixed; the model configuration passes and ``cx_readopt_down`` shows
       the loss with repeated adoption. ``top:link_readopt_down`` and the
       ``readopt_down`` case of ``unit:link_control`` pass, and the unit case
       fails on the earlier RTL
   * - T3
     - #. Since power-on, B's egress buffer of client 0 has taken 700 rows
          (``written_q`` in ``link_control`` is 700) and its client has read
          600, so 100 rows are held.
       #. The core of B is reset. The egress buffer rebases its counts on
          the frames it keeps, so its freed count becomes 924 (minus 100,
          as ``unit:egress_buffer`` expects), but ``written_q`` counts from
          power-on and stays at 700.
       #. B's credit words now carry ``rx_freed`` = 924 + seen - 700, which
          is 700 rows below the true seen - 100.
       #. A's view of B's egress becomes 800 rows. That is above 512, so A
          never grants client 0 toward B again. With 300 rows written before
          the reset, 300 rows of A's credit leak for good. With 1,000 rows,
          A's view wraps to 76 rows against 100 held, and A overfills B's
          egress by 24 rows.
     - high
     - Clear ``written_q`` with ``core_rst`` as well, so that it counts from
       the point where the egress buffer rebases. Rows issued but not yet
       taken by the egress at the reset are then dropped on both sides. The
       ``ptr_rst`` entry of the ``link_control`` port table and the RTL
       comment, which say the counts stay in step across a core reset, change
       with it.
     - ``top:domain_resets``, ``unit:link_control`` (``reset_freed``). The link model keeps its receive counts through a core reset, so it cannot show this.
     - fixed (``written_q`` cleared by ``core_rst``, scheduler ``sent`` kept through a core reset); unit and top tests pass
   * - T4
     - Both images leave power-on fresh with epoch 4. Every first word has
       ``far_fresh`` clear, so neither end hears the other. The
       specification's rule 2 says a fresh end takes only the rows of a word
       it does not hear, and ``far_fresh`` is set from "the last credit word
       this end took". Built that way, neither end ever sets ``far_fresh``,
       no word is ever heard, and both ends stay in ``REQ`` after every
       power-on.
     - medium
     - The specification states that every far word, heard or not, sets
       ``far_fresh`` from its fresh bit and the far epoch from the
       ``rx_epoch`` of a fresh word, and that rule 5 applies to every word.
       The link model already does this.
     - ``model:link_reset_twice`` (both ends fresh), which checks the
       model's rule, not the text.
     - fixed in the specification text
   * - T5
     - The bound on ``rst_n`` uses three marker periods (49 µs) as our lock
       time, but it needs the shortest lock. Lock is declared on the third
       sighting, two periods (32.8 µs) after the first, and the first can
       come at once. Far words sent until the far end drops lock arrive up to
       2 x 26 + 33 = 85 µs after ``rst_n`` falls, so with markers alone
       ``rst_n`` must stay low for 52 µs, not 36 µs. The RTL is safe only
       because ``line_rx`` stays in reset until the ``line_rx_clk`` monitor
       has seen 4,096 steady core cycles (45.5 µs) and the edge clock has
       restarted (0.3 µs). The earliest lock is then 78.6 µs after
       ``rst_n`` rises, and 6.4 µs of reset is enough. Note also that
       ``rst_n`` holds the transmit ODDRX2F in reset, so the forwarded clock
       stops and the far end drops lock 1.4 µs after it stops arriving.
     - low
     - Derive the bound from the earliest lock and name the monitor wait
       that it rests on. Nothing enforced that length, so the image now
       stretches every ``rst_n`` pulse on ``ref_clk`` until 512
       reference cycles (20.48 µs) after ``rst_n`` rises. A pulse of one
       reference cycle or a shorter glitch gives the same full reset. The
       testbench asserts in every scenario that a reset image takes no credit
       word within two line delays plus 33 µs of ``rst_n`` falling.
     - ``unit:clock_reset`` (pulses of 3 ns, one reference cycle and 50 µs),
       ``top:reset_short_pulse`` (one reference cycle in mid-traffic), the
       testbench assertion, ``scripts/budgets.py`` (reset stretch row). The
       link model has no time.
     - fixed. ``unit:clock_reset`` passes its pulse checks in Verilator and
       Icarus, and six of them fail in each on the RTL without the stretch.
       ``top:reset_short_pulse`` passes on the 200 ns line (first credit word
       taken 103.9 µs after ``rst_n`` fell) and on the 25 µs line (103.5 µs
       against a window of 83 µs), and fails without the stretch
       (``ptr_rst`` held 0.15 µs, frames lost after the reset). The
       assertion fired without the stretch on a 40 µs line (a word taken
       94.2 µs after ``rst_n`` fell, window 113 µs)
   * - T6
     - The resync time (187 µs in Sums, about 190 µs in Line loss and
       resync) leaves out the ``line_rx_clk`` monitor. When the forwarded
       clock was lost (a far ``rst_n`` or ``line_tx_clk`` reset, or a line
       module failure), ``line_rx`` stays in reset for 45.5 µs after the
       clock returns, then the edge clock restarts (0.3 µs) and DELAYF trims
       (up to 4.1 µs) before the 50 µs lock. With two round trips of 52 µs
       (line modules included) and two credit rotations the sum is
       45.5 + 0.3 + 4.1 + 50 + 104 + 4.1 = 208 µs.
     - low
     - Add the monitor wait, the trim and the line modules to the sum in the
       specification and in ``scripts/budgets.py``. The 1 ms limit still
       holds with a wide margin.
     - ``scripts/budgets.py`` (208 µs)
     - fixed; ``scripts/budgets.py`` prints 208 µs
   * - U1
     - #. The client of one egress buffer has stopped reading and the buffer
          holds 509 rows.
       #. A good frame of 5 rows arrives beyond the space, for example after
          a credit count has drifted as in T3. Rows 1 to 3 are stored and
          rows 4 and 5 do not fit.
       #. ``frame_check`` finds the CRC good in the cycle after the last row.
          The buffer must still drop the frame, report ``good`` low and count
          its rows as freed, because it overflowed.
       #. No test writes past the space. The sender of ``unit:egress_buffer``
          waits for credit and fills the buffer to exactly 512 rows, and none
          of the top-level scenarios sets out to overfill an egress buffer.
          With ``!overflow_now`` taken out of ``commit`` and ``good_now``, the
          testbench of ``unit:egress_buffer`` (seed 1, commit ``058ccbc``)
          still passes all 15 of its simulation checks.
     - low
     - Add a phase to ``unit:egress_buffer`` that stops the client, fills the
       buffer to 509 rows and writes two frames past the space without
       waiting for credit (one cut part way, one with no room at all). Each
       must give ``done`` with ``good`` low and no commit, and once the
       client reads again the frames before them must arrive and the freed
       count must return to the rows sent.
     - ``unit:egress_buffer`` (frames written past the space). With the client
       stopped and 509 rows in use, a 5-row frame has room for 3 rows. Its
       drop gives those rows back, so a 3-row frame then fills the buffer
       exactly, and a second 3-row frame has no room at all.
     - closed. The phase passes on seeds 1 to 12. With ``!overflow_now``
       taken out of ``commit`` and ``good_now`` the testbench fails 5 of its
       17 simulation checks, the two of this phase among them.
   * - C1
     - #. The transmitter toward client 4 is 300 words into a 2,140-byte
          frame when the client sends LR (or its receiver loses sync, or its
          clock stops).
       #. The transmitter finishes the frame. The client is no longer Active
          and drops it.
       #. The egress buffer freed the frame's rows as they left, and the far
          end freed its pages when the frame was checked, so no copy is left.
          The frame is lost, where the requirements allow no loss through a
          client loss.
     - high
     - A frame is delivered only when its EOF leaves while the client is in
       sync and sending Idles. Otherwise it is cut with EOFa and sent again
       whole, ahead of later frames, from a resend store in the transmitter
       (1,024 x 32, two block RAMs a client) and the rows still in the egress
       buffer. Keeping the rows in the egress buffer until the EOF instead
       would add a second largest frame to the egress sum (10,137 bytes of
       8,192 at 5 km). A frame whose EOF leaves before the transmitter sees
       the client leave still counts as delivered, and it is lost if the
       client had stopped receiving. The window is the detection time (0.22
       to 0.26 µs after LR, 0.26 to 0.29 µs after a loss of sync, about
       1.58 µs after a stopped clock) plus twice the client's cable delay,
       and the loss is at most the smaller of BB_Credit and the frames that
       end in it (one, or three after a stopped clock, on a 10 m cable). This
       falls short of no loss through a client loss. The transmitter cannot
       tell a frame of the window that the client kept from one it dropped,
       so sending it again could duplicate it, and a frame cannot be held
       open before its EOF. The specification states the limit.
     - ``unit:egress_to_client`` (LR from the client in a largest frame with
       one credit, a Link Reset of our own, a loss of sync swept over every
       cycle of a frame and of its resend), ``top:client_clock_stop``,
       ``top:client_los``, ``top:client_nos_ols``
     - fixed in the transmitter, with the window above left open. The unit
       test passes on seeds 1 to 8. The three top scenarios pass and cut 1, 4
       and 2 frames on seed 1, each sent again and delivered once, but they
       cut them by chance. No top-level scenario yet cuts a frame on purpose,
       and none checks the frames that end before the transmitter sees the
       client leave.
   * - C2
     - #. Client 2 sends LR, so its transmitter holds two frames that are
          ready. The egress reader has handed rows 0 and 1 of the first frame
          to the register slice (``u_egress_slice``), and they are freed.
       #. A ``client_tx_clk`` reset (``SOFT_RESET`` bit 3) clears the slice
          and the reader's sequencing.
       #. After the reset the transmitter drops the rest of the first frame
          as rows without a start. The frame is lost although it was never
          started, and the frames delivered counter counted it at commit.
          The frame behind a frame cut on its EOF is lost in the same way,
          where the specification allows only the frame being sent or cut.
     - medium
     - The slice and the reader's sequencing, login rewrite state included,
       are reset only by ``ptr_rst``, like the reader's pointers, so their
       rows wait through a transmit reset. ``ptr_rst`` is released while
       ``client_tx_rst`` still holds the transmitter with ``eg_ready`` low,
       so the release meets idle logic. The ``tx_rst`` ports of
       ``egress_buffer`` and ``egress_reader`` are removed.
     - ``unit:egress_to_client`` (``tb_client_resend``: transmit resets
       between frames, with a cut frame waiting, in mid-frame and with a
       login frame half in the slice, and the slice idle when ``ptr_rst``
       ends), ``unit:egress_buffer`` (transmit resets after row 0 of a login
       frame and between frames, the rest of the frame offered row for row),
       ``top:client_tx_reset_slice`` (four idle transmitters with a row in
       the slice and four in mid-frame at a west transmit reset)
     - fixed. ``tb_client_resend`` passes all 20 checks on seeds 1 to 3.
       With the slice reset by ``tx_rst`` again it fails 3 of 20 (seed 1),
       and the egress_buffer test fails its transmit reset check against
       the previous read side. ``top:client_tx_reset_slice`` passes on seeds
       1 and 2, losing one frame at each busy transmitter and none at the
       idle ones, and with the idle slices cleared at the reset
       (``+plant=slice_reset``, seed 1) each idle client loses a frame and
       it fails.
   * - C3
     - A client loss cuts a frame with EOFa, or a transmit reset loses the
       frame being sent. No host counter sees either, and the frames
       delivered counter has counted the lost frame at commit, so the host
       cannot tell what a client loss or a transmit reset cost.
     - low
     - Each client port follows its frames out of the transmitter and gives
       core three event pulses: a frame's EOF has left the pins, an EOFa was
       sent, and a frame whose first row was taken was still open when a
       ``client_tx_clk`` reset came. The open flag and the counts that cross
       to core are reset only by ``ptr_rst``, because the transmit reset
       clears the transmitter's own record. host_regs counts the cuts at
       offset 7 and the losses at offset 0xC of each client's block, and
       frames delivered now counts at the EOF instead of at the commit.
     - ``unit:host_regs`` (both counters counted, cleared alone and
       saturating), ``unit:client_port`` (one loss for a reset in mid-frame,
       none for two resets between frames, and a delivery for every frame
       taken whole), ``top:client_loss_counters`` (every client's three
       counters against the frames the client took, the EOFa it saw and the
       frames that never arrived, after a loss of signal and after a west
       transmit reset)
     - fixed. ``top:client_loss_counters`` passes on seed 1
       (``tests/top/run.sh client_loss_counters``, 918 µs simulated). The
       loss of signal cut two frames toward east client 1 and two toward
       west client 4, and the transmit reset lost one frame toward each west
       client, eight in all, as many as the scoreboard skipped. On the RTL of
       ``c850f6d`` the same scenario fails with 20 errors: frames cut reads 0
       where the client saw 2, frames lost reads 0 where 1 was lost, and
       frames delivered is one above the frames each west client took.
       ``unit:client_port`` passes on seeds 1 to 3 and fails its new check
       (2 losses for 1) when the open flag is not cleared by a delivery.
       ``unit:host_regs`` passes every counter check. It fails its count,
       clear and saturation checks with the two event inputs swapped, and its
       saturation check with saturation taken out of counters 7 and 8.
   * - F1
     - #. The west core is reset while an east client is sending. East has
          granted the last cells of frames *n* and *n* + 1 of the client,
          and their rows still wait in the grant queue behind other
          clients' cells.
       #. The resync acknowledgement from the new west core carries ``next``
          *n* + 2, so east takes frames up to *n* + 1 as acknowledged.
       #. The free engine frees both frames within a few cycles, because
          the grant cursor has left them, and their pages can be handed out
          again 3 cycles later.
       #. The rows of both frames are then read from pages that may already
          hold another frame. The top-level bench saw 23 such reads in
          ``host`` (east clients 3 and 7) and 32 in ``domain_resets`` (east
          client 6) on seed 1.
     - medium. The cells are of frames below the far end's ``next``, which
       its receiver does not accept, but the reads break the rule that a
       page has one owner and spend line time on data that may be another
       frame's.
     - Each client counts its granted cells until their last row leaves the
       data store, and keeps the lowest frame that may still be read
       (``reads_done``). A frame is freed only when the grant cursor has left
       it and it lies below ``reads_done``, or no cell of the client is in
       flight. A rewind lowers ``reads_done`` to its target if that is lower and counts off
       the cells granted before it, which still return first. The ports are
       unchanged, and the unit testbench as it stood before this case gives
       the same cycle counts and results on seeds 1 to 3 with and without the
       fix.
     - ``unit:frame_buffer`` (resync acknowledgements, each taking every
       frame granted in full while one of them is still queued or being
       read, about 25 a run; no row read of a freed frame),
       ``top:host``, ``top:domain_resets`` (row reads of freed frames)
     - fixed. The unit test passes on seeds 1 to 3 and fails on the earlier
       RTL with 244, 493 and 833 row reads of freed frames. ``top:host``
       passes on seed 1, but no acknowledgement met a frame being read in
       that run. ``top:domain_resets`` has no row read of a freed frame (8
       reads of acknowledged frames before their free) and stays a listed
       miss for a scheduler model mismatch. No test shows the need for the
       stale count: with returns of cells granted before a rewind allowed to
       move ``reads_done``, the unit test still passes.
   * - H1
     - The host writes 15 to ``ADVERTISED``, which stores it. ``lr_allow``
       then needs 15 x 34 = 510 free pages of a quota of 336, so it never
       rises, and neither a Link Reset nor a link initialization through
       OL2 completes. Every link of the image stays down.
     - medium
     - A write of 7 to 15 stores 6 (``ADVERTISED_MAX`` in ``ilish_pkg``).
       The quota of 336 pages would back 9 credits at 34 pages a credit,
       but row S1 allows no more than 6. A write of 0 still stores 1.
     - ``unit:host_regs`` (writes of 0 to 15, with upper bits set, and
       through a core reset), ``top:advertised_clamp`` (15 written at both
       images before the first link initialization, then a login, a Link
       Reset and six frames sent without an R_RDY)
     - fixed. Both tests pass on seed 1 and fail on the RTL of ``39659a1``,
       where a write of 7 to 15 stores 7 to 9 (``unit:host_regs`` 30 of 34,
       ``top:advertised_clamp`` reads 9 and logs in with BB_Credit 9). On the
       RTL of release 1.0 ``ADVERTISED`` read 15 and every link stayed in OL2
   * - D1
     - #. Client 3 at both ends sends largest frames and withholds R_RDY.
          Each image sends it 8 frames on its BB_Credit, and its egress
          buffer then fills (512 rows), so remote credit at the far image
          falls to 0.
       #. Each far queue grows until no grant is left: nine frames, 30 free
          pages, ``held`` 0.
       #. Both clients start a Link Reset. ``lr_allow`` needs 204 free pages,
          so six frames must leave each queue, but each drains only into a
          far egress buffer that empties once the other link is Active.
          Neither link comes back, and 12 frames each way stay undelivered.
     - high
     - A grant also needs ``held + unsent + 1 <= (9 - advertised) + fit``,
       with ``unsent`` the client's frames in ``frame_buffer`` not yet sent
       in full and ``fit`` the largest frames that the scheduler's remote
       credit of the client holds (0 to 3). Behind a full far egress at
       most ``9 - advertised`` frames then stay queued, which leaves the
       ``30 + 34 x advertised`` free pages that ``lr_allow`` needs.
       ``lr_allow`` is unchanged. A link initialization still loads
       ``held`` without the rule, so a client that stalls again at both
       ends right after each Link Reset, with a far BB_Credit too small to
       empty the far egress, can deadlock again (worked by hand).
     - ``top:client_stall_both_ends``, ``unit:credit_proxy`` (the rule's
       boundaries and a stalled far end), ``unit:frame_buffer`` (the count
       of unsent frames), ``unit:scheduler`` (``remote_fit``), ``cpp`` proxy
       frame cases
     - fixed, except the reload after a Link Reset. ``top:client_stall_both_ends``
       passes on seeds 1 to 3 (queues stop at 3 frames and 234 free pages,
       links Active 1.0 µs after the Link Resets) and fails on the RTL of
       ``39659a1`` (9 frames, 30 free pages, links in OL2). The unit and
       model cases fail on the earlier rule (9 of 56 and 9 of 815)
   * - F2
     - #. The line is cut for 100 µs while every west client sends four
          largest frames. 9 µs after every west client is enabled again,
          with the cell FIFO filling, the west core is reset.
       #. 46 rows of client 2 (46 to 54 rows of every client) were granted
          and counted in the scheduler's ``sent``, but their tags had not
          reached ``line_tx``. The reset drops them with the frame buffer
          and the cell FIFO, and ``sent`` keeps them.
       #. ``line_tx``'s row count, which the east receiver follows, never
          includes them, so with nothing in flight west's remote credit of
          client 2 reads 466 rows and stays there until the client sends
          again.
     - medium. Credit is short, never over. An idle client keeps a credit
       below 512 rows, which the requirements count as a leak, and the
       shortfall can approach 512 rows when the cell FIFO holds mostly one
       client's cells (466 entries are 51 full cells).
     - While a client is fresh, ``line_tx`` moves its row count forward to
       the scheduler's ``sent``, which rides in the ``credit_info`` bundle
       and is loaded only while the client is fresh. The far receiver takes
       it from the next credit word and counts the dropped rows as freed.
     - ``top:core_reset_queued_grants``, ``unit:line`` (a transmit core
       reset with cells of client 6 queued and client 6 fresh)
     - fixed. On the RTL of ``c850f6d`` the scenario fails on seeds 1 and
       2 with every west credit at 512 less the rows queued at the reset
       (458 to 466 rows) 44 µs after the reset, back at 512 only 12.7 to
       27.3 µs after the clients send again. With the fix every credit
       reads 512 within 7 µs of the reset (client 2 at 5.5 µs), and the
       scenario passes on seeds 1 to 3.
       The line unit test passes on seeds 1 to 3 and fails its tracking
       check on a copy of the RTL without the forward move.
   * - F3
     - #. West's ``rst_n`` is pulsed on the 5 km line while east client 0
          has frames 2 to 18 sent in full and unacknowledged. West adopts
          ``next`` 19 from east's held ``top``.
       #. East, in ``ACK``, takes west's fresh acknowledge word. It
          acknowledges up to 19, rewinds to 19 and reaches ``DONE`` in one
          cycle, and the client is enabled in the cycle after the rewind
          leaves ``link_control``.
       #. The rewind waits in ``ilish_top`` for the decision edge, up to four
          cycles. A decision that samples in that time sees ``cell_avail``
          of the old cursor (frame 2, cell 0), and its grant reaches
          ``frame_buffer`` before the rewind.
       #. The cell leaves in the current epoch, and west, expecting frame
          19, asks for a resend: one round trip lost. Seen in
          ``reset_short_pulse`` on the 5 km line (25.6 µs after east enabled
          client 0) and once in three west resets on the 200 ns line
          (``resync_after_far_reset``, seed 1).
     - low. Nothing is lost or delivered twice, the far end drops the cell
       and the resend costs one round trip.
     - The top level holds a client's ``client_enable`` low toward the
       scheduler while a rewind of that client waits for the decision edge.
       The rewind then reaches ``frame_buffer`` before any decision can pick
       the client, and ``frame_buffer`` holds ``cell_avail`` low until the
       cursor is at the target. The C++ model takes its inputs from the
       decision trace, so it needs no change.
     - ``top:resync_after_far_reset``, the resend monitor of every top
       scenario, ``top:reset_short_pulse`` in the full list
     - fixed. See the README and ``runs/resend_after_resync/`` for the runs
       before and after.
   * - F4
     - #. On a line whose round trip is shorter than a credit word rotation
          (2.05 µs), east reaches ``DONE`` on west's fresh acknowledge word
          and sends frame *n*, the ``next`` that west adopted.
       #. West is still in ``ACK``, waiting for the next east word of the
          client, and being fresh it drops the tag of frame *n*.
       #. The east word arrives, west reaches ``DONE``, and the tag of frame
          *n* + 1 is a gap, so west asks for a resend.
     - low. It costs one short round trip. On the 5 km line the east cells
       arrive more than one round trip after west's ``DONE``.
     - None yet. A fresh end in ``ACK`` could take a current-epoch tag from
       a far end that is not fresh as the end of the exchange, but that
       changes the link rules and needs the link model first.
     - ``top:resync_after_far_reset`` (counted apart, does not fail)
     - open. Seen five times on ``c850f6d`` and four times with the F3 fix
       in ``resync_after_far_reset`` on seed 1, each about 1.1 µs after the
       east enable.
   * - F5
     - #. East client 5 sends beyond its credit while the line is cut, and
          the frame buffer refuses its tenth frame at row 120 for want of a
          page.
       #. The rows taken after the refusal are counted as written, and the
          frame closes aborted with its full 535 words in the descriptor.
       #. Once the line is back, its cells beyond the stored pages follow a
          link that was never written and read page 1200, which no frame
          wrote, and 14 reads are uncorrectable.
     - medium. On the device the reads return another frame's data inside
       the aborted frame, and each refusal costs up to one largest frame of
       line time. A false ECC event is possible.
     - A refused frame closes with 16 words for each stored page plus one,
       that last row passes the store unread, and only rows written count
       as written.
     - ``top:irq_bits_2_3``
     - fixed. Passes at seeds 1 and 2 and fails on ``c850f6d`` (14 and 6
       uncorrectable reads). No test refuses an open frame with the line up.
   * - F6
     - #. The line from west to east is cut for 40 µs while east clients 0 to
          3 are in cell 9 of frame 1 toward west. East loses lock, drops its
          own partial frames and sends request words.
       #. West still has the line from east and takes those words in
          ``DONE``. It goes to ``REQ`` but keeps its partial frames,
          expecting cell 9.
       #. After the resync east rewinds to west's ``rx_next`` and sends
          frame 1 again from cell 0, which west takes as a gap, so it asks
          for a resend of each of the four clients.
     - low. Nothing is lost, but each client that was in mid-frame loses one
       round trip (about 52 µs on the 5 km line). ``sched_deficit`` showed 8
       such requests after its 300 µs outage.
     - A request word heard in ``DONE`` abandons the partial frame and sets
       the expected cell to 0, as a line loss does. A request word in
       ``ACK`` is still ignored (specification, Line loss and resync, for
       the two narrow cases where it can meet a partial frame).
     - ``top:link_outage_from_a``, ``top:link_outage_from_b``,
       ``unit:link_control`` (``one_way_outage``), ``top:link_sched_deficit``
       in the long list, ``model:link`` and the other link configurations
     - fixed. Both new link files pass on seed 1 and fail on ``39659a1``
       with 4 unexplained resend requests each. ``link_sched_deficit``
       passes with none (share ratio 0.5116). The link model allows a
       resend request, so it passes with either rule.
   * - D2
     - #. As in D1, client 3 withholds R_RDY at both ends, each queue stops
          at three largest frames and both Link Resets complete. Both
          clients logged in with BB_Credit 5.
       #. Client 3 keeps withholding R_RDY. The Link Reset loads ``held``
          with 6 at each proxy, and the client sends six more frames, so
          nine enter each queue.
       #. Each far image delivers 5 frames to its client on that BB_Credit,
          and its egress buffer takes one frame of the queue for each, so 5
          leave and 4 stay (136 pages, 200 free).
       #. Both clients start a Link Reset again. ``lr_allow`` needs 204 free
          pages, and neither far egress drains while its link is out of
          Active, so both links stay down even after the client returns
          R_RDY again.
       #. With a BB_Credit *b* at both ends, 9 - *b* frames stay and recovery
          needs ``336 - 34 (9 - b) >= 34 x 6``. Every *b* from 1 to 5 fails,
          and 6 leaves three frames and 234 free pages.
     - medium. Both links of the pair stay down until a core reset, which
       drops the queued frames. It needs a client that withholds R_RDY at
       both ends through two Link Resets and a BB_Credit below 6 at both.
     - A login frame toward a client carries the smaller of ``ADVERTISED``
       and the far client's own BB_Credit, and the proxy loads that login
       credit at each link initialization (row P1). A client with BB_Credit
       *b* at the far end then gets *b* credits from each Link Reset, each
       far egress takes all of them, and the queue stays at ``9 - b`` frames
       or fewer. A client whose far partner has BB_Credit 1 gets one credit.
     - ``top:client_stall_twice`` (clients 1 to 5 log in with *b* = 1 to 5
       at both images and stall twice), ``top:login_far_credit``
     - fixed. ``client_stall_twice`` fails on ``ebe4f66`` with both ports
       sending OLS after the second pair of Link Resets, and passes with
       the login credit rule.
   * - F7
     - #. End A sends two-cell frames (64 words) on all eight clients. In
          the burst after an earlier cut the line limits, so the cell FIFO
          of A fills. The line from B is cut and A loses lock.
       #. The cells granted before the loss keep leaving for up to 466 FIFO
          entries (about 7 µs of line), while the first request word of
          each client leaves within one credit rotation (2.05 µs).
       #. B takes that word in ``DONE`` and drops the partial frame (F6).
          When the next cell of the client is cell 0 of a new frame, B takes
          it in ``REQ`` and keeps the frame open into ``ACK``, where the
          later request words are ignored.
       #. After the resync A rewinds to B's ``rx_next`` and sends the frame
          from cell 0, which B takes as a gap, so it asks for a resend.
     - low. Nothing is lost or delivered twice, but each case costs one
       round trip (about 52 µs on the 5 km line), so a one-way cut under
       load still costs resends. A drained cell that continues the dropped
       frame instead makes B request in ``REQ``, which only counts in the
       resend counter.
     - None yet. A request word heard in ``ACK`` could abandon the partial
       frame as well. The far end keeps sending request words until it
       hears one of ours, which after a cut or a reset takes longer than its
       FIFO drain, so every cell after its last one starts from its rewind.
       That would also cover the two cases that the specification leaves to
       ``ACK``, and it needs the link model first.
     - ``top:link_outage_fifo_drain`` (five cuts of the line from B, 250
       frames on each client of A)
     - open. Failed on seed 1 up to ``729f9dc`` with 6 unexplained resend
       requests, four clients at the fourth cut and two at the fifth (``west
       asks for a resend of client 2 ... last tag frame 14 cell 0 epoch 4,
       expected frame 14 cell 1``), and 13 requests of the other kind while
       east was in resync. Every frame arrived once and in order. It passed
       in the release run of ``3c301ed``, because the entry register of
       ``e2cffbf`` moves the drain against the request words by a cycle.
       Listed miss again since ``667e779``: at seed 1 and 2 west asks for a
       resend of client 4 after the third cut (``last tag frame 13 cell 0
       epoch 4, expected frame 13 cell 1``), on ``59d6c7a`` and with the
       fixes of rows P4 and P5 alike.
   * - P1
     - #. ``ADVERTISED`` is 2 before the links come up, so the client logs
          in with 2 and ``held`` loads 2. With nothing outstanding the host
          writes 5, and three R_RDYs the client is not owed follow.
       #. With the links up at 6 the host writes 2, and the client sends
          ten frames. ``held`` is compared with the live 2, so four frames
          never get an R_RDY.
       #. After a core reset ``ADVERTISED`` reads 6 again, the Link Reset
          loads 6, and the host writes 2. The client, still at its login
          credit of 2, sends two frames, ``held`` falls to 4, and no grant
          follows until the client's own E_D_TOV.
     - high. A client is left short of credit, in case 3 for good, by an
       ordinary register write. Every host that runs ``ADVERTISED`` below 6
       meets case 3 after each core reset.
     - The proxy compares ``held`` with ``life``, the credit loaded at link
       initialization from the login credit, which is the BB_Credit of the
       latest login frame delivered to the client (6 after power-on, kept
       through a core reset, see row P5). A login with more credit raises ``life`` and ``held``
       at once, and one with less waits for the next link initialization.
     - ``top:advertised_raised``, ``top:advertised_lowered``,
       ``top:advertised_core_reset``, ``top:login_far_credit``,
       ``unit:credit_proxy``, ``unit:client_port``
     - fixed. All four scenarios fail on ``ebe4f66`` and pass at seed 1
       with the fix. While a lower login credit waits for the next link
       initialization, frames beyond the client's own credit and within
       ``life`` are answered and not counted as violations.
   * - P2
     - #. East client 2 sends a 263-word frame A, and 3 µs after its SOF the
          east ``ref_clk`` stops for 7 µs. Both PLLs unlock and core is in
          reset for 9.6 µs.
       #. The receive domain keeps writing the crossing FIFO. A ends and a
          535-word frame B starts inside the reset.
       #. After the reset ``client_rx_core`` drops A's tail at one word a
          cycle, so B's SOF reaches the proxy after ``link_init_done`` and
          counts against the new life. The client's next frame C gets two
          R_RDYs, and a frame sent wholly inside the reset reaches the far
          client.
     - high. An R_RDY the client is not owed, and a frame that the client
       sent while the port could not accept it delivered later.
     - A core reset closes the FIFO's write side at once. When core leaves
       reset, a request and answer across the crossing confirm that writing
       has stopped, core flushes the FIFO by adopting the write pointer, and
       only then opens the write side.
     - ``top:ref_stop_frames``, ``top:ref_stop_random``,
       ``unit:client_port``
     - fixed. Both scenarios fail on ``ebe4f66`` (two R_RDYs for frame C,
       and 14 to 16 frames bad at ingress delivered in the random one) and
       pass with the fix.
   * - P3
     - #. The host writes a ``SOFT_RESET`` bit of a client receive domain
          while the client pushes a word every fourth cycle.
       #. The reset comes from a ``core_clk`` flop and is set
          asynchronously, so it reaches ``rx_clk`` at any phase, and the
          FIFO push is gated by the reset as sampled.
       #. Inside the capture window of a pushing edge, the write pointer's
          flops can take different values (``wr_bin`` 0x0FF to anything
          from 0x100 to 0x1FF). Only ``ptr_rst`` clears them, so core reads
          up to 255 entries of the previous lap and delivers old frames
          again. ``client_tx`` gates ``eg_ready`` with the raw ``tx_rst`` in
          the same way.
     - high. Duplicated frames with good status. By estimate about one
       mid-traffic reset in a few hundred.
     - Every ``SOFT_RESET`` request passes a two-flop synchronizer in its
       destination clock before it asserts the domain reset
       (``domain_reset``), and ``client_port`` takes ``tx_rst`` through one
       of its own. Only ``ptr_rst``, a PLL lock, an edge clock start and a
       lost clock assert a reset at once.
     - ``unit:reset_sources`` (structural, on the elaborated design),
       ``unit:clock_reset``, ``unit:cdc_check`` (case ``soft_async``)
     - fixed. No simulation orders a reset inside an edge, so the check is
       structural. It fails on ``ebe4f66`` for 11 of 13 domains, naming
       ``soft_held`` and ``client_soft_held``. The one-flop copies of the
       core and client transmit resets in ``ilish_top`` still follow their
       root reset asynchronously, and that delay is not timed as one path.
   * - P4
     - #. Two images on a 200 ns line, idle. West client 1 has sent
          frames 0 and 1, so west's ``top`` for it is 2. The host writes
          ``SOFT_RESET`` = 1 at west.
       #. The ``credit_info`` bundle turns fresh with ``tx_seq`` 1023, and
          the framer's ``top`` follows it one edge later. A credit word of
          client 1 built in that one line cycle carries ``fresh`` with
          ``tx_seq`` 1, the old life's ``top - 1``.
       #. East sees a new far life and adopts ``next`` 2 from that word.
          The new life's frames 0 and 1 each get their R_RDY at west, east
          drops them and asks for a resend from 2, and only frame 2 is
          delivered.
     - high. Frames answered with R_RDY are lost. By estimate one core
       reset in 256 meets it for each client.
     - A credit word of a client whose bundle shows fresh takes ``tx_seq``
       from the bundle. The other tracked fields were worked through for
       the same lag: the row count only delays freeing, and the normal
       words after a resync name no frame the far end can be missing.
     - ``unit:line`` (every phase of the credit rotation),
       ``top:core_reset_fresh_word`` (the bundle held until client 1's
       word is built)
     - fixed. Both fail on ``59d6c7a`` (16 of 4,792 fresh words wrong a
       seed; frames A and B never delivered) and pass on seeds 1 to 3 with
       the fix.
   * - P5
     - #. East client 5 holds 6 credits. It withholds R_RDY while the far
          client sends two frames, then a 535-word frame and a PLOGI with
          BB_Credit 2, which are committed to east's egress buffer and
          wait there.
       #. The login credit becomes 2 at the commit. East client 5 runs a
          Link Reset, and ``held`` and ``life`` load 2.
       #. Both line directions go down. The client sends four frames on
          its credit of 6 before the PLOGI reaches it. After the line
          returns it gets two R_RDYs, two credit violations are counted,
          and it cannot send again until its own E_D_TOV.
     - high. R_RDYs lost for frames the client sent within its own
       credit. A full far egress holding the grants does the same.
     - The login credit is that of the latest login frame whose EOF has
       left the port. The egress reader marks the row that carries the
       rewritten credit, ``client_port`` keeps it when the transmitter
       takes that row and applies it at the frame's EOF, and the value
       crosses to core for the proxy. A frame lost to a transmit reset
       never counts.
     - ``top:queued_login_outage``, ``top:queued_login_far_full``,
       ``unit:client_port``, ``unit:egress_buffer``
     - fixed. Both scenarios fail on ``59d6c7a`` (two R_RDYs for four
       frames and two violations after the outage, four for eight and four
       behind the full far egress) and pass on seeds 1 and 2 with the fix.

The review of the reset rules found no duplicate delivery. We tried to make a
reset end adopt a ``next`` below a frame that an earlier life delivered, with
core and whole-image resets, two resets within one round trip and words heard
late. Every heard resync word carried a ``top`` above every frame that an
earlier life could have received, and a receiver accepts only its own ``next``.
We found no reordering, for the same reason. The loss of the only fresh
acknowledge word (a reset end stays in ``ACK`` for about one credit rotation, so
it can send none) makes the sender leave ``ACK`` on a normal word without the
drop. It then replays frames below the reset end's ``next``, which requests
past them at the cost of line time only. Tag CRC errors after the drop fall
back to the normal go-back-N rules. With running row counts that agree at both
ends through a core reset (T3 fixed, and the scheduler's ``sent`` kept through
it like the row count in ``line_tx``), a stale word that a reset end hears can
only understate its freed rows, so we found no inflated credit from hearing.
The stated limit of three core resets within one round trip is also reached
when only the second and third fall within one round trip while the first life
is still fresh at the far end, for example with resets at 0, 60 and 100 µs. We
found no duplicate or overflow from it either.

In the review of the shared check we tried, without breaking it, cells of all
eight clients interleaved row by row, back-to-back cells and frames of one
client, frames abandoned part way and resent from their first row, stray rows
that reach a buffer after an abandon, last rows of 1 to 4 words, frames bad at
ingress, core and line-side resets in mid-frame, a row in the first cycle after
a core reset, and the most rows the line can carry (56.9 M rows/s, 63% of the
check's one row a core cycle).


Rate cap plan
-------------

Rows RC1 to RC12 come from a review of the plan in Per-client rate cap, made
against the requirements, the specification and the interface before any of
it was built. Concrete cases were worked through
its rules by hand, and the longer ones (the share run's waits, the proxy's
pacing, a cap turned on and the latency of a capped frame) were stepped in
short scripts that follow the plan as written. Every fix has been taken into
the plan. No RTL, model or test of the cap exists yet, so every row is planned,
not built, and *Covered by* names the test or run that the plan lists.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 28 20 14

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RC1
     - With every weight at 255 and client 0 capped at 50 MB/s, the other
       seven quanta take 126 µs of line time between its turns, not the
       40 µs of one cell a decision. The plan's burst of 32 units loses
       tokens while it waits, and the client gets about 17 MB/s. Capped at
       120 MB/s, above its weight share, with 66 units it gets 4.0% of the
       words against 12.5%.
     - high
     - The wait is taken at the lower of the line's and the decisions' word
       rates (227 M words/s for largest frames, 157.5 M for minimum frames),
       and the burst must hold the rate over it, 99 and 142 units at
       50 MB/s. The plan gives the share run's weights, caps and bursts.
     - ``cpp:share_capped`` (``cap_wait``, ``cap_above_share``),
       ``top:saturated_capped``
     - planned, not built
   * - RC2
     - ``pace_ok`` depended only on the level, so once the level reached 0 the
       proxy granted every missing credit on consecutive cycles. At 10 MB/s
       with ``ADVERTISED`` 6 the client got R_RDYs in bursts of seven every
       1.5 ms and kept about five frames queued (272 pages at the peak), not
       one.
     - medium
     - A capped grant needs ``level >= min(535 x held, 16 x burst)``, so the
       bucket covers every credit held at the largest frame and a full bucket
       still returns all credit. The case then gives two R_RDYs every 428 µs
       and at most four frames (136 pages) queued.
     - ``unit:credit_proxy`` (R_RDY gap after a link initialization, an idle
       client regaining its credit), ``top:rate_cap``
     - planned, not built
   * - RC3
     - A cap turned on in one write (rate 9,102, burst 34) while the client is
       granted in every decision started at -63.4 words instead of 544, and a
       second cell was granted against an empty bucket. The level fell below
       -32 and ``CAP_LEVEL`` read -64. The Murphi environment never turned a
       cap on, so it could not find this.
     - medium
     - Neither bucket is debited while the cap is off, and the first step
       with the cap on loads the full value of the new register, so the case
       leaves 512 words after the first debit. The Murphi environment turns
       the cap off and on.
     - ``model:sched_cap`` (cap turned on), ``model:cx_sched_cap_start``,
       ``unit:scheduler``, ``unit:credit_proxy``, ``top:latency`` (capped)
     - planned, not built
   * - RC4
     - A link initialization loads ``held`` whatever the proxy's level. At
       50 MB/s a second initialization leaves 3,354 words of debt (268 µs),
       past the planned end-of-test wait of 0.26 ms. Only the floor of -8,192
       words bounds the debt, and words below it are forgiven (1,438 after
       three initializations at ``ADVERTISED`` 6).
     - medium
     - The debt is bounded by the floor, and every scenario with a capped
       client and a link initialization waits for the floor plus a burst at
       the capped rate (0.70 ms at 50 MB/s with 32 units). Forgiven words are
       accepted, because the scheduler's bucket still caps line use and the
       quota rule bounds the queue.
     - ``unit:credit_proxy`` (initializations repeated to the floor),
       ``top:client_nos_ols``, ``top:client_clock_lost``,
       ``top:domain_resets``
     - planned, not built
   * - RC5
     - With ``ADVERTISED`` 6 and nine largest frames queued, ``lr_allow``
       needs six of them (3,210 words) to leave, which takes 0.146 s at the
       smallest rate of 16. A client in LR1 declares Link Failure after
       R_T_TOV (100 ms) first.
     - medium
     - The smallest rate is 176 (0.97 MB/s), so the up to nine frames
       (4,815 words) that ``lr_allow`` can need leave within 20 ms, a fifth of
       R_T_TOV.
     - ``unit:host_regs`` (a lower rate stored as 176). No test drains a
       queue at the smallest rate, and the bound rests on the plan's
       arithmetic.
     - planned, not built
   * - RC6
     - A largest frame needs 512 words of bucket (32 units), not 34 units.
       Bursts of 1 to 31 units, which the plan accepted, miss the latency
       limit on an idle line with credit, by about 180 µs at 10 MB/s with one
       unit.
     - medium
     - A write with the cap on stores a burst below 32 units as 32, which
       also replaces the clamp of 0 to 1. The latency target is for a capped
       client with a full bucket.
     - ``unit:host_regs``, ``top:latency`` (capped)
     - planned, not built
   * - RC7
     - ``ProxyModel`` took the cap from the decision trace, sampled once a
       decision. Writes landing in cycles 1, 2 and 3 of one decision switch
       the proxy in three different cycles but look the same in the trace,
       so the per-cycle level compare fails (0.139 words a cycle of mismatch
       from 9,102 to 18,204).
     - medium
     - ``ProxyModel`` takes the cap every cycle beside
       ``advertised_credit`` and registers it as the RTL does.
     - ``top:rate_cap`` (cap turned off and on in mid-traffic),
       ``unit:credit_proxy``
     - planned, not built
   * - RC8
     - A rate of 19,057 is 104.683 MB/s, below the 104.685 MB/s that a client
       can send, and a client 100 ppm fast sends 19,059.2 steps.
     - low
     - A rate of 19,060 or more never holds a client back.
     - none, a figure of the text
     - planned, not built
   * - RC9
     - The step took its cap from the scheduler's entry register without
       saying when that loads. Loaded every cycle, a write landing in cycle 1
       would be in the current step, against the stated boundary.
     - low
     - Only stage 1 copies ``RATE_CAP``, at the end of the decision's first
       cycle.
     - ``unit:scheduler`` (a write in each of the four cycles)
     - planned, not built
   * - RC10
     - The line-down row said every bucket fills to its burst. A proxy's
       bucket fills toward burst + 544 and is still debited by the frames
       sent on credit held through the outage.
     - low
     - The row states both.
     - ``top:line_loss`` (proxy level compared every cycle)
     - planned, not built
   * - RC11
     - The cost table gave 690 flip-flops for eight scheduler buckets of 87,
       which is 696.
     - low
     - The figures agree, with 88 flip-flops a bucket for the on bit that
       the load at turn-on needs (704).
     - size report of the built design (``make size``)
     - planned, not built
   * - RC12
     - ``cx_sched_cap_late`` debited one cycle after the grant edge. If that
       is the edge where stage 3 registers the grant, one cycle later is the
       plan's own debit edge, and the configuration is not late.
     - low
     - It debits one cycle after the edge where ``sent`` counts the grant.
     - ``model:cx_sched_cap_late``
     - planned, not built
