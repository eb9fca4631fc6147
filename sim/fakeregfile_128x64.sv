module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // read port
  // A read of the word being written at the same edge returns unknown data. Both clock pins
  // share one net in this design, so wclk is high at the rclk edge exactly then.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && wclk && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
