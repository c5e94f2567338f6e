// Testbench for client_port with a reactive client model on both bus directions
`timescale 1ps/1ps

module tb_client_port;
  import ilish_pkg::*;
  import fc_pkg::*;

  localparam int TX_HALF   = 4706;   // 106.25 MHz
  localparam int RX_HALF   = 4705;   // client clock about 200 ppm fast
  localparam int CORE_HALF = 5556;   // 90 MHz
  localparam int RT_TOV    = 3000;
  localparam int ED_TOV    = 20000;

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // clocks and resets
  logic tx_clk = 0;
  logic rx_clk = 0;
  logic core_clk = 0;
  bit   rx_clk_run = 1;

  always #(TX_HALF) tx_clk = ~tx_clk;
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) if (rx_clk_run || rx_clk) rx_clk = ~rx_clk;

  logic ptr_rst = 1;
  logic rx_rst = 1;
  logic tx_rst = 1;
  logic core_rst = 1;
  logic rx_clk_lost = 0;

  // device under test
  logic [4:0]   rx_data = '0;
  logic         rx_los = 0;
  logic [4:0]   tx_data;
  logic         tx_fwd_clk;
  logic         tx_disable;
  logic         cw_valid;
  logic         cw_ready = 0;
  logic [1:0]   cw_kind;
  logic [31:0]  cw_data;
  logic         link_active;
  logic         link_init_done;
  logic [2:0]   link_state;
  logic [7:0]   grant_count = 0;
  logic         lr_allow = 1;
  logic         lr_request = 0;
  logic [7:0]   client_bb_credit = 6;
  logic         crc_error;
  logic         code_error;
  logic         frame_delivered;
  logic         frame_cut;
  logic         frame_lost;
  logic [3:0]   login_credit;
  logic         eg_valid;
  logic         eg_ready;
  logic [127:0] eg_row;
  logic [15:0]  eg_meta;

  client_port #(.RT_TOV_CYCLES(RT_TOV), .ED_TOV_CYCLES(ED_TOV)) dut (.*);

  // frame outcomes as core counts them
  int delivered_pulses = 0;
  int cut_pulses = 0;
  int lost_pulses = 0;

  always @(posedge core_clk) begin
    if (frame_delivered) delivered_pulses++;
    if (frame_cut)       cut_pulses++;
    if (frame_lost)      lost_pulses++;
  end

  // reference CRC, MSB-first register fed with each byte least significant bit first
  function automatic logic [31:0] ref_crc_bytes(input logic [31:0] reg_in, input logic [7:0] b);
    logic [31:0] r;
    r = reg_in;
    for (int i = 0; i < 8; i++) r = {r[30:0], 1'b0} ^ ((r[31] ^ b[i]) ? 32'h04c11db7 : 32'h0);
    return r;
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] b);
    for (int i = 0; i < 8; i++) reverse8[i] = b[7-i];
  endfunction

  function automatic logic [31:0] ref_crc_field(input logic [31:0] words[$]);
    logic [31:0] r;
    r = 32'hffffffff;
    foreach (words[n]) for (int i = 3; i >= 0; i--) r = ref_crc_bytes(r, words[n][8*i +: 8]);
    r = ~r;
    return {reverse8(r[31:24]), reverse8(r[23:16]), reverse8(r[15:8]), reverse8(r[7:0])};
  endfunction

  function automatic logic [31:0] ref_crc_remainder(input logic [31:0] words[$]);
    logic [31:0] r;
    r = 32'hffffffff;
    foreach (words[n]) for (int i = 3; i >= 0; i--) r = ref_crc_bytes(r, words[n][8*i +: 8]);
    return r;
  endfunction

  // 8b/10b running disparity from the code tables
  logic [5:0] code6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001,
                             6'b011001, 6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100,
                             6'b001101, 6'b101100, 6'b011100, 6'b010111, 6'b011011, 6'b100011,
                             6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                             6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110,
                             6'b011110, 6'b101011};
  logic [3:0] code4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  // returns the disparity after the character, 1 for positive
  function automatic logic encode_rd(input logic [7:0] d, input logic k, input logic rd);
    logic [5:0] six;
    logic [3:0] four;
    six = (k && d[4:0] == 5'd28) ? 6'b001111 : code6[d[4:0]];
    if ($countones(six) != 3) rd = !rd;
    four = code4[d[7:5]];
    if ($countones(four) != 2) rd = !rd;
    return rd;
  endfunction

  // scoreboard of the core word stream
  typedef struct {
    logic [1:0]  kind;
    logic [31:0] data;
    bit          optional;
  } cw_entry_t;

  bit        hold_ready = 0;
  cw_entry_t cw_expected[$];
  int        cw_mismatch = 0;
  int        cw_seen = 0;
  int        crc_error_pulses = 0;
  int        code_error_pulses = 0;
  int        init_pulses = 0;

  task automatic expect_cw(input logic [1:0] kind, input logic [31:0] data, input bit optional = 0);
    cw_entry_t e;
    e.kind = kind;
    e.data = data;
    e.optional = optional;
    cw_expected.push_back(e);
  endtask

  function automatic bit cw_match(input cw_entry_t e, input logic [1:0] kind, input logic [31:0] data);
    if (e.kind != kind) return 0;
    if (kind == CW_ABORT) return 1;
    if (kind == CW_EOF) return data[5:0] == e.data[5:0];
    return data == e.data;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (cw_valid && cw_ready) begin
        cw_seen++;
        while (cw_expected.size() > 0 && cw_expected[0].optional
               && !cw_match(cw_expected[0], cw_kind, cw_data))
          void'(cw_expected.pop_front());
        if (cw_expected.size() == 0) begin
          cw_mismatch++;
          $display("%t unexpected cw kind %0d data %h", $time, cw_kind, cw_data);
        end else begin
          if (!cw_match(cw_expected[0], cw_kind, cw_data)) begin
            cw_mismatch++;
            $display("%t cw mismatch kind %0d data %h, expected kind %0d data %h", $time,
                     cw_kind, cw_data, cw_expected[0].kind, cw_expected[0].data);
          end
          void'(cw_expected.pop_front());
        end
      end
      if (crc_error) crc_error_pulses++;
      if (code_error) code_error_pulses++;
      if (link_init_done) init_pulses++;
      cw_ready <= !hold_ready && ($urandom_range(0, 9) != 0);
    end
  end

  // grants
  int grants_total = 0;
  int grants_base = 0;

  task automatic grant(input int count);
    repeat (count) begin
      @(posedge core_clk);
      grant_count <= grant_count + 8'd1;
      grants_total++;
    end
  endtask

  // client model state
  typedef enum int {C_AC, C_LR1, C_LR2, C_LR3, C_LF1, C_LF2, C_OL1, C_OL2} client_state_e;
  client_state_e client_state = C_LF2;

  typedef struct {
    logic        k0;
    logic [3:0]  cv;
    logic [31:0] w;
    int          chars;
  } client_word_t;

  client_word_t client_q[$];
  int  client_rrdy_sent = 0;
  int  client_rrdy_base = 0;
  int  client_frames_rx = 0;
  int  client_frames_base = 0;
  int  max_in_flight = 0;
  int  credit_violations = 0;
  bit  client_hold_rrdy = 0;
  int  client_rrdy_owed = 0;

  function automatic logic [31:0] client_fill();
    case (client_state)
      C_LR1, C_OL2: return OS_LR;
      C_LR2:        return OS_LRR;
      C_LF1, C_OL1: return OS_OLS;
      C_LF2:        return OS_NOS;
      default:      return OS_IDLE;
    endcase
  endfunction

  task automatic client_send(input logic [31:0] w, input logic k0 = 0, input logic [3:0] cv = 0,
                             input int chars = 4);
    client_word_t e;
    e.k0 = k0;
    e.cv = cv;
    e.w = w;
    e.chars = chars;
    client_q.push_back(e);
  endtask

  // client transmitter, drives the receive bus centred on both clock edges
  initial begin : client_driver
    client_word_t cur;
    int           index;
    logic [7:0]   d;
    logic [4:0]   fall_bits;
    index = 0;
    cur.k0 = 1;
    cur.cv = 0;
    cur.w = OS_NOS;
    cur.chars = 4;
    forever begin
      @(negedge rx_clk);
      #(RX_HALF / 2);
      if (index == 0) begin
        if (client_q.size() > 0) cur = client_q.pop_front();
        else begin
          cur.k0 = 1;
          cur.cv = 0;
          cur.chars = 4;
          cur.w = client_fill();
          if (client_state == C_AC && !client_hold_rrdy && client_rrdy_owed > 0) begin
            cur.w = OS_R_RDY;
            client_rrdy_owed--;
          end
        end
        if (cur.k0 && cur.w == OS_R_RDY) client_rrdy_sent++;
      end
      d = cur.w[8*(3-index) +: 8];
      rx_data = {cur.k0 && index == 0, d[3:0]};
      fall_bits = {cur.cv[3-index], d[7:4]};
      index = (index + 1 == cur.chars) ? 0 : index + 1;
      @(posedge rx_clk);
      #(RX_HALF / 2);
      rx_data = fall_bits;
    end
  end

  // client receiver
  typedef struct {
    logic [3:0]  sof;
    logic [2:0]  eof;
    logic [31:0] words[$];
    int          credit;
  } tx_frame_t;

  tx_frame_t tx_expected[$];
  int  parity_errors = 0;
  int  disparity_errors = 0;
  int  gap_errors = 0;
  int  tx_frame_errors = 0;
  int  tx_frames_ok = 0;
  int  tx_crc_errors = 0;
  int  stray_words = 0;
  int  dut_rrdy = 0;
  int  dut_rrdy_base = 0;
  int  rrdy_excess = 0;
  int  lr_seen = 0;
  int  lrr_seen = 0;
  int  ols_seen = 0;
  int  nos_seen = 0;
  int  frames_dropped_by_reset = 0;
  int  not_active_sofs = 0;

  // Where a section allows it, a copy that ends in EOFa is taken as a
  // prefix of the waiting frame, which must then arrive whole.
  bit  cuts_allowed = 0;
  int  cut_copies = 0;

  // login credit
  // The port takes the credit of a marked login frame once that frame's EOF
  // has left and crosses it into core, so the old value may still show for
  // LOGIN_LAG_PS after the client has seen the EOF. Any other difference, a
  // change before the EOF or after a frame that never arrived whole, counts
  // as an error, in every core cycle from power-on to the end.
  localparam realtime LOGIN_LAG_PS = 200_000;
  int      login_expected = 6;
  int      login_previous = 6;
  bit      login_waiting = 0;
  realtime login_delivered_at = 0;
  realtime login_lag_max = 0;
  int      login_deliveries = 0;
  int      login_errors = 0;

  function automatic void login_delivered(input int credit);
    login_deliveries++;
    login_waiting = credit != login_expected;
    login_previous = login_expected;
    login_expected = credit;
    login_delivered_at = $realtime;
  endfunction

  always @(posedge core_clk) begin
    if (!ptr_rst) begin
      if (int'(login_credit) == login_expected) begin
        if (login_waiting && $realtime - login_delivered_at > login_lag_max)
          login_lag_max = $realtime - login_delivered_at;
        login_waiting = 0;
      end else if (!(login_waiting && int'(login_credit) == login_previous
                     && $realtime - login_delivered_at < LOGIN_LAG_PS)) begin
        login_errors++;
        if (login_errors <= 5)
          $display("%t login credit %0d, expected %0d", $time, login_credit, login_expected);
      end
    end
  end

  logic [31:0] rx_word;
  logic [3:0]  rx_k;
  int          rx_index = 0;
  logic        rd = 0;
  logic        rd_word_start = 0;
  bit          client_in_frame = 0;
  tx_frame_t   client_frame;
  int          gap_count = 100;
  logic [31:0] last_os = 0;
  int          os_run = 0;
  logic [31:0] client_seq = 0;
  bit          client_aligned = 0;

  function automatic bit same_words(input logic [31:0] a[$], input logic [31:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic client_enter(input client_state_e next);
    if (next == C_AC && client_state != C_AC) begin
      client_frames_base = client_frames_rx;
      client_rrdy_base = client_rrdy_sent;
      client_rrdy_owed = 0;
    end
    client_state = next;
  endtask

  task automatic client_react();
    case (client_state)
      C_AC: case (client_seq)
        OS_LR: client_enter(C_LR2);
        OS_LRR: client_enter(C_LR3);
        OS_OLS: client_enter(C_OL2);
        OS_NOS: client_enter(C_LF1);
        default: ;
      endcase
      C_LR1: case (client_seq)
        OS_LRR: client_enter(C_LR3);
        OS_LR: client_enter(C_LR2);
        OS_OLS: client_enter(C_OL2);
        OS_NOS: client_enter(C_LF1);
        default: ;
      endcase
      C_LR2: case (client_seq)
        OS_IDLE: client_enter(C_AC);
        OS_OLS: client_enter(C_OL2);
        OS_NOS: client_enter(C_LF1);
        default: ;
      endcase
      C_LR3: case (client_seq)
        OS_IDLE: client_enter(C_AC);
        OS_LR: client_enter(C_LR2);
        OS_OLS: client_enter(C_OL2);
        OS_NOS: client_enter(C_LF1);
        default: ;
      endcase
      C_LF1: case (client_seq)
        OS_OLS: client_enter(C_OL2);
        OS_LR: client_enter(C_LR2);
        default: ;
      endcase
      C_LF2, C_OL1: case (client_seq)
        OS_OLS: client_enter(C_OL2);
        OS_NOS: client_enter(C_LF1);
        OS_LR: client_enter(C_LR2);
        default: ;
      endcase
      C_OL2: case (client_seq)
        OS_LR: client_enter(C_LR2);
        OS_LRR: client_enter(C_LR3);
        OS_NOS: client_enter(C_LF1);
        default: ;
      endcase
      default: ;
    endcase
  endtask

  task automatic client_word(input logic [31:0] w, input logic [3:0] k, input logic rd_start,
                             input logic rd_end);
    if (k[2:0] != 0 || (k[3] && w[31:24] != K28_5)) begin
      disparity_errors++;
      $display("%t special character out of place %h %b", $time, w, k);
      return;
    end
    if (k[3]) begin
      logic [3:0] eof_found;
      logic [4:0] sof_found;
      eof_found = eof_decode(w);
      sof_found = sof_decode(w);
      if (rd_end && !sof_found[4]) begin
        disparity_errors++;
        $display("%t disparity positive after ordered set %h", $time, w);
      end
      if (eof_found[3]) begin
        if (w[23:16] != (eof_invalid_form(eof_found[2:0]) ? (rd_start ? D10_5 : D10_4)
                                                           : (rd_start ? D21_5 : D21_4))) begin
          disparity_errors++;
          $display("%t EOF form %h does not match disparity %b", $time, w, rd_start);
        end
      end else if (rd_start) begin
        disparity_errors++;
        $display("%t ordered set %h starts at positive disparity", $time, w);
      end

      // frames
      if (sof_found[4]) begin
        if (client_in_frame) tx_frame_errors++;
        if (gap_count < 6) begin
          gap_errors++;
          $display("%t only %0d primitive signals before SOF", $time, gap_count);
        end
        if (client_state != C_AC) begin
          not_active_sofs++;
          $display("%t SOF while the client is in %s", $time, client_state.name());
        end
        client_in_frame = 1;
        client_frame.sof = sof_found[3:0];
        client_frame.words = {};
        client_frames_rx++;
        if (client_frames_rx - client_frames_base - (client_rrdy_sent - client_rrdy_base)
            > int'(client_bb_credit)) begin
          credit_violations++;
          $display("%t frames in flight exceed BB_Credit", $time);
        end
        if (client_frames_rx - client_frames_base - (client_rrdy_sent - client_rrdy_base)
            > max_in_flight)
          max_in_flight = client_frames_rx - client_frames_base - (client_rrdy_sent - client_rrdy_base);
      end else if (eof_found[3]) begin
        if (!client_in_frame) tx_frame_errors++;
        else begin
          client_frame.eof = eof_found[2:0];
          client_in_frame = 0;
          gap_count = 0;
          if (cuts_allowed && eof_found[2:0] == EOF_A) begin
            // a cut copy is a prefix of the frame, which is sent again whole
            cut_copies++;
            if (tx_expected.size() == 0 || client_frame.words.size() > tx_expected[0].words.size()) begin
              tx_frame_errors++;
              $display("%t cut copy of %0d words matches no waiting frame", $time, client_frame.words.size());
            end else
              foreach (client_frame.words[n])
                if (client_frame.words[n] != tx_expected[0].words[n]) begin
                  tx_frame_errors++;
                  $display("%t cut copy differs at word %0d", $time, n);
                  break;
                end
          end else begin
            if (ref_crc_remainder(client_frame.words) != 32'hc704dd7b) tx_crc_errors++;
            if (tx_expected.size() == 0) begin
              tx_frame_errors++;
              $display("%t unexpected frame at client", $time);
            end else begin
              tx_frame_t e;
              e = tx_expected.pop_front();
              if (e.sof != client_frame.sof || e.eof != client_frame.eof
                  || !same_words(e.words, client_frame.words)) begin
                tx_frame_errors++;
                $display("%t frame at client differs from egress rows (%0d words, expected %0d)",
                         $time, client_frame.words.size(), e.words.size());
              end else begin
                tx_frames_ok++;
                if (e.credit >= 0) login_delivered(e.credit);
              end
            end
          end
          client_rrdy_owed++;
        end
      end else begin
        if (client_in_frame) begin
          tx_frame_errors++;
          client_in_frame = 0;
        end
        if (gap_count < 100) gap_count++;
      end

      if (w == OS_R_RDY) begin
        dut_rrdy++;
        if (dut_rrdy - dut_rrdy_base > grants_total - grants_base) begin
          rrdy_excess++;
          $display("%t R_RDY beyond grants", $time);
        end
      end
      if (w == OS_LR) lr_seen++;
      if (w == OS_LRR) lrr_seen++;
      if (w == OS_OLS) ols_seen++;
      if (w == OS_NOS) nos_seen++;

      // primitive sequences, three in a row
      if (w == last_os) begin
        if (os_run < 3) os_run++;
      end else
        os_run = 1;
      last_os = w;
      if (os_run == 3 && (w == OS_IDLE || w == OS_LR || w == OS_LRR || w == OS_OLS || w == OS_NOS))
        client_seq = w;
      client_react();
    end else begin
      last_os = 0;
      os_run = 0;
      if (client_in_frame) client_frame.words.push_back(w);
      else stray_words++;
    end
  endtask

  initial begin : client_receiver
    logic [4:0] rise_bits;
    logic [4:0] fall_bits;
    logic [7:0] d;
    logic       k;
    forever begin
      @(posedge tx_fwd_clk);
      #(TX_HALF / 2);
      rise_bits = tx_data;
      @(negedge tx_fwd_clk);
      #(TX_HALF / 2);
      fall_bits = tx_data;
      if (tx_disable) begin
        if (client_in_frame) begin
          client_in_frame = 0;
          void'(tx_expected.pop_front());
          frames_dropped_by_reset++;
        end
        client_aligned = 0;
        rd = 0;
        continue;
      end
      d = {fall_bits[3:0], rise_bits[3:0]};
      k = rise_bits[4];
      if (^{d, k, fall_bits[4]} != 1'b1) begin
        parity_errors++;
        if (parity_errors < 5) $display("%t parity error on %h k %b", $time, d, k);
      end
      if (k && d == K28_5) begin
        rx_index = 0;
        client_aligned = 1;
      end
      if (rx_index == 0) rd_word_start = rd;
      rd = encode_rd(d, k, rd);
      rx_word[8*(3-rx_index) +: 8] = d;
      rx_k[3-rx_index] = k;
      if (rx_index == 3 && client_aligned) client_word(rx_word, rx_k, rd_word_start, rd);
      rx_index = (rx_index + 1) % 4;
    end
  end

  // egress rows
  logic [143:0] eg_mem [4096];
  int           eg_head = 0;
  int           eg_tail = 0;
  int           eg_ready_in_reset = 0;
  int           tx_nonzero_in_reset = 0;

  assign eg_valid = eg_head != eg_tail;
  assign eg_row   = eg_mem[eg_head % 4096][127:0];
  assign eg_meta  = eg_mem[eg_head % 4096][143:128];

  // The port takes tx_rst through a two-flop synchronizer on tx_clk, so its
  // transmit half is in reset from the second edge after tx_rst rises to the
  // second edge after it falls.
  logic [1:0] tx_rst_seen = '1;
  logic       tx_port_reset;
  realtime    tx_rise_time = 0;
  int         eg_ready_off_edge = 0;

  assign tx_port_reset = tx_rst_seen[1];

  always @(posedge tx_clk) begin
    tx_rise_time = $realtime;
    tx_rst_seen <= {tx_rst_seen[0], tx_rst};
    if (eg_valid && eg_ready) eg_head <= eg_head + 1;
    if (tx_port_reset && eg_ready) eg_ready_in_reset++;
  end

  // The egress slice takes eg_ready at each edge, so it may fall only with
  // an edge, whenever tx_rst rises.
  always @(negedge eg_ready) begin
    if ($realtime != tx_rise_time) begin
      eg_ready_off_edge++;
      $display("%t eg_ready fell between tx_clk edges", $time);
    end
  end

  // the pins change 100 ps after each edge
  always @(posedge tx_clk or negedge tx_clk) begin
    #200;
    if (tx_port_reset && tx_data != 0) begin
      tx_nonzero_in_reset++;
      $display("%t data %b during transmit reset, clock %b", $time, tx_data, tx_clk);
    end
  end

  // Row 1 of a login frame is marked with meta bit 11, as the egress
  // buffer marks the row that carries the rewritten BB_Credit.
  task automatic egress_push(input tx_frame_t f, input bit marked);
    int rows;
    tx_expected.push_back(f);
    rows = (f.words.size() + 3) / 4;
    for (int r = 0; r < rows; r++) begin
      logic [127:0] row;
      logic [15:0]  meta;
      row = '0;
      for (int k = 0; k < 4; k++) if (4*r + k < f.words.size()) row[32*k +: 32] = f.words[4*r + k];
      meta = '0;
      if (r == 0) begin
        meta[7] = 1;
        meta[3:0] = f.sof;
      end
      if (r == rows - 1) begin
        meta[8] = 1;
        meta[6:4] = f.eof;
        meta[10:9] = 2'(f.words.size() - 4*r - 1);
      end
      meta[11] = marked && r == 1;
      eg_mem[eg_tail % 4096] = {meta, row};
      eg_tail++;
    end
  endtask

  task automatic egress_frame(input logic [3:0] sof, input logic [2:0] eof, input int payload);
    tx_frame_t f;
    f.words = {};
    for (int i = 0; i < 6 + payload; i++) f.words.push_back($urandom());
    f.words.push_back(ref_crc_field(f.words));
    f.sof = sof;
    f.eof = eof;
    f.credit = -1;
    egress_push(f, 0);
  endtask

  // FLOGI with the credit in payload word 1, marked or not
  task automatic egress_login_frame(input int credit, input int payload, input bit marked = 1);
    tx_frame_t f;
    f.words = {};
    f.words.push_back(32'h22ff_fffe);
    for (int i = 1; i < 6; i++) f.words.push_back($urandom());
    f.words.push_back(32'h0400_0000);
    f.words.push_back({16'h2020, 16'(credit)});
    for (int i = 2; i < payload; i++) f.words.push_back($urandom());
    f.words.push_back(ref_crc_field(f.words));
    f.sof = SOF_I3;
    f.eof = EOF_T;
    f.credit = marked ? credit : -1;
    egress_push(f, marked);
  endtask

  // frames from the client
  task automatic client_frame_send(input logic [3:0] sof, input logic [2:0] eof, input int payload,
                                   input bit bad_crc = 0, input int cv_word = -1,
                                   input bit expect_it = 1);
    logic [31:0] words[$];
    logic [31:0] crc;
    words = {};
    for (int i = 0; i < 6 + payload; i++) words.push_back($urandom());
    crc = ref_crc_field(words);
    if (bad_crc) crc = crc ^ 32'h0000_0100;
    words.push_back(crc);
    client_send(sof_word(sof), 1);
    if (expect_it) expect_cw(CW_SOF, {28'd0, sof});
    foreach (words[i]) begin
      client_send(words[i], 0, (i == cv_word) ? 4'b0010 : 4'b0000);
      if (expect_it) expect_cw(CW_DATA, words[i]);
    end
    client_send(eof_word(eof, 0), 1);
    if (expect_it)
      expect_cw(CW_EOF, {26'd0, cv_word >= 0 ? 2'(ST_CODE) : bad_crc ? 2'(ST_CRC) : 2'(ST_GOOD), 1'b0, eof});
    repeat (6) client_send(OS_IDLE, 1);
  endtask

  task automatic wait_client_idle();
    while (client_q.size() > 0) @(posedge rx_clk);
    repeat (8) @(posedge rx_clk);
  endtask

  task automatic wait_ns(input int ns);
    #(ns * 1000);
  endtask

  // link_init_done follows link_active by a core cycle, so we wait a little
  // before returning, and the caller can count it
  task automatic wait_active(input int limit_ns, output bit ok);
    ok = 0;
    for (int t = 0; t < limit_ns / 100; t++) begin
      #100000;
      if (link_active && client_state == C_AC) begin
        ok = 1;
        break;
      end
    end
    #200000;
  endtask

  task automatic rebase_rrdy();
    grants_base = grants_total;
    dut_rrdy_base = dut_rrdy;
  endtask

  always @(posedge core_clk) if (link_init_done) begin
    grants_base = grants_total;
    dut_rrdy_base = dut_rrdy;
  end

  // CRC reference values
  task automatic crc_reference();
    int          fd;
    logic [71:0] bytes;
    logic [31:0] expected;
    logic [31:0] c;
    logic [31:0] r;
    logic [31:0] words[$];
    int          scanned;
    fd = $fopen("tests/fixtures/fc_crc/crc32_check.txt", "r");
    check(fd != 0, "crc fixture readable");
    if (fd == 0) return;
    scanned = $fscanf(fd, "%h %h", bytes, expected);
    $fclose(fd);
    check(scanned == 2, "crc fixture parsed");
    c = crc32_word(CRC32_INIT, bytes[71:40]);
    c = crc32_word(c, bytes[39:8]);
    c = crc32_byte(c, bytes[7:0]);
    check(~c == expected, "fc_pkg CRC-32 check value of 123456789");
    r = 32'hffffffff;
    for (int i = 8; i >= 0; i--) r = ref_crc_bytes(r, bytes[8*i +: 8]);
    r = ~r;
    check({<<{r}} == expected, "reference CRC-32 check value of 123456789");

    // word order, field layout and the good-frame remainder on a random frame
    words = {};
    for (int i = 0; i < 17; i++) words.push_back($urandom());
    c = CRC32_INIT;
    foreach (words[i]) c = crc32_word(c, words[i]);
    check(crc32_field(c) == ref_crc_field(words), "fc_pkg CRC field matches reference");
    words.push_back(crc32_field(c));
    c = crc32_word(c, crc32_field(c));
    check(crc32_check(c) && ref_crc_remainder(words) == 32'hc704dd7b,
          "remainder of a good frame is C704DD7B");
    c = CRC32_INIT;
    c = crc32_row(c, {words[3], words[2], words[1], words[0]}, 3'd4);
    r = CRC32_INIT;
    for (int i = 0; i < 4; i++) r = crc32_word(r, words[i]);
    check(c == r, "crc32_row takes bits [31:0] first");
  endtask

  // stimulus
  bit ok;
  bit held_back;
  longint request_at;
  int not_active_before;
  int errors_before;
  int lrr_before;
  int lr_before;
  int init_before;
  int frames_before;
  bit state4_seen;
  int dropped_before;
  realtime reset_end;
  real gate_open_ns;

  always @(posedge core_clk) if (link_state == 3'd4) state4_seen = 1;

  // The proxy takes an Active link with no link_init_done in the next cycle
  // as one that never initialized, so a later pulse is an error.
  logic active_before = 0;
  int   active_age = 1000;
  int   late_inits = 0;

  always @(posedge core_clk) begin
    if (link_active && !active_before) active_age = 0;
    else if (active_age < 1000) active_age++;
    if (link_init_done && active_age > 1 && active_age < 1000) begin
      late_inits++;
      $display("%t link_init_done %0d cycles after link_active", $time, active_age);
    end
    active_before = link_active;
  end

  initial begin : stimulus
    logic [31:0] long_words[$];
    $timeformat(-9, 1, " ns", 12);
    crc_reference();

    // power-on
    #50000;
    ptr_rst = 0;
    @(posedge core_clk) core_rst <= 0;
    @(posedge tx_clk) tx_rst <= 0;
    @(posedge rx_clk) rx_rst <= 0;

    // link initialization: the client starts in LF2 sending NOS
    wait_active(200000, ok);
    check(ok && link_state == 0, "link initialization reaches Active");
    check(login_credit == 4'd6, "login credit 6 after power-on");
    check(init_pulses == 1, "link_init_done pulses once");

    // good frames, then the error cases
    for (int i = 0; i < 4; i++) client_frame_send(SOF_I3, EOF_T, 4 + 7 * i);
    client_frame_send(SOF_N3, EOF_N, 0);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "good frames reach core with GOOD status");

    client_frame_send(SOF_I3, EOF_T, 10, 1);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0 && crc_error_pulses == 1,
          "bad CRC gives ST_CRC and one crc_error");

    client_frame_send(SOF_N3, EOF_N, 10, 0, 5);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0 && code_error_pulses == 1,
          "code violation in a frame gives ST_CODE and one code_error");

    // a frame longer than 535 words is cut off
    client_send(sof_word(SOF_N3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_N3});
    for (int i = 0; i < 540; i++) begin
      client_send(i, 0);
      if (i < MAX_FRAME_WORDS) expect_cw(CW_DATA, i);
    end
    expect_cw(CW_ABORT, 0);
    client_send(eof_word(EOF_T, 0), 1);
    client_frame_send(SOF_N3, EOF_T, 3);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "frame over 535 words ends in CW_ABORT");

    // an Idle inside a frame closes it
    client_send(sof_word(SOF_I3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_I3});
    for (int i = 0; i < 9; i++) begin
      client_send(32'h1000 + i, 0);
      expect_cw(CW_DATA, 32'h1000 + i);
    end
    client_send(OS_IDLE, 1);
    expect_cw(CW_ABORT, 0);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "Idle inside a frame ends in CW_ABORT");

    // invalid words with two valid words between them keep sync
    state4_seen = 0;
    for (int i = 0; i < 6; i++) begin
      client_send(OS_IDLE, 1, 4'b0100);
      client_send(OS_IDLE, 1);
      client_send(OS_IDLE, 1);
    end
    wait_client_idle();
    wait_ns(1000);
    check(!state4_seen && link_state == 0, "invalid words two valid words apart keep sync");

    // four invalid words with single valid words between them lose sync, mid-frame
    client_send(sof_word(SOF_N3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_N3});
    for (int i = 0; i < 4; i++) begin
      client_send(32'h2000 + i, 0);
      expect_cw(CW_DATA, 32'h2000 + i);
    end
    for (int i = 0; i < 4; i++) begin
      client_send(32'h3000 + i, 0, 4'b0001);
      if (i < 3) expect_cw(CW_DATA, 32'h3000 + i);
      if (i < 3) client_send(32'h4000 + i, 0);
      if (i < 3) expect_cw(CW_DATA, 32'h4000 + i);
    end
    expect_cw(CW_ABORT, 0);
    wait_client_idle();
    wait_ns(3000);
    check(state4_seen, "four invalid words lose sync");
    check(cw_mismatch == 0 && cw_expected.size() == 0, "loss of sync mid-frame ends in CW_ABORT");
    check(link_state == 0, "sync returns on Idles");

    // R_RDY for each grant and never more
    rebase_rrdy();
    grant(5);
    wait_ns(3000);
    grant(7);
    wait_ns(3000);
    check(rrdy_excess == 0 && dut_rrdy - dut_rrdy_base == 12, "one R_RDY for each grant");

    // frames from the egress rows, one of each length modulo four
    client_bb_credit = 6;
    for (int i = 0; i < 8; i++) egress_frame(i % 2 ? SOF_N3 : SOF_I3, i % 3 ? EOF_N : EOF_T, i * 5 + 1);
    egress_frame(SOF_I3, EOF_T, 528);
    wait_ns(60000);
    check(tx_frames_ok == 9 && tx_expected.size() == 0 && tx_frame_errors == 0 && tx_crc_errors == 0,
          "egress frames reach the client intact");
    check(parity_errors == 0, "odd parity on every transmitted character");
    check(disparity_errors == 0, "ordered sets and EOF forms keep negative disparity");
    check(gap_errors == 0, "at least six primitive signals between frames");

    // frames in flight are limited by the client's BB_Credit
    client_bb_credit = 2;
    client_hold_rrdy = 1;
    wait_ns(2000);
    frames_before = tx_frames_ok;
    max_in_flight = 0;
    for (int i = 0; i < 5; i++) egress_frame(SOF_N3, EOF_N, 20);
    wait_ns(30000);
    check(tx_frames_ok - frames_before == 2 && credit_violations == 0,
          "transmitter stops at client_bb_credit frames in flight");
    client_hold_rrdy = 0;
    wait_ns(30000);
    check(tx_frames_ok - frames_before == 5 && tx_expected.size() == 0 && credit_violations == 0
          && max_in_flight == 2, "transmission resumes with the client's R_RDY");
    client_bb_credit = 6;

    // client Link Reset while lr_allow is low: LRR is withheld
    lr_allow = 0;
    lrr_before = lrr_seen;
    init_before = init_pulses;
    client_enter(C_LR1);
    wait_ns(40000);
    check(lrr_seen == lrr_before && !link_active && link_state == 1, "LRR withheld while lr_allow is low");
    lr_allow = 1;
    wait_active(100000, ok);
    check(ok && lrr_seen > lrr_before && init_pulses == init_before + 1,
          "link recovery completes with our LRR once lr_allow is high");

    // client OLS while lr_allow is low: answered with OLS, no LR or LRR
    lr_allow = 0;
    lrr_before = lrr_seen;
    lr_before = lr_seen;
    init_before = init_pulses;
    client_enter(C_OL1);
    wait_ns(40000);
    check(lrr_seen == lrr_before && lr_seen == lr_before && !link_active && ols_seen > 0,
          "OLS answered with OLS while lr_allow is low");
    lr_allow = 1;
    wait_active(100000, ok);
    check(ok && init_pulses == init_before + 1, "offline sequence completes once lr_allow is high");

    // client NOS
    init_before = init_pulses;
    client_enter(C_LF2);
    wait_active(100000, ok);
    check(ok && init_pulses == init_before + 1, "NOS from the client recovers to Active");

    // frames after recovery, with grants
    rebase_rrdy();
    for (int i = 0; i < 3; i++) egress_frame(SOF_N3, EOF_N, 11);
    grant(3);
    wait_ns(20000);
    check(tx_expected.size() == 0 && tx_frame_errors == 0 && dut_rrdy - dut_rrdy_base == 3
          && rrdy_excess == 0, "frames and R_RDY after link recovery");

    // receive clock stops mid-frame and comes back
    client_send(sof_word(SOF_I3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_I3});
    for (int i = 0; i < 200; i++) begin
      client_send(32'h5000 + i, 0);
      expect_cw(CW_DATA, 32'h5000 + i, 1);
    end
    expect_cw(CW_ABORT, 0);
    client_send(eof_word(EOF_T, 0), 1);
    repeat (60) @(posedge rx_clk);
    rx_clk_run = 0;
    wait_ns(300);
    rx_rst = 1;
    @(posedge core_clk) rx_clk_lost <= 1;
    wait_ns(3000);
    rx_clk_run = 1;
    wait_ns(2000);
    @(posedge core_clk) rx_clk_lost <= 0;
    repeat (2) @(posedge rx_clk);
    rx_rst <= 0;
    wait_client_idle();
    for (int i = 0; i < 3; i++) client_frame_send(SOF_N3, EOF_N, 9 + i);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0,
          "clock loss mid-frame gives CW_ABORT and no stale or repeated words after restart");
    check(link_active, "link stays Active through a short clock loss");

    // Login credit from the marked row, once the frame's EOF has left. An
    // unmarked frame with the same fields leaves it.
    frames_before = tx_frames_ok;
    egress_login_frame(3, 40);
    wait_ns(20000);
    check(tx_frames_ok == frames_before + 1 && login_credit == 4'd3 && login_deliveries == 1,
          "login credit takes the marked row's credit once the frame has left");
    egress_login_frame(9, 40, 0);
    egress_login_frame(5, 12);
    egress_login_frame(2, 29);
    wait_ns(30000);
    check(tx_frames_ok == frames_before + 4 && login_credit == 4'd2 && login_deliveries == 3,
          "login credit follows the latest marked frame and ignores an unmarked one");

    // A login frame cut by a loss of sync counts only once its whole copy
    // has left.
    cuts_allowed = 1;
    frames_before = tx_frames_ok;
    egress_login_frame(7, 200);
    while (!(client_in_frame && client_frame.words.size() > 40)) @(posedge tx_clk);
    rx_los = 1;
    wait_ns(1000);
    rx_los = 0;
    wait_ns(30000);
    cuts_allowed = 0;
    check(cut_copies == 1 && tx_frames_ok == frames_before + 1 && login_credit == 4'd7
          && tx_expected.size() == 0, "a login frame cut by a loss of sync counts once its whole copy has left");

    // kept through a core reset
    core_rst = 1;
    wait_ns(500);
    @(posedge core_clk) core_rst <= 0;
    wait_ns(3000);
    check(login_credit == 4'd7 && link_active, "login credit kept through a core reset");

    // A login frame lost to a transmit reset does not count, nor does its
    // credit pass to the plain frame after it.
    dropped_before = frames_dropped_by_reset;
    egress_login_frame(4, 200);
    egress_frame(SOF_N3, EOF_N, 20);
    while (!(client_in_frame && client_frame.words.size() > 40)) @(posedge tx_clk);
    #1000;
    tx_rst = 1;
    wait_ns(1000);
    @(posedge tx_clk) tx_rst <= 0;
    wait_active(100000, ok);
    wait_ns(20000);
    check(ok && frames_dropped_by_reset == dropped_before + 1 && tx_expected.size() == 0 && login_credit == 4'd7,
          "a login frame lost to a transmit reset leaves the login credit");
    egress_login_frame(1, 12);
    wait_ns(20000);
    check(login_credit == 4'd1 && tx_expected.size() == 0, "the next login frame after a transmit reset sets it");

    // transmit reset in the middle of a frame toward the client
    dropped_before = frames_dropped_by_reset;
    for (int i = 0; i < 4; i++) egress_frame(SOF_N3, EOF_N, 200);
    while (!(client_in_frame && client_frame.words.size() > 40)) @(posedge tx_clk);
    #1000;
    tx_rst = 1;
    wait_ns(1000);
    @(posedge tx_clk) tx_rst <= 0;
    wait_active(100000, ok);
    wait_ns(40000);
    $display("eg_ready in reset %0d, nonzero data in reset %0d", eg_ready_in_reset, tx_nonzero_in_reset);
    check(eg_ready_in_reset == 0 && tx_nonzero_in_reset == 0, "transmit reset sends nothing and takes no rows");
    check(ok && frames_dropped_by_reset == dropped_before + 1 && tx_expected.size() == 0
          && tx_frame_errors == 0 && tx_crc_errors == 0, "frames after a transmit reset arrive whole");

    // A transmit reset that rises in the middle of a tx_clk cycle in which
    // the transmitter takes a row. The row is still taken at the next edge
    // and the egress slice sees eg_ready change only at edges.
    dropped_before = frames_dropped_by_reset;
    for (int i = 0; i < 3; i++) egress_frame(SOF_N3, EOF_N, 60);
    while (!client_in_frame) @(posedge tx_clk);
    do begin
      @(posedge tx_clk);
      #1000;
    end while (!eg_ready);
    tx_rst = 1;
    wait_ns(1000);
    @(posedge tx_clk) tx_rst <= 0;
    wait_active(100000, ok);
    wait_ns(30000);
    check(eg_ready_off_edge == 0, "eg_ready changes only at tx_clk edges when tx_rst rises mid-cycle");
    check(ok && eg_ready_in_reset == 0 && frames_dropped_by_reset == dropped_before + 1
          && tx_expected.size() == 0 && tx_frame_errors == 0 && tx_crc_errors == 0,
          "frames after a mid-cycle transmit reset arrive whole");

    // Two transmit resets in a row, so that one of them follows an odd number
    // of link initializations. Each must still give one link_init_done.
    for (int k = 0; k < 2; k++) begin
      init_before = init_pulses;
      tx_rst = 1;
      wait_ns(1000);
      @(posedge tx_clk) tx_rst <= 0;
      wait_active(100000, ok);
      wait_ns(2000);
      check(ok && init_pulses == init_before + 1,
            $sformatf("link_init_done after transmit reset %0d of 2", k + 1));
    end

    // an SOF inside a frame closes the open frame first
    client_send(sof_word(SOF_N3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_N3});
    for (int i = 0; i < 5; i++) begin
      client_send(32'h6000 + i, 0);
      expect_cw(CW_DATA, 32'h6000 + i);
    end
    expect_cw(CW_ABORT, 0);
    client_frame_send(SOF_I3, EOF_T, 4);
    wait_client_idle();
    wait_ns(2000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "SOF inside a frame gives CW_ABORT then the new frame");

    // word alignment moves to a comma two characters off
    state4_seen = 0;
    for (int i = 0; i < 4; i++) client_send(32'h7000 + i, 0, 4'b1000);
    client_send(32'h1234_5678, 0, 4'b0000, 2);
    wait_client_idle();
    wait_ns(2000);
    client_frame_send(SOF_N3, EOF_N, 6);
    wait_client_idle();
    wait_ns(2000);
    check(state4_seen && link_state == 0 && cw_mismatch == 0 && cw_expected.size() == 0,
          "realignment on K28.5 after a two-character slip");

    // transceiver loss of signal
    state4_seen = 0;
    rx_los = 1;
    wait_ns(1000);
    rx_los = 0;
    wait_ns(2000);
    check(state4_seen && link_state == 0, "rx_los drops sync and sync returns after it");

    // receive domain reset alone in the middle of a frame
    client_send(sof_word(SOF_I3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_I3});
    for (int i = 0; i < 100; i++) begin
      client_send(32'h8000 + i, 0);
      expect_cw(CW_DATA, 32'h8000 + i, 1);
    end
    expect_cw(CW_ABORT, 0);
    client_send(eof_word(EOF_T, 0), 1);
    repeat (80) @(posedge rx_clk);
    #1000;
    rx_rst = 1;
    wait_ns(500);
    @(posedge rx_clk) rx_rst <= 0;
    wait_client_idle();
    client_frame_send(SOF_N3, EOF_N, 8);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "receive reset mid-frame gives CW_ABORT and a clean restart");

    // core reset alone in the middle of a frame
    client_send(sof_word(SOF_I3), 1);
    expect_cw(CW_SOF, {28'd0, SOF_I3});
    for (int i = 0; i < 100; i++) begin
      client_send(32'h9000 + i, 0);
      expect_cw(CW_DATA, 32'h9000 + i);
    end
    client_send(eof_word(EOF_T, 0), 1);
    expect_cw(CW_EOF, {26'd0, 2'(ST_CRC), 1'b0, EOF_T});
    repeat (200) @(posedge rx_clk);
    #1000;
    core_rst = 1;
    while (cw_expected.size() > 0 && cw_expected[0].kind != CW_SOF) void'(cw_expected.pop_front());
    wait_ns(300);
    @(posedge core_clk) core_rst <= 0;
    wait_client_idle();
    client_frame_send(SOF_N3, EOF_N, 8);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0 && link_active,
          "core reset mid-frame drops the rest of the frame and restarts on SOF");

    // Whole frames that wait in the crossing FIFO when core is reset belong
    // to the client link's life before the reset and are dropped.
    hold_ready = 1;
    for (int i = 0; i < 2; i++) client_frame_send(SOF_N3, EOF_N, 14, 0, -1, 0);
    wait_client_idle();
    wait_ns(500);
    core_rst = 1;
    wait_ns(300);
    @(posedge core_clk) core_rst <= 0;
    hold_ready = 0;
    wait_ns(1000);
    client_frame_send(SOF_I3, EOF_T, 9);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0,
          "frames held in the crossing FIFO through a core reset are dropped");

    // A frame sent wholly inside a core reset, and one that starts inside it
    // and ends after it, never reach core.
    core_rst = 1;
    wait_ns(200);
    client_frame_send(SOF_N3, EOF_N, 13, 0, -1, 0);
    wait_client_idle();
    client_send(sof_word(SOF_N3), 1);
    for (int i = 0; i < 60; i++) client_send(32'ha000 + i, 0);
    while (client_q.size() > 30) @(posedge rx_clk);
    @(posedge core_clk) core_rst <= 0;
    reset_end = $realtime;
    for (int i = 60; i < 120; i++) client_send(32'ha000 + i, 0);
    client_send(eof_word(EOF_N, 0), 1);
    repeat (6) client_send(OS_IDLE, 1);
    wait (dut.accept_rx);
    gate_open_ns = ($realtime - reset_end) / 1000.0;
    wait_client_idle();
    client_frame_send(SOF_I3, EOF_T, 5);
    wait_client_idle();
    wait_ns(3000);
    $display("receive crossing open %0.1f ns after core_rst falls", gate_open_ns);
    check(cw_mismatch == 0 && cw_expected.size() == 0,
          "frames sent inside a core reset, wholly or at the start, never reach core");
    check(gate_open_ns > 0 && gate_open_ns < 400.0, "receive crossing opens within 400 ns of the core reset's end");

    // A frame that starts just after the crossing opens again passes whole.
    core_rst = 1;
    wait_ns(300);
    @(posedge core_clk) core_rst <= 0;
    wait (dut.accept_rx);
    client_frame_send(SOF_N3, EOF_N, 3);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0 && link_active,
          "a frame just after the crossing reopens reaches core whole");

    // Two core resets closer together than the gate's round trip
    core_rst = 1;
    wait_ns(100);
    @(posedge core_clk) core_rst <= 0;
    repeat (3) @(posedge core_clk);
    core_rst = 1;
    client_frame_send(SOF_N3, EOF_N, 7, 0, -1, 0);
    wait_ns(100);
    @(posedge core_clk) core_rst <= 0;
    wait_client_idle();
    wait (dut.accept_rx);
    client_frame_send(SOF_I3, EOF_N, 6);
    wait_client_idle();
    wait_ns(3000);
    check(cw_mismatch == 0 && cw_expected.size() == 0, "two core resets in quick succession pass nothing stale");

    // a clock loss longer than R_T_TOV takes the link through NOS and back
    init_before = init_pulses;
    nos_seen = 0;
    rx_clk_run = 0;
    wait_ns(300);
    rx_rst = 1;
    @(posedge core_clk) rx_clk_lost <= 1;
    wait_ns(RT_TOV * 10 + 10000);
    check(nos_seen > 0 && link_state == 4, "loss of sync past R_T_TOV sends NOS");
    rx_clk_run = 1;
    wait_ns(2000);
    @(posedge core_clk) rx_clk_lost <= 0;
    repeat (2) @(posedge rx_clk);
    rx_rst <= 0;
    wait_active(100000, ok);
    check(ok && init_pulses == init_before + 1, "link returns to Active after a long clock loss");

    // credit stall longer than E_D_TOV starts a Link Reset from our side
    init_before = init_pulses;
    lr_before = lr_seen;
    client_hold_rrdy = 1;
    client_bb_credit = 1;
    for (int i = 0; i < 3; i++) egress_frame(SOF_N3, EOF_N, 5);
    wait_ns(ED_TOV * 10 + 30000);
    client_hold_rrdy = 0;
    wait_active(100000, ok);
    wait_ns(20000);
    check(ok && lr_seen > lr_before && init_pulses > init_before && tx_expected.size() == 0,
          "credit stall past E_D_TOV ends in Link Reset and frames resume");
    client_bb_credit = 6;

    // frames waiting through a client Link Reset start only once it is Active
    lr_allow = 0;
    init_before = init_pulses;
    frames_before = tx_frames_ok;
    not_active_before = not_active_sofs;
    client_enter(C_LR1);
    wait_ns(20000);
    for (int i = 0; i < 3; i++) egress_frame(SOF_N3, EOF_N, 30);
    wait_ns(20000);
    held_back = tx_frames_ok == frames_before;
    lr_allow = 1;
    wait_active(100000, ok);
    wait_ns(30000);
    check(ok && held_back && init_pulses == init_before + 1 && tx_frames_ok == frames_before + 3
          && tx_expected.size() == 0 && not_active_sofs == not_active_before,
          "frames held through a Link Reset start only after the client is Active");

    // no frame starts while the receiver has lost sync
    frames_before = tx_frames_ok;
    rx_los = 1;
    wait_ns(300);
    for (int i = 0; i < 2; i++) egress_frame(SOF_N3, EOF_N, 12);
    wait_ns(3000);
    held_back = tx_frames_ok == frames_before;
    rx_los = 0;
    wait_ns(20000);
    check(held_back && tx_frames_ok == frames_before + 2 && tx_expected.size() == 0,
          "frames wait while the receiver is out of sync and go once it is back on Idles");

    // The receive clock stops and the client comes back in OL1, as a client
    // whose clock stopped does. Nothing may start toward it meanwhile.
    init_before = init_pulses;
    frames_before = tx_frames_ok;
    not_active_before = not_active_sofs;
    rx_clk_run = 0;
    wait_ns(300);
    rx_rst = 1;
    @(posedge core_clk) rx_clk_lost <= 1;
    wait_ns(200);
    for (int i = 0; i < 3; i++) egress_frame(SOF_N3, EOF_N, 30);
    wait_ns(5000);
    held_back = tx_frames_ok == frames_before;
    client_enter(C_OL1);
    rx_clk_run = 1;
    wait_ns(2000);
    @(posedge core_clk) rx_clk_lost <= 0;
    repeat (2) @(posedge rx_clk);
    rx_rst <= 0;
    wait_active(100000, ok);
    wait_ns(30000);
    check(ok && held_back && init_pulses == init_before + 1 && tx_frames_ok == frames_before + 3
          && tx_expected.size() == 0 && not_active_sofs == not_active_before,
          "client back in OL1 after a clock stop: frames only after link initialization");

    // A Link Reset asked for by the proxy waits for lr_allow. The request is
    // dropped when the link leaves Active, as the proxy drops it.
    lr_allow = 0;
    init_before = init_pulses;
    lr_before = lr_seen;
    frames_before = tx_frames_ok;
    not_active_before = not_active_sofs;
    lr_request = 1;
    egress_frame(SOF_N3, EOF_N, 40);
    wait_ns(5000);
    held_back = lr_seen == lr_before && link_active;
    lr_allow = 1;
    for (int t = 0; t < 200 && link_active; t++) wait_ns(100);
    lr_request = 0;
    wait_active(100000, ok);
    wait_ns(20000);
    check(ok && held_back && lr_seen > lr_before && init_pulses == init_before + 1
          && tx_frames_ok == frames_before + 1 && tx_expected.size() == 0
          && not_active_sofs == not_active_before,
          "lr_request runs one Link Reset once lr_allow is high");

    // A request just after a largest frame has started toward the client
    // waits for its EOF, and the Link Reset must still end within 22 us.
    init_before = init_pulses;
    frames_before = tx_frames_ok;
    egress_frame(SOF_N3, EOF_N, 528);
    while (!client_in_frame) @(posedge tx_clk);
    request_at = $time;
    lr_request = 1;
    for (int t = 0; t < 300 && link_active; t++) wait_ns(100);
    lr_request = 0;
    while (init_pulses == init_before && $time - request_at < 64'd30_000_000) @(posedge core_clk);
    $display("Link Reset behind a 535-word frame: link_init_done %0d ns after lr_request",
             ($time - request_at) / 1000);
    check(init_pulses == init_before + 1 && $time - request_at < 64'd22_000_000
          && tx_frames_ok == frames_before + 1, "Link Reset behind a largest frame ends within 22 us");

    check(stray_words == 0, "no data words outside frames at the client");
    check(late_inits == 0, "link_init_done never more than a cycle after link_active rises");
    check(not_active_sofs == 0, "no frame started toward a client that is not Active");
    check(gap_errors == 0, "at least six primitive signals before every SOF");
    check(cw_mismatch == 0 && cw_expected.size() == 0, "core word stream matches throughout");
    $display("core counted %0d frames delivered, %0d cut and %0d lost; the client took %0d whole, %0d cut by a reset",
             delivered_pulses, cut_pulses, lost_pulses, tx_frames_ok, frames_dropped_by_reset);
    check(delivered_pulses == tx_frames_ok && cut_pulses == cut_copies && lost_pulses == frames_dropped_by_reset,
          "core counts each frame delivered, cut, and lost to a transmit reset, once");
    $display("login credit: %0d login frames delivered, taken at most %0.0f ns after the client saw the EOF, %0d errors",
             login_deliveries, login_lag_max / 1000.0, login_errors);
    check(login_errors == 0 && login_credit == 4'd1,
          "login credit changes only after a login frame's EOF has left and is kept through every later reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin : watchdog
    #20ms;
    $display("FAIL watchdog timeout");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
