module pad_engine_tb;

  logic         clk;
  logic         reset_n;
  logic         start;
  logic [7:0]   start_key_id;
  logic [33:0]  start_address;
  logic [2:0]   start_index;
  logic         idle;
  logic         pad_valid;
  logic [2:0]   pad_index;
  logic [63:0]  pad_value;
  logic         key_write_valid;
  logic         key_write_ready;
  logic [7:0]   key_write_id;
  logic [127:0] key_write_value;

  initial clk = 1'b0;
  always #5 clk = !clk;

  pad_engine u_pad_engine (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .start           (start),
    .start_key_id    (start_key_id),
    .start_address   (start_address),
    .start_index     (start_index),
    .idle            (idle),
    .pad_valid       (pad_valid),
    .pad_index       (pad_index),
    .pad_value       (pad_value),
    .key_write_valid (key_write_valid),
    .key_write_ready (key_write_ready),
    .key_write_id    (key_write_id),
    .key_write_value (key_write_value)
  );

  // reference AES-128, S-box from the field inverse and the affine map
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] field_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] sum;
    logic [7:0] term;
    sum = '0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        sum = sum ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return sum;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] x, input int k);
    return (x << k) | (x >> (8 - k));
  endfunction

  task automatic build_sbox_table();
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      inverse = '0;
      for (int y = 1; y < 256; y++) begin
        if (field_product(8'(x), 8'(y)) == 8'h01) begin
          inverse = 8'(y);
        end
      end
      sbox_table[x] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3)
                      ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endtask

  function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [31:0]  words [44];
    logic [31:0]  temp;
    logic [7:0]   round_constant;
    logic [7:0]   s [16];
    logic [7:0]   t [16];
    logic [127:0] out;
    round_constant = 8'h01;
    for (int i = 0; i < 4; i++) begin
      words[i] = key[127 - 32 * i -: 32];
    end
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {sbox_table[temp[23:16]], sbox_table[temp[15:8]], sbox_table[temp[7:0]], sbox_table[temp[31:24]]};
        temp = temp ^ {round_constant, 24'h0};
        round_constant = field_product(round_constant, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int n = 0; n < 16; n++) begin
      s[n] = block[127 - 8 * n -: 8] ^ words[n / 4][31 - 8 * (n % 4) -: 8];
    end
    for (int r = 1; r <= 10; r++) begin
      for (int n = 0; n < 16; n++) begin
        t[n] = sbox_table[s[n]];
      end
      for (int n = 0; n < 16; n++) begin
        s[n] = t[(n % 4) + 4 * ((n / 4 + n % 4) % 4)];
      end
      if (r < 10) begin
        for (int c = 0; c < 4; c++) begin
          t[0] = field_product(s[4 * c], 8'h02) ^ field_product(s[4 * c + 1], 8'h03) ^ s[4 * c + 2] ^ s[4 * c + 3];
          t[1] = s[4 * c] ^ field_product(s[4 * c + 1], 8'h02) ^ field_product(s[4 * c + 2], 8'h03) ^ s[4 * c + 3];
          t[2] = s[4 * c] ^ s[4 * c + 1] ^ field_product(s[4 * c + 2], 8'h02) ^ field_product(s[4 * c + 3], 8'h03);
          t[3] = field_product(s[4 * c], 8'h03) ^ s[4 * c + 1] ^ s[4 * c + 2] ^ field_product(s[4 * c + 3], 8'h02);
          for (int row = 0; row < 4; row++) begin
            s[4 * c + row] = t[row];
          end
        end
      end
      for (int n = 0; n < 16; n++) begin
        s[n] = s[n] ^ words[4 * r + n / 4][31 - 8 * (n % 4) -: 8];
      end
    end
    for (int n = 0; n < 16; n++) begin
      out[127 - 8 * n -: 8] = s[n];
    end
    return out;
  endfunction

  // bench state
  logic [127:0] key_table [256];
  int           cycle = 0;
  int           errors = 0;
  int           pads_checked = 0;
  int           key_writes = 0;
  int           refused_starts = 0;
  int           refused_writes = 0;
  logic         pending = 1'b0;
  int           due_cycle;
  logic [2:0]   expected_index;
  logic [63:0]  expected_pad;
  logic         previous_reset_n = 1'b0;
  logic         previous_taken = 1'b0;
  logic         previous_busy = 1'b0;

  localparam int PadLatency = 13;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Inputs are driven after the falling edge, then the outputs of the cycle are checked against the
  // handshake rules and the reference, and the cycle ends at the next rising edge.
  task automatic finish_cycle();
    logic taken;
    logic write_taken;
    logic expected_idle;
    #1;
    expected_idle = previous_reset_n && !previous_taken && !previous_busy;
    if (idle !== expected_idle) begin
      fail($sformatf("idle %b, expected %b", idle, expected_idle));
    end
    if (key_write_ready !== (reset_n && !(start && idle))) begin
      fail($sformatf("key_write_ready %b with start %b, idle %b, reset_n %b", key_write_ready, start, idle, reset_n));
    end
    if (pad_valid !== (pending && cycle == due_cycle)) begin
      fail($sformatf("pad_valid %b, expected at cycle %0d", pad_valid, due_cycle));
    end
    if (pad_valid && pending && cycle == due_cycle) begin
      pads_checked++;
      if (pad_index !== expected_index || pad_value !== expected_pad) begin
        fail($sformatf("pad %0d %h, expected %0d %h", pad_index, pad_value, expected_index, expected_pad));
      end
    end
    if (pending && cycle == due_cycle) begin
      pending = 1'b0;
    end

    taken = reset_n && start && idle;
    write_taken = key_write_valid && key_write_ready;
    if (start && !taken) begin
      refused_starts++;
    end
    if (key_write_valid && !key_write_ready) begin
      refused_writes++;
    end
    if (taken) begin
      pending = 1'b1;
      due_cycle = cycle + PadLatency;
      expected_index = start_index;
      expected_pad = 64'(encrypt(key_table[start_key_id], {start_key_id, 86'b0, start_address}));
    end
    if (write_taken) begin
      key_writes++;
      key_table[key_write_id] = key_write_value;
    end
    if (!reset_n) begin
      pending = 1'b0;
    end
    previous_reset_n = reset_n;
    previous_taken = taken;
    previous_busy = pending && cycle < due_cycle;
    @(negedge clk);
    cycle++;
  endtask

  task automatic quiet_inputs();
    start = 1'b0;
    start_key_id = 8'($urandom);
    start_address = 34'({$urandom, $urandom});
    start_index = 3'($urandom);
    key_write_valid = 1'b0;
    key_write_id = 8'($urandom);
    key_write_value = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic drive_start(input logic [7:0] key_id);
    start = 1'b1;
    start_key_id = key_id;
    start_address = 34'({$urandom, $urandom});
    start_index = 3'($urandom);
  endtask

  task automatic drive_key_write(input logic [7:0] key_id);
    key_write_valid = 1'b1;
    key_write_id = key_id;
    key_write_value = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_until_idle();
    int guard;
    guard = 0;
    quiet_inputs();
    #1;
    while (!idle) begin
      finish_cycle();
      quiet_inputs();
      #1;
      guard++;
      if (guard > 40) begin
        fail("engine never returned to idle");
        $fatal(1, "FAIL pad_engine_tb: %0d errors", errors);
      end
    end
  endtask

  localparam int LoadedKeys = 16;

  logic [7:0] key_ids [LoadedKeys];

  initial begin
    build_sbox_table();
    if (encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      $fatal(1, "FAIL pad_engine_tb: reference AES misses FIPS-197 C.1");
    end

    // reset
    reset_n = 1'b0;
    quiet_inputs();
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      finish_cycle();
      quiet_inputs();
    end

    // first cycle after reset: a start is refused, a key write is taken
    reset_n = 1'b1;
    drive_start(8'h00);
    drive_key_write(8'h00);
    finish_cycle();

    // load keys, including ID 0 and ID 255
    key_ids[0] = 8'h00;
    key_ids[1] = 8'hff;
    for (int i = 2; i < LoadedKeys; i++) begin
      key_ids[i] = 8'($urandom);
    end
    for (int i = 1; i < LoadedKeys; i++) begin
      quiet_inputs();
      drive_key_write(key_ids[i]);
      finish_cycle();
    end

    // pads with key writes and refused starts between them
    for (int n = 0; n < 300; n++) begin
      int gap;
      wait_until_idle();
      gap = $urandom_range(0, 2);
      for (int g = 0; g < gap; g++) begin
        finish_cycle();
        quiet_inputs();
      end
      drive_start(key_ids[$urandom_range(0, LoadedKeys - 1)]);
      if ($urandom_range(0, 3) == 0) begin
        drive_key_write(key_ids[$urandom_range(0, LoadedKeys - 1)]);
      end
      finish_cycle();
      for (int c = 1; c <= PadLatency; c++) begin
        quiet_inputs();
        if ($urandom_range(0, 3) == 0) begin
          drive_start(key_ids[$urandom_range(0, LoadedKeys - 1)]);
        end
        if (c == 1 || $urandom_range(0, 2) == 0) begin
          drive_key_write(key_ids[$urandom_range(0, LoadedKeys - 1)]);
        end
        finish_cycle();
      end
    end

    // back-to-back: start in the first idle cycle, and rewrite the running key in cycle 1
    for (int n = 0; n < 20; n++) begin
      logic [7:0] key_id;
      wait_until_idle();
      key_id = key_ids[$urandom_range(0, LoadedKeys - 1)];
      drive_start(key_id);
      finish_cycle();
      quiet_inputs();
      drive_key_write(key_id);
      finish_cycle();
    end

    // reset in mid-pad, then a start and a key write in the first cycle after reset
    wait_until_idle();
    drive_start(key_ids[2]);
    finish_cycle();
    for (int c = 0; c < 6; c++) begin
      quiet_inputs();
      finish_cycle();
    end
    reset_n = 1'b0;
    for (int c = 0; c < 3; c++) begin
      quiet_inputs();
      drive_start(key_ids[3]);
      drive_key_write(key_ids[3]);
      finish_cycle();
    end
    reset_n = 1'b1;
    quiet_inputs();
    drive_start(key_ids[4]);
    drive_key_write(key_ids[5]);
    finish_cycle();
    wait_until_idle();
    drive_start(key_ids[5]);
    finish_cycle();
    wait_until_idle();
    for (int c = 0; c < 4; c++) begin
      finish_cycle();
    end

    if (pending) begin
      fail("pad still pending at the end");
    end
    if (errors == 0) begin
      $display("PASS pad_engine_tb: %0d pads, %0d key writes, %0d refused starts, %0d refused key writes",
               pads_checked, key_writes, refused_starts, refused_writes);
    end else begin
      $fatal(1, "FAIL pad_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
