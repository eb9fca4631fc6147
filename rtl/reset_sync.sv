module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  // assertion is sampled too, because the kit's scan flops have no asynchronous reset
  logic [1:0] pin_sampled;

  always_ff @(posedge clk) begin
    pin_sampled <= {pin_sampled[0], reset_n_pin};
  end

  assign reset = ~pin_sampled[1];

endmodule
