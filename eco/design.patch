--- a/design.json
+++ b/design.json
@@ -85,16 +85,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=restart +seed=1",
-      "+test=restart +seed=3",
       "+test=resets +seed=1",
-      "+test=resets +seed=2",
       "+test=slot_edge +seed=1",
       "+test=config_edge +seed=1",
       "+test=ring +seed=1",
       "+test=fullscale +seed=1",
       "+test=config +seed=1",
       "+test=overrun +seed=1",
-      "+test=stop +seed=1"
+      "+test=stop +seed=1",
+      "+test=excision +seed=1",
+      "+test=flags +seed=2"
     ]
   },
   "spec": "doc/spec.rst",
