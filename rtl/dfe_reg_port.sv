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
  input  logic [31:0] core_rdata,
  output logic [4:0]  edge_count,      // Gray count of reg_clk edges
  input  logic        mark_valid,
  input  logic [4:0]  core_mark,
  output logic        mark_done
);

  logic rst_sync_n;
  logic ack_sync;
  logic take;
  logic finish;
  logic held_clk;
  logic rdata_clk;
  logic [4:0] edge_binary;
  logic [4:0] edge_next;
  logic [3:0] age;               // reg_clk edges since the take, saturating
  logic mark_valid_sync;
  logic mark_seen;
  logic mark_checked;
  logic mark_clk;
  logic [4:0] mark_copy;
  logic [4:0] mark_binary;
  logic [4:0] since_mark;
  logic stale;
  logic drop;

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

  // EDGE COUNT
  // The core domain samples this count beside core_rst_n, so it can name the
  // last reg_clk edge before its reset ended. It is Gray coded because it
  // crosses bit by bit, and runs from 1 to 30, where 30 to 1 also changes one
  // bit. The count is 0 only while the port is in reset.
  always_comb begin
    edge_binary[4] = edge_count[4];
    for (int b = 3; b >= 0; b--) begin
      edge_binary[b] = edge_binary[b+1] ^ edge_count[b];
    end
  end

  assign edge_next = (edge_binary == 5'd30) ? 5'd1 : edge_binary + 5'd1;

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      edge_count <= '0;
    end else begin
      edge_count <= edge_next ^ (edge_next >> 1);
    end
  end

  // CORE RESET MARK
  // After each core reset the core domain sends the count of the last
  // reg_clk edge it saw while core_rst_n was low, and takes no request
  // until mark_done. The mark is copied one edge after its valid level
  // arrives, checked on the next, and answered on the one after, so a
  // dropped request has fallen before the core can see mark_done.
  dfe_sync u_mark_valid_sync (
    .clk     (reg_clk),
    .data_in (mark_valid),
    .data_out(mark_valid_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      mark_seen    <= 1'b0;
      mark_checked <= 1'b0;
      mark_done    <= 1'b0;
    end else begin
      mark_seen    <= mark_valid_sync;
      mark_checked <= mark_seen;
      mark_done    <= mark_checked;
    end
  end

  dfe_clock_gate u_mark_gate (
    .clk      (reg_clk),
    .enable   (mark_valid_sync & ~mark_seen),
    .scan_en  (scan_en),
    .gated_clk(mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    mark_copy <= core_mark;
  end

  always_comb begin
    mark_binary[4] = mark_copy[4];
    for (int b = 3; b >= 0; b--) begin
      mark_binary[b] = mark_binary[b+1] ^ mark_copy[b];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n || take) begin
      age <= '0;
    end else if (age != '1) begin
      age <= age + 4'd1;
    end
  end

  // A request was raised one edge before its take. It is stale when that
  // edge is no later than the mark, and it is then acknowledged here with a
  // read word of 0 and never reaches the core. A mark of 0 was taken while
  // this port was in reset, and a request taken on the edge before the check
  // came after the mark, so neither is stale.
  assign since_mark = (edge_binary >= mark_binary) ? edge_binary - mark_binary
                                                   : edge_binary + 5'd30 - mark_binary;
  assign stale      = (mark_binary != '0) & (age != '0) & (5'(age) + 5'd1 >= since_mark);
  assign drop       = mark_seen & ~mark_checked & request & ~ack_sync & stale;

  // HANDSHAKE
  // A new request waits until the core's acknowledge has fallen, so an
  // acknowledge left over from before a register reset cannot complete it.
  // This relies on the core answering a change of request within four core
  // cycles, which is less than one reg_clk cycle.
  assign take   = reg_req & ~request & ~reg_ack & ~ack_sync;
  assign finish = request & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish || drop) begin
        request <= 1'b0;
      end

      if (finish || drop) begin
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
    .enable   (finish | drop),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= drop ? '0 : core_rdata;
  end

endmodule
