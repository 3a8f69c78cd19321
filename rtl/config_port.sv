// Configuration port

module config_port #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // request and response packets
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [31:0]           in_data,
  input  logic                  in_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [31:0]           out_data,
  output logic                  out_last,

  // status
  input  logic                  init_done,
  input  logic                  mbist_en,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic [8+LANES-1:0]    mbist_fail_vector,
  output logic                  lane_enable,

  // counters
  output logic                  tx_counter_req,
  output logic                  rx_counter_req,
  output logic                  counter_write,
  output logic [10:0]           counter_index,
  output logic [31:0]           counter_wdata,
  input  logic                  tx_counter_ack,
  input  logic                  rx_counter_ack,
  input  logic [31:0]           tx_counter_rdata,
  input  logic [31:0]           rx_counter_rdata,

  // contexts
  output logic [LANES-1:0]      context_read,
  output logic [LANES-1:0]      context_write,
  output logic [7:0]            context_mep,
  output logic [31:0]           context_wdata,
  input  logic [LANES-1:0]      context_ack,
  input  logic [32*LANES-1:0]   context_rdata,

  // time of day
  output logic                  tod_write,
  output logic                  tod_read,
  output logic [2:0]            tod_address,
  output logic [31:0]           tod_write_data,
  input  logic [31:0]           tod_read_data
);

  localparam logic [31:0] IDENTITY = 32'h4F41_4D00 + 32'(LANES);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  localparam logic [3:0] TARGET_GLOBAL = 4'd0;
  localparam logic [3:0] TARGET_CONTEXT = 4'd1;
  localparam logic [3:0] TARGET_TX_COUNTER = 4'd2;
  localparam logic [3:0] TARGET_RX_COUNTER = 4'd3;
  localparam logic [3:0] TARGET_TOD = 4'd4;
  localparam logic [3:0] TARGET_BIST = 4'd5;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    DISCARD,
    EXECUTE,
    ACCESS,
    WORD0,
    WORD1
  } state_t;

  state_t state;
  logic [11:0] request;
  logic [15:0] address;
  logic [31:0] data;
  logic [1:0] words;
  logic [3:0] status;
  logic initialised;
  logic [LANES-1:0] pending_context;
  logic pending_tx;
  logic pending_rx;
  logic pending_tod;
  logic response_tod;
  logic [31:0] response;

  logic [3:0] opcode;
  logic [3:0] target;
  logic [3:0] lane;
  logic is_read;
  logic is_write;
  logic lane_zero;
  logic lane_present;
  logic known;
  logic length_ok;
  logic [3:0] status_next;
  logic accepted;
  logic complete;
  logic [LANES-1:0] lane_select;
  logic [31:0] context_value;
  logic [31:0] read_value;

  // Split the stored header
  assign opcode = request[11:8];
  assign target = request[7:4];
  assign lane = request[3:0];
  assign is_read = opcode == OPCODE_READ;
  assign is_write = opcode == OPCODE_WRITE;
  assign lane_zero = lane == 4'd0;
  assign lane_present = 32'(lane) < LANES;

  // Check target, lane and address against the register map
  always_comb begin
    case (target)
      TARGET_GLOBAL: known = is_read && lane_zero && address < 16'd2;
      TARGET_CONTEXT: known = (is_write ? lane_zero : lane_present) && address < 16'd256;
      TARGET_TX_COUNTER: known = lane_zero && address < 16'd2048;
      TARGET_RX_COUNTER: known = lane_zero && address < 16'd2048;
      TARGET_TOD: known = lane_zero && (is_write ? address < 16'd6 : address < 16'd4);
      TARGET_BIST: known = is_read && lane_zero && address < 16'd2;
      default: known = 1'b0;
    endcase
  end

  // Judge the request once its last word is in
  assign length_ok = is_write ? words == 2'd2 : words == 2'd1;

  always_comb begin
    if (!is_read && !is_write) begin
      status_next = STATUS_UNKNOWN;
    end else if (!length_ok) begin
      status_next = STATUS_LENGTH;
    end else if (!known) begin
      status_next = STATUS_UNKNOWN;
    end else begin
      status_next = STATUS_DONE;
    end
  end

  // Take words while receiving and initialised
  assign in_ready = initialised && (state == HEADER || state == DATA || state == DISCARD);
  assign accepted = in_valid && in_ready;

  // Finish the access when the last acknowledgement arrives
  assign complete = (pending_context & ~context_ack) == '0 && !(pending_tx && !tx_counter_ack) && !(pending_rx && !rx_counter_ack)
                    && !pending_tod;

  // Pick the read data of the header's lane and target
  for (genvar l = 0; l < LANES; l++) begin : lane_decode
    assign lane_select[l] = 32'(lane) == l;
  end

  always_comb begin
    context_value = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_select[l]) begin
        context_value = context_rdata[32*l +: 32];
      end
    end
  end

  // A time-of-day read takes its data from the counter's own read register, which loads in the cycle after
  // the access cycle (tod_read) and holds until the next read. A time-of-day access therefore stays one
  // cycle longer in ACCESS. The next read cannot come before this response has gone, so the response word,
  // sent from WORD0 on, carries the value that the read loaded.
  always_comb begin
    if (status != STATUS_DONE || !is_read) begin
      read_value = '0;
    end else begin
      case (target)
        TARGET_GLOBAL: read_value = address[0] ? {31'd0, initialised} : IDENTITY;
        TARGET_CONTEXT: read_value = context_value;
        TARGET_TX_COUNTER: read_value = tx_counter_rdata;
        TARGET_RX_COUNTER: read_value = rx_counter_rdata;
        TARGET_TOD: read_value = '0;
        TARGET_BIST: read_value = address[0] ? 32'(mbist_fail_vector) : {30'd0, mbist_fail, mbist_done};
        default: read_value = '0;
      endcase
    end
  end

  // Step through receive, execute, access and respond
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      request <= '0;
      address <= '0;
      data <= '0;
      words <= '0;
      status <= '0;
      pending_context <= '0;
      pending_tx <= 1'b0;
      pending_rx <= 1'b0;
      pending_tod <= 1'b0;
      response_tod <= 1'b0;
      tod_write <= 1'b0;
      tod_read <= 1'b0;
      response <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
    end else begin
      tod_write <= 1'b0;
      tod_read <= 1'b0;
      case (state)
        HEADER: begin
          if (accepted) begin
            request <= in_data[31:20];
            address <= in_data[15:0];
            words <= 2'd1;
            state <= in_last ? EXECUTE : DATA;
          end
        end
        DATA: begin
          if (accepted) begin
            data <= in_data;
            words <= 2'd2;
            state <= in_last ? EXECUTE : DISCARD;
            tod_write <= in_last && is_write && target == TARGET_TOD && known;
          end
        end
        DISCARD: begin
          if (accepted) begin
            words <= 2'd3;
            state <= in_last ? EXECUTE : DISCARD;
          end
        end
        EXECUTE: begin
          status <= status_next;
          if (status_next == STATUS_DONE) begin
            pending_context <= target == TARGET_CONTEXT ? (is_write ? '1 : lane_select) : '0;
            pending_tx <= target == TARGET_TX_COUNTER;
            pending_rx <= target == TARGET_RX_COUNTER;
            pending_tod <= target == TARGET_TOD;
            tod_read <= target == TARGET_TOD && is_read;
          end
          response_tod <= status_next == STATUS_DONE && is_read && target == TARGET_TOD;
          state <= ACCESS;
        end
        ACCESS: begin
          pending_context <= pending_context & ~context_ack;
          pending_tx <= pending_tx && !tx_counter_ack;
          pending_rx <= pending_rx && !rx_counter_ack;
          pending_tod <= 1'b0;
          if (complete) begin
            response <= read_value;
            out_valid <= 1'b1;
            out_data <= {request, status, address};
            out_last <= 1'b0;
            state <= WORD0;
          end
        end
        WORD0: begin
          if (out_ready) begin
            out_data <= response_tod ? tod_read_data : response;
            out_last <= 1'b1;
            state <= WORD1;
          end
        end
        WORD1: begin
          if (out_ready) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            state <= HEADER;
          end
        end
        default: state <= HEADER;
      endcase
    end
  end

  // Drive the memory and time-of-day requests from the stored request
  assign tx_counter_req = pending_tx;
  assign rx_counter_req = pending_rx;
  assign counter_write = is_write;
  assign counter_index = address[10:0];
  assign counter_wdata = data;
  assign context_read = is_read ? pending_context : '0;
  assign context_write = is_write ? pending_context : '0;
  assign context_mep = address[7:0];
  assign context_wdata = data;
  assign tod_address = address[2:0];
  assign tod_write_data = data;

  // Open the lanes once the memories are cleared and BIST is off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialised <= 1'b0;
      lane_enable <= 1'b0;
    end else begin
      initialised <= init_done;
      lane_enable <= init_done && !mbist_en;
    end
  end

endmodule
