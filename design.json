{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/reset_copy.sv",
    "rtl/clock_reset.sv",
    "rtl/ingest.sv",
    "rtl/discriminator.sv",
    "rtl/correlator.sv",
    "rtl/divider.sv",
    "rtl/sync.sv",
    "rtl/handoff.sv",
    "rtl/round_robin.sv",
    "rtl/buffer_scheduler.sv",
    "rtl/cosine_table.sv",
    "rtl/derotator.sv",
    "rtl/farrow.sv",
    "rtl/coherent.sv",
    "rtl/complex_mac.sv",
    "rtl/equalizer.sv",
    "rtl/slicer.sv",
    "rtl/packer.sv",
    "rtl/axi_regs.sv",
    "rtl/config_regs.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=phases",
      "+case=training",
      "+case=length0",
      "+case=overflow",
      "+case=burst",
      "+case=length0 +test=axi",
      "+case=phases +test=reset_modem",
      "+case=phases +test=reset_axi",
      "+case=phases +test=reset_both +seed=7 +start=scan",
      "+case=phases +test=reset_sweep",
      "+case=burst +test=access_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enhanced Support Vector Machine Based Signal Recovery in Bandwidth-Limited 50-100 Gbit/s Flexible DS-PON"
    ]
  }
}
