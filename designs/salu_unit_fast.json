{
  "top": "salu_unit",
  "files": [
    "build/fast/src/rtl/salu_unit.v",
    "build/fast/src/rtl/salu_unit_pipe.v",
    "build/fast/src/rtl/salu_unit_fold.v",
    "build/fast/src/rtl/salu_unit_lane.v",
    "build/fast/src/rtl/salu_unit_banks.v",
    "build/fast/src/rtl/salu_bank.v",
    "build/fast/src/rtl/salu_unit_bist.v",
    "build/fast/src/rtl/salu_unit_registers.v",
    "build/fast/src/rtl/salu_ring_node.v",
    "build/fast/src/rtl/salu_sync.v",
    "build/fast/src/rtl/salu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fast/src/rtl/salu.v",
      "build/fast/src/rtl/salu_config.v",
      "build/fast/src/rtl/salu_crossbar.v",
      "build/fast/src/rtl/salu_decision.v",
      "build/fast/src/rtl/salu_decision_entry.v",
      "build/fast/src/rtl/salu_reset_sync.v",
      "build/fast/src/tb/salu_ref_model.sv",
      "build/fast/src/tb/salu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=hotflow +seed=1 +period_ns=0.833",
      "+test=wrap +seed=2 +period_ns=0.833",
      "+test=order +period_ns=0.833",
      "+test=pressure +seed=3 +period_ns=0.833",
      "+test=disobey +seed=4 +period_ns=0.833",
      "+test=ageout +regfile_fault=g_unit[0]*g_bank[6]:40:17>99 +period_ns=0.833",
      "+test=core_reset +seed=5 +period_ns=0.833",
      "+test=ring_reset +seed=6 +period_ns=0.833",
      "+test=registers +regfile_fault=g_unit[0]*g_bank[4]:3:1,g_unit[2]*g_bank[2]:21:90>30 +period_ns=0.833",
      "+test=bist +seed=7 +regfile_fault=g_unit[0]*g_bank[5]:32:1,g_unit[2]*g_bank[7]:47:0,g_unit[6]*g_bank[6]:60:0,g_unit[6]*g_bank[3]:33:1 +period_ns=0.833",
      "+test=sub_floor +seed=9 +period_ns=0.833"
    ],
    "instance": "dut.g_unit[0].u_unit"
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/src/tb/salu_ref_model.sv",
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
      "constraints/fast/salu_unit_func.sdc"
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
