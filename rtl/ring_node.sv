module ring_node #(
  parameter int REGIONS = 8
) (
  input  logic                     clk,
  input  logic                     ring_reset,
  input  logic                     core_reset_in_ring,

  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,

  output logic                     access_valid,
  output logic [1:0]               access_target,
  output logic                     access_write,
  output logic                     access_lane,
  output logic [7:0]               access_bin,
  output logic [23:0]              access_data,
  input  logic                     bridge_busy,
  input  logic                     holder_valid,
  input  logic [1:0]               holder_target,
  input  logic                     holder_lane,
  input  logic [7:0]               holder_bin,
  input  logic [31:0]              holder_data,
  output logic                     holder_release,

  output logic                     commit_set,
  input  logic                     commit_pending,
  input  logic                     commit_idle,

  output logic [15:0]              staged_irf_a,
  output logic [15:0]              staged_irf_b,
  output logic [11:0]              staged_dim_threshold,
  output logic [REGIONS-1:0][23:0] staged_region_centre,
  output logic [REGIONS-1:0][24:0] staged_region_radius,
  output logic [REGIONS-1:0]       staged_region_enable
);

  localparam logic [1:0] COMMAND_ENUMERATE = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA = 8'h05;
  localparam logic [7:0] ADDRESS_IRF_A = 8'h08;
  localparam logic [7:0] ADDRESS_IRF_B = 8'h09;
  localparam logic [7:0] ADDRESS_DIM_THRESHOLD = 8'h0A;
  localparam logic [7:0] ADDRESS_REGION_BASE = 8'h10;
  localparam int REGION_LIMIT = 16 + 2 * REGIONS;

  localparam logic [1:0] TARGET_TABLE = 2'd0;
  localparam logic [1:0] TARGET_CONTROL = 2'd1;
  localparam logic [1:0] TARGET_STATUS = 2'd2;

  logic       listening;
  logic       a_valid;
  logic [7:0] a_data;
  logic [2:0] a_index;
  logic       a_listen;
  logic       b_valid;
  logic [7:0] b_data;
  logic [2:0] b_index;
  logic       b_listen;

  logic [3:0] slice_number;
  logic       enumerated;
  logic       table_lane;
  logic [7:0] table_bin;

  // packet context, loaded as the header leaves the middle stage
  logic [7:0]  packet_address;
  logic [1:0]  packet_target;
  logic        packet_take;
  logic        packet_answer;
  logic        packet_fetch;
  logic        packet_enumerate;
  logic        packet_commit;
  logic [31:0] answer_data;
  logic [23:0] packet_data;

  // input and middle stages
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      listening <= 1'b0;
      a_valid <= 1'b0;
      a_data <= '0;
      a_index <= '0;
      a_listen <= 1'b0;
      b_valid <= 1'b0;
      b_data <= '0;
      b_index <= '0;
      b_listen <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        listening <= 1'b1;
      end
      a_valid <= ring_in_valid;
      a_data <= ring_in_data;
      a_listen <= listening;
      if (!a_valid) begin
        a_index <= '0;
      end else if (a_index != 3'd7) begin
        a_index <= a_index + 3'd1;
      end
      b_valid <= a_valid;
      b_data <= a_data;
      b_index <= a_index;
      b_listen <= a_listen;
    end
  end

  // header decode, with the address byte in the input stage
  logic       header_here;
  logic [1:0] command;
  logic       broadcast;
  logic       accept_in;
  logic       selected;
  logic [7:0] address;

  assign header_here = b_valid && (b_index == 3'd0);
  assign command = b_data[7:6];
  assign broadcast = b_data[5];
  assign accept_in = b_data[4];
  assign address = a_data;
  assign selected = b_listen && a_valid && enumerated && !broadcast && (b_data[3:0] == slice_number);

  logic       region_hit;
  logic [4:0] region_index;

  assign region_hit = (32'(address) >= 32'(ADDRESS_REGION_BASE)) && (32'(address) < REGION_LIMIT);
  assign region_index = address[5:1] - 5'd8;

  logic        ring_readable;
  logic [31:0] ring_value;
  logic        core_side;
  logic [1:0]  target;
  logic        write_allowed;

  always_comb begin
    ring_readable = 1'b1;
    ring_value = '0;
    core_side = 1'b0;
    target = TARGET_TABLE;
    write_allowed = 1'b0;
    case (address)
      ADDRESS_ID: begin
        ring_value[3:0] = slice_number;
        ring_value[7:4] = 4'(REGIONS);
        ring_value[8] = enumerated;
      end
      ADDRESS_CONTROL: begin
        ring_readable = 1'b0;
        core_side = 1'b1;
        target = TARGET_CONTROL;
        write_allowed = !bridge_busy;
      end
      ADDRESS_STATUS: begin
        ring_readable = 1'b0;
        core_side = 1'b1;
        target = TARGET_STATUS;
      end
      ADDRESS_COMMIT: begin
        ring_value[0] = commit_pending;
        write_allowed = commit_pending || commit_idle;
      end
      ADDRESS_TABLE_ADDR: begin
        ring_value[7:0] = table_bin;
        ring_value[8] = table_lane;
        write_allowed = 1'b1;
      end
      ADDRESS_TABLE_DATA: begin
        ring_readable = 1'b0;
        core_side = 1'b1;
        target = TARGET_TABLE;
        write_allowed = !bridge_busy;
      end
      ADDRESS_IRF_A: begin
        ring_value[15:0] = staged_irf_a;
        write_allowed = commit_idle;
      end
      ADDRESS_IRF_B: begin
        ring_value[15:0] = staged_irf_b;
        write_allowed = commit_idle;
      end
      ADDRESS_DIM_THRESHOLD: begin
        ring_value[11:0] = staged_dim_threshold;
        write_allowed = commit_idle;
      end
      default: begin
        ring_readable = region_hit;
        write_allowed = region_hit && commit_idle;
        for (int r = 0; r < REGIONS; r++) begin
          if (region_hit && (region_index == 5'(r))) begin
            if (address[0]) begin
              ring_value[24:0] = staged_region_radius[r];
              ring_value[31] = staged_region_enable[r];
            end else begin
              ring_value[23:0] = staged_region_centre[r];
            end
          end
        end
      end
    endcase
  end

  // accept rules
  logic holder_match;
  logic take;
  logic read_answer;
  logic read_fetch;
  logic accept_out;

  assign holder_match = holder_valid && (holder_target == target) && ((target != TARGET_TABLE) || ((holder_lane == table_lane) && (holder_bin == table_bin)));
  assign take = (command == COMMAND_WRITE) && b_listen && a_valid && enumerated && !core_reset_in_ring && write_allowed && (broadcast || (b_data[3:0] == slice_number));
  assign read_answer = (command == COMMAND_READ) && selected && (ring_readable || (core_side && !core_reset_in_ring && holder_match));
  assign read_fetch = (command == COMMAND_READ) && selected && core_side && !core_reset_in_ring && !holder_match && !bridge_busy;

  always_comb begin
    accept_out = accept_in;
    if (command == COMMAND_WRITE) begin
      accept_out = broadcast ? (accept_in && take) : (accept_in || take);
    end else if (read_answer) begin
      accept_out = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      packet_address <= '0;
      packet_target <= TARGET_TABLE;
      packet_take <= 1'b0;
      packet_answer <= 1'b0;
      packet_fetch <= 1'b0;
      packet_enumerate <= 1'b0;
      packet_commit <= 1'b0;
      answer_data <= '0;
    end else if (header_here) begin
      packet_address <= address;
      packet_target <= target;
      packet_take <= take;
      packet_answer <= read_answer;
      packet_fetch <= read_fetch;
      packet_enumerate <= b_listen && (command == COMMAND_ENUMERATE);
      packet_commit <= take && (address == ADDRESS_COMMIT) && commit_idle;
      answer_data <= ring_readable ? ring_value : holder_data;
    end
  end

  // output stage
  logic [7:0] out_byte;
  logic [1:0] byte_select;

  assign byte_select = 2'(b_index - 3'd2);

  always_comb begin
    out_byte = b_data;
    if (header_here && b_listen) begin
      out_byte[4] = accept_out;
    end else if (b_valid && (b_index >= 3'd2) && (b_index <= 3'd5)) begin
      if (packet_answer) begin
        out_byte = answer_data[8 * byte_select +: 8];
      end else if (packet_enumerate && (b_index == 3'd2)) begin
        out_byte = b_data + 8'd1;
      end
    end
  end

  logic out_valid;

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= b_valid;
      ring_out_data <= out_byte;
    end
  end

  // gate with the reset flop so the port drops in the first cycle of a ring reset, not one later
  assign ring_out_valid = out_valid && !ring_reset;

  // data bytes and end of packet
  logic        packet_end;
  logic [24:0] write_data;
  logic        write_enable_bit;

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      packet_data <= '0;
    end else if (b_valid && (b_index >= 3'd2) && (b_index <= 3'd4)) begin
      // one select for each byte, because Verilator misreads the negative shift that a variable part-select write becomes in a netlist
      case (byte_select)
        2'd0: packet_data[7:0] <= b_data;
        2'd1: packet_data[15:8] <= b_data;
        2'd2: packet_data[23:16] <= b_data;
      endcase
    end
  end

  // exactly six bytes, the sixth in the middle stage and no byte behind it
  assign packet_end = b_valid && (b_index == 3'd5) && !a_valid;
  assign write_data = {b_data[0], packet_data};
  assign write_enable_bit = b_data[7];

  logic table_access;

  assign table_access = packet_end && (packet_address == ADDRESS_TABLE_DATA) && (packet_take || packet_answer);
  assign access_valid = packet_end && ((packet_take && (packet_address == ADDRESS_CONTROL || packet_address == ADDRESS_TABLE_DATA)) || packet_fetch);
  assign access_target = packet_target;
  assign access_write = packet_take;
  assign access_lane = table_lane;
  assign access_bin = table_bin;
  assign access_data = write_data[23:0];
  assign holder_release = packet_end && packet_answer && (packet_address == ADDRESS_CONTROL || packet_address == ADDRESS_STATUS || packet_address == ADDRESS_TABLE_DATA);
  // a repeated COMMIT is taken without effect, or it would arm a second commit once the first has been copied
  assign commit_set = packet_end && packet_commit && write_data[0];

  // ring-domain registers
  always_ff @(posedge clk) begin
    if (ring_reset) begin
      slice_number <= '0;
      enumerated <= 1'b0;
      table_lane <= 1'b0;
      table_bin <= '0;
      staged_irf_a <= 16'h1000;
      staged_irf_b <= '0;
      staged_dim_threshold <= '0;
      staged_region_centre <= '0;
      staged_region_radius <= '0;
      staged_region_enable <= '0;
    end else if (packet_end) begin
      if (packet_enumerate) begin
        slice_number <= packet_data[3:0];
        enumerated <= 1'b1;
      end

      if (table_access) begin
        table_bin <= table_bin + 8'd1;
      end

      if (packet_take) begin
        case (packet_address)
          ADDRESS_TABLE_ADDR: begin
            table_bin <= write_data[7:0];
            table_lane <= write_data[8];
          end
          ADDRESS_IRF_A: staged_irf_a <= write_data[15:0];
          ADDRESS_IRF_B: staged_irf_b <= write_data[15:0];
          ADDRESS_DIM_THRESHOLD: staged_dim_threshold <= write_data[11:0];
          default: begin
            for (int r = 0; r < REGIONS; r++) begin
              if (packet_address == 8'(16 + 2 * r)) begin
                staged_region_centre[r] <= write_data[23:0];
              end
              if (packet_address == 8'(17 + 2 * r)) begin
                staged_region_radius[r] <= write_data[24:0];
                staged_region_enable[r] <= write_enable_bit;
              end
            end
          end
        endcase
      end
    end
  end

endmodule
