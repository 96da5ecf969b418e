{
  "top": "coloane_scrb",
  "files": [
    "rtl/reset_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/index_decoder.sv",
    "rtl/time_compare.sv",
    "rtl/share_ram.sv",
    "rtl/trial_state_ram.sv",
    "rtl/key_map_ram.sv",
    "rtl/region_table_ram.sv",
    "rtl/record_ram.sv",
    "rtl/gf_multiplier.sv",
    "rtl/gf_squarer.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_round.sv",
    "rtl/aes_key_round.sv",
    "rtl/pad_engine.sv",
    "rtl/line_queue.sv",
    "rtl/assembly_buffer.sv",
    "rtl/check_unit.sv",
    "rtl/line_buffer_slice.sv",
    "rtl/line_buffer.sv",
    "rtl/trial_lane.sv",
    "rtl/trial_unit.sv",
    "rtl/inflight_table.sv",
    "rtl/region_scanner.sv",
    "rtl/release_arbiter.sv",
    "rtl/patrol_sequencer.sv",
    "rtl/event_queue.sv",
    "rtl/correction_records.sv",
    "rtl/domain_event_unit.sv",
    "rtl/coloane_scrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "coloane_scrb_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/fakeregfile_32x46.sv",
      "rtl/models/fakeram_256x128_wide.sv",
      "rtl/models/fakeram7_64x256_wide.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/scoreboard.sv",
      "tb/scheduler_model.sv",
      "tb/data_path_model.sv",
      "tb/ras_agent_model.sv",
      "tb/coloane_scrb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=single +seed=1",
      "+test=double +seed=2",
      "+test=back_to_back",
      "+test=dead",
      "+test=keyload",
      "+test=reset +seed=3",
      "+test=backpressure +seed=4",
      "+test=abandon",
      "+test=regions",
      "+test=overflow",
      "+test=repeat +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/line.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x128_wide",
    "fakeram7_64x256_wide",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
