module esch_slice
  import esch_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    pb_enq_valid,
  output logic                    pb_enq_ready,
  input  logic [63:0]             pb_enq_data,
  output logic                    pb_deq_valid,
  input  logic                    pb_deq_ready,
  output logic [31:0]             pb_deq_data,

  input  logic                    pause_set_valid,
  input  logic [ECID_W-1:0]       pause_set_ecid,
  input  logic                    pause_clear_valid,
  input  logic [ECID_W-1:0]       pause_clear_ecid,

  input  logic                    cfg_req_valid,
  output logic                    cfg_req_ready,
  input  logic                    cfg_req_write,
  input  logic [1:0]              cfg_req_table,
  input  logic [ECID_W-1:0]       cfg_req_index,
  input  logic [31:0]             cfg_req_wdata,
  output logic                    cfg_rsp_valid,
  output logic [63:0]             cfg_rsp_data,

  input  logic [TIME_W-1:0]       time_now
);

  // reset and time
  logic rst_n;

  esch_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_n)
  );

  logic [STAMP_W-1:0] now;

  always_ff @(posedge core_clk) begin
    now <= time_now[STAMP_W-1:0];
  end

  assign scan_out = '0;

  // pause events, registered once and seen by every holder
  logic              pause_set_q;
  logic [ECID_W-1:0] pause_set_ecid_q;
  logic              pause_clear_q;
  logic [ECID_W-1:0] pause_clear_ecid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pause_set_q <= 1'b0;
      pause_clear_q <= 1'b0;
    end else begin
      pause_set_q <= pause_set_valid;
      pause_clear_q <= pause_clear_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pause_set_ecid_q <= pause_set_ecid;
    pause_clear_ecid_q <= pause_clear_ecid;
  end

  // initialization
  logic                   sweep_write;
  logic [BANK_ADDR_W-1:0] sweep_address;
  logic [63:0]            sweep_data;
  logic                   sweep_done;
  logic                   search_done;
  logic                   running;

  esch_init_sweep u_init_sweep (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .now          (now),
    .write_valid  (sweep_write),
    .write_address(sweep_address),
    .write_data   (sweep_data),
    .done         (sweep_done)
  );

  assign running = sweep_done && search_done;

  // events
  logic                  answer_valid;
  logic [ECID_W-1:0]     answer_ecid;
  logic                  answer_sets;
  logic [LEN_W-1:0]      answer_head;
  logic [CNT_W-1:0]      answer_count;
  logic signed [LEN_W:0] answer_correction;
  logic [ECID_W-1:0]     answer_upcoming_ecid;
  logic                  enqueue_valid;
  logic [ECID_W-1:0]     enqueue_ecid;
  logic [LEN_W-1:0]      enqueue_head;
  logic [CNT_W-1:0]      enqueue_count;
  logic [ECID_W-1:0]     enqueue_upcoming_ecid;
  logic                  enqueue_write;
  logic [ECID_W-1:0]     enqueue_write_ecid;
  logic [LEN_W-1:0]      enqueue_write_head;
  logic [CNT_W-1:0]      enqueue_write_count;
  logic                  act_set_valid;
  logic [ECID_W-1:0]     act_set_ecid;
  logic                  act_clear_valid;
  logic [ECID_W-1:0]     act_clear_ecid;
  logic                  search_room;

  logic              issue_valid;
  logic [ECID_W-1:0] issue_ecid;
  logic [LEN_W-1:0]  issue_charge;
  logic              command_space;
  logic [1:0]        command_held;
  logic              sent_valid;
  logic [ECID_W-1:0] sent_ecid;
  logic [LEN_W-1:0]  sent_charge;
  logic              first_withdraw_valid;
  logic [ECID_W-1:0] first_withdraw_ecid;
  logic [LEN_W-1:0]  first_withdraw_charge;
  logic              second_withdraw_valid;
  logic [ECID_W-1:0] second_withdraw_ecid;
  logic [LEN_W-1:0]  second_withdraw_charge;
  logic              list_space;
  logic              tail_removing;
  logic [ECID_W-1:0] tail_removing_ecid;

  esch_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .running          (running),
    .search_room      (search_room),
    .pb_enq_valid     (pb_enq_valid),
    .pb_enq_ready     (pb_enq_ready),
    .pb_enq_data      (pb_enq_data),
    .sent_valid       (sent_valid),
    .sent_ecid        (sent_ecid),
    .sent_charge      (sent_charge),
    .held             (command_held),
    .first_withdraw_valid  (first_withdraw_valid),
    .first_withdraw_ecid   (first_withdraw_ecid),
    .first_withdraw_charge (first_withdraw_charge),
    .second_withdraw_valid (second_withdraw_valid),
    .second_withdraw_ecid  (second_withdraw_ecid),
    .second_withdraw_charge(second_withdraw_charge),
    .list_space       (list_space),
    .answer_valid     (answer_valid),
    .answer_ecid      (answer_ecid),
    .answer_sets      (answer_sets),
    .answer_head      (answer_head),
    .answer_count     (answer_count),
    .answer_correction(answer_correction),
    .answer_upcoming_ecid(answer_upcoming_ecid),
    .enqueue_valid    (enqueue_valid),
    .enqueue_ecid     (enqueue_ecid),
    .enqueue_head     (enqueue_head),
    .enqueue_count    (enqueue_count),
    .enqueue_upcoming_ecid(enqueue_upcoming_ecid),
    .act_set_valid    (act_set_valid),
    .act_set_ecid     (act_set_ecid),
    .act_clear_valid  (act_clear_valid),
    .act_clear_ecid   (act_clear_ecid)
  );

  // search
  logic                   candidate_valid;
  logic [ECID_W-1:0]      candidate_ecid;
  logic                   candidate_pop;
  logic                   guess_valid;
  logic [ECID_W-1:0]      guess_ecid;
  logic [1:0]             guess_macro;
  logic                   leaf_read;
  logic [LEAF_ADDR_W-1:0] leaf_word;
  logic                   leaf_done;
  logic [63:0]            leaf_data;

  esch_slice_search u_search (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_done        (search_done),
    .act_set_valid    (act_set_valid),
    .act_set_ecid     (act_set_ecid),
    .act_clear_valid  (act_clear_valid),
    .act_clear_ecid   (act_clear_ecid),
    .act_ready        (search_room),
    .pause_set_valid  (pause_set_q),
    .pause_set_ecid   (pause_set_ecid_q),
    .pause_clear_valid(pause_clear_q),
    .pause_clear_ecid (pause_clear_ecid_q),
    .cand_valid       (candidate_valid),
    .cand_ecid        (candidate_ecid),
    .cand_pop         (candidate_pop),
    .cand_guess_valid (guess_valid),
    .cand_guess_ecid  (guess_ecid),
    .cand_guess_macro (guess_macro),
    .leaf_rd_valid    (leaf_read),
    .leaf_rd_word     (leaf_word),
    .leaf_rd_done     (leaf_done),
    .leaf_rd_data     (leaf_data)
  );

  // configuration access
  logic              config_request;
  logic              config_bank;
  logic              config_parameter;
  logic              config_write;
  logic [ECID_W-1:0] config_ecid;
  logic [63:0]       config_write_data;
  logic              config_grant;
  logic              parameter_write_next;
  logic              parameter_write_valid;
  logic [ECID_W-1:0] parameter_write_ecid;
  logic [31:0]       parameter_write_data;
  logic [ACC_W-1:0]  aux_bank_tokens;
  logic [STAMP_W-1:0] aux_bank_stamp;
  logic [63:0]       aux_parameter_data;
  logic [63:0]       prefetch_bank_data;

  esch_config u_config (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .running              (running),
    .cfg_req_valid        (cfg_req_valid),
    .cfg_req_ready        (cfg_req_ready),
    .cfg_req_write        (cfg_req_write),
    .cfg_req_table        (cfg_req_table),
    .cfg_req_index        (cfg_req_index),
    .cfg_req_wdata        (cfg_req_wdata),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .aux_request          (config_request),
    .aux_bank             (config_bank),
    .aux_parameter        (config_parameter),
    .aux_write            (config_write),
    .aux_ecid             (config_ecid),
    .aux_write_data       (config_write_data),
    .aux_grant            (config_grant),
    .bank_data            (prefetch_bank_data),
    .parameter_data       (aux_parameter_data),
    .parameter_write_next (parameter_write_next),
    .parameter_write_valid(parameter_write_valid),
    .parameter_write_ecid (parameter_write_ecid),
    .parameter_write_data (parameter_write_data),
    .leaf_rd_valid        (leaf_read),
    .leaf_rd_word         (leaf_word),
    .leaf_rd_done         (leaf_done),
    .leaf_rd_data         (leaf_data)
  );

  // background re-stamp
  logic              restamp_read;
  logic              restamp_urgent;
  logic [ECID_W-1:0] restamp_read_ecid;
  logic              restamp_grant;
  logic              restamp_write;
  logic [ECID_W-1:0] restamp_write_ecid;
  logic [63:0]       restamp_write_data;
  logic [63:0]       restamp_write_mask;
  logic              restamp_write_grant;
  logic              restamp_next_write;
  logic [3:0]        restamp_next_bank;
  logic              writeback_write;
  logic [ECID_W-1:0] writeback_write_ecid;
  logic [63:0]       writeback_write_word;
  logic              writeback_held;
  logic              config_state;
  logic              config_parameters;
  logic              prefetch_needs_bank;
  logic              prefetch_needs_parameters;
  logic              bank_read;

  esch_restamp u_restamp (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .running       (running),
    .now           (now),
    .candidate_ecid(candidate_ecid),
    .guess_valid   (guess_valid),
    .guess_ecid    (guess_ecid),
    .guess_macro   (guess_macro),
    .prefetch_read (bank_read),
    .read_request  (restamp_read),
    .read_urgent   (restamp_urgent),
    .read_ecid     (restamp_read_ecid),
    .read_grant    (restamp_grant),
    .bank_tokens   (aux_bank_tokens),
    .bank_stamp    (aux_bank_stamp),
    .parameter_data(aux_parameter_data),
    .write_request (restamp_write),
    .write_ecid    (restamp_write_ecid),
    .write_data    (restamp_write_data),
    .write_mask    (restamp_write_mask),
    .write_grant   (restamp_write_grant),
    .write_free    (!enqueue_write),
    .next_write    (restamp_next_write),
    .next_bank     (restamp_next_bank),
    .word_write    (writeback_write),
    .word_ecid     (writeback_write_ecid)
  );

  // One cycle in 16 gives the configuration first claim on the ports. The
  // claim is decided a cycle ahead from registers, and it passes once to the
  // next such cycle when the candidate that the pass guesses for the head
  // reads the parameter memory of a waiting parameter access, which then
  // waits at most 32 cycles. A state read takes the whole prefetch read path,
  // so a guess cannot spare a candidate from it.
  logic [3:0]        slot;
  logic              reserved;
  logic              deferred;
  logic              config_clash;

  assign config_clash = config_parameters && guess_valid && (guess_macro == (config_ecid[1:0] ^ config_ecid[5:4] ^ config_ecid[9:8]));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= '0;
      reserved <= 1'b0;
      deferred <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
      reserved <= (slot == '1) && (deferred || !config_clash);
      if (slot == '1) begin
        deferred <= config_clash && !deferred;
      end
    end
  end

  // read port arbitration
  // parameter accesses of the configuration go ahead of the background pass
  // on the auxiliary ports, and its state reads take the prefetch read port in
  // a reserved cycle, except when the pass must visit an overdue bank
  logic              config_parameters_now;
  logic              restamp_takes;
  logic              state_grant;
  logic              aux_request;
  logic              aux_bank;
  logic [ECID_W-1:0] aux_ecid;
  logic              aux_first;
  logic              bank_clash;
  logic              macro_clash;
  logic              aux_conflict;
  logic              aux_grant;
  logic              pop_ready;
  logic              pop_blocked;
  logic              parameter_read;

  assign config_state = config_request && config_bank;
  assign config_parameters = config_request && config_parameter;
  assign restamp_takes = restamp_read && restamp_urgent;
  assign config_parameters_now = config_parameters && !restamp_takes;
  assign aux_request = config_parameters_now || restamp_read;
  assign aux_bank = !config_parameters_now;
  assign aux_ecid = config_parameters_now ? config_ecid : restamp_read_ecid;
  assign aux_first = (reserved && config_parameters_now) || restamp_takes;
  assign bank_clash = aux_bank && (candidate_ecid[3:0] == aux_ecid[3:0]);
  assign macro_clash = (candidate_ecid[1:0] ^ candidate_ecid[5:4] ^ candidate_ecid[9:8]) == (aux_ecid[1:0] ^ aux_ecid[5:4] ^ aux_ecid[9:8]);
  assign aux_conflict = (prefetch_needs_bank && bank_clash) || (prefetch_needs_parameters && macro_clash);
  assign state_grant = reserved && config_state && !(restamp_takes && (config_ecid[3:0] == restamp_read_ecid[3:0]));

  // An overdue visit was chosen in the cycle before, so the hold compares
  // registers with the head. It holds only a candidate that reads the taken
  // memory, and spares a follower and a word from the write-back queue, so
  // that short turns keep every cycle and an overdue visit is never refused.
  assign pop_blocked = (prefetch_needs_bank && ((aux_first && bank_clash) || state_grant)) || (prefetch_needs_parameters && aux_first && macro_clash);

  // The reads and the grant below repeat the hold for the needs that they
  // already imply, so that the write-back lookup reaches them through one
  // gate and not through the pop. A candidate that needs a bank also needs
  // the parameters.
  assign bank_read = pop_ready && prefetch_needs_bank && !(aux_first && (bank_clash || macro_clash)) && !state_grant;
  assign parameter_read = pop_ready && prefetch_needs_parameters && !(prefetch_needs_bank && ((aux_first && bank_clash) || state_grant)) && !(aux_first && macro_clash);

  // a state read of the configuration takes the read port of its bank, so the
  // background pass must not read the same bank in that cycle
  logic state_collision;
  logic aux_refused;

  assign state_collision = state_grant && !config_parameters_now && (config_ecid[3:0] == restamp_read_ecid[3:0]);
  assign aux_refused = pop_ready && aux_conflict && !aux_first && !(state_grant && prefetch_needs_bank);
  assign aux_grant = aux_request && !aux_refused && !state_collision;
  assign config_grant = config_parameters ? (config_parameters_now && aux_grant) : state_grant;
  assign restamp_grant = !config_parameters_now && aux_grant;

  // current register and decision
  logic                  refill_valid;
  logic [ECID_W-1:0]     refill_ecid;
  logic [STAMP_W-1:0]    refill_from;
  logic [STAMP_W-1:0]    refill_to;
  logic [ACC_W:0]        refill_amount;
  logic                  next_valid;
  logic                  next_owner;
  logic [ECID_W-1:0]     next_ecid;
  logic [63:0]           next_word;
  logic signed [LEN_W:0] next_pending;
  logic signed [ACC_W+1:0] next_pending_tokens;
  logic                  next_refill_lowers;
  logic                  next_pending_deficit;
  logic [3:0]            next_outstanding;
  logic                  next_paused;
  logic [31:0]           next_parameters;
  logic [ECID_W-1:0]     next_kept_ecid;
  logic [ECID_W-1:0]     next_following_ecid;
  logic                  next_consume;
  logic                  retime_valid;
  logic [ECID_W-1:0]     retime_ecid;
  logic [STAMP_W-1:0]    retime_stamp;
  logic [ACC_W-1:0]      retime_tokens;
  logic [31:0]           retime_parameters;
  logic                  prefetch_retime_valid;
  logic [ECID_W-1:0]     prefetch_retime_ecid;
  logic [STAMP_W-1:0]    prefetch_retime_stamp;
  logic [ACC_W-1:0]      prefetch_retime_tokens;
  logic [31:0]           prefetch_retime_parameters;
  logic                  writeback_retime_valid;
  logic [ECID_W-1:0]     writeback_retime_ecid;
  logic [STAMP_W-1:0]    writeback_retime_stamp;
  logic [ACC_W-1:0]      writeback_retime_tokens;
  logic [31:0]           writeback_retime_parameters;

  // words that wait long in the prefetch or the write-back queue share the
  // refill of the current register through a registered offer, which a copy
  // that changed its stamp meanwhile does not take
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      retime_valid <= 1'b0;
    end else begin
      retime_valid <= prefetch_retime_valid || writeback_retime_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    retime_ecid <= prefetch_retime_valid ? prefetch_retime_ecid : writeback_retime_ecid;
    retime_stamp <= prefetch_retime_valid ? prefetch_retime_stamp : writeback_retime_stamp;
    retime_tokens <= prefetch_retime_valid ? prefetch_retime_tokens : writeback_retime_tokens;
    retime_parameters <= prefetch_retime_valid ? prefetch_retime_parameters : writeback_retime_parameters;
  end
  logic                  writeback_space;
  logic                  writeback_room;
  logic                  drop_head;
  logic                  holding;
  logic                  drop;
  logic [ECID_W-1:0]     drop_ecid;
  logic [63:0]           drop_word;
  logic [3:0]            drop_outstanding;
  logic [31:0]           drop_parameters;
  logic                  current_valid;
  logic [ECID_W-1:0]     current_ecid;
  logic [31:0]           current_parameters;
  logic                  decision_enqueue_held;
  logic                  leave;
  logic [63:0]           leave_word;
  logic [ACC_W-1:0]      forward_deficit;
  logic signed [LEN_W:0] leave_pending;
  logic                  leave_pending_deficit;
  logic [3:0]            leave_outstanding;

  esch_decision u_decision (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .now                 (now),
    .next_valid          (next_valid),
    .next_owner          (next_owner),
    .next_ecid           (next_ecid),
    .next_word           (next_word),
    .next_pending        (next_pending),
    .next_pending_tokens (next_pending_tokens),
    .next_refill_lowers  (next_refill_lowers),
    .next_pending_deficit(next_pending_deficit),
    .next_outstanding    (next_outstanding),
    .next_paused         (next_paused),
    .next_parameters     (next_parameters),
    .next_kept_ecid      (next_kept_ecid),
    .next_following_ecid (next_following_ecid),
    .next_consume        (next_consume),
    .holding             (holding),
    .next_dropped        (drop_head),
    .retime_valid        (retime_valid),
    .retime_ecid         (retime_ecid),
    .retime_stamp        (retime_stamp),
    .retime_tokens       (retime_tokens),
    .retime_parameters   (retime_parameters),
    .answer_valid        (answer_valid),
    .answer_ecid         (answer_ecid),
    .answer_sets         (answer_sets),
    .answer_head         (answer_head),
    .answer_count        (answer_count),
    .answer_correction   (answer_correction),
    .answer_upcoming_ecid(answer_upcoming_ecid),
    .enqueue_valid       (enqueue_valid),
    .enqueue_head        (enqueue_head),
    .enqueue_count       (enqueue_count),
    .enqueue_upcoming_ecid(enqueue_upcoming_ecid),
    .pause_set_valid     (pause_set_q),
    .pause_set_ecid      (pause_set_ecid_q),
    .pause_clear_valid   (pause_clear_q),
    .pause_clear_ecid    (pause_clear_ecid_q),
    .first_removed_valid (first_withdraw_valid),
    .first_removed_ecid  (first_withdraw_ecid),
    .second_removed_valid(second_withdraw_valid),
    .second_removed_ecid (second_withdraw_ecid),
    .removing_valid      (tail_removing),
    .removing_ecid       (tail_removing_ecid),
    .parameter_write_next (parameter_write_next),
    .parameter_write_ecid(parameter_write_ecid),
    .parameter_write_data(parameter_write_data),
    .list_space          (list_space),
    .command_space       (command_space),
    .writeback_space     (writeback_space),
    .current_valid       (current_valid),
    .current_ecid        (current_ecid),
    .current_parameters  (current_parameters),
    .enqueue_held        (decision_enqueue_held),
    .leave               (leave),
    .leave_word          (leave_word),
    .forward_deficit     (forward_deficit),
    .leave_pending       (leave_pending),
    .leave_pending_deficit(leave_pending_deficit),
    .leave_outstanding   (leave_outstanding),
    .refill_valid        (refill_valid),
    .refill_ecid         (refill_ecid),
    .refill_from         (refill_from),
    .refill_to           (refill_to),
    .refill_amount       (refill_amount),
    .issue_valid         (issue_valid),
    .issue_ecid          (issue_ecid),
    .issue_charge        (issue_charge)
  );

  // output buffer, the only load of pb_deq_ready
  esch_command_buffer u_command_buffer (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .push_valid            (issue_valid),
    .push_ecid             (issue_ecid),
    .push_charge           (issue_charge),
    .space                 (command_space),
    .held                  (command_held),
    .pause_set_valid       (pause_set_q),
    .pause_set_ecid        (pause_set_ecid_q),
    .answer_sets           (answer_sets),
    .answer_ecid           (answer_ecid),
    .answer_head           (answer_head),
    .answer_count          (answer_count),
    .sent_valid            (sent_valid),
    .sent_ecid             (sent_ecid),
    .sent_charge           (sent_charge),
    .first_withdraw_valid  (first_withdraw_valid),
    .first_withdraw_ecid   (first_withdraw_ecid),
    .first_withdraw_charge (first_withdraw_charge),
    .second_withdraw_valid (second_withdraw_valid),
    .second_withdraw_ecid  (second_withdraw_ecid),
    .second_withdraw_charge(second_withdraw_charge),
    .tail_removing         (tail_removing),
    .tail_removing_ecid    (tail_removing_ecid),
    .pb_deq_valid          (pb_deq_valid),
    .pb_deq_ready          (pb_deq_ready),
    .pb_deq_data           (pb_deq_data)
  );

  // prefetch
  logic [31:0]           prefetch_parameter_data;
  logic                  prefetch_enqueue_held;
  logic                  forward_taken;
  logic                  writeback_hit;
  logic [63:0]           writeback_word;
  logic signed [LEN_W:0] writeback_pending;
  logic                  writeback_pending_deficit;
  logic [3:0]            writeback_outstanding;
  logic                  writeback_parameters_hit;
  logic [31:0]           writeback_parameters;
  logic                  writeback_take;

  esch_prefetch u_prefetch (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .running                  (running),
    .now                      (now),
    .candidate_valid          (candidate_valid),
    .candidate_ecid           (candidate_ecid),
    .candidate_pop            (candidate_pop),
    .pop_ready                (pop_ready),
    .needs_bank               (prefetch_needs_bank),
    .needs_parameters         (prefetch_needs_parameters),
    .pop_blocked              (pop_blocked),
    .bank_data                (prefetch_bank_data),
    .parameter_data           (prefetch_parameter_data),
    .answer_valid             (answer_valid),
    .answer_ecid              (answer_ecid),
    .answer_sets              (answer_sets),
    .answer_head              (answer_head),
    .answer_count             (answer_count),
    .answer_correction        (answer_correction),
    .refill_valid             (refill_valid),
    .refill_ecid              (refill_ecid),
    .refill_from              (refill_from),
    .refill_to                (refill_to),
    .refill_amount            (refill_amount),
    .enqueue_valid            (enqueue_valid),
    .enqueue_ecid             (enqueue_ecid),
    .enqueue_head             (enqueue_head),
    .enqueue_count            (enqueue_count),
    .late_enqueue_valid       (enqueue_write),
    .late_enqueue_ecid        (enqueue_write_ecid),
    .late_enqueue_head        (enqueue_write_head),
    .late_enqueue_count       (enqueue_write_count),
    .pause_set_valid          (pause_set_q),
    .pause_set_ecid           (pause_set_ecid_q),
    .pause_clear_valid        (pause_clear_q),
    .pause_clear_ecid         (pause_clear_ecid_q),
    .parameter_write_valid    (parameter_write_valid),
    .parameter_write_ecid     (parameter_write_ecid),
    .parameter_write_data     (parameter_write_data),
    .enqueue_held             (prefetch_enqueue_held),
    .current_valid            (current_valid),
    .current_ecid             (current_ecid),
    .current_parameters       (current_parameters),
    .leave                    (leave),
    .leave_word               (leave_word),
    .forward_deficit          (forward_deficit),
    .leave_pending            (leave_pending),
    .leave_pending_deficit    (leave_pending_deficit),
    .leave_outstanding        (leave_outstanding),
    .forward_taken            (forward_taken),
    .writeback_hit            (writeback_hit),
    .writeback_word           (writeback_word),
    .writeback_pending        (writeback_pending),
    .writeback_pending_deficit(writeback_pending_deficit),
    .writeback_outstanding    (writeback_outstanding),
    .writeback_parameters_hit (writeback_parameters_hit),
    .writeback_parameters     (writeback_parameters),
    .writeback_take           (writeback_take),
    .next_valid               (next_valid),
    .next_owner               (next_owner),
    .next_ecid                (next_ecid),
    .next_word                (next_word),
    .next_pending             (next_pending),
    .next_pending_tokens      (next_pending_tokens),
    .next_refill_lowers       (next_refill_lowers),
    .next_pending_deficit     (next_pending_deficit),
    .next_outstanding         (next_outstanding),
    .next_paused              (next_paused),
    .next_parameters          (next_parameters),
    .next_kept_ecid           (next_kept_ecid),
    .next_following_ecid      (next_following_ecid),
    .next_consume             (next_consume),
    .holding                  (holding),
    .writeback_room           (writeback_room),
    .drop                     (drop),
    .drop_head                (drop_head),
    .drop_ecid                (drop_ecid),
    .drop_word                (drop_word),
    .drop_outstanding         (drop_outstanding),
    .drop_parameters          (drop_parameters),
    .retime_valid             (prefetch_retime_valid),
    .retime_ecid              (prefetch_retime_ecid),
    .retime_stamp             (prefetch_retime_stamp),
    .retime_tokens            (prefetch_retime_tokens),
    .retime_parameters        (prefetch_retime_parameters)
  );

  // write-back queue
  // an enqueue of a word that nobody holds is written to its bank a cycle
  // later, and the prefetch merges it into a read of that cycle
  logic              writeback_enqueue_held;
  logic              enqueue_unheld;

  assign enqueue_unheld = enqueue_valid && !decision_enqueue_held && !prefetch_enqueue_held && !writeback_enqueue_held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enqueue_write <= 1'b0;
    end else begin
      enqueue_write <= enqueue_unheld;
    end
  end

  always_ff @(posedge core_clk) begin
    enqueue_write_ecid <= enqueue_ecid;
    enqueue_write_head <= enqueue_head;
    enqueue_write_count <= enqueue_count;
  end

  esch_writeback u_writeback (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .now                   (now),
    .push_valid            (leave && !forward_taken),
    .push_ecid             (current_ecid),
    .push_word             (leave_word),
    .push_pending          (leave_pending),
    .push_pending_deficit  (leave_pending_deficit),
    .push_outstanding      (leave_outstanding),
    .push_parameters       (current_parameters),
    .space                 (writeback_space),
    .room                  (writeback_room),
    .drop_valid            (drop),
    .drop_ecid             (drop_ecid),
    .drop_word             (drop_word),
    .drop_outstanding      (drop_outstanding),
    .drop_parameters       (drop_parameters),
    .answer_valid          (answer_valid),
    .answer_ecid           (answer_ecid),
    .answer_sets           (answer_sets),
    .answer_head           (answer_head),
    .answer_count          (answer_count),
    .answer_correction     (answer_correction),
    .refill_valid          (refill_valid),
    .refill_ecid           (refill_ecid),
    .refill_from           (refill_from),
    .refill_to             (refill_to),
    .refill_amount         (refill_amount),
    .parameter_write_valid (parameter_write_valid),
    .parameter_write_ecid  (parameter_write_ecid),
    .parameter_write_data  (parameter_write_data),
    .enqueue_valid         (enqueue_valid),
    .enqueue_ecid          (enqueue_ecid),
    .enqueue_head          (enqueue_head),
    .enqueue_count         (enqueue_count),
    .enqueue_held          (writeback_enqueue_held),
    .lookup_ecid           (candidate_ecid),
    .lookup_take           (writeback_take),
    .lookup_hit            (writeback_hit),
    .lookup_word           (writeback_word),
    .lookup_pending        (writeback_pending),
    .lookup_pending_deficit(writeback_pending_deficit),
    .lookup_outstanding    (writeback_outstanding),
    .lookup_parameters_hit (writeback_parameters_hit),
    .lookup_parameters     (writeback_parameters),
    .retime_valid          (writeback_retime_valid),
    .retime_ecid           (writeback_retime_ecid),
    .retime_stamp          (writeback_retime_stamp),
    .retime_tokens         (writeback_retime_tokens),
    .retime_parameters     (writeback_retime_parameters),
    .field_write           (enqueue_write),
    .field_bank            (enqueue_write_ecid[3:0]),
    .pass_write            (restamp_write_grant),
    .pass_bank             (restamp_write_ecid[3:0]),
    .enqueue_next          (enqueue_valid),
    .enqueue_bank          (enqueue_ecid[3:0]),
    .restamp_next          (restamp_next_write && !enqueue_valid),
    .restamp_bank          (restamp_next_bank),
    .write_valid           (writeback_write),
    .write_held            (writeback_held),
    .write_ecid            (writeback_write_ecid),
    .write_word            (writeback_write_word)
  );

  // field writes
  // the sweep, an unheld enqueue or a re-stamp go ahead of the write-back
  // register, which waits while they take its bank
  logic [63:0]       enqueue_data;
  logic [63:0]       enqueue_mask;
  logic              field_write;
  logic [ECID_W-1:0] field_ecid;
  logic [63:0]       field_data;
  logic [63:0]       field_mask;

  always_comb begin
    enqueue_data = '0;
    enqueue_data[ST_HEAD_LSB +: LEN_W] = enqueue_write_head;
    enqueue_data[ST_COUNT_LSB +: CNT_W] = enqueue_write_count;
    enqueue_mask = '0;
    enqueue_mask[ST_DEFICIT_LSB +: ACC_W] = '1;
    enqueue_mask[ST_HEAD_LSB +: LEN_W] = '1;
    enqueue_mask[ST_COUNT_LSB +: CNT_W] = '1;
  end

  // The pass writes beside an enqueue when the banks differ. It lets the
  // write-back register go first for up to three cycles, so that the register
  // is held back only by a pass write that has waited that long.
  logic [1:0] restamp_waited;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restamp_waited <= '0;
    end else if (!restamp_write || restamp_write_grant) begin
      restamp_waited <= '0;
    end else if (restamp_waited != '1) begin
      restamp_waited <= restamp_waited + 1'b1;
    end
  end

  assign restamp_write_grant = restamp_write && !sweep_write && !(enqueue_write && (enqueue_write_ecid[3:0] == restamp_write_ecid[3:0])) && !(writeback_held && (restamp_waited != '1) && (writeback_write_ecid[3:0] == restamp_write_ecid[3:0]));
  assign field_write = sweep_write || enqueue_write;

  always_comb begin
    if (sweep_write) begin
      field_ecid = {sweep_address, 4'b0000};
      field_data = sweep_data;
      field_mask = '1;
    end else begin
      field_ecid = enqueue_write_ecid;
      field_data = enqueue_data;
      field_mask = enqueue_mask;
    end
  end

  // memories
  esch_state_banks u_state_banks (
    .clk          (core_clk),
    .prefetch_read(bank_read || state_grant),
    .prefetch_ecid(state_grant ? config_ecid : candidate_ecid),
    .prefetch_data(prefetch_bank_data),
    .aux_read     (restamp_grant),
    .aux_ecid     (restamp_read_ecid),
    .aux_tokens   (aux_bank_tokens),
    .aux_stamp    (aux_bank_stamp),
    .field_write  (field_write),
    .field_all    (sweep_write),
    .field_ecid   (field_ecid),
    .field_data   (field_data),
    .field_mask   (field_mask),
    .pass_write   (restamp_write_grant),
    .pass_ecid    (restamp_write_ecid),
    .pass_data    (restamp_write_data),
    .pass_mask    (restamp_write_mask),
    .word_write   (writeback_write),
    .word_ecid    (writeback_write_ecid),
    .word_data    (writeback_write_word)
  );

  esch_param_tables u_param_tables (
    .clk           (core_clk),
    .prefetch_read (parameter_read),
    .prefetch_ecid (candidate_ecid),
    .prefetch_data (prefetch_parameter_data),
    .aux_access    (aux_grant),
    .aux_write     (config_parameters_now && config_write),
    .aux_ecid      (aux_ecid),
    .aux_write_data(config_write_data),
    .aux_data      (aux_parameter_data)
  );

endmodule
