Specification
=============

ilish-mxp extends eight 1GFC links over one 16-pair LVDS line. Two copies of the
image face each other across the line, and client port *i* at one end is paired
with client port *i* at the other. Each image terminates its client links, so
link initialization, idles and R_RDY stay local. Only frames cross the line, cut
into cells of at most 128 bytes and interleaved by weight, together with credit
words that let each end mirror the far end's egress space.

A frame from client *i* is checked and written into the shared frame buffer as
it arrives. The scheduler sends its cells onto the line as soon as a full cell
(or the end of the frame) is in the buffer and the far egress buffer of client
*i* has room. The far end stores the whole frame, checks its CRC and only then
sends it to its client. Frames stay in the shared buffer until the far end
acknowledges them, and a frame lost or damaged on the line is sent again from
the buffer (go-back-N for each client). Ingress is cut-through and egress is
store-and-forward, so an aborted or corrupted frame never starts toward a client.

The device is the LFE5U-85F, speed grade 8, in the CABGA554 package. The pinout
is frozen and given in :doc:`pinout`. Registers and the behaviour seen at the
ports are in :doc:`interface`.

.. contents::
   :local:
   :depth: 1


Clocks and resets
-----------------

The clocks, the PLL settings, the resets and their order, and what a reset of
one domain alone does to the others are in :doc:`clocks_resets`. The core runs
at 90 MHz, the line fabric at 125 MHz on both sides, and the client domains at
the 1GFC character rate of 106.25 MHz.


Client bus
----------

Each client bus is a 5-bit DDR bus in each direction at the character rate, one
character per clock cycle.

=========  ===============================  ====================================
Edge       Receive (``client_rx_data``)     Transmit (``client_tx_data``)
=========  ===============================  ====================================
rising     ``d[3:0]`` and K flag in bit 4   ``d[3:0]`` and K flag in bit 4
falling    ``d[7:4]`` and code violation    ``d[7:4]`` and odd parity over
           in bit 4                         ``d[7:0]`` and K in bit 4
=========  ===============================  ====================================

The falling edge carries the upper half of the character whose lower half came
on the rising edge before it. This holds in both directions. The receive bus is
captured by IDDRX1F on ``client_rx_clk[i]``. The transmit bus leaves through
ODDRX1F on ``client_tx_clk``, and ``client_tx_fwd_clk[i]`` is forwarded by an
ODDRX1F driven with constant 1 and 0 so that it has the same delay as the data.

Transmission words are four characters. A word that begins with K28.5 is an
ordered set. The first character of a data word goes in bits ``[31:24]`` of the
32-bit word everywhere in the design (FC byte order).


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clocks
     - Job
   * - ``client_port``
     - 8
     - ``client_rx_clk[i]``, ``client_tx_clk``, core
     - DDR bus, word alignment, ordered sets, loss of sync, port state machine, CRC-32 check, R_RDY both ways, receive crossing FIFO
   * - ``credit_proxy``
     - 8
     - core
     - R_RDY grants against free quota, login snooping, link recovery gating
   * - ``frame_buffer``
     - 1
     - core
     - row assemblers, write arbiter, SECDED pages, links, free list, descriptors, cell reads
   * - ``scheduler``
     - 1
     - core
     - deficit round robin over cells, remote credit mirror
   * - ``link_control``
     - 1
     - core
     - go-back-N send and receive state, credit word contents, resync
   * - ``line_tx``
     - 1
     - core, ``line_tx_clk``
     - cell crossing FIFO, tags and credit words, markers, scrambler, 16 ODDRX2F lanes
   * - ``line_rx``
     - 1
     - ``line_rx_clk``, core
     - 16 IDDRX2F lanes, alignment, deskew, descrambling, parsing, crossing into core
   * - ``egress_buffer``
     - 8
     - core, ``client_tx_clk``
     - 512-row store, CRC check, BB_Credit rewrite, commit and discard, freed-row count
   * - ``host_regs``
     - 1
     - core
     - SPI slave, registers, counters, trace capture
   * - ``clock_reset``
     - 1
     - all
     - PLLs, edge clocks, dividers, reset synchronizers, clock-loss monitors

The remote credit mirror that the architecture places with the proxies is kept
in the scheduler, where the decision reads it, and the BB_Credit rewrite is done
on the egress buffer's read side, where the frame is already known to qualify.
Both still follow the proxy rules below.

Shared sizes and internal codes are in ``rtl/ilish_pkg.sv``. The line words,
which both images must agree on, are laid out in `Line format`_. Clock crossing
blocks are in ``rtl/common``.


Common blocks
~~~~~~~~~~~~~

============================  ==================================================================
Module                        Behaviour
============================  ==================================================================
``sync_bit``                  two-flop synchronizer for a level, parameter ``STAGES`` (default 2)
``sync_reset``                asynchronous assert, synchronous release after ``STAGES`` flops
``domain_reset``              as ``sync_reset`` for its hard sources, and a request asserted at
                              an edge of its own clock through a two-flop synchronizer
``gray_count_sync``           sends a binary counter across as Gray code and returns it in
                              binary in the destination domain
``async_fifo``                dual-clock FIFO, Gray pointers, parameters ``WIDTH``, ``DEPTH_LOG2``,
                              first-word fall-through read; pointers reset only by ``ptr_rst``
                              (power-on); ``wr_flush``/``rd_flush`` make one side adopt the other
                              side's synchronized pointer
``handshake_bundle``          carries a multi-bit value by toggle request and acknowledge;
                              the destination copy changes only as a whole, and ``dst_update``
                              marks a change in the bits of ``UPDATE_MASK`` (default all);
                              the destination copy resets to ``RESET_VALUE`` (default 0)
============================  ==================================================================


client_port
~~~~~~~~~~~

The receive half captures the DDR bus, aligns transmission words on K28.5 in the
first character, tracks FC-1 synchronization (sync is acquired after three
ordered sets with no invalid word between, and lost after four invalid
transmission words without two good words between them), decodes ordered sets,
checks the CRC-32 of each frame, and writes words into an EBR crossing FIFO
toward core. Received R_RDY are counted as a cumulative Gray count to the
transmit half. Received primitive sequences (LR, LRR, OLS, NOS, Idle) and the
sync state are passed to the transmit half as synchronized levels.

The transmit half runs the FC-FS port state machine (Active, Link Recovery,
Link Failure, Offline), sends frames from the egress buffer, sends one R_RDY for
each grant from the credit proxy, and limits frames in flight to the client's
own BB_Credit. It keeps a copy of the frame it is sending until the EOF has
left, and sends a frame again whole when the client leaves in the middle of it
(see `Client loss`_). It tracks running disparity so that EOF and Idle carry the right
second character.

===============================  ====  ==============  ============================================================
Port                             Dir   Clock           Meaning
===============================  ====  ==============  ============================================================
``rx_clk``                       in    --              client receive clock after its global buffer
``rx_rst``                       in    ``rx_clk``      receive domain reset (held while the clock is lost)
``rx_data[4:0]``                 in    pins            receive DDR bus pins
``rx_los``                       in    async           transceiver loss of signal
``tx_clk``, ``tx_rst``           in    --              client transmit clock and reset
``tx_data[4:0]``                 out   pins            transmit DDR bus pins
``tx_fwd_clk``                   out   pins            forwarded transmit clock
``tx_disable``                   out   pins            transceiver disable, high while ``tx_rst`` or host asks
``core_clk``, ``core_rst``       in    --
``ptr_rst``                      in    async           power-on reset of crossing pointers only
``rx_clk_lost``                  in    core            the receive clock monitor has lost the clock
``cw_valid``, ``cw_ready``       out,  core            word stream toward ``frame_buffer`` and ``credit_proxy``
                                 in
``cw_kind[1:0]``                 out   core            ``cw_kind_e``
``cw_data[31:0]``                out   core            data word, or the SOF code, or EOF code and status
``link_active``                  out   core            the port state machine is Active
``link_init_done``               out   core            one-cycle pulse when the link enters Active
``link_state[2:0]``              out   core            0 Active, 1 Link Recovery, 2 Link Failure, 3 Offline,
                                                       4 loss of sync
``grant_count[7:0]``             in    core            cumulative R_RDY grants from the proxy
``lr_allow``                     in    core            the proxy allows link recovery to complete
``lr_request``                   in    core            the proxy asks for a Link Reset
``client_bb_credit[7:0]``        in    core            the client's own BB_Credit, from login snooping
``crc_error``, ``code_error``    out   core            one-cycle event pulses for counters
``frame_delivered``,             out   core            one-cycle event pulses for counters: a frame's EOF has
``frame_cut``, ``frame_lost``                          left the pins, an EOFa was sent, a frame was lost to a
                                                       transmit reset (see Client loss)
``login_credit[3:0]``            out   core            BB_Credit of the latest login frame delivered to the
                                                       client, 6 after power-on
``eg_valid``, ``eg_ready``       in,   ``tx_clk``      rows from the egress buffer, first-word fall-through
                                 out
``eg_row[127:0]``,               in    ``tx_clk``      egress row and its meta (see `egress_buffer`_)
``eg_meta[15:0]``
===============================  ====  ==============  ============================================================

``cw_kind`` is ``CW_SOF`` (code in ``cw_data[3:0]``), then ``CW_DATA`` for each
word of header, payload and CRC, then ``CW_EOF`` (code in ``cw_data[2:0]``,
status in ``cw_data[5:4]``) or ``CW_ABORT``. The CRC word is part of the data.
A frame longer than 535 words is cut off with ``CW_ABORT``. When ``rx_clk_lost``
rises in the middle of a frame, the core side closes the frame with
``CW_ABORT``, discards the FIFO contents behind it by adopting the write
pointer, and passes nothing from that client until the clock returns and the
next SOF arrives. The FIFO is one PDPW16KD (512 x 36), so the stream never
backs up into the receive domain under normal operation: ``frame_buffer``
accepts one word a cycle from each client.

**Synchronization.** An invalid transmission word is a code violation, a
special character outside the first position, or a first special character
other than K28.5. Sync is acquired after three ordered sets with no invalid
word between. Each invalid word raises an error level and every two valid words
in a row lower it by one. Level 4 loses sync. ``client_rx_los`` high loses sync
at once, after a two-flop synchronizer, and sync is not acquired again while it
stays high. A primitive sequence counts as received after three identical words
in a row and is held until another is recognized, and loss of sync clears it.

**Port states.** After ``tx_rst`` the port starts in OL1.

=========  ==============================================
State      Sends
=========  ==============================================
AC, LR3    Idle
LR1        LR
LR2        LRR if ``lr_allow``, otherwise OLS
LF1, OL1   OLS
LF2, OL3   NOS
OL2        LR if ``lr_allow``, otherwise OLS
=========  ==============================================

Loss of sync for R_T_TOV leads to LF2 (OL3 from OL1). LR1 is entered from AC
with ``lr_allow`` high, on a credit stall of E_D_TOV or on ``lr_request``, and
falls to LF2 after R_T_TOV. LR2 goes to AC only after our LRR has been sent. At
least six primitive signals (Idle or R_RDY) separate frames, and six are sent
in AC before the first frame after entering it, because a client in LR3 leaves
it only on our Idle. On entry to Active, grants not yet sent are dropped and the
R_RDY tallies re-base. The port state and a toggle that flips on each entry to
Active cross to core in one bundle. Both are registered in the same ``tx_clk``
cycle, so ``link_init_done`` follows ``link_active`` by exactly one core cycle.

