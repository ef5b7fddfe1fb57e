--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=core_reset,handshake_reset",
       "+test=fabric_reset",
       "+test=resets",
-      "+test=illegal_config,restart",
+      "+test=illegal_config,read_only,restart",
       "+test=limits,run_end",
       "+test=enable,first_word",
       "+test=boundaries",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,8 +4,9 @@
 ``abacus_lbm_tb`` drives one ``abacus_lbm`` through its ports only. It plays the
 AHB-Lite master, the read-stream source and the write-stream sink, and it
 compares every output beat with the reference model
-(``model/lbm_reference_pkg.sv``). The cascade depth N is read from the DEPTH
-register, so the same bench serves every accepted depth.
+(``model/lbm_reference_pkg.sv``). The cascade depth N is read from DEPTH[3:0],
+so the same bench serves every accepted depth. DEPTH[7:4] holds the revision,
+which must read 1.
 
 Running the bench
 -----------------
@@ -87,8 +88,11 @@
                            HTRANS[1] and HREADY, never at an edge that samples
                            the reset
 Registers                  read back against a shadow copy after every refused
-                           write; reset values after each fabric reset, also in
-                           transfers sampled at R
+                           write and after word writes to STATUS, DEPTH or
+                           PROGRESS, each of which must take one wait state and
+                           OKAY and change nothing; reset values after each
+                           fabric reset, also in transfers sampled at R;
+                           DEPTH reads N with REVISION 1 in bits 7:4
 STATUS                     BUSY reads 1 and DONE 0 in the read right behind
                            the ENABLE write; 0x1 in a read decided at R+2 or
                            R+3, READY with BUSY from R+4 until the first word
@@ -98,9 +102,10 @@
                            value, DONE included, at the end of each run
 PROGRESS                   0 in the second read behind the ENABLE write; the
                            strips written at the end of each run, 0 after a
-                           core reset, unchanged by a fabric reset; reads
-                           accepted and writes refused at 0x28
-Run progress               in watched runs, every read from B+2 on: BUSY and
+                           core reset, unchanged by a fabric reset or by a
+                           write to 0x28
+Run progress               in watched runs, every read from B+2 on, also
+                           among writes to the read-only registers: BUSY and
                            DONE never both 0 after a normal end and never
                            both 1, DONE only once every strip is written and
                            never in a run that ends early, PROGRESS never
@@ -228,8 +233,36 @@
                      through each. Core resets while strips are counted, fabric
                      resets in a run in 12 phase slices with reads from R, and
                      both resets at their minimum length with reads from R.
+read_only            Word writes of 0xFFFFFFFF, 0, 0xA5A5A5A5 and 0x5A5A5A5A to
+                     STATUS, DEPTH and PROGRESS while the engine is idle, and
+                     writes of a byte and a halfword to STATUS and of a word to
+                     0x2C, which are still refused, each followed by reads of
+                     every register. Then a run of six strips at W = 2N+1 and
+                     one of three strips at W = 128, each watched from the
+                     transfer right behind the ENABLE write, while the start is
+                     pending, until the engine is idle, with such writes among
+                     the reads (pattern below), and the idle writes again after
+                     each run.
 ===================  ============================================================  ============
 
+Writes to the read-only registers
+---------------------------------
+
+A word write to STATUS (0x04), DEPTH (0x24) or PROGRESS (0x28) is taken with
+one wait state and OKAY and has no effect, because bus masters treat ERROR as a
+fault and drivers write register blocks back whole. A transfer of another size
+and every transfer to an unmapped offset still get the two-cycle ERROR.
+
+In the watched runs of ``read_only`` every group of 16 transfers holds five such
+word writes, one refused write of a byte or halfword to STATUS, one refused word
+write to 0x2C and nine reads. PROGRESS is read every fourth transfer, at most
+23 ns apart, which is less than half of a strip at W = 2N+1 with three rows, so
+no read can skip a count. CONTROL, OMEGA to STRIPS and DEPTH are read three in
+each group, so each of them once in 48 transfers, and all of them after the run.
+BUSY, DONE and PROGRESS change by themselves while the engine runs, so they are
+judged by the run-progress rules above and not against the values they had
+before a write.
+
 Where the specification leaves room
 -----------------------------------
 
