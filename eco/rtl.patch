diff --git a/design.json b/design.json
index 8b5a604..6a7e771 100644
--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/line_buffer_slice.sv",
     "rtl/line_buffer.sv",
     "rtl/trial_lane.sv",
+    "rtl/device_marks.sv",
     "rtl/trial_unit.sv",
     "rtl/inflight_table.sv",
     "rtl/region_scanner.sv",
diff --git a/rtl/coloane_scrb.sv b/rtl/coloane_scrb.sv
index 80fc539..5fa441b 100644
--- a/rtl/coloane_scrb.sv
+++ b/rtl/coloane_scrb.sv
@@ -111,6 +111,10 @@ module coloane_scrb #(
   logic [3:0]   outcome_device;
   logic [7:0]   outcome_key_id;
   logic [33:0]  outcome_address;
+  logic         device_report_valid;
+  logic [3:0]   device_report_device;
+  logic [1:0]   device_report_rank;
+  logic         device_report_taken;
 
   // domain and event unit
   logic         patrol_enable;
@@ -311,7 +315,11 @@ module coloane_scrb #(
     .outcome_kind         (outcome_kind),
     .outcome_device       (outcome_device),
     .outcome_key_id       (outcome_key_id),
-    .outcome_address      (outcome_address)
+    .outcome_address      (outcome_address),
+    .device_report_valid  (device_report_valid),
+    .device_report_device (device_report_device),
+    .device_report_rank   (device_report_rank),
+    .device_report_taken  (device_report_taken)
   );
 
   domain_event_unit u_domain_event (
@@ -362,7 +370,11 @@ module coloane_scrb #(
     .stray_valid              (stray_valid),
     .stray_tag                (stray_tag),
     .early_valid              (early_valid),
-    .early_tag                (early_tag)
+    .early_tag                (early_tag),
+    .device_report_valid      (device_report_valid),
+    .device_report_device     (device_report_device),
+    .device_report_rank       (device_report_rank),
+    .device_report_taken      (device_report_taken)
   );
 
 endmodule
