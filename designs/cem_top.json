{
  "top": "cem_top",
  "files": [
    "rtl/cem_pkg.sv",
    "rtl/cem_sync.sv",
    "rtl/cem_reset_sync.sv",
    "rtl/cem_clock_gate.sv",
    "rtl/cem_sram_512x64.sv",
    "rtl/cem_sram_256x32.sv",
    "rtl/cem_mbist.sv",
    "rtl/cem_slice_input.sv",
    "rtl/cem_circuit_state.sv",
    "rtl/cem_merger.sv",
    "rtl/cem_jitter_buffer.sv",
    "rtl/cem_descriptor_ring.sv",
    "rtl/cem_delay_equalizer.sv",
    "rtl/cem_slice_registers.sv",
    "rtl/cem_slice.sv",
    "rtl/cem_ingress.sv",
    "rtl/cem_circuit_map.sv",
    "rtl/cem_dispatch.sv",
    "rtl/cem_event_capture.sv",
    "rtl/cem_clock_recovery.sv",
    "rtl/cem_egress.sv",
    "rtl/cem_register_port.sv",
    "rtl/cem_register_decode.sv",
    "rtl/cem_top_registers.sv",
    "rtl/cem_mbist_sequencer.sv",
    "rtl/cem_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cem_tb",
    "files": [
      "tb/cem_tb_path.sv",
      "tb/cem_tb_egress.sv",
      "tb/cem_tb_frequency.sv",
      "tb/cem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=delays",
      "+test=circuits",
      "+test=bringup",
      "+test=outage",
      "+test=lengths",
      "+test=runts",
      "+test=registers",
      "+test=mbist_fail +sram_stuck=141202",
      "+test=register_port"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cem_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cem_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/cem_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
