module release_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        trial_release_valid,
  output logic        trial_release_ready,
  input  logic [2:0]  trial_release_index,
  input  logic [1:0]  trial_release_status,
  input  logic        check_release_valid,
  output logic        check_release_ready,
  input  logic [2:0]  check_release_index,
  input  logic [1:0]  check_release_status,
  input  logic [47:0] entry_tag,
  output logic        n_rel_valid,
  input  logic        n_rel_ready,
  output logic [5:0]  n_rel_tag,
  output logic [1:0]  n_rel_status,
  output logic        release_done,
  output logic [2:0]  release_index
);

  // Each source has its own waiting register, so that a trial release waits behind at most the one
  // release in the port register, and both readies come from flops.
  logic       trial_waiting;
  logic [2:0] trial_waiting_index;
  logic [1:0] trial_waiting_status;
  logic [5:0] trial_waiting_tag;
  logic       check_waiting;
  logic [2:0] check_waiting_index;
  logic [1:0] check_waiting_status;
  logic [5:0] check_waiting_tag;

  assign trial_release_ready = !trial_waiting;
  assign check_release_ready = !check_waiting;

  // trial releases first
  logic       trial_take;
  logic       check_take;
  logic       trial_offer;
  logic       check_offer;
  logic       port_free;
  logic       load_trial;
  logic       load_check;
  logic [5:0] trial_tag;
  logic [5:0] check_tag;

  assign trial_take = trial_release_valid && !trial_waiting;
  assign check_take = check_release_valid && !check_waiting;
  assign trial_offer = trial_waiting || trial_take;
  assign check_offer = check_waiting || check_take;
  assign port_free = !n_rel_valid || n_rel_ready;
  assign load_trial = port_free && trial_offer;
  assign load_check = port_free && !trial_offer && check_offer;
  assign trial_tag = entry_tag[6 * trial_release_index +: 6];
  assign check_tag = entry_tag[6 * check_release_index +: 6];
  assign release_done = n_rel_valid && n_rel_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      n_rel_valid <= 1'b0;
      trial_waiting <= 1'b0;
      check_waiting <= 1'b0;
    end else begin
      if (port_free) begin
        n_rel_valid <= trial_offer || check_offer;
      end
      trial_waiting <= trial_offer && !load_trial;
      check_waiting <= check_offer && !load_check;
    end
  end

  // waiting registers
  always_ff @(posedge clk) begin
    if (trial_take && !load_trial) begin
      trial_waiting_index <= trial_release_index;
      trial_waiting_status <= trial_release_status;
      trial_waiting_tag <= trial_tag;
    end

    if (check_take && !load_check) begin
      check_waiting_index <= check_release_index;
      check_waiting_status <= check_release_status;
      check_waiting_tag <= check_tag;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (load_trial) begin
      n_rel_tag <= trial_waiting ? trial_waiting_tag : trial_tag;
      n_rel_status <= trial_waiting ? trial_waiting_status : trial_release_status;
      release_index <= trial_waiting ? trial_waiting_index : trial_release_index;
    end else if (load_check) begin
      n_rel_tag <= check_waiting ? check_waiting_tag : check_tag;
      n_rel_status <= check_waiting ? check_waiting_status : check_release_status;
      release_index <= check_waiting ? check_waiting_index : check_release_index;
    end
  end

endmodule
