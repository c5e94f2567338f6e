// Deficit round robin over cells against the far egress credit
//
// A decision is made every four core cycles in three registered stages. The
// first stage samples the cell offers and forms each client's remote credit
// from its sent-row count and the far freed-row count, the second forms the
// eligibility vector and every client's candidate deficit values, and the third
// picks the client and updates cur and the deficits. The fourth cycle carries
// the grant to frame_buffer and into the sent-row counts, so the next sample
// already reflects it and no client needs masking. Deficits count 4-byte
// words, while credit and the sent counts count the rows a cell takes in the
// far egress.
module scheduler (
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   ptr_rst,

  input  logic [7:0]             cell_avail,
  input  logic [7:0][5:0]        cell_words,
  input  logic [7:0]             client_enable,
  input  logic                   line_up,
  input  logic                   tx_space_ok,
  input  logic [7:0][7:0]        weight,
  input  logic [7:0][9:0]        freed_rows,

  input  logic                   rebase_valid,
  input  logic [2:0]             rebase_client,
  input  logic [9:0]             rebase_rows,

  output logic                   grant_valid,
  output logic [2:0]             grant_client,
  output logic [9:0]             grant_rows_after,

  output logic [7:0][9:0]        remote_credit,
  output logic [7:0][1:0]        remote_fit,
  output logic [7:0][9:0]        sent_rows,

  output logic                   decision_valid,
  output logic [7:0]             decision_avail,
  output logic [7:0][5:0]        decision_words,
  output logic [7:0][9:0]        decision_freed,
  output logic [7:0][9:0]        decision_credit,
  output logic [7:0]             decision_enable,
  output logic                   decision_line_up,
  output logic                   decision_space_ok,
  output logic [7:0][7:0]        decision_weight,
  output logic                   decision_grant,
  output logic [2:0]             decision_client
);

  localparam logic signed [15:0] DEFICIT_MAX = 16'sh7fff;
  localparam logic signed [15:0] DEFICIT_MIN = -16'sh8000;
  // far egress rows of a largest frame
  localparam int FRAME_ROWS = 134;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) return value[15:0];
    return value[17] ? DEFICIT_MIN : DEFICIT_MAX;
  endfunction

  // phase of the decision cycle
  logic [1:0] phase;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) phase <= '0;
    else          phase <= phase + 2'd1;
  end

  // state
  logic [2:0]               cur;
  logic signed [15:0]       deficit [8];
  logic [7:0][9:0]          sent;

  // stage 1: sample
  logic [7:0]               avail_s;
  logic [7:0][5:0]          words_s;
  logic [7:0][4:0]          rows_s;
  logic [7:0][9:0]          freed_s;
  logic [7:0][9:0]          credit_s;
  logic [7:0]               enable_s;
  logic                     line_up_s;
  logic                     space_s;
  logic [7:0][7:0]          weight_s;
  logic signed [17:0]       quantum_s [8];
  logic signed [17:0]       quantum_less_words_s [8];
  logic [7:0][9:0]          credit_now;
  logic [7:0][9:0]          freed_q;

  // The freed counts are registered on entry, because link_control keeps
  // moving them and its flops can be placed far from the credit arithmetic.
  // A count one cycle late only understates credit.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) freed_q <= '0;
    else          freed_q <= freed_rows;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [9:0] outstanding;
      outstanding = sent[i] - freed_q[i];
      if (outstanding > 10'd512) credit_now[i] = '0;
      else                       credit_now[i] = 10'd512 - outstanding;
    end
  end

  // Largest frames that each client's credit holds, for the proxies. It is
  // taken from the credit of every cycle, so a grant shows in it one cycle
  // after it reaches the sent count, as frame_buffer shows the frame sent.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) remote_fit <= '0;
    else
      for (int i = 0; i < 8; i++)
        remote_fit[i] <= credit_now[i] >= 10'(3 * FRAME_ROWS) ? 2'd3
                       : credit_now[i] >= 10'(2 * FRAME_ROWS) ? 2'd2
                       : credit_now[i] >= 10'(FRAME_ROWS)     ? 2'd1
                       :                                        2'd0;
  end

  logic signed [17:0]       quantum_now [8];

  always_comb
    for (int i = 0; i < 8; i++)
      quantum_now[i] = 18'({weight[i] == 8'd0 ? 8'd1 : weight[i], 4'b0000});

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      avail_s   <= '0;
      words_s   <= '0;
      rows_s    <= '0;
      freed_s   <= '0;
      credit_s  <= '0;
      enable_s  <= '0;
      line_up_s <= 1'b0;
      space_s   <= 1'b0;
      weight_s  <= '0;
      for (int i = 0; i < 8; i++) begin
        quantum_s[i] <= '0;
        quantum_less_words_s[i] <= '0;
      end
    end else if (phase == 2'd0) begin
      avail_s   <= cell_avail;
      words_s   <= cell_words;
      freed_s   <= freed_q;
      credit_s  <= credit_now;
      enable_s  <= client_enable;
      line_up_s <= line_up;
      space_s   <= tx_space_ok;
      weight_s  <= weight;
      for (int i = 0; i < 8; i++) begin
        rows_s[i]    <= 5'((7'(cell_words[i]) + 7'd3) >> 2);
        quantum_s[i] <= quantum_now[i];
        quantum_less_words_s[i] <= quantum_now[i] - 18'(cell_words[i]);
      end
    end
  end

  // stage 2: eligibility and candidate deficits
  // A new turn starts from the quantum plus any debt and drops a positive
  // deficit left by a turn that credit cut short, so no deficit climbs to the
  // limit. The sum is then at most 4,080 and never saturates, which lets
  // d - words come from the exact sum beside d, off the compare path.
  logic [7:0]               cur_onehot;
  logic [7:0]               eligible;
  logic [7:0]               turn_grant;
  logic signed [15:0]       turn_deficit [8];
  logic signed [15:0]       turn_after [8];
  logic [7:0][7:0]          ahead;          // ahead[i][j]: j comes after cur and before i
  logic                     cur_positive;
  logic signed [15:0]       cur_after;
  logic signed [17:0]       d_exact [8];
  logic signed [15:0]       d [8];
  logic signed [17:0]       after_exact [8];
  logic signed [15:0]       debt [8];
  logic [7:0][7:0]          ahead_now;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      debt[i] = deficit[i][15] ? deficit[i] : 16'sd0;
      d_exact[i] = 18'(debt[i]) + quantum_s[i];
      d[i] = saturate(d_exact[i]);
      after_exact[i] = 18'(debt[i]) + quantum_less_words_s[i];
    end

    for (int i = 0; i < 8; i++) begin
      logic       reached;
      logic [7:0] row;
      reached = 1'b0;
      row = '0;
      for (int step = 1; step < 8; step++) begin
        logic [2:0] j;
        j = 3'(i - step);
        if (j == cur) reached = 1'b1;
        row[j] = !reached;
      end
      ahead_now[i] = row;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      eligible     <= '0;
      turn_grant   <= '0;
      for (int i = 0; i < 8; i++) begin
        turn_deficit[i] <= '0;
        turn_after[i]   <= '0;
      end
      ahead        <= '0;
      cur_positive <= 1'b0;
      cur_after    <= '0;
    end else if (phase == 2'd1) begin
      for (int i = 0; i < 8; i++) begin
        eligible[i]     <= avail_s[i] && 10'(rows_s[i]) <= credit_s[i] && enable_s[i]
                           && line_up_s && space_s;
        turn_deficit[i] <= d[i];
        turn_grant[i]   <= d[i] > 16'sd0;
        turn_after[i]   <= saturate(after_exact[i]);
      end
      ahead <= ahead_now;

      cur_positive <= deficit[cur] > 16'sd0;
      cur_after    <= saturate(18'(deficit[cur]) - 18'(words_s[cur]));
    end
  end

  // stage 3: pick
  logic       keep_cur;
  logic [7:0] next_onehot;
  logic       found;
  logic [2:0] next_client;
  logic [7:0] granted;

  always_comb begin
    // the first eligible client after cur, cur itself last
    for (int i = 0; i < 8; i++)
      next_onehot[i] = eligible[i] && !(|(eligible & ahead[i]));
    found = |eligible;
    next_client = '0;
    for (int i = 0; i < 8; i++)
      if (next_onehot[i]) next_client = next_client | 3'(i);

    keep_cur = |(eligible & cur_onehot) && cur_positive;
    granted = keep_cur ? cur_onehot : next_onehot & turn_grant;
  end

  // stage 3: update
  logic [7:0][9:0] sent_base;
  logic [7:0][9:0] sent_next;
  logic [9:0]      rows_after;

  always_comb begin
    rows_after = '0;
    for (int i = 0; i < 8; i++) begin
      sent_base[i] = (rebase_valid && rebase_client == 3'(i)) ? rebase_rows : sent[i];
      sent_next[i] = sent_base[i] + 10'(rows_s[i]);
      rows_after = rows_after | (granted[i] ? sent_next[i] : 10'd0);
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cur              <= '0;
      cur_onehot       <= 8'd1;
      for (int i = 0; i < 8; i++) deficit[i] <= '0;
      grant_valid      <= 1'b0;
      grant_client     <= '0;
      grant_rows_after <= '0;
    end else begin
      grant_valid <= 1'b0;

      if (phase == 2'd2) begin
        for (int i = 0; i < 8; i++) begin
          if (keep_cur) begin
            if (cur_onehot[i]) deficit[i] <= cur_after;
          end else if (next_onehot[i]) begin
            deficit[i] <= turn_grant[i] ? turn_after[i] : turn_deficit[i];
          end else if (cur_onehot[i] && !avail_s[i]) begin
            deficit[i] <= '0;
          end
        end
        if (!keep_cur && found) begin
          cur        <= next_client;
          cur_onehot <= next_onehot;
        end

        grant_valid      <= |granted;
        grant_client     <= keep_cur ? cur : next_client;
        grant_rows_after <= rows_after;
      end
    end
  end

  // The sent-row counts run from power-on, like line_tx's row tracking and
  // the far receiver that follows it, so a core reset leaves them alone. A
  // grant is counted at the edge that hands it to frame_buffer, because a
  // core reset that clears grant_valid before then must drop its rows too.
  // Grants that frame_buffer has taken and the reset drops stay counted, and
  // line_tx brings its tracking up to these counts while the client is fresh.
  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) sent <= '0;
    else
      for (int i = 0; i < 8; i++)
        sent[i] <= grant_valid && grant_client == 3'(i) ? grant_rows_after : sent_base[i];
  end

  // trace
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) decision_valid <= 1'b0;
    else          decision_valid <= phase == 2'd2;
  end

  assign remote_credit     = credit_s;
  assign sent_rows         = sent;
  assign decision_avail    = avail_s;
  assign decision_words    = words_s;
  assign decision_freed    = freed_s;
  assign decision_credit   = credit_s;
  assign decision_enable   = enable_s;
  assign decision_line_up  = line_up_s;
  assign decision_space_ok = space_s;
  assign decision_weight   = weight_s;
  assign decision_grant    = grant_valid;
  assign decision_client   = cur;

endmodule
