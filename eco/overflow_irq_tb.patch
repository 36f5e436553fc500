--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=registers",
       "+test=core_reset",
       "+test=axil_reset",
-      "+test=random +seed=2 +stall_pct=30"
+      "+test=random +seed=2 +stall_pct=30",
+      "+test=overflow +overflow_irq=timing",
+      "+test=overflow +overflow_irq=resets"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/tiler_tb.sv
+++ b/tb/tiler_tb.sv
@@ -14,7 +14,21 @@
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
+  localparam logic [11:0] ADDRESS_TARGET = 12'h00C;
+  localparam logic [11:0] ADDRESS_LIST_BASE = 12'h010;
+  localparam logic [11:0] ADDRESS_POOL_BLOCKS = 12'h014;
+  localparam logic [11:0] ADDRESS_COMMAND = 12'h018;
+  localparam logic [11:0] ADDRESS_TRI_COUNT = 12'h020;
   localparam logic [11:0] ADDRESS_ENTRY_COUNT = 12'h02C;
+  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h030;
+
+  localparam logic [31:0] CTRL_ENABLE = 32'h01;
+  localparam logic [31:0] CTRL_IRQ_EN = 32'h08;
+  localparam logic [31:0] CTRL_IRQ_OVERFLOW = 32'h10;
+  localparam logic [31:0] STATUS_OVERFLOW = 32'h02;
+  localparam logic [31:0] STATUS_BUS_ERROR = 32'h04;
+  localparam logic [31:0] STATUS_STICKY = 32'h0F;
+  localparam logic [31:0] STATUS_INIT = 32'h200;
 
   // Run settings
   string test_name;
@@ -24,6 +38,7 @@
   int latency_limit;
   int latency_floor;
   real period_ns;
+  string overflow_irq_test;
 
   typedef enum int {STREAM_AW, STREAM_W, STREAM_B, STREAM_LITE, STREAM_RESET} stream_t;
   longint unsigned streams[5];
@@ -135,6 +150,8 @@
       latency_floor = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.9375;
