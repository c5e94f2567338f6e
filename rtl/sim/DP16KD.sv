// Simulation model of the ECP5 DP16KD, not for synthesis
//
// The block holds 2,048 nine-bit bytes. Each port reads and writes with its
// own clock, and a port of 36 bits (port A writing, port B reading, as Yosys
// maps PDPW16KD) uses the pins of both ports. Widths 1, 2 and 4 reach only the
// low eight bits of each byte. REGMODE "NOREG" is modelled, and the cell
// library of Yosys has the DP16KD as a black box only, so the netlist needs
// this model to simulate at all.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  // verilator lint_off UNUSEDPARAM
  // accepted to match the cell library, with no effect here
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter int WID = 0,
  // verilator lint_on UNUSEDPARAM
  parameter logic [319:0] INITVAL_00 = '0, parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0, parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0, parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0, parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0, parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0, parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0, parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0, parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0, parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0, parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0, parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0, parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0, parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0, parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0, parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0, parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0, parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36;

  // pins as buses
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;
  logic [35:0] out_a, out_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a  = {CSA2, CSA1, CSA0};
  assign select_b  = {CSB2, CSB1, CSB0};

  // A 36-bit read comes out on both ports' pins.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

  // chip select decode, given as "0b101" or as a number
  function automatic logic [2:0] decode(input logic [39:0] text);
    if (text[39:24] != "0b")
      return text[2:0];
    for (int i = 0; i < 3; i++)
      decode[i] = text[8 * i +: 8] == "1";
  endfunction

  localparam logic [2:0] DECODE_A = decode(CSDECODE_A);
  localparam logic [2:0] DECODE_B = decode(CSDECODE_B);

  // storage and configuration
  logic [8:0] bytes [2048];

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  function automatic bit width_modelled(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Each INITVAL holds sixteen 18-bit words, one in every 20 bits, and
  // configuration clears the output latches.
  initial begin
    for (int word = 0; word < 1024; word++) begin
      bytes[2 * word]     = INITVAL[20 * word +: 9];
      bytes[2 * word + 1] = INITVAL[20 * word + 9 +: 9];
    end
    out_a = '0;
    out_b = '0;
    if (!width_modelled(DATA_WIDTH_A) || !width_modelled(DATA_WIDTH_B) || WIDE != (DATA_WIDTH_B == 36)
        || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
      $display("DP16KD model: widths %0d and %0d, REGMODE %s and %s, CLKAMUX %s, CLKBMUX %s are not modelled",
               DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, CLKAMUX, CLKBMUX);
      $finish;
    end
  end

  // Widths of 9 bits and more address whole bytes. Narrower words take the
  // low eight bits of a byte, and the address counts bits.
  function automatic int first_byte(input int width, input logic [13:0] address);
    if (width >= 9)
      return int'(address[13:3]) / (width / 9) * (width / 9);
    return int'(address[13:3]);
  endfunction

  function automatic int byte_count(input int width);
    return width >= 9 ? width / 9 : 1;
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    int first;
    first = first_byte(width, address);
    read_word = '0;
    if (width >= 9)
      for (int k = 0; k < width / 9; k++)
        read_word[9 * k +: 9] = bytes[first + k];
    else
      for (int k = 0; k < width; k++)
        read_word[k] = bytes[first][int'(address[2:0]) / width * width + k];
  endfunction

  // The bytes of a word after a write. Address bits 3 to 0 enable the bytes
  // of a 36-bit word and bits 1 and 0 those of an 18-bit word.
  function automatic logic [35:0] written_bytes(input int width, input logic [13:0] address,
                                                input logic [35:0] data);
    int first;
    first = first_byte(width, address);
    written_bytes = '0;
    for (int k = 0; k < byte_count(width); k++)
      written_bytes[9 * k +: 9] = bytes[first + k];
    if (width >= 9) begin
      for (int k = 0; k < width / 9; k++)
        if (width == 9 || address[k])
          written_bytes[9 * k +: 9] = data[9 * k +: 9];
    end else begin
      for (int k = 0; k < width; k++)
        written_bytes[int'(address[2:0]) / width * width + k] = data[k];
    end
  endfunction

  function automatic logic [35:0] written_word(input int width, input logic [13:0] address,
                                               input logic [35:0] data);
    logic [35:0] after;
    after = written_bytes(width, address, data);
    if (width >= 9)
      return after;
    written_word = '0;
    for (int k = 0; k < width; k++)
      written_word[k] = after[int'(address[2:0]) / width * width + k];
  endfunction

  // Writes land after the edge, so a read at the same edge sees the old data.
  // A synchronous reset of the output also blocks the port's write.
  logic write_a, write_b;

  assign write_a = CEA && select_a == DECODE_A && WEA && !(RESETMODE == "SYNC" && RSTA);
  assign write_b = CEB && select_b == DECODE_B && WEB && !(RESETMODE == "SYNC" && RSTB);

  // verilator lint_off MULTIDRIVEN
  always @(posedge CLKA) begin
    if (write_a) begin
      logic [35:0] after;
      after = written_bytes(DATA_WIDTH_A, address_a, WIDE ? {data_in_b, data_in_a} : {18'b0, data_in_a});
      for (int k = 0; k < byte_count(DATA_WIDTH_A); k++)
        bytes[first_byte(DATA_WIDTH_A, address_a) + k] <= after[9 * k +: 9];
    end
  end

  always @(posedge CLKB) begin
    if (write_b) begin
      logic [35:0] after;
      after = written_bytes(DATA_WIDTH_B, address_b, {18'b0, data_in_b});
      for (int k = 0; k < byte_count(DATA_WIDTH_B); k++)
        bytes[first_byte(DATA_WIDTH_B, address_b) + k] <= after[9 * k +: 9];
    end
  end
  // verilator lint_on MULTIDRIVEN

  // output latches
  logic clear_a, clear_b;

  assign clear_a = RESETMODE == "ASYNC" && RSTA;
  assign clear_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge CLKA or posedge clear_a) begin
    if (RSTA)
      out_a <= '0;
    else if (CEA && select_a == DECODE_A && !WIDE) begin
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        out_a <= read_word(DATA_WIDTH_A, address_a);
      else if (WRITEMODE_A == "WRITETHROUGH")
        out_a <= written_word(DATA_WIDTH_A, address_a, {18'b0, data_in_a});
    end
  end

  always @(posedge CLKB or posedge clear_b) begin
    if (RSTB)
      out_b <= '0;
    else if (CEB && select_b == DECODE_B) begin
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= read_word(DATA_WIDTH_B, address_b);
      else if (WRITEMODE_B == "WRITETHROUGH")
        out_b <= written_word(DATA_WIDTH_B, address_b, {18'b0, data_in_b});
    end
  end

endmodule
