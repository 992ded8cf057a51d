// Lookup lane of the split-horizon and designated-forwarder engine.
module dfe_lane (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [111:0] desc_data,
  input  logic         tbl_wr,
  input  logic         tbl_rd,
  input  logic [3:0]   tbl_sel,
  input  logic [8:0]   tbl_addr,
  input  logic [1:0]   tbl_word,
  input  logic [127:0] tbl_wdata,
  output logic [31:0]  tbl_rdata,
  output logic         tbl_rvalid,
  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // INPUT REGISTERS (E1)

  logic         reset_n;
  logic         e1_valid;
  logic [111:0] e1_desc;
  logic         e1_tbl_wr;
  logic         e1_tbl_rd;
  logic [3:0]   e1_tbl_sel;
  logic [8:0]   e1_tbl_addr;
  logic [1:0]   e1_tbl_word;
  logic [127:0] e1_tbl_wdata;

  // These flops have no reset, so that nothing but the flop sits behind each
  // pin. The registered reset qualifies them one stage on.
  always_ff @(posedge core_clk) begin
    reset_n      <= rst_n;
    e1_valid     <= desc_valid;
    e1_desc      <= desc_data;
    e1_tbl_wr    <= tbl_wr;
    e1_tbl_rd    <= tbl_rd;
    e1_tbl_sel   <= tbl_sel;
    e1_tbl_addr  <= tbl_addr;
    e1_tbl_word  <= tbl_word;
    e1_tbl_wdata <= tbl_wdata;
  end

  // Descriptor fields
  logic        e1_access;
  logic        e1_esi_present;
  logic [19:0] e1_evi_label;
  logic [19:0] e1_esi_label;
  logic [8:0]  e1_instance;
  logic [47:0] e1_mac;
  logic [31:0] e1_upstream;
  logic [15:0] e1_digest;

  assign e1_access      = e1_desc[111];
  assign e1_esi_present = e1_desc[110];
  assign e1_evi_label   = e1_desc[109:90];
  assign e1_esi_label   = e1_desc[89:70];
  assign e1_instance    = e1_desc[110:102];
  assign e1_mac         = e1_desc[101:54];
  assign e1_upstream    = e1_desc[53:22];
  assign e1_digest      = e1_desc[15:0];

  // E1 TO E2: INDEXES, HASHES AND RESIDUES

  logic [19:0] evi_base;
  logic [19:0] esi_base;
  logic [8:0]  evi_index;
  logic        evi_in_range;
  logic [5:0]  esi_index;
  logic        esi_in_range;

  dfe_label_index #(
    .INDEX_BITS(9)
  ) u_evi_index (
    .label   (e1_evi_label),
    .base    (evi_base),
    .index   (evi_index),
    .in_range(evi_in_range)
  );

  dfe_label_index #(
    .INDEX_BITS(6)
  ) u_esi_index (
    .label   (e1_esi_label),
    .base    (esi_base),
    .index   (esi_index),
    .in_range(esi_in_range)
  );

  logic [1:0][7:0] mac_row;

  dfe_mac_hash u_mac_hash (
    .instance_low(e1_instance[7:0]),
    .mac         (e1_mac),
    .row_0       (mac_row[0]),
    .row_1       (mac_row[1])
  );

  logic [1:0] residue_3;
  logic [2:0] residue_5;
  logic [2:0] residue_6;
  logic [2:0] residue_7;

  dfe_digest_modulo u_digest_modulo (
    .digest   (e1_digest),
    .residue_3(residue_3),
    .residue_5(residue_5),
    .residue_6(residue_6),
    .residue_7(residue_7)
  );

  // First reads
  logic       core_lookup;
  logic [1:0] evi_lookup;
  logic       esi_lookup;
  logic       mac_lookup;

  assign core_lookup   = e1_valid & ~e1_access;
  assign evi_lookup[0] = core_lookup & ~evi_index[8];
  assign evi_lookup[1] = core_lookup & evi_index[8];
  assign esi_lookup    = core_lookup & e1_esi_present;
  assign mac_lookup    = e1_valid & e1_access;

  // E2 REGISTERS

  logic        e2_valid;
  logic        e2_access;
  logic        e2_evi_bank;
  logic        e2_evi_in_range;
  logic        e2_esi_present;
  logic        e2_esi_in_range;
  logic [47:0] e2_mac;
  logic        e2_instance_high;
  logic [31:0] e2_upstream;
  logic [13:0] e2_residue;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;
  end

  always_ff @(posedge core_clk) begin
    e2_access        <= e1_access;
    e2_evi_bank      <= evi_index[8];
    e2_evi_in_range  <= evi_in_range;
    e2_esi_present   <= e1_esi_present;
    e2_esi_in_range  <= esi_in_range;
    e2_mac           <= e1_mac;
    e2_instance_high <= e1_instance[8];
    e2_upstream      <= e1_upstream;
    e2_residue       <= {e1_digest[2:0], residue_3, residue_5, residue_6, residue_7};
  end

  // E2 TO E3: ENTRY CHECKS AND KEY COMPARES

  logic [1:0][31:0]  evi_data;
  logic [20:0]       esi_data;
  logic [1:0][127:0] mac_data;
  logic [2:0]        reason;
  logic [8:0]        evpn_instance;
  logic [15:0]       flood_pointer;
  logic [5:0]        flags;
  logic [5:0]        src_segment;
  logic [1:0]        group_lookup;
  logic              segment_lookup;

  dfe_label_resolver u_label_resolver (
    .lookup        (e2_valid & ~e2_access),
    .evi_bank      (e2_evi_bank),
    .evi_in_range  (e2_evi_in_range),
    .esi_present   (e2_esi_present),
    .esi_in_range  (e2_esi_in_range),
    .evi_row       (evi_data),
    .esi_valid     (esi_data[20]),
    .esi_segment   (esi_data[5:0]),
    .reason        (reason),
    .evpn_instance (evpn_instance),
    .flood_pointer (flood_pointer),
    .flags         (flags),
    .src_segment   (src_segment),
    .group_lookup  (group_lookup),
    .segment_lookup(segment_lookup)
  );

  logic       mac_hit;
  logic [7:0] remote_segment;
  logic       alias_lookup;

  dfe_mac_resolver u_mac_resolver (
    .lookup        (e2_valid & e2_access),
    .mac           (e2_mac),
    .instance_high (e2_instance_high),
    .way_row       (mac_data),
    .hit           (mac_hit),
    .remote_segment(remote_segment),
    .alias_lookup  (alias_lookup)
  );

  // E3 REGISTERS

  logic        e3_valid;
  logic [1:0]  e3_group_lookup;
  logic        e3_segment_lookup;
  logic        e3_alias_lookup;
  logic        e3_access;
  logic [2:0]  e3_reason;
  logic [8:0]  e3_instance;
  logic [15:0] e3_flood_pointer;
  logic [5:0]  e3_flags;
  logic        e3_src_present;
  logic [5:0]  e3_src_segment;
  logic        e3_mac_hit;
  logic [7:0]  e3_remote_segment;
  logic [31:0] e3_upstream;
  logic [13:0] e3_residue;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      e3_valid          <= 1'b0;
      e3_group_lookup   <= 2'b00;
      e3_segment_lookup <= 1'b0;
      e3_alias_lookup   <= 1'b0;
    end
    else begin
      e3_valid          <= e2_valid;
      e3_group_lookup   <= group_lookup;
      e3_segment_lookup <= segment_lookup;
      e3_alias_lookup   <= alias_lookup;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_access         <= e2_access;
    e3_reason         <= reason;
    e3_instance       <= evpn_instance;
    e3_flood_pointer  <= flood_pointer;
    e3_flags          <= flags;
    e3_src_present    <= e2_esi_present;
    e3_src_segment    <= src_segment;
    e3_mac_hit        <= mac_hit;
    e3_remote_segment <= remote_segment;
    e3_upstream       <= e2_upstream;
    e3_residue        <= e2_residue;
  end

  // E4 REGISTERS

  logic        e4_valid;
  logic        e4_access;
  logic [2:0]  e4_reason;
  logic        e4_group_bank;
  logic [15:0] e4_flood_pointer;
  logic [5:0]  e4_flags;
  logic        e4_src_present;
  logic [5:0]  e4_src_segment;
  logic        e4_mac_hit;
  logic [7:0]  e4_remote_segment;
  logic [31:0] e4_upstream;
  logic [13:0] e4_residue;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      e4_valid <= 1'b0;
    else
      e4_valid <= e3_valid;
  end

  always_ff @(posedge core_clk) begin
    e4_access         <= e3_access;
    e4_reason         <= e3_reason;
    e4_group_bank     <= e3_instance[8];
    e4_flood_pointer  <= e3_flood_pointer;
    e4_flags          <= e3_flags;
    e4_src_present    <= e3_src_present;
    e4_src_segment    <= e3_src_segment;
    e4_mac_hit        <= e3_mac_hit;
    e4_remote_segment <= e3_remote_segment;
    e4_upstream       <= e3_upstream;
    e4_residue        <= e3_residue;
  end

  // E4 TO E5: SEGMENT FILTER AND ALIAS SELECT

  logic [1:0][127:0] group_data;
  logic [27:0]       segment_data;
  logic [127:0]      alias_data;
  logic              segment_write;
  logic [63:0]       flood_mask;
  logic              src_mode;

  dfe_segment_filter u_segment_filter (
    .clk          (core_clk),
    .state_write  (segment_write),
    .state_segment(e1_tbl_addr[5:0]),
    .state_up     (e1_tbl_wdata[7]),
    .group_bank   (e4_group_bank),
    .group_row    (group_data),
    .segment_mode (segment_data[0]),
    .src_present  (e4_src_present),
    .src_segment  (e4_src_segment),
    .flood_mask   (flood_mask),
    .src_mode     (src_mode)
  );

  logic [3:0]  live_count;
  logic [2:0]  member;
  logic [14:0] pseudowire;

  dfe_alias_selector u_alias_selector (
    .alias_row (alias_data),
    .digest_low(e4_residue[13:11]),
    .residue_3 (e4_residue[10:9]),
    .residue_5 (e4_residue[8:6]),
    .residue_6 (e4_residue[5:3]),
    .residue_7 (e4_residue[2:0]),
    .live_count(live_count),
    .member    (member),
    .pseudowire(pseudowire)
  );

  // E5 REGISTERS

  logic        e5_valid;
  logic        e5_access;
  logic [2:0]  e5_reason;
  logic        e5_src_present;
  logic [5:0]  e5_src_segment;
  logic        e5_src_mode;
  logic [5:0]  e5_flags;
  logic [15:0] e5_flood_pointer;
  logic [63:0] e5_flood_mask;
  logic        e5_mac_hit;
  logic [3:0]  e5_live_count;
  logic [2:0]  e5_member;
  logic [7:0]  e5_remote_segment;
  logic [14:0] e5_pseudowire;
  logic [31:0] e5_upstream;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      e5_valid <= 1'b0;
    else
      e5_valid <= e4_valid;
  end

  always_ff @(posedge core_clk) begin
    e5_access         <= e4_access;
    e5_reason         <= e4_reason;
    e5_src_present    <= e4_src_present;
    e5_src_segment    <= e4_src_segment;
    e5_src_mode       <= src_mode;
    e5_flags          <= e4_flags;
    e5_flood_pointer  <= e4_flood_pointer;
    e5_flood_mask     <= flood_mask;
    e5_mac_hit        <= e4_mac_hit;
    e5_live_count     <= live_count;
    e5_member         <= member;
    e5_remote_segment <= e4_remote_segment;
    e5_pseudowire     <= pseudowire;
    e5_upstream       <= e4_upstream;
  end

  // E5 TO E6: RESULT

  logic [95:0] result;

  dfe_result_formatter u_result_formatter (
    .access        (e5_access),
    .reason        (e5_reason),
    .src_present   (e5_src_present),
    .src_segment   (e5_src_segment),
    .src_mode      (e5_src_mode),
    .flags         (e5_flags),
    .flood_pointer (e5_flood_pointer),
    .flood_mask    (e5_flood_mask),
    .mac_hit       (e5_mac_hit),
    .live_count    (e5_live_count),
    .member        (e5_member),
    .remote_segment(e5_remote_segment),
    .pseudowire    (e5_pseudowire),
    .upstream      (e5_upstream),
    .result        (result)
  );

  // OUTPUT REGISTERS (E6)

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= e5_valid;
  end

  always_ff @(posedge core_clk) begin
    res_data <= result;
  end

  // TABLE PORT

  logic [1:0]      evi_select;
  logic [1:0]      evi_write;
  logic [1:0][7:0] evi_address;
  logic            esi_select;
  logic            esi_write;
  logic [5:0]      esi_address;
  logic [1:0]      mac_select;
  logic [1:0]      mac_write;
  logic [1:0][7:0] mac_address;
  logic [1:0]      group_select;
  logic [1:0]      group_write;
  logic [1:0][7:0] group_address;
  logic            segment_select;
  logic [5:0]      segment_address;
  logic            alias_select;
  logic            alias_write;
  logic [7:0]      alias_address;

  dfe_lane_table_port u_table_port (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .command_write     (e1_tbl_wr),
    .command_read      (e1_tbl_rd),
    .command_table     (e1_tbl_sel),
    .command_row       (e1_tbl_addr),
    .command_word      (e1_tbl_word),
    .config_evi_base   (e1_tbl_wdata[19:0]),
    .config_esi_base   (e1_tbl_wdata[51:32]),
    .evi_lookup        (evi_lookup),
    .evi_lookup_row    (evi_index[7:0]),
    .esi_lookup        (esi_lookup),
    .esi_lookup_row    (esi_index),
    .mac_lookup        (mac_lookup),
    .mac_lookup_row    (mac_row),
    .group_lookup      (e3_group_lookup),
    .group_lookup_row  (e3_instance[7:0]),
    .segment_lookup    (e3_segment_lookup),
    .segment_lookup_row(e3_src_segment),
    .alias_lookup      (e3_alias_lookup),
    .alias_lookup_row  (e3_remote_segment),
    .evi_select        (evi_select),
    .evi_write         (evi_write),
    .evi_address       (evi_address),
    .esi_select        (esi_select),
    .esi_write         (esi_write),
    .esi_address       (esi_address),
    .mac_select        (mac_select),
    .mac_write         (mac_write),
    .mac_address       (mac_address),
    .group_select      (group_select),
    .group_write       (group_write),
    .group_address     (group_address),
    .segment_select    (segment_select),
    .segment_write     (segment_write),
    .segment_address   (segment_address),
    .alias_select      (alias_select),
    .alias_write       (alias_write),
    .alias_address     (alias_address),
    .evi_data          (evi_data),
    .esi_data          (esi_data),
    .mac_data          (mac_data),
    .group_data        (group_data),
    .segment_data      (segment_data),
    .alias_data        (alias_data),
    .evi_base          (evi_base),
    .esi_base          (esi_base),
    .read_data         (tbl_rdata),
    .read_valid        (tbl_rvalid)
  );

  // MEMORIES

  dfe_sram_256x32 u_evi_bank0 (
    .clk       (core_clk),
    .select    (evi_select[0]),
    .write     (evi_write[0]),
    .address   (evi_address[0]),
    .write_data(e1_tbl_wdata[31:0]),
    .read_data (evi_data[0])
  );

  dfe_sram_256x32 u_evi_bank1 (
    .clk       (core_clk),
    .select    (evi_select[1]),
    .write     (evi_write[1]),
    .address   (evi_address[1]),
    .write_data(e1_tbl_wdata[31:0]),
    .read_data (evi_data[1])
  );

  dfe_sram_64x21 u_esi (
    .clk       (core_clk),
    .select    (esi_select),
    .write     (esi_write),
    .address   (esi_address),
    .write_data(e1_tbl_wdata[20:0]),
    .read_data (esi_data)
  );

  dfe_sram_64x28 u_segment (
    .clk       (core_clk),
    .select    (segment_select),
    .write     (segment_write),
    .address   (segment_address),
    .write_data(e1_tbl_wdata[27:0]),
    .read_data (segment_data)
  );

  dfe_sram_256x128 u_group_bank0 (
    .clk       (core_clk),
    .select    (group_select[0]),
    .write     (group_write[0]),
    .address   (group_address[0]),
    .write_data(e1_tbl_wdata),
    .read_data (group_data[0])
  );

  dfe_sram_256x128 u_group_bank1 (
    .clk       (core_clk),
    .select    (group_select[1]),
    .write     (group_write[1]),
    .address   (group_address[1]),
    .write_data(e1_tbl_wdata),
    .read_data (group_data[1])
  );

  dfe_sram_256x128 u_mac_way0 (
    .clk       (core_clk),
    .select    (mac_select[0]),
    .write     (mac_write[0]),
    .address   (mac_address[0]),
    .write_data(e1_tbl_wdata),
    .read_data (mac_data[0])
  );

  dfe_sram_256x128 u_mac_way1 (
    .clk       (core_clk),
    .select    (mac_select[1]),
    .write     (mac_write[1]),
    .address   (mac_address[1]),
    .write_data(e1_tbl_wdata),
    .read_data (mac_data[1])
  );

  dfe_sram_256x128 u_alias (
    .clk       (core_clk),
    .select    (alias_select),
    .write     (alias_write),
    .address   (alias_address),
    .write_data(e1_tbl_wdata),
    .read_data (alias_data)
  );

endmodule
