// Crossbar arbitration from the port queues to the slices, one whole contribution at a time per slice.
module frontend_crossbar
  import reduce_pkg::*;
#(
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int SLICE_BITS = $clog2(SLICES),
  localparam int CREDIT_BITS = $clog2(SLICE_QUEUE_BEATS + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // PORT HEADS
  input  logic [PORTS-1:0]          head_go,
  input  logic [PORTS-1:0][63:0]    head_data,
  input  logic [PORTS-1:0][13:0]    head_tag,
  input  logic [PORTS-1:0][1:0]     head_slice,
  input  logic [PORTS-1:0][4:0]     head_slot,
  input  logic [PORTS-1:0][5:0]     head_threshold,
  input  logic [PORTS-1:0]          head_dense,
  input  logic [PORTS-1:0]          head_first,
  input  logic [PORTS-1:0]          head_last,
  input  logic [PORTS-1:0][1:0]     head_count,
  output logic [PORTS-1:0]          pop,

  // SENT BEATS
  output logic [PORTS-1:0][63:0]    held_data,
  output logic [PORTS-1:0][13:0]    held_tag,
  output logic [PORTS-1:0]          held_dense,
  output logic [PORTS-1:0]          held_first,
  output logic [PORTS-1:0][1:0]     held_count,
  output logic [PORTS-1:0][5:0]     held_threshold,
  output logic [SLICES-1:0][PORTS-1:0] sent_port,
  output logic [SLICES-1:0][4:0]    sent_slot,
  output logic [SLICES-1:0]         sent_last,

  // CREDITS
  input  logic [SLICES-1:0]         credit
);

  logic [SLICES-1:0][PORTS-1:0] grant;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [CREDIT_BITS-1:0] credits;
    logic                   locked;     // a contribution holds the slice
    logic [PORT_BITS-1:0]   owner;
    logic [PORTS-1:0]       request;
    logic                   granted;
    logic [PORT_BITS-1:0]   winner;
    logic [4:0]             slot;
    logic                   last;

    // REQUESTS
    always_comb begin
      for (int port = 0; port < PORTS; port++)
        request[port] = head_go[port]
                        && head_slice[port] == SLICE_BITS'(slice)
                        && credits != '0
                        && (!locked || owner == PORT_BITS'(port));
    end

    frontend_arbiter #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[slice])
    );

    assign granted = grant[slice] != '0;

    // WINNER
    always_comb begin
      winner = '0;
      slot = '0;
      last = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        winner = winner | (PORT_BITS'(port) & {PORT_BITS{grant[slice][port]}});
        slot = slot | (head_slot[port] & {5{grant[slice][port]}});
        last = last | (head_last[port] & grant[slice][port]);
      end
    end

    // HOLD AND CREDITS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked <= 1'b0;
        credits <= CREDIT_BITS'(SLICE_QUEUE_BEATS);
      end else begin
        if (granted)
          locked <= !last;
        if (granted && !credit[slice])
          credits <= credits - 1'b1;
        else if (!granted && credit[slice])
          credits <= credits + 1'b1;
      end
      if (granted)
        owner <= winner;
    end

    // GRANT REGISTER
    // Slot and last are selected here as well, since the slot bookkeeping
    // behind this register needs them early.
    always_ff @(posedge clk) begin
      if (!rst_n)
        sent_port[slice] <= '0;
      else
        sent_port[slice] <= grant[slice];
      sent_slot[slice] <= slot;
      sent_last[slice] <= last;
    end
  end

  // HELD HEADS
  // Every head is registered each cycle, so a beat popped on this edge is
  // held here and the data selection waits for the registered grant.
  always_ff @(posedge clk) begin
    held_data <= head_data;
    held_tag <= head_tag;
    held_dense <= head_dense;
    held_first <= head_first;
    held_count <= head_count;
    held_threshold <= head_threshold;
  end

  // POPS
  always_comb begin
    pop = '0;
    for (int slice = 0; slice < SLICES; slice++)
      pop = pop | grant[slice];
  end

endmodule
