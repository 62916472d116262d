{
 "top": "wdc8_top",
 "files": [
  "build/wdc8/rtl/wdc_pkg.sv",
  "build/wdc8/rtl/wdc8_engine.sv",
  "build/wdc8/rtl/wdc8_top.sv",
  "build/wdc8/rtl/wdc_ahb_slave.sv",
  "build/wdc8/rtl/wdc_axi_master.sv",
  "build/wdc8/rtl/wdc_bist_ctrl.sv",
  "build/wdc8/rtl/wdc_cfg_crossing.sv",
  "build/wdc8/rtl/wdc_clock_gate.sv",
  "build/wdc8/rtl/wdc_coarse_index.sv",
  "build/wdc8/rtl/wdc_code_table.sv",
  "build/wdc8/rtl/wdc_decode.sv",
  "build/wdc8/rtl/wdc_eng_dispatch.sv",
  "build/wdc8/rtl/wdc_eng_fetch.sv",
  "build/wdc8/rtl/wdc_eng_fill.sv",
  "build/wdc8/rtl/wdc_eng_lookup.sv",
  "build/wdc8/rtl/wdc_eng_slots.sv",
  "build/wdc8/rtl/wdc_error_log.sv",
  "build/wdc8/rtl/wdc_fill_fifo.sv",
  "build/wdc8/rtl/wdc_hdr_parser.sv",
  "build/wdc8/rtl/wdc_lane.sv",
  "build/wdc8/rtl/wdc_lane_fifo.sv",
  "build/wdc8/rtl/wdc_mbist.sv",
  "build/wdc8/rtl/wdc_order_queue.sv",
  "build/wdc8/rtl/wdc_reorder.sv",
  "build/wdc8/rtl/wdc_req_port.sv",
  "build/wdc8/rtl/wdc_reset_sync.sv",
  "build/wdc8/rtl/wdc_return_path.sv",
  "build/wdc8/rtl/wdc_scheduler.sv",
  "build/wdc8/rtl/wdc_sram_256x128.sv",
  "build/wdc8/rtl/wdc_sram_256x64.sv",
  "build/wdc8/rtl/wdc_sync.sv",
  "build/wdc8/rtl/wdc_tap.sv",
  "build/wdc8/rtl/wdc_top_regs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wdc_tb",
  "files": [
   "build/wdc8/tb/wdc_tb_pkg.sv",
   "build/wdc8/tb/wdc_tb_memory.sv",
   "build/wdc8/tb/wdc_tb_ahb_master.sv",
   "build/wdc8/tb/wdc_tb_jtag_driver.sv",
   "build/wdc8/tb/wdc_tb_request_driver.sv",
   "build/wdc8/tb/wdc_tb_return_driver.sv",
   "build/wdc8/tb/wdc_tb_scoreboard.sv",
   "build/wdc8/tb/wdc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=formats",
   "+test=axi",
   "+test=resets +verilator+rand+reset+2",
   "+test=jtag",
   "+test=bist +sram_fault=g_engine[0].u_engine.u_fine_index.u_macro +sram_fault_kind=stuck1",
   "+test=bist +sram_fault=g_engine[7].u_engine.u_inbuf1.u_macro +sram_fault_kind=nowrite +sram_fault_bit=63",
   "+test=traffic",
   "+test=errlog_capture",
   "+test=errlog_resets"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/tile_codec.py",
 "macros": [
  "wdc8_engine",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/wdc_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
