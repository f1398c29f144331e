{
 "top": "horcajo_dps",
 "files": [
  "rtl/horcajo_dps.v",
  "rtl/dps_clock_entry.v",
  "rtl/dps_frame_seq.v",
  "rtl/dps_coef_table.v",
  "rtl/dps_merge.v",
  "rtl/dps_ahb_regs.v",
  "rtl/dps_cdc_handshake.v",
  "rtl/dps_bank.v",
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
   "port": "rx_clk0",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk1",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk2",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk3",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk4",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk5",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk6",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "rx_clk7",
   "period_ns": 9.997,
   "target_ns": 9.997
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "horcajo_dps_tb",
  "files": [
   "tb/horcajo_dps_tb.v"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=skew_ppm",
   "+test=errors",
   "+test=lane_stop",
   "+test=backpressure",
   "+test=ahb",
   "+test=resets",
   "+test=gap_abort",
   "+test=reset_sweep",
   "+test=skew_ppm +seed=2",
   "+test=reset_sweep +seed=2",
   "+test=test_mode"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/dps_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "dps_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/horcajo_dps/config.mk",
  "sdc": [
   "constraints/horcajo_dps.func.sdc"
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
