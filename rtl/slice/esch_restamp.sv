module esch_restamp
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic [STAMP_W-1:0]     now,

  input  logic                   candidate_valid,
  input  logic [ECID_W-1:0]      candidate_ecid,
  input  logic                   prefetch_read,
  input  logic                   config_read,
  input  logic [3:0]             config_bank,

  output logic                   read_request,
  output logic                   read_urgent,
  output logic [ECID_W-1:0]      read_ecid,
  input  logic                   read_grant,
  input  logic [ACC_W-1:0]       bank_tokens,
  input  logic [STAMP_W-1:0]     bank_stamp,
  input  logic [LEN_W-1:0]       bank_head,
  input  logic [CNT_W-1:0]       bank_count,
  input  logic [63:0]            parameter_data,

  output logic                   write_request,
  output logic [ECID_W-1:0]      write_ecid,
  output logic [63:0]            write_data,
  output logic [63:0]            write_mask,
  input  logic                   write_grant,
  input  logic                   write_free,
  output logic                   next_write,
  output logic [3:0]             next_bank,

  input  logic                   word_write,
  input  logic [ECID_W-1:0]      word_ecid,

  output logic                   wake_valid,
  output logic [ECID_W-1:0]      wake_ecid,
  input  logic                   wake_room
);

  localparam int FIFO_DEPTH = 5;
  localparam int RESTED = 20;
  localparam int OVERDUE = 26;

  function automatic logic [1:0] macro_of(input logic [ECID_W-1:0] ecid);
    return ecid[1:0] ^ ecid[5:4] ^ ecid[9:8];
  endfunction

  // one word pointer and one age per bank
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] pointer;
  logic [NUM_BANKS-1:0][4:0]             age;
  logic [3:0]                            rotor;

  logic [NUM_BANKS-1:0] busy;
  logic [NUM_BANKS-1:0] overdue;
  logic [ECID_W-1:0]    visit_ecid [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign visit_ecid[bank] = {pointer[bank], 4'(bank)};
    assign busy[bank] = (candidate_valid && ((candidate_ecid[3:0] == 4'(bank)) || (macro_of(candidate_ecid) == macro_of(visit_ecid[bank])))) || (config_read && (config_bank == 4'(bank)));
    assign overdue[bank] = (age[bank] >= 5'(OVERDUE));
  end

  // first overdue bank at or after the rotor
  function automatic logic [4:0] first_from(input logic [NUM_BANKS-1:0] wanted, input logic [3:0] start);
    logic [4:0] choice;
    logic [3:0] bank;
    choice = '0;
    for (int step = NUM_BANKS - 1; step >= 0; step--) begin
      bank = start + 4'(step);
      if (wanted[bank]) begin
        choice = {1'b1, bank};
      end
    end
    return choice;
  endfunction

  // free bank whose pointer has waited longest, by a tree of compares; a bank
  // visited less than 20 cycles ago is left alone, which keeps the pass to
  // about 0.8 visits per cycle and off the write ports of the write-back
  logic [4:0] oldest_age [2*NUM_BANKS-1];
  logic [3:0] oldest_bank [2*NUM_BANKS-1];
  logic       oldest_free [2*NUM_BANKS-1];

  for (genvar leaf = 0; leaf < NUM_BANKS; leaf++) begin : g_oldest_leaf
    assign oldest_age[NUM_BANKS-1+leaf] = age[leaf];
    assign oldest_bank[NUM_BANKS-1+leaf] = 4'(leaf);
    assign oldest_free[NUM_BANKS-1+leaf] = !busy[leaf] && (age[leaf] >= 5'(RESTED));
  end

  for (genvar node = NUM_BANKS - 2; node >= 0; node--) begin : g_oldest_node
    logic right;

    assign right = oldest_free[2*node+2] && (!oldest_free[2*node+1] || (oldest_age[2*node+2] > oldest_age[2*node+1]));
    assign oldest_age[node] = right ? oldest_age[2*node+2] : oldest_age[2*node+1];
    assign oldest_bank[node] = right ? oldest_bank[2*node+2] : oldest_bank[2*node+1];
    assign oldest_free[node] = oldest_free[2*node+1] || oldest_free[2*node+2];
  end

  logic [4:0] overdue_choice;
  logic [4:0] free_choice;
  logic [3:0] chosen_bank;
  logic       room;
  logic [3:0] in_flight;
  logic       d_valid;
  logic       e1_valid;
  logic       e2_valid;
  logic [2:0] fifo_count;

  assign overdue_choice = first_from(overdue, rotor);
  assign free_choice = {oldest_free[0], oldest_bank[0]};
  assign chosen_bank = overdue_choice[4] ? overdue_choice[3:0] : free_choice[3:0];

  assign in_flight = {3'b000, d_valid} + {3'b000, e1_valid} + {3'b000, e2_valid} + {1'b0, fifo_count};
  assign room = in_flight < 4'(FIFO_DEPTH);
  assign read_request = running && room && (overdue_choice[4] || free_choice[4]);
  assign read_urgent = overdue_choice[4];
  assign read_ecid = visit_ecid[chosen_bank];

  // A prefetch read of the word at a pointer counts as its visit, because the
  // prefetch refills the word and writes it back with a fresh stamp.
  logic [NUM_BANKS-1:0] ridden;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_ride
    assign ridden[bank] = prefetch_read && (candidate_ecid == visit_ecid[bank]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      age <= '0;
      rotor <= '0;
    end else if (running) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if ((read_request && read_grant && (chosen_bank == 4'(bank))) || ridden[bank]) begin
          pointer[bank] <= pointer[bank] + 1'b1;
          age[bank] <= '0;
        end else if (age[bank] != '1) begin
          age[bank] <= age[bank] + 1'b1;
        end
      end
      if (read_request && read_grant) begin
        rotor <= chosen_bank + 1'b1;
      end
    end
  end

  // whole-word writes are compared a cycle late, one stage further on, to
  // keep the write-back arbitration out of these paths
  logic              written;
  logic [ECID_W-1:0] written_ecid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    written_ecid <= word_ecid;
  end

  function automatic logic overwritten(input logic [ECID_W-1:0] ecid);
    return written && (written_ecid == ecid);
  endfunction

  // read, refill and write pipeline
  logic [ECID_W-1:0]  d_ecid;
  logic [STAMP_W-1:0] d_time;
  logic               e1_live;
  logic [ECID_W-1:0]  e1_ecid;
  logic [STAMP_W-1:0] e1_time;
  logic [ACC_W-1:0]   e1_tokens;
  logic [LEN_W-1:0]   e1_head;
  logic               e1_active;
  logic [ACC_W:0]     e1_cap;
  logic               e2_live;
  logic [ECID_W-1:0]  e2_ecid;
  logic [STAMP_W-1:0] e2_time;
  logic [ACC_W-1:0]   e2_tokens;
  logic [LEN_W-1:0]   e2_head;
  logic               e2_active;
  logic [ACC_W:0]     e2_cap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      d_valid <= read_request && read_grant;
      e1_valid <= d_valid;
      e2_valid <= e1_valid;
    end
  end

  logic [31:0] parameters;
  logic [19:0] earned;

  assign parameters = d_ecid[2] ? parameter_data[63:32] : parameter_data[31:0];

  esch_refill u_refill (
    .clk   (clk),
    .rate  (parameters[PRM_RATE_LSB +: RATE_W]),
    .stamp (bank_stamp),
    .now   (d_time),
    .earned(earned)
  );

  always_ff @(posedge clk) begin
    d_ecid <= read_ecid;
    d_time <= now;
    e1_ecid <= d_ecid;
    e1_time <= d_time;
    e1_live <= !overwritten(d_ecid);
    e1_tokens <= bank_tokens;
    e1_head <= bank_head;
    e1_active <= (bank_count != '0);
    e1_cap <= {2'b00, parameters[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}};
    e2_ecid <= e1_ecid;
    e2_time <= e1_time;
    e2_live <= e1_live && !overwritten(e1_ecid);
    e2_tokens <= e1_tokens;
    e2_head <= e1_head;
    e2_active <= e1_active;
    e2_cap <= e1_cap;
  end

  logic [ACC_W+1:0] headroom;
  logic [ACC_W+2:0] filled;
  logic [ACC_W-1:0] new_tokens;

  assign headroom = {e2_cap[ACC_W], e2_cap} - {{2{e2_tokens[ACC_W-1]}}, e2_tokens};
  assign filled = {{3{e2_tokens[ACC_W-1]}}, e2_tokens} + {1'b0, earned};

  always_comb begin
    if (headroom[ACC_W+1]) begin
      new_tokens = e2_tokens;
    end else if ({1'b0, earned} < {2'b00, headroom[ACC_W:0]}) begin
      new_tokens = filled[ACC_W-1:0];
    end else begin
      new_tokens = e2_cap[ACC_W-1:0];
    end
  end

  // An active word whose refill lifts its tokens to its head length wakes its
  // E-CID. When the search cannot take the wake-up, the visit's write is
  // dropped, so that the next visit meets the same crossing.
  logic crossing;
  logic live;

  assign live = e2_valid && e2_live && !overwritten(e2_ecid);
  assign crossing = e2_active && ($signed(e2_tokens) < $signed({4'b0000, e2_head})) && ($signed(new_tokens) >= $signed({4'b0000, e2_head}));
  assign wake_valid = live && crossing && wake_room;
  assign wake_ecid = e2_ecid;

  // write queue, head at entry 0
  logic              fifo_live [FIFO_DEPTH];
  logic [ECID_W-1:0] fifo_ecid [FIFO_DEPTH];
  logic [STAMP_W-1:0] fifo_time [FIFO_DEPTH];
  logic [ACC_W-1:0]  fifo_tokens [FIFO_DEPTH];
  logic [2:0]        fifo_kept;
  logic              fifo_push;
  logic              fifo_pop;
  logic              head_live;

  assign head_live = fifo_live[0] && !overwritten(fifo_ecid[0]);
  assign write_request = (fifo_count != '0) && head_live;
  assign fifo_pop = (fifo_count != '0) && (write_grant || !head_live);
  assign fifo_push = live && (!crossing || wake_room);
  assign fifo_kept = fifo_count - {2'b00, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_kept + {2'b00, fifo_push};
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic              source_live;
    logic [ECID_W-1:0] source_ecid;
    logic [STAMP_W-1:0] source_time;
    logic [ACC_W-1:0]  source_tokens;

    if (i < FIFO_DEPTH - 1) begin : g_shift
      assign source_live = fifo_live[i + 1];
      assign source_ecid = fifo_ecid[i + 1];
      assign source_time = fifo_time[i + 1];
      assign source_tokens = fifo_tokens[i + 1];
    end else begin : g_last
      assign source_live = 1'b0;
      assign source_ecid = fifo_ecid[i];
      assign source_time = fifo_time[i];
      assign source_tokens = fifo_tokens[i];
    end

    always_ff @(posedge clk) begin
      if (fifo_push && (fifo_kept == 3'(i))) begin
        fifo_live[i] <= 1'b1;
        fifo_ecid[i] <= e2_ecid;
        fifo_time[i] <= e2_time;
        fifo_tokens[i] <= new_tokens;
      end else if (fifo_pop) begin
        fifo_live[i] <= source_live && !overwritten(source_ecid);
        fifo_ecid[i] <= source_ecid;
        fifo_time[i] <= source_time;
        fifo_tokens[i] <= source_tokens;
      end else if (overwritten(fifo_ecid[i])) begin
        fifo_live[i] <= 1'b0;
      end
    end
  end

  assign write_ecid = fifo_ecid[0];

  // the bank the write queue will ask for in the next cycle, from registers
  // alone, which may guess wrong for a word overwritten in this cycle
  logic       head_leaves;
  logic [2:0] left;

  assign head_leaves = (fifo_count != '0) && (!fifo_live[0] || write_free);
  assign left = fifo_count - {2'b00, head_leaves};

  always_comb begin
    if (left == '0) begin
      next_write = e2_valid;
      next_bank = e2_ecid[3:0];
    end else if (head_leaves) begin
      next_write = 1'b1;
      next_bank = fifo_ecid[1][3:0];
    end else begin
      next_write = 1'b1;
      next_bank = fifo_ecid[0][3:0];
    end
  end

  always_comb begin
    write_data = '0;
    write_data[ST_TOKENS_LSB +: ACC_W] = fifo_tokens[0];
    write_data[ST_STAMP_LSB +: STAMP_W] = fifo_time[0];
    write_mask = '0;
    write_mask[ST_TOKENS_LSB +: ACC_W] = '1;
    write_mask[ST_STAMP_LSB +: STAMP_W] = '1;
  end

endmodule
