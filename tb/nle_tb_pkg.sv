`timescale 1ns / 1ps

package nle_tb_pkg;

  // SIZES
  localparam int MAX_TAPS = 11;
  localparam int SYMBOLS = 25;
  localparam int ROWS = 128;
  localparam int SWEEP_SYMBOLS = ROWS * SYMBOLS;
  localparam int SWEEP_CYCLES = SWEEP_SYMBOLS + 8;
  localparam int RING = 64;
  localparam int LATENCY = 6;
  localparam int CHECK_DELAY = 3;   // cycles between sampling and comparing an output
  localparam int MACROS = 8;
  localparam int CAPTURE_END = 3;     // the row of input cycle L is written at edge L+3; after row 127 CAPTURE_BUSY clears then
  localparam int PENDING_START = 4;   // a sweep that waited on a capture starts at edge L+4

  // REGISTER MAP
  localparam bit [11:0] ADDR_INFO = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_PARITY = 12'h00C;
  localparam bit [11:0] ADDR_ROW_SELECT = 12'h010;
  localparam bit [11:0] ADDR_STEP = 12'h014;
  localparam bit [11:0] ADDR_SWEEP_ERROR = 12'h018;
  localparam bit [11:0] ADDR_SWEEP_UPDATES = 12'h01C;
  localparam bit [11:0] ADDR_SAMPLE_THRESHOLD = 12'h020;
  localparam bit [11:0] ADDR_DECISION_THRESHOLD = 12'h030;
  localparam bit [11:0] ADDR_LEVEL = 12'h040;
  localparam bit [11:0] ADDR_TABLE = 12'h080;
  localparam bit [11:0] ADDR_TABLE3 = 12'h08C;
  localparam bit [11:0] ADDR_WEIGHT = 12'h100;
  localparam bit [11:0] ADDR_WINDOW = 12'h200;
  localparam bit [11:0] ADDR_REVISION = 12'h0FC;

  localparam bit [31:0] INFO_ID = 32'h4E4C_4500;
  localparam bit [31:0] REVISION_WORD = 32'h0000_0301;   // major 3, minor 1
  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // STATUS BITS
  localparam int STATUS_CAPTURE_BUSY = 0;
  localparam int STATUS_SWEEP_PENDING = 1;
  localparam int STATUS_SWEEP_BUSY = 2;
  localparam int STATUS_CAPTURE_DONE = 3;
  localparam int STATUS_SWEEP_DONE = 4;

  // CONFIGURATION REGISTER INDEX
  // One index per plain read-write register, in the order of the case files.
  localparam int CFG_ROW_SELECT = 0;
  localparam int CFG_STEP = 1;
  localparam int CFG_SAMPLE = 2;     // three entries
  localparam int CFG_DECISION = 5;   // three entries
  localparam int CFG_LEVEL = 8;      // four entries
  localparam int CFG_COUNT = 12;

  // DEFAULTS
  localparam int TABLE_DEFAULT [3] = '{-65536, -21760, 21760};
  localparam int CFG_DEFAULT [CFG_COUNT] = '{0, 32'h0608, -64, 0, 64, -256, 0, 256, -384, -128, 128, 384};
  localparam int CFG_BITS [CFG_COUNT] = '{7, 13, 8, 8, 8, 10, 10, 10, 10, 10, 10, 10};

  // REGISTER KINDS
  typedef enum int {
    REG_UNMAPPED, REG_INFO, REG_CTRL, REG_STATUS, REG_PARITY, REG_CONFIG, REG_TABLE, REG_TABLE3,
    REG_WEIGHT, REG_WINDOW, REG_MONITOR, REG_REVISION
  } reg_kind_t;

  // BENCH OPERATIONS
  // Runs hand these to one executor process, so that each access task has a single call site.
  typedef enum int {
    OP_WRITE, OP_READ, OP_WRITE_CFG, OP_READ_WINDOW, OP_READ_COEFFICIENTS, OP_READ_ALL, OP_WAIT_STATUS,
    OP_START_SWEEP, OP_CAPTURE_AND_WAIT, OP_WRITE_SHAPED, OP_READ_SHAPED, OP_WRITE_AND_READ, OP_READ_HELD, OP_LOAD_ROWS,
    OP_CONFIGURE_CASE, OP_READ_BACK_CAPTURE, OP_READ_AT
  } op_t;

  // MACRO CLOCK PULSES
  // Rising edges of each macro's write and read clock since the bench last took them
  int macro_write_pulses [MACROS] = '{default: 0};
  int macro_read_pulses [MACROS] = '{default: 0};
  bit [MACROS-1:0] macro_probes_found = '0;
  int macro_probes_lost = 0;

  // Macro number from the probe's path, which holds g_macro[q] in the RTL and in the netlists alike
  function automatic int macro_number(string path);
    string key;
    key = "g_macro[";
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        byte digit;
        digit = path.getc(i + key.len());
        if (digit >= "0" && digit <= "7") return int'(digit - "0");
      end
    end
    return -1;
  endfunction

  // ARITHMETIC
  function automatic int sign_extend(int value, int bits);
    return (value <<< (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low = -(1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int count_at_or_below(int value, int threshold0, int threshold1, int threshold2);
    int count;
    count = 0;
    if (threshold0 <= value) count++;
    if (threshold1 <= value) count++;
    if (threshold2 <= value) count++;
    return count;
  endfunction

  // P[k][region] from a weight accumulator and the table accumulator of that region
  function automatic int product(int weight_acc, int table_acc, int region);
    int weight;
    weight = weight_acc >>> 8;
    if (region == 3) return weight;
    return saturate((weight * (table_acc >>> 8)) >>> 8, 12);
  endfunction

  function automatic bit parity8(int value);
    bit [7:0] bits;
    bits = value[7:0];
    return ^bits;
  endfunction

  function automatic bit parity10(int value);
    bit [9:0] bits;
    bits = value[9:0];
    return ^bits;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    bit [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  function automatic bit [31:0] merge_word(bit [31:0] old_word, bit [31:0] new_word, bit [3:0] strobe);
    bit [31:0] mask;
    mask = strobe_mask(strobe);
    return (old_word & ~mask) | (new_word & mask);
  endfunction

  function automatic bit [31:0] field_mask(int bits);
    return (bits >= 32) ? 32'hFFFF_FFFF : ((32'd1 << bits) - 32'd1);
  endfunction

  // Register image of a signed field value
  function automatic bit [31:0] field_image(int value, int bits);
    return 32'(value) & field_mask(bits);
  endfunction

  // RANDOM NUMBERS
  // An own generator, so that every simulator draws the same traffic.
  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // AXI TRANSFERS
  class write_item;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strobe = 4'hF;
    int aw_delay = 0;       // cfg_clk cycles after activation before awvalid
    int w_delay = 0;        // cfg_clk cycles after activation before wvalid
    int b_delay = 0;        // cfg_clk cycles that bready stays low after bvalid
    int not_before = 0;     // earliest core edge for either valid
    bit check_response = 1;
    bit aw_hold;            // channels held back by the test while set
    bit w_hold;
    bit b_hold;

    // progress, in core edges
    int active_count = -1;
    bit aw_done;
    bit w_done;
    int aw_edge = -1;
    int w_edge = -1;
    int issue_edge = -1;
    int decision_edge = -1;
    int bvalid_edge = -1;
    int bvalid_count = -1;
    int b_edge = -1;
    bit [1:0] resp;
    bit done;
    bit dropped;
  endclass

  class read_item;
    bit [11:0] addr;
    int ar_delay = 0;
    int r_delay = 0;
    int not_before = 0;
    bit check_data = 1;
    bit ar_hold;
    bit r_hold;

    // progress, in core edges
    int active_count = -1;
    bit ar_done;
    int ar_edge = -1;
    int rvalid_edge = -1;
    int rvalid_count = -1;
    int r_edge = -1;
    bit [31:0] data;
    bit [1:0] resp;
    bit evaluated;
    bit done;
    bit dropped;
  endclass

endpackage
