module pad_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   start_key_id,
  input  logic [33:0]  start_address,
  input  logic [2:0]   start_index,
  output logic         idle,
  output logic         pad_valid,
  output logic [2:0]   pad_index,
  output logic [63:0]  pad_value,
  input  logic         key_write_valid,
  output logic         key_write_ready,
  input  logic [7:0]   key_write_id,
  input  logic [127:0] key_write_value
);

  localparam logic [3:0] CaptureCycle = 4'd1;
  localparam logic [3:0] WhiteningCycle = 4'd2;
  localparam logic [3:0] FinalRoundCycle = 4'd12;
  localparam logic [3:0] PadCycle = 4'd13;

  logic       taken;
  logic [3:0] cycle;

  assign taken = start & idle;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= '0;
    end else if (taken) begin
      cycle <= CaptureCycle;
    end else if (cycle == PadCycle) begin
      cycle <= '0;
    end else if (cycle != '0) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
      pad_valid <= 1'b0;
    end else begin
      idle <= !taken && (cycle == '0 || cycle == PadCycle);
      pad_valid <= cycle == FinalRoundCycle;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      pad_index <= start_index;
    end
  end

  // key map a
  logic         key_write_taken;
  logic [127:0] key_read_data;

  assign key_write_ready = reset_n && !taken;
  assign key_write_taken = key_write_valid && key_write_ready;

  key_map_ram u_key_map_a (
    .clk          (clk),
    .enable       (taken || key_write_taken),
    .write_enable (key_write_taken),
    .address      (taken ? start_key_id : key_write_id),
    .write_data   (key_write_value),
    .read_data    (key_read_data)
  );

  // key capture at the macro pins
  logic         capture_clk;
  logic [127:0] key_word;

  clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (cycle == CaptureCycle),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    key_word <= key_read_data;
  end

  // round state and round key
  logic         round_enable;
  logic         round_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] next_round_key;
  logic [127:0] round_result;
  logic [7:0]   round_constant;

  assign round_enable = taken || (cycle >= WhiteningCycle && cycle <= FinalRoundCycle);

  clock_gate u_round_clock_gate (
    .clk       (clk),
    .enable    (round_enable),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_comb begin
    case (cycle)
      4'd3: round_constant = 8'h01;
      4'd4: round_constant = 8'h02;
      4'd5: round_constant = 8'h04;
      4'd6: round_constant = 8'h08;
      4'd7: round_constant = 8'h10;
      4'd8: round_constant = 8'h20;
      4'd9: round_constant = 8'h40;
      4'd10: round_constant = 8'h80;
      4'd11: round_constant = 8'h1b;
      4'd12: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  aes_key_round u_key_round (
    .key            (round_key),
    .round_constant (round_constant),
    .next_key       (next_round_key)
  );

  aes_round u_round (
    .state       (state),
    .round_key   (next_round_key),
    .final_round (cycle == FinalRoundCycle),
    .result      (round_result)
  );

  always_ff @(posedge round_clk) begin
    if (taken) begin
      state <= {start_key_id, 86'b0, start_address};
    end else if (cycle == WhiteningCycle) begin
      state <= state ^ key_word;
    end else begin
      state <= round_result;
    end
  end

  always_ff @(posedge round_clk) begin
    if (cycle == WhiteningCycle) begin
      round_key <= key_word;
    end else begin
      round_key <= next_round_key;
    end
  end

  assign pad_value = state[63:0];

endmodule
