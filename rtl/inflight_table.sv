module inflight_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         allocate,
  input  logic [2:0]   allocate_index,
  input  logic [5:0]   allocate_tag,
  input  logic [7:0]   allocate_key_id,
  input  logic [33:0]  allocate_address,
  input  logic         request_sent,
  input  logic [2:0]   request_index,
  input  logic         return_start,
  input  logic [2:0]   return_index,
  input  logic         pad_valid,
  input  logic [2:0]   pad_index,
  input  logic [63:0]  pad_value,
  input  logic         release_done,
  input  logic [2:0]   release_index,
  output logic [7:0]   entry_valid,
  output logic [7:0]   entry_awaiting,
  output logic [7:0]   entry_early,
  output logic [47:0]  entry_tag,
  output logic [63:0]  entry_key_id,
  output logic [271:0] entry_address,
  output logic [511:0] entry_pad,
  output logic [7:0]   entry_pad_valid
);

  localparam int EarlyCycles = 16;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic allocate_here;
    logic request_here;
    logic return_here;
    logic pad_here;
    logic release_here;

    assign allocate_here = allocate && allocate_index == 3'(i);
    assign request_here = request_sent && request_index == 3'(i);
    assign return_here = return_start && return_index == 3'(i);
    assign pad_here = pad_valid && pad_index == 3'(i);
    assign release_here = release_done && release_index == 3'(i);

    // line state
    logic       valid;
    logic       awaiting;
    logic       early;
    logic       sent;
    logic       pad_ready;
    logic [3:0] early_count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
        awaiting <= 1'b0;
        early <= 1'b0;
        sent <= 1'b0;
        pad_ready <= 1'b0;
      end else if (allocate_here) begin
        valid <= 1'b1;
        awaiting <= 1'b0;
        early <= 1'b1;
        sent <= 1'b0;
        pad_ready <= 1'b0;
      end else begin
        if (release_here) begin
          valid <= 1'b0;
        end

        if (request_here) begin
          awaiting <= 1'b1;
          sent <= 1'b1;
        end else if (return_here || release_here) begin
          awaiting <= 1'b0;
        end

        if (sent && early && early_count == 4'(EarlyCycles - 1)) begin
          early <= 1'b0;
        end

        if (pad_here) begin
          pad_ready <= 1'b1;
        end
      end
    end

    // request_sent comes a cycle after the port transfer, so the count starts at one.
    always_ff @(posedge clk) begin
      if (request_here) begin
        early_count <= 4'd1;
      end else if (sent && early) begin
        early_count <= early_count + 4'd1;
      end
    end

    // line fields
    logic        line_clk;
    logic [5:0]  tag;
    logic [7:0]  key_id;
    logic [33:0] address;

    clock_gate u_line_clock_gate (
      .clk       (clk),
      .enable    (allocate_here),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag <= allocate_tag;
      key_id <= allocate_key_id;
      address <= allocate_address;
    end

    // pad
    logic        pad_clk;
    logic [63:0] pad;

    clock_gate u_pad_clock_gate (
      .clk       (clk),
      .enable    (pad_here),
      .scan_en   (scan_en),
      .gated_clk (pad_clk)
    );

    always_ff @(posedge pad_clk) begin
      pad <= pad_value;
    end

    assign entry_valid[i] = valid;
    assign entry_awaiting[i] = awaiting;
    assign entry_early[i] = early;
    assign entry_pad_valid[i] = pad_ready;
    assign entry_tag[6 * i +: 6] = tag;
    assign entry_key_id[8 * i +: 8] = key_id;
    assign entry_address[34 * i +: 34] = address;
    assign entry_pad[64 * i +: 64] = pad;
  end

endmodule
