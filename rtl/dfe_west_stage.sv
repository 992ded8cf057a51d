// West strip of one lane: descriptor register E0, credit counter and desc_ready.
module dfe_west_stage (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         desc_valid,
  input  logic [111:0] desc_data,
  output logic         desc_ready,
  output logic         lane_desc_valid,
  output logic [111:0] lane_desc_data,
  input  logic         credit_return,   // res_credit after the east register
  input  logic         hold,
  input  logic         enable,
  input  logic         load,
  input  logic [5:0]   credit_init
);

  logic accept;
  logic credit_late;
  logic available;

  // DESCRIPTOR REGISTER E0
  assign accept = desc_valid & desc_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_desc_valid <= 1'b0;
    end else begin
      lane_desc_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_desc_data <= desc_data;
  end

  // CREDIT RETURN
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_late <= 1'b0;
    end else begin
      credit_late <= credit_return;
    end
  end

  dfe_credit_counter u_counter (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .load        (load),
    .load_value  (credit_init),
    .credit      (credit_late),
    .accept      (accept),
    .available   (available)
  );

  // READY
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & ~hold & available;
    end
  end

endmodule
