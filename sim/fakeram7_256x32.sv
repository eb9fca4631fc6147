module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // read data is left unknown after a write and held while the macro is not selected
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
