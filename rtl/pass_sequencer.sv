// Pass sequencer: state RAM initialization, and the drain, head blocks and wait at a pass end

module pass_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       move,
  input  logic       pass_end,
  input  logic       idle,
  output logic       run,
  output logic [1:0] command,
  output logic [7:0] command_index,
  output logic       clear,
  output logic [6:0] clear_address,
  output logic       core_ready,
  output logic       init_busy,
  output logic       pass_done
);

  localparam logic [1:0] COMMAND_NONE  = 2'd0;
  localparam logic [1:0] COMMAND_FLUSH = 2'd2;
  localparam logic [1:0] COMMAND_HEAD  = 2'd3;

  localparam logic [2:0] STATE_INIT  = 3'd0;
  localparam logic [2:0] STATE_RUN   = 3'd1;
  localparam logic [2:0] STATE_FLUSH = 3'd2;
  localparam logic [2:0] STATE_HEADS = 3'd3;
  localparam logic [2:0] STATE_WAIT  = 3'd4;

  logic [2:0] state;
  logic [7:0] counter;
  logic       state_clock;

  // While a pass runs, the gate opens only at its end, so the running state moves on at every
  // edge that it sees.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (!rst_n || state != STATE_RUN || pass_end),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock)
    if (!rst_n) begin
      state <= STATE_INIT;
      counter <= '0;
    end else
      case (state)
        STATE_INIT: begin
          counter <= counter + 8'd1;
          if (counter == 8'd127) begin
            state <= STATE_RUN;
            counter <= '0;
          end
        end
        STATE_RUN:
          state <= STATE_FLUSH;
        STATE_FLUSH:
          if (move) begin
            counter <= counter + 8'd1;
            if (counter == 8'd31) begin
              state <= STATE_HEADS;
              counter <= '0;
            end
          end
        STATE_HEADS:
          if (move) begin
            counter <= counter + 8'd1;
            if (counter == 8'd255)
              state <= STATE_WAIT;
          end
        default:
          if (idle)
            state <= STATE_INIT;
      endcase

  always_ff @(posedge clk)
    if (!rst_n)
      pass_done <= 1'b0;
    else
      pass_done <= state == STATE_WAIT && idle;

  assign run = state == STATE_RUN;
  assign clear = state == STATE_INIT;
  assign clear_address = counter[6:0];
  assign command = state == STATE_FLUSH ? COMMAND_FLUSH : state == STATE_HEADS ? COMMAND_HEAD : COMMAND_NONE;
  assign command_index = counter;
  assign core_ready = state == STATE_RUN;
  assign init_busy = state == STATE_INIT;

endmodule
