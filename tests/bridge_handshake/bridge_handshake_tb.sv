`timescale 1ns/1ps

// The core half of the bridge answers a table access only when the table port is free, so here
// the port is held for up to 40 clk_core cycles, longer than a clk_ring period, and some
// accesses meet a core reset that starts just before the ring hands them over. The ring half
// must stay busy until the core half has taken the access, and a read must return the word that
// the port gave.
module bridge_handshake_tb;

  localparam real CORE_HALF_NS = 0.4444;
  localparam real RING_HALF_NS = 5.0;
  localparam int ACCESSES = 300;
  localparam int HOLD_MAX = 40;
  localparam int RESET_CASES = 12;
  localparam int BUSY_LIMIT = 200;

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_CONTROL = 2'd1;
  localparam logic [1:0] TARGET_STATUS = 2'd2;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic        ring_reset;
  logic        core_reset_in_ring;
  logic        core_reset;
  logic        ring_reset_in_core;

  logic        access_valid = 1'b0;
  logic [1:0]  access_target = '0;
  logic        access_write = 1'b0;
  logic        access_lane = 1'b0;
  logic [7:0]  access_bin = '0;
  logic [23:0] access_data = '0;
  logic        bridge_busy;
  logic        holder_valid;
  logic [1:0]  holder_target;
  logic        holder_lane;
  logic [7:0]  holder_bin;
  logic [31:0] holder_data;
  logic        holder_release = 1'b0;
  logic        commit_pending;
  logic        commit_idle;
  logic        request_pending;
  logic        table_request_valid;
  logic        table_request_lane;
  logic [7:0]  table_request_bin;
  logic        table_request_write;
  logic [23:0] table_request_data;
  logic        table_request_done = 1'b0;
  logic [23:0] table_read_data = '0;
  logic        control_write_valid;
  logic        control_write_data;
  logic        lane_enable = 1'b0;
  logic [31:0] status = '0;
  logic        settings_pending;
  logic        load_settings;

  reset_sync u_reset_core (.clk(core_clk), .reset_n_pin(rst_core_n), .reset(core_reset));
  reset_sync u_reset_ring_in_core (.clk(core_clk), .reset_n_pin(rst_ring_n), .reset(ring_reset_in_core));
  reset_sync u_reset_ring (.clk(ring_clk), .reset_n_pin(rst_ring_n), .reset(ring_reset));
  reset_sync u_reset_core_in_ring (.clk(ring_clk), .reset_n_pin(rst_core_n), .reset(core_reset_in_ring));

  config_bridge dut (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_in_ring(core_reset_in_ring),
    .access_valid(access_valid),
    .access_target(access_target),
    .access_write(access_write),
    .access_lane(access_lane),
    .access_bin(access_bin),
    .access_data(access_data),
    .bridge_busy(bridge_busy),
    .holder_valid(holder_valid),
    .holder_target(holder_target),
    .holder_lane(holder_lane),
    .holder_bin(holder_bin),
    .holder_data(holder_data),
    .holder_release(holder_release),
    .commit_set(1'b0),
    .commit_pending(commit_pending),
    .commit_idle(commit_idle),
    .core_clk(core_clk),
    .input_clk(core_clk),
    .core_reset(core_reset),
    .ring_reset_in_core(ring_reset_in_core),
    .request_pending(request_pending),
    .table_request_valid(table_request_valid),
    .table_request_lane(table_request_lane),
    .table_request_bin(table_request_bin),
    .table_request_write(table_request_write),
    .table_request_data(table_request_data),
    .table_request_done(table_request_done),
    .table_read_data(table_read_data),
    .control_write_valid(control_write_valid),
    .control_write_data(control_write_data),
    .lane_enable(lane_enable),
    .status(status),
    .drain_start(1'b0),
    .settings_pending(settings_pending),
    .load_settings(load_settings)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endtask

  // table port and control register of the core half
  // A granted access answers one edge later, as the table RAM does. The port is held for
  // port_hold cycles after a request first shows, as when a stalled lane re-reads its bin.
  logic [23:0] table_words [2][256];
  int          port_hold = 0;
  int          port_waited = 0;
  int          table_grants = 0;
  int          control_writes = 0;
  logic [23:0] granted_word;

  always @(posedge core_clk) begin
    table_request_done <= 1'b0;
    if (table_request_valid && !table_request_done) begin
      if (port_waited < port_hold) begin
        port_waited++;
      end else begin
        port_waited = 0;
        table_grants++;
        granted_word = table_words[table_request_lane][table_request_bin];
        if (table_request_write) begin
          table_words[table_request_lane][table_request_bin] = table_request_data;
        end
        table_request_done <= 1'b1;
        table_read_data <= granted_word;
      end
    end
    if (control_write_valid) begin
      control_writes++;
      lane_enable <= control_write_data;
    end
  end

  // one access from the ring half
  int accesses = 0;
  int reads_checked = 0;
  int held_accesses = 0;
  int reset_accesses = 0;

  task automatic access(logic [1:0] target, bit write, bit lane, logic [7:0] bin,
                        logic [23:0] data, int hold, bit core_reset_first);
    int grants_before;
    int controls_before;
    int cycles;
    logic [31:0] expected;

    port_hold = hold;
    grants_before = table_grants;
    controls_before = control_writes;
    case (target)
      TARGET_TABLE: expected = {8'd0, table_words[lane][bin]};
      TARGET_CONTROL: expected = {31'd0, lane_enable};
      default: expected = status;
    endcase

    @(negedge ring_clk);
    if (core_reset_first) begin
      // the pin falls after the ring half took the packet and before the core half sees it
      #(RING_HALF_NS - 3.0);
      rst_core_n = 1'b0;
      @(negedge ring_clk);
    end
    access_valid = 1'b1;
    access_target = target;
    access_write = write;
    access_lane = lane;
    access_bin = bin;
    access_data = data;
    @(negedge ring_clk);
    access_valid = 1'b0;
    access_data = 24'($urandom);
    accesses++;

    if (core_reset_first) begin
      repeat (20) begin
        if (!bridge_busy) begin
          fail($sformatf("bridge_busy fell during the core reset, access %0d", accesses));
          break;
        end
        @(negedge ring_clk);
      end
      rst_core_n = 1'b1;
    end

    cycles = 0;
    while (bridge_busy && cycles < BUSY_LIMIT) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (bridge_busy) begin
      fail($sformatf("bridge_busy still high %0d clk_ring cycles after access %0d", BUSY_LIMIT, accesses));
      return;
    end

    // the core half must have taken the access by the time the ring half is free again
    if (target == TARGET_TABLE && table_grants != grants_before + 1) begin
      fail($sformatf("bridge_busy fell after %0d table grants for access %0d (table %s, bin %0d, port held %0d cycles)",
                     table_grants - grants_before, accesses, write ? "write" : "read", bin, hold));
    end
    if (target == TARGET_CONTROL && write && control_writes != controls_before + 1) begin
      fail($sformatf("bridge_busy fell after %0d control writes for access %0d", control_writes - controls_before,
                     accesses));
    end

    if (!write) begin
      if (!holder_valid) begin
        fail($sformatf("read access %0d left no data in the holder", accesses));
      end else if (holder_data !== expected) begin
        fail($sformatf("read access %0d (target %0d, bin %0d, port held %0d cycles) gave %h, expected %h",
                       accesses, target, bin, hold, holder_data, expected));
      end else begin
        reads_checked++;
      end
      holder_release = 1'b1;
      @(negedge ring_clk);
      holder_release = 1'b0;
    end
  endtask

  initial begin
    logic [1:0] target;
    bit write;
    int hold;

    for (int lane = 0; lane < 2; lane++) begin
      for (int bin = 0; bin < 256; bin++) begin
        table_words[lane][bin] = 24'($urandom);
      end
    end

    repeat (4) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    for (int index = 0; index < ACCESSES; index++) begin
      case ($urandom_range(5))
        0: target = TARGET_CONTROL;
        1: target = TARGET_STATUS;
        default: target = TARGET_TABLE;
      endcase
      write = target != TARGET_STATUS && bit'($urandom_range(1));
      hold = $urandom_range(2) == 0 ? 0 : int'($urandom_range(HOLD_MAX));
      if (target == TARGET_TABLE && hold > 12) begin
        held_accesses++;
      end
      status = $urandom;
      access(target, write, 1'($urandom), 8'($urandom_range(7)), 24'($urandom), hold, 1'b0);
      repeat ($urandom_range(3)) @(negedge ring_clk);
    end

    for (int index = 0; index < RESET_CASES; index++) begin
      target = index % 2 == 0 ? TARGET_TABLE : TARGET_CONTROL;
      access(target, 1'b1, 1'($urandom), 8'($urandom_range(7)), 24'($urandom), 0, 1'b1);
      reset_accesses++;
      repeat (4) @(negedge ring_clk);
      access(TARGET_TABLE, 1'b0, 1'b0, 8'd0, 24'd0, 0, 1'b0);
    end

    $display("bridge handshake: %0d accesses, %0d with the table port held over a clk_ring period, %0d behind a core reset, %0d reads checked",
             accesses, held_accesses, reset_accesses, reads_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bridge handshake: %0d errors", errors);
    end
    $finish;
  end

endmodule
