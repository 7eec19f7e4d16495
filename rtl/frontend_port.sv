// Ingress port with its beat queue and the directory lookups of the contributions it holds.
module frontend_port
  import reduce_pkg::*;
#(
  localparam int POINTER_BITS = $clog2(PORT_QUEUE_BEATS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_done,
  input  logic        ready_enable,    // copy of the partition reset flop

  // PINS
  input  logic        ingress_valid,
  input  logic [63:0] ingress_data,
  input  logic [23:0] ingress_header,
  output logic        ingress_ready,

  // LOOKUP
  output logic        lookup_request,  // the entry at lookup_pointer waits for a lookup
  output logic [13:0] lookup_tag,
  output logic [3:0]  lookup_expected,
  input  logic        lookup_issue,
  input  logic        result_valid,
  input  logic        result_success,
  input  logic [4:0]  result_slot,
  input  logic [5:0]  result_threshold,

  // HEAD BEAT
  output logic        head_go,         // head beat may cross, its slot is known
  output logic [63:0] head_data,
  output logic [13:0] head_tag,
  output logic [1:0]  head_slice,
  output logic [4:0]  head_slot,
  output logic [5:0]  head_threshold,  // T of the block, valid with head_first
  output logic        head_dense,
  output logic        head_first,
  output logic        head_last,
  output logic [1:0]  head_count,
  input  logic        pop
);

  logic                    offered;
  logic                    ready_seen;
  logic [63:0]             beat_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]             beat_header;      // bit 23 is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    beat_first;
  logic [1:0]              beat_slice;
  logic                    taken;
  logic                    keep;
  logic                    discarding;
  logic                    ready;
  logic                    ready_next;
  logic [POINTER_BITS:0]   occupancy;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [63:0]             queue_data [PORT_QUEUE_BEATS];
  logic [13:0]             queue_tag [PORT_QUEUE_BEATS];
  logic [1:0]              queue_count [PORT_QUEUE_BEATS];
  logic [PORT_QUEUE_BEATS-1:0] queue_dense;
  logic [PORT_QUEUE_BEATS-1:0] queue_first;
  logic [PORT_QUEUE_BEATS-1:0] queue_last;

  logic [POINTER_BITS-1:0] next_pointer;
  logic                    head_present;
  logic                    stay_present;
  logic                    stay_first;
  logic [1:0]              stay_slice;
  logic                    move_present;
  logic                    move_first;
  logic [1:0]              move_slice;

  logic [POINTER_BITS:0]   push_pointer;
  logic [POINTER_BITS:0]   lookup_pointer;
  logic [POINTER_BITS:0]   pop_pointer;
  logic                    in_flight;
  logic                    pushed;
  logic                    pending_if_found;
  logic                    pending_if_not;
  logic                    found;
  logic                    head_leaves;
  logic                    known_if_found;
  logic                    known_if_left;
  logic                    known_if_both;
  logic                    slot_known;
  logic [4:0]              current_slot;
  logic [13:0]             contribution_tag [PORT_QUEUE_BEATS];
  logic [3:0]              contribution_expected [PORT_QUEUE_BEATS];
  logic [4:0]              contribution_slot [PORT_QUEUE_BEATS];
  logic [5:0]              contribution_threshold [PORT_QUEUE_BEATS];
  logic [POINTER_BITS-1:0] found_entry;
  logic                    slot_clk;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    offered <= ingress_valid;
    ready_seen <= ingress_ready;
    beat_data <= ingress_data;
    beat_header <= ingress_header;
  end

  assign taken = offered & ready_seen;
  assign beat_first = beat_header[HDR_FIRST];
  assign beat_slice = beat_header[HDR_TAG_LSB+1:HDR_TAG_LSB];

  // DISCARD AFTER RESET
  assign keep = taken & (beat_first | !discarding);

  always_ff @(posedge clk) begin
    if (!rst_n)
      discarding <= 1'b1;
    else if (taken && beat_first)
      discarding <= 1'b0;
  end

  // READY
  // A beat taken now is written two edges later, so ready assumes one is taken
  // whenever it is high. The pop term comes last because it arrives late.
  assign occupancy = count + (POINTER_BITS + 1)'(keep) + (POINTER_BITS + 1)'(ingress_ready);
  assign ready_next = sweep_done
                      & (occupancy < (POINTER_BITS + 1)'(PORT_QUEUE_BEATS)
                         | (pop & occupancy <= (POINTER_BITS + 1)'(PORT_QUEUE_BEATS)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  assign ingress_ready = ready & ready_enable;

  // QUEUE STORAGE
  // Each entry has its own clock gate, opened only for the beat written into
  // it, in place of a write-enable mux on every bit.
  for (genvar entry = 0; entry < PORT_QUEUE_BEATS; entry++) begin : g_entry
    logic        beat_clk;
    logic        contribution_clk;
    logic        lower_clk;
    logic        opening;
    logic [63:0] data;
    logic [13:0] tag;
    logic        dense;
    logic        first;
    logic        last;
    logic [1:0]  entries;
    logic [13:6] opening_upper;
    logic [5:0]  opening_lower;   // tag bits, then T once found
    logic [3:0]  opening_expected;

    assign opening = keep && beat_first && push_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry);

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (keep && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= beat_data;
      tag <= beat_header[HDR_TAG_MSB:HDR_TAG_LSB];
      dense <= beat_header[HDR_DENSE];
      first <= beat_first;
      last <= beat_header[HDR_LAST];
      entries <= beat_header[HDR_COUNT_MSB:HDR_COUNT_LSB];
    end

    clock_gate u_contribution_gate (
      .clk         (clk),
      .enable      (opening),
      .test_enable (scan_en),
      .gated_clk   (contribution_clk)
    );

    always_ff @(posedge contribution_clk) begin
      opening_upper <= beat_header[HDR_TAG_MSB:HDR_TAG_LSB+6];
      opening_expected <= beat_header[HDR_EXPECTED_MSB:HDR_EXPECTED_LSB];
    end

    // The found lookup writes the block's T over the lower tag bits, which are
    // not read again. An entry is never pushed and found in the same cycle.
    clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (opening || (found && found_entry == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge lower_clk)
      opening_lower <= opening ? beat_header[HDR_TAG_LSB+5:HDR_TAG_LSB] : result_threshold;

    assign queue_data[entry] = data;
    assign queue_tag[entry] = tag;
    assign queue_dense[entry] = dense;
    assign queue_first[entry] = first;
    assign queue_last[entry] = last;
    assign queue_count[entry] = entries;
    assign contribution_tag[entry] = {opening_upper, opening_lower};
    assign contribution_expected[entry] = opening_expected;
    assign contribution_threshold[entry] = opening_lower;
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (keep)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(keep) - (POINTER_BITS + 1)'(pop);
    end
  end

  // CONTRIBUTIONS
  // One entry per first beat in the queue. Entries from pop_pointer up to
  // lookup_pointer have their slot, the rest wait for a lookup.
  assign pushed = keep && beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      lookup_pointer <= '0;
      pop_pointer <= '0;
      in_flight <= 1'b0;
    end else begin
      if (pushed)
        push_pointer <= push_pointer + 1'b1;
      if (found)
        lookup_pointer <= lookup_pointer + 1'b1;
      if (head_leaves)
        pop_pointer <= pop_pointer + 1'b1;
      if (lookup_issue)
        in_flight <= 1'b1;
      else if (result_valid)
        in_flight <= 1'b0;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk)
    contribution_slot[lookup_pointer[POINTER_BITS-1:0]] <= result_slot;

  always_ff @(posedge clk) begin
    if (head_leaves)
      current_slot <= contribution_slot[pop_pointer[POINTER_BITS-1:0]];
  end

  assign found_entry = lookup_pointer[POINTER_BITS-1:0];
  assign lookup_tag = contribution_tag[lookup_pointer[POINTER_BITS-1:0]];
  assign lookup_expected = contribution_expected[lookup_pointer[POINTER_BITS-1:0]];

  // LOOKUP REQUEST AND SLOT KNOWN
  // Both are registered, with the pointer compares done ahead of the late
  // lookup result and pop.
  assign found = result_valid && result_success;
  assign head_leaves = pop && head_first;
  assign pending_if_found = lookup_pointer + 1'b1 != push_pointer + (POINTER_BITS + 1)'(pushed);
  assign pending_if_not = lookup_pointer != push_pointer + (POINTER_BITS + 1)'(pushed);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_request <= 1'b0;
    else
      lookup_request <= !lookup_issue && (result_valid || !in_flight)
                        && (found ? pending_if_found : pending_if_not);
  end

  assign known_if_found = lookup_pointer + 1'b1 != pop_pointer;
  assign known_if_left = lookup_pointer != pop_pointer + 1'b1;
  assign known_if_both = lookup_pointer != pop_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_known <= 1'b0;
    else if (found && !head_leaves)
      slot_known <= known_if_found;
    else if (head_leaves && !found)
      slot_known <= known_if_left;
    else
      slot_known <= known_if_both;
  end

  // HEAD FLAGS
  // Registered copies of the head beat's flags keep the queue read out of
  // the crossbar arbitration. The next head is the written beat when the
  // queue runs empty.
  assign next_pointer = read_pointer + 1'b1;
  assign stay_present = count != '0 || keep;
  assign stay_first = count != '0 ? queue_first[read_pointer] : beat_first;
  assign stay_slice = count != '0 ? queue_tag[read_pointer][1:0] : beat_slice;
  assign move_present = count > (POINTER_BITS + 1)'(1) || keep;
  assign move_first = count > (POINTER_BITS + 1)'(1) ? queue_first[next_pointer] : beat_first;
  assign move_slice = count > (POINTER_BITS + 1)'(1) ? queue_tag[next_pointer][1:0] : beat_slice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_present <= 1'b0;
    else
      head_present <= pop ? move_present : stay_present;
    head_first <= pop ? move_first : stay_first;
    head_slice <= pop ? move_slice : stay_slice;
  end

  // HEAD
  assign head_data = queue_data[read_pointer];
  assign head_tag = queue_tag[read_pointer];
  assign head_dense = queue_dense[read_pointer];
  assign head_last = queue_last[read_pointer];
  assign head_count = queue_count[read_pointer];
  assign head_slot = head_first ? contribution_slot[pop_pointer[POINTER_BITS-1:0]] : current_slot;
  assign head_threshold = contribution_threshold[pop_pointer[POINTER_BITS-1:0]];
  assign head_go = head_present && (!head_first || slot_known);

endmodule
