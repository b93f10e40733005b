{
  "top": "gunsan_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_gf_mul.sv",
    "rtl/fec_gf_mul_const.sv",
    "rtl/fec_gf_inv.sv",
    "rtl/fec_gf_antilog.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_ram_data.sv",
    "rtl/fec_ram_rel.sv",
    "rtl/fec_ram_cnt.sv",
    "rtl/fec_input.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_ranker.sv",
    "rtl/fec_sched.sv",
    "rtl/fec_erasure.sv",
    "rtl/fec_kes_pe.sv",
    "rtl/fec_kes.sv",
    "rtl/fec_chien.sv",
    "rtl/fec_forney.sv",
    "rtl/fec_output.sv",
    "rtl/fec_stats.sv",
    "rtl/fec_ahb.sv",
    "rtl/gunsan_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gunsan_fec_tb",
    "files": [
      "tb/gunsan_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=soft_off +seed=2",
      "+test=soft_toggle +seed=3",
      "+test=short_after_full +seed=4",
      "+test=nofec +seed=5",
      "+test=overrun +seed=6",
      "+test=dr2 +seed=7",
      "+test=ahb +seed=8",
      "+test=resets +seed=9",
      "+test=workload +seed=10",
      "+test=random +seed=11 +cold_start",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
