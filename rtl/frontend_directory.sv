// Block directory with its lookup pipeline, per-slot lookup counts and free slots.
module frontend_directory
  import reduce_pkg::*;
#(
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int SET_BITS = $clog2(DIRECTORY_SETS),
  localparam int WAY_BITS = 17
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  output logic                              sweep_done,

  // LOOKUP REQUESTS
  input  logic [PORTS-1:0]                  request,
  input  logic [PORTS-1:0][13:0]            request_tag,
  input  logic [PORTS-1:0][3:0]             request_expected,
  input  logic [5:0]                        threshold,
  output logic [PORTS-1:0]                  issue,

  // RESULTS
  output logic [PORTS-1:0]                  result_valid,
  output logic                              result_success,
  output logic [4:0]                        result_slot,
  output logic [5:0]                        result_threshold,

  // SLOTS
  input  logic [SLICES-1:0]                 release_valid,
  input  logic [SLICES-1:0][4:0]            release_slot,
  output logic [SLICES-1:0][SLOTS-1:0][3:0] slot_expected,

  // STATISTICS
  output logic                              set_waiting,
  output logic                              slot_waiting,
  output logic                              contribution_counted
);

  // A way is {tag[13:8], slot, mark}. The mark is the block's T inverted, so
  // it reads zero only for an empty way, since T never exceeds 32.
  localparam int WAY_TAG_MSB = 16;
  localparam int WAY_TAG_LSB = 11;
  localparam int WAY_SLOT_LSB = 6;
  localparam int WAY_MARK_MSB = 5;

  logic                      sweeping;
  logic [SET_BITS-1:0]       sweep_row;

  logic                      issue_open;
  logic                      issue_any;
  logic [PORT_BITS-1:0]      issue_port;
  logic [13:0]               issue_tag;
  logic [3:0]                issue_expected;

  logic [1:0]                sram_enable;
  logic [1:0]                sram_write;
  logic [SET_BITS-1:0]       sram_address;
  logic [2*WAY_BITS-1:0]     sram_write_data;
  logic [2*WAY_BITS-1:0]     sram_read [2];

  logic                      read_valid;
  logic [PORT_BITS-1:0]      read_port;
  logic [13:0]               read_tag;
  logic [3:0]                read_expected;
  logic                      read_behind;        // same set as the lookup two stages ahead
  logic [2*WAY_BITS-1:0]     read_word [2];
  logic [DIRECTORY_WAYS-1:0][WAY_BITS-1:0] read_way;
  logic [DIRECTORY_WAYS-1:0] read_hit;
  logic [DIRECTORY_WAYS-1:0] read_closing;

  logic                      compare_valid;
  logic [PORT_BITS-1:0]      compare_port;
  logic [13:0]               compare_tag;
  logic [3:0]                compare_expected;
  logic [2*WAY_BITS-1:0]     compare_word [2];
  logic [DIRECTORY_WAYS-1:0] compare_hit;
  logic [DIRECTORY_WAYS-1:0] compare_closing;
  logic                      compare_behind;     // same set as the lookup one stage ahead
  logic                      compare_same_tag;   // same tag as the lookup one stage ahead

  logic                      inflight_valid;
  logic [SET_BITS-1:0]       inflight_set;
  logic [1:0]                inflight_way;
  logic                      inflight_open;      // allocate, else close
  logic [4:0]                inflight_slot;
  logic [5:0]                inflight_threshold;
  logic [2*WAY_BITS-1:0]     inflight_word;

  logic [2*WAY_BITS-1:0]     word [2];
  logic [DIRECTORY_WAYS-1:0][WAY_BITS-1:0] way;
  logic [DIRECTORY_WAYS-1:0] bypass;
  logic [DIRECTORY_WAYS-1:0] way_valid;
  logic [DIRECTORY_WAYS-1:0][4:0] way_slot;
  logic [DIRECTORY_WAYS-1:0][5:0] way_threshold;
  logic [DIRECTORY_WAYS-1:0] hit;
  logic [DIRECTORY_WAYS-1:0] way_closing;
  logic [DIRECTORY_WAYS-1:0] free_way;
  logic [DIRECTORY_WAYS-1:0] target_way;
  logic [SLICE_BITS-1:0]     slice;
  logic                      hit_any;
  logic                      closing;
  logic [4:0]                hit_slot;
  logic [5:0]                hit_threshold;
  logic                      set_full;
  logic [4:0]                allocate_slot;
  logic                      slot_available;
  logic                      allocate;
  logic                      close;
  logic                      open_way;
  logic                      wait_for_way;
  logic                      wait_for_slot;
  logic [WAY_BITS-1:0]       new_way;
  logic [1:0]                target_index;
  logic [2*WAY_BITS-1:0]     new_word;
  logic                      count_write;
  logic [4:0]                update_slot;
  logic                      counted;          // previous decision wrote a slot count
  logic [SLICE_BITS-1:0]     counted_slice;
  logic [4:0]                counted_slot;
  logic                      counted_last;

  logic [SLICES-1:0][SLOTS-1:0]      last_lookup; // the next lookup closes the entry
  logic [SLICES-1:0][SLOTS-1:0][3:0] expected;

  logic [SLICES-1:0][4:0]    free_slot;
  logic [SLICES-1:0]         free_available;

  logic [PORTS-1:0]          set_wait_port;
  logic [PORTS-1:0]          slot_wait_port;
  logic [PORTS-1:0]          set_wait_next;
  logic [PORTS-1:0]          slot_wait_next;

  // SWEEP AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == '1)
        sweeping <= 1'b0;
    end
  end

  assign sweep_done = !sweeping;

  // ISSUE
  // The write of the previous decision owns the SRAMs for one cycle, so no
  // lookup is issued while the in-flight entry is valid.
  assign issue_open = !sweeping && !inflight_valid;

  frontend_arbiter #(
    .WIDTH (PORTS)
  ) u_issue_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & {PORTS{issue_open}}),
    .grant   (issue)
  );

  always_comb begin
    issue_port = '0;
    issue_tag = '0;
    issue_expected = '0;
    for (int port = 0; port < PORTS; port++) begin
      issue_port = issue_port | (PORT_BITS'(port) & {PORT_BITS{issue[port]}});
      issue_tag = issue_tag | (request_tag[port] & {14{issue[port]}});
      issue_expected = issue_expected | (request_expected[port] & {4{issue[port]}});
    end
  end

  assign issue_any = issue != '0;

  // DIRECTORY SRAMS
  assign sram_write[0] = sweeping || (inflight_valid && !inflight_way[1]);
  assign sram_write[1] = sweeping || (inflight_valid && inflight_way[1]);
  assign sram_enable = sram_write | {2{issue_any}};
  assign sram_address = sweeping ? sweep_row
                      : inflight_valid ? inflight_set
                      : issue_tag[SET_BITS-1:0];
  assign sram_write_data = sweeping ? '0 : inflight_word;

  sram_256x34 u_sram_a (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read[0])
  );

  sram_256x34 u_sram_b (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read[1])
  );

  // READ STAGE
  // The in-flight entry now holds the decision of the lookup two stages
  // ahead. It is written after this read, so it replaces the half it covers
  // before the data is registered.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_any;
    read_port <= issue_port;
    read_tag <= issue_tag;
    read_expected <= issue_expected;
    read_behind <= compare_valid && compare_tag[SET_BITS-1:0] == issue_tag[SET_BITS-1:0];
  end

  for (genvar half = 0; half < 2; half++) begin : g_read_merge
    assign read_word[half] = (read_behind && inflight_valid && inflight_way[1] == 1'(half))
                             ? inflight_word : sram_read[half];
    assign read_way[2*half] = read_word[half][WAY_BITS-1:0];
    assign read_way[2*half+1] = read_word[half][2*WAY_BITS-1:WAY_BITS];
  end

  always_comb begin
    for (int index = 0; index < DIRECTORY_WAYS; index++) begin
      read_hit[index] = read_way[index][WAY_MARK_MSB:0] != '0
                        && read_way[index][WAY_TAG_MSB:WAY_TAG_LSB] == read_tag[13:8];
      read_closing[index] = last_lookup[read_tag[SLICE_BITS-1:0]]
                                       [read_way[index][WAY_TAG_LSB-1:WAY_SLOT_LSB]];
    end
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
    compare_port <= read_port;
    compare_tag <= read_tag;
    compare_expected <= read_expected;
    compare_word[0] <= read_word[0];
    compare_word[1] <= read_word[1];
    compare_hit <= read_hit;
    compare_closing <= read_closing;
    compare_behind <= compare_valid && compare_tag[SET_BITS-1:0] == read_tag[SET_BITS-1:0];
    compare_same_tag <= compare_valid && compare_tag == read_tag;
  end

  // The decision of the lookup just ahead is in the in-flight entry now and
  // was not seen at the read. It changed one way, which is replaced here.
  // That way hits when the lookup ahead opened it for the same tag.
  for (genvar half = 0; half < 2; half++) begin : g_compare_merge
    assign word[half] = (compare_behind && inflight_valid && inflight_way[1] == 1'(half))
                        ? inflight_word : compare_word[half];
    assign way[2*half] = compare_word[half][WAY_BITS-1:0];
    assign way[2*half+1] = compare_word[half][2*WAY_BITS-1:WAY_BITS];
  end

  assign slice = compare_tag[SLICE_BITS-1:0];

  always_comb begin
    for (int index = 0; index < DIRECTORY_WAYS; index++) begin
      bypass[index] = compare_behind && inflight_valid && inflight_way == 2'(index);
      way_valid[index] = bypass[index] ? inflight_open : way[index][WAY_MARK_MSB:0] != '0;
      hit[index] = bypass[index] ? inflight_open && compare_same_tag : compare_hit[index];
      way_slot[index] = bypass[index] ? inflight_slot : way[index][WAY_TAG_LSB-1:WAY_SLOT_LSB];
      way_threshold[index] = bypass[index] ? inflight_threshold : ~way[index][WAY_MARK_MSB:0];
      way_closing[index] = (counted && counted_slice == slice && counted_slot == way_slot[index])
                           ? counted_last : compare_closing[index];
    end
  end

  always_comb begin
    hit_slot = '0;
    hit_threshold = '0;
    for (int index = 0; index < DIRECTORY_WAYS; index++) begin
      hit_slot = hit_slot | (way_slot[index] & {5{hit[index]}});
      hit_threshold = hit_threshold | (way_threshold[index] & {6{hit[index]}});
    end
  end

  assign hit_any = hit != '0;
  assign closing = (hit & way_closing) != '0;
  assign set_full = way_valid == '1;
  assign free_way = ~way_valid & (way_valid + DIRECTORY_WAYS'(1));
  assign allocate_slot = free_slot[slice];
  assign slot_available = free_available[slice];

  // DECISION
  assign allocate = compare_valid && !hit_any && !set_full && slot_available;
  assign close = compare_valid && hit_any && closing;
  assign open_way = allocate && compare_expected != '0;
  assign wait_for_way = compare_valid && !hit_any && set_full;
  assign wait_for_slot = compare_valid && !hit_any && !set_full && !slot_available;

  assign result_success = hit_any || allocate;
  assign result_slot = hit_any ? hit_slot : allocate_slot;
  assign result_threshold = hit_any ? hit_threshold : threshold;

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      result_valid[port] = compare_valid && compare_port == PORT_BITS'(port);
  end

  // WRITE BACK
  // A block that expects one contribution is closed by the lookup that opens
  // it, so its way is never written.
  assign target_way = hit_any ? hit : free_way;

  always_comb begin
    target_index = '0;
    for (int index = 0; index < DIRECTORY_WAYS; index++)
      target_index = target_index | (2'(index) & {2{target_way[index]}});
  end

  assign new_way = close ? '0 : {compare_tag[13:8], allocate_slot, ~threshold};

  always_comb begin
    new_word = word[target_index[1]];
    if (target_index[0])
      new_word[2*WAY_BITS-1:WAY_BITS] = new_way;
    else
      new_word[WAY_BITS-1:0] = new_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inflight_valid <= 1'b0;
    else
      inflight_valid <= close || open_way;
    inflight_set <= compare_tag[SET_BITS-1:0];
    inflight_way <= target_index;
    inflight_open <= !close;
    inflight_slot <= allocate_slot;
    inflight_threshold <= threshold;
    inflight_word <= new_word;
  end

  // SLOT COUNTS
  // Every slot counts down in place, which keeps a read of the hit slot's
  // count out of the decision path. The last-lookup flags of the ways are
  // read a stage early, so the slot counted by the previous decision is
  // taken from the flags again here.
  assign count_write = allocate || (compare_valid && hit_any && !closing);
  assign update_slot = hit_any ? hit_slot : allocate_slot;
  assign counted_last = last_lookup[counted_slice][counted_slot];

  always_ff @(posedge clk) begin
    if (!rst_n)
      counted <= 1'b0;
    else
      counted <= count_write;
    counted_slice <= slice;
    counted_slot <= update_slot;
  end

  // Each slice's counts have a gate that opens on a lookup of the slice in the
  // compare stage, because count_write settles late behind the closing flags.
  for (genvar target = 0; target < SLICES; target++) begin : g_counts
    logic                  counts_clk;
    logic [SLOTS-1:0][3:0] slice_remaining;     // lookups still to come
    logic [SLOTS-1:0]      slice_last_lookup;
    logic [SLOTS-1:0][3:0] slice_expected;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_valid && slice == SLICE_BITS'(target)),
      .test_enable (scan_en),
      .gated_clk   (counts_clk)
    );

    always_ff @(posedge counts_clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (count_write && update_slot == 5'(slot)) begin
          if (allocate) begin
            slice_remaining[slot] <= compare_expected;
            slice_last_lookup[slot] <= compare_expected == 4'd1;
            slice_expected[slot] <= compare_expected;
          end else begin
            slice_remaining[slot] <= slice_remaining[slot] - 1'b1;
            slice_last_lookup[slot] <= slice_remaining[slot] == 4'd2;
          end
        end
      end
    end

    assign last_lookup[target] = slice_last_lookup;
    assign expected[target] = slice_expected;
  end

  assign slot_expected = expected;

  // FREE SLOTS
  for (genvar index = 0; index < SLICES; index++) begin : g_free_slots
    frontend_free_slots u_free_slots (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .deciding       (compare_valid && slice == SLICE_BITS'(index)),
      .allocate       (allocate && slice == SLICE_BITS'(index)),
      .release_valid  (release_valid[index]),
      .release_slot   (release_slot[index]),
      .free_slot      (free_slot[index]),
      .free_available (free_available[index])
    );
  end

  // STATISTICS
  always_comb begin
    set_wait_next = set_wait_port;
    slot_wait_next = slot_wait_port;
    for (int port = 0; port < PORTS; port++) begin
      if (result_valid[port]) begin
        set_wait_next[port] = wait_for_way;
        slot_wait_next[port] = wait_for_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_wait_port <= '0;
      slot_wait_port <= '0;
      set_waiting <= 1'b0;
      slot_waiting <= 1'b0;
      contribution_counted <= 1'b0;
    end else begin
      set_wait_port <= set_wait_next;
      slot_wait_port <= slot_wait_next;
      set_waiting <= set_wait_next != '0;
      slot_waiting <= slot_wait_next != '0;
      contribution_counted <= compare_valid && result_success;
    end
  end

endmodule
