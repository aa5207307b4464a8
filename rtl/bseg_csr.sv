// AXI4-Lite register block: enables, thresholds, status and the histogram window.
// A write completes once both its address and data are held, and a read decodes its registered address
// a cycle after the handshake. A low-word histogram read is sent to the core as a toggle with a tag and
// waits for the answer with that tag; the high word of that answer is kept for the following read.
module bseg_csr #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_n_sync,

  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  output logic              seg_en,
  output logic              hist_en,
  output logic [7:0][31:0]  threshold,
  input  logic              core_ready,
  output logic              hist_req_toggle,
  output logic [1:0]        hist_req_tag,
  output logic [7:0]        hist_req_addr,
  input  logic [1:0]        hist_rsp_tag,
  input  logic [63:0]       hist_rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h4253_4547;
  localparam logic [31:0] THRESHOLD_RESET = 32'd1000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write channel
  logic        aw_ready;
  logic        w_ready;
  logic        aw_held;
  logic        w_held;
  logic        b_valid;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_commit;

  assign axil_awready = aw_ready & rst_n_sync;
  assign axil_wready = w_ready & rst_n_sync;
  assign axil_bvalid = b_valid & rst_n_sync;
  assign axil_bresp = OKAY;
  assign write_commit = aw_held && w_held && !b_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_held <= 1'b1;
      end else if (write_commit) begin
        aw_held <= 1'b0;
      end

      if (axil_wvalid && axil_wready) begin
        w_held <= 1'b1;
      end else if (write_commit) begin
        w_held <= 1'b0;
      end

      if (write_commit) begin
        b_valid <= 1'b1;
      end else if (axil_bready) begin
        b_valid <= 1'b0;
      end

      // one write outstanding
      if (axil_awvalid && axil_awready) begin
        aw_ready <= 1'b0;
      end else if (!aw_held && !b_valid) begin
        aw_ready <= 1'b1;
      end

      if (axil_wvalid && axil_wready) begin
        w_ready <= 1'b0;
      end else if (!w_held && !b_valid) begin
        w_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      write_address <= axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // control registers
  logic [31:0] write_mask;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_en <= 1'b1;
      hist_en <= 1'b1;
    end else if (write_commit && (write_address[11:2] == 10'h001) && write_strobe[0]) begin
      seg_en <= write_data[0];
      hist_en <= write_data[1];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : class_threshold
    always_ff @(posedge clk) begin
      if (rst) begin
        threshold[c] <= THRESHOLD_RESET;
      end else if (write_commit && (write_address[11:2] == 10'(16 + c))) begin
        threshold[c] <= (threshold[c] & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  // read channel
  logic        ar_ready;
  logic        r_valid;
  logic        read_decode;
  logic        read_wait;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        read_window;
  logic [1:0]  next_tag;
  logic [31:0] hist_high;

  assign axil_arready = ar_ready & rst_n_sync;
  assign axil_rvalid = r_valid & rst_n_sync;
  assign read_window = read_address[11] && (read_address[10:9] != 2'd3);
  assign next_tag = (hist_req_tag == 2'd3) ? 2'd1 : hist_req_tag + 2'd1;

  always_comb begin
    read_value = 32'd0;
    case (read_address[11:2])
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {30'd0, hist_en, seg_en};
      10'h002: read_value = {31'd0, core_ready};
      10'h003: read_value = 32'(QUEUE_DEPTH);
      default: begin
        if (read_address[11:5] == 7'h02) begin
          read_value = threshold[read_address[4:2]];
        end else if (read_window) begin
          read_value = hist_high;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready <= 1'b0;
      r_valid <= 1'b0;
      read_decode <= 1'b0;
      read_wait <= 1'b0;
      hist_req_toggle <= 1'b0;
      hist_req_tag <= 2'd0;
      hist_high <= 32'd0;
      axil_rresp <= OKAY;
      axil_rdata <= 32'd0;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_ready <= 1'b0;
        read_decode <= 1'b1;
      end else if (!read_decode && !read_wait && !r_valid) begin
        ar_ready <= 1'b1;
      end

      // decode
      if (read_decode) begin
        read_decode <= 1'b0;
        if (read_window && !read_address[2] && core_ready) begin
          read_wait <= 1'b1;
          hist_req_toggle <= !hist_req_toggle;
          hist_req_tag <= next_tag;
        end else begin
          r_valid <= 1'b1;
          axil_rresp <= (read_window && !read_address[2]) ? SLVERR : OKAY;
          axil_rdata <= (read_window && !read_address[2]) ? 32'd0 : read_value;
        end
      end

      // histogram answer or core reset
      if (read_wait) begin
        if (!core_ready) begin
          read_wait <= 1'b0;
          r_valid <= 1'b1;
          axil_rresp <= SLVERR;
          axil_rdata <= 32'd0;
        end else if (hist_rsp_tag == hist_req_tag) begin
          read_wait <= 1'b0;
          r_valid <= 1'b1;
          axil_rresp <= OKAY;
          axil_rdata <= hist_rsp_data[31:0];
          hist_high <= hist_rsp_data[63:32];
        end
      end

      if (r_valid && axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_decode) begin
      hist_req_addr <= read_address[10:3];
    end
    if (axil_arvalid && axil_arready) begin
      read_address <= axil_araddr;
    end
  end

endmodule
