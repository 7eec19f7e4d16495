// Free slots of one slice, offering the lowest free slot from registered state.
module frontend_free_slots
  import reduce_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 deciding,        // a lookup of this slice is in the compare stage
  input  logic                 allocate,        // takes free_slot
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  output logic [SLOT_BITS-1:0] free_slot,
  output logic                 free_available
);

  logic [SLOTS-1:0]     free_map;
  logic [SLOTS-1:0]     lowest_onehot;
  logic [SLOTS-1:0]     rest;
  logic [SLOTS-1:0]     second_onehot;
  logic [SLOT_BITS-1:0] lowest_index;
  logic [SLOT_BITS-1:0] second_index;
  logic [SLOT_BITS-1:0] lowest;
  logic [SLOT_BITS-1:0] second;
  logic                 lowest_valid;
  logic                 second_valid;
  logic                 allocated;
  logic [SLOT_BITS-1:0] allocated_slot;
  logic                 use_second;
  logic                 map_clk;

  // MAP
  // The gate opens on deciding, because allocate settles late behind the directory's hit logic.
  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (!rst_n || release_valid || deciding),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n)
      free_map <= '1;
    else
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (release_valid && release_slot == SLOT_BITS'(slot))
          free_map[slot] <= 1'b1;
        else if (allocate && free_slot == SLOT_BITS'(slot))
          free_map[slot] <= 1'b0;
      end
  end

  // LOWEST TWO FREE SLOTS
  assign lowest_onehot = free_map & (~free_map + SLOTS'(1));
  assign rest = free_map & ~lowest_onehot;
  assign second_onehot = rest & (~rest + SLOTS'(1));

  always_comb begin
    lowest_index = '0;
    second_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lowest_onehot[slot])
        lowest_index = lowest_index | SLOT_BITS'(slot);
      if (second_onehot[slot])
        second_index = second_index | SLOT_BITS'(slot);
    end
  end

  always_ff @(posedge clk) begin
    lowest <= lowest_index;
    second <= second_index;
    lowest_valid <= free_map != '0;
    second_valid <= rest != '0;
  end

  // OFFER
  // The registered pair lags the map by one cycle, so a slot taken in the
  // previous cycle can still be the lowest. The second lowest is offered then.
  always_ff @(posedge clk) begin
    if (!rst_n)
      allocated <= 1'b0;
    else
      allocated <= allocate;
    allocated_slot <= free_slot;
  end

  assign use_second = allocated && allocated_slot == lowest;
  assign free_slot = use_second ? second : lowest;
  assign free_available = use_second ? second_valid : lowest_valid;

endmodule
