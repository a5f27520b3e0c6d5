diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,9 @@
    "+test=reset_core",
    "+test=reset_fabric",
    "+test=reset_both",
-   "+test=axi"
+   "+test=axi",
+   "+test=flags +cases=build/eco1/src/tests/cases",
+   "+test=flags_reset +cases=build/eco1/src/tests/cases"
   ]
  },
  "spec": "doc/spec.rst",
