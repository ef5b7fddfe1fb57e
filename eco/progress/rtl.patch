diff -ruN a/rtl/abacus_lbm.sv b/rtl/abacus_lbm.sv
--- a/rtl/abacus_lbm.sv
+++ b/rtl/abacus_lbm.sv
@@ -71,6 +71,14 @@
   logic                   core_frame_error;
   logic                   core_start_acknowledge;
 
+  // Run progress
+  logic                   strip_end;
+  logic                   progress_request;
+  logic                   progress_acknowledge;
+  logic                   progress_busy;
+  logic                   progress_done;
+  logic [15:0]            progress_strips;
+
   // Run
   logic [OMEGA_BITS-1:0]  run_omega;
   logic [POP_BITS-1:0]    run_rho_in;
@@ -139,6 +147,11 @@
     .core_config_error(core_config_error),
     .core_frame_error(core_frame_error),
     .core_start_acknowledge(core_start_acknowledge),
+    .progress_request(progress_request),
+    .core_progress_acknowledge(progress_acknowledge),
+    .core_progress_busy(progress_busy),
+    .core_progress_done(progress_done),
+    .core_progress_strips(progress_strips),
     .control_enable(control_enable),
     .config_omega(config_omega),
     .config_rho_in(config_rho_in),
@@ -181,7 +194,13 @@
     .frame_mismatch(frame_mismatch),
     .flush_done(flush_done),
     .credits_full(credits_full),
-    .writer_idle(writer_idle)
+    .writer_idle(writer_idle),
+    .strip_end(strip_end),
+    .progress_request(progress_request),
+    .progress_acknowledge(progress_acknowledge),
+    .progress_busy(progress_busy),
+    .progress_done(progress_done),
+    .progress_strips(progress_strips)
   );
 
   input_feeder #(.DEPTH(N)) u_feeder (
@@ -279,11 +298,13 @@
     .test_enable(scan_en),
     .check_enable(check_enable),
     .kept_last(kept_last),
+    .rows_last(rows_last),
     .site_valid(chain_valid[N]),
     .site_data(chain_data[N]),
     .site_mark(chain_mark[N]),
     .credit_return(credit_return),
     .idle(writer_idle),
+    .strip_end(strip_end),
     .m_axis_tdata(m_axis_tdata),
     .m_axis_tkeep(m_axis_tkeep),
     .m_axis_tvalid(m_axis_tvalid),
diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -28,6 +28,13 @@
   input  logic                  core_frame_error,
   input  logic                  core_start_acknowledge,
 
+  // Run progress word, held by the core while the fabric side samples it
+  output logic                  progress_request,
+  input  logic                  core_progress_acknowledge,
+  input  logic                  core_progress_busy,
+  input  logic                  core_progress_done,
+  input  logic [15:0]           core_progress_strips,
+
   // Registers read by the core
   output logic                  control_enable,
   output logic [OMEGA_BITS-1:0] config_omega,
@@ -49,6 +56,7 @@
   localparam logic [3:0] INDEX_ROWS = 4'd7;
   localparam logic [3:0] INDEX_STRIPS = 4'd8;
   localparam logic [3:0] INDEX_DEPTH = 4'd9;
+  localparam logic [3:0] INDEX_PROGRESS = 4'd10;
   localparam logic [7:0] WIDTH_MIN = 8'(2 * DEPTH + 1);
   localparam logic [7:0] WIDTH_MAX = 8'(MAX_WIDTH);
 
@@ -57,12 +65,15 @@
   logic [3:0]            address_index;
   logic                  address_mapped;
   logic                  address_refused;
+  logic                  address_progress;
 
   // Data phase
   logic                  waiting;
   logic                  decide;
   logic                  phase_write;
   logic                  phase_refused;
+  logic                  phase_progress;
+  logic                  progress_read;
   logic [3:0]            phase_index;
   logic                  write_control;
   logic                  write_config;
@@ -83,6 +94,20 @@
   logic                  pending_next;
   logic                  busy_read;
 
+  // Run progress
+  logic                  start_write;
+  logic                  progress_acknowledge_sync;
+  logic                  progress_acknowledge_last;
+  logic                  progress_take;
+  logic                  progress_valid;
+  logic                  progress_stale;
+  logic                  progress_fresh;
+  logic                  progress_busy;
+  logic                  progress_done;
+  logic [15:0]           progress_strips;
+  logic                  progress_shown;
+  logic                  status_busy;
+
   // Register values after this cycle's write
   logic                  enable_next;
   logic [OMEGA_BITS-1:0] omega_next;
