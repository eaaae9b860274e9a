// Shared sizes, field positions and codes of Decorah-TMU.
package tmu_pkg;

  // SIZING
  localparam int NUM_WINDOWS = 4;           // tolerance windows per window set
  localparam int NUM_WINDOW_SETS = 16;
  localparam int STROBES = 64;              // strobes per comparator per cycle
  localparam int SPAN = 128;                // strobes searched for one word
  localparam int ERROR_WIDTH = 9;           // signed error, quarter-strobes
  localparam int NUM_EDGES = 4;

  // EDGE ORDER (fail bits, record fields, compare enables)
  localparam int EDGE_HIGH_RISE = 0;
  localparam int EDGE_HIGH_FALL = 1;
  localparam int EDGE_LOW_RISE = 2;
  localparam int EDGE_LOW_FALL = 3;

  // VECTOR WORD
  localparam int VECTOR_SET_LSB = 0;        // timing set index, 8 bits
  localparam int VECTOR_COMPARE_LSB = 8;    // compare enables, one per edge
  localparam int VECTOR_CAPTURE = 12;
  localparam int VECTOR_HISTOGRAM = 13;

  // EXPECTED-EDGE TABLE ENTRY
  localparam int ENTRY_HIGH_RISE_LSB = 0;
  localparam int ENTRY_HIGH_FALL_LSB = 8;
  localparam int ENTRY_RISE_SET_LSB = 16;
  localparam int ENTRY_FALL_SET_LSB = 20;
  localparam int ENTRY_LOW_RISE_LSB = 24;
  localparam int ENTRY_LOW_FALL_LSB = 32;

  // RING FRAME
  localparam int FRAME_BYTES = 9;
  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_FETCH = 4'h3;
  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
  localparam logic [7:0] STATUS_REJECTED = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h10;
  localparam logic [7:0] STATUS_BUSY = 8'h11;
  localparam logic [7:0] STATUS_ERROR = 8'h12;

  // CHANNEL REGISTER MAP
  localparam logic [15:0] CHANNEL_CTRL = 16'h0000;
  localparam logic [15:0] CHANNEL_STATUS = 16'h0001;
  localparam logic [15:0] CHANNEL_CYCLE_COUNT = 16'h0002;
  localparam logic [15:0] CHANNEL_FIRST_FAIL = 16'h0003;
  localparam logic [15:0] CHANNEL_HIST_CLEAR = 16'h0004;
  localparam logic [15:0] CHANNEL_TABLE_LOW = 16'h1000;     // + entry
  localparam logic [15:0] CHANNEL_TABLE_HIGH = 16'h1100;    // + entry
  localparam logic [15:0] CHANNEL_WINDOW = 16'h2000;        // + 8 * set + window
  localparam logic [15:0] CHANNEL_HIST_RISE = 16'h3000;     // + bin
  localparam logic [15:0] CHANNEL_HIST_FALL = 16'h3100;     // + bin

  // TOP REGISTER MAP
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_MBIST_CTRL = 16'h0001;
  localparam logic [15:0] TOP_MBIST_STATUS = 16'h0002;
  localparam logic [15:0] TOP_MBIST_FAIL = 16'h0003;
  localparam logic [15:0] TOP_MBIST_CYCLES = 16'h0004;
  localparam logic [15:0] TOP_BUFFER_STATUS = 16'h0010;
  localparam logic [15:0] TOP_DROP_COUNT = 16'h0011;
  localparam logic [15:0] TOP_BUFFER_CLEAR = 16'h0012;
  localparam logic [31:0] TOP_ID_VALUE = 32'h544D_0001;

  // MBIST COMMAND
  localparam int BIST_CMD_WIDTH = 15;
  localparam int BIST_VALID = 0;
  localparam int BIST_WRITE = 1;
  localparam int BIST_PORT_B = 2;
  localparam int BIST_ADDRESS_LSB = 3;      // 8 bits
  localparam int BIST_CHECKERBOARD = 11;
  localparam int BIST_INVERT = 12;
  localparam int BIST_COMPARE = 13;
  localparam int BIST_CLEAR = 14;
  localparam int NUM_MACROS = 14;

  // RETURN BUFFER
  localparam int BUFFER_DEPTH = 256;
  localparam int BUFFER_RESUME = 128;       // drop mode ends at or below this fill
  localparam int OUTPUT_SLOTS = 4;          // output register and three skid entries
  localparam logic [6:0] GAP_MARKER = 7'b011_1111;

endpackage
