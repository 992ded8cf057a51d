// Row addresses of the two MAC ways.
module dfe_mac_hash (
  input  logic [7:0]  instance_low,
  input  logic [47:0] mac,
  output logic [7:0]  row_0,
  output logic [7:0]  row_1
);

  logic [5:0][7:0] mac_byte;
  logic [7:0]      hash_0;
  logic [7:0]      hash_1;

  assign mac_byte = mac;

  // Plain fold
  assign hash_0 = mac_byte[0] ^ mac_byte[1] ^ mac_byte[2] ^ mac_byte[3] ^ mac_byte[4] ^ mac_byte[5];

  // Fold with byte i rotated left by i
  assign hash_1 = mac_byte[0]
                ^ {mac_byte[1][6:0], mac_byte[1][7]}
                ^ {mac_byte[2][5:0], mac_byte[2][7:6]}
                ^ {mac_byte[3][4:0], mac_byte[3][7:5]}
                ^ {mac_byte[4][3:0], mac_byte[4][7:4]}
                ^ {mac_byte[5][2:0], mac_byte[5][7:3]};

  assign row_0 = instance_low ^ hash_0;
  assign row_1 = instance_low ^ hash_1;

endmodule
