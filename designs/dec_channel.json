{
  "top": "dec_channel",
  "files": [
    "rtl/dec_pkg.sv",
    "rtl/dec_hb_coeffs_pkg.sv",
    "rtl/dec_clock_gate.sv",
    "rtl/dec_table_sram.sv",
    "rtl/dec_input_capture.sv",
    "rtl/dec_table_port.sv",
    "rtl/dec_read_register.sv",
    "rtl/dec_bist_port.sv",
    "rtl/dec_bist_band.sv",
    "rtl/dec_group_sum.sv",
    "rtl/dec_chain.sv",
    "rtl/dec_hb_tap.sv",
    "rtl/dec_hb_compress.sv",
    "rtl/dec_halfband.sv",
    "rtl/dec_round_sat.sv",
    "rtl/dec_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "linnet_dec_tb",
    "files": [
      "rtl/cdc_sync.sv",
      "rtl/rst_sync.sv",
      "rtl/rst_ctrl.sv",
      "rtl/cfg_regs.sv",
      "rtl/cfg_parser.sv",
      "rtl/cfg_cdc.sv",
      "rtl/bist_ctrl.sv",
      "rtl/dsp_ctrl.sv",
      "rtl/smp_fifo_ctrl.sv",
      "rtl/smp_fifo.sv",
      "rtl/out_framer.sv",
      "rtl/linnet_dec.sv",
      "tb/linnet_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=enable",
      "+test=memory",
      "+test=limits",
      "+test=stalls",
      "+test=packets",
      "+test=soak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/linnet_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dec_channel/config.mk",
    "sdc": [
      "constraints/dec_channel.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
