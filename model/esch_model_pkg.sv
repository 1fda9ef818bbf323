package esch_model_pkg;

  // sizes
  localparam int LINKS = 4;
  localparam int ECIDS = 2048;
  localparam int LEAF_WORDS = 64;
  localparam int COUNT_CAP = 7;
  localparam int LENGTH_MAX = 16383;
  localparam int ACC_MIN = -131072;
  localparam int ACC_MAX = 131071;
  localparam int STAMP_MOD = 2048;
  localparam int TIME_MOD = 262144;
  localparam int PAUSE_ENTRIES = 8192;
  localparam int BURST_UNIT = 512;
  localparam int QUANTUM_UNIT = 64;
  localparam int BURST_LIMIT = 255 * BURST_UNIT;

  // bounds stated by the interface
  localparam int ANSWER_LATENCY = 5;
  localparam int OUTSTANDING_MAX = 8;
  localparam int PAUSE_BOUND = 10;
  localparam int RESUME_BOUND = 10;
  localparam int RELEASE_BOUND = 8300;
  localparam int SWEEP_BOUND = 2200;
  localparam int RESET_EDGES = 4;
  localparam int REFILL_INTERVAL = 1024;
  localparam int NOW_AGE = 8;
  localparam int TIME_HOLD = 16;
  localparam int PASS_LATENCY = 2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int TS_RESET_TICKS = 4;

  // bench margins
  // the interface gives no bound for an answer to reach a decision, so the
  // bench allows 16 cycles for a head length or correction to be seen.
  localparam int HEAD_STALE = 16;
  localparam int SYNC_TICKS = 2;
  localparam int DECISION_TICKS = 3;
  localparam int QUIET_CYCLES = 64;
  localparam int WITHDRAW_WINDOW = 30;

  // The plan counts an answer for the decision one edge after its acceptance
  // and removes a buffered command whose head length an answer changes. Only
  // the command decided in that edge still carries the old head length, and
  // it reaches the port by the third cycle after the answer or is removed.
  localparam int CHARGE_AGE = 3;

  // waiting for tokens
  // An RTL that takes an E-CID out of the search while its tokens fall short
  // by more than WAKE_TICKS of refill must serve it again within WAKE_BOUND
  // cycles of the tokens covering its head. The interface does not state
  // this rule yet, so the bench applies it only with +wait_for_tokens. The
  // E-CID leaves the search only once its answers have arrived, which the
  // bench allows WAKE_ANSWER_CYCLES.
  bit wait_for_tokens = 1'b0;
  localparam int WAKE_TICKS = 1024;
  localparam int WAKE_BOUND = 5550;
  localparam int WAKE_ANSWER_CYCLES = 64;

  // the bench allows an answer's correction, head length and count this many
  // cycles to reach the stay-or-advance choice
  localparam int CORRECTION_DELAY = 3;

  // pass-through latency and the release synchronizer add to the reset windows
  localparam int RELEASE_SYNC = 8;

  // the plan's decision rate, 1.5 times the minimum-frame rate at 900 MHz
  localparam real REQUIRED_RATE = 0.99;

  // configuration codes
  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_ANSWER = 8'h80;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_OPCODE = 1;
  localparam int STATUS_TABLE = 2;
  localparam int STATUS_INDEX = 3;
  localparam int STATUS_LENGTH = 4;
  localparam int STATUS_READ_ONLY = 5;
  localparam int TARGET_TOP = 4;
  localparam int TABLE_PARAMS = 0;
  localparam int TABLE_STATE = 1;
  localparam int TABLE_LEAF = 2;
  localparam int TABLE_PAUSE = 0;
  localparam int TABLE_TIME = 1;

  // traffic profiles
  localparam int PROFILE_NONE = 0;
  localparam int PROFILE_DEEP = 1;
  localparam int PROFILE_ONE = 2;

  // frame length mixes
  localparam int MIX_FIXED = 0;
  localparam int MIX_UNIFORM = 1;
  localparam int MIX_IMIX = 2;
  localparam int MIX_PATTERN = 3;

  // pause states
  localparam int PAUSE_NONE = 0;
  localparam int PAUSE_ARMED = 1;

  int failures = 0;
  int cycle = 0;
  longint ticks = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  class rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // message formats

  function automatic logic [63:0] enq_word(bit enq, bit ans, int ecid, int head, int count,
                                           int length, int ans_head, int ans_count);
    logic [63:0] word;
    word = '0;
    word[63] = enq;
    word[62] = ans;
    if (enq) begin
      word[61:51] = ecid[10:0];
      word[50:37] = head[13:0];
      word[36:34] = count[2:0];
    end
    if (ans) begin
      word[33:20] = length[13:0];
      word[19:6] = ans_head[13:0];
      word[5:3] = ans_count[2:0];
    end
    return word;
  endfunction

  function automatic int deq_ecid(logic [31:0] word);
    return int'(word[24:14]);
  endfunction

  function automatic int deq_length(logic [31:0] word);
    return int'(word[13:0]);
  endfunction

  function automatic logic [31:0] pause_word(int ecid, int quanta);
    logic [31:0] word;
    word = '0;
    word[26:16] = ecid[10:0];
    word[15:0] = quanta[15:0];
    return word;
  endfunction

  function automatic int pause_ticks(int quanta);
    return (quanta + 4) / 5;
  endfunction

  // parameters and accounting rules

  function automatic logic [31:0] param_word(int rate, int burst, int quantum);
    return {rate[15:0], burst[7:0], quantum[7:0]};
  endfunction

  function automatic int param_rate(logic [31:0] word);
    return int'(word[31:16]);
  endfunction

  function automatic int param_burst(logic [31:0] word);
    return int'(word[15:8]) * BURST_UNIT;
  endfunction

  function automatic int param_quantum(logic [31:0] word);
    return (int'(word[7:0]) + 1) * QUANTUM_UNIT;
  endfunction

  function automatic longint refill_bytes(int rate, longint t1, longint t2);
    return ((longint'(rate) * t2) >>> 7) - ((longint'(rate) * t1) >>> 7);
  endfunction

  function automatic longint saturate(longint value);
    if (value < ACC_MIN) begin
      return ACC_MIN;
    end
    if (value > ACC_MAX) begin
      return ACC_MAX;
    end
    return value;
  endfunction

  typedef struct {
    int tokens;
    int deficit;
    int head;
    int count;
    int stamp;
  } state_t;

  function automatic state_t state_decode(logic [63:0] word);
    state_t state;
    state.tokens = int'($signed(word[63:46]));
    state.deficit = int'($signed(word[45:28]));
    state.head = int'(word[27:14]);
    state.count = int'(word[13:11]);
    state.stamp = int'(word[10:0]);
    return state;
  endfunction

  // configuration packets

  function automatic logic [63:0] cfg_header(int opcode, int tag, int target, int table_id,
                                             longint index);
    logic [63:0] word;
    word = '0;
    word[63:56] = opcode[7:0];
    word[55:48] = tag[7:0];
    word[47:44] = target[3:0];
    word[43:40] = table_id[3:0];
    word[31:0] = index[31:0];
    return word;
  endfunction

  // returns a bit mask of the statuses the specification allows, which is one
  // status: 0x04 for three words or more, else the lowest code of the faults
  function automatic int cfg_status_mask(int opcode, int target, int table_id, longint index,
                                         int words);
    int mask;
    bit known_table;
    bit read_only;
    longint entries;
    mask = 0;
    known_table = 1'b0;
    read_only = 1'b0;
    entries = 0;
    if (target < TARGET_TOP) begin
      if (table_id == TABLE_PARAMS) begin
        known_table = 1'b1;
        entries = ECIDS;
      end else if (table_id == TABLE_STATE) begin
        known_table = 1'b1;
        read_only = 1'b1;
        entries = ECIDS;
      end else if (table_id == TABLE_LEAF) begin
        known_table = 1'b1;
        read_only = 1'b1;
        entries = LEAF_WORDS;
      end
    end else if (target == TARGET_TOP) begin
      if (table_id == TABLE_PAUSE) begin
        known_table = 1'b1;
        read_only = 1'b1;
        entries = PAUSE_ENTRIES;
      end else if (table_id == TABLE_TIME) begin
        known_table = 1'b1;
        read_only = 1'b1;
        entries = 1;
      end
    end
    if (opcode != OP_WRITE && opcode != OP_READ) begin
      mask |= 1 << STATUS_OPCODE;
    end
    if (words >= 3 || (opcode == OP_WRITE && words != 2) || (opcode == OP_READ && words != 1)) begin
      mask |= 1 << STATUS_LENGTH;
    end
    if (!known_table) begin
      mask |= 1 << STATUS_TABLE;
    end else if (index >= entries) begin
      mask |= 1 << STATUS_INDEX;
    end
    if (opcode == OP_WRITE && known_table && read_only) begin
      mask |= 1 << STATUS_READ_ONLY;
    end
    if (mask == 0) begin
      mask = 1 << STATUS_DONE;
    end else if (words >= 3) begin
      mask = 1 << STATUS_LENGTH;
    end else begin
      mask = mask & -mask;
    end
    return mask;
  endfunction

  // queue manager of one link

  typedef struct {
    int ecid;
    int length;
    int head;
    int count;
    int latency;
    int waited;
  } answer_t;

  class queue_manager;
    int link;
    rng random;

    int frames[ECIDS][$];
    bit open[ECIDS];
    bit need_enq[ECIDS];
    bit zero_pending[ECIDS];
    int enq_after[ECIDS];
    int pending[$];
    answer_t answers[$];
    bit resetting;

    // traffic
    int profile[ECIDS];
    int depth[ECIDS];
    int mix[ECIDS];
    int length_low[ECIDS];
    int length_high[ECIDS];
    int pattern[ECIDS][$];
    int pattern_at[ECIDS];

    // a head length reported in place of the true one, 0 for the true one
    int reported_head[ECIDS];
    int readd_low;
    int readd_high;
    int delayed_ecid[$];
    int delayed_cycle[$];

    // message timing
    int latency_low;
    int latency_high;
    int late_percent;
    int late_low;
    int late_high;
    bit hold_answers;
    int enq_delay_low;
    int enq_delay_high;
    int empty_percent;
    bit garbage;
    bit quiet;
    int fixed_latency_ecid;

    // message on offer
    bit offered;
    bit offered_ans;
    int offered_enq;
    logic [63:0] offered_word;

    longint frames_added;
    longint frames_sent;

    function new(int link_index, longint unsigned seed);
      link = link_index;
      random = new(seed);
      for (int e = 0; e < ECIDS; e++) begin
        open[e] = 1'b0;
        need_enq[e] = 1'b0;
        zero_pending[e] = 1'b0;
        enq_after[e] = 0;
        profile[e] = PROFILE_NONE;
        depth[e] = 0;
        mix[e] = MIX_FIXED;
        length_low[e] = 64;
        length_high[e] = 64;
        pattern_at[e] = 0;
        reported_head[e] = 0;
      end
      resetting = 1'b0;
      readd_low = 0;
      readd_high = 0;
      latency_low = 1;
      latency_high = ANSWER_LATENCY;
      late_percent = 0;
      late_low = ANSWER_LATENCY + 1;
      late_high = 40;
      hold_answers = 1'b0;
      enq_delay_low = 0;
      enq_delay_high = 0;
      empty_percent = 0;
      garbage = 1'b0;
      quiet = 1'b0;
      fixed_latency_ecid = -1;
      offered = 1'b0;
      offered_ans = 1'b0;
      offered_enq = -1;
      offered_word = '0;
      frames_added = 0;
      frames_sent = 0;
    endfunction

    function int next_length(int e);
      int value;
      int pick;
      case (mix[e])
        MIX_UNIFORM: value = random.range(length_low[e], length_high[e]);
        MIX_IMIX: begin
          pick = random.below(12);
          if (pick < 7) begin
            value = 64;
          end else if (pick < 11) begin
            value = random.range(576, 594);
          end else begin
            value = random.range(1500, 1518);
          end
        end
        MIX_PATTERN: begin
          if (pattern[e].size() == 0) begin
            value = length_low[e];
          end else begin
            value = pattern[e][pattern_at[e] % pattern[e].size()];
            pattern_at[e]++;
          end
        end
        default: value = length_low[e];
      endcase
      if (value < 1) begin
        value = 1;
      end
      if (value > LENGTH_MAX) begin
        value = LENGTH_MAX;
      end
      return value;
    endfunction

    function void add_frame(int e, int length);
      if (frames[e].size() == 0 && !open[e] && !need_enq[e]) begin
        need_enq[e] = 1'b1;
        enq_after[e] = cycle + random.range(enq_delay_low, enq_delay_high);
        pending.push_back(e);
      end
      frames[e].push_back(length);
      frames_added++;
    endfunction

    function void add_frames(int e, int number);
      for (int i = 0; i < number; i++) begin
        add_frame(e, next_length(e));
      end
    endfunction

    function void set_profile(int e, int kind, int frames_deep);
      profile[e] = kind;
      depth[e] = frames_deep;
      if (kind == PROFILE_DEEP) begin
        while (frames[e].size() < frames_deep) begin
          add_frame(e, next_length(e));
        end
      end else if (kind == PROFILE_ONE && frames[e].size() == 0) begin
        add_frame(e, next_length(e));
      end
    endfunction

    function void stop_traffic();
      for (int e = 0; e < ECIDS; e++) begin
        profile[e] = PROFILE_NONE;
      end
      delayed_ecid.delete();
      delayed_cycle.delete();
    endfunction

    function int queued(int e);
      return frames[e].size();
    endfunction

    function longint total_queued();
      longint sum;
      sum = 0;
      for (int e = 0; e < ECIDS; e++) begin
        sum += frames[e].size();
      end
      return sum;
    endfunction

    function bit idle();
      return answers.size() == 0 && pending.size() == 0 && !offered && total_queued() == 0;
    endfunction

    // returns the true length, or -1 when the queue holds no frame
    function int on_command(int e);
      int length;
      answer_t answer;
      if (frames[e].size() == 0) begin
        return -1;
      end
      length = frames[e].pop_front();
      frames_sent++;
      answer.ecid = e;
      answer.length = length;
      answer.count = frames[e].size() > COUNT_CAP ? COUNT_CAP : frames[e].size();
      answer.head = frames[e].size() > 0 ? frames[e][0] : random.range(1, LENGTH_MAX);
      if (reported_head[e] > 0) begin
        answer.head = reported_head[e];
      end
      if (e == fixed_latency_ecid) begin
        answer.latency = ANSWER_LATENCY;
      end else if (late_percent > 0 && random.chance(late_percent)) begin
        answer.latency = random.range(late_low, late_high);
      end else begin
        answer.latency = random.range(latency_low, latency_high);
      end
      answer.waited = 0;
      if (frames[e].size() == 0) begin
        open[e] = 1'b0;
        zero_pending[e] = !resetting;
      end
      if (!resetting) begin
        answers.push_back(answer);
      end
      if (profile[e] == PROFILE_DEEP) begin
        while (frames[e].size() < depth[e]) begin
          add_frame(e, next_length(e));
        end
      end else if (profile[e] == PROFILE_ONE && frames[e].size() == 0) begin
        if (readd_high == 0) begin
          add_frame(e, next_length(e));
        end else begin
          delayed_ecid.push_back(e);
          delayed_cycle.push_back(cycle + random.range(readd_low, readd_high));
        end
      end
      return length;
    endfunction

    function void age(bit enq_ready);
      int i;
      if (enq_ready) begin
        foreach (answers[k]) begin
          answers[k].waited++;
        end
      end
      i = 0;
      while (i < delayed_ecid.size()) begin
        if (delayed_cycle[i] <= cycle) begin
          if (profile[delayed_ecid[i]] == PROFILE_ONE && frames[delayed_ecid[i]].size() == 0) begin
            add_frame(delayed_ecid[i], next_length(delayed_ecid[i]));
          end
          delayed_ecid.delete(i);
          delayed_cycle.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void compose();
      bit with_answer;
      int answer_ecid;
      bit answer_empties;
      int enq_ecid;
      int count;
      if (offered || quiet) begin
        return;
      end
      with_answer = answers.size() > 0 && !hold_answers
                    && answers[0].waited >= answers[0].latency - 1;
      answer_ecid = with_answer ? answers[0].ecid : -1;
      answer_empties = with_answer && answers[0].count == 0;
      enq_ecid = -1;
      for (int k = 0; k < pending.size(); k++) begin
        if (need_enq[pending[k]] && enq_after[pending[k]] <= cycle
            && (!zero_pending[pending[k]] || (answer_empties && answer_ecid == pending[k]))) begin
          enq_ecid = pending[k];
          pending.delete(k);
          break;
        end
      end
      if (!with_answer && enq_ecid < 0) begin
        if (empty_percent > 0 && random.chance(empty_percent)) begin
          offered = 1'b1;
          offered_ans = 1'b0;
          offered_enq = -1;
          offered_word = garbage ? random.next() : '0;
          offered_word[63:62] = 2'b00;
        end
        return;
      end
      offered = 1'b1;
      offered_ans = with_answer;
      offered_enq = enq_ecid;
      if (enq_ecid >= 0) begin
        need_enq[enq_ecid] = 1'b0;
        open[enq_ecid] = 1'b1;
        count = frames[enq_ecid].size() > COUNT_CAP ? COUNT_CAP : frames[enq_ecid].size();
        offered_word = enq_word(1'b1, with_answer, enq_ecid,
                                reported_head[enq_ecid] > 0 ? reported_head[enq_ecid]
                                                            : frames[enq_ecid][0], count,
                                with_answer ? answers[0].length : 0,
                                with_answer ? answers[0].head : 0,
                                with_answer ? answers[0].count : 0);
      end else begin
        offered_word = enq_word(1'b0, 1'b1, 0, 0, 0, answers[0].length, answers[0].head,
                                answers[0].count);
        if (garbage) begin
          offered_word[61:34] = random.next();
        end
      end
      if (garbage && !with_answer) begin
        offered_word[33:3] = random.next();
      end
      if (garbage && with_answer && answers[0].count == 0) begin
        offered_word[19:6] = random.next();
      end
    endfunction

    function answer_t take(output bit had_answer, output int enq_ecid);
      answer_t answer;
      had_answer = offered_ans;
      enq_ecid = offered_enq;
      answer.ecid = -1;
      if (offered_ans) begin
        answer = answers.pop_front();
        answer.head = int'(offered_word[19:6]);
        if (answer.count == 0) begin
          zero_pending[answer.ecid] = 1'b0;
        end
      end
      offered = 1'b0;
      offered_ans = 1'b0;
      offered_enq = -1;
      return answer;
    endfunction

    // from the assertion of the core reset until its release every answer
    // owed is dropped and nothing that is transferred counts.
    function void reset_begin();
      resetting = 1'b1;
      answers.delete();
      pending.delete();
      offered = 1'b0;
      offered_ans = 1'b0;
      offered_enq = -1;
      for (int e = 0; e < ECIDS; e++) begin
        zero_pending[e] = 1'b0;
        need_enq[e] = 1'b0;
        open[e] = 1'b0;
      end
    endfunction

    function void reset_end();
      resetting = 1'b0;
      answers.delete();
      pending.delete();
      for (int e = 0; e < ECIDS; e++) begin
        zero_pending[e] = 1'b0;
        open[e] = 1'b0;
        need_enq[e] = frames[e].size() > 0;
        enq_after[e] = cycle;
        if (need_enq[e]) begin
          pending.push_back(e);
        end
      end
    endfunction
  endclass

  // scheduling as seen at the ports of one slice

  typedef struct {
    int ecid;
    int charge;
    int length;
    int cycle;
  } command_t;

  class slice_model;
    int link;

    bit active[ECIDS];
    int count[ECIDS];
    int outstanding[ECIDS];
    int in_flight;
    command_t commands[$];

    int head_value[ECIDS][$];
    int head_cycle[ECIDS][$];

    // negative corrections that a decision may not have seen yet
    int loss_value[ECIDS][$];
    int loss_cycle[ECIDS][$];

    // token upper bound in 1/128 byte, with the rate and burst that bound it
    longint bound[ECIDS];
    longint bound_tick[ECIDS];
    int bound_rate[ECIDS];
    int bound_burst[ECIDS];

    // tokens are known exactly from a read while no cap and no saturation can
    // have acted since, which holds while the upper bound stays below both.
    bit exact[ECIDS];
    longint exact_sum[ECIDS];

    longint true_sum[ECIDS];
    bit charges_exact[ECIDS];

    // bytes by which answers have lowered the tokens since the reset, and
    // the deficit since the reset or an enqueue of a quiet E-CID. Every
    // command leaves both at 0 or above, so no copy of the state word holds
    // them below the negative of these sums.
    longint tokens_losses[ECIDS];
    longint deficit_losses[ECIDS];
    int runs_since_enq[ECIDS];
    int quantum_at_enq[ECIDS];
    bit deficit_known[ECIDS];
    bit deficit_check[ECIDS];

    // quanta that the turns since the enqueue have added at least, and the
    // correction (charge less true length) of each recent answer
    int quanta_low[ECIDS];
    int gain_value[ECIDS][$];
    int gain_cycle[ECIDS][$];
    bit enqueued_since_reset[ECIDS];

    int last_activity[ECIDS];
    int run_start[ECIDS];
    int last_command[ECIDS];
    int short_cycle[ECIDS];
    int enq_cycle[ECIDS];
    longint bytes[ECIDS];
    longint sent[ECIDS];
    int last_ecid;
    longint transfers;

    logic [31:0] params[ECIDS];
    bit params_known[ECIDS];
    int params_cycle[ECIDS];
    int params_pending[ECIDS];
    bit params_settling[ECIDS];

    int pause_state[ECIDS];
    int pause_cycle[ECIDS];
    longint pause_free_tick[ECIDS];
    longint pause_expiry_tick[ECIDS];
    longint pause_accept_tick[ECIDS];
    int pause_quanta[ECIDS];
    int pause_set_cycle[ECIDS];
    int resume_cycle[ECIDS];
    bit paused_since_reset[ECIDS];

    // fairness between turns
    bit fair[ECIDS];
    bit fair_enable;
    int run_sequence;
    int last_run[ECIDS];
    int recent_runs[$];

    int reset_cycle;

    function new(int link_index);
      link = link_index;
      for (int e = 0; e < ECIDS; e++) begin
        params[e] = '0;
        params_known[e] = 1'b0;
        params_cycle[e] = 0;
        params_pending[e] = 0;
        params_settling[e] = 1'b0;
        fair[e] = 1'b0;
        deficit_check[e] = 1'b0;
        bytes[e] = 0;
        sent[e] = 0;
      end
      fair_enable = 1'b0;
      transfers = 0;
      reset(0);
    endfunction

    function void reset(longint now_ticks);
      for (int e = 0; e < ECIDS; e++) begin
        active[e] = 1'b0;
        count[e] = 0;
        outstanding[e] = 0;
        head_value[e].delete();
        head_cycle[e].delete();
        loss_value[e].delete();
        loss_cycle[e].delete();
        bound[e] = params_known[e] ? 0 : longint'(BURST_LIMIT) * 128;
        bound_tick[e] = now_ticks;
        params_pending[e] = 0;
        params_settling[e] = 1'b0;
        bound_rate[e] = params_known[e] ? param_rate(params[e]) : 16'hFFFF;
        bound_burst[e] = params_known[e] ? param_burst(params[e]) : BURST_LIMIT;
        enqueued_since_reset[e] = 1'b0;
        last_command[e] = -1000000;
        short_cycle[e] = -1000000;
        enq_cycle[e] = 0;
        exact[e] = 1'b0;
        exact_sum[e] = 0;
        true_sum[e] = 0;
        charges_exact[e] = 1'b1;
        tokens_losses[e] = 0;
        deficit_losses[e] = 0;
        runs_since_enq[e] = 0;
        quantum_at_enq[e] = 0;
        quanta_low[e] = 0;
        gain_value[e].delete();
        gain_cycle[e].delete();
        deficit_known[e] = 1'b1;
        last_activity[e] = cycle;
        run_start[e] = 0;
        pause_state[e] = PAUSE_NONE;
        pause_cycle[e] = 0;
        pause_free_tick[e] = 0;
        pause_expiry_tick[e] = 0;
        pause_accept_tick[e] = 0;
        pause_quanta[e] = 0;
        pause_set_cycle[e] = -1000000;
        resume_cycle[e] = -1000000;
        paused_since_reset[e] = 1'b0;
        last_run[e] = 0;
      end
      in_flight = 0;
      commands.delete();
      last_ecid = -1;
      run_sequence = 0;
      recent_runs.delete();
      reset_cycle = cycle;
    endfunction

    // token bound: refill with the upper estimate of the time
    function void refill(int e, longint now_ticks);
      longint earned;
      longint cap;
      if (now_ticks <= bound_tick[e]) begin
        return;
      end
      cap = longint'(bound_burst[e]) * 128;
      earned = longint'(bound_rate[e]) * (now_ticks - bound_tick[e]);
      bound_tick[e] = now_ticks;
      if (bound[e] < cap) begin
        bound[e] = bound[e] + earned > cap ? cap : bound[e] + earned;
      end
      if (bound[e] >= cap) begin
        exact[e] = 1'b0;
      end
    endfunction

    // the bound with the earnings since its last refill, for a check. The
    // refill is not applied, because a design may apply it after the charges
    // and losses that follow, where the burst cuts less of it.
    function longint refilled(int e, longint now_ticks);
      longint cap;
      longint value;
      cap = longint'(bound_burst[e]) * 128;
      value = bound[e];
      if (now_ticks > bound_tick[e] && value < cap) begin
        value += longint'(bound_rate[e]) * (now_ticks - bound_tick[e]);
        value = value > cap ? cap : value;
      end
      if (value >= cap) begin
        exact[e] = 1'b0;
      end
      return value;
    endfunction

    // the earnings are added at once while they stay below the burst, as
    // any later order gives the same sum, and are kept back otherwise
    function void refill_below_burst(int e, longint now_ticks);
      longint earned;
      if (now_ticks <= bound_tick[e]) begin
        return;
      end
      earned = longint'(bound_rate[e]) * (now_ticks - bound_tick[e]);
      if (bound[e] + earned < longint'(bound_burst[e]) * 128) begin
        bound[e] += earned;
        bound_tick[e] = now_ticks;
      end
    endfunction

    // what a decision may see beyond the bound: the earnings since a time
    // 8 cycles and the synchronizer before the edge, and the floor of each refill
    function longint slack(int e);
      return longint'(bound_rate[e]) * (DECISION_TICKS + 2) + 4 * 128;
    endfunction

    // a parameter write is queued. Until its answer the design may use either
    // word, so the bound takes the larger rate and burst of the two. A raised
    // burst gives no tokens of its own, only room for later earnings.
    function void params_begin(int e, logic [31:0] word, longint now_ticks);
      refill(e, now_ticks + 1);
      if (params_known[e] && word != params[e]) begin
        exact[e] = 1'b0;
        deficit_known[e] = 1'b0;
      end
      if (params_known[e]) begin
        bound_rate[e] = param_rate(word) > bound_rate[e] ? param_rate(word) : bound_rate[e];
        bound_burst[e] = param_burst(word) > bound_burst[e] ? param_burst(word) : bound_burst[e];
      end else begin
        bound_rate[e] = 16'hFFFF;
        bound_burst[e] = BURST_LIMIT;
      end
      params[e] = word;
      params_known[e] = 1'b1;
      params_cycle[e] = cycle;
      params_pending[e]++;
      params_settling[e] = 1'b0;
    endfunction

    // the written word takes effect no later than the E-CID's next turn, so
    // the bound keeps the larger values until a turn starts after the answer.
    function void params_end(int e, longint now_ticks);
      if (params_pending[e] > 0) begin
        params_pending[e]--;
      end
      if (params_pending[e] == 0) begin
        params_cycle[e] = cycle;
        params_settling[e] = 1'b1;
        if (!active[e]) begin
          settle_params(e, now_ticks);
        end
      end
    endfunction

    function void settle_params(int e, longint now_ticks);
      refill(e, now_ticks + 1);
      bound_rate[e] = param_rate(params[e]);
      bound_burst[e] = param_burst(params[e]);
      params_settling[e] = 1'b0;
    endfunction

    function bit head_matches(int e, int charge, int offer_cycle);
      int newest;
      int oldest;
      newest = -1;
      oldest = 0;
      foreach (head_cycle[e][k]) begin
        if (head_cycle[e][k] <= offer_cycle - 1) begin
          newest = k;
        end
        if (head_cycle[e][k] <= offer_cycle - HEAD_STALE) begin
          oldest = k;
        end
      end
      for (int k = oldest; k <= newest; k++) begin
        if (head_value[e][k] == charge) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // the cycle of the answer that replaced the charge, when that lies more
    // than CHARGE_AGE cycles before the offer, else -1
    function int charge_replaced(int e, int charge, int offer_cycle);
      int newest;
      int match;
      newest = -1;
      match = -1;
      foreach (head_cycle[e][k]) begin
        if (head_cycle[e][k] <= offer_cycle - 1) begin
          newest = k;
        end
      end
      for (int k = 0; k <= newest; k++) begin
        if (head_value[e][k] == charge) begin
          match = k;
        end
      end
      if (match < 0 || match == newest || head_cycle[e][match + 1] >= offer_cycle - CHARGE_AGE) begin
        return -1;
      end
      return head_cycle[e][match + 1];
    endfunction

    // an answer reaches a decision within the same staleness that the head
    // length is allowed, so negative corrections of that window may be unseen.
    function longint unseen_losses(int e, int offer_cycle);
      longint sum;
      sum = 0;
      foreach (loss_cycle[e][k]) begin
        if (loss_cycle[e][k] > offer_cycle - HEAD_STALE) begin
          sum += loss_value[e][k];
        end
      end
      return sum;
    endfunction

    // charges not yet answered plus the true lengths answered since the
    // enqueue, so that the deficit is the quanta added less this sum
    function longint settled(int e);
      longint sum;
      sum = true_sum[e];
      foreach (commands[k]) begin
        if (commands[k].ecid == e) begin
          sum += commands[k].charge;
        end
      end
      return sum;
    endfunction

    // corrections of the answers since from_cycle, of one sign
    function longint recent_gains(int e, int from_cycle, bit positive);
      longint sum;
      sum = 0;
      foreach (gain_cycle[e][k]) begin
        if (gain_cycle[e][k] >= from_cycle && (gain_value[e][k] > 0) == positive) begin
          sum += gain_value[e][k];
        end
      end
      return sum;
    endfunction

    function int recent_answers(int e, int from_cycle);
      int number;
      number = 0;
      foreach (gain_cycle[e][k]) begin
        if (gain_cycle[e][k] >= from_cycle) begin
          number++;
        end
      end
      return number;
    endfunction

    // a command needs a deficit not below its charge. Recent losses are
    // left out, as the decision may not have seen them, so the quanta
    // found are a lower bound.
    function void note_quanta(int e, int charge, int offer_cycle);
      longint need;
      int quantum;
      quantum = quantum_at_enq[e];
      if (quantum <= 0) begin
        return;
      end
      need = longint'(charge) + settled(e) + recent_gains(e, offer_cycle - CORRECTION_DELAY, 1'b0);
      if (need > 0 && (need + quantum - 1) / quantum > quanta_low[e]) begin
        quanta_low[e] = int'((need + quantum - 1) / quantum);
      end
    endfunction

    // the lowest deficit that the design can hold in a cycle, with every
    // loss applied and the recent gains left out
    function longint deficit_low(int e, int at_cycle);
      return longint'(quanta_low[e]) * quantum_at_enq[e] - settled(e)
             - recent_gains(e, at_cycle - CORRECTION_DELAY, 1'b1);
    endfunction

    // the most turns that the E-CID can need before its deficit covers its
    // head length again. Charges of a short head answered with long frames
    // can leave the deficit several quanta below zero, and each turn adds one.
    function int turns_needed(int e, int at_cycle);
      longint short;
      int quantum;
      quantum = quantum_at_enq[e];
      if (!deficit_known[e] || quantum <= 0) begin
        return 1;
      end
      short = longint'(head_high(e, at_cycle)) - deficit_low(e, at_cycle);
      return short <= quantum ? 1 : int'((short + quantum - 1) / quantum);
    endfunction

    // the largest head length that a decision in this cycle may compare
    function int head_high(int e, int at_cycle);
      int value;
      value = -1;
      foreach (head_cycle[e][k]) begin
        if (head_cycle[e][k] < at_cycle - CORRECTION_DELAY) begin
          value = head_value[e][k];
        end else if (head_cycle[e][k] < at_cycle && head_value[e][k] > value) begin
          value = head_value[e][k];
        end
      end
      return value;
    endfunction

    // a lower bound on the tokens: the upper bound less the refill that a
    // decision may not have seen, the unseen losses, and the charges still
    // outstanding, which a burst cap may have met before the refill. A refill
    // brings tokens above the burst down to it, so the bound counts up to the
    // burst only.
    function longint tokens_low(int e);
      longint sum;
      longint cap;
      cap = longint'(param_burst(params[e]) < bound_burst[e] ? param_burst(params[e]) : bound_burst[e]) * 128;
      sum = ((bound[e] < cap ? bound[e] : cap) - slack(e)) / 128 + unseen_losses(e, cycle);
      foreach (commands[k]) begin
        if (commands[k].ecid == e) begin
          sum -= commands[k].charge;
        end
      end
      return sum;
    endfunction

    // the slice takes an E-CID out of the order of service while its tokens
    // fall short of its head length by more than 1,024 ticks of refill. The
    // bench notes every cycle in which it cannot rule that out.
    function bit may_wait(int e, int at_cycle);
      longint head;
      longint rate;
      longint earned;
      longint cap;
      if (!wait_for_tokens) begin
        return 1'b0;
      end
      head = head_high(e, at_cycle);
      if (head < 0) begin
        head = LENGTH_MAX;
      end
      rate = param_rate(params[e]) < bound_rate[e] ? param_rate(params[e]) : bound_rate[e];

      // the bound brought up to the time of a decision, without moving it
      cap = longint'(bound_burst[e]) * 128;
      earned = 0;
      if (ticks - DECISION_TICKS > bound_tick[e] && bound[e] < cap) begin
        earned = longint'(bound_rate[e]) * (ticks - DECISION_TICKS - bound_tick[e]);
        earned = bound[e] + earned > cap ? cap - bound[e] : earned;
      end
      if ((tokens_low(e) + earned / 128) * 128 + rate * WAKE_TICKS < head * 128) begin
        short_cycle[e] = at_cycle;
      end
      return at_cycle <= short_cycle[e] + WAKE_BOUND + WAKE_ANSWER_CYCLES;
    endfunction

    function void note_run(int e);
      int seen[int];
      int first;
      run_sequence++;
      recent_runs.push_back(e);
      if (recent_runs.size() > 512) begin
        void'(recent_runs.pop_front());
      end
      if (fair_enable && fair[e] && last_run[e] > 0 && !may_wait(e, cycle)) begin
        first = recent_runs.size() - 1 - (run_sequence - last_run[e]);
        if (first < 0) begin
          first = 0;
        end
        for (int k = first + 1; k < recent_runs.size() - 1; k++) begin
          if (seen.exists(recent_runs[k])) begin
            seen[recent_runs[k]]++;
          end else begin
            seen[recent_runs[k]] = 1;
          end
          if (seen[recent_runs[k]] == 3) begin
            fail($sformatf("link %0d: E-CID %0d had three turns between two turns of E-CID %0d",
                           link, recent_runs[k], e));
          end
        end
      end
      last_run[e] = run_sequence;
    endfunction

    // answers of the same edge are applied after the command
    function void on_command(int e, int charge, int offer_cycle, int length, longint now_ticks);
      command_t command;
      longint allowed;
      if (!active[e]) begin
        fail($sformatf("link %0d: command for E-CID %0d, which has no enqueue since its last empty answer",
                       link, e));
      end else if (count[e] <= outstanding[e]) begin
        fail($sformatf("link %0d: command for E-CID %0d with packet count %0d and %0d commands without an answer",
                       link, e, count[e], outstanding[e]));
      end
      if (length < 0) begin
        fail($sformatf("link %0d: command for E-CID %0d, whose queue holds no frame", link, e));
      end
      if (active[e] && !head_matches(e, charge, offer_cycle)) begin
        fail($sformatf("link %0d: E-CID %0d charged %0d, not a head length known before the offer in cycle %0d (last %0d)",
                       link, e, charge, offer_cycle,
                       head_value[e].size() > 0 ? head_value[e][$] : -1));
      end else if (active[e] && charge_replaced(e, charge, offer_cycle) >= 0) begin
        fail($sformatf("link %0d: E-CID %0d charged %0d in a command offered in cycle %0d, though an answer in cycle %0d had replaced that head length",
                       link, e, charge, offer_cycle, charge_replaced(e, charge, offer_cycle)));
      end
      if (pause_state[e] == PAUSE_ARMED && cycle > pause_cycle[e] + PAUSE_BOUND
          && now_ticks < pause_free_tick[e]) begin
        fail($sformatf("link %0d: command for E-CID %0d, %0d cycles after its pause was accepted and before its expiry",
                       link, e, cycle - pause_cycle[e]));
      end
      if (params_settling[e] && last_ecid != e && offer_cycle > params_cycle[e] + HEAD_STALE) begin
        settle_params(e, now_ticks);
      end
      if (params_known[e] && param_burst(params[e]) == 0 && bound_burst[e] == 0
          && (last_ecid == e ? run_start[e] : cycle) > params_cycle[e] + HEAD_STALE) begin
        fail($sformatf("link %0d: command for E-CID %0d, whose burst is 0", link, e));
      end
      // the decision may have used an older time
      allowed = refilled(e, now_ticks - DECISION_TICKS);
      if (longint'(charge) * 128 > allowed + slack(e) + unseen_losses(e, offer_cycle) * 128) begin
        fail($sformatf("link %0d: E-CID %0d charged %0d with at most %0d tokens",
                       link, e, charge,
                       (allowed + slack(e)) / 128 + unseen_losses(e, offer_cycle)));
      end
      refill_below_burst(e, now_ticks - DECISION_TICKS);
      bound[e] -= longint'(charge) * 128;
      if (bound[e] < longint'(ACC_MIN) * 128) begin
        bound[e] = longint'(ACC_MIN) * 128;
      end
      if (bound[e] - longint'(outstanding[e] + 1) * LENGTH_MAX * 128 < longint'(ACC_MIN) * 128) begin
        exact[e] = 1'b0;
      end
      exact_sum[e] -= charge;
      note_quanta(e, charge, offer_cycle);
      if (last_ecid != e) begin
        run_start[e] = cycle;
        runs_since_enq[e]++;
        note_run(e);
      end
      last_ecid = e;
      command.ecid = e;
      command.charge = charge;
      command.length = length;
      command.cycle = cycle;
      commands.push_back(command);
      outstanding[e]++;
      in_flight++;
      sent[e]++;
      last_command[e] = cycle;
      transfers++;
      last_activity[e] = cycle;
      void'(may_wait(e, cycle));
    endfunction

    function void on_answer(int length, int head, int answer_count, longint now_ticks);
      command_t command;
      int e;
      if (commands.size() == 0) begin
        fail($sformatf("link %0d: answer with no command outstanding", link));
        return;
      end
      command = commands.pop_front();
      e = command.ecid;
      outstanding[e]--;
      in_flight--;
      // a refill is assumed just before a gain and deferred past a loss or a
      // charge, whichever leaves the most tokens, so the bound holds for any order
      if (command.charge > length) begin
        refill(e, now_ticks + 1);
      end else begin
        void'(refilled(e, now_ticks + 1));
        refill_below_burst(e, now_ticks + 1);
      end
      bound[e] += longint'(command.charge - length) * 128;
      if (bound[e] > longint'(ACC_MAX) * 128) begin
        bound[e] = longint'(ACC_MAX) * 128;
        exact[e] = 1'b0;
      end
      exact_sum[e] += command.charge - length;
      if (length > command.charge) begin
        tokens_losses[e] += length - command.charge;
        deficit_losses[e] += length - command.charge;
        loss_value[e].push_back(length - command.charge);
        loss_cycle[e].push_back(cycle);
      end
      while (loss_cycle[e].size() > 4 * HEAD_STALE) begin
        void'(loss_value[e].pop_front());
        void'(loss_cycle[e].pop_front());
      end
      true_sum[e] += length;
      gain_value[e].push_back(command.charge - length);
      gain_cycle[e].push_back(cycle);
      while (gain_cycle[e].size() > 4 * HEAD_STALE) begin
        void'(gain_value[e].pop_front());
        void'(gain_cycle[e].pop_front());
      end
      if (command.charge != length) begin
        charges_exact[e] = 1'b0;
      end
      bytes[e] += length;
      count[e] = answer_count;
      if (answer_count > 0) begin
        head_value[e].push_back(head);
        head_cycle[e].push_back(cycle);
        while (head_cycle[e].size() > 4 * HEAD_STALE) begin
          void'(head_value[e].pop_front());
          void'(head_cycle[e].pop_front());
        end
      end else begin
        active[e] = 1'b0;
        if (outstanding[e] != 0) begin
          fail($sformatf("link %0d: E-CID %0d emptied with %0d commands still outstanding",
                         link, e, outstanding[e]));
        end
      end
      last_activity[e] = cycle;
      void'(may_wait(e, cycle));
    endfunction

    function void on_enqueue(int e, int head, int enq_count);
      if (active[e]) begin
        fail($sformatf("link %0d: enqueue for E-CID %0d, which is already active", link, e));
      end
      // the enqueue writes a deficit of 0 over the bank's copy only when no
      // holder has the word, which the bench knows once the E-CID is quiet
      if (quiet(e)) begin
        deficit_losses[e] = 0;
      end
      active[e] = 1'b1;
      count[e] = enq_count;
      head_value[e].delete();
      head_cycle[e].delete();
      head_value[e].push_back(head);
      head_cycle[e].push_back(cycle);
      true_sum[e] = 0;
      charges_exact[e] = 1'b1;
      runs_since_enq[e] = 0;
      quantum_at_enq[e] = param_quantum(params[e]);
      quanta_low[e] = 0;
      gain_value[e].delete();
      gain_cycle[e].delete();
      deficit_known[e] = params_known[e];
      enqueued_since_reset[e] = 1'b1;
      enq_cycle[e] = cycle;
      last_activity[e] = cycle;
      if (last_ecid == e) begin
        last_ecid = -1;
      end
    endfunction

    function void on_pause(int e, int quanta, longint now_ticks);
      if (quanta == 0) begin
        pause_state[e] = PAUSE_NONE;
        resume_cycle[e] = cycle;
      end else begin
        pause_state[e] = PAUSE_ARMED;
        pause_cycle[e] = cycle;
        pause_quanta[e] = quanta;
        pause_accept_tick[e] = now_ticks;
        pause_free_tick[e] = now_ticks + pause_ticks(quanta) - SYNC_TICKS;
        pause_expiry_tick[e] = now_ticks + pause_ticks(quanta) + SYNC_TICKS;
        pause_set_cycle[e] = cycle;
        paused_since_reset[e] = 1'b1;
      end
    endfunction

    // a pause has taken effect, or is about to, for a command being withdrawn
    function bit withdrawal_allowed(int e);
      return pause_state[e] == PAUSE_ARMED || pause_set_cycle[e] >= cycle - WITHDRAW_WINDOW;
    endfunction

    // certainly paused, for reads of the leaf and the tracker
    function bit surely_paused(int e, longint now_ticks);
      return pause_state[e] == PAUSE_ARMED && cycle > pause_cycle[e] + 2 * PAUSE_BOUND
             && now_ticks + SYNC_TICKS < pause_free_tick[e];
    endfunction

    function bit surely_free(int e);
      return !paused_since_reset[e] || (pause_state[e] == PAUSE_NONE
                                       && cycle > resume_cycle[e] + 2 * RESUME_BOUND);
    endfunction

    function bit quiet(int e);
      return !active[e] && outstanding[e] == 0 && cycle > last_activity[e] + QUIET_CYCLES;
    endfunction

    // a state word read while the E-CID is quiet. The time of the read is
    // known to lie between now_low and now_high when now_known is set.
    function void check_state(int e, logic [63:0] word, longint now_ticks, bit now_known,
                              longint now_low, longint now_high);
      state_t state;
      longint allowed;
      longint total;
      longint age;
      state = state_decode(word);
      allowed = refilled(e, now_ticks + 1);
      if (state.count != 0) begin
        fail($sformatf("link %0d: idle E-CID %0d reads packet count %0d", link, e, state.count));
      end
      if (longint'(state.tokens) * 128 > allowed + slack(e)) begin
        fail($sformatf("link %0d: idle E-CID %0d reads %0d tokens, above the bound %0d",
                       link, e, state.tokens, (allowed + slack(e)) / 128));
      end
      if (!enqueued_since_reset[e]) begin
        if (state.deficit != 0 || state.head != 0) begin
          fail($sformatf("link %0d: E-CID %0d, not enqueued since the reset, reads deficit %0d and head %0d",
                         link, e, state.deficit, state.head));
        end
      end else if (deficit_check[e] && deficit_known[e] && quantum_at_enq[e] > 0) begin
        // the deficit and the bytes sent add up to whole quanta, unless the
        // deficit was cut at saturation, which leaves the sum at or above it
        total = longint'(state.deficit) + true_sum[e];
        if (charges_exact[e] && state.deficit < 0) begin
          fail($sformatf("link %0d: idle E-CID %0d reads deficit %0d, though every charge since its enqueue was the true length",
                         link, e, state.deficit));
        end else if (total < ACC_MAX && total % quantum_at_enq[e] != 0) begin
          fail($sformatf("link %0d: idle E-CID %0d reads deficit %0d, not a whole number of quanta %0d less the %0d bytes sent",
                         link, e, state.deficit, quantum_at_enq[e], true_sum[e]));
        end else if (total < ACC_MAX && total < longint'(runs_since_enq[e]) * quantum_at_enq[e]) begin
          fail($sformatf("link %0d: idle E-CID %0d reads deficit %0d after %0d turns of quantum %0d and %0d bytes",
                         link, e, state.deficit, runs_since_enq[e], quantum_at_enq[e], true_sum[e]));
        end
      end
      if (now_known) begin
        age = (now_high - longint'(state.stamp)) & (STAMP_MOD - 1);
        if (age > REFILL_INTERVAL + (now_high - now_low) + SYNC_TICKS) begin
          fail($sformatf("link %0d: idle E-CID %0d was last refilled about %0d ticks before the read",
                         link, e, age));
        end
      end
    endfunction

    // a state word read at any time, also while the E-CID is busy. Every
    // command needs tokens and a deficit that cover its charge, and only an
    // answer with a true length above the charge lowers them further.
    function void check_floor(int e, logic [63:0] word);
      state_t state;
      state = state_decode(word);
      if (state.tokens < -tokens_losses[e]) begin
        fail($sformatf("link %0d: E-CID %0d reads tokens %0d, though answers since the reset reported only %0d bytes above their charges",
                       link, e, state.tokens, tokens_losses[e]));
      end
      if (state.deficit < -deficit_losses[e]) begin
        fail($sformatf("link %0d: E-CID %0d reads deficit %0d, though answers since its enqueue reported only %0d bytes above their charges",
                       link, e, state.deficit, deficit_losses[e]));
      end
    endfunction
  endclass

  // configuration requests and their answers

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_STATE = 2;
  localparam int CHECK_LEAF = 3;
  localparam int CHECK_PAUSE = 4;
  localparam int CHECK_TIME = 5;
  localparam int CHECK_ANY = 6;

  class cfg_request;
    logic [63:0] words[$];
    int opcode;
    int tag;
    int target;
    int table_id;
    longint index;
    int status_mask;
    int check;
    logic [63:0] expect_data;
    logic [63:0] expect_mask;
    int link;
    int ecid;
    int sent_cycle;
    longint sent_ticks;
    longint low;
    longint high;
    bit answered;
    int status;
    logic [63:0] answer_data;
  endclass

  class cfg_model;
    logic [31:0] params[LINKS][ECIDS];
    bit params_known[LINKS][ECIDS];
    cfg_request waiting[$];
    int next_tag;

    function new();
      next_tag = 0;
      for (int l = 0; l < LINKS; l++) begin
        for (int e = 0; e < ECIDS; e++) begin
          params[l][e] = '0;
          params_known[l][e] = 1'b0;
        end
      end
    endfunction

    function cfg_request request(int opcode, int target, int table_id, longint index,
                                 int extra_words, logic [31:0] data);
      cfg_request r;
      r = new();
      r.opcode = opcode;
      r.tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      r.target = target;
      r.table_id = table_id;
      r.index = index;
      r.words.push_back(cfg_header(opcode, r.tag, target, table_id, index));
      for (int k = 0; k < extra_words; k++) begin
        r.words.push_back(k == 0 ? {32'h0, data} : {32'h0, data ^ 32'(k)});
      end
      r.status_mask = cfg_status_mask(opcode, target, table_id, index, r.words.size());
      r.check = CHECK_NONE;
      r.expect_data = '0;
      r.expect_mask = '0;
      r.link = target;
      r.ecid = int'(index);
      r.answered = 1'b0;
      r.status = -1;
      r.answer_data = '0;
      return r;
    endfunction

    // the packet is queued for sending, so its effect is modelled in packet order
    function void apply(cfg_request r);
      if (r.status_mask == (1 << STATUS_DONE) && r.opcode == OP_WRITE
          && r.target < TARGET_TOP && r.table_id == TABLE_PARAMS) begin
        params[r.target][r.index] = r.words[1][31:0];
        params_known[r.target][r.index] = 1'b1;
      end
      if (r.status_mask == (1 << STATUS_DONE) && r.opcode == OP_READ
          && r.target < TARGET_TOP && r.table_id == TABLE_PARAMS) begin
        if (params_known[r.target][r.index]) begin
          r.check = CHECK_EXACT;
          r.expect_data = {32'h0, params[r.target][r.index]};
          r.expect_mask = '1;
        end else begin
          r.check = CHECK_ANY;
        end
      end
    endfunction

    function void forget();
      waiting.delete();
    endfunction
  endclass

endpackage
