// Front end of the reduction engine: ingress queues, block directory and the crossbar to the slices.
module reduce_frontend
  import reduce_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        ingress0_valid,
  input  logic [63:0] ingress0_data,
  input  logic [23:0] ingress0_header,
  output logic        ingress0_ready,

  input  logic        ingress1_valid,
  input  logic [63:0] ingress1_data,
  input  logic [23:0] ingress1_header,
  output logic        ingress1_ready,

  input  logic        ingress2_valid,
  input  logic [63:0] ingress2_data,
  input  logic [23:0] ingress2_header,
  output logic        ingress2_ready,

  input  logic        ingress3_valid,
  input  logic [63:0] ingress3_data,
  input  logic [23:0] ingress3_header,
  output logic        ingress3_ready,

  output logic        beat0_valid,
  output logic [63:0] beat0_data,
  output logic [13:0] beat0_tag,
  output logic [4:0]  beat0_slot,
  output logic        beat0_dense,
  output logic        beat0_first,
  output logic        beat0_last,
  output logic [1:0]  beat0_count,
  output logic        beat0_open,
  output logic        beat0_final,
  output logic [5:0]  beat0_threshold,
  input  logic        beat0_credit,

  output logic        beat1_valid,
  output logic [63:0] beat1_data,
  output logic [13:0] beat1_tag,
  output logic [4:0]  beat1_slot,
  output logic        beat1_dense,
  output logic        beat1_first,
  output logic        beat1_last,
  output logic [1:0]  beat1_count,
  output logic        beat1_open,
  output logic        beat1_final,
  output logic [5:0]  beat1_threshold,
  input  logic        beat1_credit,

  output logic        beat2_valid,
  output logic [63:0] beat2_data,
  output logic [13:0] beat2_tag,
  output logic [4:0]  beat2_slot,
  output logic        beat2_dense,
  output logic        beat2_first,
  output logic        beat2_last,
  output logic [1:0]  beat2_count,
  output logic        beat2_open,
  output logic        beat2_final,
  output logic [5:0]  beat2_threshold,
  input  logic        beat2_credit,

  output logic        beat3_valid,
  output logic [63:0] beat3_data,
  output logic [13:0] beat3_tag,
  output logic [4:0]  beat3_slot,
  output logic        beat3_dense,
  output logic        beat3_first,
  output logic        beat3_last,
  output logic [1:0]  beat3_count,
  output logic        beat3_open,
  output logic        beat3_final,
  output logic [5:0]  beat3_threshold,
  input  logic        beat3_credit,

  input  logic        release0_valid,
  input  logic [4:0]  release0_slot,

  input  logic        release1_valid,
  input  logic [4:0]  release1_slot,

  input  logic        release2_valid,
  input  logic [4:0]  release2_slot,

  input  logic        release3_valid,
  input  logic [4:0]  release3_slot,

  input  logic        regs_in_valid,
  input  logic        regs_in_write,
  input  logic        regs_in_done,
  input  logic [7:0]  regs_in_address,
  input  logic [31:0] regs_in_data,

  output logic        regs_out_valid,
  output logic        regs_out_write,
  output logic        regs_out_done,
  output logic [7:0]  regs_out_address,
  output logic [31:0] regs_out_data
);

  logic                              rst_n;
  logic [PORTS-1:0]                  ready_enable;

  logic [PORTS-1:0]                  ingress_valid;
  logic [PORTS-1:0][63:0]            ingress_data;
  logic [PORTS-1:0][23:0]            ingress_header;
  logic [PORTS-1:0]                  ingress_ready;

  logic [PORTS-1:0]                  lookup_request;
  logic [PORTS-1:0][13:0]            lookup_tag;
  logic [PORTS-1:0][3:0]             lookup_expected;
  logic [PORTS-1:0]                  lookup_issue;
  logic [PORTS-1:0]                  result_valid;
  logic                              result_success;
  logic [4:0]                        result_slot;
  logic [5:0]                        result_threshold;
  logic                              sweep_done;

  logic [PORTS-1:0]                  head_go;
  logic [PORTS-1:0][63:0]            head_data;
  logic [PORTS-1:0][13:0]            head_tag;
  logic [PORTS-1:0][1:0]             head_slice;
  logic [PORTS-1:0][4:0]             head_slot;
  logic [PORTS-1:0][5:0]             head_threshold;
  logic [PORTS-1:0]                  head_dense;
  logic [PORTS-1:0]                  head_first;
  logic [PORTS-1:0]                  head_last;
  logic [PORTS-1:0][1:0]             head_count;
  logic [PORTS-1:0]                  pop;

  logic [PORTS-1:0][63:0]            held_data;
  logic [PORTS-1:0][13:0]            held_tag;
  logic [PORTS-1:0]                  held_dense;
  logic [PORTS-1:0]                  held_first;
  logic [PORTS-1:0][1:0]             held_count;
  logic [PORTS-1:0][5:0]             held_threshold;
  logic [SLICES-1:0][PORTS-1:0]      sent_port;
  logic [SLICES-1:0][4:0]            sent_slot;
  logic [SLICES-1:0]                 sent_last;
  logic [SLICES-1:0][SLOTS-1:0][3:0] slot_expected;

  logic [SLICES-1:0]                 beat_valid;
  logic [SLICES-1:0][63:0]           beat_data;
  logic [SLICES-1:0][13:0]           beat_tag;
  logic [SLICES-1:0][4:0]            beat_slot;
  logic [SLICES-1:0]                 beat_dense;
  logic [SLICES-1:0]                 beat_first;
  logic [SLICES-1:0]                 beat_last;
  logic [SLICES-1:0][1:0]            beat_count;
  logic [SLICES-1:0]                 beat_open;
  logic [SLICES-1:0]                 beat_final;
  logic [SLICES-1:0][5:0]            beat_threshold;
  logic [SLICES-1:0]                 credit;
  logic [SLICES-1:0]                 release_valid;
  logic [SLICES-1:0][4:0]            release_slot;

  logic                              set_waiting;
  logic                              slot_waiting;
  logic                              contribution_counted;
  logic [5:0]                        threshold;

  // RESET
  // The reset is registered once. Its copies beside the ready pins take
  // ready low in the same cycle, so no beat is taken on the first edge that
  // holds the queues in reset. The copies must not be merged into one flop,
  // or the ready outputs lose their short path to the pins.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    ready_enable <= {PORTS{core_rst_n}};
  end

  // SCAN
  // Chains are stitched after synthesis, which also connects scan_in and scan_mode.
  assign scan_out = '0;

  // INGRESS PINS
  assign ingress_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign ingress_data = {ingress3_data, ingress2_data, ingress1_data, ingress0_data};
  assign ingress_header = {ingress3_header, ingress2_header, ingress1_header, ingress0_header};
  assign ingress0_ready = ingress_ready[0];
  assign ingress1_ready = ingress_ready[1];
  assign ingress2_ready = ingress_ready[2];
  assign ingress3_ready = ingress_ready[3];

  // PORTS
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    frontend_port u_port (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .sweep_done       (sweep_done),
      .ready_enable     (ready_enable[port]),
      .ingress_valid    (ingress_valid[port]),
      .ingress_data     (ingress_data[port]),
      .ingress_header   (ingress_header[port]),
      .ingress_ready    (ingress_ready[port]),
      .lookup_request   (lookup_request[port]),
      .lookup_tag       (lookup_tag[port]),
      .lookup_expected  (lookup_expected[port]),
      .lookup_issue     (lookup_issue[port]),
      .result_valid     (result_valid[port]),
      .result_success   (result_success),
      .result_slot      (result_slot),
      .result_threshold (result_threshold),
      .head_go          (head_go[port]),
      .head_data        (head_data[port]),
      .head_tag         (head_tag[port]),
      .head_slice       (head_slice[port]),
      .head_slot        (head_slot[port]),
      .head_threshold   (head_threshold[port]),
      .head_dense       (head_dense[port]),
      .head_first       (head_first[port]),
      .head_last        (head_last[port]),
      .head_count       (head_count[port]),
      .pop              (pop[port])
    );
  end

  // SLICE INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= '0;
      release_valid <= '0;
    end else begin
      credit <= {beat3_credit, beat2_credit, beat1_credit, beat0_credit};
      release_valid <= {release3_valid, release2_valid, release1_valid, release0_valid};
    end
    release_slot <= {release3_slot, release2_slot, release1_slot, release0_slot};
  end

  // DIRECTORY
  frontend_directory u_directory (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .sweep_done           (sweep_done),
    .request              (lookup_request),
    .request_tag          (lookup_tag),
    .request_expected     (lookup_expected),
    .threshold            (threshold),
    .issue                (lookup_issue),
    .result_valid         (result_valid),
    .result_success       (result_success),
    .result_slot          (result_slot),
    .result_threshold     (result_threshold),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .slot_expected        (slot_expected),
    .set_waiting          (set_waiting),
    .slot_waiting         (slot_waiting),
    .contribution_counted (contribution_counted)
  );

  // CROSSBAR
  frontend_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .head_go        (head_go),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_slice     (head_slice),
    .head_slot      (head_slot),
    .head_threshold (head_threshold),
    .head_dense     (head_dense),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_count     (head_count),
    .pop            (pop),
    .held_data      (held_data),
    .held_tag       (held_tag),
    .held_dense     (held_dense),
    .held_first     (held_first),
    .held_count     (held_count),
    .held_threshold (held_threshold),
    .sent_port      (sent_port),
    .sent_slot      (sent_slot),
    .sent_last      (sent_last),
    .credit         (credit)
  );

  // BEAT OUTPUTS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    frontend_beat_output u_beat_output (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sent_port      (sent_port[slice]),
      .sent_slot      (sent_slot[slice]),
      .sent_last      (sent_last[slice]),
      .held_data      (held_data),
      .held_tag       (held_tag),
      .held_dense     (held_dense),
      .held_first     (held_first),
      .held_count     (held_count),
      .held_threshold (held_threshold),
      .slot_expected  (slot_expected[slice]),
      .beat_valid     (beat_valid[slice]),
      .beat_data      (beat_data[slice]),
      .beat_tag       (beat_tag[slice]),
      .beat_slot      (beat_slot[slice]),
      .beat_dense     (beat_dense[slice]),
      .beat_first     (beat_first[slice]),
      .beat_last      (beat_last[slice]),
      .beat_count     (beat_count[slice]),
      .beat_open      (beat_open[slice]),
      .beat_final     (beat_final[slice]),
      .beat_threshold (beat_threshold[slice])
    );
  end

  // BEAT PINS
  assign {beat3_valid, beat2_valid, beat1_valid, beat0_valid} = beat_valid;
  assign {beat3_data, beat2_data, beat1_data, beat0_data} = beat_data;
  assign {beat3_tag, beat2_tag, beat1_tag, beat0_tag} = beat_tag;
  assign {beat3_slot, beat2_slot, beat1_slot, beat0_slot} = beat_slot;
  assign {beat3_dense, beat2_dense, beat1_dense, beat0_dense} = beat_dense;
  assign {beat3_first, beat2_first, beat1_first, beat0_first} = beat_first;
  assign {beat3_last, beat2_last, beat1_last, beat0_last} = beat_last;
  assign {beat3_count, beat2_count, beat1_count, beat0_count} = beat_count;
  assign {beat3_open, beat2_open, beat1_open, beat0_open} = beat_open;
  assign {beat3_final, beat2_final, beat1_final, beat0_final} = beat_final;
  assign {beat3_threshold, beat2_threshold, beat1_threshold, beat0_threshold} = beat_threshold;

  // REGISTER CHAIN
  frontend_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .regs_in_valid        (regs_in_valid),
    .regs_in_write        (regs_in_write),
    .regs_in_done         (regs_in_done),
    .regs_in_address      (regs_in_address),
    .regs_in_data         (regs_in_data),
    .regs_out_valid       (regs_out_valid),
    .regs_out_write       (regs_out_write),
    .regs_out_done        (regs_out_done),
    .regs_out_address     (regs_out_address),
    .regs_out_data        (regs_out_data),
    .set_waiting          (set_waiting),
    .slot_waiting         (slot_waiting),
    .contribution_counted (contribution_counted),
    .threshold            (threshold)
  );

endmodule
