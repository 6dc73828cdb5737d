--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "fte",
   "files": [
-    "rtl/fte_pkg.sv",
-    "rtl/fte_ram_64x64.sv",
-    "rtl/fte_clock_gate.sv",
-    "rtl/fte_sync.sv",
-    "rtl/fte_reset_sync.sv",
-    "rtl/fte_snapshot_sync.sv",
-    "rtl/fte_lookup.sv",
-    "rtl/fte_context.sv",
-    "rtl/fte_generator.sv",
-    "rtl/fte_checker.sv",
-    "rtl/fte_column.sv",
-    "rtl/fte_stats.sv",
-    "rtl/fte_handler.sv",
-    "rtl/fte_output.sv",
-    "rtl/fte.sv"
+    "build/fte_eco1/rtl/fte_pkg.sv",
+    "build/fte_eco1/rtl/fte_ram_64x64.sv",
+    "build/fte_eco1/rtl/fte_clock_gate.sv",
+    "build/fte_eco1/rtl/fte_sync.sv",
+    "build/fte_eco1/rtl/fte_reset_sync.sv",
+    "build/fte_eco1/rtl/fte_snapshot_sync.sv",
+    "build/fte_eco1/rtl/fte_lookup.sv",
+    "build/fte_eco1/rtl/fte_context.sv",
+    "build/fte_eco1/rtl/fte_generator.sv",
+    "build/fte_eco1/rtl/fte_checker.sv",
+    "build/fte_eco1/rtl/fte_column.sv",
+    "build/fte_eco1/rtl/fte_stats.sv",
+    "build/fte_eco1/rtl/fte_handler.sv",
+    "build/fte_eco1/rtl/fte_output.sv",
+    "build/fte_eco1/rtl/fte.sv"
   ],
   "inc": [],
   "clocks": [
@@ -26,14 +26,14 @@
   "more_resets": [{"port": "tb_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "fte_tb",
-    "files": ["tb/models/fakeregfile_64x64.sv", "tb/models/icg_model.sv", "tb/fte_model.sv", "tb/fte_traffic.sv", "tb/fte_tb.sv"],
+    "files": ["build/fte_eco1/tb/models/fakeregfile_64x64.sv", "build/fte_eco1/tb/models/icg_model.sv", "build/fte_eco1/tb/fte_model.sv", "build/fte_eco1/tb/fte_traffic.sv", "build/fte_eco1/tb/fte_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 5,
     "plusargs": [
       "+test=workload",
       "+test=config_race",
-      "+test=mode_change",
+      "+test=mode_change +then=exit_through_check",
       "+test=checker_errors",
       "+test=statistics",
       "+test=calendar",
@@ -46,7 +46,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "tb/fte_model.sv",
+  "model": "build/fte_eco1/tb/fte_model.sv",
   "macros": ["fakeregfile_64x64"],
   "platform": "asap7",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
