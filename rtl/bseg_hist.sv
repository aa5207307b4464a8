// Burst histograms of byte count, packet count and duration, 8 classes by 8 bins of 64-bit counters.
// We keep the low four bits of every counter in flops and count carries per bin; a carry is flushed
// into the macro word by a read, add and write two cycles later, forwarding the result to a repeated bin.
// An AXI read takes the macro read port ahead of flushes and returns the word plus the carries still
// pending for that bin, joined to its low bits, all as of one clock edge.
module bseg_hist (
  input  logic              clk,
  input  logic              rst,
  input  logic              axi_rst,
  input  logic              hist_en,
  input  logic [3:0]        close_valid,
  input  logic [3:0][2:0]   close_class,
  input  logic [3:0][17:0]  close_bytes,
  input  logic [3:0][7:0]   close_packets,
  input  logic [3:0][19:0]  close_duration,
  input  logic              hist_req_toggle,
  input  logic [1:0]        hist_req_tag,
  input  logic [7:0]        hist_req_addr,
  output logic [1:0]        hist_rsp_tag,
  output logic [63:0]       hist_rsp_data,
  output logic              init_done
);

  localparam int HISTOGRAMS = 3;
  localparam int BINS = 64;

  // clamped log2 with a per-histogram offset
  function automatic logic [2:0] log_bin(input logic [19:0] value, input int offset);
    logic [2:0] bin;
    bin = 3'd0;
    for (int k = 1; k < 7; k++) begin
      if (value[offset + k]) begin
        bin = k[2:0];
      end
    end
    if ((value >> (offset + 7)) != 20'd0) begin
      bin = 3'd7;
    end
    return bin;
  endfunction

  // lowest set flag, as eight groups of eight
  function automatic logic [5:0] lowest_index(input logic [BINS-1:0] flags);
    logic [7:0] group_any;
    logic [7:0][2:0] member;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |flags[8*g +: 8];
      member[g] = 3'd0;
      for (int m = 7; m >= 0; m--) begin
        if (flags[8*g + m]) begin
          member[g] = m[2:0];
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[2:0];
      end
    end
    return {group, member[group]};
  endfunction

  // records to bin addresses
  // Lanes 0 and 2 close in one cycle and lanes 1 and 3 in the other, so lanes 0/1 share slot 0
  // and lanes 2/3 share slot 1.
  logic                                  hist_enable;
  logic [1:0]                            record_valid;
  logic [1:0][HISTOGRAMS-1:0][5:0]       record_address;
  logic [1:0]                            slot_lane;
  logic [1:0][2:0]                       slot_class;
  logic [1:0][17:0]                      slot_bytes;
  logic [1:0][7:0]                       slot_packets;
  logic [1:0][19:0]                      slot_duration;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_lane[s] = close_valid[2*s + 1];
      slot_class[s] = slot_lane[s] ? close_class[2*s + 1] : close_class[2*s];
      slot_bytes[s] = slot_lane[s] ? close_bytes[2*s + 1] : close_bytes[2*s];
      slot_packets[s] = slot_lane[s] ? close_packets[2*s + 1] : close_packets[2*s];
      slot_duration[s] = slot_lane[s] ? close_duration[2*s + 1] : close_duration[2*s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_enable <= 1'b0;
    end else begin
      hist_enable <= hist_en;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : slot
    always_ff @(posedge clk) begin
      if (rst) begin
        record_valid[s] <= 1'b0;
      end else begin
        record_valid[s] <= hist_enable & (close_valid[2*s] | close_valid[2*s + 1]);
      end
      record_address[s][0] <= {slot_class[s], log_bin({2'd0, slot_bytes[s]}, 6)};
      record_address[s][1] <= {slot_class[s], log_bin({12'd0, slot_packets[s]}, 0)};
      record_address[s][2] <= {slot_class[s], log_bin(slot_duration[s], 8)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(close_valid[0] && close_valid[1]));
      assert (!(close_valid[2] && close_valid[3]));
    end
  end

  // macro clear after reset
  logic [5:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_address <= 6'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 6'd1;
      init_done <= (init_address == 6'd63);
    end
  end

  // request edge and pipeline
  // An AXI reset loads 0 into the toggle history because the register block clears its toggle at the
  // same time; a core reset loads the current toggle, so neither reset makes a false edge.
  logic       toggle_seen;
  logic       request_edge;
  logic       request_valid;
  logic [1:0] request_tag;
  logic [7:0] request_address;
  logic       fetch_answer;
  logic [1:0] fetch_tag;
  logic [1:0] fetch_histogram;
  logic       sum_answer;
  logic [1:0] sum_tag;
  logic [1:0] sum_histogram;
  logic [3:0] sum_low;
  logic [59:0] update_value [HISTOGRAMS];
  logic [3:0]  answer_low [HISTOGRAMS];

  assign request_edge = hist_req_toggle ^ toggle_seen;

  always_ff @(posedge clk) begin
    if (axi_rst) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= hist_req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || axi_rst) begin
      request_valid <= 1'b0;
      fetch_answer <= 1'b0;
      sum_answer <= 1'b0;
      hist_rsp_tag <= 2'd0;
    end else begin
      request_valid <= request_edge;
      fetch_answer <= request_valid;
      sum_answer <= fetch_answer;
      if (sum_answer) begin
        hist_rsp_tag <= sum_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_edge) begin
      request_tag <= hist_req_tag;
      request_address <= hist_req_addr;
    end
    fetch_tag <= request_tag;
    fetch_histogram <= request_address[7:6];
    sum_tag <= fetch_tag;
    sum_histogram <= fetch_histogram;
    sum_low <= (fetch_histogram == 2'd3) ? 4'd0 : answer_low[fetch_histogram];
    if (sum_answer) begin
      hist_rsp_data <= (sum_histogram == 2'd3) ? 64'd0 : {update_value[sum_histogram], sum_low};
    end
  end

  // one histogram
  for (genvar h = 0; h < HISTOGRAMS; h++) begin : histogram
    logic [BINS-1:0][3:0] low_count;
    logic [BINS-1:0][1:0] pending;
    logic [BINS-1:0][1:0] pending_next;
    logic [BINS-1:0]      pending_any;
    logic [BINS-1:0]      pending_again;
    logic [BINS-1:0][3:0] low_next;
    logic [BINS-1:0]      carry;
    logic [BINS-1:0]      flush_grant;
    logic [5:0]           flush_bin;
    logic                 flush_enable;
    logic                 axi_read;
    logic [5:0]           operation_bin;

    logic                 fetch_flush;
    logic                 fetch_axi;
    logic [5:0]           fetch_bin;
    logic [1:0]           fetch_amount;
    logic                 forward_update;
    logic                 forward_written;
    logic                 update_write;
    logic [5:0]           update_bin;
    logic [59:0]          written_value;

    logic [63:0]          read_data;
    logic [59:0]          base;
    logic [1:0]           addend;
    logic                 write_enable;
    logic [5:0]           write_address;
    logic [63:0]          write_data;

    // low bits and carries
    always_comb begin
      for (int i = 0; i < BINS; i++) begin
        logic first;
        logic second;
        first = record_valid[0] && (record_address[0][h] == i[5:0]);
        second = record_valid[1] && (record_address[1][h] == i[5:0]);
        {carry[i], low_next[i]} = {1'b0, low_count[i]} + {4'd0, first} + {4'd0, second};
        pending_any[i] = (pending[i] != 2'd0);
        pending_again[i] = (pending[i] > 2'd1);
      end
    end

    // flush select, AXI first
    // A bin that carried again goes ahead of single carries. Plain lowest-first order lets a busy high
    // bin collect seven carries behind a backlog of the other 63 bins.
    assign axi_read = request_valid && (request_address[7:6] == h[1:0]);
    assign flush_bin = (|pending_again) ? lowest_index(pending_again) : lowest_index(pending_any);
    assign flush_enable = (|pending_any) && !axi_read;
    assign operation_bin = axi_read ? request_address[5:0] : flush_bin;

    always_comb begin
      for (int i = 0; i < BINS; i++) begin
        flush_grant[i] = flush_enable && (flush_bin == i[5:0]);
        pending_next[i] = (flush_grant[i] ? 2'd0 : pending[i]) + {1'b0, carry[i]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        low_count <= '0;
        pending <= '0;
      end else begin
        low_count <= low_next;
        pending <= pending_next;
      end
    end

    // pending count never wraps
    always_ff @(posedge clk) begin
      if (!rst) begin
        for (int i = 0; i < BINS; i++) begin
          assert (!(carry[i] && !flush_grant[i] && (pending[i] == 2'd3)));
        end
      end
    end

    // read, add, write
    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_flush <= 1'b0;
        update_write <= 1'b0;
      end else begin
        fetch_flush <= flush_enable;
        update_write <= fetch_flush;
      end
      fetch_axi <= axi_read;
      fetch_bin <= operation_bin;
      fetch_amount <= pending[flush_bin];
      forward_update <= fetch_flush && (fetch_bin == operation_bin);
      forward_written <= update_write && (update_bin == operation_bin);
      update_bin <= fetch_bin;
      update_value[h] <= base + {58'd0, addend};
      written_value <= update_value[h];
    end

    // An AXI read adds the carries pending after the edge that sampled its address.
    always_comb begin
      if (forward_update) begin
        base = update_value[h];
      end else if (forward_written) begin
        base = written_value;
      end else begin
        base = read_data[59:0];
      end
      addend = fetch_axi ? pending[fetch_bin] : fetch_amount;
      answer_low[h] = low_count[fetch_bin];
    end

    // macro ports
    assign write_enable = update_write || !init_done;
    assign write_address = init_done ? update_bin : init_address;
    assign write_data = init_done ? {4'd0, update_value[h]} : 64'd0;

    histogram_ram ram (
      .clk          (clk),
      .read_enable  (axi_read || flush_enable),
      .read_address (operation_bin),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data)
    );
  end

endmodule
