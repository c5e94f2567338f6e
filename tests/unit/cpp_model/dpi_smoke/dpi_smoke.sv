// DPI smoke test of the scheduler and credit proxy model
module dpi_smoke;
  `include "ilish_dpi.svh"

  int passed = 0;
  int failed = 0;

  task automatic check(string name, int got, int expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got 0x%0h, expected 0x%0h", name, got, expected);
    end
  endtask

  function automatic int sched_result(int client, int words, int rows_after, int cur);
    return 1 | (client << 1) | (words << 4) | (rows_after << 10) | (cur << 20);
  endfunction

  logic [7:0][5:0] words;
  logic [7:0][9:0] freed;
  logic [7:0][7:0] weight;
  int result;

  initial begin
    // first grant after reset goes to client 1
    ilish_sched_reset(0);
    words = '{default: 6'd32};
    freed = '0;
    weight = '{default: 8'd1};
    result = ilish_sched_decide(0, 8'hff, 8'hff, 1, 1, words, freed, weight);
    check("first grant", result, sched_result(1, 32, 8, 1));
    check("deficit after first grant", ilish_sched_deficit(0, 1), -16);

    // packing of words, weight and freed
    ilish_sched_reset(0);
    words = '{6'd32, 6'd31, 6'd25, 6'd21, 6'd17, 6'd11, 6'd5, 6'd1};
    weight = '{8'd9, 8'd8, 8'd3, 8'd6, 8'd5, 8'd7, 8'd0, 8'd0};
    result = ilish_sched_decide(0, 8'b0010_0000, 8'hff, 1, 1, words, freed, weight);
    check("client 5 by packing", result, sched_result(5, 25, 7, 5));
    check("client 5 deficit", ilish_sched_deficit(0, 5), 48 - 25);
    check("client 5 sent", ilish_sched_sent(0, 5), 7);

    // no grant leaves cur in [22:20] and nothing below
    result = ilish_sched_decide(0, 8'b0000_0000, 8'hff, 1, 1, words, freed, weight);
    check("no grant keeps cur", result, 5 << 20);

    // credit 7 then 8 for a 29-word cell, with sent wrapping past 1,023
    ilish_sched_reset(0);
    ilish_sched_rebase(0, 3, 1020);
    words[3] = 6'd29;
    freed[3] = 10'd515;
    result = ilish_sched_decide(0, 8'b0000_1000, 8'hff, 1, 1, words, freed, weight);
    check("client 3 short of credit", result & 1, 0);
    freed[3] = 10'd516;
    result = ilish_sched_decide(0, 8'b0000_1000, 8'hff, 1, 1, words, freed, weight);
    check("client 3 credit exact", result, sched_result(3, 29, 4, 3));

    // credit given directly, 7 rows for 28 words but not for 29
    ilish_sched_reset(0);
    words[7] = 6'd29;
    result = ilish_sched_decide_credit(0, 8'b1000_0000, 8'hff, 1, 1, words, {10'd7, 70'd0},
                                       weight);
    check("client 7 short of given credit", result & 1, 0);
    words[7] = 6'd28;
    result = ilish_sched_decide_credit(0, 8'b1000_0000, 8'hff, 1, 1, words, {10'd7, 70'd0},
                                       weight);
    check("client 7 given credit", result, sched_result(7, 28, 7, 7));

    // proxy, which acts on each step's inputs at the next step
    ilish_proxy_reset(0, 2);
    result = ilish_proxy_step(0, 2, 1, 0, 1, 1, 336, 6, 0, 3);
    check("proxy init registered", result, 4);
    result = ilish_proxy_step(0, 2, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy init", result, (6 << 4) | 4);
    result = ilish_proxy_step(0, 2, 0, 1, 1, 1, 203, 6, 0, 3);
    check("proxy owes nothing at held 6", result, 6 << 4);
    result = ilish_proxy_step(0, 2, 0, 0, 1, 1, 203, 6, 0, 3);
    check("proxy frame", result, 5 << 4);
    result = ilish_proxy_step(0, 2, 0, 0, 1, 1, 204, 6, 0, 3);
    check("proxy short of quota", result, 4 | (5 << 4));
    result = ilish_proxy_step(0, 2, 0, 0, 1, 1, 204, 6, 0, 3);
    check("proxy grant", result, 1 | 4 | (6 << 4) | (1 << 8));
    // a violation counts only after a link initialization, here with no credit
    ilish_proxy_reset(0, 4);
    void'(ilish_proxy_step(0, 4, 1, 0, 1, 0, 0, 0, 0, 3));
    void'(ilish_proxy_step(0, 4, 0, 1, 1, 0, 0, 0, 0, 3));
    result = ilish_proxy_step(0, 4, 0, 0, 1, 0, 0, 0, 0, 3);
    check("proxy violation", result, 2);
    check("proxy violation count", ilish_proxy_violations(0, 4), 1);
    check("proxy life 0", ilish_proxy_life(0, 4), 0);
    // a login credit of 3 raises life and held at once
    void'(ilish_proxy_step(0, 4, 0, 0, 1, 0, 0, 3, 0, 3));
    result = ilish_proxy_step(0, 4, 0, 0, 1, 0, 0, 3, 0, 3);
    check("proxy rise", result, 3 << 4);
    check("proxy life after rise", ilish_proxy_life(0, 4), 3);
    ilish_proxy_reset(0, 5);
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy Active without init", result, 4);
    void'(ilish_proxy_step(0, 5, 1, 0, 1, 1, 336, 6, 0, 3));
    result = ilish_proxy_step(0, 5, 0, 1, 1, 1, 336, 6, 0, 3);
    check("proxy init after Active", result, 4 | (6 << 4));
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy frame after init", result, 4 | (5 << 4));
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy grant after init", result, 1 | 4 | (6 << 4) | (1 << 8));
    // one frame not sent in full and a far egress with room for two: held 5
    // would leave 5 + 1 + 1 > 3 + 2 frames queued
    void'(ilish_proxy_step(0, 5, 0, 1, 1, 1, 336, 6, 1, 2));
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 1, 2);
    check("proxy frame with one unsent, fit 2", result, 4 | (5 << 4) | (1 << 8));
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy frames rule, no grant at held 5", result, 4 | (5 << 4) | (1 << 8));
    result = ilish_proxy_step(0, 5, 0, 0, 1, 1, 336, 6, 0, 3);
    check("proxy frames rule met", result, 1 | 4 | (6 << 4) | (2 << 8));

    // images are independent
    ilish_sched_reset(0);
    ilish_sched_reset(1);
    words = '{default: 6'd32};
    freed = '0;
    weight = '{default: 8'd1};
    result = ilish_sched_decide(1, 8'hff, 8'hff, 1, 1, words, freed, weight);
    check("image 1 grant", result, sched_result(1, 32, 8, 1));
    check("image 0 untouched", ilish_sched_sent(0, 1), 0);
    check("image 0 cur", ilish_sched_cur(0), 0);
    ilish_proxy_reset(1, 4);
    void'(ilish_proxy_step(1, 4, 1, 0, 1, 0, 0, 0, 0, 3));
    void'(ilish_proxy_step(1, 4, 0, 1, 1, 0, 0, 0, 0, 3));
    void'(ilish_proxy_step(1, 4, 0, 1, 1, 0, 0, 0, 0, 3));
    void'(ilish_proxy_step(1, 4, 0, 0, 1, 0, 0, 0, 0, 3));
    check("image 1 proxy violations", ilish_proxy_violations(1, 4), 2);
    check("image 0 proxy violations", ilish_proxy_violations(0, 4), 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end
endmodule
