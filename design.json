{
  "top": "vps",
  "files": [
    "rtl/vps_pkg.sv",
    "rtl/vps_pipe.sv",
    "rtl/vps_clock_gate.sv",
    "rtl/vps_sram.sv",
    "rtl/vps_desc_queue.sv",
    "rtl/vps_walker.sv",
    "rtl/vps_scoreboard.sv",
    "rtl/vps_coef_buf.sv",
    "rtl/vps_recon.sv",
    "rtl/vps_sample_buf.sv",
    "rtl/vps_csr.sv",
    "rtl/vps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.072, "target_ns": 1.072},
    {"port": "clk_axi", "period_ns": 2.144, "target_ns": 2.144}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vps_tb",
    "files": ["tb/vps_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense +seed=2",
      "+test=cases +seed=3",
      "+test=latency +seed=4",
      "+test=rst_core +seed=5",
      "+test=rst_axi +seed=6",
      "+test=csr +seed=7",
      "+test=positions +seed=8",
      "+test=hazards +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vps_ref.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vps_func.sdc"]},
  "goal": {"figure": "bench_vpdu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
