// Host SPI register bus, counters and trace capture
//
// The SPI pins are oversampled in core through three-flop synchronizers, so the
// SPI clock must stay below core_clk / 16 (5 MHz is the documented limit). A
// transaction is a command byte, an address byte and 32 data bits. Read data is
// latched five cycles after the address byte completes, well before the next
// falling edge at 5 MHz, and shifted out from that edge. Counters saturate, and a write of any value to a counter clears it.
module host_regs
  import ilish_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,

  // pins
  input  logic                  spi_sclk,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  host_irq_n,

  // control
  output logic [7:0][WEIGHT_BITS-1:0] weight,
  output logic [3:0]            advertised_credit,
  output logic                  line_tx_enable,
  output logic [15:0][6:0]      lane_delay,
  output logic [3:0]            soft_rst,          // 0 core, 1 line_tx, 2 line_rx, 3 client_tx
  output logic [7:0]            client_soft_rst,
  output logic [7:0]            client_tx_off,

  // status
  input  logic                  pll_locked,
  input  logic                  rx_lock,
  input  logic                  line_up,
  input  logic                  line_los,
  input  logic [7:0]            link_active,
  input  logic [7:0]            client_clk_lost,
  input  logic [7:0][9:0]       remote_credit,
  input  logic [7:0][7:0]       client_bb_credit,
  input  logic [7:0][3:0]       held_credit,
  input  logic [7:0][8:0]       quota_free,

  // events, one-cycle pulses
  input  logic [7:0]            ev_frame_in,
  input  logic [7:0]            ev_frame_delivered,
  input  logic [7:0]            ev_crc_error,
  input  logic [7:0]            ev_code_error,
  input  logic [7:0]            ev_credit_violation,
  input  logic [7:0]            ev_resend_request,
  input  logic [7:0]            ev_frame_dropped,
  input  logic [7:0]            ev_frame_cut,
  input  logic [7:0]            ev_frame_lost,
  input  logic                  ev_tag_error,
  input  logic                  ev_credit_error,
  input  logic                  ev_rx_overflow,
  input  logic                  ev_ecc_corrected,
  input  logic                  ev_ecc_uncorrectable,
  input  logic                  ev_buffer_overflow,

  // trace source
  input  logic                  trace_valid,
  input  logic [63:0]           trace_data
);

  localparam logic [31:0] ID_VALUE      = 32'h494c_5348;   // "ILSH"
  // release 1.0, major number in the upper half
  localparam logic [15:0] RELEASE_MAJOR = 16'd1;
  localparam logic [15:0] RELEASE_MINOR = 16'd0;
  localparam logic [31:0] VERSION_VALUE = {RELEASE_MAJOR, RELEASE_MINOR};
  localparam int CLIENT_COUNTERS = 9;
  localparam int LINE_COUNTERS   = 6;
  localparam int TRACE_DEPTH_LOG2 = 10;

  // DELAYF taps that centre an edge aligned lane on the receive edge clock,
  // 11 for the edge clock's insertion delay and 40 for half a bit
  localparam int LANE_DELAY_RESET = 51;

  // pin synchronizers
  logic [2:0] sclk_sync, cs_sync, mosi_sync;
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sclk_sync <= '0;
      cs_sync   <= '1;
      mosi_sync <= '0;
    end else begin
      sclk_sync <= {sclk_sync[1:0], spi_sclk};
      cs_sync   <= {cs_sync[1:0], spi_cs_n};
      mosi_sync <= {mosi_sync[1:0], spi_mosi};
    end
  end

  logic sclk_rise, sclk_fall, selected;
  assign sclk_rise = sclk_sync[1] && !sclk_sync[2];
  assign sclk_fall = !sclk_sync[1] && sclk_sync[2];
  assign selected  = !cs_sync[2];

  // SPI shift engine
  logic [5:0]  bit_count;
  logic [15:0] header;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_shift;    // no register uses bit 31
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_shift;
  logic [4:0]  read_load;
  logic        write_strobe;
  logic        is_read;
  logic [14:0] address;
  logic [31:0] read_value;

  assign is_read = header[15];
  assign address = header[14:0];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      bit_count    <= '0;
      header       <= '0;
      write_shift  <= '0;
      read_shift   <= '0;
      read_load    <= '0;
      write_strobe <= 1'b0;
      spi_miso     <= 1'b0;
    end else begin
      read_load    <= {read_load[3:0], 1'b0};
      write_strobe <= 1'b0;
      if (!selected) begin
        bit_count <= '0;
        spi_miso  <= 1'b0;
      end else begin
        if (sclk_rise) begin
          if (bit_count < 6'd16) begin
            header <= {header[14:0], mosi_sync[2]};
          end else begin
            write_shift <= {write_shift[30:0], mosi_sync[2]};
          end
          if (bit_count == 6'd15) begin
            read_load[0] <= 1'b1;
          end
          if (bit_count == 6'd47 && !is_read) begin
            write_strobe <= 1'b1;
          end
          if (bit_count != 6'd48) begin
            bit_count <= bit_count + 6'd1;
          end
        end
        // trace RAM read, its output register, two mux levels and the final register
        if (read_load[4]) begin
          read_shift <= read_value;
        end
        if (sclk_fall && bit_count >= 6'd16 && bit_count < 6'd48) begin
          spi_miso   <= read_shift[31];
          read_shift <= {read_shift[30:0], 1'b0};
        end
      end
    end
  end

  // counters
  logic [7:0][CLIENT_COUNTERS-1:0][31:0] client_count;
  logic [LINE_COUNTERS-1:0][31:0]        line_count;
  logic [7:0][CLIENT_COUNTERS-1:0]       client_event;
  logic [LINE_COUNTERS-1:0]              line_event;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      client_event[c] = {ev_frame_lost[c], ev_frame_cut[c],
                         ev_frame_dropped[c], ev_resend_request[c], ev_credit_violation[c],
                         ev_code_error[c], ev_crc_error[c], ev_frame_delivered[c],
                         ev_frame_in[c]};
    end
    line_event = {ev_buffer_overflow, ev_ecc_uncorrectable, ev_ecc_corrected,
                  ev_rx_overflow, ev_credit_error, ev_tag_error};
  end

  logic clear_strobe;
  assign clear_strobe = write_strobe;

  // Counters 0 to 7 sit at offsets 0 to 7 of a client's block, and counter 8
  // at offset 0xC, behind the four status words that release 1.0 placed at 8.
  function automatic logic [3:0] counter_offset(input int k);
    return k < 8 ? 4'(k) : 4'hc;
  endfunction

  // The client index is a genvar because Icarus takes only one variable
  // index into a multi-dimensional packed array.
  for (genvar c = 0; c < 8; c++) begin : g_client_count
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        client_count[c] <= '0;
      end else begin
        for (int k = 0; k < CLIENT_COUNTERS; k++) begin
          if (clear_strobe && address == {8'h02, 3'(c), counter_offset(k)}) begin
            client_count[c][k] <= '0;
          end else if (client_event[c][k] && client_count[c][k] != '1) begin
            client_count[c][k] <= client_count[c][k] + 32'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      line_count <= '0;
    end else begin
      for (int k = 0; k < LINE_COUNTERS; k++) begin
        if (clear_strobe && address == {12'h010, 3'(k)}) begin
          line_count[k] <= '0;
        end else if (line_event[k] && line_count[k] != '1) begin
          line_count[k] <= line_count[k] + 32'd1;
        end
      end
    end
  end

  // interrupt sources, sticky until written one
  logic [15:0] irq_status, irq_mask, irq_raise;
  logic        line_up_q, rx_lock_q;
  logic [7:0]  link_active_q;

  always_comb begin
    irq_raise = '0;
    irq_raise[0]    = line_up_q && !line_up;
    irq_raise[1]    = !line_up_q && line_up;
    irq_raise[2]    = ev_ecc_uncorrectable;
    irq_raise[3]    = ev_buffer_overflow || ev_rx_overflow;
    irq_raise[4]    = rx_lock_q && !rx_lock;
    irq_raise[15:8] = link_active_q ^ link_active;
  end

  // control registers
  logic       trace_arm, trace_clear;
  logic [3:0] soft_rst_pulse;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < 8; c++) begin
        weight[c] <= WEIGHT_BITS'(1);
      end
      advertised_credit <= 4'(ADVERTISED_CREDIT);
      line_tx_enable    <= 1'b1;
      for (int n = 0; n < 16; n++) begin
        lane_delay[n] <= 7'(LANE_DELAY_RESET);
      end
      soft_rst_pulse  <= '0;
      client_soft_rst <= '0;
      client_tx_off   <= '0;
      irq_status      <= '0;
      irq_mask        <= '0;
      line_up_q       <= 1'b0;
      rx_lock_q       <= 1'b0;
      link_active_q   <= '0;
      trace_arm       <= 1'b0;
      trace_clear     <= 1'b0;
    end else begin
      line_up_q     <= line_up;
      rx_lock_q     <= rx_lock;
      link_active_q <= link_active;
      trace_clear   <= 1'b0;
      irq_status    <= irq_status | irq_raise;
      if (write_strobe) begin
        case (address)
          15'h0002: begin
            line_tx_enable <= write_shift[0];
            trace_arm      <= write_shift[1];
            trace_clear    <= write_shift[2];
            client_tx_off  <= write_shift[15:8];
          end
          15'h0003: begin
            soft_rst_pulse  <= write_shift[3:0];
            client_soft_rst <= write_shift[15:8];
          end
          15'h0005: irq_status <= (irq_status & ~write_shift[15:0]) | irq_raise;
          15'h0006: irq_mask <= write_shift[15:0] & 16'hff1f;
          // 0 stores 1 and a value above what the reserved slots back stores that bound
          15'h0007: advertised_credit <= (write_shift[3:0] == 4'd0) ? 4'd1 :
                                         (write_shift[3:0] > 4'(ADVERTISED_MAX)) ? 4'(ADVERTISED_MAX) :
                                         write_shift[3:0];
          default: begin
            if (address[14:3] == 12'h002) begin
              weight[address[2:0]] <= write_shift[WEIGHT_BITS-1:0];
            end
            if (address[14:4] == 11'h002) begin
              lane_delay[address[3:0]] <= write_shift[6:0];
            end
          end
        endcase
      end
      // a soft core reset clears itself through core_rst
      if (soft_rst_pulse[0]) begin
        soft_rst_pulse[0] <= 1'b0;
      end
    end
  end

  assign soft_rst = soft_rst_pulse;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      host_irq_n <= 1'b1;
    end else begin
      host_irq_n <= !(|(irq_status & irq_mask));
    end
  end

  // trace capture, one entry a valid cycle while armed, stops when full
  logic [TRACE_DEPTH_LOG2-1:0] trace_write_index;
  logic                        trace_full;
  logic [63:0]                 trace_memory [2**TRACE_DEPTH_LOG2];
  logic [63:0]                 trace_read_data, trace_read_q;
  logic [TRACE_DEPTH_LOG2-1:0] trace_read_index;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      trace_write_index <= '0;
      trace_full        <= 1'b0;
    end else if (trace_clear) begin
      trace_write_index <= '0;
      trace_full        <= 1'b0;
    end else if (trace_arm && trace_valid && !trace_full) begin
      trace_write_index <= trace_write_index + 1'b1;
      trace_full        <= &trace_write_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (trace_arm && trace_valid && !trace_full) begin
      trace_memory[trace_write_index] <= trace_data;
    end
    trace_read_data <= trace_memory[trace_read_index];
    trace_read_q    <= trace_read_data;
  end

  assign trace_read_index = header[TRACE_DEPTH_LOG2:1];

  // Status bits come from every corner of the die, so they are registered
  // here before they join the read mux.
  logic [31:0] status_q;

  always_ff @(posedge core_clk)
    status_q <= {client_clk_lost, link_active, 12'd0, line_los, line_up, rx_lock, pll_locked};

  // read mux, in two registered levels because the SPI read has cycles to spare
  logic [7:0][31:0] client_read;
  logic [31:0]      client_pick;

  for (genvar c = 0; c < 8; c++) begin : g_client_read
    always_ff @(posedge core_clk) begin
      client_read[c] <= '0;
      if (address[3] == 1'b0) begin
        client_read[c] <= client_count[c][address[2:0]];
      end else begin
        case (address[3:0])
          4'h8: client_read[c] <= {22'd0, remote_credit[c]};
          4'h9: client_read[c] <= {24'd0, client_bb_credit[c]};
          4'ha: client_read[c] <= {28'd0, held_credit[c]};
          4'hb: client_read[c] <= {23'd0, quota_free[c]};
          4'hc: client_read[c] <= client_count[c][8];
          default: client_read[c] <= '0;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk)
    client_pick <= client_read[address[6:4]];

  // The address of the register block passes a flop of its own first. The
  // decode from the SPI header to this mux had crossed the die twice on
  // core_clk's worst path; the trace read still settles in the same cycle.
  logic [14:0] read_address;

  always_ff @(posedge core_clk)
    read_address <= address;

  // The other registers are picked in groups beside their own flops, and a
  // second level picks the group a cycle later. The lane delays sit at the
  // receive pins and the weights beside the scheduler, and one mux over all
  // of them crossed the die and back on core_clk's worst path. Every source
  // is still sampled in the same cycle as the client registers.
  localparam int GROUP_FIXED  = 0;
  localparam int GROUP_WEIGHT = 1;
  localparam int GROUP_LANE   = 2;
  localparam int GROUP_LINE   = 3;
  localparam int GROUP_TRACE  = 4;

  logic [31:0] fixed_read, weight_read, lane_read, line_read, trace_word_read;
  logic [4:0]  read_group;
  logic [31:0] misc_read;

  always_ff @(posedge core_clk) begin
    fixed_read <= '0;
    case (read_address[3:0])
      4'h0: fixed_read <= ID_VALUE;
      4'h1: fixed_read <= VERSION_VALUE;
      4'h2: fixed_read <= {16'd0, client_tx_off, 5'd0, trace_clear, trace_arm, line_tx_enable};
      4'h3: fixed_read <= {16'd0, client_soft_rst, 4'd0, soft_rst};
      4'h4: fixed_read <= status_q;
      4'h5: fixed_read <= {16'd0, irq_status};
      4'h6: fixed_read <= {16'd0, irq_mask};
      4'h7: fixed_read <= {28'd0, advertised_credit};
      4'h8: fixed_read <= {20'd0, trace_full, 1'b0, trace_write_index};
      default: fixed_read <= '0;
    endcase
    weight_read     <= {24'd0, weight[read_address[2:0]]};
    lane_read       <= {25'd0, lane_delay[read_address[3:0]]};
    line_read       <= read_address[2:0] < 3'(LINE_COUNTERS) ? line_count[read_address[2:0]] : '0;
    trace_word_read <= read_address[0] ? trace_read_q[63:32] : trace_read_q[31:0];

    read_group <= '0;
    read_group[GROUP_FIXED]  <= read_address[14:4] == 11'h000 && read_address[3:0] <= 4'h8;
    read_group[GROUP_WEIGHT] <= read_address[14:3] == 12'h002;
    read_group[GROUP_LANE]   <= read_address[14:4] == 11'h002;
    read_group[GROUP_LINE]   <= read_address[14:3] == 12'h010;
    read_group[GROUP_TRACE]  <= read_address[14:11] == 4'h1;
  end

  always_ff @(posedge core_clk)
    misc_read <= ({32{read_group[GROUP_FIXED]}}  & fixed_read)
               | ({32{read_group[GROUP_WEIGHT]}} & weight_read)
               | ({32{read_group[GROUP_LANE]}}   & lane_read)
               | ({32{read_group[GROUP_LINE]}}   & line_read)
               | ({32{read_group[GROUP_TRACE]}}  & trace_word_read);

  always_comb begin
    if (address[14:7] == 8'h02) begin
      read_value = client_pick;
    end else begin
      read_value = misc_read;
    end
  end

endmodule
