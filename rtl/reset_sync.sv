// Two-stage reset synchronizer, asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_sync
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n_sync <= first_stage;
    end
  end

endmodule
