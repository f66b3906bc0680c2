{
  "top": "pirita_fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_afe_fifo.sv",
    "rtl/fde_axi_regs.sv",
    "rtl/fde_block_buffer.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_cmult.sv",
    "rtl/fde_coef.sv",
    "rtl/fde_coef_bound.sv",
    "rtl/fde_coef_eighth.sv",
    "rtl/fde_coef_lane.sv",
    "rtl/fde_coef_stage.sv",
    "rtl/fde_coef_twiddle.sv",
    "rtl/fde_coef_weight.sv",
    "rtl/fde_despread.sv",
    "rtl/fde_despread_detect.sv",
    "rtl/fde_eq_mult.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_fft_butterfly.sv",
    "rtl/fde_fft_delay_ram.sv",
    "rtl/fde_fft_lane.sv",
    "rtl/fde_fft_twiddle.sv",
    "rtl/fde_golay.sv",
    "rtl/fde_golay_accumulate.sv",
    "rtl/fde_golay_butterfly.sv",
    "rtl/fde_golay_delay.sv",
    "rtl/fde_golay_stage.sv",
    "rtl/fde_golay_term.sv",
    "rtl/fde_ifft.sv",
    "rtl/fde_ifft_butterfly.sv",
    "rtl/fde_ifft_delay_ram.sv",
    "rtl/fde_ifft_delay_reg.sv",
    "rtl/fde_ifft_lane.sv",
    "rtl/fde_ifft_stage.sv",
    "rtl/fde_ifft_twiddle.sv",
    "rtl/fde_keep_window.sv",
    "rtl/fde_reorder.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sram_rf.sv",
    "rtl/fde_sram_sp.sv",
    "rtl/fde_sync.sv",
    "rtl/pirita_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_axi",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_afe",
      "period_ns": 2.272,
      "target_ns": 2.272
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pirita_fde",
    "files": [
      "tb/tb_axi_master.sv",
      "tb/tb_pirita_fde.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=zf",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_afe",
      "+test=reset_all",
      "+test=cef_cut",
      "+test=cef_double",
      "+test=afe_gap",
      "+test=late_path",
      "+test=axi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pirita_fde.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pirita_fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
