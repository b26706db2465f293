diff -ruN a/model/opu_model.py b/model/opu_model.py
--- a/model/opu_model.py
+++ b/model/opu_model.py
@@ -37,6 +37,9 @@
 
 LFSR_SALT = 0x9E37
 
+# Gradient exponent fields from here up (2^64 and more, infinity, NaN) are taken as +0
+GUARD_EXPONENT = 191
+
 
 # FP32 AND BF16 ENCODING
 def f32_value(bits):
@@ -216,6 +219,10 @@
     return sign16 | upper
 
 
+def grad_guarded(g):
+    return ((g >> 7) & 0xFF) >= GUARD_EXPONENT
+
+
 class LaneParams(NamedTuple):
     lr_t: int          # FP32
     eps_t: int         # FP32
@@ -231,6 +238,10 @@
     d = params.d
     lr = bf16(params.lr_t)
 
+    guarded = grad_guarded(g)
+    if guarded:
+        g = 0x0000
+
     g2 = bf16(mul(g, g))
     m1 = add(add(widen(m), neg32(mul(c1, m))), mul(c1, g))
     v1 = add(add(widen(v), neg32(mul(c2, v))), mul(c2, g2))
@@ -242,7 +253,7 @@
     w_new = sr(w1, random48 & 0xFFFF)
     m_new = sr(m1, (random48 >> 16) & 0xFFFF)
     v_new = sr(v1, (random48 >> 32) & 0xFFFF)
