// Free-running clock for the proofs, one edge per solver step.
module credit_load_formal (
  input        core_reset_n,
  input        sync_reset_n,
  input        scan_en,
  input        reg_req,
  input        request,
  input        held_write,
  input [13:0] held_index,
  input [31:0] held_wdata,
  input        write_done,
  input        read_busy,
  input        read_done,
  input [31:0] read_data,
  input        root_hold
);

  reg core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  credit_load_check u_check (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .sync_reset_n(sync_reset_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .request     (request),
    .held_write  (held_write),
    .held_index  (held_index),
    .held_wdata  (held_wdata),
    .write_done  (write_done),
    .read_busy   (read_busy),
    .read_done   (read_done),
    .read_data   (read_data),
    .root_hold   (root_hold)
  );

endmodule
