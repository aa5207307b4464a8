// Record pipeline to the burst-list pairs
//
// Pair p holds the rings of banks 2p and 2p+1, whose slots run on opposite phases, so in any cycle
// at most one of the two lanes offers a record write or a collector ring read to the pair. Two
// registers carry the request across to the macros, which sample it five cycles after the issue
// of its packet. Ring read data is handed to the collector straight from the macro output.
module bseg_list (
  input  logic                clk,
  input  logic                rst,

  input  logic [3:0]          lane_write,
  input  logic [3:0]          lane_read,
  input  logic [3:0][9:0]     lane_address,
  input  logic [3:0][77:0]    lane_record,

  output logic [1:0]          ram_enable,
  output logic [1:0]          ram_write,
  output logic [1:0][10:0]    ram_address,
  output logic [1:0][77:0]    ram_write_data,
  input  logic [1:0][77:0]    ram_read_data,

  output logic                ring_valid,
  output logic [1:0]          ring_slot,
  output logic [77:0]         ring_data
);

  logic [1:0]       first_write;
  logic [1:0]       first_read;
  logic [1:0][10:0] first_address;
  logic [1:0][77:0] first_record;
  logic [1:0]       second_write;
  logic [1:0]       second_read;
  logic [1:0][10:0] second_address;
  logic [1:0][77:0] second_record;

  for (genvar p = 0; p < 2; p++) begin : pair
    logic odd;

    // Odd bank of the pair
    assign odd = lane_write[2 * p + 1] || lane_read[2 * p + 1];

    always_ff @(posedge clk) begin
      if (rst) begin
        first_write[p] <= 1'b0;
        first_read[p] <= 1'b0;
        second_write[p] <= 1'b0;
        second_read[p] <= 1'b0;
      end else begin
        first_write[p] <= lane_write[2 * p] || lane_write[2 * p + 1];
        first_read[p] <= lane_read[2 * p] || lane_read[2 * p + 1];
        second_write[p] <= first_write[p];
        second_read[p] <= first_read[p];
      end
    end

    always_ff @(posedge clk) begin
      first_address[p] <= odd ? {1'b1, lane_address[2 * p + 1]} : {1'b0, lane_address[2 * p]};
      first_record[p] <= odd ? lane_record[2 * p + 1] : lane_record[2 * p];
      second_address[p] <= first_address[p];
      second_record[p] <= first_record[p];
    end

    assign ram_enable[p] = second_write[p] || second_read[p];
    assign ram_write[p] = second_write[p];
    assign ram_address[p] = second_address[p];
    assign ram_write_data[p] = second_record[p];
  end

  // Ring read return
  logic ring_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= second_read[0] || second_read[1];
    end
  end

  always_ff @(posedge clk) begin
    ring_pair <= second_read[1];
    ring_slot <= second_read[1] ? second_address[1][1:0] : second_address[0][1:0];
  end

  assign ring_data = ring_pair ? ram_read_data[1] : ram_read_data[0];

  // Fixed record latency check
  logic [1:0] write_offered;
  logic [1:0] write_offered_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_offered <= '0;
      write_offered_late <= '0;
    end else begin
      write_offered <= {lane_write[3] || lane_write[2], lane_write[1] || lane_write[0]};
      write_offered_late <= write_offered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      one_bank_per_pair: assert (!((lane_write[0] || lane_read[0]) && (lane_write[1] || lane_read[1])) && !((lane_write[2] || lane_read[2]) && (lane_write[3] || lane_read[3])));
      record_at_fixed_latency: assert (ram_write == write_offered_late);
      single_ring_read: assert (!(second_read[0] && second_read[1]));
    end
  end

  final begin
    records_written: assert (first_write == '0 && second_write == '0);
  end

endmodule
