`timescale 1ps / 1ps

module four_state_tb;

  localparam int ClockLow = 472;
  localparam int ClockHigh = 471;
  localparam int ResetCycles = 16;
  // reset_n rises at the third edge that samples rst_n high
  localparam int ResetPipelineDepth = 3;
  localparam int CheckStart = ResetPipelineDepth + 2;
  localparam int IdleCycles = 400;
  localparam int SettleCycles = 200;
  localparam int HandshakeTimeout = 300;
  localparam int ReportLimit = 20;

  logic         clk;
  logic         rst_n;
  logic         s_rd_valid;
  logic         s_rd_ready;
  logic [5:0]   s_rd_tag;
  logic [159:0] s_rd_data;
  logic         s_wb_valid;
  logic         s_wb_ready;
  logic [5:0]   s_wb_tag;
  logic [159:0] s_wb_data;
  logic         n_req_valid;
  logic         n_req_ready;
  logic [63:0]  n_req_data;
  logic         n_rel_valid;
  logic         n_rel_ready;
  logic [5:0]   n_rel_tag;
  logic [1:0]   n_rel_status;
  logic         n_crd_valid;
  logic         n_crd_ready;
  logic [3:0]   n_crd_count;
  logic         n_cfg_valid;
  logic         n_cfg_ready;
  logic [31:0]  n_cfg_data;
  logic         w_evt_valid;
  logic         w_evt_ready;
  logic [63:0]  w_evt_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  int released_edges;
  int checked_cycles;
  int unknown_count;
  int stimulus_errors;
  int request_count;
  int release_count;
  int event_count;
  int writeback_count;

  coloane_scrb u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_rd_valid   (s_rd_valid),
    .s_rd_ready   (s_rd_ready),
    .s_rd_tag     (s_rd_tag),
    .s_rd_data    (s_rd_data),
    .s_wb_valid   (s_wb_valid),
    .s_wb_ready   (s_wb_ready),
    .s_wb_tag     (s_wb_tag),
    .s_wb_data    (s_wb_data),
    .n_req_valid  (n_req_valid),
    .n_req_ready  (n_req_ready),
    .n_req_data   (n_req_data),
    .n_rel_valid  (n_rel_valid),
    .n_rel_ready  (n_rel_ready),
    .n_rel_tag    (n_rel_tag),
    .n_rel_status (n_rel_status),
    .n_crd_valid  (n_crd_valid),
    .n_crd_ready  (n_crd_ready),
    .n_crd_count  (n_crd_count),
    .n_cfg_valid  (n_cfg_valid),
    .n_cfg_ready  (n_cfg_ready),
    .n_cfg_data   (n_cfg_data),
    .w_evt_valid  (w_evt_valid),
    .w_evt_ready  (w_evt_ready),
    .w_evt_data   (w_evt_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;

  always begin
    #ClockLow clk = 1'b1;
    #ClockHigh clk = 1'b0;
  end

  // edge 1 is the first rising edge that samples rst_n high
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      released_edges <= released_edges + 1;
    end else begin
      released_edges <= 0;
    end
  end

  function automatic bit count_unknown();
    unknown_count++;
    if (unknown_count == ReportLimit + 1) begin
      $display("four-state: further unknown values are counted but not printed");
    end
    return unknown_count <= ReportLimit;
  endfunction

  bit netlist_run;
  initial netlist_run = $test$plusargs("netlist");

  task automatic check_control(input string name, input logic value);
    if ($isunknown(value) && count_unknown()) begin
      $display("four-state: edge %0d after reset release, %s is %b", released_edges, name, value);
    end
  endtask

  task automatic check_data(input string name, input logic valid, input logic [159:0] value);
    if (valid === 1'b1 && $isunknown(value) && count_unknown()) begin
      $display("four-state: edge %0d after reset release, %s is %0h while its valid is high", released_edges, name, value);
    end
  endtask

  // Outputs settle from the rising edge, so they are sampled at the falling edge.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && released_edges >= CheckStart) begin
      checked_cycles++;
      check_control("s_rd_ready", s_rd_ready);
      check_control("s_wb_valid", s_wb_valid);
      check_control("n_req_valid", n_req_valid);
      check_control("n_rel_valid", n_rel_valid);
      check_control("n_crd_ready", n_crd_ready);
      check_control("n_cfg_ready", n_cfg_ready);
      check_control("w_evt_valid", w_evt_valid);
      check_data("s_wb_tag", s_wb_valid, 160'(s_wb_tag));
      check_data("s_wb_data", s_wb_valid, s_wb_data);
      check_data("n_req_data", n_req_valid, 160'(n_req_data));
      check_data("n_rel_tag", n_rel_valid, 160'(n_rel_tag));
      check_data("n_rel_status", n_rel_valid, 160'(n_rel_status));
      check_data("w_evt_data", w_evt_valid, 160'(w_evt_data));

      // scan_out has no valid to qualify it. In a netlist it is the last register of a chain,
      // which no reset sets, so a netlist run (+netlist) leaves it out.
      if (!netlist_run) begin
        check_data("scan_out", 1'b1, 160'(scan_out));
      end
    end
  end

  always @(posedge clk) begin
    if (n_req_valid === 1'b1 && n_req_ready === 1'b1) begin
      request_count++;
    end
    if (n_rel_valid === 1'b1 && n_rel_ready === 1'b1) begin
      release_count++;
    end
    if (w_evt_valid === 1'b1 && w_evt_ready === 1'b1) begin
      event_count++;
    end
    if (s_wb_valid === 1'b1 && s_wb_ready === 1'b1) begin
      writeback_count++;
    end
  end

  task automatic send_config(input logic [31:0] word);
    int waited;
    if (stimulus_errors == 0) begin
      n_cfg_valid <= 1'b1;
      n_cfg_data <= word;
      waited = 0;
      @(posedge clk);
      while (n_cfg_ready !== 1'b1 && waited < HandshakeTimeout) begin
        waited++;
        @(posedge clk);
      end
      if (n_cfg_ready !== 1'b1) begin
        $display("four-state: configuration word %h not taken within %0d cycles", word, HandshakeTimeout);
        stimulus_errors++;
      end
      n_cfg_valid <= 1'b0;
      n_cfg_data <= '0;
    end
  endtask

  task automatic grant_credits(input logic [3:0] count);
    int waited;
    if (stimulus_errors == 0) begin
      n_crd_valid <= 1'b1;
      n_crd_count <= count;
      waited = 0;
      @(posedge clk);
      while (n_crd_ready !== 1'b1 && waited < HandshakeTimeout) begin
        waited++;
        @(posedge clk);
      end
      if (n_crd_ready !== 1'b1) begin
        $display("four-state: credit grant not taken within %0d cycles", HandshakeTimeout);
        stimulus_errors++;
      end
      n_crd_valid <= 1'b0;
      n_crd_count <= '0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    s_rd_valid = 1'b0;
    s_rd_tag = '0;
    s_rd_data = '0;
    s_wb_ready = 1'b1;
    n_req_ready = 1'b1;
    n_rel_ready = 1'b1;
    n_crd_valid = 1'b0;
    n_crd_count = '0;
    n_cfg_valid = 1'b0;
    n_cfg_data = '0;
    w_evt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    released_edges = 0;
    checked_cycles = 0;
    unknown_count = 0;
    stimulus_errors = 0;
    request_count = 0;
    release_count = 0;
    event_count = 0;
    writeback_count = 0;

    // reset and idle
    repeat (ResetCycles) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CheckStart + IdleCycles) @(posedge clk);

    // key 0x05, region 0 of 64 lines, read-backs, credits and patrol enable
    for (int word = 0; word < 8; word++) begin
      send_config({4'h6, 1'b0, 3'(word), 24'h3c5a00 + 24'(word)});
    end
    send_config(32'h7000_0005);
    send_config(32'h1000_0100);
    send_config(32'h2000_0000);
    send_config(32'h3000_1000);
    send_config(32'h4000_0140);
    send_config(32'hB000_0000);
    send_config(32'hC000_0005);
    send_config(32'hA000_0000);
    grant_credits(4'd2);
    send_config(32'h9000_0001);
    repeat (SettleCycles) @(posedge clk);
    @(negedge clk);

    $display("four-state: %0d cycles checked, %0d requests, %0d releases, %0d write-back beats, %0d events",
             checked_cycles, request_count, release_count, writeback_count, event_count);
    if (checked_cycles < IdleCycles) begin
      $display("four-state: only %0d cycles were checked", checked_cycles);
      stimulus_errors++;
    end
    if (unknown_count == 0 && stimulus_errors == 0) begin
      $display("PASS four-state: no unknown control output and no unknown data under a high valid");
      $finish;
    end else begin
      $fatal(1, "FAIL four-state: %0d unknown values, %0d stimulus errors", unknown_count, stimulus_errors);
    end
  end

endmodule
