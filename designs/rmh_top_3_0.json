{
  "top": "rmh_top",
  "files": [
    "build/release_1_2/src/rtl/rmh_pkg.sv",
    "build/release_1_2/src/rtl/rmh_clock_gate.sv",
    "build/release_1_2/src/rtl/rmh_sram_2p512x32.sv",
    "build/release_1_2/src/rtl/rmh_crc32_step.sv",
    "build/release_1_2/src/rtl/rmh_ingress_checker.sv",
    "build/release_1_2/src/rtl/rmh_ingress_queue.sv",
    "build/release_1_2/src/rtl/rmh_egress_queue.sv",
    "build/release_1_2/src/rtl/rmh_egress_framer.sv",
    "build/release_1_2/src/rtl/rmh_port_pair.sv",
    "build/release_1_2/src/rtl/rmh_sync.sv",
    "build/release_1_2/src/rtl/rmh_reset_sync.sv",
    "build/release_1_2/src/rtl/rmh_sequencer.sv",
    "build/release_1_2/src/rtl/rmh_statistics.sv",
    "build/release_1_2/src/rtl/rmh_config_core.sv",
    "build/release_1_2/src/rtl/rmh_config_fabric.sv",
    "build/release_1_2/src/rtl/rmh_ahb_slave.sv",
    "build/release_1_2/src/rtl/rmh_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmh_tb",
    "files": [
      "build/release_1_2/src/tb/rmh_ref_model.sv",
      "build/release_1_2/src/tb/rmh_pcs_source.sv",
      "build/release_1_2/src/tb/rmh_pcs_sink.sv",
      "build/release_1_2/src/tb/rmh_ahb_master.sv",
      "build/release_1_2/src/tb/rmh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bad_packets +seed=3",
      "+test=backpressure +seed=4",
      "+test=congestion +seed=5",
      "+test=thresholds +seed=6",
      "+test=ahb,narrow +seed=7",
      "+test=reset_core +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_fabric +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=idle_spells +seed=11",
      "+test=directed +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_2/src/tb/rmh_ref_model.sv",
  "macros": [
    {
      "name": "RM_IHPSG13_2P_512x32_c2_bm_bist"
    },
    {
      "name": "rmh_port_pair"
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rmh_top_3_0/config.mk",
    "sdc": [
      "constraints/release_3_0/rmh_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
