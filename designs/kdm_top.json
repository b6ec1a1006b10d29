{
  "top": "kdm_top",
  "files": [
    "rtl/kdm_clock_gate.sv",
    "rtl/kdm_config.sv",
    "rtl/kdm_drain.sv",
    "rtl/kdm_gather.sv",
    "rtl/kdm_gearbox.sv",
    "rtl/kdm_lane.sv",
    "rtl/kdm_leg_register.sv",
    "rtl/kdm_part.sv",
    "rtl/kdm_quotient.sv",
    "rtl/kdm_recip_rom.sv",
    "rtl/kdm_record_leg.sv",
    "rtl/kdm_reg_port.sv",
    "rtl/kdm_reset_sync.sv",
    "rtl/kdm_scheduler.sv",
    "rtl/kdm_selector.sv",
    "rtl/kdm_staging_ctrl.sv",
    "rtl/kdm_staging_ram.sv",
    "rtl/kdm_start_state.sv",
    "rtl/kdm_step_ctrl.sv",
    "rtl/kdm_sync.sv",
    "rtl/kdm_table_ram.sv",
    "rtl/kdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdm_tb",
    "files": [
      "tb/kdm_ref_pkg.sv",
      "tb/kdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/kdm_default_config.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=gaps",
      "+test=config",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reg_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13",
      "+test=table_cut +verilator+rand+reset+2 +verilator+seed+15",
      "+test=drain",
      "+test=extremes",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kdm_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "rtl/macros/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "rtl/macros/fakeram7_64x28.sv"
    },
    {
      "name": "kdm_part"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kdm_top/config.mk",
    "sdc": [
      "constraints/kdm_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
