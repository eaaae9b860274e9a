--- a/tb/decorah_tmu_tb.sv
+++ b/tb/decorah_tmu_tb.sv
@@ -36,6 +36,8 @@
   localparam int  SLOTS = 64;
   localparam int  RING_HISTORY = 512;
   localparam int  FAIL_DELAY = 8;              // drive edge to the edge that samples fail (latency 7)
+  localparam int  READ_TO_COMPARE = 2;         // macro read edge to the collar's sticky fail
+  localparam int  COMPARE_TO_PORT = 4;         // sticky fail to the mbist_fail register
   localparam int  ERROR_LIMIT = 200;
 
   typedef enum int {
@@ -99,6 +101,7 @@
     real                     watchdog_us = 4000.0;
     int                      print_limit = 40;
     realtime                 last_clk_edge_ns;
+    realtime                 previous_clk_edge_ns;
     // RUN STATE
     string  test_name;
     longint cycle;
@@ -176,7 +179,6 @@
     // MBIST expectations
     bit     mbist_running;
     bit     mbist_done_expected;
-    bit     mbist_fail_expected;
     logic [13:0] mbist_vector_expected;
     bit     mbist_vector_known;
     bit     mbist_cycles_cleared;
@@ -186,6 +188,16 @@
     longint mbist_quiet_last;         // to this one
     longint mbist_cycles_first;
     bit     buffer_quiet;
+    longint access_first_cycle;       // first edge of the access being judged, for MBIST_STATUS
+
+    // mbist_fail against the SRAM model's record
+    longint mbist_read_edge;          // the run's first faulty read
+    string  mbist_read_name;
+    int     mbist_read_count;
+    longint mbist_rise_edge;          // the edge whose update raised mbist_fail
+    longint mbist_high_last;          // last edge seen high before that rise
+    longint mbist_done_edge;          // the edge whose update raised mbist_done
+    bit     mbist_fail_last;
 
     // ring
     ring_entry_t ring_tx [$];
@@ -376,12 +388,12 @@
       returns.reset();
       mbist_running         = 1'b0;
       mbist_done_expected   = 1'b0;
-      mbist_fail_expected   = 1'b0;
       mbist_vector_expected = '0;
       mbist_vector_known    = 1'b1;
       mbist_cycles_cleared  = 1'b1;
       mbist_quiet_first     = cycle;
       mbist_quiet_last      = 64'h7FFF_FFFF_FFFF;
+      clear_fail_record();
       last_valid            = 1'b0;
       last_transfer         = 1'b0;
     endfunction
@@ -630,24 +642,80 @@
       return ready;
     endfunction
 
+    // FAULTY READ RECORD
+    function automatic void clear_fail_record();
+      sram_fault_pkg::clear_faulty_reads();
+      mbist_read_edge  = -1;
+      mbist_read_name  = "";
+      mbist_read_count = 0;
+      mbist_rise_edge  = -1;
+    endfunction
+
+    // The model notes the time of its read edge. Its process and this one run in either order at that
+    // edge, so the record is taken at the same edge or at the next.
+    function automatic void take_faulty_read();
+      realtime read_ns = sram_fault_pkg::faulty_read_ns;
+      mbist_read_count = sram_fault_pkg::faulty_reads;
+      if (mbist_read_edge >= 0 || mbist_read_count == 0) return;
+      mbist_read_name = sram_fault_pkg::faulty_read_name;
+      if (read_ns == last_clk_edge_ns) begin
+        mbist_read_edge = cycle;
+      end else if (read_ns == previous_clk_edge_ns) begin
+        mbist_read_edge = cycle - 1;
+      end else begin
+        report_error($sformatf("faulty read of %s at %0.3f ns, which is not a clk edge", mbist_read_name, read_ns));
+        mbist_read_edge = cycle;
+      end
+      mbist_quiet_last = expected_rise_edge();
+    endfunction
+
+    function automatic longint expected_rise_edge();
+      if (mbist_read_edge < 0) return -1;
+      return mbist_read_edge + READ_TO_COMPARE + COMPARE_TO_PORT;
+    endfunction
+
     // MBIST PINS
+    // The bench samples a pin before the edge updates it, so a register set at edge N is seen at N + 1.
     function automatic void check_mbist_pins();
-      if (pins.rst_n && pins.mbist_fail && cycle >= mbist_quiet_first && cycle <= mbist_quiet_last) begin
+      longint rise_edge;
+      bit     quiet;
+      take_faulty_read();
+      rise_edge = expected_rise_edge();
+      quiet     = cycle >= mbist_quiet_first && cycle <= mbist_quiet_last;
+      if (pins.rst_n && pins.mbist_fail && quiet) begin
         report_error($sformatf("mbist_fail high %0d cycles after the quiet span began, with no faulty read in it",
                                cycle - mbist_quiet_first));
         mbist_quiet_last = cycle - 1;
       end
+      if (pins.rst_n && pins.mbist_fail && !mbist_fail_last) begin
+        mbist_rise_edge = cycle - 1;
+        if (rise_edge >= 0 && mbist_rise_edge != rise_edge) begin
+          report_error($sformatf("mbist_fail rose at edge %0d, %0d edges after the faulty read at %0d, expected at %0d",
+                                 mbist_rise_edge, mbist_rise_edge - mbist_read_edge, mbist_read_edge, rise_edge));
+        end else if (rise_edge < 0 && !quiet) begin
+          report_error($sformatf("mbist_fail rose at edge %0d with no faulty read recorded", mbist_rise_edge));
+        end
+      end
+      if (pins.rst_n && rise_edge >= 0 && cycle == rise_edge + 1 && !pins.mbist_fail) begin
+        report_error($sformatf("mbist_fail still low after edge %0d, %0d edges after the faulty read at %0d",
+                               rise_edge, rise_edge - mbist_read_edge, mbist_read_edge));
+      end
+      if (pins.rst_n && mbist_fail_last && !pins.mbist_fail && !mbist_starting) report_error("mbist_fail fell with no start or reset");
+      if (pins.mbist_fail && mbist_rise_edge < 0) mbist_high_last = cycle;
+      mbist_fail_last = pins.mbist_fail;
       if (pins.rst_n && mbist_done_last && !pins.mbist_done && !mbist_starting) report_error("mbist_done fell with no start or reset");
       if (!mbist_done_last && pins.mbist_done && !mbist_running && !mbist_starting && !mbist_done_expected) begin
         report_error("mbist_done rose with no run");
       end
+      if (!mbist_done_last && pins.mbist_done) mbist_done_edge = cycle - 1;
       mbist_done_last = pins.mbist_done;
     endfunction
 
     // CLOCK EDGES
     function void clock_edge();
       cycle++;
-      last_clk_edge_ns = $realtime;
+      previous_clk_edge_ns = last_clk_edge_ns;
+      last_clk_edge_ns     = $realtime;
       if (!pins.rst_n) begin
         if (!core_reset_seen) begin
           core_reset_seen = 1'b1;
@@ -843,6 +911,16 @@
       report_error($sformatf("node %0d %h never finished", node, address));
     endtask
 
+    // MBIST_STATUS bit 2 is the controller's fail register, which rises one edge before the port. A read
+    // samples it at some edge of its access, so the bit is known unless it rose during the access.
+    function automatic bit status_fail(output bit known);
+      longint register_edge = expected_rise_edge() - 1;
+      known = 1'b1;
+      if (mbist_read_edge < 0 || register_edge >= cycle) return 1'b0;
+      if (register_edge >= access_first_cycle) known = 1'b0;
+      return 1'b1;
+    endfunction
+
     function automatic outcome_e top_predict(bit write, logic [15:0] address, logic [31:0] data,
                                              output logic [31:0] read_data, output bit data_known);
       read_data  = '0;
@@ -864,7 +942,7 @@
           return OUTCOME_OK;
         end
         TOP_MBIST_STATUS: begin
-          read_data = {29'b0, mbist_fail_expected, mbist_done_expected, mbist_running};
+          read_data = {29'b0, status_fail(data_known), mbist_done_expected, mbist_running};
           return write ? OUTCOME_ERROR : OUTCOME_OK;
         end
         TOP_MBIST_FAIL: begin
@@ -942,8 +1020,10 @@
                                 input string label = "register");
       outcome_e    outcome;
       logic [31:0] result;
+      longint      first_cycle = cycle;
       reg_access(node, write, address, data, outcome, result);
       if (outcome == OUTCOME_UNKNOWN) return;
+      access_first_cycle = first_cycle;
       judge_access(node, write, address, data, outcome, result, label);
     endtask
 
@@ -955,6 +1035,7 @@
     // Sends accesses to several nodes back to back and fetches each outcome.
     task automatic ring_batch(input access_t items [$], input string label = "batch");
       access_t pending [$];
+      longint  first_cycle = cycle;
       pending = items;
       while (pending.size() > 0) begin
         int          first [5];
@@ -1006,7 +1087,8 @@
               open = 1'b1;
               continue;
             end
-            item = pending[first[node]];
+            item               = pending[first[node]];
+            access_first_cycle = first_cycle;
             judge_access(node, item.write, item.address, item.data, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR,
                          data, label);
             done[first[node]] = 1'b1;
@@ -1070,6 +1152,7 @@
       bit           rejected [int];
       int           next_id = 0;
       bit           more = 1'b1;
+      longint       first_cycle = cycle;
 
       for (int index = 0; index < items.size(); index++) begin
         int node = int'(items[index].access.node);
@@ -1155,6 +1238,7 @@
                                          item.error ? "ERROR" : "OK", item.expected));
                 end
               end else begin
