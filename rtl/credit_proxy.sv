// R_RDY grants for one client against its free quota, and login snooping
//
// held counts the frames the client may still send without another R_RDY, and
// life is the credit that the client was given for this link life: both load
// the credit of the latest login frame delivered to the client when the link
// comes up. held drops at
// each SOF and rises at each grant, and a grant is made only while held is
// below life, the client's free pages back one more largest frame than it
// holds, and the frames it could leave queued behind a full far egress still
// let a Link Reset complete.
// The grant rules work on a copy of their inputs registered one cycle earlier,
// because the inputs come from units spread across the die. A link that is
// Active but was never seen to initialize (after a core reset or a loss of
// sync) gets no grant, so lr_request asks the port for a Link Reset. The word
// stream from the client is watched for login frames, whose BB_Credit is kept
// for the transmitter.
module credit_proxy
  import ilish_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ptr_rst,

  input  logic        cw_valid,
  input  logic        cw_ready,
  input  logic [1:0]  cw_kind,
  // bits [23:16] hold nothing the snoop needs in any word it reads
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cw_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        link_active,
  input  logic        link_init_done,
  input  logic [8:0]  quota_free,
  input  logic [7:0]  unsent_frames,
  input  logic [1:0]  remote_fit,
  input  logic        line_up,
  input  logic [3:0]  login_credit,

  output logic [7:0]  grant_count,
  output logic        lr_allow,
  output logic        lr_request,
  output logic [7:0]  client_bb_credit,
  output logic [3:0]  held_credit,
  output logic [15:0] violation_count
);

  localparam logic [7:0] RCTL_ELS_REQUEST = 8'h22;
  localparam logic [7:0] RCTL_ELS_REPLY   = 8'h23;
  localparam logic [7:0] ELS_LS_ACC = 8'h02;
  localparam logic [7:0] ELS_PLOGI  = 8'h03;
  localparam logic [7:0] ELS_FLOGI  = 8'h04;
  localparam logic [7:0] ELS_PDISC  = 8'h50;
  localparam logic [7:0] ELS_FDISC  = 8'h51;

  // times 34 as a shift and an add
  function automatic logic [9:0] times34(input logic [4:0] count);
    return {count, 5'b0} + {4'b0, count, 1'b0};
  endfunction

  logic take;
  logic [3:0] held;
  logic [3:0] life;
  logic grant;

  assign take = cw_valid && cw_ready;

  // input registers
  // SOF is delayed with the other inputs to keep its order against
  // link_init_done and against the quota that frame_buffer lowers after it.
  logic       sof_q;
  logic       active_q;
  logic       init_done_q;
  logic       line_up_q;
  logic [3:0] login_q;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sof_q        <= 1'b0;
      active_q     <= 1'b0;
      init_done_q  <= 1'b0;
      line_up_q    <= 1'b0;
      login_q      <= '0;
    end else begin
      sof_q        <= take && cw_kind == CW_SOF;
      active_q     <= link_active;
      init_done_q  <= link_init_done;
      line_up_q    <= line_up;
      login_q      <= login_credit;
    end
  end

  // A login with more credit during a life raises life and held by the same
  // step. The compares below were formed for the old held, so no grant is
  // made in that cycle or the next (held_jumped).
  logic initialized;
  logic rise;
  logic held_jumped;

  assign rise = initialized && !init_done_q && login_q > life;

  // quota compare
  // quota_free is compared at once against every value held can take at the
  // next edge, and the registered step of held picks the result. This gives
  // the same answer as comparing a registered quota_free with held, but keeps
  // the carry chains out of the held/grant loop.
  logic quota_ok_less;
  logic quota_ok_same;
  logic quota_ok_more;
  logic quota_ok_load;
  logic held_fell;
  logic held_rose;
  logic held_loaded;
  logic quota_ok;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      quota_ok_less <= 1'b0;
      quota_ok_same <= 1'b0;
      quota_ok_more <= 1'b0;
      quota_ok_load <= 1'b0;
    end else begin
      quota_ok_less <= {1'b0, quota_free} >= times34(5'(held));
      quota_ok_same <= {1'b0, quota_free} >= times34(5'(held) + 5'd1);
      quota_ok_more <= {1'b0, quota_free} >= times34(5'(held) + 5'd2);
      quota_ok_load <= {1'b0, quota_free} >= times34(5'(login_q) + 5'd1);
    end
  end

  assign quota_ok = held_loaded ? quota_ok_load
                  : held_rose   ? quota_ok_more
                  : held_fell   ? quota_ok_less
                  :               quota_ok_same;

  // frame compare
  // held + unsent + 1 <= (9 - life) + fit, worked out a cycle ahead for
  // every next held in the same way as the quota compare. life changes only
  // at a load, which has a compare of its own, or at a rise.
  function automatic logic frames_ok(input logic [4:0] held_after, input logic [7:0] unsent,
                                     input logic [3:0] credit, input logic [1:0] fit);
    return 10'(held_after) + 10'(unsent) + 10'(credit) + 10'd1 <= 10'(QUOTA_FRAMES) + 10'(fit);
  endfunction

  logic frames_ok_less;
  logic frames_ok_same;
  logic frames_ok_more;
  logic frames_ok_load;
  logic frames_ok_now;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      frames_ok_less <= 1'b0;
      frames_ok_same <= 1'b0;
      frames_ok_more <= 1'b0;
      frames_ok_load <= 1'b0;
    end else begin
      frames_ok_less <= frames_ok(5'(held) - 5'd1, unsent_frames, life, remote_fit);
      frames_ok_same <= frames_ok(5'(held), unsent_frames, life, remote_fit);
      frames_ok_more <= frames_ok(5'(held) + 5'd1, unsent_frames, life, remote_fit);
      frames_ok_load <= frames_ok(5'(login_q), unsent_frames, login_q, remote_fit);
    end
  end

  assign frames_ok_now = held_loaded ? frames_ok_load
                       : held_rose   ? frames_ok_more
                       : held_fell   ? frames_ok_less
                       :               frames_ok_same;

  // grants
  // The grant count crosses to the transmit clock as a cumulative Gray count,
  // so only the power-on reset clears it.
  // held is known only after a link initialization seen since the last core
  // reset, and link_active can rise a cycle before link_init_done arrives
  logic active_before;

  assign grant = !core_rst && !init_done_q && initialized && line_up_q && active_q
                 && !rise && !held_jumped && held < life && quota_ok && frames_ok_now;

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst)    grant_count <= '0;
    else if (grant) grant_count <= grant_count + 8'd1;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      held            <= '0;
      life            <= '0;
      held_fell       <= 1'b0;
      held_rose       <= 1'b0;
      held_loaded     <= 1'b0;
      held_jumped     <= 1'b0;
      violation_count <= '0;
      lr_allow        <= 1'b0;
      lr_request      <= 1'b0;
      initialized     <= 1'b0;
      active_before   <= 1'b0;
    end else begin
      if (init_done_q)    initialized <= 1'b1;
      else if (!active_q) initialized <= 1'b0;

      // Active for two cycles in a row with no link_init_done, so this is not
      // the cycle the port lets link_active run ahead of it
      active_before <= active_q;
      lr_request    <= active_q && active_before && !initialized && !init_done_q;

      // SOFs sent on credit from before a core reset or a loss of sync are not
      // the client's fault, so they are counted only once initialized
      if (init_done_q) begin
        held <= login_q;
        life <= login_q;
      end else if (rise) begin
        if (sof_q && held == 4'd0) violation_count <= violation_count + 16'd1;
        held <= held - 4'(sof_q && held != 4'd0) + (login_q - life);
        life <= login_q;
      end else if (sof_q && held == 4'd0) begin
        if (initialized) violation_count <= violation_count + 16'd1;
        if (grant) held <= 4'd1;
      end else if (sof_q && !grant) begin
        held <= held - 4'd1;
      end else if (grant && !sof_q) begin
        held <= held + 4'd1;
      end

      // step of held, which picks the quota compare
      held_loaded <= init_done_q;
      held_fell   <= !init_done_q && sof_q && held != 4'd0 && !grant;
      held_rose   <= !init_done_q && grant && !(sof_q && held != 4'd0);
      held_jumped <= rise;

      // recovery gate, outside the grant loop, on the raw inputs
      lr_allow <= line_up && {1'b0, quota_free} >= times34({1'b0, login_credit});
    end
  end

  assign held_credit = held;

  // login snooping
  logic [5:0]  word_index;
  logic        in_frame;
  logic [7:0]  r_ctl;
  logic [7:0]  command;
  logic [15:0] bb_credit;
  logic        login_request;
  logic        login_reply;
  logic        ended_good;

  // word_index counts header, payload and CRC words
  assign login_request = r_ctl == RCTL_ELS_REQUEST && word_index >= 6'd9
                         && (command == ELS_FLOGI || command == ELS_PLOGI
                             || command == ELS_FDISC || command == ELS_PDISC);
  assign login_reply   = r_ctl == RCTL_ELS_REPLY && command == ELS_LS_ACC && word_index >= 6'd36;
  assign ended_good    = cw_data[5:4] == ST_GOOD && cw_data[2:0] != EOF_A;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      word_index <= '0;
      in_frame   <= 1'b0;
      r_ctl      <= '0;
      command    <= '0;
      bb_credit  <= '0;
    end else if (take) begin
      unique case (cw_kind)
        CW_SOF: begin
          in_frame   <= 1'b1;
          word_index <= '0;
        end
        CW_DATA: begin
          if (word_index != 6'd63) word_index <= word_index + 6'd1;
          if (word_index == 6'd0) r_ctl     <= cw_data[31:24];
          if (word_index == 6'd6) command   <= cw_data[31:24];
          if (word_index == 6'd7) bb_credit <= cw_data[15:0];
        end
        CW_EOF:   in_frame <= 1'b0;
        CW_ABORT: in_frame <= 1'b0;
      endcase
    end
  end

  // The client's login outlives a core reset and the Link Reset after it, so
  // its BB_Credit is cleared only at power-on.
  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst)
      client_bb_credit <= 8'd1;
    else if (take && cw_kind == CW_EOF && in_frame && ended_good
             && (login_request || login_reply))
      client_bb_credit <= bb_credit[15:8] != 8'd0 ? 8'hff : bb_credit[7:0];
  end

endmodule
