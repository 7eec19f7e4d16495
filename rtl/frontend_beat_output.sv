// Beat selection, block opening and completion marks, and the output registers of one slice.
module frontend_beat_output
  import reduce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // HELD HEADS
  input  logic [PORTS-1:0]          sent_port,     // one-hot, the beat's port
  input  logic [4:0]                sent_slot,
  input  logic                      sent_last,
  input  logic [PORTS-1:0][63:0]    held_data,
  input  logic [PORTS-1:0][13:0]    held_tag,
  input  logic [PORTS-1:0]          held_dense,
  input  logic [PORTS-1:0]          held_first,
  input  logic [PORTS-1:0][1:0]     held_count,
  input  logic [PORTS-1:0][5:0]     held_threshold,

  input  logic [SLOTS-1:0][3:0]     slot_expected,

  // BEAT OUTPUT
  output logic                      beat_valid,
  output logic [63:0]               beat_data,
  output logic [13:0]               beat_tag,
  output logic [4:0]                beat_slot,
  output logic                      beat_dense,
  output logic                      beat_first,
  output logic                      beat_last,
  output logic [1:0]                beat_count,
  output logic                      beat_open,
  output logic                      beat_final,
  output logic [5:0]                beat_threshold
);

  localparam int GROUP_SLOTS = 8;        // slots behind one clock gate

  logic                  valid;
  logic [63:0]           data;
  logic [13:0]           tag;
  logic                  dense;
  logic                  first;
  logic [1:0]            count;
  logic [5:0]            threshold;
  logic [SLOTS-1:0][3:0] last_beats;     // contributions whose last beat has passed
  logic [SLOTS-1:0]      opened;
  logic [SLOTS-1:0]      at_expected;
  logic                  opening;
  logic                  finishing;

  // SELECT
  assign valid = sent_port != '0;

  always_comb begin
    data = '0;
    tag = '0;
    dense = 1'b0;
    first = 1'b0;
    count = '0;
    threshold = '0;
    for (int port = 0; port < PORTS; port++) begin
      data = data | (held_data[port] & {64{sent_port[port]}});
      tag = tag | (held_tag[port] & {14{sent_port[port]}});
      dense = dense | (held_dense[port] & sent_port[port]);
      first = first | (held_first[port] & sent_port[port]);
      count = count | (held_count[port] & {2{sent_port[port]}});
      threshold = threshold | (held_threshold[port] & {6{sent_port[port]}});
    end
  end

  // MARKS
  always_comb begin
    for (int index = 0; index < SLOTS; index++)
      at_expected[index] = last_beats[index] == slot_expected[index];
  end

  assign opening = !opened[sent_slot];
  assign finishing = sent_last && at_expected[sent_slot];

  // SLOT STATE
  // Both marks return to zero with the final beat, ready for the next block
  // in the slot.
  for (genvar group = 0; group < SLOTS / GROUP_SLOTS; group++) begin : g_group
    logic                        group_clk;
    logic [GROUP_SLOTS-1:0][3:0] group_last_beats;
    logic [GROUP_SLOTS-1:0]      group_opened;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (valid && sent_slot / 5'(GROUP_SLOTS) == 5'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_last_beats <= '0;
        group_opened <= '0;
      end else begin
        for (int index = 0; index < GROUP_SLOTS; index++) begin
          if (valid && sent_slot == 5'(group * GROUP_SLOTS + index)) begin
            group_opened[index] <= !finishing;
            if (sent_last)
              group_last_beats[index] <= finishing ? 4'd0 : group_last_beats[index] + 4'd1;
          end
        end
      end
    end

    assign last_beats[group * GROUP_SLOTS +: GROUP_SLOTS] = group_last_beats;
    assign opened[group * GROUP_SLOTS +: GROUP_SLOTS] = group_opened;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= valid;
    beat_data <= data;
    beat_tag <= tag;
    beat_slot <= sent_slot;
    beat_dense <= dense;
    beat_first <= first;
    beat_last <= sent_last;
    beat_count <= count;
    beat_open <= valid && opening;
    beat_final <= valid && finishing;
    beat_threshold <= threshold;
  end

endmodule
