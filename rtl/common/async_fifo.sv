// Dual-clock FIFO with Gray pointers and first-word fall-through read
//
// Storage is a simple dual-port block RAM with a registered read. A fetch
// pointer moves entries from the RAM into its output register and then into a
// holding register, so rd_valid/rd_data show the head of the queue and rd_en
// pops it. Pointers are cleared only by ptr_rst. A reset of one side masks
// that side's accept or valid and leaves the queue intact.
//
// A flush moves one pointer onto the other side's synchronized pointer in a
// single step, which changes several Gray bits at once. The other side must
// therefore be held in reset, with its pointer still, from before the flush
// until at least three of its own clock cycles after it.
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  ptr_rst,

  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_used,
  input  logic                  wr_flush,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_used,
  input  logic                  rd_flush
);

  localparam int PTR = DEPTH_LOG2 + 1;
  localparam logic [PTR-1:0] DEPTH = PTR'(1) << DEPTH_LOG2;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];

  // Own-side resets are sampled before they gate pointer updates, so every
  // pointer and stage flop sees the same value at an edge. The outputs are
  // also masked by the raw reset so that they react at once.
  logic [1:0] wr_rst_sync;
  logic [1:0] rd_rst_sync;
  logic       wr_hold;
  logic       rd_hold;

  // Kept apart from other FIFOs' copies of the same reset: merged, one flop
  // would drive every FIFO of the domain across the die.
  (* keep *) always_ff @(posedge wr_clk) wr_rst_sync <= {wr_rst_sync[0], wr_rst};
  (* keep *) always_ff @(posedge rd_clk) rd_rst_sync <= {rd_rst_sync[0], rd_rst};
  assign wr_hold = wr_rst | wr_rst_sync[0] | wr_rst_sync[1];
  assign rd_hold = rd_rst | rd_rst_sync[0] | rd_rst_sync[1];

  // write side
  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_used_next;
  logic [PTR-1:0] rd_seen_bin;
  logic           wr_full_q;
  logic           wr_push;
  (* async_reg = "true" *) logic [PTR-1:0] rd_gray_meta;
  (* async_reg = "true" *) logic [PTR-1:0] rd_gray_sync;

  assign wr_push = wr_en && !wr_full_q && !wr_rst_sync[1] && !wr_flush;

  always_comb begin
    if (wr_flush) wr_bin_next = rd_seen_bin;
    else          wr_bin_next = wr_bin + PTR'(wr_push);
    wr_used_next = wr_bin_next - rd_seen_bin;
  end

  always_ff @(posedge wr_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_seen_bin  <= '0;
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_used      <= '0;
      wr_full_q    <= 1'b0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_seen_bin  <= from_gray(rd_gray_sync);
      wr_bin       <= wr_bin_next;
      wr_gray      <= to_gray(wr_bin_next);
      wr_used      <= wr_used_next;
      wr_full_q    <= wr_used_next >= DEPTH;
    end
  end

  assign wr_full = wr_full_q | wr_hold;

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // read side
  logic [PTR-1:0]   rd_bin;
  logic [PTR-1:0]   rd_tail;
  logic [PTR-1:0]   wr_seen_bin;
  logic [PTR-1:0]   wr_seen_next;
  logic [PTR-1:0]   rd_tail_next;
  logic             ram_valid;
  logic             out_valid;
  logic [WIDTH-1:0] ram_q;
  logic [WIDTH-1:0] out_q;
  logic             pop;
  logic             load_out;
  logic             fetch;
  (* async_reg = "true" *) logic [PTR-1:0] wr_gray_meta;
  (* async_reg = "true" *) logic [PTR-1:0] wr_gray_sync;

  assign pop      = rd_en && out_valid && !rd_rst_sync[1] && !rd_flush;
  assign load_out = ram_valid && (!out_valid || pop);
  assign fetch    = (wr_seen_bin != rd_bin) && (!ram_valid || load_out)
                    && !rd_rst_sync[1] && !rd_flush;

  assign wr_seen_next = from_gray(wr_gray_sync);

  always_comb begin
    if (rd_flush) rd_tail_next = wr_seen_bin;
    else          rd_tail_next = rd_tail + PTR'(pop);
  end

  // The write side sees rd_tail, the count of entries popped, so entries
  // waiting in the two read stages still hold their RAM slots. During a read
  // reset the stages are emptied and fetching restarts from rd_tail, so the
  // reset loses nothing and a write-side flush leaves no stale entry behind.
  always_ff @(posedge rd_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_seen_bin  <= '0;
      rd_bin       <= '0;
      rd_gray      <= '0;
      rd_tail      <= '0;
      ram_valid    <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_seen_bin  <= wr_seen_next;
      rd_tail      <= rd_tail_next;
      rd_gray      <= to_gray(rd_tail_next);

      if (rd_flush || rd_rst_sync[1]) begin
        rd_bin    <= rd_tail_next;
        ram_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (fetch)         rd_bin    <= rd_bin + 1'b1;
        if (fetch)         ram_valid <= 1'b1;
        else if (load_out) ram_valid <= 1'b0;
        if (load_out)      out_valid <= 1'b1;
        else if (pop)      out_valid <= 1'b0;
      end
    end
  end

  // Block RAM read register and output stage, no reset so they map to EBR
  always_ff @(posedge rd_clk) begin
    if (fetch) ram_q <= mem[rd_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (load_out) out_q <= ram_q;
  end

  // The count is formed from the registered pointers. Taken from the decoded
  // write pointer, it put the gray decode and the subtraction in one line_tx
  // cycle (8.05 ns on one seed of the full device). The value is the same in
  // every cycle, since wr_seen_bin and rd_tail register what it was formed of.
  assign rd_used = wr_seen_bin - rd_tail;

  assign rd_valid = out_valid && !rd_hold;
  assign rd_data  = out_q;

endmodule
