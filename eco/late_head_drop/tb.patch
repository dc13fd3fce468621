diff -ruN a/tb/ajaccio_bg_tb.sv b/tb/ajaccio_bg_tb.sv
--- a/tb/ajaccio_bg_tb.sv
+++ b/tb/ajaccio_bg_tb.sv
@@ -1249,10 +1249,12 @@
     end
   endtask
 
+  string case_dir = "tests/cases";
+
   task automatic run_case(string name);
-    case_file = $fopen({"tests/cases/", name, ".vec"}, "r");
+    case_file = $fopen({case_dir, "/", name, ".vec"}, "r");
     if (case_file == 0) begin
-      finish_fail({"cannot open tests/cases/", name, ".vec"});
+      finish_fail({"cannot open ", case_dir, "/", name, ".vec"});
     end
     $display("case %s, core clock %0.3f ns", name, core_period);
     case_line = 0;
@@ -1320,6 +1322,7 @@
       end
     end
 
+    void'($value$plusargs("cases=%s", case_dir));
     test = "";
     if (!$value$plusargs("test=%s", test)) begin
       finish_fail("no +test=NAME given");
