// Finishes complete blocks of a slice in completion order and drains their slabs to the encoder.
module slice_drain
  import reduce_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int SLAB_BITS = $clog2(SLABS),
  localparam int ROW_BITS = $clog2(SLABS * ELEMENTS / 8),
  localparam int BEAT_BITS = $clog2(DENSE_BEATS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 complete_valid,
  input  logic [SLOT_BITS-1:0] complete_slot,

  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [13:0]          lookup_tag,
  input  logic                 lookup_is_slab,
  input  logic [SLAB_BITS-1:0] lookup_slab,

  output logic                 finish_request,
  output logic [SLOT_BITS-1:0] finish_slot,
  input  logic                 finish_done,
  output logic                 converted,     // the current block holds the slab it was converted into

  output logic [SLAB_BITS-1:0] flush_slab,
  input  logic                 flush_busy,

  output logic                 read_request,
  output logic                 read_pair,
  output logic [ROW_BITS-1:0]  read_row,
  input  logic                 read_grant,
  input  logic [127:0]         read_word,

  output logic                 retire,        // clears the row valid bits and frees the slab
  output logic [SLAB_BITS-1:0] retire_slab,

  input  logic                 credit,
  output logic                 drain_valid,
  output logic [127:0]         drain_data,
  output logic [13:0]          drain_tag,
  output logic                 drain_first,
  output logic                 drain_last,

  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot
);

  localparam int CREDITS = 8;

  typedef enum logic [2:0] {
    IDLE,
    CONVERT,
    FLUSH,
    READ,
    LAST,
    FINISH
  } drain_state_t;

  drain_state_t                state;
  logic [SLOT_BITS-1:0]        fifo [SLOTS];
  logic [SLOT_BITS:0]          fifo_write;
  logic [SLOT_BITS:0]          fifo_read;
  logic                        fifo_empty;
  logic [SLOT_BITS-1:0]        slot;
  logic [13:0]                 tag;
  logic [SLAB_BITS-1:0]        slab;
  logic [BEAT_BITS-1:0]        beat;
  logic [3:0]                  credits;
  logic                        sent_valid;    // read data arrives for a drain beat
  logic                        sent_first;
  logic                        sent_last;
  logic                        fifo_clk;
  logic                        output_clk;

  // COMPLETION FIFO
  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_write <= '0;
    else if (complete_valid)
      fifo_write <= fifo_write + 1'b1;
  end

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (complete_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk)
    fifo[fifo_write[SLOT_BITS-1:0]] <= complete_slot;

  assign fifo_empty = fifo_write == fifo_read;
  assign lookup_slot = fifo[fifo_read[SLOT_BITS-1:0]];

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      fifo_read <= '0;
      beat <= '0;
    end else begin
      case (state)
        IDLE:
          if (!fifo_empty)
            state <= lookup_is_slab ? FLUSH : CONVERT;
        CONVERT:
          if (finish_done)
            state <= IDLE;
        FLUSH:
          if (!flush_busy)
            state <= READ;
        READ:
          if (read_grant) begin
            beat <= beat + 1'b1;
            if (beat == BEAT_BITS'(DENSE_BEATS - 1))
              state <= LAST;
          end
        LAST:
          state <= FINISH;
        FINISH: begin
          state <= IDLE;
          fifo_read <= fifo_read + 1'b1;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      slot <= lookup_slot;
      tag <= lookup_tag;
      slab <= lookup_slab;
    end
  end

  // The flag holds from the conversion of a complete list block until its slab is retired
  always_ff @(posedge clk) begin
    if (!rst_n)
      converted <= 1'b0;
    else if (state == CONVERT && finish_done)
      converted <= 1'b1;
    else if (state == FINISH)
      converted <= 1'b0;
  end

  assign finish_request = state == CONVERT;
  assign finish_slot = slot;
  assign flush_slab = slab;
  assign retire = state == FINISH;
  assign retire_slab = slab;

  // DRAIN READS
  assign read_request = state == READ && credits != '0;
  assign read_pair = beat[0];
  assign read_row = {slab, beat[BEAT_BITS-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(CREDITS);
    else
      credits <= credits - 4'(read_grant) + 4'(credit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sent_valid <= 1'b0;
    else
      sent_valid <= read_grant;
  end

  always_ff @(posedge clk) begin
    sent_first <= beat == '0;
    sent_last <= beat == BEAT_BITS'(DENSE_BEATS - 1);
  end

  // OUTPUT REGISTERS
  // The front end shifts release_slot into its free map even while release_valid is low, so
  // release_slot is reset and loads only at a release. The slot register is reloaded from the
  // completion FIFO while it is empty and can be unknown between blocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      drain_valid <= sent_valid;
      release_valid <= state == FINISH;
      if (state == FINISH)
        release_slot <= slot;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sent_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_data <= read_word;
    drain_tag <= tag;
    drain_first <= sent_first;
    drain_last <= sent_last;
  end

endmodule
