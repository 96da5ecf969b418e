`timescale 1ns/10ps

module scan_flush_tb;

  parameter int CYCLES = 1;
  parameter int CHAINS = 8;

  logic               clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  wire                s_rd_ready;
  wire                s_wb_valid;
  wire  [5:0]         s_wb_tag;
  wire  [159:0]       s_wb_data;
  wire                n_req_valid;
  wire  [63:0]        n_req_data;
  wire                n_rel_valid;
  wire  [5:0]         n_rel_tag;
  wire  [1:0]         n_rel_status;
  wire                n_crd_ready;
  wire                n_cfg_ready;
  wire                w_evt_valid;
  wire  [63:0]        w_evt_data;

  logic [CHAINS-1:0]  stimulus [CYCLES];
  string              stimulus_path;
  string              response_path;
  integer             response;

  // shift clock, 100 MHz
  initial clk = 1'b0;
  always #5 clk = !clk;

  // Functional inputs and reset are held low. In shift every flop loads SI, so they only
  // settle the logic between the flops.
  coloane_scrb u_scrb (
    .clk          (clk),
    .rst_n        (1'b0),
    .s_rd_valid   (1'b0),
    .s_rd_ready   (s_rd_ready),
    .s_rd_tag     (6'd0),
    .s_rd_data    (160'd0),
    .s_wb_valid   (s_wb_valid),
    .s_wb_ready   (1'b0),
    .s_wb_tag     (s_wb_tag),
    .s_wb_data    (s_wb_data),
    .n_req_valid  (n_req_valid),
    .n_req_ready  (1'b0),
    .n_req_data   (n_req_data),
    .n_rel_valid  (n_rel_valid),
    .n_rel_ready  (1'b0),
    .n_rel_tag    (n_rel_tag),
    .n_rel_status (n_rel_status),
    .n_crd_valid  (1'b0),
    .n_crd_ready  (n_crd_ready),
    .n_crd_count  (4'd0),
    .n_cfg_valid  (1'b0),
    .n_cfg_ready  (n_cfg_ready),
    .n_cfg_data   (32'd0),
    .w_evt_valid  (w_evt_valid),
    .w_evt_ready  (1'b0),
    .w_evt_data   (w_evt_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Each cycle the output is sampled, then the next stimulus bit is applied, both while the
  // clock is low. A chain of L flops returns bit k in sample k + L.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan flush needs +stimulus= and +response=");
    end
    $readmemb(stimulus_path, stimulus);
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_path);
    end

    scan_en = 1'b1;
    scan_in = '0;
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "stimulus line %0d is missing", cycle + 1);
      end
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clk);
    end

    $fclose(response);
    $display("scan flush done, %0d cycles", CYCLES);
    $finish;
  end

endmodule
