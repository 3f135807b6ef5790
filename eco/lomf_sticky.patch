# ----------------------------------------------------------------------
# lomf_sticky.patch  Sticky LOMF alarm bit and its testbench run
# ----------------------------------------------------------------------

--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=spi",
       "+test=idle_bist",
       "+test=drift",
-      "+test=workload"
+      "+test=workload",
+      "+test=lomf_sticky"
     ]
   },
   "spec": "doc/specification.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -118,7 +118,7 @@
    * - ``alarm_lomf``
      - out
      - async
-     - loss of signaling multiframe on any tributary
+     - loss of signaling multiframe on any tributary, held until read
 
 Loss of signal is declared when no ingress byte has arrived for 256 core
 cycles, or no C1 indication for two frames (4860 bytes). It clears after
@@ -175,8 +175,8 @@
      - ``ALARM``
      - RO
      - ``0x0000``
-     - 0 LOS, 1 LOP, 2 AIS, 3 LOF, 4 LOMF (state); 5 egress realign,
-       6 ingress overflow (events, clear on read)
+     - 0 LOS, 1 LOP, 2 AIS, 3 LOF (state); 4 LOMF (held, clear on
+       read); 5 egress realign, 6 ingress overflow (events, clear on read)
    * - ``0x0011``
      - ``ALARM_EVENT``
      - RW1C
@@ -224,13 +224,17 @@
 The ``ALARM`` state bits are the OR over the paths and over the tributaries
 in use (84 in VT1.5 mode, 63 in TU-12 mode), and drive the alarm pins
 directly. Tributary status of a tributary that is not in use reads 0.
+``ALARM`` bit 4 is set while any tributary in use is in LOMF and holds
+until it is read. It drives ``alarm_lomf``, which holds with it.
 
 A field that clears on read is cleared by the read-complete strobe of a
 read of its register, not by the read request. A counter is reduced by the
 value that the read returned, so events counted between the capture of the
 read data and the strobe are kept. An event bit is cleared only if the read
 returned it as 1 and no new event has come since the capture, so an event
-is never lost between two reads.
+is never lost between two reads. The held LOMF bit is cleared only if the
+read returned it as 1 and LOMF is absent in the cycle of the strobe. A read
+that returned ``0xFFFF`` clears nothing.
 
 3. Requests that meet
 =====================
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -1747,8 +1747,13 @@
 that register a counter is reduced by the recorded value, so events
 counted since the capture remain. An event bit of ``ALARM`` is cleared
 only if it was returned as 1 and no event has come since the capture, and
-an event in the cycle of the strobe sets the bit. ``ALARM`` bit 4 is a
-state bit, and the read-complete strobe of ``ALARM`` is decoded beside it.
+an event in the cycle of the strobe sets the bit. ``ALARM`` bit 4 holds
+LOMF from ``alarm_state[4]``. It is set while any tributary in use is in
+LOMF, and is cleared at the read-complete strobe of ``ALARM`` when the
+recorded value has bit 4 set and the held read data has bit 7 clear.
+Bit 7 of ``ALARM`` reads 0, so a set bit 7 marks a read served as
+``16'hFFFF`` during ``mem_busy``. LOMF in the cycle of the strobe keeps the
+bit set.
 
 9. MBIST and initializer
 ========================
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -215,6 +215,10 @@
   logic [4:0] alarm_state;
   logic [4:0] alarm_prev;
   logic [4:0] alarm_rise;
+  logic       lomf_level;
+  logic       lomf_next;
+
+  assign lomf_level = |(trib_lomf & in_use);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -225,7 +229,7 @@
       alarm_state[1] <= (|path_lop) | (|(trib_lop & in_use));
       alarm_state[2] <= (|path_ais) | (|(trib_ais & in_use));
       alarm_state[3] <= |(trib_lof & in_use);
-      alarm_state[4] <= |(trib_lomf & in_use);
+      alarm_state[4] <= lomf_next;
       alarm_prev     <= alarm_state;
     end
   end
@@ -317,6 +321,15 @@
     end
   end
 
+  // LOMF held until read, and the alarm present in the strobe cycle wins.
+  // A read served while the memories are busy returns 0xFFFF and clears
+  // nothing. Bit 7 of ALARM reads 0, so a set bit 7 in the held read data
+  // marks such a read.
+  logic lomf_clear;
+
+  assign lomf_clear = done_alarm & returned[4] & ~host_rdata[7];
+  assign lomf_next  = lomf_level | (alarm_state[4] & ~lomf_clear);
+
   // ALARM event bits 5 and 6
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/tb/mayfly_tb.sv
+++ b/tb/mayfly_tb.sv
@@ -1361,6 +1361,11 @@
   int spi_since_reset = 0;
   int spi_busy_reads = 0;
 
