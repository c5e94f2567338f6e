// Core side of the receive crossing: word stream, clock-loss abort, reset gate and error events
//
// Entries from the crossing FIFO are passed on as the client word stream. When
// the receive clock is lost or its domain is reset, a frame already started
// toward core is closed with an ABORT, and nothing more is passed until the
// domain is back and an SOF is at the head of the FIFO. Losing the clock also
// flushes the FIFO by adopting the write pointer, which is still while the
// clock is stopped. A core reset closes the FIFO's write side at once, and
// when core leaves reset the gate below confirms with the receive domain that
// writing has stopped, drops whatever the FIFO holds by the same flush and
// only then opens the write side again, so no word from before or during the
// reset reaches core.
module client_rx_core
  import ilish_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ptr_rst,
  input  logic        core_down,

  input  logic        rx_clk_lost,
  input  logic        rx_in_reset,

  output logic        rx_accept,
  output logic        gate_request,
  input  logic        gate_answer,

  input  logic        fifo_rd_valid,
  input  logic [33:0] fifo_rd_data,
  output logic        fifo_rd_en,
  output logic        fifo_rd_flush,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [1:0]  cw_kind,
  output logic [31:0] cw_data,

  output logic        crc_error,
  output logic        code_error
);

  localparam logic [31:0] ABORT_DATA = {26'd0, ST_ABORTED, 1'b0, EOF_A};

  logic       rx_down;
  logic       lost_seen;
  logic       lost_flush;
  logic       mid_frame;
  logic       head_sof;
  logic       close_frame;

  // reset gate
  // The gate lives on ptr_rst and takes core_rst through core_down, a
  // synchronized copy, so that a request still unanswered when another core
  // reset comes is kept. A new request toggles only once the last one has
  // been answered, and the receive side answers only while its write side is
  // closed, so an answer always means that writing has stopped since the
  // request. The answer crosses through three flops against the write
  // pointer's two and its decode, so the flush adopts the final pointer.
  typedef enum logic [1:0] {
    GATE_OPEN, GATE_CLOSED, GATE_CONFIRM, GATE_SETTLE
  } gate_state_e;

  gate_state_e gate;
  logic [1:0]  settle;
  logic        gate_flush;

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      gate         <= GATE_CLOSED;
      gate_request <= 1'b0;
      settle       <= '0;
      gate_flush   <= 1'b0;
    end else begin
      gate_flush <= 1'b0;
      case (gate)
        GATE_OPEN:
          if (core_down) gate <= GATE_CLOSED;
        GATE_CLOSED:
          if (!core_down) begin
            gate_request <= !gate_request;
            gate         <= GATE_CONFIRM;
          end
        GATE_CONFIRM:
          if (gate_answer == gate_request && !core_down) begin
            gate_flush <= 1'b1;
            settle     <= '0;
            gate       <= GATE_SETTLE;
          end
        default: begin
          settle <= settle + 2'd1;
          if (core_down)        gate <= GATE_CLOSED;
          else if (&settle)     gate <= GATE_OPEN;
        end
      endcase
    end
  end

  // The write side must stay closed for three of its cycles after the flush,
  // so the gate settles four core cycles before it opens. The accept falls at
  // once with core_rst, even if core_clk has stopped.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) rx_accept <= 1'b0;
    else          rx_accept <= gate == GATE_OPEN && !core_down;
  end

  // Between frames only an SOF may leave the FIFO, so anything else at the
  // head is stale and dropped. An SOF at the head while a frame is still open
  // means the receive half restarted without closing it.
  assign rx_down     = rx_clk_lost || rx_in_reset || gate != GATE_OPEN || core_down;
  assign head_sof    = fifo_rd_data[33:32] == CW_SOF;
  assign close_frame = mid_frame && (rx_down || (fifo_rd_valid && head_sof));

  always_comb begin
    cw_valid   = 1'b0;
    cw_kind    = CW_ABORT;
    cw_data    = ABORT_DATA;
    fifo_rd_en = 1'b0;
    if (close_frame)
      cw_valid = 1'b1;
    else if (fifo_rd_valid && !fifo_rd_flush) begin
      if (mid_frame || head_sof) begin
        cw_valid   = !rx_down;
        cw_kind    = fifo_rd_data[33:32];
        cw_data    = fifo_rd_data[31:0];
        fifo_rd_en = !rx_down && cw_ready;
      end else
        fifo_rd_en = 1'b1;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      lost_seen     <= 1'b0;
      mid_frame     <= 1'b0;
      lost_flush    <= 1'b0;
      crc_error     <= 1'b0;
      code_error    <= 1'b0;
    end else begin
      lost_seen     <= rx_clk_lost;
      lost_flush    <= rx_clk_lost && !lost_seen;
      crc_error     <= 1'b0;
      code_error    <= 1'b0;

      if (cw_valid && cw_ready) begin
        mid_frame <= cw_kind == CW_SOF || cw_kind == CW_DATA;
        if (cw_kind == CW_EOF) begin
          crc_error  <= cw_data[5:4] == ST_CRC;
          code_error <= cw_data[5:4] == ST_CODE;
        end
      end
    end
  end

  assign fifo_rd_flush = lost_flush || gate_flush;

endmodule
