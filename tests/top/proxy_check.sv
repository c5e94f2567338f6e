// Compares one credit proxy with the C++ model cycle by cycle
//
// The model is stepped at every core clock edge with the inputs seen before
// the edge. Its result is what the proxy registers at that edge, so it is
// compared with the proxy's outputs at the next edge.
module proxy_check #(
  parameter int IMAGE = 0,
  parameter int CLIENT = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       link_init_done,
  input logic       sof,
  input logic       link_active,
  input logic       line_up,
  input logic [8:0] quota_free,
  input logic [3:0] login_credit,
  input logic [7:0] unsent_frames,
  input logic [1:0] remote_fit,
  input logic [7:0] grant_count,
  input logic [3:0] held,
  input logic       lr_allow
);
  import tb_model_pkg::*;
  import tb_top_pkg::*;

  int expected;
  bit have_expected = 0;
  int mismatches = 0;
  int steps = 0;
  bit stopped = 0;
  logic [7:0] count_base = '0;

  // +proxy_trace=N prints the inputs and outputs of proxy N (image * 8 + client)
  bit trace = 0;
  initial begin
    int which;
    if ($value$plusargs("proxy_trace=%d", which))
      trace = which == IMAGE * 8 + CLIENT;
  end

  // nothing is compared before the core reset has been seen high
  bit armed = 0;

  always @(posedge clk or posedge rst) begin
    if (trace && !rst && (link_init_done || sof || steps % 1024 == 0 || 8'(grant_count - count_base) != expected[15:8]))
      $display("[%0t] proxy %0d.%0d init %0b sof %0b active %0b line_up %0b quota %0d login %0d unsent %0d fit %0d | rtl count %0d held %0d lr %0b | model %0d %0d %0b",
               $time, IMAGE, CLIENT, link_init_done, sof, link_active, line_up, quota_free, login_credit,
               unsent_frames, remote_fit,
               grant_count, held, lr_allow, expected[15:8], expected[7:4], expected[2]);
    if (rst) begin
      // grant_count is a cumulative crossing counter that only the power-on
      // reset clears, so the model's count is compared from where it stands
      ilish_proxy_reset(IMAGE, CLIENT);
      armed = 1;
      count_base = grant_count;
      have_expected = 0;
      stopped = 0;
    end else if (armed) begin
      if (have_expected
          && (8'(grant_count - count_base) !== expected[15:8] || held !== expected[7:4]
              || lr_allow !== expected[2])) begin
        // The model cannot be loaded with the proxy's state, so the first
        // mismatch ends the comparison until the next core reset.
        mismatches++;
        fail($sformatf("%s proxy %0d differs from the model after %0d cycles: grant_count %0d held %0d lr_allow %0b, model %0d %0d %0b",
                       IMAGE == 0 ? "east" : "west", CLIENT, steps, 8'(grant_count - count_base), held, lr_allow,
                       expected[15:8], expected[7:4], expected[2]));
        have_expected = 0;
        stopped = 1;
      end else if (!stopped) begin
        expected = ilish_proxy_step(IMAGE, CLIENT, link_init_done, sof, link_active, line_up,
                                    plant == "proxy" && IMAGE == 1 && CLIENT == 2 && quota_free > 200
                                      ? int'(quota_free) - 200 : int'(quota_free),
                                    int'(login_credit), int'(unsent_frames), int'(remote_fit));
        have_expected = 1;
        steps++;
      end
    end
  end
endmodule
