module esch_config
  import esch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   running,

  input  logic                   cfg_req_valid,
  output logic                   cfg_req_ready,
  input  logic                   cfg_req_write,
  input  logic [1:0]             cfg_req_table,
  input  logic [ECID_W-1:0]      cfg_req_index,
  input  logic [31:0]            cfg_req_wdata,
  output logic                   cfg_rsp_valid,
  output logic [63:0]            cfg_rsp_data,

  output logic                   aux_request,
  output logic                   aux_bank,
  output logic                   aux_parameter,
  output logic                   aux_write,
  output logic [ECID_W-1:0]      aux_ecid,
  output logic [63:0]            aux_write_data,
  input  logic                   aux_grant,
  input  logic [63:0]            bank_data,
  input  logic [63:0]            parameter_data,

  output logic                   parameter_write_next,
  output logic                   parameter_write_valid,
  output logic [ECID_W-1:0]      parameter_write_ecid,
  output logic [31:0]            parameter_write_data,

  output logic                   leaf_rd_valid,
  output logic [LEAF_ADDR_W-1:0] leaf_rd_word,
  input  logic                   leaf_rd_done,
  input  logic [63:0]            leaf_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    PARAMETER_READ,
    PARAMETER_DATA,
    PARAMETER_WRITE,
    STATE_READ,
    STATE_DATA,
    LEAF_READ
  } state_t;

  state_t            state;
  logic              request_write;
  logic [ECID_W-1:0] request_index;
  logic [31:0]       request_data;
  logic [63:0]       merged;

  assign cfg_req_ready = running && (state == IDLE);

  assign aux_request = (state == PARAMETER_READ) || (state == PARAMETER_WRITE) || (state == STATE_READ);
  assign aux_bank = (state == STATE_READ);
  assign aux_parameter = (state == PARAMETER_READ) || (state == PARAMETER_WRITE);
  assign aux_write = (state == PARAMETER_WRITE);
  assign aux_ecid = request_index;
  assign aux_write_data = merged;

  // copies of the parameters are refreshed a cycle after the macro write,
  // which is safe because a read of the same macro cannot meet the write, so
  // every copy read before it is still in the pipeline then
  assign parameter_write_next = (state == PARAMETER_WRITE) && aux_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parameter_write_valid <= 1'b0;
    end else begin
      parameter_write_valid <= parameter_write_next;
    end
  end

  assign parameter_write_ecid = request_index;
  assign parameter_write_data = request_data;

  assign leaf_rd_valid = (state == LEAF_READ);
  assign leaf_rd_word = request_index[LEAF_ADDR_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req_valid && cfg_req_ready) begin
            case (cfg_req_table)
              SLICE_TABLE_PARAM: state <= PARAMETER_READ;
              SLICE_TABLE_STATE: state <= STATE_READ;
              default: state <= LEAF_READ;
            endcase
          end
        end
        PARAMETER_READ: begin
          if (aux_grant) begin
            state <= PARAMETER_DATA;
          end
        end
        PARAMETER_DATA: begin
          if (request_write) begin
            state <= PARAMETER_WRITE;
          end else begin
            state <= IDLE;
            cfg_rsp_valid <= 1'b1;
          end
        end
        PARAMETER_WRITE: begin
          if (aux_grant) begin
            state <= IDLE;
            cfg_rsp_valid <= 1'b1;
          end
        end
        STATE_READ: begin
          if (aux_grant) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          state <= IDLE;
          cfg_rsp_valid <= 1'b1;
        end
        LEAF_READ: begin
          if (leaf_rd_done) begin
            state <= IDLE;
            cfg_rsp_valid <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      request_write <= cfg_req_write;
      request_index <= cfg_req_index;
      request_data <= cfg_req_wdata;
    end
  end

  // read-modify-write, as the parameter macro has no write mask
  always_ff @(posedge clk) begin
    if (state == PARAMETER_DATA) begin
      merged <= request_index[2] ? {request_data, parameter_data[31:0]} : {parameter_data[63:32], request_data};
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      PARAMETER_DATA: cfg_rsp_data <= request_write ? '0 : {32'h0, request_index[2] ? parameter_data[63:32] : parameter_data[31:0]};
      PARAMETER_WRITE: cfg_rsp_data <= '0;
      STATE_DATA: cfg_rsp_data <= bank_data;
      LEAF_READ: cfg_rsp_data <= leaf_rd_data;
      default: cfg_rsp_data <= cfg_rsp_data;
    endcase
  end

endmodule
