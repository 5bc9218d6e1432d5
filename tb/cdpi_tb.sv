// ============================================================================
// cdpi_tb.sv -- self-checking testbench of the engine top
// ============================================================================

`timescale 1ns/1ps

module cdpi_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic    clk;
  logic    reg_clk;
  logic    rst_n;
  logic    reg_rst_n;
  realtime period_ns;
  realtime clk_high_ns;
  realtime clk_low_ns;

  initial begin
    clk       = 1'b0;
    rst_n     = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The odd start offset keeps the two clock edges from lining up.
  initial begin
    reg_clk   = 1'b0;
    reg_rst_n = 1'b0;
    #1.37;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         pl_valid;
  logic [3:0]   pl_ready;
  logic [255:0] pl_data;
  logic [10:0]  pl_flow;
  logic         pl_sof;
  logic         pl_eof;
  logic         pl_new;
  logic [4:0]   pl_bytes;
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [63:0]  reg_wdata;
  logic [63:0]  reg_rdata;
  logic [8:0]   scan_out;

  cdpi_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .scan_in   (9'b0),
    .scan_out  (scan_out),
    .pl_valid  (pl_valid),
    .pl_ready  (pl_ready),
    .pl_data   (pl_data),
    .pl_flow   (pl_flow),
    .pl_sof    (pl_sof),
    .pl_eof    (pl_eof),
    .pl_new    (pl_new),
    .pl_bytes  (pl_bytes),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  int violations;

  cdpi_tb_protocol protocol (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pl_ready      (pl_ready),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .violations    (violations)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  localparam logic [63:0] ID_VALUE    = 64'h0000_0001_4344_5049;
  localparam int          CLEAR_WORDS = 2048;

  string   test;
  int      seed;
  longint  cycle;
  int      errors;

  initial begin
    cycle  = 0;
    errors = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d: %s", test, cycle, message);
    end
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk);
    if (errors == 0 && violations == 0) begin
      $display("%s: %0d cycles, no mismatch", test, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d mismatches, %0d handshake violations", test, errors, violations);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors + violations >= 200) begin
      $display("%s: stopped after %0d errors", test, errors + violations);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // No run needs more than four fifths of this, even when every table row
  // has to be written.
  initial begin
    #400_000;
    $display("ERROR %s cycle %0d: watchdog expired", test, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same stimulus from every start
  // state.
  int unsigned rng_state;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int slice_of(logic [10:0] flow);
    logic [1:0] slice;
    slice = flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ {1'b0, flow[10]};
    return int'(slice);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_TABLE_LINES   = 16384;
  localparam int MAX_PATTERNS      = 512;
  localparam int MAX_BEAT_LINES    = 65536;
  localparam int MAX_EXPECT_LINES  = 65536;

  logic [79:0]  table_lines   [0:MAX_TABLE_LINES];
  logic [531:0] pattern_lines [0:MAX_PATTERNS];
  logic [287:0] beat_lines    [0:MAX_BEAT_LINES];
  logic [63:0]  expect_lines  [0:MAX_EXPECT_LINES];

  int table_count;
  int pattern_count;
  int beat_count;
  int expect_count;

  int           pattern_length [MAX_PATTERNS];
  logic [11:0]  pattern_rule   [MAX_PATTERNS];
  logic [511:0] pattern_bytes  [MAX_PATTERNS];
  int           pattern_by_last_byte [256][$];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int line_count(string path, logic [63:0] first);
    if ($isunknown(first) || first > 64'(MAX_BEAT_LINES)) begin
      fail($sformatf("%s: unreadable count line", path));
      return 0;
    end
    return int'(first);
  endfunction

  // Records at one end position leave longest pattern first, so each list
  // is kept in order of decreasing length.
  function automatic void add_by_last_byte(int pattern);
    int last;
    int slot;
    last = int'(pattern_bytes[pattern][8 * (pattern_length[pattern] - 1) +: 8]);
    slot = 0;
    while (slot < pattern_by_last_byte[last].size() &&
           pattern_length[pattern_by_last_byte[last][slot]] >= pattern_length[pattern]) begin
      slot++;
    end
    pattern_by_last_byte[last].insert(slot, pattern);
  endfunction

  task automatic read_case(string name, bit with_beats);
    string base;
    base = {"tests/cases/", name};

    // tables and patterns
    if (!file_exists({base, ".tables.hex"}) || !file_exists({base, ".patterns.hex"})) begin
      fail($sformatf("case %s is missing", name));
      finish_run();
    end
    $readmemh({base, ".tables.hex"}, table_lines);
    table_count = line_count({base, ".tables.hex"}, table_lines[0][63:0]);
    $readmemh({base, ".patterns.hex"}, pattern_lines);
    pattern_count = line_count({base, ".patterns.hex"}, pattern_lines[0][63:0]);

    for (int b = 0; b < 256; b++) begin
      pattern_by_last_byte[b].delete();
    end
    for (int i = 0; i < pattern_count; i++) begin
      pattern_rule[i]   = pattern_lines[i + 1][531:520];
      pattern_length[i] = int'(pattern_lines[i + 1][519:512]);
      pattern_bytes[i]  = pattern_lines[i + 1][511:0];
      if (pattern_length[i] < 1 || pattern_length[i] > 64) begin
        fail($sformatf("case %s: pattern %0d has length %0d", name, i, pattern_length[i]));
      end else begin
        add_by_last_byte(i);
      end
    end

    // beats and expected records
    beat_count   = 0;
    expect_count = 0;
    if (with_beats) begin
      if (!file_exists({base, ".beats.hex"}) || !file_exists({base, ".expect.hex"})) begin
        fail($sformatf("case %s has no beats or expected records", name));
        finish_run();
      end
      $readmemh({base, ".beats.hex"}, beat_lines);
      beat_count = line_count({base, ".beats.hex"}, beat_lines[0][63:0]);
      $readmemh({base, ".expect.hex"}, expect_lines);
      expect_count = line_count({base, ".expect.hex"}, expect_lines[0]);
    end
    $display("%s: case %s, %0d table writes, %0d patterns, %0d beats, %0d records",
             test, name, table_count, pattern_count, beat_count, expect_count);
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Every occurrence of a loaded pattern in a flow's byte stream is one
  // record, in the segment where it ends. The winnowing and fingerprint
  // below only count the candidates that the signature tables should give.

  byte unsigned history   [2048][64];
  logic [11:0]  hash_ring [2048][8];
  int           stream_length [2048];
  int           last_selection [2048];
  bit           selection_hit [2048];
  int           segment_position [2048];
  bit           segment_open [4];
  int           segment_flow [4];
  bit           rule_broken [4];

  logic [63:0]  expected [2048][$];
  int           expected_total;
  logic [63:0]  model_records [$];
  logic [63:0]  received_records [$];
  bit           keep_lists;

  logic [63:0]  slice_table [4][4096];
  logic [63:0]  scratch_value;
  longint       candidates [4];
  longint       beats_since_reset;
  longint       records_since_reset;
  longint       bytes_taken [4];
  longint       records_received;

  // window and lookup counts for the workload figures
  longint       windows_seen;
  longint       windows_hit;
  longint       lookups_hit;

  function automatic void restart_stream(int flow);
    stream_length[flow]  = 0;
    last_selection[flow] = -1;
    selection_hit[flow]  = 1'b0;
  endfunction

  function automatic void model_core_reset();
    int dropped;
    dropped = 0;
    for (int flow = 0; flow < 2048; flow++) begin
      dropped += expected[flow].size();
      expected[flow].delete();
      restart_stream(flow);
      segment_position[flow] = 0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      segment_open[slice] = 1'b0;
      rule_broken[slice]  = 1'b0;
      candidates[slice]   = 0;
    end
    expected_total      = 0;
    beats_since_reset   = 0;
    records_since_reset = 0;
    if (dropped != 0) begin
      $display("%s cycle %0d: core reset drops %0d expected records", test, cycle, dropped);
    end
  endfunction

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int address = 0; address < 4096; address++) begin
        slice_table[slice][address] = 64'b0;
      end
    end
    scratch_value  = 64'b0;
    keep_lists     = 1'b0;
    records_received = 0;
    clear_window_counts();
    for (int slice = 0; slice < 4; slice++) begin
      bytes_taken[slice] = 0;
    end
    model_core_reset();
  end

  function automatic logic [26:0] rotate27(logic [26:0] value, int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (27 - amount));
  endfunction

  function automatic void clear_window_counts();
    windows_seen = 0;
    windows_hit  = 0;
    lookups_hit  = 0;
  endfunction

  function automatic bit model_lookup(int flow, int slice, int block_end, int length);
    logic [26:0] print;
    logic [26:0] spread;
    logic [26:0] byte_value;
    logic [63:0] row;
    logic [31:0] entry;
    print = 27'(27'h13A5C7 * length);
    for (int j = 0; j < length; j++) begin
      byte_value = 27'(history[flow][(block_end - j) & 63]);
      spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
      print      = print ^ rotate27(spread, (7 * j) % 27);
    end
    row   = slice_table[slice][{2'b00, print[2:0], print[9:3]}];
    entry = print[10] ? row[63:32] : row[31:0];
    if (track_on && print == key_print) begin
      note_key_lookup(flow, slice, entry[31] && entry[30:15] == print[26:11]);
    end
    if (entry[31] && entry[30:15] == print[26:11]) begin
      candidates[slice]++;
      lookups_hit++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void model_byte(int flow, int slice, byte unsigned value);
    int           index;
    int           position;
    int           selection;
    int           length;
    logic [11:0]  previous_byte;
    logic [11:0]  current_byte;
    logic [11:0]  hash;
    logic [12:0]  lowest;
    logic [11:0]  window_hash;
    bit           same;

    index    = stream_length[flow];
    position = segment_position[flow];

    // pair hash
    previous_byte = 12'((index > 0) ? history[flow][(index - 1) & 63] : 8'd0);
    current_byte  = 12'(value);
    hash = ((previous_byte << 4) ^ current_byte ^ (current_byte << 8) ^ (previous_byte >> 2) ^ (current_byte << 5)) & 12'hFFF;
    history[flow][index & 63]  = value;
    hash_ring[flow][index & 7] = hash;
    stream_length[flow]        = index + 1;
    segment_position[flow]     = position + 1;

    // winnowing, rightmost minimum
    lowest    = 13'h1000;
    selection = index;
    for (int j = index - 7; j <= index; j++) begin
      window_hash = (j < 0) ? 12'd0 : hash_ring[flow][j & 7];
      if ({1'b0, window_hash} <= lowest) begin
        lowest    = {1'b0, window_hash};
        selection = j;
      end
    end
    if (selection != last_selection[flow]) begin
      selection_hit[flow]  = model_lookup(flow, slice, selection, selection - last_selection[flow]);
      last_selection[flow] = selection;
    end
    windows_seen++;
    windows_hit += longint'(selection_hit[flow]);

    // naive pattern search, every loaded pattern that ends here
    foreach (pattern_by_last_byte[value][k]) begin
      int p;
      p      = pattern_by_last_byte[value][k];
      length = pattern_length[p];
      if (index + 1 >= length) begin
        same = 1'b1;
        for (int m = 0; m < length && same; m++) begin
          if (history[flow][(index - length + 1 + m) & 63] != pattern_bytes[p][8 * m +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          logic [63:0] record;
          record = {1'b0, 22'b0, 2'(slice), 16'(position), pattern_rule[p], 11'(flow)};
          expected[flow].push_back(record);
          expected_total++;
          if (keep_lists) begin
            model_records.push_back(record);
          end
        end
      end
    end
    if (track_on) begin
      note_tracked_end(flow, slice, index, position);
    end
  endfunction

  function automatic void model_beat(logic [10:0] flow, bit sof, bit eof, bit is_new,
                                     logic [4:0] last_bytes, logic [255:0] data);
    int slice;
    int count;
    slice = slice_of(flow);
    beats_since_reset++;
    slice_beats[slice]++;

    // sender rules
    if (sof) begin
      if (segment_open[slice]) begin
        rule_broken[slice] = 1'b1;
      end
      segment_open[slice]    = 1'b1;
      segment_flow[slice]    = int'(flow);
      segment_position[flow] = 0;
      if (is_new) begin
        restart_stream(int'(flow));
      end
    end else if (!segment_open[slice] || segment_flow[slice] != int'(flow)) begin
      rule_broken[slice] = 1'b1;
      return;
    end

    count = eof ? int'(last_bytes) + 1 : 32;
    bytes_taken[slice] += count;
    for (int k = 0; k < count; k++) begin
      model_byte(int'(flow), slice, data[8 * k +: 8]);
    end
    if (eof) begin
      segment_open[slice] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Record check
  // ==========================================================================

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (flow %0d rule %0d end %0d slice %0d)", record, record[10:0],
                     record[22:11], record[38:23], record[40:39]);
  endfunction

  function automatic void check_record(logic [63:0] record);
    int flow;
    int found;
    flow = int'(record[10:0]);
    records_since_reset++;
    records_received++;
    if (keep_lists) begin
      received_records.push_back(record);
    end
    if (order_check) begin
      check_merge_order(int'(record[40:39]));
    end

    if (int'(record[40:39]) != slice_of(record[10:0])) begin
      fail($sformatf("record %s: slice field is not the slice of its flow", record_text(record)));
    end
    if (record[63:41] != 23'b0) begin
      fail($sformatf("record %s: reserved bits set", record_text(record)));
    end
    if (track_on && (record[22:11] == pattern_rule[track_key] || record[22:11] == pattern_rule[track_step])) begin
      note_tracked_record(record);
      return;
    end

    // in order within a flow; a skipped record is reported as missing
    found = -1;
    foreach (expected[flow][k]) begin
      if (found < 0 && expected[flow][k] == record) begin
        found = k;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected record %s", record_text(record)));
      return;
    end
    for (int k = 0; k < found; k++) begin
      fail($sformatf("record %s missing, %s came first", record_text(expected[flow][0]), record_text(record)));
      void'(expected[flow].pop_front());
      expected_total--;
    end
    void'(expected[flow].pop_front());
    expected_total--;
  endfunction

  // While every slice has records waiting, the round-robin merge gives each
  // slice one of every four records. The check allows a window of eight,
  // and it starts only once the record queue holds records that were picked
  // while it was full.
  bit order_check;
  int order_first;
  int order_index;
  int order_checked;
  int order_planned [4];
  int order_taken [4];
  int order_recent [$];

  initial begin
    order_check = 1'b0;
  end

  function automatic void start_merge_order(int first, int planned [4]);
    order_first   = first;
    order_index   = 0;
    order_checked = 0;
    order_recent.delete();
    for (int slice = 0; slice < 4; slice++) begin
      order_planned[slice] = planned[slice];
      order_taken[slice]   = 0;
    end
    order_check = 1'b1;
  endfunction

  function automatic void check_merge_order(int slice);
    bit seen [4];
    bit waiting;
    order_index++;
    order_taken[slice]++;
    order_recent.push_back(slice);
    if (order_recent.size() > 8) begin
      void'(order_recent.pop_front());
    end

    waiting = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (order_planned[k] - order_taken[k] < 48) begin
        waiting = 1'b0;
      end
    end
    if (order_index < order_first || !waiting) begin
      return;
    end

    order_checked++;
    foreach (order_recent[i]) begin
      seen[order_recent[i]] = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (!seen[k]) begin
        fail($sformatf("record merge: no record of slice %0d among the last eight, with every slice waiting", k));
      end
    end
  endfunction

  function automatic void compare_lists(string what, logic [63:0] first[$], logic [63:0] second[$]);
    int    count [logic [63:0]];
    int    shown;
    string where;
    foreach (first[i]) begin
      count[first[i]]++;
    end
    foreach (second[i]) begin
      count[second[i]]--;
    end
    shown = 0;
    foreach (count[record]) begin
      if (count[record] != 0) begin
        shown++;
        if (shown <= 10) begin
          where = (count[record] > 0) ? "is not in the case's expected records" : "is missing";
          fail($sformatf("%s: record %s %s", what, record_text(record), where));
        end
      end
    end
  endfunction

  // The case lists the records of each flow in the order in which they must
  // leave, so the bench's own order is held to it flow by flow.
  logic [63:0] order_model [2048][$];
  logic [63:0] order_file  [2048][$];

  function automatic void compare_order(logic [63:0] model[$], logic [63:0] from_file[$]);
    int shown;
    int flow;
    for (flow = 0; flow < 2048; flow++) begin
      order_model[flow].delete();
      order_file[flow].delete();
    end
    foreach (model[i]) begin
      order_model[int'(model[i][10:0])].push_back(model[i]);
    end
    foreach (from_file[i]) begin
      order_file[int'(from_file[i][10:0])].push_back(from_file[i]);
    end
    shown = 0;
    for (flow = 0; flow < 2048; flow++) begin
      if (order_model[flow].size() == order_file[flow].size()) begin
        foreach (order_model[flow][k]) begin
          if (order_model[flow][k] != order_file[flow][k]) begin
            shown++;
            if (shown <= 5) begin
              fail($sformatf("bench model: record %0d of flow %0d is %s, the case has %s", k, flow,
                             record_text(order_model[flow][k]), record_text(order_file[flow][k])));
            end
            break;
          end
        end
      end
    end
  endfunction

  function automatic void compare_with_case();
    logic [63:0] from_file [$];
    int          earlier_errors;
    for (int i = 1; i <= expect_count; i++) begin
      from_file.push_back(expect_lines[i]);
    end
    earlier_errors = errors;
    compare_lists("bench model", model_records, from_file);
    compare_order(model_records, from_file);
    if (errors == earlier_errors) begin
      $display("%s: the bench model gives the case's %0d records in the case's order", test, expect_count);
    end
    compare_lists("engine", received_records, from_file);
    $display("%s: %0d records compared with the case's expected records", test, received_records.size());
  endfunction

  // ==========================================================================
  // Beat store and sender
  // ==========================================================================

  class Segment;
    int           flow;
    bit           is_new;
    int           round;
    int           pause;
    byte unsigned data [$];
  endclass

  logic [255:0] beat_data [$];
  logic [18:0]  beat_control [$];   // new, eof, sof, bytes, flow
  int           beat_pause [$];     // idle cycles of its slice after the beat
  int           slice_queue [4][$];
  int           ordered_queue [$];
  Segment       plan [$];

  localparam int SEND_ROUND_ROBIN = 0;
  localparam int SEND_RANDOM      = 1;
  localparam int SEND_IN_ORDER    = 2;

  int     send_mode;
  int     idle_percent;
  bit     sender_on;
  int     offer;
  bit     offer_taken;
  int     round_robin;
  int     segment_gap;
  longint slice_hold [4];

  // +gap adds idle cycles after every last beat. No run sets it. It shows
  // that the back-to-back check fails when the sender leaves gaps.
  initial begin
    segment_gap = 0;
    void'($value$plusargs("gap=%d", segment_gap));
    for (int slice = 0; slice < 4; slice++) begin
      slice_hold[slice] = 0;
    end
  end

  initial begin
    send_mode    = SEND_ROUND_ROBIN;
    idle_percent = 0;
    sender_on    = 1'b0;
    offer        = -1;
    offer_taken  = 1'b0;
    round_robin  = 0;
    pl_valid     = 1'b0;
    pl_data      = '0;
    pl_flow      = '0;
    pl_sof       = 1'b0;
    pl_eof       = 1'b0;
    pl_new       = 1'b0;
    pl_bytes     = '0;
  end

  function automatic int add_beat(int flow, bit sof, bit eof, bit is_new, int last_bytes, logic [255:0] data);
    beat_data.push_back(data);
    beat_control.push_back({is_new, eof, sof, 5'(last_bytes), 11'(flow)});
    beat_pause.push_back(eof ? segment_gap : 0);
    return beat_data.size() - 1;
  endfunction

  function automatic void queue_segment(Segment segment, bit in_order);
    int length;
    int beats;
    int index;
    logic [255:0] data;
    length = segment.data.size();
    beats  = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 32; k++) begin
        data[8 * k +: 8] = (32 * b + k < length) ? segment.data[32 * b + k] : 8'(random_word());
      end
      index = add_beat(segment.flow, b == 0, b == beats - 1, segment.is_new && b == 0,
                       (b == beats - 1) ? length - 1 - 32 * b : 0, data);
      if (b == beats - 1) begin
        beat_pause[index] += segment.pause;
      end
      if (in_order) begin
        ordered_queue.push_back(index);
      end else begin
        slice_queue[slice_of(11'(segment.flow))].push_back(index);
      end
    end
  endfunction

  // Segments go out round by round, so that the segments of different flows
  // of one slice alternate.
  function automatic void queue_plan();
    int last_round;
    last_round = 0;
    foreach (plan[i]) begin
      if (plan[i].round > last_round) begin
        last_round = plan[i].round;
      end
    end
    for (int round = 0; round <= last_round; round++) begin
      foreach (plan[i]) begin
        if (plan[i].round == round) begin
          queue_segment(plan[i], 1'b0);
        end
      end
    end
    plan.delete();
  endfunction

  // Beats of one slice keep their file order.
  function automatic void queue_case_beats();
    logic [287:0] line;
    int           index;
    int           flow;
    for (int i = 1; i <= beat_count; i++) begin
      line  = beat_lines[i];
      flow  = int'(line[266:256]);
      index = add_beat(flow, line[280], line[281], line[282], int'(line[276:272]), line[255:0]);
      slice_queue[slice_of(11'(flow))].push_back(index);
    end
  endfunction

  function automatic bit sender_empty();
    return slice_queue[0].size() == 0 && slice_queue[1].size() == 0 && slice_queue[2].size() == 0 &&
           slice_queue[3].size() == 0 && ordered_queue.size() == 0 && offer < 0;
  endfunction

  function automatic bit slice_open(int slice);
    return pl_ready[slice] && cycle >= slice_hold[slice];
  endfunction

  function automatic int pick_beat();
    int eligible [$];
    int slice;
    case (send_mode)
      SEND_IN_ORDER: begin
        if (ordered_queue.size() != 0 && slice_open(slice_of(beat_control[ordered_queue[0]][10:0]))) begin
          return ordered_queue.pop_front();
        end
      end
      SEND_ROUND_ROBIN: begin
        for (int k = 0; k < 4; k++) begin
          slice = (round_robin + k) % 4;
          if (slice_queue[slice].size() != 0 && slice_open(slice)) begin
            round_robin = (slice + 1) % 4;
            return slice_queue[slice].pop_front();
          end
        end
      end
      default: begin
        if (!chance(idle_percent)) begin
          for (int k = 0; k < 4; k++) begin
            if (slice_queue[k].size() != 0 && slice_open(k)) begin
              eligible.push_back(k);
            end
          end
          if (eligible.size() != 0) begin
            slice = eligible[random_word() % eligible.size()];
            return slice_queue[slice].pop_front();
          end
        end
      end
    endcase
    return -1;
  endfunction

  // The sender looks at pl_ready in the middle of the cycle, offers a beat
  // only for a ready slice and holds it until it is taken.
  always @(negedge clk) begin
    if (offer >= 0 && offer_taken) begin
      slice_hold[slice_of(beat_control[offer][10:0])] = cycle + beat_pause[offer];
      offer = -1;
    end
    offer_taken = 1'b0;
    if (!rst_n) begin
      offer = -1;
    end
    if (offer < 0 && rst_n && sender_on) begin
      offer = pick_beat();
    end
    if (offer >= 0) begin
      pl_valid = 1'b1;
      pl_data  = beat_data[offer];
      pl_flow  = beat_control[offer][10:0];
      pl_bytes = beat_control[offer][15:11];
      pl_sof   = beat_control[offer][16];
      pl_eof   = beat_control[offer][17];
      pl_new   = beat_control[offer][18];
    end else begin
      pl_valid = 1'b0;
      pl_sof   = 1'b0;
      pl_eof   = 1'b0;
      pl_new   = 1'b0;
    end
  end

  // After a core reset the rest of an interrupted segment is not sent.
  function automatic void drop_open_segments();
    for (int slice = 0; slice < 4; slice++) begin
      while (slice_queue[slice].size() != 0 && !beat_control[slice_queue[slice][0]][16]) begin
        void'(slice_queue[slice].pop_front());
      end
    end
    while (ordered_queue.size() != 0 && !beat_control[ordered_queue[0]][16]) begin
      void'(ordered_queue.pop_front());
    end
  endfunction

  // ==========================================================================
  // Record sink
  // ==========================================================================

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  int sink_mode;
  int sink_percent;
  bit sink_on;

  initial begin
    sink_on      = 1'b0;
    sink_mode    = SINK_ALWAYS;
    sink_percent = 100;
    rec_ready    = 1'b0;
  end

  always @(negedge clk) begin
    if (!sink_on) begin
      rec_ready = 1'b0;
    end else begin
      case (sink_mode)
        SINK_ALWAYS: rec_ready = 1'b1;
        SINK_RANDOM: rec_ready = chance(sink_percent);
        default:     rec_ready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // A next segment of a flow taken this soon after the flow's last beat
  // meets the previous segment's context write-back still in flight.
  localparam int BACK_TO_BACK_CYCLES = 4;

  int  core_reset_cycles;
  int  taken_slice;
  longint last_beat_at [2048];
  longint back_to_back [4];
  bit  window_on;
  longint window_bytes [4];
  longint window_cycles;
  longint window_ready [4];
  longint window_waiting [4];
  longint last_activity;

  initial begin
    core_reset_cycles = 0;
    window_on         = 1'b0;
    window_cycles     = 0;
    last_activity     = 0;
    for (int slice = 0; slice < 4; slice++) begin
      window_bytes[slice] = 0;
      back_to_back[slice] = 0;
    end
    for (int flow = 0; flow < 2048; flow++) begin
      last_beat_at[flow] = -1000;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // A record taken at an edge up to RECORD_CYCLES after the first one
    // that samples rst_n low is still checked, and the model is reset at
    // the edge after. The count runs on after a shorter reset pulse.
    if (!rst_n || (core_reset_cycles > 0 && core_reset_cycles < protocol.RECORD_CYCLES + 2)) begin
      core_reset_cycles++;
      if (core_reset_cycles == protocol.RECORD_CYCLES + 2) begin
        model_core_reset();
        drop_open_segments();
      end
    end else begin
      core_reset_cycles = 0;
    end

    if (window_on) begin
      window_cycles++;
      for (int slice = 0; slice < 4; slice++) begin
        window_ready[slice]   += longint'(pl_ready[slice]);
        window_waiting[slice] += longint'(slice_queue[slice].size() != 0);
      end
    end

    if (pl_valid && pl_ready[slice_of(pl_flow)] && core_reset_cycles < 3) begin
      offer_taken = 1'b1;
      last_activity = cycle;
      taken_slice = slice_of(pl_flow);
      if (window_on) begin
        window_bytes[taken_slice] += pl_eof ? longint'(pl_bytes) + 1 : 32;
      end

      // back-to-back segments of one flow
      if (pl_sof && !pl_new && cycle - last_beat_at[pl_flow] <= BACK_TO_BACK_CYCLES) begin
        back_to_back[taken_slice]++;
      end
      if (pl_eof) begin
        last_beat_at[pl_flow] = cycle;
      end
      model_beat(pl_flow, pl_sof, pl_eof, pl_new, pl_bytes, pl_data);
    end

    if (rec_valid && rec_ready && core_reset_cycles < protocol.RECORD_CYCLES + 2) begin
      last_activity = cycle;
      check_record(rec_data);
    end
  end

  function automatic void clear_window();
    window_cycles = 0;
    for (int slice = 0; slice < 4; slice++) begin
      window_bytes[slice]   = 0;
      window_ready[slice]   = 0;
      window_waiting[slice] = 0;
    end
  endfunction

  function automatic void show_window();
    for (int slice = 0; slice < 4; slice++) begin
      $display("%s: slice %0d took %0.2f bytes/cycle, ready %0.1f%% of %0d cycles", test, slice,
               real'(window_bytes[slice]) / real'(window_cycles),
               100.0 * real'(window_ready[slice]) / real'(window_cycles), window_cycles);
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int REG_TIMEOUT = 4000;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // One four-phase access. It gives up when reg_rst_n falls, because the
  // requester shares that reset.
  task automatic register_access(bit write, logic [15:0] address, logic [63:0] wdata,
                                 output logic [63:0] rdata, output bit done);
    int waited;
    done  = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && reg_rst_n && waited < REG_TIMEOUT);
    if (!reg_rst_n) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
      finish_run();
    end
    rdata = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && reg_rst_n && waited < REG_TIMEOUT);
    if (reg_ack && reg_rst_n) begin
      fail($sformatf("acknowledge of %h never fell", address));
      finish_run();
    end
    done = 1'b1;
  endtask

  function automatic void mirror_write(logic [15:0] address, logic [63:0] data);
    logic [11:0] local_address;
    bit          writable;
    if (!address[15]) begin
      if (address == 16'h0004) begin
        scratch_value = data;
      end
      if (address == 16'h0001) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (data[slice]) begin
            rule_broken[slice] = 1'b0;
          end
        end
      end
      return;
    end
    local_address = address[11:0];
    writable = local_address < 12'h600 || (local_address >= 12'h800 && local_address < 12'h900) ||
               local_address == 12'hC00;
    if (!writable) begin
      return;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (address[14] || int'(address[13:12]) == slice) begin
        slice_table[slice][local_address] = (local_address == 12'hC00) ? {63'b0, data[0]} : data;
        row_known[slice][local_address]   = 1'b1;
      end
    end
  endfunction

  task automatic write_register(logic [15:0] address, logic [63:0] data);
    logic [63:0] unused;
    bit          done;
    register_access(1'b1, address, data, unused, done);
    if (done) begin
      mirror_write(address, data);
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [63:0] data);
    bit done;
    register_access(1'b0, address, 64'b0, data, done);
  endtask

  function automatic logic [63:0] status_value();
    return {55'b0, 1'b1, 4'b0, rule_broken[3], rule_broken[2], rule_broken[1], rule_broken[0]};
  endfunction

  // Read value that the model gives for an address, once traffic is idle.
  function automatic logic [63:0] model_read(logic [15:0] address);
    int          slice;
    logic [11:0] local_address;
    if (!address[15]) begin
      case (address)
        16'h0000: return ID_VALUE;
        16'h0001: return status_value();
        16'h0002: return 64'(beats_since_reset);
        16'h0003: return 64'(records_since_reset);
        16'h0004: return scratch_value;
        default:  return 64'b0;
      endcase
    end
    slice         = int'(address[13:12]);
    local_address = address[11:0];
    if (local_address == 12'hC01) begin
      return 64'(candidates[slice]);
    end
    if (local_address < 12'h600 || (local_address >= 12'h800 && local_address < 12'h900) ||
        local_address == 12'hC00) begin
      return slice_table[slice][local_address];
    end
    return 64'b0;
  endfunction

  task automatic expect_register(logic [15:0] address, string what);
    logic [63:0] data;
    logic [63:0] wanted;
    read_register(address, data);
    wanted = model_read(address);
    if (data !== wanted) begin
      fail($sformatf("%s (address %h): expected %h, got %h", what, address, wanted, data));
    end
  endtask

  function automatic logic [15:0] slice_address(int slice, int local_address);
    return {1'b1, 1'b0, 2'(slice), 12'(local_address)};
  endfunction

  function automatic logic [15:0] broadcast_address(int local_address);
    return {1'b1, 1'b1, 2'b00, 12'(local_address)};
  endfunction

  // ==========================================================================
  // Table load
  // ==========================================================================

  // The tables keep their contents through a reset, so a row is written
  // unless every slice is known to hold its value already. Rows are known
  // to start at zero only when the bench's own variables do, because the
  // macro models start in the same state as the bench.
  logic [63:0] start_probe;
  bit          row_known [4][4096];

  initial begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int address = 0; address < 4096; address++) begin
        row_known[slice][address] = (start_probe === 64'b0);
      end
    end
  end

  task automatic load_tables();
    longint      started;
    int          written;
    logic [15:0] address;
    logic [63:0] data;
    bit          needed;
    started = cycle;
    written = 0;
    for (int i = 1; i <= table_count; i++) begin
      address = table_lines[i][79:64];
      data    = table_lines[i][63:0];
      needed  = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        if (address[14] || int'(address[13:12]) == slice) begin
          if (!row_known[slice][address[11:0]] || slice_table[slice][address[11:0]] !== data) begin
            needed = 1'b1;
          end
        end
      end
      if (needed || !address[15]) begin
        write_register(address, data);
        written++;
      end
    end
    $display("%s: %0d of %0d table rows written in %0d cycles", test, written, table_count, cycle - started);
  endtask

  // ==========================================================================
  // Reset and drain
  // ==========================================================================

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    wait_clear(cycle);
  endtask

  task automatic wait_clear(longint released);
    int waited;
    waited = 0;
    while (pl_ready == 4'b0 && waited < 4 * CLEAR_WORDS) begin
      @(posedge clk);
      waited++;
    end
    if (pl_ready == 4'b0) begin
      fail("pl_ready never rose after rst_n");
      finish_run();
    end
    if (cycle - released < CLEAR_WORDS) begin
      fail($sformatf("pl_ready rose %0d cycles after rst_n, before the %0d-word context clear",
                     cycle - released, CLEAR_WORDS));
    end
  endtask

  task automatic start_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    sink_on = 1'b1;
    wait_clear(cycle);
    expect_register(16'h0000, "ID");
    expect_register(16'h0001, "STATUS after the context clear");
  endtask

  // Wait until every expected record has come out, then a little longer to
  // catch late extra ones.
  longint drained_at;

  task automatic drain(int quiet_cycles);
    last_activity = cycle;
    while (!sender_empty() || expected_total != 0) begin
      @(posedge clk);
      if (cycle - last_activity > quiet_cycles) begin
        fail($sformatf("no progress for %0d cycles: %0d beats unsent, %0d records outstanding",
                       quiet_cycles, slice_queue[0].size() + slice_queue[1].size() + slice_queue[2].size() +
                       slice_queue[3].size() + ordered_queue.size(), expected_total));
        report_missing();
        if (keep_lists && sender_empty()) begin
          compare_with_case();
        end
        finish_run();
      end
    end
    drained_at = cycle;
    repeat (400) @(posedge clk);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int flow = 0; flow < 2048; flow++) begin
      foreach (expected[flow][k]) begin
        shown++;
        if (shown <= 10) begin
          fail($sformatf("record %s never came", record_text(expected[flow][k])));
        end
      end
    end
  endfunction

  task automatic send_and_drain(int quiet_cycles);
    sender_on = 1'b1;
    drain(quiet_cycles);
    sender_on = 1'b0;
  endtask

  task automatic check_counters();
    expect_register(16'h0001, "STATUS");
    expect_register(16'h0002, "BEATS");
    expect_register(16'h0003, "RECORDS");
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(slice_address(slice, 12'hC01), $sformatf("candidates of slice %0d", slice));
    end
  endtask

  // ==========================================================================
  // Generated traffic
  // ==========================================================================

  function automatic Segment new_segment(int flow, bit is_new, int round);
    Segment segment;
    segment        = new;
    segment.flow   = flow;
    segment.is_new = is_new;
    segment.round  = round;
    return segment;
  endfunction

  function automatic void add_random(Segment segment, int count);
    for (int k = 0; k < count; k++) begin
      segment.data.push_back(8'(random_word()));
    end
  endfunction

  function automatic void add_pattern(Segment segment, int pattern, int first, int last);
    for (int m = first; m < last; m++) begin
      segment.data.push_back(pattern_bytes[pattern][8 * m +: 8]);
    end
  endfunction

  function automatic int flow_in_slice(int slice, int salt);
    int flow;
    flow = (salt * 37 + 11) & 2047;
    while (slice_of(11'(flow)) != slice) begin
      flow = (flow + 1) & 2047;
    end
    return flow;
  endfunction

  function automatic int shortest_pattern();
    int best;
    best = 0;
    for (int p = 1; p < pattern_count; p++) begin
      if (pattern_length[p] < pattern_length[best]) begin
        best = p;
      end
    end
    return best;
  endfunction

  function automatic int longest_pattern();
    int best;
    best = 0;
    for (int p = 1; p < pattern_count; p++) begin
      if (pattern_length[p] > pattern_length[best]) begin
        best = p;
      end
    end
    return best;
  endfunction

  // Random payload of several flows, cut into segments of random length,
  // with a loaded pattern planted every few dozen bytes. Patterns cross
  // segment ends wherever the cuts fall.
  function automatic void plan_traffic(int flows, int bytes_per_flow, int shortest, int longest,
                                       int gap_low, int gap_high, int new_percent, int first_flow);
    int      flow;
    int      cut;
    int      round;
    int      next_plant;
    byte unsigned stream [$];
    Segment  segment;
    for (int f = 0; f < flows; f++) begin
      flow = (first_flow + f * 389) & 2047;
      stream.delete();
      next_plant = random_range(0, gap_high);
      while (stream.size() < bytes_per_flow) begin
        if (stream.size() >= next_plant && pattern_count > 0) begin
          int p;
          p = random_range(0, pattern_count - 1);
          for (int m = 0; m < pattern_length[p]; m++) begin
            stream.push_back(pattern_bytes[p][8 * m +: 8]);
          end
          next_plant = stream.size() + random_range(gap_low, gap_high);
        end else begin
          stream.push_back(8'(random_word()));
        end
      end
      round = 0;
      while (stream.size() != 0) begin
        segment = new_segment(flow, round == 0 ? chance(new_percent) : chance(new_percent / 8), round);
        cut = random_range(shortest, longest);
        while (cut > 0 && stream.size() != 0) begin
          segment.data.push_back(stream.pop_front());
          cut--;
        end
        plan.push_back(segment);
        round++;
      end
    end
  endfunction

  // Each pattern split at every point across two segments of one flow, with
  // another flow's segment of the same slice in between.
  function automatic void plan_splits(int pattern, int salt, bit second_new);
    int     flow;
    int     other;
    Segment segment;
    for (int split = 1; split < pattern_length[pattern]; split++) begin
      flow  = flow_in_slice(split % 4, salt + split);
      other = flow_in_slice(split % 4, salt + split + 700);
      segment = new_segment(flow, 1'b1, 0);
      add_random(segment, random_range(0, 40));
      add_pattern(segment, pattern, 0, split);
      plan.push_back(segment);
      segment = new_segment(other, 1'b1, 0);
      add_random(segment, random_range(1, 70));
      plan.push_back(segment);
      segment = new_segment(flow, second_new, 1);
      add_pattern(segment, pattern, split, pattern_length[pattern]);
      add_random(segment, random_range(0, 20));
      plan.push_back(segment);
    end
  endfunction

  // ==========================================================================
  // Table writes during traffic
  // ==========================================================================

  // A write is judged against beats of its slice counted at the rise of
  // reg_req and of reg_ack. The lookups of the last LOOKUP_WINDOW_BEATS
  // beats before reg_req rises, and the walk steps of the last
  // STEP_WINDOW_BEATS, may see either row (interface description, section
  // 7.1).
  localparam int LOOKUP_WINDOW_BEATS = 11;
  localparam int STEP_WINDOW_BEATS   = 261;

  // +lookup_window and +step_window narrow the windows. No run sets them.
  // They show that the check fails when a window is narrower than the
  // engine needs.
  int lookup_window;
  int step_window;

  initial begin
    lookup_window = LOOKUP_WINDOW_BEATS;
    step_window   = STEP_WINDOW_BEATS;
    void'($value$plusargs("lookup_window=%d", lookup_window));
    void'($value$plusargs("step_window=%d", step_window));
  end

  class TableWrite;
    bit     signature;
    bit     reaches [4];
    bit     valid;
    longint requested [4];
    longint acknowledged [4];
  endclass

  class Occurrence;
    int     flow;
    int     slice;
    int     position;
    bit     signature;
    longint beat;
    bit     model_hit;
    bit     seen;
  endclass

  longint      slice_beats [4];
  longint      beats_at_request [4];
  longint      beats_at_ack [4];
  bit          track_on;
  int          track_key;
  int          track_step;
  logic [26:0] key_print;
  longint      key_beat [2048];
  bit          key_hit [2048];
  TableWrite   table_writes [$];
  Occurrence   occurrences [$];

  initial begin
    track_on = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      slice_beats[slice] = 0;
    end
  end

  always @(posedge reg_req) begin
    beats_at_request = slice_beats;
  end

  always @(posedge reg_ack) begin
    beats_at_ack = slice_beats;
  end

  // Fingerprint of a pattern's key block (e1, e2], from its own windows
  function automatic logic [26:0] key_block_print(int pattern);
    logic [11:0] hashes [64];
    logic [11:0] previous_byte;
    logic [11:0] current_byte;
    logic [12:0] lowest;
    logic [26:0] print;
    logic [26:0] spread;
    logic [26:0] byte_value;
    int          selections [$];
    int          chosen;
    int          length;
    length = pattern_length[pattern];
    for (int j = 1; j < length; j++) begin
      previous_byte = 12'(pattern_bytes[pattern][8 * (j - 1) +: 8]);
      current_byte  = 12'(pattern_bytes[pattern][8 * j +: 8]);
      hashes[j] = ((previous_byte << 4) ^ current_byte ^ (current_byte << 8) ^ (previous_byte >> 2) ^ (current_byte << 5)) & 12'hFFF;
    end
    for (int last = 8; last < length; last++) begin
      lowest = 13'h1000;
      chosen = last;
      for (int j = last - 7; j <= last; j++) begin
        if ({1'b0, hashes[j]} <= lowest) begin
          lowest = {1'b0, hashes[j]};
          chosen = j;
        end
      end
      if (selections.size() == 0 || selections[$] != chosen) begin
        selections.push_back(chosen);
      end
    end

    print = 27'(27'h13A5C7 * (selections[1] - selections[0]));
    for (int j = 0; j < selections[1] - selections[0]; j++) begin
      byte_value = 27'(pattern_bytes[pattern][8 * (selections[1] - j) +: 8]);
      spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
      print      = print ^ rotate27(spread, (7 * j) % 27);
    end
    return print;
  endfunction

  function automatic void note_key_lookup(int flow, int slice, bit hit);
    key_beat[flow] = slice_beats[slice] - 1;
    key_hit[flow]  = hit;
  endfunction

  function automatic void note_tracked_end(int flow, int slice, int index, int position);
    int        pattern;
    int        length;
    bit        same;
    Occurrence occurrence;
    for (int pick = 0; pick < 2; pick++) begin
      pattern = (pick == 0) ? track_key : track_step;
      length  = pattern_length[pattern];
      same    = (index + 1 >= length);
      for (int m = 0; m < length && same; m++) begin
        if (history[flow][(index - length + 1 + m) & 63] != pattern_bytes[pattern][8 * m +: 8]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        occurrence           = new;
        occurrence.flow      = flow;
        occurrence.slice     = slice;
        occurrence.position  = position;
        occurrence.signature = (pick == 0);
        occurrence.seen      = 1'b0;
        occurrence.model_hit = 1'b0;
        occurrence.beat      = slice_beats[slice] - 1;
        if (pick == 0) begin
          if (key_beat[flow] < 0) begin
            fail($sformatf("flow %0d end %0d: the bench saw no lookup of the key block", flow, position));
          end
          occurrence.beat      = key_beat[flow];
          occurrence.model_hit = key_hit[flow];
          key_beat[flow]       = -1;
        end
        occurrences.push_back(occurrence);
      end
    end
  endfunction

  function automatic void note_tracked_record(logic [63:0] record);
    bit signature;
    signature = (record[22:11] == pattern_rule[track_key]);
    foreach (occurrences[i]) begin
      if (!occurrences[i].seen && occurrences[i].signature == signature &&
          occurrences[i].flow == int'(record[10:0]) && occurrences[i].position == int'(record[38:23])) begin
        occurrences[i].seen = 1'b1;
        return;
      end
    end
    fail($sformatf("record %s matches no occurrence of the tracked patterns", record_text(record)));
  endfunction

  // The patterns under test leave the model's own search while they are
  // tracked, and go back in its length order afterwards.
  function automatic void set_tracked(bit on, int key, int step);
    track_key  = key;
    track_step = step;
    track_on   = on;
    for (int b = 0; b < 256; b++) begin
      for (int k = pattern_by_last_byte[b].size() - 1; k >= 0; k--) begin
        if (pattern_by_last_byte[b][k] == key || pattern_by_last_byte[b][k] == step) begin
          pattern_by_last_byte[b].delete(k);
        end
      end
    end
    if (!on) begin
      add_by_last_byte(key);
      add_by_last_byte(step);
    end
    for (int flow = 0; flow < 2048; flow++) begin
      key_beat[flow] = -1;
    end
    table_writes.delete();
    occurrences.delete();
  endfunction

  // Random payload with whole occurrences at least 80 bytes apart and away
  // from both segment ends, so that each one is reported only by the walk
  // of its own key block and only one step decides its last transition. A
  // record names its flow and end position but not its segment, so no two
  // tracked occurrences of one pattern in one flow end at the same position.
  function automatic void plan_tracked(int flows, int rounds);
    Segment segment;
    int     pattern;
    int     pick;
    bit     used_end [2][1024];
    for (int slice = 0; slice < 4; slice++) begin
      for (int f = 0; f < flows; f++) begin
        for (int position = 0; position < 1024; position++) begin
          used_end[0][position] = 1'b0;
          used_end[1][position] = 1'b0;
        end
        for (int round = 0; round < rounds; round++) begin
          segment = new_segment(flow_in_slice(slice, 1400 + 16 * slice + f), round == 0, round);
          add_random(segment, random_range(24, 40));
          repeat (random_range(2, 4)) begin
            pick    = random_range(0, 9);
            pattern = (pick < 4) ? track_key : (pick < 8) ? track_step : random_range(0, pattern_count - 1);
            if (pattern == track_key || pattern == track_step) begin
              while (used_end[pattern == track_step][segment.data.size() + pattern_length[pattern] - 1]) begin
                add_random(segment, 1);
              end
              used_end[pattern == track_step][segment.data.size() + pattern_length[pattern] - 1] = 1'b1;
            end
            add_pattern(segment, pattern, 0, pattern_length[pattern]);
            add_random(segment, random_range(80, 120));
          end
          add_random(segment, random_range(0, 10));
          plan.push_back(segment);
        end
      end
    end
  endfunction

  // One write of the row that holds a tracked entry, with that entry's
  // valid bit set as given, to one slice or to all four (slice 4)
  task automatic write_tracked(bit signature, logic [11:0] local_address, int half, int slice, bit valid);
    TableWrite   entry;
    logic [63:0] data;
    data = slice_table[(slice < 4) ? slice : 0][local_address];
    data[32 * half + 31] = valid;
    write_register((slice < 4) ? slice_address(slice, local_address) : broadcast_address(local_address), data);

    entry           = new;
    entry.signature = signature;
    entry.valid     = valid;
    for (int k = 0; k < 4; k++) begin
      entry.reaches[k]      = (slice == 4) || (slice == k);
      entry.requested[k]    = beats_at_request[k];
      entry.acknowledged[k] = beats_at_ack[k];
    end
    table_writes.push_back(entry);
  endtask

  // Each occurrence is held to the rows that its lookup or its last step
  // may have seen: the row after the last write acknowledged before its
  // beat and after every write whose window holds the beat. Across the
  // occurrences of one slice the writes seen may only grow.
  function automatic void judge_tracked();
    bit     values [$];
    longint requested [$];
    longint acknowledged [$];
    int     exact;
    int     free;
    int     free_new;
    int     widest [2];
    int     least_seen [2][4];
    int     exact_seen [2][2];
    string  kind_name [2];
    string  outcome_name [2];
    string  validity_name [2];
    kind_name     = '{"key-block lookup", "last step"};
    outcome_name  = '{"is missing", "came"};
    validity_name = '{"invalid", "valid"};
    exact      = 0;
    free       = 0;
    free_new   = 0;
    widest     = '{0, 0};
    exact_seen = '{'{0, 0}, '{0, 0}};
    for (int kind = 0; kind < 2; kind++) begin
      for (int slice = 0; slice < 4; slice++) begin
        least_seen[kind][slice] = 0;
      end
    end

    foreach (occurrences[i]) begin
      Occurrence occurrence;
      int        kind;
      int        window;
      int        low;
      int        high;
      int        earliest_match;
      int        latest_match;
      bit        may_valid;
      bit        may_invalid;
      occurrence = occurrences[i];
      kind       = occurrence.signature ? 0 : 1;
      window     = occurrence.signature ? lookup_window : step_window;

      // writes of this kind that reach the slice, 0 being the row as loaded
      values.delete();
      requested.delete();
      acknowledged.delete();
      values.push_back(1'b1);
      requested.push_back(0);
      acknowledged.push_back(0);
      foreach (table_writes[j]) begin
        if (table_writes[j].signature == occurrence.signature && table_writes[j].reaches[occurrence.slice]) begin
          values.push_back(table_writes[j].valid);
          requested.push_back(table_writes[j].requested[occurrence.slice]);
          acknowledged.push_back(table_writes[j].acknowledged[occurrence.slice]);
        end
      end
      low  = 0;
      high = 0;
      for (int j = 1; j < values.size(); j++) begin
        if (occurrence.beat >= acknowledged[j]) begin
          low = j;
        end
        if (occurrence.beat >= requested[j] - window) begin
          high = j;
        end
      end

      may_valid      = 1'b0;
      may_invalid    = 1'b0;
      earliest_match = -1;
      latest_match   = -1;
      for (int j = low; j <= high; j++) begin
        may_valid   = may_valid || values[j];
        may_invalid = may_invalid || !values[j];
        if (values[j] == occurrence.seen) begin
          if (earliest_match < 0) begin
            earliest_match = j;
          end
          latest_match = j;
        end
      end
      if (may_valid && may_invalid) begin
        free++;
        if (occurrence.seen == values[high]) begin
          free_new++;
        end
      end else begin
        exact++;
        exact_seen[kind][occurrence.seen]++;
      end

      if (earliest_match < 0) begin
        fail($sformatf("flow %0d end %0d (slice %0d, beat %0d): the record of the %s %s, but writes %0d to %0d leave the entry %s (write %0d acknowledged at beat %0d, write %0d requested at beat %0d)",
                       occurrence.flow, occurrence.position, occurrence.slice, occurrence.beat, kind_name[kind],
                       outcome_name[occurrence.seen], low, high, validity_name[!occurrence.seen], low,
                       acknowledged[low], high + 1, (high + 1 < values.size()) ? requested[high + 1] : -1));
      end else if (latest_match < least_seen[kind][occurrence.slice]) begin
        fail($sformatf("flow %0d end %0d: slice %0d saw the row of write %0d or older after a %s that saw write %0d",
                       occurrence.flow, occurrence.position, occurrence.slice, latest_match, kind_name[kind],
                       least_seen[kind][occurrence.slice]));
      end else begin
        if (earliest_match > least_seen[kind][occurrence.slice]) begin
          least_seen[kind][occurrence.slice] = earliest_match;
        end
        if (earliest_match > low && occurrence.beat < requested[earliest_match] &&
            requested[earliest_match] - occurrence.beat > widest[kind]) begin
          widest[kind] = int'(requested[earliest_match] - occurrence.beat);
        end
      end
    end
    $display("%s: %0d tracked occurrences after %0d table writes, %0d held exactly, %0d inside a free window, %0d of those saw the later row",
             test, occurrences.size(), table_writes.size(), exact, free, free_new);
    $display("%s: the earliest beat whose lookup saw a later row came %0d beats ahead of reg_req, for a walk step %0d",
             test, widest[0], widest[1]);
    for (int kind = 0; kind < 2; kind++) begin
      if (exact_seen[kind][0] == 0 || exact_seen[kind][1] == 0) begin
        fail($sformatf("the %s writes left %0d records missing and %0d present outside their windows, not some of each",
                       kind_name[kind], exact_seen[kind][0], exact_seen[kind][1]));
      end
    end
    if (free == 0) begin
      fail("no tracked occurrence fell inside the window of a write");
    end
  endfunction

  task automatic run_table_updates();
    logic [11:0] key_address;
    logic [11:0] step_address;
    int          key_half;
    int          step_half;
    int          found;
    bit          key_valid [4];
    bit          step_valid;
    longint      next_step;
    logic [63:0] key_row;
    logic [63:0] step_row;

    // the key block's signature entry, as loaded
    key_print   = key_block_print(1);
    key_address = {2'b00, key_print[2:0], key_print[9:3]};
    key_half    = int'(key_print[10]);
    key_row     = slice_table[0][key_address];
    if (!key_row[32 * key_half + 31] || key_row[32 * key_half + 15 +: 16] != key_print[26:11]) begin
      fail($sformatf("no signature entry for the key block of rule %0d at %h", pattern_rule[1], key_address));
      return;
    end

    // the transition that ends pattern 2, found by the rule of its state
    found = 0;
    for (int address = 12'h400; address < 12'h600; address++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] transition;
        logic [31:0] state;
        logic [8:0]  next;
        transition = slice_table[0][address][32 * half +: 32];
        next       = transition[13:5];
        state      = slice_table[0][12'h800 + next[8:1]][32 * next[0] +: 32];
        if (transition[31] && transition[21:14] == pattern_bytes[2][8 * (pattern_length[2] - 1) +: 8] &&
            state[9] && state[21:10] == pattern_rule[2]) begin
          found++;
          step_address = 12'(address);
          step_half    = half;
        end
      end
    end
    if (found != 1) begin
      fail($sformatf("%0d transitions end rule %0d, expected one", found, pattern_rule[2]));
      return;
    end
    step_row = slice_table[0][step_address];
    for (int slice = 1; slice < 4; slice++) begin
      if (slice_table[slice][key_address] !== key_row || slice_table[slice][step_address] !== step_row) begin
        fail($sformatf("slice %0d holds other rows at %h or %h than slice 0", slice, key_address, step_address));
        return;
      end
    end

    set_tracked(1'b1, 1, 2);
    plan_tracked(4, 40);
    queue_plan();
    for (int slice = 0; slice < 4; slice++) begin
      key_valid[slice] = 1'b1;
    end
    step_valid = 1'b1;

    // Signature writes every 40 to 400 cycles, to single slices and to all
    // four, and a transition write every 2,500 to 3,500 cycles
    fork
      send_and_drain(8000);
      begin
        next_step = cycle + 1500;
        while (!sender_empty()) begin
          int target;
          repeat (random_range(40, 400)) @(posedge clk);
          if (sender_empty()) begin
            break;
          end
          if (cycle >= next_step) begin
            step_valid = !step_valid;
            write_tracked(1'b0, step_address, step_half, random_range(0, 1) ? 4 : random_range(0, 3), step_valid);
            next_step = cycle + random_range(2500, 3500);
          end else begin
            target = random_range(0, 4);
            if (target == 4) begin
              for (int slice = 1; slice < 4; slice++) begin
                key_valid[slice] = !key_valid[0];
              end
              key_valid[0] = !key_valid[0];
            end else begin
              key_valid[target] = !key_valid[target];
            end
            write_tracked(1'b1, key_address, key_half, target, key_valid[(target == 4) ? 0 : target]);
          end
        end
      end
    join
    repeat (2000) @(posedge clk);

    judge_tracked();
    foreach (occurrences[i]) begin
      if (occurrences[i].signature) begin
        candidates[occurrences[i].slice] += longint'(occurrences[i].seen) - longint'(occurrences[i].model_hit);
      end
    end
    set_tracked(1'b0, 1, 2);
    write_register(broadcast_address(key_address), key_row);
    write_register(broadcast_address(step_address), step_row);
    check_counters();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(string name, int quiet_cycles);
    read_case(name, 1'b1);
    load_tables();
    keep_lists = 1'b1;
    model_records.delete();
    received_records.delete();
    queue_case_beats();
    send_and_drain(quiet_cycles);
    keep_lists = 1'b0;
    compare_with_case();
  endtask

  // A pattern at offsets 0 to 39 of a segment, whole
  function automatic void plan_offsets(int pattern, int salt);
    Segment segment;
    for (int offset = 0; offset < 40; offset++) begin
      segment = new_segment(flow_in_slice(offset % 4, salt + offset), 1'b1, 0);
      add_random(segment, offset);
      add_pattern(segment, pattern, 0, pattern_length[pattern]);
      add_random(segment, random_range(0, 40));
      plan.push_back(segment);
    end
  endfunction

  // Every offset of a pattern in a beat and at a segment start
  task automatic test_basic();
    int pattern;
    run_case("basic", 5000);
    for (int pick = 0; pick < 3 && pattern_count > 0; pick++) begin
      pattern = (pick == 0) ? shortest_pattern() : (pick == 1) ? longest_pattern() : random_range(0, pattern_count - 1);
      plan_offsets(pattern, pick * 64);
    end
    queue_plan();
    send_and_drain(5000);
    check_counters();
  endtask

  // Matches across segment ends
  task automatic test_span();
    int pattern;
    run_case("span", 5000);
    plan_splits(shortest_pattern(), 1, 1'b0);
    plan_splits(longest_pattern(), 3, 1'b0);
    queue_plan();
    send_and_drain(5000);
    pattern = longest_pattern();
    for (int split = 1; split + 3 < pattern_length[pattern]; split += 5) begin
      Segment segment;
      int     flow;
      flow    = flow_in_slice(split % 4, 900 + split);
      segment = new_segment(flow, 1'b1, 0);
      add_random(segment, random_range(0, 30));
      add_pattern(segment, pattern, 0, split);
      plan.push_back(segment);
      segment = new_segment(flow, 1'b0, 1);
      add_pattern(segment, pattern, split, split + 3);
      plan.push_back(segment);
      segment = new_segment(flow, 1'b0, 2);
      add_pattern(segment, pattern, split + 3, pattern_length[pattern]);
      add_random(segment, random_range(0, 30));
      plan.push_back(segment);
    end
    queue_plan();
    send_and_drain(5000);
    run_aliases(shortest_pattern());
    check_counters();
  endtask

  // Flows A and B differ in one flow ID bit, and each has a pattern split
  // over two segments. B's first segment is written back after A's, so a
  // context store that loses that address bit gives A the carry and state of
  // B. The drains let every write-back finish before the next read.
  task automatic run_aliases(int pattern);
    Segment rounds [3][$];
    bit     used [2048];
    int     length;
    int     flow;
    int     partner;
    Segment segment;
    length = pattern_length[pattern];
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      for (int split = 1; split < length; split++) begin
        do begin
          flow    = int'(random_word() % 2048) & ~(1 << bit_index);
          partner = flow | (1 << bit_index);
        end while (used[flow] || used[partner]);
        used[flow]    = 1'b1;
        used[partner] = 1'b1;

        segment = new_segment(flow, 1'b1, 0);
        add_random(segment, random_range(0, 30));
        add_pattern(segment, pattern, 0, split);
        rounds[0].push_back(segment);

        segment = new_segment(partner, 1'b1, 1);
        add_random(segment, random_range(8, 40));
        add_pattern(segment, pattern, 0, length - split);
        rounds[1].push_back(segment);

        segment = new_segment(flow, 1'b0, 2);
        add_pattern(segment, pattern, split, length);
        add_random(segment, random_range(0, 20));
        rounds[2].push_back(segment);

        segment = new_segment(partner, 1'b0, 2);
        add_pattern(segment, pattern, length - split, length);
        add_random(segment, random_range(0, 20));
        rounds[2].push_back(segment);
      end
    end

    for (int round = 0; round < 3; round++) begin
      foreach (rounds[round][i]) begin
        queue_segment(rounds[round][i], 1'b0);
      end
      send_and_drain(5000);
    end
  endtask

  // Back-to-back short segments, then one slow slice beside three busy ones
  task automatic test_stream();
    real    alone_rate;
    real    beside_rate;
    read_case("basic", 1'b0);
    load_tables();
    for (int slice = 0; slice < 4; slice++) begin
      plan_traffic(3, 1200, 1, 96, 30, 120, 50, flow_in_slice(slice, slice));
    end
    queue_plan();
    send_and_drain(5000);

    // three slices alone, then beside slice 0 on a run of zero bytes, which
    // takes eight cycles a slice beat
    measure_slices(1'b0, alone_rate);
    measure_slices(1'b1, beside_rate);
    if (alone_rate < 15.0) begin
      fail($sformatf("three busy slices take only %0.2f bytes/cycle", alone_rate));
    end
    if (beside_rate < 0.9 * alone_rate) begin
      fail($sformatf("a slow slice cuts the other three from %0.2f to %0.2f bytes/cycle", alone_rate, beside_rate));
    end
    measure_segment_floor();
    measure_five_banks(alone_rate);
    measure_one_flow();
    run_slow_sender();
    check_counters();
  endtask

  task automatic measure_slices(bit with_slow, output real rate);
    Segment segment;
    for (int k = 0; k < (with_slow ? 6 : 0); k++) begin
      segment = new_segment(flow_in_slice(0, 40 + k), 1'b1, k);
      repeat (1024) segment.data.push_back(8'h00);
      plan.push_back(segment);
    end
    for (int slice = 1; slice < 4; slice++) begin
      for (int k = 0; k < 16; k++) begin
        segment = new_segment(flow_in_slice(slice, 50 + 20 * with_slow + k), 1'b1, k);
        add_random(segment, 512);
        plan.push_back(segment);
      end
    end
    queue_plan();
    clear_window();
    sender_on = 1'b1;
    repeat (100) @(posedge clk);
    window_on = 1'b1;
    while (slice_queue[1].size() != 0 && slice_queue[2].size() != 0 && slice_queue[3].size() != 0) begin
      @(posedge clk);
    end
    window_on = 1'b0;
    show_window();
    rate = real'(window_bytes[1] + window_bytes[2] + window_bytes[3]) / real'(window_cycles);
    $display("%s: slices 1 to 3 took %0.2f bytes/cycle %s", test, rate,
             with_slow ? "beside a slow slice 0" : "with slice 0 idle");
    drain(20000);
    sender_on = 1'b0;
  endtask

  // Short segments at the floor of the interface description: sixteen flows
  // a slice, segment lengths uniform over half to one and a half times the
  // floor, and a workload pattern starting every FLOOR_SPACING bytes, the
  // patterns in turn, so that just over 1% of the windows hit whatever the
  // seed. Only the first segment of a flow has pl_new, so every other one
  // reads its context.
  localparam int  FLOOR_SEGMENT_BYTES = 370;
  localparam int  FLOOR_FLOWS         = 16;
  localparam int  FLOOR_ROUNDS        = 6;
  localparam real FLOOR_RATE          = 24.0;
  localparam real FLOOR_TOLERANCE     = 0.015;
  localparam int  FLOOR_SPACING       = 490;

  // Lengths come in pairs that add up to twice the average, so that the
  // average is exact.
  function automatic void plan_floor(int slice, int average, int spacing);
    byte unsigned stream [$];
    int           lengths [$];
    int           flow;
    int           planted;
    int           next_plant;
    int           length;
    Segment       segment;
    for (int f = 0; f < FLOOR_FLOWS; f++) begin
      flow = flow_in_slice(slice, 1100 + 20 * slice + f);
      lengths.delete();
      for (int k = 0; k < FLOOR_ROUNDS / 2; k++) begin
        length = random_range(average / 2, average);
        if (chance(50)) begin
          length = 2 * average - length;
        end
        lengths.push_back(length);
        lengths.push_back(2 * average - length);
      end

      stream.delete();
      next_plant = random_range(0, spacing - 1);
      planted    = f;
      while (stream.size() < FLOOR_ROUNDS * average) begin
        if (stream.size() >= next_plant) begin
          int p;
          p = planted % pattern_count;
          planted++;
          for (int m = 0; m < pattern_length[p]; m++) begin
            stream.push_back(pattern_bytes[p][8 * m +: 8]);
          end
          next_plant += spacing;
        end else begin
          stream.push_back(8'(random_word()));
        end
      end

      foreach (lengths[round]) begin
        segment = new_segment(flow, round == 0, round);
        for (int k = 0; k < lengths[round]; k++) begin
          segment.data.push_back(stream.pop_front());
        end
        plan.push_back(segment);
      end
    end
  endfunction

  // Bytes taken at the payload port over all four slices, divided by the
  // cycles of the window from 200 cycles after the sender starts until the
  // first slice has no beat left to send
  task automatic measure_segment_floor();
    longint segments;
    longint bytes;
    real    rate;
    real    hit_percent;
    int     average;
    int     spacing;

    // +floor_bytes and +floor_spacing set another average and another
    // distance between patterns. No run sets them. They give the rates at
    // other segment lengths and show the check failing at 335.
    average = FLOOR_SEGMENT_BYTES;
    spacing = FLOOR_SPACING;
    void'($value$plusargs("floor_bytes=%d", average));
    void'($value$plusargs("floor_spacing=%d", spacing));
    read_case("workload", 1'b0);
    load_tables();
    for (int slice = 0; slice < 4; slice++) begin
      plan_floor(slice, average, spacing);
    end
    segments = plan.size();
    bytes    = 0;
    foreach (plan[i]) begin
      bytes += plan[i].data.size();
    end
    queue_plan();

    clear_window_counts();
    clear_window();
    sender_on = 1'b1;
    repeat (200) @(posedge clk);
    window_on = 1'b1;
    while (slice_queue[0].size() != 0 && slice_queue[1].size() != 0 && slice_queue[2].size() != 0 &&
           slice_queue[3].size() != 0) begin
      @(posedge clk);
    end
    window_on = 1'b0;
    drain(8000);
    sender_on = 1'b0;

    show_window();
    rate        = real'(window_bytes[0] + window_bytes[1] + window_bytes[2] + window_bytes[3]) /
                  real'(window_cycles);
    hit_percent = 100.0 * real'(windows_hit) / real'((windows_seen > 0) ? windows_seen : 1);
    $display("%s: %0d segments of %0.1f bytes on average, %0d bytes in %0d steady cycles", test, segments,
             real'(bytes) / real'(segments), window_bytes[0] + window_bytes[1] + window_bytes[2] + window_bytes[3],
             window_cycles);
    $display("FIGURE floor_bytes_per_cycle %0.2f", rate);
    $display("FIGURE floor_window_hit_percent %0.2f", hit_percent);
    if (hit_percent < 1.0) begin
      fail($sformatf("only %0.2f%% of the windows hit at the segment floor, lighter than the 1%% workload",
                     hit_percent));
    end
    if (rate < FLOOR_RATE * (1.0 - FLOOR_TOLERANCE)) begin
      fail($sformatf("segments of %0d bytes on average reach %0.2f bytes/cycle, below %0.2f", average,
                     rate, FLOOR_RATE * (1.0 - FLOOR_TOLERANCE)));
    end
  endtask

  // ==========================================================================
  // Five block ends in five banks
  // ==========================================================================

  // Every slice beat of this payload has exactly five block ends, each in a
  // bank of its own, so each beat takes one lookup cycle. The hashes fall
  // from one block end to the next, and three bytes of each beat hash above
  // the window minimum and join the block after them. Where no byte fits, a
  // beat of high hashes lets the minimum leave the window, and the fall
  // starts again from there.
  localparam logic [11:0] HIGH_HASH = 12'd3800;

  byte unsigned five_bytes [$];
  logic [11:0]  five_hashes [$];
  int           five_end;

  function automatic logic [11:0] pair_hash(byte unsigned previous, byte unsigned current);
    logic [11:0] a;
    logic [11:0] c;
    a = 12'(previous);
    c = 12'(current);
    return (a << 4) ^ c ^ (c << 8) ^ (a >> 2) ^ (c << 5);
  endfunction

  // the zero context gives zero bytes and hashes before position 0
  function automatic byte unsigned five_byte(int index);
    return (index < 0) ? 8'd0 : five_bytes[index];
  endfunction

  function automatic logic [11:0] five_hash(int index);
    return (index < 0) ? 12'd0 : five_hashes[index];
  endfunction

  // selection of the window that closes at the next byte
  function automatic int five_selection(logic [11:0] value);
    int          index;
    int          selection;
    logic [12:0] lowest;
    index     = five_bytes.size();
    lowest    = {1'b0, value};
    selection = index;
    for (int j = index - 1; j >= index - 7; j--) begin
      if ({1'b0, five_hash(j)} < lowest) begin
        lowest    = {1'b0, five_hash(j)};
        selection = j;
      end
    end
    return selection;
  endfunction

  // bank of the block from the last block end to the next byte
  function automatic int five_bank(byte unsigned value);
    logic [26:0] print;
    logic [26:0] spread;
    logic [26:0] byte_value;
    int          index;
    int          length;
    index  = five_bytes.size();
    length = index - five_end;
    print  = 27'(27'h13A5C7 * length);
    for (int j = 0; j < length; j++) begin
      byte_value = 27'((j == 0) ? value : five_byte(index - j));
      spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
      print      = print ^ rotate27(spread, (7 * j) % 27);
    end
    return int'(print[2:0]);
  endfunction

  function automatic void five_push(byte unsigned value);
    logic [11:0] hash;
    hash     = pair_hash(five_byte(five_bytes.size() - 1), value);
    five_end = five_selection(hash);
    five_bytes.push_back(value);
    five_hashes.push_back(hash);
  endfunction

  function automatic void five_high_beat();
    byte unsigned value;
    int           tries;
    repeat (8) begin
      tries = 0;
      do begin
        value = 8'(random_word());
        tries++;
      end while (pair_hash(five_byte(five_bytes.size() - 1), value) < HIGH_HASH && tries < 4096);
      five_push(value);
    end
  endfunction

  // One beat with three bytes above the minimum and five block ends, or
  // none when no byte fits
  function automatic bit five_bank_beat();
    int           first;
    int           saved_end;
    bit           spike [8];
    bit           used [8];
    int           spikes;
    int           place;
    int           best;
    int           bank;
    int           chosen_bank;
    logic [11:0]  hash;
    logic [11:0]  best_hash;
    byte unsigned previous;
    byte unsigned value;

    first     = five_bytes.size();
    saved_end = five_end;
    spikes    = 0;
    for (int k = 0; k < 8; k++) begin
      spike[k] = 1'b0;
      used[k]  = 1'b0;
    end
    while (spikes < 3) begin
      place = random_range(0, 7);
      if (!spike[place]) begin
        spike[place] = 1'b1;
        spikes++;
      end
    end

    for (int k = 0; k < 8; k++) begin
      previous = five_byte(five_bytes.size() - 1);
      best     = -1;
      if (spike[k]) begin
        for (int t = 0; t < 64 && best < 0; t++) begin
          value = 8'(random_word());
          if (five_selection(pair_hash(previous, value)) == five_end) begin
            best = int'(value);
          end
        end
      end else begin
        // the highest hash that still ends a block, to keep the fall slow
        best_hash = '0;
        for (int c = 0; c < 256; c++) begin
          hash = pair_hash(previous, 8'(c));
          if ((best < 0 || hash > best_hash) && five_selection(hash) == five_bytes.size()) begin
            bank = five_bank(8'(c));
            if (!used[bank]) begin
              best        = c;
              best_hash   = hash;
              chosen_bank = bank;
            end
          end
        end
        if (best >= 0) begin
          used[chosen_bank] = 1'b1;
        end
      end

      if (best < 0) begin
        while (five_bytes.size() > first) begin
          void'(five_bytes.pop_back());
          void'(five_hashes.pop_back());
        end
        five_end = saved_end;
        return 1'b0;
      end
      five_push(8'(best));
    end
    return 1'b1;
  endfunction

  // A new connection's segment of five-bank beats after one high beat
  function automatic void add_five_banks(Segment segment, int length);
    five_bytes.delete();
    five_hashes.delete();
    five_end = -1;
    five_high_beat();
    while (five_bytes.size() < length) begin
      if (!five_bank_beat()) begin
        five_high_beat();
      end
    end
    foreach (five_bytes[i]) begin
      segment.data.push_back(five_bytes[i]);
    end
  endfunction

  // Block ends and banks of each slice beat, counted afresh from the
  // specification's windows, so that the generator is checked as well
  function automatic int five_bank_beats(byte unsigned data [$], output int beats);
    logic [11:0] hashes [$];
    int          selection;
    int          last;
    int          count;
    int          good;
    bit          seen [8];
    logic [11:0] lowest;
    logic [26:0] print;
    logic [26:0] spread;
    logic [26:0] byte_value;
    int          length;

    good  = 0;
    beats = data.size() / 8;
    last  = -1;
    foreach (data[i]) begin
      hashes.push_back(pair_hash((i > 0) ? data[i - 1] : 8'd0, data[i]));
    end
    for (int beat = 0; beat < beats; beat++) begin
      count = 0;
      for (int k = 0; k < 8; k++) begin
        seen[k] = 1'b0;
      end
      for (int i = 8 * beat; i < 8 * beat + 8; i++) begin
        lowest    = 12'hFFF;
        selection = i;
        for (int j = i - 7; j <= i; j++) begin
          if (((j < 0) ? 12'd0 : hashes[j]) <= lowest) begin
            lowest    = (j < 0) ? 12'd0 : hashes[j];
            selection = j;
          end
        end
        if (selection != last) begin
          length = selection - last;
          print  = 27'(27'h13A5C7 * length);
          for (int j = 0; j < length; j++) begin
            byte_value = 27'((selection - j < 0) ? 8'd0 : data[selection - j]);
            spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
            print      = print ^ rotate27(spread, (7 * j) % 27);
          end
          if (!seen[print[2:0]]) begin
            seen[print[2:0]] = 1'b1;
            count++;
          end else begin
            count = 9;
          end
          last = selection;
        end
      end
      good += int'(count == 5);
    end
    return good;
  endfunction

  task automatic measure_five_banks(real random_rate);
    Segment segment;
    real    rate;
    int     good;
    int     beats;
    int     all_good;
    int     all_beats;
    all_good  = 0;
    all_beats = 0;
    for (int slice = 1; slice < 4; slice++) begin
      for (int k = 0; k < 12; k++) begin
        segment = new_segment(flow_in_slice(slice, 100 + k), 1'b1, k);
        add_five_banks(segment, 512);
        good = five_bank_beats(segment.data, beats);
        all_good  += good;
        all_beats += beats;
        plan.push_back(segment);
      end
    end
    queue_plan();
    clear_window();
    sender_on = 1'b1;
    repeat (100) @(posedge clk);
    window_on = 1'b1;
    while (slice_queue[1].size() != 0 && slice_queue[2].size() != 0 && slice_queue[3].size() != 0) begin
      @(posedge clk);
    end
    window_on = 1'b0;
    show_window();
    rate = real'(window_bytes[1] + window_bytes[2] + window_bytes[3]) / real'(window_cycles);
    $display("%s: slices 1 to 3 took %0.2f bytes/cycle on payload with five block ends in five banks in %0d of %0d slice beats",
             test, rate, all_good, all_beats);
    if (all_good < (all_beats * 9) / 10) begin
      fail($sformatf("only %0d of %0d slice beats have five block ends in five banks", all_good, all_beats));
    end
    if (rate < 0.9 * random_rate) begin
      fail($sformatf("five block ends in five banks cut slices 1 to 3 from %0.2f to %0.2f bytes/cycle", random_rate, rate));
    end
    drain(20000);
    sender_on = 1'b0;
  endtask

  // ==========================================================================
  // One flow alone on five-bank beats
  // ==========================================================================

  // A flow alone takes a slice beat a cycle unless the beat's block ends
  // exceed the lanes or meet in a bank (interface description, section 3).
  // The first ALONE_SKIP beats fill the input buffer faster than that, so
  // the time runs from the take of the last of them to the take of the last
  // beat of the segment.
  localparam int ALONE_BYTES  = 16384;
  localparam int ALONE_SKIP   = 32;
  localparam int LOOKUP_LANES = 5;

  // Lookup cycles of each payload beat by the lane rule of specification
  // section 6.1, at least one for each slice beat
  function automatic void beat_lookup_cycles(byte unsigned data [$], output int cycles [$]);
    logic [11:0] hashes [$];
    logic [11:0] lowest;
    logic [26:0] print;
    logic [26:0] spread;
    logic [26:0] byte_value;
    int          banks [$];
    bit          taken [8];
    int          selection;
    int          last;
    int          length;
    int          served;
    int          lanes;
    int          slice_cycles;
    int          port_cycles;

    cycles.delete();
    last = -1;
    foreach (data[i]) begin
      hashes.push_back(pair_hash((i > 0) ? data[i - 1] : 8'd0, data[i]));
    end
    port_cycles = 0;
    for (int beat = 0; beat < data.size() / 8; beat++) begin

      // block ends of the slice beat in offset order
      banks.delete();
      for (int i = 8 * beat; i < 8 * beat + 8; i++) begin
        lowest    = 12'hFFF;
        selection = i;
        for (int j = i - 7; j <= i; j++) begin
          if (((j < 0) ? 12'd0 : hashes[j]) <= lowest) begin
            lowest    = (j < 0) ? 12'd0 : hashes[j];
            selection = j;
          end
        end
        if (selection != last) begin
          length = selection - last;
          print  = 27'(27'h13A5C7 * length);
          for (int j = 0; j < length; j++) begin
            byte_value = 27'((selection - j < 0) ? 8'd0 : data[selection - j]);
            spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
            print      = print ^ rotate27(spread, (7 * j) % 27);
          end
          banks.push_back(int'(print[2:0]));
          last = selection;
        end
      end

      // lanes and banks
      served       = 0;
      slice_cycles = 0;
      do begin
        slice_cycles++;
        lanes = 0;
        for (int k = 0; k < 8; k++) begin
          taken[k] = 1'b0;
        end
        while (served < banks.size() && lanes < LOOKUP_LANES && !taken[banks[served]]) begin
          taken[banks[served]] = 1'b1;
          lanes++;
          served++;
        end
      end while (served < banks.size());

      port_cycles += slice_cycles;
      if (beat % 4 == 3) begin
        cycles.push_back(port_cycles);
        port_cycles = 0;
      end
    end
  endfunction

  task automatic measure_one_flow();
    Segment segment;
    int     cycles [$];
    longint taken_at [$];
    longint first_beat;
    longint started;
    int     beats;
    int     fitting;
    int     allowed;
    int     window;
    int     measured;

    segment = new_segment(0, 1'b1, 0);
    add_five_banks(segment, ALONE_BYTES);
    beats = segment.data.size() / 32;
    beat_lookup_cycles(segment.data, cycles);
    fitting = 0;
    foreach (cycles[i]) begin
      fitting += int'(cycles[i] == 4);
    end

    // the longest that the rule allows for any run of the measured length
    allowed = 0;
    for (int first = 0; first + beats - ALONE_SKIP <= beats; first++) begin
      window = 0;
      for (int k = first; k < first + beats - ALONE_SKIP; k++) begin
        window += cycles[k];
      end
      if (window > allowed) begin
        allowed = window;
      end
    end
    $display("%s: %0d of %0d beats of one flow's segment take one lookup cycle a slice beat", test, fitting, beats);
    if (fitting < (beats * 9) / 10) begin
      fail($sformatf("only %0d of %0d beats take one lookup cycle a slice beat", fitting, beats));
    end

    for (int slice = 0; slice < 4; slice++) begin
      segment.flow = flow_in_slice(slice, 160 + slice);
      first_beat   = slice_beats[slice];
      taken_at.delete();
      queue_segment(segment, 1'b0);
      sender_on = 1'b1;
      started   = cycle;
      while (taken_at.size() < beats && cycle - started < 20 * beats) begin
        @(negedge clk);
        if (slice_beats[slice] - first_beat > taken_at.size()) begin
          taken_at.push_back(cycle);
        end
      end
      if (taken_at.size() < beats) begin
        fail($sformatf("slice %0d alone took only %0d of %0d beats in %0d cycles", slice, taken_at.size(), beats,
                       cycle - started));
      end else begin
        measured = int'(taken_at[beats - 1] - taken_at[ALONE_SKIP - 1]);
        $display("%s: slice %0d alone took beats %0d to %0d in %0d cycles, %0.2f bytes/cycle, the lane rule gives %0d",
                 test, slice, ALONE_SKIP + 1, beats, measured, 32.0 * real'(beats - ALONE_SKIP) / real'(measured),
                 allowed);
        if (measured > allowed) begin
          fail($sformatf("slice %0d alone took %0d beats in %0d cycles, more than the %0d that the lane rule gives",
                         slice, beats - ALONE_SKIP, measured, allowed));
        end
      end
      drain(5000);
      sender_on = 1'b0;
    end
  endtask

  // ==========================================================================
  // Slow sender
  // ==========================================================================

  // One segment of 1 KB without candidates on every slice, with 40 idle
  // cycles after each beat. The prefilter catches up with the ring writer
  // between beats while the verifier waits for a candidate, so the writer
  // runs against the bound of the ring protection.
  task automatic run_slow_sender();
    Segment segment;
    int     first;
    int     pattern;
    pattern = shortest_pattern();
    for (int slice = 0; slice < 4; slice++) begin
      segment = new_segment(flow_in_slice(slice, 120 + slice), 1'b1, 0);
      add_random(segment, 1024);
      add_pattern(segment, pattern, 0, pattern_length[pattern]);
      first = beat_data.size();
      queue_segment(segment, 1'b0);
      for (int index = first; index < beat_data.size(); index++) begin
        beat_pause[index] = 40;
      end
    end
    send_and_drain(5000);
  endtask

  task automatic test_random();
    send_mode    = SEND_RANDOM;
    idle_percent = 10;
    sink_mode    = SINK_RANDOM;
    sink_percent = 70;
    run_case("random", 8000);
    plan_traffic(24, 900, 1, 300, 20, 200, 60, random_range(0, 2047));
    queue_plan();
    send_and_drain(8000);
    check_counters();
  endtask

  // Sustained throughput over the part of the run where every slice still
  // has beats waiting
  task automatic test_workload();
    longint started;
    longint window_start;
    real    rate;
    real    hit_percent;
    real    per_kbyte;
    read_case("workload", 1'b1);
    load_tables();
    keep_lists = 1'b1;
    model_records.delete();
    received_records.delete();
    clear_window_counts();
    queue_case_beats();
    clear_window();
    started = cycle;
    sender_on = 1'b1;
    repeat (200) @(posedge clk);
    window_on    = 1'b1;
    window_start = cycle;
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    while (slice_queue[0].size() != 0 && slice_queue[1].size() != 0 && slice_queue[2].size() != 0 &&
           slice_queue[3].size() != 0) begin
      @(posedge clk);
    end
    window_on = 1'b0;
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    drain(8000);
    sender_on  = 1'b0;
    keep_lists = 1'b0;
    show_window();
    rate = real'(window_bytes[0] + window_bytes[1] + window_bytes[2] + window_bytes[3]) / real'(window_cycles);
    $display("%s: %0d bytes in %0d steady cycles", test,
             window_bytes[0] + window_bytes[1] + window_bytes[2] + window_bytes[3], window_cycles);
    $display("FIGURE bytes_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", drained_at - started);
    if (rate < 24.0) begin
      fail($sformatf("sustained rate %0.2f bytes/cycle is below 24", rate));
    end

    // load of the whole case, one window for each payload byte
    hit_percent = 100.0 * real'(windows_hit) / real'((windows_seen > 0) ? windows_seen : 1);
    per_kbyte   = 1000.0 * real'(lookups_hit) / real'((windows_seen > 0) ? windows_seen : 1);
    $display("%s: %0d of %0d windows hit, %0d candidates", test, windows_hit, windows_seen, lookups_hit);
    $display("FIGURE window_hit_percent %0.2f", hit_percent);
    $display("FIGURE candidates_per_kbyte %0.2f", per_kbyte);
    if (hit_percent < 1.0) begin
      fail($sformatf("only %0.2f%% of the windows hit, so the case is lighter than the 1%% workload", hit_percent));
    end
    compare_with_case();
    check_counters();
  endtask

  // Patterns inside other patterns: every occurrence is reported, and at one
  // end position the longer pattern first
  task automatic test_nested();
    run_case("nested", 5000);
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      plan_offsets(pattern, 100 + 64 * pattern);
    end
    queue_plan();
    send_and_drain(5000);
    run_held_chains();
    check_counters();
  endtask

  // ==========================================================================
  // Output chains behind a full record queue
  // ==========================================================================

  function automatic bit ends_with(int pattern, int suffix);
    int offset;
    offset = pattern_length[pattern] - pattern_length[suffix];
    if (offset <= 0) begin
      return 1'b0;
    end
    for (int m = 0; m < pattern_length[suffix]; m++) begin
      if (pattern_bytes[pattern][8 * (offset + m) +: 8] != pattern_bytes[suffix][8 * m +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The patterns that end with another loaded pattern, back to back after
  // random bytes, in back-to-back segments of every slice, half of which
  // end on a pattern's last byte. The record port is held and then takes
  // one record in twenty cycles, so the verifiers' record queues stay full
  // and the output chain at the end of the second pattern starts without
  // room for its records. The random bytes are long enough that the next
  // candidate restarts the walk once that chain is done.
  task automatic run_held_chains();
    Segment segment;
    int     outer [$];
    int     pattern;
    for (int p = 0; p < pattern_count; p++) begin
      for (int q = 0; q < pattern_count; q++) begin
        if (ends_with(p, q) && (outer.size() == 0 || outer[$] != p)) begin
          outer.push_back(p);
        end
      end
    end
    if (outer.size() == 0) begin
      fail("no loaded pattern ends with another loaded pattern");
      return;
    end

    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 3; k++) begin
        segment = new_segment(flow_in_slice(slice, 1500 + 8 * slice + k), 1'b1, k);
        for (int m = 0; m < 5; m++) begin
          add_random(segment, random_range(17, 40));
          foreach (outer[i]) begin
            add_pattern(segment, outer[i], 0, pattern_length[outer[i]]);
          end
        end
        if (k % 2 == 1) begin
          add_random(segment, random_range(17, 40));
        end
        plan.push_back(segment);
      end
    end
    queue_plan();
    sink_mode = SINK_HOLD;
    sender_on = 1'b1;
    repeat (1500) @(posedge clk);
    sink_mode    = SINK_RANDOM;
    sink_percent = 5;
    drain(8000);
    sender_on = 1'b0;
    sink_mode = SINK_ALWAYS;
  endtask

  // A pattern cut into segments of one size, each shorter than the 24
  // positions of the end-of-segment walk, with another flow of the slice
  // between every two of them
  function automatic void plan_pieces(int pattern, int piece, int salt);
    Segment segment;
    int     flow;
    int     other;
    int     round;
    int     first;
    int     last;
    flow  = flow_in_slice(piece % 4, salt);
    other = flow_in_slice(piece % 4, salt + 700);
    segment = new_segment(flow, 1'b1, 0);
    add_random(segment, random_range(0, 30));
    plan.push_back(segment);
    round = 1;
    for (first = 0; first < pattern_length[pattern]; first += piece) begin
      last    = (first + piece < pattern_length[pattern]) ? first + piece : pattern_length[pattern];
      segment = new_segment(flow, 1'b0, round);
      add_pattern(segment, pattern, first, last);
      plan.push_back(segment);
      segment = new_segment(other, round == 1, round);
      add_random(segment, random_range(1, 12));
      plan.push_back(segment);
      round++;
    end
    segment = new_segment(flow, 1'b0, round);
    add_random(segment, random_range(1, 20));
    plan.push_back(segment);
  endfunction

  // Segments shorter than the end-of-segment walk
  task automatic test_short();
    int shortest;
    int longest;
    run_case("short", 5000);
    shortest = shortest_pattern();
    longest  = longest_pattern();
    for (int piece = 1; piece <= 12; piece++) begin
      plan_pieces(shortest, piece, 40 + piece);
      plan_pieces(longest, piece, 80 + piece);
    end
    queue_plan();
    send_and_drain(5000);
    plan_splits(longest, 7, 1'b0);
    queue_plan();
    send_and_drain(5000);
    check_counters();
  endtask

  function automatic Segment cut_segment(Segment segment);
    plan.push_back(segment);
    return new_segment(segment.flow, 1'b0, segment.round + 1);
  endfunction

  // One flow's stream of every loaded pattern cut after every byte, with
  // a few random bytes between occurrences, so that every segment end lies
  // inside an occurrence. A quarter of the occurrences is cut twice.
  function automatic void plan_crossings(int flow);
    Segment segment;
    int     second;
    segment = new_segment(flow, 1'b1, 0);
    add_random(segment, random_range(0, 6));
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      for (int split = 1; split < pattern_length[pattern]; split++) begin
        add_pattern(segment, pattern, 0, split);
        segment = cut_segment(segment);
        second  = split;
        if (chance(25) && split + 1 < pattern_length[pattern]) begin
          second = random_range(split + 1, pattern_length[pattern] - 1);
          add_pattern(segment, pattern, split, second);
          segment = cut_segment(segment);
        end
        add_pattern(segment, pattern, second, pattern_length[pattern]);
        add_random(segment, random_range(0, 6));
      end
    end
    plan.push_back(segment);
  endfunction

  // The next segment of a slice 3 flow while the write-back of the one
  // before is in flight
  task automatic test_backtoback();
    longint from_case;
    longint at_once;
    longint swept;
    run_case("backtoback", 5000);
    from_case = back_to_back[3];

    // Bursts of four segments, because the slice takes no first beat while
    // its four pending slots are held. The rest lets the slots drain.
    plan_crossings(flow_in_slice(3, 1300));
    foreach (plan[i]) begin
      plan[i].pause = (i % 4 == 3) ? 250 : 0;
    end
    queue_plan();
    send_and_drain(5000);
    at_once = back_to_back[3] - from_case;

    // idle cycles 0 to 95 after a last beat, to move the next first beat
    // across the write-back
    plan_crossings(flow_in_slice(3, 1400));
    foreach (plan[i]) begin
      plan[i].pause = i % 96;
    end
    queue_plan();
    send_and_drain(5000);
    swept = back_to_back[3] - from_case - at_once;

    $display("%s: slice 3 took a flow's next first beat within %0d cycles of its last beat %0d times in the case, %0d back to back, %0d in the sweep",
             test, BACK_TO_BACK_CYCLES, from_case, at_once, swept);
    if (from_case == 0 || at_once == 0) begin
      fail($sformatf("no next segment of a slice 3 flow within %0d cycles of the one before", BACK_TO_BACK_CYCLES));
    end
    check_counters();
  endtask

  // pl_new, reuse of a flow ID, and no context surviving a core reset
  task automatic test_reuse();
    Segment segment;
    int     pattern;
    int     flow;
    run_case("reuse", 5000);
    pattern = longest_pattern();

    // a reused flow ID must not finish the old connection's pattern
    for (int k = 0; k < 8; k++) begin
      flow    = flow_in_slice(k % 4, 300 + k);
      segment = new_segment(flow, 1'b1, 0);
      add_random(segment, random_range(0, 30));
      add_pattern(segment, pattern, 0, 5 + 7 * k);
      plan.push_back(segment);
      segment = new_segment(flow, k % 2 == 0, 1);
      add_pattern(segment, pattern, 5 + 7 * k, pattern_length[pattern]);
      add_random(segment, 10);
      plan.push_back(segment);
    end
    queue_plan();
    send_and_drain(5000);

    // contexts written back before the reset, and some still pending
    for (int k = 0; k < 8; k++) begin
      flow    = flow_in_slice(k % 4, 400 + k);
      segment = new_segment(flow, 1'b1, 0);
      add_random(segment, random_range(0, 30));
      add_pattern(segment, pattern, 0, pattern_length[pattern] - 2 - k);
      plan.push_back(segment);
    end
    queue_plan();
    send_and_drain(5000);
    for (int k = 0; k < 8; k++) begin
      flow    = flow_in_slice(k % 4, 500 + k);
      segment = new_segment(flow, 1'b1, 0);
      add_random(segment, random_range(0, 30));
      add_pattern(segment, pattern, 0, pattern_length[pattern] - 2 - k);
      plan.push_back(segment);
    end
    queue_plan();
    sender_on = 1'b1;
    while (!sender_empty()) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    sender_on = 1'b0;
    pulse_core_reset(20);
    expect_register(16'h0001, "STATUS after a core reset");

    for (int k = 0; k < 8; k++) begin
      for (int group = 0; group < 2; group++) begin
        flow    = flow_in_slice(k % 4, 400 + 100 * group + k);
        segment = new_segment(flow, 1'b0, 0);
        add_pattern(segment, pattern, pattern_length[pattern] - 2 - k, pattern_length[pattern]);
        add_random(segment, 20);
        plan.push_back(segment);
      end
    end
    queue_plan();
    send_and_drain(5000);
    check_counters();
  endtask

  // A run of one byte value that fills the candidate queue, then candidates
  // further apart than the history ring
  task automatic test_flood();
    run_case("flood", 20000);
    run_case("gap", 20000);
    check_counters();
  endtask

  // Records held back for a long time, then released
  task automatic test_hold();
    longint held_from;
    Segment segment;
    int     pattern;
    int     planned [4];
    read_case("basic", 1'b0);
    load_tables();
    plan_traffic(16, 1500, 40, 400, 10, 40, 50, 5);
    queue_plan();
    sink_mode = SINK_HOLD;
    sender_on = 1'b1;
    held_from = cycle;
    repeat (12000) @(posedge clk);
    $display("%s: %0d records waiting, %0d beats unsent after %0d cycles held", test, expected_total,
             slice_queue[0].size() + slice_queue[1].size() + slice_queue[2].size() + slice_queue[3].size(),
             cycle - held_from);
    if (records_received != 0) begin
      fail("records moved while rec_ready was low");
    end
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    drain(8000);
    sender_on = 1'b0;

    // Back-to-back copies of the shortest pattern give every slice more
    // records than a port that takes one in ten cycles, so the record queue
    // stays full and the merge order shows.
    pattern = shortest_pattern();
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 3; k++) begin
        segment = new_segment(flow_in_slice(slice, 600 + slice), k == 0, k);
        repeat (60) begin
          add_pattern(segment, pattern, 0, pattern_length[pattern]);
        end
        plan.push_back(segment);
      end
      planned[slice] = 180;
    end
    queue_plan();
    sink_percent = 10;
    start_merge_order(300, planned);
    send_and_drain(8000);
    order_check = 1'b0;
    $display("%s: merge order checked on %0d of %0d records", test, order_checked, order_index);
    if (order_checked < 100) begin
      fail($sformatf("merge order checked on only %0d records", order_checked));
    end
    sink_mode = SINK_ALWAYS;
    check_counters();
    run_held_table_access();
  endtask

  // ==========================================================================
  // Table access behind a held record port
  // ==========================================================================

  // A slice table access is acknowledged six to eight reg_clk cycles after
  // reg_req rises, and only a signature bank access may wait for a held
  // slice (interface description, sections 5.1 and 7).
  localparam int HELD_CYCLES    = 20000;
  localparam int SLICE_ACK_LOW  = 6;
  localparam int SLICE_ACK_HIGH = 8;

  // The acknowledge is counted in reg_clk edges from the rise of reg_req.
  // After HELD_CYCLES without it the record port is released, so that the
  // access ends and the run goes on.
  task automatic timed_access(bit write, logic [15:0] address, logic [63:0] wdata, string what,
                              output bit in_time);
    longint raised;
    int     edges;
    int     waited;
    string  kind;
    kind    = write ? "write" : "read";
    in_time = 1'b0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    raised    = cycle;
    edges     = 0;
    while (!reg_ack && cycle - raised < HELD_CYCLES) begin
      @(negedge reg_clk);
      edges++;
    end

    if (!reg_ack) begin
      fail($sformatf("%s %s (address %h): reg_ack still low %0d clk cycles (%0d reg_clk cycles) after reg_req with rec_ready low, where %0d to %0d reg_clk cycles are allowed",
                     what, kind, address, cycle - raised, edges, SLICE_ACK_LOW, SLICE_ACK_HIGH));
      sink_mode = SINK_ALWAYS;
      raised    = cycle;
      waited    = 0;
      while (!reg_ack && waited < REG_TIMEOUT) begin
        @(negedge reg_clk);
        waited++;
      end
      if (!reg_ack) begin
        fail($sformatf("%s %s (address %h): no acknowledge after rec_ready rose", what, kind, address));
        finish_run();
      end
      $display("%s: %s %s acknowledged %0d clk cycles after rec_ready rose", test, what, kind, cycle - raised);
    end else if (edges < SLICE_ACK_LOW || edges > SLICE_ACK_HIGH) begin
      fail($sformatf("%s %s (address %h): acknowledged %0d reg_clk cycles after reg_req, not %0d to %0d",
                     what, kind, address, edges, SLICE_ACK_LOW, SLICE_ACK_HIGH));
    end else begin
      in_time = 1'b1;
    end

    if (write) begin
      mirror_write(address, wdata);
    end else if (reg_rdata !== model_read(address)) begin
      fail($sformatf("%s read (address %h): expected %h, got %h", what, address, model_read(address), reg_rdata));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      fail($sformatf("acknowledge of %h never fell", address));
      finish_run();
    end
  endtask

  // Case chain gives three records at the end of every copy of its longest
  // pattern, two of them from the output chain. With the record port held,
  // the record queue and slice 1's eight merge entries fill, and slice 1's
  // verifier stops with more records to come. One or two occurrences of the
  // shortest pattern ahead of the copies move the stop by one or two
  // records. Each round makes the four accesses, each writing back the row
  // that it reads, from another one on, and releases the port once they are
  // done or one is late.
  task automatic run_held_table_access();
    logic [15:0] addresses [4];
    bit          writes [4];
    string       names [4];
    logic [11:0] step_address;
    int          found;
    int          access;
    int          shift;
    bit          in_time;
    int          made;
    longint      records_before;
    Segment      segment;

    read_case("chain", 1'b1);
    load_tables();

    // the transition that ends the longest pattern, found by its state's rule
    found = 0;
    for (int address = 12'h400; address < 12'h600; address++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] transition;
        logic [31:0] state;
        logic [8:0]  next;
        transition = slice_table[1][address][32 * half +: 32];
        next       = transition[13:5];
        state      = slice_table[1][12'h800 + next[8:1]][32 * next[0] +: 32];
        if (transition[31] && state[9] && state[21:10] == pattern_rule[longest_pattern()]) begin
          found++;
          step_address = 12'(address);
        end
      end
    end
    if (found != 1) begin
      fail($sformatf("%0d transitions end rule %0d, expected one", found, pattern_rule[longest_pattern()]));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      addresses[k] = slice_address(1, (k == 1 || k == 2) ? step_address : 12'h805);
      writes[k]    = (k >= 2);
      names[k]     = (k == 1 || k == 2) ? "transition row" : "rule row";
    end

    for (int round = 0; round < 5; round++) begin
      shift          = (round == 4) ? 1 : 2 * (round % 2);
      sink_mode      = SINK_HOLD;
      records_before = records_received;
      if (shift == 0) begin
        keep_lists = 1'b1;
        model_records.delete();
        received_records.delete();
        queue_case_beats();
      end else begin
        segment = new_segment(flow_in_slice(1, 1800 + round), 1'b1, 0);
        repeat (shift) begin
          add_random(segment, 7);
          add_pattern(segment, shortest_pattern(), 0, pattern_length[shortest_pattern()]);
        end
        repeat (60) begin
          add_pattern(segment, longest_pattern(), 0, pattern_length[longest_pattern()]);
        end
        queue_segment(segment, 1'b0);
      end
      sender_on = 1'b1;
      repeat (HELD_CYCLES) @(posedge clk);

      // The record queue holds 128 records and the merge 8 of slice 1.
      if (records_received != records_before) begin
        fail("records moved while rec_ready was low");
      end
      if (expected_total <= 136) begin
        fail($sformatf("only %0d records wait, so slice 1's verifier need not stop", expected_total));
      end
      $display("%s: %0d records waiting after %0d cycles with rec_ready low", test, expected_total, HELD_CYCLES);

      made = 0;
      for (int k = 0; k < 4; k++) begin
        access = (round + k) % 4;
        timed_access(writes[access], addresses[access], model_read(addresses[access]), names[access], in_time);
        if (!in_time) begin
          break;
        end
        made++;
      end
      $display("%s: %0d of 4 table accesses acknowledged in time with rec_ready low", test, made);
      sink_mode = SINK_ALWAYS;
      drain(8000);
      sender_on = 1'b0;
      if (shift == 0) begin
        keep_lists = 1'b0;
        compare_with_case();
      end
    end
    check_counters();
  endtask

  // A beat driven in the cycle in which rst_n rises, while pl_ready is still
  // low for the context clear, must be taken at the first edge that sees
  // its ready bit high.
  task automatic offer_after_reset(int salt);
    Segment segment;
    int     pattern;
    int     slice;
    int     index;
    longint released;
    pattern = shortest_pattern();
    slice   = salt % 4;
    segment = new_segment(flow_in_slice(slice, 1700 + salt), 1'b1, 0);
    add_random(segment, random_range(0, 32 - pattern_length[pattern]));
    add_pattern(segment, pattern, 0, pattern_length[pattern]);
    index = add_beat(segment.flow, 1'b1, 1'b1, 1'b1, segment.data.size() - 1, pack_segment(segment, 0));

    @(posedge rst_n);
    released = cycle;
    offer    = index;
    pl_valid = 1'b1;
    pl_data  = beat_data[index];
    pl_flow  = beat_control[index][10:0];
    pl_bytes = beat_control[index][15:11];
    pl_sof   = 1'b1;
    pl_eof   = 1'b1;
    pl_new   = 1'b1;

    while (!pl_ready[slice]) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    if (!offer_taken) begin
      fail($sformatf("a beat offered as rst_n rose was not taken when pl_ready[%0d] rose", slice));
    end
    $display("%s: beat offered as rst_n rose taken %0d cycles later", test, cycle - released);
  endtask

  // rst_n falls in every clk cycle of a window across the end of a register
  // access, for one to three cycles, so that the acknowledge comes before the
  // reset, at one of the reg_clk edges that the interface allows after it,
  // or once after the clear.
  task automatic sweep_reset_over_access(int row);
    int before_reset;
    int after_clear;
    int at_edge [4];
    before_reset = 0;
    after_clear  = 0;
    at_edge      = '{0, 0, 0, 0};

    for (int offset = 12; offset < 44; offset++) begin
      protocol.late_ack_edge = 0;
      fork
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk);
          pulse_core_reset(1 + offset % 3);
        end
        begin
          if (offset % 2 == 0) begin
            expect_register(16'h0000, "ID read across a core reset");
          end else begin
            expect_register(slice_address(3, row), "row read across a core reset");
          end
        end
      join
      if (protocol.ack_rose_at <= protocol.core_reset_at) begin
        before_reset++;
      end else if (protocol.late_ack_edge > 0 && protocol.late_ack_edge <= protocol.ACK_EDGES) begin
        at_edge[protocol.late_ack_edge]++;
      end else begin
        after_clear++;
      end
    end
    $display("%s: 32 core resets across an access: acknowledged before the reset %0d, at reg_clk edge 1, 2, 3 after it %0d, %0d, %0d, after the clear %0d",
             test, before_reset, at_edge[1], at_edge[2], at_edge[3], after_clear);
    if (before_reset == 0 || at_edge[1] + at_edge[2] + at_edge[3] == 0 || after_clear == 0) begin
      fail("the resets did not place the acknowledge before the reset, inside it and after the clear");
    end
  endtask

  // Each reset alone in mid-traffic, with a register access at its end
  task automatic test_resets();
    logic [63:0] data;
    logic [63:0] value;
    bit          done;
    int          row;
    read_case("basic", 1'b0);
    load_tables();

    // a signature row without valid entries can take any test value
    row = 0;
    for (int address = 0; address < 12'h400; address++) begin
      if (slice_table[0][address][31] == 1'b0 && slice_table[0][address][63] == 1'b0 &&
          slice_table[1][address][31] == 1'b0 && slice_table[1][address][63] == 1'b0 &&
          slice_table[2][address][31] == 1'b0 && slice_table[2][address][63] == 1'b0 &&
          slice_table[3][address][31] == 1'b0 && slice_table[3][address][63] == 1'b0) begin
        row = address;
      end
    end

    // core reset with an access open (early and late in the access), then
    // with an access in the first register cycle after the reset ends
    for (int trial = 0; trial < 4; trial++) begin
      plan_traffic(12, 2000, 20, 300, 30, 120, 50, random_range(0, 2047));
      queue_plan();
      sender_on = 1'b1;
      repeat (random_range(300, 1500)) @(posedge clk);

      // records wait at the port as rst_n falls, held in trials 0 and 2 and
      // taken in about every other cycle in trials 1 and 3
      sink_mode    = (trial % 2 == 0) ? SINK_HOLD : SINK_RANDOM;
      sink_percent = 50;
      repeat (200) @(posedge clk);

      value = {32'h1234_0000 + 32'(trial), 32'(random_word())} & 64'h7FFF_FFFF_7FFF_FFFF;
      fork
        begin
          if (trial < 2) begin
            wait (reg_req);
            repeat ((trial == 0) ? random_range(0, 3) : random_range(30, 45)) @(posedge clk);
          end
          pulse_core_reset(20);
        end
        begin
          case (trial)
            0: write_register(slice_address(0, row), value);
            1: expect_register(slice_address(0, row), "read open at a core reset");
            2: begin
              @(posedge rst_n);
              expect_register(16'h0001, "STATUS read as a core reset ends");
            end
            default: begin
              @(posedge rst_n);
              write_register(slice_address(3, row), value);
            end
          endcase
        end
        begin
          if (trial >= 2) begin
            offer_after_reset(trial);
          end
        end
      join
      sink_mode = SINK_ALWAYS;
      $display("%s: rec_valid high for %0d cycles into the core reset", test, protocol.record_reach);
      if (trial % 2 == 0 && protocol.record_reach != protocol.RECORD_CYCLES) begin
        fail($sformatf("rec_valid was high for %0d cycles into the reset with records held, not %0d",
                       protocol.record_reach, protocol.RECORD_CYCLES));
      end
      expect_register(slice_address(0, row), "row after a core reset");
      expect_register(slice_address(3, row), "row after a core reset");
      send_and_drain(8000);
      check_counters();
    end
    sweep_reset_over_access(row);
    check_counters();

    // The last trial resets while reg_ack is high, so that the acknowledge
    // must fall at the first edge.
    for (int trial = 0; trial < 7; trial++) begin
      plan_traffic(8, 1500, 20, 300, 30, 120, 50, random_range(0, 2047));
      queue_plan();
      sender_on = 1'b1;
      repeat (random_range(100, 400)) @(posedge clk);

      // register reset while an access is open
      value = 64'(random_word()) & 64'h7FFF_FFFF_7FFF_FFFF;
      fork
        register_access(trial % 2 == 0, slice_address(trial % 4, row), value, data, done);
        begin
          if (trial == 6) begin
            wait (reg_ack);
          end else begin
            @(posedge reg_clk);
            repeat (random_range(0, 6)) @(posedge reg_clk);
          end
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
        end
      join
      if (done && trial % 2 == 0) begin
        mirror_write(slice_address(trial % 4, row), value);
      end
      repeat (3) @(posedge reg_clk);
      #0.1;
      reg_rst_n = 1'b1;

      // an access in the first cycle after the register reset ends
      if (trial % 2 == 0) begin
        read_register(slice_address(trial % 4, row), data);
        if (data !== value && data !== slice_table[trial % 4][row]) begin
          fail($sformatf("read after a register reset: expected %h or %h, got %h", slice_table[trial % 4][row],
                         value, data));
        end
        slice_table[trial % 4][row] = data;
      end else begin
        expect_register(16'h0000, "ID read after a register reset");
      end
      value = 64'(random_word()) & 64'h7FFF_FFFF_7FFF_FFFF;
      write_register(slice_address(trial % 4, row), value);
      expect_register(slice_address(trial % 4, row), "write after a register reset");
      drain(8000);
      sender_on = 1'b0;
    end
    check_counters();
  endtask

  // Register map, table read-back and the slice control registers
  task automatic test_registers();
    logic [63:0] data;
    int          row;
    int          address;
    read_case("basic", 1'b0);

    // top registers
    expect_register(16'h0002, "BEATS after reset");
    expect_register(16'h0003, "RECORDS after reset");
    for (int bit_index = 0; bit_index < 64; bit_index += 7) begin
      write_register(16'h0004, 64'b1 << bit_index);
      expect_register(16'h0004, "SCRATCH");
    end
    write_register(16'h0004, 64'hA5A5_5A5A_0F0F_F0F0);
    write_register(16'h0005, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(16'h7FFF, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(16'h0000, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(16'h0002, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_register(16'h0005, "unmapped top address");
    expect_register(16'h7FFF, "unmapped top address");
    expect_register(16'h0000, "ID after a write");
    expect_register(16'h0002, "BEATS after a write");
    expect_register(16'h0004, "SCRATCH");
    write_register(16'h0001, 64'h0000_0000_0000_000F);
    expect_register(16'h0001, "STATUS after a clearing write");

    // tables, then a sample of every table read back from every slice
    load_tables();
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 24; k++) begin
        address = random_range(0, 12'h3FF);
        expect_register(slice_address(slice, address), "signature row");
        address = random_range(12'h400, 12'h5FF);
        expect_register(slice_address(slice, address), "transition row");
        address = random_range(12'h800, 12'h8FF);
        expect_register(slice_address(slice, address), "rule row");
      end
    end
    for (int i = 1; i <= table_count; i += 1 + table_count / 64) begin
      expect_register(slice_address(i % 4, int'(table_lines[i][75:64])), "loaded row");
    end

    // single-slice writes against broadcast, on one row of each table
    for (int t = 0; t < 3; t++) begin
      int          base;
      logic [63:0] saved [4];
      base = (t == 0) ? 12'h000 : (t == 1) ? 12'h400 : 12'h800;
      row  = base + random_range(0, 255);
      for (int slice = 0; slice < 4; slice++) begin
        saved[slice] = slice_table[slice][row];
      end
      for (int slice = 0; slice < 4; slice++) begin
        write_register(slice_address(slice, row), {16'hC0DE, 8'(slice), 8'(t), 32'(random_word())} &
                       64'h7FFF_FFFF_7FFF_FFFF);
      end
      for (int slice = 0; slice < 4; slice++) begin
        expect_register(slice_address(slice, row), "single-slice write");
      end
      write_register(broadcast_address(row), 64'h1357_9BDF_0246_8ACE);
      for (int slice = 0; slice < 4; slice++) begin
        expect_register(slice_address(slice, row), "broadcast write");
      end
      for (int slice = 0; slice < 4; slice++) begin
        write_register(slice_address(slice, row), saved[slice]);
      end
      expect_register(slice_address(t, row), "restored row");
    end

    // control bit, the read-only candidate counter and unused slice addresses
    for (int slice = 0; slice < 4; slice++) begin
      write_register(slice_address(slice, 12'hC00), 64'(slice % 2));
    end
    for (int slice = 0; slice < 4; slice++) begin
      read_register(slice_address(slice, 12'hC00), data);
      if (data[0] !== 1'(slice % 2)) begin
        fail($sformatf("control bit of slice %0d: expected %0d, got %h", slice, slice % 2, data));
      end
      write_register(slice_address(slice, 12'hC01), 64'h0000_0000_0000_FFFF);
      expect_register(slice_address(slice, 12'hC01), "candidate counter after a write");
      expect_register(slice_address(slice, 12'h600), "unused slice address");
      expect_register(slice_address(slice, 12'h900), "unused slice address");
      expect_register(slice_address(slice, 12'hC02), "unused slice address");
    end
    write_register(broadcast_address(12'hC00), 64'h1);
    for (int slice = 0; slice < 4; slice++) begin
      read_register(slice_address(slice, 12'hC00), data);
      if (data[0] !== 1'b1) begin
        fail($sformatf("control bit of slice %0d after a broadcast: got %h", slice, data));
      end
    end

    // the reserved bit changes nothing in the base stepping
    plan_traffic(12, 1500, 10, 400, 20, 100, 50, 77);
    queue_plan();
    send_and_drain(5000);
    check_counters();
    write_register(broadcast_address(12'hC00), 64'h0);
    run_table_updates();
  endtask

  // Broken sender rules: a stray beat is dropped, a first beat closes the
  // open segment, and STATUS shows the slice
  task automatic test_sender();
    Segment segment;
    int     pattern;
    int     flow_a;
    int     flow_b;
    int     flow_c;
    int     split;
    logic [255:0] data;
    read_case("basic", 1'b0);
    load_tables();
    pattern   = longest_pattern();
    split     = (pattern_length[pattern] > 20) ? 20 : pattern_length[pattern] - 1;
    send_mode = SEND_IN_ORDER;

    for (int slice = 1; slice < 4; slice += 2) begin
      flow_a = flow_in_slice(slice, 10);
      flow_b = flow_in_slice(slice, 20);
      flow_c = flow_in_slice(slice, 30);

      // a stray beat of flow B inside flow A's segment
      segment = new_segment(flow_a, 1'b1, 0);
      add_random(segment, 32);
      add_pattern(segment, pattern, 0, pattern_length[pattern]);
      add_random(segment, 72 - pattern_length[pattern]);
      data = pack_segment(segment, 1);
      for (int b = 0; b < 4; b++) begin
        ordered_queue.push_back(add_beat(flow_a, b == 0, b == 3, b == 0, (b == 3) ? 7 : 0, pack_segment(segment, b)));
        if (b == 1) begin
          ordered_queue.push_back(add_beat(flow_b, 1'b0, 1'b0, 1'b0, 0, data));
        end
      end

      // a stray last beat with no segment open
      ordered_queue.push_back(add_beat(flow_b, 1'b0, 1'b1, 1'b0, 31, data));

      // flow C's first beat closes A's next segment after its second beat,
      // so the stray tail beat is dropped and A resumes from byte 63
      segment = new_segment(flow_a, 1'b0, 0);
      add_random(segment, 64 - split);
      add_pattern(segment, pattern, 0, split);
      ordered_queue.push_back(add_beat(flow_a, 1'b1, 1'b0, 1'b0, 0, pack_segment(segment, 0)));
      ordered_queue.push_back(add_beat(flow_a, 1'b0, 1'b0, 1'b0, 0, pack_segment(segment, 1)));
      segment = new_segment(flow_c, 1'b1, 0);
      add_random(segment, 20);
      add_pattern(segment, pattern, 0, pattern_length[pattern]);
      queue_segment(segment, 1'b1);
      ordered_queue.push_back(add_beat(flow_a, 1'b0, 1'b1, 1'b0, 31, pack_segment(segment, 0)));
      segment = new_segment(flow_a, 1'b0, 0);
      add_pattern(segment, pattern, split, pattern_length[pattern]);
      add_random(segment, 30);
      queue_segment(segment, 1'b1);
    end
    send_and_drain(5000);
    expect_register(16'h0001, "STATUS after broken sender rules");
    write_register(16'h0001, 64'h0000_0000_0000_0002);
    expect_register(16'h0001, "STATUS after clearing one flag");
    write_register(16'h0001, 64'h0000_0000_0000_000F);
    expect_register(16'h0001, "STATUS after clearing every flag");

    // the engine still works after the broken rules
    send_mode = SEND_ROUND_ROBIN;
    plan_traffic(8, 800, 10, 200, 20, 100, 50, 123);
    queue_plan();
    send_and_drain(5000);
    check_counters();
  endtask

  function automatic logic [255:0] pack_segment(Segment segment, int beat);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      data[8 * k +: 8] = (32 * beat + k < segment.data.size()) ? segment.data[32 * beat + k] : 8'h00;
    end
    return data;
  endfunction

  // Reused flow IDs, short segments, back-to-back segments and nested
  // patterns, one case after the other in one run, because the bench keeps
  // to twelve runs
  task automatic test_segments();
    test_reuse();
    test_short();
    test_backtoback();
    test_nested();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    test = "basic";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    $display("%s: seed %0d, clk period %0.3f ns", test, seed, period_ns);

    start_up();
    case (test)
      "basic":     test_basic();
      "span":      test_span();
      "stream":    test_stream();
      "random":    test_random();
      "workload":  test_workload();
      "reuse":     test_reuse();
      "flood":     test_flood();
      "hold":      test_hold();
      "resets":    test_resets();
      "registers": test_registers();
      "sender":    test_sender();
      "segments":  test_segments();
      "nested":    test_nested();
      "short":     test_short();
      "backtoback": test_backtoback();
      default:     fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