+                access_first_cycle = first_cycle;
                 judge_access(node, item.access.write, item.access.address, item.access.data, outcome, data, label);
               end
             end
@@ -2770,29 +2854,74 @@
       end
     endfunction
 
-    task automatic run_mbist(logic [13:0] expected, output longint cycles);
+    // MBIST FAIL RISE
+    // Clears the model's record before a start that is to be accepted. A low mbist_fail stays low from
+    // here to the rise; one still high from a failing run is judged once the start has cleared it.
+    function automatic void open_mbist_run();
+      clear_fail_record();
+      mbist_done_edge   = -1;
+      mbist_quiet_first = pins.mbist_fail ? 64'h7FFF_FFFF_FFFF : cycle;
+      mbist_quiet_last  = 64'h7FFF_FFFF_FFFF;
+    endfunction
+
+    task automatic wait_mbist_rise(int limit);
+      int waited = 0;
+      while (mbist_rise_edge < 0 && !pins.mbist_done && waited < limit) begin
+        @(negedge pins.clk);
+        waited++;
+      end
+      if (mbist_rise_edge < 0) report_error($sformatf("mbist_fail had not risen %0d cycles into the run", waited));
+    endtask
+
+    // One line per failing run; start_edge is the edge that took the start, or -1 where no done gives it.
+    function automatic void print_fail_rise(longint start_edge);
+      longint compare_edge = mbist_read_edge + READ_TO_COMPARE;
+      string  after_start = start_edge < 0 ? "" : $sformatf(", %0d after the start", mbist_read_edge - start_edge);
+      if (mbist_read_edge < 0) begin
+        report_error("no faulty read recorded in a run with a stuck bit");
+        return;
+      end
+      if (mbist_rise_edge < 0) begin
+        report_error($sformatf("mbist_fail never rose after the faulty read at edge %0d", mbist_read_edge));
+        return;
+      end
+      $display("MBIST fail rise in %s: faulty read at edge %0d%s, compare at %0d, mbist_fail rose at %0d; compare to port %0d, read to port %0d, %0d faulty reads",
+               mbist_read_name, mbist_read_edge, after_start, compare_edge, mbist_rise_edge, mbist_rise_edge - compare_edge,
+               mbist_rise_edge - mbist_read_edge, mbist_read_count);
+    endfunction
+
+    task automatic ring_reset_pulse();
+      pins.ring_rst_n = 1'b0;
+      #(RESET_NS);
+      pins.ring_rst_n = 1'b1;
+      wait_ring(4);
+    endtask
+
+    // With ring_reset, ring_rst_n is held from the faulty read for the reset length, across the rise of
+    // mbist_fail. The fault must then come after the start's FETCH, with no frame on the ring.
+    task automatic run_mbist(logic [13:0] expected, output longint cycles, input bit ring_reset = 1'b0);
       frame_t      sent = make_frame(OPCODE_WRITE, 4'd0, TOP_MBIST_CTRL, 32'h1);
       frame_t      back;
       bit          lost;
       int          tag;
       longint      start;
       longint      start_cycle;
+      longint      start_edge;
       logic [7:0]  status;
       logic [31:0] data;
       outcome_e    outcome;
       logic [31:0] result;
       int          waited = 0;
 
+      open_mbist_run();
       tag = ring_send(sent);
       mbist_starting = 1'b1;
       while (!ring_tag_edge.exists(tag)) @(negedge pins.ring_clk);
       start = ring_tag_edge[tag];
       while (ring_cycle < start + 9) @(negedge pins.ring_clk);
       start_cycle = cycle;
-      // The start clears every fail bit and the first element only writes, so no fail bit may be set between
-      // the clear and the end of its 256 writes, nor at all in a run without a fault.
-      mbist_quiet_first = start_cycle + 60;
-      mbist_quiet_last  = expected == '0 ? 64'h7FFF_FFFF_FFFF : start_cycle + 256;
+      // The start reaches the controller well within 60 cycles of this edge, and the first element only writes.
+      if (mbist_quiet_first > start_cycle + 60) mbist_quiet_first = start_cycle + 60;
       ring_receive(tag, back, lost);
       judge_frame(sent, back, status, data);
       if (status != STATUS_ACCEPTED) report_error($sformatf("MBIST start answered %h", status));
@@ -2803,27 +2932,46 @@
       judge_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, status == STATUS_OK ? OUTCOME_OK : OUTCOME_ERROR, data, "MBIST start");
       mbist_starting = 1'b0;
       if (pins.mbist_done) report_error("mbist_done still high after a start");
