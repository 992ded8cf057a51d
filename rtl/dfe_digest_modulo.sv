// Flow digest residues for live counts of 3, 5, 6 and 7.
module dfe_digest_modulo (
  input  logic [15:0] digest,
  output logic [1:0]  residue_3,
  output logic [2:0]  residue_5,
  output logic [2:0]  residue_6,
  output logic [2:0]  residue_7
);

  logic [4:0] nibble_pair_low;
  logic [4:0] nibble_pair_high;
  logic [5:0] nibble_sum;
  logic [4:0] nibble_fold;
  logic [3:0] octal_pair_low;
  logic [3:0] octal_pair_middle;
  logic [3:0] octal_pair_high;
  logic [5:0] octal_sum;
  logic [3:0] octal_fold;
  logic       parity_differs;

  // Base 16 digit sum, since 16 is 1 modulo 3 and modulo 5
  assign nibble_pair_low  = {1'b0, digest[3:0]} + {1'b0, digest[7:4]};
  assign nibble_pair_high = {1'b0, digest[11:8]} + {1'b0, digest[15:12]};
  assign nibble_sum       = {1'b0, nibble_pair_low} + {1'b0, nibble_pair_high};
  assign nibble_fold      = {3'b000, nibble_sum[5:4]} + {1'b0, nibble_sum[3:0]};

  assign residue_3 = 2'(nibble_fold % 5'd3);
  assign residue_5 = 3'(nibble_fold % 5'd5);

  // Base 8 digit sum, since 8 is 1 modulo 7
  assign octal_pair_low    = {1'b0, digest[2:0]} + {1'b0, digest[5:3]};
  assign octal_pair_middle = {1'b0, digest[8:6]} + {1'b0, digest[11:9]};
  assign octal_pair_high   = {1'b0, digest[14:12]} + {3'b000, digest[15]};
  assign octal_sum         = {2'b00, octal_pair_low} + {2'b00, octal_pair_middle} + {2'b00, octal_pair_high};
  assign octal_fold        = {1'b0, octal_sum[5:3]} + {1'b0, octal_sum[2:0]};

  assign residue_7 = 3'(octal_fold % 4'd7);

  // Modulo 6 from modulo 3 and the digest's parity
  assign parity_differs = residue_3[0] ^ digest[0];
  assign residue_6      = {1'b0, residue_3} + (parity_differs ? 3'd3 : 3'd0);

endmodule
