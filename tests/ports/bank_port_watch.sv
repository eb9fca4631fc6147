module bank_port_watch (
  input logic       rclk,
  input logic       ren_in,
  input logic [6:0] raddr_in,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  // Each port clock now has its own gate, so the SRAM model no longer sees wclk high at a read of
  // the word being written. The write gate opens exactly when wen_in is high, so wen_in at a read
  // edge marks a write at that edge.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("bank port: one edge reads and writes word %0d in %m", raddr_in);
    end
  end

endmodule
