// Credit counts at the row registers are settled before the load that takes them.
module credit_load_check (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        sync_reset_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        request,
  input  logic        held_write,
  input  logic [13:0] held_index,
  input  logic [31:0] held_wdata,
  input  logic        write_done,
  input  logic        read_busy,
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic        root_hold
);

  localparam int LANES = 8;
  localparam int ROWS  = 4;

  logic                  credit_load;
  logic [LANES-1:0][5:0] credit_init;
  logic                  enable;
  logic [ROWS-1:0]       row_load;
  logic [LANES-1:0][5:0] lane_credit_init;

  dfe_reg_block #(
    .LANES(LANES)
  ) u_reg_block (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .sync_reset_n (sync_reset_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .request      (request),
    .held_write   (held_write),
    .held_index   (held_index),
    .held_wdata   (held_wdata),
    .ack          (),
    .dropped      (),
    .rdata        (),
    .write_start  (),
    .write_config (),
    .read_start   (),
    .command_table(),
    .command_row  (),
    .command_word (),
    .command_lane (),
    .stage_row    (),
    .evi_base     (),
    .esi_base     (),
    .write_done   (write_done),
    .read_busy    (read_busy),
    .read_done    (read_done),
    .read_data    (read_data),
    .enable       (enable),
    .credit_load  (credit_load),
    .credit_init  (credit_init)
  );

  // ROW REGISTERS
  // Connected as in the engine top, with the broadcast and read-back left open
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    dfe_row_stage #(
      .LANES_IN_ROW(2)
    ) u_row_stage (
      .core_clk    (core_clk),
      .core_reset_n(core_reset_n),
      .root_rst_n  (1'b1),
      .root_wr     (1'b0),
      .root_rd     (2'b00),
      .root_sel    (4'd0),
      .root_addr   (9'd0),
      .root_word   (2'd0),
      .root_wdata  (128'd0),
      .lane_rst_n  (),
      .lane_wr     (),
      .lane_rd     (),
      .lane_sel    (),
      .lane_addr   (),
      .lane_word   (),
      .lane_wdata  (),
      .root_hold   (root_hold),
      .root_enable (enable),
      .root_load   (credit_load),
      .root_credit (credit_init[2*r +: 2]),
      .hold        (),
      .enable      (),
      .load        (row_load[r]),
      .credit_init (lane_credit_init[2*r +: 2]),
      .lane_rvalid (2'b00),
      .lane_rdata  ('0),
      .row_rvalid  (),
      .row_rdata   ()
    );
  end

  // HISTORY
  logic [LANES-1:0][5:0] root_once;
  logic [LANES-1:0][5:0] root_twice;
  logic [3:0]            cycle = '0;

  always_ff @(posedge core_clk) begin
    root_once  <= credit_init;
    root_twice <= root_once;
    if (cycle != 4'hF) begin
      cycle <= cycle + 4'd1;
    end
  end

  // The engine starts in a core reset, as the synchronizer holds it for
  // several cycles after power-up
  always_comb begin
    if (cycle < 4'd3) begin
      assume (!core_reset_n);
    end
  end

  // PROPERTY
  // A row register that holds the load now took the credit counts one edge
  // ago from a root value that had been launched one edge before that, so
  // the counts have two periods from the root to the row.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (cycle >= 4'd3 && row_load[r]) begin
        assert (root_once[2*r +: 2] == root_twice[2*r +: 2]);
      end
    end
  end

  // The proof is not vacuous: a written count reaches row 3 with its load
  always_comb begin
    if (cycle >= 4'd3) begin
      cover (row_load[3] && lane_credit_init[7] == 6'd5);
    end
  end

endmodule
