{
  "top": "hoopoe_cm",
  "files": [
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/synchronizer.v",
    "build/eco/rtl/reset_sync.v",
    "build/eco/rtl/gray_counter.v",
    "build/eco/rtl/packet_assembler.v",
    "build/eco/rtl/command_fifo.v",
    "build/eco/rtl/drop_counter.v",
    "build/eco/rtl/command_executor.v",
    "build/eco/rtl/register_file.v",
    "build/eco/rtl/config_path.v",
    "build/eco/rtl/input_framer.v",
    "build/eco/rtl/cluster_finder.v",
    "build/eco/rtl/slot_allocator.v",
    "build/eco/rtl/window_crossbar.v",
    "build/eco/rtl/mask_sram.v",
    "build/eco/rtl/coincidence.v",
    "build/eco/rtl/slot_pipeline.v",
    "build/eco/rtl/declustering.v",
    "build/eco/rtl/roi_sorter.v",
    "build/eco/rtl/output_formatter.v",
    "build/eco/rtl/hoopoe_cm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "cmd_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoopoe_cm_tb",
    "files": [
      "build/eco/tb/hoopoe_cm_bench.sv",
      "build/eco/tb/hoopoe_cm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=marker",
      "+test=mask_update",
      "+test=mixed",
      "+test=muons",
      "+test=noise_delay",
      "+test=packets",
      "+test=ranks",
      "+test=reset_cmd",
      "+test=reset_main",
      "+test=eco1/overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/hoopoe_cm.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
