{
  "top": "dml_doa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/det_ingress.sv",
    "rtl/det_buffer.sv",
    "rtl/steer_loader.sv",
    "rtl/steer_bank.sv",
    "rtl/vrf_slice.sv",
    "rtl/lane.sv",
    "rtl/reduce_tree.sv",
    "rtl/accumulate.sv",
    "rtl/coef_unit.sv",
    "rtl/compare_unit.sv",
    "rtl/likelihood_div.sv",
    "rtl/sequencer.sv",
    "rtl/result_queue.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/dml_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.694, "target_ns": 0.694},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dml_doa_tb",
    "files": ["tb/dml_doa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=snapshot", "+test=reload", "+test=framing", "+test=grids",
                 "+test=resets", "+test=refusal", "+test=backpressure", "+test=registers"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dml_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_detection_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
