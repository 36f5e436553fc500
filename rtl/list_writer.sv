// Write queue and AXI4 write master. A drain or patch takes its place in the queue in the cycle
// that the bank decides it, before its words come back from the block RAMs, so writes leave in
// the order in which they were decided. The address and data channels walk the queue on their
// own, and an entry leaves the queue once both have sent it.

module list_writer #(
  parameter int DEPTH       = 8,
  parameter int OUTSTANDING = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [31:5]                 list_base,

  input  logic [3:0]                  action_drain,
  input  logic [3:0]                  action_patch,
  input  logic [3:0]                  action_known,
  input  logic [3:0]                  action_link,
  input  logic [3:0]                  action_extra,
  input  logic [3:0]                  action_inner,
  input  logic [3:0][1:0]             action_rotation,
  input  logic [3:0][2:0]             action_drain_fill,
  input  logic [3:0][21:0]            action_block,
  input  logic [3:0][21:0]            action_tail,
  input  logic [23:0]                 action_prim,

  output logic [$clog2(DEPTH):0]      descriptor_space,

  input  logic [3:0]                  data_valid,
  input  logic [3:0][31:0]            data_word,
  output logic [3:0]                  data_pop,
  input  logic [3:0]                  index_valid,
  input  logic [3:0][21:0]            index_block,
  output logic [3:0]                  index_pop,

  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [31:0]                 m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic [2:0]                  m_axi_awsize,
  output logic [1:0]                  m_axi_awburst,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  output logic [127:0]                m_axi_wdata,
  output logic [15:0]                 m_axi_wstrb,
  output logic                        m_axi_wlast,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  input  logic [1:0]                  m_axi_bresp,

  output logic                        event_bus_error,
  output logic                        idle
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT   = POINTER + 1;
  localparam int PENDING = $clog2(OUTSTANDING + 1);

  typedef struct packed {
    logic        drain;
    logic        patch;
    logic        known;
    logic        link;
    logic        extra;
    logic        inner;
    logic [2:0]  fill;
    logic [1:0]  rotation;
    logic [23:0] prim;
    logic [21:0] block;
    logic [21:0] tail;
  } descriptor_t;

  // Queue
  descriptor_t [3:0]       push_descriptor;
  logic [3:0]              push_valid;
  logic [2:0]              pushed;
  logic [COUNT-1:0]        count;
  descriptor_t [DEPTH-1:0] entries;
  logic                    pop;

  always_comb begin
    pushed = '0;
    for (int b = 0; b < 4; b++) begin
      push_descriptor[b].drain = action_drain[b];
      push_descriptor[b].patch = action_patch[b];
      push_descriptor[b].known = action_known[b];
      push_descriptor[b].link = action_link[b];
      push_descriptor[b].extra = action_extra[b];
      push_descriptor[b].inner = action_inner[b];
      push_descriptor[b].fill = action_drain_fill[b];
      push_descriptor[b].rotation = action_rotation[b];
      push_descriptor[b].prim = action_prim;
      push_descriptor[b].block = action_block[b];
      push_descriptor[b].tail = action_tail[b];
      push_valid[b] = action_drain[b] || action_patch[b];
      pushed = pushed + 3'(push_valid[b]);
    end
  end

  request_queue #(
    .WIDTH  ($bits(descriptor_t)),
    .DEPTH  (DEPTH),
    .PUSHES (4)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_descriptor),
    .pop        (pop),
    .count      (count),
    /* verilator lint_off PINCONNECTEMPTY */
    .head       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .entries    (entries)
  );

  assign descriptor_space = COUNT'(DEPTH) - count - COUNT'(pushed);

  // Progress of each channel, in entries past the head. The pointers are kept in their own
  // flops, equal to head plus the count, to keep the adder off the paths to the AXI registers.
  logic [COUNT-1:0]   aw_done;
  logic [COUNT-1:0]   w_done;
  logic [PENDING-1:0] outstanding;
  logic [POINTER-1:0] aw_pointer;
  logic [POINTER-1:0] w_pointer;
  logic               aw_issue;
  logic               aw_finish;
  logic               w_issue;
  logic               w_finish;
  logic               b_fire;

  assign pop = aw_done != '0 && w_done != '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      aw_done <= '0;
      w_done <= '0;
      aw_pointer <= '0;
      w_pointer <= '0;
      outstanding <= '0;
    end else begin
      aw_pointer <= aw_pointer + POINTER'(aw_finish);
      w_pointer <= w_pointer + POINTER'(w_finish);
      aw_done <= aw_done + COUNT'(aw_finish) - COUNT'(pop);
      w_done <= w_done + COUNT'(w_finish) - COUNT'(pop);
      outstanding <= outstanding + PENDING'(aw_issue) - PENDING'(b_fire);
    end

  // Address channel
  logic        aw_entry_drain;
  logic        aw_entry_patch;
  logic        aw_entry_known;
  logic [1:0]  aw_entry_rotation;
  logic [21:0] aw_entry_tail;
  logic        aw_available;
  logic        aw_part;
  logic        aw_drain;
  logic [1:0]  aw_source;
  logic        aw_ready;
  logic [21:0] aw_block;
  logic [26:0] aw_sum;

  assign aw_entry_drain = entries[aw_pointer].drain;
  assign aw_entry_patch = entries[aw_pointer].patch;
  assign aw_entry_known = entries[aw_pointer].known;
  assign aw_entry_rotation = entries[aw_pointer].rotation;
  assign aw_entry_tail = entries[aw_pointer].tail;
  assign aw_available = aw_done < count;
  assign aw_drain = aw_entry_drain && !aw_part;
  assign aw_source = aw_entry_rotation + 2'd3;
  assign aw_ready = !aw_drain || aw_entry_known || index_valid[aw_source];
  assign aw_block = (aw_drain && !aw_entry_known) ? index_block[aw_source] : aw_entry_tail;
  assign aw_sum = list_base + 27'(aw_block);
  assign aw_issue = aw_available && aw_ready && outstanding < PENDING'(OUTSTANDING)
                 && (!m_axi_awvalid || m_axi_awready);
  assign aw_finish = aw_issue && (!aw_drain || !aw_entry_patch);

  for (genvar r = 0; r < 4; r++) begin : g_index_pop
    assign index_pop[r] = aw_issue && aw_drain && !aw_entry_known && aw_source == 2'(r);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_part <= 1'b0;
    end else begin
      if (aw_issue)
        m_axi_awvalid <= 1'b1;
      else if (m_axi_awready)
        m_axi_awvalid <= 1'b0;
      if (aw_issue)
        aw_part <= !aw_finish;
    end

  always_ff @(posedge clk)
    if (aw_issue) begin
      m_axi_awaddr <= {aw_sum, aw_drain ? 5'h00 : 5'h10};
      m_axi_awlen <= aw_drain ? 8'd1 : 8'd0;
    end

  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;

  // Data channel
  logic               w_entry_drain;
  logic               w_entry_patch;
  logic               w_entry_link;
  logic               w_entry_extra;
  logic               w_entry_inner;
  logic [2:0]         w_entry_fill;
  logic [1:0]         w_entry_rotation;
  logic [23:0]        w_entry_prim;
  logic [21:0]        w_entry_block;
  logic               w_available;
  logic [1:0]         w_part;
  logic               w_patch;
  logic               w_second;
  logic [31:0]        w_entry_word;
  logic [31:0]        w_link_address;
  logic [3:0][2:0]    w_number;
  logic [3:0][1:0]    w_source;
  logic [3:0]         w_from_ram;
  logic [3:0]         w_word_ready;
  logic [3:0][31:0]   w_word;

  assign w_entry_drain = entries[w_pointer].drain;
  assign w_entry_patch = entries[w_pointer].patch;
  assign w_entry_link = entries[w_pointer].link;
  assign w_entry_extra = entries[w_pointer].extra;
  assign w_entry_inner = entries[w_pointer].inner;
  assign w_entry_fill = entries[w_pointer].fill;
  assign w_entry_rotation = entries[w_pointer].rotation;
  assign w_entry_prim = entries[w_pointer].prim;
  assign w_entry_block = entries[w_pointer].block;
  assign w_available = w_done < count;
  assign w_patch = w_part == 2'd2 || (w_part == 2'd0 && !w_entry_drain);
  assign w_second = w_part == 2'd1;
  assign w_entry_word = {7'b100_0000, w_entry_inner, w_entry_prim};
  assign w_link_address = {list_base + 27'(w_entry_block), 5'd0};

  // Word k of a beat always comes from RAM (k + rotation) mod 4, in both beats.
  always_comb
    for (int k = 0; k < 4; k++) begin
      w_number[k] = {w_second, 2'(k)};
      w_source[k] = 2'(k) + w_entry_rotation;
      w_from_ram[k] = !w_patch && w_number[k] < w_entry_fill;
      w_word_ready[k] = !w_from_ram[k] || data_valid[w_source[k]];
      if (w_patch)
        w_word[k] = k == 3 ? w_link_address : 32'd0;
      else if (w_from_ram[k])
        w_word[k] = data_word[w_source[k]];
      else if (w_entry_extra && w_number[k] == w_entry_fill)
        w_word[k] = w_entry_word;
      else if (w_entry_link && w_number[k] == 3'd7)
        w_word[k] = w_link_address;
      else
        w_word[k] = 32'd0;
    end

  assign w_issue = w_available && (&w_word_ready) && (!m_axi_wvalid || m_axi_wready);
  assign w_finish = w_issue && (w_patch || (w_second && !w_entry_patch));

  always_comb begin
    data_pop = '0;
    for (int k = 0; k < 4; k++)
      if (w_issue && w_from_ram[k])
        data_pop[w_source[k]] = 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      w_part <= 2'd0;
    end else begin
      if (w_issue)
        m_axi_wvalid <= 1'b1;
      else if (m_axi_wready)
        m_axi_wvalid <= 1'b0;
      if (w_finish)
        w_part <= 2'd0;
      else if (w_issue && w_second)
        w_part <= 2'd2;
      else if (w_issue)
        w_part <= 2'd1;
    end

  always_ff @(posedge clk)
    if (w_issue) begin
      m_axi_wdata <= w_word;
      m_axi_wstrb <= w_patch ? 16'hF000 : 16'hFFFF;
    end

  // wlast is a control output, so it leaves reset known like wvalid
  always_ff @(posedge clk)
    if (!rst_n)
      m_axi_wlast <= 1'b0;
    else if (w_issue)
      m_axi_wlast <= w_patch || w_second;

  // Response channel
  always_ff @(posedge clk)
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      b_fire <= 1'b0;
      event_bus_error <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_fire <= m_axi_bvalid && m_axi_bready;
      event_bus_error <= m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00;
    end

  assign idle = count == '0 && !m_axi_awvalid && !m_axi_wvalid && outstanding == '0;

endmodule
