{
  "top": "garonne_sic",
  "files": [
    "rtl/garonne_pkg.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/dcd_control.sv",
    "rtl/eq_region.sv",
    "rtl/equalizer.sv",
    "rtl/fe_fifo.sv",
    "rtl/garonne_sic.sv",
    "rtl/mac_lane.sv",
    "rtl/rec_pipe.sv",
    "rtl/reg_port.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/settings_crossing.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/symbol_fifo.sv",
    "rtl/synchronizer.sv",
    "rtl/update_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_fe",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_rec",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garonne_sic_tb",
    "files": [
      "tb/garonne_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=symbols",
      "+test=settings",
      "+test=framing",
      "+test=resets",
      "+test=registers",
      "+test=stalls",
      "+test=crossing",
      "+test=reset_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_random +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/canceller.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
