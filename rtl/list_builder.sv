// List builder: the back end that turns steps of appends into bin lists in L2. A step waits in a
// two-entry skid buffer and then passes the four banks in lockstep. The whole pipeline holds for
// a cycle when the requests that the loop stage may queue do not fit the space left in the block
// RAM queues or the write queue, so a request never finds its queue full.

module list_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             step_valid,
  output logic             step_ready,
  input  logic [3:0]       step_append,
  input  logic [3:0][7:0]  step_bin,
  input  logic [3:0]       step_inner,
  input  logic [23:0]      step_prim,
  input  logic             step_pass_end,
  input  logic             pass_start,

  output logic             core_ready,
  output logic             pass_done,
  output logic             init_busy,

  input  logic [31:5]      config_list_base,
  input  logic [19:0]      config_pool_blocks,

  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,
  output logic [31:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,
  output logic [127:0]     m_axi_wdata,
  output logic [15:0]      m_axi_wstrb,
  output logic             m_axi_wlast,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,
  input  logic [1:0]       m_axi_bresp,

  output logic [2:0]       event_entries,
  output logic [2:0]       event_dropped,
  output logic             event_bus_error
);

  localparam int QUEUE_DEPTH      = 8;
  localparam int DESCRIPTOR_DEPTH = 16;

  localparam logic [1:0] COMMAND_NONE   = 2'd0;
  localparam logic [1:0] COMMAND_APPEND = 2'd1;

  typedef struct packed {
    logic [3:0]      append;
    logic [3:0][7:0] bin;
    logic [3:0]      inner;
    logic [23:0]     prim;
    logic            pass_end;
  } step_t;

  logic move;

  // Step skid buffer
  step_t [1:0] skid_entry;
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        skid_tail;
  logic        skid_push;
  logic        skid_pop;
  step_t       step;
  step_t       next_step;
  logic        run;
  logic        end_pending;
  logic        take_step;

  assign step_ready = skid_count != 2'd2;
  assign skid_push = step_valid && step_ready;
  assign step.append = step_append;
  assign step.bin = step_bin;
  assign step.inner = step_inner;
  assign step.prim = step_prim;
  assign step.pass_end = step_pass_end;
  assign next_step = skid_entry[skid_head];
  assign take_step = skid_count != 2'd0 && run && !end_pending;
  assign skid_pop = move && take_step;

  always_ff @(posedge clk)
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic  entry_clock;
    step_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_tail == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      value <= step;

    assign skid_entry[k] = value;
  end

  // A pass end closes the step input until the sequencer has run initialization again.
  always_ff @(posedge clk)
    if (!rst_n || init_busy)
      end_pending <= 1'b0;
    else if (skid_pop && next_step.pass_end)
      end_pending <= 1'b1;

  // Pass configuration
  logic [31:5] list_base;
  logic        list_base_clock;

  clock_gate u_list_base_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (list_base_clock)
  );

  always_ff @(posedge list_base_clock)
    list_base <= config_list_base;

  // Sequencer
  logic [1:0] sequence_command;
  logic [7:0] sequence_index;
  logic       clear;
  logic [6:0] clear_address;
  logic       pass_end;
  logic       idle;

  pass_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .move          (move),
    .pass_end      (pass_end),
    .idle          (idle),
    .run           (run),
    .command       (sequence_command),
    .command_index (sequence_index),
    .clear         (clear),
    .clear_address (clear_address),
    .core_ready    (core_ready),
    .init_busy     (init_busy),
    .pass_done     (pass_done)
  );

  // Step fields that the banks share
  logic        read_pass_end;
  logic        loop_pass_end;
  logic [23:0] read_prim;
  logic [23:0] loop_prim;
  logic [23:0] action_prim;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_pass_end <= 1'b0;
      loop_pass_end <= 1'b0;
    end else if (move) begin
      read_pass_end <= take_step && next_step.pass_end;
      loop_pass_end <= read_pass_end;
    end

  always_ff @(posedge clk) begin
    if (move) begin
      read_prim <= next_step.prim;
      loop_prim <= read_prim;
    end
    action_prim <= loop_prim;
  end

  assign pass_end = move && loop_pass_end;

  // Banks
  logic [3:0][3:0]  demand_ram;
  logic [3:0]       demand_descriptor;
  logic [3:0]       bank_busy;
  logic [3:0][3:0]  action_ram;
  logic [3:0]       action_write;
  logic [3:0]       action_open;
  logic [3:0]       action_drain;
  logic [3:0]       action_patch;
  logic [3:0]       action_known;
  logic [3:0]       action_link;
  logic [3:0]       action_extra;
  logic [3:0]       action_inner;
  logic [3:0][4:0]  action_slot;
  logic [3:0][1:0]  action_rotation;
  logic [3:0][2:0]  action_fill;
  logic [3:0][2:0]  action_drain_fill;
  logic [3:0][21:0] action_block;
  logic [3:0][21:0] action_tail;
  logic [3:0]       event_entry;
  logic [3:0]       event_drop;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] command;
    logic [7:0] command_index;
    logic       command_inner;

    always_comb
      if (take_step) begin
        command = next_step.append[b] ? COMMAND_APPEND : COMMAND_NONE;
        command_index = next_step.bin[b];
        command_inner = next_step.inner[b];
      end else begin
        command = sequence_command;
        command_index = sequence_index;
        command_inner = 1'b0;
      end

    bin_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .move              (move),
      .command           (command),
      .command_index     (command_index),
      .command_inner     (command_inner),
      .clear             (clear),
      .clear_address     (clear_address),
      .pass_start        (pass_start),
      .pool_blocks       (config_pool_blocks),
      .list_base         (list_base),
      .demand_ram        (demand_ram[b]),
      .demand_descriptor (demand_descriptor[b]),
      .busy              (bank_busy[b]),
      .action_ram        (action_ram[b]),
      .action_write      (action_write[b]),
      .action_open       (action_open[b]),
      .action_drain      (action_drain[b]),
      .action_patch      (action_patch[b]),
      .action_known      (action_known[b]),
      .action_link       (action_link[b]),
      .action_extra      (action_extra[b]),
      .action_inner      (action_inner[b]),
      .action_slot       (action_slot[b]),
      .action_fill       (action_fill[b]),
      .action_drain_fill (action_drain_fill[b]),
      .action_block      (action_block[b]),
      .action_tail       (action_tail[b]),
      .event_entry       (event_entry[b]),
      .event_dropped     (event_drop[b])
    );

    assign action_rotation[b] = action_slot[b][1:0];
  end

  // Block buffer
  logic [3:0][$clog2(QUEUE_DEPTH):0] queue_space;
  logic [3:0]                        data_valid;
  logic [3:0][31:0]                  data_word;
  logic [3:0]                        data_pop;
  logic [3:0]                        index_valid;
  logic [3:0][21:0]                  index_block;
  logic [3:0]                        index_pop;
  logic                              buffer_idle;

  block_buffer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .action_ram        (action_ram),
    .action_write      (action_write),
    .action_open       (action_open),
    .action_drain      (action_drain),
    .action_known      (action_known),
    .action_inner      (action_inner),
    .action_slot       (action_slot),
    .action_fill       (action_fill),
    .action_drain_fill (action_drain_fill),
    .action_block      (action_block),
    .action_prim       (action_prim),
    .queue_space       (queue_space),
    .data_valid        (data_valid),
    .data_word         (data_word),
    .data_pop          (data_pop),
    .index_valid       (index_valid),
    .index_block       (index_block),
    .index_pop         (index_pop),
    .idle              (buffer_idle)
  );

  // Write queue and master
  logic [$clog2(DESCRIPTOR_DEPTH):0] descriptor_space;
  logic                              writer_idle;

  list_writer #(
    .DEPTH (DESCRIPTOR_DEPTH)
  ) u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .list_base         (list_base),
    .action_drain      (action_drain),
    .action_patch      (action_patch),
    .action_known      (action_known),
    .action_link       (action_link),
    .action_extra      (action_extra),
    .action_inner      (action_inner),
    .action_rotation   (action_rotation),
    .action_drain_fill (action_drain_fill),
    .action_block      (action_block),
    .action_tail       (action_tail),
    .action_prim       (action_prim),
    .descriptor_space  (descriptor_space),
    .data_valid        (data_valid),
    .data_word         (data_word),
    .data_pop          (data_pop),
    .index_valid       (index_valid),
    .index_block       (index_block),
    .index_pop         (index_pop),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp),
    .event_bus_error   (event_bus_error),
    .idle              (writer_idle)
  );

  // Stall check. The loop stage's demand is an upper bound taken from flops, and the space
  // already counts the requests that the action records push in this cycle.
  logic [3:0][2:0] ram_demand;
  logic [3:0]      ram_short;
  logic [2:0]      descriptor_demand;

  always_comb begin
    descriptor_demand = '0;
    for (int b = 0; b < 4; b++)
      descriptor_demand = descriptor_demand + 3'(demand_descriptor[b]);
    for (int r = 0; r < 4; r++) begin
      ram_demand[r] = 3'(demand_ram[0][r]) + 3'(demand_ram[1][r]) + 3'(demand_ram[2][r]) + 3'(demand_ram[3][r]);
      ram_short[r] = 32'(ram_demand[r]) > 32'(queue_space[r]);
    end
  end

  assign move = !(|ram_short) && 32'(descriptor_demand) <= 32'(descriptor_space);

  // Idle for the pass end
  assign idle = !(|bank_busy)
             && skid_count == 2'd0
             && !read_pass_end
             && !loop_pass_end
             && buffer_idle
             && writer_idle;

  // Events
  always_comb begin
    event_entries = '0;
    event_dropped = '0;
    for (int b = 0; b < 4; b++) begin
      event_entries = event_entries + 3'(event_entry[b]);
      event_dropped = event_dropped + 3'(event_drop[b]);
    end
  end

endmodule
