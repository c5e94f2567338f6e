// Fibre Channel characters, ordered sets and CRC-32
package fc_pkg;

  import ilish_pkg::*;

  // characters
  // Ordered set values follow the delimiter and primitive tables of the
  // Fibre Channel Interface Manual (Seagate), Rev. D, tables 4 and 6, which
  // restate FC-PH. Every ordered set starts with K28.5 and carries no other
  // special character.
  localparam logic [7:0] K28_5 = 8'hbc;
  localparam logic [7:0] D21_4 = 8'h95;
  localparam logic [7:0] D21_5 = 8'hb5;
  localparam logic [7:0] D10_4 = 8'h8a;
  localparam logic [7:0] D10_5 = 8'haa;
  localparam logic [7:0] D21_3 = 8'h75;
  localparam logic [7:0] D21_6 = 8'hd5;
  localparam logic [7:0] D21_7 = 8'hf5;
  localparam logic [7:0] D25_4 = 8'h99;

  // primitive signals and sequences, negative beginning disparity
  localparam logic [31:0] OS_IDLE  = 32'hbc95_b5b5;
  localparam logic [31:0] OS_R_RDY = 32'hbc95_4a4a;
  localparam logic [31:0] OS_NOS   = 32'hbc55_bf45;
  localparam logic [31:0] OS_OLS   = 32'hbc35_8a55;
  localparam logic [31:0] OS_LR    = 32'hbc49_bf49;
  localparam logic [31:0] OS_LRR   = 32'hbc35_bf49;

  // primitive sequence being received, passed as a level to the transmitter
  typedef enum logic [2:0] {
    SEQ_NONE = 3'd0,
    SEQ_IDLE = 3'd1,
    SEQ_LR   = 3'd2,
    SEQ_LRR  = 3'd3,
    SEQ_OLS  = 3'd4,
    SEQ_NOS  = 3'd5
  } rx_sequence_e;

  // start of frame, K28.5 D21.5 then the class character twice
  function automatic logic [7:0] sof_char(input logic [3:0] code);
    case (code)
      SOF_C1:  return 8'h17;   // D23.0
      SOF_I1:  return 8'h57;   // D23.2
      SOF_N1:  return 8'h37;   // D23.1
      SOF_I2:  return 8'h55;   // D21.2
      SOF_N2:  return 8'h35;   // D21.1
      SOF_I3:  return 8'h56;   // D22.2
      SOF_N3:  return 8'h36;   // D22.1
      SOF_C4:  return 8'h19;   // D25.0
      SOF_I4:  return 8'h59;   // D25.2
      SOF_N4:  return 8'h39;   // D25.1
      SOF_F:   return 8'h58;   // D24.2
      default: return 8'h56;
    endcase
  endfunction

  function automatic logic [31:0] sof_word(input logic [3:0] code);
    return {K28_5, D21_5, sof_char(code), sof_char(code)};
  endfunction

  // {valid, code}
  function automatic logic [4:0] sof_decode(input logic [31:0] word);
    logic [4:0] result;
    result = '0;
    if (word[31:16] == {K28_5, D21_5} && word[15:8] == word[7:0])
      for (int code = 0; code <= int'(SOF_F); code++)
        if (word[7:0] == sof_char(4'(code)))
          result = {1'b1, 4'(code)};
    return result;
  endfunction

  // end of frame
  // The second character is chosen by the running disparity before the EOF
  // so that the disparity is negative after it: D21.4 or D10.4 when it is
  // negative, D21.5 or D10.5 when it is positive. The invalid forms (EOFni,
  // EOFdti, EOFrti) use D10.x.
  function automatic logic [7:0] eof_char(input logic [2:0] code);
    case (code)
      EOF_T:   return D21_3;
      EOF_N:   return D21_6;
      EOF_A:   return D21_7;
      EOF_NI:  return D21_6;
      EOF_DT:  return D21_4;
      EOF_DTI: return D21_4;
      EOF_RT:  return D25_4;
      default: return D25_4;   // EOF_RTI
    endcase
  endfunction

  function automatic logic eof_invalid_form(input logic [2:0] code);
    return code == EOF_NI || code == EOF_DTI || code == EOF_RTI;
  endfunction

  function automatic logic [31:0] eof_word(input logic [2:0] code, input logic rd_positive);
    logic [7:0] second;
    if (eof_invalid_form(code))
      second = rd_positive ? D10_5 : D10_4;
    else
      second = rd_positive ? D21_5 : D21_4;
    return {K28_5, second, eof_char(code), eof_char(code)};
  endfunction

  // {valid, code}; either disparity form is accepted
  function automatic logic [3:0] eof_decode(input logic [31:0] word);
    logic [3:0] result;
    logic       invalid_form;
    logic       valid_form;
    result = '0;
    invalid_form = word[23:16] == D10_4 || word[23:16] == D10_5;
    valid_form = word[23:16] == D21_4 || word[23:16] == D21_5;
    if (word[31:24] == K28_5 && word[15:8] == word[7:0])
      for (int code = 0; code <= int'(EOF_RTI); code++)
        if (word[7:0] == eof_char(3'(code))
            && (eof_invalid_form(3'(code)) ? invalid_form : valid_form))
          result = {1'b1, 3'(code)};
    return result;
  endfunction

  // running disparity
  // A character flips the running disparity when exactly one of its 6b and 4b
  // sub-blocks is unbalanced. Unbalanced 6b codes are D.0, 1, 2, 4, 8, 15, 16,
  // 23, 24, 27, 29, 30, 31 and K.28. Unbalanced 4b codes are x.0, x.4 and x.7.
  localparam logic [31:0] UNBALANCED_6B = 32'he981_8117;

  function automatic logic char_flips_disparity(input logic [7:0] char, input logic k);
    logic six;
    logic four;
    six = UNBALANCED_6B[char[4:0]] || (k && char[4:0] == 5'd28);
    four = char[7:5] == 3'd0 || char[7:5] == 3'd4 || char[7:5] == 3'd7;
    return six ^ four;
  endfunction

  function automatic logic word_flips_disparity(input logic [31:0] word, input logic k_first);
    return char_flips_disparity(word[31:24], k_first) ^ char_flips_disparity(word[23:16], 1'b0)
         ^ char_flips_disparity(word[15:8], 1'b0) ^ char_flips_disparity(word[7:0], 1'b0);
  endfunction

  // CRC-32
  // Generator 0x04C11DB7, preset to all ones, characters taken in transmission
  // order (bits [31:24] of a word first) and each character least significant
  // bit first, as the 8b/10b encoder sends it. This is the Ethernet FCS rule
  // applied to the frame's bytes, so the register here is kept reflected (bit
  // 0 holds the x^31 term). The CRC field is the complemented register, its
  // low byte in the first character. Running the check over header, payload
  // and CRC field leaves 0xDEBB20E3 in this register, which is the remainder
  // 0xC704DD7B that FC-PH gives for a good frame, read with the bit order
  // reversed. Frames are checked against that residue.
  localparam logic [31:0] CRC32_INIT = 32'hffff_ffff;
  localparam logic [31:0] CRC32_RESIDUE = 32'hdebb_20e3;
  localparam logic [31:0] CRC32_POLY_REFLECTED = 32'hedb8_8320;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? CRC32_POLY_REFLECTED : 32'h0);
    return c;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--)
      c = crc32_byte(c, word[8*i +: 8]);
    return c;
  endfunction

  // Parallel form of crc32_word. Every register bit is shifted out exactly
  // once over a word, in the order the word's bits come in, so the step equals
  // crc32_word(crc ^ byte-swapped word, 0). That is linear, and each bit is the
  // parity of a fixed set of the 32 mixed bits, taken from crc32_word at
  // elaboration. Synthesis builds a balanced XOR tree for each, where the byte
  // loop left the register's own feedback eight LUTs deep. The set of bit j is
  // in [32j+31:32j].
  function automatic logic [1023:0] crc32_word_masks();
    logic [1023:0] masks;
    logic [31:0]   column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(32'(1) << i, 32'h0);
      for (int j = 0; j < 32; j++) masks[32 * j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [1023:0] CRC32_WORD_MASKS = crc32_word_masks();

  function automatic logic [31:0] crc32_word_parallel(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] mixed;
    logic [31:0] c;
    mixed = crc ^ {word[7:0], word[15:8], word[23:16], word[31:24]};
    for (int j = 0; j < 32; j++) c[j] = ^(mixed & CRC32_WORD_MASKS[32 * j +: 32]);
    return c;
  endfunction

  // row word k at bits [32k+31:32k], word 0 earliest; words counts 1 to 4
  function automatic logic [31:0] crc32_row(input logic [31:0] crc, input logic [127:0] row,
                                            input logic [2:0] words);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 4; k++)
      if (k < int'(words))
        c = crc32_word(c, row[32*k +: 32]);
    return c;
  endfunction

  // CRC word to transmit after the last data word
  function automatic logic [31:0] crc32_field(input logic [31:0] crc);
    logic [31:0] inverted;
    inverted = ~crc;
    return {inverted[7:0], inverted[15:8], inverted[23:16], inverted[31:24]};
  endfunction

  // register after header, payload and CRC field of a good frame
  function automatic logic crc32_check(input logic [31:0] crc);
    return crc == CRC32_RESIDUE;
  endfunction

endpackage
