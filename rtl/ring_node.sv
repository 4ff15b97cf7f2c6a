module ring_node
  import correlator_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,
  input  logic        core_reset,
  output logic        request,
  output logic [1:0]  request_op,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_data
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    RESPOND
  } node_state_t;

  node_state_t state;

  // crossings from the core
  logic ack_seen;
  logic core_in_reset;

  sync_cell u_sync_ack (
    .clk(clk),
    .d(ack),
    .q(ack_seen)
  );

  sync_cell u_sync_core_reset (
    .clk(clk),
    .d(core_reset),
    .q(core_in_reset)
  );

  // input register and byte position
  // These follow the pins through reset, so a frame whose first byte arrives
  // in the last reset cycle is parsed, and a frame that began during reset is
  // recognized as such and ignored.
  logic [7:0] in_data;
  logic       in_strobe;
  logic [2:0] in_index;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_strobe <= ring_in_strobe;
    if (!in_strobe) begin
      in_index <= '0;
    end else if (ring_in_strobe && in_index != 3'd7) begin
      in_index <= in_index + 3'd1;
    end
  end

  // frame classification
  // A response and a request with hop 0 differ only in the command byte, so
  // the decision for byte 0 looks ahead at the byte on the pins. Forwarding
  // therefore takes two ring_clk cycles.
  logic sending;
  logic frame_start;
  logic frame_is_response;
  logic frame_hop_zero;
  logic start_forward;
  logic start_local;
  logic forward_frame;
  logic local_frame;
  logic forward_byte;

  assign frame_start = in_strobe && in_index == 3'd0;
  assign frame_is_response = ring_in_data[7];
  assign frame_hop_zero = in_data == 8'd0;
  assign start_forward = ring_in_strobe && !sending && (frame_is_response || !frame_hop_zero);
  assign start_local = ring_in_strobe && !frame_is_response && frame_hop_zero && state == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_frame <= 1'b0;
      local_frame <= 1'b0;
    end else if (frame_start) begin
      forward_frame <= start_forward;
      local_frame <= start_local;
    end
  end

  assign forward_byte = frame_start ? start_forward : forward_frame;

  // request assembly
  logic [1:0]  frame_op;
  logic [7:0]  frame_address;
  logic [23:0] frame_data;
  logic        frame_complete;

  always_ff @(posedge clk) begin
    if (in_strobe) begin
      case (in_index)
        3'd1: frame_op <= in_data[1:0];
        3'd2: frame_address <= in_data;
        3'd3: frame_data[7:0] <= in_data;
        3'd4: frame_data[15:8] <= in_data;
        3'd5: frame_data[23:16] <= in_data;
        default: ;
      endcase
    end
  end

  assign frame_complete = in_strobe && in_index == 3'(FRAME_BYTES - 1) && local_frame && state == IDLE;

  // handshake with the core
  logic [1:0]  response_status;
  logic [31:0] response_read_data;
  logic        send_done;

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      request_op <= frame_op;
      request_address <= frame_address;
      request_data <= {in_data, frame_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_complete) begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (core_in_reset) begin
            state <= RESPOND;
          end else if (!ack_seen) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_seen) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (send_done) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Once req is high only the core answers: the synchronized core reset lags
  // by two ring cycles, so an abort taken from it could hide an access that the
  // core applied after a short reset. A core that was reset answers a req it
  // finds high with ERROR.
  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack_seen) begin
      response_status <= ack_status;
      response_read_data <= ack_data;
    end else if (state == ISSUE && core_in_reset) begin
      response_status <= RING_STATUS_ERROR;
      response_read_data <= '0;
    end
  end

  // response frame
  logic [2:0]  send_index;
  logic [31:0] response_data;
  logic [7:0]  response_byte;
  logic        output_free;

  assign response_data = request_op == RING_OP_READ ? response_read_data : request_data;
  assign output_free = !in_strobe && !ring_in_strobe && !ring_out_strobe;
  assign send_done = sending && send_index == 3'd7;

  always_comb begin
    case (send_index)
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {2'b10, response_status, 2'b00, request_op};
      3'd2: response_byte = request_address;
      3'd3: response_byte = response_data[7:0];
      3'd4: response_byte = response_data[15:8];
      3'd5: response_byte = response_data[23:16];
      3'd6: response_byte = response_data[31:24];
      default: response_byte = 8'h00;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (sending) begin
      send_index <= send_index + 3'd1;
      if (send_done) begin
        sending <= 1'b0;
      end
    end else if (state == RESPOND && output_free) begin
      sending <= 1'b1;
      send_index <= '0;
    end
  end

  // output register
  // Index 7 of a response is the idle cycle that separates it from the
  // next forwarded frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_strobe <= 1'b0;
    end else if (sending) begin
      ring_out_strobe <= send_index != 3'd7;
    end else begin
      ring_out_strobe <= in_strobe && forward_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      ring_out_data <= response_byte;
    end else if (frame_start && !frame_is_response && !frame_hop_zero) begin
      ring_out_data <= in_data - 8'd1;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst !== 1'b0) request && $past(request) |-> $stable(request_data) && $stable(request_address) && $stable(request_op));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sending |-> !(in_strobe && forward_byte));

endmodule
