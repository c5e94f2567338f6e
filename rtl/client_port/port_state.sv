// FC-FS port state machine of one client link
//
// The state follows the primitive sequence being received and picks the
// ordered set to send between frames. Link recovery toward the client only
// completes through an LRR that we send, and we send it, or answer OLS with LR,
// only while lr_allow is high. Until then we keep sending OLS, which holds a
// standard client in OL2 sending LR. The proxy asks for a Link Reset with
// lr_request when it finds the link Active without having seen it initialize.
module port_state
  import fc_pkg::*;
#(
  parameter int RT_TOV_CYCLES = 10_625_000
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       synced,
  input  logic [2:0] sequence_level,
  input  logic       lr_allow,
  input  logic       lr_request,
  input  logic       credit_timeout,
  input  logic       sent_lr,
  input  logic       sent_lrr,

  output logic [2:0] send_set,
  output logic       active,
  output logic       entering_active,
  output logic [2:0] link_state
);

  typedef enum logic [3:0] {
    AC  = 4'd0,
    LR1 = 4'd1,
    LR2 = 4'd2,
    LR3 = 4'd3,
    LF1 = 4'd4,
    LF2 = 4'd5,
    OL1 = 4'd6,
    OL2 = 4'd7,
    OL3 = 4'd8
  } state_e;

  localparam int TIMER_BITS = $clog2(RT_TOV_CYCLES + 1);

  state_e                state;
  state_e                state_next;
  logic [TIMER_BITS-1:0] timer;
  logic                  timed_out;
  logic                  timer_running;
  logic                  lr_sent_here;
  logic                  lrr_sent_here;

  // Loss of sync for R_T_TOV ends in NOS, and so does a Link Reset that gets no
  // answer for as long. timed_out is registered from the count one below the
  // limit, which keeps the wide compare out of the state and timer loop.
  assign timer_running = !synced || state == LR1;

  always_comb begin
    state_next = state;
    case (state)
      AC: begin
        case (sequence_level)
          SEQ_LR:  state_next = LR2;
          SEQ_LRR: state_next = LR3;
          SEQ_OLS: state_next = OL2;
          SEQ_NOS: state_next = LF1;
          default: if ((credit_timeout || lr_request) && lr_allow) state_next = LR1;
        endcase
        if (timed_out) state_next = LF2;
      end
      LR1: begin
        case (sequence_level)
          SEQ_LR:  state_next = LR2;
          SEQ_LRR: state_next = LR3;
          SEQ_OLS: state_next = OL2;
          SEQ_NOS: state_next = LF1;
          default: ;
        endcase
        if (timed_out) state_next = LF2;
      end
      LR2: begin
        case (sequence_level)
          SEQ_IDLE: if (lrr_sent_here) state_next = AC;
          SEQ_OLS:  state_next = OL2;
          SEQ_NOS:  state_next = LF1;
          default: ;
        endcase
        if (timed_out) state_next = LF2;
      end
      LR3: begin
        case (sequence_level)
          SEQ_IDLE: state_next = AC;
          SEQ_LR:   state_next = LR2;
          SEQ_OLS:  state_next = OL2;
          SEQ_NOS:  state_next = LF1;
          default: ;
        endcase
        if (timed_out) state_next = LF2;
      end
      LF1: begin
        case (sequence_level)
          SEQ_OLS: state_next = OL2;
          SEQ_LR:  state_next = LR2;
          default: ;
        endcase
        if (timed_out) state_next = LF2;
      end
      LF2: begin
        case (sequence_level)
          SEQ_OLS: state_next = OL2;
          SEQ_NOS: state_next = LF1;
          SEQ_LR:  state_next = LR2;
          default: ;
        endcase
      end
      OL1: begin
        case (sequence_level)
          SEQ_OLS: state_next = OL2;
          SEQ_LR:  state_next = LR2;
          SEQ_NOS: state_next = LF1;
          default: ;
        endcase
        if (timed_out) state_next = OL3;
      end
      OL2: begin
        case (sequence_level)
          SEQ_LR:  state_next = LR2;
          SEQ_LRR: if (lr_sent_here && lr_allow) state_next = LR3;
          SEQ_NOS: state_next = LF1;
          default: ;
        endcase
        if (timed_out) state_next = LF2;
      end
      OL3: begin
        case (sequence_level)
          SEQ_OLS: state_next = OL2;
          SEQ_NOS: state_next = LF1;
          SEQ_LR:  state_next = LR2;
          default: ;
        endcase
      end
      default: state_next = OL1;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= OL1;
      timer           <= '0;
      timed_out       <= 1'b0;
      lr_sent_here    <= 1'b0;
      lrr_sent_here   <= 1'b0;
      entering_active <= 1'b0;
    end else begin
      state           <= state_next;
      entering_active <= state_next == AC && state != AC;
      if (state_next != state || !timer_running || timed_out) begin
        timer     <= '0;
        timed_out <= 1'b0;
      end else begin
        timer     <= timer + 1'b1;
        timed_out <= timer == TIMER_BITS'(RT_TOV_CYCLES - 1);
      end
      if (state_next != state) begin
        lr_sent_here  <= 1'b0;
        lrr_sent_here <= 1'b0;
      end else begin
        if (sent_lr)  lr_sent_here  <= 1'b1;
        if (sent_lrr) lrr_sent_here <= 1'b1;
      end
    end
  end

  // ordered set between frames
  always_comb begin
    case (state)
      AC, LR3:  send_set = SEQ_IDLE;
      LR1:      send_set = SEQ_LR;
      LR2:      send_set = lr_allow ? SEQ_LRR : SEQ_OLS;
      LF2, OL3: send_set = SEQ_NOS;
      OL2:      send_set = lr_allow ? SEQ_LR : SEQ_OLS;
      default:  send_set = SEQ_OLS;
    endcase
  end

  assign active = state == AC;

  always_comb begin
    if (!synced) link_state = 3'd4;
    else begin
      case (state)
        AC:                link_state = 3'd0;
        LR1, LR2, LR3:     link_state = 3'd1;
        LF1, LF2:          link_state = 3'd2;
        default:           link_state = 3'd3;
      endcase
    end
  end

endmodule
