`timescale 1ns/1ps
// Both resets from power-up with idle inputs: no control output may be X or Z
module reset_x_tb;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // idle inputs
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
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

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

  // clocks
  // axi_clk toggles on every core_clk rising edge in the same time step, as the
  // divider outside the block does.
  initial begin
    forever begin
      #0.556;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.556;
      core_clk = 1'b0;
    end
  end

  int failures = 0;
  int checks = 0;
  int unknown_cycles [10];
  string names [10];

  task automatic check(input int index, input string name, input logic [7:0] value);
    checks++;
    names[index] = name;
    if ($isunknown(value)) begin
      failures++;
      if (unknown_cycles[index] == 0)
        $display("reset_x_tb: %s = %b first at %0t", name, value, $realtime);
      unknown_cycles[index]++;
    end
  endtask

  task automatic check_controls;
    check(0, "md_ready", md_ready);
    check(1, "col_req_ready", col_req_ready);
    check(2, "col_tvalid", col_tvalid);
    check(3, "col_tlast", col_tlast);
    check(4, "axil_awready", axil_awready);
    check(5, "axil_wready", axil_wready);
    check(6, "axil_bvalid", axil_bvalid);
    check(7, "axil_arready", axil_arready);
    check(8, "axil_rvalid", axil_rvalid);
    check(9, "scan_out", scan_out);
  endtask

  // Both domains' flops clear two of their own clock edges after the reset
  // pin falls, so checking starts on the fifth core cycle.
  initial begin
    int run_cycles;
    int reset_cycles;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 400;
    reset_cycles = 8;

    repeat (4) @(negedge core_clk);
    repeat (reset_cycles - 4) begin
      @(negedge core_clk);
      check_controls();
    end

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (run_cycles) begin
      @(negedge core_clk);
      check_controls();
    end

    for (int index = 0; index < 10; index++)
      if (unknown_cycles[index] != 0)
        $display("reset_x_tb: %s unknown in %0d cycles", names[index], unknown_cycles[index]);
    if (failures == 0)
      $display("reset_x_tb: PASS %0d checks over %0d cycles", checks, reset_cycles + run_cycles);
    else
      $display("reset_x_tb: FAIL %0d of %0d checks unknown", failures, checks);
    $finish;
  end

endmodule