diff --git a/rtl/device_marks.sv b/rtl/device_marks.sv
new file mode 100644
index 0000000..fb51f7f
--- /dev/null
+++ b/rtl/device_marks.sv
@@ -0,0 +1,205 @@
+module device_marks #(
+  parameter int LANES = 2
+) (
+  input  logic                   clk,
+  input  logic                   reset_n,
+
+  input  logic                   outcome_valid,
+  input  logic [1:0]             outcome_kind,
+  input  logic [3:0]             outcome_device,
+  input  logic [1:0]             outcome_rank,
+
+  output logic                   report_valid,
+  output logic [3:0]             report_device,
+  output logic [1:0]             report_rank,
+  input  logic                   report_taken,
+
+  input  logic                   handover_trials,
+  input  logic [1:0]             handover_rank,
+  input  logic                   handover_candidate8,
+  output logic [8:0]             handover_marks,
+  output logic                   mac_accept,
+
+  input  logic                   load_context,
+  input  logic                   load_capture,
+  input  logic                   load_set,
+  input  logic [8:0]             context_marks,
+  input  logic [7:0]             set_done [2],
+  input  logic [7:0]             set_results [2],
+  input  logic                   set_candidate8 [2],
+  output logic [1:0]             set_early,
+  output logic [8:0]             set_considered [2],
+  output logic [7:0][2:0]        set_order [2],
+
+  input  logic                   assign_cycle,
+  input  logic [LANES-1:0]       assign_set,
+  input  logic                   round_advance,
+  input  logic [LANES-1:0]       compare_set,
+  output logic [LANES-1:0]       lane_keep,
+
+  input  logic [1:0]             set_complete,
+  input  logic                   decide_set,
+  input  logic                   issue_set,
+  input  logic                   issue_remaining,
+  output logic                   issue_cancel
+);
+
+  localparam int Ranks = 4;
+  localparam int Devices = 10;
+  localparam int Positions = Ranks * Devices;
+  localparam int MacDevice = 8;
+  localparam logic [1:0] KindCorrected = 2'd0;
+  localparam logic [4:0] FailingCount = 5'd16;
+
+  // correction counters, one per rank and device position
+  logic [Positions-1:0][4:0] count;
+  logic [Positions-1:0]      marked;
+  logic [Positions-1:0]      pending;
+  logic                      corrected;
+
+  assign corrected = outcome_valid && outcome_kind == KindCorrected;
+
+  // The counter stops at 16, and its top bit is the mark.
+  for (genvar p = 0; p < Positions; p++) begin : g_position
+    logic advance;
+    logic report_clear;
+
+    assign advance = corrected && outcome_rank == 2'(p / Devices) && outcome_device == 4'(p % Devices) && !marked[p];
+    assign report_clear = report_taken && report_rank == 2'(p / Devices) && report_device == 4'(p % Devices);
+    assign marked[p] = count[p][4];
+
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        count[p] <= '0;
+        pending[p] <= 1'b0;
+      end else begin
+        if (advance) begin
+          count[p] <= count[p] + 5'd1;
+        end
+        if (advance && count[p] == FailingCount - 5'd1) begin
+          pending[p] <= 1'b1;
+        end else if (report_clear) begin
+          pending[p] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // failing-device report, lowest rank and device first
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      report_valid <= 1'b0;
+    end else begin
+      report_valid <= pending != '0 && !report_taken;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int p = Positions - 1; p >= 0; p--) begin
+      if (pending[p]) begin
+        report_rank <= 2'(p / Devices);
+        report_device <= 4'(p % Devices);
+      end
+    end
+  end
+
+  // marks of the handed-over line's rank
+  always_comb begin
+    handover_marks = '0;
+    for (int r = 0; r < Ranks; r++) begin
+      if (handover_rank == 2'(r)) begin
+        handover_marks = marked[Devices * r +: 9];
+      end
+    end
+  end
+
+  // A marked MAC with no marked data position is decided at the handover, as a parity repair is.
+  assign mac_accept = handover_trials && handover_candidate8 && handover_marks[MacDevice] && handover_marks[7:0] == '0;
+
+  // marks of the line in each set
+  logic [8:0] set_marks [2];
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (load_context && load_set == 1'(s)) begin
+        set_marks[s] <= context_marks;
+      end
+    end
+  end
+
+  // Marked data candidates go first, lowest first, and the others follow in natural order.
+  for (genvar s = 0; s < 2; s++) begin : g_set
+    logic [7:0]      data_marks;
+    logic [7:0][2:0] place;
+    logic [3:0]      marked_below;
+    logic [3:0]      marked_total;
+    logic [8:0]      marked_matches;
+
+    assign data_marks = set_marks[s][7:0];
+
+    always_comb begin
+      marked_total = '0;
+      for (int j = 0; j < 8; j++) begin
+        marked_total = marked_total + 4'(data_marks[j]);
+      end
+      marked_below = '0;
+      for (int j = 0; j < 8; j++) begin
+        place[j] = data_marks[j] ? 3'(marked_below) : 3'(marked_total + 4'(j) - marked_below);
+        marked_below = marked_below + 4'(data_marks[j]);
+      end
+    end
+
+    always_comb begin
+      set_order[s] = '0;
+      for (int k = 0; k < 8; k++) begin
+        for (int j = 0; j < 8; j++) begin
+          if (place[j] == 3'(k)) begin
+            set_order[s][k] = set_order[s][k] | 3'(j);
+          end
+        end
+      end
+    end
+
+    // Once every marked data candidate has its result, exactly one marked match decides the line.
+    assign marked_matches = {set_candidate8[s], set_results[s] & set_done[s]} & set_marks[s];
+    assign set_early[s] = (set_done[s] & data_marks) == data_marks && marked_matches != '0
+                          && (marked_matches & (marked_matches - 9'd1)) == '0;
+    assign set_considered[s] = set_early[s] ? set_marks[s] : 9'h1ff;
+  end
+
+  // A cancelled set's queued candidates are skipped by moving the issue to the next set.
+  assign issue_cancel = set_complete != '0 && decide_set == issue_set && issue_remaining;
+
+  // Each set counts its loads, and a result from an earlier load of its set is discarded.
+  logic [1:0]       set_epoch;
+  logic [LANES-1:0] pending_epoch;
+  logic [LANES-1:0] current_epoch;
+  logic [LANES-1:0] compare_epoch;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      set_epoch <= '0;
+    end else begin
+      if (load_capture) begin
+        set_epoch[load_set] <= !set_epoch[load_set];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < LANES; l++) begin
+      if (assign_cycle) begin
+        pending_epoch[l] <= set_epoch[assign_set[l]];
+      end
+    end
+    if (round_advance) begin
+      current_epoch <= pending_epoch;
+      compare_epoch <= current_epoch;
+    end
+  end
+
+  for (genvar l = 0; l < LANES; l++) begin : g_lane
+    assign lane_keep[l] = compare_epoch[l] == set_epoch[compare_set[l]];
+  end
+
+endmodule
diff --git a/rtl/domain_event_unit.sv b/rtl/domain_event_unit.sv
index 65c59a4..f8ad3c2 100644
--- a/rtl/domain_event_unit.sv
+++ b/rtl/domain_event_unit.sv
@@ -46,7 +46,11 @@ module domain_event_unit (
   input  logic         stray_valid,
   input  logic [5:0]   stray_tag,
   input  logic         early_valid,
-  input  logic [5:0]   early_tag
+  input  logic [5:0]   early_tag,
+  input  logic         device_report_valid,
+  input  logic [3:0]   device_report_device,
+  input  logic [1:0]   device_report_rank,
+  output logic         device_report_taken
 );
 
   localparam logic [3:0] OpStageBase = 4'h1;
@@ -74,6 +78,7 @@ module domain_event_unit (
   localparam logic [3:0] EventRecord = 4'h9;
   localparam logic [3:0] EventRegion = 4'hA;
   localparam logic [3:0] EventKeyStatus = 4'hB;
+  localparam logic [3:0] EventFailingDevice = 4'hC;
   localparam logic [3:0] EventConfigError = 4'hD;
 
   localparam logic [1:0] KindCorrection = 2'd0;
@@ -573,7 +578,7 @@ module domain_event_unit (
     end
   end
 
-  // Poison reports go first, then read responses, the lost count and the sources in order. Nothing
+  // Poison reports go first, then failing-device reports, read responses, the lost count and the sources in order. Nothing
   // is pushed in the cycle after a report, while the search registers still hold it, so that no
   // other event slips between two pending reports.
   logic        push;
@@ -581,6 +586,7 @@ module domain_event_unit (
 
   always_comb begin
     report_taken = 1'b0;
+    device_report_taken = 1'b0;
     response_taken = 1'b0;
     lost_taken = 1'b0;
     granted = '0;
@@ -588,6 +594,9 @@ module domain_event_unit (
     if (!queue_full && !report_cooldown) begin
       if (report_group_found) begin
         report_taken = 1'b1;
+      end else if (device_report_valid) begin
+        device_report_taken = 1'b1;
+        push_data = {EventFailingDevice, 1'b0, device_report_device, 21'd0, device_report_rank, 32'd0};
       end else if (response_valid) begin
         response_taken = 1'b1;
         push_data = response;
@@ -605,7 +614,7 @@ module domain_event_unit (
     end
   end
 
-  assign push = report_taken || response_taken || lost_taken || |granted;
+  assign push = report_taken || device_report_taken || response_taken || lost_taken || |granted;
 
   event_queue u_event_queue (
     .clk         (clk),
diff --git a/rtl/trial_unit.sv b/rtl/trial_unit.sv
index 6866003..821e7e9 100644
--- a/rtl/trial_unit.sv
+++ b/rtl/trial_unit.sv
@@ -37,7 +37,12 @@ module trial_unit #(
   output logic [1:0]   outcome_kind,
   output logic [3:0]   outcome_device,
   output logic [7:0]   outcome_key_id,
-  output logic [33:0]  outcome_address
+  output logic [33:0]  outcome_address,
+
+  output logic         device_report_valid,
+  output logic [3:0]   device_report_device,
+  output logic [1:0]   device_report_rank,
+  input  logic         device_report_taken
 );
 
   localparam int Lanes = TRIAL_LANES;
@@ -50,6 +55,7 @@ module trial_unit #(
   localparam logic [1:0] StatusPoisoned = 2'd2;
   localparam logic [1:0] StatusAbandoned = 2'd3;
 
+  localparam logic [3:0] MacDevice = 4'd8;
   localparam logic [3:0] ParityDevice = 4'd9;
 
   // s_wb_valid rises at the third edge after the cycle in which a write-back is taken. With these two
@@ -95,13 +101,15 @@ module trial_unit #(
   logic        context_write;
   logic        context_read;
   logic [2:0]  load_pick;
+  logic [8:0]  handover_marks;
+  logic        mac_accept;
 
-  // the first candidate is kept per line and tied to 0, the natural order
+  // the first candidate is kept per line and tied to 0, and the rank's marks order the candidates from it
   assign first_candidate = 3'd0;
 
   assign context_write = handover && failing_kind == KindTrials;
   assign context_low_write = failing_hash_key[45:0];
-  assign context_high_write = {16'd0, first_candidate, failing_candidate8, failing_rank, failing_slot, failing_hash_key[63:46]};
+  assign context_high_write = {7'd0, handover_marks, first_candidate, failing_candidate8, failing_rank, failing_slot, failing_hash_key[63:46]};
 
   trial_state_ram u_trial_state_low (
     .clk           (clk),
@@ -327,6 +335,8 @@ module trial_unit #(
   logic             assign_round;
 
   logic [3:0] issued_first;
+  logic [7:0][2:0] set_order [2];
+  logic            issue_cancel;
 
   assign issued_first = set_issued[issue_set];
   assign remaining_first = set_loaded[issue_set] ? 4'd8 - issued_first : 4'd0;
@@ -338,11 +348,11 @@ module trial_unit #(
       if (4'(l) < remaining_first) begin
         assign_active[l] = 1'b1;
         assign_set[l] = issue_set;
-        assign_candidate[l] = set_first[issue_set] + 3'(issued_first) + 3'(l);
+        assign_candidate[l] = set_first[issue_set] + set_order[issue_set][3'(issued_first) + 3'(l)];
       end else if (other_loaded) begin
         assign_active[l] = 1'b1;
         assign_set[l] = !issue_set;
-        assign_candidate[l] = set_first[!issue_set] + 3'(4'(l) - remaining_first);
+        assign_candidate[l] = set_first[!issue_set] + set_order[!issue_set][3'(4'(l) - remaining_first)];
       end else begin
         assign_active[l] = 1'b0;
         assign_set[l] = issue_set;
@@ -382,7 +392,7 @@ module trial_unit #(
         pending_active <= assign_round ? assign_active : '0;
       end
 
-      if (assign_round && taken_first == remaining_first) begin
+      if ((assign_round && taken_first == remaining_first) || issue_cancel) begin
         issue_set <= !issue_set;
       end
 
@@ -487,9 +497,12 @@ module trial_unit #(
   logic [7:0] set_results [2];
   logic [1:0] set_complete;
   logic       decide_set;
+  logic [1:0] set_early;
+  logic [8:0] set_considered [2];
+  logic [Lanes-1:0] lane_keep;
 
-  assign set_complete[0] = set_loaded[0] && set_done[0] == 8'hff;
-  assign set_complete[1] = set_loaded[1] && set_done[1] == 8'hff;
+  assign set_complete[0] = set_loaded[0] && (set_done[0] == 8'hff || set_early[0]);
+  assign set_complete[1] = set_loaded[1] && (set_done[1] == 8'hff || set_early[1]);
   assign decide_set = !set_complete[0];
 
   always_ff @(posedge clk) begin
@@ -515,7 +528,7 @@ module trial_unit #(
             set_issued[s] <= set_issued[s] + taken_other;
           end
           for (int l = 0; l < Lanes; l++) begin
-            if (finish_second[l] && compare_set[l] == 1'(s)) begin
+            if (finish_second[l] && lane_keep[l] && compare_set[l] == 1'(s)) begin
               set_done[s][compare_candidate[l]] <= 1'b1;
             end
           end
@@ -526,7 +539,7 @@ module trial_unit #(
 
   always_ff @(posedge clk) begin
     for (int l = 0; l < Lanes; l++) begin
-      if (finish_second[l]) begin
+      if (finish_second[l] && lane_keep[l]) begin
         set_results[compare_set[l]][compare_candidate[l]] <= lane_match[l];
       end
     end
@@ -545,7 +558,7 @@ module trial_unit #(
   for (genvar s = 0; s < 2; s++) begin : g_set_decide
     logic [8:0] candidate_matches;
 
-    assign candidate_matches = {set_candidate8[s], set_results[s]};
+    assign candidate_matches = {set_candidate8[s], set_results[s]} & set_considered[s];
     assign set_single[s] = candidate_matches != '0 && (candidate_matches & (candidate_matches - 9'd1)) == '0;
 
     always_comb begin
@@ -558,6 +571,46 @@ module trial_unit #(
     end
   end
 
+  device_marks #(
+    .LANES (Lanes)
+  ) u_device_marks (
+    .clk                 (clk),
+    .reset_n             (reset_n),
+    .outcome_valid       (outcome_valid),
+    .outcome_kind        (outcome_kind),
+    .outcome_device      (outcome_device),
+    .outcome_rank        (outcome_address[33:32]),
+    .report_valid        (device_report_valid),
+    .report_device       (device_report_device),
+    .report_rank         (device_report_rank),
+    .report_taken        (device_report_taken),
+    .handover_trials     (context_write),
+    .handover_rank       (failing_rank),
+    .handover_candidate8 (failing_candidate8),
+    .handover_marks      (handover_marks),
+    .mac_accept          (mac_accept),
+    .load_context        (load_state == LoadContext),
+    .load_capture        (load_state == LoadCapture),
+    .load_set            (load_set),
+    .context_marks       (context_high_read[38:30]),
+    .set_done            (set_done),
+    .set_results         (set_results),
+    .set_candidate8      (set_candidate8),
+    .set_early           (set_early),
+    .set_considered      (set_considered),
+    .set_order           (set_order),
+    .assign_cycle        (assign_cycle),
+    .assign_set          (assign_set),
+    .round_advance       (round_running && round_step == 3'd7),
+    .compare_set         (compare_set),
+    .lane_keep           (lane_keep),
+    .set_complete        (set_complete),
+    .decide_set          (decide_set),
+    .issue_set           (issue_set),
+    .issue_remaining     (remaining_first != 4'd0),
+    .issue_cancel        (issue_cancel)
+  );
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       decision_valid <= 1'b0;
@@ -653,9 +706,9 @@ module trial_unit #(
       line_stamp[failing_index] <= handover_stamp;
     end
     for (int i = 0; i < 8; i++) begin
-      if (handover && failing_index == 3'(i) && failing_kind == KindParity) begin
+      if (handover && failing_index == 3'(i) && (failing_kind == KindParity || mac_accept)) begin
         wb_slot[i] <= failing_slot;
-        wb_device[i] <= ParityDevice;
+        wb_device[i] <= mac_accept ? MacDevice : ParityDevice;
       end else if (decision_live && decision_corrected && decision_index == 3'(i)) begin
         wb_slot[i] <= decision_slot;
         wb_device[i] <= decision_device;
@@ -677,8 +730,8 @@ module trial_unit #(
         if (handover && failing_index == 3'(i)) begin
           line_open[i] <= failing_kind != KindPoison;
           line_generation[i] <= !line_generation[i];
-          load_waiting[i] <= failing_kind == KindTrials;
-          wb_waiting[i] <= failing_kind == KindParity;
+          load_waiting[i] <= failing_kind == KindTrials && !mac_accept;
+          wb_waiting[i] <= failing_kind == KindParity || mac_accept;
         end else begin
           if (context_read && load_pick == 3'(i)) begin
             load_waiting[i] <= 1'b0;
