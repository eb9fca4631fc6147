module pacc_slice #(
  parameter int REGIONS = 12
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        rst_ring_n,

  input  logic        photon0_valid,
  input  logic [9:0]  photon0_pixel,
  input  logic [7:0]  photon0_microtime,
  input  logic        photon0_eof,
  output logic        photon0_ready,
  input  logic        photon1_valid,
  input  logic [9:0]  photon1_pixel,
  input  logic [7:0]  photon1_microtime,
  input  logic        photon1_eof,
  output logic        photon1_ready,

  output logic        axis_tvalid,
  output logic [63:0] axis_tdata,
  output logic        axis_tlast,
  input  logic        axis_tready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // resets, each pin synchronized in every domain that sees it
  logic core_reset;
  logic fab_reset_in_core;
  logic ring_reset_in_core;
  logic fab_reset;
  logic core_reset_in_fab;
  logic ring_reset;
  logic core_reset_in_ring;

  reset_sync u_reset_core (
    .clk(clk_core),
    .reset_n_pin(rst_core_n),
    .reset(core_reset)
  );

  reset_sync u_reset_fab_in_core (
    .clk(clk_core),
    .reset_n_pin(rst_fab_n),
    .reset(fab_reset_in_core)
  );

  reset_sync u_reset_ring_in_core (
    .clk(clk_core),
    .reset_n_pin(rst_ring_n),
    .reset(ring_reset_in_core)
  );

  reset_sync u_reset_fab (
    .clk(clk_fab),
    .reset_n_pin(rst_fab_n),
    .reset(fab_reset)
  );

  reset_sync u_reset_core_in_fab (
    .clk(clk_fab),
    .reset_n_pin(rst_core_n),
    .reset(core_reset_in_fab)
  );

  reset_sync u_reset_ring (
    .clk(clk_ring),
    .reset_n_pin(rst_ring_n),
    .reset(ring_reset)
  );

  reset_sync u_reset_core_in_ring (
    .clk(clk_ring),
    .reset_n_pin(rst_core_n),
    .reset(core_reset_in_ring)
  );

  // regional clock gates
  logic enable_input;
  logic enable_banks;
  logic enable_drain;
  logic enable_classifier;
  logic clk_input;
  logic clk_banks;
  logic clk_drain;
  logic clk_classifier;

  clock_gate u_gate_input (
    .clk(clk_core),
    .enable(enable_input),
    .test_enable(scan_en),
    .gated_clk(clk_input)
  );

  clock_gate u_gate_banks (
    .clk(clk_core),
    .enable(enable_banks),
    .test_enable(scan_en),
    .gated_clk(clk_banks)
  );

  clock_gate u_gate_drain (
    .clk(clk_core),
    .enable(enable_drain),
    .test_enable(scan_en),
    .gated_clk(clk_drain)
  );

  clock_gate u_gate_classifier (
    .clk(clk_core),
    .enable(enable_classifier),
    .test_enable(scan_en),
    .gated_clk(clk_classifier)
  );

  // lanes
  logic [1:0]  lane_close;
  logic [1:0]  lane_sync;
  logic [1:0]  lane_accumulate;
  logic [1:0]  lane_waiting;
  logic [1:0]  lane_tag0;
  logic [1:0]  lane_tag1;
  logic [1:0]  capture_fire;
  logic [1:0]  capture_valid;
  logic [1:0]  lookup_stall;
  logic [1:0]  lane_busy;
  logic [1:0]  lane_valid;
  logic [19:0] lane_pixel;
  logic [23:0] lane_cosine;
  logic [23:0] lane_sine;
  logic [1:0]  lane_hold;
  logic [1:0]  lane_dispatch;
  logic [1:0]  table_request;
  logic [1:0]  table_done;
  logic [23:0] table_read_data0;
  logic [23:0] table_read_data1;

  logic        table_request_valid;
  logic        table_request_lane;
  logic [7:0]  table_request_bin;
  logic        table_request_write;
  logic [23:0] table_request_data;
  logic        table_request_done;
  logic [23:0] table_read_data;

  assign table_request[0] = table_request_valid & ~table_request_lane;
  assign table_request[1] = table_request_valid & table_request_lane;
  assign table_request_done = |table_done;
  assign table_read_data = table_request_lane ? table_read_data1 : table_read_data0;

  photon_input u_input0 (
    .clk(clk_core),
    .clk_input(clk_input),
    .reset(core_reset),
    .fab_reset(fab_reset_in_core),
    .scan_en(scan_en),
    .photon_valid(photon0_valid),
    .photon_pixel(photon0_pixel),
    .photon_microtime(photon0_microtime),
    .photon_eof(photon0_eof),
    .photon_ready(photon0_ready),
    .lane_close(lane_close[0]),
    .lane_sync(lane_sync[0]),
    .lane_accumulate(lane_accumulate[0]),
    .lane_waiting(lane_waiting[0]),
    .lane_tag(lane_tag0),
    .capture_fire(capture_fire[0]),
    .capture_valid(capture_valid[0]),
    .lookup_stall(lookup_stall[0]),
    .lane_busy(lane_busy[0]),
    .update_valid(lane_valid[0]),
    .update_pixel(lane_pixel[9:0]),
    .update_cosine(lane_cosine[11:0]),
    .update_sine(lane_sine[11:0]),
    .update_hold(lane_hold[0]),
    .table_request(table_request[0]),
    .table_write(table_request_write),
    .table_address(table_request_bin),
    .table_write_data(table_request_data),
    .table_done(table_done[0]),
    .table_read_data(table_read_data0)
  );

  photon_input u_input1 (
    .clk(clk_core),
    .clk_input(clk_input),
    .reset(core_reset),
    .fab_reset(fab_reset_in_core),
    .scan_en(scan_en),
    .photon_valid(photon1_valid),
    .photon_pixel(photon1_pixel),
    .photon_microtime(photon1_microtime),
    .photon_eof(photon1_eof),
    .photon_ready(photon1_ready),
    .lane_close(lane_close[1]),
    .lane_sync(lane_sync[1]),
    .lane_accumulate(lane_accumulate[1]),
    .lane_waiting(lane_waiting[1]),
    .lane_tag(lane_tag1),
    .capture_fire(capture_fire[1]),
    .capture_valid(capture_valid[1]),
    .lookup_stall(lookup_stall[1]),
    .lane_busy(lane_busy[1]),
    .update_valid(lane_valid[1]),
    .update_pixel(lane_pixel[19:10]),
    .update_cosine(lane_cosine[23:12]),
    .update_sine(lane_sine[23:12]),
    .update_hold(lane_hold[1]),
    .table_request(table_request[1]),
    .table_write(table_request_write),
    .table_address(table_request_bin),
    .table_write_data(table_request_data),
    .table_done(table_done[1]),
    .table_read_data(table_read_data1)
  );

  // router and banks
  logic [7:0]   bank_valid;
  logic [55:0]  bank_address;
  logic [7:0]   bank_pair;
  logic [103:0] bank_cosine;
  logic [103:0] bank_sine;
  logic [15:0]  bank_lanes;
  logic         router_busy;

  bank_router u_router (
    .clk(clk_input),
    .reset(core_reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_pixel(lane_pixel),
    .lane_cosine(lane_cosine),
    .lane_sine(lane_sine),
    .lane_hold(lane_hold),
    .lane_dispatch(lane_dispatch),
    .bank_valid(bank_valid),
    .bank_address(bank_address),
    .bank_pair(bank_pair),
    .bank_cosine(bank_cosine),
    .bank_sine(bank_sine),
    .bank_lanes(bank_lanes),
    .busy(router_busy)
  );

  logic         clear_start;
  logic [7:0]   drain_read_valid;
  logic [6:0]   drain_read_address;
  logic [511:0] drain_word;
  logic [7:0]   drain_word_valid;
  logic [7:0]   bank_busy;
  logic [7:0]   bank_clear_busy;
  logic [15:0]  written_lanes;

  bank_engine u_bank0 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[0]),
    .update_address(bank_address[6:0]),
    .update_pair(bank_pair[0]),
    .update_cosine(bank_cosine[12:0]),
    .update_sine(bank_sine[12:0]),
    .update_lanes(bank_lanes[1:0]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[0]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[63:0]),
    .drain_word_valid(drain_word_valid[0]),
    .busy(bank_busy[0]),
    .clear_busy(bank_clear_busy[0]),
    .written_lanes(written_lanes[1:0])
  );

  bank_engine u_bank1 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[1]),
    .update_address(bank_address[13:7]),
    .update_pair(bank_pair[1]),
    .update_cosine(bank_cosine[25:13]),
    .update_sine(bank_sine[25:13]),
    .update_lanes(bank_lanes[3:2]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[1]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[127:64]),
    .drain_word_valid(drain_word_valid[1]),
    .busy(bank_busy[1]),
    .clear_busy(bank_clear_busy[1]),
    .written_lanes(written_lanes[3:2])
  );

  bank_engine u_bank2 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[2]),
    .update_address(bank_address[20:14]),
    .update_pair(bank_pair[2]),
    .update_cosine(bank_cosine[38:26]),
    .update_sine(bank_sine[38:26]),
    .update_lanes(bank_lanes[5:4]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[2]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[191:128]),
    .drain_word_valid(drain_word_valid[2]),
    .busy(bank_busy[2]),
    .clear_busy(bank_clear_busy[2]),
    .written_lanes(written_lanes[5:4])
  );

  bank_engine u_bank3 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[3]),
    .update_address(bank_address[27:21]),
    .update_pair(bank_pair[3]),
    .update_cosine(bank_cosine[51:39]),
    .update_sine(bank_sine[51:39]),
    .update_lanes(bank_lanes[7:6]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[3]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[255:192]),
    .drain_word_valid(drain_word_valid[3]),
    .busy(bank_busy[3]),
    .clear_busy(bank_clear_busy[3]),
    .written_lanes(written_lanes[7:6])
  );

  bank_engine u_bank4 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[4]),
    .update_address(bank_address[34:28]),
    .update_pair(bank_pair[4]),
    .update_cosine(bank_cosine[64:52]),
    .update_sine(bank_sine[64:52]),
    .update_lanes(bank_lanes[9:8]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[4]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[319:256]),
    .drain_word_valid(drain_word_valid[4]),
    .busy(bank_busy[4]),
    .clear_busy(bank_clear_busy[4]),
    .written_lanes(written_lanes[9:8])
  );

  bank_engine u_bank5 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[5]),
    .update_address(bank_address[41:35]),
    .update_pair(bank_pair[5]),
    .update_cosine(bank_cosine[77:65]),
    .update_sine(bank_sine[77:65]),
    .update_lanes(bank_lanes[11:10]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[5]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[383:320]),
    .drain_word_valid(drain_word_valid[5]),
    .busy(bank_busy[5]),
    .clear_busy(bank_clear_busy[5]),
    .written_lanes(written_lanes[11:10])
  );

  bank_engine u_bank6 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[6]),
    .update_address(bank_address[48:42]),
    .update_pair(bank_pair[6]),
    .update_cosine(bank_cosine[90:78]),
    .update_sine(bank_sine[90:78]),
    .update_lanes(bank_lanes[13:12]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[6]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[447:384]),
    .drain_word_valid(drain_word_valid[6]),
    .busy(bank_busy[6]),
    .clear_busy(bank_clear_busy[6]),
    .written_lanes(written_lanes[13:12])
  );

  bank_engine u_bank7 (
    .clk(clk_banks),
    .reset(core_reset),
    .scan_en(scan_en),
    .update_valid(bank_valid[7]),
    .update_address(bank_address[55:49]),
    .update_pair(bank_pair[7]),
    .update_cosine(bank_cosine[103:91]),
    .update_sine(bank_sine[103:91]),
    .update_lanes(bank_lanes[15:14]),
    .clear_start(clear_start),
    .drain_valid(drain_read_valid[7]),
    .drain_address(drain_read_address),
    .drain_word(drain_word[511:448]),
    .drain_word_valid(drain_word_valid[7]),
    .busy(bank_busy[7]),
    .clear_busy(bank_clear_busy[7]),
    .written_lanes(written_lanes[15:14])
  );

  latency_monitor u_latency_monitor (
    .clk(clk_core),
    .reset(core_reset),
    .capture_fire(capture_fire),
    .hold(lane_hold | lookup_stall),
    .dispatch(lane_dispatch),
    .write_lanes(written_lanes)
  );

  // frame sequencing
  logic        lane_enable;
  logic        request_pending;
  logic        drain_start;
  logic        frame_mismatch;
  logic        drain_busy;
  logic        result_busy;
  logic        divider_busy;
  logic        rotator_busy;
  logic        classifier_busy;
  logic        frame_done;
  logic        frame_lost;
  logic        fifo_occupied;
  logic        status_completed;
  logic        status_lost;
  logic        status_mismatch;

  frame_sequencer u_sequencer (
    .clk(clk_core),
    .reset(core_reset),
    .fab_reset(fab_reset_in_core),
    .ring_reset(ring_reset_in_core),
    .lane_enable(lane_enable),
    .lane_waiting(lane_waiting),
    .lane_tag0(lane_tag0),
    .lane_tag1(lane_tag1),
    .lane_close(lane_close),
    .lane_sync(lane_sync),
    .lane_accumulate(lane_accumulate),
    .photon_valid({photon1_valid, photon0_valid}),
    .photon_ready({photon1_ready, photon0_ready}),
    .capture_valid(capture_valid),
    .lane_busy(lane_busy),
    .router_busy(router_busy),
    .request_pending(request_pending),
    .banks_busy(|bank_busy),
    .clear_busy(|bank_clear_busy),
    .drain_busy(drain_busy),
    .result_busy(result_busy | divider_busy | rotator_busy | classifier_busy),
    .fifo_occupied(fifo_occupied),
    .frame_done(frame_done),
    .frame_lost(frame_lost),
    .clear_start(clear_start),
    .drain_start(drain_start),
    .frame_mismatch(frame_mismatch),
    .status_completed(status_completed),
    .status_lost(status_lost),
    .status_mismatch(status_mismatch),
    .enable_input(enable_input),
    .enable_banks(enable_banks),
    .enable_drain(enable_drain),
    .enable_classifier(enable_classifier)
  );

  // drain and result path
  logic        divider_valid;
  logic [11:0] divider_count;
  logic [23:0] divider_cosine_sum;
  logic [23:0] divider_sine_sum;
  logic [3:0]  divider_flags;
  logic        rotator_valid;
  logic [11:0] rotator_count;
  logic [11:0] rotator_g;
  logic [11:0] rotator_s;
  logic [3:0]  rotator_flags;
  logic        classifier_valid;
  logic [11:0] classifier_count;
  logic [11:0] classifier_g;
  logic [11:0] classifier_s;
  logic [3:0]  classifier_flags;
  logic        result_valid;
  logic [31:0] result_pixel;
  logic        fifo_write;
  logic [63:0] fifo_write_data;
  logic        fifo_write_last;
  logic [4:0]  fifo_room;
  logic        fifo_in_reset;

  frame_drain u_drain (
    .clk(clk_drain),
    .reset(core_reset),
    .start(drain_start),
    .frame_mismatch(frame_mismatch),
    .bank_read_valid(drain_read_valid),
    .bank_read_address(drain_read_address),
    .bank_word(drain_word),
    .bank_word_valid(drain_word_valid),
    .divider_valid(divider_valid),
    .divider_count(divider_count),
    .divider_cosine_sum(divider_cosine_sum),
    .divider_sine_sum(divider_sine_sum),
    .divider_flags(divider_flags),
    .result_valid(result_valid),
    .result_pixel(result_pixel),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .fifo_write_last(fifo_write_last),
    .fifo_room(fifo_room),
    .fifo_in_reset(fifo_in_reset),
    .frame_done(frame_done),
    .frame_lost(frame_lost),
    .drain_busy(drain_busy),
    .result_busy(result_busy)
  );

  phasor_divider u_divider (
    .clk(clk_drain),
    .reset(core_reset),
    .in_valid(divider_valid),
    .in_count(divider_count),
    .in_cosine_sum(divider_cosine_sum),
    .in_sine_sum(divider_sine_sum),
    .in_flags(divider_flags),
    .out_valid(rotator_valid),
    .out_count(rotator_count),
    .out_g(rotator_g),
    .out_s(rotator_s),
    .out_flags(rotator_flags),
    .busy(divider_busy)
  );

  logic [15:0] irf_a;
  logic [15:0] irf_b;

  phasor_rotator u_rotator (
    .clk(clk_drain),
    .reset(core_reset),
    .in_valid(rotator_valid),
    .in_count(rotator_count),
    .in_g(rotator_g),
    .in_s(rotator_s),
    .in_flags(rotator_flags),
    .irf_a(irf_a),
    .irf_b(irf_b),
    .out_valid(classifier_valid),
    .out_count(classifier_count),
    .out_g(classifier_g),
    .out_s(classifier_s),
    .out_flags(classifier_flags),
    .busy(rotator_busy)
  );

  logic [11:0]              dim_threshold;
  logic [REGIONS-1:0][23:0] region_centre;
  logic [REGIONS-1:0][24:0] region_radius;
  logic [REGIONS-1:0]       region_enable;

  region_classifier #(
    .REGIONS(REGIONS)
  ) u_classifier (
    .clk(clk_classifier),
    .reset(core_reset),
    .in_valid(classifier_valid),
    .in_count(classifier_count),
    .in_g(classifier_g),
    .in_s(classifier_s),
    .in_flags(classifier_flags),
    .region_centre(region_centre),
    .region_radius(region_radius),
    .region_enable(region_enable),
    .dim_threshold(dim_threshold),
    .out_valid(result_valid),
    .out_pixel(result_pixel),
    .busy(classifier_busy)
  );

  logic        stream_valid;
  logic [63:0] stream_data;
  logic        stream_last;
  logic        stream_pop;

  result_fifo u_result_fifo (
    .write_clk(clk_classifier),
    .core_reset(core_reset),
    .fab_reset_in_core(fab_reset_in_core),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .write_last(fifo_write_last),
    .write_room(fifo_room),
    .write_in_reset(fifo_in_reset),
    .write_occupied(fifo_occupied),
    .read_clk(clk_fab),
    .fab_reset(fab_reset),
    .core_reset_in_fab(core_reset_in_fab),
    .read_valid(stream_valid),
    .read_data(stream_data),
    .read_last(stream_last),
    .read_pop(stream_pop)
  );

  axis_output u_axis (
    .clk(clk_fab),
    .reset(fab_reset),
    .core_reset_in_fab(core_reset_in_fab),
    .fifo_valid(stream_valid),
    .fifo_data(stream_data),
    .fifo_last(stream_last),
    .fifo_pop(stream_pop),
    .axis_tvalid(axis_tvalid),
    .axis_tdata(axis_tdata),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready)
  );

  // register ring and configuration
  logic                     access_valid;
  logic [1:0]               access_target;
  logic                     access_write;
  logic                     access_lane;
  logic [7:0]               access_bin;
  logic [23:0]              access_data;
  logic                     bridge_busy;
  logic                     holder_valid;
  logic [1:0]               holder_target;
  logic                     holder_lane;
  logic [7:0]               holder_bin;
  logic [31:0]              holder_data;
  logic                     holder_release;
  logic                     commit_set;
  logic                     commit_pending;
  logic                     commit_idle;
  logic [15:0]              staged_irf_a;
  logic [15:0]              staged_irf_b;
  logic [11:0]              staged_dim_threshold;
  logic [REGIONS-1:0][23:0] staged_region_centre;
  logic [REGIONS-1:0][24:0] staged_region_radius;
  logic [REGIONS-1:0]       staged_region_enable;
  logic                     control_write_valid;
  logic                     control_write_data;
  logic [31:0]              status;
  // settings_pending is left unloaded, because the drain and classifier gates are already
  // open at every drain start that can load the settings
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     settings_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     load_settings;

  ring_node #(
    .REGIONS(REGIONS)
  ) u_ring (
    .clk(clk_ring),
    .ring_reset(ring_reset),
    .core_reset_in_ring(core_reset_in_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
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
    .commit_set(commit_set),
    .commit_pending(commit_pending),
    .commit_idle(commit_idle),
    .staged_irf_a(staged_irf_a),
    .staged_irf_b(staged_irf_b),
    .staged_dim_threshold(staged_dim_threshold),
    .staged_region_centre(staged_region_centre),
    .staged_region_radius(staged_region_radius),
    .staged_region_enable(staged_region_enable)
  );

  config_bridge u_bridge (
    .ring_clk(clk_ring),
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
    .commit_set(commit_set),
    .commit_pending(commit_pending),
    .commit_idle(commit_idle),
    .core_clk(clk_core),
    .input_clk(clk_input),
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
    .drain_start(drain_start),
    .settings_pending(settings_pending),
    .load_settings(load_settings)
  );

  config_registers #(
    .REGIONS(REGIONS)
  ) u_config (
    .control_clk(clk_input),
    .status_clk(clk_core),
    .drain_clk(clk_drain),
    .classifier_clk(clk_classifier),
    .core_reset(core_reset),
    .control_write_valid(control_write_valid),
    .control_write_data(control_write_data),
    .lane_enable(lane_enable),
    .frame_completed(status_completed),
    .frame_lost(status_lost),
    .tag_mismatch(status_mismatch),
    .status(status),
    .load_settings(load_settings),
    .staged_irf_a(staged_irf_a),
    .staged_irf_b(staged_irf_b),
    .staged_dim_threshold(staged_dim_threshold),
    .staged_region_centre(staged_region_centre),
    .staged_region_radius(staged_region_radius),
    .staged_region_enable(staged_region_enable),
    .irf_a(irf_a),
    .irf_b(irf_b),
    .dim_threshold(dim_threshold),
    .region_centre(region_centre),
    .region_radius(region_radius),
    .region_enable(region_enable)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
