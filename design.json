{
  "top": "bojnurd",
  "files": [
    "rtl/bank_ctrl.sv",
    "rtl/bojnurd.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/crossbar.sv",
    "rtl/fetch_core.sv",
    "rtl/fetch_fab.sv",
    "rtl/job_generator.sv",
    "rtl/lane.sv",
    "rtl/readout.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/scale_table.sv",
    "rtl/scoreboard.sv",
    "rtl/sram_256x34.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bojnurd_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/fabric_model.sv",
      "tb/core_model.sv",
      "tb/host_model.sv",
      "tb/port_checker.sv",
      "tb/fetch_checker.sv",
      "tb/bojnurd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4",
      "+test=resets",
      "+test=order",
      "+test=slots",
      "+test=frames",
      "+test=fabric",
      "+test=corner",
      "+test=register_resets +verilator+rand+reset+2",
      "+test=fetch_resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
