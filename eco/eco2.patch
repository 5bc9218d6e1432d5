# ==============================================================================
# eco2.patch -- ECO 2, drop mode and the uninspected record
# ==============================================================================

diff -ruN a/rtl/cdpi_candq.sv b/rtl/cdpi_candq.sv
--- a/rtl/cdpi_candq.sv
+++ b/rtl/cdpi_candq.sv
@@ -8,6 +8,7 @@
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,
+  input  logic                   drop_mode,
   output logic                   hold,
 
   input  logic [LANES-1:0]       compare_hit,
@@ -28,6 +29,7 @@
   output logic [5:0]             cq_ahead,
   output logic [1:0]             head_own,
   output logic                   cand_pulse,
+  output logic [2:0]             cand_lost,
   output logic [1:0]             pf_seq,
   output logic [15:0]            pf_bound
 );
@@ -62,6 +64,7 @@
   logic [1:0]              result_seq;
   logic [12:0]             result_index;
   logic                    result_clk;
+  logic                    dropped;
 
   assign arriving = {compare_mark, compare_hit};
 
@@ -100,11 +103,13 @@
     result_index <= compare_index;
   end
 
+  // An end marker has no ahead value, so bit 0 of that field tells the
+  // verifier that its segment lost a candidate.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       source[lane] = '{mark: 1'b0, pos: result_pos[lane], ahead: result_ahead[lane], own: 2'b00};
     end
