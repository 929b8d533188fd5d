{
  "top": "eeu",
  "files": [
    "rtl/eeu_pkg.sv",
    "rtl/eeu_sync.sv",
    "rtl/eeu_reset_sync.sv",
    "rtl/eeu_clock_gate.sv",
    "rtl/eeu_config_word.sv",
    "rtl/eeu_decision_gate.sv",
    "rtl/eeu_delay.sv",
    "rtl/eeu_revision.sv",
    "rtl/eeu_sram.sv",
    "rtl/eeu_lbuf_port.sv",
    "rtl/eeu_write_assembly.sv",
    "rtl/eeu_lbuf_ctrl.sv",
    "rtl/eeu_input.sv",
    "rtl/eeu_window.sv",
    "rtl/eeu_classify.sv",
    "rtl/eeu_tone.sv",
    "rtl/eeu_plane.sv",
    "rtl/eeu_trap.sv",
    "rtl/eeu_output.sv",
    "rtl/eeu_regs.sv",
    "rtl/eeu_reg_port.sv",
    "rtl/eeu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eeu_tb",
    "files": [
      "model/eeu_model_pkg.sv",
      "tb/eeu_image_pkg.sv",
      "tb/eeu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=features",
      "+test=stalls",
      "+test=framing",
      "+test=registers",
      "+test=traffic",
      "+test=resets",
      "+test=reset_sweep",
      "+test=seam"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/eeu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eeu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parameterized Hardware Design with Latency-Abstract Interfaces (ASPLOS 2026), Section 1"
    ]
  }
}
