module esch_search_queue
  import esch_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic                   push_live,
  input  logic [ECID_W-1:0]      push_ecid,
  output logic                   push_ready,

  input  logic                   drop_valid,
  input  logic [LEAF_ADDR_W-1:0] drop_word,
  input  logic [31:0]            drop_bits,

  output logic                   head_valid,
  output logic [ECID_W-1:0]      head_ecid,
  input  logic                   head_pop,
  output logic                   guess_valid,
  output logic [ECID_W-1:0]      guess_ecid,
  output logic [1:0]             guess_macro
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int BIT_W = ECID_W - LEAF_ADDR_W;

  logic [DEPTH-1:0][ECID_W-1:0] entry_ecid;
  logic [DEPTH-1:0]   entry_live;
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W:0]   used;
  logic               pop;
  logic [DEPTH-1:0]   entry_dropped;

  assign push_ready = (used != (INDEX_W + 1)'(DEPTH));
  assign head_valid = entry_live[head];
  assign head_ecid = entry_ecid[head];

  for (genvar i = 0; i < DEPTH; i++) begin : g_drop
    assign entry_dropped[i] = drop_valid && (entry_ecid[i][ECID_W-1:BIT_W] == drop_word) && drop_bits[entry_ecid[i][BIT_W-1:0]];
  end

  // dropped entries leave through the head without a pop
  assign pop = (used != '0) && (head_pop || !entry_live[head]);

  // pointers and live bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
      entry_live <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      used <= used + {{INDEX_W{1'b0}}, push} - {{INDEX_W{1'b0}}, pop};
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (tail == INDEX_W'(i))) begin
          entry_live[i] <= push_live;
        end else if (pop && (head == INDEX_W'(i))) begin
          entry_live[i] <= 1'b0;
        end else if (entry_dropped[i]) begin
          entry_live[i] <= 1'b0;
        end
      end
    end
  end

  // The background pass chooses a visit a cycle ahead and guesses the head of
  // the visit cycle: the entry behind the head after this cycle's pop, or that
  // head when nothing is behind it, a push of this cycle included. The guess
  // is registered, so that neither the pointers' mux nor the parameter
  // memory's hash reaches the choice. Both outcomes of the pop are formed
  // first and the pop only selects, because it arrives late. A drop in this
  // cycle is missed, which costs at most a held pop.
  logic [1:0]              guess_valid_by;
  logic [1:0][ECID_W-1:0]  guess_ecid_by;
  logic [1:0][1:0]         guess_macro_by;

  for (genvar popped = 0; popped < 2; popped++) begin : g_guess
    logic [INDEX_W-1:0] ahead;
    logic [INDEX_W-1:0] behind;
    logic               lands_behind;
    logic               lands_ahead;
    logic [ECID_W-1:0]  chosen;

    assign ahead = head + INDEX_W'(popped);
    assign behind = ahead + 1'b1;
    assign lands_behind = push && push_live && (tail == behind);
    assign lands_ahead = push && push_live && (tail == ahead);

    always_comb begin
      if (entry_live[behind]) begin
        chosen = entry_ecid[behind];
      end else if (lands_behind || (lands_ahead && !entry_live[ahead])) begin
        chosen = push_ecid;
      end else begin
        chosen = entry_ecid[ahead];
      end
    end

    assign guess_valid_by[popped] = entry_live[behind] || entry_live[ahead] || lands_behind || lands_ahead;
    assign guess_ecid_by[popped] = chosen;
    assign guess_macro_by[popped] = chosen[1:0] ^ chosen[5:4] ^ chosen[9:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guess_valid <= 1'b0;
    end else begin
      guess_valid <= guess_valid_by[pop];
    end
  end

  always_ff @(posedge clk) begin
    guess_ecid <= guess_ecid_by[pop];
    guess_macro <= guess_macro_by[pop];
  end

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    esch_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (tail == INDEX_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [ECID_W-1:0] stored_ecid;

    always_ff @(posedge entry_clk) begin
      stored_ecid <= push_ecid;
    end

    assign entry_ecid[i] = stored_ecid;
  end

endmodule