@@ -367,33 +400,39 @@
                                           flag counts only for a fluid centre.
 ========================================  =====================================
 
-The top's sign-off mutates one instance at a time and runs every run. Its
-mutants check left six survivors before the inlet rounding runs were added
-(27 of 30 mutants and 17 of 20 in control logic caught). On the RTL of commit
-``25f02cb`` with this bench the same draw catches 28 of 30 and 17 of 20: the
-workload run now catches bit 12 of the W equilibrium product stuck at 0 in
-tile 1. The other five survivors are of this kind.
+The top's sign-off mutates one instance at a time and runs every run. In
+release 1.4 its draw caught 28 of 30 mutants and 17 of 20 in control logic. The
+five survivors (numbers 15, 26, 96, 97 and 108 of its list) are of this kind, so
+no test is added for them. Each of them was also simulated beside the unmutated
+RTL with the same inputs, through every run of this bench and through runs with
+random widths, gaps, stalls and core resets of one to 20 cycles. No output of
+the top differed in any cycle, although the mutated register or macro word did.
 
 ========================================  =====================================
 Mutant                                    Why the top's ports cannot show it
 ========================================  =====================================
 ``rows_last`` loaded in every state but   The value then differs from the
 ``RUN_COPY``, in                          second copy cycle to the check cycle,
-``rtl/run_control.sv``                    and the feeder's registered copy one
+``rtl/run_control.sv`` (26)               and the feeder's registered copy one
                                           cycle later, up to the first cycle
-                                          of the run. Nothing reads it then.
-                                          The feeder issues and accepts nothing
-                                          while idle, resets its counters at
-                                          ``run_start`` and accepts its first
-                                          beat two cycles after it. A start
-                                          that is cancelled or refused runs no
-                                          strip, and the next copy loads the
-                                          value again.
+                                          of the run. Nothing reads either
+                                          then. The feeder issues and accepts
+                                          nothing while idle, resets its
+                                          counters at ``run_start`` and
+                                          accepts its first beat two cycles
+                                          after it. The writer, the other
+                                          reader, counts rows only on the
+                                          write stream, which is idle from
+                                          before the copy. A start that is
+                                          cancelled or refused runs no strip,
+                                          and the mutant loads the same copy
+                                          in the next idle cycle, as it does
+                                          during a core reset.
 Row-buffer write enable stuck at 1, at    The write address and data are
-one macro of tile 0                       registers loaded together at each
-(``rtl/row_buffer_ram.sv``) and at all    write request and held until the
-three of tile 7                           next, so the extra writes put back
-(``rtl/tile_row_delay.sv``)               the word just written. Only between
+macro 2 of tile 0                         registers loaded together at each
+(``rtl/row_buffer_ram.sv``, 15) and at    write request and held until the
+all three of tile 7                       next, so the extra writes put back
+(``rtl/tile_row_delay.sv``, 96)           the word just written. Only between
                                           a core reset and the first write
                                           after it do they write something
                                           new, the held data into word 0.
@@ -404,7 +443,7 @@
                                           row is written back are halo, and
                                           word 0 is written in that first row.
 Reset of ``input_valid`` lost in tile 4   In the first reset cycle the flop can
-(``rtl/tile_input_register.sv``)          take tile 3's last valid bit, which
+(``rtl/tile_input_register.sv``, 97)      take tile 3's last valid bit, which
                                           tile 3's own reset clears at that
                                           edge, so it is 0 again from the
                                           second reset cycle. Its one high
@@ -412,16 +451,29 @@
                                           which is read only together with
                                           ``align_valid``, and that flop keeps
                                           its reset. A core reset lasts at
