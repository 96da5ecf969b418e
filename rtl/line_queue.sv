module line_queue #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [WIDTH-1:0]          head_data,
  output logic [$clog2(DEPTH):0]    count
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic                    taken;

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];
  assign taken = pop && head_valid;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{PointerWidth{1'b0}}, push} - {{PointerWidth{1'b0}}, taken};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
