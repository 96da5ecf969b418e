module aes_round_tb;

  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] next_round_key;
  logic [127:0] result;
  logic [7:0]   round_constant;
  logic         final_round;

  aes_key_round u_key_round (
    .key            (round_key),
    .round_constant (round_constant),
    .next_key       (next_round_key)
  );

  aes_round u_round (
    .state       (state),
    .round_key   (next_round_key),
    .final_round (final_round),
    .result      (result)
  );

  int errors = 0;

  task automatic encrypt_and_check(input logic [127:0] key, input logic [127:0] plaintext, input logic [127:0] ciphertext,
                                   input logic [127:0] last_round_key, input string name);
    state = plaintext ^ key;
    round_key = key;
    round_constant = 8'h01;
    for (int r = 1; r <= 10; r++) begin
      final_round = (r == 10);
      #1;
      state = result;
      round_key = next_round_key;
      round_constant = {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
    end
    if (state !== ciphertext) begin
      errors++;
      $display("ERROR %s ciphertext %h, expected %h", name, state, ciphertext);
    end
    if (round_key !== last_round_key) begin
      errors++;
      $display("ERROR %s round key 10 %h, expected %h", name, round_key, last_round_key);
    end
  endtask

  // FIPS-197 appendices C.1 and B
  initial begin
    encrypt_and_check(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
                      128'h69c4e0d86a7b0430d8cdb78070b4c55a, 128'h13111d7fe3944a17f307a78b4d2b30c5, "C.1");
    encrypt_and_check(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
                      128'h3925841d02dc09fbdc118597196a0b32, 128'hd014f9a8c9ee2589e13f0cc8b6630ca6, "B");
    if (errors == 0) begin
      $display("PASS aes_round_tb: FIPS-197 C.1 and B");
    end else begin
      $fatal(1, "FAIL aes_round_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
