module time_compare (
  input  logic [31:0] first,
  input  logic [31:0] second,
  output logic        first_earlier,
  output logic        first_greater
);

  // The carries of first + ~second are formed in a five-level tree rather than by a subtraction, so
  // that synthesis does not map the compare onto a ripple chain of full adders. Bit 31 of the tree
  // input is a neutral element, since only the carry into bit 31 is wanted.
  logic [31:0] bit_generate;
  logic [31:0] bit_propagate;

  assign bit_generate = {1'b0, first[30:0] & ~second[30:0]};
  assign bit_propagate = {1'b1, first[30:0] | ~second[30:0]};

  for (genvar l = 1; l < 6; l++) begin : g_level
    localparam int Nodes = 32 >> l;

    logic [2*Nodes-1:0] below_generate;
    logic [2*Nodes-1:0] below_propagate;
    logic [Nodes-1:0]   node_generate;
    logic [Nodes-1:0]   node_propagate;

    if (l == 1) begin : g_bits
      assign below_generate = bit_generate;
      assign below_propagate = bit_propagate;
    end else begin : g_nodes
      assign below_generate = g_level[l - 1].node_generate;
      assign below_propagate = g_level[l - 1].node_propagate;
    end

    for (genvar j = 0; j < Nodes; j++) begin : g_node
      assign node_generate[j] = below_generate[2 * j + 1] | (below_propagate[2 * j + 1] & below_generate[2 * j]);
      assign node_propagate[j] = below_propagate[2 * j + 1] & below_propagate[2 * j];
    end
  end

  // sign and carry out
  logic group_generate;
  logic group_propagate;

  assign group_generate = g_level[5].node_generate[0];
  assign group_propagate = g_level[5].node_propagate[0];
  assign first_earlier = first[31] ^ ~second[31] ^ (group_generate | group_propagate);
  assign first_greater = (first[31] & ~second[31]) | ((first[31] | ~second[31]) & group_generate);

endmodule
