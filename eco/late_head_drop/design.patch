diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,18 +72,18 @@
   ],
   "seconds": 40,
   "plusargs": [
-   "+test=basic",
-   "+test=workload",
-   "+test=reset_core",
-   "+test=reset_line",
-   "+test=reset_ring",
-   "+test=errors",
-   "+test=same_alloc",
-   "+test=ring_load",
-   "+test=wrap",
-   "+test=credits,queue_full",
-   "+test=table",
-   "+test=short_reset"
+   "+test=basic,late_run +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=workload +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=reset_core,late_long +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=reset_line,late_behind +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=reset_ring +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=errors +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=same_alloc +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=ring_load,late_switch +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=wrap,late_reuse +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=credits,queue_full +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=table +cases=build/eco/late_head_drop/src/tests/cases",
+   "+test=short_reset +cases=build/eco/late_head_drop/src/tests/cases"
   ]
  },
  "spec": "doc/specification.rst",
