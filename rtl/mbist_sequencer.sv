// Memory BIST sequencer

module mbist_sequencer #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // BIST bus to every collar
  output logic               bist_clear,   // clear the collars' fail flags
  output logic               bist_hold,    // no functional macro access
  output logic               bist_enable,  // macros take their BIST pins
  output logic               bist_read,    // read bist_address, expect bist_data
  output logic               bist_write,   // write bist_data to bist_address
  output logic [8:0]         bist_address, // 256-word collars ignore 256 and up
  output logic               bist_data,    // data or expected bit, whole word

  // fail flags, transmit banks 0-3, receive banks 4-7, contexts from 8
  input  logic [8+LANES-1:0] macro_fail,

  output logic               done,
  output logic               fail,
  output logic [8+LANES-1:0] fail_vector
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    SETTLE,
    FINISH,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic       descending;
  logic       single;
  logic       last_address;
  logic       last_element;

  // Decode the March C- element
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_element = element == 3'd5;

  // Step through the elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= ENTER;
          element <= 3'd0;
          second <= 1'b0;
          address <= 9'd0;
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!start) begin
            state <= LEAVE;
          end else if (!single && !second) begin
            second <= 1'b1;
          end else if (!last_address) begin
            second <= 1'b0;
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (!last_element) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2) || (element == 3'd3) ? 9'd511 : 9'd0;
          end else begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          state <= RELEASE;
        end
        RELEASE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= start ? DONE : IDLE;
        end
        default: begin
          if (!start) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the bus
  // The collars register enable and the memories register hold, so hold leads the macros' BIST_EN by one
  // cycle and trails it by two, and no functional access meets a change of BIST_EN.
  assign bist_clear = state == CLEAR;
  assign bist_hold = (state != IDLE) & (state != FINISH) & (state != DONE);
  assign bist_enable = (state == ENTER) | (state == MARCH) | (state == LEAVE);
  assign bist_read = (state == MARCH) & (element != 3'd0) & ~second;
  assign bist_write = (state == MARCH) & ((element == 3'd0) | second);
  assign bist_address = address;
  assign bist_data = element[0] ^ bist_read;

  // Collect the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_vector <= '0;
      fail <= 1'b0;
    end else begin
      fail_vector <= macro_fail;
      fail <= |macro_fail;
    end
  end

  assign done = state == DONE;

endmodule
