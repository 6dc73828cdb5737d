--- a/design.json
+++ b/design.json
@@ -33,10 +33,10 @@
     "plusargs": [
       "+test=workload",
       "+test=config_race +then=pass_mid_frame",
-      "+test=mode_change +then=exit_through_check,mode_wait",
-      "+test=checker_errors +then=clean_neighbours",
+      "+test=mode_change +then=exit_through_check,mode_wait,exact_starts",
+      "+test=checker_errors +then=clean_neighbours,checker_streams",
       "+test=statistics +then=late_restart,restart_clients",
-      "+test=calendar +then=bound",
+      "+test=calendar +then=bound,generate_history,pending_entry",
       "+test=distance +then=adjacent,overflow_saturation",
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7",
       "+test=core_reset +verilator+rand+reset+2 +verilator+seed+31 +seed=2",
