package scoreboard;

  // F_max and the workload's read latency follow the design's default of TRIAL_LANES = 2.
  localparam int TrialLanes = 2;
  localparam int FlightLimit = (TrialLanes == 2) ? 6 : 8;
  localparam int WorkloadLatency = 24 * FlightLimit - 28;
  localparam int MinimumLatency = 16;
  localparam int CleanDeadline = 32;
  localparam int LockTimeout = 256;
  localparam int AbandonAfter = 226;
  localparam int StallLimit = 8;
  localparam int CreditHold = 240;
  localparam int CreditMaximum = 255;

  // A read may follow a choice of region made up to 128 cycles before its offer, and the offer itself comes some
  // cycles after the choice, so a region stays acceptable for a while after it stops being the earliest due.
  localparam int ChoiceWindow = 128 + 64;
  localparam longint NeverChosen = -(longint'(1) << 40);
  localparam real DueUnknown = 1.0e30;

  localparam int StoreSize = 512;
  localparam int ConfigSize = 512;
  localparam int KeySize = 256;
  localparam int EventSize = 512;
  localparam int ParamCount = 17;
  localparam int HistorySize = 1024;

  localparam bit [1:0] StatusClean = 2'd0;
  localparam bit [1:0] StatusCorrected = 2'd1;
  localparam bit [1:0] StatusPoisoned = 2'd2;
  localparam bit [1:0] StatusAbandoned = 2'd3;

  localparam bit [3:0] EventCorrection = 4'h1;
  localparam bit [3:0] EventPoisonReport = 4'h2;
  localparam bit [3:0] EventLinePoisoned = 4'h3;
  localparam bit [3:0] EventLineAbandoned = 4'h4;
  localparam bit [3:0] EventStrayReturn = 4'h5;
  localparam bit [3:0] EventEarlyReturn = 4'h6;
  localparam bit [3:0] EventDeadlineMiss = 4'h7;
  localparam bit [3:0] EventsLost = 4'h8;
  localparam bit [3:0] EventRecord = 4'h9;
  localparam bit [3:0] EventRegion = 4'hA;
  localparam bit [3:0] EventKeyStatus = 4'hB;
  localparam bit [3:0] EventConfigError = 4'hD;

  typedef struct {
    bit active;
    bit [33:0] address;
    bit [7:0] key_id;
    int slot;
    longint request_cycle;
    longint return_cycle;
    bit early;
    bit exempt;
    bit [639:0] data;
    bit [639:0] written;
    bit [1:0] expected;
    int device;
    int beats;
    longint first_beat_cycle;
    longint last_beat_cycle;
    bit writeback_offered;
    int writeback_beats;
    longint writeback_done_cycle;
    bit release_offered;
    longint release_offer_cycle;
    bit abandon_reported;
    bit held;
    longint writeback_offer_age;
  } flight_t;

  typedef struct {
    bit valid;
    bit [33:0] first;
    bit [33:0] last;
    bit [7:0] key_id;
    bit [27:0] period;
    bit [33:0] cursor;
    real start_current;
    real start_previous;
    real worst_low;
    real worst_high;
    bit worst_known;
    real start_slack;
    bit slack_open;
    int passes;
    real due_low;
    real due_high;
    bit earliest;
    longint earliest_until;
  } region_t;

  typedef struct {
    bit valid;
    bit [33:0] address;
    bit [7:0] key_id;
    int device;
    int count;
    bit known;
  } record_t;

  typedef struct {
    bit [3:0] code;
    bit [33:0] address;
    bit [7:0] key_id;
    int device;
    bit [31:0] word;
    real low;
    real high;
    bit optional;
  } expected_event_t;

  typedef struct {
    bit [3:0] code;
    bit [7:0] index;
    bit from_case;
    bit key_valid;
    bit poison;
    bit region_valid;
    bit worst_known;
    real worst_low;
    real worst_high;
    record_t record;
  } expected_response_t;

  typedef struct {
    bit [31:0] word;
    int after_releases;
    bit from_case;
  } config_entry_t;

  // Loops over tags and regions run to these variables rather than to constants, so that Verilator keeps them
  // rolled and the bench compiles in seconds.
  int tag_count;
  int region_count;

  // run state
  longint cycle;
  int errors;
  bit verbose;
  int reset_count;
  bit in_reset;
  bit outputs_judged;
  string test_name;
  string case_name;

  // run knobs
  int latency_low;
  int latency_high;
  int early_every;
  int early_latency;
  bit burst_returns;
  int burst_size;
  int request_stall_percent;
  int release_stall_percent;
  int writeback_stall_percent;
  int event_stall_percent;
  bit event_hold;
  bit writeback_hold;
  int hold_cycles;
  int hold_to_age;
  int hold_episodes;
  bit abandon_allowed;
  bit counts_fixed;
  int credit_low_mark;
  int credit_chunk;
  bit credit_saturate;
  bit stray_pending;
  bit enable_held;
  bit longest_stalls;
  bit hold_base;
  bit [33:0] hold_address;

  // A request held at the port, or a read held back after its transfer, until a configuration word of one of the
  // codes in the mask has been offered.
  bit request_hold_armed;
  int request_hold_key;
  bit [15:0] request_hold_codes;
  longint request_hold_since;
  bit request_holding;
  bit return_hold_armed;
  int return_hold_key;
  bit [15:0] return_hold_codes;
  longint return_hold_since;
  int return_held_tag;
  int request_holds_done;
  int return_holds_done;
  longint code_offered_cycle [16];

  // one release held past its lock timeout, against the R rule
  bit late_release_armed;
  int late_release_tag;
  bit late_host_written;
  int late_release_slot;
  int late_releases_seen;
  int host_reads_clean;

  // A clean line kept back during a held write-back and returned a set number of cycles after the hold ends, so that
  // its release meets the release of the first line written back after the hold.
  bit timed_returns;
  int timed_clean_tag;
  int timed_clean_offset;
  longint timed_clean_since;

  // case tables
  bit [31:0] params [ParamCount];
  bit [31:0] config_words [ConfigSize];
  bit [31:0] config_after [ConfigSize];
  bit [199:0] case_keys [KeySize];
  bit [35:0] store_address [StoreSize];
  bit [639:0] store_read [StoreSize];
  bit [639:0] store_written [StoreSize];
  bit [7:0] store_expect [StoreSize];
  bit [639:0] after_read [StoreSize];
  bit [639:0] after_written [StoreSize];
  bit [7:0] after_expect [StoreSize];
  bit [63:0] case_events [EventSize];
  int line_count;
  int config_count;
  int key_count;
  int event_count;
  int credit_total;
  bit [9:0] dead_devices;
  int after_word;
  int restore_word;
  bit host_lines;
  bit events_exact;
  int case_key_loads;

  // line store
  int slot_of [bit [33:0]];
  bit slot_written [StoreSize];
  bit slot_after [StoreSize];

  // expected configuration
  region_t regions [64];
  bit [27:0] staged_base;
  bit [27:0] staged_size;
  bit [27:0] staged_period;
  bit [191:0] staged_key;
  bit key_valid [256];
  bit poison [256];
  int reports_outstanding [256];
  bit report_optional [256];
  bit patrol_enabled;
  int tick_shift;
  real tick_time;
  longint tick_cycle;
  longint config_quiet_from;
  config_entry_t config_queue [$];
  int config_words_taken;
  bit config_offered;
  bit [31:0] config_offered_word;
  bit config_waiting;
  bit [31:0] config_waiting_word;
  longint config_waiting_since;
  bit config_waiting_from_case;
  int config_waiting_index;
  bit other_key_issued;
  int max_latency;

  // lines in flight
  flight_t flight [64];
  int in_flight;
  int last_tag;

  // The rotation may skip a tag that is in flight when its turn comes, at the previous request, although it is
  // released before the next request.
  int turn_tag;
  int held_tag;
  int in_flight_lines [bit [33:0]];
  int offered_region;
  int requests;
  int releases;
  int release_counts [4];
  longint request_cycles [$];
  longint release_stall_total;
  longint release_stall_history [HistorySize];

  // credits
  int credit_count;
  int credits_granted;

  // events
  expected_event_t expected_events [$];
  expected_response_t expected_responses [$];
  record_t records [256];
  bit records_certain;
  int case_event_left [bit [63:0]];
  bit multiset_active;
  int events_lost;
  int events_received;
  int abandoned_seen;
  int early_expected;
  int stray_expected;
  int misses_seen [64];
  longint miss_cycles [64];
  int offers;
  bit [63:0] last_offer;
  bit report_certain [256];
  bit [7:0] held_reports [$];
  bit held_reports_started;
  int held_report_count;
  bit [63:0] unmatched_events [$];
  longint unmatched_cycles [$];

  // figures
  int worst_clean_verdict;
  int worst_repair;
  int clean_lines;
  int failing_lines;
  int most_in_flight;
  int empty_buffer_stalls;
  int late_offers;
  int late_releases;
  int timeout_releases;
  int order_releases;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("bench cycle %0d: %s", cycle, message);
  endfunction

  // random sources and stalls
  localparam int SourceScheduler = 0;
  localparam int SourceDataPath = 1;
  localparam int SourceRasAgent = 2;
  localparam int StallRequest = 0;
  localparam int StallRelease = 1;
  localparam int StallWriteback = 2;
  localparam int StallEvent = 3;

  // The state is kept here because a module variable passed to an inout argument loses its update in Verilator
  // builds that split functions.
  bit [63:0] random_states [3];
  int stall_left [4];

  function automatic void seed_source(int source, bit [63:0] value);
    random_states[source] = value == 0 ? 64'h9E37_79B9_7F4A_7C15 : value;
  endfunction

  function automatic bit [63:0] random_next(int source);
    bit [63:0] state;
    state = random_states[source];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_states[source] = state;
    return state;
  endfunction

  function automatic int random_below(int source, int limit);
    bit [63:0] value;
    value = random_next(source);
    return int'(value[47:16] % limit);
  endfunction

  function automatic bit random_percent(int source, int percent);
    return random_below(source, 100) < percent;
  endfunction

  // A ready is held low for runs of 1 to longest cycles, each started with the given chance per cycle.
  function automatic bit stall_step(int source, int stall, int percent, int longest);
    if (stall_left[stall] > 0) begin
      stall_left[stall]--;
    end else if (percent > 0 && random_percent(source, percent)) begin
      stall_left[stall] = random_below(source, longest);
    end else begin
      return 1;
    end
    return 0;
  endfunction

  // line layout
  function automatic bit [159:0] beat_of(bit [639:0] line, int beat);
    return line[160 * beat +: 160];
  endfunction

  // case files
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit read_case_file(string file, string kind);
    string name;
    name = {"tests/cases/", case_name, "/", file};
    if (!file_exists(name)) begin
      fail($sformatf("case file %s cannot be read", name));
      return 0;
    end
    case (kind)
      "params": $readmemh(name, params);
      "config": $readmemh(name, config_words);
      "after": $readmemh(name, config_after);
      "keys": $readmemh(name, case_keys);
      "address": $readmemh(name, store_address);
      "read": $readmemh(name, store_read);
      "written": $readmemh(name, store_written);
      "expect": $readmemh(name, store_expect);
      "after_read": $readmemh(name, after_read);
      "after_written": $readmemh(name, after_written);
      "after_expect": $readmemh(name, after_expect);
      "events": $readmemh(name, case_events);
      default: fail($sformatf("no table %s", kind));
    endcase
    return 1;
  endfunction

  function automatic void load_case(string name);
    bit [1:0] status;
    case_name = name;
    for (int i = 0; i < ParamCount; i++) begin
      params[i] = '1;
    end
    void'(read_case_file("params.hex", "params"));
    if (params[ParamCount - 1] == '1) begin
      fail($sformatf("case %s has no complete parameter table", name));
      return;
    end
    line_count = int'(params[0]);
    config_count = int'(params[1]);
    key_count = int'(params[2]);
    credit_total = int'(params[3]);
    dead_devices = params[4][9:0];
    after_word = params[5] == '1 ? -1 : int'(params[5]);
    restore_word = params[15] == '1 ? -1 : int'(params[15]);
    host_lines = params[16][0];
    event_count = int'(params[6]);
    events_exact = params[7][0];
    if (line_count > StoreSize || config_count > ConfigSize || key_count > KeySize || event_count > EventSize) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return;
    end
    void'(read_case_file("config.hex", "config"));
    void'(read_case_file("config_after.hex", "after"));
    void'(read_case_file("keys.hex", "keys"));
    void'(read_case_file("lines_address.hex", "address"));
    void'(read_case_file("lines_read.hex", "read"));
    void'(read_case_file("lines_written.hex", "written"));
    void'(read_case_file("lines_expect.hex", "expect"));
    void'(read_case_file("events.hex", "events"));
    if (after_word >= 0 || host_lines) begin
      void'(read_case_file("lines_read_after.hex", "after_read"));
      void'(read_case_file("lines_written_after.hex", "after_written"));
      void'(read_case_file("lines_expect_after.hex", "after_expect"));
    end

    slot_of.delete();
    for (int slot = 0; slot < line_count; slot++) begin
      if (slot_of.exists(store_address[slot][33:0])) begin
        fail($sformatf("case %s holds address 0x%09h twice", name, store_address[slot][33:0]));
      end
      slot_of[store_address[slot][33:0]] = slot;
      slot_written[slot] = 0;
      slot_after[slot] = 0;
      status = store_expect[slot][5:4];
      if (store_expect[slot][7:6] != 0 || status == StatusAbandoned) begin
        fail($sformatf("case %s line %0d has outcome code 0x%02h", name, slot, store_expect[slot]));
      end
    end

    case_event_left.delete();
    for (int i = 0; i < event_count; i++) begin
      if (case_event_left.exists(case_events[i])) begin
        case_event_left[case_events[i]]++;
      end else begin
        case_event_left[case_events[i]] = 1;
      end
    end
    multiset_active = events_exact;
    case_key_loads = 0;

    config_queue.delete();
    for (int i = 0; i < config_count; i++) begin
      config_queue.push_back('{config_words[i], int'(config_after[i]), 1'b1});
    end
    note($sformatf("case %s: %0d lines, %0d configuration words, %0d credits", name, line_count, config_count, credit_total));
  endfunction

  // channel reset
  function automatic void forget_all();
    for (int tag = 0; tag < tag_count; tag++) begin
      flight[tag].active = 0;
    end
    in_flight_lines.delete();
    for (int index = 0; index < region_count; index++) begin
      regions[index].valid = 0;
      regions[index].earliest = 0;
      regions[index].earliest_until = NeverChosen;
    end
    for (int key = 0; key < 256; key++) begin
      key_valid[key] = 0;
      poison[key] = 0;
      reports_outstanding[key] = 0;
      report_optional[key] = 0;
      report_certain[key] = 0;
    end
    held_reports.delete();
    held_reports_started = 0;
    for (int index = 0; index < 256; index++) begin
      records[index].valid = 0;
      records[index].known = 1;
    end
    records_certain = 1;
    patrol_enabled = 0;
    tick_shift = 0;
    tick_time = 0.0;
    tick_cycle = cycle;
    in_flight = 0;
    last_tag = -1;
    turn_tag = -1;
    held_tag = -1;
    offered_region = -1;
    credit_count = 0;
    expected_events.delete();
    expected_responses.delete();
    unmatched_events.delete();
    unmatched_cycles.delete();
    config_waiting = 0;
    config_quiet_from = cycle;
  endfunction

  function automatic void start_run();
    for (int stall = 0; stall < 4; stall++) begin
      stall_left[stall] = 0;
    end
    tag_count = 64;
    region_count = 64;
    cycle = 0;
    errors = 0;
    requests = 0;
    releases = 0;
    for (int status = 0; status < 4; status++) begin
      release_counts[status] = 0;
    end
    request_cycles.delete();
    release_stall_total = 0;
    for (int i = 0; i < HistorySize; i++) begin
      release_stall_history[i] = 0;
    end
    credits_granted = 0;
    config_words_taken = 0;
    events_lost = 0;
    events_received = 0;
    abandoned_seen = 0;
    early_expected = 0;
    stray_expected = 0;
    worst_clean_verdict = -1;
    worst_repair = -1;
    clean_lines = 0;
    failing_lines = 0;
    most_in_flight = 0;
    empty_buffer_stalls = 0;
    late_offers = 0;
    timeout_releases = 0;
    order_releases = 0;
    late_releases = 0;
    held_report_count = 0;
    request_holds_done = 0;
    return_holds_done = 0;
    late_releases_seen = 0;
    host_reads_clean = 0;
    for (int code = 0; code < 16; code++) begin
      code_offered_cycle[code] = -1;
    end
    config_offered = 0;
    config_offered_word = '0;
    max_latency = 0;
    staged_base = '0;
    staged_size = '0;
    staged_period = '0;
    staged_key = '0;
    stray_pending = 0;
    reset_count = 0;
    in_reset = 0;
    outputs_judged = 0;
    for (int index = 0; index < region_count; index++) begin
      misses_seen[index] = 0;
      regions[index].worst_known = 0;
    end
    set_quiet_partners();
    forget_all();
  endfunction

  function automatic void set_quiet_partners();
    latency_low = WorkloadLatency;
    latency_high = WorkloadLatency;
    early_every = 0;
    early_latency = 10;
    burst_returns = 0;
    burst_size = 0;
    request_stall_percent = 0;
    release_stall_percent = 0;
    writeback_stall_percent = 0;
    event_stall_percent = 0;
    event_hold = 0;
    writeback_hold = 0;
    hold_cycles = 0;
    hold_to_age = 0;
    hold_episodes = 0;
    abandon_allowed = 0;
    counts_fixed = 1;
    credit_low_mark = 24;
    credit_chunk = 15;
    credit_saturate = 0;
    enable_held = 0;
    longest_stalls = 0;
    hold_base = 0;
    hold_address = '0;
    request_hold_armed = 0;
    request_holding = 0;
    return_hold_armed = 0;
    return_held_tag = -1;
    late_release_armed = 0;
    late_release_tag = -1;
    late_host_written = 0;
    late_release_slot = -1;
    timed_returns = 0;
    timed_clean_tag = -1;
  endfunction

  // case start
  function automatic void start_case();
    abandoned_seen = 0;
    offers = 0;
    events_lost = 0;
    for (int index = 0; index < region_count; index++) begin
      misses_seen[index] = 0;
      miss_cycles[index] = -1;
    end
    requests = 0;
    releases = 0;
    for (int status = 0; status < 4; status++) begin
      release_counts[status] = 0;
    end
    request_cycles.delete();
    credits_granted = 0;
    config_words_taken = 0;
  endfunction

  // tick time
  function automatic real ticks_at(longint at);
    return tick_time + real'(at - tick_cycle) / real'(longint'(1) << tick_shift);
  endfunction

  // With a tick shift this large no tick passes within a case, so every region added after the control word starts
  // in the same tick and due times are exact.
  localparam int FrozenShift = 24;

  function automatic bit ticks_frozen();
    return tick_shift >= FrozenShift;
  endfunction

  function automatic real tick_slack();
    if (ticks_frozen()) begin
      return 0.0;
    end
    return 16.0 / real'(longint'(1) << tick_shift) + 1.0;
  endfunction

  // configuration model
  function automatic int region_of(bit [33:0] address);
    for (int index = 0; index < region_count; index++) begin
      if (regions[index].valid && address >= regions[index].first && address <= regions[index].last) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit key_waiting(bit [7:0] key_id);
    bit [3:0] code;
    code = config_waiting_word[31:28];
    return config_waiting && (code == 4'h7 || code == 4'h8) && config_waiting_word[7:0] == key_id;
  endfunction

  // A key word that is offered may already hold back reads of its key ID, before the block takes it.
  function automatic bit key_blocked(bit [7:0] key_id);
    bit [3:0] code;
    code = config_offered_word[31:28];
    return key_waiting(key_id) || (config_offered && (code == 4'h7 || code == 4'h8) && config_offered_word[7:0] == key_id);
  endfunction

  function automatic bit region_ready(int index);
    return regions[index].valid && key_valid[regions[index].key_id] && !in_flight_lines.exists(regions[index].cursor);
  endfunction

  // earliest due time
  function automatic real earliest_due();
    real earliest;
    earliest = DueUnknown;
    for (int index = 0; index < region_count; index++) begin
      if (region_ready(index) && !key_blocked(regions[index].key_id) && regions[index].due_high < earliest) begin
        earliest = regions[index].due_high;
      end
    end
    return earliest;
  endfunction

  // A region may be chosen while no region that is surely eligible is surely due before it. Regions of a key ID
  // whose key word is offered or waiting may be passed over.
  function automatic void update_choice();
    real earliest;
    if (ticks_frozen()) begin
      update_exact_choice();
      return;
    end
    earliest = earliest_due();
    for (int index = 0; index < region_count; index++) begin
      regions[index].earliest = region_ready(index) && regions[index].due_low <= earliest;
      if (regions[index].earliest) begin
        regions[index].earliest_until = cycle;
      end
    end
  endfunction

  // With exact due times only one region may be chosen, the earliest due, and of equal due times the lower index.
  function automatic void update_exact_choice();
    int chosen;
    longint due;
    longint best;
    chosen = -1;
    best = 0;
    for (int index = 0; index < region_count; index++) begin
      regions[index].earliest = 0;
      if (region_ready(index) && !key_blocked(regions[index].key_id)) begin
        due = longint'($floor(regions[index].due_low + 0.5));
        if (chosen < 0 || due < best) begin
          chosen = index;
          best = due;
        end
      end
    end
    if (chosen >= 0) begin
      regions[chosen].earliest = 1;
      regions[chosen].earliest_until = cycle;
    end
  endfunction

  function automatic int earliest_region();
    int chosen;
    chosen = -1;
    for (int index = 0; index < region_count; index++) begin
      if (ticks_frozen() && regions[index].earliest) begin
        return index;
      end
      if (region_ready(index) && !key_blocked(regions[index].key_id)
          && (chosen < 0 || regions[index].due_high < regions[chosen].due_high)) begin
        chosen = index;
      end
    end
    return chosen;
  endfunction

  // Regions may overlap, so a read belongs to a region that holds its line with the cursor on it, preferably one
  // that may be chosen.
  function automatic int region_for(bit [33:0] address, bit [7:0] key_id);
    int chosen;
    int score;
    int best_score;
    chosen = -1;
    best_score = -1;
    for (int index = 0; index < region_count; index++) begin
      if (regions[index].valid && address >= regions[index].first && address <= regions[index].last) begin
        score = (regions[index].cursor == address ? 4 : 0) + (regions[index].key_id == key_id ? 2 : 0)
                + (regions[index].earliest ? 1 : 0);
        if (score > best_score) begin
          chosen = index;
          best_score = score;
        end
      end
    end
    return chosen;
  endfunction

  function automatic bit region_waiting();
    bit [3:0] code;
    code = config_waiting_word[31:28];
    return config_waiting && (code == 4'h4 || code == 4'h5);
  endfunction

  function automatic bit other_region_eligible(bit [7:0] key_id);
    for (int index = 0; index < region_count; index++) begin
      if (regions[index].valid && regions[index].key_id != key_id && key_valid[regions[index].key_id]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int lines_of_key(bit [7:0] key_id);
    int count;
    count = 0;
    for (int tag = 0; tag < tag_count; tag++) begin
      if (flight[tag].active && flight[tag].key_id == key_id) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void expect_response(bit [3:0] code, bit [7:0] index, bit from_case);
    expected_response_t entry;
    entry.code = code;
    entry.index = index;
    entry.from_case = from_case;
    entry.key_valid = key_valid[index];
    entry.poison = poison[index];
    entry.region_valid = regions[index[5:0]].valid;
    entry.worst_known = regions[index[5:0]].worst_known;
    entry.worst_low = regions[index[5:0]].worst_low;
    entry.worst_high = regions[index[5:0]].worst_high;
    entry.record = records[index];
    entry.record.known = records_certain && records[index].known;
    expected_responses.push_back(entry);
  endfunction

  // A word that has to wait may be taken at once and then hold n_cfg_ready low until it is carried out, or be held
  // at the port, so the bench starts the wait at the transfer and carries the word out at the first edge at which
  // its condition holds. The block can apply it no earlier than that edge and no later than its next read.
  function automatic void config_taken(bit [31:0] word, bit from_case);
    bit [3:0] code;
    code = word[31:28];
    if (config_waiting) begin
      fail($sformatf("configuration word 0x%08h taken while word 0x%08h waits to be carried out", word, config_waiting_word));
    end
    config_words_taken++;
    if (code inside {4'h4, 4'h5, 4'h7, 4'h8}) begin
      config_waiting = 1;
      config_waiting_word = word;
      config_waiting_since = cycle;
      config_waiting_from_case = from_case;
      config_waiting_index = config_words_taken - 1;
      other_key_issued = 0;
    end else begin
      carry_out(word, from_case, config_words_taken - 1);
    end
    config_quiet_from = cycle + 4;
  endfunction

  function automatic void config_step(bit request_valid, bit [63:0] request_data);
    bit [3:0] code;
    bit [7:0] key_id;
    longint waited;
    if (!config_waiting) begin
      return;
    end
    code = config_waiting_word[31:28];
    key_id = config_waiting_word[7:0];
    waited = cycle - config_waiting_since;
    if (code == 4'h4 || code == 4'h5) begin
      if (in_flight != 0 || request_valid) begin
        return;
      end
      if (waited > max_latency + LockTimeout + 4) begin
        fail($sformatf("region word 0x%08h waited %0d cycles, more than the read latency %0d plus 260",
                       config_waiting_word, waited, max_latency));
      end
    end else begin
      if (lines_of_key(key_id) != 0 || (request_valid && request_data[55:48] == key_id)) begin
        return;
      end
      if (waited > 160 && !other_key_issued && other_region_eligible(key_id) && patrol_enabled && credit_count > 0) begin
        fail($sformatf("key word 0x%08h waited %0d cycles and no read of another key ID was issued meanwhile",
                       config_waiting_word, waited));
      end
    end
    config_waiting = 0;
    carry_out(config_waiting_word, config_waiting_from_case, config_waiting_index);
    config_quiet_from = cycle + 4;
  endfunction

  function automatic void carry_out(bit [31:0] word, bit from_case, int word_index);
    bit [3:0] code;
    int index;
    bit [7:0] key_id;
    code = word[31:28];
    case (code)
      4'h0: begin
      end
      4'h1: staged_base = word[27:0];
      4'h2: staged_size = word[27:0];
      4'h3: staged_period = word[27:0];
      4'h4: begin
        index = int'(word[5:0]);
        regions[index].valid = 1;
        regions[index].first = {staged_base, 6'd0};
        regions[index].last = {staged_base, 6'd0} + ((34'(staged_size) + 1) << 6) - 1;
        regions[index].key_id = word[13:6];
        regions[index].period = staged_period;
        regions[index].cursor = {staged_base, 6'd0};
        regions[index].start_current = ticks_at(cycle);
        regions[index].start_previous = ticks_at(cycle);
        regions[index].start_slack = 0.0;
        regions[index].slack_open = 1;
        regions[index].worst_low = 0.0;
        regions[index].worst_high = 0.0;
        regions[index].worst_known = 1;
        regions[index].passes = 0;
        regions[index].due_low = regions[index].start_current + real'(staged_period) - tick_slack();
        regions[index].due_high = DueUnknown;
        regions[index].earliest = 0;
        regions[index].earliest_until = NeverChosen;
      end
      4'h5: begin
        regions[int'(word[5:0])].valid = 0;
        regions[int'(word[5:0])].earliest = 0;
      end
      4'h6: staged_key[24 * int'(word[26:24]) +: 24] = word[23:0];
      4'h7: begin
        key_id = word[7:0];
        if (from_case) begin
          if (case_key_loads >= key_count) begin
            fail("more key loads than entries in keys.hex");
          end else if (case_keys[case_key_loads] != {key_id, staged_key}) begin
            fail($sformatf("staged key for key ID 0x%02h differs from keys.hex entry %0d", key_id, case_key_loads));
          end
          case_key_loads++;
        end
        key_valid[key_id] = 1;
        poison[key_id] = 0;
        if (reports_outstanding[key_id] > 0) begin
          report_optional[key_id] = 1;
        end
        if (from_case && after_word >= 0 && (word_index == after_word || word_index == restore_word)) begin
          for (int slot = 0; slot < line_count; slot++) begin
            index = region_of(store_address[slot][33:0]);
            if (index >= 0 && regions[index].key_id == key_id) begin
              slot_after[slot] = word_index == after_word;
              slot_written[slot] = 0;
            end
          end
        end
      end
      4'h8: key_valid[word[7:0]] = 0;
      4'h9: begin
        tick_time = ticks_at(cycle);
        tick_cycle = cycle;
        patrol_enabled = word[0];
        tick_shift = int'(word[5:1]);
      end
      4'hA: expect_response(EventRecord, word[7:0], from_case);
      4'hB: expect_response(EventRegion, {2'b00, word[5:0]}, from_case);
      4'hC: expect_response(EventKeyStatus, word[7:0], from_case);
      default: expected_events.push_back('{EventConfigError, '0, '0, 0, word, 0.0, 0.0, 1'b0});
    endcase
  endfunction

  // requests
  function automatic void request_offered(bit [63:0] data, longint at);
    bit [33:0] address;
    bit [7:0] key_id;
    int index;
    int earlier;
    address = data[33:0];
    key_id = data[55:48];
    offers++;
    last_offer = data;
    if (key_waiting(key_id) && at > config_waiting_since + 4) begin
      fail($sformatf("read of key ID 0x%02h offered while a key word for it waits", key_id));
    end
    if (region_waiting() && at > config_waiting_since + 4) begin
      fail($sformatf("read of 0x%09h offered while a region word waits", address));
    end

    // earliest due first
    index = region_for(address, key_id);
    offered_region = index;
    if (index >= 0 && !regions[index].earliest && regions[index].earliest_until + ChoiceWindow < at) begin
      earlier = earliest_region();
      fail($sformatf("region %0d read 0x%09h, due from %0.1f ticks, while region %0d is due by %0.1f ticks (now %0.1f)",
                     index, address, regions[index].due_low, earlier,
                     earlier < 0 ? 0.0 : ticks_frozen() ? regions[earlier].due_low : regions[earlier].due_high, ticks_at(at)));
    end

    for (int region = 0; region < region_count; region++) begin
      if (regions[region].slack_open) begin
        regions[region].start_slack = ticks_at(at) - regions[region].start_current;
        regions[region].slack_open = 0;
        regions[region].due_high = regions[region].start_current + regions[region].start_slack
                                   + real'(regions[region].period) + tick_slack();
      end
    end

    // The block may send a deadline miss before the last line's request transfers, so the pass ends at the offer.
    if (index >= 0 && address == regions[index].last) begin
      pass_ended(index, at);
    end
    if (at < config_quiet_from) begin
      return;
    end
    if (!patrol_enabled) begin
      fail($sformatf("read of 0x%09h offered with the patrol disabled", address));
    end
    if (index < 0) begin
      fail($sformatf("read of 0x%09h offered outside every valid region", address));
    end else if (regions[index].key_id != key_id) begin
      fail($sformatf("read of 0x%09h offered with key ID 0x%02h, region %0d has 0x%02h", address, key_id, index, regions[index].key_id));
    end
    if (!key_valid[key_id]) begin
      fail($sformatf("read of 0x%09h offered under key ID 0x%02h, which is not valid", address, key_id));
    end
  endfunction

  function automatic int next_free_tag(int after);
    for (int step = 1; step <= tag_count; step++) begin
      if (!flight[(after + step) % 64].active) begin
        return (after + step) % 64;
      end
    end
    return -1;
  endfunction

  function automatic void pass_ended(int index, longint at);
    real revisit;
    real low;
    real high;
    real slack;
    bit [31:0] period;
    slack = tick_slack();
    revisit = ticks_at(at) - regions[index].start_previous;
    low = revisit - slack - (regions[index].passes < 2 ? regions[index].start_slack : 0.0);
    high = revisit + slack;
    period = 32'(regions[index].period);
    if (low > regions[index].worst_low) begin
      regions[index].worst_low = low;
    end
    if (high > regions[index].worst_high) begin
      regions[index].worst_high = high;
    end
    if (low > real'(period)) begin
      expected_events.push_back('{EventDeadlineMiss, '0, '0, index, '0, low, high, 1'b0});
    end else if (high > real'(period)) begin
      expected_events.push_back('{EventDeadlineMiss, '0, '0, index, '0, low, high, 1'b1});
    end
    regions[index].start_previous = regions[index].start_current;
    regions[index].start_current = ticks_at(at);
    regions[index].due_low = regions[index].start_previous + real'(period) - slack;
    regions[index].due_high = regions[index].start_previous + real'(period) + slack
                              + (regions[index].passes == 0 ? regions[index].start_slack : 0.0);
    regions[index].passes++;
  endfunction

  function automatic void plan_line(int tag, int latency);
    int slot;
    bit [7:0] code;
    slot = flight[tag].slot;
    if (slot_after[slot]) begin
      flight[tag].data = after_read[slot];
      flight[tag].written = after_written[slot];
      code = after_expect[slot];
    end else begin
      flight[tag].data = store_read[slot];
      flight[tag].written = store_written[slot];
      code = store_expect[slot];
    end
    if (slot_written[slot]) begin
      flight[tag].data = flight[tag].written;
      code = 8'h0F;
    end
    flight[tag].expected = code[5:4];
    flight[tag].device = int'(code[3:0]);
    if (flight[tag].expected == StatusCorrected && flight[tag].device > 9) begin
      fail($sformatf("case line %0d is corrected with no device", slot));
    end
    flight[tag].return_cycle = cycle + latency;
  endfunction

  function automatic void request_taken(bit [63:0] data, longint offered_at, int latency, bit early);
    int tag;
    int expected_tag;
    int index;
    bit [33:0] address;
    bit [7:0] key_id;
    tag = int'(data[61:56]);
    address = data[33:0];
    key_id = data[55:48];
    if (data[63:62] != 2'd1) begin
      fail($sformatf("read request 0x%016h has operation %0d", data, data[63:62]));
    end
    if (data[47:34] != 0) begin
      fail($sformatf("read request 0x%016h has nonzero bits [47:34]", data));
    end
    if (credit_count <= 0) begin
      fail($sformatf("read request 0x%016h without a credit", data));
    end
    credit_count--;
    if (flight[tag].active) begin
      fail($sformatf("read request reuses tag %0d, which is still in flight", tag));
      return;
    end
    if (last_tag >= 0) begin
      expected_tag = next_free_tag(last_tag);
      if (tag != expected_tag && (tag - last_tag + 63) % 64 > (turn_tag - last_tag + 63) % 64) begin
        fail($sformatf("read request has tag %0d where the rotation gives %0d, or %0d when the previous tag was sent",
                       tag, expected_tag, turn_tag));
      end
    end
    last_tag = tag;
    if (in_flight + 1 > FlightLimit) begin
      fail($sformatf("read request makes %0d lines in flight, F_max is %0d", in_flight + 1, FlightLimit));
    end
    for (int other = 0; other < tag_count; other++) begin
      if (flight[other].active && flight[other].address == address) begin
        fail($sformatf("read of 0x%09h, which is still in flight under tag %0d", address, other));
      end
    end
    if (!slot_of.exists(address)) begin
      fail($sformatf("read of 0x%09h, which is not in the line store", address));
      return;
    end
    index = offered_region;
    if (index >= 0 && regions[index].valid) begin
      if (address != regions[index].cursor) begin
        fail($sformatf("region %0d read 0x%09h where its cursor is at 0x%09h", index, address, regions[index].cursor));
      end
      regions[index].cursor = address == regions[index].last ? regions[index].first : address + 1;
    end
    if (config_waiting && (config_waiting_word[31:28] == 4'h7 || config_waiting_word[31:28] == 4'h8)
        && config_waiting_word[7:0] != key_id) begin
      other_key_issued = 1;
    end
    flight[tag] = '{default: '0};
    flight[tag].active = 1;
    in_flight_lines[address] = tag;
    if (return_hold_armed && (return_hold_key < 0 || int'(key_id) == return_hold_key)) begin
      hold_return(tag, address);
    end
    if (hold_base && address == hold_address) begin
      flight[tag].held = 1;
      held_tag = tag;
      hold_base = 0;
      note($sformatf("data path holds back the return of 0x%09h, tag %0d", address, tag));
    end
    flight[tag].address = address;
    flight[tag].key_id = key_id;
    flight[tag].slot = slot_of[address];
    flight[tag].request_cycle = cycle;
    flight[tag].early = early;
    flight[tag].exempt = early;
    plan_line(tag, latency);
    if (timed_returns && writeback_hold) begin
      keep_timed_return(tag);
    end
    in_flight++;
    requests++;
    request_cycles.push_back(cycle);
    turn_tag = next_free_tag(tag);
    if (in_flight > most_in_flight) begin
      most_in_flight = in_flight;
    end
  endfunction

  // read returns
  function automatic bit awaiting_data(int tag);
    return flight[tag].active && flight[tag].beats == 0;
  endfunction

  function automatic void first_beat_taken(int tag);
    longint latency;
    latency = cycle - flight[tag].request_cycle;
    flight[tag].first_beat_cycle = cycle;
    if (latency > max_latency) begin
      max_latency = int'(latency);
    end
    if (latency < MinimumLatency && !flight[tag].early) begin
      fail($sformatf("data path model returned tag %0d %0d cycles after its request", tag, latency));
    end
    if (flight[tag].early) begin
      expected_events.push_back('{EventEarlyReturn, 34'(tag), '0, 0, '0, 0.0, 0.0, 1'b0});
      early_expected++;
    end
  endfunction

  function automatic void last_beat_taken(int tag);
    bit [7:0] key_id;
    key_id = flight[tag].key_id;
    flight[tag].last_beat_cycle = cycle;
    case (flight[tag].expected)
      StatusCorrected: begin
        expected_events.push_back('{EventCorrection, flight[tag].address, key_id, flight[tag].device, '0, 0.0, 0.0, 1'b0});
      end
      StatusPoisoned: begin
        expected_events.push_back('{EventLinePoisoned, flight[tag].address, key_id, 0, '0, 0.0, 0.0, 1'b0});
        if (!poison[key_id]) begin
          poison[key_id] = 1;
          reports_outstanding[key_id]++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void stray_taken(int tag);
    expected_events.push_back('{EventStrayReturn, 34'(tag), '0, 0, '0, 0.0, 0.0, 1'b0});
    stray_expected++;
  endfunction

  // write-backs
  function automatic void writeback_offered(int tag);
    if (!flight[tag].active || flight[tag].beats < 4) begin
      fail($sformatf("write-back of tag %0d, which has no line with its data in flight", tag));
      return;
    end
    if (flight[tag].writeback_offered) begin
      fail($sformatf("second write-back of tag %0d", tag));
    end
    if (flight[tag].expected != StatusCorrected) begin
      fail($sformatf("write-back of tag %0d (0x%09h), whose outcome is status %0d", tag, flight[tag].address, flight[tag].expected));
    end
    if (flight[tag].release_offered) begin
      fail($sformatf("write-back of tag %0d after its release was offered", tag));
    end
    if (!flight[tag].exempt && cycle > flight[tag].last_beat_cycle + AbandonAfter) begin
      fail($sformatf("write-back of tag %0d first offered %0d cycles after its last read beat", tag, cycle - flight[tag].last_beat_cycle));
    end
    flight[tag].writeback_offered = 1;
    flight[tag].writeback_offer_age = cycle - flight[tag].last_beat_cycle;
  endfunction

  function automatic void writeback_beat_taken(int tag, int beat, bit [159:0] data);
    bit [159:0] wanted;
    if (!flight[tag].active) begin
      return;
    end
    wanted = beat_of(flight[tag].written, beat);
    if (data != wanted) begin
      fail($sformatf("write-back of 0x%09h beat %0d is %040h, expected %040h", flight[tag].address, beat, data, wanted));
    end
    flight[tag].writeback_beats = beat + 1;
    if (beat == 3) begin
      flight[tag].writeback_done_cycle = cycle;
    end
  endfunction

  function automatic void keep_timed_return(int tag);
    if (timed_clean_tag < 0 && flight[tag].expected == StatusClean) begin
      timed_clean_tag = tag;
      timed_clean_since = cycle;
      flight[tag].held = 1;
    end
  endfunction

  // a line kept back for a hold that never came is returned
  function automatic void step_timed_return();
    if (timed_clean_tag >= 0 && cycle > timed_clean_since + 1500) begin
      flight[timed_clean_tag].held = 0;
      flight[timed_clean_tag].return_cycle = cycle + 1;
      timed_clean_tag = -1;
    end
  endfunction

  function automatic void hold_ended();
    if (timed_clean_tag >= 0) begin
      flight[timed_clean_tag].held = 0;
      flight[timed_clean_tag].return_cycle = cycle + timed_clean_offset;
    end
    timed_clean_tag = -1;
  endfunction

  // The write-back held against the W rule is exempt from the deadlines. Lines queued behind it are not.
  function automatic void hold_started(int tag);
    note($sformatf("data path holds s_wb_ready low for up to %0d cycles on the write-back of tag %0d", hold_cycles, tag));
    flight[tag].exempt = 1;
    hold_episodes++;
  endfunction

  // configuration holds
  function automatic longint hold_word_cycle(bit [15:0] codes, longint since);
    longint offered;
    offered = -1;
    for (int code = 0; code < 16; code++) begin
      if (codes[code] && code_offered_cycle[code] >= since && (offered < 0 || code_offered_cycle[code] < offered)) begin
        offered = code_offered_cycle[code];
      end
    end
    return offered;
  endfunction

  function automatic bit request_held_back(bit valid, bit [63:0] data);
    longint offered;
    if (request_hold_armed && valid && (request_hold_key < 0 || int'(data[55:48]) == request_hold_key)) begin
      request_hold_armed = 0;
      request_holding = 1;
      request_hold_since = cycle;
      note($sformatf("n_req_ready held low on the request of 0x%09h until a configuration word arrives", data[33:0]));
    end
    if (!request_holding) begin
      return 0;
    end
    offered = hold_word_cycle(request_hold_codes, request_hold_since);
    if (offered >= 0 && cycle >= offered + 8) begin
      request_holding = 0;
      request_holds_done++;
      return 0;
    end
    if (cycle > request_hold_since + 4000) begin
      fail("no configuration word was offered while a request was held at the port");
      request_holding = 0;
    end
    return 1;
  endfunction

  function automatic void hold_return(int tag, bit [33:0] address);
    flight[tag].held = 1;
    return_held_tag = tag;
    return_hold_armed = 0;
    return_hold_since = cycle;
    note($sformatf("data path holds back the return of 0x%09h until a configuration word arrives", address));
  endfunction

  function automatic void step_return_hold();
    longint offered;
    if (return_held_tag < 0) begin
      return;
    end
    offered = hold_word_cycle(return_hold_codes, return_hold_since);
    if (offered >= 0 && cycle >= offered + 8) begin
      flight[return_held_tag].held = 0;
      flight[return_held_tag].return_cycle = cycle + 1;
      return_held_tag = -1;
      return_holds_done++;
    end else if (cycle > return_hold_since + 4000) begin
      fail("no configuration word was offered while a read was held back");
      flight[return_held_tag].held = 0;
      return_held_tag = -1;
    end
  endfunction

  // The host writes the line once its lock has timed out, and the scheduler then discards the block's write-back.
  function automatic bit late_release_holding();
    return late_release_tag >= 0 && flight[late_release_tag].active
           && cycle < flight[late_release_tag].last_beat_cycle + LockTimeout + 8;
  endfunction

  // The release is held only when it was not taken at the edge of its offer.
  function automatic void late_release_offered(int tag, bit taken);
    if (tag != late_release_tag) begin
      return;
    end
    if (taken) begin
      late_release_tag = -1;
      late_release_armed = 1;
    end else begin
      abandon_allowed = 1;
      note($sformatf("n_rel_ready held low past the lock timeout of 0x%09h", flight[tag].address));
    end
  endfunction

  function automatic void step_late_release();
    if (!late_release_holding()) begin
      return;
    end
    for (int tag = 0; tag < tag_count; tag++) begin
      if (flight[tag].active) begin
        flight[tag].exempt = 1;
      end
    end
    if (!late_host_written && cycle > flight[late_release_tag].last_beat_cycle + LockTimeout) begin
      late_host_written = 1;
      slot_after[late_release_slot] = 1;
      note($sformatf("lock of 0x%09h timed out and the host writes the line", flight[late_release_tag].address));
    end
  endfunction

  function automatic bit [63:0] line_syndrome(bit [639:0] data);
    bit [63:0] shares [10];
    bit [63:0] syndrome;
    for (int b = 0; b < 4; b++) begin
      for (int d = 0; d < 10; d++) begin
        shares[d][16 * b +: 16] = data[160 * b + 16 * d +: 16];
      end
    end
    syndrome = '0;
    for (int d = 0; d < 10; d++) begin
      syndrome ^= shares[d];
    end
    return syndrome;
  endfunction

  // A poisoned-at-once line whose data came in before the fourth write-back beat of a late corrected line, and which is
  // still unreleased when that line's release goes out.
  function automatic bit passed_by_failing(int tag);
    for (int other = 0; other < tag_count; other++) begin
      if (other != tag && flight[other].active && flight[other].beats == 4 && flight[other].expected == StatusPoisoned
          && !flight[other].release_offered && line_syndrome(flight[other].data) == 0
          && flight[other].last_beat_cycle < flight[tag].writeback_done_cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // releases
  function automatic void note_release_stall(bit stalled);
    if (stalled) begin
      release_stall_total++;
    end
    release_stall_history[cycle % HistorySize] = release_stall_total;
  endfunction

  function automatic longint stalls_between(longint first, longint last);
    if (last - first >= HistorySize - 2 || last <= first + 1) begin
      return 0;
    end
    return release_stall_history[(last - 1) % HistorySize] - release_stall_history[first % HistorySize];
  endfunction

  function automatic void release_offered(int tag, bit [1:0] status);
    longint verdict;
    if (!flight[tag].active) begin
      fail($sformatf("release of tag %0d, which is not in flight", tag));
      return;
    end
    if (flight[tag].beats < 4) begin
      fail($sformatf("release of tag %0d before its four read beats arrived", tag));
      return;
    end
    flight[tag].release_offered = 1;
    flight[tag].release_offer_cycle = cycle;
    if (late_release_armed && status == StatusCorrected && !flight[tag].exempt) begin
      late_release_armed = 0;
      late_release_tag = tag;
      late_release_slot = flight[tag].slot;
    end
    if (status == StatusClean && !flight[tag].exempt) begin
      verdict = cycle - flight[tag].first_beat_cycle - stalls_between(flight[tag].first_beat_cycle, cycle);
      if (verdict > worst_clean_verdict) begin
        worst_clean_verdict = int'(verdict);
      end
      if (verdict > CleanDeadline) begin
        fail($sformatf("clean release of 0x%09h offered %0d cycles after its first beat", flight[tag].address, verdict));
      end
    end
    if (status == StatusAbandoned && cycle < flight[tag].last_beat_cycle + AbandonAfter) begin
      fail($sformatf("0x%09h abandoned %0d cycles after its last beat", flight[tag].address, cycle - flight[tag].last_beat_cycle));
    end
  endfunction

  function automatic void release_taken(int tag, bit [1:0] status);
    longint repair;
    bit [1:0] expected;
    bit [33:0] address;
    if (!flight[tag].active || flight[tag].beats < 4) begin
      return;
    end
    if (verbose) begin
      note($sformatf("release tag %0d 0x%09h status %0d, %0d cycles after its last beat", tag, flight[tag].address, status,
                     cycle - flight[tag].last_beat_cycle));
    end
    expected = flight[tag].expected;
    address = flight[tag].address;
    repair = cycle - flight[tag].last_beat_cycle;
    if (status == StatusAbandoned) begin
      abandoned_seen++;
      if (!abandon_allowed) begin
        fail($sformatf("0x%09h abandoned, expected status %0d", address, expected));
      end else if (expected != StatusCorrected) begin
        fail($sformatf("0x%09h abandoned, but its outcome needs no write-back (status %0d)", address, expected));
      end
      if (flight[tag].writeback_offered) begin
        fail($sformatf("0x%09h abandoned after its write-back was offered", address));
      end
      if (!flight[tag].abandon_reported) begin
        expected_events.push_back('{EventLineAbandoned, address, flight[tag].key_id, 0, '0, 0.0, 0.0, 1'b0});
      end
      // an abandoned line sends no correction, and its next pass expects one of its own
      for (int i = expected_events.size() - 1; i >= 0; i--) begin
        if (expected_events[i].code == EventCorrection && expected_events[i].address == address) begin
          expected_events.delete(i);
        end
      end
      records_certain = 0;
      records[address[7:0]].known = 0;
    end else if (status != expected) begin
      fail($sformatf("0x%09h released with status %0d, expected %0d", address, status, expected));
    end
    if (status == StatusCorrected) begin
      if (flight[tag].writeback_beats != 4) begin
        fail($sformatf("0x%09h released corrected without a complete write-back", address));
      end else if (flight[tag].writeback_done_cycle >= flight[tag].release_offer_cycle) begin
        fail($sformatf("0x%09h release offered before its write-back completed", address));
      end
    end
    if (!flight[tag].exempt && repair > LockTimeout) begin
      fail($sformatf("0x%09h released %0d cycles after its last read beat, after the lock timeout", address, repair));
    end
    if (status == StatusClean) begin
      clean_lines++;
    end else begin
      failing_lines++;
      if (!flight[tag].exempt && repair > worst_repair) begin
        worst_repair = int'(repair);
      end
    end
    if (status == StatusCorrected && repair <= LockTimeout && dead_devices == 0) begin
      slot_written[flight[tag].slot] = 1;
    end
    if (status == StatusPoisoned && reports_outstanding[flight[tag].key_id] > 0) begin
      report_certain[flight[tag].key_id] = 1;
    end
    if (!flight[tag].exempt && status != StatusClean && repair >= LockTimeout - StallLimit - 1) begin
      late_releases++;
    end
    if (!flight[tag].exempt && status == StatusCorrected && flight[tag].writeback_offer_age >= AbandonAfter - StallLimit) begin
      late_offers++;
    end
    if (!flight[tag].exempt && status == StatusCorrected && flight[tag].writeback_offer_age == AbandonAfter
        && repair == LockTimeout) begin
      timeout_releases++;
    end
    if (!flight[tag].exempt && status == StatusCorrected && flight[tag].writeback_offer_age >= AbandonAfter - StallLimit
        && passed_by_failing(tag)) begin
      order_releases++;
    end
    if (tag == late_release_tag) begin
      late_release_tag = -1;
      if (repair > LockTimeout && late_host_written) begin
        late_releases_seen++;
      end
    end
    if (host_lines && late_host_written && flight[tag].slot == late_release_slot && slot_after[late_release_slot]
        && status == StatusClean) begin
      host_reads_clean++;
    end
    flight[tag].active = 0;
    in_flight_lines.delete(address);
    in_flight--;
    releases++;
    release_counts[status]++;
  endfunction

  // events
  function automatic bit [63:0] used_bits(bit [3:0] code);
    case (code)
      EventCorrection, EventRecord: return {4'hF, 1'b1, 4'hF, 8'hFF, 8'hFF, 5'd0, 34'h3_FFFF_FFFF};
      EventPoisonReport: return 64'hF000_0000_0000_00FF;
      EventLinePoisoned, EventLineAbandoned: return {4'hF, 5'd0, 8'hFF, 13'd0, 34'h3_FFFF_FFFF};
      EventStrayReturn, EventEarlyReturn: return 64'hF000_0000_0000_003F;
      EventDeadlineMiss: return 64'hF000_003F_FFFF_FFFF;
      EventsLost: return 64'hF000_0000_0000_FFFF;
      EventRegion: return 64'hF800_003F_FFFF_FFFF;
      EventKeyStatus: return 64'hF000_0000_0000_07FF;
      EventConfigError: return 64'hF000_0000_FFFF_FFFF;
      default: return '0;
    endcase
  endfunction

  function automatic void check_correction(bit [63:0] data);
    bit [33:0] address;
    bit [7:0] key_id;
    int device;
    int count;
    bit repeated;
    bit expected_repeat;
    int expected_count;
    int index;
    address = data[33:0];
    key_id = data[54:47];
    device = int'(data[58:55]);
    count = int'(data[46:39]);
    repeated = data[59];
    index = int'(address[7:0]);
    if (device > 9) begin
      fail($sformatf("correction event 0x%016h names device %0d", data, device));
    end
    expected_repeat = records[index].valid && records[index].address == address && records[index].device == device;
    expected_count = expected_repeat ? (records[index].count < 255 ? records[index].count + 1 : 255) : 1;
    if (records_certain && records[index].known && (repeated != expected_repeat || count != expected_count)) begin
      fail($sformatf("correction event 0x%016h has repeat %0d count %0d, expected repeat %0d count %0d",
                     data, repeated, count, expected_repeat, expected_count));
    end
    if (!repeated && count != 1) begin
      fail($sformatf("correction event 0x%016h is not a repeat but has count %0d", data, count));
    end
    records[index] = '{1'b1, address, key_id, device, count, 1'b1};
  endfunction

  function automatic bit event_fits(expected_event_t entry, bit [63:0] data);
    bit [3:0] code;
    real value;
    code = data[63:60];
    if (entry.code != code) begin
      return 0;
    end
    case (code)
      EventCorrection, EventLinePoisoned, EventLineAbandoned: return entry.address == data[33:0] && entry.key_id == data[54:47];
      EventStrayReturn, EventEarlyReturn: return entry.address[5:0] == data[5:0];
      EventDeadlineMiss: begin
        value = real'(data[31:0]);
        return entry.device == int'(data[37:32]) && value >= entry.low && value <= entry.high;
      end
      EventConfigError: return entry.word == data[31:0];
      default: return 0;
    endcase
  endfunction

  function automatic bit record_agrees(bit [63:0] data, record_t record);
    if (!record.known) begin
      return 1;
    end
    if (data[59] != record.valid) begin
      return 0;
    end
    return !record.valid || (data[33:0] == record.address && data[54:47] == record.key_id
                             && int'(data[58:55]) == record.device && int'(data[46:39]) == record.count);
  endfunction

  function automatic bit worst_agrees(bit [31:0] value, real low, real high);
    return real'(value) >= low - 0.001 && real'(value) <= high + 0.001;
  endfunction

  function automatic void check_response(bit [63:0] data);
    expected_response_t head;
    bit [3:0] code;
    int index;
    bit [7:0] key_id;
    record_t now;
    bit poisoning;
    code = data[63:60];
    if (expected_responses.size() == 0) begin
      fail($sformatf("response event 0x%016h with no configuration read waiting", data));
      return;
    end
    head = expected_responses.pop_front();
    if (head.code != code) begin
      fail($sformatf("response event 0x%016h where a response of code 0x%h was due", data, head.code));
      return;
    end
    index = int'(head.index);
    case (code)
      EventRecord: begin
        now = records[index];
        now.known = records_certain && records[index].known;
        if (data[59] && data[7:0] != head.index) begin
          fail($sformatf("record event 0x%016h for index 0x%02h holds another index", data, head.index));
        end else if (!data[59] && data[59:0] != 0) begin
          fail($sformatf("record event 0x%016h for an invalid record has fields that are not zero", data));
        end else if (!record_agrees(data, head.record) && !record_agrees(data, now)) begin
          fail($sformatf("record event 0x%016h, expected valid %0d address 0x%09h key ID 0x%02h device %0d count %0d",
                         data, head.record.valid, head.record.address, head.record.key_id, head.record.device,
                         head.record.count));
        end
      end
      EventRegion: begin
        if (data[37:32] != head.index[5:0]) begin
          fail($sformatf("region event 0x%016h for region %0d", data, index));
        end else if (data[59] != head.region_valid) begin
          fail($sformatf("region event 0x%016h has valid %0d, expected %0d", data, data[59], head.region_valid));
        end else if (head.worst_known && !worst_agrees(data[31:0], head.worst_low, head.worst_high)
                     && !worst_agrees(data[31:0], regions[index].worst_low, regions[index].worst_high)) begin
          fail($sformatf("region %0d worst revisit %0d ticks, expected %0.1f to %0.1f", index, data[31:0],
                         head.worst_low, head.worst_high));
        end
      end
      EventKeyStatus: begin
        key_id = head.index;
        poisoning = 0;
        for (int tag = 0; tag < tag_count; tag++) begin
          if (flight[tag].active && flight[tag].key_id == key_id && flight[tag].expected == StatusPoisoned) begin
            poisoning = 1;
          end
        end
        if (data[7:0] != key_id) begin
          fail($sformatf("key status event 0x%016h for key ID 0x%02h", data, key_id));
        end else if (data[10] != head.key_valid) begin
          fail($sformatf("key status event 0x%016h has key valid %0d, expected %0d", data, data[10], head.key_valid));
        end else if (data[9] != head.poison && data[9] != poison[key_id] && !poisoning) begin
          fail($sformatf("key status event 0x%016h has poison %0d, expected %0d", data, data[9], head.poison));
        end else if (data[8] && reports_outstanding[key_id] == 0) begin
          fail($sformatf("key status event 0x%016h has a report pending with no poison report due", data));
        end
      end
      default: begin
      end
    endcase
    if (head.from_case) begin
      take_from_multiset(data);
    end
  endfunction

  function automatic void take_from_multiset(bit [63:0] data);
    if (!multiset_active) begin
      return;
    end
    if (case_event_left.exists(data) && case_event_left[data] > 0) begin
      case_event_left[data]--;
    end else if (abandoned_seen == 0) begin
      fail($sformatf("event 0x%016h is not among the model's events for case %s", data, case_name));
    end
  endfunction

  function automatic bit match_event(bit [63:0] data);
    bit [3:0] code;
    bit found;
    code = data[63:60];
    found = 0;
    for (int i = 0; i < expected_events.size() && !found; i++) begin
      if (event_fits(expected_events[i], data)) begin
        if (code == EventCorrection && expected_events[i].device != int'(data[58:55])) begin
          fail($sformatf("correction event 0x%016h names device %0d, expected %0d", data, data[58:55], expected_events[i].device));
        end
        if (code == EventDeadlineMiss) begin
          misses_seen[int'(data[37:32])]++;
          miss_cycles[int'(data[37:32])] = cycle;
        end
        expected_events.delete(i);
        found = 1;
      end
    end
    if (!found && code == EventLineAbandoned) begin
      found = abandon_ahead(data);
    end
    if (found && code == EventCorrection) begin
      check_correction(data);
    end
    return found;
  endfunction

  // An event taken on the same edge as the transfer that it reports is matched one edge later.
  function automatic void retry_events();
    bit [63:0] data;
    while (unmatched_events.size() != 0 && unmatched_cycles[0] < cycle) begin
      data = unmatched_events.pop_front();
      void'(unmatched_cycles.pop_front());
      if (!match_event(data)) begin
        fail($sformatf("event 0x%016h matches no line, return, pass or word of the run", data));
        foreach (expected_events[i]) begin
          if (expected_events[i].code == EventDeadlineMiss && data[63:60] == EventDeadlineMiss) begin
            note($sformatf("deadline miss of region %0d expected from %0.1f to %0.1f ticks", expected_events[i].device,
                           expected_events[i].low, expected_events[i].high));
          end
        end
      end
    end
  endfunction

  // The line abandoned event may come before the line's release.
  function automatic bit abandon_ahead(bit [63:0] data);
    for (int tag = 0; tag < tag_count; tag++) begin
      if (flight[tag].active && flight[tag].beats == 4 && flight[tag].address == data[33:0] && flight[tag].key_id == data[54:47]
          && flight[tag].expected == StatusCorrected && !flight[tag].writeback_offered && !flight[tag].abandon_reported) begin
        flight[tag].abandon_reported = 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // Reports that are pending together leave the queue lowest key ID first, and once the first of them is placed no
  // other event comes between them. The bench knows them to be pending together when their poisoned lines were
  // released while w_evt_ready was held low and the queue was full.
  function automatic void reports_released();
    held_reports.delete();
    held_reports_started = 0;
    for (int key = 0; key < 256; key++) begin
      if (reports_outstanding[key] > 0 && report_certain[key]) begin
        held_reports.push_back(8'(key));
      end
    end
    held_report_count = held_reports.size();
  endfunction

  function automatic void report_in_order(bit [7:0] key_id);
    int position;
    position = -1;
    foreach (held_reports[i]) begin
      if (held_reports[i] == key_id) begin
        position = i;
      end
    end
    if (position > 0) begin
      fail($sformatf("poison report for key ID 0x%02h sent before the pending report for key ID 0x%02h", key_id,
                     held_reports[0]));
    end
    if (position >= 0) begin
      held_reports.delete(position);
      held_reports_started = 1;
    end
  endfunction

  function automatic void report_not_overtaken(bit [63:0] data);
    if (held_reports_started && held_reports.size() != 0 && data[63:60] != EventPoisonReport) begin
      fail($sformatf("event 0x%016h sent between poison reports, with the report for key ID 0x%02h still pending", data,
                     held_reports[0]));
    end
  endfunction

  function automatic void event_taken(bit [63:0] data);
    bit [3:0] code;
    bit found;
    code = data[63:60];
    events_received++;
    report_not_overtaken(data);
    if ((data & ~used_bits(code)) != 0) begin
      fail($sformatf("event 0x%016h has bits set outside its fields", data));
    end
    case (code)
      EventPoisonReport: begin
        report_in_order(data[7:0]);
        if (reports_outstanding[data[7:0]] > 0) begin
          reports_outstanding[data[7:0]]--;
        end else begin
          fail($sformatf("poison report for key ID 0x%02h, which has no new poisoned line", data[7:0]));
        end
        if (reports_outstanding[data[7:0]] == 0) begin
          report_certain[data[7:0]] = 0;
        end
        take_from_multiset(data);
      end
      EventsLost: begin
        events_lost += int'(data[15:0]);
        records_certain = 0;
        if (data[15:0] == 0) begin
          fail("events lost event with a count of zero");
        end
      end
      EventRecord, EventRegion, EventKeyStatus: check_response(data);
      EventCorrection, EventLinePoisoned, EventLineAbandoned, EventStrayReturn, EventEarlyReturn,
      EventDeadlineMiss, EventConfigError: begin
        if (code != EventStrayReturn && code != EventEarlyReturn && code != EventConfigError) begin
          take_from_multiset(data);
        end
        if (!match_event(data)) begin
          unmatched_events.push_back(data);
          unmatched_cycles.push_back(cycle);
        end
      end
      default: fail($sformatf("event 0x%016h has a code that is never sent", data));
    endcase
  endfunction

  // case end
  function automatic void check_case_end(bit events_dropped_allowed);
    int mandatory;
    int optional;
    int left;
    int bench_missing;
    for (int tag = 0; tag < tag_count; tag++) begin
      if (flight[tag].active) begin
        fail($sformatf("tag %0d (0x%09h) was never released", tag, flight[tag].address));
      end
    end
    if (expected_responses.size() != 0) begin
      fail($sformatf("%0d configuration reads got no response", expected_responses.size()));
    end
    for (int key = 0; key < 256; key++) begin
      if (reports_outstanding[key] > 0 && !report_optional[key]) begin
        fail($sformatf("poison report for key ID 0x%02h never arrived", key));
      end
    end
    if (config_queue.size() != 0) begin
      fail($sformatf("%0d configuration words were never taken", config_queue.size()));
    end
    mandatory = 0;
    optional = 0;
    bench_missing = 0;
    foreach (expected_events[i]) begin
      if (expected_events[i].code inside {EventStrayReturn, EventEarlyReturn, EventConfigError}) begin
        bench_missing++;
      end
      if (expected_events[i].optional) begin
        optional++;
      end else begin
        mandatory++;
      end
    end
    if (events_lost == 0 && mandatory != 0) begin
      foreach (expected_events[i]) begin
        if (!expected_events[i].optional) begin
          fail($sformatf("event of code 0x%h for 0x%09h never arrived", expected_events[i].code, expected_events[i].address));
          break;
        end
      end
      fail($sformatf("%0d expected events never arrived and none was reported lost", mandatory));
    end
    if (events_lost != 0) begin
      if (!events_dropped_allowed) begin
        fail($sformatf("%0d events reported lost with w_evt_ready never held low long", events_lost));
      end
      if (events_lost < mandatory || events_lost > mandatory + optional) begin
        fail($sformatf("%0d events reported lost, but %0d to %0d events are missing", events_lost, mandatory, mandatory + optional));
      end
    end
    if (multiset_active && abandoned_seen != 0) begin
      note("abandoned lines change the events, so the model's event list is not compared");
    end
    if (multiset_active && abandoned_seen == 0) begin
      left = 0;
      foreach (case_event_left[word]) begin
        if (case_event_left[word] > 0) begin
          left += case_event_left[word];
          if (word[63:60] == EventPoisonReport || word[63:60] == EventRecord || word[63:60] == EventRegion
              || word[63:60] == EventKeyStatus) begin
            fail($sformatf("model event 0x%016h, which is never dropped, did not arrive", word));
          end else if (events_lost == 0) begin
            fail($sformatf("model event 0x%016h did not arrive", word));
          end
        end
      end
      if (events_lost != 0 && left != events_lost - bench_missing) begin
        fail($sformatf("%0d of the model's events and %0d of the bench's are missing, and %0d were reported lost",
                       left, bench_missing, events_lost));
      end
    end
    if (counts_fixed && release_counts[StatusAbandoned] == 0) begin
      if (release_counts[StatusClean] != int'(params[8]) || release_counts[StatusCorrected] != int'(params[9])
          || release_counts[StatusPoisoned] != int'(params[10])) begin
        fail($sformatf("releases clean %0d corrected %0d poisoned %0d, the case gives %0d %0d %0d",
                       release_counts[StatusClean], release_counts[StatusCorrected], release_counts[StatusPoisoned],
                       params[8], params[9], params[10]));
      end
    end
    if (release_counts[StatusAbandoned] != 0 && !abandon_allowed) begin
      fail($sformatf("%0d lines abandoned", release_counts[StatusAbandoned]));
    end
  endfunction

endpackage
