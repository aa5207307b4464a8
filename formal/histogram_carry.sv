// Carry-count proof bench of bseg_hist, driven from free AXI4-Lite and close inputs

// histogram under proof, 0 to 2
`ifndef HISTOGRAM
`define HISTOGRAM 0
`endif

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

  // both resets in the first cycle
  always_comb begin
    if (!started) begin
      assume (core_reset && axi_reset);
    end
  end

`ifdef LOWEST_FIRST
  // flush order of mutant 0
  // The task script cuts flush_bin of the histogram under proof from the RTL's select (cutpoint),
  // and this assumption drives it with the lowest pending bin, as the mutant does. The rest of the
  // histogram and its assertion stay the design's own.
  logic [63:0] lowest_pending;
  logic [5:0]  lowest_bin;

  assign lowest_pending = hist.histogram[`HISTOGRAM].pending_any;

  always_comb begin
    lowest_bin = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (lowest_pending[i]) begin
        lowest_bin = 6'(i);
      end
    end
  end

  always_comb begin
    assume (hist.histogram[`HISTOGRAM].flush_bin == lowest_bin);
  end
`endif

`ifdef CLOSE_SCHEDULE
  // close schedule
  // Both slots close in every cycle. Bins 0 to BUILD_BINS - 1 and bin 63 are filled to 15 counts,
  // then the low bins carry two a cycle and bin 63 takes both slots from there on. Reads repeat at
  // the register block's own rate and each one stalls the flush for a cycle. The inputs are fixed
  // because an open search did not reach this depth.
  localparam int BUILD_BINS = 37;
  localparam int FILL = 15 * (BUILD_BINS + 1);
  localparam int FIRST_CLOSE = 2;

  logic [9:0]      step = 10'd0;
  logic [1:0][5:0] schedule_bin;

  always_ff @(posedge clk) begin
    if (step != 10'h3FF) begin
      step <= step + 10'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      int index;
      index = 2 * (int'(step) - FIRST_CLOSE) + s;
      if (index < FILL) begin
        schedule_bin[s] = (index / 15 == BUILD_BINS) ? 6'd63 : 6'(index / 15);
      end else if (index < FILL + BUILD_BINS) begin
        schedule_bin[s] = 6'(index - FILL);
      end else begin
        schedule_bin[s] = 6'd63;
      end
    end
  end

  // A record of 2^(k+6) bytes, 2^k packets and 2^(k+8) ns falls in bin k of every histogram.
  always_comb begin
    if (started) begin
      assume (!core_reset && !axi_reset);
      assume (slot_close == ((step >= 10'(FIRST_CLOSE)) ? 2'b11 : 2'b00));
      for (int lane = 0; lane < 4; lane++) begin
        assume (close_class[lane] == schedule_bin[lane / 2][5:3]);
        assume (close_bytes[lane] == (18'd64 << schedule_bin[lane / 2][2:0]));
        assume (close_packets[lane] == (8'd1 << schedule_bin[lane / 2][2:0]));
        assume (close_duration[lane] == (20'd256 << schedule_bin[lane / 2][2:0]));
      end
      assume (!axil_awvalid && !axil_wvalid);
      assume (axil_arvalid && axil_rready);
      assume (axil_araddr == {1'b1, 2'(`HISTOGRAM), 9'd0});
    end
  end
`endif

`ifdef PENDING_BOUND
  // no bin ever holds three carries
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (started) begin
        assert (hist.histogram[`HISTOGRAM].pending[i] != 2'd3);
      end
    end
  end
`endif

`ifdef FALSE_BOUND
  // Deliberately false, to see the proof fail: any bin can hold a carry.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (started) begin
        assert (hist.histogram[`HISTOGRAM].pending[i] == 2'd0);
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
  // read spacing of the histogram under proof
  // The register block on this clock puts at least five cycles between two macro reads of one
  // histogram, also across a one-cycle AXI reset. The count saturates there.
  logic       axi_read;
  logic [2:0] read_gap = 3'd4;

  assign axi_read = hist.histogram[`HISTOGRAM].axi_read;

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

  // weights
  // The budget weighs HELD per count held, TAKEN per increment that a pending bin took since its
  // first carry and LOW per low count. A flush frees HELD and an increment costs at most
  // TAKEN + LOW, so the budget only grows in a cycle with nothing pending or one that an AXI read
  // takes. The queue weighs 5 per bin holding two counts and 3 or 1 per bin holding one with 15 or
  // 14 low counts, and a bin holding two counts is flushed within (LIMIT - queue) / 2 increments of
  // its own. The bound of two counts needs the tight weights, while the wrap alone leaves room for
  // a third count.
`ifdef TWO_COUNT_WEIGHTS
  localparam int HELD = 80;
  localparam int TAKEN = 27;
  localparam int LOW = 5;
  localparam int GAP = 16;
  localparam int BUDGET = 4906;
  localparam int QUEUE_RATIO = 560;
  localparam int QUEUE = 34;
  localparam int LIMIT = 36;
`else
  localparam int HELD = 8;
  localparam int TAKEN = 2;
  localparam int LOW = 1;
  localparam int GAP = 2;
  localparam int BUDGET = 974;
  localparam int QUEUE_RATIO = 53;
  localparam int QUEUE = 66;
  localparam int LIMIT = 68;
`endif
  localparam int BIN_WEIGHT = 3 * HELD + 47 * TAKEN + 15 * LOW;

  function automatic logic [19:0] budget_weight(input logic [1:0] count, input logic [3:0] low);
    logic [5:0] taken;
    taken = (count == 2'd0) ? 6'd0 : {count - 2'd1, low};
    return 20'(HELD * count) + 20'(TAKEN * taken) + 20'(LOW * low);
  endfunction

  function automatic logic [2:0] queue_weight(input logic [1:0] count, input logic [3:0] low);
    if (count >= 2'd2) begin
      return 3'd5;
    end else if (count == 2'd1 && low == 4'd15) begin
      return 3'd3;
    end else if (count == 2'd1 && low == 4'd14) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // layers
  // Each task asserts the lemmas of one layer and assumes those of the layers below it, which
  // other tasks prove. Lemmas of higher layers are left out. Layer BINS + l holds the lemmas of
  // level l of the sum tree. Only the next level and the layers above the root assume them, and
  // the task of a level cuts the level below it from its drivers (cutpoint in the task script), so
  // that its check adds two free nodes that only their lemmas constrain.
  localparam int LINKS = 1;
  localparam int BINS = 2;
  localparam int ROOT_LEVEL = 6;
  localparam int IDENTITY = 9;
  localparam int SELECT = 10;
  localparam int BUDGET_BOUND = 11;
  localparam int QUEUE_BOUND = 12;
  localparam int LIMITS = 13;
  localparam int CHECK = `CHECK_LAYER;

`define LEMMA(layer, property) \
  begin \
    if ((layer) < CHECK) begin \
      assume (property); \
    end else if ((layer) == CHECK) begin \
      assert (property); \
    end \
  end

`define TREE_LEMMA(level, property) \
  begin \
    if (BINS + (level) + 1 == CHECK || ((level) == ROOT_LEVEL && BINS + (level) < CHECK)) begin \
      assume (property); \
    end else if (BINS + (level) == CHECK) begin \
      assert (property); \
    end \
  end

  // bins
  logic [63:0][1:0] pending;
  logic [63:0][3:0] low;
  logic [63:0][1:0] pending_input;
  logic [63:0][3:0] low_input;
  logic [63:0]      flush_grant;
  logic             flush_enable;
  logic [5:0]       flush_bin;
  logic [1:0]       flush_pending;
  logic [1:0]       slot_valid;
  logic [1:0][5:0]  slot_bin;
  logic [1:0][1:0]  slot_pending;

  assign pending = hist.histogram[`HISTOGRAM].pending;
  assign low = hist.histogram[`HISTOGRAM].low_count;
  assign pending_input = core_reset ? '0 : hist.histogram[`HISTOGRAM].pending_next;
  assign low_input = core_reset ? '0 : hist.histogram[`HISTOGRAM].low_next;
  assign flush_grant = hist.histogram[`HISTOGRAM].flush_grant;
  assign flush_enable = hist.histogram[`HISTOGRAM].flush_enable;
  assign flush_bin = hist.histogram[`HISTOGRAM].flush_bin;
  assign flush_pending = pending[flush_bin];
  assign slot_valid = hist.record_valid;
  assign slot_bin[0] = hist.record_address[0][`HISTOGRAM];
  assign slot_bin[1] = hist.record_address[1][`HISTOGRAM];
  assign slot_pending[0] = pending[slot_bin[0]];
  assign slot_pending[1] = pending[slot_bin[1]];

  // sum tree
  // Level l has 64 / 2^l nodes, and node n sums bins n * 2^l to (n + 1) * 2^l - 1. Per node:
  // budget and queue weights now and after the edge, what the cycle's increments add to the
  // budget and the queue, what the flush takes from them, and the slack of each inequality.
  // An inequality of a bin is carried up the tree as a slack term that equals the difference of
  // its sides, and every level bounds its terms by constants. Z3 adds two such bounds at once,
  // where adding two inequalities of 20-bit sums took it minutes a node. The slack of the root
  // equals the difference of its sides by an identity of sums over the bins.
  localparam int WIDE = 24;

  typedef struct packed {
    logic [WIDE-1:0] weight_now;
    logic [WIDE-1:0] weight_next;
    logic [WIDE-1:0] queue_now;
    logic [WIDE-1:0] queue_next;
    logic [WIDE-1:0] budget_cost;
    logic [WIDE-1:0] budget_freed;
    logic [WIDE-1:0] queue_gain;
    logic [WIDE-1:0] queue_drop;
    logic [WIDE-1:0] budget_slack;
    logic [WIDE-1:0] queue_slack;
    logic [WIDE-1:0] ratio_slack;
  } sums_t;

  function automatic sums_t add_sums(input sums_t left, input sums_t right);
    sums_t total;
    total.weight_now = left.weight_now + right.weight_now;
    total.weight_next = left.weight_next + right.weight_next;
    total.queue_now = left.queue_now + right.queue_now;
    total.queue_next = left.queue_next + right.queue_next;
    total.budget_cost = left.budget_cost + right.budget_cost;
    total.budget_freed = left.budget_freed + right.budget_freed;
    total.queue_gain = left.queue_gain + right.queue_gain;
    total.queue_drop = left.queue_drop + right.queue_drop;
    total.budget_slack = left.budget_slack + right.budget_slack;
    total.queue_slack = left.queue_slack + right.queue_slack;
    total.ratio_slack = left.ratio_slack + right.ratio_slack;
    return total;
  endfunction

  sums_t [63:0] sums0;
  sums_t [31:0] sums1;
  sums_t [15:0] sums2;
  sums_t [7:0]  sums3;
  sums_t [3:0]  sums4;
  sums_t [1:0]  sums5;
  sums_t [0:0]  sums6;

  for (genvar j = 0; j < 64; j++) begin : leaf
    logic [1:0] hits;
    logic [1:0] taken;

    assign hits = 2'(slot_valid[0] && slot_bin[0] == 6'(j)) + 2'(slot_valid[1] && slot_bin[1] == 6'(j));
    assign taken = (pending[j] != 2'd0) ? hits : 2'(hits == 2'd2);
    assign sums0[j].weight_now = WIDE'(budget_weight(pending[j], low[j]));
    assign sums0[j].weight_next = WIDE'(budget_weight(pending_input[j], low_input[j]));
    assign sums0[j].queue_now = WIDE'(queue_weight(pending[j], low[j]));
    assign sums0[j].queue_next = WIDE'(queue_weight(pending_input[j], low_input[j]));
    assign sums0[j].budget_cost = WIDE'(TAKEN * taken + LOW * hits);
    assign sums0[j].budget_freed = (flush_grant[j] && pending[j] != 2'd0) ? WIDE'(HELD) : WIDE'(0);
    assign sums0[j].queue_gain = (pending[j] <= 2'd1) ? WIDE'(2 * hits) : WIDE'(0);
    assign sums0[j].queue_drop = (flush_grant[j] && pending[j] >= 2'd2) ? WIDE'(5) : WIDE'(0);
    assign sums0[j].budget_slack = sums0[j].weight_now + sums0[j].budget_cost - sums0[j].weight_next - sums0[j].budget_freed;
    assign sums0[j].queue_slack = sums0[j].queue_now + sums0[j].queue_gain - sums0[j].queue_next - sums0[j].queue_drop;
    assign sums0[j].ratio_slack = WIDE'(3) * sums0[j].weight_now - WIDE'(QUEUE_RATIO) * sums0[j].queue_now;
  end

`define LEVEL_SUM(parent, child, count) \
  for (genvar n = 0; n < (count); n++) begin : parent``_node \
    assign parent[n] = add_sums(child[2 * n], child[2 * n + 1]); \
  end

  `LEVEL_SUM(sums1, sums0, 32)
  `LEVEL_SUM(sums2, sums1, 16)
  `LEVEL_SUM(sums3, sums2, 8)
  `LEVEL_SUM(sums4, sums3, 4)
  `LEVEL_SUM(sums5, sums4, 2)
  `LEVEL_SUM(sums6, sums5, 1)

  // Whether a node holds a bin with two counts, or two such bins. Node n of level l is flag
  // 128 - 2^(7 - l) + n, so the 64 bins come first and the root is flag 126.
  localparam int ROOT = 126;
  logic [126:0] busy;
  logic [126:0] again;
  logic [126:0] again_twice;

  function automatic int node(input int level, input int index);
    return 128 - (128 >> level) + index;
  endfunction

  for (genvar j = 0; j < 64; j++) begin : leaf_flag
    assign busy[j] = (pending[j] != 2'd0);
    assign again[j] = (pending[j] >= 2'd2);
    assign again_twice[j] = 1'b0;
  end

  for (genvar l = 1; l < 7; l++) begin : level_flag
    for (genvar n = 0; n < (64 >> l); n++) begin : flag
      localparam int AT = node(l, n);
      localparam int LEFT = node(l - 1, 2 * n);
      localparam int RIGHT = LEFT + 1;

      assign busy[AT] = busy[LEFT] | busy[RIGHT];
      assign again[AT] = again[LEFT] | again[RIGHT];
      assign again_twice[AT] = again_twice[LEFT] | again_twice[RIGHT] | (again[LEFT] & again[RIGHT]);
    end
  end

  // The same costs over a node's range of bins, taken from the slots and the flush select. A slot
  // costs LOW, and TAKEN more into a pending bin. Two slots into one idle bin cost TAKEN more.
  function automatic logic [WIDE-1:0] cost_in(input int level, input int index);
    logic [WIDE-1:0] cost;
    cost = WIDE'(0);
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[s] && (slot_bin[s] >> level) == 6'(index)) begin
        cost = cost + WIDE'(LOW) + ((slot_pending[s] != 2'd0) ? WIDE'(TAKEN) : WIDE'(0));
      end
    end
    if (slot_valid == 2'b11 && slot_bin[0] == slot_bin[1] && slot_pending[0] == 2'd0 && (slot_bin[0] >> level) == 6'(index)) begin
      cost = cost + WIDE'(TAKEN);
    end
    return cost;
  endfunction

  function automatic logic [WIDE-1:0] gain_in(input int level, input int index);
    logic [WIDE-1:0] gain;
    gain = WIDE'(0);
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[s] && (slot_bin[s] >> level) == 6'(index) && slot_pending[s] <= 2'd1) begin
        gain = gain + WIDE'(2);
      end
    end
    return gain;
  endfunction

  function automatic logic flush_in(input int level, input int index, input logic [1:0] least);
    return flush_enable && (flush_bin >> level) == 6'(index) && flush_pending >= least;
  endfunction

  // tree lemmas of one node
  localparam int FACTS = 14;

  function automatic logic [FACTS-1:0] node_facts(input sums_t sums, input int level, input int index);
    logic [FACTS-1:0] facts;
    int at;
    at = node(level, index);
    facts[0] = sums.weight_now <= WIDE'(BIN_WEIGHT << level);
    facts[1] = sums.weight_next <= WIDE'(BIN_WEIGHT << level);
    facts[2] = sums.queue_now <= WIDE'(5 << level);
    facts[3] = sums.queue_next <= WIDE'(5 << level);
    facts[4] = sums.budget_slack <= WIDE'((BIN_WEIGHT + 2 * TAKEN + 2 * LOW) << level);
    facts[5] = sums.queue_slack <= WIDE'(9 << level);
    facts[6] = sums.budget_cost == cost_in(level, index);
    facts[7] = sums.budget_freed == (flush_in(level, index, 2'd1) ? WIDE'(HELD) : WIDE'(0));
    facts[8] = sums.queue_gain == gain_in(level, index);
    facts[9] = sums.queue_drop == (flush_in(level, index, 2'd2) ? WIDE'(5) : WIDE'(0));
    facts[10] = busy[at] || sums.weight_now <= WIDE'((15 * LOW) << level);
    facts[11] = again[at] || sums.ratio_slack <= WIDE'((3 * BIN_WEIGHT) << level);
    facts[12] = !again[at] || sums.queue_now >= WIDE'(5);
    facts[13] = !again_twice[at] || sums.queue_now >= WIDE'(10);
`ifdef FALSE_TREE
    // Deliberately false, to see the proof fail: the budget never grows.
    if (BINS + level == CHECK) begin
      facts[4] = sums.weight_next <= sums.weight_now;
    end
`endif
    return facts;
  endfunction

`define LEVEL_LEMMAS(sums, level) \
  for (int n = 0; n < (64 >> (level)); n++) begin \
    facts = node_facts(sums[n], level, n); \
    for (int k = 0; k < FACTS; k++) begin \
      `TREE_LEMMA(level, facts[k]) \
    end \
  end

  always_comb begin
    logic [FACTS-1:0] facts;
    facts = '0;
    if (started) begin
      `LEVEL_LEMMAS(sums0, 0)
      `LEVEL_LEMMAS(sums1, 1)
      `LEVEL_LEMMAS(sums2, 2)
      `LEVEL_LEMMAS(sums3, 3)
      `LEVEL_LEMMAS(sums4, 4)
      `LEVEL_LEMMAS(sums5, 5)
      `LEVEL_LEMMAS(sums6, 6)
    end
  end

  // root identities
  // Each slack of the root equals the difference of its sides. Every term is a sum over the 64
  // bins, so the check is an identity of sums that the task proves without a cut.
  always_comb begin
    if (started) begin
      `LEMMA(IDENTITY, sums6[0].budget_slack
                       == sums6[0].weight_now + sums6[0].budget_cost - sums6[0].weight_next - sums6[0].budget_freed);
      `LEMMA(IDENTITY, sums6[0].queue_slack
                       == sums6[0].queue_now + sums6[0].queue_gain - sums6[0].queue_next - sums6[0].queue_drop);
      `LEMMA(IDENTITY, sums6[0].ratio_slack == WIDE'(3) * sums6[0].weight_now - WIDE'(QUEUE_RATIO) * sums6[0].queue_now);
    end
  end

  // held totals
  logic [WIDE-1:0] budget_held;
  logic [WIDE-1:0] queue_held;

  always_ff @(posedge clk) begin
    budget_held <= sums6[0].weight_next;
    queue_held <= sums6[0].queue_next;
  end

  // links
  always_comb begin
    `LEMMA(LINKS, read_gap <= 3'd4);
    if (started) begin
`ifdef FALSE_LINK
      // Deliberately false, to see the proof fail: the held budget is one more than the bins'.
      `LEMMA(LINKS, budget_held == sums6[0].weight_now + WIDE'(1));
`else
      `LEMMA(LINKS, budget_held == sums6[0].weight_now);
`endif
      `LEMMA(LINKS, queue_held == sums6[0].queue_now);
    end
  end

  // flush select
  always_comb begin
    if (started) begin
      `LEMMA(SELECT, sums6[0].weight_next + sums6[0].budget_freed <= sums6[0].weight_now + sums6[0].budget_cost);
      `LEMMA(SELECT, sums6[0].queue_next + sums6[0].queue_drop <= sums6[0].queue_now + sums6[0].queue_gain);
      `LEMMA(SELECT, again[ROOT] || WIDE'(QUEUE_RATIO) * sums6[0].queue_now <= WIDE'(3) * sums6[0].weight_now);
      `LEMMA(SELECT, busy[ROOT] == (|hist.histogram[`HISTOGRAM].pending_any));
      `LEMMA(SELECT, again[ROOT] == (|hist.histogram[`HISTOGRAM].pending_again));
`ifdef FALSE_SELECT
      // Deliberately false, to see the proof fail: every flush takes a bin holding two counts.
      `LEMMA(SELECT, !flush_enable || flush_pending >= 2'd2);
`else
      `LEMMA(SELECT, !flush_enable || flush_pending != 2'd0);
      `LEMMA(SELECT, !flush_enable || !again[ROOT] || flush_pending >= 2'd2);
`endif
      for (int j = 0; j < 64; j++) begin
        `LEMMA(SELECT, !(pending[j] >= 2'd2 && WIDE'(read_gap) + sums6[0].queue_now <= WIDE'(8)) || flush_grant[j]);
      end
    end
  end

  // budget, queue and per-bin limits
  always_comb begin
    if (started) begin
`ifdef FALSE_BUDGET
      // Deliberately false, to see the proof fail: a budget cut to eight.
      `LEMMA(BUDGET_BOUND, budget_held + WIDE'(GAP * read_gap) <= WIDE'(8));
`else
      `LEMMA(BUDGET_BOUND, budget_held + WIDE'(GAP * read_gap) <= WIDE'(BUDGET));
`endif
      `LEMMA(QUEUE_BOUND, queue_held + WIDE'(read_gap) <= WIDE'(QUEUE));
      for (int j = 0; j < 64; j++) begin
        `LEMMA(LIMITS, pending[j] < 2'd2
                       || WIDE'(2 * low[j]) + WIDE'(32 * (pending[j] - 2'd2)) + queue_held + WIDE'(read_gap) <= WIDE'(LIMIT));
      end
    end
  end
`endif

endmodule
