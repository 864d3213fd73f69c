{
  "top": "aplite_cluster",
  "files": [
    "rtl/lib/aplite_clock_gate.sv",
    "rtl/slot/aplite_full_adder.sv",
    "rtl/slot/aplite_carry_save_adder.sv",
    "rtl/slot/aplite_booth_recoder.sv",
    "rtl/slot/aplite_booth_multiplier.sv",
    "rtl/slot/aplite_product_combine.sv",
    "rtl/slot/aplite_product_adder.sv",
    "rtl/slot/aplite_accumulate_adder.sv",
    "rtl/slot/aplite_accumulator.sv",
    "rtl/slot/aplite_mac_unit.sv",
    "rtl/slot/aplite_lane_adder.sv",
    "rtl/slot/aplite_lane_shifter.sv",
    "rtl/slot/aplite_alu.sv",
    "rtl/slot/aplite_regfile.sv",
    "rtl/slot/aplite_narrow.sv",
    "rtl/slot/aplite_slot.sv",
    "rtl/lib/aplite_sync.sv",
    "rtl/lib/aplite_reset_sync.sv",
    "rtl/lib/aplite_sram_2p.sv",
    "rtl/cluster/aplite_reset_stage.sv",
    "rtl/cluster/aplite_dispatch.sv",
    "rtl/cluster/aplite_addr_gen.sv",
    "rtl/cluster/aplite_bank.sv",
    "rtl/cluster/aplite_load_path.sv",
    "rtl/cluster/aplite_cascade.sv",
    "rtl/cluster/aplite_ring_node.sv",
    "rtl/cluster/aplite_config.sv",
    "rtl/cluster/aplite_result_collector.sv",
    "rtl/cluster/aplite_slot_port.sv",
    "rtl/cluster/aplite_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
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
    "top": "aplite_cluster_tb",
    "files": [
      "tb/aplite_tb_pkg.sv",
      "tb/aplite_protocol_checker.sv",
      "tb/aplite_ring_monitor.sv",
      "tb/aplite_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +bp=1",
      "+test=arith",
      "+test=agu",
      "+test=ring",
      "+test=resets",
      "+test=backpressure",
      "+test=collide",
      "+test=responses",
      "+test=reset_windows",
      "+test=overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aplite_model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "aplite_slot"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/aplite_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_cycles_per_output",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "1-bit full adder: truth table, equations, and a five-gate check",
      "Arithmetic Components (Section 2.1, ParallelPrefixAdder and AddSub)",
      "Datapath Logic Cells (Section 2.6, carry-save adders, Booth recoding and overflow)"
    ]
  }
}
