--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -14,7 +14,13 @@
   output logic        busy,
   output logic        done,
   output logic        pass,
-  output logic [10:0] fail_map
+  output logic [10:0] fail_map,
+  output logic        record_valid,
+  output logic        record_several,
+  output logic [3:0]  record_macro,
+  output logic        record_background,
+  output logic [2:0]  record_element,
+  output logic [7:0]  record_address
 );
 
   localparam logic [2:0] STEP_IDLE = 3'd0;
@@ -173,4 +179,53 @@
     end
   end
 
+  // FIRST FAILURE
+  // The element is taken from the sequencer while the bundle carries the read,
+  // because no element but the last ends on a read.
+  logic [7:0] record_address_compare;   // read whose data is compared
+  logic [2:0] record_element_compare;
+  logic [7:0] record_address_result;    // read whose result is in bist_fail
+  logic [2:0] record_element_result;
+  logic       record_expect_result;
+
+  always_ff @(posedge clk) begin
+    record_address_compare <= bist_req.addr;
+    record_element_compare <= element;
+    record_address_result <= record_address_compare;
+    record_element_result <= record_element_compare;
+    record_expect_result <= bist_req.expect_bit;
+  end
+
+  logic [3:0] fail_lowest;
+  logic       fail_several;
+
+  always_comb begin
+    fail_lowest = 4'd0;
+    for (int i = 10; i >= 0; i--) begin
+      if (bist_fail[i]) begin
+        fail_lowest = i[3:0];
+      end
+    end
+  end
+
+  assign fail_several = (bist_fail & (bist_fail - 11'd1)) != '0;
+
+  always_ff @(posedge clk) begin
+    if (reset || (step == STEP_IDLE && start)) begin
+      record_valid <= 1'b0;
+      record_several <= 1'b0;
+      record_macro <= '0;
+      record_background <= 1'b0;
+      record_element <= '0;
+      record_address <= '0;
+    end else if (busy && bist_fail != '0 && !record_valid) begin
+      record_valid <= 1'b1;
+      record_several <= fail_several;
+      record_macro <= fail_lowest;
+      record_background <= record_expect_result;
+      record_element <= record_element_result;
+      record_address <= record_address_result;
+    end
+  end
+
 endmodule
--- a/rtl/mysore_vlpi.sv
+++ b/rtl/mysore_vlpi.sv
@@ -154,6 +154,12 @@
   logic                  bist_done;
   logic                  bist_pass;
   logic [10:0]           bist_fail_map;
+  logic                  bist_fail_valid;
+  logic                  bist_fail_several;
+  logic [3:0]            bist_fail_macro;
+  logic                  bist_fail_background;
+  logic [2:0]            bist_fail_element;
+  logic [7:0]            bist_fail_address;
   bist_req_t             bist_req;
   logic [10:0]           bist_fail;    // vpe_way0..1, cfg_bank0..3, cfg_tag, pend_bank0..3
 
@@ -926,23 +932,35 @@
     .bist_busy            (bist_busy),
     .bist_done            (bist_done),
     .bist_pass            (bist_pass),
-    .bist_fail_map        (bist_fail_map)
+    .bist_fail_map        (bist_fail_map),
+    .bist_fail_valid      (bist_fail_valid),
+    .bist_fail_several    (bist_fail_several),
+    .bist_fail_macro      (bist_fail_macro),
+    .bist_fail_background (bist_fail_background),
+    .bist_fail_element    (bist_fail_element),
+    .bist_fail_address    (bist_fail_address)
   );
 
   mbist u_mbist (
-    .clk          (clk),
-    .reset        (core_reset),
-    .start        (bist_start),
-    .quiesce_req  (bist_quiesce_req),
-    .quiesced     (bist_quiesced),
-    .axi_idle     (axi_idle),
-    .state_clear  (bist_state_clear),
-    .bist_req     (bist_req),
-    .bist_fail    (bist_fail),
-    .busy         (bist_busy),
-    .done         (bist_done),
-    .pass         (bist_pass),
-    .fail_map     (bist_fail_map)
+    .clk               (clk),
+    .reset             (core_reset),
+    .start             (bist_start),
+    .quiesce_req       (bist_quiesce_req),
+    .quiesced          (bist_quiesced),
+    .axi_idle          (axi_idle),
+    .state_clear       (bist_state_clear),
+    .bist_req          (bist_req),
+    .bist_fail         (bist_fail),
+    .busy              (bist_busy),
+    .done              (bist_done),
+    .pass              (bist_pass),
+    .fail_map          (bist_fail_map),
+    .record_valid      (bist_fail_valid),
+    .record_several    (bist_fail_several),
+    .record_macro      (bist_fail_macro),
+    .record_background (bist_fail_background),
+    .record_element    (bist_fail_element),
+    .record_address    (bist_fail_address)
   );
 
   // SCAN
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -32,7 +32,13 @@
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_pass,
-  input  logic [10:0] bist_fail_map
+  input  logic [10:0] bist_fail_map,
+  input  logic        bist_fail_valid,
+  input  logic        bist_fail_several,
+  input  logic [3:0]  bist_fail_macro,
+  input  logic        bist_fail_background,
+  input  logic [2:0]  bist_fail_element,
+  input  logic [7:0]  bist_fail_address
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -47,6 +53,7 @@
   localparam logic [7:0] ADDR_AXI_ERRORS = 8'h09;
   localparam logic [7:0] ADDR_BIST_CTRL = 8'h0A;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h0B;
+  localparam logic [7:0] ADDR_BIST_FAIL = 8'h0C;
 
   localparam logic [31:0] ID_VALUE = 32'h564C_5049;
 
@@ -144,12 +151,13 @@
       ADDR_COMMANDS_DONE: read_value = counter[4];
       ADDR_AXI_ERRORS: read_value = counter[5];
       ADDR_BIST_STATUS: read_value = {5'b0, bist_fail_map, 13'b0, bist_pass, bist_done, bist_busy};
+      ADDR_BIST_FAIL: read_value = {bist_fail_valid, 14'b0, bist_fail_several, bist_fail_macro, bist_fail_background, bist_fail_element, bist_fail_address};
       default: read_value = '0;
     endcase
   end
 
   always_comb begin
-    if (reg_addr > ADDR_BIST_STATUS) begin
+    if (reg_addr > ADDR_BIST_FAIL) begin
       access_error = 1'b1;
     end else if (reg_write) begin
       access_error = !(reg_addr == ADDR_CFG_BASE || reg_addr == ADDR_VPE_BASE || reg_addr == ADDR_BIST_CTRL);
--- a/rtl/ring_if.sv
+++ b/rtl/ring_if.sv
@@ -26,7 +26,7 @@
   localparam logic [3:0] STATUS_BAD = 4'd3;
   localparam logic [3:0] STATUS_BUSY = 4'd4;
 
-  localparam logic [7:0] LAST_ADDR = 8'h0B;
+  localparam logic [7:0] LAST_ADDR = 8'h0C;
 
   localparam logic [2:0] CROSS_IDLE = 3'd0;
   localparam logic [2:0] CROSS_LOAD = 3'd1;       // write accepted, data bytes still arriving
