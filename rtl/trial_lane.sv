module trial_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [63:0] word_next,
  input  logic [63:0] key_next,
  input  logic        chain_continue,
  input  logic [63:0] target,
  output logic        match
);

  logic lane_clk;

  clock_gate u_lane_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // operands of the next issue
  logic [63:0] word;
  logic [63:0] key;
  logic [63:0] operand_a;
  logic [63:0] product;

  always_ff @(posedge lane_clk) begin
    word <= word_next;
    key <= key_next;
  end

  assign operand_a = chain_continue ? word ^ product : word;

  gf_multiplier u_multiplier (
    .clk       (lane_clk),
    .operand_a (operand_a),
    .operand_b (key),
    .product   (product)
  );

  // The even chain ends a cycle before the odd one, so the target is folded into it then.
  logic [63:0] even_target;

  always_ff @(posedge lane_clk) begin
    even_target <= product ^ target;
  end

  assign match = (even_target ^ product) == '0;

endmodule
