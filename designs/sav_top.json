{
 "top": "sav_top",
 "files": [
  "rtl/sav_pkg.sv",
  "rtl/sav_clock_gate.sv",
  "rtl/sav_sync.sv",
  "rtl/sav_ram_64x64_2clk.sv",
  "rtl/sav_reset.sv",
  "rtl/sav_ring_buffer.sv",
  "rtl/sav_ring_response_fifo.sv",
  "rtl/sav_ring_sensor.sv",
  "rtl/sav_ring_bridge.sv",
  "rtl/sav_update_decode.sv",
  "rtl/sav_update_hash.sv",
  "rtl/sav_update_registers.sv",
  "rtl/sav_update_response.sv",
  "rtl/sav_update_sequencer.sv",
  "rtl/sav_update_engine.sv",
  "rtl/sav_input_stage.sv",
  "rtl/sav_iface_enable.sv",
  "rtl/sav_broadcast.sv",
  "rtl/sav_top_delay_line.sv",
  "rtl/sav_class_pick.sv",
  "rtl/sav_output_stage.sv",
  "rtl/sav_top_answer.sv",
  "rtl/sav_ram_256x64.sv",
  "rtl/sav_slice_bank.sv",
  "rtl/sav_slice_class.sv",
  "rtl/sav_slice.sv",
  "rtl/sav_ram_256x128.sv",
  "rtl/sav_confirm_address.sv",
  "rtl/sav_confirm_compare.sv",
  "rtl/sav_confirm_half.sv",
  "rtl/sav_confirm_hold.sv",
  "rtl/sav_confirm_verdict.sv",
  "rtl/sav_confirm.sv",
  "rtl/sav_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/specification.rst",
 "model": "model/sav_model_pkg.sv",
 "platform": "asap7",
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sav_tb",
  "files": [
   "model/sav_model_pkg.sv",
   "tb/sav_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=fill",
   "+test=ordering",
   "+test=resets",
   "+test=hazards",
   "+test=verdicts",
   "+test=requests",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "thermal_sensor",
  "sav_slice",
  "sav_confirm"
 ],
 "flow": {
  "config": "flow/levels/sav_top.mk",
  "sdc": [
   "constraints/sav_top.func.sdc"
  ]
 }
}
