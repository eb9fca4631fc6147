module bank_router (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   lane_valid,
  input  logic [19:0]  lane_pixel,
  input  logic [23:0]  lane_cosine,
  input  logic [23:0]  lane_sine,
  output logic [1:0]   lane_hold,
  output logic [1:0]   lane_dispatch,

  output logic [7:0]   bank_valid,
  output logic [55:0]  bank_address,
  output logic [7:0]   bank_pair,
  output logic [103:0] bank_cosine,
  output logic [103:0] bank_sine,
  output logic [15:0]  bank_lanes,

  output logic         busy
);

  logic [9:0]  pixel0;
  logic [9:0]  pixel1;
  logic        both_valid;
  logic        same_pixel;
  logic        conflict;
  logic        priority_lane;

  logic [12:0] merged_cosine;
  logic [12:0] merged_sine;
  logic [12:0] slot0_cosine;
  logic [12:0] slot0_sine;
  logic [1:0]  slot0_lanes;
  logic [12:0] slot1_cosine;
  logic [12:0] slot1_sine;

  logic [7:0]  take0;
  logic [7:0]  take1;
  logic [7:0]  dispatch_clk;

  assign pixel0 = lane_pixel[9:0];
  assign pixel1 = lane_pixel[19:10];

  // pair decisions
  assign both_valid = lane_valid[0] && lane_valid[1];
  assign same_pixel = both_valid && pixel0 == pixel1;
  assign conflict = both_valid && pixel0[2:0] == pixel1[2:0] && pixel0[9:3] != pixel1[9:3];

  assign lane_hold[0] = conflict && priority_lane;
  assign lane_hold[1] = conflict && !priority_lane;
  assign lane_dispatch = lane_valid & ~lane_hold;

  // the lane held at a conflict wins the next one
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_lane <= 1'b0;
    end else if (conflict) begin
      priority_lane <= !priority_lane;
    end
  end

  // merged pair
  assign merged_cosine = {lane_cosine[11], lane_cosine[11:0]} + {lane_cosine[23], lane_cosine[23:12]};
  assign merged_sine = {lane_sine[11], lane_sine[11:0]} + {lane_sine[23], lane_sine[23:12]};

  // slot 0 carries lane 0 or a merged pair, slot 1 carries lane 1 alone
  assign slot0_cosine = same_pixel ? merged_cosine : {lane_cosine[11], lane_cosine[11:0]};
  assign slot0_sine = same_pixel ? merged_sine : {lane_sine[11], lane_sine[11:0]};
  assign slot0_lanes = {same_pixel, 1'b1};
  assign slot1_cosine = {lane_cosine[23], lane_cosine[23:12]};
  assign slot1_sine = {lane_sine[23], lane_sine[23:12]};

  // bank dispatch register, edge 3
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      take0[bank] = lane_dispatch[0] && pixel0[2:0] == 3'(bank);
      take1[bank] = lane_dispatch[1] && !same_pixel && pixel1[2:0] == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 8'd0;
    end else begin
      bank_valid <= take0 | take1;
    end
  end

  // each bank's dispatch register has a clock gate of its own
  for (genvar bank = 0; bank < 8; bank++) begin : dispatch
    clock_gate u_local_dispatch (
      .clk(clk),
      .enable(take0[bank] || take1[bank]),
      .test_enable(scan_en),
      .gated_clk(dispatch_clk[bank])
    );

    always_ff @(posedge dispatch_clk[bank]) begin
      if (take0[bank]) begin
        bank_address[7*bank +: 7] <= pixel0[9:3];
        bank_pair[bank] <= same_pixel;
        bank_cosine[13*bank +: 13] <= slot0_cosine;
        bank_sine[13*bank +: 13] <= slot0_sine;
        bank_lanes[2*bank +: 2] <= slot0_lanes;
      end else begin
        bank_address[7*bank +: 7] <= pixel1[9:3];
        bank_pair[bank] <= 1'b0;
        bank_cosine[13*bank +: 13] <= slot1_cosine;
        bank_sine[13*bank +: 13] <= slot1_sine;
        bank_lanes[2*bank +: 2] <= 2'b10;
      end
    end
  end

  assign busy = |bank_valid;

  always_ff @(posedge clk) begin
    if (!reset) begin
      one_update_per_bank: assert ((take0 & take1) == 8'd0);
    end
  end

endmodule
