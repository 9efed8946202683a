{
  "top": "vyborg_crx",
  "files": [
    "rtl/crx_sync.v",
    "rtl/crx_reset_sync.v",
    "rtl/crx_clock_gate.v",
    "rtl/crx_clock_mux.v",
    "rtl/crx_sram_2p.v",
    "rtl/crx_reset_ctrl.v",
    "rtl/crx_clock_monitor.v",
    "rtl/crx_regs.v",
    "rtl/crx_fh_rx.v",
    "rtl/crx_route_fifo.v",
    "rtl/crx_rate_loop.v",
    "rtl/crx_history.v",
    "rtl/crx_farrow.v",
    "rtl/crx_xbar.v",
    "rtl/crx_out_fifo.v",
    "rtl/crx_air_tx.v",
    "rtl/vyborg_crx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "cfg_clk", "period_ns": 15.04, "target_ns": 15.04},
    {"port": "fha_clk", "period_ns": 8.14, "target_ns": 8.14},
    {"port": "fhb_clk", "period_ns": 8.14, "target_ns": 8.14},
    {"port": "air_clk", "period_ns": 16.28, "target_ns": 16.28},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vyborg_crx_tb",
    "files": ["model/crx_model.sv", "tb/vyborg_crx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=restart +seed=2", "+test=restart +seed=7", "+test=track +seed=3", "+test=track +seed=8 +swap", "+test=reset +seed=4", "+test=regs +seed=5", "+test=review +seed=6", "+test=scan_clock +seed=9", "+test=air_reconfig +seed=10", "+test=raised_delay +seed=11", "+test=wound_up +seed=12"],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/crx_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_route_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
