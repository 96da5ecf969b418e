module domain_event_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         n_cfg_valid,
  output logic         n_cfg_ready,
  input  logic [31:0]  n_cfg_data,
  output logic         w_evt_valid,
  input  logic         w_evt_ready,
  output logic [63:0]  w_evt_data,
  output logic         key_write_valid,
  input  logic         key_write_ready,
  output logic [7:0]   key_write_id,
  output logic [127:0] key_write_value,
  output logic         keyb_write_valid,
  input  logic         keyb_write_ready,
  output logic [7:0]   keyb_write_id,
  output logic [127:0] keyb_write_value,
  output logic         patrol_enable,
  output logic [4:0]   tick_shift,
  output logic [255:0] key_valid,
  output logic         key_hold_valid,
  output logic [7:0]   key_hold_id,
  input  logic         key_hold_drained,
  output logic         region_update_valid,
  output logic         region_update_remove,
  output logic [5:0]   region_update_index,
  output logic [7:0]   region_update_key_id,
  output logic [27:0]  region_update_base,
  output logic [27:0]  region_update_size,
  output logic [27:0]  region_update_period,
  input  logic         region_update_done,
  output logic         region_read_valid,
  output logic [5:0]   region_read_index,
  input  logic         region_read_done,
  input  logic         region_read_region_valid,
  input  logic [31:0]  region_read_worst,
  input  logic         miss_valid,
  input  logic [5:0]   miss_region,
  input  logic [31:0]  miss_revisit,
  input  logic         outcome_valid,
  input  logic [1:0]   outcome_kind,
  input  logic [3:0]   outcome_device,
  input  logic [7:0]   outcome_key_id,
  input  logic [33:0]  outcome_address,
  input  logic         stray_valid,
  input  logic [5:0]   stray_tag,
  input  logic         early_valid,
  input  logic [5:0]   early_tag
);

  localparam logic [3:0] OpStageBase = 4'h1;
  localparam logic [3:0] OpStageSize = 4'h2;
  localparam logic [3:0] OpStagePeriod = 4'h3;
  localparam logic [3:0] OpRegionAdd = 4'h4;
  localparam logic [3:0] OpRegionRemove = 4'h5;
  localparam logic [3:0] OpStageKey = 4'h6;
  localparam logic [3:0] OpKeyLoad = 4'h7;
  localparam logic [3:0] OpKeyRemove = 4'h8;
  localparam logic [3:0] OpControl = 4'h9;
  localparam logic [3:0] OpReadRecord = 4'hA;
  localparam logic [3:0] OpReadRegion = 4'hB;
  localparam logic [3:0] OpReadKeyStatus = 4'hC;
  localparam logic [3:0] OpFirstReserved = 4'hD;

  localparam logic [3:0] EventCorrection = 4'h1;
  localparam logic [3:0] EventPoisonReport = 4'h2;
  localparam logic [3:0] EventLinePoisoned = 4'h3;
  localparam logic [3:0] EventLineAbandoned = 4'h4;
  localparam logic [3:0] EventStray = 4'h5;
  localparam logic [3:0] EventEarly = 4'h6;
  localparam logic [3:0] EventMiss = 4'h7;
  localparam logic [3:0] EventLost = 4'h8;
  localparam logic [3:0] EventRecord = 4'h9;
  localparam logic [3:0] EventRegion = 4'hA;
  localparam logic [3:0] EventKeyStatus = 4'hB;
  localparam logic [3:0] EventConfigError = 4'hD;

  localparam logic [1:0] KindCorrection = 2'd0;
  localparam logic [1:0] KindPoisoned = 2'd1;

  typedef enum logic [3:0] {
    CommandIdle,
    CommandDecode,
    CommandRegion,
    CommandKeyHold,
    CommandKeyWrite,
    CommandKeyApply,
    CommandKeyRelease,
    CommandRecordRead,
    CommandRegionRead,
    CommandRespond
  } command_state_t;

  command_state_t command_state;
  logic [31:0]    command;
  logic [3:0]     opcode;
  logic           response_valid;
  logic [63:0]    response;
  logic           response_taken;
  logic           error_raise;
  logic           record_lookup_valid;
  logic           record_lookup_done;
  logic           record_lookup_valid_bit;
  logic [3:0]     record_lookup_device;
  logic [7:0]     record_lookup_key_id;
  logic [7:0]     record_lookup_count;
  logic [33:0]    record_lookup_address;
  logic           key_load;
  logic [255:0]   poison;
  logic [255:0]   report_pending;

  assign opcode = command[31:28];
  assign key_load = opcode == OpKeyLoad;

  // staging registers
  logic [27:0]  stage_base;
  logic [27:0]  stage_size;
  logic [27:0]  stage_period;
  logic [191:0] stage_key;
  logic [63:0]  hash_key_square;
  logic [63:0]  hash_key_square_held;
  logic         decoding;

  assign decoding = command_state == CommandDecode;

  gated_register #(.WIDTH(28)) u_stage_base (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decoding && opcode == OpStageBase),
    .value   (command[27:0]),
    .held    (stage_base)
  );

  gated_register #(.WIDTH(28)) u_stage_size (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decoding && opcode == OpStageSize),
    .value   (command[27:0]),
    .held    (stage_size)
  );

  gated_register #(.WIDTH(28)) u_stage_period (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decoding && opcode == OpStagePeriod),
    .value   (command[27:0]),
    .held    (stage_period)
  );

  for (genvar w = 0; w < 8; w++) begin : g_stage_key
    gated_register #(.WIDTH(24)) u_stage_key_word (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (decoding && opcode == OpStageKey && command[26:24] == 3'(w)),
      .value   (command[23:0]),
      .held    (stage_key[24 * w +: 24])
    );
  end

  gf_squarer u_squarer (
    .value  (stage_key[191:128]),
    .square (hash_key_square)
  );

  gated_register #(.WIDTH(64)) u_hash_key_square (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (decoding && key_load),
    .value   (hash_key_square),
    .held    (hash_key_square_held)
  );

  assign region_update_base = stage_base;
  assign region_update_size = stage_size;
  assign region_update_period = stage_period;
  assign region_update_index = command[5:0];
  assign region_update_key_id = command[13:6];
  assign region_read_index = command[5:0];
  assign key_hold_id = command[7:0];
  assign key_write_id = command[7:0];
  assign keyb_write_id = command[7:0];
  assign key_write_value = stage_key[127:0];
  assign keyb_write_value = {hash_key_square_held, stage_key[191:128]};

  // configuration words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_state <= CommandIdle;
      n_cfg_ready <= 1'b0;
      patrol_enable <= 1'b0;
      tick_shift <= '0;
      region_update_valid <= 1'b0;
      region_update_remove <= 1'b0;
      region_read_valid <= 1'b0;
      record_lookup_valid <= 1'b0;
      key_hold_valid <= 1'b0;
      key_write_valid <= 1'b0;
      keyb_write_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      case (command_state)
        CommandIdle: begin
          n_cfg_ready <= !(n_cfg_valid && n_cfg_ready);
          if (n_cfg_valid && n_cfg_ready) begin
            command_state <= CommandDecode;
          end
        end

        CommandDecode: begin
          case (opcode)
            OpRegionAdd, OpRegionRemove: begin
              region_update_valid <= 1'b1;
              region_update_remove <= opcode == OpRegionRemove;
              command_state <= CommandRegion;
            end
            OpKeyLoad, OpKeyRemove: begin
              key_hold_valid <= 1'b1;
              command_state <= CommandKeyHold;
            end
            OpReadRecord: begin
              record_lookup_valid <= 1'b1;
              command_state <= CommandRecordRead;
            end
            OpReadRegion: begin
              region_read_valid <= 1'b1;
              command_state <= CommandRegionRead;
            end
            OpReadKeyStatus: begin
              response_valid <= 1'b1;
              command_state <= CommandRespond;
            end
            default: begin
              if (opcode == OpControl) begin
                patrol_enable <= command[0];
                tick_shift <= command[5:1];
              end
              n_cfg_ready <= 1'b1;
              command_state <= CommandIdle;
            end
          endcase
        end

        CommandRegion: begin
          if (region_update_done) begin
            region_update_valid <= 1'b0;
            n_cfg_ready <= 1'b1;
            command_state <= CommandIdle;
          end
        end

        CommandKeyHold: begin
          if (key_hold_drained && key_load) begin
            key_write_valid <= 1'b1;
            keyb_write_valid <= 1'b1;
            command_state <= CommandKeyWrite;
          end else if (key_hold_drained) begin
            command_state <= CommandKeyApply;
          end
        end

        CommandKeyWrite: begin
          if (key_write_ready) begin
            key_write_valid <= 1'b0;
          end
          if (keyb_write_ready) begin
            keyb_write_valid <= 1'b0;
          end
          if ((!key_write_valid || key_write_ready) && (!keyb_write_valid || keyb_write_ready)) begin
            command_state <= CommandKeyApply;
          end
        end

        CommandKeyApply: command_state <= CommandKeyRelease;

        CommandKeyRelease: begin
          key_hold_valid <= 1'b0;
          n_cfg_ready <= 1'b1;
          command_state <= CommandIdle;
        end

        CommandRecordRead: begin
          if (record_lookup_done) begin
            record_lookup_valid <= 1'b0;
            response_valid <= 1'b1;
            command_state <= CommandRespond;
          end
        end

        CommandRegionRead: begin
          if (region_read_done) begin
            region_read_valid <= 1'b0;
            response_valid <= 1'b1;
            command_state <= CommandRespond;
          end
        end

        default: begin
          if (response_taken) begin
            response_valid <= 1'b0;
            n_cfg_ready <= 1'b1;
            command_state <= CommandIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == CommandIdle && n_cfg_valid && n_cfg_ready) begin
      command <= n_cfg_data;
    end
  end

  assign error_raise = command_state == CommandDecode && opcode >= OpFirstReserved;

  // A key status response waiting for room is refreshed until it is taken, so that it shows the bits
  // as they are when it enters the queue.
  logic        response_load;
  logic [63:0] response_value;
  logic [7:0]  status_key_id;

  assign status_key_id = command[7:0];

  always_comb begin
    response_load = 1'b0;
    response_value = {EventKeyStatus, 49'd0, key_valid[status_key_id], poison[status_key_id], report_pending[status_key_id], status_key_id};
    case (command_state)
      CommandDecode: response_load = opcode == OpReadKeyStatus;
      CommandRecordRead: begin
        response_load = record_lookup_done;
        response_value = {EventRecord, 60'd0};
        if (record_lookup_valid_bit) begin
          response_value = {EventRecord, 1'b1, record_lookup_device, record_lookup_key_id, record_lookup_count, 5'd0, record_lookup_address};
        end
      end
      CommandRegionRead: begin
        response_load = region_read_done;
        response_value = {EventRegion, region_read_region_valid, 21'd0, command[5:0], region_read_worst};
      end
      CommandRespond: response_load = opcode == OpReadKeyStatus;
      default: ;
    endcase
  end

  gated_register #(.WIDTH(64)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (response_load),
    .value   (response_value),
    .held    (response)
  );

  // key valid, poison and report pending bits
  logic         key_apply;
  logic         poisoning;
  logic         report_taken;
  logic [7:0]   report_key_id;
  logic [255:0] command_key_select;
  logic [255:0] outcome_key_select;
  logic [255:0] report_key_select;

  assign key_apply = command_state == CommandKeyApply;
  assign poisoning = outcome_valid && outcome_kind == KindPoisoned;

  index_decoder u_command_key_decoder (
    .enable (key_apply),
    .index  (command[7:0]),
    .select (command_key_select)
  );

  index_decoder u_outcome_key_decoder (
    .enable (poisoning),
    .index  (outcome_key_id),
    .select (outcome_key_select)
  );

  index_decoder u_report_key_decoder (
    .enable (report_taken),
    .index  (report_key_id),
    .select (report_key_select)
  );

  for (genvar k = 0; k < 256; k++) begin : g_key
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        key_valid[k] <= 1'b0;
        poison[k] <= 1'b0;
        report_pending[k] <= 1'b0;
      end else begin
        if (command_key_select[k]) begin
          key_valid[k] <= key_load;
        end

        if (outcome_key_select[k]) begin
          poison[k] <= 1'b1;
        end else if (command_key_select[k] && key_load) begin
          poison[k] <= 1'b0;
        end

        if (outcome_key_select[k] && !poison[k]) begin
          report_pending[k] <= 1'b1;
        end else if (report_key_select[k]) begin
          report_pending[k] <= 1'b0;
        end
      end
    end
  end

  // poison report search
  logic        report_group_found;
  logic [3:0]  report_group;
  logic [15:0] report_group_bits;
  logic        report_cooldown;

  always_ff @(posedge clk) begin
    report_group_found <= |report_pending;
    report_group <= '0;
    report_group_bits <= report_pending[15:0];
    for (int g = 15; g >= 0; g--) begin
      if (|report_pending[16 * g +: 16]) begin
        report_group <= 4'(g);
        report_group_bits <= report_pending[16 * g +: 16];
      end
    end
  end

  always_comb begin
    report_key_id = {report_group, 4'd0};
    for (int b = 15; b >= 0; b--) begin
      if (report_group_bits[b]) begin
        report_key_id = {report_group, 4'(b)};
      end
    end
  end

  // A taken report stays in the search registers for one more cycle, so the next report, and a key
  // status waiting behind it, wait for its pending bit to clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_cooldown <= 1'b0;
    end else begin
      report_cooldown <= report_taken;
    end
  end

  // correction records
  logic        outcome_report_valid;
  logic [1:0]  outcome_report_kind;
  logic        outcome_report_repeat;
  logic [3:0]  outcome_report_device;
  logic [7:0]  outcome_report_key_id;
  logic [7:0]  outcome_report_count;
  logic [33:0] outcome_report_address;

  correction_records u_correction_records (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .outcome_valid       (outcome_valid),
    .outcome_kind        (outcome_kind),
    .outcome_device      (outcome_device),
    .outcome_key_id      (outcome_key_id),
    .outcome_address     (outcome_address),
    .report_valid        (outcome_report_valid),
    .report_kind         (outcome_report_kind),
    .report_repeat       (outcome_report_repeat),
    .report_device       (outcome_report_device),
    .report_key_id       (outcome_report_key_id),
    .report_count        (outcome_report_count),
    .report_address      (outcome_report_address),
    .lookup_valid        (record_lookup_valid),
    .lookup_index        (command[7:0]),
    .lookup_done         (record_lookup_done),
    .lookup_record_valid (record_lookup_valid_bit),
    .lookup_device       (record_lookup_device),
    .lookup_key_id       (record_lookup_key_id),
    .lookup_count        (record_lookup_count),
    .lookup_address      (record_lookup_address)
  );

  // Droppable events wait in one register per source. The outcome and miss fields stay in their
  // sources' registers until the next such event, so only the flags are kept here.
  localparam int Sources = 5;
  localparam int SourceOutcome = 0;
  localparam int SourceMiss = 1;
  localparam int SourceStray = 2;
  localparam int SourceEarly = 3;
  localparam int SourceError = 4;

  logic [Sources-1:0] raise;
  logic [Sources-1:0] held;
  logic [Sources-1:0] granted;
  logic [Sources-1:0] waiting;
  logic [Sources-1:0] dropped;
  logic [63:0]        held_event [Sources];
  logic               queue_full;
  logic [3:0]         outcome_code;
  logic [5:0]         held_stray_tag;
  logic [5:0]         held_early_tag;
  logic [31:0]        held_error_word;

  assign raise[SourceOutcome] = outcome_report_valid;
  assign raise[SourceMiss] = miss_valid;
  assign raise[SourceStray] = stray_valid;
  assign raise[SourceEarly] = early_valid;
  assign raise[SourceError] = error_raise;

  // An event raised while the queue is full, or while the previous event of its source still waits, is
  // dropped and counted. For the outcome and miss sources the newer fields have replaced the older ones
  // by then, so the older event is the one lost. That holds too when such an event is raised in the
  // cycle in which the waiting one is granted: the push already carries the new fields, so the older
  // event is counted and the new one is not held again.
  localparam logic [Sources-1:0] FieldsOutside = Sources'(1) << SourceOutcome | Sources'(1) << SourceMiss;

  logic [Sources-1:0] replaced;

  assign waiting = held & ~granted;
  assign replaced = raise & granted & FieldsOutside;
  assign dropped = raise & (waiting | replaced | {Sources{queue_full}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
    end else begin
      held <= waiting | (raise & ~replaced & {Sources{!queue_full}});
    end
  end

  always_ff @(posedge clk) begin
    if (raise[SourceStray] && !dropped[SourceStray]) begin
      held_stray_tag <= stray_tag;
    end

    if (raise[SourceEarly] && !dropped[SourceEarly]) begin
      held_early_tag <= early_tag;
    end

    if (raise[SourceError] && !dropped[SourceError]) begin
      held_error_word <= command;
    end
  end

  always_comb begin
    case (outcome_report_kind)
      KindCorrection: outcome_code = EventCorrection;
      KindPoisoned: outcome_code = EventLinePoisoned;
      default: outcome_code = EventLineAbandoned;
    endcase
  end

  assign held_event[SourceOutcome] = (outcome_report_kind == KindCorrection)
    ? {outcome_code, outcome_report_repeat, outcome_report_device, outcome_report_key_id, outcome_report_count, 5'd0, outcome_report_address}
    : {outcome_code, 5'd0, outcome_report_key_id, 13'd0, outcome_report_address};
  assign held_event[SourceMiss] = {EventMiss, 22'd0, miss_region, miss_revisit};
  assign held_event[SourceStray] = {EventStray, 54'd0, held_stray_tag};
  assign held_event[SourceEarly] = {EventEarly, 54'd0, held_early_tag};
  assign held_event[SourceError] = {EventConfigError, 28'd0, held_error_word};

  // events lost counter
  logic [15:0] lost_count;
  logic [2:0]  dropped_count;
  logic [16:0] lost_sum;
  logic        lost_taken;

  always_comb begin
    dropped_count = '0;
    for (int s = 0; s < Sources; s++) begin
      dropped_count = dropped_count + 3'(dropped[s]);
    end
  end

  assign lost_sum = (lost_taken ? 17'd0 : 17'(lost_count)) + 17'(dropped_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

  // Poison reports go first, then read responses, the lost count and the sources in order. Nothing
  // is pushed in the cycle after a report, while the search registers still hold it, so that no
  // other event slips between two pending reports.
  logic        push;
  logic [63:0] push_data;

  always_comb begin
    report_taken = 1'b0;
    response_taken = 1'b0;
    lost_taken = 1'b0;
    granted = '0;
    push_data = {EventPoisonReport, 52'd0, report_key_id};
    if (!queue_full && !report_cooldown) begin
      if (report_group_found) begin
        report_taken = 1'b1;
      end else if (response_valid) begin
        response_taken = 1'b1;
        push_data = response;
      end else if (lost_count != 16'd0) begin
        lost_taken = 1'b1;
        push_data = {EventLost, 44'd0, lost_count};
      end else begin
        for (int s = Sources - 1; s >= 0; s--) begin
          if (held[s]) begin
            granted = Sources'(1) << s;
            push_data = held_event[s];
          end
        end
      end
    end
  end

  assign push = report_taken || response_taken || lost_taken || |granted;

  event_queue u_event_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .full        (queue_full),
    .w_evt_valid (w_evt_valid),
    .w_evt_ready (w_evt_ready),
    .w_evt_data  (w_evt_data)
  );

endmodule
