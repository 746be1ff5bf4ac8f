{
  "top": "cx_pair",
  "files": [
    "rtl/cx_pkg.sv",
    "rtl/cx_pair.sv",
    "rtl/cx_pair_accumulate.sv",
    "rtl/cx_pair_half.sv",
    "rtl/cx_pair_history.sv",
    "rtl/cx_pair_lane_sum.sv",
    "rtl/cx_pair_select.sv",
    "rtl/cx_pair_sequencer.sv",
    "rtl/cx_pair_store.sv",
    "rtl/cx_pair_update.sv",
    "rtl/cx_sram_2p64x32.sv",
    "rtl/cx_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eng",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_eng_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ceroxylon_tb",
    "files": [
      "rtl/ceroxylon.sv",
      "rtl/cx_block_sequencer.sv",
      "rtl/cx_domain_up.sv",
      "rtl/cx_error_crossing.sv",
      "rtl/cx_pipe.sv",
      "rtl/cx_reg_file.sv",
      "rtl/cx_reg_port.sv",
      "rtl/cx_replica_align.sv",
      "rtl/cx_reset_control.sv",
      "rtl/cx_reset_sync.sv",
      "rtl/cx_symbol_counter.sv",
      "rtl/cx_symbol_fifo.sv",
      "rtl/cx_symbol_input.sv",
      "rtl/cx_sync.sv",
      "model/cx_model_pkg.sv",
      "tb/ceroxylon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=back_to_back +eng_ns=7.99",
      "+test=reset_sym",
      "+test=reset_eng",
      "+test=reset_reg",
      "+test=reg_writes",
      "+test=unused_codes",
      "+test=saturation",
      "+test=late +slow_ns=9.0",
      "+test=regmap",
      "+test=handshake"
    ],
    "instance": "dut.u_pair_a",
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_64x32_c2"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cx_pair/config.mk",
    "sdc": [
      "constraints/cx_pair.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}