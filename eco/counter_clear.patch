Release 1.2 counter clear, applied to a copy of release 1.1 under build/oviedo_dss_eco/src

--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -219,25 +219,30 @@
   end
 
   // Counters
-  // Each counter is clocked only in a cycle in which it counts, and in reset.
+  // Each counter is clocked only in a cycle in which it counts or is cleared,
+  // and in reset. A write to a counter's address clears it, and the clear wins
+  // over a count in the same cycle.
   localparam int COUNTERS = 6;
 
   logic [COUNTERS-1:0]       count_pulse;
+  logic [COUNTERS-1:0]       clear_pulse;
   logic [COUNTERS-1:0]       counter_clk;
   logic [COUNTERS-1:0][31:0] counter;
 
   assign count_pulse = {cnt_seed, cnt_candidate, cnt_format, cnt_drop, cnt_hit, cnt_event};
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
+    assign clear_pulse[i] = write_strobe & (req_addr == ADDR_CNT_EVENTS + 16'(4 * i));
+
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (count_pulse[i] | !rst_n),
+      .enable      (count_pulse[i] | clear_pulse[i] | !rst_n),
       .test_enable (scan_en),
       .gclk        (counter_clk[i])
     );
 
     always_ff @(posedge counter_clk[i]) begin
-      if (!rst_n) begin
+      if (!rst_n | clear_pulse[i]) begin
         counter[i] <= '0;
       end else begin
         counter[i] <= counter[i] + 32'd1;
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -407,8 +407,8 @@
 
 The slave answers ERROR for: a size other than a word, an unaligned
 address, an address outside the map, a memory access while ``STATUS.IDLE``
-is 0, and every transfer while the core domain is in reset. Writes to a
-read-only register are ignored and answered OKAY.
+is 0, and every transfer while the core domain is in reset. Writes to
+``STATUS`` are ignored and answered OKAY.
 
 Registers
 ~~~~~~~~~
@@ -469,32 +469,32 @@
      - [3:0] ``EXTRAP_SHIFT``, [11:8] ``BIN_SHIFT``
    * - 0x040
      - ``CNT_EVENTS``
-     - RO
+     - RW, write clears
      - 0
      - Headers accepted
    * - 0x044
      - ``CNT_HITS``
-     - RO
+     - RW, write clears
      - 0
      - Hits stored
    * - 0x048
      - ``CNT_DROPS``
-     - RO
+     - RW, write clears
      - 0
      - Hits dropped at a full station
    * - 0x04C
      - ``CNT_FORMAT``
-     - RO
+     - RW, write clears
      - 0
      - Beats dropped as format errors
    * - 0x050
      - ``CNT_CANDIDATES``
-     - RO
+     - RW, write clears
      - 0
      - Candidates issued to the pipeline
    * - 0x054
      - ``CNT_SEEDS``
-     - RO
+     - RW, write clears
      - 0
      - Seed words sent (trailers not counted)
    * - 0x1000 to 0x17FC
@@ -511,7 +511,7 @@
        bits [32 l + 31 : 32 l] of the 64-bit entry
 
 Bits outside the fields read as 0.
-Counters are 32 bits, wrap, and are cleared only by the core reset. Register
+Counters are 32 bits, wrap, and are cleared by the core reset. Register
 writes take effect at once. The memories keep their content through both
 resets. Their content after power-up is undefined.
 
@@ -520,6 +520,14 @@
 beat, in ``CNT_CANDIDATES`` from the cycle after the candidate's stamp, and in
 ``CNT_SEEDS`` from the cycle after the word is on the port.
 
+Release 1.2 adds the counter clear. A write to a counter's address clears
+that counter, whatever the data, and ends with OKAY. No other register or
+counter changes. The clear acts in the core cycle in which the core takes the
+write, which lies between the address phase and the answer and is the cycle
+in which a write to a read-write register takes effect. The counter reads 0
+from the next core cycle on. A count in that same cycle is lost, because the
+clear wins. In release 1.1 a counter write is ignored.
+
 ``STATUS.IDLE`` is 1 when ``ENABLE`` is 0, the ingest is waiting for a
 header, both bank sets are free, no weight copy is pending and no candidate or
 trailer is in the enumerator or the pipeline. ``INGEST_BUSY`` is 1 in an
@@ -601,6 +609,10 @@
      - AHB read, counting
      - A read returns the value of one core cycle between the request and the
        answer.
+   * - Counters (release 1.2)
+     - AHB write, counting
+     - The clear wins. A counter cleared in the cycle in which it counts
+       reads 0 in the next cycle, and a count in the next cycle makes it 1.
 
 Resets
 ------
--- a/model/oviedo_model.py
+++ b/model/oviedo_model.py
@@ -381,7 +381,10 @@
         if address == STATUS:
             return OKAY, 0 if write else self.status()
         if address in COUNTERS:
