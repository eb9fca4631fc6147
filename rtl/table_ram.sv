module table_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [23:0] write_data,
  output logic [23:0] read_data
);

  // bits 31:24 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in({8'd0, write_data}),
    .rd_out(read_word)
  );

  assign read_data = read_word[23:0];

endmodule