+    if (!$value$plusargs("overflow_irq=%s", overflow_irq_test))
+      overflow_irq_test = "";
 
     foreach (streams[index])
       streams[index] = (64'(index + 1) << 48) + 64'(seed);
@@ -356,6 +373,7 @@
   longint responses_at_marker;
   bit marker_open;
   bit master_idle_expected;
+  bit last_beat_marker;
 
   initial begin
     tri_valid = 1'b0;
@@ -369,6 +387,7 @@
     responses_at_marker = 0;
     marker_open = 1'b0;
     master_idle_expected = 1'b1;
+    last_beat_marker = 1'b0;
   end
 
   always @(posedge clk) begin
@@ -380,6 +399,7 @@
     end else begin
       if (tri_valid && tri_ready) begin
         check_beat_timing();
+        last_beat_marker = tri_data[127];
         if (tri_data[127]) begin
           markers_accepted++;
           marker_open = 1'b1;
@@ -444,6 +464,7 @@
   int lite_response_delay;
   bit enable_shadow;
   bit irq_enable_shadow;
+  bit irq_overflow_shadow;
 
   initial begin
     s_axil_awvalid = 1'b0;
@@ -466,6 +487,7 @@
     lite_response_delay = 0;
     enable_shadow = 1'b0;
     irq_enable_shadow = 1'b0;
+    irq_overflow_shadow = 1'b0;
   end
 
   always @(posedge axil_clk) begin
@@ -589,6 +611,7 @@
     if (control) begin
       enable_shadow = data[0];
       irq_enable_shadow = data[3];
+      irq_overflow_shadow = data[4];
       irq_enable_open = 1'b0;
       irq_enable_edges = 0;
     end
@@ -596,17 +619,20 @@
 
   // Interrupt
   // IRQ_EN is known from our own CTRL writes, and irq must follow it one
-  // register-slave cycle after the write response. PASS_DONE and BUS_ERROR
-  // are learned from STATUS reads. While a read waits for its data they can
-  // only rise, since our master has no W1C in flight, so a read that shows
-  // neither bit means irq was low at its address handshake, and a read that
-  // shows one means irq is high one cycle after the data. A core reset inside
-  // the read clears the bits and skips the check.
+  // register-slave cycle after the write response. PASS_DONE and BUS_ERROR,
+  // and OVERFLOW while IRQ_OVERFLOW is set, are learned from STATUS reads.
+  // While a read waits for its data they can only rise, since our master has
+  // no W1C in flight, so a read that shows no cause means irq was low at its
+  // address handshake, and a read that shows one means irq is high one cycle
+  // after the data. A core reset inside the read clears the bits and skips
+  // the check.
   bit irq_enable_open;
   int irq_enable_edges;
   int core_resets;
   bit status_read_open;
   bit status_irq_enabled;
+  bit status_overflow_enabled;
+  bit status_overflow_masked;
   logic status_irq;
   int status_core_resets;
   bit irq_due;
@@ -619,6 +645,8 @@
     core_resets = 0;
     status_read_open = 1'b0;
     status_irq_enabled = 1'b0;
+    status_overflow_enabled = 1'b0;
+    status_overflow_masked = 1'b0;
     status_irq = 1'b0;
     status_core_resets = 0;
     irq_due = 1'b0;
@@ -630,6 +658,10 @@
     return !irq_enable_open && irq_enable_edges >= 2 && irq_enable_shadow == value;
   endfunction
 
+  function automatic bit irq_overflow_settled(bit value);
+    return !irq_enable_open && irq_enable_edges >= 2 && irq_overflow_shadow == value;
+  endfunction
+
   always @(negedge rst_n)
     core_resets++;
 
@@ -653,10 +685,12 @@
       if (s_axil_rvalid && s_axil_rready && status_read_open) begin
         status_read_open = 1'b0;
         if (status_irq_enabled && irq_enable_settled(1'b1) && rst_n && core_resets == status_core_resets) begin
-          if (s_axil_rdata[0] || s_axil_rdata[2]) begin
+          if (s_axil_rdata[0] || s_axil_rdata[2]
+              || (s_axil_rdata[1] && status_overflow_enabled && irq_overflow_settled(1'b1))) begin
             irq_due = 1'b1;
             irq_due_status = s_axil_rdata;
-          end else if (status_irq !== 1'b0) begin
+          end else if ((!s_axil_rdata[1] || (status_overflow_masked && irq_overflow_settled(1'b0)))
+                       && status_irq !== 1'b0) begin
             mismatch($sformatf("irq was %b at the address of a STATUS read that returned %h", status_irq, s_axil_rdata));
           end
         end
@@ -665,6 +699,8 @@
       if (s_axil_arvalid && s_axil_arready) begin
         status_read_open = s_axil_araddr[11:2] == ADDRESS_STATUS[11:2];
         status_irq_enabled = irq_enable_settled(1'b1);
+        status_overflow_enabled = irq_overflow_settled(1'b1);
+        status_overflow_masked = irq_overflow_settled(1'b0);
         status_irq = irq;
         status_core_resets = core_resets;
       end
@@ -673,6 +709,156 @@
     end
   end
 
+  // Interrupt model
+  // irq at axil_clk edge n must equal IRQ_EN and its causes, taken from CTRL
+  // after edge n - 1 and from the sticky bits after the clk edge one core
+  // period before edge n. CTRL follows our own writes from the edge where
+  // s_axil_bvalid rises, and a W1C acts one core period after that edge. The
+  // sticky bits are known from a core reset, or from a STATUS read once a pass
+  // has ended, until the next beat is taken. A STATUS read returns the same
+  // sticky bits that irq takes at the edge where s_axil_rvalid rises, so every
+  // such read also fixes irq at that edge, whether the bits are known or not.
+  // The edges of axil_clk fall on even values of cycle, and each is judged at
+  // the clk edge after it.
+  localparam int IRQ_LOG = 256;
+
+  logic [4:0] ctrl_model;
+  logic [3:0] sticky_model;
+  logic [3:0] sticky_before;
+  bit sticky_known;
+  bit sticky_known_before;
+  bit core_idle;
+  bit bvalid_before;
+  bit rvalid_before;
+  bit axil_reset_before;
+  bit axil_reset_at_edge;
+  bit core_reset_before;
+  logic irq_last;
+  bit irq_model_shown;
+  logic irq_log[IRQ_LOG];
+  longint write_effect_cycle;
+  longint read_effect_cycle;
+  longint core_reset_edge;
+  longint axil_reset_edge;
+  int irq_rises;
+  int irq_falls;
+  int irq_exact_checks;
+
+  initial begin
+    ctrl_model = '0;
+    sticky_model = '0;
+    sticky_before = '0;
+    sticky_known = 1'b1;
+    sticky_known_before = 1'b1;
+    core_idle = 1'b1;
+    bvalid_before = 1'b0;
+    rvalid_before = 1'b0;
+    axil_reset_before = 1'b1;
+    axil_reset_at_edge = 1'b1;
+    core_reset_before = 1'b1;
+    irq_last = 1'b0;
+    irq_model_shown = 1'b0;
+    foreach (irq_log[index])
+      irq_log[index] = 1'bx;
+    write_effect_cycle = -1;
+    read_effect_cycle = -1;
+    core_reset_edge = -1;
+    axil_reset_edge = -1;
+    irq_rises = 0;
+    irq_falls = 0;
+    irq_exact_checks = 0;
+  end
+
+  function automatic logic irq_expected(logic [4:0] control, logic [3:0] sticky);
+    return control[3] && (sticky[0] || sticky[2] || (control[4] && sticky[1]));
+  endfunction
+
+  always @(posedge clk) begin
+    logic [3:0] clear_mask;
+    logic expected;
+    bit judged;
+    clear_mask = '0;
+
+    if (cycle % 2 == 1) begin
+
+      // irq after the last register-slave edge
+      irq_log[int'((cycle - 1) % IRQ_LOG)] = irq;
+      judged = 1'b1;
+      expected = 1'b0;
+      if (!axil_reset_before && ctrl_model[3]) begin
+        judged = sticky_known_before;
+        expected = irq_expected(ctrl_model, sticky_before);
+      end
+      // Reported once for each stretch, to keep the log short
+      if (cycle >= 4 && judged) begin
+        irq_exact_checks++;
+        if (irq !== expected && !irq_model_shown)
+          mismatch($sformatf("irq is %b after the axil_clk edge at cycle %0d, expected %b from CTRL %h and sticky bits %h",
+                             irq, cycle - 1, expected, ctrl_model, sticky_before));
+      end
+      irq_model_shown = cycle >= 4 && judged && irq !== expected;
+      if (irq === 1'b1 && irq_last === 1'b0)
+        irq_rises++;
+      if (irq === 1'b0 && irq_last === 1'b1)
+        irq_falls++;
+      irq_last = irq;
+
+      // Read data
+      if (s_axil_rvalid === 1'b1 && !rvalid_before && master_state == MASTER_READ)
+        read_effect_cycle = cycle - 1;
+      if (s_axil_rvalid === 1'b1 && !rvalid_before && master_state == MASTER_READ
+          && current_access.address[11:2] == ADDRESS_STATUS[11:2]) begin
+        if (!axil_reset_before && irq !== irq_expected(ctrl_model, s_axil_rdata[3:0]))
+          mismatch($sformatf("irq is %b at the edge where STATUS read %h with CTRL %h", irq, s_axil_rdata, ctrl_model));
+        if (sticky_known_before && s_axil_rdata[3:0] !== sticky_before)
+          mismatch($sformatf("STATUS read %h, expected sticky bits %h", s_axil_rdata, sticky_before));
+        if (core_idle && !$isunknown(s_axil_rdata[3:0])) begin
+          sticky_before = s_axil_rdata[3:0];
+          sticky_model = s_axil_rdata[3:0];
+          sticky_known_before = 1'b1;
+          sticky_known = 1'b1;
+        end
+      end
+
+      // Register write taking effect
+      if (s_axil_bvalid === 1'b1 && !bvalid_before && master_state == MASTER_WRITE) begin
+        write_effect_cycle = cycle - 1;
+        if (current_access.strobe[0] && current_access.address[11:2] == ADDRESS_CTRL[11:2])
+          ctrl_model = current_access.data[4:0];
+        if (current_access.strobe[0] && current_access.address[11:2] == ADDRESS_STATUS[11:2])
+          clear_mask = current_access.data[3:0];
+      end
+      if (axil_reset_before)
+        ctrl_model = '0;
+    end else begin
+      if (!axil_rst_n && !axil_reset_at_edge)
+        axil_reset_edge = cycle;
+      axil_reset_at_edge = !axil_rst_n;
+    end
+
+    // Sticky bits after this edge
+    sticky_before = sticky_model;
+    sticky_known_before = sticky_known;
+    if (!rst_n) begin
+      if (!core_reset_before)
+        core_reset_edge = cycle;
+      sticky_model = '0;
+      sticky_known = 1'b1;
+      core_idle = 1'b1;
+    end else begin
+      sticky_model = sticky_model & ~clear_mask;
+      if (tri_valid && tri_ready) begin
+        sticky_known = 1'b0;
+        core_idle = 1'b0;
+      end
+    end
+
+    bvalid_before = s_axil_bvalid === 1'b1;
+    rvalid_before = s_axil_rvalid === 1'b1;
+    axil_reset_before = !axil_rst_n;
+    core_reset_before = !rst_n;
+  end
+
   // Write master protocol
   bit core_reset_seen;
   bit axil_reset_seen;
@@ -1067,15 +1253,25 @@
 
   task automatic play_read(logic [11:0] address, bit prompt);
     logic [31:0] result;
+    logic [31:0] expected;
     register_access(1'b0, address, '0, 4'hF, prompt, -1, result);
     if (read_index >= expected_read_data.size()) begin
       mismatch($sformatf("READ %h at line %0d has no R line left", address, command_line[command_index]));
     end else if (expected_read_address[read_index] != address) begin
       mismatch($sformatf("READ %h at line %0d meets an R line for %h", address, command_line[command_index],
                          expected_read_address[read_index]));
-    end else if (result !== expected_read_data[read_index]) begin
-      mismatch($sformatf("READ %h at line %0d returned %h, expected %h", address, command_line[command_index],
-                         result, expected_read_data[read_index]));
+    end else begin
+      // The cases leave CTRL.IRQ_OVERFLOW at 0, so its value comes from our
+      // own writes, as do the bits that the overflow interrupt runs add.
+      expected = expected_read_data[read_index];
+      if (address[11:2] == ADDRESS_CTRL[11:2]) begin
+        expected[4] = irq_overflow_shadow;
+        if (overflow_irq_test != "")
+          expected[3] = irq_enable_shadow;
+      end
+      if (result !== expected)
+        mismatch($sformatf("READ %h at line %0d returned %h, expected %h", address, command_line[command_index],
+                           result, expected));
     end
     read_index++;
   endtask
@@ -1094,6 +1290,8 @@
         break;
       wait_axil_cycles(POLL_GAP);
     end
+    if (beat_queue.size() == 0 && !tri_valid && last_beat_marker)
+      core_idle = 1'b1;
     register_access(1'b1, ADDRESS_STATUS, 32'h1, 4'hF, 1'b0, -1, ignored);
 
     // Later reads would see STATUS.INIT for a while, so wait for it to end.
@@ -1201,6 +1399,7 @@
     axil_rst_n = 1'b0;
     enable_shadow = 1'b0;
     irq_enable_shadow = 1'b0;
+    irq_overflow_shadow = 1'b0;
 
     held = 3 + draw(STREAM_RESET, 4);
     repeat (held)
@@ -1221,6 +1420,7 @@
 
   task automatic play_command(int index);
     string word;
+    logic [31:0] data;
     logic [31:0] ignored;
     bit prompt;
     word = command_word[index];
@@ -1230,7 +1430,10 @@
       "W", "WSTRB": begin
         if (!prompt)
           wait_for_beats();
-        register_access(1'b1, command_value[index][11:0], command_data[index], command_strobe[index], prompt, -1, ignored);
+        data = command_data[index];
+        if (overflow_irq_test != "" && command_value[index][11:2] == ADDRESS_CTRL[11:2])
+          data = data | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW;
+        register_access(1'b1, command_value[index][11:0], data, command_strobe[index], prompt, -1, ignored);
       end
       "T":
         beat_queue.push_back(command_value[index]);
@@ -1299,6 +1502,275 @@
       note_error($sformatf("L2 image differs in %0d words", differ + missing + extra));
   endtask
 
+  // Overflow interrupt runs
+  // After the case, with IRQ_EN and IRQ_OVERFLOW added to its CTRL writes,
+  // these runs drive small triangles inside one bin. With a pool of zero
+  // blocks the bin's head block takes six entries and every later append to
+  // it is dropped, one in each cycle while the triangles stream.
+  localparam int DOT_BIN_X = 2;
+  localparam int DOT_BIN_Y = 2;
+  localparam logic [31:0] DOT_LIST_BASE = 32'h0140_0000;
+  localparam int HEAD_ENTRIES = 6;
+  localparam int STREAM_DOTS = 400;
+  localparam int IRQ_WAIT_LIMIT = 2000;
+
+  int dots_queued;
+  int irq_steps;
+
+  initial begin
+    dots_queued = 0;
+    irq_steps = 0;
+  end
+
+  function automatic logic [127:0] dot_beat(int bin_x, int bin_y, int shift, logic [23:0] primitive_index);
+    int x;
+    int y;
+    logic [127:0] beat;
+    x = 16 * (64 * bin_x + 10 + shift % 32);
+    y = 16 * (64 * bin_y + 10 + (shift / 32) % 32);
+    beat = '0;
+    beat[16:0] = 17'(x);
+    beat[33:17] = 17'(y);
+    beat[50:34] = 17'(x + 256);
+    beat[67:51] = 17'(y + 32);
+    beat[84:68] = 17'(x + 48);
+    beat[101:85] = 17'(y + 224);
+    beat[125:102] = primitive_index;
+    return beat;
+  endfunction
+
+  // Spread dots take one bin each, so none of them is dropped.
+  task automatic queue_dots(int count, bit spread = 1'b0);
+    repeat (count) begin
+      if (spread)
+        beat_queue.push_back(dot_beat(dots_queued % 32, (dots_queued / 32) % 32, 0, 24'(dots_queued)));
+      else
+        beat_queue.push_back(dot_beat(DOT_BIN_X, DOT_BIN_Y, dots_queued % 1024, 24'(dots_queued)));
+      dots_queued++;
+    end
+  endtask
+
+  task automatic write_register(logic [11:0] address, logic [31:0] data, bit prompt = 1'b0);
+    logic [31:0] ignored;
+    register_access(1'b1, address, data, 4'hF, prompt, -1, ignored);
+  endtask
+
+  task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit prompt = 1'b0);
+    register_access(1'b0, address, '0, 4'hF, prompt, -1, value);
+  endtask
+
+  task automatic expect_register(string what, logic [11:0] address, logic [31:0] expected,
+                                 logic [31:0] mask = '1, bit prompt = 1'b0);
+    logic [31:0] value;
+    read_register(address, value, prompt);
+    if ((value & mask) !== (expected & mask))
+      mismatch($sformatf("%s: read %h at %h, expected %h under mask %h", what, value, address, expected, mask));
+  endtask
+
+  task automatic configure_dots(logic [31:0] control);
+    write_register(ADDRESS_TARGET, 32'h0800_0800);
+    write_register(ADDRESS_LIST_BASE, DOT_LIST_BASE);
+    write_register(ADDRESS_POOL_BLOCKS, 32'h0);
+    write_register(ADDRESS_CTRL, control);
+  endtask
+
+  task automatic finish_dots_pass();
+    beat_queue.push_back({1'b1, 127'h0});
+    play_wait_pass();
+  endtask
+
+  // irq after the edge where the last write took effect, and after the next
+  task automatic check_irq_step(string what, logic expected_first, logic expected_next);
+    longint effect;
+    logic seen_first;
+    logic seen_next;
+    effect = write_effect_cycle;
+    while (cycle < effect + 6)
+      @(posedge clk);
+    seen_first = irq_log[int'(effect % IRQ_LOG)];
+    seen_next = irq_log[int'((effect + 2) % IRQ_LOG)];
+    irq_steps++;
+    if (seen_first !== expected_first || seen_next !== expected_next)
+      mismatch($sformatf("%s: irq %b at the edge where the write took effect (cycle %0d) and %b at the next, expected %b and %b",
+                         what, seen_first, effect, seen_next, expected_first, expected_next));
+  endtask
+
+  task automatic wait_irq(string what, logic value);
+    int waited;
+    waited = 0;
+    while (irq !== value && waited < IRQ_WAIT_LIMIT) begin
+      @(posedge axil_clk);
+      waited++;
+    end
+    if (irq !== value)
+      mismatch($sformatf("%s: irq still %b after %0d register-slave cycles", what, irq, waited));
+  endtask
+
+  task automatic check_head_block(int first_dot);
+    logic [31:0] base;
+    logic [31:0] address;
+    logic [31:0] expected;
+    base = DOT_LIST_BASE + 32'(32 * (32 * DOT_BIN_Y + DOT_BIN_X));
+    for (int word = 0; word < 8; word++) begin
+      address = base + 32'(4 * word);
+      expected = word < HEAD_ENTRIES ? 32'h8000_0000 | 32'(first_dot + word) : 32'h0;
+      if (!l2_memory.exists(address))
+        mismatch($sformatf("head block of the overflowing bin: L2 %h not written, expected %h", address, expected));
+      else if (l2_memory[address] !== expected)
+        mismatch($sformatf("head block of the overflowing bin: L2 %h written %h, expected %h", address,
+                           l2_memory[address], expected));
+    end
+  endtask
+
+  task automatic play_overflow_irq_timing();
+    logic [31:0] ignored;
+    logic [31:0] drops_first;
+    logic [31:0] drops_second;
+    longint read_first;
+    longint read_second;
+    longint clear_edge;
+    int rises;
+    int falls;
+    int first_dot;
+
+    // Overflow with IRQ_EN clear, then with IRQ_OVERFLOW clear
+    write_register(ADDRESS_STATUS, STATUS_STICKY);
+    write_register(ADDRESS_COMMAND, 32'h1);
+    configure_dots(CTRL_ENABLE | CTRL_IRQ_OVERFLOW);
+    rises = irq_rises;
+    queue_dots(2 * HEAD_ENTRIES);
+    finish_dots_pass();
+    if (irq_rises != rises)
+      mismatch("irq rose in a pass that overflowed with IRQ_EN clear");
+    expect_register("STATUS after an overflowing pass", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
+    expect_register("DROP_COUNT after an overflowing pass", ADDRESS_DROP_COUNT, 32'(HEAD_ENTRIES));
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
+    check_irq_step("IRQ_EN written 1 with OVERFLOW set and IRQ_OVERFLOW clear", 1'b0, 1'b0);
+
+    // CTRL writes with OVERFLOW set
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    check_irq_step("IRQ_OVERFLOW written 1 with OVERFLOW set", 1'b0, 1'b1);
+    expect_register("CTRL read back with IRQ_OVERFLOW", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
+    check_irq_step("IRQ_OVERFLOW written 0 with OVERFLOW set", 1'b1, 1'b0);
+    expect_register("STATUS after IRQ_OVERFLOW written 0", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
+    expect_register("CTRL read back without IRQ_OVERFLOW", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    check_irq_step("IRQ_OVERFLOW written 1 again", 1'b0, 1'b1);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_OVERFLOW);
+    check_irq_step("IRQ_EN written 0 with IRQ_OVERFLOW and OVERFLOW set", 1'b1, 1'b0);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    check_irq_step("IRQ_EN written 1 again", 1'b0, 1'b1);
+    register_access(1'b1, ADDRESS_CTRL, 32'h0, 4'hE, 1'b0, -1, ignored);
+    check_irq_step("CTRL written with the strobe of byte 0 low", 1'b1, 1'b1);
+    expect_register("CTRL after a write with the strobe of byte 0 low", ADDRESS_CTRL,
+                    CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+
+    // W1C of OVERFLOW as its only cause
+    write_register(ADDRESS_STATUS, STATUS_OVERFLOW);
+    check_irq_step("W1C of OVERFLOW", 1'b1, 1'b0);
+    expect_register("STATUS after the W1C of OVERFLOW", ADDRESS_STATUS, 32'h0, STATUS_STICKY);
+
+    // W1C of OVERFLOW in the cycle where the core sets it
+    // The counter reads bracket the W1C. One drop in every cycle between them
+    // shows that the core set OVERFLOW in the cycle where the W1C acted.
+    write_register(ADDRESS_COMMAND, 32'h1);
+    first_dot = dots_queued;
+    queue_dots(STREAM_DOTS);
+    wait_irq("stream of dropped appends", 1'b1);
+    falls = irq_falls;
+    read_register(ADDRESS_DROP_COUNT, drops_first, 1'b1);
+    read_first = read_effect_cycle;
+    write_register(ADDRESS_STATUS, STATUS_OVERFLOW, 1'b1);
+    clear_edge = write_effect_cycle + 1;
+    read_register(ADDRESS_DROP_COUNT, drops_second, 1'b1);
+    read_second = read_effect_cycle;
+    wait_axil_cycles(2);
+    $display("W1C of OVERFLOW acting at cycle %0d: %0d appends dropped from cycle %0d to %0d",
+             clear_edge, drops_second - drops_first, read_first - 1, read_second - 1);
+    if (!(read_first < clear_edge && clear_edge < read_second) || longint'(drops_second - drops_first) != read_second - read_first)
+      mismatch($sformatf("W1C of OVERFLOW did not meet a drop in its cycle: %0d drops in the %0d cycles around it",
+                         drops_second - drops_first, read_second - read_first));
+    if (irq_falls != falls)
+      mismatch("irq fell after a W1C of OVERFLOW that met a drop in the same cycle");
+    expect_register("STATUS after a W1C that met a drop", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, 1'b1);
+    finish_dots_pass();
+    expect_register("DROP_COUNT after the stream", ADDRESS_DROP_COUNT, 32'(STREAM_DOTS - HEAD_ENTRIES));
+    expect_register("ENTRY_COUNT after the stream", ADDRESS_ENTRY_COUNT, 32'(HEAD_ENTRIES));
+    check_head_block(first_dot);
+
+    // BUS_ERROR with IRQ_OVERFLOW set
+    write_register(ADDRESS_STATUS, STATUS_OVERFLOW);
+    check_irq_step("W1C of OVERFLOW after the stream", 1'b1, 1'b0);
+    error_countdown = draw(STREAM_B, 16);
+    queue_dots(3);
+    finish_dots_pass();
+    expect_register("STATUS after an error response", ADDRESS_STATUS, STATUS_BUS_ERROR, STATUS_STICKY);
+    if (irq !== 1'b1)
+      mismatch($sformatf("irq is %b with BUS_ERROR set and IRQ_OVERFLOW set", irq));
+    write_register(ADDRESS_STATUS, STATUS_BUS_ERROR);
+    check_irq_step("W1C of BUS_ERROR with IRQ_OVERFLOW set", 1'b1, 1'b0);
+  endtask
+
+  task automatic play_overflow_irq_resets();
+    longint fall_edge;
+    int first_dot;
+
+    // Core reset in a stream of drops with the overflow interrupt pending
+    write_register(ADDRESS_STATUS, STATUS_STICKY);
+    configure_dots(CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    queue_dots(STREAM_DOTS);
+    wait_irq("stream of dropped appends", 1'b1);
+    play_core_reset();
+
+    // The first register access and the first beat start in the first cycle after the release.
+    first_dot = dots_queued;
+    queue_dots(2 * HEAD_ENTRIES);
+    expect_register("STATUS in the first cycle after a core reset", ADDRESS_STATUS, STATUS_INIT, '1, 1'b1);
+    fall_edge = core_reset_edge + 2 - core_reset_edge % 2;
+    irq_steps++;
+    if (irq_log[int'((fall_edge - 2) % IRQ_LOG)] !== 1'b1 || irq_log[int'(fall_edge % IRQ_LOG)] !== 1'b0)
+      mismatch($sformatf("core reset from cycle %0d: irq %b then %b at the axil_clk edges of cycles %0d and %0d, expected 1 then 0",
+                         core_reset_edge, irq_log[int'((fall_edge - 2) % IRQ_LOG)], irq_log[int'(fall_edge % IRQ_LOG)],
+                         fall_edge - 2, fall_edge));
+    expect_register("CTRL after a core reset", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    wait_irq("dropped appends after the core reset", 1'b1);
+    finish_dots_pass();
+    expect_register("DROP_COUNT after the core reset", ADDRESS_DROP_COUNT, 32'(HEAD_ENTRIES));
+    expect_register("ENTRY_COUNT after the core reset", ADDRESS_ENTRY_COUNT, 32'(HEAD_ENTRIES));
+    check_head_block(first_dot);
+
+    // Register-slave reset in an open pass with the overflow interrupt pending
+    if (irq !== 1'b1)
+      mismatch($sformatf("irq is %b with OVERFLOW pending before the register-slave reset", irq));
+    write_register(ADDRESS_COMMAND, 32'h1);
+    first_dot = dots_queued;
+    queue_dots(4 * HEAD_ENTRIES);
+    play_axil_reset();
+    irq_steps++;
+    if (irq_log[int'((axil_reset_edge - 2) % IRQ_LOG)] !== 1'b1 || irq_log[int'(axil_reset_edge % IRQ_LOG)] !== 1'b0)
+      mismatch($sformatf("register-slave reset from cycle %0d: irq %b then %b, expected 1 then 0", axil_reset_edge,
+                         irq_log[int'((axil_reset_edge - 2) % IRQ_LOG)], irq_log[int'(axil_reset_edge % IRQ_LOG)]));
+    expect_register("CTRL after a register-slave reset", ADDRESS_CTRL, 32'h0);
+    expect_register("STATUS after a register-slave reset", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
+    check_irq_step("IRQ_EN written 1 after the register-slave reset", 1'b0, 1'b0);
+    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
+    check_irq_step("IRQ_OVERFLOW written 1 after the register-slave reset", 1'b0, 1'b1);
+    finish_dots_pass();
+    expect_register("DROP_COUNT after the register-slave reset", ADDRESS_DROP_COUNT, 32'(3 * HEAD_ENTRIES));
+    check_head_block(first_dot);
+
+    // Core reset in traffic that drops nothing
+    // DROP_COUNT and PASS_COUNT are nonzero and do not count around this
+    // reset, so only the reset itself can clear them.
+    queue_dots(STREAM_DOTS, 1'b1);
+    play_core_reset();
+    for (int index = 0; index < 6; index++)
+      expect_register($sformatf("counter at %h after a core reset", ADDRESS_TRI_COUNT + 12'(4 * index)),
+                      ADDRESS_TRI_COUNT + 12'(4 * index), 32'h0, '1, index == 0);
+  endtask
+
   initial begin
     string case_path;
     rst_n = 1'b0;
@@ -1330,6 +1802,15 @@
         @(posedge clk);
       wait_quiet();
       compare_l2();
+      if (overflow_irq_test == "timing")
+        play_overflow_irq_timing();
+      else if (overflow_irq_test == "resets")
+        play_overflow_irq_resets();
+      else if (overflow_irq_test != "")
+        note_error($sformatf("unknown overflow interrupt run %s", overflow_irq_test));
+      if (overflow_irq_test != "")
+        $display("overflow interrupt: %0d irq steps checked at their edges", irq_steps);
+      $display("irq checked at %0d register-slave edges, %0d rises and %0d falls", irq_exact_checks, irq_rises, irq_falls);
       if (read_index != expected_read_data.size())
         mismatch($sformatf("%0d R lines left unread", expected_read_data.size() - read_index));
       if (error_countdown >= 0 || error_response_shown)
