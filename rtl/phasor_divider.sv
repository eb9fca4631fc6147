module phasor_divider #(
  parameter int FLAG_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  input  logic [11:0]           in_count,
  input  logic [23:0]           in_cosine_sum,
  input  logic [23:0]           in_sine_sum,
  input  logic [FLAG_WIDTH-1:0] in_flags,

  output logic                  out_valid,
  output logic [11:0]           out_count,
  output logic [11:0]           out_g,
  output logic [11:0]           out_s,
  output logic [FLAG_WIDTH-1:0] out_flags,
  output logic                  busy
);

  localparam int STEPS = 12;

  // stage 0 magnitude, stages 1 to 12 one quotient bit each, stage 13 sign and clamp
  logic                  valid_stage    [0:STEPS+1];
  logic [11:0]           count_stage    [0:STEPS];
  logic [FLAG_WIDTH-1:0] flags_stage    [0:STEPS];
  logic                  negative_g     [0:STEPS];
  logic                  negative_s     [0:STEPS];
  logic [23:0]           work_g         [0:STEPS];
  logic [23:0]           work_s         [0:STEPS];
  logic                  overflow_g     [1:STEPS];
  logic                  overflow_s     [1:STEPS];

  // magnitude
  logic [23:0] magnitude_g;
  logic [23:0] magnitude_s;

  assign magnitude_g = in_cosine_sum[23] ? 24'd0 - in_cosine_sum : in_cosine_sum;
  assign magnitude_s = in_sine_sum[23] ? 24'd0 - in_sine_sum : in_sine_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage[0] <= 1'b0;
    end else begin
      valid_stage[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_stage[0] <= in_count;
    flags_stage[0] <= in_flags;
    negative_g[0] <= in_cosine_sum[23];
    negative_s[0] <= in_sine_sum[23];
    work_g[0] <= magnitude_g;
    work_s[0] <= magnitude_s;
  end

  // restoring division, one quotient bit a stage
  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    // when the quotient fits, a taken trial is below the divisor and its bit 12 is zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] trial_g;
    logic [13:0] trial_s;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        take_g;
    logic        take_s;
    logic [11:0] remainder_g;
    logic [11:0] remainder_s;

    assign trial_g = {1'b0, work_g[step-1][23:11]} - {2'b0, count_stage[step-1]};
    assign trial_s = {1'b0, work_s[step-1][23:11]} - {2'b0, count_stage[step-1]};
    assign take_g = !trial_g[13];
    assign take_s = !trial_s[13];
    assign remainder_g = take_g ? trial_g[11:0] : work_g[step-1][22:11];
    assign remainder_s = take_s ? trial_s[11:0] : work_s[step-1][22:11];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_stage[step] <= 1'b0;
      end else begin
        valid_stage[step] <= valid_stage[step-1];
      end
    end

    always_ff @(posedge clk) begin
      count_stage[step] <= count_stage[step-1];
      flags_stage[step] <= flags_stage[step-1];
      negative_g[step] <= negative_g[step-1];
      negative_s[step] <= negative_s[step-1];
      work_g[step] <= {remainder_g, work_g[step-1][10:0], take_g};
      work_s[step] <= {remainder_s, work_s[step-1][10:0], take_s};
    end

    // a quotient of 4096 or more shows as a remainder not below the divisor at the first step
    if (step == 1) begin : g_overflow
      always_ff @(posedge clk) begin
        overflow_g[step] <= work_g[step-1][23:12] >= count_stage[step-1];
        overflow_s[step] <= work_s[step-1][23:12] >= count_stage[step-1];
      end
    end else begin : g_carry
      always_ff @(posedge clk) begin
        overflow_g[step] <= overflow_g[step-1];
        overflow_s[step] <= overflow_s[step-1];
      end
    end
  end

  // sign and clamp
  logic [11:0] quotient_g;
  logic [11:0] quotient_s;
  logic        empty;
  logic [11:0] result_g;
  logic [11:0] result_s;

  assign quotient_g = work_g[STEPS][11:0];
  assign quotient_s = work_s[STEPS][11:0];
  assign empty = count_stage[STEPS] == 12'd0;

  always_comb begin
    if (empty) begin
      result_g = 12'd0;
    end else if (!negative_g[STEPS]) begin
      result_g = (overflow_g[STEPS] || quotient_g[11]) ? 12'h7ff : quotient_g;
    end else begin
      result_g = (overflow_g[STEPS] || quotient_g > 12'h800) ? 12'h800 : 12'd0 - quotient_g;
    end
  end

  always_comb begin
    if (empty) begin
      result_s = 12'd0;
    end else if (!negative_s[STEPS]) begin
      result_s = (overflow_s[STEPS] || quotient_s[11]) ? 12'h7ff : quotient_s;
    end else begin
      result_s = (overflow_s[STEPS] || quotient_s > 12'h800) ? 12'h800 : 12'd0 - quotient_s;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage[STEPS+1] <= 1'b0;
    end else begin
      valid_stage[STEPS+1] <= valid_stage[STEPS];
    end
  end

  always_ff @(posedge clk) begin
    out_count <= count_stage[STEPS];
    out_flags <= flags_stage[STEPS];
    out_g <= result_g;
    out_s <= result_s;
  end

  assign out_valid = valid_stage[STEPS+1];

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage <= STEPS + 1; stage++) begin
      busy = busy | valid_stage[stage];
    end
  end

endmodule
