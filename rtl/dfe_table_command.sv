// Table command root: write slot, broadcast root, read tracking and read-back.
module dfe_table_command #(
  parameter int LANES = 8,
  parameter int ROWS  = (LANES + 1) / 2
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  input  logic                  write_start,
  input  logic                  write_config,
  input  logic                  read_start,
  input  logic [3:0]            command_table,
  input  logic [8:0]            command_row,
  input  logic [1:0]            command_word,
  input  logic [2:0]            command_lane,
  input  logic [127:0]          stage_row,
  input  logic [19:0]           evi_base,
  input  logic [19:0]           esi_base,
  output logic                  write_done,
  output logic                  read_busy,
  output logic                  read_done,
  output logic [31:0]           read_data,

  output logic                  root_rst_n,
  output logic                  root_hold,
  output logic                  root_wr,
  output logic [LANES-1:0]      root_rd,
  output logic [3:0]            root_sel,
  output logic [8:0]            root_addr,
  output logic [1:0]            root_word,
  output logic [127:0]          root_wdata,
  input  logic [ROWS-1:0]       row_rvalid,
  input  logic [ROWS-1:0][31:0] row_rdata
);

  localparam logic [3:0] TABLE_CONFIG = 4'd8;

  logic [6:0]       slot;
  logic             window;
  logic [3:0]       write_table;
  logic [8:0]       write_row;
  logic [127:0]     write_data;
  logic [3:0]       read_table;
  logic [8:0]       read_row;
  logic [LANES-1:0] lane_select;
  logic             root_rvalid;
  logic [31:0]      root_rdata;
  logic [31:0]      rdata_select;
  logic             read_return;
  logic             read_data_clk;

  // LANE RESET ROOT
  always_ff @(posedge core_clk) begin
    root_rst_n <= core_reset_n;
  end

  // WRITE SLOT
  // slot[0] is the hold that lowers desc_ready through the row registers two
  // cycles later. tbl_wr leaves the root at slot[2], so it meets the empty
  // slot at the lane input. The write row stays on the bus for five cycles,
  // past the lane's E4 write, and the acknowledge follows it.
  // The slot is cleared by the lane reset root, one cycle after the rest of
  // the core domain, and the write keeps its own copy of table, row and data.
  // A lane still out of reset then commits an E4 write it has started at the
  // right row, because a core reset clears the command and staging registers
  // while the lanes run on for three cycles.
  always_ff @(posedge core_clk) begin
    if (!root_rst_n) begin
      slot <= '0;
    end else begin
      slot <= {slot[5:0], write_start};
    end
  end

  // The window is registered ahead of slot[6:2], because its bus select
  // reaches row 3's registers at the far end of the west strip.
  always_ff @(posedge core_clk) begin
    if (!root_rst_n) begin
      window <= 1'b0;
    end else begin
      window <= |slot[5:1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_start) begin
      write_table <= write_config ? TABLE_CONFIG : command_table;
      write_row   <= command_row;
      write_data  <= write_config ? {76'b0, esi_base, 12'b0, evi_base} : stage_row;
    end
  end

  assign root_hold  = slot[0];
  assign root_wr    = slot[2];
  assign write_done = slot[6];

  // READ COMMAND
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = 32'(command_lane) == l;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      read_table <= command_table;
      read_row   <= command_row;
      root_word  <= command_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      root_rd <= '0;
    end else if (read_start) begin
      root_rd <= lane_select;
    end else begin
      root_rd <= '0;
    end
  end

  // BROADCAST ROOT
  // A write may come while a read waits in its lane. The bus carries the
  // write only during its window and then returns to the waiting read.
  assign root_sel   = window ? write_table : read_table;
  assign root_addr  = window ? write_row : read_row;
  assign root_wdata = write_data;

  // READ-BACK ROOT
  always_comb begin
    rdata_select = '0;
    for (int r = 0; r < ROWS; r++) begin
      rdata_select = rdata_select | (row_rdata[r] & {32{row_rvalid[r]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      root_rvalid <= 1'b0;
    end else begin
      root_rvalid <= |row_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    root_rdata <= rdata_select;
  end

  // READ TRACKING
  // Only a waiting read can return. A read dropped by a core reset cannot,
  // because the top stays in reset until the lanes' outputs are clean.
  assign read_return = root_rvalid;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_busy <= 1'b0;
      read_done <= 1'b0;
    end else if (read_start) begin
      read_busy <= 1'b1;
      read_done <= 1'b0;
    end else if (read_return) begin
      read_busy <= 1'b0;
      read_done <= 1'b1;
    end
  end

  dfe_clock_gate u_read_data_gate (
    .clk      (core_clk),
    .enable   (read_return | ~core_reset_n),
    .scan_en  (scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!core_reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= root_rdata;
    end
  end

endmodule
