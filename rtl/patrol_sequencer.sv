module patrol_sequencer #(
  parameter int TRIAL_LANES = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  output logic         n_req_valid,
  input  logic         n_req_ready,
  output logic [63:0]  n_req_data,
  input  logic         n_crd_valid,
  output logic         n_crd_ready,
  input  logic [3:0]   n_crd_count,
  output logic         n_rel_valid,
  input  logic         n_rel_ready,
  output logic [5:0]   n_rel_tag,
  output logic [1:0]   n_rel_status,
  output logic [7:0]   entry_valid,
  output logic [7:0]   entry_awaiting,
  output logic [7:0]   entry_early,
  output logic [47:0]  entry_tag,
  output logic [63:0]  entry_key_id,
  output logic [271:0] entry_address,
  output logic [511:0] entry_pad,
  output logic [7:0]   entry_pad_valid,
  output logic         pad_start,
  output logic [7:0]   pad_start_key_id,
  output logic [33:0]  pad_start_address,
  output logic [2:0]   pad_start_index,
  input  logic         pad_idle,
  input  logic         pad_valid,
  input  logic [2:0]   pad_index,
  input  logic [63:0]  pad_value,
  input  logic         return_start,
  input  logic [2:0]   return_index,
  input  logic         check_release_valid,
  output logic         check_release_ready,
  input  logic [2:0]   check_release_index,
  input  logic [1:0]   check_release_status,
  input  logic         trial_release_valid,
  output logic         trial_release_ready,
  input  logic [2:0]   trial_release_index,
  input  logic [1:0]   trial_release_status,
  input  logic         patrol_enable,
  input  logic [4:0]   tick_shift,
  input  logic [255:0] key_valid,
  input  logic         key_hold_valid,
  input  logic [7:0]   key_hold_id,
  output logic         key_hold_drained,
  input  logic         region_update_valid,
  input  logic         region_update_remove,
  input  logic [5:0]   region_update_index,
  input  logic [7:0]   region_update_key_id,
  input  logic [27:0]  region_update_base,
  input  logic [27:0]  region_update_size,
  input  logic [27:0]  region_update_period,
  output logic         region_update_done,
  input  logic         region_read_valid,
  input  logic [5:0]   region_read_index,
  output logic         region_read_done,
  output logic         region_read_region_valid,
  output logic [31:0]  region_read_worst,
  output logic         miss_valid,
  output logic [5:0]   miss_region,
  output logic [31:0]  miss_revisit
);

  localparam int F_MAX = (TRIAL_LANES == 2) ? 6 : 8;

  typedef struct packed {
    logic [1:0]  spare;
    logic [31:0] due;
    logic [31:0] worst;
    logic [31:0] previous_start;
    logic [31:0] current_start;
    logic [33:0] cursor;
    logic [27:0] period;
    logic [27:0] size;
    logic [27:0] base;
    logic [7:0]  key_id;
  } region_row_t;

  typedef enum logic [2:0] {
    SwitchIdle,
    SwitchWrite,
    SwitchRead,
    SwitchCapture,
    SwitchLastLow,
    SwitchLastHigh,
    SwitchSettle
  } switch_state_t;

  typedef enum logic [2:0] {
    UpdateIdle,
    UpdateLow,
    UpdateHigh,
    UpdateWrite,
    UpdateFinish
  } update_state_t;

  typedef enum logic [1:0] {
    ReadIdle,
    ReadCapture,
    ReadFinish
  } read_state_t;

  typedef enum logic [2:0] {
    PassIdle,
    PassLow,
    PassHigh,
    PassCompare,
    PassUpdate
  } pass_state_t;

  switch_state_t switch_state;
  update_state_t update_state;
  read_state_t   read_state;
  pass_state_t   pass_state;
  logic          issue;
  logic          capture;
  logic          pass_update;

  assign capture = switch_state == SwitchCapture;
  assign pass_update = pass_state == PassUpdate;

  // tick counter
  logic [30:0] tick_mask;
  logic [15:0] prescale_low;
  logic [14:0] prescale_high;
  logic        prescale_carry;
  logic        tick;
  logic [15:0] now_low;
  logic [15:0] now_high;
  logic        now_low_full;
  logic [31:0] now;

  for (genvar i = 0; i < 31; i++) begin : g_tick_mask
    assign tick_mask[i] = 5'(i) < tick_shift;
  end

  assign now = {now_high, now_low};

  // Both counters are split into halves to keep their carry chains short. The upper prescale half
  // steps a cycle after the lower half wraps, long before the lower half is all ones again, so every
  // tick still comes 2^s cycles after the last.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale_low <= '0;
      prescale_high <= '0;
      prescale_carry <= 1'b0;
      tick <= 1'b0;
    end else begin
      prescale_low <= prescale_low + 16'd1;
      prescale_carry <= &prescale_low;
      if (prescale_carry) begin
        prescale_high <= prescale_high + 15'd1;
      end
      tick <= &({prescale_high, prescale_low} | ~tick_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now_low <= '0;
      now_high <= '0;
      now_low_full <= 1'b0;
    end else if (tick) begin
      now_low <= now_low + 16'd1;
      now_low_full <= now_low == 16'hfffe;
      if (now_low_full) begin
        now_high <= now_high + 16'd1;
      end
    end
  end

  // credits
  logic       request_accepted;
  logic       grant_valid;
  logic [3:0] grant_count;
  logic [7:0] credit_count;
  logic [7:0] credit_pending;
  logic [7:0] credit_held;
  logic       credit_take;
  logic       credit_available;

  assign credit_take = n_crd_valid && n_crd_ready;
  assign credit_pending = grant_valid ? 8'(grant_count) : 8'd0;
  assign credit_held = credit_count + credit_pending + 8'(n_req_valid);
  assign credit_available = credit_count != 8'd0 || credit_pending != 8'd0;

  // A credit is taken from the count at issue and stays held in the request register until it
  // transfers. n_crd_ready drops for the cycle after a grant, while the grant is still registered.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= '0;
      grant_valid <= 1'b0;
      n_crd_ready <= 1'b0;
    end else begin
      credit_count <= credit_count + credit_pending - 8'(issue);
      grant_valid <= credit_take;
      n_crd_ready <= !credit_take && credit_held <= 8'd240;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_take) begin
      grant_count <= n_crd_count;
    end
  end

  // in-flight table
  logic       release_done;
  logic [2:0] release_index;
  logic       release_freed;
  logic [2:0] release_freed_index;
  logic [2:0] request_index;
  logic [2:0] free_index;
  logic [5:0] tag_candidate;
  logic [3:0] in_flight_count;

  region_row_t working;
  logic [5:0]  working_index;
  logic        working_loaded;

  inflight_table u_inflight_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .allocate         (issue),
    .allocate_index   (free_index),
    .allocate_tag     (tag_candidate),
    .allocate_key_id  (working.key_id),
    .allocate_address (working.cursor),
    .request_sent     (request_accepted),
    .request_index    (request_index),
    .return_start     (return_start),
    .return_index     (return_index),
    .pad_valid        (pad_valid),
    .pad_index        (pad_index),
    .pad_value        (pad_value),
    .release_done     (release_freed),
    .release_index    (release_freed_index),
    .entry_valid      (entry_valid),
    .entry_awaiting   (entry_awaiting),
    .entry_early      (entry_early),
    .entry_tag        (entry_tag),
    .entry_key_id     (entry_key_id),
    .entry_address    (entry_address),
    .entry_pad        (entry_pad),
    .entry_pad_valid  (entry_pad_valid)
  );

  always_comb begin
    free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight_count <= '0;
    end else begin
      in_flight_count <= in_flight_count + 4'(issue) - 4'(release_freed);
    end
  end

  // tag rotation
  logic [7:0] tag_match;
  logic       tag_ready;

  for (genvar i = 0; i < 8; i++) begin : g_tag_match
    assign tag_match[i] = entry_valid[i] && entry_tag[6 * i +: 6] == tag_candidate;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_candidate <= '0;
      tag_ready <= 1'b0;
    end else if (issue || |tag_match) begin
      tag_candidate <= tag_candidate + 6'd1;
      tag_ready <= 1'b0;
    end else begin
      tag_ready <= 1'b1;
    end
  end

  // key hold
  logic [7:0] key_match;

  for (genvar i = 0; i < 8; i++) begin : g_key_match
    assign key_match[i] = entry_valid[i] && entry_key_id[8 * i +: 8] == key_hold_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_hold_drained <= 1'b0;
    end else begin
      key_hold_drained <= key_hold_valid && !(|key_match);
    end
  end

  // region table port
  logic [63:0]   region_valid;
  logic          table_write;
  logic [5:0]    table_address;
  region_row_t   table_write_row;
  region_row_t   table_read_row;
  logic [5:0]    switch_target;
  region_row_t   update_row;
  logic          read_start;
  logic          read_from_table;
  logic          scan_granted;
  logic [5:0]    scan_index;
  logic          update_write;
  logic          working_drop;
  logic          decide;
  logic          row_save;
  logic          row_save_pending;

  assign update_write = update_state == UpdateWrite;
  assign working_drop = update_write && working_loaded && region_update_index == working_index;
  assign read_start = read_state == ReadIdle && region_read_valid && switch_state == SwitchIdle && update_state == UpdateIdle;
  assign read_from_table = read_start && !(working_loaded && region_read_index == working_index);
  assign scan_granted = switch_state != SwitchWrite && switch_state != SwitchRead && !update_write && !read_from_table && !row_save;

  always_comb begin
    table_write = 1'b0;
    table_write_row = working;
    table_address = scan_index;
    if (switch_state == SwitchWrite) begin
      table_write = 1'b1;
      table_address = working_index;
    end else if (switch_state == SwitchRead) begin
      table_address = switch_target;
    end else if (update_write) begin
      // A removed working region is written back, so that a later read region returns its worst
      // revisit time.
      table_write = !region_update_remove || working_drop;
      table_write_row = region_update_remove ? working : update_row;
      table_address = region_update_index;
    end else if (read_from_table) begin
      table_address = region_read_index;
    end else if (row_save) begin
      table_write = 1'b1;
      table_address = working_index;
    end
  end

  region_table_ram u_region_table (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_row),
    .read_data    (table_read_row)
  );

  // background scan
  logic        scan_restart;
  logic        sweep_done;
  logic        best_valid;
  logic [5:0]  best_index;
  logic [31:0] best_due;
  logic [7:0]  best_key_id;

  region_scanner u_region_scanner (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .restart        (scan_restart),
    .read_granted   (scan_granted),
    .read_index     (scan_index),
    .read_due       (table_read_row.due),
    .read_key_id    (table_read_row.key_id),
    .region_valid   (region_valid),
    .key_valid      (key_valid),
    .key_hold_valid (key_hold_valid),
    .key_hold_id    (key_hold_id),
    .exclude_valid  (working_loaded),
    .exclude_index  (working_index),
    .sweep_done     (sweep_done),
    .best_valid     (best_valid),
    .best_index     (best_index),
    .best_due       (best_due),
    .best_key_id    (best_key_id)
  );

  assign scan_restart = capture || update_write;

  // working region eligibility
  logic working_key_valid;
  logic working_held;
  logic working_usable;

  always_ff @(posedge clk) begin
    working_key_valid <= key_valid[working.key_id];
  end

  assign working_held = key_hold_valid && key_hold_id == working.key_id;
  assign working_usable = working_key_valid && !working_held;

  // region choice
  logic        best_usable;
  logic        best_earlier;
  logic        best_lead;
  logic        switch_wanted;
  logic        decision_pending;
  logic        decision_settled;
  logic        pass_decision;

  time_compare u_best_compare (
    .first         (best_due),
    .second        (working.due),
    .first_earlier (best_lead),
    .first_greater ()
  );

  always_ff @(posedge clk) begin
    best_usable <= best_valid && region_valid[best_index] && key_valid[best_key_id] && !(key_hold_valid && key_hold_id == best_key_id);
    best_earlier <= best_lead || (best_due == working.due && best_index < working_index);
  end

  assign switch_wanted = best_usable && !(working_loaded && best_index == working_index) && (!working_loaded || !working_usable || best_earlier);
  assign decide = decision_pending && decision_settled && switch_state == SwitchIdle && update_state == UpdateIdle && pass_state == PassIdle && !region_update_valid && !issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_pending <= 1'b0;
      decision_settled <= 1'b0;
      pass_decision <= 1'b0;
    end else begin
      if (decide) begin
        decision_pending <= 1'b0;
        pass_decision <= 1'b0;
      end else if (sweep_done || pass_update) begin
        decision_pending <= 1'b1;
      end

      if (pass_update) begin
        pass_decision <= 1'b1;
      end

      decision_settled <= decision_pending && !decide;
    end
  end

  // region switch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      switch_state <= SwitchIdle;
    end else begin
      case (switch_state)
        SwitchIdle: begin
          if (decide && switch_wanted && working_loaded) begin
            switch_state <= SwitchWrite;
          end else if (decide && switch_wanted) begin
            switch_state <= SwitchRead;
          end
        end
        SwitchWrite: switch_state <= SwitchRead;
        SwitchRead: switch_state <= SwitchCapture;
        SwitchCapture: switch_state <= SwitchLastLow;
        SwitchLastLow: switch_state <= SwitchLastHigh;
        SwitchLastHigh: switch_state <= SwitchSettle;
        default: switch_state <= SwitchIdle;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      switch_target <= best_index;
    end
  end

  // working region row
  logic [27:0] working_last_block;
  logic        cursor_is_last;
  logic [33:0] next_cursor;
  logic [31:0] pass_now;
  logic [31:0] pass_revisit;
  logic [31:0] pass_due;
  logic [31:0] pass_worst;
  logic        pass_worse;
  logic        pass_missed;
  logic [14:0] block_step_low;
  logic [27:0] block_step;
  logic [1:0]  cursor_age;
  logic        cursor_settled;

  // The next block is formed in two halves, so issue waits two cycles after each move of the cursor.
  always_ff @(posedge clk) begin
    block_step_low <= {1'b0, working.cursor[19:6]} + 15'd1;
    block_step <= {working.cursor[33:20] + 14'(block_step_low[14]), block_step_low[13:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || capture || issue) begin
      cursor_age <= '0;
    end else if (!cursor_settled) begin
      cursor_age <= cursor_age + 2'd1;
    end
  end

  assign cursor_settled = cursor_age == 2'd2;

  always_comb begin
    if (cursor_is_last) begin
      next_cursor = {working.base, 6'd0};
    end else if (&working.cursor[5:0]) begin
      next_cursor = {block_step, 6'd0};
    end else begin
      next_cursor = {working.cursor[33:6], working.cursor[5:0] + 6'd1};
    end
  end

  assign pass_worst = pass_worse ? pass_revisit : working.worst;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      working_loaded <= 1'b0;
    end else if (capture) begin
      working_loaded <= 1'b1;
    end else if (working_drop) begin
      working_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      working_index <= switch_target;
    end
  end

  gated_register #(
    .WIDTH (92)
  ) u_working_fixed (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (capture),
    .value   ({table_read_row.period, table_read_row.size, table_read_row.base, table_read_row.key_id}),
    .held    ({working.period, working.size, working.base, working.key_id})
  );

  gated_register #(
    .WIDTH (34)
  ) u_working_cursor (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (capture || issue),
    .value   (capture ? table_read_row.cursor : next_cursor),
    .held    (working.cursor)
  );

  gated_register #(
    .WIDTH (128)
  ) u_working_times (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (capture || pass_update),
    .value   (capture
              ? {table_read_row.due, table_read_row.worst, table_read_row.previous_start, table_read_row.current_start}
              : {pass_due, pass_worst, working.current_start, pass_now}),
    .held    ({working.due, working.worst, working.previous_start, working.current_start})
  );

  assign working.spare = '0;

  // last block of the region
  logic [14:0] last_block_low;

  always_ff @(posedge clk) begin
    if (switch_state == SwitchLastLow) begin
      last_block_low <= {1'b0, working.base[13:0]} + {1'b0, working.size[13:0]};
    end

    if (switch_state == SwitchLastHigh) begin
      working_last_block <= {working.base[27:14] + working.size[27:14] + 14'(last_block_low[14]), last_block_low[13:0]};
    end

    cursor_is_last <= working.cursor == {working_last_block, 6'h3f};
  end

  // pass end bookkeeping
  logic [16:0] revisit_low;
  logic [16:0] due_low;
  logic        worse;
  logic        missed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_state <= PassIdle;
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= 1'b0;
      case (pass_state)
        PassIdle: begin
          if (issue && cursor_is_last) begin
            pass_state <= PassLow;
          end
        end
        PassLow: pass_state <= PassHigh;
        PassHigh: pass_state <= PassCompare;
        PassCompare: pass_state <= PassUpdate;
        default: begin
          pass_state <= PassIdle;
          miss_valid <= pass_missed;
        end
      endcase
    end
  end

  time_compare u_worst_compare (
    .first         (pass_revisit),
    .second        (working.worst),
    .first_earlier (),
    .first_greater (worse)
  );

  time_compare u_period_compare (
    .first         (pass_revisit),
    .second        ({4'd0, working.period}),
    .first_earlier (),
    .first_greater (missed)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      pass_now <= now;
    end

    if (pass_state == PassLow) begin
      revisit_low <= {1'b0, pass_now[15:0]} - {1'b0, working.previous_start[15:0]};
      due_low <= {1'b0, working.current_start[15:0]} + {1'b0, working.period[15:0]};
    end

    if (pass_state == PassHigh) begin
      pass_revisit <= {pass_now[31:16] - working.previous_start[31:16] - 16'(revisit_low[16]), revisit_low[15:0]};
      pass_due <= {working.current_start[31:16] + {4'd0, working.period[27:16]} + 16'(due_low[16]), due_low[15:0]};
    end

    if (pass_state == PassCompare) begin
      pass_worse <= worse;
      pass_missed <= missed;
    end

    // A deadline miss may wait in the event unit across later pass ends, so its fields change only when a pass
    // misses.
    if (pass_update && pass_missed) begin
      miss_region <= working_index;
      miss_revisit <= pass_revisit;
    end
  end

  // working row saved after a pass
  // The worst revisit time changes only at a pass end. The working row goes back to the table once
  // after each pass update, in a cycle that no switch, region packet or region read needs, since
  // a reset clears working_loaded and the table must then hold the region's worst revisit time.
  assign row_save = row_save_pending && working_loaded && switch_state == SwitchIdle && !update_write && !read_from_table;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_save_pending <= 1'b0;
    end else if (pass_update) begin
      row_save_pending <= 1'b1;
    end else if (row_save || switch_state == SwitchWrite || working_drop) begin
      row_save_pending <= 1'b0;
    end
  end

  // line already in flight
  logic [7:0] cursor_match;
  logic       cursor_in_flight;

  for (genvar i = 0; i < 8; i++) begin : g_cursor_match
    assign cursor_match[i] = entry_valid[i] && entry_address[34 * i +: 34] == working.cursor;
  end

  // The compare is registered. It is current before issue, which waits two cycles after every move
  // of the cursor.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_in_flight <= 1'b0;
    end else begin
      cursor_in_flight <= |cursor_match;
    end
  end

  // read issue
  assign issue = patrol_enable
              && !cursor_in_flight
              && credit_available
              && in_flight_count < 4'(F_MAX)
              && pad_idle
              && !region_update_valid
              && working_loaded
              && working_usable
              && !n_req_valid
              && tag_ready
              && cursor_settled
              && switch_state == SwitchIdle
              && pass_state == PassIdle
              && !pass_decision;

  assign pad_start = issue;
  assign pad_start_key_id = working.key_id;
  assign pad_start_address = working.cursor;
  assign pad_start_index = free_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      n_req_valid <= 1'b0;
      request_accepted <= 1'b0;
    end else begin
      request_accepted <= n_req_valid && n_req_ready;
      if (issue) begin
        n_req_valid <= 1'b1;
      end else if (n_req_ready) begin
        n_req_valid <= 1'b0;
      end
    end
  end

  gated_register #(
    .WIDTH (67)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue),
    .value   ({free_index, 2'b01, tag_candidate, working.key_id, 14'd0, working.cursor}),
    .held    ({request_index, n_req_data})
  );

  // region packets
  logic [31:0] update_now;
  logic [31:0] update_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_state <= UpdateIdle;
      region_update_done <= 1'b0;
      region_valid <= '0;
    end else begin
      region_update_done <= 1'b0;
      case (update_state)
        UpdateIdle: begin
          if (region_update_valid && in_flight_count == 4'd0 && switch_state == SwitchIdle && pass_state == PassIdle) begin
            update_state <= UpdateLow;
          end
        end
        UpdateLow: update_state <= UpdateHigh;
        UpdateHigh: update_state <= UpdateWrite;
        UpdateWrite: begin
          update_state <= UpdateFinish;
          region_update_done <= 1'b1;
          region_valid[region_update_index] <= !region_update_remove;
        end
        default: update_state <= UpdateIdle;
      endcase
    end
  end

  logic [16:0] update_due_low;

  always_ff @(posedge clk) begin
    if (update_state == UpdateIdle) begin
      update_now <= now;
    end

    if (update_state == UpdateLow) begin
      update_due_low <= {1'b0, update_now[15:0]} + {1'b0, region_update_period[15:0]};
    end

    if (update_state == UpdateHigh) begin
      update_due <= {update_now[31:16] + {4'd0, region_update_period[27:16]} + 16'(update_due_low[16]), update_due_low[15:0]};
    end
  end

  always_comb begin
    update_row = '0;
    update_row.key_id = region_update_key_id;
    update_row.base = region_update_base;
    update_row.size = region_update_size;
    update_row.period = region_update_period;
    update_row.cursor = {region_update_base, 6'd0};
    update_row.current_start = update_now;
    update_row.previous_start = update_now;
    update_row.due = update_due;
  end

  // region reads
  logic       read_from_working;
  logic [5:0] read_row_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_state <= ReadIdle;
      region_read_done <= 1'b0;
    end else begin
      region_read_done <= 1'b0;
      case (read_state)
        ReadIdle: begin
          if (read_start) begin
            read_state <= ReadCapture;
          end
        end
        ReadCapture: begin
          read_state <= ReadFinish;
          region_read_done <= 1'b1;
        end
        default: read_state <= ReadIdle;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_from_working <= !read_from_table;
      read_row_index <= region_read_index;
    end

    if (read_state == ReadCapture) begin
      region_read_region_valid <= region_valid[read_row_index];
      if (read_from_working) begin
        region_read_worst <= working.worst;
      end else begin
        region_read_worst <= table_read_row.worst;
      end
    end
  end

  // lock releases
  release_arbiter u_release_arbiter (
    .clk                  (clk),
    .reset_n              (reset_n),
    .trial_release_valid  (trial_release_valid),
    .trial_release_ready  (trial_release_ready),
    .trial_release_index  (trial_release_index),
    .trial_release_status (trial_release_status),
    .check_release_valid  (check_release_valid),
    .check_release_ready  (check_release_ready),
    .check_release_index  (check_release_index),
    .check_release_status (check_release_status),
    .entry_tag            (entry_tag),
    .n_rel_valid          (n_rel_valid),
    .n_rel_ready          (n_rel_ready),
    .n_rel_tag            (n_rel_tag),
    .n_rel_status         (n_rel_status),
    .release_done         (release_done),
    .release_index        (release_index)
  );

  // The entry is freed a cycle after the port transfer, to keep n_rel_ready off the table.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_freed <= 1'b0;
    end else begin
      release_freed <= release_done;
    end
  end

  always_ff @(posedge clk) begin
    release_freed_index <= release_index;
  end

endmodule
