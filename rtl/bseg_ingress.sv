// Metadata ingress
//
// The west-edge register takes one packet per handshake and, in the next cycle, hands it to its
// bank's lane when that lane can issue it at once, or pushes it into the bank's queue otherwise.
// md_ready is registered, so it must already leave room for the packet accepted in this cycle and
// the one that the next cycle may accept. Each queue therefore stays ready while its count after
// this cycle, plus those two packets, less the pop that its lane is sure to make in its next read
// cycle, fits in the queue.
module bseg_ingress #(
  parameter int QUEUE_DEPTH = 12,
  localparam int ENTRIES = QUEUE_DEPTH + 4,
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_n_sync,
  input  logic                        core_ready,
  input  logic                        phase,

  input  logic                        md_valid,
  output logic                        md_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 md_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [56:0]                 packet,
  output logic [3:0]                  queue_push,
  input  logic [3:0][COUNT_WIDTH-1:0] queue_count,
  input  logic [3:0]                  queue_pop,
  output logic [3:0]                  direct_valid,
  input  logic [3:0]                  direct_take,
  input  logic [3:0]                  queue_blocked_next
);

  // West-edge register
  logic       handshake;
  logic       packet_valid;
  logic [1:0] packet_bank;
  logic       ready;

  assign handshake = md_valid && md_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    packet <= {md_data[58:56], md_data[55:42], md_data[41:34], md_data[31:0]};
    packet_bank <= md_data[33:32];
  end

  // Steering
  for (genvar b = 0; b < 4; b++) begin : steer
    assign direct_valid[b] = packet_valid && (packet_bank == 2'(b));
    assign queue_push[b] = direct_valid[b] && !direct_take[b];
  end

  // Ready
  logic [3:0][COUNT_WIDTH-1:0] count_next;
  logic [3:0]                  room;

  for (genvar b = 0; b < 4; b++) begin : space
    logic pop_certain;
    logic [COUNT_WIDTH:0] demand;

    assign count_next[b] = queue_count[b] + COUNT_WIDTH'(queue_push[b]) - COUNT_WIDTH'(queue_pop[b]);
    assign pop_certain = (count_next[b] != '0) && !queue_blocked_next[b];
    assign demand = {1'b0, count_next[b]} + (COUNT_WIDTH + 1)'(ready) + (COUNT_WIDTH + 1)'(!pop_certain);
    assign room[b] = demand <= (COUNT_WIDTH + 1)'(ENTRIES);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready && (&room);
    end
  end

  assign md_ready = ready && rst_n_sync;

  // Uncontended issue check
  logic [3:0] issue_expected;

  for (genvar b = 0; b < 4; b++) begin : uncontended
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_expected[b] <= 1'b0;
      end else begin
        issue_expected[b] <= queue_push[b] && (queue_count[b] == '0) && (phase != 1'(b % 2)) && !queue_blocked_next[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        issue_within_two: assert (!issue_expected[b] || queue_pop[b]);
      end
    end
  end

  final begin
    issue_discharged: assert (issue_expected == '0);
  end

endmodule