+
+      if (ring_reset) begin
+        if (mbist_read_edge >= 0) report_error($sformatf("faulty read at edge %0d, before the ring reset", mbist_read_edge));
+        while (mbist_read_edge < 0 && !pins.mbist_done) @(negedge pins.clk);
+        ring_reset_pulse();
+        if (mbist_rise_edge < 0) report_error("mbist_fail had not risen by the end of the ring reset");
+      end
+
       check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start while a run is busy");
-      read_register(0, TOP_MBIST_STATUS, result, outcome);
-      if (outcome != OUTCOME_OK || result[1:0] != 2'b01) report_error($sformatf("MBIST_STATUS %h during a run", result));
+      check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS during a run");
       read_register(0, TOP_MBIST_FAIL, result, outcome);
       if (outcome != OUTCOME_OK || (result & ~{18'b0, expected}) != '0) begin
         report_error($sformatf("MBIST_FAIL %h during a run that can fail only in %h", result, expected));
       end
 
+      // the fail bits once mbist_fail has risen, with the run still busy
+      if (expected != '0) begin
+        wait_mbist_rise(30000);
+        check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS after mbist_fail rose");
+        read_register(0, TOP_MBIST_FAIL, result, outcome);
+        if (outcome != OUTCOME_OK || result != {18'b0, expected}) begin
+          report_error($sformatf("MBIST_FAIL %h after mbist_fail rose, expected %h", result, expected));
+        end
+      end
+
       while (!pins.mbist_done && waited < 30000) begin
         @(negedge pins.clk);
         waited++;
       end
-      cycles = cycle - start_cycle;
+      // the pins show the done edge at the edge after it
+      wait_clk(1);
+      cycles                = mbist_done_edge - start_cycle;
       mbist_running         = 1'b0;
       mbist_done_expected   = 1'b1;
-      mbist_fail_expected   = expected != '0;
       mbist_vector_expected = expected;
       mbist_vector_known    = 1'b1;
       $display("MBIST: done after %0d cycles from the accepted start, mbist_fail %b", cycles, pins.mbist_fail);
       if (!pins.mbist_done) report_error("mbist_done never rose");
       if (pins.mbist_fail != (expected != '0)) report_error($sformatf("mbist_fail %b, expected %b", pins.mbist_fail, expected != '0));
+      if (expected == '0 && mbist_read_edge >= 0) report_error("faulty read recorded in a run without a stuck bit");
       check_access(0, 1'b0, TOP_MBIST_STATUS, '0, "MBIST_STATUS after the run");
       read_register(0, TOP_MBIST_FAIL, result, outcome);
       print_mbist_fail(result, expected);
@@ -2844,6 +2992,15 @@
       else if (longint'(result) != mbist_cycles_first) begin
         report_error($sformatf("MBIST_CYCLES %0d, the first run took %0d", result, mbist_cycles_first));
       end
+
+      // MBIST_CYCLES counts from the edge that takes the start to the controller's done, one edge ahead of
+      // the port. The start clears mbist_fail at the edge after it.
+      start_edge = mbist_done_edge - 1 - longint'(result);
+      if (mbist_high_last > start_edge + 1) begin
+        report_error($sformatf("mbist_fail seen high at edge %0d, after the start at edge %0d had cleared it", mbist_high_last,
+                               start_edge));
+      end
+      if (expected != '0) print_fail_rise(start_edge);
       wait_clk(50);
       if (!pins.mbist_done) report_error("mbist_done fell before the next start");
     endtask
@@ -2879,6 +3036,7 @@
       #(RESET_NS / 2.0);
       pins.rst_n = 1'b1;
       wait_ring(4);
+      open_mbist_run();
       mbist_starting = 1'b1;
       check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
       mbist_starting = 1'b0;
@@ -2974,8 +3132,7 @@
       if (transfers == transfers_before) report_error("no words returned after leaving MBIST mode");
     endtask
 
-    task automatic stuck_run(string instance_name, int address, int bit_index, int value, int fail_bit);
-      longint cycles;
+    function automatic void set_stuck(string instance_name, int address, int bit_index, int value, int fail_bit);
       sram_fault_pkg::stuck_enable   = 1;
       sram_fault_pkg::stuck_instance = instance_name;
       sram_fault_pkg::stuck_address  = address;
@@ -2983,7 +3140,13 @@
       sram_fault_pkg::stuck_value    = value;
       $display("stuck bit %0d at %0d of %s held at %0d, MBIST_FAIL bit %0d (%s)", bit_index, address, instance_name,
                value, fail_bit, macro_name(fail_bit));
-      run_mbist(14'(1 << fail_bit), cycles);
+    endfunction
+
+    task automatic stuck_run(string instance_name, int address, int bit_index, int value, int fail_bit,
+                             bit ring_reset = 1'b0);
+      longint cycles;
+      set_stuck(instance_name, address, bit_index, value, fail_bit);
+      run_mbist(14'(1 << fail_bit), cycles, ring_reset);
     endtask
 
     task automatic test_mbist_stuck();
@@ -3004,20 +3167,31 @@
       stuck_run("u_ch3.u_hist_rise.u_ram.u_macro", 170, 21, 1, 9);
       stuck_run("u_ch3.u_hist_fall.u_ram.u_macro", 31, 9, 0, 10);
 
-      // rst_n after a failing run and in the middle of one
+      // a clean run whose collars start with the sticky fails of a failing one
+      sram_fault_pkg::stuck_enable = 0;
+      run_mbist('0, cycles);
+
+      // a failing run after a clean one, with ring_rst_n across the rise
+      stuck_run("u_ch1.u_hist_fall.u_ram.u_macro", 250, 22, 0, 4, 1'b1);
+
+      // rst_n after a failing run, and in the middle of one after mbist_fail has risen
       core_reset_pulse();
       check_registers("registers after rst_n following a failing run");
-      mbist_quiet_first = cycle;
-      mbist_quiet_last  = cycle + 256;
-      mbist_starting    = 1'b1;
+      set_stuck("u_buffer.u_ram_low.u_macro", 37, 50, 1, 12);
+      open_mbist_run();
+      mbist_starting = 1'b1;
       check_access(0, 1'b1, TOP_MBIST_CTRL, 32'h1, "MBIST start before a reset");
       mbist_starting = 1'b0;
-      wait_clk(2000);
+      wait_mbist_rise(3000);
+      print_fail_rise(-1);
+      wait_clk(500);
       core_reset_pulse();
       check_registers("registers after rst_n in the middle of a run");
 
+      // a clean run and a failing one after the reset
       sram_fault_pkg::stuck_enable = 0;
       run_mbist('0, cycles);
+      stuck_run("u_ch2.u_table.u_ram.u_macro", 140, 33, 0, 8);
     endtask
 
     function new(virtual decorah_tmu_pins pins);
@@ -3060,7 +3234,6 @@
       return_latency       = -1;
       mbist_running        = 1'b0;
       mbist_done_expected  = 1'b0;
-      mbist_fail_expected  = 1'b0;
       mbist_vector_expected = '0;
       mbist_vector_known   = 1'b1;
       mbist_cycles_cleared = 1'b1;
@@ -3070,6 +3243,13 @@
       mbist_quiet_last     = 64'h7FFF_FFFF_FFFF;
       mbist_cycles_first   = -1;
       buffer_quiet         = 1'b0;
+      access_first_cycle   = 0;
+      mbist_high_last      = -1;
+      mbist_done_edge      = -1;
+      mbist_fail_last      = 1'b0;
+      previous_clk_edge_ns = -1.0;
+      last_clk_edge_ns     = -1.0;
+      clear_fail_record();
       ring_next_tag        = 0;
       ring_reset_last_edge = 0;
       ring_release_edge    = 0;
--- a/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
@@ -61,6 +61,9 @@
       if (sram_fault_pkg::stuck_bit < 0 || sram_fault_pkg::stuck_bit >= Width) begin
         $error("%s: stuck bit %0d is outside the word", instance_name, sram_fault_pkg::stuck_bit);
       end else begin
+        if (result[sram_fault_pkg::stuck_bit] != sram_fault_pkg::stuck_value[0]) begin
+          sram_fault_pkg::note_faulty_read(instance_name);
+        end
         result[sram_fault_pkg::stuck_bit] = sram_fault_pkg::stuck_value[0];
       end
     end
--- a/tb/models/sram_1p_bist_model.sv
+++ b/tb/models/sram_1p_bist_model.sv
@@ -109,6 +109,9 @@
           if (sram_fault_pkg::stuck_bit < 0 || sram_fault_pkg::stuck_bit >= Width) begin
             $error("%s: stuck bit %0d is outside the word", instance_name, sram_fault_pkg::stuck_bit);
           end else begin
+            if (result[sram_fault_pkg::stuck_bit] != sram_fault_pkg::stuck_value[0]) begin
+              sram_fault_pkg::note_faulty_read(instance_name);
+            end
             result[sram_fault_pkg::stuck_bit] = sram_fault_pkg::stuck_value[0];
           end
         end
--- a/tb/sram_fault_pkg.sv
+++ b/tb/sram_fault_pkg.sv
@@ -1,5 +1,8 @@
 package sram_fault_pkg;
 
+  timeunit 1ns;
+  timeprecision 1ps;
+
   // STUCK BIT SETTINGS
   int    stuck_enable   = 0;
   string stuck_instance = "";
@@ -7,6 +10,27 @@
   int    stuck_bit      = 0;
   int    stuck_value    = 0;
 
+  // FAULTY READ RECORD
+  // A model notes every read whose word the stuck bit changes. The bench clears the record before each
+  // MBIST start and at reset, so the time is that of the run's first faulty read.
+  realtime faulty_read_ns   = -1.0;
+  string   faulty_read_name = "";
+  int      faulty_reads     = 0;
+
+  function automatic void clear_faulty_reads();
+    faulty_read_ns   = -1.0;
+    faulty_read_name = "";
+    faulty_reads     = 0;
+  endfunction
+
+  function automatic void note_faulty_read(string full_name);
+    if (faulty_reads == 0) begin
+      faulty_read_ns   = $realtime;
+      faulty_read_name = full_name;
+    end
+    faulty_reads++;
+  endfunction
+
   // NAME MATCH
   // Both names are compared after backslashes and spaces are dropped and every '/' is read as '.',
   // so an escaped flattened name such as \u_buffer.u_ram_high.u_macro matches u_buffer.u_ram_high.u_macro.
