`timescale 1ns/1ps
// Scan shift through every chain of the scan netlist, one clock at a time
module scan_shift_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;

  logic         md_valid = 1'b0;
  logic [63:0]  md_data = '0;
  logic         col_req_valid = 1'b0;
  logic [9:0]   col_req_flow = '0;
  logic         col_tready = 1'b1;
  logic         axil_awvalid = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bready = 1'b1;
  logic         axil_arvalid = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rready = 1'b1;

  wire          md_ready;
  wire          col_req_ready;
  wire          col_tvalid;
  wire [127:0]  col_tdata;
  wire          col_tlast;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire [1:0]    axil_bresp;
  wire          axil_arready;
  wire          axil_rvalid;
  wire [31:0]   axil_rdata;
  wire [1:0]    axil_rresp;
  wire [7:0]    scan_out;

  bseg dut (.*);

  localparam int WALK = 64;

  int chain_length [8];
  int chain_invert [8];
  int mismatches [8];

  // Alternating bits fill the chain, then a walking one and a walking zero
  // pin down its exact length.
  function automatic logic pattern(int chain, int step);
    int walk;
    walk = step - chain_length[chain];
    if (walk < 0)
      return logic'((step + chain) % 2);
    if (walk < WALK / 2)
      return logic'(walk == chain + 3);
    if (walk < WALK)
      return logic'(walk != WALK / 2 + chain + 5);
    return 1'b0;
  endfunction

  // shift the chains first..last on one clock
  task automatic shift(input int first, input int last, input bit on_axi);
    int edges;
    edges = 0;
    for (int chain = first; chain <= last; chain++)
      edges = (2 * chain_length[chain] + WALK > edges) ? 2 * chain_length[chain] + WALK : edges;

    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = pattern(chain, edge_count - 1);
      #5;
      if (on_axi)
        axi_clk = 1'b1;
      else
        core_clk = 1'b1;
      #5;
      axi_clk = 1'b0;
      core_clk = 1'b0;

      for (int chain = first; chain <= last; chain++) begin
        int index;
        logic expected;
        index = edge_count - chain_length[chain];
        if (index < 0 || index >= chain_length[chain] + WALK)
          continue;
        expected = pattern(chain, index) ^ logic'(chain_invert[chain]);
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("scan_shift_tb: chain %0d edge %0d scan_out %b, expected %b",
                     chain, edge_count, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < 8; chain++) begin
      int length;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("scan_shift_tb: FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      chain_length[chain] = length;
      chain_invert[chain] = invert;
    end

    shift(0, 6, 1'b0);
    shift(7, 7, 1'b1);

    failed = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d mismatches %0d", chain, chain_length[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("scan_shift_tb: PASS 8 chains");
    else
      $display("scan_shift_tb: FAIL %0d of 8 chains", failed);
    $finish;
  end

endmodule
