// Result encoder: takes the slices' drains, rounds each block to BF16 and sends it dense or sparse.
module encoder
  import reduce_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,     // the top's core reset flop
  input  logic                     scan_en,

  // DRAINS
  input  logic [SLICES-1:0]        drain_valid,
  input  logic [SLICES-1:0][127:0] drain_data,
  input  logic [SLICES-1:0][13:0]  drain_tag,
  input  logic [SLICES-1:0]        drain_first,
  input  logic [SLICES-1:0]        drain_last,
  output logic [SLICES-1:0]        drain_credit,

  // EGRESS
  output logic                     egress_valid,
  output logic [63:0]              egress_data,
  output logic [23:0]              egress_header,
  input  logic                     egress_ready,

  // REGISTER CHAIN
  input  logic                     regs_in_valid,
  input  logic                     regs_in_write,
  input  logic                     regs_in_done,
  input  logic [7:0]               regs_in_address,
  input  logic [31:0]              regs_in_data,
  output logic                     regs_out_valid,
  output logic                     regs_out_done,
  output logic [31:0]              regs_out_data
);

  logic [SLICES-1:0]        head_valid;
  logic [SLICES-1:0][127:0] head_data;
  logic [SLICES-1:0]        head_last;
  logic [SLICES-1:0][13:0]  block_tag;
  logic [SLICES-1:0]        pop;

  logic        read_valid;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  logic        push;
  logic [13:0] push_tag;
  logic [7:0]  push_count;
  logic [4:0]  written_blocks;
  logic [3:0]  descriptor_index;
  logic [4:0]  ended_blocks;
  logic [13:0] descriptor_tag;
  logic [7:0]  descriptor_count;
  logic        descriptor_dense;

  logic        row_valid;
  logic [63:0] row_data;
  logic [3:0]  row_nonzero;
  logic        row_pop;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [13:0] beat_tag;
  logic        beat_dense;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  beat_count;
  logic        beat_ready;

  logic        result_sent;
  logic        result_sparse;
  logic        stall_cycle;

  // DRAIN INPUTS
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_input
    encoder_input u_input (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .drain_valid  (drain_valid[slice]),
      .drain_data   (drain_data[slice]),
      .drain_tag    (drain_tag[slice]),
      .drain_first  (drain_first[slice]),
      .drain_last   (drain_last[slice]),
      .drain_credit (drain_credit[slice]),
      .head_valid   (head_valid[slice]),
      .head_data    (head_data[slice]),
      .head_last    (head_last[slice]),
      .block_tag    (block_tag[slice]),
      .pop          (pop[slice])
    );
  end

  // WRITE SIDE
  encoder_write u_write (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .block_tag     (block_tag),
    .pop           (pop),
    .ended_blocks  (ended_blocks),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .push          (push),
    .push_tag      (push_tag),
    .push_count    (push_count)
  );

  encoder_buffer u_buffer (
    .core_clk      (core_clk),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  encoder_descriptors u_descriptors (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .push           (push),
    .push_tag       (push_tag),
    .push_count     (push_count),
    .written_blocks (written_blocks),
    .read_index     (descriptor_index),
    .read_tag       (descriptor_tag),
    .read_count     (descriptor_count),
    .read_dense     (descriptor_dense)
  );

  // READ SIDE
  encoder_reader u_reader (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .written_blocks (written_blocks),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_nonzero    (row_nonzero),
    .row_pop        (row_pop)
  );

  encoder_packer u_packer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .row_nonzero      (row_nonzero),
    .row_pop          (row_pop),
    .descriptor_index (descriptor_index),
    .ended_blocks     (ended_blocks),
    .block_tag        (descriptor_tag),
    .block_count      (descriptor_count),
    .block_dense      (descriptor_dense),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_dense       (beat_dense),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_count       (beat_count),
    .beat_ready       (beat_ready)
  );

  encoder_egress u_egress (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_dense    (beat_dense),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_count    (beat_count),
    .beat_ready    (beat_ready),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_header (egress_header),
    .egress_ready  (egress_ready),
    .result_sent   (result_sent),
    .result_sparse (result_sparse),
    .stall_cycle   (stall_cycle)
  );

  // REGISTERS
  encoder_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .result_sent     (result_sent),
    .result_sparse   (result_sparse),
    .stall_cycle     (stall_cycle),
    .regs_in_valid   (regs_in_valid),
    .regs_in_write   (regs_in_write),
    .regs_in_done    (regs_in_done),
    .regs_in_address (regs_in_address),
    .regs_in_data    (regs_in_data),
    .regs_out_valid  (regs_out_valid),
    .regs_out_done   (regs_out_done),
    .regs_out_data   (regs_out_data)
  );

endmodule
