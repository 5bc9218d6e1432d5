# ==============================================================================
# b0_tb.patch -- testbench of the B0 stepping
# ==============================================================================

diff -ruN a/tb/cdpi_tb.sv b/tb/cdpi_tb.sv
--- a/tb/cdpi_tb.sv
+++ b/tb/cdpi_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// cdpi_tb.sv -- self-checking testbench of the engine top
+// cdpi_tb.sv -- self-checking testbench of the engine top, B0 stepping
 // ============================================================================
 
 `timescale 1ns/1ps
@@ -340,6 +340,8 @@
     for (int flow = 0; flow < 2048; flow++) begin
       dropped += expected[flow].size();
       expected[flow].delete();
+      expected_segment[flow].delete();
+      expected_first[flow].delete();
       restart_stream(flow);
       segment_position[flow] = 0;
     end
@@ -351,6 +353,7 @@
     expected_total      = 0;
     beats_since_reset   = 0;
     records_since_reset = 0;
+    b0_core_reset();
     if (dropped != 0) begin
       $display("%s cycle %0d: core reset drops %0d expected records", test, cycle, dropped);
     end
@@ -397,6 +400,7 @@
       spread     = byte_value ^ (byte_value << 9) ^ (byte_value << 19);
       print      = print ^ rotate27(spread, (7 * j) % 27);
     end
+    b0_slot = int'(print[9:0]);
     row   = slice_table[slice][{2'b00, print[2:0], print[9:3]}];
     entry = print[10] ? row[63:32] : row[31:0];
     if (track_on && print == key_print) begin
@@ -424,6 +428,7 @@
 
     index    = stream_length[flow];
     position = segment_position[flow];
+    b0_byte(flow, slice, index, position);
 
     // pair hash
     previous_byte = 12'((index > 0) ? history[flow][(index - 1) & 63] : 8'd0);
@@ -446,6 +451,7 @@
     end
     if (selection != last_selection[flow]) begin
       selection_hit[flow]  = model_lookup(flow, slice, selection, selection - last_selection[flow]);
+      b0_block_end(slice, position, selection_hit[flow]);
       last_selection[flow] = selection;
     end
     windows_seen++;
@@ -467,6 +473,7 @@
           logic [63:0] record;
           record = {1'b0, 22'b0, 2'(slice), 16'(position), pattern_rule[p], 11'(flow)};
           expected[flow].push_back(record);
+          b0_expect(flow, index, length);
           expected_total++;
           if (keep_lists) begin
             model_records.push_back(record);
@@ -492,6 +499,7 @@
       if (segment_open[slice]) begin
         rule_broken[slice] = 1'b1;
       end
+      b0_segment_start(int'(flow), slice);
       segment_open[slice]    = 1'b1;
       segment_flow[slice]    = int'(flow);
       segment_position[flow] = 0;
@@ -505,11 +513,13 @@
 
     count = eof ? int'(last_bytes) + 1 : 32;
     bytes_taken[slice] += count;
+    b0_beat(slice, count, sof, data);
     for (int k = 0; k < count; k++) begin
       model_byte(int'(flow), slice, data[8 * k +: 8]);
     end
     if (eof) begin
       segment_open[slice] = 1'b0;
+      b0_segment_end(int'(flow), slice);
     end
   endfunction
 
@@ -538,9 +548,13 @@
     if (int'(record[40:39]) != slice_of(record[10:0])) begin
       fail($sformatf("record %s: slice field is not the slice of its flow", record_text(record)));
     end
-    if (record[63:41] != 23'b0) begin
+    if (record[63:41] != 23'b0 && !(drop_rules && record[62:41] == 22'b0)) begin
       fail($sformatf("record %s: reserved bits set", record_text(record)));
     end
+    if (drop_rules) begin
+      check_drop_record(record);
+      return;
+    end
     if (track_on && (record[22:11] == pattern_rule[track_key] || record[22:11] == pattern_rule[track_step])) begin
       note_tracked_record(record);
       return;
@@ -559,10 +573,10 @@
     end
     for (int k = 0; k < found; k++) begin
       fail($sformatf("record %s missing, %s came first", record_text(expected[flow][0]), record_text(record)));
-      void'(expected[flow].pop_front());
+      pop_expected(flow);
       expected_total--;
     end
-    void'(expected[flow].pop_front());
+    pop_expected(flow);
     expected_total--;
   endfunction
 
@@ -694,6 +708,11 @@
     if (errors == earlier_errors) begin
       $display("%s: the bench model gives the case's %0d records in the case's order", test, expect_count);
     end
+    if (drop_rules) begin
+      $display("%s: %0d records judged by the drop rules against the case's expected records", test,
+               received_records.size());
+      return;
+    end
     compare_lists("engine", received_records, from_file);
     $display("%s: %0d records compared with the case's expected records", test, received_records.size());
   endfunction
@@ -1281,6 +1300,12 @@
     while (!sender_empty() || expected_total != 0) begin
       @(posedge clk);
       if (cycle - last_activity > quiet_cycles) begin
+        // Records that the drop rules excuse never come, so with every beat
+        // sent a quiet spell ends the wait. The caller then applies the
+        // rules with check_drop_part.
+        if (drop_rules && sender_empty()) begin
+          break;
+        end
         fail($sformatf("no progress for %0d cycles: %0d beats unsent, %0d records outstanding",
                        quiet_cycles, slice_queue[0].size() + slice_queue[1].size() + slice_queue[2].size() +
                        slice_queue[3].size() + ordered_queue.size(), expected_total));
@@ -1924,6 +1949,733 @@
   endtask
 
   // ==========================================================================
+  // B0 stepping
+  // ==========================================================================
+
+  localparam int LANES       = 5;
+  localparam int FLOOD_WORDS = 32;
+  localparam int FLOOD_SKIP  = 8;
+  localparam int RULE_BASE   = 0;
+  localparam int RULE_B0     = 1;
+  localparam int DROP_AUTO   = 0;
+  localparam int DROP_NONE   = 1;
+
+  // lane rule, per slice beat
+  int     b0_slot;
+  int     word_slots [4][$];
+  int     word_offsets [4][$];
+  int     word_open [4];
+  int     word_hits [4];
+  longint rule_cycles [4][2];
+  longint counted_words [4];
+  longint shared_words [4];
+
+  // intake of each slice, and inside runs of the flood byte
+  longint intake_first [4];
+  longint intake_last [4];
+  longint intake_first_bytes [4];
+  longint intake_bytes [4];
+  int     flood_beats [4];
+  longint flood_previous [4];
+  longint flood_bytes [4];
+  longint flood_cycles [4];
+
+  // segments, numbered per flow
+  int     flow_segment [2048];
+  int     history_segment [2048][64];
+  int     expected_segment [2048][$];
+  int     expected_first [2048][$];
+  int     record_cursor [2048];
+  int     open_hits [4];
+  int     open_flood_run [4];
+  int     open_flood_longest [4];
+  int     open_class [4];
+  int     segment_size [longint];
+  int     segment_hits [longint];
+  int     segment_class [longint];
+  bit     segment_floods [longint];
+  bit     segment_marked [longint];
+
+  // drop mode
+  bit          drop_rules;
+  bit [3:0]    quiet_slices;
+  logic [63:0] missing_records [$];
+  int          missing_first [$];
+  int          missing_last [$];
+
+  initial begin
+    drop_rules   = 1'b0;
+    quiet_slices = 4'b0;
+    for (int flow = 0; flow < 2048; flow++) begin
+      flow_segment[flow]  = 0;
+      record_cursor[flow] = 1;
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      word_open[slice] = -1;
+      word_hits[slice] = 0;
+    end
+    clear_intake();
+  end
+
+  function automatic longint segment_key(int flow, int segment);
+    return (longint'(flow) << 32) | longint'(segment);
+  endfunction
+
+  function automatic void pop_expected(int flow);
+    void'(expected[flow].pop_front());
+    void'(expected_segment[flow].pop_front());
+    void'(expected_first[flow].pop_front());
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Lane rule
+  // --------------------------------------------------------------------------
+
+  // Cycles of one slice beat from the offsets and slots (f[9:0]) of its
+  // block ends in offset order. Under the B0 rule an end shares the read of
+  // the end one offset below when both remain and their slots are equal.
+  // A beat finishes in a cycle that starts with its remaining ends fitting
+  // the lanes in distinct banks, so under the B0 rule a beat whose last ends
+  // share a row takes one cycle more.
+  function automatic int lane_cycles(int slots[$], int offsets[$], bit share_rows);
+    int cycles;
+    int index;
+    bit finished;
+    bit distinct;
+    bit used [8];
+    bit taken [8];
+    int bank;
+    bit shared;
+    bit blocked;
+    cycles   = 0;
+    index    = 0;
+    finished = 1'b0;
+    while (!finished) begin
+      cycles++;
+      distinct = 1'b1;
+      for (int b = 0; b < 8; b++) begin
+        used[b]  = 1'b0;
+        taken[b] = 1'b0;
+      end
+      for (int k = index; k < slots.size(); k++) begin
+        if (used[slots[k] % 8]) begin
+          distinct = 1'b0;
+        end
+        used[slots[k] % 8] = 1'b1;
+      end
+      finished = (slots.size() - index <= LANES) && distinct;
+
+      blocked = 1'b0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (!blocked && index < slots.size()) begin
+          bank   = slots[index] % 8;
+          shared = share_rows && lane > 0 && offsets[index - 1] == offsets[index] - 1
+                   && slots[index - 1] == slots[index];
+          if (taken[bank] && !shared) begin
+            blocked = 1'b1;
+          end else begin
+            taken[bank] = 1'b1;
+            index++;
+          end
+        end
+      end
+    end
+    return cycles;
+  endfunction
+
+  function automatic bit shares_row(int slots[$], int offsets[$]);
+    for (int k = 1; k < slots.size(); k++) begin
+      if (offsets[k - 1] == offsets[k] - 1 && slots[k - 1] == slots[k]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void close_word(int slice);
+    if (word_open[slice] < 0) begin
+      return;
+    end
+    rule_cycles[slice][RULE_BASE] += longint'(lane_cycles(word_slots[slice], word_offsets[slice], 1'b0));
+    rule_cycles[slice][RULE_B0]   += longint'(lane_cycles(word_slots[slice], word_offsets[slice], 1'b1));
+    counted_words[slice]++;
+    shared_words[slice] += longint'(shares_row(word_slots[slice], word_offsets[slice]));
+    if (word_hits[slice] == 8) begin
+      open_flood_run[slice]++;
+      if (open_flood_run[slice] > open_flood_longest[slice]) begin
+        open_flood_longest[slice] = open_flood_run[slice];
+      end
+    end else begin
+      open_flood_run[slice] = 0;
+    end
+    word_slots[slice].delete();
+    word_offsets[slice].delete();
+    word_hits[slice] = 0;
+    word_open[slice] = -1;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Model hooks
+  // --------------------------------------------------------------------------
+
+  function automatic void b0_byte(int flow, int slice, int index, int position);
+    history_segment[flow][index & 63] = flow_segment[flow];
+    if (position / 8 != word_open[slice]) begin
+      close_word(slice);
+      word_open[slice] = position / 8;
+    end
+  endfunction
+
+  function automatic void b0_block_end(int slice, int position, bit hit);
+    word_slots[slice].push_back(b0_slot);
+    word_offsets[slice].push_back(position % 8);
+    if (hit) begin
+      word_hits[slice]++;
+      open_hits[slice]++;
+    end
+  endfunction
+
+  function automatic void b0_expect(int flow, int index, int length);
+    expected_segment[flow].push_back(flow_segment[flow]);
+    expected_first[flow].push_back(history_segment[flow][(index - length + 1) & 63]);
+  endfunction
+
+  // The control bit is sampled at the first beat. The bench turns drop mode
+  // on only while the slices are idle, so a segment that starts with the
+  // bit at 0 has no drop.
+  function automatic void b0_segment_start(int flow, int slice);
+    close_word(slice);
+    flow_segment[flow]++;
+    open_hits[slice]          = 0;
+    open_flood_run[slice]     = 0;
+    open_flood_longest[slice] = 0;
+    open_class[slice] = (slice_table[slice][12'hC00][0] && !quiet_slices[slice]) ? DROP_AUTO : DROP_NONE;
+  endfunction
+
+  function automatic void b0_segment_end(int flow, int slice);
+    longint key;
+    close_word(slice);
+    key = segment_key(flow, flow_segment[flow]);
+    segment_size[key]   = segment_position[flow];
+    segment_hits[key]   = open_hits[slice];
+    segment_floods[key] = open_flood_longest[slice] >= FLOOD_WORDS;
+    segment_class[key]  = (open_hits[slice] == 0) ? DROP_NONE : open_class[slice];
+  endfunction
+
+  // A run's first beats can wait behind the end marker of the segment before,
+  // so flood intake counts from the ninth whole beat of a run on.
+  function automatic void b0_beat(int slice, int count, bit sof, logic [255:0] data);
+    bit flood;
+    if (intake_first[slice] < 0) begin
+      intake_first[slice]       = cycle;
+      intake_first_bytes[slice] = count;
+    end
+    intake_last[slice]   = cycle;
+    intake_bytes[slice] += count;
+
+    flood = (count == 32) && (data == {32{8'h90}});
+    if (sof || !flood) begin
+      flood_beats[slice] = 0;
+    end
+    if (flood) begin
+      flood_beats[slice]++;
+      if (flood_beats[slice] > FLOOD_SKIP) begin
+        flood_bytes[slice]  += 32;
+        flood_cycles[slice] += cycle - flood_previous[slice];
+      end
+      flood_previous[slice] = cycle;
+    end
+  endfunction
+
+  // The control bit resets to 0 with rst_n.
+  function automatic void b0_core_reset();
+    for (int slice = 0; slice < 4; slice++) begin
+      slice_table[slice][12'hC00] = 64'b0;
+      word_slots[slice].delete();
+      word_offsets[slice].delete();
+      word_open[slice] = -1;
+      word_hits[slice] = 0;
+    end
+    for (int flow = 0; flow < 2048; flow++) begin
+      record_cursor[flow] = flow_segment[flow] + 1;
+    end
+    missing_records.delete();
+    missing_first.delete();
+    missing_last.delete();
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Intake against the lane rule
+  // --------------------------------------------------------------------------
+
+  function automatic void clear_intake();
+    for (int slice = 0; slice < 4; slice++) begin
+      intake_first[slice]       = -1;
+      intake_last[slice]        = -1;
+      intake_first_bytes[slice] = 0;
+      intake_bytes[slice]       = 0;
+      rule_cycles[slice][RULE_BASE] = 0;
+      rule_cycles[slice][RULE_B0]   = 0;
+      counted_words[slice]      = 0;
+      shared_words[slice]       = 0;
+      flood_beats[slice]        = 0;
+      flood_bytes[slice]        = 0;
+      flood_cycles[slice]       = 0;
+    end
+  endfunction
+
+  // The first beat lands in an empty input buffer, so the rate counts the
+  // bytes after it.
+  function automatic real measured_rate(int slice);
+    if (intake_last[slice] <= intake_first[slice]) begin
+      return 0.0;
+    end
+    return real'(intake_bytes[slice] - intake_first_bytes[slice]) / real'(intake_last[slice] - intake_first[slice]);
+  endfunction
+
+  function automatic real rule_rate(int slice, int rule);
+    if (rule_cycles[slice][rule] == 0) begin
+      return 0.0;
+    end
+    return real'(intake_bytes[slice]) / real'(rule_cycles[slice][rule]);
+  endfunction
+
+  function automatic string rule_name(int rule);
+    return (rule == RULE_B0) ? "B0" : "base";
+  endfunction
+
+  // Each listed slice must take its payload at its lane rule's rate, so that
+  // nothing but the lane rule held it back.
+  function automatic void check_intake(string what, int rule, real low, real high, bit [3:0] slices);
+    real ratio;
+    for (int slice = 0; slice < 4; slice++) begin
+      if (slices[slice] && intake_bytes[slice] != 0) begin
+        ratio = measured_rate(slice) / ((rule_rate(slice, rule) > 0.0) ? rule_rate(slice, rule) : 1.0);
+        $display("%s: %s slice %0d took %0.3f bytes/cycle, the %s lane rule gives %0.3f (%0.3f), the other %0.3f",
+                 test, what, slice, measured_rate(slice), rule_name(rule), rule_rate(slice, rule), ratio,
+                 rule_rate(slice, 1 - rule));
+        if (ratio < low || ratio > high) begin
+          fail($sformatf("%s: slice %0d took %0.3f bytes/cycle, %0.3f of the %0.3f of the %s lane rule, outside %0.2f to %0.2f",
+                         what, slice, measured_rate(slice), ratio, rule_rate(slice, rule), rule_name(rule), low, high));
+        end
+      end
+    end
+  endfunction
+
+  // Inside a run of the flood byte every block end hits and reads one row,
+  // so a slice that never holds its lookup takes a slice beat in three
+  // cycles (8/3 bytes a cycle).
+  function automatic void check_flood_intake(real low);
+    real    rate;
+    longint bytes;
+    longint cycles;
+    bytes  = 0;
+    cycles = 0;
+    for (int slice = 0; slice < 4; slice++) begin
+      bytes  += flood_bytes[slice];
+      cycles += flood_cycles[slice];
+      if (flood_cycles[slice] != 0) begin
+        rate = real'(flood_bytes[slice]) / real'(flood_cycles[slice]);
+        $display("%s: slice %0d took %0.3f bytes/cycle inside runs of the flood byte (%0d bytes), %0.3f of the lane rule's 2.667",
+                 test, slice, rate, flood_bytes[slice], rate / (8.0 / 3.0));
+        if (rate < low * 8.0 / 3.0) begin
+          fail($sformatf("slice %0d took %0.3f bytes/cycle inside runs of the flood byte, below %0.2f of the 2.667 of a lookup that never holds",
+                         slice, rate, low));
+        end
+      end
+    end
+    if (cycles == 0) begin
+      fail("no run of the flood byte was long enough to measure");
+    end else begin
+      $display("FIGURE drop_flood_bytes_per_cycle %0.3f", real'(bytes) / real'(cycles));
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Drop rules
+  // --------------------------------------------------------------------------
+
+  // Every segment of the flows in flight has ended, so each flow's records
+  // start with its next segment.
+  function automatic void start_drop_rules(bit [3:0] quiet);
+    segment_size.delete();
+    segment_hits.delete();
+    segment_class.delete();
+    segment_floods.delete();
+    segment_marked.delete();
+    missing_records.delete();
+    missing_first.delete();
+    missing_last.delete();
+    for (int flow = 0; flow < 2048; flow++) begin
+      record_cursor[flow] = flow_segment[flow] + 1;
+    end
+    quiet_slices = quiet;
+    drop_rules   = 1'b1;
+  endfunction
+
+  function automatic void stop_drop_rules();
+    drop_rules   = 1'b0;
+    quiet_slices = 4'b0;
+  endfunction
+
+  function automatic bit marked(int flow, int segment);
+    return segment_marked.exists(segment_key(flow, segment));
+  endfunction
+
+  function automatic void set_missing(int flow);
+    missing_records.push_back(expected[flow][0]);
+    missing_first.push_back(expected_first[flow][0]);
+    missing_last.push_back(expected_segment[flow][0]);
+    pop_expected(flow);
+    expected_total--;
+  endfunction
+
+  // A record that is skipped is only noted here. Whether the drop rules
+  // excuse it is known once every uninspected record has come.
+  function automatic void check_drop_record(logic [63:0] record);
+    int     flow;
+    int     found;
+    int     segment;
+    longint key;
+    flow = int'(record[10:0]);
+
+    if (record[63]) begin
+      if (record[22:11] != 12'd0) begin
+        fail($sformatf("uninspected record %s: rule is not zero", record_text(record)));
+      end
+
+      // the oldest segment of the flow that has not finished its records
+      // and ends at this record's end position
+      segment = -1;
+      for (int s = record_cursor[flow]; s <= flow_segment[flow] && segment < 0; s++) begin
+        key = segment_key(flow, s);
+        if (segment_size.exists(key) && segment_size[key] - 1 == int'(record[38:23]) &&
+            segment_hits[key] > 0 && !segment_marked.exists(key)) begin
+          segment = s;
+        end
+      end
+      if (segment < 0) begin
+        fail($sformatf("uninspected record %s: no open segment of its flow had candidates and ends there",
+                       record_text(record)));
+        return;
+      end
+      key = segment_key(flow, segment);
+      segment_marked[key] = 1'b1;
+      if (segment_class[key] == DROP_NONE) begin
+        fail($sformatf("uninspected record %s for segment %0d of flow %0d, which ran with drop mode off or on a quiet slice",
+                       record_text(record), segment, flow));
+      end
+
+      // nothing of this segment or an earlier one may follow it
+      while (expected[flow].size() != 0 && expected_segment[flow][0] <= segment) begin
+        set_missing(flow);
+      end
+      record_cursor[flow] = segment + 1;
+      return;
+    end
+
+    found = -1;
+    foreach (expected[flow][k]) begin
+      if (found < 0 && expected[flow][k] == record) begin
+        found = k;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("unexpected record %s", record_text(record)));
+      return;
+    end
+    for (int k = 0; k < found; k++) begin
+      set_missing(flow);
+    end
+    if (expected_segment[flow][0] > record_cursor[flow]) begin
+      record_cursor[flow] = expected_segment[flow][0];
+    end
+    pop_expected(flow);
+    expected_total--;
+  endfunction
+
+  // A missing record is excused when a segment of its occurrence has an
+  // uninspected record, and every segment that flooded the candidate queue
+  // with drop mode on must have one.
+  function automatic void check_drop_part();
+    int excused;
+    int later;
+    int floods;
+    int marks;
+    bit covered;
+    int flow;
+    int segment;
+    for (int f = 0; f < 2048; f++) begin
+      while (expected[f].size() != 0) begin
+        set_missing(f);
+      end
+    end
+
+    excused = 0;
+    later   = 0;
+    foreach (missing_records[i]) begin
+      flow    = int'(missing_records[i][10:0]);
+      covered = 1'b0;
+      for (int s = missing_first[i]; s <= missing_last[i]; s++) begin
+        covered = covered | marked(flow, s);
+      end
+      if (!covered) begin
+        fail($sformatf("record %s of segment %0d is missing, and no segment of its occurrence has an uninspected record",
+                       record_text(missing_records[i]), missing_last[i]));
+      end else begin
+        excused++;
+        later += int'(!marked(flow, missing_last[i]));
+      end
+    end
+
+    floods = 0;
+    marks  = segment_marked.num();
+    foreach (segment_floods[key]) begin
+      if (segment_floods[key] && segment_class[key] == DROP_AUTO) begin
+        floods++;
+        if (!segment_marked.exists(key)) begin
+          flow    = int'(key >> 32);
+          segment = int'(key & 64'hFFFF_FFFF);
+          fail($sformatf("segment %0d of flow %0d (end %0d) filled the candidate queue with drop mode on and has no uninspected record",
+                         segment, flow, segment_size[key] - 1));
+        end
+      end
+    end
+    $display("%s: drop rules: %0d segments, %0d flooded with drop mode on, %0d uninspected records, %0d records missing and excused, %0d of them after the segment with the drop",
+             test, segment_size.num(), floods, marks, excused, later);
+
+    segment_size.delete();
+    segment_hits.delete();
+    segment_class.delete();
+    segment_floods.delete();
+    segment_marked.delete();
+    missing_records.delete();
+    missing_first.delete();
+    missing_last.delete();
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // B0 runs
+  // --------------------------------------------------------------------------
+
+  // Runs of zero bytes put all eight block ends of a slice beat on one row.
+  // The slices must take the payload at the rate of the lane rule given by
+  // +lane_rule (b0 or base, b0 when absent).
+  task automatic test_padding();
+    string rule_text;
+    int    rule;
+    real   measured;
+    real   base_rule;
+    real   b0_rule;
+    longint words;
+    longint shared;
+    Segment segment;
+    byte unsigned first;
+    byte unsigned second;
+    rule_text = "b0";
+    void'($value$plusargs("lane_rule=%s", rule_text));
+    rule = (rule_text == "base") ? RULE_BASE : RULE_B0;
+
+    read_case("padding", 1'b1);
+    load_tables();
+    keep_lists = 1'b1;
+    model_records.delete();
+    received_records.delete();
+    clear_intake();
+    queue_case_beats();
+    send_and_drain(8000);
+    keep_lists = 1'b0;
+    compare_with_case();
+
+    measured  = 0.0;
+    base_rule = 0.0;
+    b0_rule   = 0.0;
+    words     = 0;
+    shared    = 0;
+    for (int slice = 0; slice < 4; slice++) begin
+      measured  += measured_rate(slice);
+      base_rule += rule_rate(slice, RULE_BASE);
+      b0_rule   += rule_rate(slice, RULE_B0);
+      words     += counted_words[slice];
+      shared    += shared_words[slice];
+    end
+    $display("%s: %0d of %0d slice beats have block ends on one row of a bank", test, shared, words);
+    $display("FIGURE padding_bytes_per_cycle %0.2f", measured);
+    $display("FIGURE padding_base_rule_bytes_per_cycle %0.2f", base_rule);
+    $display("FIGURE padding_b0_rule_bytes_per_cycle %0.2f", b0_rule);
+    $display("FIGURE padding_shared_row_beats_percent %0.1f", 100.0 * real'(shared) / real'((words > 0) ? words : 1));
+    check_intake("padding", rule, 0.95, 1.02, 4'b1111);
+    check_counters();
+
+    // Two alternating bytes end a block at every other offset, each with
+    // the same two bytes, so four ends of a slice beat read one row without
+    // being neighbours. Both lane rules serve them one a cycle. The part is
+    // 16 KB a slice, so that the four beats of the input buffer stay below
+    // 1% of the intake.
+    first  = 8'h41;
+    second = 8'h42;
+    while (pair_hash(first, second) == pair_hash(second, first)) begin
+      second++;
+    end
+    clear_intake();
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int k = 0; k < 16; k++) begin
+        segment = new_segment(flow_in_slice(slice, 900 + 16 * slice + k), 1'b1, 0);
+        for (int m = 0; m < 1024; m++) begin
+          segment.data.push_back((m % 2 == 0) ? first : second);
+        end
+        plan.push_back(segment);
+      end
+    end
+    queue_plan();
+    send_and_drain(4000);
+    measured = 0.0;
+    for (int slice = 0; slice < 4; slice++) begin
+      measured += measured_rate(slice);
+    end
+    $display("FIGURE padding_alternating_bytes_per_cycle %0.2f", measured);
+    check_intake("alternating bytes", rule, 0.95, 1.02, 4'b1111);
+    check_counters();
+  endtask
+
+  function automatic int flood_pattern();
+    for (int p = 0; p < pattern_count; p++) begin
+      if (pattern_bytes[p][7:0] == 8'h90 && pattern_bytes[p][95:88] == 8'h90) begin
+        return p;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Drop mode on a flooding pattern, then off in the middle of a flooding
+  // segment, then cleared by a core reset
+  task automatic test_drop();
+    int     flood;
+    int     plain;
+    int     flow;
+    longint taken;
+    Segment segment;
+
+    // case drop, slices 0 and 2 flooding and 1 and 3 quiet
+    read_case("drop", 1'b1);
+    load_tables();
+    flood = flood_pattern();
+    plain = (flood == 0) ? 1 : 0;
+    if (flood < 0) begin
+      fail("case drop has no pattern on the flood byte");
+      finish_run();
+    end
+    write_register(broadcast_address(12'hC00), 64'h1);
+    start_drop_rules(4'b1010);
+    keep_lists = 1'b1;
+    model_records.delete();
+    received_records.delete();
+    clear_intake();
+    queue_case_beats();
+    send_and_drain(5000);
+    keep_lists = 1'b0;
+    check_drop_part();
+    compare_with_case();
+    check_flood_intake(0.95);
+    for (int slice = 1; slice < 4; slice += 2) begin
+      $display("%s: quiet slice %0d took %0.3f bytes/cycle", test, slice, measured_rate(slice));
+    end
+    check_counters();
+
+    // the bit falls after 1,024 bytes of a 1,600-byte run
+    flow    = flow_in_slice(0, 1500);
+    segment = new_segment(flow, 1'b1, 0);
+    add_random(segment, 20);
+    repeat (1600) segment.data.push_back(8'h90);
+    add_pattern(segment, flood, 12, pattern_length[flood]);
+    add_random(segment, 20);
+    queue_segment(segment, 1'b0);
+    taken     = bytes_taken[0];
+    sender_on = 1'b1;
+    while (bytes_taken[0] - taken < 1024) begin
+      @(posedge clk);
+    end
+    write_register(slice_address(0, 12'hC00), 64'h0);
+    segment = new_segment(flow, 1'b0, 0);
+    repeat (400) segment.data.push_back(8'h90);
+    add_pattern(segment, flood, 12, pattern_length[flood]);
+    add_random(segment, 40);
+    add_pattern(segment, plain, 0, pattern_length[plain]);
+    add_random(segment, 20);
+    queue_segment(segment, 1'b0);
+    drain(20000);
+    sender_on = 1'b0;
+    check_drop_part();
+
+    // a core reset clears the bit, so a flood after it loses nothing
+    write_register(broadcast_address(12'hC00), 64'h1);
+    pulse_core_reset(20);
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a core reset");
+    end
+    flow    = flow_in_slice(2, 1600);
+    segment = new_segment(flow, 1'b1, 0);
+    add_random(segment, 10);
+    repeat (600) segment.data.push_back(8'h90);
+    add_pattern(segment, flood, 12, pattern_length[flood]);
+    add_random(segment, 30);
+    queue_segment(segment, 1'b0);
+    send_and_drain(20000);
+    check_drop_part();
+    check_counters();
+    stop_drop_rules();
+  endtask
+
+  task automatic test_control_reset_value();
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after the first core reset");
+    end
+  endtask
+
+  // Written and read back, kept by a register reset, cleared by a core reset
+  task automatic test_control_bit();
+    // single writes with every other bit set, which read as zero
+    for (int slice = 0; slice < 4; slice++) begin
+      write_register(slice_address(slice, 12'hC00), 64'hFFFF_FFFF_FFFF_FFFE | 64'(slice % 2));
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a single write");
+    end
+    write_register(broadcast_address(12'hC00), 64'h1);
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a broadcast write");
+    end
+    write_register(slice_address(2, 12'hC00), 64'h0);
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a single write of 0");
+    end
+    write_register(broadcast_address(12'hC00), 64'h1);
+
+    // register reset alone, then a read in its first cycle after
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    repeat (3) @(posedge reg_clk);
+    #0.1;
+    reg_rst_n = 1'b1;
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a register reset");
+    end
+
+    // core reset alone, with a read raised as it ends
+    fork
+      pulse_core_reset(20);
+      begin
+        @(posedge rst_n);
+        expect_register(slice_address(1, 12'hC00), "control read as a core reset ends");
+      end
+    join
+    for (int slice = 0; slice < 4; slice++) begin
+      expect_register(slice_address(slice, 12'hC00), "control after a core reset");
+    end
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -3554,12 +4306,15 @@
       end
     end
 
-    // the reserved bit changes nothing in the base stepping
+    // traffic with drop mode on, judged by the drop rules
+    start_drop_rules(4'b0000);
     plan_traffic(12, 1500, 10, 400, 20, 100, 50, 77);
     queue_plan();
     send_and_drain(5000);
+    check_drop_part();
     check_counters();
     write_register(broadcast_address(12'hC00), 64'h0);
+    stop_drop_rules();
     run_table_updates();
   endtask
 
@@ -3669,14 +4424,24 @@
     case (test)
       "basic":     test_basic();
       "span":      test_span();
-      "stream":    test_stream();
+      "stream":    begin
+        test_stream();
+        test_padding();
+      end
       "random":    test_random();
       "workload":  test_workload();
       "reuse":     test_reuse();
-      "flood":     test_flood();
+      "flood":     begin
+        test_flood();
+        test_drop();
+      end
       "hold":      test_hold();
       "resets":    test_resets();
-      "registers": test_registers();
+      "registers": begin
+        test_control_reset_value();
+        test_registers();
+        test_control_bit();
+      end
       "sender":    test_sender();
       "segments":  test_segments();
       "nested":    test_nested();
