// The block RAM forms as RTL and as a netlist side by side
module tb_block_rams;
  timeunit 1ps;
  timeprecision 1ps;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        rst = 1'b0;
  logic        wide_write = 1'b0, wide_read = 1'b0;
  logic [8:0]  wide_write_address, wide_read_address;
  logic [3:0]  wide_byte_enable;
  logic [35:0] wide_write_data;
  logic        byte_write_a = 1'b0, byte_write_b = 1'b0;
  logic [10:0] byte_address_a, byte_address_b;
  logic [8:0]  byte_write_data_a, byte_write_data_b;
  logic        half_write = 1'b0, half_read = 1'b0;
  logic [1:0]  half_byte_enable;
  logic [9:0]  half_address_a, half_address_b;
  logic [17:0] half_write_data;
  logic        nibble_write = 1'b0;
  logic [11:0] nibble_address_a, nibble_address_b;
  logic [3:0]  nibble_write_data;

  // outputs, 0 from the RTL and 1 from the netlist
  logic [35:0] wide_read_data [2];
  logic [8:0]  byte_read_data_a [2], byte_read_data_b [2];
  logic [17:0] half_read_data_a [2], half_read_data_b [2];
  logic [3:0]  nibble_read_data [2];

  block_rams u_rtl (
    .*,
    .wide_read_data   (wide_read_data[0]),
    .byte_read_data_a (byte_read_data_a[0]),
    .byte_read_data_b (byte_read_data_b[0]),
    .half_read_data_a (half_read_data_a[0]),
    .half_read_data_b (half_read_data_b[0]),
    .nibble_read_data (nibble_read_data[0])
  );

  block_rams_netlist u_netlist (
    .*,
    .wide_read_data   (wide_read_data[1]),
    .byte_read_data_a (byte_read_data_a[1]),
    .byte_read_data_b (byte_read_data_b[1]),
    .half_read_data_a (half_read_data_a[1]),
    .half_read_data_b (half_read_data_b[1]),
    .nibble_read_data (nibble_read_data[1])
  );

  // The periods have no short common multiple, so an edge of one clock
  // rarely meets an edge of the other, where the two ports' order is free.
  always #5000 write_clk = ~write_clk;
  always #6667 read_clk = ~read_clk;

  // Addresses stay in a few words, so that most reads find written data.
  always @(negedge write_clk) begin
    wide_write         <= 1'($urandom);
    wide_write_address <= 9'($urandom_range(15));
    wide_byte_enable   <= 4'($urandom);
    wide_write_data    <= {4'($urandom), $urandom};
    byte_write_a       <= 1'($urandom);
    byte_address_a     <= 11'($urandom_range(31));
    byte_write_data_a  <= 9'($urandom);
    half_write         <= 1'($urandom);
    half_read          <= 1'($urandom);
    half_byte_enable   <= 2'($urandom);
    half_address_a     <= 10'($urandom_range(15));
    half_write_data    <= 18'($urandom);
    nibble_write       <= 1'($urandom);
    nibble_address_a   <= 12'($urandom_range(63));
    nibble_write_data  <= 4'($urandom);
  end

  always @(negedge read_clk) begin
    wide_read         <= 1'($urandom);
    wide_read_address <= 9'($urandom_range(15));
    byte_write_b      <= 1'($urandom);
    byte_address_b    <= 11'($urandom_range(31));
    byte_write_data_b <= 9'($urandom);
    half_address_b    <= 10'($urandom_range(15));
    nibble_address_b  <= 12'($urandom_range(63));
    rst               <= $urandom_range(40) == 0;
  end

  // compare after every edge
  int compared = 0;
  int differed = 0;

  always @(posedge write_clk or posedge read_clk) begin
    #100;
    compared++;
    if (wide_read_data[0] !== wide_read_data[1] || byte_read_data_a[0] !== byte_read_data_a[1]
        || byte_read_data_b[0] !== byte_read_data_b[1] || half_read_data_a[0] !== half_read_data_a[1]
        || half_read_data_b[0] !== half_read_data_b[1] || nibble_read_data[0] !== nibble_read_data[1]) begin
      differed++;
      if (differed <= 5)
        $display("ERROR at %0d ns, RTL and netlist: 36 bits %h %h, 9 bits %h %h and %h %h, 18 bits %h %h and %h %h, 4 bits %h %h",
                 $time / 1000, wide_read_data[0], wide_read_data[1], byte_read_data_a[0], byte_read_data_a[1],
                 byte_read_data_b[0], byte_read_data_b[1], half_read_data_a[0], half_read_data_a[1],
                 half_read_data_b[0], half_read_data_b[1], nibble_read_data[0], nibble_read_data[1]);
    end
  end

  initial begin
    #20ms;
    $display("%0d comparisons, %0d differ", compared, differed);
    $display("%s", differed == 0 && compared > 0 ? "1 passed, 0 failed" : "0 passed, 1 failed");
    $finish;
  end
endmodule
