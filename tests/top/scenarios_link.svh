// Link scenario files from tests/cases/link, run against the two images

  // End A is the east image and end B the west one. Each line becomes one
  // step, timed from the moment both images first have the line up.
  typedef struct {
    longint at_ps;
    int     line_number;
    string  text;
  } link_step_t;

  link_step_t  link_steps[$];
  string       link_expects[$];
  int          link_expect_lines[$];
  fc_frame     case_frames[2][8][$];
  int          forgive_below[2][8];
  int          first_sequence[2][8];
  longint      case_start = 0;
  string       spi_jobs[2][$];
  longint      rows_granted[2][8];
  int          egress_overflows[2][8];

  // expectations
  typedef struct {
    int line_number;
    int image;
    int client;
    int first;
    int last;
  } delivery_expect_t;

  delivery_expect_t delivery_expects[$];
  int               share_image = -1;
  int               share_clients[2];
  int               share_ratio[2];
  longint           share_length_ps;
  longint           share_rows[2][2];
  bit               share_closed = 0;

  function automatic longint share_granted(input int k);
    return rows_granted[share_image][share_clients[k]];
  endfunction

  function automatic bit both_locked();
    return `PEEK(0, rx_lock) && `PEEK(1, rx_lock);
  endfunction

  // The share window opens at the first grant to either client after both
  // images have receive lock again, so that it starts with the burst after
  // the outage however long the lock took.
  task automatic share_window();
    longint start;
    longint lock_at;
    longint granted_before[2];
    start = $time;
    while (both_locked() && $time - start < 2000 * US)
      #(100 * NS);
    while (!both_locked() && $time - start < 2000 * US)
      #(100 * NS);
    if (!both_locked()) begin
      fail("no loss and return of receive lock for the share window");
      return;
    end
    lock_at = $time;
    for (int k = 0; k < 2; k++)
      granted_before[k] = share_granted(k);
    while (share_granted(0) == granted_before[0] && share_granted(1) == granted_before[1] && $time - lock_at < 1000 * US)
      #(10 * NS);
    if (share_granted(0) == granted_before[0] && share_granted(1) == granted_before[1]) begin
      fail("no grant to the share clients within 1000 us of the receive lock");
      return;
    end
    for (int k = 0; k < 2; k++)
      share_rows[0][k] = granted_before[k];
    note($sformatf("share window opens at %0d us, %0d ns after the latest receive lock at %0d us",
                   ($time - case_start) / US, ($time - lock_at) / NS, (lock_at - case_start) / US));
    #(share_length_ps);
    for (int k = 0; k < 2; k++)
      share_rows[1][k] = share_granted(k);
    share_closed = 1;
    note($sformatf("share window closes at %0d us", ($time - case_start) / US));
  endtask

