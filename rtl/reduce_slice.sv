// Slice partition that sums the blocks of one quarter of the tags and drains them to the encoder.
module reduce_slice
  import reduce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,       // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [13:0]  beat_tag,
  input  logic [4:0]   beat_slot,
  input  logic         beat_dense,
  input  logic         beat_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_last,     // not needed, beats are counted from first
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   beat_count,
  input  logic         beat_open,
  input  logic         beat_final,
  input  logic [5:0]   beat_threshold,
  output logic         beat_credit,

  output logic         release_valid,
  output logic [4:0]   release_slot,

  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic [13:0]  drain_tag,
  output logic         drain_first,
  output logic         drain_last,
  input  logic         drain_credit,

  input  logic         regs_in_valid,
  input  logic         regs_in_write,
  input  logic         regs_in_done,
  input  logic [7:0]   regs_in_address,
  input  logic [31:0]  regs_in_data,
  output logic         regs_out_valid,
  output logic         regs_out_write,
  output logic         regs_out_done,
  output logic [7:0]   regs_out_address,
  output logic [31:0]  regs_out_data
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SLAB_BITS = $clog2(SLABS);
  localparam int ROW_BITS = $clog2(SLABS * ELEMENTS / 8);
  localparam int QUEUE_WIDTH = 64 + 14 + SLOT_BITS + 6 + 6;   // data, tag, slot, flags and count, threshold

  assign scan_out = '0;

  // RESET
  logic                   rst_n;

  always_ff @(posedge core_clk)
    rst_n <= core_rst_n;

  // PORT REGISTERS
  logic                   beat_port_valid;
  logic [QUEUE_WIDTH-1:0] beat_port;
  logic                   drain_port_credit;
  logic                   regs_valid;
  logic                   regs_write;
  logic                   regs_done;
  logic [7:0]             regs_address;
  logic [31:0]            regs_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_port_valid <= 1'b0;
      drain_port_credit <= 1'b0;
      regs_valid <= 1'b0;
    end else begin
      beat_port_valid <= beat_valid;
      drain_port_credit <= drain_credit;
      regs_valid <= regs_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_port <= {beat_data, beat_tag, beat_slot, beat_dense, beat_first, beat_count,
                  beat_open, beat_final, beat_threshold};
    regs_write <= regs_in_write;
    regs_done <= regs_in_done;
    regs_address <= regs_in_address;
    regs_data <= regs_in_data;
  end

  // INPUT QUEUE
  logic                   head_valid;
  logic                   head_pop;
  logic [QUEUE_WIDTH-1:0] head;
  logic [63:0]            head_data;
  logic [13:0]            head_tag;
  logic [SLOT_BITS-1:0]   head_slot;
  logic                   head_dense;
  logic                   head_first;
  logic [1:0]             head_count;
  logic                   head_open;
  logic                   head_final;
  logic [5:0]             head_threshold;

  slice_queue #(
    .WIDTH (QUEUE_WIDTH),
    .DEPTH (SLICE_QUEUE_BEATS)
  ) u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_port_valid),
    .push_data  (beat_port),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head)
  );

  assign {head_data, head_tag, head_slot, head_dense, head_first, head_count,
          head_open, head_final, head_threshold} = head;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      beat_credit <= 1'b0;
    else
      beat_credit <= head_pop;
  end

  // DISPATCH
  logic                   op_valid;
  logic                   op_ready;
  logic [ROW_BITS-1:0]    op_row;
  logic [2:0]             op_start;
  logic [LANES-1:0]       op_lanes;
  logic [LANES-1:0][15:0] op_values;
  logic                   slab_take;
  logic [SLAB_BITS-1:0]   free_slab;
  logic                   two_free;
  logic                   any_free;
  logic                   complete_valid;
  logic [SLOT_BITS-1:0]   complete_slot;
  logic                   finish_request;
  logic [SLOT_BITS-1:0]   finish_slot;
  logic                   finish_done;
  logic                   drain_converted;
  logic [SLOT_BITS-1:0]   lookup_slot;
  logic [13:0]            lookup_tag;
  logic                   lookup_is_slab;
  logic [SLAB_BITS-1:0]   lookup_slab;
  logic                   slab_wait;

  slice_dispatch u_dispatch (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .head_dense     (head_dense),
    .head_first     (head_first),
    .head_count     (head_count),
    .head_open      (head_open),
    .head_final     (head_final),
    .head_threshold (head_threshold),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_row         (op_row),
    .op_start       (op_start),
    .op_lanes       (op_lanes),
    .op_values      (op_values),
    .slab_take      (slab_take),
    .free_slab      (free_slab),
    .two_free       (two_free),
    .any_free       (any_free),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .finish_request (finish_request),
    .finish_slot    (finish_slot),
    .finish_done    (finish_done),
    .drain_converted (drain_converted),
    .lookup_slot    (lookup_slot),
    .lookup_tag     (lookup_tag),
    .lookup_is_slab (lookup_is_slab),
    .lookup_slab    (lookup_slab),
    .slab_wait      (slab_wait)
  );

  // SLABS
  logic                   retire;
  logic [SLAB_BITS-1:0]   retire_slab;
  logic [SLAB_BITS-1:0]   flush_slab;
  logic                   flush_busy;
  logic                   read_request;
  logic                   read_pair;
  logic [ROW_BITS-1:0]    read_row;
  logic                   read_grant;
  logic [127:0]           read_word;

  slice_slab_pool u_pool (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .take      (slab_take),
    .give      (retire),
    .give_slab (retire_slab),
    .free_slab (free_slab),
    .two_free  (two_free),
    .any_free  (any_free)
  );

  slice_accumulate u_accumulate (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_row        (op_row),
    .op_start      (op_start),
    .op_lanes      (op_lanes),
    .op_values     (op_values),
    .drain_request (read_request),
    .drain_pair    (read_pair),
    .drain_row     (read_row),
    .drain_grant   (read_grant),
    .drain_word    (read_word),
    .flush_slab    (flush_slab),
    .flush_busy    (flush_busy),
    .clear         (retire),
    .clear_slab    (retire_slab)
  );

  // DRAIN
  slice_drain u_drain (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .lookup_slot    (lookup_slot),
    .lookup_tag     (lookup_tag),
    .lookup_is_slab (lookup_is_slab),
    .lookup_slab    (lookup_slab),
    .finish_request (finish_request),
    .finish_slot    (finish_slot),
    .finish_done    (finish_done),
    .converted      (drain_converted),
    .flush_slab     (flush_slab),
    .flush_busy     (flush_busy),
    .read_request   (read_request),
    .read_pair      (read_pair),
    .read_row       (read_row),
    .read_grant     (read_grant),
    .read_word      (read_word),
    .retire         (retire),
    .retire_slab    (retire_slab),
    .credit         (drain_port_credit),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_tag      (drain_tag),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  // COUNTERS
  logic [31:0]            slab_waits;
  logic [31:0]            conversions;
  logic [31:0]            blocks_done;
  logic                   waits_clk;
  logic                   conversions_clk;
  logic                   blocks_clk;

  // The wait counter's gate opens while fewer than two slabs are free, which every slab wait
  // needs, because slab_wait settles late in the dispatch decision.
  clock_gate u_waits_gate (
    .clk         (core_clk),
    .enable      (!rst_n || !two_free),
    .test_enable (scan_en),
    .gated_clk   (waits_clk)
  );

  clock_gate u_conversions_gate (
    .clk         (core_clk),
    .enable      (!rst_n || slab_take),
    .test_enable (scan_en),
    .gated_clk   (conversions_clk)
  );

  clock_gate u_blocks_gate (
    .clk         (core_clk),
    .enable      (!rst_n || retire),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge waits_clk) begin
    if (!rst_n)
      slab_waits <= '0;
    else if (slab_wait)
      slab_waits <= slab_waits + 1'b1;
  end

  always_ff @(posedge conversions_clk) begin
    if (!rst_n)
      conversions <= '0;
    else
      conversions <= conversions + 1'b1;
  end

  always_ff @(posedge blocks_clk) begin
    if (!rst_n)
      blocks_done <= '0;
    else
      blocks_done <= blocks_done + 1'b1;
  end

  // REGISTER CHAIN
  logic                   regs_here;
  logic [31:0]            regs_value;

  assign regs_here = regs_address[7:4] == 4'd0 && !regs_done && regs_address[3:0] <= 4'd2;

  always_comb begin
    case (regs_address[1:0])
      2'd0:    regs_value = slab_waits;
      2'd1:    regs_value = conversions;
      default: regs_value = blocks_done;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      regs_out_valid <= 1'b0;
    else
      regs_out_valid <= regs_valid;
  end

  // A write to a counter completes but changes nothing
  always_ff @(posedge core_clk) begin
    regs_out_write <= regs_write;
    regs_out_done <= regs_done || regs_here;
    regs_out_address <= {regs_address[7:4] - 4'd1, regs_address[3:0]};
    regs_out_data <= regs_here && !regs_write ? regs_value : regs_data;
  end

endmodule