**When a frame may start.** A frame or an R_RDY starts only while the port is
AC in its own view, which means that the receiver is also in sync and the last
primitive sequence it recognized is Idle. Every entry to AC is made on received
Idles, so the extra conditions matter only after a loss of sync, through which
the port stays AC for up to R_T_TOV. For example, a client whose clock stopped
for 20 µs comes back in OL1 sending OLS, while our receiver is held in reset
until its clock monitor has seen 4,096 steady core cycles (45.5 µs). Frames
for the client wait in its egress buffer meanwhile. A frame already started
when the client leaves is cut and sent again (see `Client loss`_).

**Link Reset on request.** The proxy raises ``lr_request`` when it sees the
link Active without having seen it initialize, which happens after a core
reset and after a loss of sync that the port rode out in AC. With
``lr_request`` and ``lr_allow`` high, the port goes from AC to LR1 and sends LR
once any frame it is sending has ended. The client answers with LRR, the port
sends Idle from LR3 and enters AC on the client's Idles, and the proxy gets
``link_init_done``. A Link Reset keeps the client's login. With the line up,
``link_init_done`` follows the end of a core reset within 22 µs, plus the
client's own reaction to LR and to our Idle:

=====================================================  =========
Step                                                   Time
=====================================================  =========
``line_up``, ``lr_allow``, the state bundle and        0.2 µs
``lr_request`` in core, at most 18 core cycles
crossing to ``tx_clk`` and the next word boundary      0.1 µs
a largest frame already leaving, 537 words             20.2 µs
LR, LRR and Idle recognized, one Idle from us,         0.8 µs
crossings and the state bundle back to core
total                                                  21.3 µs
=====================================================  =========

The client_port unit test (``tests/unit/client_port/run.sh``) measures
20.99 µs from ``lr_request`` to ``link_init_done`` behind a 535-word frame. If
the line is down when the reset ends, the Link Reset waits for ``lr_allow``,
which follows receive lock (at most 100 µs after the line returns, see
`Line loss and resync`_). A client that never answers stays in LR1 until
R_T_TOV and then goes to LF2.

**Receive details.** ``CW_ABORT`` carries ``ST_ABORTED`` and ``EOF_A``. An SOF
inside a frame gives ``CW_ABORT`` and then the new SOF. A frame of more than
535 words is aborted and its EOF ignored. A code violation inside a data word
still passes the word, and the frame ends with ``ST_CODE``. ``code_error``
pulses once for such a frame. Outside a frame only an SOF is passed on. A
rising ``rx_clk_lost`` flushes the FIFO, while a receive reset alone only
closes the frame and waits for the next SOF.

A core reset closes the FIFO's write side at once, so the client's words
during the reset are dropped by the parser, which sees the FIFO full. When
core leaves reset it toggles a request to the receive side, which answers once
its write side has been closed for three cycles. Core then flushes the FIFO by
adopting the write pointer and opens the write side again about 150 ns after
the reset ended. A frame whose SOF came before that is dropped whole, so
nothing that the client sent before the link's new life reaches the proxy.

**Transmit details.** ``client_port`` takes ``tx_rst`` through a two-flop
synchronizer of its own, so ``eg_ready`` and the egress slice change at one
``tx_clk`` edge. From the second edge after ``tx_rst`` rises to the second
after it falls, the data pins are held at zero,
parity included, ``eg_ready`` is low and the forwarded clock keeps running.
``tx_disable`` stays high for two cycles after ``tx_rst`` ends, and the host
can force it high. After a ``client_tx_clk`` reset or ``rst_n``, the
transmitter starts from negative running disparity. The transceiver's encoder
must also start from negative disparity when ``client_tx_disable`` falls after
such a reset, because the zeros on the pins carry no disparity across it. The
pins carry one D0.0, which is neutral, as ``client_tx_disable`` falls, and the
first ordered set follows it. An egress underrun in the middle of a frame
(never expected, because frames are committed whole) ends the frame with EOFa,
and the frame is sent again like a cut one.

**Login credit.** The egress buffer marks the row that carries the rewritten
BB_Credit of a login frame (bit 11 of the meta). The transmit half keeps that
credit when it takes the row and makes it the port's login credit when the
frame's EOF leaves the pins, because the client holds the new credit only from
then. A frame cut with EOFa is sent again whole and counts at that later EOF.
A frame lost to a transmit reset never counts, and neither do the rows of its
rest, which the transmitter drops before the next frame's first row. The value
crosses to core through a ``handshake_bundle`` and reaches the proxy within
about 150 ns of the EOF (two round trips of the bundle and the proxy's input
register). It is reset only by ``ptr_rst``, because the client's login outlives
core and transmit resets.

Link recovery is completed only with ``lr_allow`` high. While it is low, the
port withholds LRR, and a port that receives OLS keeps sending OLS instead of
answering with LR, so the only way back to Active is through an LRR that it
sends (see `Credit proxy rules`_).


credit_proxy
~~~~~~~~~~~~

============================  ====  ===============================================================
Port                          Dir   Meaning
============================  ====  ===============================================================
``cw_valid``, ``cw_ready``,   in    the client word stream, observed where ``frame_buffer`` takes it
``cw_kind``, ``cw_data``
``link_active``,              in    from ``client_port``
``link_init_done``
``quota_free[8:0]``           in    free pages in the client's quota, from ``frame_buffer``
``unsent_frames[7:0]``        in    the client's frames not yet sent in full, from ``frame_buffer``
``remote_fit[1:0]``           in    largest frames that the client's remote credit holds, from
                                    ``scheduler``
``line_up``                   in    from ``link_control``
``login_credit[3:0]``         in    from ``client_port``: the credit of the latest login frame
                                    delivered to the client, 6 after power-on
``grant_count[7:0]``          out   cumulative R_RDY grants
``lr_allow``                  out   link recovery may complete
``lr_request``                out   the link is Active but no initialization has been seen, so
                                    the port is asked for a Link Reset
``client_bb_credit[7:0]``     out   snooped BB_Credit of the client, 1 until a login is seen after
                                    power-on
``held_credit[3:0]``          out   credits the proxy believes the client holds
``violation_count[15:0]``     out   frames the client sent without credit, wrapping
``ptr_rst``                   in    power-on reset of the cumulative ``grant_count`` and of
                                    ``client_bb_credit``
============================  ====  ===============================================================

The proxy registers ``link_active``, ``link_init_done``, ``line_up``,
``quota_free``, ``unsent_frames``, ``remote_fit``, ``login_credit`` and
its SOF strobe as they enter, and ``held``, the grants, the violation count and
``lr_request`` are worked out from these copies. The units that drive them are
far apart on the die (the port by its pins at the edge, ``frame_buffer`` in the
middle), and without the register stage the grant and ``held`` loop ran across
the die and missed ``core_clk``. The quota compare and the frame compare are
made one cycle ahead against every value that ``held`` can take next (one
less, the same, one more, or the login credit), and the registered change
of ``held`` picks the result, so neither compare is in the loop. Each of these
outputs therefore follows the inputs one core cycle later than on the raw
inputs. ``lr_allow`` and the login snoop still take their inputs directly.

``lr_request`` is registered. It rises on the second Active cycle in a row
without ``link_init_done`` since the link last initialized, as the proxy sees
them, because on a normal initialization the port's ``link_active`` rises a
cycle ahead of ``link_init_done``. With the input stage it is asserted three
core cycles after ``link_active`` rises. It falls when the link leaves Active or
initializes. Until then the client sends on credit from before the core reset or the loss of sync,
so an SOF at ``held`` 0 counts as a violation only once the link has
initialized. The snooped BB_Credit is cleared only at power-on, because the
client's login outlives a core reset and the Link Reset that follows it.


frame_buffer
~~~~~~~~~~~~

The data store is 21 groups of four PDPW16KD, 10,752 rows of 128 data bits and
16 check bits (two SECDED (72,64) codes). Four rows make a 64-byte page, 2,688
pages in all. Row address ``[13:0]`` is page ``[13:2]`` and row in page
``[1:0]``, group ``[13:9]``. Each frame starts on a new page. The next-page
links live in a 2,688 x 12 table (three EBRs) through which the free list is
threaded. A descriptor table holds, for each client and each ``seq[7:0]``, the
frame's first and last page, page count, SOF code, EOF code, status and length
in words.

============================  ====  ===============================================================
Port                          Dir   Meaning
============================  ====  ===============================================================
``cw_*[8]``                   in    the eight client word streams (``cw_ready`` out)
``quota_free[8][8:0]``        out   336 less pages in use, less the pages the open frame may still
                                    take (34 less those it has)
``unsent_frames[8][7:0]``     out   frames of the client not yet sent in full, the open frame and a
                                    frame partly sent included
``cell_avail[8]``             out   the client has a cell ready to send
``cell_words[8][5:0]``        out   4-byte words of that cell, 1 to 32 (never 0 or above 32
                                    while ``cell_avail`` is high)
``grant_valid``               in    one-cycle pulse from the scheduler
``grant_client[2:0]``         in
``grant_rows_after[9:0]``     in    the client's running row count including this cell
``tx_*``                      out   cell entries toward ``line_tx``: ``tx_valid``, ``tx_ready``,
                                    ``tx_entry[143:0]`` (``cell_entry_t``)
``ack_valid``,                in    from ``link_control``: frames before ``ack_next`` are
``ack_client``, ``ack_next``        acknowledged and their pages are freed
``rewind_valid``,             in    from ``link_control``: the next cell of the client is cell 0
``rewind_client``,                  of frame ``rewind_seq`` and its tags carry ``rewind_epoch``
``rewind_seq``,
``rewind_epoch``
``tx_una[8][9:0]``            out   first unacknowledged sequence
``ecc_corrected``,            out   event pulses
``ecc_uncorrectable``
============================  ====  ===============================================================

**Cell readiness.** For the frame at the client's send cursor, a cell is ready
when either the frame is closed (EOF or abort written) and at least one word is
left to send, or the frame is open and at least 33 words beyond the cursor have
been accepted and the 8 rows of the cell are written. The extra word makes sure
that the final cell of a frame always carries data, so an EOF or an abort is
never left without a cell to carry it. A ready cell is 8 rows, except the final
cell of a frame, which is ``ceil(words_left / 4)`` rows.

**Grant timing.** ``cell_avail`` and ``cell_words`` seen during the cycle after a
``grant_valid`` already reflect that grant. This is what lets the scheduler
decide every four cycles without a mask.

**As built.** A read takes 7 cycles from the issue register to the corrected
row. The store is 3 clusters of 7 groups, and an idle group reads as zero, so
the read tree ORs the groups. The arbiter takes one row a cycle, and one
client's rows at most every fourth cycle. Eight free pages are prefetched, and
pages never used since reset come from a counter first, so no link-table sweep
follows a reset. A free pushes a frame's whole chain in one link write, and a
freed page can be handed out no sooner than 3 cycles later. Descriptors are a
2,048 x 50 block RAM (6 EBRs). ``quota_free`` is also limited to 34 pages for
each of the 240 descriptor slots a client has left, because 336 one-page
frames would overrun 256 descriptors. It drops by 34 in the cycle after an
SOF, and a rise can lag by up to 11 cycles. ``grant_space_ok`` is high while
fewer than 12 of the 16 grant queue slots are full, and the scheduler's
``tx_space_ok`` includes it. ``unsent_frames`` counts a frame from the cycle
after its SOF, like the quota drop, and takes it off one cycle after the grant
of its last cell moves the cursor, which is when the scheduler's
``remote_fit`` shows the same grant. A rewind counts the frames from its
target on again at the edge where it takes effect, and a frame that closes
with no word leaves the count a cycle after its close. The SOF only selects
between the next count and the next count plus one, because it arrives late in
the cycle. In simulation the buffer checks every cycle that the count equals
the frames from the send cursor to the write side, plus the open frame and
any last cell or empty frame not yet taken off. A rewind takes effect at the end of the fourth
cycle after ``rewind_valid``, with ``cell_avail`` of the client low meanwhile,
and a target outside the held frames is clamped to ``una``. An SOF with no
free descriptor slot is dropped, and a frame refused a page closes as
``ST_ABORTED``. After an uncorrectable ECC error the frame's final tag carries
``ST_CODE``, so the far end drops and acknowledges it.

