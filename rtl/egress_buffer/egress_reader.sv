// Read side of the egress buffer: committed rows to the client, with the
// BB_Credit rewrite of login frames
//
// Rows are fetched one at a time into a head register and offered first-word
// fall-through. In row 1 of a login frame the low half of payload word 1 is
// replaced by the login credit that the write side stored in that row's meta,
// and the CRC field is corrected by the change that replacement makes to
// the CRC, carried a row at a time from word 7 to the CRC field. Only good
// frames are ever committed, so the corrected field is the CRC of the rewritten
// frame. Every decision is made before row 0 is offered: we look ahead at row 1
// of an extended link service frame and, for an LS_ACC, at the meta of rows 2
// to 8, which are already committed if they exist. The transmitter ends a frame
// with EOFa if a row is late, so once row 0 has gone every row is offered
// within five cycles of the one before it.
module egress_reader
  import fc_pkg::*;
(
  input  logic         tx_clk,
  input  logic         ptr_rst,

  input  logic [9:0]   commit_count,
  output logic [9:0]   read_count,

  output logic         ram_rd_en,
  output logic [8:0]   ram_rd_addr,
  input  logic [143:0] ram_rd_data,

  output logic         rd_valid,
  output logic [127:0] rd_row,
  output logic [15:0]  rd_meta,
  input  logic         rd_ready
);

  localparam logic [7:0] RCTL_ELS_REQUEST = 8'h22;
  localparam logic [7:0] RCTL_ELS_REPLY   = 8'h23;
  localparam logic [7:0] ELS_LS_ACC = 8'h02;
  localparam logic [7:0] ELS_PLOGI  = 8'h03;
  localparam logic [7:0] ELS_FLOGI  = 8'h04;
  localparam logic [7:0] ELS_PDISC  = 8'h50;
  localparam logic [7:0] ELS_FDISC  = 8'h51;

  // head position in its frame
  localparam logic [1:0] POS_FIRST  = 2'd0;
  localparam logic [1:0] POS_SECOND = 2'd1;
  localparam logic [1:0] POS_LATER  = 2'd2;

  // CRC steps of the change over one, two and four zero words, and the change
  // a new word 7 makes, as parity masks
  function automatic logic [31:0] step_mask(input logic [4:0] bit_index, input logic [2:0] words);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column = crc32_row(32'(1) << j, 128'h0, words);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [15:0] credit_mask(input logic [4:0] bit_index);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) begin
      logic [31:0] column;
      column = crc32_word(32'h0, 32'(1) << j);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  typedef enum logic [2:0] {
    FETCH,
    READ,
    LOAD,
    HEAD,
    SCAN_FETCH,
    SCAN_READ,
    SCAN_CHECK
  } state_e;

  state_e       state;
  logic [9:0]   read_ptr;
  logic [127:0] head_row;
  logic [10:0]  head_meta;
  logic [3:0]   head_credit;
  logic [1:0]   pos;
  logic         decided;
  logic         rewrite;
  logic         tail_added;
  logic [31:0]  delta;
  logic [9:0]   scan_addr;
  logic [3:0]   scan_row;

  logic         head_last;
  logic [1:0]   head_crc_word;
  logic [7:0]   r_ctl;
  logic         els_request;
  logic         els_reply;
  logic [15:0]  new_credit;
  logic         login_request;
  logic         offer;
  logic         pop;
  // meta bit 11 (row bit 139) is always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [143:0] row_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   scanned_command;
  logic         scanned_last;
  logic [1:0]   scanned_crc_word;
  logic [31:0]  crc_change;
  logic [31:0]  delta_one;
  logic [31:0]  delta_two;
  logic [31:0]  delta_four;
  logic [31:0]  delta_start;
  logic [15:0]  credit_change;

  assign credit_change = head_row[111:96] ^ new_credit;

  for (genvar i = 0; i < 32; i++) begin : g_parity
    localparam logic [31:0] ONE_MASK    = step_mask(5'(i), 3'd1);
    localparam logic [31:0] TWO_MASK    = step_mask(5'(i), 3'd2);
    localparam logic [31:0] FOUR_MASK   = step_mask(5'(i), 3'd4);
    localparam logic [15:0] CREDIT_MASK = credit_mask(5'(i));
    assign delta_one[i]   = ^(delta & ONE_MASK);
    assign delta_two[i]   = ^(delta & TWO_MASK);
    assign delta_four[i]  = ^(delta & FOUR_MASK);
    assign delta_start[i] = ^(credit_change & CREDIT_MASK);
  end

  assign scanned_command  = row_q[95:88];
  assign scanned_last     = row_q[136];
  assign scanned_crc_word = row_q[138:137];

  assign head_last     = head_meta[8];
  assign head_crc_word = head_meta[10:9];
  assign r_ctl         = head_row[31:24];
  assign els_request   = r_ctl == RCTL_ELS_REQUEST;
  assign els_reply     = r_ctl == RCTL_ELS_REPLY;
  assign new_credit    = {12'h000, head_credit};
  assign login_request = scanned_command == ELS_FLOGI || scanned_command == ELS_PLOGI
                         || scanned_command == ELS_FDISC || scanned_command == ELS_PDISC;

  // offer
  assign offer = state == HEAD && (pos != POS_FIRST || decided)
                 && !(rewrite && head_last && !tail_added);
  assign pop   = offer && rd_ready;

  // The Gray count is decoded through an XOR chain, so it is registered here.
  logic [9:0] commit_ptr;

  always_ff @(posedge tx_clk or posedge ptr_rst) begin
    if (ptr_rst) commit_ptr <= '0;
    else         commit_ptr <= commit_count;
  end

  // RAM reads
  always_comb begin
    ram_rd_en   = 1'b0;
    ram_rd_addr = read_ptr[8:0];
    if (state == FETCH) begin
      ram_rd_en = read_ptr != commit_ptr;
    end else if (state == SCAN_FETCH) begin
      ram_rd_en   = scan_addr != commit_ptr;
      ram_rd_addr = scan_addr[8:0];
    end
  end

  // The block RAM output is slow, so every row passes this register before
  // any decision is taken on it.
  always_ff @(posedge tx_clk) row_q <= ram_rd_data;

  // read pointer, reset only with the write side
  always_ff @(posedge tx_clk or posedge ptr_rst) begin
    if (ptr_rst)  read_ptr <= '0;
    else if (pop) read_ptr <= read_ptr + 10'd1;
  end

  assign read_count = read_ptr;

  // sequencing, cleared with read_ptr so that they stay in step
  always_ff @(posedge tx_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      state            <= FETCH;
      head_row         <= '0;
      head_meta        <= '0;
      head_credit      <= '0;
      pos              <= POS_LATER;
      decided          <= 1'b0;
      rewrite          <= 1'b0;
      tail_added       <= 1'b0;
      delta            <= '0;
      scan_addr        <= '0;
      scan_row         <= '0;
    end else begin
      unique case (state)
        FETCH: if (ram_rd_en) state <= READ;

        READ: state <= LOAD;

        // The change is carried over the words ahead of the CRC field in two
        // steps, two words here and one in the first HEAD cycle, so the last
        // row is offered five cycles after the row before it.
        LOAD: begin
          head_row    <= row_q[127:0];
          head_meta   <= row_q[138:128];
          head_credit <= row_q[143:140];
          tail_added  <= 1'b0;
          if (row_q[135]) begin
            pos     <= POS_FIRST;
            decided <= 1'b0;
            rewrite <= 1'b0;
          end
          if (rewrite && row_q[136] && row_q[138]) delta <= delta_two;
          state <= HEAD;
        end

        HEAD: begin
          // classify the frame from rows 1 to 8 before row 0 goes
          if (pos == POS_FIRST && !decided) begin
            if ((els_request || els_reply) && !head_last) begin
              scan_addr <= read_ptr + 10'd1;
              scan_row  <= 4'd1;
              state     <= SCAN_FETCH;
            end else
              decided <= 1'b1;
          end

          if (rewrite && head_last && !tail_added) begin
            if (head_crc_word[0]) delta <= delta_one;
            tail_added <= 1'b1;
          end

          if (pop) begin
            if (rewrite && pos == POS_SECOND)
              delta <= delta_start;
            if (rewrite && pos == POS_LATER && !head_last)
              delta <= delta_four;
            if (head_last) rewrite <= 1'b0;
            pos   <= pos == POS_FIRST ? POS_SECOND : POS_LATER;
            state <= FETCH;
          end
        end

        SCAN_FETCH: if (ram_rd_en) state <= SCAN_READ;

        SCAN_READ: state <= SCAN_CHECK;

        // Row 1 holds the command. A login request needs payload word 1, so
        // row 1 must not be last. For an LS_ACC a payload of at least 116
        // bytes means 36 words, so row 8 is full or not last.
        SCAN_CHECK: begin
          if (scan_row == 4'd1) begin
            if (!scanned_last && els_reply && scanned_command == ELS_LS_ACC) begin
              scan_addr <= scan_addr + 10'd1;
              scan_row  <= 4'd2;
              state     <= SCAN_FETCH;
            end else begin
              rewrite <= !scanned_last && els_request && login_request;
              decided <= 1'b1;
              state   <= HEAD;
            end
          end else if (scan_row == 4'd8 || scanned_last) begin
            rewrite <= scan_row == 4'd8 && (!scanned_last || scanned_crc_word == 2'd3);
            decided <= 1'b1;
            state   <= HEAD;
          end else begin
            scan_addr <= scan_addr + 10'd1;
            scan_row  <= scan_row + 4'd1;
            state     <= SCAN_FETCH;
          end
        end

        default: state <= FETCH;
      endcase
    end
  end

  // output row with the rewrite applied
  assign crc_change = crc32_field(delta) ^ crc32_field(32'h0);

  always_comb begin
    rd_row = head_row;
    if (rewrite && pos == POS_SECOND)
      rd_row[111:96] = new_credit;
    for (int k = 0; k < 4; k++)
      if (rewrite && head_last && tail_added && head_crc_word == 2'(k))
        rd_row[32*k +: 32] = head_row[32*k +: 32] ^ crc_change;
  end

  assign rd_valid = offer;
  // bit 11 marks the row that carries a rewritten credit
  assign rd_meta  = {4'b0, rewrite && pos == POS_SECOND, head_meta};

endmodule
