// Whitstable-OAM top-level bench

`timescale 1ns/1ps

package tb_oam_pkg;

  localparam int LANES = 3;
  localparam int EGRESS = 0;
  localparam int INGRESS = 1;
  localparam int EGRESS_LATENCY = LANES + 9;
  localparam int INGRESS_LATENCY = 2;
  localparam int STAMP_DELAY = LANES + 2;
  localparam int SOP_SPACING = 4;

  // Rising edge of core_clk after a release well clear of an edge on which each input becomes ready. The
  // monitors sample each port as it was before the edge, so they see it one edge later, n cycles after the
  // first edge after the release.
  localparam int CONFIG_READY_EDGE = 516;
  localparam int LANE_READY_EDGE = 517;
  localparam bit [31:0] IDENTITY = 32'h4F41_4D00 + LANES;
  localparam bit [31:0] DEFAULT_INCREMENT = 32'h08B2_1643;
  localparam int BIST_CYCLES = 5127;

  // Test clock stop around a change of scan_en or core_rst_n in test mode, and the bench's margin on it
  localparam real STOPPED_NS = 40.0;
  localparam real STOP_WAIT_NS = 50.0;
  localparam real TEST_PERIOD_NS = 10.0;

  // A lane update is granted at most this many cycles after its frame's acceptance
  localparam int GRANT_MARGIN = 16;

  // Cycles from a request's last word to the counter holding a load or a step, to the first counter value
  // that includes a new increment, and to the counter value that a seconds read returns and captures
  localparam int TOD_LOAD_DELAY = 3;
  localparam int TOD_STEP_DELAY = 4;
  localparam int TOD_INCREMENT_DELAY = 4;
  localparam int TOD_READ_DELAY = 3;

  // Cycles from a request's last word to its first response word, with no lane traffic near the access
  localparam int RESPONSE_REFUSED = 3;
  localparam int RESPONSE_REGISTER = 3;
  localparam int RESPONSE_TOD = 4;
  localparam int RESPONSE_CONTEXT_READ = 5;
  localparam int RESPONSE_CONTEXT_WRITE = 6;
  localparam int RESPONSE_COUNTER = 9;

  localparam int OPCODE_CCM = 1;
  localparam int OPCODE_LBM = 3;
  localparam int OPCODE_LMR = 42;
  localparam int OPCODE_LMM = 43;
  localparam int OPCODE_1DM = 45;
  localparam int OPCODE_DMR = 46;
  localparam int OPCODE_DMM = 47;

  localparam longint unsigned SECOND_UNITS = 64'd1_000_000_000 << 24;

  typedef byte unsigned bytes_t[$];

  typedef enum int {CFM_NONE, CFM_LMM, CFM_LMR, CFM_DMM, CFM_DMR} cfm_e;

  // String ternaries of literals pad with blanks, so pick through a string
  function automatic string text_if(bit condition, string text);
    return condition ? text : "";
  endfunction

  function automatic string direction_name(int dir);
    return dir == EGRESS ? "egress" : "ingress";
  endfunction

  function automatic string kind_name(cfm_e kind);
    case (kind)
      CFM_LMM: return "LMM";
      CFM_LMR: return "LMR";
      CFM_DMM: return "DMM";
      CFM_DMR: return "DMR";
      default: return "plain";
    endcase
  endfunction

  function automatic string hex_bytes(bytes_t data, int from, int count);
    string text;
    text = "";
    for (int i = from; i < from + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // CRC-32 of the first count bytes, as carried in the Ethernet FCS
  function automatic bit [31:0] crc32(bytes_t data, int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Compare the last four bytes with the CRC of the rest
  function automatic bit fcs_good(bytes_t data);
    int n;
    bit [31:0] crc;
    n = data.size();
    if (n < 5)
      return 1'b0;
    crc = crc32(data, n - 4);
    return {data[n-1], data[n-2], data[n-3], data[n-4]} == crc;
  endfunction

  function automatic bytes_t random_bytes(int count);
    bytes_t data;
    repeat (count) data.push_back(8'($urandom));
    return data;
  endfunction

  // Find the CFM header after up to two tags, or -1
  function automatic int cfm_header(bytes_t data);
    int at;
    int n;
    bit [15:0] type_field;
    at = 12;
    n = data.size();
    for (int tag = 0; tag < 2; tag++) begin
      if (at + 2 > n)
        return -1;
      type_field = {data[at], data[at+1]};
      if (type_field != 16'h8100 && type_field != 16'h88A8)
        break;
      at += 4;
    end
    if (at + 4 > n)
      return -1;
    if ({data[at], data[at+1]} != 16'h8902)
      return -1;
    return at + 2;
  endfunction

  function automatic cfm_e cfm_kind(bytes_t data, output int header, output int level);
    header = cfm_header(data);
    level = 0;
    if (header < 0)
      return CFM_NONE;
    level = int'(data[header][7:5]);
    case (int'(data[header+1]))
      OPCODE_LMM: return CFM_LMM;
      OPCODE_LMR: return CFM_LMR;
      OPCODE_DMM: return CFM_DMM;
      OPCODE_DMR: return CFM_DMR;
      default: return CFM_NONE;
    endcase
  endfunction

  function automatic bit loss_kind(cfm_e kind);
    return kind == CFM_LMM || kind == CFM_LMR;
  endfunction

  function automatic int field_offset(cfm_e kind, int header);
    case (kind)
      CFM_LMM: return header + 4;
      CFM_LMR: return header + 12;
      CFM_DMM: return header + 4;
      CFM_DMR: return header + 20;
      default: return -1;
    endcase
  endfunction

  function automatic int field_width(cfm_e kind);
    return loss_kind(kind) ? 4 : 8;
  endfunction

  // Context decides whether a CFM frame is stamped
  function automatic bit context_stamps(cfm_e kind, int level, bit [31:0] word);
    if (kind == CFM_NONE || !word[0] || int'(word[3:1]) != level)
      return 1'b0;
    return loss_kind(kind) ? word[4] : word[5];
  endfunction

  function automatic bit [31:0] context_word(bit valid, int level, bit loss, bit delay, bit [25:0] spare);
    return {spare, delay, loss, 3'(level), valid};
  endfunction

  // Time of day in 2^-24 ns units below one second
  function automatic void tod_advance(input bit [31:0] seconds, input bit [31:0] nanoseconds,
                                      input bit [23:0] fraction, input longint unsigned steps,
                                      input bit [31:0] increment, output bit [31:0] out_seconds,
                                      output bit [31:0] out_nanoseconds, output bit [23:0] out_fraction);
    longint unsigned units;
    units = (longint'(nanoseconds) << 24) + longint'(fraction) + steps * longint'(increment);
    out_seconds = seconds + 32'(units / SECOND_UNITS);
    units = units % SECOND_UNITS;
    out_nanoseconds = 32'(units >> 24);
    out_fraction = units[23:0];
  endfunction

  function automatic void tod_step(input bit [31:0] seconds, input bit [31:0] nanoseconds,
                                   input int offset, output bit [31:0] out_seconds,
                                   output bit [31:0] out_nanoseconds);
    longint value;
    value = longint'(nanoseconds) + longint'(offset);
    out_seconds = seconds;
    if (value < 0) begin
      value += 1_000_000_000;
      out_seconds = seconds - 1;
    end else if (value >= 1_000_000_000) begin
      value -= 1_000_000_000;
      out_seconds = seconds + 1;
    end
    out_nanoseconds = 32'(value);
  endfunction

  // Stimulus frame, as the sender presents it
  class Frame;
    bytes_t bytes;
    int length_field;
    int mep;
    int prio;
    int gaps[$];
    string note;
    bit [127:0] vector_data[$];
    bit vector_eop[$];
    bit [3:0] vector_empty[$];
    bit count_known;
    bit [31:0] count_expected;
    int accepted_cycle;
    bit stamp_seen;
    bit [63:0] stamp;

    function new(bytes_t data, int mep, int prio, string note);
      bytes = data;
      length_field = data.size();
      this.mep = mep;
      this.prio = prio;
      this.note = note;
      count_known = 1'b0;
      count_expected = '0;
      accepted_cycle = -1;
      stamp_seen = 1'b0;
      stamp = '0;
      gaps.delete();
      repeat (beats()) gaps.push_back(0);
    endfunction

    function int beats();
      return (bytes.size() + 15) / 16;
    endfunction

    function int last_empty();
      return beats() * 16 - bytes.size();
    endfunction

    // Byte 0 of the beat in bits 127:120, filler past the end
    function bit [127:0] beat(int index);
      bit [127:0] data;
      for (int k = 0; k < 16; k++) begin
        int at;
        at = index * 16 + k;
        data[127 - 8*k -: 8] = at < bytes.size() ? bytes[at] : 8'($urandom);
      end
      return data;
    endfunction
  endclass

  function automatic bytes_t ethernet_frame(int length, int tpids[$], bit [15:0] ethertype, bytes_t payload,
                                            bit bad_fcs);
    bytes_t data;
    bit [31:0] crc;
    data = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h30};
    data = {data, random_bytes(6)};
    foreach (tpids[i]) begin
      data.push_back(8'(tpids[i] >> 8));
      data.push_back(8'(tpids[i]));
      data.push_back(8'($urandom));
      data.push_back(8'($urandom));
    end
    data.push_back(ethertype[15:8]);
    data.push_back(ethertype[7:0]);
    data = {data, payload};
    while (data.size() < length - 4)
      data.push_back(8'($urandom));
    while (data.size() > length - 4)
      void'(data.pop_back());
    crc = crc32(data, data.size());
    if (bad_fcs)
      crc ^= 32'h1 << ($urandom % 32);
    data.push_back(crc[7:0]);
    data.push_back(crc[15:8]);
    data.push_back(crc[23:16]);
    data.push_back(crc[31:24]);
    return data;
  endfunction

  function automatic bytes_t cfm_payload(int level, int opcode);
    bytes_t payload;
    int offset;
    case (opcode)
      OPCODE_LMM, OPCODE_LMR: offset = 12;
      OPCODE_DMM, OPCODE_DMR: offset = 32;
      OPCODE_CCM: offset = 70;
      default: offset = 4;
    endcase
    payload.push_back(8'(level << 5));
    payload.push_back(8'(opcode));
    payload.push_back(8'h00);
    payload.push_back(8'(offset));
    payload = {payload, random_bytes(offset)};
    payload.push_back(8'h00);
    return payload;
  endfunction

  function automatic Frame cfm_frame(int opcode, int level, int tpids[$], int length, bit bad_fcs,
                                     int mep, int prio);
    bytes_t data;
    Frame frame;
    string note;
    data = ethernet_frame(length, tpids, 16'h8902, cfm_payload(level, opcode), bad_fcs);
    note = $sformatf("CFM opcode %0d MEL %0d, %0d tags, %0d bytes%s", opcode, level, tpids.size(), length,
                     text_if(bad_fcs, ", bad FCS"));
    frame = new(data, mep, prio, note);
    return frame;
  endfunction

  function automatic Frame plain_frame(int length, int tpids[$], bit bad_fcs, int mep, int prio);
    bytes_t data;
    Frame frame;
    string note;
    data = ethernet_frame(length, tpids, 16'h0800, random_bytes(20), bad_fcs);
    note = $sformatf("IPv4, %0d tags, %0d bytes%s", tpids.size(), length, text_if(bad_fcs, ", bad FCS"));
    frame = new(data, mep, prio, note);
    return frame;
  endfunction

  function automatic void random_tpids(int count, output int tpids[$]);
    tpids.delete();
    repeat (count) tpids.push_back($urandom % 2 == 0 ? 32'h8100 : 32'h88A8);
  endfunction

  // One frame's count, for the order rules of a counter bank
  class CountRecord;
    int key;
    int lane;
    int first;
    int last;
    int grant;
    int segment;
    bit reported;
    bit [31:0] value;
    string where;
  endclass

  // Transmit or receive counter, split into segments by configuration writes
  class Counter;
    int key;
    bit [31:0] bases[$];
    CountRecord records[$];
    bit deferred;
    bit write_open;
  endclass

  // Bytes that an egress lane should deliver
  class Expectation;
    bytes_t bytes;
    bytes_t other;
    bit has_other[$];
    bit complemented;

    function void build(bytes_t data, int length_field, bit measure, int field_at, int width,
                        bit [63:0] value);
      int n;
      int planned_beats;
      int planned_empty;
      int actual_beats;
      int actual_empty;
      int disagree;
      bit written_before;
      bit [31:0] delta;
      bytes_t zero;
      bytes_t diff;
      n = data.size();
      bytes = data;
      other = data;
      has_other.delete();
      repeat (n) has_other.push_back(1'b0);
      complemented = 1'b0;
      if (!measure)
        return;

      // Insert the field
      for (int k = 0; k < width; k++)
        if (field_at + k < n)
          bytes[field_at + k] = value[8*(width-1-k) +: 8];

      // Patch from the CRC of the changed bytes alone
      repeat (length_field - 4) zero.push_back(8'h00);
      diff = zero;
      for (int k = 0; k < width; k++) begin
        int at;
        at = field_at + k;
        if (at < length_field - 4)
          diff[at] = value[8*(width-1-k) +: 8] ^ (at < n ? data[at] : 8'h00);
      end
      delta = crc32(diff, length_field - 4) ^ crc32(zero, length_field - 4);

      // Find the beat where the end disagrees with the length
      planned_beats = (length_field + 15) / 16;
      planned_empty = planned_beats * 16 - length_field;
      actual_beats = (n + 15) / 16;
      actual_empty = actual_beats * 16 - n;
      disagree = 1 << 20;
      if (actual_beats < planned_beats)
        disagree = actual_beats - 1;
      else if (actual_beats > planned_beats || actual_empty != planned_empty)
        disagree = planned_beats - 1;

      written_before = 1'b0;
      for (int j = 0; j < 4; j++)
        if ((length_field - 4 + j) / 16 < disagree)
          written_before = 1'b1;
      for (int j = 0; j < 4; j++) begin
        int at;
        byte unsigned patch;
        at = length_field - 4 + j;
        if (at >= n)
          continue;
        patch = data[at] ^ delta[8*j +: 8];
        if (at / 16 < disagree) begin
          bytes[at] = patch;
        end else if (written_before) begin
          bytes[at] = ~patch;
          other[at] = ~delta[8*j +: 8];
          has_other[at] = 1'b1;
          complemented = 1'b1;
        end
      end
    endfunction
  endclass

  // Frame accepted on a lane input, followed to the lane output
  class InFrame;
    int dir;
    int lane;
    int number;
    int sop_cycle;
    int eop_cycle;
    int length_field;
    int mep;
    int prio;
    bit [31:0] context_word;
    bytes_t bytes;
    bytes_t out;
    int out_cycles[$];
    CountRecord record;
    Frame source;

    function string describe();
      return $sformatf("%s lane %0d frame %0d (%s, MEP %0d prio %0d, accepted cycle %0d)",
                       direction_name(dir), lane, number, source == null ? "?" : source.note, mep, prio,
                       sop_cycle);
    endfunction
  endclass

  typedef struct packed {
    bit [127:0] data;
    bit sop;
    bit eop;
    bit [3:0] empty;
    bit [31:0] cycle;
  } beat_t;

  // Sender, receiver and scoreboard of one lane in one direction
  class LaneState;
    int dir;
    int lane;
    Frame queue[$];
    Frame current;
    int beat_index;
    int gap_left;
    bit fired;
    Frame presented;
    int presented_index;
    int sink_percent;
    int hold_from[$];
    int hold_to[$];
    bit sink_history[64];
    beat_t pipe[$];
    InFrame in_open;
    InFrame out_open;
    InFrame flight[$];
    bit frame_open;
    int last_sop;
    int frames_accepted;
    bit ready_seen;
    int window_beats;
    InFrame stamp_due[$];
    int stamp_cycle[$];
    int last_stamp;

    function new(int dir, int lane);
      this.dir = dir;
      this.lane = lane;
      sink_percent = 100;
      frames_accepted = 0;
      window_beats = 0;
      flush();
    endfunction

    function void flush();
      queue.delete();
      current = null;
      fired = 1'b0;
      presented = null;
      pipe.delete();
      in_open = null;
      out_open = null;
      flight.delete();
      frame_open = 1'b0;
      last_sop = -100;
      ready_seen = 1'b0;
      stamp_due.delete();
      stamp_cycle.delete();
      last_stamp = -100;
    endfunction

    function bit idle();
      return queue.size() == 0 && current == null && pipe.size() == 0 && flight.size() == 0 &&
             stamp_due.size() == 0;
    endfunction
  endclass

  typedef enum int {
    EFFECT_NONE, EFFECT_CONTEXT, EFFECT_COUNTER_WRITE, EFFECT_COUNTER_READ, EFFECT_TOD_LOAD_VALUE,
    EFFECT_TOD_LOAD, EFFECT_TOD_STEP, EFFECT_TOD_INCREMENT
  } effect_e;

  typedef enum int {CHECK_NONE, CHECK_VALUE, CHECK_ZERO} check_e;

  // Configuration request and its response
  class CfgRequest;
    string name;
    bit [31:0] words[$];
    int expect_status;
    check_e check;
    bit [31:0] expect_value;
    bit [31:0] expect_mask;
    effect_e effect;
    int first_cycle;
    int last_cycle;
    int valid_cycle;
    int response_cycle;
    bit [31:0] response[2];
    int response_words;
    bit done;

    function new(string name, bit [31:0] header, bit [31:0] data[$]);
      this.name = name;
      words.delete();
      words.push_back(header);
      foreach (data[i]) words.push_back(data[i]);
      expect_status = 0;
      check = header[31:28] == 4'd2 ? CHECK_ZERO : CHECK_NONE;
      expect_mask = '1;
      effect = EFFECT_NONE;
      first_cycle = -1;
      last_cycle = -1;
      valid_cycle = -1;
      response_words = 0;
      done = 1'b0;
    endfunction

    function bit [3:0] target();
      return words[0][27:24];
    endfunction

    function bit [15:0] address();
      return words[0][15:0];
    endfunction

    // Cycles from the last word to the first response word, and whether lane traffic can add a wait
    function int response_delay(output bit waits);
      waits = 1'b0;
      if (expect_status != 0)
        return RESPONSE_REFUSED;
      case (target())
        4'd1: begin
          waits = 1'b1;
          return words[0][31:28] == 4'd1 ? RESPONSE_CONTEXT_READ : RESPONSE_CONTEXT_WRITE;
        end
        4'd2, 4'd3: begin
          waits = 1'b1;
          return RESPONSE_COUNTER;
        end
        4'd4: return RESPONSE_TOD;
        default: return RESPONSE_REGISTER;
      endcase
    endfunction
  endclass

  function automatic bit [31:0] cfg_header(int opcode, int target, int lane, int address);
    return {4'(opcode), 4'(target), 4'(lane), 4'd0, 16'(address)};
  endfunction

  // Time-of-day trajectory from one cycle on
  class TodSegment;
    int start;
    bit from_zero;
    bit unknown;
    bit [31:0] seconds;
    bit [31:0] nanoseconds;
    bit [23:0] fraction;
    bit [31:0] increment;
  endclass

  // Contention scene on one counter bank, one character a cycle. The lane strings repeat: 'A' or 'B'
  // starts a loss measurement frame on counter A or B, '.' idles. The configuration string plays once:
  // 'R'/'r' reads and 'W'/'w' writes counter A/B of the scene's first direction, 'S'/'X' reads and
  // writes receive counter A.
  class Scene;
    string name;
    string lanes[LANES];
    string config_ops;
    int repeats;
    bit egress;
    bit ingress;

    function new(string name, string lane0, string lane1, string lane2, string config_ops, int repeats,
                 bit egress, bit ingress);
      this.name = name;
      lanes[0] = lane0;
      lanes[1] = lane1;
      lanes[2] = lane2;
      this.config_ops = config_ops;
      this.repeats = repeats;
      this.egress = egress;
      this.ingress = ingress;
    endfunction

    function int length();
      int longest;
      longest = config_ops.len();
      foreach (lanes[l])
        if (lanes[l].len() > longest)
          longest = lanes[l].len();
      return longest;
    endfunction
  endclass

endpackage

module tb_oam;
  import tb_oam_pkg::*;

  // Clocks and resets
  real core_period = 8.695;
  realtime core_high;
  realtime core_low;
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n;
  logic test_rst_n;
  bit rst_request_n = 1'b0;
  bit mbist_request = 1'b0;
  bit clocks_running = 1'b1;
  bit core_clock_stopped = 1'b0;
  bit test_clock_stopped = 1'b0;
  realtime test_edge_time = 0.0;
  realtime test_rise_time = 0.0;
  realtime static_change_time = -1000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = real'(longint'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    while (clocks_running) begin
      /* verilator lint_off ZERODLY */
      #(core_low) core_clk = !core_clock_stopped;
      #(core_high) core_clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // Stop test_clk low on request and restart it on its own 5 ns grid
  initial
    while (clocks_running) begin
      #5;
      if (!test_clock_stopped || test_clk) begin
        if (!test_clk && scan_mode && $realtime - static_change_time < STOPPED_NS)
          fail($sformatf("bench: test_clk restarted %.1f ns after a change of scan_en or core_rst_n",
                         $realtime - static_change_time));
        test_edge_time = $realtime;
        if (!test_clk)
          test_rise_time = $realtime;
        test_clk = ~test_clk;
      end
    end

  // Ports of the design
  wire  [LANES-1:0]         qm_tx_valid;
  wire  [LANES-1:0]         qm_tx_ready;
  wire  [128*LANES-1:0]     qm_tx_data;
  wire  [LANES-1:0]         qm_tx_sop;
  wire  [LANES-1:0]         qm_tx_eop;
  wire  [4*LANES-1:0]       qm_tx_empty;
  wire  [14*LANES-1:0]      qm_tx_len;
  wire  [8*LANES-1:0]       qm_tx_mep;
  wire  [3*LANES-1:0]       qm_tx_prio;
  wire  [LANES-1:0]         qm_rx_valid;
  wire  [LANES-1:0]         qm_rx_ready;
  wire  [128*LANES-1:0]     qm_rx_data;
  wire  [LANES-1:0]         qm_rx_sop;
  wire  [LANES-1:0]         qm_rx_eop;
  wire  [4*LANES-1:0]       qm_rx_empty;
  wire  [LANES-1:0]         qm_rx_stamp_valid;
  wire  [96*LANES-1:0]      qm_rx_stamp;
  wire  [1:0]               up_tx_valid;
  wire  [1:0]               up_tx_ready;
  wire  [255:0]             up_tx_data;
  wire  [1:0]               up_tx_sop;
  wire  [1:0]               up_tx_eop;
  wire  [7:0]               up_tx_empty;
  wire  [1:0]               up_rx_valid;
  wire  [1:0]               up_rx_ready;
  wire  [255:0]             up_rx_data;
  wire  [1:0]               up_rx_sop;
  wire  [1:0]               up_rx_eop;
  wire  [7:0]               up_rx_empty;
  wire  [15:0]              up_rx_mep;
  wire  [5:0]               up_rx_prio;
  wire  [LANES-3:0]         cl_tx_valid;
  wire  [LANES-3:0]         cl_tx_ready;
  wire  [128*(LANES-2)-1:0] cl_tx_data;
  wire  [LANES-3:0]         cl_tx_sop;
  wire  [LANES-3:0]         cl_tx_eop;
  wire  [4*(LANES-2)-1:0]   cl_tx_empty;
  wire  [LANES-3:0]         cl_rx_valid;
  wire  [LANES-3:0]         cl_rx_ready;
  wire  [128*(LANES-2)-1:0] cl_rx_data;
  wire  [LANES-3:0]         cl_rx_sop;
  wire  [LANES-3:0]         cl_rx_eop;
  wire  [4*(LANES-2)-1:0]   cl_rx_empty;
  wire  [8*(LANES-2)-1:0]   cl_rx_mep;
  wire  [3*(LANES-2)-1:0]   cl_rx_prio;
  logic                     cfg_in_valid = 1'b0;
  wire                      cfg_in_ready;
  logic [31:0]              cfg_in_data = '0;
  logic                     cfg_in_last = 1'b0;
  wire                      cfg_out_valid;
  logic                     cfg_out_ready = 1'b0;
  wire  [31:0]              cfg_out_data;
  wire                      cfg_out_last;
  logic                     scan_mode = 1'b0;
  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = '0;
  wire  [15:0]              scan_out;
  wire  [1:0]               scan_phase;
  logic                     mbist_en = 1'b0;
  wire                      mbist_done;
  wire                      mbist_fail;

  oam dut (.*);

  // Lane view of the streams, index 0 egress and 1 ingress
  logic         in_valid   [2][LANES];
  logic [127:0] in_data    [2][LANES];
  logic         in_sop     [2][LANES];
  logic         in_eop     [2][LANES];
  logic [3:0]   in_empty   [2][LANES];
  logic [7:0]   in_mep     [2][LANES];
  logic [2:0]   in_prio    [2][LANES];
  logic [13:0]  in_length  [LANES];
  logic         sink_ready [2][LANES];
  wire          in_ready   [2][LANES];
  wire          out_valid  [2][LANES];
  wire  [127:0] out_data   [2][LANES];
  wire          out_sop    [2][LANES];
  wire          out_eop    [2][LANES];
  wire  [3:0]   out_empty  [2][LANES];

  // Quiet inputs from time zero
  initial
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        in_valid[d][l] = 1'b0;
        in_data[d][l] = '0;
        in_sop[d][l] = 1'b0;
        in_eop[d][l] = 1'b0;
        in_empty[d][l] = '0;
        in_mep[d][l] = '0;
        in_prio[d][l] = '0;
        in_length[l] = '0;
        sink_ready[d][l] = 1'b0;
        lanes[d][l] = new(d, l);
      end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign qm_tx_valid[l] = in_valid[EGRESS][l];
    assign qm_tx_data[128*l +: 128] = in_data[EGRESS][l];
    assign qm_tx_sop[l] = in_sop[EGRESS][l];
    assign qm_tx_eop[l] = in_eop[EGRESS][l];
    assign qm_tx_empty[4*l +: 4] = in_empty[EGRESS][l];
    assign qm_tx_len[14*l +: 14] = in_length[l];
    assign qm_tx_mep[8*l +: 8] = in_mep[EGRESS][l];
    assign qm_tx_prio[3*l +: 3] = in_prio[EGRESS][l];
    assign in_ready[EGRESS][l] = qm_tx_ready[l];

    assign out_valid[INGRESS][l] = qm_rx_valid[l];
    assign out_data[INGRESS][l] = qm_rx_data[128*l +: 128];
    assign out_sop[INGRESS][l] = qm_rx_sop[l];
    assign out_eop[INGRESS][l] = qm_rx_eop[l];
    assign out_empty[INGRESS][l] = qm_rx_empty[4*l +: 4];
    assign qm_rx_ready[l] = sink_ready[INGRESS][l];

    if (l < 2) begin : g_uplink
      assign out_valid[EGRESS][l] = up_tx_valid[l];
      assign out_data[EGRESS][l] = up_tx_data[128*l +: 128];
      assign out_sop[EGRESS][l] = up_tx_sop[l];
      assign out_eop[EGRESS][l] = up_tx_eop[l];
      assign out_empty[EGRESS][l] = up_tx_empty[4*l +: 4];
      assign up_tx_ready[l] = sink_ready[EGRESS][l];
      assign up_rx_valid[l] = in_valid[INGRESS][l];
      assign up_rx_data[128*l +: 128] = in_data[INGRESS][l];
      assign up_rx_sop[l] = in_sop[INGRESS][l];
      assign up_rx_eop[l] = in_eop[INGRESS][l];
      assign up_rx_empty[4*l +: 4] = in_empty[INGRESS][l];
      assign up_rx_mep[8*l +: 8] = in_mep[INGRESS][l];
      assign up_rx_prio[3*l +: 3] = in_prio[INGRESS][l];
      assign in_ready[INGRESS][l] = up_rx_ready[l];
    end else begin : g_client
      localparam int C = l - 2;
      assign out_valid[EGRESS][l] = cl_tx_valid[C];
      assign out_data[EGRESS][l] = cl_tx_data[128*C +: 128];
      assign out_sop[EGRESS][l] = cl_tx_sop[C];
      assign out_eop[EGRESS][l] = cl_tx_eop[C];
      assign out_empty[EGRESS][l] = cl_tx_empty[4*C +: 4];
      assign cl_tx_ready[C] = sink_ready[EGRESS][l];
      assign cl_rx_valid[C] = in_valid[INGRESS][l];
      assign cl_rx_data[128*C +: 128] = in_data[INGRESS][l];
      assign cl_rx_sop[C] = in_sop[INGRESS][l];
      assign cl_rx_eop[C] = in_eop[INGRESS][l];
      assign cl_rx_empty[4*C +: 4] = in_empty[INGRESS][l];
      assign cl_rx_mep[8*C +: 8] = in_mep[INGRESS][l];
      assign cl_rx_prio[3*C +: 3] = in_prio[INGRESS][l];
      assign in_ready[INGRESS][l] = cl_rx_ready[C];
    end
  end

  // Run state
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int cycle_limit = 60000;
  bit failed = 1'b0;
  event cycle_done;

  // Reset and initialisation as seen at the ports
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int reset_low_cycles = 0;
  int release_cycle = -1_000_000;
  bit cfg_ready_seen = 1'b0;
  bit init_reported = 1'b0;
  int mbist_high_cycles = 0;
  int mbist_rise_cycle = -1;
  int mbist_done_cycle = -1;
  bit mbist_seen = 1'b0;

  // Lanes, index 0 egress and 1 ingress. Reach them through a local handle, since this Verilator
  // loses queue updates made through an element of a fixed array.
  LaneState lanes [2][LANES];
  int frames_checked [2];
  int stamps_checked = 0;
  int fields_checked = 0;
  int vector_frames_checked = 0;
  bit vector_mode = 1'b0;
  logic [135:0] vectors [0:8191];

  // Figures
  int latency_max = -1;
  int latency_min = 1 << 30;
  int window_from = -1;
  int window_to = -1;

  // Models of the configured state
  bit [31:0] context_model [256];
  Counter counters [int];
  CountRecord bank_slots [8 * LANES];
  int bank_last [8];
  CountRecord bank_arrivals [$];
  TodSegment tod [$];
  bit origin_known = 1'b0;
  int tod_origin = 0;
  bit [31:0] tod_increment = DEFAULT_INCREMENT;
  bit [31:0] load_seconds = '0;
  bit [31:0] load_nanoseconds = '0;
  bit [23:0] load_fraction = '0;

  // Configuration port
  bit [31:0] cfg_words [$];
  bit cfg_lasts [$];
  CfgRequest cfg_word_owner [$];
  CfgRequest cfg_outstanding [$];
  bit cfg_presenting = 1'b0;
  bit cfg_fired = 1'b0;
  bit cfg_busy = 1'b0;
  int cfg_gap_percent = 0;
  int cfg_ready_percent = 100;
  bit cfg_previous_valid = 1'b0;
  bit cfg_previous_ready = 1'b0;
  bit [31:0] cfg_previous_data = '0;
  bit cfg_previous_last = 1'b0;
  int cfg_responses = 0;
  int last_sop_any = -1_000_000;

  // Test clock domain
  bit test_mode_hold = 1'b0;
  bit test_checking = 1'b0;
  int test_low_cycles = 0;
  bit phase_started = 1'b0;
  int phase_since_release = 0;
  bit [1:0] phase_previous = '0;

  // Report and stop on the first mismatch
  function automatic void fail(string what);
    if (failed)
      return;
    failed = 1'b1;
    print_figures();
    $display("BENCH FAIL cycle %0d, test %s: %s", cycle, test_name, what);
    $finish;
  endfunction

  function automatic void note(string what);
    if (!failed)
      $display("[%0d] %s", cycle, what);
  endfunction

  function automatic void print_figures();
    $display("FIGURE latency_cycles %0d", latency_max < 0 ? 0 : latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max < 0 ? 0 : latency_max - latency_min);
  endfunction

  function automatic string lane_name(int dir, int lane);
    return $sformatf("%s lane %0d", direction_name(dir), lane);
  endfunction

  function automatic bit sink_at(int dir, int lane, int at);
    LaneState state;
    state = lanes[dir][lane];
    if (at < 0)
      return 1'b0;
    if (cycle - at >= 64)
      fail("bench: ready history too short");
    return state.sink_history[at % 64];
  endfunction

  // Counter bank model
  function automatic Counter counter_get(int dir, int index);
    int key;
    Counter entry;
    key = dir * 2048 + index;
    if (!counters.exists(key)) begin
      entry = new();
      entry.key = key;
      entry.bases.push_back('0);
      entry.deferred = 1'b0;
      entry.write_open = 1'b0;
      counters[key] = entry;
    end
    return counters[key];
  endfunction

  function automatic string counter_name(int key);
    return $sformatf("%s counter MEP %0d prio %0d", key >= 2048 ? "receive" : "transmit", (key % 2048) >> 3,
                     key % 8);
  endfunction

  function automatic CountRecord count_open(int dir, int index, int lane, int at, string where);
    Counter entry;
    CountRecord record;
    entry = counter_get(dir, index);
    record = new();
    record.key = entry.key;
    record.lane = lane;
    record.first = at;
    record.grant = -1;
    record.last = dir == EGRESS ? at : 1 << 30;
    record.segment = entry.write_open ? -1 : entry.bases.size() - 1;
    record.reported = 1'b0;
    record.where = where;
    entry.records.push_back(record);
    bank_arrivals.push_back(record);
    return record;
  endfunction

  // Bank of a counter key, transmit banks 0 to 3 and receive banks 4 to 7
  function automatic int bank_of(int key);
    return (key / 2048) * 4 + ((key % 2048) >> 3) % 4;
  endfunction

  function automatic void bank_model_reset();
    foreach (bank_slots[i])
      bank_slots[i] = null;
    foreach (bank_last[b])
      bank_last[b] = LANES - 1;
    bank_arrivals.delete();
  endfunction

  // Fill the slots of requests from starts two cycles back, then grant one slot a bank, round robin from the
  // lane after the one granted last
  function automatic void bank_model_step();
    while (bank_arrivals.size() > 0 && bank_arrivals[0].first <= cycle - 2) begin
      CountRecord record;
      int slot;
      record = bank_arrivals.pop_front();
      slot = bank_of(record.key) * LANES + record.lane;
      if (bank_slots[slot] != null)
        fail($sformatf("bank model: %s reached a full slot of bank %0d", record.where, bank_of(record.key)));
      bank_slots[slot] = record;
    end
    for (int b = 0; b < 8; b++)
      for (int k = 1; k <= LANES; k++) begin
        int lane;
        lane = (bank_last[b] + k) % LANES;
        if (bank_slots[b * LANES + lane] != null) begin
          bank_slots[b * LANES + lane].grant = cycle;
          bank_slots[b * LANES + lane] = null;
          bank_last[b] = lane;
          break;
        end
      end
  endfunction

  // Check a reported count against the frames around it
  function automatic void count_report(CountRecord record, bit [31:0] value);
    Counter entry;
    bit [31:0] offset;
    int low;
    int high;
    entry = counters[record.key];
    if (record.reported)
      fail($sformatf("bench: %s reported twice", record.where));
    record.reported = 1'b1;
    record.value = value;
    if (entry.deferred || record.segment < 0)
      return;
    offset = value - entry.bases[record.segment];
    low = 1;
    high = 0;
    foreach (entry.records[i]) begin
      CountRecord other;
      other = entry.records[i];
      if (other == record) begin
        high++;
        continue;
      end
      if (other.segment != record.segment && other.segment >= 0)
        continue;
      if (other.segment == record.segment && other.reported && other.value == value)
        fail($sformatf("%s: count 0x%08x repeats the count of %s", record.where, value, other.where));
      if (other.segment == record.segment && longint'(other.last) <= longint'(record.first) - longint'(LANES))
        low++;
      if (longint'(other.first) < longint'(record.last) + longint'(LANES))
        high++;
    end
    if (offset < low || offset > high)
      fail($sformatf("%s: %s count 0x%08x, expected base 0x%08x plus %0d to %0d", record.where,
                     counter_name(record.key), value, entry.bases[record.segment], low, high));
  endfunction

  // Check a count that the test fixed in advance
  function automatic void count_expect(InFrame frame, bit [31:0] value);
    if (frame.source == null || !frame.source.count_known)
      return;
    if (value != frame.source.count_expected)
      fail($sformatf("%s: count 0x%08x, expected 0x%08x", frame.describe(), value, frame.source.count_expected));
  endfunction

  // Split a counter at a configuration write, since frames near it may land on either side
  function automatic void count_write_start(int dir, int index, bit [31:0] value, int at);
    Counter entry;
    int previous;
    entry = counter_get(dir, index);
    previous = entry.bases.size() - 1;
    entry.bases.push_back(value);
    entry.deferred = 1'b1;
    entry.write_open = 1'b1;
    foreach (entry.records[i])
      if (entry.records[i].segment == previous && longint'(entry.records[i].last) > longint'(at) - longint'(GRANT_MARGIN))
        entry.records[i].segment = -1;
  endfunction

  function automatic void count_write_done(int dir, int index);
    Counter entry;
    entry = counter_get(dir, index);
    entry.write_open = 1'b0;
  endfunction

  // Read while frames may still be counting
  function automatic void count_read_check(int dir, int index, bit [31:0] value, int asked, int answered);
    Counter entry;
    bit matched;
    string ranges;
    entry = counter_get(dir, index);
    matched = 1'b0;
    ranges = "";
    for (int s = entry.bases.size() - 1; s >= 0 && s >= entry.bases.size() - 2; s--) begin
      int low;
      int high;
      bit [31:0] offset;
      low = 0;
      high = 0;
      foreach (entry.records[i]) begin
        CountRecord record;
        record = entry.records[i];
        if (record.segment == s && longint'(record.last) <= longint'(asked) - longint'(GRANT_MARGIN))
          low++;
        if ((record.segment == s || record.segment < 0) && record.first <= answered)
          high++;
      end
      offset = value - entry.bases[s];
      if (offset >= low && offset <= high)
        matched = 1'b1;
      ranges = {ranges, $sformatf(" 0x%08x+%0d..%0d", entry.bases[s], low, high)};
    end
    if (!matched)
      fail($sformatf("%s read 0x%08x (request cycle %0d, response cycle %0d), expected one of%s",
                     counter_name(entry.key), value, asked, answered, ranges));
  endfunction

  // Settle a counter read with no traffic left, accounting for every frame since the last one
  function automatic void count_settle(int key, bit [31:0] value);
    Counter entry;
    int sizes[$];
    bit [31:0] expected;
    entry = counters[key];
    foreach (entry.bases[s]) sizes.push_back(0);
    foreach (entry.records[i]) begin
      CountRecord record;
      record = entry.records[i];
      if (record.segment < 0) begin
        if (!record.reported)
          fail($sformatf("bench: %s raced a counter write without reporting its count", record.where));
        for (int s = entry.bases.size() - 1; s >= 0; s--) begin
          bit [31:0] offset;
          offset = record.value - entry.bases[s];
          if (offset >= 1 && offset <= entry.records.size()) begin
            record.segment = s;
            break;
          end
        end
        if (record.segment < 0)
          fail($sformatf("%s: count 0x%08x fits no segment of %s", record.where, record.value,
                         counter_name(key)));
      end
      sizes[record.segment]++;
    end
    foreach (entry.records[i]) begin
      CountRecord record;
      bit [31:0] offset;
      int place;
      record = entry.records[i];
      if (!record.reported)
        continue;
      offset = record.value - entry.bases[record.segment];
      if (offset < 1 || offset > sizes[record.segment])
        fail($sformatf("%s: count 0x%08x outside base 0x%08x plus 1 to %0d", record.where, record.value,
                       entry.bases[record.segment], sizes[record.segment]));

      // Count the updates that the bank granted before this one
      if (record.grant < 0)
        fail($sformatf("bench: %s was never granted by the bank model", record.where));
      place = 1;
      foreach (entry.records[j])
        if (j != i && entry.records[j].segment == record.segment && entry.records[j].grant < record.grant)
          place++;
      if (offset != place)
        fail($sformatf("%s: count 0x%08x is update %0d from base 0x%08x, but round-robin grant order (cycle %0d) makes it update %0d",
                       record.where, record.value, offset, entry.bases[record.segment], record.grant, place));
      for (int j = 0; j < i; j++)
        if (entry.records[j].reported && entry.records[j].segment == record.segment &&
            entry.records[j].value == record.value)
          fail($sformatf("%s: count 0x%08x repeats the count of %s", record.where, record.value,
                         entry.records[j].where));
    end
    expected = entry.bases[entry.bases.size() - 1] + sizes[sizes.size() - 1];
    if (value != expected)
      fail($sformatf("%s reads 0x%08x, expected 0x%08x (%0d frames counted from 0x%08x)", counter_name(key), value,
                     expected, sizes[sizes.size() - 1], entry.bases[entry.bases.size() - 1]));
    entry.bases.delete();
    entry.bases.push_back(value);
    entry.records.delete();
    entry.deferred = 1'b0;
    entry.write_open = 1'b0;
  endfunction

  // Time-of-day model
  function automatic void tod_restart(int at);
    TodSegment segment;
    tod.delete();
    segment = new();
    segment.start = at - 8;
    segment.from_zero = 1'b1;
    segment.unknown = 1'b0;
    segment.increment = DEFAULT_INCREMENT;
    tod.push_back(segment);
    origin_known = 1'b0;
    tod_increment = DEFAULT_INCREMENT;
  endfunction

  function automatic TodSegment tod_segment(int at);
    TodSegment found;
    found = tod[0];
    foreach (tod[i])
      if (tod[i].start <= at)
        found = tod[i];
    return found;
  endfunction

  // 0 known, 1 time zero not yet found, 2 not predictable after an increment change
  function automatic int tod_at(int at, output bit [31:0] seconds, output bit [31:0] nanoseconds,
                                output bit [23:0] fraction);
    TodSegment segment;
    seconds = '0;
    nanoseconds = '0;
    fraction = '0;
    segment = tod_segment(at);
    if (segment.unknown)
      return 2;
    if (segment.from_zero) begin
      if (!origin_known)
        return 1;
      if (at > tod_origin)
        tod_advance('0, '0, '0, 64'(at - tod_origin), segment.increment, seconds, nanoseconds, fraction);
      return 0;
    end
    tod_advance(segment.seconds, segment.nanoseconds, segment.fraction, 64'(at - segment.start),
                segment.increment, seconds, nanoseconds, fraction);
    return 0;
  endfunction

  // Find time zero from the first stamp after reset
  function automatic void tod_find_origin(int at, bit [31:0] seconds, bit [31:0] nanoseconds, string where);
    TodSegment segment;
    longint unsigned total;
    longint unsigned guess;
    segment = tod_segment(at);
    total = longint'(seconds) * 1_000_000_000 + longint'(nanoseconds);
    guess = (total << 24) / 64'(segment.increment);
    for (longint unsigned n = guess > 2 ? guess - 2 : 0; n <= guess + 2; n++) begin
      bit [31:0] s;
      bit [31:0] ns;
      bit [23:0] f;
      tod_advance('0, '0, '0, n, segment.increment, s, ns, f);
      if (s == seconds && ns == nanoseconds) begin
        tod_origin = at - int'(n);
        origin_known = 1'b1;
        note($sformatf("time of day was zero in cycle %0d, %0d cycles after the reset release", tod_origin,
                       tod_origin - release_cycle));
        if (tod_origin < release_cycle - 2 || tod_origin > release_cycle + 8)
          fail($sformatf("%s: time of day %0d.%09d puts time zero %0d cycles after the reset release", where,
                         seconds, nanoseconds, tod_origin - release_cycle));
        return;
      end
    end
    fail($sformatf("%s: time stamp %0d s %0d ns is not a multiple of the increment 0x%08x", where, seconds,
                   nanoseconds, segment.increment));
  endfunction

  // Expected stamp of a frame whose first beat was accepted in cycle first
  function automatic bit tod_stamp(int first, bit [63:0] observed, string where, output bit [63:0] expected);
    bit [31:0] seconds;
    bit [31:0] nanoseconds;
    bit [23:0] fraction;
    int status;
    status = tod_at(first - 1, seconds, nanoseconds, fraction);
    if (status == 1) begin
      tod_find_origin(first - 1, observed[63:32], observed[31:0], where);
      status = tod_at(first - 1, seconds, nanoseconds, fraction);
    end
    if (status == 2)
      fail($sformatf("bench: %s was stamped between an increment change and the next load", where));
    expected = {seconds, nanoseconds};
    return 1'b1;
  endfunction

  function automatic void tod_new_segment(int at, bit unknown, bit [31:0] seconds, bit [31:0] nanoseconds,
                                          bit [23:0] fraction);
    TodSegment segment;
    while (tod.size() > 1 && tod[tod.size() - 1].start >= at)
      void'(tod.pop_back());
    segment = new();
    segment.start = at;
    segment.from_zero = 1'b0;
    segment.unknown = unknown;
    segment.seconds = seconds;
    segment.nanoseconds = nanoseconds;
    segment.fraction = fraction;
    segment.increment = tod_increment;
    tod.push_back(segment);
  endfunction

  function automatic void tod_apply_step(int at, int offset);
    bit [31:0] seconds;
    bit [31:0] nanoseconds;
    bit [23:0] fraction;
    int status;
    status = tod_at(at, seconds, nanoseconds, fraction);
    if (status == 1)
      fail("bench: time step before time zero is known");
    tod_step(seconds, nanoseconds, offset, seconds, nanoseconds);
    tod_new_segment(at, status == 2, seconds, nanoseconds, fraction);
  endfunction

  // Add a new increment from the counter value of cycle at on. Before time zero is known the time stays
  // unknown from there until the next load.
  function automatic void tod_apply_increment(int at, bit [31:0] increment);
    bit [31:0] seconds;
    bit [31:0] nanoseconds;
    bit [23:0] fraction;
    int status;
    status = tod_at(at - 1, seconds, nanoseconds, fraction);
    tod_increment = increment;
    if (status == 0)
      tod_new_segment(at - 1, 1'b0, seconds, nanoseconds, fraction);
    else
      tod_new_segment(at, 1'b1, '0, '0, '0);
  endfunction

  // Flush every scoreboard when the core reset acts
  function automatic void flush_all();
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        state.flush();
      end
    foreach (context_model[m])
      context_model[m] = '0;
    counters.delete();
    bank_model_reset();
    foreach (cfg_outstanding[i])
      cfg_outstanding[i].done = 1'b1;
    foreach (cfg_word_owner[i])
      cfg_word_owner[i].done = 1'b1;
    cfg_outstanding.delete();
    cfg_words.delete();
    cfg_lasts.delete();
    cfg_word_owner.delete();
    cfg_presenting = 1'b0;
    cfg_fired = 1'b0;
    cfg_busy = 1'b0;
    cfg_ready_seen = 1'b0;
    init_reported = 1'b0;
    mbist_seen = 1'b0;
  endfunction

  function automatic void monitor_reset();
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_low_cycles = 0;
        flush_all();
      end
      reset_low_cycles++;

      // A reset held from time zero may act only at the first clock edge of a netlist
      if (reset_low_cycles >= 2)
        checking = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      tod_restart(cycle);
      note($sformatf("core reset released after %0d cycles", reset_low_cycles));
    end
    if (mbist_en) begin
      mbist_high_cycles++;
      mbist_seen = 1'b1;
      if (mbist_high_cycles == 1) begin
        mbist_rise_cycle = cycle;
        mbist_done_cycle = -1;
      end
      if (mbist_done && mbist_done_cycle < 0)
        mbist_done_cycle = cycle;
    end else begin
      mbist_high_cycles = 0;
    end
  endfunction

  function automatic void report_initialised();
    bit all;
    all = cfg_ready_seen;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        all &= state.ready_seen;
      end
    if (all && !init_reported) begin
      init_reported = 1'b1;
      note($sformatf("all inputs ready %0d cycles after the reset release", cycle - release_cycle));
    end
  endfunction

  // Check the input ready rule and take accepted beats
  function automatic void monitor_input(int dir, int lane);
    LaneState state;
    bit valid;
    bit ready;
    int since;
    bit expected;
    state = lanes[dir][lane];
    valid = in_valid[dir][lane];
    ready = in_ready[dir][lane];
    state.fired = valid && ready;
    if (!checking)
      return;
    if (in_reset) begin
      if (ready)
        fail($sformatf("%s input ready during reset", lane_name(dir, lane)));
      return;
    end
    since = cycle - release_cycle;
    if (!state.ready_seen) begin
      if (ready) begin
        if (since < LANE_READY_EDGE)
          fail($sformatf("%s input ready on edge %0d after the reset release, before edge %0d",
                         lane_name(dir, lane), since, LANE_READY_EDGE));
        state.ready_seen = 1'b1;
      end else if (since >= LANE_READY_EDGE && sink_at(dir, lane, cycle - 1) && !mbist_en) begin
        fail($sformatf("%s input still not ready on edge %0d after the reset release, expected from edge %0d",
                       lane_name(dir, lane), since, LANE_READY_EDGE));
      end
    end
    if (mbist_high_cycles > 2 && ready)
      fail($sformatf("%s input ready while mbist_en is high", lane_name(dir, lane)));
    if (state.ready_seen && !mbist_seen) begin
      expected = sink_at(dir, lane, cycle - 1) && !(!state.frame_open && cycle < state.last_sop + SOP_SPACING);
      if (ready != expected)
        fail($sformatf("%s input ready %0d, expected %0d (output ready one cycle before %0d, last sop cycle %0d%s)",
                       lane_name(dir, lane), ready, expected, sink_at(dir, lane, cycle - 1), state.last_sop,
                       text_if(state.frame_open, ", frame open")));
    end
    if (valid && ready)
      accept_beat(state);
  endfunction

  function automatic void accept_beat(LaneState state);
    beat_t beat;
    InFrame frame;
    int count;
    int dir;
    int lane;
    dir = state.dir;
    lane = state.lane;
    beat.data = in_data[dir][lane];
    beat.sop = in_sop[dir][lane];
    beat.eop = in_eop[dir][lane];
    beat.empty = in_empty[dir][lane];
    beat.cycle = cycle;
    state.pipe.push_back(beat);
    if (cycle >= window_from && cycle < window_to)
      state.window_beats++;
    if (beat.sop) begin
      if (state.frame_open)
        fail($sformatf("bench: %s sent sop inside a frame", lane_name(dir, lane)));
      frame = new();
      frame.dir = dir;
      frame.lane = lane;
      frame.number = state.frames_accepted++;
      frame.sop_cycle = cycle;
      frame.eop_cycle = -1;
      frame.length_field = dir == EGRESS ? int'(in_length[lane]) : -1;
      frame.mep = int'(in_mep[dir][lane]);
      frame.prio = int'(in_prio[dir][lane]);
      frame.context_word = context_model[frame.mep];
      frame.source = state.current;
      frame.record = count_open(dir, int'({frame.mep[7:0], frame.prio[2:0]}), lane, cycle, frame.describe());
      if (frame.source != null)
        frame.source.accepted_cycle = cycle;
      state.in_open = frame;
      state.flight.push_back(frame);
      state.frame_open = 1'b1;
      state.last_sop = cycle;
      last_sop_any = cycle;
    end else if (!state.frame_open) begin
      fail($sformatf("bench: %s sent a beat outside a frame", lane_name(dir, lane)));
    end
    frame = state.in_open;
    count = beat.eop ? 16 - int'(beat.empty) : 16;
    for (int k = 0; k < count; k++)
      frame.bytes.push_back(beat.data[127 - 8*k -: 8]);
    if (beat.eop) begin
      frame.eop_cycle = cycle;
      frame.record.last = cycle;
      state.frame_open = 1'b0;
      state.in_open = null;
    end
  endfunction

  // Check latency, ready latency, beat order and contents at a lane output
  function automatic void monitor_output(int dir, int lane);
    LaneState state;
    bit valid;
    int latency;
    beat_t beat;
    InFrame frame;
    int count;
    bit [127:0] data;
    state = lanes[dir][lane];
    valid = out_valid[dir][lane];
    data = out_data[dir][lane];
    if (!checking)
      return;
    if (in_reset) begin
      if (valid)
        fail($sformatf("%s output valid during reset", lane_name(dir, lane)));
      return;
    end
    latency = dir == EGRESS ? EGRESS_LATENCY : INGRESS_LATENCY;
    if (!valid) begin
      if (state.pipe.size() > 0) begin
        beat = state.pipe[0];
        if (int'(beat.cycle) + latency <= cycle)
          fail($sformatf("%s: beat accepted in cycle %0d never left (data %032x)", lane_name(dir, lane),
                         beat.cycle, beat.data));
      end
      return;
    end
    if (!sink_at(dir, lane, cycle - latency - 1))
      fail($sformatf("%s: beat past the ready latency, output ready was low %0d cycles before",
                     lane_name(dir, lane), latency + 1));
    if (state.pipe.size() == 0)
      fail($sformatf("%s: output beat with no accepted input beat (data %032x sop %0d eop %0d)",
                     lane_name(dir, lane), data, out_sop[dir][lane], out_eop[dir][lane]));
    beat = state.pipe.pop_front();
    if (cycle - int'(beat.cycle) != latency)
      fail($sformatf("%s: beat accepted in cycle %0d left after %0d cycles, expected %0d", lane_name(dir, lane),
                     beat.cycle, cycle - int'(beat.cycle), latency));
    if (dir == EGRESS) begin
      if (cycle - int'(beat.cycle) > latency_max)
        latency_max = cycle - int'(beat.cycle);
      if (cycle - int'(beat.cycle) < latency_min)
        latency_min = cycle - int'(beat.cycle);
    end
    if (out_sop[dir][lane] != beat.sop || out_eop[dir][lane] != beat.eop || out_empty[dir][lane] != beat.empty)
      fail($sformatf("%s: beat accepted in cycle %0d left with sop %0d eop %0d empty %0d, expected %0d %0d %0d",
                     lane_name(dir, lane), beat.cycle, out_sop[dir][lane], out_eop[dir][lane],
                     out_empty[dir][lane], beat.sop, beat.eop, beat.empty));
    if (beat.sop) begin
      if (state.flight.size() == 0)
        fail("bench: output frame with no accepted frame");
      state.out_open = state.flight.pop_front();
    end
    frame = state.out_open;
    count = beat.eop ? 16 - int'(beat.empty) : 16;
    if (dir == INGRESS)
      for (int k = 0; k < count; k++)
        if (data[127 - 8*k -: 8] != beat.data[127 - 8*k -: 8])
          fail($sformatf("%s: byte %0d of %s changed to 0x%02x from 0x%02x; beat %032x, accepted %032x",
                         lane_name(dir, lane), frame.out.size() + k, frame.describe(), data[127 - 8*k -: 8],
                         beat.data[127 - 8*k -: 8], data, beat.data));
    if (dir == EGRESS && vector_mode)
      check_vector_beat(lane, frame, data, beat.eop, beat.empty);
    for (int k = 0; k < count; k++)
      frame.out.push_back(data[127 - 8*k -: 8]);
    frame.out_cycles.push_back(cycle);
    if (beat.eop) begin
      state.out_open = null;
      if (dir == EGRESS)
        check_egress(frame);
      else
        finish_ingress(frame);
    end
  endfunction

  function automatic void check_vector_beat(int lane, InFrame frame, bit [127:0] data, bit eop, bit [3:0] empty);
    int index;
    int count;
    Frame source;
    source = frame.source;
    index = frame.out_cycles.size();
    if (source == null || index >= source.vector_data.size())
      fail($sformatf("egress lane %0d: beat %0d of %s has no vector", lane, index, frame.describe()));
    count = source.vector_eop[index] ? 16 - int'(source.vector_empty[index]) : 16;
    if (eop != source.vector_eop[index] || (eop && empty != source.vector_empty[index]))
      fail($sformatf("egress lane %0d: beat %0d of vector %s left with eop %0d empty %0d, vector says %0d %0d", lane,
                     index, frame.describe(), eop, empty, source.vector_eop[index], source.vector_empty[index]));
    for (int k = 0; k < count; k++)
      if (data[127 - 8*k -: 8] != source.vector_data[index][127 - 8*k -: 8])
        fail($sformatf("egress lane %0d: beat %0d of vector %s is %032x, vector says %032x (byte %0d)", lane,
                       index, frame.describe(), data, source.vector_data[index], 16 * index + k));
    if (eop)
      vector_frames_checked++;
  endfunction

  // Check an egress frame's field, time stamp and FCS patch
  function automatic void check_egress(InFrame frame);
    int header;
    int level;
    cfm_e kind;
    bit measure;
    int at;
    int width;
    int n;
    bit [63:0] observed;
    bit [63:0] value;
    bit present;
    Expectation wanted;
    n = frame.bytes.size();
    kind = cfm_kind(frame.bytes, header, level);
    measure = frame.length_field >= 64 && context_stamps(kind, level, frame.context_word);
    at = field_offset(kind, header);
    width = field_width(kind);
    value = '0;
    if (frame.out.size() != n)
      fail($sformatf("bench: %s delivered %0d bytes of %0d", frame.describe(), frame.out.size(), n));
    if (measure) begin
      present = at + width <= n;
      observed = '0;
      for (int k = 0; k < width; k++)
        observed = (observed << 8) | (at + k < n ? 64'(frame.out[at + k]) : 64'h0);
      if (loss_kind(kind)) begin
        if (present) begin
          count_report(frame.record, observed[31:0]);
          count_expect(frame, observed[31:0]);
        end
        value = observed;
      end else if (present) begin
        if (tod_stamp(frame.sop_cycle, observed, frame.describe(), value))
          if (value != observed)
            fail($sformatf("%s: time stamp %0d s %0d ns, expected %0d s %0d ns (time of cycle %0d)",
                           frame.describe(), observed[63:32], observed[31:0], value[63:32], value[31:0],
                           frame.sop_cycle - 1));
        if (frame.source != null) begin
          frame.source.stamp_seen = 1'b1;
          frame.source.stamp = observed;
        end
      end else begin
        bit [31:0] seconds;
        bit [31:0] nanoseconds;
        bit [23:0] fraction;
        if (tod_at(frame.sop_cycle - 1, seconds, nanoseconds, fraction) == 0)
          value = {seconds, nanoseconds};
        else
          fail($sformatf("bench: %s cut inside its time stamp before time zero is known", frame.describe()));
      end
      fields_checked++;
    end
    wanted = new();
    wanted.build(frame.bytes, frame.length_field, measure, at, width, value);
    for (int i = 0; i < n; i++)
      if (frame.out[i] != wanted.bytes[i] && !(wanted.has_other[i] && frame.out[i] == wanted.other[i]))
        fail($sformatf("%s: byte %0d (beat %0d, out cycle %0d) is 0x%02x, expected 0x%02x%s; beat %s, expected %s, accepted %s",
                       frame.describe(), i, i / 16, frame.out_cycles[i / 16], frame.out[i], wanted.bytes[i],
                       measure ? $sformatf(" (%s field at byte %0d, length field %0d)", kind_name(kind), at,
                                           frame.length_field) : "",
                       hex_bytes(frame.out, i / 16 * 16, 16), hex_bytes(wanted.bytes, i / 16 * 16, 16),
                       hex_bytes(frame.bytes, i / 16 * 16, 16)));
    if (n == frame.length_field && fcs_good(frame.out) != fcs_good(frame.bytes))
      fail($sformatf("%s: FCS %s on output but %s on input", frame.describe(),
                     fcs_good(frame.out) ? "good" : "bad", fcs_good(frame.bytes) ? "good" : "bad"));
    if (wanted.complemented && fcs_good(frame.out))
      fail($sformatf("%s: truncated frame left with a good FCS", frame.describe()));
    frames_checked[EGRESS]++;
    if (frames_checked[EGRESS] % 1000 == 0)
      note($sformatf("%0d egress and %0d ingress frames checked, %0d fields, %0d ingress stamps",
                     frames_checked[EGRESS], frames_checked[INGRESS], fields_checked, stamps_checked));
  endfunction

  // Expect an ingress stamp exactly STAMP_DELAY cycles after the eop left
  function automatic void finish_ingress(InFrame frame);
    LaneState state;
    int header;
    int level;
    cfm_e kind;
    state = lanes[INGRESS][frame.lane];
    kind = cfm_kind(frame.bytes, header, level);
    if (frame.bytes.size() >= 64 && context_stamps(kind, level, frame.context_word)) begin
      state.stamp_due.push_back(frame);
      state.stamp_cycle.push_back(cycle + STAMP_DELAY);
    end
    frames_checked[INGRESS]++;
  endfunction

  function automatic void monitor_stamps(int lane);
    LaneState state;
    bit valid;
    bit [95:0] stamp;
    InFrame frame;
    bit [63:0] expected;
    state = lanes[INGRESS][lane];
    valid = qm_rx_stamp_valid[lane];
    stamp = qm_rx_stamp[96*lane +: 96];
    if (!checking)
      return;
    if (in_reset) begin
      if (valid)
        fail($sformatf("ingress lane %0d stamp valid during reset", lane));
      return;
    end
    if (!valid) begin
      if (state.stamp_cycle.size() > 0 && state.stamp_cycle[0] <= cycle) begin
        frame = state.stamp_due[0];
        fail($sformatf("ingress lane %0d: no stamp for %s, due in cycle %0d (eop left in cycle %0d)", lane,
                       frame.describe(), state.stamp_cycle[0], state.stamp_cycle[0] - STAMP_DELAY));
      end
      return;
    end
    if (cycle - state.last_stamp < 4)
      fail($sformatf("ingress lane %0d: stamps %0d cycles apart", lane, cycle - state.last_stamp));
    state.last_stamp = cycle;
    if (state.stamp_cycle.size() == 0 || state.stamp_cycle[0] != cycle)
      fail($sformatf("ingress lane %0d: stamp %024x in cycle %0d with no measurement frame ending %0d cycles before%s",
                     lane, stamp, cycle, STAMP_DELAY, state.stamp_cycle.size() > 0 ?
                     $sformatf(" (next due in cycle %0d)", state.stamp_cycle[0]) : ""));
    void'(state.stamp_cycle.pop_front());
    frame = state.stamp_due.pop_front();
    count_report(frame.record, stamp[95:64]);
    count_expect(frame, stamp[95:64]);
    if (tod_stamp(frame.sop_cycle, stamp[63:0], frame.describe(), expected))
      if (expected != stamp[63:0])
        fail($sformatf("%s: stamp time %0d s %0d ns, expected %0d s %0d ns (time of cycle %0d)", frame.describe(),
                       stamp[63:32], stamp[31:0], expected[63:32], expected[31:0], frame.sop_cycle - 1));
    if (frame.source != null) begin
      frame.source.stamp_seen = 1'b1;
      frame.source.stamp = stamp[63:0];
    end
    stamps_checked++;
  endfunction

  // Check the configuration handshakes and responses
  function automatic void monitor_config();
    bit valid;
    bit ready;
    valid = cfg_in_valid;
    ready = cfg_in_ready;
    cfg_fired = valid && ready;
    if (!checking)
      return;
    if (in_reset) begin
      if (ready || cfg_out_valid)
        fail("configuration port active during reset");
      cfg_previous_valid = 1'b0;
      return;
    end
    if (!cfg_ready_seen) begin
      if (ready) begin
        if (cycle - release_cycle < CONFIG_READY_EDGE)
          fail($sformatf("cfg_in_ready on edge %0d after the reset release, before edge %0d", cycle - release_cycle,
                         CONFIG_READY_EDGE));
        cfg_ready_seen = 1'b1;
      end else if (cycle - release_cycle >= CONFIG_READY_EDGE) begin
        fail($sformatf("cfg_in_ready still low on edge %0d after the reset release, expected from edge %0d",
                       cycle - release_cycle, CONFIG_READY_EDGE));
      end
    end

    // Response words
    if (cfg_previous_valid && !cfg_previous_ready &&
        (!cfg_out_valid || cfg_out_data != cfg_previous_data || cfg_out_last != cfg_previous_last))
      fail($sformatf("response word 0x%08x withdrawn or changed before it was accepted", cfg_previous_data));
    if (cfg_out_valid) begin
      CfgRequest request;
      if (cfg_outstanding.size() == 0)
        fail($sformatf("response word 0x%08x with no complete request", cfg_out_data));
      request = cfg_outstanding[0];
      if (request.valid_cycle < 0) begin
        request.valid_cycle = cycle;
        check_response_time(request);
      end
      if (cfg_out_ready) begin
        if (request.response_words == 0 && cfg_out_last)
          fail($sformatf("response to %s has last set on its first word", request.name));
        if (request.response_words == 1 && !cfg_out_last)
          fail($sformatf("response to %s has no last on its second word", request.name));
        if (request.response_words == 0)
          request.response_cycle = cycle;
        request.response[request.response_words] = cfg_out_data;
        request.response_words++;
        if (cfg_out_last) begin
          void'(cfg_outstanding.pop_front());
          cfg_busy = 1'b0;
          check_response(request);
        end
      end
    end
    cfg_previous_valid = cfg_out_valid;
    cfg_previous_ready = cfg_out_ready;
    cfg_previous_data = cfg_out_data;
    cfg_previous_last = cfg_out_last;

    // Request words
    if (ready && cfg_busy)
      fail("cfg_in_ready high while a response is outstanding");
    if (cfg_fired) begin
      CfgRequest request;
      if (cfg_word_owner.size() == 0)
        fail("bench: configuration word accepted from an empty queue");
      request = cfg_word_owner[0];
      if (request.first_cycle < 0)
        request.first_cycle = cycle;
      if (cfg_in_last) begin
        request.last_cycle = cycle;
        cfg_outstanding.push_back(request);
        cfg_busy = 1'b1;
        apply_request(request);
      end
    end
  endfunction

  // Effects that are timed from the last request word
  function automatic void apply_request(CfgRequest request);
    bit [31:0] data;
    if (request.expect_status != 0)
      return;
    data = request.words.size() > 1 ? request.words[1] : '0;
    case (request.effect)
      EFFECT_COUNTER_WRITE:
        count_write_start(request.target() == 4'd2 ? EGRESS : INGRESS, int'(request.address()), data, cycle);
      EFFECT_TOD_LOAD_VALUE:
        case (request.address())
          16'd0: load_seconds = data;
          16'd1: load_nanoseconds = data;
          default: load_fraction = data[23:0];
        endcase
      EFFECT_TOD_LOAD:
        if (data[0])
          tod_new_segment(cycle + TOD_LOAD_DELAY, 1'b0, load_seconds, load_nanoseconds, load_fraction);
      EFFECT_TOD_STEP:
        tod_apply_step(cycle + TOD_STEP_DELAY, int'(data));
      EFFECT_TOD_INCREMENT:
        tod_apply_increment(cycle + TOD_INCREMENT_DELAY, data);
      default: ;
    endcase
  endfunction

  // The first response word comes in the cycle that the response timing gives. Only a counter or context
  // access may come later, and only with a start of packet on some lane near it.
  function automatic void check_response_time(CfgRequest request);
    int nominal;
    int delay;
    bit waits;
    bit quiet;
    nominal = request.response_delay(waits);
    delay = request.valid_cycle - request.last_cycle;
    quiet = last_sop_any < request.last_cycle - GRANT_MARGIN;
    if (delay < nominal || (delay > nominal && (!waits || quiet)))
      fail($sformatf("%s: first response word %0d cycles after the last request word (cycle %0d), expected %0d%s",
                     request.name, delay, request.last_cycle, nominal,
                     {text_if(waits && !quiet, " or later"), text_if(waits && quiet, " with no lane traffic near it")}));
  endfunction

  function automatic void check_response(CfgRequest request);
    bit [31:0] header;
    header = request.words[0];
    header[19:16] = 4'(request.expect_status);
    if (request.response[0] != header)
      fail($sformatf("%s: response header 0x%08x, expected 0x%08x", request.name, request.response[0], header));
    case (request.check)
      CHECK_ZERO:
        if (request.response[1] != '0)
          fail($sformatf("%s: response data 0x%08x, expected 0", request.name, request.response[1]));
      CHECK_VALUE:
        if ((request.response[1] & request.expect_mask) != (request.expect_value & request.expect_mask))
          fail($sformatf("%s: read 0x%08x, expected 0x%08x under mask 0x%08x", request.name, request.response[1],
                         request.expect_value, request.expect_mask));
      default: ;
    endcase
    if (request.expect_status == 0)
      case (request.effect)
        EFFECT_CONTEXT:
          context_model[request.address() % 256] = request.words[1];
        EFFECT_COUNTER_WRITE:
          count_write_done(request.target() == 4'd2 ? EGRESS : INGRESS, int'(request.address()));
        EFFECT_COUNTER_READ:
          count_read_check(request.target() == 4'd2 ? EGRESS : INGRESS, int'(request.address()), request.response[1],
                           request.last_cycle, request.response_cycle);
        default: ;
      endcase
    request.done = 1'b1;
    cfg_responses++;
  endfunction

  // Check the phase counter on the test clock
  always @(posedge test_clk) begin
    if (!test_rst_n) begin
      if (test_low_cycles++ >= 1)
        test_checking = 1'b1;
      if (test_checking && scan_phase != 2'd0)
        fail($sformatf("scan_phase %0d while test_rst_n is low", scan_phase));
      phase_started = 1'b0;
      phase_since_release = 0;
    end else if (test_checking) begin
      test_low_cycles = 0;
      phase_since_release++;
      if (phase_started) begin
        if (scan_phase != phase_previous + 2'd1)
          fail($sformatf("scan_phase went from %0d to %0d", phase_previous, scan_phase));
      end else if (scan_phase != 2'd0) begin
        phase_started = 1'b1;
        if (scan_phase != 2'd1)
          fail($sformatf("scan_phase left reset at %0d", scan_phase));
      end else if (phase_since_release > 6) begin
        fail("scan_phase not counting after the test reset release");
      end
      phase_previous = scan_phase;
    end
  end

  // Sample every port in the core clock edge. In test mode the bench drives the ports itself and the core
  // clock only counts cycles, since the design must ignore it there.
  always @(posedge core_clk) begin
    cycle++;
    if (!test_mode_hold) begin
      monitor_reset();
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < LANES; l++) begin
          monitor_input(d, l);
          monitor_output(d, l);
        end
      if (checking && !in_reset)
        bank_model_step();
      for (int l = 0; l < LANES; l++)
        monitor_stamps(l);
      monitor_config();
      report_initialised();
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < LANES; l++) begin
          LaneState state;
          state = lanes[d][l];
          state.sink_history[cycle % 64] = sink_ready[d][l];
        end
    end
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
    ->cycle_done;
  end

  // Drive every input half a cycle after the sampling edge
  function automatic void drive_lane(int dir, int lane);
    LaneState state;
    Frame frame;
    state = lanes[dir][lane];
    frame = state.current;
    if (state.fired && frame != null) begin
      state.beat_index++;
      if (state.beat_index >= frame.beats())
        state.current = null;
      else
        state.gap_left = frame.gaps[state.beat_index];
    end
    state.fired = 1'b0;
    if (state.current == null && state.queue.size() > 0) begin
      state.current = state.queue.pop_front();
      frame = state.current;
      state.beat_index = 0;
      state.gap_left = frame.gaps[0];
    end
    frame = state.current;
    if (frame != null && state.gap_left == 0) begin
      int index;
      index = state.beat_index;
      if (in_valid[dir][lane] && state.presented == frame && state.presented_index == index)
        return;
      state.presented = frame;
      state.presented_index = index;
      in_valid[dir][lane] = 1'b1;
      in_data[dir][lane] = frame.beat(index);
      in_sop[dir][lane] = index == 0;
      in_eop[dir][lane] = index == frame.beats() - 1;
      in_empty[dir][lane] = index == frame.beats() - 1 ? 4'(frame.last_empty()) : 4'd0;
      in_mep[dir][lane] = index == 0 ? 8'(frame.mep) : 8'($urandom);
      in_prio[dir][lane] = index == 0 ? 3'(frame.prio) : 3'($urandom);
      if (dir == EGRESS)
        in_length[lane] = index == 0 ? 14'(frame.length_field) : 14'($urandom);
    end else begin
      if (frame != null)
        state.gap_left--;
      state.presented = null;
      in_valid[dir][lane] = 1'b0;
      in_data[dir][lane] = {$urandom, $urandom, $urandom, $urandom};
      in_sop[dir][lane] = 1'($urandom);
      in_eop[dir][lane] = 1'($urandom);
      in_empty[dir][lane] = 4'($urandom);
      in_mep[dir][lane] = 8'($urandom);
      in_prio[dir][lane] = 3'($urandom);
      if (dir == EGRESS)
        in_length[lane] = 14'($urandom);
    end
  endfunction

  function automatic bit sink_next(int dir, int lane);
    LaneState state;
    int next;
    state = lanes[dir][lane];
    next = cycle + 1;
    for (int i = 0; i < state.hold_from.size(); i++)
      if (next >= state.hold_from[i] && next < state.hold_to[i])
        return 1'b0;
    return int'($urandom % 100) < state.sink_percent;
  endfunction

  function automatic void drive_config();
    if (cfg_fired) begin
      cfg_fired = 1'b0;
      cfg_presenting = 1'b0;
      void'(cfg_words.pop_front());
      void'(cfg_lasts.pop_front());
      void'(cfg_word_owner.pop_front());
    end
    if (!cfg_presenting && cfg_words.size() > 0 && int'($urandom % 100) >= cfg_gap_percent)
      cfg_presenting = 1'b1;
    cfg_in_valid = cfg_presenting;
    cfg_in_data = cfg_presenting ? cfg_words[0] : $urandom;
    cfg_in_last = cfg_presenting ? cfg_lasts[0] : 1'($urandom);
    cfg_out_ready = int'($urandom % 100) < cfg_ready_percent;
  endfunction

  always @(negedge core_clk)
    if (!test_mode_hold) begin
      core_rst_n = rst_request_n;
      mbist_en = mbist_request;
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < LANES; l++) begin
          drive_lane(d, l);
          sink_ready[d][l] = sink_next(d, l);
        end
      drive_config();
    end

  // Test steps
  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic core_reset(int length);
    rst_request_n = 1'b0;
    while (!(in_reset && reset_low_cycles >= length))
      tick();
    rst_request_n = 1'b1;
    tick();
  endtask

  // Lengths of the last pulse of each reset
  realtime core_reset_fell = 0.0;
  realtime test_reset_fell = 0.0;
  real core_reset_ns = 0.0;
  real test_reset_ns = 0.0;

  always @(posedge core_rst_n or negedge core_rst_n)
    if (!core_rst_n)
      core_reset_fell = $realtime;
    else
      core_reset_ns = $realtime - core_reset_fell;

  always @(posedge test_rst_n or negedge test_rst_n)
    if (!test_rst_n)
      test_reset_fell = $realtime;
    else
      test_reset_ns = $realtime - test_reset_fell;

  task automatic test_reset(int length);
    @(negedge test_clk);
    test_rst_n = 1'b0;
    repeat (length) @(posedge test_clk);
    @(negedge test_clk);
    test_rst_n = 1'b1;
  endtask

  task automatic wait_initialised();
    while (!init_reported)
      tick();
  endtask

  function automatic bit lanes_idle();
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        if (!state.idle())
          return 1'b0;
      end
    return cfg_words.size() == 0 && cfg_outstanding.size() == 0;
  endfunction

  task automatic drain();
    while (!lanes_idle())
      tick();
    tick(8);
  endtask

  // Configuration requests
  task automatic cfg_send(CfgRequest request);
    foreach (request.words[i]) begin
      cfg_words.push_back(request.words[i]);
      cfg_lasts.push_back(i == request.words.size() - 1);
      cfg_word_owner.push_back(request);
    end
  endtask

  // Send a write's header at once and hold its data word back, so that it is accepted in cycle at
  task automatic cfg_send_data_at(CfgRequest request, int at);
    cfg_words.push_back(request.words[0]);
    cfg_lasts.push_back(1'b0);
    cfg_word_owner.push_back(request);
    while (cycle < at - 1)
      tick();
    if (cycle != at - 1 || request.first_cycle < 0)
      fail($sformatf("bench: %s: header not accepted by cycle %0d", request.name, at - 1));
    cfg_words.push_back(request.words[1]);
    cfg_lasts.push_back(1'b1);
    cfg_word_owner.push_back(request);
    tick();
    if (request.last_cycle != at)
      fail($sformatf("bench: %s: data word not accepted in cycle %0d", request.name, at));
  endtask

  task automatic cfg_wait(CfgRequest request);
    while (!request.done)
      tick();
  endtask

  task automatic cfg_do(CfgRequest request);
    cfg_send(request);
    cfg_wait(request);
  endtask

  // Pass constructors plain variables, since this Verilator hands them zero for a function call
  function automatic CfgRequest read_request(string name, int target, int lane, int address);
    CfgRequest request;
    bit [31:0] none[$];
    bit [31:0] header;
    header = cfg_header(1, target, lane, address);
    request = new(name, header, none);
    return request;
  endfunction

  function automatic CfgRequest write_request(string name, int target, int address, bit [31:0] data);
    CfgRequest request;
    bit [31:0] words[$];
    bit [31:0] header;
    header = cfg_header(2, target, 0, address);
    words.push_back(data);
    request = new(name, header, words);
    return request;
  endfunction

  task automatic read_expect(string name, int target, int lane, int address, bit [31:0] value,
                             bit [31:0] mask = '1);
    CfgRequest request;
    request = read_request(name, target, lane, address);
    request.check = CHECK_VALUE;
    request.expect_value = value;
    request.expect_mask = mask;
    cfg_do(request);
  endtask

  task automatic read_value(string name, int target, int lane, int address, output bit [31:0] value);
    CfgRequest request;
    request = read_request(name, target, lane, address);
    cfg_do(request);
    value = request.response[1];
  endtask

  task automatic expect_status(string name, bit [31:0] header, int extra, int status);
    CfgRequest request;
    bit [31:0] data[$];
    repeat (extra) data.push_back($urandom);
    request = new(name, header, data);
    request.expect_status = status;
    cfg_do(request);
  endtask

  function automatic CfgRequest context_write(int mep, bit [31:0] word);
    CfgRequest request;
    request = write_request($sformatf("context write MEP %0d", mep), 1, mep, word);
    request.effect = EFFECT_CONTEXT;
    return request;
  endfunction

  function automatic CfgRequest counter_write(int dir, int index, bit [31:0] value);
    CfgRequest request;
    request = write_request($sformatf("%s counter write 0x%03x", direction_name(dir), index),
                            dir == EGRESS ? 2 : 3, index, value);
    request.effect = EFFECT_COUNTER_WRITE;
    return request;
  endfunction

  function automatic CfgRequest counter_read(int dir, int index);
    CfgRequest request;
    request = read_request($sformatf("%s counter read 0x%03x", direction_name(dir), index),
                           dir == EGRESS ? 2 : 3, 0, index);
    request.effect = EFFECT_COUNTER_READ;
    return request;
  endfunction

  function automatic CfgRequest tod_write(int address, bit [31:0] data);
    CfgRequest request;
    effect_e effects[6];
    effects = '{EFFECT_TOD_LOAD_VALUE, EFFECT_TOD_LOAD_VALUE, EFFECT_TOD_LOAD_VALUE, EFFECT_TOD_INCREMENT,
                EFFECT_TOD_LOAD, EFFECT_TOD_STEP};
    request = write_request($sformatf("time-of-day write %0d", address), 4, address, data);
    request.effect = effects[address];
    return request;
  endfunction

  // Read every counter that frames touched, with no traffic left
  task automatic settle_counters();
    int keys[$];
    int count;
    foreach (counters[key])
      if (counters[key].records.size() > 0 || counters[key].deferred)
        keys.push_back(key);
    count = 0;
    foreach (keys[i]) begin
      bit [31:0] value;
      int key;
      key = keys[i];
      read_value($sformatf("settling read of %s", counter_name(key)), key >= 2048 ? 3 : 2, 0, key % 2048, value);
      count_settle(key, value);
      count++;
    end
    note($sformatf("%0d counters read back and settled", count));
  endtask

  // Contexts used by most runs: MEPs 0 to 11 stamp everything at level MEP % 8, 12 is invalid,
  // 13 stamps delay only, 14 loss only, 15 is never written
  function automatic bit [31:0] standard_context(int mep);
    bit [25:0] spare;
    spare = 26'($urandom);
    case (mep)
      12: return context_word(1'b0, 4, 1'b1, 1'b1, spare);
      13: return context_word(1'b1, 5, 1'b0, 1'b1, spare);
      14: return context_word(1'b1, 6, 1'b1, 1'b0, spare);
      default: return context_word(1'b1, mep % 8, 1'b1, 1'b1, spare);
    endcase
  endfunction

  task automatic program_contexts();
    CfgRequest last;
    for (int mep = 0; mep < 15; mep++) begin
      last = context_write(mep, standard_context(mep));
      cfg_send(last);
    end
    cfg_wait(last);
    note("contexts of MEPs 0 to 14 written");
  endtask

  task automatic start_up();
    rst_request_n = 1'b0;
    fork
      test_reset(6);
    join_none
    core_reset(8);
    wait_initialised();
    program_contexts();
  endtask

  // Frame mixes
  function automatic int opcode_of(int pick);
    case (pick % 4)
      0: return OPCODE_LMM;
      1: return OPCODE_LMR;
      2: return OPCODE_DMM;
      default: return OPCODE_DMR;
    endcase
  endfunction

  // Stamped on MEPs 0 to 11, whatever the tags
  function automatic Frame measured_frame(int length, bit bad_fcs);
    int tpids[$];
    int mep;
    mep = $urandom % 12;
    random_tpids($urandom % 3, tpids);
    return cfm_frame(opcode_of($urandom), mep % 8, tpids, length, bad_fcs, mep, $urandom % 4);
  endfunction

  // Never stamped
  function automatic Frame unmeasured_frame(int length, bit bad_fcs);
    int tpids[$];
    int mep;
    mep = $urandom % 12;
    random_tpids($urandom % 3, tpids);
    case ($urandom % 5)
      0: return cfm_frame(opcode_of($urandom), (mep + 1 + $urandom % 7) % 8, tpids, length, bad_fcs, mep,
                          $urandom % 4);
      1: return cfm_frame(OPCODE_CCM, mep % 8, tpids, length, bad_fcs, mep, $urandom % 4);
      2: return cfm_frame(opcode_of($urandom), 4, tpids, length, bad_fcs, 12, $urandom % 4);
      3: return cfm_frame(opcode_of($urandom), 0, tpids, length, bad_fcs, 15, $urandom % 4);
      default: return plain_frame(length, tpids, bad_fcs, mep, $urandom % 4);
    endcase
  endfunction

  function automatic Frame mixed_frame(int length, int measure_percent, int bad_percent);
    bit bad;
    bad = int'($urandom % 100) < bad_percent;
    if (length >= 64 && int'($urandom % 100) < measure_percent)
      return measured_frame(length, bad);
    return unmeasured_frame(length, bad);
  endfunction

  function automatic void send(int dir, int lane, Frame frame);
    LaneState state;
    state = lanes[dir][lane];
    state.queue.push_back(frame);
  endfunction

  function automatic int pick_length();
    int lengths[$];
    lengths = {64, 65, 66, 67, 68, 72, 79, 80, 81, 82, 95, 96, 97, 98, 111, 127, 128, 129, 130, 131, 143, 144,
                145, 146, 200, 255, 256, 257, 258, 300};
    return lengths[$urandom % lengths.size()];
  endfunction

  function automatic void add_gaps(Frame frame, int between, int inside_percent, int longest);
    frame.gaps[0] = $urandom % (between + 1);
    for (int i = 1; i < frame.gaps.size(); i++)
      frame.gaps[i] = int'($urandom % 100) < inside_percent ? 1 + $urandom % longest : 0;
  endfunction

  task automatic finish_run();
    drain();
    settle_counters();
    drain();
    note($sformatf("%0d egress and %0d ingress frames checked, %0d fields, %0d ingress stamps, %0d responses",
                   frames_checked[EGRESS], frames_checked[INGRESS], fields_checked, stamps_checked, cfg_responses));
    if (latency_max < 0)
      fail("no egress beat was checked");
    if (failed)
      return;

    // End on an empty event queue rather than $finish, which prints after the verdict
    clocks_running = 1'b0;
    #100;
    if (failed)
      return;
    print_figures();
    $display("BENCH PASS");
  endtask

  // Runs

  task automatic run_workload();
    int frames;
    real lowest;
    start_up();
    note("workload: back-to-back 64-byte frames on every lane, one in five stamped");
    frames = 780;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < frames; i++)
          send(d, l, (i + l + 2 * d) % 5 == 0 ? measured_frame(64, 1'b0) : unmeasured_frame(64, 1'b0));
    window_from = cycle + 40;
    window_to = window_from + 3000;
    drain();
    lowest = 1000.0;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        real rate;
        state = lanes[d][l];
        rate = real'(state.window_beats) / real'(window_to - window_from);
        note($sformatf("%s: %0d beats in %0d cycles", lane_name(d, l), state.window_beats, window_to - window_from));
        if (rate < lowest)
          lowest = rate;
      end
    $display("FIGURE lane_beats_per_cycle %.3f", lowest);
    finish_run();
  endtask

  // Play a contention scene on one counter bank
  task automatic play_scene(Scene scene);
    int total;
    int pattern;
    int writes;
    CfgRequest pending[$];
    int config_dir;
    int traffic_end;
    int waited_from;
    total = scene.length();
    pattern = 0;
    foreach (scene.lanes[l])
      if (scene.lanes[l].len() * scene.repeats > pattern)
        pattern = scene.lanes[l].len() * scene.repeats;
    if (pattern > total)
      total = pattern;
    note($sformatf("contention scene '%s': %0d cycles", scene.name, total));
    for (int d = 0; d < 2; d++) begin
      if ((d == EGRESS && !scene.egress) || (d == INGRESS && !scene.ingress))
        continue;
      for (int l = 0; l < LANES; l++) begin
        int free;
        int length;
        free = 0;
        length = scene.lanes[l].len();
        for (int p = 0; p < length * scene.repeats; p++) begin
          byte symbol;
          int mep;
          Frame frame;
          int none[$];
          symbol = scene.lanes[l][p % length];
          if (symbol != "A" && symbol != "B")
            continue;
          if (p < free)
            fail($sformatf("bench: scene '%s' lane %0d starts frames less than four cycles apart", scene.name, l));
          mep = symbol == "A" ? 5 : 9;
          frame = cfm_frame(d == EGRESS || p % 2 == 0 ? OPCODE_LMM : OPCODE_LMR, mep % 8, none, 64, 1'b0, mep, 2);
          frame.gaps[0] = p - free;
          free = p + 4;
          send(d, l, frame);
        end
      end
    end
    config_dir = scene.egress ? EGRESS : INGRESS;
    writes = 0;
    for (int k = 0; k < total; k++) begin
      byte symbol;
      CfgRequest request;
      symbol = k < scene.config_ops.len() ? scene.config_ops[k] : ".";
      request = null;
      case (symbol)
        "R": request = counter_read(config_dir, 5 * 8 + 2);
        "r": request = counter_read(config_dir, 9 * 8 + 2);
        "S": request = counter_read(INGRESS, 5 * 8 + 2);
        "W": request = counter_write(config_dir, 5 * 8 + 2, 32'h8000_0000 + 32'h0100_0000 * writes++);
        "w": request = counter_write(config_dir, 9 * 8 + 2, 32'h8000_0000 + 32'h0100_0000 * writes++);
        "X": request = counter_write(INGRESS, 5 * 8 + 2, 32'h8000_0000 + 32'h0100_0000 * writes++);
        default: ;
      endcase
      if (request != null) begin
        request.name = {request.name, $sformatf(" at scene cycle %0d", k)};
        cfg_send(request);
        pending.push_back(request);
      end
      tick();
    end
    // Bound each wait from the later of the load's end and the answer before it, since the port has no
    // latency target and a backlog of queued accesses drains one at a time
    traffic_end = cycle;
    waited_from = traffic_end;
    foreach (pending[i]) begin
      while (!pending[i].done) begin
        if (cycle - waited_from > 64)
          fail($sformatf("%s still waiting %0d cycles after the scene's load ended and %0d after the access before it was answered",
                         pending[i].name, cycle - traffic_end, cycle - waited_from));
        tick();
      end
      waited_from = cycle;
      note($sformatf("%s accepted in cycle %0d, answered in cycle %0d", pending[i].name, pending[i].last_cycle,
                     pending[i].response_cycle));
    end
    drain();
    settle_counters();
  endtask

  function automatic void add_scene(ref Scene scenes[$], input string name, input string lane0, input string lane1,
                                    input string lane2, input string config_ops, input int repeats, input bit egress,
                                    input bit ingress);
    Scene scene;
    scene = new(name, lane0, lane1, lane2, config_ops, repeats, egress, ingress);
    scenes.push_back(scene);
  endfunction

  // Build a configuration string with one access per period, moved one cycle later in each period
  function automatic string sweep_ops(byte op, int period, int count);
    string ops;
    ops = "";
    for (int k = 0; k < period * count; k++) begin
      string symbol;
      symbol = k == period * (k / period) + (k / period) % period ? string'(op) : ".";
      ops = {ops, symbol};
    end
    return ops;
  endfunction

  // Rounds of updates that start together on one counter of a bank, read between rounds. Each string lists a
  // round's lanes in the order in which the bank must grant them, round robin from the lane granted last.
  task automatic play_rounds(int bank);
    string rounds[$];
    int mep;
    int index;
    bit [31:0] base [2];
    int counted;
    int tags[$];
    rounds = {"1", "201", "20", "120", "10", "12", "012", "0", "20", "1", "20", "2", "01"};
    mep = 4 + bank;
    index = mep * 8 + 3;
    note($sformatf("rounds of simultaneous updates on bank %0d, counter MEP %0d prio 3", bank, mep));
    for (int d = 0; d < 2; d++) begin
      base[d] = 32'hFFFF_FFF0 + 32'(8 * d + bank);
      cfg_do(counter_write(d, index, base[d]));
    end
    counted = 0;
    foreach (rounds[r]) begin
      Frame started[$];
      random_tpids(r % 3, tags);
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < rounds[r].len(); k++) begin
          Frame frame;
          int lane;
          int opcode;
          lane = int'(rounds[r][k] - "0");
          opcode = (r + k + d) % 2 == 0 ? OPCODE_LMM : OPCODE_LMR;
          frame = cfm_frame(opcode, mep % 8, tags, 64 + 16 * ((r + lane) % 3), 1'b0, mep, 3);
          frame.count_known = 1'b1;
          frame.count_expected = base[d] + 32'(counted + k + 1);
          frame.note = {frame.note, $sformatf(", round '%s'", rounds[r])};
          send(d, lane, frame);
          started.push_back(frame);
        end
      drain();
      foreach (started[i])
        if (started[i].accepted_cycle != started[0].accepted_cycle)
          fail($sformatf("bench: round '%s' on bank %0d did not start in one cycle", rounds[r], bank));
      counted += rounds[r].len();
      for (int d = 0; d < 2; d++)
        read_expect($sformatf("%s counter MEP %0d prio 3 read after round '%s'", direction_name(d), mep, rounds[r]),
                    d == EGRESS ? 2 : 3, 0, index, base[d] + 32'(counted));
    end
    settle_counters();
  endtask

  // Counters one update short of a carry on every bank, in both directions. In the trace 'A' to 'D' start a loss
  // measurement frame on the counters of priorities 4 to 7 and '.' idles, and each counter's last update carries.
  // No two frames start together, so every update is granted two cycles after its start: A carries from R, B
  // from H1 and C from H2 past an update of another word, and D from the word read from the macro.
  task automatic play_carry(bit [31:0] boundary);
    string trace;
    int carrying[4];
    bit [31:0] preload[4];
    int period;
    int free[LANES];
    int last_start[LANES];
    int planned[$];
    Frame started[$];
    CfgRequest last;
    trace = "AAA.BCB.C.D";
    carrying = '{0, 0, 0, 0};
    for (int p = 0; p < trace.len(); p++)
      if (trace[p] != ".")
        carrying[trace[p] - "A"]++;
    period = trace.len() + SOP_SPACING;
    foreach (preload[c])
      preload[c] = boundary - 32'(carrying[c] - 1);
    note($sformatf("carry at 0x%08x: trace '%s' on banks 0 to 3 in both directions, counters from 0x%08x",
                   boundary, trace, preload[0]));

    // Preload every counter of the trace
    for (int d = 0; d < 2; d++)
      for (int bank = 0; bank < 4; bank++)
        for (int c = 0; c < 4; c++) begin
          last = counter_write(d, (8 + bank) * 8 + 4 + c, preload[c]);
          cfg_send(last);
        end
    cfg_wait(last);

    // Start the trace on each bank in turn, lanes taken in order of their last start
    foreach (free[l]) begin
      free[l] = 0;
      last_start[l] = -SOP_SPACING;
    end
    for (int bank = 0; bank < 4; bank++) begin
      int updates[4];
      updates = '{0, 0, 0, 0};
      for (int p = 0; p < trace.len(); p++) begin
        int at;
        int lane;
        int c;
        int mep;
        int beats;
        if (trace[p] == ".")
          continue;
        at = bank * period + p;
        c = int'(trace[p] - "A");
        mep = 8 + bank;
        lane = 0;
        for (int l = 1; l < LANES; l++)
          if (last_start[l] < last_start[lane])
            lane = l;
        if (at - last_start[lane] < SOP_SPACING)
          fail($sformatf("bench: carry trace '%s' starts frames on one lane less than four cycles apart", trace));
        updates[c]++;
        for (int d = 0; d < 2; d++) begin
          Frame frame;
          int none[$];
          frame = cfm_frame((p + d) % 2 == 0 ? OPCODE_LMM : OPCODE_LMR, mep % 8, none, 64, 1'b0, mep, 4 + c);
          frame.gaps[0] = at - free[lane];
          frame.count_known = 1'b1;
          frame.count_expected = preload[c] + 32'(updates[c]);
          frame.note = {frame.note, $sformatf(", carry trace '%s' position %0d", trace, p)};
          send(d, lane, frame);
          started.push_back(frame);
          planned.push_back(at);
          beats = frame.beats();
        end
        free[lane] = at + beats;
        last_start[lane] = at;
      end
    end
    drain();

    // Confirm the spacing that the trace relies on
    foreach (started[i])
      if (started[i].accepted_cycle - started[0].accepted_cycle != planned[i] - planned[0])
        fail($sformatf("bench: carry trace frame '%s' started %0d cycles after the first, planned %0d",
                       started[i].note, started[i].accepted_cycle - started[0].accepted_cycle,
                       planned[i] - planned[0]));
    settle_counters();
  endtask

  task automatic run_contention();
    Scene scenes[$];
    bit [31:0] boundaries[$];
    start_up();

    // Scenes: lanes 0 to 2, configuration, repeats, egress, ingress. A counter-bank trace becomes one
    // more line, its lane sends per clock as lane characters and its configuration access as a letter.
    add_scene(scenes, "aligned updates, reads queued", "A...", "A...", "A...",
              "....................R...........................................S", 50, 1'b1, 1'b1);
    add_scene(scenes, "staggered updates", "A...", ".A..", "..A.",
              "..........R.....................S", 40, 1'b1, 1'b1);
    add_scene(scenes, "two counters of one bank", "A...B...", ".B...A..", "..A...B.",
              "........r.......R", 20, 1'b1, 1'b0);
    add_scene(scenes, "adjacent cycles", "A...", "A...", ".A..",
              "......................R", 40, 1'b0, 1'b1);
    add_scene(scenes, "write under load", "A...", ".A..", "..A.",
              "..............................W........................................R", 40, 1'b1, 1'b1);
    add_scene(scenes, "irregular starts", "A....A...A......", "..A...A...A.....", ".A...A....A.....",
              "...R.......R....w.......r", 8, 1'b1, 1'b1);
    // Counterexamples of the bank models, each swept against every configuration offset
    add_scene(scenes, "model trace P1", ".B......", "A.......", ".B......", sweep_ops("R", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace P2", "B.......", ".A......", ".A......", sweep_ops("r", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace P3", "A...B...", "A...B...", "A...A...", sweep_ops("W", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace P4", "A.......", "A.......", "A.......", sweep_ops("r", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace P5", ".B......", "B.......", "A.......", sweep_ops("R", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace P6", "B.......", ".A......", "A.......", sweep_ops("R", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace M2", ".A...A..", ".A...A..", ".A...A..", sweep_ops("R", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace M4", ".A...A..", "...B....", ".A...A..", sweep_ops("r", 8, 16), 16, 1'b1, 1'b1);
    add_scene(scenes, "model trace M5", ".A...A..", ".A...A..", ".A...A..", sweep_ops("W", 8, 16), 16, 1'b1, 1'b1);
    foreach (scenes[i])
      play_scene(scenes[i]);
    for (int bank = 0; bank < 4; bank++)
      play_rounds(bank);

    // Counts one update short of a carry
    boundaries = {32'h0000_00FF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h7FFF_FFFF, 32'hFFFF_FFFF};
    foreach (boundaries[i])
      play_carry(boundaries[i]);
    note($sformatf("carries checked at %0d boundaries on all eight banks", boundaries.size()));
    finish_run();
  endtask

  task automatic run_gaps();
    int runts[$];
    start_up();
    runts = {10, 16, 17, 33, 48, 60, 63};
    cfg_gap_percent = 30;
    note("gaps: random gaps inside and between frames, FCS-straddling lengths, one in three with a bad FCS");
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 40; i++) begin
          Frame frame;
          int length;
          length = $urandom % 8 == 0 ? runts[$urandom % runts.size()] : pick_length();
          frame = mixed_frame(length, 60, 33);
          add_gaps(frame, 6, 30, 4);
          send(d, l, frame);
        end
    drain();
    long_then_short();
    finish_run();
  endtask

  // Long stamped frames with runts and short stamped frames behind them, every lane on one counter
  task automatic long_then_short();
    int none[$];
    note("gaps: long stamped frames followed by runts and short stamped frames, every lane on one counter");
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 4; i++) begin
          int tpids[$];
          random_tpids((i + l) % 3, tpids);
          send(d, l, cfm_frame(opcode_of(i + l), 4, tpids, 300 + 96 * i + 16 * l + 3 * (i % 2), 1'b0, 4, 1));
          send(d, l, plain_frame(16, none, 1'b0, 4, 1));
          send(d, l, cfm_frame(OPCODE_LMM, 4, none, 64, 1'b0, 4, 1));
          send(d, l, plain_frame(16, none, 1'b0, 4, 1));
          send(d, l, cfm_frame(OPCODE_LMR, 4, tpids, 64, 1'b0, 4, 1));
        end
    drain();
  endtask

  task automatic run_backpressure();
    int runts[$];
    start_up();
    runts = {16, 40, 60};
    note("backpressure: output ready drops for 100 cycles mid-frame and at random");
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        state.sink_percent = 85;
        for (int k = 0; k < 3; k++) begin
          int from;
          from = cycle + 40 + 500 * k + $urandom % 300;
          state.hold_from.push_back(from);
          state.hold_to.push_back(from + 100);
        end
        for (int i = 0; i < 90; i++) begin
          int length;
          length = $urandom % 6 == 0 ? runts[$urandom % runts.size()] : pick_length();
          send(d, l, mixed_frame(length, 50, 20));
        end
      end
    drain();
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        state.sink_percent = 100;
      end
    finish_run();
  endtask

  task automatic run_ingress();
    start_up();
    note("ingress: later beats held back, stamps timed from the end of packet");
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 45; i++) begin
        Frame frame;
        int pick;
        int none[$];
        pick = $urandom % 10;
        if (pick < 6)
          frame = measured_frame(pick_length(), $urandom % 4 == 0);
        else if (pick < 8)
          frame = unmeasured_frame(pick_length(), 1'b0);
        else
          frame = cfm_frame(opcode_of($urandom), 1, none, 60 + $urandom % 4, 1'b0, 1, $urandom % 8);
        add_gaps(frame, 4, 60, 8);
        send(INGRESS, l, frame);
      end
      for (int i = 0; i < 10; i++)
        send(EGRESS, l, mixed_frame(pick_length(), 50, 10));
    end
    finish_run();
  endtask

  function automatic void tpid_list(int code, output int tpids[$]);
    tpids.delete();
    if (code[31:16] != 16'h0)
      tpids.push_back(int'(code[31:16]));
    if (code[15:0] != 16'h0)
      tpids.push_back(int'(code[15:0]));
  endfunction

  task automatic run_tags();
    int tag_sets[$];
    int tpids[$];
    int lengths[$];
    int three[$];
    int lane;
    int mep;
    start_up();
    note("tags: zero to two VLAN tags, runts, plain frames, level mismatch, disabled contexts");
    tag_sets = {32'h0, 32'h8100, 32'h88A8, 32'h88A8_8100, 32'h8100_8100, 32'h88A8_88A8};
    lengths = {63, 60, 48, 16, 10};
    three = {32'h88A8, 32'h8100, 32'h8100};
    lane = 0;
    mep = 0;
    for (int d = 0; d < 2; d++) begin
      foreach (tag_sets[t]) begin
        tpid_list(tag_sets[t], tpids);
        for (int k = 0; k < 4; k++) begin
          send(d, lane, cfm_frame(opcode_of(k), mep % 8, tpids, k % 2 == 0 ? 64 : 64 + $urandom % 80, 1'b0, mep,
                                  $urandom % 8));
          lane = (lane + 1) % LANES;
          mep = (mep + 1) % 12;
        end
      end
      foreach (tag_sets[t]) begin
        tpid_list(tag_sets[t], tpids);
        foreach (lengths[i])
          send(d, (t + i) % LANES, cfm_frame(opcode_of(i), 2, tpids, lengths[i], 1'b0, 2, 1));
        send(d, t % LANES, plain_frame(64 + 16 * (t % 3), tpids, 1'b0, 3, 2));
        send(d, (t + 1) % LANES, cfm_frame(opcode_of(t), 4, tpids, 64, 1'b0, 3, 2));
        send(d, (t + 2) % LANES, cfm_frame(opcode_of(t), 4, tpids, 64, 1'b0, 12, 0));
        send(d, t % LANES, cfm_frame(OPCODE_LMM, 5, tpids, 64, 1'b0, 13, 0));
        send(d, (t + 1) % LANES, cfm_frame(OPCODE_DMR, 5, tpids, 64, 1'b0, 13, 0));
        send(d, (t + 2) % LANES, cfm_frame(OPCODE_DMM, 6, tpids, 64, 1'b0, 14, 0));
        send(d, t % LANES, cfm_frame(OPCODE_LMR, 6, tpids, 64, 1'b0, 14, 0));
        send(d, (t + 1) % LANES, cfm_frame(opcode_of(t + 1), 0, tpids, 64, 1'b0, 15, 0));
        send(d, (t + 2) % LANES, cfm_frame(OPCODE_CCM, 7, tpids, 96, 1'b0, 7, 3));
        send(d, t % LANES, cfm_frame(OPCODE_LBM, 7, tpids, 64, 1'b0, 7, 3));
        send(d, (t + 1) % LANES, cfm_frame(OPCODE_1DM, 7, tpids, 64, 1'b0, 7, 3));
      end
      send(d, 0, cfm_frame(OPCODE_LMM, 1, three, 64, 1'b0, 1, 0));
      send(d, 1, cfm_frame(OPCODE_DMM, 1, three, 80, 1'b0, 1, 0));
      send(d, 2, plain_frame(64, three, 1'b0, 1, 0));
    end
    finish_run();
  endtask

  // Present traffic and a configuration access from inside the reset onwards
  task automatic queue_access(string why, bit core);
    CfgRequest request;
    note($sformatf("%s: frames and a configuration read waiting on every port", why));
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 3; i++) begin
          int none[$];
          send(d, l, cfm_frame(OPCODE_LMM, 0, none, 64, 1'b0, 8, 0));
        end
    request = read_request("identity read", 0, 0, 0);
    request.check = CHECK_VALUE;
    request.expect_value = IDENTITY;
    cfg_send(request);
    request = read_request("status read", 0, 0, 1);
    request.check = CHECK_VALUE;
    request.expect_value = 32'h1;
    request.expect_mask = 32'h1;
    cfg_send(request);
    for (int l = 0; l < LANES; l++) begin
      request = read_request($sformatf("context read MEP 8 lane %0d", l), 1, l, 8);
      request.check = CHECK_VALUE;
      request.expect_value = core ? '0 : context_model[8];
      cfg_send(request);
    end
  endtask

  task automatic reset_with_access(int length, string why);
    rst_request_n = 1'b0;
    while (!in_reset)
      tick();
    queue_access(why, 1'b1);
    while (reset_low_cycles < length)
      tick();
    rst_request_n = 1'b1;
    tick();
  endtask

  task automatic background_traffic(int count);
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < count; i++)
          send(d, l, mixed_frame(pick_length(), 50, 10));
  endtask

  // Both resets at once, each held for the minimum of four cycles of its own clock
  task automatic both_resets_with_access(string why);
    rst_request_n = 1'b0;
    @(negedge core_clk);
    test_rst_n = 1'b0;
    fork
      #(4.0 * TEST_PERIOD_NS) test_rst_n = 1'b1;
    join_none
    while (!in_reset)
      tick();
    queue_access(why, 1'b1);
    while (reset_low_cycles < 4)
      tick();
    rst_request_n = 1'b1;
    tick();
  endtask

  // Test reset alone, with an access offered from the cycle after it ends
  task automatic test_reset_with_access(string why);
    test_reset(4);
    queue_access(why, 1'b0);
  endtask

  // Compare the lengths as driven with the minimum, once the releases have been seen
  task automatic check_reset_lengths(string why, bit core, bit test);
    #0.1;
    if (core && (core_reset_ns < 4.0 * core_period - 0.01 || core_reset_ns > 4.0 * core_period + 0.01))
      fail($sformatf("bench: %s: core_rst_n low for %.3f ns, the minimum is %.3f ns", why, core_reset_ns,
                     4.0 * core_period));
    if (test && (test_reset_ns < 4.0 * TEST_PERIOD_NS - 0.01 || test_reset_ns > 4.0 * TEST_PERIOD_NS + 0.01))
      fail($sformatf("bench: %s: test_rst_n low for %.3f ns, the minimum is %.3f ns", why, test_reset_ns,
                     4.0 * TEST_PERIOD_NS));
  endtask

  typedef enum int {HIT_CORE, HIT_TEST, HIT_BOTH} hit_e;
  typedef enum int {TRANSFER_RECEIVE_WRITE, TRANSFER_TRANSMIT_WRITE, TRANSFER_CONTEXT_WRITE, TRANSFER_FRAME} transfer_e;

  localparam int HIT_INDEX = 9 * 8 + 5;
  localparam int HIT_MEP = 30;

  function automatic string hit_name(hit_e hit);
    case (hit)
      HIT_CORE: return "core reset";
      HIT_TEST: return "test reset";
      default: return "both resets";
    endcase
  endfunction

  function automatic string transfer_name(transfer_e transfer);
    case (transfer)
      TRANSFER_RECEIVE_WRITE: return "receive counter write";
      TRANSFER_TRANSMIT_WRITE: return "transmit counter write";
      TRANSFER_CONTEXT_WRITE: return "context write";
      default: return "counted frame";
    endcase
  endfunction

  // Start one transfer and return its first cycle, with frames on the same counter bank around it
  task automatic start_transfer(transfer_e transfer, bit [31:0] value, output CfgRequest request,
                                output Frame frame, output int first);
    int none[$];
    request = null;
    frame = null;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        repeat (2) send(d, l, cfm_frame(d == EGRESS ? OPCODE_LMM : OPCODE_LMR, 5, none, 64, 1'b0, 5, 2));
    case (transfer)
      TRANSFER_RECEIVE_WRITE: request = counter_write(INGRESS, HIT_INDEX, value);
      TRANSFER_TRANSMIT_WRITE: request = counter_write(EGRESS, HIT_INDEX, value);
      TRANSFER_CONTEXT_WRITE: request = context_write(HIT_MEP, value);
      default: begin
        frame = cfm_frame(OPCODE_LMM, 1, none, 64, 1'b0, 9, 6);
        send(EGRESS, 1, frame);
        send(INGRESS, 1, cfm_frame(OPCODE_LMR, 1, none, 64, 1'b0, 9, 6));
      end
    endcase
    if (request != null) begin
      cfg_send(request);
      while (request.first_cycle < 0)
        tick();
      first = request.first_cycle;
    end else begin
      while (frame.accepted_cycle < 0)
        tick();
      first = frame.accepted_cycle;
    end
  endtask

  // Cycles from a transfer's first cycle to its end, undisturbed
  task automatic transfer_length(transfer_e transfer, output int length);
    CfgRequest request;
    Frame frame;
    int first;
    start_transfer(transfer, 32'h0000_0011, request, frame, first);
    if (request != null) begin
      cfg_wait(request);
      length = request.response_cycle + 1 - first;
    end else begin
      length = EGRESS_LATENCY + 4 + STAMP_DELAY;
    end
    drain();
    note($sformatf("%s: %0d cycles from its first word or beat to its end", transfer_name(transfer), length));
  endtask

  // Check what the transfer left after a reset that hit it
  task automatic check_after_hit(hit_e hit, transfer_e transfer, CfgRequest request, bit [31:0] value, string why);
    bit [31:0] expected;
    if (hit != HIT_TEST) begin
      wait_initialised();
      drain();
    end else if (request != null) begin
      cfg_wait(request);
    end
    expected = hit == HIT_TEST ? value : 32'h0;
    case (transfer)
      TRANSFER_RECEIVE_WRITE:
        read_expect($sformatf("receive counter 0x%03x read after %s", HIT_INDEX, why), 3, 0, HIT_INDEX, expected);
      TRANSFER_TRANSMIT_WRITE:
        read_expect($sformatf("transmit counter 0x%03x read after %s", HIT_INDEX, why), 2, 0, HIT_INDEX, expected);
      TRANSFER_CONTEXT_WRITE:
        for (int l = 0; l < LANES; l++)
          read_expect($sformatf("context read MEP %0d lane %0d after %s", HIT_MEP, l, why), 1, l, HIT_MEP,
                      expected);
      default: begin
        int none[$];

        // The next two updates of the frame's counters count from zero unless only the test reset acted
        if (hit != HIT_TEST) begin
          if (context_model[9] == '0)
            cfg_do(context_write(9, standard_context(9)));
          for (int i = 0; i < 2; i++) begin
            Frame next;
            next = cfm_frame(OPCODE_LMM, 1, none, 64, 1'b0, 9, 6);
            next.count_known = 1'b1;
            next.count_expected = 32'(i + 1);
            next.note = {next.note, $sformatf(", count %0d after %s", i + 1, why)};
            send(EGRESS, 1, next);
          end
        end
      end
    endcase
    drain();
  endtask

  // Hit a transfer with a reset in each of its cycles
  task automatic sweep_transfer(hit_e hit, transfer_e transfer);
    int length;
    transfer_length(transfer, length);
    note($sformatf("%s at the minimum length in each of the %0d cycles of a %s", hit_name(hit), length + 1,
                   transfer_name(transfer)));
    for (int offset = 0; offset <= length; offset++) begin
      CfgRequest request;
      Frame frame;
      int first;
      bit [31:0] value;
      string why;
      value = 32'hA500_0000 + 32'(offset << 8) + 32'(transfer);
      why = $sformatf("a %s %0d cycles into a %s", hit_name(hit), offset, transfer_name(transfer));
      start_transfer(transfer, value, request, frame, first);
      while (cycle < first + offset)
        tick();
      case (hit)
        HIT_CORE: reset_with_access(4, why);
        HIT_BOTH: both_resets_with_access(why);
        default: test_reset_with_access(why);
      endcase
      check_reset_lengths(why, hit != HIT_TEST, hit != HIT_CORE);
      check_after_hit(hit, transfer, request, value, why);
    end
  endtask

  task automatic run_resets();
    note("resets: each reset alone and both together, held for four cycles of their own clocks");

    // From the start state, first the test reset alone and then the core reset alone
    tick(5 + $urandom % 16);
    test_reset(4);
    check_reset_lengths("test reset from the start state", 1'b0, 1'b1);
    tick($urandom % 8);
    reset_with_access(4, "core reset from the start state");
    check_reset_lengths("core reset from the start state", 1'b1, 1'b0);
    wait_initialised();
    drain();
    program_contexts();

    // In mid-traffic
    background_traffic(20);
    tick(150);
    note("core reset alone in mid-traffic");
    reset_with_access(4, "core reset in mid-traffic");
    check_reset_lengths("core reset in mid-traffic", 1'b1, 1'b0);
    wait_initialised();
    drain();
    program_contexts();
    background_traffic(20);
    tick(150);
    note("test reset alone in mid-traffic");
    test_reset_with_access("test reset in mid-traffic");
    check_reset_lengths("test reset in mid-traffic", 1'b0, 1'b1);
    background_traffic(5);
    tick(200);
    note("both resets together in mid-traffic");
    both_resets_with_access("both resets in mid-traffic");
    check_reset_lengths("both resets in mid-traffic", 1'b1, 1'b1);
    wait_initialised();
    drain();
    program_contexts();

    // In each cycle of a transfer between the lanes, the configuration port and the banks and stores
    sweep_transfer(HIT_CORE, TRANSFER_RECEIVE_WRITE);
    sweep_transfer(HIT_CORE, TRANSFER_TRANSMIT_WRITE);
    sweep_transfer(HIT_CORE, TRANSFER_CONTEXT_WRITE);
    program_contexts();
    sweep_transfer(HIT_CORE, TRANSFER_FRAME);
    sweep_transfer(HIT_BOTH, TRANSFER_RECEIVE_WRITE);
    program_contexts();
    sweep_transfer(HIT_BOTH, TRANSFER_FRAME);
    sweep_transfer(HIT_TEST, TRANSFER_RECEIVE_WRITE);
    sweep_transfer(HIT_TEST, TRANSFER_FRAME);
    background_traffic(10);
    finish_run();
  endtask

  // Captured time-of-day read
  task automatic check_capture(string what);
    CfgRequest seconds_read;
    bit [31:0] nanoseconds;
    bit [31:0] fraction;
    bit [31:0] seconds;
    bit [31:0] expected_seconds;
    bit [31:0] expected_nanoseconds;
    bit [23:0] expected_fraction;
    int at;
    seconds_read = read_request("time-of-day seconds read", 4, 0, 0);
    cfg_do(seconds_read);
    seconds = seconds_read.response[1];
    read_value("captured nanoseconds read", 4, 0, 1, nanoseconds);
    read_value("captured fraction read", 4, 0, 2, fraction);
    at = seconds_read.last_cycle + TOD_READ_DELAY;
    if (tod_at(at, expected_seconds, expected_nanoseconds, expected_fraction) != 0)
      fail($sformatf("bench: %s: time of day not predictable", what));
    if (seconds != expected_seconds || nanoseconds != expected_nanoseconds || fraction != 32'(expected_fraction))
      fail($sformatf("%s: captured %0d s %0d ns fraction 0x%08x, expected %0d s %0d ns fraction 0x%06x (time of cycle %0d, %0d cycles after the last request word)",
                     what, seconds, nanoseconds, fraction, expected_seconds, expected_nanoseconds, expected_fraction, at,
                     TOD_READ_DELAY));
    note($sformatf("%s: captured %0d s %0d ns fraction 0x%06x", what, seconds, nanoseconds, fraction));
  endtask

  // Staggered delay measurement frames on every lane, both ways
  task automatic stamp_stream(int count);
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < count; i++) begin
          Frame frame;
          int none[$];
          int mep;
          mep = (l + 4 * i) % 12;
          frame = cfm_frame(i % 2 == 1 ? OPCODE_DMR : OPCODE_DMM, mep % 8, none, 64, 1'b0, mep, 0);
          frame.gaps[0] = i == 0 ? l + 3 * d : 0;
          send(d, l, frame);
        end
  endtask

  // Step of +999,999,999 ns with the counter at the given time in w + 3. A delay measurement frame on every
  // lane in both directions is accepted in w + 5 and carries the counter of w + 4.
  task automatic step_across_second(bit [31:0] seconds, bit [31:0] nanoseconds, bit [23:0] fraction,
                                    int carries);
    int lead;
    int step_cycle;
    longint unsigned start;
    longint unsigned sum;
    bit [31:0] expected_seconds;
    bit [31:0] expected_nanoseconds;
    bit [31:0] model_seconds;
    bit [31:0] model_nanoseconds;
    bit [23:0] model_fraction;
    int status;
    CfgRequest load;
    CfgRequest step;
    Frame frames[2][LANES];
    string what;
    what = $sformatf("step from %0d s %0d ns fraction 0x%06x", seconds, nanoseconds, fraction);
    note($sformatf("%s in w + 3", what));

    // Exact sum of w + 4, carried by whole seconds
    sum = (longint'(nanoseconds) << 24) + longint'(fraction) + longint'(DEFAULT_INCREMENT) +
          (64'd999_999_999 << 24);
    if (sum / SECOND_UNITS != 64'(carries))
      fail($sformatf("bench: %s carries %0d seconds, planned %0d", what, sum / SECOND_UNITS, carries));
    expected_seconds = seconds + 32'(sum / SECOND_UNITS);
    expected_nanoseconds = 32'((sum % SECOND_UNITS) >> 24);

    // Load so that the counter holds the chosen time in w + 3, with w lead cycles after the load's last word
    lead = 24;
    start = (longint'(nanoseconds) << 24) + longint'(fraction) - 64'(lead) * longint'(DEFAULT_INCREMENT);
    cfg_do(tod_write(0, seconds));
    cfg_do(tod_write(1, 32'(start >> 24)));
    cfg_do(tod_write(2, 32'(start[23:0])));
    load = tod_write(4, 32'h1);
    cfg_send(load);
    while (load.last_cycle < 0)
      tick();

    step = tod_write(5, 32'd999_999_999);
    cfg_send_data_at(step, load.last_cycle + lead);
    step_cycle = step.last_cycle;
    status = tod_at(step_cycle + 3, model_seconds, model_nanoseconds, model_fraction);
    if (status != 0 || {model_seconds, model_nanoseconds, model_fraction} != {seconds, nanoseconds, fraction})
      fail($sformatf("bench: %s: the model holds %0d s %0d ns fraction 0x%06x in w + 3", what, model_seconds,
                     model_nanoseconds, model_fraction));
    status = tod_at(step_cycle + TOD_STEP_DELAY, model_seconds, model_nanoseconds, model_fraction);
    if (status != 0 || {model_seconds, model_nanoseconds} != {expected_seconds, expected_nanoseconds})
      fail($sformatf("bench: %s: the model holds %0d s %0d ns in w + 4, the exact sum %0d s %0d ns", what,
                     model_seconds, model_nanoseconds, expected_seconds, expected_nanoseconds));
    note($sformatf("%s: last word in cycle %0d, expecting %0d s %0d ns in cycle %0d", what, step_cycle,
                   expected_seconds, expected_nanoseconds, step_cycle + TOD_STEP_DELAY));

    // Frames accepted in w + 5
    while (cycle < step_cycle + TOD_STEP_DELAY)
      tick();
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        Frame frame;
        int none[$];
        int opcode;
        state = lanes[d][l];
        if (state.queue.size() > 0 || state.current != null)
          fail($sformatf("bench: %s busy before the frames of w + 5", lane_name(d, l)));
        opcode = d == INGRESS && l % 2 == 1 ? OPCODE_DMR : OPCODE_DMM;
        frame = cfm_frame(opcode, l + 1, none, 64, 1'b0, l + 1, 0);
        frame.note = $sformatf("%s, w + 5 of the step in cycle %0d", frame.note, step_cycle);
        frames[d][l] = frame;
        send(d, l, frame);
      end
    check_capture($sformatf("capture after the %s", what));
    drain();

    // Counter of w + 4 as the frames of w + 5 carry it
    foreach (frames[d, l]) begin
      Frame frame;
      frame = frames[d][l];
      if (frame.accepted_cycle != step_cycle + TOD_STEP_DELAY + 1)
        fail($sformatf("bench: %s frame of the %s accepted in cycle %0d, planned %0d", lane_name(d, l), what,
                       frame.accepted_cycle, step_cycle + TOD_STEP_DELAY + 1));
      if (!frame.stamp_seen)
        fail($sformatf("%s: no time stamp on the %s frame accepted in w + 5", what, lane_name(d, l)));
      if (frame.stamp != {expected_seconds, expected_nanoseconds})
        fail($sformatf("%s: %s frame accepted in w + 5 stamped %0d s %0d ns, expected %0d s %0d ns", what,
                       lane_name(d, l), frame.stamp[63:32], frame.stamp[31:0], expected_seconds,
                       expected_nanoseconds));
    end
    note($sformatf("%s: %0d egress fields and %0d ingress stamps of cycle %0d read %0d s %0d ns", what, LANES,
                   LANES, step_cycle + TOD_STEP_DELAY + 1, expected_seconds, expected_nanoseconds));
  endtask

  task automatic run_config();
    CfgRequest request;
    bit [31:0] word;
    int mep_list[$];
    int none[$];
    start_up();
    cfg_gap_percent = 30;
    cfg_ready_percent = 60;

    note("config: identity and status");
    read_expect("identity read", 0, 0, 0, IDENTITY);
    read_expect("status read", 0, 0, 1, 32'h1, 32'h1);

    note("config: contexts written to all lanes and read back from each");
    mep_list = {20, 77, 128, 255, 0};
    foreach (mep_list[i]) begin
      word = i == 4 ? 32'h0 : $urandom;
      cfg_do(context_write(mep_list[i], word));
      for (int l = 0; l < LANES; l++)
        read_expect($sformatf("context read MEP %0d lane %0d", mep_list[i], l), 1, l, mep_list[i], word);
    end
    cfg_do(context_write(0, standard_context(0)));
    expect_status("context read from lane 3", cfg_header(1, 1, LANES, 20), 0, 1);
    expect_status("context read of MEP 256", cfg_header(1, 1, 0, 256), 0, 1);

    note("config: wrong lengths, unknown targets, addresses and opcodes");
    expect_status("context write of three words", cfg_header(2, 1, 0, 20), 2, 2);
    expect_status("context write without data", cfg_header(2, 1, 0, 20), 0, 2);
    expect_status("identity read with a data word", cfg_header(1, 0, 0, 0), 1, 2);
    for (int l = 0; l < LANES; l++)
      read_expect($sformatf("context read MEP 20 lane %0d after refused writes", l), 1, l, 20, context_model[20]);
    expect_status("read of target 6", cfg_header(1, 6, 0, 0), 0, 1);
    expect_status("read of target 15", cfg_header(1, 15, 0, 0), 0, 1);
    expect_status("read of register 0.2", cfg_header(1, 0, 0, 2), 0, 1);
    expect_status("read of register 4.6", cfg_header(1, 4, 0, 6), 0, 1);
    expect_status("read of register 5.2", cfg_header(1, 5, 0, 2), 0, 1);
    expect_status("read of transmit counter 2048", cfg_header(1, 2, 0, 2048), 0, 1);
    expect_status("read of receive counter 4095", cfg_header(1, 3, 0, 4095), 0, 1);
    expect_status("opcode 0", cfg_header(0, 0, 0, 0), 0, 1);
    expect_status("opcode 3", cfg_header(3, 0, 0, 0), 0, 1);
    expect_status("opcode 15", cfg_header(15, 0, 0, 0), 0, 1);
    read_expect("identity read after refused requests", 0, 0, 0, IDENTITY);

    note("config: counters written, read back and counting on");
    cfg_do(counter_write(EGRESS, 3 * 8 + 1, 32'h1234_5678));
    cfg_do(counter_read(EGRESS, 3 * 8 + 1));
    cfg_do(counter_write(INGRESS, 3 * 8 + 1, 32'hFFFF_FFFE));
    cfg_do(counter_read(INGRESS, 3 * 8 + 1));
    cfg_do(counter_write(EGRESS, 11 * 8 + 7, 32'hFFFF_FFFF));
    cfg_do(counter_read(EGRESS, 11 * 8 + 7));
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 2; i++) begin
        send(EGRESS, l, cfm_frame(OPCODE_LMM, 3, none, 64, 1'b0, 3, 1));
        send(INGRESS, l, cfm_frame(OPCODE_LMR, 3, none, 64, 1'b0, 3, 1));
        send(EGRESS, l, cfm_frame(OPCODE_LMR, 3, none, 80, 1'b0, 11, 7));
      end
    drain();
    settle_counters();

    note("config: time of day");
    read_expect("increment read", 4, 0, 3, DEFAULT_INCREMENT);
    send(EGRESS, 0, cfm_frame(OPCODE_DMM, 1, none, 64, 1'b0, 1, 0));
    drain();
    check_capture("capture after reset");
    check_capture("second capture");

    stamp_stream(40);
    tick(20);
    cfg_do(tod_write(0, 32'h6000_0000));
    cfg_do(tod_write(1, 32'd999_999_100));
    cfg_do(tod_write(2, 32'h0080_0000));
    cfg_do(tod_write(4, 32'h1));
    tick(10);
    cfg_do(tod_write(5, 32'd12345));
    tick(10);
    cfg_do(tod_write(5, -32'sd999_999_999));
    tick(10);
    cfg_do(tod_write(5, -32'sd5000));
    cfg_do(tod_write(4, 32'h2));
    drain();
    check_capture("capture after load and steps");

    note("config: increment changed to 10 ns under delay measurement frames");
    stamp_stream(10);
    tick(20);
    cfg_do(tod_write(3, 32'h0A00_0000));
    read_expect("increment read back", 4, 0, 3, 32'h0A00_0000);
    drain();
    check_capture("capture after the increment change");
    cfg_do(tod_write(0, 32'd7));
    cfg_do(tod_write(1, 32'd0));
    cfg_do(tod_write(2, 32'h0));
    cfg_do(tod_write(4, 32'h1));
    stamp_stream(20);
    drain();
    check_capture("capture with a 10 ns increment");
    cfg_do(tod_write(3, DEFAULT_INCREMENT));
    cfg_do(tod_write(4, 32'h1));
    stamp_stream(10);
    drain();
    check_capture("capture with the default increment again");

    note("config: steps of almost a second forward and back, from both ends of the nanoseconds range");
    cfg_do(tod_write(0, 32'd1000));
    cfg_do(tod_write(1, 32'd999_999_000));
    cfg_do(tod_write(2, 32'h0));
    cfg_do(tod_write(4, 32'h1));
    cfg_do(tod_write(5, 32'd999_999_999));
    stamp_stream(4);
    drain();
    check_capture("capture after a step of +999999999 ns near the top");
    cfg_do(tod_write(1, 32'd73_741_000));
    cfg_do(tod_write(4, 32'h1));
    cfg_do(tod_write(5, 32'd999_999_999));
    stamp_stream(4);
    drain();
    check_capture("capture after a step of +999999999 ns from 73741000 ns");
    cfg_do(tod_write(1, 32'd500));
    cfg_do(tod_write(4, 32'h1));
    cfg_do(tod_write(5, -32'sd999_999_999));
    stamp_stream(4);
    drain();
    check_capture("capture after a step of -999999999 ns near the bottom");

    // Timed steps need every word presented at once
    cfg_gap_percent = 0;
    cfg_ready_percent = 100;
    note("config: steps of +999999999 ns across a second, the sum from 2 x 10^9 up and just below it");
    read_expect("increment read before the steps", 4, 0, 3, DEFAULT_INCREMENT);
    step_across_second(32'd3_519_638_029, 32'd999_999_998, 24'h80_0000, 2);
    step_across_second(32'hFFFF_FFFF, 32'd999_999_993, 24'h00_0000, 2);
    step_across_second(32'd1000, 32'd999_999_999, 24'hFF_FFFF, 2);
    step_across_second(32'd1000, 32'd999_999_992, 24'h4D_E9BC, 1);

    note("config: walking ones, walking zeros and random words through a counter of every bank, both directions");
    for (int d = 0; d < 2; d++)
      for (int bank = 0; bank < 4; bank++) begin
        bit [31:0] words[$];
        int index;
        index = (8 + bank) * 8 + 5;
        for (int k = 0; k < 32; k++)
          words.push_back(32'h1 << k);
        for (int k = 0; k < 32; k++)
          words.push_back(~(32'h1 << k));
        repeat (4) words.push_back($urandom);
        foreach (words[i]) begin
          cfg_do(counter_write(d, index, words[i]));
          read_expect($sformatf("%s counter 0x%03x read after writing 0x%08x", direction_name(d), index, words[i]),
                      d == EGRESS ? 2 : 3, 0, index, words[i]);
        end
      end
    finish_run();
  endtask

  // Memory BIST as the user guide gives it: raise mbist_en with the inputs idle, read the status while the
  // test runs, wait for mbist_done, read the result while mbist_en is still high, then drop mbist_en
  task automatic bist_pass(string which, bit offer_frames);
    int took;
    int fell;
    bit [31:0] status;
    bit [31:0] failures;
    note($sformatf("%s: mbist_en raised", which));
    mbist_request = 1'b1;
    while (mbist_high_cycles == 0)
      tick();

    // Offer frames, which the lanes must refuse from the second cycle on
    if (offer_frames)
      for (int d = 0; d < 2; d++)
        for (int l = 0; l < LANES; l++)
          send(d, l, mixed_frame(64, 50, 0));

    // Status during the run
    tick(100);
    read_value($sformatf("%s status read while running", which), 5, 0, 0, status);
    if (status[1:0] != 2'b00 || mbist_done_cycle >= 0)
      fail($sformatf("%s: status 0x%08x while the BIST runs, expected done and fail low", which, status));

    while (mbist_done_cycle < 0) begin
      if (cycle - mbist_rise_cycle > BIST_CYCLES)
        fail($sformatf("%s: mbist_done not raised %0d cycles after mbist_en", which, BIST_CYCLES));
      tick();
    end
    took = mbist_done_cycle - mbist_rise_cycle;
    note($sformatf("%s: mbist_done %0d cycles after mbist_en rose, mbist_fail %0d", which, took, mbist_fail));
    if (took != BIST_CYCLES)
      fail($sformatf("%s: mbist_done %0d cycles after mbist_en rose, expected %0d", which, took, BIST_CYCLES));
    if (mbist_fail)
      fail($sformatf("%s: mbist_fail high", which));

    // Result while mbist_en is high
    read_expect($sformatf("%s status read", which), 5, 0, 0, 32'h1, 32'h3);
    read_value($sformatf("%s failure read", which), 5, 0, 1, failures);
    if (failures[8+LANES-1:0] != '0)
      fail($sformatf("%s: failure vector 0x%03x, expected no macro failing", which, failures[8+LANES-1:0]));
    if (!mbist_done || mbist_fail)
      fail($sformatf("%s: result changed while mbist_en is high", which));
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        LaneState state;
        state = lanes[d][l];
        state.queue.delete();
        state.current = null;
      end

    // Drop mbist_en, after which done falls and the result stays readable
    mbist_request = 1'b0;
    while (mbist_en)
      tick();
    fell = 0;
    while (mbist_done) begin
      if (fell++ > 2)
        fail($sformatf("%s: mbist_done still high %0d cycles after mbist_en fell", which, fell));
      tick();
    end
    note($sformatf("%s: mbist_done fell %0d cycles after mbist_en was first seen low", which, fell));
    read_expect($sformatf("%s status read after mbist_en fell", which), 5, 0, 0, 32'h0, 32'h3);
    read_expect($sformatf("%s failure read after mbist_en fell", which), 5, 0, 1, 32'h0, (32'h1 << (8 + LANES)) - 1);
    tick(20);
  endtask

  task automatic run_mbist();
    start_up();
    note("mbist: traffic before the BIST");
    background_traffic(8);
    drain();
    settle_counters();
    if (mbist_done || mbist_fail)
      fail("mbist_done or mbist_fail high before the BIST ran");
    read_expect("BIST status read before the first BIST", 5, 0, 0, 32'h0, 32'h3);
    bist_pass("first BIST", 1'b1);
    bist_pass("second BIST, without a reset", 1'b0);

    // Reset at the minimum length before functional use
    core_reset(4);
    wait_initialised();
    read_expect("BIST status read after the reset", 5, 0, 0, 32'h0, 32'h3);
    program_contexts();
    note("mbist: traffic after the reset");
    background_traffic(10);
    finish_run();
  endtask

  function automatic Frame cut(Frame frame, int keep, int length_field);
    while (frame.bytes.size() > keep)
      void'(frame.bytes.pop_back());
    frame.gaps.delete();
    repeat (frame.beats()) frame.gaps.push_back(0);
    frame.length_field = length_field;
    frame.note = {frame.note, $sformatf(", %0d bytes sent, length field %0d", keep, length_field)};
    return frame;
  endfunction

  task automatic run_truncation();
    int none[$];
    int two[$];
    note("truncation: frames whose end disagrees with qm_tx_len");
    two = {32'h88A8, 32'h8100};
    start_up();
    send(EGRESS, 0, cfm_frame(OPCODE_DMM, 1, none, 64, 1'b0, 1, 0));
    drain();
    for (int pass = 0; pass < 2; pass++)
      for (int l = 0; l < LANES; l++) begin
        int mep;
        Frame frame;
        mep = l + 1;
        send(EGRESS, l, cut(cfm_frame(OPCODE_DMR, mep % 8, two, 64, 1'b0, mep, 0), 48, 64));
        repeat (4) send(EGRESS, l, cfm_frame(OPCODE_LMM, mep % 8, none, 64, 1'b0, mep, 0));
        frame = cut(cfm_frame(OPCODE_LMM, mep % 8, none, 70, 1'b0, mep, 0), 70, 65);
        frame.gaps[4] = 5;
        send(EGRESS, l, frame);
        repeat (2) send(EGRESS, l, cfm_frame(OPCODE_LMM, mep % 8, none, 64, 1'b0, mep, 0));
        send(EGRESS, l, cut(cfm_frame(OPCODE_LMM, mep % 8, none, 64, 1'b0, mep, 0), 64, 80));
        send(EGRESS, l, cut(cfm_frame(OPCODE_LMR, mep % 8, none, 68, 1'b0, mep, 0), 68, 66));
        send(EGRESS, l, cut(cfm_frame(OPCODE_DMM, mep % 8, none, 62, 1'b0, mep, 0), 62, 64));
        send(EGRESS, l, cut(cfm_frame(OPCODE_DMM, mep % 8, none, 80, 1'b0, mep, 0), 80, 64));
        send(EGRESS, l, cut(cfm_frame(OPCODE_LMM, mep % 8, two, 140, 1'b1, mep, 0), 140, 129));
        send(EGRESS, l, cut(plain_frame(64, none, 1'b0, mep, 0), 64, 80));
        send(EGRESS, l, cut(cfm_frame(OPCODE_LMM, mep % 8, none, 64, 1'b0, mep, 0), 64, 60));
        send(EGRESS, l, cfm_frame(OPCODE_LMM, mep % 8, none, 130, 1'b0, mep, 0));
        send(EGRESS, l, cfm_frame(OPCODE_DMR, mep % 8, two, 131, 1'b1, mep, 0));
        repeat (2) send(EGRESS, l, cfm_frame(OPCODE_LMM, mep % 8, none, 64, 1'b0, mep, 0));
        if (pass == 0)
          drain();
      end
    finish_run();
  endtask

  // Test mode. Which group clocks a flop is decided by the layout, so these checks hold for any grouping:
  // the design ignores core_clk, the test reset closes every group, outputs move only on rising edges of
  // test_clk, a registered lane output always on the same group's edges, and pipelines flush.
  localparam int LANE_OUTPUT_BITS = 135;
  localparam int REGISTERED_BITS = 2 * LANES * LANE_OUTPUT_BITS;
  localparam int OTHER_BITS = 3 * LANES + 96 * LANES + 37 + 16;

  typedef enum int {WATCH_OFF, WATCH_FROZEN, WATCH_EDGES} watch_e;

  wire [REGISTERED_BITS-1:0] registered_outputs;
  wire [OTHER_BITS-1:0] other_outputs;
  wire [2*LANES-1:0] lane_valids;
  wire [5*LANES+2:0] handshakes;

  for (genvar d = 0; d < 2; d++) begin : g_watch_direction
    for (genvar l = 0; l < LANES; l++) begin : g_watch_lane
      assign registered_outputs[LANE_OUTPUT_BITS*(LANES*d + l) +: LANE_OUTPUT_BITS] =
        {out_valid[d][l], out_sop[d][l], out_eop[d][l], out_empty[d][l], out_data[d][l]};
      assign lane_valids[LANES*d + l] = out_valid[d][l];
    end
  end
  assign other_outputs = {qm_tx_ready, up_rx_ready, cl_rx_ready, qm_rx_stamp_valid, qm_rx_stamp, cfg_in_ready,
                          cfg_out_valid, cfg_out_data, cfg_out_last, mbist_done, mbist_fail, scan_out};
  assign handshakes = {qm_tx_ready, up_rx_ready, cl_rx_ready, qm_rx_stamp_valid, lane_valids, cfg_in_ready,
                       cfg_out_valid, mbist_done};

  watch_e watch_mode = WATCH_OFF;
  string watch_why = "";
  bit [REGISTERED_BITS-1:0] registered_previous;
  bit [OTHER_BITS-1:0] other_previous;
  int registered_group [REGISTERED_BITS];
  int registered_changes = 0;
  int groups_seen [4];
  bit [1:0] phase_before_rise = '0;

  function automatic string registered_name(int index);
    int unit;
    int place;
    string field;
    unit = index / LANE_OUTPUT_BITS;
    place = index % LANE_OUTPUT_BITS;
    if (place == 134)
      field = "valid";
    else if (place == 133)
      field = "sop";
    else if (place == 132)
      field = "eop";
    else if (place >= 128)
      field = $sformatf("empty[%0d]", place - 128);
    else
      field = $sformatf("data[%0d]", place);
    return $sformatf("%s output %s", lane_name(unit / LANES, unit % LANES), field);
  endfunction

  function automatic void watch(watch_e mode, string why);
    watch_mode = mode;
    watch_why = why;
    registered_previous = registered_outputs;
    other_previous = other_outputs;
  endfunction

  // The group that the coming rising edge clocks
  always @(negedge test_clk)
    phase_before_rise = scan_phase;

  always @(registered_outputs or other_outputs)
    if (watch_mode != WATCH_OFF)
      output_change();

  function automatic void output_change();
    bit [REGISTERED_BITS-1:0] moved;
    int group;
    moved = registered_outputs ^ registered_previous;
    if (watch_mode == WATCH_FROZEN) begin
      for (int i = 0; i < REGISTERED_BITS; i++)
        if (moved[i])
          fail($sformatf("test mode: %s changed %s", registered_name(i), watch_why));
      if (other_outputs != other_previous)
        fail($sformatf("test mode: outputs changed %s (readies, stamps, configuration or BIST: %0x to %0x)",
                       watch_why, other_previous, other_outputs));
    end else begin
      if ($realtime != test_rise_time)
        fail($sformatf("test mode: an output changed at %.3f ns, %.3f ns after the last rising edge of test_clk, %s",
                       $realtime, $realtime - test_rise_time, watch_why));
      group = int'(phase_before_rise);
      for (int i = 0; i < REGISTERED_BITS; i++)
        if (moved[i]) begin
          registered_changes++;
          if (registered_group[i] < 0) begin
            registered_group[i] = group;
            groups_seen[group]++;
          end else if (registered_group[i] != group) begin
            fail($sformatf("test mode: %s changed on an edge of group %0d, earlier on edges of group %0d only",
                           registered_name(i), group, registered_group[i]));
          end
        end
    end
    registered_previous = registered_outputs;
    other_previous = other_outputs;
  endfunction

  // Only the bench may break this rule, so it is a check on the bench's own stimulus
  always @(scan_en or core_rst_n)
    if (scan_mode && test_mode_hold) begin
      if ($realtime - test_edge_time < STOPPED_NS)
        fail($sformatf("bench: scan_en or core_rst_n changed %.1f ns after an edge of test_clk", $realtime - test_edge_time));
      static_change_time = $realtime;
    end

  // Run test_clk from a stop for whole cycles and stop it again, low
  task automatic test_clock_run(int count);
    test_clock_stopped = 1'b0;
    repeat (count) @(negedge test_clk);
    test_clock_stopped = 1'b1;
  endtask

  task automatic check_handshakes_low(string when);
    if (handshakes != '0)
      fail($sformatf("test mode: readies, valids, stamps or mbist_done %0x %s, expected all low", handshakes, when));
  endtask

  task automatic check_valids_low(string when);
    if (lane_valids != '0 || qm_rx_stamp_valid != '0 || cfg_out_valid || mbist_done)
      fail($sformatf("test mode: lane valids %0b, stamp valids %0b, cfg_out_valid %0d, mbist_done %0d %s, expected all low",
                     lane_valids, qm_rx_stamp_valid, cfg_out_valid, mbist_done, when));
  endtask

  task automatic run_testmode();
    bit [2*LANES-1:0] frozen_valids;
    int none[$];
    int waited;
    start_up();
    read_expect("identity read before test mode", 0, 0, 0, IDENTITY);
    read_expect("status read before test mode", 0, 0, 1, 32'h1, 32'h1);

    // Stop the clocks with beats in flight on every lane
    note("testmode: back-to-back frames on every lane, then test mode with beats in flight");
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 8; i++)
          send(d, l, i % 2 == 0 ? measured_frame(64, 1'b0) : plain_frame(80, none, 1'b0, l, 0));
    waited = 0;
    while ($countones(lane_valids) < 2 * LANES - 1 || waited < 24) begin
      if (waited++ > 200)
        fail("bench: lanes never busy enough to enter test mode with beats in flight");
      tick();
    end
    @(negedge core_clk);
    test_mode_hold = 1'b1;
    frozen_valids = lane_valids;
    for (int d = 0; d < 2; d++)
      for (int l = 0; l < LANES; l++) begin
        in_valid[d][l] = 1'b0;
        sink_ready[d][l] = 1'b1;
      end
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    core_clock_stopped = 1'b1;
    test_clock_stopped = 1'b1;
    #(STOP_WAIT_NS);
    scan_mode = 1'b1;
    #(STOP_WAIT_NS);
    note($sformatf("test mode: scan_mode high with both clocks stopped, lane output valids %b", frozen_valids));

    // Core clock deselected, with the phase counter stopped in each of its four states in turn
    foreach (registered_group[i])
      registered_group[i] = -1;
    core_clock_stopped = 1'b0;
    for (int step = 0; step < 4; step++) begin
      watch(WATCH_FROZEN, $sformatf("while only core_clk ran in test mode, scan_phase %0d", scan_phase));
      #(12 * core_period);
      watch(WATCH_EDGES, "in a single test_clk cycle");
      test_clock_run(1);
    end

    // Test reset closes every group
    test_rst_n = 1'b0;
    watch(WATCH_FROZEN, "while test_clk ran with test_rst_n low");
    test_clock_run(12);
    if (scan_phase != 2'd0)
      fail($sformatf("test mode: scan_phase %0d in the test reset", scan_phase));
    note("test mode: outputs held while only core_clk ran and while the test reset was held");

    // Capture with idle inputs until every pipeline has flushed
    test_clock_stopped = 1'b0;
    @(negedge test_clk);
    test_rst_n = 1'b1;
    watch(WATCH_EDGES, "in capture");
    repeat (4 * (2 * EGRESS_LATENCY + 8)) @(negedge test_clk);
    test_clock_stopped = 1'b1;
    check_valids_low("after capture with idle inputs");
    note($sformatf("test mode: pipelines flushed in capture, %0d registered output changes on groups %0d %0d %0d %0d",
                   registered_changes, groups_seen[0], groups_seen[1], groups_seen[2], groups_seen[3]));

    // Shift, with scan_en changed only while test_clk is stopped
    #(STOP_WAIT_NS);
    scan_en = 1'b1;
    #(STOP_WAIT_NS);
    watch(WATCH_EDGES, "in shift");
    test_clock_run(256);
    #(STOP_WAIT_NS);
    scan_en = 1'b0;
    #(STOP_WAIT_NS);
    note($sformatf("test mode: 64 shift cycles of every group, %0d registered output changes", registered_changes));

    // Core reset, which test mode takes unsynchronized and without a clock edge
    watch(WATCH_OFF, "");
    core_rst_n = 1'b0;
    #1;
    check_handshakes_low("at once on core_rst_n in test mode");
    #(STOP_WAIT_NS);
    test_clock_stopped = 1'b0;
    repeat (8) begin
      @(negedge test_clk);
      check_handshakes_low("with core_rst_n low in test mode");
    end
    test_clock_stopped = 1'b1;
    #(STOP_WAIT_NS);
    core_rst_n = 1'b1;
    #(STOP_WAIT_NS);
    watch(WATCH_EDGES, "after the core reset in test mode");
    test_clock_stopped = 1'b0;
    repeat (4 * (2 * EGRESS_LATENCY + 8)) begin
      @(negedge test_clk);
      check_valids_low("with idle inputs after the core reset in test mode");
    end
    test_clock_stopped = 1'b1;
    watch(WATCH_OFF, "");
    for (int i = 0; i < REGISTERED_BITS; i++)
      if (frozen_valids[i / LANE_OUTPUT_BITS] && i % LANE_OUTPUT_BITS == LANE_OUTPUT_BITS - 1 && registered_group[i] < 0)
        fail($sformatf("test mode: %s was high when test mode began and never fell", registered_name(i)));
    note($sformatf("test mode: core reset held every ready and valid low, %0d registered outputs on groups %0d %0d %0d %0d",
                   groups_seen[0] + groups_seen[1] + groups_seen[2] + groups_seen[3], groups_seen[0],
                   groups_seen[1], groups_seen[2], groups_seen[3]));

    // Back to functional mode, reset at the minimum length and traffic through every lane
    core_clock_stopped = 1'b1;
    #(STOP_WAIT_NS);
    scan_mode = 1'b0;
    rst_request_n = 1'b0;
    core_rst_n = 1'b0;
    #(STOP_WAIT_NS);
    test_mode_hold = 1'b0;
    core_clock_stopped = 1'b0;
    test_clock_stopped = 1'b0;
    core_reset(4);
    wait_initialised();
    read_expect("identity read after test mode", 0, 0, 0, IDENTITY);
    read_expect("status read after test mode", 0, 0, 1, 32'h1, 32'h1);
    program_contexts();
    note("testmode: functional traffic after test mode");
    background_traffic(10);
    finish_run();
  endtask

  task automatic run_vectors();
    string path;
    int file;
    int index;
    int frames;
    bit [135:0] record;
    bit [31:0] final_count [int];
    bit tod_seen;
    bit [31:0] tod_seconds;
    bit [31:0] tod_nanoseconds;
    CfgRequest last;
    Frame loaded[$];
    Frame frame;
    path = "tests/cases/egress_vectors.memh";
    void'($value$plusargs("vectors=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);
    note($sformatf("vectors: reading %s", path));

    rst_request_n = 1'b0;
    fork
      test_reset(6);
    join_none
    core_reset(8);
    wait_initialised();

    tod_seen = 1'b0;
    frame = null;
    frames = 0;
    last = null;
    for (index = 0; index < 8192; index++) begin
      record = vectors[index];
      case (record[135:132])
        4'h6: begin
          last = context_write(int'(record[7:0]), record[63:32]);
          cfg_send(last);
        end
        4'h7: begin
          tod_seen = 1'b1;
          tod_seconds = record[63:32];
          tod_nanoseconds = record[31:0];
        end
        4'h1: begin
          bytes_t empty_frame;
          int key;
          int mep;
          int prio;
          string name;
          mep = int'(record[111:104]);
          prio = int'(record[98:96]);
          name = $sformatf("vector frame %0d", frames);
          frame = new(empty_frame, mep, prio, name);
          frame.length_field = int'(record[127:112]);
          key = int'({record[111:104], record[98:96]});
          final_count[key] = record[95:64];
          loaded.push_back(frame);
          frames++;
        end
        4'h2, 4'h3: begin
          if (frame == null)
            fail($sformatf("vector record %0d: beat before any frame header", index));
          for (int k = 0; k < (record[135:132] == 4'h3 ? 16 - int'(record[131:128]) : 16); k++)
            frame.bytes.push_back(record[127 - 8*k -: 8]);
        end
        4'h4, 4'h5: begin
          if (frame == null)
            fail($sformatf("vector record %0d: expected beat before any frame header", index));
          frame.vector_data.push_back(record[127:0]);
          frame.vector_eop.push_back(record[135:132] == 4'h5);
          frame.vector_empty.push_back(record[135:132] == 4'h5 ? record[131:128] : 4'h0);
        end
        4'hF: break;
        default: fail($sformatf("vector record %0d has kind 0x%0x", index, record[135:132]));
      endcase
    end
    if (index >= 8192)
      fail("vector file has no end record");
    if (frames == 0)
      fail("vector file has no frames");
    note($sformatf("vectors: %0d frames", frames));
    if (last != null)
      cfg_wait(last);
    if (tod_seen) begin
      cfg_do(tod_write(3, 32'h0));
      cfg_do(tod_write(0, tod_seconds));
      cfg_do(tod_write(1, tod_nanoseconds));
      cfg_do(tod_write(2, 32'h0));
      cfg_do(tod_write(4, 32'h1));
    end
    vector_mode = 1'b1;
    foreach (loaded[i]) begin
      loaded[i].gaps.delete();
      repeat (loaded[i].beats()) loaded[i].gaps.push_back(0);
      if (loaded[i].vector_data.size() != loaded[i].beats())
        fail($sformatf("vector frame %0d has %0d input beats and %0d expected beats", i, loaded[i].beats(),
                       loaded[i].vector_data.size()));
      send(EGRESS, 0, loaded[i]);
    end
    drain();
    foreach (final_count[key])
      read_expect($sformatf("transmit counter MEP %0d prio %0d against the vector count", key >> 3, key % 8), 2, 0,
                  key, final_count[key]);
    if (vector_frames_checked != frames)
      fail($sformatf("%0d of %0d vector frames checked", vector_frames_checked, frames));
    note($sformatf("vectors: %0d frames matched beat by beat", vector_frames_checked));
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // Assert both resets just after time zero so that they act before the first clock edge
    core_rst_n = 1'b1;
    test_rst_n = 1'b1;
    rst_request_n = test_name == "resets";
    tod_restart(0);
    if (test_name != "resets")
      fork
        #1 begin
          core_rst_n = 1'b0;
          test_rst_n = 1'b0;
        end
      join_none
    case (test_name)
      "mbist": cycle_limit = 80000;
      "resets": cycle_limit = 120000;
      "config", "vectors", "backpressure": cycle_limit = 20000;
      default: cycle_limit = 12000;
    endcase
    $display("[0] test %s, seed %0d, core clock period %.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "contention": run_contention();
      "gaps": run_gaps();
      "backpressure": run_backpressure();
      "ingress": run_ingress();
      "tags": run_tags();
      "resets": run_resets();
      "config": run_config();
      "mbist": run_mbist();
      "truncation": run_truncation();
      "vectors": run_vectors();
      "testmode": run_testmode();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
