// Testbench types, the bank hash and the reference record of an index
package gather_cache_tb_pkg;

  localparam int ELEMENT_ROWS = 8192;
  localparam int BEAT_ROWS = 4 * ELEMENT_ROWS;
  localparam int CASE_ROWS = 128;
  localparam int MISS_ROWS = 8192;
  localparam int RECORD_ROWS = 64;

  // Register map
  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_SENSOR_CODE = 8'h0C;
  localparam logic [7:0] ADDRESS_PARITY_INJECT = 8'h10;
  localparam logic [7:0] ADDRESS_HITS = 8'h20;
  localparam logic [7:0] ADDRESS_MISSES = 8'h24;
  localparam logic [7:0] ADDRESS_MERGES = 8'h28;
  localparam logic [7:0] ADDRESS_DROPPED_FILLS = 8'h2C;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h30;
  localparam logic [31:0] IDENT_VALUE = 32'h47430001;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Case flags written by the model
  localparam int FLAG_COUNTS = 1;
  localparam int FLAG_HELD = 2;

  // One row of the element file: {tag, mask, indices}
  typedef struct packed {
    logic [15:0]  tag;
    logic [7:0]   mask;
    logic [255:0] index;
  } element_t;

  // One row of the beat file: the indices whose records each lane carries
  typedef struct packed {
    logic        last;
    logic [15:0] tag;
    logic [1:0]  keep;
    logic [31:0] index1;
    logic [31:0] index0;
  } beat_lanes_t;

  typedef struct packed {
    logic [31:0] name;
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] first_miss;
    logic [31:0] miss_count;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] flags;
    logic [31:0] extra;
  } case_t;

  typedef struct packed {
    logic [511:0] data;
    logic [1:0]   keep;
    logic [15:0]  tag;
    logic         last;
  } beat_t;

  function automatic logic [2:0] bank_of(input logic [31:0] index);
    /*verilator no_inline_task*/
    logic [2:0] bank;
    bank[0] = ^(index & 32'hBF7EFDF9);
    bank[1] = ^(index & 32'h6AD5AB52);
    bank[2] = ^(index & 32'h48912244);
    return bank;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 is the index itself, so a wrong record shows whose it is
  function automatic logic [255:0] record_of(input logic [31:0] index);
    /*verilator no_inline_task*/
    logic [255:0] record;
    logic [31:0] salt;
    record[31:0] = index;
    for (int word = 1; word < 8; word++) begin
      salt = 32'h9E3779B9 * 32'(word);
      record[32*word +: 32] = mix32(index ^ salt);
    end
    return record;
  endfunction

  function automatic beat_lanes_t beat_lanes(input element_t element, input int beat);
    /*verilator no_inline_task*/
    beat_lanes_t lanes;
    lanes.keep = element.mask[2*beat +: 2];
    lanes.index0 = lanes.keep[0] ? element.index[64*beat +: 32] : 32'd0;
    lanes.index1 = lanes.keep[1] ? element.index[64*beat+32 +: 32] : 32'd0;
    lanes.tag = element.tag;
    lanes.last = (beat == 3);
    return lanes;
  endfunction

  function automatic beat_t expected_beat(input element_t element, input int beat);
    /*verilator no_inline_task*/
    beat_lanes_t lanes;
    beat_t expected;
    lanes = beat_lanes(element, beat);
    expected.data[255:0] = lanes.keep[0] ? record_of(lanes.index0) : 256'd0;
    expected.data[511:256] = lanes.keep[1] ? record_of(lanes.index1) : 256'd0;
    expected.keep = lanes.keep;
    expected.tag = lanes.tag;
    expected.last = lanes.last;
    return expected;
  endfunction

  function automatic int count_ones(input logic [7:0] mask);
    /*verilator no_inline_task*/
    int ones;
    ones = 0;
    for (int k = 0; k < 8; k++) ones += int'(mask[k]);
    return ones;
  endfunction

  function automatic logic [31:0] name_code(input string name);
    /*verilator no_inline_task*/
    logic [31:0] code;
    code = 32'd0;
    for (int k = 0; k < 4; k++) code = (code << 8) | 32'(name[k]);
    return code;
  endfunction

endpackage
