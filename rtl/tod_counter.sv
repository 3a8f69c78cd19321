// Time of day counter

module tod_counter #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic                  read,
  input  logic [2:0]            address,
  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,
  output logic [64*LANES-1:0]   tod_copy
);

  localparam logic signed [33:0] SECOND = 34'sd1_000_000_000;
  localparam logic [31:0] INCREMENT_RESET = 32'h08B2_1643;

  logic [31:0] seconds;
  logic [29:0] nanoseconds;
  logic [23:0] fraction;
  logic [31:0] increment;

  logic [31:0] load_seconds;
  logic [29:0] load_nanoseconds;
  logic [23:0] load_fraction;
  logic [29:0] capture_nanoseconds;
  logic [23:0] capture_fraction;
  logic [31:0] read_value;

  logic               write_seconds;
  logic               write_nanoseconds;
  logic               write_fraction;
  logic               write_increment;
  logic               write_load;
  logic               write_step;
  logic               read_access;
  logic [2:0]         read_address;
  logic [31:0]        step_value;
  logic signed [33:0] step;
  logic [24:0]        fraction_sum;
  logic signed [33:0] nanoseconds_keep;
  logic signed [33:0] nanoseconds_up;
  logic signed [33:0] nanoseconds_up2;
  logic [29:0]        nanoseconds_down;
  logic [31:0]        seconds_up;
  logic [31:0]        seconds_up2;
  logic [31:0]        seconds_down;
  logic [29:0]        nanoseconds_next;
  logic [31:0]        seconds_next;

  // Decode each access into a register beside the counter
  // The configuration port's address and data registers lie across the die, and as decoded in one cycle
  // they chose between loading and counting for all 86 bits (run rel5: u_config_port.address[1] to
  // u_tod_counter.fraction[8], -0.57 ns). Every access therefore takes effect one cycle after it arrives.
  // The port holds address and data until its response has gone, so they are still valid then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seconds <= 1'b0;
      write_nanoseconds <= 1'b0;
      write_fraction <= 1'b0;
      write_increment <= 1'b0;
      write_load <= 1'b0;
      write_step <= 1'b0;
      read_access <= 1'b0;
      read_address <= 3'd0;
    end else begin
      write_seconds <= write && address == 3'd0;
      write_nanoseconds <= write && address == 3'd1;
      write_fraction <= write && address == 3'd2;
      write_increment <= write && address == 3'd3;
      write_load <= write && address == 3'd4 && write_data[0];
      write_step <= write && address == 3'd5;
      read_access <= read;
      read_address <= address;
    end
  end

  // Hold a step for one cycle and add it from there, so the configuration port's data register, which
  // also drives the context memories and carries their hold buffers, never reaches the adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_value <= '0;
    end else begin
      step_value <= write_step ? write_data : '0;
    end
  end

  assign step = 34'(signed'(step_value));

  // Add the increment and any step
  assign fraction_sum = {1'b0, fraction} + {1'b0, increment[23:0]};

  // Form the sum and its wrapped sums side by side and let their signs choose, so no compare follows an add.
  // The sum lies from -10^9 + 1 to 2 x 10^9 + 254: a step of 999,999,999 on top of nanoseconds near 10^9
  // and the largest increment needs two seconds carried, a step of -999,999,999 from 0 one borrowed.
  assign nanoseconds_keep = 34'(nanoseconds) + 34'(increment[31:24]) + step + 34'(fraction_sum[24]);
  assign nanoseconds_up = 34'(nanoseconds) + 34'(increment[31:24]) + step + 34'(fraction_sum[24]) - SECOND;
  assign nanoseconds_up2 = 34'(nanoseconds) + 34'(increment[31:24]) + step + 34'(fraction_sum[24]) - 2 * SECOND;
  assign nanoseconds_down = 30'(34'(nanoseconds) + 34'(increment[31:24]) + step + 34'(fraction_sum[24]) + SECOND);
  assign seconds_up = seconds + 32'd1;
  assign seconds_up2 = seconds + 32'd2;
  assign seconds_down = seconds - 32'd1;

  // Pick the candidate that lies within one second
  always_comb begin
    if (nanoseconds_keep < 0) begin
      nanoseconds_next = nanoseconds_down;
      seconds_next = seconds_down;
    end else if (nanoseconds_up2 >= 0) begin
      nanoseconds_next = nanoseconds_up2[29:0];
      seconds_next = seconds_up2;
    end else if (nanoseconds_up >= 0) begin
      nanoseconds_next = nanoseconds_up[29:0];
      seconds_next = seconds_up;
    end else begin
      nanoseconds_next = nanoseconds_keep[29:0];
      seconds_next = seconds;
    end
  end

  // Count, or load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= '0;
      nanoseconds <= '0;
      fraction <= '0;
    end else if (write_load) begin
      seconds <= load_seconds;
      nanoseconds <= load_nanoseconds;
      fraction <= load_fraction;
    end else begin
      seconds <= seconds_next;
      nanoseconds <= nanoseconds_next;
      fraction <= fraction_sum[23:0];
    end
  end

  // Hold the load values and the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seconds <= '0;
      load_nanoseconds <= '0;
      load_fraction <= '0;
      increment <= INCREMENT_RESET;
    end else begin
      if (write_seconds) begin
        load_seconds <= write_data;
      end
      if (write_nanoseconds) begin
        load_nanoseconds <= write_data[29:0];
      end
      if (write_fraction) begin
        load_fraction <= write_data[23:0];
      end
      if (write_increment) begin
        increment <= write_data;
      end
    end
  end

  // Capture the sub-second part when the seconds are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_nanoseconds <= '0;
      capture_fraction <= '0;
    end else if (read_access && read_address == 3'd0) begin
      capture_nanoseconds <= nanoseconds;
      capture_fraction <= fraction;
    end
  end

  // Return the live seconds or a captured field, registered in the read cycle
  // The register sits beside the counter, so the configuration port's response word takes it over a
  // register-to-register path. As one combinational read it ran from the port's address register to the
  // counter and back through the response multiplexer, and missed setup by 1.65 ns at global routing
  // (run rel2: u_config_port.address[0] to u_config_port.response[18]).
  always_comb begin
    case (read_address)
      3'd0: read_value = seconds;
      3'd1: read_value = {2'b00, capture_nanoseconds};
      3'd2: read_value = {8'h00, capture_fraction};
      3'd3: read_value = increment;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_access) begin
      read_data <= read_value;
    end
  end

  // Copy the time to every lane
  for (genvar l = 0; l < LANES; l++) begin : lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tod_copy[64*l +: 64] <= '0;
      end else begin
        tod_copy[64*l +: 64] <= {seconds, 2'b00, nanoseconds};
      end
    end
  end

endmodule
