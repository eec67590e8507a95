{
  "top": "charlock_cpe",
  "files": [
    "build/eco2/src/rtl/cpe_clock_gate.sv",
    "build/eco2/src/rtl/cpe_version_ties.sv",
    "build/eco2/src/rtl/cpe_spare_group.sv",
    "build/eco2/src/rtl/cpe_sync.sv",
    "build/eco2/src/rtl/cpe_reset_sync.sv",
    "build/eco2/src/rtl/cpe_srst_gen.sv",
    "build/eco2/src/rtl/cpe_sram_1p_512x64.sv",
    "build/eco2/src/rtl/cpe_sram_2p_256x32.sv",
    "build/eco2/src/rtl/cpe_input.sv",
    "build/eco2/src/rtl/cpe_sequencer.sv",
    "build/eco2/src/rtl/cpe_template_store.sv",
    "build/eco2/src/rtl/cpe_tap_broadcast.sv",
    "build/eco2/src/rtl/cpe_window.sv",
    "build/eco2/src/rtl/cpe_lane.sv",
    "build/eco2/src/rtl/cpe_mac_array.sv",
    "build/eco2/src/rtl/cpe_divider.sv",
    "build/eco2/src/rtl/cpe_peak.sv",
    "build/eco2/src/rtl/cpe_output.sv",
    "build/eco2/src/rtl/cpe_regs.sv",
    "build/eco2/src/rtl/cpe_apb_bridge.sv",
    "build/eco2/src/rtl/cpe_line_stats.sv",
    "build/eco2/src/rtl/charlock_cpe.sv"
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
      "build/eco2/src/tb/charlock_cpe_tb.sv"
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
      "+test=framing",
      "+test=corners",
      "+test=config",
      "+test=registers",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=reset_in_transfer",
      "+test=stalls +seed=5",
      "+test=line_stats +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/charlock_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_point",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
