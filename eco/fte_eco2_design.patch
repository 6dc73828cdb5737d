--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
       "+test=workload",
       "+test=config_race",
       "+test=mode_change +then=exit_through_check",
-      "+test=checker_errors",
+      "+test=checker_errors +then=checker_streams",
       "+test=statistics",
       "+test=calendar",
       "+test=distance",
