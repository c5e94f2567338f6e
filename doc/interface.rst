Interface
=========

This is what a board designer, a host driver and a testbench see of the image:
its pins, its registers, and the outcome wherever two requests can meet on one
resource. Each pin's site is in :doc:`pinout`, which is generated from the LPF
and checked against it, so only the ports are listed here.


Ports
-----

=======================  ===  =====  ===========  ==========  =======================  =====================================================
Port                     Dir  Width  Standard     Banks       Clock                    Meaning
=======================  ===  =====  ===========  ==========  =======================  =====================================================
``ref_clk``              in   1      LVCMOS25     3           --                       25 MHz reference for both PLLs (*assumed* rate)
``client_tx_clk``        in   1      LVCMOS25     3           --                       106.25 MHz transmit oscillator for all clients
``rst_n``                in   1      LVCMOS25     2           async                    power-on reset, low active, pulled up
``client_rx_clk``        in   8      LVCMOS33     0, 1, 7     --                       receive character clock of each client
``client_rx_data``       in   40     LVCMOS33     0, 1, 7     ``client_rx_clk[i]``     DDR bus, client *i* on bits ``[5i+4:5i]``
``client_tx_fwd_clk``    out  8      LVCMOS33     0, 1, 7     ``client_tx_clk``        forwarded transmit clock of each client
``client_tx_data``       out  40     LVCMOS33     0, 1, 7     ``client_tx_clk``        DDR bus, client *i* on bits ``[5i+4:5i]``
``client_rx_los``        in   8      LVCMOS33     4, 8        async                    transceiver loss of signal
``client_tx_disable``    out  8      LVCMOS33     4, 8        async                    transceiver transmit disable
``line_rx_data``         in   16     LVDS         6           ``line_rx_fwd_clk``      receive lanes, 500 Mb/s each
``line_rx_fwd_clk``      in   1      LVDS         6           --                       250 MHz clock forwarded by the far end
``line_tx_data``         out  16     LVDS         2, 3        ``line_tx_eclk``         transmit lanes, 500 Mb/s each
``line_tx_fwd_clk``      out  1      LVDS         3           ``line_tx_eclk``         forwarded 250 MHz clock
``line_los``             in   1      LVCMOS25     2           async                    line module loss of signal
``line_tx_enable``       out  1      LVCMOS25     2           core                     line module transmit enable
``spi_sclk``             in   1      LVCMOS25     2           async, at most 5 MHz     host SPI clock, mode 0
``spi_cs_n``             in   1      LVCMOS25     2           async                    host SPI select, pulled up
``spi_mosi``             in   1      LVCMOS25     2           ``spi_sclk`` rising      host SPI data in
``spi_miso``             out  1      LVCMOS25     2           ``spi_sclk`` falling     host SPI data out, driven low when not selected
``host_irq_n``           out  1      LVCMOS25     2           core                     interrupt, low active
=======================  ===  =====  ===========  ==========  =======================  =====================================================

The LVDS ports are named by their true pin. The complement pin of each pair is
used by the same buffer and appears in :doc:`pinout`.


Host transactions
-----------------

A transaction is 48 SPI clocks with ``spi_cs_n`` low, most significant bit
first. The first byte is the command (bit 7 set for a read, bits 6 to 0 the
upper address bits), the second byte the lower address bits, and then 32 data
bits. For a write the data comes on ``spi_mosi`` and the register is written
when the last bit arrives. For a read the register is sampled in a single core
cycle, the fifth or sixth after the 16th rising edge of ``spi_sclk`` at the pin
(the synchronizer takes two or three), and its value leaves on ``spi_miso``
during the data bits. A host may stop ``spi_sclk`` between edges for any
length of time. Raising ``spi_cs_n`` early abandons a write. Unused addresses
read as zero and ignore writes.

The pins are oversampled at ``core_clk`` (11.1 ns) through three-flop
synchronizers, and the host must meet these times at the pins:

================================================  =======
Time                                              Least
================================================  =======
``spi_sclk`` high                                 100 ns
``spi_sclk`` low                                  100 ns
``spi_mosi`` setup to the rising edge             16 ns
``spi_mosi`` hold after the rising edge           5 ns
``spi_cs_n`` low before the first rising edge     16 ns
``spi_cs_n`` high between transactions            16 ns
================================================  =======

