{
  "top": "lagcorr",
  "files": [
    "rtl/lagcorr.v",
    "rtl/reset_sync.v",
    "rtl/axi_regs.v",
    "rtl/sample_buffer.v",
    "rtl/sram_256x64.v",
    "rtl/operand_select.v",
    "rtl/corr_array.v",
    "rtl/corr_cell.v",
    "rtl/clock_gate.v",
    "rtl/acc_lane.v",
    "rtl/sram_512x32.v",
    "rtl/pass_scheduler.v",
    "rtl/vis_output.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "aclk",
      "period_ns": 17.392,
      "target_ns": 17.392
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lagcorr_tb",
    "files": [
      "tb/lagcorr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=integrations",
      "+test=errors",
      "+test=saturation",
      "+test=resets",
      "+test=axi",
      "+test=counts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lagcorr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lagcorr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 4608
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATA Memo 24, Correlators: General Design Considerations, section 3"
    ]
  }
}
