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

`ifdef READ_SPACING
`define READ_GAP
`endif
`ifdef CARRY_INVARIANT
`define READ_GAP
`endif

`ifdef READ_GAP
  // read spacing of histogram 0
  // The register block on this clock puts at least five cycles between two macro reads of one
  // histogram, also across a one-cycle AXI reset. The count saturates there.
  logic       axi_read;
  logic [2:0] read_gap = 3'd4;

  assign axi_read = hist.histogram[0].axi_read;

  always_ff @(posedge clk) begin
    if (axi_read) begin
      read_gap <= 3'd0;
    end else if (read_gap != 3'd4) begin
      read_gap <= read_gap + 3'd1;
    end
  end
`endif

`ifdef READ_SPACING
  always_comb begin
    if (started && axi_read) begin
      assert (read_gap == 3'd4);
    end
  end
`endif

`ifdef CARRY_INVARIANT
  // Task spacing proves this on the same bench.
  always_comb begin
    if (started && axi_read) begin
      assume (read_gap == 3'd4);
    end
  end

  // bin weights
  // The budget counts 5 per count held and 27 per count a pending bin took since its first carry,
  // written with the headroom of the low bits on the right so that both sides are sums of
  // nonnegative terms. A bin holding two carries weighs 5 and a bin holding one with 15 or 14
  // counts weighs 3 or 1, so that no increment adds more than 2.
  logic [1:0]  pending [64];
  logic [3:0]  low [64];
  logic [10:0] spent_term [64];
  logic [2:0]  queue_term [64];
  logic [19:0] spent;
  logic [19:0] headroom;
  logic [9:0]  queue;

  always_comb begin
    spent = 20'(16 * read_gap);
    headroom = 20'd101;
    queue = 10'(read_gap);
    for (int i = 0; i < 64; i++) begin
      pending[i] = hist.histogram[0].pending[i];
      low[i] = hist.histogram[0].low_count[i];
      spent_term[i] = 11'(80 * pending[i]);
      if (pending[i] != 2'd0) begin
        spent_term[i] = spent_term[i] + 11'(27 * (16 * (pending[i] - 2'd1) + low[i]));
      end
      if (pending[i] >= 2'd2) begin
        queue_term[i] = 3'd5;
      end else if (pending[i] == 2'd1 && low[i] == 4'd15) begin
        queue_term[i] = 3'd3;
      end else if (pending[i] == 2'd1 && low[i] == 4'd14) begin
        queue_term[i] = 3'd1;
      end else begin
        queue_term[i] = 3'd0;
      end
      spent = spent + 20'(spent_term[i]);
      headroom = headroom + 20'(5 * (15 - low[i]));
      queue = queue + 10'(queue_term[i]);
    end
  end

  always_comb begin
    if (started) begin
      assert (spent <= headroom);
      assert (queue <= 10'd34);
      for (int j = 0; j < 64; j++) begin
        if (pending[j] >= 2'd2) begin
          assert (10'(2 * (low[j] + 16 * (pending[j] - 2'd2))) + queue <= 10'd36);
        end
        assert (pending[j] != 2'd3);
      end
    end
  end
`endif

endmodule
