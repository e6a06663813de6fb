{
  "top": "dcmp",
  "files": [
    "rtl/dcmp_sync.v",
    "rtl/dcmp_reset_hold.v",
    "rtl/dcmp_icg.v",
    "rtl/dcmp_dict_ram.v",
    "rtl/dcmp_rbuf_ram.v",
    "rtl/dcmp_in.v",
    "rtl/dcmp_hdr.v",
    "rtl/dcmp_shifter.v",
    "rtl/dcmp_extract.v",
    "rtl/dcmp_lane.v",
    "rtl/dcmp_rbuf.v",
    "rtl/dcmp_apb_slave.v",
    "rtl/dcmp_counter.v",
    "rtl/dcmp_apb_regs.v",
    "rtl/dcmp_apb.v",
    "rtl/dcmp_pt.v",
    "rtl/dcmp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": ["tb/dcmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=onebeat",
      "+test=raw",
      "+test=window",
      "+test=reload",
      "+test=edge",
      "+test=apb",
      "+test=reset",
      "+test=oneafter",
      "+test=shortreset",
      "+test=loadpause"
    ]
  },
  "spec": "spec/dcmp.rst",
  "model": "model/dcmp_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
