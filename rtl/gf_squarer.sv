module gf_squarer (
  input  logic [63:0] value,
  output logic [63:0] square
);

  // spread coefficients to even powers
  logic [126:0] spread;

  always_comb begin
    spread = '0;
    for (int i = 0; i < 64; i++) begin
      spread[2 * i] = value[i];
    end
  end

  // reduce modulo x^64 + x^4 + x^3 + x + 1
  logic [62:0] high_part;
  logic [66:0] first_fold;
  logic [2:0]  overflow;
  logic [6:0]  second_fold;

  assign high_part = spread[126:64];
  assign first_fold = {4'b0, high_part} ^ {3'b0, high_part, 1'b0} ^ {1'b0, high_part, 3'b0} ^ {high_part, 4'b0};
  assign overflow = first_fold[66:64];
  assign second_fold = {4'b0, overflow} ^ {3'b0, overflow, 1'b0} ^ {1'b0, overflow, 3'b0} ^ {overflow, 4'b0};
  assign square = spread[63:0] ^ first_fold[63:0] ^ {57'b0, second_fold};

endmodule
