diff --git a/tb/psc_apb_master.sv b/tb/psc_apb_master.sv
index b4e778d..725ba2f 100644
--- a/tb/psc_apb_master.sv
+++ b/tb/psc_apb_master.sv
@@ -136,6 +136,12 @@ module psc_apb_master
               state.apb_cycles = cycles;
               state.apb_aborted = 1'b0;
               state.apb_transfers++;
+              if (paddr[11:2] == REG_STATUS[11:2] && !pslverr) begin
+                if (pwrite)
+                  state.status_written(pwdata);
+                else
+                  state.status_read(prdata);
+              end
               if (cycles != 2) begin
                 if (setup_high_edges >= SETTLE_EDGES)
                   fail($sformatf("transfer at %03h took %0d pclk cycles", paddr, cycles));
@@ -158,6 +164,10 @@ module psc_apb_master
         end
         default: ;
       endcase
+
+      // presetn clears ERROR_SEEN, even where a read completed in its first edges
+      if (!presetn)
+        state.error_seen_shown = 1'b0;
     end
   end
 
diff --git a/tb/psc_axi_read_tb.sv b/tb/psc_axi_read_tb.sv
index f811f9e..90766db 100644
--- a/tb/psc_axi_read_tb.sv
+++ b/tb/psc_axi_read_tb.sv
@@ -376,7 +376,7 @@ module psc_axi_read_tb;
     expect_error("stray", make_expected(1, OKAY, 0, 0, 1));
   endtask
 
-  // several errors on one beat count once; RESP keeps the first response that is not OKAY
+  // several errors on one beat count once; RESP keeps the highest response
   task automatic combined_errors();
     fault_t none[BURST_BEATS];
     fault_t beat_faults[BURST_BEATS];
@@ -397,17 +397,36 @@ module psc_axi_read_tb;
     beat_faults[3] = make_fault(DECERR, 4'd0, 1'b1);
     send_burst(beat_faults, first_edge);
     wait_idle();
-    expect_error("SLVERR then DECERR", make_expected(3, SLVERR, 1, 1, 0));
+    expect_error("SLVERR then DECERR", make_expected(3, DECERR, 1, 1, 0));
 
-    // a stray beat and later bursts keep the first response
+    clear("DECERR then SLVERR");
+    beat_faults = none;
+    beat_faults[0] = make_fault(DECERR, 4'd0, 1'b0);
+    beat_faults[2] = make_fault(SLVERR, 4'd0, 1'b0);
+    send_burst(beat_faults, first_edge);
+    wait_idle();
+    expect_error("DECERR then SLVERR", make_expected(2, DECERR, 0, 0, 0));
+
+    // a stray beat leaves RESP, and a later burst raises it
+    clear("EXOKAY then SLVERR");
+    beat_faults = none;
+    beat_faults[1] = make_fault(EXOKAY, 4'd0, 1'b0);
+    send_burst(beat_faults, first_edge);
+    wait_idle();
     send_strays(2, first_edge);
     wait_idle();
+    expect_error("EXOKAY and strays", make_expected(3, EXOKAY, 0, 0, 1));
+    beat_faults = none;
+    beat_faults[0] = make_fault(OKAY, 4'd2, 1'b0);
+    beat_faults[3] = make_fault(SLVERR, 4'd0, 1'b0);
+    send_burst(beat_faults, first_edge);
+    wait_idle();
+    expect_error("EXOKAY, strays and SLVERR", make_expected(5, SLVERR, 1, 0, 1));
     beat_faults = none;
     beat_faults[1] = make_fault(EXOKAY, 4'd0, 1'b0);
-    beat_faults[2] = make_fault(DECERR, 4'd0, 1'b0);
     send_burst(beat_faults, first_edge);
     wait_idle();
-    expect_error("SLVERR, strays, EXOKAY and DECERR", make_expected(7, SLVERR, 1, 1, 1));
+    expect_error("EXOKAY, strays, SLVERR and EXOKAY", make_expected(6, SLVERR, 1, 0, 1));
 
     clear("DECERR then EXOKAY");
     beat_faults = none;
@@ -425,7 +444,7 @@ module psc_axi_read_tb;
       send_burst(beat_faults, first_edge);
     end
     wait_idle();
-    expect_error("every beat", make_expected(20 * BURST_BEATS, EXOKAY, 1, 1, 0));
+    expect_error("every beat", make_expected(20 * BURST_BEATS, DECERR, 1, 1, 0));
   endtask
 
   // An error beat taken at a fixed edge and a frame start at each edge around it. AXI_ERROR, whose precedence ERROR
@@ -473,7 +492,7 @@ module psc_axi_read_tb;
       $display("%s: counted in the new frame up to a frame start %0d edges after the beat", what, boundary);
   endtask
 
-  // Two error beats in a row, SLVERR then DECERR, and a frame start at each edge around them. A start that clears
+  // Two error beats in a row, DECERR then SLVERR, and a frame start at each edge around them. A start that clears
   // the first must leave RESP with the second's response.
   task automatic start_between();
     fault_t beat_faults[BURST_BEATS];
@@ -485,16 +504,16 @@ module psc_axi_read_tb;
     for (int offset = -2; offset <= 4; offset++) begin
       clear("two beats");
       beat_faults = '{default: '0};
