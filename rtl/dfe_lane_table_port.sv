// Table writes, reads in idle slots and the lane configuration.
module dfe_lane_table_port (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // COMMAND FROM THE INPUT REGISTER
  input  logic              command_write,
  input  logic              command_read,
  input  logic [3:0]        command_table,
  input  logic [8:0]        command_row,
  input  logic [1:0]        command_word,
  input  logic [19:0]       config_evi_base,
  input  logic [19:0]       config_esi_base,

  // LOOKUPS AT EACH READ STAGE
  input  logic [1:0]        evi_lookup,
  input  logic [7:0]        evi_lookup_row,
  input  logic              esi_lookup,
  input  logic [5:0]        esi_lookup_row,
  input  logic              mac_lookup,
  input  logic [1:0][7:0]   mac_lookup_row,
  input  logic [1:0]        group_lookup,
  input  logic [7:0]        group_lookup_row,
  input  logic              segment_lookup,
  input  logic [5:0]        segment_lookup_row,
  input  logic              alias_lookup,
  input  logic [7:0]        alias_lookup_row,

  // MACRO CONTROLS
  output logic [1:0]        evi_select,
  output logic [1:0]        evi_write,
  output logic [1:0][7:0]   evi_address,
  output logic              esi_select,
  output logic              esi_write,
  output logic [5:0]        esi_address,
  output logic [1:0]        mac_select,
  output logic [1:0]        mac_write,
  output logic [1:0][7:0]   mac_address,
  output logic [1:0]        group_select,
  output logic [1:0]        group_write,
  output logic [1:0][7:0]   group_address,
  output logic              segment_select,
  output logic              segment_write,
  output logic [5:0]        segment_address,
  output logic              alias_select,
  output logic              alias_write,
  output logic [7:0]        alias_address,

  // MACRO READ DATA
  input  logic [1:0][31:0]  evi_data,
  input  logic [20:0]       esi_data,
  input  logic [1:0][127:0] mac_data,
  input  logic [1:0][127:0] group_data,
  input  logic [27:0]       segment_data,
  input  logic [127:0]      alias_data,

  // CONFIGURATION AND READ RETURN
  output logic [19:0]       evi_base,
  output logic [19:0]       esi_base,
  output logic [31:0]       read_data,
  output logic              read_valid
);

  localparam logic [3:0] TABLE_EVI     = 4'd0;
  localparam logic [3:0] TABLE_ESI     = 4'd1;
  localparam logic [3:0] TABLE_SEGMENT = 4'd2;
  localparam logic [3:0] TABLE_GROUP   = 4'd3;
  localparam logic [3:0] TABLE_MAC     = 4'd4;
  localparam logic [3:0] TABLE_ALIAS   = 4'd5;
  localparam logic [3:0] TABLE_CONFIG  = 4'd8;

  // COMMAND DECODE

  // The input register has no reset, so commands are qualified here
  logic write_valid;
  logic read_request;
  logic evi_command;
  logic esi_command;
  logic mac_command;
  logic segment_command;
  logic group_command;
  logic alias_command;
  logic config_load;

  assign write_valid     = command_write & reset_n;
  assign read_request    = command_read & reset_n;
  assign evi_command     = write_valid & (command_table == TABLE_EVI);
  assign esi_command     = write_valid & (command_table == TABLE_ESI);
  assign mac_command     = write_valid & (command_table == TABLE_MAC);
  assign segment_command = write_valid & (command_table == TABLE_SEGMENT);
  assign group_command   = write_valid & (command_table == TABLE_GROUP);
  assign alias_command   = write_valid & (command_table == TABLE_ALIAS);
  assign config_load     = write_valid & (command_table == TABLE_CONFIG);

  // WRITES AT E2

  assign evi_write[0] = evi_command & ~command_row[8];
  assign evi_write[1] = evi_command & command_row[8];
  assign esi_write    = esi_command;
  assign mac_write[0] = mac_command & ~command_row[8];
  assign mac_write[1] = mac_command & command_row[8];

  // WRITES AT E4

  // Only the strobes are delayed. Row and data come from the input register,
  // which the top holds stable for the four cycles of a write.
  logic segment_write_e2;
  logic group_write_e2;
  logic alias_write_e2;
  logic segment_write_e3;
  logic group_write_e3;
  logic alias_write_e3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_write_e2 <= 1'b0;
      group_write_e2   <= 1'b0;
      alias_write_e2   <= 1'b0;
      segment_write_e3 <= 1'b0;
      group_write_e3   <= 1'b0;
      alias_write_e3   <= 1'b0;
    end
    else begin
      segment_write_e2 <= segment_command;
      group_write_e2   <= group_command;
      alias_write_e2   <= alias_command;
      segment_write_e3 <= segment_write_e2;
      group_write_e3   <= group_write_e2;
      alias_write_e3   <= alias_write_e2;
    end
  end

  assign segment_write  = segment_write_e3;
  assign group_write[0] = group_write_e3 & ~command_row[8];
  assign group_write[1] = group_write_e3 & command_row[8];
  assign alias_write    = alias_write_e3;

  // Writes still on their way to an E4 macro
  logic       segment_write_ahead;
  logic [1:0] group_write_ahead;
  logic       alias_write_ahead;

  assign segment_write_ahead  = segment_command | segment_write_e2;
  assign group_write_ahead[0] = (group_command | group_write_e2) & ~command_row[8];
  assign group_write_ahead[1] = (group_command | group_write_e2) & command_row[8];
  assign alias_write_ahead    = alias_command | alias_write_e2;

  // LANE CONFIGURATION

  // Loaded from the input register, one edge after the config slot's E1. The
  // next slot reads the bases only after its own E1, which is that same edge,
  // so it already indexes with the new bases.
  logic config_clock;

  dfe_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_load | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      evi_base <= 20'd0;
      esi_base <= 20'd0;
    end
    else begin
      evi_base <= config_evi_base;
      esi_base <= config_esi_base;
    end
  end

  // PENDING READ

  logic       read_pending;
  logic [3:0] read_table;
  logic [8:0] read_row;
  logic [1:0] read_word;
  logic       read_returning;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_table <= command_table;
      read_row   <= command_row;
      read_word  <= command_word;
    end
  end

  // Serve on the first idle cycle at the macro's read stage
  logic [1:0] evi_read;
  logic       esi_read;
  logic [1:0] mac_read;
  logic [1:0] group_read;
  logic       segment_read;
  logic       alias_read;
  logic       other_read;
  logic       read_issue;

  assign evi_read[0]  = read_pending & (read_table == TABLE_EVI) & ~read_row[8] & ~evi_lookup[0] & ~evi_write[0];
  assign evi_read[1]  = read_pending & (read_table == TABLE_EVI) & read_row[8] & ~evi_lookup[1] & ~evi_write[1];
  assign esi_read     = read_pending & (read_table == TABLE_ESI) & ~esi_lookup & ~esi_write;
  assign mac_read[0]  = read_pending & (read_table == TABLE_MAC) & ~read_row[8] & ~mac_lookup & ~mac_write[0];
  assign mac_read[1]  = read_pending & (read_table == TABLE_MAC) & read_row[8] & ~mac_lookup & ~mac_write[1];

  // A write that has reached the lane is served first, so the read returns
  // the written row
  assign group_read[0] = read_pending & (read_table == TABLE_GROUP) & ~read_row[8] & ~group_lookup[0] & ~group_write[0] & ~group_write_ahead[0];
  assign group_read[1] = read_pending & (read_table == TABLE_GROUP) & read_row[8] & ~group_lookup[1] & ~group_write[1] & ~group_write_ahead[1];
  assign segment_read  = read_pending & (read_table == TABLE_SEGMENT) & ~segment_lookup & ~segment_write & ~segment_write_ahead;
  assign alias_read    = read_pending & (read_table == TABLE_ALIAS) & ~alias_lookup & ~alias_write & ~alias_write_ahead;

  // The config and codes that name no table read as 0 at once
  assign other_read = read_pending & (read_table > TABLE_ALIAS);

  assign read_issue = (|evi_read) | esi_read | (|mac_read) | (|group_read) | segment_read | alias_read | other_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
      read_valid     <= 1'b0;
    end
    else begin
      read_pending   <= read_request | (read_pending & ~read_issue);
      read_returning <= read_issue;
      read_valid     <= read_returning;
    end
  end

  // MACRO PORTS

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign evi_select[bank]    = evi_lookup[bank] | evi_write[bank] | evi_read[bank];
    assign evi_address[bank]   = evi_lookup[bank] ? evi_lookup_row : (evi_write[bank] ? command_row[7:0] : read_row[7:0]);
    assign mac_select[bank]    = mac_lookup | mac_write[bank] | mac_read[bank];
    assign mac_address[bank]   = mac_lookup ? mac_lookup_row[bank] : (mac_write[bank] ? command_row[7:0] : read_row[7:0]);
    assign group_select[bank]  = group_lookup[bank] | group_write[bank] | group_read[bank];
    assign group_address[bank] = group_lookup[bank] ? group_lookup_row : (group_write[bank] ? command_row[7:0] : read_row[7:0]);
  end

  assign esi_select      = esi_lookup | esi_write | esi_read;
  assign esi_address     = esi_lookup ? esi_lookup_row : (esi_write ? command_row[5:0] : read_row[5:0]);
  assign segment_select  = segment_lookup | segment_write | segment_read;
  assign segment_address = segment_lookup ? segment_lookup_row : (segment_write ? command_row[5:0] : read_row[5:0]);
  assign alias_select    = alias_lookup | alias_write | alias_read;
  assign alias_address   = alias_lookup ? alias_lookup_row : (alias_write ? command_row[7:0] : read_row[7:0]);

  // READ RETURN

  logic [31:0]  returned_word;
  logic [31:0]  evi_row_read;
  logic [127:0] mac_row_read;
  logic [127:0] group_row_read;

  assign evi_row_read   = evi_data[read_row[8]];
  assign mac_row_read   = mac_data[read_row[8]];
  assign group_row_read = group_data[read_row[8]];

  always_comb begin
    returned_word = 32'd0;
    case (read_table)
      TABLE_EVI:
        if (read_word == 2'd0)
          returned_word = evi_row_read;
      TABLE_ESI:
        if (read_word == 2'd0)
          returned_word = {11'd0, esi_data};
      TABLE_SEGMENT:
        if (read_word == 2'd0)
          returned_word = {4'd0, segment_data};
      TABLE_GROUP:
        returned_word = group_row_read[32 * read_word +: 32];
      TABLE_MAC:
        returned_word = mac_row_read[32 * read_word +: 32];
      TABLE_ALIAS:
        returned_word = alias_data[32 * read_word +: 32];
      default:
        returned_word = 32'd0;
    endcase
  end

  logic read_clock;

  dfe_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_returning),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= returned_word;
  end

endmodule
