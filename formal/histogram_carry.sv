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

  // weights
  // The budget weighs HELD per count held, TAKEN per increment that a pending bin took since its
  // first carry and LOW per low count. A flush frees HELD and an increment costs at most
  // TAKEN + LOW, so the budget only grows in a cycle with nothing pending. The queue weighs 5 per
  // bin holding two counts and 3 or 1 per bin holding one with 15 or 14 low counts, and a bin
  // holding two counts is flushed within (LIMIT - queue) / 2 increments of its own. The bound of
  // two counts needs the tight weights, while the wrap alone leaves room for a third count.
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

  function automatic logic [5:0] taken_weight(input logic [1:0] count, input logic [3:0] low);
    return (count == 2'd0) ? 6'd0 : {count - 2'd1, low};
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

  // bins
  // The sums of the next state are taken over the flop inputs, reset included, so that a flop
  // holding such a sum matches the sum of the flops by structure.
  logic [63:0][1:0] pending;
  logic [63:0][3:0] low;
  logic [63:0][1:0] pending_input;
  logic [63:0][3:0] low_input;
  logic [63:0]      carry;
  logic [63:0]      flush_grant;
  logic             flush_enable;
  logic [5:0]       flush_bin;
  logic [1:0]       slot_valid;
  logic [1:0][5:0]  slot_bin;

  assign pending = hist.histogram[0].pending;
  assign low = hist.histogram[0].low_count;
  assign pending_input = core_reset ? '0 : hist.histogram[0].pending_next;
  assign low_input = core_reset ? '0 : hist.histogram[0].low_next;
  assign carry = hist.histogram[0].carry;
  assign flush_grant = hist.histogram[0].flush_grant;
  assign flush_enable = hist.histogram[0].flush_enable;
  assign flush_bin = hist.histogram[0].flush_bin;
  assign slot_valid = hist.record_valid;
  assign slot_bin[0] = hist.record_address[0][0];
  assign slot_bin[1] = hist.record_address[1][0];

  // bin weights
  // The taken and queue weights of every bin are also kept in flops, so that the sum of the flops
  // at one edge and the sum of their inputs at the edge before match by structure.
  logic [63:0][5:0] taken_held;
  logic [63:0][2:0] queue_held;

  for (genvar j = 0; j < 64; j++) begin : bin
    logic [5:0] taken;
    logic [2:0] queue;

    always_ff @(posedge clk) begin
      taken <= taken_weight(pending_input[j], low_input[j]);
      queue <= queue_weight(pending_input[j], low_input[j]);
    end

    assign taken_held[j] = taken;
    assign queue_held[j] = queue;
  end

  // group sums
  // Every sum runs over eight bins, and each total over eight groups.
  logic [7:0][4:0] count_now;
  logic [7:0][4:0] count_next;
  logic [7:0][8:0] taken_now;
  logic [7:0][8:0] taken_next;
  logic [7:0][6:0] low_now;
  logic [7:0][6:0] low_next;
  logic [7:0][5:0] queue_now;
  logic [7:0][5:0] queue_next;
  logic [7:0]      busy;
  logic [7:0]      again;
  logic [7:0][3:0] carries;
  logic [7:0][1:0] increments;
  logic [7:0][1:0] increments_busy;
  logic [7:0][1:0] increments_quiet;
  logic [7:0]      doubled;
  logic [7:0]      flushed_busy;
  logic [7:0]      flushed_again;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      count_now[g] = 5'd0;
      count_next[g] = 5'd0;
      taken_now[g] = 9'd0;
      taken_next[g] = 9'd0;
      low_now[g] = 7'd0;
      low_next[g] = 7'd0;
      queue_now[g] = 6'd0;
      queue_next[g] = 6'd0;
      busy[g] = 1'b0;
      again[g] = 1'b0;
      carries[g] = 4'd0;
      increments[g] = 2'd0;
      increments_busy[g] = 2'd0;
      increments_quiet[g] = 2'd0;
      doubled[g] = 1'b0;
      flushed_busy[g] = 1'b0;
      flushed_again[g] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        count_now[g] = count_now[g] + 5'(pending[8*g + m]);
        count_next[g] = count_next[g] + 5'(pending_input[8*g + m]);
        taken_now[g] = taken_now[g] + 9'(taken_held[8*g + m]);
        taken_next[g] = taken_next[g] + 9'(taken_weight(pending_input[8*g + m], low_input[8*g + m]));
        low_now[g] = low_now[g] + 7'(low[8*g + m]);
        low_next[g] = low_next[g] + 7'(low_input[8*g + m]);
        queue_now[g] = queue_now[g] + 6'(queue_held[8*g + m]);
        queue_next[g] = queue_next[g] + 6'(queue_weight(pending_input[8*g + m], low_input[8*g + m]));
        busy[g] = busy[g] | (pending[8*g + m] != 2'd0);
        again[g] = again[g] | (pending[8*g + m] >= 2'd2);
        carries[g] = carries[g] + 4'(carry[8*g + m]);
        for (int s = 0; s < 2; s++) begin
          if (slot_valid[s] && slot_bin[s] == 6'(8*g + m)) begin
            increments[g] = increments[g] + 2'd1;
            if (pending[8*g + m] != 2'd0) begin
              increments_busy[g] = increments_busy[g] + 2'd1;
            end
            if (pending[8*g + m] <= 2'd1) begin
              increments_quiet[g] = increments_quiet[g] + 2'd1;
            end
          end
        end
        doubled[g] = doubled[g] | (slot_valid == 2'b11 && slot_bin[0] == 6'(8*g + m) && slot_bin[1] == 6'(8*g + m) && pending[8*g + m] == 2'd0);
        flushed_busy[g] = flushed_busy[g] | (flush_grant[8*g + m] && pending[8*g + m] != 2'd0);
        flushed_again[g] = flushed_again[g] | (flush_grant[8*g + m] && pending[8*g + m] >= 2'd2);
      end
    end
  end

  // totals
  logic [7:0]  count_now_total;
  logic [7:0]  count_next_total;
  logic [11:0] taken_now_total;
  logic [11:0] taken_next_total;
  logic [9:0]  low_now_total;
  logic [9:0]  low_next_total;
  logic [8:0]  queue_now_total;
  logic [8:0]  queue_next_total;
  logic [6:0]  carries_total;
  logic [1:0]  increments_total;
  logic [1:0]  increments_busy_total;
  logic [1:0]  increments_quiet_total;
  logic        doubled_total;
  logic        flushed_busy_total;
  logic        flushed_again_total;
  logic        any_busy;
  logic        any_again;
  logic [19:0] budget_now_total;
  logic [19:0] budget_next_total;

  always_comb begin
    count_now_total = 8'd0;
    count_next_total = 8'd0;
    taken_now_total = 12'd0;
    taken_next_total = 12'd0;
    low_now_total = 10'd0;
    low_next_total = 10'd0;
    queue_now_total = 9'd0;
    queue_next_total = 9'd0;
    carries_total = 7'd0;
    for (int g = 0; g < 8; g++) begin
      count_now_total = count_now_total + 8'(count_now[g]);
      count_next_total = count_next_total + 8'(count_next[g]);
      taken_now_total = taken_now_total + 12'(taken_now[g]);
      taken_next_total = taken_next_total + 12'(taken_next[g]);
      low_now_total = low_now_total + 10'(low_now[g]);
      low_next_total = low_next_total + 10'(low_next[g]);
      queue_now_total = queue_now_total + 9'(queue_now[g]);
      queue_next_total = queue_next_total + 9'(queue_next[g]);
      carries_total = carries_total + 7'(carries[g]);
    end

    increments_total = 2'd0;
    increments_busy_total = 2'd0;
    increments_quiet_total = 2'd0;
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[s]) begin
        increments_total = increments_total + 2'd1;
        if (pending[slot_bin[s]] != 2'd0) begin
          increments_busy_total = increments_busy_total + 2'd1;
        end
        if (pending[slot_bin[s]] <= 2'd1) begin
          increments_quiet_total = increments_quiet_total + 2'd1;
        end
      end
    end
    doubled_total = slot_valid == 2'b11 && slot_bin[0] == slot_bin[1] && pending[slot_bin[0]] == 2'd0;
    flushed_busy_total = flush_enable && pending[flush_bin] != 2'd0;
    flushed_again_total = flush_enable && pending[flush_bin] >= 2'd2;
    any_busy = |busy;
    any_again = |again;
    budget_now_total = 20'(HELD * count_now_total + TAKEN * taken_now_total + LOW * low_now_total);
    budget_next_total = 20'(HELD * count_next_total + TAKEN * taken_next_total + LOW * low_next_total);
  end

  // held totals
  // The limits are checked on flops that hold the totals, so that their proof adds no sums.
  logic [19:0] budget_held;
  logic [8:0]  queue_held_total;

  always_ff @(posedge clk) begin
    budget_held <= budget_next_total;
    queue_held_total <= queue_next_total;
  end

  // roles
  // Each task proves one layer and assumes the layers below it, which other tasks prove.
// A layer may also be proved in parts, one task for each lemma or group of lemmas (PARTS and
// PART_A to PART_I), so that the solver meets fewer lemmas at once. In such a task a lemma of the
// layer outside its part is left out, neither proved nor assumed, and lower layers stay assumed.
`ifndef PARTS
`define PART_A
`define PART_B
`define PART_C
`define PART_D
`define PART_E
`define PART_F
`define PART_G
`define PART_H
`define PART_I
`endif
`ifdef CHECK_GROUPS
`ifdef PART_A
`define GROUP_STEP_A(property) assert (property)
`else
`define GROUP_STEP_A(property)
`endif
`ifdef PART_B
`define GROUP_STEP_B(property) assert (property)
`else
`define GROUP_STEP_B(property)
`endif
`ifdef PART_C
`define GROUP_STEP_C(property) assert (property)
`else
`define GROUP_STEP_C(property)
`endif
`ifdef PART_D
`define GROUP_STEP_D(property) assert (property)
`else
`define GROUP_STEP_D(property)
`endif
`ifdef PART_E
`define GROUP_STEP_E(property) assert (property)
`else
`define GROUP_STEP_E(property)
`endif
`ifdef PART_F
`define GROUP_STEP_F(property) assert (property)
`else
`define GROUP_STEP_F(property)
`endif
`ifdef PART_G
`define GROUP_STEP_G(property) assert (property)
`else
`define GROUP_STEP_G(property)
`endif
`ifdef PART_H
`define GROUP_STEP_H(property) assert (property)
`else
`define GROUP_STEP_H(property)
`endif
`ifdef PART_I
`define GROUP_STEP_I(property) assert (property)
`else
`define GROUP_STEP_I(property)
`endif
`else
`define GROUP_STEP_A(property) assume (property)
`define GROUP_STEP_B(property) assume (property)
`define GROUP_STEP_C(property) assume (property)
`define GROUP_STEP_D(property) assume (property)
`define GROUP_STEP_E(property) assume (property)
`define GROUP_STEP_F(property) assume (property)
`define GROUP_STEP_G(property) assume (property)
`define GROUP_STEP_H(property) assume (property)
`define GROUP_STEP_I(property) assume (property)
`endif
`ifdef CHECK_TOTALS
`ifdef PART_A
`define TOTAL_STEP_A(property) assert (property)
`else
`define TOTAL_STEP_A(property)
`endif
`ifdef PART_B
`define TOTAL_STEP_B(property) assert (property)
`else
`define TOTAL_STEP_B(property)
`endif
`ifdef PART_C
`define TOTAL_STEP_C(property) assert (property)
`else
`define TOTAL_STEP_C(property)
`endif
`ifdef PART_D
`define TOTAL_STEP_D(property) assert (property)
`else
`define TOTAL_STEP_D(property)
`endif
`ifdef PART_E
`define TOTAL_STEP_E(property) assert (property)
`else
`define TOTAL_STEP_E(property)
`endif
`ifdef PART_F
`define TOTAL_STEP_F(property) assert (property)
`else
`define TOTAL_STEP_F(property)
`endif
`ifdef PART_G
`define TOTAL_STEP_G(property) assert (property)
`else
`define TOTAL_STEP_G(property)
`endif
`ifdef PART_H
`define TOTAL_STEP_H(property) assert (property)
`else
`define TOTAL_STEP_H(property)
`endif
`ifdef PART_I
`define TOTAL_STEP_I(property) assert (property)
`else
`define TOTAL_STEP_I(property)
`endif
`else
`define TOTAL_STEP_A(property) assume (property)
`define TOTAL_STEP_B(property) assume (property)
`define TOTAL_STEP_C(property) assume (property)
`define TOTAL_STEP_D(property) assume (property)
`define TOTAL_STEP_E(property) assume (property)
`define TOTAL_STEP_F(property) assume (property)
`define TOTAL_STEP_G(property) assume (property)
`define TOTAL_STEP_H(property) assume (property)
`define TOTAL_STEP_I(property) assume (property)
`endif
`ifdef CHECK_LINKS
`define LINK assert
`else
`define LINK assume
`endif

// A part may also take the lemmas of one group of bins alone (GROUP_INDEX).
`ifdef GROUP_INDEX
  localparam int GROUP_FIRST = `GROUP_INDEX;
  localparam int GROUP_LAST = `GROUP_INDEX;
`else
  localparam int GROUP_FIRST = 0;
  localparam int GROUP_LAST = 7;
`endif

`ifndef CHECK_LINKS
  // group steps
  always_comb begin
    if (started) begin
      `GROUP_STEP_A(!flush_enable || pending[flush_bin] != 2'd0);
      `GROUP_STEP_A(!flush_enable || !any_again || pending[flush_bin] >= 2'd2);
      for (int g = GROUP_FIRST; g <= GROUP_LAST; g++) begin
        `GROUP_STEP_A(6'(count_next[g]) + 6'(flushed_busy[g]) <= 6'(count_now[g]) + 6'(carries[g]));
`ifdef FALSE_GROUP
        // Deliberately false, to see the proof fail: the low counts never grow.
        `GROUP_STEP_B(11'(low_next[g]) + 11'(16 * carries[g]) <= 11'(low_now[g]));
`else
        `GROUP_STEP_B(11'(low_next[g]) + 11'(16 * carries[g]) <= 11'(low_now[g]) + 11'(increments[g]));
`endif
        `GROUP_STEP_C(10'(taken_next[g]) <= 10'(taken_now[g]) + 10'(increments_busy[g]) + 10'(doubled[g]));
        `GROUP_STEP_E(7'(queue_next[g]) + 7'(5 * flushed_again[g]) <= 7'(queue_now[g]) + 7'(2 * increments_quiet[g]));
        `GROUP_STEP_A(busy[g] || (count_now[g] == 5'd0 && taken_now[g] == 9'd0));
        `GROUP_STEP_D(low_now[g] <= 7'd120);
        `GROUP_STEP_F(again[g] || 20'(QUEUE_RATIO * queue_now[g]) <= 20'(3 * (HELD * count_now[g] + TAKEN * taken_now[g] + LOW * low_now[g])));
      end
    end
  end
`endif

`ifndef CHECK_GROUPS
`ifndef CHECK_LINKS
  // total steps
  always_comb begin
    if (started) begin
      `TOTAL_STEP_A(9'(count_next_total) + 9'(flushed_busy_total) <= 9'(count_now_total) + 9'(carries_total));
`ifdef FALSE_TOTAL
      // Deliberately false, to see the proof fail: the low counts never grow.
      `TOTAL_STEP_B(12'(low_next_total) + 12'(16 * carries_total) <= 12'(low_now_total));
`else
      `TOTAL_STEP_B(12'(low_next_total) + 12'(16 * carries_total) <= 12'(low_now_total) + 12'(increments_total));
`endif
      `TOTAL_STEP_C(13'(taken_next_total) <= 13'(taken_now_total) + 13'(increments_busy_total) + 13'(doubled_total));
      `TOTAL_STEP_D(10'(queue_next_total) + 10'(5 * flushed_again_total) <= 10'(queue_now_total) + 10'(2 * increments_quiet_total));
      `TOTAL_STEP_E(increments_busy_total + 2'(doubled_total) <= increments_total);
      `TOTAL_STEP_F(budget_next_total + 20'(HELD * flushed_busy_total) <= budget_now_total + 20'(TAKEN * (increments_busy_total + doubled_total)) + 20'(LOW * increments_total));
      `TOTAL_STEP_G(any_busy || budget_now_total <= 20'(64 * 15 * LOW));
      `TOTAL_STEP_H(any_again || 24'(QUEUE_RATIO * queue_now_total) <= 24'(3 * budget_now_total));
      for (int j = 0; j < 64; j++) begin
        if (pending[j] >= 2'd2 && 10'(read_gap) + 10'(queue_now_total) <= 10'd8) begin
          `TOTAL_STEP_I(flush_grant[j]);
        end
      end
    end
  end
`endif
`endif

  // links
  always_comb begin
    if (started) begin
      `LINK (budget_held == budget_now_total);
      `LINK (queue_held_total == queue_now_total);
      for (int j = 0; j < 64; j++) begin
`ifdef FALSE_LINK
        // Deliberately false, to see the proof fail: every weight is one more than its bin's.
        `LINK (taken_held[j] == taken_weight(pending[j], low[j]) + 6'd1);
`else
        `LINK (taken_held[j] == taken_weight(pending[j], low[j]));
`endif
        `LINK (queue_held[j] == queue_weight(pending[j], low[j]));
      end
    end
  end

`ifndef CHECK_GROUPS
`ifndef CHECK_TOTALS
`ifndef CHECK_LINKS
  // budget, queue and per-bin limits
  logic [19:0] budget;
  logic [9:0]  queue;

  assign budget = budget_held + 20'(GAP * read_gap);
  assign queue = 10'(read_gap) + 10'(queue_held_total);

  always_comb begin
    assert (read_gap <= 3'd4);
    if (started) begin
`ifdef FALSE_BUDGET
      // Deliberately false, to see the proof fail: a budget cut to eight.
      assert (budget <= 20'd8);
`else
      assert (budget <= 20'(BUDGET));
`endif
      assert (queue <= 10'(QUEUE));
      for (int j = 0; j < 64; j++) begin
        if (pending[j] >= 2'd2) begin
          assert (10'(2 * low[j]) + 10'(32 * (pending[j] - 2'd2)) + queue <= 10'(LIMIT));
        end
      end
    end
  end
`endif
`endif
`endif
`endif

endmodule
