--- a/tb/sram_fault_pkg.sv
+++ b/tb/sram_fault_pkg.sv
@@ -1,12 +1,16 @@
 package sram_fault_pkg;
 
-  // Every SRAM model enrolls its hierarchical name at time zero. One of them
-  // at a time can hold a stuck bit, which shows on every read of its word.
+  // Every SRAM model enrolls its hierarchical name at time zero. Up to two
+  // of them at a time can hold a stuck bit, which shows on reads of its word.
+  localparam int SLOTS = 2;
+
   string names [$];
-  int    faulty = -1;
-  int    address = 0;
-  int    position = 0;
-  bit    value = 0;
+  int    faulty [SLOTS] = '{-1, -1};
+  int    address [SLOTS];
+  int    position [SLOTS];
+  bit    value [SLOTS];
+  int    first_read [SLOTS];    // reads of the word before this one see the stored bit
+  int    reads [SLOTS];
 
   function automatic int enroll(string name);
     names.push_back(name);
@@ -22,7 +26,10 @@
 
   // Sticks one bit of one word in the model whose name holds part, and
   // returns how many names hold it. Nothing is stuck unless exactly one does.
-  function automatic int stick(string part, int word, int bit_index, bit level);
+  // With from_read above 1 the bit sticks only from that read of the word on,
+  // counted from this call, which moves the first failure of a march into a
+  // later element.
+  function automatic int stick(string part, int word, int bit_index, bit level, int slot = 0, int from_read = 0);
     int count = 0;
     int found = -1;
     foreach (names[i])
@@ -30,19 +37,22 @@
         count++;
         found = i;
       end
-    faulty = count == 1 ? found : -1;
-    address = word;
-    position = bit_index;
-    value = level;
+    faulty[slot] = count == 1 ? found : -1;
+    address[slot] = word;
+    position[slot] = bit_index;
+    value[slot] = level;
+    first_read[slot] = from_read;
+    reads[slot] = 0;
     return count;
   endfunction
 
   function automatic void release_all();
-    faulty = -1;
+    for (int slot = 0; slot < SLOTS; slot++)
+      faulty[slot] = -1;
   endfunction
 
-  function automatic string faulty_name();
-    return faulty >= 0 ? names[faulty] : "none";
+  function automatic string faulty_name(int slot = 0);
+    return faulty[slot] >= 0 ? names[faulty[slot]] : "none";
   endfunction
 
 endpackage
--- a/tb/fakeram_256x64.sv
+++ b/tb/fakeram_256x64.sv
@@ -24,8 +24,13 @@
         mem[addr_in] <= wd_in;
       end
       rd_out <= mem[addr_in];
-      if (index == sram_fault_pkg::faulty && addr_in == sram_fault_pkg::address)
-        rd_out[sram_fault_pkg::position] <= sram_fault_pkg::value;
+      for (int slot = 0; slot < sram_fault_pkg::SLOTS; slot++)
+        if (index == sram_fault_pkg::faulty[slot] && addr_in == sram_fault_pkg::address[slot]) begin
+          if (!we_in)
+            sram_fault_pkg::reads[slot]++;
+          if (sram_fault_pkg::reads[slot] >= sram_fault_pkg::first_read[slot])
+            rd_out[sram_fault_pkg::position[slot]] <= sram_fault_pkg::value[slot];
+        end
     end else begin
       rd_out <= 'x;
     end
--- a/tb/fakeram_256x128.sv
+++ b/tb/fakeram_256x128.sv
@@ -24,8 +24,13 @@
         mem[addr_in] <= wd_in;
       end
       rd_out <= mem[addr_in];
-      if (index == sram_fault_pkg::faulty && addr_in == sram_fault_pkg::address)
-        rd_out[sram_fault_pkg::position] <= sram_fault_pkg::value;
+      for (int slot = 0; slot < sram_fault_pkg::SLOTS; slot++)
+        if (index == sram_fault_pkg::faulty[slot] && addr_in == sram_fault_pkg::address[slot]) begin
+          if (!we_in)
+            sram_fault_pkg::reads[slot]++;
+          if (sram_fault_pkg::reads[slot] >= sram_fault_pkg::first_read[slot])
+            rd_out[sram_fault_pkg::position[slot]] <= sram_fault_pkg::value[slot];
+        end
     end else begin
       rd_out <= 'x;
     end
