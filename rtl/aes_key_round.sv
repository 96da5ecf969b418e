module aes_key_round (
  input  logic [127:0] key,
  input  logic [7:0]   round_constant,
  output logic [127:0] next_key
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  assign word0 = key[127:96];
  assign word1 = key[95:64];
  assign word2 = key[63:32];
  assign word3 = key[31:0];

  // rotate and substitute the last word
  logic [31:0] rotated;
  logic [31:0] substituted;

  assign rotated = {word3[23:0], word3[31:24]};

  for (genvar n = 0; n < 4; n++) begin : g_sbox
    aes_sbox u_sbox (
      .value       (rotated[31 - 8 * n -: 8]),
      .substituted (substituted[31 - 8 * n -: 8])
    );
  end

  // next words
  logic [31:0] mask;

  assign mask = substituted ^ {round_constant, 24'b0};
  assign next_key[127:96] = mask ^ word0;
  assign next_key[95:64] = mask ^ (word0 ^ word1);
  assign next_key[63:32] = mask ^ (word0 ^ word1 ^ word2);
  assign next_key[31:0] = mask ^ (word0 ^ word1 ^ word2 ^ word3);

endmodule
