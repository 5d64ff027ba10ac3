{
  "top": "kotare_cmp",
  "files": [
    "build/kotare_cmp-2.0/src/rtl/cmp_pkg.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_sync.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_reset_sync.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_clock_gate.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_ref_mem.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_stage_mem.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_coder.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_counters.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_engine.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_input.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_object_packer.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_packer.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_pair_former.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_pointer.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_reference.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_residual.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_rice.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_rice_field.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_shifter.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_staging.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane_word_buffer.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_lane.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_ahb_slave.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_bank_mem.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_bridge_ahb.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_bridge_core.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_free_list.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_link_buffer.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_page_merger.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_page_reader.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_ready_queue.sv",
    "build/kotare_cmp-2.0/src/rtl/cmp_reg_block.sv",
    "build/kotare_cmp-2.0/src/rtl/kotare_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kotare_cmp_tb",
    "files": [
      "build/kotare_cmp-2.0/src/tb/cmp_model_pkg.sv",
      "build/kotare_cmp-2.0/src/tb/cmp_bench_pkg.sv",
      "build/kotare_cmp-2.0/src/tb/kotare_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload_edge +seed=13",
      "+test=random +seed=2",
      "+test=flush +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=ahb_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=stalls +seed=14",
      "+test=saturation +seed=16",
      "+test=ready_phase +seed=17",
      "+test=ready_drops +seed=18"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/kotare_cmp-2.0/src/tb/cmp_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "cmp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/kotare_cmp.tcl",
    "sdc": [
      "constraints/kotare_cmp-2.0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_objects_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
