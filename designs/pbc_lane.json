{
  "top": "pbc_lane",
  "files": [
    "rtl/common/pbc_pkg.sv",
    "rtl/common/pbc_clock_gate.sv",
    "rtl/common/pbc_macro_clock_gate.sv",
    "rtl/common/pbc_ram_1r1w.sv",
    "rtl/common/pbc_ram_sp.sv",
    "rtl/common/pbc_sync.sv",
    "rtl/lane/pbc_lane.sv",
    "rtl/lane/pbc_lane_confirm.sv",
    "rtl/lane/pbc_lane_edge.sv",
    "rtl/lane/pbc_lane_encode.sv",
    "rtl/lane/pbc_lane_intake.sv",
    "rtl/lane/pbc_lane_issue.sv",
    "rtl/lane/pbc_lane_list.sv",
    "rtl/lane/pbc_lane_output.sv",
    "rtl/lane/pbc_lane_resolve.sv",
    "rtl/lane/pbc_lane_vertex.sv"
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
    "sync": true
  },
  "bench": {
    "top": "pbc_tb",
    "files": [
      "rtl/packer/pbc_packer.sv",
      "rtl/packer/pbc_packer_bits.sv",
      "rtl/packer/pbc_packer_context.sv",
      "rtl/packer/pbc_packer_header.sv",
      "rtl/packer/pbc_packer_header_queue.sv",
      "rtl/packer/pbc_packer_lane.sv",
      "rtl/packer/pbc_packer_output.sv",
      "rtl/packer/pbc_packer_reader.sv",
      "rtl/packer/pbc_packer_slots.sv",
      "rtl/packer/pbc_packer_trackers.sv",
      "rtl/top/pbc.sv",
      "rtl/top/pbc_corridor.sv",
      "rtl/top/pbc_distributor.sv",
      "rtl/top/pbc_l2_port.sv",
      "rtl/top/pbc_record_queue.sv",
      "rtl/top/pbc_reset.sv",
      "rtl/top/pbc_tiler_input.sv",
      "tb/pbc_tb_pkg.sv",
      "tb/pbc_tb_l2.sv",
      "tb/pbc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_lane[0].u_lane",
    "data": [
      "tests/cases",
      "tests/extended"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sequential",
      "+test=limits",
      "+test=errors",
      "+test=config",
      "+test=lanes +case_dir=tests/extended",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pbc_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
