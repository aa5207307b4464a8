// Transaction-level reference model of the burst segmenter
package bseg_model_pkg;

  localparam int FLOWS = 1024;
  localparam int CLASSES = 8;
  localparam int BINS = 8;
  localparam int HISTOGRAMS = 3;
  localparam int COUNTERS = HISTOGRAMS * CLASSES * BINS;
  localparam int RING_DEPTH = 4;
  localparam bit [31:0] ID_VALUE = 32'h4253_4547;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0003;
  localparam bit [31:0] THRESHOLD_RESET = 32'd1000;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_CONFIG = 12'h00C;
  localparam bit [11:0] ADDR_THRESH = 12'h040;
  localparam bit [11:0] ADDR_HIST = 12'h800;

  // Load of one word into every histogram macro model at the next core clock edge. The bench
  // uses it to start a counter near 2^32, which no run of practical length reaches by counting.
  bit        hist_word_load = 1'b0;
  bit [5:0]  hist_word_address;
  bit [63:0] hist_word_value;

  // update outcomes
  localparam int DROPPED = 0;
  localparam int OPENED = 1;
  localparam int ACCUMULATED = 2;
  localparam int CLOSED = 3;

  typedef struct {
    bit [31:0] last;
    bit [31:0] start;
    bit [17:0] bytes;
    bit [7:0]  packets;
    bit [1:0]  head;
    bit [2:0]  fill;
    bit        open;
    bit [2:0]  burst_class;
  } flow_state_t;

  typedef bit [77:0] burst_record_t;

  // beat k of a collector response is response[k]
  typedef bit [4:0][127:0] response_t;

  function automatic bit [63:0] metadata(bit [9:0] flow, bit [31:0] timestamp, bit [13:0] length,
                                         bit [2:0] traffic_class);
    return {5'b0, traffic_class, length, flow, timestamp};
  endfunction

  function automatic bit [127:0] pack_state(flow_state_t state);
    bit [127:0] word;
    word = '0;
    word[31:0] = state.last;
    word[63:32] = state.start;
    word[81:64] = state.bytes;
    word[89:82] = state.packets;
    word[91:90] = state.head;
    word[94:92] = state.fill;
    word[95] = state.open;
    word[98:96] = state.burst_class;
    return word;
  endfunction

  function automatic bit [19:0] record_duration(burst_record_t record);
    return record[51:32];
  endfunction

  function automatic bit [17:0] record_bytes(burst_record_t record);
    return record[69:52];
  endfunction

  function automatic bit [7:0] record_packets(burst_record_t record);
    return record[77:70];
  endfunction

  // clamped log2 bins
  function automatic int msb_index(bit [31:0] value);
    int index;
    index = 0;
    for (int i = 0; i < 32; i++)
      if (value[i])
        index = i;
    return index;
  endfunction

  function automatic int bin_index(int histogram, bit [31:0] value);
    int offset;
    int bin;
    case (histogram)
      0: offset = 6;
      1: offset = 0;
      default: offset = 8;
    endcase
    bin = msb_index(value) - offset;
    if (bin < 0)
      bin = 0;
    if (bin > BINS - 1)
      bin = BINS - 1;
    return bin;
  endfunction

  function automatic int counter_index(int histogram, int traffic_class, int bin);
    return histogram * CLASSES * BINS + traffic_class * BINS + bin;
  endfunction

  function automatic bit [11:0] hist_address(int index, bit high);
    return ADDR_HIST + 12'(index * 8) + (high ? 12'd4 : 12'd0);
  endfunction

  function automatic bit is_hist_address(bit [11:0] address);
    return address >= 12'h800 && address <= 12'hDFF;
  endfunction

  function automatic int hist_counter_of(bit [11:0] address);
    return int'(address - ADDR_HIST) / 8;
  endfunction

  // a flow's state after a packet accepted in some cycle
  typedef struct {
    longint unsigned cycle;
    response_t       beats;
  } snapshot_t;

  // a request and the responses it may legally see
  class collector_request;
    int flow;
    longint unsigned cycle;
    response_t snapshots[$];
    response_t early_snapshots[$];
  endclass

  class bseg_model;
    flow_state_t state[FLOWS];
    burst_record_t ring[FLOWS][RING_DEPTH];
    bit [31:0] threshold[CLASSES];
    bit [31:0] ctrl;
    longint unsigned count[COUNTERS];
    longint unsigned count_base[COUNTERS];
    longint unsigned increments[COUNTERS][$];
    collector_request requests[$];
    longint unsigned packets_accepted;
    longint unsigned bursts_closed;
    snapshot_t history[FLOWS][$];
    longint unsigned bank_arrivals[4][$];

    // A request that waited 16 lane slots may leave out packets still queued, which were
    // accepted at most this many cycles before it.
    longint unsigned queue_window = 48;

    function new();
      reset_core();
      reset_axi();
    endfunction

    function void copy_from(bseg_model other);
      state = other.state;
      ring = other.ring;
      threshold = other.threshold;
      ctrl = other.ctrl;
    endfunction

    // resets
    function void reset_core();
      for (int f = 0; f < FLOWS; f++) begin
        state[f] = '{default: '0};
        for (int k = 0; k < RING_DEPTH; k++)
          ring[f][k] = '0;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] = 0;
        count_base[i] = 0;
        increments[i].delete();
      end
      for (int f = 0; f < FLOWS; f++)
        history[f].delete();
      for (int b = 0; b < 4; b++)
        bank_arrivals[b].delete();
      requests.delete();
    endfunction

    function void reset_axi();
      ctrl = CTRL_RESET;
      for (int c = 0; c < CLASSES; c++)
        threshold[c] = THRESHOLD_RESET;
    endfunction

    // register file
    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] mask;
      for (int b = 0; b < 4; b++)
        mask[b*8 +: 8] = {8{strobe[b]}};
      if (address == ADDR_CTRL)
        ctrl = ((ctrl & ~mask) | (data & mask)) & 32'h3;
      else if (address >= ADDR_THRESH && address < ADDR_THRESH + 12'h20 && address[1:0] == 2'b00)
        threshold[(address - ADDR_THRESH) >> 2] = (threshold[(address - ADDR_THRESH) >> 2] & ~mask) | (data & mask);
    endfunction

    // expected read data of every address but STATUS, CONFIG and the histogram window
    function bit [31:0] read_register(bit [11:0] address);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_CTRL)
        return ctrl;
      if (address >= ADDR_THRESH && address < ADDR_THRESH + 12'h20 && address[1:0] == 2'b00)
        return threshold[(address - ADDR_THRESH) >> 2];
      return '0;
    endfunction

    function bit seg_en();
      return ctrl[0];
    endfunction

    function bit hist_en();
      return ctrl[1];
    endfunction

    // packet update
    function int packet(bit [63:0] word, longint unsigned cycle, output burst_record_t record);
      bit [31:0] timestamp;
      bit [9:0] flow;
      bit [13:0] length;
      bit [2:0] traffic_class;
      bit [31:0] gap;
      bit [31:0] duration;
      bit close;
      int outcome;
      flow_state_t s;

      timestamp = word[31:0];
      flow = word[41:32];
      length = word[55:42];
      traffic_class = word[58:56];
      record = '0;
      packets_accepted++;
      bank_arrivals[flow[1:0]].push_back(cycle);
      while (bank_arrivals[flow[1:0]][0] + 256 < cycle)
        void'(bank_arrivals[flow[1:0]].pop_front());
      if (!seg_en())
        return DROPPED;

      s = state[flow];
      gap = timestamp - s.last;
      duration = timestamp - s.start;
      close = s.open && (gap > threshold[traffic_class] || gap >= 32'h10_0000 || duration >= 32'h10_0000
                         || {14'b0, s.bytes} + {18'b0, length} >= 32'h4_0000 || s.packets == 8'd255);

      if (close) begin
        bit [31:0] burst_duration;
        burst_duration = s.last - s.start;
        record = {s.packets, s.bytes, burst_duration[19:0], s.start};
        ring[flow][s.head] = record;
        s.head = s.head + 2'd1;
        if (s.fill < 3'd4)
          s.fill = s.fill + 3'd1;
        bursts_closed++;
        if (hist_en())
          count_record(record, s.burst_class, cycle);
      end

      if (!s.open || close) begin
        outcome = s.open ? CLOSED : OPENED;
        s.start = timestamp;
        s.last = timestamp;
        s.bytes = 18'(length);
        s.packets = 8'd1;
        s.burst_class = traffic_class;
        s.open = 1'b1;
      end else begin
        outcome = ACCUMULATED;
        s.last = timestamp;
        s.bytes = s.bytes + 18'(length);
        s.packets = s.packets + 8'd1;
      end
      state[flow] = s;
      remember(flow, cycle);

      foreach (requests[i])
        if (requests[i].flow == int'(flow))
          requests[i].snapshots.push_back(response(flow));
      return outcome;
    endfunction

    // histograms
    function void count_record(burst_record_t record, bit [2:0] traffic_class, longint unsigned cycle);
      int index;
      index = counter_index(0, traffic_class, bin_index(0, 32'(record_bytes(record))));
      count[index]++;
      increments[index].push_back(cycle);
      index = counter_index(1, traffic_class, bin_index(1, 32'(record_packets(record))));
      count[index]++;
      increments[index].push_back(cycle);
      index = counter_index(2, traffic_class, bin_index(2, 32'(record_duration(record))));
      count[index]++;
      increments[index].push_back(cycle);
    endfunction

    // counter loaded directly in its macro word
    function void load_counter(int index, longint unsigned value);
      count[index] = value;
      count_base[index] = value;
      increments[index].delete();
    endfunction

    // value of a counter from packets accepted before a cycle
    function longint unsigned count_before(int index, longint unsigned cycle);
      int low;
      int high;
      low = 0;
      high = increments[index].size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (increments[index][middle] < cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return count_base[index] + longint'(low);
    endfunction

    // collector
    function response_t response(int flow);
      response_t beats;
      flow_state_t s;
      s = state[flow];
      beats = '0;
      beats[0] = pack_state(s);
      for (int k = 0; k < RING_DEPTH; k++)
        if (k < int'(s.fill))
          beats[k + 1] = {50'b0, ring[flow][2'(int'(s.head) - int'(s.fill) + k)]};
      return beats;
    endfunction

    // recent states of a flow, with the newest one older than the window kept as a base
    function void remember(int flow, longint unsigned cycle);
      snapshot_t entry;
      entry.cycle = cycle;
      entry.beats = response(flow);
      history[flow].push_back(entry);
      while (history[flow].size() > 1 && history[flow][1].cycle + 256 < cycle)
        void'(history[flow].pop_front());
    endfunction

    function void request(int flow, longint unsigned cycle);
      collector_request r;
      bit base_found;
      r = new();
      r.flow = flow;
      r.cycle = cycle;
      r.snapshots.push_back(response(flow));
      base_found = 1'b0;
      for (int i = history[flow].size() - 1; i >= 0 && !base_found; i--) begin
        if (history[flow][i].cycle + queue_window < cycle) begin
          r.early_snapshots.push_front(history[flow][i].beats);
          base_found = 1'b1;
        end else begin
          r.early_snapshots.push_front(history[flow][i].beats);
        end
      end
      if (!base_found)
        r.early_snapshots.push_front(pack_empty());
      requests.push_back(r);
    endfunction

    function response_t pack_empty();
      flow_state_t empty;
      response_t beats;
      empty = '{default: '0};
      beats = '0;
      beats[0] = pack_state(empty);
      return beats;
    endfunction

    // packets of a bank accepted between two cycles
    function int arrivals(int bank, longint unsigned first, longint unsigned last);
      int total;
      total = 0;
      foreach (bank_arrivals[bank][i])
        if (bank_arrivals[bank][i] >= first && bank_arrivals[bank][i] <= last)
          total++;
      return total;
    endfunction

    // A response equals the flow after some prefix no shorter than at the request. A request
    // can leave out queued packets only if its bank had a packet ready in 16 slots, which needs
    // 16 packets of that bank around it.
    function bit match_response(response_t beats, output int flow, output response_t expected);
      collector_request r;
      flow = -1;
      expected = '0;
      if (requests.size() == 0)
        return 1'b0;
      r = requests.pop_front();
      flow = r.flow;
      expected = r.snapshots[r.snapshots.size() - 1];
      foreach (r.snapshots[i])
        if (r.snapshots[i] == beats)
          return 1'b1;
      if (arrivals(flow % 4, r.cycle > queue_window ? r.cycle - queue_window : 0, r.cycle + 32) >= 16)
        foreach (r.early_snapshots[i])
          if (r.early_snapshots[i] == beats)
            return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
