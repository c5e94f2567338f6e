// frame_check testbench: interleaved cells of up to eight clients against a reference CRC
module tb_frame_check;
  import fc_pkg::*;

  logic core_clk = 1'b0;
  always #5.55 core_clk = ~core_clk;

  logic         core_rst = 1'b1;
  logic [7:0]   row_valid = '0;
  logic [127:0] row_data = '0;
  logic         row_first = 1'b0;
  logic         row_last = 1'b0;
  logic [1:0]   row_last_words_m1 = '0;
  logic         crc_good;

  frame_check dut (.*);

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // one frame in progress per client
  logic [31:0] words [8][$];
  int          next_row [8];
  bit          frame_bad [8];
  bit          frame_open [8];
  int          bad_percent = 0;
  int          min_words = 7;
  int          max_words = 540;

  function automatic logic [31:0] crc_field_of(input int c);
    logic [31:0] value;
    value = CRC32_INIT;
    foreach (words[c][k]) value = crc32_word(value, words[c][k]);
    return crc32_field(value);
  endfunction

  // header, payload and CRC word; a bad frame has one bit flipped anywhere
  function automatic void new_frame(input int c, input int total);
    words[c].delete();
    for (int k = 0; k < total - 1; k++) words[c].push_back($urandom());
    words[c].push_back(crc_field_of(c));
    frame_bad[c] = $urandom_range(99) < bad_percent;
    if (frame_bad[c]) begin
      int at;
      at = $urandom_range(total - 1);
      words[c][at] = words[c][at] ^ (32'h1 << $urandom_range(31));
    end
    next_row[c] = 0;
    frame_open[c] = 1'b1;
  endfunction

  function automatic int rows_left(input int c);
    return (words[c].size() + 3) / 4 - next_row[c];
  endfunction

  // scoreboard: the result of a last row is due in the next cycle
  bit    pending = 1'b0;
  bit    pending_good;
  bit    row_expect_good = 1'b0;
  int    results = 0;
  int    bad_results = 0;
  int    errors = 0;
  int    reset_errors = 0;

  always @(negedge core_clk) begin
    // a reset drops the result of a row just before it
    if (core_rst) pending = 1'b0;
    if (pending) begin
      results++;
      if (!pending_good) bad_results++;
      if (crc_good !== pending_good) begin
        errors++;
        $display("%t crc_good %b, expected %b", $realtime, crc_good, pending_good);
      end
    end
    pending = 1'b0;
    if (core_rst) begin
      if (crc_good !== 1'b0) reset_errors++;
    end else if (row_valid != '0 && row_last) begin
      pending = 1'b1;
      pending_good = row_expect_good;
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #1;
    row_valid = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // present the next row of client c; words past the CRC word are random
  task automatic put_row(input int c);
    int total;
    int r;
    logic [127:0] row;
    if (!frame_open[c]) new_frame(c, $urandom_range(min_words, max_words));
    total = words[c].size();
    r = next_row[c];
    row = {$urandom(), $urandom(), $urandom(), $urandom()};
    for (int k = 0; k < 4; k++)
      if (4 * r + k < total) row[32*k +: 32] = words[c][4*r + k];
    row_valid = 8'(1) << c;
    row_data = row;
    row_first = r == 0;
    row_last = rows_left(c) == 1;
    row_last_words_m1 = row_last ? 2'((total - 1) % 4) : 2'($urandom());
    row_expect_good = !frame_bad[c];
    next_row[c]++;
    if (row_last) frame_open[c] = 1'b0;
    tick();
  endtask

  // a cell is at most 8 rows and never spans two frames
  task automatic put_cell(input int c, input int gap_percent = 0);
    int rows;
    if (!frame_open[c]) new_frame(c, $urandom_range(min_words, max_words));
    rows = rows_left(c) < 8 ? rows_left(c) : 8;
    for (int r = 0; r < rows; r++) begin
      while ($urandom_range(99) < gap_percent) tick();
      put_row(c);
    end
  endtask

  // stop a frame part way, as loss recovery does; its next cell starts a new frame
  function automatic void abandon(input int c);
    frame_open[c] = 1'b0;
  endfunction

  int results_before;
  int bad_before;
  int errors_before;

  task automatic mark();
    results_before = results;
    bad_before = bad_results;
    errors_before = errors;
  endtask

  // the last result of a phase is due two clock edges after its row
  task automatic settle_and_check(input int min_results, input int min_bad, input string name);
    idle(2);
    $display("%0d results, %0d bad frames, %0d wrong", results - results_before,
             bad_results - bad_before, errors - errors_before);
    check(errors == errors_before && results - results_before >= min_results
          && bad_results - bad_before >= min_bad, name);
  endtask

  initial begin
    int seed;
    int cut;
    bit low_in_reset;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 8; c++) frame_open[c] = 1'b0;

    idle(3);
    core_rst = 1'b0;
    idle(2);

    // good frames of one client, every last-row length
    mark();
    for (int k = 0; k < 40; k++) begin
      new_frame(0, 7 + k);
      while (frame_open[0]) put_cell(0, 20);
      idle($urandom_range(0, 2));
    end
    settle_and_check(40, 0, "good frames of one client pass, every last-row length");

    // bad CRC
    mark();
    bad_percent = 50;
    for (int k = 0; k < 60; k++) begin
      new_frame(1, $urandom_range(7, 300));
      while (frame_open[1]) put_cell(1, 10);
    end
    settle_and_check(60, 20, "a flipped bit anywhere in a frame or its CRC word is caught");

    // two clients cell by cell with no gap between their cells
    mark();
    bad_percent = 25;
    for (int k = 0; k < 300; k++) put_cell(k % 2 == 0 ? 2 : 5);
    settle_and_check(20, 3, "interleaved cells of clients 2 and 5 are checked apart");

    // back-to-back cells and frames of one client
    mark();
    min_words = 7;
    max_words = 40;
    for (int k = 0; k < 200; k++) put_cell(3);
    settle_and_check(60, 10, "back-to-back cells and frames of one client");

    // frames cut part way by loss recovery, then sent again from their first row
    mark();
    max_words = 200;
    for (int k = 0; k < 300; k++) begin
      int c;
      c = $urandom_range(1) == 0 ? 4 : 6;
      put_cell(c, 5);
      if ($urandom_range(9) == 0) abandon(c);
    end
    settle_and_check(20, 3, "a frame abandoned part way leaves its client's next frame right");

    // every client, random order, gaps and abandons
    mark();
    max_words = 540;
    for (int k = 0; k < 3000; k++) begin
      int c;
      c = $urandom_range(7);
      put_cell(c, $urandom_range(0, 30));
      if ($urandom_range(19) == 0) abandon(c);
      if ($urandom_range(3) == 0) idle(1);
    end
    settle_and_check(200, 50, "random traffic of all eight clients");

    // core reset in mid-traffic, right behind a last row
    mark();
    for (int k = 0; k < 40; k++) put_cell($urandom_range(7), 10);
    cut = 0;
    while (cut < 3) begin
      int c;
      c = $urandom_range(7);
      if (frame_open[c] && rows_left(c) > 2) begin
        put_row(c);
        cut++;
      end else begin
        put_cell(c);
      end
    end
    bad_percent = 0;
    new_frame(7, 9);
    while (frame_open[7]) put_row(7);
    core_rst = 1'b1;
    idle(4);
    low_in_reset = reset_errors == 0;
    for (int c = 0; c < 8; c++) abandon(c);

    // a whole frame in one row, presented in the first cycle after the reset
    @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    new_frame(5, 4);
    results_before = results;
    put_row(5);
    idle(1);
    check(low_in_reset && errors == errors_before && results == results_before + 1,
          "a reset behind a last row gives no result, and a row in its first cycle after is checked");

    mark();
    bad_percent = 25;
    for (int k = 0; k < 800; k++) put_cell($urandom_range(7), 10);
    settle_and_check(40, 5, "frames cut by the reset restart cleanly on every client");

    idle(3);
    check(crc_good == 1'b0, "crc_good low with no row");

    $display("%0d results checked, %0d of them bad frames", results, bad_results);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
