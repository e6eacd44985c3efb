--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=mbist",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=drops_clear"
     ]
   },
   "spec": "doc/spec.rst",
