diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=core_reset +seed=5",
       "+test=ring +seed=7",
       "+test=fairness",
-      "+test=ordering +seed=11"
+      "+test=quiesce"
     ]
   },
   "spec": "doc/interface.rst",
diff -ru a/tb/iarb_ref.sv b/tb/iarb_ref.sv
--- a/tb/iarb_ref.sv
+++ b/tb/iarb_ref.sv
@@ -12,10 +12,13 @@
   localparam int REG_ID = 0;
   localparam int REG_STARVE_BOUND = 1;
   localparam int REG_STATUS = 2;
+  localparam int REG_CTRL = 3;
   localparam int REG_FLIT_COUNT0 = 4;
   localparam int REG_FLIT_COUNT3 = 7;
+  localparam int REG_REVISION = 8;
   localparam logic [7:0] ID_VALUE = 8'h4D;
   localparam logic [7:0] STARVE_BOUND_RESET = 8'd16;
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
   typedef struct {
     int unsigned id;
@@ -436,6 +439,12 @@
     realtime value_time;
   } ring_read_t;
 
+  // CTRL write performed by the node, its data byte sampled a ring cycle after command_time
+  typedef struct {
+    bit value;
+    realtime command_time;
+  } ctrl_write_t;
+
   class iarb_ring_ref;
     int node;
     longint edges;
@@ -451,6 +460,8 @@
     realtime frame_command_time;
     bit first_forwarded;
     logic [7:0] starve_bound_allowed[$];
+    bit ctrl;
+    ctrl_write_t ctrl_writes[$];
     ring_read_t reads[$];
     longint frames_forwarded;
     longint frames_dropped;
@@ -472,6 +483,7 @@
       early = idle_byte();
       late = idle_byte();
       starve_bound_allowed.push_back(STARVE_BOUND_RESET);
+      ctrl = 1'b0;
       frames_forwarded = 0;
       frames_dropped = 0;
       foreign_frames = 0;
@@ -512,6 +524,7 @@
         since_release = 0;
         starve_bound_allowed.delete();
         starve_bound_allowed.push_back(STARVE_BOUND_RESET);
+        ctrl = 1'b0;
         early = idle_byte();
         late = idle_byte();
         frame_open = in_valid;
@@ -559,6 +572,12 @@
           if (frame_command[7] && ours(frame_command) && frame_command[3:0] == REG_STARVE_BOUND) begin
             starve_bound_allowed.delete();
             starve_bound_allowed.push_back(early.data);
+          end else if (frame_command[7] && ours(frame_command) && frame_command[3:0] == REG_CTRL) begin
+            ctrl_write_t performed;
+            ctrl = early.data[0];
+            performed.value = early.data[0];
+            performed.command_time = frame_command_time;
+            ctrl_writes.push_back(performed);
           end
         frame_open = 1'b0;
         frame_broken = 1'b0;
@@ -642,8 +661,10 @@
       case (register)
         REG_ID: expected = ID_VALUE;
         REG_STARVE_BOUND: expected = starve_bound_allowed[0];
