// Result word of a lookup: drop, flood, pseudowire or pass.
module dfe_result_formatter (
  input  logic        access,
  input  logic [2:0]  reason,
  input  logic        src_present,
  input  logic [5:0]  src_segment,
  input  logic        src_mode,
  input  logic [5:0]  flags,
  input  logic [15:0] flood_pointer,
  input  logic [63:0] flood_mask,
  input  logic        mac_hit,
  input  logic [3:0]  live_count,
  input  logic [2:0]  member,
  input  logic [7:0]  remote_segment,
  input  logic [14:0] pseudowire,
  input  logic [31:0] upstream,
  output logic [95:0] result
);

  localparam logic [1:0] KIND_DROP       = 2'd0;
  localparam logic [1:0] KIND_FLOOD      = 2'd1;
  localparam logic [1:0] KIND_PSEUDOWIRE = 2'd2;
  localparam logic [1:0] KIND_PASS       = 2'd3;

  always_comb begin
    result = 96'd0;
    if (!access && reason != 3'd0) begin
      result[95:94] = KIND_DROP;
      result[2:0]   = reason;
    end
    else if (!access) begin
      result[95:94] = KIND_FLOOD;
      result[93]    = src_present;
      result[92:87] = src_segment;
      result[86]    = src_mode;
      result[85:80] = flags;
      result[79:64] = flood_pointer;
      result[63:0]  = flood_mask;
    end
    else if (mac_hit && live_count != 4'd0) begin
      result[95:94] = KIND_PSEUDOWIRE;
      result[29:26] = live_count;
      result[25:23] = member;
      result[22:15] = remote_segment;
      result[14:0]  = pseudowire;
    end
    else begin
      result[95:94] = KIND_PASS;
      result[32]    = mac_hit;
      result[31:0]  = upstream;
    end
  end

endmodule
