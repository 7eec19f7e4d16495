`timescale 1ns/1ps

module reduce_tb;

  import reduce_model::*;
  import reduce_tb_pkg::*;

  // RUN CONTROL
  string  test_name;
  int     seed;
  real    core_period;
  real    ring_period;
  real    ring_phase;
  bit     saturate;
  int     errors;
  longint core_cycle;
  real    watchdog_ns;

  // CLOCKS AND RESETS
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // PORTS
  logic        ingress_valid [PORTS];
  logic [63:0] ingress_data [PORTS];
  logic [23:0] ingress_header [PORTS];
  wire         ingress_ready [PORTS];
  wire         egress_valid;
  wire  [63:0] egress_data;
  wire  [23:0] egress_header;
  logic        egress_ready;
  wire         ring_in_valid;
  wire  [7:0]  ring_in_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [8:0]  scan_out;

  reduce_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress0_header (ingress_header[0]),
    .ingress0_ready  (ingress_ready[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress1_header (ingress_header[1]),
    .ingress1_ready  (ingress_ready[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress2_header (ingress_header[2]),
    .ingress2_ready  (ingress_ready[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_data   (ingress_data[3]),
    .ingress3_header (ingress_header[3]),
    .ingress3_ready  (ingress_ready[3]),
    .egress_valid    (egress_valid),
    .egress_data     (egress_data),
    .egress_header   (egress_header),
    .egress_ready    (egress_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FAILURES
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // SCOREBOARD STATE
  // Contributions are summed in the order their first beats were taken at
  // ingress, which is the order of their lookups. A port's contributions reach
  // the slice in exactly this order, and the slice takes one whole contribution
  // at a time. Between ports the interface leaves the order free, so blocks fed
  // from more than one port carry data that sums exactly, and every such block
  // is also summed in reverse order to prove it.
  class result_queue;
    expected_result items[$];
  endclass

  class plan_queue;
    block_plan items[$];
  endclass

  block_record open_blocks [int];
  block_record port_record [PORTS];
  contribution port_taken [PORTS];
  bit          port_discard [PORTS];
  result_queue expected_by_tag [int];
  int          pending_results;
  int          bench_threshold;       // T as written, 0 to 63
  int          threshold_next;        // T of a write still on the ring
  bit          threshold_writing;
  block_record recent_records[$];     // blocks whose lookup may trail their first beat
  bit          core_reset_window;

  // Engine counters as the bench predicts them since the last core reset
  int looked_up;
  int results_seen;
  int sparse_results;
  int egress_stalls;
  int blocks_done [SLICES];
  int conversions_min [SLICES];
  int conversions_max [SLICES];
  bit set_waits_allowed;
  bit slot_waits_allowed;
  bit slab_waits_allowed;
  int cut_results;

  function automatic int limited_threshold(input int value);
    return (value > LIST_LIMIT) ? LIST_LIMIT : value;
  endfunction

  function automatic int effective_threshold();
    return limited_threshold(bench_threshold);
  endfunction

  // A block takes T at its first lookup, a few cycles after its first beat is
  // taken, and the engine applies a write before the frame returns. A block
  // that opens near or during a write may therefore hold either value, so it
  // keeps the larger one and must convert only past both.
  localparam longint LOOKUP_SLACK = 64;

  function automatic void straddle_threshold(input block_record record, input int value);
    if (limited_threshold(value) > record.threshold) begin
      record.threshold = limited_threshold(value);
    end
  endfunction

  function automatic void note_threshold_write(input int value);
    threshold_writing = 1'b1;
    threshold_next = value;
    foreach (recent_records[i]) begin
      if (core_cycle - recent_records[i].opened_cycle <= LOOKUP_SLACK) begin
        straddle_threshold(recent_records[i], value);
      end
    end
  endfunction

  function automatic void sum_parts(input contribution parts[$], input bit reverse,
                                    output bf16_block_t rounded);
    fp32_block_t sum;

    clear_block(sum);
    for (int i = 0; i < parts.size(); i++) begin
      add_contribution(sum, parts[reverse ? parts.size() - 1 - i : i].beats, saturate);
    end
    round_block(sum, rounded);
  endfunction

  function automatic void block_complete(input block_record record);
    expected_result result;
    bf16_block_t    forward;
    bf16_block_t    backward;
    bit             many_ports;
    bit             any_dense;
    int             entries;

    result = new();
    sum_parts(record.parts, 1'b0, forward);
    encode(forward, record.tag, result.beats);

    many_ports = 1'b0;
    any_dense = 1'b0;
    entries = 0;
    foreach (record.parts[i]) begin
      if (record.parts[i].port != record.parts[0].port) begin
        many_ports = 1'b1;
      end
      if (record.parts[i].is_dense()) begin
        any_dense = 1'b1;
      end
      entries += record.parts[i].entries();
    end

    if (many_ports) begin
      sum_parts(record.parts, 1'b1, backward);
      for (int i = 0; i < ELEMENTS; i++) begin
        if (forward[i] !== backward[i]) begin
          fail($sformatf("bench data for tag %0h depends on the order of contributions", record.tag));
          break;
        end
      end
    end

    result.must_convert = any_dense || (entries > record.threshold);
    if (!expected_by_tag.exists(int'(record.tag))) begin
      expected_by_tag[int'(record.tag)] = new();
    end
    expected_by_tag[int'(record.tag)].items.push_back(result);
    pending_results++;
  endfunction

  function automatic void take_beat(input int port, input logic [23:0] header, input logic [63:0] data);
    beat_t       beat;
    block_record record;
    int          tag;
    int          expected;

    beat.header = header;
    beat.data = data;

    if (core_reset_window) begin
      port_discard[port] = 1'b1;
      return;
    end
    if (port_discard[port]) begin
      if (!header_first(header)) begin
        return;
      end
      port_discard[port] = 1'b0;
      port_record[port] = null;
    end

    // LOOKUP
    if (header_first(header)) begin
      if (port_record[port] != null) begin
        fail($sformatf("bench sent a first beat inside a contribution on port %0d", port));
      end
      tag = int'(header_tag(header));
      expected = int'(header_expected(header)) + 1;
      if (!open_blocks.exists(tag)) begin
        record = new(14'(tag), expected);
        open_blocks[tag] = record;
        record.threshold = effective_threshold();
        record.opened_cycle = core_cycle;
        if (threshold_writing) begin
          straddle_threshold(record, threshold_next);
        end
        while ((recent_records.size() > 0) && (core_cycle - recent_records[0].opened_cycle > LOOKUP_SLACK)) begin
          void'(recent_records.pop_front());
        end
        recent_records.push_back(record);
      end
      record = open_blocks[tag];
      record.looked_up++;
      looked_up++;
      if (record.looked_up == record.expected) begin
        open_blocks.delete(tag);
      end
      port_record[port] = record;
      port_taken[port] = new(port);
      record.parts.push_back(port_taken[port]);
    end else if (port_record[port] == null) begin
      fail($sformatf("bench sent a beat outside a contribution on port %0d", port));
      return;
    end

    // CONTRIBUTION END
    port_taken[port].beats.push_back(beat);
    if (header_last(header)) begin
      record = port_record[port];
      record.completed++;
      if (record.completed == record.expected) begin
        block_complete(record);
      end
      port_record[port] = null;
      port_taken[port] = null;
    end
  endfunction

  // PLANS
  block_plan plans_open[$];
  plan_queue plans_by_tag [int];
  int        open_per_slice [SLICES];
  int        open_per_set [SETS];
  int        slabs_per_slice [SLICES];

  function automatic void plan_finished(input logic [13:0] tag);
    block_plan plan;

    if (!plans_by_tag.exists(int'(tag)) || (plans_by_tag[int'(tag)].items.size() == 0)) begin
      return;
    end
    plan = plans_by_tag[int'(tag)].items.pop_front();
    plan.finished = 1'b1;
    plan.finished_cycle = core_cycle;
    open_per_slice[plan.slice()]--;
    open_per_set[plan.set()]--;
    if (plan.slab) begin
      slabs_per_slice[plan.slice()]--;
    end
    foreach (plans_open[i]) begin
      if (plans_open[i] == plan) begin
        plans_open.delete(i);
        break;
      end
    end
  endfunction

  // RESULT CHECK
  function automatic bit same_result(input beat_t beats[$], input expected_result expected);
    if (beats.size() != expected.beats.size()) begin
      return 1'b0;
    end
    foreach (beats[k]) begin
      if ((beats[k].header[23:14] !== expected.beats[k].header[23:14]) ||
          (header_dense(beats[k].header) && (beats[k].data !== expected.beats[k].data))) begin
        return 1'b0;
      end
      if (!header_dense(beats[k].header) &&
          (((header_count(beats[k].header) >= 2'd1) && (beats[k].data[31:0] !== expected.beats[k].data[31:0])) ||
           ((header_count(beats[k].header) == 2'd2) && (beats[k].data[63:32] !== expected.beats[k].data[63:32])))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A wrong result that equals another complete block's is reported as such
  function automatic void name_owner(input beat_t beats[$], input logic [13:0] tag);
    result_queue waiting;

    foreach (expected_by_tag[other]) begin
      waiting = expected_by_tag[other];
      foreach (waiting.items[i]) begin
        if ((other != int'(tag)) && same_result(beats, waiting.items[i])) begin
          fail($sformatf("the result under tag %0h carries the contents of the complete block with tag %0h",
                         tag, other));
          return;
        end
      end
    end
  endfunction

  function automatic void check_result(input beat_t beats[$]);
    expected_result expected;
    logic [13:0]    tag;
    int             slice;
    int             count;
    string          where;

    tag = header_tag(beats[0].header);
    slice = int'(tag[1:0]);
    if (!expected_by_tag.exists(int'(tag)) || (expected_by_tag[int'(tag)].items.size() == 0)) begin
      fail($sformatf("result for tag %0h that no complete block has, %0d beats, first %06h %016h",
                     tag, beats.size(), beats[0].header, beats[0].data));
      return;
    end
    expected = expected_by_tag[int'(tag)].items.pop_front();
    pending_results--;
    if (!same_result(beats, expected)) begin
      name_owner(beats, tag);
    end

    if (beats.size() != expected.beats.size()) begin
      fail($sformatf("tag %0h: %0d result beats, expected %0d (first beat %06h %016h, expected %06h %016h)",
                     tag, beats.size(), expected.beats.size(), beats[0].header, beats[0].data,
                     expected.beats[0].header, expected.beats[0].data));
    end else begin
      for (int k = 0; k < beats.size(); k++) begin
        where = $sformatf("tag %0h beat %0d: got %06h %016h, expected %06h %016h", tag, k,
                          beats[k].header, beats[k].data, expected.beats[k].header,
                          expected.beats[k].data);
        if (beats[k].header !== expected.beats[k].header) begin
          fail({"result header differs, ", where});
          break;
        end
        if (header_dense(beats[k].header)) begin
          if (beats[k].data !== expected.beats[k].data) begin
            fail({"dense result data differs, ", where});
            break;
          end
        end else begin
          count = int'(header_count(beats[k].header));
          if ((count >= 1) && (beats[k].data[31:0] !== expected.beats[k].data[31:0])) begin
            fail({"sparse entry 0 differs, ", where});
            break;
          end
          if ((count == 2) && (beats[k].data[63:32] !== expected.beats[k].data[63:32])) begin
            fail({"sparse entry 1 differs, ", where});
            break;
          end
        end
      end
    end

    results_seen++;
    if (!header_dense(beats[0].header)) begin
      sparse_results++;
    end
    blocks_done[slice]++;
    conversions_min[slice] += expected.must_convert ? 1 : 0;
    conversions_max[slice]++;
    plan_finished(tag);
  endfunction

  // INGRESS DRIVERS
  contribution port_parts [PORTS][$];
  int          port_beat [PORTS];
  int          port_wait [PORTS];
  int          port_gap [PORTS];
  bit          port_gap_known [PORTS];
  bit          port_presenting [PORTS];
  bit          port_withdraw [PORTS];
  longint      accepted_total;
  bit          noise_on_idle;

  always @(posedge core_clk) begin
    contribution head;

    for (int p = 0; p < PORTS; p++) begin
      if (port_withdraw[p]) begin
        port_withdraw[p] = 1'b0;
        port_presenting[p] = 1'b0;
        port_gap_known[p] = 1'b0;
        port_wait[p] = 0;
        ingress_valid[p] <= 1'b0;
        continue;
      end

      if ((ingress_valid[p] === 1'b1) && (ingress_ready[p] === 1'b1)) begin
        take_beat(p, ingress_header[p], ingress_data[p]);
        accepted_total++;
        port_presenting[p] = 1'b0;
        port_gap_known[p] = 1'b0;
        port_wait[p] = 0;
        head = port_parts[p][0];
        if (port_beat[p] == 0) begin
          head.first_taken = core_cycle;
        end
        port_beat[p]++;
        if (port_beat[p] >= head.beats.size()) begin
          head.last_taken = core_cycle;
          void'(port_parts[p].pop_front());
          port_beat[p] = 0;
        end
      end

      if (!port_presenting[p] && (port_parts[p].size() > 0)) begin
        head = port_parts[p][0];
        if (!port_gap_known[p]) begin
          port_gap[p] = head.gap_ahead(port_beat[p]);
          port_gap_known[p] = 1'b1;
        end
        if (port_wait[p] >= port_gap[p]) begin
          port_presenting[p] = 1'b1;
          ingress_valid[p] <= 1'b1;
          ingress_header[p] <= head.beats[port_beat[p]].header;
          ingress_data[p] <= head.beats[port_beat[p]].data;
        end else begin
          port_wait[p]++;
        end
      end

      if (!port_presenting[p]) begin
        ingress_valid[p] <= 1'b0;
        if (noise_on_idle) begin
          ingress_header[p] <= 24'($urandom);
          ingress_data[p] <= {$urandom, $urandom};
        end
      end
    end
  end

  function automatic void push_part(input contribution part);
    port_parts[part.port].push_back(part);
  endfunction

  // A gap of PORT_HOLD cycles ahead of a beat lasts until the test resumes the port
  localparam int PORT_HOLD = 1000000;

  function automatic void resume_port(input int port);
    port_gap[port] = 0;
  endfunction

  function automatic int queued_beats(input int port);
    int total;

    total = -port_beat[port];
    for (int i = 0; i < port_parts[port].size(); i++) begin
      total += port_parts[port][i].beats.size();
    end
    return total;
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < PORTS; p++) begin
      if (port_parts[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // EGRESS MONITOR
  int     egress_ready_percent;
  int     egress_ready_every;    // nonzero: ready in one cycle of this many instead
  bit     egress_stopped;
  bit     egress_checking;
  bit     egress_held;
  beat_t  egress_held_beat;
  bit     result_open;
  beat_t  result_beats[$];

  always @(posedge core_clk) begin
    beat_t beat;

    beat.header = egress_header;
    beat.data = egress_data;

    if (egress_checking && !core_reset_window) begin
      if ((egress_valid !== 1'b0) && (egress_valid !== 1'b1)) begin
        fail($sformatf("egress_valid is %b", egress_valid));
      end
      if (egress_held && ((egress_valid !== 1'b1) || (beat !== egress_held_beat))) begin
        fail($sformatf("egress beat %06h %016h changed to %b %06h %016h before it was taken",
                       egress_held_beat.header, egress_held_beat.data, egress_valid, beat.header,
                       beat.data));
      end

      if ((egress_valid === 1'b1) && (egress_ready === 1'b1)) begin
        if (header_first(beat.header)) begin
          if (result_open) begin
            fail($sformatf("result for tag %0h started inside the result for tag %0h",
                           header_tag(beat.header), header_tag(result_beats[0].header)));
          end
          result_open = 1'b1;
          result_beats = {};
        end
        if (!result_open) begin
          fail($sformatf("egress beat %06h %016h outside a result", beat.header, beat.data));
        end else begin
          if ((result_beats.size() > 0) && (header_tag(beat.header) != header_tag(result_beats[0].header))) begin
            fail($sformatf("egress beat with tag %0h inside the result for tag %0h",
                           header_tag(beat.header), header_tag(result_beats[0].header)));
          end
          result_beats.push_back(beat);
          if (header_last(beat.header)) begin
            result_open = 1'b0;
            check_result(result_beats);
          end
        end
      end

      if ((egress_valid === 1'b1) && (egress_ready !== 1'b1)) begin
        egress_stalls++;
      end
      egress_held = (egress_valid === 1'b1) && (egress_ready !== 1'b1);
      egress_held_beat = beat;
    end else begin
      egress_held = 1'b0;
    end

    if (egress_stopped) begin
      egress_ready <= 1'b0;
    end else if (egress_ready_every > 0) begin
      egress_ready <= (core_cycle % longint'(egress_ready_every)) == 0;
    end else begin
      egress_ready <= (int'($urandom % 100) < egress_ready_percent);
    end
  end

  // RESET OBSERVATION
  int core_reset_edges;
  int core_release_edges;
  int sweep_cycles;
  bit reset_checks_on;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (reset_checks_on && (core_reset_edges >= 5)) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ingress_ready[p] !== 1'b0) begin
            fail($sformatf("ingress%0d_ready is %b at edge %0d of a core reset", p,
                           ingress_ready[p], core_reset_edges));
          end
        end
        if (egress_valid !== 1'b0) begin
          fail($sformatf("egress_valid is %b at edge %0d of a core reset", egress_valid,
                         core_reset_edges));
        end
      end
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      if (reset_checks_on) begin
        for (int p = 0; p < PORTS; p++) begin
          if ((ingress_ready[p] !== 1'b0) && (ingress_ready[p] !== 1'b1)) begin
            fail($sformatf("ingress%0d_ready is %b after reset", p, ingress_ready[p]));
          end
          if ((core_release_edges <= 256) && (ingress_ready[p] !== 1'b0)) begin
            fail($sformatf("ingress%0d_ready rose %0d edges after the core reset ended", p,
                           core_release_edges));
          end
          if ((sweep_cycles < 0) && (ingress_ready[p] === 1'b1)) begin
            sweep_cycles = core_release_edges;
          end
        end
      end
    end
  end

  // RESET SEQUENCES
  // The flush drops what the reset destroyed and resends, as the switch does,
  // every block whose result had not left. A first beat still offered when
  // ready rises opens its block with its own expected field. Such a beat is
  // kept, as one of its block's resent contributions, only when that field is
  // the block's count. Any other is withdrawn and resent in its block's order,
  // behind the contribution that opens the block on its port.
  function automatic block_plan plan_of(input contribution part);
    foreach (plans_open[i]) begin
      foreach (plans_open[i].parts[j]) begin
        if (plans_open[i].parts[j] == part) begin
          return plans_open[i];
        end
      end
    end
    return null;
  endfunction

  function automatic bit opens_with_count(input contribution part);
    block_plan plan;

    plan = plan_of(part);
    return (plan != null) && (int'(header_expected(part.beats[0].header)) + 1 == plan.expected);
  endfunction

  // The driver drops valid at its next edge, so the withdrawal cannot race the
  // beat it would present in the same time step
  function automatic void withdraw_port(input int port);
    port_parts[port] = {};
    port_beat[port] = 0;
    port_withdraw[port] = 1'b1;
  endfunction

  function automatic void core_reset_flush();
    contribution kept[$];
    contribution head;
    bit          is_kept;

    open_blocks.delete();
    expected_by_tag.delete();
    recent_records.delete();
    pending_results = 0;
    if (result_open) begin
      cut_results++;
    end
    result_open = 1'b0;
    looked_up = 0;
    results_seen = 0;
    sparse_results = 0;
    egress_stalls = 0;
    bench_threshold = THRESHOLD_RESET;
    set_waits_allowed = 1'b0;
    slot_waits_allowed = 1'b0;
    slab_waits_allowed = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      blocks_done[s] = 0;
      conversions_min[s] = 0;
      conversions_max[s] = 0;
    end

    // The rest of a contribution cut by the reset is sent and discarded by its port
    for (int p = 0; p < PORTS; p++) begin
      port_record[p] = null;
      port_taken[p] = null;
      port_discard[p] = 1'b1;
      if (port_parts[p].size() > 0) begin
        head = port_parts[p][0];
        if (port_beat[p] > 0) begin
          port_parts[p] = {head};
        end else if (opens_with_count(head)) begin
          kept.push_back(head);
          port_parts[p] = {head};
        end else begin
          withdraw_port(p);
        end
      end
    end

    foreach (plans_open[i]) begin
      foreach (plans_open[i].parts[j]) begin
        is_kept = 1'b0;
        foreach (kept[k]) begin
          if (kept[k] == plans_open[i].parts[j]) begin
            is_kept = 1'b1;
          end
        end
        if (!is_kept) begin
          push_part(plans_open[i].parts[j]);
        end
      end
    end
  endfunction

  bit background_busy;

  // SEQUENCES
  // Timed sequences live in a class so that the simulator compiles each
  // task once instead of expanding it at every call.
  class sequences;

    // The flush runs halfway through the reset, once ready has fallen, so a
    // withdrawn beat leaves the port while the core is still in reset
    task automatic core_reset(input real low_ns);
      core_rst_n = 1'b0;
      core_reset_window = 1'b1;
      #(low_ns / 2.0);
      core_reset_flush();
      #(low_ns / 2.0);
      core_rst_n = 1'b1;
      core_reset_window = 1'b0;
      sweep_cycles = -1;
    endtask

    task automatic ring_reset(input real low_ns);
      ring_rst_n = 1'b0;
      #(low_ns);
      ring_rst_n = 1'b1;
    endtask

    // Tests that share a run start from an empty engine
    task automatic restart_engine();
      core_reset(60.0);
      wait_ready(2000);
    endtask

    task automatic wait_ready(input int limit);
      for (int i = 0; i < limit; i++) begin
        @(posedge core_clk);
        if (ingress_ready[0] === 1'b1) begin
          return;
        end
      end
      fail("ingress0_ready did not rise after the core reset");
    endtask

    // RING ACCESS
    typedef logic [7:0][7:0] frame_t;   // byte i is frame[i]

    localparam int RING_TIMEOUT = 400;

    function automatic void make_frame(input logic [7:0] hop, input bit write,
                                       input logic [7:0] address, input logic [31:0] data,
                                       input logic [7:0] status, output logic [7:0] bytes[$]);
      logic [7:0] command;

      command = {7'd0, write};
      bytes = {hop, command, address, data[7:0], data[15:8], data[23:16], data[31:24], status};
    endfunction

    task automatic send_raw(input logic [7:0] bytes[$], input bit now = 1'b0);
      ring.send_bytes(bytes, now);
    endtask

    task automatic wait_raw(input int timeout_edges, output bit got, output frame_t frame);
      ring.wait_frame(timeout_edges, got, frame);
    endtask

    task automatic ring_frame(input logic [7:0] hop, input bit write, input logic [7:0] address,
                              input logic [31:0] data, input logic [7:0] status, output bit got,
                              output frame_t frame);
      ring.access(hop, write, address, data, status, RING_TIMEOUT, got, frame);
    endtask

    function automatic void check_frame(input frame_t frame, input logic [7:0] hop, input bit write,
                                        input logic [7:0] address, input logic [7:0] status,
                                        input string what);
      if ((frame[0] !== hop - 8'd1) || (frame[1] !== {7'd0, write}) || (frame[2] !== address) ||
          (frame[7] !== status)) begin
        fail($sformatf("ring %s at %02h returned hop %02h command %02h address %02h status %02h, expected %02h %02h %02h %02h",
                       what, address, frame[0], frame[1], frame[2], frame[7], hop - 8'd1,
                       {7'd0, write}, address, status));
      end
    endfunction

    function automatic logic [31:0] frame_data(input frame_t frame);
      return {frame[6], frame[5], frame[4], frame[3]};
    endfunction

    task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
      bit     got;
      frame_t frame;

      ring_frame(8'h00, 1'b0, address, $urandom, 8'h00, got, frame);
      value = 32'hx;
      if (!got) begin
        fail($sformatf("ring read of %02h did not return", address));
        return;
      end
      check_frame(frame, 8'h00, 1'b0, address, 8'h01, "read");
      value = frame_data(frame);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
      bit     got;
      frame_t frame;

      ring_frame(8'h00, 1'b1, address, value, 8'h00, got, frame);
      if (!got) begin
        fail($sformatf("ring write of %02h did not return", address));
        return;
      end
      check_frame(frame, 8'h00, 1'b1, address, 8'h01, "write");
      if (frame_data(frame) !== value) begin
        fail($sformatf("ring write of %02h returned data %08h, sent %08h", address,
                       frame_data(frame), value));
      end
    endtask

    task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;

      ring_read(address, value);
      if (value !== expected) begin
        fail($sformatf("register %s (%02h) reads %08h, expected %08h", what, address, value, expected));
      end
    endtask

    task automatic write_threshold(input int value);
      note_threshold_write(value);
      ring_write(REG_THRESHOLD, 32'(value));
      bench_threshold = value;
      threshold_writing = 1'b0;
    endtask

    // REGISTER CHECK
    task automatic check_registers();
      logic [31:0] value;

      ring_expect(REG_CAPACITY, {8'(reduce_pkg::LANES), 8'(WAYS), 8'(SLAB_BLOCKS), 8'(SLOTS)}, "CAPACITY");
      ring_read(REG_THRESHOLD, value);
      if (value[5:0] !== 6'(bench_threshold)) begin
        fail($sformatf("THRESHOLD reads %08h, expected %0d", value, bench_threshold));
      end
      ring_expect(REG_CONTRIBUTIONS, 32'(looked_up), "CONTRIBUTIONS");
      ring_expect(REG_RESULTS, 32'(results_seen), "RESULTS");
      ring_expect(REG_SPARSE_RESULTS, 32'(sparse_results), "SPARSE_RESULTS");
      ring_expect(REG_EGRESS_STALLS, 32'(egress_stalls), "EGRESS_STALLS");
      if (!set_waits_allowed) begin
        ring_expect(REG_SET_WAITS, 32'd0, "SET_WAITS");
      end
      if (!slot_waits_allowed) begin
        ring_expect(REG_SLOT_WAITS, 32'd0, "SLOT_WAITS");
      end
      for (int s = 0; s < SLICES; s++) begin
        ring_expect(slice_register(REG_BLOCKS_DONE, s), 32'(blocks_done[s]), $sformatf("BLOCKS_DONE%0d", s));
        ring_read(slice_register(REG_CONVERSIONS, s), value);
        if ((int'(value) < conversions_min[s]) || (int'(value) > conversions_max[s])) begin
          fail($sformatf("CONVERSIONS%0d reads %0d, expected %0d to %0d", s, value,
                         conversions_min[s], conversions_max[s]));
        end
        if (!slab_waits_allowed) begin
          ring_expect(slice_register(REG_SLAB_WAITS, s), 32'd0, $sformatf("SLAB_WAITS%0d", s));
        end
      end
    endtask

    task automatic read_counter(input logic [7:0] address, output int value);
      logic [31:0] raw;

      ring_read(address, raw);
      value = int'(raw);
    endtask

    // PLAN RELEASE
    // A held plan is counted as open, and the test pushes its parts itself
    function automatic void release_plan(input block_plan plan, input bit push = 1'b1);
      plans_open.push_back(plan);
      if (!plans_by_tag.exists(int'(plan.tag))) begin
        plans_by_tag[int'(plan.tag)] = new();
      end
      plans_by_tag[int'(plan.tag)].items.push_back(plan);
      open_per_slice[plan.slice()]++;
      open_per_set[plan.set()]++;
      if (plan.slab) begin
        slabs_per_slice[plan.slice()]++;
      end
      if (push) begin
        foreach (plan.parts[i]) begin
          push_part(plan.parts[i]);
        end
      end
    endfunction

    function automatic void hold_plan(input block_plan plan);
      release_plan(plan, 1'b0);
    endfunction

    function automatic bit tag_open(input logic [13:0] tag);
      return plans_by_tag.exists(int'(tag)) && (plans_by_tag[int'(tag)].items.size() > 0);
    endfunction

    // WAITS
    task automatic wait_cycles(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_plan(input block_plan plan, input int limit, input string what);
      for (int i = 0; i < limit; i++) begin
        if (plan.finished) begin
          return;
        end
        @(posedge core_clk);
      end
      fail($sformatf("%s: no result for tag %0h after %0d cycles", what, plan.tag, limit));
    endtask

    task automatic wait_ports(input int limit, input string what);
      for (int i = 0; i < limit; i++) begin
        if (ports_empty()) begin
          return;
        end
        @(posedge core_clk);
      end
      fail($sformatf("%s: port queues still hold %0d %0d %0d %0d beats", what, queued_beats(0),
                     queued_beats(1), queued_beats(2), queued_beats(3)));
    endtask

    task automatic wait_idle(input int limit, input string what);
      string open_tags;

      for (int i = 0; i < limit; i++) begin
        if (ports_empty() && (plans_open.size() == 0) && (pending_results == 0) && !result_open) begin
          wait_cycles(20);
          return;
        end
        @(posedge core_clk);
      end
      open_tags = "";
      foreach (plans_open[i]) begin
        if (i < 8) begin
          open_tags = {open_tags, $sformatf(" %0h", plans_open[i].tag)};
        end
      end
      fail($sformatf("%s: %0d blocks without a result after %0d cycles (tags%s), %0d results complete at ingress, queues %0d %0d %0d %0d",
                     what, plans_open.size(), limit, open_tags, pending_results, queued_beats(0),
                     queued_beats(1), queued_beats(2), queued_beats(3)));
    endtask

    task automatic sync();
      @(negedge core_clk);
    endtask

    // BLOCK BUILDING
    function automatic void exact_values(input int zero_percent, output bf16_t values[ELEMENTS]);
      for (int i = 0; i < ELEMENTS; i++) begin
        values[i] = sparse_exact_value(zero_percent);
      end
    endfunction

    function automatic contribution exact_dense(input int port, input logic [13:0] tag,
                                                input int expected, input int zero_percent = 0);
      bf16_t values [ELEMENTS];

      exact_values(zero_percent, values);
      return dense_contribution(port, tag, 4'(expected), values);
    endfunction

    function automatic contribution exact_sparse(input int port, input logic [13:0] tag,
                                                 input int expected, input int entries,
                                                 input int single_percent = 0);
      int    indices[$];
      bf16_t values[$];

      for (int i = 0; i < entries; i++) begin
        indices.push_back(int'($urandom % ELEMENTS));
        values.push_back(exact_value());
      end
      return sparse_contribution(port, tag, 4'(expected), indices, values, single_percent);
    endfunction

    function automatic contribution listed_sparse(input int port, input logic [13:0] tag,
                                                  input int expected, input int indices[$]);
      bf16_t values[$];

      foreach (indices[i]) begin
        values.push_back(exact_value());
      end
      return sparse_contribution(port, tag, 4'(expected), indices, values);
    endfunction

    function automatic block_plan new_plan(input logic [13:0] tag, input int contributions);
      block_plan plan;

      plan = new(tag, contributions);
      return plan;
    endfunction

    // RANDOM TRAFFIC
    typedef struct {
      int max_contributions;
      int dense_percent;
      int max_entries;
      int single_percent;
      int gap_percent;
      int set_pool;       // sets in use; small pools fill directory sets
      bit edge_data;      // BF16 edge values, every block on one port
      int slab_limit;
      int queue_target;
      bit noise_expected;
    } profile_t;

    function automatic profile_t default_profile();
      profile_t profile;

      profile.max_contributions = 6;
      profile.dense_percent = 30;
      profile.max_entries = 24;
      profile.single_percent = 10;
      profile.gap_percent = 5;
      profile.set_pool = 256;
      profile.edge_data = 0;
      profile.slab_limit = SLAB_BLOCKS;
      profile.queue_target = 48;
      profile.noise_expected = 1;
      return profile;
    endfunction

    function automatic contribution random_part(input profile_t profile, input int port,
                                                input logic [13:0] tag, input int expected);
      contribution part;
      bf16_t       values [ELEMENTS];
      bf16_t       list[$];
      int          indices[$];
      int          entries;
      int          base;

      if (int'($urandom % 100) < profile.dense_percent) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          values[i] = profile.edge_data ? edge_value() : sparse_exact_value(20);
        end
        part = dense_contribution(port, tag, 4'(expected), values);
      end else begin
        entries = int'($urandom % (profile.max_entries + 1));
        if ($urandom % 8 == 0) begin
          entries = 0;
        end
        base = int'($urandom % ELEMENTS);
        for (int i = 0; i < entries; i++) begin
          case ($urandom % 4)
            0: indices.push_back((base + i) % ELEMENTS);
            1: indices.push_back(indices.size() > 0 ? indices[$] : base);
            default: indices.push_back(int'($urandom % ELEMENTS));
          endcase
          list.push_back(profile.edge_data ? edge_value() : exact_value());
        end
        part = sparse_contribution(port, tag, 4'(expected), indices, list, profile.single_percent);
      end
      part.gap_percent = profile.gap_percent;
      part.gap_before = (int'($urandom % 100) < profile.gap_percent) ? int'($urandom % 8) : 0;
      return part;
    endfunction

    function automatic block_plan random_plan(input profile_t profile, input logic [13:0] tag);
      block_plan   plan;
      contribution part;
      int          count;
      int          port;
      int          expected;
      bit          seen [PORTS];

      count = 1 + int'($urandom % profile.max_contributions);
      plan = new_plan(tag, count);
      port = int'($urandom % PORTS);
      for (int p = 0; p < PORTS; p++) begin
        seen[p] = 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        if (!profile.edge_data) begin
          port = int'($urandom % PORTS);
        end

        // Only a contribution queued behind another of its block can never open it
        expected = count - 1;
        if (seen[port] && profile.noise_expected && ($urandom % 4 == 0)) begin
          expected = int'($urandom % 16);
        end
        seen[port] = 1'b1;
        part = random_part(profile, port, tag, expected);
        plan.parts.push_back(part);
      end
      plan.slab = 1'b1;
      return plan;
    endfunction

    function automatic bit try_random_plan(input profile_t profile);
      logic [13:0] tag;
      int          set;
      block_plan   plan;

      for (int attempt = 0; attempt < 8; attempt++) begin
        set = int'($urandom % profile.set_pool);
        set = (set * 37 + 11) % SETS;
        tag = {6'($urandom), 8'(set)};
        if (tag_open(tag) || (open_per_set[set] >= WAYS) || (open_per_slice[set % SLICES] >= SLOTS) ||
            (slabs_per_slice[set % SLICES] >= profile.slab_limit)) begin
          continue;
        end
        plan = random_plan(profile, tag);
        release_plan(plan);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    task automatic random_traffic(input int blocks, input profile_t profile);
      int made;
      int queued;

      made = 0;
      while (made < blocks) begin
        queued = 0;
        for (int p = 0; p < PORTS; p++) begin
          queued += queued_beats(p);
        end
        if ((queued < profile.queue_target * PORTS) && try_random_plan(profile)) begin
          made++;
        end else begin
          @(posedge core_clk);
        end
      end
    endtask

    // Background traffic runs beside a test's own sequence
    task automatic background_traffic(input int blocks, input profile_t profile);
      background_busy = 1'b1;
      fork
        begin
          random_traffic(blocks, profile);
          background_busy = 1'b0;
        end
      join_none
    endtask

    task automatic wait_background();
      while (background_busy) begin
        @(posedge core_clk);
      end
    endtask

    // ENGINE START
    task automatic start_engine(input real low_ns, input real ring_offset_ns = 0.0);
      reset_checks_on = 1'b1;
      ring.monitor_on = 1'b1;
      fork
        begin
          #(low_ns + ring_offset_ns);
          ring_rst_n = 1'b1;
        end
        begin
          #(low_ns);
          core_rst_n = 1'b1;
          core_reset_window = 1'b0;
          sweep_cycles = -1;
          core_reset_flush();
          egress_checking = 1'b1;
        end
      join
      wait_ready(2000);
    endtask

    // WORKLOAD
    // Port p sends in phase j to slice (p + j) mod 4, so the four ports never
    // meet at a slice and every block takes one contribution per phase.
    task automatic test_workload();
      localparam int CONTRIBUTIONS = 6;
      localparam int ROUNDS = 16;
      localparam int PHASES = CONTRIBUTIONS * ROUNDS;
      block_plan plans[$];
      longint    start_total;
      longint    total;
      longint    window_start_beats;
      longint    window_end_beats;
      longint    window_start_cycle;
      longint    window_end_cycle;
      realtime   window_start_time;
      realtime   window_end_time;
      real       rate;
      int        slice;
      int        round;

      egress_ready_percent = 100;
      for (int r = 0; r < ROUNDS; r++) begin
        for (int s = 0; s < SLICES; s++) begin
          plans.push_back(new_plan(14'(4 * (r + 1) + s), CONTRIBUTIONS));
        end
      end
      for (int j = 0; j < PHASES; j++) begin
        round = j / CONTRIBUTIONS;
        for (int p = 0; p < PORTS; p++) begin
          slice = (p + j) % SLICES;
          plans[SLICES * round + slice].parts.push_back(exact_dense(p, plans[SLICES * round + slice].tag, CONTRIBUTIONS - 1, 10));
        end
      end
      for (int r = 0; r < ROUNDS; r++) begin
        for (int s = 0; s < SLICES; s++) begin
          hold_plan(plans[SLICES * r + s]);
        end
      end

      sync();
      start_total = accepted_total;
      for (int j = 0; j < PHASES; j++) begin
        round = j / CONTRIBUTIONS;
        for (int p = 0; p < PORTS; p++) begin
          slice = (p + j) % SLICES;
          push_part(plans[SLICES * round + slice].parts[j % CONTRIBUTIONS]);
        end
      end

      // STEADY WINDOW
      total = PHASES * PORTS * DENSE_BEATS;
      while (accepted_total - start_total < total / 8) begin
        @(posedge core_clk);
      end
      window_start_beats = accepted_total;
      window_start_cycle = core_cycle;
      window_start_time = $realtime;
      while (accepted_total - start_total < (7 * total) / 8) begin
        @(posedge core_clk);
      end
      window_end_beats = accepted_total;
      window_end_cycle = core_cycle;
      window_end_time = $realtime;
      rate = 4.0 * real'(window_end_beats - window_start_beats) / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE dense_elements_per_cycle %.2f", rate);
      $display("FIGURE steady_start_ns %0d", longint'(window_start_time));
      $display("FIGURE steady_end_ns %0d", longint'(window_end_time));

      wait_idle(20000, "workload");
      check_registers();
    endtask

    // SPARSE, MIXED AND CONVERSION TRAFFIC
    task automatic test_sparse();
      profile_t    profile;
      logic [31:0] value;

      profile = default_profile();
      profile.dense_percent = 20;
      profile.max_entries = 40;
      profile.max_contributions = 8;
      egress_ready_percent = 70;

      random_traffic(50, profile);
      wait_idle(30000, "sparse at T 16");

      write_threshold(0);
      profile.dense_percent = 10;
      random_traffic(30, profile);
      wait_idle(30000, "sparse at T 0");

      write_threshold(3);
      random_traffic(30, profile);
      wait_idle(30000, "sparse at T 3");

      write_threshold(32);
      profile.max_entries = 34;
      random_traffic(30, profile);
      wait_idle(30000, "sparse at T 32");

      // Values above 32 read back as written and act as 32
      write_threshold(45);
      ring_read(REG_THRESHOLD, value);
      if (value[5:0] !== 6'd45) begin
        fail($sformatf("THRESHOLD reads %08h after a write of 45", value));
      end
      random_traffic(20, profile);
      wait_idle(30000, "sparse at T 45");

      threshold_change_open();
      list_rate();
      check_registers();
    endtask

    // LIST APPEND RATE
    // Sixteen list blocks in one slice take two-beat contributions from the
    // four ports in turn, so consecutive contributions belong to different
    // blocks. Each block ends with exactly T = 32 entries in its last round.
    // A list takes one beat a cycle, and the bound allows a quarter more.
    localparam int RATE_BLOCKS = 16;
    localparam int RATE_ROUNDS = 8;

    task automatic list_rate_slice(input int slice);
      block_plan plans[$];
      block_plan plan;
      int        indices[$];
      longint    start_total;
      longint    total;
      longint    window_beats;
      longint    window_start;
      longint    window_cycles;

      for (int b = 0; b < RATE_BLOCKS; b++) begin
        plan = new_plan(14'(slice + 4 * (8 + b) + 256 * 44), RATE_ROUNDS);
        for (int round = 0; round < RATE_ROUNDS; round++) begin
          indices = {};
          repeat (4) indices.push_back(int'($urandom % ELEMENTS));
          plan.parts.push_back(listed_sparse(b % PORTS, plan.tag, RATE_ROUNDS - 1, indices));
        end
        plan.slab = 1'b0;
        hold_plan(plan);
        plans.push_back(plan);
      end

      sync();
      start_total = accepted_total;
      for (int round = 0; round < RATE_ROUNDS; round++) begin
        for (int b = 0; b < RATE_BLOCKS; b++) begin
          push_part(plans[b].parts[round]);
        end
      end

      total = RATE_BLOCKS * RATE_ROUNDS * 2;
      while (accepted_total - start_total < total / 8) begin
        @(posedge core_clk);
      end
      window_beats = accepted_total;
      window_start = core_cycle;
      while (accepted_total - start_total < (7 * total) / 8) begin
        @(posedge core_clk);
      end
      window_beats = accepted_total - window_beats;
      window_cycles = core_cycle - window_start;
      $display("INFO slice %0d appended %0d list beats in %0d cycles", slice, window_beats, window_cycles);
      if (window_cycles > (5 * window_beats) / 4 + 8) begin
        fail($sformatf("slice %0d took %0d cycles for %0d list beats, bound %0d", slice, window_cycles,
                       window_beats, (5 * window_beats) / 4 + 8));
      end
      wait_idle(20000, "list append rate");
    endtask

    task automatic list_rate();
      write_threshold(32);
      for (int s = 0; s < SLICES; s++) begin
        list_rate_slice(s);
      end
    endtask

    // Seven slab blocks and eight list blocks share slice 0 while T falls from
    // 32 to 8. The lists keep the T they opened with, so none needs a slab.
    task automatic threshold_change_open();
      block_plan dense_plans[$];
      block_plan list_plans[$];
      block_plan plan;
      profile_t  profile;

      write_threshold(32);
      slab_waits_allowed = 1'b1;
      for (int i = 0; i < SLAB_BLOCKS; i++) begin
        plan = new_plan(14'(32'h1000 + 4 * i), 2);
        plan.parts.push_back(exact_dense(0, plan.tag, 1, 10));
        plan.parts.push_back(exact_dense(3, plan.tag, 1, 10));
        hold_plan(plan);
        dense_plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      for (int i = 0; i < 8; i++) begin
        plan = new_plan(14'(32'h2020 + 4 * i), 3);
        plan.parts.push_back(exact_sparse(1, plan.tag, 2, 10));
        plan.parts.push_back(exact_sparse(2, plan.tag, 2, 11));
        plan.parts.push_back(exact_sparse(3, plan.tag, 2, 5));
        plan.slab = 1'b0;
        hold_plan(plan);
        list_plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(5000, "threshold change setup");
      wait_cycles(100);

      write_threshold(8);
      foreach (list_plans[i]) begin
        push_part(list_plans[i].parts[1]);
      end
      foreach (list_plans[i]) begin
        push_part(list_plans[i].parts[2]);
      end
      foreach (dense_plans[i]) begin
        push_part(dense_plans[i].parts[1]);
      end
      wait_idle(20000, "threshold change with open blocks");

      // New blocks take T = 8
      profile = default_profile();
      profile.dense_percent = 10;
      profile.max_entries = 20;
      random_traffic(30, profile);
      wait_idle(30000, "sparse at T 8");
    endtask

    // DIRECTORY
    task automatic test_directory();
      egress_ready_percent = 80;
      directory_rotation();
      directory_same_cycle();
      directory_same_tag();
      directory_fifth_block();
      directory_close_race();
      directory_stalled_reuse();
      two_ports_one_block();
      directory_close_reuse();
      directory_alias();
      directory_all_slots();
      wait_counts();
      check_registers();
    endtask

    // Ports 0 to 2 feed tags 4k to 4k+2 in rotation, then all four ports feed
    // tags 4k to 4k+3
    task automatic directory_rotation();
      block_plan plans[$];

      for (int k = 1; k <= 4; k++) begin
        plans = {};
        for (int t = 0; t < 3; t++) begin
          plans.push_back(new_plan(14'(4 * k + t), 3));
        end
        for (int j = 0; j < 3; j++) begin
          for (int p = 0; p < 3; p++) begin
            plans[(p + j) % 3].parts.push_back((k % 2 == 1) ? exact_dense(p, plans[(p + j) % 3].tag, 2, 30)
                                                     : exact_sparse(p, plans[(p + j) % 3].tag, 2, 6));
          end
        end
        for (int t = 0; t < 3; t++) begin
          release_plan(plans[t]);
        end
      end
      wait_idle(20000, "three-port rotation");

      for (int k = 16; k < 24; k++) begin
        plans = {};
        for (int t = 0; t < 4; t++) begin
          plans.push_back(new_plan(14'(4 * k + t), 4));
        end
        for (int j = 0; j < 4; j++) begin
          for (int p = 0; p < PORTS; p++) begin
            plans[(p + j) % 4].parts.push_back((k % 2 == 1) ? exact_dense(p, plans[(p + j) % 4].tag, 3, 30)
                                                     : exact_sparse(p, plans[(p + j) % 4].tag, 3, 4));
          end
        end
        for (int t = 0; t < 4; t++) begin
          release_plan(plans[t]);
        end
      end
      wait_idle(20000, "four-port rotation");
    endtask

    // Four tags of one set open on the four ports in the same cycle or one
    // cycle apart
    task automatic directory_same_cycle();
      int        offsets [4][4];
      block_plan plans[$];

      offsets = '{'{0, 0, 0, 0}, '{0, 1, 2, 3}, '{3, 2, 1, 0}, '{0, 0, 1, 1}};
      for (int pattern = 0; pattern < 4; pattern++) begin
        sync();
        plans = {};
        for (int p = 0; p < PORTS; p++) begin
          plans.push_back(new_plan(14'(32'h0041 + 256 * (4 * pattern + p)), 2));
          plans[p].parts.push_back(exact_sparse(p, plans[p].tag, 1, 2));
          plans[p].parts.push_back(exact_sparse((p + 1) % PORTS, plans[p].tag, 1, 3));
          plans[p].parts[0].gap_before = offsets[pattern][p];
          hold_plan(plans[p]);
          push_part(plans[p].parts[0]);
        end
        wait_ports(2000, "same-set opens");
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++) begin
          plans[p].parts[1].gap_before = int'($urandom % 4);
          push_part(plans[p].parts[1]);
        end
        wait_idle(10000, "same-set opens");
      end
    endtask

    // Two and four ports open one tag in the same cycle
    task automatic directory_same_tag();
      block_plan plan;

      for (int ports_used = 2; ports_used <= 4; ports_used += 2) begin
        for (int dense = 0; dense < 2; dense++) begin
          sync();
          plan = new_plan(14'(32'h0312 + 256 * (ports_used + dense)), ports_used);
          for (int p = 0; p < ports_used; p++) begin
            plan.parts.push_back((dense == 1) ? exact_dense(p, plan.tag, ports_used - 1, 20)
                                       : exact_sparse(p, plan.tag, ports_used - 1, 5));
          end
          release_plan(plan);
          wait_idle(10000, "one tag opened by several ports");
        end
      end

      // Two ports open, a third contribution follows later
      sync();
      plan = new_plan(14'h0A12, 3);
      plan.parts.push_back(exact_sparse(2, plan.tag, 2, 3));
      plan.parts.push_back(exact_sparse(3, plan.tag, 2, 3));
      plan.parts.push_back(exact_dense(0, plan.tag, 2, 20));
      hold_plan(plan);
      push_part(plan.parts[0]);
      push_part(plan.parts[1]);
      wait_cycles(100);
      push_part(plan.parts[2]);
      wait_idle(10000, "one tag opened by two ports");
    endtask

    // Four blocks fill one set, and a fifth waits on port 0 until a way frees
    task automatic directory_fifth_block();
      block_plan plans[$];
      int        waits;

      set_waits_allowed = 1'b1;
      for (int i = 0; i < 5; i++) begin
        plans.push_back(new_plan(14'(32'h0083 + 256 * (i + 1)), i < 4 ? 2 : 1));
      end
      for (int i = 0; i < 4; i++) begin
        plans[i].parts.push_back(exact_sparse(1 + i % 3, plans[i].tag, 1, 4));
        plans[i].parts.push_back(exact_sparse(1 + (i + 1) % 3, plans[i].tag, 1, 4));
        hold_plan(plans[i]);
        push_part(plans[i].parts[0]);
      end
      wait_ports(2000, "fifth block setup");
      wait_cycles(30);
      plans[4].parts.push_back(exact_sparse(0, plans[4].tag, 0, 6));
      hold_plan(plans[4]);
      push_part(plans[4].parts[0]);
      wait_cycles(100);

      read_counter(REG_SET_WAITS, waits);
      if (waits == 0) begin
        fail("SET_WAITS stayed 0 while a fifth block waited for a way");
      end
      if (plans[4].finished) begin
        fail("a fifth block in a full set finished before a way was freed");
      end

      for (int i = 0; i < 4; i++) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(10000, "fifth block in one set");
    endtask

    // A closing lookup meets, a few cycles apart, a new block with the same
    // tag, a new block of the same set, and a hit in the same set
    task automatic directory_close_race();
      block_plan first;
      block_plan second;
      block_plan third;
      block_plan reopened;
      block_plan newcomer;

      set_waits_allowed = 1'b1;
      for (int offset = -1; offset <= 4; offset++) begin
        first = new_plan(14'(32'h00C6 + 256 * (6 * (offset + 1) + 1)), 2);
        second = new_plan(14'(first.tag + 256), 2);
        third = new_plan(14'(first.tag + 512), 2);
        newcomer = new_plan(14'(first.tag + 768), 1);
        reopened = new_plan(first.tag, 2);

        first.parts.push_back(exact_sparse(3, first.tag, 1, 3));
        first.parts.push_back(exact_sparse(0, first.tag, 1, 1));
        second.parts.push_back(exact_sparse(3, second.tag, 1, 3));
        second.parts.push_back(exact_sparse(3, second.tag, 1, 1));
        third.parts.push_back(exact_sparse(3, third.tag, 1, 3));
        third.parts.push_back(exact_sparse(3, third.tag, 1, 2));
        newcomer.parts.push_back(exact_sparse(2, newcomer.tag, 0, 2));
        reopened.parts.push_back(exact_sparse(1, reopened.tag, 1, 2));
        reopened.parts.push_back(exact_sparse(0, reopened.tag, 1, 2));

        hold_plan(first);
        hold_plan(second);
        hold_plan(third);
        push_part(first.parts[0]);
        push_part(second.parts[0]);
        push_part(third.parts[0]);
        wait_ports(2000, "close race setup");
        wait_cycles(30);

        // RACE
        hold_plan(reopened);
        hold_plan(newcomer);
        sync();
        first.parts[1].gap_before = 2;
        reopened.parts[0].gap_before = 3 + offset;
        newcomer.parts[0].gap_before = 6 - offset;
        second.parts[1].gap_before = 2 + offset / 2 + 1;
        push_part(first.parts[1]);
        push_part(reopened.parts[0]);
        push_part(newcomer.parts[0]);
        push_part(second.parts[1]);

        wait_plan(first, 5000, "close race");
        push_part(reopened.parts[1]);
        push_part(third.parts[1]);
        wait_idle(10000, "close race");
      end
    endtask

    // A contribution on port 1 holds slice 0 while port 0 queues a one-part
    // block and two more blocks with the same tag behind it
    task automatic directory_stalled_reuse();
      block_plan holder;
      block_plan blocks[$];

      holder = new_plan(14'h3004, 1);
      holder.parts.push_back(exact_dense(1, holder.tag, 0, 10));
      holder.parts[0].gaps = {0, 300};
      sync();
      release_plan(holder);
      wait_cycles(30);

      for (int i = 0; i < 3; i++) begin
        blocks.push_back(new_plan(14'h2108, i == 2 ? 2 : 1));
      end
      blocks[0].parts.push_back(exact_sparse(0, blocks[0].tag, 0, 3));
      blocks[1].parts.push_back(exact_sparse(0, blocks[1].tag, 0, 2));
      blocks[2].parts.push_back(exact_sparse(0, blocks[2].tag, 1, 1));
      blocks[2].parts.push_back(exact_sparse(2, blocks[2].tag, 1, 2));
      release_plan(blocks[0]);
      release_plan(blocks[1]);
      hold_plan(blocks[2]);
      push_part(blocks[2].parts[0]);
      wait_cycles(100);

      if (queued_beats(0) != 0) begin
        fail($sformatf("port 0 holds %0d beats behind a stalled slice, its queue should take them", queued_beats(0)));
      end
      if (blocks[0].finished || blocks[1].finished) begin
        fail("a block finished while another port held its slice mid-contribution");
      end

      wait_plan(blocks[1], 2000, "stalled reuse");
      push_part(blocks[2].parts[1]);
      wait_idle(10000, "stalled reuse");
    endtask

    // Two, then four, ports send dense contributions to one block at once
    task automatic two_ports_one_block();
      block_plan plan;
      longint    start;

      for (int s = 0; s < SLICES; s++) begin
        for (int ports_used = 2; ports_used <= 4; ports_used += 2) begin
          sync();
          plan = new_plan(14'(32'h0500 + 256 * ports_used + s), ports_used);
          for (int p = 0; p < ports_used; p++) begin
            plan.parts.push_back(exact_dense((p + s) % PORTS, plan.tag, ports_used - 1, 5));
          end
          start = core_cycle;
          release_plan(plan);
          wait_ports(2000, "one block from several ports");
          $display("INFO %0d ports into one block of slice %0d: %0d cycles for %0d beats", ports_used, s,
                   core_cycle - start, ports_used * DENSE_BEATS);
          wait_idle(10000, "one block from several ports");
        end
      end
    endtask

    // The closing lookup of a tag follows the one before it by a cycle, in each
    // way of a set, and the tag then opens a block that expects a different
    // count. Slot 0 and the ways ahead hold blocks whose next lookup is not
    // their last, because a stale flag read from an idle slot 0 would pass.
    task automatic directory_close_reuse();
      for (int way = 0; way < WAYS; way++) begin
        close_reuse_round(way, 0);
        close_reuse_round(way, 1);
      end
    endtask

    task automatic close_reuse_round(input int way, input int variant);
      block_plan   holders[$];
      block_plan   plan;
      block_plan   reopened;
      logic [7:0]  set;
      logic [13:0] tag;

      set = 8'(32'h31 + 32 * way + 16 * variant + way);
      for (int i = 0; i <= way; i++) begin
        plan = new_plan({6'(50 + i), (i == 0) ? set ^ 8'h80 : set}, 3);
        for (int c = 0; c < 3; c++) begin
          plan.parts.push_back(exact_sparse((i + c) % PORTS, plan.tag, 2, 2));
        end
        plan.slab = 1'b0;
        hold_plan(plan);
        holders.push_back(plan);
        push_part(plan.parts[0]);
        wait_ports(2000, "close and reuse setup");
      end
      wait_cycles(20);

      tag = {6'(60), set};
      sync();
      plan = new_plan(tag, 2 + variant);
      for (int c = 0; c < 2 + variant; c++) begin
        plan.parts.push_back(exact_sparse((way + c) % PORTS, tag, 1 + variant, 2 + c));
      end
      hold_plan(plan);
      if (variant == 1) begin
        push_part(plan.parts[0]);
        wait_ports(2000, "close and reuse setup");
        wait_cycles(20);
        sync();
      end
      push_part(plan.parts[variant]);
      push_part(plan.parts[variant + 1]);
      wait_plan(plan, 5000, "close and reuse");

      reopened = new_plan(tag, (variant == 0) ? 3 : 1);
      for (int c = 0; c < reopened.expected; c++) begin
        reopened.parts.push_back(exact_sparse((way + 2 + c) % PORTS, tag, reopened.expected - 1, 2));
      end
      release_plan(reopened);
      wait_plan(reopened, 5000, "close and reuse");

      foreach (holders[i]) begin
        push_part(holders[i].parts[1]);
        push_part(holders[i].parts[2]);
      end
      wait_idle(10000, "close and reuse");
    endtask

    // Two sets that differ in one address bit are filled with the same four
    // upper tags, for every bit of the set address
    task automatic directory_alias();
      block_plan plans[$];
      block_plan plan;
      int        sets [2];

      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        sets[0] = ((32'h5A + 37 * bit_index) & ~(1 << bit_index)) % SETS;
        sets[1] = sets[0] | (1 << bit_index);
        plans = {};
        for (int half = 0; half < 2; half++) begin
          for (int way = 0; way < WAYS; way++) begin
            plan = new_plan({6'(40 + way), 8'(sets[half])}, 2);
            plan.parts.push_back(exact_sparse((way + half) % PORTS, plan.tag, 1, 2));
            plan.parts.push_back(exact_sparse((way + half + 1) % PORTS, plan.tag, 1, 2));
            plan.slab = 1'b0;
            hold_plan(plan);
            plans.push_back(plan);
            push_part(plan.parts[0]);
          end
        end
        wait_ports(2000, "aliased sets");
        wait_cycles(20);
        foreach (plans[i]) begin
          push_part(plans[i].parts[1]);
        end
        wait_idle(10000, "aliased sets");
      end
    endtask

    // Every slot of every slice holds a list block at once. The slices fill one
    // after another from one port, so slot j is the j-th block, and the slot
    // of one number expects a different number of contributions in each slice.
    task automatic directory_all_slots();
      block_plan plans[$];
      block_plan plan;
      int        count;

      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < SLOTS; i++) begin
          count = 2 + (i + s) % 4;
          plan = new_plan(14'(s + 4 * i + 256 * 12), count);
          plan.parts.push_back(exact_sparse(s, plan.tag, count - 1, 1 + i % 3));
          for (int c = 1; c < count; c++) begin
            plan.parts.push_back(exact_sparse((i + s + c) % PORTS, plan.tag, count - 1, 1 + (i + c) % 3));
          end
          plan.slab = 1'b0;
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
        wait_ports(5000, "all slots");
        wait_cycles(20);
      end
      foreach (plans[i]) begin
        for (int c = 1; c < plans[i].parts.size(); c++) begin
          push_part(plans[i].parts[c]);
        end
      end
      wait_idle(30000, "all slots");
    endtask

    // WAIT COUNTERS
    // Each port in turn waits alone, first for a slot and then for a way. The
    // counter must count every cycle from the waiting block's first beat to the
    // beat that makes room, and cannot count past the waiting block's result.
    task automatic wait_counts();
      for (int p = 0; p < PORTS; p++) begin
        slot_wait_count(p);
        set_wait_count(p);
      end
    endtask

    function automatic void check_wait_count(input string what, input int counted, input longint low,
                                             input longint high);
      $display("INFO %s: %0d cycles counted, %0d to %0d expected", what, counted, low, high);
      if ((longint'(counted) < low) || (longint'(counted) > high)) begin
        fail($sformatf("%s counted %0d cycles, expected %0d to %0d", what, counted, low, high));
      end
    endfunction

    localparam int WAIT_HOLD = 300;

    task automatic slot_wait_count(input int port);
      block_plan plans[$];
      block_plan plan;
      block_plan extra;
      int        slice;
      int        count_start;
      int        count_end;

      slot_waits_allowed = 1'b1;
      slice = (port + 2) % SLICES;
      for (int i = 0; i < SLOTS; i++) begin
        plan = new_plan(14'(slice + 4 * i + 256 * (16 + port)), 2);
        plan.parts.push_back(exact_sparse((port + 1 + i % 3) % PORTS, plan.tag, 1, 3));
        plan.parts.push_back(exact_sparse((port + 1 + (i + 1) % 3) % PORTS, plan.tag, 1, 1));
        plan.slab = 1'b0;
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(5000, "slot wait count setup");
      wait_cycles(50);
      read_counter(REG_SLOT_WAITS, count_start);

      extra = new_plan(14'(slice + 4 * 40 + 256 * (16 + port)), 1);
      extra.parts.push_back(exact_sparse(port, extra.tag, 0, 2));
      release_plan(extra);
      wait_cycles(WAIT_HOLD);
      if (extra.finished) begin
        fail($sformatf("a 33rd block on port %0d finished while 32 were open", port));
      end
      push_part(plans[0].parts[1]);
      wait_plan(extra, 5000, "slot wait count");
      for (int i = 1; i < SLOTS; i++) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, "slot wait count");
      read_counter(REG_SLOT_WAITS, count_end);
      check_wait_count($sformatf("SLOT_WAITS with port %0d waiting", port), count_end - count_start,
                       plans[0].parts[1].last_taken - extra.parts[0].first_taken,
                       extra.finished_cycle - extra.parts[0].first_taken);
    endtask

    // The way frees with the lookup of the last contribution, a few cycles
    // after its first beat moves
    task automatic set_wait_count(input int port);
      block_plan plans[$];
      block_plan plan;
      block_plan extra;
      int        set;
      int        count_start;
      int        count_end;

      set_waits_allowed = 1'b1;
      set = 32'h91 + 16 * port;
      for (int i = 0; i < WAYS; i++) begin
        plan = new_plan({6'(20 + i), 8'(set)}, 2);
        plan.parts.push_back(exact_sparse((port + 1 + i % 3) % PORTS, plan.tag, 1, 3));
        plan.parts.push_back(exact_sparse((port + 1 + (i + 1) % 3) % PORTS, plan.tag, 1, 1));
        plan.slab = 1'b0;
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(2000, "set wait count setup");
      wait_cycles(30);
      read_counter(REG_SET_WAITS, count_start);

      extra = new_plan({6'(30), 8'(set)}, 1);
      extra.parts.push_back(exact_sparse(port, extra.tag, 0, 2));
      release_plan(extra);
      wait_cycles(WAIT_HOLD);
      if (extra.finished) begin
        fail($sformatf("a fifth block in a set on port %0d finished before a way was freed", port));
      end
      push_part(plans[0].parts[1]);
      wait_plan(extra, 5000, "set wait count");
      for (int i = 1; i < WAYS; i++) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(10000, "set wait count");
      read_counter(REG_SET_WAITS, count_end);
      check_wait_count($sformatf("SET_WAITS with port %0d waiting", port), count_end - count_start,
                       plans[0].parts[1].first_taken - extra.parts[0].first_taken - 8,
                       extra.finished_cycle - extra.parts[0].first_taken);
    endtask

    // FRONT END COUNTERS
    task automatic test_frontend();
      egress_ready_percent = 90;
      slot_countdown();
      slot_wait_count(1);
      set_wait_count(2);
      check_registers();
      counters_after_reset();
    endtask

    // Every slot of every slice holds a block of sixteen contributions at
    // once, so each slot's lookup count passes through every value. Slice s
    // takes all its contributions from port s, which fixes the order of its
    // lookups: block i opens slot i, and the later contributions go round the
    // slots in alternate directions. A slot then sees an even number of other
    // lookups of its slice between two of its own, and a count flop that
    // toggles on each of them cannot cancel out.
    localparam int COUNTDOWN_PARTS = 16;

    task automatic slot_countdown();
      block_plan plans [SLICES][$];
      block_plan plan;
      int        target;

      for (int s = 0; s < SLICES; s++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          plan = new_plan(14'(s + 4 * slot + 256 * 24), COUNTDOWN_PARTS);
          for (int c = 0; c < COUNTDOWN_PARTS; c++) begin
            plan.parts.push_back(exact_sparse(s, plan.tag, COUNTDOWN_PARTS - 1, (c + slot) % 2));
          end
          plan.slab = 1'b0;
          hold_plan(plan);
          plans[s].push_back(plan);
          push_part(plan.parts[0]);
        end
      end
      wait_ports(5000, "slot countdown setup");
      wait_cycles(20);

      for (int c = 1; c < COUNTDOWN_PARTS; c++) begin
        for (int step = 0; step < SLOTS; step++) begin
          target = (c % 2 == 1) ? SLOTS - 1 - step : step;
          for (int s = 0; s < SLICES; s++) begin
            push_part(plans[s][target].parts[c]);
          end
        end
      end
      wait_idle(30000, "slot countdown");
    endtask

    // The waits above leave both wait counters nonzero, and a core reset
    // taken while no lookup waits must still clear them.
    task automatic counters_after_reset();
      int set_waits;
      int slot_waits;

      read_counter(REG_SET_WAITS, set_waits);
      read_counter(REG_SLOT_WAITS, slot_waits);
      if ((set_waits == 0) || (slot_waits == 0)) begin
        fail($sformatf("SET_WAITS %0d and SLOT_WAITS %0d before the core reset, expected both nonzero",
                       set_waits, slot_waits));
      end
      core_reset(60.0);
      wait_ready(2000);
      check_registers();
    endtask

    // SLABS
    task automatic test_slab();
      egress_ready_percent = 90;
      write_threshold(4);
      slab_reuse();
      write_threshold(6);
      row_forwarding();
      adjacent_scatter();
      forwarded_sums();
      write_threshold(THRESHOLD_RESET);
      capacity_limits();
      capacity_waits();
      threshold_slab_wait();
      check_registers();
    endtask

    // Isolated indices: no two in one slab row, so the other half of every
    // row written must read as zero
    function automatic contribution isolated_sparse(input int port, input logic [13:0] tag,
                                                    input int expected, input int entries);
      int pairs[$];
      int indices[$];
      int pick;

      for (int i = 0; i < ELEMENTS / 2; i++) begin
        pairs.push_back(i);
      end
      pairs.shuffle();
      for (int i = 0; i < entries; i++) begin
        pick = 2 * pairs[i] + int'($urandom % 2);
        indices.push_back(pick);
      end
      return listed_sparse(port, tag, expected, indices);
    endfunction

    task automatic slab_reuse_slice(input int slice);
      block_plan plan;

      for (int round = 0; round < 10; round++) begin
        plan = new_plan(14'(32'h1000 + 64 * round + slice), 1);
        plan.parts.push_back(exact_dense(slice, plan.tag, 0, 0));
        release_plan(plan);
        wait_plan(plan, 3000, "slab fill");

        plan = new_plan(14'(32'h1020 + 64 * round + slice), 1);
        plan.parts.push_back(isolated_sparse(slice, plan.tag, 0, (round % 2 == 1) ? 12 : 3));
        release_plan(plan);
        wait_plan(plan, 3000, "slab reuse");
      end
    endtask

    task automatic slab_reuse();
      fork
        slab_reuse_slice(0);
        slab_reuse_slice(1);
        slab_reuse_slice(2);
        slab_reuse_slice(3);
      join
      wait_idle(5000, "slab reuse");
    endtask

    // With T = 6 the entry for element 1 converts the list 0, 10, 20, 30, 40,
    // 50 into a reused slab whose row 0 high half held an old value
    task automatic row_forwarding_slice(input int slice);
      block_plan plan;
      int        indices[$];

      for (int round = 0; round < 8; round++) begin
        plan = new_plan(14'(32'h1800 + 64 * round + slice), 1);
        plan.parts.push_back(exact_dense(slice, plan.tag, 0, 0));
        release_plan(plan);
        wait_plan(plan, 3000, "row forwarding fill");

        plan = new_plan(14'(32'h1820 + 64 * round + slice), (round % 2 == 1) ? 2 : 1);
        if (round % 2 == 0) begin
          indices = {0, 10, 20, 30, 40, 50, 1};
          plan.parts.push_back(listed_sparse(slice, plan.tag, 0, indices));
        end else begin
          indices = {0, 10, 20, 30, 40, 50};
          plan.parts.push_back(listed_sparse(slice, plan.tag, 1, indices));
          indices = {1};
          plan.parts.push_back(listed_sparse(slice, plan.tag, 1, indices));
        end
        release_plan(plan);
        wait_plan(plan, 3000, "row forwarding");
      end
    endtask

    task automatic row_forwarding();
      fork
        row_forwarding_slice(0);
        row_forwarding_slice(1);
        row_forwarding_slice(2);
        row_forwarding_slice(3);
      join
      wait_idle(5000, "row forwarding");
    endtask

    // Adjacent scatter indices share rows but not halves, and must go at one
    // entry a cycle. The bound allows a quarter more than that.
    localparam int SCATTER_PARTS = 4;
    localparam int SCATTER_ENTRIES = 64;

    task automatic adjacent_scatter_slice(input int slice);
      block_plan plan;
      int        indices[$];
      longint    start;
      int        cycles;
      int        bound;

      plan = new_plan(14'(32'h2400 + slice), 1 + SCATTER_PARTS);
      plan.parts.push_back(exact_dense(slice, plan.tag, SCATTER_PARTS, 0));
      for (int part = 0; part < SCATTER_PARTS; part++) begin
        indices = {};
        for (int i = 0; i < SCATTER_ENTRIES; i++) begin
          indices.push_back((36 + 16 * part + i) % ELEMENTS);
        end
        plan.parts.push_back(listed_sparse(slice, plan.tag, SCATTER_PARTS, indices));
      end
      release_plan(plan);
      while (queued_beats(slice) > SCATTER_PARTS * SCATTER_ENTRIES / 2) begin
        @(posedge core_clk);
      end
      start = core_cycle;
      while (queued_beats(slice) > 0) begin
        @(posedge core_clk);
      end
      cycles = int'(core_cycle - start);
      bound = (SCATTER_PARTS * SCATTER_ENTRIES * 5) / 4 + 24;
      $display("INFO slice %0d took %0d cycles for %0d adjacent entries", slice, cycles,
               SCATTER_PARTS * SCATTER_ENTRIES);
      if (cycles > bound) begin
        fail($sformatf("slice %0d took %0d cycles for %0d adjacent scatter entries, bound %0d", slice,
                       cycles, SCATTER_PARTS * SCATTER_ENTRIES, bound));
      end
      wait_plan(plan, 3000, "adjacent scatter");
    endtask

    task automatic adjacent_scatter();
      fork
        adjacent_scatter_slice(0);
        adjacent_scatter_slice(1);
        adjacent_scatter_slice(2);
        adjacent_scatter_slice(3);
      join
      wait_idle(5000, "adjacent scatter");
    endtask

    // A chain adds 1, 2^-8 and 2^-15 at one scale to one element. The FP32 sum
    // then sits just above a BF16 tie, so bit 8 alone decides the rounding.
    // Each add of the chain, and the op right behind it, reads the sum from the
    // write register.
    function automatic void tie_chain(input int element, inout int indices[$], inout bf16_t values[$]);
      logic       sign;
      logic [7:0] exponent;

      sign = 1'($urandom);
      exponent = 8'(121 + $urandom % 13);
      repeat (3) indices.push_back(element);
      values.push_back({sign, exponent, 7'd0});
      values.push_back({sign, exponent - 8'd8, 7'd0});
      values.push_back({sign, exponent - 8'd15, 7'd0});
    endfunction

    task automatic forwarded_sums_slice(input int slice);
      block_plan plan;
      int        indices[$];
      bf16_t     values[$];
      bf16_t     dense_values [ELEMENTS];
      int        row;

      // Scatter: a zero entry closes each chain, on every position of a row
      for (int round = 0; round < 2; round++) begin
        indices = {};
        values = {};
        row = 1 + int'($urandom % 15);
        for (int position = 0; position < 8; position++) begin
          tie_chain(8 * row + position, indices, values);
          indices.push_back(8 * row + position);
          values.push_back(16'h0000);
        end
        plan = new_plan(14'(32'h2800 + 64 * round + slice), 1);
        plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'd0, indices, values));
        release_plan(plan);
        wait_plan(plan, 3000, "forwarded sums, scatter");
      end

      // Dense: a beat with zero in the chain's element follows the chain, on
      // every lane and both halves of a row. The block is a list or already a
      // slab when the chain arrives.
      for (int position = 0; position < 8; position++) begin
        for (int slab = 0; slab < 2; slab++) begin
          for (int i = 0; i < ELEMENTS; i++) begin
            dense_values[i] = (i < 8) ? 16'h0000 : exact_value();
          end
          indices = {};
          values = {};
          tie_chain(position, indices, values);
          plan = new_plan(14'(32'h2900 + 64 * (2 * position + slab) + slice), 2 + slab);
          if (slab == 1) begin
            plan.parts.push_back(dense_contribution(slice, plan.tag, 4'd2, dense_values));
          end
          plan.parts.push_back(sparse_contribution(slice, plan.tag, 4'(1 + slab), indices, values));
          plan.parts.push_back(dense_contribution(slice, plan.tag, 4'(1 + slab), dense_values));
          release_plan(plan);
          wait_plan(plan, 3000, "forwarded sums, dense");
        end
      end
    endtask

    task automatic forwarded_sums();
      fork
        forwarded_sums_slice(0);
        forwarded_sums_slice(1);
        forwarded_sums_slice(2);
        forwarded_sums_slice(3);
      join
      wait_idle(5000, "forwarded sums");
    endtask

    // At T = 2 slice 0 holds seven complete slab blocks behind egress, with
    // results of the other slices filling the encoder ahead of them. A sparse
    // beat of three entries then needs an eighth slab and must wait until
    // egress runs again.
    task automatic threshold_slab_wait();
      block_plan plan;
      block_plan waiting;
      int        indices[$];
      int        count_start;
      int        count_end;

      write_threshold(2);
      slab_waits_allowed = 1'b1;
      egress_stopped = 1'b1;
      for (int s = 1; s < SLICES; s++) begin
        for (int i = 0; i < SLAB_BLOCKS; i++) begin
          plan = new_plan(14'(s + 4 * i + 256 * 52), 1);
          plan.parts.push_back(exact_dense(s, plan.tag, 0, 10));
          release_plan(plan);
        end
      end
      wait_ports(10000, "slab wait at a low threshold");
      wait_cycles(500);
      for (int i = 0; i < SLAB_BLOCKS; i++) begin
        plan = new_plan(14'(4 * i + 256 * 53), 1);
        plan.parts.push_back(exact_dense(i % PORTS, plan.tag, 0, 10));
        release_plan(plan);
      end
      wait_ports(10000, "slab wait at a low threshold");
      wait_cycles(500);
      read_counter(slice_register(REG_SLAB_WAITS, 0), count_start);

      waiting = new_plan(14'(4 * 40 + 256 * 53), 2);
      indices = {5, 70, 100};
      waiting.parts.push_back(listed_sparse(1, waiting.tag, 1, indices));
      indices = {6};
      waiting.parts.push_back(listed_sparse(2, waiting.tag, 1, indices));
      hold_plan(waiting);
      push_part(waiting.parts[0]);
      wait_cycles(WAIT_HOLD);
      read_counter(slice_register(REG_SLAB_WAITS, 0), count_end);
      $display("INFO SLAB_WAITS0 counted %0d cycles past seven held slabs at T = 2", count_end - count_start);
      if (count_end - count_start < WAIT_HOLD / 2) begin
        fail($sformatf("SLAB_WAITS0 counted %0d cycles while a beat past T = 2 needed an eighth slab",
                       count_end - count_start));
      end

      egress_stopped = 1'b0;
      push_part(waiting.parts[1]);
      wait_idle(20000, "slab wait at a low threshold");
    endtask

    // Every limit of the contract reached at once, with no wait counted
    task automatic capacity_limits();
      block_plan plans[$];
      block_plan plan;
      int        waits;

      // 32 slots in slice 2, seven of them slabs
      for (int i = 0; i < SLOTS; i++) begin
        plan = new_plan(14'(32'h0002 + 4 * i + 256 * 9), 2);
        if (i < SLAB_BLOCKS) begin
          plan.parts.push_back(exact_dense(i % PORTS, plan.tag, 1, 20));
        end else begin
          plan.parts.push_back(exact_sparse(i % PORTS, plan.tag, 1, 6));
          plan.slab = 1'b0;
        end
        plan.parts.push_back(exact_sparse((i + 1) % PORTS, plan.tag, 1, 6));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end

      // Four blocks in each of eight sets outside slice 2
      for (int set = 0; set < 8; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          plan = new_plan(14'(32'h0050 + 4 * (set / 3) + (set % 3 == 2 ? 3 : set % 3) + 256 * (20 + way)), 2);
          plan.parts.push_back(exact_sparse((set + way) % PORTS, plan.tag, 1, 3));
          plan.parts.push_back(exact_sparse((set + way + 2) % PORTS, plan.tag, 1, 3));
          plan.slab = 1'b0;
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
      end

      // Seven slabs in each other slice
      for (int s = 0; s < SLICES; s++) begin
        if (s == 2) begin
          continue;
        end
        for (int i = 0; i < SLAB_BLOCKS; i++) begin
          plan = new_plan(14'(32'h0080 + s + 4 * i + 256 * 30), 2);
          plan.parts.push_back(exact_dense((s + i) % PORTS, plan.tag, 1, 20));
          plan.parts.push_back(exact_dense((s + i + 1) % PORTS, plan.tag, 1, 20));
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
      end

      wait_ports(10000, "capacity limits");
      wait_cycles(100);
      read_counter(REG_SLOT_WAITS, waits);
      if (waits != 0) begin
        fail($sformatf("SLOT_WAITS reads %0d with 32 blocks in a slice", waits));
      end
      read_counter(REG_SET_WAITS, waits);
      if (waits != 0) begin
        fail($sformatf("SET_WAITS reads %0d with four blocks in a set", waits));
      end
      for (int s = 0; s < SLICES; s++) begin
        read_counter(slice_register(REG_SLAB_WAITS, s), waits);
        if (waits != 0) begin
          fail($sformatf("SLAB_WAITS%0d reads %0d with seven slabs in the slice", s, waits));
        end
      end

      // Finishing conversions may queue for the kept slab
      slab_waits_allowed = 1'b1;
      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, "capacity limits");
    endtask

    // Past the limits, where no deadlock can follow: a 33rd block waits for a
    // slot, and complete blocks that cannot drain keep their slabs
    task automatic capacity_waits();
      block_plan plans[$];
      block_plan plan;
      block_plan extra;
      int        waits;
      int        total;

      slot_waits_allowed = 1'b1;
      for (int i = 0; i < SLOTS; i++) begin
        plan = new_plan(14'(32'h0003 + 4 * i + 256 * 40), 2);
        plan.parts.push_back(exact_sparse(1 + i % 3, plan.tag, 1, 4));
        plan.parts.push_back(exact_sparse(1 + (i + 1) % 3, plan.tag, 1, 4));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(5000, "slot wait setup");
      wait_cycles(50);
      extra = new_plan(14'(32'h0083 + 256 * 41), 1);
      extra.parts.push_back(exact_sparse(0, extra.tag, 0, 4));
      release_plan(extra);
      wait_cycles(100);
      read_counter(REG_SLOT_WAITS, waits);
      if (waits == 0) begin
        fail("SLOT_WAITS stayed 0 while a 33rd block waited");
      end
      if (extra.finished) begin
        fail("a 33rd block in a slice finished while 32 were open");
      end
      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, "slot wait");

      egress_stopped = 1'b1;
      plans = {};
      for (int i = 0; i < 12; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          plan = new_plan(14'(32'h0000 + s + 4 * i + 256 * 50), 1);
          plan.parts.push_back(exact_dense(s, plan.tag, 0, 10));
          release_plan(plan);
        end
      end
      wait_cycles(3000);
      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        read_counter(slice_register(REG_SLAB_WAITS, s), waits);
        total += waits;
      end
      if (total == 0) begin
        fail("no slice counted a slab wait with 48 complete blocks held at egress");
      end
      egress_stopped = 1'b0;
      wait_idle(20000, "slab wait");
    endtask

    // DISPATCH TABLE
    // A slice gives out its lowest free slot and its lowest free slab, so the
    // n-th block opened from one port in an idle slice takes slot n, and its
    // slabs go out in the order its blocks convert.
    localparam int TABLE_TAGS = 256 * 56;

    task automatic test_dispatch();
      egress_ready_percent = 90;
      slot_slab_index(12, 0);
      slot_slab_index(19, 768);
      slot_room_threshold();
      slot_reset_reuse();
      check_registers();
    endtask

    // The slots below the given one hold open blocks in each slice, the first
    // two dense on slabs 0 and 1. The block in the given slot passes T = 16 in
    // its first contribution, converts onto slab 2, and takes its last sparse
    // beats and a dense contribution there. Slab index bit 1 is then set in
    // that slot alone.
    task automatic slot_slab_index(input int slot, input int tag_offset);
      block_plan plans[$];
      block_plan plan;

      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < slot; i++) begin
          plan = new_plan(14'(TABLE_TAGS + tag_offset + s + 4 * i), 2);
          if (i < 2) begin
            plan.parts.push_back(exact_dense(s, plan.tag, 1, 20));
          end else begin
            plan.parts.push_back(exact_sparse(s, plan.tag, 1, 2));
            plan.slab = 1'b0;
          end
          plan.parts.push_back(exact_sparse((s + 1) % PORTS, plan.tag, 1, 3));
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
        plan = new_plan(14'(TABLE_TAGS + tag_offset + s + 4 * slot), 2);
        plan.parts.push_back(exact_sparse(s, plan.tag, 1, 20));
        plan.parts.push_back(exact_dense((s + 2) % PORTS, plan.tag, 1, 20));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(5000, $sformatf("slot %0d setup", slot));
      wait_cycles(100);

      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, $sformatf("slot %0d on slab 2", slot));
    endtask

    // At T = 20 the block in slot 17 opens with room for 18 more entries and
    // ends its first contribution with exactly 20, so it stays a list. Six
    // dense blocks below it hold slabs 0 to 5, and a dense block in slot 18
    // must then take a seventh slab with no wait.
    task automatic slot_room_threshold();
      localparam int ROOM_THRESHOLD = 20;
      block_plan plans[$];
      block_plan plan;
      int        none[$];
      int        waits;

      write_threshold(ROOM_THRESHOLD);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 17; i++) begin
          plan = new_plan(14'(TABLE_TAGS + 256 + s + 4 * i), 2);
          if (i < 6) begin
            plan.parts.push_back(exact_dense(s, plan.tag, 1, 20));
          end else begin
            plan.parts.push_back(exact_sparse(s, plan.tag, 1, 2));
            plan.slab = 1'b0;
          end
          plan.parts.push_back(exact_sparse((s + 1) % PORTS, plan.tag, 1, 2));
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
        plan = new_plan(14'(TABLE_TAGS + 256 + s + 4 * 17), 2);
        plan.parts.push_back(exact_sparse(s, plan.tag, 1, ROOM_THRESHOLD));
        plan.parts.push_back(listed_sparse((s + 1) % PORTS, plan.tag, 1, none));
        plan.slab = 1'b0;
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(5000, "slot 17 setup");
      wait_cycles(100);

      // Seventh slab
      for (int s = 0; s < SLICES; s++) begin
        plan = new_plan(14'(TABLE_TAGS + 256 + s + 4 * 18), 2);
        plan.parts.push_back(exact_dense(s, plan.tag, 1, 20));
        plan.parts.push_back(exact_dense((s + 3) % PORTS, plan.tag, 1, 20));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_cycles(200);
      for (int s = 0; s < SLICES; s++) begin
        read_counter(slice_register(REG_SLAB_WAITS, s), waits);
        if (waits != 0) begin
          fail($sformatf("SLAB_WAITS%0d reads %0d with six slabs and a list of %0d entries at T = %0d open",
                         s, waits, ROOM_THRESHOLD, ROOM_THRESHOLD));
        end
      end

      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, "slot 17 at T 20");
      write_threshold(THRESHOLD_RESET);
    endtask

    // Slot 8 of each slice holds an open slab block when the core is reset.
    // The switch resends the open blocks in their order, so the block is
    // opened again in slot 8 as soon as the sweep ends. Only first
    // contributions are in the plans at the reset, to keep that order.
    task automatic slot_reset_reuse();
      block_plan plans[$];
      block_plan plan;

      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 9; i++) begin
          plan = new_plan(14'(TABLE_TAGS + 512 + s + 4 * i), 2);
          if (i == 8) begin
            plan.parts.push_back(exact_dense(s, plan.tag, 1, 20));
          end else begin
            plan.parts.push_back(exact_sparse(s, plan.tag, 1, 2));
            plan.slab = 1'b0;
          end
          hold_plan(plan);
          plans.push_back(plan);
          push_part(plan.parts[0]);
        end
      end
      wait_ports(5000, "slot 8 setup");
      wait_cycles(50);

      core_reset(50.0);
      wait_ready(2000);
      wait_ports(5000, "slot 8 after the reset");
      wait_cycles(50);

      foreach (plans[i]) begin
        plans[i].parts.push_back(exact_sparse((plans[i].slice() + 1) % PORTS, plans[i].tag, 1, 3));
        push_part(plans[i].parts[1]);
      end
      wait_idle(20000, "slot 8 after a core reset");
    endtask

    // FLOATING POINT
    task automatic test_fp();
      profile_t profile;

      egress_ready_percent = 80;
      fp_directed();
      encoding_limits();
      deep_cancellation();
      profile = default_profile();
      profile.edge_data = 1;
      profile.dense_percent = 40;
      profile.max_entries = 20;
      profile.max_contributions = 5;
      random_traffic(60, profile);
      wait_idle(40000, "edge values");
      check_registers();
    endtask

    task automatic fp_directed();
      block_plan plan;
      bf16_t     values [4][ELEMENTS];
      int        indices[$];
      bf16_t     list[$];

      // Dense result: NaN, infinities, overflow, cancellation, -0, subnormal
      // inputs and ties at the BF16 rounding, each element on one port in order
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          values[c][i] = exact_value();
        end
      end
      values[0][0] = 16'h7FC1;  values[1][0] = 16'h3F80;
      values[0][1] = 16'h7F80;  values[1][1] = 16'hFF80;
      values[0][2] = 16'h7F80;  values[1][2] = 16'h3F80;
      values[0][3] = 16'h7F7F;  values[1][3] = 16'h7F7F;
      values[0][4] = 16'h3F80;  values[1][4] = 16'hBF80;
      values[0][5] = 16'h8081;  values[1][5] = 16'h0080;
      values[0][6] = 16'h0001;  values[1][6] = 16'h0001;
      values[0][7] = 16'h807F;  values[1][7] = 16'h807F;
      values[0][8] = 16'h3F80;  values[1][8] = 16'h3B80;
      values[0][9] = 16'h3F81;  values[1][9] = 16'h3B80;
      values[0][10] = 16'h3F80; values[1][10] = 16'h3380;
      values[0][11] = 16'hFF7F; values[1][11] = 16'hFB00;
      values[0][12] = 16'h7F7F; values[1][12] = 16'h7B00;
      values[0][13] = 16'h7F7E; values[1][13] = 16'h7B00;
      values[0][14] = 16'h4B80; values[1][14] = 16'h3F80;
      values[0][15] = 16'h0080; values[1][15] = 16'h8080;
      for (int c = 2; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          values[c][i] = 16'h0000;
        end
      end
      values[2][5] = 16'h8000;
      values[3][5] = 16'h8000;
      values[2][10] = 16'h3380;
      values[3][15] = 16'h8000;
      for (int p = 0; p < PORTS; p++) begin
        plan = new_plan(14'(32'h3100 + p), 4);
        for (int c = 0; c < 4; c++) begin
          plan.parts.push_back(dense_contribution(p, plan.tag, 4'd3, values[c]));
        end
        release_plan(plan);
      end
      wait_idle(10000, "edge values, dense");

      // The same values as sparse entries, with -0 and cancelled results left out
      for (int p = 0; p < PORTS; p++) begin
        plan = new_plan(14'(32'h3200 + p), 2);
        indices = {};
        list = {};
        for (int i = 0; i < 16; i++) begin
          indices.push_back(i);
          list.push_back(values[0][i]);
        end
        plan.parts.push_back(sparse_contribution(p, plan.tag, 4'd1, indices, list, 20));
        indices.shuffle();
        list = {};
        foreach (indices[i]) begin
          list.push_back(values[1][indices[i]]);
        end
        plan.parts.push_back(sparse_contribution(p, plan.tag, 4'd1, indices, list, 20));
        release_plan(plan);
      end
      wait_idle(10000, "edge values, sparse");

      // A block of NaN, infinity and -0 alone
      plan = new_plan(14'h3300, 1);
      indices = {0, 1, 2, 127};
      list = {16'hFFFF, 16'hFF80, 16'h8000, 16'h0001};
      plan.parts.push_back(sparse_contribution(1, plan.tag, 4'd0, indices, list));
      release_plan(plan);
      wait_idle(10000, "edge values, short");
    endtask

    // Nonzero counts around the sparse and dense limit. Sparse blocks name
    // distinct indices, dense ones put -0 where an element must count as zero.
    task automatic encoding_limits();
      int        counts[$];
      int        indices[$];
      bf16_t     list[$];
      bf16_t     values [ELEMENTS];
      block_plan plan;

      counts = {1, 2, 3, 61, 62, 63, 64, 65};
      foreach (counts[c]) begin
        indices = {};
        list = {};
        for (int i = 0; i < ELEMENTS; i++) begin
          indices.push_back(i);
        end
        indices.shuffle();
        while (indices.size() > counts[c]) begin
          void'(indices.pop_back());
        end
        foreach (indices[i]) begin
          list.push_back(exact_value());
        end
        plan = new_plan(14'(32'h3400 + c), 1);
        plan.parts.push_back(sparse_contribution(c % PORTS, plan.tag, 4'd0, indices, list));
        release_plan(plan);
      end

      counts = {0, 62, 63, 64, 127, 128};
      foreach (counts[c]) begin
        for (int i = 0; i < ELEMENTS; i++) begin
          values[i] = (i < counts[c]) ? exact_value() : ((i % 2 == 0) ? 16'h8000 : 16'h0000);
        end
        plan = new_plan(14'(32'h3500 + c), 1);
        plan.parts.push_back(dense_contribution(c % PORTS, plan.tag, 4'd0, values));
        release_plan(plan);
      end
      wait_idle(10000, "encoding limits");
    endtask

    // Adding A and B and then subtracting A leaves B, from 1 to 23 binades
    // below A, which moves the leading one of the difference across the whole
    // normalization shifter. Depth 24 sums three values to 2^(e+1) less one
    // unit in the last place and subtracts 2^(e+1), so only the guard bit is
    // left. Every lane of every slice meets every depth.
    task automatic deep_cancellation();
      block_plan  plan;
      bf16_t      values [4][ELEMENTS];
      int         depth;
      logic       sign;
      logic [7:0] exponent;

      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < 3; b++) begin
          for (int i = 0; i < ELEMENTS; i++) begin
            depth = 1 + (i / 4 + 8 * b + s) % 24;
            sign = 1'($urandom);
            exponent = 8'(124 + $urandom % 7);
            if (depth == 24) begin
              values[0][i] = {sign, exponent, 7'h7F};
              values[1][i] = {sign, exponent - 8'd8, 7'h7F};
              values[2][i] = {sign, exponent - 8'd16, 7'h7F};
              values[3][i] = {!sign, exponent + 8'd1, 7'h00};
            end else begin
              values[0][i] = {sign, exponent, 7'($urandom)};
              values[1][i] = {1'($urandom), exponent - 8'(depth), 7'($urandom)};
              values[2][i] = 16'h0000;
              values[3][i] = {!sign, values[0][i][14:0]};
            end
          end
          plan = new_plan(14'(32'h3600 + 16 * b + s), 4);
          for (int c = 0; c < 4; c++) begin
            plan.parts.push_back(dense_contribution(s, plan.tag, 4'd3, values[c]));
          end
          release_plan(plan);
        end
      end
      wait_idle(20000, "deep cancellation");
    endtask

    // CORE RESET
    task automatic test_reset();
      profile_t    profile;
      int          sweep;
      block_plan   plan;

      profile = default_profile();
      profile.gap_percent = 10;
      egress_ready_percent = 60;
      ring_write(REG_SCRATCH, 32'h5EED_0001);
      write_threshold(9);

      background_traffic(160, profile);

      for (int round = 0; round < 4; round++) begin
        wait_cycles(600 + int'($urandom % 900));
        case (round)
          1: begin
            // Cut a result at egress
            egress_ready_percent = 30;
            while (!result_open) begin
              @(posedge core_clk);
            end
            #(0.3 * core_period);
          end
          2: begin
            // Mid-contribution on port 0
            while (!(port_presenting[0] && port_beat[0] > 0)) begin
              @(posedge core_clk);
            end
          end
          default: begin
            #(core_period * real'($urandom % 100) / 100.0);
          end
        endcase
        core_reset(50.0 + real'($urandom % 100));
        egress_ready_percent = 60;
        wait_ready(2000);
      end
      if (cut_results == 0) begin
        fail("no result was cut by a core reset");
      end
      wait_background();
      wait_idle(60000, "traffic across core resets");
      check_registers();

      // Registers after a reset
      core_reset(60.0);
      wait_ready(2000);
      wait_cycles(2);
      sweep = sweep_cycles;
      ring_expect(REG_SCRATCH, 32'd0, "SCRATCH");
      ring_expect(REG_THRESHOLD, 32'd16, "THRESHOLD");
      check_registers();

      // A beat offered in the first cycle after the sweep
      core_reset(55.0);
      sync();
      while (core_release_edges < sweep - 2) begin
        sync();
      end
      plan = new_plan(14'h0777, 1);
      plan.parts.push_back(exact_sparse(2, plan.tag, 0, 2));
      release_plan(plan);
      sync();
      sync();
      if (port_parts[2].size() != 0) begin
        fail($sformatf("a beat offered as the sweep ended did not move on the first ready edge (sweep %0d)", sweep));
      end
      wait_idle(10000, "beat at the end of the sweep");
      check_registers();
    endtask

    // RING
    task automatic test_ring();
      profile_t    profile;
      logic [31:0] value;
      logic [31:0] scratch;
      logic [7:0]  bytes[$];
      logic [7:0]  unmapped[$];
      bit          got;
      frame_t      frame;
      int          lengths[$];

      profile = default_profile();
      profile.gap_percent = 30;
      egress_ready_percent = 70;
      background_traffic(90, profile);

      // ORDINARY ACCESS
      ring_expect(REG_CAPACITY, {8'(reduce_pkg::LANES), 8'(WAYS), 8'(SLAB_BLOCKS), 8'(SLOTS)}, "CAPACITY");
      ring_write(REG_CAPACITY, 32'hFFFF_FFFF);
      ring_expect(REG_CAPACITY, {8'(reduce_pkg::LANES), 8'(WAYS), 8'(SLAB_BLOCKS), 8'(SLOTS)}, "CAPACITY");
      ring_expect(REG_SCRATCH, 32'd0, "SCRATCH");
      for (int i = 0; i < 8; i++) begin
        case (i)
          0: scratch = 32'hFFFF_FFFF;
          1: scratch = 32'h0000_0000;
          2: scratch = 32'hA5A5_A5A5;
          3: scratch = 32'h5A5A_5A5A;
          4: scratch = 32'h0123_4567;
          default: scratch = $urandom;
        endcase
        ring_write(REG_SCRATCH, scratch);
        ring_expect(REG_SCRATCH, scratch, "SCRATCH");
      end
      write_threshold(63);
      ring_read(REG_THRESHOLD, value);
      if (value[5:0] !== 6'd63) begin
        fail($sformatf("THRESHOLD reads %08h after a write of 63", value));
      end
      write_threshold(THRESHOLD_RESET);

      // UNMAPPED ADDRESSES
      unmapped = {8'h02, 8'h0F, 8'h14, 8'h1F, 8'h23, 8'h2F, 8'h33, 8'h4F, 8'h53, 8'h63, 8'h64, 8'h70, 8'h8F, 8'hFF};
      foreach (unmapped[i]) begin
        ring_frame(8'h00, 1'(i % 2), unmapped[i], 32'hC0DE_0000 + i, 8'h00, got, frame);
        if (!got) begin
          fail($sformatf("access to unmapped %02h did not return", unmapped[i]));
        end else begin
          check_frame(frame, 8'h00, 1'(i % 2), unmapped[i], 8'h03, "unmapped access");
          if (frame_data(frame) !== 32'hC0DE_0000 + i) begin
            fail($sformatf("unmapped access %0d to %02h returned data %08h, sent %08h", i, unmapped[i],
                           frame_data(frame), 32'hC0DE_0000 + i));
          end
        end
      end

      // FRAMES FOR OTHER ENGINES
      for (int i = 0; i < 4; i++) begin
        logic [7:0] hop;
        logic [7:0] status;

        hop = (i == 0) ? 8'h01 : (i == 1) ? 8'h02 : (i == 2) ? 8'h80 : 8'hFF;
        ring_frame(hop, 1'b1, REG_SCRATCH, 32'hBAD0_0000 + i, 8'h00, got, frame);
        if (!got) begin
          fail($sformatf("frame with hop %02h did not return", hop));
        end else begin
          check_frame(frame, hop, 1'b1, REG_SCRATCH, 8'h00, "forwarded frame");
          if (frame_data(frame) !== 32'hBAD0_0000 + i) begin
            fail($sformatf("forwarded frame data changed to %08h", frame_data(frame)));
          end
        end

        // Done already set
        status = (i % 2 == 1) ? 8'h03 : 8'h01;
        ring_frame(8'h00, 1'b1, REG_SCRATCH, 32'hD0E0_0000 + i, status, got, frame);
        if (!got) begin
          fail("frame with done set did not return");
        end else begin
          check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, status, "frame with done set");
        end
        ring_expect(REG_SCRATCH, scratch, "SCRATCH after a frame for another engine");
      end

      // RUNS OF OTHER LENGTHS
      lengths = {1, 4, 7, 9, 12};
      foreach (lengths[i]) begin
        make_frame(8'h00, 1'b1, REG_SCRATCH, 32'hFACE_0000 + i, 8'h00, bytes);
        while (bytes.size() < lengths[i]) begin
          bytes.push_back(8'($urandom));
        end
        while (bytes.size() > lengths[i]) begin
          void'(bytes.pop_back());
        end
        ring.returned = {};
        send_raw(bytes);
        wait_raw(80, got, frame);
        if (got) begin
          fail($sformatf("a run of %0d bytes returned a frame", lengths[i]));
        end
        ring_expect(REG_SCRATCH, scratch, "SCRATCH after a run of the wrong length");
      end

      // RING RESET IN MID-FRAME
      wait_background();
      background_traffic(80, profile);
      for (int cut = 1; cut <= 4; cut++) begin
        make_frame(8'h00, 1'b1, REG_SCRATCH, 32'hCC00_0000 + cut, 8'h00, bytes);
        ring.returned = {};
        fork
          send_raw(bytes);
          begin
            repeat (cut) @(posedge ring_clk);
            #(1.3);
            if (cut % 2 == 0) begin
              ring.stop_sending = 1'b1;
            end
            ring_reset(50.0);
          end
        join
        wait_raw(60, got, frame);
        if (got) begin
          fail($sformatf("a frame cut by a ring reset after byte %0d returned", cut));
        end
        ring_expect(REG_SCRATCH, scratch, "SCRATCH after a frame cut by a ring reset");
      end

      // FRAME IN THE FIRST RING CYCLE AFTER RELEASE
      for (int i = 0; i < 3; i++) begin
        @(posedge ring_clk);
        #(0.5 + 2.0 * i);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        scratch = $urandom;
        make_frame(8'h00, 1'b1, REG_SCRATCH, scratch, 8'h00, bytes);
        ring.returned = {};
        ring_rst_n <= 1'b1;
        send_raw(bytes, 1'b1);
        wait_raw(RING_TIMEOUT, got, frame);
        if (!got) begin
          fail("a frame in the first ring cycle after a ring reset did not return");
        end else begin
          check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, 8'h01, "first frame after a ring reset");
        end
        repeat (2) @(posedge ring_clk);
        ring_expect(REG_SCRATCH, scratch, "SCRATCH written in the first ring cycle after a reset");
      end

      // FRAME STARTED BEFORE RELEASE
      // The first byte is sampled on one of the last two ring edges of the
      // reset, so the run is ignored although all eight bytes follow
      for (int lead = 1; lead <= 2; lead++) begin
        @(posedge ring_clk);
        #(0.5);
        ring_rst_n = 1'b0;
        repeat (6 - lead) @(posedge ring_clk);
        make_frame(8'h00, 1'b1, REG_SCRATCH, 32'hB0FF_0000 + lead, 8'h00, bytes);
        ring.returned = {};
        fork
          send_raw(bytes, 1'b1);
          begin
            repeat (lead) @(posedge ring_clk);
            ring_rst_n <= 1'b1;
          end
        join
        wait_raw(80, got, frame);
        if (got) begin
          fail($sformatf("a frame whose first byte came %0d ring cycles before the reset ended returned", lead));
        end
        ring_expect(REG_SCRATCH, scratch, "SCRATCH after a frame that started inside a ring reset");
      end

      // FRAME DURING A CORE RESET
      fork
        core_reset(3000.0);
        begin
          #(100.0);
          ring_frame(8'h00, 1'b1, REG_SCRATCH, 32'h0BAD_CAFE, 8'h00, got, frame);
          if (!got) begin
            fail("a write during a core reset did not return");
          end else begin
            check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, 8'h03, "write during a core reset");
            if (frame_data(frame) !== 32'h0BAD_CAFE) begin
              fail($sformatf("a write during a core reset returned data %08h", frame_data(frame)));
            end
          end
          ring_frame(8'h00, 1'b0, REG_CAPACITY, 32'h5EA1_0D0E, 8'h00, got, frame);
          if (!got) begin
            fail("a read during a core reset did not return");
          end else begin
            check_frame(frame, 8'h00, 1'b0, REG_CAPACITY, 8'h03, "read during a core reset");
            if (frame_data(frame) !== 32'h5EA1_0D0E) begin
              fail($sformatf("a read during a core reset returned data %08h, sent 5ea10d0e", frame_data(frame)));
            end
          end

          // Frames for other engines, and a frame with done set, pass on with their
          // status byte unchanged
          for (int i = 0; i < 3; i++) begin
            logic [7:0] hop;
            logic [7:0] status;

            hop = (i == 0) ? 8'h01 : (i == 1) ? 8'h80 : 8'h00;
            status = (i == 2) ? 8'h01 : 8'h00;
            ring_frame(hop, 1'b1, REG_SCRATCH, 32'hF0A0_0000 + i, status, got, frame);
            if (!got) begin
              fail($sformatf("a frame with hop %02h and status %02h during a core reset did not return",
                             hop, status));
            end else begin
              check_frame(frame, hop, 1'b1, REG_SCRATCH, status, "frame passed on during a core reset");
              if (frame_data(frame) !== 32'hF0A0_0000 + i) begin
                fail($sformatf("a frame passed on during a core reset returned data %08h",
                               frame_data(frame)));
              end
            end
          end
          if (!core_reset_window) begin
            fail("the frames of the core reset case ran past the core reset");
          end
        end
      join
      wait_ready(2000);
      ring_expect(REG_SCRATCH, 32'd0, "SCRATCH after a core reset");
      ring_expect(REG_THRESHOLD, 32'd16, "THRESHOLD after a core reset");
      scratch = 32'd0;

      // Core traffic runs on while the ring resets
      wait_background();
      background_traffic(150, profile);
      ring_reset_sweep(scratch);
      core_reset_sweep();

      wait_background();
      wait_idle(40000, "traffic beside the ring");
      check_registers();
    endtask

    // A ring reset starts in each ring cycle of one write, from its first byte
    // until its return has left. A reset that starts two or more cycles before
    // the last byte arrives must drop the write.
    task automatic ring_reset_sweep(inout logic [31:0] scratch);
      logic [7:0]  bytes[$];
      logic [31:0] written;
      logic [31:0] value;
      bit          got;
      frame_t      frame;
      int          span;
      int          start;

      // SPAN OF ONE ACCESS
      written = $urandom;
      make_frame(8'h00, 1'b1, REG_SCRATCH, written, 8'h00, bytes);
      ring.returned = {};
      start = ring.edges;
      send_raw(bytes);
      wait_raw(RING_TIMEOUT, got, frame);
      span = ring.edges - start;
      if (!got) begin
        fail("write before the ring reset sweep did not return");
        return;
      end
      scratch = written;
      $display("INFO one ring write spans %0d ring cycles", span);

      for (int cycle = 0; cycle <= span + 1; cycle++) begin
        written = $urandom;
        make_frame(8'h00, 1'b1, REG_SCRATCH, written, 8'h00, bytes);
        ring.returned = {};
        fork
          send_raw(bytes);
          begin
            repeat (cycle + 1) @(posedge ring_clk);
            #(ring_period * real'((cycle * 7) % 10) / 10.0);
            if (cycle % 2 == 0) begin
              ring.stop_sending = 1'b1;
            end
            ring_reset(50.0);
          end
        join
        wait_raw(span + 10, got, frame);
        repeat (4) @(posedge ring_clk);
        ring_read(REG_SCRATCH, value);
        if (got) begin
          check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, 8'h01, "write beside a ring reset");
          if (value !== written) begin
            fail($sformatf("write returned done but SCRATCH reads %08h, written %08h", value, written));
          end
        end
        if (cycle < 6) begin
          if (got || (value !== scratch)) begin
            fail($sformatf("ring reset in cycle %0d of a write: returned %0d, SCRATCH %08h, before %08h",
                           cycle, got, value, scratch));
          end
        end else if ((value !== scratch) && (value !== written)) begin
          fail($sformatf("ring reset in cycle %0d of a write left SCRATCH %08h, neither %08h nor %08h",
                         cycle, value, scratch, written));
        end
        scratch = value;
      end
    endtask

    // A core reset of minimum length starts in each ring cycle of one write.
    // The write completes either way, with the error status only if it was
    // not carried out.
    task automatic core_reset_sweep();
      logic [7:0]  bytes[$];
      logic [31:0] written;
      logic [31:0] value;
      bit          got;
      frame_t      frame;

      for (int cycle = 0; cycle < 24; cycle++) begin
        written = $urandom | 32'h1;
        make_frame(8'h00, 1'b1, REG_SCRATCH, written, 8'h00, bytes);
        ring.returned = {};
        fork
          send_raw(bytes);
          begin
            repeat (cycle + 1) @(posedge ring_clk);
            #(ring_period * real'((cycle * 3) % 10) / 10.0);
            core_reset(50.0);
          end
        join
        wait_raw(RING_TIMEOUT, got, frame);
        wait_ready(2000);
        ring_read(REG_SCRATCH, value);
        if (!got) begin
          fail($sformatf("a write met by a core reset in ring cycle %0d did not return", cycle));
        end else if (frame[7] == 8'h03) begin
          check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, 8'h03, "write met by a core reset");
          if (value !== 32'd0) begin
            fail($sformatf("a write that returned an error left SCRATCH %08h", value));
          end
        end else begin
          check_frame(frame, 8'h00, 1'b1, REG_SCRATCH, 8'h01, "write met by a core reset");
          if ((value !== 32'd0) && (value !== written)) begin
            fail($sformatf("a write met by a core reset in ring cycle %0d left SCRATCH %08h, written %08h",
                           cycle, value, written));
          end
        end
      end
    endtask

    // RESETS FROM A RANDOM START
    task automatic test_resets();
      profile_t profile;
      bit       reverse;

      reverse = (seed % 2) == 1;
      profile = default_profile();
      profile.max_contributions = 4;
      egress_ready_percent = 80;
      start_engine(50.0, reverse ? 0.0 : 7.3);
      resets_check_engine(profile, "after the first reset");

      // CORE ALONE
      background_traffic(30, profile);
      wait_cycles(400 + int'($urandom % 200));
      core_reset(50.0);
      wait_ready(2000);
      wait_background();
      resets_check_engine(profile, "after a core reset");

      // RING ALONE
      background_traffic(20, profile);
      #(reverse ? 3.7 : 1.1);
      ring_reset(50.0);
      ring_write(REG_SCRATCH, 32'h1357_9BDF);
      ring_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after a ring reset");
      wait_background();
      resets_check_engine(profile, "after a ring reset");

      // BOTH TOGETHER
      background_traffic(30, profile);
      wait_cycles(300 + int'($urandom % 200));
      fork
        core_reset(50.0);
        begin
          #(reverse ? 0.0 : 20.0);
          ring_reset(50.0);
        end
      join
      wait_ready(2000);
      wait_background();
      resets_check_engine(profile, "after both resets");
    endtask

    task automatic resets_check_engine(input profile_t profile, input string what);
      logic [31:0] scratch;

      random_traffic(24, profile);
      scratch = $urandom;
      ring_write(REG_SCRATCH, scratch);
      ring_expect(REG_SCRATCH, scratch, "SCRATCH");
      wait_idle(20000, what);
      check_registers();
    endtask

    // RANDOM
    task automatic test_random();
      profile_t profile;

      profile = default_profile();
      profile.max_contributions = 16;
      profile.dense_percent = 35;
      profile.max_entries = 36;
      profile.single_percent = 25;
      profile.gap_percent = 15;
      profile.set_pool = 12;
      egress_ready_percent = 50;
      random_traffic(70, profile);
      wait_idle(40000, "random at T 16");

      write_threshold(2);
      egress_ready_percent = 95;
      profile.set_pool = 256;
      random_traffic(60, profile);
      wait_idle(40000, "random at T 2");

      write_threshold(32);
      egress_ready_percent = 20;
      profile.set_pool = 5;
      random_traffic(50, profile);
      wait_idle(60000, "random at T 32");
      check_registers();
    endtask

    // EGRESS HOLD
    // More blocks complete while egress is held than the encoder buffers.
    // Every result must still leave whole and under its own tag. A core reset
    // ahead of each case starts it from an empty engine, so that a block lost
    // in one case cannot hide a fault in the next.
    task automatic test_egress_hold();
      egress_ready_percent = 100;
      held_dense_blocks();
      core_reset(60.0);
      wait_ready(2000);
      held_list_blocks();
      core_reset(60.0);
      wait_ready(2000);
      held_random();
      check_registers();
    endtask

    function automatic bf16_t small_integer(input int value);
      int top;

      top = 7;
      while (!value[top]) begin
        top--;
      end
      return {1'b0, 8'(127 + top), 7'(value << (7 - top))};
    endfunction

    // Nineteen one-beat list blocks of slice 1, each in its own set. Block k
    // holds k + 1 at element k and 2.0 at element k + 50.
    task automatic held_list_blocks();
      localparam int BLOCKS = 19;
      block_plan plan;
      int        indices[$];
      bf16_t     values[$];

      egress_stopped = 1'b1;
      for (int k = 0; k < BLOCKS; k++) begin
        plan = new_plan(14'((32'h1D + 28 * k) % SETS), 1);
        indices = {k, k + 50};
        values = {small_integer(k + 1), 16'h4000};
        plan.parts.push_back(sparse_contribution(k % PORTS, plan.tag, 4'd0, indices, values));
        plan.slab = 1'b0;
        release_plan(plan);
      end
      wait_ports(1000, "list blocks behind a held egress");
      wait_cycles(2000);
      if (results_seen != 0) begin
        fail($sformatf("%0d results left egress while egress_ready was low", results_seen));
      end

      egress_stopped = 1'b0;
      egress_ready_percent = 100;
      wait_idle(5000, "list blocks behind a held egress");
    endtask

    // Eighteen one-contribution dense blocks over the four slices complete
    // while egress is held, then drain with egress ready every tenth cycle
    task automatic held_dense_blocks();
      localparam int BLOCKS = 18;
      block_plan plan;

      egress_stopped = 1'b1;
      for (int k = 0; k < BLOCKS; k++) begin
        plan = new_plan(14'(256 * 3 + (32'h1C + 33 * k) % SETS), 1);
        plan.parts.push_back(exact_dense(k % PORTS, plan.tag, 0, 0));
        release_plan(plan);
      end
      wait_ports(3000, "dense blocks behind a held egress");
      wait_cycles(1500);

      egress_stopped = 1'b0;
      egress_ready_every = 10;
      wait_idle(20000, "dense blocks behind a slow egress");
      egress_ready_every = 0;
    endtask

    // Random traffic while egress stops for long stretches
    task automatic held_random();
      profile_t profile;

      profile = default_profile();
      profile.max_contributions = 3;
      profile.queue_target = 16;
      background_traffic(40, profile);
      for (int round = 0; round < 30; round++) begin
        if (!background_busy && ports_empty() && (plans_open.size() == 0)) begin
          break;
        end
        egress_stopped = 1'b1;
        wait_cycles(1200);
        egress_stopped = 1'b0;
        egress_ready_percent = 40;
        wait_cycles(300);
      end
      egress_ready_percent = 100;
      wait_background();
      wait_idle(10000, "random traffic with egress held");
    endtask

    // SLAB RESERVE
    // Slice 0 holds six open slab blocks and a complete list block converted
    // for its drain, which waits behind a full encoder. A seventh open block
    // may then take the last free slab, because the contract allows seven.
    task automatic test_slab_reserve();
      block_plan plans[$];
      block_plan plan;
      block_plan seventh;
      int        indices[$];
      int        waits;

      egress_ready_percent = 100;
      for (int i = 0; i < SLAB_BLOCKS - 1; i++) begin
        plan = new_plan(14'(256 * 60 + 4 * i), 2);
        plan.parts.push_back(exact_dense(i % PORTS, plan.tag, 1, 10));
        plan.parts.push_back(exact_dense((i + 1) % PORTS, plan.tag, 1, 10));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(3000, "six slab blocks in slice 0");
      wait_cycles(100);

      // Sixteen results of slices 1 to 3 fill the encoder
      egress_stopped = 1'b1;
      for (int i = 0; i < 16; i++) begin
        plan = new_plan(14'(256 * 61 + 1 + i % 3 + 4 * (i / 3)), 1);
        plan.parts.push_back(exact_dense(1 + i % 3, plan.tag, 0, 10));
        release_plan(plan);
      end
      wait_ports(3000, "sixteen results behind a held egress");
      wait_cycles(1000);

      // Two list blocks of slice 0 complete
      for (int i = 0; i < 2; i++) begin
        plan = new_plan(14'(256 * 62 + 4 * i), 1);
        indices = {17 + 40 * i};
        plan.parts.push_back(listed_sparse(2 + i, plan.tag, 0, indices));
        plan.slab = 1'b0;
        release_plan(plan);
      end
      wait_ports(1000, "two list blocks in slice 0");
      wait_cycles(500);

      seventh = new_plan(14'(256 * 60 + 4 * (SLAB_BLOCKS - 1)), 1);
      seventh.parts.push_back(exact_dense(1, seventh.tag, 0, 10));
      release_plan(seventh);
      wait_cycles(2000);
      if (seventh.parts[0].last_taken < 0) begin
        fail($sformatf("the seventh slab block of slice 0 took %0d of its %0d beats while egress was held",
                       (port_parts[1].size() > 0) && (port_parts[1][0] == seventh.parts[0]) ? port_beat[1] : 0,
                       DENSE_BEATS));
      end
      read_counter(slice_register(REG_SLAB_WAITS, 0), waits);
      if (waits != 0) begin
        fail($sformatf("SLAB_WAITS0 reads %0d with seven slab blocks open in slice 0", waits));
      end

      egress_stopped = 1'b0;
      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(10000, "seventh slab block in slice 0");
      check_registers();
    endtask

    // THRESHOLD AT LOOKUP
    // Block Y holds the crossbar grant of its slice with valid low between
    // beats while block X is looked up on another port. T then falls from 32
    // to 0 before X's first beat passes the crossbar. X opened at T = 32, so
    // its four entries keep it a list.
    task automatic test_threshold_lookup();
      egress_ready_percent = 100;
      for (int slice = 0; slice < SLICES - 1; slice++) begin
        threshold_straddle(slice, 0, slice % 2 == 1);
      end
      threshold_straddle(SLICES - 1, SLAB_BLOCKS, 1'b1);
      for (int slice = 0; slice < SLICES; slice++) begin
        threshold_behind(slice);
      end
      write_threshold(THRESHOLD_RESET);
      check_registers();
    endtask

    // With hit_first the further lookup behind the write comes from port 2, which the
    // crossbar serves first once the holder on port 1 ends, so that contribution opens
    // the block and must carry the T of the first lookup.
    task automatic threshold_straddle(input int slice, input int slab_blocks, input bit hit_first);
      block_plan   plans[$];
      block_plan   plan;
      block_plan   holder;
      block_plan   looked;
      block_plan   later;
      int          indices[$];
      int          conversions;
      int          first_port;
      int          further_port;
      logic [13:0] base;

      first_port = hit_first ? 0 : 2;
      further_port = hit_first ? 2 : 0;
      base = 14'(256 * (8 + 4 * slice) + slice);
      write_threshold(32);
      for (int i = 0; i < slab_blocks; i++) begin
        plan = new_plan(base + 14'(4 * (2 + i)), 2);
        plan.parts.push_back(exact_dense(3 * (i % 2), plan.tag, 1, 10));
        plan.parts.push_back(exact_dense(3 * ((i + 1) % 2), plan.tag, 1, 10));
        hold_plan(plan);
        plans.push_back(plan);
        push_part(plan.parts[0]);
      end
      wait_ports(3000, "slab blocks ahead of a threshold write");
      wait_cycles(100);

      holder = new_plan(base, 2);
      holder.parts.push_back(exact_sparse(1, holder.tag, 1, 20, 100));
      holder.parts[0].gaps = {0, 1 + int'($urandom % 150), PORT_HOLD};
      holder.parts.push_back(exact_sparse(1, holder.tag, 1, 2));
      holder.slab = 1'b0;
      looked = new_plan(base + 14'(4), 3);
      indices = {9, 60, 101};
      looked.parts.push_back(listed_sparse(first_port, looked.tag, 2, indices));
      indices = {};
      looked.parts.push_back(listed_sparse(further_port, looked.tag, 2, indices));
      indices = {33};
      looked.parts.push_back(listed_sparse(first_port, looked.tag, 2, indices));
      looked.slab = 1'b0;
      hold_plan(holder);
      hold_plan(looked);

      push_part(holder.parts[0]);
      for (int i = 0; (i < 2000) && !((port_parts[1].size() > 0) && (port_parts[1][0] == holder.parts[0]) &&
                                       (port_beat[1] >= 2)); i++) begin
        @(posedge core_clk);
      end
      push_part(looked.parts[0]);
      for (int i = 0; (i < 2000) && (looked.parts[0].first_taken < 0); i++) begin
        @(posedge core_clk);
      end
      if ((holder.parts[0].first_taken < 0) || (looked.parts[0].first_taken < 0)) begin
        fail($sformatf("the first beats of tags %0h and %0h were not taken", holder.tag, looked.tag));
      end
      wait_cycles(30);
      ring_expect(REG_CONTRIBUTIONS, 32'(looked_up), "CONTRIBUTIONS before the threshold write");

      write_threshold(0);

      // A further lookup of the waiting block, and a block of the slice opened after the
      // write, leave the waiting block's T alone
      push_part(looked.parts[1]);
      later = new_plan(base + 14'(4 * 12), 2);
      indices = {};
      later.parts.push_back(listed_sparse(3, later.tag, 1, indices));
      later.parts.push_back(listed_sparse(3, later.tag, 1, indices));
      later.slab = 1'b0;
      hold_plan(later);
      push_part(later.parts[0]);
      for (int i = 0; (i < 2000) && ((later.parts[0].first_taken < 0) || (looked.parts[1].first_taken < 0)); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(30);
      ring_expect(REG_CONTRIBUTIONS, 32'(looked_up), "CONTRIBUTIONS after a lookup behind the threshold write");

      resume_port(1);
      for (int i = 0; (i < 2000) && (holder.parts[0].last_taken < 0); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(100);
      read_counter(slice_register(REG_CONVERSIONS, slice), conversions);
      if (conversions != slab_blocks) begin
        fail($sformatf("CONVERSIONS%0d reads %0d with %0d slab blocks and a list block opened at T = 32 past the crossbar after a write of T = 0",
                       slice, conversions, slab_blocks));
      end

      push_part(holder.parts[1]);
      push_part(looked.parts[2]);
      push_part(later.parts[1]);
      foreach (plans[i]) begin
        push_part(plans[i].parts[1]);
      end
      wait_idle(10000, $sformatf("list blocks in slice %0d across a threshold write", slice));
    endtask

    // SECOND LOOKUP IN THE NEXT CYCLE
    // Two of three contributions of one block are taken together on ports 0 and 2 at
    // T = 0 while the holder on port 1 keeps the slice's crossbar grant. A lookup from
    // port 2 just before makes the issue order 0 then 2, so the lookup from port 2 hits
    // the way that the one ahead is still writing. Port 2 crosses first and opens the
    // block, which must take T = 0 and convert before its last contribution.
    task automatic threshold_behind(input int slice);
      block_plan   holder;
      block_plan   primer;
      block_plan   paired;
      int          indices[$];
      int          conversions;
      int          conversions_before;
      logic [13:0] base;

      base = 14'(256 * (32 + slice) + slice);
      write_threshold(32);
      read_counter(slice_register(REG_CONVERSIONS, slice), conversions_before);
      holder = new_plan(base, 2);
      holder.parts.push_back(exact_sparse(1, holder.tag, 1, 20, 100));
      holder.parts[0].gaps = {0, 1 + int'($urandom % 150), PORT_HOLD};
      holder.parts.push_back(exact_sparse(1, holder.tag, 1, 2));
      holder.slab = 1'b0;
      hold_plan(holder);
      push_part(holder.parts[0]);
      for (int i = 0; (i < 2000) && !((port_parts[1].size() > 0) && (port_parts[1][0] == holder.parts[0]) &&
                                       (port_beat[1] >= 2)); i++) begin
        @(posedge core_clk);
      end
      write_threshold(0);

      primer = new_plan(14'(256 * (32 + slice) + 32 + (slice + 1) % SLICES), 1);
      indices = {5};
      primer.parts.push_back(listed_sparse(2, primer.tag, 0, indices));
      hold_plan(primer);
      push_part(primer.parts[0]);
      for (int i = 0; (i < 2000) && (primer.parts[0].last_taken < 0); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(30);

      paired = new_plan(base + 14'(4), 3);
      indices = {17};
      paired.parts.push_back(listed_sparse(0, paired.tag, 2, indices));
      indices = {70};
      paired.parts.push_back(listed_sparse(2, paired.tag, 2, indices));
      indices = {};
      paired.parts.push_back(listed_sparse(3, paired.tag, 2, indices));
      paired.slab = 1'b1;
      hold_plan(paired);
      push_part(paired.parts[0]);
      push_part(paired.parts[1]);
      for (int i = 0; (i < 2000) && ((paired.parts[0].first_taken < 0) || (paired.parts[1].first_taken < 0)); i++) begin
        @(posedge core_clk);
      end
      if (paired.parts[0].first_taken != paired.parts[1].first_taken) begin
        fail($sformatf("the two contributions of tag %0h were taken in cycles %0d and %0d", paired.tag,
                       paired.parts[0].first_taken, paired.parts[1].first_taken));
      end
      wait_cycles(30);

      resume_port(1);
      for (int i = 0; (i < 2000) && (holder.parts[0].last_taken < 0); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(100);
      read_counter(slice_register(REG_CONVERSIONS, slice), conversions);
      if (conversions != conversions_before + 1) begin
        fail($sformatf("CONVERSIONS%0d went from %0d to %0d with one block opened at T = 0 behind a list block",
                       slice, conversions_before, conversions));
      end

      push_part(holder.parts[1]);
      push_part(paired.parts[2]);
      wait_idle(10000, $sformatf("a block of slice %0d looked up twice in a row at T = 0", slice));
    endtask

    // SLOT THRESHOLDS
    // Blocks of one slice are looked up at T = 15 while another block of the slice holds
    // its crossbar grant, so their first beats wait across later lookups of the slice and
    // a write of T = 0. Each keeps T = 15 and stays a list with 15 entries. Two rounds put
    // such blocks in 28 of the 32 slots.
    task automatic threshold_slots_round(input int slice, input int round, input int waiting,
                                         inout block_plan plans[$]);
      block_plan   holder;
      block_plan   plan;
      block_plan   blocks[$];
      int          indices[$];
      int          conversions;
      logic [13:0] base;

      base = 14'(256 * (20 + 2 * round) + slice);
      write_threshold(15);
      holder = new_plan(base, 2);
      holder.parts.push_back(exact_sparse(1, holder.tag, 1, 15, 100));
      holder.parts[0].gaps = {0, 1 + int'($urandom % 150), PORT_HOLD};
      holder.parts.push_back(listed_sparse(1, holder.tag, 1, indices));
      holder.slab = 1'b0;
      hold_plan(holder);
      plans.push_back(holder);
      push_part(holder.parts[0]);
      for (int i = 0; (i < 2000) && !((port_parts[1].size() > 0) && (port_parts[1][0] == holder.parts[0]) &&
                                       (port_beat[1] >= 2)); i++) begin
        @(posedge core_clk);
      end

      for (int i = 0; i < waiting; i++) begin
        plan = new_plan(base + 14'(4 * (i + 1)), 3);
        indices = {i % ELEMENTS};
        plan.parts.push_back(listed_sparse(i % 3 == 0 ? 0 : i % 3 + 1, plan.tag, 2, indices));
        indices = {};
        for (int entry = 0; entry < 14; entry++) begin
          indices.push_back((i + 9 * (entry + 1)) % ELEMENTS);
        end
        plan.parts.push_back(listed_sparse(2, plan.tag, 2, indices));
        indices = {};
        plan.parts.push_back(listed_sparse(3, plan.tag, 2, indices));
        plan.slab = 1'b0;
        hold_plan(plan);
        plans.push_back(plan);
        blocks.push_back(plan);
        push_part(plan.parts[0]);
      end
      for (int i = 0; (i < 3000) && (blocks[$].parts[0].first_taken < 0); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(50);
      write_threshold(0);

      // A lookup of the slice after the write
      plan = new_plan(base + 14'(4 * (waiting + 1)), 2);
      indices = {};
      plan.parts.push_back(listed_sparse(3, plan.tag, 1, indices));
      plan.parts.push_back(listed_sparse(3, plan.tag, 1, indices));
      plan.slab = 1'b0;
      hold_plan(plan);
      plans.push_back(plan);
      push_part(plan.parts[0]);
      for (int i = 0; (i < 3000) && (plan.parts[0].first_taken < 0); i++) begin
        @(posedge core_clk);
      end
      wait_cycles(30);

      resume_port(1);
      wait_ports(5000, "blocks waiting at the crossbar across a threshold write");
      foreach (blocks[i]) begin
        push_part(blocks[i].parts[1]);
      end
      wait_ports(5000, "second contributions at T = 15");
      wait_cycles(100);
      read_counter(slice_register(REG_CONVERSIONS, slice), conversions);
      if (conversions != 0) begin
        fail($sformatf("CONVERSIONS%0d reads %0d with list blocks of 15 entries opened at T = 15 (round %0d)",
                       slice, conversions, round));
      end
    endtask

    task automatic threshold_slots();
      block_plan plans[$];

      for (int slice = 0; slice < SLICES; slice++) begin
        plans = {};
        threshold_slots_round(slice, 0, 21, plans);
        threshold_slots_round(slice, 1, 7, plans);
        foreach (plans[i]) begin
          for (int part = 1; part < plans[i].parts.size(); part++) begin
            if (plans[i].parts[part].first_taken < 0) begin
              push_part(plans[i].parts[part]);
            end
          end
        end
        wait_idle(30000, $sformatf("blocks in every slot of slice %0d", slice));
      end
      write_threshold(THRESHOLD_RESET);
      check_registers();
    endtask

    // RUN SELECTION
    task automatic run_test();
      case (test_name)
        "workload": begin
          watchdog_ns = 100000.0;
          start_engine(100.0);
          test_workload();
        end
        "sparse": begin
          watchdog_ns = 200000.0;
          start_engine(100.0);
          test_sparse();
        end
        "directory": begin
          watchdog_ns = 200000.0;
          start_engine(100.0);
          test_directory();
        end
        "slab": begin
          watchdog_ns = 300000.0;
          start_engine(100.0);
          test_slab();
          restart_engine();
          test_slab_reserve();
          restart_engine();
          test_threshold_lookup();
        end
        "tables": begin
          watchdog_ns = 250000.0;
          start_engine(100.0);
          test_dispatch();
          test_frontend();
          restart_engine();
          threshold_slots();
        end
        "fp": begin
          watchdog_ns = 100000.0;
          start_engine(100.0);
          test_fp();
        end
        "reset": begin
          watchdog_ns = 200000.0;
          start_engine(100.0);
          test_reset();
        end
        "ring": begin
          watchdog_ns = 300000.0;
          start_engine(100.0);
          test_ring();
        end
        "resets": begin
          watchdog_ns = 200000.0;
          test_resets();
        end
        "random": begin
          watchdog_ns = 400000.0;
          start_engine(100.0);
          test_random();
          restart_engine();
          test_egress_hold();
        end
        default: begin
          fail($sformatf("no test named %s", test_name));
        end
      endcase
    endtask

  endclass

  // START
  sequences bench;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    egress_ready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      ingress_valid[p] = 1'b0;
      ingress_data[p] = 64'd0;
      ingress_header[p] = 24'd0;
      port_parts[p] = {};
      port_beat[p] = 0;
      port_wait[p] = 0;
      port_gap[p] = 0;
      port_gap_known[p] = 1'b0;
      port_presenting[p] = 1'b0;
      port_withdraw[p] = 1'b0;
      port_record[p] = null;
      port_taken[p] = null;
      port_discard[p] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      open_per_slice[s] = 0;
      slabs_per_slice[s] = 0;
      blocks_done[s] = 0;
      conversions_min[s] = 0;
      conversions_max[s] = 0;
    end
    for (int s = 0; s < SETS; s++) begin
      open_per_set[s] = 0;
    end
    errors = 0;
    watchdog_ns = 0.0;
    core_cycle = 0;
    accepted_total = 0;
    pending_results = 0;
    bench_threshold = THRESHOLD_RESET;
    threshold_next = THRESHOLD_RESET;
    threshold_writing = 1'b0;
    core_reset_window = 1'b1;
    looked_up = 0;
    results_seen = 0;
    sparse_results = 0;
    egress_stalls = 0;
    set_waits_allowed = 1'b0;
    slot_waits_allowed = 1'b0;
    slab_waits_allowed = 1'b0;
    cut_results = 0;
    background_busy = 1'b0;
    noise_on_idle = 1'b1;
    egress_ready_percent = 100;
    egress_ready_every = 0;
    egress_stopped = 1'b0;
    egress_checking = 1'b0;
    egress_held = 1'b0;
    result_open = 1'b0;
    core_reset_edges = 0;
    core_release_edges = 0;
    sweep_cycles = -1;
    reset_checks_on = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    saturate = $test$plusargs("saturate");
    void'($urandom(seed));

    // The ring clock stays within 1% of 10 ns and drifts against the core clock
    ring_period = 10.0 + 0.001 * real'(seed % 40) + 0.0123;
    ring_phase = 0.31 + 0.77 * real'(seed % 11);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    if (self_test() != 0) begin
      fail("reference model self-test");
    end

    bench = new();
    bench.run_test();

    $display("INFO %0d cycles, %0d beats in, %0d contributions and %0d results since the last core reset, %0d results cut",
             core_cycle, accepted_total, looked_up, results_seen, cut_results);
    if (errors == 0 && (ring.errors != 0)) begin
      fail($sformatf("%0d ring monitor errors", ring.errors));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: %s still running at cycle %0d", test_name, core_cycle);
    $finish;
  end

endmodule
