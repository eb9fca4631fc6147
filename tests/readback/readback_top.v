module readback_top (
  input         clk_core,
  input         clk_fab,
  input         clk_ring,
  input         rst_core_n,
  input         rst_fab_n,
  input         rst_ring_n,
  input         photon0_valid,
  input  [9:0]  photon0_pixel,
  input  [7:0]  photon0_microtime,
  input         photon0_eof,
  output        photon0_ready,
  input         photon1_valid,
  input  [9:0]  photon1_pixel,
  input  [7:0]  photon1_microtime,
  input         photon1_eof,
  output        photon1_ready,
  output        axis_tvalid,
  output [63:0] axis_tdata,
  output        axis_tlast,
  input         axis_tready,
  input         ring_in_valid,
  input  [7:0]  ring_in_data,
  output        ring_out_valid,
  output [7:0]  ring_out_data,
  input         scan_en,
  input  [9:0]  scan_in,
  output [9:0]  scan_out
);

  wire photon0_valid_q;
  wire photon0_ready_d;
  wire axis_tready_q;
  wire axis_tvalid_d;
  wire ring_in_valid_q;
  wire ring_out_valid_d;

  // clk_core
  DFFHQNx1_ASAP7_75t_R photon0_valid_reg (.CLK(clk_core), .D(photon0_valid), .QN(photon0_valid_q));
  DFFHQNx1_ASAP7_75t_R photon0_ready_reg (.CLK(clk_core), .D(photon0_ready_d), .QN(photon0_ready));

  // clk_fab
  DFFHQNx1_ASAP7_75t_R axis_tready_reg (.CLK(clk_fab), .D(axis_tready), .QN(axis_tready_q));
  DFFHQNx1_ASAP7_75t_R axis_tvalid_reg (.CLK(clk_fab), .D(axis_tvalid_d), .QN(axis_tvalid));

  // clk_ring
  DFFHQNx1_ASAP7_75t_R ring_in_valid_reg (.CLK(clk_ring), .D(ring_in_valid), .QN(ring_in_valid_q));
  DFFHQNx1_ASAP7_75t_R ring_out_valid_reg (.CLK(clk_ring), .D(ring_out_valid_d), .QN(ring_out_valid));

  pacc_slice u_slice (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_ring_n(rst_ring_n),
    .photon0_valid(photon0_valid_q),
    .photon0_pixel(photon0_pixel),
    .photon0_microtime(photon0_microtime),
    .photon0_eof(photon0_eof),
    .photon0_ready(photon0_ready_d),
    .photon1_valid(photon1_valid),
    .photon1_pixel(photon1_pixel),
    .photon1_microtime(photon1_microtime),
    .photon1_eof(photon1_eof),
    .photon1_ready(photon1_ready),
    .axis_tvalid(axis_tvalid_d),
    .axis_tdata(axis_tdata),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready_q),
    .ring_in_valid(ring_in_valid_q),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid_d),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