@@ -131,16 +156,22 @@
   assign address_refused = (ahb_size != 3'd2) || !address_mapped
                            || (ahb_write && (address_index == INDEX_STATUS
                                              || address_index == INDEX_DEPTH));
+  // A word read of PROGRESS is noted beside the refusal that the release 1.2
+  // decode still gives it, and lifts that refusal in the data phase
+  assign address_progress = (ahb_addr[7:6] == 2'b00) && (ahb_addr[1:0] == 2'b00)
+                            && (address_index == INDEX_PROGRESS) && (ahb_size == 3'd2) && !ahb_write;
 
   // Hold the address phase of a sampled transfer
   always_ff @(posedge clock) begin
     if (!bus_reset_n) begin
       phase_write <= 1'b0;
       phase_refused <= 1'b0;
+      phase_progress <= 1'b0;
       phase_index <= '0;
     end else if (ahb_readyout && address_phase) begin
       phase_write <= ahb_write;
       phase_refused <= address_refused;
+      phase_progress <= address_progress;
       phase_index <= address_index;
     end
   end
@@ -159,13 +190,15 @@
   assign write_count = write_config && (phase_index == INDEX_ROWS || phase_index == INDEX_STRIPS);
   assign busy_read = busy_sync || start_pending;
 
-  assign refused = phase_refused
+  assign progress_read = phase_progress && !phase_write;
+  assign refused = (phase_refused && !progress_read)
                    || (write_config && (control_enable || busy_read))
                    || (write_width && (ahb_wdata[7:0] < WIDTH_MIN || ahb_wdata[7:0] > WIDTH_MAX))
                    || (write_count && ahb_wdata[15:0] == '0)
                    || (write_control && ahb_wdata[0] && !control_enable && !ready_sync)
                    || (write_control && !ahb_wdata[0] && start_pending);
   assign commit = decide && phase_write && !refused;
+  assign start_write = write_control && commit && ahb_wdata[0] && !control_enable;
 
   // Step the response: idle, wait, ERROR first cycle, ERROR second cycle
   always_ff @(posedge clock) begin
@@ -235,7 +268,7 @@
   // acknowledges its decision or READY falls with a core reset
   always_comb begin
     pending_next = start_pending;
-    if (write_control && commit && ahb_wdata[0] && !control_enable) begin
+    if (start_write) begin
       pending_next = 1'b1;
     end else if ((acknowledge_sync != acknowledge_last) || (ready_last && !ready_sync)) begin
       pending_next = 1'b0;
@@ -252,12 +285,71 @@
     end
   end
 
+  // Request the run-progress word again as soon as the last one has been
+  // acknowledged, and copy the word when the acknowledge arrives. The
+  // acknowledge's synchronizer and its last value take no reset, as the start
+  // acknowledge's do. The fabric reset's minimum length lets a handshake that
+  // it cuts end before the first request after it.
+  synchronizer #(.WIDTH(1)) u_progress_acknowledge_sync (
+    .clock(clock),
+    .async_in(core_progress_acknowledge),
+    .sync_out(progress_acknowledge_sync)
+  );
+
+  always_ff @(posedge clock) begin
+    progress_acknowledge_last <= progress_acknowledge_sync;
+  end
+
+  assign progress_take = progress_acknowledge_sync != progress_acknowledge_last;
+
+  always_ff @(posedge clock) begin
+    if (progress_take) begin
+      progress_busy <= core_progress_busy;
+      progress_done <= core_progress_done;
+      progress_strips <= core_progress_strips;
+    end
+  end
+
+  // Hide the word from the write that sets ENABLE until one requested after
+  // the start flag fell, when the core had taken the start, has arrived, so
+  // that no value of the previous run shows in the new one
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      progress_request <= 1'b0;
+      progress_valid <= 1'b0;
+      progress_stale <= 1'b0;
+      progress_fresh <= 1'b0;
+    end else begin
+      if (progress_acknowledge_sync == progress_request) begin
+        progress_request <= !progress_request;
+      end
+      if (progress_take) begin
+        progress_valid <= 1'b1;
+      end
+      if (start_write) begin
+        progress_stale <= 1'b1;
+        progress_fresh <= 1'b0;
+      end else if (progress_take && progress_fresh) begin
+        progress_stale <= 1'b0;
+        progress_fresh <= 1'b0;
+      end else if (progress_stale && !start_pending && (progress_acknowledge_sync == progress_request)) begin
+        progress_fresh <= 1'b1;
+      end
+    end
+  end
+
+  // BUSY reads 1 until a word has arrived after a fabric reset and while the
+  // last word's BUSY is 1, so it falls with the word that raises DONE
+  assign progress_shown = progress_valid && !progress_stale;
+  assign status_busy = busy_read || !progress_valid || progress_busy;
+
   // Read at the decision edge
   always_comb begin
     read_value = '0;
     case (phase_index)
       INDEX_CONTROL: read_value[0] = control_enable;
-      INDEX_STATUS: read_value[3:0] = {frame_error_sync, ready_sync, config_error_sync, busy_read};
+      INDEX_STATUS: read_value[4:0] = {progress_shown && progress_done, frame_error_sync, ready_sync,
+                                       config_error_sync, status_busy};
       INDEX_OMEGA: read_value[OMEGA_BITS-1:0] = config_omega;
       INDEX_RHO_IN: read_value[POP_BITS-1:0] = config_rho_in;
       INDEX_UX_IN: read_value[POP_BITS-1:0] = config_ux_in;
@@ -275,7 +367,7 @@
     if (!bus_reset_n) begin
       ahb_rdata <= '0;
     end else if (decide && !phase_write && !refused) begin
-      ahb_rdata <= read_value;
+      ahb_rdata <= progress_read ? 32'(progress_shown ? progress_strips : 16'd0) : read_value;
     end else begin
       ahb_rdata <= '0;
     end
diff -ruN a/rtl/output_writer.sv b/rtl/output_writer.sv
--- a/rtl/output_writer.sv
+++ b/rtl/output_writer.sv
@@ -10,8 +10,9 @@
   input  logic                    test_enable,
   input  logic                    check_enable,
 
-  // Run configuration: the last kept column, W-N-1
+  // Run configuration: the last kept column, W-N-1, and the strip's last row, H-1
   input  logic [COLUMN_BITS-1:0]  kept_last,
+  input  logic [15:0]             rows_last,
 
   // Site stream out of the last tile
   input  logic                    site_valid,
@@ -22,6 +23,9 @@
   output logic                    credit_return,
   output logic                    idle,
 
+  // Last beat of a strip's last row accepted, one cycle later
+  output logic                    strip_end,
+
   // Write stream
   output logic [STREAM_BITS-1:0]  m_axis_tdata,
   output logic [STREAM_BYTES-1:0] m_axis_tkeep,
@@ -157,6 +161,25 @@
 
   assign idle = (stored == '0) && !write_enable && !read_valid && packer_idle;
 
+  // Count the rows accepted on the write stream within the strip. H-1 comes
+  // from the run control's register, which holds still through the run.
+  logic [15:0] row;
+  logic        row_accepted;
+
+  assign row_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      row <= '0;
+      strip_end <= 1'b0;
+    end else begin
+      strip_end <= row_accepted && (row == rows_last);
+      if (row_accepted) begin
+        row <= (row == rows_last) ? '0 : row + 1'b1;
+      end
+    end
+  end
+
   // Check that the credits keep the FIFO from overflowing, once a reset has acted
   always_ff @(posedge clock) begin
     if (check_enable) begin
diff -ruN a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -45,7 +45,16 @@
   input  logic                   frame_mismatch,
   input  logic                   flush_done,
   input  logic                   credits_full,
-  input  logic                   writer_idle
+  input  logic                   writer_idle,
+
+  // Run progress: the writer's strip end, and the word that the fabric side
+  // requests by a toggle handshake
+  input  logic                   strip_end,
+  input  logic                   progress_request,
+  output logic                   progress_acknowledge,
+  output logic                   progress_busy,
+  output logic                   progress_done,
+  output logic [15:0]            progress_strips
 );
 
   // Cycles from the feeder's decision to issue a site to that site's release
@@ -79,6 +88,11 @@
   logic                  config_valid;
   logic [14:0]           row_bits;
   logic [DRAIN_BITS-1:0] drain_count;
+  logic                  drain_last;
+  logic                  run_ended;
+  logic [15:0]           strip_count;
+  logic                  done;
+  logic                  progress_request_sync;
 
   // Synchronize ENABLE; its flops have no reset, so a shift register marks
   // when they hold samples taken since this domain's reset
@@ -233,4 +247,51 @@
     end
   end
 
+  // Count the strips written, and note a run that ended after its last strip
+  // in the cycle after the drain ended, from registers alone. The held word's
+  // BUSY covers that cycle, so no word shows BUSY and DONE both low at a
+  // normal end.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      drain_last <= 1'b0;
+    end else begin
+      drain_last <= state == RUN_DRAIN;
+    end
+  end
+
+  assign run_ended = drain_last && (state == RUN_IDLE);
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      strip_count <= '0;
+      done <= 1'b0;
+    end else if (copy_load) begin
+      strip_count <= '0;
+      done <= 1'b0;
+    end else begin
+      strip_count <= strip_count + 16'(strip_end);
+      if (run_ended && (strip_count == run_strips) && !frame_error) begin
+        done <= 1'b1;
+      end
+    end
+  end
+
+  // Load the held word on each new request and acknowledge it. These flops
+  // take no reset, so that a core reset never changes the word while the
+  // fabric side may sample it; the next request carries the cleared values.
+  synchronizer #(.WIDTH(1)) u_progress_request_sync (
+    .clock(clock),
+    .async_in(progress_request),
+    .sync_out(progress_request_sync)
+  );
+
+  always_ff @(posedge clock) begin
+    progress_acknowledge <= progress_request_sync;
+    if (progress_request_sync != progress_acknowledge) begin
+      progress_busy <= busy || drain_last;
+      progress_done <= done;
+      progress_strips <= strip_count;
+    end
+  end
+
 endmodule
