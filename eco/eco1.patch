# ==============================================================================
# eco1.patch -- ECO 1, lanes on one bank row share the read
# ==============================================================================

diff -ruN a/rtl/cdpi_lookup.sv b/rtl/cdpi_lookup.sv
--- a/rtl/cdpi_lookup.sv
+++ b/rtl/cdpi_lookup.sv
@@ -87,15 +87,20 @@
   // Stage 5: lane arbitration
   // ==========================================================================
 
-  // Block ends are served in window order. The first one that meets a bank
-  // already taken in this cycle waits, and so do all later ones.
-  logic             issue;
-  logic [3:0]       rank [8];
-  logic [7:0][7:0]  same_bank;
-  logic [7:0]       conflict;
-  logic [7:0]       clear;
-  logic [7:0]       grant;
-  logic             done;
+  // Block ends are served in window order, one a lane. Lanes that read the
+  // same row of a bank share the read. The first lane that meets another row
+  // of a bank taken by an earlier lane waits, and so do all later lanes.
+  logic                   issue;
+  logic [3:0]             rank [8];
+  logic [7:0][7:0]        same_bank;
+  logic [LANES-1:0][7:0]  pick;
+  logic [LANES-1:0][26:0] print_next;
+  logic [LANES-1:0][3:0]  end_next;
+  logic [LANES-1:0]       lane_blocked;
+  logic [LANES-1:0]       lane_clear;
+  logic [LANES-1:0]       lane_grant;
+  logic [7:0]             grant;
+  logic                   done;
 
   assign issue = block_valid & !hold & !table_pending;
 
@@ -115,22 +120,47 @@
   end
 
   always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      print_next[lane] = '0;
+      end_next[lane]   = '0;
+      for (int k = 0; k < 8; k++) begin
+        pick[lane][k]    = block_left[k] & (rank[k] == 4'(lane));
+        print_next[lane] = print_next[lane] | ({27{pick[lane][k]}} & block_print[k]);
+        end_next[lane]   = end_next[lane] | ({4{pick[lane][k]}} & block_end[k]);
+      end
+    end
+  end
+
+  // Ten lane pairs for five lanes. A lane without a block end has only empty
+  // lanes after it, so its own compare result is never used.
+  always_comb begin
     logic open;
     open = 1'b1;
-    for (int k = 0; k < 8; k++) begin
-      conflict[k] = 1'b0;
-      for (int j = 0; j < k; j++) begin
-        conflict[k] = conflict[k] | (block_left[j] & same_bank[j][k]);
+    for (int later = 0; later < LANES; later++) begin
+      lane_blocked[later] = 1'b0;
+      for (int earlier = 0; earlier < later; earlier++) begin
+        lane_blocked[later] = lane_blocked[later]
+                              | ((print_next[earlier][2:0] == print_next[later][2:0])
+                                 & (print_next[earlier][9:3] != print_next[later][9:3]));
       end
-      open     = open & !(block_left[k] & conflict[k]);
-      clear[k] = open;
-      grant[k] = block_left[k] & (rank[k] < 4'(LANES)) & clear[k];
+      open              = open & !lane_blocked[later];
+      lane_clear[later] = open;
+      lane_grant[later] = lane_clear[later] & (|pick[later]);
+    end
+  end
+
+  always_comb begin
+    grant = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      grant = grant | ({8{lane_clear[lane]}} & pick[lane]);
     end
   end
 
   // The word is finished when its remaining ends fit the lanes and no two
   // of them share a bank. This form is far shorter than the grant chain and
-  // feeds every front-end clock gate.
+  // feeds every front-end clock gate. When the last ends of a word share a
+  // row, they are all served, and the word finishes in the next cycle with
+  // none left.
   logic any_shared;
   logic fits;
 
@@ -152,15 +182,12 @@
   // Lane registers
   // ==========================================================================
 
-  logic [LANES-1:0][7:0]  pick;
   logic [LANES-1:0][7:0]  lane_bank;
   logic [LANES-1:0][6:0]  lane_row;
   logic [LANES-1:0]       lane_entry;
   logic [LANES-1:0][15:0] lane_tag;
   logic [LANES-1:0][3:0]  lane_end;
   logic [LANES-1:0][7:0]  bank_next;
-  logic [LANES-1:0][26:0] print_next;
-  logic [LANES-1:0][3:0]  end_next;
   logic [12:0]            lane_index;
   logic [15:0]            lane_last;
   logic [1:0]             lane_own;
@@ -173,17 +200,7 @@
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      logic granted;
-      granted          = 1'b0;
-      print_next[lane] = '0;
-      end_next[lane]   = '0;
-      for (int k = 0; k < 8; k++) begin
-        pick[lane][k]    = block_left[k] & (rank[k] == 4'(lane));
-        granted          = granted | (pick[lane][k] & grant[k]);
-        print_next[lane] = print_next[lane] | ({27{pick[lane][k]}} & block_print[k]);
-        end_next[lane]   = end_next[lane] | ({4{pick[lane][k]}} & block_end[k]);
-      end
-      bank_next[lane] = {8{issue & granted}} & (8'd1 << print_next[lane][2:0]);
+      bank_next[lane] = {8{issue & lane_grant[lane]}} & (8'd1 << print_next[lane][2:0]);
     end
   end
 
