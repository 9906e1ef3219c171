{
  "top": "mcrs",
  "files": [
    "rtl/mcrs_pkg.sv",
    "rtl/mcrs_sync.sv",
    "rtl/mcrs_reset_sync.sv",
    "rtl/mcrs_clock_gate.sv",
    "rtl/mcrs_sram_data.sv",
    "rtl/mcrs_sram_ctrl.sv",
    "rtl/mcrs_tx_ingress.sv",
    "rtl/mcrs_grant_queue.sv",
    "rtl/mcrs_tx_timer.sv",
    "rtl/mcrs_tx_alloc.sv",
    "rtl/mcrs_tx_header.sv",
    "rtl/mcrs_tx_buffer.sv",
    "rtl/mcrs_tx_cdc.sv",
    "rtl/mcrs_tx_egress.sv",
    "rtl/mcrs_rx_elastic.sv",
    "rtl/mcrs_rx_header_check.sv",
    "rtl/mcrs_rx_deskew.sv",
    "rtl/mcrs_rx_merge.sv",
    "rtl/mcrs_reg_port.sv",
    "rtl/mcrs_regs.sv",
    "rtl/mcrs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tx", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_rx0", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_rx1", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mcrs_tb",
    "files": [
      "tb/mcrs_model.sv",
      "tb/mcrs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=zero_skew",
      "+test=skew",
      "+test=rx_errors",
      "+test=rx_outage",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx_reg",
      "+test=grants",
      "+test=tx_phases",
      "+test=tx_links",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcrs_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mcrs_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
