// Bound to the latency monitor: the largest latency at a write that the monitor's latency_bound
// assertion judges, by lane, and the number of writes judged.
module latency_watch (
  input logic        clk,
  input logic        reset,
  input logic [1:0]  written,
  input logic [4:0]  flying [2],
  input logic [15:0] latency [2]
);

  int largest [2] = '{-1, -1};
  int judged [2] = '{0, 0};

  // same condition as latency_bound
  always @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (written[lane] && flying[lane] != 5'd0) begin
          judged[lane]++;
          if (int'(latency[lane]) > largest[lane]) begin
            largest[lane] = latency[lane];
          end
        end
      end
    end
  end

  final begin
    $display("FIGURE port_to_bank_latency_max %0d", largest[0] > largest[1] ? largest[0] : largest[1]);
    $display("latency: writes judged %0d, lane 0 largest %0d of %0d, lane 1 largest %0d of %0d",
             judged[0] + judged[1], largest[0], judged[0], largest[1], judged[1]);
  end

endmodule

bind latency_monitor latency_watch u_latency_watch (
  .clk     (clk),
  .reset   (reset),
  .written (written),
  .flying  (flying),
  .latency (latency)
);
