// Single-port 256x64 SRAM behind the project's own pin names, clocked only in access cycles.
module sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic access_clk;

  // CLOCK GATE
  // No register lies behind the gate, so it needs no test enable for shift.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (access_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (access_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
