{
 "top": "dps_lane",
 "files": [
  "rtl/dps_lane.v",
  "rtl/dps_lane_rx.v",
  "rtl/dps_crc16.v",
  "rtl/dps_elastic_buffer.v",
  "rtl/dps_deskew_fifo.v",
  "rtl/dps_accum.v",
  "rtl/dps_result_fifo.v",
  "rtl/dps_solver.v",
  "rtl/dps_solver_accumulator.v",
  "rtl/dps_solver_adder.v",
  "rtl/dps_multiplier.v",
  "rtl/dps_residue.v",
  "rtl/dps_divider.v",
  "rtl/dps_clock_gate.v",
  "rtl/dps_clock_mux.v",
  "rtl/dps_reset_sync.v",
  "rtl/dps_sync2.v",
  "rtl/dps_sync2_nr.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 9.997,
   "target_ns": 9.997
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dps_lane_tb",
  "files": [
   "tb/dps_lane_tb.v"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=random",
   "+test=edges",
   "+test=ratio",
   "+test=near",
   "+test=stall",
   "+test=random +seed=2",
   "+test=ratio +seed=2",
   "+test=rx_reset",
   "+test=deskew",
   "+test=errors",
   "+test=relock",
   "+test=early"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/dps_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/dps_lane/config.mk",
  "sdc": [
   "constraints/dps_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_solve_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
