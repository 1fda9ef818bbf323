`timescale 1ns/1ps

module esch_tb;
  import esch_model_pkg::*;

  localparam int CHAINS = 39;
  localparam int META_BITS = 640;
  localparam real TS_PERIOD = 6.4;

  // clocks and resets
  real core_period = 1.111;
  real high_time = 0.555;
  real ts_phase = 0.0;
  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  longint eff_ticks = 0;
  bit clocks_on = 1'b0;

  // ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [LINKS-1:0] enq_valid = '0;
  logic [LINKS-1:0][63:0] enq_data = '0;
  wire [LINKS-1:0] enq_ready;
  wire [LINKS-1:0] deq_valid;
  wire [LINKS-1:0][31:0] deq_data;
  logic [LINKS-1:0] deq_ready = '0;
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
  logic cfg_out_ready = 1'b0;

  logic meta_in_valid = 1'b0;
  logic [META_BITS-1:0] meta_in_data = '0;
  wire meta_out_valid;
  wire [META_BITS-1:0] meta_out_data;

  esch dut (
    .core_clk      (core_clk),
    .ts_clk        (ts_clk),
    .core_rst_n    (core_rst_n),
    .ts_rst_n      (ts_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .meta_in_valid (meta_in_valid),
    .meta_in_data  (meta_in_data),
    .meta_out_valid(meta_out_valid),
    .meta_out_data (meta_out_data)
  );

  // values for the next cycle, applied at the falling edge
  logic [LINKS-1:0] next_enq_valid = '0;
  logic [LINKS-1:0][63:0] next_enq_data = '0;
  logic [LINKS-1:0] next_deq_ready = '0;
  logic [LINKS-1:0] next_pause_valid = '0;
  logic [LINKS-1:0][31:0] next_pause_data = '0;
  logic next_cfg_in_valid = 1'b0;
  logic [63:0] next_cfg_in_data = '0;
  logic next_cfg_in_last = 1'b0;
  logic next_cfg_out_ready = 1'b0;
  logic next_meta_in_valid = 1'b0;
  logic [META_BITS-1:0] next_meta_in_data = '0;

  // models
  queue_manager qms [LINKS];
  slice_model slices [LINKS];
  cfg_model cfg;
  rng random;
  string test_name = "";
  longint unsigned seed = 0;
  int watchdog_cycles = 0;
  int trace_link = -1;
  event stepped;

  // dequeue ports
  bit deq_was_valid [LINKS] = '{default: 1'b0};
  bit deq_was_taken [LINKS] = '{default: 1'b0};
  logic [31:0] deq_was_data [LINKS] = '{default: 32'h0};
  int offer_cycle [LINKS] = '{default: 0};
  int deq_ready_percent [LINKS] = '{default: 100};
  int deq_low_until [LINKS] = '{default: 0};
  longint deq_count [LINKS] = '{default: 0};
  longint deq_ready_cycles [LINKS] = '{default: 0};
  int withdrawals [LINKS] = '{default: 0};
  int last_transfer [LINKS] = '{default: 0};

  // pause ports
  int pause_ecid_queue [LINKS][$];
  int pause_quanta_queue [LINKS][$];
  int pause_after_queue [LINKS][$];
  bit pause_offer [LINKS] = '{default: 1'b0};
  int pause_offer_cycle [LINKS] = '{default: 0};
  int pause_accepted [LINKS] = '{default: 0};
  int pause_high = 0;
  int pauses_of_active = 0;
  longint expiry_low [LINKS][ECIDS];
  longint expiry_high [LINKS][ECIDS];
  bit expiry_known [LINKS][ECIDS];

  // configuration ports
  cfg_request cfg_queue [$];
  cfg_request cfg_current;
  int cfg_word = 0;
  bit cfg_offer = 1'b0;
  int cfg_offer_cycle = 0;
  bit cfg_in_data_phase = 1'b0;
  int cfg_gap_percent = 0;
  int cfg_word_gap_percent = 0;
  int cfg_word_gap_until = 0;
  int cfg_out_ready_percent = 100;
  int cfg_out_low_until = 0;
  bit cfg_out_was_valid = 1'b0;
  bit cfg_out_was_taken = 1'b0;
  logic [63:0] cfg_out_was_data = '0;
  bit cfg_out_was_last = 1'b0;
  int cfg_answers = 0;
  int cfg_status_seen = 0;

  // pass-through bus, newest first
  localparam int META_DEPTH = 8;
  bit meta_valid_history [META_DEPTH] = '{default: 1'b0};
  logic [META_BITS-1:0] meta_data_history [META_DEPTH] = '{default: '0};
  int pass_low = 1000000;
  int pass_high = -1;
  longint pass_beats = 0;
  longint pass_unmatched = 0;
  int meta_check_from = 1000000000;
  int meta_idle_until = 0;
  int meta_valid_percent = 50;
  longint meta_checked = 0;

  // core reset
  bit in_reset = 1'b0;
  int reset_edges = 0;
  int release_cycle = 0;
  bit awaiting_ready = 1'b0;
  bit enq_ready_seen [LINKS] = '{default: 1'b0};
  bit pause_ready_seen [LINKS] = '{default: 1'b0};
  bit cfg_ready_seen = 1'b0;
  int resets_done = 0;
  int first_cycle_accesses = 0;

  // time
  bit now_known = 1'b0;
  longint offset_low = 0;
  longint offset_high = 0;
  bit time_seen = 1'b0;
  longint time_value = 0;
  longint time_sent_ticks = 0;
  int time_reads = 0;

  // liveness
  bit watching [LINKS][ECIDS];
  int watch_list [LINKS][$];
  longint served_mark [LINKS][ECIDS];
  int starve_bound [LINKS] = '{default: 0};

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    high_time = $floor(core_period * 500.0) / 1000.0;
    wait (clocks_on);
    forever begin
      #(core_period - high_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(ts_phase);
    forever begin
      #(TS_PERIOD / 2.0) ts_clk = ~ts_clk;
    end
  end

  always @(posedge ts_clk) begin
    if (ts_rst_n) begin
      eff_ticks <= eff_ticks + 1;
    end
  end

  always @(posedge core_clk) begin
    if (clocks_on) begin
      step();
    end
  end

  // inputs change at the falling edge, so that no flop of the design can
  // sample them in the same time step as the bench computes them.
  always @(negedge core_clk) begin
    enq_valid = next_enq_valid;
    enq_data = next_enq_data;
    deq_ready = next_deq_ready;
    pause_valid = next_pause_valid;
    pause_data = next_pause_data;
    cfg_in_valid = next_cfg_in_valid;
    cfg_in_data = next_cfg_in_data;
    cfg_in_last = next_cfg_in_last;
    cfg_out_ready = next_cfg_out_ready;
    meta_in_valid = next_meta_in_valid;
    meta_in_data = next_meta_in_data;
  end

  // time estimates

  function automatic void time_answer(cfg_request r, logic [63:0] data);
    longint value;
    longint difference;
    longint low;
    longint high;
    value = longint'(data[17:0]);
    if (data[63:18] != 0) begin
      fail($sformatf("time read has reserved bits set: %h", data));
    end
    if (time_seen) begin
      difference = (value - time_value) & (TIME_MOD - 1);
      if (difference >= TIME_MOD / 2) begin
        fail($sformatf("now moved backwards from %0d to %0d", time_value, value));
      end else if (difference > ticks - time_sent_ticks + SYNC_TICKS) begin
        fail($sformatf("now advanced by %0d while at most %0d ticks passed", difference,
                       ticks - time_sent_ticks));
      end
    end
    time_seen = 1'b1;
    time_value = value;
    time_sent_ticks = r.sent_ticks;
    time_reads++;
    low = value - ticks;
    high = value - r.sent_ticks + SYNC_TICKS;
    high = high - low;
    low = ((low % TIME_MOD) + TIME_MOD) % TIME_MOD;
    high = low + high;
    if (now_known && low <= offset_high && high >= offset_low) begin
      offset_low = low > offset_low ? low : offset_low;
      offset_high = high < offset_high ? high : offset_high;
    end else begin
      offset_low = low;
      offset_high = high;
      now_known = 1'b1;
    end
  endfunction

  function automatic void forget_time(bit keep_order);
    now_known = 1'b0;
    if (!keep_order) begin
      time_seen = 1'b0;
    end
  endfunction

  // expectations of reads that depend on the traffic

  function automatic bit surely_active(int l, int e);
    return slices[l].active[e] && qms[l].profile[e] == PROFILE_DEEP && qms[l].depth[e] >= 4
           && cycle > slices[l].enq_cycle[e] + QUIET_CYCLES;
  endfunction

  function automatic bit surely_inactive(int l, int e);
    return slices[l].quiet(e) && qms[l].queued(e) == 0 && !qms[l].need_enq[e]
           && qms[l].offered_enq != e;
  endfunction

  function automatic void leaf_expect(int l, int word, output logic [63:0] value,
                                      output logic [63:0] mask);
    int e;
    value = '0;
    mask = '0;
    for (int b = 0; b < 32; b++) begin
      e = word * 32 + b;
      if (surely_active(l, e)) begin
        value[b] = 1'b1;
        mask[b] = 1'b1;
      end else if (surely_inactive(l, e)) begin
        mask[b] = 1'b1;
      end
      if (slices[l].surely_paused(e, ticks)) begin
        value[32 + b] = 1'b1;
        mask[32 + b] = 1'b1;
      end else if (slices[l].surely_free(e)) begin
        mask[32 + b] = 1'b1;
      end
    end
  endfunction

  function automatic void pause_expect(int l, int e, output logic [63:0] value,
                                       output logic [63:0] mask, output longint low,
                                       output longint high);
    value = '0;
    mask = '1;
    mask[18:0] = '0;
    low = -1;
    high = -1;
    if (slices[l].surely_paused(e, ticks)) begin
      value[18] = 1'b1;
      mask[18] = 1'b1;
      if (expiry_known[l][e]) begin
        low = expiry_low[l][e];
        high = expiry_high[l][e];
      end
    end else if (slices[l].surely_free(e)) begin
      mask[18] = 1'b1;
    end
  endfunction

  function automatic void check_read(cfg_request r, logic [63:0] data);
    logic [63:0] value;
    logic [63:0] mask;
    longint low;
    longint high;
    longint expiry;
    case (r.check)
      CHECK_EXACT: begin
        if ((data & r.expect_mask) != (r.expect_data & r.expect_mask)) begin
          fail($sformatf("read of target %0d table %0d index %0d returned %h, expected %h",
                         r.target, r.table_id, r.index, data, r.expect_data));
        end
      end
      CHECK_STATE: begin
        slices[r.link].check_floor(r.ecid, data);
        if (r.low != 0 && slices[r.link].quiet(r.ecid) && qms[r.link].queued(r.ecid) == 0) begin
          slices[r.link].check_state(r.ecid, data, ticks, now_known && r.high != 0,
                                     r.sent_ticks + offset_low - SYNC_TICKS, ticks + offset_high);
        end
      end
      CHECK_LEAF: begin
        leaf_expect(r.link, r.ecid, value, mask);
        mask &= r.expect_mask;
        mask &= ~(value ^ r.expect_data);
        if ((data & mask) != (value & mask)) begin
          fail($sformatf("link %0d leaf word %0d reads %h, expected %h under mask %h", r.link,
                         r.ecid, data, value, mask));
        end
      end
      CHECK_PAUSE: begin
        pause_expect(r.link, r.ecid, value, mask, low, high);
        mask &= r.expect_mask | 64'hFFFF_FFFF_FFF8_0000;
        if ((data & mask) != (value & mask)) begin
          fail($sformatf("pause entry of link %0d E-CID %0d reads %h, expected %h under mask %h",
                         r.link, r.ecid, data, value, mask));
        end
        if (low >= 0 && r.low >= 0 && mask[18] && data[18]) begin
          expiry = longint'(data[17:0]);
          if (((expiry - low) & (TIME_MOD - 1)) > high - low + 1) begin
            fail($sformatf("pause entry of link %0d E-CID %0d has expiry %0d, expected %0d to %0d",
                           r.link, r.ecid, expiry, low & (TIME_MOD - 1), high & (TIME_MOD - 1)));
          end
        end
      end
      CHECK_TIME: time_answer(r, data);
      default: ;
    endcase
  endfunction

  // configuration answers

  function automatic void cfg_out_transfer(logic [63:0] data, bit last);
    cfg_request r;
    int status;
    int opcode;
    if (cfg.waiting.size() == 0) begin
      fail($sformatf("configuration answer %h with no request outstanding", data));
      return;
    end
    r = cfg.waiting[0];
    if (!cfg_in_data_phase) begin
      opcode = (r.opcode + OP_ANSWER) & 8'hFF;
      status = int'(data[39:32]);
      if (int'(data[63:56]) != opcode || int'(data[55:48]) != r.tag
          || int'(data[47:44]) != r.target || int'(data[43:40]) != r.table_id
          || longint'(data[31:0]) != (r.index & 64'hFFFF_FFFF)) begin
        fail($sformatf("answer header %h does not echo request %h", data, r.words[0]));
      end
      if (((r.status_mask >> status) & 1) == 0) begin
        fail($sformatf("request %h with %0d words answered with status %0d, allowed mask %b",
                       r.words[0], r.words.size(), status, r.status_mask));
      end
      cfg_status_seen |= 1 << status;
      r.status = status;
      if (status == STATUS_DONE && r.opcode == OP_READ) begin
        if (last) begin
          fail($sformatf("read answer header %h is marked last", data));
          void'(cfg.waiting.pop_front());
        end else begin
          cfg_in_data_phase = 1'b1;
        end
      end else begin
        if (!last) begin
          fail($sformatf("answer header %h without data is not marked last", data));
        end
        if (status == STATUS_DONE && r.opcode == OP_WRITE && r.target < TARGET_TOP
            && r.table_id == TABLE_PARAMS) begin
          slices[r.target].params_end(int'(r.index), ticks);
          served_mark[r.target][int'(r.index)] = deq_ready_cycles[r.target];
        end
        r.answered = 1'b1;
        void'(cfg.waiting.pop_front());
        cfg_answers++;
      end
    end else begin
      if (!last) begin
        fail($sformatf("read data %h is not marked last", data));
      end
      check_read(r, data);
      r.answer_data = data;
      r.answered = 1'b1;
      void'(cfg.waiting.pop_front());
      cfg_in_data_phase = 1'b0;
      cfg_answers++;
    end
  endfunction

  function automatic void cfg_sent(cfg_request r);
    logic [63:0] value;
    logic [63:0] mask;
    longint low;
    longint high;
    r.sent_cycle = cycle;
    r.sent_ticks = ticks;
    if (r.check == CHECK_STATE) begin
      r.low = slices[r.link].quiet(r.ecid) && qms[r.link].queued(r.ecid) == 0;
      r.high = now_known;
    end else if (r.check == CHECK_LEAF) begin
      leaf_expect(r.link, r.ecid, value, mask);
      r.expect_data = value;
      r.expect_mask = mask;
    end else if (r.check == CHECK_PAUSE) begin
      pause_expect(r.link, r.ecid, value, mask, low, high);
      r.expect_mask = mask;
      r.low = low;
      r.high = high;
    end
    cfg.waiting.push_back(r);
  endfunction

  // core reset bookkeeping

  function automatic void begin_core_reset();
    for (int l = 0; l < LINKS; l++) begin
      qms[l].reset_begin();
      deq_was_valid[l] = 1'b0;
      pause_offer[l] = 1'b0;
    end
    cfg.forget();
    cfg_in_data_phase = 1'b0;
    if (cfg_offer && cfg_word > 0) begin
      cfg_offer = 1'b0;
      cfg_word = 0;
    end else if (cfg_offer) begin
      cfg_offer = 1'b0;
      cfg_queue.push_front(cfg_current);
    end
    cfg_out_was_valid = 1'b0;
    meta_check_from = 1000000000;
    forget_time(1'b0);
  endfunction

  function automatic void end_core_reset();
    release_cycle = cycle;
    for (int l = 0; l < LINKS; l++) begin
      qms[l].reset_end();
      slices[l].reset(ticks);
      enq_ready_seen[l] = 1'b0;
      pause_ready_seen[l] = 1'b0;
      for (int e = 0; e < ECIDS; e++) begin
        served_mark[l][e] = deq_ready_cycles[l];
        expiry_known[l][e] = 1'b0;
      end
    end
    cfg_ready_seen = 1'b0;
    awaiting_ready = 1'b1;
    meta_check_from = cycle + RELEASE_SYNC + PASS_LATENCY + 2;
    resets_done++;
  endfunction

  // one core_clk edge: sample, check, update the models and drive the next cycle

  task automatic step();
    bit transfer;
    int e;
    int length;
    int quanta;
    logic [63:0] message;
    answer_t answer;
    bit had_answer;
    int enq_ecid;
    bit sampled_enq_ready [LINKS];

    cycle++;
    ticks = eff_ticks;
    for (int l = 0; l < LINKS; l++) begin
      sampled_enq_ready[l] = enq_ready[l];
    end

    // reset tracking
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        awaiting_ready = 1'b0;
        begin_core_reset();
      end
      reset_edges++;
      if (reset_edges > RESET_EDGES) begin
        for (int l = 0; l < LINKS; l++) begin
          if (enq_ready[l] || pause_ready[l] || deq_valid[l]) begin
            fail($sformatf("link %0d: ready or command valid high %0d edges into the core reset",
                           l, reset_edges));
          end
        end
        if (cfg_in_ready || cfg_out_valid || meta_out_valid) begin
          fail($sformatf("configuration or pass-through still live %0d edges into the core reset",
                         reset_edges));
        end
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      end_core_reset();
    end

    // readiness after the sweep
    if (awaiting_ready) begin
      for (int l = 0; l < LINKS; l++) begin
        if (enq_ready[l] && !enq_ready_seen[l]) begin
          enq_ready_seen[l] = 1'b1;
          if (enq_valid[l]) begin
            first_cycle_accesses++;
          end
        end
        if (pause_ready[l] && !pause_ready_seen[l]) begin
          pause_ready_seen[l] = 1'b1;
          if (pause_valid[l]) begin
            first_cycle_accesses++;
          end
        end
      end
      if (cfg_in_ready && !cfg_ready_seen) begin
        cfg_ready_seen = 1'b1;
        if (cfg_in_valid) begin
          first_cycle_accesses++;
        end
      end
      if (cycle > release_cycle + SWEEP_BOUND + RELEASE_SYNC) begin
        for (int l = 0; l < LINKS; l++) begin
          if (!enq_ready_seen[l] || !pause_ready_seen[l]) begin
            fail($sformatf("link %0d: ready not raised %0d cycles after the core reset",
                           l, cycle - release_cycle));
          end
        end
        if (!cfg_ready_seen) begin
          fail("cfg_in_ready not raised after the core reset sweep");
        end
        awaiting_ready = 1'b0;
      end
      if (cfg_ready_seen) begin
        awaiting_ready = 1'b0;
        for (int l = 0; l < LINKS; l++) begin
          if (!enq_ready_seen[l] || !pause_ready_seen[l]) begin
            awaiting_ready = 1'b1;
          end
        end
      end
    end
    if (!in_reset && cycle <= release_cycle + PASS_LATENCY && resets_done > 0 && meta_out_valid) begin
      fail("meta_out_valid high in the two cycles after the core reset");
    end

    // answer latency counts cycles with enq_ready high
    for (int l = 0; l < LINKS; l++) begin
      qms[l].age(sampled_enq_ready[l]);
    end

    // dequeue commands
    for (int l = 0; l < LINKS; l++) begin
      transfer = deq_valid[l] && deq_ready[l];
      if (deq_valid[l] && deq_data[l][31:25] != 7'd0) begin
        fail($sformatf("link %0d: dequeue command %h has reserved bits set", l, deq_data[l]));
      end
      if (deq_ready[l]) begin
        deq_ready_cycles[l]++;
      end
      if (!in_reset && deq_was_valid[l] && !deq_was_taken[l]) begin
        if (deq_valid[l] && deq_data[l] != deq_was_data[l]) begin
          fail($sformatf("link %0d: dequeue command changed from %h to %h while offered", l,
                         deq_was_data[l], deq_data[l]));
        end else if (!deq_valid[l]) begin
          e = deq_ecid(deq_was_data[l]);
          withdrawals[l]++;
          if (l == trace_link) begin
            $display("%0d: link %0d withdrawal of E-CID %0d", cycle, l, e);
          end
          if (!slices[l].withdrawal_allowed(e)) begin
            fail($sformatf("link %0d: command %h for E-CID %0d withdrawn with no pause", l,
                           deq_was_data[l], e));
          end
        end
      end
      if (deq_valid[l] && !(deq_was_valid[l] && !deq_was_taken[l])) begin
        offer_cycle[l] = cycle;
      end
      if (transfer) begin
        e = deq_ecid(deq_data[l]);
        if (l == trace_link) begin
          $display("%0d: link %0d command E-CID %0d charge %0d, token bound %0d, ticks %0d", cycle, l,
                   e, deq_length(deq_data[l]), slices[l].bound[e] / 128, ticks);
        end
        length = qms[l].on_command(e);
        if (!in_reset) begin
          if (slices[l].pause_state[e] == PAUSE_ARMED && ticks < slices[l].pause_free_tick[e]
              && cycle - slices[l].pause_cycle[e] > pause_high) begin
            pause_high = cycle - slices[l].pause_cycle[e];
          end
          slices[l].on_command(e, deq_length(deq_data[l]), offer_cycle[l], length, ticks);
          served_mark[l][e] = deq_ready_cycles[l];
        end
        deq_count[l]++;
        last_transfer[l] = cycle;
      end
      deq_was_valid[l] = deq_valid[l];
      deq_was_taken[l] = transfer;
      deq_was_data[l] = deq_data[l];
    end

    // pause messages
    for (int l = 0; l < LINKS; l++) begin
      if (pause_valid[l] && pause_ready[l]) begin
        e = int'(pause_data[l][26:16]);
        quanta = int'(pause_data[l][15:0]);
        if (l == trace_link) begin
          $display("%0d: link %0d pause E-CID %0d quanta %0d", cycle, l, e, quanta);
        end
        if (!in_reset) begin
          if (quanta > 0 && slices[l].active[e]) begin
            pauses_of_active++;
          end
          slices[l].on_pause(e, quanta, ticks);
          served_mark[l][e] = deq_ready_cycles[l];
          if (quanta > 0 && now_known) begin
            expiry_low[l][e] = ticks + offset_low - SYNC_TICKS + pause_ticks(quanta);
            expiry_high[l][e] = ticks + offset_high + pause_ticks(quanta);
            expiry_known[l][e] = 1'b1;
          end else begin
            expiry_known[l][e] = 1'b0;
          end
        end
        pause_offer[l] = 1'b0;
        pause_accepted[l] = cycle;
      end else if (pause_valid[l] && !in_reset && !awaiting_ready
                   && cycle > pause_offer_cycle[l] + 64) begin
        fail($sformatf("link %0d: pause message waited %0d cycles", l,
                       cycle - pause_offer_cycle[l]));
      end
    end

    // enqueues and answers
    for (int l = 0; l < LINKS; l++) begin
      if (enq_valid[l] && enq_ready[l]) begin
        message = enq_data[l];
        if (l == trace_link) begin
          $display("%0d: link %0d message enq %b E-CID %0d head %0d count %0d, ans %b length %0d head %0d count %0d",
                   cycle, l, message[63], int'(message[61:51]), int'(message[50:37]),
                   int'(message[36:34]), message[62], int'(message[33:20]), int'(message[19:6]),
                   int'(message[5:3]));
        end
        if (in_reset || qms[l].resetting) begin
          qms[l].offered = 1'b0;
        end else begin
          answer = qms[l].take(had_answer, enq_ecid);
          if (had_answer) begin
            if (l == trace_link) begin
              $display("%0d: link %0d answer for E-CID %0d charge %0d length %0d", cycle, l,
                       slices[l].commands[0].ecid, slices[l].commands[0].charge, answer.length);
            end
            slices[l].on_answer(answer.length, int'(message[19:6]), answer.count, ticks);
            served_mark[l][answer.ecid] = deq_ready_cycles[l];
          end
          if (enq_ecid >= 0) begin
            slices[l].on_enqueue(enq_ecid, int'(message[50:37]), int'(message[36:34]));
            served_mark[l][enq_ecid] = deq_ready_cycles[l];
          end
        end
      end
      if (slices[l].in_flight > OUTSTANDING_MAX) begin
        fail($sformatf("link %0d: %0d commands without an answer", l, slices[l].in_flight));
      end
    end

    // configuration
    if (cfg_in_valid && cfg_in_ready) begin
      cfg_word++;
      if (cfg_word == cfg_current.words.size()) begin
        cfg_offer = 1'b0;
        cfg_word = 0;
        if (!in_reset) begin
          cfg_sent(cfg_current);
        end
      end else if (random.chance(cfg_word_gap_percent)) begin
        cfg_word_gap_until = cycle + random.range(1, 6);
      end
    end
    if (!in_reset && cfg_out_was_valid && !cfg_out_was_taken
        && (!cfg_out_valid || cfg_out_data != cfg_out_was_data || cfg_out_last != cfg_out_was_last)) begin
      fail("cfg_out changed or fell while offered");
    end
    if (cfg_out_valid && cfg_out_ready && !in_reset) begin
      cfg_out_transfer(cfg_out_data, cfg_out_last);
    end
    cfg_out_was_valid = cfg_out_valid;
    cfg_out_was_taken = cfg_out_valid && cfg_out_ready;
    cfg_out_was_data = cfg_out_data;
    cfg_out_was_last = cfg_out_last;
    if (cfg_offer && !in_reset && !awaiting_ready && cycle > cfg_offer_cycle + 4000) begin
      fail("configuration word not accepted for 4000 cycles");
    end

    // pass-through bus
    for (int k = META_DEPTH - 1; k > 0; k--) begin
      meta_valid_history[k] = meta_valid_history[k - 1];
      meta_data_history[k] = meta_data_history[k - 1];
    end
    meta_valid_history[0] = meta_in_valid;
    meta_data_history[0] = meta_in_data;
    if (cycle >= meta_check_from && !in_reset) begin
      if (meta_out_valid != meta_valid_history[PASS_LATENCY]
          || meta_out_data != meta_data_history[PASS_LATENCY]) begin
        fail($sformatf("meta_out differs from meta_in two cycles earlier (valid %b, expected %b)",
                       meta_out_valid, meta_valid_history[PASS_LATENCY]));
      end
      meta_checked++;
      if (meta_out_valid) begin
        measure_pass_through();
      end
    end

    // liveness
    if (cycle % 64 == 0 && !in_reset) begin
      check_starvation();
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
    end

    // next cycle
    for (int l = 0; l < LINKS; l++) begin
      next_deq_ready[l] = cycle >= deq_low_until[l] && random.chance(deq_ready_percent[l]);
      if (in_reset || qms[l].resetting) begin
        next_enq_valid[l] = 1'b0;
      end else begin
        qms[l].compose();
        next_enq_valid[l] = qms[l].offered;
        next_enq_data[l] = qms[l].offered_word;
      end
      if (!pause_offer[l] && !in_reset && pause_ecid_queue[l].size() > 0
          && pause_after_queue[l][0] <= cycle) begin
        pause_offer[l] = 1'b1;
        pause_offer_cycle[l] = cycle;
        next_pause_data[l] = pause_word(pause_ecid_queue[l].pop_front(), pause_quanta_queue[l].pop_front());
        void'(pause_after_queue[l].pop_front());
      end
      next_pause_valid[l] = pause_offer[l];
    end
    if (!cfg_offer && !in_reset && cfg_queue.size() > 0 && !random.chance(cfg_gap_percent)) begin
      cfg_current = cfg_queue.pop_front();
      cfg_offer = 1'b1;
      cfg_word = 0;
      cfg_offer_cycle = cycle;
    end
    next_cfg_in_valid = cfg_offer && cycle >= cfg_word_gap_until;
    if (cfg_offer) begin
      next_cfg_in_data = cfg_current.words[cfg_word];
      next_cfg_in_last = cfg_word == cfg_current.words.size() - 1;
    end else begin
      next_cfg_in_data = '0;
      next_cfg_in_last = 1'b0;
    end
    next_cfg_out_ready = cycle >= cfg_out_low_until && random.chance(cfg_out_ready_percent);
    if (cycle < meta_idle_until) begin
      next_meta_in_valid = 1'b0;
    end else begin
      next_meta_in_valid = random.chance(meta_valid_percent);
      for (int k = 0; k < META_BITS / 64; k++) begin
        next_meta_in_data[k * 64 +: 64] = random.next();
      end
    end

    if (failures > 0) begin
      $display("run %s stopped at cycle %0d", test_name, cycle);
      $finish;
    end
    -> stepped;
  endtask

  // latency of one beat: the edge whose meta_in matches meta_out
  function automatic void measure_pass_through();
    int latency;
    latency = -1;
    for (int k = META_DEPTH - 1; k >= 0; k--) begin
      if (meta_valid_history[k] && meta_data_history[k] == meta_out_data) begin
        latency = k;
      end
    end
    pass_beats++;
    if (latency < 0) begin
      pass_unmatched++;
    end else begin
      pass_low = latency < pass_low ? latency : pass_low;
      pass_high = latency > pass_high ? latency : pass_high;
    end
  endfunction

  // An E-CID whose deficit is short by several quanta may wait a turn for
  // each, so the bound is taken once for every turn that it can need.
  function automatic void check_starvation();
    int e;
    int turns;
    for (int l = 0; l < LINKS; l++) begin
      if (starve_bound[l] > 0) begin
        foreach (watch_list[l][k]) begin
          e = watch_list[l][k];
          turns = slices[l].turns_needed(e, cycle);
          if (qms[l].queued(e) > 0 && slices[l].active[e] && slices[l].outstanding[e] == 0
              && slices[l].pause_state[e] == PAUSE_NONE && slices[l].surely_free(e)
              && param_rate(slices[l].params[e]) >= 16'h4000
              && param_burst(slices[l].params[e]) >= 16384
              && !slices[l].may_wait(e, cycle)
              && deq_ready_cycles[l] - served_mark[l][e] > longint'(starve_bound[l]) * turns) begin
            fail($sformatf("link %0d: E-CID %0d is active, free and backlogged but had no command for %0d cycles, with at most %0d turns needed to restore its deficit",
                           l, e, deq_ready_cycles[l] - served_mark[l][e], turns));
            served_mark[l][e] = deq_ready_cycles[l];
          end
        end
      end
    end
  endfunction

  // scenario helpers

  task automatic cycles(int number);
    repeat (number) @(stepped);
  endtask

  function automatic void watch(int l, int e);
    if (!watching[l][e]) begin
      watching[l][e] = 1'b1;
      watch_list[l].push_back(e);
      served_mark[l][e] = deq_ready_cycles[l];
    end
  endfunction

  function automatic void send_cfg(cfg_request r);
    cfg.apply(r);
    if (r.status_mask == (1 << STATUS_DONE) && r.opcode == OP_WRITE && r.target < TARGET_TOP
        && r.table_id == TABLE_PARAMS) begin
      slices[r.target].params_begin(int'(r.index), r.words[1][31:0], ticks);
      served_mark[r.target][int'(r.index)] = deq_ready_cycles[r.target];
    end
    cfg_queue.push_back(r);
  endfunction

  function automatic void write_params(int l, int e, int rate, int burst, int quantum);
    send_cfg(cfg.request(OP_WRITE, l, TABLE_PARAMS, e, 1, param_word(rate, burst, quantum)));
  endfunction

  function automatic void read_params(int l, int e);
    send_cfg(cfg.request(OP_READ, l, TABLE_PARAMS, e, 0, 0));
  endfunction

  function automatic void read_state(int l, int e);
    cfg_request r;
    r = cfg.request(OP_READ, l, TABLE_STATE, e, 0, 0);
    r.check = CHECK_STATE;
    send_cfg(r);
  endfunction

  function automatic void read_leaf(int l, int word);
    cfg_request r;
    r = cfg.request(OP_READ, l, TABLE_LEAF, word, 0, 0);
    r.check = CHECK_LEAF;
    r.link = l;
    r.ecid = word;
    send_cfg(r);
  endfunction

  function automatic void read_pause(int l, int e);
    cfg_request r;
    r = cfg.request(OP_READ, TARGET_TOP, TABLE_PAUSE, l * ECIDS + e, 0, 0);
    r.check = CHECK_PAUSE;
    r.link = l;
    r.ecid = e;
    send_cfg(r);
  endfunction

  function automatic void read_time();
    cfg_request r;
    r = cfg.request(OP_READ, TARGET_TOP, TABLE_TIME, 0, 0, 0);
    r.check = CHECK_TIME;
    send_cfg(r);
  endfunction

  function automatic bit cfg_idle();
    return cfg_queue.size() == 0 && !cfg_offer && cfg.waiting.size() == 0;
  endfunction

  task automatic wait_cfg(int limit);
    int start;
    start = cycle;
    while (!cfg_idle()) begin
      if (cycle > start + limit) begin
        fail($sformatf("configuration answers still owed after %0d cycles (%0d queued, %0d waiting)",
                       limit, cfg_queue.size(), cfg.waiting.size()));
      end
      cycles(1);
    end
  endtask

  function automatic void send_pause(int l, int e, int quanta, int delay);
    pause_ecid_queue[l].push_back(e);
    pause_quanta_queue[l].push_back(quanta);
    pause_after_queue[l].push_back(cycle + delay);
  endfunction

  task automatic wait_pauses(int limit);
    int start;
    start = cycle;
    for (int l = 0; l < LINKS; l++) begin
      while (pause_ecid_queue[l].size() > 0 || pause_offer[l]) begin
        if (cycle > start + limit) begin
          fail($sformatf("link %0d: pause messages not accepted", l));
        end
        cycles(1);
      end
    end
  endtask

  function automatic void traffic(int l, int e, int kind, int frames_deep, int mix, int low, int high);
    watch(l, e);
    qms[l].mix[e] = mix;
    qms[l].length_low[e] = low;
    qms[l].length_high[e] = high;
    qms[l].set_profile(e, kind, frames_deep);
  endfunction

  function automatic int pick_ecid(int l, int low, int high);
    int e;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      e = random.range(low, high);
      if (!watching[l][e]) begin
        return e;
      end
    end
    return low;
  endfunction

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    cycles(1);
    while (awaiting_ready || in_reset || !core_rst_n) begin
      if (cycle > start + limit) begin
        fail("ports not ready after the reset");
      end
      cycles(1);
    end
  endtask

  task automatic core_reset(real length);
    #(random.below(1000) * core_period / 1000.0);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic both_resets(real core_length, real ts_length);
    #(random.below(1000) * core_period / 1000.0);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    if (core_length < ts_length) begin
      #(core_length);
      core_rst_n = 1'b1;
      #(ts_length - core_length);
      ts_rst_n = 1'b1;
    end else begin
      #(ts_length);
      ts_rst_n = 1'b1;
      #(core_length - ts_length);
      core_rst_n = 1'b1;
    end
    forget_time(1'b0);
  endtask

  function automatic real core_reset_length();
    return CORE_RESET_CYCLES * core_period + 0.002;
  endfunction

  function automatic real ts_reset_length();
    real length;
    length = TS_RESET_TICKS * TS_PERIOD + 0.002;
    if (length < CORE_RESET_CYCLES * core_period + 0.002) begin
      length = CORE_RESET_CYCLES * core_period + 0.002;
    end
    return length;
  endfunction

  // power-up reset of both domains
  task automatic bring_up();
    clocks_on = 1'b1;
    #(30.0 + random.below(1000) * TS_PERIOD / 1000.0);
    ts_rst_n = 1'b1;
    #(random.below(1000) * core_period / 1000.0);
    core_rst_n = 1'b1;
    wait_ready(SWEEP_BOUND + 200);
    read_time();
    read_time();
  endtask

  // a second reset after the parameters are written, so that every token
  // count starts from the sweep's zero under known parameters.
  task automatic clean_reset();
    wait_cfg(20000);
    cycles(4);
    core_reset(core_reset_length());
    wait_ready(SWEEP_BOUND + 200);
    read_time();
    read_time();
  endtask

  function automatic void stop_all_traffic();
    for (int l = 0; l < LINKS; l++) begin
      qms[l].stop_traffic();
    end
  endfunction

  // queues that their own parameters would hold up for long get the full rate
  // and burst. A frame longer than the burst would never be served.
  function automatic bit slow_to_drain(int l, int e);
    longint bytes;
    int longest;
    bytes = 0;
    longest = 0;
    foreach (qms[l].frames[e][k]) begin
      bytes += qms[l].frames[e][k];
      longest = qms[l].frames[e][k] > longest ? qms[l].frames[e][k] : longest;
    end
    if (bytes == 0) begin
      return 1'b0;
    end
    return param_burst(slices[l].params[e]) < longest + LENGTH_MAX
           || bytes * 128 > longint'(param_rate(slices[l].params[e])) * 2500;
  endfunction

  task automatic drain(int limit);
    int start;
    bit busy;
    int l_busy;
    int e_busy;
    for (int l = 0; l < LINKS; l++) begin
      qms[l].stop_traffic();
      qms[l].hold_answers = 1'b0;
      qms[l].quiet = 1'b0;
      qms[l].late_percent = 0;
      qms[l].latency_low = 1;
      qms[l].latency_high = ANSWER_LATENCY;
      deq_ready_percent[l] = 100;
      deq_low_until[l] = 0;
      foreach (watch_list[l][k]) begin
        if (slices[l].pause_state[watch_list[l][k]] == PAUSE_ARMED) begin
          send_pause(l, watch_list[l][k], 0, 0);
        end
        if (slow_to_drain(l, watch_list[l][k])) begin
          write_params(l, watch_list[l][k], 16'hFFFF, 255,
                       int'(slices[l].params[watch_list[l][k]][7:0]));
        end
      end
    end
    cfg_out_ready_percent = 100;
    cfg_out_low_until = 0;
    start = cycle;
    do begin
      cycles(16);
      busy = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        if (!qms[l].idle() || slices[l].in_flight > 0) begin
          busy = 1'b1;
          l_busy = l;
        end
      end
      if (busy && cycle > start + limit) begin
        e_busy = -1;
        for (int e = 0; e < ECIDS; e++) begin
          if (e_busy < 0 && qms[l_busy].queued(e) > 0) begin
            e_busy = e;
          end
        end
        fail($sformatf("link %0d not drained after %0d cycles: %0d frames queued (E-CID %0d active %b paused %0d), %0d answers owed",
                       l_busy, limit, qms[l_busy].total_queued(), e_busy,
                       e_busy >= 0 ? slices[l_busy].active[e_busy] : 0,
                       e_busy >= 0 ? slices[l_busy].pause_state[e_busy] : 0,
                       slices[l_busy].in_flight));
        cycles(1);
      end
    end while (busy);
    wait_cfg(4000);
  endtask

  // reads every watched E-CID's state once it is quiet
  task automatic read_quiet_states(int most);
    int number;
    cycles(QUIET_CYCLES + 8);
    read_time();
    number = 0;
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        if (number < most) begin
          read_state(l, watch_list[l][k]);
          number++;
        end
      end
    end
    read_time();
    wait_cfg(20000);
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic finish_run();
    wait_cfg(20000);
    cycles(8);
    $display("run %s: %0d cycles, commands %0d %0d %0d %0d, withdrawals %0d, accesses in the first ready cycle %0d, configuration answers %0d, pass-through checks %0d, exact token checks %0d",
             test_name, cycle, deq_count[0], deq_count[1], deq_count[2], deq_count[3],
             withdrawals[0] + withdrawals[1] + withdrawals[2] + withdrawals[3],
             first_cycle_accesses, cfg_answers, meta_checked, exact_checked);
    if (idle_checked > 0) begin
      $display("run %s: idle token checks %0d", test_name, idle_checked);
    end
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "pause" && pauses_of_active > 0) begin
      $display("FIGURE pause_bound_cycles %0d", pause_high);
    end
    if (pass_beats > 0 && pass_unmatched == 0 && pass_low == pass_high) begin
      $display("FIGURE pass_through_cycles %0d", pass_low);
    end else begin
      fail($sformatf("pass-through latency over %0d beats ranges from %0d to %0d cycles, %0d beats unmatched",
                     pass_beats, pass_low, pass_high, pass_unmatched));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // measured rate of commands over a window, lowest link first
  task automatic measure(int window, output real lowest, output real rates [LINKS]);
    longint start_count [LINKS];
    for (int l = 0; l < LINKS; l++) begin
      start_count[l] = deq_count[l];
    end
    cycles(window);
    lowest = 1.0e9;
    for (int l = 0; l < LINKS; l++) begin
      rates[l] = real'(deq_count[l] - start_count[l]) / real'(window);
      if (rates[l] < lowest) begin
        lowest = rates[l];
      end
    end
  endtask

  function automatic void setup_link_params(int l, int e, int rate, int burst, int quantum);
    watch(l, e);
    write_params(l, e, rate, burst, quantum);
  endfunction

  function automatic cfg_request capture_state(int l, int e);
    cfg_request r;
    r = cfg.request(OP_READ, l, TABLE_STATE, e, 0, 0);
    send_cfg(r);
    return r;
  endfunction

  // exact tokens: a state read while the E-CID is idle, and a second one later.
  // in between the tokens change by the refill over the two stamps plus the
  // charges less the true lengths, unless a cap or saturation could have acted.
  function automatic cfg_request exact_begin(int l, int e);
    slices[l].exact_sum[e] = 0;
    slices[l].exact[e] = 1'b1;
    return capture_state(l, e);
  endfunction

  function automatic void exact_end(int l, int e, cfg_request first, cfg_request last);
    state_t first_state;
    state_t last_state;
    longint delta;
    longint elapsed;
    longint expected;
    int rate;
    int wrap;
    void'(slices[l].refilled(e, ticks));
    rate = param_rate(slices[l].params[e]);
    wrap = rate * STAMP_MOD / 128;
    first_state = state_decode(first.answer_data);
    last_state = state_decode(last.answer_data);
    elapsed = last.sent_ticks - first.sent_ticks;
    delta = (last_state.stamp - first_state.stamp) & (STAMP_MOD - 1);
    delta += STAMP_MOD * ((elapsed - delta + STAMP_MOD / 2) / STAMP_MOD);
    expected = first_state.tokens + refill_bytes(rate, first_state.stamp, first_state.stamp + delta)
               + slices[l].exact_sum[e];
    if (!first.answered || !last.answered) begin
      fail($sformatf("link %0d: state reads of E-CID %0d not answered", l, e));
    end else if (!slices[l].exact[e]) begin
      $display("link %0d: tokens of E-CID %0d may have met the burst, so they are bounded only", l,
               e);
    end else if (wrap > 0 && last_state.tokens < expected
                 && (expected - last_state.tokens) % wrap == 0) begin
      fail($sformatf("link %0d: E-CID %0d tokens %0d after %0d ticks, expected %0d, so a refill lost the earnings of %0d x %0d ticks, a whole wrap of the refill time (%0d bytes at rate field %0d)",
                     l, e, last_state.tokens, delta, expected,
                     (expected - last_state.tokens) / wrap, STAMP_MOD, wrap, rate));
    end else if (last_state.tokens != expected) begin
      fail($sformatf("link %0d: E-CID %0d tokens %0d after %0d ticks, expected %0d from %0d, refill %0d and charges less true lengths %0d",
                     l, e, last_state.tokens, delta, expected, first_state.tokens,
                     refill_bytes(rate, first_state.stamp, first_state.stamp + delta),
                     slices[l].exact_sum[e]));
    end else begin
      exact_checked++;
    end
  endfunction

  int exact_checked = 0;

  // idle E-CIDs, never enqueued, whose tokens follow the refill rule exactly
  // between two state reads: the earnings over the two stamps, capped at the
  // burst. Tokens above the burst from older parameters drop to it.
  int idle_ids [LINKS][$];
  cfg_request idle_reads [LINKS][$];
  int idle_checked = 0;

  function automatic void idle_choose(int l, int bank, int number);
    int e;
    for (int k = 0; k < number; k++) begin
      do begin
        e = 16 * random.below(ECIDS / 16) + bank;
      end while (watching[l][e]);
      setup_link_params(l, e, 16'h0080 + 16'h0111 * random.below(16), random.chance(25) ? 8 : 255,
                        0);
      idle_ids[l].push_back(e);
    end
  endfunction

  function automatic void idle_round();
    cfg_request r;
    for (int l = 0; l < LINKS; l++) begin
      foreach (idle_ids[l][k]) begin
        r = cfg.request(OP_READ, l, TABLE_STATE, idle_ids[l][k], 0, 0);
        r.check = CHECK_STATE;
        send_cfg(r);
        idle_reads[l].push_back(r);
      end
    end
  endfunction

  function automatic void idle_compare(int l, int e, cfg_request first, cfg_request last);
    state_t a;
    state_t b;
    longint elapsed;
    longint delta;
    longint expected;
    int rate;
    int burst;
    bit matched;
    if (!first.answered || !last.answered) begin
      fail($sformatf("link %0d: state reads of idle E-CID %0d not answered", l, e));
      return;
    end
    a = state_decode(first.answer_data);
    b = state_decode(last.answer_data);
    rate = param_rate(slices[l].params[e]);
    burst = param_burst(slices[l].params[e]);
    elapsed = last.sent_ticks - first.sent_ticks;
    matched = 1'b0;
    expected = 0;
    for (delta = (b.stamp - a.stamp) & (STAMP_MOD - 1); delta <= elapsed + REFILL_INTERVAL + 64;
         delta += STAMP_MOD) begin
      if (delta + REFILL_INTERVAL + 64 >= elapsed) begin
        expected = longint'(a.tokens) + refill_bytes(rate, a.stamp, a.stamp + delta);
        expected = expected > burst ? burst : expected;
        matched |= b.tokens == expected;
      end
    end
    if (!matched) begin
      fail($sformatf("link %0d: idle E-CID %0d went from %0d tokens at stamp %0d to %0d at stamp %0d with rate field %0d and burst %0d, expected %0d",
                     l, e, a.tokens, a.stamp, b.tokens, b.stamp, rate, burst, expected));
    end
    idle_checked++;
  endfunction

  task automatic idle_finish();
    int number;
    wait_cfg(20000);
    for (int l = 0; l < LINKS; l++) begin
      number = idle_ids[l].size();
      for (int k = number; k < idle_reads[l].size(); k++) begin
        idle_compare(l, idle_ids[l][k % number], idle_reads[l][k - number], idle_reads[l][k]);
      end
    end
  endtask

  function automatic int median(int values [$]);
    values.sort();
    return values.size() > 0 ? values[values.size() / 2] : 0;
  endfunction

  // sustained workload

  bit background_on = 1'b0;
  int running = 0;

  task automatic workload_background(int l, int chosen [$]);
    int e;
    int gap;
    while (background_on) begin
      gap = random.range(200, 400);
      cycles(gap);
      if (!background_on) begin
        break;
      end
      e = chosen[random.below(chosen.size())];
      if (slices[l].pause_state[e] == PAUSE_NONE) begin
        send_pause(l, e, random.range(100, 2000), 0);
        fork
          begin
            cycles(random.range(40, 200));
            send_pause(l, e, 0, 0);
          end
        join_none
      end
      if (l == 0) begin
        read_time();
        read_params(random.below(LINKS), chosen[random.below(chosen.size())]);
        read_state(random.below(LINKS), chosen[random.below(chosen.size())]);
      end
    end
  endtask

  task automatic run_workload();
    int chosen [LINKS][$];
    int e;
    real lowest;
    real rates [LINKS];
    watchdog_cycles = 40000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 96; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        chosen[l].push_back(e);
        setup_link_params(l, e, random.range(16'hA000, 16'hFFFF), random.range(64, 255),
                          random.range(24, 255));
      end
    end
    wait_cfg(10000);
    for (int l = 0; l < LINKS; l++) begin
      qms[l].readd_low = 0;
      qms[l].readd_high = 30;
      foreach (chosen[l][k]) begin
        if (k < 80) begin
          traffic(l, chosen[l][k], PROFILE_DEEP, random.range(8, 12), MIX_IMIX, 64, 1518);
        end else begin
          traffic(l, chosen[l][k], PROFILE_ONE, 1, MIX_FIXED, 64, 64);
        end
      end
      starve_bound[l] = 12000;
    end
    background_on = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int list [$] = chosen[l];
      fork
        workload_background(link, list);
      join_none
    end
    cycles(800);
    measure(5000, lowest, rates);
    $display("decisions per cycle by link: %0.3f %0.3f %0.3f %0.3f", rates[0], rates[1], rates[2],
             rates[3]);
    print_figure("decisions_per_cycle", lowest);
    background_on = 1'b0;
    cycles(420);
    drain(30000);
  endtask

  // one busy E-CID per link

  // A lone E-CID may miss a cycle with pb_deq_ready high only when its
  // commands without an answer have reached its packet count, or when its
  // deficit with two quanta added stays below its head length.
  function automatic void check_lone_miss(int l, int e);
    longint deficit;
    int head;
    int quantum;
    int open;
    if (!slices[l].active[e] || !slices[l].surely_free(e) || slices[l].may_wait(e, cycle)) begin
      return;
    end
    head = slices[l].head_high(e, cycle);
    if (slices[l].tokens_low(e) < head) begin
      return;
    end
    open = slices[l].outstanding[e] + slices[l].recent_answers(e, cycle - CORRECTION_DELAY);
    if (open >= slices[l].count[e]) begin
      return;
    end
    deficit = slices[l].deficit_low(e, cycle);
    quantum = slices[l].quantum_at_enq[e];
    if (deficit + 2 * quantum < head) begin
      return;
    end
    fail($sformatf("link %0d: E-CID %0d alone had no command in cycle %0d with pb_deq_ready high, with %0d commands without an answer seen, packet count %0d, deficit at least %0d and head %0d, which two quanta of %0d cover",
                   l, e, cycle, open, slices[l].count[e], deficit, head, quantum));
  endfunction

  localparam int EMPTYING_ECIDS = 3;
  localparam int EMPTYING_ROUNDS = 16;
  localparam int EMPTYING_LATENCY = 24;

  task automatic run_one_busy();
    int x [LINKS];
    int gaps [LINKS];
    int quanta [LINKS];
    int longest [LINKS];
    int long_low [LINKS];
    int long_high [LINKS];
    int long_depth [LINKS];
    int emptying [$];
    real lowest;
    real rates [LINKS];
    watchdog_cycles = 24000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      x[l] = pick_ecid(l, 0, ECIDS - 1);
      setup_link_params(l, x[l], 16'hFFFF, 255, 3);
      slices[l].deficit_check[x[l]] = 1'b1;
      gaps[l] = 0;
    end
    wait_cfg(4000);
    qms[0].fixed_latency_ecid = x[0];
    qms[1].latency_low = 1;
    qms[1].latency_high = ANSWER_LATENCY;
    qms[2].latency_low = 1;
    qms[2].latency_high = 1;
    qms[3].latency_low = ANSWER_LATENCY - 1;
    qms[3].latency_high = ANSWER_LATENCY;

    // messages with neither flag fill the gaps between answers, with the
    // ignored fields set at random
    for (int l = 1; l < LINKS; l += 2) begin
      qms[l].empty_percent = 50;
      qms[l].garbage = 1'b1;
    end
    for (int l = 0; l < LINKS; l++) begin
      traffic(l, x[l], PROFILE_DEEP, 12, MIX_FIXED, 64, 64);
      starve_bound[l] = 200;
    end
    cycles(300);

    // a few pauses and resumes before the measured window, some of them
    // meeting a command that waits on a low pb_deq_ready
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int ecid = x[l];
      running++;
      fork
        begin
          pause_rounds(link, ecid, 4, 40);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end
    cycles(100);
    for (int k = 0; k < 3000; k++) begin
      cycles(1);
      for (int l = 0; l < LINKS; l++) begin
        if (last_transfer[l] != cycle) begin
          gaps[l]++;
          if (gaps[l] == 1) begin
            fail($sformatf("link %0d: E-CID %0d alone and backlogged had no command in cycle %0d",
                           l, x[l], cycle));
          end
        end
      end
    end
    lowest = 1.0;
    for (int l = 0; l < LINKS; l++) begin
      rates[l] = 1.0 - real'(gaps[l]) / 3000.0;
      lowest = rates[l] < lowest ? rates[l] : lowest;
    end
    print_figure("one_busy_decisions_per_cycle", lowest);

    // pb_deq_ready low at random on the links whose empty messages carry
    // random fields, after withdrawals there. The lone E-CID must still
    // take every cycle in which pb_deq_ready is high.
    for (int l = 1; l < LINKS; l += 2) begin
      automatic int link = l;
      automatic int ecid = x[l];
      running++;
      fork
        begin
          withdraw_rounds(link, ecid, 3);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end

    // head lengths of 64 to 256 bytes on links 1 and 3, so that answers
    // change the head length while a command waits on a low pb_deq_ready
    for (int l = 1; l < LINKS; l += 2) begin
      qms[l].mix[x[l]] = MIX_UNIFORM;
      qms[l].length_high[x[l]] = 256;
    end
    cycles(100);
    deq_ready_percent[1] = 60;
    deq_ready_percent[3] = 60;
    cycles(2);
    for (int l = 1; l < LINKS; l += 2) begin
      if (!slices[l].deficit_known[x[l]]) begin
        fail($sformatf("link %0d: the deficit of E-CID %0d is not known to the bench", l, x[l]));
      end
    end
    for (int k = 0; k < 3000; k++) begin
      cycles(1);
      for (int l = 1; l < LINKS; l += 2) begin
        if (deq_ready[l] && last_transfer[l] != cycle) begin
          check_lone_miss(l, x[l]);
        end
      end
    end
    deq_ready_percent[1] = 100;
    deq_ready_percent[3] = 100;
    drain(4000);

    // one frame at a time, enqueued again with the answer that empties the
    // queue or a few cycles after it, and frames longer than the quantum
    quanta = '{3, 0, 31, 255};
    longest = '{1024, 512, 2048, LENGTH_MAX};
    for (int l = 0; l < LINKS; l++) begin
      write_params(l, x[l], 16'hFFFF, 255, quanta[l]);
    end
    wait_cfg(4000);
    for (int l = 0; l < LINKS; l++) begin
      qms[l].fixed_latency_ecid = -1;
      qms[l].latency_low = 1;
      qms[l].latency_high = ANSWER_LATENCY;
      qms[l].readd_low = 0;
      qms[l].readd_high = l;
      traffic(l, x[l], PROFILE_ONE, 1, MIX_UNIFORM, 64, longest[l]);
      starve_bound[l] = 2000;
    end
    cycles(1500);
    drain(4000);

    // frames far longer than two quanta of 64 bytes, so that each command
    // waits for several self-advances, with back-pressure on three links.
    // The state word is read back while the E-CID is paused. Queues kept at
    // one or two frames make every charge exact, and the floor check then
    // holds the deficit and the tokens at 0 or above.
    long_low = '{64, 64, 64, 64};
    long_high = '{1500, 9000, 1500, 2100};
    long_depth = '{1, 1, 3, 2};
    for (int l = 0; l < LINKS; l++) begin
      write_params(l, x[l], 16'hFFFF, 255, 0);
    end
    wait_cfg(4000);
    deq_ready_percent[1] = 70;
    deq_ready_percent[2] = 50;
    deq_ready_percent[3] = 50;
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int ecid = x[l];
      qms[l].readd_high = 0;
      traffic(l, x[l], PROFILE_DEEP, long_depth[l], MIX_UNIFORM, long_low[l],
              long_high[l]);
      starve_bound[l] = 0;
      running++;
      fork
        begin
          floor_rounds(link, ecid, link == 3 ? 24 : 6);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end
    drain(6000);
    read_quiet_states(16);

    // three E-CIDs of link 2 at quantum field 0 with one frame of 512 to
    // 1,024 bytes at a time, enqueued again with the answer that empties the
    // queue. Late answers keep the E-CIDs turning while a command is owed, so
    // that a turn can begin in the cycle of an enqueue. The last commands are
    // answered at the least latency, so that few quanta are added after them,
    // and with exact charges no idle state read may show a negative deficit.
    emptying.push_back(x[2]);
    for (int k = 1; k < EMPTYING_ECIDS; k++) begin
      emptying.push_back(pick_ecid(2, 0, ECIDS - 1));
      setup_link_params(2, emptying[k], 16'hFFFF, 255, 0);
    end
    wait_cfg(4000);
    foreach (emptying[k]) begin
      slices[2].deficit_check[emptying[k]] = 1'b1;
    end
    watchdog_cycles += EMPTYING_ROUNDS * 600;
    qms[2].readd_high = 0;
    for (int round = 0; round < EMPTYING_ROUNDS; round++) begin
      qms[2].latency_low = ANSWER_LATENCY + 1;
      qms[2].latency_high = EMPTYING_LATENCY;
      foreach (emptying[k]) begin
        traffic(2, emptying[k], PROFILE_ONE, 1, MIX_UNIFORM, 512, 1024);
      end
      cycles(random.range(40, 120));
      qms[2].stop_traffic();
      qms[2].latency_low = 1;
      qms[2].latency_high = 1;
      while (!qms[2].idle() || slices[2].in_flight > 0) begin
        cycles(1);
      end
      cycles(QUIET_CYCLES + 8);
      foreach (emptying[k]) begin
        read_state(2, emptying[k]);
      end
      wait_cfg(4000);
    end
    drain(4000);
  endtask

  // state reads of a busy E-CID while it is paused
  task automatic floor_rounds(int l, int e, int rounds);
    int previous;
    for (int k = 0; k < rounds; k++) begin
      cycles(random.range(10, 80));
      previous = pause_accepted[l];
      send_pause(l, e, 65535, 0);
      while (pause_accepted[l] == previous) begin
        cycles(1);
      end
      previous = pause_accepted[l];
      cycles(40);
      read_state(l, e);
      cycles(random.range(10, 40));
      send_pause(l, e, 0, 0);
      while (pause_accepted[l] == previous) begin
        cycles(1);
      end
    end
  endtask

  // many E-CIDs with one frame each, in three forms: one E-CID in every
  // leaf word (links 0 and 3), every E-CID of one leaf word (link 1) and
  // two E-CIDs in each of 32 leaf words (link 2)

  task automatic run_one_frame();
    int word;
    int first;
    int second;
    int e;
    real lowest;
    real rates [LINKS];
    watchdog_cycles = 20000;
    bring_up();
    for (int w = 0; w < LEAF_WORDS; w++) begin
      setup_link_params(0, w * 32 + random.below(32), 16'hFFFF, 255, random.below(4));
      setup_link_params(3, w * 32 + (w * 7) % 32, 16'hFFFF, 255, random.below(4));
    end
    word = random.below(LEAF_WORDS);
    for (int b = 0; b < 32; b++) begin
      setup_link_params(1, word * 32 + b, 16'hFFFF, 255, random.below(4));
    end
    for (int k = 0; k < 32; k++) begin
      word = 2 * k + random.below(2);
      first = random.below(32);
      second = (first + random.range(1, 31)) % 32;
      setup_link_params(2, word * 32 + first, 16'hFFFF, 255, random.below(4));
      setup_link_params(2, word * 32 + second, 16'hFFFF, 255, random.below(4));
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        e = watch_list[l][k];
        traffic(l, e, PROFILE_ONE, 1, MIX_FIXED, 64, 64);
      end
      starve_bound[l] = 2000;
    end
    cycles(400);
    measure(3000, lowest, rates);
    $display("frames per cycle by link: %0.3f %0.3f %0.3f %0.3f", rates[0], rates[1], rates[2],
             rates[3]);
    print_figure("frames_per_cycle", lowest);
    print_figure("one_frame_word_frames_per_cycle", rates[1]);
    print_figure("one_frame_pairs_frames_per_cycle", rates[2]);

    // enqueues sent some cycles after the answer that empties the queue, so
    // that most messages carry an activation and a clear for different words.
    // Some E-CIDs get no more frames while the others go on, and their leaf
    // bits are read back with the traffic still running.
    for (int l = 0; l < LINKS; l++) begin
      qms[l].readd_low = 1;
      qms[l].readd_high = 40;
    end
    cycles(500);
    for (int round = 0; round < 6; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        foreach (watch_list[l][k]) begin
          if (random.chance(10)) begin
            qms[l].profile[watch_list[l][k]] = PROFILE_NONE;
          end
        end
      end
      cycles(250);
    end
    cycles(QUIET_CYCLES + 8);
    for (int l = 0; l < LINKS; l++) begin
      for (int w = 0; w < LEAF_WORDS; w++) begin
        read_leaf(l, w);
      end
    end
    wait_cfg(8000);
    drain(4000);

    // every queue is empty now, so every leaf word reads zero
    cycles(QUIET_CYCLES + 8);
    for (int l = 0; l < LINKS; l++) begin
      for (int w = 0; w < LEAF_WORDS; w++) begin
        read_leaf(l, w);
      end
    end
    wait_cfg(8000);
  endtask

  // every backlogged E-CID in one state bank

  function automatic int param_memory(int e);
    return (e ^ (e >> 4) ^ (e >> 8)) & 3;
  endfunction

  // shaped E-CIDs of one bank that run short of tokens, so that their words
  // keep passing through the write-back queue, while parameter writes for
  // idle E-CIDs of the same bank carry the full rate. A written word that
  // reached an entry of another E-CID would raise that E-CID's refill, and
  // the token bound of its commands would fail.
  function automatic int unwatched_in_bank(int l, int bank);
    int count = 0;
    for (int e = bank; e < ECIDS; e += 16) begin
      count += !watching[l][e];
    end
    return count;
  endfunction

  // the bank needs 36 E-CIDs that no earlier run watches, because run
  // one_bank may have taken every E-CID of one bank
  task automatic written_neighbours();
    int bank [LINKS];
    int shaped [LINKS][$];
    int idle [LINKS][$];
    int e;
    int l;
    int start;
    for (int l = 0; l < LINKS; l++) begin
      do begin
        bank[l] = random.below(16);
      end while (unwatched_in_bank(l, bank[l]) < 36);
      for (int k = 0; k < 12; k++) begin
        do begin
          e = 16 * random.below(ECIDS / 16) + bank[l];
        end while (watching[l][e] || e inside {shaped[l]});
        shaped[l].push_back(e);
        setup_link_params(l, e, 16'h0800, 255, 0);
      end
      for (int k = 0; k < 24; k++) begin
        do begin
          e = 16 * random.below(ECIDS / 16) + bank[l];
        end while (watching[l][e] || e inside {shaped[l]} || e inside {idle[l]});
        idle[l].push_back(e);
      end
    end
    clean_reset();
    watchdog_cycles = cycle + 16000;
    for (int l = 0; l < LINKS; l++) begin
      starve_bound[l] = 0;
      foreach (shaped[l][k]) begin
        traffic(l, shaped[l][k], PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
      end
    end
    start = cycle;
    while (cycle < start + 3000) begin
      if (cfg_idle()) begin
        l = random.below(LINKS);
        write_params(l, idle[l][random.below(idle[l].size())], 16'hFFFF, 255, random.below(4));
      end
      cycles(1);
    end
    drain(8000);
  endtask

  task automatic run_one_bank();
    int bank [LINKS];
    int number;
    int e;
    int memory;
    int busy [LINKS][$];
    int others [LINKS][$];
    longint start;
    real lowest;
    real rates [LINKS];
    watchdog_cycles = 48000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      bank[l] = random.below(16);
      number = (l % 2 == 0) ? 128 : 64;
      for (int k = 0; k < number; k++) begin
        setup_link_params(l, bank[l] + 16 * k, 16'hFFFF, 255,
                          l == 1 ? random.range(23, 255) : random.below(8));
      end
    end
    wait_cfg(8000);
    for (int l = 0; l < LINKS; l++) begin
      qms[l].readd_low = 0;
      qms[l].readd_high = 0;
      foreach (watch_list[l][k]) begin
        e = watch_list[l][k];
        if (l == 0 || (l == 3 && k % 2 == 0)) begin
          traffic(l, e, PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
          slices[l].fair[e] = 1'b1;
        end else if (l == 1) begin
          traffic(l, e, PROFILE_DEEP, 10, MIX_IMIX, 64, 1518);
        end else begin
          traffic(l, e, PROFILE_ONE, 1, MIX_FIXED, 64, 64);
        end
      end
      starve_bound[l] = 6000;
    end

    // idle E-CIDs in the busy bank where it has room, and in another bank,
    // read again after more than the background refill interval of traffic
    for (int l = 0; l < LINKS; l++) begin
      if (l % 2 == 1) begin
        idle_choose(l, bank[l], 3);
      end
      idle_choose(l, (bank[l] + random.range(1, 15)) % 16, 2);
    end
    wait_cfg(2000);
    idle_round();
    cycles(400);
    for (int l = 0; l < LINKS; l++) begin
      slices[l].fair_enable = 1'b1;
    end
    measure(3000, lowest, rates);
    $display("decisions per cycle in one bank by link: %0.3f %0.3f %0.3f %0.3f", rates[0],
             rates[1], rates[2], rates[3]);
    print_figure("one_bank_decisions_per_cycle", lowest);
    while (eff_ticks < idle_reads[0][0].sent_ticks + REFILL_INTERVAL + 128) begin
      cycles(16);
    end
    for (int l = 0; l < LINKS; l++) begin
      slices[l].fair_enable = 1'b0;
    end
    idle_round();
    wait_cfg(4000);
    drain(8000);
    idle_finish();

    // Every backlogged E-CID of a link in one state bank and one parameter
    // memory, with one 64-byte command per turn, so that the prefetch reads
    // them at nearly every edge and the background pass reaches the other
    // words of the bank by its overdue visits alone. The second round takes
    // the bank of the complementary number, which meets each bank select bit
    // at both values.
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        bank[l] = round == 0 ? (bank[l] + random.range(1, 15)) % 16 : 15 - bank[l];
        memory = random.below(4);
        busy[l].delete();
        others[l].delete();
        for (int w = 0; w < ECIDS / 16; w++) begin
          e = 16 * w + bank[l];
          if (param_memory(e) == memory) begin
            busy[l].push_back(e);
            setup_link_params(l, e, 16'hFFFF, 255, 0);
          end else begin
            others[l].push_back(e);
          end
        end
      end
      wait_cfg(8000);
      start = eff_ticks;
      for (int l = 0; l < LINKS; l++) begin
        foreach (busy[l][k]) begin
          traffic(l, busy[l][k], PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
          slices[l].fair[busy[l][k]] = 1'b1;
        end
        starve_bound[l] = 2000;
      end
      cycles(400);
      for (int l = 0; l < LINKS; l++) begin
        slices[l].fair_enable = 1'b1;
      end
      while (eff_ticks < start + REFILL_INTERVAL + 128) begin
        cycles(16);
      end

      // the other words' last refill times, read while the traffic runs
      read_time();
      for (int l = 0; l < LINKS; l++) begin
        for (int k = 0; k < 8; k++) begin
          read_state(l, others[l][random.below(others[l].size())]);
        end
      end
      read_time();
      wait_cfg(8000);
      for (int l = 0; l < LINKS; l++) begin
        slices[l].fair_enable = 1'b0;
      end
      drain(8000);
    end
  endtask

  // long and short frames with the longest answer latency

  // parameter reads of idle E-CIDs that share the low bits of busy ones, so
  // that they meet the candidate reads in the same table bank
  task automatic neighbour_reads(int l, int neighbours [$]);
    while (background_on) begin
      foreach (neighbours[k]) begin
        read_params(l, neighbours[k]);
      end
      wait_cfg(4000);
    end
  endtask

  localparam int TURNING_ECIDS = 10;

  // eight E-CIDs of one frame each take one command, their answers are held
  // and each is paused, so that the write-back queue keeps all eight words,
  // one in each of its first eight entries, for longer than the wrap of the
  // last refill time. Tokens stay below the burst, so that a word that no
  // refill met in that time shows the lost earnings in the exact count.
  task automatic paused_held_words();
    int held [LINKS][$];
    cfg_request first [LINKS][$];
    cfg_request last [LINKS][$];
    longint from;
    int e;
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 8; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        watch(l, e);
        held[l].push_back(e);
        write_params(l, e, 16'h1000, 255, 0);
      end
    end
    clean_reset();
    watchdog_cycles = cycle + 40000;
    for (int l = 0; l < LINKS; l++) begin
      starve_bound[l] = 0;
      qms[l].hold_answers = 1'b1;
      foreach (held[l][k]) begin
        first[l].push_back(exact_begin(l, held[l][k]));
      end
    end
    wait_cfg(2000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        traffic(l, held[l][k], PROFILE_ONE, 1, MIX_FIXED, 64, 64);
      end
    end
    cycles(100);
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        send_pause(l, held[l][k], 16'hFFFF, 0);
      end
    end
    wait_pauses(400);
    from = eff_ticks;
    while (eff_ticks < from + STAMP_MOD + 64) begin
      cycles(16);
    end
    drain(20000);
    cycles(QUIET_CYCLES + 8);
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        last[l].push_back(capture_state(l, held[l][k]));
      end
    end
    wait_cfg(2000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        exact_end(l, held[l][k], first[l][k], last[l][k]);
      end
    end
  endtask

  task automatic run_long_frames();
    int exact_ids [$];
    int shaped [LINKS][$];
    cfg_request first [$];
    cfg_request last [$];
    cfg_request shaped_first [LINKS][$];
    cfg_request shaped_last [LINKS][$];
    int neighbours [$];
    int n;
    int e;
    int pattern_length;
    int stalled [LINKS][$];
    cfg_request stalled_first [LINKS][$];
    cfg_request stalled_last [LINKS][$];
    int held [LINKS][$];
    cfg_request held_first [LINKS][$];
    cfg_request held_last [LINKS][$];
    int turning [LINKS][$];
    cfg_request turning_first [LINKS][$];
    cfg_request turning_last [LINKS][$];
    longint stall_from;
    watchdog_cycles = 60000;
    bring_up();
    for (int k = 0; k < 4; k++) begin
      e = pick_ecid(0, 0, ECIDS - 1);
      exact_ids.push_back(e);
      setup_link_params(0, e, 16'h4000, 255, 255);
    end

    // rates with fraction bits, so that each refill carries a remainder
    for (int k = 0; k < 2; k++) begin
      e = pick_ecid(0, 0, ECIDS - 1);
      exact_ids.push_back(e);
      setup_link_params(0, e, k == 0 ? 16'h3F27 : 16'h405B, 255, 255);
    end
    for (int k = 0; k < 8; k++) begin
      e = pick_ecid(1, 0, ECIDS - 1);
      setup_link_params(1, e, 16'hFFFF, 255, 127);
      slices[1].deficit_check[e] = 1'b1;
      e = pick_ecid(2, 0, ECIDS - 1);
      setup_link_params(2, e, 16'hFFFF, 255, random.below(256));
      e = pick_ecid(3, 0, ECIDS - 1);
      setup_link_params(3, e, 16'hFFFF, 255, random.below(256));
    end

    // shaped E-CIDs on the other links, written without a watch so that the
    // traffic of those links below leaves them alone. The last two send
    // minimum frames with the smallest quantum, so that their turns follow
    // each other closely.
    for (int l = 1; l < LINKS; l++) begin
      for (int k = 0; k < 4; k++) begin
        do begin
          e = pick_ecid(l, 0, ECIDS - 1);
        end while (e inside {shaped[l]});
        shaped[l].push_back(e);
        if (k < 2) begin
          write_params(l, e, k == 0 ? 16'h3F27 : 16'h405B, 255, 255);
        end else begin
          write_params(l, e, k == 2 ? 16'h1F27 : 16'h205B, 255, 0);
        end
      end
    end
    for (int l = 2; l < LINKS; l++) begin
      for (int k = 0; k < 2; k++) begin
        do begin
          e = pick_ecid(l, 0, ECIDS - 1);
        end while (e inside {shaped[l]} || e inside {stalled[l]});
        stalled[l].push_back(e);
        write_params(l, e, k == 0 ? 16'h0800 : 16'h0A3D, 255, 0);
      end
    end

    // more E-CIDs behind the held answers of link 2 and the refused commands
    // of link 3, at a quarter byte per tick and a burst of 2,560 bytes, enough
    // of them to fill the prefetch entries. Their tokens stay below the
    // burst, so that an earning lost to a wrapped refill time or a wrong burst
    // shows in the exact count.
    for (int l = 2; l < LINKS; l++) begin
      for (int k = 0; k < 8; k++) begin
        do begin
          e = pick_ecid(l, 0, ECIDS - 1);
        end while (e inside {shaped[l]} || e inside {stalled[l]} || e inside {held[l]});
        held[l].push_back(e);
        write_params(l, e, 16'h0020, 5, 0);
      end
    end
    foreach (watch_list[1][k]) begin
      for (int j = 0; j < 2; j++) begin
        n = watch_list[1][k] ^ (16 * random.range(1, ECIDS / 16 - 1));
        if (!watching[1][n] && !(n inside {shaped[1]}) && !(n inside {neighbours})) begin
          neighbours.push_back(n);
          write_params(1, n, 16'h0100 + j, 1, j);
        end
      end
    end
    clean_reset();
    for (int l = 0; l < LINKS; l++) begin
      qms[l].latency_low = ANSWER_LATENCY;
      qms[l].latency_high = ANSWER_LATENCY;
      starve_bound[l] = 0;
    end
    qms[3].latency_low = 1;
    foreach (exact_ids[k]) begin
      first.push_back(exact_begin(0, exact_ids[k]));
    end
    for (int l = 1; l < LINKS; l++) begin
      foreach (shaped[l][k]) begin
        shaped_first[l].push_back(exact_begin(l, shaped[l][k]));
      end
      foreach (stalled[l][k]) begin
        stalled_first[l].push_back(exact_begin(l, stalled[l][k]));
      end
    end
    wait_cfg(2000);
    foreach (exact_ids[k]) begin
      e = exact_ids[k];
      qms[0].pattern[e] = '{64, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX};
      traffic(0, e, PROFILE_DEEP, 10, MIX_PATTERN, 64, 64);
    end
    foreach (watch_list[2][k]) begin
      e = watch_list[2][k];
      pattern_length = random.range(4, 12);
      for (int i = 0; i < pattern_length; i++) begin
        qms[2].pattern[e].push_back(random.chance(50) ? 64 : LENGTH_MAX);
      end
      traffic(2, e, PROFILE_DEEP, random.range(3, 9), MIX_PATTERN, 64, 64);
    end
    foreach (watch_list[3][k]) begin
      traffic(3, watch_list[3][k], PROFILE_DEEP, random.range(2, 9), MIX_UNIFORM, 1, LENGTH_MAX);
    end
    for (int l = 1; l < LINKS; l++) begin
      foreach (shaped[l][k]) begin
        e = shaped[l][k];
        if (k < 2) begin
          qms[l].pattern[e] = '{64, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX};
          traffic(l, e, PROFILE_DEEP, 3, MIX_PATTERN, 64, 64);
        end else begin
          traffic(l, e, PROFILE_DEEP, 4, MIX_FIXED, 64, 64);
        end
      end
    end
    background_on = 1'b1;
    fork
      neighbour_reads(1, neighbours);
    join_none
    for (int round = 0; round < 2; round++) begin
      foreach (watch_list[1][k]) begin
        e = watch_list[1][k];
        qms[1].mix[e] = MIX_PATTERN;
        qms[1].pattern[e] = '{64, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX, LENGTH_MAX};
        qms[1].pattern_at[e] = 0;
        qms[1].add_frames(e, 5);
        cycles(150);
      end
      cycles(800);
    end
    background_on = 1'b0;
    cycles(1000);
    drain(20000);

    cycles(QUIET_CYCLES + 8);
    foreach (exact_ids[k]) begin
      last.push_back(capture_state(0, exact_ids[k]));
    end
    for (int l = 1; l < LINKS; l++) begin
      foreach (shaped[l][k]) begin
        shaped_last[l].push_back(capture_state(l, shaped[l][k]));
      end
    end
    wait_cfg(2000);
    foreach (exact_ids[k]) begin
      exact_end(0, exact_ids[k], first[k], last[k]);
    end
    for (int l = 1; l < LINKS; l++) begin
      foreach (shaped[l][k]) begin
        exact_end(l, shaped[l][k], shaped_first[l][k], shaped_last[l][k]);
      end
    end

    // answers held on link 2 and commands refused on link 3 for longer than
    // the wrap of the last refill time, while only the stalled E-CIDs are busy
    for (int l = 2; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        read_params(l, held[l][k]);
        held_first[l].push_back(exact_begin(l, held[l][k]));
      end
    end
    wait_cfg(2000);
    qms[2].hold_answers = 1'b1;
    deq_low_until[3] = 1000000000;
    for (int l = 2; l < LINKS; l++) begin
      foreach (stalled[l][k]) begin
        traffic(l, stalled[l][k], PROFILE_DEEP, 4, MIX_FIXED, 64, 64);
      end
      foreach (held[l][k]) begin
        qms[l].add_frames(held[l][k], 6);
      end
    end
    stall_from = eff_ticks;
    while (eff_ticks < stall_from + STAMP_MOD + 64) begin
      cycles(16);
    end
    drain(20000);
    cycles(QUIET_CYCLES + 8);
    for (int l = 2; l < LINKS; l++) begin
      foreach (stalled[l][k]) begin
        stalled_last[l].push_back(capture_state(l, stalled[l][k]));
      end
      foreach (held[l][k]) begin
        held_last[l].push_back(capture_state(l, held[l][k]));
      end
    end
    wait_cfg(2000);
    for (int l = 2; l < LINKS; l++) begin
      foreach (stalled[l][k]) begin
        exact_end(l, stalled[l][k], stalled_first[l][k], stalled_last[l][k]);
      end
      foreach (held[l][k]) begin
        exact_end(l, held[l][k], held_first[l][k], held_last[l][k]);
      end
    end
    read_quiet_states(40);

    // E-CIDs that turn after every 64-byte command, with the answers at the
    // longest latency, so that the write-back queue holds the words of most
    // of them while the current register is refilled at every tick. They
    // start from a clean reset and stay below the burst, so that a refill
    // taken by the wrong word shows in the exact count.
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < TURNING_ECIDS; k++) begin
        do begin
          e = pick_ecid(l, 0, ECIDS - 1);
        end while (e inside {turning[l]});
        turning[l].push_back(e);
        write_params(l, e, 16'h2000, 255, 0);
      end
    end
    clean_reset();
    for (int l = 0; l < LINKS; l++) begin
      qms[l].latency_low = ANSWER_LATENCY;
      qms[l].latency_high = ANSWER_LATENCY;
      foreach (turning[l][k]) begin
        turning_first[l].push_back(exact_begin(l, turning[l][k]));
      end
    end
    wait_cfg(2000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (turning[l][k]) begin
        traffic(l, turning[l][k], PROFILE_DEEP, 4, MIX_FIXED, 64, 64);
      end
    end
    cycles(2500);
    drain(6000);
    cycles(QUIET_CYCLES + 8);
    for (int l = 0; l < LINKS; l++) begin
      foreach (turning[l][k]) begin
        turning_last[l].push_back(capture_state(l, turning[l][k]));
      end
    end
    wait_cfg(2000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (turning[l][k]) begin
        exact_end(l, turning[l][k], turning_first[l][k], turning_last[l][k]);
      end
    end
  endtask

  // activations and resumes meeting the search of their leaf word

  task automatic race_background(int l, int candidates [$]);
    int e;
    while (background_on) begin
      cycles(random.range(8, 24));
      e = candidates[random.below(candidates.size())];
      if (slices[l].pause_state[e] == PAUSE_ARMED) begin
        send_pause(l, e, 0, 0);
      end else if (random.chance(85)) begin
        send_pause(l, e, random.range(2000, 65535), 0);
      end else begin
        send_pause(l, e, random.range(5, 200), 0);
      end
    end
  endtask

  task automatic run_search_race();
    int word;
    int e;
    int candidates [LINKS][$];
    watchdog_cycles = 36000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      word = random.below(LEAF_WORDS);
      for (int b = 0; b < 32; b++) begin
        e = word * 32 + b;
        setup_link_params(l, e, 16'hFFFF, 255, random.below(2));
        candidates[l].push_back(e);
      end
      for (int k = 0; k < 6; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, e, 16'hFFFF, 255, 0);
      end
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      qms[l].readd_low = 0;
      qms[l].readd_high = 40;
      qms[l].enq_delay_low = 0;
      qms[l].enq_delay_high = 3;
      foreach (watch_list[l][k]) begin
        e = watch_list[l][k];
        if (k < 32 && k % 3 == 0) begin
          traffic(l, e, PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
        end else if (k < 32 && k % 3 == 1) begin
          traffic(l, e, PROFILE_ONE, 1, MIX_FIXED, 64, 64);
        end else if (k >= 32) begin
          traffic(l, e, PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
        end
      end
      starve_bound[l] = 2500;
    end
    background_on = 1'b1;
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int list [$] = candidates[l];
      fork
        race_background(link, list);
      join_none
    end
    cycles(9000);
    background_on = 1'b0;
    cycles(40);
    drain(20000);
  endtask

  // one-frame queues are refilled 1 to 8 cycles after each command, so the
  // enqueue lands a few cycles after the answer that empties the queue, while
  // the slice may still be fetching the E-CID's word. Lengths are drawn from
  // 64 to 1,518 bytes, so a stale head length shows in the next charge.
  task automatic run_enqueue_race();
    int e;
    int chosen [LINKS][$];
    watchdog_cycles = cycle + 16000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 8; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        chosen[l].push_back(e);
        setup_link_params(l, e, 16'hFFFF, 255, 23);
      end
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      qms[l].readd_low = 1;
      qms[l].readd_high = 8;
      qms[l].enq_delay_high = 3;
      foreach (chosen[l][k]) begin
        traffic(l, chosen[l][k], PROFILE_ONE, 1, MIX_UNIFORM, 64, 1518);
      end
      starve_bound[l] = 2500;
    end
    cycles(4000);
    drain(8000);
  endtask

  // pauses

  task automatic pause_round(int l, int e, int resume_bound);
    int accepted;
    int resumed;
    int previous;
    previous = pause_accepted[l];
    cycles(random.range(0, 30));
    if (random.chance(50)) begin
      deq_low_until[l] = cycle + random.range(1, 16);
    end
    send_pause(l, e, 65535, random.range(0, 6));
    while (pause_accepted[l] == previous) begin
      cycles(1);
    end
    accepted = pause_accepted[l];
    cycles(random.range(12, 40));
    send_pause(l, e, 0, 0);
    while (pause_accepted[l] == accepted) begin
      cycles(1);
    end
    resumed = pause_accepted[l];
    cycles(RESUME_BOUND + resume_bound);
    if (slices[l].last_command[e] <= resumed) begin
      fail($sformatf("link %0d: E-CID %0d had no command within %0d cycles of its resume", l, e,
                     RESUME_BOUND + resume_bound));
    end
  endtask

  task automatic pause_rounds(int l, int e, int rounds, int resume_bound);
    for (int k = 0; k < rounds; k++) begin
      pause_round(l, e, resume_bound);
    end
  endtask

  // pauses while commands wait on a low pb_deq_ready
  task automatic withdraw_rounds(int l, int e, int rounds);
    int previous;
    for (int k = 0; k < rounds; k++) begin
      cycles(random.range(20, 60));
      deq_low_until[l] = cycle + random.range(4, 20);
      previous = pause_accepted[l];
      send_pause(l, e, 65535, random.range(0, 3));
      while (pause_accepted[l] == previous) begin
        cycles(1);
      end
      previous = pause_accepted[l];
      cycles(random.range(15, 40));
      send_pause(l, e, 0, 0);
      while (pause_accepted[l] == previous) begin
        cycles(1);
      end
    end
  endtask

  // release of an expired pause
  task automatic expiry_watch(int l, int e);
    int accepted;
    int expired;
    accepted = slices[l].pause_cycle[e];
    while (eff_ticks < slices[l].pause_expiry_tick[e]) begin
      cycles(8);
    end
    expired = cycle;
    while (slices[l].last_command[e] <= accepted + PAUSE_BOUND) begin
      if (cycle > expired + RELEASE_BOUND + 400) begin
        fail($sformatf("link %0d: E-CID %0d not released %0d cycles after its expiry", l, e,
                       cycle - expired));
        break;
      end
      cycles(1);
    end
  endtask

  task automatic pause_and_watch(int l, int e, int quanta);
    int previous;
    previous = pause_accepted[l];
    send_pause(l, e, quanta, 0);
    while (pause_accepted[l] == previous || slices[l].pause_cycle[e] != pause_accepted[l]) begin
      cycles(1);
    end
    expiry_watch(l, e);
  endtask

  // refresh racing the tracker's visit to the entry

  int visit_word [LINKS][$];
  int visit_cycle [LINKS][$];
  int refresh_before = 0;
  int refresh_after = 0;

  function automatic int visit_period();
    int slopes [$];
    int words [$];
    int cycles_seen [$];
    int period;
    for (int l = 0; l < LINKS; l++) begin
      words = visit_word[l];
      cycles_seen = visit_cycle[l];
      for (int i = 0; i < words.size(); i++) begin
        for (int j = 0; j < words.size(); j++) begin
          if (words[j] > words[i] && cycles_seen[j] > cycles_seen[i]) begin
            slopes.push_back((cycles_seen[j] - cycles_seen[i]) * 64 / (words[j] - words[i]));
          end
        end
      end
    end
    period = median(slopes) * (ECIDS / 64);
    if (period < 1024 || period > RELEASE_BOUND) begin
      period = 8192;
    end
    return period;
  endfunction

  task automatic refresh_race(int l, int e, int offset);
    int accepted;
    int released;
    int repause;
    int target;
    int previous;
    previous = pause_accepted[l];
    send_pause(l, e, 10, 0);
    while (pause_accepted[l] == previous || slices[l].pause_cycle[e] != pause_accepted[l]) begin
      cycles(1);
    end
    accepted = pause_accepted[l];
    while (slices[l].last_command[e] <= accepted + PAUSE_BOUND) begin
      if (cycle > accepted + RELEASE_BOUND + 600) begin
        fail($sformatf("link %0d: E-CID %0d not released after a short pause", l, e));
        return;
      end
      cycles(1);
    end
    released = slices[l].last_command[e];
    visit_word[l].push_back(e % ECIDS);
    visit_cycle[l].push_back(released);
    previous = pause_accepted[l];
    send_pause(l, e, 10, 0);
    while (pause_accepted[l] == previous || slices[l].pause_cycle[e] != pause_accepted[l]) begin
      cycles(1);
    end
    repause = pause_accepted[l];
    cycles(6000);
    target = released + visit_period() + offset;
    while (cycle < target - 1) begin
      cycles(1);
    end
    send_pause(l, e, 65535, 0);
    while (pause_accepted[l] == repause || slices[l].pause_cycle[e] != pause_accepted[l]) begin
      cycles(1);
    end
    if (slices[l].last_command[e] > repause + PAUSE_BOUND) begin
      refresh_after++;
    end else begin
      refresh_before++;
    end
  endtask

  task automatic run_pause();
    int x [LINKS];
    int many [LINKS][$];
    int race [LINKS][$];
    int held [LINKS][$];
    int y [2];
    cfg_request first [$];
    cfg_request last [$];
    int e;
    int z;
    int word;
    watchdog_cycles = 52000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      x[l] = pick_ecid(l, 0, ECIDS - 1);
      setup_link_params(l, x[l], 16'hFFFF, 255, 3);
      if (l < 2) begin
        y[l] = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, y[l], 16'h0400, 255, 3);
      end
      for (int bank = 0; bank < 16; bank++) begin
        idle_choose(l, bank, 1);
      end
    end
    clean_reset();
    for (int l = 0; l < 2; l++) begin
      first.push_back(exact_begin(l, y[l]));
    end
    idle_round();
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      traffic(l, x[l], PROFILE_DEEP, 12, MIX_FIXED, 64, 64);
      starve_bound[l] = 400;
    end
    cycles(200);

    // a single busy E-CID paused at every offset
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int ecid = x[l];
      running++;
      fork
        begin
          pause_rounds(link, ecid, 24, 40);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end

    // the same E-CID among many
    idle_round();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 15; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        many[l].push_back(e);
        setup_link_params(l, e, 16'hFFFF, 255, random.below(4));
      end
    end
    wait_cfg(8000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (many[l][k]) begin
        traffic(l, many[l][k], PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
      end
      starve_bound[l] = 1500;
    end
    for (int l = 0; l < 2; l++) begin
      traffic(l, y[l], PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
    end
    cycles(100);
    for (int l = 0; l < LINKS; l++) begin
      automatic int link = l;
      automatic int ecid = x[l];
      automatic int turns = 100;
      foreach (many[l][k]) begin
        turns += 2 * (int'(slices[l].params[many[l][k]][7:0]) + 1);
      end
      running++;
      fork
        begin
          pause_rounds(link, ecid, 12, turns);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end

    // expiry, refresh near the tracker's visit, and two links at one index
    idle_round();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 12; k++) begin
        word = k * 5 + random.below(3);
        e = word * 32 + random.below(32);
        if (!watching[l][e]) begin
          race[l].push_back(e);
          setup_link_params(l, e, 16'hFFFF, 255, 0);
        end
      end
      for (int k = 0; k < 3; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        held[l].push_back(e);
        setup_link_params(l, e, 16'hFFFF, 255, 0);
      end
    end
    do begin
      z = pick_ecid(0, 0, ECIDS - 1);
    end while (z inside {idle_ids[1]} || z inside {idle_ids[2]} || z inside {idle_ids[3]});
    for (int l = 0; l < LINKS; l++) begin
      if (!watching[l][z]) begin
        setup_link_params(l, z, 16'hFFFF, 255, 0);
      end
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (race[l][k]) begin
        traffic(l, race[l][k], PROFILE_DEEP, 6, MIX_FIXED, 64, 64);
      end
      foreach (held[l][k]) begin
        traffic(l, held[l][k], PROFILE_DEEP, 6, MIX_FIXED, 64, 64);
      end
      traffic(l, z, PROFILE_DEEP, 6, MIX_FIXED, 64, 64);
    end
    cycles(100);

    for (int l = 0; l < LINKS; l++) begin
      foreach (race[l][k]) begin
        automatic int link = l;
        automatic int ecid = race[l][k];
        automatic int offset = -16 + (k * 33) / 12 + random.below(3);
        running++;
        fork
          begin
            refresh_race(link, ecid, offset);
            running--;
          end
        join_none
        cycles(9);
      end
    end
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        automatic int link = l;
        automatic int ecid = held[l][k];
        automatic int quanta = 5 * (k == 0 ? 30 : k == 1 ? 100 : 400);
        running++;
        fork
          begin
            pause_and_watch(link, ecid, quanta);
            running--;
          end
        join_none
      end
    end
    cycles(40);
    pause_ecid_queue[0].push_back(z);
    pause_quanta_queue[0].push_back(5 * 40);
    pause_after_queue[0].push_back(cycle);
    pause_ecid_queue[1].push_back(z);
    pause_quanta_queue[1].push_back(5 * 90);
    pause_after_queue[1].push_back(cycle);
    pause_ecid_queue[2].push_back(z);
    pause_quanta_queue[2].push_back(5 * 60);
    pause_after_queue[2].push_back(cycle);
    cycles(30);
    for (int l = 0; l < 3; l++) begin
      automatic int link = l;
      automatic int ecid = z;
      running++;
      fork
        begin
          expiry_watch(link, ecid);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end
    $display("refreshes accepted before the tracker's release %0d, after it %0d, period estimate %0d",
             refresh_before, refresh_after, visit_period());
    idle_round();

    // a shaped E-CID alone on its link, paused while its command waits on a
    // low pb_deq_ready, so that withdrawals show in the exact tokens
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        send_pause(l, watch_list[l][k], 0, 0);
        if (l >= 2 || watch_list[l][k] != y[l]) begin
          qms[l].profile[watch_list[l][k]] = PROFILE_NONE;
        end
      end
    end
    wait_pauses(4000);
    cycles(600);
    for (int l = 0; l < 2; l++) begin
      automatic int link = l;
      automatic int ecid = y[l];
      running++;
      fork
        begin
          withdraw_rounds(link, ecid, 50);
          running--;
        end
      join_none
    end
    while (running > 0) begin
      cycles(1);
    end
    drain(20000);
    cycles(QUIET_CYCLES + 8);
    for (int l = 0; l < 2; l++) begin
      last.push_back(capture_state(l, y[l]));
    end
    wait_cfg(2000);
    for (int l = 0; l < 2; l++) begin
      exact_end(l, y[l], first[l], last[l]);
    end
    idle_round();
    idle_finish();
    read_quiet_states(8);
  endtask

  // shaper and deficit round robin

  task automatic run_shaping();
    int drr [$];
    int drr_quantum [$];
    int shaped [$];
    int shaped_rate [$];
    int shaped_burst [$];
    int idle [$];
    int idle_rate [$];
    int idle_burst [$];
    int blocked;
    int e;
    longint bytes_start [LINKS][ECIDS];
    longint ticks_start;
    longint total;
    longint quantum_sum;
    longint expected;
    longint tolerance;
    longint earned;
    longint sent_before;
    longint idle_from;
    cfg_request r [$];
    state_t state;
    watchdog_cycles = 30000;
    bring_up();
    drr_quantum = '{0, 1, 2, 3, 5, 7};
    foreach (drr_quantum[k]) begin
      e = pick_ecid(0, 0, ECIDS - 1);
      drr.push_back(e);
      setup_link_params(0, e, 16'hFFFF, 255, drr_quantum[k]);
    end
    shaped_rate = '{10, 102, 16'h0155, 16'h0A3D, 1024, 16'h1999};
    shaped_burst = '{1, 1, 1, 1, 1, 4};
    foreach (shaped_rate[k]) begin
      e = pick_ecid(1, 0, ECIDS - 1);
      shaped.push_back(e);
      setup_link_params(1, e, shaped_rate[k], shaped_burst[k], 3);
    end
    e = pick_ecid(1, 0, ECIDS - 1);
    setup_link_params(1, e, 16'hFFFF, 255, 3);
    traffic(1, e, PROFILE_NONE, 0, MIX_FIXED, 64, 64);
    blocked = pick_ecid(1, 0, ECIDS - 1);
    setup_link_params(1, blocked, 16'hFFFF, 0, 3);
    idle_rate = '{128, 102, 16'h0155};
    idle_burst = '{1, 1, 2};
    foreach (idle_rate[k]) begin
      e = pick_ecid(2, 0, ECIDS - 1);
      idle.push_back(e);
      setup_link_params(2, e, idle_rate[k], idle_burst[k], 3);
    end
    for (int k = 0; k < 4; k++) begin
      setup_link_params(2, pick_ecid(2, 0, ECIDS - 1), 16'hFFFF, 255, 1);
    end
    for (int k = 0; k < 12; k++) begin
      e = pick_ecid(3, 0, ECIDS - 1);
      setup_link_params(3, e, 16'hFFFF, 255, random.below(6));
      slices[3].fair[e] = 1'b1;
      slices[3].deficit_check[e] = 1'b1;
    end
    clean_reset();
    foreach (drr[k]) begin
      traffic(0, drr[k], PROFILE_DEEP, 10, MIX_UNIFORM, 64, 192);
    end
    foreach (watch_list[1][k]) begin
      e = watch_list[1][k];
      if (e == blocked) begin
        traffic(1, e, PROFILE_NONE, 0, MIX_FIXED, 64, 64);
        qms[1].add_frames(e, 2);
      end else begin
        traffic(1, e, PROFILE_DEEP, 3, MIX_FIXED, 64, 64);
      end
    end
    foreach (watch_list[2][k]) begin
      e = watch_list[2][k];
      if (k < 3) begin
        traffic(2, e, PROFILE_NONE, 0, MIX_FIXED, 64, 64);
        qms[2].add_frames(e, idle_burst[k] * 8 + 2);
      end else begin
        traffic(2, e, PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
      end
    end
    foreach (watch_list[3][k]) begin
      traffic(3, watch_list[3][k], PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
    end
    for (int l = 0; l < LINKS; l++) begin
      starve_bound[l] = 3000;
    end
    cycles(500);
    slices[3].fair_enable = 1'b1;
    for (int l = 0; l < 2; l++) begin
      foreach (watch_list[l][k]) begin
        bytes_start[l][watch_list[l][k]] = slices[l].bytes[watch_list[l][k]];
      end
    end
    ticks_start = eff_ticks;

    // idle gap longer than the refill time's wrap
    for (int k = 0; k < 3; k++) begin
      while (qms[2].queued(idle[k]) > 0 || slices[2].outstanding[idle[k]] > 0
             || slices[2].active[idle[k]]) begin
        cycles(8);
      end
    end
    idle_from = eff_ticks;
    while (eff_ticks < idle_from + STAMP_MOD + 100) begin
      cycles(16);
    end
    foreach (idle[k]) begin
      r.push_back(capture_state(2, idle[k]));
    end
    wait_cfg(2000);
    foreach (idle[k]) begin
      state = state_decode(r[k].answer_data);
      if (state.tokens != idle_burst[k] * BURST_UNIT) begin
        fail($sformatf("link 2: E-CID %0d idle for more than %0d ticks reads %0d tokens, expected its burst %0d",
                       idle[k], STAMP_MOD, state.tokens, idle_burst[k] * BURST_UNIT));
      end
      sent_before = slices[2].sent[idle[k]];
      qms[2].add_frames(idle[k], idle_burst[k] * 8 + 4);
      cycles(200);
      if (slices[2].sent[idle[k]] - sent_before < idle_burst[k] * 8) begin
        fail($sformatf("link 2: E-CID %0d sent %0d frames of 64 bytes after a long idle, expected its burst of %0d",
                       idle[k], slices[2].sent[idle[k]] - sent_before, idle_burst[k] * 8));
      end
    end

    // long-run shares
    total = 0;
    quantum_sum = 0;
    foreach (drr[k]) begin
      total += slices[0].bytes[drr[k]] - bytes_start[0][drr[k]];
      quantum_sum += param_quantum(slices[0].params[drr[k]]);
    end
    foreach (drr[k]) begin
      expected = total * param_quantum(slices[0].params[drr[k]]) / quantum_sum;
      tolerance = 4 * (8 * QUANTUM_UNIT + 192) + expected / 50;
      if (slices[0].bytes[drr[k]] - bytes_start[0][drr[k]] > expected + tolerance
          || slices[0].bytes[drr[k]] - bytes_start[0][drr[k]] < expected - tolerance) begin
        fail($sformatf("link 0: E-CID %0d with quantum %0d sent %0d of %0d bytes, expected %0d",
                       drr[k], param_quantum(slices[0].params[drr[k]]),
                       slices[0].bytes[drr[k]] - bytes_start[0][drr[k]], total, expected));
      end
      $display("share of E-CID %0d: quantum %0d, %0d bytes, expected %0d", drr[k],
               param_quantum(slices[0].params[drr[k]]),
               slices[0].bytes[drr[k]] - bytes_start[0][drr[k]], expected);
    end
    foreach (shaped[k]) begin
      e = shaped[k];
      earned = refill_bytes(shaped_rate[k], ticks_start, eff_ticks);
      tolerance = shaped_burst[k] * BURST_UNIT + 3 * 64 + shaped_rate[k] * 8 / 128;
      $display("rate of E-CID %0d: field %0d, %0d bytes, earned %0d", e, shaped_rate[k],
               slices[1].bytes[e] - bytes_start[1][e], earned);
      if (slices[1].bytes[e] - bytes_start[1][e] > earned + tolerance
          || slices[1].bytes[e] - bytes_start[1][e] < earned - tolerance) begin
        fail($sformatf("link 1: E-CID %0d with rate field %0d sent %0d bytes in %0d ticks, expected %0d",
                       e, shaped_rate[k], slices[1].bytes[e] - bytes_start[1][e],
                       eff_ticks - ticks_start, earned));
      end
    end
    if (slices[1].sent[blocked] != 0) begin
      fail($sformatf("link 1: E-CID %0d with burst 0 was served", blocked));
    end
    slices[3].fair_enable = 1'b0;
    drain(20000);
    read_quiet_states(24);
  endtask

  // answers late, early and in bursts, and back-pressure on every port

  task automatic answers_background();
    while (background_on) begin
      qms[1].hold_answers = 1'b1;
      cycles(random.range(20, 120));
      qms[1].hold_answers = 1'b0;
      cycles(random.range(50, 200));
      if (random.chance(40)) begin
        deq_low_until[3] = cycle + random.range(200, 800);
      end
      if (random.chance(30)) begin
        qms[3].quiet = 1'b1;
        cycles(random.range(100, 300));
        qms[3].quiet = 1'b0;
      end
      if (random.chance(30)) begin
        cfg_out_low_until = cycle + random.range(200, 600);
        read_time();
        read_params(random.below(LINKS), watch_list[0][0]);
      end
      if (random.chance(30)) begin
        meta_idle_until = cycle + random.range(100, 500);
      end
      if (random.chance(30)) begin
        cfg_gap_percent = 100;
        cycles(random.range(100, 300));
        cfg_gap_percent = 0;
      end
    end
  endtask

  localparam int PAIR_ECIDS = 6;
  int pairs [LINKS][$];

  task automatic pair_background();
    while (background_on) begin
      for (int l = 0; l < LINKS; l++) begin
        foreach (pairs[l][k]) begin
          if (qms[l].queued(pairs[l][k]) == 0 && !qms[l].need_enq[pairs[l][k]]) begin
            qms[l].add_frames(pairs[l][k], 2);
          end
        end
      end
      cycles(1);
    end
  endtask

  task automatic run_answers();
    int e;
    watchdog_cycles = 30000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 24; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, e, 16'hFFFF, 255, random.below(8));
      end
    end
    wait_cfg(6000);
    qms[0].late_percent = 30;
    qms[0].late_low = ANSWER_LATENCY + 1;
    qms[0].late_high = 40;
    qms[1].latency_low = 1;
    qms[1].latency_high = 1;
    qms[2].empty_percent = 25;
    qms[2].garbage = 1'b1;
    qms[2].enq_delay_low = 0;
    qms[2].enq_delay_high = 60;
    qms[2].readd_low = 0;
    qms[2].readd_high = 80;
    deq_ready_percent[3] = 50;
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        if (k < 12) begin
          traffic(l, watch_list[l][k], PROFILE_DEEP, random.range(2, 10), MIX_UNIFORM, 64, 256);
        end else begin
          traffic(l, watch_list[l][k], PROFILE_ONE, 1, MIX_UNIFORM, 64, 256);
        end
      end
      starve_bound[l] = 0;
    end
    cfg_out_ready_percent = 60;
    background_on = 1'b1;
    fork
      answers_background();
    join_none
    cycles(8000);
    background_on = 1'b0;
    cycles(1200);
    drain(12000);

    // Queues that fill two frames at a time, with a quantum that mostly
    // covers one frame, so that the second command of a pair often waits
    // for a later turn and is pushed behind another E-CID's command while
    // the answer of the first changes the head length.
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < PAIR_ECIDS; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        pairs[l].push_back(e);
        setup_link_params(l, e, 16'hFFFF, 255, 2);
      end
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      deq_ready_percent[l] = 50;
      qms[l].enq_delay_high = 0;
      foreach (pairs[l][k]) begin
        qms[l].mix[pairs[l][k]] = MIX_UNIFORM;
        qms[l].length_low[pairs[l][k]] = 64;
        qms[l].length_high[pairs[l][k]] = 192;
      end
    end
    background_on = 1'b1;
    fork
      pair_background();
    join_none
    cycles(3000);
    background_on = 1'b0;
    drain(6000);
    read_quiet_states(96);
  endtask

  // configuration during traffic

  task automatic send_raw(int opcode, int target, int table_id, longint index, int extra_words,
                          logic [31:0] data);
    send_cfg(cfg.request(opcode, target, table_id, index, extra_words, data));
  endtask

  task automatic run_config();
    int e;
    int l;
    int busy [LINKS][$];
    int paused [LINKS][$];
    int quiet_ids [LINKS][$];
    int rounds;
    int bank_link;
    int bank;
    int source_offset;
    int sources [$];
    int zero_rate [$];
    cfg_request zero_reads [$];
    state_t state;
    watchdog_cycles = 30000;
    bring_up();

    // every E-CID of one state bank on one link with known parameters: four
    // that fill to the largest burst, and the rest at rate 0, whose tokens
    // stay at the sweep's 0
    bank_link = random.below(LINKS);
    bank = random.below(16);
    source_offset = random.below(32);
    for (int k = 0; k < ECIDS / 16; k++) begin
      e = bank + 16 * k;
      if (k % 32 == source_offset) begin
        sources.push_back(e);
        setup_link_params(bank_link, e, 16'hFFFF, 255, 0);
      end else begin
        zero_rate.push_back(e);
        setup_link_params(bank_link, e, 0, 1, 0);
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int k = 0; k < 16; k++) begin
        e = pick_ecid(link, 0, ECIDS - 1);
        busy[link].push_back(e);
        setup_link_params(link, e, 16'hFFFF, 255, random.below(8));
      end
      for (int k = 0; k < 4; k++) begin
        e = pick_ecid(link, 0, ECIDS - 1);
        paused[link].push_back(e);
        setup_link_params(link, e, 16'hFFFF, 255, random.below(8));
      end
      for (int k = 0; k < 6; k++) begin
        quiet_ids[link].push_back(pick_ecid(link, 0, ECIDS - 1));
      end
    end
    clean_reset();
    for (int link = 0; link < LINKS; link++) begin
      foreach (busy[link][k]) begin
        traffic(link, busy[link][k], k < 8 ? PROFILE_DEEP : PROFILE_ONE, 8, MIX_UNIFORM, 64, 512);
      end
      foreach (paused[link][k]) begin
        traffic(link, paused[link][k], PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
        send_pause(link, paused[link][k], 65535, 0);
      end
      starve_bound[link] = 3000;
    end
    cfg_out_ready_percent = 70;
    cfg_word_gap_percent = 30;
    meta_valid_percent = 50;
    cycles(300);

    // read after write, on every link
    for (int k = 0; k < 48; k++) begin
      l = random.below(LINKS);
      e = random.chance(50) ? busy[l][random.below(busy[l].size())] : pick_ecid(l, 0, ECIDS - 1);
      watch(l, e);
      write_params(l, e, random.range(16'h4000, 16'hFFFF), random.range(32, 255), random.below(256));
      read_params(l, e);
      if (k % 8 == 0) begin
        read_time();
      end
    end
    wait_cfg(8000);

    // malformed packets, one fault at a time
    send_raw(8'h00, 0, TABLE_PARAMS, 5, 0, 0);
    send_raw(8'h03, 1, TABLE_PARAMS, 5, 1, 32'h1234);
    send_raw(8'h7F, 2, TABLE_STATE, 6, 0, 0);
    send_raw(8'h81, 3, TABLE_LEAF, 2, 0, 0);
    send_raw(8'hFF, TARGET_TOP, TABLE_TIME, 0, 0, 0);
    send_raw(OP_WRITE, 0, TABLE_PARAMS, busy[0][0], 0, 0);
    send_raw(OP_READ, 1, TABLE_PARAMS, busy[1][0], 1, 32'hDEAD);
    send_raw(OP_READ, 2, TABLE_STATE, 7, 2, 32'hBEEF);
    send_raw(OP_WRITE, 3, TABLE_PARAMS, busy[3][0], 2, 32'h0001_0101);
    send_raw(OP_WRITE, 0, TABLE_PARAMS, busy[0][1], 4, 32'h0002_0202);
    send_raw(OP_READ, TARGET_TOP, TABLE_TIME, 0, 3, 0);
    send_raw(OP_READ, 5, TABLE_PARAMS, 0, 0, 0);
    send_raw(OP_READ, 9, TABLE_STATE, 0, 0, 0);
    send_raw(OP_WRITE, 15, TABLE_PARAMS, 0, 1, 32'h1);
    send_raw(OP_READ, 0, 3, 0, 0, 0);
    send_raw(OP_READ, 2, 7, 0, 0, 0);
    send_raw(OP_WRITE, 3, 15, 0, 1, 32'h1);
    send_raw(OP_READ, TARGET_TOP, 2, 0, 0, 0);
    send_raw(OP_READ, TARGET_TOP, 15, 0, 0, 0);
    send_raw(OP_READ, 0, TABLE_PARAMS, ECIDS, 0, 0);
    send_raw(OP_WRITE, 1, TABLE_PARAMS, 4095, 1, 32'h0003_0303);
    send_raw(OP_READ, 2, TABLE_PARAMS, 64'hFFFF_FFFF, 0, 0);
    send_raw(OP_READ, 3, TABLE_STATE, ECIDS, 0, 0);
    send_raw(OP_READ, 0, TABLE_LEAF, LEAF_WORDS, 0, 0);
    send_raw(OP_READ, 1, TABLE_LEAF, 1000, 0, 0);
    send_raw(OP_READ, TARGET_TOP, TABLE_PAUSE, PAUSE_ENTRIES, 0, 0);
    send_raw(OP_READ, TARGET_TOP, TABLE_PAUSE, 64'h8000_0000, 0, 0);
    send_raw(OP_READ, TARGET_TOP, TABLE_TIME, 1, 0, 0);
    send_raw(OP_WRITE, 0, TABLE_STATE, 9, 1, 32'h5);
    send_raw(OP_WRITE, 1, TABLE_LEAF, 3, 1, 32'h5);
    send_raw(OP_WRITE, TARGET_TOP, TABLE_PAUSE, 17, 1, 32'h5);
    send_raw(OP_WRITE, TARGET_TOP, TABLE_TIME, 0, 1, 32'h5);

    // several faults, the lowest of their codes
    send_raw(OP_WRITE, 2, TABLE_STATE, 5000, 1, 32'h5);
    send_raw(OP_WRITE, 3, TABLE_LEAF, 1, 0, 0);
    send_raw(8'h44, 7, 9, 64'hFFFF_FFFF, 3, 0);
    send_raw(OP_READ, 12, 12, 12, 1, 0);
    send_raw(8'h09, 6, TABLE_PARAMS, 0, 0, 0);
    send_raw(8'h02, TARGET_TOP, TABLE_PAUSE, PAUSE_ENTRIES, 1, 0);
    send_raw(OP_WRITE, TARGET_TOP, TABLE_PAUSE, PAUSE_ENTRIES, 1, 32'h5);
    send_raw(OP_WRITE, 0, TABLE_LEAF, LEAF_WORDS, 0, 0);

    // a packet with a fault changes nothing
    read_params(0, busy[0][0]);
    read_params(3, busy[3][0]);
    read_params(0, busy[0][1]);
    wait_cfg(6000);

    // state, leaf, pause and time reads while traffic runs
    for (rounds = 0; rounds < 3; rounds++) begin
      for (int link = 0; link < LINKS; link++) begin
        foreach (quiet_ids[link][k]) begin
          read_state(link, quiet_ids[link][k]);
        end
        read_state(link, busy[link][random.below(busy[link].size())]);
        read_leaf(link, busy[link][random.below(busy[link].size())] / 32);
        read_leaf(link, paused[link][random.below(paused[link].size())] / 32);
        read_leaf(link, quiet_ids[link][0] / 32);
        foreach (paused[link][k]) begin
          read_pause(link, paused[link][k]);
        end
        read_pause(link, quiet_ids[link][1]);
        read_pause(link, busy[link][0]);
      end
      read_time();
      wait_cfg(8000);
      if (rounds == 1) begin
        for (int link = 0; link < LINKS; link++) begin
          send_pause(link, paused[link][0], 0, 0);
        end
        cycles(60);
      end
      cycles(200);
    end

    // state reads of the full E-CIDs of the bank, many of them in the same
    // cycle as the background refill of another word of the bank. No read may
    // move tokens into the words at rate 0.
    for (int round = 0; round < 40; round++) begin
      foreach (sources[k]) begin
        read_state(bank_link, sources[k]);
      end
    end
    wait_cfg(20000);
    foreach (zero_rate[k]) begin
      zero_reads.push_back(capture_state(bank_link, zero_rate[k]));
    end
    wait_cfg(20000);
    foreach (zero_rate[k]) begin
      state = state_decode(zero_reads[k].answer_data);
      if (!zero_reads[k].answered) begin
        fail($sformatf("link %0d: state read of E-CID %0d not answered", bank_link, zero_rate[k]));
      end else if (state.tokens != 0) begin
        fail($sformatf("link %0d: E-CID %0d, idle at rate 0 in state bank %0d, reads %0d tokens instead of 0 (burst %0d), so a refill wrote it with another E-CID's tokens",
                       bank_link, zero_rate[k], bank, state.tokens, BURST_UNIT));
      end
    end

    // parameters of every link survive the traffic
    for (int link = 0; link < LINKS; link++) begin
      foreach (busy[link][k]) begin
        read_params(link, busy[link][k]);
      end
    end
    wait_cfg(8000);
    for (int k = 0; k < 300; k++) begin
      read_time();
    end
    wait_cfg(20000);
    $display("statuses seen: %b", cfg_status_seen);
    if (cfg_status_seen != 6'b111111) begin
      fail($sformatf("not every status code was answered: %b", cfg_status_seen));
    end
    drain(12000);
  endtask

  // core reset in mid-traffic, then time domain resets alone and with it

  task automatic reset_in_traffic(real length, int hold_link);
    int e;
    if (hold_link >= 0) begin
      qms[hold_link].hold_answers = 1'b1;
      cycles(12);
    end
    core_reset(length);
    if (hold_link >= 0) begin
      qms[hold_link].hold_answers = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) begin
      e = watch_list[l][random.below(watch_list[l].size())];
      send_pause(l, e, random.range(500, 3000), 0);
    end
    read_time();
    read_pause(0, watch_list[0][0]);
    read_params(1, watch_list[1][0]);
    wait_ready(SWEEP_BOUND + 200);
  endtask

  task automatic run_core_reset();
    int e;
    watchdog_cycles = 72000;
    bring_up();
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 24; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, e, 16'hFFFF, 255, random.below(8));
      end
    end
    wait_cfg(6000);
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        traffic(l, watch_list[l][k], k < 12 ? PROFILE_DEEP : PROFILE_ONE, random.range(2, 10),
                MIX_UNIFORM, 64, 1024);
      end
      starve_bound[l] = 3000;
    end
    qms[1].late_percent = 20;
    qms[1].late_low = ANSWER_LATENCY + 1;
    qms[1].late_high = 30;
    for (int l = 0; l < LINKS; l++) begin
      send_pause(l, watch_list[l][1], 65535, 0);
    end
    cycles(1500);
    reset_in_traffic(core_reset_length(), -1);
    cycles(1500);
    reset_in_traffic(core_reset_length(), 1);
    cycles(random.range(100, 1800));
    reset_in_traffic(core_reset_length(), -1);
    cycles(1200);
    core_reset(core_reset_length() + random.range(1, 40) * core_period);
    wait_ready(SWEEP_BOUND + 200);
    for (int l = 0; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        read_params(l, watch_list[l][k]);
      end
    end
    cycles(1500);
    drain(10000);
    read_quiet_states(32);
    scan_mode_reset();
    frozen_time_reset();
    time_resets();
  endtask

  // a core reset that passes through test mode, where test_mode takes every
  // reset from its pin, and ends in functional mode. scan_en stays low,
  // because in the scan netlist it shifts the chains, which the port checks
  // would read as a fault.
  task automatic scan_mode_reset();
    wait_cfg(20000);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(2);
    @(negedge core_clk);
    test_mode = 1'b1;
    cycles(CORE_RESET_CYCLES);
    @(negedge core_clk);
    test_mode = 1'b0;
    cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_ready(SWEEP_BOUND + 200);
  endtask

  // a core reset while ts_clk's counter is held in reset, so that no tick can
  // pass and the first time read must return exactly the reset value 0.
  task automatic frozen_time_reset();
    cfg_request r;
    wait_cfg(20000);
    ts_rst_n = 1'b0;
    cycles(8);
    core_reset(core_reset_length());
    wait_ready(SWEEP_BOUND + 200);
    r = cfg.request(OP_READ, TARGET_TOP, TABLE_TIME, 0, 0, 0);
    r.check = CHECK_EXACT;
    r.expect_data = '0;
    r.expect_mask = '1;
    send_cfg(r);
    wait_cfg(4000);
    ts_rst_n = 1'b1;
    cycles(RELEASE_SYNC);
    forget_time(1'b0);
    read_time();
    read_time();
  endtask

  // time domain reset

  task automatic time_background();
    while (background_on) begin
      read_time();
      wait_cfg(4000);
    end
  endtask

  task automatic time_resets();
    int e;
    int chosen [LINKS][$];
    int held [LINKS][$];
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 12; k++) begin
        e = pick_ecid(l, 0, ECIDS - 1);
        chosen[l].push_back(e);
        if (k < 4) begin
          setup_link_params(l, e, 1024, 1, 3);
        end else begin
          setup_link_params(l, e, 16'hFFFF, 255, random.below(8));
        end
      end
    end
    clean_reset();
    for (int l = 0; l < LINKS; l++) begin
      foreach (chosen[l][k]) begin
        traffic(l, chosen[l][k], k < 4 ? PROFILE_DEEP : (k < 9 ? PROFILE_DEEP : PROFILE_ONE),
                k < 4 ? 3 : 8, MIX_FIXED, 64, 64);
        if (k >= 9) begin
          held[l].push_back(chosen[l][k]);
        end
      end
      starve_bound[l] = 3000;
    end
    background_on = 1'b1;
    fork
      time_background();
    join_none
    cycles(300);
    for (int l = 0; l < LINKS; l++) begin
      foreach (held[l][k]) begin
        send_pause(l, held[l][k], 5 * random.range(200, 900), 8 * k);
      end
    end
    for (int k = 0; k < 24; k++) begin
      @(posedge ts_clk);
      #(k * TS_PERIOD / 24.0 + 0.01);
      ts_rst_n = 1'b0;
      #(ts_reset_length());
      ts_rst_n = 1'b1;
      cycles(1);
      forget_time(1'b1);
      cycles(random.range(180, 320));
    end
    cycles(200);
    background_on = 1'b0;
    wait_cfg(4000);
    cycles(random.range(1, 500));
    both_resets(core_reset_length(), ts_reset_length());
    wait_ready(SWEEP_BOUND + 200);
    background_on = 1'b1;
    fork
      time_background();
    join_none
    cycles(1500);
    background_on = 1'b0;
    wait_cfg(4000);
    drain(12000);
  endtask

  // E-CIDs without tokens
  // Every E-CID of link 0 but one is backlogged and shaped far below one
  // frame per turn, and the last one is deep and unshaped, so the shaped
  // E-CIDs must give up the decision slots. 1 Mb/s is below the rate unit
  // (1/128 byte per tick, 9.77 Mb/s), so they get the lowest rate above 0.
  // On links 1 and 2 the refill needs more than 1,024 ticks for a frame and
  // on link 3 less, so that a design that takes waiting E-CIDs out of the
  // search meets both cases. The bench measures the delay from the tokens
  // covering the head length to the next command.

  localparam int WAKE_SLACK = 512;
  localparam int WAKE_LENGTH = 64;

  longint wake_stamp = 0;
  longint wake_base [LINKS][ECIDS];
  int wake_cover [LINKS][ECIDS];
  longint wake_sent [LINKS][ECIDS];
  int wake_high = 0;
  int wake_low = 1000000;
  int wake_checked = 0;

  // The sweep stamps each word as it writes it, at any time before ready
  // rises, so the bench reads every watched word at rest and keeps its tokens
  // less the earnings up to its stamp, on the time base of now.
  function automatic void wake_read(int l, int e, cfg_request r);
    state_t state;
    longint stamp;
    state = state_decode(r.answer_data);
    stamp = ticks + offset_high;
    stamp -= (stamp - state.stamp) & (STAMP_MOD - 1);
    wake_base[l][e] = state.tokens - refill_bytes(param_rate(slices[l].params[e]), 0, stamp);
  endfunction

  // the most the tokens can be, at the latest value that now can have
  function automatic longint wake_tokens(int l, int e);
    return wake_base[l][e] + refill_bytes(param_rate(slices[l].params[e]), 0, ticks + offset_high)
           - longint'(WAKE_LENGTH) * slices[l].sent[e];
  endfunction

  task automatic wake_watch(int l, int chosen [$]);
    int e;
    int delay;
    while (background_on) begin
      cycles(8);
      foreach (chosen[k]) begin
        e = chosen[k];
        // a command before the bench's latest estimate of the cover counts
        // as no delay
        if (slices[l].sent[e] != wake_sent[l][e]) begin
          delay = wake_cover[l][e] > 0 ? slices[l].last_command[e] - wake_cover[l][e] : 0;
          wake_high = delay > wake_high ? delay : wake_high;
          wake_low = wake_cover[l][e] > 0 && delay < wake_low ? delay : wake_low;
          wake_checked++;
          wake_cover[l][e] = 0;
          wake_sent[l][e] = slices[l].sent[e];
        end
        if (wake_cover[l][e] == 0 && qms[l].queued(e) > 0 && slices[l].active[e]
            && slices[l].outstanding[e] == 0 && wake_tokens(l, e) >= WAKE_LENGTH) begin
          wake_cover[l][e] = cycle;
        end
        if (wait_for_tokens && wake_cover[l][e] > 0
            && cycle > wake_cover[l][e] + WAKE_BOUND + WAKE_SLACK) begin
          fail($sformatf("link %0d: E-CID %0d had no command %0d cycles after its tokens covered its head length",
                         l, e, cycle - wake_cover[l][e]));
          wake_cover[l][e] = cycle;
        end
      end
    end
  endtask

  task automatic run_token_wakeup();
    int busy;
    int chosen [LINKS][$];
    cfg_request reads [LINKS][$];
    int rates [LINKS];
    int number [LINKS];
    real lowest;
    real measured [LINKS];
    longint start;
    watchdog_cycles = 90000;
    bring_up();
    busy = random.below(ECIDS);
    for (int e = 0; e < ECIDS; e++) begin
      if (e == busy) begin
        write_params(0, e, 16'hFFFF, 255, 23);
      end else begin
        write_params(0, e, 1, 1, 0);
      end
    end
    rates = '{1, 16'h0007, 16'h0004, 16'h0020};
    number = '{0, 24, 24, 40};
    for (int l = 1; l < LINKS; l++) begin
      for (int k = 0; k < number[l]; k++) begin
        chosen[l].push_back(pick_ecid(l, 0, ECIDS - 1));
        setup_link_params(l, chosen[l][k], rates[l], 1, 0);
        wake_cover[l][chosen[l][k]] = 0;
        wake_sent[l][chosen[l][k]] = 0;
      end
      setup_link_params(l, pick_ecid(l, 0, ECIDS - 1), 16'hFFFF, 255, 23);
    end
    wait_cfg(40000);
    clean_reset();
    wake_stamp = eff_ticks;
    for (int l = 1; l < LINKS; l++) begin
      foreach (chosen[l][k]) begin
        reads[l].push_back(capture_state(l, chosen[l][k]));
      end
    end
    wait_cfg(8000);
    for (int l = 1; l < LINKS; l++) begin
      foreach (chosen[l][k]) begin
        wake_read(l, chosen[l][k], reads[l][k]);
      end
    end

    // every queue of link 0 backlogged, the unshaped one deepest
    for (int e = 0; e < ECIDS; e++) begin
      qms[0].mix[e] = MIX_FIXED;
      qms[0].length_low[e] = WAKE_LENGTH;
      qms[0].set_profile(e, PROFILE_DEEP, e == busy ? 16 : 2);
    end
    for (int l = 1; l < LINKS; l++) begin
      foreach (watch_list[l][k]) begin
        traffic(l, watch_list[l][k], PROFILE_DEEP, 2, MIX_FIXED, WAKE_LENGTH, WAKE_LENGTH);
      end
      starve_bound[l] = 0;
    end
    background_on = 1'b1;
    for (int l = 1; l < LINKS; l++) begin
      automatic int link = l;
      automatic int list [$] = chosen[l];
      fork
        wake_watch(link, list);
      join_none
    end

    // the steady window begins once every shaped E-CID has had its turn
    start = cycle;
    while (qms[0].pending.size() > 0 || qms[0].offered) begin
      if (cycle > start + 20000) begin
        fail("link 0: enqueues not accepted");
      end
      cycles(16);
    end
    cycles(3 * ECIDS);
    measure(6000, lowest, measured);
    $display("commands per cycle on link 0 with %0d shaped E-CIDs backlogged: %0.3f", ECIDS - 1,
             measured[0]);
    print_figure("token_wakeup_commands_per_cycle", measured[0]);
    while (eff_ticks < wake_stamp + 2 * 2048 + 512) begin
      cycles(64);
    end
    background_on = 1'b0;
    cycles(16);
    $display("commands of E-CIDs woken by their refill %0d, delay after the cover %0d to %0d cycles",
             wake_checked, wake_low, wake_high);
    if (wake_checked == 0) begin
      fail("no E-CID was served after its refill covered its head length");
    end
    print_figure("wakeup_delay_cycles", wake_high);
  endtask

  // the ports' timing back to its defaults, for a run that follows another
  // in the same simulation
  function automatic void plain_ports();
    for (int l = 0; l < LINKS; l++) begin
      qms[l].latency_low = 1;
      qms[l].latency_high = ANSWER_LATENCY;
      qms[l].late_percent = 0;
      qms[l].hold_answers = 1'b0;
      qms[l].quiet = 1'b0;
      qms[l].enq_delay_low = 0;
      qms[l].enq_delay_high = 0;
      qms[l].empty_percent = 0;
      qms[l].garbage = 1'b0;
      qms[l].fixed_latency_ecid = -1;
      qms[l].readd_low = 0;
      qms[l].readd_high = 0;
      deq_ready_percent[l] = 100;
      deq_low_until[l] = 0;
      starve_bound[l] = 0;
    end
    cfg_gap_percent = 0;
    cfg_word_gap_percent = 0;
    cfg_out_ready_percent = 100;
    cfg_out_low_until = 0;
  endfunction

  // lowered burst

  // Up to two commands decided before a window opens sit in the command
  // buffer, already charged, and reach the port inside it.
  localparam int BUFFERED_BYTES = 128;
  localparam int LOWERED_SETTLE = 400;
  localparam int LOWERED_WINDOW = 6000;
  localparam int SLOW_RATE = 128;

  function automatic cfg_request send_params(int l, int e, int rate, int burst, int quantum);
    cfg_request r;
    r = cfg.request(OP_WRITE, l, TABLE_PARAMS, e, 1, param_word(rate, burst, quantum));
    send_cfg(r);
    return r;
  endfunction

  task automatic wait_answered(cfg_request r, int limit, output int answer_cycle);
    int start;
    start = cycle;
    while (!r.answered) begin
      if (cycle > start + limit) begin
        fail($sformatf("parameter write of link %0d E-CID %0d not answered in %0d cycles", r.target,
                       r.ecid, limit));
      end
      cycles(1);
    end
    answer_cycle = cycle;
  endtask

  // bytes charged at 64 bytes a frame, and the most that the burst and the
  // earnings between two times allow
  function automatic void lowered_check(int l, int e, longint sent_from, longint sent_to,
                                        longint ticks_from, longint ticks_to, int from_answer);
    longint charged;
    longint earned;
    longint allowed;
    charged = (sent_to - sent_from) * 64;
    earned = refill_bytes(SLOW_RATE, ticks_from - SYNC_TICKS - DECISION_TICKS, ticks_to + SYNC_TICKS);
    allowed = BURST_UNIT + earned + BUFFERED_BYTES;
    $display("link %0d: E-CID %0d charged %0d bytes in %0d ticks from %0d cycles after the write of burst 1 at rate field %0d, allowed %0d",
             l, e, charged, ticks_to - ticks_from, from_answer, SLOW_RATE, allowed);
    if (charged > allowed) begin
      fail($sformatf("link %0d: E-CID %0d charged %0d bytes in the %0d cycles from %0d cycles after the answer of its write of burst 1 at rate field %0d, where the 512-byte burst, %0d bytes of earnings and %0d bytes of buffered commands allow %0d",
                     l, e, charged, LOWERED_WINDOW, from_answer, SLOW_RATE, earned, BUFFERED_BYTES,
                     allowed));
    end
  endfunction

  function automatic void blocked_check(int l, int e, longint sent_from, longint sent_to,
                                        int from_answer);
    $display("link %0d: E-CID %0d had %0d commands from %0d cycles after the write of burst 0", l, e,
             sent_to - sent_from, from_answer);
    if (sent_to != sent_from) begin
      fail($sformatf("link %0d: E-CID %0d had %0d commands in the %0d cycles from %0d cycles after the answer of its write of burst 0, which blocks it from its next turn",
                     l, e, sent_to - sent_from, LOWERED_WINDOW, from_answer));
    end
  endfunction

  // Buckets filled to 130,560 bytes meet a write that lowers the burst to 0
  // or to 512 bytes at 1 byte a tick: on links 1 and 2 while the E-CID is
  // backlogged, on links 0 and 3 while it is idle, before its next frames.
  task automatic run_lowered_burst();
    int x [LINKS];
    cfg_request writes [LINKS];
    int answered [LINKS];
    longint sent_from [LINKS];
    longint ticks_from [LINKS];
    longint filled_from;
    watchdog_cycles = cycle + 40000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    for (int l = 0; l < LINKS; l++) begin
      x[l] = pick_ecid(l, 0, ECIDS - 1);
      setup_link_params(l, x[l], 16'hFFFF, 255, 0);
    end
    clean_reset();

    // full buckets at 512 bytes a tick
    filled_from = eff_ticks;
    while (eff_ticks < filled_from + BURST_LIMIT / 512 + 64) begin
      cycles(16);
    end

    // backlogged
    for (int l = 1; l <= 2; l++) begin
      traffic(l, x[l], PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
    end
    cycles(300);
    writes[1] = send_params(1, x[1], SLOW_RATE, 1, 0);
    writes[2] = send_params(2, x[2], 16'hFFFF, 0, 0);
    wait_answered(writes[1], 2000, answered[1]);
    wait_answered(writes[2], 2000, answered[2]);
    while (cycle < answered[2] + HEAD_STALE) begin
      cycles(1);
    end
    sent_from[2] = slices[2].sent[x[2]];
    while (cycle < answered[1] + LOWERED_SETTLE) begin
      cycles(1);
    end
    sent_from[1] = slices[1].sent[x[1]];
    ticks_from[1] = eff_ticks;
    cycles(LOWERED_WINDOW);
    blocked_check(2, x[2], sent_from[2], slices[2].sent[x[2]], HEAD_STALE);
    lowered_check(1, x[1], sent_from[1], slices[1].sent[x[1]], ticks_from[1], eff_ticks,
                  LOWERED_SETTLE);
    cycles(1);

    // idle
    writes[0] = send_params(0, x[0], 16'hFFFF, 0, 0);
    writes[3] = send_params(3, x[3], SLOW_RATE, 1, 0);
    wait_answered(writes[0], 2000, answered[0]);
    wait_answered(writes[3], 2000, answered[3]);
    cycles(100);
    for (int l = 0; l < LINKS; l += 3) begin
      sent_from[l] = slices[l].sent[x[l]];
      ticks_from[l] = eff_ticks;
      traffic(l, x[l], PROFILE_DEEP, 8, MIX_FIXED, 64, 64);
    end
    cycles(LOWERED_WINDOW);
    blocked_check(0, x[0], sent_from[0], slices[0].sent[x[0]], cycle - LOWERED_WINDOW - answered[0]);
    lowered_check(3, x[3], sent_from[3], slices[3].sent[x[3]], ticks_from[3], eff_ticks,
                  cycle - LOWERED_WINDOW - answered[3]);
    drain(20000);
    read_quiet_states(8);
  endtask

  // short turns

  // The first window keeps two E-CIDs of one frame a turn on link 0 (answers
  // after 1 cycle), two frames a turn on links 1 (1 cycle) and 3 (5 cycles),
  // and eight E-CIDs at random on link 2. The windows after it take every
  // other case of 1 to 8 E-CIDs, quantum field 0 to 2 and answer latency 1 or
  // 5, four at a time, with fresh E-CIDs and the links in turn. Every queue is
  // kept 10 frames deep with 64-byte frames.
  //
  // The rest hold more one-frame E-CIDs than the write-back queue holds.
  // Link 0's sixteen listed E-CIDs are written before a core reset
  // and measured from 3,000 cycles after their traffic starts (answers after
  // 1 cycle), beside 256 E-CIDs at random on link 1 and 64 on links 2 and 3.
  // The last windows take 12 to 32 E-CIDs at random at each latency, 64 at
  // latency 3 and 12 E-CIDs of one leaf word.
  localparam int SHORT_TURNS_WINDOW = 10000;
  localparam int SHORT_CASE_WINDOW = 3000;
  localparam int SHORT_SETTLE = 400;
  localparam int SHORT_RESET_WINDOW = 12000;
  localparam int SHORT_RESET_SETTLE = 3000;
  localparam int SHORT_WORD_COUNT = 12;
  localparam int SHORT_WORD_LATENCY = 3;

  localparam int SHORT_RANDOM = 0;
  localparam int SHORT_PAIR = 1;
  localparam int SHORT_LISTED = 2;
  localparam int SHORT_WORD = 3;

  int short_counts [$] = '{1, 2, 3, 4, 5, 6, 7, 8};
  int short_quanta [$] = '{0, 1, 2};
  int short_latencies [$] = '{1, ANSWER_LATENCY};
  int short_reset_ecids [$] = '{1877, 1573, 465, 415, 1759, 1610, 859, 784, 1442, 1686, 379, 1821,
                                2036, 665, 437, 1093};
  int short_many_counts [$] = '{256, 64, 64, 12, 16, 24, 32, 12, 16, 24, 64, 12, 16, 24};
  int short_many_latencies [$] = '{3, 1, 5, 1, 1, 1, 5, 3, 3, 3, 3, 5, 5, 5};

  // a leaf word of link l with at least number E-CIDs not yet watched
  function automatic int short_word(int l, int number);
    int word;
    int free;
    do begin
      word = random.below(ECIDS / 32);
      free = 0;
      for (int b = 0; b < 32; b++) begin
        free += !watching[l][32 * word + b];
      end
    end while (free < number);
    return word;
  endfunction

  task automatic run_short_turns();
    int pair [2];
    int chosen [LINKS][$];
    int count [$];
    int quantum [$];
    int latency [$];
    int link [$];
    int window [$];
    int form [$];
    string note [$];
    int span [$];
    real rate [$];
    bit listed;
    int windows;
    int first;
    int reset_window;
    int word;
    real lowest;
    real rates [LINKS];

    // the first window's cases, then the rest of the grid
    pair = '{376, 475};
    count = '{2, 2, 8, 2};
    quantum = '{0, 1, 0, 1};
    latency = '{1, 1, 1, ANSWER_LATENCY};
    link = '{0, 1, 2, 3};
    window = '{0, 0, 0, 0};
    form = '{SHORT_PAIR, SHORT_PAIR, SHORT_RANDOM, SHORT_PAIR};
    foreach (short_counts[i]) begin
      foreach (short_quanta[j]) begin
        foreach (short_latencies[k]) begin
          listed = 1'b0;
          for (int c = 0; c < 4; c++) begin
            listed |= count[c] == short_counts[i] && quantum[c] == short_quanta[j]
                      && latency[c] == short_latencies[k];
          end
          if (!listed) begin
            count.push_back(short_counts[i]);
            quantum.push_back(short_quanta[j]);
            latency.push_back(short_latencies[k]);
            form.push_back(SHORT_RANDOM);
          end
        end
      end
    end
    for (int c = 4; c < count.size(); c++) begin
      window.push_back(c / 4);
      link.push_back((c + c / 4) % 4);
    end
    windows = (count.size() + 3) / 4;

    // link 0's listed E-CIDs, then the cases of many E-CIDs, four to a window
    first = count.size();
    reset_window = windows;
    count.push_back(short_reset_ecids.size());
    latency.push_back(1);
    form.push_back(SHORT_LISTED);
    foreach (short_many_counts[i]) begin
      count.push_back(short_many_counts[i]);
      latency.push_back(short_many_latencies[i]);
      form.push_back(SHORT_RANDOM);
    end
    count.push_back(SHORT_WORD_COUNT);
    latency.push_back(SHORT_WORD_LATENCY);
    form.push_back(SHORT_WORD);
    for (int c = first; c < count.size(); c++) begin
      quantum.push_back(0);
      window.push_back(windows + (c - first) / 4);
      link.push_back((c - first + (c - first) / 4) % 4);
    end
    windows = window[count.size() - 1] + 1;
    foreach (count[c]) begin
      note.push_back(form[c] == SHORT_LISTED ? " written before a core reset" : "");
    end
    for (int w = 0; w < windows; w++) begin
      span.push_back(w == 0 ? SHORT_TURNS_WINDOW
                     : w == reset_window ? SHORT_RESET_WINDOW : SHORT_CASE_WINDOW);
    end

    watchdog_cycles = cycle + SHORT_RESET_SETTLE + SWEEP_BOUND + 16000;
    foreach (span[w]) begin
      watchdog_cycles += span[w] + 3000;
    end
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    for (int w = 0; w < windows; w++) begin
      for (int l = 0; l < LINKS; l++) begin
        chosen[l].delete();
      end

      // backlog the window's E-CIDs
      foreach (count[c]) begin
        if (window[c] == w) begin
          if (form[c] == SHORT_WORD) begin
            word = short_word(link[c], count[c]);
            note[c] = $sformatf(" in leaf word %0d", word);
          end
          for (int k = 0; k < count[c]; k++) begin
            case (form[c])
              SHORT_PAIR: chosen[link[c]].push_back(pair[k]);
              SHORT_LISTED: chosen[link[c]].push_back(short_reset_ecids[k]);
              SHORT_WORD: chosen[link[c]].push_back(pick_ecid(link[c], 32 * word, 32 * word + 31));
              default: chosen[link[c]].push_back(pick_ecid(link[c], 0, ECIDS - 1));
            endcase
            setup_link_params(link[c], chosen[link[c]][k], 16'hFFFF, 255, quantum[c]);
          end
        end
      end
      if (w == reset_window) begin
        clean_reset();
      end else begin
        wait_cfg(4000);
      end
      foreach (count[c]) begin
        if (window[c] == w) begin
          qms[link[c]].latency_low = latency[c];
          qms[link[c]].latency_high = latency[c];
          foreach (chosen[link[c]][k]) begin
            traffic(link[c], chosen[link[c]][k], PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
          end
        end
      end
      cycles(w == reset_window ? SHORT_RESET_SETTLE : SHORT_SETTLE);
      measure(span[w], lowest, rates);
      foreach (count[c]) begin
        if (window[c] == w) begin
          rate.push_back(rates[link[c]]);
        end
      end
      drain(8000);
    end

    // every case's rate, then the misses
    lowest = 1.0e9;
    foreach (count[c]) begin
      $display("short turns on link %0d, E-CIDs %0d%s, quantum field %0d, answer latency %0d: %0.3f commands per cycle",
               link[c], count[c], note[c], quantum[c], latency[c], rate[c]);
      lowest = rate[c] < lowest ? rate[c] : lowest;
    end
    print_figure("short_turns_commands_per_cycle", lowest);
    foreach (count[c]) begin
      if (rate[c] < REQUIRED_RATE) begin
        fail($sformatf("link %0d: %0d backlogged E-CIDs%s of quantum field %0d at an answer latency of %0d made %0.3f commands per cycle over %0d cycles, below %0.2f",
                       link[c], count[c], note[c], quantum[c], latency[c], rate[c],
                       span[window[c]], REQUIRED_RATE));
      end
    end
  endtask

  // raised burst

  // E-CIDs of link 0 wait at their burst of 512 bytes, earning 8 bytes a
  // tick, and each gets two frames while a write raises its burst to 255
  // with the rate unchanged. The write's last word is swept from 30 cycles
  // before the enqueue to 30 after it, so that in one trial the write meets
  // the prefetch of the E-CID's word.
  localparam int RAISED_RATE = 16'h0400;
  localparam int RAISED_SWEEP = 30;
  localparam int RAISED_SPACING = 100;

  task automatic run_raised_burst();
    int trial [$];
    int offset [$];
    cfg_request writes [$];
    cfg_request reads [$];
    int e;
    int gap;
    int over;
    longint reset_ticks;
    longint earned;
    longint allowed;
    state_t state;
    watchdog_cycles = cycle + 30000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    for (int k = 0; k <= 2 * RAISED_SWEEP; k++) begin
      e = pick_ecid(0, 0, ECIDS - 1);
      trial.push_back(e);
      setup_link_params(0, e, RAISED_RATE, 1, 0);
    end
    wait_cfg(8000);
    reset_ticks = eff_ticks;
    clean_reset();

    // every bucket at its burst
    while (eff_ticks < reset_ticks + 4 * BURST_UNIT * 128 / RAISED_RATE) begin
      cycles(16);
    end

    // one trial for each offset of the write from the enqueue
    foreach (trial[k]) begin
      e = trial[k];
      gap = k - RAISED_SWEEP;
      if (gap >= 0) begin
        qms[0].add_frames(e, 2);
        cycles(gap);
        writes.push_back(send_params(0, e, RAISED_RATE, 255, 0));
      end else begin
        writes.push_back(send_params(0, e, RAISED_RATE, 255, 0));
        cycles(-gap);
        qms[0].add_frames(e, 2);
      end
      cycles(RAISED_SPACING);
      offset.push_back(writes[k].sent_cycle - slices[0].enq_cycle[e]);
    end
    wait_cfg(4000);
    cycles(QUIET_CYCLES + 8);

    // tokens at rest against the earnings less the charges since the reset
    foreach (trial[k]) begin
      reads.push_back(capture_state(0, trial[k]));
    end
    wait_cfg(8000);
    over = 0;
    foreach (trial[k]) begin
      e = trial[k];
      state = state_decode(reads[k].answer_data);
      earned = refill_bytes(RAISED_RATE, reset_ticks - SYNC_TICKS, ticks + SYNC_TICKS);
      allowed = earned - 64 * slices[0].sent[e];
      if (!reads[k].answered) begin
        fail($sformatf("link 0: state read of E-CID %0d not answered", e));
      end else if (state.tokens > allowed) begin
        over++;
        fail($sformatf("link 0: E-CID %0d reads %0d tokens at rest, where its earnings less its charges since the core reset are at most %0d; its burst was raised from 512 to %0d bytes by a write whose last word came %0d cycles after its enqueue",
                       e, state.tokens, allowed, BURST_LIMIT, offset[k]));
      end
    end
    $display("raised burst: writes from %0d to %0d cycles after the enqueue, %0d of %0d E-CIDs above their earnings",
             offset[0], offset[$], over, trial.size());
    drain(8000);
  endtask

  // alternating turns

  // Two E-CIDs on each link with quantum fields 8 and 4, backlogged ten frames
  // deep with 64-byte frames and answers after 1 to 5 cycles, from empty
  // buckets. Each uses under half its rate. Whether the turns of a pair lock
  // to the refill of the current register depends on their start, so each
  // round takes new pairs.
  localparam int ALTERNATING_ROUNDS = 8;
  localparam int ALTERNATING_WINDOW = 5000;
  localparam int ALTERNATING_READS = 200;

  longint alternating_ticks = 0;
  longint alternating_sent [LINKS][2];
  int alternating_low = 0;
  int alternating_checked = 0;

  // A word refilled during the traffic holds more than a frame while the
  // E-CID has used under half of its earnings, because the current register
  // refills it at every tick and a turn spends less than it earns meanwhile.
  // Words older than the traffic, which the bank may still hold, are left out.
  function automatic void alternating_check(int l, int e, int k, cfg_request r);
    state_t state;
    longint refilled_at;
    longint earned;
    longint used;
    state = state_decode(r.answer_data);
    refilled_at = ticks - ((ticks + offset_high - state.stamp) & (STAMP_MOD - 1));
    earned = refill_bytes(16'hFFFF, alternating_ticks, ticks);
    used = 64 * (slices[l].sent[e] - alternating_sent[l][k]);
    alternating_checked++;
    if (r.answered && state.tokens < 64 && refilled_at > alternating_ticks + 64
        && 2 * used < earned) begin
      alternating_low++;
      if (alternating_low == 1) begin
        fail($sformatf("link %0d: E-CID %0d reads %0d tokens at stamp %0d, %0d ticks after its traffic began, though it has used only %0d of the %0d bytes that it earned",
                       l, e, state.tokens, state.stamp, refilled_at - alternating_ticks, used,
                       earned));
      end
    end
  endfunction

  task automatic alternating_background(int pair [LINKS][2]);
    cfg_request reads [LINKS][2];
    while (background_on) begin
      cycles(ALTERNATING_READS);
      read_time();
      for (int l = 0; l < LINKS; l++) begin
        foreach (pair[l][k]) begin
          reads[l][k] = capture_state(l, pair[l][k]);
        end
      end
      wait_cfg(2000);
      if (now_known) begin
        for (int l = 0; l < LINKS; l++) begin
          foreach (pair[l][k]) begin
            alternating_check(l, pair[l][k], k, reads[l][k]);
          end
        end
      end
    end
  endtask

  task automatic run_alternating_turns();
    int pair [LINKS][2];
    real lowest;
    real overall;
    real rates [LINKS];
    watchdog_cycles = cycle + 80000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    overall = 1.0;
    for (int round = 0; round < ALTERNATING_ROUNDS; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        pair[l][0] = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, pair[l][0], 16'hFFFF, 255, 8);
        pair[l][1] = pick_ecid(l, 0, ECIDS - 1);
        setup_link_params(l, pair[l][1], 16'hFFFF, 255, 4);
      end
      wait_cfg(2000);
      cycles(64);
      alternating_ticks = eff_ticks;
      for (int l = 0; l < LINKS; l++) begin
        foreach (pair[l][k]) begin
          alternating_sent[l][k] = slices[l].sent[pair[l][k]];
          traffic(l, pair[l][k], PROFILE_DEEP, 10, MIX_FIXED, 64, 64);
        end
      end
      background_on = 1'b1;
      fork
        alternating_background(pair);
      join_none
      cycles(400);
      measure(ALTERNATING_WINDOW, lowest, rates);
      background_on = 1'b0;
      wait_cfg(4000);
      $display("commands per cycle with alternating turns by link, round %0d: %0.3f %0.3f %0.3f %0.3f",
               round, rates[0], rates[1], rates[2], rates[3]);
      overall = lowest < overall ? lowest : overall;
      if (lowest < REQUIRED_RATE) begin
        print_figure("alternating_commands_per_cycle", overall);
      end
      for (int l = 0; l < LINKS; l++) begin
        if (rates[l] < REQUIRED_RATE) begin
          fail($sformatf("link %0d: E-CIDs %0d and %0d of quantum fields 8 and 4 made %0.3f commands per cycle over %0d cycles, below %0.2f",
                         l, pair[l][0], pair[l][1], rates[l], ALTERNATING_WINDOW, REQUIRED_RATE));
        end
      end
      drain(8000);
    end
    print_figure("alternating_commands_per_cycle", overall);
    $display("alternating turns: %0d of %0d state reads below one frame", alternating_low,
             alternating_checked);
  endtask

  // overruns of the true length

  // A decision may not yet have seen the true lengths of an E-CID's
  // commands without an answer (7 at most) and of two answered ones whose
  // corrections are still on their way. A correct slice's tokens and deficit
  // therefore fall at most this many frames below zero.
  localparam int RUN_AHEAD = 9;

  // E-CID 1996 of link 0 earns 256 bytes a tick and is charged 1 byte for
  // each frame of 16,383 bytes, answered at the longest latency. Its traffic
  // starts 2,340 cycles after the ready, with the tokens earned since the
  // sweep cleared them.
  localparam int OVERRUN_ECID = 1996;
  localparam int OVERRUN_RATE = 16'h8000;
  localparam int OVERRUN_FILL = 2340;
  localparam int OVERRUN_SETTLE = 20000;
  localparam int OVERRUN_WINDOW = 150000;

  // what the E-CID sends over the window is at most its tokens at the start
  // (the burst), its earnings, and the frames that its decisions may have
  // run ahead of at the end
  task automatic run_token_overrun();
    int e;
    longint sent_from;
    longint ticks_from;
    longint sent;
    longint earned;
    longint allowed;
    e = OVERRUN_ECID;
    watchdog_cycles = cycle + OVERRUN_FILL + OVERRUN_SETTLE + OVERRUN_WINDOW + 40000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    setup_link_params(0, e, OVERRUN_RATE, 255, 255);
    clean_reset();
    cycles(OVERRUN_FILL);

    qms[0].latency_low = ANSWER_LATENCY;
    qms[0].latency_high = ANSWER_LATENCY;
    qms[0].reported_head[e] = 1;
    traffic(0, e, PROFILE_DEEP, 10, MIX_FIXED, LENGTH_MAX, LENGTH_MAX);
    cycles(OVERRUN_SETTLE);
    sent_from = slices[0].sent[e];
    ticks_from = eff_ticks;
    cycles(OVERRUN_WINDOW);

    sent = (slices[0].sent[e] - sent_from) * LENGTH_MAX;
    earned = refill_bytes(OVERRUN_RATE, ticks_from, eff_ticks);
    allowed = refill_bytes(OVERRUN_RATE, ticks_from - SYNC_TICKS - DECISION_TICKS,
                           eff_ticks + SYNC_TICKS)
              + BURST_LIMIT + RUN_AHEAD * LENGTH_MAX;
    $display("token overrun: E-CID %0d sent %0d bytes in %0d cycles (%0d ticks), earned %0d, ratio %0.4f, allowed %0d (%0.4f)",
             e, sent, OVERRUN_WINDOW, eff_ticks - ticks_from, earned, real'(sent) / real'(earned),
             allowed, real'(allowed) / real'(earned));
    print_figure("token_overrun_ratio", real'(sent) / real'(earned));
    if (sent > allowed) begin
      fail($sformatf("link 0: E-CID %0d sent %0d bytes of frames charged at 1 byte in %0d ticks, %0.3f times its earnings of %0d, where the burst of %0d bytes and the %0d frames that its decisions may run ahead of allow %0d",
                     e, sent, eff_ticks - ticks_from, real'(sent) / real'(earned), earned,
                     BURST_LIMIT, RUN_AHEAD, allowed));
    end
    drain(20000);
    qms[0].reported_head[e] = 0;
  endtask

  // Two backlogged E-CIDs of link 0 at the full rate, with answers at the
  // longest latency. A (quantum 1,024 bytes) is charged 1 byte for frames of
  // 16,383 bytes and B (quantum 2,048 bytes) sends 64-byte frames at their
  // true length. A turn of A runs ahead of its corrections by up to nine
  // frames, and A then waits about 144 rounds. A's bytes are counted from
  // the first command of such a burst to the first command of a later one,
  // where its deficit lies between 1 byte and one quantum.
  localparam int SHARE_FIELD_A = 15;
  localparam int SHARE_FIELD_B = 31;
  localparam int SHARE_FRAME_B = 64;
  localparam int SHARE_FILL = BURST_LIMIT / 512 + 64;
  localparam int SHARE_SETTLE = 4000;
  localparam int SHARE_WINDOW = 40000;
  // a burst of A lasts about 10 cycles and the next comes about 144 turns
  // of B later, so a command after this many quiet cycles starts a burst
  localparam int SHARE_GAP = 512;

  // true lengths above the charges that the tokens may not have seen
  function automatic longint unseen_excess(int l, int e);
    longint sum;
    sum = slices[l].unseen_losses(e, cycle);
    foreach (slices[l].commands[k]) begin
      if (slices[l].commands[k].ecid == e) begin
        sum += slices[l].commands[k].length - slices[l].commands[k].charge;
      end
    end
    return sum;
  endfunction

  task automatic run_deficit_overrun();
    int pair [2];
    int quantum [2];
    int length [2];
    longint token_floor [2];
    longint floor_tick;
    longint low_tick;
    longint cap;
    longint last_sent [2];
    longint fewest [2];
    int last_a;
    int bursts;
    int start_cycle;
    int traffic_cycle;
    longint a_from;
    longint b_from;
    longint a_bytes;
    longint b_bytes;
    longint turns;
    longint allowed;
    real share;
    bit counting;
    bit done;
    watchdog_cycles = cycle + SHARE_SETTLE + SHARE_WINDOW + 60000;
    if (!clocks_on) begin
      bring_up();
    end
    plain_ports();
    quantum = '{(SHARE_FIELD_A + 1) * QUANTUM_UNIT, (SHARE_FIELD_B + 1) * QUANTUM_UNIT};
    length = '{LENGTH_MAX, SHARE_FRAME_B};
    pair[0] = pick_ecid(0, 0, ECIDS - 1);
    setup_link_params(0, pair[0], 16'hFFFF, 255, SHARE_FIELD_A);
    pair[1] = pick_ecid(0, 0, ECIDS - 1);
    setup_link_params(0, pair[1], 16'hFFFF, 255, SHARE_FIELD_B);
    clean_reset();

    // full buckets
    token_floor = '{0, 0};
    floor_tick = ticks;
    while (ticks < floor_tick + SHARE_FILL) begin
      cycles(16);
    end

    qms[0].latency_low = ANSWER_LATENCY;
    qms[0].latency_high = ANSWER_LATENCY;
    qms[0].reported_head[pair[0]] = 1;
    foreach (pair[k]) begin
      traffic(0, pair[k], PROFILE_DEEP, 10, MIX_FIXED, length[k], length[k]);
      last_sent[k] = slices[0].sent[pair[k]];
      fewest[k] = BURST_LIMIT;
    end
    traffic_cycle = cycle;
    start_cycle = cycle;
    last_a = cycle;
    bursts = 0;
    counting = 1'b0;
    done = 1'b0;

    // A lower bound of each true token count, earning from an older time and
    // paying every frame at its true length when it is sent. A refill is cut
    // at the burst less the excess that the tokens may not have seen yet.
    while (!done) begin
      cycles(1);
      low_tick = ticks - SYNC_TICKS - DECISION_TICKS;
      if (low_tick > floor_tick) begin
        foreach (pair[k]) begin
          cap = BURST_LIMIT - unseen_excess(0, pair[k]);
          token_floor[k] += refill_bytes(16'hFFFF, floor_tick, low_tick);
          token_floor[k] = token_floor[k] < cap ? token_floor[k] : cap;
        end
        floor_tick = low_tick;
      end
      if (slices[0].sent[pair[1]] > last_sent[1]) begin
        fewest[1] = token_floor[1] < fewest[1] ? token_floor[1] : fewest[1];
      end

      // the first command of a burst of A
      if (slices[0].sent[pair[0]] > last_sent[0]) begin
        if (cycle - last_a >= SHARE_GAP) begin
          fewest[0] = token_floor[0] < fewest[0] ? token_floor[0] : fewest[0];
          if (counting) begin
            bursts++;
            if (cycle - start_cycle >= SHARE_WINDOW) begin
              a_bytes = (last_sent[0] - a_from) * length[0];
              b_bytes = (slices[0].sent[pair[1]] - b_from) * length[1];
              done = 1'b1;
            end
          end else if (cycle - traffic_cycle >= SHARE_SETTLE) begin
            counting = 1'b1;
            start_cycle = cycle;
            a_from = last_sent[0];
            b_from = slices[0].sent[pair[1]];
          end
        end
        last_a = cycle;
      end
      foreach (pair[k]) begin
        token_floor[k] -= (slices[0].sent[pair[k]] - last_sent[k]) * length[k];
        last_sent[k] = slices[0].sent[pair[k]];
      end
      if (!done && cycle - traffic_cycle > SHARE_SETTLE + SHARE_WINDOW + 40000) begin
        fail($sformatf("link 0: E-CID %0d had %0d bursts of commands in %0d cycles, too few to measure its share",
                       pair[0], bursts, cycle - traffic_cycle));
        a_bytes = 0;
        b_bytes = 0;
        done = 1'b1;
      end
    end

    // Between the first commands of two bursts A's deficit goes from at most
    // one quantum to at least 1 byte, and A gets a quantum for each turn of B
    // (deficit round robin) and for the turn that starts the later burst.
    // B's turns are counted from its bytes, with room for its deficit at the
    // end (below two quanta and a frame) and its two buffered commands.
    turns = (b_bytes + 2 * quantum[1] + 3 * SHARE_FRAME_B + quantum[1] - 1) / quantum[1];
    allowed = longint'(quantum[0]) * (turns + 2);
    share = real'(b_bytes) * real'(quantum[0]) / real'(quantum[1]);
    $display("deficit overrun: E-CID %0d sent %0d bytes in %0d cycles (%0d bursts), E-CID %0d sent %0d bytes, A's share %0.0f, ratio %0.4f, allowed %0d (%0.4f)",
             pair[0], a_bytes, cycle - start_cycle, bursts, pair[1], b_bytes, share,
             real'(a_bytes) / share, allowed, real'(allowed) / share);
    $display("deficit overrun: fewest tokens %0d at the start of a burst of A, %0d at a command of B",
             fewest[0], fewest[1]);
    print_figure("deficit_overrun_ratio", real'(a_bytes) / share);

    // tokens below A's deficit at the start of a burst, or below B's charge
    // and its two buffered commands, could end a turn before the deficit does
    if (fewest[0] < 2 * quantum[0] || fewest[1] < 3 * SHARE_FRAME_B) begin
      fail($sformatf("link 0: tokens of E-CIDs %0d and %0d fell to %0d and %0d, so they may have ended turns and the deficits are not measured",
                     pair[0], pair[1], fewest[0], fewest[1]));
    end
    if (a_bytes > allowed) begin
      fail($sformatf("link 0: E-CID %0d of quantum %0d sent %0d bytes of frames charged at 1 byte, %0.3f times its share of %0.0f beside the %0d bytes of E-CID %0d of quantum %0d, where the quanta of %0d turns allow %0d",
                     pair[0], quantum[0], a_bytes, real'(a_bytes) / share, share, b_bytes, pair[1],
                     quantum[1], turns + 2, allowed));
    end
    drain(20000);
    qms[0].reported_head[pair[0]] = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "one_busy": begin
        run_one_busy();
        run_short_turns();
      end
      "one_frame": run_one_frame();
      "one_bank": begin
        run_one_bank();
        written_neighbours();
      end
      "long_frames": begin
        run_long_frames();
        paused_held_words();
      end
      "search_race": begin
        run_search_race();
        run_enqueue_race();
      end
      "enqueue_race": run_enqueue_race();
      "pause": run_pause();
      "shaping": begin
        run_shaping();
        run_lowered_burst();
      end
      "answers": begin
        run_answers();
        run_alternating_turns();
      end
      "config": begin
        run_config();
        run_raised_burst();
      end
      "core_reset": run_core_reset();
      "token_wakeup": run_token_wakeup();
      "lowered_burst": run_lowered_burst();
      "short_turns": run_short_turns();
      "raised_burst": run_raised_burst();
      "alternating_turns": run_alternating_turns();
      "token_overrun": run_token_overrun();
      "deficit_overrun": run_deficit_overrun();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    int seed_arg;
    for (int l = 0; l < LINKS; l++) begin
      for (int e = 0; e < ECIDS; e++) begin
        watching[l][e] = 1'b0;
        served_mark[l][e] = 0;
        expiry_known[l][e] = 1'b0;
        expiry_low[l][e] = 0;
        expiry_high[l][e] = 0;
      end
    end
    if (!$value$plusargs("trace=%d", trace_link)) begin
      trace_link = -1;
    end
    wait_for_tokens = $test$plusargs("wait_for_tokens");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 64'h5EED_0000;
    foreach (test_name[k]) begin
      seed = seed * 131 + longint'(test_name[k]);
    end
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed ^ longint'(seed_arg) * 64'h1000_0001;
    end
    random = new(seed);
    cfg = new();
    for (int l = 0; l < LINKS; l++) begin
      qms[l] = new(l, seed + 17 * l + 1);
      slices[l] = new(l);
    end
    ts_phase = random.below(6400) / 1000.0;
    $display("run %s: seed %0d, core_clk %0.4f ns, ts_clk phase %0.3f ns", test_name, seed,
             core_period, ts_phase);
    run_test();
  end

endmodule
