{
  "top": "reduce_top",
  "files": [
    "build/eco/src/rtl/reduce_pkg.sv",
    "build/eco/src/rtl/bf16_round.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/encoder.sv",
    "build/eco/src/rtl/encoder_buffer.sv",
    "build/eco/src/rtl/encoder_descriptors.sv",
    "build/eco/src/rtl/encoder_egress.sv",
    "build/eco/src/rtl/encoder_input.sv",
    "build/eco/src/rtl/encoder_packer.sv",
    "build/eco/src/rtl/encoder_reader.sv",
    "build/eco/src/rtl/encoder_registers.sv",
    "build/eco/src/rtl/encoder_write.sv",
    "build/eco/src/rtl/fp32_add.sv",
    "build/eco/src/rtl/frontend_arbiter.sv",
    "build/eco/src/rtl/frontend_beat_output.sv",
    "build/eco/src/rtl/frontend_crossbar.sv",
    "build/eco/src/rtl/frontend_directory.sv",
    "build/eco/src/rtl/frontend_free_slots.sv",
    "build/eco/src/rtl/frontend_port.sv",
    "build/eco/src/rtl/frontend_registers.sv",
    "build/eco/src/rtl/reduce_frontend.sv",
    "build/eco/src/rtl/reduce_slice.sv",
    "build/eco/src/rtl/reduce_top.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_bridge.sv",
    "build/eco/src/rtl/ring_core_access.sv",
    "build/eco/src/rtl/slice_accumulate.sv",
    "build/eco/src/rtl/slice_dispatch.sv",
    "build/eco/src/rtl/slice_drain.sv",
    "build/eco/src/rtl/slice_queue.sv",
    "build/eco/src/rtl/slice_slab_pool.sv",
    "build/eco/src/rtl/sram_256x34.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "reduce_tb",
    "files": [
      "build/eco/src/model/reduce_model.sv",
      "build/eco/src/tb/reduce_tb_pkg.sv",
      "build/eco/src/tb/ring_master.sv",
      "build/eco/src/tb/reduce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=tables +seed=12",
      "+test=saturate +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/reduce_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "reduce_slice",
    "reduce_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/reduce_top/config.mk",
    "sdc": [
      "constraints/reduce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}