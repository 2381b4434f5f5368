// ============================================================================
// link_rx.sv : checker request capture and lane parity check
// ============================================================================

module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] rx_data,
  input  logic [3:0]  rx_par,
  output logic [79:0] cap_data,
  output logic [3:0]  cap_perr,
  output logic        cap_valid
);

  // pin capture
  // The capture registers have no reset so that they can sit at the pins with
  // nothing but the clock and data on them. cap_valid qualifies their content.
  logic [79:0] cap_data_reg;
  logic [3:0]  cap_par_reg;
  logic        cap_valid_reg;

  always_ff @(posedge clk) begin
    cap_data_reg <= rx_data;
    cap_par_reg  <= rx_par;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_reg <= 1'b0;
    end else begin
      cap_valid_reg <= 1'b1;
    end
  end

  // odd parity per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign cap_perr[lane] = ~^{cap_data_reg[20*lane +: 20], cap_par_reg[lane]};
  end

  assign cap_data  = cap_data_reg;
  assign cap_valid = cap_valid_reg;

endmodule
