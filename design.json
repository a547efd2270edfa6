{
  "top": "macsec_ingress",
  "files": [
    "rtl/aes_lane.v",
    "rtl/aes_round.v",
    "rtl/aes_sbox.v",
    "rtl/axis_input.v",
    "rtl/axis_output.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/control_plane.v",
    "rtl/datapath.v",
    "rtl/egress.v",
    "rtl/elastic_buffer.v",
    "rtl/ghash.v",
    "rtl/ghash_digit_fifo.v",
    "rtl/ghash_multiplier.v",
    "rtl/ingress_parser.v",
    "rtl/keystream_scheduler.v",
    "rtl/memory_bist.v",
    "rtl/register_access.v",
    "rtl/replay_commit.v",
    "rtl/reset_sync.v",
    "rtl/ring_bridge.v",
    "rtl/ring_node.v",
    "rtl/sa_lookup.v",
    "rtl/sram_256x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_512x64.v",
    "rtl/sram_64x64.v",
    "rtl/statistics.v",
    "rtl/sync_bit.v",
    "rtl/sync_fifo.v",
    "rtl/macsec_ingress.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "macsec_ingress_tb",
    "files": [
      "tb/macsec_crypto_pkg.sv",
      "tb/macsec_model_pkg.sv",
      "tb/macsec_ingress_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/fixtures/aes_fips197.txt",
      "tests/fixtures/gcm_mcgrew_viega.txt",
      "tests/fixtures/macsec_8021ae_annex_c.txt",
      "tests/fixtures/gcm_ghash_mcgrew_viega.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=minimum",
      "+test=mixed",
      "+test=verdicts",
      "+test=ring",
      "+test=stalls",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=bist",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/macsec.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aes256_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