**Cell format.** For each grant the buffer emits one ``CE_TAG`` entry and then
the cell's rows as ``CE_ROW`` entries, in grant order. The tag entry holds the
tag word with ``crc`` left zero (``line_tx`` fills it). The row entry sets
``last_row`` on the cell's last row and ``upper`` when bits ``[127:64]`` hold
data. Word *k* of a cell is in row ``k/4`` at bits ``[32(k%4)+31:32(k%4)]``.
Rows go on the line as two line words, bits ``[63:0]`` first.


scheduler
~~~~~~~~~

============================  ====  ===============================================================
Port                          Dir   Meaning
============================  ====  ===============================================================
``ptr_rst``                   in    power-on reset of the cumulative ``sent`` row counts
``cell_avail[8]``,            in    from ``frame_buffer``
``cell_words[8][5:0]``
``client_enable[8]``          in    from ``link_control``, the client's resync is complete, held
                                    low while a rewind of the client waits for the decision edge
``line_up``                   in    from ``link_control``
``tx_space_ok``               in    ``line_tx`` can take a whole cell
``weight[8][7:0]``            in    host registers, 1 to 255 (0 acts as 1)
``freed_rows[8][9:0]``        in    latest far egress freed-row count, from ``link_control``
``rebase_valid``,             in    from ``link_control``: set the client's sent-row count
``rebase_client``,
``rebase_rows[9:0]``
``grant_valid``,              out   to ``frame_buffer``
``grant_client``,
``grant_rows_after``
``remote_credit[8][9:0]``     out   for the host
``remote_fit[8][1:0]``        out   to the proxies, largest frames that each client's credit holds
``sent_rows[8][9:0]``         out   the ``sent`` row counts, to ``line_tx``
``decision_*``                out   decision trace for the testbench (inputs and result of each
                                    decision), left unconnected in the image
============================  ====  ===============================================================

The decision is defined in `Scheduling decision`_. ``freed_rows`` is registered
on entry, so the first stage forms credit from the freed counts of the cycle
before. ``remote_fit`` is ``floor(credit / 134)`` of the credit of every cycle,
not only of the sampling cycle, registered and cleared by a core reset. A
grant reaches ``sent`` at the edge after ``grant_valid`` and ``remote_fit`` one
edge later. A late count can only understate credit, and the Murphi scheduler
model already lets a freed count arrive later than the true one.


link_control
~~~~~~~~~~~~

Holds, for each client, the receive state (next expected sequence, requested
epoch, discard flag, rows seen, rows freed) and the send-side view of the far
end (acknowledged sequence, epoch to serve), and runs the resync exchange. It
reads the entry stream from ``line_rx`` in line order, writes cells into the
egress buffers, and drives ``frame_buffer``, the scheduler and the contents of
outgoing credit words. Its rules are in `Replay`_ and `Line loss and resync`_.

============================  ====  ===============================================================
Port                          Dir   Meaning
============================  ====  ===============================================================
``rx_valid``,                 in    entries from ``line_rx`` (``cell_entry_t``, no backpressure)
``rx_entry[143:0]``
``rx_lock``                   in    ``line_rx`` has marker lock and deskew on all lanes
``rx_tag_error``              in    pulse for each tag whose CRC-8 failed
``line_los``                  in    pin, synchronized
``eg_wr_*[8]``                out   egress write port of each client (see `egress_buffer`_)
``eg_done[8]``,               in    the egress buffer checked a frame's CRC
``eg_good[8]``
``eg_freed_rows[8][9:0]``     in    cumulative rows freed at each egress buffer
``ack_*``, ``rewind_*``       out   to ``frame_buffer``
``tx_una[8][9:0]``            in    from ``frame_buffer``
``freed_rows[8]``,            out   to the scheduler
``rebase_*``,
``client_enable[8]``
``line_up``                   out   receive lock held (resync completion is per client, in
                                    ``client_enable``)
``credit_info[8]``            out   fields of the next credit word of each client (``credit_info_t``
                                    in ``line_pkg``): ``resync``, ``fresh``, ``far_fresh``,
                                    ``rx_next``, ``rx_epoch``, ``rx_freed``, and for resync words
                                    ``tx_seq`` and ``tx_epoch``. ``rx_freed`` is summed from a
                                    snapshot one cycle older than the other fields.
``far_fresh[8]``              out   the last far credit word received, heard or not, had ``fresh``
                                    set
``resend_request[8]``         out   one pulse for each request, for the counters
``ptr_rst``                   in    power-on reset of the life bit that picks the reset epoch
                                    and of the epoch that credit words carry through a core
                                    reset
============================  ====  ===============================================================


line_tx
~~~~~~~

The forwarded clock leaves through the same ODDRX2F path as the data (pattern
1, 0, 1, 0), so it is edge aligned, and the receiver centres the data with
DELAYF. Entries from ``frame_buffer`` pass an input register before the FIFO.
``tx_ready`` is registered and is high while at most 509 entries are in the
FIFO, because up to three entries are not yet counted when it is formed.
``tx_space_ok`` is high while at most 466 entries are in the FIFO, room for one
cell, four more already granted and the entry in the input register.
``credit_info`` passes one more core register before the ``handshake_bundle``
that carries it into ``line_tx_clk``. The scheduler's ``sent`` count of each
client rides in the same bundle. Its register loads only while that client's
``credit_info`` has ``fresh`` set, so it never adds a bundle update of its own.

Reads cell entries through an EBR crossing FIFO (144 x 512, four PDPW16KD),
puts a CRC-8 on each tag, inserts a credit word at every position ``p`` with
``p % 32 == 31`` (clients in rotation 0 to 7), markers at positions 0 to 3 of
every 2,048-word period, and idles where there is nothing to send. A cell never
straddles a marker. It tracks, for each client, the sequence and epoch of the
last tag with ``last`` set and the running row count of the last tag, in line
order, and puts them in that client's normal credit words. Every word except
the marker is scrambled.

============================  ====  ==============  =========================================================
Port                          Dir   Clock           Meaning
============================  ====  ==============  =========================================================
``core_clk``, ``core_rst``    in    --
``tx_valid``, ``tx_ready``,   in,   core            cell entries from ``frame_buffer``
``tx_entry[143:0]``           out
``tx_space_ok``               out   core            at least one whole cell (9 entries) fits
``credit_info[8]``            in    core            from ``link_control``
``sent_rows[8][9:0]``         in    core            the scheduler's ``sent`` row counts
``line_clk``, ``line_rst``    in    --              ``line_tx_clk``
``line_eclk``                 in    --              ``line_tx_eclk``
``lane_pins[15:0]``,          out   pins            ODDRX2F outputs to the LVDS buffers
``fwd_clk_pin``
``tx_enable``                 in    core            host enable, drives ``line_tx_enable``
============================  ====  ==============  =========================================================


line_rx
~~~~~~~

Captures each lane with IDDRX2F (four bits a ``line_rx_clk`` cycle) behind a
DELAYF trim, finds the marker on each lane by bit slip and nibble alignment,
aligns all lanes to the latest one (up to 8 cycles of skew), descrambles,
checks CRC-8 on tags and credit words, and follows tag word counts to tell data
from control words. Entries cross to core through an EBR FIFO in line order. A
tag with a bad CRC-8 is dropped together with everything up to the next marker,
and ``rx_tag_error`` pulses. The receiver cannot tell which kind of word was
damaged, so wherever a tag or an idle can stand (outside the marker, the credit
positions and the data words of a cell), a word whose CRC-8 fails, an idle word
included, counts and drops as a bad tag. So does a word there of type 2 or 3,
and a tag whose cell would not end before the next marker. Bad credit words,
those at a credit position whose CRC-8 fails or whose type is not 2, are
dropped alone and pulse ``rx_credit_error``.

============================  ====  ==============  =========================================================
Port                          Dir   Clock           Meaning
============================  ====  ==============  =========================================================
``lane_pins[15:0]``           in    pins            from the LVDS input buffers
``line_clk``, ``line_eclk``   in    --              ``line_rx_clk``, ``line_rx_eclk``
``line_rst``                  in
``lane_delay[16][6:0]``       in    core            DELAYF settings from the host
``rx_valid``,                 out   core            entries in line order
``rx_entry[143:0]``
``rx_lock``                   out   core
``rx_tag_error``,             out   core            event pulses
``rx_credit_error``,
``rx_overflow``
============================  ====  ==============  =========================================================


egress_buffer
~~~~~~~~~~~~~

A 512 x 144 dual-clock store of four PDPW16KD, written in core and read in
``client_tx_clk``. Bits ``[127:0]`` hold four words and ``[143:128]`` the row
meta. A frame is committed (made visible to the read side) only when its last
row is written and its CRC and ingress status are good. Otherwise the write
pointer goes back to the last commit and the rows count as freed. The CRC-32
is checked as the rows are written, by one ``frame_check`` engine shared by the
eight buffers (`Shared CRC check`_).

=================  ===============================================================
Meta bits          Meaning
=================  ===============================================================
``[3:0]``          SOF code, in the first row
``[6:4]``          EOF code, in the last row
``[7]``            first row of a frame
``[8]``            last row of a frame
``[10:9]``         words in the last row, less one
``[15:11]``        zero
=================  ===============================================================

============================  ====  ==============  =========================================================
Port                          Dir   Clock           Meaning
============================  ====  ==============  =========================================================
``wr_valid``                  in    core            a row to write
``wr_row[127:0]``             in    core
``wr_first``, ``wr_last``     in    core            first and last row of the frame
``wr_sof[3:0]``               in    core            with ``wr_first``
``wr_eof[2:0]``,              in    core            with ``wr_last``
``wr_status[1:0]``,
``wr_last_words_m1[1:0]``
``wr_abandon``                in    core            drop the partial frame (rows count as freed)
``crc_good``                  in    core            from ``frame_check``: the frame's CRC-32 is good, in the
                                                    cycle after ``wr_last``
``done``, ``good``            out   core            the frame's check result, two cycles after ``wr_last``
``committed``                 out   core            with ``done``: the frame was committed toward the client
``freed_rows[9:0]``           out   core            cumulative rows freed (read out or dropped)
``rows_used[9:0]``            out   core            rows written and not yet freed
``advertised_credit[3:0]``    in    core            ``ADVERTISED``, the most BB_Credit that a login frame gets
``rd_*``                      out   ``tx_clk``      first-word fall-through rows toward ``client_port``;
                                                    bit 11 of ``rd_meta`` marks row 1 of a login frame,
                                                    which carries the rewritten BB_Credit
============================  ====  ==============  =========================================================

The read side classifies a frame (extended link service, login or
service-parameter LS_ACC) by reading ahead before it offers the frame's first
row, and then offers every later row within four ``client_tx_clk`` cycles of
the one before, because the transmitter ends a frame with EOFa when a row is
late. The BB_Credit field and the CRC word are corrected as the rows leave.

