{
  "top": "pbc",
  "files": [
    "build/pbc_eco/src/rtl/common/pbc_pkg.sv",
    "build/pbc_eco/src/rtl/common/pbc_clock_gate.sv",
    "build/pbc_eco/src/rtl/common/pbc_ram_1r1w.sv",
    "build/pbc_eco/src/rtl/common/pbc_ram_sp.sv",
    "build/pbc_eco/src/rtl/common/pbc_sync.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_confirm.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_edge.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_encode.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_intake.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_issue.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_list.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_output.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_resolve.sv",
    "build/pbc_eco/src/rtl/lane/pbc_lane_vertex.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_bits.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_context.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_header.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_header_queue.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_lane.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_output.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_reader.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_slots.sv",
    "build/pbc_eco/src/rtl/packer/pbc_packer_trackers.sv",
    "build/pbc_eco/src/rtl/top/pbc.sv",
    "build/pbc_eco/src/rtl/top/pbc_corridor.sv",
    "build/pbc_eco/src/rtl/top/pbc_distributor.sv",
    "build/pbc_eco/src/rtl/top/pbc_l2_port.sv",
    "build/pbc_eco/src/rtl/top/pbc_record_queue.sv",
    "build/pbc_eco/src/rtl/top/pbc_reset.sv",
    "build/pbc_eco/src/rtl/top/pbc_tiler_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pbc_tb",
    "files": [
      "build/pbc_eco/src/tb/pbc_tb_pkg.sv",
      "build/pbc_eco/src/tb/pbc_tb_l2.sv",
      "build/pbc_eco/src/tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pbc_eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sequential",
      "+test=limits",
      "+test=errors",
      "+test=config",
      "+test=lanes",
      "+test=credits_scarce",
      "+test=credits_bursty",
      "+test=reset_mid",
      "+test=reset_edge",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pbc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "pbc_lane",
    "pbc_packer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pbc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
