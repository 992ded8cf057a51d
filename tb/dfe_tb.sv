`timescale 1ns/1ps

package dfe_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_EVI_BASE  = 16'h000C;
  localparam logic [15:0] ADDR_ESI_BASE  = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0014;
  localparam logic [15:0] ADDR_READ_DATA = 16'h0018;
  localparam logic [15:0] ADDR_STAGE     = 16'h0020;
  localparam logic [15:0] ADDR_CREDIT    = 16'h0040;

  localparam logic [31:0] ID_VALUE       = 32'hDFE0_0008;
  localparam logic [31:0] COMMAND_MASK   = 32'hFDFF_000F;

  // STATUS bits
  localparam int STATUS_READ_BUSY      = 0;
  localparam int STATUS_READ_DONE      = 1;
  localparam int STATUS_READ_OVERRUN   = 2;
  localparam int STATUS_BAD_COMMAND    = 3;
  localparam int STATUS_RESET_SEEN     = 4;
  localparam int STATUS_CREDITS_LOADED = 5;

  // Table codes
  localparam int TABLE_EVI     = 0;
  localparam int TABLE_ESI     = 1;
  localparam int TABLE_SEGMENT = 2;
  localparam int TABLE_GROUP   = 3;
  localparam int TABLE_MAC     = 4;
  localparam int TABLE_ALIAS   = 5;

  // Result kinds
  localparam logic [1:0] KIND_DROP       = 2'd0;
  localparam logic [1:0] KIND_FLOOD      = 2'd1;
  localparam logic [1:0] KIND_PSEUDOWIRE = 2'd2;
  localparam logic [1:0] KIND_PASS       = 2'd3;

  // Functions here are pure and carry no_inline_task, so Verilator compiles each once rather than at
  // every call. Loops in the bench carry unroll_disable for the same reason: with every call and every
  // loop of constant bound expanded, the bench took many minutes to compile.

  // TABLE GEOMETRY
  function automatic int table_rows(input int code);
    /*verilator no_inline_task*/
    case (code)
      TABLE_EVI:     return 512;
      TABLE_ESI:     return 64;
      TABLE_SEGMENT: return 64;
      TABLE_GROUP:   return 512;
      TABLE_MAC:     return 512;
      TABLE_ALIAS:   return 256;
      default:       return 0;
    endcase
  endfunction

  function automatic int table_width(input int code);
    /*verilator no_inline_task*/
    case (code)
      TABLE_EVI:     return 32;
      TABLE_ESI:     return 21;
      TABLE_SEGMENT: return 28;
      default:       return 128;
    endcase
  endfunction

  function automatic int table_words(input int code);
    /*verilator no_inline_task*/
    return table_width(code) > 32 ? 4 : 1;
  endfunction

  // Edge of the slot at which the lane writes the table
  function automatic int write_edge(input int code);
    /*verilator no_inline_task*/
    case (code)
      TABLE_SEGMENT, TABLE_GROUP, TABLE_ALIAS: return 4;
      default:                                 return 2;
    endcase
  endfunction

  function automatic string table_name(input int code);
    /*verilator no_inline_task*/
    case (code)
      TABLE_EVI:     return "EVI";
      TABLE_ESI:     return "ESI";
      TABLE_SEGMENT: return "segment";
      TABLE_GROUP:   return "group/DF";
      TABLE_MAC:     return "MAC";
      TABLE_ALIAS:   return "alias";
      default:       return "config";
    endcase
  endfunction

  function automatic logic [127:0] width_mask(input int code);
    /*verilator no_inline_task*/
    int width = table_width(code);
    if (width == 128)
      return '1;
    return (128'd1 << width) - 128'd1;
  endfunction

  function automatic logic [31:0] row_word(input int code, input logic [127:0] row, input int word);
    /*verilator no_inline_task*/
    logic [127:0] masked = row & width_mask(code);
    return masked[32*word +: 32];
  endfunction

  // CHECK REPORTING
  function automatic void report_failure(input string message);
    /*verilator no_inline_task*/
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic string bit_numbers(input logic [31:0] bits);
    /*verilator no_inline_task*/
    string text = "";
    /*verilator unroll_disable*/
    for (int index = 31; index >= 0; index--)
      if (bits[index] !== 1'b0)
        text = {text, text == "" ? "" : " ", $sformatf("%0d", index)};
    return text;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [63:0] xorshift_step(input logic [63:0] state);
    /*verilator no_inline_task*/
    logic [63:0] next = state ^ (state >> 12);
    next ^= next << 25;
    next ^= next >> 27;
    return next;
  endfunction

  // MAC HASH
  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    /*verilator no_inline_task*/
    logic [15:0] doubled = {value, value};
    return doubled[15 - amount -: 8];
  endfunction

  function automatic logic [7:0] mac_hash0(input logic [47:0] mac);
    /*verilator no_inline_task*/
    return mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40];
  endfunction

  function automatic logic [7:0] mac_hash1(input logic [47:0] mac);
    /*verilator no_inline_task*/
    return mac[7:0] ^ rotl8(mac[15:8], 1) ^ rotl8(mac[23:16], 2) ^ rotl8(mac[31:24], 3)
         ^ rotl8(mac[39:32], 4) ^ rotl8(mac[47:40], 5);
  endfunction

  // DESCRIPTORS
  function automatic logic [111:0] core_descriptor(input bit esi_present, input logic [19:0] evi_label,
                                                   input logic [19:0] esi_label, input logic [53:0] reserved,
                                                   input logic [15:0] digest);
    /*verilator no_inline_task*/
    return {1'b0, esi_present, evi_label, esi_label, reserved, digest};
  endfunction

  function automatic logic [111:0] access_descriptor(input logic [8:0] instance_id, input logic [47:0] mac,
                                                     input logic [31:0] upstream, input logic [5:0] reserved,
                                                     input logic [15:0] digest);
    /*verilator no_inline_task*/
    return {1'b1, instance_id, mac, upstream, reserved, digest};
  endfunction

  // TABLE ENTRIES
  function automatic logic [31:0] evi_entry(input bit valid, input logic [8:0] instance_id,
                                            input logic [15:0] flood_pointer, input logic [5:0] flags);
    /*verilator no_inline_task*/
    return {valid, instance_id, flood_pointer, flags};
  endfunction

  function automatic logic [20:0] esi_entry(input bit valid, input logic [13:0] reserved, input logic [5:0] segment);
    /*verilator no_inline_task*/
    return {valid, reserved, segment};
  endfunction

  function automatic logic [27:0] segment_entry(input bit state, input bit mode, input logic [27:0] reserved);
    /*verilator no_inline_task*/
    logic [27:0] entry = reserved;
    entry[7] = state;
    entry[0] = mode;
    return entry;
  endfunction

  function automatic logic [63:0] mac_entry(input bit valid, input bit instance_8, input logic [47:0] mac,
                                            input logic [7:0] remote_segment, input logic [5:0] reserved);
    /*verilator no_inline_task*/
    return {valid, instance_8, mac, remote_segment, reserved};
  endfunction

  // RESULTS
  function automatic logic [95:0] drop_result(input logic [2:0] reason);
    /*verilator no_inline_task*/
    logic [95:0] result = '0;
    result[2:0] = reason;
    return result;
  endfunction

  function automatic logic [95:0] flood_result(input bit src_present, input logic [5:0] src_segment,
                                               input bit src_mode, input logic [5:0] flags,
                                               input logic [15:0] flood_pointer, input logic [63:0] mask);
    /*verilator no_inline_task*/
    return {KIND_FLOOD, src_present, src_segment, src_mode, flags, flood_pointer, mask};
  endfunction

  function automatic logic [95:0] pass_result(input bit mac_hit, input logic [31:0] upstream);
    /*verilator no_inline_task*/
    logic [95:0] result = '0;
    result[95:94] = KIND_PASS;
    result[32] = mac_hit;
    result[31:0] = upstream;
    return result;
  endfunction

  function automatic logic [95:0] pseudowire_result(input logic [3:0] live_count, input logic [2:0] member,
                                                    input logic [7:0] remote_segment, input logic [14:0] pseudowire);
    /*verilator no_inline_task*/
    logic [95:0] result = '0;
    result[95:94] = KIND_PSEUDOWIRE;
    result[29:26] = live_count;
    result[25:23] = member;
    result[22:15] = remote_segment;
    result[14:0] = pseudowire;
    return result;
  endfunction

  // ALIAS SELECTION
  function automatic int live_members(input logic [127:0] alias_row);
    /*verilator no_inline_task*/
    int count = 0;
    for (int member = 0; member < 8; member++)
      count += int'(alias_row[16*member + 15]);
    return count;
  endfunction

  function automatic logic [95:0] alias_select(input logic [127:0] alias_row, input logic [15:0] digest,
                                               input logic [7:0] remote_segment, input logic [31:0] upstream);
    /*verilator no_inline_task*/
    int live = live_members(alias_row);
    int skip;
    if (live == 0)
      return pass_result(1'b1, upstream);
    skip = int'(digest) % live;
    for (int member = 0; member < 8; member++) begin
      if (alias_row[16*member + 15]) begin
        if (skip == 0)
          return pseudowire_result(4'(live), 3'(member), remote_segment, alias_row[16*member +: 15]);
        skip--;
      end
    end
    return '0;
  endfunction

endpackage

module dfe_tb;
  import dfe_tb_pkg::*;

  localparam int LANES       = 8;
  localparam int SCAN_WIDTH  = 4 + 8 * LANES;
  localparam int LATENCY     = 8;
  localparam int RING        = 32;
  localparam int MAX_RECORDS = 4096;
  localparam int TEST_STREAM = LANES;
  localparam int REG_TIMEOUT = 400;     // reg_clk cycles for one handshake phase
  localparam int READ_POLLS  = 40;

  // Traffic profiles
  localparam int PROFILE_IDLE        = 0;
  localparam int PROFILE_MIXED       = 1;
  localparam int PROFILE_CORE        = 2;
  localparam int PROFILE_ACCESS      = 3;
  localparam int PROFILE_EVI_BANK0   = 4;
  localparam int PROFILE_EVI_BANK1   = 5;
  localparam int PROFILE_ESI         = 6;
  localparam int PROFILE_GROUP_BANK0 = 7;
  localparam int PROFILE_GROUP_BANK1 = 8;
  localparam int PROFILE_SEGMENT     = 9;
  localparam int PROFILE_ALIAS       = 10;
  localparam int PROFILE_CASE        = 11;
  localparam int PROFILE_MISS        = 12;

  // Write windows
  localparam int WINDOW_TABLE    = 0;   // table write, exactly one slot
  localparam int WINDOW_CONFIG   = 1;   // EVI_BASE or ESI_BASE write, exactly one slot
  localparam int WINDOW_MAYBE    = 2;   // table write cut by a register reset, at most one slot
  localparam int WINDOW_OPTIONAL = 3;   // rejected command, slot allowed but nothing changes
  localparam int WINDOW_CUT      = 4;   // table write cut by a core reset, stored once read back

  // DUT PORTS
  logic                  core_clk;
  logic                  core_rst_n;
  logic [LANES-1:0]      desc_valid;
  logic [112*LANES-1:0]  desc_data;
  logic [LANES-1:0]      desc_ready;
  logic [LANES-1:0]      res_valid;
  logic [96*LANES-1:0]   res_data;
  logic [LANES-1:0]      res_credit;
  logic                  reg_clk;
  logic                  reg_rst_n;
  logic                  reg_req;
  logic                  reg_we;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  dfe_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  real   core_high_ns;
  real   core_low_ns;
  real   reg_phase_ns;
  real   reg_period_ns;
  real   watchdog_ns;
  longint cycle;
  real   core_edge_ns;
  string phase_label;   // names the case under way in every failure

  // CHECK REPORTING
  function automatic void fail(input string message);
    if (phase_label != "")
      report_failure($sformatf("%s: %s (test %s, core cycle %0d)", phase_label, message, test_name, cycle));
    else
      report_failure($sformatf("%s (test %s, core cycle %0d)", message, test_name, cycle));
  endfunction

  // RANDOM STREAMS
  // One stream per lane sender and one for the test, so traffic does not shift with test timing.
  logic [63:0] random_state [LANES+1];

  function automatic logic [63:0] random64(input int stream);
    random_state[stream] = xorshift_step(random_state[stream]);
    return random_state[stream] * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random64(stream) % 64'(limit));
  endfunction

  function automatic int pick(input int limit);
    return random_below(TEST_STREAM, limit);
  endfunction

  function automatic logic [127:0] random128(input int stream);
    return {random64(stream), random64(stream)};
  endfunction

  // SHADOW TABLES
  // Updated at the write's slot, so they hold what a descriptor accepted now must see.
  logic [31:0]  evi_table     [512];
  logic [20:0]  esi_table     [64];
  logic [27:0]  segment_table [64];
  logic [127:0] group_table   [512];
  logic [127:0] mac_table     [512];
  logic [127:0] alias_table   [256];
  bit           evi_written     [512];
  bit           esi_written     [64];
  bit           segment_written [64];
  bit           group_written   [512];
  bit           mac_written     [512];
  bit           alias_written   [256];
  logic [63:0]  segment_enable;
  logic [19:0]  lookup_evi_base;
  logic [19:0]  lookup_esi_base;
  bit           reference_unwritten;

  function automatic logic [127:0] shadow_row(input int code, input int row);
    case (code)
      TABLE_EVI:     return 128'(evi_table[row % 512]);
      TABLE_ESI:     return 128'(esi_table[row % 64]);
      TABLE_SEGMENT: return 128'(segment_table[row % 64]);
      TABLE_GROUP:   return group_table[row % 512];
      TABLE_MAC:     return mac_table[row % 512];
      TABLE_ALIAS:   return alias_table[row % 256];
      default:       return '0;
    endcase
  endfunction

  function automatic void shadow_store(input int code, input int row, input logic [127:0] data);
    int index = row % table_rows(code);
    case (code)
      TABLE_EVI: begin
        evi_table[index] = data[31:0];
        evi_written[index] = 1'b1;
      end
      TABLE_ESI: begin
        esi_table[index] = data[20:0];
        esi_written[index] = 1'b1;
      end
      TABLE_SEGMENT: begin
        segment_table[index] = data[27:0];
        segment_written[index] = 1'b1;
        segment_enable[index] = data[7];
      end
      TABLE_GROUP: begin
        group_table[index] = data;
        group_written[index] = 1'b1;
      end
      TABLE_MAC: begin
        mac_table[index] = data;
        mac_written[index] = 1'b1;
      end
      TABLE_ALIAS: begin
        alias_table[index] = data;
        alias_written[index] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // REFERENCE LOOKUP
  function automatic logic [95:0] reference_core(input logic [111:0] descriptor);
    logic [19:0]  evi_label   = descriptor[109:90];
    logic [19:0]  esi_label   = descriptor[89:70];
    bit           esi_present = descriptor[110];
    logic [19:0]  evi_index   = evi_label - lookup_evi_base;
    logic [19:0]  esi_index   = esi_label - lookup_esi_base;
    logic [31:0]  evi;
    logic [20:0]  esi;
    logic [127:0] group;
    logic [63:0]  mask;
    bit           src_present = 1'b0;
    logic [5:0]   src_segment = '0;
    bit           src_mode    = 1'b0;

    if (evi_label < lookup_evi_base || evi_index >= 20'd512)
      return drop_result(3'd1);
    if (!evi_written[evi_index[8:0]])
      reference_unwritten = 1'b1;
    evi = evi_table[evi_index[8:0]];
    if (!evi[31])
      return drop_result(3'd2);

    if (esi_present) begin
      if (esi_label < lookup_esi_base || esi_index >= 20'd64)
        return drop_result(3'd3);
      if (!esi_written[esi_index[5:0]])
        reference_unwritten = 1'b1;
      esi = esi_table[esi_index[5:0]];
      if (!esi[20])
        return drop_result(3'd4);
      src_present = 1'b1;
      src_segment = esi[5:0];
      src_mode = segment_table[src_segment][0];
    end

    if (!group_written[evi[30:22]])
      reference_unwritten = 1'b1;
    group = group_table[evi[30:22]];
    mask = group[63:0] & group[127:64] & segment_enable;
    if (src_present)
      mask[src_segment] = 1'b0;
    return flood_result(src_present, src_segment, src_mode, evi[5:0], evi[21:6], mask);
  endfunction

  function automatic bit mac_hit(input logic [8:0] instance_id, input logic [47:0] mac, output logic [7:0] remote);
    logic [8:0]  row0 = {1'b0, instance_id[7:0] ^ mac_hash0(mac)};
    logic [8:0]  row1 = {1'b1, instance_id[7:0] ^ mac_hash1(mac)};
    logic [63:0] entry;
    remote = '0;
    if (!mac_written[row0] || !mac_written[row1])
      reference_unwritten = 1'b1;
    /*verilator unroll_disable*/
    for (int position = 0; position < 4; position++) begin
      entry = position < 2 ? mac_table[row0][64*position +: 64] : mac_table[row1][64*(position-2) +: 64];
      if (entry[63] && entry[61:14] == mac && entry[62] == instance_id[8]) begin
        remote = entry[13:6];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [95:0] reference_access(input logic [111:0] descriptor);
    logic [8:0]  instance_id = descriptor[110:102];
    logic [47:0] mac         = descriptor[101:54];
    logic [31:0] upstream    = descriptor[53:22];
    logic [15:0] digest      = descriptor[15:0];
    logic [7:0]  remote;
    if (!mac_hit(instance_id, mac, remote))
      return pass_result(1'b0, upstream);
    if (!alias_written[remote])
      reference_unwritten = 1'b1;
    return alias_select(alias_table[remote], digest, remote, upstream);
  endfunction

  // Calls with side effects stay out of ?: and && throughout, because Verilator evaluates the
  // inlined call even where the expression would not.
  function automatic logic [95:0] reference_lookup(input logic [111:0] descriptor);
    if (descriptor[111])
      return reference_access(descriptor);
    return reference_core(descriptor);
  endfunction

  // SOFTWARE VIEW OF THE REGISTERS
  logic [19:0] sw_evi_base;
  logic [19:0] sw_esi_base;
  logic [31:0] sw_stage [4];
  bit          stage_known;
  logic [31:0] sw_command;
  logic [5:0]  sw_credit [LANES];
  bit          sw_read_done;
  logic [19:0] gen_evi_base [2];   // bases the generator builds labels from
  logic [19:0] gen_esi_base [2];

  // GENERATOR POOLS
  int          evi_pool[$];
  int          instance_pool[$];
  int          esi_pool[$];
  int          alias_pool[$];
  logic [8:0]  key_instance[$];
  logic [47:0] key_mac[$];
  int          core_percent;

  // CASE DATA
  logic [143:0] case_tables  [MAX_RECORDS];
  logic [119:0] case_descs   [MAX_RECORDS];
  logic [103:0] case_expects [MAX_RECORDS];
  logic [39:0]  case_config  [1];
  logic [7:0]   case_credit  [1];
  int           case_lane_record [LANES][MAX_RECORDS];
  int           case_lane_count  [LANES];
  int           case_lane_next   [LANES];

  // LANE SENDERS AND RECEIVERS
  int           lane_profile     [LANES];
  int           lane_gap_percent [LANES];
  bit           lane_gap_once    [LANES];
  bit           sender_has       [LANES];
  logic [111:0] sender_desc      [LANES];
  int           sender_record    [LANES];
  bit           sender_reset;
  int           receiver_delay   [LANES];   // T, cycles from sampling a result to launching its credit
  int           receiver_spread  [LANES];   // extra random delay per result
  logic [127:0] credit_due       [LANES];
  bit           spurious_credit  [LANES];

  // EXPECTED RESULTS
  logic [95:0]  expect_result [LANES][RING];
  logic [111:0] expect_desc   [LANES][RING];
  longint       expect_cycle  [LANES][RING];
  int           expect_head   [LANES];
  int           expect_count  [LANES];

  // CREDIT AND ENABLE MODEL
  bit     may_ready;           // enable set, or its write under way
  bit     enabled_stable;      // enable set and settled
  bit     credits_loaded_model;
  int     credit_grant   [LANES];
  longint accepts_total  [LANES];
  longint credit_cum     [LANES];   // pulses sampled up to the previous edge
  longint credit_cum_d1  [LANES];
  longint credit_cum_d2  [LANES];

  // WRITE WINDOW
  bit           window_open;
  int           window_kind;
  bit           window_slot_seen;
  longint       window_slot_cycle;
  int           pending_code;
  int           pending_row;
  logic [127:0] pending_data;
  logic [19:0]  pending_evi_base;
  logic [19:0]  pending_esi_base;
  int           slot_total;

  // RESET TRACKING
  int core_fall_edges;
  int core_edges_since_fall;
  real core_fall_ns;
  real core_rise_ns;
  real last_low_edge_ns;   // last core_clk edge that sampled core_rst_n low
  int reg_fall_edges;
  bit reg_reset_grace;
  int core_reset_reg_edges;

  // STATISTICS
  longint accepted_count;
  longint result_kind_count   [4];
  longint drop_reason_count   [8];
  longint stall_count         [LANES];
  longint window_accepts;
  bit     window_counting;
  int     watch_segment;
  longint watch_down_cycle;
  longint watch_up_cycle;
  longint watch_flood_before;
  longint watch_flood_after_up;
  logic [19:0] watch_esi_label;
  longint watch_esi_invalid_cycle;
  longint watch_esi_flood_before;
  longint watch_esi_drop_after;

  // EXPECTATION RING
  function automatic void expect_push(input int lane, input logic [111:0] descriptor, input logic [95:0] result);
    int tail;
    if (expect_count[lane] == RING) begin
      fail($sformatf("lane %0d has more than %0d results outstanding", lane, RING));
      return;
    end
    tail = (expect_head[lane] + expect_count[lane]) % RING;
    expect_result[lane][tail] = result;
    expect_desc[lane][tail] = descriptor;
    expect_cycle[lane][tail] = cycle;
    expect_count[lane]++;
  endfunction

  function automatic void expect_flush();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      expect_head[lane] = 0;
      expect_count[lane] = 0;
    end
  endfunction

  // RESULT CHECK
  function automatic void check_result(input int lane, input logic [95:0] actual);
    int           head       = expect_head[lane];
    logic [95:0]  expected   = expect_result[lane][head];
    logic [111:0] descriptor = expect_desc[lane][head];
    longint       accepted   = expect_cycle[lane][head];

    if (actual !== expected) begin
      fail($sformatf("lane %0d result %h, expected %h, for descriptor %h accepted at cycle %0d",
                     lane, actual, expected, descriptor, accepted));
      return;
    end

    result_kind_count[actual[95:94]]++;
    if (actual[95:94] == KIND_DROP)
      drop_reason_count[actual[2:0]]++;

    if (actual[95:94] == KIND_FLOOD && actual[93] && actual[actual[92:87]])
      fail($sformatf("lane %0d flood result includes its own source segment %0d", lane, actual[92:87]));

    if (watch_segment >= 0 && actual[95:94] == KIND_FLOOD && actual[watch_segment]) begin
      if (accepted > watch_down_cycle && accepted < watch_up_cycle)
        fail($sformatf("lane %0d floods to segment %0d, marked down at cycle %0d, for an accept at cycle %0d",
                       lane, watch_segment, watch_down_cycle, accepted));
      else if (accepted < watch_down_cycle && cycle > watch_down_cycle)
        watch_flood_before++;
      else if (accepted > watch_up_cycle)
        watch_flood_after_up++;
    end

    if (!descriptor[111] && descriptor[110] && descriptor[89:70] == watch_esi_label) begin
      if (accepted < watch_esi_invalid_cycle && actual[95:94] == KIND_FLOOD && actual[93])
        watch_esi_flood_before++;
      if (accepted > watch_esi_invalid_cycle) begin
        if (actual[95:94] == KIND_FLOOD)
          fail($sformatf("lane %0d floods for invalidated ESI label %h", lane, watch_esi_label));
        else if (actual == drop_result(3'd4))
          watch_esi_drop_after++;
      end
    end
  endfunction

  // PENDING WRITE
  function automatic void apply_pending();
    if (window_kind == WINDOW_CONFIG) begin
      lookup_evi_base = pending_evi_base;
      lookup_esi_base = pending_esi_base;
    end else if (window_kind == WINDOW_TABLE || window_kind == WINDOW_MAYBE) begin
      shadow_store(pending_code, pending_row, pending_data);
      if (pending_code == TABLE_SEGMENT && (pending_row % 64) == watch_segment) begin
        if (!pending_data[7])
          watch_down_cycle = cycle;
        else if (watch_down_cycle < cycle)
          watch_up_cycle = cycle;
      end
      if (pending_code == TABLE_ESI && !pending_data[20]
          && (pending_row % 64) == int'(watch_esi_label - lookup_esi_base))
        watch_esi_invalid_cycle = cycle;
    end
  endfunction

  // DESCRIPTOR GENERATION
  function automatic logic [19:0] evi_base_choice(input int stream);
    return gen_evi_base[random_below(stream, 2)];
  endfunction

  function automatic logic [19:0] esi_base_choice(input int stream);
    return gen_esi_base[random_below(stream, 2)];
  endfunction

  function automatic int pool_entry(input int stream, input int pool_kind);
    case (pool_kind)
      0: return evi_pool[random_below(stream, evi_pool.size())];
      1: return esi_pool[random_below(stream, esi_pool.size())];
      default: return 0;
    endcase
  endfunction

  // EVI index from the pool that satisfies a condition, or -1
  function automatic int evi_index_where(input int stream, input int condition);
    int start = random_below(stream, evi_pool.size());
    /*verilator unroll_disable*/
    for (int step = 0; step < evi_pool.size(); step++) begin
      int index = evi_pool[(start + step) % evi_pool.size()];
      logic [31:0] entry = evi_table[index];
      case (condition)
        0: if (index < 256) return index;
        1: if (index >= 256) return index;
        2: if (entry[31] && !entry[30]) return index;
        3: if (entry[31] && entry[30]) return index;
        4: if (entry[31]) return index;
        default: ;
      endcase
    end
    return -1;
  endfunction

  function automatic int esi_valid_index(input int stream);
    int start = random_below(stream, esi_pool.size());
    /*verilator unroll_disable*/
    for (int step = 0; step < esi_pool.size(); step++) begin
      int index = esi_pool[(start + step) % esi_pool.size()];
      if (esi_table[index][20])
        return index;
    end
    return -1;
  endfunction

  // Labels outside the range are built below the lower and above the higher generator base, so a
  // label never lands on an unwritten row whichever of the two bases the engine holds.
  function automatic logic [19:0] random_evi_label(input int stream);
    logic [19:0] base = evi_base_choice(stream);
    logic [19:0] low = gen_evi_base[0] < gen_evi_base[1] ? gen_evi_base[0] : gen_evi_base[1];
    logic [19:0] high = gen_evi_base[0] < gen_evi_base[1] ? gen_evi_base[1] : gen_evi_base[0];
    int          choice = random_below(stream, 100);
    if (choice < 80)
      return base + 20'(pool_entry(stream, 0));
    if (choice < 86)
      return high + 20'd512 + 20'(random_below(stream, 200));
    if (choice < 92 && low != 0)
      return low - 20'd1 - 20'(random_below(stream, low < 300 ? int'(low) : 300));
    if (choice < 96)
      return base + 20'd512;
    return base + 20'd511;
  endfunction

  function automatic logic [19:0] random_esi_label(input int stream, input int choice);
    logic [19:0] base = esi_base_choice(stream);
    logic [19:0] low = gen_esi_base[0] < gen_esi_base[1] ? gen_esi_base[0] : gen_esi_base[1];
    logic [19:0] high = gen_esi_base[0] < gen_esi_base[1] ? gen_esi_base[1] : gen_esi_base[0];
    if (choice < 80)
      return base + 20'(pool_entry(stream, 1));
    if (choice < 88 && low != 0)
      return low - 20'd1 - 20'(random_below(stream, low < 100 ? int'(low) : 100));
    if (choice < 94)
      return high + 20'd64 + 20'(random_below(stream, 100));
    return base + 20'd64;
  endfunction

  function automatic logic [111:0] random_core(input int stream, input int profile);
    logic [19:0] evi_label;
    logic [19:0] esi_label;
    bit          esi_present;
    int          index;
    int          choice = random_below(stream, 100);

    evi_label = random_evi_label(stream);
    esi_present = choice >= 35;
    esi_label = random_esi_label(stream, choice);

    case (profile)
      PROFILE_EVI_BANK0, PROFILE_EVI_BANK1: begin
        index = evi_index_where(stream, profile == PROFILE_EVI_BANK0 ? 0 : 1);
        evi_label = lookup_evi_base + 20'(index);
      end
      PROFILE_ESI: begin
        evi_label = lookup_evi_base + 20'(pool_entry(stream, 0));
        esi_present = 1'b1;
        esi_label = lookup_esi_base + 20'(pool_entry(stream, 1));
      end
      PROFILE_GROUP_BANK0, PROFILE_GROUP_BANK1, PROFILE_SEGMENT: begin
        index = evi_index_where(stream, profile == PROFILE_GROUP_BANK0 ? 2 : profile == PROFILE_GROUP_BANK1 ? 3 : 4);
        evi_label = lookup_evi_base + 20'(index);
        esi_present = profile == PROFILE_SEGMENT || random_below(stream, 2) == 0;
        esi_label = lookup_esi_base + 20'(esi_valid_index(stream));
      end
      default: ;
    endcase

    return core_descriptor(esi_present, evi_label, esi_label, random64(stream) ^ (random64(stream) << 10),
                           16'(random64(stream)));
  endfunction

  function automatic logic [111:0] random_access(input int stream, input bit hit_only);
    int          key;
    logic [8:0]  instance_id;
    logic [47:0] mac;
    logic [7:0]  remote;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 32; attempt++) begin
      key = random_below(stream, key_mac.size());
      instance_id = key_instance[key];
      mac = key_mac[key];
      if (!hit_only && random_below(stream, 10) == 0)
        instance_id[8] = ~instance_id[8];
      if (!hit_only)
        break;
      if (mac_hit(instance_id, mac, remote))
        break;
    end
    return access_descriptor(instance_id, mac, 32'(random64(stream)), 6'(random64(stream)), 16'(random64(stream)));
  endfunction

  // Inverting two whole bytes of a MAC keeps H_0 and H_1, so a miss built from a key reads written rows
  function automatic logic [111:0] random_miss(input int stream);
    int          key;
    int          first;
    int          second;
    logic [8:0]  instance_id;
    logic [47:0] mac;
    logic [7:0]  remote;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 32; attempt++) begin
      key = random_below(stream, key_mac.size());
      first = random_below(stream, 6);
      second = (first + 1 + random_below(stream, 5)) % 6;
      instance_id = key_instance[key] ^ {1'(random_below(stream, 2)), 8'd0};
      mac = key_mac[key] ^ (48'hFF << (8 * first)) ^ (48'hFF << (8 * second));
      if (!mac_hit(instance_id, mac, remote))
        break;
    end
    return access_descriptor(instance_id, mac, 32'(random64(stream)), 6'(random64(stream)), 16'(random64(stream)));
  endfunction

  function automatic bit generate_descriptor(input int lane, output logic [111:0] descriptor);
    int stream = lane;
    int record;
    descriptor = '0;
    case (lane_profile[lane])
      PROFILE_IDLE:
        return 1'b0;
      PROFILE_MIXED:
        if (random_below(stream, 100) < core_percent)
          descriptor = random_core(stream, PROFILE_CORE);
        else
          descriptor = random_access(stream, 1'b0);
      PROFILE_CORE:
        descriptor = random_core(stream, PROFILE_CORE);
      PROFILE_ACCESS:
        descriptor = random_access(stream, 1'b0);
      PROFILE_ALIAS:
        descriptor = random_access(stream, 1'b1);
      PROFILE_MISS:
        descriptor = random_miss(stream);
      PROFILE_CASE: begin
        if (case_lane_next[lane] >= case_lane_count[lane])
          return 1'b0;
        record = case_lane_record[lane][case_lane_next[lane]];
        case_lane_next[lane]++;
        sender_record[lane] = record;
        descriptor = case_descs[record][111:0];
      end
      default:
        descriptor = random_core(stream, lane_profile[lane]);
    endcase
    return 1'b1;
  endfunction

  // CORE CLOCK MONITOR, SENDERS AND RECEIVERS
  // One lane per call, so the lane loop is not expanded eight times over.
  function automatic void lane_step(input int lane, input bit must_ready, input bit slot_now, input bit quiet,
                                    input bit in_reset, output bit next_valid, output logic [111:0] next_desc,
                                    output bit next_credit);
    bit          accept = desc_valid[lane] && desc_ready[lane];
    logic [95:0] actual = res_data[96*lane +: 96];
    logic [95:0] expected;
    longint      upper_free = credit_grant[lane] + credit_cum[lane] - accepts_total[lane];
    int          delay;

    // Reset rule
    if (in_reset && desc_ready[lane])
      fail($sformatf("lane %0d desc_ready high %0d edges into core reset", lane, core_fall_edges));
    if (in_reset && res_valid[lane])
      fail($sformatf("lane %0d res_valid high %0d edges into core reset", lane, core_fall_edges));

    // Result pairing and latency
    if (!quiet && !in_reset) begin
      if (expect_count[lane] > 0 && expect_cycle[lane][expect_head[lane]] + LATENCY == cycle) begin
        if (!res_valid[lane])
          fail($sformatf("lane %0d result missing for the accept at cycle %0d",
                         lane, expect_cycle[lane][expect_head[lane]]));
        else
          check_result(lane, actual);
        expect_head[lane] = (expect_head[lane] + 1) % RING;
        expect_count[lane]--;
      end else if (res_valid[lane]) begin
        fail($sformatf("lane %0d res_valid with no accept %0d cycles before", lane, LATENCY));
      end
    end

    // Ready against enable and credits
    if (!quiet && !in_reset) begin
      if (!may_ready && desc_ready[lane])
        fail($sformatf("lane %0d desc_ready high while the lane is not enabled", lane));
      if (may_ready && credits_loaded_model && desc_ready[lane] && upper_free <= 0)
        fail($sformatf("lane %0d desc_ready high with no free credit (grant %0d, accepts %0d, credits %0d)",
                       lane, credit_grant[lane], accepts_total[lane], credit_cum[lane]));
      if (must_ready && !desc_ready[lane] && !slot_now)
        fail($sformatf("lane %0d desc_ready low with a free credit and no table write", lane));
    end
    if (desc_valid[lane] && !desc_ready[lane] && core_rst_n)
      stall_count[lane]++;

    // Accept
    if (accept && core_rst_n) begin
      reference_unwritten = 1'b0;
      expected = reference_lookup(sender_desc[lane]);
      if (reference_unwritten)
        fail($sformatf("lane %0d descriptor %h reads a table row that was never written", lane, sender_desc[lane]));
      if (lane_profile[lane] == PROFILE_CASE) begin
        if (expected !== case_expects[sender_record[lane]][95:0])
          fail($sformatf("bench reference %h disagrees with expect.hex %h for record %0d",
                         expected, case_expects[sender_record[lane]][95:0], sender_record[lane]));
        expected = case_expects[sender_record[lane]][95:0];
      end
      expect_push(lane, sender_desc[lane], expected);
      accepts_total[lane]++;
      accepted_count++;
      if (window_counting)
        window_accepts++;
    end

    // Credit accounting, as the counter sees it
    credit_cum_d2[lane] = credit_cum_d1[lane];
    credit_cum_d1[lane] = credit_cum[lane];
    if (credits_loaded_model && core_rst_n && res_credit[lane])
      credit_cum[lane]++;

    // Receiver
    if (sender_reset || !core_rst_n) begin
      credit_due[lane] = '0;
      next_credit = spurious_credit[lane];
    end else begin
      if (res_valid[lane] && !quiet) begin
        delay = receiver_delay[lane];
        if (receiver_spread[lane] > 0)
          delay += random_below(lane, receiver_spread[lane] + 1);
        while (delay < 127 && credit_due[lane][delay])
          delay++;
        credit_due[lane][delay] = 1'b1;
      end
      next_credit = credit_due[lane][0] | spurious_credit[lane];
      credit_due[lane] = credit_due[lane] >> 1;
    end
    spurious_credit[lane] = 1'b0;

    // Sender
    if (sender_reset) begin
      sender_has[lane] = 1'b0;
    end else begin
      if (accept)
        sender_has[lane] = 1'b0;
      else if (sender_has[lane] && lane_profile[lane] != PROFILE_CASE && random_below(lane, 10) == 0)
        sender_has[lane] = generate_descriptor(lane, sender_desc[lane]);
      if (!sender_has[lane]) begin
        if (lane_gap_once[lane])
          lane_gap_once[lane] = 1'b0;
        else if (random_below(lane, 100) >= lane_gap_percent[lane])
          sender_has[lane] = generate_descriptor(lane, sender_desc[lane]);
      end
    end
    next_valid = sender_has[lane];
    next_desc = sender_has[lane] ? sender_desc[lane] : 112'(random128(lane));
  endfunction

  always @(posedge core_clk) begin : core_side
    logic [LANES-1:0] must_ready;
    bit               slot_now;
    bit               quiet;
    bit               in_reset;
    longint           lower_free;
    bit               next_valid;
    logic [111:0]     next_desc;
    bit               next_credit;

    cycle++;
    core_edge_ns = $realtime;
    if (!core_rst_n) begin
      core_fall_edges++;
      last_low_edge_ns = $realtime;
    end
    if (core_edges_since_fall < 4)
      core_edges_since_fall++;
    in_reset = !core_rst_n && core_fall_edges >= 4;

    // A pulse shorter than three cycles has ended before desc_ready and res_valid must be low
    quiet = (!core_rst_n && core_fall_edges < 4) || core_edges_since_fall < 4;

    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lower_free = credit_grant[lane] + credit_cum_d2[lane] - accepts_total[lane];
      must_ready[lane] = enabled_stable && credits_loaded_model && core_rst_n && lower_free > 0;
    end

    // Table write slot
    slot_now = 1'b0;
    if (window_open && !window_slot_seen && core_rst_n && desc_ready == '0) begin
      slot_now = 1'b1;
      window_slot_seen = 1'b1;
      window_slot_cycle = cycle;
      slot_total++;
      apply_pending();
    end

    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step(lane, must_ready[lane], slot_now, quiet, in_reset, next_valid, next_desc, next_credit);
      res_credit[lane] <= next_credit;
      if (!sender_reset) begin
        desc_valid[lane] <= next_valid;
        desc_data[112*lane +: 112] <= next_desc;
      end
    end

    scan_in <= SCAN_WIDTH'(random128(TEST_STREAM));
  end

  // REGISTER CLOCK MONITOR
  logic reg_ack_seen;
  real  ack_seen_ns;   // reg_clk edge at which the master last took reg_ack high
  int   late_ack_count;   // acknowledges that rose too far into a core reset

  always @(posedge reg_clk) begin : register_side
    if (!reg_rst_n)
      reg_fall_edges++;
    if (!reg_rst_n && reg_fall_edges >= 4 && reg_ack)
      fail($sformatf("reg_ack high %0d reg_clk edges into register reset", reg_fall_edges));

    if (!core_rst_n && core_fall_edges >= 4)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;

    if (reg_ack && !reg_ack_seen) begin
      ack_seen_ns = $realtime;
      if (!reg_req && !reg_reset_grace)
        fail("reg_ack rose without a request");
      // An acknowledge that the core raised just before its reset took hold is still crossing, and it can
      // reach reg_ack at the third reg_clk edge counted here.
      if (core_reset_reg_edges >= 4) begin
        fail("reg_ack given while the core domain is in reset");
        late_ack_count++;
      end
    end
    reg_ack_seen = reg_ack;
  end

  // READ DATA HELD WITH THE ACKNOWLEDGE
  // Sampled at both reg_clk edges and at every core_clk edge, so that a core-domain register reaching
  // reg_rdata between reg_clk edges is seen too. Writes are left out, as their reg_rdata is not defined.
  logic [31:0] ack_rdata;
  logic [15:0] ack_address;
  bit          ack_tracked;
  bit          ack_for_read;

  function automatic void check_ack_rdata(input string where);
    if (!reg_ack || !reg_rst_n || reg_reset_grace) begin
      ack_tracked = 1'b0;
      return;
    end
    if (!ack_tracked) begin
      ack_rdata = reg_rdata;
      ack_address = reg_addr;
      ack_for_read = !reg_we;
      ack_tracked = 1'b1;
    end else if (ack_for_read && reg_rdata !== ack_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h at a %s while reg_ack was high for the read of %h",
                     ack_rdata, reg_rdata, where, ack_address));
      ack_rdata = reg_rdata;
    end
  endfunction

  always @(posedge reg_clk) check_ack_rdata("reg_clk rising edge");
  always @(negedge reg_clk) check_ack_rdata("reg_clk falling edge");
  always @(posedge core_clk) check_ack_rdata("core_clk edge");

  // Latency and pairing, stated once more as a property
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_properties
    property result_eight_after_accept;
      @(posedge core_clk) disable iff (!core_rst_n)
        res_valid[lane] == $past(desc_valid[lane] && desc_ready[lane], LATENCY);
    endproperty
    assert property (result_eight_after_accept)
      else fail($sformatf("lane %0d res_valid does not match the accept %0d cycles before", lane, LATENCY));
  end

  // REGISTER PORT MASTER
  // A single process runs every handshake, and tests hand it one access at a time. Outputs change a
  // short hold time after the reg_clk edge, because Verilator lets a process that wakes on an edge
  // update signals before the clocked blocks of that edge evaluate.
  localparam real DRIVE_HOLD_NS = 0.1;

  bit          master_start;
  bit          master_done;
  bit          master_write;
  logic [15:0] master_address;
  logic [31:0] master_data;
  logic [31:0] master_result;

  initial begin : register_master
    int waited;
    master_start = 1'b0;
    master_done = 1'b0;
    forever begin
      wait (master_start);
      master_start = 1'b0;
      @(posedge reg_clk);
      #(DRIVE_HOLD_NS);
      reg_we = master_write;
      reg_addr = master_address;
      reg_wdata = master_data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("no reg_ack for %s of %h", master_write ? "write" : "read", master_address));
      end while (!reg_ack);
      master_result = reg_rdata;

      // Address and data are free once the acknowledge is seen
      #(DRIVE_HOLD_NS);
      reg_req = 1'b0;
      reg_we = 1'(pick(2));
      reg_addr = 16'(pick(65536));
      reg_wdata = 32'(random64(TEST_STREAM));
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("reg_ack stays high after the request of %h fell", master_address));
      end while (reg_ack);
      master_done = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    master_write = write;
    master_address = address;
    master_data = data;
    master_done = 1'b0;
    master_start = 1'b1;
    wait (master_done);
    read_value = master_result;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address[15:2] == ADDR_COMMAND[15:2])
      sw_command = data;
    if (address[15:4] == ADDR_STAGE[15:4])
      sw_stage[address[3:2]] = data;
    if (address[15:5] == ADDR_CREDIT[15:5])
      sw_credit[address[4:2]] = data[5:0];
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'(random64(TEST_STREAM)), data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", name, address, value, expected, mask));
  endtask

  // WRITE WINDOWS
  task automatic open_window(input int kind);
    window_kind = kind;
    window_slot_seen = 1'b0;
    window_open = 1'b1;
  endtask

  task automatic close_window();
    if (!window_slot_seen && (window_kind == WINDOW_TABLE || window_kind == WINDOW_CONFIG))
      fail("write completed without a cycle of desc_ready low on every lane");
    window_open = 1'b0;
  endtask

  // TABLE AND CONFIG WRITES
  function automatic logic [31:0] command_word(input bit read, input int lane, input int word, input int row,
                                               input int code);
    logic [31:0] command = '0;
    command[31] = read;
    command[30:28] = 3'(lane);
    command[27:26] = 2'(word);
    command[24:16] = 9'(row);
    command[3:0] = 4'(code);
    return command;
  endfunction

  task automatic write_stage(input logic [127:0] data, input int words);
    /*verilator unroll_disable*/
    for (int word = 0; word < words; word++)
      if (!stage_known || sw_stage[word] !== data[32*word +: 32])
        reg_write(ADDR_STAGE + 16'(4 * word), data[32*word +: 32]);
    stage_known = 1'b1;
  endtask

  // The row address may carry bits above the table's size, which the engine ignores. The lane and
  // word fields name nothing for a write, so they carry any value.
  task automatic table_write_fields(input int code, input int row, input logic [127:0] data, input int lane,
                                    input int word, input int kind = WINDOW_TABLE);
    write_stage(data, table_words(code));
    pending_code = code;
    pending_row = row;
    pending_data = data & width_mask(code);
    open_window(kind);
    reg_write(ADDR_COMMAND, command_word(1'b0, lane, word, row, code));
    close_window();
  endtask

  task automatic table_write(input int code, input int row, input logic [127:0] data);
    int lane = pick(8);
    int word = pick(4);
    table_write_fields(code, row, data, lane, word);
  endtask

  task automatic write_bases(input logic [19:0] evi_base, input logic [19:0] esi_base);
    if (evi_base != sw_evi_base) begin
      pending_evi_base = evi_base;
      pending_esi_base = sw_esi_base;
      open_window(WINDOW_CONFIG);
      reg_write(ADDR_EVI_BASE, {12'(random64(TEST_STREAM)), evi_base});
      close_window();
      sw_evi_base = evi_base;
    end
    if (esi_base != sw_esi_base) begin
      pending_evi_base = sw_evi_base;
      pending_esi_base = esi_base;
      open_window(WINDOW_CONFIG);
      reg_write(ADDR_ESI_BASE, {12'(random64(TEST_STREAM)), esi_base});
      close_window();
      sw_esi_base = esi_base;
    end
  endtask

  task automatic set_enable(input bit enable);
    if (enable) begin
      if (!credits_loaded_model) begin
        /*verilator unroll_disable*/
        for (int segment = 0; segment < 64; segment++)
          if (!segment_written[segment])
            fail($sformatf("enable set before segment row %0d was written", segment));
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++) begin
          credit_grant[lane] = sw_credit[lane];
          accepts_total[lane] = 0;
          credit_cum[lane] = 0;
          credit_cum_d1[lane] = 0;
          credit_cum_d2[lane] = 0;
        end
        credits_loaded_model = 1'b1;
      end
      may_ready = 1'b1;
      reg_write(ADDR_CONTROL, 32'd1);
      repeat (3) @(posedge core_clk);
      enabled_stable = 1'b1;
    end else begin
      enabled_stable = 1'b0;
      reg_write(ADDR_CONTROL, 32'd0);
      repeat (3) @(posedge core_clk);
      may_ready = 1'b0;
    end
  endtask

  task automatic write_credits(input int grant);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (sw_credit[lane] != 6'(grant))
        reg_write(ADDR_CREDIT + 16'(4 * lane), 32'(grant));
  endtask

  // Software sequence after a reset: bases, credits, then enable
  task automatic configure_and_enable(input logic [19:0] evi_base, input logic [19:0] esi_base);
    reg_write(ADDR_STATUS, 32'h10);
    write_bases(evi_base, esi_base);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      reg_write(ADDR_CREDIT + 16'(4 * lane), 32'(sw_credit[lane]));
    set_enable(1'b1);
  endtask

  // TABLE READS
  task automatic issue_read(input int code, input int row, input int word, input int lane);
    reg_write(ADDR_COMMAND, command_word(1'b1, lane, word, row, code));
    sw_read_done = 1'b0;
  endtask

  task automatic wait_read(output logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    int          count = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      count++;
      if (count > polls) begin
        fail($sformatf("%s: table read not done after %0d polls (STATUS %h)", what, polls, status));
        return;
      end
    end while (!status[STATUS_READ_DONE] || status[STATUS_READ_BUSY]);
    sw_read_done = 1'b1;
    reg_read(ADDR_READ_DATA, value);
  endtask

  task automatic check_read_data(input int code, input int row, input int word, input logic [31:0] value,
                                 input string what);
    logic [31:0] expected = row_word(code, shadow_row(code, row), word);
    if (value !== expected)
      fail($sformatf("%s: table %0d row %0d word %0d reads %h, expected %h", what, code, row, word, value, expected));
  endtask

  task automatic table_read_check(input int code, input int row, input int word, input int lane, input string what);
    logic [31:0] value;
    issue_read(code, row, word, lane);
    wait_read(value, READ_POLLS, what);
    check_read_data(code, row, word, value, what);
  endtask

  // Every lane returns the whole entry, with the bits above it read 0
  task automatic esi_entry_check(input int row, input logic [20:0] entry);
    logic [31:0] value;
    logic [31:0] expected = 32'(entry);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      issue_read(TABLE_ESI, row, 0, lane);
      wait_read(value, READ_POLLS, "ESI entry bits");
      if (value !== expected)
        fail($sformatf("ESI entry bits: lane %0d row %0d reads %h, expected %h, wrong in bits %s", lane, row, value,
                       expected, bit_numbers(value ^ expected)));
    end
  endtask

  // Group/DF address walk
  // Per bank, a base row and the eight rows that differ from it in one macro address bit. The base is
  // written first, so a partner whose address aliases onto it overwrites it. The bank 1 base differs
  // from the bank 0 base in the bank bit alone.
  function automatic logic [127:0] group_walk_row(input int row);
    logic [127:0] data;
    /*verilator unroll_disable*/
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = {4'(word), ~12'(row), 4'(word), 12'(row)};
    return data;
  endfunction

  task automatic group_address_check(input int other_lane);
    int          rows [$];
    int          lanes [2] = '{0, other_lane};
    int          base = 0;
    bit          clear;
    int          word;
    logic [31:0] value;
    logic [31:0] expected;

    // Base clear of the traffic pool, with every partner
    do begin
      base++;
      clear = 1'b1;
      /*verilator unroll_disable*/
      for (int bank = 0; bank < 2; bank++) begin
        if (in_pool(instance_pool, base + 256 * bank))
          clear = 1'b0;
        /*verilator unroll_disable*/
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (in_pool(instance_pool, (base ^ (1 << bit_index)) + 256 * bank))
            clear = 1'b0;
      end
    end while (!clear);

    // Base first, then its partners
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 2; bank++) begin
      rows.push_back(base + 256 * bank);
      /*verilator unroll_disable*/
      for (int bit_index = 0; bit_index < 8; bit_index++)
        rows.push_back((base ^ (1 << bit_index)) + 256 * bank);
    end
    /*verilator unroll_disable*/
    foreach (rows[index])
      table_write(TABLE_GROUP, rows[index], group_walk_row(rows[index]));

    // Read back in two lanes
    /*verilator unroll_disable*/
    foreach (lanes[lane_index]) begin
      /*verilator unroll_disable*/
      foreach (rows[index]) begin
        word = (index + 2 * lane_index) % 4;
        expected = row_word(TABLE_GROUP, group_walk_row(rows[index]), word);
        issue_read(TABLE_GROUP, rows[index], word, lanes[lane_index]);
        wait_read(value, READ_POLLS, "group address walk");
        if (value !== expected)
          fail($sformatf("group address walk: lane %0d row %0d word %0d reads %h, expected %h, wrong in bits %s",
                         lanes[lane_index], rows[index], word, value, expected, bit_numbers(value ^ expected)));
      end
    end
  endtask

  task automatic expect_read_waiting(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_READ_BUSY] || status[STATUS_READ_DONE])
      fail($sformatf("%s: read should wait while its macro is busy (STATUS %h)", what, status));
  endtask

  // TABLE CONTENTS FOR TRAFFIC RUNS
  function automatic bit in_pool(ref int pool[$], input int value);
    /*verilator unroll_disable*/
    foreach (pool[index])
      if (pool[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fill_pool(ref int pool[$], input int limit, input int size);
    while (pool.size() < size) begin
      int value = pick(limit);
      if (!in_pool(pool, value))
        pool.push_back(value);
    end
  endtask

  function automatic logic [127:0] random_group_row();
    logic [63:0] flood = random64(TEST_STREAM) | random64(TEST_STREAM);
    logic [63:0] df = random64(TEST_STREAM) | random64(TEST_STREAM);
    return {df, flood};
  endfunction

  function automatic logic [127:0] random_alias_row(input int live);
    logic [127:0] row = random128(TEST_STREAM);
    int           placed = 0;
    /*verilator unroll_disable*/
    for (int member = 0; member < 8; member++)
      row[16*member + 15] = 1'b0;
    while (placed < live) begin
      int member = pick(8);
      if (!row[16*member + 15]) begin
        row[16*member + 15] = 1'b1;
        placed++;
      end
    end
    return row;
  endfunction

  function automatic logic [31:0] random_evi_entry(input bit valid);
    return evi_entry(valid, 9'(instance_pool[pick(instance_pool.size())]), 16'(random64(TEST_STREAM)),
                     6'(random64(TEST_STREAM)));
  endfunction

  function automatic logic [127:0] random_esi_row(input bit valid);
    // bits above the 21-bit entry go to the staging row and must be dropped
    logic [127:0] row = random128(TEST_STREAM);
    row[20:0] = esi_entry(valid, 14'(random64(TEST_STREAM)), 6'(pick(64)));
    return row;
  endfunction

  function automatic logic [127:0] random_segment_row(input bit state);
    logic [127:0] row = random128(TEST_STREAM);
    row[27:0] = segment_entry(state, 1'(pick(2)), 28'(random64(TEST_STREAM)));
    return row;
  endfunction

  task automatic build_core_tables(input int force_segment);
    instance_pool = {0, 255, 256, 511};
    fill_pool(instance_pool, 512, 12);
    /*verilator unroll_disable*/
    foreach (instance_pool[index]) begin
      logic [127:0] row = random_group_row();
      if (force_segment >= 0) begin
        row[force_segment] = 1'b1;
        row[64 + force_segment] = 1'b1;
      end
      table_write(TABLE_GROUP, instance_pool[index], row);
    end

    esi_pool = {0, 1, 62, 63};
    fill_pool(esi_pool, 64, 10);
    /*verilator unroll_disable*/
    foreach (esi_pool[index])
      table_write(TABLE_ESI, esi_pool[index] + 64 * pick(8), random_esi_row(index < 2 || pick(100) < 85));

    /*verilator unroll_disable*/
    for (int segment = 0; segment < 64; segment++)
      table_write(TABLE_SEGMENT, segment + 64 * pick(8), random_segment_row(segment == force_segment || pick(100) < 85));

    evi_pool = {0, 256, 1, 255, 510, 511};
    fill_pool(evi_pool, 512, 18);
    /*verilator unroll_disable*/
    foreach (evi_pool[index]) begin
      logic [31:0] entry = random_evi_entry(index < 2 || pick(100) < 85);
      // one valid entry in each group/DF bank
      if (index == 0)
        entry[30:22] = 9'(instance_pool[0]);
      if (index == 1)
        entry[30:22] = 9'(instance_pool[2]);
      table_write(TABLE_EVI, evi_pool[index], 128'(entry) | (128'(random64(TEST_STREAM)) << 32));
    end
  endtask

  // MAC keys: hits placed in every way and entry, collisions, duplicates, and misses
  logic [127:0] mac_build [512];
  bit           mac_touched [512];
  bit [3:0]     mac_position_used [256];

  function automatic bit place_key(input logic [8:0] instance_id, input logic [47:0] mac, input bit valid,
                                   input int start);
    logic [8:0] rows [2];
    rows[0] = {1'b0, instance_id[7:0] ^ mac_hash0(mac)};
    rows[1] = {1'b1, instance_id[7:0] ^ mac_hash1(mac)};
    /*verilator unroll_disable*/
    for (int step = 0; step < 4; step++) begin
      int          position = (start + step) % 4;
      logic [8:0]  row = rows[position / 2];
      int          entry = position % 2;
      if (!mac_build[row][64*entry + 63] && !mac_position_used[row[7:0]][{row[8], 1'b0} + entry]) begin
        mac_build[row][64*entry +: 64] = mac_entry(valid, instance_id[8], mac, 8'(alias_pool[pick(alias_pool.size())]),
                                                  6'(random64(TEST_STREAM)));
        mac_position_used[row[7:0]][{row[8], 1'b0} + entry] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic touch_key(input logic [8:0] instance_id, input logic [47:0] mac);
    mac_touched[{1'b0, instance_id[7:0] ^ mac_hash0(mac)}] = 1'b1;
    mac_touched[{1'b1, instance_id[7:0] ^ mac_hash1(mac)}] = 1'b1;
    key_instance.push_back(instance_id);
    key_mac.push_back(mac);
  endtask

  task automatic build_access_tables();
    logic [8:0]  instance_id;
    logic [47:0] mac;
    int          base_key;

    alias_pool = {0, 255};
    fill_pool(alias_pool, 256, 12);
    /*verilator unroll_disable*/
    foreach (alias_pool[index])
      table_write(TABLE_ALIAS, alias_pool[index] + 256 * pick(2), random_alias_row(index % 9));

    /*verilator unroll_disable*/
    for (int row = 0; row < 512; row++) begin
      mac_build[row] = random128(TEST_STREAM);
      mac_build[row][63] = 1'b0;
      mac_build[row][127] = 1'b0;
      mac_touched[row] = 1'b0;
    end
    /*verilator unroll_disable*/
    foreach (mac_position_used[row])
      mac_position_used[row] = '0;
    key_instance.delete();
    key_mac.delete();

    // Plain hits, one starting in each position
    /*verilator unroll_disable*/
    for (int key = 0; key < 12; key++) begin
      instance_id = 9'(pick(512));
      mac = 48'(random64(TEST_STREAM));
      if (place_key(instance_id, mac, 1'b1, key % 4))
        touch_key(instance_id, mac);
    end

    // Collisions on a row of way 0
    /*verilator unroll_disable*/
    for (int key = 0; key < 3; key++) begin
      base_key = pick(key_mac.size());
      mac = 48'(random64(TEST_STREAM));
      instance_id = {1'(pick(2)), key_instance[base_key][7:0] ^ mac_hash0(key_mac[base_key]) ^ mac_hash0(mac)};
      if (place_key(instance_id, mac, 1'b1, 0))
        touch_key(instance_id, mac);
    end

    // The same key twice, and a key behind an invalid copy of itself
    /*verilator unroll_disable*/
    for (int key = 0; key < 2; key++) begin
      base_key = pick(key_mac.size());
      void'(place_key(key_instance[base_key], key_mac[base_key], 1'b1, pick(4)));
    end
    instance_id = 9'(pick(512));
    mac = 48'(random64(TEST_STREAM));
    if (place_key(instance_id, mac, 1'b0, 0)) begin
      void'(place_key(instance_id, mac, 1'b1, 1));
      touch_key(instance_id, mac);
    end

    // Misses
    /*verilator unroll_disable*/
    for (int key = 0; key < 4; key++)
      touch_key(9'(pick(512)), 48'(random64(TEST_STREAM)));

    /*verilator unroll_disable*/
    for (int row = 0; row < 512; row++)
      if (mac_touched[row])
        table_write(TABLE_MAC, row, mac_build[row]);
  endtask

  task automatic build_tables(input bit access_tables, input int force_segment);
    build_core_tables(force_segment);
    if (access_tables)
      build_access_tables();
  endtask

  task automatic start_traffic(input int profile, input int gap_percent);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lane_profile[lane] = profile;
      lane_gap_percent[lane] = gap_percent;
    end
  endtask

  // A sender on an idle lane places or drops what it holds, which can take a while on a lane short of credit
  task automatic wait_senders_empty();
    bit holding;
    int waited = 0;
    do begin
      core_cycles(1);
      waited++;
      holding = 1'b0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (sender_has[lane])
          holding = 1'b1;
    end while (holding && waited < 200);
  endtask

  task automatic set_receivers(input int delay, input int spread);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      receiver_delay[lane] = delay;
      receiver_spread[lane] = spread;
    end
  endtask

  task automatic standard_setup(input bit access_tables, input int force_segment);
    logic [19:0] evi_base = 20'h100 + 20'(pick(20'h40000));
    logic [19:0] esi_base = 20'h100 + 20'(pick(20'h40000));
    build_tables(access_tables, force_segment);
    gen_evi_base = '{evi_base, evi_base};
    gen_esi_base = '{esi_base, esi_base};
    write_credits(16);
    configure_and_enable(evi_base, esi_base);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_high_ns * 0.4);
    enter_core_reset();
  endtask

  task automatic enter_core_reset();
    core_rst_n = 1'b0;
    core_fall_edges = 0;
    core_edges_since_fall = 0;
    core_fall_ns = $realtime;
    sender_reset = 1'b1;
    desc_valid <= '0;
    res_credit <= '0;
    expect_flush();
    may_ready = 1'b0;
    enabled_stable = 1'b0;
    credits_loaded_model = 1'b0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      credit_due[lane] = '0;
      sw_credit[lane] = 6'd16;
      lane_gap_once[lane] = 1'b0;
    end
    sw_evi_base = '0;
    sw_esi_base = '0;
    sw_command = '0;
    sw_stage = '{default: '0};
    stage_known = 1'b1;
    sw_read_done = 1'b0;
    lookup_evi_base = '0;
    lookup_esi_base = '0;
  endtask

  // The sender leaves reset with the engine and offers a descriptor at the very next edge.
  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_rise_ns = $realtime;
    sender_reset = 1'b0;
    accepted_at_release = accepted_count;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      sender_has[lane] = generate_descriptor(lane, sender_desc[lane]);
      desc_valid[lane] <= sender_has[lane];
      desc_data[112*lane +: 112] <= sender_desc[lane];
    end
    fork
      begin
        @(posedge core_clk);
        if (desc_valid == '0)
          fail("no descriptor offered in the first cycle after core reset");
        if (desc_ready != '0)
          fail("desc_ready high in the first cycle after core reset");
      end
    join_none
  endtask

  task automatic check_cleared_registers();
    reg_expect(ADDR_CONTROL, 32'd0, '1, "CONTROL after core reset");
    reg_expect(ADDR_STATUS, 32'h10, '1, "STATUS after core reset");
    reg_expect(ADDR_EVI_BASE, 32'd0, '1, "EVI_BASE after core reset");
    reg_expect(ADDR_ESI_BASE, 32'd0, '1, "ESI_BASE after core reset");
    reg_expect(ADDR_COMMAND, 32'd0, COMMAND_MASK, "COMMAND after core reset");
    reg_expect(ADDR_READ_DATA, 32'd0, '1, "READ_DATA after core reset");
    /*verilator unroll_disable*/
    for (int word = 0; word < 4; word++)
      reg_expect(ADDR_STAGE + 16'(4 * word), 32'd0, '1, "STAGE after core reset");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(ADDR_CREDIT + 16'(4 * lane), 32'd16, 32'h3F, "CREDIT after core reset");
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_edges = 0;
    reg_fall_edges = 0;
    reg_reset_grace = 1'b1;
    repeat (12) @(posedge core_clk);
    #(core_high_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b1;
    reg_reset_grace = 1'b0;
    reg_expect(ADDR_STATUS, 32'h10, '1, "STATUS after power-up");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
  endtask

  // CASE RUNS
  function automatic bit file_present(input string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic run_case();
    string       folder = {"tests/cases/", case_name};
    int          table_count = -1;
    int          desc_count = -1;
    int          expect_count_total = -1;
    logic [7:0]  lane;
    longint      results_before;
    int          spare;

    /*verilator unroll_disable*/
    foreach (case_tables[index])
      case_tables[index] = '0;
    /*verilator unroll_disable*/
    foreach (case_descs[index])
      case_descs[index] = '0;
    /*verilator unroll_disable*/
    foreach (case_expects[index])
      case_expects[index] = '0;
    if (!file_present({folder, "/config.hex"}) || !file_present({folder, "/credit.hex"})
        || !file_present({folder, "/tables.hex"}) || !file_present({folder, "/desc.hex"})
        || !file_present({folder, "/expect.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      return;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/credit.hex"}, case_credit);
    $readmemh({folder, "/tables.hex"}, case_tables);
    $readmemh({folder, "/desc.hex"}, case_descs);
    $readmemh({folder, "/expect.hex"}, case_expects);

    /*verilator unroll_disable*/
    for (int index = 0; index < MAX_RECORDS; index++) begin
      if (table_count < 0 && case_tables[index] == '1) table_count = index;
      if (desc_count < 0 && case_descs[index] == '1) desc_count = index;
      if (expect_count_total < 0 && case_expects[index] == '1) expect_count_total = index;
    end
    if (table_count < 0 || desc_count < 0 || expect_count_total < 0) begin
      fail($sformatf("case %s: a file has no terminator line", case_name));
      return;
    end
    if (desc_count != expect_count_total || desc_count == 0) begin
      fail($sformatf("case %s: %0d descriptors against %0d results", case_name, desc_count, expect_count_total));
      return;
    end
    $display("case %s: %0d table rows, %0d descriptors, credit %0d, bases %h %h", case_name, table_count,
             desc_count, case_credit[0], case_config[0][39:20], case_config[0][19:0]);

    /*verilator unroll_disable*/
    for (int index = 0; index < LANES; index++) begin
      case_lane_count[index] = 0;
      case_lane_next[index] = 0;
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < desc_count; index++) begin
      lane = case_descs[index][119:112];
      if (lane >= LANES || case_expects[index][103:96] != lane) begin
        fail($sformatf("case %s record %0d: lane %0d in desc.hex, %0d in expect.hex", case_name, index, lane,
                       case_expects[index][103:96]));
        return;
      end
      case_lane_record[lane][case_lane_count[lane]] = index;
      case_lane_count[lane]++;
    end

    // Tables, bases, credits, then enable
    /*verilator unroll_disable*/
    for (int index = 0; index < table_count; index++) begin
      int code = int'(case_tables[index][143:140]);
      if (code > TABLE_ALIAS) begin
        fail($sformatf("case %s: table code %0d in tables.hex", case_name, code));
        return;
      end
      table_write(code, int'(case_tables[index][139:128]), case_tables[index][127:0]);
    end
    write_credits(int'(case_credit[0]));
    gen_evi_base = '{case_config[0][39:20], case_config[0][39:20]};
    gen_esi_base = '{case_config[0][19:0], case_config[0][19:0]};
    configure_and_enable(case_config[0][39:20], case_config[0][19:0]);

    spare = int'(case_credit[0]) - 12;
    /*verilator unroll_disable*/
    for (int index = 0; index < LANES; index++) begin
      if (spare >= 0)
        receiver_delay[index] = pick((spare < 4 ? spare : 4) + 1);
      else
        receiver_delay[index] = pick(6);
      receiver_spread[index] = 0;
    end
    results_before = result_kind_count[0] + result_kind_count[1] + result_kind_count[2] + result_kind_count[3];
    start_traffic(PROFILE_CASE, 0);
    /*verilator unroll_disable*/
    for (int index = 0; index < LANES; index++)
      lane_gap_percent[index] = index * 5;
    while (accepted_count < desc_count)
      core_cycles(1);
    core_cycles(LATENCY + 2);
    if (result_kind_count[0] + result_kind_count[1] + result_kind_count[2] + result_kind_count[3] - results_before
        != desc_count)
      fail($sformatf("case %s: %0d results checked for %0d descriptors", case_name,
                     result_kind_count[0] + result_kind_count[1] + result_kind_count[2] + result_kind_count[3]
                     - results_before, desc_count));
  endtask

  // SEGMENT STATE AND ESI INVALIDATION IN TRAFFIC
  task automatic run_segments();
    int          esi_index;
    int          source_segment;
    logic [127:0] row;

    watch_segment = pick(64);
    standard_setup(1'b0, watch_segment);
    set_receivers(2, 2);
    start_traffic(PROFILE_CORE, 0);
    core_cycles(300);
    if (result_kind_count[KIND_FLOOD] == 0)
      fail("no flood results in traffic");

    // Segment marked down
    row = shadow_row(TABLE_SEGMENT, watch_segment);
    row[7] = 1'b0;
    table_write(TABLE_SEGMENT, watch_segment, row);
    core_cycles(300);
    if (watch_flood_before == 0)
      fail("no result accepted before the segment went down was seen flooding to it");

    // ESI entry invalidated
    esi_index = esi_pool[0];
    watch_esi_label = lookup_esi_base + 20'(esi_index);
    gen_esi_base = '{lookup_esi_base, lookup_esi_base};
    esi_pool = {esi_index, esi_index, esi_pool[1], esi_pool[2]};
    core_cycles(200);
    row = shadow_row(TABLE_ESI, esi_index);
    row[20] = 1'b0;
    table_write(TABLE_ESI, esi_index, row);
    core_cycles(300);
    if (watch_esi_flood_before == 0 || watch_esi_drop_after == 0)
      fail($sformatf("ESI invalidation not exercised (%0d floods before, %0d drops after)", watch_esi_flood_before,
                     watch_esi_drop_after));

    // Source segment mode flipped, segment up again
    source_segment = int'(esi_table[esi_pool[2]][5:0]);
    row = shadow_row(TABLE_SEGMENT, source_segment);
    row[0] = ~row[0];
    table_write(TABLE_SEGMENT, source_segment, row);
    row = shadow_row(TABLE_SEGMENT, watch_segment);
    row[7] = 1'b1;
    table_write(TABLE_SEGMENT, watch_segment, row);
    core_cycles(300);
    if (watch_flood_after_up == 0)
      fail("no flood to the segment after it came up again");

    /*verilator unroll_disable*/
    for (int reason = 1; reason <= 4; reason++)
      if (drop_reason_count[reason] == 0)
        fail($sformatf("drop reason %0d never seen", reason));
  endtask

  // CREDIT STALLS AND THE RELOAD RULE
  task automatic run_credits();
    int     grants  [LANES] = '{1, 2, 3, 5, 8, 12, 16, 40};
    int     delays  [LANES] = '{0, 3, 9, 1, 20, 5, 4, 0};
    int     surplus [LANES] = '{70, 61, 60, 100, 56, 5, 47, 40};   // grant plus surplus at, under and over 63
    longint free;
    longint held           [LANES];
    longint accepts_before [LANES];
    int     waited;
    bit     outstanding;

    build_tables(1'b1, -1);
    gen_evi_base = '{20'h2468, 20'h2468};
    gen_esi_base = '{20'h0F00, 20'h0F00};
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(ADDR_CREDIT + 16'(4 * lane), 32'(grants[lane]));
      receiver_delay[lane] = delays[lane];
      receiver_spread[lane] = lane == 7 ? 30 : 0;
    end
    core_percent = 50;
    configure_and_enable(20'h2468, 20'h0F00);
    reg_expect(ADDR_STATUS, 32'h20, '1, "STATUS after enable");
    start_traffic(PROFILE_MIXED, 0);
    lane_gap_percent[6] = 20;
    core_cycles(1500);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 6; lane++)
      if (stall_count[lane] == 0)
        fail($sformatf("lane %0d never stalled for credit", lane));

    // Receiver holds its credits while enable is cleared and set again
    set_receivers(120, 0);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      reg_write(ADDR_CREDIT + 16'(4 * lane), 32'd63);
    core_cycles(150);
    set_enable(1'b0);
    set_enable(1'b1);
    core_cycles(200);

    // Credits returned while disabled still count
    set_enable(1'b0);
    core_cycles(250);
    set_enable(1'b1);
    core_cycles(200);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(ADDR_CREDIT + 16'(4 * lane), 32'd63, 32'h3F, "CREDIT after a write past the load");
    reg_expect(ADDR_STATUS, 32'h20, '1, "STATUS after enable cycling");

    // Surplus pulses saturate the counter at 63
    start_traffic(PROFILE_IDLE, 0);
    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      outstanding = 1'b0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (sender_has[lane] || expect_count[lane] != 0 || credit_due[lane] != '0)
          outstanding = 1'b1;
    end while (outstanding && waited < 400);
    if (outstanding)
      fail("results or credits still outstanding before the surplus pulses");
    core_cycles(4);

    /*verilator unroll_disable*/
    for (int pulse = 0; pulse < 100; pulse++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (pulse < surplus[lane])
          spurious_credit[lane] = 1'b1;
      core_cycles(1);
    end
    core_cycles(4);

    // The model drops what the counter cannot hold
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      free = credit_grant[lane] + credit_cum[lane] - accepts_total[lane];
      held[lane] = free > 63 ? 63 : free;
      credit_grant[lane] -= int'(free - held[lane]);
      accepts_before[lane] = accepts_total[lane];
    end

    // Receivers hold their credits past the window, so each lane takes exactly what its counter holds
    set_receivers(120, 0);
    start_traffic(PROFILE_MIXED, 0);
    core_cycles(100);
    start_traffic(PROFILE_IDLE, 0);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (accepts_total[lane] - accepts_before[lane] != held[lane])
        fail($sformatf("lane %0d took %0d descriptors on a counter of %0d after surplus credit pulses", lane,
                       accepts_total[lane] - accepts_before[lane], held[lane]));
  endtask

  // TABLE AND CONFIG WRITES IN TRAFFIC
  task automatic run_writes();
    logic [19:0] evi_base;
    logic [19:0] esi_base;
    logic [127:0] row;
    int           target;
    int           mac_row;
    int           entry;

    standard_setup(1'b1, -1);
    evi_base = sw_evi_base;
    esi_base = sw_esi_base;
    gen_evi_base = '{evi_base, evi_base + 20'd512};
    gen_esi_base = '{esi_base, esi_base + 20'd64};
    set_receivers(0, 4);
    core_percent = 50;
    start_traffic(PROFILE_MIXED, 0);
    core_cycles(50);

    /*verilator unroll_disable*/
    for (int write = 0; write < 70; write++) begin
      case (pick(7))
        0: table_write(TABLE_EVI, evi_pool[pick(evi_pool.size())], 128'(random_evi_entry(pick(100) < 80)));
        1: table_write(TABLE_ESI, esi_pool[pick(esi_pool.size())] + 64 * pick(8), random_esi_row(pick(100) < 80));
        2: table_write(TABLE_SEGMENT, pick(512), random_segment_row(pick(100) < 70));
        3: table_write(TABLE_GROUP, instance_pool[pick(instance_pool.size())], random_group_row());
        4: begin
          target = pick(key_mac.size());
          mac_row = pick(2) ? {1'b0, key_instance[target][7:0] ^ mac_hash0(key_mac[target])}
                            : {1'b1, key_instance[target][7:0] ^ mac_hash1(key_mac[target])};
          row = shadow_row(TABLE_MAC, mac_row);
          entry = pick(2);
          case (pick(3))
            0: row[64*entry + 63] = ~row[64*entry + 63];
            1: row[64*entry + 6 +: 8] = 8'(alias_pool[pick(alias_pool.size())]);
            default: row[64*entry +: 64] = mac_entry(1'b1, key_instance[target][8], key_mac[target],
                                                     8'(alias_pool[pick(alias_pool.size())]), 6'(pick(64)));
          endcase
          table_write(TABLE_MAC, mac_row, row);
        end
        5: table_write(TABLE_ALIAS, alias_pool[pick(alias_pool.size())] + 256 * pick(2), random_alias_row(pick(9)));
        default: write_bases(pick(2) ? evi_base : evi_base + 20'd512, pick(2) ? esi_base : esi_base + 20'd64);
      endcase
      core_cycles(pick(40));
    end
    if (slot_total < 60)
      fail($sformatf("only %0d write slots seen", slot_total));
  endtask

  // TABLE READS
  task automatic busy_read(input int lane, input int profile, input int code, input int row, input int word,
                           input string what);
    logic [31:0] value;
    lane_profile[lane] = profile;
    core_cycles(4);
    issue_read(code, row, word, lane);
    expect_read_waiting(what);
    expect_read_waiting(what);
    lane_gap_once[lane] = 1'b1;
    wait_read(value, 6, what);
    check_read_data(code, row, word, value, what);
    lane_profile[lane] = PROFILE_MIXED;
  endtask

  // Same-side traffic that leaves the macro idle at its read stage. The lane must accept on every
  // cycle from the command to the read's return, so the read cannot have waited for an empty slot.
  task automatic idle_read(input int lane, input int profile, input int code, input int row, input int word,
                           input string what);
    int     delay = receiver_delay[lane];
    int     spread = receiver_spread[lane];
    longint start_cycle;
    longint start_accepts;

    receiver_delay[lane] = 2;
    receiver_spread[lane] = 0;
    lane_profile[lane] = profile;
    core_cycles(12);
    start_cycle = cycle;
    start_accepts = accepts_total[lane];
    table_read_check(code, row, word, lane, what);
    if (accepts_total[lane] - start_accepts != cycle - start_cycle)
      fail($sformatf("%s: lane %0d took %0d descriptors in %0d cycles, so the read may have used a gap", what, lane,
                     accepts_total[lane] - start_accepts, cycle - start_cycle));
    lane_profile[lane] = PROFILE_MIXED;
    receiver_delay[lane] = delay;
    receiver_spread[lane] = spread;
  endtask

  // A dropped read and a table write, both with other lane, word and row fields, pass while the read
  // waits. A write to the same macro keeps it waiting, and a write elsewhere serves it at its slot.
  task automatic held_read(input int lane, input int profile, input int code, input int row, input int word,
                           input int write_code, input int write_row, input logic [127:0] write_data,
                           input string what);
    logic [31:0] value;
    logic [31:0] status;
    int          other_lane = (lane + 3) % LANES;
    bit          same_macro = write_code == code && (table_rows(code) < 512 || (write_row ^ row) % 512 < 256);
    int          delay = receiver_delay[lane];
    int          spread = receiver_spread[lane];

    // A fixed credit delay within the grant, so no credit stall opens a slot for the read
    receiver_delay[lane] = 2;
    receiver_spread[lane] = 0;
    lane_profile[lane] = profile;
    core_cycles(12);
    issue_read(code, row, word, lane);
    expect_read_waiting(what);

    reg_write(ADDR_COMMAND, command_word(1'b1, other_lane, (word + 2) % 4, (row + 37) % 256, TABLE_ALIAS));
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_READ_OVERRUN] || !status[STATUS_READ_BUSY] || status[STATUS_READ_DONE])
      fail($sformatf("%s: read command while a read waits, STATUS %h", what, status));
    reg_write(ADDR_STATUS, 32'h4);

    table_write_fields(write_code, write_row, write_data, other_lane, (word + 1) % 4);
    if (same_macro) begin
      expect_read_waiting(what);
      lane_gap_once[lane] = 1'b1;
    end
    wait_read(value, 6, what);
    check_read_data(code, row, word, value, what);
    lane_profile[lane] = PROFILE_MIXED;
    receiver_delay[lane] = delay;
    receiver_spread[lane] = spread;
  endtask

  task automatic run_reads();
    logic [31:0]  value;
    logic [31:0]  status;
    logic [127:0] row;
    int           mac_row;
    int           esi_row;
    int           pattern_row;
    logic [127:0] esi_patterns [3] = '{'1, {64{2'b01}}, {64{2'b10}}};
    int           other_instance;
    int           word;
    int           read_lane = 0;
    logic [15:0]  unmapped [6] = '{16'h001C, 16'h0030, 16'h003C, 16'h0060, 16'h0100, 16'hFFFC};
    int           bad_codes [4] = '{6, 7, 9, 15};

    standard_setup(1'b1, -1);
    set_receivers(1, 3);
    core_percent = 50;

    // Identity, byte addressing, unmapped space
    reg_expect(16'h0001, ID_VALUE, '1, "ID at byte 1");
    reg_expect(16'h0003, ID_VALUE, '1, "ID at byte 3");
    reg_write(16'h001C, 32'hFFFF_FFFF);
    reg_write(16'h0060, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    foreach (unmapped[index])
      reg_expect(unmapped[index], 32'd0, '1, "unmapped address");
    reg_expect(ADDR_EVI_BASE, 32'(sw_evi_base), '1, "EVI_BASE");
    reg_expect(ADDR_ESI_BASE, 32'(sw_esi_base), '1, "ESI_BASE");
    reg_expect(ADDR_CONTROL, 32'd1, '1, "CONTROL");
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(ADDR_CREDIT + 16'(4 * lane), 32'd16, '1, "CREDIT");
    /*verilator unroll_disable*/
    for (int word = 0; word < 4; word++)
      reg_expect(ADDR_STAGE + 16'(4 * word), sw_stage[word], '1, "STAGE");
    reg_expect(ADDR_COMMAND, sw_command, COMMAND_MASK, "COMMAND");

    // Core-side tables under full-rate access-side traffic
    start_traffic(PROFILE_ACCESS, 0);
    /*verilator unroll_disable*/
    foreach (evi_pool[index]) begin
      table_read_check(TABLE_EVI, evi_pool[index], 0, read_lane, "EVI read");
      read_lane = (read_lane + 1) % LANES;
    end
    table_read_check(TABLE_EVI, evi_pool[2], 3, 5, "EVI upper word");
    /*verilator unroll_disable*/
    foreach (esi_pool[index]) begin
      table_read_check(TABLE_ESI, esi_pool[index] + 64 * pick(8), 0, read_lane, "ESI read");
      read_lane = (read_lane + 1) % LANES;
    end
    table_read_check(TABLE_ESI, esi_pool[0], 1, 2, "ESI upper word");
    /*verilator unroll_disable*/
    for (int segment = 0; segment < 64; segment += 9) begin
      table_read_check(TABLE_SEGMENT, segment, 0, read_lane, "segment read");
      read_lane = (read_lane + 1) % LANES;
    end
    table_read_check(TABLE_SEGMENT, 64 * 5 + 40, 2, 0, "segment upper word");
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 4; word++) begin
        table_read_check(TABLE_GROUP, instance_pool[index], word, read_lane, "group read");
        read_lane = (read_lane + 1) % LANES;
      end
    end

    // ESI entry bits in every lane
    // Traffic never reads these rows, as they lie outside the pool. Every staging bit is driven, and the
    // bits above the entry must read 0.
    pattern_row = 0;
    /*verilator unroll_disable*/
    foreach (esi_patterns[index]) begin
      while (in_pool(esi_pool, pattern_row))
        pattern_row++;
      table_write(TABLE_ESI, pattern_row, esi_patterns[index]);
      esi_entry_check(pattern_row, esi_patterns[index][20:0]);
      pattern_row++;
    end

    // Group/DF rows that differ in one address bit
    group_address_check(1 + pick(LANES - 1));

    // Access-side tables under full-rate core-side traffic
    start_traffic(PROFILE_CORE, 0);
    /*verilator unroll_disable*/
    for (int key = 0; key < 4; key++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 4; word++) begin
        mac_row = word < 2 ? {1'b0, key_instance[key][7:0] ^ mac_hash0(key_mac[key])}
                           : {1'b1, key_instance[key][7:0] ^ mac_hash1(key_mac[key])};
        table_read_check(TABLE_MAC, mac_row, word, read_lane, "MAC read");
        read_lane = (read_lane + 1) % LANES;
      end
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 4; word++) begin
        table_read_check(TABLE_ALIAS, alias_pool[index] + 256 * pick(2), word, read_lane, "alias read");
        read_lane = (read_lane + 1) % LANES;
      end
    end

    // Same-side traffic: the read waits, then takes a single gap
    start_traffic(PROFILE_MIXED, 0);
    busy_read(1, PROFILE_EVI_BANK0, TABLE_EVI, evi_pool[0], 0, "EVI bank 0 busy");
    busy_read(2, PROFILE_EVI_BANK1, TABLE_EVI, evi_pool[1], 0, "EVI bank 1 busy");
    busy_read(3, PROFILE_ESI, TABLE_ESI, esi_pool[0], 0, "ESI busy");
    busy_read(4, PROFILE_GROUP_BANK0, TABLE_GROUP, instance_pool[0], 1, "group bank 0 busy");
    busy_read(5, PROFILE_GROUP_BANK1, TABLE_GROUP, instance_pool[2], 2, "group bank 1 busy");
    busy_read(6, PROFILE_SEGMENT, TABLE_SEGMENT, int'(esi_table[esi_pool[0]][5:0]), 0, "segment busy");
    mac_row = {1'b0, key_instance[0][7:0] ^ mac_hash0(key_mac[0])};
    busy_read(7, PROFILE_ACCESS, TABLE_MAC, mac_row, 3, "MAC way 0 busy");
    mac_row = {1'b1, key_instance[1][7:0] ^ mac_hash1(key_mac[1])};
    busy_read(0, PROFILE_ACCESS, TABLE_MAC, mac_row, 0, "MAC way 1 busy");
    busy_read(3, PROFILE_ALIAS, TABLE_ALIAS, alias_pool[1], 3, "alias busy");

    // Reads beside same-side traffic that leaves the macro idle
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      idle_read(lane, PROFILE_EVI_BANK1, TABLE_EVI, evi_pool[0], 0, "EVI bank 0 beside bank 1 lookups");
      idle_read(lane, PROFILE_EVI_BANK0, TABLE_EVI, evi_pool[1], 0, "EVI bank 1 beside bank 0 lookups");
      idle_read(lane, PROFILE_GROUP_BANK1, TABLE_GROUP, instance_pool[0], lane % 4, "group bank 0 beside bank 1 lookups");
      idle_read(lane, PROFILE_GROUP_BANK0, TABLE_GROUP, instance_pool[2], (lane + 1) % 4,
                "group bank 1 beside bank 0 lookups");
      idle_read(lane, PROFILE_MISS, TABLE_ALIAS, alias_pool[lane] + 256 * (lane % 2), lane % 4, "alias beside MAC misses");
    end

    // A waiting read leaves the port free, a second read overruns, a write gives the slot
    lane_profile[5] = PROFILE_EVI_BANK1;
    core_cycles(4);
    issue_read(TABLE_EVI, evi_pool[1], 0, 5);
    expect_read_waiting("read behind busy traffic");
    reg_write(ADDR_STAGE + 16'd8, 32'h1234_5678);
    reg_expect(ADDR_STAGE + 16'd8, 32'h1234_5678, '1, "STAGE_2 while a read waits");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID while a read waits");
    issue_read(TABLE_ALIAS, alias_pool[0], 0, 2);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_READ_OVERRUN] || !status[STATUS_READ_BUSY] || status[STATUS_READ_DONE])
      fail($sformatf("read while a read waits: STATUS %h", status));
    row = random_group_row();
    table_write(TABLE_GROUP, instance_pool[5], row);
    wait_read(value, 6, "read after a write gave the slot");
    check_read_data(TABLE_EVI, evi_pool[1], 0, value, "read after a write gave the slot");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_READ_OVERRUN])
      fail("read_overrun cleared without a write of 1");
    reg_write(ADDR_STATUS, 32'h4);
    reg_expect(ADDR_STATUS, 32'h22, '1, "STATUS after clearing read_overrun");
    lane_profile[5] = PROFILE_MIXED;

    // A waiting read keeps its own row and word
    held_read(3, PROFILE_GROUP_BANK0, TABLE_GROUP, instance_pool[0], 1, TABLE_GROUP, instance_pool[1],
              random_group_row(), "group read held across a write to its bank");
    mac_row = {1'b1, key_instance[1][7:0] ^ mac_hash1(key_mac[1])};
    held_read(6, PROFILE_ACCESS, TABLE_MAC, mac_row, 2, TABLE_ESI, esi_pool[3], random_esi_row(1'b1),
              "MAC read served at the slot of an ESI write");
    held_read(1, PROFILE_ALIAS, TABLE_ALIAS, alias_pool[1], 3, TABLE_ALIAS, alias_pool[2], random_alias_row(pick(9)),
              "alias read held across a write to its table");

    // In every lane, a group bank 1 read is served at the slot of an ESI write whose row names another
    // group bank 1 row, with a word that differs between the two rows
    esi_row = esi_pool[3] + 192;
    other_instance = 256 + esi_row % 256;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      word = lane % 4;
      /*verilator unroll_disable*/
      for (int step = 0; step < 4; step++)
        if (row_word(TABLE_GROUP, shadow_row(TABLE_GROUP, instance_pool[2]), word)
            === row_word(TABLE_GROUP, shadow_row(TABLE_GROUP, other_instance), word))
          word = (word + 1) % 4;
      held_read(lane, PROFILE_GROUP_BANK1, TABLE_GROUP, instance_pool[2], word, TABLE_ESI, esi_row,
                random_esi_row(1'b1), "group bank 1 read served at the slot of an ESI write");
    end

    // A write to the row a read waits for comes first, and the read returns the written entry
    /*verilator unroll_disable*/
    for (int read = 0; read < 2 * LANES; read++) begin
      row = shadow_row(TABLE_EVI, evi_pool[read % 2]);
      row[21:0] = ~row[21:0];
      held_read(read / 2, read % 2 ? PROFILE_EVI_BANK1 : PROFILE_EVI_BANK0, TABLE_EVI, evi_pool[read % 2], 0,
                TABLE_EVI, evi_pool[read % 2], row, "EVI read held across a write of its row");
    end

    // Read after a write of the same row
    table_write(TABLE_EVI, evi_pool[3], 128'(random_evi_entry(1'b1)));
    table_read_check(TABLE_EVI, evi_pool[3], 0, 6, "EVI read after write");
    mac_row = {1'b1, key_instance[2][7:0] ^ mac_hash1(key_mac[2])};
    row = shadow_row(TABLE_MAC, mac_row);
    row[127:64] = ~row[127:64];
    table_write(TABLE_MAC, mac_row, row);
    table_read_check(TABLE_MAC, mac_row, 2, 1, "MAC read after write");

    // Codes that are not tables
    /*verilator unroll_disable*/
    foreach (bad_codes[index]) begin
      open_window(WINDOW_OPTIONAL);
      reg_write(ADDR_COMMAND, command_word(1'b0, 0, 0, 5, bad_codes[index]));
      close_window();
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BAD_COMMAND])
        fail($sformatf("write command with code %0d did not set bad_command", bad_codes[index]));
      reg_write(ADDR_STATUS, 32'h8);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BAD_COMMAND])
        fail("bad_command not cleared by a write of 1");

      reg_write(ADDR_COMMAND, command_word(1'b1, pick(LANES), pick(4), pick(512), bad_codes[index]));
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BAD_COMMAND] || status[STATUS_READ_BUSY])
        fail($sformatf("read command with code %0d: STATUS %h", bad_codes[index], status));
      reg_write(ADDR_STATUS, 32'h8);
    end
    open_window(WINDOW_OPTIONAL);
    reg_write(ADDR_COMMAND, command_word(1'b1, 0, 0, 0, 8));
    close_window();
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BAD_COMMAND])
      fail("read of the config did not set bad_command");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BAD_COMMAND] || status[STATUS_READ_OVERRUN] || status[STATUS_RESET_SEEN]
        || !status[STATUS_CREDITS_LOADED])
      fail($sformatf("STATUS %h after writing ones", status));
    table_read_check(TABLE_SEGMENT, 64 + 17, 0, 7, "segment read after bad commands");
    core_cycles(50);
  endtask

  // CORE RESET IN TRAFFIC
  bit          side_access_done;
  logic [31:0] side_access_value;
  longint      accepted_at_release;

  task automatic traffic_after_reset(input logic [19:0] evi_base, input logic [19:0] esi_base);
    if (accepted_count != accepted_at_release)
      fail("descriptor accepted after core reset before enable was set");
    gen_evi_base = '{evi_base, evi_base};
    gen_esi_base = '{esi_base, esi_base};
    configure_and_enable(evi_base, esi_base);
    core_cycles(300);
  endtask

  task automatic run_core_reset();
    logic [19:0]  evi_base;
    logic [19:0]  esi_base;
    int           row;
    logic [127:0] data;
    logic [31:0]  old_entry;
    logic [31:0]  value;
    int           read_lane;

    build_tables(1'b1, -1);
    evi_base = 20'h3_1000;
    esi_base = 20'h0_0200;
    gen_evi_base = '{evi_base, evi_base};
    gen_esi_base = '{esi_base, esi_base};
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(ADDR_CREDIT + 16'(4 * lane), 32'(lane < 4 ? 16 : 6));
      receiver_delay[lane] = lane < 4 ? 3 : 10;
      receiver_spread[lane] = lane % 2 ? 5 : 0;
    end
    core_percent = 60;
    configure_and_enable(evi_base, esi_base);
    start_traffic(PROFILE_MIXED, 5);
    core_cycles(300);

    // First reset: a waiting read is dropped, a read raised during reset returns 0
    lane_profile[0] = PROFILE_EVI_BANK0;
    lane_gap_percent[0] = 0;
    core_cycles(4);
    issue_read(TABLE_EVI, evi_pool[0], 0, 0);
    expect_read_waiting("read before core reset");
    assert_core_reset();
    core_cycles(6);
    side_access_done = 1'b0;
    fork
      begin
        reg_access(1'b0, ADDR_ID, 32'd0, side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    /*verilator unroll_disable*/
    for (int edge_count = 0; edge_count < 60; edge_count++) begin
      @(posedge core_clk);
      if (edge_count % 7 == 3)
        spurious_credit[edge_count % LANES] = 1'b1;
    end
    #(core_high_ns * 0.5);
    lane_profile[0] = PROFILE_MIXED;
    release_core_reset();
    wait (side_access_done);
    if (side_access_value !== 32'd0)
      fail($sformatf("read raised during core reset returned %h", side_access_value));
    check_cleared_registers();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      spurious_credit[lane] = 1'b1;
    core_cycles(20);
    evi_base = evi_base + 20'd512;
    esi_base = esi_base + 20'd64;
    traffic_after_reset(evi_base, esi_base);

    // Second reset: a write raised during reset is acknowledged but not performed
    assert_core_reset();
    core_cycles(8);
    side_access_done = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_EVI_BASE, 32'h0005_5555, side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    core_cycles(40);
    #(core_high_ns * 0.2);
    release_core_reset();
    wait (side_access_done);
    reg_expect(ADDR_EVI_BASE, 32'd0, '1, "EVI_BASE written during core reset");
    traffic_after_reset(evi_base - 20'd512, esi_base - 20'd64);

    // Third reset: an access in the first reg_clk cycle after release sees cleared registers
    reg_write(ADDR_STAGE, 32'hCAFE_0001);
    assert_core_reset();
    core_cycles(20);
    @(posedge reg_clk);
    #4.6;
    release_core_reset();
    reg_expect(ADDR_STAGE, 32'd0, '1, "STAGE_0 in the first cycle after core reset");
    reg_expect(ADDR_STATUS, 32'h10, '1, "STATUS after the third core reset");
    traffic_after_reset(evi_base, esi_base);

    // Fourth reset: a table write cut by the reset is performed at most once. The reset falls in the
    // cycle after the write's slot, ahead of its acknowledge, so the request is still high when the
    // core leaves reset. The staging row is cleared by then, so a second write would leave zeros.
    row = evi_pool[pick(evi_pool.size())];
    old_entry = evi_table[row];
    data = 128'(random_evi_entry(1'b1));
    side_access_done = 1'b0;
    fork
      begin
        table_write(TABLE_EVI, row, data);
        side_access_done = 1'b1;
      end
    join_none
    wait (window_open && window_slot_seen);
    assert_core_reset();
    core_cycles(30);
    if (side_access_done)
      fail("table write acknowledged before the core reset, so the held request was not exercised");
    #(core_high_ns * 0.7);
    release_core_reset();
    wait (side_access_done);
    sw_command = '0;
    check_cleared_registers();

    read_lane = pick(LANES);
    issue_read(TABLE_EVI, row, 0, read_lane);
    wait_read(value, READ_POLLS, "EVI row after a write cut by core reset");
    if (value !== data[31:0] && value !== old_entry)
      fail($sformatf("EVI row %0d reads %h after a write cut by core reset, expected %h or the old %h", row, value,
                     data[31:0], old_entry));
    if (value !== data[31:0])
      shadow_store(TABLE_EVI, row, 128'(old_entry));
    $display("core reset after a write slot: table write %s", value === data[31:0] ? "performed once"
                                                                                    : "not performed");
    table_read_check(TABLE_EVI, row, 0, (read_lane + 4) % LANES, "EVI row in a second lane after core reset");
    reg_expect(ADDR_STATUS, 32'h12, '1, "STATUS after the fourth core reset and two reads");

    // First write slot after the reset
    traffic_after_reset(evi_base - 20'd512, esi_base - 20'd64);
    table_write(TABLE_EVI, evi_pool[1], 128'(random_evi_entry(1'b1)));
    core_cycles(100);
    table_read_check(TABLE_EVI, evi_pool[1], 0, pick(LANES), "EVI row written after the fourth core reset");

    // Short resets against a request raised before or after them
    run_reset_meets_access();

    // Two core resets around one access
    run_double_reset();

    // Reads acknowledged just ahead of a short core reset
    run_read_meets_short_reset();
  endtask

  // TABLE WRITE CUT BY A CORE RESET
  localparam int SWEEP_BEFORE = 2;   // positions ahead of the reg_req rise
  localparam int SWEEP_AFTER  = 5;   // positions after the write's slot

  // Outcomes of a cut write
  localparam int CUT_NOT_PERFORMED = 0;
  localparam int CUT_PERFORMED     = 1;
  localparam int CUT_DAMAGED       = 2;

  longint anchor_cycle;
  longint request_cycle;
  longint cut_cycle;
  bit     slot_before_cut;
  longint slot_cycle_before_cut;
  int     sweep_rows [$];

  function automatic bit row_written(input int code, input int row);
    case (code)
      TABLE_EVI:     return evi_written[row % 512];
      TABLE_ESI:     return esi_written[row % 64];
      TABLE_SEGMENT: return segment_written[row % 64];
      TABLE_GROUP:   return group_written[row % 512];
      TABLE_MAC:     return mac_written[row % 512];
      TABLE_ALIAS:   return alias_written[row % 256];
      default:       return 1'b0;
    endcase
  endfunction

  // Nonzero in every word and unlike both other rows there, so a cleared or misplaced row shows in any word
  function automatic bit row_distinct(input int code, input logic [127:0] row, input logic [127:0] first,
                                      input logic [127:0] second);
    /*verilator unroll_disable*/
    for (int word = 0; word < table_words(code); word++) begin
      logic [31:0] value = row_word(code, row, word);
      if (value == '0 || value == row_word(code, first, word) || value == row_word(code, second, word))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // MAC entries are left invalid, so that no key points at an alias row that was never written
  function automatic logic [127:0] sweep_data(input int code);
    case (code)
      TABLE_EVI:     return 128'(random_evi_entry(1'b1));
      TABLE_ESI:     return random_esi_row(pick(100) < 85);
      TABLE_SEGMENT: return random_segment_row(pick(100) < 85);
      TABLE_GROUP:   return random_group_row();
      TABLE_MAC:     return random128(TEST_STREAM) & {1'b0, {63{1'b1}}, 1'b0, {63{1'b1}}};
      default:       return random_alias_row(1 + pick(8));
    endcase
  endfunction

  task automatic collect_sweep_rows(input int code);
    sweep_rows.delete();
    /*verilator unroll_disable*/
    for (int row = 0; row < table_rows(code); row++)
      if (row_written(code, row) && row_distinct(code, shadow_row(code, row), '0, '0))
        sweep_rows.push_back(row);
  endtask

  // The sweep counts core edges from a reg_clk edge that lies 0.45 to 0.68 of a core cycle after a core
  // edge. Within that window the request reaches the core a fixed number of edges after reg_req rises,
  // whichever of the next two reg_clk edges raises it, so no position is skipped or taken twice.
  task automatic wait_anchor_edge();
    real phase;
    do begin
      @(posedge reg_clk);
      phase = ($realtime - core_edge_ns) / period_ns;
    end while (phase < 0.45 || phase > 0.68);
    anchor_cycle = cycle;
  endtask

  task automatic launch_write(input int code, input int row, input logic [127:0] data, input int kind);
    write_stage(data, table_words(code));
    wait_anchor_edge();
    side_access_done = 1'b0;
    fork
      begin
        table_write_fields(code, row, data, pick(LANES), pick(4), kind);
        side_access_done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_cycle = cycle;
      end
    join_none
  endtask

  // Uncut write of a row with its own contents
  task automatic measure_slot(input int code, output longint request_offset, output longint slot_offset);
    int row = sweep_rows[pick(sweep_rows.size())];
    launch_write(code, row, shadow_row(code, row), WINDOW_TABLE);
    wait (side_access_done);
    request_offset = request_cycle - anchor_cycle;
    slot_offset = window_slot_cycle - request_cycle;
  endtask

  // Position counts core cycles from the one in which reg_req rises to the one in which core_rst_n falls
  task automatic cut_write(input int code, input int position, input longint request_offset,
                           input longint slot_offset, input int middle_lane, output int outcome);
    int               read_row = sweep_rows[pick(sweep_rows.size())];
    int               write_row = read_row;
    int               lanes [3] = '{0, middle_lane, LANES - 1};
    int               attempts = 0;
    bit               same_bank;
    int               word;
    logic [127:0]     read_old;
    logic [127:0]     write_old;
    logic [127:0]     data;
    logic [31:0]      value;
    logic [LANES-1:0] written_lanes = '0;
    logic [LANES-1:0] kept_lanes = '0;
    bit               write_row_damaged = 1'b0;
    bit               read_row_damaged = 1'b0;
    string            what;

    // Two rows of one bank, new data unlike both
    do begin
      write_row = sweep_rows[pick(sweep_rows.size())];
      same_bank = table_rows(code) < 512 || (write_row ^ read_row) % 512 < 256;
      attempts++;
    end while ((write_row == read_row || !same_bank) && attempts < 100);
    read_old = shadow_row(code, read_row);
    write_old = shadow_row(code, write_row);
    do begin
      data = sweep_data(code) & width_mask(code);
      attempts++;
    end while (!row_distinct(code, data, write_old, read_old) && attempts < 200);
    if (write_row == read_row || !same_bank || !row_distinct(code, data, write_old, read_old)) begin
      fail($sformatf("%s table has no row pair for a write at position %0d", table_name(code), position));
      outcome = CUT_DAMAGED;
      return;
    end

    // Last read, then the write and the reset
    what = $sformatf("%s row %0d read before a write at position %0d", table_name(code), read_row, position);
    table_read_check(code, read_row, pick(table_words(code)), middle_lane, what);
    launch_write(code, write_row, data, WINDOW_CUT);
    core_cycles(int'(request_offset) + position - 1);
    assert_core_reset();
    cut_cycle = cycle;
    slot_before_cut = window_slot_seen;
    slot_cycle_before_cut = window_slot_cycle;

    // The reset is held until the request has reached the core domain, so a request raised during it is still
    // high when it ends. After a shorter reset the core would take that request as a new write, of the staging
    // row that the reset cleared.
    core_cycles(14 + pick(6));
    #(core_high_ns * 0.5);
    start_traffic(PROFILE_MIXED, 0);
    release_core_reset();
    start_traffic(PROFILE_IDLE, 0);
    wait (side_access_done);
    sw_command = '0;
    if (cut_cycle - request_cycle != position)
      fail($sformatf("%s write meant for position %0d was cut at position %0d", table_name(code), position,
                     cut_cycle - request_cycle));
    if (slot_before_cut != (position >= slot_offset)
        || (slot_before_cut && slot_cycle_before_cut - request_cycle != slot_offset))
      fail($sformatf("%s write cut at position %0d: slot %0s, expected at %0d", table_name(code), position,
                     slot_before_cut ? $sformatf("at %0d", slot_cycle_before_cut - request_cycle) : "not seen",
                     slot_offset));
    wait_senders_empty();
    configure_and_enable(gen_evi_base[0], gen_esi_base[0]);

    // Row W old or new alike in every lane, row R as it was
    foreach (lanes[index]) begin
      int lane = lanes[index];
      what = $sformatf("%s write to row %0d cut by core reset at position %0d, lane %0d", table_name(code),
                       write_row, position, lane);
      word = pick(table_words(code));
      issue_read(code, write_row, word, lane);
      wait_read(value, READ_POLLS, what);
      if (value === row_word(code, data, word)) begin
        written_lanes[lane] = 1'b1;
      end else if (value === row_word(code, write_old, word)) begin
        kept_lanes[lane] = 1'b1;
      end else begin
        fail($sformatf("%s: row %0d word %0d reads %h, neither the new %h nor the old %h", what, write_row, word,
                       value, row_word(code, data, word), row_word(code, write_old, word)));
        write_row_damaged = 1'b1;
      end

      word = pick(table_words(code));
      issue_read(code, read_row, word, lane);
      wait_read(value, READ_POLLS, what);
      check_read_data(code, read_row, word, value, what);
      if (value !== row_word(code, read_old, word))
        read_row_damaged = 1'b1;
    end

    // A request raised during the reset is never performed, and a write is complete at its slot's write edge
    what = $sformatf("%s write to row %0d cut by core reset at position %0d", table_name(code), write_row, position);
    if (written_lanes != '0 && kept_lanes != '0) begin
      fail($sformatf("%s: performed in lanes %b and not in lanes %b", what, written_lanes, kept_lanes));
      write_row_damaged = 1'b1;
    end
    if (position <= 0 && written_lanes != '0)
      fail($sformatf("%s: performed although reg_req rose during the reset", what));
    if (position >= slot_offset + write_edge(code) && kept_lanes != '0)
      fail($sformatf("%s: not performed although the reset fell after the write edge", what));

    // Shadow follows the lanes, and damaged rows are written again
    if (write_row_damaged) begin
      outcome = CUT_DAMAGED;
      table_write(code, write_row, data);
    end else if (written_lanes != '0) begin
      outcome = CUT_PERFORMED;
      shadow_store(code, write_row, data);
    end else begin
      outcome = CUT_NOT_PERFORMED;
    end
    if (read_row_damaged)
      table_write(code, read_row, read_old);
  endtask

  task automatic run_write_reset();
    int     tables [4] = '{TABLE_EVI, TABLE_SEGMENT, TABLE_GROUP, TABLE_ALIAS};
    int     counts [3];
    int     outcome;
    longint request_offset;
    longint slot_offset;

    standard_setup(1'b1, -1);
    set_receivers(2, 2);
    core_percent = 50;

    /*verilator unroll_disable*/
    foreach (tables[index]) begin
      int code = tables[index];
      collect_sweep_rows(code);
      measure_slot(code, request_offset, slot_offset);
      if (request_offset <= SWEEP_BEFORE || slot_offset <= 0) begin
        fail($sformatf("%s write: reg_req rose %0d cycles after the anchor and the slot came %0d after it",
                       table_name(code), request_offset, slot_offset));
        continue;
      end

      counts = '{0, 0, 0};
      /*verilator unroll_disable*/
      for (int position = -SWEEP_BEFORE; position <= slot_offset + SWEEP_AFTER; position++) begin
        cut_write(code, position, request_offset, slot_offset, 1 + (position + SWEEP_BEFORE) % (LANES - 2), outcome);
        counts[outcome]++;
      end
      $display("%s: reset at %0d to %0d, slot at %0d: write performed at %0d, not performed at %0d, damaged at %0d",
               table_name(code), -SWEEP_BEFORE, slot_offset + SWEEP_AFTER, slot_offset, counts[CUT_PERFORMED],
               counts[CUT_NOT_PERFORMED], counts[CUT_DAMAGED]);

      // Lookups against the rows as read back
      start_traffic(PROFILE_MIXED, 5);
      core_cycles(200);
      start_traffic(PROFILE_IDLE, 0);
      wait_senders_empty();
      core_cycles(LATENCY + 2);
    end

    // Reads acknowledged across a core reset
    read_across_reset(ACCESS_ID_READ, 5.0);
    read_across_reset(ACCESS_STAGE_READ, 5.0);
    read_across_reset(ACCESS_ID_READ, 7.0);
    read_across_reset(ACCESS_STAGE_READ, 7.0);
    set_reg_period(5.0);
  endtask

  // ACCESSES THAT MEET A CORE RESET
  localparam real RESET_LAG_NS  = 0.05;   // core_rst_n falls this long after a core_clk edge
  localparam real LONG_RESET_NS = 30.0;

  localparam int ACCESS_TABLE_WRITE  = 0;
  localparam int ACCESS_STAGE_WRITE  = 1;
  localparam int ACCESS_STATUS_READ  = 2;
  localparam int ACCESS_STATUS_CLEAR = 3;
  localparam int ACCESS_ENABLE       = 4;
  localparam int ACCESS_ID_READ      = 5;
  localparam int ACCESS_STAGE_READ   = 6;

  real request_ns;

  function automatic string cycle_count(input int cycles);
    if (cycles == 1)
      return "1 core cycle";
    return $sformatf("%0d core cycles", cycles);
  endfunction

  function automatic string access_name(input int access, input int code, input int row);
    case (access)
      ACCESS_TABLE_WRITE:  return $sformatf("write of COMMAND for %s row %0d", table_name(code), row);
      ACCESS_STAGE_WRITE:  return "write of STAGE_1";
      ACCESS_STATUS_READ:  return "read of STATUS";
      ACCESS_STATUS_CLEAR: return "write of 0x10 to STATUS";
      ACCESS_ENABLE:       return "write of 1 to CONTROL";
      ACCESS_ID_READ:      return "read of ID";
      default:             return "read of STAGE_2";
    endcase
  endfunction

  task automatic set_reg_period(input real period);
    if (period != reg_period_ns) begin
      reg_period_ns = period;
      repeat (2) @(posedge reg_clk);
    end
  endtask

  // Step a reset edge that would land within 20 ps of a core_clk edge clear of it, so that the edge
  // samples it one way only.
  task automatic clear_core_edge();
    real since = $realtime - core_edge_ns;
    if (since < 0.02 || since > period_ns - 0.02)
      #0.05;
  endtask

  // Returns at a reg_clk edge whose next edge r0 has the first core_clk edge after it between low_ns and
  // high_ns later. A master started now raises reg_req at r0.
  task automatic wait_request_phase(input real low_ns, input real high_ns, output real phase_ns);
    real r0;
    do begin
      @(posedge reg_clk);
      r0 = $realtime + reg_period_ns;
      phase_ns = core_edge_ns + period_ns * $ceil((r0 - core_edge_ns) / period_ns) - r0;
    end while (phase_ns < low_ns || phase_ns > high_ns);
  endtask

  // The senders stay idle across these resets. After a pulse shorter than three cycles desc_ready can
  // still be high at the next two edges, and release_core_reset would offer a descriptor into them.
  task automatic leave_core_reset_idle();
    core_rst_n = 1'b1;
    core_rise_ns = $realtime;
    sender_reset = 1'b0;
    accepted_at_release = accepted_count;
  endtask

  // One access, with core_rst_n low for low_ns from fall_after_ns after reg_req rises
  task automatic race_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input real fall_after_ns, input real low_ns, output logic [31:0] value);
    side_access_done = 1'b0;
    fork
      begin
        reg_access(write, address, data, side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    request_ns = $realtime;
    #(fall_after_ns);
    clear_core_edge();
    enter_core_reset();
    #(low_ns);
    leave_core_reset_idle();
    wait (side_access_done);
    value = side_access_value;
  endtask

  task automatic lanes_idle();
    start_traffic(PROFILE_IDLE, 0);
    wait_senders_empty();
    core_cycles(LATENCY + 2);
  endtask

  // Request raised at r0, more than a core cycle before the last core_clk edge at which core_rst_n is
  // low: acknowledged without being performed, and a read returns 0. The reset falls 50 ps after core
  // edge offset + 1 after r0, and r0 is chosen with that first edge 0.25 to 0.5 ns after it, so that even
  // a one-cycle reset that falls in the first core cycle has its low edge clear of the window in which
  // either outcome is allowed.
  task automatic request_before_reset(input int access, input int code, input int offset, input int pulse,
                                      input real reg_period);
    int           row = 0;
    int           word;
    bit           row_was_written = 1'b0;
    logic [127:0] row_before = '0;
    logic [127:0] old_row = '0;
    logic [127:0] data = '0;
    logic [31:0]  value;
    logic [31:0]  marker = 32'(random64(TEST_STREAM)) | 32'h100;
    real          phase_ns;
    real          fall_after_ns;
    real          low_edge_gap_ns;
    bit           damaged = 1'b0;
    bit           ready_seen = 1'b0;

    set_reg_period(reg_period);

    // Row and staging
    if (access == ACCESS_TABLE_WRITE) begin
      if (code == TABLE_EVI) begin
        row = 347;
        row_was_written = evi_written[row];
        row_before = shadow_row(code, row);
        old_row = 128'h0000_0000_0000_0000_0000_0000_D55E_F54D;
        data = 128'h0000_0000_0000_0000_0000_0000_3485_DB19;
        table_write(code, row, old_row);
      end else begin
        collect_sweep_rows(code);
        row = sweep_rows[pick(sweep_rows.size())];
        old_row = shadow_row(code, row);
        do
          data = random128(TEST_STREAM) & width_mask(code);
        while (!row_distinct(code, data, old_row, '0));
      end
      write_stage(data, table_words(code));
    end

    phase_label = $sformatf("%s, core_rst_n low %s from 50 ps after core edge %0d after r0, reg_clk %0.1f ns",
                            access_name(access, code, row), cycle_count(pulse), offset + 1, reg_period);

    wait_request_phase(0.25, 0.5, phase_ns);
    fall_after_ns = phase_ns + RESET_LAG_NS + offset * period_ns - DRIVE_HOLD_NS;
    case (access)
      ACCESS_TABLE_WRITE:
        race_access(1'b1, ADDR_COMMAND, command_word(1'b0, code == TABLE_EVI ? 0 : pick(LANES), pick(4), row, code),
                    fall_after_ns, pulse * period_ns, value);
      ACCESS_STAGE_WRITE:
        race_access(1'b1, ADDR_STAGE + 16'd4, marker, fall_after_ns, pulse * period_ns, value);
      ACCESS_STATUS_READ:
        race_access(1'b0, ADDR_STATUS, marker, fall_after_ns, pulse * period_ns, value);
      ACCESS_STATUS_CLEAR:
        race_access(1'b1, ADDR_STATUS, 32'h10, fall_after_ns, pulse * period_ns, value);
      default:
        race_access(1'b1, ADDR_CONTROL, 32'd1, fall_after_ns, pulse * period_ns, value);
    endcase

    low_edge_gap_ns = last_low_edge_ns - (request_ns - DRIVE_HOLD_NS);
    if (low_edge_gap_ns < period_ns + 0.2)
      fail($sformatf("last low core_clk edge only %0.3f ns after r0, inside the window of either outcome",
                     low_edge_gap_ns));
    $display("%s: last low core edge %0.3f ns after r0, acknowledged %0.1f ns after r0", phase_label,
             low_edge_gap_ns, ack_seen_ns - (request_ns - DRIVE_HOLD_NS));

    // Nothing performed
    case (access)
      ACCESS_STAGE_WRITE:
        reg_expect(ADDR_STAGE + 16'd4, 32'd0, '1, "STAGE_1");
      ACCESS_STATUS_READ: begin
        if (value !== 32'd0)
          fail($sformatf("returned %h, expected 00000000 for a request acknowledged without being performed", value));
        reg_expect(ADDR_STATUS, 32'h10, '1, "STATUS");
      end
      ACCESS_STATUS_CLEAR:
        reg_expect(ADDR_STATUS, 32'h10, '1, "STATUS with reset_seen");
      ACCESS_ENABLE: begin
        /*verilator unroll_disable*/
        for (int edge_count = 0; edge_count < 30 && !ready_seen; edge_count++) begin
          @(posedge core_clk);
          if (desc_ready != '0) begin
            fail($sformatf("desc_ready %b after the access, expected low until enable is set", desc_ready));
            ready_seen = 1'b1;
          end
        end
        reg_read(ADDR_CONTROL, value);
        if (value !== 32'd0)
          fail($sformatf("CONTROL reads %h, expected 00000000", value));

        // Lanes enabled in error are stopped here, so that the rest of the run keeps its own checks
        if (ready_seen || value !== 32'd0)
          reg_write(ADDR_CONTROL, 32'd0);
      end
      default: ;
    endcase

    core_cycles(20);
    configure_and_enable(gen_evi_base[0], gen_esi_base[0]);

    // Old row in every lane
    if (access == ACCESS_TABLE_WRITE) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        word = (lane + offset) % table_words(code);
        issue_read(code, row, word, lane);
        wait_read(value, READ_POLLS, "read back");
        if (value !== row_word(code, old_row, word)) begin
          fail($sformatf("lane %0d word %0d reads %h, expected the old %h (staged %h)", lane, word, value,
                         row_word(code, old_row, word), row_word(code, data, word)));
          damaged = 1'b1;
        end
      end
      if (damaged)
        table_write(code, row, old_row);
      if (code == TABLE_EVI && row_was_written)
        table_write(code, row, row_before);
    end
    phase_label = "";
  endtask

  // Request raised at a reg_clk edge after a short core reset, gap_ns after core_rst_n rises and so
  // more than a core cycle after its last low edge: performed on the cleared registers
  task automatic request_after_reset(input int access, input int pulse, input real gap_ns, input int edges_after,
                                     input real reg_period);
    logic [31:0] value;
    logic [31:0] marker = 32'(random64(TEST_STREAM)) | 32'h100;
    real         raised_ns;

    set_reg_period(reg_period);
    phase_label = $sformatf("%s raised at reg_clk edge %0d after core_rst_n rose, core_rst_n low %s and rising %0.2f ns before edge 1, reg_clk %0.1f ns",
                            access_name(access, 0, 0), edges_after, cycle_count(pulse), gap_ns, reg_period);

    @(posedge reg_clk);
    #(2.0 * reg_period - gap_ns - pulse * period_ns);
    clear_core_edge();
    enter_core_reset();
    #(pulse * period_ns);
    leave_core_reset_idle();
    repeat (edges_after - 1) @(posedge reg_clk);
    fork
      begin
        @(posedge reg_req);
        request_ns = $realtime;
      end
    join_none

    case (access)
      ACCESS_STATUS_READ: begin
        reg_read(ADDR_STATUS, value);
        if (value !== 32'h10)
          fail($sformatf("returned %h, expected 00000010", value));
      end
      ACCESS_ID_READ: begin
        reg_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("returned %h, expected %h", value, ID_VALUE));
      end
      default: begin
        reg_write(ADDR_STAGE + 16'd4, marker);
        reg_expect(ADDR_STAGE + 16'd4, marker, '1, "STAGE_1");
      end
    endcase

    raised_ns = request_ns - DRIVE_HOLD_NS;
    if (raised_ns < core_rise_ns || raised_ns - core_rise_ns > (edges_after - 1) * reg_period + gap_ns + 0.01
        || raised_ns - last_low_edge_ns < period_ns + 0.1)
      fail($sformatf("reg_req raised %0.3f ns after core_rst_n rose and %0.3f ns after its last low edge",
                     raised_ns - core_rise_ns, raised_ns - last_low_edge_ns));
    $display("%s: raised %0.3f ns after core_rst_n rose, %0.3f ns after its last low core edge", phase_label,
             raised_ns - core_rise_ns, raised_ns - last_low_edge_ns);
    phase_label = "";
  endtask

  // Read with core_rst_n falling in eighths of a reg_clk period from 1.5 to 4.5 periods after the edge r0
  // that raises reg_req. The core has answered within four core cycles of the request edge r1, and the
  // reg_clk synchronizer takes that answer at r2. The reset clears the core domain from the third core
  // edge after its fall, so a fall from r2 less two core cycles on finds the acknowledge already in the
  // synchronizer. One reg_clk period is added to that bound for a register on either side of the
  // crossing. Ahead of it the request may instead still be high after the reset, and is then acknowledged
  // without being performed, with 0.
  task automatic read_across_reset(input int access, input real reg_period);
    string       outcomes = "";
    logic [15:0] address = access == ACCESS_ID_READ ? ADDR_ID : ADDR_STAGE + 16'd8;
    logic [31:0] word;
    logic [31:0] value;
    real         fall_ns;
    real         strict_ns = 3.0 * reg_period - 2.0 * period_ns;
    real         ack_ns;
    int          counts [2] = '{0, 0};

    set_reg_period(reg_period);
    /*verilator unroll_disable*/
    for (int eighth = 12; eighth <= 36; eighth++) begin
      // An acknowledge given during the reset ends the access before core_rst_n rises. The next request
      // waits until the core domain has long left that reset, because a request that meets the end of a
      // reset is not served at once.
      while ($realtime - core_rise_ns < 12.0 * reg_period)
        @(posedge reg_clk);

      fall_ns = real'(eighth) * reg_period / 8.0;
      word = ID_VALUE;
      if (access == ACCESS_STAGE_READ) begin
        word = 32'(random64(TEST_STREAM)) | 32'h1;
        reg_write(address, word);
      end
      phase_label = $sformatf("%s, core_rst_n low %0.0f ns from %0.3f reg_clk periods after r0, reg_clk %0.1f ns",
                              access_name(access, 0, 0), LONG_RESET_NS, real'(eighth) / 8.0, reg_period);

      race_access(1'b0, address, 32'(random64(TEST_STREAM)), fall_ns - DRIVE_HOLD_NS, LONG_RESET_NS, value);
      ack_ns = ack_seen_ns - (request_ns - DRIVE_HOLD_NS);

      if (ack_seen_ns <= core_rise_ns) begin
        // Acknowledged before core_rst_n rose, so performed ahead of the reset
        if (value !== word)
          fail($sformatf("reg_ack seen %0.3f ns after r0, %s, with reg_rdata %h, expected %h", ack_ns,
                         ack_seen_ns < core_fall_ns ? "before core_rst_n fell" : "while core_rst_n was low", value,
                         word));
        outcomes = {outcomes, value === word ? "P" : "x"};
        counts[0] += int'(value === word);
      end else if (fall_ns >= strict_ns) begin
        fail($sformatf("reg_ack seen %0.3f ns after core_rst_n rose with reg_rdata %h, expected during the reset with %h, because the acknowledge was in the reg_clk synchronizer when the reset took hold",
                       ack_seen_ns - core_rise_ns, value, word));
        outcomes = {outcomes, "x"};
      end else if (value !== 32'd0) begin
        fail($sformatf("reg_ack seen %0.3f ns after core_rst_n rose with reg_rdata %h, expected 00000000 for a request acknowledged without being performed",
                       ack_seen_ns - core_rise_ns, value));
        outcomes = {outcomes, "x"};
      end else begin
        outcomes = {outcomes, "0"};
        counts[1]++;
      end
      core_cycles(10);
    end
    phase_label = "";
    $display("%s across a 30 ns core reset at reg_clk %0.1f ns, falls 1.500 to 4.500 periods after r0: %s",
             access_name(access, 0, 0), reg_period, outcomes);
    $display("  %0d performed and acknowledged during the reset with the word, %0d acknowledged after it with 0",
             counts[0], counts[1]);
  endtask

  task automatic run_reset_meets_access();
    int  tables [6] = '{TABLE_EVI, TABLE_ESI, TABLE_SEGMENT, TABLE_GROUP, TABLE_MAC, TABLE_ALIAS};
    int  offsets [6] = '{0, 1, 2, 3, 0, 1};
    int  pulses [6] = '{1, 1, 1, 2, 2, 1};
    real periods [6] = '{5.0, 7.0, 7.0, 7.5, 7.5, 5.0};
    int  registers [4] = '{ACCESS_STAGE_WRITE, ACCESS_STATUS_READ, ACCESS_STATUS_CLEAR, ACCESS_ENABLE};
    real register_periods [3] = '{5.0, 7.0, 7.5};

    lanes_idle();

    // Table writes raised before the reset
    /*verilator unroll_disable*/
    foreach (tables[index])
      request_before_reset(ACCESS_TABLE_WRITE, tables[index], offsets[index], pulses[index], periods[index]);

    // Register accesses raised before the reset, each at every fall offset
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 4; offset++)
        request_before_reset(registers[index], 0, offset, 1 + (offset + index) % 2,
                             register_periods[(offset + index) % 3]);
    end

    // Accesses raised after the reset
    request_after_reset(ACCESS_STATUS_READ, 2, 1.15, 1, 5.0);
    request_after_reset(ACCESS_STAGE_WRITE, 1, 2.5, 1, 5.0);
    request_after_reset(ACCESS_ID_READ, 1, 1.3, 1, 7.5);
    request_after_reset(ACCESS_STAGE_WRITE, 2, 4.0, 1, 7.0);
    request_after_reset(ACCESS_STATUS_READ, 1, 1.5, 2, 7.0);
    request_after_reset(ACCESS_ID_READ, 2, 3.0, 3, 5.0);

    // Lookups against the kept tables
    set_reg_period(5.0);
    core_cycles(20);
    start_traffic(PROFILE_MIXED, 5);
    traffic_after_reset(gen_evi_base[0], gen_esi_base[0]);
  endtask

  // TWO CORE RESETS AROUND ONE ACCESS
  function automatic int symbol_count(input string text, input byte symbol);
    int count = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < text.len(); index++)
      if (text[index] == symbol)
        count++;
    return count;
  endfunction

  // Write of STAGE_1 raised at r0, the first reg_clk edge more than a core cycle after reset A of 1.1 core
  // cycles, so it is served after A. Reset B falls before the write can be acknowledged. Whether the write
  // was performed ahead of B or is acknowledged after it without being performed, STAGE_1 then reads 0.
  task automatic write_between_resets(input real fall_periods, input real low_cycles, output byte outcome);
    logic [31:0] marker = 32'(random64(TEST_STREAM)) | 32'h1;
    logic [31:0] value;
    real         raised_ns;
    real         second_fall_ns;

    phase_label = $sformatf("write of STAGE_1 after a 1.1-cycle core reset, second core reset falling %0.3f reg_clk periods after r0 and low %0.1f core cycles, reg_clk %0.2f ns",
                            fall_periods, low_cycles, reg_period_ns);

    // Reset A ends a core cycle and 150 ps ahead of r0
    @(posedge reg_clk);
    #(reg_period_ns - 2.1 * period_ns - 0.15);
    clear_core_edge();
    enter_core_reset();
    side_access_done = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_STAGE + 16'd4, marker, side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    #(1.1 * period_ns);
    leave_core_reset_idle();
    @(posedge reg_req);
    request_ns = $realtime;
    raised_ns = request_ns - DRIVE_HOLD_NS;
    if (raised_ns - core_rise_ns < period_ns || raised_ns - core_rise_ns > period_ns + reg_period_ns)
      fail($sformatf("reg_req raised %0.3f ns after core_rst_n rose, expected at the first reg_clk edge a core cycle later",
                     raised_ns - core_rise_ns));

    // Reset B
    #(fall_periods * reg_period_ns - DRIVE_HOLD_NS);
    clear_core_edge();
    enter_core_reset();
    second_fall_ns = core_fall_ns;
    #(low_cycles * period_ns);
    leave_core_reset_idle();
    wait (side_access_done);

    // The check read waits two periods after B, because a read that meets the end of a reset may be taken
    // as stale and return 0
    while ($realtime - core_rise_ns < 2.0 * reg_period_ns)
      @(posedge reg_clk);
    reg_read(ADDR_STAGE + 16'd4, value);
    sw_stage[1] = value;
    if (value !== 32'd0) begin
      fail($sformatf("STAGE_1 reads %h after the second core reset, expected 00000000", value));
      outcome = "x";
    end else if (ack_seen_ns < second_fall_ns) begin
      outcome = "b";
    end else if (ack_seen_ns <= core_rise_ns) begin
      outcome = "d";
    end else begin
      outcome = "a";
    end
  endtask

  // Read of ID raised at r0, with reset A low for one core cycle from 50 ps after r0. The one core edge
  // inside A comes 0.3 to 0.7 ns after r0, after reg_req has risen, so the read may be served or taken as
  // stale. Reset B falls fall_periods after A ends and holds for six reg_clk periods. An acknowledge after
  // B returns 0, because the read was raised long before B's last low edge.
  task automatic read_between_resets(input real fall_periods, output byte outcome);
    logic [31:0] value;
    real         phase_ns;
    real         first_rise_ns;
    real         second_fall_ns;
    int          late_before;

    phase_label = $sformatf("read of ID over a one-cycle core reset, second core reset falling %0.3f reg_clk periods after the first ends, reg_clk %0.2f ns",
                            fall_periods, reg_period_ns);
    while ($realtime - core_rise_ns < 4.0 * reg_period_ns)
      @(posedge reg_clk);
    wait_request_phase(0.3, 0.7, phase_ns);
    side_access_done = 1'b0;
    fork
      begin
        reg_access(1'b0, ADDR_ID, 32'(random64(TEST_STREAM)), side_access_value);
        side_access_done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_ns = $realtime;
      end
    join_none

    // Reset A
    @(posedge reg_clk);
    #(RESET_LAG_NS);
    enter_core_reset();
    #(period_ns);
    leave_core_reset_idle();
    first_rise_ns = core_rise_ns;
    if (last_low_edge_ns < core_fall_ns || last_low_edge_ns <= request_ns)
      fail($sformatf("last low core_clk edge %0.3f ns after reg_req rose, expected inside the first reset and after the request",
                     last_low_edge_ns - request_ns));

    // Reset B
    #(fall_periods * reg_period_ns);
    clear_core_edge();
    enter_core_reset();
    second_fall_ns = core_fall_ns;
    late_before = late_ack_count;
    #(6.0 * reg_period_ns);
    leave_core_reset_idle();
    wait (side_access_done);
    value = side_access_value;

    // The monitor has already failed an acknowledge that rose too far into B
    if (late_ack_count != late_before) begin
      outcome = "x";
    end else if (ack_seen_ns > core_rise_ns) begin
      if (value !== 32'd0)
        fail($sformatf("returned %h after the second core reset, expected 00000000", value));
      outcome = value === 32'd0 ? "a" : "x";
    end else if (value !== 32'd0 && value !== ID_VALUE) begin
      fail($sformatf("returned %h, expected 00000000 or %h", value, ID_VALUE));
      outcome = "x";
    end else if (ack_seen_ns < second_fall_ns) begin
      outcome = value === ID_VALUE ? "B" : "b";
    end else begin
      outcome = value === ID_VALUE ? "D" : "d";
    end
  endtask

  task automatic run_double_reset();
    string outcomes;
    byte   outcome;
    real   fall_periods;

    lanes_idle();

    // Write raised between two short resets
    set_reg_period(5.57);
    outcomes = "";
    /*verilator unroll_disable*/
    for (int point = 0; point < 64; point++) begin
      fall_periods = 2.7 + 1.5 * real'(point) / 63.0;
      write_between_resets(fall_periods, 1.3 + 0.1 * real'(point % 8), outcome);
      outcomes = {outcomes, string'(outcome)};
    end
    phase_label = "";
    $display("write of STAGE_1 between two short core resets, the second falling 2.700 to 4.200 periods after r0, reg_clk 5.57 ns: %s",
             outcomes);
    $display("  acknowledged before the second reset at %0d, during it at %0d, after it at %0d, STAGE_1 not cleared at %0d",
             symbol_count(outcomes, "b"), symbol_count(outcomes, "d"), symbol_count(outcomes, "a"),
             symbol_count(outcomes, "x"));

    // Read raised before a one-cycle reset, with a long reset after it
    set_reg_period(5.39);
    outcomes = "";
    /*verilator unroll_disable*/
    for (int point = 0; point < 40; point++) begin
      fall_periods = 1.3 + 3.5 * real'(point) / 39.0;
      read_between_resets(fall_periods, outcome);
      outcomes = {outcomes, string'(outcome)};
    end
    phase_label = "";
    $display("read of ID over a one-cycle core reset, a 6-period core reset falling 1.300 to 4.800 periods after it, reg_clk 5.39 ns: %s",
             outcomes);
    $display("  acknowledged before the second reset at %0d, during it at %0d, after it at %0d, with the ID at %0d, wrong at %0d",
             symbol_count(outcomes, "b") + symbol_count(outcomes, "B"), symbol_count(outcomes, "d")
             + symbol_count(outcomes, "D"), symbol_count(outcomes, "a"), symbol_count(outcomes, "B")
             + symbol_count(outcomes, "D"), symbol_count(outcomes, "x"));

    // Lookups after the resets
    set_reg_period(5.0);
    core_cycles(20);
    start_traffic(PROFILE_MIXED, 5);
    traffic_after_reset(gen_evi_base[0], gen_esi_base[0]);
  endtask

  // READ ACKNOWLEDGED AHEAD OF A SHORT CORE RESET
  localparam real ACK_GUARD_NS = 0.05;   // either outcome while the reset takes hold this close to r2

  // Read raised at r0, with core_rst_n low for low_cycles from fall_periods after r0. The core answers within
  // four core cycles of r1, where the port takes the request, so the reg_clk side takes the acknowledge into
  // its synchronizer at r2 unless the reset has taken hold by then, at the third core edge after its fall. A
  // reset that takes hold after r2 leaves the access to complete with its word. One that takes hold before
  // r2 finds no acknowledge crossing. The request is then still high after the reset and was raised long
  // before its last low edge, so it is acknowledged with 0, and not before the core domain leaves reset at
  // the fifth core edge after core_rst_n rises.
  task automatic read_ahead_of_short_reset(input int access, input real fall_periods, input real low_cycles,
                                           output byte outcome);
    logic [15:0] address = access == ACCESS_ID_READ ? ADDR_ID : ADDR_STAGE + 16'd8;
    logic [31:0] word = ID_VALUE;
    logic [31:0] value;
    real         r0_ns;
    real         hold_ns;
    real         out_ns;
    real         hold_after_r2;

    while ($realtime - core_rise_ns < 12.0 * reg_period_ns)
      @(posedge reg_clk);
    if (access == ACCESS_STAGE_READ) begin
      word = 32'(random64(TEST_STREAM)) | 32'h1;
      reg_write(address, word);
    end
    phase_label = $sformatf("%s, core_rst_n low %0.1f core cycles from %0.3f reg_clk periods after r0, reg_clk %0.2f ns",
                            access_name(access, 0, 0), low_cycles, fall_periods, reg_period_ns);

    side_access_done = 1'b0;
    fork
      begin
        reg_access(1'b0, address, 32'(random64(TEST_STREAM)), side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    request_ns = $realtime;
    r0_ns = request_ns - DRIVE_HOLD_NS;
    #(fall_periods * reg_period_ns - DRIVE_HOLD_NS);
    clear_core_edge();
    enter_core_reset();
    hold_ns = core_edge_ns + 3.0 * period_ns;
    #(low_cycles * period_ns);
    clear_core_edge();
    leave_core_reset_idle();
    out_ns = core_edge_ns + 5.0 * period_ns;
    wait (side_access_done);
    value = side_access_value;
    hold_after_r2 = hold_ns - (r0_ns + 2.0 * reg_period_ns);

    if (hold_after_r2 > ACK_GUARD_NS) begin
      if (value !== word)
        fail($sformatf("returned %h, expected %h, because the reset took hold %0.3f ns after r2 with the acknowledge already crossing",
                       value, word, hold_after_r2));
      outcome = value === word ? "W" : "x";
    end else if (hold_after_r2 < -ACK_GUARD_NS) begin
      if (value !== 32'd0)
        fail($sformatf("returned %h, expected 00000000, because the reset took hold %0.3f ns before r2 with no acknowledge crossing",
                       value, -hold_after_r2));
      if (ack_seen_ns <= out_ns)
        fail($sformatf("reg_ack seen %0.3f ns before the core domain left reset, with no acknowledge crossing",
                       out_ns - ack_seen_ns));
      outcome = value === 32'd0 && ack_seen_ns > out_ns ? "0" : "x";
    end else if (value === word) begin
      outcome = "w";
    end else if (value === 32'd0) begin
      outcome = "z";
    end else begin
      fail($sformatf("returned %h, expected %h or 00000000", value, word));
      outcome = "x";
    end
    core_cycles(10);
  endtask

  task automatic run_read_meets_short_reset();
    int    accesses [2] = '{ACCESS_ID_READ, ACCESS_STAGE_READ};
    string outcomes;
    byte   outcome;

    lanes_idle();
    set_reg_period(4.83);
    /*verilator unroll_disable*/
    foreach (accesses[index]) begin
      outcomes = "";
      /*verilator unroll_disable*/
      for (int point = 0; point < 64; point++) begin
        read_ahead_of_short_reset(accesses[index], 1.0 + 2.0 * real'(point) / 63.0, 1.0 + 0.5 * real'(point % 5),
                                  outcome);
        outcomes = {outcomes, string'(outcome)};
      end
      phase_label = "";
      $display("%s ahead of a core reset of 1 to 3 core cycles falling 1.000 to 3.000 periods after r0, reg_clk 4.83 ns: %s",
               access_name(accesses[index], 0, 0), outcomes);
      $display("  word with the acknowledge crossing at %0d, 0 with none crossing at %0d, either allowed within 50 ps of r2 at %0d (word %0d, 0 %0d), wrong at %0d",
               symbol_count(outcomes, "W"), symbol_count(outcomes, "0"), symbol_count(outcomes, "w")
               + symbol_count(outcomes, "z"), symbol_count(outcomes, "w"), symbol_count(outcomes, "z"),
               symbol_count(outcomes, "x"));
    end

    // Lookups after the resets
    set_reg_period(5.0);
    core_cycles(20);
    start_traffic(PROFILE_MIXED, 5);
    traffic_after_reset(gen_evi_base[0], gen_esi_base[0]);
  endtask

  // REGISTER RESET IN EACH HANDSHAKE PHASE
  task automatic run_reg_reset();
    string        phase_names [4] = '{"request up", "core performing", "acknowledge up", "request down"};
    logic [127:0] data;
    int           row;
    int           hold;
    logic [31:0]  marker;

    standard_setup(1'b1, -1);
    set_receivers(2, 2);
    core_percent = 60;
    start_traffic(PROFILE_MIXED, 0);
    core_cycles(100);

    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      row = evi_pool[pick(evi_pool.size())];
      data = 128'(random_evi_entry(1'b1));
      write_stage(data, 1);
      pending_code = TABLE_EVI;
      pending_row = row;
      pending_data = data & width_mask(TABLE_EVI);
      open_window(phase < 2 ? WINDOW_MAYBE : WINDOW_TABLE);

      @(posedge reg_clk);
      #(DRIVE_HOLD_NS);
      reg_we = 1'b1;
      reg_addr = ADDR_COMMAND;
      reg_wdata = command_word(1'b0, 0, 0, row, TABLE_EVI);
      reg_req = 1'b1;
      case (phase)
        0: begin
          // request up, not yet through the core's synchronizer
          @(posedge reg_clk);
          #0.3;
        end
        1: begin
          // core performing the write
          @(posedge reg_clk);
          #3.5;
        end
        2: begin
          // acknowledge up
          do @(posedge reg_clk); while (!reg_ack);
          #0.7;
        end
        default: begin
          // request down, acknowledge still up
          do @(posedge reg_clk); while (!reg_ack);
          #(DRIVE_HOLD_NS);
          reg_req = 1'b0;
          @(posedge reg_clk);
          #0.7;
        end
      endcase

      reg_rst_n = 1'b0;
      reg_fall_edges = 0;
      reg_reset_grace = 1'b1;
      reg_req = 1'b0;
      hold = 4 + pick(4);
      repeat (hold) @(posedge reg_clk);
      #(0.2 + 0.1 * pick(45));
      reg_rst_n = 1'b1;
      reg_reset_grace = 1'b0;

      // First access right after release
      marker = 32'(random64(TEST_STREAM));
      case (phase)
        0: begin
          reg_write(ADDR_STAGE + 16'd4, marker);
          reg_expect(ADDR_STAGE + 16'd4, marker, '1, "STAGE_1 after register reset");
        end
        1: reg_expect(ADDR_ID, ID_VALUE, '1, "ID after register reset");
        2: begin
          core_cycles(20);
          close_window();
          table_write(TABLE_EVI, evi_pool[0], 128'(random_evi_entry(1'b1)));
          table_read_check(TABLE_EVI, evi_pool[0], 0, 3, "EVI read after register reset");
        end
        default: begin
          reg_expect(ADDR_STATUS, {26'd0, 6'h20} | {30'd0, sw_read_done, 1'b0}, '1, "STATUS after register reset");
          reg_write(ADDR_STAGE + 16'd12, marker);
          reg_expect(ADDR_STAGE + 16'd12, marker, '1, "STAGE_3 after register reset");
        end
      endcase
      reg_expect(ADDR_STAGE, sw_stage[0], '1, "STAGE_0 kept through register reset");
      core_cycles(20);
      $display("register reset with %s: table write %s", phase_names[phase],
               window_slot_seen ? "performed once" : "not performed");
      if (window_open)
        close_window();
      core_cycles(100 + pick(100));
    end
    reg_expect(ADDR_CONTROL, 32'd1, '1, "CONTROL kept through register reset");

    // Register reset with a core reset inside it
    run_reg_reset_meets_core_reset();
  endtask

  // REGISTER RESET MEETS A CORE RESET
  localparam real REG_EDGE_GAP_NS = 0.3;   // reg_rst_n changes this long before or after a reg_clk edge

  task automatic enter_reg_reset();
    reg_rst_n = 1'b0;
    reg_fall_edges = 0;
    reg_reset_grace = 1'b1;
  endtask

  task automatic leave_reg_reset();
    reg_rst_n = 1'b1;
    reg_reset_grace = 1'b0;
  endtask

  // Access raised at r3, the first reg_clk edge after a register reset held over r1 and r2 only. A core
  // reset of 1 to 3 cycles falls after r2 and rises more than a core cycle before r3, so the access is
  // performed on the cleared registers. The port has been out of its previous reset for cycles_out cycles
  // when the reset falls.
  task automatic access_after_both_resets(input int access, input int cycles_out, output byte outcome);
    logic [31:0] marker = 32'(random64(TEST_STREAM)) | 32'h1;
    logic [31:0] value;
    int          pulse = 1 + cycles_out % 3;

    phase_label = $sformatf("%s at the first reg_clk edge after a two-edge register reset, %0d cycles after the last one, core_rst_n low %s inside it, reg_clk %0.2f ns",
                            access_name(access, 0, 0), cycles_out, cycle_count(pulse), reg_period_ns);

    // Previous register reset
    @(posedge reg_clk);
    #(reg_period_ns - REG_EDGE_GAP_NS);
    enter_reg_reset();
    repeat (2) @(posedge reg_clk);
    #(REG_EDGE_GAP_NS);
    leave_reg_reset();
    repeat (cycles_out - 1) @(posedge reg_clk);
    #(reg_period_ns - REG_EDGE_GAP_NS);

    // Register reset over r1 and r2, core reset after r2
    enter_reg_reset();
    repeat (2) @(posedge reg_clk);
    #(REG_EDGE_GAP_NS);
    leave_reg_reset();
    side_access_done = 1'b0;
    fork
      begin
        if (access == ACCESS_ID_READ)
          reg_access(1'b0, ADDR_ID, marker, side_access_value);
        else
          reg_access(1'b1, ADDR_STAGE + 16'd4, marker, side_access_value);
        side_access_done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_ns = $realtime;
      end
    join_none
    #0.2;
    clear_core_edge();
    enter_core_reset();
    #(pulse * period_ns);
    leave_core_reset_idle();
    wait (side_access_done);
    if (request_ns - last_low_edge_ns < period_ns + 0.1 || request_ns - core_rise_ns > reg_period_ns)
      fail($sformatf("reg_req raised %0.3f ns after core_rst_n rose and %0.3f ns after its last low edge",
                     request_ns - core_rise_ns, request_ns - last_low_edge_ns));

    // Performed
    if (access == ACCESS_ID_READ) begin
      value = side_access_value;
      if (value !== ID_VALUE)
        fail($sformatf("returned %h, expected %h", value, ID_VALUE));
      outcome = value === ID_VALUE ? "P" : "x";
    end else begin
      reg_read(ADDR_STAGE + 16'd4, value);
      sw_stage[1] = value;
      if (value !== marker)
        fail($sformatf("STAGE_1 reads %h, expected %h", value, marker));
      outcome = value === marker ? "P" : "x";
    end
  endtask

  // Access raised at the first reg_clk edge after a register reset of three periods. core_rst_n falls
  // with reg_rst_n and rises rise_periods after that edge, so the request was raised more than a core cycle
  // before the core reset's last low edge. It is acknowledged after core_rst_n rises without being
  // performed, and a read returns 0.
  task automatic request_through_reg_reset(input int access, input real rise_periods, output byte outcome);
    logic [31:0] marker = 32'(random64(TEST_STREAM)) | 32'h1;
    logic [31:0] value;

    phase_label = $sformatf("%s at the first reg_clk edge after a three-period register reset, core_rst_n falling with reg_rst_n and rising %0.3f periods after that edge, reg_clk %0.2f ns",
                            access_name(access, 0, 0), rise_periods, reg_period_ns);

    @(posedge reg_clk);
    #(REG_EDGE_GAP_NS);
    enter_reg_reset();
    clear_core_edge();
    enter_core_reset();
    repeat (3) @(posedge reg_clk);
    #(REG_EDGE_GAP_NS);
    leave_reg_reset();
    side_access_done = 1'b0;
    fork
      begin
        if (access == ACCESS_ID_READ)
          reg_access(1'b0, ADDR_ID, marker, side_access_value);
        else
          reg_access(1'b1, ADDR_STAGE + 16'd4, marker, side_access_value);
        side_access_done = 1'b1;
      end
    join_none
    @(posedge reg_req);
    request_ns = $realtime;
    #(rise_periods * reg_period_ns - DRIVE_HOLD_NS);
    clear_core_edge();
    leave_core_reset_idle();
    wait (side_access_done);
    if (last_low_edge_ns - request_ns < period_ns + 0.1)
      fail($sformatf("last low core_clk edge only %0.3f ns after reg_req rose", last_low_edge_ns - request_ns));
    if (ack_seen_ns < core_rise_ns)
      fail($sformatf("reg_ack seen %0.3f ns before core_rst_n rose, with no access in flight",
                     core_rise_ns - ack_seen_ns));

    // Not performed
    if (access == ACCESS_ID_READ) begin
      value = side_access_value;
      if (value !== 32'd0)
        fail($sformatf("returned %h, expected 00000000 for a request acknowledged without being performed", value));
    end else begin
      while ($realtime - core_rise_ns < 2.0 * reg_period_ns)
        @(posedge reg_clk);
      reg_read(ADDR_STAGE + 16'd4, value);
      sw_stage[1] = value;
      if (value !== 32'd0)
        fail($sformatf("STAGE_1 reads %h, expected 00000000 for a write acknowledged without being performed", value));
    end
    outcome = value === 32'd0 ? "0" : "x";
  endtask

  // Write of COMMAND raised at r0, with a staged row unlike the target row. reg_rst_n falls reg_fall_ns after
  // r0, and the master, reset with the port, lowers reg_req at the next reg_clk edge, so the write is never
  // acknowledged. core_rst_n rises rise_ns after r0, after low_cycles, and clears the staging row. Every lane
  // must then hold the old row, or the staged row if the write had its slot before the reset took hold, and
  // the staged row if the slot's write edge came before core_rst_n fell.
  task automatic command_cut_by_both_resets(input int code, input int point, input real reg_fall_ns,
                                            input real rise_ns, input real low_cycles, output byte outcome);
    int               row;
    int               word;
    int               attempts = 0;
    logic [127:0]     old_row;
    logic [127:0]     data;
    logic [31:0]      command;
    logic [31:0]      value;
    logic [LANES-1:0] written_lanes = '0;
    logic [LANES-1:0] kept_lanes = '0;
    bit               broken = 1'b0;
    bit               fallen = 1'b0;
    real              fall_ns = rise_ns - low_cycles * period_ns;
    real              fall_edge_ns = 0.0;
    real              slot_ns = -1.0;
    real              r0_ns;
    real              ack_before;

    // Target row and staged row
    collect_sweep_rows(code);
    if (sweep_rows.size() == 0) begin
      fail($sformatf("%s table has no written row for a write cut by both resets", table_name(code)));
      outcome = "x";
      return;
    end
    row = sweep_rows[pick(sweep_rows.size())];
    old_row = shadow_row(code, row);
    do begin
      data = sweep_data(code) & width_mask(code);
      attempts++;
    end while (!row_distinct(code, data, old_row, '0) && attempts < 100);
    command = command_word(1'b0, pick(LANES), pick(4), row, code);

    phase_label = $sformatf("%s, reg_rst_n falling %0.2f ns after r0, core_rst_n low %0.1f core cycles up to %0.2f ns after r0, reg_clk %0.2f ns",
                            access_name(ACCESS_TABLE_WRITE, code, row), reg_fall_ns, low_cycles, rise_ns,
                            reg_period_ns);
    write_stage(data, table_words(code));
    pending_code = code;
    pending_row = row;
    pending_data = data;
    open_window(WINDOW_CUT);

    // Request, register reset, core reset and slot watch, all timed from the edge before r0
    @(posedge reg_clk);
    r0_ns = $realtime + reg_period_ns;
    ack_before = ack_seen_ns;
    fork
      begin
        @(posedge reg_clk);
        #(DRIVE_HOLD_NS);
        reg_we = 1'b1;
        reg_addr = ADDR_COMMAND;
        reg_wdata = command;
        reg_req = 1'b1;
        repeat (reg_fall_ns < reg_period_ns ? 1 : 2) @(posedge reg_clk);
        #(DRIVE_HOLD_NS);
        reg_req = 1'b0;
      end
      begin
        #(reg_period_ns + reg_fall_ns);
        enter_reg_reset();
        #(3.0 * reg_period_ns);
        leave_reg_reset();
      end
      begin
        #(reg_period_ns + fall_ns);
        clear_core_edge();
        enter_core_reset();
        fall_edge_ns = core_edge_ns;
        fallen = 1'b1;
        #(low_cycles * period_ns);
        clear_core_edge();
        leave_core_reset_idle();
      end
      begin
        // desc_ready low on every lane marks the slot. The third core edge after the fall is watched too,
        // though the reset may already hold desc_ready low there, because a slot at that edge can still
        // write the row.
        @(posedge reg_clk);
        do begin
          @(posedge core_clk);
          if (desc_ready == '0 && slot_ns < 0.0 && !(fallen && $realtime > fall_edge_ns + 3.5 * period_ns))
            slot_ns = $realtime;
        end while (!fallen || $realtime < fall_edge_ns + 3.5 * period_ns);
      end
    join

    // The core may still act on the request after its reset, so the row is read well after both resets
    repeat (8) @(posedge reg_clk);
    close_window();
    if (ack_seen_ns != ack_before)
      fail($sformatf("reg_ack seen %0.3f ns after r0 for a write that the register reset cut", ack_seen_ns - r0_ns));
    configure_and_enable(gen_evi_base[0], gen_esi_base[0]);

    // Row in every lane
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      word = (lane + point) % table_words(code);
      issue_read(code, row, word, lane);
      wait_read(value, READ_POLLS, phase_label);
      if (value === row_word(code, data, word)) begin
        written_lanes[lane] = 1'b1;
      end else if (value === row_word(code, old_row, word)) begin
        kept_lanes[lane] = 1'b1;
      end else begin
        fail($sformatf("lane %0d word %0d reads %h, neither the old %h nor the staged %h", lane, word, value,
                       row_word(code, old_row, word), row_word(code, data, word)));
        broken = 1'b1;
      end
    end

    if (written_lanes != '0 && kept_lanes != '0) begin
      fail($sformatf("staged row in lanes %b and old row in lanes %b", written_lanes, kept_lanes));
      broken = 1'b1;
    end
    if (written_lanes != '0 && slot_ns < 0.0) begin
      fail("staged row written, with no slot up to the third core edge after core_rst_n fell");
      broken = 1'b1;
    end
    if (kept_lanes != '0 && slot_ns >= 0.0 && fall_edge_ns - slot_ns > (real'(write_edge(code)) - 0.5) * period_ns) begin
      fail($sformatf("old row kept, though the slot came %0d core edges before core_rst_n fell",
                     $rtoi((fall_edge_ns - slot_ns) / period_ns + 0.5)));
      broken = 1'b1;
    end

    // Shadow follows the lanes, and a broken row is written back
    if (broken) begin
      outcome = "x";
      table_write(code, row, old_row);
    end else if (written_lanes != '0) begin
      outcome = "P";
      shadow_store(code, row, data);
    end else begin
      outcome = "n";
    end
    phase_label = "";
  endtask

  // Request raised at r0 and taken at r1, then cut by a register reset that falls 0.61 periods after r1 and
  // holds over r2 and r3 only. The master lowers reg_req as reg_rst_n falls. core_rst_n is low for pulse core
  // cycles and rises while the port still holds the cut request, rise_fraction of the way from five core
  // cycles before r2 to two core cycles before r4. The port leaves the cut request at r4, and the master
  // raises a new access of the same kind delay_ns after r4. That request comes long after the last low core
  // edge, so it is performed: a read of ID returns its value, and STAGE_1 reads back the new marker.
  localparam real CUT_FALL_PERIODS = 0.61;   // reg_rst_n falls this far into the period after r1
  localparam real CUT_RISE_NS      = 0.91;   // reg_rst_n rises this long after r3

  task automatic access_after_cut_request(input int access, input real rise_fraction, input int pulse,
                                          input real delay_ns, output byte outcome);
    logic [31:0] cut_data = 32'(random64(TEST_STREAM)) | 32'h1;
    logic [31:0] marker;
    logic [31:0] value;
    bit          write;
    logic [15:0] address;
    bit          acknowledged;
    bit          broken = 1'b0;
    int          waited;
    real         r0_ns;
    real         r4_ns;
    real         rise_ns;
    real         ack_before;

    write = access != ACCESS_ID_READ;
    address = write ? ADDR_STAGE + 16'd4 : ADDR_ID;
    do
      marker = 32'(random64(TEST_STREAM)) | 32'h1;
    while (marker == cut_data);
    rise_ns = 2.0 * reg_period_ns - 5.0 * period_ns + rise_fraction * (2.0 * reg_period_ns + 3.0 * period_ns);
    phase_label = $sformatf("%s raised %0.3f ns after r4, the first reg_clk edge after a register reset over r2 and r3 that cut the request taken at r1, core_rst_n low %s up to %0.2f ns after r0, reg_clk %0.2f ns",
                            access_name(access, 0, 0), delay_ns, cycle_count(pulse), rise_ns, reg_period_ns);

    // Cut request, register reset and core reset, all timed from the edge before r0
    @(posedge reg_clk);
    r0_ns = $realtime + reg_period_ns;
    ack_before = ack_seen_ns;
    fork
      begin
        @(posedge reg_clk);
        #(DRIVE_HOLD_NS);
        reg_we = write;
        reg_addr = address;
        reg_wdata = cut_data;
        reg_req = 1'b1;
        @(posedge reg_clk);
        #(CUT_FALL_PERIODS * reg_period_ns);
        enter_reg_reset();
        reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #(CUT_RISE_NS);
        leave_reg_reset();
      end
      begin
        #(reg_period_ns + rise_ns - pulse * period_ns);
        clear_core_edge();
        enter_core_reset();
        #(pulse * period_ns);
        clear_core_edge();
        leave_core_reset_idle();
      end
    join

    // Edge r4
    @(posedge reg_clk);
    r4_ns = $realtime;
    if (r4_ns - r0_ns > 4.0 * reg_period_ns + 0.01 || r4_ns - r0_ns < 4.0 * reg_period_ns - 0.01) begin
      fail($sformatf("new request at %0.3f ns after r0, expected at r4", r4_ns - r0_ns));
      broken = 1'b1;
    end
    if (ack_seen_ns != ack_before) begin
      fail($sformatf("reg_ack seen %0.3f ns after r0 for the request that the register reset cut",
                     ack_seen_ns - r0_ns));
      broken = 1'b1;
    end

    // New access
    // The handshake is driven here rather than by the register master, which raises reg_req only
    // DRIVE_HOLD_NS after an edge.
    #(delay_ns);
    reg_we = write;
    reg_addr = address;
    reg_wdata = marker;
    reg_req = 1'b1;
    request_ns = $realtime;
    if (last_low_edge_ns < core_fall_ns || request_ns - last_low_edge_ns < period_ns + 0.1) begin
      fail($sformatf("reg_req raised %0.3f ns after the last low core_clk edge", request_ns - last_low_edge_ns));
      broken = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    acknowledged = reg_ack;
    value = reg_rdata;
    #(DRIVE_HOLD_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack) begin
      fail("reg_ack stays high after the request fell");
      broken = 1'b1;
    end

    // Performed
    if (!acknowledged) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles", REG_TIMEOUT));
      outcome = "x";
    end else if (!write) begin
      if (value !== ID_VALUE)
        fail($sformatf("returned %h, expected %h", value, ID_VALUE));
      outcome = value === ID_VALUE ? "P" : value === 32'd0 ? "0" : "x";
    end else begin
      reg_read(ADDR_STAGE + 16'd4, value);
      sw_stage[1] = value;
      if (value !== marker)
        fail($sformatf("STAGE_1 reads %h, expected %h", value, marker));
      outcome = value === marker ? "P" : value === 32'd0 ? "0" : "x";
    end
    if (broken)
      outcome = "x";
    phase_label = "";
  endtask

  task automatic run_reg_reset_meets_core_reset();
    int    accesses [2] = '{ACCESS_STAGE_WRITE, ACCESS_ID_READ};
    int    tables [6] = '{TABLE_EVI, TABLE_ESI, TABLE_SEGMENT, TABLE_GROUP, TABLE_MAC, TABLE_ALIAS};
    real   register_falls [8] = '{0.6, 6.2, 2.1, 8.8, 2.5, 4.1, 9.7, 1.4};   // ns after r0, clear of r1 and r2
    real   request_delays [8] = '{0.1, 0.35, 0.6, 0.85, 1.1, 1.35, 1.6, 1.75};   // ns after r4
    string outcomes;
    byte   outcome;

    lanes_idle();

    // Access in the first cycle after both resets
    set_reg_period(5.12);
    /*verilator unroll_disable*/
    foreach (accesses[index]) begin
      outcomes = "";
      /*verilator unroll_disable*/
      for (int cycles_out = 3; cycles_out <= 66; cycles_out++) begin
        access_after_both_resets(accesses[index], cycles_out, outcome);
        outcomes = {outcomes, string'(outcome)};
      end
      phase_label = "";
      $display("%s at the first reg_clk edge after a two-edge register reset with a core reset inside, 3 to 66 cycles after the last one, reg_clk 5.12 ns: %s: performed at %0d, lost at %0d",
               access_name(accesses[index], 0, 0), outcomes, symbol_count(outcomes, "P"), symbol_count(outcomes, "x"));
    end

    // Request raised after a register reset and before the last low edge of a core reset
    set_reg_period(5.0);
    /*verilator unroll_disable*/
    foreach (accesses[index]) begin
      outcomes = "";
      /*verilator unroll_disable*/
      for (int point = 0; point < 24; point++) begin
        request_through_reg_reset(accesses[index], 1.2 + 0.6 * real'(point) / 23.0, outcome);
        outcomes = {outcomes, string'(outcome)};
      end
      phase_label = "";
      $display("%s at the first reg_clk edge after a three-period register reset, core_rst_n rising 1.200 to 1.800 periods after it, reg_clk 5.0 ns: %s: not performed at %0d, performed at %0d",
               access_name(accesses[index], 0, 0), outcomes, symbol_count(outcomes, "0"), symbol_count(outcomes, "x"));
    end

    // Table write cut by a register reset, with a core reset around the cut
    set_reg_period(5.42);
    configure_and_enable(gen_evi_base[0], gen_esi_base[0]);
    outcomes = "";
    /*verilator unroll_disable*/
    for (int point = 0; point < 48; point++) begin
      command_cut_by_both_resets(tables[point % 6], point, register_falls[point % 8],
                                 (0.5 + 2.5 * real'(point) / 47.0) * reg_period_ns, 1.0 + 0.5 * real'((point * 5) % 9),
                                 outcome);
      outcomes = {outcomes, string'(outcome)};
    end
    phase_label = "";
    $display("table write raised at r0 and cut by a register reset 0.6 to 9.7 ns after r0, core_rst_n low 1 to 5 core cycles and rising 0.5 to 3.0 periods after r0, reg_clk 5.42 ns: %s",
             outcomes);
    $display("  not performed at %0d, performed with the staged row at %0d, cleared, mixed or against the slot at %0d",
             symbol_count(outcomes, "n"), symbol_count(outcomes, "P"), symbol_count(outcomes, "x"));
    set_reg_period(5.0);

    // Access in the first cycle after a register reset that cut a request
    /*verilator unroll_disable*/
    foreach (accesses[index]) begin
      outcomes = "";
      /*verilator unroll_disable*/
      for (int point = 0; point < 32; point++) begin
        set_reg_period(4.5 + 1.5 * real'((point * 13) % 32) / 31.0);
        access_after_cut_request(accesses[index], real'(point) / 31.0, 1 + point % 3,
                                 point % 4 == 3 ? request_delays[point / 4] : 0.001, outcome);
        outcomes = {outcomes, string'(outcome)};
      end
      $display("%s raised 1 ps to 1.75 ns after the first reg_clk edge after a two-edge register reset that cut a request, core_rst_n low 1 to 3 core cycles while the port held it, reg_clk 4.5 to 6.0 ns: %s: performed at %0d, acknowledged without being performed at %0d, lost or wrong at %0d",
               access_name(accesses[index], 0, 0), outcomes, symbol_count(outcomes, "P"), symbol_count(outcomes, "0"),
               symbol_count(outcomes, "x"));
    end
    set_reg_period(5.0);

    // Lookups after the resets
    core_cycles(20);
    start_traffic(PROFILE_MIXED, 0);
    traffic_after_reset(gen_evi_base[0], gen_esi_base[0]);
  endtask

  // SUSTAINED WORKLOAD AT THE MINIMUM CREDIT GRANT
  task automatic run_workload();
    logic [31:0] status;
    real         start_ns;
    real         window_ns;
    real         figure;
    int          read_lane = 0;

    standard_setup(1'b1, -1);
    set_receivers(4, 0);
    core_percent = 50;
    start_traffic(PROFILE_MIXED, 0);
    core_cycles(200);

    @(posedge core_clk);
    window_accepts = 0;
    window_counting = 1'b1;
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    while ($realtime - start_ns < 3000.0 * period_ns) begin
      table_read_check(TABLE_GROUP, instance_pool[pick(instance_pool.size())], pick(4), read_lane, "workload read");
      read_lane = (read_lane + 1) % LANES;
      reg_read(ADDR_STATUS, status);
    end
    @(posedge core_clk);
    window_counting = 1'b0;
    window_ns = $realtime - start_ns;
    figure = real'(window_accepts) / window_ns;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("workload: %0d lookups over %0.1f ns (%0d cycles)", window_accepts, window_ns,
             $rtoi(window_ns / period_ns + 0.5));
    $display("FIGURE lookups_per_ns %0.4f", figure);
    if (window_ns < 2000.0 * period_ns)
      fail("workload window shorter than 2000 cycles");
    if (figure < 8.99)
      fail($sformatf("lookups_per_ns %0.4f below 8.99", figure));
  endtask

  // MAIN
  initial begin : main
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    /*verilator unroll_disable*/
    for (int stream = 0; stream <= LANES; stream++)
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed * 16 + stream + 1);
    /*verilator unroll_disable*/
    for (int stream = 0; stream <= LANES; stream++)
      repeat (4) void'(random64(stream));

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    desc_valid = '0;
    desc_data = '0;
    res_credit = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_ack_seen = 1'b0;
    core_fall_edges = 0;
    core_edges_since_fall = 4;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    last_low_edge_ns = 0.0;
    reg_fall_edges = 0;
    reg_reset_grace = 1'b1;
    core_reset_reg_edges = 0;
    ack_seen_ns = 0.0;
    late_ack_count = 0;
    ack_tracked = 1'b0;
    ack_for_read = 1'b0;
    ack_rdata = '0;
    ack_address = '0;
    phase_label = "";
    sender_reset = 1'b0;
    may_ready = 1'b0;
    enabled_stable = 1'b0;
    credits_loaded_model = 1'b0;
    window_open = 1'b0;
    window_kind = WINDOW_TABLE;
    window_slot_seen = 1'b0;
    window_slot_cycle = 0;
    core_edge_ns = 0.0;
    slot_total = 0;
    accepted_count = 0;
    window_accepts = 0;
    window_counting = 1'b0;
    core_percent = 50;
    watch_segment = -1;
    watch_down_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    watch_up_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    watch_flood_before = 0;
    watch_flood_after_up = 0;
    watch_esi_label = '1;
    watch_esi_invalid_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    watch_esi_flood_before = 0;
    watch_esi_drop_after = 0;
    sw_evi_base = '0;
    sw_esi_base = '0;
    sw_stage = '{default: '0};
    stage_known = 1'b1;
    sw_command = '0;
    sw_read_done = 1'b0;
    lookup_evi_base = '0;
    lookup_esi_base = '0;
    segment_enable = '0;
    reference_unwritten = 1'b0;
    /*verilator unroll_disable*/
    foreach (evi_written[index]) evi_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (esi_written[index]) esi_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (segment_written[index]) segment_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (group_written[index]) group_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (mac_written[index]) mac_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (alias_written[index]) alias_written[index] = 1'b0;
    /*verilator unroll_disable*/
    foreach (evi_table[index]) evi_table[index] = '0;
    /*verilator unroll_disable*/
    foreach (esi_table[index]) esi_table[index] = '0;
    /*verilator unroll_disable*/
    foreach (segment_table[index]) segment_table[index] = '0;
    /*verilator unroll_disable*/
    foreach (group_table[index]) group_table[index] = '0;
    /*verilator unroll_disable*/
    foreach (mac_table[index]) mac_table[index] = '0;
    /*verilator unroll_disable*/
    foreach (alias_table[index]) alias_table[index] = '0;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 4; kind++)
      result_kind_count[kind] = 0;
    /*verilator unroll_disable*/
    for (int reason = 0; reason < 8; reason++)
      drop_reason_count[reason] = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) begin
      lane_profile[lane] = PROFILE_IDLE;
      lane_gap_percent[lane] = 0;
      lane_gap_once[lane] = 1'b0;
      sender_has[lane] = 1'b0;
      sender_desc[lane] = '0;
      sender_record[lane] = 0;
      receiver_delay[lane] = 4;
      receiver_spread[lane] = 0;
      credit_due[lane] = '0;
      spurious_credit[lane] = 1'b0;
      expect_head[lane] = 0;
      expect_count[lane] = 0;
      credit_grant[lane] = 0;
      accepts_total[lane] = 0;
      credit_cum[lane] = 0;
      credit_cum_d1[lane] = 0;
      credit_cum_d2[lane] = 0;
      stall_count[lane] = 0;
      sw_credit[lane] = 6'd16;
      case_lane_count[lane] = 0;
      case_lane_next[lane] = 0;
    end
    gen_evi_base = '{default: '0};
    gen_esi_base = '{default: '0};

    // Core clock from the plusarg, register clock at a phase that differs per run
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 0.889;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    reg_phase_ns = 0.137 + 0.6173 * real'(seed % 8);
    reg_period_ns = 5.0;
    watchdog_ns = 400000.0;
    $display("test %s, seed %0d, core_clk %0.3f ns (%0.3f high), reg_clk %0.3f ns from %0.3f ns", test_name, seed,
             period_ns, core_high_ns, reg_period_ns, reg_phase_ns);

    core_clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever begin
        #(core_low_ns) core_clk = 1'b1;
        #(core_high_ns) core_clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0) reg_clk = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    join_none

    power_up();

    case (test_name)
      "case":        run_case();
      "segments":    run_segments();
      "credits":     run_credits();
      "writes":      run_writes();
      "reads":       run_reads();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "write_reset": run_write_reset();
      "workload":    run_workload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      lane_profile[lane] = PROFILE_IDLE;
    wait_senders_empty();
    core_cycles(LATENCY + 4);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++)
      if (expect_count[lane] != 0)
        fail($sformatf("lane %0d has %0d results outstanding at the end", lane, expect_count[lane]));
    $display("test %s: %0d lookups, results flood %0d pseudowire %0d pass %0d drop %0d, %0d write slots",
             test_name, accepted_count, result_kind_count[KIND_FLOOD], result_kind_count[KIND_PSEUDOWIRE],
             result_kind_count[KIND_PASS], result_kind_count[KIND_DROP], slot_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
