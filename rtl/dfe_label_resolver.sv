// EVI and ESI entry checks, drop reasons and the second reads of a core-side lookup.
module dfe_label_resolver (
  input  logic             lookup,
  input  logic             evi_bank,
  input  logic             evi_in_range,
  input  logic             esi_present,
  input  logic             esi_in_range,
  input  logic [1:0][31:0] evi_row,
  input  logic             esi_valid,
  input  logic [5:0]       esi_segment,
  output logic [2:0]       reason,
  output logic [8:0]       evpn_instance,
  output logic [15:0]      flood_pointer,
  output logic [5:0]       flags,
  output logic [5:0]       src_segment,
  output logic [1:0]       group_lookup,
  output logic             segment_lookup
);

  localparam logic [2:0] REASON_NONE          = 3'd0;
  localparam logic [2:0] REASON_EVI_RANGE     = 3'd1;
  localparam logic [2:0] REASON_EVI_INVALID   = 3'd2;
  localparam logic [2:0] REASON_ESI_RANGE     = 3'd3;
  localparam logic [2:0] REASON_ESI_INVALID   = 3'd4;

  logic [31:0] evi_entry;
  logic        resolved;

  // EVI entry fields
  assign evi_entry     = evi_row[evi_bank];
  assign evpn_instance = evi_entry[30:22];
  assign flood_pointer = evi_entry[21:6];
  assign flags         = evi_entry[5:0];

  // Drop reasons, EVI first
  always_comb begin
    if (!evi_in_range)
      reason = REASON_EVI_RANGE;
    else if (!evi_entry[31])
      reason = REASON_EVI_INVALID;
    else if (esi_present && !esi_in_range)
      reason = REASON_ESI_RANGE;
    else if (esi_present && !esi_valid)
      reason = REASON_ESI_INVALID;
    else
      reason = REASON_NONE;
  end

  // Zero without an ESI label, when the ESI macro was not read
  assign src_segment = esi_present ? esi_segment : 6'd0;

  // Second reads at E4
  assign resolved        = lookup & (reason == REASON_NONE);
  assign group_lookup[0] = resolved & ~evpn_instance[8];
  assign group_lookup[1] = resolved & evpn_instance[8];
  assign segment_lookup  = resolved & esi_present;

endmodule
