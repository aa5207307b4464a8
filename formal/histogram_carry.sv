// Carry-count proof bench of bseg_hist, driven from free AXI4-Lite and close inputs
module histogram_carry (
  input logic              clk,
  input logic              core_reset,
  input logic              axi_reset,
  input logic [1:0]        slot_close,
  input logic [3:0][2:0]   close_class,
  input logic [3:0][17:0]  close_bytes,
  input logic [3:0][7:0]   close_packets,
  input logic [3:0][19:0]  close_duration,
  input logic              axil_awvalid,
  input logic [11:0]       axil_awaddr,
  input logic              axil_wvalid,
  input logic [31:0]       axil_wdata,
  input logic [3:0]        axil_wstrb,
  input logic              axil_bready,
  input logic              axil_arvalid,
  input logic [11:0]       axil_araddr,
  input logic              axil_rready
);

  // Lanes 0 and 2 close in one phase and lanes 1 and 3 in the other, so a slot takes at most one
  // close a cycle. Both slots may close in every cycle, twice the rate of one packet a cycle.
  logic       phase;
  logic [3:0] close_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign close_valid = {slot_close[1] & phase, slot_close[1] & !phase, slot_close[0] & phase, slot_close[0] & !phase};

  // register block
  // The register block runs on the core clock here, twice its real rate, so it can raise histogram
  // reads at least as often as the block can.
  logic        core_ready;
  logic        hist_en;
  logic        hist_req_toggle;
  logic [1:0]  hist_req_tag;
  logic [7:0]  hist_req_addr;
  logic [1:0]  hist_rsp_tag;
  logic [63:0] hist_rsp_data;
  logic        init_done;

  bseg_csr csr (
    .clk            (clk),
    .rst            (axi_reset),
    .rst_n_sync     (!axi_reset),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (),
    .axil_bready    (axil_bready),
    .axil_bresp     (),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (),
    .axil_rready    (axil_rready),
    .axil_rdata     (),
    .axil_rresp     (),
    .seg_en         (),
    .hist_en        (hist_en),
    .threshold      (),
    .core_ready     (core_ready),
    .hist_req_toggle(hist_req_toggle),
    .hist_req_tag   (hist_req_tag),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_tag   (hist_rsp_tag),
    .hist_rsp_data  (hist_rsp_data)
  );

  // The lanes finish their clear later than the histogram unit, so readiness from the
  // histogram unit alone allows reads earlier than the block does.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  bseg_hist hist (
    .clk            (clk),
    .rst            (core_reset),
    .axi_rst        (axi_reset),
    .hist_en        (hist_en),
    .close_valid    (close_valid),
    .close_class    (close_class),
    .close_bytes    (close_bytes),
    .close_packets  (close_packets),
    .close_duration (close_duration),
    .hist_req_toggle(hist_req_toggle),
    .hist_req_tag   (hist_req_tag),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_tag   (hist_rsp_tag),
    .hist_rsp_data  (hist_rsp_data),
    .init_done      (init_done)
  );

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef IDLE_START
  // Any state with no pending carry, for a bounded search from every idle start: low counts,
  // record pipeline and register block are free in the first cycle.
  always_comb begin
    if (!started) begin
      for (int i = 0; i < 64; i++) begin
        assume (hist.histogram[0].pending[i] == 2'd0);
      end
    end
  end
`else
  // both resets in the first cycle
  always_comb begin
    if (!started) begin
      assume (core_reset && axi_reset);
    end
  end
`endif

`ifdef PENDING_BOUND
  // no bin ever holds three carries
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (started) begin
        assert (hist.histogram[0].pending[i] != 2'd3);
        assert (hist.histogram[1].pending[i] != 2'd3);
        assert (hist.histogram[2].pending[i] != 2'd3);
      end
    end
  end
`endif

`ifdef FALSE_BOUND
  // Deliberately false, to see the proof fail: any bin can hold a carry.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (started) begin
        assert (hist.histogram[0].pending[i] == 2'd0);
      end
    end
  end
`endif

endmodule