A rising edge is found from the second and third flops of ``spi_sclk``, and
``spi_mosi`` and ``spi_cs_n`` are taken from their third flops, so they are
sampled at the last core edge that still saw ``spi_sclk`` low, up to one core
period before the rising edge. The setup is that period plus 4 ns (*assumed*)
for the difference between the untimed routes from the pins to the
synchronizers, and the hold is the same 4 ns and the flop's own window. After
the 16th rising edge the read value is loaded into the shift register, so the
falling edge must be seen at least six core cycles (66.7 ns) after the rising
one. ``spi_miso`` changes up to three core cycles (33.3 ns) after a falling
edge, which leaves about 65 ns of the low time for the output delay and the
host's own setup. 100 ns each is 5 MHz at a 50% duty cycle.

Start no transaction until 21 µs after ``rst_n`` rises, or poll ``ID`` until it
reads 0x494C5348. The core leaves reset at most 20.62 µs after ``rst_n`` rises
(two reference cycles in the ``rst_n`` synchronizer, the 20.48 µs stretch and
five core cycles to the release of ``core_rst``) as long as ``pll_core`` has
locked, which after power-on it may not have, so a host that cannot be sure of
that polls ``ID``. A transaction whose first rising edge of ``spi_sclk`` comes
before a reset ends returns undefined data and writes nothing. A core reset
written to ``SOFT_RESET`` ends about 0.1 µs after the 48th rising edge of that
write.


Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Address
     - Type
     - Reset
     - Contents
   * - 0x0000 ``ID``
     - RO
     - 0x494C5348
     - fixed identifier
   * - 0x0001 ``VERSION``
     - RO
     - 0x00010000
     - release, 31:16 major and 15:0 minor (release 1.0)
   * - 0x0002 ``CONTROL``
     - RW
     - 0x00000001
     - 0 line transmit enable, 1 trace arm, 2 trace clear (self clearing), 15:8 force client transmitter *i* off. A forced transmitter keeps running behind ``client_tx_disable``, and its running disparity is not reset when the bit is cleared
   * - 0x0003 ``SOFT_RESET``
     - RW
     - 0
     - 0 core (self clearing), 1 ``line_tx_clk`` domain, 2 ``line_rx_clk`` domain, 3 ``client_tx_clk`` domain, 15:8 receive domain of client *i*; a set bit holds its domain in reset until written 0 or until a core reset
   * - 0x0004 ``STATUS``
     - RO
     - --
     - 0 PLLs locked, 1 receive lock, 2 line up, 3 ``line_los``, 23:16 link of client *i* Active, 31:24 clock of client *i* lost
   * - 0x0005 ``IRQ_STATUS``
     - W1C
     - 0
     - 0 line down, 1 line up, 2 uncorrectable ECC error, 3 buffer or receive FIFO overflow, 4 receive lock lost, 15:8 link state of client *i* changed
   * - 0x0006 ``IRQ_MASK``
     - RW
     - 0
     - bits as ``IRQ_STATUS``; ``host_irq_n`` is low while any unmasked status bit is set
   * - 0x0007 ``ADVERTISED``
     - RW
     - 6
     - 3:0 BB_Credit advertised to every client, 1 to 6. A write of 0 stores 1, and a write of 7 to 15 stores 6, because above 6 credits a full set of largest frames queued at both ends through a line outage leaves too few free pages for a Link Reset to complete (specification, Credit proxy rules). A new value reaches a client in the next login frames sent to it. The proxy follows the credit of the latest such frame from the client's next link initialization, and at once when it is larger
   * - 0x0008 ``TRACE_STATUS``
     - RO
     - 0
     - 9:0 entries captured (0 when full), 11 buffer full
   * - 0x0010 + *i* ``WEIGHT``
     - RW
     - 1
     - 7:0 scheduler weight of client *i* (0 acts as 1)
   * - 0x0020 + *n* ``LANE_DELAY``
     - RW
     - 51
     - 6:0 DELAYF setting of receive lane *n*
   * - 0x0080 + *k*
     - RC
     - 0
     - line counters: 0 tag CRC errors, 1 credit word CRC errors, 2 receive FIFO overflows, 3 corrected ECC errors, 4 uncorrectable ECC errors, 5 buffer overflows
   * - 0x0100 + 0x10 *i* + *k*
     - RC
     - 0
     - client *i* counters, *k*: 0 frames in (every SOF from the client, bad frames included), 1 frames delivered, 2 CRC errors, 3 code violations, 4 credit violations, 5 resend requests, 6 frames that were good at ingress and failed the CRC check at egress or did not fit in the egress buffer, 7 frames cut with EOFa toward the client. The egress buffer also drops the frames that were bad at ingress, and counter 6 does not count them
   * - 0x0108 + 0x10 *i*
     - RO
     - 512 after power-on
     - 9:0 remote credit of client *i* in rows. After a core reset it reads 512 less the rows sent since power-on (0 if that is more) until the resync restores it
   * - 0x0109 + 0x10 *i*
     - RO
     - 1
     - 7:0 BB_Credit snooped from client *i*, 255 when the client logged in with more. A login with BB_Credit 0 stores 0, and no frame is then started toward the client until it logs in again
   * - 0x010A + 0x10 *i*
     - RO
     - 0
     - 3:0 credits the proxy believes client *i* holds, 0 after a power-on or core reset until the link initializes
   * - 0x010B + 0x10 *i*
     - RO
     - 336
     - 8:0 free quota pages of client *i*
   * - 0x010C + 0x10 *i*
     - RC
     - 0
     - client *i* frames lost to a ``client_tx_clk`` reset
   * - 0x0800 + 2 *e* + *h*
     - RO
     - --
     - trace entry *e*, *h* = 0 low word, 1 high word