-    return dict(lr=lr, g2=g2, m1=m1, v1=v1, s=s, r=r, mr=mr, w1=w1,
+    return dict(lr=lr, guarded=guarded, g=g, g2=g2, m1=m1, v1=v1, s=s, r=r, mr=mr, w1=w1,
                 w_new=w_new, m_new=m_new, v_new=v_new)
 
 
@@ -396,13 +407,18 @@
 
 
 class Partition:
-    """One partition: working parameters and the random-bit generator of each lane."""
+    """One partition: working parameters, the random-bit generator of each lane and the
+    grad_zeroed flag of STATUS."""
 
     def __init__(self, part_id=0, lanes=1):
         self.part_id = part_id
         self.lanes = lanes
         self.params = LaneParams(0, 0, 0, 0, 0)
         self.lfsr = [lfsr_seed(0, part_id, lane) for lane in range(lanes)]
+        self.grad_zeroed = False
+
+    def arm(self):
+        self.grad_zeroed = False
 
     def load_seed(self, seed_value):
         self.lfsr = [lfsr_seed(seed_value, self.part_id, lane) for lane in range(self.lanes)]
@@ -421,6 +437,8 @@
             for lane in range(self.lanes):
                 index = base + lane
                 self.lfsr[lane] = lfsr_advance(self.lfsr[lane])
+                if grad_guarded(row_set.gradient[index]):
+                    self.grad_zeroed = True
                 w_new[index], m_new[index], v_new[index] = lane_update(
                     row_set.weight[index], row_set.gradient[index],
                     row_set.moment1[index], row_set.moment2[index],
@@ -468,7 +486,8 @@
     0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F80,
     0xBF80, 0x0100, 0x00FF,
 )
-# Gradients at or above 2^64 in magnitude square to infinity, and those below 2^-63 to zero
+# Gradients at or above 2^64 in magnitude are taken as zero, 0x5F7F just below squares to
+# nearly the largest finite value, and those below 2^-63 square to zero
 EDGE_GRADIENT = (0x5F80, 0xDF80, 0x5F7F, 0x6000, 0x7000, 0x2000, 0x2080, 0xA07F, 0x1F80)
 EDGE_MOMENT2 = (0xBF80, 0xB000, 0x8080, 0x7F7F, 0x0080, 0x0000, 0x8000)
 
diff -ruN a/tb/opu_cluster_tb.sv b/tb/opu_cluster_tb.sv
--- a/tb/opu_cluster_tb.sv
+++ b/tb/opu_cluster_tb.sv
@@ -19,6 +19,7 @@
   localparam longint AT_CORE_RELEASE = -2;  // first core cycle after core_rst_n rises
   localparam longint AT_RING_RELEASE = -3;  // first cycle of the port's own clock after ring_rst_n rises
   localparam longint NOT_YET = 64'h7FFF_FFFF_FFFF_FFFF;
+  localparam longint FILL_TO_WB_CYCLES = 34;    // 256th fill beat to first write-back beat, idle partition
 
   localparam int FAULT_NONE         = 0;
   localparam int FAULT_REPEAT       = 1;
@@ -260,6 +261,8 @@
   longint       job_first_appear [MAX_JOBS];
   longint       job_first_accept [MAX_JOBS];
   longint       job_last_wb [MAX_JOBS];     // cycle in which the last write-back beat was taken
+  longint       job_last_accept [MAX_JOBS]; // cycle in which the 256th fill beat was taken
+  longint       job_first_wb [MAX_JOBS];    // cycle in which the first write-back beat was taken
   int           job_accepted [MAX_JOBS];
   int           rowsets_done [PARTS];
   longint       last_beat_cycles [PARTS][$];
@@ -282,6 +285,12 @@
   int           lfsr_applied_step [PARTS];
   int           mismatch_prints;
 
+  // gradient guard
+  bit           guard_flag [PARTS];         // STATUS[5] after the last finished step
+  bit           guard_known [PARTS];        // no step_arm or reset can change it now
+  bit           guard_pending [PARTS];      // a row set of the open step had a guarded gradient
+  int           guard_elements [PARTS];     // guarded gradients in the row sets written back
+
   // CLOCK GENERATION
   initial begin
     core_period = 1.176;
@@ -506,6 +515,10 @@
       fill_closed_from[p] = (staged_count[p] == 0) ? core_cycle + 1 : NOT_YET;
     end
     staged_seed_pending = 1'b0;
+    for (int p = 0; p < PARTS; p++) begin
+      guard_known[p] = 1'b0;
+      guard_pending[p] = 1'b0;
+    end
     current_step = s;
     step_open = 1'b1;
     params_busy = 1'b1;
@@ -665,6 +678,10 @@
         for (int p = 0; p < PARTS; p++)
           commit_count[p] = (commit_count[p] + 1) & 255;
       end
+      for (int p = 0; p < PARTS; p++) begin
+        guard_flag[p] = guard_pending[p];
+        guard_known[p] = !step_ring_reset[s];
+      end
     end
     params_busy = 1'b0;
     param_epoch++;
@@ -729,7 +746,10 @@
         if (!commit_known[p] || params_busy)
           mask = 32'hFFFFFF00;
       end
-      REG_STATUS: mask = 32'hFFFFFFE0;
+      REG_STATUS: begin
+        value = {26'h0, guard_flag[p], 5'h0};
+        mask = guard_known[p] ? 32'hFFFFFFE0 : 32'hFFFFFFC0;
+      end
       REG_CONFIG: begin
         value = {25'h0, 3'(p), 2'b00, 2'(lanes)};
         if (!lanes_known)
@@ -1018,9 +1038,15 @@
     ring_expect_read(p, REG_ROW_COUNT, 32'(step_count[s][p]), 32'hFFFFFFFF, "row count");
   endtask
 
-  // STATUS after a step: done, not busy, the given fill_error, no param_error (armed is free).
-  task automatic check_status(int p, bit fill_error);
-    ring_expect_read(p, REG_STATUS, {29'h0, fill_error, 2'b01}, 32'hFFFFFFF7, "STATUS after a step");
+  // STATUS after a step: done, not busy, the given fill_error and grad_zeroed, no param_error
+  // (armed is free).
+  task automatic check_status(int p, bit fill_error, bit grad_zeroed = 1'b0);
+    ring_expect_read(p, REG_STATUS, {26'h0, grad_zeroed, 2'b00, fill_error, 2'b01}, 32'hFFFFFFF7,
+                     "STATUS after a step");
+  endtask
+
+  task automatic expect_grad_zeroed(int p, bit grad_zeroed, string what);
+    ring_expect_read(p, REG_STATUS, {26'h0, grad_zeroed, 5'h0}, 32'h00000020, what);
   endtask
 
   task automatic baseline_commit_counts();
@@ -1063,6 +1089,8 @@
     job_first_appear[job.id] = -1;
     job_first_accept[job.id] = -1;
     job_last_wb[job.id] = -1;
+    job_last_accept[job.id] = -1;
+    job_first_wb[job.id] = -1;
     job_accepted[job.id] = 0;
     return job;
   endfunction
@@ -1253,8 +1281,10 @@
     end
     if (job.fault == FAULT_MISSING_LAST && k == sequence_length[p] - 1)
       pending_abort[p] = job.id;
-    if (job.fault == FAULT_NONE && k == FILL_BEATS - 1)
+    if (job.fault == FAULT_NONE && k == FILL_BEATS - 1) begin
       ready_low_cycle[p] = core_cycle + 1;
+      job_last_accept[job.id] = core_cycle;
+    end
   endfunction
 
   function automatic void fill_job_finished(int p, fill_job_t job);
@@ -1386,6 +1416,10 @@
       v = element_value(rowset.profile, rowset.seed, 3, e);
       wb_randoms[p][e] = lfsr_state[p][lane][47:0];
       wb_results[p][e] = lane_element(w, g, m, v, step_params[rowset.step], lfsr_state[p][lane][47:0]);
+      if (grad_guarded(g)) begin
+        guard_elements[p]++;
+        guard_pending[p] = 1'b1;
+      end
     end
   endfunction
 
@@ -1428,6 +1462,8 @@
     select = wb_index[p] % 3;
     operand = (select == 0) ? OP_WEIGHT : (select == 1) ? OP_MOM1 : OP_MOM2;
     wb_beats_checked++;
+    if (wb_index[p] == 0)
+      job_first_wb[wb_rowset[p].id] = core_cycle;
     if (wb_row[p] !== wb_rowset[p].row || wb_operand[p] !== operand || wb_beat[p] !== 7'(group))
       bench_error($sformatf("partition %0d write-back beat %0d tagged row %h operand %0d beat %0d, expected row %h operand %0d beat %0d",
                             p, wb_index[p], wb_row[p], wb_operand[p], wb_beat[p], wb_rowset[p].row,
@@ -1564,6 +1600,8 @@
         lfsr_state[p][lane] = lfsr_load(32'h0, 3'(p), 1'(lane));
       lfsr_applied_step[p] = step_total - 1;
       staged_count[p] = 0;
+      guard_flag[p] = 1'b0;
+      guard_known[p] = 1'b0;
     end
     command_queue.delete();
     record_queue.delete();
@@ -1601,6 +1639,7 @@
       end
       ring_seed_new[p] = 1'b0;
       commit_known[p] = 1'b0;
+      guard_known[p] = 1'b0;
     end
     last_record = 32'h0;
     head_record_known = 1'b1;
@@ -1818,6 +1857,8 @@
     fill_job_t job;
     int        counts1 [PARTS];
     int        counts2 [PARTS];
+    int        first_ids [PARTS];
+    longint    latency;
     bench_start();
     baseline_commit_counts();
     counts1 = '{2, 1, 0, 1, 1, 0, 1, 1};
@@ -1838,6 +1879,8 @@
       for (int n = 0; n < counts1[p]; n++) begin
         job = make_job(p, s1, {3'(p), 21'h100 + 21'(n)});
         job.last_of_step = (n == counts1[p] - 1);
+        if (n == 0)
+          first_ids[p] = job.id;
         queue_job(p, job);
       end
       for (int s = s2; s <= s3; s++)
@@ -1859,6 +1902,17 @@
       ring_expect_read(p, REG_COMMIT, 32'(commit_count[p]), 32'hFFFFFFFF, "commit count");
     end
     ring_expect_read(NODE_HEAD, REG_HEAD_RECORD, step_record_value[s3], 32'hFFFFFFFF, "head RECORD");
+
+    // first row set of an idle partition, write-back never stalled
+    for (int p = 0; p < PARTS; p++) begin
+      if (counts1[p] == 0)
+        continue;
+      latency = job_first_wb[first_ids[p]] - job_last_accept[first_ids[p]];
+      $display("partition %0d: first write-back beat %0d cycles after the 256th fill beat", p, latency);
+      if (latency != FILL_TO_WB_CYCLES)
+        bench_error($sformatf("partition %0d: first write-back beat %0d cycles after the 256th fill beat, expected %0d",
+                              p, latency, FILL_TO_WB_CYCLES));
+    end
   endtask
 
   // Core reset alone in mid-traffic and in mid-fill.
@@ -2571,12 +2625,14 @@
     fill_job_t first;
     fill_job_t second;
     fill_job_t third;
+    fill_job_t held;
+    fill_job_t third_held;
     fill_job_t job;
     longint    last_taken;
     bench_start();
     s = new_step();
     set_params(LR_1E3, BETA_0_9, BETA_0_999, EPS_1E8, DECAY_1E2);
-    set_counts('{3, 2, 2, 0, 0, 0, 0, 0});
+    set_counts('{3, 2, 3, 0, 0, 0, 0, 0});
     start_step(s, 32'd1);
     wb_mode[0] = READY_HOLD;
     wb_mode[2] = READY_HOLD;
@@ -2589,12 +2645,14 @@
     job = make_job(1, s, 24'h0000B1);
     job.last_of_step = 1'b1;
     queue_job(1, job);
-    // partition 2: two rows filled while the write-back is held
+    // partition 2: three rows filled while the write-back is held
     job = make_job(2, s, 24'h0000C1);
     queue_job(2, job);
-    job = make_job(2, s, 24'h0000C2);
-    job.last_of_step = 1'b1;
-    queue_job(2, job);
+    held = make_job(2, s, 24'h0000C2);
+    queue_job(2, held);
+    third_held = make_job(2, s, 24'h0000C3);
+    third_held.last_of_step = 1'b1;
+    queue_job(2, third_held);
 
     // one-cycle compare: no row set open, the row matches nothing, a half is free
     while (job_accepted[first.id] < FILL_BEATS)
@@ -2611,6 +2669,16 @@
     while (job_accepted[second.id] < FILL_BEATS)
       @(posedge core_clk);
 
+    // Both halves of partition 2 are full and its write-back is held, so its third row set
+    // must wait at the port, also in the cycles right after the 256th beat of the second.
+    while (job_accepted[held.id] < FILL_BEATS)
+      @(posedge core_clk);
+    wait_core(40);
+    assert (job_first_accept[third_held.id] < 0)
+    else
+      bench_error($sformatf("partition 2 accepted the first beat of row c3 in cycle %0d with both staging halves full",
+                            job_first_accept[third_held.id]));
+
     // write back the first row set but its last two groups
     wb_hold_id[0] = first.id;
     wb_hold_index[0] = WB_BEATS - 6;
@@ -2687,6 +2755,158 @@
       wb_mode[p] = READY_ALWAYS;
   endtask
 
+  // Row sets of one profile for each partition; first gets the id of each partition's first
+  // row set, or -1.
+  task automatic queue_profile_jobs(int s, int counts [PARTS], int profiles [PARTS],
+                                    output int first [PARTS]);
+    fill_job_t job;
+    for (int p = 0; p < PARTS; p++) begin
+      first[p] = -1;
+      for (int n = 0; n < counts[p]; n++) begin
+        job = make_job(p, s);
+        job.profile = profiles[p];
+        job.last_of_step = (n == counts[p] - 1);
+        if (n == 0)
+          first[p] = job.id;
+        queue_job(p, job);
+      end
+    end
+  endtask
+
+  task automatic wait_accepted(int id, int beats);
+    while (job_accepted[id] < beats)
+      @(posedge core_clk);
+  endtask
+
+  task automatic wait_written(int p, int id, int beats);
+    while (job_last_wb[id] < 0 && !(wb_active[p] && wb_rowset[p].id == id && wb_index[p] >= beats))
+      @(posedge core_clk);
+  endtask
+
+  // STATUS after a record, with the flags that the row sets were chosen for. The reference
+  // must agree with that choice, so that a change of the profiles cannot leave a step without
+  // its guarded gradients.
+  task automatic check_guard_flags(bit flags [PARTS]);
+    for (int p = 0; p < PARTS; p++) begin
+      if (guard_flag[p] != flags[p])
+        bench_error($sformatf("partition %0d: the reference gives grad_zeroed %0d, the row sets were chosen for %0d",
+                              p, guard_flag[p], flags[p]));
+      check_status(p, 1'b0, flags[p]);
+    end
+    check_reads();
+  endtask
+
+  // Gradients of 2^64 and more, infinity and NaN at the first, the last and inner elements of
+  // consecutive row sets, so in both staging halves, at two partitions at once, over two
+  // steps. STATUS[5] is read before, during and after each step, after a rejected start, after
+  // a step without guarded gradients and after a core reset. Starts from a reset core.
+  task automatic guard_sequence();
+    int s1;
+    int s_rejected;
+    int s2;
+    int s3;
+    int s4;
+    int first [PARTS];
+    bit flags [PARTS];
+    for (int p = 0; p < PARTS; p++) begin
+      guard_elements[p] = 0;
+      expect_grad_zeroed(p, 1'b0, "grad_zeroed after reset");
+    end
+    check_reads();
+
+    // STEP 1
+    // Partitions 0 and 5 take three guarded row sets each, 2 takes exponent 190 only, and 3
+    // takes one guarded gradient, at its last element.
+    s1 = new_step();
+    set_params(LR_1E3, BETA_0_9, BETA_0_999, EPS_1E8, DECAY_1E2);
+    set_counts('{3, 1, 1, 1, 0, 3, 1, 1});
+    start_step(s1, 32'd1);
+    queue_profile_jobs(s1, '{3, 1, 1, 1, 0, 3, 1, 1},
+                       '{PROFILE_GUARD, PROFILE_DENSE, PROFILE_BELOW, PROFILE_LAST,
+                         PROFILE_DENSE, PROFILE_GUARD, PROFILE_DENSE, PROFILE_DENSE}, first);
+    wait_written(0, first[0], 3);
+    expect_grad_zeroed(0, 1'b1, "grad_zeroed once a first element was taken");
+    wait_written(5, first[5], 3);
+    expect_grad_zeroed(5, 1'b1, "grad_zeroed once a first element was taken");
+    wait_written(3, first[3], 3);
+    expect_grad_zeroed(3, 1'b0, "grad_zeroed before the guarded last element");
+    expect_grad_zeroed(2, 1'b0, "grad_zeroed with exponent 190 only");
+    check_reads();
+    while (job_last_wb[first[3]] < 0)
+      @(posedge core_clk);
+    expect_grad_zeroed(3, 1'b1, "grad_zeroed after the guarded last element");
+    wait_written(2, first[2], 300);
+    expect_grad_zeroed(2, 1'b0, "grad_zeroed with exponent 190 only");
+    check_reads();
+    wait_record(s1);
+    drain();
+    flags = '{1, 0, 0, 1, 0, 1, 0, 0};
+    check_guard_flags(flags);
+
+    // A rejected start arms nothing, so the flags of step 1 still read.
+    s_rejected = new_step();
+    start_step(s_rejected, 32'd0, ERR_T_ZERO);
+    wait_record(s_rejected);
+    drain();
+    check_guard_flags(flags);
+
+    // STEP 2
+    // The arm clears every flag: 0 takes plain row sets and 3 none, while 5 takes guarded
+    // ones again and is read before its first element reaches the lane.
+    s2 = new_step();
+    set_counts('{2, 1, 1, 0, 1, 2, 1, 1});
+    start_step(s2, 32'd2);
+    queue_profile_jobs(s2, '{2, 1, 1, 0, 1, 2, 1, 1},
+                       '{PROFILE_DENSE, PROFILE_DENSE, PROFILE_GUARD, PROFILE_DENSE,
+                         PROFILE_GUARD, PROFILE_GUARD, PROFILE_LAST, PROFILE_DENSE}, first);
+    wait_accepted(first[0], 32);
+    wait_accepted(first[5], 32);
+    expect_grad_zeroed(0, 1'b0, "grad_zeroed after step_arm");
+    expect_grad_zeroed(3, 1'b0, "grad_zeroed after step_arm with no row set");
+    expect_grad_zeroed(5, 1'b0, "grad_zeroed after step_arm, before a guarded gradient");
+    check_reads();
+    wait_written(5, first[5], 3);
+    expect_grad_zeroed(5, 1'b1, "grad_zeroed set again in the next step");
+    check_reads();
+    wait_record(s2);
+    drain();
+    flags = '{0, 0, 1, 0, 1, 1, 1, 0};
+    check_guard_flags(flags);
+
+    // STEP 3: no guarded gradient anywhere
+    s3 = new_step();
+    set_counts('{1, 0, 1, 0, 0, 1, 0, 0});
+    start_step(s3, 32'd3);
+    queue_profile_jobs(s3, '{1, 0, 1, 0, 0, 1, 0, 0},
+                       '{PROFILE_DENSE, PROFILE_DENSE, PROFILE_BELOW, PROFILE_DENSE,
+                         PROFILE_DENSE, PROFILE_DENSE, PROFILE_DENSE, PROFILE_DENSE}, first);
+    wait_record(s3);
+    drain();
+    check_guard_flags('{0, 0, 0, 0, 0, 0, 0, 0});
+
+    // STEP 4, then a core reset
+    s4 = new_step();
+    set_counts('{0, 0, 0, 0, 0, 0, 0, 1});
+    start_step(s4, 32'd4);
+    queue_profile_jobs(s4, '{0, 0, 0, 0, 0, 0, 0, 1},
+                       '{PROFILE_DENSE, PROFILE_DENSE, PROFILE_DENSE, PROFILE_DENSE,
+                         PROFILE_DENSE, PROFILE_DENSE, PROFILE_DENSE, PROFILE_GUARD}, first);
+    wait_record(s4);
+    drain();
+    check_guard_flags('{0, 0, 0, 0, 0, 0, 0, 1});
+    for (int p = 0; p < PARTS; p++)
+      $display("partition %0d: %0d guarded gradients written back", p, guard_elements[p]);
+
+    core_reset();
+    for (int p = 0; p < PARTS; p++)
+      expect_grad_zeroed(p, 1'b0, "grad_zeroed after a core reset");
+  endtask
+
+  task automatic test_grad_guard();
+    bench_start();
+    guard_sequence();
+  endtask
+
   // Zero, infinity, NaN, subnormal and overflowing operands; eps = 0 for v1 + eps_t = 0.
   task automatic test_edge_values();
     int s;
@@ -2708,6 +2928,14 @@
     wait_record(s);
     drain();
     check_step_registers(1, s);
+
+    // GRADIENT GUARD
+    // The edge row sets hold guarded gradients too, and a core reset clears their flags.
+    for (int p = 0; p < PARTS; p++)
+      expect_grad_zeroed(p, guard_flag[p], "grad_zeroed after the edge row sets");
+    check_reads();
+    core_reset();
+    guard_sequence();
   endtask
 
   // Command errors and status backpressure.
@@ -2862,8 +3090,9 @@
 
   // Random backpressure on write-back and status, gaps in fill valid.
   task automatic test_stalls();
-    int s1;
-    int s2;
+    int        s1;
+    int        s2;
+    fill_job_t third;
     bench_start();
     sts_mode = READY_RANDOM;
     sts_percent = 30;
@@ -2875,11 +3104,28 @@
     wb_percent[4] = 150;
     wb_mode[6] = READY_RANDOM;
     wb_percent[6] = 85;
+    wb_mode[5] = READY_RANDOM;
+    wb_percent[5] = 50;
     s1 = new_step();
     set_params(LR_1E3, BETA_0_9, BETA_0_999, EPS_1E8, DECAY_1E2);
-    set_counts('{1, 1, 0, 2, 1, 0, 2, 0});
+    set_counts('{1, 1, 0, 2, 1, 3, 2, 0});
     start_step(s1, 32'd10);
-    queue_step_jobs(s1, '{1, 1, 0, 2, 1, 0, 2, 0}, PROFILE_DENSE, ORDER_RANDOM, 40);
+    queue_step_jobs(s1, '{1, 1, 0, 2, 1, 3, 2, 0}, PROFILE_DENSE, ORDER_RANDOM, 40);
+
+    // Partition 5 stops its write-back after 123 groups of the first row set have left the
+    // packer, which leaves credit for exactly the last read of that row set. The second row
+    // set then waits for credit with its half full while the third opens in the freed half.
+    wb_hold_id[5] = fill_jobs[5][0].id;
+    wb_hold_index[5] = WB_BEATS - 16;
+    third = fill_jobs[5][2];
+    fork
+      begin
+        while (job_first_accept[third.id] < 0)
+          @(posedge core_clk);
+        wait_core(20);
+        wb_hold_id[5] = -1;
+      end
+    join_none
     s2 = new_step();
     set_params(LR_5E2, BETA_0_8, BETA_0_99, EPS_1E6, DECAY_1E1);
     set_counts('{0, 1, 0, 1, 2, 0, 1, 1});
@@ -2975,6 +3221,10 @@
       ring_seed_new[p] = 1'b0;
       commit_count[p] = 0;
       commit_known[p] = 1'b0;
+      guard_flag[p] = 1'b0;
+      guard_known[p] = 1'b0;
+      guard_pending[p] = 1'b0;
+      guard_elements[p] = 0;
     end
 
     if (!$value$plusargs("test=%s", test_name))
@@ -3002,6 +3252,7 @@
       "commands":     test_commands();
       "seed":         test_seed();
       "stalls":       test_stalls();
+      "grad_guard":   test_grad_guard();
       default:        bench_error($sformatf("unknown test %s", test_name));
     endcase
     check_reads();
diff -ruN a/tb/opu_reference_pkg.sv b/tb/opu_reference_pkg.sv
--- a/tb/opu_reference_pkg.sv
+++ b/tb/opu_reference_pkg.sv
@@ -178,6 +178,14 @@
     return state;
   endfunction
 
+  // GRADIENT GUARD
+  // Exponent fields from 191 up (2^64 and more, infinity, NaN) are taken as +0.
+  localparam logic [7:0] GUARD_EXPONENT = 8'd191;
+
+  function automatic logic grad_guarded(logic [15:0] g);
+    return g[14:7] >= GUARD_EXPONENT;
+  endfunction
+
   // LANE ELEMENT
   function automatic logic [47:0] lane_element(logic [15:0] w, logic [15:0] g, logic [15:0] m,
                                                logic [15:0] v, step_params_t params,
@@ -191,6 +199,8 @@
     logic [15:0] lr;
     logic [31:0] w1;
     lr = bf16(params.lr_t);
+    if (grad_guarded(g))
+      g = 16'h0000;
     g2 = bf16(bf16_mul(g, g));
     m1 = fp32_add(fp32_add(widen(m), fp32_neg(bf16_mul(params.c1, m))), bf16_mul(params.c1, g));
     v1 = fp32_add(fp32_add(widen(v), fp32_neg(bf16_mul(params.c2, v))), bf16_mul(params.c2, g2));
@@ -258,6 +268,9 @@
   localparam int PROFILE_DENSE = 0;
   localparam int PROFILE_EDGE  = 1;
   localparam int PROFILE_TIES  = 2;
+  localparam int PROFILE_GUARD = 3;         // guarded gradients at the first, the last and ten inner elements
+  localparam int PROFILE_BELOW = 4;         // exponent 190 gradients at the same places, none guarded
+  localparam int PROFILE_LAST  = 5;         // one guarded gradient, at the last element
 
   function automatic logic [15:0] dense_value(int operand, logic [31:0] hash);
     logic       sign;
@@ -301,6 +314,38 @@
     endcase
   endfunction
 
+  // Slot 0 is the first element, slot 11 the last, and slots 1 to 10 sit at every offset
+  // within a read word. Each row set starts the value list at its own place. The first and
+  // the last element always take one of the ten guarded values.
+  function automatic int guard_slot(int index);
+    if (index == 1023)
+      return 11;
+    if (index % 93 == 0 && index <= 930)
+      return index / 93;
+    return -1;
+  endfunction
+
+  function automatic logic [15:0] guard_value(int profile, logic [31:0] seed, int operand, int slot,
+                                              logic [15:0] dense);
+    logic [15:0] gradients [12];
+    gradients = '{16'h5F80, 16'h7F7F, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81,
+                  16'hFFFF, 16'hDF80, 16'hFFC1, 16'hFF7F, 16'h5F7F, 16'hDF7F};
+    if (profile == PROFILE_LAST)
+      return (operand == 1 && slot == 11) ? 16'h5F80 : dense;
+    case (operand)
+      0: return (slot == 5) ? 16'hFF80 : dense;
+      1: begin
+        if (profile == PROFILE_BELOW)
+          return slot[0] ? 16'hDF7F : 16'h5F7F;
+        if (slot == 0 || slot == 11)
+          return gradients[(slot + int'(seed[7:0])) % 10];
+        return gradients[(slot + int'(seed[7:0])) % 12];
+      end
+      2: return (slot == 7) ? 16'h7FC0 : dense;
+      default: return (slot % 3 == 0) ? 16'h0000 : dense;
+    endcase
+  endfunction
+
   // Element e of operand o of a row set; one element in eight of the edge profile has
   // g = v = 0, so that v1 + eps_t is exactly eps_t.
   function automatic logic [15:0] element_value(int profile, logic [31:0] seed, int operand,
@@ -310,6 +355,8 @@
     hash = mix32(seed ^ mix32(32'(operand * 1024 + index) + 32'h3C6EF372));
     if (profile == PROFILE_TIES && index % 4 == 0)
       return tie_value(operand, index / 4);
+    if (profile >= PROFILE_GUARD && guard_slot(index) >= 0)
+      return guard_value(profile, seed, operand, guard_slot(index), dense_value(operand, hash));
     if (profile != PROFILE_EDGE)
       return dense_value(operand, hash);
     element_hash = mix32(seed ^ 32'(index) ^ 32'hA5A5_0F0F);
diff -ruN a/tests/model/lane_reference.py b/tests/model/lane_reference.py
--- a/tests/model/lane_reference.py
+++ b/tests/model/lane_reference.py
@@ -101,6 +101,10 @@
     lr = np.full(shape, M.bf16(params.lr_t), dtype=np.uint32)
     eps_t = np.full(shape, params.eps_t, dtype=np.uint32)
 
+    # gradient guard: 2^64 and more, infinity and NaN read as +0
+    g = np.asarray(g, dtype=np.uint32) & 0xFFFF
+    g = np.where(((g >> 7) & 0xFF) >= 191, 0, g).astype(np.uint32)
+
     g2 = bf16(mul(g, g))
     m1 = add(add(widen(m), neg(mul(c1, m))), mul(c1, g))
     v1 = add(add(widen(v), neg(mul(c2, v))), mul(c2, g2))
diff -ruN a/tests/model/test_guard.py b/tests/model/test_guard.py
--- /dev/null
+++ b/tests/model/test_guard.py
@@ -0,0 +1,100 @@
+import numpy as np
+import pytest
+
+import lane_reference
+import opu_model as M
+
+PARAMS = M.LaneParams(lr_t=0x3A831234, eps_t=0x1F000000, c1=0x3DCD, c2=0x3A83, d=0x3728)
+
+GUARDED = (0x5F80, 0xDF80, 0x6000, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80,
+           0x7FC0, 0x7F81, 0xFFC1, 0xFFFF)
+UNGUARDED = (0x5F7F, 0xDF7F, 0x5F00, 0x0000, 0x8000, 0x3F80, 0x0001)
+
+# w, m, v of finite and non-finite classes
+OPERANDS = (
+    (0x3F00, 0x3A00, 0x3000),
+    (0xBE4D, 0xB912, 0x2F80),
+    (0x3F80, 0x0000, 0x0000),
+    (0x7F80, 0x3A00, 0x3000),
+    (0x3F00, 0x7FC0, 0x3000),
+    (0x3F00, 0x3A00, 0x7F80),
+    (0x3F00, 0xFF80, 0x3A00),
+)
+
+
+def test_guard_threshold_over_every_pattern():
+    for g in range(1 << 16):
+        assert M.grad_guarded(g) == (((g >> 7) & 0xFF) >= 191), hex(g)
+
+
+@pytest.mark.parametrize("g", GUARDED)
+def test_guarded_gradient_reads_as_zero(g):
+    for w, m, v in OPERANDS:
+        for random48 in (0, 0x123456789ABC, M.MASK48):
+            trace = M.lane_trace(w, g, m, v, PARAMS, random48)
+            assert trace["guarded"] and trace["g"] == 0x0000
+            assert M.lane_update(w, g, m, v, PARAMS, random48) == \
+                M.lane_update(w, 0x0000, m, v, PARAMS, random48)
+
+
+@pytest.mark.parametrize("g", UNGUARDED)
+def test_gradient_below_the_guard_is_used(g):
+    trace = M.lane_trace(0x3F00, g, 0x3A00, 0x3000, PARAMS, 0)
+    assert not trace["guarded"] and trace["g"] == g
+
+
+def test_largest_unguarded_gradient():
+    # 0x5F7F (exponent 190) squares to 0x7F7E, so it reaches the moments
+    for g in (0x5F7F, 0xDF7F):
+        trace = M.lane_trace(0x3F00, g, 0x3A00, 0x0000, PARAMS, 0)
+        assert trace["g2"] == 0x7F7E
+        assert M.lane_update(0x3F00, g, 0x3A00, 0x0000, PARAMS, 0) != \
+            M.lane_update(0x3F00, 0x0000, 0x3A00, 0x0000, PARAMS, 0)
+
+
+def test_gradient_of_two_to_64_no_longer_gives_infinite_v():
+    # Release 1.0 squared 0x5F80 to infinity, and v' was +inf from v = 0.
+    assert M.bf16(M.mul(0x5F80, 0x5F80)) == 0x7F80
+    for random48 in (0, 0xFFFF00000000):
+        w_new, m_new, v_new = M.lane_update(0x3F00, 0x5F80, 0x3A00, 0x0000, PARAMS, random48)
+        trace = M.lane_trace(0x3F00, 0x5F80, 0x3A00, 0x0000, PARAMS, random48)
+        assert trace["g2"] == 0x0000 and trace["v1"] == 0x00000000
+        assert v_new == 0x0000
+        assert not (M.is_inf16(w_new) or M.is_nan16(w_new) or M.is_inf16(m_new))
+
+
+def test_guard_matches_the_second_implementation():
+    rng = np.random.default_rng(81)
+    count = 2000
+    g = [int(x) for x in rng.choice(GUARDED + UNGUARDED, count)]
+    w, m, v = (list(int(x) for x in rng.integers(0, 1 << 16, count)) for _ in range(3))
+    randoms = [int(x) for x in rng.integers(0, 1 << 48, count, dtype=np.uint64)]
+    expected = lane_reference.lane(np.array(w), np.array(g), np.array(m), np.array(v),
+                                   PARAMS, np.array(randoms, dtype=np.uint64))
+    for index in range(count):
+        result = M.lane_update(w[index], g[index], m[index], v[index], PARAMS, randoms[index])
+        assert result == tuple(int(column[index]) for column in expected), hex(g[index])
+
+
+def row_set(gradients):
+    rng = np.random.default_rng(90)
+    w, g, m, v = M.realistic_elements(rng, M.ELEMENTS)
+    for index, value in gradients.items():
+        g[index] = value
+    return M.RowSet(0x123, w, g, m, v)
+
+
+def test_partition_flag():
+    partition = M.Partition(part_id=3)
+    partition.commit(PARAMS)
+    partition.arm()
+    partition.run([row_set({0: 0x5F7F, 1023: 0xDF7F})])
+    assert not partition.grad_zeroed
+
+    partition.run([row_set({1023: 0x7FC0})])
+    assert partition.grad_zeroed
+    partition.run([row_set({})])
+    assert partition.grad_zeroed            # held until the next arm
+
+    partition.arm()
+    assert not partition.grad_zeroed
diff -ruN a/tests/model/test_rsqrt.py b/tests/model/test_rsqrt.py
--- a/tests/model/test_rsqrt.py
+++ b/tests/model/test_rsqrt.py
@@ -108,9 +108,9 @@
     assert trace["v1"] == 0x80000000
     assert trace["s"] == 0x8000 and trace["r"] == 0xFF80
 
-    # +inf: the square of a gradient of 2^64 overflows
-    trace = M.lane_trace(0x3F00, 0x5F80, 0x3A00, 0x3A00, plain, 0)
-    assert trace["g2"] == 0x7F80 and trace["s"] == 0x7F80 and trace["r"] == 0x0000
+    # +inf: v1 + eps_t overflows (a gradient of 2^64 no longer can, since it reads as +0)
+    trace = M.lane_trace(0x3F00, 0x0000, 0x3A00, 0x7F7F, plain._replace(eps_t=0x7F7FFFFF), 0)
+    assert trace["s"] == 0x7F80 and trace["r"] == 0x0000
 
     # negative: a negative eps_t larger than v1
     trace = M.lane_trace(0x3F00, 0x0000, 0x3A00, 0x3000, plain._replace(eps_t=0xBF800000), 0)
diff -ruN a/tests/model/test_vectors.py b/tests/model/test_vectors.py
--- a/tests/model/test_vectors.py
+++ b/tests/model/test_vectors.py
@@ -81,11 +81,11 @@
             w, g, m, v = (int(field, 16) for field in line.split()[:4])
             trace = M.lane_trace(w, g, m, v, params, 0)
             seen.add(square_root_class(trace["s"]))
-            if trace["g2"] == 0x7F80 and not M.is_inf16(g):
-                seen.add("square overflow")
+            if trace["guarded"] and not (M.is_inf16(g) or M.is_nan16(g)):
+                seen.add("guarded finite")
             if any((x & 0x7F80) == 0 and (x & 0x7F) for x in (w, g, m, v)):
                 seen.add("subnormal")
             if any(x & 0x7FFF == 0x7F7F for x in (w, g, m, v)):
                 seen.add("largest")
     assert seen >= {"+0", "-0", "+inf", "nan", "negative", "positive",
-                    "square overflow", "subnormal", "largest"}
+                    "guarded finite", "subnormal", "largest"}
diff -ruN a/tests/unit/lane/tb_lane_arith.sv b/tests/unit/lane/tb_lane_arith.sv
--- a/tests/unit/lane/tb_lane_arith.sv
+++ b/tests/unit/lane/tb_lane_arith.sv
@@ -19,13 +19,14 @@
   );
 
   bf16_mul_round u_mul_round (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (1'b0),
-    .in_valid (1'b1),
-    .a        (mul_a),
-    .b        (mul_b),
-    .product  (product_rounded)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (1'b0),
+    .in_valid   (1'b1),
+    .a          (mul_a),
+    .b          (mul_b),
+    .force_zero (1'b0),
+    .product    (product_rounded)
   );
 
   // ADDER
diff -ruN a/tests/unit/lane/tb_update_lane.sv b/tests/unit/lane/tb_update_lane.sv
--- a/tests/unit/lane/tb_update_lane.sv
+++ b/tests/unit/lane/tb_update_lane.sv
@@ -132,10 +132,11 @@
   end
 
   // COVERAGE OF THE EDGE CLASSES
-  // Classes of the square root input s and of the gradient square are read inside lane 0.
+  // Classes of the square root input s and the gradient guard are read inside lane 0. No
+  // gradient below the guard squares to infinity.
   typedef enum int {
     S_PLUS_ZERO, S_CANCELLED, S_MINUS_ZERO, S_PLUS_INF, S_NAN, S_NEGATIVE, S_HALF_ZERO, S_SQUARE_FLUSHED,
-    G2_INF, IN_SUBNORMAL, IN_INF, IN_NAN, CLASSES
+    G_GUARDED, IN_SUBNORMAL, IN_INF, IN_NAN, CLASSES
   } class_t;
 
   int hits [CLASSES];
@@ -163,8 +164,8 @@
       if (!u_lane0.s7_s[15] && u_lane0.s7_s[14:7] == 8'd1) hits[S_HALF_ZERO]++;
       if (!u_lane0.s7_s[15] && u_lane0.s7_s[14:7] >= 8'd253 && u_lane0.s7_s[14:7] != 8'hFF) hits[S_SQUARE_FLUSHED]++;
     end
-    if (rst_n && u_lane0.valid_q[2] && is_inf(u_lane0.s2_g2)) begin
-      hits[G2_INF]++;
+    if (rst_n && u_lane0.grad_guarded) begin
+      hits[G_GUARDED]++;
     end
     if (rst_n && in_valid) begin
       if (is_subnormal(in_w) || is_subnormal(in_g) || is_subnormal(in_m) || is_subnormal(in_v)) hits[IN_SUBNORMAL]++;
