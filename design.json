{
  "top": "rxeq",
  "files": [
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_plain_sync.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_sram_512x32.sv",
    "rtl/rxeq_sram_256x32.sv",
    "rtl/rxeq_sine_rom.sv",
    "rtl/rxeq_train_rom.sv",
    "rtl/rxeq_regs.sv",
    "rtl/rxeq_smp_if.sv",
    "rtl/rxeq_dec_if.sv",
    "rtl/rxeq_exponent.sv",
    "rtl/rxeq_timing.sv",
    "rtl/rxeq_carrier.sv",
    "rtl/rxeq_dfe.sv",
    "rtl/rxeq_tx_if.sv",
    "rtl/rxeq_lane.sv",
    "rtl/rxeq_seq.sv",
    "rtl/rxeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "sclk",
      "period_ns": 40.69,
      "target_ns": 40.69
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
    },
    {
      "port": "srst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_tb",
    "files": [
      "tb/rxeq_axi_master.sv",
      "tb/rxeq_decision_monitor.sv",
      "tb/rxeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +stall=25",
      "+test=reset_axi",
      "+test=reset_smp",
      "+test=same_channel +stall=25",
      "+test=load_low",
      "+test=load_full",
      "+test=precursor",
      "+test=ppm",
      "+test=echo",
      "+test=init +verilator+rand+reset+2",
      "+test=fullscale +stall=25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxeq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Power Normalized-LMS Decision Feedback Equalizer for a Wireless Packet Modem"
    ]
  }
}
