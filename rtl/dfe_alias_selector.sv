// Aliasing member select: flow digest modulo the live members of a remote segment.
module dfe_alias_selector (
  input  logic [127:0] alias_row,
  input  logic [2:0]   digest_low,
  input  logic [1:0]   residue_3,
  input  logic [2:0]   residue_5,
  input  logic [2:0]   residue_6,
  input  logic [2:0]   residue_7,
  output logic [3:0]   live_count,
  output logic [2:0]   member,
  output logic [14:0]  pseudowire
);

  // Counts stay one-hot (bit c for a count of c) from the macro output to the
  // member select, because a one-hot sum is two gate levels and a binary one
  // is a carry chain. This stage starts behind the SRAM clock-to-output.
  function automatic logic [8:0] count_of(input logic live_bit);
    return {7'd0, live_bit, ~live_bit};
  endfunction

  function automatic logic [8:0] count_sum(input logic [8:0] left, input logic [8:0] right);
    logic [8:0] sum;
    sum = 9'd0;
    for (int total = 0; total < 9; total++)
      for (int part = 0; part <= total; part++)
        sum[total] = sum[total] | (left[part] & right[total - part]);
    return sum;
  endfunction

  function automatic logic [8:0] rank_of(input logic [2:0] value);
    return 9'd1 << value;
  endfunction

  logic [7:0]      live;
  logic [8:0]      count_01;
  logic [8:0]      count_23;
  logic [8:0]      count_45;
  logic [8:0]      count_67;
  logic [8:0]      count_456;
  logic [8:0]      count_0123;
  logic [8:0]      count_4567;
  logic [7:0][8:0] live_before;      // live members below member m
  logic [8:0]      live_total;
  logic [8:0][8:0] rank_for_count;   // digest modulo n, for n live members
  logic [8:0]      rank;
  logic [7:0]      chosen;

  for (genvar m = 0; m < 8; m++) begin : g_live
    assign live[m] = alias_row[16 * m + 15];
  end

  // Live counts
  assign count_01   = count_sum(count_of(live[0]), count_of(live[1]));
  assign count_23   = count_sum(count_of(live[2]), count_of(live[3]));
  assign count_45   = count_sum(count_of(live[4]), count_of(live[5]));
  assign count_67   = count_sum(count_of(live[6]), count_of(live[7]));
  assign count_456  = count_sum(count_45, count_of(live[6]));
  assign count_0123 = count_sum(count_01, count_23);
  assign count_4567 = count_sum(count_45, count_67);
  assign live_total = count_sum(count_0123, count_4567);

  assign live_before[0] = 9'd1;
  assign live_before[1] = count_of(live[0]);
  assign live_before[2] = count_01;
  assign live_before[3] = count_sum(count_01, count_of(live[2]));
  assign live_before[4] = count_0123;
  assign live_before[5] = count_sum(count_0123, count_of(live[4]));
  assign live_before[6] = count_sum(count_0123, count_45);
  assign live_before[7] = count_sum(count_0123, count_456);

  // Rank for each possible count, decoded from the residues while the macro reads
  assign rank_for_count[0] = 9'd0;
  assign rank_for_count[1] = rank_of(3'd0);
  assign rank_for_count[2] = rank_of({2'b00, digest_low[0]});
  assign rank_for_count[3] = rank_of({1'b0, residue_3});
  assign rank_for_count[4] = rank_of({1'b0, digest_low[1:0]});
  assign rank_for_count[5] = rank_of(residue_5);
  assign rank_for_count[6] = rank_of(residue_6);
  assign rank_for_count[7] = rank_of(residue_7);
  assign rank_for_count[8] = rank_of(digest_low);

  always_comb begin
    rank       = 9'd0;
    live_count = 4'd0;
    for (int n = 0; n < 9; n++) begin
      rank       = rank | ({9{live_total[n]}} & rank_for_count[n]);
      live_count = live_count | ({4{live_total[n]}} & 4'(n));
    end
  end

  // The live member with rank live members below it
  for (genvar m = 0; m < 8; m++) begin : g_chosen
    assign chosen[m] = live[m] & (|(live_before[m] & rank));
  end

  always_comb begin
    member     = 3'd0;
    pseudowire = 15'd0;
    for (int m = 0; m < 8; m++) begin
      member     = member | ({3{chosen[m]}} & 3'(m));
      pseudowire = pseudowire | ({15{chosen[m]}} & alias_row[16 * m +: 15]);
    end
  end

endmodule