`ifndef TB_NO_PEEK
  // rows granted by each scheduler, and egress rows that did not fit
  logic [9:0] last_rows_after[2][8];

`define TB_LINK_PEEKS(INDEX, NAME) \
  always @(posedge u_``NAME.core_clk) \
    if (u_``NAME.core_rst) begin \
      for (int i = 0; i < 8; i++) \
        last_rows_after[INDEX][i] = '0; \
    end else if (u_``NAME.grant_valid) begin \
      rows_granted[INDEX][u_``NAME.grant_client] += \
        longint'(10'(u_``NAME.grant_rows_after - last_rows_after[INDEX][u_``NAME.grant_client])); \
      last_rows_after[INDEX][u_``NAME.grant_client] = u_``NAME.grant_rows_after; \
    end \
  for (genvar i = 0; i < 8; i++) begin : g_overflow_``NAME \
    always @(posedge u_``NAME.core_clk) \
      if (u_``NAME.g_client[i].u_egress_buffer.in_frame && !u_``NAME.g_client[i].u_egress_buffer.fits) \
        egress_overflows[INDEX][i]++; \
  end

  `TB_LINK_PEEKS(0, east)
  `TB_LINK_PEEKS(1, west)
`endif

  function automatic void split_words(input string line, output string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else
        word = {word, line.substr(i, i)};
    end
    if (word != "")
      words.push_back(word);
  endfunction

  function automatic bit is_number(input string text);
    if (text.len() == 0)
      return 0;
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {["0":"9"]}))
        return 0;
    return 1;
  endfunction

  // 40us, 300ns; -1 when the text is not a time
  function automatic longint parse_time(input string text);
    string digits;
    string unit;
    if (text.len() < 3)
      return -1;
    digits = text.substr(0, text.len() - 3);
    unit = text.substr(text.len() - 2, text.len() - 1);
    if (!is_number(digits))
      return -1;
    if (unit == "us")
      return longint'(digits.atoi()) * US;
    if (unit == "ns")
      return longint'(digits.atoi()) * NS;
    return -1;
  endfunction

  function automatic int parse_end(input string text);
    return text == "A" ? 0 : (text == "B" ? 1 : -1);
  endfunction

  function automatic int parse_index(input string text, input int limit);
    if (!is_number(text) || text.atoi() >= limit)
      return -1;
    return text.atoi();
  endfunction

  // n..m, or n.. with last set to -1
  function automatic bit parse_range(input string text, output int first, output int last);
    int dots;
    dots = -1;
    for (int i = 0; i + 1 < text.len(); i++)
      if (text[i] == "." && text[i + 1] == ".") begin
        dots = i;
        break;
      end
    if (dots < 1 || !is_number(text.substr(0, dots - 1)))
      return 0;
    first = text.substr(0, dots - 1).atoi();
    if (dots + 2 == text.len())
      last = -1;
    else if (is_number(text.substr(dots + 2, text.len() - 1)))
      last = text.substr(dots + 2, text.len() - 1).atoi();
    else
      return 0;
    return last < 0 || last >= first;
  endfunction

  function automatic void case_error(input int line_number, input string message);
    fail($sformatf("case line %0d: %s", line_number, message));
  endfunction

  // Read the file; timed lines become steps in time order (a stable sort, so
  // equal times keep file order), the rest are expectations.
  task automatic read_case(input string path, output bit ok);
    int file;
    int line_number;
    string line;
    ok = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      string words[$];
      string text;
      line_number++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = i == 0 ? "" : line.substr(0, i - 1);
          break;
        end
      split_words(line, words);
      if (words.size() == 0)
        continue;
      text = "";
      if (words[0].len() > 2 && words[0].substr(0, 1) == "t=") begin
        longint at;
        at = parse_time(words[0].substr(2, words[0].len() - 1));
        for (int k = 1; k < words.size(); k++)
          text = {text, k > 1 ? " " : "", words[k]};
        if (at < 0 || words.size() < 2)
          case_error(line_number, $sformatf("cannot read the time of '%s'", line));
        else if (!(words[1] inside {"send", "lose", "corrupt", "line", "reset", "hold", "weight", "wait"}))
          case_error(line_number, $sformatf("cannot read '%s'", text));
        else
          add_step(at, line_number, text);
      end else begin
        foreach (words[k])
          text = {text, k > 0 ? " " : "", words[k]};
        link_expects.push_back(text);
        link_expect_lines.push_back(line_number);
      end
    end
    $fclose(file);
    note($sformatf("case %s: %0d steps, %0d expectations", path, link_steps.size(), link_expects.size()));
    ok = 1;
  endtask

  // one SPI queue for each image, so that host steps at one time are taken
  // in order without holding up the line steps
  task automatic spi_worker(input int image);
    forever begin
      string words[$];
      while (spi_jobs[image].size() == 0)
        #(100 * NS);
      split_words(spi_jobs[image][0], words);
      if (words[0] == "weight")
        spi_write(image, 15'h0010 + 15'(words[1].atoi()), words[2].atoi());
      else begin
        spi_write(image, 15'h0003, 32'h1);
        note($sformatf("core reset of the %s image written", image_name(image)));
        for (int i = 0; i < 8; i++)
          client(image, i).allow_cut_frames = 1;

        // The clients' links stay Active through a core reset, and their own
        // credit recovery brings the Link Reset that the proxies wait for.
        #(2 * US);
        for (int i = 0; i < 8; i++)
          client(image, i).do_link_reset = 1;
      end
      void'(spi_jobs[image].pop_front());
    end
  endtask

  task automatic pulse_image_reset(input int image);
    if (image == 0)
      east_rst_n = 1'b0;
    else
      west_rst_n = 1'b0;
    #(2 * US);
    if (image == 0)
      east_rst_n = 1'b1;
    else
      west_rst_n = 1'b1;
    note($sformatf("rst_n of the %s image pulsed", image_name(image)));
  endtask

  function automatic int sequence_of(input int image, input int index, input int frame);
    return (first_sequence[image][index] + frame) % 1024;
  endfunction

  // Each step is checked for its exact shape, and anything else fails.
  task automatic do_step(input link_step_t step);
    string w[$];
    int image;
    int index;
    int first;
    int last;
    int value;
    longint span;
    split_words(step.text, w);
    image = w.size() > 3 ? parse_end(w[2] == "end" ? w[3] : w[2]) : -1;
    if (w.size() == 3 && w[0] == "reset" && w[1] == "end")
      image = parse_end(w[2]);

    if (w.size() == 9 && w[0] == "send" && w[1] == "end" && w[3] == "client" && w[7] == "words"
        && (w[5] == "frame" || w[5] == "frames")) begin
      image = parse_end(w[2]);
      index = parse_index(w[4], 8);
      value = parse_index(w[8], 536);
      if (w[5] == "frame") begin
        first = parse_index(w[6], 1 << 20);
        last = first;
      end else if (!parse_range(w[6], first, last) || last < 0)
        first = -1;
      if (image < 0 || index < 0 || first < 0 || value < HEADER_WORDS + 1) begin
        case_error(step.line_number, $sformatf("cannot read '%s'", step.text));
        return;
      end
      if (first != case_frames[image][index].size()) begin
        case_error(step.line_number, $sformatf("frame %0d sent after %0d frames of that client", first,
                                               case_frames[image][index].size()));
        return;
      end
      for (int n = first; n <= last; n++) begin
        fc_frame f;
        f = data_frame(image, index, 4 * (value - HEADER_WORDS - 1));
        if (n < forgive_below[image][index])
          forgiven_id[f.id] = 1;
        case_frames[image][index].push_back(f);
        client(image, index).send(f);
      end
      return;
    end

    if (w.size() == 12 && w[0] == "lose" && w[1] == "tag" && w[2] == "end" && w[4] == "client"
        && w[6] == "frame" && w[8] == "cell" && w[10] == "copy") begin
      int frame;
      int cell_number;
      int copy;
      index = parse_index(w[5], 8);
      frame = parse_index(w[7], 1 << 20);
      cell_number = parse_index(w[9], 32);
      copy = parse_index(w[11], 100);
      if (image >= 0 && index >= 0 && frame >= 0 && cell_number >= 0 && copy >= 1) begin
        if (image == 0)
          u_east_to_west.aim_tag(index, sequence_of(image, index, frame), cell_number, 0, 0, copy - 1);
        else
          u_west_to_east.aim_tag(index, sequence_of(image, index, frame), cell_number, 0, 0, copy - 1);
        return;
      end
    end

    if (w.size() == 8 && w[0] == "lose" && w[1] == "credit" && w[2] == "end" && w[4] == "client"
        && w[6] == "count") begin
      index = parse_index(w[5], 8);
      value = parse_index(w[7], 1000);
      if (image >= 0 && index >= 0 && value >= 1) begin
        for (int k = 0; k < value; k++)
          if (image == 0)
            u_east_to_west.aim_credit(index);
          else
            u_west_to_east.aim_credit(index);
        return;
      end
    end

    if (w.size() == 10 && w[0] == "corrupt" && w[1] == "data" && w[2] == "end" && w[4] == "client"
        && w[6] == "frame" && w[8] == "cell") begin
      int frame;
      int cell_number;
      index = parse_index(w[5], 8);
      frame = parse_index(w[7], 1 << 20);
      cell_number = parse_index(w[9], 32);
      if (image >= 0 && index >= 0 && frame >= 0 && cell_number >= 0) begin
        if (image == 0)
          u_east_to_west.aim_data(index, 0, 0, 0, sequence_of(image, index, frame), cell_number);
        else
          u_west_to_east.aim_data(index, 0, 0, 0, sequence_of(image, index, frame), cell_number);
        return;
      end
    end

    // The lanes and clock stop without line_los, so the far end sees the
    // markers go missing.
    if (w.size() == 6 && w[0] == "line" && w[1] == "down" && w[2] == "from" && w[4] == "for") begin
      image = parse_end(w[3]);
      span = parse_time(w[5]);
      if (image >= 0 && span > 0) begin
        if (image == 0) begin
          u_east_to_west.los_on_outage = 0;
          u_east_to_west.cut(span, 0);
        end else begin
          u_west_to_east.los_on_outage = 0;
          u_west_to_east.cut(span, 0);
        end
        return;
      end
    end

    if (w.size() == 3 && w[0] == "reset" && w[1] == "end" && image >= 0) begin
      spi_jobs[image].push_back("reset");
      return;
    end

    // rst_n for 2 us, after which the clients' links come up again as at power-on
    if (w.size() == 4 && w[0] == "reset" && w[1] == "image" && w[2] == "end" && image >= 0) begin
      for (int i = 0; i < 8; i++)
        client(image, i).allow_cut_frames = 1;
      fork
        pulse_image_reset(image);
      join_none
      return;
    end

    if (w.size() == 8 && w[0] == "hold" && w[1] == "egress" && w[2] == "end" && w[4] == "client"
        && w[6] == "for") begin
      index = parse_index(w[5], 8);
      span = parse_time(w[7]);
      if (image >= 0 && index >= 0 && span > 0) begin
        client(image, index).hold_rrdy_until = $time + span;
        return;
      end
    end

    if (w.size() == 7 && w[0] == "weight" && w[1] == "end" && w[3] == "client" && w[5] == "value") begin
      index = parse_index(w[4], 8);
      value = parse_index(w[6], 256);
      if (image >= 0 && index >= 0 && value >= 0) begin
        spi_jobs[image].push_back($sformatf("weight %0d %0d", index, value));
        return;
      end
    end

    // The steps after it wait too, so that they land in that phase.
    if (w.size() == 7 && w[0] == "wait" && w[1] == "end" && w[3] == "client" && w[5] == "phase") begin
      int wanted;
      longint began;
      index = parse_index(w[4], 8);
      wanted = w[6] == "REQ" ? 0 : (w[6] == "ACK" ? 1 : (w[6] == "DONE" ? 2 : -1));
      if (image >= 0 && index >= 0 && wanted >= 0) begin
        began = $time;
        while (int'(`PEEK(image, u_link_control.phase_q[index])) != wanted && $time - began < 1000 * US)
          #(10 * NS);
        if (int'(`PEEK(image, u_link_control.phase_q[index])) == wanted)
          note($sformatf("%s client %0d in %s at %0d ns", image_name(image), index, w[6],
                         ($time - case_start) / NS));
        else
          case_error(step.line_number, $sformatf("%s client %0d not in %s within 1000 us", image_name(image),
                                                 index, w[6]));
        return;
      end
    end

    // timed checks made from expectations
    if (w.size() == 3 && w[0] == "check-credit") begin
      image = w[1].atoi();
      index = w[2].atoi();
      if (`PEEK(image, remote_credit[index]) != 10'd512)
        fail($sformatf("%s remote credit of client %0d is %0d rows at %0d us, not 512", image_name(image),
                       index, `PEEK(image, remote_credit[index]), ($time - case_start) / US));
      else
        note($sformatf("%s remote credit of client %0d is full at %0d us", image_name(image), index,
                       ($time - case_start) / US));
      return;
    end
    case_error(step.line_number, $sformatf("cannot read '%s'", step.text));
  endtask


  function automatic void add_step(input longint at_ps, input int line_number, input string text);
    link_step_t step;
    int place;
    step.at_ps = at_ps;
    step.line_number = line_number;
    step.text = text;
    place = link_steps.size();
    while (place > 0 && link_steps[place - 1].at_ps > at_ps)
      place--;
    link_steps.insert(place, step);
  endfunction

  function automatic bit split_pair(input string text, input byte separator, output int first, output int second);
    for (int i = 1; i + 1 < text.len(); i++)
      if (text[i] == separator) begin
        if (!is_number(text.substr(0, i - 1)) || !is_number(text.substr(i + 1, text.len() - 1)))
          return 0;
        first = text.substr(0, i - 1).atoi();
        second = text.substr(i + 1, text.len() - 1).atoi();
        return 1;
      end
    return 0;
  endfunction

  function automatic void read_expectation(input string text, input int line_number);
    string w[$];
    int image;
    int index;
    longint at;
    split_words(text, w);

    if ((w.size() == 8 || (w.size() == 10 && w[8] == "after" && w[9] == "reset")) && w[0] == "expect"
        && w[1] == "delivered" && w[2] == "end" && w[4] == "client" && w[6] == "frames") begin
      delivery_expect_t e;
      e.line_number = line_number;
      e.image = parse_end(w[3]);
      e.client = parse_index(w[5], 8);
      if (e.image >= 0 && e.client >= 0 && parse_range(w[7], e.first, e.last)
          && (w.size() == 10) == (e.last < 0)) begin
        // frames before the first named may be lost across the reset, never repeated
        if (w.size() == 10)
          forgive_below[1 - e.image][e.client] = e.first;
        delivery_expects.push_back(e);
        return;
      end
    end

    if (w.size() == 9 && w[0] == "expect" && w[1] == "credit" && w[2] == "full" && w[3] == "end"
        && w[5] == "client" && w[7] == "by") begin
      image = parse_end(w[4]);
      index = parse_index(w[6], 8);
      at = parse_time(w[8]);
      if (image >= 0 && index >= 0 && at >= 0) begin
        add_step(at, line_number, $sformatf("check-credit %0d %0d", image, index));
        return;
      end
    end

    if (w.size() == 12 && w[0] == "expect" && w[1] == "share" && w[2] == "end" && w[4] == "clients"
        && w[6] == "ratio" && w[8] == "for" && w[10] == "after" && w[11] == "lock" && share_image < 0) begin
      image = parse_end(w[3]);
      at = parse_time(w[9]);
      if (image >= 0 && split_pair(w[5], ",", share_clients[0], share_clients[1])
          && split_pair(w[7], ":", share_ratio[0], share_ratio[1]) && share_clients[0] < 8
          && share_clients[1] < 8 && share_ratio[0] > 0 && share_ratio[1] > 0 && at > 0) begin
        share_image = image;
        share_length_ps = at;
        return;
      end
    end

    // egress overflow is checked in every case
    if (w.size() == 3 && w[0] == "expect" && w[1] == "no" && w[2] == "overflow")
      return;

    case_error(line_number, $sformatf("cannot read '%s'", text));
  endfunction

  task automatic check_case_end();
    foreach (delivery_expects[k]) begin
      delivery_expect_t e;
      int source;
      int last;
      e = delivery_expects[k];
      source = 1 - e.image;
      last = e.last < 0 ? case_frames[source][e.client].size() - 1 : e.last;
      if (last >= case_frames[source][e.client].size())
        case_error(e.line_number, $sformatf("frame %0d of %s client %0d is never sent", last,
                                            image_name(source), e.client));
      for (int n = e.first; n <= last && n < case_frames[source][e.client].size(); n++)
        if (case_frames[source][e.client][n].delivered_time == 0)
          fail($sformatf("frame %0d of %s client %0d (%s) was not delivered", n, image_name(source), e.client,
                         frame_text(case_frames[source][e.client][n])));
    end

    if (share_image >= 0 && !share_closed)
      fail("the share window never closed");
    else if (share_image >= 0) begin
      longint rows[2];
      real measured;
      real wanted;
      for (int k = 0; k < 2; k++)
        rows[k] = share_rows[1][k] - share_rows[0][k];
      wanted = real'(share_ratio[0]) / real'(share_ratio[1]);
      measured = rows[1] > 0 ? real'(rows[0]) / real'(rows[1]) : 0.0;
      note($sformatf("%s rows granted to clients %0d and %0d: %0d and %0d, ratio %0.4f against %0.4f",
                     image_name(share_image), share_clients[0], share_clients[1], rows[0], rows[1], measured,
                     wanted));
      if (rows[0] <= 0 || rows[1] <= 0 || measured < 0.97 * wanted || measured > 1.03 * wanted)
        fail($sformatf("share of clients %0d and %0d is %0.4f, not within 3%% of %0.4f", share_clients[0],
                       share_clients[1], measured, wanted));
    end

    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (egress_overflows[image][i] != 0)
          fail($sformatf("%s egress buffer of client %0d overflowed in %0d cycles", image_name(image), i,
                         egress_overflows[image][i]));

    if (u_east_to_west.aims.size() != 0 || u_west_to_east.aims.size() != 0)
      fail($sformatf("%0d aimed errors never found their word (east to west %0d, west to east %0d)",
                     u_east_to_west.aims.size() + u_west_to_east.aims.size(), u_east_to_west.aims.size(),
                     u_west_to_east.aims.size()));
  endtask

  task automatic link_case();
    string path;
    bit ok;
    longint start;
    longint deadline;
    if (!$value$plusargs("case=%s", path)) begin
      fail("a link scenario needs +case=FILE");
      return;
    end
    read_case(path, ok);
    if (!ok)
      return;
    foreach (link_expects[k])
      read_expectation(link_expects[k], link_expect_lines[k]);
    if (errors > 0)
      return;

    phase = "power-on";
    east_rst_n = 1'b0;
    west_rst_n = 1'b0;
    #(2 * US);
    east_rst_n = 1'b1;
    west_rst_n = 1'b1;
    phase = "line bring-up";
    start = $time;
    while (!(`PEEK(0, line_up) && `PEEK(1, line_up)) && $time - start < 400 * US + 4 * line_delay_ps)
      #(100 * NS);
    if (!(`PEEK(0, line_up) && `PEEK(1, line_up))) begin
      fail("the line never came up");
      return;
    end

    // Log in first, so that the egress drains at the clients' own credit.
    // The login frames go before case time 0 and the file's frames are
    // numbered after them.
    wait_active(300 * US + 4 * line_delay_ps);
    login_all();
    if (errors > 0)
      return;
    case_start = $time;
    note($sformatf("line up and clients logged in at both ends, case time 0"));
    set_stalls(6, 0);
    for (int i = 0; i < 8; i++) begin
      first_sequence[0][i] = (u_east_to_west.last_sequence[i] + 1) % 1024;
      first_sequence[1][i] = (u_west_to_east.last_sequence[i] + 1) % 1024;
    end
    fork
      spi_worker(0);
      spi_worker(1);
    join_none
    if (share_image >= 0)
      fork
        share_window();
      join_none

    // A credit check "by" a time passes as soon as the traffic has drained
    // after the last other step, so the run need not wait for that time.
    phase = "case steps";
    while (link_steps.size() > 0) begin
      bit checks_only;
      checks_only = 1;
      foreach (link_steps[k])
        if (link_steps[k].text.substr(0, 11) != "check-credit")
          checks_only = 0;
      if (checks_only)
        break;
      if (case_start + link_steps[0].at_ps > $time)
        #(case_start + link_steps[0].at_ps - $time);
      do_step(link_steps.pop_front());
    end
    while (spi_jobs[0].size() + spi_jobs[1].size() > 0)
      #(1 * US);
    #(5 * US);
    wait_active(300 * US + 4 * line_delay_ps);

    // the drain may end only a little after the latest credit check is due
    deadline = 0;
    foreach (link_steps[k])
      if (link_steps[k].at_ps > deadline)
        deadline = link_steps[k].at_ps;
    // Without a credit check the drain gets 2,500 us. Sixty largest frames
    // of a weight-1 client behind a 300 us outage took about 1,550 us.
    if (deadline > 0)
      drain(case_start + deadline + 100 * US > $time ? case_start + deadline + 100 * US - $time : 10 * US);
    else
      drain(2500 * US + 4 * line_delay_ps);
    phase = "credit checks";
    foreach (link_steps[k]) begin
      while ($time < case_start + link_steps[k].at_ps && !credit_full(link_steps[k].text))
        #(1 * US);
      if ($time > case_start + link_steps[k].at_ps)
        case_error(link_steps[k].line_number, $sformatf("traffic drained only at %0d us, after %0d us",
                                                        ($time - case_start) / US, link_steps[k].at_ps / US));
      else
        do_step(link_steps[k]);
    end
    check_case_end();
    check_credit();
  endtask

  function automatic bit credit_full(input string text);
    string w[$];
    split_words(text, w);
    return `PEEK(w[1].atoi(), remote_credit[w[2].atoi()]) == 10'd512;
  endfunction

  // run in a process of its own, for the same reason as the client scenarios
  bit link_case_start = 0;
  bit link_case_done = 0;

  task automatic run_link_case();
    link_case_start = 1;
    wait (link_case_done);
  endtask

  initial begin
    wait (link_case_start);
    link_case();
    link_case_done = 1;
  end
