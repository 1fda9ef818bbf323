`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 39;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 1024;
  localparam int PREAMBLE = 17;
  localparam int MARGIN = 32;
  localparam int STREAM = PREAMBLE + MAX_LENGTH + MARGIN;
  localparam real HALF_PERIOD = 5.0;
  localparam int HOLD_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] twin_scan_in = '0;
  wire [CHAINS-1:0] twin_scan_out;

  // The functional inputs are held low in the hold run, so that both copies see the same values.
`ifdef SCAN_TOP
`ifdef SCAN_HOLD
  `define QUIET_INPUTS \
    .pb0_enq_valid(1'b0), .pb0_enq_data('0), .pb0_deq_ready(1'b0), \
    .pb1_enq_valid(1'b0), .pb1_enq_data('0), .pb1_deq_ready(1'b0), \
    .pb2_enq_valid(1'b0), .pb2_enq_data('0), .pb2_deq_ready(1'b0), \
    .pb3_enq_valid(1'b0), .pb3_enq_data('0), .pb3_deq_ready(1'b0), \
    .pause0_valid(1'b0), .pause0_data('0), .pause1_valid(1'b0), .pause1_data('0), \
    .pause2_valid(1'b0), .pause2_data('0), .pause3_valid(1'b0), .pause3_data('0), \
    .cfg_in_valid(1'b0), .cfg_in_data('0), .cfg_in_last(1'b0), .cfg_out_ready(1'b0), \
    .meta_in_valid(1'b0), .meta_in_data('0),
`else
  `define QUIET_INPUTS
`endif
  esch dut (
    `QUIET_INPUTS
    .core_clk  (clk),
    .ts_clk    (clk),
    .core_rst_n(rst_n),
    .ts_rst_n  (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`ifdef SCAN_HOLD
  esch twin (
    `QUIET_INPUTS
    .core_clk  (clk),
    .ts_clk    (clk),
    .core_rst_n(rst_n),
    .ts_rst_n  (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (twin_scan_in),
    .scan_out  (twin_scan_out)
  );
`endif
`else
`ifdef SCAN_HOLD
  `define QUIET_INPUTS \
    .pb_enq_valid(1'b0), .pb_enq_data('0), .pb_deq_ready(1'b0), \
    .pause_set_valid(1'b0), .pause_set_ecid('0), .pause_clear_valid(1'b0), .pause_clear_ecid('0), \
    .cfg_req_valid(1'b0), .cfg_req_write(1'b0), .cfg_req_table('0), .cfg_req_index('0), .cfg_req_wdata('0), \
    .time_now('0),
`else
  `define QUIET_INPUTS
`endif
  esch_slice dut (
    `QUIET_INPUTS
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`ifdef SCAN_HOLD
  esch_slice twin (
    `QUIET_INPUTS
    .core_clk  (clk),
    .core_rst_n(rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (twin_scan_in),
    .scan_out  (twin_scan_out)
  );
`endif
`endif

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  int inversions [CHAINS];
  bit stream [CHAINS][STREAM];
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  // chain table
  initial begin
    string file;
    string rest;
    int channel;
    int chain;
    int chain_length;
    int chain_inversions;
    int found;
    int longest;
    int pattern;
    int expected_checks;
    int failed;

    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN FAIL: no chain table given");
      $finish;
    end
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $display("SCAN FAIL: cannot open %0s", file);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    found = 0;
    while ($fscanf(channel, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN FAIL: bad table entry %0d %0d", chain, chain_length);
        $finish;
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      found++;
      void'($fgets(rest, channel));
    end
    $fclose(channel);
    if (found != CHAINS) begin
      $display("SCAN FAIL: the table lists %0d chains, the design has %0d", found, CHAINS);
      $finish;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    pattern = PREAMBLE + longest + MARGIN;

    // patterns: a single one, then a random sequence longer than any chain
    for (int c = 0; c < CHAINS; c++) begin
      int unsigned state;
      state = 32'h9e3779b9 ^ (c * 32'h01000193);
      for (int t = 0; t < pattern; t++) begin
        if (t < PREAMBLE) begin
          stream[c][t] = (t == PREAMBLE / 2);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[c][t] = state[0];
        end
      end
      errors[c] = 0;
      first_error[c] = -1;
      checked[c] = 0;
    end

    // a short reset while the clock runs
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

`ifdef SCAN_HOLD
    // Hold run: both copies are loaded with the same pattern and run in functional mode with scan_en and
    // test_mode low, while every scan input of the twin is the inverse of the first copy's. The unload must then
    // be the same from both, bit for bit, or a scan input reached a register in functional mode.
    for (int t = 0; t < longest; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][PREAMBLE + t];
      end
      twin_scan_in = scan_in;
      @(negedge clk);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int t = 0; t < HOLD_CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t % pattern];
      end
      twin_scan_in = ~scan_in;
      @(negedge clk);
    end
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    twin_scan_in = '0;
    for (int t = 0; t < longest; t++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        checked[c]++;
        if (scan_out[c] !== twin_scan_out[c]) begin
          if (errors[c] == 0) begin
            first_error[c] = t;
          end
          errors[c]++;
        end
      end
      @(negedge clk);
    end
    expected_checks = longest;
`else
    // shift
    expected_checks = pattern;
    for (int t = 0; t < pattern + longest; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (t < pattern) ? stream[c][t] : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        index = t - length[c] + 1;
        if (index >= 0 && index < pattern) begin
          expected = stream[c][index] ^ (inversions[c] % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              first_error[c] = index;
            end
            errors[c]++;
          end
        end
      end
    end
`endif

    // results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] == expected_checks) begin
        $display("SCAN chain %0d length %0d PASS", c, length[c]);
      end else begin
        $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong, first at bit %0d", c, length[c],
                 errors[c], checked[c], first_error[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
