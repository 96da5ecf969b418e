module data_path_model (
  input  logic         clk,
  output logic         s_rd_valid,
  input  logic         s_rd_ready,
  output logic [5:0]   s_rd_tag,
  output logic [159:0] s_rd_data,
  input  logic         s_wb_valid,
  output logic         s_wb_ready,
  input  logic [5:0]   s_wb_tag,
  input  logic [159:0] s_wb_data
);

  import scoreboard::*;

  int        resets_seen;

  bit         return_active;
  bit         return_stray;
  int         return_tag;
  int         return_beat;
  bit [639:0] return_line;
  bit         returning [64];
  bit         bursting;

  bit         writeback_offering;
  int         writeback_tag;
  int         writeback_beat;
  bit         writeback_stalled;
  bit [165:0] writeback_held;
  int         writeback_low_run;
  longint     hold_until;
  bit         holding;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_source(SourceDataPath, 64'(seed) ^ 64'hDA7A_0002_C2B2_AE35);
    return_active = 0;
    return_stray = 0;
    return_beat = 0;
    bursting = 0;
    for (int tag = 0; tag < 64; tag++) begin
      returning[tag] = 0;
    end
    writeback_offering = 0;
    writeback_beat = 0;
    writeback_stalled = 0;
    writeback_low_run = 0;
    holding = 0;
    hold_until = 0;
    resets_seen = 0;
  end

  function automatic bit [639:0] random_line();
    bit [639:0] line;
    for (int i = 0; i < 10; i++) begin
      line[64 * i +: 64] = random_next(SourceDataPath);
    end
    return line;
  endfunction

  // After a reset the line being returned is stale, so it is offered again from beat 0 as a stray return.
  function automatic void reset_partner();
    for (int tag = 0; tag < tag_count; tag++) begin
      returning[tag] = 0;
    end
    if (return_active) begin
      return_stray = 1;
      return_beat = 0;
    end else begin
      return_active = 1;
      return_stray = 1;
      return_tag = last_tag >= 0 ? last_tag : 0;
      return_beat = 0;
      return_line = random_line();
    end
    bursting = 0;
    writeback_offering = 0;
    writeback_beat = 0;
    writeback_stalled = 0;
    writeback_low_run = 0;
    holding = 0;
  endfunction

  always @(posedge clk) begin
    if (outputs_judged) begin
      if (resets_seen != reset_count) begin
        resets_seen = reset_count;
        reset_partner();
      end
      step_return_hold();
      step_timed_return();

      // read returns
      if (return_active && s_rd_valid && s_rd_ready) begin
        if (return_stray) begin
          if (return_beat == 0) begin
            if (awaiting_data(return_tag)) begin
              fail($sformatf("data path model offered a stray return of tag %0d, which awaits data", return_tag));
            end
            stray_taken(return_tag);
          end
        end else begin
          if (return_beat == 0) begin
            first_beat_taken(return_tag);
          end
          flight[return_tag].beats = return_beat + 1;
          if (return_beat == 3) begin
            last_beat_taken(return_tag);
          end
        end
        return_beat++;
        if (return_beat == 4) begin
          return_active = 0;
          returning[return_tag] = 0;
        end
      end else if (return_active && return_beat > 0 && !in_reset) begin
        fail($sformatf("s_rd_ready low for beat %0d of tag %0d", return_beat, return_tag));
      end else if (return_active && return_beat == 0 && !s_rd_ready && !in_reset) begin
        empty_buffer_stalls++;
      end

      // write-backs
      if (!in_reset) begin
        if (writeback_stalled && (!s_wb_valid || {s_wb_tag, s_wb_data} != writeback_held)) begin
          fail($sformatf("write-back of tag %0d withdrawn or changed while stalled", writeback_tag));
        end
        if (writeback_beat > 0 && !s_wb_valid) begin
          fail($sformatf("write-back of tag %0d stopped after beat %0d", writeback_tag, writeback_beat));
        end
        if (writeback_beat > 0 && !s_wb_ready) begin
          fail("data path model dropped s_wb_ready inside a write-back");
        end
      end
      if (s_wb_valid && writeback_beat == 0 && !writeback_offering) begin
        writeback_offering = 1;
        writeback_tag = int'(s_wb_tag);
        writeback_offered(writeback_tag);
      end
      if (s_wb_valid && s_wb_ready) begin
        if (int'(s_wb_tag) != writeback_tag) begin
          fail($sformatf("write-back tag changed from %0d to %0d inside a line", writeback_tag, s_wb_tag));
        end
        writeback_beat_taken(writeback_tag, writeback_beat, s_wb_data);
        writeback_beat++;
        if (writeback_beat == 4) begin
          writeback_beat = 0;
          writeback_offering = 0;
        end
      end
      if (s_wb_valid && writeback_beat == 0 && !s_wb_ready) begin
        writeback_low_run++;
      end else begin
        writeback_low_run = 0;
      end
      if (writeback_low_run > StallLimit && !holding && !in_reset) begin
        fail("data path model held s_wb_ready low for more than W = 8 cycles on a first beat");
      end
      writeback_stalled = s_wb_valid && !s_wb_ready;
      writeback_held = {s_wb_tag, s_wb_data};
    end
  end

  function automatic bit line_ready(int tag);
    return flight[tag].active && flight[tag].beats == 0 && !returning[tag] && !flight[tag].held
           && flight[tag].return_cycle <= cycle + 1;
  endfunction

  function automatic int lines_ready();
    int count;
    count = 0;
    for (int tag = 0; tag < tag_count; tag++) begin
      if (line_ready(tag)) begin
        count++;
      end
    end
    return count;
  endfunction

  // With random latencies a later line is taken now and then, so that returns come out of order.
  function automatic int next_line();
    int chosen;
    chosen = -1;
    for (int tag = 0; tag < tag_count; tag++) begin
      if (line_ready(tag) && (chosen < 0 || flight[tag].return_cycle < flight[chosen].return_cycle
                              || (latency_high > latency_low && random_percent(SourceDataPath, 40)))) begin
        chosen = tag;
      end
    end
    return chosen;
  endfunction

  function automatic longint oldest_wait();
    longint oldest;
    oldest = 0;
    for (int tag = 0; tag < tag_count; tag++) begin
      if (flight[tag].active && flight[tag].beats == 0 && !returning[tag] && !flight[tag].held
          && cycle + 1 - flight[tag].return_cycle > oldest) begin
        oldest = cycle + 1 - flight[tag].return_cycle;
      end
    end
    return oldest;
  endfunction

  // age of the oldest corrected line that waits for its write-back
  function automatic longint oldest_repair();
    longint oldest;
    longint age;
    oldest = 0;
    for (int tag = 0; tag < tag_count; tag++) begin
      age = cycle - flight[tag].last_beat_cycle;
      if (flight[tag].active && flight[tag].beats == 4 && flight[tag].expected == StatusCorrected && !flight[tag].exempt
          && !flight[tag].writeback_offered && age <= AbandonAfter && age > oldest) begin
        oldest = age;
      end
    end
    return oldest;
  endfunction

  // duplicate return
  function automatic int stray_choice();
    int tag;
    for (int step = 0; step < tag_count; step++) begin
      tag = (last_tag + 64 - step) % 64;
      if (flight[tag].active && flight[tag].beats == 4) begin
        return tag;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int chosen;
    int count;
    bit ready;

    // next return
    if (outputs_judged && !return_active) begin
      chosen = stray_pending ? stray_choice() : -1;
      if (chosen >= 0) begin
        return_active = 1;
        return_stray = 1;
        return_tag = chosen;
        return_beat = 0;
        return_line = random_line();
        stray_pending = 0;
      end else begin
        count = lines_ready();
        chosen = next_line();
        if (burst_returns && !bursting) begin
          bursting = count >= burst_size || (count > 0 && oldest_wait() > 200);
        end
        if (count > 0 && (!burst_returns || bursting)) begin
          return_active = 1;
          return_stray = 0;
          return_tag = chosen;
          return_beat = 0;
          return_line = flight[chosen].data;
          returning[chosen] = 1;
        end else begin
          bursting = 0;
        end
      end
    end
    s_rd_valid <= return_active;
    s_rd_tag <= return_active ? 6'(return_tag) : 6'd0;
    s_rd_data <= return_active ? beat_of(return_line, return_beat) : 160'd0;

    // write-back readiness
    if (writeback_hold && !holding && s_wb_valid && writeback_beat == 0) begin
      holding = 1;
      hold_until = cycle + hold_cycles;
      hold_started(int'(s_wb_tag));
    end
    if (holding && (cycle >= hold_until || (hold_to_age > 0 && oldest_repair() >= hold_to_age))) begin
      holding = 0;
      hold_ended();
      writeback_hold = 0;
    end
    if (writeback_beat > 0) begin
      ready = 1'b1;
    end else if (holding) begin
      ready = 1'b0;
    end else if (s_wb_valid && writeback_low_run >= StallLimit) begin
      stall_left[StallWriteback] = 0;
      ready = 1'b1;
    end else if (longest_stalls) begin
      ready = !s_wb_valid;
    end else begin
      ready = stall_step(SourceDataPath, StallWriteback, writeback_stall_percent, StallLimit);
    end
    s_wb_ready <= ready;
  end

endmodule
