// Result credit counter of one lane.
module dfe_credit_counter (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       load,
  input  logic [5:0] load_value,
  input  logic       credit,
  input  logic       accept,
  output logic       available       // a credit is free after this edge
);

  logic [5:0] count;
  logic [5:0] count_idle;
  logic [5:0] count_taken;
  logic [5:0] count_next;

  // NEXT COUNT
  // Both outcomes are formed from registered inputs, and the accept only selects
  // between them, so desc_valid meets one select on its way to desc_ready. The
  // load overwrites whatever pulses came before it, including one in the load
  // cycle itself, and desc_ready is low until then.
  always_comb begin
    count_idle = count;
    if (load) begin
      count_idle = load_value;
    end else if (credit && count != 6'd63) begin
      count_idle = count + 6'd1;
    end
  end

  always_comb begin
    count_taken = count - 6'd1;
    if (load) begin
      count_taken = load_value;
    end else if (credit) begin
      count_taken = count;
    end
  end

  assign count_next = accept ? count_taken : count_idle;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign available = accept ? count_taken != '0 : count_idle != '0;

endmodule
