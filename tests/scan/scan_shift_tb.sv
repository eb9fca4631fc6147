`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 256;
  localparam real HALF_NS = 5.0;

  logic       shift_clk = 1'b0;
  logic [9:0] scan_in = 'x;
  wire  [9:0] scan_out;

  // Functional inputs stay unknown, so nothing but the chains may reach scan_out in shift.
  pacc_slice dut (
    .clk_core(shift_clk),
    .clk_fab(shift_clk),
    .clk_ring(shift_clk),
    .rst_core_n(1'bx),
    .rst_fab_n(1'bx),
    .rst_ring_n(1'bx),
    .photon0_valid(1'bx),
    .photon0_pixel(10'bx),
    .photon0_microtime(8'bx),
    .photon0_eof(1'bx),
    .photon0_ready(),
    .photon1_valid(1'bx),
    .photon1_pixel(10'bx),
    .photon1_microtime(8'bx),
    .photon1_eof(1'bx),
    .photon1_ready(),
    .axis_tvalid(),
    .axis_tdata(),
    .axis_tlast(),
    .axis_tready(1'bx),
    .ring_in_valid(1'bx),
    .ring_in_data(8'bx),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_NS) shift_clk = ~shift_clk;

  // chain list
  string clock_name [CHAINS];
  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $error("%s", message);
    end
  endtask

  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    string clock;
    int chain_length;
    int chain_inversions;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1 || line.substr(0, 0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d %d", chain, clock, chain_length, chain_inversions);
      if (fields != 4 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "unreadable chain list line: %s", line);
      end
      if (listed[chain]) begin
        $fatal(1, "chain %0d listed twice", chain);
      end
      listed[chain] = 1'b1;
      clock_name[chain] = clock;
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "chain %0d missing from %s", chain, path);
      end
    end
  endtask

  // shift
  // Bit k enters at the edge k, and after edge k scan_out shows the bit that entered at
  // edge k - length + 1, inverted once per inverting stage.
  logic pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    string path;
    int longest;
    int scan_flops;
    int plain_flops;
    int listed_flops;
    int seed;
    int first;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(path);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    listed_flops = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      listed_flops += length[chain];
    end
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = 1'($urandom);
    end

    for (int edge_index = 0; edge_index < longest + EXTRA_BITS; edge_index++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge shift_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = edge_index - length[chain] + 1;
        if (first < 0) begin
          continue;
        end
        expected = pattern[chain][first] ^ inversions[chain][0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          fail($sformatf("chain %0d edge %0d: scan_out unknown", chain, edge_index));
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          fail($sformatf("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected));
        end
      end
    end

    // every scan flop in exactly one listed chain
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops=N given");
    end
    if (!$value$plusargs("plain_flops=%d", plain_flops)) begin
      $fatal(1, "no +plain_flops=N given");
    end
    if (listed_flops != scan_flops) begin
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", listed_flops, scan_flops));
    end
    if (plain_flops != 0) begin
      fail($sformatf("%0d flops of the netlist are not scan flops", plain_flops));
    end

    $display("chain  clock  length  inversions  checked  mismatches  unknown");
    foreach (length[chain]) begin
      $display("%5d  %s  %6d  %10d  %7d  %10d  %7d", chain, clock_name[chain], length[chain],
               inversions[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] < EXTRA_BITS) begin
        fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
      end
    end
    $display("RESULT scan flops %0d, listed %0d, plain flops %0d", scan_flops, listed_flops, plain_flops);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
