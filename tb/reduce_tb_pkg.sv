package reduce_tb_pkg;

  import reduce_model::*;

  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SLOTS = 32;
  localparam int SLAB_BLOCKS = 7;
  localparam int THRESHOLD_RESET = 16;
  localparam int LIST_LIMIT = 32;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_CAPACITY = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h10;
  localparam logic [7:0] REG_SET_WAITS = 8'h11;
  localparam logic [7:0] REG_SLOT_WAITS = 8'h12;
  localparam logic [7:0] REG_CONTRIBUTIONS = 8'h13;
  localparam logic [7:0] REG_SLAB_WAITS = 8'h20;
  localparam logic [7:0] REG_CONVERSIONS = 8'h21;
  localparam logic [7:0] REG_BLOCKS_DONE = 8'h22;
  localparam logic [7:0] REG_RESULTS = 8'h60;
  localparam logic [7:0] REG_SPARSE_RESULTS = 8'h61;
  localparam logic [7:0] REG_EGRESS_STALLS = 8'h62;

  function automatic logic [7:0] slice_register(input logic [7:0] base, input int slice);
    return base + 8'(16 * slice);
  endfunction

  function automatic bit register_mapped(input logic [7:0] address);
    if ((address == REG_CAPACITY) || (address == REG_SCRATCH)) begin
      return 1'b1;
    end
    if ((address >= REG_THRESHOLD) && (address <= REG_CONTRIBUTIONS)) begin
      return 1'b1;
    end
    if ((address >= 8'h20) && (address < 8'h60) && (address[3:0] <= 4'h2)) begin
      return 1'b1;
    end
    return (address >= REG_RESULTS) && (address <= REG_EGRESS_STALLS);
  endfunction

  // VALUES
  // Small multiples of a power of two, so that any order of up to a few
  // thousand additions stays exact in FP32 and only the final BF16 rounding
  // loses bits.
  function automatic bf16_t exact_value();
    int unsigned mantissa;
    int          scale;
    int          top;
    bf16_t       value;

    mantissa = 1 + ($urandom % 255);
    scale = -6 + int'($urandom % 10);
    top = 7;
    while (!mantissa[top]) begin
      top--;
    end
    value[15] = 1'($urandom);
    value[14:7] = 8'(127 + scale + top);
    value[6:0] = 7'(mantissa << (7 - top));
    return value;
  endfunction

  function automatic bf16_t sparse_exact_value(input int zero_percent);
    if (int'($urandom % 100) < zero_percent) begin
      return 16'h0000;
    end
    return exact_value();
  endfunction

  // Any BF16 pattern, weighted toward the edges of the format
  function automatic bf16_t edge_value();
    bf16_t value;

    value = 16'($urandom);
    case ($urandom % 16)
      0: value[14:7] = 8'hFF;
      1: value[14:7] = 8'h00;
      2: value[14:7] = 8'hFE;
      3: value[14:7] = 8'h01;
      4: value = {value[15], 15'd0};
      5: value[14:7] = 8'(120 + $urandom % 16);
      default: value[14:7] = 8'(110 + $urandom % 40);
    endcase
    return value;
  endfunction

  // CONTRIBUTIONS
  class contribution;
    int     port;
    beat_t  beats[$];
    int     gap_before;   // idle cycles ahead of the first beat
    int     gaps[$];      // idle cycles ahead of each later beat, when given
    int     gap_percent;
    longint first_taken;  // core cycle at which the first beat moved
    longint last_taken;

    function new(input int port_number);
      port = port_number;
      gap_before = 0;
      gap_percent = 0;
      first_taken = -1;
      last_taken = -1;
    endfunction

    function int gap_ahead(input int beat);
      if (beat == 0) begin
        return gap_before;
      end
      if (beat < gaps.size()) begin
        return gaps[beat];
      end
      if ((gap_percent > 0) && (int'($urandom % 100) < gap_percent)) begin
        return 1 + int'($urandom % 3);
      end
      return 0;
    endfunction

    function bit is_dense();
      return header_dense(beats[0].header);
    endfunction

    function int entries();
      int total;

      total = 0;
      foreach (beats[k]) begin
        if (!header_dense(beats[k].header)) begin
          total += int'(header_count(beats[k].header));
        end
      end
      return total;
    endfunction
  endclass

  function automatic contribution dense_contribution(input int port, input logic [13:0] tag,
                                                     input logic [3:0] expected,
                                                     input bf16_t values[ELEMENTS]);
    contribution part;
    beat_t       beat;

    part = new(port);
    for (int k = 0; k < DENSE_BEATS; k++) begin
      beat.header = make_header(tag, 1'b1, k == 0, k == DENSE_BEATS - 1, expected, 2'd0);
      beat.data = {values[4 * k + 3], values[4 * k + 2], values[4 * k + 1], values[4 * k]};
      part.beats.push_back(beat);
    end
    return part;
  endfunction

  // Entries go two to a beat. With single_percent above zero some beats carry
  // one entry, and the unused half of such a beat is filled with noise.
  function automatic contribution sparse_contribution(input int port, input logic [13:0] tag,
                                                      input logic [3:0] expected,
                                                      input int indices[$], input bf16_t values[$],
                                                      input int single_percent = 0);
    contribution part;
    beat_t       beat;
    int          next;
    int          count;

    part = new(port);
    if (indices.size() == 0) begin
      beat.header = make_header(tag, 1'b0, 1'b1, 1'b1, expected, 2'd0);
      beat.data = (single_percent > 0) ? {$urandom, $urandom} : 64'd0;
      part.beats.push_back(beat);
      return part;
    end

    next = 0;
    while (next < indices.size()) begin
      count = ((indices.size() - next == 1) || (int'($urandom % 100) < single_percent)) ? 1 : 2;
      beat.data = (single_percent > 0) ? {$urandom, $urandom} : 64'd0;
      for (int i = 0; i < count; i++) begin
        beat.data[32 * i +: 32] = {9'd0, 7'(indices[next + i]), values[next + i]};
      end
      next += count;
      beat.header = make_header(tag, 1'b0, part.beats.size() == 0, next == indices.size(),
                                expected, 2'(count));
      part.beats.push_back(beat);
    end
    return part;
  endfunction

  // PLANS
  // A plan is what the switch sends for one block. It stays open from its
  // release until its result has left egress, which is how the capacity
  // contract counts.
  class block_plan;
    logic [13:0] tag;
    int          expected;
    bit          slab;
    bit          finished;
    longint      finished_cycle;
    contribution parts[$];

    function new(input logic [13:0] block_tag, input int contributions);
      tag = block_tag;
      expected = contributions;
      finished = 1'b0;
      finished_cycle = -1;
      slab = 1'b1;
    endfunction

    function int slice();
      return int'(tag[1:0]);
    endfunction

    function int set();
      return int'(tag[7:0]);
    endfunction

    function int entries();
      int total;

      total = 0;
      foreach (parts[i]) begin
        total += parts[i].entries();
      end
      return total;
    endfunction

    function bit any_dense();
      foreach (parts[i]) begin
        if (parts[i].is_dense()) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // SCOREBOARD RECORDS
  class block_record;
    logic [13:0] tag;
    int          expected;
    int          looked_up;
    int          completed;
    int          threshold;     // T at the block's first lookup
    longint      opened_cycle;  // core cycle of the first beat taken
    contribution parts[$];

    function new(input logic [13:0] block_tag, input int contributions);
      tag = block_tag;
      expected = contributions;
      looked_up = 0;
      completed = 0;
      threshold = THRESHOLD_RESET;
      opened_cycle = 0;
    endfunction
  endclass

  class expected_result;
    beat_t beats[$];
    bit    must_convert;  // became a slab before it was complete
  endclass

endpackage
