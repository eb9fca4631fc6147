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
  // g and s are split into a signed upper and an unsigned lower six bits.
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
  logic signed [21:0] a_g_low;
  logic signed [21:0] b_s_high;
  logic signed [21:0] b_s_low;
  logic signed [21:0] b_g_high;
  logic signed [21:0] b_g_low;
  logic signed [21:0] a_s_high;
  logic signed [21:0] a_s_low;

  always_ff @(posedge clk) begin
    a_g_high <= 22'(a_signed * g_high);
    a_g_low <= 22'(a_signed * g_low);
    b_s_high <= 22'(b_signed * s_high);
    b_s_low <= 22'(b_signed * s_low);
    b_g_high <= 22'(b_signed * g_high);
    b_g_low <= 22'(b_signed * g_low);
    a_s_high <= 22'(a_signed * s_high);
    a_s_low <= 22'(a_signed * s_low);
  end

  // full products
  logic signed [27:0] a_g;
  logic signed [27:0] b_s;
  logic signed [27:0] b_g;
  logic signed [27:0] a_s;

  always_ff @(posedge clk) begin
    a_g <= {a_g_high, 6'd0} + 28'(a_g_low);
    b_s <= {b_s_high, 6'd0} + 28'(b_s_low);
    b_g <= {b_g_high, 6'd0} + 28'(b_g_low);
    a_s <= {a_s_high, 6'd0} + 28'(a_s_low);
  end

  // rounded sums, kept from bit 12 up
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] g_sum;
  logic signed [28:0] s_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] g_rounded;
  logic signed [16:0] s_rounded;

  assign g_sum = 29'(a_g) - 29'(b_s) + 29'sd2048;
  assign s_sum = 29'(b_g) + 29'(a_s) + 29'sd2048;

  always_ff @(posedge clk) begin
    g_rounded <= g_sum[28:12];
    s_rounded <= s_sum[28:12];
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
