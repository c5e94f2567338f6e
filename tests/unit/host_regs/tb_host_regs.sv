// Testbench of host_regs through its SPI pins
module tb_host_regs;
  import ilish_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic power_rst = 1'b1;
  logic core_rst;
  always #5556 core_clk = ~core_clk;

  // pins
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic host_irq_n;

  // control outputs
  logic [7:0][WEIGHT_BITS-1:0] weight;
  logic [3:0]       advertised_credit;
  logic             line_tx_enable;
  logic [15:0][6:0] lane_delay;
  logic [3:0]       soft_rst;
  logic [7:0]       client_soft_rst;
  logic [7:0]       client_tx_off;

  // status inputs
  logic             pll_locked = 1'b1;
  logic             rx_lock = 1'b0;
  logic             line_up = 1'b0;
  logic             line_los = 1'b0;
  logic [7:0]       link_active = '0;
  logic [7:0]       client_clk_lost = '0;
  logic [7:0][9:0]  remote_credit;
  logic [7:0][7:0]  client_bb_credit;
  logic [7:0][3:0]  held_credit;
  logic [7:0][8:0]  quota_free;

  // events, k = counter number as in the register map
  localparam int CLIENT_COUNTERS = 9;
  logic [7:0] client_event [CLIENT_COUNTERS];
  logic [5:0] line_event = '0;
  logic       trace_valid = 1'b0;
  logic [63:0] trace_data = '0;

  initial for (int k = 0; k < CLIENT_COUNTERS; k++) client_event[k] = '0;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      remote_credit[c]    = 10'(100 * c + 7);
      client_bb_credit[c] = 8'(c + 1);
      held_credit[c]      = 4'(15 - c);
      quota_free[c]       = 9'(336 - 11 * c);
    end
  end

  // Reset as clock_reset builds it: the soft reset bits are registered
  // outside core_rst, and core_rst is released through two flops.
  logic       soft_core_held;
  logic       core_rst_in;
  logic [1:0] core_rst_sync;

  always_ff @(posedge core_clk or posedge power_rst) begin
    if (power_rst) soft_core_held <= 1'b0;
    else           soft_core_held <= soft_rst[0];
  end

  assign core_rst_in = power_rst | soft_core_held;

  always_ff @(posedge core_clk or posedge core_rst_in) begin
    if (core_rst_in) core_rst_sync <= 2'b11;
    else             core_rst_sync <= {core_rst_sync[0], 1'b0};
  end

  assign core_rst = core_rst_sync[1];

  host_regs dut (
    .core_clk, .core_rst,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq_n,
    .weight, .advertised_credit, .line_tx_enable, .lane_delay, .soft_rst, .client_soft_rst,
    .client_tx_off,
    .pll_locked, .rx_lock, .line_up, .line_los, .link_active, .client_clk_lost,
    .remote_credit, .client_bb_credit, .held_credit, .quota_free,
    .ev_frame_in(client_event[0]), .ev_frame_delivered(client_event[1]),
    .ev_crc_error(client_event[2]), .ev_code_error(client_event[3]),
    .ev_credit_violation(client_event[4]), .ev_resend_request(client_event[5]),
    .ev_frame_dropped(client_event[6]), .ev_frame_cut(client_event[7]), .ev_frame_lost(client_event[8]),
    .ev_tag_error(line_event[0]), .ev_credit_error(line_event[1]), .ev_rx_overflow(line_event[2]),
    .ev_ecc_corrected(line_event[3]), .ev_ecc_uncorrectable(line_event[4]),
    .ev_buffer_overflow(line_event[5]),
    .trace_valid, .trace_data
  );

  // results
  int passed = 0;
  int failed = 0;
  int mismatches;
  string test_name;

  task automatic start(string name);
    test_name = name;
    mismatches = 0;
  endtask

  task automatic finish();
    if (mismatches == 0) begin
      $display("PASS %s", test_name);
      passed++;
    end else begin
      $display("FAIL %s (%0d mismatches)", test_name, mismatches);
      failed++;
    end
  endtask

  function automatic void expect_eq(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      if (mismatches < 6) $display("  %s: %s is 0x%08h, expected 0x%08h", test_name, what, got, expected);
      mismatches++;
    end
  endfunction

  // SPI master, mode 0, most significant bit first
  time spi_half = 100ns;

  task automatic spi_transfer(input logic [15:0] header, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int bits = 48);
    logic [47:0] frame;
    frame = {header, write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int i = 47; i > 47 - bits; i--) begin
      spi_mosi = frame[i];
      #(spi_half);
      if (i < 32) read_data = {read_data[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * spi_half);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_transfer({1'b0, address}, value, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] value);
    spi_transfer({1'b1, address}, 32'h0, value);
  endtask

  task automatic read_expect(string what, logic [14:0] address, logic [31:0] expected);
    logic [31:0] value;
    spi_read(address, value);
    expect_eq($sformatf("%s (0x%04h)", what, address), value, expected);
  endtask

  // events, driven between clock edges
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Pulses client counter (c, k) count_of(c, k) times and line counter k
  // 3 + k times, several counters in the same cycles.
  function automatic int client_count_of(int c, int k);
    return 1 + CLIENT_COUNTERS * c + k;
  endfunction

  // counter 8 of a client sits behind its four status words
  function automatic logic [14:0] client_address(int c, int k);
    return 15'(16'h0100 + 16 * c + (k < 8 ? k : 12));
  endfunction

  task automatic count_events();
    for (int cycle = 0; cycle < 8 * CLIENT_COUNTERS; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CLIENT_COUNTERS; k++)
        for (int c = 0; c < 8; c++) client_event[k][c] = cycle < client_count_of(c, k);
      for (int k = 0; k < 6; k++) line_event[k] = cycle < 3 + k;
      @(negedge core_clk);
      for (int k = 0; k < CLIENT_COUNTERS; k++) client_event[k] = '0;
      line_event = '0;
    end
  endtask

  task automatic power_on_reset();
    power_rst = 1'b1;
    cycles(5);
    power_rst = 1'b0;
    @(negedge core_rst);
    cycles(5);
  endtask

  // register map checks, used at each SPI rate
  task automatic check_reset_values(string rate);
    start({"reset values, ", rate});
    read_expect("ID", 15'h0000, 32'h494C_5348);
    read_expect("VERSION", 15'h0001, 32'h0001_0000);
    read_expect("CONTROL", 15'h0002, 32'h0000_0001);
    read_expect("SOFT_RESET", 15'h0003, 32'h0);
    read_expect("IRQ_STATUS", 15'h0005, 32'h0);
    read_expect("IRQ_MASK", 15'h0006, 32'h0);
    read_expect("ADVERTISED", 15'h0007, 32'd6);
    read_expect("TRACE_STATUS", 15'h0008, 32'h0);
    for (int i = 0; i < 8; i++) read_expect($sformatf("WEIGHT[%0d]", i), 15'(16'h0010 + i), 32'd1);
    for (int n = 0; n < 16; n++) read_expect($sformatf("LANE_DELAY[%0d]", n), 15'(16'h0020 + n), 32'd51);
    for (int k = 0; k < 6; k++) read_expect($sformatf("line counter %0d", k), 15'(16'h0080 + k), 32'd0);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < CLIENT_COUNTERS; k++)
        read_expect($sformatf("client %0d counter %0d", c, k), client_address(c, k), 32'd0);
    expect_eq("weight port", 32'(weight), 32'h0101_0101);
    expect_eq("advertised_credit port", 32'(advertised_credit), 32'd6);
    expect_eq("line_tx_enable port", 32'(line_tx_enable), 32'd1);
    expect_eq("soft_rst port", 32'(soft_rst), 32'd0);
    expect_eq("client_soft_rst port", 32'(client_soft_rst), 32'd0);
    expect_eq("client_tx_off port", 32'(client_tx_off), 32'd0);
    expect_eq("host_irq_n", 32'(host_irq_n), 32'd1);
    expect_eq("spi_miso when not selected", 32'(spi_miso), 32'd0);
    finish();
  endtask

  task automatic check_status_inputs(string rate);
    start({"status and proxy inputs, ", rate});
    pll_locked = 1'b1;
    rx_lock = 1'b0;
    line_up = 1'b1;
    line_los = 1'b1;
    link_active = 8'hA5;
    client_clk_lost = 8'h3C;
    read_expect("STATUS", 15'h0004, 32'h3CA5_000D);
    pll_locked = 1'b0;
    rx_lock = 1'b1;
    line_up = 1'b0;
    line_los = 1'b0;
    link_active = 8'h00;
    client_clk_lost = 8'hC3;
    read_expect("STATUS", 15'h0004, 32'hC300_0002);
    client_clk_lost = 8'h00;
    for (int c = 0; c < 8; c++) begin
      read_expect($sformatf("remote credit %0d", c), 15'(16'h0108 + 16 * c), 32'(100 * c + 7));
      read_expect($sformatf("BB_Credit %0d", c), 15'(16'h0109 + 16 * c), 32'(c + 1));
      read_expect($sformatf("held credit %0d", c), 15'(16'h010A + 16 * c), 32'(15 - c));
      read_expect($sformatf("free quota %0d", c), 15'(16'h010B + 16 * c), 32'(336 - 11 * c));
    end
    finish();
    cycles(4);
    // the link and line changes above set interrupt bits, cleared here
    spi_write(15'h0005, 32'hFFFF);
  endtask

  logic [14:0] unused_addresses [] = '{15'h0009, 15'h000F, 15'h0018, 15'h001F, 15'h0030, 15'h0086,
                                       15'h0087, 15'h010D, 15'h010E, 15'h010F, 15'h0180, 15'h0200,
                                       15'h07FF, 15'h1000, 15'h7FFF};

  // ADVERTISED holds 1 to 6, with 0 stored as 1 and 7 to 15 as 6
  function automatic logic [31:0] advertised_stored(int field);
    if (field == 0)
      return 32'd1;
    return field > 6 ? 32'd6 : 32'(field);
  endfunction

  logic [31:0] advertised_writes [] = '{32'd0, 32'd1, 32'd5, 32'd6, 32'd7, 32'd9, 32'd10, 32'd15,
                                        32'hFFFF_FFF0, 32'h0000_001C, 32'h8000_00A3, 32'h0000_0FF9,
                                        32'hFFFF_FFFB, 32'h0000_0032};

  task automatic check_advertised();
    start("ADVERTISED clamps to 1 to 6");
    foreach (advertised_writes[w]) begin
      spi_write(15'h0007, advertised_writes[w]);
      read_expect($sformatf("ADVERTISED after a write of 0x%08h", advertised_writes[w]), 15'h0007,
                  advertised_stored(int'(advertised_writes[w][3:0])));
      expect_eq($sformatf("advertised_credit port after a write of 0x%08h", advertised_writes[w]),
                32'(advertised_credit), advertised_stored(int'(advertised_writes[w][3:0])));
    end
    finish();

    // The register table gives ADVERTISED a reset value of 6, so a core
    // reset must not keep a written value.
    start("ADVERTISED after a core reset");
    spi_write(15'h0007, 32'd2);
    read_expect("ADVERTISED before the core reset", 15'h0007, 32'd2);
    spi_write(15'h0003, 32'h0000_0001);
    read_expect("ADVERTISED after the core reset", 15'h0007, 32'd6);
    expect_eq("advertised_credit port after the core reset", 32'(advertised_credit), 32'd6);
    spi_write(15'h0007, 32'd13);
    read_expect("ADVERTISED written 13 after the core reset", 15'h0007, 32'd6);
    spi_write(15'h0007, 32'd6);
    finish();
  endtask

  task automatic check_read_write(string rate);
    logic [31:0] value;
    start({"RW registers write and read back, ", rate});
    spi_write(15'h0002, 32'hFFFF_FFF8);
    read_expect("CONTROL all ones but clear", 15'h0002, 32'h0000_FF00);
    expect_eq("line_tx_enable port", 32'(line_tx_enable), 32'd0);
    expect_eq("client_tx_off port", 32'(client_tx_off), 32'hFF);
    spi_write(15'h0002, 32'h0000_5A01);
    read_expect("CONTROL", 15'h0002, 32'h0000_5A01);
    expect_eq("client_tx_off port", 32'(client_tx_off), 32'h5A);
    expect_eq("line_tx_enable port", 32'(line_tx_enable), 32'd1);
    spi_write(15'h0002, 32'h0000_0001);

    spi_write(15'h0006, 32'h0000_FF1F);
    read_expect("IRQ_MASK", 15'h0006, 32'h0000_FF1F);
    spi_write(15'h0006, 32'h0000_0000);
    read_expect("IRQ_MASK", 15'h0006, 32'h0);

    for (int credit = 0; credit < 16; credit++) begin
      spi_write(15'h0007, 32'hFFFF_FFF0 | 32'(credit));
      read_expect($sformatf("ADVERTISED written %0d", credit), 15'h0007, advertised_stored(credit));
      expect_eq("advertised_credit port", 32'(advertised_credit), advertised_stored(credit));
    end
    spi_write(15'h0007, 32'd6);

    for (int i = 0; i < 8; i++) spi_write(15'(16'h0010 + i), 32'hFFFF_FF00 | 32'(37 * i + 3));
    for (int i = 0; i < 8; i++) begin
      read_expect($sformatf("WEIGHT[%0d]", i), 15'(16'h0010 + i), ((37 * i + 3) & 32'hFF));
      expect_eq($sformatf("weight[%0d] port", i), 32'(weight[i]), ((37 * i + 3) & 32'hFF));
    end
    for (int n = 0; n < 16; n++) spi_write(15'(16'h0020 + n), 32'hFFFF_FF80 | 32'(7 * n + 1));
    for (int n = 0; n < 16; n++) begin
      read_expect($sformatf("LANE_DELAY[%0d]", n), 15'(16'h0020 + n), ((7 * n + 1) & 32'h7F));
      expect_eq($sformatf("lane_delay[%0d] port", n), 32'(lane_delay[n]), ((7 * n + 1) & 32'h7F));
    end
    spi_write(15'h0025, 32'h7F);
    read_expect("LANE_DELAY[5] at 127", 15'h0025, 32'h7F);
    finish();

    start({"weights 0 and 255, ", rate});
    spi_write(15'h0013, 32'd0);
    spi_write(15'h0014, 32'd255);
    read_expect("WEIGHT[3]", 15'h0013, 32'd0);
    read_expect("WEIGHT[4]", 15'h0014, 32'd255);
    expect_eq("weight[3] port", 32'(weight[3]), 32'd0);
    expect_eq("weight[4] port", 32'(weight[4]), 32'd255);
    for (int i = 0; i < 8; i++) spi_write(15'(16'h0010 + i), 32'd1);
    for (int n = 0; n < 16; n++) spi_write(15'(16'h0020 + n), 32'd51);
    finish();

    start({"read-only and unused addresses, ", rate});
    spi_write(15'h0000, 32'h1234_5678);
    spi_write(15'h0001, 32'h1234_5678);
    spi_write(15'h0008, 32'hFFFF_FFFF);
    read_expect("ID after a write", 15'h0000, 32'h494C_5348);
    read_expect("VERSION after a write", 15'h0001, 32'h0001_0000);
    read_expect("TRACE_STATUS after a write", 15'h0008, 32'h0);
    foreach (unused_addresses[a]) begin
      spi_write(unused_addresses[a], 32'hFFFF_FFFF);
      read_expect("unused address", unused_addresses[a], 32'h0);
    end
    read_expect("CONTROL untouched", 15'h0002, 32'h1);
    read_expect("IRQ_MASK untouched", 15'h0006, 32'h0);
    read_expect("ADVERTISED untouched", 15'h0007, 32'd6);
    for (int i = 0; i < 8; i++) read_expect("WEIGHT untouched", 15'(16'h0010 + i), 32'd1);
    for (int n = 0; n < 16; n++) read_expect("LANE_DELAY untouched", 15'(16'h0020 + n), 32'd51);
    finish();

    start({"abandoned write, ", rate});
    spi_transfer({1'b0, 15'h0015}, 32'h0000_0042, value, 47);
    read_expect("WEIGHT[5] after cs_n rose at bit 47", 15'h0015, 32'd1);
    spi_transfer({1'b0, 15'h0015}, 32'h0000_0042, value, 20);
    read_expect("WEIGHT[5] after cs_n rose at bit 20", 15'h0015, 32'd1);
    read_expect("ID after abandoned writes", 15'h0000, 32'h494C_5348);
    finish();
  endtask

  task automatic check_counters(string rate);
    start({"counters count events, ", rate});
    count_events();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < CLIENT_COUNTERS; k++)
        read_expect($sformatf("client %0d counter %0d", c, k), client_address(c, k),
                    32'(client_count_of(c, k)));
    for (int k = 0; k < 6; k++) read_expect($sformatf("line counter %0d", k), 15'(16'h0080 + k), 32'(3 + k));
    finish();

    start({"counter write-to-clear, ", rate});
    spi_write(15'h0132, 32'h0);
    spi_write(15'h0083, 32'hDEAD_BEEF);
    read_expect("client 3 counter 2 cleared", 15'h0132, 32'h0);
    read_expect("line counter 3 cleared", 15'h0083, 32'h0);
    read_expect("client 3 counter 1 kept", 15'h0131, 32'(client_count_of(3, 1)));
    read_expect("client 3 counter 3 kept", 15'h0133, 32'(client_count_of(3, 3)));
    read_expect("client 2 counter 2 kept", 15'h0122, 32'(client_count_of(2, 2)));
    read_expect("line counter 2 kept", 15'h0082, 32'd5);
    read_expect("line counter 4 kept", 15'h0084, 32'd7);
    spi_write(15'h0157, 32'h0);
    spi_write(15'h015C, 32'hFFFF_FFFF);
    read_expect("client 5 counter 7 cleared", 15'h0157, 32'h0);
    read_expect("client 5 counter 8 cleared", 15'h015C, 32'h0);
    read_expect("client 5 counter 6 kept", 15'h0156, 32'(client_count_of(5, 6)));
    read_expect("client 4 counter 8 kept", 15'h014C, 32'(client_count_of(4, 8)));
    read_expect("client 5 BB_Credit after a write", 15'h0159, 32'd6);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < CLIENT_COUNTERS; k++) spi_write(client_address(c, k), 32'h0);
    for (int k = 0; k < 6; k++) spi_write(15'(16'h0080 + k), 32'h0);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < CLIENT_COUNTERS; k++)
        read_expect($sformatf("client %0d counter %0d", c, k), client_address(c, k), 32'h0);
    for (int k = 0; k < 6; k++) read_expect($sformatf("line counter %0d", k), 15'(16'h0080 + k), 32'h0);
    finish();
  endtask

  // A clear and an event on one counter in the same cycle: the clear wins.
  task automatic check_counter_clear_collision();
    start("counter clear meets an event in the same cycle");
    fork
      spi_write(15'h0154, 32'h0);
      begin
        @(negedge core_clk iff dut.write_strobe);
        client_event[4][5] = 1'b1;
        @(negedge core_clk);
        client_event[4][5] = 1'b0;
      end
    join
    read_expect("client 5 counter 4", 15'h0154, 32'h0);
    fork
      spi_write(15'h0085, 32'h0);
      begin
        @(negedge core_clk iff dut.write_strobe);
        @(negedge core_clk);
        line_event[5] = 1'b1;
        @(negedge core_clk);
        line_event[5] = 1'b0;
      end
    join
    read_expect("line counter 5, event the cycle after the clear", 15'h0085, 32'h1);
    spi_write(15'h0085, 32'h0);
    finish();
  endtask

  // Saturation needs a count near the top, which is forced in the counter
  // register and then left to the logic.
  task automatic check_saturation();
    start("counters saturate at all ones");
    @(negedge core_clk);
    force dut.line_count[1] = 32'hFFFF_FFFD;
    force dut.client_count[6][2] = 32'hFFFF_FFFE;
    force dut.client_count[2][7] = 32'hFFFF_FFFC;
    force dut.client_count[1][8] = 32'hFFFF_FFFE;
    @(negedge core_clk);
    release dut.line_count[1];
    release dut.client_count[6][2];
    release dut.client_count[2][7];
    release dut.client_count[1][8];
    repeat (5) begin
      @(negedge core_clk);
      line_event[1] = 1'b1;
      client_event[2][6] = 1'b1;
      client_event[7][2] = 1'b1;
      client_event[8][1] = 1'b1;
      @(negedge core_clk);
      line_event[1] = 1'b0;
      client_event[2][6] = 1'b0;
      client_event[7][2] = 1'b0;
      client_event[8][1] = 1'b0;
    end
    read_expect("line counter 1", 15'h0081, 32'hFFFF_FFFF);
    read_expect("client 6 counter 2", 15'h0162, 32'hFFFF_FFFF);
    read_expect("client 2 counter 7", 15'h0127, 32'hFFFF_FFFF);
    read_expect("client 1 counter 8", 15'h011C, 32'hFFFF_FFFF);
    spi_write(15'h0081, 32'h0);
    spi_write(15'h0162, 32'h0);
    spi_write(15'h0127, 32'h0);
    spi_write(15'h011C, 32'h0);
    read_expect("line counter 1 cleared", 15'h0081, 32'h0);
    read_expect("client 6 counter 2 cleared", 15'h0162, 32'h0);
    read_expect("client 2 counter 7 cleared", 15'h0127, 32'h0);
    read_expect("client 1 counter 8 cleared", 15'h011C, 32'h0);
    finish();
  endtask

  // A counter that counts during the read returns one consistent value.
  task automatic check_read_while_counting();
    logic [31:0] value;
    start("counter read while it counts every other cycle");
    fork
      spi_read(15'h0170, value);
      begin
        repeat (2000) begin
          @(negedge core_clk);
          client_event[0][7] = 1'b1;
          @(negedge core_clk);
          client_event[0][7] = 1'b0;
        end
      end
    join
    if (value < 32'd100 || value > 32'd200) expect_eq("client 7 counter 0 during the read", value, 32'd150);
    read_expect("client 7 counter 0 afterwards", 15'h0170, 32'd2000);
    spi_write(15'h0170, 32'h0);
    finish();
  endtask

  // A read samples its counter in the cycle in which read_load[2] is high.
  // An event in that cycle is counted after the read, and one in the cycle
  // before is in it.
  logic [31:0] read_value_seen;
  int          event_stage = 0;
  bit          event_pulse = 0;

  always @(negedge core_clk) begin
    if (event_pulse) begin
      client_event[3][4] = 1'b0;
      event_pulse = 1'b0;
    end
    if (event_stage != 0 && dut.read_load[event_stage]) begin
      client_event[3][4] = 1'b1;
      event_pulse = 1'b1;
      event_stage = 0;
    end
  end

  task automatic read_with_event(input int stage);
    event_stage = stage;
    spi_read(15'h0143, read_value_seen);
  endtask

  task automatic check_read_meets_event();
    start("counter read meets an event in the same cycle");
    spi_write(15'h0143, 32'h0);
    repeat (5) begin
      @(negedge core_clk) client_event[3][4] = 1'b1;
      @(negedge core_clk) client_event[3][4] = 1'b0;
    end
    read_with_event(2);
    expect_eq("read in the cycle of an event", read_value_seen, 32'd5);
    read_expect("the next read", 15'h0143, 32'd6);
    read_with_event(1);
    expect_eq("read in the cycle after an event", read_value_seen, 32'd7);
    read_with_event(3);
    expect_eq("read in the cycle before an event", read_value_seen, 32'd7);
    read_expect("the read after both", 15'h0143, 32'd8);
    spi_write(15'h0143, 32'h0);
    finish();
  endtask

  task automatic check_interrupts();
    start("interrupt bits are sticky and cleared by writing one");
    line_up = 1'b0;
    rx_lock = 1'b0;
    link_active = '0;
    cycles(4);
    spi_write(15'h0005, 32'hFFFF);
    read_expect("IRQ_STATUS idle", 15'h0005, 32'h0);
    line_up = 1'b1;
    cycles(3);
    read_expect("line up", 15'h0005, 32'h0002);
    line_up = 1'b0;
    cycles(3);
    read_expect("line down", 15'h0005, 32'h0003);
    @(negedge core_clk) line_event[4] = 1'b1;
    @(negedge core_clk) line_event[4] = 1'b0;
    read_expect("uncorrectable ECC", 15'h0005, 32'h0007);
    line_event[4] = 1'b0;
    @(negedge core_clk) line_event[2] = 1'b1;
    @(negedge core_clk) line_event[2] = 1'b0;
    read_expect("receive FIFO overflow", 15'h0005, 32'h000F);
    spi_write(15'h0005, 32'h0008);
    read_expect("overflow cleared", 15'h0005, 32'h0007);
    @(negedge core_clk) line_event[5] = 1'b1;
    @(negedge core_clk) line_event[5] = 1'b0;
    read_expect("buffer overflow", 15'h0005, 32'h000F);
    rx_lock = 1'b1;
    cycles(3);
    read_expect("receive lock gained sets nothing", 15'h0005, 32'h000F);
    rx_lock = 1'b0;
    cycles(3);
    read_expect("receive lock lost", 15'h0005, 32'h001F);
    link_active = 8'h81;
    cycles(3);
    read_expect("links 0 and 7 changed", 15'h0005, 32'h811F);
    link_active = 8'h80;
    cycles(3);
    read_expect("link 0 changed again", 15'h0005, 32'h811F);
    spi_write(15'h0005, 32'h0000_0100);
    read_expect("link 0 cleared", 15'h0005, 32'h801F);
    spi_write(15'h0005, 32'h0);
    read_expect("writing zero clears nothing", 15'h0005, 32'h801F);
    spi_write(15'h0005, 32'hFFFF_FFFF);
    read_expect("all cleared", 15'h0005, 32'h0);
    finish();

    start("host_irq_n follows the unmasked status");
    expect_eq("host_irq_n, nothing pending", 32'(host_irq_n), 32'd1);
    @(negedge core_clk) line_event[4] = 1'b1;
    @(negedge core_clk) line_event[4] = 1'b0;
    cycles(2);
    expect_eq("host_irq_n, bit 2 pending, masked", 32'(host_irq_n), 32'd1);
    spi_write(15'h0006, 32'h0000_0003);
    expect_eq("host_irq_n, bit 2 pending, bits 0 and 1 unmasked", 32'(host_irq_n), 32'd1);
    spi_write(15'h0006, 32'h0000_0004);
    expect_eq("host_irq_n, bit 2 pending and unmasked", 32'(host_irq_n), 32'd0);
    spi_write(15'h0005, 32'h0000_0004);
    expect_eq("host_irq_n after the clear", 32'(host_irq_n), 32'd1);
    link_active = 8'h00;
    cycles(3);
    expect_eq("host_irq_n, link 7 pending, masked", 32'(host_irq_n), 32'd1);
    spi_write(15'h0006, 32'h0000_8000);
    expect_eq("host_irq_n, link 7 unmasked", 32'(host_irq_n), 32'd0);
    spi_write(15'h0006, 32'h0);
    expect_eq("host_irq_n, mask removed", 32'(host_irq_n), 32'd1);
    spi_write(15'h0005, 32'hFFFF);
    finish();

    start("interrupt clear meets a new event in the same cycle");
    @(negedge core_clk) line_event[4] = 1'b1;
    @(negedge core_clk) line_event[4] = 1'b0;
    read_expect("bit 2 set", 15'h0005, 32'h0004);
    fork
      spi_write(15'h0005, 32'h0000_0004);
      begin
        @(negedge core_clk iff dut.write_strobe);
        line_event[4] = 1'b1;
        @(negedge core_clk);
        line_event[4] = 1'b0;
      end
    join
    read_expect("bit 2 still set", 15'h0005, 32'h0004);
    spi_write(15'h0005, 32'h0000_0004);
    read_expect("bit 2 cleared", 15'h0005, 32'h0);
    finish();
  endtask

  function automatic logic [63:0] trace_word(int n);
    return {32'(n * 32'h0101_0001 + 32'h1000_0000), 32'(32'hA500_0000 ^ (n * 32'h0000_0F0F))};
  endfunction

  task automatic trace_entries(int first, int count, bit back_to_back);
    for (int n = first; n < first + count; n++) begin
      @(negedge core_clk);
      trace_valid = 1'b1;
      trace_data = trace_word(n);
      if (!back_to_back) begin
        @(negedge core_clk);
        trace_valid = 1'b0;
        trace_data = '1;
      end
    end
    @(negedge core_clk);
    trace_valid = 1'b0;
    trace_data = '0;
  endtask

  task automatic read_trace(int entry, int expected_word);
    logic [63:0] expected;
    expected = trace_word(expected_word);
    read_expect($sformatf("trace entry %0d low", entry), 15'(16'h0800 + 2 * entry), expected[31:0]);
    read_expect($sformatf("trace entry %0d high", entry), 15'(16'h0801 + 2 * entry), expected[63:32]);
  endtask

  task automatic check_trace();
    start("trace capture stays off until armed");
    trace_entries(5000, 6, 1'b0);
    read_expect("TRACE_STATUS", 15'h0008, 32'h0);
    finish();

    start("trace capture of armed grants and readout");
    spi_write(15'h0002, 32'h0000_0003);
    read_expect("CONTROL armed", 15'h0002, 32'h0000_0003);
    trace_entries(0, 6, 1'b0);
    trace_entries(6, 4, 1'b1);
    read_expect("TRACE_STATUS after 10", 15'h0008, 32'd10);
    for (int e = 0; e < 10; e++) read_trace(e, e);
    finish();

    start("trace fills at 1,024 entries and stops");
    trace_entries(10, 1014, 1'b1);
    read_expect("TRACE_STATUS full", 15'h0008, 32'h0000_0800);
    trace_entries(7000, 5, 1'b0);
    read_expect("TRACE_STATUS still full", 15'h0008, 32'h0000_0800);
    // every address bit set and clear, both ends and a spread between
    for (int e = 0; e < 1024; e++)
      if (e < 8 || e > 1015 || $countones(e) == 1 || $countones(e) == 9 || e % 41 == 0) read_trace(e, e);
    finish();

    start("trace clear restarts the capture");
    spi_write(15'h0002, 32'h0000_0007);
    read_expect("CONTROL, clear bit reads zero", 15'h0002, 32'h0000_0003);
    read_expect("TRACE_STATUS cleared", 15'h0008, 32'h0);
    trace_entries(2000, 2, 1'b0);
    read_expect("TRACE_STATUS after 2", 15'h0008, 32'd2);
    read_trace(0, 2000);
    read_trace(1, 2001);
    read_trace(2, 2);
    spi_write(15'h0002, 32'h0000_0001);
    trace_entries(3000, 3, 1'b0);
    read_expect("TRACE_STATUS after disarm", 15'h0008, 32'd2);
    read_trace(2, 2);
    spi_write(15'h0002, 32'h0000_0005);
    read_expect("TRACE_STATUS cleared while disarmed", 15'h0008, 32'h0);
    finish();
  endtask

  int soft_core_cycles;
  always @(posedge core_clk) if (soft_rst[0]) soft_core_cycles++;

  task automatic check_soft_reset();
    start("SOFT_RESET domain bits hold until written zero");
    spi_write(15'h0003, 32'hFFFF_FF0E);
    read_expect("SOFT_RESET", 15'h0003, 32'h0000_FF0E);
    expect_eq("soft_rst port", 32'(soft_rst), 32'hE);
    expect_eq("client_soft_rst port", 32'(client_soft_rst), 32'hFF);
    cycles(100);
    expect_eq("soft_rst port later", 32'(soft_rst), 32'hE);
    spi_write(15'h0003, 32'h0000_2404);
    read_expect("SOFT_RESET", 15'h0003, 32'h0000_2404);
    expect_eq("soft_rst port", 32'(soft_rst), 32'h4);
    expect_eq("client_soft_rst port", 32'(client_soft_rst), 32'h24);
    spi_write(15'h0003, 32'h0);
    read_expect("SOFT_RESET released", 15'h0003, 32'h0);
    expect_eq("soft_rst port released", 32'(soft_rst), 32'h0);
    expect_eq("client_soft_rst port released", 32'(client_soft_rst), 32'h0);
    finish();

    start("SOFT_RESET bit 0 resets core and clears itself");
    spi_write(15'h0016, 32'd9);
    spi_write(15'h0007, 32'd3);
    read_expect("WEIGHT[6] before", 15'h0016, 32'd9);
    soft_core_cycles = 0;
    spi_write(15'h0003, 32'h0000_0001);
    expect_eq("cycles with soft_rst[0] high", 32'(soft_core_cycles > 0), 32'd1);
    expect_eq("soft_rst port after", 32'(soft_rst), 32'h0);
    read_expect("SOFT_RESET after", 15'h0003, 32'h0);
    read_expect("WEIGHT[6] back to reset value", 15'h0016, 32'd1);
    read_expect("ADVERTISED back to reset value", 15'h0007, 32'd6);
    read_expect("ID after the soft reset", 15'h0000, 32'h494C_5348);
    finish();
  endtask

  task automatic check_reset_edges();
    logic [31:0] value;
    start("no transfer is accepted during reset");
    power_rst = 1'b1;
    cycles(2);
    spi_write(15'h0011, 32'h77);
    cycles(2);
    power_rst = 1'b0;
    cycles(5);
    read_expect("WEIGHT[1] written during reset", 15'h0011, 32'd1);
    finish();

    start("write begun in reset and finished after it");
    power_rst = 1'b1;
    cycles(2);
    fork
      spi_write(15'h0012, 32'h99);
      begin
        #(spi_half * 40);
        @(negedge core_clk);
        power_rst = 1'b0;
      end
    join
    for (int i = 0; i < 8; i++) read_expect($sformatf("WEIGHT[%0d]", i), 15'(16'h0010 + i), 32'd1);
    read_expect("CONTROL", 15'h0002, 32'h1);
    read_expect("ADVERTISED", 15'h0007, 32'd6);
    finish();

    start("transaction in the first cycle after core reset");
    power_rst = 1'b1;
    cycles(3);
    power_rst = 1'b0;
    @(negedge core_rst);
    spi_read(15'h0000, value);
    expect_eq("ID read from the first cycle", value, 32'h494C_5348);
    power_rst = 1'b1;
    cycles(3);
    power_rst = 1'b0;
    @(negedge core_rst);
    spi_write(15'h0017, 32'h5C);
    read_expect("WEIGHT[7] written from the first cycle", 15'h0017, 32'h5C);
    spi_write(15'h0017, 32'h1);
    finish();
  endtask

  initial begin
    power_on_reset();
    check_reset_values("5 MHz");
    check_status_inputs("5 MHz");
    check_read_write("5 MHz");
    check_counters("5 MHz");
    check_counter_clear_collision();
    check_saturation();
    check_read_while_counting();
    check_read_meets_event();
    check_interrupts();
    check_trace();
    check_soft_reset();
    check_advertised();
    check_reset_edges();

    // slower host clock, with a half period that drifts against the core clock
    spi_half = 517ns;
    power_on_reset();
    check_reset_values("0.97 MHz");
    check_status_inputs("0.97 MHz");
    check_read_write("0.97 MHz");
    check_counters("0.97 MHz");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