--- a/tb/fakeram7_256x34.sv
+++ b/tb/fakeram7_256x34.sv
@@ -24,8 +24,13 @@
         mem[addr_in] <= wd_in;
       end
       rd_out <= mem[addr_in];
-      if (index == sram_fault_pkg::faulty && addr_in == sram_fault_pkg::address)
-        rd_out[sram_fault_pkg::position] <= sram_fault_pkg::value;
+      for (int slot = 0; slot < sram_fault_pkg::SLOTS; slot++)
+        if (index == sram_fault_pkg::faulty[slot] && addr_in == sram_fault_pkg::address[slot]) begin
+          if (!we_in)
+            sram_fault_pkg::reads[slot]++;
+          if (sram_fault_pkg::reads[slot] >= sram_fault_pkg::first_read[slot])
+            rd_out[sram_fault_pkg::position[slot]] <= sram_fault_pkg::value[slot];
+        end
     end else begin
       rd_out <= 'x;
     end
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -164,6 +164,103 @@
     bit         history_value [$];
   endclass
 
+  // REGISTERS
+  localparam bit [7:0] LAST_REGISTER = 8'h0C;
+
+  // Status of a ring access to the block while the core runs: 0 done, 3 for
+  // an unknown address or a write to a read-only register.
+  function automatic bit [3:0] register_status(bit write, bit [7:0] address);
+    if (write)
+      return address == 8'h01 || address == 8'h02 || address == 8'h0A ? 4'd0 : 4'd3;
+    return address <= LAST_REGISTER ? 4'd0 : 4'd3;
+  endfunction
+
+  // MEMORY BIST
+  // Macro indices follow the failing map of BIST_STATUS (bits 26:16).
+  localparam int SRAM_WORDS = 256;
+  localparam int MARCH_ELEMENTS = 6;
+
+  // March C-: element 0 writes zeros, then (r0,w1) up, (r1,w0) up, (r0,w1)
+  // down, (r1,w0) down and r0 up.
+  function automatic bit march_expected(int element);
+    return element == 2 || element == 4;
+  endfunction
+
+  function automatic int march_address(int element, int step);
+    return element == 3 || element == 4 ? SRAM_WORDS - 1 - step : step;
+  endfunction
+
+  class stuck_bit;
+    int macro;
+    int address;
+    bit level;
+    int first_read;    // the bit sticks from this read of its word on; 0 for every read
+  endclass
+
+  class bist_model;
+    stuck_bit  faults [$];
+    bit [31:0] status;        // BIST_STATUS at a quiet point
+    bit [31:0] fail;          // BIST_FAIL at a quiet point
+    bit [31:0] first;         // prediction for the march with the current faults
+    bit [10:0] map;
+
+    function void add_fault(int macro, int address, bit level, int first_read);
+      stuck_bit fault = new;
+      fault.macro = macro;
+      fault.address = address;
+      fault.level = level;
+      fault.first_read = first_read;
+      faults.push_back(fault);
+    endfunction
+
+    function bit [31:0] fail_word(bit [10:0] failing, int element, int address);
+      int lowest = 0;
+      while (!failing[lowest])
+        lowest++;
+      return {1'b1, 14'b0, $countones(failing) > 1, 4'(lowest), march_expected(element), 3'(element), 8'(address)};
+    endfunction
+
+    // Each element reads every word once, so the nth read of a word falls in element n.
+    function void predict();
+      first = 0;
+      map = 0;
+      for (int element = 1; element < MARCH_ELEMENTS; element++)
+        for (int step = 0; step < SRAM_WORDS; step++) begin
+          int        address = march_address(element, step);
+          bit [10:0] failing = 0;
+          foreach (faults[i])
+            if (faults[i].address == address && element >= faults[i].first_read &&
+                faults[i].level != march_expected(element))
+              failing[faults[i].macro] = 1;
+          if (failing != 0 && !first[31])
+            first = fail_word(failing, element, address);
+          map |= failing;
+        end
+    endfunction
+
+    // A start while busy is ignored, so the bench calls this for accepted starts only.
+    function void start();
+      predict();
+      status = 32'h1;
+      fail = 0;
+    endfunction
+
+    function void finish();
+      status = {5'b0, map, 13'b0, map == 0, 2'b10};
+      fail = first;
+    endfunction
+
+    // While the march runs BIST_FAIL holds zero until the capture, then the capture.
+    function bit allowed_during_march(bit [31:0] value);
+      return value == 0 || value == first;
+    endfunction
+
+    function void core_reset();
+      status = 0;
+      fail = 0;
+    endfunction
+  endclass
+
   // REFERENCE MODEL
   class vlpi_model;
     address_t        config_base;
@@ -186,6 +283,11 @@
     int              max_hit_latency = -1;
     int              hit_probes;
     longint          last_latency;
+    bist_model       bist;
+
+    function new();
+      bist = new;
+    endfunction
 
     // ADDRESSES
     function void set_bases(bit [18:0] config_field, bit [28:0] vpe_field);
@@ -626,6 +728,7 @@
       config_base = 0;
       vpe_base = 0;
       remember_bases();
+      bist.core_reset();
       done_step = step;
       idle_step = step;
     endfunction
--- a/tb/mysore_vlpi_tb.sv
+++ b/tb/mysore_vlpi_tb.sv
@@ -721,6 +721,7 @@
   localparam bit [7:0] REG_AXI_ERRORS = 8'h09;
   localparam bit [7:0] REG_BIST_CTRL = 8'h0A;
   localparam bit [7:0] REG_BIST_STATUS = 8'h0B;
+  localparam bit [7:0] REG_BIST_FAIL = 8'h0C;
 
   // LAYOUT
   localparam bit [18:0] CONFIG_FIELD = 19'h2A5C3;
@@ -1246,11 +1247,14 @@
       expect_register(REG_CFG_BASE, 0, "CFG_BASE after reset");
       expect_register(REG_VPE_BASE, 0, "VPE_BASE after reset");
       expect_register(REG_BIST_STATUS, 0, "BIST_STATUS after reset");
+      expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after reset");
       expect_register(REG_EVENTS_ACCEPTED, 0, "EVENTS_ACCEPTED after reset");
-      expect_refused(1, REG_ID, "write of ID");
-      expect_refused(1, REG_EVENTS_ACCEPTED, "write of EVENTS_ACCEPTED");
-      expect_refused(0, 8'h0C, "read of address 0C");
       expect_register(REG_BIST_CTRL, 0, "BIST_CTRL");
+      for (int address = 0; address < 16; address++)
+        for (int write = 0; write < 2; write++)
+          if (register_status(write, 8'(address)) == 3)
+            expect_refused(write, 8'(address), $sformatf("%s of address %h", write ? "write" : "read", address));
+      expect_refused(0, 8'h8C, "read of address 8C");
       expect_refused(1, 8'h40, "write of address 40");
       ring_background_percent = 30;
       program_bases(CONFIG_FIELD, ENTRY_FIELD);
@@ -1967,22 +1971,32 @@
       check_counters("after the ring resets");
     endtask
 
-    // One BIST from its start over the ring to the end of the polls, with the
-    // port closure around it. Returns the last BIST_STATUS read.
-    task bist_once(output bit [31:0] value);
-      bit [3:0] status;
-      int       polls = 0;
-
+    // A start while BIST runs is ignored, so the model takes only this one.
+    task bist_start();
       write_register(REG_BIST_CTRL, 1, "BIST_CTRL");
+      model.bist.start();
       bist_mark = core_cycle;
       bist_state = 1;
-      reg_read(REG_BIST_STATUS, value, status);
-      if (status != 0 || value[1:0] != 2'b01)
-        bench_error($sformatf("BIST_STATUS %h right after the start, expected busy", value));
-      write_register(REG_BIST_CTRL, 1, "BIST_CTRL while BIST runs");
+    endtask
+
+    task read_fail_during_march(output bit [31:0] fail);
+      bit [3:0] status;
+      reg_read(REG_BIST_FAIL, fail, status);
+      if (status == 0 && !model.bist.allowed_during_march(fail))
+        bench_error($sformatf("BIST_FAIL %h while BIST runs, expected 0 or %h", fail, model.bist.first));
+    endtask
+
+    // Polls until done, with the port closure around the march, and compares
+    // both registers with the model. Returns the last BIST_STATUS read.
+    task bist_wait(output bit [31:0] value);
+      bit [3:0]  status;
+      bit [31:0] fail;
+      int        polls = 0;
+
       do begin
         repeat (100)
           @(posedge clk);
+        read_fail_during_march(fail);
         reg_read(REG_BIST_STATUS, value, status);
         polls++;
       end while (status == 0 && value[0] && polls < 200);
@@ -1994,24 +2008,181 @@
       if (bist_closed_cycles < 2560)
         bench_error("the ports were closed for less than the 2,560 operations of the march");
       bist_state = 0;
+
+      model.bist.finish();
+      sram_fault_pkg::release_all();
+      model.bist.faults.delete();
+      reg_read(REG_BIST_FAIL, fail, status);
+      $display("BIST: BIST_STATUS %h BIST_FAIL %h, expected %h %h", value, fail, model.bist.status, model.bist.fail);
+      if (value != model.bist.status)
+        bench_error($sformatf("BIST_STATUS %h at the end, expected %h", value, model.bist.status));
+      if (status != 0 || fail != model.bist.fail)
+        bench_error($sformatf("BIST_FAIL %h (status %0d) at the end, expected %h", fail, status, model.bist.fail));
     endtask
 
-    // A stuck bit in one macro, named by its wrapper instance. The status must
-    // show done, no pass and that macro's bit alone in the failing map.
-    task bist_stuck_bit(string wrapper, int map_bit, int address, int position, bit level);
-      bit [31:0] value;
-      bit [31:0] expected = 32'h0000_0002 | (32'h1 << (16 + map_bit));
+    // One BIST from its start over the ring to the end of the polls, with a
+    // second start while it runs.
+    task bist_once(output bit [31:0] value);
+      bit [3:0]  status;
+      bit [31:0] fail;
+
+      bist_start();
+      reg_read(REG_BIST_STATUS, value, status);
+      if (status != 0 || value[1:0] != 2'b01)
+        bench_error($sformatf("BIST_STATUS %h right after the start, expected busy", value));
+      read_fail_during_march(fail);
+      write_register(REG_BIST_CTRL, 1, "BIST_CTRL while BIST runs");
+      bist_wait(value);
+    endtask
 
-      if (sram_fault_pkg::stick({wrapper, "."}, address, position, level) != 1) begin
+    // A stuck bit in the SRAM model under the named wrapper instance. The
+    // macro index is its bit in the failing map of BIST_STATUS.
+    task stick_bit(string wrapper, int macro, int address, int position, bit level, int first_read = 0);
+      int slot = model.bist.faults.size();
+      if (sram_fault_pkg::stick({wrapper, "."}, address, position, level, slot, first_read) != 1) begin
         bench_error($sformatf("no single SRAM model matches %s", wrapper));
         return;
       end
-      $display("BIST: %s word %h bit %0d stuck at %0d", sram_fault_pkg::faulty_name(), address, position, level);
+      model.bist.add_fault(macro, address, level, first_read);
+      $display("BIST: %s word %h bit %0d stuck at %0d from read %0d", sram_fault_pkg::faulty_name(slot), address,
+               position, level, first_read > 1 ? first_read : 1);
+    endtask
+
+    // The model's prediction must match the value worked out by hand.
+    task check_prediction(string what, bit [31:0] worked_out);
+      model.bist.predict();
+      $display("BIST: %s, BIST_FAIL %h expected", what, worked_out);
+      if (model.bist.first != worked_out)
+        bench_error($sformatf("testbench: model predicts BIST_FAIL %h for %s, worked out %h", model.bist.first, what,
+                              worked_out));
+    endtask
+
+    task bist_pass(string what, bit [31:0] worked_out);
+      bit [31:0] value;
+      check_prediction(what, worked_out);
       bist_once(value);
+    endtask
+
+    // A read that may meet the end of a reset: status 2 or 1 first, then the data.
+    task read_after_reset(bit [7:0] address, string what, output bit [31:0] value, output bit [3:0] first_status,
+                          output int first_start);
+      ring_packet packet;
+      first_status = 4'hF;
+      value = 0;
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        ring_access(0, address, 0, packet);
+        if (attempt == 0)
+          first_start = ring_first_start_count;
+        if (packet.lost)
+          continue;
+        check_ring_status(packet, what);
+        if (first_status == 4'hF)
+          first_status = packet.status;
+        if (packet.status == 0) begin
+          value = packet.data;
+          return;
+        end
+        if (packet.status == 3 || packet.status > 4) begin
+          bench_error($sformatf("%s answered with status %0d", what, packet.status));
+          return;
+        end
+        repeat (2)
+          @(posedge clk_ring);
+      end
+      bench_error($sformatf("%s never completed", what));
+    endtask
+
+    // A core reset alone, then a read queued as the ports reopen.
+    task core_reset_then_read(bit [7:0] address, string what, output bit [31:0] value);
+      bit [3:0] first_status;
+      int       first_start;
+      int       waited = 0;
+
+      core_reset_hold = 1;
+      repeat (30)
+        @(posedge clk);
+      core_reset_hold = 0;
+      while (reopen_edge < 0 && waited < 3000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (reopen_edge < 0)
+        bench_error("the ports did not open after the core reset");
+      read_after_reset(address, what, value, first_status, first_start);
+      if (first_status != 1 && first_status != 2)
+        bench_error($sformatf("%s: first access answered with status %0d, expected 1 or 2", what, first_status));
+    endtask
+
+    // A core reset leaves the bases at zero, so they are written again and
+    // the model takes the tables from them.
+    task restore_bases();
+      program_bases(CONFIG_FIELD, ENTRY_FIELD);
+      model.reload_all();
+    endtask
+
+    // A ring reset alone, between the block's accesses, with a read queued to
+    // go out in the first ring cycle after it.
+    task ring_reset_then_read(bit [7:0] address, string what, output bit [31:0] value);
+      bit [3:0] first_status;
+      int       first_start;
+
+      ring_reset_countdown = 8;
+      ring_reset_hold = 1;
+      while (rst_ring_n)
+        @(posedge clk_ring);
+      read_after_reset(address, what, value, first_status, first_start);
+      if (first_start != 3)
+        bench_error($sformatf("%s: first access after the ring reset started %0d cycles late", what, first_start - 3));
+      if (first_status != 1)
+        bench_error($sformatf("%s: first access after the ring reset answered with status %0d, expected 1", what,
+                              first_status));
+    endtask
+
+    // A start written while BIST runs, after the capture, must not clear it
+    // or start the march again. The stuck bit is released once the capture
+    // is seen, so a march started again would pass.
+    task bist_start_while_busy();
+      bit [31:0] value;
+      bit [31:0] fail = 0;
+      int        polls = 0;
+
+      stick_bit("u_pend_bank1", 8, 8'h02, 31, 1);
+      check_prediction("start while busy, pending bank 1", 32'h8000_8102);
+      bist_start();
+      while (fail == 0 && polls < 60) begin
+        read_fail_during_march(fail);
+        polls++;
+      end
+      if (fail != model.bist.first)
+        bench_error($sformatf("no capture seen while BIST runs: BIST_FAIL %h", fail));
+      write_register(REG_BIST_CTRL, 1, "BIST_CTRL after the capture");
       sram_fault_pkg::release_all();
-      $display("BIST: BIST_STATUS %h with %s failing, expected %h", value, wrapper, expected);
-      if (value != expected)
-        bench_error($sformatf("BIST_STATUS %h with a stuck bit in %s, expected %h", value, wrapper, expected));
+      bist_wait(value);
+    endtask
+
+    // A core reset while the march runs, after the capture.
+    task bist_core_reset_during_march();
+      bit [31:0] value;
+      bit [31:0] fail = 0;
+      int        polls = 0;
+
+      stick_bit("u_vpe_way0", 0, 8'h00, 0, 1);
+      check_prediction("core reset during the march, vPE way 0", 32'h8000_0100);
+      bist_start();
+      while (fail == 0 && polls < 60) begin
+        read_fail_during_march(fail);
+        polls++;
+      end
+      if (fail != model.bist.first)
+        bench_error($sformatf("no capture seen while BIST runs: BIST_FAIL %h", fail));
+      bist_state = 0;
+      sram_fault_pkg::release_all();
+      model.bist.faults.delete();
+      core_reset_then_read(REG_BIST_STATUS, "BIST_STATUS after a core reset during the march", value);
+      if (value != 0)
+        bench_error($sformatf("BIST_STATUS %h after a core reset during the march, expected 0", value));
+      expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after a core reset during the march");
+      restore_bases();
     endtask
 
     task run_bist();
@@ -2057,16 +2228,66 @@
           random_command(all);
       sync_and_compare("after BIST");
       expect_register(REG_BIST_STATUS, 32'h0000_0006, "BIST_STATUS after traffic resumed");
+      expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after traffic resumed");
       check_counters("after BIST");
 
-      // Failing macros. Each stuck bit is set at a quiet point after a SYNC,
-      // with no dirty line left, so that no write-back before the march reads
-      // the faulty word, and released before traffic resumes. The failing-map
-      // bits follow the order of BIST_STATUS in the interface.
-      bist_stuck_bit("u_pend_bank2", 9, 255, 63, 1);
-      bist_stuck_bit("u_cfg_bank1", 3, 0, 0, 0);
-      bist_stuck_bit("u_cfg_tag", 6, 8'h5A, 33, 1);
-      bist_stuck_bit("u_vpe_way1", 1, 8'h81, 17, 0);
+      // Failing macros. Each stuck bit is set at a quiet point after a SYNC
+      // or a BIST, with no dirty line left, so that no write-back before the
+      // march reads the faulty word. A bit stuck at 1 fails first in element
+      // 1 and one stuck at 0 in element 2, and the later elements fail again
+      // without changing the capture.
+      stick_bit("u_pend_bank2", 9, 8'hFF, 63, 1);
+      bist_pass("pending bank 2", 32'h8000_91FF);
+      stick_bit("u_cfg_bank1", 3, 8'h00, 0, 0);
+      bist_pass("configuration bank 1", 32'h8000_3A00);
+      stick_bit("u_cfg_tag", 6, 8'h5A, 33, 1);
+      bist_pass("configuration tag", 32'h8000_615A);
+      stick_bit("u_vpe_way1", 1, 8'h81, 17, 0);
+      bist_pass("vPE way 1", 32'h8000_1A81);
+
+      // two macros failing on one read, and on different reads
+      stick_bit("u_cfg_bank3", 5, 8'h37, 100, 0);
+      stick_bit("u_pend_bank0", 7, 8'h37, 0, 0);
+      bist_pass("configuration bank 3 and pending bank 0 on one read", 32'h8001_5A37);
+      stick_bit("u_vpe_way1", 1, 8'hC8, 5, 1, 3);
+      stick_bit("u_pend_bank3", 10, 8'hC8, 60, 1, 3);
+      bist_pass("vPE way 1 and pending bank 3 on one read of element 3", 32'h8001_13C8);
+      stick_bit("u_vpe_way0", 0, 8'h90, 63, 1);
+      stick_bit("u_pend_bank3", 10, 8'h21, 7, 1);
+      bist_pass("pending bank 3 before vPE way 0", 32'h8000_A121);
+      stick_bit("u_cfg_bank2", 4, 8'h10, 127, 0, 4);
+      stick_bit("u_cfg_tag", 6, 8'hF0, 0, 0, 4);
+      bist_pass("configuration tag before bank 2 in the descending element 4", 32'h8000_6CF0);
+
+      // core reset after the march
+      core_reset_then_read(REG_BIST_FAIL, "BIST_FAIL after a core reset", value);
+      if (value != 0)
+        bench_error($sformatf("BIST_FAIL %h after a core reset, expected 0", value));
+      expect_register(REG_BIST_STATUS, 0, "BIST_STATUS after a core reset");
+      restore_bases();
+
+      // ring resets during and after a march whose failure shows only in element 5
+      stick_bit("u_cfg_bank0", 2, 8'h6B, 64, 1, 5);
+      check_prediction("configuration bank 0 in element 5, ring resets", 32'h8000_256B);
+      bist_start();
+      repeat (300)
+        @(posedge clk);
+      ring_reset_then_read(REG_BIST_FAIL, "BIST_FAIL after a ring reset during the march", value);
+      if (!model.bist.allowed_during_march(value))
+        bench_error($sformatf("BIST_FAIL %h after a ring reset during the march, expected 0 or %h", value,
+                              model.bist.first));
+      bist_wait(value);
+      ring_reset_then_read(REG_BIST_STATUS, "BIST_STATUS after a ring reset", value);
+      if (value != model.bist.status)
+        bench_error($sformatf("BIST_STATUS %h after a ring reset, expected %h", value, model.bist.status));
+      expect_register(REG_BIST_FAIL, model.bist.fail, "BIST_FAIL after a ring reset");
+
+      stick_bit("u_cfg_bank1", 3, 8'h9E, 127, 1, 5);
+      stick_bit("u_pend_bank2", 9, 8'h4D, 0, 1, 5);
+      bist_pass("pending bank 2 before configuration bank 1 in the upward element 5", 32'h8000_954D);
+
+      bist_start_while_busy();
+      bist_core_reset_during_march();
 
       // clean again
       bist_once(value);
