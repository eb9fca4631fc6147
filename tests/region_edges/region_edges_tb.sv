`timescale 1ns/1ps

// Every pixel is placed exactly on the circle of one region (d2 = R, a match) and just outside
// all the others (d2 = R + 1), so a square that is off by one in either direction moves the label.
module region_edges_tb;

  localparam real HALF_NS = 0.4;
  localparam int REGIONS = 12;
  localparam int PIXELS = 20000;
  localparam int SETTLE_CYCLES = 7;

  logic                     clk = 1'b0;
  logic                     reset = 1'b1;
  logic                     in_valid = 1'b0;
  logic [11:0]              in_count = 12'd100;
  logic [11:0]              in_g = '0;
  logic [11:0]              in_s = '0;
  logic [3:0]               in_flags = '0;
  logic [REGIONS-1:0][23:0] region_centre = '0;
  logic [REGIONS-1:0][24:0] region_radius = '0;
  logic [REGIONS-1:0]       region_enable = '1;
  logic [11:0]              dim_threshold = 12'd1;
  logic                     out_valid;
  logic [31:0]              out_pixel;
  logic                     busy;

  region_classifier #(
    .REGIONS(REGIONS)
  ) dut (.*);

  always #(HALF_NS) clk = ~clk;

  int errors = 0;
  int checked = 0;

  // a value at either end of the range, or anywhere
  function automatic int coordinate();
    case ($urandom_range(5))
      0: return -2048 + int'($urandom_range(15));
      1: return 2047 - int'($urandom_range(15));
      default: return int'($urandom_range(4095)) - 2048;
    endcase
  endfunction

  initial begin
    int g;
    int s;
    int centre_g [REGIONS];
    int centre_s [REGIONS];
    int square [REGIONS];
    int chosen;
    int label;

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      g = coordinate();
      s = coordinate();
      for (int region = 0; region < REGIONS; region++) begin
        do begin
          centre_g[region] = coordinate();
          centre_s[region] = coordinate();
        end while (centre_g[region] == g && centre_s[region] == s);
        square[region] = (g - centre_g[region]) ** 2 + (s - centre_s[region]) ** 2;
      end
      chosen = int'($urandom_range(REGIONS - 1));

      @(negedge clk);
      in_valid = 1'b1;
      in_g = 12'(g);
      in_s = 12'(s);
      for (int region = 0; region < REGIONS; region++) begin
        region_centre[region] = {12'(centre_s[region]), 12'(centre_g[region])};
        region_radius[region] = 25'(region == chosen ? square[region] : square[region] - 1);
      end
      @(negedge clk);
      in_valid = 1'b0;
      repeat (SETTLE_CYCLES) @(negedge clk);

      label = int'(out_pixel[27:24]);
      checked++;
      if (label != chosen || out_pixel[23:0] !== {12'(s), 12'(g)}) begin
        errors++;
        if (errors <= 20) begin
          $error("pixel (%0d, %0d): label %0d, expected %0d, d2 %0d to the chosen centre (%0d, %0d)",
                 g, s, label, chosen, square[chosen], centre_g[chosen], centre_s[chosen]);
        end
      end
    end

    $display("region edges: %0d pixels checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("REGION EDGES PASS");
    end else begin
      $error("REGION EDGES FAIL");
    end
    $finish;
  end

endmodule
