// Dispatch stage of the slice against a block-level reference of the slot table, lists and slabs.
module slice_dispatch_tb;
  import reduce_pkg::*;

  localparam realtime PERIOD = 1.0;
  localparam int REPORT_LIMIT = 10;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SLAB_BITS = $clog2(SLABS);
  localparam int ROW_BITS = $clog2(SLABS * ELEMENTS / 8);
  localparam int WINDOW = LANES < 4 ? LANES : 4;
  localparam int WINDOWS = (4 + WINDOW - 1) / WINDOW;
  localparam int OPEN_SLABS = SLABS - 1;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_CYCLES = 25000;
  localparam int END_TIMEOUT = 20000;

  logic                   clk;
  logic                   rst_n;
  logic                   head_valid;
  logic                   head_pop;
  logic [63:0]            head_data;
  logic [13:0]            head_tag;
  logic [SLOT_BITS-1:0]   head_slot;
  logic                   head_dense;
  logic                   head_first;
  logic [1:0]             head_count;
  logic                   head_open;
  logic                   head_final;
  logic [5:0]             head_threshold;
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

  slice_dispatch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= REPORT_LIMIT)
      $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition)
      passed++;
    else
      fail(message);
  endtask

  // RANDOM STIMULUS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Thresholds on both sides of 16 and 32, and above 32, where they act as 32
  localparam int THRESHOLDS [18] = '{0, 1, 2, 3, 5, 8, 15, 16, 17, 18, 20, 24, 30, 31, 32, 33, 40, 63};

  // Entries crowd into one eight-element row now and then, so neighbours share rows
  function automatic logic [31:0] random_entry();
    logic [6:0] element;
    element = chance(30) ? 7'(32 + below(8)) : 7'(below(ELEMENTS));
    return {9'h0, element, 16'(next_random())};
  endfunction

  // BEATS AND OPS
  typedef struct {
    logic [63:0]          data;
    logic [13:0]          tag;
    logic [SLOT_BITS-1:0] slot;
    logic                 dense;
    logic                 first;
    logic                 last;
    logic [1:0]           count;
    logic                 open;
    logic                 final_beat;
    logic [5:0]           threshold;
    int                   index;          // beat within a dense contribution
  } beat_t;

  typedef struct {
    logic [ROW_BITS-1:0]    row;
    logic [2:0]             start;
    logic [LANES-1:0]       lanes;
    logic [LANES-1:0][15:0] values;
  } op_t;

  function automatic op_t entry_op(input logic [SLAB_BITS-1:0] slab, input logic [22:0] entry);
    op_t op;
    op.row = {slab, entry[22:19]};
    op.start = entry[18:16];
    op.lanes = '0;
    op.lanes[0] = 1'b1;
    op.values = '0;
    op.values[0] = entry[15:0];
    return op;
  endfunction

  function automatic int beat_entries(input beat_t beat);
    return beat.dense ? 0 : int'(beat.count);
  endfunction

  // BLOCK PLANS
  // Every block's beats are drawn when it opens. Blocks that will need a slab are kept
  // to OPEN_SLABS at a time, as the switch keeps them.
  bit    block_active [SLOTS];
  beat_t block_plan [SLOTS][$];
  bit    block_slab_bound [SLOTS];
  int    slab_bound_blocks;
  int    contribution_slot;
  bit    generating;

  task automatic plan_contribution(input int slot, input int threshold, input bit dense, input int entries_left,
                                   inout int total, inout bit needs_slab);
    beat_t beat;
    int    beats;
    beat.slot = SLOT_BITS'(slot);
    beat.open = 1'b0;
    beat.final_beat = 1'b0;
    beat.dense = dense;
    if (dense) begin
      needs_slab = 1'b1;
      for (int index = 0; index < DENSE_BEATS; index++) begin
        beat.data = next_random();
        if (chance(10))
          beat.data[15:0] = 16'h0;
        beat.first = index == 0;
        beat.last = index == DENSE_BEATS - 1;
        beat.count = 2'd0;
        beat.index = index;
        beat.threshold = 6'(next_random());
        block_plan[slot].push_back(beat);
      end
      return;
    end
    beats = chance(15) ? 1 : 1 + below(6);
    for (int index = 0; index < beats; index++) begin
      beat.data = next_random();
      beat.count = beats == 1 && chance(20) ? 2'd0 : 2'(1 + below(2));
      if (entries_left >= 0 && total + int'(beat.count) > entries_left)
        beat.count = 2'(entries_left - total);
      beat.data[31:0] = random_entry();
      if (beat.count == 2'd2)
        beat.data[63:32] = random_entry();
      total += int'(beat.count);
      beat.first = index == 0;
      beat.last = index == beats - 1;
      beat.index = 0;
      beat.threshold = 6'(next_random());
      block_plan[slot].push_back(beat);
    end
    if (total > threshold)
      needs_slab = 1'b1;
  endtask

  task automatic plan_block(input int slot);
    logic [13:0] tag;
    int threshold_field;
    int threshold;
    int contributions;
    int total;
    bit needs_slab;
    bit list_only;
    threshold_field = THRESHOLDS[below(18)];
    threshold = threshold_field > 32 ? 32 : threshold_field;
    contributions = 1 + below(4);
    list_only = slab_bound_blocks >= OPEN_SLABS;
    block_plan[slot].delete();
    total = 0;
    needs_slab = 1'b0;
    for (int contribution = 0; contribution < contributions; contribution++)
      plan_contribution(slot, threshold, !list_only && chance(15), list_only ? threshold : -1, total, needs_slab);
    tag = 14'(next_random());
    foreach (block_plan[slot][index])
      block_plan[slot][index].tag = tag;
    block_plan[slot][0].open = 1'b1;
    block_plan[slot][0].threshold = 6'(threshold_field);
    block_plan[slot][$].final_beat = 1'b1;
    block_active[slot] = 1'b1;
    block_slab_bound[slot] = needs_slab;
    if (needs_slab)
      slab_bound_blocks++;
  endtask

  // The next beat of the contribution in progress, or of a new contribution
  task automatic next_beat(output bit found, output beat_t beat);
    int open_slots [$];
    int waiting [$];
    int slot;
    if (contribution_slot < 0) begin
      for (int candidate = 0; candidate < SLOTS; candidate++) begin
        if (!block_active[candidate])
          open_slots.push_back(candidate);
        else if (block_plan[candidate].size() != 0)
          waiting.push_back(candidate);
      end
      if (generating && open_slots.size() != 0 && (waiting.size() == 0 || chance(35))) begin
        slot = open_slots[below(open_slots.size())];
        plan_block(slot);
      end else if (waiting.size() != 0) begin
        slot = waiting[below(waiting.size())];
      end else begin
        found = 1'b0;
        return;
      end
      contribution_slot = slot;
    end
    beat = block_plan[contribution_slot].pop_front();
    if (beat.last)
      contribution_slot = -1;
    found = 1'b1;
  endtask

  // REFERENCE
  // A block is a list while its entry count stays at or below its threshold and no dense
  // contribution has arrived. Each element keeps an order-sensitive hash of what was added.
  logic [13:0]          ref_tag [SLOTS];
  int                   ref_threshold [SLOTS];
  logic [22:0]          ref_list [SLOTS][$];
  bit                   ref_is_slab [SLOTS];
  logic [SLAB_BITS-1:0] ref_slab [SLOTS];
  int unsigned          ref_hash [SLOTS][ELEMENTS];
  int                   ref_adds [SLOTS][ELEMENTS];
  bit                   table_slab [SLOTS];   // slot table flag left set by a take

  function automatic int unsigned mix(input int unsigned hash, input logic [15:0] value);
    return (hash ^ {16'h0, value}) * 32'h0100_0193 + 32'd1;
  endfunction

  task automatic reference_add(input int slot, input int element, input logic [15:0] value);
    ref_hash[slot][element] = mix(ref_hash[slot][element], value);
    ref_adds[slot][element]++;
  endtask

  // SLABS AND THE LOOP
  bit                   slab_free [SLABS];
  int unsigned          slab_hash [SLABS][ELEMENTS];
  int                   slab_adds [SLABS][ELEMENTS];

  // HELD BEAT AND EXPECTED OPS
  bit    held;
  beat_t held_beat;
  bit    held_convert;                   // the held beat must convert its block first
  int    held_issued;
  op_t   held_ops [$];
  op_t   scatter_ops [$];
  int    scatter_slot;
  bit    scatter_beat;                   // the scatter converts the held beat's block
  int    completions [$];

  task automatic beat_ops(input beat_t beat, input logic [SLAB_BITS-1:0] slab);
    op_t op;
    int  first_element;
    held_ops.delete();
    if (beat.dense) begin
      for (int window = 0; window < WINDOWS; window++) begin
        first_element = 4 * beat.index + window * WINDOW;
        op.row = {slab, 4'(first_element >> 3)};
        op.start = 3'(first_element);
        op.lanes = '0;
        op.values = '0;
        for (int element = window * WINDOW; element < 4 && element < (window + 1) * WINDOW; element++) begin
          op.lanes[element % WINDOW] = 1'b1;
          op.values[element % WINDOW] = beat.data[16 * element +: 16];
        end
        held_ops.push_back(op);
      end
    end else begin
      for (int entry = 0; entry < int'(beat.count); entry++)
        held_ops.push_back(entry_op(slab, beat.data[32 * entry +: 23]));
    end
  endtask

  task automatic scatter_list(input int slot, input logic [SLAB_BITS-1:0] slab);
    scatter_ops.delete();
    foreach (ref_list[slot][entry])
      scatter_ops.push_back(entry_op(slab, ref_list[slot][entry]));
    scatter_slot = slot;
  endtask

  // DRAIN
  typedef enum {DRAIN_IDLE, DRAIN_LOOK, DRAIN_FINISH, DRAIN_FLUSH} drain_state_t;
  drain_state_t drain_state;
  int           drain_slot;
  int           drain_wait;
  bit           drain_taken;
  int           drain_fifo [$];

  // COVERAGE
  int cover_threshold_conversions;
  int cover_dense_conversions;
  int cover_list_finishes;
  int cover_empty_finishes;
  int cover_slab_waits;
  int cover_reserve_conversions;
  int cover_inside_beat;
  int cover_resets;
  int cover_long_lists [SLOTS];
  int cover_slab_blocks [SLOTS];
  int cover_list_blocks [SLOTS];
  int cover_reset_slabs [SLOTS];

  // CYCLE
  int    cycle = 0;
  bit    previous_finish_request;
  bit    previous_two_free;
  bit    previous_reserve_free;
  bit    in_reset;
  bit    have_head;
  beat_t head_beat;

  task automatic clear_model();
    for (int slot = 0; slot < SLOTS; slot++) begin
      block_active[slot] = 1'b0;
      block_plan[slot].delete();
      block_slab_bound[slot] = 1'b0;
      ref_list[slot].delete();
      ref_is_slab[slot] = 1'b0;
    end
    for (int slab = 0; slab < SLABS; slab++)
      slab_free[slab] = 1'b1;
    slab_bound_blocks = 0;
    contribution_slot = -1;
    held = 1'b0;
    held_convert = 1'b0;
    held_ops.delete();
    scatter_ops.delete();
    completions.delete();
    drain_fifo.delete();
    drain_state = DRAIN_IDLE;
    have_head = 1'b0;
  endtask

  task automatic release_block(input int slot);
    if (block_slab_bound[slot])
      slab_bound_blocks--;
    block_active[slot] = 1'b0;
    block_slab_bound[slot] = 1'b0;
  endtask

  function automatic string op_text(input op_t op);
    return $sformatf("row %h start %0d lanes %b values %h", op.row, op.start, op.lanes, op.values);
  endfunction

  task automatic accept_op();
    op_t op;
    op_t expected;
    int  slot;
    int  slab;
    int  element;
    op.row = op_row;
    op.start = op_start;
    op.lanes = op_lanes;
    op.values = op_values;
    if (scatter_ops.size() != 0) begin
      expected = scatter_ops.pop_front();
      slot = scatter_slot;
    end else if (held && held_ops.size() != 0 && !held_convert) begin
      expected = held_ops.pop_front();
      slot = int'(held_beat.slot);
      held_issued++;
    end else begin
      fail($sformatf("op with none due: %s", op_text(op)));
      return;
    end
    check(op.row == expected.row && op.start == expected.start && op.lanes == expected.lanes,
          $sformatf("op for slot %0d: %s, expected %s", slot, op_text(op), op_text(expected)));
    for (int lane = 0; lane < LANES; lane++)
      if (expected.lanes[lane])
        check(op.values[lane] == expected.values[lane],
              $sformatf("op for slot %0d: %s, expected %s", slot, op_text(op), op_text(expected)));
    slab = int'(op.row[ROW_BITS-1 -: SLAB_BITS]);
    if (slab_free[slab]) begin
      fail($sformatf("op into free slab %0d", slab));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (op.lanes[lane]) begin
        element = int'({op.row[3:0], op.start}) + lane;
        if (element < ELEMENTS) begin
          slab_hash[slab][element] = mix(slab_hash[slab][element], op.values[lane]);
          slab_adds[slab][element]++;
        end
      end
    end
  endtask

  task automatic take_slab();
    int slab;
    int slot;
    slab = int'(free_slab);
    check(any_free && slab_free[slab], $sformatf("slab %0d taken while not free", slab));
    slab_free[slab] = 1'b0;
    for (int element = 0; element < ELEMENTS; element++) begin
      slab_hash[slab][element] = 0;
      slab_adds[slab][element] = 0;
    end
    check(!(held && held_issued != 0 && held_ops.size() != 0),
          $sformatf("slab taken between the entries of one beat of slot %0d", held_beat.slot));
    if (previous_finish_request) begin
      slot = drain_slot;
      check(drain_state == DRAIN_FINISH && !drain_taken && !ref_is_slab[slot],
            $sformatf("finishing take for slot %0d not due", slot));
      scatter_list(slot, SLAB_BITS'(slab));
      scatter_beat = 1'b0;
      ref_slab[slot] = SLAB_BITS'(slab);
      drain_taken = 1'b1;
      if (ref_list[slot].size() == 0)
        cover_empty_finishes++;
      else
        cover_list_finishes++;
    end else begin
      if (!held || !held_convert) begin
        fail($sformatf("conversion of slot %0d not due (%0d listed, %0d arriving, T %0d)", held_beat.slot,
                       ref_list[held_beat.slot].size(), beat_entries(held_beat), ref_threshold[held_beat.slot]));
        return;
      end
      slot = int'(held_beat.slot);
      check(previous_two_free || previous_reserve_free,
            $sformatf("slot %0d converted with fewer than two slabs free and the reserve not in the drain", slot));
      if (!previous_two_free)
        cover_reserve_conversions++;
      scatter_list(slot, SLAB_BITS'(slab));
      scatter_beat = 1'b1;
      ref_is_slab[slot] = 1'b1;
      ref_slab[slot] = SLAB_BITS'(slab);
      held_convert = 1'b0;
      beat_ops(held_beat, SLAB_BITS'(slab));
      if (held_beat.dense)
        cover_dense_conversions++;
      else
        cover_threshold_conversions++;
    end
    table_slab[slot] = 1'b1;
  endtask

  task automatic pop_beat();
    int slot;
    int entries;
    if (held)
      check(!held_convert && held_ops.size() == 0 && !(scatter_beat && scatter_ops.size() != 0),
            $sformatf("beat of slot %0d left before it was summed", held_beat.slot));
    held = 1'b1;
    held_beat = head_beat;
    held_issued = 0;
    held_ops.delete();
    have_head = 1'b0;
    slot = int'(head_beat.slot);
    entries = beat_entries(head_beat);
    if (head_beat.open) begin
      ref_tag[slot] = head_beat.tag;
      ref_threshold[slot] = head_beat.threshold > 32 ? 32 : int'(head_beat.threshold);
      ref_list[slot].delete();
      ref_is_slab[slot] = 1'b0;
      table_slab[slot] = 1'b0;
      for (int element = 0; element < ELEMENTS; element++) begin
        ref_hash[slot][element] = 0;
        ref_adds[slot][element] = 0;
      end
    end
    if (head_beat.dense) begin
      for (int element = 0; element < 4; element++)
        reference_add(slot, 4 * head_beat.index + element, head_beat.data[16 * element +: 16]);
    end else begin
      for (int entry = 0; entry < entries; entry++)
        reference_add(slot, int'(head_beat.data[32 * entry + 16 +: 7]), head_beat.data[32 * entry +: 16]);
    end
    held_convert = !ref_is_slab[slot] && (head_beat.dense || ref_list[slot].size() + entries > ref_threshold[slot]);
    if (!held_convert && ref_is_slab[slot]) begin
      beat_ops(head_beat, ref_slab[slot]);
    end else if (!held_convert) begin
      for (int entry = 0; entry < entries; entry++)
        ref_list[slot].push_back(head_beat.data[32 * entry +: 23]);
      if (ref_list[slot].size() > 16)
        cover_long_lists[slot]++;
    end
    if (head_beat.final_beat)
      completions.push_back(slot);
  endtask

  task automatic complete_block();
    int slot;
    if (completions.size() == 0) begin
      fail($sformatf("completion of slot %0d with no final beat", complete_slot));
      return;
    end
    slot = completions.pop_front();
    check(int'(complete_slot) == slot, $sformatf("completion of slot %0d, expected slot %0d", complete_slot, slot));
    if (held && int'(held_beat.slot) == slot && held_beat.final_beat)
      check(!held_convert && held_ops.size() == 0 && !(scatter_beat && scatter_ops.size() != 0),
            $sformatf("slot %0d completed before its final beat was summed", slot));
    drain_fifo.push_back(slot);

    // Some blocks stop counting against the open slabs at completion, one step past the
    // contract, so that a conversion can wait while the drain still holds their slabs
    if (block_slab_bound[slot] && chance(30)) begin
      block_slab_bound[slot] = 1'b0;
      slab_bound_blocks--;
    end
  endtask

  task automatic flush_block(input int slot);
    int slab;
    slab = int'(ref_slab[slot]);
    for (int element = 0; element < ELEMENTS; element++)
      check(slab_hash[slab][element] == ref_hash[slot][element] && slab_adds[slab][element] == ref_adds[slot][element],
            $sformatf("slab %0d of slot %0d element %0d holds %0d adds, expected %0d", slab, slot, element,
                      slab_adds[slab][element], ref_adds[slot][element]));
    slab_free[slab] = 1'b1;
    if (ref_is_slab[slot])
      cover_slab_blocks[slot]++;
    else
      cover_list_blocks[slot]++;
    release_block(slot);
  endtask

  // The drain looks a block up, finishes a list, and holds the slab for a while before it frees it.
  task automatic step_drain();
    case (drain_state)
      DRAIN_IDLE:
        if (drain_fifo.size() != 0) begin
          drain_slot = drain_fifo.pop_front();
          drain_wait = below(3);
          drain_state = DRAIN_LOOK;
        end
      DRAIN_LOOK:
        if (drain_wait > 0) begin
          drain_wait--;
        end else begin
          check(lookup_tag == ref_tag[drain_slot] && lookup_is_slab == ref_is_slab[drain_slot] &&
                (!ref_is_slab[drain_slot] || lookup_slab == ref_slab[drain_slot]),
                $sformatf("lookup of slot %0d: tag %h slab %b %0d, expected tag %h slab %b %0d", drain_slot,
                          lookup_tag, lookup_is_slab, lookup_slab, ref_tag[drain_slot], ref_is_slab[drain_slot],
                          ref_slab[drain_slot]));
          drain_taken = 1'b0;
          drain_wait = below(8);
          drain_state = ref_is_slab[drain_slot] ? DRAIN_FLUSH : DRAIN_FINISH;
        end
      DRAIN_FINISH:
        if (drain_wait > 0)
          drain_wait--;
      DRAIN_FLUSH:
        if (drain_wait > 0) begin
          drain_wait--;
        end else begin
          flush_block(drain_slot);
          drain_state = DRAIN_IDLE;
        end
    endcase
  endtask

  task automatic observe();
    if (!rst_n) begin
      if (!in_reset) begin
        cover_resets++;
        for (int slot = 0; slot < SLOTS; slot++)
          if (table_slab[slot] && !(held && int'(held_beat.slot) == slot))
            cover_reset_slabs[slot]++;
        clear_model();
      end
      in_reset = 1'b1;
      return;
    end
    if (in_reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lookup_slot = SLOT_BITS'(slot);
        #(PERIOD / 1000);
        check(!lookup_is_slab, $sformatf("slot %0d reads as a slab after reset", slot));
        table_slab[slot] = 1'b0;
      end
      in_reset = 1'b0;
    end

    if (complete_valid)
      complete_block();
    if (slab_take)
      take_slab();
    if (op_valid && op_ready)
      accept_op();
    if (finish_done) begin
      check(drain_state == DRAIN_FINISH && drain_taken && scatter_ops.size() == 0,
            $sformatf("finish of slot %0d done early", drain_slot));
      drain_wait = below(24);
      drain_state = DRAIN_FLUSH;
    end
    if (head_valid && head_pop)
      pop_beat();
    if (slab_wait) begin
      cover_slab_waits++;
      check(held && held_convert && !two_free && !(any_free && drain_converted),
            "slab wait with no conversion due, two slabs free, or one free and the reserve in the drain");
    end
    if (finish_request && held && held_issued != 0 && held_ops.size() != 0)
      cover_inside_beat++;
    step_drain();
  endtask

  // NEXT INPUTS
  task automatic drive(input bit reset);
    int free_count;
    int first_free;
    previous_finish_request = finish_request;
    previous_two_free = two_free;
    previous_reserve_free = any_free && drain_converted;
    rst_n = !reset;
    op_ready = chance(80);
    if (in_reset) begin
      head_valid = 1'b0;
      finish_request = 1'b0;
      free_slab = '0;
      two_free = 1'b1;
      any_free = 1'b1;
      drain_converted = 1'b0;
      return;
    end

    if (!have_head && chance(85))
      next_beat(have_head, head_beat);
    head_valid = have_head;
    head_data = next_random();
    head_tag = 14'(next_random());
    if (have_head) begin
      head_data = head_beat.data;
      head_slot = head_beat.slot;
      head_dense = head_beat.dense;
      head_first = head_beat.first;
      head_count = head_beat.count;
      head_open = head_beat.open;
      head_final = head_beat.final_beat;
      head_threshold = head_beat.threshold;
      head_tag = head_beat.tag;
    end

    free_count = 0;
    first_free = 0;
    for (int slab = SLABS - 1; slab >= 0; slab--) begin
      if (slab_free[slab]) begin
        free_count++;
        first_free = slab;
      end
    end
    free_slab = SLAB_BITS'(first_free);
    two_free = free_count >= 2;
    any_free = free_count >= 1;

    // The drain holds the slab of a list block that it finished until it flushes the block
    drain_converted = drain_state == DRAIN_FLUSH && drain_taken;

    finish_request = drain_state == DRAIN_FINISH && drain_wait == 0;
    finish_slot = SLOT_BITS'(drain_slot);
    lookup_slot = drain_state == DRAIN_IDLE ? SLOT_BITS'(below(SLOTS)) : SLOT_BITS'(drain_slot);
  endtask

  // RUN
  int reset_cycle;
  int reset_length;
  bit all_covered;

  initial begin
    void'($value$plusargs("seed=%d", random_state));
    random_state = random_state * 64'h2545_F491_4F6C_DD1D + 64'd1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      ref_tag[slot] = '0;
      table_slab[slot] = 1'b0;
    end
    clear_model();
    head_valid = 1'b0;
    op_ready = 1'b0;
    finish_request = 1'b0;
    finish_slot = '0;
    lookup_slot = '0;
    rst_n = 1'b0;
    in_reset = 1'b1;
    generating = 1'b1;
    repeat (4) @(posedge clk);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      reset_cycle = segment == SEGMENTS - 1 ? SEGMENT_CYCLES : SEGMENT_CYCLES / 2 + below(SEGMENT_CYCLES / 2 - 8);
      reset_length = 1 + below(6);
      for (int step = 0; step < SEGMENT_CYCLES; step++) begin
        #(PERIOD / 10);
        drive(step >= reset_cycle && step < reset_cycle + reset_length);
        @(negedge clk);
        observe();
        @(posedge clk);
        cycle++;
      end
    end

    // Open blocks run to their end and drain
    generating = 1'b0;
    for (int step = 0; step < END_TIMEOUT; step++) begin
      #(PERIOD / 10);
      drive(1'b0);
      @(negedge clk);
      observe();
      @(posedge clk);
      cycle++;
      if (!have_head && contribution_slot < 0 && slab_bound_blocks == 0 && drain_state == DRAIN_IDLE) begin
        all_covered = 1'b1;
        for (int slot = 0; slot < SLOTS; slot++)
          all_covered &= !block_active[slot];
        if (all_covered)
          break;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++)
      check(!block_active[slot], $sformatf("block of slot %0d never drained", slot));

    // COVERAGE
    $display("resets %0d, conversions %0d by threshold and %0d dense, finishes %0d of lists and %0d empty",
             cover_resets, cover_threshold_conversions, cover_dense_conversions, cover_list_finishes,
             cover_empty_finishes);
    $display("slab wait cycles %0d, finish requests inside a beat %0d, conversions on the drain's reserve %0d",
             cover_slab_waits, cover_inside_beat, cover_reserve_conversions);
    check(cover_threshold_conversions != 0 && cover_dense_conversions != 0 && cover_list_finishes != 0 &&
          cover_empty_finishes != 0 && cover_slab_waits != 0 && cover_inside_beat != 0 &&
          cover_reserve_conversions != 0 && cover_resets == SEGMENTS - 1,
          "coverage of conversions, finishes, waits or resets");
    for (int slot = 0; slot < SLOTS; slot++)
      check(cover_long_lists[slot] != 0 && cover_slab_blocks[slot] != 0 && cover_list_blocks[slot] != 0 &&
            cover_reset_slabs[slot] != 0,
            $sformatf("coverage of slot %0d: lists past 16 %0d, slab blocks %0d, list blocks %0d, slab at reset %0d",
                      slot, cover_long_lists[slot], cover_slab_blocks[slot], cover_list_blocks[slot],
                      cover_reset_slabs[slot]));
    $finish;
  end

  final
    $display("%0d passed, %0d failed", passed, failed);

endmodule
