module assembly_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   beat_write,
  input  logic [143:0] beat_data,
  input  logic [15:0]  beat_syndrome,
  input  logic         key_write,
  input  logic [127:0] key_data,
  output logic [575:0] words,
  output logic [63:0]  syndrome,
  output logic [127:0] key
);

  // one gated group per beat, without parity, which only enters the syndrome
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic         beat_clk;
    logic [143:0] shares;
    logic [15:0]  syndrome_slice;

    clock_gate u_beat_clock_gate (
      .clk       (clk),
      .enable    (beat_write[b]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      shares <= beat_data;
      syndrome_slice <= beat_syndrome;
    end

    for (genvar d = 0; d < 9; d++) begin : g_device
      assign words[64 * d + 16 * b +: 16] = shares[16 * d +: 16];
    end

    assign syndrome[16 * b +: 16] = syndrome_slice;
  end

  // hash key pair taken at the key map output
  logic key_clk;

  clock_gate u_key_clock_gate (
    .clk       (clk),
    .enable    (key_write),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= key_data;
  end

endmodule
