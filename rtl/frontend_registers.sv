// Register chain node of the front end with its threshold and wait counters.
module frontend_registers
  import reduce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHAIN
  input  logic        regs_in_valid,
  input  logic        regs_in_write,
  input  logic        regs_in_done,
  input  logic [7:0]  regs_in_address,
  input  logic [31:0] regs_in_data,
  output logic        regs_out_valid,
  output logic        regs_out_write,
  output logic        regs_out_done,
  output logic [7:0]  regs_out_address,
  output logic [31:0] regs_out_data,

  // EVENTS
  input  logic        set_waiting,
  input  logic        slot_waiting,
  input  logic        contribution_counted,

  output logic [5:0]  threshold         // above SLOTS reads as SLOTS
);

  localparam logic [3:0] THRESHOLD_OFFSET = 4'h0;
  localparam logic [3:0] SET_WAITS_OFFSET = 4'h1;
  localparam logic [3:0] SLOT_WAITS_OFFSET = 4'h2;
  localparam logic [3:0] CONTRIBUTIONS_OFFSET = 4'h3;

  logic        request_valid;
  logic        request_write;
  logic        request_done;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        here;
  logic        mapped;
  logic [31:0] read_value;

  logic [5:0]  threshold_value;
  logic [31:0] set_waits;
  logic [31:0] slot_waits;
  logic [31:0] contributions;
  logic        set_waits_clk;
  logic        slot_waits_clk;
  logic        contributions_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= regs_in_valid;
    request_write <= regs_in_write;
    request_done <= regs_in_done;
    request_address <= regs_in_address;
    request_data <= regs_in_data;
  end

  // DECODE
  assign here = request_valid && request_address[7:4] == 4'h0 && !request_done;

  always_comb begin
    mapped = 1'b1;
    case (request_address[3:0])
      THRESHOLD_OFFSET:     read_value = {26'b0, threshold_value};
      SET_WAITS_OFFSET:     read_value = set_waits;
      SLOT_WAITS_OFFSET:    read_value = slot_waits;
      CONTRIBUTIONS_OFFSET: read_value = contributions;
      default: begin
        mapped = 1'b0;
        read_value = '0;
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      threshold_value <= 6'(THRESHOLD_RESET);
    else if (here && request_write && request_address[3:0] == THRESHOLD_OFFSET)
      threshold_value <= request_data[5:0];
  end

  // COUNTERS
  clock_gate u_set_waits_gate (
    .clk         (clk),
    .enable      (!rst_n || set_waiting),
    .test_enable (scan_en),
    .gated_clk   (set_waits_clk)
  );

  clock_gate u_slot_waits_gate (
    .clk         (clk),
    .enable      (!rst_n || slot_waiting),
    .test_enable (scan_en),
    .gated_clk   (slot_waits_clk)
  );

  clock_gate u_contributions_gate (
    .clk         (clk),
    .enable      (!rst_n || contribution_counted),
    .test_enable (scan_en),
    .gated_clk   (contributions_clk)
  );

  always_ff @(posedge set_waits_clk) begin
    if (!rst_n)
      set_waits <= '0;
    else
      set_waits <= set_waits + 1'b1;
  end

  always_ff @(posedge slot_waits_clk) begin
    if (!rst_n)
      slot_waits <= '0;
    else
      slot_waits <= slot_waits + 1'b1;
  end

  always_ff @(posedge contributions_clk) begin
    if (!rst_n)
      contributions <= '0;
    else
      contributions <= contributions + 1'b1;
  end

  assign threshold = threshold_value > 6'(SLOTS) ? 6'(SLOTS) : threshold_value;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      regs_out_valid <= 1'b0;
    else
      regs_out_valid <= request_valid;
    regs_out_write <= request_write;
    regs_out_done <= request_done || (here && mapped);
    regs_out_address <= {request_address[7:4] - 4'h1, request_address[3:0]};
    regs_out_data <= (here && mapped && !request_write) ? read_value : request_data;
  end

endmodule
