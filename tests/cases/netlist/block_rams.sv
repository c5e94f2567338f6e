// The block RAM forms of the image's synthesis, for the DP16KD model check
module block_rams (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst,

  input  logic        wide_write,
  input  logic [8:0]  wide_write_address,
  input  logic [3:0]  wide_byte_enable,
  input  logic [35:0] wide_write_data,
  input  logic        wide_read,
  input  logic [8:0]  wide_read_address,
  output logic [35:0] wide_read_data,

  input  logic        byte_write_a,
  input  logic [10:0] byte_address_a,
  input  logic [8:0]  byte_write_data_a,
  output logic [8:0]  byte_read_data_a,
  input  logic        byte_write_b,
  input  logic [10:0] byte_address_b,
  input  logic [8:0]  byte_write_data_b,
  output logic [8:0]  byte_read_data_b,

  input  logic        half_write,
  input  logic        half_read,
  input  logic [1:0]  half_byte_enable,
  input  logic [9:0]  half_address_a,
  input  logic [17:0] half_write_data,
  output logic [17:0] half_read_data_a,
  input  logic [9:0]  half_address_b,
  output logic [17:0] half_read_data_b,

  input  logic        nibble_write,
  input  logic [11:0] nibble_address_a,
  input  logic [3:0]  nibble_write_data,
  input  logic [11:0] nibble_address_b,
  output logic [3:0]  nibble_read_data
);

  // The device starts every block RAM cleared, and so do these.
  logic [35:0] wide [512];
  logic [8:0]  bytes [2048];
  logic [17:0] halves [1024];
  logic [3:0]  nibbles [4096];

  initial begin
    wide    = '{default: '0};
    bytes   = '{default: '0};
    halves  = '{default: '0};
    nibbles = '{default: '0};
  end

  // 36 bits
  always_ff @(posedge write_clk)
    if (wide_write)
      for (int k = 0; k < 4; k++)
        if (wide_byte_enable[k]) wide[wide_write_address][9*k +: 9] <= wide_write_data[9*k +: 9];

  always_ff @(posedge read_clk or posedge rst)
    if (rst)            wide_read_data <= '0;
    else if (wide_read) wide_read_data <= wide[wide_read_address];

  // 9 bits, read before write
  always_ff @(posedge write_clk) begin
    if (byte_write_a) bytes[byte_address_a] <= byte_write_data_a;
    byte_read_data_a <= bytes[byte_address_a];
  end

  always_ff @(posedge read_clk) begin
    if (byte_write_b) bytes[byte_address_b] <= byte_write_data_b;
    byte_read_data_b <= bytes[byte_address_b];
  end

  // 18 bits with byte enables
  always_ff @(posedge write_clk) begin
    if (half_write)
      for (int k = 0; k < 2; k++)
        if (half_byte_enable[k]) halves[half_address_a][9*k +: 9] <= half_write_data[9*k +: 9];
    if (half_read) half_read_data_a <= halves[half_address_a];
  end

  always_ff @(posedge read_clk) half_read_data_b <= halves[half_address_b];

  // 4 bits
  always_ff @(posedge write_clk)
    if (nibble_write) nibbles[nibble_address_a] <= nibble_write_data;

  always_ff @(posedge read_clk) nibble_read_data <= nibbles[nibble_address_b];

endmodule
