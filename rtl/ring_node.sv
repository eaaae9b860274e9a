// Register ring node with a four-phase handshake into the core clock domain.
module ring_node
  import tmu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,                // also sampled as data by the ring side
  // verilator lint_on SYNCASYNCNET
  input  logic        start_rst_n,          // reset of access_start
  input  logic        test_mode,
  input  logic [3:0]  node_id,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_ISSUE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  // RING SIDE STATE
  logic             framing;              // a frame continues with the next byte
  logic [3:0]       next_index;           // index of that byte
  logic             access_frame;         // READ or WRITE to this node
  logic             fetch_frame;          // FETCH to this node
  logic             write_frame;
  logic [7:0]       input_check;
  logic [7:0]       output_check;
  logic [47:0]      frame_fields;         // address and data, shifted in
  logic             fetch_ok;
  logic             fetch_busy;
  handshake_state_t state;
  logic             request;
  logic             result_ok;
  logic [31:0]      result_data;
  logic             result_error;

  // CORE SIDE STATE
  logic             core_busy;
  logic             acknowledge;
  logic [31:0]      core_read_data;
  logic             core_error;

  // CROSSINGS
  logic request_synced;
  logic acknowledge_synced;
  logic core_busy_synced;
  logic core_ready;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  sync_2ff u_core_busy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_busy),
    .q     (core_busy_synced)
  );

  // The core's synchronized reset is sampled as data, so the ring side sees the core in reset.
  sync_2ff u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_ready)
  );

  // BYTE POSITION
  logic       frame_start;
  logic       in_frame;
  logic [3:0] byte_index;
  logic       node_match;

  assign frame_start = ring_in[8];
  assign in_frame    = frame_start || framing;
  assign byte_index  = frame_start ? 4'd0 : next_index;
  assign node_match  = ring_in[3:0] == node_id;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      framing    <= 1'b0;
      next_index <= 4'd0;
    end else if (frame_start) begin
      framing    <= 1'b1;
      next_index <= 4'd1;
    end else if (framing) begin
      framing    <= next_index != 4'(FRAME_BYTES - 1);
      next_index <= next_index + 4'd1;
    end
  end

  // FRAME KIND
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_frame <= 1'b0;
      fetch_frame  <= 1'b0;
      write_frame  <= 1'b0;
    end else if (frame_start) begin
      access_frame <= node_match && (ring_in[7:4] == OPCODE_WRITE || ring_in[7:4] == OPCODE_READ);
      fetch_frame  <= node_match && ring_in[7:4] == OPCODE_FETCH;
      write_frame  <= ring_in[7:4] == OPCODE_WRITE;
    end
  end

  // NODE STATUS
  // Busy covers a core side still finishing an access that a ring reset cut off, so the held
  // registers never change under it.
  logic node_busy;
  logic check_ok;
  logic status_byte;
  logic accept;

  assign node_busy   = state != HANDSHAKE_IDLE || acknowledge_synced || core_busy_synced;
  assign check_ok    = input_check == 8'h00;
  assign status_byte = in_frame && byte_index == 4'(FRAME_BYTES - 1);
  assign accept      = status_byte && access_frame && check_ok && !node_busy && core_ready;

  // FETCH ANSWER
  // A core reset can clear the acknowledge, and the read data with it, one ring cycle before the
  // core ready synchronizer shows the reset. Core ready is therefore checked again here, so an
  // access that ends in that cycle never answers OK.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fetch_ok   <= 1'b0;
      fetch_busy <= 1'b0;
    end else if (frame_start && node_match) begin
      fetch_busy <= state != HANDSHAKE_IDLE;
      fetch_ok   <= state == HANDSHAKE_IDLE && result_ok && core_ready;
    end
  end

  // OUTGOING BYTE
  logic [7:0] fetch_data_byte;
  logic [7:0] output_byte;

  always_comb begin
    fetch_data_byte = 8'h00;
    if (fetch_ok) begin
      case (byte_index)
        4'd3:    fetch_data_byte = result_data[31:24];
        4'd4:    fetch_data_byte = result_data[23:16];
        4'd5:    fetch_data_byte = result_data[15:8];
        default: fetch_data_byte = result_data[7:0];
      endcase
    end
  end

  always_comb begin
    output_byte = ring_in[7:0];
    if (in_frame && !frame_start && fetch_frame) begin
      case (byte_index)
        4'd3, 4'd4, 4'd5, 4'd6: output_byte = fetch_data_byte;
        4'd7:                   output_byte = output_check;
        4'd8: begin
          if (!check_ok) begin
            output_byte = STATUS_ERROR;
          end else if (fetch_busy) begin
            output_byte = STATUS_BUSY;
          end else if (fetch_ok) begin
            output_byte = STATUS_OK;
          end else begin
            output_byte = STATUS_ERROR;
          end
        end
        default: ;
      endcase
    end
    if (status_byte && access_frame) begin
      output_byte = accept ? STATUS_ACCEPTED : STATUS_REJECTED;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 9'd0;
    end else begin
      ring_out <= {ring_in[8], output_byte};
    end
  end

  // CHECK BYTES
  // The input check runs over bytes 0 to 7, so a good frame leaves zero at its status byte.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      input_check  <= 8'h00;
      output_check <= 8'h00;
    end else if (frame_start) begin
      input_check  <= ring_in[7:0];
      output_check <= ring_in[7:0];
    end else if (framing && next_index <= 4'd7) begin
      input_check  <= input_check ^ ring_in[7:0];
      output_check <= output_check ^ output_byte;
    end
  end

  // FRAME FIELDS
  logic shift_enable;
  logic frame_clk;

  assign shift_enable = framing && !frame_start && access_frame && next_index >= 4'd1 && next_index <= 4'd6;

  clock_gate u_frame_gate (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .enable      (shift_enable),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_fields <= '0;
    end else begin
      frame_fields <= {frame_fields[39:0], ring_in[7:0]};
    end
  end

  // HELD ACCESS
  // Address, data and operation have no reset: a ring reset must not change them while the
  // core side still performs the access.
  logic held_clk;

  clock_gate u_held_gate (
    // The held address and data must stay as they are through a ring reset, so
    // this gate is not opened by the reset.
    .clk         (ring_clk),
    .rst_n       (1'b1),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    access_write      <= write_frame;
    access_address    <= frame_fields[47:32];
    access_write_data <= frame_fields[31:0];
  end

  // RING SIDE HANDSHAKE
  // The ISSUE cycle lets the held registers settle for a ring cycle before the request rises.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state     <= HANDSHAKE_IDLE;
      request   <= 1'b0;
      result_ok <= 1'b0;
    end else if (!core_ready) begin
      state     <= HANDSHAKE_IDLE;
      request   <= 1'b0;
      result_ok <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_IDLE: begin
          if (accept) begin
            state <= HANDSHAKE_ISSUE;
          end
        end
        HANDSHAKE_ISSUE: begin
          state   <= HANDSHAKE_REQUEST;
          request <= 1'b1;
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_synced) begin
            state   <= HANDSHAKE_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synced && !core_busy_synced) begin
            state     <= HANDSHAKE_IDLE;
            result_ok <= !result_error;
          end
        end
      endcase
    end
  end

  // RING SIDE RESULT
  logic result_load;
  logic result_clk;

  assign result_load = state == HANDSHAKE_REQUEST && acknowledge_synced;

  clock_gate u_result_gate (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .enable      (result_load),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      result_data  <= '0;
      result_error <= 1'b0;
    end else begin
      result_data  <= core_read_data;
      result_error <= core_error;
    end
  end

  // CORE SIDE HANDSHAKE
  // Busy and acknowledge fall together once the request is seen low, so a new request can only
  // follow a finished access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy    <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!core_busy) begin
        core_busy <= request_synced;
      end else if (acknowledge) begin
        if (!request_synced) begin
          core_busy   <= 1'b0;
          acknowledge <= 1'b0;
        end
      end else if (access_done) begin
        acknowledge <= 1'b1;
      end
    end
  end

  // A partition gives access_start a reset asserted at a clk edge, because it
  // opens the clock of registers in front of the SRAM pins.
  always_ff @(posedge clk or negedge start_rst_n) begin
    if (!start_rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= request_synced && !core_busy;
    end
  end

  // CORE SIDE READ DATA
  logic core_load;
  logic core_clk;

  assign core_load = core_busy && !acknowledge && access_done;

  clock_gate u_core_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (core_load),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_read_data <= '0;
      core_error     <= 1'b0;
    end else begin
      core_read_data <= access_write ? '0 : access_read_data;
      core_error     <= access_error;
    end
  end

endmodule
