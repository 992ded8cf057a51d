// Four-state check that no control output of the engine is unknown after reset.
`timescale 1ns/1ps

module dfe_reset_xcheck_tb;

  localparam int LANES = 8;

  logic                 core_clk = 1'b0;
  logic                 reg_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 reg_rst_n = 1'b0;
  logic [LANES-1:0]     desc_valid = '0;
  logic [112*LANES-1:0] desc_data = '0;
  logic [LANES-1:0]     desc_ready;
  logic [LANES-1:0]     res_valid;
  logic [96*LANES-1:0]  res_data;
  logic [LANES-1:0]     res_credit = '0;
  logic                 reg_req = 1'b0;
  logic                 reg_we = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 scan_en = 1'b0;
  logic [4+8*LANES-1:0] scan_in = '0;
  logic [4+8*LANES-1:0] scan_out;

  int                   checked = 0;
  int                   unknown = 0;

  always #0.4445 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  dfe_top dut (.*);

  // LANE PROBES
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0] lane_tbl_rvalid;
  logic [LANES-1:0] lane_desc_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign lane_res_valid[l]  = dut.g_lane[l].u_lane.res_valid;
    assign lane_tbl_rvalid[l] = dut.g_lane[l].u_lane.tbl_rvalid;
    assign lane_desc_valid[l] = dut.g_lane[l].u_lane.desc_valid;
  end

  // CONTROL OUTPUTS
  // Top ports, then the lane controls that the top samples
  task automatic check_controls(input string phase);
    checked++;
    if ($isunknown({desc_ready, res_valid, reg_ack})) begin
      unknown++;
      $display("XCHECK FAIL %s t=%0t desc_ready=%b res_valid=%b reg_ack=%b", phase, $time, desc_ready, res_valid, reg_ack);
    end
  endtask

  task automatic check_lanes(input string phase);
    logic [3*LANES-1:0] lane_controls;
    lane_controls[0*LANES +: LANES] = lane_res_valid;
    lane_controls[1*LANES +: LANES] = lane_tbl_rvalid;
    lane_controls[2*LANES +: LANES] = lane_desc_valid;
    if ($isunknown(lane_controls)) begin
      unknown++;
      $display("XCHECK FAIL %s t=%0t lane res_valid=%b tbl_rvalid=%b desc_valid=%b", phase, $time,
               lane_res_valid, lane_tbl_rvalid, lane_desc_valid);
    end
  endtask

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // WATCHDOG
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog: the register accesses did not finish");
    $finish;
  end

  // SEQUENCE
  // Resets are held for long enough to flush every pipeline, then released
  // apart, and the controls are checked on every core edge from then on.
  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    reg_rst_n = 1'b1;

    fork
      begin
        repeat (400) begin
          @(negedge core_clk);
          check_controls("after reset");
          check_lanes("after reset");
        end
      end
      begin
        register_access(1'b1, 16'h0040, 32'd16);
        register_access(1'b1, 16'h0004, 32'd1);
        register_access(1'b0, 16'h0008, 32'd0);
      end
    join

    if (checked < 400) begin
      $display("XCHECK FAIL only %0d cycles checked", checked);
      unknown++;
    end
    if (unknown == 0) begin
      $display("XCHECK PASS %0d cycles, no unknown control output", checked);
    end
    $finish;
  end

endmodule
