// Gated single-port SRAM wrappers against their macros clocked on every edge.
module sram_tb;

  localparam realtime PERIOD = 1.0;
  localparam int REPORT_LIMIT = 10;
  localparam int RANDOM_CYCLES = 50000;
  localparam int IDLE_CYCLES = 2000;

  logic        clk;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] wide_data;
  logic [63:0] wide_reference;
  logic [33:0] narrow_data;
  logic [33:0] narrow_reference;

  // WRAPPERS
  sram_256x64 wide (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  sram_256x34 narrow (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[33:0]),
    .read_data  (narrow_data)
  );

  // REFERENCES
  fakeram_256x64 wide_model (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (wide_reference)
  );

  fakeram7_256x34 narrow_model (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[33:0]),
    .rd_out  (narrow_reference)
  );

  bind fakeram_256x64 clock_pulse_check pulse_check (.clock(clk));
  bind fakeram7_256x34 clock_pulse_check pulse_check (.clock(clk));

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int cycles = 0;
  int accesses = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL %s", message);
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      cycles++;
      if (enable === 1'b1) begin
        accesses++;
      end
    end
  end

  // read_data changes only at the rising edge, so it is compared in the low phase
  initial begin
    forever begin
      @(negedge clk);
      if (checking) begin
        if (wide_data === wide_reference) begin
          passed++;
        end else begin
          fail($sformatf("sram_256x64 read %h, macro on the free clock %h at %0.3f ns",
                         wide_data, wide_reference, $realtime));
        end
        if (narrow_data === narrow_reference) begin
          passed++;
        end else begin
          fail($sformatf("sram_256x34 read %h, macro on the free clock %h at %0.3f ns",
                         narrow_data, narrow_reference, $realtime));
        end
      end
    end
  end

  // RANDOM STIMULUS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_random() % 100 < 64'(percent);
  endfunction

  // Anywhere in the cycle except on the rising edge itself
  function automatic realtime random_delay();
    return PERIOD * real'(1 + next_random() % 998) / 1000.0;
  endfunction

  // Half the addresses fall in a window of four words, so reads often meet recent writes
  function automatic logic [7:0] random_address();
    if (chance(50)) begin
      return 8'(next_random() % 4);
    end
    return 8'(next_random());
  endfunction

  // CYCLES
  // The values driven in one cycle are taken at the next rising edge.
  task automatic access(input logic next_enable, input logic next_write, input logic [7:0] next_address,
                        input logic [63:0] next_data, input realtime delay = PERIOD / 10);
    @(posedge clk);
    #(delay);
    enable = next_enable;
    write = next_write;
    address = next_address;
    write_data = next_data;
  endtask

  task automatic read(input logic [7:0] next_address);
    access(1'b1, 1'b0, next_address, next_random());
  endtask

  task automatic store(input logic [7:0] next_address, input logic [63:0] next_data);
    access(1'b1, 1'b1, next_address, next_data);
  endtask

  // Write and data change too, since they must not matter while the macro is idle
  task automatic idle(input int count = 1);
    repeat (count) begin
      access(1'b0, chance(50), random_address(), next_random(), random_delay());
    end
  endtask

  task automatic random_access(input int percent);
    access(chance(percent), chance(40), random_address(), next_random(), random_delay());
  endtask

  // The enable swings several times in the high phase and settles on its value for the
  // next edge, either still in the high phase or in the low phase
  task automatic swinging_access(input logic next_enable, input logic next_write,
                                 input logic [7:0] next_address);
    @(posedge clk);
    #(PERIOD / 20);
    write = next_write;
    address = next_address;
    write_data = next_random();
    enable = ~next_enable;
    #(PERIOD / 10);
    enable = next_enable;
    #(PERIOD / 10);
    enable = ~next_enable;
    #(PERIOD / 20);
    enable = next_enable;
    #(PERIOD / 20);
    enable = ~next_enable;
    #(chance(50) ? PERIOD / 10 : PERIOD * 0.3);
    enable = next_enable;
  endtask

  // The enable is unknown in the high phase of a cycle and low by its edge. It leaves the
  // high phase at either value. Verilator has no X, so the unknown is also driven as both
  // values in turn.
  task automatic unknown_idle();
    @(posedge clk);
    #(PERIOD / 20);
    write = chance(50);
    address = random_address();
    write_data = next_random();
    enable = 1'bx;
    #(PERIOD / 10);
    enable = 1'b1;
    #(PERIOD / 10);
    enable = 1'bx;
    #(PERIOD / 10);
    enable = 1'b0;
    #(PERIOD / 20);
    enable = 1'bx;
    #(PERIOD / 20);
    enable = chance(50);
    #(chance(50) ? PERIOD / 10 : PERIOD * 0.4);
    enable = 1'b0;
  endtask

  // RUN
  logic [63:0] saved [256];

  initial begin
    logic [7:0] row;

    enable = 1'b0;
    write = 1'b0;
    address = 8'd0;
    write_data = 64'd0;

    // Unwritten words, and the output before the first read, differ between the two macros
    // when the simulator fills them with random values, so checking starts after every word
    // has been written and read once
    idle(4);
    for (int n = 0; n < 256; n++) begin
      store(8'(n), next_random());
    end
    read(8'd0);
    idle();
    @(posedge clk);
    checking = 1'b1;

    // Read after a write, with and without a gated cycle between them
    for (int n = 0; n < 32; n++) begin
      row = random_address();
      store(row, next_random());
      read(row);
      store(row, next_random());
      idle();
      read(row);
      idle(1 + int'(next_random() % 3));
    end

    // Back-to-back accesses, with a read and a write of the same word in one cycle
    for (int n = 0; n < 200; n++) begin
      row = random_address();
      access(1'b1, chance(50), row, next_random(), random_delay());
      if (chance(20)) begin
        store(row, next_random());
        read(row);
      end
    end

    // Accesses right after long idle stretches
    for (int n = 0; n < 8; n++) begin
      idle(100 + int'(next_random() % 200));
      if (chance(50)) begin
        read(random_address());
      end else begin
        store(random_address(), next_random());
      end
      read(random_address());
      idle();
    end

    // An enable that rises or falls in every cycle, starting in either state
    for (int n = 0; n < 400; n++) begin
      access(1'(n % 2), chance(50), random_address(), next_random(), random_delay());
    end
    idle();
    for (int n = 0; n < 400; n++) begin
      access(1'(n % 2 == 0), chance(50), random_address(), next_random(), random_delay());
    end

    // An enable that swings while the clock is high
    for (int n = 0; n < 400; n++) begin
      swinging_access(chance(50), chance(50), random_address());
    end

    // An unknown enable in the high phase of a cycle that is idle at its edge, both after an
    // access and after an idle cycle
    for (int n = 0; n < 200; n++) begin
      if (chance(50)) begin
        read(random_address());
      end else begin
        idle();
      end
      unknown_idle();
      read(random_address());
    end

    // Long random runs at low and high duty
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(10);
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(90);
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(50);
    end

    // Words written before a stretch idle as in reset come back intact after it
    for (int n = 0; n < 256; n++) begin
      saved[n] = next_random();
      store(8'(n), saved[n]);
    end
    idle(IDLE_CYCLES);
    for (int n = 0; n <= 256; n++) begin
      if (n < 256) begin
        read(8'(n));
      end else begin
        idle();
      end
      @(negedge clk);
      if (n > 0) begin
        if (wide_data === saved[n - 1] && narrow_data === saved[n - 1][33:0]) begin
          passed++;
        end else begin
          fail($sformatf("word %0d after the idle stretch read %h and %h, written %h",
                         n - 1, wide_data, narrow_data, saved[n - 1]));
        end
      end
    end

    // Each gated macro clock pulses exactly once in every access cycle, at full width
    #(PERIOD / 10);
    foreach (clock_pulse::pulses[path]) begin
      if (clock_pulse::narrow[path] == 0) begin
        passed++;
      end else begin
        fail($sformatf("%s gave %0d narrow pulses", path, clock_pulse::narrow[path]));
      end
      if (clock_pulse::starts_with(path, "sram_tb.wide.") ||
          clock_pulse::starts_with(path, "sram_tb.narrow.")) begin
        $display("%s: %0d pulses in %0d cycles", path, clock_pulse::pulses[path], cycles);
        if (clock_pulse::pulses[path] == accesses) begin
          passed++;
        end else begin
          fail($sformatf("%s pulsed %0d times for %0d accesses",
                         path, clock_pulse::pulses[path], accesses));
        end
      end
    end
    if (clock_pulse::pulses.num() != 4) begin
      fail($sformatf("%0d macro clocks checked, expected 4", clock_pulse::pulses.num()));
    end

    $finish;
  end

  // The count is printed last, after the simulator's own closing message
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
