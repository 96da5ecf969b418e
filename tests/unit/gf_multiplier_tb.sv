module gf_multiplier_tb;

  logic        clk;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] product;
  logic [63:0] square;

  initial clk = 1'b0;
  always #5 clk = !clk;

  gf_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  gf_squarer u_squarer (
    .value  (operand_a),
    .square (square)
  );

  // bit-serial reference, most significant coefficient of b first
  function automatic logic [63:0] reference_product(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] sum;
    sum = '0;
    for (int i = 63; i >= 0; i--) begin
      sum = {sum[62:0], 1'b0} ^ (sum[63] ? 64'h1b : 64'h0);
      if (b[i]) begin
        sum = sum ^ a;
      end
    end
    return sum;
  endfunction

  localparam int Specials = 7;
  localparam int RandomPairs = 4000;
  localparam int Pairs = Specials * Specials + RandomPairs;

  logic [63:0] special [Specials] = '{64'h0, 64'h1, 64'h2, 64'h8000_0000_0000_0000, 64'hffff_ffff_ffff_ffff, 64'h1b, 64'h8000_0000_0000_001b};
  logic [63:0] stimulus_a [Pairs];
  logic [63:0] stimulus_b [Pairs];
  logic [63:0] square_seen [Pairs];
  int          errors = 0;

  initial begin
    for (int i = 0; i < Specials; i++) begin
      for (int j = 0; j < Specials; j++) begin
        stimulus_a[i * Specials + j] = special[i];
        stimulus_b[i * Specials + j] = special[j];
      end
    end
    for (int k = Specials * Specials; k < Pairs; k++) begin
      stimulus_a[k] = {$urandom, $urandom};
      stimulus_b[k] = (k % 8 == 0) ? stimulus_a[k] : {$urandom, $urandom};
    end

    // one pair per cycle, product two cycles later
    for (int t = 0; t < Pairs + 2; t++) begin
      @(negedge clk);
      if (t >= 2) begin
        if (product !== reference_product(stimulus_a[t - 2], stimulus_b[t - 2])) begin
          errors++;
          $display("ERROR product %h * %h = %h, expected %h", stimulus_a[t - 2], stimulus_b[t - 2], product,
                   reference_product(stimulus_a[t - 2], stimulus_b[t - 2]));
        end
        if (stimulus_a[t - 2] == stimulus_b[t - 2] && square_seen[t - 2] !== product) begin
          errors++;
          $display("ERROR square of %h = %h, multiplier gives %h", stimulus_a[t - 2], square_seen[t - 2], product);
        end
      end
      if (t < Pairs) begin
        operand_a = stimulus_a[t];
        operand_b = stimulus_b[t];
        #1;
        square_seen[t] = square;
        if (square !== reference_product(operand_a, operand_a)) begin
          errors++;
          $display("ERROR square of %h = %h, expected %h", operand_a, square, reference_product(operand_a, operand_a));
        end
      end
    end

    if (errors == 0) begin
      $display("PASS gf_multiplier_tb: %0d products, %0d squares", Pairs, Pairs);
    end else begin
      $fatal(1, "FAIL gf_multiplier_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
