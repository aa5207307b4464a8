// Plain-write simulation model of the fakeram7_2048x39 macro
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [39-1:0] rd_out;
  input      [11-1:0] addr_in;
  input               we_in;
  input      [39-1:0] wd_in;
  input               clk;
  input               ce_in;

  reg [39-1:0] words [0:2048-1];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end
endmodule