RC counters are 32 bits, saturate at all ones, and are cleared by a write of
any value. A write clears only the counter it addresses. The trace records one
64-bit entry per scheduler grant while armed (bits 2:0 client, 16:7 the
client's running row count after the grant, 63:32 core cycle count), 1,024
entries, and stops when full.

Every ``IRQ_STATUS`` bit is set by its event whatever the mask, and stays set
until a 1 is written to it. The line bits are set on each change of
``line_up`` (bit 0 when it falls, bit 1 when it rises), bit 4 when receive
lock is lost (never when it is gained), and bit 8 + *i* whenever the link of
client *i* enters or leaves Active. Bits 7:5 and 31:16 read as zero in both
registers. ``host_irq_n`` follows the unmasked status one core cycle later, so
a write that unmasks a pending bit or clears the last one moves the pin before
the host can start another transaction. Power-on and core resets clear both
registers and leave the pin high. After bring-up the host finds bit 1 and all
eight link bits set and clears them before it unmasks anything. After a core
reset the host finds bit 1 (once the line is up) and the bits of the links that
were Active set, as after bring-up. Each of those links then runs a Link Reset,
which sets its bit again, so the host clears the link bits once the links are
back in Active.

A ``LANE_DELAY`` write moves its lane's DELAYF one tap every four
``line_rx_clk`` cycles (32 ns) until it reaches the new setting, so a change of
*n* taps is complete about 32 *n* ns after the setting has crossed into
``line_rx_clk``. A lane keeps receiving while it moves, as long as its
sampling point stays inside the eye, so trims of a few taps can be made with
traffic running. The setting is kept through a reset of the ``line_rx_clk``
domain, after which the DELAYF starts again from 0 taps and steps back to it.
A core reset returns every lane to 51.


Behaviour at the client ports
-----------------------------

Each client port behaves as an FC N_Port's link partner whose BB_Credit is
the one in the latest login frame delivered to the client. The BB_Credit field
of every FLOGI, PLOGI, FDISC, PDISC and service-parameter LS_ACC delivered to
the client carries the smaller of ``ADVERTISED`` and the BB_Credit that the far
client put in the frame, and at least 1, with a correct CRC. A field above 15
counts as larger than ``ADVERTISED``. Before any login frame has reached it,
the client is taken to hold 6, and this login credit outlives a core reset.
For example, with ``ADVERTISED`` at 6, a client whose far partner logged in
with BB_Credit 2 is given 2, so it never holds more credit than the far client
has buffers.

The proxy answers with R_RDY exactly the frames that the client sent since its
link last initialized. At each link initialization it takes the login credit
as the client's credit for that link life. A login frame counts once its EOF
has left the port, not while it waits in the image. One with more credit
raises the client's credit within about 150 ns of that EOF, and one with less
takes effect at the next link initialization. R_RDY is returned when the
client's free quota covers every credit the client will then hold at 34 pages
a credit, and when the credits it will hold plus its frames not yet sent in
full stay within 9 minus its credit plus the largest frames that its far
egress buffer has room for (see the specification's credit proxy rules). So
with a credit of 6 an idle client gets its sixth R_RDY only once the
frame that used the credit has been sent in full, and a client whose far end
has stopped taking frames is left with no more than three frames queued. No
grant is made while the line is down, apart from one that the proxy can still
make in the first core cycle of an outage. An R_RDY granted before the line
went down can still leave after the frame being sent toward the client, which
can be several µs into the outage. A frame toward the client is started only
when it is complete and checked in the egress buffer, and only while the client
has credit (its own BB_Credit from its login, 1 before a login is seen). An
``rst_n`` pulse clears the snooped value, so a client that does not log in
again afterwards is sent one frame per R_RDY. With the frames of
``reset_short_pulse`` that takes 5.45 µs a frame while the client also sends at
full rate, because its R_RDY waits for its own frame in progress, and 3.6 µs
once it is idle.

A frame counts as delivered when its own EOF leaves while the client is in
sync and sending Idles as our receiver sees it. If the client stops being so
after the SOF and before the EOF, the frame ends with EOFa at the next word
boundary and is sent again whole, with the same SOF, before any later frame,
once the link is back in Active. A Link Reset that the port starts itself
never cuts a frame. The transmitter sees a client leave 0.22 to 0.29 µs after
it did, 0.09 to 0.13 µs after ``client_rx_los`` rises, or about 1.58 µs after
its clock stopped, plus twice the client's cable delay. Frames whose EOF left
in that time count as delivered and are not sent again (specification, Client
loss).

Three counters of each client follow its frames out of the transmitter. Frames
delivered counts a frame once the last character of its EOF has left the pins,
so a frame cut and sent again counts once, when its whole copy ends. Frames cut
counts every EOFa that the transmitter sends in place of a word, so a frame cut
twice counts twice. Frames lost counts each frame that a ``client_tx_clk``
reset ends after its first row was taken from the egress buffer and before its
EOF has left, whether it was being sent or waiting to be sent again. Its rows
are already freed, so it can never be sent again. A reset that comes while the
frame's first row is still in the egress path loses nothing, and that frame is
sent whole after the reset. Each event reaches its counter a few core
cycles after it happens at the transmitter. A core reset clears the counters
but does not replay the events that they missed while it lasted.

For example, when client 4 raises ``client_rx_los`` at word 20 of a frame
toward it, that frame ends in EOFa and frames cut rises by one. Frames
delivered counts the frame only when its whole copy has been sent after the
client's Link Reset. If the ``client_tx_clk`` domain is then reset while a frame
toward client 4 is 100 words along, frames lost rises by 1 and frames
delivered never counts that frame.


Where requests meet
-------------------

================================  ====================================================  ==============================
Requests                          Outcome                                               Test
================================  ====================================================  ==============================
Rows of two clients at the write  Round robin over the eight row assemblers, one row a  top ``host`` (west monitor)
arbiter                           cycle. An assembler holds a finished row until it is
                                  taken, and the arbiter serves each client at least
                                  once in eight cycles, which is faster than a client
                                  can fill a row (four words at 26.6 M words/s).
A credit update and a decision    The decision uses the ``freed_rows`` value of the     top ``host`` (west monitor)
on the same counter               cycle before its first stage, which passes a
                                  register on entry. A later update counts from the
                                  next decision. The stale
                                  value is never larger than the new one, so a
                                  decision can only underestimate credit.
A grant and a rebase of ``sent``  Cannot meet: a client is rebased only while it is     rebase check of every top
                                  disabled for resync. The testbench asserts it.        scenario (``host`` saw no
                                                                                        rebase)
A grant and a core reset          ``sent`` counts a grant at the edge that passes it    ``unit_scheduler`` (a reset in
                                  to ``frame_buffer``, one cycle after the decision.    the cycle of a grant and in the
                                  A core reset that starts before that edge clears      cycle after), top
                                  ``grant_valid``, so the grant is lost and its rows    ``domain_resets`` (west
                                  are never counted. A core reset that starts at that   scheduler against the model
                                  edge or later leaves them counted, and ``line_tx``    through the west core reset),
                                  brings the client's row count up to ``sent`` while    top
                                  the client is fresh, so the far end frees them.       ``core_reset_queued_grants``,
                                                                                        ``unit_line``
A host write to a weight during   The weight is sampled in the decision's first stage.  top ``host`` (west monitor)
a decision                        A write takes effect from the next decision, and the
                                  new quantum is added at the client's next turn.
An acknowledge and a rewind in    The acknowledge is applied first, then the rewind.    ``unit_link_control`` (plain
one credit word                   The rewind target is never before the new first       resync), ``unit_frame_buffer``
                                  unacknowledged frame. Inside ``frame_buffer`` an      (acknowledgements in the cycle
                                  acknowledgement in the cycle of a rewind of the       of a rewind and while it is
                                  same client, or while that rewind is held, moves the  held, each freed within 200
                                  acknowledged point at once. The client's frees wait   cycles, and no frame freed
                                  until the rewind has applied and then free every      before it is acknowledged)
                                  frame before that point, and no frame after it.
A rewind and a queued grant of    Queued grants of the client are emitted from the old  ``unit_frame_buffer``
the same client                   cursor first. A rewind enters ``frame_buffer`` only
                                  in the last cycle of a decision and applies four
                                  cycles later, at the edge that takes the next grant
                                  and after it, so no decision samples one cell and is
                                  charged for another.
A rewind and the enable of the    The client stays out of every decision while its      top ``resync_after_far_reset``
same client                       rewind waits for the decision edge, so its first      and the resend monitor of every
                                  cell after the enable is the rewind target. This      top scenario (no resend request
                                  matters for the drop toward a reset far end, which    after a resync that no lost
                                  enables the client one cycle after the rewind.        cell explains)
An acknowledge of a frame still   On a running line this cannot happen, because an      every top scenario, both
being read                        acknowledgement needs the frame's last cell at the    images (no row read issued or
                                  far end. After a reset of the far image or its core,  returned for a frame already
                                  the acknowledgement that ends the resync can cover a  freed, and reads of frames
                                  frame whose cells are still queued or being read.     acknowledged but not yet
                                  The frame is freed only after the grant cursor has    freed counted); top ``host``
                                  left it and the last row of its last granted cell     (west monitor, no free while
                                  has left the data store. Cells of the client granted  the grant cursor is on the
                                  before a rewind are counted off first, so the rule    frame); ``unit_frame_buffer``
                                  holds across a rewind.                                (resync acknowledgements over
                                                                                        frames still being read, and
                                                                                        no row read of a freed frame)
An SOF, the grant of a last       All three apply. The SOF counts at once, the last     ``unit_frame_buffer`` (the count
cell and a rewind on one          cell comes off one cycle later, in the cycle the      against the frames accepted and
client's count of frames not      scheduler's ``remote_fit`` shows the same grant,      granted every cycle, and the
sent in full                      and a rewind counts the frames from its target        buffer's own check of the count
                                  again. A grant in the cycle of the rewind leaves      against its cursors)
                                  the cursor at the target, so its frame is counted.
A page freed and allocated in     The allocation takes a page from the prefetch queue,  top ``host`` (west monitor)
one cycle                         and the freed page joins the free list. Neither
                                  waits on the other.
Host read of a counter that       The read returns the value before the increment. A    ``unit_host_regs`` (events in
counts in the same cycle          write that clears a counter wins over an increment    the sampling cycle and the
                                  in the same cycle. An event in the cycle before the   cycles either side, and a
                                  sampling cycle is in the value read.                  clear in the cycle of an
                                                                                        event)
Two events on one interrupt bit   Both set the sticky bit once. A write of 1 that       ``unit_host_regs``, top
                                  clears a bit loses to a new event in the same cycle,  ``host_registers`` (a line down
                                  so no event is missed.                                event in the cycle of the
                                                                                        clear of bit 0)
A frame being sent and the        The transmitter decides at each word boundary. If     ``unit_egress_to_client``,
client leaving Active             the client is still present there, the word goes      top ``client_loss_counters``
                                  out (the EOF, if it is due, delivers the frame).      (frames cut against the EOFa
                                  Otherwise EOFa goes out in its place and the frame    seen at each client)
                                  is sent again whole before any later frame.
A frame being sent and a          A frame whose first row was taken and whose EOF has   ``unit_client_port`` (a
``client_tx_clk`` reset           not left the pins when the reset starts is lost and   reset in mid-frame), top
                                  counted once as lost, never as delivered. A frame     ``client_loss_counters`` (a
                                  whose EOF has left counts as delivered. The edge is   west transmit reset with
                                  seven ``client_tx_clk`` cycles after the EOF word is  largest frames toward every
                                  chosen, when its last character is on the pins.       west client)
================================  ====================================================  ==============================
