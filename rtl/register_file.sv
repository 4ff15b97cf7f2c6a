module register_file
  import correlator_pkg::*;
#(
  parameter int LAGS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  ring_request,
  input  logic [1:0]            ring_op,
  input  logic [7:0]            ring_address,
  input  logic [31:0]           ring_write_data,
  output logic                  ring_ack,
  output logic [1:0]            ring_status,
  output logic [31:0]           ring_read_data,

  output logic [3:0]            track_enable,
  output logic [1:0]            search_beam,
  output logic [2:0]            search_first_slot,
  output logic [1:0]            search_replica_count,
  output logic [7:0]            search_passes,
  output logic                  search_start,
  input  logic                  search_queued,
  input  logic                  search_waiting,

  output logic [15:0]           gain_p,
  output logic [15:0]           gain_f,
  output logic [15:0]           gain_d,

  output logic                  beam_write_valid,
  output logic [1:0]            beam_write_beam,
  output logic [1:0]            beam_write_field,
  output logic [31:0]           beam_write_data,
  input  logic [3:0][31:0]      beam_delay,
  input  logic [3:0][31:0]      beam_rate,
  input  logic [3:0][31:0]      beam_freq,
  input  logic [3:0][31:0]      beam_phase,
  input  logic [3:0][2:0]       beam_slot,
  input  logic [2:0]            spare_slot,

  output logic                  replica_pending,
  output logic [7:0]            replica_address,
  output logic [31:0]           replica_data,
  input  logic                  replica_written,
  output logic                  commit_request,
  output logic [1:0]            commit_beam,
  input  logic                  commit_waiting,

  output logic [1:0]            cell_enable,
  output logic [1:0][1:0]       cell_beam,
  output logic [1:0][2:0]       cell_slot,
  output logic [1:0][19:0]      cell_delay,
  output logic [1:0]            cell_follow,
  output logic [1:0]            cell_write,
  input  logic [1:0]            cell_out_of_window,

  input  logic [3:0]            window_ready,
  input  logic [3:0]            beam_locked,
  input  logic [31:0]           cycle_count,

  input  logic                  scan_en
);

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TRACK_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_SEARCH_SETUP = 8'h03;
  localparam logic [7:0] ADDR_SEARCH_START = 8'h04;
  localparam logic [7:0] ADDR_CARRIER_GAIN_P = 8'h05;
  localparam logic [7:0] ADDR_CARRIER_GAIN_F = 8'h06;
  localparam logic [7:0] ADDR_DELAY_GAIN = 8'h07;
  localparam logic [7:0] ADDR_SPARE_SLOT = 8'h1C;
  localparam logic [7:0] ADDR_REPLICA_ADDR = 8'h20;
  localparam logic [7:0] ADDR_REPLICA_DATA = 8'h21;
  localparam logic [7:0] ADDR_REPLICA_COMMIT = 8'h22;
  localparam logic [7:0] ADDR_CYCLE = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'hC0AA_0000 + 32'(LAGS);
  localparam int SEARCH_LAG_LIMIT = 1536;

  typedef enum logic [1:0] {
    CHECK,
    IDLE,
    APPLY,
    ACK
  } access_state_t;

  access_state_t state;

  logic request_seen;
  logic [7:0] replica_pointer;

  sync_cell u_sync_request (
    .clk(clk),
    .d(ring_request),
    .q(request_seen)
  );

  // access capture
  // The ring side holds op, address and data from before it raises the
  // request until it sees the acknowledge, so they are registered here once
  // the synchronized request is seen.
  logic [1:0]  access_op;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  // Kept ungated. Without the enable mux these flops would take the ring
  // side's registers directly, and the scan stitch would treat them as
  // synchronizer first stages.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_op <= ring_op;
      access_address <= ring_address;
      access_data <= ring_write_data;
    end
  end

  // address decode
  logic is_beam_nco;
  logic is_beam_slot;
  logic is_cell;
  logic is_read_only;
  logic is_write_only;
  logic is_mapped;

  assign is_beam_nco = access_address >= 8'h08 && access_address <= 8'h17;
  assign is_beam_slot = access_address[7:2] == 6'b0001_10;
  assign is_cell = access_address[7:1] == 7'b0010_010;
  assign is_read_only = access_address == ADDR_ID
                     || access_address == ADDR_STATUS
                     || is_beam_slot
                     || access_address == ADDR_SPARE_SLOT
                     || access_address == ADDR_CYCLE;
  assign is_write_only = access_address == ADDR_SEARCH_START
                      || access_address == ADDR_REPLICA_DATA
                      || access_address == ADDR_REPLICA_COMMIT;
  assign is_mapped = is_read_only
                  || is_write_only
                  || is_beam_nco
                  || is_cell
                  || access_address == ADDR_TRACK_ENABLE
                  || access_address == ADDR_SEARCH_SETUP
                  || access_address == ADDR_CARRIER_GAIN_P
                  || access_address == ADDR_CARRIER_GAIN_F
                  || access_address == ADDR_DELAY_GAIN
                  || access_address == ADDR_REPLICA_ADDR;

  // access status
  logic is_write;
  logic is_read;
  logic write_busy;
  logic [1:0] access_status;
  logic write_enable;

  assign is_write = access_op == RING_OP_WRITE;
  assign is_read = access_op == RING_OP_READ;

  always_comb begin
    case (access_address)
      ADDR_SEARCH_START: write_busy = search_queued || search_waiting;
      ADDR_REPLICA_DATA: write_busy = replica_pending;
      ADDR_REPLICA_COMMIT: write_busy = commit_waiting;
      default: write_busy = 1'b0;
    endcase
  end

  // search setup range
  // P and R of 0 count as 1. A start whose passes reach past the lag range,
  // or whose replicas reach past the last slot, is refused.
  logic [7:0] passes_used;
  logic [1:0] replicas_used;
  logic       passes_out_of_range;
  logic       slots_out_of_range;
  logic       start_refused;

  assign passes_used = search_passes == 8'd0 ? 8'd1 : search_passes;
  assign replicas_used = search_replica_count == 2'd0 ? 2'd1 : search_replica_count;
  assign passes_out_of_range = 32'(passes_used) * 32'(LAGS) > 32'(SEARCH_LAG_LIMIT);
  assign slots_out_of_range = 4'(search_first_slot) + 4'(replicas_used) > 4'd8;
  assign start_refused = is_write
                      && access_address == ADDR_SEARCH_START
                      && (passes_out_of_range || slots_out_of_range);

  always_comb begin
    if (!(is_write || is_read) || !is_mapped || (is_write && is_read_only) || start_refused) begin
      access_status = RING_STATUS_BAD;
    end else if (is_write && write_busy) begin
      access_status = RING_STATUS_BUSY;
    end else begin
      access_status = RING_STATUS_OK;
    end
  end

  assign write_enable = state == APPLY && is_write && access_status == RING_STATUS_OK;

  // read mux
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [1:0]  beam_index;
  logic        cell_index;

  assign beam_index = access_address[1:0];
  assign cell_index = access_address[0];
  assign status_value = {18'd0, cell_out_of_window, commit_waiting, replica_pending, search_waiting, search_queued, beam_locked, window_ready};

  always_comb begin
    read_value = '0;
    if (is_beam_nco) begin
      case (access_address[4:2])
        3'd2: read_value = beam_delay[beam_index];
        3'd3: read_value = beam_rate[beam_index];
        3'd4: read_value = beam_freq[beam_index];
        default: read_value = beam_phase[beam_index];
      endcase
    end else if (is_beam_slot) begin
      read_value = {29'd0, beam_slot[beam_index]};
    end else if (is_cell) begin
      read_value = {cell_delay[cell_index], 5'd0, cell_follow[cell_index], cell_slot[cell_index], cell_beam[cell_index], cell_enable[cell_index]};
    end else begin
      case (access_address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = status_value;
        ADDR_TRACK_ENABLE: read_value = {28'd0, track_enable};
        ADDR_SEARCH_SETUP: read_value = {17'd0, search_passes, search_replica_count, search_first_slot, search_beam};
        ADDR_CARRIER_GAIN_P: read_value = {16'd0, gain_p};
        ADDR_CARRIER_GAIN_F: read_value = {16'd0, gain_f};
        ADDR_DELAY_GAIN: read_value = {16'd0, gain_d};
        ADDR_SPARE_SLOT: read_value = {29'd0, spare_slot};
        ADDR_REPLICA_ADDR: read_value = {24'd0, replica_pointer};
        ADDR_CYCLE: read_value = cycle_count;
        default: read_value = '0;
      endcase
    end
  end

  // handshake
  // After a core reset a request that is still high belongs to an access the
  // reset aborted: it is answered with ERROR and never applied. The read data
  // is left as it was, so a ring side that samples the old acknowledge late
  // still sees stable data.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CHECK;
      ring_ack <= 1'b0;
    end else begin
      case (state)
        CHECK: begin
          if (request_seen) begin
            ring_ack <= 1'b1;
            state <= ACK;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_seen) begin
            state <= APPLY;
          end
        end

        APPLY: begin
          ring_ack <= 1'b1;
          state <= ACK;
        end

        ACK: begin
          if (!request_seen) begin
            ring_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= CHECK;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      ring_status <= RING_STATUS_ERROR;
    end else if (state == APPLY) begin
      ring_status <= access_status;
    end
  end

  logic response_clk;

  clock_gate u_gate_response (
    .clk_in(clk),
    .enable(state == APPLY),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(response_clk)
  );

  always_ff @(posedge response_clk) begin
    ring_read_data <= is_read && access_status == RING_STATUS_OK ? read_value : '0;
  end

  // configuration registers
  logic config_clk;

  clock_gate u_gate_config (
    .clk_in(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .force_on(rst),
    .clk_out(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      track_enable <= '0;
      search_beam <= '0;
      search_first_slot <= '0;
      search_replica_count <= '0;
      search_passes <= '0;
      gain_p <= '0;
      gain_f <= '0;
      gain_d <= '0;
      replica_pointer <= '0;
      commit_beam <= '0;
      cell_enable <= '0;
      cell_beam <= '0;
      cell_slot <= '0;
      cell_delay <= '0;
      cell_follow <= '0;
    end else begin
      case (access_address)
        ADDR_TRACK_ENABLE: track_enable <= access_data[3:0];
        ADDR_SEARCH_SETUP: begin
          search_beam <= access_data[1:0];
          search_first_slot <= access_data[4:2];
          search_replica_count <= access_data[6:5];
          search_passes <= access_data[14:7];
        end
        ADDR_CARRIER_GAIN_P: gain_p <= access_data[15:0];
        ADDR_CARRIER_GAIN_F: gain_f <= access_data[15:0];
        ADDR_DELAY_GAIN: gain_d <= access_data[15:0];
        ADDR_REPLICA_ADDR: replica_pointer <= access_data[7:0];
        ADDR_REPLICA_DATA: replica_pointer[4:0] <= replica_pointer[4:0] + 5'd1;
        ADDR_REPLICA_COMMIT: commit_beam <= access_data[1:0];
        default: ;
      endcase
      if (is_cell) begin
        cell_enable[cell_index] <= access_data[0];
        cell_beam[cell_index] <= access_data[2:1];
        cell_slot[cell_index] <= access_data[5:3];
        cell_follow[cell_index] <= access_data[6];
        cell_delay[cell_index] <= access_data[31:12];
      end
    end
  end

  // write strobes to the units
  always_ff @(posedge clk) begin
    if (rst) begin
      search_start <= 1'b0;
      beam_write_valid <= 1'b0;
      commit_request <= 1'b0;
      cell_write <= '0;
    end else begin
      search_start <= write_enable && access_address == ADDR_SEARCH_START;
      beam_write_valid <= write_enable && is_beam_nco;
      commit_request <= write_enable && access_address == ADDR_REPLICA_COMMIT;
      cell_write[0] <= write_enable && is_cell && !cell_index;
      cell_write[1] <= write_enable && is_cell && cell_index;
    end
  end

  assign beam_write_beam = access_address[1:0];
  assign beam_write_field = 2'(access_address[4:2] - 3'd2);
  assign beam_write_data = access_data;

  // pending replica word
  always_ff @(posedge clk) begin
    if (rst) begin
      replica_pending <= 1'b0;
    end else if (write_enable && access_address == ADDR_REPLICA_DATA) begin
      replica_pending <= 1'b1;
    end else if (replica_written) begin
      replica_pending <= 1'b0;
    end
  end

  logic replica_clk;

  clock_gate u_gate_replica (
    .clk_in(clk),
    .enable(write_enable && access_address == ADDR_REPLICA_DATA),
    .test_enable(scan_en),
    .force_on(1'b0),
    .clk_out(replica_clk)
  );

  always_ff @(posedge replica_clk) begin
    replica_address <= replica_pointer;
    replica_data <= access_data;
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst !== 1'b0) replica_written |-> replica_pending);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) replica_pending && !replica_written |=> $stable(replica_address) && $stable(replica_data));

endmodule
