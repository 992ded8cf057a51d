// Per-row registers of the broadcast, lane reset, flow control and read-back.
module dfe_row_stage #(
  parameter int LANES_IN_ROW = 2
) (
  input  logic                          core_clk,
  input  logic                          core_reset_n,

  input  logic                          root_rst_n,
  input  logic                          root_wr,
  input  logic [LANES_IN_ROW-1:0]       root_rd,
  input  logic [3:0]                    root_sel,
  input  logic [8:0]                    root_addr,
  input  logic [1:0]                    root_word,
  input  logic [127:0]                  root_wdata,
  output logic                          lane_rst_n,
  output logic                          lane_wr,
  output logic [LANES_IN_ROW-1:0]       lane_rd,
  output logic [3:0]                    lane_sel,
  output logic [8:0]                    lane_addr,
  output logic [1:0]                    lane_word,
  output logic [127:0]                  lane_wdata,

  input  logic                          root_hold,
  input  logic                          root_enable,
  input  logic                          root_load,
  input  logic [LANES_IN_ROW-1:0][5:0]  root_credit,
  output logic                          hold,
  output logic                          enable,
  output logic                          load,
  output logic [LANES_IN_ROW-1:0][5:0]  credit_init,

  input  logic [LANES_IN_ROW-1:0]       lane_rvalid,
  input  logic [LANES_IN_ROW-1:0][31:0] lane_rdata,
  output logic                          row_rvalid,
  output logic [31:0]                   row_rdata
);

  logic [31:0] rdata_select;

  // The rows' registers share their inputs, and flat synthesis would merge
  // them into one. keep holds one copy per row, where the floorplan puts it.

  // LANE RESET
  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_rst_n <= root_rst_n;
  end

  // BROADCAST
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_wr <= 1'b0;
      lane_rd <= '0;
    end else begin
      lane_wr <= root_wr;
      lane_rd <= root_rd;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    lane_sel   <= root_sel;
    lane_addr  <= root_addr;
    lane_word  <= root_word;
    lane_wdata <= root_wdata;
  end

  // FLOW CONTROL
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hold   <= 1'b0;
      enable <= 1'b0;
      load   <= 1'b0;
    end else begin
      hold   <= root_hold;
      enable <= root_enable;
      load   <= root_load;
    end
  end

  always_ff @(posedge core_clk) begin
    credit_init <= root_credit;
  end

  // READ-BACK
  always_comb begin
    rdata_select = '0;
    for (int l = 0; l < LANES_IN_ROW; l++) begin
      rdata_select = rdata_select | (lane_rdata[l] & {32{lane_rvalid[l]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      row_rvalid <= 1'b0;
    end else begin
      row_rvalid <= |lane_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    row_rdata <= rdata_select;
  end

endmodule
