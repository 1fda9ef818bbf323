module esch_command_buffer
  import esch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push_valid,
  input  logic [ECID_W-1:0]  push_ecid,
  input  logic [LEN_W-1:0]   push_charge,
  output logic               space,
  output logic [1:0]         held,

  input  logic               pause_set_valid,
  input  logic [ECID_W-1:0]  pause_set_ecid,
  input  logic               answer_sets,
  input  logic [ECID_W-1:0]  answer_ecid,
  input  logic [LEN_W-1:0]   answer_head,
  input  logic [CNT_W-1:0]   answer_count,

  output logic               sent_valid,
  output logic [ECID_W-1:0]  sent_ecid,
  output logic [LEN_W-1:0]   sent_charge,
  output logic               first_withdraw_valid,
  output logic [ECID_W-1:0]  first_withdraw_ecid,
  output logic [LEN_W-1:0]   first_withdraw_charge,
  output logic               second_withdraw_valid,
  output logic [ECID_W-1:0]  second_withdraw_ecid,
  output logic [LEN_W-1:0]   second_withdraw_charge,
  output logic               tail_removing,
  output logic [ECID_W-1:0]  tail_removing_ecid,

  output logic               pb_deq_valid,
  input  logic               pb_deq_ready,
  output logic [31:0]        pb_deq_data
);

  // two entries, the head offered on the port
  // an entry that waits behind the head is withdrawn like a paused one when an
  // answer changes the head length of its E-CID, as its charge would be stale
  // when it is offered. It is kept when the head leaves in that cycle, because
  // it is offered at once and its charge is then only a cycle old, and a lone
  // E-CID would lose the next cycle.
  logic              head_valid;
  logic [ECID_W-1:0] head_ecid;
  logic [LEN_W-1:0]  head_charge;
  logic              tail_valid;
  logic [ECID_W-1:0] tail_ecid;
  logic [LEN_W-1:0]  tail_charge;

  logic transfer;
  logic head_hit;
  logic tail_hit;
  logic tail_stale;
  logic head_drop;
  logic head_keep;
  logic tail_keep;

  assign transfer = pb_deq_valid && pb_deq_ready;
  assign head_hit = head_valid && pause_set_valid && (pause_set_ecid == head_ecid);
  // the answer of the cycle before is checked as well, for an entry pushed then
  logic              last_sets;
  logic [ECID_W-1:0] last_ecid;
  logic [LEN_W-1:0]  last_head;
  logic [CNT_W-1:0]  last_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sets <= 1'b0;
    end else begin
      last_sets <= answer_sets;
    end
  end

  always_ff @(posedge clk) begin
    last_ecid <= answer_ecid;
    last_head <= answer_head;
    last_count <= answer_count;
  end

  logic answer_stale;
  logic last_stale;

  assign answer_stale = answer_sets && (answer_ecid == tail_ecid) && (answer_count != '0) && (answer_head != tail_charge);
  assign last_stale = last_sets && (last_ecid == tail_ecid) && (last_count != '0) && (last_head != tail_charge);
  assign tail_stale = tail_valid && (answer_stale || last_stale) && !transfer;
  assign tail_hit = (tail_valid && pause_set_valid && (pause_set_ecid == tail_ecid)) || tail_stale;
  assign head_drop = head_hit && !transfer;
  assign head_keep = head_valid && !transfer && !head_hit;
  assign tail_keep = tail_valid && !tail_hit;

  // the space flag is registered, so it is set only while a push fits
  // whatever the port does in the next cycle
  logic [1:0] count_next;

  assign count_next = {1'b0, head_keep} + {1'b0, tail_keep} + {1'b0, push_valid};

  // valid falls for a cycle when the offered command is withdrawn, even with a
  // second entry behind it, because the port may change data only after a fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      space <= 1'b0;
      pb_deq_valid <= 1'b0;
    end else begin
      head_valid <= count_next != '0;
      tail_valid <= count_next == 2'd2;
      space <= count_next != 2'd2;
      pb_deq_valid <= (count_next != '0) && !(pb_deq_valid && head_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_keep) begin
      tail_ecid <= tail_keep ? tail_ecid : push_ecid;
      tail_charge <= tail_keep ? tail_charge : push_charge;
    end else if (tail_keep) begin
      head_ecid <= tail_ecid;
      head_charge <= tail_charge;
      tail_ecid <= push_ecid;
      tail_charge <= push_charge;
    end else begin
      head_ecid <= push_ecid;
      head_charge <= push_charge;
    end
  end

  assign pb_deq_data = {7'b0000000, head_ecid, head_charge};

  // transfers go to the outstanding list and withdrawals return their charge,
  // both a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      first_withdraw_valid <= 1'b0;
      second_withdraw_valid <= 1'b0;
    end else begin
      sent_valid <= transfer;
      first_withdraw_valid <= head_drop;
      second_withdraw_valid <= tail_hit;
    end
  end

  always_ff @(posedge clk) begin
    sent_ecid <= head_ecid;
    sent_charge <= head_charge;
    first_withdraw_ecid <= head_ecid;
    first_withdraw_charge <= head_charge;
    second_withdraw_ecid <= tail_ecid;
    second_withdraw_charge <= tail_charge;
  end

  assign tail_removing = tail_hit;
  assign tail_removing_ecid = tail_ecid;

  assign held = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, sent_valid};

endmodule
