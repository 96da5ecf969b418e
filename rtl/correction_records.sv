module correction_records (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        outcome_valid,
  input  logic [1:0]  outcome_kind,
  input  logic [3:0]  outcome_device,
  input  logic [7:0]  outcome_key_id,
  input  logic [33:0] outcome_address,
  output logic        report_valid,
  output logic [1:0]  report_kind,
  output logic        report_repeat,
  output logic [3:0]  report_device,
  output logic [7:0]  report_key_id,
  output logic [7:0]  report_count,
  output logic [33:0] report_address,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic        lookup_done,
  output logic        lookup_record_valid,
  output logic [3:0]  lookup_device,
  output logic [7:0]  lookup_key_id,
  output logic [7:0]  lookup_count,
  output logic [33:0] lookup_address
);

  localparam logic [1:0] KindCorrection = 2'd0;

  typedef struct packed {
    logic [9:0]  spare;
    logic [7:0]  count;
    logic [3:0]  device;
    logic [7:0]  key_id;
    logic [33:0] address;
  } record_t;

  logic [255:0] record_valid;
  logic         port_write;
  logic         port_read;
  logic [7:0]   port_address;
  record_t      port_write_data;
  record_t      port_read_data;

  // Outcomes come at most one every four cycles, so the outcome register holds its line through the
  // three steps: read the record, take the data at the macro, write the record back.
  logic        outcome_clk;
  logic [1:0]  kind;
  logic [3:0]  device;
  logic [7:0]  key_id;
  logic [33:0] address;
  logic        read_step;
  logic        data_step;
  logic        write_step;
  logic        read_access;
  logic        write_access;

  clock_gate u_outcome_clock_gate (
    .clk       (clk),
    .enable    (outcome_valid),
    .scan_en   (scan_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    kind <= outcome_kind;
    device <= outcome_device;
    key_id <= outcome_key_id;
    address <= outcome_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_step <= 1'b0;
      data_step <= 1'b0;
      write_step <= 1'b0;
    end else begin
      read_step <= outcome_valid;
      data_step <= read_step;
      write_step <= data_step;
    end
  end

  assign read_access = read_step && kind == KindCorrection;
  assign write_access = write_step && kind == KindCorrection;

  // stored record
  logic        stored_clk;
  logic        stored_valid;
  logic [33:0] stored_address;
  logic [3:0]  stored_device;
  logic [7:0]  stored_count;

  clock_gate u_stored_clock_gate (
    .clk       (clk),
    .enable    (data_step),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_address <= port_read_data.address;
    stored_device <= port_read_data.device;
    stored_count <= port_read_data.count;
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      stored_valid <= record_valid[address[7:0]];
    end
  end

  // repeat test and count
  logic    repeated;
  record_t updated;

  assign repeated = stored_valid && stored_address == address && stored_device == device;

  always_comb begin
    updated = '0;
    updated.address = address;
    updated.key_id = key_id;
    updated.device = device;
    updated.count = 8'd1;
    if (repeated) begin
      updated.count = (stored_count == 8'hff) ? 8'hff : stored_count + 8'd1;
    end
  end

  // valid bits
  logic [255:0] valid_set;

  index_decoder u_index_decoder (
    .enable (write_access),
    .index  (address[7:0]),
    .select (valid_set)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= record_valid | valid_set;
    end
  end

  // outcome report
  logic report_clk;

  clock_gate u_report_clock_gate (
    .clk       (clk),
    .enable    (write_step),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= write_step;
    end
  end

  always_ff @(posedge report_clk) begin
    report_kind <= kind;
    report_repeat <= repeated;
    report_device <= device;
    report_key_id <= key_id;
    report_count <= updated.count;
    report_address <= address;
  end

  // configuration lookups
  typedef enum logic [1:0] {
    LookupIdle,
    LookupData,
    LookupFinish
  } lookup_state_t;

  lookup_state_t lookup_state;
  logic          lookup_start;
  logic [7:0]    lookup_row;

  assign lookup_start = lookup_state == LookupIdle && lookup_valid && !read_access && !write_access;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_state <= LookupIdle;
    end else begin
      case (lookup_state)
        LookupIdle: begin
          if (lookup_start) begin
            lookup_state <= LookupData;
          end
        end
        LookupData: lookup_state <= LookupFinish;
        default: lookup_state <= LookupIdle;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup_row <= lookup_index;
    end
  end

  // The record is at the macro output while lookup_done is high, and the user registers it then.
  assign lookup_done = lookup_state == LookupData;
  assign lookup_record_valid = record_valid[lookup_row];
  assign lookup_device = port_read_data.device;
  assign lookup_key_id = port_read_data.key_id;
  assign lookup_count = port_read_data.count;
  assign lookup_address = port_read_data.address;

  // record memory port
  assign port_write = write_access;
  assign port_read = read_access || lookup_start;
  assign port_address = (write_access || read_access) ? address[7:0] : lookup_index;
  assign port_write_data = updated;

  record_ram u_record_ram (
    .clk          (clk),
    .enable       (port_read || port_write),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_write_data),
    .read_data    (port_read_data)
  );

endmodule
