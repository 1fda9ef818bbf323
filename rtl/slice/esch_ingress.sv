module esch_ingress
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,

  input  logic                   pb_enq_valid,
  output logic                   pb_enq_ready,
  input  logic [63:0]            pb_enq_data,

  input  logic                   sent_valid,
  input  logic [ECID_W-1:0]      sent_ecid,
  input  logic [LEN_W-1:0]       sent_charge,
  input  logic [1:0]             held,
  input  logic                   first_withdraw_valid,
  input  logic [ECID_W-1:0]      first_withdraw_ecid,
  input  logic [LEN_W-1:0]       first_withdraw_charge,
  input  logic                   second_withdraw_valid,
  input  logic [ECID_W-1:0]      second_withdraw_ecid,
  input  logic [LEN_W-1:0]       second_withdraw_charge,
  output logic                   list_space,

  output logic                   answer_valid,
  output logic [ECID_W-1:0]      answer_ecid,
  output logic                   answer_sets,
  output logic [LEN_W-1:0]       answer_head,
  output logic [CNT_W-1:0]       answer_count,
  output logic signed [LEN_W:0]  answer_correction,
  output logic [ECID_W-1:0]      answer_upcoming_ecid,
  output logic                   enqueue_valid,
  output logic [ECID_W-1:0]      enqueue_ecid,
  output logic [LEN_W-1:0]       enqueue_head,
  output logic [CNT_W-1:0]       enqueue_count,
  output logic [ECID_W-1:0]      enqueue_upcoming_ecid,

  output logic                   act_set_valid,
  output logic [ECID_W-1:0]      act_set_ecid,
  output logic                   act_clear_valid,
  output logic [ECID_W-1:0]      act_clear_ecid
);

  localparam int ENTRY_W = ECID_W + LEN_W;

  // message register
  logic        message_valid;
  logic [63:0] message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= pb_enq_valid && pb_enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pb_enq_valid && pb_enq_ready) begin
      message <= pb_enq_data;
    end
  end

  logic message_answer;
  logic message_enqueue;

  assign message_answer = message_valid && message[ANS_FLAG_BIT];
  assign message_enqueue = message_valid && message[ENQ_FLAG_BIT];

  // outstanding list, head at entry 0
  logic [ENTRY_W-1:0] list_entry [OUTSTANDING_MAX];
  logic [3:0]         list_count;
  logic               list_pop;
  logic [3:0]         list_kept;
  logic               list_occupied;

  // the list keeps a flag beside its count, so that an answer is decoded from
  // registers alone
  assign list_pop = message_answer && list_occupied;
  assign list_kept = list_count - {3'b000, list_pop};

  // commands in the output buffer count against the list, which takes them
  // at their transfer
  logic [3:0] list_filled;

  assign list_filled = list_count - {3'b000, list_pop};
  assign list_space = ((list_count + {2'b00, held}) < 4'(OUTSTANDING_MAX)) || list_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_occupied <= 1'b0;
    end else begin
      list_count <= list_kept + {3'b000, sent_valid};
      list_occupied <= (list_kept != '0) || sent_valid;
    end
  end

  for (genvar i = 0; i < OUTSTANDING_MAX; i++) begin : g_list
    logic               write_here;
    logic [ENTRY_W-1:0] stored;

    assign write_here = sent_valid && (list_filled == 4'(i));

    logic [ENTRY_W-1:0] behind;

    if (i < OUTSTANDING_MAX - 1) begin : g_behind
      assign behind = list_entry[i + 1];
    end else begin : g_last
      assign behind = stored;
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        stored <= {sent_ecid, sent_charge};
      end else if (list_pop) begin
        stored <= behind;
      end
    end

    assign list_entry[i] = stored;
  end

  // withdrawn commands, returned through the answer slot one at a time
  localparam int WITHDRAWN_DEPTH = 4;

  logic [ENTRY_W-1:0] withdrawn_entry [WITHDRAWN_DEPTH];
  logic [2:0]         withdrawn_count;
  logic               withdrawn;
  logic               withdrawn_served;
  logic [2:0]         withdrawn_kept;
  logic [ECID_W-1:0]  withdrawn_ecid;
  logic [LEN_W-1:0]   withdrawn_charge;

  assign withdrawn = withdrawn_count != '0;
  assign withdrawn_served = withdrawn && !message_answer;
  assign withdrawn_kept = withdrawn_count - {2'b00, withdrawn_served};
  assign withdrawn_ecid = withdrawn_entry[0][LEN_W +: ECID_W];
  assign withdrawn_charge = withdrawn_entry[0][LEN_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn_count <= '0;
    end else begin
      withdrawn_count <= withdrawn_kept + {2'b00, first_withdraw_valid} + {2'b00, second_withdraw_valid};
    end
  end

  for (genvar i = 0; i < WITHDRAWN_DEPTH; i++) begin : g_withdrawn
    logic [ENTRY_W-1:0] stored;
    logic [ENTRY_W-1:0] behind;
    logic               first_here;
    logic               second_here;

    if (i < WITHDRAWN_DEPTH - 1) begin : g_behind
      assign behind = withdrawn_entry[i + 1];
    end else begin : g_last
      assign behind = stored;
    end

    assign first_here = first_withdraw_valid && (withdrawn_kept == 3'(i));
    assign second_here = second_withdraw_valid && (withdrawn_kept + {2'b00, first_withdraw_valid} == 3'(i));

    always_ff @(posedge clk) begin
      if (first_here) begin
        stored <= {first_withdraw_ecid, first_withdraw_charge};
      end else if (second_here) begin
        stored <= {second_withdraw_ecid, second_withdraw_charge};
      end else if (withdrawn_served) begin
        stored <= behind;
      end
    end

    assign withdrawn_entry[i] = stored;
  end

  // ready falls while a withdrawal waits for a free answer slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_enq_ready <= 1'b0;
    end else begin
      pb_enq_ready <= running && !first_withdraw_valid && !second_withdraw_valid && (withdrawn_kept == '0);
    end
  end

  // events
  logic [ECID_W-1:0] head_ecid;
  logic [LEN_W-1:0]  head_charge;
  logic [LEN_W-1:0]  true_length;

  assign head_ecid = list_entry[0][LEN_W +: ECID_W];
  assign head_charge = list_entry[0][LEN_W-1:0];
  assign true_length = message[ANS_TRUE_LSB +: LEN_W];

  assign answer_valid = list_pop || withdrawn_served;
  assign answer_ecid = list_pop ? head_ecid : withdrawn_ecid;
  assign answer_sets = list_pop;
  assign answer_head = message[ANS_HEAD_LSB +: LEN_W];
  assign answer_count = message[ANS_COUNT_LSB +: CNT_W];
  assign answer_correction = list_pop ? $signed({1'b0, head_charge}) - $signed({1'b0, true_length}) : $signed({1'b0, withdrawn_charge});

  // answers of the next cycle belong to the list head after this cycle's pop,
  // or to the command that the list takes in this cycle
  always_comb begin
    if (list_filled == '0) begin
      answer_upcoming_ecid = sent_ecid;
    end else if (list_pop) begin
      answer_upcoming_ecid = list_entry[1][LEN_W +: ECID_W];
    end else begin
      answer_upcoming_ecid = head_ecid;
    end
  end

  // enqueues are applied a cycle after the answer of the same message, which
  // leaves a cycle to match them with the holders
  logic              enqueue_event;
  logic [ECID_W-1:0] enqueue_event_ecid;
  logic [LEN_W-1:0]  enqueue_event_head;
  logic [CNT_W-1:0]  enqueue_event_count;

  assign enqueue_upcoming_ecid = message[ENQ_ECID_LSB +: ECID_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_event <= 1'b0;
    end else begin
      enqueue_event <= message_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_event_ecid <= message[ENQ_ECID_LSB +: ECID_W];
    enqueue_event_head <= message[ENQ_HEAD_LSB +: LEN_W];
    enqueue_event_count <= message[ENQ_COUNT_LSB +: CNT_W];
  end

  assign enqueue_valid = enqueue_event;
  assign enqueue_ecid = enqueue_event_ecid;
  assign enqueue_head = enqueue_event_head;
  assign enqueue_count = enqueue_event_count;

  // activity to the search, together with the enqueue event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_set_valid <= 1'b0;
      act_clear_valid <= 1'b0;
    end else begin
      act_set_valid <= message_enqueue;
      act_clear_valid <= list_pop && (answer_count == '0) && !(message_enqueue && (message[ENQ_ECID_LSB +: ECID_W] == head_ecid));
    end
  end

  always_ff @(posedge clk) begin
    act_set_ecid <= message[ENQ_ECID_LSB +: ECID_W];
    act_clear_ecid <= head_ecid;
  end

endmodule
