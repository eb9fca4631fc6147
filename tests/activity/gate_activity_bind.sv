// bank engine stages, each loading at an edge after which its stage valid is high
bind bank_engine gate_activity_watch #(.GATE("u_local_input")) u_activity_input (
  .clk       (u_local_input.clk),
  .gated_clk (u_local_input.gated_clk),
  .ahead     (1'b1),
  .after     (input_valid || drain_input_valid)
);

bind bank_engine gate_activity_watch #(.GATE("u_local_read")) u_activity_read (
  .clk       (u_local_read.clk),
  .gated_clk (u_local_read.gated_clk),
  .ahead     (1'b1),
  .after     (access_valid || access_drain)
);

bind bank_engine gate_activity_watch #(.GATE("u_local_read_data")) u_activity_read_data (
  .clk       (u_local_read_data.clk),
  .gated_clk (u_local_read_data.gated_clk),
  .ahead     (1'b1),
  .after     (accumulate_valid || accumulate_drain)
);

bind bank_engine gate_activity_watch #(.GATE("u_local_result")) u_activity_result (
  .clk       (u_local_result.clk),
  .gated_clk (u_local_result.gated_clk),
  .ahead     (1'b1),
  .after     (result_valid)
);

bind bank_engine gate_activity_watch #(.GATE("u_local_behind1")) u_activity_behind1 (
  .clk       (u_local_behind1.clk),
  .gated_clk (u_local_behind1.gated_clk),
  .ahead     (1'b1),
  .after     (behind1_valid)
);

// the second copy has no valid of its own and takes the first copy's word
bind bank_engine gate_activity_watch #(.GATE("u_local_behind2")) u_activity_behind2 (
  .clk       (u_local_behind2.clk),
  .gated_clk (u_local_behind2.gated_clk),
  .ahead     (behind1_valid),
  .after     (1'b1)
);

// bank SRAM ports, open at every edge at which the macro sees its enable
bind bank_ram gate_activity_watch #(.GATE("u_port_read")) u_activity_port_read (
  .clk       (u_port_read.clk),
  .gated_clk (u_macro.rclk),
  .ahead     (u_macro.ren_in),
  .after     (1'b1)
);

bind bank_ram gate_activity_watch #(.GATE("u_port_write")) u_activity_port_write (
  .clk       (u_port_write.clk),
  .gated_clk (u_macro.wclk),
  .ahead     (u_macro.wen_in),
  .after     (1'b1)
);

// router dispatch, loading at an edge after which the bank's valid is high
bind bank_router gate_activity_watch #(.GATE("dispatch[0].u_local_dispatch")) u_activity_dispatch0 (
  .clk       (dispatch[0].u_local_dispatch.clk),
  .gated_clk (dispatch[0].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[0])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[1].u_local_dispatch")) u_activity_dispatch1 (
  .clk       (dispatch[1].u_local_dispatch.clk),
  .gated_clk (dispatch[1].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[1])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[2].u_local_dispatch")) u_activity_dispatch2 (
  .clk       (dispatch[2].u_local_dispatch.clk),
  .gated_clk (dispatch[2].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[2])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[3].u_local_dispatch")) u_activity_dispatch3 (
  .clk       (dispatch[3].u_local_dispatch.clk),
  .gated_clk (dispatch[3].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[3])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[4].u_local_dispatch")) u_activity_dispatch4 (
  .clk       (dispatch[4].u_local_dispatch.clk),
  .gated_clk (dispatch[4].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[4])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[5].u_local_dispatch")) u_activity_dispatch5 (
  .clk       (dispatch[5].u_local_dispatch.clk),
  .gated_clk (dispatch[5].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[5])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[6].u_local_dispatch")) u_activity_dispatch6 (
  .clk       (dispatch[6].u_local_dispatch.clk),
  .gated_clk (dispatch[6].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[6])
);

bind bank_router gate_activity_watch #(.GATE("dispatch[7].u_local_dispatch")) u_activity_dispatch7 (
  .clk       (dispatch[7].u_local_dispatch.clk),
  .gated_clk (dispatch[7].u_local_dispatch.gated_clk),
  .ahead     (1'b1),
  .after     (bank_valid[7])
);

// Each skid entry loads at an edge that moves the write pointer off it. The rule follows the
// pointer rather than skid_push, and a reset edge, which also moves it, calls for no load.
bind photon_input gate_activity_watch #(.GATE("skid[0].u_local_entry")) u_activity_entry0 (
  .clk       (skid[0].u_local_entry.clk),
  .gated_clk (skid[0].u_local_entry.gated_clk),
  .ahead     (!reset && skid_write_pointer == 1'b0),
  .after     (skid_write_pointer == 1'b1)
);

bind photon_input gate_activity_watch #(.GATE("skid[1].u_local_entry")) u_activity_entry1 (
  .clk       (skid[1].u_local_entry.clk),
  .gated_clk (skid[1].u_local_entry.gated_clk),
  .ahead     (!reset && skid_write_pointer == 1'b1),
  .after     (skid_write_pointer == 1'b0)
);

// window, report and drain window
bind pacc_slice gate_activity u_gate_activity (
  .clk_core               (clk_core),
  .core_reset             (core_reset),
  .clk_drain              (clk_drain),
  .clk_classifier         (clk_classifier),
  .drain_start            (drain_start),
  .frame_done             (frame_done),
  .drain_issue            (u_drain.issue),
  .drain_word_valid       (drain_word_valid),
  .drain_result_valid     (result_valid),
  .drain_result_odd       (u_drain.result_index[0]),
  .divider_in_valid       (divider_valid),
  .divider_stage_valid    (u_divider.valid_stage),
  .rotator_in_valid       (rotator_valid),
  .rotator_stage_valid    (u_rotator.valid_stage),
  .classifier_in_valid    (classifier_valid),
  .classifier_stage_valid (u_classifier.valid_stage),
  .fifo_write_enable      (u_result_fifo.write_enable),
  .fifo_write_index       (u_result_fifo.write_index)
);
