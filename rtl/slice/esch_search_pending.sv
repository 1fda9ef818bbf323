module esch_search_pending
  import esch_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int RESERVE = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   set_valid,
  input  logic [ECID_W-1:0]      set_ecid,
  input  logic                   clear_valid,
  input  logic [ECID_W-1:0]      clear_ecid,
  input  logic                   cancel_valid,
  input  logic [ECID_W-1:0]      cancel_ecid,
  output logic                   room,
  output logic                   space,

  input  logic                   drain_enable,
  input  logic                   port_claimed,
  input  logic                   stage_taken,
  output logic                   stage_valid,
  output logic [LEAF_ADDR_W-1:0] stage_word,
  output logic [31:0]            stage_mask,
  output logic [31:0]            stage_data
);

  localparam int BIT_W = ECID_W - LEAF_ADDR_W;

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [DEPTH-1:0] mask_above(input logic [DEPTH-1:0] onehot);
    logic [DEPTH-1:0] mask;
    mask = onehot << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      mask = mask | (mask << shift);
    end
    return mask;
  endfunction

  function automatic logic [DEPTH-1:0] highest_one(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] above;
    above = vector >> 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    return vector & ~above;
  endfunction

  function automatic logic [31:0] decode_bit(input logic [BIT_W-1:0] index);
    logic [3:0]  low;
    logic [7:0]  high;
    logic [31:0] onehot;
    for (int i = 0; i < 4; i++) begin
      low[i] = (index[1:0] == 2'(i));
    end
    for (int i = 0; i < 8; i++) begin
      high[i] = (index[4:2] == 3'(i));
    end
    for (int i = 0; i < 32; i++) begin
      onehot[i] = high[i / 4] && low[i % 4];
    end
    return onehot;
  endfunction

  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0][ECID_W-1:0] entry_ecid;
  logic [DEPTH-1:0]  entry_value;
  logic [DEPTH-1:0]  drain_after;
  logic [DEPTH-1:0][LEAF_ADDR_W-1:0] entry_word;
  logic [DEPTH-1:0][31:0] entry_bit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_word[i] = entry_ecid[i][ECID_W-1:BIT_W];
    assign entry_bit[i] = decode_bit(entry_ecid[i][BIT_W-1:0]);
  end

  // Sets are optional and wait for half the buffer to be free, while a clear
  // needs only one free entry beside a set in the same cycle.
  logic [$clog2(DEPTH+1)-1:0] used;

  always_comb begin
    used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      used = used + entry_valid[i];
    end
  end

  assign room = (used <= DEPTH - RESERVE);
  assign space = (used <= DEPTH - 2);

  // pick a word, clears first, then drain it in the next cycle
  logic                   stage_free;
  logic                   drain;
  logic                   pick_valid;
  logic [LEAF_ADDR_W-1:0] pick_word;
  logic                   pick_load;
  logic [DEPTH-1:0]       drain_member;
  logic [DEPTH-1:0]       remaining;
  logic [DEPTH-1:0]       pick_candidates;
  logic [DEPTH-1:0]       pick_ahead;
  logic [DEPTH-1:0]       pick_next;
  logic [LEAF_ADDR_W-1:0] pick_next_word;
  logic [31:0]            drain_mask;
  logic [31:0]            drain_data;

  // A staged write that joins a pause to its word is not refilled in the
  // same cycle, which keeps the pause compare off the pick logic.
  assign stage_free = !stage_valid || !port_claimed;
  assign drain = drain_enable && pick_valid && stage_free;

  // A set of an E-CID that the prefetch takes in this cycle is dropped, and so
  // is its bit when the entry is drained in the same cycle.
  logic [DEPTH-1:0] cancel_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      cancel_match[i] = cancel_valid && entry_valid[i] && entry_value[i] && (entry_ecid[i] == cancel_ecid);
    end
  end

  // entries that join the picked word before the drain are written with it
  always_comb begin
    drain_mask = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_member[i] = entry_valid[i] && !cancel_match[i] && (entry_word[i] == pick_word);
      drain_mask = drain_mask | ({32{drain_member[i]}} & entry_bit[i]);
      drain_data = drain_data | ({32{drain_member[i] && entry_value[i]}} & entry_bit[i]);
    end
  end

  assign remaining = entry_valid & ~(drain ? drain_member : '0) & ~cancel_match;
  assign pick_load = drain_enable && (!pick_valid || drain);
  assign pick_candidates = (|(remaining & ~entry_value)) ? (remaining & ~entry_value) : remaining;
  assign pick_ahead = pick_candidates & drain_after;
  assign pick_next = (|pick_ahead) ? lowest_one(pick_ahead) : lowest_one(pick_candidates);

  always_comb begin
    pick_next_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_next_word = pick_next_word | ({LEAF_ADDR_W{pick_next[i]}} & entry_word[i]);
    end
  end

  // insert events
  logic             same_ecid;
  logic [DEPTH-1:0] set_match;
  logic [DEPTH-1:0] clear_match;
  logic             insert_set;
  logic             insert_clear;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] set_slot;
  logic [DEPTH-1:0] clear_slot;
  logic [DEPTH-1:0] write_set;
  logic [DEPTH-1:0] write_clear;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      set_match[i] = entry_valid[i] && (entry_ecid[i] == set_ecid);
      clear_match[i] = entry_valid[i] && (entry_ecid[i] == clear_ecid);
    end
  end

  // a clear wins over a set of the same E-CID, and a set of an E-CID that the
  // prefetch takes in this cycle is not kept
  assign same_ecid = set_valid && ((clear_valid && (set_ecid == clear_ecid)) || (cancel_valid && (set_ecid == cancel_ecid)));
  assign insert_set = set_valid && !same_ecid && ((|set_match) || space);
  assign insert_clear = clear_valid;

  assign free = ~entry_valid;
  assign free_first = lowest_one(free);

  always_comb begin
    if (|set_match) begin
      set_slot = set_match;
    end else begin
      set_slot = free_first;
    end
  end

  // a clear takes the highest free entry, apart from the set's
  always_comb begin
    if (|clear_match) begin
      clear_slot = clear_match;
    end else begin
      clear_slot = highest_one(free);
    end
  end

  assign write_set = insert_set ? set_slot : '0;
  assign write_clear = insert_clear ? clear_slot : '0;

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      drain_after <= '1;
      pick_valid <= 1'b0;
    end else begin
      entry_valid <= remaining | write_set | write_clear;
      if (pick_load) begin
        pick_valid <= |remaining;
        drain_after <= mask_above(pick_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_word <= pick_next_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_set[i]) begin
        entry_ecid[i] <= set_ecid;
        entry_value[i] <= 1'b1;
      end else if (write_clear[i]) begin
        entry_ecid[i] <= clear_ecid;
        entry_value[i] <= 1'b0;
      end
    end
  end

  // staged write
  logic stage_clk;

  esch_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (drain),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (drain) begin
      stage_valid <= 1'b1;
    end else if (stage_taken) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_word <= pick_word;
    stage_mask <= drain_mask;
    stage_data <= drain_data;
  end

endmodule
