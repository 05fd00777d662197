deliberate test bug: the first failure of memory BIST is overwritten by every
later failing compare, so BIST_FAIL ends on the last failure of the march.
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -218,7 +218,7 @@
       record_background <= 1'b0;
       record_element <= '0;
       record_address <= '0;
-    end else if (busy && bist_fail != '0 && !record_valid) begin
+    end else if (busy && bist_fail != '0) begin
       record_valid <= 1'b1;
       record_several <= fail_several;
       record_macro <= fail_lowest;
