// Register block: core side of the register port, register map and commands.
module dfe_reg_block #(
  parameter int LANES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  sync_reset_n,    // core_rst_n after its synchronizer alone
  input  logic                  scan_en,

  input  logic                  reg_req,
  input  logic                  request,
  input  logic                  held_write,
  input  logic [13:0]           held_index,
  input  logic [31:0]           held_wdata,
  output logic                  ack,
  output logic                  dropped,         // acknowledge without access, read word 0
  output logic [31:0]           rdata,

  output logic                  write_start,
  output logic                  write_config,
  output logic                  read_start,
  output logic [3:0]            command_table,
  output logic [8:0]            command_row,
  output logic [1:0]            command_word,
  output logic [2:0]            command_lane,
  output logic [127:0]          stage_row,
  output logic [19:0]           evi_base,
  output logic [19:0]           esi_base,
  input  logic                  write_done,
  input  logic                  read_busy,
  input  logic                  read_done,
  input  logic [31:0]           read_data,

  output logic                  enable,
  output logic                  credit_load,
  output logic [LANES-1:0][5:0] credit_init
);

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_EVI_BASE  = 16'h000C;
  localparam logic [15:0] ADDR_ESI_BASE  = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0014;
  localparam logic [15:0] ADDR_READ_DATA = 16'h0018;
  localparam logic [15:0] ADDR_STAGE     = 16'h0020;
  localparam logic [15:0] ADDR_CREDIT    = 16'h0040;

  localparam logic [31:0] ID_VALUE       = {16'hDFE0, 8'h00, 8'(LANES)};
  localparam logic [5:0]  CREDIT_RESET   = 6'd16;
  localparam logic [3:0]  TABLE_LAST     = 4'd5;
  localparam logic [3:0]  TABLE_CONFIG   = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    BUSY,
    DONE
  } state_t;

  state_t           state;
  logic             request_sync;
  logic             raised_sync;
  logic             stale;
  logic             pin_low;
  logic             pin_quiet;
  logic             request_fell;
  logic             start;
  logic             drop;
  logic             access_clk;
  logic             access_write;
  logic [13:0]      access_index;
  logic [31:0]      access_data;
  logic [15:0]      address;
  logic             executing;
  logic             write_access;
  logic             read_access;
  logic             launch;

  logic             hit_control;
  logic             hit_status;
  logic             hit_evi_base;
  logic             hit_esi_base;
  logic             hit_command;
  logic             hit_stage;
  logic [LANES-1:0] hit_credit;
  logic             command_read;
  logic             command_code_table;
  logic             command_code_config;
  logic             command_lane_valid;
  logic             command_write_ok;
  logic             command_read_ok;

  logic             credits_loaded;
  logic             read_overrun;
  logic             bad_command;
  logic             reset_seen;
  logic             stored_read;
  logic [31:0]      status_value;
  logic [31:0]      command_value;
  logic [31:0]      read_value;
  logic             rdata_clk;
  logic             evi_clk;
  logic             esi_clk;
  logic [3:0]       stage_clk;

  // REQUEST SYNCHRONIZER
  dfe_sync u_request_sync (
    .clk     (core_clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // STALE REQUEST
  // The reg_req pin is synchronized beside core_rst_n, so the core domain
  // sees a request raised before the last low sample of its reset. The port's
  // own request can outlast the pin, in a register reset or while an
  // acknowledge is crossing, so either one high in reset sets the flag.
  // The flag clears when the port's request is seen low, but only once the
  // pin has been seen low on two cycles in a row since it was last high in
  // reset. A new request can then follow at once on the pin without keeping
  // the flag, while a request held high through the reset is still dropped.
  // Two cycles are needed because the pin can fall up to two synchronizer
  // cycles before the port's request for it is seen to rise.
  dfe_sync u_raised_sync (
    .clk     (core_clk),
    .data_in (reg_req),
    .data_out(raised_sync)
  );

  always_ff @(posedge core_clk) begin
    pin_low <= ~raised_sync;
    if (!sync_reset_n && raised_sync) begin
      pin_quiet <= 1'b0;
    end else if (pin_low && !raised_sync) begin
      pin_quiet <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!sync_reset_n && (raised_sync || request_sync)) begin
      stale <= 1'b1;
    end else if (pin_quiet && !request_sync) begin
      stale <= 1'b0;
    end
  end

  // ACCESS CAPTURE
  // Address and data are held in reg_clk while the request is high, so they
  // are taken once on the synchronized rise. Nothing is taken in reset, so
  // that the read word of an acknowledge still crossing stays as it was.
  assign start = core_reset_n & (state == IDLE) & request_sync & ~stale;
  assign drop  = core_reset_n & (state == IDLE) & request_sync & stale;

  dfe_clock_gate u_access_gate (
    .clk      (core_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_index <= held_index;
    access_data  <= held_wdata;
  end

  // HANDSHAKE
  // A request that falls while a write is in flight gets no acknowledge. If
  // it rises again before the write is done, it is a new access.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state        <= IDLE;
      request_fell <= 1'b0;
      ack          <= 1'b0;
      dropped      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request_fell <= 1'b0;
            state        <= EXEC;
          end else if (drop) begin
            dropped <= 1'b1;
            state   <= DONE;
          end
        end
        EXEC: begin
          if (launch) begin
            state <= BUSY;
          end else if (request_sync) begin
            ack   <= 1'b1;
            state <= DONE;
          end else begin
            state <= IDLE;
          end
        end
        BUSY: begin
          if (!request_sync) begin
            request_fell <= 1'b1;
          end
          if (write_done) begin
            if (request_sync && !request_fell) begin
              ack   <= 1'b1;
              state <= DONE;
            end else begin
              state <= IDLE;
            end
          end
        end
        DONE: begin
          if (!request_sync) begin
            ack     <= 1'b0;
            dropped <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ADDRESS DECODE
  assign address      = {access_index, 2'b00};
  assign executing    = state == EXEC;
  assign write_access = executing & access_write;
  assign read_access  = executing & ~access_write;

  assign hit_control  = address == ADDR_CONTROL;
  assign hit_status   = address == ADDR_STATUS;
  assign hit_evi_base = address == ADDR_EVI_BASE;
  assign hit_esi_base = address == ADDR_ESI_BASE;
  assign hit_command  = address == ADDR_COMMAND;
  assign hit_stage    = address[15:4] == ADDR_STAGE[15:4];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hit_credit[l] = address == ADDR_CREDIT + 16'(4 * l);
    end
  end

  // COMMAND DECODE
  assign command_read        = access_data[31];
  assign command_code_table  = access_data[3:0] <= TABLE_LAST;
  assign command_code_config = access_data[3:0] == TABLE_CONFIG;
  assign command_lane_valid  = 32'(access_data[30:28]) < LANES;
  assign command_write_ok    = ~command_read & (command_code_table | command_code_config);
  assign command_read_ok     = command_read & command_code_table & command_lane_valid;

  assign launch = write_access & ((hit_command & command_write_ok) | hit_evi_base | hit_esi_base);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_start <= 1'b0;
      read_start  <= 1'b0;
    end else begin
      write_start <= launch;
      read_start  <= write_access & hit_command & command_read_ok & ~read_busy;
    end
  end

  // A command write with code 8 sends the configuration again from the base
  // registers, so the lanes never hold bases other than the registers'.
  always_ff @(posedge core_clk) begin
    write_config <= ~hit_command | command_code_config;
  end

  // COMMAND REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stored_read   <= 1'b0;
      command_lane  <= '0;
      command_word  <= '0;
      command_row   <= '0;
      command_table <= '0;
    end else if (write_access && hit_command) begin
      stored_read   <= access_data[31];
      command_lane  <= access_data[30:28];
      command_word  <= access_data[27:26];
      command_row   <= access_data[24:16];
      command_table <= access_data[3:0];
    end
  end

  // STATUS AND CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable         <= 1'b0;
      credits_loaded <= 1'b0;
      credit_load    <= 1'b0;
      read_overrun   <= 1'b0;
      bad_command    <= 1'b0;
      reset_seen     <= 1'b1;
    end else begin
      credit_load <= write_access & hit_control & access_data[0] & ~credits_loaded;

      if (write_access && hit_control) begin
        enable <= access_data[0];
        if (access_data[0]) begin
          credits_loaded <= 1'b1;
        end
      end

      if (write_access && hit_status) begin
        if (access_data[2]) begin
          read_overrun <= 1'b0;
        end
        if (access_data[3]) begin
          bad_command <= 1'b0;
        end
        if (access_data[4]) begin
          reset_seen <= 1'b0;
        end
      end

      if (write_access && hit_command) begin
        if (command_read_ok && read_busy) begin
          read_overrun <= 1'b1;
        end
        if (!command_read_ok && !command_write_ok) begin
          bad_command <= 1'b1;
        end
      end
    end
  end

  // CREDIT REGISTERS
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!core_reset_n) begin
        credit_init[l] <= CREDIT_RESET;
      end else if (write_access && hit_credit[l]) begin
        credit_init[l] <= access_data[5:0];
      end
    end
  end

  // BASE REGISTERS
  dfe_clock_gate u_evi_gate (
    .clk      (core_clk),
    .enable   ((write_access & hit_evi_base) | ~core_reset_n),
    .scan_en  (scan_en),
    .gated_clk(evi_clk)
  );

  dfe_clock_gate u_esi_gate (
    .clk      (core_clk),
    .enable   ((write_access & hit_esi_base) | ~core_reset_n),
    .scan_en  (scan_en),
    .gated_clk(esi_clk)
  );

  always_ff @(posedge evi_clk) begin
    if (!core_reset_n) begin
      evi_base <= '0;
    end else begin
      evi_base <= access_data[19:0];
    end
  end

  always_ff @(posedge esi_clk) begin
    if (!core_reset_n) begin
      esi_base <= '0;
    end else begin
      esi_base <= access_data[19:0];
    end
  end

  // STAGING ROW
  for (genvar w = 0; w < 4; w++) begin : g_stage
    dfe_clock_gate u_gate (
      .clk      (core_clk),
      .enable   ((write_access & hit_stage & (address[3:2] == 2'(w))) | ~core_reset_n),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge stage_clk[w]) begin
      if (!core_reset_n) begin
        word <= '0;
      end else begin
        word <= access_data;
      end
    end

    assign stage_row[32*w +: 32] = word;
  end

  // READ MUX
  assign status_value  = {26'b0, credits_loaded, reset_seen, bad_command, read_overrun, read_done, read_busy};
  assign command_value = {stored_read, command_lane, command_word, 1'b0, command_row, 12'b0, command_table};

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONTROL:   read_value = {31'b0, enable};
      ADDR_STATUS:    read_value = status_value;
      ADDR_EVI_BASE:  read_value = {12'b0, evi_base};
      ADDR_ESI_BASE:  read_value = {12'b0, esi_base};
      ADDR_COMMAND:   read_value = command_value;
      ADDR_READ_DATA: read_value = read_data;
      default: begin
        if (hit_stage) begin
          read_value = stage_row[32*address[3:2] +: 32];
        end
        for (int l = 0; l < LANES; l++) begin
          if (hit_credit[l]) begin
            read_value = {26'b0, credit_init[l]};
          end
        end
      end
    endcase
  end

  // rdata has no reset and a drop leaves it alone, so an acknowledge that is
  // crossing when a core reset takes hold still carries its word.
  dfe_clock_gate u_rdata_gate (
    .clk      (core_clk),
    .enable   (read_access),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