-      beat_faults[1] = make_fault(SLVERR, 4'd0, 1'b0);
-      beat_faults[2] = make_fault(DECERR, 4'd0, 1'b0);
+      beat_faults[1] = make_fault(DECERR, 4'd0, 1'b0);
+      beat_faults[2] = make_fault(SLVERR, 4'd0, 1'b0);
       send_burst(beat_faults, first_edge);
       frame_start_edge = first_edge + 1 + offset;
       wait_idle();
       case (int'(error.count))
         2: expect_error($sformatf("two beats, frame start %0d edges after the first", offset),
-                        make_expected(2, SLVERR, 0, 0, 0));
+                        make_expected(2, DECERR, 0, 0, 0));
         1: expect_error($sformatf("two beats, frame start %0d edges after the first", offset),
-                        make_expected(1, DECERR, 0, 0, 0));
+                        make_expected(1, SLVERR, 0, 0, 0));
         default: expect_error($sformatf("two beats, frame start %0d edges after the first", offset), '0);
       endcase
       if (int'(error.count) < 3)
diff --git a/tb/psc_bench_pkg.sv b/tb/psc_bench_pkg.sv
index b29bfb6..1512f1e 100644
--- a/tb/psc_bench_pkg.sv
+++ b/tb/psc_bench_pkg.sv
@@ -185,6 +185,12 @@ package psc_bench_pkg;
     int copy_error_checks;
     int strays_at_frame_start;
 
+    // ERROR_SEEN as the STATUS reads show it: once a read returns 1, it stays 1 until a write of 1 to it or presetn
+    bit error_seen_shown;
+    int status_reads;
+    int status_error_reads;
+    int status_seen_reads;
+
     function new(string name, bit [31:0] seed);
       test_name = name;
       random = new(seed);
@@ -222,6 +228,10 @@ package psc_bench_pkg;
       copy_checks = 0;
       copy_error_checks = 0;
       strays_at_frame_start = 0;
+      error_seen_shown = 1'b0;
+      status_reads = 0;
+      status_error_reads = 0;
+      status_seen_reads = 0;
     endfunction
 
     function void fail(string message);
@@ -230,6 +240,23 @@ package psc_bench_pkg;
         $display("ERROR at %0.3f ns: %s", $realtime, message);
     endfunction
 
+    // every completed read of STATUS, whichever test made it
+    function void status_read(bit [31:0] data);
+      status_reads++;
+      status_error_reads += int'(data[STATUS_AXI_ERROR]);
+      status_seen_reads += int'(data[STATUS_ERROR_SEEN]);
+      if (data[STATUS_AXI_ERROR] && !data[STATUS_ERROR_SEEN])
+        fail($sformatf("STATUS reads %08h, AXI_ERROR without ERROR_SEEN", data));
+      if (error_seen_shown && !data[STATUS_ERROR_SEEN])
+        fail($sformatf("STATUS reads %08h, ERROR_SEEN cleared with no write of 1 to it and no presetn", data));
+      error_seen_shown = data[STATUS_ERROR_SEEN];
+    endfunction
+
+    function void status_written(bit [31:0] data);
+      if (data[STATUS_ERROR_SEEN])
+        error_seen_shown = 1'b0;
+    endfunction
+
     // engine state that rst_n clears
     function void engine_reset();
       eye_latest[0] = '0;
@@ -329,6 +356,8 @@ package psc_bench_pkg;
         $display("bench: status copies checked in %0d clk cycles (%0d with AXI_ERROR) and %0d pclk cycles (%0d), %0d strays in a frame-start cycle",
                  state.hold_checks, state.hold_error_checks, state.copy_checks, state.copy_error_checks,
                  state.strays_at_frame_start);
+      $display("bench: %0d STATUS reads, %0d with AXI_ERROR, %0d with ERROR_SEEN", state.status_reads,
+               state.status_error_reads, state.status_seen_reads);
       if (state.errors == 0) begin
         $display("BENCH PASS");
       end else begin
@@ -513,7 +542,8 @@ package psc_bench_pkg;
     endtask
 
     // -1 leaves a field unchecked
-    task check_status(string what, int busy, int pending_start, int cancelled, int axi_error, int oversize, int frames);
+    task check_status(string what, int busy, int pending_start, int cancelled, int axi_error, int oversize, int frames,
+                      int error_seen = -1);
       bit [31:0] status;
       reg_read(REG_STATUS, status);
       if (busy >= 0 && status[STATUS_BUSY] != busy[0])
@@ -530,26 +560,23 @@ package psc_bench_pkg;
         fail($sformatf("%s: STATUS.OVERSIZE %0b", what, status[STATUS_OVERSIZE]));
       if (frames >= 0 && int'(status[31:16]) != (frames & 16'hFFFF))
         fail($sformatf("%s: STATUS.FRAMES %0d, expected %0d", what, status[31:16], frames));
-      if (status[15:6] != 0)
+      if (error_seen >= 0 && status[STATUS_ERROR_SEEN] != error_seen[0])
+        fail($sformatf("%s: STATUS.ERROR_SEEN %0b", what, status[STATUS_ERROR_SEEN]));
+      if (status[15:7] != 0)
         fail($sformatf("%s: STATUS reads %08h, unused bits set", what, status));
     endtask
 
     // ERROR, then STATUS, while no frame runs and no beat arrives, so that both reads see the same values. -1 leaves a
-    // field unchecked, and resp_choices with more than one bit set lists the values that RESP may take.
-    task check_error(string what, int count, int resp, int id, int last, int stray, bit [3:0] resp_choices = 4'b0000);
+    // field unchecked.
+    task check_error(string what, int count, int resp, int id, int last, int stray);
       bit [31:0] error;
       bit [31:0] status;
       reg_read(REG_ERROR, error);
       reg_read(REG_STATUS, status);
       if (count >= 0 && int'(error[15:0]) != count)
         fail($sformatf("%s: ERROR.COUNT %0d, expected %0d", what, error[15:0], count));
-      if ($countones(resp_choices) > 1) begin
-        if (!resp_choices[error[ERROR_RESP +: 2]])
-          fail($sformatf("%s: ERROR.RESP %0d, expected one of the responses %b", what, error[ERROR_RESP +: 2],
-                         resp_choices));
-      end else if (resp >= 0 && error[ERROR_RESP +: 2] != resp[1:0]) begin
+      if (resp >= 0 && error[ERROR_RESP +: 2] != resp[1:0])
         fail($sformatf("%s: ERROR.RESP %0d, expected %0d", what, error[ERROR_RESP +: 2], resp));
-      end
       if (id >= 0 && error[ERROR_ID] != id[0])
         fail($sformatf("%s: ERROR.ID %0b", what, error[ERROR_ID]));
       if (last >= 0 && error[ERROR_LAST] != last[0])
@@ -568,7 +595,7 @@ package psc_bench_pkg;
       count = f.error_count + strays;
       if (count > ERROR_COUNT_LIMIT)
         count = ERROR_COUNT_LIMIT;
-      check_error(what, count, f.error_resp, f.error_id, f.error_last, strays > 0, f.resp_choices);
+      check_error(what, count, f.error_resp, f.error_id, f.error_last, strays > 0);
     endtask
 
     // every measured bank reads the six stages, so an uncontended issue meets the filter input after exactly 6 cycles.
@@ -1799,22 +1826,22 @@ package psc_bench_pkg;
       if (f.error_count != 1 || f.error_resp != 2'b10 || !f.error_id || !f.error_last)
         fail("bench: the frame with three errors on one beat does not read it once");
 
-      // RESP keeps the first of two responses in one burst, whatever the next row brings
+      // RESP keeps the highest response of the frame, whatever comes after it in the burst or the next row
       other = burst + 32'(reg_src_stride(cfg));
       state.memory.clear_errors();
       state.memory.set_error(burst + 32'd32, 2'b11, 4'd0, 1'b0, 1'b0);
       state.memory.set_error(burst + 32'd96, 2'b10, 4'd0, 1'b0, 1'b1);
       state.memory.set_error(other, 2'b00, 4'd1, 1'b0, 1'b0);
       run_frame("DECERR then SLVERR", cfg, f);
-      if (f.error_count != 3 || f.resp_choices != 4'b1000)
-        fail("bench: the frame with DECERR then SLVERR has no single first response");
+      if (f.error_count != 3 || f.error_resp != 2'b11)
+        fail("bench: the frame with DECERR then SLVERR does not give DECERR");
       state.memory.clear_errors();
       state.memory.set_error(burst + 32'd32, 2'b01, 4'd0, 1'b0, 1'b0);
       state.memory.set_error(burst + 32'd64, 2'b11, 4'd2, 1'b1, 1'b0);
       state.memory.set_error(burst + 32'd128, 2'b10, 4'd0, 1'b0, 1'b0);
       run_frame("EXOKAY then DECERR", cfg, f);
-      if (f.error_count != 3 || f.error_resp != 2'b01 || f.resp_choices != 4'b0010)
-        fail("bench: the frame with EXOKAY then DECERR has no single first response");
+      if (f.error_count != 3 || f.error_resp != 2'b11)
+        fail("bench: the frame with EXOKAY then DECERR does not give DECERR");
 
       // stray beats after the frame count with it, and the next frame start clears them
       strays = 3;
@@ -1888,6 +1915,446 @@ package psc_bench_pkg;
         fail("bench: the stray beats did not fall on both sides of a frame start");
     endtask
 
+    // one tile whose five-beat source burst is read once, as in the error test
+    task error_tile(output psc_config_t cfg, output bit [31:0] burst);
+      flat_shape(16 * 5, 16 * 3);
+      state.fabric.mode(12, 0, 100);
+      state.ready_percent = 100;
+      state.memory.clear_errors();
+      cfg = make_config(96, 72, 1, 1, 2, 2, 2, 1'b0);
+      cfg.src_stride = 32'h0000_0200;
+      send_eye(1'b0, make_eye(16'h0040, 16'h00C0, 16'h0010));
+      configure(cfg);
+      burst = source_burst(cfg, 5);
+    endtask
+
+    // a clean frame clears AXI_ERROR, and a write of 1 then clears ERROR_SEEN
+    task clear_error_seen(psc_config_t cfg);
+      psc_frame f;
+      state.memory.clear_errors();
+      run_frame("clean", cfg, f);
+      reg_write(REG_STATUS, 32'h0000_0040);
+      check_status("after a write of 1 to ERROR_SEEN", 0, 0, -1, 0, -1, -1, 0);
+    endtask
+
+    // a frame with one SLVERR beat, which leaves AXI_ERROR and ERROR_SEEN at 1
+    task error_frame(string name, psc_config_t cfg, bit [31:0] burst);
+      psc_frame f;
+      state.memory.clear_errors();
+      state.memory.set_error(burst + 32'd64, 2'b10, 4'd0, 1'b0, 1'b0);
+      run_frame(name, cfg, f);
+      check_status({"after frame ", name}, 0, 0, -1, 1, -1, -1, 1);
+      state.memory.clear_errors();
+    endtask
+
+    // one stray beat after the last frame, which sets AXI_ERROR until the next frame start
+    task stray_after_frame();
+      state.fabric.send_strays(1, state.cycle);
+      wait_clk(20);
+      if (state.fabric.stray_due != 0)
+        fail("bench: the stray beat was not sent");
+      settle_status();
+    endtask
+
+    task poll_status(psc_frame f, output int polls);
+      bit [31:0] status;
+      polls = 0;
+      while (!f.done) begin
+        reg_read(REG_STATUS, status);
+        polls++;
+      end
+    endtask
+
+    task test_error_seen_set();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      int polls;
+      error_tile(cfg, burst);
+
+      // reset value, and a clean frame leaves it
+      check_status("after reset", 0, 0, 0, 0, 0, -1, 0);
+      run_frame("clean", cfg, f);
+      check_status("after a clean frame", 0, 0, 0, 0, 0, -1, 0);
+
+      // an error beat in the middle of the frame, with STATUS read while the frame runs
+      state.memory.set_error(burst + 32'd64, 2'b10, 4'd0, 1'b0, 1'b0);
+      f = expect_frame("SLVERR", cfg);
+      start(cfg.eye);
+      fork
+        wait_done(f);
+        poll_status(f, polls);
+      join
+      check_after_frame(f);
+      check_status("after the SLVERR frame", 0, 0, 0, 1, 0, -1, 1);
+      $display("error_seen_set: %0d reads of STATUS while the SLVERR frame ran", polls);
+
+      // a stray beat, a wrong rid and a wrong rlast set it as well
+      clear_error_seen(cfg);
+      stray_after_frame();
+      check_status("after a stray beat", 0, 0, 0, 1, 0, -1, 1);
+      clear_error_seen(cfg);
+      state.memory.set_error(burst + 32'd32, 2'b00, 4'd5, 1'b0, 1'b0);
+      run_frame("wrong rid", cfg, f);
+      check_status("after the wrong rid", 0, 0, 0, 1, 0, -1, 1);
+      clear_error_seen(cfg);
+      state.memory.set_error(burst + 32'd64, 2'b00, 4'd0, 1'b1, 1'b0);
+      run_frame("early rlast", cfg, f);
+      check_status("after the early rlast", 0, 0, 0, 1, 0, -1, 1);
+      state.memory.clear_errors();
+    endtask
+
+    task test_error_seen_kept();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      int polls;
+      error_tile(cfg, burst);
+      clear_error_seen(cfg);
+      error_frame("SLVERR", cfg, burst);
+
+      // the next frame start clears AXI_ERROR and leaves ERROR_SEEN, read during and after the frames
+      f = expect_frame("clean after SLVERR", cfg);
+      start(cfg.eye);
+      fork
+        wait_done(f);
+        poll_status(f, polls);
+      join
+      check_after_frame(f);
+      check_status("after the frame start", 0, 0, 0, 0, 0, -1, 1);
+      run_frame("second clean", cfg, f);
+      check_status("after a second frame", 0, 0, 0, 0, 0, -1, 1);
+      wait_pclk(500);
+      check_status("500 pclk cycles later", 0, 0, 0, 0, 0, -1, 1);
+
+      // a DECERR on a mesh beat
+      state.memory.set_error(mesh_row_address(cfg.mesh_base, 1, 0, 1, 1), 2'b11, 4'd0, 1'b0, 1'b0);
+      run_frame("DECERR", cfg, f);
+      if (f.error_count != 1)
+        fail("bench: the DECERR frame does not read its mesh beat once");
+      state.memory.clear_errors();
+      run_frame("clean after DECERR", cfg, f);
+      check_status("after the frame start that followed DECERR", 0, 0, 0, 0, 0, -1, 1);
+      $display("error_seen_kept: %0d reads of STATUS across the frame start", polls);
+    endtask
+
+    task test_error_seen_clear();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      clear_error_seen(cfg);
+      error_frame("SLVERR", cfg, burst);
+      run_frame("clean", cfg, f);
+
+      // writes of 0 to bit 6 leave it
+      reg_write(REG_STATUS, 32'h0000_0000);
+      check_status("after a write of 0", 0, 0, 0, 0, 0, -1, 1);
+      reg_write(REG_STATUS, 32'hFFFF_FFBF);
+      check_status("after a write of 1 to every other bit", 0, 0, 0, 0, 0, -1, 1);
+
+      // a write of 1 with AXI_ERROR at 0 clears it, and it stays clear
+      reg_write(REG_STATUS, 32'h0000_0040);
+      check_status("after a write of 1", 0, 0, 0, 0, 0, -1, 0);
+      run_frame("clean after the write", cfg, f);
+      check_status("a frame after the write of 1", 0, 0, 0, 0, 0, -1, 0);
+
+      // all ones, and an address whose bits 1:0 are set
+      error_frame("second SLVERR", cfg, burst);
+      run_frame("second clean", cfg, f);
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      check_status("after a write of all ones", 0, 0, 0, 0, 0, -1, 0);
+      error_frame("third SLVERR", cfg, burst);
+      run_frame("third clean", cfg, f);
+      reg_write(REG_STATUS | 12'h003, 32'h0000_0040);
+      check_status("after a write of 1 at address 00B", 0, 0, 0, 0, 0, -1, 0);
+    endtask
+
+    // a write of 1 while AXI_ERROR is 1 leaves the bit at 1 and has no later effect
+    task test_error_seen_clear_in_error();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      bit [31:0] status;
+      bit [31:0] earlier;
+      bit [31:0] later;
+      int kept;
+      int cleared;
+      int between;
+      error_tile(cfg, burst);
+      clear_error_seen(cfg);
+      error_frame("SLVERR", cfg, burst);
+      reg_write(REG_STATUS, 32'h0000_0040);
+      check_status("after a write of 1 with AXI_ERROR", 0, 0, 0, 1, 0, -1, 1);
+      reg_write(REG_STATUS, 32'hFFFF_FFFF);
+      check_status("after a write of all ones with AXI_ERROR", 0, 0, 0, 1, 0, -1, 1);
+      run_frame("clean after the writes", cfg, f);
+      check_status("after the next frame start", 0, 0, 0, 0, 0, -1, 1);
+      reg_write(REG_STATUS, 32'h0000_0040);
+      check_status("after a write of 1 without AXI_ERROR", 0, 0, 0, 0, 0, -1, 0);
+
+      // A stray beat sets AXI_ERROR, and a write of 1 follows the START of a clean frame by k pclk cycles, with a
+      // read of STATUS just after it, and in the first pass also just before it. The copy of AXI_ERROR falls once in
+      // each step, when the frame start reaches it. The read after the write showing it at 1 means that the write
+      // left the bit, and the read before showing it at 0 means that the write cleared it. Where neither shows, the
+      // outcome is free.
+      kept = 0;
+      cleared = 0;
+      between = 0;
+      for (int pass = 0; pass < 2; pass++)
+        for (int k = 0; k < 10; k++) begin
+          stray_after_frame();
+          check_status($sformatf("after the stray beat of step %0d", k), 0, 0, 0, 1, 0, -1, 1);
+          f = expect_frame($sformatf("write %0d cycles after START", k), cfg);
+          start(cfg.eye);
+          wait_pclk(k);
+          earlier = 32'd1 << STATUS_AXI_ERROR;
+          if (pass == 0)
+            reg_read(REG_STATUS, earlier);
+          reg_write(REG_STATUS, 32'h0000_0040);
+          reg_read(REG_STATUS, later);
+          wait_done(f);
+          settle_status();
+          reg_read(REG_STATUS, status);
+          if (status[STATUS_AXI_ERROR])
+            fail($sformatf("STATUS reads %08h after the clean frame of step %0d", status, k));
+          if (later[STATUS_AXI_ERROR]) begin
+            kept++;
+            if (!status[STATUS_ERROR_SEEN])
+              fail($sformatf("ERROR_SEEN cleared by a write of 1 while AXI_ERROR was 1, step %0d", k));
+          end else if (!earlier[STATUS_AXI_ERROR]) begin
+            cleared++;
+            if (status[STATUS_ERROR_SEEN])
+              fail($sformatf("ERROR_SEEN left by a write of 1 while AXI_ERROR was 0, step %0d", k));
+          end else begin
+            between++;
+          end
+        end
+      $display("error_seen_clear_in_error: of 20 writes of 1 around a frame start, %0d left ERROR_SEEN with AXI_ERROR at 1, %0d cleared it with AXI_ERROR at 0, %0d fell between",
+               kept, cleared, between);
+      if (kept == 0 || cleared == 0)
+        fail("bench: the writes of 1 did not fall on both sides of the frame start");
+    endtask
+
+    // A stray beat sets AXI_ERROR with ERROR_SEEN cleared, and STATUS is read until it shows AXI_ERROR. The read
+    // that first shows it can be taken in the cycle in which the copy rises, before the stored bit follows. Random
+    // gaps of up to two pclk cycles between the reads move that read across the cycles around the rise.
+    task test_error_seen_same_read();
+      psc_config_t cfg;
+      bit [31:0] burst;
+      bit [31:0] status;
+      int reads;
+      int total;
+      error_tile(cfg, burst);
+      total = 0;
+      for (int i = 0; i < 24; i++) begin
+        clear_error_seen(cfg);
+        state.fabric.send_strays(1, state.cycle + longint'(i % 7));
+        reads = 0;
+        do begin
+          wait_pclk(state.random.below(3));
+          reg_read(REG_STATUS, status);
+          reads++;
+          if (!status[STATUS_AXI_ERROR] && status[STATUS_ERROR_SEEN])
+            fail($sformatf("STATUS reads %08h before the stray beat of step %0d reached it", status, i));
+        end while (!status[STATUS_AXI_ERROR] && reads < 100);
+        if (!status[STATUS_AXI_ERROR])
+          fail($sformatf("bench: the stray beat of step %0d never reached STATUS", i));
+        total += reads;
+      end
+      $display("error_seen_same_read: 24 stray beats, %0d reads of STATUS until each showed AXI_ERROR", total);
+    endtask
+
+    task test_error_seen_presetn();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      bit [31:0] status;
+      bit error_response;
+      error_tile(cfg, burst);
+      clear_error_seen(cfg);
+      error_frame("SLVERR", cfg, burst);
+      run_frame("clean", cfg, f);
+      check_status("before presetn", 0, 0, 0, 0, 0, -1, 1);
+
+      // AXI_ERROR 0 in the engine: presetn clears the bit, from the first read on
+      presetn_pulse(RESET_NS);
+      @(posedge vif.pclk);
+      apb_read(REG_STATUS, status, error_response);
+      if (error_response || status[STATUS_ERROR_SEEN] || status[STATUS_AXI_ERROR])
+        fail($sformatf("first read of STATUS after presetn: %08h, pslverr %0b", status, error_response));
+      settle_status();
+      check_status("after presetn", 0, 0, 0, 0, 0, -1, 0);
+
+      // AXI_ERROR 1 in the engine: the copy sets the bit again once the handshake has run
+      error_frame("SLVERR before presetn", cfg, burst);
+      presetn_pulse(RESET_NS);
+      @(posedge vif.pclk);
+      apb_read(REG_STATUS, status, error_response);
+      if (error_response || status[STATUS_ERROR_SEEN] != status[STATUS_AXI_ERROR])
+        fail($sformatf("first read of STATUS after presetn with AXI_ERROR: %08h, pslverr %0b", status,
+                       error_response));
+      settle_status();
+      check_status("after presetn with AXI_ERROR", 0, 0, 0, 1, 0, -1, 1);
+
+      // both resets together
+      run_frame("clean before both resets", cfg, f);
+      check_status("before both resets", 0, 0, 0, 0, 0, -1, 1);
+      both_pulse(rst_n_ns, 0.4);
+      wait_engine_out_of_reset();
+      settle_status();
+      check_status("after both resets", 0, 0, 0, 0, 0, 0, 0);
+    endtask
+
+    task test_error_seen_rst_n();
+      psc_config_t cfg;
+      psc_frame f;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      clear_error_seen(cfg);
+      error_frame("SLVERR", cfg, burst);
+      run_frame("clean", cfg, f);
+
+      // AXI_ERROR 0 in the engine
+      rst_n_pulse(rst_n_ns);
+      wait_engine_out_of_reset();
+      settle_status();
+      check_status("after rst_n", 0, 0, 0, 0, 0, 0, 1);
+
+      // AXI_ERROR 1 in the engine: its copy returns to 0 after rst_n, and ERROR_SEEN stays
+      send_eye(1'b0, make_eye(16'h0040, 16'h00C0, 16'h0010));
+      error_frame("SLVERR before rst_n", cfg, burst);
+      rst_n_pulse(rst_n_ns);
+      wait_engine_out_of_reset();
+      settle_status();
+      check_status("after rst_n with AXI_ERROR", 0, 0, 0, 0, 0, 0, 1);
+      check_error("after rst_n with AXI_ERROR", 0, 0, 0, 0, 0);
+
+      // cleared, it stays 0 through rst_n
+      reg_write(REG_STATUS, 32'h0000_0040);
+      check_status("after a write of 1", 0, 0, 0, 0, 0, 0, 0);
+      rst_n_pulse(rst_n_ns);
+      wait_engine_out_of_reset();
+      settle_status();
+      check_status("after rst_n with ERROR_SEEN at 0", 0, 0, 0, 0, 0, 0, 0);
+      send_eye(1'b0, make_eye(16'h0040, 16'h00C0, 16'h0010));
+    endtask
+
+    // one frame, with ERROR checked against the model and against the expected fields themselves
+    task resp_frame(string name, psc_config_t cfg, int count, bit [1:0] resp, bit id, bit last);
+      psc_frame f;
+      run_frame(name, cfg, f);
+      if (f.error_count != count || f.error_resp != resp || f.error_id != id || f.error_last != last)
+        fail($sformatf("bench: frame %s reads %0d error beats, RESP %0d, expected %0d and %0d", name, f.error_count,
+                       f.error_resp, count, resp));
+      check_error({"after frame ", name}, count, resp, id, last, 0);
+      state.memory.clear_errors();
+    endtask
+
+    task test_resp_slverr_decerr();
+      psc_config_t cfg;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      state.memory.set_error(burst + 32'd32, 2'b10, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd96, 2'b11, 4'd0, 1'b0, 1'b0);
+      resp_frame("SLVERR then DECERR", cfg, 2, 2'b11, 0, 0);
+      state.memory.set_error(burst, 2'b10, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd64, 2'b11, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd128, 2'b10, 4'd3, 1'b0, 1'b0);
+      resp_frame("SLVERR, DECERR, SLVERR", cfg, 3, 2'b11, 1, 0);
+      state.memory.set_error(burst + 32'd32, 2'b10, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(mesh_row_address(cfg.mesh_base, 1, 0, 1, 1), 2'b11, 4'd0, 1'b0, 1'b0);
+      resp_frame("SLVERR source beat, DECERR mesh beat", cfg, 2, 2'b11, 0, 0);
+    endtask
+
+    task test_resp_decerr_slverr();
+      psc_config_t cfg;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      state.memory.set_error(burst + 32'd32, 2'b11, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd96, 2'b10, 4'd0, 1'b0, 1'b0);
+      resp_frame("DECERR then SLVERR", cfg, 2, 2'b11, 0, 0);
+      state.memory.set_error(burst, 2'b11, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd64, 2'b01, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd128, 2'b10, 4'd0, 1'b1, 1'b0);
+      resp_frame("DECERR, EXOKAY, SLVERR", cfg, 3, 2'b11, 0, 1);
+    endtask
+
+    task test_resp_exokay_slverr();
+      psc_config_t cfg;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      state.memory.set_error(burst + 32'd32, 2'b01, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd96, 2'b10, 4'd0, 1'b0, 1'b0);
+      resp_frame("EXOKAY then SLVERR", cfg, 2, 2'b10, 0, 0);
+      state.memory.set_error(burst, 2'b01, 4'd0, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd64, 2'b00, 4'd2, 1'b0, 1'b0);
+      state.memory.set_error(burst + 32'd128, 2'b10, 4'd0, 1'b0, 1'b0);
+      resp_frame("EXOKAY, wrong rid, SLVERR", cfg, 3, 2'b10, 1, 0);
+      state.memory.set_error(burst + 32'd64, 2'b01, 4'd0, 1'b0, 1'b0);
+      resp_frame("EXOKAY alone", cfg, 1, 2'b01, 0, 0);
+    endtask
+
+    task test_resp_okay();
+      psc_config_t cfg;
+      bit [31:0] burst;
+      error_tile(cfg, burst);
+      resp_frame("clean", cfg, 0, 2'b00, 0, 0);
+      state.memory.set_error(burst + 32'd32, 2'b00, 4'd5, 1'b0, 1'b0);
+      resp_frame("wrong rid", cfg, 1, 2'b00, 1, 0);
+      state.memory.set_error(burst + 32'd64, 2'b00, 4'd0, 1'b1, 1'b0);
+      state.memory.set_error(burst + 32'(reg_src_stride(cfg)), 2'b00, 4'd1, 1'b0, 1'b0);
+      resp_frame("wrong rlast and rid", cfg, 2, 2'b00, 1, 1);
+
+      // RESP restarts at 0 at the frame start after a DECERR, and a stray beat leaves it there
+      state.memory.set_error(burst + 32'd32, 2'b11, 4'd0, 1'b0, 1'b0);
+      resp_frame("DECERR", cfg, 1, 2'b11, 0, 0);
+      resp_frame("clean after DECERR", cfg, 0, 2'b00, 0, 0);
+      stray_after_frame();
+      check_error("a stray beat after the clean frame", 1, 0, 0, 0, 1);
+    endtask
+
+    task test_id();
+      bit [31:0] data;
+      bit error_response;
+      reg_read(REG_ID, data);
+      $display("id: ID reads %08h, revision %02h", data, data[7:0]);
+      if (data != ID_VALUE)
+        fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
+      for (int a = 1; a < 4; a++)
+        reg_expect(REG_ID | 12'(a), '1, ID_VALUE, "ID at an address with bits 1:0 set");
+      apb_write(REG_ID, ID_VALUE ^ 32'h0000_00FF, error_response);
+      if (!error_response)
+        fail("write to ID without apb_pslverr");
+      reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
+
+      // the first read after presetn, and a read after rst_n
+      presetn_pulse(RESET_NS);
+      @(posedge vif.pclk);
+      apb_read(REG_ID, data, error_response);
+      if (error_response || data != ID_VALUE)
+        fail($sformatf("first read of ID after presetn: %08h, pslverr %0b", data, error_response));
+      rst_n_pulse(rst_n_ns);
+      wait_engine_out_of_reset();
+      reg_expect(REG_ID, '1, ID_VALUE, "ID after rst_n");
+    endtask
+
+    // every test of release 1.3.1's change in one run, ERROR_SEEN's reset value first
+    task test_metal();
+      test_error_seen_set();
+      test_error_seen_kept();
+      test_error_seen_clear();
+      test_error_seen_clear_in_error();
+      test_error_seen_same_read();
+      test_error_seen_rst_n();
+      test_error_seen_presetn();
+      test_resp_slverr_decerr();
+      test_resp_decerr_slverr();
+      test_resp_exokay_slverr();
+      test_resp_okay();
+      test_id();
+    endtask
+
     task run();
       // both resets from power-up
       vif.rst_n = 1'b0;
@@ -1903,18 +2370,31 @@ package psc_bench_pkg;
       wait_engine_out_of_reset();
 
       case (state.test_name)
-        "peak":       test_peak();
-        "workload":   test_workload();
-        "stall":      test_stall();
-        "axi":        test_axi();
-        "reset_clk":  test_reset_clk();
-        "reset_apb":  test_reset_apb();
-        "reset_both": test_reset_both();
-        "apb":        test_apb();
-        "eye":        test_eye();
-        "border":     test_border();
-        "error":      test_error();
-        default:      fail({"unknown test ", state.test_name});
+        "peak":                      test_peak();
+        "workload":                  test_workload();
+        "stall":                     test_stall();
+        "axi":                       test_axi();
+        "reset_clk":                 test_reset_clk();
+        "reset_apb":                 test_reset_apb();
+        "reset_both":                test_reset_both();
+        "apb":                       test_apb();
+        "eye":                       test_eye();
+        "border":                    test_border();
+        "error":                     test_error();
+        "error_seen_set":            test_error_seen_set();
+        "error_seen_kept":           test_error_seen_kept();
+        "error_seen_clear":          test_error_seen_clear();
+        "error_seen_clear_in_error": test_error_seen_clear_in_error();
+        "error_seen_same_read":      test_error_seen_same_read();
+        "error_seen_presetn":        test_error_seen_presetn();
+        "error_seen_rst_n":          test_error_seen_rst_n();
+        "resp_slverr_decerr":        test_resp_slverr_decerr();
+        "resp_decerr_slverr":        test_resp_decerr_slverr();
+        "resp_exokay_slverr":        test_resp_exokay_slverr();
+        "resp_okay":                 test_resp_okay();
+        "id":                        test_id();
+        "metal":                     test_metal();
+        default:                     fail({"unknown test ", state.test_name});
       endcase
 
       expect_quiet(200, "at the end of the test");
diff --git a/tb/psc_ref_pkg.sv b/tb/psc_ref_pkg.sv
index 54447f0..66eae6d 100644
--- a/tb/psc_ref_pkg.sv
+++ b/tb/psc_ref_pkg.sv
@@ -25,7 +25,7 @@ package psc_ref_pkg;
   localparam bit [11:0] REG_ERROR = 12'h024;
   localparam bit [11:0] REG_LATENCY0 = 12'h030;
 
-  localparam bit [31:0] ID_VALUE = 32'h5053_4302;
+  localparam bit [31:0] ID_VALUE = 32'h5053_4303;
 
   // STATUS fields
   localparam int STATUS_PENDING = 0;
@@ -34,6 +34,7 @@ package psc_ref_pkg;
   localparam int STATUS_CANCELLED = 3;
   localparam int STATUS_AXI_ERROR = 4;
   localparam int STATUS_OVERSIZE = 5;
+  localparam int STATUS_ERROR_SEEN = 6;
 
   // ERROR fields
   localparam int ERROR_RESP = 16;
@@ -417,7 +418,6 @@ package psc_ref_pkg;
     bit axi_error;
     int error_count;
     bit [1:0] error_resp;
-    bit [3:0] resp_choices;
     bit error_id;
     bit error_last;
     bit optional_frame;
@@ -437,7 +437,6 @@ package psc_ref_pkg;
       axi_error = 0;
       error_count = 0;
       error_resp = 2'b00;
-      resp_choices = 4'b0000;
       error_id = 0;
       error_last = 0;
       optional_frame = 0;
@@ -584,15 +583,11 @@ package psc_ref_pkg;
                       fx, fy);
     endfunction
 
-    // Beats of one burst arrive in order, but bursts may return in another order than the model lists them. The
-    // first response that is not OKAY in each burst is therefore a choice for ERROR.RESP, and error_resp is the one
-    // that comes first in the model's order.
+    // ERROR.RESP is the highest response of the frame, so the order in which bursts return does not change it
     function void add_burst(psc_frame f, bit [31:0] address, int beats);
       bit [31:0] a;
-      bit resp_seen;
       f.burst_address.push_back(address);
       f.burst_beats.push_back(beats);
-      resp_seen = 0;
       for (int j = 0; j < beats; j++) begin
         a = address + 32'(32 * j);
         a[4:0] = 5'd0;
@@ -604,12 +599,8 @@ package psc_ref_pkg;
             f.error_id = 1;
           if (memory.beat_bad_last[a])
             f.error_last = 1;
-          if (memory.beat_resp[a] != 2'b00 && !resp_seen) begin
-            resp_seen = 1;
-            if (f.resp_choices == 0)
-              f.error_resp = memory.beat_resp[a];
-            f.resp_choices[memory.beat_resp[a]] = 1'b1;
-          end
+          if (memory.beat_resp[a] > f.error_resp)
+            f.error_resp = memory.beat_resp[a];
         end
       end
     endfunction
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index 41d912d..b88a411 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -303,7 +303,8 @@ module psc_tb;
     void'($value$plusargs("test=%s", test_name));
     seed = 32'h0051_C0DE;
     void'($value$plusargs("seed=%d", seed));
-    watchdog_us = 200;
+    // the metal run holds every test of release 1.3.1 and takes up to 150 us
+    watchdog_us = test_name == "metal" ? 600 : 200;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
 
     bench_if.rst_n = 1'b0;
