// Plain-write simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [128-1:0] rd_out;
  input      [8-1:0] addr_in;
  input               we_in;
  input      [128-1:0] wd_in;
  input               clk;
  input               ce_in;

  reg [128-1:0] words [0:256-1];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end
endmodule
