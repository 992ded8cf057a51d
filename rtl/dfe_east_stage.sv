// East strip of one lane: result register E7 and credit return register.
module dfe_east_stage (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        lane_res_valid,
  input  logic [95:0] lane_res_data,
  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        res_credit,
  output logic        credit_return
);

  // RESULT REGISTER E7
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lane_res_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    res_data <= lane_res_data;
  end

  // CREDIT REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= res_credit;
    end
  end

endmodule
