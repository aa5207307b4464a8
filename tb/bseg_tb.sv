// Self-checking testbench of bseg at its ports
`timescale 1ns/1ps

module bseg_tb;
  import bseg_model_pkg::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Counter reads are bounded below by the packets accepted this many core cycles before AR.
  localparam longint unsigned HIST_LAG = 160;

  // clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // metadata
  logic        md_valid = 1'b0;
  logic        md_ready;
  logic [63:0] md_data = '0;

  // collector
  logic         col_req_valid = 1'b0;
  logic         col_req_ready;
  logic [9:0]   col_req_flow = '0;
  logic         col_tvalid;
  logic         col_tready = 1'b0;
  logic [127:0] col_tdata;
  logic         col_tlast;

  // register port
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // scan
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bseg dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .md_valid     (md_valid),
    .md_ready     (md_ready),
    .md_data      (md_data),
    .col_req_valid(col_req_valid),
    .col_req_ready(col_req_ready),
    .col_req_flow (col_req_flow),
    .col_tvalid   (col_tvalid),
    .col_tready   (col_tready),
    .col_tdata    (col_tdata),
    .col_tlast    (col_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bseg_model model = new();
  bseg_model shadow = new();

  string test_name;
  int errors = 0;
  int queue_depth = 0;
  realtime period = 1.111;

  // clock generation
  // The AXI clock toggles on every core rising edge, so its rising edges coincide with every
  // other core rising edge and both clocks change in the same time step.
  initial begin
    real period_arg;
    realtime high_time;
    realtime low_time;
    if ($value$plusargs("period_ns=%f", period_arg))
      period = period_arg;
    high_time = $floor(period * 500.0 + 0.5) / 1000.0;
    low_time = period - high_time;
    forever begin
      #(low_time);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  // error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("MISMATCH at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // bench state
  longint unsigned cycle = 0;
  bit judged = 1'b0;
  int core_resets = 0;
  int axi_resets = 0;
  bit core_initializing = 1'b0;
  longint unsigned core_release_cycle = 0;
  longint unsigned last_busy_cycle = 0;
  longint unsigned last_ready_cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // metadata source
  typedef struct {
    bit        valid;
    bit [63:0] data;
  } md_item_t;

  md_item_t md_source[$];
  bit drivers_on = 1'b0;
  bit scramble = 1'b0;

  always @(posedge core_clk) begin
    md_item_t item;
    if (scramble) begin
      md_valid <= 1'($urandom);
      md_data <= {$urandom, $urandom};
      col_req_valid <= 1'($urandom);
      col_req_flow <= 10'($urandom);
      col_tready <= 1'($urandom);
    end else if (!drivers_on || !md_valid || md_ready) begin
      if (drivers_on && md_source.size() > 0) begin
        item = md_source.pop_front();
        md_valid <= item.valid;
        md_data <= item.data;
      end else begin
        md_valid <= 1'b0;
      end
    end
  end

  // collector request source, -1 for an idle cycle
  int col_req_source[$];
  int tready_percent = 100;
  int response_limit = 64;
  longint unsigned slowest_response = 0;

  always @(posedge core_clk) begin
    int flow;
    if (!scramble && (!drivers_on || !col_req_valid || col_req_ready)) begin
      if (drivers_on && col_req_source.size() > 0) begin
        flow = col_req_source.pop_front();
        col_req_valid <= flow >= 0;
        col_req_flow <= flow >= 0 ? 10'(flow) : 10'd0;
      end else begin
        col_req_valid <= 1'b0;
      end
    end
    if (drivers_on)
      col_tready <= $urandom_range(99) < tready_percent;
  end

  // AXI response backpressure
  int rready_percent = 100;
  int bready_percent = 100;

  always @(posedge axi_clk) begin
    if (scramble) begin
      axil_rready <= 1'($urandom);
      axil_bready <= 1'($urandom);
    end else if (drivers_on) begin
      axil_rready <= $urandom_range(99) < rready_percent;
      axil_bready <= $urandom_range(99) < bready_percent;
    end
  end

  // throughput window
  bit measuring = 1'b0;
  longint unsigned measured_cycles = 0;
  longint unsigned measured_packets = 0;

  // acceptance log for the single-bank runs
  bit logging = 1'b0;
  longint unsigned accept_log[$];

  // collector stream state
  response_t beats;
  int beat_count = 0;
  int responses = 0;
  bit stream_stalled = 1'b0;
  logic [127:0] stalled_data;
  logic stalled_last;
  int bank_accepts[4] = '{0, 0, 0, 0};
  longint unsigned request_cycles[$];
  longint unsigned last_beat_cycle = 0;
  bit tready_dropped = 1'b0;

  // core domain checks and model updates
  always @(posedge core_clk) begin
    burst_record_t record;
    int outcome;
    int flow;
    response_t expected;

    if (judged) begin
      if (!core_rst_n) begin
        if (md_ready)
          fail("md_ready high during core reset");
        if (col_req_ready)
          fail("col_req_ready high during core reset");
        if (col_tvalid)
          fail("col_tvalid high during core reset");
      end

      if (core_rst_n && core_initializing && (md_ready || col_req_ready)) begin
        if (cycle - core_release_cycle < 256)
          fail($sformatf("core ready %0d cycles after reset release, initialization takes 256",
                         cycle - core_release_cycle));
        core_initializing = 1'b0;
      end
      if (core_rst_n && core_initializing && cycle == core_release_cycle + 302)
        fail("initialization longer than 300 cycles");

      // response time bounds
      if (core_rst_n && request_cycles.size() > 0 && !col_tready)
        tready_dropped = 1'b1;
      if (core_rst_n && last_beat_cycle != 0 && cycle > last_beat_cycle + 4) begin
        if (!col_req_ready && request_cycles.size() == 0)
          fail("col_req_ready not back 4 cycles after a response");
        last_beat_cycle = 0;
      end
      if (!core_rst_n || core_initializing)
        last_busy_cycle = cycle;
      else
        last_ready_cycle = cycle;

      // collector request before a packet of the same cycle, which may count either way
      if (col_req_valid && col_req_ready) begin
        if (!core_rst_n || core_initializing)
          fail("collector request accepted while the core is in reset");
        if (model.requests.size() != 0)
          fail($sformatf("request for flow %0d taken before the last beat of the previous response",
                         col_req_flow));
        model.request(int'(col_req_flow), cycle);
        if (request_cycles.size() == 0)
          tready_dropped = !col_tready;
        request_cycles.push_back(cycle);
        last_beat_cycle = 0;
      end

      if (md_valid && md_ready) begin
        if (!core_rst_n || core_initializing)
          fail("packet accepted while the core is in reset");
        outcome = model.packet(md_data, cycle, record);
        bank_accepts[md_data[33:32]]++;
        if (logging)
          accept_log.push_back(cycle);
      end

      if (measuring && md_valid) begin
        measured_cycles++;
        if (md_ready)
          measured_packets++;
      end

      // stream
      if (stream_stalled && core_rst_n) begin
        if (!col_tvalid)
          fail("col_tvalid dropped before col_tready");
        else if (col_tdata !== stalled_data || col_tlast !== stalled_last)
          fail("col_tdata changed while stalled");
      end
      stream_stalled = core_rst_n && col_tvalid && !col_tready;
      stalled_data = col_tdata;
      stalled_last = col_tlast;

      if (core_rst_n && col_tvalid && col_tready) begin
        if (beat_count == 0 && model.requests.size() == 0)
          fail("collector beat without a request");
        if (col_tlast !== (beat_count == 4))
          fail($sformatf("col_tlast is %b on beat %0d", col_tlast, beat_count));
        beats[beat_count] = col_tdata;
        beat_count++;
        if (beat_count == 5) begin
          beat_count = 0;
          responses++;
          if (request_cycles.size() > 0) begin
            if (!tready_dropped && cycle - request_cycles[0] > slowest_response)
              slowest_response = cycle - request_cycles[0];
            if (!tready_dropped && cycle > request_cycles[0] + longint'(response_limit))
              fail($sformatf("response took %0d cycles with col_tready high, limit %0d", cycle - request_cycles[0],
                             response_limit));
            void'(request_cycles.pop_front());
          end
          last_beat_cycle = cycle;
          if (!model.match_response(beats, flow, expected))
            fail($sformatf("collector response for flow %0d: got %h expected %h", flow, beats, expected));
        end
      end
    end
  end

  // register port state
  typedef struct {
    bit [11:0] address;
    longint unsigned cycle;
    int core_resets;
    bit core_in_reset;
  } read_item_t;

  typedef struct {
    bit [31:0] data;
    bit [3:0]  strobe;
  } write_data_t;

  read_item_t read_pending[$];
  bit read_answered = 1'b0;
  bit write_answered = 1'b0;
  longint unsigned write_ready_cycle = 0;
  bit capture_undefined = 1'b0;
  bit [31:0] capture_high = 32'h0;
  bit [11:0] write_address_pending[$];
  write_data_t write_data_pending[$];
  longint unsigned hist_seen[COUNTERS];
  int reads_answered = 0;
  int slverr_count = 0;
  bit [31:0] last_read_data;
  bit [1:0] last_read_response;
  bit axi_r_stalled = 1'b0;
  bit axi_b_stalled = 1'b0;
  logic [33:0] stalled_r;
  logic [1:0] stalled_b;
  event read_accepted;

  // AXI domain checks
  always @(posedge axi_clk) begin
    read_item_t item;
    write_data_t write_data;
    bit [11:0] write_address;

    if (judged) begin
      if (!axi_rst_n) begin
        if (axil_awready || axil_wready || axil_arready)
          fail("AXI ready high during AXI reset");
        if (axil_bvalid || axil_rvalid)
          fail("AXI response valid during AXI reset");
      end

      if (axi_r_stalled && axi_rst_n && (!axil_rvalid || {axil_rresp, axil_rdata} !== stalled_r))
        fail("AXI read response changed before rready");
      if (axi_b_stalled && axi_rst_n && (!axil_bvalid || axil_bresp !== stalled_b))
        fail("AXI write response changed before bready");
      axi_r_stalled = axi_rst_n && axil_rvalid && !axil_rready;
      axi_b_stalled = axi_rst_n && axil_bvalid && !axil_bready;
      stalled_r = {axil_rresp, axil_rdata};
      stalled_b = axil_bresp;

      // one read and one write at a time
      if (axi_rst_n && axil_arready && read_pending.size() != 0)
        fail("arready high before the R handshake of the previous read");
      if (axi_rst_n && axil_awready && write_address_pending.size() != 0)
        fail("awready high before the B handshake of the previous write");
      if (axi_rst_n && axil_wready && write_data_pending.size() != 0)
        fail("wready high before the B handshake of the previous write");

      if (axil_arvalid && axil_arready) begin
        if (!axi_rst_n)
          fail("AR handshake during AXI reset");
        item.address = axil_araddr;
        item.cycle = cycle;
        item.core_resets = core_resets;
        item.core_in_reset = !core_rst_n;
        read_pending.push_back(item);
        -> read_accepted;
      end

      // answer time bounds, in core cycles
      if (axil_rvalid && axi_rst_n && !read_answered && read_pending.size() > 0) begin
        read_answered = 1'b1;
        if (cycle - read_pending[0].cycle > (is_hist_address(read_pending[0].address)
                                             && !read_pending[0].address[2] ? 64 : 16))
          fail($sformatf("read of %h answered after %0d core cycles", read_pending[0].address,
                         cycle - read_pending[0].cycle));
      end
      if (axil_bvalid && axi_rst_n && !write_answered && write_ready_cycle != 0) begin
        write_answered = 1'b1;
        if (cycle - write_ready_cycle > 16)
          fail($sformatf("write answered after %0d core cycles", cycle - write_ready_cycle));
      end

      if (axil_rvalid && axil_rready && axi_rst_n) begin
        read_answered = 1'b0;
        reads_answered++;
        last_read_data = axil_rdata;
        last_read_response = axil_rresp;
        if (read_pending.size() == 0) begin
          fail("AXI read response without a request");
        end else begin
          item = read_pending.pop_front();
          check_read(item);
        end
      end

      if (axil_awvalid && axil_awready)
        write_address_pending.push_back(axil_awaddr);
      if (axil_wvalid && axil_wready) begin
        write_data.data = axil_wdata;
        write_data.strobe = axil_wstrb;
        write_data_pending.push_back(write_data);
      end
      if (write_ready_cycle == 0 && write_address_pending.size() > 0 && write_data_pending.size() > 0)
        write_ready_cycle = cycle;
      if (axil_bvalid && axil_bready && axi_rst_n) begin
        write_answered = 1'b0;
        write_ready_cycle = 0;
        if (write_address_pending.size() == 0 || write_data_pending.size() == 0) begin
          fail("AXI write response without a write");
        end else begin
          write_address = write_address_pending.pop_front();
          write_data = write_data_pending.pop_front();
          if (axil_bresp !== OKAY)
            fail($sformatf("write to %h answered %b", write_address, axil_bresp));
          model.write_register(write_address, write_data.data, write_data.strobe);
        end
      end
    end
  end

  // expected read data
  function automatic void check_read(read_item_t item);
    longint unsigned lower;
    longint unsigned upper;
    longint unsigned start;
    bit [63:0] value;
    int index;
    bit expect_ready;
    bit expect_busy;

    // high word from the most recent low-word read
    if (is_hist_address(item.address) && item.address[2]) begin
      if (axil_rresp !== OKAY || (!capture_undefined && axil_rdata !== capture_high))
        fail($sformatf("high word at %h: %b %h, expected OKAY %h", item.address, axil_rresp, axil_rdata,
                       capture_high));
      return;
    end

    if (is_hist_address(item.address)) begin
      index = hist_counter_of(item.address);
      capture_undefined = axil_rresp !== OKAY;
      if (axil_rresp === SLVERR) begin
        slverr_count++;
        if (axil_rdata !== 32'h0)
          fail($sformatf("SLVERR read of %h returned data %h", item.address, axil_rdata));
        if (item.core_resets == core_resets && last_busy_cycle + 4 < item.cycle)
          fail($sformatf("histogram read of %h answered SLVERR with the core ready", item.address));
        return;
      end
      if (axil_rresp !== OKAY) begin
        fail($sformatf("histogram read of %h answered %b", item.address, axil_rresp));
        return;
      end
      if (item.core_in_reset)
        fail($sformatf("histogram read of %h accepted in core reset answered OKAY", item.address));
      if (item.core_resets != core_resets) begin
        capture_undefined = 1'b1;
        return;
      end
      start = item.cycle > HIST_LAG ? item.cycle - HIST_LAG : 0;
      lower = model.count_before(index, start);
      upper = model.count[index];

      // The window is far shorter than 2^32 counts, so at most one value in it has these low bits.
      value = {upper[63:32], axil_rdata};
      if (value > upper)
        value = {lower[63:32], axil_rdata};
      if (value < lower || value > upper)
        fail($sformatf("counter %h reads %h, model allows %0d to %0d", item.address, axil_rdata, lower, upper));
      if (value < hist_seen[index])
        fail($sformatf("counter %h went back from %0d to %0d", item.address, hist_seen[index], value));
      hist_seen[index] = value;
      capture_high = value[63:32];
      return;
    end

    if (axil_rresp !== OKAY)
      fail($sformatf("read of %h answered %b", item.address, axil_rresp));
    if (item.address == ADDR_STATUS) begin
      expect_ready = item.core_resets == core_resets && last_busy_cycle + 8 < item.cycle;
      expect_busy = item.core_in_reset || last_ready_cycle + 8 < item.cycle;
      if (expect_ready && axil_rdata !== 32'h1)
        fail($sformatf("STATUS reads %h with the core ready", axil_rdata));
      if (expect_busy && axil_rdata !== 32'h0)
        fail($sformatf("STATUS reads %h with the core in reset", axil_rdata));
    end else if (item.address == ADDR_CONFIG) begin
      if (queue_depth != 0 && axil_rdata !== 32'(queue_depth))
        fail($sformatf("CONFIG reads %h, expected %0d", axil_rdata, queue_depth));
      if (axil_rdata < 8 || axil_rdata > 16)
        fail($sformatf("CONFIG reads %h, outside 8 to 16", axil_rdata));
    end else if (axil_rdata !== model.read_register(item.address)) begin
      fail($sformatf("read of %h gives %h, expected %h", item.address, axil_rdata,
                     model.read_register(item.address)));
    end
  endfunction

  // AXI master
  // The simulator runs nonblocking assignments of initial-block code as blocking ones, so the
  // master drives its signals at the core falling edge and samples handshakes at the AXI rising edge.
  // tickets keep the channels first come, first served between threads
  int read_ticket = 0;
  int read_serving = 0;
  int write_ticket = 0;
  int write_serving = 0;

  function automatic bit axi_busy();
    return read_ticket != read_serving || write_ticket != write_serving;
  endfunction

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit done);
    int resets;
    int ticket;
    ticket = read_ticket++;
    while (read_serving != ticket)
      @(posedge axi_clk);
    if (!axi_rst_n)
      @(posedge axi_rst_n);
    else
      @(negedge core_clk);
    resets = axi_resets;
    done = 1'b0;
    data = '0;
    response = '0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets) begin
        read_serving++;
        return;
      end
      if (axil_arready)
        break;
    end
    @(negedge core_clk);
    if (axi_resets != resets) begin
      read_serving++;
      return;
    end
    axil_arvalid = 1'b0;
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets) begin
        read_serving++;
        return;
      end
      if (axil_rvalid && axil_rready)
        break;
    end
    data = axil_rdata;
    response = axil_rresp;
    done = 1'b1;
    read_serving++;
  endtask

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int order, input int lag, output bit [1:0] response, output bit done);
    int resets;
    int waited;
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    int ticket;
    ticket = write_ticket++;
    while (write_serving != ticket)
      @(posedge axi_clk);
    if (!axi_rst_n)
      @(posedge axi_rst_n);
    else
      @(negedge core_clk);
    resets = axi_resets;
    done = 1'b0;
    response = '0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    if (order != 2) begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
    end
    if (order != 1) begin
      axil_wdata = data;
      axil_wstrb = strobe;
      axil_wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_handshake = axil_awvalid && axil_awready;
      data_handshake = axil_wvalid && axil_wready;
      @(negedge core_clk);
      if (axi_resets != resets) begin
        write_serving++;
        return;
      end
      waited++;
      if (address_handshake) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (order == 1 && waited == lag + 1 && !data_done) begin
        axil_wdata = data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
      end
      if (order == 2 && waited == lag + 1 && !address_done) begin
        axil_awaddr = address;
        axil_awvalid = 1'b1;
      end
    end
    forever begin
      @(posedge axi_clk);
      if (axi_resets != resets) begin
        write_serving++;
        return;
      end
      if (axil_bvalid && axil_bready)
        break;
    end
    response = axil_bresp;
    done = 1'b1;
    write_serving++;
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0,
                           int lag = 0);
    bit [1:0] response;
    bit done;
    axi_write(address, data, strobe, order, lag, response, done);
    if (!done)
      fail($sformatf("write to %h not completed", address));
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit done;
    axi_read(address, data, response, done);
    if (!done)
      fail($sformatf("read of %h not completed", address));
  endtask

  // resets
  // A reset edge in the same time step as a clock edge is a race in a zero-delay simulation,
  // so both edges of a reset fall a fifth of a period after the caller's time.
  task automatic core_reset(int cycles);
    #(period / 5.0);
    core_rst_n = 1'b0;
    core_resets++;
    model.reset_core();
    beat_count = 0;
    stream_stalled = 1'b0;
    request_cycles.delete();
    last_beat_cycle = 0;
    for (int i = 0; i < COUNTERS; i++)
      hist_seen[i] = 0;
    #(cycles * period);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_initializing = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    #(period / 5.0);
    axi_rst_n = 1'b0;
    axi_resets++;
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    model.reset_axi();
    read_pending.delete();
    write_address_pending.delete();
    write_data_pending.delete();
    read_answered = 1'b0;
    write_answered = 1'b0;
    write_ready_cycle = 0;
    capture_undefined = 1'b0;
    capture_high = 32'h0;
    axi_r_stalled = 1'b0;
    axi_b_stalled = 1'b0;
    #(cycles * period);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_reset(int cycles);
    fork
      core_reset(cycles);
      axi_reset(cycles);
    join
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_core_ready();
    @(negedge core_clk);
    while (!core_rst_n || core_initializing)
      @(negedge core_clk);
  endtask

  task automatic wait_md_idle();
    @(negedge core_clk);
    while (md_source.size() > 0 || md_valid)
      @(negedge core_clk);
  endtask

  task automatic wait_collector_idle();
    @(negedge core_clk);
    while (col_req_source.size() > 0 || col_req_valid || model.requests.size() > 0 || beat_count != 0)
      @(negedge core_clk);
  endtask

  task automatic drain();
    wait_md_idle();
    wait_collector_idle();
    wait_cycles(200);
    while (axi_busy())
      @(negedge core_clk);
  endtask

  // Start from whatever state the design powers up in, with random inputs, then apply both
  // resets at their minimum length.
  task automatic start_block();
    bit [31:0] data;
    bit [1:0] response;
    scramble = 1'b1;
    repeat (12) begin
      @(negedge core_clk);
      axil_arvalid = $urandom_range(1);
      axil_araddr = 12'($urandom);
      axil_awvalid = $urandom_range(1);
      axil_awaddr = 12'($urandom);
      axil_wvalid = $urandom_range(1);
      axil_wdata = $urandom;
    end
    @(negedge core_clk);
    scramble = 1'b0;
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    @(negedge core_clk);
    judged = 1'b1;
    fork
      core_reset(4);
      axi_reset(4);
    join
    drivers_on = 1'b1;
    wait_core_ready();
    csr_read(ADDR_CONFIG, data, response);
    queue_depth = int'(data[7:0]);
    model.queue_window = longint'(2 * (queue_depth + 4) + 16);
    shadow.copy_from(model);
  endtask

  // stimulus
  function automatic void send(bit [9:0] flow, bit [31:0] timestamp, bit [13:0] length, bit [2:0] traffic_class);
    md_item_t item;
    item.valid = 1'b1;
    item.data = metadata(flow, timestamp, length, traffic_class);
    md_source.push_back(item);
  endfunction

  function automatic void send_idle(int count);
    md_item_t item;
    item.valid = 1'b0;
    item.data = '0;
    repeat (count)
      md_source.push_back(item);
  endfunction

  // send a packet and hold the rule to a hand-worked outcome
  function automatic void send_expect(bit [9:0] flow, bit [31:0] timestamp, bit [13:0] length,
                                      bit [2:0] traffic_class, int expected);
    burst_record_t record;
    int outcome;
    outcome = shadow.packet(metadata(flow, timestamp, length, traffic_class), 0, record);
    if (outcome != expected)
      fail($sformatf("model gives outcome %0d for flow %0d at %h, worked case says %0d", outcome, flow,
                     timestamp, expected));
    send(flow, timestamp, length, traffic_class);
  endfunction

  function automatic bit [13:0] random_length();
    if ($urandom_range(9) < 7)
      return 14'($urandom_range(64, 1500));
    return 14'($urandom_range(1501, 16383));
  endfunction

  function automatic void shuffle(ref int values[$]);
    int j;
    int swap;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = $urandom_range(i);
      swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  // One round over all 1,024 flows with the banks in strict rotation, so no bank is offered two
  // packets in two consecutive cycles. The order of flows within a bank is random.
  function automatic void send_rotation(ref bit [31:0] timestamp, input int max_step, input bit random_class,
                                        input bit [2:0] fixed_class);
    int local_order[4][$];
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 256; i++)
        local_order[b].push_back(i);
      shuffle(local_order[b]);
    end
    for (int i = 0; i < 256; i++)
      for (int b = 0; b < 4; b++) begin
        timestamp += 32'($urandom_range(max_step));
        send(10'({local_order[b][i], 2'(b)}), timestamp, random_length(),
             random_class ? 3'($urandom_range(7)) : fixed_class);
      end
  endfunction

  // histogram checks
  task automatic sweep_histograms(ref bit stop);
    bit [31:0] data;
    bit [1:0] response;
    for (int i = 0; i < COUNTERS && !stop; i++) begin
      csr_read(hist_address(i, 1'b0), data, response);
      csr_read(hist_address(i, 1'b1), data, response);
    end
  endtask

  task automatic check_histograms();
    bit [31:0] data;
    bit [1:0] response;
    for (int i = 0; i < COUNTERS; i++) begin
      csr_read(hist_address(i, 1'b0), data, response);
      if (response !== OKAY || data != model.count[i][31:0])
        fail($sformatf("counter %h drained reads %0d (%b), model %0d", hist_address(i, 1'b0), data, response,
                       model.count[i]));
      csr_read(hist_address(i, 1'b1), data, response);
      if (response !== OKAY || data != model.count[i][63:32])
        fail($sformatf("counter %h drained reads high word %h (%b), model %0d", hist_address(i, 1'b1), data,
                       response, model.count[i]));
    end
  endtask

  // collect one flow and wait for its response
  task automatic collect(int flow);
    col_req_source.push_back(flow);
    wait_collector_idle();
  endtask

  // End of run. After the drain every obligation still pending is judged under the strong view,
  // and the resets have dropped only those of their own domain under the weak view, as in
  // "Temporal Reasoning on Incomplete Paths", section 2. A histogram read stays strong at a
  // core reset because it belongs to the AXI domain.
  task automatic finish_run();
    drain();
    if (read_pending.size() != 0)
      fail($sformatf("%0d AXI reads never answered", read_pending.size()));
    if (write_address_pending.size() != 0 || write_data_pending.size() != 0)
      fail("AXI writes never answered");
    if (model.requests.size() != 0 || beat_count != 0)
      fail("collector requests never answered");
    $display("packets %0d, bursts closed %0d, responses %0d, AXI reads %0d (SLVERR %0d)",
             model.packets_accepted, model.bursts_closed, responses, reads_answered, slverr_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // workload
  task automatic test_workload();
    bit [31:0] timestamp;
    bit stop;
    longint unsigned figure;

    for (int c = 0; c < CLASSES; c++)
      csr_write(ADDR_THRESH + 12'(4 * c), 32'($urandom_range(600, 3000)));
    timestamp = 32'hFFFF_C000 + 32'($urandom_range(4095));
    for (int round = 0; round < 16; round++)
      send_rotation(timestamp, 3, 1'b1, 3'd0);
    tready_percent = 90;
    stop = 1'b0;

    fork
      begin
        while (model.packets_accepted < 2000)
          @(negedge core_clk);
        measuring = 1'b1;
        while (md_source.size() > 1000)
          @(negedge core_clk);
        measuring = 1'b0;
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop)
          sweep_histograms(stop);
      end
      begin
        while (!stop) begin
          wait_cycles($urandom_range(40, 120));
          if (col_req_source.size() == 0)
            col_req_source.push_back($urandom_range(FLOWS - 1));
        end
      end
    join

    figure = measured_cycles == 0 ? 0 : (measured_packets * 1000) / measured_cycles;
    $display("FIGURE packets_per_kilocycle %0d", figure);
    if (figure != 1000)
      fail($sformatf("%0d packets in %0d cycles with md_valid high", measured_packets, measured_cycles));

    drain();
    check_histograms();
    tready_percent = 70;
    for (int i = 0; i < 96; i++)
      col_req_source.push_back($urandom_range(FLOWS - 1));
    wait_collector_idle();
  endtask

  // single-bank run of twice the queue depth, in both phases, with a collector request at every offset
  task automatic test_single_bank();
    bit [31:0] timestamp;
    int run_length;
    int gap;

    run_length = 2 * queue_depth;
    timestamp = $urandom;
    // Offset -1 sends no request. Offsets below it send the request up to 12 cycles ahead of the
    // run, so the collector holds the lane while the run starts.
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -14; offset <= run_length; offset++) begin
        for (int bank = 0; bank < 4; bank++) begin
          wait_md_idle();
          wait_collector_idle();
          wait_cycles(40);
          if (offset < -1) begin
            col_req_source.push_back({$urandom_range(7), 2'(bank)});
            wait_cycles(-2 - offset);
          end
          while (cycle % 2 != longint'(phase))
            @(negedge core_clk);
          accept_log.delete();
          logging = 1'b1;
          for (int i = 0; i < run_length; i++) begin
            timestamp += 32'($urandom_range(0, 400));
            send(10'({8'($urandom_range(7)), 2'(bank)}), timestamp, random_length(), 3'($urandom_range(7)));
          end
          if (offset >= 0)
            fork
              begin
                wait_cycles(offset);
                col_req_source.push_back({$urandom_range(7), 2'(bank)});
              end
            join_none
          wait_md_idle();
          logging = 1'b0;
          gap = accept_log.size() == 0 ? 0 : int'(accept_log[accept_log.size() - 1] - accept_log[0]);
          if (accept_log.size() != run_length || gap != run_length - 1)
            fail($sformatf("bank %0d run with request at %0d in phase %0d took %0d cycles for %0d packets",
                           bank, offset, phase, gap + 1, accept_log.size()));
        end
      end
    end
    drain();
    for (int flow = 0; flow < 32; flow++)
      collect(flow);
    check_histograms();
  endtask

  // threshold, overflow and wrap edges
  task automatic edge_burst(bit [9:0] flow, ref bit [31:0] timestamp, input bit [2:0] traffic_class,
                            input int packets, input int bytes, input int duration);
    int remaining;
    int length;
    timestamp += 32'h10_0000;
    remaining = bytes;
    for (int p = 0; p < packets; p++) begin
      length = p == packets - 1 ? remaining : (remaining / (packets - p) > 16383 ? 16383 : remaining / (packets - p));
      send(flow, p == packets - 1 ? timestamp + 32'(duration) : timestamp, 14'(length), traffic_class);
      remaining -= length;
    end
    timestamp += 32'(duration);
  endtask

  task automatic test_edges();
    bit [31:0] timestamp;
    int edges[$];
    int edge_classes[$];
    bit [31:0] starts[$];
    bit [31:0] offsets[$];
    int outcome;

    csr_write(ADDR_THRESH + 12'h04, 32'hFFFF_FFFF);
    csr_write(ADDR_THRESH + 12'h08, 32'h0);
    csr_write(ADDR_THRESH + 12'h0C, 32'd100);
    for (int c = 4; c < CLASSES; c++)
      csr_write(ADDR_THRESH + 12'(4 * c), 32'hFFFF_FFFF);
    drain();
    shadow.copy_from(model);

    // gap equal to the threshold accumulates, one more closes
    send_expect(10'd1, 32'd1000, 14'd100, 3'd0, OPENED);
    send_expect(10'd1, 32'd2000, 14'd100, 3'd0, ACCUMULATED);
    send_expect(10'd1, 32'd3001, 14'd100, 3'd0, CLOSED);
    send_expect(10'd5, 32'd7000, 14'd10, 3'd2, OPENED);
    send_expect(10'd5, 32'd7000, 14'd10, 3'd2, ACCUMULATED);
    send_expect(10'd5, 32'd7001, 14'd10, 3'd2, CLOSED);

    // duration overflow and a gap of 2^20 at the largest threshold
    send_expect(10'd2, 32'h0100_0000, 14'd1, 3'd1, OPENED);
    send_expect(10'd2, 32'h010F_FFFF, 14'd1, 3'd1, ACCUMULATED);
    send_expect(10'd2, 32'h010F_FFFF, 14'd1, 3'd1, ACCUMULATED);
    send_expect(10'd2, 32'h0110_0000, 14'd1, 3'd1, CLOSED);
    send_expect(10'd2, 32'h0120_0000, 14'd1, 3'd1, CLOSED);
    send_expect(10'd2, 32'h012F_FFFF, 14'd1, 3'd1, ACCUMULATED);

    // byte overflow
    send_expect(10'd3, 32'd500, 14'd16383, 3'd1, OPENED);
    for (int i = 1; i < 16; i++)
      send_expect(10'd3, 32'd500, 14'd16383, 3'd1, ACCUMULATED);
    send_expect(10'd3, 32'd500, 14'd15, 3'd1, ACCUMULATED);
    send_expect(10'd3, 32'd501, 14'd1, 3'd1, CLOSED);
    send_expect(10'd3, 32'd502, 14'd0, 3'd1, ACCUMULATED);

    // packet count overflow, back to back on one flow
    send_expect(10'd4, 32'd900, 14'd1, 3'd4, OPENED);
    for (int i = 1; i < 255; i++)
      send_expect(10'd4, 32'd900 + 32'(i), 14'd1, 3'd4, ACCUMULATED);
    send_expect(10'd4, 32'd1200, 14'd1, 3'd4, CLOSED);

    // timestamp wrap: close, accumulate, and a gap of 2^32 + 100 ns that aliases to 100 ns
    send_expect(10'd6, 32'hFFFF_FC00, 14'd64, 3'd0, OPENED);
    send_expect(10'd6, 32'h0000_0400, 14'd64, 3'd0, CLOSED);
    send_expect(10'd7, 32'hFFFF_FF00, 14'd64, 3'd0, OPENED);
    send_expect(10'd7, 32'h0000_0100, 14'd64, 3'd0, ACCUMULATED);
    send_expect(10'd7, 32'h0000_1000, 14'd64, 3'd0, CLOSED);
    send_expect(10'd9, 32'd5000, 14'd64, 3'd0, OPENED);
    send_expect(10'd9, 32'd5100, 14'd64, 3'd0, ACCUMULATED);
    drain();

    // bypass: one flow and a neighbour of its bank back to back, closing and accumulating
    timestamp = 32'd20000;
    send_expect(10'd8, timestamp, 14'd200, 3'd3, OPENED);
    for (int i = 0; i < 12; i++) begin
      timestamp += i % 2 == 0 ? 32'd50 : 32'd500;
      send_expect(10'd8, timestamp, 14'(100 + i), 3'd3, i % 2 == 0 ? ACCUMULATED : CLOSED);
    end
    send_expect(10'd12, timestamp, 14'd300, 3'd3, OPENED);
    send_expect(10'd8, timestamp + 32'd400, 14'd300, 3'd3, CLOSED);
    send_expect(10'd12, timestamp + 32'd401, 14'd300, 3'd3, CLOSED);
    send_expect(10'd12, timestamp + 32'd402, 14'd300, 3'd3, ACCUMULATED);
    send_expect(10'd8, timestamp + 32'd403, 14'd300, 3'd3, ACCUMULATED);
    send_expect(10'd8, timestamp + 32'd404, 14'd300, 3'd3, ACCUMULATED);
    drain();
    for (int flow = 1; flow < 13; flow++)
      collect(flow);

    // duration overflow on every bank, read from the macro behind a neighbour, then through the bypass
    starts = '{32'h0200_0000, 32'hFFFC_0000};
    offsets = '{32'h0, 32'h8_0000, 32'hF_FFFF, 32'h10_0000};
    foreach (starts[s]) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 4; i++) begin
          outcome = i == 0 ? (s == 0 ? OPENED : CLOSED) : (i == 3 ? CLOSED : ACCUMULATED);
          send_expect(10'(24 + bank), starts[s] + offsets[i], 14'd1, 3'd1, outcome);
          send_expect(10'(28 + bank), starts[s] + offsets[i], 14'd1, 3'd1, outcome);
        end
        send_expect(10'(24 + bank), starts[s] + 32'h18_0000, 14'd1, 3'd1, ACCUMULATED);
        send_expect(10'(24 + bank), starts[s] + 32'h20_0000, 14'd1, 3'd1, CLOSED);
      end
      drain();
      for (int flow = 24; flow < 32; flow++)
        collect(flow);
    end

    // bin edges of every histogram, each histogram in turn on every bank so both record slots bin them
    timestamp = 32'h4000_0000;
    edge_classes = '{1, 2, 4, 6};
    for (int shift = 0; shift < 4; shift++) begin
      edges = '{127, 128, 255, 256, 511, 512, 1023, 1024, 2047, 2048, 4095, 4096, 8191, 8192, 262143, 0};
      foreach (edges[i])
        edge_burst(10'(16 + shift), timestamp, 3'(edge_classes[i % 4]), (edges[i] + 16382) / 16383 + 1, edges[i], 0);
      edges = '{1, 2, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255};
      foreach (edges[i])
        edge_burst(10'(16 + (shift + 1) % 4), timestamp, 3'(4 + i % 4), edges[i], edges[i], 0);
      edges = '{0, 511, 512, 1023, 1024, 2047, 2048, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 32768, 1048575};
      foreach (edges[i])
        edge_burst(10'(16 + (shift + 2) % 4), timestamp, 3'(i % 2 == 0 ? 1 : 5), 2, 128, edges[i]);
      timestamp += 32'h10_0000;
      for (int flow = 16; flow < 20; flow++)
        send(10'(flow), timestamp, 14'd1, 3'd1);
    end
    drain();
    for (int flow = 16; flow < 20; flow++)
      collect(flow);
    check_histograms();
  endtask

  // collector ordering, bypass, backpressure and a flood on one bank
  task automatic test_collector();
    bit [31:0] timestamp;
    longint unsigned start;
    longint unsigned accepted;
    int low_run;
    int longest_low;
    int flood_flows[$];

    csr_write(ADDR_THRESH, 32'd100);
    drain();

    // ring fill from 0 to 4 and wrapped, state word first and oldest record next
    timestamp = 32'd1000;
    for (int closes = 0; closes < 7; closes++) begin
      send(10'd40, timestamp, 14'd100, 3'd0);
      timestamp += 32'd1000;
      drain();
      collect(40);
    end

    // a request in each cycle around a closing packet of the same flow, bank otherwise idle
    for (int delay = 0; delay < 8; delay++) begin
      timestamp += 32'd1000;
      send(10'd44, timestamp, 14'(delay + 1), 3'd0);
      wait_cycles(delay);
      col_req_source.push_back(44);
      wait_collector_idle();
      wait_md_idle();
      wait_cycles(20);
    end
    for (int delay = 0; delay < 8; delay++) begin
      timestamp += 32'd1000;
      col_req_source.push_back(48);
      send(10'd48, timestamp, 14'(delay + 1), 3'd0);
      send(10'd48, timestamp + 32'd10, 14'(delay + 1), 3'd0);
      wait_collector_idle();
      wait_md_idle();
      wait_cycles(20);
    end

    // backpressure on the stream with traffic on every bank
    tready_percent = 30;
    for (int i = 0; i < 600; i++) begin
      timestamp += 32'($urandom_range(0, 60));
      send(10'($urandom_range(63)), timestamp, random_length(), 3'd0);
      if (i % 20 == 0)
        col_req_source.push_back($urandom_range(63));
    end
    drain();
    tready_percent = 100;

    // Requests against sparse traffic on each bank. A packet every fourth cycle leaves every other
    // slot of its lane free, so a request never waits the 16 slots that the 64-cycle bound allows for.
    response_limit = 64 - 32 + 4;
    for (int bank = 0; bank < 4; bank++)
      for (int parity = 0; parity < 2; parity++) begin
        drain();
        while (cycle % 2 != longint'(parity))
          @(negedge core_clk);
        slowest_response = 0;
        for (int i = 0; i < 160; i++) begin
          timestamp += 32'($urandom_range(0, 60));
          send(10'({8'($urandom_range(15)), 2'(bank)}), timestamp, random_length(), 3'd0);
          send_idle(3);
        end
        for (int i = 0; i < 8; i++) begin
          wait_cycles($urandom_range(30, 60));
          col_req_source.push_back({$urandom_range(15), 2'(bank)});
          wait_collector_idle();
        end
        $display("sparse traffic on bank %0d: slowest response %0d cycles", bank, slowest_response);
      end
    drain();
    response_limit = 64;

    // flood of requests on each bank with that bank's traffic at full rate
    for (int bank = 0; bank < 4; bank++) begin
      flood_flows.delete();
      for (int i = 0; i < 64; i++)
        flood_flows.push_back(i * 4 + bank);
      bank_accepts[bank] = 0;
      for (int i = 0; i < 1200; i++) begin
        timestamp += 32'($urandom_range(0, 20));
        send(10'(flood_flows[$urandom_range(63)]), timestamp, random_length(), 3'd0);
      end
      start = cycle;
      longest_low = 0;
      low_run = 0;
      while (md_source.size() > 0) begin
        @(negedge core_clk);
        if (col_req_source.size() == 0)
          col_req_source.push_back(flood_flows[$urandom_range(63)]);
        low_run = md_valid && !md_ready ? low_run + 1 : 0;
        if (low_run > longest_low)
          longest_low = low_run;
      end
      accepted = bank_accepts[bank];
      $display("flood: %0d packets of bank %0d in %0d cycles, md_ready low for up to %0d cycles, %0d responses",
               accepted, bank, cycle - start, longest_low, responses);
      if (accepted * 1000 < (cycle - start) * 350)
        fail($sformatf("bank %0d took %0d packets in %0d cycles under a collector flood", bank, accepted,
                       cycle - start));
      if (longest_low > 100)
        fail($sformatf("md_ready low for %0d cycles under a collector flood on bank %0d", longest_low, bank));
      drain();
    end

    // records beyond the fill count are zero after a core reset
    @(negedge core_clk);
    core_reset(4);
    wait_core_ready();
    send(10'd40, 32'd10, 14'd10, 3'd0);
    send(10'd40, 32'd5000, 14'd10, 3'd0);
    drain();
    collect(40);
    collect(41);
    collect(44);
    check_histograms();
  endtask

  // register map and histogram reads
  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] timestamp;
    bit stop;
    bit [11:0] unmapped[$];

    // reset values and unmapped space
    csr_read(ADDR_ID, data, response);
    csr_read(ADDR_CTRL, data, response);
    csr_read(ADDR_STATUS, data, response);
    csr_read(ADDR_CONFIG, data, response);
    for (int c = 0; c < CLASSES; c++)
      csr_read(ADDR_THRESH + 12'(4 * c), data, response);
    unmapped = '{12'h010, 12'h03C, 12'h060, 12'h100, 12'h7FC, 12'hE00, 12'hFFC};
    foreach (unmapped[i])
      csr_read(unmapped[i], data, response);

    // writes to read-only and unmapped space are ignored
    csr_write(ADDR_ID, 32'h1234_5678);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    csr_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    csr_write(12'h7FC, 32'hFFFF_FFFF);
    csr_write(12'h800, 32'hFFFF_FFFF);
    csr_read(ADDR_ID, data, response);
    csr_read(ADDR_CONFIG, data, response);
    csr_read(12'h7FC, data, response);

    // byte strobes and both orders of AW and W
    for (int s = 0; s < 16; s++) begin
      csr_write(ADDR_THRESH + 12'(4 * (s % 8)), $urandom, 4'(s), s % 3, s % 4);
      csr_read(ADDR_THRESH + 12'(4 * (s % 8)), data, response);
    end
    for (int order = 0; order < 3; order++)
      for (int lag = 0; lag < 4; lag++) begin
        csr_write(ADDR_CTRL, 32'(order + lag), 4'hF, order, lag);
        csr_read(ADDR_CTRL, data, response);
      end
    csr_write(ADDR_CTRL, 32'h3, 4'hE);
    csr_read(ADDR_CTRL, data, response);
    csr_write(ADDR_CTRL, 32'h3);

    // a read and a write outstanding together
    fork
      csr_write(ADDR_THRESH + 12'h1C, 32'd777, 4'hF, 1, 2);
      csr_read(ADDR_THRESH + 12'h18, data, response);
    join
    rready_percent = 60;
    bready_percent = 60;
    for (int c = 0; c < CLASSES; c++) begin
      csr_write(ADDR_THRESH + 12'(4 * c), 32'(2000 + c));
      csr_read(ADDR_THRESH + 12'(4 * c), data, response);
    end
    rready_percent = 100;
    bready_percent = 100;

    // segmentation and histograms disabled
    csr_write(ADDR_CTRL, 32'h0);
    drain();
    send(10'd20, 32'd100, 14'd64, 3'd0);
    send(10'd20, 32'd90000, 14'd64, 3'd0);
    drain();
    collect(20);
    csr_write(ADDR_CTRL, 32'h1);
    drain();
    send(10'd21, 32'd100, 14'd64, 3'd0);
    send(10'd21, 32'd90000, 14'd64, 3'd0);
    drain();
    collect(21);
    check_histograms();
    csr_write(ADDR_CTRL, 32'h3);

    // reads in every cycle during closing traffic on every flow
    for (int c = 0; c < CLASSES; c++)
      csr_write(ADDR_THRESH + 12'(4 * c), 32'd0);
    drain();
    timestamp = $urandom;
    for (int round = 0; round < 4; round++)
      send_rotation(timestamp, 2, 1'b1, 3'd0);
    stop = 1'b0;
    rready_percent = 80;
    fork
      begin
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          csr_read(hist_address($urandom_range(COUNTERS - 1), 1'b0), data, response);
          if ($urandom_range(3) == 0)
            csr_read(hist_address($urandom_range(COUNTERS - 1), 1'b1), data, response);
        end
      end
    join
    rready_percent = 100;

    // reads of counters that carry every few cycles
    // Bursts of one 100-byte packet in class 0 land in bin 0 of class 0 of every histogram, so
    // reads of those three counters meet the write-back of their own carries. A quarter of the
    // packets are of class 1, which moves the carries across banks and so across both phases.
    for (int i = 0; i < 6144; i++) begin
      timestamp += 32'($urandom_range(1, 2));
      send(10'({8'($urandom_range(255)), 2'(i % 4)}), timestamp, 14'd100, $urandom_range(3) == 0 ? 3'd1 : 3'd0);
    end
    stop = 1'b0;
    fork
      begin
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop)
          for (int h = 0; h < HISTOGRAMS && !stop; h++) begin
            wait_cycles($urandom_range(3));
            csr_read(hist_address(counter_index(h, 0, 0), 1'b0), data, response);
          end
      end
    join
    drain();
    check_histograms();
  endtask

  // every packet closes a burst while the AXI side sweeps every counter
  task automatic test_saturate();
    bit [31:0] timestamp;
    bit stop;
    longint unsigned figure;

    for (int c = 0; c < CLASSES; c++)
      csr_write(ADDR_THRESH + 12'(4 * c), 32'd500);
    drain();
    timestamp = $urandom;
    for (int round = 0; round < 12; round++)
      send_rotation(timestamp, 2, 1'b1, 3'd0);
    stop = 1'b0;
    fork
      begin
        while (model.packets_accepted < 1500)
          @(negedge core_clk);
        measuring = 1'b1;
        while (md_source.size() > 500)
          @(negedge core_clk);
        measuring = 1'b0;
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop)
          sweep_histograms(stop);
      end
    join
    figure = measured_cycles == 0 ? 0 : (measured_packets * 1000) / measured_cycles;
    $display("saturating workload: %0d packets in %0d cycles, %0d bursts closed", measured_packets,
             measured_cycles, model.bursts_closed);
    if (figure != 1000)
      fail($sformatf("saturating workload takes %0d packets per 1000 cycles", figure));
    drain();
    check_histograms();

    // pairs of carries in one cycle, a bin of each class against bin 0 of class 0, with reads going on
    for (int c = 0; c < CLASSES; c++)
      csr_write(ADDR_THRESH + 12'(4 * c), 32'h000F_FFFF);
    drain();
    stop = 1'b0;
    fork
      begin
        for (int c = 0; c < CLASSES; c++)
          send_carry_pairs(timestamp, 3'(c), (c + 2) % BINS, (c + 6) % BINS);
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop)
          sweep_histograms(stop);
      end
    join

    // every counter carries, with reads going on
    timestamp += 32'h0020_0000;
    stop = 1'b0;
    fork
      begin
        send_every_bin(timestamp);
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop)
          sweep_histograms(stop);
      end
    join
    drain();
    check_histograms();
  endtask

  // Flow 512 + 8k + c closes sixteen bursts in bin k of class c in all three histograms: 2^k packets
  // of 96 bytes spread over 3 x 2^(k+7) ns. Bin 7 of the packet histogram needs 128-packet bursts,
  // so this takes about 33,000 packets. The flows send in turn, which keeps every bank busy.
  function automatic void send_every_bin(ref bit [31:0] timestamp);
    bit [31:0] times[BINS * CLASSES][$];
    bit [31:0] start;
    int packets;
    int duration;
    bit sent;

    for (int k = 0; k < BINS; k++)
      for (int c = 0; c < CLASSES; c++) begin
        packets = 1 << k;
        duration = k == 0 ? 0 : 3 << (k + 7);
        for (int burst = 0; burst < 16; burst++) begin
          start = timestamp + 32'(burst) * 32'h0020_0000;
          for (int p = 0; p < packets; p++)
            times[k * CLASSES + c].push_back(start + 32'(k == 0 ? 0 : p * duration / (packets - 1)));
        end
        times[k * CLASSES + c].push_back(timestamp + 32'h0200_0000);
      end

    sent = 1'b1;
    while (sent) begin
      sent = 1'b0;
      for (int i = 0; i < BINS * CLASSES; i++)
        if (times[i].size() > 0) begin
          send(10'(512 + i), times[i].pop_front(), 14'd96, 3'(i % CLASSES));
          sent = 1'b1;
        end
    end
    timestamp += 32'h0200_0000;
  endfunction

  // Two-packet bursts of flows in banks 0 and 2 close in the same cycles, in record slots 0 and 1,
  // so the chosen bins and bin 0 of class 0 carry together once their low counts line up. Bank 2
  // closes one burst more per round, which moves its count against the other by one, so sixteen
  // rounds line them up from any start. Idle cycles between rounds keep the two lanes in step.
  function automatic void send_carry_pairs(ref bit [31:0] timestamp, input bit [2:0] traffic_class,
                                           input int bytes_bin, input int duration_bin);
    int length;
    int duration;
    length = bytes_bin == 0 ? 32 : 3 << (bytes_bin + 4);
    duration = duration_bin == 0 ? 100 : 3 << (duration_bin + 7);
    for (int round = 0; round < 18; round++) begin
      timestamp += 32'h0020_0000;
      for (int i = 0; i < 17; i++) begin
        if (i < 16)
          send(10'(4 * i), timestamp, 14'(length), traffic_class);
        send(10'(4 * i + 2), timestamp, 14'd16, 3'd0);
      end
      send_idle(8);
      for (int i = 0; i < 17; i++) begin
        if (i < 16)
          send(10'(4 * i), timestamp + 32'(duration), 14'(length), traffic_class);
        send(10'(4 * i + 2), timestamp + 32'd100, 14'd16, 3'd0);
      end
      send_idle(8);
    end
  endfunction

  // counters across 2^32
  // Bin 0 of class 5 starts 48 counts below 2^32 in all three histograms, by a direct load of its
  // macro word, and 100 one-packet bursts of class 5 carry it across. The low flops are zero after
  // the reset, so the counter equals the loaded word times 16.
  task automatic read_high_word(int index, bit [31:0] expected);
    bit [31:0] data;
    bit [1:0] response;
    csr_read(hist_address(index, 1'b1), data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("high word at %h reads %h (%b), expected %h", hist_address(index, 1'b1), data, response,
                     expected));
  endtask

  task automatic read_low_word(int index, bit [31:0] expected);
    bit [31:0] data;
    bit [1:0] response;
    csr_read(hist_address(index, 1'b0), data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("low word at %h reads %h (%b), expected %h", hist_address(index, 1'b0), data, response,
                     expected));
  endtask

  task automatic test_high_word();
    bit [63:0] start_value;
    bit [63:0] end_value;
    bit [31:0] timestamp;
    bit [31:0] data;
    bit [1:0] response;
    bit stop;
    int wide[HISTOGRAMS];

    start_value = 64'h0000_0000_FFFF_FFD0;
    end_value = start_value + 64'd100;
    for (int h = 0; h < HISTOGRAMS; h++)
      wide[h] = counter_index(h, 5, 0);

    // direct load
    drain();
    @(negedge core_clk);
    hist_word_address = 6'(wide[0] % 64);
    hist_word_value = start_value >> 4;
    hist_word_load = 1'b1;
    @(negedge core_clk);
    hist_word_load = 1'b0;
    for (int h = 0; h < HISTOGRAMS; h++)
      model.load_counter(wide[h], start_value);

    // both orders before any count
    read_high_word(wide[0], 32'h0);
    read_low_word(wide[0], start_value[31:0]);
    read_high_word(wide[0], 32'h0);

    // reads that meet the carries into the high word
    timestamp = 32'h0001_0000;
    for (int p = 0; p < 26; p++)
      for (int f = 0; f < 4; f++)
        send(10'(40 + f), timestamp + 32'(p * 2000 + f), 14'd64, 3'd5);
    stop = 1'b0;
    fork
      begin
        wait_md_idle();
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          csr_read(hist_address(wide[$urandom_range(HISTOGRAMS - 1)], 1'b0), data, response);
          csr_read(hist_address(wide[$urandom_range(HISTOGRAMS - 1)], 1'b1), data, response);
        end
      end
    join
    drain();

    // low then high, high then low
    for (int h = 0; h < HISTOGRAMS; h++) begin
      read_low_word(wide[h], end_value[31:0]);
      read_high_word(wide[h], end_value[63:32]);
      read_high_word(wide[h], end_value[63:32]);
      read_low_word(wide[h], end_value[31:0]);
      read_high_word(wide[h], end_value[63:32]);
    end

    // the capture follows the most recent low word, of whichever counter
    read_low_word(counter_index(0, 0, 0), 32'h0);
    read_high_word(wide[0], 32'h0);
    read_low_word(wide[1], end_value[31:0]);

    // An AXI reset clears the capture, so the high word reads 0 until the next low-word read.
    axi_reset(4);
    wait_cycles(8);
    read_high_word(wide[1], 32'h0);
    read_low_word(wide[1], end_value[31:0]);
    read_high_word(wide[1], end_value[63:32]);

    // A core reset keeps the capture and clears the counter.
    core_reset(4);
    wait_core_ready();
    read_high_word(wide[2], end_value[63:32]);
    read_low_word(wide[2], 32'h0);
    read_high_word(wide[2], 32'h0);
    check_histograms();
  endtask

  // background traffic for the reset runs
  bit background = 1'b0;
  bit [31:0] background_time = 32'd0;

  task automatic run_background();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    background = 1'b1;
    fork
      while (background) begin
        @(negedge core_clk);
        if (md_source.size() < 4) begin
          background_time += 32'($urandom_range(0, 30));
          if ($urandom_range(7) == 0)
            send_idle(1);
          else
            send(10'($urandom_range(63)), background_time, random_length(), 3'($urandom_range(3)));
        end
      end
      while (background) begin
        wait_cycles($urandom_range(30, 90));
        if (col_req_source.size() == 0 && background)
          col_req_source.push_back($urandom_range(63));
      end
      while (background) begin
        if ($urandom_range(3) == 0)
          axi_read(ADDR_STATUS, data, response, done);
        else
          axi_read(hist_address($urandom_range(COUNTERS - 1), 1'($urandom_range(1))), data, response, done);
      end
    join_none
  endtask

  // resets alone, together, at minimum length, in mid-traffic
  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    int old_responses;

    csr_write(ADDR_THRESH + 12'h10, 32'd50);

    // STATUS and counter reads whose AR handshake falls in each of the first cycles of a core reset
    for (int offset = 0; offset < 12; offset++) begin
      send(10'(offset), 32'(offset * 4000), 14'd64, 3'd0);
      send(10'(offset), 32'(offset * 4000 + 2000), 14'd64, 3'd0);
      drain();
      if (offset >= 6)
        @(posedge axi_clk);
      @(negedge core_clk);
      fork
        axi_read(offset % 2 == 0 ? ADDR_STATUS : hist_address(0, 1'b0), data, response, done);
      join_none
      wait_cycles(offset / 2 % 3);
      core_reset(4);
      wait_core_ready();
      csr_read(ADDR_STATUS, data, response);
      if (data !== 32'h1)
        fail($sformatf("STATUS reads %h after initialization", data));
    end

    run_background();
    wait_cycles(400);

    // core reset alone, then a packet, a request and a histogram read in the first cycle after it
    @(negedge core_clk);
    core_reset(4);
    col_req_source.push_back(3);
    fork
      begin
        axi_read(hist_address(9, 1'b0), data, response, done);
        if (!done || response !== SLVERR)
          fail($sformatf("histogram read during core initialization answered %b", response));
      end
    join_none
    wait_cycles(20);
    csr_read(ADDR_THRESH + 12'h10, data, response);
    if (data !== 32'd50)
      fail("core reset changed a threshold");
    wait_core_ready();
    wait_cycles(400);

    // core reset in mid-response cuts it without col_tlast
    background = 1'b0;
    wait_cycles(10);
    drain();
    tready_percent = 0;
    col_req_source.push_back(5);
    wait_cycles(40);
    tready_percent = 100;
    while (beat_count < 2)
      @(negedge core_clk);
    tready_percent = 0;
    wait_cycles(4);
    if (beat_count == 0 || beat_count == 5)
      fail("response was not cut in the middle");
    core_reset(4);
    tready_percent = 100;
    old_responses = responses;
    wait_core_ready();
    wait_cycles(50);
    if (responses != old_responses)
      fail("a response completed after a core reset cut it");
    run_background();
    wait_cycles(300);

    // AXI reset alone, with traffic going on and a read in the first cycle after it
    csr_write(ADDR_CTRL, 32'h3);
    fork
      axi_read(hist_address(17, 1'b0), data, response, done);
    join_none
    @(read_accepted);
    @(negedge core_clk);
    axi_reset(4);
    fork
      csr_write(ADDR_THRESH + 12'h14, THRESHOLD_RESET, 4'hF, 2, 1);
      csr_read(ADDR_THRESH + 12'h10, data, response);
    join
    if (data !== THRESHOLD_RESET)
      fail($sformatf("AXI reset left threshold 4 at %0d", data));
    csr_read(ADDR_CTRL, data, response);
    csr_read(hist_address(17, 1'b1), data, response);
    wait_cycles(100);

    // class 4 now uses the reset threshold
    send(10'd200, background_time, 14'd64, 3'd4);
    send(10'd200, background_time + 32'd500, 14'd64, 3'd4);
    send(10'd200, background_time + 32'd2000, 14'd64, 3'd4);
    wait_cycles(200);

    // both together at minimum length, then each at random lengths and overlapping
    @(negedge core_clk);
    both_reset(4);
    csr_read(ADDR_CTRL, data, response);
    wait_core_ready();
    wait_cycles(300);
    for (int i = 0; i < 3; i++) begin
      @(negedge core_clk);
      #(period * $urandom_range(0, 2) / 10.0);
      core_reset($urandom_range(4, 30));
      wait_cycles($urandom_range(50, 400));
      @(negedge core_clk);
      axi_reset($urandom_range(4, 30));
      wait_cycles($urandom_range(50, 200));
    end
    fork
      core_reset(40);
      begin
        wait_cycles(10);
        axi_reset(8);
      end
    join
    wait_core_ready();
    wait_cycles(300);

    background = 1'b0;
    wait_cycles(10);
    drain();
    check_histograms();
    for (int flow = 0; flow < 128; flow += 5)
      col_req_source.push_back(flow);
    col_req_source.push_back(200);
    wait_collector_idle();
  endtask

  // a reset in each cycle of a histogram read crossing between the clocks
  task automatic fill_histograms(bit [31:0] base);
    for (int burst = 0; burst < 10; burst++)
      for (int flow = 0; flow < 8; flow++)
        if (burst <= flow + 1)
          for (int p = 0; p <= flow % 3; p++)
            send(10'(flow), base + 32'(burst * 5000 + p), 14'(64 << flow), 3'(flow));
  endtask

  function automatic int nonzero_counter(int pick);
    int found[$];
    for (int i = 0; i < COUNTERS; i++)
      if (model.count[i] != 0)
        found.push_back(i);
    if (found.size() == 0)
      return pick % COUNTERS;
    return found[pick % found.size()];
  endfunction

  task automatic test_reset_transfer();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    int index;
    bit [31:0] expected;
    bit [31:0] base;

    // Kind 3 is a core reset with rready held low, so an answer taken before the reset must stay
    // OKAY and unchanged on the R channel across it.
    base = 32'h0100_0000;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < (kind == 3 ? 20 : 14); offset++) begin
        if (kind != 1 || offset == 0) begin
          base += 32'h0010_0000;
          fill_histograms(base);
          drain();
        end
        index = nonzero_counter(offset * 5);
        expected = 32'(model.count[index]);
        if (kind == 3) begin
          rready_percent = 0;
          wait_cycles(4);
        end
        fork
          begin
            axi_read(hist_address(index, 1'b0), data, response, done);
            if (kind == 0 || kind == 3) begin
              if (!done)
                fail("histogram read lost at a core reset");
              else if (response === OKAY && data !== expected)
                fail($sformatf("read cut by a core reset gives %0d, expected %0d", data, expected));
              else if (offset == 0 && response !== SLVERR)
                fail("histogram read cut by a core reset at its handshake answered OKAY");
            end
          end
        join_none
        @(read_accepted);
        repeat (offset)
          @(posedge core_clk);
        #(period / 4.0);
        case (kind)
          1: axi_reset(4);
          2: both_reset(4);
          default: core_reset(4);
        endcase
        if (kind == 3) begin
          wait_cycles(6);
          rready_percent = 100;
        end
        if (kind != 1) begin
          wait_core_ready();
          fill_histograms(base + 32'h0008_0000);
          drain();
        end

        // back-to-back reads of counters that differ
        for (int i = 0; i < 4; i++) begin
          index = nonzero_counter(offset + i * 7);
          csr_read(hist_address(index, 1'b0), data, response);
          if (response !== OKAY || longint'(data) != model.count[index])
            fail($sformatf("read %0d after reset kind %0d offset %0d gives %0d (%b), model %0d", i, kind, offset,
                           data, response, model.count[index]));
        end
        csr_read(hist_address(index, 1'b1), data, response);
        wait_cycles(8);
      end
    end
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = 400_000.0;
    #(limit);
    $display("BENCH FAIL: watchdog at cycle %0d, test %s", cycle, test_name);
    $finish;
  end

  // run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < COUNTERS; i++)
      hist_seen[i] = 0;

    start_block();
    $display("test %s, queue depth %0d", test_name, queue_depth);
    case (test_name)
      "workload": test_workload();
      "single_bank": test_single_bank();
      "edges": test_edges();
      "collector": test_collector();
      "axi": test_axi();
      "saturate": test_saturate();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "high_word": test_high_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
