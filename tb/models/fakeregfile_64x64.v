// Plain-write simulation model of the fakeregfile_64x64 macro
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);
  input             rclk;
  input             wclk;
  input             ren_in;
  input             wen_in;
  input      [5:0]  raddr_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] words [0:63];

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (bseg_model_pkg::hist_word_load)
      words[bseg_model_pkg::hist_word_address] <= bseg_model_pkg::hist_word_value;
  end
endmodule
