// Shared sizes, codes and line formats
// Units use only some of these, so unused-parameter warnings are off here
/* verilator lint_off UNUSEDPARAM */
package ilish_pkg;

  // sizes
  localparam int CLIENTS        = 8;
  localparam int LANES          = 16;
  localparam int ROW_BITS       = 128;
  localparam int ROWS_PER_PAGE  = 4;
  localparam int PAGES          = 2688;
  localparam int PAGE_BITS      = 12;
  localparam int ROW_ADDR_BITS  = 14;
  localparam int QUOTA_PAGES    = 336;
  localparam int MAX_FRAME_WORDS = 535;   // 24-byte header, 2,112-byte payload, CRC
  localparam int MAX_FRAME_ROWS = 134;
  localparam int MAX_FRAME_PAGES = 34;
  localparam int CELL_ROWS      = 8;
  localparam int EGRESS_ROWS    = 512;
  localparam int SEQ_BITS       = 10;
  localparam int EPOCH_BITS     = 3;
  localparam int ROWCNT_BITS    = 10;
  localparam int DESC_BITS      = 8;      // descriptor slots a client, indexed by seq[7:0]
  localparam int WEIGHT_BITS    = 8;
  localparam int DEFICIT_BITS   = 16;
  localparam int ADVERTISED_CREDIT = 6;
  // largest frames in a quota and in a far egress buffer: 9 and 3
  localparam int QUOTA_FRAMES   = QUOTA_PAGES / MAX_FRAME_PAGES;
  localparam int EGRESS_FRAMES  = EGRESS_ROWS / MAX_FRAME_ROWS;
  // The far egress holds three largest frames, so a set of more than six
  // credits left queued after an outage cannot free the pages that recovery
  // needs: 336 - 34 (n - 3) >= 34 n holds up to n = 6.
  localparam int ADVERTISED_MAX = (QUOTA_PAGES + EGRESS_FRAMES * MAX_FRAME_PAGES) / (2 * MAX_FRAME_PAGES);

  // line timing in line words
  localparam int MARKER_PERIOD  = 2048;
  localparam int MARKER_WORDS   = 4;
  localparam int CREDIT_SPACING = 32;     // slots at position % 32 == 31

  typedef logic [SEQ_BITS-1:0]    seq_t;
  typedef logic [EPOCH_BITS-1:0]  epoch_t;
  typedef logic [ROWCNT_BITS-1:0] rowcnt_t;
  typedef logic [PAGE_BITS-1:0]   page_t;
  typedef logic [2:0]             client_t;

  // client word stream control, core side of client_port
  typedef enum logic [1:0] {
    CW_DATA  = 2'd0,
    CW_SOF   = 2'd1,   // data[3:0] sof code
    CW_EOF   = 2'd2,   // data[2:0] eof code, data[5:4] status
    CW_ABORT = 2'd3    // frame cut off, no eof seen
  } cw_kind_e;

  // start-of-frame codes
  typedef enum logic [3:0] {
    SOF_C1 = 4'd0,  SOF_I1 = 4'd1,  SOF_N1 = 4'd2,  SOF_I2 = 4'd3,
    SOF_N2 = 4'd4,  SOF_I3 = 4'd5,  SOF_N3 = 4'd6,  SOF_C4 = 4'd7,
    SOF_I4 = 4'd8,  SOF_N4 = 4'd9,  SOF_F  = 4'd10
  } sof_e;

  // end-of-frame codes
  typedef enum logic [2:0] {
    EOF_T  = 3'd0, EOF_N  = 3'd1, EOF_A   = 3'd2, EOF_NI  = 3'd3,
    EOF_DT = 3'd4, EOF_DTI = 3'd5, EOF_RT = 3'd6, EOF_RTI = 3'd7
  } eof_e;

  // ingress status, carried to the far egress
  typedef enum logic [1:0] {
    ST_GOOD    = 2'd0,
    ST_CRC     = 2'd1,
    ST_CODE    = 2'd2,   // code violation inside the frame
    ST_ABORTED = 2'd3    // clock lost, sync lost or frame cut short
  } status_e;

  // line word types
  typedef enum logic [1:0] {
    LW_IDLE   = 2'd0,
    LW_TAG    = 2'd1,
    LW_CREDIT = 2'd2,
    LW_BAD    = 2'd3
  } lw_type_e;

  // tag word, 64 bits, crc8 over [63:8]
  typedef struct packed {
    lw_type_e         wtype;      // 63:62
    client_t          client;     // 61:59
    seq_t             seq;        // 58:49
    logic [4:0]       cell_index; // 48:44 cell index in the frame
    logic [3:0]       sof;        // 43:40 valid in cell 0
    logic             last;       // 39    cell carries the end of frame
    logic [2:0]       eof;        // 38:36 valid with last
    logic [1:0]       status;     // 35:34 valid with last
    logic [5:0]       words_m1;   // 33:28 4-byte words in the cell, less one
    rowcnt_t          rows;       // 27:18 running row count after this cell
    epoch_t           epoch;      // 17:15 epoch being served
    logic [6:0]       spare;      // 14:8  zero
    logic [7:0]       crc;        // 7:0
  } tag_t;

  // credit word, 64 bits, crc8 over [63:8]
  typedef struct packed {
    lw_type_e         wtype;      // 63:62
    client_t          client;     // 61:59
    logic [1:0]       resync;     // 58:57 0 normal, 1 resync request, 2 resync ack
    logic             fresh;      // 56    sender reset since its last resync
    seq_t             rx_next;    // 55:46 next expected sequence
    epoch_t           rx_epoch;   // 45:43 epoch requested
    rowcnt_t          rx_freed;   // 42:33 cumulative rows freed at this egress
    seq_t             tx_seq;     // 32:23 last fully sent; first never sent in full less one in resync words
    epoch_t           tx_epoch;   // 22:20 epoch being served; far fresh epoch in resync words while far_fresh
    rowcnt_t          rows;       // 19:10 sender's running row count
    logic             spare;      // 9     zero
    logic             far_fresh;  // 8     the last far word taken had fresh set
    logic [7:0]       crc;        // 7:0
  } credit_t;

  localparam logic [1:0] RESYNC_NONE = 2'd0;
  localparam logic [1:0] RESYNC_REQ  = 2'd1;
  localparam logic [1:0] RESYNC_ACK  = 2'd2;

  // entries of the cell crossing FIFOs, 144 bits
  localparam logic [1:0] CE_TAG    = 2'd1;   // [63:0] tag word, crc field don't care on transmit
  localparam logic [1:0] CE_ROW    = 2'd2;   // [127:0] row, [128] last row of cell, [129] upper half valid
  localparam logic [1:0] CE_CREDIT = 2'd3;   // [63:0] credit word, receive side only
  typedef struct packed {
    logic [1:0]   kind;       // 143:142
    logic [11:0]  spare;      // 141:130
    logic         upper;      // 129
    logic         last_row;   // 128
    logic [127:0] data;       // 127:0
  } cell_entry_t;

  // crc-8, x^8 + x^2 + x + 1, initial value 0xff, over bits 63:8 most significant first
  function automatic logic [7:0] crc8_56(input logic [55:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hff;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // scrambler, additive PRBS31 (x^31 + x^28 + 1), restarted after every marker
  localparam logic [30:0] SCRAMBLER_SEED = 31'h7fffffff;

  // next 64 scrambler bits, bit 0 first in time, and the state after them
  function automatic logic [94:0] scrambler_step(input logic [30:0] state);
    logic [30:0] s;
    logic [63:0] out;
    logic        bit_next;
    s = state;
    for (int i = 0; i < 64; i++) begin
      bit_next = s[30] ^ s[27];
      out[i] = bit_next;
      s = {s[29:0], bit_next};
    end
    return {s, out};
  endfunction

  // lane marker nibbles, sent in order 0 to 3 on every lane, nibble k in [4k+3:4k]
  localparam logic [15:0] MARKER_NIBBLES = 16'h5c0f;

  function automatic logic [3:0] marker_nibble(input logic [1:0] k);
    return MARKER_NIBBLES[4 * k +: 4];
  endfunction

  // marker word for cycle k of the marker, every lane the same nibble
  function automatic logic [63:0] marker_word(input logic [1:0] k);
    return {LANES{marker_nibble(k)}};
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
