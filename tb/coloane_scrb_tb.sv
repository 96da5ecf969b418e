module coloane_scrb_tb;

  import scoreboard::*;

  logic         clk;
  logic         rst_n;
  logic         s_rd_valid;
  logic         s_rd_ready;
  logic [5:0]   s_rd_tag;
  logic [159:0] s_rd_data;
  logic         s_wb_valid;
  logic         s_wb_ready;
  logic [5:0]   s_wb_tag;
  logic [159:0] s_wb_data;
  logic         n_req_valid;
  logic         n_req_ready;
  logic [63:0]  n_req_data;
  logic         n_rel_valid;
  logic         n_rel_ready;
  logic [5:0]   n_rel_tag;
  logic [1:0]   n_rel_status;
  logic         n_crd_valid;
  logic         n_crd_ready;
  logic [3:0]   n_crd_count;
  logic         n_cfg_valid;
  logic         n_cfg_ready;
  logic [31:0]  n_cfg_data;
  logic         w_evt_valid;
  logic         w_evt_ready;
  logic [63:0]  w_evt_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  coloane_scrb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_rd_valid   (s_rd_valid),
    .s_rd_ready   (s_rd_ready),
    .s_rd_tag     (s_rd_tag),
    .s_rd_data    (s_rd_data),
    .s_wb_valid   (s_wb_valid),
    .s_wb_ready   (s_wb_ready),
    .s_wb_tag     (s_wb_tag),
    .s_wb_data    (s_wb_data),
    .n_req_valid  (n_req_valid),
    .n_req_ready  (n_req_ready),
    .n_req_data   (n_req_data),
    .n_rel_valid  (n_rel_valid),
    .n_rel_ready  (n_rel_ready),
    .n_rel_tag    (n_rel_tag),
    .n_rel_status (n_rel_status),
    .n_crd_valid  (n_crd_valid),
    .n_crd_ready  (n_crd_ready),
    .n_crd_count  (n_crd_count),
    .n_cfg_valid  (n_cfg_valid),
    .n_cfg_ready  (n_cfg_ready),
    .n_cfg_data   (n_cfg_data),
    .w_evt_valid  (w_evt_valid),
    .w_evt_ready  (w_evt_ready),
    .w_evt_data   (w_evt_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scheduler_model u_scheduler (
    .clk          (clk),
    .n_req_valid  (n_req_valid),
    .n_req_ready  (n_req_ready),
    .n_req_data   (n_req_data),
    .n_rel_valid  (n_rel_valid),
    .n_rel_ready  (n_rel_ready),
    .n_rel_tag    (n_rel_tag),
    .n_rel_status (n_rel_status),
    .n_crd_valid  (n_crd_valid),
    .n_crd_ready  (n_crd_ready),
    .n_crd_count  (n_crd_count),
    .n_cfg_valid  (n_cfg_valid),
    .n_cfg_ready  (n_cfg_ready),
    .n_cfg_data   (n_cfg_data)
  );

  data_path_model u_data_path (
    .clk          (clk),
    .s_rd_valid   (s_rd_valid),
    .s_rd_ready   (s_rd_ready),
    .s_rd_tag     (s_rd_tag),
    .s_rd_data    (s_rd_data),
    .s_wb_valid   (s_wb_valid),
    .s_wb_ready   (s_wb_ready),
    .s_wb_tag     (s_wb_tag),
    .s_wb_data    (s_wb_data)
  );

  ras_agent_model u_ras_agent (
    .clk          (clk),
    .w_evt_valid  (w_evt_valid),
    .w_evt_ready  (w_evt_ready),
    .w_evt_data   (w_evt_data)
  );

  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  // clock
  real period_ns;
  real high_ns;
  real low_ns;
  real quarter_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      cycle++;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Counting the edge that first samples rst_n low, or high, as edge 1, the handshake outputs must sample low from
  // edge 4 of the assertion through edge 4 of the release. The bench forgets its lines at edge 4 of the assertion.
  longint reset_low_edge;
  longint reset_high_edge;
  bit     reset_seen_low;
  bit     reset_released;

  wire [6:0] handshake_outputs = {n_req_valid, n_rel_valid, s_wb_valid, w_evt_valid, s_rd_ready, n_crd_ready, n_cfg_ready};

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!reset_seen_low) begin
        reset_seen_low = 1;
        reset_low_edge = cycle;
        in_reset = 1;
      end
      if (cycle == reset_low_edge + 3) begin
        forget_all();
        reset_count++;
        outputs_judged = 1;
      end
    end else if (reset_seen_low) begin
      reset_seen_low = 0;
      reset_released = 1;
      reset_high_edge = cycle;
      if (cycle < reset_low_edge + 8) begin
        fail("bench held rst_n low for fewer than 8 cycles");
      end
    end
    if (in_reset && cycle >= reset_low_edge + 3 && handshake_outputs != 0) begin
      fail($sformatf("handshake outputs %07b high while the block is in reset", handshake_outputs));
    end
    if (in_reset && reset_released && cycle >= reset_high_edge + 3) begin
      in_reset = 0;
      reset_released = 0;
    end
  end

  // The partners change the inputs at the falling edge. Every output comes from a flip-flop, so none may move
  // between the edges.
  wire [316:0] block_outputs = {s_rd_ready, s_wb_valid, s_wb_tag, s_wb_data, n_req_valid, n_req_data, n_rel_valid,
                                n_rel_tag, n_rel_status, n_crd_ready, n_cfg_ready, w_evt_valid, w_evt_data, scan_out};
  logic [316:0] outputs_after_rise;

  always @(posedge clk) begin
    #(quarter_ns);
    outputs_after_rise = block_outputs;
  end

  always @(negedge clk) begin
    #(quarter_ns);
    if (cycle > 20 && block_outputs != outputs_after_rise) begin
      fail("an output changed between clock edges, after the inputs changed at the falling edge");
    end
  end

  // run control
  string  case_names [$];
  bit     drops_allowed;
  bit     mid_run_done;
  longint hold_release_cycle;
  int     words_at_end;
  longint ceiling_cycle;
  bit     ceiling_reached;
  longint rearm_cycle;
  longint wrap_quiet_since;
  int     wrapped_holds;
  bit     wrap_rearmed;
  bit     request_hold_set;
  bit     return_hold_set;
  int     reports_key;
  bit     reports_ended;
  int     offers_seen;
  longint miss_pass_end;
  longint switch_read;

  task automatic finish_run();
    if (clean_lines > 0) begin
      $display("FIGURE clean_verdict_cycles %0d", worst_clean_verdict);
    end
    if (failing_lines > 0) begin
      $display("FIGURE repair_cycles %0d", worst_repair);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("bench %s: %0d requests, %0d releases (clean %0d, corrected %0d, poisoned %0d, abandoned %0d), %0d events, %0d lost",
             test_name, requests, releases, release_counts[0], release_counts[1], release_counts[2], release_counts[3],
             events_received, events_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic bit case_done();
    return releases >= credit_total && requests >= credit_total && in_flight == 0 && config_queue.size() == 0
           && !config_waiting && expected_responses.size() == 0;
  endfunction

  // steady request spacing
  function automatic real cycles_per_request();
    int first;
    int last;
    first = request_cycles.size() / 8;
    last = request_cycles.size() - 1 - request_cycles.size() / 8;
    if (last <= first) begin
      return 0.0;
    end
    return real'(request_cycles[last] - request_cycles[first]) / real'(last - first);
  endfunction

  function automatic void bench_word(bit [31:0] word, int after_releases);
    config_queue.push_back('{word, after_releases, 1'b0});
  endfunction

  // The case's key words replace its configuration, ahead of the bench's own region words. The last key ID loaded
  // is returned.
  function automatic bit [7:0] replay_case_keys();
    bit [7:0] key_id;
    config_queue.delete();
    key_id = 0;
    for (int i = 0; i < config_count && config_words[i][31:28] inside {4'h6, 4'h7}; i++) begin
      config_queue.push_back('{config_words[i], 0, 1'b1});
      key_id = config_words[i][7:0];
    end
    return key_id;
  endfunction

  function automatic void bench_region(int index, bit [7:0] key_id, bit [27:0] base, bit [27:0] size, bit [27:0] period,
                                       int after_releases);
    bench_word({4'h1, base}, after_releases);
    bench_word({4'h2, size}, after_releases);
    bench_word({4'h3, period}, after_releases);
    bench_word(32'h4000_0000 | (32'(key_id) << 6) | 32'(index), after_releases);
  endfunction

  // partners and cases
  function automatic void choose_run(string test);
    case_names.delete();
    drops_allowed = 0;
    case (test)
      "workload": case_names.push_back("workload");
      "single": begin
        latency_low = MinimumLatency;
        case_names.push_back("single");
      end
      "double": begin
        latency_low = 40;
        case_names.push_back("double");
      end
      "back_to_back": begin
        latency_low = MinimumLatency;
        latency_high = MinimumLatency;
        case_names.push_back("workload");
      end
      "dead": case_names.push_back("dead");
      "keyload": case_names.push_back("keyload");
      "reset": begin
        case_names.push_back("workload");
        case_names.push_back("wrapped");
      end
      "backpressure": begin
        latency_low = MinimumLatency;
        request_stall_percent = 10;
        release_stall_percent = 25;
        writeback_stall_percent = 40;
        event_stall_percent = 10;
        credit_low_mark = 12;
        credit_chunk = 5;
        abandon_allowed = 1;
        drops_allowed = 1;
        case_names.push_back("single");
      end
      "abandon": begin
        latency_low = 40;
        latency_high = 40;
        abandon_allowed = 1;
        writeback_hold = 1;
        hold_cycles = 500;
        case_names.push_back("single");
        case_names.push_back("mixed");
      end
      "regions": begin
        case_names.push_back("regions");
        case_names.push_back("deadlines");
        case_names.push_back("order");
        case_names.push_back("wrapped");
        case_names.push_back("ties");
        case_names.push_back("dead");
        case_names.push_back("workload");
      end
      "overflow": begin
        event_hold = 1;
        drops_allowed = 1;
        case_names.push_back("double");
        case_names.push_back("reports");
        case_names.push_back("dead");
      end
      "repeat": begin
        early_every = 11;
        case_names.push_back("dead");
      end
      default: fail($sformatf("no run named %s", test));
    endcase
  endfunction

  function automatic void prepare_case(string test);
    mid_run_done = 0;
    request_hold_set = 0;
    return_hold_set = 0;
    case (test)
      "back_to_back": begin

        // Grants come back to back before the patrol is enabled, so that the count stops at 255.
        credit_total = 17 * 15 + 15;
        credit_saturate = 1;
        enable_held = 1;
        ceiling_reached = 0;
        ceiling_cycle = 0;
        counts_fixed = 0;
      end
      "reset": begin
        credit_total = 256;
        counts_fixed = 0;
        if (case_name == "wrapped") begin
          prepare_revisit_reset();
        end
      end
      "abandon": begin
        counts_fixed = 0;
        multiset_active = 0;

        // Lines queue behind the held write-back, so that some reach the abandon age with both ready inputs
        // at their longest stalls.
        if (case_name == "mixed") begin
          timed_returns = 1;
          timed_clean_offset = CleanReturnDelay;
          writeback_hold = 1;
          hold_to_age = hold_age(0);
          hold_episodes = 0;
          rearm_cycle = -1;
          longest_stalls = 1;
        end
      end
      "regions": begin
        if (case_name == "regions") begin
          for (int index = 0; index < 8; index++) begin
            bench_word(32'hB000_0000 | index, credit_total);
          end
        end
        if (case_name == "wrapped") begin
          latency_low = 20;
          latency_high = 20;
          hold_base = 1;
          hold_address = store_address[0][33:0];
          wrap_quiet_since = -1;
          wrapped_holds = 0;
          wrap_rearmed = 0;
        end
        if (case_name == "dead") begin
          prepare_waiting_miss();
        end
        if (case_name == "workload") begin
          prepare_due_order();
        end
      end
      "overflow": begin
        if (case_name == "dead") begin
          prepare_event_stall();
        end else begin

          // Reserved words fill the event queue with configuration errors before the first line is poisoned.
          for (int i = 0; i < 12; i++) begin
            config_queue.push_front('{32'hD000_0000 | i, 0, 1'b0});
          end
        end
        if (case_name == "reports") begin
          event_hold = 1;
          counts_fixed = 0;
          credit_total = 4096;
          reports_key = 0;
          reports_ended = 0;
          offers_seen = 0;
          miss_pass_end = -1;
          switch_read = -1;
        end
      end
      "repeat": begin
        stray_pending = 1;
        bench_word(32'hA000_0000, credit_total);
        bench_word(32'hA000_0017, credit_total);
        bench_word(32'hA000_003F, credit_total);
        bench_word(32'hA000_0080, credit_total);
      end
      default: begin
      end
    endcase
  endfunction

  // The held line is returned once no read has been offered for 256 cycles with every region on it waiting.
  function automatic void step_wrapped();
    bit waiting;
    if (!wrap_rearmed && regions[1].valid) begin
      wrap_rearmed = 1;
      hold_base = 1;
    end
    if (held_tag < 0 || !flight[held_tag].held) begin
      return;
    end
    waiting = in_flight == 1;
    for (int index = 0; index < region_count; index++) begin
      if (regions[index].valid && regions[index].cursor != hold_address) begin
        waiting = 0;
      end
    end
    if (!waiting) begin
      wrap_quiet_since = -1;
      if (cycle > flight[held_tag].request_cycle + 8000) begin
        fail($sformatf("the regions never came round to the held line 0x%09h", hold_address));
        flight[held_tag].held = 0;
        flight[held_tag].return_cycle = cycle + 1;
      end
      return;
    end
    if (wrap_quiet_since < 0) begin
      wrap_quiet_since = cycle;
    end
    if (cycle >= wrap_quiet_since + 256) begin
      note($sformatf("every region waits on the held line 0x%09h, which is now returned", hold_address));
      flight[held_tag].held = 0;
      flight[held_tag].return_cycle = cycle + 1;
      wrapped_holds++;
    end
  endfunction

  // The held write-back ends once the oldest line behind it has waited this long. That line's write-back is offered
  // ten cycles later, after the held line's four beats, so the holds put it at the abandon age and on either side of
  // it. A clean line kept back meanwhile returns five cycles after the hold ends, so that its release is offered just
  // before the corrected release and holds it for R cycles, which brings a write-back offered at 226 to its lock
  // timeout.
  localparam int HoldEpisodes = 8;
  localparam int HoldRearm = 200;
  localparam int OfferDelay = 10;
  localparam int CleanReturnDelay = 5;

  function automatic int hold_age(int episode);
    int steps [HoldEpisodes];
    steps = '{0, 1, 0, 2, 0, -1, 0, 3};
    return AbandonAfter - OfferDelay + steps[episode];
  endfunction

  function automatic void step_mixed();
    if (writeback_hold || hold_episodes >= HoldEpisodes) begin
      return;
    end
    if (rearm_cycle < 0) begin
      rearm_cycle = cycle + HoldRearm;
    end else if (cycle >= rearm_cycle) begin
      writeback_hold = 1;
      hold_to_age = hold_age(hold_episodes);
      rearm_cycle = -1;
    end
  endfunction

  // w_evt_ready is held low in turns while every line is corrected. Each hold starts on the edge after a correction
  // event transfers, so the queue is empty. The read record word is offered a few cycles after the eighth write-back
  // of the hold, so that its response takes the last entry as the eighth correction is raised, and that correction
  // waits to enter through the rest of the hold. The read region word waits behind it. The hold ends a few cycles
  // after a later write-back offer, so that the region response and the events lost event go first and the waiting
  // correction enters as the next one is raised. Both steps run over five cycles around the point where they meet.
  localparam int StallLines = 1024;
  localparam int StallMargin = 24;
  localparam int StallShortest = 320;
  localparam int StallGap = 64;
  localparam int EventQueueEntries = 8;
  localparam int RecordFirst = 2;
  localparam int RecordSteps = 5;
  localparam int ReleaseFirst = 3;
  localparam int ReleaseSteps = 5;
  localparam int StallEpisodes = RecordSteps * ReleaseSteps;

  // No line of the dead case has record index 0x80, so the record stays invalid whatever events are dropped.
  localparam bit [31:0] StallRecordRead = 32'hA000_0080;
  localparam bit [31:0] StallRegionRead = 32'hB000_0000;

  int     stall_stage;
  int     stall_episode;
  longint stall_since;
  longint stall_next;
  longint stall_record;
  longint stall_rise;
  int     writebacks_at_hold;
  bit     corrections_watched = 1'b0;
  longint correction_edge;
  int     corrections_reported [bit [33:0]];
  int     corrections_released [bit [33:0]];
  bit     correction_words [bit [63:0]];
  int     writeback_offers;
  longint writeback_edge;
  bit     writeback_open;
  int     writeback_beat;

  function automatic void prepare_event_stall();
    set_quiet_partners();
    latency_low = MinimumLatency;
    latency_high = 40;
    counts_fixed = 0;
    multiset_active = 0;
    credit_total = StallLines;
    stall_stage = 0;
    stall_episode = 0;
    stall_next = cycle;
    corrections_watched = 1;
    correction_edge = -1;
    corrections_reported.delete();
    corrections_released.delete();
    correction_words.delete();
    writeback_offers = 0;
    writeback_edge = -1;
    writeback_open = 0;
    writeback_beat = 0;
  endfunction

  function automatic void step_event_stall();
    case (stall_stage)
      0: if (cycle >= stall_next && correction_edge == cycle - 1 && stall_episode < StallEpisodes
             && requests + StallMargin <= credit_total) begin
        event_hold = 1;
        stall_since = cycle;
        writebacks_at_hold = writeback_offers;
        stall_stage = 1;
      end
      1: if (writeback_offers - writebacks_at_hold >= EventQueueEntries && writeback_edge == cycle - 1) begin
        stall_record = writeback_edge + RecordFirst + stall_episode / ReleaseSteps;
        stall_stage = 2;
      end
      2: if (cycle >= stall_record) begin
        bench_word(StallRecordRead, 0);
        bench_word(StallRegionRead, 0);
        stall_stage = 3;
      end
      3: if (cycle >= stall_since + StallShortest && writeback_edge == cycle - 1) begin
        stall_rise = writeback_edge + ReleaseFirst + stall_episode % ReleaseSteps;
        stall_stage = 4;
      end
      4: if (cycle >= stall_rise) begin
        event_hold = 0;
        stall_stage = 5;
      end
      5: if (config_queue.size() == 0 && !config_offered && expected_responses.size() == 0 && cycle >= stall_rise + 16) begin
        stall_episode++;
        stall_next = cycle + StallGap;
        stall_stage = 0;

        // A grant already offered carries at most one chunk, so the count stops within the new total.
        if (stall_episode == StallEpisodes) begin
          credit_total = credits_granted + credit_chunk;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void correction_sent(bit [63:0] data);
    bit [33:0] address;
    address = data[33:0];
    if (correction_words.exists(data)) begin
      fail($sformatf("correction event 0x%016h crossed the west port a second time", data));
    end
    correction_words[data] = 1;
    correction_edge = cycle;
    corrections_reported[address] = corrections_reported.exists(address) ? corrections_reported[address] + 1 : 1;
  endfunction

  function automatic void correction_released(bit [33:0] address);
    corrections_released[address] = corrections_released.exists(address) ? corrections_released[address] + 1 : 1;
  endfunction

  // Corrections are the only events of the part that can be dropped, so the events lost events count corrections
  // alone. A correction sent twice counts once here and fails where it is sent.
  function automatic void check_event_stall();
    int released;
    corrections_watched = 0;
    if (stall_episode != StallEpisodes) begin
      fail($sformatf("w_evt_ready was held low %0d times, the part needs %0d", stall_episode, StallEpisodes));
    end
    if (correction_words.num() + events_lost != release_counts[StatusCorrected]) begin
      fail($sformatf("%0d correction events were sent and %0d events reported lost, for %0d corrected lines",
                     correction_words.num(), events_lost, release_counts[StatusCorrected]));
    end
    foreach (corrections_reported[address]) begin
      released = corrections_released.exists(address) ? corrections_released[address] : 0;
      if (corrections_reported[address] > released) begin
        fail($sformatf("line 0x%09h is named by %0d correction events but was corrected %0d times", address,
                       corrections_reported[address], released));
      end
    end
  endfunction

  // correction monitor
  always @(posedge clk) begin
    if (outputs_judged && !in_reset && corrections_watched) begin
      if (w_evt_valid && w_evt_ready && w_evt_data[63:60] == EventCorrection) begin
        correction_sent(w_evt_data);
      end
      if (s_wb_valid && !writeback_open) begin
        writeback_open = 1;
        writeback_edge = cycle;
        writeback_offers++;
      end
      if (s_wb_valid && s_wb_ready) begin
        writeback_beat = (writeback_beat + 1) % 4;
        writeback_open = writeback_beat != 0;
      end
      if (n_rel_valid && n_rel_ready && n_rel_status == StatusCorrected) begin
        correction_released(flight[n_rel_tag].address);
      end
    end
  end

  // The wrapped case's key and lines under region 9, with tick shift 0 and a period of 100 ticks that every pass
  // misses, so that its worst revisit time is far from zero when it is read before and after a reset.
  localparam int RevisitRegion = 9;
  localparam int RevisitPeriod = 100;
  localparam int RevisitPasses = 2;
  localparam int RevisitQuiet = 8;

  int        revisit_stage;
  longint    revisit_since;
  bit [63:0] revisit_reads [$];
  bit        revisit_watched = 1'b0;

  function automatic void prepare_revisit_reset();
    bit [7:0] key_id;
    set_quiet_partners();
    counts_fixed = 0;
    multiset_active = 0;
    credit_total = 4 * line_count;

    key_id = replay_case_keys();
    bench_region(RevisitRegion, key_id, 28'(store_address[0][33:6]), 0, RevisitPeriod, 0);
    bench_word(32'h9000_0001, 0);
    revisit_stage = 0;
    revisit_reads.delete();
    revisit_watched = 1;
  endfunction

  task automatic step_revisit_reset();
    case (revisit_stage)
      0: if (regions[RevisitRegion].passes >= RevisitPasses) begin
        note($sformatf("region %0d has ended %0d passes, patrol now disabled", RevisitRegion, regions[RevisitRegion].passes));
        bench_word(32'h9000_0000, 0);
        revisit_stage = 1;
      end
      1: if (!patrol_enabled && config_queue.size() == 0 && !config_offered) begin
        revisit_since = cycle;
        revisit_stage = 2;
      end
      2: begin
        if (in_flight != 0 || n_req_valid) begin
          revisit_since = cycle;
        end else if (cycle >= revisit_since + RevisitQuiet) begin
          bench_word(32'hB000_0000 | RevisitRegion, 0);
          revisit_stage = 3;
        end
      end
      3: if (revisit_reads.size() == 1) begin
        reset_for_revisit();
        bench_word(32'hB000_0000 | RevisitRegion, 0);

        // No read follows, so the case ends once the read after the reset is answered.
        credit_total = requests;
        revisit_stage = 4;
      end
      default: begin
      end
    endcase
  endtask

  task automatic reset_for_revisit();
    note($sformatf("rst_n held low for 8 cycles with region %0d read as 0x%016h", RevisitRegion, revisit_reads[0]));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    while (in_reset) begin
      @(posedge clk);
    end
  endtask

  function automatic void check_revisit_reset();
    bit [63:0] first_read;
    bit [63:0] second_read;
    revisit_watched = 0;
    if (revisit_reads.size() != 2) begin
      fail($sformatf("region %0d was read %0d times, the part needs one read before the reset and one after",
                     RevisitRegion, revisit_reads.size()));
      return;
    end
    first_read = revisit_reads[0];
    second_read = revisit_reads[1];
    if (!first_read[59] || first_read[31:0] == 0) begin
      fail($sformatf("region %0d read before the reset returns 0x%016h, expected the valid bit set and a worst revisit time above zero",
                     RevisitRegion, first_read));
    end
    if (second_read[59] || second_read[31:0] != first_read[31:0]) begin
      fail($sformatf("region %0d read after the reset returns 0x%016h, expected the valid bit clear and the worst revisit time 0x%0h read before it",
                     RevisitRegion, second_read, first_read[31:0]));
    end
  endfunction


  // The dead case's lines under region 2, with tick shift 0 and a period of 6,000 ticks. Every line is corrected, so
  // a pass takes about 2,050 cycles and a revisit about 4,100 ticks. The patrol is disabled for 6,000 cycles in the
  // middle of the sixth pass, so passes 6 and 7 miss their deadline and pass 8 does not. w_evt_ready falls at the end of pass 6 and the queue fills with
  // corrections, rises for one cycle just after pass 7 ends, so that its deadline miss is raised with room and then
  // waits behind the events lost event, and rises for good 50 cycles after pass 8 ends. The waiting miss must leave
  // with the region and revisit time of pass 7, although pass 8 has ended meanwhile.
  localparam int WaitRegion = 2;
  localparam int WaitPeriod = 6000;
  localparam int WaitPause = 6000;
  localparam int WaitPasses = 10;
  localparam int WaitOpenDelay = 1;
  localparam int WaitReleaseDelay = 50;

  int     wait_stage;
  longint wait_since;
  longint wait_pass_ends [6:8];

  function automatic void prepare_waiting_miss();
    bit [7:0] key_id;
    set_quiet_partners();
    drops_allowed = 1;
    latency_low = MinimumLatency;
    latency_high = 24;
    counts_fixed = 0;
    multiset_active = 0;
    credit_total = WaitPasses * line_count;

    key_id = replay_case_keys();
    bench_region(WaitRegion, key_id, 28'(store_address[0][33:6]), 0, WaitPeriod, 0);
    bench_word(32'h9000_0001, 0);
    wait_stage = 0;
    wait_pass_ends = '{-1, -1, -1};
  endfunction

  function automatic void step_waiting_miss();
    int passes;
    passes = regions[WaitRegion].passes;
    case (wait_stage)
      0: if (passes == 5 && regions[WaitRegion].cursor - regions[WaitRegion].first >= 32) begin
        note($sformatf("patrol disabled for %0d cycles in the middle of pass 6", WaitPause));
        bench_word(32'h9000_0000, 0);
        wait_stage = 1;
      end
      1: if (!patrol_enabled) begin
        wait_since = cycle;
        wait_stage = 2;
      end
      2: if (cycle >= wait_since + WaitPause) begin
        bench_word(32'h9000_0001, 0);
        wait_stage = 3;
      end
      3: if (passes == 6) begin
        wait_pass_ends[6] = cycle;
        event_hold = 1;
        wait_stage = 4;
      end
      4: if (passes == 7) begin
        wait_pass_ends[7] = cycle;
        wait_stage = 5;
      end
      5: if (cycle >= wait_pass_ends[7] + WaitOpenDelay) begin
        event_hold = 0;
        wait_stage = 6;
      end
      6: begin
        event_hold = 1;
        wait_stage = 7;
      end
      7: if (passes == 8) begin
        wait_pass_ends[8] = cycle;
        wait_stage = 8;
      end
      8: if (cycle >= wait_pass_ends[8] + WaitReleaseDelay) begin
        note($sformatf("w_evt_ready released %0d cycles after the end of pass 8", WaitReleaseDelay));
        event_hold = 0;
        wait_stage = 9;
      end
      default: begin
      end
    endcase
  endfunction

  // The model's misses are those of passes 6 and 7. Both must be sent, the second after pass 8 has ended, or the
  // run did not make that miss wait across a pass end.
  function automatic void check_waiting_miss();
    if (wait_stage != 9) begin
      fail($sformatf("the run stopped at step %0d of 9 before w_evt_ready rose for good", wait_stage));
      return;
    end
    if (misses_seen[WaitRegion] != 2) begin
      fail($sformatf("region %0d sent %0d deadline misses, passes 6 and 7 miss", WaitRegion, misses_seen[WaitRegion]));
    end
    if (miss_cycles[WaitRegion] <= wait_pass_ends[8]) begin
      fail("the deadline miss of pass 7 did not wait in the block until pass 8 had ended");
    end
  endfunction


  // The workload case's two key IDs and line ranges under regions 0 and 1, with the tick counter stopped before
  // either is added, so that both start in the same tick. Region 1 joins once region 0 has been read for a while,
  // due 0x4000 ticks after that tick where region 0 is due 0x8000 after it, and must take over. Its lead is a borrow
  // into bits 14 and 15 alone, which the compare between the scanner's best region and the working one must carry.
  localparam int OrderJoin = 40;

  int order_stage;
  int order_reads [2];

  function automatic void prepare_due_order();
    set_quiet_partners();
    counts_fixed = 0;
    multiset_active = 0;
    credit_total = 256;
    void'(replay_case_keys());
    bench_word(32'h9000_003E, 0);
    bench_region(0, 8'h00, 28'h00048D0, 1, 28'h8000, 0);
    bench_word(32'h9000_003F, 0);
    bench_region(1, 8'hFF, 28'hC2AF37A, 1, 28'h4000, OrderJoin);
    order_stage = 0;
    order_reads = '{0, 0};
  endfunction

  function automatic void step_due_order();
    if (offers != order_stage) begin
      order_stage = offers;
      if (offered_region inside {0, 1}) begin
        order_reads[offered_region]++;
      end
    end
  endfunction

  function automatic void check_due_order();
    if (order_reads[1] == 0 || offered_region != 1) begin
      fail($sformatf("region 1, due 0x4000 ticks before region 0, was read %0d times and region 0 %0d times, and the last read was of region %0d",
                     order_reads[1], order_reads[0], offered_region));
    end
  endfunction

  // region monitor
  always @(posedge clk) begin
    if (outputs_judged && !in_reset && revisit_watched && w_evt_valid && w_evt_ready && w_evt_data[63:60] == EventRegion
        && int'(w_evt_data[37:32]) == RevisitRegion) begin
      revisit_reads.push_back(w_evt_data);
    end
  end

  // A request held at the port, or a read whose return is held back, while a key word or a region word arrives.
  // Each is armed a few releases before the words, so that the lines in flight bring the releases up to them.
  function automatic void arm_request_hold(int key_id, bit [15:0] codes);
    request_hold_armed = 1;
    request_hold_key = key_id;
    request_hold_codes = codes;
    request_hold_set = 1;
  endfunction

  function automatic void arm_return_hold(int key_id, bit [15:0] codes);
    return_hold_armed = 1;
    return_hold_key = key_id;
    return_hold_codes = codes;
    return_hold_set = 1;
  endfunction

  localparam bit [15:0] KeyWords = 16'h0180;
  localparam bit [15:0] RegionWords = 16'h0030;

  // Region 0 moves to the next key ID once a read of the present one has been offered, so that every key ID has a
  // poisoned line while w_evt_ready is low. Region 1 joins under the last key ID, and w_evt_ready rises eight lines
  // before region 0 ends its second pass, which misses its deadline and moves the block to region 1 while the
  // reports still hold the queue.
  localparam int ReportLines = 8;
  localparam int LastKey = 255;

  function automatic void step_reports();
    bit [7:0] key_id;
    int offset;
    if (offers != offers_seen) begin
      offers_seen = offers;
      key_id = last_offer[55:48];
      offset = int'(last_offer[5:0]);
      if (key_id != LastKey && offset >= ReportLines) begin
        fail($sformatf("read of 0x%09h under key ID 0x%02h, beyond the lines checked for every key ID", last_offer[33:0], key_id));
      end
      if (int'(key_id) == reports_key && reports_key < LastKey) begin
        reports_key++;
        bench_word(32'h4000_0000 | (reports_key << 6), 0);
      end else if (key_id == LastKey && !reports_ended) begin
        reports_ended = 1;
        bench_word(32'h4000_0001 | (LastKey << 6), 0);
      end
      if (offered_region == 1 && switch_read < 0) begin
        switch_read = cycle;
      end
    end
    if (miss_pass_end < 0 && reports_ended && regions[0].passes == 2) begin
      miss_pass_end = cycle;
    end
    offset = int'(regions[0].cursor - regions[0].first);
    if (event_hold && reports_ended && regions[0].passes == 1 && offset >= 64 - ReportLines) begin
      note($sformatf("w_evt_ready released with %0d lines of the second pass left", 64 - offset));
      event_hold = 0;
      reports_released();
      credit_total = requests + (64 - offset) + 3 * ReportLines;
      if (credit_total < credits_granted) begin
        credit_total = credits_granted;
      end
      for (int key = 0; key <= LastKey; key++) begin
        bench_word(32'hC000_0000 | key, credit_total);
      end
    end
  endfunction

  // mid-case actions
  task automatic step_run(string test);
    int resets;
    case (test)
      "back_to_back": begin
        if (enable_held && credits_granted == 17 * 15 && ceiling_cycle == 0) begin
          ceiling_cycle = cycle;
        end
        if (enable_held && ceiling_cycle != 0 && cycle >= ceiling_cycle + 64) begin
          note($sformatf("credit count at %0d with the patrol disabled, patrol now enabled", credit_count));
          ceiling_reached = credit_count == CreditMaximum && credits_granted == 17 * 15;
          enable_held = 0;
        end
        if (!mid_run_done && releases >= 96) begin
          mid_run_done = 1;
          note("returns now held back and sent in bursts, back to back");
          burst_returns = 1;
          burst_size = 6;
          latency_high = 60;
        end
      end
      "reset": begin
        if (case_name == "wrapped") begin
          step_revisit_reset();
        end
        if (case_name == "workload" && !mid_run_done && releases >= 120) begin
          mid_run_done = 1;
          credit_total = credits_granted;
          note($sformatf("reset with %0d lines in flight", in_flight));
          resets = reset_count;
          @(negedge clk);
          rst_n = 1'b0;
          while (reset_count == resets) begin
            @(posedge clk);
          end

          // These offers are made while the block is in reset, which may take them only after edge 4 of the release.
          @(negedge clk);
          counts_fixed = 0;
          multiset_active = 0;
          start_case();

          // Grants come back to back, so the count passes 240 and n_crd_ready must fall.
          credit_total = 300;
          credit_saturate = 1;
          bench_word(32'hC000_0000, 0);
          bench_word(32'hE000_0ACE, 0);
          for (int i = 0; i < config_count; i++) begin
            config_queue.push_back('{config_words[i], 0, 1'b1});
          end
          case_key_loads = 0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
          @(posedge clk);
          while (in_reset) begin
            @(posedge clk);
          end
        end
      end
      "single": begin
        if (!mid_run_done && release_counts[StatusCorrected] >= 20) begin
          mid_run_done = 1;
          late_release_armed = 1;
        end
      end
      "keyload": begin
        if (!request_hold_set && releases >= 36) begin
          arm_request_hold(8'h10, KeyWords);
        end
        if (!return_hold_set && releases >= 116) begin
          arm_return_hold(8'h10, KeyWords);
        end
      end
      "overflow": begin
        if (case_name == "dead") begin
          step_event_stall();
        end
        if (case_name == "reports") begin
          step_reports();
        end
        if (case_name == "double" && !mid_run_done && releases >= credit_total) begin
          mid_run_done = 1;
          words_at_end = config_words_taken;
          hold_release_cycle = cycle + 400;
          if (expected_events.size() <= 8) begin
            fail($sformatf("only %0d events were raised while w_evt_ready was low, too few to fill the queue", expected_events.size()));
          end
        end

        // The first read may be taken and wait inside the block. Every later word must wait at the port.
        if (case_name == "double" && mid_run_done && event_hold && cycle >= hold_release_cycle) begin
          if (config_words_taken > words_at_end + 1) begin
            fail($sformatf("%0d configuration words were taken after the reads began while the event queue was full",
                           config_words_taken - words_at_end));
          end
          note("w_evt_ready released");
          reports_released();
          event_hold = 0;
        end
      end
      "abandon": begin
        if (case_name == "mixed") begin
          step_mixed();
        end
      end
      "regions": begin
        if (case_name == "wrapped") begin
          step_wrapped();
        end
        if (case_name == "regions" && !request_hold_set && releases >= 148) begin
          arm_request_hold(-1, RegionWords);
        end
        if (case_name == "regions" && !return_hold_set && releases >= 296) begin
          arm_return_hold(-1, RegionWords);
        end
        if (case_name == "dead") begin
          step_waiting_miss();
        end
        if (case_name == "workload") begin
          step_due_order();
        end
      end
      default: begin
      end
    endcase
  endtask

  function automatic void check_run(string test);
    int strays;

    // Each reset leaves the data path offering a stale return, and the repeat run adds one duplicate.
    strays = reset_count + (test == "repeat" ? 1 : 0);
    if (stray_expected != strays) begin
      fail($sformatf("%0d stray returns were taken, expected %0d", stray_expected, strays));
    end
    case (test)
      "back_to_back": begin
        if (!ceiling_reached) begin
          fail("the credit count never stood at 255 with the patrol disabled");
        end
        if (empty_buffer_stalls == 0) begin
          fail("s_rd_ready never held a first beat back, so both assembly buffers were never taken");
        end
        $display("bench: s_rd_ready held a first beat back for %0d cycles", empty_buffer_stalls);
      end
      "dead": begin
        if (most_in_flight != FlightLimit) begin
          fail($sformatf("at most %0d lines were in flight, the run needs F_max = %0d", most_in_flight, FlightLimit));
        end
        $display("FIGURE failing_cycles_per_line %0.2f", cycles_per_request());
      end
      "workload": $display("FIGURE cycles_per_line %0.2f", cycles_per_request());
      "single": begin
        if (late_releases_seen != 1) begin
          fail("no corrected line was released after its lock timeout with the host's data written over it");
        end
        if (host_reads_clean == 0) begin
          fail("the line written by the host after its lock timeout was never read back clean");
        end
      end
      "keyload": begin
        if (request_holds_done != 1 || return_holds_done != 1) begin
          fail($sformatf("%0d requests held at the port and %0d returns held back across a key load, the run needs one of each",
                         request_holds_done, return_holds_done));
        end
      end
      "abandon": begin
        if (case_name == "single" && release_counts[StatusAbandoned] == 0) begin
          fail("no line was abandoned while s_wb_ready was held low");
        end
        if (case_name == "mixed") begin
          $display("bench: %0d corrected lines offered their write-back at 218 cycles or later, %0d failing releases transferred at 247 or later",
                   late_offers, late_releases);
          $display("bench: %0d late corrected releases went ahead of an earlier poisoned line, %0d transferred at the lock timeout",
                   order_releases, timeout_releases);
          if (late_offers == 0) begin
            fail("no corrected line had its write-back offered within 8 cycles of the abandon age");
          end
          if (order_releases == 0) begin
            fail("no late corrected release went ahead of a poisoned line whose data came in before its write-back ended");
          end
          if (timeout_releases == 0) begin
            fail("no corrected line offered its write-back at the abandon age and transferred its release at the lock timeout");
          end
        end
      end
      "regions": begin
        for (int index = 0; index < 32; index++) begin
          if (params[11][index] && misses_seen[index] == 0) begin
            fail($sformatf("region %0d reported no deadline miss", index));
          end
          if (params[12][index] && misses_seen[index] != 0) begin
            fail($sformatf("region %0d reported %0d deadline misses, it must report none", index, misses_seen[index]));
          end
        end
        if (case_name == "wrapped" && wrapped_holds != 2) begin
          fail($sformatf("the regions waited on a held line %0d times, the case needs 2", wrapped_holds));
        end
        if (case_name == "regions" && (request_holds_done != 1 || return_holds_done != 1)) begin
          fail($sformatf("%0d requests held at the port and %0d returns held back across a region word, the case needs one of each",
                         request_holds_done, return_holds_done));
        end
        if (case_name == "dead") begin
          check_waiting_miss();
        end
        if (case_name == "workload") begin
          check_due_order();
        end
      end
      "overflow": begin
        if (events_lost == 0) begin
          fail("no events were reported lost with w_evt_ready held low");
        end
        if (case_name == "dead") begin
          check_event_stall();
        end
        if (case_name == "double" && held_report_count < 2) begin
          fail($sformatf("%0d poison reports were pending when w_evt_ready rose, the run needs two", held_report_count));
        end
        if (case_name == "reports") begin
          if (held_report_count != LastKey + 1) begin
            fail($sformatf("%0d poison reports were pending when w_evt_ready rose, the case needs one for every key ID",
                           held_report_count));
          end
          if (miss_pass_end < 0 || switch_read < 0 || miss_cycles[0] < switch_read) begin
            fail("the deadline miss of region 0 did not wait behind the poison reports until the block had moved to region 1");
          end
        end
      end
      "reset": begin
        if (case_name == "wrapped") begin
          check_revisit_reset();
        end
      end
      "repeat": begin
        if (early_expected == 0) begin
          fail("no early return was made");
        end
      end
      default: begin
      end
    endcase
  endfunction

  initial begin
    string test;
    longint deadline;
    bit stalled;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    start_run();
    test_name = test;
    verbose = $test$plusargs("verbose");
    reset_seen_low = 0;
    reset_released = 0;
    reset_low_edge = 0;
    reset_high_edge = 0;
    outputs_after_rise = '0;
    choose_run(test);

    stalled = 0;
    for (int part = 0; part < case_names.size() && errors == 0; part++) begin

      // reset
      repeat (10) @(negedge clk);
      rst_n = 1'b0;
      repeat (10) @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
      while (in_reset) begin
        @(posedge clk);
      end

      load_case(case_names[part]);
      start_case();
      prepare_case(test);
      deadline = cycle + 4 * longint'(params[13]) + 20000 + (case_name == "reports" ? 60000 : 0);
      while (!case_done() && !stalled && errors <= 40) begin
        @(posedge clk);
        step_run(test);
        if (cycle > deadline) begin
          fail($sformatf("watchdog: case %s stalled with %0d of %0d releases, %0d lines in flight, %0d words queued, %0d credits granted, %0d held, patrol %0d",
                         case_name, releases, credit_total, in_flight, config_queue.size(), credits_granted, credit_count,
                         patrol_enabled));
          stalled = 1;
        end
      end
      repeat (300) @(posedge clk);
      check_case_end(drops_allowed);
      check_run(test);
    end
    finish_run();
  end

endmodule
