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
  logic [5:0] count_next;

  // The load overwrites whatever pulses came before it, including one in
  // the load cycle itself, and desc_ready is low until then.
  always_comb begin
    count_next = count;
    if (load) begin
      count_next = load_value;
    end else if (credit && !accept && count != 6'd63) begin
      count_next = count + 6'd1;
    end else if (accept && !credit) begin
      count_next = count - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign available = count_next != '0;

endmodule
