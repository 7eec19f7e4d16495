// Gated register file wrapper against its macro clocked on every edge.
module regfile_tb;

  localparam realtime PERIOD = 1.0;
  localparam int REPORT_LIMIT = 10;
  localparam int RANDOM_CYCLES = 40000;
  localparam int IDLE_CYCLES = 2000;

  logic        clk;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] read_reference;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // WRAPPER
  regfile_128x64 dut (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // REFERENCE
  fakeregfile_128x64 model (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_reference),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  bind fakeregfile_128x64 clock_pulse_check read_clock_check (.clock(rclk));
  bind fakeregfile_128x64 clock_pulse_check write_clock_check (.clock(wclk));

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int cycles = 0;
  int reads = 0;
  int writes = 0;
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
      if (read_enable === 1'b1) begin
        reads++;
      end
      if (write_enable === 1'b1) begin
        writes++;
      end
    end
  end

  // read_data changes only at the rising edge, so it is compared in the low phase
  initial begin
    forever begin
      @(negedge clk);
      if (checking) begin
        if (read_data === read_reference) begin
          passed++;
        end else begin
          fail($sformatf("regfile_128x64 read %h, macro on the free clock %h at %0.3f ns",
                         read_data, read_reference, $realtime));
        end
      end
    end
  end

  // RANDOM STIMULUS
  longint unsigned random_state = 64'h6A09_E667_F3BC_C909;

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

  // Half the rows fall in a window of four, so reads often meet recent writes
  function automatic logic [6:0] random_row();
    if (chance(50)) begin
      return 7'(next_random() % 4);
    end
    return 7'(next_random());
  endfunction

  function automatic logic [63:0] random_mask();
    case (next_random() % 6)
      0:       return '1;
      1:       return '0;
      2:       return 64'd1 << (next_random() % 64);
      3:       return 64'hFF << (8 * (next_random() % 8));
      default: return next_random();
    endcase
  endfunction

  // CYCLES
  // The values driven in one cycle are taken at the next rising edge.
  task automatic access(input logic next_read, input logic [6:0] next_read_row,
                        input logic next_write, input logic [6:0] next_write_row,
                        input logic [63:0] next_data, input logic [63:0] next_mask,
                        input realtime delay = PERIOD / 10);
    @(posedge clk);
    #(delay);
    read_enable = next_read;
    read_address = next_read_row;
    write_enable = next_write;
    write_address = next_write_row;
    write_data = next_data;
    write_mask = next_mask;
  endtask

  task automatic read(input logic [6:0] row);
    access(1'b1, row, 1'b0, random_row(), next_random(), random_mask());
  endtask

  task automatic store(input logic [6:0] row, input logic [63:0] mask = random_mask());
    access(1'b0, random_row(), 1'b1, row, next_random(), mask);
  endtask

  task automatic idle(input int count = 1);
    repeat (count) begin
      access(1'b0, random_row(), 1'b0, random_row(), next_random(), random_mask(),
             random_delay());
    end
  endtask

  task automatic random_access(input int read_percent, input int write_percent);
    access(chance(read_percent), random_row(), chance(write_percent), random_row(), next_random(),
           random_mask(), random_delay());
  endtask

  // Both enables swing several times in the high phase and settle on their values for the
  // next edge, either still in the high phase or in the low phase
  task automatic swinging_access(input logic next_read, input logic next_write);
    @(posedge clk);
    #(PERIOD / 20);
    read_address = random_row();
    write_address = random_row();
    write_data = next_random();
    write_mask = random_mask();
    read_enable = ~next_read;
    write_enable = next_write;
    #(PERIOD / 10);
    read_enable = next_read;
    write_enable = ~next_write;
    #(PERIOD / 10);
    read_enable = ~next_read;
    #(PERIOD / 20);
    read_enable = next_read;
    write_enable = next_write;
    #(PERIOD / 20);
    read_enable = ~next_read;
    write_enable = ~next_write;
    #(chance(50) ? PERIOD / 10 : PERIOD * 0.3);
    read_enable = next_read;
    #(chance(50) ? PERIOD / 20 : PERIOD * 0.3);
    write_enable = next_write;
  endtask

  // One or both enables are unknown in the high phase of a cycle and low by its edge. They
  // leave the high phase at either value. Verilator has no X, so the unknown is also driven
  // as both values in turn.
  task automatic unknown_idle(input bit unknown_read, input bit unknown_write);
    @(posedge clk);
    #(PERIOD / 20);
    read_address = random_row();
    write_address = random_row();
    write_data = next_random();
    write_mask = random_mask();
    read_enable = unknown_read ? 1'bx : 1'b0;
    write_enable = unknown_write ? 1'bx : 1'b0;
    #(PERIOD / 10);
    read_enable = unknown_read;
    write_enable = unknown_write;
    #(PERIOD / 10);
    read_enable = unknown_read ? 1'bx : 1'b0;
    write_enable = unknown_write ? 1'bx : 1'b0;
    #(PERIOD / 10);
    read_enable = 1'b0;
    write_enable = 1'b0;
    #(PERIOD / 20);
    read_enable = unknown_read ? 1'bx : 1'b0;
    write_enable = unknown_write ? 1'bx : 1'b0;
    #(PERIOD / 20);
    read_enable = unknown_read & chance(50);
    write_enable = unknown_write & chance(50);
    #(chance(50) ? PERIOD / 10 : PERIOD * 0.4);
    read_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  // RUN
  logic [63:0] saved [128];

  initial begin
    logic [6:0] row;

    read_enable = 1'b0;
    read_address = 7'd0;
    write_enable = 1'b0;
    write_address = 7'd0;
    write_data = 64'd0;
    write_mask = 64'd0;

    // Unwritten rows, and the output before the first read, differ between the two macros
    // when the simulator fills them with random values, so checking starts after every row
    // has been written in full and read once
    idle(4);
    for (int n = 0; n < 128; n++) begin
      store(7'(n), '1);
    end
    read(7'd0);
    idle();
    @(posedge clk);
    checking = 1'b1;

    // Read after a write, with and without a gated cycle between them
    for (int n = 0; n < 32; n++) begin
      row = random_row();
      store(row);
      read(row);
      store(row);
      idle();
      read(row);
      idle(1 + int'(next_random() % 3));
    end

    // A read and a write of the same row in one cycle return the old row
    for (int n = 0; n < 64; n++) begin
      row = random_row();
      access(1'b1, row, 1'b1, row, next_random(), random_mask());
      read(row);
      if (chance(50)) begin
        idle();
      end
    end

    // Back-to-back reads, writes, and both at once
    for (int n = 0; n < 200; n++) begin
      read(random_row());
    end
    for (int n = 0; n < 200; n++) begin
      store(random_row());
    end
    for (int n = 0; n < 200; n++) begin
      access(1'b1, random_row(), 1'b1, random_row(), next_random(), random_mask(),
             random_delay());
    end

    // Accesses right after long idle stretches
    for (int n = 0; n < 8; n++) begin
      idle(100 + int'(next_random() % 200));
      case (n % 3)
        0:       read(random_row());
        1:       store(random_row());
        default: access(1'b1, random_row(), 1'b1, random_row(), next_random(), random_mask());
      endcase
      read(random_row());
      idle();
    end

    // Enables that rise or fall in every cycle, alone, together and in turn
    for (int n = 0; n < 300; n++) begin
      access(1'(n % 2), random_row(), chance(50), random_row(), next_random(), random_mask(),
             random_delay());
    end
    for (int n = 0; n < 300; n++) begin
      access(chance(50), random_row(), 1'(n % 2), random_row(), next_random(), random_mask(),
             random_delay());
    end
    for (int n = 0; n < 300; n++) begin
      access(1'(n % 2), random_row(), 1'(n % 2), random_row(), next_random(), random_mask(),
             random_delay());
    end
    for (int n = 0; n < 300; n++) begin
      access(1'(n % 2), random_row(), 1'(n % 2 == 0), random_row(), next_random(), random_mask(),
             random_delay());
    end

    // Enables that swing while the clock is high
    for (int n = 0; n < 600; n++) begin
      swinging_access(chance(50), chance(50));
    end

    // Unknown enables in the high phase of a cycle that is idle at its edge, both after an
    // access and after an idle cycle
    for (int n = 0; n < 300; n++) begin
      random_access(50, 50);
      case (n % 3)
        0:       unknown_idle(1'b1, 1'b0);
        1:       unknown_idle(1'b0, 1'b1);
        default: unknown_idle(1'b1, 1'b1);
      endcase
      read(random_row());
    end

    // Long random runs at low and high duty of each port
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(10, 10);
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(90, 90);
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(10, 90);
    end
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      random_access(90, 10);
    end

    // Rows written before a stretch idle as in reset come back intact after it
    for (int n = 0; n < 128; n++) begin
      saved[n] = next_random();
      access(1'b0, random_row(), 1'b1, 7'(n), saved[n], '1);
    end
    idle(IDLE_CYCLES);
    for (int n = 0; n <= 128; n++) begin
      if (n < 128) begin
        read(7'(n));
      end else begin
        idle();
      end
      @(negedge clk);
      if (n > 0) begin
        if (read_data === saved[n - 1]) begin
          passed++;
        end else begin
          fail($sformatf("row %0d after the idle stretch read %h, written %h",
                         n - 1, read_data, saved[n - 1]));
        end
      end
    end

    // Each gated macro clock pulses exactly once in every cycle that uses its port, at full width
    #(PERIOD / 10);
    foreach (clock_pulse::pulses[path]) begin
      if (clock_pulse::narrow[path] == 0) begin
        passed++;
      end else begin
        fail($sformatf("%s gave %0d narrow pulses", path, clock_pulse::narrow[path]));
      end
      if (clock_pulse::starts_with(path, "regfile_tb.dut.")) begin
        $display("%s: %0d pulses in %0d cycles", path, clock_pulse::pulses[path], cycles);
        if (clock_pulse::ends_with(path, ".read_clock_check") ? clock_pulse::pulses[path] == reads :
            clock_pulse::pulses[path] == writes) begin
          passed++;
        end else begin
          fail($sformatf("%s pulsed %0d times for %0d reads and %0d writes",
                         path, clock_pulse::pulses[path], reads, writes));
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
