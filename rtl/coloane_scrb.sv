module coloane_scrb #(
  parameter int TRIAL_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_rd_valid,
  output logic         s_rd_ready,
  input  logic [5:0]   s_rd_tag,
  input  logic [159:0] s_rd_data,
  output logic         s_wb_valid,
  input  logic         s_wb_ready,
  output logic [5:0]   s_wb_tag,
  output logic [159:0] s_wb_data,
  output logic         n_req_valid,
  input  logic         n_req_ready,
  output logic [63:0]  n_req_data,
  output logic         n_rel_valid,
  input  logic         n_rel_ready,
  output logic [5:0]   n_rel_tag,
  output logic [1:0]   n_rel_status,
  input  logic         n_crd_valid,
  output logic         n_crd_ready,
  input  logic [3:0]   n_crd_count,
  input  logic         n_cfg_valid,
  output logic         n_cfg_ready,
  input  logic [31:0]  n_cfg_data,
  output logic         w_evt_valid,
  input  logic         w_evt_ready,
  output logic [63:0]  w_evt_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan_out is tied low here, because the flow stitches the chains after floorplanning.
  assign scan_out = '0;

  logic reset_n;

  reset_pipeline u_reset_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // in-flight view
  logic [7:0]   entry_valid;
  logic [7:0]   entry_awaiting;
  logic [7:0]   entry_early;
  logic [47:0]  entry_tag;
  logic [63:0]  entry_key_id;
  logic [271:0] entry_address;
  logic [511:0] entry_pad;
  logic [7:0]   entry_pad_valid;

  // pad engine
  logic         pad_start;
  logic [7:0]   pad_start_key_id;
  logic [33:0]  pad_start_address;
  logic [2:0]   pad_start_index;
  logic         pad_idle;
  logic         pad_valid;
  logic [2:0]   pad_index;
  logic [63:0]  pad_value;
  logic         key_write_valid;
  logic         key_write_ready;
  logic [7:0]   key_write_id;
  logic [127:0] key_write_value;

  // check unit
  logic         return_start;
  logic [2:0]   return_index;
  logic         check_release_valid;
  logic         check_release_ready;
  logic [2:0]   check_release_index;
  logic [1:0]   check_release_status;
  logic         failing_valid;
  logic         failing_ready;
  logic [2:0]   failing_index;
  logic [5:0]   failing_slot;
  logic [1:0]   failing_rank;
  logic [63:0]  failing_hash_key;
  logic [1:0]   failing_kind;
  logic         failing_candidate8;
  logic [7:0]   failing_elapsed;
  logic         stray_valid;
  logic [5:0]   stray_tag;
  logic         early_valid;
  logic [5:0]   early_tag;
  logic         keyb_write_valid;
  logic         keyb_write_ready;
  logic [7:0]   keyb_write_id;
  logic [127:0] keyb_write_value;

  // line buffer
  logic         buffer_write_valid;
  logic [5:0]   buffer_write_slot;
  logic [1:0]   buffer_write_beat;
  logic [159:0] buffer_write_data;
  logic         buffer_read_enable;
  logic [5:0]   buffer_read_slot;
  logic [639:0] buffer_read_data;

  // trial unit
  logic         trial_release_valid;
  logic         trial_release_ready;
  logic [2:0]   trial_release_index;
  logic [1:0]   trial_release_status;
  logic         outcome_valid;
  logic [1:0]   outcome_kind;
  logic [3:0]   outcome_device;
  logic [7:0]   outcome_key_id;
  logic [33:0]  outcome_address;

  // domain and event unit
  logic         patrol_enable;
  logic [4:0]   tick_shift;
  logic [255:0] key_valid;
  logic         key_hold_valid;
  logic [7:0]   key_hold_id;
  logic         key_hold_drained;
  logic         region_update_valid;
  logic         region_update_remove;
  logic [5:0]   region_update_index;
  logic [7:0]   region_update_key_id;
  logic [27:0]  region_update_base;
  logic [27:0]  region_update_size;
  logic [27:0]  region_update_period;
  logic         region_update_done;
  logic         region_read_valid;
  logic [5:0]   region_read_index;
  logic         region_read_done;
  logic         region_read_region_valid;
  logic [31:0]  region_read_worst;
  logic         miss_valid;
  logic [5:0]   miss_region;
  logic [31:0]  miss_revisit;

  patrol_sequencer #(
    .TRIAL_LANES (TRIAL_LANES)
  ) u_sequencer (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (scan_en),
    .n_req_valid              (n_req_valid),
    .n_req_ready              (n_req_ready),
    .n_req_data               (n_req_data),
    .n_crd_valid              (n_crd_valid),
    .n_crd_ready              (n_crd_ready),
    .n_crd_count              (n_crd_count),
    .n_rel_valid              (n_rel_valid),
    .n_rel_ready              (n_rel_ready),
    .n_rel_tag                (n_rel_tag),
    .n_rel_status             (n_rel_status),
    .entry_valid              (entry_valid),
    .entry_awaiting           (entry_awaiting),
    .entry_early              (entry_early),
    .entry_tag                (entry_tag),
    .entry_key_id             (entry_key_id),
    .entry_address            (entry_address),
    .entry_pad                (entry_pad),
    .entry_pad_valid          (entry_pad_valid),
    .pad_start                (pad_start),
    .pad_start_key_id         (pad_start_key_id),
    .pad_start_address        (pad_start_address),
    .pad_start_index          (pad_start_index),
    .pad_idle                 (pad_idle),
    .pad_valid                (pad_valid),
    .pad_index                (pad_index),
    .pad_value                (pad_value),
    .return_start             (return_start),
    .return_index             (return_index),
    .check_release_valid      (check_release_valid),
    .check_release_ready      (check_release_ready),
    .check_release_index      (check_release_index),
    .check_release_status     (check_release_status),
    .trial_release_valid      (trial_release_valid),
    .trial_release_ready      (trial_release_ready),
    .trial_release_index      (trial_release_index),
    .trial_release_status     (trial_release_status),
    .patrol_enable            (patrol_enable),
    .tick_shift               (tick_shift),
    .key_valid                (key_valid),
    .key_hold_valid           (key_hold_valid),
    .key_hold_id              (key_hold_id),
    .key_hold_drained         (key_hold_drained),
    .region_update_valid      (region_update_valid),
    .region_update_remove     (region_update_remove),
    .region_update_index      (region_update_index),
    .region_update_key_id     (region_update_key_id),
    .region_update_base       (region_update_base),
    .region_update_size       (region_update_size),
    .region_update_period     (region_update_period),
    .region_update_done       (region_update_done),
    .region_read_valid        (region_read_valid),
    .region_read_index        (region_read_index),
    .region_read_done         (region_read_done),
    .region_read_region_valid (region_read_region_valid),
    .region_read_worst        (region_read_worst),
    .miss_valid               (miss_valid),
    .miss_region              (miss_region),
    .miss_revisit             (miss_revisit)
  );

  pad_engine u_pad_engine (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (pad_start),
    .start_key_id    (pad_start_key_id),
    .start_address   (pad_start_address),
    .start_index     (pad_start_index),
    .idle            (pad_idle),
    .pad_valid       (pad_valid),
    .pad_index       (pad_index),
    .pad_value       (pad_value),
    .key_write_valid (key_write_valid),
    .key_write_ready (key_write_ready),
    .key_write_id    (key_write_id),
    .key_write_value (key_write_value)
  );

  check_unit u_check_unit (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .s_rd_valid           (s_rd_valid),
    .s_rd_ready           (s_rd_ready),
    .s_rd_tag             (s_rd_tag),
    .s_rd_data            (s_rd_data),
    .entry_valid          (entry_valid),
    .entry_awaiting       (entry_awaiting),
    .entry_early          (entry_early),
    .entry_tag            (entry_tag),
    .entry_key_id         (entry_key_id),
    .entry_address        (entry_address),
    .entry_pad            (entry_pad),
    .entry_pad_valid      (entry_pad_valid),
    .return_start         (return_start),
    .return_index         (return_index),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_slot    (buffer_write_slot),
    .buffer_write_beat    (buffer_write_beat),
    .buffer_write_data    (buffer_write_data),
    .check_release_valid  (check_release_valid),
    .check_release_ready  (check_release_ready),
    .check_release_index  (check_release_index),
    .check_release_status (check_release_status),
    .failing_valid        (failing_valid),
    .failing_ready        (failing_ready),
    .failing_index        (failing_index),
    .failing_slot         (failing_slot),
    .failing_rank         (failing_rank),
    .failing_hash_key     (failing_hash_key),
    .failing_kind         (failing_kind),
    .failing_candidate8   (failing_candidate8),
    .failing_elapsed      (failing_elapsed),
    .stray_valid          (stray_valid),
    .stray_tag            (stray_tag),
    .early_valid          (early_valid),
    .early_tag            (early_tag),
    .keyb_write_valid     (keyb_write_valid),
    .keyb_write_ready     (keyb_write_ready),
    .keyb_write_id        (keyb_write_id),
    .keyb_write_value     (keyb_write_value)
  );

  line_buffer u_line_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_slot  (buffer_write_slot),
    .buffer_write_beat  (buffer_write_beat),
    .buffer_write_data  (buffer_write_data),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_slot   (buffer_read_slot),
    .buffer_read_data   (buffer_read_data)
  );

  trial_unit #(
    .TRIAL_LANES (TRIAL_LANES)
  ) u_trial_unit (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .failing_valid        (failing_valid),
    .failing_ready        (failing_ready),
    .failing_index        (failing_index),
    .failing_slot         (failing_slot),
    .failing_rank         (failing_rank),
    .failing_hash_key     (failing_hash_key),
    .failing_kind         (failing_kind),
    .failing_candidate8   (failing_candidate8),
    .failing_elapsed      (failing_elapsed),
    .entry_key_id         (entry_key_id),
    .entry_address        (entry_address),
    .entry_pad            (entry_pad),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_slot     (buffer_read_slot),
    .buffer_read_data     (buffer_read_data),
    .s_wb_valid           (s_wb_valid),
    .s_wb_ready           (s_wb_ready),
    .s_wb_tag             (s_wb_tag),
    .s_wb_data            (s_wb_data),
    .trial_release_valid  (trial_release_valid),
    .trial_release_ready  (trial_release_ready),
    .trial_release_index  (trial_release_index),
    .trial_release_status (trial_release_status),
    .outcome_valid        (outcome_valid),
    .outcome_kind         (outcome_kind),
    .outcome_device       (outcome_device),
    .outcome_key_id       (outcome_key_id),
    .outcome_address      (outcome_address)
  );

  domain_event_unit u_domain_event (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (scan_en),
    .n_cfg_valid              (n_cfg_valid),
    .n_cfg_ready              (n_cfg_ready),
    .n_cfg_data               (n_cfg_data),
    .w_evt_valid              (w_evt_valid),
    .w_evt_ready              (w_evt_ready),
    .w_evt_data               (w_evt_data),
    .key_write_valid          (key_write_valid),
    .key_write_ready          (key_write_ready),
    .key_write_id             (key_write_id),
    .key_write_value          (key_write_value),
    .keyb_write_valid         (keyb_write_valid),
    .keyb_write_ready         (keyb_write_ready),
    .keyb_write_id            (keyb_write_id),
    .keyb_write_value         (keyb_write_value),
    .patrol_enable            (patrol_enable),
    .tick_shift               (tick_shift),
    .key_valid                (key_valid),
    .key_hold_valid           (key_hold_valid),
    .key_hold_id              (key_hold_id),
    .key_hold_drained         (key_hold_drained),
    .region_update_valid      (region_update_valid),
    .region_update_remove     (region_update_remove),
    .region_update_index      (region_update_index),
    .region_update_key_id     (region_update_key_id),
    .region_update_base       (region_update_base),
    .region_update_size       (region_update_size),
    .region_update_period     (region_update_period),
    .region_update_done       (region_update_done),
    .region_read_valid        (region_read_valid),
    .region_read_index        (region_read_index),
    .region_read_done         (region_read_done),
    .region_read_region_valid (region_read_region_valid),
    .region_read_worst        (region_read_worst),
    .miss_valid               (miss_valid),
    .miss_region              (miss_region),
    .miss_revisit             (miss_revisit),
    .outcome_valid            (outcome_valid),
    .outcome_kind             (outcome_kind),
    .outcome_device           (outcome_device),
    .outcome_key_id           (outcome_key_id),
    .outcome_address          (outcome_address),
    .stray_valid              (stray_valid),
    .stray_tag                (stray_tag),
    .early_valid              (early_valid),
    .early_tag                (early_tag)
  );

endmodule
