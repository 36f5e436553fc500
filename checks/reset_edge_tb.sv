// Each reset's assertion or release reaching some flops one clock edge late

`timescale 1ns/1ps

module reset_edge_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real AXIL_PERIOD = 2.0 * CORE_PERIOD;

  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] TARGET      = 12'h00C;
  localparam logic [11:0] LIST_BASE   = 12'h010;
  localparam logic [11:0] POOL_BLOCKS = 12'h014;
  localparam logic [11:0] COMMAND     = 12'h018;
  localparam logic [11:0] TRI_COUNT   = 12'h020;
  localparam logic [11:0] CULL_COUNT  = 12'h024;
  localparam logic [11:0] ERROR_COUNT = 12'h028;
  localparam logic [11:0] ENTRY_COUNT = 12'h02C;
  localparam logic [11:0] DROP_COUNT  = 12'h030;
  localparam logic [11:0] PASS_COUNT  = 12'h034;

  // Configuration before every reset
  // ENABLE, CULL_BACK and FRONT_CCW, with a target of 2047 x 2047 pixels. The
  // base, the pool size and the target have set bits among both the odd and
  // the even bit positions, so that holding the odd ones alone gives a third
  // value.
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_0007;
  localparam logic [31:0] TARGET_VALUE  = 32'h07FF_07FF;
  localparam logic [31:0] BASE_VALUE    = 32'h4020_0000;
  localparam logic [31:0] POOL_VALUE    = 32'd3;

  localparam int HEAD_BLOCKS = 1024;
  localparam int SETUP_TRIANGLES = 100;
  localparam int RACE_TRIANGLES = 7;

  // Bin 1023 lies in bank 3, so its first pool block is 1024 + 3 POOL_BLOCKS.
  localparam int CORNER_BANK = 3;

  localparam int ARRIVALS = 6;
  localparam real ARRIVAL [ARRIVALS] = '{0.05, 0.3, 0.45, 0.55, 0.8, 0.97};
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 3;
  localparam int READ_EDGES = 4;

  // Clocks and edge count
  // axil_clk toggles at every rising edge of clk, so its rising edges are the
  // odd core edges.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   core_edge = 0;

  initial begin
    #0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_edge++;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [127:0] tri_data = '0;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  tiler dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Groups of flops held through the first edge of a reset
  // A released variable keeps its forced value until its flop's next edge, so a
  // group held through edge A takes the reset at the edge after A, as flops on a
  // slower branch of an asynchronously falling reset net would.
  logic hold_mask = 1'b0;
  logic hold_toggles = 1'b0;
  logic hold_base_pool = 1'b0;
  logic hold_control_target = 1'b0;
  logic hold_counter = 1'b0;
  logic hold_sticky = 1'b0;

  logic        held_active;
  logic [3:0]  held_status_toggle;
  logic        held_counter_toggle;
  logic [31:5] held_base;
  logic [19:0] held_pool;
  logic        held_cull_back;
  logic        held_irq_enable;
  logic        held_cull_front;
  logic [11:0] held_width;
  logic [11:0] held_height;
  logic [31:0] held_count;
  logic [3:0]  held_sticky;

  // Register-slave mask flop of the clear pulses
  always @(hold_mask)
    if (hold_mask)
      force dut.u_regs.slave_active = held_active;
    else
      release dut.u_regs.slave_active;

  // Clear toggles
  always @(hold_toggles)
    if (hold_toggles) begin
      force dut.u_regs.status_clear_toggle = held_status_toggle;
      force dut.u_regs.counter_clear_toggle = held_counter_toggle;
    end else begin
      release dut.u_regs.status_clear_toggle;
      release dut.u_regs.counter_clear_toggle;
    end

  // Odd bits of LIST_BASE and POOL_BLOCKS
  for (genvar index = 5; index < 32; index += 2) begin : base_bit
    always @(hold_base_pool)
      if (hold_base_pool)
        force dut.u_regs.config_list_base[index] = held_base[index];
      else
        release dut.u_regs.config_list_base[index];
  end

  for (genvar index = 1; index < 20; index += 2) begin : pool_bit
    always @(hold_base_pool)
      if (hold_base_pool)
        force dut.u_regs.config_pool_blocks[index] = held_pool[index];
      else
        release dut.u_regs.config_pool_blocks[index];
  end

  // Odd bits of CTRL and TARGET
  always @(hold_control_target)
    if (hold_control_target) begin
      force dut.u_regs.config_cull_back = held_cull_back;
      force dut.u_regs.irq_enable = held_irq_enable;
      force dut.u_regs.config_cull_front = held_cull_front;
    end else begin
      release dut.u_regs.config_cull_back;
      release dut.u_regs.irq_enable;
      release dut.u_regs.config_cull_front;
    end

  for (genvar index = 1; index < 12; index += 2) begin : target_bit
    always @(hold_control_target)
      if (hold_control_target) begin
        force dut.u_regs.config_width[index] = held_width[index];
        force dut.u_regs.config_height[index] = held_height[index];
      end else begin
        release dut.u_regs.config_width[index];
        release dut.u_regs.config_height[index];
      end
  end

  // Odd bits of TRI_COUNT
  for (genvar index = 1; index < 32; index += 2) begin : count_bit
    always @(hold_counter)
      if (hold_counter)
        force dut.u_regs.counter_slice[0].value[index] = held_count[index];
      else
        release dut.u_regs.counter_slice[0].value[index];
  end

  // Odd sticky bits (OVERFLOW and INPUT_ERROR)
  for (genvar index = 1; index < 4; index += 2) begin : sticky_bit
    always @(hold_sticky)
      if (hold_sticky)
        force dut.u_regs.sticky[index] = held_sticky[index];
      else
        release dut.u_regs.sticky[index];
  end

  task automatic hold_group(string group, bit value);
    if (value) begin
      held_active = dut.u_regs.slave_active;
      held_status_toggle = dut.u_regs.status_clear_toggle;
      held_counter_toggle = dut.u_regs.counter_clear_toggle;
      held_base = dut.u_regs.config_list_base;
      held_pool = dut.u_regs.config_pool_blocks;
      held_cull_back = dut.u_regs.config_cull_back;
      held_irq_enable = dut.u_regs.irq_enable;
      held_cull_front = dut.u_regs.config_cull_front;
      held_width = dut.u_regs.config_width;
      held_height = dut.u_regs.config_height;
      held_count = dut.u_regs.counter_slice[0].value;
      held_sticky = dut.u_regs.sticky;
    end
    case (group)
      "mask":            hold_mask = value;
      "toggles":         hold_toggles = value;
      "base-pool":       hold_base_pool = value;
      "control-target":  hold_control_target = value;
      "counter":         hold_counter = value;
      "sticky":          hold_sticky = value;
      default: ;
    endcase
  endtask

  // L2 write slave
  // Every write is taken at once and answered one cycle after its last beat.
  // The first response after error_due is set is SLVERR.
  int unanswered = 0;
  bit error_due = 1'b0;

  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      unanswered = unanswered - 1;
      if (m_axi_bresp != 2'b00)
        error_due = 1'b0;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1)
      unanswered = unanswered + 1;
    if (!rst_n)
      unanswered = 0;
    m_axi_bvalid <= unanswered > 0 && rst_n;
    m_axi_bresp <= error_due ? 2'b10 : 2'b00;
  end

  // Write addresses and accepted beats
  // The two beats of the write to watched_address are kept.
  logic [31:0]  write_address [$];
  logic [7:0]   write_length [$];
  int           data_write = 0;
  int           write_responses = 0;
  logic [31:0]  watched_address = '0;
  logic [127:0] watched_beat [2];
  int           watched_beats = 0;
  int           beats_taken = 0;
  int           triangles_taken = 0;
  int           taken_edge = 0;

  function automatic void clear_writes();
    write_address.delete();
    write_length.delete();
    data_write = 0;
    write_responses = 0;
    watched_beats = 0;
  endfunction

  always @(posedge clk) begin
    if (m_axi_awvalid === 1'b1) begin
      write_address.push_back(m_axi_awaddr);
      write_length.push_back(m_axi_awlen);
    end
    if (m_axi_wvalid === 1'b1) begin
      if (data_write < write_address.size() && write_address[data_write] == watched_address && watched_beats < 2) begin
        watched_beat[watched_beats] = m_axi_wdata;
        watched_beats++;
      end
      if (m_axi_wlast === 1'b1)
        data_write++;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1)
      write_responses++;
    if (tri_valid && tri_ready === 1'b1) begin
      beats_taken++;
      taken_edge = core_edge;
      if (!tri_data[127])
        triangles_taken++;
    end
  end

  // Failures of the current trial
  typedef enum int {KEPT, CONFIGURATION, READ, RESPONSE, EARLY, UNSEEN, DATA, RUN} failure_t;

  string trial_name;
  bit    trial_failed [failure_t];

  function automatic void fail(string message, failure_t kind = RUN);
    trial_failed[kind] = 1'b1;
    $display("EDGE FAIL %s: %s", trial_name, message);
  endfunction

  // Register slave accesses
  // Inputs change at falling edges of axil_clk only, and a handshake is judged
  // from the values there, which hold up to the next rising edge.
  int rvalid_edge = 0;

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge axil_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < 20) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(negedge axil_clk);
      waited++;
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid && waited < 20) begin
      @(negedge axil_clk);
      waited++;
    end
    @(negedge axil_clk);
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (waited >= 20)
      fail($sformatf("write of %h to %h got no response", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge axil_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!s_axil_arready && waited < 20) begin
      @(negedge axil_clk);
      waited++;
    end
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid && waited < 20) begin
      @(negedge axil_clk);
      waited++;
    end
    value = s_axil_rdata;
    @(negedge axil_clk);
    s_axil_rready = 1'b0;
    if (waited >= 20)
      fail($sformatf("read of %h got no response", address));
  endtask

  always @(negedge clk)
    if (s_axil_rvalid === 1'b1 && rvalid_edge == 0)
      rvalid_edge = core_edge;

  // Triangle beats
  // A small right triangle in the corner bin (31, 31), front-facing with
  // FRONT_CCW set. Dropping any bit of 6 to 11 from the target width or height
  // takes the bin off target.
  function automatic logic [127:0] corner_triangle(int index);
    logic [127:0] beat;
    beat = '0;
    beat[16:0]   = 17'(16 * 1990);
    beat[33:17]  = 17'(16 * 1990);
    beat[50:34]  = 17'(16 * 2040);
    beat[67:51]  = 17'(16 * 1990);
    beat[84:68]  = 17'(16 * 1990);
    beat[101:85] = 17'(16 * 2040);
    beat[125:102] = 24'(index);
    return beat;
  endfunction

  function automatic logic [127:0] outside_triangle(int index);
    logic [127:0] beat;
    beat = corner_triangle(index);
    beat[16:0] = 17'(16 * 3072);
    return beat;
  endfunction

  localparam logic [127:0] MARKER = 128'd1 << 127;

  task automatic send_beat(logic [127:0] beat);
    int start;
    int waited = 0;
    @(negedge clk);
    start = beats_taken;
    tri_valid = 1'b1;
    tri_data = beat;
    while (beats_taken == start && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    tri_valid = 1'b0;
    if (waited >= 4000)
      fail("a triangle beat was never taken");
  endtask

  function automatic string edge_text(int offset);
    if (offset == 0)
      return "";
    return $sformatf(" %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic wait_core_edge(int edge_number);
    while (core_edge < edge_number)
      @(posedge clk);
  endtask

  // Trial setup
  // Both resets from power-up, the configuration, a W1C of every sticky bit
  // and CLEAR_COUNTERS, so that all five toggles are 1, then a pass of 100
  // beats (one outside the guard band) on bin 1023 with its marker. Its pool of
  // three blocks overflows and its first write gets an error response, so
  // every sticky bit is set and TRI_COUNT is 100.
  logic [31:0] kept_status;
  logic [31:0] kept_count [6];
  localparam logic [11:0] COUNTER_ADDRESS [6] = '{TRI_COUNT, CULL_COUNT, ERROR_COUNT, ENTRY_COUNT, DROP_COUNT, PASS_COUNT};
  localparam int UNTOUCHED_COUNTER [3] = '{2, 4, 5};
  localparam string COUNTER_NAME [6] = '{"TRI_COUNT", "CULL_COUNT", "ERROR_COUNT", "ENTRY_COUNT", "DROP_COUNT", "PASS_COUNT"};

  task automatic wait_passes(int passes);
    logic [31:0] value;
    logic [31:0] status;
    int polls = 0;
    value = 0;
    status = 32'h200;
    while ((value != 32'(passes) || status[9:8] != 2'b00) && polls < 400) begin
      repeat (8) @(posedge clk);
      read_register(PASS_COUNT, value);
      read_register(STATUS, status);
      polls++;
    end
    if (polls >= 400)
      fail($sformatf("pass %0d did not end", passes));
  endtask

  task automatic configure();
    write_register(TARGET, TARGET_VALUE);
    write_register(LIST_BASE, BASE_VALUE);
    write_register(POOL_BLOCKS, POOL_VALUE);
    write_register(CTRL, CONTROL_VALUE);
  endtask

  task automatic start_trial();
    trial_failed.delete();
    hold_mask = 1'b0;
    hold_toggles = 1'b0;
    hold_base_pool = 1'b0;
    hold_control_target = 1'b0;
    hold_counter = 1'b0;
    hold_sticky = 1'b0;
    tri_valid = 1'b0;
    error_due = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(posedge axil_clk);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (70) @(posedge axil_clk);

    configure();
    write_register(STATUS, 32'h0000_000F);
    write_register(COMMAND, 32'h0000_0001);
    repeat (4) @(posedge axil_clk);

    error_due = 1'b1;
    for (int index = 0; index < SETUP_TRIANGLES - 1; index++)
      send_beat(corner_triangle(index));
    send_beat(outside_triangle(SETUP_TRIANGLES - 1));
    send_beat(MARKER);
    wait_passes(1);

    read_register(STATUS, kept_status);
    for (int index = 0; index < 6; index++)
      read_register(COUNTER_ADDRESS[index], kept_count[index]);
    if (kept_status[3:0] != 4'hF || kept_count[0] != 32'(SETUP_TRIANGLES) || kept_count[5] != 32'd1)
      fail($sformatf("setup pass left STATUS %h, TRI_COUNT %0d, PASS_COUNT %0d", kept_status, kept_count[0], kept_count[5]));
  endtask

  // Writes of one pass
  // The old configuration writes the 1024 head blocks from BASE_VALUE and bin
  // 1023's first pool block, and the zero configuration writes the head
  // blocks from 0 alone, because its pool is empty. Anything else took a mix
  // of old and zero bits.
  function automatic string pass_writes();
    int          old_heads [int];
    int          zero_heads [int];
    int          old_pool = 0;
    int          others = 0;
    int          patches = 0;
    logic [31:0] pool_address;
    logic [31:0] lowest;
    logic [31:0] highest;
    logic [31:0] other;
    pool_address = BASE_VALUE + 32 * (HEAD_BLOCKS + CORNER_BANK * POOL_VALUE);
    lowest = '1;
    highest = '0;
    for (int index = 0; index < write_address.size(); index++) begin
      logic [31:0] address;
      address = write_address[index];
      if (address < lowest)
        lowest = address;
      if (address > highest)
        highest = address;
      if (write_length[index] != 8'd1)
        patches++;
      else if (address >= BASE_VALUE && address < BASE_VALUE + 32 * HEAD_BLOCKS && address[4:0] == 5'd0)
        old_heads[int'((address - BASE_VALUE) / 32)]++;
      else if (address == pool_address)
        old_pool++;
      else if (address < 32 * HEAD_BLOCKS && address[4:0] == 5'd0)
        zero_heads[int'(address / 32)]++;
      else begin
        if (others == 0)
          other = address;
        others++;
      end
    end
    if (patches == 0 && others == 0 && zero_heads.num() == 0 && old_heads.num() == HEAD_BLOCKS
        && write_address.size() == HEAD_BLOCKS + 1 && old_pool == 1)
      return "old";
    if (patches == 0 && others == 0 && old_heads.num() == 0 && old_pool == 0
        && zero_heads.num() == HEAD_BLOCKS && write_address.size() == HEAD_BLOCKS)
      return "zero";
    return $sformatf("%0d writes from %h to %h: %0d old head blocks, %0d old pool blocks, %0d zero head blocks, %0d patches, %0d elsewhere%s",
                     write_address.size(), lowest, highest, old_heads.num(), old_pool, zero_heads.num(), patches, others,
                     others > 0 ? $sformatf(" (first at %h)", other) : "");
  endfunction

  // Register-slave reset
  // The reset pin falls at a fraction of an axil_clk cycle after edge X, and
  // its first edge A is the next axil_clk edge. The group is held from the
  // last falling edge of axil_clk before A (or from the pin, if later) to the
  // falling edge after A. The race pass offers its first beat for edge A +
  // offset and keeps it offered until it is taken.
  task automatic axil_trial(string group, int arrival, int offset);
    int          anchor;
    int          first_edge;
    int          race_triangles;
    int          race_edge;
    bit          released;
    logic [31:0] status;
    logic [31:0] count [6];
    string       outcome;

    trial_name = $sformatf("%s, arrival %.2f, first beat for A%s", label, ARRIVAL[arrival], edge_text(offset));
    start_trial();

    @(posedge axil_clk);
    anchor = core_edge;
    first_edge = anchor + 6;
    clear_writes();
    race_triangles = triangles_taken;

    released = 1'b0;
    fork
      begin
        wait_core_edge(anchor + 4);
        #(ARRIVAL[arrival] * AXIL_PERIOD);
        axil_rst_n = 1'b0;
        if (axil_clk)
          @(negedge axil_clk);
        hold_group(group, 1'b1);
        @(posedge axil_clk);
        if (core_edge != first_edge)
          fail($sformatf("first edge of the reset is core edge %0d, planned %0d", core_edge, first_edge));
        @(negedge axil_clk);
        hold_group(group, 1'b0);
        repeat (6) @(posedge axil_clk);
        #(CORE_PERIOD * 0.3);
        axil_rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        wait_core_edge(first_edge + offset - 1);
        send_beat(corner_triangle(1000));
      end
    join_none
    wait (released);
    repeat (4) @(posedge axil_clk);

    // Sticky bits and counters after the reset
    read_register(STATUS, status);
    for (int index = 0; index < 6; index++)
      read_register(COUNTER_ADDRESS[index], count[index]);
    race_triangles = triangles_taken - race_triangles;
    if (status[3:0] != kept_status[3:0])
      fail($sformatf("STATUS sticky bits %h after the reset, %h before", status[3:0], kept_status[3:0]), KEPT);
    if (count[0] != kept_count[0] + 32'(race_triangles))
      fail($sformatf("TRI_COUNT %0d after the reset, expected %0d", count[0], kept_count[0] + 32'(race_triangles)), KEPT);
    if (count[1] + count[3] != kept_count[1] + kept_count[3] + 32'(race_triangles))
      fail($sformatf("CULL_COUNT %0d and ENTRY_COUNT %0d after the reset, %0d and %0d before", count[1], count[3], kept_count[1], kept_count[3]), KEPT);
    foreach (UNTOUCHED_COUNTER[index])
      if (count[UNTOUCHED_COUNTER[index]] != kept_count[UNTOUCHED_COUNTER[index]])
        fail($sformatf("%s %0d after the reset, %0d before", COUNTER_NAME[UNTOUCHED_COUNTER[index]],
                       count[UNTOUCHED_COUNTER[index]], kept_count[UNTOUCHED_COUNTER[index]]), KEPT);

    // Race pass, finished with the configuration written again
    configure();
    wait fork;
    race_edge = taken_edge - first_edge;
    for (int index = 1; index < RACE_TRIANGLES; index++)
      send_beat(corner_triangle(1000 + index));
    send_beat(MARKER);
    wait_passes(int'(count[5]) + 1);
    outcome = pass_writes();
    if (outcome != "old" && outcome != "zero")
      fail($sformatf("pass from edge A%s took a third configuration, %s", edge_text(race_edge), outcome), CONFIGURATION);
    finish_trial($sformatf("pass from edge A%s took the %s configuration", edge_text(race_edge), outcome));
  endtask

  // Core reset
  // The pin falls at a fraction of an axil_clk cycle after edge X, and its
  // first edge C is the next clk edge. A read of TRI_COUNT or STATUS has its
  // rvalid edge at X + 2 read_edge, so it returns what the clk edge before left.
  task automatic core_trial(string group, int arrival, int read_edge, logic [11:0] address);
    int          anchor;
    int          sample_edge;
    int          first_edge;
    logic [31:0] value;
    logic [31:0] expected;
    bit          mixed;
    string       register_name;

    if (address == STATUS)
      register_name = "STATUS";
    else
      register_name = "TRI_COUNT";
    trial_name = $sformatf("%s, arrival %.2f, %s read at X + %0d", label, ARRIVAL[arrival], register_name, 2 * read_edge);
    start_trial();

    @(posedge axil_clk);
    anchor = core_edge;
    sample_edge = anchor + 4 + 2 * read_edge;
    rvalid_edge = 0;

    fork
      begin
        wait_core_edge(anchor + 4);
        #(ARRIVAL[arrival] * AXIL_PERIOD);
        rst_n = 1'b0;
        if (clk)
          @(negedge clk);
        hold_group(group, 1'b1);
        @(posedge clk);
        first_edge = core_edge;
        @(negedge clk);
        hold_group(group, 1'b0);
        repeat (8) @(posedge clk);
        #(CORE_PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        wait_core_edge(sample_edge - 3);
        #(CORE_PERIOD * 0.3);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        wait_core_edge(sample_edge - 1);
        #(CORE_PERIOD * 0.3);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        rvalid_edge = 0;
        wait_core_edge(sample_edge);
        #(CORE_PERIOD * 0.7);
        value = s_axil_rdata;
        if (rvalid_edge != sample_edge)
          fail($sformatf("rvalid rose at core edge %0d, planned %0d", rvalid_edge, sample_edge));
        wait_core_edge(sample_edge + 2);
        #(CORE_PERIOD * 0.3);
        s_axil_rready = 1'b0;
      end
    join

    if (address == STATUS) begin
      expected = kept_status;
      mixed = value[3:0] != kept_status[3:0] && value[3:0] != 4'h0;
    end else begin
      expected = kept_count[0];
      mixed = value != kept_count[0] && value != 32'd0;
    end
    if (mixed)
      fail($sformatf("read returned %h, neither the old %h nor 0", value, expected), READ);
    finish_trial($sformatf("first edge X + %0d, read returned %h", first_edge - anchor - 4, value));
  endtask

  // Flops held one edge late at a release
  // A release inside a flop's recovery window can leave it at 0 through the
  // first edge. The flop is forced to 0 from the pin's rise to the falling edge
  // after that edge, so it takes the release at the second. The flop names
  // come from the build, since they differ between designs, and a name that
  // the design lacks stops the build.
  logic hold_axil_late_a = 1'b0;
  logic hold_axil_late_b = 1'b0;
  logic hold_core_late_a = 1'b0;
  logic hold_core_late_b = 1'b0;

  always @(hold_axil_late_a)
    if (hold_axil_late_a)
      force dut.u_axil_reset.`LATE_FLOP_A = 1'b0;
    else
      release dut.u_axil_reset.`LATE_FLOP_A;

  always @(hold_axil_late_b)
    if (hold_axil_late_b)
      force dut.u_axil_reset.`LATE_FLOP_B = 1'b0;
    else
      release dut.u_axil_reset.`LATE_FLOP_B;

  always @(hold_core_late_a)
    if (hold_core_late_a)
      force dut.u_core_reset.`LATE_FLOP_A = 1'b0;
    else
      release dut.u_core_reset.`LATE_FLOP_A;

  always @(hold_core_late_b)
    if (hold_core_late_b)
      force dut.u_core_reset.`LATE_FLOP_B = 1'b0;
    else
      release dut.u_core_reset.`LATE_FLOP_B;

  // Index 0 and 1 name LATE_FLOP_A and LATE_FLOP_B, and -1 holds none
  task automatic hold_late(bit core, int flop, bit value);
    case ({core, 2'(flop)})
      3'b0_00: hold_axil_late_a = value;
      3'b0_01: hold_axil_late_b = value;
      3'b1_00: hold_core_late_a = value;
      3'b1_01: hold_core_late_b = value;
      default: ;
    endcase
  endtask

  localparam int RELEASE_OFFSETS = 4;
  localparam int RELEASE_EDGES = 40;
  localparam logic [31:0] RELEASE_BASE = 32'h5A5A_5A40;

  // Register-slave release
  // Edges count from the pin's rise, edge 1 being the first axil_clk edge
  // after it. At every edge the handshake pins must be low while the logic
  // copy of the reset is low, and the logic must not take a transfer whose
  // pin is low.
  bit          axil_watch = 1'b0;
  int          axil_release_edge = 0;
  int          handshakes [5];
  int          handshake_edge [5];
  int          ready_edge;
  int          logic_edge;
  logic [31:0] read_data;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  localparam string CHANNEL [5] = '{"AW", "W", "B", "AR", "R"};

  always @(posedge axil_clk)
    if (axil_watch) begin
      logic       released;
      logic [4:0] pin;
      logic [4:0] inner;
      axil_release_edge++;
      released = dut.axil_reset_n;
      pin = {s_axil_rvalid && s_axil_rready, s_axil_arvalid && s_axil_arready, s_axil_bvalid && s_axil_bready,
             s_axil_wvalid && s_axil_wready, s_axil_awvalid && s_axil_awready};
      inner = {dut.s_axil_rvalid_ungated && s_axil_rready, s_axil_arvalid && dut.s_axil_arready_ungated,
               dut.s_axil_bvalid_ungated && s_axil_bready, s_axil_wvalid && dut.s_axil_wready_ungated,
               s_axil_awvalid && dut.s_axil_awready_ungated};
      if (released && logic_edge == 0)
        logic_edge = axil_release_edge;
      if ((s_axil_awready || s_axil_wready || s_axil_arready) && ready_edge == 0)
        ready_edge = axil_release_edge;
      if (!released && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
        fail($sformatf("a handshake pin is high at edge %0d with the logic in reset", axil_release_edge), EARLY);
      if (axil_release_edge <= 2 && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("a ready is high at edge %0d, inside the synchronizer's two edges", axil_release_edge), EARLY);
      for (int channel = 0; channel < 5; channel++) begin
        if (released && inner[channel] && !pin[channel])
          fail($sformatf("the slave took %s at edge %0d behind a low pin", CHANNEL[channel], axil_release_edge), UNSEEN);
        if (pin[channel]) begin
          handshakes[channel]++;
          if (handshake_edge[channel] == 0)
            handshake_edge[channel] = axil_release_edge;
        end
      end
      if (pin[2])
        write_response = s_axil_bresp;
      if (pin[4]) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
    end

  // The master offers a write of LIST_BASE and a read of TRI_COUNT at the pin's
  // rise (offset 0) or at the falling edge after edge offset, and keeps each
  // valid until its pin handshake.
  task automatic axil_release_trial(int flop, int arrival, int offset);
    logic [31:0] value;

    trial_name = $sformatf("%s, release at %.2f, access from %s", label, ARRIVAL[arrival],
                           offset == 0 ? "the release" : $sformatf("edge %0d", offset));
    start_trial();

    @(posedge axil_clk);
    #(ARRIVAL[arrival] * AXIL_PERIOD);
    axil_rst_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    #(ARRIVAL[arrival] * AXIL_PERIOD);

    foreach (handshakes[channel]) begin
      handshakes[channel] = 0;
      handshake_edge[channel] = 0;
    end
    ready_edge = 0;
    logic_edge = 0;
    axil_release_edge = 0;
    axil_watch = 1'b1;
    axil_rst_n = 1'b1;
    hold_late(1'b0, flop, 1'b1);

    fork
      begin
        @(posedge axil_clk);
        @(negedge axil_clk);
        hold_late(1'b0, flop, 1'b0);
      end
      begin
        if (offset > 0) begin
          while (axil_release_edge < offset)
            @(posedge axil_clk);
          @(negedge axil_clk);
        end
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = LIST_BASE;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = RELEASE_BASE;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = TRI_COUNT;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        while (axil_release_edge < RELEASE_EDGES) begin
          @(negedge axil_clk);
          if (handshakes[0] > 0)
            s_axil_awvalid = 1'b0;
          if (handshakes[1] > 0)
            s_axil_wvalid = 1'b0;
          if (handshakes[3] > 0)
            s_axil_arvalid = 1'b0;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
      end
    join
    axil_watch = 1'b0;

    // One response each, after its request, with the right data
    foreach (handshakes[channel])
      if (handshakes[channel] != 1)
        fail($sformatf("%0d %s handshakes in %0d edges", handshakes[channel], CHANNEL[channel], RELEASE_EDGES), RESPONSE);
    if (handshakes[2] > 0 && (handshake_edge[2] <= handshake_edge[0] || handshake_edge[2] <= handshake_edge[1]))
      fail($sformatf("B at edge %0d, AW at %0d and W at %0d", handshake_edge[2], handshake_edge[0], handshake_edge[1]), RESPONSE);
    if (handshakes[4] > 0 && handshake_edge[4] <= handshake_edge[3])
      fail($sformatf("R at edge %0d, AR at %0d", handshake_edge[4], handshake_edge[3]), RESPONSE);
    if (handshakes[2] > 0 && write_response != 2'b00)
      fail($sformatf("write response %b", write_response), DATA);
    if (handshakes[4] > 0 && (read_data != kept_count[0] || read_response != 2'b00))
      fail($sformatf("read of TRI_COUNT returned %h with response %b, expected %h", read_data, read_response, kept_count[0]), DATA);
    read_register(LIST_BASE, value);
    if (value != RELEASE_BASE)
      fail($sformatf("LIST_BASE reads %h after the write of %h", value, RELEASE_BASE), DATA);

    finish_trial($sformatf("logic out of reset at edge %0d, readies high at %0d, handshakes AW %0d, W %0d, B %0d, AR %0d, R %0d",
                           logic_edge, ready_edge, handshake_edge[0], handshake_edge[1], handshake_edge[2],
                           handshake_edge[3], handshake_edge[4]));
  endtask

  // Core release
  // The same rules hold for tri_ready and the write master's pins, which
  // must also stay low through the first cycle after the release, edge 2
  // included. The front end offers the race pass's beats from the pin's rise
  // (offset 0) or from the falling edge after edge offset, and the L2, reset
  // with rst_n, answers every write of the pass.
  bit core_watch = 1'b0;
  int core_release_edge = 0;
  int beat_handshakes;
  int bready_edge;
  int tri_ready_edge;

  always @(posedge clk)
    if (core_watch) begin
      logic       released;
      logic [3:0] pin;
      logic [3:0] inner;
      core_release_edge++;
      released = dut.core_reset_n;
      pin = {m_axi_bvalid && m_axi_bready, m_axi_wvalid, m_axi_awvalid, tri_valid && tri_ready};
      inner = {m_axi_bvalid && dut.m_axi_bready_ungated, dut.m_axi_wvalid_ungated, dut.m_axi_awvalid_ungated,
               tri_valid && dut.tri_ready_ungated};
      if (released && logic_edge == 0)
        logic_edge = core_release_edge;
      if (m_axi_bready && bready_edge == 0)
        bready_edge = core_release_edge;
      if (tri_ready && tri_ready_edge == 0)
        tri_ready_edge = core_release_edge;
      if (!released && (tri_ready || m_axi_awvalid || m_axi_wvalid || m_axi_bready))
        fail($sformatf("a handshake pin is high at edge %0d with the logic in reset", core_release_edge), EARLY);
      for (int channel = 0; channel < 4; channel++)
        if (released && inner[channel] && !pin[channel])
          fail($sformatf("the core took %s at edge %0d behind a low pin",
                         channel == 0 ? "a beat" : channel == 1 ? "AW" : channel == 2 ? "W" : "B", core_release_edge), UNSEEN);
      if (pin[0])
        beat_handshakes++;
    end

  always @(clk)
    if (core_watch && core_release_edge <= 2 && (tri_ready || m_axi_awvalid || m_axi_wvalid || m_axi_bready))
      fail($sformatf("a handshake pin is high %s edge %0d, in the first cycle after the release",
                     clk ? "at" : "after", core_release_edge), EARLY);

  task automatic core_release_trial(int flop, int arrival, int offset);
    logic [31:0] value;
    logic [31:0] pool_address;
    logic [31:0] word [8];
    string       outcome;

    trial_name = $sformatf("%s, release at %.2f, beats from %s", label, ARRIVAL[arrival],
                           offset == 0 ? "the release" : $sformatf("edge %0d", offset));
    start_trial();

    @(posedge clk);
    #(ARRIVAL[arrival] * CORE_PERIOD);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(ARRIVAL[arrival] * CORE_PERIOD);

    clear_writes();
    watched_address = BASE_VALUE + 32 * (HEAD_BLOCKS - 1);
    beat_handshakes = 0;
    bready_edge = 0;
    tri_ready_edge = 0;
    logic_edge = 0;
    core_release_edge = 0;
    core_watch = 1'b1;
    rst_n = 1'b1;
    hold_late(1'b1, flop, 1'b1);

    fork
      begin
        @(posedge clk);
        @(negedge clk);
        hold_late(1'b1, flop, 1'b0);
      end
      begin
        int start;
        int waited;
        if (offset > 0) begin
          while (core_release_edge < offset)
            @(posedge clk);
          @(negedge clk);
        end
        start = beats_taken;
        waited = 0;
        tri_valid = 1'b1;
        tri_data = corner_triangle(2000);
        while (beats_taken == start && waited < 4000) begin
          @(negedge clk);
          waited++;
        end
        tri_valid = 1'b0;
        if (waited >= 4000)
          fail("the first beat after the release was never taken");
        for (int index = 1; index < RACE_TRIANGLES; index++)
          send_beat(corner_triangle(2000 + index));
        send_beat(MARKER);
      end
    join
    wait_passes(1);
    core_watch = 1'b0;

    // Each beat taken once, each write answered once, and the lists as sent
    read_register(TRI_COUNT, value);
    if (beat_handshakes != RACE_TRIANGLES + 1 || value != 32'(RACE_TRIANGLES))
      fail($sformatf("%0d beats taken at the pin and TRI_COUNT %0d, %0d beats sent", beat_handshakes, value, RACE_TRIANGLES + 1), RESPONSE);
    if (write_responses != write_address.size() || data_write != write_address.size())
      fail($sformatf("%0d write addresses, %0d last beats and %0d responses", write_address.size(), data_write, write_responses), RESPONSE);
    outcome = pass_writes();
    if (outcome != "old")
      fail($sformatf("pass after the release wrote %s", outcome), DATA);
    pool_address = BASE_VALUE + 32 * (HEAD_BLOCKS + CORNER_BANK * POOL_VALUE);
    for (int index = 0; index < 8; index++)
      word[index] = watched_beat[index / 4][32 * (index % 4) +: 32];
    if (watched_beats != 2)
      fail($sformatf("%0d beats of bin 1023's head block seen", watched_beats), DATA);
    else begin
      for (int index = 0; index < RACE_TRIANGLES; index++)
        if (word[index] != (32'h8000_0000 | 32'(2000 + index)))
          fail($sformatf("bin 1023's entry %0d is %h, expected %h", index, word[index], 32'h8000_0000 | 32'(2000 + index)), DATA);
      if (word[7] != pool_address)
        fail($sformatf("bin 1023's head block links to %h, expected %h", word[7], pool_address), DATA);
    end

    finish_trial($sformatf("logic out of reset at edge %0d, m_axi_bready high at %0d, tri_ready at %0d, %0d writes answered",
                           logic_edge, bready_edge, tri_ready_edge, write_responses));
  endtask

  // Trial verdicts
  int trials = 0;
  int failed_trials = 0;
  int failed_kind [failure_t];

  task automatic finish_trial(string outcome);
    trials++;
    if (trial_failed.num() > 0) begin
      failed_trials++;
      foreach (trial_failed[kind])
        failed_kind[kind]++;
    end else
      $display("EDGE PASS %s: %s", trial_name, outcome);
  endtask

  function automatic string failure_text();
    string text;
    text = "";
    foreach (failed_kind[kind]) begin
      if (text != "")
        text = {text, ", "};
      case (kind)
        KEPT:          text = {text, $sformatf("%0d changed sticky bits or counters", failed_kind[kind])};
        CONFIGURATION: text = {text, $sformatf("%0d took a third configuration", failed_kind[kind])};
        READ:          text = {text, $sformatf("%0d read a mix", failed_kind[kind])};
        RESPONSE:      text = {text, $sformatf("%0d had an access without exactly one response", failed_kind[kind])};
        EARLY:         text = {text, $sformatf("%0d had a handshake pin high while its logic was in reset", failed_kind[kind])};
        UNSEEN:        text = {text, $sformatf("%0d had the logic take a transfer that its pins never showed", failed_kind[kind])};
        DATA:          text = {text, $sformatf("%0d returned or wrote wrong data", failed_kind[kind])};
        default:       text = {text, $sformatf("%0d did not run as planned", failed_kind[kind])};
      endcase
    end
    return text;
  endfunction

  // One group a run
  string group;
  string domain;
  string label;
  string late_name [2];
  int    late_flop;

  initial begin
    if (!$value$plusargs("domain=%s", domain))
      domain = "";
    if (!$value$plusargs("group=%s", group))
      group = "";
    if (!$value$plusargs("late_a=%s", late_name[0]))
      late_name[0] = "";
    if (!$value$plusargs("late_b=%s", late_name[1]))
      late_name[1] = "";
    late_flop = group == "none" ? -1 : group == late_name[0] ? 0 : group == late_name[1] ? 1 : -2;
    if (domain == "axil-release" && late_flop >= 0)
      label = $sformatf("register-slave release, u_axil_reset.%s one edge late", group);
    else if (domain == "core-release" && late_flop >= 0)
      label = $sformatf("core release, u_core_reset.%s one edge late", group);
    else case ({domain, " ", group})
      "axil none":           label = "register-slave reset, no group held";
      "axil mask":           label = "register-slave mask flop";
      "axil toggles":        label = "register-slave clear toggles";
      "axil base-pool":      label = "odd bits of LIST_BASE and POOL_BLOCKS";
      "axil control-target": label = "odd bits of CTRL and TARGET";
      "core none":           label = "core reset, no group held";
      "core counter":        label = "odd bits of TRI_COUNT";
      "core sticky":         label = "odd sticky bits";
      "axil-release none":   label = "register-slave release, no flop late";
      "core-release none":   label = "core release, no flop late";
      default:               label = "";
    endcase

    if (label == "") begin
      $display("EDGES FAIL %s %s: no such group", domain, group);
      $fatal(1, "no such group");
    end else begin
      if (domain == "axil-release") begin
        for (int arrival = 0; arrival < ARRIVALS; arrival++)
          for (int offset = 0; offset < RELEASE_OFFSETS; offset++)
            axil_release_trial(late_flop, arrival, offset);
      end else if (domain == "core-release") begin
        for (int arrival = 0; arrival < ARRIVALS; arrival += 2)
          for (int offset = 0; offset < RELEASE_OFFSETS; offset++)
            core_release_trial(late_flop, arrival, offset);
      end else if (domain == "axil") begin
        for (int arrival = 0; arrival < ARRIVALS; arrival++)
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
            axil_trial(group, arrival, offset);
      end else begin
        for (int arrival = 0; arrival < ARRIVALS; arrival++)
          for (int read_edge = 0; read_edge < READ_EDGES; read_edge++) begin
            core_trial(group, arrival, read_edge, TRI_COUNT);
            core_trial(group, arrival, read_edge, STATUS);
          end
      end

      if (failed_trials == 0) begin
        $display("EDGES PASS %s: %0d trials", label, trials);
        $finish;
      end else begin
        $display("EDGES FAIL %s: %0d of %0d trials (%s)", label, failed_trials, trials, failure_text());
        $fatal(1, "reset edges failed");
      end
    end
  end

  initial begin
    #(CORE_PERIOD * 600000);
    $display("EDGES FAIL %s: time-out after %0d trials", label, trials);
    $fatal(1, "reset edges timed out");
  end

endmodule
