// Seven-cycle accumulate loop over the slab register files of a slice.
module slice_accumulate
  import reduce_pkg::*;
#(
  localparam int BANKS = 4,                               // slab register files
  localparam int POSITIONS = 2 * BANKS,                   // 32-bit words in one row of all banks
  localparam int ROWS = SLABS * ELEMENTS / POSITIONS,
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int SLAB_BITS = $clog2(SLABS),
  localparam int GROUP_BITS = ROW_BITS - SLAB_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // A window never crosses a beat, so one row address serves every bank it touches
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [ROW_BITS-1:0]    op_row,
  input  logic [2:0]             op_start,                // position of lane 0
  input  logic [LANES-1:0]       op_lanes,
  input  logic [LANES-1:0][15:0] op_values,

  input  logic                   drain_request,
  input  logic                   drain_pair,
  input  logic [ROW_BITS-1:0]    drain_row,
  output logic                   drain_grant,
  output logic [127:0]           drain_word,              // valid in the cycle after the grant

  input  logic [SLAB_BITS-1:0]   flush_slab,
  output logic                   flush_busy,

  input  logic                   clear,
  input  logic [SLAB_BITS-1:0]   clear_slab
);

  localparam int STAGES = 5;                              // A1 to A5

  // P STAGE
  logic                          p_valid;
  logic [ROW_BITS-1:0]           p_row;
  logic [2:0]                    p_start;
  logic [LANES-1:0]              p_lanes;
  logic [LANES-1:0][15:0]        p_values;
  logic [POSITIONS-1:0]          p_positions;
  logic [STAGES:1]               p_hazard;
  logic [BANKS-1:0]              p_row_valid;
  logic                          p_advance;

  // A0 STAGE
  logic                          a0_valid;
  logic [ROW_BITS-1:0]           a0_row;
  logic [2:0]                    a0_start;
  logic [LANES-1:0]              a0_lanes;
  logic [LANES-1:0][15:0]        a0_values;
  logic [POSITIONS-1:0]          a0_positions;
  logic [STAGES:1]               a0_hazard;               // overlap with A1 to A5
  logic [BANKS-1:0]              a0_row_valid;            // as sampled with the read address
  logic [BANKS-1:0]              a0_banks;
  logic                          a0_issue;
  logic [POSITIONS-1:0]          forward_match;
  logic [LANES-1:0][POSITIONS-1:0] a0_select;
  logic [LANES-1:0][31:0]        a0_forward;
  logic                          a0_clk;

  // A1 TO A5
  logic [STAGES:1]               stage_valid;
  logic [STAGES:1][ROW_BITS-1:0] stage_row;
  logic [STAGES:1][2:0]          stage_start;
  logic [STAGES:1][LANES-1:0]    stage_lanes;
  logic [STAGES:1][POSITIONS-1:0] stage_positions;
  logic [STAGES:1][BANKS-1:0]    stage_row_valid;         // kept current for the write mask
  logic [LANES-1:0][POSITIONS-1:0] a1_select;
  logic [LANES-1:0][31:0]        a1_forward;
  logic [LANES-1:0][15:0]        a1_values;
  logic [POSITIONS-1:0][31:0]    read_word;
  logic [LANES-1:0][31:0]        operand;

  // ADDER LANES
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              lane_clk;
  logic [LANES-1:0][31:0]        addend;
  logic [LANES-1:0][15:0]        addend_value;
  logic [LANES-1:0][31:0]        lane_sum;

  // WRITE REGISTER (A6)
  logic                          write_valid;
  logic [ROW_BITS-1:0]           write_row;
  logic [POSITIONS-1:0]          write_mask;
  logic [POSITIONS-1:0][31:0]    write_word;
  logic [BANKS-1:0]              write_banks;
  logic [BANKS-1:0]              a5_banks;
  logic [BANKS-1:0]              a5_row_valid;
  logic [POSITIONS-1:0]          next_mask;
  logic [POSITIONS-1:0][31:0]    next_word;

  // SLAB MEMORY
  logic [BANKS-1:0]              row_valid [ROWS];
  logic [BANKS-1:0]              drain_bank;
  logic [BANKS-1:0][63:0]        read_data;
  logic                          drain_pair_sampled;
  logic [1:0]                    drain_row_valid;

  function automatic logic [POSITIONS-1:0] lane_positions(input logic [2:0] start, input logic [LANES-1:0] lanes);
    lane_positions = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int position = lane; position < POSITIONS; position++)
        if (lanes[lane] && start == 3'(position - lane))
          lane_positions[position] = 1'b1;
  endfunction

  function automatic logic overlaps(input logic [ROW_BITS-1:0] row_a, input logic [POSITIONS-1:0] positions_a,
                                    input logic [ROW_BITS-1:0] row_b, input logic [POSITIONS-1:0] positions_b);
    return row_a == row_b && (positions_a & positions_b) != '0;
  endfunction

  function automatic logic [BANKS-1:0] banks_of(input logic [POSITIONS-1:0] positions);
    for (int bank = 0; bank < BANKS; bank++)
      banks_of[bank] = positions[2 * bank] | positions[2 * bank + 1];
  endfunction

  function automatic logic [SLAB_BITS-1:0] slab_of(input logic [ROW_BITS-1:0] row);
    return SLAB_BITS'(row >> GROUP_BITS);
  endfunction

  // Banks whose row the write register sets valid at the next edge
  function automatic logic [BANKS-1:0] written(input logic [ROW_BITS-1:0] row, input logic [ROW_BITS-1:0] target,
                                               input logic [BANKS-1:0] banks);
    return row == target ? banks : '0;
  endfunction

  assign write_banks = write_valid ? banks_of(write_mask) : '0;

  // P STAGE
  assign p_advance = p_valid && (!a0_valid || a0_issue);
  assign op_ready = !p_valid || p_advance;
  assign p_positions = lane_positions(p_start, p_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n)
      p_valid <= 1'b0;
    else if (op_ready)
      p_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    if (op_ready) begin
      p_row <= op_row;
      p_start <= op_start;
      p_lanes <= op_lanes;
      p_values <= op_values;
    end
  end

  // Hazards against the stages the op will meet in its first A0 cycle
  always_comb begin
    p_hazard[1] = a0_valid && overlaps(p_row, p_positions, a0_row, a0_positions);
    for (int stage = 2; stage <= STAGES; stage++)
      p_hazard[stage] = stage_valid[stage-1]
                     && overlaps(p_row, p_positions, stage_row[stage-1], stage_positions[stage-1]);
  end

  assign p_row_valid = row_valid[p_row] | written(p_row, write_row, write_banks);

  // A0 ISSUE
  assign a0_issue = a0_valid && a0_hazard == '0;
  assign a0_banks = banks_of(a0_positions);

  always_ff @(posedge clk) begin
    if (!rst_n)
      a0_valid <= 1'b0;
    else if (p_advance)
      a0_valid <= 1'b1;
    else if (a0_issue)
      a0_valid <= 1'b0;
  end

  // A stalled op sees its hazards move one stage down each cycle, with a bubble behind it
  always_ff @(posedge clk) begin
    if (p_advance) begin
      a0_hazard <= p_hazard;
      a0_row_valid <= p_row_valid;
    end else begin
      a0_hazard <= {a0_hazard[STAGES-1:1], 1'b0};
      a0_row_valid <= a0_row_valid | written(a0_row, write_row, write_banks);
    end
  end

  clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (p_advance),
    .test_enable (scan_en),
    .gated_clk   (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    a0_row <= p_row;
    a0_start <= p_start;
    a0_lanes <= p_lanes;
    a0_values <= p_values;
    a0_positions <= p_positions;
  end

  // A read sampled on the edge of a write to its row returns the old word, so such words are taken
  // from the write register instead. A whole-row write matches both halves and forwards zero for the
  // half it does not carry.
  always_comb begin
    for (int position = 0; position < POSITIONS; position++)
      forward_match[position] = write_valid && write_row == a0_row && write_mask[position];
    a0_select = '0;
    a0_forward = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int position = lane; position < POSITIONS; position++)
        if (a0_lanes[lane] && a0_start == 3'(position - lane)) begin
          if (forward_match[position])
            a0_forward[lane] = write_word[position];
          else
            a0_select[lane][position] = a0_row_valid[position / 2];
        end
  end

  // A1 TO A5
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], a0_issue};
  end

  always_ff @(posedge clk) begin
    stage_row[1] <= a0_row;
    stage_start[1] <= a0_start;
    stage_lanes[1] <= a0_lanes;
    stage_positions[1] <= a0_positions;
    stage_row_valid[1] <= a0_row_valid | written(a0_row, write_row, write_banks);
    a1_select <= a0_select;
    a1_forward <= a0_forward;
    a1_values <= a0_values;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_row[stage] <= stage_row[stage-1];
      stage_start[stage] <= stage_start[stage-1];
      stage_lanes[stage] <= stage_lanes[stage-1];
      stage_positions[stage] <= stage_positions[stage-1];
      stage_row_valid[stage] <= stage_row_valid[stage-1] | written(stage_row[stage-1], write_row, write_banks);
    end
  end

  // A1 ROTATE AND SELECT
  always_comb begin
    for (int position = 0; position < POSITIONS; position++)
      read_word[position] = read_data[position / 2][32 * (position % 2) +: 32];
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = a1_forward[lane];
      for (int position = lane; position < POSITIONS; position++)
        if (a1_select[lane][position])
          operand[lane] = operand[lane] | read_word[position];
    end
  end

  // ADDER LANES
  always_comb begin
    lane_busy = '0;
    for (int stage = 1; stage <= STAGES; stage++)
      if (stage_valid[stage])
        lane_busy = lane_busy | stage_lanes[stage];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_busy[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      addend[lane] <= operand[lane];
      addend_value[lane] <= a1_values[lane];
    end

    fp32_add u_add (
      .clk (lane_clk[lane]),
      .a   (addend[lane]),
      .b   ({addend_value[lane], 16'h0000}),
      .sum (lane_sum[lane])
    );
  end

  // WRITE MASK AND DATA
  // The write in A6 sets its row valid only on the edge that loads this one, so it counts as valid
  // here. Without it a half write right behind a whole-row write would take the whole row again.
  assign a5_banks = banks_of(stage_positions[STAGES]);
  assign a5_row_valid = stage_row_valid[STAGES] | written(stage_row[STAGES], write_row, write_banks);

  always_comb begin
    next_word = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      next_mask[position] = stage_positions[STAGES][position]
                         || (a5_banks[position / 2] && !a5_row_valid[position / 2]);
      for (int lane = 0; lane <= position && lane < LANES; lane++)
        if (stage_lanes[STAGES][lane] && stage_start[STAGES] == 3'(position - lane))
          next_word[position] = lane_sum[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage_valid[STAGES];
  end

  always_ff @(posedge clk) begin
    write_row <= stage_row[STAGES];
    write_mask <= next_mask;
    write_word <= next_word;
  end

  // ROW VALID BITS
  for (genvar slab = 0; slab < SLABS; slab++) begin : g_slab_rows
    logic             slab_clk;
    logic             write_here;
    logic             clear_here;
    logic [BANKS-1:0] valid [1 << GROUP_BITS];

    assign write_here = write_banks != '0 && slab_of(write_row) == SLAB_BITS'(slab);
    assign clear_here = clear && clear_slab == SLAB_BITS'(slab);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || write_here || clear_here),
      .test_enable (scan_en),
      .gated_clk   (slab_clk)
    );

    always_ff @(posedge slab_clk) begin
      if (!rst_n) begin
        for (int group = 0; group < (1 << GROUP_BITS); group++)
          valid[group] <= '0;
      end else begin
        if (write_here)
          valid[GROUP_BITS'(write_row)] <= valid[GROUP_BITS'(write_row)] | write_banks;
        if (clear_here)
          for (int group = 0; group < (1 << GROUP_BITS); group++)
            valid[group] <= '0;
      end
    end

    for (genvar group = 0; group < (1 << GROUP_BITS); group++) begin : g_group
      assign row_valid[{SLAB_BITS'(slab), GROUP_BITS'(group)}] = valid[group];
    end
  end

  // DRAIN READ PORT
  assign drain_grant = drain_request && !(a0_valid && (a0_banks[2 * drain_pair] || a0_banks[2 * drain_pair + 1]));

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      drain_bank[bank] = drain_grant && drain_pair == 1'(bank / 2);
  end

  always_ff @(posedge clk) begin
    drain_pair_sampled <= drain_pair;
    drain_row_valid <= drain_pair ? row_valid[drain_row][3:2] : row_valid[drain_row][1:0];
  end

  assign drain_word[63:0] = drain_row_valid[0] ? read_data[{drain_pair_sampled, 1'b0}] : '0;
  assign drain_word[127:64] = drain_row_valid[1] ? read_data[{drain_pair_sampled, 1'b1}] : '0;

  // SLAB REGISTER FILES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    regfile_128x64 u_slab (
      .clk           (clk),
      .read_enable   (drain_bank[bank] || (a0_valid && a0_banks[bank])),
      .read_address  (drain_bank[bank] ? drain_row : a0_row),
      .read_data     (read_data[bank]),
      .write_enable  (write_banks[bank]),
      .write_address (write_row),
      .write_data    ({write_word[2 * bank + 1], write_word[2 * bank]}),
      .write_mask    ({{32{write_mask[2 * bank + 1]}}, {32{write_mask[2 * bank]}}})
    );
  end

  // IN-FLIGHT CHECK
  always_comb begin
    flush_busy = (p_valid && slab_of(p_row) == flush_slab)
              || (a0_valid && slab_of(a0_row) == flush_slab)
              || (write_valid && slab_of(write_row) == flush_slab);
    for (int stage = 1; stage <= STAGES; stage++)
      if (stage_valid[stage] && slab_of(stage_row[stage]) == flush_slab)
        flush_busy = 1'b1;
  end

endmodule
