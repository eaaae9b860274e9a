// March C- sequencer that broadcasts one BIST command per cycle to every collar.
module mbist_ctrl
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic        start,
  output logic [14:0] bist_cmd,
  input  logic        fail_seen,            // a collar's compare has failed, the same edges later for every macro
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] cycles               // edges after the one that takes start, to done
);

  // The last read's compare reaches fail_seen seven edges after the read enters bist_cmd
  // (partition north edge, collar, macro, capture register, sticky fail, partition bist_fail and
  // the top's register), so done is taken at the eighth.
  localparam int COMPARE_DEPTH = 7;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCE STATE
  logic       issuing;
  logic       draining;
  logic [1:0] pass;                        // bit 1 port B, bit 0 checkerboard
  logic [2:0] element;                     // March C- element 0 to 5
  logic       second;                      // second operation of a two-operation element
  logic [7:0] count;
  logic [2:0] drain_count;

  // CURRENT OPERATION
  // Elements 1 to 4 read then write, and elements 3 and 4 run downwards.
  logic       two_operations;
  logic       operation_write;
  logic       operation_invert;
  logic [7:0] operation_address;
  logic       first_command;
  logic       last_operation;
  logic       last_address;
  logic       last_command;

  assign two_operations    = element != 3'd0 && element != LAST_ELEMENT;
  assign operation_write   = element == 3'd0 || second;
  assign operation_invert  = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign operation_address = (element == 3'd3 || element == 3'd4) ? ~count : count;
  assign first_command     = pass == 2'd0 && element == 3'd0 && count == 8'd0;
  assign last_operation    = second || !two_operations;
  assign last_address      = count == 8'hFF;
  assign last_command      = pass == 2'd3 && element == LAST_ELEMENT && last_address;

  // DRAIN
  logic drain_end;
  logic finish;

  assign drain_end = drain_count == 3'(COMPARE_DEPTH);
  assign finish    = draining && mbist_mode && drain_end;

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else if (issuing) begin
      bist_cmd[BIST_VALID]             <= 1'b1;
      bist_cmd[BIST_WRITE]             <= operation_write;
      bist_cmd[BIST_PORT_B]            <= pass[1];
      bist_cmd[BIST_ADDRESS_LSB +: 8]  <= operation_address;
      bist_cmd[BIST_CHECKERBOARD]      <= pass[0];
      bist_cmd[BIST_INVERT]            <= operation_invert;
      bist_cmd[BIST_COMPARE]           <= !operation_write;
      bist_cmd[BIST_CLEAR]             <= first_command;
    end else begin
      bist_cmd <= '0;
    end
  end

  // SEQUENCER
  // A run that loses mbist_mode stops without done, because the collars no longer reach the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      draining    <= 1'b0;
      pass        <= 2'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= 8'd0;
      drain_count <= 3'd0;
    end else if (start) begin
      issuing     <= 1'b1;
      draining    <= 1'b0;
      pass        <= 2'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= 8'd0;
      drain_count <= 3'd0;
    end else if (!mbist_mode) begin
      issuing  <= 1'b0;
      draining <= 1'b0;
    end else if (issuing) begin
      if (last_command) begin
        issuing  <= 1'b0;
        draining <= 1'b1;
      end
      if (!last_operation) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count  <= count + 8'd1;
        if (last_address) begin
          if (element == LAST_ELEMENT) begin
            element <= 3'd0;
            pass    <= pass + 2'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_end) begin
        draining <= 1'b0;
      end
    end
  end

  assign busy = issuing || draining;

  // RESULT
  // fail rises on the first failing compare of a run and holds until the next start or reset.
  // fail_seen is taken only once the run has issued its first read: the sticky fails of an
  // earlier run are cleared by the first command's clear, 256 writes before that read.
  logic armed;

  assign armed = draining || pass != 2'd0 || element != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done   <= 1'b0;
      fail   <= 1'b0;
      cycles <= 32'd0;
    end else if (start) begin
      done   <= 1'b0;
      fail   <= 1'b0;
      cycles <= 32'd0;
    end else if (busy) begin
      cycles <= cycles + 32'd1;
      if (armed && fail_seen) begin
        fail <= 1'b1;
      end
      if (finish) begin
        done <= 1'b1;
      end
    end
  end

endmodule
