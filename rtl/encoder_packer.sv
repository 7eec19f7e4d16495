// Encoder output side: sends a buffered block as dense rows or as sparse entries, two to a beat.
module encoder_packer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // ROW BUFFER
  input  logic        row_valid,
  input  logic [63:0] row_data,
  input  logic [3:0]  row_nonzero,
  output logic        row_pop,

  // BLOCK DESCRIPTOR
  output logic [3:0]  descriptor_index,
  output logic [4:0]  ended_blocks,     // blocks whose last beat has moved, modulo 32
  input  logic [13:0] block_tag,
  input  logic [7:0]  block_count,
  input  logic        block_dense,

  // BEAT
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [13:0] beat_tag,
  output logic        beat_dense,
  output logic        beat_first,
  output logic        beat_last,
  output logic [1:0]  beat_count,
  input  logic        beat_ready
);

  // A row of four entries can be taken while two beats' worth wait
  localparam int QUEUE = 6;

  logic [4:0]  output_block;
  logic [5:0]  block_row;       // rows taken from the current block, 32 once all are in
  logic [7:0]  sent;            // entries sent of the current block
  logic [7:0]  remaining;
  logic        first_pending;
  logic        block_end;
  logic        move;
  logic        dense_move;
  logic        send_two;
  logic        send_one;
  logic        send_empty;
  logic        sparse_valid;
  logic [22:0] entry0;
  logic [22:0] entry1;

  logic        queue_clk;
  logic [22:0] queue [QUEUE];
  logic [22:0] window [QUEUE + 2];   // queue with two zero slots past its end
  logic [22:0] queue_next [QUEUE];
  logic [2:0]  queued;
  logic [2:0]  removed;
  logic [2:0]  kept;
  logic [2:0]  row_entries;
  logic [2:0]  offset [4];
  logic        append;

  // SPARSE BEAT CHOICE
  // The empty beat of an all-zero block waits for the block's first row, which
  // also guarantees that the descriptor register holds this block.
  assign remaining = block_count - sent;
  assign send_two = queued >= 3'd2;
  assign send_one = queued == 3'd1 && remaining == 8'd1;
  assign send_empty = first_pending && row_valid && block_count == 8'd0;
  assign sparse_valid = send_two || send_one || send_empty;

  assign beat_valid = (block_dense && row_valid) || (!block_dense && sparse_valid);
  assign move = beat_valid && beat_ready;
  assign dense_move = block_dense && move;

  always_comb begin
    removed = 3'd0;
    if (!block_dense && move)
      removed = send_two ? 3'd2 : {2'd0, send_one};
  end

  // ENTRY QUEUE
  assign kept = queued - removed;
  assign append = !block_dense && row_valid && !block_row[5] && kept <= 3'd2;

  assign offset[0] = 3'd0;
  assign offset[1] = 3'(row_nonzero[0]);
  assign offset[2] = offset[1] + 3'(row_nonzero[1]);
  assign offset[3] = offset[2] + 3'(row_nonzero[2]);
  assign row_entries = offset[3] + 3'(row_nonzero[3]);

  always_comb begin
    for (int slot = 0; slot < QUEUE + 2; slot++)
      window[slot] = slot < QUEUE ? queue[slot] : 23'd0;
    for (int slot = 0; slot < QUEUE; slot++) begin
      queue_next[slot] = 23'd0;
      if (3'(slot) < kept)
        queue_next[slot] = window[slot + int'(removed)];
      for (int element = 0; element < 4; element++) begin
        if (append && row_nonzero[element] && kept + offset[element] == 3'(slot))
          queue_next[slot] = {block_row[4:0], 2'(element), row_data[16*element +: 16]};
      end
    end
  end

  clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (removed != 3'd0 || (append && row_entries != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int slot = 0; slot < QUEUE; slot++)
      queue[slot] <= queue_next[slot];
  end

  // BLOCK PROGRESS
  assign row_pop = dense_move || append;
  assign block_end = block_dense ? dense_move && block_row == 6'd31
                                 : block_row[5] && !first_pending && remaining == 8'd0;
  assign descriptor_index = block_end ? output_block[3:0] + 4'd1 : output_block[3:0];
  assign ended_blocks = output_block;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_block <= 5'd0;
      block_row <= 6'd0;
      sent <= 8'd0;
      first_pending <= 1'b1;
      queued <= 3'd0;
    end else begin
      queued <= kept + (append ? row_entries : 3'd0);
      if (block_end) begin
        output_block <= output_block + 5'd1;
        block_row <= 6'd0;
        sent <= 8'd0;
        first_pending <= 1'b1;
      end else begin
        if (row_pop)
          block_row <= block_row + 6'd1;
        if (move)
          first_pending <= 1'b0;
        sent <= sent + 8'(removed);
      end
    end
  end

  // BEAT FIELDS
  assign entry0 = send_two || send_one ? queue[0] : 23'd0;
  assign entry1 = send_two ? queue[1] : 23'd0;

  assign beat_data = block_dense ? row_data : {9'd0, entry1, 9'd0, entry0};
  assign beat_tag = block_tag;
  assign beat_dense = block_dense;
  assign beat_first = block_dense ? block_row == 6'd0 : first_pending;
  assign beat_last = block_dense ? block_row == 6'd31 : !send_two || remaining == 8'd2;
  assign beat_count = block_dense ? 2'd0 : {send_two, send_one};

endmodule
