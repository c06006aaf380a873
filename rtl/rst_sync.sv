// ----------------------------------------------------------------------------
// rst_sync.sv - reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan drives the reset straight from the pin. One kit cell forms the bypass,
  // so synthesis cannot fold the raw pin into the reset logic behind it, where
  // the crossing check could no longer see that test_mode blocks it. While
  // rst_n is low, held is cleared, so (test_mode & rst_n) | held is the bypass.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B  (held),
    .Y  (rst_n_sync)
  );

endmodule
