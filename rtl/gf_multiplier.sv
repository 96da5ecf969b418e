module gf_multiplier (
  input  logic        clk,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] product
);

  function automatic logic [62:0] carryless_product(input logic [31:0] x, input logic [31:0] y);
    logic [62:0] sum;
    sum = '0;
    for (int i = 0; i < 32; i++) begin
      sum[i +: 32] = sum[i +: 32] ^ (x & {32{y[i]}});
    end
    return sum;
  endfunction

  logic [62:0] low_product;
  logic [62:0] high_product;
  logic [62:0] middle_product;

  // stage 1: three 32x32 carry-less products
  always_ff @(posedge clk) begin
    low_product <= carryless_product(operand_a[31:0], operand_b[31:0]);
    high_product <= carryless_product(operand_a[63:32], operand_b[63:32]);
    middle_product <= carryless_product(operand_a[63:32] ^ operand_a[31:0], operand_b[63:32] ^ operand_b[31:0]);
  end

  // stage 2: karatsuba combine
  logic [62:0]  cross_product;
  logic [126:0] full_product;

  assign cross_product = middle_product ^ low_product ^ high_product;
  assign full_product = {high_product, 1'b0, low_product} ^ {32'b0, cross_product, 32'b0};

  // reduce modulo x^64 + x^4 + x^3 + x + 1
  logic [62:0] high_part;
  logic [66:0] first_fold;
  logic [2:0]  overflow;
  logic [6:0]  second_fold;
  logic [63:0] reduced;

  assign high_part = full_product[126:64];
  assign first_fold = {4'b0, high_part} ^ {3'b0, high_part, 1'b0} ^ {1'b0, high_part, 3'b0} ^ {high_part, 4'b0};
  assign overflow = first_fold[66:64];
  assign second_fold = {4'b0, overflow} ^ {3'b0, overflow, 1'b0} ^ {1'b0, overflow, 3'b0} ^ {overflow, 4'b0};
  assign reduced = full_product[63:0] ^ first_fold[63:0] ^ {57'b0, second_fold};

  always_ff @(posedge clk) begin
    product <= reduced;
  end

endmodule
