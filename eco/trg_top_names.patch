--- a/rtl/trg_align_control.sv
+++ b/rtl/trg_align_control.sv
@@ -235,6 +235,9 @@
   logic [3:0][15:0] bound;
   logic [3:0]       bound_valid;
   logic             bound_stale;
+  logic [3:0]       bound_follows;
+
+  assign bound_follows = joined | joining;
   logic [3:0]       slowest_select;
   logic [15:0]      slowest;
   logic [15:0]      slowest_common;
@@ -247,12 +250,12 @@
     end else begin
       bound_stale <= ctrl_write | first_join;
       for (int s = 0; s < 4; s++) begin
-        if (joined[s] || joining[s]) begin
+        if (bound_follows[s]) begin
           bound[s] <= next_tick[s];
         end else if (!bound_valid[s]) begin
           bound[s] <= join_previous;
         end
-        bound_valid[s] <= enabled[s] & (joined[s] | joining[s] | (waiting[s] & join_set));
+        bound_valid[s] <= enabled[s] & (bound_follows[s] | (waiting[s] & join_set));
       end
     end
   end
--- a/rtl/trg_merger.sv
+++ b/rtl/trg_merger.sv
@@ -298,6 +298,7 @@
   logic        close_now;
   logic        step_now;
   logic        clear_now;
+  logic        move_now;
   logic [15:0] target;
   logic        target_valid;
   logic [15:0] distance;
@@ -401,6 +402,7 @@
   end
 
   assign pop = discard | first | second | (marker_now & {4{close_now}});
+  assign move_now = clear_now;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
