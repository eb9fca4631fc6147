module config_bridge (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_in_ring,

  input  logic        access_valid,
  input  logic [1:0]  access_target,
  input  logic        access_write,
  input  logic        access_lane,
  input  logic [7:0]  access_bin,
  input  logic [23:0] access_data,
  output logic        bridge_busy,
  output logic        holder_valid,
  output logic [1:0]  holder_target,
  output logic        holder_lane,
  output logic [7:0]  holder_bin,
  output logic [31:0] holder_data,
  input  logic        holder_release,

  input  logic        commit_set,
  output logic        commit_pending,
  output logic        commit_idle,

  input  logic        core_clk,
  input  logic        input_clk,
  input  logic        core_reset,
  input  logic        ring_reset_in_core,
  output logic        request_pending,

  output logic        table_request_valid,
  output logic        table_request_lane,
  output logic [7:0]  table_request_bin,
  output logic        table_request_write,
  output logic [23:0] table_request_data,
  input  logic        table_request_done,
  input  logic [23:0] table_read_data,

  output logic        control_write_valid,
  output logic        control_write_data,
  input  logic        lane_enable,
  input  logic [31:0] status,

  input  logic        drain_start,
  output logic        settings_pending,
  output logic        load_settings
);

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_CONTROL = 2'd1;

  // The request handshake is cleared by the ring reset alone. A core reset holds the core half,
  // so that a request that the ring accepted is applied once the core reset ends. The commit
  // handshake is cleared by either reset.
  logic ring_half_reset;
  logic core_half_reset;

  assign ring_half_reset = ring_reset || core_reset_in_ring;
  assign core_half_reset = core_reset || ring_reset_in_core;

  // ring half, request held until acknowledged
  logic        request_toggle;
  logic [1:0]  request_target;
  logic        request_write;
  logic        request_lane;
  logic [7:0]  request_bin;
  logic [23:0] request_data;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic [31:0] read_data;

  sync_bit u_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_toggle <= 1'b0;
      request_target <= TARGET_TABLE;
      request_write <= 1'b0;
      request_lane <= 1'b0;
      request_bin <= '0;
      request_data <= '0;
      bridge_busy <= 1'b0;
      holder_valid <= 1'b0;
      holder_data <= '0;
    end else if (access_valid && !bridge_busy) begin
      request_toggle <= !request_toggle;
      request_target <= access_target;
      request_write <= access_write;
      request_lane <= access_lane;
      request_bin <= access_bin;
      request_data <= access_data;
      bridge_busy <= 1'b1;
      holder_valid <= 1'b0;
    end else if (bridge_busy && (acknowledge_seen == request_toggle)) begin
      bridge_busy <= 1'b0;
      holder_valid <= !request_write && !core_reset_in_ring;
      holder_data <= read_data;
    end else if (holder_release || core_reset_in_ring) begin
      holder_valid <= 1'b0;
    end
  end

  assign holder_target = request_target;
  assign holder_lane = request_lane;
  assign holder_bin = request_bin;

  // ring half of the commit, kept through a core reset
  logic commit_request;
  logic commit_acknowledge;
  logic commit_acknowledge_seen;

  sync_bit u_commit_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_half_reset),
    .data_in(commit_acknowledge),
    .data_out(commit_acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end else if (commit_acknowledge_seen) begin
      commit_request <= 1'b0;
    end else if (commit_set) begin
      commit_request <= 1'b1;
    end
  end

  assign commit_pending = commit_request;
  assign commit_idle = !commit_request && !commit_acknowledge_seen;

  // core half, synchronizers on the ungated clock
  logic request_seen;
  logic commit_seen;

  sync_bit u_request_sync (
    .clk(core_clk),
    .reset(ring_reset_in_core),
    .data_in(request_toggle),
    .data_out(request_seen)
  );

  sync_bit u_commit_sync (
    .clk(core_clk),
    .reset(core_half_reset),
    .data_in(commit_request),
    .data_out(commit_seen)
  );

  // core half behind the input gate
  logic        request_open;
  logic        active;
  logic [1:0]  active_target;
  logic        captured_write;
  logic        captured_lane;
  logic [7:0]  captured_bin;
  logic [23:0] captured_data;

  assign request_open = request_seen != acknowledge_toggle;
  assign request_pending = request_open || ring_reset_in_core;

  // held while the core is in reset, so that an accepted request is applied after it
  always_ff @(posedge input_clk) begin
    if (ring_reset_in_core) begin
      active <= 1'b0;
      active_target <= TARGET_TABLE;
      captured_write <= 1'b0;
      captured_lane <= 1'b0;
      captured_bin <= '0;
      captured_data <= '0;
      acknowledge_toggle <= 1'b0;
      read_data <= '0;
    end else if (!core_reset) begin
      if (request_open && !active) begin
        active <= 1'b1;
        active_target <= request_target;
        captured_write <= request_write;
        captured_lane <= request_lane;
        captured_bin <= request_bin;
        captured_data <= request_data;
      end else if (active) begin
        case (active_target)
          TARGET_TABLE: begin
            if (table_request_done) begin
              active <= 1'b0;
              acknowledge_toggle <= !acknowledge_toggle;
              if (!captured_write) begin
                read_data <= {8'd0, table_read_data};
              end
            end
          end
          TARGET_CONTROL: begin
            active <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
            read_data <= {31'd0, lane_enable};
          end
          default: begin
            active <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
            read_data <= status;
          end
        endcase
      end
    end
  end

  assign table_request_valid = active && !core_reset && (active_target == TARGET_TABLE);
  assign table_request_write = captured_write;
  assign table_request_lane = captured_lane;
  assign table_request_bin = captured_bin;
  assign table_request_data = captured_data;
  assign control_write_valid = active && !core_reset && (active_target == TARGET_CONTROL) && captured_write;
  assign control_write_data = captured_data[0];

  // core half of the commit, on the ungated clock
  logic commit_ready;

  always_ff @(posedge core_clk) begin
    if (core_half_reset) begin
      commit_ready <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      commit_ready <= settings_pending;
      if (!commit_seen) begin
        commit_acknowledge <= 1'b0;
      end else if (load_settings) begin
        commit_acknowledge <= 1'b1;
      end
    end
  end

  // commit_ready lags settings_pending by one edge, so gates opened from settings_pending pass the load edge
  assign settings_pending = commit_seen && !commit_acknowledge;
  assign load_settings = drain_start && commit_ready && settings_pending;

endmodule