The write side works out the new BB_Credit of a login frame, the smaller of
``advertised_credit`` and the field that the far client sent (a field above 15
counts as larger), and at least 1. It stores that value with the frame's rows,
so the read side writes exactly it. The read side marks the row that carries
it, and ``client_port`` takes the credit from there once the frame has reached
the client.

A row is freed when the read side hands it to the transmitter, so
``freed_rows`` never waits for a frame to reach the client. The transmitter
keeps its own copy of the frame it is sending until the EOF has left, and a
frame cut by the client is sent again from that copy and the rows still in the
buffer (see `Client loss`_).

A frame whose status is not ``ST_GOOD`` or whose EOF is EOFa is dropped and
reported ``good``: it was bad at ingress and is acknowledged like a delivered
one. ``good`` low means a CRC failure on a frame that was good at ingress,
which ``link_control`` treats as a loss.

Shared CRC check
^^^^^^^^^^^^^^^^

``link_control`` writes at most one row a core cycle, to one client, on a row
bus that all eight egress ports share. ``frame_check`` sits on that bus in
``ilish_top`` and runs one 128-bit CRC-32 step that takes a row every cycle, so
it serves all eight buffers. Each client's remainder is kept in 32 flip-flops
of its own. In the cycle of a row, the remainder of the row's client is picked
by its ``row_valid`` bit, advanced over the row and written back. Saving and
restoring at a cell boundary therefore costs nothing, and cells of any clients
can follow each other with no gap. A first row starts from the CRC's initial
value and does not use the saved remainder.
In a last row the words past ``wr_last_words_m1`` are fed in as zeros, and the
result is compared with the register a good frame gives after those zero words.
The remainder is registered and ``crc_good`` is its zero test, valid in the cycle
after the last row. That is when the buffer's first stage decides, so ``done``
and ``good`` keep their timing of two cycles after ``wr_last``, which the
overtake rule of `Replay`_ relies on.

The check must keep up with the most rows the line can carry. A row is two
64-bit line words. Of the 2,048 positions of a marker period, 4 carry the marker
and 64 carry credit words, and a full cell is a tag and 16 data words (8 rows
in 17 positions)::

    line          16 x 500 Mb/s = 8.00 Gb/s, one 64-bit word per 125 MHz cycle
    rows          125 M x (2,048 - 68) / 2,048 x 16 / 17 / 2 = 56.9 M rows/s
    check         one row per core_clk cycle = 90 M rows/s, at most 63% busy

The bus cannot deliver more than one row a cycle, so the check never holds
rows back whatever the clients' order. On the bus a tag entry always separates
two cells, but the check does not need that gap.

==========================================  ======================================================
Case                                        What the check does
==========================================  ======================================================
Back-to-back rows, cells or frames of one   The remainder written at the end of one row's cycle is
client                                      read by the next row, so no bypass is needed.
Cells of two clients interleaved            Each row reads and writes its own client's remainder.
Cell abandoned by loss recovery, or a       ``link_control`` drops the rows and the buffer drops the
frame resent in a new epoch                 partial frame. The client's next accepted cell is cell
                                            0, whose first row restarts the remainder, so a stale
                                            remainder is never read.
Last row short                              Words past the CRC word are zeroed, and the compare
                                            value is advanced over the same number of zero words.
Core reset                                  The result register resets to a non-zero value
                                            (``crc_good`` low). A result due during the reset is
                                            lost together with the buffer's first stage, which is
                                            reset with it. The remainders are not reset, because no
                                            row arrives during the reset and every frame after it
                                            starts with a first row.
``line_rx_clk`` or ``line_tx_clk`` reset    Seen in core as a line loss or lost cells.
                                            ``link_control`` abandons the partial frames, as above.
``client_tx_clk`` reset                     Read side only, the check is not involved.
==========================================  ======================================================

``frame_check`` takes client 0's copy of the row and its flags, because
``link_control`` drives the same row bus to all eight ports. If the ports ever
get registers of their own, the check must follow.

Before the shared check, each buffer ran its own CRC step and was about 1,880
LUT4 against the requirements' estimate of 700. The figures below come from
``tests/unit/egress_buffer/ooc.sh`` (before on commit ``529514b``, after with
``crc_good``) and ``tests/unit/frame_check/ooc.sh``, all with seed 1 and the
static placer. Synthesis is ``synth_ecp5 -nowidelut``, and placement is
``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`` with
``core_clk`` at 120 MHz and ``tx_clk`` at 142 MHz. Out of context nextpnr does
not time paths from ports, so ``frame_check`` is timed between input and output
registers (``ooc_top.sv``) that stand in for the ``link_control`` port register
and the buffer's first stage. Its LUT4, LUT RAM and FF counts are from the
engine alone.

================================  =======  ===========  =====  ============  ===========  ===========
Unit                              LUT4     LUT RAM      FF     Placed LUTs   core_clk     tx_clk
                                           (DPR16X4)           (COMB)        (MHz)        (MHz)
================================  =======  ===========  =====  ============  ===========  ===========
``egress_buffer`` with its own    1,880    0            744    2,036         128.8        141.5
CRC step
``egress_buffer`` with            995      0            680    1,151         137.1        148.3
``crc_good``
``frame_check``, remainders in    962      8            32     1,022         140.7        --
a LUT RAM
``frame_check``, remainders in    1,117    0            288    1,105         137.2        --
flip-flops
================================  =======  ===========  =====  ============  ===========  ===========

The remainders were first held in a LUT RAM read through the encoded client
number. In the placed design that loop spanned 34 columns of the die and set the
``core_clk`` limit, so they were moved to flip-flops selected by the one-hot
``row_valid``. That costs 155 LUT4 and 256 flip-flops out of context. The sums
and the whole-design figures below are for the LUT RAM version.

Out of context, the eight buffers would take 15,040 LUT4 before and
8 x 995 + 962 = 8,922 after. The whole design saves much less, because its
synthesis had already merged the eight row halves of the old CRC steps into
one, as all eight buffers see the same row bus. Only the state half, the zero
test and the CRC registers were repeated in each buffer. Whole-design synthesis
(``flow/synth.tcl``) of the tree that adds ``frame_check``, and of the same tree
with the old buffer put back, gives:

================================  =======  ===========  ======
Design                            LUT4     LUT RAM      FF
                                           (DPR16X4)
================================  =======  ===========  ======
each buffer with its own step     41,887   137          33,004
shared ``frame_check``            40,698   145          32,524
================================  =======  ===========  ======

That is 1,189 LUT4 and 480 flip-flops fewer for 8 LUT RAMs more. The read
side is unchanged, and its ``tx_clk`` figure moves with placement (the run
before missed 142 MHz by 0.5 MHz). Each buffer is still above the estimate of
700. Nothing was cut to meet it.


host_regs
~~~~~~~~~

SPI mode 0, oversampled in core through three-flop synchronizers. A transaction
is 48 bits with ``spi_cs_n`` low: a command byte (bit 7 high for a read, bits
6 to 0 the upper address bits), an address byte, then 32 data bits, most
significant bit first. The register map is in :doc:`interface`.


clock_reset
~~~~~~~~~~~

Two EHXPLLL, the edge clock synchronizers, bridge and dividers, one
``domain_reset`` per domain, and a clock monitor for each client receive clock and
for ``line_rx_clk``. Their settings, the monitor thresholds and the edge clock
start sequence are in :doc:`clocks_resets`.


**Crossing FIFO rules.** A flush moves a pointer in one step, so the other side
must be held in reset from before the flush until at least three of its own
cycles after it. ``line_tx`` and ``line_rx`` hold the other side around their
flushes, and ``client_port`` flushes while its client clock is lost and after
a core reset, each time with the write side closed. A
FIFO holds exactly ``2**DEPTH_LOG2`` entries. A reset of one side masks its
accept or valid at once and drops nothing. ``gray_count_sync`` needs its count
to change by at most one per source cycle.

Line format
-----------

Both line directions carry one 64-bit line word per 125 MHz cycle, four bits a
lane. Lane *n* carries bits ``[4n+3:4n]`` of the line word, bit ``4n`` first.

Positions in a marker period run from 0 to 2,047 line words. Positions 0 to 3
carry the marker, which is not scrambled: on every lane the nibbles ``F``,
``0``, ``C``, ``5`` in that order. Positions with ``p % 32 == 31`` carry a credit
word, 64 in a period, for clients 0 to 7 in turn. Every other position carries
a tag, a data word or an idle. The additive scrambler (PRBS31,
x\ :sup:`31` + x\ :sup:`28` + 1, seed all ones) restarts at position 4 and
advances 64 bits for every word after it, credit words included. Its output is
the feedback bit of each step, the XOR of the bits 31 and 28 steps earlier, and
the 31 bits before the first step are the seed. Each word takes 64 steps, and
step *k* scrambles bit *k* of the word, so the first step after the restart
scrambles bit 0 of the word at position 4. For example, the words at positions
4 and 5 are XORed with 0x3F00000070000000 and 0x0FFF00001C700000, and an idle
at position 4 goes on the line as 0x3F00000070000044.

A cell is a tag and 1 to 16 data words, and may be split around credit words
but never around a marker. The tag's ``words_m1`` gives the number of 4-byte
words, so the receiver knows how many data words follow (``ceil(words/2)``).
Each data word carries two 4-byte words of the cell, the earlier one in bits
``[31:0]``. When a cell has an odd number of words, bits ``[63:32]`` of its
last data word carry no data (stale assembler bits, not zero) and the receiver
ignores them.

Tags, credit words and idles carry their type in bits ``[63:62]`` and a CRC-8
in bits ``[7:0]``. CRC-8 uses x\ :sup:`8` + x\ :sup:`2` + x + 1 with an initial
value of all ones over bits ``[63:8]``, most significant bit first. Type 3 is
never sent.

=======  ==============  =============================================================
Bits     Tag field       Contents
=======  ==============  =============================================================
63:62    ``wtype``       1
61:59    ``client``      client number, 0 to 7
58:49    ``seq``         sequence number of the frame
48:44    ``cell_index``  cell of the frame, 0 for the first
43:40    ``sof``         SOF code, valid in cell 0
39       ``last``        the cell ends the frame
38:36    ``eof``         EOF code, valid with ``last``
35:34    ``status``      ingress status, valid with ``last``
33:28    ``words_m1``    4-byte words in the cell, less one
27:18    ``rows``        the client's running row count after this cell (``sent`` in
                         the scheduler, modulo 1,024)
17:15    ``epoch``       epoch being served
14:8     --              zero
7:0      ``crc``         CRC-8
=======  ==============  =============================================================

=======  ==============  =============================================================
Bits     Credit field    Contents
=======  ==============  =============================================================
63:62    ``wtype``       2
61:59    ``client``      client number, 0 to 7
58:57    ``resync``      0 normal, 1 resync request, 2 resync acknowledge
56       ``fresh``       the sender's core was reset and this client's resync has not
                         completed since
55:46    ``rx_next``     next sequence the sender's receiver expects, less the frames
                         waiting for their CRC check
45:43    ``rx_epoch``    epoch the sender's receiver requests
42:33    ``rx_freed``    the sender's receiver's freed-row count (see `Replay`_)
32:23    ``tx_seq``      normal words: the sequence that ``line_tx`` tracks from the
                         last tag with ``last`` (see `Replay`_). Resync words:
                         ``top - 1``
22:20    ``tx_epoch``    normal words: the epoch tracked with it. Resync words:
                         ``rx_epoch`` of the last fresh far word while ``far_fresh`` is
                         set, otherwise ``epoch_served``
19:10    ``rows``        the sender's running row count of the client, as ``line_tx``
                         tracks it
