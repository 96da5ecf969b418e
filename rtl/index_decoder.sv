module index_decoder (
  input  logic         enable,
  input  logic [7:0]   index,
  output logic [255:0] select
);

  logic [15:0] high;
  logic [15:0] low;

  for (genvar j = 0; j < 16; j++) begin : g_nibble
    assign high[j] = enable && index[7:4] == 4'(j);
    assign low[j] = index[3:0] == 4'(j);
  end

  for (genvar i = 0; i < 256; i++) begin : g_select
    assign select[i] = high[i / 16] && low[i % 16];
  end

endmodule
