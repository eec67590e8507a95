{
  "top": "charlock_cpe_tpl2",
  "files": [
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_version_ties.sv",
    "rtl/cpe_spare_group.sv",
    "rtl/cpe_sync.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_srst_gen.sv",
    "rtl/cpe_sram_1p_1024x64.sv",
    "rtl/cpe_sram_2p_256x32.sv",
    "rtl/cpe_bist_sequence.sv",
    "rtl/cpe_bist_control.sv",
    "rtl/cpe_bist_collar_1p.sv",
    "rtl/cpe_bist_collar_2p.sv",
    "rtl/cpe_input.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_template_store.sv",
    "rtl/cpe_tap_broadcast.sv",
    "rtl/cpe_window.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_mac_array.sv",
    "rtl/cpe_divider.sv",
    "rtl/cpe_peak.sv",
    "rtl/cpe_output.sv",
    "rtl/cpe_regs.sv",
    "rtl/cpe_apb_bridge.sv",
    "rtl/cpe_line_stats.sv",
    "rtl/charlock_cpe.sv",
    "rtl/charlock_cpe_tpl2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6,
      "target_ns": 7.6
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "charlock_cpe_tb",
    "files": [
      "tb/charlock_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing_corners",
      "+test=self_test +sram_faults=tests/cases/sram_faults_tpl2.txt",
      "+test=config",
      "+test=registers",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=reset_in_transfer",
      "+test=stalls +seed=5",
      "+test=line_stats +seed=6"
    ],
    "defines": [
      "CPE_TPL2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/charlock_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/tpl2_reads.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CPE_TPL2"
  ]
}
