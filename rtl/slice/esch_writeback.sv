module esch_writeback
  import esch_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STAMP_W-1:0]     now,

  input  logic                   push_valid,
  input  logic [ECID_W-1:0]      push_ecid,
  input  logic [63:0]            push_word,
  input  logic signed [LEN_W:0]  push_pending,
  input  logic                   push_pending_deficit,
  input  logic [3:0]             push_outstanding,
  input  logic [31:0]            push_parameters,
  output logic                   space,
  output logic                   room,
  input  logic                   drop_valid,
  input  logic [ECID_W-1:0]      drop_ecid,
  input  logic [63:0]            drop_word,
  input  logic [3:0]             drop_outstanding,
  input  logic [31:0]            drop_parameters,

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
  input  logic                   parameter_write_valid,
  input  logic [ECID_W-1:0]      parameter_write_ecid,
  input  logic [31:0]            parameter_write_data,
  input  logic                   enqueue_valid,
  input  logic [ECID_W-1:0]      enqueue_ecid,
  input  logic [LEN_W-1:0]       enqueue_head,
  input  logic [CNT_W-1:0]       enqueue_count,
  output logic                   enqueue_held,

  input  logic [ECID_W-1:0]      lookup_ecid,
  input  logic                   lookup_take,
  output logic                   lookup_hit,
  output logic [63:0]            lookup_word,
  output logic signed [LEN_W:0]  lookup_pending,
  output logic                   lookup_pending_deficit,
  output logic [3:0]             lookup_outstanding,
  output logic                   lookup_parameters_hit,
  output logic [31:0]            lookup_parameters,

  output logic                   retime_valid,
  output logic [ECID_W-1:0]      retime_ecid,
  output logic [STAMP_W-1:0]     retime_stamp,
  output logic [ACC_W-1:0]       retime_tokens,
  output logic [31:0]            retime_parameters,

  input  logic                   field_write,
  input  logic [3:0]             field_bank,
  input  logic                   pass_write,
  input  logic [3:0]             pass_bank,
  input  logic                   enqueue_next,
  input  logic [3:0]             enqueue_bank,
  input  logic                   restamp_next,
  input  logic [3:0]             restamp_bank,
  output logic                   write_valid,
  output logic                   write_held,
  output logic [ECID_W-1:0]      write_ecid,
  output logic [63:0]            write_word
);

  localparam int INDEX_W = $clog2(DEPTH);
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

  // parameter writes reach the entries, which hand their parameters to the
  // prefetch with the word
  function automatic logic [31:0] refresh(
    input logic [ECID_W-1:0] ecid,
    input logic [31:0]       parameters,
    input logic              change_valid,
    input logic [ECID_W-1:0] change_ecid,
    input logic [31:0]       change_data
  );
    return (change_valid && (change_ecid == ecid)) ? change_data : parameters;
  endfunction

  logic [DEPTH-1:0]  entry_valid;
  logic [ECID_W-1:0] entry_ecid [DEPTH];
  logic [63:0]       entry_word [DEPTH];
  logic [3:0]        entry_outstanding [DEPTH];
  logic [31:0]       entry_parameters [DEPTH];

  logic [DEPTH-1:0] answer_hit;
  logic [DEPTH-1:0] enqueue_hit;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] refill_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign answer_hit[i] = entry_valid[i] && answer_valid && (answer_ecid == entry_ecid[i]);
    assign enqueue_hit[i] = entry_valid[i] && enqueue_valid && (enqueue_ecid == entry_ecid[i]);
    assign lookup_match[i] = entry_valid[i] && (entry_ecid[i] == lookup_ecid);
    assign refill_hit[i] = entry_valid[i] && refill_valid && (refill_ecid == entry_ecid[i]) && (refill_from == entry_word[i][ST_STAMP_LSB +: STAMP_W]);
  end

  // free entry for a push, or for a dropped candidate in a cycle without one
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] drop_here;

  always_comb begin
    logic found;
    found = 1'b0;
    free_first = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!entry_valid[i] && !found) begin
        free_first[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign push_here = push_valid ? free_first : '0;
  assign drop_here = drop_valid ? free_first : '0;

  assign space = !(&entry_valid);

  // room for a dropped candidate leaves an entry for the next turn change
  always_comb begin
    logic found;
    found = 1'b0;
    room = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!entry_valid[i]) begin
        room = room || found;
        found = 1'b1;
      end
    end
  end

  // one answer a cycle at most, so a single adder folds the correction into
  // its entry in the following cycle
  logic [DEPTH-1:0]      fold_entry;
  logic signed [LEN_W:0] fold_correction;
  logic                  fold_deficit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_entry <= '0;
    end else begin
      fold_entry <= answer_hit | ((push_pending != '0) ? push_here : '0);
    end
  end

  always_ff @(posedge clk) begin
    fold_correction <= answer_correction;
    fold_deficit <= (|answer_hit) ? !(|(answer_hit & enqueue_hit)) : push_pending_deficit;
  end

  logic [ACC_W-1:0] fold_tokens_in;
  logic [ACC_W-1:0] fold_deficit_in;
  logic [SUM_W-1:0] fold_wide;
  logic [ACC_W-1:0] folded_tokens;
  logic [ACC_W-1:0] folded_deficit;

  always_comb begin
    fold_tokens_in = '0;
    fold_deficit_in = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (fold_entry[i]) begin
        fold_tokens_in = fold_tokens_in | entry_word[i][ST_TOKENS_LSB +: ACC_W];
        fold_deficit_in = fold_deficit_in | entry_word[i][ST_DEFICIT_LSB +: ACC_W];
      end
    end
  end

  assign fold_wide = {{(SUM_W - LEN_W - 1){fold_correction[LEN_W]}}, fold_correction};
  assign folded_tokens = saturate({{3{fold_tokens_in[ACC_W-1]}}, fold_tokens_in} + fold_wide);
  assign folded_deficit = fold_deficit ? saturate({{3{fold_deficit_in[ACC_W-1]}}, fold_deficit_in} + fold_wide) : fold_deficit_in;

  // a refill is taken by an entry that no answer meets in this cycle, so that
  // the two adders never write one entry together, and is dropped, stamp and
  // all, when the entry goes to the bank or to the prefetch in that cycle
  logic [DEPTH-1:0] refill_entry;
  logic [ACC_W:0]   refill_gain;
  logic [DEPTH-1:0] refill_take;
  logic [DEPTH-1:0] write_here;
  logic [ACC_W-1:0] refill_tokens_in;
  logic [ACC_W-1:0] refilled_tokens;

  assign refill_take = refill_hit & ~answer_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_entry <= '0;
    end else begin
      refill_entry <= refill_take & ~write_here;
    end
  end

  always_ff @(posedge clk) begin
    refill_gain <= refill_amount;
  end

  always_comb begin
    refill_tokens_in = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (refill_entry[i]) begin
        refill_tokens_in = refill_tokens_in | entry_word[i][ST_TOKENS_LSB +: ACC_W];
      end
    end
  end

  assign refilled_tokens = saturate({{3{refill_tokens_in[ACC_W-1]}}, refill_tokens_in} + {{2{refill_gain[ACC_W]}}, refill_gain});

  // entry contents after this cycle's fold, answer and enqueue
  logic [63:0] effective_word [DEPTH];
  logic [63:0] update_word [DEPTH];
  logic [3:0]  update_outstanding [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      effective_word[i] = entry_word[i];
      if (fold_entry[i]) begin
        effective_word[i][ST_TOKENS_LSB +: ACC_W] = folded_tokens;
        effective_word[i][ST_DEFICIT_LSB +: ACC_W] = folded_deficit;
      end
      if (refill_entry[i]) begin
        effective_word[i][ST_TOKENS_LSB +: ACC_W] = refilled_tokens;
      end
      update_word[i] = effective_word[i];
      if (refill_take[i]) begin
        update_word[i][ST_STAMP_LSB +: STAMP_W] = refill_to;
      end
      if (enqueue_hit[i]) begin
        update_word[i][ST_DEFICIT_LSB +: ACC_W] = '0;
        update_word[i][ST_HEAD_LSB +: LEN_W] = enqueue_head;
        update_word[i][ST_COUNT_LSB +: CNT_W] = enqueue_count;
      end else if (answer_hit[i] && answer_sets) begin
        update_word[i][ST_COUNT_LSB +: CNT_W] = answer_count;
        if (answer_count != '0) begin
          update_word[i][ST_HEAD_LSB +: LEN_W] = answer_head;
        end
      end
      update_outstanding[i] = entry_outstanding[i] - {3'b000, answer_hit[i]};
    end
  end

  // bank write, round robin over entries whose answers are all in
  // the chosen word is written from a register in the next cycle, or later
  // while a field write takes its bank, so the banks that an enqueue or the
  // re-stamp may write then are skipped
  // the choice is made without regard to a stall, which only holds it back
  logic held;
  logic stall;

  assign stall = held && ((field_write && (field_bank == write_ecid[3:0])) || (pass_write && (pass_bank == write_ecid[3:0])));
  assign write_valid = held && !stall;
  assign write_held = held;

  logic [DEPTH-1:0] ready_taken;
  logic [DEPTH-1:0] ready_written;
  logic [DEPTH-1:0] upper;
  logic [DEPTH-1:0] pick_taken;
  logic [DEPTH-1:0] pick_written;
  logic [DEPTH-1:0] pick;

  // an enqueue that an entry takes makes no field write, so two picks are
  // made, one with the enqueue's bank and one without, and the late
  // enqueue match only selects between them
  for (genvar i = 0; i < DEPTH; i++) begin : g_ready
    assign ready_taken[i] = entry_valid[i] && (entry_outstanding[i] == '0) && !fold_entry[i] && !refill_entry[i] && !(restamp_next && (entry_ecid[i][3:0] == restamp_bank));
    assign ready_written[i] = ready_taken[i] && !(enqueue_next && (entry_ecid[i][3:0] == enqueue_bank));
  end

  // upper holds a one at the round robin start and above it
  function automatic logic [DEPTH-1:0] first_from(input logic [DEPTH-1:0] ready_any, input logic [DEPTH-1:0] from);
    logic [DEPTH-1:0] ready_upper;
    logic [DEPTH-1:0] first_upper;
    logic [DEPTH-1:0] first_any;
    logic             found_upper;
    logic             found_any;
    ready_upper = ready_any & from;
    found_upper = 1'b0;
    found_any = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_upper[i] = ready_upper[i] && !found_upper;
      first_any[i] = ready_any[i] && !found_any;
      found_upper = found_upper || ready_upper[i];
      found_any = found_any || ready_any[i];
    end
    return found_upper ? first_upper : first_any;
  endfunction

  assign pick_taken = first_from(ready_taken, upper);
  assign pick_written = first_from(ready_written, upper);
  assign pick = (|enqueue_hit) ? pick_taken : pick_written;
  assign write_here = stall ? '0 : pick;

  logic              chosen;
  logic [ECID_W-1:0] chosen_ecid;
  logic [63:0]       chosen_word;

  // a chosen entry has no answer or fold in this cycle, and leaves a refill
  // behind, so only an enqueue can change it
  always_comb begin
    chosen = (|pick) && !stall;
    chosen_ecid = '0;
    chosen_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick[i]) begin
        chosen_ecid = chosen_ecid | entry_ecid[i];
        chosen_word = chosen_word | entry_word[i];
      end
    end
    if (|(pick & enqueue_hit)) begin
      chosen_word[ST_DEFICIT_LSB +: ACC_W] = '0;
      chosen_word[ST_HEAD_LSB +: LEN_W] = enqueue_head;
      chosen_word[ST_COUNT_LSB +: CNT_W] = enqueue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
      held <= 1'b0;
    end else begin
      held <= chosen || stall;
      if (chosen) begin
        upper <= upper[DEPTH-2] ? {upper[DEPTH-2:0], 1'b0} : '1;
      end
    end
  end

  logic        register_enqueue;
  logic [63:0] held_word;
  logic [63:0] register_word;

  assign register_enqueue = held && enqueue_valid && (enqueue_ecid == write_ecid);

  always_comb begin
    register_word = held_word;
    if (register_enqueue) begin
      register_word[ST_DEFICIT_LSB +: ACC_W] = '0;
      register_word[ST_HEAD_LSB +: LEN_W] = enqueue_head;
      register_word[ST_COUNT_LSB +: CNT_W] = enqueue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      write_ecid <= chosen_ecid;
      held_word <= chosen_word;
    end else begin
      held_word <= register_word;
    end
  end

  // an enqueue for the word in the register is written with it
  assign write_word = register_word;
  assign enqueue_held = (|enqueue_hit) || register_enqueue;

  // lookup by the prefetch, which takes the entry, or copies the word in the
  // write register while the bank still holds the older one
  // the taken word keeps its old stamp, because a refill taken in the same
  // cycle leaves with the entry, and the prefetch refills the word itself
  // only an entry has parameters to give
  logic register_match;

  assign register_match = held && (write_ecid == lookup_ecid);

  always_comb begin
    logic [63:0] lookup_source;
    lookup_source = '0;
    lookup_word = register_match ? register_word : '0;
    lookup_pending = '0;
    lookup_pending_deficit = register_match;
    lookup_outstanding = '0;
    lookup_parameters = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (lookup_match[i]) begin
        lookup_parameters = lookup_parameters | entry_parameters[i];
        lookup_source = update_word[i];
        lookup_source[ST_STAMP_LSB +: STAMP_W] = entry_word[i][ST_STAMP_LSB +: STAMP_W];
        lookup_word = lookup_word | lookup_source;
        lookup_pending = lookup_pending | (answer_hit[i] ? answer_correction : '0);
        lookup_pending_deficit = lookup_pending_deficit | !enqueue_hit[i];
        lookup_outstanding = lookup_outstanding | update_outstanding[i];
      end
    end
  end

  assign lookup_hit = (|lookup_match) || register_match;
  assign lookup_parameters_hit = |lookup_match;

  // words that wait long for their answers are offered to the refill of the
  // current register before their 11-bit stamps wrap
  logic [INDEX_W-1:0] retime_index;
  logic               retime_held;
  logic [STAMP_W-1:0] retime_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retime_index <= '0;
    end else begin
      retime_index <= (retime_index == INDEX_W'(DEPTH - 1)) ? '0 : retime_index + 1'b1;
    end
  end

  always_comb begin
    retime_held = 1'b0;
    retime_ecid = '0;
    retime_stamp = '0;
    retime_tokens = '0;
    retime_parameters = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (retime_index == INDEX_W'(i)) begin
        retime_held = entry_valid[i] && !fold_entry[i] && !refill_entry[i];
        retime_ecid = entry_ecid[i];
        retime_stamp = entry_word[i][ST_STAMP_LSB +: STAMP_W];
        retime_tokens = entry_word[i][ST_TOKENS_LSB +: ACC_W];
        retime_parameters = entry_parameters[i];
      end
    end
  end

  assign retime_age = now - retime_stamp;
  assign retime_valid = retime_held && (retime_age[STAMP_W-1:STAMP_W-2] != '0);

  // A free entry takes the arriving word in every cycle, since nothing reads
  // it until it is valid, so that the late push sets the valid bit alone. A
  // push and a drop never meet, because a drop comes only while the current
  // E-CID stays.
  logic [ECID_W-1:0] arrive_ecid;
  logic [63:0]       arrive_word;
  logic [3:0]        arrive_outstanding;
  logic [31:0]       arrive_parameters;

  assign arrive_ecid = drop_valid ? drop_ecid : push_ecid;
  assign arrive_word = drop_valid ? drop_word : push_word;
  assign arrive_outstanding = drop_valid ? drop_outstanding : push_outstanding;
  assign arrive_parameters = drop_valid ? refresh(drop_ecid, drop_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data) : refresh(push_ecid, push_parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              valid;
    logic [ECID_W-1:0] ecid;
    logic [63:0]       word;
    logic [3:0]        outstanding;
    logic [31:0]       parameters;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (push_here[i] || drop_here[i]) begin
        valid <= 1'b1;
      end else if (write_here[i] || (lookup_take && lookup_match[i])) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!valid) begin
        ecid <= arrive_ecid;
        word <= arrive_word;
        outstanding <= arrive_outstanding;
        parameters <= arrive_parameters;
      end else begin
        word <= update_word[i];
        outstanding <= update_outstanding[i];
        parameters <= refresh(ecid, parameters, parameter_write_valid, parameter_write_ecid, parameter_write_data);
      end
    end

    assign entry_valid[i] = valid;
    assign entry_ecid[i] = ecid;
    assign entry_word[i] = word;
    assign entry_outstanding[i] = outstanding;
    assign entry_parameters[i] = parameters;
  end

endmodule