9        --              zero
8        ``far_fresh``   the last credit word of this client received from the far end
                         had ``fresh`` set
7:0      ``crc``         CRC-8
=======  ==============  =============================================================

=======  ==============  =============================================================
Bits     Idle field      Contents
=======  ==============  =============================================================
63:62    ``wtype``       0
61:8     --              zero
7:0      ``crc``         CRC-8, 0x44
=======  ==============  =============================================================

The receiver takes any word of type 0 with a good CRC-8 as an idle, whatever
bits ``[61:8]`` hold. The codes in the tag are these:

====  ===========  ===========  ===========
Code  ``sof``      ``eof``      ``status``
====  ===========  ===========  ===========
0     SOFc1        EOFt         good
1     SOFi1        EOFn         CRC error
2     SOFn1        EOFa         code violation
3     SOFi2        EOFni        aborted
4     SOFn2        EOFdt
5     SOFi3        EOFdti
6     SOFn3        EOFrt
7     SOFc4        EOFrti
8     SOFi4
9     SOFn4
10    SOFf
====  ===========  ===========  ===========

Sequence numbers are 10 bits and compared modulo 1,024. At most 168 frames of
one client can be held (336 pages of two), so the window is far inside half the
space.


Credit proxy rules
------------------

Each proxy tracks ``held``, the number of frames the client may still send
without another R_RDY, as the proxy sees it, and ``life``, the credit that the
client holds for the present link life. Both take ``login_credit`` when link
initialization completes. ``held`` is decremented at each SOF from the client
and incremented with each grant. A grant is made when all of the following hold:

* the line is up, the link is Active, and a link initialization has been seen
  since the link last left Active or core was last reset (``held`` is only
  known from then on, and ``link_active`` can rise a cycle before
  ``link_init_done``),
* ``held`` is below ``life``, so the client is owed an R_RDY for a frame it has
  sent,
* ``quota_free >= (held + 1) * 34``, that is, the client's free pages still
  cover every credit it will hold at the largest frame size,
* ``held + unsent + 1 <= (9 - life) + fit``, where ``unsent`` is the
  number of the client's frames in the buffer not yet sent in full (a frame
  partly sent counts) and ``fit`` is the number of largest frames that the
  scheduler's remote credit of the client holds, ``floor(credit / 134)``, 0 to
  3, with credit as the scheduler forms it (see `Scheduling decision`_).

The proxy evaluates this every core cycle and makes at most one grant a cycle.
The condition uses ``held`` as registered at the start of the cycle and the
inputs as the proxy registered them one cycle earlier (see `credit_proxy`_),
and an SOF and a grant in the same cycle leave ``held`` unchanged. Below, "the
cycle of" an input means the cycle in which the proxy sees it. An SOF
that arrives with ``held`` at 0 after a link initialization is a credit
violation by the client: it is counted, and ``held`` stays at 0, or becomes 1 if a grant is made in the same
cycle. In the cycle of ``link_init_done``, ``held`` and ``life`` take the
login credit, no grant is made and an SOF is ignored.

The client's credit comes from the login frames that reach it, and the login
credit is the value of the latest one whose EOF has left the port (see
`client_port`_). A frame committed to the egress buffer but still waiting
there changes nothing, because the client may run a Link Reset and send on
its old credit before the frame arrives. Tying ``life`` to
it, and not to the live ``ADVERTISED``, keeps the R_RDYs equal to the frames
the client sent when the host writes ``ADVERTISED`` while the links run or a
core reset returns it to 6. If the login credit rises above ``life`` during a
life, because the client logged in again with more, ``life`` takes the new
value and ``held`` rises by the same step, and no grant is made in that cycle
or the next while the compares catch up. A fall takes effect at the next link
initialization, so until then ``life`` is above the client's credit, and frames
that the client sends beyond its own credit but within ``life`` are answered
and not counted as violations. They are still backed by quota. So each credit is backed by 34 free pages of
the client's own 336, whatever happens on the line. During a line outage no grants are made, and frames
collect in the buffer. The multiplication by 34 is a shift and an add.

**Frame rule.** The last condition is there for a client that stops returning
R_RDY at both ends. Its far egress buffer then fills and stops draining, and
only the frames that ``fit`` counts can still leave its queue. Those leave
because the far egress has room for their rows, and they are acknowledged and
freed as soon as their last cell arrives. If the client also sends on every
credit it holds, at most ``held + unsent - fit`` frames stay queued, and the
rule keeps that at ``9 - life`` or below. At 34 pages a frame the queue
then leaves at least ``336 - 34 (9 - life) = 30 + 34 x life`` free
pages, so ``lr_allow`` rises and both ends can complete a Link Reset. With
``life`` at 6 the rule reads ``held + unsent + 1 <= 3 + fit``. An idle
client with an empty far egress holds all six credits. When it sends a frame
while holding six, the R_RDY for that frame waits until the scheduler has
granted the frame's last cell (5 + 1 + 1 is above 3 + 3). In ``client_stall_both_ends``, where client 3 withholds
R_RDY at both images, each queue now stops at three frames with 234 free
pages, where the quota rule alone let it grow to nine frames with 30, and
both links are Active 1.0 µs after the Link Resets (seeds 1 to 3).

``fit`` is a lower bound of the frames that can still leave. ``unsent``
counts every frame whatever its length, while ``fit`` counts only largest
frames, so a short frame is counted as if it were a largest one, which only
delays grants. A frame partly sent needs fewer than 134 rows to finish, so
``fit`` can fall at one of its earlier cells while the frame it stood for still
leaves, and a ``fit`` seen a cycle late after such a grant is still a lower
bound. A rewind counts the rewound frames as unsent at once, while the rows of
their dropped copies return to ``fit`` only with the far end's next freed
count, so the proxy makes fewer grants during a resync.

The input stage only delays grants. The proxy makes exactly the grants that the
same rules make on the raw inputs, each one core cycle later, because the SOF
strobe is delayed together with everything else. The frame buffer lowers
``quota_free`` by one largest frame and raises ``unsent_frames`` by one in the
cycle after an SOF, so the proxy sees the same triple of SOF count, quota and
unsent count that the raw rules saw a cycle earlier, and never more free pages
or fewer unsent frames for a given ``held``. The grant of a frame's last cell
lowers ``unsent_frames`` and can lower ``remote_fit``, and both show it in the
same cycle (see `frame_buffer`_ and `scheduler`_), so the proxy never sees the
frame gone while its rows still count as room. A rewind raises
``unsent_frames`` in the cycle after it takes effect and reaches the proxy a
cycle after that, like every other input. The remaining changes cannot make a
late grant wrong: a rise of ``quota_free`` or ``remote_fit``, a frame that
closes with no word leaving the count, and a fall of ``remote_fit`` at a cell
that does not end its frame. A client cannot use a credit before its R_RDY
arrives, so a grant made a cycle later is backed by the same 34 pages and the
same room. The cycle matters only where an input falls:

* When ``line_up`` falls, one grant can still be made in the first cycle of the
  outage. It is backed by quota like any other, and grants stop one core cycle
  (11.1 ns) later than on the raw ``line_up``.
* When ``link_active`` falls, one grant can still be made in the next cycle. The
  port sends no R_RDY outside Active and drops unsent grants when it next
  enters Active, and ``held`` is reloaded at the ``link_init_done`` that
  follows, so the client never receives that R_RDY.
* A new ``login_credit`` is used one cycle later, as if the login frame had
  reached the client a cycle later. With the crossing, a rise reaches ``life``
  about 150 ns after the frame's EOF left the port. A client that starts a
  frame on the new credit sooner than that, with none of its old credit left,
  is counted as a violation.

Link recovery completes only when ``lr_allow`` is high:
``quota_free >= login_credit * 34`` and the line is up. Held frames stay queued,
so recovery does not wait for the buffer to drain, only for enough space to back
a full set of credits. This removes the deadlock in which both ends hold a full
set of frames after a line outage, both clients start Link Reset and each far
egress can take only part of the other's frames. As soon as the line returns,
the frames that fit in the far egress leave, are acknowledged, and free enough
pages for ``lr_allow``, as long as the advertised credit is 6 or less. The far
egress holds three largest frames (512 rows of 134), so after an outage in
which each client sent ``advertised`` largest frames, ``advertised - 3`` stay
queued, and recovery needs ``336 - 34 (advertised - 3) >= 34 x advertised``.
At 6 credits three frames stay and leave 234 free pages against the 204
needed. At 7 credits four stay and leave 200 free pages against 238, and
neither link comes back. No grant rule can prevent this, because those credits
come from the link initialization and not from grants, so ``ADVERTISED`` is
clamped to 6 (see :doc:`interface`). The requirement that a proxy grants only
as many credits as its reserved slots hold at the largest frame size gives an
upper bound of 9 (336 / 34), which 6 meets. ``outage_at_clamp`` runs this case
at 6 credits.

``lr_allow`` keeps its quota test alone and does not take the frame rule. At a
Link Reset after a stall, the queue holds frames that can leave only into a
far egress that empties once the far link is Active again, so a test that
waited for them would restore the deadlock. The frame rule already leaves
``30 + 34 x life`` free pages once the frames that fit have left, which
is all that ``lr_allow`` asks for.

A link initialization or a Link Reset loads ``held`` with the login credit
without the frame rule, because the client takes those credits from the
protocol and the proxy cannot withhold them. Right after the Link Resets that
end a stall, each queue can still hold frames while the client holds its full
credit again, and the far egress is still full. The far egress makes room only
for the frames that the far image delivers to its client on that client's own
BB_Credit *b*. Because the login credit is never above *b*, a client that
stalls again at both ends sends at most *b* frames after each Link Reset, and
each far egress takes all of them. The queue therefore stays at ``9 - b``
frames or fewer through any number of stalls, which leaves at least
``30 + 34 b`` free pages against the ``34 b`` that ``lr_allow`` asks for.
``client_stall_twice`` runs this for *b* from 1 to 5.

Login snooping at ingress looks at the first payload word of each frame whose
R_CTL is an extended link service (0x22 request, 0x23 reply). FLOGI (0x04),
PLOGI (0x03), FDISC (0x51) and PDISC (0x50) requests, and an LS_ACC (0x02)
whose payload is at least 116 bytes (a service parameter page), carry the
sender's BB_Credit in bits ``[15:0]`` of payload word 1. The proxy keeps the
last value seen as ``client_bb_credit``, which limits frames in flight toward
the client. FDISC and PDISC are included because they carry the same service
parameters and a client may use them to change what it advertised.

The BB_Credit rewrite is done at egress on the same frames toward the local
client: payload word 1 bits ``[15:0]`` are replaced by the advertised credit and
the CRC-32 word is corrected. The corrected CRC is the CRC of the rewritten
frame XOR the syndrome of the received frame (received CRC XOR the CRC computed
over the received words), so a frame that arrived with a bad CRC still fails.


Scheduling decision
-------------------

Decisions are made every four core cycles in three pipeline stages: inputs are
registered, the eligibility vector is formed, and the pick and update are
registered. The fourth cycle lets ``frame_buffer`` update the granted client's
cell, so no client is masked.

Inputs for client *i* sampled in the first stage: ``avail[i]``, ``words[i]``,
``credit[i] = 512 - ((sent[i] - freed[i]) mod 1024)`` (0 when the difference
exceeds 512), ``enable[i]``, and the common ``line_up`` and ``space_ok``.

* ``rows[i] = ceil(words[i] / 4)``, the rows the cell takes in the far egress
* ``E[i] = avail[i] && rows[i] <= credit[i] && enable[i] && line_up && space_ok``
* ``quantum[i] = 16 * max(weight[i], 1)`` words (64 bytes for each unit of weight)

