// Label to table index, with the range check against the base.
module dfe_label_index #(
  parameter int INDEX_BITS = 9
) (
  input  logic [19:0]           label,
  input  logic [19:0]           base,
  output logic [INDEX_BITS-1:0] index,
  output logic                  in_range
);

  localparam int HIGH_BITS = 20 - INDEX_BITS;

  logic [INDEX_BITS:0]  low_difference;
  logic                 borrow;
  logic [HIGH_BITS:0]   base_high_next;
  logic                 high_equal;
  logic                 high_next_equal;

  // Low part gives the index
  assign low_difference = {1'b0, label[INDEX_BITS-1:0]} - {1'b0, base[INDEX_BITS-1:0]};
  assign index          = low_difference[INDEX_BITS-1:0];
  assign borrow         = low_difference[INDEX_BITS];

  // The label is in range when its high part equals the base's high part plus
  // the low borrow. Both compares run beside the low subtract, so the check
  // ends one mux after the borrow instead of a 20-bit carry chain.
  assign base_high_next  = {1'b0, base[19:INDEX_BITS]} + 1'b1;
  assign high_equal      = label[19:INDEX_BITS] == base[19:INDEX_BITS];
  assign high_next_equal = {1'b0, label[19:INDEX_BITS]} == base_high_next;
  assign in_range        = borrow ? high_next_equal : high_equal;

endmodule
