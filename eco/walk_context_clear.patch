# A ring reset clears WALK_CONTEXT one ring_clk cycle after the walk start request,
# by when the core has seen the request fall. Not applied by the build or CI:
# eco/carmine_btb_final.patch carries the same change. It applies after an
# earlier eco/carmine_btb_final.patch without it, as the README says.

diff -ruN a/rtl/btb_ring_node.sv b/rtl/btb_ring_node.sv
--- a/rtl/btb_ring_node.sv
+++ b/rtl/btb_ring_node.sv
@@ -189,9 +189,13 @@
   // write the walk registers, held while a walk is asked for or runs
   assign walk_write = data_beat & serve_q & serve_write_q & ~walk_status;
 
+  // A ring reset clears the context one cycle after the start request, so it
+  // holds still until the core has seen the request fall.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      walk_context_q <= 8'h00;
+      if (!started_q) begin
+        walk_context_q <= 8'h00;
+      end
     end else if (walk_write && serve_address_q == ADDRESS_WALK_CONTEXT) begin
       walk_context_q <= in_data;
     end
diff -ruN a/rtl/btb_walker.sv b/rtl/btb_walker.sv
--- a/rtl/btb_walker.sv
+++ b/rtl/btb_walker.sv
@@ -38,7 +38,8 @@
   assign start = request_seen & ~busy_q & ~drain & ~sweep_active;
 
   // The ring holds WALK_CONTEXT from the start write until the busy flag has
-  // fallen, so its hash is copied at the start without a synchronizer.
+  // fallen, and a ring reset clears it a ring_clk cycle after the request, so
+  // its hash is copied at the start without a synchronizer.
   always_ff @(posedge clk) begin
     if (start) begin
       hash_q <= btb_context_hash(walk_context);