-    source[LANES] = '{mark: 1'b1, pos: result_last, ahead: 6'd0, own: result_own};
+    source[LANES] = '{mark: 1'b1, pos: result_last, ahead: {5'd0, dropped}, own: result_own};
   end
 
   // ==========================================================================
@@ -112,13 +117,17 @@
   // ==========================================================================
 
   // The room ignores a read in the same cycle, which costs a cycle when the
-  // queue is full but keeps cq_ready off the stall path.
+  // queue is full but keeps cq_ready off the stall path. In drop mode the
+  // hits that find no entry are lost instead, unless an end marker is among
+  // the results, which must never be lost and waits as before.
   logic [3:0] count;
   logic [3:0] room;
   logic       pop;
+  logic       overflow;
 
-  assign hold = need > room;
-  assign pop  = cq_valid & cq_ready;
+  assign overflow = need > room;
+  assign hold     = overflow & (!drop_mode | present[LANES]);
+  assign pop      = cq_valid & cq_ready;
 
   // ==========================================================================
   // Entries
@@ -170,17 +179,33 @@
 
   logic [3:0] count_kept;
   logic [3:0] count_grown;
+  logic [3:0] count_next;
+  logic       lost;
 
   assign count_kept  = count - 4'(pop);
   assign count_grown = count + need - 4'(pop);
+  assign lost        = !hold & (count_grown > 4'd8);
+  assign count_next  = hold ? count_kept : (lost ? 4'd8 : count_grown);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count <= '0;
       room  <= 4'd8;
     end else begin
-      count <= hold ? count_kept : count_grown;
-      room  <= 4'd8 - (hold ? count_kept : count_grown);
+      count <= count_next;
+      room  <= 4'd8 - count_next;
+    end
+  end
+
+  // A drop and the end marker never pass in one cycle, because a result
+  // with a marker is held rather than cut.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else if (!hold & present[LANES]) begin
+      dropped <= 1'b0;
+    end else if (lost) begin
+      dropped <= 1'b1;
     end
   end
 
@@ -200,8 +225,11 @@
   logic [4:0] owed_kept;
   logic [4:0] owed_grown;
 
+  // Dropped hits leave the count and go to the counter at once, because in
+  // drop mode the lookup can go on finding more than one hit a cycle.
+  assign cand_lost  = {3{lost}} & count_grown[2:0];
   assign owed_kept  = owed - 5'(owed != 5'd0);
-  assign owed_grown = owed + 5'(hits) - 5'(owed != 5'd0);
+  assign owed_grown = owed + 5'(hits) - 5'(cand_lost) - 5'(owed != 5'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/cdpi_prefilter.sv b/rtl/cdpi_prefilter.sv
--- a/rtl/cdpi_prefilter.sv
+++ b/rtl/cdpi_prefilter.sv
@@ -20,6 +20,7 @@
   input  logic        pf_from_slot,
   input  logic [1:0]  pf_slot,
   input  logic [1:0]  pf_own_slot,
+  input  logic        drop_mode,
 
   output logic        cq_valid,
   input  logic        cq_ready,
@@ -38,6 +39,7 @@
   output logic [63:0] tb_rdata,
 
   output logic        cand_pulse,
+  output logic [2:0]  cand_lost,
   output logic [1:0]  pf_seq,
   output logic [15:0] pf_bound
 );
@@ -188,6 +190,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (scan_en),
+    .drop_mode     (drop_mode),
     .hold          (hold),
     .compare_hit   (compare_hit),
     .compare_pos   (compare_pos),
@@ -206,6 +209,7 @@
     .cq_ahead      (cq_ahead),
     .head_own      (head_own),
     .cand_pulse    (cand_pulse),
+    .cand_lost     (cand_lost),
     .pf_seq        (pf_seq),
     .pf_bound      (pf_bound)
   );
diff -ruN a/rtl/cdpi_record_queue.sv b/rtl/cdpi_record_queue.sv
--- a/rtl/cdpi_record_queue.sv
+++ b/rtl/cdpi_record_queue.sv
@@ -8,6 +8,7 @@
   input  logic        scan_en,
   input  logic        push,
   input  logic [38:0] push_record,
+  input  logic        push_uninspected,
   output logic [2:0]  count,
   output logic        vr_valid,
   input  logic        vr_ready,
@@ -18,10 +19,23 @@
   logic [1:0]  write_index;
   logic [1:0]  read_index;
   logic        pop;
+  logic        uninspected;
 
   assign pop      = vr_valid && vr_ready;
   assign vr_valid = (count != 3'd0);
-  assign vr_data  = {25'd0, entry[read_index]};
+  assign vr_data  = {uninspected, 24'd0, entry[read_index]};
+
+  // An uninspected record only enters an empty queue, so one flag for the
+  // head is enough.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      uninspected <= 1'b0;
+    end else if (push_uninspected) begin
+      uninspected <= 1'b1;
+    end else if (pop) begin
+      uninspected <= 1'b0;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/cdpi_slice.sv b/rtl/cdpi_slice.sv
--- a/rtl/cdpi_slice.sv
+++ b/rtl/cdpi_slice.sv
@@ -197,6 +197,8 @@
   logic        tv_done;
   logic [63:0] tv_rdata;
   logic        cand_pulse;
+  logic [2:0]  cand_lost;
+  logic        drop_mode;
 
   logic        vr_valid;
   logic        vr_ready;
@@ -223,6 +225,7 @@
     .pf_from_slot (pf_from_slot),
     .pf_slot      (pf_slot),
     .pf_own_slot  (pf_own_slot),
+    .drop_mode    (drop_mode),
     .cq_valid     (cq_valid),
     .cq_ready     (cq_ready),
     .cq_end       (cq_end),
@@ -238,6 +241,7 @@
     .tb_done      (tb_done),
     .tb_rdata     (tb_rdata),
     .cand_pulse   (cand_pulse),
+    .cand_lost    (cand_lost),
     .pf_seq       (pf_seq),
     .pf_bound     (pf_bound)
   );
@@ -330,7 +334,6 @@
   logic        to_signature;
   logic        to_verifier;
   logic        local_access;
-  logic        drop_mode;
   logic [31:0] candidates;
   logic [63:0] local_rdata;
 
@@ -360,7 +363,7 @@
     end
   end
 
-  // control register, bit 0 is the drop mode of the B0 stepping
+  // control register, bit 0 is the drop mode
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       drop_mode <= 1'b0;
@@ -372,8 +375,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidates <= '0;
-    end else if (cand_pulse) begin
-      candidates <= candidates + 32'd1;
+    end else if (cand_pulse || (cand_lost != 3'd0)) begin
+      candidates <= candidates + 32'(cand_pulse) + 32'(cand_lost);
     end
   end
 
diff -ruN a/rtl/cdpi_verifier.sv b/rtl/cdpi_verifier.sv
--- a/rtl/cdpi_verifier.sv
+++ b/rtl/cdpi_verifier.sv
@@ -82,6 +82,7 @@
   // records
   logic        push;
   logic [38:0] push_record;
+  logic        push_uninspected;
   logic [2:0]  queue_count;
 
   logic        entered_chain;
@@ -139,6 +140,7 @@
     .ready_next    (ready_next),
     .push          (push),
     .push_record   (push_record),
+    .push_uninspected (push_uninspected),
     .queue_count   (queue_count),
     .wb_valid      (wb_valid),
     .wb_ready      (wb_ready),
@@ -208,6 +210,7 @@
     .scan_en     (scan_en),
     .push        (push),
     .push_record (push_record),
+    .push_uninspected (push_uninspected),
     .count       (queue_count),
     .vr_valid    (vr_valid),
     .vr_ready    (vr_ready),
diff -ruN a/rtl/cdpi_walk_ctrl.sv b/rtl/cdpi_walk_ctrl.sv
--- a/rtl/cdpi_walk_ctrl.sv
+++ b/rtl/cdpi_walk_ctrl.sv
@@ -50,6 +50,7 @@
   input  logic         ready_next,
   output logic         push,
   output logic [38:0]  push_record,
+  output logic         push_uninspected,
   input  logic [2:0]   queue_count,
   output logic         wb_valid,
   input  logic         wb_ready,
@@ -186,6 +187,7 @@
 
   logic        head_valid;
   logic        head_end;
+  logic        head_lost;
   pos_t        head_pos;
   logic [63:0] head_carry;
   logic [2:0]  head_off;
@@ -221,6 +223,7 @@
 
   always_ff @(posedge head_gclk) begin
     head_end   <= input_end[input_read];
+    head_lost  <= input_end[input_read] & input_ahead[input_read][0];
     head_pos   <= front_pos;
     head_back  <= input_back[input_read];
     head_reach <= input_reach[input_read];
@@ -303,7 +306,7 @@
   assign tail_keep   = (!restarted || (restart_pos <= head_tail)) && (head_short || (walk_pos > head_tail));
   assign tail_reload = tail_start && !tail_keep;
   assign tail_done   = end_here && (phase == TAIL) && (walk_pos > end_pos);
-  assign finish      = (phase == FINISH) && (!wb_valid || wb_ready);
+  assign finish      = (phase == FINISH) && (!wb_valid || wb_ready) && (!head_lost || (queue_count == 3'd0));
   assign take        = (phase == IDLE) && sd_valid;
   assign head_take   = absorb || restart || finish;
 
@@ -572,8 +575,14 @@
 
   assign chain_start = entered && entered_chain && !entered_suppress;
   assign chain_room  = ({1'b0, queue_count} + {3'd0, entered} + {3'd0, chain_report}) <= 4'd3;
-  assign push        = (entered && state_out && !entered_suppress) || (chain_report && state_out);
-  assign push_record = {entered_pos, state_rule, flow};
+
+  // The uninspected record is pushed into an empty queue, so that it leaves
+  // after every record of its segment and is the queue's head while it
+  // waits. The last step of a segment is always at its end, so entered_pos
+  // holds E here.
+  assign push_uninspected = finish && head_lost;
+  assign push             = (entered && state_out && !entered_suppress) || (chain_report && state_out) || push_uninspected;
+  assign push_record      = {entered_pos, push_uninspected ? 12'd0 : state_rule, flow};
 
   // --------------------------------------------------------------------------
   // Segment registers and slot table
