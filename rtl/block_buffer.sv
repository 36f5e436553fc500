// Block buffer: the four block RAMs that hold the open blocks of all 128 slots, each behind an
// in-order request queue. Every bank action becomes at most one request per RAM, made of up to
// two drain reads of one slot followed by one write, so a drain sees every earlier write to its
// slot and none later. The bank marks the RAMs that its action uses. Drain reads return in order into a word FIFO per RAM, and word 7 into a
// block index FIFO per RAM, which the write master empties.

module block_buffer #(
  parameter int QUEUE_DEPTH = 8,
  parameter int DATA_DEPTH  = 8,
  parameter int INDEX_DEPTH = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [3:0][3:0]                   action_ram,
  input  logic [3:0]                        action_write,
  input  logic [3:0]                        action_open,
  input  logic [3:0]                        action_drain,
  input  logic [3:0]                        action_known,
  input  logic [3:0]                        action_inner,
  input  logic [3:0][4:0]                   action_slot,
  input  logic [3:0][2:0]                   action_fill,
  input  logic [3:0][2:0]                   action_drain_fill,
  input  logic [3:0][21:0]                  action_block,
  input  logic [23:0]                       action_prim,

  output logic [3:0][$clog2(QUEUE_DEPTH):0] queue_space,

  output logic [3:0]                        data_valid,
  output logic [3:0][31:0]                  data_word,
  input  logic [3:0]                        data_pop,
  output logic [3:0]                        index_valid,
  output logic [3:0][21:0]                  index_block,
  input  logic [3:0]                        index_pop,

  output logic                              idle
);

  localparam int COUNT = $clog2(QUEUE_DEPTH) + 1;

  typedef struct packed {
    logic [1:0]  bank;
    logic [4:0]  slot;
    logic        read_low;
    logic        read_high;
    logic        index_read;
    logic        write;
    logic        write_high;
    logic        entry;
    logic [24:0] data;
  } request_t;

  logic [3:0] ram_idle;

  for (genvar r = 0; r < 4; r++) begin : g_ram
    // Requests of the four banks for this RAM
    request_t [3:0] push_request;
    logic [3:0]     push_valid;
    logic [2:0]     pushed;
    logic [3:0][1:0] word_low;
    logic [3:0]     write_entry;
    logic [3:0]     write_open;

    always_comb begin
      pushed = '0;
      for (int b = 0; b < 4; b++) begin
        word_low[b] = 2'(r) - action_slot[b][1:0];
        write_entry[b] = action_write[b] && action_fill[b][1:0] == word_low[b];
        write_open[b] = action_open[b] && word_low[b] == 2'd3;

        push_request[b].bank = 2'(b);
        push_request[b].slot = action_slot[b];
        push_request[b].index_read = action_drain[b] && !action_known[b] && word_low[b] == 2'd3;
        push_request[b].read_low = action_drain[b] && {1'b0, word_low[b]} < action_drain_fill[b];
        push_request[b].read_high = (action_drain[b] && {1'b1, word_low[b]} < action_drain_fill[b])
                                 || push_request[b].index_read;
        push_request[b].write = write_entry[b] || write_open[b];
        push_request[b].write_high = write_open[b] || action_fill[b][2];
        push_request[b].entry = !write_open[b];
        push_request[b].data = write_open[b] ? {3'd0, action_block[b]} : {action_inner[b], action_prim};

        push_valid[b] = action_ram[b][r];
        pushed = pushed + 3'(push_valid[b]);
      end
    end

    // Request queue
    logic [COUNT-1:0]                   request_count;
    logic [COUNT-2:0]                   request_head;
    request_t [QUEUE_DEPTH-1:0]         request_entries;
    logic                               request_pop;

    request_queue #(
      .WIDTH  ($bits(request_t)),
      .DEPTH  (QUEUE_DEPTH),
      .PUSHES (4)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (push_valid),
      .push_data  (push_request),
      .pop        (request_pop),
      .count      (request_count),
      .head       (request_head),
      .entries    (request_entries)
    );

    assign queue_space[r] = COUNT'(QUEUE_DEPTH) - request_count - COUNT'(pushed);

    // Head request, one access a cycle
    request_t head;
    logic     head_valid;
    logic     low_done;
    logic     high_done;
    logic     low_pending;
    logic     high_pending;
    logic     data_room;
    logic     index_room;
    logic     issue_low;
    logic     issue_high;
    logic     issue_write;
    logic     access;
    logic     return_valid;
    logic     return_index;

    logic [$clog2(DATA_DEPTH):0]  data_count;
    logic [$clog2(INDEX_DEPTH):0] index_count;

    assign head = request_entries[request_head];
    assign head_valid = request_count != '0;
    assign low_pending = head.read_low && !low_done;
    assign high_pending = head.read_high && !high_done;

    // A read needs room for its word, counting the word still on its way from the RAM.
    assign data_room = 32'(data_count) + 32'(return_valid && !return_index) < DATA_DEPTH;
    assign index_room = 32'(index_count) + 32'(return_valid && return_index) < INDEX_DEPTH;

    assign issue_low = head_valid && low_pending && data_room;
    assign issue_high = head_valid && !low_pending && high_pending && (head.index_read ? index_room : data_room);
    assign issue_write = head_valid && !low_pending && !high_pending && head.write;
    assign access = issue_low || issue_high || issue_write;
    assign request_pop = issue_write
                      || (issue_high && !head.write)
                      || (issue_low && !head.read_high && !head.write);

    always_ff @(posedge clk)
      if (!rst_n) begin
        low_done <= 1'b0;
        high_done <= 1'b0;
        return_valid <= 1'b0;
      end else begin
        low_done <= !request_pop && (low_done || issue_low);
        high_done <= !request_pop && (high_done || issue_high);
        return_valid <= issue_low || issue_high;
      end

    always_ff @(posedge clk)
      return_index <= issue_high && head.index_read;

    // RAM
    logic        access_high;
    logic [31:0] write_word;
    logic [31:0] read_word;

    assign access_high = issue_low ? 1'b0 : issue_high ? 1'b1 : head.write_high;
    assign write_word = head.entry ? {7'b100_0000, head.data} : {10'd0, head.data[21:0]};

    block_ram u_block_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (access),
      .write_enable (issue_write),
      .address      ({head.bank, head.slot, access_high}),
      .write_data   (write_word),
      .read_data    (read_word)
    );

    // Returned words
    logic [$clog2(DATA_DEPTH)-1:0]      data_head;
    logic [DATA_DEPTH-1:0][31:0]        data_entries;
    logic [$clog2(INDEX_DEPTH)-1:0]     index_head;
    logic [INDEX_DEPTH-1:0][21:0]       index_entries;

    request_queue #(
      .WIDTH  (32),
      .DEPTH  (DATA_DEPTH),
      .PUSHES (1)
    ) u_data (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (return_valid && !return_index),
      .push_data  (read_word),
      .pop        (data_pop[r]),
      .count      (data_count),
      .head       (data_head),
      .entries    (data_entries)
    );

    request_queue #(
      .WIDTH  (22),
      .DEPTH  (INDEX_DEPTH),
      .PUSHES (1)
    ) u_index (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (return_valid && return_index),
      .push_data  (read_word[21:0]),
      .pop        (index_pop[r]),
      .count      (index_count),
      .head       (index_head),
      .entries    (index_entries)
    );

    assign data_valid[r] = data_count != '0;
    assign data_word[r] = data_entries[data_head];
    assign index_valid[r] = index_count != '0;
    assign index_block[r] = index_entries[index_head];

    assign ram_idle[r] = !head_valid && !return_valid && !data_valid[r] && !index_valid[r];
  end

  assign idle = &ram_idle;

endmodule
