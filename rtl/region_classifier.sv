module region_classifier #(
  parameter int REGIONS = 8,
  parameter int FLAG_WIDTH = 4
) (
  input   logic                      clk,
  input   logic                      reset,

  input   logic                      in_valid,
  input   logic [11:0]               in_count,
  input   logic [11:0]               in_g,
  input   logic [11:0]               in_s,
  input   logic [FLAG_WIDTH-1:0]     in_flags,

  input   logic [REGIONS-1:0][23:0]  region_centre,
  input   logic [REGIONS-1:0][24:0]  region_radius,
  input   logic [REGIONS-1:0]        region_enable,
  input   logic [11:0]               dim_threshold,

  output  logic                      out_valid,
  output  logic [31:0]               out_pixel,
  output  logic                      busy
);

  localparam logic [3:0] LABEL_DIM = 4'hE;
  localparam logic [3:0] LABEL_NONE = 4'hF;
  localparam logic [3:0] LABEL_SATURATED = 4'hC;

  logic                  valid_stage [1:4];
  logic [11:0]           g_stage     [1:4];
  logic [11:0]           s_stage     [1:4];
  logic [FLAG_WIDTH-1:0] flags_stage [1:4];
  logic                  dim_stage   [1:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage[1] <= 1'b0;
      valid_stage[2] <= 1'b0;
      valid_stage[3] <= 1'b0;
      valid_stage[4] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_stage[1] <= in_valid;
      valid_stage[2] <= valid_stage[1];
      valid_stage[3] <= valid_stage[2];
      valid_stage[4] <= valid_stage[3];
      out_valid <= valid_stage[4];
    end
  end

  always_ff @(posedge clk) begin
    g_stage[1] <= in_g;
    s_stage[1] <= in_s;
    flags_stage[1] <= in_flags;
    dim_stage[1] <= in_count == 12'd0 || in_count < dim_threshold;
    for (int stage = 2; stage <= 4; stage++) begin
      g_stage[stage] <= g_stage[stage-1];
      s_stage[stage] <= s_stage[stage-1];
      flags_stage[stage] <= flags_stage[stage-1];
      dim_stage[stage] <= dim_stage[stage-1];
    end
  end

  logic [REGIONS-1:0] match;

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic [11:0] centre_g;
    logic [11:0] centre_s;
    logic [24:0] radius;

    assign centre_g = region_centre[region][11:0];
    assign centre_s = region_centre[region][23:12];
    assign radius = region_radius[region];

    // distance along each axis
    logic [12:0] forward_g;
    logic [11:0] backward_g;
    logic [12:0] forward_s;
    logic [11:0] backward_s;
    logic [11:0] distance_g;
    logic [11:0] distance_s;

    assign forward_g = {in_g[11], in_g} - {centre_g[11], centre_g};
    assign backward_g = centre_g - in_g;
    assign forward_s = {in_s[11], in_s} - {centre_s[11], centre_s};
    assign backward_s = centre_s - in_s;

    always_ff @(posedge clk) begin
      distance_g <= forward_g[12] ? backward_g : forward_g[11:0];
      distance_s <= forward_s[12] ? backward_s : forward_s[11:0];
    end

    // square partial products on six-bit halves
    // The cross product is taken in two six-by-three parts, which are as shallow as the squares
    // of the halves.
    logic [11:0] high_high_g;
    logic [8:0]  cross_upper_g;
    logic [8:0]  cross_lower_g;
    logic [11:0] low_low_g;
    logic [11:0] high_high_s;
    logic [8:0]  cross_upper_s;
    logic [8:0]  cross_lower_s;
    logic [11:0] low_low_s;

    always_ff @(posedge clk) begin
      high_high_g <= distance_g[11:6] * distance_g[11:6];
      cross_upper_g <= distance_g[11:6] * distance_g[5:3];
      cross_lower_g <= distance_g[11:6] * distance_g[2:0];
      low_low_g <= distance_g[5:0] * distance_g[5:0];
      high_high_s <= distance_s[11:6] * distance_s[11:6];
      cross_upper_s <= distance_s[11:6] * distance_s[5:3];
      cross_lower_s <= distance_s[11:6] * distance_s[2:0];
      low_low_s <= distance_s[5:0] * distance_s[5:0];
    end

    // squares
    logic [23:0] square_g;
    logic [23:0] square_s;

    always_ff @(posedge clk) begin
      square_g <= {high_high_g, low_low_g} + {5'd0, cross_upper_g, 10'd0} + {8'd0, cross_lower_g, 7'd0};
      square_s <= {high_high_s, low_low_s} + {5'd0, cross_upper_s, 10'd0} + {8'd0, cross_lower_s, 7'd0};
    end

    // compare with the squared radius
    // only the sign of the margin is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign margin = {1'b0, radius} - {2'd0, square_g} - {2'd0, square_s};

    always_ff @(posedge clk) begin
      match[region] <= region_enable[region] && !margin[25];
    end
  end

  // lowest matching region wins
  logic [3:0] label;

  always_comb begin
    label = LABEL_NONE;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (match[region]) begin
        label = 4'(region);
      end
    end
    if (dim_stage[4]) begin
      label = LABEL_DIM;
    end
    if (flags_stage[4][0]) begin
      label = LABEL_SATURATED;
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= {flags_stage[4], label, s_stage[4], g_stage[4]};
  end

  assign busy = valid_stage[1] | valid_stage[2] | valid_stage[3] | valid_stage[4] | out_valid;

endmodule
