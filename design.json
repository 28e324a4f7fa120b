{
  "top": "superion_fbc",
  "files": [
    "rtl/superion_pkg.sv",
    "rtl/apb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/config_handshake.sv",
    "rtl/decoder_group_parser.sv",
    "rtl/decoder_lane.sv",
    "rtl/decoder_line_store.sv",
    "rtl/decoder_reconstruct.sv",
    "rtl/decoder_residuals.sv",
    "rtl/decoder_unpacker.sv",
    "rtl/encoder_cost.sv",
    "rtl/encoder_lane.sv",
    "rtl/encoder_line.sv",
    "rtl/encoder_packer.sv",
    "rtl/flop_fifo.sv",
    "rtl/gram_port.sv",
    "rtl/host_fifo.sv",
    "rtl/input_buffer.sv",
    "rtl/lane_feed.sv",
    "rtl/merge_buffer.sv",
    "rtl/merge_reader.sv",
    "rtl/pulse_sync.sv",
    "rtl/recompress_engine.sv",
    "rtl/record_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/scanout_control.sv",
    "rtl/scanout_partition.sv",
    "rtl/sd_formatter.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/superion_fbc.sv",
    "rtl/sync_cell.sv",
    "rtl/window_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4549,
      "target_ns": 6.4549
    },
    {
      "port": "host_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "superion_fbc_tb",
    "files": [
      "tb/tb_case_pkg.sv",
      "tb/tb_gram_model.sv",
      "tb/tb_sd_checker.sv",
      "tb/tb_apb_driver.sv",
      "tb/tb_host_driver.sv",
      "tb/superion_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/reset_core",
      "tests/cases/reset_host",
      "tests/cases/reset_apb",
      "tests/cases/gram_stall",
      "tests/cases/straddle",
      "tests/cases/back_to_back",
      "tests/cases/worst_case",
      "tests/cases/first_frame",
      "tests/cases/random_record",
      "tests/cases/last_slice",
      "tests/cases/narrow_window",
      "tests/cases/narrow_window_1",
      "tests/cases/narrow_window_2",
      "tests/cases/narrow_window_4",
      "tests/cases/reset_copy",
      "tests/cases/reset_apb_start",
      "tests/cases/reset_flush",
      "tests/cases/reset_last_pixel",
      "tests/cases/scan_off",
      "tests/cases/read_latency",
      "tests/cases/window_below_frame",
      "tests/cases/reset_host_start",
      "tests/cases/record_switch"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_apb",
      "+test=gram_stall",
      "+test=straddle",
      "+test=back_to_back",
      "+test=worst_case",
      "+test=first_frame",
      "+test=random_record",
      "+test=last_slice",
      "+test=narrow_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scenario.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "scanout_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/superion_fbc/config.mk",
    "sdc": [
      "flow/superion_fbc/func.sdc"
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
