module line_buffer_slice (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [5:0]  write_slot,
  input  logic [1:0]  write_beat,
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_slot,
  output logic [63:0] read_data
);

  // Beat b lands in bits [16b+15:16b] of the share. The mask is a shift, because Yosys writes a variable
  // part-select here as a select with a negative base, which Verilator reads as base zero.
  logic [63:0] write_mask;

  assign write_mask = 64'hffff << {write_beat, 4'd0};

  logic [63:0] macro_read_data;

  share_ram u_share (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_slot),
    .write_mask    (write_mask),
    .write_data    ({4{write_data}}),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (macro_read_data)
  );

  // The output register loads only after a read, so that it holds the line through a write-back.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
