module aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] result
);

  function automatic logic [7:0] times_two(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ (8'h1b & {8{x[7]}});
  endfunction

  // byte n of a 128-bit value sits at [127 - 8n -: 8], row n % 4, column n / 4
  logic [127:0] substituted;

  for (genvar n = 0; n < 16; n++) begin : g_sbox
    aes_sbox u_sbox (
      .value       (state[127 - 8 * n -: 8]),
      .substituted (substituted[127 - 8 * n -: 8])
    );
  end

  // shift rows: row r rotates left by r columns
  logic [127:0] shifted;

  for (genvar n = 0; n < 16; n++) begin : g_shift
    localparam int Row = n % 4;
    localparam int Source = Row + 4 * ((n / 4 + Row) % 4);
    assign shifted[127 - 8 * n -: 8] = substituted[127 - 8 * Source -: 8];
  end

  // mix columns
  logic [127:0] mixed;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    assign a0 = shifted[127 - 32 * c -: 8];
    assign a1 = shifted[119 - 32 * c -: 8];
    assign a2 = shifted[111 - 32 * c -: 8];
    assign a3 = shifted[103 - 32 * c -: 8];
    assign mixed[127 - 32 * c -: 8] = times_two(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[119 - 32 * c -: 8] = times_two(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign mixed[111 - 32 * c -: 8] = times_two(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign mixed[103 - 32 * c -: 8] = times_two(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // the last round skips mix columns
  assign result = (final_round ? shifted : mixed) ^ round_key;

endmodule
