module event_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        w_evt_valid,
  input  logic        w_evt_ready,
  output logic [63:0] w_evt_data
);

  // The port register holds one event and the store the other seven.
  localparam int StoreDepth = 7;
  localparam int Capacity = StoreDepth + 1;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(StoreDepth - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  logic       pop;
  logic       port_free;
  logic       store_empty;
  logic       push_to_port;
  logic       push_to_store;
  logic       reload;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [2:0] stored;
  logic [3:0] occupancy;
  logic [3:0] next_occupancy;

  assign pop = w_evt_valid && w_evt_ready;
  assign port_free = !w_evt_valid || pop;
  assign store_empty = stored == 3'd0;
  assign push_to_port = push && port_free && store_empty;
  assign push_to_store = push && !push_to_port;
  assign reload = port_free && !store_empty;
  assign next_occupancy = occupancy + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_evt_valid <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      if (port_free) begin
        w_evt_valid <= !store_empty || push;
      end

      if (push_to_store) begin
        write_slot <= next_slot(write_slot);
      end

      if (reload) begin
        read_slot <= next_slot(read_slot);
      end

      stored <= stored + 3'(push_to_store) - 3'(reload);
      occupancy <= next_occupancy;
      full <= next_occupancy == 4'(Capacity);
    end
  end

  // Every push writes the slot at write_slot, also when the event goes straight to the port register,
  // so that no clock gate enable depends on w_evt_ready. Only a push to the store moves write_slot.
  logic [StoreDepth-1:0][63:0] store;

  for (genvar i = 0; i < StoreDepth; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_event;

    clock_gate u_slot_clock_gate (
      .clk       (clk),
      .enable    (push && write_slot == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_event <= push_data;
    end

    assign store[i] = slot_event;
  end

  // port register
  always_ff @(posedge clk) begin
    if (reload) begin
      w_evt_data <= store[read_slot];
    end else if (push_to_port) begin
      w_evt_data <= push_data;
    end
  end

endmodule
