module esch_restamp
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic [STAMP_W-1:0]     now,

  input  logic [ECID_W-1:0]      candidate_ecid,
  input  logic                   guess_valid,
  input  logic [ECID_W-1:0]      guess_ecid,
  input  logic [1:0]             guess_macro,
  input  logic                   prefetch_read,

  output logic                   read_request,
  output logic                   read_urgent,
  output logic [ECID_W-1:0]      read_ecid,
  input  logic                   read_grant,
  input  logic [ACC_W-1:0]       bank_tokens,
  input  logic [STAMP_W-1:0]     bank_stamp,
  input  logic [63:0]            parameter_data,

  output logic                   write_request,
  output logic [ECID_W-1:0]      write_ecid,
  output logic [63:0]            write_data,
  output logic [63:0]            write_mask,
  input  logic                   write_grant,
  input  logic                   write_free,
  output logic                   next_write,
  output logic [3:0]             next_bank,

  input  logic                   word_write,
  input  logic [ECID_W-1:0]      word_ecid
);

  localparam int FIFO_DEPTH = 5;
  localparam int RESTED = 14;
  localparam int RIPE = 20;
  localparam int OVERDUE = 26;

  function automatic logic [1:0] macro_of(input logic [ECID_W-1:0] ecid);
    return ecid[1:0] ^ ecid[5:4] ^ ecid[9:8];
  endfunction

  // one word pointer and one age per bank
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] pointer;
  logic [NUM_BANKS-1:0][4:0]             age;
  logic [NUM_BANKS-1:0]                  rotor_above;

  // the visit of this cycle, chosen in the cycle before
  logic              visit_valid;
  logic              visit_urgent;
  logic [ECID_W-1:0] visit_ecid;

  assign read_request = visit_valid;
  assign read_urgent = visit_urgent;
  assign read_ecid = visit_ecid;

  // The next visit is chosen from registers alone, so that neither the pop nor
  // the write-back lookup reaches the choice. The visit leaves free the ports
  // of the candidate queue's guess of the head in the visit cycle. A bank is
  // left out while a visit of it is in flight to its pointer.

  logic                   visited;
  logic                   moved;
  logic [ECID_W-1:0]      moved_ecid;
  logic [NUM_BANKS-1:0]   busy;
  logic [NUM_BANKS-1:0]   overdue;
  logic [NUM_BANKS-1:0]   spared;
  logic [NUM_BANKS-1:0]   ripe;
  logic [NUM_BANKS-1:0]   rested;
  logic [ECID_W-1:0]      bank_ecid [NUM_BANKS];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic visiting;

    assign bank_ecid[bank] = {pointer[bank], 4'(bank)};
    assign visiting = (visit_valid && (visit_ecid[3:0] == 4'(bank))) || (moved && (moved_ecid[3:0] == 4'(bank)));
    assign busy[bank] = visiting || (guess_valid && ((guess_ecid[3:0] == 4'(bank)) || (guess_macro == macro_of(bank_ecid[bank]))));
    assign overdue[bank] = !visiting && (age[bank] >= 5'(OVERDUE));
    assign spared[bank] = overdue[bank] && !busy[bank];

    // A bank visited less than 14 cycles ago is left alone, which keeps the
    // pass to about one visit per cycle and leaves a bank's write port to the
    // write-back queue in most cycles. Each bank then has 12 cycles in which
    // a free visit can meet it before it is overdue, and the banks past 20
    // cycles go first.
    assign ripe[bank] = !busy[bank] && (age[bank] >= 5'(RIPE));
    assign rested[bank] = !busy[bank] && (age[bank] >= 5'(RESTED));
  end

  // lowest wanted bank, by a tree of find-first
  function automatic logic [4:0] first_of(input logic [NUM_BANKS-1:0] wanted);
    logic [3:0] index;
    index[3] = ~|wanted[7:0];
    index[2] = index[3] ? ~|wanted[11:8] : ~|wanted[3:0];
    case (index[3:2])
      2'b00: index[1] = ~|wanted[1:0];
      2'b01: index[1] = ~|wanted[5:4];
      2'b10: index[1] = ~|wanted[9:8];
      default: index[1] = ~|wanted[13:12];
    endcase
    index[0] = ~wanted[{index[3:1], 1'b0}];
    return {|wanted, index};
  endfunction

  // first wanted bank after the last one visited, from a registered mask of
  // the banks above it
  function automatic logic [4:0] first_from(input logic [NUM_BANKS-1:0] wanted, input logic [NUM_BANKS-1:0] above);
    return (|(wanted & above)) ? first_of(wanted & above) : first_of(wanted);
  endfunction

  logic [4:0] spared_choice;
  logic [4:0] overdue_choice;
  logic [4:0] ripe_choice;
  logic [4:0] rested_choice;
  logic [4:0] free_choice;
  logic [3:0] chosen_bank;
  logic       room;
  logic [3:0] in_flight;
  logic       d_valid;
  logic       e1_valid;
  logic       e2_valid;
  logic [2:0] fifo_count;

  // an overdue bank whose ports the guessed candidate leaves free goes first,
  // and any other overdue bank is visited all the same
  assign spared_choice = first_from(spared, rotor_above);
  assign overdue_choice = spared_choice[4] ? spared_choice : first_from(overdue, rotor_above);
  assign ripe_choice = first_from(ripe, rotor_above);
  assign rested_choice = first_from(rested, rotor_above);
  assign free_choice = ripe_choice[4] ? ripe_choice : rested_choice;
  assign chosen_bank = overdue_choice[4] ? overdue_choice[3:0] : free_choice[3:0];

  // the visit of this cycle counts as in flight until it is known
  assign in_flight = {3'b000, d_valid} + {3'b000, e1_valid} + {3'b000, e2_valid} + {1'b0, fifo_count} + {3'b000, visit_valid};
  assign room = in_flight < 4'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_urgent <= 1'b0;
    end else begin
      visit_valid <= running && room && (overdue_choice[4] || free_choice[4]);
      visit_urgent <= overdue_choice[4];
    end
  end

  always_ff @(posedge clk) begin
    visit_ecid <= bank_ecid[chosen_bank];
  end

  // A prefetch read of the word at a pointer counts as its visit, because the
  // prefetch refills the word and writes it back with a fresh stamp. The read
  // is compared a cycle later, to keep the pop out of the pointers.
  logic              ride_valid;
  logic [ECID_W-1:0] ride_ecid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ride_valid <= 1'b0;
    end else begin
      ride_valid <= prefetch_read;
    end
  end

  always_ff @(posedge clk) begin
    ride_ecid <= candidate_ecid;
  end

  // A pointer moves only past the word that it points at, so a visit of a
  // word that a prefetch read has just passed moves nothing. A granted visit
  // moves its pointer a cycle late, which keeps the grant off the pointers.
  logic [BANK_ADDR_W-1:0] ride_pointer;
  logic [BANK_ADDR_W-1:0] moved_pointer;
  logic                   ride_moves;
  logic                   visit_moves;

  assign visited = visit_valid && read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= visited;
    end
  end

  always_ff @(posedge clk) begin
    moved_ecid <= visit_ecid;
  end

  assign ride_pointer = pointer[ride_ecid[3:0]];
  assign moved_pointer = pointer[moved_ecid[3:0]];
  assign ride_moves = ride_valid && (ride_ecid[ECID_W-1:4] == ride_pointer);
  assign visit_moves = moved && (moved_ecid[ECID_W-1:4] == moved_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      age <= '0;
      rotor_above <= '1;
    end else if (running) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (ride_moves && (ride_ecid[3:0] == 4'(bank))) begin
          pointer[bank] <= ride_pointer + 1'b1;
          age[bank] <= '0;
        end else if (visit_moves && (moved_ecid[3:0] == 4'(bank))) begin
          pointer[bank] <= moved_pointer + 1'b1;
          age[bank] <= '0;
        end else if (age[bank] != '1) begin
          age[bank] <= age[bank] + 1'b1;
        end
      end
      if (moved) begin
        rotor_above <= '1 << (moved_ecid[3:0] + 1'b1);
      end
    end
  end

  // whole-word writes are compared a cycle late, one stage further on, to
  // keep the write-back arbitration out of these paths
  logic              written;
  logic [ECID_W-1:0] written_ecid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= word_write;
    end
  end

  always_ff @(posedge clk) begin
    written_ecid <= word_ecid;
  end

  function automatic logic overwritten(input logic [ECID_W-1:0] ecid);
    return written && (written_ecid == ecid);
  endfunction

  // read, refill and write pipeline
  logic [ECID_W-1:0]  d_ecid;
  logic [STAMP_W-1:0] d_time;
  logic               e1_live;
  logic [ECID_W-1:0]  e1_ecid;
  logic [STAMP_W-1:0] e1_time;
  logic [ACC_W-1:0]   e1_tokens;
  logic [ACC_W:0]     e1_cap;
  logic               e2_live;
  logic [ECID_W-1:0]  e2_ecid;
  logic [STAMP_W-1:0] e2_time;
  logic [ACC_W-1:0]   e2_tokens;
  logic [ACC_W:0]     e2_cap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      d_valid <= visited;
      e1_valid <= d_valid;
      e2_valid <= e1_valid;
    end
  end

  logic [31:0] parameters;
  logic [19:0] earned;

  assign parameters = d_ecid[2] ? parameter_data[63:32] : parameter_data[31:0];

  esch_refill u_refill (
    .clk   (clk),
    .rate  (parameters[PRM_RATE_LSB +: RATE_W]),
    .stamp (bank_stamp),
    .now   (d_time),
    .earned(earned)
  );

  always_ff @(posedge clk) begin
    d_ecid <= read_ecid;
    d_time <= now;
    e1_ecid <= d_ecid;
    e1_time <= d_time;
    e1_live <= !overwritten(d_ecid);
    e1_tokens <= bank_tokens;
    e1_cap <= {2'b00, parameters[PRM_BURST_LSB +: BURST_W], {BURST_SHIFT{1'b0}}};
    e2_ecid <= e1_ecid;
    e2_time <= e1_time;
    e2_live <= e1_live && !overwritten(e1_ecid);
    e2_tokens <= e1_tokens;
    e2_cap <= e1_cap;
  end

  logic [ACC_W+1:0] headroom;
  logic [ACC_W+2:0] filled;
  logic [ACC_W-1:0] new_tokens;

  assign headroom = {e2_cap[ACC_W], e2_cap} - {{2{e2_tokens[ACC_W-1]}}, e2_tokens};
  assign filled = {{3{e2_tokens[ACC_W-1]}}, e2_tokens} + {1'b0, earned};

  // tokens above the burst are brought down to it
  always_comb begin
    if (headroom[ACC_W+1] || ({1'b0, earned} >= {2'b00, headroom[ACC_W:0]})) begin
      new_tokens = e2_cap[ACC_W-1:0];
    end else begin
      new_tokens = filled[ACC_W-1:0];
    end
  end

  logic live;

  assign live = e2_valid && e2_live && !overwritten(e2_ecid);

  // write queue, head at entry 0
  logic              fifo_live [FIFO_DEPTH];
  logic [ECID_W-1:0] fifo_ecid [FIFO_DEPTH];
  logic [STAMP_W-1:0] fifo_time [FIFO_DEPTH];
  logic [ACC_W-1:0]  fifo_tokens [FIFO_DEPTH];
  logic [2:0]        fifo_kept;
  logic              fifo_push;
  logic              fifo_pop;
  logic              head_live;

  assign head_live = fifo_live[0] && !overwritten(fifo_ecid[0]);
  assign write_request = (fifo_count != '0) && head_live;
  assign fifo_pop = (fifo_count != '0) && (write_grant || !head_live);
  assign fifo_push = live;
  assign fifo_kept = fifo_count - {2'b00, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_kept + {2'b00, fifo_push};
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic              source_live;
    logic [ECID_W-1:0] source_ecid;
    logic [STAMP_W-1:0] source_time;
    logic [ACC_W-1:0]  source_tokens;

    if (i < FIFO_DEPTH - 1) begin : g_shift
      assign source_live = fifo_live[i + 1];
      assign source_ecid = fifo_ecid[i + 1];
      assign source_time = fifo_time[i + 1];
      assign source_tokens = fifo_tokens[i + 1];
    end else begin : g_last
      assign source_live = 1'b0;
      assign source_ecid = fifo_ecid[i];
      assign source_time = fifo_time[i];
      assign source_tokens = fifo_tokens[i];
    end

    always_ff @(posedge clk) begin
      if (fifo_push && (fifo_kept == 3'(i))) begin
        fifo_live[i] <= 1'b1;
        fifo_ecid[i] <= e2_ecid;
        fifo_time[i] <= e2_time;
        fifo_tokens[i] <= new_tokens;
      end else if (fifo_pop) begin
        fifo_live[i] <= source_live && !overwritten(source_ecid);
        fifo_ecid[i] <= source_ecid;
        fifo_time[i] <= source_time;
        fifo_tokens[i] <= source_tokens;
      end else if (overwritten(fifo_ecid[i])) begin
        fifo_live[i] <= 1'b0;
      end
    end
  end

  assign write_ecid = fifo_ecid[0];

  // the bank the write queue will ask for in the next cycle, from registers
  // alone, which may guess wrong for a word overwritten in this cycle
  logic       head_leaves;
  logic [2:0] left;

  assign head_leaves = (fifo_count != '0) && (!fifo_live[0] || write_free);
  assign left = fifo_count - {2'b00, head_leaves};

  always_comb begin
    if (left == '0) begin
      next_write = e2_valid;
      next_bank = e2_ecid[3:0];
    end else if (head_leaves) begin
      next_write = 1'b1;
      next_bank = fifo_ecid[1][3:0];
    end else begin
      next_write = 1'b1;
      next_bank = fifo_ecid[0][3:0];
    end
  end

  always_comb begin
    write_data = '0;
    write_data[ST_TOKENS_LSB +: ACC_W] = fifo_tokens[0];
    write_data[ST_STAMP_LSB +: STAMP_W] = fifo_time[0];
    write_mask = '0;
    write_mask[ST_TOKENS_LSB +: ACC_W] = '1;
    write_mask[ST_STAMP_LSB +: STAMP_W] = '1;
  end

endmodule
