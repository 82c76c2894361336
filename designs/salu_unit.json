{
  "top": "salu_unit",
  "files": [
    "rtl/salu_unit.v",
    "rtl/salu_unit_pipe.v",
    "rtl/salu_unit_fold.v",
    "rtl/salu_unit_lane.v",
    "rtl/salu_unit_banks.v",
    "rtl/salu_bank.v",
    "rtl/salu_unit_bist.v",
    "rtl/salu_unit_registers.v",
    "rtl/salu_ring_node.v",
    "rtl/salu_sync.v",
    "rtl/salu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "salu_tb",
    "files": [
      "rtl/salu.v",
      "rtl/salu_config.v",
      "rtl/salu_crossbar.v",
      "rtl/salu_decision.v",
      "rtl/salu_decision_entry.v",
      "rtl/salu_reset_sync.v",
      "build/bench/src/tb/salu_ref_model.sv",
      "build/bench/src/tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotflow +seed=1",
      "+test=wrap +seed=2",
      "+test=order",
      "+test=pressure +seed=3",
      "+test=disobey +seed=4",
      "+test=ageout +regfile_fault=g_unit[0]*g_bank[6]:40:17>99",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=registers +regfile_fault=g_unit[0]*g_bank[4]:3:1,g_unit[2]*g_bank[2]:21:90>30",
      "+test=bist +seed=7 +regfile_fault=g_unit[0]*g_bank[5]:32:1,g_unit[2]*g_bank[7]:47:0,g_unit[6]*g_bank[6]:60:0,g_unit[6]*g_bank[3]:33:1"
    ],
    "instance": "dut.g_unit[0].u_unit"
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/src/tb/salu_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/salu_unit_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
