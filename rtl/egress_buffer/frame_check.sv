// CRC-32 check of the frames on the egress row bus, shared by all clients
//
// link_control writes one row a cycle at most, to one client, so a single
// 128-bit CRC step serves the eight egress buffers. Each client keeps its own
// remainder in flip-flops, picked by its row_valid bit and rewritten in the
// cycle of each of its rows, so cells of different clients can interleave in
// any order and back to back. crc_good is valid in the cycle after a frame's
// last row, in time for the egress buffer's commit decision.
module frame_check
  import fc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,

  input  logic [7:0]   row_valid,
  input  logic [127:0] row_data,
  input  logic         row_first,
  input  logic         row_last,
  input  logic [1:0]   row_last_words_m1,

  output logic         crc_good
);

  // register of a good frame after its last row, when the words past the CRC
  // field are fed in as zeros
  function automatic logic [31:0] good_residue(input logic [1:0] crc_word);
    return crc32_row(CRC32_RESIDUE, 128'h0, 3'd3 - 3'(crc_word));
  endfunction

  localparam logic [31:0] START_STEP = crc32_row(CRC32_INIT, 128'h0, 3'd4);

  // The step is linear, so each bit is the parity of the input bits it
  // depends on. Yosys maps these parity trees far more compactly than the
  // bit-serial loop of crc32_row.
  function automatic logic [127:0] row_mask(input logic [4:0] bit_index);
    logic [127:0] mask;
    for (int j = 0; j < 128; j++) begin
      logic [31:0] column;
      column = crc32_row(32'h0, 128'(1) << j, 3'd4);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input logic [4:0] bit_index);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column = crc32_row(32'(1) << j, 128'h0, 3'd4);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  logic any_valid;

  assign any_valid = |row_valid;

  // row half of the step
  logic [127:0] masked_row;
  logic [31:0]  row_parity;
  logic [31:0]  row_step;

  always_comb begin
    masked_row = row_data;
    if (row_last)
      for (int k = 1; k < 4; k++)
        if (k > int'(row_last_words_m1)) masked_row[32*k +: 32] = '0;
  end

  for (genvar i = 0; i < 32; i++) begin : g_row_parity
    localparam logic [127:0] MASK = row_mask(5'(i));
    assign row_parity[i] = ^(masked_row & MASK);
  end

  assign row_step = row_last ? row_parity ^ good_residue(row_last_words_m1) : row_parity;

  // per-client remainders
  // The remainders sit in flip-flops and are picked by the one-hot row_valid,
  // because a LUT RAM read through an encoded client number put the RAM far
  // from the step and set the core_clk limit. No reset is needed, because a
  // first row never reads its remainder.
  //
  // Each client's state half of the step is formed from its own flops before
  // the pick, so row_valid, which comes from link_control across the die,
  // only selects a finished step instead of feeding the parity trees.
  logic [7:0][31:0] saved;
  logic [7:0][31:0] saved_step;
  logic [31:0]      state_step;
  logic [31:0]      remainder;
  logic [31:0]      remainder_q;

  for (genvar c = 0; c < 8; c++) begin : g_client_step
    for (genvar i = 0; i < 32; i++) begin : g_state_parity
      localparam logic [31:0] MASK = state_mask(5'(i));
      assign saved_step[c][i] = ^(saved[c] & MASK);
    end
  end

  always_comb begin
    state_step = '0;
    for (int c = 0; c < 8; c++)
      state_step = state_step | (saved_step[c] & {32{row_valid[c]}});
  end

  assign remainder = (row_first ? START_STEP : state_step) ^ row_step;

  always_ff @(posedge core_clk)
    for (int c = 0; c < 8; c++)
      if (row_valid[c]) saved[c] <= remainder;

  // result
  // The zero test is left to the cycle after the row, in front of the egress
  // buffer's commit decision, to keep it off the 128-bit parity path.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) remainder_q <= '1;
    else          remainder_q <= any_valid ? remainder : '1;
  end

  assign crc_good = remainder_q == '0;

endmodule
