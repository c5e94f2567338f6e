// One direction of the line: 16 lanes and the forwarded clock
//
// Every edge of the forwarded clock opens a bit slot. The slot's clock level
// and the 16 lanes, sampled in the middle of the slot, go into a ring, and
// are played out at the far pins one line delay later, lane n taking the
// value of the slot skew[n] bits earlier. A monitor finds the markers,
// descrambles and parses the words as they come in, so that errors can be
// aimed at one word (a tag of a given frame, a data word) while that word is
// still in the ring. The line can also be cut, fed noise, or lose a lane.
module line_model #(
  parameter string NAME = "line"
) (
  input  logic [15:0] tx_data,
  input  logic        tx_fwd_clk,
  input  logic        tx_enable,
  output logic [15:0] rx_data,
  output logic        rx_fwd_clk,
  output logic        los
);
  timeunit 1ps;
  timeprecision 1ps;

  import ilish_pkg::*;
  import tb_top_pkg::*;

  localparam int RING = 32768;
  localparam int BIT_PS = 2000;

  // settings
  longint delay_ps = 200_000;
  int     skew[16];
  bit     los_on_outage = 1;
  bit     noise_on_outage = 0;
  bit     lane_dead[16];
  real    tag_error_rate = 0.0;
  real    word_error_rate = 0.0;

  // slot ring
  longint     slot_time[RING];
  logic       slot_clock[RING];
  logic [15:0] slot_lanes[RING];
  logic       slot_enable[RING];
  longint     slots_in = 0;
  longint     slots_out = 0;
  event       slot_added;

  // sample phase, found from where lane 0 changes after a clock edge
  longint last_edge = 0;
  int     phase_ps = 1000;
  int     phase_votes[4];
  int     transitions = 0;

  always @(tx_data[0]) begin
    if (transitions < 256 && last_edge > 0) begin
      longint offset;
      offset = ($time - last_edge) % BIT_PS;
      phase_votes[offset * 4 / BIT_PS]++;
      transitions++;
      if (transitions == 256) begin
        int best;
        best = 0;
        for (int i = 1; i < 4; i++)
          if (phase_votes[i] > phase_votes[best])
            best = i;
        phase_ps = (best * BIT_PS / 4 + BIT_PS / 8 + BIT_PS / 2) % BIT_PS;
        note($sformatf("%s: lanes change %0d ps after the clock edge, sampled at +%0d ps", NAME,
                       best * BIT_PS / 4 + BIT_PS / 8, phase_ps));
      end
    end
  end

  always @(tx_fwd_clk) begin
    longint index;
    if (tx_fwd_clk === 1'b0 || tx_fwd_clk === 1'b1) begin
      last_edge = $time;
      if (slots_in - slots_out >= RING)
        fail($sformatf("%s: more than %0d slots in flight, the line delay exceeds the model's ring", NAME, RING));
      index = slots_in % RING;
      slot_time[index] = $time;
      slot_clock[index] = tx_fwd_clk;
      slot_enable[index] = tx_enable;
      #(phase_ps);
      slot_lanes[index] = tx_enable ? tx_data : 16'h0000;
      slots_in++;
      monitor_slot(index);
      ->slot_added;
    end
  end

  // outage, in output time
  bit      down = 0;
  longint  down_until = 0;

  task automatic cut(input longint duration_ps, input bit noise);
    noise_on_outage = noise;
    down = 1;
    down_until = $time + duration_ps;
    if (noise)
      note($sformatf("%s: line down for %0d ns, noise", NAME, duration_ps / 1000));
    else
      note($sformatf("%s: line down for %0d ns", NAME, duration_ps / 1000));
  endtask

  // play out
  initial begin
    rx_data = '0;
    rx_fwd_clk = 1'b0;
    los = 1'b0;
    forever begin
      longint index;
      longint due;
      logic [15:0] lanes;
      if (slots_out >= slots_in)
        @(slot_added);
      else begin
        index = slots_out % RING;
        due = slot_time[index] + delay_ps;
        if (due > $time)
          #(due - $time);
        for (int n = 0; n < 16; n++) begin
          longint source;
          source = slots_out - skew[n];
          lanes[n] = source < 0 ? 1'b0 : slot_lanes[source % RING][n];
          if (lane_dead[n])
            lanes[n] = 1'b0;
        end
        if (down && $time >= down_until) begin
          down = 0;
          note($sformatf("%s: line back", NAME));
        end
        if (!slot_enable[index]) begin
          los = 1'b1;
          rx_data = '0;
          rx_fwd_clk = 1'b0;
        end else if (down) begin
          los = los_on_outage;
          if (noise_on_outage) begin
            rx_data = 16'($urandom);
            rx_fwd_clk = 1'($urandom);
          end else begin
            rx_data = '0;
            rx_fwd_clk = 1'b0;
          end
        end else begin
          los = 1'b0;
          rx_data = lanes;
          rx_fwd_clk = slot_clock[index];
        end
        slots_out++;
      end
    end
  end

  // monitor
  localparam logic [15:0] MARKER_BITS = 16'b1111_0000_0011_1010;

  typedef enum int {
    AIM_TAG,
    AIM_DATA,
    AIM_CREDIT
  } aim_e;

  typedef struct {
    aim_e kind;
    int   client;
    int   frame_sequence;
    int   cell_index;
    bit   last_only;
    bit   new_epoch_only;
    int   data_index;
    int   skip;
    int   count;
  } aim_t;

  aim_t aims[$];

  logic [15:0] history[16];
  bit          locked = 0;
  int          position = 0;
  int          slot_in_word = 0;
  logic [63:0] raw_word;
  logic [30:0] scrambler;
  longint      word_slot[4];
  int          cell_words_left = 0;
  int          cell_data_index = 0;
  tag_t        cell_tag;
  int          last_epoch[8];
  int          missed_markers = 0;

  // counts for the scenarios
  int     tags_seen[8];
  int     last_sequence[8] = '{default: -1};
  int     last_tags_seen[8];
  int     words_hit = 0;
  int     tags_hit = 0;
  int     data_hit = 0;
  int     credits_hit = 0;
  longint words_seen = 0;
  tag_t   last_hit_tag;
  int     lock_count = 0;
  int     credit_kinds[4];
  int     far_fresh_words = 0;
  // tx_seq of the first fresh credit word of each client since a scenario wrote -1
  int     first_fresh_seq[8] = '{default: -1};

  function automatic void flip(input int slot_of_word, input int lane);
    longint index;
    index = word_slot[slot_of_word] % RING;
    if (slots_out > word_slot[slot_of_word])
      fail($sformatf("%s: a bit error came too late for slot %0d", NAME, word_slot[slot_of_word]));
    slot_lanes[index][lane] = ~slot_lanes[index][lane];
  endfunction

  // one bit error in the word just received; data words only in [31:0],
  // because [63:32] of a cell's last word may be unused
  function automatic void hit_word(input bit low_half);
    flip($urandom_range(3), low_half ? $urandom_range(7) : $urandom_range(15));
    words_hit++;
  endfunction

  function automatic bit aim_matches(input aim_t aim, input aim_e kind, input tag_t tag);
    if (aim.kind != kind)
      return 0;
    if (aim.client >= 0 && int'(tag.client) != aim.client)
      return 0;
    if (aim.frame_sequence >= 0 && int'(tag.seq) != aim.frame_sequence)
      return 0;
    if (aim.cell_index >= 0 && int'(tag.cell_index) != aim.cell_index)
      return 0;
    if (aim.last_only && !tag.last)
      return 0;
    if (aim.new_epoch_only && int'(tag.epoch) == last_epoch[tag.client])
      return 0;
    if (kind == AIM_DATA && aim.data_index != cell_data_index)
      return 0;
    return 1;
  endfunction

  // The first matching aim with nothing left to skip takes the word, and
  // every other matching aim counts it as skipped, so that two aims at the
  // first and second copy of one cell both land.
  function automatic bit take_aim(input aim_e kind, input tag_t tag);
    bit taken;
    int spent;
    taken = 0;
    spent = -1;
    foreach (aims[k]) begin
      if (!aim_matches(aims[k], kind, tag))
        continue;
      if (aims[k].skip > 0)
        aims[k].skip--;
      else if (!taken) begin
        taken = 1;
        aims[k].count--;
        if (aims[k].count <= 0)
          spent = k;
      end
    end
    if (spent >= 0)
      aims.delete(spent);
    return taken;
  endfunction

  function automatic void parse_word(input logic [63:0] word);
    tag_t    tag;
    credit_t credit;
    tag = tag_t'(word);
    credit = credit_t'(word);
    words_seen++;
    if (position % CREDIT_SPACING == CREDIT_SPACING - 1) begin
      if (crc8_56(word[63:8]) == word[7:0]) begin
        credit_kinds[credit.resync]++;
        if (credit.far_fresh)
          far_fresh_words++;
        if (credit.fresh && first_fresh_seq[credit.client] < 0)
          first_fresh_seq[credit.client] = int'(credit.tx_seq);
      end
      if (take_aim(AIM_CREDIT, tag_t'(word)) || (word_error_rate > 0.0
          && real'($urandom) / 4294967296.0 < word_error_rate)) begin
        hit_word(0);
        credits_hit++;
      end
      return;
    end
    if (cell_words_left > 0) begin
      cell_words_left--;
      if (take_aim(AIM_DATA, cell_tag) || (word_error_rate > 0.0
          && real'($urandom) / 4294967296.0 < word_error_rate)) begin
        hit_word(1);
        data_hit++;
      end
      cell_data_index++;
      return;
    end
    if (tag.wtype == LW_TAG && crc8_56(word[63:8]) == word[7:0]) begin
      cell_tag = tag;
      cell_words_left = (int'(tag.words_m1) + 2) / 2;
      cell_data_index = 0;
      tags_seen[tag.client]++;
      last_sequence[tag.client] = int'(tag.seq);
      if (tag.last)
        last_tags_seen[tag.client]++;
      if (take_aim(AIM_TAG, tag) || (tag_error_rate > 0.0
          && real'($urandom) / 4294967296.0 < tag_error_rate)) begin
        hit_word(0);
        tags_hit++;
        last_hit_tag = tag;
        cell_words_left = 0;
      end
      last_epoch[tag.client] = int'(tag.epoch);
    end else if (word_error_rate > 0.0 && real'($urandom) / 4294967296.0 < word_error_rate) begin
      hit_word(0);
    end
  endfunction

  function automatic void monitor_slot(input longint index);
    logic [15:0] lanes;
    bit marker;
    lanes = slot_lanes[index];
    for (int n = 0; n < 16; n++)
      history[n] = {history[n][14:0], lanes[n]};

    if (!locked) begin
      marker = 1;
      for (int n = 0; n < 16; n++)
        if (history[n] != MARKER_BITS)
          marker = 0;
      if (marker) begin
        locked = 1;
        lock_count++;
        position = MARKER_WORDS;
        slot_in_word = 0;
        scrambler = SCRAMBLER_SEED;
        cell_words_left = 0;
        missed_markers = 0;
      end
      return;
    end

    for (int n = 0; n < 16; n++)
      raw_word[4*n + slot_in_word] = lanes[n];
    word_slot[slot_in_word] = slots_in - 1;
    slot_in_word++;
    if (slot_in_word < 4)
      return;
    slot_in_word = 0;

    if (position < MARKER_WORDS) begin
      if (raw_word != marker_word(2'(position))) begin
        missed_markers++;
        if (missed_markers >= 2)
          locked = 0;
      end else if (position == MARKER_WORDS - 1)
        missed_markers = 0;
      if (position == MARKER_WORDS - 1) begin
        scrambler = SCRAMBLER_SEED;
        cell_words_left = 0;
      end
    end else begin
      logic [94:0] step;
      step = scrambler_step(scrambler);
      scrambler = step[94:64];
      parse_word(raw_word ^ step[63:0]);
    end
    position = (position + 1) % MARKER_PERIOD;
  endfunction

  // aiming functions for the scenarios
  function automatic void aim_tag(input int client, input int frame_sequence = -1, input int cell_index = -1,
                                  input bit last_only = 0, input bit new_epoch_only = 0,
                                  input int skip = 0, input int count = 1);
    aim_t aim;
    aim.kind = AIM_TAG;
    aim.client = client;
    aim.frame_sequence = frame_sequence;
    aim.cell_index = cell_index;
    aim.last_only = last_only;
    aim.new_epoch_only = new_epoch_only;
    aim.data_index = 0;
    aim.skip = skip;
    aim.count = count;
    aims.push_back(aim);
  endfunction

  function automatic void aim_credit(input int client, input int skip = 0);
    aim_t aim;
    aim.kind = AIM_CREDIT;
    aim.client = client;
    aim.frame_sequence = -1;
    aim.cell_index = -1;
    aim.last_only = 0;
    aim.new_epoch_only = 0;
    aim.data_index = 0;
    aim.skip = skip;
    aim.count = 1;
    aims.push_back(aim);
  endfunction

  function automatic void aim_data(input int client, input int data_index, input bit last_only = 0,
                                   input int skip = 0, input int frame_sequence = -1,
                                   input int cell_index = -1);
    aim_t aim;
    aim.kind = AIM_DATA;
    aim.client = client;
    aim.frame_sequence = frame_sequence;
    aim.cell_index = cell_index;
    aim.last_only = last_only;
    aim.new_epoch_only = 0;
    aim.data_index = data_index;
    aim.skip = skip;
    aim.count = 1;
    aims.push_back(aim);
  endfunction
endmodule