+  // A transfer stops its clock after spi_hold_after edges, with spi_cs_n
+  // low, until spi_resume is set
+  int spi_hold_after = -1;
+  bit spi_resume     = 1'b0;
+
   // Clock 'bits' bits, or stop after 'stop_after' clocks (an aborted
   // transfer). MISO is sampled at each rising edge.
   task automatic spi_transfer(input int bits, input logic [47:0] mosi_bits, output logic [47:0] miso_bits,
@@ -1373,6 +1378,7 @@
     #(half);
     for (int i = 0; i < bits; i++) begin
       if (stop_after >= 0 && i == stop_after) break;
+      if (i == spi_hold_after) wait (spi_resume);
       miso_bits[bits - 1 - i] = spi_miso;
       spi_sclk = 1'b1;
       #(half);
@@ -2359,6 +2365,7 @@
   // signaling. The stored framer state is not converted, so the framers
   // may search again, which takes at most three frames.
   task automatic switch_to_plain_e1();
+    logic [15:0] data;
     stop_checks();
     write_control(16'h0001);
     gen_crc4 = 1'b0;
@@ -2378,7 +2385,13 @@
       sweep_expect[t] = 16'h0000;
     end
     sweep_status("TRIB_STATUS with plain E1 framing");
-    require(!alarm_lof && !alarm_lomf, "alarm pins with plain E1 framing");
+    require(!alarm_lof, "alarm_lof with plain E1 framing");
+
+    // LOMF of the start is held until ALARM is read
+    require(alarm_lomf, "alarm_lomf not held with plain E1 framing before ALARM is read");
+    spi_read(REG_ALARM, data);
+    require(data[ALARM_LOMF], $sformatf("ALARM without the LOMF of the start (%04h)", data));
+    require(!alarm_lomf, "alarm_lomf high with plain E1 framing after ALARM was read");
     wait_windows(1);
   endtask
 
@@ -2962,6 +2975,163 @@
   endfunction
 
   // --------------------------------------------------------------------
+  // lomf_sticky: summary LOMF held until read (DR-11)
+  // --------------------------------------------------------------------
+
+  // alarm_lomf must not fall while this is set
+  bit lomf_pin_held = 1'b0;
+
+  always @(negedge alarm_lomf)
+    if (lomf_pin_held) fail("alarm_lomf fell while LOMF was present or not yet read");
+
+  task automatic expect_lomf(input bit level, input string what);
+    logic [15:0] data;
+    spi_read(REG_ALARM, data);
+    if (data === BUSY_READ || data[ALARM_LOMF] !== level)
+      fail($sformatf("%s: ALARM %04h, LOMF %0b expected", what, data, level));
+  endtask
+
+  task automatic count_lomf(output int count);
+    logic [15:0] data;
+    count = 0;
+    for (int t = 0; t < tributaries(ctl_tu12); t++) begin
+      spi_read(REG_TRIB_STATUS + 15'(t), data);
+      if (data[TRIB_LOMF]) count++;
+    end
+  endtask
+
+  task automatic wait_lomf_clear(input int max_frames, input string what);
+    int count;
+    int start;
+    start = gen_frame;
+    forever begin
+      count_lomf(count);
+      if (count == 0) break;
+      if (gen_frame - start > max_frames) begin
+        fail($sformatf("%s: %0d tributaries in LOMF after %0d frames", what, count, max_frames));
+        break;
+      end
+      wait_frames(1);
+    end
+    $display("[%0t] %s: no tributary in LOMF after %0d frames", $time, what, gen_frame - start);
+  endtask
+
+  task automatic run_lomf_sticky();
+    logic [15:0] data;
+    logic [47:0] miso;
+    int          count;
+    int          start;
+    random_pointers(1'b1, 161);
+    random_signaling(162);
+    gen_crc4 = 1'b1;
+    gen_cas  = 1'b1;
+    setup_generator(1'b1, 163);
+
+    // Signaling 0000 on every channel makes each time slot 16 a multiframe
+    // alignment signal, so a tributary leaves LOMF in the first frame after
+    // its pointer is found
+    for (int c = 0; c < CHANNELS; c++) channel_abcd[c] = 4'h0;
+    power_on(16'h000D);
+
+    // Every tributary searches its pointer, so LOMF is present in the
+    // strobe cycle of each read and wins over the clear
+    spi_read(REG_TRIB_STATUS, data);
+    require(data[TRIB_LOMF], $sformatf("tributary 0 not in LOMF while its pointer is searched (%04h)", data));
+    lomf_pin_held = 1'b1;
+    expect_lomf(1'b1, "first read with every tributary in LOMF");
+    require(alarm_lomf, "alarm_lomf low after a read with every tributary in LOMF");
+    expect_lomf(1'b1, "second read with every tributary in LOMF");
+    spi_read(REG_TRIB_STATUS, data);
+    require(data[TRIB_LOMF], $sformatf("tributary 0 left LOMF during the reads (%04h)", data));
+
+    // Held after every tributary has found its multiframe
+    wait_lomf_clear(24, "CAS multiframes found");
+    require(alarm_lomf, "alarm_lomf not held after the LOMF ended");
+
+    // Reads aborted after the dummy clocks, one of them after bit 4 was
+    // shifted out, and full reads of other registers clear nothing
+    spi_transfer(40, {1'b1, REG_ALARM, 8'h00, 16'h0000}, miso, 30);
+    require(alarm_lomf, "alarm_lomf cleared by a read aborted after 30 clocks");
+    spi_transfer(40, {1'b1, REG_ALARM, 8'h00, 16'h0000}, miso, 39);
+    require(miso[ALARM_LOMF] === 1'b1, $sformatf("read aborted after 39 clocks shifted out %012h", miso));
+    require(alarm_lomf, "alarm_lomf cleared by a read aborted after 39 clocks");
+    spi_read(REG_ALARM_EVENT, data);
+    spi_expect(REG_ID, ID_VALUE, "ID with LOMF held");
+    require(alarm_lomf, "alarm_lomf cleared by reads of other registers");
+
+    // The full read returns it and clears it
+    lomf_pin_held = 1'b0;
+    expect_lomf(1'b1, "full read after the aborted reads");
+    require(!alarm_lomf, "alarm_lomf high after ALARM returned the LOMF that had ended");
+    expect_lomf(1'b0, "read after the LOMF was read");
+
+    // A LOMF that starts after the capture of a read returning 0 stays for
+    // the next read. The read stops after its dummy clocks while a path
+    // AIS comes and goes and the multiframes are found again, four frames
+    // before the read goes on.
+    for (int f = 2; f < 8; f++) schedule_path(0, gen_frame + f, EVENT_AIS, 0);
+    start          = gen_frame;
+    spi_hold_after = 24;
+    spi_resume     = 1'b0;
+    fork
+      spi_read(REG_ALARM, data);
+      begin
+        wait (alarm_lomf || gen_frame > start + 12);
+        require(alarm_lomf, "alarm_lomf not set by a path AIS");
+        lomf_pin_held = 1'b1;
+        wait (!alarm_ais && gen_frame >= start + 8);
+        start_pointers();
+        while (gen_frame < gen_ndf_until + 4) wait_frames(1);
+        $display("[%0t] read of ALARM held from frame %0d to %0d", $time, start, gen_frame);
+        spi_resume = 1'b1;
+      end
+    join
+    spi_hold_after = -1;
+    require(data !== BUSY_READ && !data[ALARM_LOMF] && !data[ALARM_AIS],
+            $sformatf("read held over the path AIS returned %04h, captured before it", data));
+    require(alarm_lomf, "alarm_lomf cleared by a read that returned LOMF as 0");
+    count_lomf(count);
+    require(count == 0, $sformatf("%0d tributaries still in LOMF when the held read ended", count));
+    lomf_pin_held = 1'b0;
+    expect_lomf(1'b1, "read after the read held over the path AIS");
+    require(!alarm_lomf, "alarm_lomf high after ALARM returned the LOMF of the path AIS");
+    expect_lomf(1'b0, "read after the LOMF of the path AIS was read");
+
+    // CAS off, so that LOMF stays absent through MBIST. CAS on for a few
+    // microseconds is a LOMF of that length.
+    write_control(16'h0005);
+    wait_frames(1);
+    expect_lomf(1'b0, "read with CAS off");
+    write_control(16'h000D);
+    write_control(16'h0005);
+    wait_frames(1);
+    count_lomf(count);
+    require(count == 0, $sformatf("%0d tributaries in LOMF with CAS off", count));
+    require(alarm_lomf, "alarm_lomf not held after CAS was on for a few microseconds");
+
+    // A read served during MBIST returns 0xFFFF and clears nothing
+    lomf_pin_held = 1'b1;
+    bist_start    = 1'b1;
+    #(500.0);
+    bist_start    = 1'b0;
+    #(2000.0);
+    spi_read(REG_ALARM, data);
+    require(data === BUSY_READ, $sformatf("ALARM read during MBIST returned %04h", data));
+    require(alarm_lomf, "alarm_lomf cleared by a read during MBIST");
+    fork
+      @(posedge bist_done);
+      #(1.0e6);
+    join_any
+    disable fork;
+    require(bist_done === 1'b1, "bist_done never rose");
+    wait_ready(50);
+    lomf_pin_held = 1'b0;
+    expect_lomf(1'b1, "first read after MBIST");
+    require(!alarm_lomf, "alarm_lomf high after ALARM was read after MBIST");
+    expect_lomf(1'b0, "second read after MBIST");
+  endtask
+
+  // --------------------------------------------------------------------
   // workload
   // --------------------------------------------------------------------
 
@@ -3010,6 +3180,7 @@
       "idle_bist":     run_idle_bist();
       "drift":         run_drift();
       "workload":      run_workload();
+      "lomf_sticky":   run_lomf_sticky();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     print_counts();
