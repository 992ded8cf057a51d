// Engine top of the split-horizon and designated-forwarder engine.
module dfe_top #(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [LANES-1:0]       desc_valid,
  input  logic [112*LANES-1:0]   desc_data,
  output logic [LANES-1:0]       desc_ready,
  output logic [LANES-1:0]       res_valid,
  output logic [96*LANES-1:0]    res_data,
  input  logic [LANES-1:0]       res_credit,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic [4+8*LANES-1:0]   scan_in,
  output logic [4+8*LANES-1:0]   scan_out
);

  localparam int ROWS = (LANES + 1) / 2;

  logic                  core_reset_n;
  logic                  sync_reset_n;

  // register port crossing
  logic                  request;
  logic                  held_write;
  logic [13:0]           held_index;
  logic [31:0]           held_wdata;
  logic                  core_ack;
  logic                  core_dropped;
  logic [31:0]           core_rdata;

  // register block to command root
  logic                  write_start;
  logic                  write_config;
  logic                  read_start;
  logic [3:0]            command_table;
  logic [8:0]            command_row;
  logic [1:0]            command_word;
  logic [2:0]            command_lane;
  logic [127:0]          stage_row;
  logic [19:0]           evi_base;
  logic [19:0]           esi_base;
  logic                  write_done;
  logic                  read_busy;
  logic                  read_done;
  logic [31:0]           read_data;
  logic                  enable;
  logic                  credit_load;
  logic [LANES-1:0][5:0] credit_init;

  // broadcast root
  logic                  root_rst_n;
  logic                  root_hold;
  logic                  root_wr;
  logic [LANES-1:0]      root_rd;
  logic [3:0]            root_sel;
  logic [8:0]            root_addr;
  logic [1:0]            root_word;
  logic [127:0]          root_wdata;

  // per row
  logic [ROWS-1:0]        row_rst_n;
  logic [ROWS-1:0]        row_wr;
  logic [ROWS-1:0][3:0]   row_sel;
  logic [ROWS-1:0][8:0]   row_addr;
  logic [ROWS-1:0][1:0]   row_word;
  logic [ROWS-1:0][127:0] row_wdata;
  logic [ROWS-1:0]        row_hold;
  logic [ROWS-1:0]        row_enable;
  logic [ROWS-1:0]        row_load;
  logic [ROWS-1:0]        row_rvalid;
  logic [ROWS-1:0][31:0]  row_rdata;

  // per lane
  logic [LANES-1:0]        lane_tbl_rd;
  logic [LANES-1:0][5:0]   lane_credit_init;
  logic [LANES-1:0]        lane_tbl_rvalid;
  logic [LANES-1:0][31:0]  lane_tbl_rdata;
  logic [LANES-1:0]        credit_return;

  // CORE RESET
  dfe_core_reset u_core_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sync_reset_n(sync_reset_n),
    .core_reset_n(core_reset_n)
  );

  // REGISTER PORT
  dfe_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_index   (reg_addr[15:2]),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .held_write  (held_write),
    .held_index  (held_index),
    .held_wdata  (held_wdata),
    .core_ack    (core_ack),
    .core_dropped(core_dropped),
    .core_rdata  (core_rdata)
  );

  dfe_reg_block #(
    .LANES(LANES)
  ) u_reg_block (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .sync_reset_n  (sync_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .request       (request),
    .held_write    (held_write),
    .held_index    (held_index),
    .held_wdata    (held_wdata),
    .ack           (core_ack),
    .dropped       (core_dropped),
    .rdata         (core_rdata),
    .write_start   (write_start),
    .write_config  (write_config),
    .read_start    (read_start),
    .command_table (command_table),
    .command_row   (command_row),
    .command_word  (command_word),
    .command_lane  (command_lane),
    .stage_row     (stage_row),
    .evi_base      (evi_base),
    .esi_base      (esi_base),
    .write_done    (write_done),
    .read_busy     (read_busy),
    .read_done     (read_done),
    .read_data     (read_data),
    .enable        (enable),
    .credit_load   (credit_load),
    .credit_init   (credit_init)
  );

  // TABLE COMMAND ROOT
  dfe_table_command #(
    .LANES(LANES),
    .ROWS (ROWS)
  ) u_table_command (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .write_start  (write_start),
    .write_config (write_config),
    .read_start   (read_start),
    .command_table(command_table),
    .command_row  (command_row),
    .command_word (command_word),
    .command_lane (command_lane),
    .stage_row    (stage_row),
    .evi_base     (evi_base),
    .esi_base     (esi_base),
    .write_done   (write_done),
    .read_busy    (read_busy),
    .read_done    (read_done),
    .read_data    (read_data),
    .root_rst_n   (root_rst_n),
    .root_hold    (root_hold),
    .root_wr      (root_wr),
    .root_rd      (root_rd),
    .root_sel     (root_sel),
    .root_addr    (root_addr),
    .root_word    (root_word),
    .root_wdata   (root_wdata),
    .row_rvalid   (row_rvalid),
    .row_rdata    (row_rdata)
  );

  // ROW REGISTERS
  // Lane 2r is the west lane and lane 2r+1 the east lane of row r. With an
  // odd LANES the last row has a west lane only.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int FIRST = 2 * r;
    localparam int COUNT = (FIRST + 1 < LANES) ? 2 : 1;

    dfe_row_stage #(
      .LANES_IN_ROW(COUNT)
    ) u_row_stage (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .root_rst_n   (root_rst_n),
      .root_wr      (root_wr),
      .root_rd      (root_rd[FIRST +: COUNT]),
      .root_sel     (root_sel),
      .root_addr    (root_addr),
      .root_word    (root_word),
      .root_wdata   (root_wdata),
      .lane_rst_n   (row_rst_n[r]),
      .lane_wr      (row_wr[r]),
      .lane_rd      (lane_tbl_rd[FIRST +: COUNT]),
      .lane_sel     (row_sel[r]),
      .lane_addr    (row_addr[r]),
      .lane_word    (row_word[r]),
      .lane_wdata   (row_wdata[r]),
      .root_hold    (root_hold),
      .root_enable  (enable),
      .root_load    (credit_load),
      .root_credit  (credit_init[FIRST +: COUNT]),
      .hold         (row_hold[r]),
      .enable       (row_enable[r]),
      .load         (row_load[r]),
      .credit_init  (lane_credit_init[FIRST +: COUNT]),
      .lane_rvalid  (lane_tbl_rvalid[FIRST +: COUNT]),
      .lane_rdata   (lane_tbl_rdata[FIRST +: COUNT]),
      .row_rvalid   (row_rvalid[r]),
      .row_rdata    (row_rdata[r])
    );
  end

  // LANES AND EDGE PIPELINES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int ROW = l / 2;

    logic         lane_desc_valid;
    logic [111:0] lane_desc_data;
    logic         lane_res_valid;
    logic [95:0]  lane_res_data;

    dfe_west_stage u_west (
      .core_clk       (core_clk),
      .core_reset_n   (core_reset_n),
      .desc_valid     (desc_valid[l]),
      .desc_data      (desc_data[112*l +: 112]),
      .desc_ready     (desc_ready[l]),
      .lane_desc_valid(lane_desc_valid),
      .lane_desc_data (lane_desc_data),
      .credit_return  (credit_return[l]),
      .hold           (row_hold[ROW]),
      .enable         (row_enable[ROW]),
      .load           (row_load[ROW]),
      .credit_init    (lane_credit_init[l])
    );

    dfe_lane u_lane (
      .core_clk  (core_clk),
      .rst_n     (row_rst_n[ROW]),
      .desc_valid(lane_desc_valid),
      .desc_data (lane_desc_data),
      .tbl_wr    (row_wr[ROW]),
      .tbl_rd    (lane_tbl_rd[l]),
      .tbl_sel   (row_sel[ROW]),
      .tbl_addr  (row_addr[ROW]),
      .tbl_word  (row_word[ROW]),
      .tbl_wdata (row_wdata[ROW]),
      .tbl_rdata (lane_tbl_rdata[l]),
      .tbl_rvalid(lane_tbl_rvalid[l]),
      .res_valid (lane_res_valid),
      .res_data  (lane_res_data),
      .scan_en   (scan_en),
      .scan_in   (scan_in[4+8*l +: 8]),
      .scan_out  (scan_out[4+8*l +: 8])
    );

    dfe_east_stage u_east (
      .core_clk      (core_clk),
      .core_reset_n  (core_reset_n),
      .lane_res_valid(lane_res_valid),
      .lane_res_data (lane_res_data),
      .res_valid     (res_valid[l]),
      .res_data      (res_data[96*l +: 96]),
      .res_credit    (res_credit[l]),
      .credit_return (credit_return[l])
    );
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis.
  assign scan_out[3:0] = '0;

endmodule
