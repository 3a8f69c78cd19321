// Counter crossbar

module counter_crossbar #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // lane updates, index {mep[7:0], prio[2:0]}
  input  logic [LANES-1:0]    req_valid,
  input  logic [11*LANES-1:0] req_index,
  output logic [LANES-1:0]    res_valid,
  output logic [32*LANES-1:0] res_count,

  // configuration, request held until cfg_ack
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [10:0]         cfg_index,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  output logic                init_done,

  // BIST bus
  input  logic                bist_clear,
  input  logic                bist_hold,
  input  logic                bist_enable,
  input  logic                bist_read,
  input  logic                bist_write,
  input  logic [8:0]          bist_address,
  input  logic                bist_data,
  output logic [3:0]          bist_fail
);

  logic                     crossbar_rst_n;
  logic [3:0]               bank_rst_n;

  logic                     slot_taken;
  logic                     slot_pending;
  logic                     slot_write;
  logic [10:0]              slot_index;
  logic [31:0]              slot_wdata;
  logic [8:0]               slot_word;

  logic [3:0][LANES-1:0]    bank_req_valid;
  logic [LANES-1:0][8:0]    lane_word;
  logic [3:0][LANES-1:0]    bank_res_valid;
  logic [3:0][31:0]         bank_count;
  logic [3:0]               bank_cfg_request;
  logic [3:0]               bank_cfg_grant;
  logic [3:0]               bank_cfg_done;
  logic [3:0][31:0]         bank_cfg_count;
  logic [3:0]               bank_init_done;
  logic [31:0]              answer;

  // Reset stage of the crossbar's own registers
  reset_sync #(
    .STAGES (1)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .bypass     (scan_mode),
    .sync_rst_n (crossbar_rst_n)
  );

  // Take a configuration access once per request
  always_ff @(posedge clk or negedge crossbar_rst_n) begin
    if (!crossbar_rst_n) begin
      slot_taken <= 1'b0;
      slot_pending <= 1'b0;
      slot_write <= 1'b0;
      slot_index <= 11'd0;
      slot_wdata <= 32'd0;
    end else begin
      if (!cfg_req) begin
        slot_taken <= 1'b0;
      end else if (!slot_taken) begin
        slot_taken <= 1'b1;
        slot_write <= cfg_write;
        slot_index <= cfg_index;
        slot_wdata <= cfg_wdata;
      end
      slot_pending <= (cfg_req & ~slot_taken) | (slot_pending & ~|bank_cfg_grant);
    end
  end

  assign slot_word = {slot_index[10:5], slot_index[2:0]};

  // Route each update to the bank of mep[1:0]
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_word[l] = {req_index[11*l+5 +: 6], req_index[11*l +: 3]};

    for (genvar b = 0; b < 4; b++) begin : g_route
      assign bank_req_valid[b][l] = req_valid[l] & (req_index[11*l+3 +: 2] == b);
    end
  end

  // Banks, each with a reset stage of its own
  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_cfg_request[b] = slot_pending & (slot_index[4:3] == b);

    reset_sync #(
      .STAGES (1)
    ) u_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .bypass     (scan_mode),
      .sync_rst_n (bank_rst_n[b])
    );

    counter_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk          (clk),
      .rst_n        (bank_rst_n[b]),
      .scan_mode    (scan_mode),
      .req_valid    (bank_req_valid[b]),
      .req_word     (lane_word),
      .res_valid    (bank_res_valid[b]),
      .res_count    (bank_count[b]),
      .cfg_request  (bank_cfg_request[b]),
      .cfg_write    (slot_write),
      .cfg_word     (slot_word),
      .cfg_wdata    (slot_wdata),
      .cfg_grant    (bank_cfg_grant[b]),
      .cfg_done     (bank_cfg_done[b]),
      .cfg_count    (bank_cfg_count[b]),
      .init_done    (bank_init_done[b]),
      .bist_clear   (bist_clear),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_fail    (bist_fail[b])
    );
  end

  // Return each result to its lane
  always_comb begin
    res_valid = '0;
    res_count = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        res_valid[l] = res_valid[l] | bank_res_valid[b][l];
        res_count[32*l +: 32] = res_count[32*l +: 32] | (bank_count[b] & {32{bank_res_valid[b][l]}});
      end
    end
  end

  // Answer configuration from the bank that served it, registered once more on the way to the port
  // The slot's bank bits pick the answer. They hold from the request until the next one, so no done signal
  // fans out across the quad to gate the counts (run rel5: u_tx_counters.bank[0].u_bank.cfg_done to
  // u_tx_counters.cfg_rdata[21], -0.57 ns).
  assign answer = bank_cfg_count[slot_index[4:3]];

  always_ff @(posedge clk or negedge crossbar_rst_n) begin
    if (!crossbar_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= |bank_cfg_done;
      cfg_rdata <= answer;
    end
  end

  assign init_done = &bank_init_done;

endmodule
