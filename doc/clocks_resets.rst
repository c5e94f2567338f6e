Clock and reset plan
====================

The image runs on eight clock domains of its own plus one receive domain per
client. Two PLLs in ``clock_reset`` make the core clock and the line transmit
clocks from the 25 MHz reference. The line receive clocks come from the clock
that the far image forwards with its lanes, and the client clocks come straight
from their pins. Everything that is not pin gearing or a line or client
crossing runs on ``core_clk``. The pins of every clock are in :doc:`pinout`,
and the load counts of every clock by unit are in :doc:`size`.


Clocks
------

=====================  ====================  =========================================  ==================================================
Clock                  Rate                  Source                                     Drives
=====================  ====================  =========================================  ==================================================
``ref_clk``            25 MHz (assumed)      oscillator on a right-side PLL input       ``pll_core``, ``pll_line``, the stretch
``core_clk``           90 MHz                ``pll_core`` CLKOP                         every unit's core side, the host registers and
                                                                                        the clock monitors
``line_tx_eclk``       250 MHz               ``pll_line`` CLKOP, ECLKBRIDGECS,          ODDRX2F of the 16 transmit lanes and of
                                             ECLKSYNCB                                  ``line_tx_fwd_clk``
``line_tx_clk``        125 MHz               CLKDIVF /2 of ``line_tx_eclk``             ``line_tx`` fabric: cell FIFO read side, framer,
                                                                                        scrambler, lane gearing
``line_rx_eclk``       250 MHz, far ppm      ``line_rx_fwd_clk`` pair, ECLKSYNCB        IDDRX2F of the 16 receive lanes
``line_rx_clk``        125 MHz, far ppm      CLKDIVF /2 of ``line_rx_eclk``             ``line_rx`` fabric: alignment, deskew,
                                                                                        descrambling, parsing, receive FIFO write side
``client_rx_clk[i]``   106.25 MHz ±100 ppm   transceiver *i*, clock-capable pin         IDDRX1F and receive half of ``client_port`` *i*
``client_tx_clk``      106.25 MHz ±100 ppm   oscillator, clock-capable pin              ODDRX1F and transmit half of every client port,
                                                                                        read side of every egress buffer, egress slices
=====================  ====================  =========================================  ==================================================

Both PLLs take ``ref_clk`` with feedback from CLKOP. Only CLKOP is used, and
the PLL reset input is tied off, so a PLL runs and locks whatever ``rst_n``
does.

===============  ========  =========  =========  =====  ========  ============  ===========
PLL              CLKI_DIV  CLKFB_DIV  CLKOP_DIV  VCO    CLKOP     CLKOP_CPHASE  Loop filter
===============  ========  =========  =========  =====  ========  ============  ===========
``pll_core``     5         18         8          720    90 MHz    3             ICP 12, R 8
``pll_line``     1         10         2          500    250 MHz   0             ICP 12, R 8
===============  ========  =========  =========  =====  ========  ============  ===========

The output is ``ref_clk / CLKI_DIV x CLKFB_DIV`` (25 / 5 x 18 = 90 MHz), and
the VCO runs at CLKOP_DIV times the output. VCO figures are in MHz.

The transmit edge clock must reach banks 2 and 3, because the 17 transmit
pairs need the A/B pairs of both. It goes through ECLKBRIDGECS before
ECLKSYNCB, the only order in which nextpnr routes it on the frozen pins.
Each edge clock's CLKDIVF divides by 2.0, so every 125 MHz cycle carries one
64-bit line word, four bits a lane.

``spi_sclk`` is not a clock of the design. SPI is oversampled in ``core_clk``,
so the host bus must stay at or below 5 MHz.

Every crossing between these clocks is listed in ``constraints/crossings.txt``
and checked on the routed design by ``scripts/cdc_check.py``.


Resets
------

``rst_n`` is the only reset pin. It is low active and pulled up in the pad.
``clock_reset`` builds one reset for each domain from it, from the PLL locks,
from the clock monitors and from the host's ``SOFT_RESET`` register, in a
``domain_reset`` of the domain's own. A reset from ``ptr_rst``, an unlocked PLL,
an edge clock not started or a lost clock is asserted asynchronously, because
its clock may not run. A ``SOFT_RESET`` bit is asserted at an edge of the
domain's own clock, after a two-flop request synchronizer, because a reset
that landed inside the capture window of an edge could split a crossing
FIFO's pointer flops, which only ``ptr_rst`` clears. Every reset is released
on its own clock, four cycles after a hard source clears or after the request
falls. ``tests/unit/reset_sources`` traces every domain reset, crossing FIFO
side and register slice back to its asynchronous sources and fails on any
other.

