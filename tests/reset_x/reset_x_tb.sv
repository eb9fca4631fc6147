`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4444;
  localparam real FAB_HALF_NS = 0.625;
  localparam real RING_HALF_NS = 5.0;
  localparam real UNKNOWN_NS = 20.0;
  localparam real RESET_NS = 60.0;
  localparam real WATCH_NS = 3000.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_fab_n = 1'bx;
  logic        rst_ring_n = 1'bx;
  logic        axis_tready = 1'bx;
  logic        ring_in_valid = 1'bx;
  logic        photon0_valid = 1'bx;
  logic        photon1_valid = 1'bx;
  logic        scan_en = 1'bx;
  wire         photon0_ready;
  wire         photon1_ready;
  wire         axis_tvalid;
  wire  [63:0] axis_tdata;
  wire         axis_tlast;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [9:0]  scan_out;

  // Data inputs stay unknown for the whole run, so no control output may depend on them
  // while their valid is low.
  pacc_slice dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_ring_n(rst_ring_n),
    .photon0_valid(photon0_valid),
    .photon0_pixel(10'bx),
    .photon0_microtime(8'bx),
    .photon0_eof(1'bx),
    .photon0_ready(photon0_ready),
    .photon1_valid(photon1_valid),
    .photon1_pixel(10'bx),
    .photon1_microtime(8'bx),
    .photon1_eof(1'bx),
    .photon1_ready(photon1_ready),
    .axis_tvalid(axis_tvalid),
    .axis_tdata(axis_tdata),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(8'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(10'bx),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(FAB_HALF_NS) clk_fab = ~clk_fab;
  end

  initial begin
    #1.7;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // control outputs
  logic watching = 1'b0;
  int checks = 0;
  int unknowns = 0;

  task automatic check_outputs(string clock);
    logic [13:0] control;
    control = {photon0_ready, photon1_ready, axis_tvalid, axis_tlast, ring_out_valid, scan_out};
    checks++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%0.3f ns (%s) unknown control output: photon0_ready %b photon1_ready %b axis_tvalid %b axis_tlast %b ring_out_valid %b scan_out %b",
               $realtime, clock, photon0_ready, photon1_ready, axis_tvalid, axis_tlast, ring_out_valid, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) if (watching) check_outputs("clk_core");
  always @(negedge clk_fab) if (watching) check_outputs("clk_fab");
  always @(negedge clk_ring) if (watching) check_outputs("clk_ring");

  // The reset pins fall together after an unknown start and are held for exactly the
  // minimum pulse. The check starts as they rise, the first point at which every domain
  // must have acted on them.
  initial begin
    #(UNKNOWN_NS);
    scan_en = 1'b0;
    photon0_valid = 1'b0;
    photon1_valid = 1'b0;
    ring_in_valid = 1'b0;
    axis_tready = 1'b1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_ring_n = 1'b0;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_ring_n = 1'b1;
    watching = 1'b1;
    check_outputs("reset end");

    #(WATCH_NS);
    watching = 1'b0;
    $display("RESULT checks %0d unknown %0d", checks, unknowns);
    if (checks < 1000 || unknowns != 0) begin
      $error("control outputs unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
