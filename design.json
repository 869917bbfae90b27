{
  "top": "grignan",
  "files": [
    "rtl/grignan_pkg.sv",
    "rtl/grignan_sync.sv",
    "rtl/grignan_reset_sync.sv",
    "rtl/grignan_clock_gate.sv",
    "rtl/grignan_sram_state.sv",
    "rtl/grignan_sram_ring.sv",
    "rtl/grignan_sram_slot.sv",
    "rtl/grignan_time_base.sv",
    "rtl/grignan_ack_ingress.sv",
    "rtl/grignan_req_ingress.sv",
    "rtl/grignan_write_buffer.sv",
    "rtl/grignan_outer_timer.sv",
    "rtl/grignan_bank.sv",
    "rtl/grignan_recip_rom.sv",
    "rtl/grignan_estimator.sv",
    "rtl/grignan_slot_search.sv",
    "rtl/grignan_calendar.sv",
    "rtl/grignan_release.sv",
    "rtl/grignan_desc_merge.sv",
    "rtl/grignan_axil.sv",
    "rtl/grignan_regs.sv",
    "rtl/grignan_signature.sv",
    "rtl/grignan_bist.sv",
    "rtl/grignan_jtag_tap.sv",
    "rtl/grignan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "lite_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": true},
    {"port": "jtag_trst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "grignan_tb",
    "files": ["tb/grignan_tb_pkg.sv", "tb/grignan_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_all",
      "+test=collide",
      "+test=unspread",
      "+test=stall",
      "+test=smallgain",
      "+test=wrap",
      "+test=bist +sram_fault=0:255:127:1,1:0:0:0,2:77:64:1,3:200:5:0,4:1:255:0,5:10:3:0,6:128:131:1,7:254:200:0,8:31:63:1,9:96:0:0,10:160:32:1,11:222:47:0",
      "+test=regs",
      "+test=pacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/estimator.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grignan_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
