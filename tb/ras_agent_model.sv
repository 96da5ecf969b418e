module ras_agent_model (
  input  logic        clk,
  input  logic        w_evt_valid,
  output logic        w_evt_ready,
  input  logic [63:0] w_evt_data
);

  import scoreboard::*;

  bit        stalled;
  bit [63:0] held;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_source(SourceRasAgent, 64'(seed) ^ 64'h0E7E_0003_1656_67B1);
    stalled = 0;
  end

  always @(posedge clk) begin
    if (outputs_judged) begin
      retry_events();
      if (stalled && !in_reset && (!w_evt_valid || w_evt_data != held)) begin
        fail("w_evt_valid withdrawn or w_evt_data changed while stalled");
      end
      if (w_evt_valid && w_evt_ready) begin
        if (verbose) begin
          note($sformatf("event 0x%016h", w_evt_data));
        end
        event_taken(w_evt_data);
      end
      stalled = w_evt_valid && !w_evt_ready && !in_reset;
      held = w_evt_data;
    end
  end

  always @(negedge clk) begin
    bit ready;
    ready = 1'b0;
    if (!event_hold) begin
      ready = stall_step(SourceRasAgent, StallEvent, event_stall_percent, 24);
    end
    w_evt_ready <= ready;
  end

endmodule
