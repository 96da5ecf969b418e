module region_scanner (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         read_granted,
  output logic [5:0]   read_index,
  input  logic [31:0]  read_due,
  input  logic [7:0]   read_key_id,
  input  logic [63:0]  region_valid,
  input  logic [255:0] key_valid,
  input  logic         key_hold_valid,
  input  logic [7:0]   key_hold_id,
  input  logic         exclude_valid,
  input  logic [5:0]   exclude_index,
  output logic         sweep_done,
  output logic         best_valid,
  output logic [5:0]   best_index,
  output logic [31:0]  best_due,
  output logic [7:0]   best_key_id
);

  // row read
  logic       read_pending;
  logic [5:0] pending_index;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      read_index <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_granted;
      if (read_granted) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      pending_index <= read_index;
    end
  end

  // register the row at the macro
  logic        row_valid;
  logic [5:0]  row_index;
  logic [31:0] row_due;
  logic [7:0]  row_key_id;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_pending;
    end
  end

  gated_register #(
    .WIDTH (46)
  ) u_row (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_pending),
    .value   ({pending_index, read_due, read_key_id}),
    .held    ({row_index, row_due, row_key_id})
  );

  // Eligibility is registered a stage ahead of the compare, to keep the key valid lookup out of the
  // loop.
  logic        candidate_valid;
  logic        candidate_eligible;
  logic [5:0]  candidate_index;
  logic [31:0] candidate_due;
  logic [7:0]  candidate_key_id;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_eligible <= region_valid[row_index]
                       && key_valid[row_key_id]
                       && !(key_hold_valid && key_hold_id == row_key_id)
                       && !(exclude_valid && exclude_index == row_index);
  end

  gated_register #(
    .WIDTH (46)
  ) u_candidate (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (row_valid),
    .value   ({row_index, row_due, row_key_id}),
    .held    ({candidate_index, candidate_due, candidate_key_id})
  );

  // Only a strictly earlier due time replaces the leader, so ties keep the lower index.
  logic        leader_valid;
  logic [5:0]  leader_index;
  logic [31:0] leader_due;
  logic [7:0]  leader_key_id;
  logic        candidate_earlier;
  logic        candidate_wins;
  logic        sweep_end;

  time_compare u_due_compare (
    .first         (candidate_due),
    .second        (leader_due),
    .first_earlier (candidate_earlier),
    .first_greater ()
  );

  assign candidate_wins = candidate_valid && candidate_eligible && (!leader_valid || candidate_earlier);
  assign sweep_end = candidate_valid && candidate_index == 6'd63;

  always_ff @(posedge clk) begin
    if (!reset_n || restart || sweep_end) begin
      leader_valid <= 1'b0;
    end else if (candidate_wins) begin
      leader_valid <= 1'b1;
    end
  end

  gated_register #(
    .WIDTH (46)
  ) u_leader (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (candidate_wins),
    .value   ({candidate_index, candidate_due, candidate_key_id}),
    .held    ({leader_index, leader_due, leader_key_id})
  );

  // sweep result
  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      sweep_done <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      sweep_done <= sweep_end;
      if (sweep_end) begin
        best_valid <= candidate_wins || leader_valid;
      end
    end
  end

  gated_register #(
    .WIDTH (46)
  ) u_best (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (sweep_end),
    .value   (candidate_wins ? {candidate_index, candidate_due, candidate_key_id} : {leader_index, leader_due, leader_key_id}),
    .held    ({best_index, best_due, best_key_id})
  );

endmodule
