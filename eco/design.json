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
      "+test=workload +case_dir=build/pbc_eco/src/tests/cases",
      "+test=sequential +case_dir=build/pbc_eco/src/tests/cases",
      "+test=limits +case_dir=build/pbc_eco/src/tests/cases",
      "+test=errors +case_dir=build/pbc_eco/src/tests/cases",
      "+test=config +case_dir=build/pbc_eco/src/tests/cases",
      "+test=lanes +case_dir=build/pbc_eco/src/tests/cases",
      "+test=credits_scarce +case_dir=build/pbc_eco/src/tests/cases",
      "+test=credits_bursty +case_dir=build/pbc_eco/src/tests/cases",
      "+test=reset_mid +case_dir=build/pbc_eco/src/tests/cases",
      "+test=reset_edge +case_dir=build/pbc_eco/src/tests/cases",
      "+test=random +seed=1 +case_dir=build/pbc_eco/src/tests/cases",
      "+test=random +seed=2 +case_dir=build/pbc_eco/src/tests/cases"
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
