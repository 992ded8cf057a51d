// Key compares of the two MAC ways and first-hit priority.
module dfe_mac_resolver (
  input  logic              lookup,
  input  logic [47:0]       mac,
  input  logic              instance_high,
  input  logic [1:0][127:0] way_row,
  output logic              hit,
  output logic [7:0]        remote_segment,
  output logic              alias_lookup
);

  logic [3:0]      entry_hit;
  logic [3:0][7:0] entry_segment;

  // Entries in priority order: way 0 entry 0 and 1, then way 1 entry 0 and 1
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [63:0] fields;

    assign fields               = way_row[entry / 2][64 * (entry % 2) +: 64];
    assign entry_hit[entry]     = fields[63] & (fields[62] == instance_high) & (fields[61:14] == mac);
    assign entry_segment[entry] = fields[13:6];
  end

  assign hit          = |entry_hit;
  assign alias_lookup = lookup & hit;

  always_comb begin
    if (entry_hit[0])
      remote_segment = entry_segment[0];
    else if (entry_hit[1])
      remote_segment = entry_segment[1];
    else if (entry_hit[2])
      remote_segment = entry_segment[2];
    else
      remote_segment = entry_segment[3];
  end

endmodule
