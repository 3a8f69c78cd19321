// Counter bank

module counter_bank #(
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  // lane updates, word {mep[7:2], prio}
  input  logic [LANES-1:0]   req_valid,
  input  logic [9*LANES-1:0] req_word,
  output logic [LANES-1:0]   res_valid,
  output logic [31:0]        res_count,

  // configuration access, fields held until cfg_done
  input  logic               cfg_request,
  input  logic               cfg_write,
  input  logic [8:0]         cfg_word,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_grant,
  output logic               cfg_done,
  output logic [31:0]        cfg_count,

  output logic               init_done,

  // BIST bus
  input  logic               bist_clear,
  input  logic               bist_hold,
  input  logic               bist_enable,
  input  logic               bist_read,
  input  logic               bist_write,
  input  logic [8:0]         bist_address,
  input  logic               bist_data,
  output logic               bist_fail
);

  logic [LANES-1:0]      slot_full;
  logic [LANES-1:0][8:0] slot_word;
  logic [LANES-1:0]      after_last;
  logic [LANES-1:0]      full_above;
  logic [LANES-1:0]      candidates;
  logic [LANES-1:0]      lane_grant;
  logic [8:0]            grant_word;
  logic [8:0]            sweep_address;

  logic [LANES-1:0]      stage1_lane;
  logic                  stage1_config;
  logic                  stage1_write;
  logic [8:0]            stage1_word;
  logic [LANES-1:0]      stage2_lane;
  logic                  stage2_config;
  logic                  stage2_write;
  logic [8:0]            stage2_word;
  logic [31:0]           rdata;
  logic [31:0]           read_data;

  logic                  stage2_update;
  logic                  stage2_read;
  logic                  stage2_load;
  logic                  match_result;
  logic                  match_history1;
  logic                  match_history2;
  logic                  take_result;
  logic                  take_history1;
  logic                  take_history2;
  logic                  take_memory;
  logic [31:0]           forwarded;
  logic [31:0]           incremented;
  logic                  next_match_result;
  logic                  next_match_history1;
  logic                  next_match_history2;
  logic [31:0]           result_plus;
  logic [31:0]           history1_plus;
  logic [31:0]           history2_plus;
  logic [31:0]           read_plus;
  logic [31:0]           computed;

  logic                  result_valid;
  logic [LANES-1:0]      result_lane;
  logic                  result_config;
  logic                  result_write;
  logic [8:0]            result_word;
  logic [31:0]           result_count;
  logic                  history1_valid;
  logic                  history1_config;
  logic [8:0]            history1_word;
  logic [31:0]           history1_count;
  logic [31:0]           history2_count;

  logic                  write_back;
  logic                  macro_hold;
  logic                  collar_enable;
  logic                  collar_read;
  logic                  collar_write;
  logic [8:0]            collar_address;
  logic [31:0]           collar_wdata;

  // Sweep zeros after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= 9'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 9'd1;
      init_done <= sweep_address == 9'd511;
    end
  end

  // Hold one update per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_word <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (req_valid[l]) begin
          slot_full[l] <= 1'b1;
          slot_word[l] <= req_word[9*l +: 9];
        end else if (lane_grant[l]) begin
          slot_full[l] <= 1'b0;
        end
      end
    end
  end

  // Grant the first full slot after the lane last granted
  assign full_above = slot_full & after_last;
  assign candidates = |full_above ? full_above : slot_full;
  assign lane_grant = candidates & (~candidates + 1'b1) & {LANES{init_done}};

  // Keep the lanes after the last grant, none after reset so that lane 0 goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|lane_grant) begin
      after_last <= ~({lane_grant[LANES-2:0], 1'b0} - 1'b1);
    end
  end

  // Let configuration in only when no slot is full
  assign cfg_grant = cfg_request & ~|slot_full & init_done;

  always_comb begin
    grant_word = cfg_word & {9{cfg_grant}};
    for (int l = 0; l < LANES; l++) begin
      grant_word = grant_word | (slot_word[l] & {9{lane_grant[l]}});
    end
  end

  // Track the access while the macro reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_lane <= '0;
      stage1_config <= 1'b0;
      stage1_write <= 1'b0;
      stage1_word <= 9'd0;
      stage2_lane <= '0;
      stage2_config <= 1'b0;
      stage2_write <= 1'b0;
      stage2_word <= 9'd0;
      read_data <= 32'd0;
    end else begin
      stage1_lane <= lane_grant;
      stage1_config <= cfg_grant;
      stage1_write <= cfg_write;
      stage1_word <= grant_word;
      stage2_lane <= stage1_lane;
      stage2_config <= stage1_config;
      stage2_write <= stage1_write;
      stage2_word <= stage1_word;
      read_data <= rdata;
    end
  end

  // Compare the word with the registers it will meet one cycle later, so the select starts from flops
  assign next_match_result = (|stage2_lane | stage2_config) & (stage2_word == stage1_word);
  assign next_match_history1 = result_valid & (result_word == stage1_word);
  assign next_match_history2 = history1_valid & (history1_word == stage1_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_result <= 1'b0;
      match_history1 <= 1'b0;
      match_history2 <= 1'b0;
    end else begin
      match_result <= next_match_result;
      match_history1 <= next_match_history1;
      match_history2 <= next_match_history2;
    end
  end

  // Forward the newest count of the same word
  // history2 covers the port A read that met the port B write of that word on the same edge
  assign take_result = match_result;
  assign take_history1 = ~match_result & match_history1;
  assign take_history2 = ~match_result & ~match_history1 & match_history2;
  assign take_memory = ~match_result & ~match_history1 & ~match_history2;

  assign forwarded = ({32{take_result}} & result_count)
                   | ({32{take_history1}} & history1_count)
                   | ({32{take_history2}} & history2_count)
                   | ({32{take_memory}} & read_data);

  // Increment every candidate beside the compare, so the loop through R holds only the select
  incrementer u_result_plus (
    .value       (result_count),
    .incremented (result_plus)
  );

  incrementer u_history1_plus (
    .value       (history1_count),
    .incremented (history1_plus)
  );

  incrementer u_history2_plus (
    .value       (history2_count),
    .incremented (history2_plus)
  );

  incrementer u_read_plus (
    .value       (read_data),
    .incremented (read_plus)
  );

  assign incremented = ({32{take_result}} & result_plus)
                     | ({32{take_history1}} & history1_plus)
                     | ({32{take_history2}} & history2_plus)
                     | ({32{take_memory}} & read_plus);

  // Apply the operation
  assign stage2_update = |stage2_lane;
  assign stage2_read = stage2_config & ~stage2_write;
  assign stage2_load = stage2_config & stage2_write;

  assign computed = ({32{stage2_update}} & incremented)
                  | ({32{stage2_read}} & forwarded)
                  | ({32{stage2_load}} & cfg_wdata);

  // Keep the result and two older ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_lane <= '0;
      result_config <= 1'b0;
      result_write <= 1'b0;
      result_word <= 9'd0;
      result_count <= 32'd0;
      history1_valid <= 1'b0;
      history1_config <= 1'b0;
      history1_word <= 9'd0;
      history1_count <= 32'd0;
      history2_count <= 32'd0;
    end else begin
      result_valid <= stage2_update | stage2_config;
      result_lane <= stage2_lane;
      result_config <= stage2_config;
      result_write <= stage2_write;
      result_word <= stage2_word;
      result_count <= computed;
      history1_valid <= result_valid;
      history1_config <= result_config;
      history1_word <= result_word;
      history1_count <= result_count;
      history2_count <= history1_count;
    end
  end

  // Return the result
  assign res_valid = result_lane;
  assign res_count = result_count;

  // Answer configuration one cycle after the result, from the first history register
  // It holds the count that the access left, so the crossbar reads every bank from a register beside it.
  assign cfg_done = history1_config;
  assign cfg_count = history1_count;

  // Write the result back
  // The sweep writes the idle result count, which is zero
  assign write_back = |result_lane | (result_config & result_write) | ~init_done;

  // Register the BIST hold beside the macro
  // The sequencer decodes hold from its state and one copy reaches every macro on the die (run rel5:
  // u_mbist_sequencer.state[3] to transmit bank 0's A_MEN, -0.64 ns). Hold still leads the collar's BIST
  // enable by one cycle and trails it by two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_hold <= 1'b0;
    end else begin
      macro_hold <= bist_hold;
    end
  end

  // Macro
  sram_2p_512x32 u_sram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .a_read       ((|lane_grant | cfg_grant) & ~macro_hold),
    .a_addr       (grant_word),
    .a_rdata      (rdata),
    .b_write      (write_back & ~macro_hold),
    .b_addr       (init_done ? result_word : sweep_address),
    .b_wdata      (result_count),
    .bist_en      (collar_enable),
    .bist_a_read  (collar_read),
    .bist_a_addr  (collar_address),
    .bist_b_write (collar_write),
    .bist_b_addr  (collar_address),
    .bist_b_wdata (collar_wdata)
  );

  // BIST collar
  mbist_collar #(
    .ADDRESS_BITS (9)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_clear    (bist_clear),
    .bist_enable   (bist_enable),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .macro_enable  (collar_enable),
    .macro_read    (collar_read),
    .macro_write   (collar_write),
    .macro_address (collar_address),
    .macro_wdata   (collar_wdata),
    .read_data     (read_data),
    .fail          (bist_fail)
  );

endmodule
