module phasor_rotator #(
  parameter int FLAG_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  input  logic [11:0]           in_count,
  input  logic [11:0]           in_g,
  input  logic [11:0]           in_s,
  input  logic [FLAG_WIDTH-1:0] in_flags,

  input  logic [15:0]           irf_a,
  input  logic [15:0]           irf_b,

  output logic                  out_valid,
  output logic [11:0]           out_count,
  output logic [11:0]           out_g,
  output logic [11:0]           out_s,
  output logic [FLAG_WIDTH-1:0] out_flags,
  output logic                  busy
);

  logic                  valid_stage [1:3];
  logic [11:0]           count_stage [1:3];
  logic [FLAG_WIDTH-1:0] flags_stage [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage[1] <= 1'b0;
      valid_stage[2] <= 1'b0;
      valid_stage[3] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_stage[1] <= in_valid;
      valid_stage[2] <= valid_stage[1];
      valid_stage[3] <= valid_stage[2];
      out_valid <= valid_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    count_stage[1] <= in_count;
    count_stage[2] <= count_stage[1];
    count_stage[3] <= count_stage[2];
    out_count <= count_stage[3];
    flags_stage[1] <= in_flags;
    flags_stage[2] <= flags_stage[1];
    flags_stage[3] <= flags_stage[2];
    out_flags <= flags_stage[3];
  end

  // partial products
  // g and s are split into a signed upper and an unsigned lower six bits
  logic signed [15:0] a_signed;
  logic signed [15:0] b_signed;
  logic signed [5:0]  g_high;
  logic signed [6:0]  g_low;
  logic signed [5:0]  s_high;
  logic signed [6:0]  s_low;

  assign a_signed = irf_a;
  assign b_signed = irf_b;
  assign g_high = in_g[11:6];
  assign g_low = {1'b0, in_g[5:0]};
  assign s_high = in_s[11:6];
  assign s_low = {1'b0, in_s[5:0]};

  logic signed [21:0] a_g_high;
  logic signed [22:0] a_g_low;
  logic signed [21:0] b_s_high;
  logic signed [21:0] b_s_low;
  logic signed [21:0] b_g_high;
  logic signed [22:0] b_g_low;
  logic signed [21:0] a_s_high;
  logic signed [21:0] a_s_low;

  // the rounding constant rides on one low product of each sum
  always_ff @(posedge clk) begin
    a_g_high <= 22'(a_signed * g_high);
    a_g_low <= 23'(a_signed * g_low) + 23'sd2048;
    b_s_high <= 22'(b_signed * s_high);
    b_s_low <= 22'(b_signed * s_low);
    b_g_high <= 22'(b_signed * g_high);
    b_g_low <= 23'(b_signed * g_low) + 23'sd2048;
    a_s_high <= 22'(a_signed * s_high);
    a_s_low <= 22'(a_signed * s_low);
  end

  // sums of the upper and of the lower partial products
  // the upper sums are weighted by 64, so bits 5:0 of the lower sums never carry into them
  // and are dropped here
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] g_low_wide;
  logic signed [23:0] s_low_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] g_high_sum;
  logic signed [17:0] g_low_sum;
  logic signed [22:0] s_high_sum;
  logic signed [17:0] s_low_sum;

  assign g_low_wide = 24'(a_g_low) - 24'(b_s_low);
  assign s_low_wide = 24'(b_g_low) + 24'(a_s_low);

  always_ff @(posedge clk) begin
    g_high_sum <= 23'(a_g_high) - 23'(b_s_high);
    g_low_sum <= g_low_wide[23:6];
    s_high_sum <= 23'(b_g_high) + 23'(a_s_high);
    s_low_sum <= s_low_wide[23:6];
  end

  // bits 28:12 of the rounded sums
  // bits 11:6 of the totals only carry into bit 12
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] g_total;
  logic signed [22:0] s_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] g_rounded;
  logic signed [16:0] s_rounded;

  assign g_total = g_high_sum + 23'(g_low_sum);
  assign s_total = s_high_sum + 23'(s_low_sum);

  always_ff @(posedge clk) begin
    g_rounded <= g_total[22:6];
    s_rounded <= s_total[22:6];
  end

  // clamp to Q1.11
  function automatic logic [11:0] clamp(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'h7ff;
    end else if (value < -17'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_g <= clamp(g_rounded);
    out_s <= clamp(s_rounded);
  end

  assign busy = valid_stage[1] | valid_stage[2] | valid_stage[3] | out_valid;

endmodule
