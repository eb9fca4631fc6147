module latency_monitor (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  capture_fire,
  input  logic [1:0]  hold,
  input  logic [1:0]  dispatch,
  input  logic [15:0] write_lanes
);

  localparam int LIMIT = 10;
  localparam int DEPTH = 16;

  logic [15:0] cycle;
  logic [15:0] hold_count [2];
  logic [15:0] entry_cycle [2][DEPTH];
  logic [15:0] entry_holds [2][DEPTH];
  logic [3:0]  capture_pointer [2];
  logic [3:0]  dispatch_pointer [2];
  logic [3:0]  write_pointer [2];
  logic [4:0]  waiting [2];
  logic [4:0]  flying [2];

  logic [1:0]  written;
  logic [1:0]  written_twice;
  logic [15:0] latency [2];

  // per-lane write events, at most one bank a lane
  always_comb begin
    written = 2'd0;
    written_twice = 2'd0;
    for (int bank = 0; bank < 8; bank++) begin
      written_twice = written_twice | (written & write_lanes[2*bank +: 2]);
      written = written | write_lanes[2*bank +: 2];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      latency[lane] = cycle - entry_cycle[lane][write_pointer[lane]] - entry_holds[lane][write_pointer[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 16'd0;
    end else begin
      cycle <= cycle + 16'd1;
    end
  end

  // photon queues in lane order
  // An entry holds the capture cycle and, until its dispatch, the hold count at capture. At
  // dispatch the count is replaced by the holds seen since, which are not charged to the photon.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset) begin
        hold_count[lane] <= 16'd0;
        capture_pointer[lane] <= 4'd0;
        dispatch_pointer[lane] <= 4'd0;
        write_pointer[lane] <= 4'd0;
        waiting[lane] <= 5'd0;
        flying[lane] <= 5'd0;
      end else begin
        hold_count[lane] <= hold_count[lane] + 16'(hold[lane]);

        if (capture_fire[lane]) begin
          entry_cycle[lane][capture_pointer[lane]] <= cycle;
          entry_holds[lane][capture_pointer[lane]] <= hold_count[lane] + 16'(hold[lane]);
          capture_pointer[lane] <= capture_pointer[lane] + 4'd1;
        end

        if (dispatch[lane]) begin
          entry_holds[lane][dispatch_pointer[lane]] <= hold_count[lane] - entry_holds[lane][dispatch_pointer[lane]];
          dispatch_pointer[lane] <= dispatch_pointer[lane] + 4'd1;
        end

        if (written[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 4'd1;
        end

        waiting[lane] <= waiting[lane] + 5'(capture_fire[lane]) - 5'(dispatch[lane]);
        flying[lane] <= flying[lane] + 5'(dispatch[lane]) - 5'(written[lane]);
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_check
    always_ff @(posedge clk) begin
      if (!reset) begin
        queue_overflow: assert (!(capture_fire[lane] && waiting[lane] + flying[lane] == 5'(DEPTH)));
        dispatch_without_capture: assert (!(dispatch[lane] && waiting[lane] == 5'd0));
        write_without_dispatch: assert (!(written[lane] && flying[lane] == 5'd0));
        latency_bound: assert (!(written[lane] && flying[lane] != 5'd0 && latency[lane] > 16'(LIMIT)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      lane_written_twice: assert (written_twice == 2'd0);
    end
  end

endmodule
