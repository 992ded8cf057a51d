// Flood mask filter: flood AND DF AND segment enable, source segment cleared.
module dfe_segment_filter (
  input  logic              clk,
  input  logic              state_write,
  input  logic [5:0]        state_segment,
  input  logic              state_up,
  input  logic              group_bank,
  input  logic [1:0][127:0] group_row,
  input  logic              segment_mode,
  input  logic              src_present,
  input  logic [5:0]        src_segment,
  output logic [63:0]       flood_mask,
  output logic              src_mode
);

  logic [63:0]  segment_enable;   // state bit of every segment row
  logic [127:0] group_entry;
  logic [63:0]  src_bit;

  // Segment enable vector
  // Written with the segment row at the same edge and never reset, because it
  // is table content that a core reset keeps.
  always_ff @(posedge clk) begin
    if (state_write)
      segment_enable[state_segment] <= state_up;
  end

  // Group and DF bank mux
  assign group_entry = group_row[group_bank];

  // Source bit decode runs from the E4 register, beside the SRAM access
  assign src_bit = {63'd0, src_present} << src_segment;

  assign flood_mask = group_entry[63:0] & group_entry[127:64] & segment_enable & ~src_bit;
  assign src_mode   = src_present & segment_mode;

endmodule
