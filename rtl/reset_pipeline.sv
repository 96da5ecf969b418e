module reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Reset takes effect at the second edge after rst_n is sampled low but ends only at the third edge
  // after it is sampled high. The extra stage on the release keeps every valid and ready output low
  // through the third edge after the sample, which the interface requires.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    reset_n <= first_stage && second_stage;
  end

endmodule
