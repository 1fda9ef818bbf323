module esch_holder_update
  import esch_pkg::*;
(
  input  logic                    owner,
  input  logic [ECID_W-1:0]       ecid,
  input  logic [63:0]             word,
  input  logic signed [LEN_W:0]   pending,
  input  logic                    pending_deficit,
  input  logic [3:0]              outstanding,
  input  logic                    paused,
  input  logic                    quantum_added,
  input  logic [LEN_W:0]          quantum_bytes,
  input  logic [ACC_W-1:0]        token_increment,
  input  logic [LEN_W:0]          deficit_increment,

  input  logic                    answer_valid,
  input  logic [ECID_W-1:0]       answer_ecid,
  input  logic                    answer_sets,
  input  logic [LEN_W-1:0]        answer_head,
  input  logic [CNT_W-1:0]        answer_count,
  input  logic signed [LEN_W:0]   answer_correction,
  input  logic                    enqueue_valid,
  input  logic [ECID_W-1:0]       enqueue_ecid,
  input  logic [LEN_W-1:0]        enqueue_head,
  input  logic [CNT_W-1:0]        enqueue_count,
  input  logic                    refill_valid,
  input  logic [ECID_W-1:0]       refill_ecid,
  input  logic [STAMP_W-1:0]      refill_from,
  input  logic [STAMP_W-1:0]      refill_to,
  input  logic [ACC_W:0]          refill_amount,
  input  logic                    pause_set_valid,
  input  logic [ECID_W-1:0]       pause_set_ecid,
  input  logic                    pause_clear_valid,
  input  logic [ECID_W-1:0]       pause_clear_ecid,

  output logic [63:0]             word_next,
  output logic signed [LEN_W:0]   pending_next,
  output logic                    pending_deficit_next,
  output logic [3:0]              outstanding_next,
  output logic                    paused_next,
  output logic                    answer_hit,
  output logic                    enqueue_hit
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

  logic [ACC_W-1:0] tokens;
  logic [ACC_W-1:0] deficit;
  logic [SUM_W-1:0] pending_wide;
  logic [SUM_W-1:0] token_sum;
  logic [SUM_W-1:0] deficit_base;
  logic [SUM_W-1:0] deficit_sum;

  assign tokens = word[ST_TOKENS_LSB +: ACC_W];
  assign deficit = word[ST_DEFICIT_LSB +: ACC_W];

  assign answer_hit = owner && answer_valid && (answer_ecid == ecid);
  assign enqueue_hit = owner && enqueue_valid && (enqueue_ecid == ecid);

  // a refill of the current register counts only on a copy that still has its starting stamp
  logic refill_hit;

  assign refill_hit = owner && refill_valid && (refill_ecid == ecid) && (refill_from == word[ST_STAMP_LSB +: STAMP_W]);

  // accounting
  assign pending_wide = {{(SUM_W - LEN_W - 1){pending[LEN_W]}}, pending};
  assign token_sum = {{3{tokens[ACC_W-1]}}, tokens} + pending_wide + {3'b000, token_increment} + (refill_hit ? {{2{refill_amount[ACC_W]}}, refill_amount} : '0);

  // an enqueue restarts the deficit, keeping a quantum already added for the turn
  always_comb begin
    if (enqueue_hit) begin
      deficit_base = quantum_added ? {{(SUM_W - LEN_W - 1){1'b0}}, quantum_bytes} : '0;
    end else if (pending_deficit) begin
      deficit_base = {{3{deficit[ACC_W-1]}}, deficit} + pending_wide;
    end else begin
      deficit_base = {{3{deficit[ACC_W-1]}}, deficit};
    end
  end

  assign deficit_sum = deficit_base + {{(SUM_W - LEN_W - 1){1'b0}}, deficit_increment};

  // fields set by answers and enqueues, the answer first
  always_comb begin
    word_next = word;
    word_next[ST_TOKENS_LSB +: ACC_W] = saturate(token_sum);
    word_next[ST_DEFICIT_LSB +: ACC_W] = saturate(deficit_sum);
    if (refill_hit) begin
      word_next[ST_STAMP_LSB +: STAMP_W] = refill_to;
    end
    if (enqueue_hit) begin
      word_next[ST_HEAD_LSB +: LEN_W] = enqueue_head;
      word_next[ST_COUNT_LSB +: CNT_W] = enqueue_count;
    end else if (answer_hit && answer_sets) begin
      word_next[ST_COUNT_LSB +: CNT_W] = answer_count;
      if (answer_count != '0) begin
        word_next[ST_HEAD_LSB +: LEN_W] = answer_head;
      end
    end
  end

  assign pending_next = answer_hit ? answer_correction : '0;
  assign pending_deficit_next = !enqueue_hit;
  assign outstanding_next = (answer_hit && (outstanding != '0)) ? outstanding - 1'b1 : outstanding;

  // pauses reach followers as well as owners
  always_comb begin
    paused_next = paused;
    if (pause_set_valid && (pause_set_ecid == ecid)) begin
      paused_next = 1'b1;
    end
    if (pause_clear_valid && (pause_clear_ecid == ecid)) begin
      paused_next = 1'b0;
    end
  end

endmodule
