module esch_slice_search
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   init_done,

  input  logic                   act_set_valid,
  input  logic [ECID_W-1:0]      act_set_ecid,
  input  logic                   act_clear_valid,
  input  logic [ECID_W-1:0]      act_clear_ecid,
  output logic                   act_ready,

  input  logic                   pause_set_valid,
  input  logic [ECID_W-1:0]      pause_set_ecid,
  input  logic                   pause_clear_valid,
  input  logic [ECID_W-1:0]      pause_clear_ecid,

  output logic                   cand_valid,
  output logic [ECID_W-1:0]      cand_ecid,
  input  logic                   cand_pop,
  output logic                   cand_guess_valid,
  output logic [ECID_W-1:0]      cand_guess_ecid,
  output logic [1:0]             cand_guess_macro,

  input  logic                   leaf_rd_valid,
  input  logic [LEAF_ADDR_W-1:0] leaf_rd_word,
  output logic                   leaf_rd_done,
  output logic [63:0]            leaf_rd_data
);

  localparam int BIT_W = ECID_W - LEAF_ADDR_W;

  function automatic logic [2:0] first_of_eight(input logic [7:0] vector);
    logic [2:0] half;
    logic [2:0] index;
    index[2] = ~|vector[3:0];
    half = index[2] ? vector[6:4] : vector[2:0];
    index[1] = ~|half[1:0];
    index[0] = index[1] ? ~half[2] : ~half[0];
    return index;
  endfunction

  // lowest set word index, as a group of eight and a word within it
  function automatic logic [LEAF_ADDR_W-1:0] first_word(input logic [LEAF_WORDS-1:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8 * g +: 8];
      group_first[g] = first_of_eight(vector[8 * g +: 8]);
    end
    group = first_of_eight(group_any);
    return {group, group_first[group]};
  endfunction

  function automatic logic [31:0] lowest_bit(input logic [31:0] vector);
    logic [31:0] below;
    below = vector << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [BIT_W-1:0] encode_bit(input logic [31:0] onehot);
    logic [BIT_W-1:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index = index | BIT_W'(i);
      end
    end
    return index;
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

  function automatic logic [1:0] count_capped(input logic [31:0] vector);
    logic [1:0] level [32];
    logic [2:0] sum;
    for (int i = 0; i < 32; i++) begin
      level[i] = {1'b0, vector[i]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum = {1'b0, level[2 * i]} + {1'b0, level[2 * i + 1]};
        level[i] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    return level[0];
  endfunction

  // reset sweep
  logic [LEAF_ADDR_W-1:0] init_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_word <= '0;
    end else if (!init_done) begin
      init_word <= init_word + 1'b1;
      if (init_word == LEAF_ADDR_W'(LEAF_WORDS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // activation updates
  logic                   pause_write;
  logic                   stage_valid;
  logic [LEAF_ADDR_W-1:0] stage_word;
  logic [31:0]            stage_mask;
  logic [31:0]            stage_data;
  logic                   stage_taken;

  esch_search_pending u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_valid   (act_set_valid),
    .set_ecid    (act_set_ecid),
    .clear_valid (act_clear_valid),
    .clear_ecid  (act_clear_ecid),
    .room        (act_ready),
    .drain_enable(init_done),
    .port_claimed(pause_write),
    .stage_taken (stage_taken),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .stage_mask  (stage_mask),
    .stage_data  (stage_data)
  );

  // leaf write port
  logic [ECID_W-1:0]      pause_ecid;
  logic [LEAF_ADDR_W-1:0] pause_word;
  logic [31:0]            pause_bit;
  logic                   write_enable;
  logic [LEAF_ADDR_W-1:0] write_word;
  logic [31:0]            active_mask;
  logic [31:0]            active_data;
  logic [31:0]            paused_mask;
  logic [31:0]            paused_data;
  logic [31:0]            write_drop;
  logic                   write_raise;

  assign pause_write = init_done && (pause_set_valid || pause_clear_valid);
  assign pause_ecid = pause_set_valid ? pause_set_ecid : pause_clear_ecid;
  assign pause_word = pause_ecid[ECID_W-1:BIT_W];
  assign pause_bit = decode_bit(pause_ecid[BIT_W-1:0]);

  // pauses have the first claim, and a staged write to the same word joins them
  assign stage_taken = init_done && stage_valid && (!pause_write || (pause_word == stage_word));

  assign write_enable = !init_done || pause_write || stage_taken;
  assign write_word = !init_done ? init_word : (pause_write ? pause_word : stage_word);
  assign active_mask = !init_done ? '1 : (stage_taken ? stage_mask : '0);
  assign active_data = stage_taken ? stage_data : '0;
  assign paused_mask = !init_done ? '1 : (pause_write ? pause_bit : '0);
  assign paused_data = (pause_write && pause_set_valid) ? pause_bit : '0;

  assign write_drop = (active_mask & ~active_data) | (paused_mask & paused_data);
  assign write_raise = init_done && (|((active_mask & active_data) | (paused_mask & ~paused_data)));

  // leaf macro
  logic                   read_enable;
  logic [LEAF_ADDR_W-1:0] read_address;
  logic [63:0]            read_data;

  esch_ram_leaf u_leaf (
    .clk    (clk),
    .rd_en  (read_enable),
    .rd_addr(read_address),
    .rd_data(read_data),
    .wr_en  (write_enable),
    .wr_addr(write_word),
    .wr_data({paused_data, active_data}),
    .wr_mask({paused_mask, active_mask})
  );

  // summary and round-robin word select
  logic [LEAF_WORDS-1:0]  summary;
  logic                   select_valid;
  logic [LEAF_ADDR_W-1:0] select_word;
  logic [LEAF_WORDS-1:0]  after_select;
  logic [LEAF_WORDS-1:0]  summary_after;
  logic [LEAF_ADDR_W-1:0] select_after_issue;
  logic [LEAF_ADDR_W-1:0] select_held;
  logic [LEAF_WORDS-1:0]  summary_set;
  logic [LEAF_WORDS-1:0]  summary_clear;

  // The next word is chosen a cycle ahead from the registered summary, so the
  // find-first stays off the macro's address and the stall logic. A word
  // cleared meanwhile costs one empty read.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        after_select[8 * g + b] = (3'(g) > select_word[5:3]) || ((3'(g) == select_word[5:3]) && (3'(b) > select_word[2:0]));
      end
    end
  end

  assign summary_after = summary & after_select;
  assign select_after_issue = (|summary_after) ? first_word(summary_after) : first_word(summary);
  assign select_held = summary[select_word] ? select_word : select_after_issue;

  // stage flow
  logic                   read_valid;
  logic                   read_ready;
  logic [LEAF_ADDR_W-1:0] read_word;
  logic [31:0]            read_drop;
  logic                   read_raise;
  logic                   capture_valid;
  logic [LEAF_ADDR_W-1:0] capture_word;
  logic [31:0]            capture_eligible;
  logic                   capture_raise;
  logic                   extract_valid;
  logic [LEAF_ADDR_W-1:0] extract_word;
  logic [31:0]            extract_eligible;
  logic                   extract_none;
  logic                   extract_single;
  logic                   extract_found;
  logic                   extract_raise;
  logic                   push_ready;
  logic                   extract_push;
  logic                   push_live;
  logic                   extract_done;
  logic                   capture_move;
  logic                   read_move;
  logic                   read_again;
  logic                   leaf_pending;
  logic [LEAF_ADDR_W-1:0] leaf_word;
  logic                   leaf_issue;
  logic                   leaf_in_flight;
  logic                   search_issue;

  assign extract_push = extract_valid && !extract_none && push_ready;
  assign extract_done = extract_valid && (extract_none || (extract_single && push_ready));
  assign capture_move = capture_valid && (!extract_valid || extract_done);
  assign read_move = read_valid && read_ready && (!capture_valid || capture_move);
  assign read_again = read_valid && !read_ready;
  assign leaf_issue = leaf_pending && !read_again;
  assign search_issue = init_done && select_valid && !read_again && !leaf_pending && (!read_valid || read_move);

  assign read_enable = search_issue || leaf_issue || read_again;
  assign read_address = read_again ? read_word : (leaf_issue ? leaf_word : select_word);

  // A read in the cycle of a write to its word returns the old word, so every
  // write from the read's edge on is applied to the word while it is in flight.
  // Drops are applied at once. A raise only marks the word, which keeps its
  // summary bit set and brings it back on the next pass.
  logic [31:0] read_drop_now;
  logic [31:0] select_drop_now;
  logic [31:0] capture_drop_now;
  logic [31:0] extract_drop_now;
  logic        read_raise_now;
  logic        select_raise_now;
  logic        capture_raise_now;
  logic        extract_raise_now;

  assign select_drop_now = (write_enable && (write_word == select_word)) ? write_drop : '0;
  assign read_drop_now = (write_enable && (write_word == read_word)) ? write_drop : '0;
  assign capture_drop_now = (write_enable && (write_word == capture_word)) ? write_drop : '0;
  assign extract_drop_now = (write_enable && (write_word == extract_word)) ? write_drop : '0;
  assign select_raise_now = write_raise && (write_word == select_word);
  assign read_raise_now = write_raise && (write_word == read_word);
  assign capture_raise_now = write_raise && (write_word == capture_word);
  assign extract_raise_now = write_raise && (write_word == extract_word);

  // read stage, the word in the macro's output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (search_issue) begin
        read_valid <= 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (search_issue || read_again) begin
        read_ready <= 1'b1;
      end else if (leaf_issue) begin
        read_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_issue) begin
      read_word <= select_word;
      read_drop <= select_drop_now;
      read_raise <= select_raise_now;
    end else begin
      read_drop <= read_drop | read_drop_now;
      read_raise <= read_raise | read_raise_now;
    end
  end

  // capture stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (read_move) begin
      capture_valid <= 1'b1;
    end else if (capture_move) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      capture_word <= read_word;
      capture_eligible <= read_data[31:0] & ~read_data[63:32] & ~(read_drop | read_drop_now);
      capture_raise <= read_raise | read_raise_now;
    end else begin
      capture_eligible <= capture_eligible & ~capture_drop_now;
      capture_raise <= capture_raise | capture_raise_now;
    end
  end

  // extract stage, one candidate per cycle from the lowest bit up
  logic [31:0] capture_live;
  logic [31:0] extract_live;
  logic [31:0] extract_first;
  logic [31:0] extract_next;
  logic [1:0]  capture_count;
  logic [1:0]  extract_count;
  logic        next_none;
  logic        next_single;

  assign capture_live = capture_eligible & ~capture_drop_now;
  assign extract_live = extract_eligible & ~extract_drop_now;

  // The candidate and the stage flags come from the registered word to keep
  // the pause drop off these paths. A candidate dropped in this cycle is
  // pushed as a dead entry, and the flags may overstate the bits left, which
  // costs a cycle and nothing else.
  assign extract_first = lowest_bit(extract_eligible);
  assign push_live = |(extract_first & ~extract_drop_now);
  assign extract_next = capture_move ? capture_live : (extract_push ? (extract_live & ~extract_first) : extract_live);
  assign capture_count = count_capped(capture_eligible);
  assign extract_count = count_capped(extract_eligible);

  always_comb begin
    if (capture_move) begin
      next_none = (capture_count == 2'd0);
      next_single = (capture_count <= 2'd1);
    end else if (extract_push) begin
      next_none = (extract_count <= 2'd1);
      next_single = (extract_count <= 2'd2);
    end else begin
      next_none = (extract_count == 2'd0);
      next_single = (extract_count <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else if (capture_move) begin
      extract_valid <= 1'b1;
    end else if (extract_done) begin
      extract_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    extract_eligible <= extract_next;
    extract_none <= next_none;
    extract_single <= next_single;
    if (capture_move) begin
      extract_word <= capture_word;
      extract_found <= 1'b0;
      extract_raise <= capture_raise | capture_raise_now;
    end else begin
      extract_found <= extract_found || (extract_push && push_live);
      extract_raise <= extract_raise | extract_raise_now;
    end
  end

  // A word that held nothing eligible clears its summary bit, unless a write
  // that can raise eligibility reached it after its read. A set wins.
  always_comb begin
    summary_set = '0;
    summary_clear = '0;
    if (write_raise) begin
      summary_set[write_word] = 1'b1;
    end
    if (extract_valid && extract_none && !extract_found && !extract_raise) begin
      summary_clear[extract_word] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !init_done) begin
      summary <= '0;
      select_valid <= 1'b0;
      select_word <= '0;
    end else begin
      summary <= (summary & ~summary_clear) | summary_set;
      select_valid <= |summary;
      select_word <= search_issue ? select_after_issue : select_held;
    end
  end

  // candidate queue
  esch_search_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (extract_push),
    .push_live (push_live),
    .push_ecid ({extract_word, encode_bit(extract_first)}),
    .push_ready(push_ready),
    .drop_valid(write_enable),
    .drop_word (write_word),
    .drop_bits (write_drop),
    .head_valid(cand_valid),
    .head_ecid (cand_ecid),
    .head_pop  (cand_pop),
    .guess_valid(cand_guess_valid),
    .guess_ecid (cand_guess_ecid),
    .guess_macro(cand_guess_macro)
  );

  // configuration read, which may take the port from a stalled read and
  // repeat it in the next cycle
  logic leaf_accept;

  assign leaf_accept = leaf_rd_valid && !leaf_pending && !leaf_in_flight && !leaf_rd_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_pending <= 1'b0;
      leaf_in_flight <= 1'b0;
      leaf_rd_done <= 1'b0;
    end else begin
      if (leaf_accept) begin
        leaf_pending <= 1'b1;
      end else if (leaf_issue) begin
        leaf_pending <= 1'b0;
      end
      leaf_in_flight <= leaf_issue;
      leaf_rd_done <= leaf_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_accept) begin
      leaf_word <= leaf_rd_word;
    end
  end

  logic leaf_clk;

  esch_clock_gate u_leaf_gate (
    .clk      (clk),
    .enable   (leaf_in_flight),
    .scan_en  (scan_en),
    .gated_clk(leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_rd_data <= read_data;
  end

endmodule
