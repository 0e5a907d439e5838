{
  "top": "pasilla_ldpc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/deskew_combine_store.sv",
    "rtl/deskew_combine.sv",
    "rtl/map_detector_branch.sv",
    "rtl/map_detector_engine.sv",
    "rtl/map_detector_line.sv",
    "rtl/map_detector_llr.sv",
    "rtl/map_detector.sv",
    "rtl/llr_store_collect.sv",
    "rtl/llr_store_page_pool.sv",
    "rtl/llr_store_slot_control.sv",
    "rtl/llr_store_page_table.sv",
    "rtl/llr_store_word_map.sv",
    "rtl/llr_store_read_path.sv",
    "rtl/llr_store_queue.sv",
    "rtl/llr_store_status_queue.sv",
    "rtl/llr_store.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/ldpc_control.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_cnu.sv",
    "rtl/ldpc_message_buffer.sv",
    "rtl/ldpc_extract.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/defect_locator_window.sv",
    "rtl/defect_locator_map.sv",
    "rtl/defect_locator.sv",
    "rtl/bm_output.sv",
    "rtl/reg_port_counter.sv",
    "rtl/reg_port.sv",
    "rtl/pasilla_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "rclk0", "period_ns": 1.333, "target_ns": 1.333},
    {"port": "rclk1", "period_ns": 1.333, "target_ns": 1.333},
    {"port": "rclk2", "period_ns": 1.333, "target_ns": 1.333},
    {"port": "rclk3", "period_ns": 1.333, "target_ns": 1.333},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pasilla_ldpc_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/pasilla_ldpc_tb_lane.sv",
      "tb/pasilla_ldpc_tb_sweep.sv",
      "tb/pasilla_ldpc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload_aligned",
      "+test=workload_offset",
      "+test=erased",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=budget",
      "+test=lane_sweep",
      "+test=locator",
      "+test=full_load_locator",
      "+test=scan_mode+registers+overflow+enable_straddle",
      "+test=deskew_limit+reset_overlap",
      "+test=abort_queue+abort_order+room_straddle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_vectors.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc", "flow/constraints/shift.sdc"]},
  "goal": {"figure": "bench_sector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
