{
  "top": "station_correlator",
  "files": [
    "rtl/sc_pkg.sv",
    "rtl/sc_clock_mux.sv",
    "rtl/sc_clock_gate.sv",
    "rtl/sc_reset_sync.sv",
    "rtl/sc_sram_64x256.sv",
    "rtl/sc_sram_256x32.sv",
    "rtl/sc_aligner.sv",
    "rtl/sc_sequencer.sv",
    "rtl/sc_road_select.sv",
    "rtl/sc_matcher.sv",
    "rtl/sc_bank_tile.sv",
    "rtl/sc_claim.sv",
    "rtl/sc_output.sv",
    "rtl/sc_axi_staging.sv",
    "rtl/sc_axi_port.sv",
    "rtl/station_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "axi_clk",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "station_correlator_tb",
    "files": [
      "tb/station_correlator_scoreboard.sv",
      "tb/station_correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=claim",
      "+test=claim_sweep",
      "+test=tables",
      "+test=axi_reset",
      "+test=core_reset",
      "+test=enable",
      "+test=link_errors",
      "+test=counters",
      "+test=vectors +cases=claim_conflicts,crossing_numbers,link_errors,quality_only,random_full,random_mixed,road_wrap,thresholds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/station_correlator.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_crossing",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
