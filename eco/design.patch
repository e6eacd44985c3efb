--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=fence",
       "+test=config",
       "+test=backpressure",
-      "+test=reset",
+      "+test=reset +drops_clear",
       "+test=mbist",
       "+test=random +seed=1",
       "+test=random +seed=2",
