module scheduler_model (
  input  logic        clk,
  input  logic        n_req_valid,
  output logic        n_req_ready,
  input  logic [63:0] n_req_data,
  input  logic        n_rel_valid,
  output logic        n_rel_ready,
  input  logic [5:0]  n_rel_tag,
  input  logic [1:0]  n_rel_status,
  output logic        n_crd_valid,
  input  logic        n_crd_ready,
  output logic [3:0]  n_crd_count,
  output logic        n_cfg_valid,
  input  logic        n_cfg_ready,
  output logic [31:0] n_cfg_data
);

  import scoreboard::*;

  int        resets_seen;

  bit          request_offering;
  longint      request_offer_cycle;
  bit          request_stalled;
  bit [63:0]   request_held;

  bit          release_offering;
  bit          release_stalled;
  bit [7:0]    release_held;
  int          release_low_run;

  bit          credit_offering;
  bit [3:0]    credit_offer_count;
  bit          credit_stalled;
  int          credit_refused;

  bit          config_offering;
  bit          config_from_case;
  bit [31:0]   config_offer_word;
  bit          config_stalled;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_source(SourceScheduler, 64'(seed) ^ 64'h5CED_0001_9E37_79B9);
    request_offering = 0;
    request_stalled = 0;
    release_offering = 0;
    release_stalled = 0;
    release_low_run = 0;
    credit_offering = 0;
    credit_stalled = 0;
    credit_refused = 0;
    config_offering = 0;
    config_stalled = 0;
    resets_seen = 0;
  end

  // transfers cut off by reset
  function automatic void reset_partner();
    request_offering = 0;
    request_stalled = 0;
    release_offering = 0;
    release_stalled = 0;
    credit_stalled = 0;
    credit_refused = 0;
    config_stalled = 0;
  endfunction

  always @(posedge clk) begin
    bit early;
    if (outputs_judged) begin
      if (resets_seen != reset_count) begin
        resets_seen = reset_count;
        reset_partner();
      end

      if (patrol_enabled && !in_reset) begin
        update_choice();
      end
      step_late_release();

      // read requests
      if (request_stalled && !in_reset && (!n_req_valid || n_req_data != request_held)) begin
        fail("n_req_valid withdrawn or n_req_data changed while stalled");
      end
      if (n_req_valid && !request_offering) begin
        request_offering = 1;
        request_offer_cycle = cycle;
        request_offered(n_req_data, cycle);
      end
      if (n_req_valid && n_req_ready) begin
        early = early_every != 0 && requests % early_every == early_every - 1;
        request_taken(n_req_data, request_offer_cycle, early ? early_latency : pick_latency(), early);
        request_offering = 0;
      end
      if (!n_req_valid) begin
        request_offering = 0;
      end
      request_stalled = n_req_valid && !n_req_ready;
      request_held = n_req_data;

      // lock releases
      if (release_stalled && !in_reset && (!n_rel_valid || {n_rel_tag, n_rel_status} != release_held)) begin
        fail("n_rel_valid withdrawn or the release changed while stalled");
      end
      if (n_rel_valid && !release_offering) begin
        release_offering = 1;
        release_offered(int'(n_rel_tag), n_rel_status);
        late_release_offered(int'(n_rel_tag), n_rel_ready);
      end
      if (n_rel_valid && n_rel_ready) begin
        release_taken(int'(n_rel_tag), n_rel_status);
        release_offering = 0;
      end
      if (!n_rel_valid) begin
        release_offering = 0;
      end
      note_release_stall(n_rel_valid && !n_rel_ready);
      release_stalled = n_rel_valid && !n_rel_ready;
      release_held = {n_rel_tag, n_rel_status};
      release_low_run = n_rel_ready ? 0 : release_low_run + 1;
      if (release_low_run > StallLimit && !in_reset && late_release_tag < 0) begin
        fail("scheduler model held n_rel_ready low for more than R = 8 cycles");
      end

      // credits
      if (credit_stalled && !in_reset && (!n_crd_valid || n_crd_count != credit_offer_count)) begin
        fail("scheduler model withdrew or changed a credit grant");
      end

      // n_crd_ready follows the count through a register, so a grant may be refused on the edge after the count
      // falls to 240.
      credit_refused = n_crd_valid && !n_crd_ready && credit_count <= CreditHold && !in_reset ? credit_refused + 1 : 0;
      if (credit_refused > 2) begin
        fail($sformatf("credit grant refused for %0d cycles with the count at %0d, not above 240", credit_refused, credit_count));
      end
      if (n_crd_valid && n_crd_ready) begin
        if (credit_count > CreditHold) begin
          fail($sformatf("credit grant taken with the count at %0d, above 240", credit_count));
        end
        credit_count += int'(n_crd_count);
        credits_granted += int'(n_crd_count);
        if (credit_count > CreditMaximum) begin
          fail($sformatf("credit count reaches %0d, above 255", credit_count));
        end
        credit_offering = 0;
      end
      credit_stalled = n_crd_valid && !n_crd_ready;

      // configuration words
      if (config_stalled && !in_reset && (!n_cfg_valid || n_cfg_data != config_offer_word)) begin
        fail("scheduler model withdrew or changed a configuration word");
      end
      if (n_cfg_valid && n_cfg_ready) begin
        config_taken(n_cfg_data, config_from_case);
        config_offering = 0;
        config_offered = 0;
      end
      config_step(n_req_valid, n_req_data);
      config_stalled = n_cfg_valid && !n_cfg_ready;
    end
  end

  function automatic int pick_latency();
    if (latency_high <= latency_low) begin
      return latency_low;
    end
    return latency_low + random_below(SourceScheduler, latency_high - latency_low + 1);
  endfunction

  always @(negedge clk) begin
    int grant;
    bit ready;
    bit enabling;

    // request and release readiness
    ready = stall_step(SourceScheduler, StallRequest, request_stall_percent, 24);
    if (request_held_back(n_req_valid, n_req_data)) begin
      ready = 1'b0;
    end
    n_req_ready <= ready;
    if (late_release_holding()) begin
      ready = 1'b0;
    end else if (release_low_run >= StallLimit) begin
      stall_left[StallRelease] = 0;
      ready = 1'b1;
    end else if (late_release_armed) begin
      ready = 1'b0;
    end else if (longest_stalls) begin
      ready = !n_rel_valid;
    end else begin
      ready = stall_step(SourceScheduler, StallRelease, release_stall_percent, StallLimit);
    end
    n_rel_ready <= ready;

    // credit grants
    if (!credit_offering && outputs_judged) begin
      grant = credit_total - credits_granted;
      if (grant > credit_chunk) begin
        grant = credit_chunk;
      end
      if (grant > 0 && (credit_saturate || credit_count < credit_low_mark)) begin
        credit_offering = 1;
        credit_offer_count = 4'(grant);
      end
    end
    n_crd_valid <= credit_offering;
    n_crd_count <= credit_offering ? credit_offer_count : 4'd0;

    // configuration words
    if (!config_offering && outputs_judged && config_queue.size() != 0) begin
      enabling = config_queue[0].word[31:28] == 4'h9 && config_queue[0].word[0];
      if (releases >= config_queue[0].after_releases && !(enable_held && enabling)) begin
        config_offering = 1;
        config_offer_word = config_queue[0].word;
        config_from_case = config_queue[0].from_case;
        config_offered = 1;
        config_offered_word = config_offer_word;
        code_offered_cycle[config_offer_word[31:28]] = cycle;
        void'(config_queue.pop_front());
      end
    end
    n_cfg_valid <= config_offering;
    n_cfg_data <= config_offering ? config_offer_word : 32'd0;
  end

endmodule
