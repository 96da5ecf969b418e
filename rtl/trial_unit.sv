module trial_unit #(
  parameter int TRIAL_LANES = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         failing_valid,
  output logic         failing_ready,
  input  logic [2:0]   failing_index,
  input  logic [5:0]   failing_slot,
  input  logic [1:0]   failing_rank,
  input  logic [63:0]  failing_hash_key,
  input  logic [1:0]   failing_kind,
  input  logic         failing_candidate8,
  input  logic [7:0]   failing_elapsed,

  input  logic [63:0]  entry_key_id,
  input  logic [271:0] entry_address,
  input  logic [511:0] entry_pad,

  output logic         buffer_read_enable,
  output logic [5:0]   buffer_read_slot,
  input  logic [639:0] buffer_read_data,

  output logic         s_wb_valid,
  input  logic         s_wb_ready,
  output logic [5:0]   s_wb_tag,
  output logic [159:0] s_wb_data,

  output logic         trial_release_valid,
  input  logic         trial_release_ready,
  output logic [2:0]   trial_release_index,
  output logic [1:0]   trial_release_status,

  output logic         outcome_valid,
  output logic [1:0]   outcome_kind,
  output logic [3:0]   outcome_device,
  output logic [7:0]   outcome_key_id,
  output logic [33:0]  outcome_address
);

  localparam int Lanes = TRIAL_LANES;

  localparam logic [1:0] KindTrials = 2'd0;
  localparam logic [1:0] KindParity = 2'd1;
  localparam logic [1:0] KindPoison = 2'd2;

  localparam logic [1:0] StatusCorrected = 2'd1;
  localparam logic [1:0] StatusPoisoned = 2'd2;
  localparam logic [1:0] StatusAbandoned = 2'd3;

  localparam logic [3:0] ParityDevice = 4'd9;

  // s_wb_valid rises at the third edge after the cycle in which a write-back is taken. With these two
  // values a line whose write-back cannot be offered within 225 cycles of its last beat is abandoned.
  localparam logic [8:0] OfferDelay = 9'd4;
  localparam logic [8:0] OfferLimit = 9'd226;

  logic [8:0] time_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 9'd1;
    end
  end

  // A handover waits in a decision cycle, so that the poison queue takes one push per cycle.
  logic       decision_valid;
  logic       handover;
  logic [8:0] handover_stamp;

  assign failing_ready = !decision_valid;
  assign handover = failing_valid && failing_ready;
  assign handover_stamp = time_count + 9'd1 - {1'b0, failing_elapsed};

  // A line stays open from its handover until its write-back is read, it is poisoned or it is abandoned.
  // The generation tells a line from a later one of the same index, so that work on an abandoned line is dropped.
  logic [8:0] line_stamp [8];
  logic [7:0] line_open;
  logic [7:0] line_generation;
  logic [7:0] load_waiting;
  logic [7:0] wb_waiting;
  logic [5:0] wb_slot [8];
  logic [3:0] wb_device [8];
  logic [7:0] abandon_waiting;

  // trial context by in-flight index
  logic [2:0]  first_candidate;
  logic [45:0] context_low_write;
  logic [45:0] context_high_write;
  logic [45:0] context_low_read;
  logic [45:0] context_high_read;
  logic        context_write;
  logic        context_read;
  logic [2:0]  load_pick;

  // the first candidate is kept per line and tied to 0, the natural order
  assign first_candidate = 3'd0;

  assign context_write = handover && failing_kind == KindTrials;
  assign context_low_write = failing_hash_key[45:0];
  assign context_high_write = {16'd0, first_candidate, failing_candidate8, failing_rank, failing_slot, failing_hash_key[63:46]};

  trial_state_ram u_trial_state_low (
    .clk           (clk),
    .write_enable  (context_write),
    .write_address ({2'b00, failing_index}),
    .write_data    (context_low_write),
    .read_enable   (context_read),
    .read_address  ({2'b00, load_pick}),
    .read_data     (context_low_read)
  );

  trial_state_ram u_trial_state_high (
    .clk           (clk),
    .write_enable  (context_write),
    .write_address ({2'b00, failing_index}),
    .write_data    (context_high_write),
    .read_enable   (context_read),
    .read_address  ({2'b00, load_pick}),
    .read_data     (context_high_read)
  );

  // Lines are taken oldest first. Row i of the age matrix marks the lines handed over before line i.
  logic [7:0][7:0] line_older;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (handover && failing_index == 3'(i)) begin
        line_older[i] <= ~(8'd1 << i);
      end else if (handover) begin
        line_older[i] <= line_older[i] & ~(8'd1 << failing_index);
      end
    end
  end

  always_comb begin
    load_pick = '0;
    for (int i = 0; i < 8; i++) begin
      if (load_waiting[i] && (load_waiting & line_older[i]) == '0) begin
        load_pick = 3'(i);
      end
    end
  end

  // line load into the next free set
  typedef enum logic [2:0] {
    LoadIdle,
    LoadContext,
    LoadPort,
    LoadWait,
    LoadCapture
  } load_state_t;

  load_state_t load_state;
  logic        load_set;
  logic [2:0]  load_index;
  logic        load_generation;
  logic        load_read;
  logic        load_wants_port;
  logic        wb_busy;
  logic [1:0]  set_loaded;

  // A load held at the read port gives up once its line is abandoned, so that no line outlives two uses of its index.
  logic load_live;

  assign context_read = load_state == LoadIdle && load_waiting != '0 && !set_loaded[load_set];
  assign load_live = line_open[load_index] && line_generation[load_index] == load_generation;
  assign load_read = load_state == LoadPort && load_live && !wb_busy;
  assign load_wants_port = context_read || load_state == LoadContext || load_state == LoadPort;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_state <= LoadIdle;
      load_set <= 1'b0;
    end else begin
      case (load_state)
        LoadIdle: begin
          if (context_read) begin
            load_state <= LoadContext;
          end
        end
        LoadContext: begin
          load_state <= LoadPort;
        end
        LoadPort: begin
          if (!load_live) begin
            load_state <= LoadIdle;
          end else if (load_read) begin
            load_state <= LoadWait;
          end
        end
        LoadWait: begin
          load_state <= LoadCapture;
        end
        default: begin
          load_state <= LoadIdle;
          load_set <= !load_set;
        end
      endcase
    end
  end

  logic [63:0] context_key;
  logic [5:0]  context_slot;
  logic        context_candidate8;
  logic [2:0]  context_first;

  always_ff @(posedge clk) begin
    if (context_read) begin
      load_index <= load_pick;
      load_generation <= line_generation[load_pick];
    end
    if (load_state == LoadContext) begin
      context_key <= {context_high_read[17:0], context_low_read};
      context_slot <= context_high_read[23:18];
      context_candidate8 <= context_high_read[26];
      context_first <= context_high_read[29:27];
    end
  end

  // syndrome of the read line
  logic [63:0] read_syndrome;

  always_comb begin
    read_syndrome = '0;
    for (int d = 0; d < 10; d++) begin
      read_syndrome = read_syndrome ^ buffer_read_data[64 * d +: 64];
    end
  end

  logic [63:0] load_pad;
  logic [63:0] load_key_square;

  always_comb begin
    load_pad = '0;
    for (int i = 0; i < 8; i++) begin
      if (load_index == 3'(i)) begin
        load_pad = entry_pad[64 * i +: 64];
      end
    end
  end

  gf_squarer u_squarer (
    .value  (context_key),
    .square (load_key_square)
  );

  // two line sets, since a round can span two lines
  logic [511:0] set_words [2];
  logic [63:0]  set_syndrome [2];
  logic [63:0]  set_target [2];
  logic [63:0]  set_key [2];
  logic [63:0]  set_key_square [2];
  logic [2:0]   set_index [2];
  logic [5:0]   set_slot [2];
  logic         set_candidate8 [2];
  logic [2:0]   set_first [2];
  logic         set_generation [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic         set_clk;
    logic [511:0] words;
    logic [63:0]  syndrome;
    logic [63:0]  target;
    logic [63:0]  key;
    logic [63:0]  key_square;
    logic [2:0]   index;
    logic [5:0]   slot;
    logic         candidate8;
    logic [2:0]   first;
    logic         generation;

    clock_gate u_set_clock_gate (
      .clk       (clk),
      .enable    (load_state == LoadCapture && load_set == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      words <= buffer_read_data[511:0];
      syndrome <= read_syndrome;
      target <= buffer_read_data[575:512] ^ load_pad;
      key <= context_key;
      key_square <= load_key_square;
      index <= load_index;
      slot <= context_slot;
      candidate8 <= context_candidate8;
      first <= context_first;
      generation <= load_generation;
    end

    assign set_words[s] = words;
    assign set_syndrome[s] = syndrome;
    assign set_target[s] = target;
    assign set_key[s] = key;
    assign set_key_square[s] = key_square;
    assign set_index[s] = index;
    assign set_slot[s] = slot;
    assign set_candidate8[s] = candidate8;
    assign set_first[s] = first;
    assign set_generation[s] = generation;
  end

  // Every lane issues words 0 to 7 of its candidate on the same steps of a round.
  logic             round_running;
  logic [2:0]       round_step;
  logic             issue_set;
  logic [3:0]       set_issued [2];
  logic [Lanes-1:0] current_active;
  logic [Lanes-1:0] current_set;
  logic [Lanes-1:0][2:0] current_candidate;
  logic [Lanes-1:0] pending_active;
  logic [Lanes-1:0] pending_set;
  logic [Lanes-1:0][2:0] pending_candidate;
  logic [Lanes-1:0] assign_active;
  logic [Lanes-1:0] assign_set;
  logic [Lanes-1:0][2:0] assign_candidate;
  logic [3:0]       remaining_first;
  logic             other_loaded;
  logic [3:0]       taken_first;
  logic [3:0]       taken_other;
  logic             assign_cycle;
  logic             assign_round;

  logic [3:0] issued_first;

  assign issued_first = set_issued[issue_set];
  assign remaining_first = set_loaded[issue_set] ? 4'd8 - issued_first : 4'd0;
  assign other_loaded = set_loaded[!issue_set];

  // candidates in line order
  always_comb begin
    for (int l = 0; l < Lanes; l++) begin
      if (4'(l) < remaining_first) begin
        assign_active[l] = 1'b1;
        assign_set[l] = issue_set;
        assign_candidate[l] = set_first[issue_set] + 3'(issued_first) + 3'(l);
      end else if (other_loaded) begin
        assign_active[l] = 1'b1;
        assign_set[l] = !issue_set;
        assign_candidate[l] = set_first[!issue_set] + 3'(4'(l) - remaining_first);
      end else begin
        assign_active[l] = 1'b0;
        assign_set[l] = issue_set;
        assign_candidate[l] = '0;
      end
    end
  end

  assign taken_first = remaining_first < 4'(Lanes) ? remaining_first : 4'(Lanes);
  assign taken_other = other_loaded ? 4'(Lanes) - taken_first : 4'd0;
  assign assign_cycle = round_running ? round_step == 3'd6 : 1'b1;
  assign assign_round = assign_cycle && remaining_first != 4'd0;

  logic [Lanes-1:0] finish_first;
  logic [Lanes-1:0] finish_second;
  logic [Lanes-1:0] compare_set;
  logic [Lanes-1:0][2:0] compare_candidate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_running <= 1'b0;
      round_step <= '0;
      issue_set <= 1'b0;
      pending_active <= '0;
      current_active <= '0;
      finish_first <= '0;
      finish_second <= '0;
    end else begin
      if (round_running) begin
        round_step <= round_step + 3'd1;
      end else if (assign_round) begin
        round_running <= 1'b1;
        round_step <= 3'd7;
      end

      if (assign_cycle) begin
        pending_active <= assign_round ? assign_active : '0;
      end

      if (assign_round && taken_first == remaining_first) begin
        issue_set <= !issue_set;
      end

      if (round_running && round_step == 3'd7) begin
        current_active <= pending_active;
        round_running <= pending_active != '0;
        finish_first <= current_active;
      end else begin
        finish_first <= '0;
      end
      finish_second <= finish_first;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_cycle) begin
      pending_set <= assign_set;
      pending_candidate <= assign_candidate;
    end
    if (round_running && round_step == 3'd7) begin
      current_set <= pending_set;
      current_candidate <= pending_candidate;
      compare_set <= current_set;
      compare_candidate <= current_candidate;
    end
  end

  // next operand words per set
  logic [7:0]  word_select;
  logic [2:0]  word_index;
  logic        use_pending;
  logic [63:0] set_next_word [2];
  logic [63:0] set_next_rebuilt [2];
  logic [63:0] set_next_key [2];

  always_ff @(posedge clk) begin
    if (round_running) begin
      word_select <= {word_select[6:0], word_select[7]};
    end else begin
      word_select <= 8'h01;
    end
  end

  assign word_index = round_step + 3'd1;
  assign use_pending = round_step == 3'd7;

  for (genvar s = 0; s < 2; s++) begin : g_set_word
    always_comb begin
      set_next_word[s] = '0;
      for (int w = 0; w < 8; w++) begin
        if (word_select[w]) begin
          set_next_word[s] = set_next_word[s] | set_words[s][64 * w +: 64];
        end
      end
    end

    assign set_next_rebuilt[s] = set_next_word[s] ^ set_syndrome[s];
    assign set_next_key[s] = word_select[7] ? set_key[s] : set_key_square[s];
  end

  // lanes
  logic [Lanes-1:0] lane_match;
  logic             chain_continue;

  assign chain_continue = round_step[2:1] != 2'b00;

  for (genvar l = 0; l < Lanes; l++) begin : g_lane
    logic        lane_set;
    logic [2:0]  lane_candidate;
    logic        lane_rebuild;
    logic        lane_enable;
    logic [63:0] lane_word;

    assign lane_set = use_pending ? pending_set[l] : current_set[l];
    assign lane_candidate = use_pending ? pending_candidate[l] : current_candidate[l];
    assign lane_rebuild = lane_candidate == word_index;
    assign lane_enable = (round_running && (current_active[l] || (use_pending && pending_active[l]))) || finish_first[l];

    always_comb begin
      case ({lane_set, lane_rebuild})
        2'b00: lane_word = set_next_word[0];
        2'b01: lane_word = set_next_rebuilt[0];
        2'b10: lane_word = set_next_word[1];
        default: lane_word = set_next_rebuilt[1];
      endcase
    end

    trial_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .enable         (lane_enable),
      .word_next      (lane_word),
      .key_next       (set_next_key[lane_set]),
      .chain_continue (chain_continue),
      .target         (set_target[compare_set[l]]),
      .match          (lane_match[l])
    );
  end

  // candidate results
  logic [7:0] set_done [2];
  logic [7:0] set_results [2];
  logic [1:0] set_complete;
  logic       decide_set;

  assign set_complete[0] = set_loaded[0] && set_done[0] == 8'hff;
  assign set_complete[1] = set_loaded[1] && set_done[1] == 8'hff;
  assign decide_set = !set_complete[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_loaded <= '0;
      set_issued[0] <= '0;
      set_issued[1] <= '0;
      set_done[0] <= '0;
      set_done[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load_state == LoadCapture && load_set == 1'(s)) begin
          set_loaded[s] <= 1'b1;
          set_issued[s] <= '0;
          set_done[s] <= '0;
        end else if (set_complete != '0 && decide_set == 1'(s)) begin
          set_loaded[s] <= 1'b0;
        end else begin
          if (assign_round && issue_set == 1'(s)) begin
            set_issued[s] <= set_issued[s] + taken_first;
          end
          if (assign_round && issue_set != 1'(s)) begin
            set_issued[s] <= set_issued[s] + taken_other;
          end
          for (int l = 0; l < Lanes; l++) begin
            if (finish_second[l] && compare_set[l] == 1'(s)) begin
              set_done[s][compare_candidate[l]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < Lanes; l++) begin
      if (finish_second[l]) begin
        set_results[compare_set[l]][compare_candidate[l]] <= lane_match[l];
      end
    end
  end

  // exactly one of nine candidates
  logic [1:0] set_single;
  logic [3:0] set_device [2];
  logic       decision_corrected;
  logic [3:0] decision_device;
  logic [2:0] decision_index;
  logic [5:0] decision_slot;
  logic       decision_generation;
  logic       decision_live;

  for (genvar s = 0; s < 2; s++) begin : g_set_decide
    logic [8:0] candidate_matches;

    assign candidate_matches = {set_candidate8[s], set_results[s]};
    assign set_single[s] = candidate_matches != '0 && (candidate_matches & (candidate_matches - 9'd1)) == '0;

    always_comb begin
      set_device[s] = '0;
      for (int j = 0; j < 9; j++) begin
        if (candidate_matches[j]) begin
          set_device[s] = set_device[s] | 4'(j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= set_complete != '0;
    end
  end

  always_ff @(posedge clk) begin
    decision_corrected <= set_single[decide_set];
    decision_device <= set_device[decide_set];
    decision_index <= set_index[decide_set];
    decision_slot <= set_slot[decide_set];
    decision_generation <= set_generation[decide_set];
  end

  // a decision on a line abandoned meanwhile is dropped
  assign decision_live = decision_valid && line_open[decision_index] && line_generation[decision_index] == decision_generation;

  // lines to release as poisoned
  logic       poison_push;
  logic [2:0] poison_push_data;
  logic       poison_waiting;
  logic [2:0] poison_head;
  logic       load_poison;

  assign poison_push = (decision_live && !decision_corrected) || (handover && failing_kind == KindPoison);
  assign poison_push_data = decision_valid ? decision_index : failing_index;

  line_queue #(
    .WIDTH (3),
    .DEPTH (8)
  ) u_poison_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (poison_push),
    .push_data  (poison_push_data),
    .pop        (load_poison),
    .head_valid (poison_waiting),
    .head_data  (poison_head),
    .count      ()
  );

  // write-back choice, oldest first, registered with its age test a cycle ahead
  logic [2:0] wb_pick;
  logic       wb_choice_valid;
  logic [2:0] wb_choice;
  logic       wb_late;
  logic       wb_consider;
  logic       wb_take;
  logic       wb_drop;
  logic       urgent_valid;

  always_comb begin
    wb_pick = '0;
    for (int i = 0; i < 8; i++) begin
      if (wb_waiting[i] && (wb_waiting & line_older[i]) == '0) begin
        wb_pick = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_choice_valid <= 1'b0;
    end else begin
      wb_choice_valid <= wb_waiting != '0;
    end
  end

  always_ff @(posedge clk) begin
    wb_choice <= wb_pick;
    wb_late <= time_count + OfferDelay + 9'd1 - line_stamp[wb_pick] > OfferLimit;
  end

  // A write-back starts only while no poisoned line waits and the line load does not need the read port, so that neither starves.
  assign wb_consider = !wb_busy && wb_choice_valid && wb_waiting[wb_choice];
  assign wb_drop = wb_consider && wb_late;
  assign wb_take = wb_consider && !wb_late && !urgent_valid && !poison_waiting && !load_wants_port;

  // A scan abandons an open line once its write-back can no longer be offered within 225 cycles of its last beat.
  logic [2:0] scan_index;
  logic       scan_abandon;

  assign scan_abandon = line_open[scan_index] && time_count - line_stamp[scan_index] > OfferLimit - OfferDelay && !(decision_valid && decision_index == scan_index);

  // per-line state
  logic [2:0] abandon_pick;
  logic       abandon_take;

  always_ff @(posedge clk) begin
    if (handover) begin
      line_stamp[failing_index] <= handover_stamp;
    end
    for (int i = 0; i < 8; i++) begin
      if (handover && failing_index == 3'(i) && failing_kind == KindParity) begin
        wb_slot[i] <= failing_slot;
        wb_device[i] <= ParityDevice;
      end else if (decision_live && decision_corrected && decision_index == 3'(i)) begin
        wb_slot[i] <= decision_slot;
        wb_device[i] <= decision_device;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_open <= '0;
      line_generation <= '0;
      load_waiting <= '0;
      wb_waiting <= '0;
      abandon_waiting <= '0;
      scan_index <= '0;
    end else begin
      scan_index <= scan_index + 3'd1;
      for (int i = 0; i < 8; i++) begin
        if (handover && failing_index == 3'(i)) begin
          line_open[i] <= failing_kind != KindPoison;
          line_generation[i] <= !line_generation[i];
          load_waiting[i] <= failing_kind == KindTrials;
          wb_waiting[i] <= failing_kind == KindParity;
        end else begin
          if (context_read && load_pick == 3'(i)) begin
            load_waiting[i] <= 1'b0;
          end
          if (decision_live && decision_index == 3'(i)) begin
            if (decision_corrected) begin
              wb_waiting[i] <= 1'b1;
            end else begin
              line_open[i] <= 1'b0;
            end
          end
          if (wb_take && wb_choice == 3'(i)) begin
            wb_waiting[i] <= 1'b0;
            line_open[i] <= 1'b0;
          end
          if ((wb_drop && wb_choice == 3'(i)) || (scan_abandon && scan_index == 3'(i))) begin
            line_open[i] <= 1'b0;
            load_waiting[i] <= 1'b0;
            wb_waiting[i] <= 1'b0;
            abandon_waiting[i] <= 1'b1;
          end
          if (abandon_take && abandon_pick == 3'(i)) begin
            abandon_waiting[i] <= 1'b0;
          end
        end
      end
    end
  end

  // write-back
  logic        wb_read;
  logic [1:0]  wb_phase;
  logic [2:0]  wb_index;
  logic [3:0]  wb_line_device;
  logic [9:0]  wb_device_select;
  logic [3:0]  wb_beat_select;
  logic [1:0]  wb_beat;
  logic [63:0] wb_syndrome;
  logic        wb_load;
  logic        wb_taken;

  assign wb_read = wb_take;
  assign wb_taken = s_wb_valid && s_wb_ready;
  assign wb_load = wb_phase == 2'd3 || (wb_taken && wb_beat != 2'd3);

  assign buffer_read_enable = load_read || wb_read;
  assign buffer_read_slot = load_read ? context_slot : wb_slot[wb_choice];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_busy <= 1'b0;
      wb_phase <= '0;
      s_wb_valid <= 1'b0;
    end else begin
      if (wb_read) begin
        wb_busy <= 1'b1;
        wb_phase <= 2'd1;
      end else if (wb_phase != 2'd0) begin
        wb_phase <= wb_phase + 2'd1;
      end
      if (wb_phase == 2'd3) begin
        s_wb_valid <= 1'b1;
      end else if (wb_taken && wb_beat == 2'd3) begin
        s_wb_valid <= 1'b0;
        wb_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read) begin
      wb_index <= wb_choice;
      s_wb_tag <= wb_slot[wb_choice];
      wb_line_device <= wb_device[wb_choice];
      for (int d = 0; d < 10; d++) begin
        wb_device_select[d] <= wb_device[wb_choice] == 4'(d);
      end
      wb_beat_select <= 4'b0001;
      wb_beat <= 2'd0;
    end else if (wb_load) begin
      wb_beat_select <= {wb_beat_select[2:0], 1'b0};
      if (wb_phase != 2'd3) begin
        wb_beat <= wb_beat + 2'd1;
      end
    end
    if (wb_phase == 2'd2) begin
      wb_syndrome <= read_syndrome;
    end
  end

  // beat data with the rebuilt share
  logic [15:0]  wb_syndrome_beat;
  logic [159:0] wb_beat_data;

  always_comb begin
    wb_syndrome_beat = '0;
    for (int b = 0; b < 4; b++) begin
      if (wb_beat_select[b]) begin
        wb_syndrome_beat = wb_syndrome_beat | wb_syndrome[16 * b +: 16];
      end
    end
    for (int d = 0; d < 10; d++) begin
      wb_beat_data[16 * d +: 16] = '0;
      for (int b = 0; b < 4; b++) begin
        if (wb_beat_select[b]) begin
          wb_beat_data[16 * d +: 16] = wb_beat_data[16 * d +: 16] | buffer_read_data[64 * d + 16 * b +: 16];
        end
      end
      if (wb_device_select[d]) begin
        wb_beat_data[16 * d +: 16] = wb_beat_data[16 * d +: 16] ^ wb_syndrome_beat;
      end
    end
  end

  logic wb_data_clk;

  clock_gate u_wb_data_clock_gate (
    .clk       (clk),
    .enable    (wb_load),
    .scan_en   (scan_en),
    .gated_clk (wb_data_clk)
  );

  always_ff @(posedge wb_data_clk) begin
    s_wb_data <= wb_beat_data;
  end

  // A finished write-back goes ahead of other releases, to keep its release within the lock timeout.
  logic [2:0] urgent_index;
  logic [3:0] urgent_device;
  logic       load_urgent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      urgent_valid <= 1'b0;
    end else if (wb_taken && wb_beat == 2'd3) begin
      urgent_valid <= 1'b1;
    end else if (load_urgent) begin
      urgent_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_taken && wb_beat == 2'd3) begin
      urgent_index <= wb_index;
      urgent_device <= wb_line_device;
    end
  end

  // abandoned lines, lowest index first
  always_comb begin
    abandon_pick = '0;
    for (int i = 7; i >= 0; i--) begin
      if (abandon_waiting[i]) begin
        abandon_pick = 3'(i);
      end
    end
  end

  // Poisoned lines may be released while a write-back is offered but not while its beats run, so that a finished write-back finds the register free.
  logic       release_free;
  logic       poison_allowed;
  logic [1:0] outcome_gap;
  logic       release_load;
  logic [2:0] release_index;
  logic [1:0] release_status;
  logic [7:0] release_key_id;
  logic [33:0] release_address;

  assign release_free = (!trial_release_valid || trial_release_ready) && outcome_gap == 2'd0;
  assign poison_allowed = wb_phase == 2'd0 && !(s_wb_valid && wb_beat != 2'd0);
  assign load_urgent = release_free && urgent_valid;
  assign abandon_take = release_free && !urgent_valid && abandon_waiting != '0;
  assign load_poison = release_free && !urgent_valid && abandon_waiting == '0 && poison_waiting && poison_allowed;
  assign release_load = load_urgent || abandon_take || load_poison;

  always_comb begin
    if (urgent_valid) begin
      release_index = urgent_index;
      release_status = StatusCorrected;
    end else if (abandon_waiting != '0) begin
      release_index = abandon_pick;
      release_status = StatusAbandoned;
    end else begin
      release_index = poison_head;
      release_status = StatusPoisoned;
    end
  end

  always_comb begin
    release_key_id = '0;
    release_address = '0;
    for (int i = 0; i < 8; i++) begin
      if (release_index == 3'(i)) begin
        release_key_id = entry_key_id[8 * i +: 8];
        release_address = entry_address[34 * i +: 34];
      end
    end
  end

  // release and outcome register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trial_release_valid <= 1'b0;
      outcome_valid <= 1'b0;
      outcome_gap <= '0;
    end else begin
      if (release_load) begin
        trial_release_valid <= 1'b1;
        outcome_gap <= 2'd3;
      end else begin
        if (trial_release_ready) begin
          trial_release_valid <= 1'b0;
        end
        if (outcome_gap != 2'd0) begin
          outcome_gap <= outcome_gap - 2'd1;
        end
      end
      outcome_valid <= release_load;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      trial_release_index <= release_index;
      trial_release_status <= release_status;
      outcome_kind <= release_status - 2'd1;
      outcome_device <= load_urgent ? urgent_device : 4'd0;
      outcome_key_id <= release_key_id;
      outcome_address <= release_address;
    end
  end

endmodule
