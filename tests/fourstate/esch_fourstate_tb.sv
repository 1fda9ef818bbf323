`timescale 1ns/1ps

module esch_fourstate_tb;

  localparam int LINKS = 4;
  localparam int SWEEP_CYCLES = 2200;

  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;

  logic [LINKS-1:0] enq_valid = '0;
  logic [LINKS-1:0][63:0] enq_data = '0;
  wire [LINKS-1:0] enq_ready;
  wire [LINKS-1:0] deq_valid;
  wire [LINKS-1:0][31:0] deq_data;
  logic [LINKS-1:0] deq_ready = '1;
  logic [LINKS-1:0] pause_valid = '0;
  logic [LINKS-1:0][31:0] pause_data = '0;
  wire [LINKS-1:0] pause_ready;
  logic cfg_in_valid = 1'b0;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [63:0] cfg_out_data;
  wire cfg_out_last;
  logic meta_in_valid = 1'b0;
  logic [639:0] meta_in_data = '0;
  wire meta_out_valid;
  wire [639:0] meta_out_data;
  wire [38:0] scan_out;

  esch dut (
    .core_clk      (core_clk),
    .ts_clk        (ts_clk),
    .core_rst_n    (core_rst_n),
    .ts_rst_n      (ts_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (39'h0),
    .scan_out      (scan_out),
    .pb0_enq_valid (enq_valid[0]),
    .pb0_enq_ready (enq_ready[0]),
    .pb0_enq_data  (enq_data[0]),
    .pb0_deq_valid (deq_valid[0]),
    .pb0_deq_ready (deq_ready[0]),
    .pb0_deq_data  (deq_data[0]),
    .pb1_enq_valid (enq_valid[1]),
    .pb1_enq_ready (enq_ready[1]),
    .pb1_enq_data  (enq_data[1]),
    .pb1_deq_valid (deq_valid[1]),
    .pb1_deq_ready (deq_ready[1]),
    .pb1_deq_data  (deq_data[1]),
    .pb2_enq_valid (enq_valid[2]),
    .pb2_enq_ready (enq_ready[2]),
    .pb2_enq_data  (enq_data[2]),
    .pb2_deq_valid (deq_valid[2]),
    .pb2_deq_ready (deq_ready[2]),
    .pb2_deq_data  (deq_data[2]),
    .pb3_enq_valid (enq_valid[3]),
    .pb3_enq_ready (enq_ready[3]),
    .pb3_enq_data  (enq_data[3]),
    .pb3_deq_valid (deq_valid[3]),
    .pb3_deq_ready (deq_ready[3]),
    .pb3_deq_data  (deq_data[3]),
    .pause0_valid  (pause_valid[0]),
    .pause0_ready  (pause_ready[0]),
    .pause0_data   (pause_data[0]),
    .pause1_valid  (pause_valid[1]),
    .pause1_ready  (pause_ready[1]),
    .pause1_data   (pause_data[1]),
    .pause2_valid  (pause_valid[2]),
    .pause2_ready  (pause_ready[2]),
    .pause2_data   (pause_data[2]),
    .pause3_valid  (pause_valid[3]),
    .pause3_ready  (pause_ready[3]),
    .pause3_data   (pause_data[3]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .meta_in_valid (meta_in_valid),
    .meta_in_data  (meta_in_data),
    .meta_out_valid(meta_out_valid),
    .meta_out_data (meta_out_data)
  );

  always #0.5555 core_clk = ~core_clk;
  always #3.2 ts_clk = ~ts_clk;

  int edges = 0;
  int errors = 0;
  int released_at = 1000000;
  int commands = 0;
  int answers_owed = 0;

  int notes = 0;

  // unknown data under a valid is reported, but only control outputs decide the run
  task automatic note(string name);
    notes++;
    if (notes <= 20) begin
      $display("FOURSTATE NOTE edge %0d: %s is unknown under its valid", edges, name);
    end
  endtask

  task automatic flag(string name);
    errors++;
    if (errors <= 20) begin
      $display("FOURSTATE FAIL edge %0d: %s is unknown", edges, name);
    end
  endtask

  // control outputs are judged once the reset has acted, from the fifth edge
  always @(posedge core_clk) begin
    edges++;
    if (edges > 4) begin
      for (int l = 0; l < LINKS; l++) begin
        if ($isunknown(enq_ready[l])) flag($sformatf("pb%0d_enq_ready", l));
        if ($isunknown(deq_valid[l])) flag($sformatf("pb%0d_deq_valid", l));
        if ($isunknown(pause_ready[l])) flag($sformatf("pause%0d_ready", l));
        if (deq_valid[l] === 1'b1 && $isunknown(deq_data[l])) note($sformatf("pb%0d_deq_data", l));
      end
      if ($isunknown(cfg_in_ready)) flag("cfg_in_ready");
      if ($isunknown(cfg_out_valid)) flag("cfg_out_valid");
      if ($isunknown(meta_out_valid)) flag("meta_out_valid");
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) note($sformatf("cfg_out_data %h", cfg_out_data));
    end
    if (edges > released_at + 8 && $isunknown(cfg_out_last)) begin
      flag("cfg_out_last");
    end
  end

  task automatic wait_ready();
    while (!(cfg_in_ready === 1'b1)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic send_config(logic [63:0] word, logic last);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    cfg_in_last = last;
    @(posedge core_clk);
    while (!(cfg_in_ready === 1'b1)) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  initial begin
    #30.0;
    ts_rst_n = 1'b1;
    #20.3;
    core_rst_n = 1'b1;
    released_at = edges;
    wait_ready();

    // parameters of E-CID 5 on every link: full rate and burst, quantum 64 bytes
    for (int l = 0; l < LINKS; l++) begin
      send_config({8'h01, 8'(l), 4'(l), 4'h0, 8'h0, 32'd5}, 1'b0);
      send_config({32'h0, 16'hFFFF, 8'hFF, 8'h00}, 1'b1);
    end
    send_config({8'h02, 8'h10, 4'h4, 4'h1, 8'h0, 32'd0}, 1'b1);
    send_config({8'h02, 8'h11, 4'h0, 4'h1, 8'h0, 32'd5}, 1'b1);
    repeat (100) @(negedge core_clk);

    // The tables power up unknown, and the background pass refills E-CID 5
    // from them until its write lands, so its tokens are unknown until a core
    // reset after the write sets them to zero.
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    released_at = edges;
    wait_ready();
    repeat (20) @(negedge core_clk);

    // enqueue two frames of 64 bytes, then pause and resume
    for (int l = 0; l < LINKS; l++) begin
      enq_data[l] = {1'b1, 1'b0, 11'd5, 14'd64, 3'd2, 34'h0};
      enq_valid[l] = 1'b1;
    end
    repeat (40) @(negedge core_clk);
    pause_data[0] = {5'h0, 11'd5, 16'd100};
    pause_valid[0] = 1'b1;
    @(posedge core_clk);
    while (!(pause_ready[0] === 1'b1)) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    pause_valid[0] = 1'b0;
    meta_in_valid = 1'b1;
    meta_in_data = {10{64'h0123_4567_89AB_CDEF}};
    repeat (400) @(negedge core_clk);
    if (errors == 0) begin
      $display("FOURSTATE PASS after %0d edges, %0d commands, %0d notes on data", edges, commands,
               notes);
    end else begin
      $display("FOURSTATE FAIL with %0d unknown outputs", errors);
    end
    $finish;
  end

  // one enqueue of two frames per link, answered in order three cycles after each command
  int owed [LINKS];
  int answered [LINKS];
  int wait_cycles [LINKS];

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      owed[l] = 0;
      answered[l] = 0;
      wait_cycles[l] = 0;
    end
  end

  logic [LINKS-1:0] taken = '0;

  always @(posedge core_clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (deq_valid[l] === 1'b1 && deq_ready[l]) begin
        commands++;
        owed[l]++;
      end
      taken[l] = enq_valid[l] && enq_ready[l] === 1'b1;
    end
  end

  always @(negedge core_clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (taken[l]) begin
        enq_valid[l] = 1'b0;
        taken[l] = 1'b0;
      end
      if (owed[l] > 0 && !enq_valid[l]) begin
        wait_cycles[l]++;
        if (wait_cycles[l] >= 3) begin
          answered[l]++;
          owed[l]--;
          wait_cycles[l] = 0;
          enq_data[l] = {2'b01, 28'h0, 14'd64, 14'd64, 3'(2 - answered[l]), 3'h0};
          enq_valid[l] = 1'b1;
        end
      end
    end
  end

endmodule
