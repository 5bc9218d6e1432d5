# ==============================================================================
# eco1.patch -- ECO 1, neighbouring block ends on one row share a read
# ==============================================================================

diff -ruN a/rtl/cdpi_lookup.sv b/rtl/cdpi_lookup.sv
--- a/rtl/cdpi_lookup.sv
+++ b/rtl/cdpi_lookup.sv
@@ -87,12 +87,15 @@
   // Stage 5: lane arbitration
   // ==========================================================================
 
-  // Block ends are served in window order. The first one that meets a bank
-  // already taken in this cycle waits, and so do all later ones.
+  // Block ends are served in window order. An end shares the read of the
+  // end one offset below when both remain and read the same row. Any other
+  // end that meets a bank already taken in this cycle waits, and so do all
+  // later ones.
   logic             issue;
   logic [3:0]       rank [8];
   logic [7:0][7:0]  same_bank;
   logic [7:0]       conflict;
+  logic [7:0]       share;
   logic [7:0]       clear;
   logic [7:0]       grant;
   logic             done;
@@ -114,6 +117,15 @@
     end
   end
 
+  // The row compares take block_print alone, so only the AND with
+  // block_left joins the loop from block_left back to block_left.
+  always_comb begin
+    share[0] = 1'b0;
+    for (int k = 1; k < 8; k++) begin
+      share[k] = block_left[k-1] & (block_print[k-1][9:0] == block_print[k][9:0]);
+    end
+  end
+
   always_comb begin
     logic open;
     open = 1'b1;
@@ -122,7 +134,7 @@
       for (int j = 0; j < k; j++) begin
         conflict[k] = conflict[k] | (block_left[j] & same_bank[j][k]);
       end
-      open     = open & !(block_left[k] & conflict[k]);
+      open     = open & !(block_left[k] & conflict[k] & !share[k]);
       clear[k] = open;
       grant[k] = block_left[k] & (rank[k] < 4'(LANES)) & clear[k];
     end
@@ -130,7 +142,9 @@
 
   // The word is finished when its remaining ends fit the lanes and no two
   // of them share a bank. This form is far shorter than the grant chain and
-  // feeds every front-end clock gate.
+  // feeds every front-end clock gate. When the last ends of a word share a
+  // row, they are all served, and the word finishes in the next cycle with
+  // none left.
   logic any_shared;
   logic fits;
 