-            return OKAY, 0 if write else self.counters[COUNTERS[address]]
+            if write:
+                self.counters[COUNTERS[address]] = 0
+                return OKAY, 0
+            return OKAY, self.counters[COUNTERS[address]]
         if WEIGHT_BASE <= address < WEIGHT_BASE + 0x800:
             if not self.idle():
                 return ERROR, 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -715,7 +715,7 @@
             run.read(address)
     run.write(CTRL, 0)
 
-    # Read-only registers ignore writes
+    # STATUS ignores writes, and the counters are cleared while still at zero
     for address in (STATUS, CNT_EVENTS, CNT_HITS, CNT_DROPS, CNT_FORMAT, CNT_CANDIDATES, CNT_SEEDS):
         run.write(address, 0xFFFF_FFFF, expect=OKAY)
         run.read(address)
@@ -824,6 +824,67 @@
     run.finish()
 
 
+def run_counter_clear():
+    run = Run("counter_clear", 10)
+    setup(run, sets=range(8), table=range(256), win01=window(-20, 30), win12=window(-20, 30), thresh=0x00,
+          extrap=0x0A02)
+    tag = 0
+
+    def full_station(wset):
+        # Two hits past a full station 0 are dropped. A pause follows each, so
+        # that a drop is counted once for each beat.
+        nonlocal tag
+        run.add_beat(header(wset, tag))
+        tag = (tag + 1) % 128
+        beats = [(0, x, x % 16) for x in range(0, 256 * 4, 4)]
+        beats += [(0, 1030, 1), (0, 1031, 2), (1, 1032, 3), (1, 1040, 4), (2, 1034, 5), (2, 1045, 6)]
+        for n, (station, x, width) in enumerate(beats):
+            idle = 4 if n in (257, 258) else 0
+            run.add_beat(hit(x, 4 * station + n % 4, width), n == len(beats) - 1, idle)
+
+    def traffic_to_idle():
+        run.send()
+        run.start()
+        run.wait_words()
+        run.write(CTRL, 0)
+        run.op(OP_WAIT_STATUS, 0, STATUS, 0x01, 0x1F, 200)
+        assert run.slice.idle()
+        run.read(STATUS)
+
+    # Every counter above zero
+    run.add_beat(hit(100, 13), True)
+    tag = traffic(run, 6, tag, sizes=(2, 6))
+    full_station(1)
+    run.add_beat(header(2, tag))
+    run.add_beat(hit(2000, 1, 3))
+    run.add_beat(hit(2002, 14))
+    run.add_beat(hit(2003, 15))
+    run.add_beat(hit(2004, 5, 2))
+    run.add_beat(hit(2006, 9, 1), True)
+    tag += 1
+    traffic_to_idle()
+    assert all(run.slice.counters.values()), run.slice.counters
+    run.check_counters()
+
+    # One counter at a time, with data that must be ignored
+    for address in (CNT_EVENTS, CNT_HITS, CNT_DROPS, CNT_FORMAT, CNT_CANDIDATES, CNT_SEEDS):
+        run.write(address, run.random.getrandbits(32) | 1)
+        run.check_counters()
+    run.write(CNT_HITS, 0xFFFF_FFFF)
+    run.read(CNT_HITS)
+    for address in SETTINGS + (CTRL,):
+        run.read(address)
+
+    # Counting resumes from zero
+    run.write(CTRL, 1)
+    tag = traffic(run, 4, tag, sizes=(1, 5))
+    full_station(3)
+    run.add_beat(hit(300, 12), True)
+    traffic_to_idle()
+    run.check_counters()
+    run.finish()
+
+
 if __name__ == "__main__":
     for old in CASES.glob("*.hex"):
         old.unlink()
@@ -836,3 +897,4 @@
     run_fabric_reset()
     run_ahb_rules()
     run_disable()
+    run_counter_clear()
--- a/tb/oviedo_dss_tb.sv
+++ b/tb/oviedo_dss_tb.sv
@@ -117,6 +117,7 @@
 
   // Vectors
   string test = "workload";
+  string cases = "tests/cases";
   bit trace = 1'b0;
 
   logic [47:0]  beats  [BEAT_MAX];
@@ -660,10 +661,11 @@
     transfer_t access;
 
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     trace = $test$plusargs("trace");
-    $readmemh($sformatf("tests/cases/%s_beats.hex", test), beats);
-    $readmemh($sformatf("tests/cases/%s_words.hex", test), words);
-    $readmemh($sformatf("tests/cases/%s_script.hex", test), script);
+    $readmemh($sformatf("%s/%s_beats.hex", cases, test), beats);
+    $readmemh($sformatf("%s/%s_words.hex", cases, test), words);
+    $readmemh($sformatf("%s/%s_script.hex", cases, test), script);
     word_total = -1;
     for (int step = 0; step < SCRIPT_MAX; step++) begin
       if (script[step][159:152] == 8'(OP_END)) begin
@@ -672,7 +674,7 @@
       end
     end
     if (word_total < 0) begin
-      $display("ERROR: no vectors for test %s in tests/cases", test);
+      $display("ERROR: no vectors for test %s in %s", test, cases);
       $display("BENCH FAIL");
       $finish;
     end
