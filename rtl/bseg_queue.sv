// Packet queue of one bank, flop storage with a clock gate per entry
module bseg_queue #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 57,
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1),
  localparam int POINTER_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [ENTRIES-1:0]       entry_clock;
  logic [WIDTH-1:0]         storage [ENTRIES];

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic [WIDTH-1:0] word;

    clock_gate gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable(test_enable),
      .gated_clk  (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      word <= push_data;
    end

    assign storage[i] = word;
  end

  assign head_data = storage[read_pointer];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      head_valid <= (count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!push || pop || (count != COUNT_WIDTH'(ENTRIES)));
      no_underflow: assert (!pop || head_valid);
    end
  end

endmodule
