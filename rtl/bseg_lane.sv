// Update lane of one bank
//
// The lane issues a packet or a collector slot every two cycles on its bank's flow-state macro,
// registers the read data, decides in the next cycle whether the packet closes its flow's burst,
// and writes the new state back in the bank's following write cycle. A packet whose flow matches
// the previous slot's flow takes the state from the result register, because that write has not
// reached the macro yet. The tests for the bypassed state are made a cycle early, so the compute
// cycle after the read data register holds only the bypass mux, the gap compare and the close select.
module bseg_lane #(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              phase,
  input  logic              seg_en,
  input  logic [7:0][31:0]  threshold,

  input  logic              queue_valid,
  input  logic [56:0]       queue_packet,
  output logic              queue_pop,
  input  logic              direct_valid,
  input  logic [56:0]       direct_packet,
  output logic              direct_take,
  output logic              queue_blocked_next,

  input  logic              collector_request,
  input  logic [7:0]        collector_index,
  output logic              collector_grant,
  output logic              state_valid,
  output logic [98:0]       state_word,

  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [127:0]      ram_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]      ram_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic              list_write,
  output logic              list_read,
  output logic [9:0]        list_address,
  output logic [77:0]       list_record,
  output logic [2:0]        record_class,
  output logic              init_done
);

  localparam bit READ_PHASE = (BANK % 2) == 1;

  // An arrival gap (ts - value) mod 2^32 exceeds a bound when value lies below ts - bound, or
  // below ts - bound + 2^32 when the subtraction wraps. Both limits share their low 32 bits, so the
  // compute cycle needs only two comparisons against limits made a cycle earlier.
  function automatic logic gap_exceeds(
    input logic [31:0] value,
    input logic [31:0] ts,
    input logic [31:0] limit,
    input logic        limit_positive,
    input logic        limit_nonnegative
  );
    logic below;

    below = value < limit;
    gap_exceeds = (value <= ts) ? (limit_positive && below) : (limit_nonnegative || below);
  endfunction

  // Close test, shared by both bypass sources
  function automatic logic burst_closes(
    input logic [31:0] ts,
    input logic [31:0] gap_limit,
    input logic        gap_limit_positive,
    input logic        gap_limit_nonnegative,
    input logic [31:0] span_limit,
    input logic        span_limit_positive,
    input logic        span_limit_nonnegative,
    input logic [18:0] bytes_limit,
    input logic [31:0] last,
    input logic [31:0] start,
    input logic [17:0] bytes,
    input logic [7:0]  packets,
    input logic        open
  );
    logic gap_over;
    logic overflow;

    gap_over = gap_exceeds(last, ts, gap_limit, gap_limit_positive, gap_limit_nonnegative);
    overflow = gap_exceeds(start, ts, span_limit, span_limit_positive, span_limit_nonnegative) || ({1'b0, bytes} >= bytes_limit) || (packets == 8'hFF);
    burst_closes = open && (gap_over || overflow);
  endfunction

  // Initialization
  logic       initializing;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      init_address <= '0;
    end else if (initializing) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        initializing <= 1'b0;
      end
    end
  end

  assign init_done = !initializing;

  // Slot arbitration
  logic       read_cycle;
  logic       issue_cycle;
  logic       collector_active;
  logic [1:0] collector_slot;
  logic [4:0] wait_count;
  logic       forced;
  logic       packet_allowed;
  logic       start_collector;
  logic       collector_issue;
  logic       collector_active_next;
  logic [4:0] wait_count_next;

  assign read_cycle = phase == READ_PHASE;
  assign issue_cycle = read_cycle && !initializing;
  assign forced = wait_count[4];
  assign packet_allowed = !collector_active && !(collector_request && forced);
  assign queue_pop = issue_cycle && packet_allowed && queue_valid;
  assign direct_take = issue_cycle && packet_allowed && !queue_valid && direct_valid;
  assign start_collector = issue_cycle && !collector_active && collector_request && (forced || (!queue_valid && !direct_valid));
  assign collector_issue = start_collector || (issue_cycle && collector_active);
  assign collector_grant = start_collector;

  always_comb begin
    collector_active_next = collector_active;
    wait_count_next = wait_count;
    if (collector_issue) begin
      collector_active_next = collector_slot != 2'd3;
    end
    if (issue_cycle) begin
      if (collector_request && !start_collector && !collector_active) begin
        wait_count_next = forced ? wait_count : wait_count + 5'd1;
      end else begin
        wait_count_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collector_active <= 1'b0;
      collector_slot <= '0;
      wait_count <= '0;
    end else begin
      collector_active <= collector_active_next;
      wait_count <= wait_count_next;
      if (collector_issue) begin
        collector_slot <= collector_slot + 2'd1;
      end
    end
  end

  // Nothing in the lane's state changes between its read cycles, so the next-state values tell
  // whether its next read cycle can take a queued packet.
  assign queue_blocked_next = collector_active_next || wait_count_next[4] || initializing;

  // Issue
  logic [56:0] issue_packet;
  logic [7:0]  issue_index;
  logic [31:0] issue_threshold;

  assign issue_packet = queue_pop ? queue_packet : direct_packet;
  assign issue_index = collector_issue ? collector_index : issue_packet[39:32];
  assign issue_threshold = threshold[issue_packet[56:54]];

  // Read stage
  logic        read_valid;
  logic        read_collector;
  logic        read_state;
  logic [1:0]  read_slot;
  logic [31:0] read_ts;
  logic [7:0]  read_index;
  logic [13:0] read_length;
  logic [2:0]  read_class;
  logic [19:0] read_threshold;
  logic        read_seg_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_collector <= 1'b0;
      read_state <= 1'b0;
    end else begin
      read_valid <= queue_pop || direct_take;
      read_collector <= collector_issue;
      read_state <= start_collector;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= collector_slot;
    read_ts <= issue_packet[31:0];
    read_index <= issue_index;
    read_length <= issue_packet[53:40];
    read_class <= issue_packet[56:54];
    read_threshold <= (issue_threshold[31:20] != '0) ? 20'hF_FFFF : issue_threshold[19:0];
    read_seg_en <= seg_en;
  end

  // Limits of the packet, and the tests against the result register, ahead of the compute cycle.
  // The threshold is clamped below 2^20 at issue, because a larger gap always overflows the
  // duration field, and a span of 2^20 ns or more closes the burst for the same reason.
  logic        result_valid;
  logic [7:0]  result_index;
  logic [98:0] result_state;
  logic [31:0] gap_limit;
  logic        gap_limit_positive;
  logic        gap_limit_nonnegative;
  logic [31:0] span_limit;
  logic        span_limit_positive;
  logic        span_limit_nonnegative;
  logic [18:0] bytes_limit;
  logic        match;
  logic        bypass_close;

  assign gap_limit = read_ts - {12'd0, read_threshold};
  assign gap_limit_positive = read_ts > {12'd0, read_threshold};
  assign gap_limit_nonnegative = read_ts >= {12'd0, read_threshold};
  assign span_limit = read_ts - 32'h000F_FFFF;
  assign span_limit_positive = read_ts > 32'h000F_FFFF;
  assign span_limit_nonnegative = read_ts >= 32'h000F_FFFF;
  assign bytes_limit = 19'h4_0000 - {5'd0, read_length};
  assign match = result_valid && (read_index == result_index);
  assign bypass_close = burst_closes(read_ts, gap_limit, gap_limit_positive, gap_limit_nonnegative, span_limit, span_limit_positive, span_limit_nonnegative, bytes_limit, result_state[31:0], result_state[63:32], result_state[81:64], result_state[89:82], result_state[95]);

  // Compute stage
  logic        compute_valid;
  logic        compute_collector;
  logic        compute_state;
  logic [1:0]  compute_slot;
  logic [31:0] compute_ts;
  logic [7:0]  compute_index;
  logic [13:0] compute_length;
  logic [2:0]  compute_class;
  logic        compute_seg_en;
  logic        compute_match;
  logic        compute_bypass_close;
  logic [31:0] compute_gap_limit;
  logic        compute_gap_limit_positive;
  logic        compute_gap_limit_nonnegative;
  logic [31:0] compute_span_limit;
  logic        compute_span_limit_positive;
  logic        compute_span_limit_nonnegative;
  logic [18:0] compute_bytes_limit;
  logic [98:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      compute_valid <= 1'b0;
      compute_collector <= 1'b0;
      compute_state <= 1'b0;
    end else begin
      compute_valid <= read_valid;
      compute_collector <= read_collector;
      compute_state <= read_state;
    end
  end

  always_ff @(posedge clk) begin
    compute_slot <= read_slot;
    compute_ts <= read_ts;
    compute_index <= read_index;
    compute_length <= read_length;
    compute_class <= read_class;
    compute_seg_en <= read_seg_en;
    compute_match <= match;
    compute_bypass_close <= bypass_close;
    compute_gap_limit <= gap_limit;
    compute_gap_limit_positive <= gap_limit_positive;
    compute_gap_limit_nonnegative <= gap_limit_nonnegative;
    compute_span_limit <= span_limit;
    compute_span_limit_positive <= span_limit_positive;
    compute_span_limit_nonnegative <= span_limit_nonnegative;
    compute_bytes_limit <= bytes_limit;
    read_data <= ram_read_data[98:0];
  end

  // Bypass, close select and new state
  logic [98:0] state;
  logic        close;
  logic        update;
  logic        restart;
  logic [98:0] next_state;

  assign state = compute_match ? result_state : read_data;
  assign close = compute_match ? compute_bypass_close : burst_closes(compute_ts, compute_gap_limit, compute_gap_limit_positive, compute_gap_limit_nonnegative, compute_span_limit, compute_span_limit_positive, compute_span_limit_nonnegative, compute_bytes_limit, read_data[31:0], read_data[63:32], read_data[81:64], read_data[89:82], read_data[95]);
  assign update = compute_valid && compute_seg_en;
  assign restart = close || !state[95];

  always_comb begin
    next_state = state;
    if (update) begin
      next_state[31:0] = compute_ts;
      if (restart) begin
        next_state[63:32] = compute_ts;
        next_state[81:64] = {4'b0000, compute_length};
        next_state[89:82] = 8'd1;
        next_state[95] = 1'b1;
        next_state[98:96] = compute_class;
      end else begin
        next_state[81:64] = state[81:64] + {4'b0000, compute_length};
        next_state[89:82] = state[89:82] + 8'd1;
      end
      if (close) begin
        next_state[91:90] = state[91:90] + 2'd1;
        next_state[94:92] = (state[94:92] == 3'd4) ? 3'd4 : state[94:92] + 3'd1;
      end
    end
  end

  // Result register
  logic result_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_write <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      result_valid <= result_valid || compute_valid || compute_state;
      result_write <= update;
      state_valid <= compute_state;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid || compute_state) begin
      result_index <= compute_index;
      result_state <= next_state;
    end
  end

  assign state_word = result_state;

  // Record register
  always_ff @(posedge clk) begin
    if (rst) begin
      list_write <= 1'b0;
      list_read <= 1'b0;
    end else begin
      list_write <= update && close;
      list_read <= compute_collector;
    end
  end

  always_ff @(posedge clk) begin
    list_address <= {compute_index, compute_collector ? compute_slot : state[91:90]};
    list_record <= {state[89:82], state[81:64], state[19:0] - state[51:32], state[63:32]};
    record_class <= state[98:96];
  end

  // Macro port
  assign ram_enable = initializing || result_write || queue_pop || direct_take || start_collector;
  assign ram_write = initializing || result_write;
  assign ram_address = initializing ? init_address : (result_write ? result_index : issue_index);
  assign ram_write_data = initializing ? '0 : {29'd0, result_state};

  // Schedule and bypass checks
  logic result_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_fresh <= 1'b0;
    end else begin
      result_fresh <= compute_valid || compute_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      issue_in_read_cycle: assert (!(queue_pop || direct_take || collector_issue) || (read_cycle && !initializing));
      record_in_write_cycle: assert (!(list_write || list_read || result_write) || !read_cycle);
      single_issue: assert (!(queue_pop && direct_take) && !((queue_pop || direct_take) && collector_issue));
      bypass_taken: assert (!(read_valid && result_fresh && (read_index == result_index)) || match);
    end
  end

  final begin
    pipeline_drained: assert (!read_valid && !compute_valid && !list_write && !result_write);
  end

endmodule