Deficits count 4-byte words, so the weights share the line's frame bytes
exactly whatever the mix of frame sizes. Credit counts rows, because that is
what the far egress stores.

State: the current client ``cur`` (reset 0) and a signed 16-bit
``deficit[i]`` (reset 0) for each client, saturating at its limits.

#. If ``E[cur]`` and ``deficit[cur] > 0``, grant ``cur`` and subtract
   ``words[cur]`` from its deficit.
#. Otherwise, if ``avail[cur]`` is low, set ``deficit[cur]`` to 0. Then find the
   first ``n`` in ``cur+1, cur+2, ..., cur+8`` (modulo 8) with ``E[n]``. If there
   is none, make no grant. If there is one, set ``cur = n`` and
   ``d = min(deficit[n], 0) + quantum[n]``. If ``d > 0``, grant ``n`` and set
   ``deficit[n] = d - words[n]``. Otherwise set ``deficit[n] = d`` and make no
   grant.

A new turn keeps a client's debt but drops any positive deficit. A client holds
one only when it lost its eligibility while it was ``cur`` with a cell ready,
for example for want of remote credit. Carried into the next turn, that deficit
would grow by a quantum each time, up to the 16-bit limit, and the client's
weight would then be ignored (the Murphi scheduler model showed this). Every
deficit therefore stays between -31 and ``quantum - 1``, taking the quantum of
the client's latest turn, so ``d`` is at most 4,080 and never saturates. A
decision is lost only when a weight-1 client (quantum 16 words) starts its turn
at or below 0. Such a client gets a full cell every other turn rather than every
turn, which keeps its share exact over time. After reset ``cur`` is 0 with no
deficit, so the first grant goes to client 1 and client 0 is served last in the
first round.

A grant adds ``rows[n]`` to ``sent[n]`` and reports the new value as
``grant_rows_after``. ``rebase`` sets ``sent[i]`` directly. The resync rules no
longer rebase, so ``link_control`` ties it off, and the port is kept for a
host-driven recovery. Every decision and
its inputs are traced for the testbench, which checks them against the C++
model.


Replay
------

Each client's frames are numbered at their SOF, modulo 1,024. Tags carry the
sequence, the cell index, the epoch being served and the client's running row
count after the cell (``sent`` in the scheduler). Credit words carry the state
of both halves of one client at the sending end.

**Sender.** For each client the sender keeps the first unacknowledged frame
``una``, the send cursor and ``epoch_served`` (reset 0). On a good normal credit
word from the far end for client *c*:

* ``freed_rows[c]`` takes the word's ``rx_freed``.
* Frames from ``una`` up to ``rx_next - 1`` are acknowledged, and each is
  freed once it has been sent in full and its last row read has left the data
  store (see the meeting rows of :doc:`interface`).
* If ``rx_epoch`` differs from ``epoch_served``, the client rewinds to frame
  ``rx_next``, cell 0, and ``epoch_served`` takes ``rx_epoch``.

``line_tx`` keeps, for each client, the sequence and epoch of the last tag with
``last`` set that it put on the line, and the running row count of the last tag.
Every credit word of the client, resync words included, carries that row count
in ``rows``, and normal words carry the sequence and epoch as ``tx_seq`` and
``tx_epoch``. While a client's ``resync`` field is not zero, the sequence and
epoch tracking follows the ``credit_info`` bundle (``una - 1`` and
``epoch_served``). ``line_tx`` also keeps ``top``, one past the newest frame
whose last tag it has put on the line. A last tag with ``(seq - top) mod 1024 <
512`` sets ``top = seq + 1``, so a rewind never takes it back, and while the
image is fresh ``top`` follows ``una``. Resync words carry ``top - 1`` as
``tx_seq``. The tracking takes the bundle's values at the edge after the
bundle shows them, so a word built in the cycle in which the bundle first
shows the client fresh takes ``una - 1`` straight from the bundle. With the old
life's ``top`` in that word, the far end would adopt it and then drop the new
life's frames below it. The other tracked fields may lag the bundle by that
cycle: the row count reaches the scheduler's count a word later, which only
delays the far end's freeing, and after a resync the normal words carry the
last resync word's sequence and epoch until the next last tag leaves, which
name no frame that the far end can be missing. Toward a reset far end they carry the ``top`` that ``line_tx`` had
when the resync of that far life first reached it, that is, when the client's
``credit_info`` first shows a resync phase with ``far_fresh`` set while the
image itself is not fresh. A new far epoch in ``tx_epoch`` takes it again. The
choice between the held and the running ``top`` is registered, so in the cycle
after a change of the client's own ``resync``, ``fresh``, ``far_fresh`` or
``tx_epoch`` the running ``top`` is sent. That can only pass over a frame,
never deliver one twice. A change of another client's fields does not count,
because it leaves this client's held ``top`` as it was, and a resync word sent
with the running ``top`` there would pass over every frame whose last cell left
since the hold.
Cells that are still in the cell FIFO when the far reset is seen leave above
that ``top``, so they are sent again after the drop. Only ``ptr_rst`` clears
the tracking. Because it is taken
from the tags as they leave, a credit word can never claim a frame that is
still behind it in the cell FIFO. A credit word can fall between a last tag and
that cell's data words, so the receiver counts a frame as arrived when its last
tag is accepted.

**Receiver.** For each client the receiver keeps ``next`` (next expected
sequence), ``epoch`` (requested), ``discard``, the expected cell index, and
``rows_seen``. ``rows_seen`` follows the ``rows`` of every good tag and every
good credit word of the client. Its freed-row count is the egress buffer's
freed rows plus ``rows_seen`` less the rows it has written to the egress
buffer, so rows lost on the line or dropped count as freed at once.
``next`` advances when the last tag of a frame is accepted, and ``rx_next``
reports ``next`` less the frames still waiting for their CRC check, so an
acknowledgement never covers an unchecked frame. A *request* means:
abandon any partial frame in the egress buffer, add one to ``epoch`` and set
``discard``. The new ``epoch`` and ``next`` go out in every following credit
word, and that is the resend request.

On a good tag for client *c* with ``r`` rows:

#. ``rows_seen`` takes ``rows``.
#. A tag whose epoch is not ``epoch`` is dropped (its rows count as freed). It is
   an old copy.
#. With ``discard`` set, cell 0 of frame ``next`` ends the discard and is
   accepted. Any other tag of the current epoch shows that the resent frame was
   lost again, so it makes a new request, and is dropped.
#. Otherwise the cell is accepted if it is the expected cell of frame ``next``.
   If not, it makes a request and is dropped.

An accepted cell's rows are written to the egress buffer. A CRC failure on a
frame that was good at ingress sets ``next`` back to that frame and makes a
request, which also abandons the rows of the client's following frame already
written. The check result comes two cycles after the last row, so a last row
that would reach the egress before the previous frame's result makes a request
instead of being written (only a one-row frame right behind another can, and no
valid FC frame is one row).

On a good normal credit word for client *c*, ``rows_seen`` takes the word's
``rows``. Then, if ``tx_epoch`` equals ``epoch`` and
``(tx_seq - next) mod 1024 < 512``, the far end has fully sent frame ``next``
but it has not arrived, so the receiver makes a request. This catches a lost
final frame with no later traffic, and, with ``discard`` set, a resent frame
lost again.

A tag that a ``line_tx_clk`` reset wipes from the pipeline, or that is zeroed
while ``tx_enable`` is low, has already been tracked and counts as lost on the
line. A tag with a bad CRC-8 makes ``line_rx`` drop everything up to the next marker.
The rows of the dropped cells are returned by the next good tag or credit word
of each client, so credit is never stranded, even when every row of a client's
credit was lost and no further tag can be sent.

A core reset drops every cell that the scheduler has granted and ``line_tx``
has not yet scheduled, which means the grants queued in ``frame_buffer``, the
cells being read and the cells in the cell FIFO. Their rows stay counted in
``sent``, and no tag will carry them, because their frames are lost with the
buffer. While a client is fresh, ``line_tx`` therefore moves its row count up
to the scheduler's ``sent``. No grant of the new life is counted there until
the client reaches ``DONE``. The far receiver takes the count from the next
credit word and counts the dropped rows as freed. The row count moves only
forward (by less than 512 modulo 1,024), because the bundle that shows
``fresh`` can reach ``line_tx`` after the first tag of the new life has left.
Without this rule the client's credit stays short by the dropped rows until
its next tag, which only new traffic on that client brings. For example, in
``core_reset_queued_grants`` (``tests/top/run.sh``, seed 1) west's core is
reset with 46 rows of client 2 granted and not yet on the line. West's remote
credit of that client reads 512 rows 5.5 µs after the reset, where the
release 1.0 RTL left it at 466 rows until the client sent again.

A core reset clears the receiver's count of rows written to the egress buffer,
because the egress buffer rebases its freed count at the same reset to minus
the committed rows it keeps. For example, with 100 rows held at the reset, the freed count restarts at 924
(minus 100 modulo 1,024) and the written count at 0, so credit words report
``rows_seen`` less 100. Rows issued to the egress but not yet written at the
reset are dropped on both sides.

Delivery is at most once, also through resets. A reset of one image loses the
frames held in its buffer and the partial frames in its egress buffers. The far
sender then drops every frame whose last cell it had sent before it learned of
the reset, because the reset image may already have delivered it, and sends
every later frame again (see `Line loss and resync`_). No frame is
delivered twice or out of order. A Fibre Channel port expects its link to lose
a frame at worst, which Class 3 recovers by exchange time-out, while a repeated
command or data frame can be taken as new. The requirements' no-loss rule
covers line losses and client losses, which lose nothing.


Line loss and resync
--------------------

``line_rx`` declares lock after it has seen the marker at the same offset on
all 16 lanes for three consecutive periods and deskewed them. It drops lock
after two consecutive missed markers on any lane, or after tag CRC errors in
four consecutive marker periods (a bad tag drops the rest of its period, so
four in one period cannot be seen). A lane takes a candidate offset only when
all 16 lanes have seen the marker pattern within 16 cycles, because the
scrambler restarts at each marker and an idle word at a fixed position can show
the marker pattern on one lane in every period (lane 13 at position 166 with
the all-ones seed). Each lane also keeps its previous candidate and falls back
to it if the newest is not seen a period later. Lock then takes at most 50 µs
from the marker reaching every lane with the trim done, and an old lock takes
up to two periods (33 µs) to drop when the far transmitter restarts. The DELAYF
trim steps one tap every four cycles, up to 127 taps in 4.1 µs. When the
forwarded clock was lost (a far ``rst_n`` or ``line_tx_clk`` reset, or a line
module failure), ``line_rx`` stays in reset until the ``line_rx_clk`` monitor
has seen 4,096 steady core cycles (45.5 µs), and the edge clock restart takes
0.3 µs more before the trim starts. Lock then comes at most 99.9 µs after the
clock returns, which is the longer of the two cases.

The line is up when lock is held and ``line_los`` is low. While it is down the
scheduler sends nothing, every proxy stops granting, and each receiver abandons
its partial frame. ``line_tx`` keeps sending markers, idles and credit words
whatever the state, so the far end can lock.

Each client then runs its own resync exchange, in three phases:

============  ===============================  =================================================
Phase         Credit words sent                Leaves on
============  ===============================  =================================================
``REQ``       resync request                   a request or acknowledge word from the far end,
                                               after applying it (to ``ACK``)
``ACK``       resync acknowledge               an acknowledge or normal word (to ``DONE``)
``DONE``      normal                           a request word, or the line going down (to
                                               ``REQ``)
