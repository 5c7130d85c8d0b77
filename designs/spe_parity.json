{
  "top": "spe",
  "files": [
    "rtl/spe_synchronizer.sv",
    "rtl/spe_clock_gate.sv",
    "rtl/spe_sram.sv",
    "rtl/spe_weight_port.sv",
    "rtl/spe_lane_fifo.sv",
    "rtl/spe_lane_control.sv",
    "rtl/spe_bank_arbiter.sv",
    "rtl/spe_prefix_adder.sv",
    "rtl/spe_lane_datapath.sv",
    "rtl/spe_load_port.sv",
    "rtl/spe_slot_control.sv",
    "rtl/spe_result_collector.sv",
    "rtl/spe_requantizer.sv",
    "rtl/spe_result_port.sv",
    "rtl/spe_ahb_slave.sv",
    "rtl/spe_register_bridge.sv",
    "rtl/spe_registers.sv",
    "rtl/spe_parity_registers.sv",
    "rtl/spe.sv"
  ],
  "inc": [],
  "defines": [
    "SPE_PARITY"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "spe_tb",
    "files": [
      "tb/spe_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SPE_PARITY"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loading",
      "+test=random +seed=1",
      "+test=vpr1",
      "+test=idle",
      "+test=swap",
      "+test=errors",
      "+test=requant",
      "+test=registers",
      "+test=fairness",
      "+test=reset_core",
      "+test=reset_fabric"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spe_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/spe_parity_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
