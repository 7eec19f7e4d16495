// Original dispatch stage beside a mutated copy, both after one reset and with the list SRAMs shared.
module dispatch_equivalence
  import reduce_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int SLAB_BITS = $clog2(SLABS),
  localparam int ROW_BITS = $clog2(SLABS * ELEMENTS / 8)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_valid,
  input  logic [63:0]            head_data,
  input  logic [13:0]            head_tag,
  input  logic [SLOT_BITS-1:0]   head_slot,
  input  logic                   head_dense,
  input  logic                   head_first,
  input  logic [1:0]             head_count,
  input  logic                   head_open,
  input  logic                   head_final,
  input  logic [5:0]             head_threshold,
  input  logic                   op_ready,
  input  logic [SLAB_BITS-1:0]   free_slab,
  input  logic                   two_free,
  input  logic                   any_free,
  input  logic                   drain_converted,
  input  logic                   finish_request,
  input  logic [SLOT_BITS-1:0]   finish_slot,
  input  logic [SLOT_BITS-1:0]   lookup_slot,
  input  logic [1:0][63:0]       list_data             // read data of both copies' list SRAMs
);

  localparam logic [1:0] BEAT = 2'd0;
  localparam logic [1:0] TAKE = 2'd1;
  localparam logic [1:0] SCATTER = 2'd2;
  localparam logic [1:0] FILL = 2'd3;

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                   head_pop;
    logic                   op_valid;
    logic [ROW_BITS-1:0]    op_row;
    logic [2:0]             op_start;
    logic [LANES-1:0]       op_lanes;
    logic [LANES-1:0][15:0] op_values;
    logic                   slab_take;
    logic                   complete_valid;
    logic [SLOT_BITS-1:0]   complete_slot;
    logic                   finish_done;
    logic [13:0]            lookup_tag;
    logic                   lookup_is_slab;
    logic [SLAB_BITS-1:0]   lookup_slab;
    logic                   slab_wait;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  slice_dispatch u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_pop       (original.head_pop),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .head_dense     (head_dense),
    .head_first     (head_first),
    .head_count     (head_count),
    .head_open      (head_open),
    .head_final     (head_final),
    .head_threshold (head_threshold),
    .op_valid       (original.op_valid),
    .op_ready       (op_ready),
    .op_row         (original.op_row),
    .op_start       (original.op_start),
    .op_lanes       (original.op_lanes),
    .op_values      (original.op_values),
    .slab_take      (original.slab_take),
    .free_slab      (free_slab),
    .two_free       (two_free),
    .any_free       (any_free),
    .complete_valid (original.complete_valid),
    .complete_slot  (original.complete_slot),
    .finish_request (finish_request),
    .finish_slot    (finish_slot),
    .finish_done    (original.finish_done),
    .drain_converted (drain_converted),
    .lookup_slot    (lookup_slot),
    .lookup_tag     (original.lookup_tag),
    .lookup_is_slab (original.lookup_is_slab),
    .lookup_slab    (original.lookup_slab),
    .slab_wait      (original.slab_wait)
  );

  slice_dispatch_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_pop       (mutant.head_pop),
    .head_data      (head_data),
    .head_tag       (head_tag),
    .head_slot      (head_slot),
    .head_dense     (head_dense),
    .head_first     (head_first),
    .head_count     (head_count),
    .head_open      (head_open),
    .head_final     (head_final),
    .head_threshold (head_threshold),
    .op_valid       (mutant.op_valid),
    .op_ready       (op_ready),
    .op_row         (mutant.op_row),
    .op_start       (mutant.op_start),
    .op_lanes       (mutant.op_lanes),
    .op_values      (mutant.op_values),
    .slab_take      (mutant.slab_take),
    .free_slab      (free_slab),
    .two_free       (two_free),
    .any_free       (any_free),
    .complete_valid (mutant.complete_valid),
    .complete_slot  (mutant.complete_slot),
    .finish_request (finish_request),
    .finish_slot    (finish_slot),
    .finish_done    (mutant.finish_done),
    .drain_converted (drain_converted),
    .lookup_slot    (lookup_slot),
    .lookup_tag     (mutant.lookup_tag),
    .lookup_is_slab (mutant.lookup_is_slab),
    .lookup_slab    (mutant.lookup_slab),
    .slab_wait      (mutant.slab_wait)
  );

  // RESET
  // Both copies power up alike, with their reset registers already clear, and the first rising
  // edge resets them. Registers without a reset power up at any value.
  logic started = 1'b0;
  logic cleared;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    cleared = u_original.state == BEAT && u_original.part == '0 && u_original.beat_index == '0 &&
              !u_original.held_valid && !u_original.held_open && u_original.cache_slot == '0 &&
              !u_original.complete_valid;
    for (int slot = 0; slot < SLOTS; slot++)
      cleared &= !u_original.slot_is_slab[slot] && u_original.slot_count[slot] == '0 && u_original.slot_room[slot] == '0;
  end

  // DRAIN CONTRACT
  // A finish names a slot that holds a list until the finishing conversion has taken its slab,
  // as the slice's drain asks only for list blocks and sends no beat of a complete block.
  logic finishing;

  assign finishing = u_original.state != BEAT && u_original.convert_finish;

  always_comb
    if (finish_request && !finishing)
      assume (!u_original.slot_is_slab[finish_slot]);

  // REGISTERS OF BOTH COPIES
  // Every register is paired with its twin, which makes the comparison inductive. A mutated
  // register is relaxed to the relation that holds between the copies.
  logic registers_equal;
  logic slots_equal;

  assign registers_equal =
    u_original.held_valid == u_mutant.held_valid &&
    u_original.held_data == u_mutant.held_data &&
    u_original.held_tag == u_mutant.held_tag &&
    u_original.held_slot == u_mutant.held_slot &&
    u_original.held_dense == u_mutant.held_dense &&
    u_original.held_first == u_mutant.held_first &&
    u_original.held_count == u_mutant.held_count &&
    u_original.held_open == u_mutant.held_open &&
    u_original.held_final == u_mutant.held_final &&
    u_original.held_threshold == u_mutant.held_threshold &&
    u_original.u_held_gate.u_cell.enable_latched == u_mutant.u_held_gate.u_cell.enable_latched &&
    u_original.state == u_mutant.state &&
    u_original.part == u_mutant.part &&
    u_original.beat_index == u_mutant.beat_index &&
    u_original.convert_slot == u_mutant.convert_slot &&
    u_original.convert_count == u_mutant.convert_count &&
    u_original.convert_finish == u_mutant.convert_finish &&
    u_original.convert_slab == u_mutant.convert_slab &&
