{
  "top": "pcc",
  "files": [
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_clock_mux.sv",
    "rtl/pcc_sync.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_sram_64x64.sv",
    "rtl/pcc_sram_512x64.sv",
    "rtl/pcc_clkgen.sv",
    "rtl/pcc_reset.sv",
    "rtl/pcc_ahb_slave.sv",
    "rtl/pcc_regfile_core.sv",
    "rtl/pcc_regfile.sv",
    "rtl/pcc_sample_port.sv",
    "rtl/pcc_delay_line.sv",
    "rtl/pcc_nco_table.sv",
    "rtl/pcc_finger_engine.sv",
    "rtl/pcc_replica_sum.sv",
    "rtl/pcc_subtractor.sv",
    "rtl/pcc_despreader_unit.sv",
    "rtl/pcc_despreader_bank.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/pcc_tb_ahb.sv",
      "tb/pcc_tb_front_end.sv",
      "tb/pcc_tb_phase_check.sv",
      "tb/pcc_tb_start_guard.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=restart",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=strobe +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ahb +seed=11",
      "+test=ahb +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=strobe +seed=9 +case=workload",
      "+test=early +seed=13",
      "+test=case +case=relock,fetch",
      "+test=start_guard +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}