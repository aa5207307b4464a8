// Proof bench of the lane and collector handshakes, on the whole block with free inputs
module lane_collector (
  input logic         clk,
  input logic         core_rst_n,
  input logic         axi_rst_n,
  input logic         md_valid,
  input logic [63:0]  md_data,
  input logic         col_req_valid,
  input logic [9:0]   col_req_flow,
  input logic         col_tready,
  input logic         axil_awvalid,
  input logic [11:0]  axil_awaddr,
  input logic         axil_wvalid,
  input logic [31:0]  axil_wdata,
  input logic [3:0]   axil_wstrb,
  input logic         axil_bready,
  input logic         axil_arvalid,
  input logic [11:0]  axil_araddr,
  input logic         axil_rready
);

  // The register clock runs at the core rate here, which only adds schedules to those of the block.
  bseg dut (
    .core_clk     (clk),
    .axi_clk      (clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .md_valid     (md_valid),
    .md_ready     (),
    .md_data      (md_data),
    .col_req_valid(col_req_valid),
    .col_req_ready(),
    .col_req_flow (col_req_flow),
    .col_tvalid   (),
    .col_tready   (col_tready),
    .col_tdata    (),
    .col_tlast    (),
    .axil_awvalid (axil_awvalid),
    .axil_awready (),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (),
    .axil_bready  (axil_bready),
    .axil_bresp   (),
    .axil_arvalid (axil_arvalid),
    .axil_arready (),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (),
    .axil_rready  (axil_rready),
    .axil_rdata   (),
    .axil_rresp   (),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // both resets for their minimum length of four cycles at the start
  logic [2:0] age = 3'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      age <= age + 3'd1;
    end
  end

  assign started = age == 3'd4;

  always_comb begin
    if (!started) begin
      assume (!core_rst_n && !axi_rst_n);
    end
  end

`ifdef WAIT_COUNT
  // A lane never holds a collector operation while a request for it waits.
  always_comb begin
    if (started) begin
      assert (!(dut.lane_request[0] && dut.bank[0].lane.collector_active));
      assert (!(dut.lane_request[1] && dut.bank[1].lane.collector_active));
      assert (!(dut.lane_request[2] && dut.bank[2].lane.collector_active));
      assert (!(dut.lane_request[3] && dut.bank[3].lane.collector_active));
    end
  end
`endif

`ifdef STATE_CAPTURE
  // state capture since the last core reset
  // A capture in the cycle after a core reset cycle is not counted, because that is the only
  // cycle in which a state_valid set during reset would differ.
  logic after_reset;
  logic captured;

  always_ff @(posedge clk) begin
    after_reset <= dut.core_rst;
    if (dut.core_rst) begin
      captured <= 1'b0;
    end else if (!after_reset && dut.state_valid[dut.collector.bank]) begin
      captured <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!dut.collector.ring_valid || captured);
      assert (!(dut.collector.beat_load && dut.collector.beat_pointer == 3'd0) || captured);
    end
  end
`endif

`ifdef FALSE_RING
  // Deliberately false, to see the proof fail: the collector does read ring entries.
  always_comb begin
    if (started) begin
      assert (!dut.collector.ring_valid);
    end
  end
`endif

endmodule
