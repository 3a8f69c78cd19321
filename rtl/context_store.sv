// MEP context store

module context_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // egress read, data in the second cycle after the strobe
  input  logic        tx_read,
  input  logic [7:0]  tx_mep,
  output logic [31:0] tx_data,

  // ingress read, data with rx_valid
  input  logic        rx_read,
  input  logic [7:0]  rx_mep,
  output logic        rx_valid,
  output logic [31:0] rx_data,

  // configuration, request and fields held until cfg_ack
  input  logic        cfg_read,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_mep,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        init_done,

  // BIST bus
  input  logic        bist_clear,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic [7:0]  sweep_address;
  logic        rx_deferred;
  logic [7:0]  deferred_mep;
  logic        rx_issue;
  logic        rx_issued;
  logic        port_busy;
  logic        cfg_active;
  logic        cfg_issued;
  logic        cfg_done;
  logic        cfg_started;
  logic        cfg_aged;
  logic        cfg_issue;
  logic        cfg_read_issued;
  logic        write_ack;
  logic        read;
  logic        write;
  logic [7:0]  address;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic [31:0] read_data;
  logic        macro_hold;
  logic        collar_enable;
  logic        collar_read;
  logic        collar_write;
  logic [7:0]  collar_address;
  logic [31:0] collar_wdata;

  // Sweep zeros after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 8'd1;
      init_done <= sweep_address == 8'd255;
    end
  end

  // Defer an ingress read that meets an egress read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_deferred <= 1'b0;
      deferred_mep <= 8'd0;
    end else begin
      rx_deferred <= rx_read & tx_read;
      deferred_mep <= rx_mep;
    end
  end

  assign rx_issue = rx_deferred | (rx_read & ~tx_read);
  assign port_busy = tx_read | rx_read | rx_deferred | ~init_done;

  // Serve configuration in a free cycle
  assign cfg_active = cfg_read | cfg_write;
  assign cfg_issue = cfg_active & ~cfg_issued & ~port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_issued <= 1'b0;
      cfg_done <= 1'b0;
      cfg_started <= 1'b0;
      cfg_aged <= 1'b0;
    end else if (!cfg_active) begin
      cfg_issued <= 1'b0;
      cfg_done <= 1'b0;
      cfg_started <= 1'b0;
      cfg_aged <= 1'b0;
    end else begin
      cfg_issued <= cfg_issued | cfg_issue;
      cfg_done <= cfg_done | write_ack;
      cfg_started <= 1'b1;
      cfg_aged <= cfg_started;
    end
  end

  // Acknowledge a write in the third cycle after the request, when every lane's copy has it
  assign write_ack = cfg_write & ~cfg_done & cfg_aged & (cfg_issued | cfg_issue);

  // Select the access
  assign read = tx_read | rx_issue | (cfg_issue & cfg_read);
  assign write = ~init_done | (cfg_issue & cfg_write);

  always_comb begin
    if (!init_done) begin
      address = sweep_address;
    end else if (tx_read) begin
      address = tx_mep;
    end else if (rx_deferred) begin
      address = deferred_mep;
    end else if (rx_read) begin
      address = rx_mep;
    end else begin
      address = cfg_mep;
    end
  end

  assign wdata = cfg_wdata & {32{init_done}};

  // Register the BIST hold beside the macro
  // The sequencer's hold decode reaches every macro on the die, so each takes it over a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_hold <= 1'b0;
    end else begin
      macro_hold <= bist_hold;
    end
  end

  // Macro
  sram_1p_256x32 u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .read       (read & ~macro_hold),
    .write      (write & ~macro_hold),
    .addr       (address),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_en    (collar_enable),
    .bist_read  (collar_read),
    .bist_write (collar_write),
    .bist_addr  (collar_address),
    .bist_wdata (collar_wdata)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= rdata;
    end
  end

  // Mark the returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_issued <= 1'b0;
      rx_valid <= 1'b0;
      cfg_read_issued <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      rx_issued <= rx_issue;
      rx_valid <= rx_issued;
      cfg_read_issued <= cfg_issue & cfg_read;
      cfg_ack <= cfg_read_issued | write_ack;
    end
  end

  assign tx_data = read_data;
  assign rx_data = read_data;
  assign cfg_rdata = read_data;

  // BIST collar
  mbist_collar #(
    .ADDRESS_BITS (8)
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
