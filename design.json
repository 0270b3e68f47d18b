{
  "top": "ldpc_core",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x34.sv",
    "rtl/regfile_64x64.sv",
    "rtl/barrel_shifter.sv",
    "rtl/check_node_lane.sv",
    "rtl/check_message_memory.sv",
    "rtl/intermediate_buffer.sv",
    "rtl/posterior_memory.sv",
    "rtl/sequencer.sv",
    "rtl/schedule_store.sv",
    "rtl/llr_input.sv",
    "rtl/hd_output.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/ldpc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ldpc_core_tb",
    "files": ["tb/ldpc_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bg2",
      "+test=z32",
      "+test=z352",
      "+test=layers",
      "+test=lateflip",
      "+test=maxiter",
      "+test=resets",
      "+test=backpressure",
      "+test=tables",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x34", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ldpc_core_func.sdc", "constraints/ldpc_core_shift.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.212, Section 5.3.2", "A Design Approach Dedicated to Pattern-Based and Conflict-Free Parallel Memory System, Section 3"]}
}
