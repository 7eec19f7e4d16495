{
  "top": "reduce_frontend",
  "files": [
    "rtl/reduce_pkg.sv",
    "rtl/frontend_arbiter.sv",
    "rtl/frontend_beat_output.sv",
    "rtl/frontend_crossbar.sv",
    "rtl/frontend_directory.sv",
    "rtl/frontend_free_slots.sv",
    "rtl/frontend_port.sv",
    "rtl/frontend_registers.sv",
    "rtl/reduce_frontend.sv",
    "rtl/sram_256x34.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "reduce_tb",
    "files": [
      "rtl/bf16_round.sv",
      "rtl/encoder.sv",
      "rtl/encoder_buffer.sv",
      "rtl/encoder_descriptors.sv",
      "rtl/encoder_egress.sv",
      "rtl/encoder_input.sv",
      "rtl/encoder_packer.sv",
      "rtl/encoder_reader.sv",
      "rtl/encoder_registers.sv",
      "rtl/encoder_write.sv",
      "rtl/fp32_add.sv",
      "rtl/reduce_slice.sv",
      "rtl/reduce_top.sv",
      "rtl/regfile_128x64.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_bridge.sv",
      "rtl/ring_core_access.sv",
      "rtl/slice_accumulate.sv",
      "rtl/slice_dispatch.sv",
      "rtl/slice_drain.sv",
      "rtl/slice_queue.sv",
      "rtl/slice_slab_pool.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_registers.sv",
      "model/reduce_model.sv",
      "tb/reduce_tb_pkg.sv",
      "tb/ring_master.sv",
      "tb/reduce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_frontend",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sparse +seed=2",
      "+test=directory +seed=3",
      "+test=slab +seed=4",
      "+test=fp +seed=5",
      "+test=reset +seed=6",
      "+test=ring +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=10",
      "+test=tables +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reduce_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reduce_frontend/config.mk",
    "sdc": [
      "constraints/reduce_frontend_fast_func.sdc"
    ]
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  }
}
