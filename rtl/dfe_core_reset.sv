// Core reset synchronizer with a settle tail after release.
module dfe_core_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic sync_reset_n,
  output logic core_reset_n
);

  logic [2:0] settle;

  dfe_sync u_sync (
    .clk     (core_clk),
    .data_in (core_rst_n),
    .data_out(sync_reset_n)
  );

  // The top stays in reset three cycles past release. The lanes take their
  // reset two registers later, so results and read returns launched before
  // the lane reset arrived are dropped at the top's registers.
  always_ff @(posedge core_clk) begin
    if (!sync_reset_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign core_reset_n = sync_reset_n & settle[2];

endmodule
