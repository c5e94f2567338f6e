// clock_reset with the ECP5 primitive models
module tb_clock_reset;
  timeunit 1ps;
  timeprecision 1ps;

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

  // board clocks, each client with its own offset and phase
  logic       ref_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       client_tx_clk_pin = 1'b0;
  logic [7:0] client_rx_clk_pin = '0;
  logic       line_rx_fwd_clk_pin = 1'b0;
  bit         ref_run = 1'b1;
  bit   [7:0] client_run = '1;
  bit         fwd_run = 1'b1;
  logic [3:0] soft_rst = '0;
  logic [7:0] client_soft_rst = '0;

  always begin
    #20000;
    if (ref_run) ref_clk = !ref_clk;
  end

  always #4706 client_tx_clk_pin = !client_tx_clk_pin;

  for (genvar c = 0; c < 8; c++) begin : client_clock
    initial begin
      #(1000 * c + 137);
      forever begin
        #(4706 + (c % 3) - 1);
        if (client_run[c]) client_rx_clk_pin[c] = !client_rx_clk_pin[c];
      end
    end
  end

  always begin
    #2000;
    if (fwd_run) line_rx_fwd_clk_pin = !line_rx_fwd_clk_pin;
  end

  logic       core_clk, core_rst;
  logic       line_tx_eclk, line_tx_clk, line_tx_rst;
  logic       line_rx_eclk, line_rx_clk, line_rx_rst;
  logic       client_tx_clk, client_tx_rst;
  logic [7:0] client_rx_clk, client_rx_rst, client_rx_clk_lost;
  logic       ptr_rst, pll_locked;

  clock_reset dut (.*);

  // release times and whether each release was on a rising edge of its clock
  localparam int RESETS = 12;
  logic [RESETS-1:0] reset_vector;
  logic [RESETS-1:0] clock_vector;
  real release_time [RESETS];
  real last_rise [RESETS];
  int  async_release [RESETS];
  int  async_assert [RESETS];
  int  assert_count [RESETS];
  string reset_name [RESETS] = '{"ptr_rst", "core_rst", "line_tx_rst", "line_rx_rst", "client_tx_rst",
    "client_rx_rst[0]", "client_rx_rst[1]", "client_rx_rst[2]", "client_rx_rst[3]",
    "client_rx_rst[4]", "client_rx_rst[5]", "client_rx_rst[6]"};

  assign reset_vector = {client_rx_rst[6:0], client_tx_rst, line_rx_rst, line_tx_rst, core_rst, ptr_rst};
  assign clock_vector = {client_rx_clk[6:0], client_tx_clk, line_rx_clk, line_tx_clk, core_clk, core_clk};

  for (genvar r = 0; r < RESETS; r++) begin : watch
    initial begin
      release_time[r] = -1.0;
      last_rise[r] = -1.0;
      async_release[r] = 0;
      async_assert[r] = 0;
      assert_count[r] = 0;
    end
    always @(posedge clock_vector[r]) last_rise[r] = $realtime;
    always @(posedge reset_vector[r]) begin
      assert_count[r]++;
      if ($realtime != last_rise[r]) async_assert[r]++;
    end
    always @(negedge reset_vector[r]) begin
      release_time[r] = $realtime;
      if ($realtime != last_rise[r]) async_release[r]++;
    end
  end

  // clock periods averaged over a window: 0 core, 1 tx edge, 2 tx, 3 rx
  logic [3:0] measured_clk;
  real        rise_time [4];
  int         rise_count [4];

  assign measured_clk = {line_rx_clk, line_tx_clk, line_tx_eclk, core_clk};

  for (genvar k = 0; k < 4; k++) begin : period_watch
    initial rise_count[k] = 0;
    always @(posedge measured_clk[k]) begin
      rise_time[k] = $realtime;
      rise_count[k]++;
    end
  end

  task automatic measure(input int index, input int cycles, output real period);
    int  first_count;
    real first_time;
    first_count = rise_count[index];
    wait (rise_count[index] > first_count);
    first_count = rise_count[index];
    first_time = rise_time[index];
    wait (rise_count[index] >= first_count + cycles);
    period = (rise_time[index] - first_time) / cycles;
  endtask

  // count every change of the other clients' loss flags and resets
  int others_disturbed = 0;
  bit [7:0] watch_others = '0;
  always @(posedge core_clk) begin
    if (((client_rx_clk_lost | client_rx_rst) & watch_others) != 0) others_disturbed++;
  end

  int  core_rst_events = 0;
  bit  count_core = 1'b0;
  always @(posedge core_rst) if (count_core) core_rst_events++;

  int  asserts_before;
  int  async_before;
  real period;
  real stop_time, lost_time, restart_time, good_time;
  bit  ok;

  initial begin
    // Configuration starts every synchronizer in reset on the device. The
    // model flops start at zero, so rst_n falls just after time zero.
    #1ns rst_n = 1'b0;
    #5us;
    check(ptr_rst && core_rst && line_tx_rst && line_rx_rst && client_tx_rst && (&client_rx_rst),
          "every reset asserted while rst_n is low");
    rst_n = 1'b1;
    wait (!(|client_rx_rst) && !line_rx_rst && !line_tx_rst && !core_rst && !client_tx_rst);
    #1us;

    ok = 1'b1;
    for (int r = 1; r < RESETS; r++) if (!(release_time[r] > release_time[0])) ok = 1'b0;
    check(ok, "every domain reset releases after ptr_rst");
    ok = 1'b1;
    for (int r = 0; r < RESETS; r++) begin
      if (async_release[r] != 0) begin
        ok = 1'b0;
        $display("  %s released off its clock edge", reset_name[r]);
      end
    end
    check(ok, "every reset releases on a rising edge of its own clock");
    check(release_time[5] - release_time[0] > 4096 * 11111.0,
          "client receive resets wait 4,096 core cycles of steady clock");

    // clock frequencies from the models
    check(pll_locked, "both PLLs locked");
    measure(0, 900, period);
    check(period > 11110.0 && period < 11112.5, $sformatf("core_clk period %0.1f ps (90 MHz)", period));
    measure(1, 2500, period);
    check(period > 3999.0 && period < 4001.0, $sformatf("line_tx_eclk period %0.1f ps (250 MHz)", period));
    measure(2, 1250, period);
    check(period > 7999.0 && period < 8001.0, $sformatf("line_tx_clk period %0.1f ps (125 MHz)", period));
    measure(3, 1250, period);
    check(period > 7999.0 && period < 8001.0, $sformatf("line_rx_clk period %0.1f ps (125 MHz)", period));
    check(client_rx_clk_lost == 8'h00, "no client clock reported lost");

    // client 3 stops and restarts
    watch_others = 8'b1111_0111;
    others_disturbed = 0;
    #3333;
    client_run[3] = 1'b0;
    stop_time = $realtime;
    fork
      wait (client_rx_clk_lost[3]);
      #2.5us;
    join_any
    disable fork;
    lost_time = $realtime;
    #1;
    check(client_rx_clk_lost[3] && lost_time - stop_time < 2.0e6,
          $sformatf("client 3 loss seen after %0.2f us", (lost_time - stop_time) / 1.0e6));
    check(client_rx_rst[3], "client 3 reset asserted with the clock stopped");
    #5us;
    client_run[3] = 1'b1;

    // a short pause during recovery restarts the steady count
    #20us;
    client_run[3] = 1'b0;
    #300ns;
    client_run[3] = 1'b1;
    restart_time = $realtime;
    wait (!client_rx_clk_lost[3]);
    good_time = $realtime;
    check(good_time - restart_time > 4096 * 11111.0 && good_time - restart_time < 4300 * 11111.0,
          $sformatf("client 3 good again %0.1f us after the last pause", (good_time - restart_time) / 1.0e6));
    check(client_rx_rst[3], "client 3 reset still held when the clock is declared good");
    wait (!client_rx_rst[3]);
    #200ns;
    check(async_release[8] == 0, "client 3 reset released on its own clock edge");
    check(others_disturbed == 0, $sformatf("other clients undisturbed (%0d changes)", others_disturbed));
    watch_others = '0;

    // forwarded line clock lost and back
    count_core = 1'b1;
    fwd_run = 1'b0;
    #3us;
    check(line_rx_rst && !line_tx_rst && !core_rst, "line receive reset alone while the forwarded clock is absent");
    fwd_run = 1'b1;
    wait (!line_rx_rst);
    #200ns;
    check(async_release[3] == 0, "line receive reset released on its own clock edge");
    measure(3, 100, period);
    check(period > 7999.0 && period < 8001.0, $sformatf("line_rx_clk back at %0.1f ps", period));

    // Soft resets, each asserted on a rising edge of its own clock. Only the
    // core bit is a one-cycle pulse, as the host register makes it.
    soft_check(2, 4'b0010, 8'h00, 20, "line_tx");
    soft_check(3, 4'b0100, 8'h00, 20, "line_rx");
    soft_check(4, 4'b1000, 8'h00, 20, "client_tx");
    asserts_before = assert_count[10];
    async_before = async_assert[10];
    @(posedge core_clk) client_soft_rst <= 8'h20;
    repeat (6) @(posedge core_clk);
    check(client_rx_rst == 8'h20, "client 5 soft reset affects client 5 alone");
    @(posedge core_clk) client_soft_rst <= 8'h00;
    #200ns;
    check(client_rx_rst == 8'h00, "client 5 reset released");
    check(async_assert[10] == async_before && assert_count[10] == asserts_before + 1,
          "client 5 soft reset asserted on an edge of its own clock");
    check(core_rst_events == 0, "core reset untouched by other domains");
    soft_check(1, 4'b0001, 8'h00, 1, "core");

    // reference clock lost: PLLs unlock, pointer reset stays released
    ref_run = 1'b0;
    #2us;
    check(!pll_locked && core_rst && line_tx_rst && !ptr_rst, "reference loss resets core and line_tx but not ptr_rst");
    ref_run = 1'b1;
    wait (!core_rst && !line_tx_rst);
    #200ns;
    check(async_release[1] == 0 && async_release[2] == 0, "core and line_tx resets released on their own clock edges");
    check(!ptr_rst, "ptr_rst still released after the reference returns");

    // rst_n pulses of one reference cycle, a glitch and a long one
    pulse_check(40000.0, 20000.0, "one reference cycle");
    pulse_check(3000.0, 8000.0, "3 ns glitch");
    pulse_check(50.0e6, 0.0, "50 us");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // One soft reset alone: asserted once, on an edge of its own clock, held
  // while the request is, and released again.
  task automatic soft_check(input int index, input logic [3:0] bits, input logic [7:0] client_bits,
                            input int cycles, input string name);
    int  asserts_before;
    int  async_before;
    bit  alone;
    asserts_before = assert_count[index];
    async_before   = async_assert[index];
    @(posedge core_clk) begin
      soft_rst        <= bits;
      client_soft_rst <= client_bits;
    end
    repeat (cycles) @(posedge core_clk);
    soft_rst        <= '0;
    client_soft_rst <= '0;
    alone = 1'b1;
    for (int r = 0; r < RESETS; r++) if (r != index && reset_vector[r]) alone = 1'b0;
    #300ns;
    check(assert_count[index] == asserts_before + 1 && !reset_vector[index] && release_time[index] > $realtime - 300000.0,
          $sformatf("%s soft reset pulses %s once", name, reset_name[index]));
    check(async_assert[index] == async_before,
          $sformatf("%s soft reset asserted on a rising edge of its own clock", name));
    check(alone, $sformatf("%s soft reset affects its own domain alone", name));
  endtask

  // Every domain must be held through the whole stretch, and ptr_rst must
  // fall 512 reference cycles (20.48 us) after rst_n rises, whatever the width.
  task automatic pulse_check(input real width_ps, input real offset_ps, input string name);
    real rise_time;
    real pointer_release;
    bit  all_held;
    bit  lock_kept;
    int  async_before;
    @(posedge ref_clk);
    #(offset_ps);
    async_before = 0;
    for (int r = 0; r < RESETS; r++) async_before += async_release[r];
    rst_n = 1'b0;
    #(width_ps);
    rst_n = 1'b1;
    rise_time = $realtime;

    #1us;
    all_held = ptr_rst && core_rst && line_tx_rst && line_rx_rst && client_tx_rst && (&client_rx_rst);
    lock_kept = dut.core_locked && dut.line_locked;
    #19us;
    all_held &= ptr_rst && core_rst && line_tx_rst && line_rx_rst && client_tx_rst && (&client_rx_rst);
    check(all_held, $sformatf("%s pulse holds every domain reset for 20 us after rst_n rises", name));
    lock_kept &= dut.core_locked && dut.line_locked;
    check(lock_kept, $sformatf("%s pulse leaves both PLLs locked", name));

    wait (!ptr_rst);
    pointer_release = $realtime - rise_time;
    check(pointer_release > 512 * 40000.0 && pointer_release < 516 * 40000.0,
          $sformatf("%s pulse releases ptr_rst %0.2f us after rst_n rises", name, pointer_release / 1.0e6));
    wait (!(|client_rx_rst) && !line_rx_rst && !line_tx_rst && !core_rst && !client_tx_rst);
    #200ns;
    for (int r = 0; r < RESETS; r++) async_before -= async_release[r];
    check(async_before == 0, $sformatf("%s pulse: every reset released on its own clock edge", name));
  endtask

  initial begin
    #2ms;
    check(1'b0, "testbench finished in time");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
