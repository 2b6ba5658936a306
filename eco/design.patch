--- a/design.json
+++ b/design.json
@@ -1,20 +1,20 @@
 {
   "top": "mokolo_sgm",
   "files": [
-    "rtl/sgm_pkg.sv",
-    "rtl/sgm_sync.sv",
-    "rtl/sgm_clock_gate.sv",
-    "rtl/sgm_sram_256x256.sv",
-    "rtl/sgm_sram_256x32.sv",
-    "rtl/sgm_regs.sv",
-    "rtl/sgm_cost_skid.sv",
-    "rtl/sgm_lane.sv",
-    "rtl/sgm_path_rf.sv",
-    "rtl/sgm_path_min.sv",
-    "rtl/sgm_path.sv",
-    "rtl/sgm_sum.sv",
-    "rtl/sgm_sequencer.sv",
-    "rtl/mokolo_sgm.sv"
+    "build/mokolo_sgm_1_1/src/rtl/sgm_pkg.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_sync.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_clock_gate.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_sram_256x256.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_sram_256x32.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_regs.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_cost_skid.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_lane.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_path_rf.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_path_min.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_path.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_sum.sv",
+    "build/mokolo_sgm_1_1/src/rtl/sgm_sequencer.sv",
+    "build/mokolo_sgm_1_1/src/rtl/mokolo_sgm.sv"
   ],
   "inc": [],
   "clocks": [
@@ -44,11 +44,12 @@
   "bench": {
     "top": "mokolo_sgm_tb",
     "files": [
-      "tb/mokolo_sgm_tb.sv"
+      "build/mokolo_sgm_1_1/src/tb/mokolo_sgm_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "tests/cases_1_1"
     ],
     "plusargs": [
       "+test=workload",
@@ -60,11 +61,13 @@
       "+test=config",
       "+test=apb_errors",
       "+test=tag_error",
-      "+test=small"
+      "+test=small",
+      "+test=conf_min",
+      "+test=conf_min_switch"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/sgm_model.py",
+  "model": "build/mokolo_sgm_1_1/src/model/sgm_model.py",
   "macros": [
     "fakeram7_256x256",
     "fakeram7_256x32"
@@ -73,7 +76,7 @@
   "flow": {
     "config": "flow/mokolo_sgm/setup.tcl",
     "sdc": [
-      "constraints/mokolo_sgm.func.sdc"
+      "build/mokolo_sgm_1_1/src/constraints/mokolo_sgm.func.sdc"
     ]
   },
   "goal": {
