// Register port, reg_clk side of the four-phase crossing.
module dfe_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_index,       // reg_addr[15:2]
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [13:0] held_index,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic        core_dropped,
  input  logic [31:0] core_rdata
);

  logic rst_sync_n;
  logic ack_sync;
  logic dropped_sync;
  logic take;
  logic finish;
  logic cancel;
  logic held_clk;
  logic rdata_clk;

  // RESET AND ACKNOWLEDGE SYNCHRONIZERS
  dfe_sync u_reset_sync (
    .clk     (reg_clk),
    .data_in (reg_rst_n),
    .data_out(rst_sync_n)
  );

  dfe_sync u_ack_sync (
    .clk     (reg_clk),
    .data_in (core_ack),
    .data_out(ack_sync)
  );

  dfe_sync u_dropped_sync (
    .clk     (reg_clk),
    .data_in (core_dropped),
    .data_out(dropped_sync)
  );

  // HANDSHAKE
  // A new request waits until the core's acknowledge has fallen, so an
  // acknowledge left over from before a register reset cannot complete it.
  // This relies on the core answering a change of request within four core
  // cycles, which is less than one reg_clk cycle.
  // A drop of a stale request comes on a line of its own. An acknowledge
  // still crossing from before the core reset wins over it and completes the
  // access with its word.
  assign take   = reg_req & ~request & ~reg_ack & ~ack_sync & ~dropped_sync;
  assign finish = request & ack_sync;
  assign cancel = request & dropped_sync & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish || cancel) begin
        request <= 1'b0;
      end

      if (finish || cancel) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD ACCESS
  dfe_clock_gate u_held_gate (
    .clk      (reg_clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_index <= reg_index;
    held_wdata <= reg_wdata;
  end

  // READ DATA
  dfe_clock_gate u_rdata_gate (
    .clk      (reg_clk),
    .enable   (finish | cancel),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= finish ? core_rdata : '0;
  end

endmodule