====================  ====================  ========================================  =======================================
Reset                 Domain                Held while                                Released
====================  ====================  ========================================  =======================================
``ptr_rst``           ``core_clk``          ``rst_n`` low (stretched, see below)      2 core cycles after the stretch ends
``core_rst``          ``core_clk``          ``ptr_rst``, ``pll_core`` unlocked,       4 core cycles after the last source
                                            ``SOFT_RESET`` bit 0                      clears, then 1 more in each unit's copy
``line_tx_rst``       ``line_tx_clk``       ``ptr_rst``, ``pll_line`` unlocked, edge  4 ``line_tx_clk`` cycles after the edge
                                            clock not started, ``SOFT_RESET`` bit 1   clock start sequence ends
``line_rx_rst``       ``line_rx_clk``       ``ptr_rst``, ``line_rx_clk`` lost, edge   4 ``line_rx_clk`` cycles after the edge
                                            clock not started, ``SOFT_RESET`` bit 2   clock start sequence ends
``client_tx_rst``     ``client_tx_clk``     ``ptr_rst``, ``SOFT_RESET`` bit 3         4 cycles after the last source clears,
                                                                                      then 1 more in each client's copy and 2
                                                                                      in its port's synchronizer
``client_rx_rst[i]``  ``client_rx_clk[i]``  ``ptr_rst``, client clock lost,           4 cycles after the last source clears
                                            ``SOFT_RESET`` bit 8 + *i*
====================  ====================  ========================================  =======================================

``ptr_rst`` is the power-on reset of the crossing FIFO pointers and of the
counters that cross between domains. It is a source of every other reset and
is never set from one side alone. Every other domain therefore leaves reset at
least four of its own cycles after ``ptr_rst``, so a pointer flop in another
domain sees no push or pop and an input equal to its reset value when
``ptr_rst`` is released asynchronously there.

The core and client transmit resets reach thousands of flops across the die.
Each unit therefore takes its own one-flop copy of the synchronized reset
(``u_core_rst_*`` and ``u_tx_rst_*`` in ``ilish_top``), and all copies release
in the same cycle. The ``SOFT_RESET`` bits are registered in core outside
``core_rst``, because bit 0 comes from a register that ``core_rst`` itself
clears.


Order after power-on
~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls, ``ptr_rst`` and with it every domain reset are asserted
at once. When it rises, the domains leave reset in this order:

#. ``ptr_rst``, 2 core cycles after the stretch ends. ``pll_core`` has run
   since configuration, because its reset is tied off.
#. Core and the client transmit domain, 2 cycles of their own clocks later,
   plus one for the unit copies. Core also waits for ``pll_core`` to lock.
#. ``line_tx_clk``, once ``pll_line``'s lock has crossed into core (2 core
   cycles) and the edge clock start sequence has run (24 core cycles, 0.3 µs).
#. Each client receive domain, once its monitor has seen the client clock run
   steadily for 4,096 core cycles (45.5 µs).
#. ``line_rx_clk``, once its monitor has seen the forwarded clock run steadily
   for 45.5 µs and the edge clock start sequence has run (0.3 µs).

The order is also what the specification's resync timing rests on. The
monitor wait of ``line_rx_clk`` is part of the shortest time to the first
receive lock after a reset (78.6 µs, specification, Line loss and resync).


Reset stretch
~~~~~~~~~~~~~

Rule 8 of the resync rules needs ``rst_n`` low for at least 6.4 µs, so that the
far end has dropped lock before our receiver can lock again and take a credit
word that the far end sent to our previous life (specification, Line loss and
resync). The board is not asked to hold that, because the image stretches
``rst_n`` itself. A low pulse on the pin starts a count on ``ref_clk``, and
``ptr_rst`` is held until the count reaches 512, 20.48 µs after ``rst_n``
rises, plus up to 80 ns for the two-flop synchronizer on ``ref_clk``. ``ref_clk`` is used because ``core_clk`` is not known to be running when
``rst_n`` falls, and the count is cleared asynchronously (through a two-flop
synchronizer on ``ref_clk`` that ``rst_n`` sets) so that a pulse of any width,
a single reference cycle or a glitch shorter than one included, is stretched in
full. That leaves 14 µs above the 6.4 µs bound. The stretch also stops our
forwarded clock for far longer than the 1.42 µs that the far end's clock
monitor needs, so the far end declares the line down at once and holds its
frames. After a pulse too short for that, it would go on sending frames into
our reset for up to two marker periods, and they would be lost.

The stretch does not cover the following.

* The PLLs. Their ``RST`` inputs are tied low, so they keep running and locked
  through ``rst_n``. A board that also drove a PLL reset from ``rst_n`` would
  give that input the pulse unstretched. Losing lock holds ``core_rst`` or
  ``line_tx_rst`` by itself until lock returns, and the count on ``ref_clk``
  goes on meanwhile.
