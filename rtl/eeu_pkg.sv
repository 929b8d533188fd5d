// Shared sizes, unit latencies, tag codes and register addresses of the edge enhancement unit.
package eeu_pkg;

  // GEOMETRY
  localparam int PLANES = 4;                  // C, M, Y, K
  localparam int LANES = 2;                   // lane 0 is the left pixel of a beat
  localparam int PIXEL_BITS = 4;
  localparam int BEAT_BITS = PLANES * LANES * PIXEL_BITS;
  localparam int OUT_PIXEL_BITS = 6;          // {justification[1:0], width[3:0]}
  localparam int OUT_BITS = PLANES * LANES * OUT_PIXEL_BITS;
  localparam int MIN_LINE_PIXELS = 48;
  localparam int MAX_LINE_PIXELS = 8192;
  localparam int LENGTH_BITS = 14;            // holds 8192
  localparam int BEAT_INDEX_BITS = 13;        // up to 4097 beats with the border
  localparam int BUFFERS = 4;                 // earlier lines kept per plane
  localparam int WORD_PIXELS = 16;
  localparam int BEATS_PER_WORD = WORD_PIXELS / LANES;
  localparam int SRAM_WORDS = 512;
  localparam int SRAM_ADDR_BITS = 9;
  localparam int SRAM_BITS = 64;
  localparam int BYTE_BITS = LANES * PIXEL_BITS;
  localparam int WIN_ROWS = 5;                // row r holds line y-r
  localparam int WIN_COLS = 6;                // three beats, oldest in column 0
  localparam int TRAP_ROWS = 3;               // window rows 1 to 3
  localparam int TRAP_COLS = 4;               // window columns 1 to 4
  localparam int BORDER_BEATS = 2;

  // PLANE NUMBERS
  localparam int PLANE_C = 0;
  localparam int PLANE_M = 1;
  localparam int PLANE_Y = 2;
  localparam int PLANE_K = 3;
  localparam int TRAP_PLANES = 3;             // C, M and Y receive traps, K never does

  // TRIM TABLES
  localparam int TRIM_DEPTH = 64;             // entries per plane: 16, 32 or 64
  localparam int TRIM_INDEX_BITS = $clog2(TRIM_DEPTH);
  localparam int TRIM_PHASE_BITS = TRIM_INDEX_BITS - PIXEL_BITS;

  // UNIT LATENCIES (registers on the path of the last dependency)
  localparam int LAT_INPUT = 1;
  localparam int LAT_WINDOW = 1;
  localparam int LAT_CLASSIFY = 3;
  localparam int LAT_TONE = 1;
  localparam int LAT_TRANSPORT = 1;
  localparam int LAT_TRAP = 2;
  localparam int LAT_OUTPUT = 1;
  localparam int LAT_PIN_TO_PIN = LAT_INPUT + LAT_WINDOW + LAT_CLASSIFY + LAT_TONE + LAT_TRANSPORT + LAT_TRAP + LAT_OUTPUT;
  localparam int LAT_LIMIT = 12;              // from the beat that completes the last window

  // BALANCING DELAYS
  localparam int DELAY_WINDOW_TO_TONE = LAT_CLASSIFY;                          // trap windows wait for the tags
  localparam int DELAY_WINDOW_TO_TRAP = LAT_CLASSIFY + LAT_TONE + LAT_TRANSPORT;

  // TAG CLASSES
  localparam logic [2:0] CLASS_WHITE = 3'd0;  // centre pixel not ink
  localparam logic [2:0] CLASS_EDGE = 3'd1;   // ink, none of the shapes below
  localparam logic [2:0] CLASS_DOT = 3'd2;    // ink with no ink among its eight neighbours
  localparam logic [2:0] CLASS_LINE1 = 3'd3;  // line one pixel wide
  localparam logic [2:0] CLASS_LINE2 = 3'd4;  // line two pixels wide
  localparam logic [2:0] CLASS_SOLID = 3'd5;  // whole 5x5 window is ink
  localparam int TAG_BITS = 4;                // {crosses_scan, class[2:0]}

  // JUSTIFICATION CODES
  localparam logic [1:0] JUSTIFY_CENTRE = 2'd0;
  localparam logic [1:0] JUSTIFY_LEFT = 2'd1;
  localparam logic [1:0] JUSTIFY_RIGHT = 2'd2;

  // REGISTER ADDRESSES
  localparam int REG_ADDR_BITS = 10;
  localparam int REG_DATA_BITS = 16;
  localparam logic [9:0] ADDR_CONTROL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_REVISION = 10'h002;
  localparam logic [9:0] ADDR_LINE_LENGTH = 10'h003;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDR_THICKEN_1 = 10'h005;
  localparam logic [9:0] ADDR_THICKEN_2 = 10'h006;
  localparam logic [9:0] ADDR_TRAP_ENABLE = 10'h007;
  localparam logic [9:0] ADDR_TRAP_LIMIT = 10'h008;
  localparam logic [9:0] ADDR_TRIM_BASE = 10'h100;   // 0x100 + 64*plane + index
  localparam logic [15:0] REVISION_A = 16'h0001;
  localparam logic [15:0] LINE_LENGTH_RESET = 16'd8192;

  // DATAPATH CODES
  localparam int LEVEL_MAX = (1 << PIXEL_BITS) - 1;   // darkest level, also thermometer code width
  localparam int CLASS_BITS = 3;
  localparam int TAG_CROSSES = 3;                     // tag bit of lines that cross the scan line

  // LINE BUFFER CONTROL
  localparam int CHANNELS = PLANES * 2;       // two SRAM pairs per plane, buffers 0-1 and 2-3
  localparam int BUFFERS_PER_CHANNEL = 2;
  localparam int BYTE_INDEX_BITS = 3;         // beat within a word
  localparam int WORD_INDEX_BITS = SRAM_ADDR_BITS + BYTE_INDEX_BITS;   // own beat number
  localparam int POSITION_BITS = 14;          // signed beat position, left overlap at -2 and -1
  localparam int OVERLAP_BEATS = 2;           // on each side of a line with overlap
  localparam int OVERLAP_SLOTS = 4;           // left 0, left 1, right 0, right 1
  localparam int SLOT_BITS = 2;
  localparam int ROWS_ABOVE = WIN_ROWS - 1;   // window rows that come from the line buffers

endpackage
