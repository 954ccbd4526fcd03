# Fast speed grade of the final revision: the core clock at 1066.7 MHz (0.9375 ns).
# Applied after eco/carmine_btb_final.patch to a copy of the base sources.
# This patch changes the RTL and the design list only; the testbench, the
# reference model and the tests of the final revision run on it unchanged.

--- a/design.json
+++ b/design.json
@@ -28,8 +28,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.071,
-      "target_ns": 1.071
+      "period_ns": 0.9375,
+      "target_ns": 0.9375
     },
     {
       "port": "ring_clk",
@@ -86,8 +86,7 @@
   "flow": {
     "config": "Makefile",
     "sdc": [
-      "constraints/func.sdc",
-      "constraints/func_final.sdc"
+      "constraints/func_fast.sdc"
     ]
   },
   "goal": null,