`ifdef RELAX_CONVERT_INDEX
    (u_original.state != TAKE || u_mutant.convert_index == '0) &&
    (u_original.state != SCATTER || u_original.convert_index == u_mutant.convert_index) &&
`else
    u_original.convert_index == u_mutant.convert_index &&
`endif
    (u_original.state != FILL || u_original.fill_bank == u_mutant.fill_bank) &&
    u_original.cache_slot == u_mutant.cache_slot &&
    u_original.cache_entry == u_mutant.cache_entry &&
    u_original.complete_valid == u_mutant.complete_valid &&
    u_original.complete_slot == u_mutant.complete_slot;

  always_comb begin
    slots_equal = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slots_equal &= u_original.slot_tag[slot] == u_mutant.slot_tag[slot] &&
                     u_original.slot_is_slab[slot] == u_mutant.slot_is_slab[slot] &&
                     u_original.slot_slab[slot] == u_mutant.slot_slab[slot] &&
                     u_original.slot_room[slot] == u_mutant.slot_room[slot];
`ifdef RELAX_SLOT_COUNT
      // The count of a slab or of the slot converting now is never read
      if (slot == `RELAX_SLOT_COUNT)
        slots_equal &= u_original.slot_count[slot] == u_mutant.slot_count[slot] || u_original.slot_is_slab[slot] ||
                       (u_original.state == TAKE && u_original.convert_slot == SLOT_BITS'(slot));
      else
`endif
        slots_equal &= u_original.slot_count[slot] == u_mutant.slot_count[slot];
    end
  end

  // Clock gate latches of the slot table
  logic [SLOTS-1:0] gate_equal;
  logic             gates_equal;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_gate
    assign gate_equal[slot] = u_original.g_slot[slot].u_gate.u_cell.enable_latched ==
                              u_mutant.g_slot[slot].u_gate.u_cell.enable_latched;
  end

  assign gates_equal = &gate_equal;

  // CHECKS
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (cleared && registers_equal && slots_equal && gates_equal);
    end else begin
      assert (original == mutant);
      assert (u_original.list_enable == u_mutant.list_enable && u_original.list_write == u_mutant.list_write &&
              u_original.list_address == u_mutant.list_address &&
              u_original.list_write_data == u_mutant.list_write_data);
      assert (registers_equal);
      assert (slots_equal);
      assert (gates_equal);
    end
  end

endmodule