-                                          least 16 cycles.
+                                          least 16 cycles. Even a reset that
+                                          reaches the tiles for one cycle
+                                          alone (``core_rst_n`` low across a
+                                          single edge) only shifts one more
+                                          flush column into tile 4's window
+                                          ahead of the reset columns, and the
+                                          writer drops flush sites.
 ``east_mark`` loaded in every cycle in    Between shifts the inputs of
 tile 6 (``rtl/tile_window.sv``, the       ``east_mark`` hold still, except
 condition ``shift`` of its load stuck     after a first-column site, where the
-at 1)                                     row marks have moved on. Only the
-                                          marks of column 0 can then be wrong,
-                                          and the one-site reach of each later
+at 1, 108)                                row marks have moved on. A cycle
+                                          without a shift then gives column 0
+                                          of the centre row the marks of the
+                                          arriving row. That changes column
+                                          0's own result, and the halo tag and
+                                          wall reflection of its second-row
+                                          word, which column 1 pulls from.
+                                          The one-site reach of each later
                                           step carries the effect to columns 0
-                                          to 2 of tile 7's output. The writer
-                                          drops the first N columns of a row.
+                                          to 2 of tile 7's output, and tile 7
+                                          takes each row's marks from its last
+                                          site. The writer drops the first N
+                                          columns of a row.
 ========================================  =====================================
 
 Collide tile testbench
--- a/tb/lbm_bench_pkg.sv
+++ b/tb/lbm_bench_pkg.sv
@@ -18,6 +18,9 @@
   // PROGRESS follows the core, so it is judged apart from the shadow copy
   localparam int REGISTERS = 10;
 
+  // DEPTH holds the revision above the cascade depth
+  localparam int REVISION = 1;
+
   // STATUS fields
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_CONFIG_ERROR = 1;
@@ -58,7 +61,7 @@
       REG_RHO_IN, REG_UX_IN, REG_UY_IN: return 32'h0000_FFFF;
       REG_WIDTH: return 32'h0000_00FF;
       REG_ROWS, REG_STRIPS: return 32'h0000_FFFF;
-      REG_DEPTH: return 32'h0000_000F;
+      REG_DEPTH: return 32'h0000_00FF;
       REG_PROGRESS: return 32'h0000_FFFF;
       default: return 32'h0;
     endcase
@@ -70,7 +73,7 @@
       REG_OMEGA: return 32'h800;
       REG_WIDTH: return 32'd128;
       REG_ROWS, REG_STRIPS: return 32'd1;
-      REG_DEPTH: return 32'(depth);
+      REG_DEPTH: return 32'(REVISION) << 4 | 32'(depth);
       default: return 32'h0;
     endcase
   endfunction
--- a/tb/abacus_lbm_tb.sv
+++ b/tb/abacus_lbm_tb.sv
@@ -237,6 +237,7 @@
   bit watch_done_seen;
   bit watch_idle_seen;
   int watch_reads;
+  int watch_transfers;
 
   ahb_op_t ahb_ops[$];
   int ahb_requests;
@@ -357,6 +358,7 @@
     if (name == "first_word") return 2203;
     if (name == "restart") return 1709;
     if (name == "handshake_reset") return 743;
+    if (name == "read_only") return 1187;
     return 0;
   endfunction
 
@@ -1027,6 +1029,12 @@
     end
   end
 
+  // CONTROL, OMEGA to STRIPS and DEPTH as the bench expects them to read
+  function automatic logic [31:0] register_expected(logic [7:0] address);
+    if (address == REG_DEPTH) return register_reset(REG_DEPTH, depth);
+    return shadow[address / 4];
+  endfunction
+
   task automatic check_registers_now(string when);
     logic [31:0] value;
     ahb_ops.delete();
