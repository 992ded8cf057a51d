// Two-flop synchronizer for one level signal.
module dfe_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1   <= data_in;
    data_out <= stage1;
  end

endmodule
