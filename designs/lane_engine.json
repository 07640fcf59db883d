{
  "top": "lane_engine",
  "files": [
    "rtl/le_ctx_store.sv",
    "rtl/le_event_pulse.sv",
    "rtl/le_intake.sv",
    "rtl/le_lane.sv",
    "rtl/le_offer.sv",
    "rtl/le_ptr_store.sv",
    "rtl/le_writeback.sv",
    "rtl/regfile_128x64.sv",
    "rtl/secded_16_11_decode.sv",
    "rtl/secded_16_11_encode.sv",
    "rtl/secded_64_57_decode.sv",
    "rtl/secded_64_57_encode.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/lane_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wateree_tb",
    "files": [
      "rtl/regfile_64x64.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_sp_256x128.sv",
      "rtl/sync_bit.sv",
      "rtl/top_apb_slave.sv",
      "rtl/top_attr_store.sv",
      "rtl/top_counter.sv",
      "rtl/top_fifo.sv",
      "rtl/top_intake.sv",
      "rtl/top_lookup.sv",
      "rtl/top_port_east.sv",
      "rtl/top_regs.sv",
      "rtl/top_reset.sv",
      "rtl/va_config.sv",
      "rtl/va_desc_fifo.sv",
      "rtl/va_find_first.sv",
      "rtl/va_offer_port.sv",
      "rtl/va_select.sv",
      "rtl/va_table.sv",
      "rtl/va_vl_credit.sv",
      "rtl/vl_arbiter.sv",
      "rtl/wateree.sv",
      "tb/wateree_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_le0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_lane +seed=2",
      "+test=starvation +seed=3",
      "+test=credits +seed=4",
      "+test=arbitration +seed=5",
      "+test=config +seed=6",
      "+test=errors +seed=7",
      "+test=vl15 +seed=8",
      "+test=races +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_apb +seed=11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wateree_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