============  ===============================  =================================================

Resync words carry ``rx_next``, ``rx_epoch``, ``rx_freed``, ``tx_seq`` set to
``top - 1``, the sender's own running row count in ``rows`` as normal words do,
and ``far_fresh``, set when the last credit word this end received from the far
end, heard or not, had ``fresh`` set. Their ``tx_epoch`` is the ``rx_epoch`` of
that fresh far word while ``far_fresh`` is set, and ``epoch_served`` otherwise.
Applying the far end's resync word means:

* If either end is fresh and the receiver has not adopted ``next`` for this
  life of the far end, it adopts ``next = tx_seq + 1`` (the first frame the far
  sender never sent in full) and clears ``discard``, abandoning a partial frame
  if ``next`` changes (rule 6 below). The sender rewinds to its own ``una``. Otherwise the sender acknowledges up to
  ``rx_next`` and rewinds to ``rx_next``. In both cases ``epoch_served`` takes
  ``rx_epoch``.
* ``freed_rows`` takes ``rx_freed``, except from a request word with ``fresh``
  set (rule 4 below). The sender never changes its ``sent`` row
  count, and the far receiver follows it through ``rows``, so credit is exact
  again whatever was lost. (Rebasing ``sent`` on the far end's rows seen, as
  first written, undercounts cells still on the line when the word is applied.)

**Drop toward a reset end.** A fresh end sends acknowledge words only after it
has adopted ``next`` from one of our resync words, so their ``rx_next`` is our
``top`` as it was then. An end that is not fresh itself, on applying a far
acknowledge word with ``fresh`` set in ``REQ`` or on leaving ``ACK`` on one,
acknowledges up to its ``rx_next`` and rewinds to its ``rx_next``, and
``epoch_served`` takes the word's ``rx_epoch``. The frames below are freed
without being sent again, and their pages return to the proxy, so no credit
leaks. For example, with frames 10 to 14 held, 10 to 12 sent in
full and 13 half sent when the far end resets, the far end adopts ``next = 13``,
we drop 10 to 12 and send 13 and 14 from cell 0.

A reset end needs more rules, found by the link model. An end *hears* a far
credit word if it is not fresh itself, or if the word has ``far_fresh`` set and
its ``tx_epoch`` equals the end's own ``epoch``.

#. A core reset sets the receive ``epoch`` to 0 and 4 in turn (a bit cleared
   only at power-on toggles at every core reset, so power-on gives 4 and the
   core resets after it 0, 4, 0 and so on). The far end's words answering an
   earlier life then carry the wrong ``tx_epoch``. While the core is in reset,
   ``credit_info`` is a fresh request word with the new epoch and ``tx_seq``
   1023, so a word sent during the reset cannot pass for an acknowledgement.
#. Every far word, heard or not, sets ``far_fresh`` from its ``fresh`` bit, and
   a word with ``fresh`` set also records its ``rx_epoch`` as the far epoch.
   Rule 5 is checked on every word too. Apart from these, a fresh end takes
   only the ``rows`` of a word it does not hear, because the far end sent it
   before it saw this life of the end. Two images that come up fresh together
   hear each other only through this rule. Their first words all have
   ``far_fresh`` clear, and the words after them carry ``far_fresh`` and echo
   the other end's epoch.
#. An end ignores ``rx_next`` of a word with ``fresh`` set, except in the drop
   above. It still takes ``rx_epoch`` when it applies the word.
#. ``freed_rows`` takes ``rx_freed`` from every word the end hears, except a
   request word with ``fresh`` set, which the far end can send before it has
   taken any word of this end. With both ends reset, an end could otherwise
   reach ``DONE`` with a freed count of 0 while the far egress still holds
   frames from before the reset.
#. A word with ``fresh`` set abandons the partial frame and sends the end to
   ``REQ`` from any phase if ``far_fresh`` was clear or if its ``rx_epoch``
   differs from that of the last fresh word received. That is a new life of the
   far end.
#. An end adopts ``next`` once for each far life, from the first heard resync
   word that it applies in ``REQ`` while either end is fresh. A core reset of
   the end and a new far life (rule 5) allow it again, and a line loss does
   not. An end that loses the line before ``DONE`` therefore keeps its
   ``next``, because the far sender may have reached ``DONE`` on its
   acknowledge word and sent frames from ``next`` into the outage. The far
   sender's later resync words carry a ``top`` past those frames, and the
   drop stops at our ``next``, so they are sent again.
#. A fresh end drops every tag, counting its rows as freed, and makes no
   request until it reaches ``DONE``, so its epoch stays at its reset value.
#. A line loss clears ``far_fresh``. A whole-image reset restarts the epoch bit
   and always drops the line, so the far end forgets the earlier life before
   the new one can hear it.

Rule 8 relies on timing that the model does not see. The far end drops lock at
most 33 µs after our lanes stop reaching it, which is one line delay (26 µs at
5 km with the line module) after ``rst_n`` falls. The last word it sent before
that reaches us one more line delay later, 2 x 26 + 33 = 85 µs after ``rst_n``
falls. When the image's reset ends, ``line_rx`` stays in reset for the
``line_rx_clk`` monitor wait (45.5 µs) and the edge clock restart (0.3 µs).
Lock is declared on the third sighting of the marker and the first can come at
once, so the earliest lock is two periods (32.8 µs) later, 78.6 µs after the
reset ends. The reset must therefore last at least 85 - 78.6 = 6.4 µs from
``rst_n`` falling. The image stretches every ``rst_n`` pulse to 20.48 µs after
``rst_n`` rises (see :doc:`clocks_resets`), so the bound holds for any pulse width, and
``scripts/budgets.py`` checks it. Note that the bound rests on the monitor
wait. With the marker sightings alone it would be 85 - 32.8 = 52 µs.
Three core resets of one image within one round trip can repeat an epoch that
a far word still echoes, and are not covered.

The testbench checks the rule itself. In every scenario, a reset image must
take no credit word within two line delays plus 33 µs of its ``rst_n``
falling. With the testbench's 200 ns line this window is shorter than the
monitor wait alone, so the check has force only on the 5 km line of the full
list (83 µs against the earliest lock at 99.1 µs).

A reset end can lose only the frames whose last cell left the far sender
before the resync of the new life reached the far ``line_tx``. That is one line
delay after the reset, plus the far end's receive path and the crossing of
``credit_info`` into ``line_tx``. Frames finished later, including those that
were still in the cell FIFO, and frames sent into a line loss during the
exchange, are sent again.

As an example, take end A with frames 90 to 99 of client 0 sent in full and
the one-cell frames 100 and 101 in its cell FIFO when the core of end B is
reset. A takes B's first fresh request word 26 µs later, and ``line_tx``
holds ``top`` at 100 a few cycles after that. Frames 100 and 101 leave
afterwards and B, being fresh, drops them. B adopts ``next = 100``, A drops 90
to 99 on B's acknowledge word and sends 100 and 101 again. If the line toward
B then fails while B waits in ``ACK``, A may reach ``DONE`` and send 100 to 109
into the outage. B returns to ``REQ`` with ``next`` still 100, does not adopt
the higher ``top`` of A's next resync words, and A's drop again stops at 100.

A line loss abandons the partial frame, sets the expected cell to 0 and sends
every client to ``REQ`` from ``ACK`` as well as from ``DONE``. A request word in
``ACK`` and an acknowledge word in ``DONE`` are expected and ignored.

A request word heard in ``DONE`` abandons the partial frame and sets the
expected cell to 0 in the same way. The far end leaves ``REQ`` only by applying
one of our resync words, which rewinds it to our ``rx_next`` or below, so it will send
that frame again from cell 0. This is how a cut of one direction of the line
reaches the end whose receive side stays up. For example, with the line from B
cut while client 0 of A is in cell 9 of frame 1, A loses lock and sends request
words, and B takes them in ``DONE``. Had B kept its partial frame, it would take
cell 0 of frame 1 after the resync as a gap and ask for a resend, one round
trip for each client in mid-frame (about 52 µs on the 5 km line).

A request word in ``ACK`` is left alone, because there is normally no partial
frame to drop. Every way into ``REQ`` abandons it, and the far end sends new
cells only in ``DONE``. A far request can still meet a partial frame in ``ACK``
in two narrow cases: the far end reaches ``DONE``, sends cells and goes back to
``REQ`` before any of its normal words reaches us (within about one credit
rotation, 2.05 µs), or cells left in the far cell FIFO when it left ``DONE``
start a new frame just after its first request word. Each costs one resend and
loses nothing.

The client is enabled for scheduling when it reaches ``DONE``, and the image
clears its fresh bit for that client at the same time. The top level keeps the
client from the scheduler while a rewind of it waits for the decision edge
(see `frame_buffer`_). Note that the drop toward a reset end enables the client
in the cycle after its rewind, while ``cell_avail`` still shows the old cursor,
so a decision sampled in those cycles would send one cell of a dropped frame in
the current epoch. The far end, which has adopted a later ``next``, would take
that cell as a gap and request a resend, one round trip lost. The rules without
resets were model-checked in Murphi before ``link_control`` was written, and
the reset rules since (:doc:`protocol_models`). The scheduler's ``sent`` row
counts run from power-on (``ptr_rst``), like ``line_tx``'s row tracking that
the far receiver follows, so a core reset leaves them alone (see `Replay`_
for the rows of the cells that a core reset drops). Resync completes
within 208 µs of the line's return, well inside 1 ms (see `Sums`_).


Client loss
-----------

A client link is lost when it leaves Active: our receiver loses sync, the
client sends a primitive sequence (LR, LRR, OLS or NOS), or the client clock
stops. Toward core the rules of `client_port`_ apply. The client's partial
frame is closed as aborted and dropped by the far egress, and the frames for
the client wait in its egress buffer. No other client is affected. This
section covers the frames on their way to the client.

