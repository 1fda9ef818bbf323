module esch_config_engine
  import esch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       enable,

  input  logic                       cfg_in_valid,
  output logic                       cfg_in_ready,
  input  logic [63:0]                cfg_in_data,
  input  logic                       cfg_in_last,
  output logic                       cfg_out_valid,
  input  logic                       cfg_out_ready,
  output logic [63:0]                cfg_out_data,
  output logic                       cfg_out_last,

  output logic [NUM_LINKS-1:0]       request_issue,
  output logic                       request_write,
  output logic [1:0]                 request_table,
  output logic [ECID_W-1:0]          request_index,
  output logic [31:0]                request_wdata,
  input  logic [NUM_LINKS-1:0]       response_valid,
  input  logic [NUM_LINKS-1:0][63:0] response_data,

  output logic                       pause_read_valid,
  output logic [1:0]                 pause_read_link,
  output logic [ECID_W-1:0]          pause_read_ecid,
  input  logic                       pause_read_done,
  input  logic [PAUSE_ENTRY_W-1:0]   pause_read_entry,

  input  logic [TIME_W-1:0]          now
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_BODY,
    STATE_CHECK,
    STATE_WAIT,
    STATE_ANSWER,
    STATE_DATA
  } state_t;

  state_t state;
  logic in_transfer;
  logic out_transfer;

  assign in_transfer = cfg_in_valid && cfg_in_ready;
  assign out_transfer = cfg_out_valid && cfg_out_ready;

  // request header and data
  logic [1:0]             word_count;
  logic [7:0]             opcode;
  logic [7:0]             tag;
  logic [3:0]             target;
  logic [3:0]             table_id;
  logic [CFG_INDEX_W-1:0] index;

  // enables rather than a clock gate, so that a simulation without delays
  // never samples the port after the sender has changed it at the same edge
  always_ff @(posedge clk) begin
    if (state == STATE_HEADER && in_transfer) begin
      opcode <= cfg_in_data[CFG_OP_LSB+:8];
      tag <= cfg_in_data[CFG_TAG_LSB+:8];
      target <= cfg_in_data[CFG_TARGET_LSB+:4];
      table_id <= cfg_in_data[CFG_TABLE_LSB+:4];
      index <= cfg_in_data[CFG_INDEX_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_BODY && in_transfer && word_count == 2'd1) begin
      request_wdata <= cfg_in_data[31:0];
    end
  end

  // checks, lowest status code first, except that three words or more are
  // always a length error
  logic       is_write;
  logic       is_read;
  logic       to_slice;
  logic       to_top;
  logic       table_known;
  logic       index_valid;
  logic       read_only;
  logic       length_valid;
  logic [7:0] status;

  assign is_write = opcode == CFG_OP_WRITE;
  assign is_read = opcode == CFG_OP_READ;
  assign to_slice = target < 4'(NUM_LINKS);
  assign to_top = target == CFG_TARGET_TOP;
  assign read_only = !(to_slice && table_id == 4'(SLICE_TABLE_PARAM));
  assign length_valid = is_write ? word_count == 2'd2 : word_count == 2'd1;

  always_comb begin
    table_known = 1'b0;
    index_valid = 1'b0;
    if (to_slice) begin
      table_known = table_id <= 4'(SLICE_TABLE_LEAF);
      if (table_id == 4'(SLICE_TABLE_LEAF)) begin
        index_valid = index < LEAF_WORDS;
      end else begin
        index_valid = index < NUM_ECID;
      end
    end else if (to_top) begin
      table_known = table_id <= TOP_TABLE_TIME;
      if (table_id == TOP_TABLE_TIME) begin
        index_valid = index == '0;
      end else begin
        index_valid = index < NUM_LINKS * NUM_ECID;
      end
    end
  end

  always_comb begin
    if (word_count == 2'd3) begin
      status = CFG_BAD_LENGTH;
    end else if (!is_write && !is_read) begin
      status = CFG_BAD_OPCODE;
    end else if (!table_known) begin
      status = CFG_BAD_TABLE;
    end else if (!index_valid) begin
      status = CFG_BAD_INDEX;
    end else if (!length_valid) begin
      status = CFG_BAD_LENGTH;
    end else if (is_write && read_only) begin
      status = CFG_READ_ONLY;
    end else begin
      status = CFG_OK;
    end
  end

  // packet and answer sequence
  logic has_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      cfg_in_ready <= 1'b0;
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
      request_issue <= '0;
      pause_read_valid <= 1'b0;
      word_count <= '0;
    end else begin
      request_issue <= '0;
      pause_read_valid <= 1'b0;
      case (state)
        STATE_HEADER: begin
          cfg_in_ready <= enable;
          if (in_transfer) begin
            word_count <= 2'd1;
            if (cfg_in_last) begin
              cfg_in_ready <= 1'b0;
              state <= STATE_CHECK;
            end else begin
              state <= STATE_BODY;
            end
          end
        end
        STATE_BODY: begin
          if (in_transfer) begin
            if (word_count != 2'd3) begin
              word_count <= word_count + 1'b1;
            end
            if (cfg_in_last) begin
              cfg_in_ready <= 1'b0;
              state <= STATE_CHECK;
            end
          end
        end
        STATE_CHECK: begin
          cfg_out_last <= !(is_read && status == CFG_OK);
          if (status != CFG_OK) begin
            cfg_out_valid <= 1'b1;
            state <= STATE_ANSWER;
          end else if (to_slice) begin
            request_issue[target[1:0]] <= 1'b1;
            state <= STATE_WAIT;
          end else if (table_id == TOP_TABLE_PAUSE) begin
            pause_read_valid <= 1'b1;
            state <= STATE_WAIT;
          end else begin
            cfg_out_valid <= 1'b1;
            state <= STATE_ANSWER;
          end
        end
        STATE_WAIT: begin
          if (to_slice ? response_valid[target[1:0]] : pause_read_done) begin
            cfg_out_valid <= 1'b1;
            state <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: begin
          if (out_transfer) begin
            if (has_data) begin
              cfg_out_last <= 1'b1;
              state <= STATE_DATA;
            end else begin
              cfg_out_valid <= 1'b0;
              cfg_in_ready <= enable;
              state <= STATE_HEADER;
            end
          end
        end
        default: begin
          if (out_transfer) begin
            cfg_out_valid <= 1'b0;
            cfg_in_ready <= enable;
            state <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // answer words, held so that cfg_out_ready only steers the sequence
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      has_data <= is_read && status == CFG_OK;
      read_data <= 64'(now);
    end else if (state == STATE_WAIT) begin
      if (to_slice) begin
        read_data <= response_data[target[1:0]];
      end else begin
        read_data <= 64'(pause_read_entry);
      end
    end
  end

  // The answer word leaves its own register, loaded one cycle ahead, so that
  // the port is not fed through the multiplexer from the whole engine.
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      cfg_out_data <= {opcode + CFG_OP_ANSWER, tag, target, table_id, status, index};
    end else if (state == STATE_ANSWER && out_transfer && has_data) begin
      cfg_out_data <= read_data;
    end
  end

  assign request_write = is_write;
  assign request_table = table_id[1:0];
  assign request_index = index[ECID_W-1:0];
  assign pause_read_link = index[ECID_W+:2];
  assign pause_read_ecid = index[ECID_W-1:0];

endmodule
