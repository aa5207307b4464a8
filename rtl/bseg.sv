// Per-flow burst segmenter
//
// Packets enter at the west edge, wait in one queue per bank and are folded into their flow's
// state by the bank's update lane, which reads and writes its own flow-state macro in alternate
// cycles. Closed bursts go to a four-deep ring per flow in the burst-list macros and to the
// histograms, and the collector returns a flow's state and ring on the east stream. Thresholds,
// enables and histogram reads sit in the register block on axi_clk.
module bseg #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic         md_valid,
  output logic         md_ready,
  input  logic [63:0]  md_data,

  input  logic         col_req_valid,
  output logic         col_req_ready,
  input  logic [9:0]   col_req_flow,

  output logic         col_tvalid,
  input  logic         col_tready,
  output logic [127:0] col_tdata,
  output logic         col_tlast,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int ENTRIES = QUEUE_DEPTH + 4;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  // Resets
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic core_rst;
  logic axi_rst;

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_sync(axi_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n_sync;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst <= !axi_rst_n_sync;
  end

  // Slot phase and readiness
  logic       phase;
  logic       core_ready;
  logic [3:0] lane_init_done;
  logic       hist_init_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      phase <= !phase;
      core_ready <= (&lane_init_done) && hist_init_done;
    end
  end

  // Register block
  logic            seg_en;
  logic            hist_en;
  logic [7:0][31:0] threshold;
  logic            hist_req_toggle;
  logic [1:0]      hist_req_tag;
  logic [7:0]      hist_req_addr;
  logic [1:0]      hist_rsp_tag;
  logic [63:0]     hist_rsp_data;

  bseg_csr #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) csr (
    .clk            (axi_clk),
    .rst            (axi_rst),
    .rst_n_sync     (axi_rst_n_sync),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .seg_en         (seg_en),
    .hist_en        (hist_en),
    .threshold      (threshold),
    .core_ready     (core_ready),
    .hist_req_toggle(hist_req_toggle),
    .hist_req_tag   (hist_req_tag),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_tag   (hist_rsp_tag),
    .hist_rsp_data  (hist_rsp_data)
  );

  // Ingress and queues
  logic [56:0]                 packet;
  logic [3:0]                  queue_push;
  logic [3:0]                  queue_pop;
  logic [3:0]                  queue_valid;
  logic [3:0][56:0]            queue_packet;
  logic [3:0][COUNT_WIDTH-1:0] queue_count;
  logic [3:0]                  direct_valid;
  logic [3:0]                  direct_take;
  logic [3:0]                  queue_blocked_next;

  bseg_ingress #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_n_sync        (core_rst_n_sync),
    .core_ready        (core_ready),
    .phase             (phase),
    .md_valid          (md_valid),
    .md_ready          (md_ready),
    .md_data           (md_data),
    .packet            (packet),
    .queue_push        (queue_push),
    .queue_count       (queue_count),
    .queue_pop         (queue_pop),
    .direct_valid      (direct_valid),
    .direct_take       (direct_take),
    .queue_blocked_next(queue_blocked_next)
  );

  // Lanes and flow-state macros
  logic [3:0]          lane_request;
  logic [7:0]          lane_index;
  logic [3:0]          lane_grant;
  logic [3:0]          state_valid;
  logic [3:0][98:0]    state_word;
  logic [3:0]          list_write;
  logic [3:0]          list_read;
  logic [3:0][9:0]     list_address;
  logic [3:0][77:0]    list_record;
  logic [3:0][2:0]     record_class;

  for (genvar b = 0; b < 4; b++) begin : bank
    logic         ram_enable;
    logic         ram_write;
    logic [7:0]   ram_address;
    logic [127:0] ram_write_data;
    logic [127:0] ram_read_data;

    bseg_queue #(
      .ENTRIES(ENTRIES),
      .WIDTH  (57)
    ) queue (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_enable(scan_en),
      .push       (queue_push[b]),
      .push_data  (packet),
      .pop        (queue_pop[b]),
      .head_valid (queue_valid[b]),
      .head_data  (queue_packet[b]),
      .count      (queue_count[b])
    );

    bseg_lane #(
      .BANK(b)
    ) lane (
      .clk               (core_clk),
      .rst               (core_rst),
      .phase             (phase),
      .seg_en            (seg_en),
      .threshold         (threshold),
      .queue_valid       (queue_valid[b]),
      .queue_packet      (queue_packet[b]),
      .queue_pop         (queue_pop[b]),
      .direct_valid      (direct_valid[b]),
      .direct_packet     (packet),
      .direct_take       (direct_take[b]),
      .queue_blocked_next(queue_blocked_next[b]),
      .collector_request (lane_request[b]),
      .collector_index   (lane_index),
      .collector_grant   (lane_grant[b]),
      .state_valid       (state_valid[b]),
      .state_word        (state_word[b]),
      .ram_enable        (ram_enable),
      .ram_write         (ram_write),
      .ram_address       (ram_address),
      .ram_write_data    (ram_write_data),
      .ram_read_data     (ram_read_data),
      .list_write        (list_write[b]),
      .list_read         (list_read[b]),
      .list_address      (list_address[b]),
      .list_record       (list_record[b]),
      .record_class      (record_class[b]),
      .init_done         (lane_init_done[b])
    );

    flow_state_ram flow_state (
      .clk       (core_clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_write_data),
      .read_data (ram_read_data)
    );
  end

  // Burst lists
  logic [1:0]       list_ram_enable;
  logic [1:0]       list_ram_write;
  logic [1:0][10:0] list_ram_address;
  logic [1:0][77:0] list_ram_write_data;
  logic [1:0][77:0] list_ram_read_data;
  logic             ring_valid;
  logic [1:0]       ring_slot;
  logic [77:0]      ring_data;

  bseg_list list (
    .clk           (core_clk),
    .rst           (core_rst),
    .lane_write    (list_write),
    .lane_read     (list_read),
    .lane_address  (list_address),
    .lane_record   (list_record),
    .ram_enable    (list_ram_enable),
    .ram_write     (list_ram_write),
    .ram_address   (list_ram_address),
    .ram_write_data(list_ram_write_data),
    .ram_read_data (list_ram_read_data),
    .ring_valid    (ring_valid),
    .ring_slot     (ring_slot),
    .ring_data     (ring_data)
  );

  for (genvar p = 0; p < 2; p++) begin : pair
    burst_list_ram burst_list (
      .clk       (core_clk),
      .enable    (list_ram_enable[p]),
      .write     (list_ram_write[p]),
      .address   (list_ram_address[p]),
      .write_data(list_ram_write_data[p]),
      .read_data (list_ram_read_data[p])
    );
  end

  // Histograms
  logic [3:0][17:0] close_bytes;
  logic [3:0][7:0]  close_packets;
  logic [3:0][19:0] close_duration;

  for (genvar b = 0; b < 4; b++) begin : record
    assign close_bytes[b] = list_record[b][69:52];
    assign close_packets[b] = list_record[b][77:70];
    assign close_duration[b] = list_record[b][51:32];
  end

  bseg_hist hist (
    .clk            (core_clk),
    .rst            (core_rst),
    .axi_rst        (axi_rst),
    .hist_en        (hist_en),
    .close_valid    (list_write),
    .close_class    (record_class),
    .close_bytes    (close_bytes),
    .close_packets  (close_packets),
    .close_duration (close_duration),
    .hist_req_toggle(hist_req_toggle),
    .hist_req_tag   (hist_req_tag),
    .hist_req_addr  (hist_req_addr),
    .hist_rsp_tag   (hist_rsp_tag),
    .hist_rsp_data  (hist_rsp_data),
    .init_done      (hist_init_done)
  );

  // Collector
  bseg_collector collector (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_n_sync      (core_rst_n_sync),
    .core_ready      (core_ready),
    .col_req_valid   (col_req_valid),
    .col_req_ready   (col_req_ready),
    .col_req_flow    (col_req_flow),
    .col_tvalid      (col_tvalid),
    .col_tready      (col_tready),
    .col_tdata       (col_tdata),
    .col_tlast       (col_tlast),
    .lane_request    (lane_request),
    .lane_index      (lane_index),
    .lane_grant      (lane_grant),
    .lane_state_valid(state_valid),
    .lane_state      (state_word),
    .ring_valid      (ring_valid),
    .ring_slot       (ring_slot),
    .ring_data       (ring_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Handshakes outside reset and initialization
  always_ff @(posedge core_clk) begin
    if (md_valid && md_ready) begin
      metadata_when_ready: assert (core_ready && core_rst_n_sync && !core_rst);
    end
    if (col_req_valid && col_req_ready) begin
      request_when_ready: assert (core_ready && core_rst_n_sync && !core_rst);
    end
  end

endmodule
