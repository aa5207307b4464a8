// Burst-list pair, two 2048x39 macros side by side holding the low and high record halves
module burst_list_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [77:0] write_data,
  output logic [77:0] read_data
);

  fakeram7_2048x39 low_half (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[38:0]),
    .rd_out (read_data[38:0])
  );

  fakeram7_2048x39 high_half (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[77:39]),
    .rd_out (read_data[77:39])
  );

endmodule
