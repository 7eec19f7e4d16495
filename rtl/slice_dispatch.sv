// Beat dispatch of a slice: slot table, list append and list-to-slab conversion.
module slice_dispatch
  import reduce_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int SLAB_BITS = $clog2(SLABS),
  localparam int ROW_BITS = $clog2(SLABS * ELEMENTS / 8)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  output logic                   head_pop,
  input  logic [63:0]            head_data,
  input  logic [13:0]            head_tag,
  input  logic [SLOT_BITS-1:0]   head_slot,
  input  logic                   head_dense,
  input  logic                   head_first,
  input  logic [1:0]             head_count,
  input  logic                   head_open,
  input  logic                   head_final,
  input  logic [5:0]             head_threshold,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic [ROW_BITS-1:0]    op_row,
  output logic [2:0]             op_start,
  output logic [LANES-1:0]       op_lanes,
  output logic [LANES-1:0][15:0] op_values,

  output logic                   slab_take,
  input  logic [SLAB_BITS-1:0]   free_slab,
  input  logic                   two_free,
  input  logic                   any_free,

  output logic                   complete_valid,
  output logic [SLOT_BITS-1:0]   complete_slot,

  input  logic                   finish_request,
  input  logic [SLOT_BITS-1:0]   finish_slot,
  output logic                   finish_done,
  input  logic                   drain_converted,

  input  logic [SLOT_BITS-1:0]   lookup_slot,
  output logic [13:0]            lookup_tag,
  output logic                   lookup_is_slab,
  output logic [SLAB_BITS-1:0]   lookup_slab,

  output logic                   slab_wait
);

  localparam int LIST_BANKS = 2;
  localparam int LIST_ENTRIES = 32;                        // per slot
  localparam int COUNT_BITS = $clog2(LIST_ENTRIES + 1);
  localparam int INDEX_BITS = $clog2(LIST_ENTRIES);
  localparam int ENTRY_BITS = 23;                          // element index and BF16 value
  localparam int WINDOW = LANES < 4 ? LANES : 4;           // elements per stream-add
  localparam int WINDOWS = (4 + WINDOW - 1) / WINDOW;      // stream-adds per dense beat
  localparam int PART_BITS = WINDOWS > 2 ? 2 : 1;
  localparam int BEAT_BITS = $clog2(DENSE_BEATS);
  localparam int ELEMENT_BITS = $clog2(ELEMENTS);

  typedef enum logic [1:0] {
    BEAT,
    TAKE,
    SCATTER,
    FILL
  } dispatch_state_t;

  // HELD BEAT
  logic                          held_clk;
  logic                          held_valid;
  logic [63:0]                   held_data;
  logic [13:0]                   held_tag;
  logic [SLOT_BITS-1:0]          held_slot;
  logic                          held_dense;
  logic                          held_first;
  logic [1:0]                    held_count;
  logic                          held_open;
  logic                          held_final;
  logic [5:0]                    held_threshold;

  // SLOT TABLE
  logic [13:0]                   slot_tag [SLOTS];
  logic                          slot_is_slab [SLOTS];
  logic [SLAB_BITS-1:0]          slot_slab [SLOTS];
  logic [COUNT_BITS-1:0]         slot_count [SLOTS];
  logic [COUNT_BITS-1:0]         slot_room [SLOTS];      // entries left before the threshold

  // SEQUENCER
  dispatch_state_t               state;
  dispatch_state_t               next_state;
  logic [PART_BITS-1:0]          part;                   // window or entry within the held beat
  logic [BEAT_BITS-1:0]          beat_index;
  logic [SLOT_BITS-1:0]          convert_slot;
  logic [COUNT_BITS-1:0]         convert_count;
  logic                          convert_finish;
  logic [SLAB_BITS-1:0]          convert_slab;
  logic [INDEX_BITS-1:0]         convert_index;
  logic                          fill_bank;
  logic [SLOT_BITS-1:0]          cache_slot;             // last half-filled list row
  logic [ENTRY_BITS-1:0]         cache_entry;

  // LIST MEMORY
  logic [LIST_BANKS-1:0]         list_enable;
  logic [LIST_BANKS-1:0]         list_write;
  logic [LIST_BANKS-1:0][7:0]    list_address;
  logic [LIST_BANKS-1:0][63:0]   list_write_data;
  logic [LIST_BANKS-1:0][63:0]   list_read_data;
  logic                          main_bank;
  logic                          main_enable;
  logic                          main_write;
  logic [7:0]                    main_address;
  logic [63:0]                   main_data;
  logic                          spill_write;            // second row of a pair append, other bank
  logic [7:0]                    spill_address;
  logic [63:0]                   spill_data;

  // DECODE
  logic                          serve_ready;
  logic [COUNT_BITS-1:0]         finish_count;
  logic                          current_is_slab;
  logic [SLAB_BITS-1:0]          current_slab;
  logic [COUNT_BITS-1:0]         current_count;
  logic [COUNT_BITS-1:0]         current_room;
  logic [5:0]                    threshold;
  logic [1:0]                    entries;
  logic [INDEX_BITS-1:0]         list_index;
  logic [INDEX_BITS-3:0]         spill_row;              // row of the pair after list_index
  logic [BEAT_BITS-1:0]          dense_index;
  logic [ELEMENT_BITS-1:0]      window_start;
  logic [ENTRY_BITS-1:0]         held_entry;
  logic [ENTRY_BITS-1:0]         scatter_entry;
  logic                          cache_hit;
  logic                          consume;
  logic                          start_take;
  logic                          part_advance;
  logic                          append;
  logic                          open_write;
  logic                          cache_load;
  logic [ENTRY_BITS-1:0]         cache_load_entry;

  function automatic logic [31:0] list_half(input logic [ENTRY_BITS-1:0] entry);
    return {{(32 - ENTRY_BITS){1'b0}}, entry};
  endfunction

  // HELD BEAT
  assign head_pop = head_valid && (!held_valid || consume);

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (!held_valid || consume)
      held_valid <= head_valid;
  end

  // The gate opens on head_valid, because head_pop waits for consume, which settles late.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (head_pop) begin
      held_data <= head_data;
      held_tag <= head_tag;
      held_slot <= head_slot;
      held_dense <= head_dense;
      held_first <= head_first;
      held_count <= head_count;
      held_final <= head_final;
      held_threshold <= head_threshold;
    end
  end

  // The open flag is dropped once the slot has been set up, because a beat that converts is seen again
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_open <= 1'b0;
    else if (head_pop)
      held_open <= head_open;
    else if (open_write)
      held_open <= 1'b0;
  end

  // SLOT STATE OF THE HELD BEAT
  assign serve_ready = state == BEAT && part == '0 && finish_request;
  assign finish_count = slot_count[finish_slot];
  assign threshold = held_threshold > 6'(LIST_ENTRIES) ? 6'(LIST_ENTRIES) : held_threshold;
  assign current_is_slab = !held_open && slot_is_slab[held_slot];
  assign current_slab = slot_slab[held_slot];
  assign current_count = held_open ? '0 : slot_count[held_slot];
  assign current_room = held_open ? COUNT_BITS'(threshold) : slot_room[held_slot];
  assign entries = held_count[1] ? 2'd2 : {1'b0, held_count[0]};
  assign list_index = current_count[INDEX_BITS-1:0];
  assign spill_row = list_index[INDEX_BITS-1:2] + (INDEX_BITS-2)'(list_index[1]);
  assign dense_index = held_first ? '0 : beat_index;
  assign window_start = {dense_index, 2'b00} + ELEMENT_BITS'(int'(part) * WINDOW);
  assign held_entry = held_data[32 * part[0] +: ENTRY_BITS];
  assign scatter_entry = list_read_data[convert_index[1]][32 * convert_index[0] +: ENTRY_BITS];
  assign cache_hit = cache_slot == held_slot;

  // DISPATCH DECISION
  always_comb begin
    next_state = state;
    consume = 1'b0;
    start_take = 1'b0;
    part_advance = 1'b0;
    append = 1'b0;
    slab_wait = 1'b0;
    slab_take = 1'b0;
    finish_done = 1'b0;
    cache_load = 1'b0;
    cache_load_entry = held_entry;
    op_valid = 1'b0;
    op_row = '0;
    op_start = '0;
    op_lanes = '0;
    op_values = '0;
    main_bank = 1'b0;
    main_enable = 1'b0;
    main_write = 1'b0;
    main_address = '0;
    main_data = '0;
    spill_write = 1'b0;
    spill_address = '0;
    spill_data = '0;

    case (state)
      BEAT:
        if (serve_ready) begin
          if (any_free) begin
            start_take = 1'b1;
            next_state = TAKE;
          end
        end else if (held_valid) begin
          if (!current_is_slab && (held_dense || COUNT_BITS'(entries) > current_room)) begin
            // Block converts before the beat is summed. One slab stays free for the drain's
            // conversions unless the drain's current block already holds it.
            if (two_free || (any_free && drain_converted)) begin
              start_take = 1'b1;
              next_state = TAKE;
            end else begin
              slab_wait = 1'b1;
            end
          end else if (current_is_slab && held_dense) begin
            op_valid = 1'b1;
            op_row = {current_slab, window_start[ELEMENT_BITS-1:3]};
            op_start = window_start[2:0];
            for (int element = 0; element < 4; element++)
              if (part == PART_BITS'(element / WINDOW)) begin
                op_lanes[element % WINDOW] = 1'b1;
                op_values[element % WINDOW] = held_data[16 * element +: 16];
              end
            if (op_ready) begin
              part_advance = 1'b1;
              consume = part == PART_BITS'(WINDOWS - 1);
            end
          end else if (current_is_slab) begin
            if (entries == '0) begin
              consume = 1'b1;
            end else begin
              op_valid = 1'b1;
              op_row = {current_slab, held_entry[22:19]};
              op_start = held_entry[18:16];
              op_lanes[0] = 1'b1;
              op_values[0] = held_entry[15:0];
              if (op_ready) begin
                part_advance = 1'b1;
                consume = part[0] == entries[1];
              end
            end
          end else if (entries != '0 && list_index[0] && !cache_hit) begin
            // Fetch the half-filled row before appending to it
            main_bank = list_index[1];
            main_enable = 1'b1;
            main_address = {held_slot, list_index[INDEX_BITS-1:2]};
            next_state = FILL;
          end else begin
            consume = 1'b1;
            append = entries != '0;
            main_bank = list_index[1];
            main_enable = append;
            main_write = 1'b1;
            main_address = {held_slot, list_index[INDEX_BITS-1:2]};
            if (!list_index[0]) begin
              main_data = {entries[1] ? list_half(held_data[32 +: ENTRY_BITS]) : 32'h0,
                           list_half(held_data[0 +: ENTRY_BITS])};
              cache_load = entries == 2'd1;
              cache_load_entry = held_data[0 +: ENTRY_BITS];
            end else begin
              main_data = {list_half(held_data[0 +: ENTRY_BITS]), list_half(cache_entry)};
              spill_write = entries[1];
              spill_address = {held_slot, spill_row};
              spill_data = {32'h0, list_half(held_data[32 +: ENTRY_BITS])};
              cache_load = entries[1];
              cache_load_entry = held_data[32 +: ENTRY_BITS];
            end
          end
        end

      TAKE: begin
        slab_take = 1'b1;
        if (convert_count == '0) begin
          finish_done = convert_finish;
          next_state = BEAT;
        end else begin
          main_enable = 1'b1;
          main_address = {convert_slot, 3'd0};
          next_state = SCATTER;
        end
      end

      SCATTER: begin
        op_valid = 1'b1;
        op_row = {convert_slab, scatter_entry[22:19]};
        op_start = scatter_entry[18:16];
        op_lanes[0] = 1'b1;
        op_values[0] = scatter_entry[15:0];
        // Each bank holds its read word until both entries are sent, so the next pair is read
        // from the other bank as the first entry of a pair leaves
        main_bank = !convert_index[1];
        if (op_ready && !convert_index[0] && COUNT_BITS'(convert_index) + COUNT_BITS'(2) < convert_count) begin
          main_enable = 1'b1;
          main_address = {convert_slot, convert_index[INDEX_BITS-1:2] + 3'(convert_index[1])};
        end
        if (op_ready && COUNT_BITS'(convert_index) + 1'b1 == convert_count) begin
          finish_done = convert_finish;
          next_state = BEAT;
        end
      end

      FILL: begin
        cache_load = 1'b1;
        cache_load_entry = list_read_data[fill_bank][ENTRY_BITS-1:0];
        next_state = BEAT;
      end
    endcase
  end

  assign open_write = held_open && (consume || (start_take && !serve_ready));

  // LIST BANK SELECT
  // The spill row of a pair append always lies in the bank after the main row.
  always_comb begin
    for (int bank = 0; bank < LIST_BANKS; bank++) begin
      if (main_bank == 1'(bank)) begin
        list_enable[bank] = main_enable;
        list_write[bank] = main_write;
        list_address[bank] = main_address;
        list_write_data[bank] = main_data;
      end else begin
        list_enable[bank] = spill_write;
        list_write[bank] = spill_write;
        list_address[bank] = spill_address;
        list_write_data[bank] = spill_data;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BEAT;
      part <= '0;
      beat_index <= '0;
      cache_slot <= '0;
    end else begin
      state <= next_state;
      if (consume)
        part <= '0;
      else if (part_advance)
        part <= part + 1'b1;
      if (consume && held_dense)
        beat_index <= dense_index + 1'b1;
      if (cache_load)
        cache_slot <= held_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      convert_slot <= serve_ready ? finish_slot : held_slot;
      convert_count <= serve_ready ? finish_count : current_count;
      convert_finish <= serve_ready;
    end
    if (state == TAKE)
      convert_slab <= free_slab;
    if (state == TAKE)
      convert_index <= '0;
    else if (state == SCATTER && op_ready)
      convert_index <= convert_index + 1'b1;
    if (state == BEAT)
      fill_bank <= list_index[1];
    if (cache_load)
      cache_entry <= cache_load_entry;
  end

  // SLOT TABLE
  // A slot's gate opens while a beat of the slot is held or the slot converts. open_write and
  // append settle late, after the slot table read and op_ready, so they stay inside as write
  // conditions.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                  slot_clk;
    logic                  held_here;
    logic                  take_here;
    logic [13:0]           tag;
    logic                  is_slab;
    logic [SLAB_BITS-1:0]  slab;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] room;

    assign held_here = held_slot == SLOT_BITS'(slot);
    assign take_here = state == TAKE && convert_slot == SLOT_BITS'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (held_valid && held_here) || take_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        is_slab <= 1'b0;
        count <= '0;
        room <= '0;
      end else begin
        if ((open_write || append) && held_here) begin
          count <= current_count + (append ? COUNT_BITS'(entries) : '0);
          room <= current_room - (append ? COUNT_BITS'(entries) : '0);
        end
        if (open_write && held_here)
          is_slab <= 1'b0;
        if (take_here)
          is_slab <= 1'b1;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (open_write && held_here)
        tag <= held_tag;
      if (take_here)
        slab <= free_slab;
    end

    assign slot_tag[slot] = tag;
    assign slot_is_slab[slot] = is_slab;
    assign slot_slab[slot] = slab;
    assign slot_count[slot] = count;
    assign slot_room[slot] = room;
  end

  assign lookup_tag = slot_tag[lookup_slot];
  assign lookup_is_slab = slot_is_slab[lookup_slot];
  assign lookup_slab = slot_slab[lookup_slot];

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n)
      complete_valid <= 1'b0;
    else
      complete_valid <= consume && held_final;
  end

  always_ff @(posedge clk)
    complete_slot <= held_slot;

  // LIST MEMORIES
  for (genvar bank = 0; bank < LIST_BANKS; bank++) begin : g_list
    sram_256x64 u_list (
      .clk        (clk),
      .enable     (list_enable[bank]),
      .write      (list_write[bank]),
      .address    (list_address[bank]),
      .write_data (list_write_data[bank]),
      .read_data  (list_read_data[bank])
    );
  end

endmodule
