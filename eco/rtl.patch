--- a/rtl/cfu_cluster_former.sv
+++ b/rtl/cfu_cluster_former.sv
@@ -109,11 +109,12 @@
   assign input_strip_beat = input_valid & ~input_window_end;
   assign cluster_start = open_count == 4'd0;
 
-  // A gap register value of 3 allows the same distance as 2.
+  // A gap is bridged only after a strip above the seed threshold. A gap register value of 3 allows the same
+  // distance as 2.
   assign within_gap = input_near
                     & ((input_step == 2'd1)
-                    | ((input_step == 2'd2) & (input_gap != 2'd0))
-                    | ((input_step == 2'd3) & input_gap[1]));
+                    | ((input_step == 2'd2) & (input_gap != 2'd0) & strip_above_seed)
+                    | ((input_step == 2'd3) & input_gap[1] & strip_above_seed));
 
   assign joins_next = ~input_last & within_gap & (open_count != 4'd15);
 
--- a/rtl/cfu_registers.sv
+++ b/rtl/cfu_registers.sv
@@ -195,6 +195,7 @@
   logic [31:0] records;
   logic [31:0] dropped;
   logic [15:0] exhausted_fits;
+  logic exhausted_seen;  // FIT_STATUS[3], sticky until a clear
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -203,12 +204,14 @@
       records <= '0;
       dropped <= '0;
       exhausted_fits <= '0;
+      exhausted_seen <= 1'b0;
     end else begin
       late_hits <= count_word(late_hits, counters_clear, late_step);
       refused_closes <= count_word(refused_closes, counters_clear, {1'b0, refused_step});
       records <= count_word(records, counters_clear, {1'b0, records_step});
       dropped <= count_word(dropped, counters_clear, {1'b0, dropped_step});
       exhausted_fits <= count_half(exhausted_fits, counters_clear, exhausted_step);
+      exhausted_seen <= (exhausted_step != 2'd0) || (exhausted_seen && !counters_clear);
     end
   end
 
@@ -234,7 +237,7 @@
       LATE_HITS_WORD: read_value = late_hits;
       REFUSED_CLOSES_WORD: read_value = refused_closes;
       RECORDS_WORD: read_value = records;
-      FIT_STATUS_WORD: read_value = {exhausted_fits, 12'd0, 1'b0, busy_field};
+      FIT_STATUS_WORD: read_value = {exhausted_fits, 12'd0, exhausted_seen, busy_field};
       DROPPED_WORD: read_value = dropped;
       default: read_value = 32'd0;
     endcase