@@ -1034,7 +1042,7 @@
       if (i != REG_STATUS / 4) ahb_add_read(8'(4 * i), EXPECT_OKAY);
     ahb_execute();
     foreach (ahb_ops[i]) begin
-      value = ahb_ops[i].address == REG_DEPTH ? 32'(depth) : shadow[ahb_ops[i].address / 4];
+      value = register_expected(ahb_ops[i].address);
       if (ahb_ops[i].rdata !== value)
         fail($sformatf("%s: %s reads %h, expected %h", when, register_name(ahb_ops[i].address),
                        ahb_ops[i].rdata, value));
@@ -1192,10 +1200,58 @@
     endcase
   endfunction
 
+  // Data that would set every field of a register, and patterns across them
+  function automatic logic [31:0] read_only_data(int index);
+    case (index % 4)
+      0: return 32'hFFFF_FFFF;
+      1: return 32'h0000_0000;
+      2: return 32'hA5A5_A5A5;
+      default: return 32'h5A5A_5A5A;
+    endcase
+  endfunction
+
+  function automatic logic [7:0] read_only_address(int index);
+    case (index % 3)
+      0: return REG_STATUS;
+      1: return REG_DEPTH;
+      default: return REG_PROGRESS;
+    endcase
+  endfunction
+
+  // CONTROL, OMEGA to STRIPS and DEPTH in turn
+  function automatic logic [7:0] config_address(int index);
+    if (index % 9 == 0) return REG_CONTROL;
+    return 8'(4 * (index % 9 + 1));
+  endfunction
+
+  // Add transfer index of pattern 4: word writes to STATUS, DEPTH and PROGRESS,
+  // refused writes of a byte or halfword to STATUS and of a word to 0x2C, and
+  // reads. PROGRESS is read every fourth transfer, and CONTROL, OMEGA to STRIPS
+  // and DEPTH three in each 16, so each of them every 48 transfers.
+  task automatic watch_add_write_pattern(int index);
+    int round;
+    round = index / 16;
+    case (index % 16)
+      0: ahb_add_write(REG_STATUS, read_only_data(round), EXPECT_OKAY);
+      2: ahb_add_write(REG_PROGRESS, read_only_data(round + 1), EXPECT_OKAY);
+      4: ahb_add_write(REG_DEPTH, read_only_data(round + 2), EXPECT_OKAY);
+      8: ahb_add(1, REG_STATUS, TRANS_NONSEQ, 1, 3'(round % 2), 32'hFFFF_FFFF, EXPECT_ERROR);
+      10: ahb_add(1, 8'h2C, TRANS_NONSEQ, 1, SIZE_WORD, 32'hFFFF_FFFF, EXPECT_ERROR);
+      12: ahb_add_write(read_only_address(round), read_only_data(round + 3), EXPECT_OKAY);
+      14: ahb_add_write(read_only_address(round + 1), read_only_data(round + 3), EXPECT_OKAY);
+      3, 11: ahb_add_read(REG_STATUS, EXPECT_OKAY);
+      6: ahb_add_read(config_address(3 * round), EXPECT_OKAY);
+      7: ahb_add_read(config_address(3 * round + 1), EXPECT_OKAY);
+      15: ahb_add_read(config_address(3 * round + 2), EXPECT_OKAY);
+      default: ahb_add_read(REG_PROGRESS, EXPECT_OKAY);
+    endcase
+  endtask
+
   // Set ENABLE and read back to back from B+2 (B+3 with skip) until tail reads
   // after BUSY has read 0: STATUS alone (pattern 0), STATUS and PROGRESS in
-  // turn (1 and 2) or PROGRESS three times in four (3). base is the count of
-  // strips written before the run, by a run that is still stopping.
+  // turn (1 and 2), PROGRESS three times in four (3), or reads among writes to
+  // the read-only registers (4). base is the count of strips written before
+  // the run, by a run that is still stopping.
   task automatic watch_run(int pattern, bit skip, bit normal, int strips, int base, int tail);
     watch_pattern = pattern;
     watch_skip = skip;
@@ -1225,6 +1281,7 @@
     watch_done_seen = 0;
     watch_idle_seen = 0;
     watch_reads = 0;
+    watch_transfers = 0;
     after_idle = 0;
     start = fabric_cycle;
     limit = run_timeout(sink_stall_percent) * 2;
@@ -1236,7 +1293,11 @@
         ahb_add_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
         if (skip) ahb_add(0, REG_CONTROL, TRANS_NONSEQ, 0, SIZE_WORD, 32'h0, EXPECT_OKAY);
       end
-      for (int i = 0; i < 16; i++) ahb_add_read(watch_address(pattern, watch_reads + i), EXPECT_OKAY);
+      for (int i = 0; i < 16; i++) begin
+        if (pattern == 4) watch_add_write_pattern(watch_transfers);
+        else ahb_add_read(watch_address(pattern, watch_reads + i), EXPECT_OKAY);
+        watch_transfers++;
+      end
       ahb_execute(!first);
       if (first) begin
         shadow[0] = 32'h1;
@@ -1246,6 +1307,9 @@
       end
       first = 0;
       foreach (ahb_ops[i]) begin
+        if (ahb_ops[i].write && ahb_ops[i].expect_response == EXPECT_OKAY && ahb_ops[i].waits != 1)
+          fail($sformatf("write to %s took %0d wait states in a watched run, expected 1",
+                         register_name(ahb_ops[i].address), ahb_ops[i].waits));
         if (ahb_ops[i].write || !ahb_ops[i].select) continue;
         watch_read(ahb_ops[i]);
         watch_reads++;
@@ -1265,6 +1329,12 @@
     int written;
     int settled;
     value = op.rdata;
+    if (op.address != REG_STATUS && op.address != REG_PROGRESS) begin
+      if (value !== register_expected(op.address))
+        fail($sformatf("%s reads %h in a watched run, expected %h", register_name(op.address), value,
+                       register_expected(op.address)));
+      return;
+    end
     written = strips_written(op.decided, 0) - watch_base;
     settled = strips_written(op.decided, READ_AGE_CYCLES + 1) - watch_base;
     if (written < 0) written = 0;
@@ -2127,10 +2197,11 @@
     reg_write(REG_STRIPS, 32'h0, EXPECT_ERROR);
     check_registers("after refused values");
 
-    // read-only and unmapped offsets, and sizes other than a word
-    reg_write(REG_STATUS, 32'hF, EXPECT_ERROR);
-    reg_write(REG_DEPTH, 32'h3, EXPECT_ERROR);
-    reg_write(REG_PROGRESS, 32'hFFFF_FFFF, EXPECT_ERROR);
+    // read-only offsets take a word write and ignore it; unmapped offsets and
+    // sizes other than a word are refused
+    reg_write(REG_STATUS, 32'hF, EXPECT_OKAY);
+    reg_write(REG_DEPTH, 32'h3, EXPECT_OKAY);
+    reg_write(REG_PROGRESS, 32'hFFFF_FFFF, EXPECT_OKAY);
     check_progress(0, "after a write to PROGRESS");
     ahb_ops.delete();
     ahb_add(1, REG_PROGRESS, TRANS_NONSEQ, 0, 3'd1, 32'h0, EXPECT_ERROR);
@@ -3098,6 +3169,79 @@
                channel_style(2 * depth + 5, 4, depth), 5, 5);
   endtask
 
+  // Writes to the read-only registers
+
+  // With the engine idle, a word write to STATUS, DEPTH or PROGRESS is taken
+  // with one wait state and changes nothing, and the refused transfers still
+  // give the two-cycle ERROR. Every register is read right behind each write.
+  task automatic read_only_idle(string when);
+    logic [31:0] status;
+    string what;
+    status = 32'h4;
+    status[STATUS_DONE] = engine_done;
+    for (int k = 0; k < 15; k++) begin
+      ahb_ops.delete();
+      if (k < 12) begin
+        ahb_add_write(read_only_address(k), read_only_data(k / 3), EXPECT_OKAY);
+        what = $sformatf("%s: word write of %h to %s", when, ahb_ops[0].wdata,
+                         register_name(ahb_ops[0].address));
+      end else if (k < 14) begin
+        ahb_add(1, REG_STATUS, TRANS_NONSEQ, 1, 3'(k - 12), 32'hFFFF_FFFF, EXPECT_ERROR);
+        what = $sformatf("%s: write of size %0d to STATUS", when, k - 12);
+      end else begin
+        ahb_add(1, 8'h2C, TRANS_NONSEQ, 1, SIZE_WORD, 32'hFFFF_FFFF, EXPECT_ERROR);
+        what = $sformatf("%s: word write to 0x2C", when);
+      end
+      ahb_add_read(REG_STATUS, EXPECT_OKAY);
+      ahb_add_read(REG_PROGRESS, EXPECT_OKAY);
+      for (int i = 0; i < 9; i++) ahb_add_read(config_address(i), EXPECT_OKAY);
+      ahb_execute();
+      if (k < 12 && ahb_ops[0].waits != 1)
+        fail($sformatf("%s: %0d wait states, expected 1", what, ahb_ops[0].waits));
+      if (ahb_ops[1].rdata !== status)
+        fail($sformatf("%s: STATUS reads %h after it, expected %h", what, ahb_ops[1].rdata, status));
+      if (ahb_ops[2].rdata !== 32'(engine_strips))
+        fail($sformatf("%s: PROGRESS reads %h after it, expected %0d", what, ahb_ops[2].rdata,
+                       engine_strips));
+      for (int i = 3; i < ahb_ops.size(); i++)
+        if (ahb_ops[i].rdata !== register_expected(ahb_ops[i].address))
+          fail($sformatf("%s: %s reads %h after it, expected %h", what, register_name(ahb_ops[i].address),
+                         ahb_ops[i].rdata, register_expected(ahb_ops[i].address)));
+    end
+  endtask
+
+  // A watched run whose transfers mix word writes to STATUS, DEPTH and
+  // PROGRESS with refused writes and reads of every register, from the
+  // transfer right behind the ENABLE write (start pending) until the engine
+  // is idle again.
+  task automatic read_only_run(int width, int height, int strips);
+    lbm_config_t cfg;
+    cfg = make_config(2300 + width, 400, -300, 200);
+    note($sformatf("writes to the read-only registers through a run of %0d strips at W %0d", strips, width));
+    wait_ready();
+    program_run(cfg, width, height, strips);
+    plan_new();
+    plan_add(cfg, width, height, strips, channel_style(width, height, depth));
+    strip_limit = strips;
+    source_gap_percent = 0;
+    sink_stall_percent = 0;
+    source_enable = 1;
+    watch_run(4, 0, 1, strips, 0, 8);
+    finish_run(strips, strips);
+    engine_done = 1;
+    engine_strips = strips;
+    check_registers($sformatf("after the run at W %0d with writes to the read-only registers", width));
+    read_only_idle($sformatf("idle after the run at W %0d", width));
+    clear_enable();
+  endtask
+
+  task automatic test_read_only();
+    wait_ready();
+    read_only_idle("idle");
+    read_only_run(2 * depth + 1, 3, 6);
+    read_only_run(128, 2, 3);
+  endtask
+
   // Main
 
   task automatic init_bench();
@@ -3199,14 +3343,14 @@
   task automatic read_depth();
     logic [31:0] value;
     reg_read(REG_DEPTH, EXPECT_OKAY, value);
-    if ($isunknown(value) || value[31:4] != 0 || value[3:0] < 1) begin
-      fail($sformatf("DEPTH reads %h", value));
+    if ($isunknown(value) || value[31:8] != 0 || value[7:4] != REVISION || value[3:0] < 1) begin
+      fail($sformatf("DEPTH reads %h, expected REVISION %0d above the depth", value, REVISION));
       depth = 8;
     end else begin
       depth = int'(value[3:0]);
     end
     shadow_reset();
-    note($sformatf("DEPTH reads %0d", depth));
+    note($sformatf("DEPTH reads %0d, REVISION %0d", depth, value[7:4]));
   endtask
 
   function automatic int watchdog_ns();
@@ -3242,6 +3386,7 @@
     else if (name == "first_word") test_first_word();
     else if (name == "restart") test_restart();
     else if (name == "handshake_reset") test_handshake_reset();
+    else if (name == "read_only") test_read_only();
     else fail($sformatf("no test named %s", name));
   endtask
 