-        REG_STATUS: expected = {5'b0, out_data[2:0]};
+        REG_STATUS: expected = {4'b0, out_data[3:0]};
+        REG_CTRL: expected = {7'b0, ctrl};
         4, 5, 6, 7: expected = out_data;
+        REG_REVISION: expected = REVISION_VALUE;
         default: expected = 8'h00;
       endcase
       if (register == REG_STARVE_BOUND) begin
diff -ru a/tb/iarb_tb.sv b/tb/iarb_tb.sv
--- a/tb/iarb_tb.sv
+++ b/tb/iarb_tb.sv
@@ -365,6 +365,7 @@
   longint pin_flits = 0;
   longint total_flits = 0;
   longint last_flit_cycle = 0;
+  longint last_empty_cycle = 0;
   bit held_valid = 1'b0;
   logic [511:0] held_data = '0;
   logic [7:0] held_fmt = '0;
@@ -383,6 +384,19 @@
   longint transfers_total = 0;
   int idle_cycles = 0;
   longint idle_transfers = 0;
+  realtime last_flit_time = -1.0;
+
+  // core's copy of QUIESCE, known once the crossing has surely finished
+  localparam byte IDLE_LOW = 0;
+  localparam byte IDLE_HIGH = 1;
+  localparam byte IDLE_EITHER = 2;
+  bit quiesce_target = 1'b0;
+  realtime quiesce_stable_after = 0.0;
+  realtime ctrl_write_time = -1.0;
+  int unsigned ctrl_writes_seen = 0;
+  byte idle_history [HISTORY];
+  bit accept_armed [4];
+  realtime first_accept [4];
 
   // measurement window
   bit window_on = 1'b0;
@@ -565,6 +579,10 @@
     if (stimulus.current[channel].header !== req_hdr[channel])
       fail($sformatf("bench driver out of step on channel %0d", channel));
     stimulus.presenting[channel] = 1'b0;
+    if (accept_armed[channel]) begin
+      accept_armed[channel] = 1'b0;
+      first_accept[channel] = $realtime;
+    end
     accepts[channel]++;
     accepts_kind[channel][kind]++;
     transfers_total++;
@@ -579,6 +597,7 @@
   function automatic void core_sample();
     bit reset_seen;
     bit flit_taken;
+    byte idle_code;
     string message;
     cycle++;
     reset_seen = !rst_n || core_low_seen;
@@ -588,6 +607,14 @@
     else if (core_since_release < 1000000)
       core_since_release++;
 
+    // IDLE in the cycle before this edge
+    if (reset_seen || req_ready !== 4'b0 || !model.idle())
+      idle_code = IDLE_LOW;
+    else if (!quiesce_settled())
+      idle_code = IDLE_EITHER;
+    else
+      idle_code = quiesce_target ? IDLE_HIGH : IDLE_LOW;
+
     // every edge: reset gating, known outputs
     if (checks_on) begin
       if (reset_seen || core_since_release < SYNC_EDGES) begin
@@ -614,6 +641,13 @@
           rise_pending = 1'b0;
         end
       end
+
+      // while QUIESCE is in effect only a channel between the two transfers of a write may be ready
+      if (!reset_seen && quiesce_target && quiesce_settled())
+        for (int c = 0; c < 4; c++)
+          if (req_ready[c] !== 1'b0 && !model.mid_write(c))
+            fail($sformatf("req%0d_ready %b while QUIESCE is in effect and the channel holds no half-taken write",
+                           c, req_ready[c]));
     end
 
     // link
@@ -627,6 +661,7 @@
       pin_flits++;
       total_flits++;
       last_flit_cycle = cycle;
+      last_flit_time = $realtime;
     end
     if (held_valid && !reset_seen) begin
       if (flit_valid !== 1'b1)
@@ -662,8 +697,8 @@
       else
         idle_cycles = 0;
       idle_transfers = transfers_total;
-      if (idle_cycles >= 4 && req_ready !== 4'b1111)
-        fail($sformatf("req_ready %b with nothing inside the block", req_ready));
+      if (idle_cycles >= 4 && req_ready !== 4'b1111 && !quiesce_target && quiesce_settled())
+        fail($sformatf("req_ready %b with nothing inside the block and QUIESCE clear", req_ready));
     end else begin
       idle_cycles = 0;
     end
@@ -671,6 +706,7 @@
     // history and windows
     count_history[cycle % HISTORY] = pin_flits;
     time_history[cycle % HISTORY] = $realtime;
+    idle_history[cycle % HISTORY] = idle_code;
     if (window_on) begin
       window_cycles++;
       if (flit_taken)
@@ -682,8 +718,11 @@
       end
     end
 
-    // progress
-    if (checks_on && !stall_expected && !reset_seen && !model.idle() && cycle - last_flit_cycle > 3000) begin
+    // progress, counted from the last flit or the last cycle the block was empty
+    if (model.idle())
+      last_empty_cycle = cycle;
+    if (checks_on && !stall_expected && !reset_seen && !model.idle() && cycle - last_flit_cycle > 3000 &&
+        cycle - last_empty_cycle > 3000) begin
       fail($sformatf("no flit for 3000 cycles with %0d requests open", model.open_count()));
       last_flit_cycle = cycle;
     end
@@ -732,6 +771,8 @@
     if (started) begin
       core_low_seen = 1'b1;
       core_fall_time = $realtime;
+      quiesce_target = 1'b0;
+      quiesce_stable_after = $realtime;
       model.core_reset();
       flush_channels();
       pin_flits = 0;
@@ -745,15 +786,21 @@
     end
   end
 
+  // the core takes CTRL again after its reset, and QUIESCE 0 after a ring reset
   always @(posedge rst_n) begin
     core_low_seen = 1'b1;
     core_rise_time = $realtime;
     release_cycle = cycle + 1;
     rise_pending = started;
+    if (started)
+      quiesce_change(ring_rst_n === 1'b1 && ring_model.ctrl, $realtime);
   end
 
-  always @(posedge ring_rst_n)
+  always @(posedge ring_rst_n) begin
     ring_low_seen = 1'b1;
+    if (started)
+      quiesce_change(1'b0, $realtime);
+  end
 
   always @(negedge ring_rst_n) begin
     if (started) begin
@@ -775,10 +822,30 @@
     message = ring_model.step(reset_seen, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, $realtime);
     if (checks_on && message != "")
       fail(message);
+    while (ring_model.ctrl_writes.size() != 0) begin
+      ctrl_write_t performed;
+      performed = ring_model.ctrl_writes.pop_front();
+      ctrl_write_time = performed.command_time + ring_period_ns;
+      ctrl_writes_seen++;
+      quiesce_change(performed.value, ctrl_write_time);
+    end
     if (ring_model.reads.size() > reads_seen && ring_model.reads[reads_seen].register == REG_STATUS)
       check_status(ring_model.reads[reads_seen].value, ring_model.reads[reads_seen]);
   endfunction
 
+  // a change reaches the core within 16 ring cycles, and the channels act on it a clk cycle later
+  function automatic void quiesce_change(bit value, realtime from);
+    realtime settled;
+    settled = from + RING_LAG_EDGES * ring_period_ns + 2.0 * period_ns;
+    quiesce_target = value;
+    if (settled > quiesce_stable_after)
+      quiesce_stable_after = settled;
+  endfunction
+
+  function automatic bit quiesce_settled();
+    return $realtime > quiesce_stable_after;
+  endfunction
+
   function automatic void ring_drive();
     ring_slot_t slot;
     if (ring_queue.size() != 0) begin
@@ -832,6 +899,19 @@
     end
   endtask
 
+  task automatic wait_accepted_first(int unsigned id, int timeout, string label);
+    int waited;
+    waited = 0;
+    while (!model.requests.exists(id)) begin
+      @(posedge clk);
+      waited++;
+      if (waited > timeout) begin
+        fail($sformatf("%s: first transfer of request %0d not accepted in %0d cycles", label, id, timeout));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_sent(int unsigned id, int timeout, string label);
     int waited;
     waited = 0;
@@ -943,10 +1023,13 @@
     realtime oldest;
     sampled = record.command_time + ring_period_ns;
     oldest = sampled - RING_LAG_EDGES * ring_period_ns - 2.0 * period_ns;
-    if (value[7:3] !== 5'b0)
-      fail($sformatf("STATUS %h: bits 7:3 not zero", value));
+    if (value[7:4] !== 4'b0)
+      fail($sformatf("STATUS %h: bits 7:4 not zero", value));
     if (value[0] === 1'b1 && value[2:1] !== 2'b00)
       fail($sformatf("STATUS %h: overflow bits set while bit 0 says the core is in reset", value));
+    if (value[0] === 1'b1 && value[3] !== 1'b0)
+      fail($sformatf("STATUS %h: IDLE set while bit 0 says the core is in reset", value));
+    check_idle_bit(value, oldest, sampled);
     if (!rst_n && core_fall_time >= 0 && core_fall_time < record.command_time) begin
       if (value[0] !== 1'b1)
         fail($sformatf("STATUS %h: bit 0 clear while the core has been in reset since %0t", value, core_fall_time));
@@ -958,6 +1041,37 @@
     end
   endfunction
 
+  // IDLE must be a value that it held in the 16 ring cycles before the data byte was sampled, the
+  // cycle around that edge included
+  function automatic void check_idle_bit(logic [7:0] value, realtime oldest, realtime sampled);
+    bit low;
+    bit high;
+    bit either;
+    low = 1'b0;
+    high = 1'b0;
+    either = 1'b0;
+    for (longint index = cycle; index > 0 && index > cycle - HISTORY + 1; index--) begin
+      realtime at;
+      at = time_history[index % HISTORY];
+      if (at < oldest)
+        break;
+      if (at > sampled + period_ns)
+        continue;
+      case (idle_history[index % HISTORY])
+        IDLE_LOW: low = 1'b1;
+        IDLE_HIGH: high = 1'b1;
+        default: either = 1'b1;
+      endcase
+    end
+    if (either || (low && high))
+      return;
+    if (low && value[3] !== 1'b0)
+      fail($sformatf("STATUS %h: IDLE set though over the 16 ring cycles before the read the block held a request, a channel was ready or QUIESCE was clear",
+                     value));
+    if (high && value[3] !== 1'b1)
+      fail($sformatf("STATUS %h: IDLE clear though the block was quiesced and empty over the 16 ring cycles before the read", value));
+  endfunction
+
   function automatic void check_overflow_bit(logic seen, realtime overflow_time, realtime oldest,
                                              string kind, logic [7:0] value);
     if (core_fall_time > oldest)
@@ -2843,6 +2957,10 @@
         ring_write(register, 8'hA5);
         ring_read_checked(register, value);
       end
+
+    // CTRL back to 0 with bits 7:1 set, so the traffic goes on
+    ring_write(REG_CTRL, 8'hFE);
+    ring_read_checked(REG_CTRL, value);
     ring_read_checked(REG_STARVE_BOUND, earlier);
     ring_write(REG_ID, 8'h12);
     ring_read_checked(REG_ID, value);
@@ -2854,7 +2972,7 @@
     // frames for other nodes pass unchanged and do nothing here
     for (int other = 0; other < 8; other++)
       if (other != node)
-        for (int register = 0; register < 3; register++) begin
+        for (int register = 0; register < 4; register++) begin
           ring_frame(command_byte(1'b1, other, register), 8'(random32()));
           ring_frame(command_byte(1'b0, other, register), 8'(random32()));
         end
@@ -2862,6 +2980,9 @@
     ring_read_checked(REG_STARVE_BOUND, value);
     if (value !== earlier)
       fail($sformatf("a frame for another node changed STARVE_BOUND from %0d to %0d", earlier, value));
+    ring_read_checked(REG_CTRL, value);
+    if (value !== 8'h00)
+      fail($sformatf("a frame for another node changed CTRL to %h", value));
 
     odd_frames();
 
@@ -3129,6 +3250,836 @@
     rotation_check(16);
   endtask
 
+  // quiesce
+
+  task automatic write_ctrl(logic [7:0] value, output realtime sampled);
+    int unsigned seen;
+    seen = ctrl_writes_seen;
+    ring_write(REG_CTRL, value);
+    if (ctrl_writes_seen != seen + 1)
+      fail($sformatf("CTRL write of %h not performed", value));
+    sampled = ctrl_write_time;
+  endtask
+
+  // bits 7:1 are random, and the register must ignore them
+  task automatic set_quiesce(bit value, output realtime sampled);
+    write_ctrl({7'(random32()), value}, sampled);
+  endtask
+
+  task automatic settle_quiesce();
+    while (!quiesce_settled())
+      @(posedge clk);
+    @(posedge clk);
+  endtask
+
+  task automatic read_idle(output logic idle, output realtime sampled);
+    logic [7:0] value;
+    ring_read_t record;
+    bit ok;
+    ring_read(REG_STATUS, value, record, ok);
+    idle = value[3];
+    sampled = record.command_time + ring_period_ns;
+    if (!ok) begin
+      fail("STATUS read not answered");
+      idle = 1'bx;
+      sampled = $realtime;
+    end
+  endtask
+
+  // STATUS polled until IDLE reads 1, which it may only do after the last flit
+  task automatic await_idle(string label, int reads);
+    logic idle;
+    realtime sampled;
+    for (int i = 0; i < reads; i++) begin
+      read_idle(idle, sampled);
+      if (idle === 1'b1) begin
+        if (sampled <= last_flit_time)
+          fail($sformatf("%s: IDLE read 1 from a data byte sampled at %0t, before the last flit at %0t", label, sampled, last_flit_time));
+        if (!model.idle())
+          fail($sformatf("%s: IDLE read 1 with %0d requests open", label, model.open_count()));
+        $display("RESULT quiesce: %s, IDLE read 1 at STATUS read %0d, %0.1f ring cycles after the last flit",
+                 label, i + 1, (sampled - last_flit_time) / ring_period_ns);
+        return;
+      end
+    end
+    fail($sformatf("%s: IDLE still 0 after %0d STATUS reads, %0d requests and %0d data flits open",
+                   label, reads, model.open_count(), model.owed_data.size()));
+  endtask
+
+  // STATUS reads while the block holds a request
+  task automatic expect_busy(string label, int reads);
+    logic idle;
+    realtime sampled;
+    for (int i = 0; i < reads; i++) begin
+      read_idle(idle, sampled);
+      if (model.idle())
+        fail($sformatf("%s: the block emptied while IDLE was meant to stay 0", label));
+      if (idle !== 1'b0)
+        fail($sformatf("%s: IDLE read %b with %0d requests and %0d data flits open", label, idle,
+                       model.open_count(), model.owed_data.size()));
+    end
+  endtask
+
+  function automatic int channels_offering();
+    int count;
+    count = 0;
+    for (int c = 0; c < 4; c++)
+      if (stimulus.presenting[c] && req_valid[c] === 1'b1)
+        count++;
+    return count;
+  endfunction
+
+  function automatic longint requests_taken();
+    return model.accepted_reads + model.accepted_writes;
+  endfunction
+
+  function automatic void arm_accepts();
+    for (int c = 0; c < 4; c++) begin
+      accept_armed[c] = 1'b1;
+      first_accept[c] = -1.0;
+    end
+  endfunction
+
+  // after QUIESCE is cleared, each offering channel with room takes a transfer within 16 ring cycles
+  task automatic check_reopen(realtime from, int first, int last, string label);
+    realtime limit;
+    limit = from + RING_LAG_EDGES * ring_period_ns + 2.0 * period_ns + 0.01;
+    while ($realtime < limit + 4.0 * period_ns)
+      @(posedge clk);
+    for (int c = first; c <= last; c++) begin
+      if (first_accept[c] < 0.0)
+        fail($sformatf("%s: channel %0d took nothing in the 16 ring cycles after QUIESCE was cleared", label, c));
+      else if (first_accept[c] > limit)
+        fail($sformatf("%s: channel %0d took its first transfer %0.1f ring cycles after QUIESCE was cleared", label, c,
+                       (first_accept[c] - from) / ring_period_ns));
+    end
+    for (int c = 0; c < 4; c++)
+      accept_armed[c] = 1'b0;
+  endtask
+
+  // CTRL keeps bit 0 alone, REVISION ignores writes, and neither touches another register
+  task automatic quiesce_registers();
+    logic [7:0] value;
+    logic [7:0] bound;
+    logic [7:0] writes [$];
+    realtime sampled;
+    ring_read_checked(REG_CTRL, value);
+    if (value !== 8'h00)
+      fail($sformatf("CTRL read %h after the ring reset, expected 00", value));
+    ring_read_checked(REG_REVISION, value);
+    if (value !== REVISION_VALUE)
+      fail($sformatf("REVISION read %h, expected %h", value, REVISION_VALUE));
+    bound = 8'(2 + below(200));
+    set_starve_bound(bound);
+
+    writes = {8'hFE, 8'h01, 8'hFF, 8'h00, 8'h80, 8'h7F};
+    for (int i = 0; i < 4; i++)
+      writes.push_back(8'(random32()));
+    writes.push_back(8'hAA);
+    foreach (writes[i]) begin
+      write_ctrl(writes[i], sampled);
+      ring_read_checked(REG_CTRL, value);
+      if (value !== {7'b0, writes[i][0]})
+        fail($sformatf("CTRL read %h after a write of %h", value, writes[i]));
+    end
+    foreach (writes[i]) begin
+      ring_write(REG_REVISION, writes[i]);
+      ring_read_checked(REG_REVISION, value);
+      if (value !== REVISION_VALUE)
+        fail($sformatf("REVISION read %h after a write of %h", value, writes[i]));
+    end
+
+    ring_read_checked(REG_ID, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("ID read %h after CTRL and REVISION writes", value));
+    ring_read_checked(REG_STARVE_BOUND, value);
+    if (value !== bound)
+      fail($sformatf("STARVE_BOUND read %0d after CTRL and REVISION writes, %0d was written", value, bound));
+    ring_read_checked(REG_STATUS, value);
+    if (value[2:0] !== 3'b000)
+      fail($sformatf("STATUS %h after CTRL and REVISION writes", value));
+    write_ctrl(8'h01, sampled);
+    ring_write(REG_STARVE_BOUND, STARVE_BOUND_RESET);
+    ring_read_checked(REG_CTRL, value);
+    if (value !== 8'h01)
+      fail($sformatf("CTRL read %h after a STARVE_BOUND write, 01 before", value));
+
+    // frames for other nodes leave CTRL alone, set or clear
+    for (int round = 0; round < 2; round++) begin
+      for (int other = 0; other < 8; other++)
+        if (other != node)
+          ring_frame(command_byte(1'b1, other, REG_CTRL), round == 0 ? 8'h00 : 8'hFF);
+      ring_idle();
+      ring_read_checked(REG_CTRL, value);
+      if (value !== (round == 0 ? 8'h01 : 8'h00))
+        fail($sformatf("CTRL read %h after writes to other nodes", value));
+      if (round == 0)
+        write_ctrl(8'h00, sampled);
+    end
+    for (int register = 9; register < 16; register++) begin
+      ring_write(register, 8'hFF);
+      ring_read_checked(register, value);
+    end
+    settle_quiesce();
+    $display("RESULT quiesce: CTRL kept bit 0 of %0d writes, REVISION read %h after %0d writes, ID and STARVE_BOUND unchanged",
+             writes.size() + 3, REVISION_VALUE, writes.size());
+  endtask
+
+  // STATUS read right behind a CTRL write may show the old IDLE, but not 32 ring cycles on
+  task automatic quiesce_status_race();
+    string label;
+    drain(2000, "status race");
+    for (int round = 0; round < 4; round++) begin
+      bit value;
+      int read_base;
+      int first_new;
+      int reliable;
+      realtime written;
+      value = round % 2 == 0;
+      label = $sformatf("STATUS race, CTRL %0d, round %0d", value, round);
+      ring_idle();
+      read_base = ring_model.reads.size();
+      ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), value});
+      for (int i = 0; i < 16; i++) begin
+        if (round >= 2 && i % 4 == 1)
+          ring_queue.push_back('{valid: 1'b0, data: 8'h00});
+        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
+      end
+      ring_idle();
+      written = ctrl_write_time;
+      first_new = -1;
+      reliable = 0;
+      for (int i = read_base; i < ring_model.reads.size(); i++) begin
+        realtime sampled;
+        real after;
+        sampled = ring_model.reads[i].command_time + ring_period_ns;
+        after = (sampled - written) / ring_period_ns;
+        if (ring_model.reads[i].value[3] === value && first_new < 0)
+          first_new = int'(after);
+        if (after > 32.01) begin
+          reliable++;
+          if (ring_model.reads[i].value[3] !== value)
+            fail($sformatf("%s: STATUS read %0.0f ring cycles after the CTRL write returned IDLE %b",
+                           label, after, ring_model.reads[i].value[3]));
+        end
+      end
+      if (ring_model.reads.size() - read_base != 16)
+        fail($sformatf("%s: %0d of 16 STATUS reads answered", label, ring_model.reads.size() - read_base));
+      if (reliable < 2)
+        fail($sformatf("%s: only %0d reads came 32 ring cycles after the write", label, reliable));
+      $display("RESULT quiesce: %s, IDLE first read as %b %0d ring cycles after the write", label, value, first_new);
+      settle_quiesce();
+    end
+  endtask
+
+  // CTRL written in mid-traffic, so that nothing new is taken, all taken before is sent and IDLE follows the last flit
+  task automatic quiesce_mid_traffic(int round);
+    string label;
+    realtime written;
+    longint taken;
+    longint headers;
+    logic idle;
+    realtime sampled;
+    int waited;
+    label = $sformatf("quiesce in traffic, round %0d", round);
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    link_mode = round == 0 ? LINK_RANDOM : LINK_ALWAYS;
+    link_pct = 70;
+    traffic_all(1'b1, 100, 50, 50, 3, 25, 10, 15, 1'b0);
+    wait_cycles(150 + below(200));
+    headers = model.headers;
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    taken = requests_taken();
+    waited = 0;
+    while (!model.idle() && waited < 3000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!model.idle())
+      fail($sformatf("%s: %0d requests still open 3000 cycles after QUIESCE took effect", label, model.open_count()));
+    if (channels_offering() != 4)
+      fail($sformatf("%s: only %0d channels offered a request while quiesced", label, channels_offering()));
+    await_idle(label, 30);
+    wait_cycles(60);
+    if (requests_taken() != taken)
+      fail($sformatf("%s: %0d requests accepted while QUIESCE was in effect", label, requests_taken() - taken));
+    $display("RESULT quiesce: %s, %0d headers sent after the CTRL write, none accepted while in effect, 4 channels offering",
+             label, model.headers - headers);
+
+    // cleared after IDLE, the channels open again and IDLE reads 0 once the clear is back
+    arm_accepts();
+    set_quiesce(1'b0, written);
+    check_reopen(written, 0, 3, label);
+    while ($realtime < written + 33.0 * ring_period_ns)
+      @(posedge ring_clk);
+    read_idle(idle, sampled);
+    if (idle !== 1'b0)
+      fail($sformatf("%s: IDLE read %b more than 32 ring cycles after QUIESCE was cleared under traffic", label, idle));
+    wait_cycles(200);
+    link_mode = LINK_ALWAYS;
+    drain(4000, label);
+  endtask
+
+  // QUIESCE between the two transfers of a write takes the second and nothing after it
+  task automatic quiesce_mid_write();
+    string label;
+    int unsigned writes [4];
+    int unsigned followers [4];
+    int delays [4];
+    realtime written;
+    label = "quiesce between the transfers of a write";
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    link_mode = LINK_ALWAYS;
+    drain(2000, label);
+    stall_expected = 1'b1;
+    delays = '{0, 1 + below(3), 8 + below(10), 40 + below(40)};
+    for (int c = 0; c < 4; c++) begin
+      writes[c] = send_request(c, 1'b1, below(2), 1'b0, fresh_line(c), 0, 1000000);
+      followers[c] = send_request(c, chance(50), below(2), 1'b0, fresh_line(c), 0, 0);
+    end
+    for (int c = 0; c < 4; c++) begin
+      int waited;
+      waited = 0;
+      while (!model.requests.exists(writes[c]) && waited < 100) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (!model.mid_write(c))
+        fail($sformatf("%s: channel %0d did not take the first transfer of its write", label, c));
+    end
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+
+    // beat 1 offered at once or up to 80 cycles after QUIESCE took effect
+    for (int c = 0; c < 4; c++)
+      stimulus.gap_left[c] = delays[c];
+    for (int c = 0; c < 4; c++)
+      wait_accepted(writes[c], 200, $sformatf("%s, beat 1 of channel %0d offered %0d cycles in", label, c, delays[c]));
+    wait_cycles(100);
+    for (int c = 0; c < 4; c++) begin
+      if (model.requests.exists(followers[c]))
+        fail($sformatf("%s: channel %0d took the request behind its write", label, c));
+      if (!stimulus.presenting[c])
+        fail($sformatf("%s: channel %0d offered nothing behind its write", label, c));
+    end
+    await_idle(label, 20);
+    $display("RESULT quiesce: %s, beat 1 taken on every channel with delays %0d %0d %0d %0d, the requests behind held",
+             label, delays[0], delays[1], delays[2], delays[3]);
+    stall_expected = 1'b0;
+    set_quiesce(1'b0, written);
+    for (int c = 0; c < 4; c++)
+      wait_accepted(followers[c], 200, label);
+    drain(2000, label);
+  endtask
+
+  // IDLE stays 0 while a request waits for a credit, for flit_ready or for its data flit
+  task automatic quiesce_held_idle();
+    string label;
+    int unsigned read_id;
+    int unsigned write_id;
+    int unsigned ids [$];
+    realtime written;
+    int waited;
+    label = "IDLE with credits withheld";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    spend_req_credits();
+    spend_credits();
+    credit_mode_req = CREDIT_MANUAL;
+    credit_mode_rwd = CREDIT_MANUAL;
+    manual_req.delete();
+    manual_rwd.delete();
+    stall_expected = 1'b1;
+    read_id = send_request(below(4), 1'b0, below(2), 1'b0, random_line(), 0, 0);
+    write_id = send_request(below(4), 1'b1, below(2), below(2), random_line(), 0, 0);
+    wait_accepted(read_id, 100, label);
+    wait_accepted(write_id, 100, label);
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    expect_busy({label, ", both waiting"}, 3);
+    manual_req.push_back(1);
+    wait_sent(read_id, 100, label);
+    expect_busy({label, ", the write waiting"}, 3);
+    manual_rwd.push_back(1);
+    wait_sent(write_id, 100, label);
+    await_idle(label, 20);
+    stall_expected = 1'b0;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+
+    // the link holds a header flit, then a data flit
+    label = "IDLE with flit_ready low";
+    set_quiesce(1'b0, written);
+    settle_quiesce();
+    stall_expected = 1'b1;
+    link_mode = LINK_STALL;
+    for (int c = 0; c < 4; c++)
+      ids.push_back(send_request(c, 1'b1, below(2), 1'b0, fresh_line(c), 0, 0));
+    ids.push_back(send_request(below(4), 1'b0, below(2), 1'b0, random_line(), 0, 0));
+    foreach (ids[i])
+      wait_accepted(ids[i], 100, label);
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    if (flit_valid !== 1'b1)
+      fail($sformatf("%s: no flit offered to the stalled link", label));
+    expect_busy({label, ", a header flit held"}, 3);
+    link_mode = LINK_ALWAYS;
+    waited = 0;
+    while (model.owed_data.size() == 0 && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    link_mode = LINK_STALL;
+    wait_cycles(4);
+    if (model.owed_data.size() == 0)
+      fail($sformatf("%s: no data flit owed after the header flit", label));
+    expect_busy({label, ", a data flit owed"}, 3);
+    link_mode = LINK_ALWAYS;
+    wait_all_sent(ids, 100, label);
+    await_idle(label, 20);
+    stall_expected = 1'b0;
+    set_quiesce(1'b0, written);
+    settle_quiesce();
+  endtask
+
+  // QUIESCE cleared while writes wait for RwD credits, then reads flow again and the order holds
+  task automatic quiesce_clear_early();
+    string label;
+    realtime written;
+    longint taken;
+    int held;
+    label = "quiesce cleared before IDLE";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    spend_credits();
+    credit_mode_rwd = CREDIT_NONE;
+    stall_expected = 1'b1;
+    for (int c = 0; c < 2; c++)
+      set_traffic(c, 1'b1, 100, 100, 50, 4, 25, 15, 20, 1'b0);
+    for (int c = 2; c < 4; c++)
+      set_traffic(c, 1'b1, 100, 0, 50, 0, 10, 10, 0, 1'b0);
+    wait_cycles(100 + below(100));
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    taken = requests_taken();
+    expect_busy(label, 2);
+    held = model.open_of_kind(1'b1);
+    if (held == 0)
+      fail($sformatf("%s: no write held by its credits", label));
+    if (requests_taken() != taken)
+      fail($sformatf("%s: %0d requests accepted while QUIESCE was in effect", label, requests_taken() - taken));
+    arm_accepts();
+    set_quiesce(1'b0, written);
+    check_reopen(written, 2, 3, label);
+    wait_cycles(200);
+    credit_mode_rwd = CREDIT_TRICKLE;
+    wait_cycles(300);
+    stall_expected = 1'b0;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(4000, label);
+    $display("RESULT quiesce: %s, %0d writes waited on credits across the clear, reads taken again, all sent in order",
+             label, held);
+  endtask
+
+  // CTRL written several times in a row, the core ending with the last value
+  task automatic quiesce_rapid_writes();
+    for (int round = 0; round < 4; round++) begin
+      string label;
+      bit last;
+      int count;
+      int unsigned seen;
+      longint taken;
+      logic [7:0] value;
+      realtime written;
+      last = round % 2 == 0;
+      count = 2 + below(5);
+      label = $sformatf("%0d CTRL writes back to back, the last %0d", count, last);
+      link_mode = LINK_ALWAYS;
+      credit_mode_req = CREDIT_PLENTY;
+      credit_mode_rwd = CREDIT_PLENTY;
+      traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
+      wait_cycles(60 + below(60));
+      ring_idle();
+      seen = ctrl_writes_seen;
+      for (int i = 0; i < count; i++)
+        ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), 1'((last + count - 1 - i) % 2)});
+      ring_idle();
+      if (ctrl_writes_seen != seen + count)
+        fail($sformatf("%s: %0d of the writes performed", label, ctrl_writes_seen - seen));
+      settle_quiesce();
+      ring_read_checked(REG_CTRL, value);
+      if (value !== {7'b0, last})
+        fail($sformatf("%s: CTRL read %h", label, value));
+      taken = requests_taken();
+      wait_cycles(300);
+      if (last && requests_taken() != taken)
+        fail($sformatf("%s: %0d requests accepted after the last write reached the core", label, requests_taken() - taken));
+      if (!last && requests_taken() == taken)
+        fail($sformatf("%s: no request accepted after the last write reached the core", label));
+      $display("RESULT quiesce: %s, %0d requests accepted in the 300 cycles after", label, requests_taken() - taken);
+      if (last) begin
+        await_idle(label, 20);
+        set_quiesce(1'b0, written);
+        settle_quiesce();
+      end
+    end
+    drain(3000, "rapid CTRL writes");
+  endtask
+
+  // core reset during quiesce, after which ready rises as ever and transfers are taken until CTRL is back in the core
+  task automatic quiesce_core_reset();
+    string label;
+    logic [7:0] value;
+    realtime written;
+    longint taken;
+    label = "core reset during quiesce";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    spend_req_credits();
+    spend_credits();
+    credit_mode_req = CREDIT_NONE;
+    credit_mode_rwd = CREDIT_NONE;
+    stall_expected = 1'b1;
+    traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
+    wait_cycles(80);
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    if (model.open_count() == 0)
+      fail($sformatf("%s: nothing held by credits before the reset", label));
+    expect_busy(label, 1);
+
+    core_reset_assert(0.2 + 0.6 * real'(below(100)) / 100.0);
+    stall_expected = 1'b0;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    wait_ring(4);
+    ring_read_checked(REG_STATUS, value);
+    if (value[0] !== 1'b1 || value[3] !== 1'b0)
+      fail($sformatf("%s: STATUS %h during the reset, expected bit 0 set and IDLE clear", label, value));
+    ring_read_checked(REG_CTRL, value);
+    if (value !== 8'h01)
+      fail($sformatf("%s: CTRL read %h during the core reset, the ring keeps 01", label, value));
+
+    // one request on each channel across the release, more behind it
+    first_access_prepare();
+    for (int c = 0; c < 4; c++)
+      for (int i = 0; i < 100; i++)
+        void'(send_request(c, chance(50), below(2), 1'b0, fresh_line(c), 0, 0));
+    core_reset_release(0.15 + 0.7 * real'(below(100)) / 100.0);
+    first_access_check(label);
+    for (int c = 0; c < 4; c++)
+      if (model.requests.exists(first_ids[c]) && rise_edges.size() != 0 &&
+          model.requests[first_ids[c]].accept_cycle - release_cycle + 1 != rise_edges[rise_edges.size() - 1])
+        fail($sformatf("%s: channel %0d took its first transfer at edge %0d after the release, ready rose at edge %0d",
+                       label, c, model.requests[first_ids[c]].accept_cycle - release_cycle + 1,
+                       rise_edges[rise_edges.size() - 1]));
+    settle_quiesce();
+    taken = requests_taken();
+    wait_cycles(200);
+    if (requests_taken() != taken)
+      fail($sformatf("%s: %0d requests accepted after CTRL reached the core again", label, requests_taken() - taken));
+    if (channels_offering() != 4)
+      fail($sformatf("%s: only %0d channels offered a request while quiesced", label, channels_offering()));
+    if (taken < 4)
+      fail($sformatf("%s: only %0d requests taken after the release", label, taken));
+    $display("RESULT quiesce: %s, %0d requests taken between the release and QUIESCE reaching the core", label, taken);
+    await_idle(label, 30);
+    arm_accepts();
+    set_quiesce(1'b0, written);
+    check_reopen(written, 0, 3, label);
+    drain(3000, label);
+  endtask
+
+  // ring reset released, then a frame whose command byte lands on the fifth ring edge
+  task automatic ring_release_frame(logic [7:0] command, logic [7:0] data, output realtime released);
+    ring_idle();
+    @(posedge ring_clk);
+    #(ring_period_ns * 0.3);
+    ring_rst_n = 1'b0;
+    wait_ring(10);
+    #(ring_period_ns * 0.5);
+    ring_rst_n = 1'b1;
+    released = $realtime;
+    repeat (3)
+      ring_queue.push_back('{valid: 1'b0, data: 8'h00});
+    ring_frame(command, data);
+  endtask
+
+  // ring reset during quiesce, the channels closed while it lasts and open again after it
+  task automatic quiesce_ring_reset();
+    string label;
+    realtime written;
+    longint taken;
+    int read_base;
+    int unsigned seen;
+    logic [7:0] value;
+    realtime released;
+    label = "ring reset during quiesce";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    set_quiesce(1'b1, written);
+    settle_quiesce();
+    await_idle(label, 10);
+    traffic_all(1'b1, 100, 50, 50, 0, 10, 0, 10, 1'b1);
+    wait_cycles(40);
+    taken = requests_taken();
+    arm_accepts();
+    read_base = ring_model.reads.size();
+    ring_release_frame(command_byte(1'b0, node, REG_CTRL), 8'(random32()), released);
+    if (requests_taken() != taken)
+      fail($sformatf("%s: %0d requests accepted while the ring was in reset", label, requests_taken() - taken));
+    check_reopen(released, 0, 3, label);
+    if (ring_model.reads.size() == read_base)
+      fail($sformatf("%s: CTRL read at the fifth ring edge after the release not answered", label));
+    else if (ring_model.reads[read_base].register != REG_CTRL || ring_model.reads[read_base].value !== 8'h00)
+      fail($sformatf("%s: register %0d read %h at the fifth ring edge after the release, expected CTRL 00", label,
+                     ring_model.reads[read_base].register, ring_model.reads[read_base].value));
+    $display("RESULT quiesce: %s, channels open again %0.1f ring cycles after the release", label,
+             (first_accept[0] - released) / ring_period_ns);
+
+    // a CTRL write at the first frame the node must take after a ring reset
+    label = "CTRL write at the fifth ring edge after a ring reset";
+    wait_cycles(100);
+    seen = ctrl_writes_seen;
+    ring_release_frame(command_byte(1'b1, node, REG_CTRL), 8'h01, released);
+    ring_idle();
+    if (ctrl_writes_seen != seen + 1)
+      fail($sformatf("%s: not performed", label));
+    ring_read_checked(REG_CTRL, value);
+    if (value !== 8'h01)
+      fail($sformatf("%s: CTRL read %h", label, value));
+    settle_quiesce();
+    taken = requests_taken();
+    wait_cycles(200);
+    if (requests_taken() != taken)
+      fail($sformatf("%s: %0d requests accepted after the write reached the core", label, requests_taken() - taken));
+    await_idle(label, 30);
+    set_quiesce(1'b0, written);
+    settle_quiesce();
+    drain(3000, label);
+  endtask
+
+  // CTRL written without the idle ring cycles of ring_write, to keep the trials below short
+  task automatic quick_quiesce(bit value);
+    int unsigned seen;
+    int waited;
+    seen = ctrl_writes_seen;
+    ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), value});
+    waited = 0;
+    while (ctrl_writes_seen == seen && waited < 20) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    if (ctrl_writes_seen == seen)
+      fail($sformatf("CTRL write of %0d not performed", value));
+  endtask
+
+  // A write's beat 1 taken under quiesce passes through the port register of its channel while the
+  // block holds nothing else, and waits in its queue for an RwD credit. IDLE must read 0 throughout,
+  // so STATUS is read back to back around the transfer, one channel at a time.
+  task automatic quiesce_beat_trials(int trials);
+    string label;
+    realtime written;
+    label = "beat 1 under quiesce";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    spend_credits();
+    credit_mode_rwd = CREDIT_MANUAL;
+    manual_rwd.delete();
+    stall_expected = 1'b1;
+    for (int trial = 0; trial < trials; trial++) begin
+      int channel;
+      int unsigned id;
+      channel = trial % 4;
+      quick_quiesce(1'b0);
+      id = send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 1000000);
+      wait_accepted_first(id, 200, label);
+      quick_quiesce(1'b1);
+      settle_quiesce();
+      for (int i = 0; i < 4; i++)
+        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
+      wait_cycles(1 + below(6));
+      stimulus.gap_left[channel] = 0;
+      wait_accepted(id, 100, label);
+      while (ring_queue.size() != 0)
+        @(posedge ring_clk);
+      wait_ring(3);
+      if (model.requests[id].sent)
+        fail($sformatf("%s: write %0d sent without an RwD credit", label, id));
+      manual_rwd.push_back(1);
+      wait_sent(id, 100, label);
+    end
+    stall_expected = 1'b0;
+    credit_mode_rwd = CREDIT_PLENTY;
+    set_quiesce(1'b0, written);
+    settle_quiesce();
+    $display("RESULT quiesce: %s, %0d writes with STATUS read around beat 1", label, trials);
+  endtask
+
+  // A read offered in the clk cycle in which the core's copy of QUIESCE becomes 1 is taken, and sits in
+  // the port register while the block holds nothing else. Without a Req credit it then stays open, so
+  // IDLE must read 0 in the STATUS reads queued behind the CTRL write. The cycle is aimed at from the
+  // fall of reqN_ready in the trial before, since the crossing's lag is known only to 16 ring cycles.
+  task automatic quiesce_edge_trials(int trials);
+    string label;
+    realtime written;
+    int lag;
+    int hits;
+    int early;
+    int late;
+    label = "read taken as QUIESCE takes effect";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    spend_req_credits();
+    credit_mode_req = CREDIT_MANUAL;
+    manual_req.delete();
+    stall_expected = 1'b1;
+    lag = 8;
+    hits = 0;
+    early = 0;
+    late = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      int channel;
+      int unsigned id;
+      int unsigned seen;
+      longint start;
+      longint fall;
+      bit offered;
+      channel = trial % 4;
+      quick_quiesce(1'b0);
+      settle_quiesce();
+      if (!model.idle() || req_ready !== 4'b1111)
+        fail($sformatf("%s, trial %0d: block not empty and open before the CTRL write", label, trial));
+
+      seen = ctrl_writes_seen;
+      ring_frame(command_byte(1'b1, node, REG_CTRL), {7'(random32()), 1'b1});
+      for (int i = 0; i < 8; i++)
+        ring_frame(command_byte(1'b0, node, REG_STATUS), 8'(random32()));
+      while (ctrl_writes_seen == seen)
+        @(posedge ring_clk);
+      start = cycle;
+
+      // the read is offered after the edge before the one at which ready fell last time
+      offered = 1'b0;
+      fall = -1;
+      for (int waited = 0; waited < 200 && (fall < 0 || !offered); waited++) begin
+        @(posedge clk);
+        if (!offered && cycle >= start + lag - 1) begin
+          id = send_request(channel, 1'b0, below(2), 1'b0, fresh_line(channel), 0, 0);
+          offered = 1'b1;
+        end
+        @(negedge clk);
+        if (fall < 0 && req_ready === 4'b0000)
+          fall = cycle;
+      end
+      if (fall < 0 || !offered) begin
+        fail($sformatf("%s, trial %0d: ready did not fall in 200 cycles after the CTRL write", label, trial));
+        break;
+      end
+      lag = int'(fall - start);
+
+      while (ring_queue.size() != 0)
+        @(posedge ring_clk);
+      wait_ring(3);
+      if (model.requests.exists(id)) begin
+        if (model.requests[id].accept_cycle == fall)
+          hits++;
+        else
+          early++;
+        if (model.requests[id].sent)
+          fail($sformatf("%s, trial %0d: read %0d sent without a Req credit", label, trial, id));
+      end else begin
+        late++;
+        quick_quiesce(1'b0);
+        wait_accepted(id, 200, label);
+      end
+      manual_req.push_back(1);
+      wait_sent(id, 100, label);
+    end
+    stall_expected = 1'b0;
+    credit_mode_req = CREDIT_PLENTY;
+    set_quiesce(1'b0, written);
+    settle_quiesce();
+    if (hits < trials / 4)
+      fail($sformatf("%s: only %0d of %0d reads taken at the edge at which ready fell", label, hits, trials));
+    $display("RESULT quiesce: %s, %0d of %0d reads taken at the edge, %0d before it, %0d after",
+             label, hits, trials, early, late);
+  endtask
+
+  // A write's header flit is taken and the link holds off its data flit, which is then the only thing
+  // in the block that keeps IDLE at 0.
+  task automatic quiesce_data_owed();
+    string label;
+    realtime written;
+    label = "IDLE with only a data flit owed";
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    drain(2000, label);
+    stall_expected = 1'b1;
+    for (int channel = 0; channel < 4; channel++) begin
+      int unsigned id;
+      int waited;
+      link_mode = LINK_STALL;
+      id = send_request(channel, 1'b1, below(2), 1'b0, fresh_line(channel), 0, 0);
+      wait_accepted(id, 100, label);
+      set_quiesce(1'b1, written);
+      settle_quiesce();
+      link_mode = LINK_ALWAYS;
+      waited = 0;
+      while (model.owed_data.size() == 0 && waited < 100) begin
+        @(posedge clk);
+        waited++;
+      end
+      link_mode = LINK_STALL;
+      wait_cycles(4);
+      if (model.owed_data.size() != 1 || model.open_count() != 0)
+        fail($sformatf("%s: %0d data flits owed and %0d requests open, expected the data flit of write %0d alone",
+                       label, model.owed_data.size(), model.open_count(), id));
+      expect_busy($sformatf("%s, channel %0d", label, channel), 3);
+      link_mode = LINK_ALWAYS;
+      await_idle(label, 20);
+      set_quiesce(1'b0, written);
+      settle_quiesce();
+    end
+    stall_expected = 1'b0;
+    $display("RESULT quiesce: %s, IDLE read 0 with the data flit held and 1 after it, on every channel", label);
+  endtask
+
+  task automatic test_quiesce();
+    link_mode = LINK_ALWAYS;
+    credit_mode_req = CREDIT_PLENTY;
+    credit_mode_rwd = CREDIT_PLENTY;
+    quiesce_registers();
+    quiesce_status_race();
+    for (int round = 0; round < 2; round++)
+      quiesce_mid_traffic(round);
+    quiesce_mid_write();
+    quiesce_beat_trials(128);
+    quiesce_edge_trials(64);
+    quiesce_held_idle();
+    quiesce_data_owed();
+    quiesce_clear_early();
+    quiesce_rapid_writes();
+    quiesce_core_reset();
+    quiesce_ring_reset();
+  endtask
+
   // watchdog
   initial begin : watchdog
     wait (started);
@@ -3198,6 +4149,7 @@
       "core_reset": test_core_reset();
       "ring": test_ring();
       "fairness": test_fairness();
+      "quiesce": test_quiesce();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
