{
  "top": "spree_lhm",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/clock_reset.v",
    "rtl/marker_match.v",
    "rtl/lane_front.v",
    "rtl/lane_write.v",
    "rtl/lane_ram.v",
    "rtl/read_control.v",
    "rtl/crossbar.v",
    "rtl/ring_ram.v",
    "rtl/score_engine.v",
    "rtl/health.v",
    "rtl/failover.v",
    "rtl/telemetry_fifo.v",
    "rtl/register_block.v",
    "rtl/core_registers.v",
    "rtl/pass_through.v",
    "rtl/spree_lhm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk_0", "period_ns": 1.2045, "target_ns": 1.2045},
    {"port": "rx_clk_1", "period_ns": 1.2045, "target_ns": 1.2045},
    {"port": "rx_clk_2", "period_ns": 1.2045, "target_ns": 1.2045},
    {"port": "rx_clk_3", "period_ns": 1.2045, "target_ns": 1.2045},
    {"port": "rx_clk_4", "period_ns": 1.2045, "target_ns": 1.2045},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spree_lhm_tb",
    "files": ["tb/spree_lhm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.mem"],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=lock",
      "+test=skew",
      "+test=restripe",
      "+test=scoring",
      "+test=farend",
      "+test=spare",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=apb",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spree_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
