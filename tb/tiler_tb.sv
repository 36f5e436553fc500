// Top-level testbench of the tiler, played from a case file
`timescale 1ns / 1fs

module tiler_tb;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam longint CYCLE_LIMIT = 2000000;
  localparam int OUTSTANDING_LIMIT = 32;
  localparam int INIT_CYCLES = 128;
  localparam int POLL_GAP = 8;
  localparam int DIFF_LINES = 8;
  localparam int HOLD_LIMIT = 12;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET = 12'h00C;
  localparam logic [11:0] ADDRESS_LIST_BASE = 12'h010;
  localparam logic [11:0] ADDRESS_POOL_BLOCKS = 12'h014;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h018;
  localparam logic [11:0] ADDRESS_TRI_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_ENTRY_COUNT = 12'h02C;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h030;

  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h08;
  localparam logic [31:0] CTRL_IRQ_OVERFLOW = 32'h10;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h02;
  localparam logic [31:0] STATUS_BUS_ERROR = 32'h04;
  localparam logic [31:0] STATUS_STICKY = 32'h0F;
  localparam logic [31:0] STATUS_INIT = 32'h200;

  // Run settings
  string test_name;
  string case_folder;
  int seed;
  int stall_percent;
  int latency_limit;
  int latency_floor;
  real period_ns;
  string overflow_irq_test;

  typedef enum int {STREAM_AW, STREAM_W, STREAM_B, STREAM_LITE, STREAM_RESET} stream_t;
  longint unsigned streams[5];

  // Clocks and resets
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  longint cycle;

  // Design ports
  logic tri_valid;
  logic tri_ready;
  logic [127:0] tri_data;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_bresp;

  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tiler dut (.*);

  // Outcome
  int error_count;
  string first_error;
  bit finished;

  function automatic void note_error(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
  endfunction

  function automatic void protocol_error(string message);
    $error("%s", message);
    note_error(message);
  endfunction

  function automatic void mismatch(string message);
    $display("MISMATCH %s", message);
    note_error(message);
  endfunction

  // Random streams
  // The state is kept in the module, not passed as an inout argument, because
  // one simulator miscompiled nested inout arguments into a fixed draw.
  function automatic int draw(stream_t stream, int limit);
    longint unsigned mixed;
    streams[stream] = streams[stream] + 64'h9E37_79B9_7F4A_7C15;
    mixed = streams[stream];
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return int'(mixed % 64'(limit));
  endfunction

  function automatic bit stall(stream_t stream);
    return draw(stream, 100) < stall_percent;
  endfunction

  // Settings and power-up values
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall_pct=%d", stall_percent))
      stall_percent = 10;
    if (!$value$plusargs("latency=%d", latency_limit))
      latency_limit = 60;
    if (!$value$plusargs("latency_min=%d", latency_floor))
      latency_floor = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    if (!$value$plusargs("overflow_irq=%s", overflow_irq_test))
      overflow_irq_test = "";

    foreach (streams[index])
      streams[index] = (64'(index + 1) << 48) + 64'(seed);

    error_count = 0;
    first_error = "";
    finished = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Clocks
  // axil_clk toggles on every rising edge of clk, so its rising edges fall on
  // the even core cycles and the odd ones have no register-slave edge.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    #0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // L2 write slave
  typedef struct {
    logic [31:0] address;
    logic [7:0] length;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    logic last;
  } beat_t;

  burst_t l2_bursts[$];
  beat_t l2_beats[$];
  longint l2_response_due[$];
  logic [31:0] l2_memory[logic [31:0]];
  int l2_beat_index;
  int l2_outstanding;
  longint l2_responses;
  longint l2_last_response_cycle;
  longint l2_progress_cycle;
  int error_countdown;
  bit error_response_shown;
  longint l2_cycles;
  longint aw_stalls;
  longint w_stalls;
  longint latency_sum;

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'b00;
    l2_beat_index = 0;
    l2_outstanding = 0;
    l2_responses = 0;
    l2_last_response_cycle = 0;
    l2_progress_cycle = 0;
    error_countdown = -1;
    error_response_shown = 1'b0;
    l2_cycles = 0;
    aw_stalls = 0;
    w_stalls = 0;
    latency_sum = 0;
  end

  function automatic void store_beat(logic [31:0] address, beat_t beat);
    for (int word = 0; word < 4; word++) begin
      logic [3:0] enables;
      logic [31:0] word_address;
      logic [31:0] value;
      enables = beat.strobe[4 * word +: 4];
      if (enables != 0) begin
        word_address = address + 32'(4 * word);
        value = l2_memory.exists(word_address) ? l2_memory[word_address] : 32'h0;
        for (int lane = 0; lane < 4; lane++)
          if (enables[lane])
            value[8 * lane +: 8] = beat.data[32 * word + 8 * lane +: 8];
        l2_memory[word_address] = value;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_bursts.delete();
      l2_beats.delete();
      l2_response_due.delete();
      l2_memory.delete();
      l2_beat_index = 0;
      l2_outstanding = 0;
      if (error_response_shown) begin
        error_response_shown = 1'b0;
        error_countdown = 0;
      end
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_bresp <= 2'b00;
    end else begin

      // Handshakes of this edge
      if (m_axi_bvalid && m_axi_bready) begin
        if (m_axi_bresp != 2'b00) begin
          if (cycle % 2 == 1)
            $display("error response taken at cycle %0d, an odd one", cycle);
          else
            $display("error response taken at cycle %0d, an even one, as bready fell", cycle);
          error_response_shown = 1'b0;
        end
        void'(l2_response_due.pop_front());
        l2_outstanding--;
        l2_responses++;
        l2_last_response_cycle = cycle;
        l2_progress_cycle = cycle;
      end

      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        burst.address = m_axi_awaddr;
        burst.length = m_axi_awlen;
        l2_bursts.push_back(burst);
        l2_outstanding++;
        l2_progress_cycle = cycle;
        if (m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01)
          protocol_error($sformatf("write at %h has awsize %b awburst %b", m_axi_awaddr, m_axi_awsize, m_axi_awburst));
        if (!(m_axi_awlen == 8'd1 && m_axi_awaddr[4:0] == 5'h00) && !(m_axi_awlen == 8'd0 && m_axi_awaddr[4:0] == 5'h10))
          protocol_error($sformatf("write at %h with awlen %0d is neither a block nor a link patch", m_axi_awaddr, m_axi_awlen));
        if (l2_outstanding > OUTSTANDING_LIMIT)
          protocol_error($sformatf("%0d writes outstanding, more than %0d", l2_outstanding, OUTSTANDING_LIMIT));
      end

      if (m_axi_wvalid && m_axi_wready) begin
        beat_t beat;
        beat.data = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        beat.last = m_axi_wlast;
        l2_beats.push_back(beat);
        l2_progress_cycle = cycle;
      end

      // Beats joined to their bursts in order
      while (l2_bursts.size() != 0 && l2_beats.size() != 0) begin
        burst_t burst;
        beat_t beat;
        int latency;
        burst = l2_bursts[0];
        beat = l2_beats.pop_front();
        if (beat.last != (l2_beat_index == int'(burst.length)))
          protocol_error($sformatf("wlast is %0d on beat %0d of the burst at %h with awlen %0d",
                                   beat.last, l2_beat_index, burst.address, burst.length));
        if (burst.length == 8'd1 && beat.strobe != 16'hFFFF)
          protocol_error($sformatf("block write at %h has wstrb %h", burst.address, beat.strobe));
        if (burst.length == 8'd0 && beat.strobe != 16'hF000)
          protocol_error($sformatf("link patch at %h has wstrb %h", burst.address, beat.strobe));
        store_beat(burst.address + 32'(16 * l2_beat_index), beat);
        if (l2_beat_index >= int'(burst.length)) begin
          void'(l2_bursts.pop_front());
          l2_beat_index = 0;
          latency = latency_floor + draw(STREAM_B, latency_limit - latency_floor + 1);
          latency_sum += latency;
          l2_response_due.push_back(cycle + latency);
        end else begin
          l2_beat_index++;
        end
      end

      // Ready back-pressure and responses, in order
      l2_cycles++;
      aw_stalls += !m_axi_awready;
      w_stalls += !m_axi_wready;
      m_axi_awready <= !stall(STREAM_AW);
      m_axi_wready <= !stall(STREAM_W);
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        bit present;
        present = l2_response_due.size() != 0 && l2_response_due[0] <= cycle && !stall(STREAM_B);
        m_axi_bvalid <= 1'b0;
        m_axi_bresp <= 2'b00;
        if (present && error_countdown == 0) begin
          // The error goes out only where the handshake can land on an odd
          // cycle, which the register slave's clock never samples.
          if (cycle % 2 == 0 && m_axi_bready) begin
            m_axi_bvalid <= 1'b1;
            m_axi_bresp <= 2'b10;
            error_countdown = -1;
            error_response_shown = 1'b1;
          end
        end else if (present) begin
          m_axi_bvalid <= 1'b1;
          if (error_countdown > 0)
            error_countdown--;
        end
      end
    end
  end

  // Triangle source
  logic [127:0] beat_queue[$];
  longint triangles_accepted;
  longint markers_accepted;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint tri_progress_cycle;
  longint core_release_cycle;
  longint responses_at_marker;
  bit marker_open;
  bit master_idle_expected;
  bit last_beat_marker;

  initial begin
    tri_valid = 1'b0;
    tri_data = '0;
    triangles_accepted = 0;
    markers_accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    tri_progress_cycle = 0;
    core_release_cycle = 0;
    responses_at_marker = 0;
    marker_open = 1'b0;
    master_idle_expected = 1'b1;
    last_beat_marker = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_queue.delete();
      marker_open = 1'b0;
      master_idle_expected = 1'b1;
      tri_valid <= 1'b0;
    end else begin
      if (tri_valid && tri_ready) begin
        check_beat_timing();
        last_beat_marker = tri_data[127];
        if (tri_data[127]) begin
          markers_accepted++;
          marker_open = 1'b1;
          responses_at_marker = l2_responses;
        end else begin
          triangles_accepted++;
          if (first_accept_cycle < 0)
            first_accept_cycle = cycle;
          last_accept_cycle = cycle;
        end
        void'(beat_queue.pop_front());
        master_idle_expected = 1'b0;
        tri_progress_cycle = cycle;
      end
      tri_valid <= beat_queue.size() != 0;
      if (beat_queue.size() != 0)
        tri_data <= beat_queue[0];
    end
  end

  // The port stays closed for a whole end of pass and for initialization
  // after a core reset, so an early acceptance is a protocol fault. Every end
  // of pass writes something, an open slot or an untouched bin's head block.
  function automatic void check_beat_timing();
    if (cycle - core_release_cycle < INIT_CYCLES)
      protocol_error($sformatf("tri_ready accepted a beat %0d cycles after the core reset ended, during initialization",
                               cycle - core_release_cycle));
    if (marker_open) begin
      if (l2_outstanding != 0)
        protocol_error($sformatf("beat accepted after end of pass with %0d writes unanswered", l2_outstanding));
      if (l2_responses == responses_at_marker)
        protocol_error("beat accepted after end of pass with no write answered since");
      if (cycle - l2_last_response_cycle < INIT_CYCLES)
        protocol_error($sformatf("beat accepted %0d cycles after the last write response, during initialization",
                                 cycle - l2_last_response_cycle));
      marker_open = 1'b0;
    end
  endfunction

  // AXI4-Lite master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit prompt;
    int hold;
  } access_t;

  typedef enum {MASTER_IDLE, MASTER_WRITE, MASTER_READ} master_state_t;

  access_t access_queue[$];
  master_state_t master_state;
  access_t current_access;
  longint accesses_issued;
  longint accesses_done;
  logic [31:0] access_result;
  bit lite_aw_done;
  bit lite_w_done;
  int lite_aw_delay;
  int lite_w_delay;
  int lite_response_delay;
  bit enable_shadow;
  bit irq_enable_shadow;
  bit irq_overflow_shadow;

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    master_state = MASTER_IDLE;
    accesses_issued = 0;
    accesses_done = 0;
    access_result = '0;
    lite_aw_done = 1'b0;
    lite_w_done = 1'b0;
    lite_aw_delay = 0;
    lite_w_delay = 0;
    lite_response_delay = 0;
    enable_shadow = 1'b0;
    irq_enable_shadow = 1'b0;
    irq_overflow_shadow = 1'b0;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      if (master_state != MASTER_IDLE)
        accesses_done++;
      accesses_done += access_queue.size();
      access_queue.delete();
      master_state = MASTER_IDLE;
    end else begin
      case (master_state)
        MASTER_IDLE:
          if (access_queue.size() != 0) begin
            current_access = access_queue.pop_front();
            if (current_access.prompt) begin
              lite_aw_delay = 0;
              lite_w_delay = 0;
              lite_response_delay = 0;
            end else begin
              lite_aw_delay = draw(STREAM_LITE, 3);
              lite_w_delay = draw(STREAM_LITE, 3);
              // One access in four keeps its response waiting for up to
              // HOLD_LIMIT cycles, so the slave must hold the response stable.
              if (current_access.hold >= 0)
                lite_response_delay = current_access.hold;
              else if (draw(STREAM_LITE, 4) == 0)
                lite_response_delay = 1 + draw(STREAM_LITE, HOLD_LIMIT);
              else
                lite_response_delay = draw(STREAM_LITE, 2);
            end
            lite_aw_done = 1'b0;
            lite_w_done = 1'b0;
            if (current_access.write) begin
              master_state = MASTER_WRITE;
              s_axil_awaddr <= current_access.address;
              s_axil_wdata <= current_access.data;
              s_axil_wstrb <= current_access.strobe;
              s_axil_awvalid <= lite_aw_delay == 0;
              s_axil_wvalid <= lite_w_delay == 0;
              s_axil_bready <= lite_response_delay == 0;
            end else begin
              master_state = MASTER_READ;
              s_axil_araddr <= current_access.address;
              s_axil_arvalid <= 1'b1;
              s_axil_rready <= lite_response_delay == 0;
            end
          end

        MASTER_WRITE: begin
          if (s_axil_awvalid && s_axil_awready) begin
            s_axil_awvalid <= 1'b0;
            lite_aw_done = 1'b1;
          end else if (!lite_aw_done && !s_axil_awvalid) begin
            lite_aw_delay--;
            s_axil_awvalid <= lite_aw_delay <= 0;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            s_axil_wvalid <= 1'b0;
            lite_w_done = 1'b1;
          end else if (!lite_w_done && !s_axil_wvalid) begin
            lite_w_delay--;
            s_axil_wvalid <= lite_w_delay <= 0;
          end
          if (s_axil_bvalid && s_axil_bready) begin
            if (s_axil_bresp != 2'b00)
              mismatch($sformatf("register write at %h answered with bresp %0d", current_access.address, s_axil_bresp));
            s_axil_bready <= 1'b0;
            master_state = MASTER_IDLE;
            accesses_done++;
          end else if (!s_axil_bready && s_axil_bvalid) begin
            lite_response_delay--;
            s_axil_bready <= lite_response_delay <= 0;
          end
        end

        MASTER_READ: begin
          if (s_axil_arvalid && s_axil_arready)
            s_axil_arvalid <= 1'b0;
          if (s_axil_rvalid && s_axil_rready) begin
            if (s_axil_rresp != 2'b00)
              mismatch($sformatf("register read at %h answered with rresp %0d", current_access.address, s_axil_rresp));
            access_result = s_axil_rdata;
            s_axil_rready <= 1'b0;
            master_state = MASTER_IDLE;
            accesses_done++;
          end else if (!s_axil_rready && s_axil_rvalid) begin
            lite_response_delay--;
            s_axil_rready <= lite_response_delay <= 0;
          end
        end
      endcase
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input bit prompt, input int hold,
                                 output logic [31:0] result);
    access_t access;
    longint ticket;
    bit control;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.prompt = prompt;
    access.hold = hold;
    control = write && address[11:2] == ADDRESS_CTRL[11:2] && strobe[0];
    if (control)
      irq_enable_open = 1'b1;
    access_queue.push_back(access);
    accesses_issued++;
    ticket = accesses_issued;
    while (accesses_done < ticket)
      @(posedge axil_clk);
    result = access_result;
    if (control) begin
      enable_shadow = data[0];
      irq_enable_shadow = data[3];
      irq_overflow_shadow = data[4];
      irq_enable_open = 1'b0;
      irq_enable_edges = 0;
    end
  endtask

  // Interrupt
  // IRQ_EN is known from our own CTRL writes, and irq must follow it one
  // register-slave cycle after the write response. PASS_DONE and BUS_ERROR,
  // and OVERFLOW while IRQ_OVERFLOW is set, are learned from STATUS reads.
  // While a read waits for its data they can only rise, since our master has
  // no W1C in flight, so a read that shows no cause means irq was low at its
  // address handshake, and a read that shows one means irq is high one cycle
  // after the data. A core reset inside the read clears the bits and skips
  // the check.
  bit irq_enable_open;
  int irq_enable_edges;
  int core_resets;
  bit status_read_open;
  bit status_irq_enabled;
  bit status_overflow_enabled;
  bit status_overflow_masked;
  logic status_irq;
  int status_core_resets;
  bit irq_due;
  logic [31:0] irq_due_status;
  bit irq_stuck_shown;

  initial begin
    irq_enable_open = 1'b0;
    irq_enable_edges = 0;
    core_resets = 0;
    status_read_open = 1'b0;
    status_irq_enabled = 1'b0;
    status_overflow_enabled = 1'b0;
    status_overflow_masked = 1'b0;
    status_irq = 1'b0;
    status_core_resets = 0;
    irq_due = 1'b0;
    irq_due_status = '0;
    irq_stuck_shown = 1'b0;
  end

  function automatic bit irq_enable_settled(bit value);
    return !irq_enable_open && irq_enable_edges >= 2 && irq_enable_shadow == value;
  endfunction

  function automatic bit irq_overflow_settled(bit value);
    return !irq_enable_open && irq_enable_edges >= 2 && irq_overflow_shadow == value;
  endfunction

  always @(negedge rst_n)
    core_resets++;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      irq_enable_edges = 0;
      status_read_open = 1'b0;
      irq_due = 1'b0;
    end else begin
      if (irq_due) begin
        irq_due = 1'b0;
        if (rst_n && core_resets == status_core_resets && irq !== 1'b1)
          mismatch($sformatf("irq is %b one cycle after STATUS read %h with IRQ_EN set", irq, irq_due_status));
      end

      // Reported once for each stretch, to keep the log short
      if (irq_enable_settled(1'b0) && irq !== 1'b0 && !irq_stuck_shown)
        mismatch($sformatf("irq is %b with IRQ_EN clear", irq));
      irq_stuck_shown = irq_enable_settled(1'b0) && irq !== 1'b0;

      if (s_axil_rvalid && s_axil_rready && status_read_open) begin
        status_read_open = 1'b0;
        if (status_irq_enabled && irq_enable_settled(1'b1) && rst_n && core_resets == status_core_resets) begin
          if (s_axil_rdata[0] || s_axil_rdata[2]
              || (s_axil_rdata[1] && status_overflow_enabled && irq_overflow_settled(1'b1))) begin
            irq_due = 1'b1;
            irq_due_status = s_axil_rdata;
          end else if ((!s_axil_rdata[1] || (status_overflow_masked && irq_overflow_settled(1'b0)))
                       && status_irq !== 1'b0) begin
            mismatch($sformatf("irq was %b at the address of a STATUS read that returned %h", status_irq, s_axil_rdata));
          end
        end
      end

      if (s_axil_arvalid && s_axil_arready) begin
        status_read_open = s_axil_araddr[11:2] == ADDRESS_STATUS[11:2];
        status_irq_enabled = irq_enable_settled(1'b1);
        status_overflow_enabled = irq_overflow_settled(1'b1);
        status_overflow_masked = irq_overflow_settled(1'b0);
        status_irq = irq;
        status_core_resets = core_resets;
      end

      irq_enable_edges++;
    end
  end

  // Interrupt model
  // irq at axil_clk edge n must equal IRQ_EN and its causes, taken from CTRL
  // after edge n - 1 and from the sticky bits after the clk edge one core
  // period before edge n. CTRL follows our own writes from the edge where
  // s_axil_bvalid rises, and a W1C acts one core period after that edge. The
  // sticky bits are known from a core reset, or from a STATUS read once a pass
  // has ended, until the next beat is taken. A STATUS read returns the same
  // sticky bits that irq takes at the edge where s_axil_rvalid rises, so every
  // such read also fixes irq at that edge, whether the bits are known or not.
  // The edges of axil_clk fall on even values of cycle, and each is judged at
  // the clk edge after it.
  localparam int IRQ_LOG = 256;

  logic [4:0] ctrl_model;
  logic [3:0] sticky_model;
  logic [3:0] sticky_before;
  bit sticky_known;
  bit sticky_known_before;
  bit core_idle;
  bit bvalid_before;
  bit rvalid_before;
  bit axil_reset_before;
  bit axil_reset_at_edge;
  bit core_reset_before;
  logic irq_last;
  bit irq_model_shown;
  logic irq_log[IRQ_LOG];
  longint write_effect_cycle;
  longint read_effect_cycle;
  longint core_reset_edge;
  longint axil_reset_edge;
  int irq_rises;
  int irq_falls;
  int irq_exact_checks;

  initial begin
    ctrl_model = '0;
    sticky_model = '0;
    sticky_before = '0;
    sticky_known = 1'b1;
    sticky_known_before = 1'b1;
    core_idle = 1'b1;
    bvalid_before = 1'b0;
    rvalid_before = 1'b0;
    axil_reset_before = 1'b1;
    axil_reset_at_edge = 1'b1;
    core_reset_before = 1'b1;
    irq_last = 1'b0;
    irq_model_shown = 1'b0;
    foreach (irq_log[index])
      irq_log[index] = 1'bx;
    write_effect_cycle = -1;
    read_effect_cycle = -1;
    core_reset_edge = -1;
    axil_reset_edge = -1;
    irq_rises = 0;
    irq_falls = 0;
    irq_exact_checks = 0;
  end

  function automatic logic irq_expected(logic [4:0] control, logic [3:0] sticky);
    return control[3] && (sticky[0] || sticky[2] || (control[4] && sticky[1]));
  endfunction

  always @(posedge clk) begin
    logic [3:0] clear_mask;
    logic expected;
    bit judged;
    clear_mask = '0;

    if (cycle % 2 == 1) begin

      // irq after the last register-slave edge
      irq_log[int'((cycle - 1) % IRQ_LOG)] = irq;
      judged = 1'b1;
      expected = 1'b0;
      if (!axil_reset_before && ctrl_model[3]) begin
        judged = sticky_known_before;
        expected = irq_expected(ctrl_model, sticky_before);
      end
      // Reported once for each stretch, to keep the log short
      if (cycle >= 4 && judged) begin
        irq_exact_checks++;
        if (irq !== expected && !irq_model_shown)
          mismatch($sformatf("irq is %b after the axil_clk edge at cycle %0d, expected %b from CTRL %h and sticky bits %h",
                             irq, cycle - 1, expected, ctrl_model, sticky_before));
      end
      irq_model_shown = cycle >= 4 && judged && irq !== expected;
      if (irq === 1'b1 && irq_last === 1'b0)
        irq_rises++;
      if (irq === 1'b0 && irq_last === 1'b1)
        irq_falls++;
      irq_last = irq;

      // Read data
      if (s_axil_rvalid === 1'b1 && !rvalid_before && master_state == MASTER_READ)
        read_effect_cycle = cycle - 1;
      if (s_axil_rvalid === 1'b1 && !rvalid_before && master_state == MASTER_READ
          && current_access.address[11:2] == ADDRESS_STATUS[11:2]) begin
        if (!axil_reset_before && irq !== irq_expected(ctrl_model, s_axil_rdata[3:0]))
          mismatch($sformatf("irq is %b at the edge where STATUS read %h with CTRL %h", irq, s_axil_rdata, ctrl_model));
        if (sticky_known_before && s_axil_rdata[3:0] !== sticky_before)
          mismatch($sformatf("STATUS read %h, expected sticky bits %h", s_axil_rdata, sticky_before));
        if (core_idle && !$isunknown(s_axil_rdata[3:0])) begin
          sticky_before = s_axil_rdata[3:0];
          sticky_model = s_axil_rdata[3:0];
          sticky_known_before = 1'b1;
          sticky_known = 1'b1;
        end
      end

      // Register write taking effect
      if (s_axil_bvalid === 1'b1 && !bvalid_before && master_state == MASTER_WRITE) begin
        write_effect_cycle = cycle - 1;
        if (current_access.strobe[0] && current_access.address[11:2] == ADDRESS_CTRL[11:2])
          ctrl_model = current_access.data[4:0];
        if (current_access.strobe[0] && current_access.address[11:2] == ADDRESS_STATUS[11:2])
          clear_mask = current_access.data[3:0];
      end
      if (axil_reset_before)
        ctrl_model = '0;
    end else begin
      if (!axil_rst_n && !axil_reset_at_edge)
        axil_reset_edge = cycle;
      axil_reset_at_edge = !axil_rst_n;
    end

    // Sticky bits after this edge
    sticky_before = sticky_model;
    sticky_known_before = sticky_known;
    if (!rst_n) begin
      if (!core_reset_before)
        core_reset_edge = cycle;
      sticky_model = '0;
      sticky_known = 1'b1;
      core_idle = 1'b1;
    end else begin
      sticky_model = sticky_model & ~clear_mask;
      if (tri_valid && tri_ready) begin
        sticky_known = 1'b0;
        core_idle = 1'b0;
      end
    end

    bvalid_before = s_axil_bvalid === 1'b1;
    rvalid_before = s_axil_rvalid === 1'b1;
    axil_reset_before = !axil_rst_n;
    core_reset_before = !rst_n;
  end

  // Write master protocol
  bit core_reset_seen;
  bit axil_reset_seen;
  bit previous_awvalid;
  bit previous_awready;
  logic [44:0] previous_aw;
  bit previous_wvalid;
  bit previous_wready;
  logic [144:0] previous_w;
  bit previous_core_reset;

  initial begin
    core_reset_seen = 1'b0;
    axil_reset_seen = 1'b0;
    previous_awvalid = 1'b0;
    previous_awready = 1'b0;
    previous_aw = '0;
    previous_wvalid = 1'b0;
    previous_wready = 1'b0;
    previous_w = '0;
    previous_core_reset = 1'b1;
  end

  always @(posedge clk) begin
    logic [44:0] aw_payload;
    logic [144:0] w_payload;
    aw_payload = {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    if (cycle >= 2) begin
      if (!rst_n && (tri_ready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0))
        protocol_error($sformatf("core port open in reset: tri_ready %b awvalid %b wvalid %b bready %b",
                                 tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      if ($isunknown({tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
        protocol_error($sformatf("unknown handshake output: tri_ready %b awvalid %b wvalid %b bready %b",
                                 tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
    end

    if (rst_n && !core_reset_seen && !previous_core_reset) begin
      if (master_idle_expected && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1))
        protocol_error("write issued after a core reset before any beat was accepted");
      if (m_axi_awvalid === 1'b1 && $isunknown(aw_payload))
        protocol_error($sformatf("unknown AW payload %h", aw_payload));
      if (m_axi_wvalid === 1'b1 && $isunknown(w_payload))
        protocol_error("unknown W payload");
      if (previous_awvalid && !previous_awready && (m_axi_awvalid !== 1'b1 || aw_payload !== previous_aw))
        protocol_error($sformatf("AW changed before its handshake: awvalid %b, payload %h was %h",
                                 m_axi_awvalid, aw_payload, previous_aw));
      if (previous_wvalid && !previous_wready && (m_axi_wvalid !== 1'b1 || w_payload !== previous_w))
        protocol_error($sformatf("W changed before its handshake: wvalid %b", m_axi_wvalid));
    end

    previous_awvalid = m_axi_awvalid === 1'b1;
    previous_awready = m_axi_awready;
    previous_aw = aw_payload;
    previous_wvalid = m_axi_wvalid === 1'b1;
    previous_wready = m_axi_wready;
    previous_w = w_payload;
    previous_core_reset = !rst_n || core_reset_seen;
    core_reset_seen = 1'b0;
  end

  // Handshake outputs must fall with the reset pin, not at the next edge.
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    #0.001;
    if (cycle >= 2 && (tri_ready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0))
      protocol_error($sformatf("core reset did not close the ports at once: tri_ready %b awvalid %b wvalid %b bready %b",
                               tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
  end

  // Core reset release
  // The release reaches the handshake gates as a two-cycle path. That is only
  // safe because the synchronizer lets go at a clk edge where every handshake
  // flop still loads its reset value. The gates are open from that edge on, so
  // the pins show the flops themselves and must all be 0 at the next edge.
  // m_axi_bready rises one edge later, which ties the release to the second
  // edge after rst_n rises, as the bench counts it.
  int release_edge;
  int core_releases;
  int release_checks;
  realtime clock_rise_time;

  initial begin
    release_edge = -1;
    core_releases = 0;
    release_checks = 0;
    clock_rise_time = 0.0;
  end

  always @(posedge rst_n) begin
    core_releases++;
    release_edge = 0;
  end

  always @(negedge rst_n)
    release_edge = -1;

  always @(posedge clk) begin
    clock_rise_time = $realtime;
    if (rst_n && release_edge >= 0) begin
      release_edge++;
      if (release_edge == 3 && {tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready} !== 4'b0000)
        protocol_error($sformatf("handshake output high in the first cycle after the core reset release: tri_ready %b awvalid %b wvalid %b bready %b",
                                 tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
      if (release_edge == 4) begin
        if (m_axi_bready !== 1'b1)
          protocol_error($sformatf("m_axi_bready is %b at the fourth edge after rst_n rose, so the core reset was not released at the second",
                                   m_axi_bready));
        else
          release_checks++;
        release_edge = -1;
      end
    end
  end

  // A rise between edges would mean a gate opened on a release that no clk
  // edge launched.
  always @(posedge tri_ready or posedge m_axi_awvalid or posedge m_axi_wvalid or posedge m_axi_bready)
    if (cycle >= 2 && $realtime != clock_rise_time)
      protocol_error($sformatf("handshake output rose between clk edges: tri_ready %b awvalid %b wvalid %b bready %b",
                               tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));

  always @(negedge axil_rst_n) begin
    axil_reset_seen = 1'b1;
    #0.001;
    if (cycle >= 2 && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
      protocol_error($sformatf("register-slave reset did not close the port at once: awready %b wready %b bvalid %b arready %b rvalid %b",
                               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  end

  // Register slave protocol
  longint lite_aw_count;
  longint lite_w_count;
  longint lite_b_count;
  longint lite_ar_count;
  longint lite_r_count;
  bit previous_bvalid;
  bit previous_bready;
  logic [1:0] previous_bresp;
  bit previous_rvalid;
  bit previous_rready;
  logic [33:0] previous_r;
  bit previous_axil_reset;
  int axil_edges;

  initial begin
    lite_aw_count = 0;
    lite_w_count = 0;
    lite_b_count = 0;
    lite_ar_count = 0;
    lite_r_count = 0;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_bresp = '0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_r = '0;
    previous_axil_reset = 1'b1;
    axil_edges = 0;
  end

  always @(posedge axil_clk) begin
    logic [33:0] r_payload;
    r_payload = {s_axil_rdata, s_axil_rresp};
    axil_edges++;

    if (axil_edges > 2) begin
      if (!axil_rst_n && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        protocol_error($sformatf("register slave open in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      if (!axil_rst_n && previous_axil_reset && irq !== 1'b0)
        protocol_error($sformatf("irq is %b in register-slave reset", irq));
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        protocol_error($sformatf("unknown register-slave output: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));
    end

    if (!axil_rst_n) begin
      lite_aw_count = 0;
      lite_w_count = 0;
      lite_b_count = 0;
      lite_ar_count = 0;
      lite_r_count = 0;
    end else begin
      if (!axil_reset_seen && !previous_axil_reset) begin
        if (previous_bvalid && !previous_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp))
          protocol_error("register write response changed before its handshake");
        if (previous_rvalid && !previous_rready && (s_axil_rvalid !== 1'b1 || r_payload !== previous_r))
          protocol_error($sformatf("register read data changed before its handshake: rvalid %b, %h was %h",
                                   s_axil_rvalid, r_payload, previous_r));
        if (s_axil_rvalid === 1'b1 && $isunknown(r_payload))
          protocol_error($sformatf("unknown register read data %h", r_payload));
      end
      if (s_axil_bvalid === 1'b1 && !(lite_aw_count > lite_b_count && lite_w_count > lite_b_count))
        protocol_error("register write response before its address and data were taken");
      if (s_axil_rvalid === 1'b1 && !(lite_ar_count > lite_r_count))
        protocol_error("register read data before its address was taken");
      if (s_axil_awvalid && s_axil_awready)
        lite_aw_count++;
      if (s_axil_wvalid && s_axil_wready)
        lite_w_count++;
      if (s_axil_bvalid && s_axil_bready)
        lite_b_count++;
      if (s_axil_arvalid && s_axil_arready)
        lite_ar_count++;
      if (s_axil_rvalid && s_axil_rready)
        lite_r_count++;
    end

    previous_bvalid = s_axil_bvalid === 1'b1;
    previous_bready = s_axil_bready;
    previous_bresp = s_axil_bresp;
    previous_rvalid = s_axil_rvalid === 1'b1;
    previous_rready = s_axil_rready;
    previous_r = r_payload;
    previous_axil_reset = !axil_rst_n || axil_reset_seen;
    axil_reset_seen = 1'b0;
  end

  // Case file
  string command_word[$];
  logic [127:0] command_value[$];
  logic [31:0] command_data[$];
  logic [3:0] command_strobe[$];
  int command_line[$];
  logic [31:0] expected_words[logic [31:0]];
  logic [11:0] expected_read_address[$];
  logic [31:0] expected_read_data[$];
  int read_index;
  int command_index;
  bit next_access_prompt;
  longint player_progress_cycle;

  function automatic bit read_case(string path);
    int file;
    int line_number;
    string line;
    string word;
    logic [127:0] value;
    logic [31:0] data;
    logic [3:0] strobe;
    int fields;
    bit understood;
    file = $fopen(path, "r");
    if (file == 0) begin
      note_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      word = "";
      value = '0;
      data = '0;
      strobe = 4'hF;
      fields = $sscanf(line, "%s", word);
      if (fields <= 0 || word == "" || word.substr(0, 0) == "#")
        continue;

      // Each command is scanned with its own format, because a scan that runs
      // out of text may return -1 instead of the count of fields read.
      case (word)
        "W":
          understood = $sscanf(line, "%s %h %h", word, value, data) == 3;
        "WSTRB":
          understood = $sscanf(line, "%s %h %h %h", word, value, data, strobe) == 4;
        "T", "READ", "IDLE":
          understood = $sscanf(line, "%s %h", word, value) == 2;
        "WAIT_PASS", "CORE_RESET", "AXIL_RESET", "BRESP_ERROR":
          understood = 1'b1;
        default:
          understood = 1'b0;
      endcase
      if (!understood) begin
        note_error($sformatf("%s line %0d not understood: %s", path, line_number, line));
        $fclose(file);
        return 1'b0;
      end
      command_word.push_back(word);
      command_value.push_back(value);
      command_data.push_back(data);
      command_strobe.push_back(strobe);
      command_line.push_back(line_number);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit read_expected(string path);
    int file;
    int line_number;
    string line;
    string word;
    logic [31:0] address;
    logic [31:0] data;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      note_error($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields <= 0 || word == "" || word.substr(0, 0) == "#")
        continue;
      if (!(word == "M" || word == "R") || $sscanf(line, "%s %h %h", word, address, data) != 3) begin
        note_error($sformatf("%s line %0d not understood: %s", path, line_number, line));
        $fclose(file);
        return 1'b0;
      end
      if (word == "M") begin
        if (expected_words.exists(address) || address[1:0] != 2'b00) begin
          note_error($sformatf("%s line %0d repeats or misaligns word %h", path, line_number, address));
          $fclose(file);
          return 1'b0;
        end
        expected_words[address] = data;
      end else begin
        expected_read_address.push_back(address[11:0]);
        expected_read_data.push_back(data);
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic string command_text(int index);
    if (index >= command_word.size())
      return "end of case";
    return $sformatf("%s (line %0d)", command_word[index], command_line[index]);
  endfunction

  // Verdict
  task automatic finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason == "" && error_count != 0)
      reason = $sformatf("%0d checks failed, first: %s", error_count, first_error);
    if (reason == "") begin
      if (test_name == "workload" && triangles_accepted > 0)
        $display("FIGURE tri_per_kcycle %0d", (triangles_accepted * 1000) / (last_accept_cycle - first_accept_cycle + 1));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    longint progress;
    progress = tri_progress_cycle;
    if (l2_progress_cycle > progress)
      progress = l2_progress_cycle;
    if (player_progress_cycle > progress)
      progress = player_progress_cycle;
    if (!finished && cycle - progress > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d triangles and %0d end-of-pass beats accepted, %0d waiting, tri_valid %b tri_ready %b",
               triangles_accepted, markers_accepted, beat_queue.size(), tri_valid, tri_ready);
      $display("watchdog: %0d writes answered, %0d outstanding, %0d beats and %0d bursts unpaired",
               l2_responses, l2_outstanding, l2_beats.size(), l2_bursts.size());
      finish_run($sformatf("watchdog: no progress for %0d cycles at cycle %0d, in %s",
                           WATCHDOG_CYCLES, cycle, command_text(command_index)));
    end
    if (!finished && cycle > CYCLE_LIMIT)
      finish_run($sformatf("watchdog: run longer than %0d cycles, in %s", CYCLE_LIMIT, command_text(command_index)));
  end

  // Player
  task automatic wait_core_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      player_progress_cycle = cycle;
    end
  endtask

  task automatic wait_axil_cycles(int count);
    repeat (count)
      @(posedge axil_clk);
  endtask

  // A point strictly inside a cycle, between 10% and 90% of it
  function automatic real inside_cycle(real cycle_ns);
    return cycle_ns * (0.1 + 0.8 * real'(draw(STREAM_RESET, 1000)) / 1000.0);
  endfunction

  task automatic play_read(logic [11:0] address, bit prompt);
    logic [31:0] result;
    logic [31:0] expected;
    register_access(1'b0, address, '0, 4'hF, prompt, -1, result);
    if (read_index >= expected_read_data.size()) begin
      mismatch($sformatf("READ %h at line %0d has no R line left", address, command_line[command_index]));
    end else if (expected_read_address[read_index] != address) begin
      mismatch($sformatf("READ %h at line %0d meets an R line for %h", address, command_line[command_index],
                         expected_read_address[read_index]));
    end else begin
      // The cases leave CTRL.IRQ_OVERFLOW at 0, so its value comes from our
      // own writes, as do the bits that the overflow interrupt runs add.
      expected = expected_read_data[read_index];
      if (address[11:2] == ADDRESS_CTRL[11:2]) begin
        expected[4] = irq_overflow_shadow;
        if (overflow_irq_test != "")
          expected[3] = irq_enable_shadow;
      end
      if (result !== expected)
        mismatch($sformatf("READ %h at line %0d returned %h, expected %h", address, command_line[command_index],
                           result, expected));
    end
    read_index++;
  endtask

  task automatic play_wait_pass();
    logic [31:0] status;
    logic [31:0] ignored;

    // A counter read whose data waits while the triangles still stream
    if (beat_queue.size() != 0)
      register_access(1'b0, ADDRESS_ENTRY_COUNT, '0, 4'hF, 1'b0, HOLD_LIMIT, ignored);

    forever begin
      register_access(1'b0, ADDRESS_STATUS, '0, 4'hF, 1'b0, -1, status);
      if (status[0])
        break;
      wait_axil_cycles(POLL_GAP);
    end
    if (beat_queue.size() == 0 && !tri_valid && last_beat_marker)
      core_idle = 1'b1;
    register_access(1'b1, ADDRESS_STATUS, 32'h1, 4'hF, 1'b0, -1, ignored);

    // Later reads would see STATUS.INIT for a while, so wait for it to end.
    forever begin
      register_access(1'b0, ADDRESS_STATUS, '0, 4'hF, 1'b0, -1, status);
      if (!status[9])
        break;
      wait_axil_cycles(POLL_GAP);
    end
  endtask

  // Register accesses keep their place behind the beats queued before them,
  // so that a configuration write cannot overtake the first beat of a pass.
  // With ENABLE off the beats would never go, and the access goes ahead.
  task automatic wait_for_beats();
    while (enable_shadow && (beat_queue.size() != 0 || tri_valid))
      @(posedge clk);
  endtask

  function automatic bit next_is_access();
    string word;
    if (command_index + 1 >= command_word.size())
      return 1'b0;
    word = command_word[command_index + 1];
    return word == "W" || word == "WSTRB" || word == "READ";
  endfunction

  // A core reset lands while traffic is in flight, at a point inside a cycle
  // where a handshake would complete at the next edge. Behind an end-of-pass
  // beat it waits for the end-of-pass writes; otherwise it waits until half
  // of the queued beats have gone and one more is about to be taken.
  task automatic play_core_reset();
    int queued;
    int waited;
    int held;
    bit closing;
    bit pending;

    queued = beat_queue.size();
    closing = queued != 0 && beat_queue[queued - 1][127];
    if (closing) begin
      while (beat_queue.size() != 0 || tri_valid || !(m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1))
        @(posedge clk);
      repeat (draw(STREAM_RESET, 256))
        @(posedge clk);
    end else begin
      waited = 0;
      while (beat_queue.size() > queued / 2 && waited < WATCHDOG_CYCLES / 2) begin
        @(posedge clk);
        waited++;
      end
    end
    waited = 0;
    do begin
      @(posedge clk);
      #(inside_cycle(period_ns));
      waited++;
      if (closing)
        pending = (m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready);
      else
        pending = tri_valid && tri_ready;
    end while (!pending && waited < WATCHDOG_CYCLES / 2);
    $display("core reset at cycle %0d: tri_valid %b tri_ready %b, awvalid %b awready %b, wvalid %b wready %b, %0d writes outstanding",
             cycle, tri_valid, tri_ready, m_axi_awvalid, m_axi_awready, m_axi_wvalid, m_axi_wready, l2_outstanding);
    rst_n = 1'b0;

    held = 4 + draw(STREAM_RESET, 8);
    repeat (held)
      @(posedge clk);
    #(inside_cycle(period_ns));
    rst_n = 1'b1;
    core_release_cycle = cycle;
    player_progress_cycle = cycle;
    next_access_prompt = next_is_access();
  endtask

  // A register-slave reset returns ENABLE to 0, so it waits for the queued
  // beats first, then lands while a read of ID is in flight.
  task automatic play_axil_reset();
    logic [31:0] identity;
    int held;
    access_t access;

    wait_for_beats();
    repeat (draw(STREAM_RESET, 64))
      @(posedge clk);

    // The read is queued just after an edge, so the master raises arvalid at
    // the next edge and the reset falls inside the cycle that would complete
    // the handshake.
    @(posedge axil_clk);
    #(period_ns / 8.0);
    access.write = 1'b0;
    access.address = ADDRESS_ID;
    access.data = '0;
    access.strobe = 4'hF;
    access.prompt = 1'b1;
    access.hold = 0;
    access_queue.push_back(access);
    accesses_issued++;
    @(posedge axil_clk);
    #(inside_cycle(2.0 * period_ns));
    $display("register-slave reset at cycle %0d: arvalid %b arready %b, irq %b, %0d writes outstanding",
             cycle, s_axil_arvalid, s_axil_arready, irq, l2_outstanding);
    axil_rst_n = 1'b0;
    enable_shadow = 1'b0;
    irq_enable_shadow = 1'b0;
    irq_overflow_shadow = 1'b0;

    held = 3 + draw(STREAM_RESET, 4);
    repeat (held)
      @(posedge axil_clk);
    #(inside_cycle(2.0 * period_ns));
    axil_rst_n = 1'b1;
    player_progress_cycle = cycle;

    // The first access after the reset starts on the next edge.
    if (next_is_access()) begin
      next_access_prompt = 1'b1;
    end else begin
      register_access(1'b0, ADDRESS_ID, '0, 4'hF, 1'b1, -1, identity);
      if (identity[31:8] !== 24'h544C52 || identity[7:4] !== 4'h0 || !(identity[3:0] inside {4'd2, 4'd4, 4'd6, 4'd8}))
        mismatch($sformatf("ID read in the first cycle after the register-slave reset returned %h", identity));
    end
  endtask

  task automatic play_command(int index);
    string word;
    logic [31:0] data;
    logic [31:0] ignored;
    bit prompt;
    word = command_word[index];
    prompt = next_access_prompt;
    next_access_prompt = 1'b0;
    case (word)
      "W", "WSTRB": begin
        if (!prompt)
          wait_for_beats();
        data = command_data[index];
        if (overflow_irq_test != "" && command_value[index][11:2] == ADDRESS_CTRL[11:2])
          data = data | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW;
        register_access(1'b1, command_value[index][11:0], data, command_strobe[index], prompt, -1, ignored);
      end
      "T":
        beat_queue.push_back(command_value[index]);
      "READ": begin
        if (!prompt)
          wait_for_beats();
        play_read(command_value[index][11:0], prompt);
      end
      "WAIT_PASS":
        play_wait_pass();
      "IDLE":
        wait_core_cycles(int'(command_value[index]));
      "CORE_RESET":
        play_core_reset();
      "AXIL_RESET":
        play_axil_reset();
      "BRESP_ERROR":
        error_countdown = draw(STREAM_B, 16);
      default:
        note_error($sformatf("unknown command %s", word));
    endcase
    player_progress_cycle = cycle;
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (beat_queue.size() != 0 || tri_valid || l2_outstanding != 0 || l2_beats.size() != 0
          || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic compare_l2();
    int differ;
    int missing;
    int extra;
    differ = 0;
    missing = 0;
    extra = 0;
    foreach (expected_words[address]) begin
      if (!l2_memory.exists(address)) begin
        if (missing < DIFF_LINES)
          $display("MISMATCH L2 %h not written, expected %h", address, expected_words[address]);
        missing++;
      end else if (l2_memory[address] !== expected_words[address]) begin
        if (differ < DIFF_LINES)
          $display("MISMATCH L2 %h written %h, expected %h", address, l2_memory[address], expected_words[address]);
        differ++;
      end
    end
    foreach (l2_memory[address]) begin
      if (!expected_words.exists(address)) begin
        if (extra < DIFF_LINES)
          $display("MISMATCH L2 %h written %h, not expected", address, l2_memory[address]);
        extra++;
      end
    end
    $display("L2 image: %0d words expected, %0d written, %0d differ, %0d missing, %0d extra",
             expected_words.size(), l2_memory.size(), differ, missing, extra);
    if (differ + missing + extra != 0)
      note_error($sformatf("L2 image differs in %0d words", differ + missing + extra));
  endtask

  // Overflow interrupt runs
  // After the case, with IRQ_EN and IRQ_OVERFLOW added to its CTRL writes,
  // these runs drive small triangles inside one bin. With a pool of zero
  // blocks the bin's head block takes six entries and every later append to
  // it is dropped, one in each cycle while the triangles stream.
  localparam int DOT_BIN_X = 2;
  localparam int DOT_BIN_Y = 2;
  localparam logic [31:0] DOT_LIST_BASE = 32'h0140_0000;
  localparam int HEAD_ENTRIES = 6;
  localparam int STREAM_DOTS = 400;
  localparam int IRQ_WAIT_LIMIT = 2000;

  int dots_queued;
  int irq_steps;

  initial begin
    dots_queued = 0;
    irq_steps = 0;
  end

  function automatic logic [127:0] dot_beat(int bin_x, int bin_y, int shift, logic [23:0] primitive_index);
    int x;
    int y;
    logic [127:0] beat;
    x = 16 * (64 * bin_x + 10 + shift % 32);
    y = 16 * (64 * bin_y + 10 + (shift / 32) % 32);
    beat = '0;
    beat[16:0] = 17'(x);
    beat[33:17] = 17'(y);
    beat[50:34] = 17'(x + 256);
    beat[67:51] = 17'(y + 32);
    beat[84:68] = 17'(x + 48);
    beat[101:85] = 17'(y + 224);
    beat[125:102] = primitive_index;
    return beat;
  endfunction

  // Spread dots take one bin each, so none of them is dropped.
  task automatic queue_dots(int count, bit spread = 1'b0);
    repeat (count) begin
      if (spread)
        beat_queue.push_back(dot_beat(dots_queued % 32, (dots_queued / 32) % 32, 0, 24'(dots_queued)));
      else
        beat_queue.push_back(dot_beat(DOT_BIN_X, DOT_BIN_Y, dots_queued % 1024, 24'(dots_queued)));
      dots_queued++;
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit prompt = 1'b0);
    logic [31:0] ignored;
    register_access(1'b1, address, data, 4'hF, prompt, -1, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, input bit prompt = 1'b0);
    register_access(1'b0, address, '0, 4'hF, prompt, -1, value);
  endtask

  task automatic expect_register(string what, logic [11:0] address, logic [31:0] expected,
                                 logic [31:0] mask = '1, bit prompt = 1'b0);
    logic [31:0] value;
    read_register(address, value, prompt);
    if ((value & mask) !== (expected & mask))
      mismatch($sformatf("%s: read %h at %h, expected %h under mask %h", what, value, address, expected, mask));
  endtask

  task automatic configure_dots(logic [31:0] control);
    write_register(ADDRESS_TARGET, 32'h0800_0800);
    write_register(ADDRESS_LIST_BASE, DOT_LIST_BASE);
    write_register(ADDRESS_POOL_BLOCKS, 32'h0);
    write_register(ADDRESS_CTRL, control);
  endtask

  task automatic finish_dots_pass();
    beat_queue.push_back({1'b1, 127'h0});
    play_wait_pass();
  endtask

  // irq after the edge where the last write took effect, and after the next
  task automatic check_irq_step(string what, logic expected_first, logic expected_next);
    longint effect;
    logic seen_first;
    logic seen_next;
    effect = write_effect_cycle;
    while (cycle < effect + 6)
      @(posedge clk);
    seen_first = irq_log[int'(effect % IRQ_LOG)];
    seen_next = irq_log[int'((effect + 2) % IRQ_LOG)];
    irq_steps++;
    if (seen_first !== expected_first || seen_next !== expected_next)
      mismatch($sformatf("%s: irq %b at the edge where the write took effect (cycle %0d) and %b at the next, expected %b and %b",
                         what, seen_first, effect, seen_next, expected_first, expected_next));
  endtask

  task automatic wait_irq(string what, logic value);
    int waited;
    waited = 0;
    while (irq !== value && waited < IRQ_WAIT_LIMIT) begin
      @(posedge axil_clk);
      waited++;
    end
    if (irq !== value)
      mismatch($sformatf("%s: irq still %b after %0d register-slave cycles", what, irq, waited));
  endtask

  task automatic check_head_block(int first_dot);
    logic [31:0] base;
    logic [31:0] address;
    logic [31:0] expected;
    base = DOT_LIST_BASE + 32'(32 * (32 * DOT_BIN_Y + DOT_BIN_X));
    for (int word = 0; word < 8; word++) begin
      address = base + 32'(4 * word);
      expected = word < HEAD_ENTRIES ? 32'h8000_0000 | 32'(first_dot + word) : 32'h0;
      if (!l2_memory.exists(address))
        mismatch($sformatf("head block of the overflowing bin: L2 %h not written, expected %h", address, expected));
      else if (l2_memory[address] !== expected)
        mismatch($sformatf("head block of the overflowing bin: L2 %h written %h, expected %h", address,
                           l2_memory[address], expected));
    end
  endtask

  task automatic play_overflow_irq_timing();
    logic [31:0] ignored;
    logic [31:0] drops_first;
    logic [31:0] drops_second;
    longint read_first;
    longint read_second;
    longint clear_edge;
    int rises;
    int falls;
    int first_dot;

    // Overflow with IRQ_EN clear, then with IRQ_OVERFLOW clear
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    write_register(ADDRESS_COMMAND, 32'h1);
    configure_dots(CTRL_ENABLE | CTRL_IRQ_OVERFLOW);
    rises = irq_rises;
    queue_dots(2 * HEAD_ENTRIES);
    finish_dots_pass();
    if (irq_rises != rises)
      mismatch("irq rose in a pass that overflowed with IRQ_EN clear");
    expect_register("STATUS after an overflowing pass", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
    expect_register("DROP_COUNT after an overflowing pass", ADDRESS_DROP_COUNT, 32'(HEAD_ENTRIES));
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
    check_irq_step("IRQ_EN written 1 with OVERFLOW set and IRQ_OVERFLOW clear", 1'b0, 1'b0);

    // CTRL writes with OVERFLOW set
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    check_irq_step("IRQ_OVERFLOW written 1 with OVERFLOW set", 1'b0, 1'b1);
    expect_register("CTRL read back with IRQ_OVERFLOW", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
    check_irq_step("IRQ_OVERFLOW written 0 with OVERFLOW set", 1'b1, 1'b0);
    expect_register("STATUS after IRQ_OVERFLOW written 0", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
    expect_register("CTRL read back without IRQ_OVERFLOW", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    check_irq_step("IRQ_OVERFLOW written 1 again", 1'b0, 1'b1);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_OVERFLOW);
    check_irq_step("IRQ_EN written 0 with IRQ_OVERFLOW and OVERFLOW set", 1'b1, 1'b0);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    check_irq_step("IRQ_EN written 1 again", 1'b0, 1'b1);
    register_access(1'b1, ADDRESS_CTRL, 32'h0, 4'hE, 1'b0, -1, ignored);
    check_irq_step("CTRL written with the strobe of byte 0 low", 1'b1, 1'b1);
    expect_register("CTRL after a write with the strobe of byte 0 low", ADDRESS_CTRL,
                    CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);

    // W1C of OVERFLOW as its only cause
    write_register(ADDRESS_STATUS, STATUS_OVERFLOW);
    check_irq_step("W1C of OVERFLOW", 1'b1, 1'b0);
    expect_register("STATUS after the W1C of OVERFLOW", ADDRESS_STATUS, 32'h0, STATUS_STICKY);

    // W1C of OVERFLOW in the cycle where the core sets it
    // The counter reads bracket the W1C. One drop in every cycle between them
    // shows that the core set OVERFLOW in the cycle where the W1C acted.
    write_register(ADDRESS_COMMAND, 32'h1);
    first_dot = dots_queued;
    queue_dots(STREAM_DOTS);
    wait_irq("stream of dropped appends", 1'b1);
    falls = irq_falls;
    read_register(ADDRESS_DROP_COUNT, drops_first, 1'b1);
    read_first = read_effect_cycle;
    write_register(ADDRESS_STATUS, STATUS_OVERFLOW, 1'b1);
    clear_edge = write_effect_cycle + 1;
    read_register(ADDRESS_DROP_COUNT, drops_second, 1'b1);
    read_second = read_effect_cycle;
    wait_axil_cycles(2);
    $display("W1C of OVERFLOW acting at cycle %0d: %0d appends dropped from cycle %0d to %0d",
             clear_edge, drops_second - drops_first, read_first - 1, read_second - 1);
    if (!(read_first < clear_edge && clear_edge < read_second) || longint'(drops_second - drops_first) != read_second - read_first)
      mismatch($sformatf("W1C of OVERFLOW did not meet a drop in its cycle: %0d drops in the %0d cycles around it",
                         drops_second - drops_first, read_second - read_first));
    if (irq_falls != falls)
      mismatch("irq fell after a W1C of OVERFLOW that met a drop in the same cycle");
    expect_register("STATUS after a W1C that met a drop", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW, 1'b1);
    finish_dots_pass();
    expect_register("DROP_COUNT after the stream", ADDRESS_DROP_COUNT, 32'(STREAM_DOTS - HEAD_ENTRIES));
    expect_register("ENTRY_COUNT after the stream", ADDRESS_ENTRY_COUNT, 32'(HEAD_ENTRIES));
    check_head_block(first_dot);

    // BUS_ERROR with IRQ_OVERFLOW set
    write_register(ADDRESS_STATUS, STATUS_OVERFLOW);
    check_irq_step("W1C of OVERFLOW after the stream", 1'b1, 1'b0);
    error_countdown = draw(STREAM_B, 16);
    queue_dots(3);
    finish_dots_pass();
    expect_register("STATUS after an error response", ADDRESS_STATUS, STATUS_BUS_ERROR, STATUS_STICKY);
    if (irq !== 1'b1)
      mismatch($sformatf("irq is %b with BUS_ERROR set and IRQ_OVERFLOW set", irq));
    write_register(ADDRESS_STATUS, STATUS_BUS_ERROR);
    check_irq_step("W1C of BUS_ERROR with IRQ_OVERFLOW set", 1'b1, 1'b0);
  endtask

  task automatic play_overflow_irq_resets();
    longint fall_edge;
    int first_dot;

    // Core reset in a stream of drops with the overflow interrupt pending
    write_register(ADDRESS_STATUS, STATUS_STICKY);
    configure_dots(CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    queue_dots(STREAM_DOTS);
    wait_irq("stream of dropped appends", 1'b1);
    play_core_reset();

    // The first register access and the first beat start in the first cycle after the release.
    first_dot = dots_queued;
    queue_dots(2 * HEAD_ENTRIES);
    expect_register("STATUS in the first cycle after a core reset", ADDRESS_STATUS, STATUS_INIT, '1, 1'b1);
    fall_edge = core_reset_edge + 2 - core_reset_edge % 2;
    irq_steps++;
    if (irq_log[int'((fall_edge - 2) % IRQ_LOG)] !== 1'b1 || irq_log[int'(fall_edge % IRQ_LOG)] !== 1'b0)
      mismatch($sformatf("core reset from cycle %0d: irq %b then %b at the axil_clk edges of cycles %0d and %0d, expected 1 then 0",
                         core_reset_edge, irq_log[int'((fall_edge - 2) % IRQ_LOG)], irq_log[int'(fall_edge % IRQ_LOG)],
                         fall_edge - 2, fall_edge));
    expect_register("CTRL after a core reset", ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    wait_irq("dropped appends after the core reset", 1'b1);
    finish_dots_pass();
    expect_register("DROP_COUNT after the core reset", ADDRESS_DROP_COUNT, 32'(HEAD_ENTRIES));
    expect_register("ENTRY_COUNT after the core reset", ADDRESS_ENTRY_COUNT, 32'(HEAD_ENTRIES));
    check_head_block(first_dot);

    // Register-slave reset in an open pass with the overflow interrupt pending
    if (irq !== 1'b1)
      mismatch($sformatf("irq is %b with OVERFLOW pending before the register-slave reset", irq));
    write_register(ADDRESS_COMMAND, 32'h1);
    first_dot = dots_queued;
    queue_dots(4 * HEAD_ENTRIES);
    play_axil_reset();
    irq_steps++;
    if (irq_log[int'((axil_reset_edge - 2) % IRQ_LOG)] !== 1'b1 || irq_log[int'(axil_reset_edge % IRQ_LOG)] !== 1'b0)
      mismatch($sformatf("register-slave reset from cycle %0d: irq %b then %b, expected 1 then 0", axil_reset_edge,
                         irq_log[int'((axil_reset_edge - 2) % IRQ_LOG)], irq_log[int'(axil_reset_edge % IRQ_LOG)]));
    expect_register("CTRL after a register-slave reset", ADDRESS_CTRL, 32'h0);
    expect_register("STATUS after a register-slave reset", ADDRESS_STATUS, STATUS_OVERFLOW, STATUS_STICKY);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN);
    check_irq_step("IRQ_EN written 1 after the register-slave reset", 1'b0, 1'b0);
    write_register(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_IRQ_OVERFLOW);
    check_irq_step("IRQ_OVERFLOW written 1 after the register-slave reset", 1'b0, 1'b1);
    finish_dots_pass();
    expect_register("DROP_COUNT after the register-slave reset", ADDRESS_DROP_COUNT, 32'(3 * HEAD_ENTRIES));
    check_head_block(first_dot);

    // Core reset in traffic that drops nothing
    // DROP_COUNT and PASS_COUNT are nonzero and do not count around this
    // reset, so only the reset itself can clear them.
    queue_dots(STREAM_DOTS, 1'b1);
    play_core_reset();
    for (int index = 0; index < 6; index++)
      expect_register($sformatf("counter at %h after a core reset", ADDRESS_TRI_COUNT + 12'(4 * index)),
                      ADDRESS_TRI_COUNT + 12'(4 * index), 32'h0, '1, index == 0);
  endtask

  initial begin
    string case_path;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    read_index = 0;
    command_index = 0;
    player_progress_cycle = 0;
    next_access_prompt = 1'b0;
    #0;

    case_path = {case_folder, "/", test_name};
    if (read_case({case_path, ".case"}) && read_expected({case_path, ".exp"})) begin
      $display("test %s, seed %0d, back-pressure %0d%%, response latency up to %0d: %0d commands, %0d words and %0d reads expected",
               test_name, seed, stall_percent, latency_limit, command_word.size(), expected_words.size(),
               expected_read_data.size());

      // Power-up reset
      wait_core_cycles(8);
      #(inside_cycle(period_ns));
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
      core_release_cycle = cycle;

      for (command_index = 0; command_index < command_word.size(); command_index++)
        play_command(command_index);

      // Drain and compare
      while (beat_queue.size() != 0 || tri_valid)
        @(posedge clk);
      wait_quiet();
      compare_l2();
      if (overflow_irq_test == "timing")
        play_overflow_irq_timing();
      else if (overflow_irq_test == "resets")
        play_overflow_irq_resets();
      else if (overflow_irq_test != "")
        note_error($sformatf("unknown overflow interrupt run %s", overflow_irq_test));
      if (overflow_irq_test != "")
        $display("overflow interrupt: %0d irq steps checked at their edges", irq_steps);
      $display("irq checked at %0d register-slave edges, %0d rises and %0d falls", irq_exact_checks, irq_rises, irq_falls);
      if (read_index != expected_read_data.size())
        mismatch($sformatf("%0d R lines left unread", expected_read_data.size() - read_index));
      if (error_countdown >= 0 || error_response_shown)
        mismatch("the error response of BRESP_ERROR was never taken");
      $display("%0d triangles and %0d end-of-pass beats accepted, %0d writes answered", triangles_accepted,
               markers_accepted, l2_responses);
      if (l2_responses != 0)
        $display("L2 ready low on %0d%% of AW and %0d%% of W cycles, mean response latency %0d cycles",
                 100 * aw_stalls / l2_cycles, 100 * w_stalls / l2_cycles, latency_sum / l2_responses);

      // Every run has at least the power-up release.
      $display("release checks: %0d of %0d core reset releases", release_checks, core_releases);
      if (release_checks == 0 || release_checks != core_releases)
        protocol_error($sformatf("%0d of %0d core reset releases checked", release_checks, core_releases));
    end
    finish_run("");
  end

endmodule
