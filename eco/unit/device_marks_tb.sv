module device_marks_tb;

  localparam int Lanes = 2;

  logic             clk;
  logic             reset_n = 1'b0;
  logic             outcome_valid = 1'b0;
  logic [1:0]       outcome_kind = '0;
  logic [3:0]       outcome_device = '0;
  logic [1:0]       outcome_rank = '0;
  logic             report_valid;
  logic [3:0]       report_device;
  logic [1:0]       report_rank;
  logic             report_taken;
  logic             handover_trials = 1'b0;
  logic [1:0]       handover_rank = '0;
  logic             handover_candidate8 = 1'b0;
  logic [8:0]       handover_marks;
  logic             mac_accept;
  logic             load_context = 1'b0;
  logic             load_capture = 1'b0;
  logic             load_set = 1'b0;
  logic [8:0]       context_marks = '0;
  logic [7:0]       set_done [2];
  logic [7:0]       set_results [2];
  logic             set_candidate8 [2];
  logic [1:0]       set_early;
  logic [8:0]       set_considered [2];
  logic [7:0][2:0]  set_order [2];
  logic             assign_cycle = 1'b0;
  logic [Lanes-1:0] assign_set = '0;
  logic             round_advance = 1'b0;
  logic [Lanes-1:0] compare_set = '0;
  logic [Lanes-1:0] lane_keep;
  logic [1:0]       set_complete = '0;
  logic             decide_set = 1'b0;
  logic             issue_set = 1'b0;
  logic             issue_remaining = 1'b0;
  logic             issue_cancel;

  // the event unit takes a report whenever one is offered and the queue is not held
  logic queue_held = 1'b0;

  assign report_taken = report_valid && !queue_held;

  device_marks #(
    .LANES (Lanes)
  ) u_device_marks (.*);

  initial clk = 1'b0;

  always #5 clk = !clk;

  int errors;
  int reports [$];

  always @(posedge clk) begin
    if (report_taken) begin
      reports.push_back(10 * int'(report_rank) + int'(report_device));
    end
  end

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endfunction

  task automatic outcome(input logic [1:0] kind, input logic [1:0] rank, input logic [3:0] device);
    @(negedge clk);
    outcome_valid = 1'b1;
    outcome_kind = kind;
    outcome_rank = rank;
    outcome_device = device;
    @(negedge clk);
    outcome_valid = 1'b0;
  endtask

  task automatic corrections(input logic [1:0] rank, input logic [3:0] device, input int count);
    for (int i = 0; i < count; i++) begin
      outcome(2'd0, rank, device);
    end
  endtask

  task automatic settle();
    repeat (4) @(negedge clk);
  endtask

  logic [8:0] seen;

  task automatic marks_of(input logic [1:0] rank);
    handover_rank = rank;
    #1;
    seen = handover_marks;
  endtask

  initial begin
    set_done[0] = '0;
    set_done[1] = '0;
    set_results[0] = '0;
    set_results[1] = '0;
    set_candidate8[0] = 1'b0;
    set_candidate8[1] = 1'b0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);

    // a counter that reaches 16 reports once
    corrections(2, 3, 15);
    settle();
    check(reports.size() == 0, "report before the 16th correction");
    marks_of(2);
    check(seen == '0, "mark before the 16th correction");
    corrections(2, 3, 1);
    settle();
    check(reports.size() == 1 && reports[0] == 23, "no single report for rank 2 device 3");
    marks_of(2);
    check(seen == 9'(1 << 3), "rank 2 device 3 not marked");
    corrections(2, 3, 20);
    settle();
    check(reports.size() == 1, "report repeated after saturation");
    check(u_device_marks.count[23] == 5'd16, "counter past 16");

    // poisoned and abandoned outcomes do not count, parity repairs do
    for (int i = 0; i < 20; i++) begin
      outcome(2'd1, 0, 5);
      outcome(2'd2, 0, 5);
    end
    corrections(1, 9, 16);
    settle();
    marks_of(0);
    check(seen == '0, "poisoned or abandoned lines counted");
    check(reports.size() == 2 && reports[1] == 19, "parity repairs of rank 1 not reported");

    // reports held by a full queue go lowest rank and device first
    queue_held = 1'b1;
    corrections(3, 4, 16);
    corrections(0, 8, 16);
    corrections(3, 2, 16);
    settle();
    check(report_valid, "no report offered while the queue is held");
    queue_held = 1'b0;
    repeat (12) @(negedge clk);
    check(reports.size() == 5 && reports[2] == 8 && reports[3] == 32 && reports[4] == 34, "held reports out of order");

    // marks at the handover and the MAC acceptance
    handover_trials = 1'b1;
    handover_candidate8 = 1'b1;
    marks_of(0);
    check(seen == 9'h100 && mac_accept, "marked MAC alone not accepted");
    marks_of(3);
    check(seen == 9'h014 && !mac_accept, "marked MAC accepted with no MAC mark");
    handover_trials = 1'b0;
    marks_of(0);
    check(seen == 9'h100 && !mac_accept, "MAC accepted without a failing line");

    // candidate order and early decision of a set with marks 2 and 6
    @(negedge clk);
    load_context = 1'b1;
    load_set = 1'b1;
    context_marks = 9'h044;
    @(negedge clk);
    load_context = 1'b0;
    #1;
    check(set_order[1] == {3'd7, 3'd5, 3'd4, 3'd3, 3'd1, 3'd0, 3'd6, 3'd2}, "order for marks 2 and 6");
    set_done[1] = 8'h04;
    set_results[1] = 8'h04;
    #1;
    check(set_early[1] == 1'b0, "decided before every marked candidate is done");
    set_done[1] = 8'h45;
    #1;
    check(set_early[1] && set_considered[1] == 9'h044, "one marked match not decided");
    set_results[1] = 8'h44;
    #1;
    check(!set_early[1] && set_considered[1] == 9'h1ff, "two marked matches decided early");
    set_results[1] = 8'h01;
    #1;
    check(!set_early[1], "unmarked match decided early");

    // a result from the earlier load of a set is discarded
    @(negedge clk);
    assign_cycle = 1'b1;
    assign_set = 2'b11;
    @(negedge clk);
    assign_cycle = 1'b0;
    round_advance = 1'b1;
    @(negedge clk);
    @(negedge clk);
    round_advance = 1'b0;
    compare_set = 2'b11;
    #1;
    check(lane_keep == 2'b11, "result of the current load discarded");
    load_capture = 1'b1;
    @(negedge clk);
    load_capture = 1'b0;
    #1;
    check(lane_keep == 2'b00, "result of an earlier load kept");

    // an early decision of the set being issued skips its queued candidates
    set_complete = 2'b10;
    decide_set = 1'b1;
    issue_set = 1'b1;
    issue_remaining = 1'b1;
    #1;
    check(issue_cancel, "queued candidates of a decided set not cancelled");
    issue_remaining = 1'b0;
    #1;
    check(!issue_cancel, "issue moved for a set with nothing queued");
    issue_set = 1'b0;
    issue_remaining = 1'b1;
    #1;
    check(!issue_cancel, "issue moved for a decided set that is not being issued");
    set_complete = '0;

    // reset clears marks and counters
    reset_n = 1'b0;
    @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    marks_of(2);
    check(seen == '0 && !report_valid && u_device_marks.count[23] == '0, "reset left a mark");

    if (errors == 0) begin
      $display("PASS device_marks_tb");
    end else begin
      $display("FAIL device_marks_tb %0d errors", errors);
    end
    $finish;
  end

endmodule
