// Collector port
//
// A request asks its bank's lane for four consecutive slots. The first slot returns the flow's
// state word through the lane's bypass, and each slot reads one ring entry from the burst list,
// which is stored in the response buffer at its place counted from the oldest record, or as zero
// when it lies beyond the fill count. The five beats then leave through a register in the middle
// of the block and a two-entry output stage at the east pins, which keeps col_tready local to it.
module bseg_collector (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n_sync,
  input  logic                core_ready,

  input  logic                col_req_valid,
  output logic                col_req_ready,
  input  logic [9:0]          col_req_flow,
  output logic                col_tvalid,
  input  logic                col_tready,
  output logic [127:0]        col_tdata,
  output logic                col_tlast,

  output logic [3:0]          lane_request,
  output logic [7:0]          lane_index,
  input  logic [3:0]          lane_grant,
  input  logic [3:0]          lane_state_valid,
  input  logic [3:0][98:0]    lane_state,

  input  logic                ring_valid,
  input  logic [1:0]          ring_slot,
  input  logic [77:0]         ring_data
);

  // Request register
  logic       handshake;
  logic       ready;
  logic       busy;
  logic       busy_next;
  logic       waiting;
  logic [9:0] flow;
  logic [1:0] bank;
  logic       last_beat_out;
  logic       last_beat_sent;

  // A request stays in progress until its last beat is taken at the port, so that the
  // next response always finds the buffer and both output stages empty.
  assign handshake = col_req_valid && col_req_ready;
  assign bank = flow[1:0];
  assign last_beat_sent = col_tvalid && col_tready && col_tlast;
  assign busy_next = handshake || (busy && !last_beat_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      busy <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ready <= core_ready && !busy_next;
      busy <= busy_next;
      if (handshake) begin
        waiting <= 1'b1;
      end else if (lane_grant[bank]) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      flow <= col_req_flow;
    end
  end

  assign col_req_ready = ready && rst_n_sync;

  // Lane slot request
  for (genvar b = 0; b < 4; b++) begin : request
    assign lane_request[b] = waiting && (bank == 2'(b));
  end

  assign lane_index = flow[9:2];

  // Gather
  logic [98:0]      state_beat;
  logic [3:0][77:0] record_beat;
  logic [1:0]       head;
  logic [2:0]       fill;
  logic [1:0]       oldest;
  logic [1:0]       position;
  logic             keep;
  logic [2:0]       ring_count;
  logic             buffer_full;
  logic [2:0]       beat_pointer;
  logic             beat_load;
  logic [98:0]      bank_state;

  assign oldest = head - fill[1:0];
  assign position = ring_slot - oldest;
  assign keep = {1'b0, position} < fill;

  assign bank_state = lane_state[bank];

  always_ff @(posedge clk) begin
    if (lane_state_valid[bank]) begin
      state_beat <= bank_state[98:0];
      head <= bank_state[91:90];
      fill <= bank_state[94:92];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : place
    always_ff @(posedge clk) begin
      if (ring_valid && (position == 2'(j))) begin
        record_beat[j] <= keep ? ring_data : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_count <= '0;
      buffer_full <= 1'b0;
      beat_pointer <= '0;
    end else begin
      if (handshake) begin
        ring_count <= '0;
      end else if (ring_valid) begin
        ring_count <= ring_count + 3'd1;
      end
      if (ring_valid && (ring_count == 3'd3)) begin
        buffer_full <= 1'b1;
      end else if (last_beat_out) begin
        buffer_full <= 1'b0;
      end
      if (beat_load) begin
        beat_pointer <= last_beat_out ? 3'd0 : beat_pointer + 3'd1;
      end
    end
  end

  // Middle register
  logic         send_valid;
  logic [127:0] send_data;
  logic         send_last;
  logic         send_move;
  logic         skid_valid;

  assign send_move = send_valid && !skid_valid;
  assign beat_load = buffer_full && (!send_valid || send_move);
  assign last_beat_out = beat_load && (beat_pointer == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
    end else if (beat_load) begin
      send_valid <= 1'b1;
    end else if (send_move) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      send_data <= (beat_pointer == 3'd0) ? {29'd0, state_beat} : {50'd0, record_beat[beat_pointer[1:0] - 2'd1]};
    end
  end

  // The last-beat flags are control outputs, so they are cleared by reset and never unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_last <= 1'b0;
    end else if (beat_load) begin
      send_last <= beat_pointer == 3'd4;
    end
  end

  // East output stage
  logic         out_valid;
  logic         out_advance;
  logic [127:0] skid_data;
  logic         skid_last;

  assign out_advance = !out_valid || col_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_advance) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (send_move) begin
      out_valid <= 1'b1;
      skid_valid <= !out_advance;
    end else if (out_advance) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      col_tdata <= skid_valid ? skid_data : send_data;
    end
    if (!skid_valid && !out_advance) begin
      skid_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_tlast <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (out_advance) begin
        col_tlast <= skid_valid ? skid_last : send_last;
      end
      if (!skid_valid && !out_advance) begin
        skid_last <= send_last;
      end
    end
  end

  assign col_tvalid = out_valid && rst_n_sync;

  always_ff @(posedge clk) begin
    if (!rst) begin
      one_request: assert (!(handshake && busy));
      ring_after_state: assert (!ring_valid || busy);
    end
  end

endmodule
