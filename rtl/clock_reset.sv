// Clocks and resets
//
// Two PLLs make core_clk and the transmit edge clock from ref_clk, and each
// edge clock is divided by two for its fabric domain after a short stop and
// divider reset sequence run from core. Any low pulse on rst_n is stretched
// on ref_clk to at least STRETCH_CYCLES after it ends. A domain reset from
// ptr_rst, an unlocked PLL or a lost clock is asserted at once, a host soft
// reset at an edge of the domain's own clock, and every release is on that
// clock, never before ptr_rst. A domain whose clock is lost, as seen by a
// monitor in core, stays in reset until its clock has run steadily again.
module clock_reset (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       client_tx_clk_pin,
  input  logic [7:0] client_rx_clk_pin,
  input  logic       line_rx_fwd_clk_pin,

  // host soft resets, core domain: 0 core, 1 line_tx, 2 line_rx, 3 client_tx
  input  logic [3:0] soft_rst,
  input  logic [7:0] client_soft_rst,

  output logic       core_clk,
  output logic       core_rst,
  output logic       line_tx_eclk,
  output logic       line_tx_clk,
  output logic       line_tx_rst,
  output logic       line_rx_eclk,
  output logic       line_rx_clk,
  output logic       line_rx_rst,
  output logic       client_tx_clk,
  output logic       client_tx_rst,
  output logic [7:0] client_rx_clk,
  output logic [7:0] client_rx_rst,
  output logic [7:0] client_rx_clk_lost,
  output logic       ptr_rst,
  output logic       pll_locked
);

  localparam int STRETCH_CYCLES = 512;
  localparam int QUIET_LOST   = 128;
  localparam int STEADY_GOOD  = 4096;
  localparam int STEADY_GAP   = 4;
  localparam int SEQUENCE_HOLD = 8;

  // PLLs, unused outputs left open on purpose
  // verilator lint_off PINCONNECTEMPTY
  logic core_locked;
  logic line_locked;
  logic line_pll_clk;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(8),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_core (
    .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "250" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(2),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_line (
    .CLKI(ref_clk), .CLKFB(line_pll_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(line_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(line_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // verilator lint_on PINCONNECTEMPTY

  // Transmit edge clock for banks 2 and 3. The bridge comes before the
  // ECLKSYNCB because nextpnr can only route the bridge output into an edge
  // clock synchronizer, and CLK1 stays open because a constant cannot be
  // routed on the edge clock network.
  logic tx_stop;
  logic tx_divider_rst;
  logic tx_eclk_bridged;

  // verilator lint_off PINCONNECTEMPTY
  ECLKBRIDGECS tx_bridge (.CLK0(line_pll_clk), .CLK1(), .SEL(1'b0), .ECSOUT(tx_eclk_bridged));
  // verilator lint_on PINCONNECTEMPTY
  ECLKSYNCB tx_sync (.ECLKI(tx_eclk_bridged), .STOP(tx_stop), .ECLKO(line_tx_eclk));
  CLKDIVF #(.DIV("2.0")) tx_divider (
    .CLKI(line_tx_eclk), .RST(tx_divider_rst), .ALIGNWD(1'b0), .CDIVX(line_tx_clk)
  );

  // receive edge clock from the forwarded clock
  logic rx_stop;
  logic rx_divider_rst;

  ECLKSYNCB rx_sync (.ECLKI(line_rx_fwd_clk_pin), .STOP(rx_stop), .ECLKO(line_rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_divider (
    .CLKI(line_rx_eclk), .RST(rx_divider_rst), .ALIGNWD(1'b0), .CDIVX(line_rx_clk)
  );

  // client clocks go straight to their global buffers
  assign client_tx_clk = client_tx_clk_pin;
  assign client_rx_clk = client_rx_clk_pin;

  // rst_n stretch
  // rst_n clears the count asynchronously, so a pulse shorter than one
  // reference cycle still gives the full 512 cycles (20.48 us) after it ends.
  // With less than 6.4 us of reset, line_rx could lock in time to take credit
  // words that the far end sent to our previous life.
  logic       ref_rst;
  logic [$clog2(STRETCH_CYCLES)-1:0] stretch_count;
  logic       stretched_rst;

  sync_reset stretch_reset (.clk(ref_clk), .rst_in(!rst_n), .rst_out(ref_rst));

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      stretch_count <= '0;
      stretched_rst <= 1'b1;
    end else begin
      if (32'(stretch_count) != STRETCH_CYCLES - 1) stretch_count <= stretch_count + 1'b1;
      stretched_rst <= 32'(stretch_count) != STRETCH_CYCLES - 1;
    end
  end

  // Power-on reset of the crossing pointers. It is released on core_clk while
  // every other domain reset still holds, because each of them has ptr_rst as
  // a source and releases at least two of its own cycles later. A pointer
  // flop in another domain therefore sees no push or pop and an input equal
  // to its reset value when ptr_rst falls, so the asynchronous release there
  // cannot change it.
  sync_reset pointer_reset (.clk(core_clk), .rst_in(stretched_rst), .rst_out(ptr_rst));

  // The soft reset bits are registered here, outside core_rst, so that every
  // request synchronizer is fed straight from a flop. The core bit comes from
  // a register that core_rst itself clears.
  logic [3:0] soft_held;
  logic [7:0] client_soft_held;

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      soft_held        <= '0;
      client_soft_held <= '0;
    end else begin
      soft_held        <= soft_rst;
      client_soft_held <= client_soft_rst;
    end
  end

  // A host soft reset reaches each domain through a synchronizer on that
  // domain's clock. Set asynchronously, it would land at any phase of the
  // clock, and the flops and gates of one FIFO pointer could take it at two
  // different edges. Only ptr_rst, an unlocked PLL and a lost clock still set
  // a reset at once, because the clock they reset may not be running.
  domain_reset core_reset (
    .clk(core_clk), .hard_rst(ptr_rst || !core_locked), .request(soft_held[0]), .rst_out(core_rst)
  );

  // clock monitors, clients 0 to 7 and the line receive clock as 8
  logic [8:0] watched_clk;
  logic [8:0] watched_lost;

  assign watched_clk = {line_rx_clk, client_rx_clk};

  for (genvar m = 0; m < 9; m++) begin : monitor
    logic [1:0]  divider;
    logic        seen;
    logic        seen_last;
    logic [6:0]  quiet;
    logic [11:0] steady;
    logic        lost;

    // The toggle runs at a quarter of the watched clock, so its changes stay
    // below half the core clock and are never lost to aliasing.
    always_ff @(posedge watched_clk[m] or posedge ptr_rst) begin
      if (ptr_rst) divider <= 2'd0;
      else         divider <= divider + 2'd1;
    end

    sync_bit #(.STAGES(3)) sample (.clk(core_clk), .rst(ptr_rst), .d(divider[1]), .q(seen));

    always_ff @(posedge core_clk or posedge ptr_rst) begin
      if (ptr_rst) begin
        seen_last       <= 1'b0;
        quiet           <= '0;
        steady    <= '0;
        lost      <= 1'b1;
      end else begin
        seen_last <= seen;

        if (seen != seen_last) quiet <= '0;
        else if (quiet != '1)  quiet <= quiet + 1'b1;

        if (seen == seen_last && 32'(quiet) == QUIET_LOST - 1) lost <= 1'b1;

        if (32'(quiet) >= STEADY_GAP || !lost) begin
          steady <= '0;
        end else if (32'(steady) == STEADY_GOOD - 1) begin
          steady <= '0;
          lost   <= 1'b0;
        end else begin
          steady <= steady + 1'b1;
        end
      end
    end

    assign watched_lost[m] = lost;
  end

  assign client_rx_clk_lost = watched_lost[7:0];

  // edge clock start sequences, 0 transmit and 1 receive
  logic [1:0] edge_wanted;
  logic [1:0] edge_ready;
  logic [1:0] edge_stop;
  logic [1:0] edge_divider_rst;
  logic       line_locked_core;

  sync_bit line_lock_sync (.clk(core_clk), .rst(ptr_rst), .d(line_locked), .q(line_locked_core));

  // Lock status for the host, in core. Each LOCK goes straight into its own
  // first flop, because a gate ahead of a synchronizer can glitch. The core
  // lock clears the status asynchronously, because core_clk stops with it.
  logic core_unlocked;

  sync_reset core_lock_wait (.clk(core_clk), .rst_in(ptr_rst || !core_locked), .rst_out(core_unlocked));

  assign pll_locked = !core_unlocked && line_locked_core;

  assign edge_wanted    = {!watched_lost[8], line_locked_core};
  assign tx_stop        = edge_stop[0];
  assign tx_divider_rst = edge_divider_rst[0];
  assign rx_stop        = edge_stop[1];
  assign rx_divider_rst = edge_divider_rst[1];

  typedef enum logic [2:0] {
    EDGE_IDLE, EDGE_STOP, EDGE_RESET, EDGE_START, EDGE_RUN
  } edge_state_e;

  for (genvar e = 0; e < 2; e++) begin : edge_start
    edge_state_e state;
    logic [3:0]  hold;
    logic        stop;
    logic        divider_rst;
    logic        ready;

    always_ff @(posedge core_clk or posedge ptr_rst) begin
      if (ptr_rst) begin
        state       <= EDGE_IDLE;
        hold        <= '0;
        stop        <= 1'b0;
        divider_rst <= 1'b0;
        ready       <= 1'b0;
      end else if (!edge_wanted[e]) begin
        state       <= EDGE_IDLE;
        hold        <= '0;
        stop        <= 1'b0;
        divider_rst <= 1'b0;
        ready       <= 1'b0;
      end else begin
        hold <= hold + 1'b1;
        case (state)
          EDGE_IDLE: begin
            state <= EDGE_STOP;
            hold  <= '0;
            stop  <= 1'b1;
          end
          EDGE_STOP: if (32'(hold) == SEQUENCE_HOLD - 1) begin
            state       <= EDGE_RESET;
            hold        <= '0;
            divider_rst <= 1'b1;
          end
          EDGE_RESET: if (32'(hold) == SEQUENCE_HOLD - 1) begin
            state       <= EDGE_START;
            hold        <= '0;
            divider_rst <= 1'b0;
          end
          EDGE_START: if (32'(hold) == SEQUENCE_HOLD - 1) begin
            state <= EDGE_RUN;
            hold  <= '0;
            stop  <= 1'b0;
            ready <= 1'b1;
          end
          default: hold <= '0;
        endcase
      end
    end

    assign edge_stop[e]        = stop;
    assign edge_divider_rst[e] = divider_rst;
    assign edge_ready[e]       = ready;
  end

  // domain resets
  domain_reset line_tx_reset (
    .clk(line_tx_clk),
    .hard_rst(ptr_rst || !line_locked || !edge_ready[0]),
    .request(soft_held[1]),
    .rst_out(line_tx_rst)
  );

  domain_reset line_rx_reset (
    .clk(line_rx_clk),
    .hard_rst(ptr_rst || !edge_ready[1]),
    .request(soft_held[2]),
    .rst_out(line_rx_rst)
  );

  domain_reset client_tx_reset (
    .clk(client_tx_clk), .hard_rst(ptr_rst), .request(soft_held[3]), .rst_out(client_tx_rst)
  );

  for (genvar c = 0; c < 8; c++) begin : client_rx_reset
    domain_reset reset (
      .clk(client_rx_clk[c]),
      .hard_rst(ptr_rst || client_rx_clk_lost[c]),
      .request(client_soft_held[c]),
      .rst_out(client_rx_rst[c])
    );
  end

endmodule
