// Register slave of the tiler. The AXI4-Lite slave, the configuration
// registers and irq run on axil_clk, while the sticky status bits and the event
// counters run on clk, because a one-cycle core event can fall between two
// axil_clk edges. The clocks are synchronous, so reads sample the clk-domain
// flops directly and clears reach clk as toggles that we turn into pulses.

module axil_regs #(
  parameter int LANES = 4
) (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        axil_gate_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_sync_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // Configuration
  output logic        config_enable,
  output logic        config_cull_back,
  output logic        config_cull_front,
  output logic        config_front_ccw,
  output logic [11:0] config_width,
  output logic [11:0] config_height,
  output logic [31:5] config_list_base,
  output logic [19:0] config_pool_blocks,

  // Core events and state
  input  logic        event_triangle,
  input  logic        event_culled,
  input  logic        event_input_error,
  input  logic [2:0]  event_entries,
  input  logic [2:0]  event_dropped,
  input  logic        event_bus_error,
  input  logic        pass_done,
  input  logic        busy,
  input  logic        init_busy
);

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
  localparam logic [11:0] TARGET_ADDRESS      = 12'h00C;
  localparam logic [11:0] LIST_BASE_ADDRESS   = 12'h010;
  localparam logic [11:0] POOL_BLOCKS_ADDRESS = 12'h014;
  localparam logic [11:0] COMMAND_ADDRESS     = 12'h018;
  localparam logic [11:0] COUNTER_ADDRESS     = 12'h020;

  localparam int COUNTERS = 6;

  localparam logic [31:0] ID_VALUE = 32'h544C_5200 | 32'(LANES);

  // Address and data capture
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;

  logic write_address_clock;
  logic write_data_clock;
  logic read_address_clock;

  clock_gate u_write_address_gate (
    .clk         (axil_clk),
    .enable      (s_axil_awvalid && s_axil_awready),
    .test_enable (scan_en),
    .gated_clk   (write_address_clock)
  );

  clock_gate u_write_data_gate (
    .clk         (axil_clk),
    .enable      (s_axil_wvalid && s_axil_wready),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  clock_gate u_read_address_gate (
    .clk         (axil_clk),
    .enable      (s_axil_arvalid && s_axil_arready),
    .test_enable (scan_en),
    .gated_clk   (read_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_address <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge write_data_clock) begin
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  always_ff @(posedge read_address_clock) begin
    read_address <= s_axil_araddr[11:2];
  end

  // Write channels
  // A ready stays low from its handshake until the write response is taken,
  // so a write always takes effect at the edge after its later half arrives.
  logic write_perform;

  assign write_perform = !s_axil_awready && !s_axil_wready && !s_axil_bvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_awready <= 1'b1;
      s_axil_wready  <= 1'b1;
      s_axil_bvalid  <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        s_axil_awready <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        s_axil_wready <= 1'b0;
      end
      if (write_perform) begin
        s_axil_bvalid <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid  <= 1'b0;
        s_axil_awready <= 1'b1;
        s_axil_wready  <= 1'b1;
      end
    end
  end

  assign s_axil_bresp = 2'b00;

  // Write decode
  logic [31:0] byte_mask;
  logic        write_ctrl;
  logic        write_status;
  logic        write_target;
  logic        write_list_base;
  logic        write_pool_blocks;
  logic        write_command;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign write_ctrl        = write_perform && write_address == CTRL_ADDRESS[11:2];
  assign write_status      = write_perform && write_address == STATUS_ADDRESS[11:2];
  assign write_target      = write_perform && write_address == TARGET_ADDRESS[11:2];
  assign write_list_base   = write_perform && write_address == LIST_BASE_ADDRESS[11:2];
  assign write_pool_blocks = write_perform && write_address == POOL_BLOCKS_ADDRESS[11:2];
  assign write_command     = write_perform && write_address == COMMAND_ADDRESS[11:2];

  // Configuration registers and clear toggles
  logic       register_clock;
  logic       irq_enable;
  logic       irq_overflow;
  logic [3:0] status_clear_toggle;
  logic       counter_clear_toggle;

  clock_gate u_register_gate (
    .clk         (axil_clk),
    .enable      (write_perform || !axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (!axil_rst_n) begin
      config_enable        <= 1'b0;
      config_cull_back     <= 1'b0;
      config_cull_front    <= 1'b0;
      config_front_ccw     <= 1'b0;
      irq_enable           <= 1'b0;
      irq_overflow         <= 1'b0;
      config_width         <= '0;
      config_height        <= '0;
      config_list_base     <= '0;
      config_pool_blocks   <= '0;
      status_clear_toggle  <= '0;
      counter_clear_toggle <= 1'b0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        config_enable    <= write_data[0];
        config_cull_back <= write_data[1];
        config_front_ccw <= write_data[2];
        irq_enable       <= write_data[3];
        irq_overflow     <= write_data[4];
        config_cull_front <= write_data[5];
      end
      if (write_target) begin
        config_width  <= (config_width & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
        config_height <= (config_height & ~byte_mask[27:16]) | (write_data[27:16] & byte_mask[27:16]);
      end
      if (write_list_base) begin
        config_list_base <= (config_list_base & ~byte_mask[31:5]) | (write_data[31:5] & byte_mask[31:5]);
      end
      if (write_pool_blocks) begin
        config_pool_blocks <= (config_pool_blocks & ~byte_mask[19:0]) | (write_data[19:0] & byte_mask[19:0]);
      end
      if (write_status) begin
        status_clear_toggle <= status_clear_toggle ^ (write_data[3:0] & byte_mask[3:0]);
      end
      if (write_command) begin
        counter_clear_toggle <= counter_clear_toggle ^ (write_data[0] & byte_mask[0]);
      end
    end
  end

  // Clear pulses on clk
  // A register-slave reset returns the toggles to zero, which would look like
  // a clear to the core. The pulses are therefore masked from the edge of that
  // reset at which the toggles change, which is the same edge for both because
  // the logic's reset changes only at an edge.
  logic       slave_active;
  logic [3:0] status_clear_seen;
  logic       counter_clear_seen;
  logic [3:0] status_clear;
  logic       counter_clear;

  always_ff @(posedge axil_clk) begin
    slave_active <= axil_rst_n;
  end

  logic [3:0] status_clear_change;
  logic       counter_clear_change;
  logic       clear_seen_clock;

  assign status_clear_change  = status_clear_toggle ^ status_clear_seen;
  assign counter_clear_change = counter_clear_toggle ^ counter_clear_seen;

  // The copies have no reset value, so the gate stays open during the core
  // reset, and they take the toggles' values there.
  clock_gate u_clear_seen_gate (
    .clk         (clk),
    .enable      ((|status_clear_change) || counter_clear_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_seen_clock)
  );

  always_ff @(posedge clear_seen_clock) begin
    status_clear_seen  <= status_clear_toggle;
    counter_clear_seen <= counter_clear_toggle;
  end

  assign status_clear  = status_clear_change & {4{slave_active}};
  assign counter_clear = counter_clear_change & slave_active;

  // Sticky status
  logic [3:0] status_event;
  logic [3:0] sticky;

  assign status_event = {event_input_error, event_bus_error, event_dropped != 3'd0, pass_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= status_event | (sticky & ~status_clear);
    end
  end

  // Event counters
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  assign increment[0] = {2'b00, event_triangle};
  assign increment[1] = {2'b00, event_culled};
  assign increment[2] = {2'b00, event_input_error};
  assign increment[3] = event_entries;
  assign increment[4] = event_dropped;
  assign increment[5] = {2'b00, pass_done};

  for (genvar index = 0; index < COUNTERS; index++) begin : counter_slice
    logic        counter_clock;
    logic [31:0] value;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (increment[index] != 3'd0 || counter_clear || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear) begin
        value <= 32'(increment[index]);
      end else begin
        value <= value + 32'(increment[index]);
      end
    end

    assign count[index] = value;
  end

  // Interrupt
  // irq takes the gate's copy of the register-slave reset, so it falls at that
  // reset's first axil_clk edge. The core reset's second synchronizer stage
  // masks it as well, because the sticky bits clear two clk edges later.
  always_ff @(posedge axil_clk) begin
    if (!axil_gate_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && core_sync_rst_n && (sticky[0] || sticky[2] || (irq_overflow && sticky[1]));
    end
  end

  // Read channel
  // As with writes, arready stays low until the read response is taken, so a
  // read samples its register at the edge after its address handshake.
  logic        read_perform;
  logic [31:0] read_value;

  assign read_perform = !s_axil_arready && !s_axil_rvalid;

  always_comb begin
    read_value = '0;
    case (read_address)
      ID_ADDRESS[11:2]:          read_value = ID_VALUE;
      CTRL_ADDRESS[11:2]:        read_value = {26'd0, config_cull_front, irq_overflow, irq_enable, config_front_ccw, config_cull_back, config_enable};
      STATUS_ADDRESS[11:2]:      read_value = {22'd0, init_busy, busy, 4'd0, sticky};
      TARGET_ADDRESS[11:2]:      read_value = {4'd0, config_height, 4'd0, config_width};
      LIST_BASE_ADDRESS[11:2]:   read_value = {config_list_base, 5'd0};
      POOL_BLOCKS_ADDRESS[11:2]: read_value = {12'd0, config_pool_blocks};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_address == COUNTER_ADDRESS[11:2] + 10'(index)) begin
            read_value = count[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_arready <= 1'b1;
      s_axil_rvalid  <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arready <= 1'b0;
      end
      if (read_perform) begin
        s_axil_rvalid <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid  <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end
  end

  logic read_data_clock;

  clock_gate u_read_data_gate (
    .clk         (axil_clk),
    .enable      (read_perform),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    s_axil_rdata <= read_value;
  end

  assign s_axil_rresp = 2'b00;

endmodule
