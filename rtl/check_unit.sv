module check_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         s_rd_valid,
  output logic         s_rd_ready,
  input  logic [5:0]   s_rd_tag,
  input  logic [159:0] s_rd_data,

  input  logic [7:0]   entry_valid,
  input  logic [7:0]   entry_awaiting,
  input  logic [7:0]   entry_early,
  input  logic [47:0]  entry_tag,
  input  logic [63:0]  entry_key_id,
  input  logic [271:0] entry_address,
  input  logic [511:0] entry_pad,
  input  logic [7:0]   entry_pad_valid,

  output logic         return_start,
  output logic [2:0]   return_index,

  output logic         buffer_write_valid,
  output logic [5:0]   buffer_write_slot,
  output logic [1:0]   buffer_write_beat,
  output logic [159:0] buffer_write_data,

  output logic         check_release_valid,
  input  logic         check_release_ready,
  output logic [2:0]   check_release_index,
  output logic [1:0]   check_release_status,

  output logic         failing_valid,
  input  logic         failing_ready,
  output logic [2:0]   failing_index,
  output logic [5:0]   failing_slot,
  output logic [1:0]   failing_rank,
  output logic [63:0]  failing_hash_key,
  output logic [1:0]   failing_kind,
  output logic         failing_candidate8,
  output logic [7:0]   failing_elapsed,

  output logic         stray_valid,
  output logic [5:0]   stray_tag,
  output logic         early_valid,
  output logic [5:0]   early_tag,

  input  logic         keyb_write_valid,
  output logic         keyb_write_ready,
  input  logic [7:0]   keyb_write_id,
  input  logic [127:0] keyb_write_value
);

  localparam int CleanDepth = 4;
  localparam int FailingDepth = 2;
  localparam int FailingWidth = 87;

  localparam logic [1:0] KindTrials = 2'd0;
  localparam logic [1:0] KindParity = 2'd1;
  localparam logic [1:0] KindPoison = 2'd2;

  // read return port
  logic         read_taken;
  logic [1:0]   next_beat;
  logic [1:0]   next_beat_after;
  logic         beat_valid;
  logic [1:0]   beat_number;
  logic [5:0]   beat_tag;
  logic [159:0] beat_data;

  assign read_taken = s_rd_valid && s_rd_ready;
  assign next_beat_after = read_taken ? next_beat + 2'd1 : next_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_beat <= '0;
      beat_valid <= 1'b0;
    end else begin
      next_beat <= next_beat_after;
      beat_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    beat_number <= next_beat;
    beat_tag <= s_rd_tag;
    beat_data <= s_rd_data;
  end

  // tag lookup on the first beat
  logic       first_beat;
  logic       last_beat;
  logic [7:0] tag_match;
  logic       tag_found;
  logic [2:0] match_index;
  logic [7:0] match_key_id;
  logic [1:0] match_rank;
  logic       match_early;
  logic       line_found;
  logic       beat_found;

  assign first_beat = beat_valid && beat_number == 2'd0;
  assign last_beat = beat_valid && beat_number == 2'd3;

  always_comb begin
    match_index = '0;
    match_key_id = '0;
    match_rank = '0;
    for (int i = 0; i < 8; i++) begin
      tag_match[i] = entry_valid[i] && entry_awaiting[i] && entry_tag[6 * i +: 6] == beat_tag;
      if (tag_match[i]) begin
        match_index = match_index | 3'(i);
        match_key_id = match_key_id | entry_key_id[8 * i +: 8];
        match_rank = match_rank | entry_address[34 * i + 32 +: 2];
      end
    end
  end

  assign tag_found = |tag_match;
  assign match_early = |(tag_match & entry_early);
  assign beat_found = first_beat ? tag_found : line_found;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_found <= 1'b0;
    end else if (first_beat) begin
      line_found <= tag_found;
    end
  end

  // reports and line buffer write
  logic       key_read;
  logic [7:0] key_read_id;
  logic [5:0] report_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_start <= 1'b0;
      stray_valid <= 1'b0;
      early_valid <= 1'b0;
      key_read <= 1'b0;
      buffer_write_valid <= 1'b0;
    end else begin
      return_start <= first_beat && tag_found;
      stray_valid <= first_beat && !tag_found;
      early_valid <= first_beat && match_early;
      key_read <= first_beat && tag_found;
      buffer_write_valid <= beat_valid && beat_found;
    end
  end

  always_ff @(posedge clk) begin
    return_index <= match_index;
    report_tag <= beat_tag;
    key_read_id <= match_key_id;
    buffer_write_slot <= beat_tag;
    buffer_write_beat <= beat_number;
    buffer_write_data <= beat_data;
  end

  assign stray_tag = report_tag;
  assign early_tag = report_tag;

  // key map b, reads first
  logic         key_write_taken;
  logic [127:0] key_read_data;
  logic         key_capture;

  assign keyb_write_ready = !key_read;
  assign key_write_taken = keyb_write_valid && !key_read;

  key_map_ram u_key_map_b (
    .clk          (clk),
    .enable       (key_read || key_write_taken),
    .write_enable (key_write_taken),
    .address      (key_read ? key_read_id : keyb_write_id),
    .write_data   (keyb_write_value),
    .read_data    (key_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_capture <= 1'b0;
    end else begin
      key_capture <= key_read;
    end
  end

  // buffer allocation
  logic [1:0] buffer_taken;
  logic [1:0] buffer_complete;
  logic [1:0] buffer_chained;
  logic       buffer_free_first;
  logic [1:0] allocate;
  logic [1:0] release_buffer;
  logic [1:0] completing;
  logic [1:0] taken_after;
  logic       fill_buffer;
  logic       older_buffer;
  logic       verdict_compute;
  logic       verdict_buffer;

  assign buffer_free_first = !buffer_taken[0] || release_buffer[0];

  always_comb begin
    allocate = '0;
    if (read_taken && next_beat == 2'd0) begin
      allocate = buffer_free_first ? 2'b01 : 2'b10;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    assign completing[b] = last_beat && line_found && fill_buffer == 1'(b);
    assign release_buffer[b] = (verdict_compute && verdict_buffer == 1'(b)) || (last_beat && !line_found && fill_buffer == 1'(b));
  end

  assign taken_after = allocate | (buffer_taken & ~release_buffer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_taken <= '0;
      buffer_complete <= '0;
      fill_buffer <= 1'b0;
      older_buffer <= 1'b0;
      s_rd_ready <= 1'b0;
    end else begin
      buffer_taken <= taken_after;
      buffer_complete <= (buffer_complete | completing) & ~release_buffer;
      if (allocate != '0) begin
        fill_buffer <= allocate[1];
        older_buffer <= (taken_after & ~allocate) != '0 ? !allocate[1] : allocate[1];
      end
      s_rd_ready <= next_beat_after != 2'd0 || taken_after != 2'b11;
    end
  end

  // per-buffer line context
  logic [7:0] buffer_index_select [2];
  logic [2:0] buffer_index [2];
  logic [5:0] buffer_slot [2];
  logic [1:0] buffer_rank [2];
  logic [8:0] buffer_stamp [2];
  logic [8:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      buffer_index_select[fill_buffer] <= tag_match;
      buffer_index[fill_buffer] <= match_index;
      buffer_slot[fill_buffer] <= beat_tag;
      buffer_rank[fill_buffer] <= match_rank;
    end
    if (last_beat) begin
      buffer_stamp[fill_buffer] <= cycle_count;
    end
  end

  // assembly buffers
  logic [15:0]  beat_syndrome;
  logic [575:0] buffer_words [2];
  logic [63:0]  buffer_syndrome [2];
  logic [127:0] buffer_key [2];

  always_comb begin
    beat_syndrome = '0;
    for (int d = 0; d < 10; d++) begin
      beat_syndrome = beat_syndrome ^ beat_data[16 * d +: 16];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_assembly
    logic [3:0] beat_write;

    always_comb begin
      beat_write = '0;
      if (beat_valid && fill_buffer == 1'(b)) begin
        beat_write[beat_number] = 1'b1;
      end
    end

    assembly_buffer u_assembly_buffer (
      .clk           (clk),
      .scan_en       (scan_en),
      .beat_write    (beat_write),
      .beat_data     (beat_data[143:0]),
      .beat_syndrome (beat_syndrome),
      .key_write     (key_capture && fill_buffer == 1'(b)),
      .key_data      (key_read_data),
      .words         (buffer_words[b]),
      .syndrome      (buffer_syndrome[b]),
      .key           (buffer_key[b])
    );
  end

  // A line starts only when its pad is valid and both result queues have room for every line in the chain.
  logic [1:0] chain_ready;
  logic       chain_pick;
  logic       chain_start;
  logic       load_active;
  logic [2:0] load_step;
  logic       load_buffer;
  logic [2:0] clean_count;
  logic [1:0] failing_count;
  logic [1:0] pending_lines;
  logic       verdict_valid;
  logic       room;

  for (genvar b = 0; b < 2; b++) begin : g_chain_ready
    assign chain_ready[b] = (buffer_complete[b] || completing[b]) && !buffer_chained[b] && (buffer_index_select[b] & entry_pad_valid) != '0;
  end

  assign chain_pick = chain_ready == 2'b11 ? older_buffer : chain_ready[1];
  assign pending_lines = {1'b0, buffer_chained[0]} + {1'b0, buffer_chained[1]} + {1'b0, verdict_valid};
  assign room = clean_count + 3'(pending_lines) < 3'(CleanDepth) && 3'(failing_count) + 3'(pending_lines) < 3'(FailingDepth);
  assign chain_start = (!load_active || load_step == 3'd7) && chain_ready != '0 && room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_active <= 1'b0;
      load_step <= '0;
      load_buffer <= 1'b0;
      buffer_chained <= '0;
    end else begin
      if (chain_start) begin
        load_active <= 1'b1;
        load_step <= '0;
        load_buffer <= chain_pick;
      end else if (load_active) begin
        load_active <= load_step != 3'd7;
        load_step <= load_step + 3'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (chain_start && chain_pick == 1'(b)) begin
          buffer_chained[b] <= 1'b1;
        end else if (release_buffer[b]) begin
          buffer_chained[b] <= 1'b0;
        end
      end
    end
  end

  // operand registers, one word ahead
  logic [15:0] word_select;
  logic [7:0]  pad_select;
  logic [63:0] load_word;
  logic [63:0] load_key;
  logic [63:0] word_register;
  logic [63:0] key_register;
  logic [63:0] buffer_hash_key [2];
  logic [63:0] buffer_hash_key_square [2];

  for (genvar b = 0; b < 2; b++) begin : g_key_words
    assign buffer_hash_key[b] = buffer_key[b][63:0];
    assign buffer_hash_key_square[b] = buffer_key[b][127:64];
  end

  always_ff @(posedge clk) begin
    if (chain_start) begin
      word_select <= chain_pick ? 16'h0100 : 16'h0001;
      pad_select <= buffer_index_select[chain_pick];
    end else begin
      word_select <= word_select << 1;
    end
  end

  always_comb begin
    load_word = '0;
    load_key = '0;
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (word_select[8 * b + w]) begin
          load_word = load_word | buffer_words[b][64 * w +: 64];
        end
      end
      if (word_select[8 * b + 7]) begin
        load_key = load_key | buffer_hash_key[b];
      end
      if (word_select[8 * b +: 7] != '0) begin
        load_key = load_key | buffer_hash_key_square[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_register <= load_word;
    key_register <= load_key;
  end

  // The two Horner chains share the multiplier, even words on even issues and odd words on odd ones.
  logic        issue_active;
  logic [2:0]  issue_step;
  logic        multiply_active;
  logic [2:0]  multiply_step;
  logic        product_active;
  logic [2:0]  product_step;
  logic [63:0] operand_a;
  logic [63:0] product;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      multiply_active <= 1'b0;
      product_active <= 1'b0;
    end else begin
      issue_active <= load_active;
      multiply_active <= issue_active;
      product_active <= multiply_active;
    end
  end

  always_ff @(posedge clk) begin
    issue_step <= load_step;
    multiply_step <= issue_step;
    product_step <= multiply_step;
  end

  assign operand_a = issue_step[2:1] != 2'b00 ? word_register ^ product : word_register;

  gf_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (key_register),
    .product   (product)
  );

  // verdict targets
  logic [63:0] line_pad;
  logic [63:0] target_mac;
  logic [63:0] target_candidate8;
  logic        syndrome_zero;

  always_comb begin
    line_pad = '0;
    for (int i = 0; i < 8; i++) begin
      if (pad_select[i]) begin
        line_pad = line_pad | entry_pad[64 * i +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_active && load_step == 3'd7) begin
      target_mac <= buffer_words[load_buffer][575:512] ^ line_pad;
      target_candidate8 <= buffer_words[load_buffer][575:512] ^ line_pad ^ buffer_syndrome[load_buffer];
      syndrome_zero <= buffer_syndrome[load_buffer] == '0;
      verdict_buffer <= load_buffer;
    end
  end

  // verdict
  logic [63:0] even_final;
  logic [63:0] hash_value;
  logic        mac_match;
  logic        candidate8_match;
  logic        verdict_clean;
  logic [1:0]  verdict_kind;
  logic        verdict_candidate8;

  always_ff @(posedge clk) begin
    if (product_active && product_step == 3'd6) begin
      even_final <= product;
    end
  end

  assign verdict_compute = product_active && product_step == 3'd7;
  assign hash_value = even_final ^ product;
  assign mac_match = hash_value == target_mac;
  assign candidate8_match = hash_value == target_candidate8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_compute;
    end
  end

  always_ff @(posedge clk) begin
    verdict_clean <= mac_match && syndrome_zero;
    verdict_candidate8 <= candidate8_match;
    if (mac_match) begin
      verdict_kind <= KindParity;
    end else if (syndrome_zero) begin
      verdict_kind <= KindPoison;
    end else begin
      verdict_kind <= KindTrials;
    end
  end

  // clean lines to the release port
  logic [2:0] clean_head;

  line_queue #(
    .WIDTH (3),
    .DEPTH (CleanDepth)
  ) u_clean_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (verdict_valid && verdict_clean),
    .push_data  (buffer_index[verdict_buffer]),
    .pop        (check_release_ready),
    .head_valid (check_release_valid),
    .head_data  (clean_head),
    .count      (clean_count)
  );

  assign check_release_index = clean_head;
  assign check_release_status = 2'd0;

  // failing lines to the trial unit
  logic [FailingWidth-1:0] failing_entry;
  logic [FailingWidth-1:0] failing_head;
  logic [8:0]              failing_stamp;
  logic [8:0]              failing_age;

  assign failing_entry = {
    buffer_index[verdict_buffer],
    buffer_slot[verdict_buffer],
    buffer_rank[verdict_buffer],
    buffer_hash_key[verdict_buffer],
    verdict_kind,
    verdict_candidate8,
    buffer_stamp[verdict_buffer]
  };

  line_queue #(
    .WIDTH (FailingWidth),
    .DEPTH (FailingDepth)
  ) u_failing_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (verdict_valid && !verdict_clean),
    .push_data  (failing_entry),
    .pop        (failing_ready),
    .head_valid (failing_valid),
    .head_data  (failing_head),
    .count      (failing_count)
  );

  assign {failing_index, failing_slot, failing_rank, failing_hash_key, failing_kind, failing_candidate8, failing_stamp} = failing_head;

  // The stamp is taken one cycle after the last beat is accepted, and the handover edge follows this cycle, hence the added two.
  // The count saturates, so that a line held past a lock timeout still reads as late.
  assign failing_age = cycle_count - failing_stamp + 9'd2;
  assign failing_elapsed = failing_age[8] ? 8'hff : failing_age[7:0];

endmodule
