module esch_decision
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STAMP_W-1:0]     now,

  input  logic                   next_valid,
  input  logic                   next_owner,
  input  logic [ECID_W-1:0]      next_ecid,
  input  logic [63:0]            next_word,
  input  logic signed [LEN_W:0]  next_pending,
  input  logic signed [ACC_W+1:0] next_pending_tokens,
  input  logic                   next_refill_lowers,
  input  logic                   next_pending_deficit,
  input  logic [3:0]             next_outstanding,
  input  logic                   next_paused,
  input  logic [31:0]            next_parameters,
  input  logic [ECID_W-1:0]      next_kept_ecid,
  input  logic [ECID_W-1:0]      next_following_ecid,
  output logic                   next_consume,
  output logic                   holding,
  input  logic                   next_dropped,
  input  logic                   retime_valid,
  input  logic [ECID_W-1:0]      retime_ecid,
  input  logic [STAMP_W-1:0]     retime_stamp,
  input  logic [ACC_W-1:0]       retime_tokens,
  input  logic [31:0]            retime_parameters,

  input  logic                   answer_valid,
  input  logic [ECID_W-1:0]      answer_ecid,
  input  logic                   answer_sets,
  input  logic [LEN_W-1:0]       answer_head,
  input  logic [CNT_W-1:0]       answer_count,
  input  logic signed [LEN_W:0]  answer_correction,
  input  logic [ECID_W-1:0]      answer_upcoming_ecid,
  input  logic                   enqueue_valid,
  input  logic [LEN_W-1:0]       enqueue_head,
  input  logic [CNT_W-1:0]       enqueue_count,
  input  logic [ECID_W-1:0]      enqueue_upcoming_ecid,
  input  logic                   pause_set_valid,
  input  logic [ECID_W-1:0]      pause_set_ecid,
  input  logic                   pause_clear_valid,
  input  logic [ECID_W-1:0]      pause_clear_ecid,
  input  logic                   first_removed_valid,
  input  logic [ECID_W-1:0]      first_removed_ecid,
  input  logic                   second_removed_valid,
  input  logic [ECID_W-1:0]      second_removed_ecid,
  input  logic                   removing_valid,
  input  logic [ECID_W-1:0]      removing_ecid,

  input  logic                   parameter_write_next,
  input  logic [ECID_W-1:0]      parameter_write_ecid,
  input  logic [31:0]            parameter_write_data,

  input  logic                   list_space,
  input  logic                   command_space,
  input  logic                   writeback_space,

  output logic                   current_valid,
  output logic [ECID_W-1:0]      current_ecid,
  output logic [31:0]            current_parameters,
  output logic                   enqueue_held,
  output logic                   leave,
  output logic [63:0]            leave_word,
  output logic [ACC_W-1:0]       forward_deficit,
  output logic signed [LEN_W:0]  leave_pending,
  output logic                   leave_pending_deficit,
  output logic [3:0]             leave_outstanding,

  output logic                   refill_valid,
  output logic [ECID_W-1:0]      refill_ecid,
  output logic [STAMP_W-1:0]     refill_from,
  output logic [STAMP_W-1:0]     refill_to,
  output logic [ACC_W:0]         refill_amount,

  output logic                   issue_valid,
  output logic [ECID_W-1:0]      issue_ecid,
  output logic [LEN_W-1:0]       issue_charge
);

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

  function automatic logic [SUM_W-1:0] widen(input logic [ACC_W-1:0] value);
    return {{3{value[ACC_W-1]}}, value};
  endfunction

  function automatic logic [SUM_W-1:0] widen_length(input logic [LEN_W:0] value);
    return {{(SUM_W - LEN_W - 1){1'b0}}, value};
  endfunction

  function automatic logic [SUM_W-1:0] widen_correction(input logic [LEN_W:0] value);
    return {{(SUM_W - LEN_W - 1){value[LEN_W]}}, value};
  endfunction

  function automatic logic [LEN_W:0] quantum_of(input logic [31:0] parameters);
    return {parameters[PRM_QUANTUM_LSB +: QUANTUM_W] + 9'd1, 6'b000000};
  endfunction

  function automatic logic [SUM_W-1:0] burst_of(input logic [31:0] parameters);
    return {{(SUM_W - BURST_W - BURST_SHIFT){1'b0}}, parameters[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}};
  endfunction

  // current register
  logic [ACC_W-1:0]   current_tokens;
  logic [ACC_W-1:0]   current_deficit;
  logic [LEN_W-1:0]   current_head;
  logic [CNT_W-1:0]   current_count;
  logic [STAMP_W-1:0] current_stamp;
  logic [3:0]         current_outstanding;
  logic [3:0]         current_counted;
  logic [3:0]         current_owed;
  logic               current_paused;
  logic [ACC_W:0]     pending_tokens;
  logic [LEN_W:0]     pending_deficit;

  // deficit and tokens against the head, kept beside the register so that the
  // stay test is a few flags
  logic deficit_ok;
  logic self_ok;
  logic double_ok;
  logic tokens_ok;

  // next candidate fields
  logic [ACC_W-1:0] next_tokens;
  logic [ACC_W-1:0] next_deficit;
  logic [LEN_W-1:0] next_head;
  logic [CNT_W-1:0] next_count;
  logic [LEN_W:0]   next_quantum;

  assign next_tokens = next_word[ST_TOKENS_LSB +: ACC_W];
  assign next_deficit = next_word[ST_DEFICIT_LSB +: ACC_W];
  assign next_head = next_word[ST_HEAD_LSB +: LEN_W];
  assign next_count = next_word[ST_COUNT_LSB +: CNT_W];
  assign next_quantum = quantum_of(next_parameters);

  // answer and enqueue matches, registered a cycle ahead
  logic answer_for_current;
  logic answer_for_next;
  logic enqueue_for_current;
  logic enqueue_for_next;

  // events for the two possible owners of the register
  logic answer_current;
  logic answer_next;
  logic answer_sets_current;
  logic answer_sets_next;
  logic enqueue_current;
  logic enqueue_next;
  logic block_current;
  logic block_next;
  logic release_current;
  logic release_next;

  assign answer_sets_current = answer_sets && current_valid && answer_for_current;
  assign answer_sets_next = answer_sets && next_owner && answer_for_next;
  assign answer_current = answer_sets_current || (answer_valid && !answer_sets && current_valid && (answer_ecid == current_ecid));
  assign answer_next = answer_sets_next || (answer_valid && !answer_sets && next_owner && (answer_ecid == next_ecid));
  assign enqueue_current = enqueue_valid && current_valid && enqueue_for_current;
  assign enqueue_next = enqueue_valid && next_owner && enqueue_for_next;
  assign block_current = pause_set_valid && (pause_set_ecid == current_ecid);
  assign block_next = pause_set_valid && (pause_set_ecid == next_ecid);
  assign release_current = pause_clear_valid && (pause_clear_ecid == current_ecid);
  assign release_next = pause_clear_valid && (pause_clear_ecid == next_ecid);

  assign enqueue_held = enqueue_current;

  // packet count against commands without an answer, leaving out a returned
  // charge, which can only delay a command by a cycle
  logic count_ok_current;
  logic count_ok_next;

  // a tail command that the buffer removes in this cycle is not counted in
  // the next, because the E-CID may then fill the freed slot
  logic removed_soon;

  always_comb begin
    if (answer_sets_current) begin
      count_ok_current = removed_soon ? ({1'b0, answer_count} + 4'd1 >= current_counted) : ({1'b0, answer_count} >= current_counted);
    end else begin
      count_ok_current = removed_soon ? ({1'b0, current_count} >= current_counted) : ({1'b0, current_count} > current_counted);
    end
  end
  assign count_ok_next = answer_sets_next ? ({1'b0, answer_count} >= next_outstanding) : ({1'b0, next_count} > next_outstanding);

  logic next_deficit_ok;
  logic next_tokens_ok;

  assign next_deficit_ok = $signed(next_deficit) >= $signed({4'b0000, next_head});
  // a refill that lowers the tokens to the burst is not yet in the word, so
  // the word does not issue on its old tokens
  assign next_tokens_ok = ($signed(next_tokens) >= $signed({4'b0000, next_head})) && !next_refill_lowers;

  // stay or advance
  logic current_eligible;
  logic self_eligible;
  logic next_eligible;
  logic next_self;
  logic next_stray;

  assign current_eligible = current_valid && !current_paused && !block_current && deficit_ok && tokens_ok && count_ok_current;
  assign self_eligible = current_valid && !current_paused && !block_current && double_ok && tokens_ok && count_ok_current;
  assign next_eligible = next_owner && !next_paused && !block_next && next_deficit_ok && next_tokens_ok && count_ok_next;
  assign next_self = next_valid && !next_owner && current_valid && (next_ecid == current_ecid);
  assign next_stray = next_valid && !next_owner && !(current_valid && (next_ecid == current_ecid));

  logic [3:0] count_current;
  logic       can_issue;
  logic       self_advance;
  logic       self_quantum;
  logic       advance;
  logic       retire;
  logic       issue_current;
  logic       issue_next;

  assign count_current = answer_sets_current ? {1'b0, answer_count} : {1'b0, current_count};
  assign can_issue = command_space && list_space;
  assign self_advance = !current_eligible && next_self;
  assign self_quantum = self_advance && !next_paused;
  assign advance = !current_eligible && next_valid && next_owner && (!current_valid || writeback_space);
  assign retire = !current_eligible && !next_valid && current_valid && writeback_space && ((count_current == '0) || current_paused || block_current);
  assign issue_current = can_issue && (current_eligible || (self_quantum && self_eligible));
  assign issue_next = can_issue && advance && next_eligible;

  // an active E-CID stays in the register while nothing else is ready, as the
  // search offers it again
  assign next_consume = self_advance || advance || next_stray || next_dropped;
  assign leave = (advance && current_valid) || retire;

  // a stay lets the prefetch hand a candidate that cannot begin its turn
  // straight to the write-back queue, and no advance can meet that drop
  assign holding = current_eligible;

  // fields set by this cycle's answer and enqueue
  logic [LEN_W-1:0] head_current_set;
  logic [CNT_W-1:0] count_current_set;
  logic [LEN_W-1:0] head_next_set;
  logic [CNT_W-1:0] count_next_set;

  always_comb begin
    head_current_set = current_head;
    count_current_set = current_count;
    if (enqueue_current) begin
      head_current_set = enqueue_head;
      count_current_set = enqueue_count;
    end else if (answer_sets_current) begin
      count_current_set = answer_count;
      if (answer_count != '0) begin
        head_current_set = answer_head;
      end
    end
  end

  always_comb begin
    head_next_set = next_head;
    count_next_set = next_count;
    if (enqueue_next) begin
      head_next_set = enqueue_head;
      count_next_set = enqueue_count;
    end else if (answer_sets_next) begin
      count_next_set = answer_count;
      if (answer_count != '0) begin
        head_next_set = answer_head;
      end
    end
  end

  // A parameter write is matched with both owners a cycle ahead, because its
  // valid is loaded by every copy of the parameters and comes late. The
  // index of a write holds from the cycle before it is reported.
  logic write_current;
  logic write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_current <= 1'b0;
      write_next <= 1'b0;
    end else begin
      write_current <= parameter_write_next && (advance ? (parameter_write_ecid == next_ecid) : (parameter_write_ecid == current_ecid));
      write_next <= parameter_write_next && (next_consume ? (parameter_write_ecid == next_following_ecid) : (parameter_write_ecid == next_kept_ecid));
    end
  end

  // parameters after this cycle
  logic [31:0]    stay_parameters;
  logic [31:0]    next_parameters_set;
  logic [LEN_W:0] current_quantum;
  logic [LEN_W:0] written_quantum;
  logic [LEN_W:0] stay_quantum;
  logic [LEN_W:0] advance_quantum;

  assign stay_parameters = write_current ? parameter_write_data : current_parameters;
  assign next_parameters_set = write_next ? parameter_write_data : next_parameters;
  assign current_quantum = quantum_of(current_parameters);
  assign written_quantum = quantum_of(parameter_write_data);
  assign stay_quantum = write_current ? written_quantum : current_quantum;
  assign advance_quantum = write_next ? written_quantum : next_quantum;

  // next-state values for a stay, with and without the quantum of a new turn
  logic [ACC_W-1:0] stay_tokens;
  logic [ACC_W-1:0] stay_tokens_issued;
  logic [ACC_W-1:0] stay_deficit;
  logic [ACC_W-1:0] stay_deficit_issued;
  logic [ACC_W-1:0] self_deficit;
  logic [ACC_W-1:0] self_deficit_issued;

  // next-state values for an advance
  logic [SUM_W-1:0] next_pending_wide;
  logic [SUM_W-1:0] next_pending_tokens_wide;
  logic [ACC_W-1:0] next_tokens_loaded;
  logic [ACC_W-1:0] next_tokens_issued;
  logic [ACC_W-1:0] next_deficit_loaded;
  logic [ACC_W-1:0] next_deficit_issued;

  assign next_pending_wide = widen_correction(next_pending);
  assign next_pending_tokens_wide = {next_pending_tokens[ACC_W+1], next_pending_tokens};

  // flags for every outcome
  // saturation never changes the sign of a sum less a head length, so the
  // flags use the wide sums
  logic [SUM_W-1:0] deficit_wide;
  logic [SUM_W-1:0] tokens_wide;
  logic [SUM_W-1:0] deficit_pending_wide;
  logic [SUM_W-1:0] tokens_pending_wide;
  logic [SUM_W-1:0] next_deficit_wide;
  logic [SUM_W-1:0] next_tokens_wide;
  logic [SUM_W-1:0] next_deficit_pending_wide;
  logic [SUM_W-1:0] stay_head;
  logic [SUM_W-1:0] advance_head;
  logic [SUM_W-1:0] current_charge;
  logic [SUM_W-1:0] next_charge;
  logic [SUM_W-1:0] current_quantum_wide;
  logic [SUM_W-1:0] stay_quantum_wide;
  logic [SUM_W-1:0] advance_quantum_wide;
  logic [SUM_W-1:0] self_gain_wide;
  logic [SUM_W-1:0] stay_double_wide;
  logic [SUM_W-1:0] advance_double_wide;

  assign deficit_wide = widen(current_deficit);
  assign tokens_wide = widen(current_tokens);
  assign deficit_pending_wide = widen_correction(pending_deficit);
  assign tokens_pending_wide = {{2{pending_tokens[ACC_W]}}, pending_tokens};
  assign next_deficit_wide = widen(next_deficit);
  assign next_tokens_wide = widen(next_tokens);
  assign next_deficit_pending_wide = next_pending_deficit ? next_pending_wide : '0;
  assign stay_head = widen_length({1'b0, head_current_set});
  assign advance_head = widen_length({1'b0, head_next_set});
  assign current_charge = widen_length({1'b0, current_head});
  assign next_charge = widen_length({1'b0, next_head});
  assign current_quantum_wide = widen_length(current_quantum);
  assign stay_quantum_wide = widen_length(stay_quantum);
  assign advance_quantum_wide = widen_length(advance_quantum);

  // a self-advance adds a second quantum when one does not cover the head,
  // so that a lone E-CID with a deficit below zero still issues in the cycle
  assign self_gain_wide = self_ok ? current_quantum_wide : {current_quantum_wide[SUM_W-2:0], 1'b0};
  assign stay_double_wide = {stay_quantum_wide[SUM_W-2:0], 1'b0};
  assign advance_double_wide = {advance_quantum_wide[SUM_W-2:0], 1'b0};

  logic [3:0] stay_deficit_ok;
  logic [3:0] stay_self_ok;
  logic [3:0] stay_double_ok;
  logic [1:0] stay_tokens_ok;
  logic [1:0] next_deficit_ok_set;
  logic [1:0] next_self_ok_set;
  logic [1:0] next_double_ok_set;
  logic [1:0] next_tokens_ok_set;
  logic [1:0] enqueue_stay_ok;
  logic [1:0] enqueue_next_ok;
  logic [1:0] enqueue_stay_double_ok;
  logic       enqueue_next_double_ok;

  // the sums are formed from registers and compared with the head only at
  // the end, because the head set by this cycle's answer arrives late
  // index bit 0: command issued, bit 1: quantum of a new turn added
  logic [SUM_W-1:0] deficit_room [4];
  logic [SUM_W-1:0] self_room [4];
  logic [SUM_W-1:0] double_room [4];
  logic [SUM_W-1:0] tokens_room [2];
  logic [SUM_W-1:0] next_deficit_room [2];
  logic [SUM_W-1:0] next_self_room [2];
  logic [SUM_W-1:0] next_double_room [2];
  logic [SUM_W-1:0] next_tokens_room [2];

  assign deficit_room[0] = deficit_wide + deficit_pending_wide;
  assign deficit_room[1] = deficit_wide + deficit_pending_wide - current_charge;
  assign deficit_room[2] = deficit_wide + deficit_pending_wide + self_gain_wide;
  assign deficit_room[3] = deficit_wide + deficit_pending_wide + self_gain_wide - current_charge;
  assign self_room[0] = deficit_wide + deficit_pending_wide + stay_quantum_wide;
  assign self_room[1] = deficit_wide + deficit_pending_wide + stay_quantum_wide - current_charge;
  assign self_room[2] = deficit_wide + deficit_pending_wide + self_gain_wide + stay_quantum_wide;
  assign self_room[3] = deficit_wide + deficit_pending_wide + self_gain_wide + stay_quantum_wide - current_charge;
  assign double_room[0] = deficit_wide + deficit_pending_wide + stay_double_wide;
  assign double_room[1] = deficit_wide + deficit_pending_wide + stay_double_wide - current_charge;
  assign double_room[2] = deficit_wide + deficit_pending_wide + self_gain_wide + stay_double_wide;
  assign double_room[3] = deficit_wide + deficit_pending_wide + self_gain_wide + stay_double_wide - current_charge;
  assign tokens_room[0] = tokens_wide + tokens_pending_wide;
  assign tokens_room[1] = tokens_wide + tokens_pending_wide - current_charge;
  assign next_deficit_room[0] = next_deficit_wide + next_deficit_pending_wide;
  assign next_deficit_room[1] = next_deficit_wide + next_deficit_pending_wide - next_charge;
  assign next_self_room[0] = next_deficit_wide + next_deficit_pending_wide + advance_quantum_wide;
  assign next_self_room[1] = next_deficit_wide + next_deficit_pending_wide + advance_quantum_wide - next_charge;
  assign next_double_room[0] = next_deficit_wide + next_deficit_pending_wide + advance_double_wide;
  assign next_double_room[1] = next_deficit_wide + next_deficit_pending_wide + advance_double_wide - next_charge;
  assign next_tokens_room[0] = next_tokens_wide + next_pending_tokens_wide;
  assign next_tokens_room[1] = next_tokens_wide + next_pending_tokens_wide - next_charge;

  // the next-state values come from the same sums
  assign stay_tokens = saturate(tokens_room[0]);
  assign stay_tokens_issued = saturate(tokens_room[1]);
  assign stay_deficit = saturate(deficit_room[0]);
  assign stay_deficit_issued = saturate(deficit_room[1]);
  assign self_deficit = saturate(deficit_room[2]);
  assign self_deficit_issued = saturate(deficit_room[3]);
  assign next_tokens_loaded = saturate(next_tokens_room[0]);
  assign next_tokens_issued = saturate(next_tokens_room[1]);
  assign next_deficit_loaded = saturate(next_deficit_room[0]);
  assign next_deficit_issued = saturate(next_deficit_room[1]);

  for (genvar k = 0; k < 4; k++) begin : g_stay_flags
    assign stay_deficit_ok[k] = $signed(deficit_room[k]) >= $signed(stay_head);
    assign stay_self_ok[k] = $signed(self_room[k]) >= $signed(stay_head);
    assign stay_double_ok[k] = $signed(double_room[k]) >= $signed(stay_head);
  end

  for (genvar k = 0; k < 2; k++) begin : g_two_flags
    assign stay_tokens_ok[k] = $signed(tokens_room[k]) >= $signed(stay_head);
    assign next_deficit_ok_set[k] = $signed(next_deficit_room[k]) >= $signed(advance_head);
    assign next_self_ok_set[k] = $signed(next_self_room[k]) >= $signed(advance_head);
    assign next_double_ok_set[k] = $signed(next_double_room[k]) >= $signed(advance_head);
    assign next_tokens_ok_set[k] = $signed(next_tokens_room[k]) >= $signed(advance_head);
  end

  // an enqueue restarts the deficit at zero, or at the quantum of a turn begun
  assign enqueue_stay_ok[0] = {1'b0, current_quantum} >= {2'b00, enqueue_head};
  assign enqueue_stay_ok[1] = {1'b0, current_quantum} + {1'b0, stay_quantum} >= {2'b00, enqueue_head};
  assign enqueue_next_ok[0] = {1'b0, next_quantum} >= {2'b00, enqueue_head};
  assign enqueue_next_ok[1] = {1'b0, next_quantum} + {1'b0, advance_quantum} >= {2'b00, enqueue_head};
  assign enqueue_stay_double_ok[0] = {1'b0, stay_quantum, 1'b0} >= {3'b000, enqueue_head};
  assign enqueue_stay_double_ok[1] = {2'b00, current_quantum} + {1'b0, stay_quantum, 1'b0} >= {3'b000, enqueue_head};
  assign enqueue_next_double_ok = {2'b00, next_quantum} + {1'b0, advance_quantum, 1'b0} >= {3'b000, enqueue_head};

  logic [1:0] stay_case;

  assign stay_case = {self_quantum, issue_current};

  always_ff @(posedge clk) begin
    if (advance) begin
      deficit_ok <= enqueue_next ? enqueue_next_ok[0] : next_deficit_ok_set[issue_next];
      self_ok <= enqueue_next ? enqueue_next_ok[1] : next_self_ok_set[issue_next];
      double_ok <= enqueue_next ? enqueue_next_double_ok : next_double_ok_set[issue_next];
      tokens_ok <= next_tokens_ok_set[issue_next];
    end else if (enqueue_current) begin
      deficit_ok <= self_quantum && enqueue_stay_ok[0];
      self_ok <= self_quantum ? enqueue_stay_ok[1] : ({1'b0, stay_quantum} >= {2'b00, enqueue_head});
      double_ok <= enqueue_stay_double_ok[self_quantum];
      tokens_ok <= stay_tokens_ok[issue_current];
    end else begin
      deficit_ok <= stay_deficit_ok[stay_case];
      self_ok <= stay_self_ok[stay_case];
      double_ok <= stay_double_ok[stay_case];
      tokens_ok <= stay_tokens_ok[issue_current];
    end
  end

  // removal in this cycle for the owner of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removed_soon <= 1'b0;
    end else begin
      removed_soon <= removing_valid && (advance ? (removing_ecid == next_ecid) : (removing_ecid == current_ecid));
    end
  end

  // match registers for the next cycle's answer and enqueue
  always_ff @(posedge clk) begin
    answer_for_current <= advance ? (answer_upcoming_ecid == next_ecid) : (answer_upcoming_ecid == current_ecid);
    answer_for_next <= next_consume ? (answer_upcoming_ecid == next_following_ecid) : (answer_upcoming_ecid == next_kept_ecid);
    enqueue_for_current <= advance ? (enqueue_upcoming_ecid == next_ecid) : (enqueue_upcoming_ecid == current_ecid);
    enqueue_for_next <= next_consume ? (enqueue_upcoming_ecid == next_following_ecid) : (enqueue_upcoming_ecid == next_kept_ecid);
  end

  // refill of the current E-CID once per tick, or of a word that has waited long
  // the result is offered for a few cycles to whichever copy holds the word,
  // and a copy takes it only while it still carries the stamp the refill
  // started from, so that it is counted once
  // a launch need not wait for the offer to lapse, so that even a short turn
  // meets one, and its result replaces the offer
  logic [19:0]        earned;
  logic [1:0]         refill_stage;
  logic [ECID_W-1:0]  refill_source_ecid;
  logic [STAMP_W-1:0] refill_source_stamp;
  logic [STAMP_W-1:0] refill_source_time;
  logic [ACC_W+1:0]   refill_headroom;
  logic [2:0]         refill_age;
  logic               refill_idle;
  logic               refill_current;
  logic               refill_launch;
  logic [ECID_W-1:0]  source_ecid;
  logic [STAMP_W-1:0] source_stamp;
  logic [ACC_W-1:0]   source_tokens;
  logic [31:0]        source_parameters;
  logic [ACC_W:0]     source_pending;
  logic [ACC_W:0]     burst_cap;
  logic [ACC_W:0]     refill_result;

  assign refill_idle = refill_stage == 2'd0;
  assign refill_launch = refill_idle && (retime_valid || (current_valid && (current_stamp != now) && !refill_current));
  assign source_ecid = retime_valid ? retime_ecid : current_ecid;
  assign source_stamp = retime_valid ? retime_stamp : current_stamp;
  assign source_tokens = retime_valid ? retime_tokens : current_tokens;
  assign source_parameters = retime_valid ? retime_parameters : current_parameters;
  assign source_pending = retime_valid ? '0 : pending_tokens;
  assign burst_cap = {2'b00, source_parameters[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}};

  esch_refill u_refill (
    .clk   (clk),
    .rate  (source_parameters[PRM_RATE_LSB +: RATE_W]),
    .stamp (source_stamp),
    .now   (now),
    .earned(earned)
  );

  always_ff @(posedge clk) begin
    if (refill_launch) begin
      refill_source_ecid <= source_ecid;
      refill_source_stamp <= source_stamp;
      refill_source_time <= now;
      refill_headroom <= {burst_cap[ACC_W], burst_cap} - {{2{source_tokens[ACC_W-1]}}, source_tokens} - {source_pending[ACC_W], source_pending};
    end
  end

  // the cap is taken against the tokens at the launch, with the increment not
  // yet folded into the register, as later commands only lower them, and
  // tokens above the burst get a negative amount that brings them down to it
  always_comb begin
    if (refill_headroom[ACC_W+1] || ({1'b0, earned} >= {2'b00, refill_headroom[ACC_W:0]})) begin
      refill_result = refill_headroom[ACC_W:0];
    end else begin
      refill_result = earned[ACC_W:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_stage <= 2'd0;
      refill_valid <= 1'b0;
      refill_age <= '0;
    end else begin
      if (refill_launch) begin
        refill_stage <= 2'd1;
      end else if (refill_stage == 2'd1) begin
        refill_stage <= 2'd2;
      end else if (refill_stage == 2'd2) begin
        refill_stage <= 2'd0;
      end
      if (refill_stage == 2'd2) begin
        refill_valid <= 1'b1;
        refill_age <= '0;
      end else if (refill_valid) begin
        refill_age <= refill_age + 1'b1;
        if (refill_age == 3'd3) begin
          refill_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_stage == 2'd2) begin
      refill_ecid <= refill_source_ecid;
      refill_from <= refill_source_stamp;
      refill_to <= refill_source_time;
      refill_amount <= refill_result;
    end
  end

  logic refill_next;

  assign refill_current = refill_valid && current_valid && (refill_ecid == current_ecid) && (refill_from == current_stamp);
  assign refill_next = refill_valid && next_owner && (refill_ecid == next_ecid) && (refill_from == next_word[ST_STAMP_LSB +: STAMP_W]);

  // increments folded in the following cycle
  logic [LEN_W:0] correction_current;
  logic [LEN_W:0] correction_next;

  assign correction_current = answer_current ? answer_correction : '0;
  assign correction_next = answer_next ? answer_correction : '0;

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_tokens <= {{(ACC_W - LEN_W){correction_next[LEN_W]}}, correction_next} + (refill_next ? refill_amount : '0);
      pending_deficit <= enqueue_next ? '0 : correction_next;
    end else begin
      pending_tokens <= {{(ACC_W - LEN_W){correction_current[LEN_W]}}, correction_current} + (refill_current ? refill_amount : '0);
      pending_deficit <= enqueue_current ? '0 : correction_current;
    end
  end

  // a word at its burst earns nothing and its stamp follows now, because a
  // later refill of that time would be granted after the charges that follow,
  // while a register above its burst keeps its stamp, so that the refill
  // launched at the next tick is taken and brings the tokens down
  logic current_at_burst;
  logic next_at_burst;

  assign current_at_burst = tokens_room[0] == burst_of(current_parameters);
  assign next_at_burst = $signed(next_tokens_room[0]) >= $signed(burst_of(next_parameters));

  // current register update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= 1'b1;
    end else if (retire) begin
      current_valid <= 1'b0;
    end
  end

  logic [3:0] open_current;
  logic [3:0] open_next;

  assign open_current = current_outstanding - {3'b000, answer_current};
  assign open_next = next_outstanding - {3'b000, answer_next};

  // A command removed inside the command buffer stops counting against the
  // packet count when the removal is reported, although its charge returns
  // later through the answer slot. The owed count keeps the two apart, and a
  // return while none is owed lowers both.
  logic [1:0] removed_current;
  logic       returned_current;
  logic [3:0] owed_current;
  logic [3:0] counted_current;

  assign removed_current = {1'b0, first_removed_valid && (first_removed_ecid == current_ecid)} + {1'b0, second_removed_valid && (second_removed_ecid == current_ecid)};
  assign returned_current = answer_current && !answer_sets_current;
  assign owed_current = current_owed + {2'b00, removed_current} - {3'b000, returned_current && (current_owed != '0)};
  assign counted_current = current_counted - {3'b000, answer_current && !(returned_current && (current_owed != '0))} - {2'b00, removed_current};

  always_ff @(posedge clk) begin
    if (advance) begin
      current_ecid <= next_ecid;
      current_tokens <= issue_next ? next_tokens_issued : next_tokens_loaded;
      if (enqueue_next) begin
        current_deficit <= {{(ACC_W - LEN_W - 1){1'b0}}, next_quantum};
      end else begin
        current_deficit <= issue_next ? next_deficit_issued : next_deficit_loaded;
      end
      current_head <= head_next_set;
      current_count <= count_next_set;
      if (next_at_burst) begin
        current_stamp <= now;
      end else begin
        current_stamp <= refill_next ? refill_to : next_word[ST_STAMP_LSB +: STAMP_W];
      end
      current_outstanding <= open_next + {3'b000, issue_next};
      current_counted <= open_next + {3'b000, issue_next};
      current_owed <= '0;
      current_paused <= (next_paused || block_next) && !release_next;
      current_parameters <= next_parameters_set;
    end else begin
      current_tokens <= issue_current ? stay_tokens_issued : stay_tokens;
      if (enqueue_current) begin
        current_deficit <= self_quantum ? {{(ACC_W - LEN_W - 1){1'b0}}, current_quantum} : '0;
      end else if (self_quantum) begin
        current_deficit <= issue_current ? self_deficit_issued : self_deficit;
      end else begin
        current_deficit <= issue_current ? stay_deficit_issued : stay_deficit;
      end
      current_head <= head_current_set;
      current_count <= count_current_set;
      if (current_at_burst) begin
        current_stamp <= now;
      end else if (refill_current) begin
        current_stamp <= refill_to;
      end
      current_outstanding <= open_current + {3'b000, issue_current};
      current_counted <= counted_current + {3'b000, issue_current};
      current_owed <= owed_current;
      current_paused <= (current_paused || block_current) && !release_current;
      current_parameters <= stay_parameters;
    end
  end

  // word handed to a follower or to the write-back queue
  always_comb begin
    leave_word = '0;
    leave_word[ST_TOKENS_LSB +: ACC_W] = stay_tokens;
    leave_word[ST_DEFICIT_LSB +: ACC_W] = enqueue_current ? '0 : stay_deficit;
    leave_word[ST_HEAD_LSB +: LEN_W] = head_current_set;
    leave_word[ST_COUNT_LSB +: CNT_W] = count_current_set;
    leave_word[ST_STAMP_LSB +: STAMP_W] = current_stamp;
  end

  // a follower that takes the word begins a turn, so its deficit comes with
  // the quantum and the word can be chosen in the next cycle
  assign forward_deficit = enqueue_current ? {{(ACC_W - LEN_W - 1){1'b0}}, stay_quantum} : saturate(self_room[0]);

  assign leave_pending = correction_current;
  assign leave_pending_deficit = !enqueue_current;
  assign leave_outstanding = open_current;

  // commands
  assign issue_valid = issue_current || issue_next;
  assign issue_ecid = issue_next ? next_ecid : current_ecid;
  assign issue_charge = issue_next ? next_head : current_head;

endmodule
