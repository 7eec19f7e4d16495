// Encoder read side: reads finished blocks row by row into a small row buffer.
module encoder_reader (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  written_blocks,

  // BUFFER READ
  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,        // bank read on the previous edge

  // ROW BUFFER HEAD
  output logic        row_valid,
  output logic [63:0] row_data,
  output logic [3:0]  row_nonzero,
  input  logic        row_pop
);

  // Issue, read and capture take three cycles, so four rows keep one read per cycle
  localparam int ROWS = 4;
  localparam int POINTER_BITS = $clog2(ROWS);

  logic [4:0]            read_block;    // blocks whose 32 reads are issued
  logic                  issue;
  logic [4:0]            issue_row;
  logic [POINTER_BITS:0] outstanding;   // rows issued and not yet popped
  logic                  data_valid;
  logic [3:0]            data_nonzero;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [67:0]           stored [ROWS];

  // ISSUE
  assign issue = read_block != written_blocks && outstanding != (POINTER_BITS + 1)'(ROWS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      read_block <= 5'd0;
      issue_row <= 5'd0;
      outstanding <= '0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      if (issue) begin
        issue_row <= issue_row + 5'd1;
        if (issue_row == 5'd31)
          read_block <= read_block + 5'd1;
      end
      outstanding <= outstanding + (POINTER_BITS + 1)'(issue) - (POINTER_BITS + 1)'(row_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      read_bank <= read_block[0];
      read_address <= {read_block[3:1], issue_row};
    end
  end

  // ROW BUFFER
  for (genvar lane = 0; lane < 4; lane++) begin : gen_nonzero
    assign data_nonzero[lane] = |read_data[16*lane +: 15];
  end

  for (genvar entry = 0; entry < ROWS; entry++) begin : gen_entry
    logic        entry_clk;
    logic [67:0] entry_row;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (data_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= {data_nonzero, read_data};
    end

    assign stored[entry] = entry_row;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (data_valid)
        write_pointer <= write_pointer + 1'b1;
      if (row_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  assign row_valid = write_pointer != read_pointer;
  assign {row_nonzero, row_data} = stored[read_pointer[POINTER_BITS-1:0]];

endmodule
