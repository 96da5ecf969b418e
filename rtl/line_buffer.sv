module line_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         buffer_write_valid,
  input  logic [5:0]   buffer_write_slot,
  input  logic [1:0]   buffer_write_beat,
  input  logic [159:0] buffer_write_data,
  input  logic         buffer_read_enable,
  input  logic [5:0]   buffer_read_slot,
  output logic [639:0] buffer_read_data
);

  // read data appears two cycles after buffer_read_enable, one for the macro and one for the slice register
  for (genvar d = 0; d < 10; d++) begin : g_slice
    line_buffer_slice u_slice (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .write_valid (buffer_write_valid),
      .write_slot  (buffer_write_slot),
      .write_beat  (buffer_write_beat),
      .write_data  (buffer_write_data[16 * d +: 16]),
      .read_enable (buffer_read_enable),
      .read_slot   (buffer_read_slot),
      .read_data   (buffer_read_data[64 * d +: 64])
    );
  end

endmodule
