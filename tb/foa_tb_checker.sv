`timescale 1ns/1ps
// Result stream checker: records against the expected sets of the case file
module foa_tb_checker #(
  parameter int CASE_WORDS = 1 << 17
) (
  input  logic         clk,
  input  logic         armed,
  input  logic         flush,
  input  logic         forbid,
  input  logic         ready_random,
  input  logic         stall,
  input  logic [63:0]  channel_sets,
  input  logic [7:0]   restart,
  input  logic         measure,
  input  logic         finish,
  input  logic         res_valid,
  input  logic         res_last,
  input  logic [63:0]  res_data,
  output logic         res_ready,
  output logic [7:0]   done,
  output logic [31:0]  errors,
  output logic [31:0]  records,
  output logic [159:0] matched_by_stage,
  output logic [159:0] missing_by_stage,
  output logic [159:0] reported_by_stage
);

  localparam int SET_BASE = 'h200;
  localparam int SET_WORDS = 48;
  localparam int NO_SET = 0;
  localparam int IGNORE_ALL = 255;
  localparam int STRICT = 1;
  localparam int PREFIX = 2;
  localparam int TOLERANT = 3;
  localparam int PROBE = 4;
  localparam int IGNORE = 5;
  localparam int PRINT_LIMIT = 30;
  localparam int TRACKED_FRAMES = 256;

  logic [63:0] case_words [CASE_WORDS];
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tests/cases/bench/", test_name, ".hex"}, case_words);
  end

  logic [63:0] words [17];
  int position;
  logic ready_next;
  int error_count;
  int record_total;

  // per (channel, stage), index 5 x channel + stage
  int          bound [8];
  int          received [40];
  int          matched_count [40];
  int          reported [40];
  bit          matched [40][TRACKED_FRAMES];
  logic [63:0] previous_y [40][8];
  bit          probe_seen [8];

  initial begin
    res_ready = 1'b0;
    ready_next = 1'b0;
    done = '0;
    errors = '0;
    records = '0;
    matched_by_stage = '0;
    missing_by_stage = '0;
    reported_by_stage = '0;
    position = 0;
    error_count = 0;
    record_total = 0;
    for (int c = 0; c < 8; c++) begin
      bound[c] = NO_SET;
      probe_seen[c] = 1'b0;
    end
    for (int key = 0; key < 40; key++) begin
      clear_key(key);
    end
  end

  function automatic int band_count(input int stage);
    case (stage)
      0: return 8;
      4: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic logic [63:0] set_word(input int set, input int index);
    return case_words[SET_BASE + set * SET_WORDS + index];
  endfunction

  function automatic int set_mode(input int set);
    return int'(set_word(set, 0));
  endfunction

  function automatic logic [63:0] entry(input int set, input int key);
    return set_word(set, 8 + key);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    end
  endfunction

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("ch %0d stage %0d number %0d frames %0d drops %0d bands %0d",
                     header[2:0], header[6:4], header[23:8], header[39:24], header[55:40], header[59:56]);
  endfunction

  function automatic void clear_key(input int key);
    received[key] = 0;
    matched_count[key] = 0;
    reported[key] = 0;
    for (int f = 0; f < TRACKED_FRAMES; f++) begin
      matched[key][f] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      previous_y[key][b] = '0;
    end
  endfunction

  // every record of a strict set must have arrived
  function automatic void check_complete(input int channel);
    int set;
    int expected;
    if (bound[channel] == NO_SET || bound[channel] == IGNORE_ALL) begin
      return;
    end
    set = bound[channel] - 1;
    if (set_mode(set) != STRICT) begin
      return;
    end
    for (int stage = 0; stage < 5; stage++) begin
      expected = int'(entry(set, 5 * channel + stage)[47:32]);
      if (received[5 * channel + stage] != expected) begin
        fail($sformatf("ch %0d stage %0d: %0d records of the model's %0d arrived, first missing is number %0d",
                       channel, stage, received[5 * channel + stage], expected,
                       received[5 * channel + stage]));
      end
    end
  endfunction

  // frames of a tolerant set that never arrived must be the reported drops
  function automatic void check_tolerant(input int channel);
    int set;
    int key;
    int frames;
    int missing;
    if (bound[channel] == NO_SET || bound[channel] == IGNORE_ALL) begin
      return;
    end
    set = bound[channel] - 1;
    if (set_mode(set) != TOLERANT) begin
      return;
    end
    for (int stage = 0; stage < 5; stage++) begin
      key = 5 * channel + stage;
      frames = int'(entry(set, key)[47:32]);
      missing = frames - matched_count[key];
      if (reported[key] > missing) begin
        fail($sformatf("ch %0d stage %0d: headers report %0d drops but only %0d frames are missing",
                       channel, stage, reported[key], missing));
      end
      if (frames > 0 && matched[key][frames - 1] && reported[key] != missing) begin
        fail($sformatf("ch %0d stage %0d: %0d frames missing but headers report %0d drops",
                       channel, stage, missing, reported[key]));
      end
    end
  endfunction

  function automatic void compare_strict(input int set, input int key, input int length);
    logic [63:0] info;
    int base;
    int count;
    int number;
    int address;
    info = entry(set, key);
    base = int'(info[31:0]);
    count = int'(info[47:32]);
    number = received[key];
    received[key]++;
    if (number >= count) begin
      fail($sformatf("record beyond the model's %0d for ch %0d stage %0d: %s",
                     count, key / 5, key % 5, header_text(words[0])));
      return;
    end
    address = base + number * length;
    for (int w = 0; w < length; w++) begin
      if (words[w] !== case_words[address + w]) begin
        if (w == 0) begin
          fail($sformatf("record header differs: got %s, expected %s",
                         header_text(words[0]), header_text(case_words[address])));
        end else begin
          fail($sformatf("ch %0d stage %0d record %0d word %0d (%s band %0d): got %016h expected %016h",
                         key / 5, key % 5, number, w, w <= (length - 1) / 2 ? "linear" : "exponential",
                         w <= (length - 1) / 2 ? w - 1 : w - 1 - (length - 1) / 2,
                         words[w], case_words[address + w]));
        end
        return;
      end
    end
  endfunction

  // Set word 4 holds up to four order rules of 16 bits, {valid, 1'b0, earlier key,
  // 2'b0, later key}: the later key's first record may not arrive before the
  // earlier key's first record.
  function automatic void check_order(input int set, input int key);
    logic [63:0] rules;
    logic [15:0] rule;
    int earlier;
    rules = set_word(set, 4);
    for (int r = 0; r < 4; r++) begin
      rule = rules[16 * r +: 16];
      earlier = int'(rule[13:8]);
      if (rule[15] && int'(rule[5:0]) == key && received[key] == 0 && received[earlier] == 0) begin
        fail($sformatf("first record of ch %0d stage %0d came before that of ch %0d stage %0d, whose request was older",
                       key / 5, key % 5, earlier / 5, earlier % 5));
      end
    end
  endfunction

  // A tolerant set holds each frame's aligned band sums rather than records, because
  // with drops we can't know which frames a record follows. With a linear length of 0
  // the linear averages are one frame's sums, and the exponential averages must follow
  // from the previous record of the same (channel, stage).
  function automatic void compare_tolerant(input int set, input int key, input int bands);
    logic [63:0] info;
    logic signed [67:0] difference;
    logic signed [67:0] next_y;
    int base;
    int count;
    int found;
    int k;
    bit same;
    info = entry(set, key);
    base = int'(info[31:0]);
    count = int'(info[47:32]);
    k = int'((set_word(set, 2) >> (4 * (key % 5))) & 64'hF);

    if (words[0][23:8] != received[key][15:0]) begin
      fail($sformatf("record number %0d, expected %0d: %s", words[0][23:8], received[key] % 65536,
                     header_text(words[0])));
    end
    if (words[0][39:24] != 16'd1) begin
      fail($sformatf("frames summed should be 1: %s", header_text(words[0])));
    end
    received[key]++;
    reported[key] += int'(words[0][55:40]);

    // A longer set would index past the matched flags and check a late frame
    // against the flag of an early one.
    if (count > TRACKED_FRAMES) begin
      fail($sformatf("ch %0d stage %0d: the set holds %0d frames, more than the %0d that the checker tracks",
                     key / 5, key % 5, count, TRACKED_FRAMES));
      return;
    end

    // the frame whose band sums the linear averages carry
    found = -1;
    for (int f = 0; f < count && found < 0; f++) begin
      if (!matched[key][f]) begin
        same = 1'b1;
        for (int b = 0; b < bands; b++) begin
          if (words[1 + b] !== case_words[base + f * bands + b]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = f;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("ch %0d stage %0d record %0d matches no frame of the model (linear band 0 %016h)",
                     key / 5, key % 5, received[key] - 1, words[1]));
      return;
    end
    matched[key][found] = 1'b1;
    matched_count[key]++;

    // exponential averages follow from the last record's
    for (int b = 0; b < bands; b++) begin
      difference = $signed({4'b0, words[1 + b]} << 15) - $signed({4'b0, previous_y[key][b]});
      next_y = $signed({4'b0, previous_y[key][b]}) + (difference >>> k);
      if (words[1 + bands + b] !== next_y[63:0]) begin
        fail($sformatf("ch %0d stage %0d record %0d exponential band %0d: got %016h expected %016h",
                       key / 5, key % 5, received[key] - 1, b, words[1 + bands + b], next_y[63:0]));
      end
      previous_y[key][b] = words[1 + bands + b];
    end
  endfunction

  function automatic void check_record(input int length);
    logic [63:0] header;
    int channel;
    int stage;
    int bands;
    int key;
    int set;
    int mode;
    header = words[0];
    channel = int'(header[2:0]);
    stage = int'(header[6:4]);
    record_total++;

    if (!armed) begin
      fail("record before the first reset");
      return;
    end
    if (forbid) begin
      fail($sformatf("record while none may leave: %s", header_text(header)));
      return;
    end
    if (stage > 4 || header[3] || header[7] || header[63:60] != 4'd0) begin
      fail($sformatf("malformed header %016h", header));
      return;
    end
    bands = band_count(stage);
    if (int'(header[59:56]) != bands || length != 1 + 2 * bands) begin
      fail($sformatf("record of %0d words, expected %0d: %s", length, 1 + 2 * bands, header_text(header)));
      return;
    end

    key = 5 * channel + stage;
    if (bound[channel] == IGNORE_ALL) begin
      return;
    end
    if (bound[channel] == NO_SET) begin
      fail($sformatf("record from a channel that should give none: %s", header_text(header)));
      return;
    end
    set = bound[channel] - 1;
    mode = set_mode(set);
    check_order(set, key);
    case (mode)
      STRICT, PREFIX: compare_strict(set, key, length);
      TOLERANT: compare_tolerant(set, key, bands);
      PROBE: begin
        if (stage == 0 && !probe_seen[channel]) begin
          probe_seen[channel] = 1'b1;
          compare_strict(set, key, length);
        end
      end
      IGNORE: ;
      default: fail($sformatf("set %0d has no mode", set));
    endcase
  endfunction

  // totals over channels bound to tolerant sets
  function automatic void measure_tolerant();
    int set;
    int key;
    int frames;
    int totals [3][5];
    for (int s = 0; s < 5; s++) begin
      totals[0][s] = 0;
      totals[1][s] = 0;
      totals[2][s] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      if (bound[c] != NO_SET && bound[c] != IGNORE_ALL && set_mode(bound[c] - 1) == TOLERANT) begin
        set = bound[c] - 1;
        for (int s = 0; s < 5; s++) begin
          key = 5 * c + s;
          frames = int'(entry(set, key)[47:32]);
          totals[0][s] += matched_count[key];
          totals[1][s] += frames - matched_count[key];
          totals[2][s] += reported[key];
        end
      end
    end
    for (int s = 0; s < 5; s++) begin
      matched_by_stage[32 * s +: 32] = totals[0][s];
      missing_by_stage[32 * s +: 32] = totals[1][s];
      reported_by_stage[32 * s +: 32] = totals[2][s];
    end
  endfunction

  function automatic logic channel_done(input int channel);
    int set;
    if (bound[channel] == NO_SET || bound[channel] == IGNORE_ALL) begin
      return 1'b1;
    end
    set = bound[channel] - 1;
    case (set_mode(set))
      STRICT, PREFIX: begin
        for (int stage = 0; stage < 5; stage++) begin
          if (received[5 * channel + stage] < int'(entry(set, 5 * channel + stage)[47:32])) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      PROBE: return probe_seen[channel];
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    // new bindings
    for (int c = 0; c < 8; c++) begin
      if (restart[c]) begin
        check_complete(c);
        bound[c] = int'(channel_sets[8 * c +: 8]);
        probe_seen[c] = 1'b0;
        for (int s = 0; s < 5; s++) begin
          clear_key(5 * c + s);
        end
      end
    end

    // record words
    if (flush) begin
      position = 0;
    end else if (res_valid && res_ready) begin
      if (position < 17) begin
        words[position] = res_data;
      end
      position++;
      if (res_last) begin
        check_record(position);
        position = 0;
      end else if (position > 17) begin
        fail("record longer than 17 words");
        position = 0;
      end
    end

    if (measure || finish) begin
      measure_tolerant();
    end
    if (finish) begin
      for (int c = 0; c < 8; c++) begin
        check_complete(c);
        check_tolerant(c);
      end
    end

    for (int c = 0; c < 8; c++) begin
      done[c] <= channel_done(c);
    end
    ready_next = !stall && (!ready_random || ($urandom % 2 == 0));
    errors <= error_count;
    records <= record_total;
  end

  // res_ready changes on the falling edge, half a cycle away from the edge that takes a word
  always @(negedge clk) begin
    res_ready <= ready_next;
  end

endmodule
