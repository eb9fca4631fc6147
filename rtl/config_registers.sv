module config_registers #(
  parameter int REGIONS = 8
) (
  input  logic                     control_clk,
  input  logic                     status_clk,
  input  logic                     drain_clk,
  input  logic                     classifier_clk,
  input  logic                     core_reset,

  input  logic                     control_write_valid,
  input  logic                     control_write_data,
  output logic                     lane_enable,

  input  logic                     frame_completed,
  input  logic                     frame_lost,
  input  logic                     tag_mismatch,
  output logic [31:0]              status,

  input  logic                     load_settings,
  input  logic [15:0]              staged_irf_a,
  input  logic [15:0]              staged_irf_b,
  input  logic [11:0]              staged_dim_threshold,
  input  logic [REGIONS-1:0][23:0] staged_region_centre,
  input  logic [REGIONS-1:0][24:0] staged_region_radius,
  input  logic [REGIONS-1:0]       staged_region_enable,
  output logic [15:0]              irf_a,
  output logic [15:0]              irf_b,
  output logic [11:0]              dim_threshold,
  output logic [REGIONS-1:0][23:0] region_centre,
  output logic [REGIONS-1:0][24:0] region_radius,
  output logic [REGIONS-1:0]       region_enable
);

  // control
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      lane_enable <= 1'b0;
    end else if (control_write_valid) begin
      lane_enable <= control_write_data;
    end
  end

  // status counters, all wrapping
  logic [15:0] frames_completed;
  logic [7:0]  frames_lost;
  logic [7:0]  tag_mismatches;

  always_ff @(posedge status_clk) begin
    if (core_reset) begin
      frames_completed <= '0;
      frames_lost <= '0;
      tag_mismatches <= '0;
    end else begin
      if (frame_completed) begin
        frames_completed <= frames_completed + 16'd1;
      end
      if (frame_lost) begin
        frames_lost <= frames_lost + 8'd1;
      end
      if (tag_mismatch) begin
        tag_mismatches <= tag_mismatches + 8'd1;
      end
    end
  end

  assign status = {tag_mismatches, frames_lost, frames_completed};

  // active IRF, behind the drain gate
  always_ff @(posedge drain_clk) begin
    if (core_reset) begin
      irf_a <= 16'h1000;
      irf_b <= '0;
    end else if (load_settings) begin
      irf_a <= staged_irf_a;
      irf_b <= staged_irf_b;
    end
  end

  // active regions and dim threshold, behind the classifier gate
  always_ff @(posedge classifier_clk) begin
    if (core_reset) begin
      dim_threshold <= '0;
      region_centre <= '0;
      region_radius <= '0;
      region_enable <= '0;
    end else if (load_settings) begin
      dim_threshold <= staged_dim_threshold;
      region_centre <= staged_region_centre;
      region_radius <= staged_region_radius;
      region_enable <= staged_region_enable;
    end
  end

endmodule
