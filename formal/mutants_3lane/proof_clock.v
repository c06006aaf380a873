// ----------------------------------------------------------------------------
// proof_clock.v - toggling core clock for the miter proofs
// ----------------------------------------------------------------------------
// Read with read_verilog -formal, which has the solver's step clock. UNIT is
// the miter; its other inputs are left open and take any value in every step.
module proof_clock;

  wire clk;
  reg  past_clk = 1'b1;
  reg  power_up = 1'b1;

  // One clock phase a step, starting low
  always @($global_clock) begin
    past_clk <= clk;
    power_up <= 1'b0;
  end

  always @* begin
    assume (clk != past_clk);
  end

  `UNIT u_unit (
    .clk      (clk),
    .power_up (power_up)
  );

endmodule
