Stand-in for the final revision: the STATUS register reports revision 2.
The RTL, model and testbench changes of the final revision replace it.

diff --git a/model/btb_ref_model.sv b/model/btb_ref_model.sv
index 5c5b086..14ca283 100644
--- a/model/btb_ref_model.sv
+++ b/model/btb_ref_model.sv
@@ -324,7 +324,7 @@ package btb_ref_model_pkg;
         3'd2: return ring_index_seed[15:8];
         3'd3: return ring_tag_seed[7:0];
         3'd4: return ring_tag_seed[15:8];
-        3'd5: return {4'd1, 3'b0, reload_sync[1]};
+        3'd5: return {4'd2, 3'b0, reload_sync[1]};
         default: return 8'h00;
       endcase
     endfunction
diff --git a/rtl/btb_ring_node.sv b/rtl/btb_ring_node.sv
index 26e822e..3e82ce6 100644
--- a/rtl/btb_ring_node.sv
+++ b/rtl/btb_ring_node.sv
@@ -25,7 +25,7 @@ module btb_ring_node (
   localparam logic [2:0] ADDRESS_TAG_SEED_HIGH = 3'd4;
   localparam logic [2:0] ADDRESS_STATUS = 3'd5;
   localparam logic [3:0] HOP_SERVED = 4'hf;
-  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [3:0] REVISION = 4'h2;
   localparam logic [1:0] CONTROL_RESET = 2'b11;
 
   logic       data_phase_q;
