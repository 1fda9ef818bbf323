module esch_prefetch
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic [STAMP_W-1:0]     now,

  input  logic                   candidate_valid,
  input  logic [ECID_W-1:0]      candidate_ecid,
  output logic                   candidate_pop,
  output logic                   pop_ready,
  output logic                   needs_bank,
  output logic                   needs_parameters,
  input  logic                   pop_blocked,
  input  logic [63:0]            bank_data,
  input  logic [31:0]            parameter_data,

  input  logic                   answer_valid,
  input  logic [ECID_W-1:0]      answer_ecid,
  input  logic                   answer_sets,
  input  logic [LEN_W-1:0]       answer_head,
  input  logic [CNT_W-1:0]       answer_count,
  input  logic signed [LEN_W:0]  answer_correction,
  input  logic                   refill_valid,
  input  logic [ECID_W-1:0]      refill_ecid,
  input  logic [STAMP_W-1:0]     refill_from,
  input  logic [STAMP_W-1:0]     refill_to,
  input  logic [ACC_W:0]         refill_amount,
  input  logic                   enqueue_valid,
  input  logic [ECID_W-1:0]      enqueue_ecid,
  input  logic [LEN_W-1:0]       enqueue_head,
  input  logic [CNT_W-1:0]       enqueue_count,
  input  logic                   late_enqueue_valid,
  input  logic [ECID_W-1:0]      late_enqueue_ecid,
  input  logic [LEN_W-1:0]       late_enqueue_head,
  input  logic [CNT_W-1:0]       late_enqueue_count,
  input  logic                   pause_set_valid,
  input  logic [ECID_W-1:0]      pause_set_ecid,
  input  logic                   pause_clear_valid,
  input  logic [ECID_W-1:0]      pause_clear_ecid,
  input  logic                   parameter_write_valid,
  input  logic [ECID_W-1:0]      parameter_write_ecid,
  input  logic [31:0]            parameter_write_data,
  output logic                   enqueue_held,

  input  logic                   current_valid,
  input  logic [ECID_W-1:0]      current_ecid,
  input  logic [31:0]            current_parameters,
  input  logic                   leave,
  input  logic [63:0]            leave_word,
  input  logic [ACC_W-1:0]       forward_deficit,
  input  logic signed [LEN_W:0]  leave_pending,
  input  logic                   leave_pending_deficit,
  input  logic [3:0]             leave_outstanding,
  output logic                   forward_taken,

  input  logic                   writeback_hit,
  input  logic [63:0]            writeback_word,
  input  logic signed [LEN_W:0]  writeback_pending,
  input  logic                   writeback_pending_deficit,
  input  logic [3:0]             writeback_outstanding,
  input  logic                   writeback_parameters_hit,
  input  logic [31:0]            writeback_parameters,
  output logic                   writeback_take,

  output logic                   next_valid,
  output logic                   next_owner,
  output logic [ECID_W-1:0]      next_ecid,
  output logic [63:0]            next_word,
  output logic signed [LEN_W:0]  next_pending,
  output logic signed [ACC_W+1:0] next_pending_tokens,
  output logic                   next_refill_lowers,
  output logic                   next_pending_deficit,
  output logic [3:0]             next_outstanding,
  output logic                   next_paused,
  output logic [31:0]            next_parameters,
  output logic [ECID_W-1:0]      next_kept_ecid,
  output logic [ECID_W-1:0]      next_following_ecid,
  input  logic                   next_consume,
  input  logic                   holding,
  input  logic                   writeback_room,
  output logic                   drop,
  output logic                   drop_head,
  output logic [ECID_W-1:0]      drop_ecid,
  output logic [63:0]            drop_word,
  output logic [3:0]             drop_outstanding,
  output logic [31:0]            drop_parameters,

  output logic                   retime_valid,
  output logic [ECID_W-1:0]      retime_ecid,
  output logic [STAMP_W-1:0]     retime_stamp,
  output logic [ACC_W-1:0]       retime_tokens,
  output logic [31:0]            retime_parameters
);

  localparam int QUEUE_DEPTH = 5;
  localparam int COUNT_W = 3;

  localparam int SUM_W = ACC_W + 3;

  function automatic logic [ACC_W-1:0] saturate(input logic [SUM_W-1:0] value);
    if (value[SUM_W-1:ACC_W-1] == '0 || value[SUM_W-1:ACC_W-1] == '1) begin
      return value[ACC_W-1:0];
    end else if (value[SUM_W-1]) begin
      return {1'b1, {(ACC_W - 1){1'b0}}};
    end else begin
      return {1'b0, {(ACC_W - 1){1'b1}}};
    end
  endfunction

  function automatic logic [LEN_W:0] quantum_of(input logic [31:0] parameters);
    return {parameters[PRM_QUANTUM_LSB +: QUANTUM_W] + 9'd1, 6'b000000};
  endfunction

  // parameter writes reach every prefetched copy
  function automatic logic [31:0] refresh(
    input logic [ECID_W-1:0] ecid,
    input logic [31:0]       parameters,
    input logic              write_valid,
    input logic [ECID_W-1:0] write_ecid,
    input logic [31:0]       write_data
  );
    return (write_valid && (write_ecid == ecid)) ? write_data : parameters;
  endfunction

  // stage B: bank and parameter data arrive
  logic                  b_valid;
  logic                  b_owner;
  logic                  b_from_bank;
  logic [ECID_W-1:0]     b_ecid;
  logic [63:0]           b_word;
  logic signed [LEN_W:0] b_pending;
  logic                  b_pending_deficit;
  logic [3:0]            b_outstanding;
  logic                  b_paused;
  logic                  b_enqueue;
  logic                  b_from_parameter_ram;
  logic [31:0]           b_parameter_held;
  logic [31:0]           b_parameters;
  logic [LEN_W-1:0]      b_enqueue_head;
  logic [CNT_W-1:0]      b_enqueue_count;

  // stage S2: refill product
  logic                  s2_valid;
  logic                  s2_owner;
  logic                  s2_refill;
  logic [ECID_W-1:0]     s2_ecid;
  logic [63:0]           s2_word;
  logic signed [LEN_W:0] s2_pending;
  logic                  s2_pending_deficit;
  logic [3:0]            s2_outstanding;
  logic                  s2_paused;
  logic [31:0]           s2_parameters;
  logic [STAMP_W-1:0]    s2_time;
  logic [STAMP_W-1:0]    s2_from;

  // stage S3: refill and quantum added
  logic                  s3_valid;
  logic                  s3_owner;
  logic                  s3_refill;
  logic [ECID_W-1:0]     s3_ecid;
  logic [63:0]           s3_word;
  logic signed [LEN_W:0] s3_pending;
  logic                  s3_pending_deficit;
  logic [3:0]            s3_outstanding;
  logic                  s3_paused;
  logic [31:0]           s3_parameters;
  logic [STAMP_W-1:0]    s3_time;
  logic [STAMP_W-1:0]    s3_from;
  logic [ACC_W+1:0]      s3_headroom;

  // queue of prepared candidates, entry 0 is the next one
  logic                  queue_valid [QUEUE_DEPTH];
  logic                  queue_owner [QUEUE_DEPTH];
  logic [ECID_W-1:0]     queue_ecid [QUEUE_DEPTH];
  logic [63:0]           queue_word [QUEUE_DEPTH];
  logic [3:0]            queue_outstanding [QUEUE_DEPTH];
  logic                  queue_paused [QUEUE_DEPTH];
  logic [31:0]           queue_parameters [QUEUE_DEPTH];
  logic [COUNT_W-1:0]    queue_count;

  // credits: entries from B to the queue never exceed the queue depth
  logic [COUNT_W:0] in_flight;
  logic             pop;

  assign in_flight = {3'b000, b_valid} + {3'b000, s2_valid} + {3'b000, s3_valid} + {1'b0, queue_count};
  assign pop_ready = running && candidate_valid && (in_flight < (COUNT_W + 1)'(QUEUE_DEPTH));
  assign pop = pop_ready && !pop_blocked;
  assign candidate_pop = pop;

  // forward of the word that leaves the current register, to the oldest follower
  logic [QUEUE_DEPTH-1:0] queue_follows;
  logic                   s3_follows;
  logic                   s2_follows;
  logic                   b_follows;
  logic                   a_follows;
  logic [QUEUE_DEPTH-1:0] queue_target;
  logic                   s3_target;
  logic                   s2_target;
  logic                   b_target;
  logic                   a_target;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_follows
    assign queue_follows[i] = queue_valid[i] && !queue_owner[i] && (queue_ecid[i] == current_ecid);
  end

  assign s3_follows = s3_valid && !s3_owner && (s3_ecid == current_ecid);
  assign s2_follows = s2_valid && !s2_owner && (s2_ecid == current_ecid);
  assign b_follows = b_valid && !b_owner && (b_ecid == current_ecid);
  // A follower of the current word reads no memory and is never held, so the
  // forward takes the pop before the hold, which waits for the write-back
  // lookup.
  assign a_follows = pop_ready && (candidate_ecid == current_ecid);

  always_comb begin
    logic found;
    found = 1'b0;
    queue_target = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_follows[i] && !found) begin
        queue_target[i] = 1'b1;
        found = 1'b1;
      end
    end
    s3_target = s3_follows && !found;
    found = found || s3_follows;
    s2_target = s2_follows && !found;
    found = found || s2_follows;
    b_target = b_follows && !found;
    found = found || b_follows;
    a_target = a_follows && !found;
  end

  assign forward_taken = current_valid && ((|queue_follows) || s3_follows || s2_follows || b_follows || a_follows);

  // lookup of the candidate being popped
  logic [QUEUE_DEPTH-1:0] queue_holds;
  logic                   follower;
  logic                   to_a;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_holds
    assign queue_holds[i] = queue_valid[i] && (queue_ecid[i] == candidate_ecid);
  end

  assign follower = (current_valid && (current_ecid == candidate_ecid)) || (|queue_holds) || (s3_valid && (s3_ecid == candidate_ecid)) || (s2_valid && (s2_ecid == candidate_ecid)) || (b_valid && (b_ecid == candidate_ecid));
  assign to_a = leave && a_target;
  // an entry that the lookup meets reads no memory either, so the write-back
  // queue frees it on its own match
  assign writeback_take = pop_ready && !follower;

  // a follower copies the parameters of the copy it follows and reads no
  // macro, and a word from the write-back queue comes with its parameters
  logic [31:0] held_parameters;

  assign needs_bank = !follower && !writeback_hit;
  assign needs_parameters = !follower && !writeback_parameters_hit;

  always_comb begin
    held_parameters = (current_valid && (current_ecid == candidate_ecid)) ? current_parameters : '0;
    if (!follower) begin
      held_parameters = writeback_parameters;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_holds[i]) begin
        held_parameters = held_parameters | queue_parameters[i];
      end
    end
    if (s3_valid && (s3_ecid == candidate_ecid)) begin
      held_parameters = held_parameters | s3_parameters;
    end
    if (s2_valid && (s2_ecid == candidate_ecid)) begin
      held_parameters = held_parameters | s2_parameters;
    end
    if (b_valid && (b_ecid == candidate_ecid)) begin
      held_parameters = held_parameters | b_parameters;
    end
  end

  // the newer enqueue wins when both meet the candidate
  logic enqueue_taken;

  assign enqueue_taken = enqueue_valid && (enqueue_ecid == candidate_ecid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    b_ecid <= candidate_ecid;
    b_owner <= to_a || !follower;
    b_from_parameter_ram <= needs_parameters;
    b_parameter_held <= refresh(candidate_ecid, held_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);
    b_from_bank <= !follower && !writeback_hit;
    b_word <= to_a ? leave_word : writeback_word;
    if (to_a) begin
      b_pending <= leave_pending;
      b_pending_deficit <= leave_pending_deficit;
      b_outstanding <= leave_outstanding;
    end else if (writeback_hit) begin
      b_pending <= writeback_pending;
      b_pending_deficit <= writeback_pending_deficit;
      b_outstanding <= writeback_outstanding;
    end else begin
      b_pending <= '0;
      b_pending_deficit <= 1'b1;
      b_outstanding <= '0;
    end
    b_paused <= pause_set_valid && (pause_set_ecid == candidate_ecid);
    b_enqueue <= enqueue_taken || (late_enqueue_valid && (late_enqueue_ecid == candidate_ecid));
    b_enqueue_head <= enqueue_taken ? enqueue_head : late_enqueue_head;
    b_enqueue_count <= enqueue_taken ? enqueue_count : late_enqueue_count;
  end

  // a word read from the bank has no correction pending, so only fields are
  // set on it and the adders of this stage see the moved word alone, and
  // leave refills to the later stages
  // an enqueue seen while the bank read was in flight, or still on its way to
  // the bank, is merged first
  logic [STAMP_W-1:0] b_stamp;
  logic [63:0]        b_bank_word;
  logic               b_answer_hit;
  logic               b_enqueue_hit;

  assign b_stamp = b_from_bank ? bank_data[ST_STAMP_LSB +: STAMP_W] : b_word[ST_STAMP_LSB +: STAMP_W];

  always_comb begin
    b_bank_word = bank_data;
    if (b_enqueue) begin
      b_bank_word[ST_DEFICIT_LSB +: ACC_W] = '0;
      b_bank_word[ST_HEAD_LSB +: LEN_W] = b_enqueue_head;
      b_bank_word[ST_COUNT_LSB +: CNT_W] = b_enqueue_count;
    end
    if (b_enqueue_hit) begin
      b_bank_word[ST_DEFICIT_LSB +: ACC_W] = '0;
      b_bank_word[ST_HEAD_LSB +: LEN_W] = enqueue_head;
      b_bank_word[ST_COUNT_LSB +: CNT_W] = enqueue_count;
    end else if (b_answer_hit && answer_sets) begin
      b_bank_word[ST_COUNT_LSB +: CNT_W] = answer_count;
      if (answer_count != '0) begin
        b_bank_word[ST_HEAD_LSB +: LEN_W] = answer_head;
      end
    end
  end

  assign b_parameters = b_from_parameter_ram ? parameter_data : b_parameter_held;

  // refill over B and S2, result in S3
  logic [19:0] earned;

  esch_refill u_refill (
    .clk   (clk),
    .rate  (b_parameters[PRM_RATE_LSB +: RATE_W]),
    .stamp (b_stamp),
    .now   (now),
    .earned(earned)
  );

  // holder updates
  logic [63:0]           b_next_word;
  logic signed [LEN_W:0] b_next_pending;
  logic                  b_next_pending_deficit;
  logic [3:0]            b_next_outstanding;
  logic                  b_next_paused;

  esch_holder_update u_b_update (
    .owner            (b_valid && b_owner),
    .ecid             (b_ecid),
    .word             (b_word),
    .pending          (b_pending),
    .pending_deficit  (b_pending_deficit),
    .outstanding      (b_outstanding),
    .paused           (b_paused),
    .quantum_added    (1'b0),
    .quantum_bytes    ('0),
    .token_increment  ('0),
    .deficit_increment('0),
    .answer_valid     (answer_valid),
    .answer_ecid      (answer_ecid),
    .answer_sets      (answer_sets),
    .answer_head      (answer_head),
    .answer_count     (answer_count),
    .answer_correction(answer_correction),
    .enqueue_valid    (enqueue_valid),
    .enqueue_ecid     (enqueue_ecid),
    .enqueue_head     (enqueue_head),
    .enqueue_count    (enqueue_count),
    .refill_valid     (1'b0),
    .refill_ecid      (refill_ecid),
    .refill_from      (refill_from),
    .refill_to        (refill_to),
    .refill_amount    (refill_amount),
    .pause_set_valid  (pause_set_valid),
    .pause_set_ecid   (pause_set_ecid),
    .pause_clear_valid(pause_clear_valid),
    .pause_clear_ecid (pause_clear_ecid),
    .word_next        (b_next_word),
    .pending_next     (b_next_pending),
    .pending_deficit_next(b_next_pending_deficit),
    .outstanding_next (b_next_outstanding),
    .paused_next      (b_next_paused),
    .answer_hit       (b_answer_hit),
    .enqueue_hit      (b_enqueue_hit)
  );

  logic [63:0]           s2_next_word;
  logic signed [LEN_W:0] s2_next_pending;
  logic                  s2_next_pending_deficit;
  logic [3:0]            s2_next_outstanding;
  logic                  s2_next_paused;
  logic                  s2_enqueue_hit;

  esch_holder_update u_s2_update (
    .owner            (s2_valid && s2_owner),
    .ecid             (s2_ecid),
    .word             (s2_word),
    .pending          (s2_pending),
    .pending_deficit  (s2_pending_deficit),
    .outstanding      (s2_outstanding),
    .paused           (s2_paused),
    .quantum_added    (1'b0),
    .quantum_bytes    ('0),
    .token_increment  ('0),
    .deficit_increment('0),
    .answer_valid     (answer_valid),
    .answer_ecid      (answer_ecid),
    .answer_sets      (answer_sets),
    .answer_head      (answer_head),
    .answer_count     (answer_count),
    .answer_correction(answer_correction),
    .enqueue_valid    (enqueue_valid),
    .enqueue_ecid     (enqueue_ecid),
    .enqueue_head     (enqueue_head),
    .enqueue_count    (enqueue_count),
    .refill_valid     (refill_valid),
    .refill_ecid      (refill_ecid),
    .refill_from      (refill_from),
    .refill_to        (refill_to),
    .refill_amount    (refill_amount),
    .pause_set_valid  (pause_set_valid),
    .pause_set_ecid   (pause_set_ecid),
    .pause_clear_valid(pause_clear_valid),
    .pause_clear_ecid (pause_clear_ecid),
    .word_next        (s2_next_word),
    .pending_next     (s2_next_pending),
    .pending_deficit_next(s2_next_pending_deficit),
    .outstanding_next (s2_next_outstanding),
    .paused_next      (s2_next_paused),
    .answer_hit       (),
    .enqueue_hit      (s2_enqueue_hit)
  );

  // the refill leaves the tokens at most at the burst, lowering them when a
  // write has lowered it, and counts only if no refill of the current register
  // reached the word on the way
  // the headroom is taken from the S2 register and its correction, not from
  // the update, and the sums with the refill and at the burst are both formed
  // while the refill is compared with the headroom
  logic             s3_own_refill;
  logic             s3_capped;
  logic [SUM_W-1:0] s3_pending_wide;
  logic [SUM_W-1:0] s3_with_earned;
  logic [SUM_W-1:0] s3_at_burst;

  assign s3_own_refill = s3_refill && (s3_word[ST_STAMP_LSB +: STAMP_W] == s3_from);
  assign s3_capped = s3_headroom[ACC_W+1] || ({1'b0, earned} >= {2'b00, s3_headroom[ACC_W:0]});
  assign s3_pending_wide = {{(SUM_W - LEN_W - 1){s3_pending[LEN_W]}}, s3_pending};
  assign s3_with_earned = {{3{s3_word[ST_TOKENS_LSB+ACC_W-1]}}, s3_word[ST_TOKENS_LSB +: ACC_W]} + s3_pending_wide + {1'b0, earned};
  assign s3_at_burst = {{(SUM_W - BURST_W - BURST_SHIFT){1'b0}}, s3_parameters[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}} + s3_pending_wide;

  logic [LEN_W:0]   s3_quantum;

  assign s3_quantum = quantum_of(s3_parameters);

  logic [63:0]           s3_next_word;
  logic signed [LEN_W:0] s3_next_pending;
  logic                  s3_next_pending_deficit;
  logic [3:0]            s3_next_outstanding;
  logic                  s3_next_paused;
  logic                  s3_enqueue_hit;
  logic                  s3_answer_hit;
  logic [63:0]           s3_refilled_word;

  esch_holder_update u_s3_update (
    .owner            (s3_valid && s3_owner),
    .ecid             (s3_ecid),
    .word             (s3_word),
    .pending          (s3_pending),
    .pending_deficit  (s3_pending_deficit),
    .outstanding      (s3_outstanding),
    .paused           (s3_paused),
    .quantum_added    (1'b0),
    .quantum_bytes    (s3_quantum),
    .token_increment  ('0),
    .deficit_increment(s3_owner ? s3_quantum : '0),
    .answer_valid     (answer_valid),
    .answer_ecid      (answer_ecid),
    .answer_sets      (answer_sets),
    .answer_head      (answer_head),
    .answer_count     (answer_count),
    .answer_correction(answer_correction),
    .enqueue_valid    (enqueue_valid),
    .enqueue_ecid     (enqueue_ecid),
    .enqueue_head     (enqueue_head),
    .enqueue_count    (enqueue_count),
    .refill_valid     (refill_valid && !s3_own_refill),
    .refill_ecid      (refill_ecid),
    .refill_from      (refill_from),
    .refill_to        (refill_to),
    .refill_amount    (refill_amount),
    .pause_set_valid  (pause_set_valid),
    .pause_set_ecid   (pause_set_ecid),
    .pause_clear_valid(pause_clear_valid),
    .pause_clear_ecid (pause_clear_ecid),
    .word_next        (s3_next_word),
    .pending_next     (s3_next_pending),
    .pending_deficit_next(s3_next_pending_deficit),
    .outstanding_next (s3_next_outstanding),
    .paused_next      (s3_next_paused),
    .answer_hit       (s3_answer_hit),
    .enqueue_hit      (s3_enqueue_hit)
  );

  always_comb begin
    s3_refilled_word = s3_next_word;
    if (s3_own_refill) begin
      s3_refilled_word[ST_STAMP_LSB +: STAMP_W] = s3_time;
      s3_refilled_word[ST_TOKENS_LSB +: ACC_W] = s3_capped ? saturate(s3_at_burst) : saturate(s3_with_earned);
    end
  end

  // S2 and S3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= b_valid;
      s3_valid <= s2_valid;
    end
  end

  // the headroom takes the burst from the parameters that S3 holds, this
  // cycle's write included, because S3 applies that burst when it caps
  logic [31:0]    s2_parameters_set;
  logic [ACC_W:0] s2_cap;

  assign s2_parameters_set = refresh(s2_ecid, s2_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);
  assign s2_cap = {2'b00, s2_parameters_set[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}};

  always_ff @(posedge clk) begin
    s2_ecid <= b_ecid;
    s2_parameters <= refresh(b_ecid, b_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);
    s2_time <= now;
    s2_from <= b_stamp;
    s2_paused <= b_next_paused;
    if (leave && b_target) begin
      s2_owner <= 1'b1;
      s2_refill <= 1'b0;
      s2_word <= leave_word;
      s2_pending <= leave_pending;
      s2_pending_deficit <= leave_pending_deficit;
      s2_outstanding <= leave_outstanding;
    end else begin
      s2_owner <= b_owner;
      s2_refill <= b_owner;
      s2_word <= b_from_bank ? b_bank_word : b_next_word;
      s2_pending <= b_next_pending;
      s2_pending_deficit <= b_next_pending_deficit;
      s2_outstanding <= b_next_outstanding;
    end

    s3_ecid <= s2_ecid;
    s3_parameters <= s2_parameters_set;
    s3_time <= s2_time;
    s3_from <= s2_from;
    s3_paused <= s2_next_paused;
    s3_headroom <= {s2_cap[ACC_W], s2_cap} - {{2{s2_word[ST_TOKENS_LSB+ACC_W-1]}}, s2_word[ST_TOKENS_LSB +: ACC_W]} - {{(ACC_W - LEN_W + 1){s2_pending[LEN_W]}}, s2_pending};
    if (leave && s2_target) begin
      s3_owner <= 1'b1;
      s3_refill <= 1'b0;
      s3_word <= leave_word;
      s3_pending <= leave_pending;
      s3_pending_deficit <= leave_pending_deficit;
      s3_outstanding <= leave_outstanding;
    end else begin
      s3_owner <= s2_owner;
      s3_refill <= s2_refill;
      s3_word <= s2_next_word;
      s3_pending <= s2_next_pending;
      s3_pending_deficit <= s2_next_pending_deficit;
      s3_outstanding <= s2_next_outstanding;
    end
  end

  // queue entries change only by field writes, except through one fold adder,
  // which applies an answer's correction or a forwarded word's, and one refill
  // adder, each serving a single entry per cycle. A refill that meets a fold
  // in its entry is added by the fold adder.
  logic [QUEUE_DEPTH-1:0] fold_entry;
  logic signed [LEN_W:0]  fold_correction;
  logic                   fold_deficit;
  logic [QUEUE_DEPTH-1:0] refill_entry;
  logic [ACC_W:0]         refill_gain;

  logic [ACC_W-1:0] fold_tokens_in;
  logic [ACC_W-1:0] fold_deficit_in;
  logic [ACC_W-1:0] refill_tokens_in;
  logic             refill_folded;

  assign refill_folded = |(fold_entry & refill_entry);

  always_comb begin
    fold_tokens_in = '0;
    fold_deficit_in = '0;
    refill_tokens_in = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fold_entry[i]) begin
        fold_tokens_in = fold_tokens_in | queue_word[i][ST_TOKENS_LSB +: ACC_W];
        fold_deficit_in = fold_deficit_in | queue_word[i][ST_DEFICIT_LSB +: ACC_W];
      end
      if (refill_entry[i]) begin
        refill_tokens_in = refill_tokens_in | queue_word[i][ST_TOKENS_LSB +: ACC_W];
      end
    end
  end

  logic [SUM_W-1:0] fold_wide;
  logic [ACC_W-1:0] folded_tokens;
  logic [ACC_W-1:0] folded_deficit;
  logic [ACC_W-1:0] refilled_tokens;

  assign fold_wide = {{(SUM_W - LEN_W - 1){fold_correction[LEN_W]}}, fold_correction};
  assign folded_tokens = saturate({{3{fold_tokens_in[ACC_W-1]}}, fold_tokens_in} + fold_wide + (refill_folded ? {{2{refill_gain[ACC_W]}}, refill_gain} : '0));
  assign folded_deficit = saturate({{3{fold_deficit_in[ACC_W-1]}}, fold_deficit_in} + (fold_deficit ? fold_wide : '0));
  assign refilled_tokens = saturate({{3{refill_tokens_in[ACC_W-1]}}, refill_tokens_in} + {{2{refill_gain[ACC_W]}}, refill_gain});

  // entry contents after this cycle
  logic [QUEUE_DEPTH-1:0] queue_answer_hit;
  logic [QUEUE_DEPTH-1:0] queue_enqueue_hit;
  logic [QUEUE_DEPTH-1:0] queue_refill_hit;
  logic [63:0]            queue_next_word [QUEUE_DEPTH];
  logic [3:0]             queue_next_outstanding [QUEUE_DEPTH];
  logic                   queue_next_paused [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_hits
    assign queue_answer_hit[i] = queue_valid[i] && queue_owner[i] && answer_valid && (answer_ecid == queue_ecid[i]);
    assign queue_enqueue_hit[i] = queue_valid[i] && queue_owner[i] && enqueue_valid && (enqueue_ecid == queue_ecid[i]);
    assign queue_refill_hit[i] = queue_valid[i] && queue_owner[i] && refill_valid && (refill_ecid == queue_ecid[i]) && (refill_from == queue_word[i][ST_STAMP_LSB +: STAMP_W]);
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_next_word[i] = queue_word[i];
      if (fold_entry[i]) begin
        queue_next_word[i][ST_TOKENS_LSB +: ACC_W] = folded_tokens;
        queue_next_word[i][ST_DEFICIT_LSB +: ACC_W] = folded_deficit;
      end
      if (refill_entry[i] && !fold_entry[i]) begin
        queue_next_word[i][ST_TOKENS_LSB +: ACC_W] = refilled_tokens;
      end
      if (queue_refill_hit[i]) begin
        queue_next_word[i][ST_STAMP_LSB +: STAMP_W] = refill_to;
      end
      if (queue_enqueue_hit[i]) begin
        queue_next_word[i][ST_DEFICIT_LSB +: ACC_W] = {{(ACC_W - LEN_W - 1){1'b0}}, quantum_of(queue_parameters[i])};
        queue_next_word[i][ST_HEAD_LSB +: LEN_W] = enqueue_head;
        queue_next_word[i][ST_COUNT_LSB +: CNT_W] = enqueue_count;
      end else if (queue_answer_hit[i] && answer_sets) begin
        queue_next_word[i][ST_COUNT_LSB +: CNT_W] = answer_count;
        if (answer_count != '0) begin
          queue_next_word[i][ST_HEAD_LSB +: LEN_W] = answer_head;
        end
      end
      queue_next_outstanding[i] = (queue_answer_hit[i] && (queue_outstanding[i] != '0)) ? queue_outstanding[i] - 1'b1 : queue_outstanding[i];
      queue_next_paused[i] = queue_paused[i];
      if (pause_set_valid && (pause_set_ecid == queue_ecid[i])) begin
        queue_next_paused[i] = 1'b1;
      end
      if (pause_clear_valid && (pause_clear_ecid == queue_ecid[i])) begin
        queue_next_paused[i] = 1'b0;
      end
    end
  end

  // a prepared owner that cannot begin its turn goes to the write-back queue
  // while the current E-CID stays, so that it never takes a decision slot. It
  // must be left alone by this cycle's events and have no later copy, which
  // would otherwise wait for its word.
  // the compares with the head length are registered with the entry, and an
  // entry that any event changes waits a cycle for them
  logic [QUEUE_DEPTH-1:0] dead;
  logic [QUEUE_DEPTH-1:0] short_kept;
  logic [QUEUE_DEPTH:0]   short_settled;

  assign short_settled[QUEUE_DEPTH] = 1'b0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_dead
    logic [LEN_W-1:0] head;
    logic             short;
    logic             touched;
    logic             copied;

    assign head = queue_word[i][ST_HEAD_LSB +: LEN_W];
    assign short = queue_paused[i] || ($signed(queue_word[i][ST_DEFICIT_LSB +: ACC_W]) < $signed({4'b0000, head})) || ($signed(queue_word[i][ST_TOKENS_LSB +: ACC_W]) < $signed({4'b0000, head})) || ({1'b0, queue_word[i][ST_COUNT_LSB +: CNT_W]} <= queue_outstanding[i]);
    assign touched = queue_answer_hit[i] || queue_enqueue_hit[i] || queue_refill_hit[i] || (pause_clear_valid && (pause_clear_ecid == queue_ecid[i])) || (parameter_write_valid && (parameter_write_ecid == queue_ecid[i]));
    assign short_settled[i] = short && !fold_entry[i] && !refill_entry[i] && !touched;

    always_comb begin
      copied = (candidate_valid && (candidate_ecid == queue_ecid[i])) || (s3_valid && (s3_ecid == queue_ecid[i])) || (s2_valid && (s2_ecid == queue_ecid[i])) || (b_valid && (b_ecid == queue_ecid[i]));
      for (int j = i + 1; j < QUEUE_DEPTH; j++) begin
        copied = copied || (queue_valid[j] && (queue_ecid[j] == queue_ecid[i]));
      end
    end

    assign dead[i] = queue_valid[i] && queue_owner[i] && !fold_entry[i] && !refill_entry[i] && short_kept[i] && !touched && !copied;
  end

  // the first dead entry goes, and one behind the head only while the head
  // stays in place
  logic [QUEUE_DEPTH-1:0] drop_at;
  logic                   head_stays;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      drop_at[i] = dead[i] && !found;
      found = found || dead[i];
    end
  end

  assign head_stays = queue_owner[0] || (current_valid && (queue_ecid[0] == current_ecid));
  assign drop = holding && writeback_room && (dead[0] || (head_stays && (|dead)));
  assign drop_head = drop && dead[0];

  always_comb begin
    drop_ecid = '0;
    drop_word = '0;
    drop_outstanding = '0;
    drop_parameters = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (drop_at[i]) begin
        drop_ecid = drop_ecid | queue_ecid[i];
        drop_word = drop_word | queue_word[i];
        drop_outstanding = drop_outstanding | queue_outstanding[i];
        drop_parameters = drop_parameters | queue_parameters[i];
      end
    end
  end

  assign enqueue_held = (|queue_enqueue_hit) || s3_enqueue_hit || s2_enqueue_hit || b_enqueue_hit || (pop && enqueue_valid && (enqueue_ecid == candidate_ecid));

  // contents that move into the queue, with the forward applied; index
  // QUEUE_DEPTH is the word arriving from S3
  logic                  move_owner [QUEUE_DEPTH+1];
  logic [ECID_W-1:0]     move_ecid [QUEUE_DEPTH+1];
  logic [63:0]           move_word [QUEUE_DEPTH+1];
  logic [3:0]            move_outstanding [QUEUE_DEPTH+1];
  logic                  move_paused [QUEUE_DEPTH+1];
  logic [31:0]           move_parameters [QUEUE_DEPTH+1];
  logic [QUEUE_DEPTH:0]  move_forward;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_forward
    assign move_forward[i] = leave && queue_target[i];
  end

  assign move_forward[QUEUE_DEPTH] = leave && s3_target;

  always_comb begin
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      if (i < QUEUE_DEPTH) begin
        move_ecid[i] = queue_ecid[i];
        move_paused[i] = queue_next_paused[i];
        move_parameters[i] = refresh(queue_ecid[i], queue_parameters[i], parameter_write_valid, parameter_write_ecid, parameter_write_data);
        move_owner[i] = queue_owner[i];
        move_word[i] = queue_next_word[i];
        move_outstanding[i] = queue_next_outstanding[i];
      end else begin
        move_ecid[i] = s3_ecid;
        move_paused[i] = s3_next_paused;
        move_parameters[i] = refresh(s3_ecid, s3_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);
        move_owner[i] = s3_owner;
        move_word[i] = s3_refilled_word;
        move_outstanding[i] = s3_next_outstanding;
      end
      if (move_forward[i]) begin
        move_owner[i] = 1'b1;
        move_word[i] = leave_word;
        move_word[i][ST_DEFICIT_LSB +: ACC_W] = forward_deficit;
        move_outstanding[i] = leave_outstanding;
      end
    end
  end

  // the next fold: this cycle's answer first, then a forwarded word with the
  // correction it carries
  logic [QUEUE_DEPTH:0]  answer_fold;
  logic [QUEUE_DEPTH:0]  fold_choice;
  logic signed [LEN_W:0] fold_correction_next;
  logic                  fold_deficit_next;

  assign answer_fold = {s3_valid && s3_answer_hit, queue_answer_hit};

  always_comb begin
    fold_choice = '0;
    fold_correction_next = '0;
    fold_deficit_next = 1'b1;
    if (|answer_fold) begin
      fold_choice = answer_fold;
      fold_correction_next = answer_correction;
      fold_deficit_next = !(|(answer_fold & {s3_enqueue_hit, queue_enqueue_hit}));
    end else if (|move_forward) begin
      fold_choice = move_forward;
      fold_correction_next = leave_pending;
      fold_deficit_next = leave_pending_deficit;
    end
  end

  // queue shift: entry i takes entry i + 1 when the head is consumed or an
  // entry at or below it is dropped, S3 fills the tail
  logic                   removed;
  logic [QUEUE_DEPTH-1:0] shift;
  logic [COUNT_W-1:0]     queue_count_next;
  logic [COUNT_W-1:0]     tail;
  logic [QUEUE_DEPTH-1:0] fold_entry_next;
  logic [QUEUE_DEPTH-1:0] refill_entry_next;

  assign removed = next_consume || drop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_shift
    assign shift[i] = next_consume || (drop && (|drop_at[i:0]));
  end

  assign queue_count_next = queue_count - {2'b00, removed} + {2'b00, s3_valid};
  assign tail = queue_count - {2'b00, removed};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (shift[i]) begin
        fold_entry_next[i] = (i + 1 < QUEUE_DEPTH) ? fold_choice[i+1] : 1'b0;
        refill_entry_next[i] = (i + 1 < QUEUE_DEPTH) ? queue_refill_hit[i+1] : 1'b0;
      end else begin
        fold_entry_next[i] = fold_choice[i];
        refill_entry_next[i] = queue_refill_hit[i];
      end
      if (tail == COUNT_W'(i)) begin
        fold_entry_next[i] = fold_entry_next[i] || fold_choice[QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      fold_entry <= '0;
      refill_entry <= '0;
    end else begin
      queue_count <= queue_count_next;
      fold_entry <= fold_entry_next;
      refill_entry <= refill_entry_next;
    end
  end

  // the fold and the refill of one entry summed ahead, for the head
  logic signed [LEN_W:0]    fold_source;
  logic signed [ACC_W+1:0]  fold_refill_gain;

  assign fold_source = (|answer_fold) ? answer_correction : leave_pending;

  always_ff @(posedge clk) begin
    fold_correction <= fold_correction_next;
    fold_deficit <= fold_deficit_next;
    refill_gain <= refill_amount;
    fold_refill_gain <= {{(ACC_W - LEN_W + 1){fold_source[LEN_W]}}, fold_source} + {refill_amount[ACC_W], refill_amount};
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic [COUNT_W-1:0] source;
    logic               from_queue;
    logic               from_stage;

    assign source = shift[i] ? COUNT_W'(i + 1) : COUNT_W'(i);
    assign from_queue = source < queue_count;
    assign from_stage = (source == queue_count) && s3_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[i] <= 1'b0;
        short_kept[i] <= 1'b0;
      end else begin
        queue_valid[i] <= from_queue || from_stage;
        short_kept[i] <= from_queue && short_settled[source];
      end
    end

    always_ff @(posedge clk) begin
      if (from_queue) begin
        queue_owner[i] <= move_owner[source];
        queue_ecid[i] <= move_ecid[source];
        queue_word[i] <= move_word[source];
        queue_outstanding[i] <= move_outstanding[source];
        queue_paused[i] <= move_paused[source];
        queue_parameters[i] <= move_parameters[source];
      end else begin
        queue_owner[i] <= move_owner[QUEUE_DEPTH];
        queue_ecid[i] <= move_ecid[QUEUE_DEPTH];
        queue_word[i] <= move_word[QUEUE_DEPTH];
        queue_outstanding[i] <= move_outstanding[QUEUE_DEPTH];
        queue_paused[i] <= move_paused[QUEUE_DEPTH];
        queue_parameters[i] <= move_parameters[QUEUE_DEPTH];
      end
    end
  end

  // the head is offered while its fold and refill are being added, and the
  // decision adds both to the tokens
  always_comb begin
    case ({fold_entry[0], refill_entry[0]})
      2'b11:   next_pending_tokens = fold_refill_gain;
      2'b10:   next_pending_tokens = {{(ACC_W - LEN_W + 1){fold_correction[LEN_W]}}, fold_correction};
      2'b01:   next_pending_tokens = {refill_gain[ACC_W], refill_gain};
      default: next_pending_tokens = '0;
    endcase
  end

  assign next_refill_lowers = refill_entry[0] && refill_gain[ACC_W];
  assign next_valid = queue_valid[0];
  assign next_owner = queue_owner[0];
  assign next_ecid = queue_ecid[0];
  assign next_word = queue_word[0];
  assign next_pending = fold_entry[0] ? fold_correction : '0;
  assign next_pending_deficit = fold_entry[0] ? fold_deficit : 1'b1;
  assign next_outstanding = queue_outstanding[0];
  assign next_paused = queue_paused[0];
  assign next_parameters = queue_parameters[0];
  assign next_kept_ecid = (queue_count != '0) ? queue_ecid[0] : s3_ecid;
  assign next_following_ecid = (queue_count > COUNT_W'(1)) ? queue_ecid[1] : s3_ecid;

  // prepared words that wait long, as when the packet buffer holds off
  // commands, are offered to the refill of the current register before their
  // 11-bit stamps wrap
  logic [COUNT_W-1:0] retime_index;
  logic               retime_held;
  logic [STAMP_W-1:0] retime_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retime_index <= '0;
    end else begin
      retime_index <= (retime_index == COUNT_W'(QUEUE_DEPTH - 1)) ? '0 : retime_index + 1'b1;
    end
  end

  always_comb begin
    retime_held = 1'b0;
    retime_ecid = '0;
    retime_stamp = '0;
    retime_tokens = '0;
    retime_parameters = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (retime_index == COUNT_W'(i)) begin
        retime_held = queue_valid[i] && queue_owner[i] && !fold_entry[i] && !refill_entry[i];
        retime_ecid = queue_ecid[i];
        retime_stamp = queue_word[i][ST_STAMP_LSB +: STAMP_W];
        retime_tokens = queue_word[i][ST_TOKENS_LSB +: ACC_W];
        retime_parameters = queue_parameters[i];
      end
    end
  end

  assign retime_age = now - retime_stamp;
  assign retime_valid = retime_held && (retime_age[STAMP_W-1:STAMP_W-2] != '0);

endmodule