* A stopped ``ref_clk``. The count stops with it, so the image stays in reset
  until the reference runs again, and if the reference stops after the count
  has ended nothing is reset (the locks are then lost instead).
* A runt pulse below the device's minimum pulse width for an asynchronous set
  or reset. It may be missed, or set only one of the two synchronizer flops and
  give a shorter reset. The ``rst_n`` source must meet that width.


A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of any one domain can come from a lost clock, an unlocked PLL or the
host. What it does to the other domains is fixed by this table.

=================  =====================================================
Domain             A reset of this domain alone
=================  =====================================================
core               Clears every queue, descriptor, credit mirror and
                   counter in core. The shared buffer's contents are
                   lost. The image then comes up *fresh*: it sets the
                   fresh bit in its credit words until the next resync
                   completes (specification, Line loss and resync).
                   Every client link that stays Active through the reset
                   is taken through a Link Reset by its port, so that its
                   proxy sees a link initialization again (bound in the
                   specification, client_port). Each client's receive
                   FIFO is closed while core is in reset, what it held
                   is flushed, and it opens about 150 ns after the reset
                   ends.
``line_tx_clk``    The transmitter sends nothing (lanes held at zero) and
                   the far end loses lock. Core sees the line as down
                   through ``line_rx`` of the far end and the resync
                   rules recover it. The cell FIFO is flushed from the
                   core side, which adopts the transmit read pointer.
``line_rx_clk``    Receive lock is lost, the line is declared down in
                   core, and the resync exchange follows when lock
                   returns. The receive FIFO's core side adopts the
                   synchronized write pointer.
``client_rx_clk``  That client's partial frame is closed as aborted,
(each)             its link goes to loss of sync, and no other client
                   is affected. Crossing pointers are not reset. If
                   the port is still Active when sync returns, it runs
                   a Link Reset as after a core reset.
``client_tx_clk``  Every client transmitter stops (sends nothing) and
                   each egress buffer holds its committed frames.
                   Every port restarts in OL1, so each link goes
                   through a full initialization, and the R_RDY
                   tallies re-base when it completes. The frame
                   each transmitter was sending, or had cut and
                   not yet sent again, is lost with the rows it
                   had taken (specification, Client loss).
=================  =====================================================

Crossing FIFO pointers and cumulative counters that cross between clock
domains are never reset from one side alone. They are cleared only by
``ptr_rst``, which resets both sides together. After a reset of one side, the
other side flushes by adopting the synchronized pointer. Every port that
accepts a transfer (``ready`` outputs, FIFO write enables, the SPI slave)
deasserts its accept while the logic behind it is in reset. The receiver's
count of rows written to an egress buffer stays in core and is cleared by a
core reset (specification, Replay).

The top-level scenario ``domain_resets`` resets each domain alone through
``SOFT_RESET`` while frames are queued on every client, checks that no other
domain entered reset, reads ``ID`` over SPI as soon as the reset has ended,
and then checks that traffic and credit recover.


Clock monitors
--------------

A clock that stops must hold its own domain in reset, but no logic in that
domain can notice it. ``clock_reset`` therefore watches each client receive
clock and ``line_rx_clk`` from core. The watched clock runs a 2-bit counter in
its own domain, and its top bit is sampled in core through three flops. The
count divides by four because a plain toggle of the 106.25 MHz client clock
(53 MHz) would alias when sampled at 90 MHz.

====================  ========================  ========================================
Event                 Core cycles               Time
====================  ========================  ========================================
clock declared lost   128 without a change      1.4 µs, within the 2 µs detection limit
clock good again      4,096 of steady change    45.5 µs
====================  ========================  ========================================

Every monitor starts in the lost state at ``ptr_rst``, which is why the client
receive domains and ``line_rx_clk`` leave reset last. ``client_rx_clk_lost``
also goes to the core side of each client port. That side closes a frame
already started toward core with an abort and flushes the crossing FIFO by
adopting its write pointer, which stands still while the clock is stopped.


Edge clock start
----------------

An ECLKSYNCB must be stopped while its CLKDIVF is reset, so that the divided
clock starts in a known phase against the edge clock. ``clock_reset`` runs the
same sequence for each direction from core when its edge clock becomes usable
(``pll_line`` locked for transmit, the forwarded clock good for receive):

#. ECLKSYNCB stopped for 8 core cycles.
#. CLKDIVF held in reset for 8 core cycles, with ECLKSYNCB still stopped.
#. CLKDIVF released and, 8 core cycles later, ECLKSYNCB started. The domain
   reset is then released on its own clock.

If the edge clock becomes unusable again, the sequence returns to its start
and the domain is held in reset until the sequence has run once more.
``STATUS`` bit 0 reads 1 when both PLLs are locked.