**Delivery.** The transmitter sees the client *present* while our receiver is in
sync and the last primitive sequence it recognized is Idle, the two levels that
a frame start also checks. A frame is delivered when its own EOF leaves while
the client is present. If the client stops being present at any word boundary
after the SOF and up to the EOF, the frame is cut. The transmitter sends EOFa in
place of the next word and then the ordered sets that the port state asks for
(LRR after the client's LR, for example). A client discards a frame that ends with EOFa, so the
cut frame is kept and sent again whole. A Link Reset that we start ourselves
(``lr_request`` or a credit stall) does not cut a frame, because the client is
still present. That frame ends with its own EOF before our first LR, as
before.

**Resend store.** Each transmitter writes every data word it sends into a
1,024 x 32 store of its own (two block RAMs). The store is emptied when the
frame's EOF leaves. The egress buffer frees rows as the transmitter takes them,
so the egress sum does not change (see `Sums`_).

**Resend.** A cut frame is the next frame its transmitter starts, under the
same conditions as any frame (the port usable, six primitive signals, credit).
It goes out with the same SOF, then the stored words, then the rest of the
frame from the egress rows, starting at the word where the cut fell, and then
its own EOF. Frames behind it wait, so order is kept. A frame can be cut again
while it is being resent, and it is then kept in the same way. For example, a
2,140-byte frame (535 words) is cut after 300 words when the client sends LR.
The transmitter sends EOFa, then LRR, and once the client is back in Active
it sends six Idles, the SOF, the 300 stored words, the remaining 235 words from
rows 75 to 133, and EOFt.

**Credit toward the client.** The SOF of a cut frame counts as a frame in
flight like any other. A cut comes from a loss of sync or a primitive sequence
from the client (or from an egress underrun, which is never expected), and
both lead to a link initialization, where the
count re-bases and unsent grants are dropped (after a loss of sync that the
port rode out in AC, the proxy asks for a Link Reset). After a short loss of
sync the port can be usable again before that Link Reset reaches it, and the
resend can start first. The cut frame then counts until the client's R_RDY for
it or the re-base, so the client may have one frame fewer in flight for that
time, never one more.
R_RDY toward the client is sent only while the port is usable, as before.

**Frames that end before we notice.** The transmitter learns that the client
has left some time after it did. A primitive sequence is recognized on its
third ordered set and a loss of sync on the fourth invalid word. The receive
pipeline then takes five ``client_rx_clk`` cycles (IDDRX1F, character, word,
class and level registers), the level crosses into ``client_tx_clk`` and must
be seen in two samples (four cycles), the cut waits up to four cycles for a
word boundary, and the EOFa reaches the pins three cycles later. A rise of
``client_rx_los`` passes a two-flop synchronizer and clears sync at the next
edge, two to three ``client_rx_clk`` cycles after the pin rises, and then takes
the same transmit cycles, 9 to 14 client cycles in all. A stopped client clock
freezes our receiver instead, so its levels stay at in sync and Idle until the
clock monitor declares the clock lost and the receive reset clears sync. That
takes 128 quiet core cycles (1.42 µs), 3 core cycles and 2 client cycles for
the monitor's toggle, and the same transmit cycles. We call the time from the
event at our receive pins to the first EOFa character at our transmit pins the
detection time.

======================================  ===============  ===================
Event at our receive pins               Detection time   Window, 10 m cable
======================================  ===============  ===================
first character of LR, LRR, OLS or NOS  0.22 to 0.26 µs  0.36 µs
first of four invalid words             0.26 to 0.29 µs  0.39 µs
rise of ``client_rx_los``               0.09 to 0.13 µs  0.23 µs
last edge of a stopped clock            about 1.58 µs    1.68 µs
======================================  ===============  ===================

The first two rows are counted from the RTL and agree with a simulation of
``client_port`` that moved the event over 24 phases against the word boundary.
The ``client_rx_los`` row is counted in the same way, and the same kind of
sweep gave 89 to 125 ns. These sweeps are not among the project's tests. The
stopped clock row is counted only.

The client stops receiving when it starts the sequence (or when its receiver
fails), and we see that one cable delay plus the detection time later. An EOF
that reaches the client after it stopped left our pins at most one cable delay
before that. So every frame whose EOF leaves our pins within a window of the
detection time plus twice the client's cable delay counts as delivered, and it
is lost if the client had already stopped receiving. A frame still being sent
when the window ends is cut and kept.

The loss is at most the smaller of the client's BB_Credit and the number of
frames that can end in the window. A frame of the smallest size takes 15 words
(0.56 µs) with its SOF, EOF and gap, so on a 10 m cable (0.1 µs there and back)
at most one frame can be lost after a primitive sequence, a loss of sync or a
rise of ``client_rx_los``, and at most three after a stopped clock. A 100 m
cable adds a µs to every window, which allows two more frames.

This falls short of the requirement that no frame is lost through a client
loss, and no change to the transmitter can close it without duplicates. A
client that sends LR, or whose signal we lose, may well still be receiving, and
it then keeps every frame of the window and passes it on. Fibre Channel class 3
gives no acknowledgment that tells such a frame from a lost one, because R_RDY
only returns a buffer and link initialization re-bases the count without
saying which frames were taken. Sending the frames of the window again would
give that client a second copy, which it takes as a new frame. Holding the EOF
back until the window has passed is not possible either, because a fill word
inside a frame ends it. These are the only frames that a client loss can lose.

**Resets.** A ``client_tx_clk`` reset empties the resend stores and the rows
that the transmitters had taken, so the frame each one was sending, or had cut
and not yet sent again, is lost. The register slice between each egress buffer
and its transmitter and the buffer's read side (pointers, head row, sequencing
and login rewrite state) are reset only by ``ptr_rst``. Their rows are already
freed, so they wait through a transmit reset, and the frames behind the lost
one are sent whole after it. The transmitter drops the rest of the lost frame's
rows, because a row that is not a frame's first can only reach it between
frames after such a reset. ``ptr_rst`` is released while ``client_tx_rst``
still holds every transmitter, and ``eg_ready`` is low in that reset, so the
slice and read side take no row and change no state when it ends. A core reset
leaves the transmit side alone.

The host sees both outcomes in counters of its own (frames cut and frames
lost, interface document, Registers). The transmitter gives a pulse on
``tx_clk`` when it takes a frame's first row, when it sends EOFa, and seven
cycles after it chooses an EOF, once the EOF's last character is on the pins.
The port keeps an open flag, set by the first row and cleared by the delivery,
and three 4-bit counts of deliveries, cuts and losses. These live on
``ptr_rst`` rather than ``tx_rst``, because the reset wipes the transmitter's
own record of the frame. The port samples ``tx_rst`` through a synchronizer,
and a frame still open when the reset is seen is counted as lost. The counts
cross to core as Gray code, and core turns each step into a one-cycle pulse,
taking at most one step a cycle. Core keeps its side on ``ptr_rst`` too, so a
core reset never replays a step that was already counted.

Frames delivered counts at the EOF for the same reason. A frame committed to
the egress buffer can still be lost to a transmit reset, so counting it at the
commit would count a frame that never arrived. A frame that the transmit reset
meets before its first row has been taken is not lost, because its rows wait
in the egress path and it is sent whole after the reset.

=====================================  ==========================================================
The transmitter sees the client leave  What the client receives
=====================================  ==========================================================
between frames                         nothing, the next frame waits for the port
after the SOF, before the EOF          EOFa at the next word boundary, later the whole frame again
after the EOF                          the frame, which counts as delivered
within the window after it left        frames whose EOF left meanwhile count as delivered, and
                                       can be lost
=====================================  ==========================================================


Sums
----

``scripts/budgets.py`` recomputes every sum below from the same inputs and
fails if any margin is negative. CI runs it. Figures marked *assumed* are not
ours to measure: the fibre delay (5 µs/km), the line module's delay (2 µs) and
the 25 MHz reference.

**Line rate.** Eight clients at 850 Mb/s of characters is 6.80 Gb/s. A frame of
*s* stored bytes (header, payload, CRC) costs the client at least *s* + 32
bytes of link time (SOF, EOF and six Idles). On the line it costs one tag per
cell and its words rounded up to 8-byte line words. The worst ratio is at 2,052
stored bytes, which need 17 cells with one word in the last: 274 line words
(2,192 bytes) for 2,084 client bytes, a factor of 1.0518. Credit words take one
position in 32 (0.250 Gb/s) and markers 4 positions a period plus an idle
lead-in of up to 16 words, 20 of 2,048 (0.078 Gb/s).

    6.80 x 1.0518 + 0.250 + 0.078 = 7.48 Gb/s of 8.00 Gb/s, a 6.5% margin.

**Shared buffer.** Every client byte is written once and read once. Rows are
written whole, and no frame size gives more row bytes than client bytes.

    (6.80 + 6.80) / 0.70 = 19.43 Gb/s of 128 bits x 90 MHz x 2 ports = 23.04 Gb/s,
    a 15.7% margin.

**Egress buffer.** Credit must cover the loop from a cell leaving the sender to
its freed rows being counted there: 50 µs of fibre round trip (5 km at 5 µs/km,
*assumed*), 2 µs in the line modules (*assumed*), 2.05 µs for a client's
credit word to come round (8 clients x 32 words at 125 MHz) and 1 µs of our own
pipelines, 55.05 µs in all. The egress is store-and-forward, so it must also
hold one largest frame (2,140 bytes, 134 rows, 2,144 bytes).

    55.05 µs x 106.25 MB/s + 2,144 = 7,993 bytes of 512 rows x 16 = 8,192 bytes,
    a 2.4% margin.

A frame toward the client is kept until its EOF has left, but the copy is in
the transmitter's resend store, so rows still leave the egress buffer as they
are sent. Holding them in the egress buffer until the EOF instead would add a
second largest frame to the sum, 55.05 µs x 106.25 MB/s + 2 x 2,144 = 10,137
bytes of 8,192, and a client sending largest frames over 5 km would then wait
for credit (see `Client loss`_).

**In-flight pages.** A 68-byte frame takes two pages and 100 bytes of client
time, so a client sends 1.0625 M of them a second. Pages are held from the
frame's arrival to its acknowledgement, 55.05 µs later, so 117 pages are in
flight, plus two for the frame being received. The proxy backs six credits with
6 x 34 = 204 pages, which leaves 132 of the 336-page quota.

    119 pages of 132, a 9.9% margin.

**Added latency.** The limit is one largest-frame time (2,148 bytes with SOF and
EOF at 106.25 MB/s, 20.22 µs) plus 2 µs, 22.22 µs, beyond the line's delay, on
an idle line with credit. Because ingress is cut-through, the far egress holds
the whole frame a fixed pipeline delay after the near image received its last
word. Its first word leaves for the far client after the CRC check and the
commit pointer crossing. The pipeline stages are estimated at 1.01 µs in all
(``scripts/budgets.py`` lists them), which gives 21.23 µs, a 4.4% margin. The
top-level testbench measures the real figure.

**Resync.** When the forwarded clock was lost, ``line_rx`` stays in reset for
the ``line_rx_clk`` monitor wait (45.5 µs), the edge clock restarts (0.3 µs),
DELAYF trims up to 127 taps (4.1 µs) and lock takes at most 50 µs, 99.9 µs in
all. That is longer than an old lock dropping and a new one forming (33 + 50 µs)
when the clock is kept. The exchange then needs at most two round trips of
52 µs (fibre and line modules) and two credit rotations of 2.05 µs.

    99.9 + 2 x 52 + 2 x 2.05 = 208 µs of 1,000 µs, a 79.2% margin.

**Resources.** The requirements estimate about 49,500 LUTs and 150 block RAMs.
The block RAMs of this specification are 84 for buffer data, 3 for links, the
descriptor table, 8 receive FIFOs, 32 for the egress buffers, 16 for the
transmitters' resend stores, 4 and 4 for the line crossing FIFOs, and the host
trace buffer. The device has 83,640 LUTs and
208 block RAMs. The counts from synthesis and placement are in the run records.


Pin arithmetic
--------------

The requirements put the pinout at about 246 of 259 pins. The bank rules, which
are external and fixed, give 131 pins at 3.3 V (banks 0, 1, 4, 7 and 8, less
four configuration pins in bank 8). A single-data-rate client bus needs at
least 21 pins a client, 168 for eight, which cannot fit. The client buses are
therefore 5-bit DDR buses, 12 pins a client with both clocks, and the whole
pinout uses 190 pins. We keep the bank rules and record the difference here.
The pin plan is in :doc:`pinout`.


Share test
----------

With all eight clients saturated the line carries 7.48 Gb/s of its 8.00, so it
is never the bottleneck and every client simply gets its full rate (12.5% of the
traffic each, whatever the weights). A share test against weights at image
level therefore cannot pass with weights such as 3,1,1,1,1,1,1,1, because
client 0 cannot send more than its own link carries. The weights act only when
the line is the bottleneck, for example while backlogs drain after an outage.

The million-frame share test therefore runs on the C++ model of the scheduler
with every queue backlogged and remote credit never limiting, and checks that
each client's share of frame bytes (4-byte words sent) is within 3% (relative)
of its weight over one million frames. Row shares are printed but not judged. At image level the top-level testbench checks that each
saturated client gets its full rate.
