// Encoder write side: grants one slice per block, rounds to BF16 and writes the block buffer.
module encoder_write
  import reduce_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // SLICE INPUTS
  input  logic [SLICES-1:0]             head_valid,
  input  logic [SLICES-1:0][127:0]      head_data,
  input  logic [SLICES-1:0]             head_last,
  input  logic [SLICES-1:0][13:0]       block_tag,
  output logic [SLICES-1:0]             pop,

  // BUFFER
  input  logic [4:0]                    ended_blocks,  // blocks whose last beat has left the packer
  input  logic                          read_valid,    // the reader has the bank this cycle
  input  logic                          read_bank,
  output logic                          write_valid,
  output logic                          write_bank,
  output logic [7:0]                    write_address,
  output logic [63:0]                   write_data,

  // BLOCK DESCRIPTOR
  output logic                          push,
  output logic [13:0]                   push_tag,
  output logic [7:0]                    push_count
);

  localparam int GRANT_BITS = $clog2(SLICES);
  localparam int BUFFER_BLOCKS = 16;    // eight blocks in each of the two buffer SRAMs

  logic                  grant_valid;
  logic [GRANT_BITS-1:0] grant;
  logic [GRANT_BITS:0]   first_choice;
  logic [GRANT_BITS:0]   next_choice;
  logic [4:0]            write_block;
  logic [4:0]            block_row;
  logic [4:0]            slots_used;
  logic                  take;
  logic                  stall;
  logic                  advance;

  logic                  selected_clk;
  logic                  selected_valid;
  logic [127:0]          selected_data;
  logic [4:0]            selected_row;
  logic                  selected_last;
  logic [3:0]            selected_block;
  logic [13:0]           selected_tag;

  logic [63:0]           rounded_next;
  logic [3:0]            nonzero_next;
  logic                  rounded_clk;
  logic                  rounded_valid;
  logic [63:0]           rounded_data;
  logic [3:0]            rounded_nonzero;
  logic [4:0]            rounded_row;
  logic                  rounded_last;
  logic [3:0]            rounded_block;
  logic [13:0]           rounded_tag;

  logic [2:0]            row_count;
  logic [7:0]            block_count;
  logic [7:0]            nonzero_count;

  // Round-robin pick after the slice granted last, as {found, slice}
  function automatic logic [GRANT_BITS:0] pick(input logic [SLICES-1:0] request,
                                               input logic [GRANT_BITS-1:0] last);
    logic [GRANT_BITS:0] choice;
    logic [GRANT_BITS-1:0] slice;
    choice = '0;
    for (int step = SLICES; step >= 1; step--) begin
      slice = last + GRANT_BITS'(step);
      if (request[slice])
        choice = {1'b1, slice};
    end
    return choice;
  endfunction

  // ARBITRATION
  // A grant lasts for the 32 beats of one block, so a block is written to the
  // buffer whole. A new block is granted only while a buffer slot is free. A slot
  // stays taken until the packer has ended its block, because the packer reads the
  // block's descriptor until then, and the next block in the slot overwrites it.
  assign slots_used = write_block - ended_blocks;
  assign first_choice = pick(head_valid, grant);
  assign next_choice = pick(head_valid & ~(SLICES'(1) << grant), grant);
  assign take = grant_valid && head_valid[grant] && advance;

  always_comb begin
    pop = '0;
    pop[grant] = take;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
      grant <= '0;
      write_block <= 5'd0;
      block_row <= 5'd0;
    end else if (!grant_valid) begin
      if (first_choice[GRANT_BITS] && slots_used < 5'(BUFFER_BLOCKS)) begin
        grant_valid <= 1'b1;
        grant <= first_choice[GRANT_BITS-1:0];
      end
    end else if (take) begin
      block_row <= block_row + 5'd1;
      if (head_last[grant]) begin
        // Hand over at once to another slice so that blocks follow back to back
        block_row <= 5'd0;
        write_block <= write_block + 5'd1;
        grant_valid <= next_choice[GRANT_BITS] && slots_used < 5'(BUFFER_BLOCKS - 1);
        if (next_choice[GRANT_BITS])
          grant <= next_choice[GRANT_BITS-1:0];
      end
    end
  end

  // SELECTED BEAT
  clock_gate u_selected_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_data <= head_data[grant];
    selected_row <= block_row;
    selected_last <= head_last[grant];
    selected_block <= write_block[3:0];
    if (block_row == 5'd0)
      selected_tag <= block_tag[grant];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      selected_valid <= 1'b0;
    else if (advance)
      selected_valid <= take;
  end

  // ROUNDING
  for (genvar lane = 0; lane < 4; lane++) begin : gen_round
    bf16_round u_round (
      .value   (selected_data[32*lane +: 32]),
      .rounded (rounded_next[16*lane +: 16]),
      .nonzero (nonzero_next[lane])
    );
  end

  clock_gate u_rounded_gate (
    .clk         (core_clk),
    .enable      (advance && selected_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_data <= rounded_next;
    rounded_nonzero <= nonzero_next;
    rounded_row <= selected_row;
    rounded_last <= selected_last;
    rounded_block <= selected_block;
    rounded_tag <= selected_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      rounded_valid <= 1'b0;
    else if (advance)
      rounded_valid <= selected_valid;
  end

  // BUFFER WRITE
  // The reader keeps a bank that it reads in this cycle, so egress runs at full
  // rate while the write pipeline waits.
  assign stall = rounded_valid && read_valid && read_bank == rounded_block[0];
  assign advance = !stall;
  assign write_valid = rounded_valid && !stall;
  assign write_bank = rounded_block[0];
  assign write_address = {rounded_block[3:1], rounded_row};
  assign write_data = rounded_data;

  // NONZERO COUNT
  assign row_count = 3'(rounded_nonzero[0]) + 3'(rounded_nonzero[1]) +
                     3'(rounded_nonzero[2]) + 3'(rounded_nonzero[3]);
  assign block_count = (rounded_row == 5'd0 ? 8'd0 : nonzero_count) + 8'(row_count);

  always_ff @(posedge core_clk) begin
    if (write_valid)
      nonzero_count <= block_count;
  end

  assign push = write_valid && rounded_last;
  assign push_tag = rounded_tag;
  assign push_count = block_count;

endmodule
