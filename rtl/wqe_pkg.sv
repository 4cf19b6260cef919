// Shared constants and line placement functions of the WQE cache.
package wqe_pkg;

  // SIZES
  localparam int NUM_QUEUES = 1024;
  localparam int QUEUE_BITS = 10;
  localparam int INDEX_BITS = 16;
  localparam int LINE_BITS = 512;
  localparam int NUM_BANKS = 4;
  localparam int SET_BITS = 6;
  localparam int WAY_BITS = 2;
  localparam int NUM_WAYS = 4;
  localparam int TAG_BITS = 28;
  localparam int BASE_BITS = 44;
  localparam int ADDR_BITS = 52;
  localparam int CREDIT_BITS = 16;
  localparam int TAG_ID_BITS = 6;
  localparam int CPL_FIFO_DEPTH = 4;
  localparam int PTR_CACHE_ENTRIES = 16;
  localparam int CONSUME_LATENCY = 7;

  // SCAN CHAINS
  localparam int SCAN_CHAINS_BANK = 3;
  localparam int SCAN_CHAINS_FETCH = 7;
  localparam int SCAN_CHAINS_TOP_CLK = 8;
  localparam int SCAN_CHAINS_TOP_HCLK = 1;
  localparam int SCAN_WIDTH = NUM_BANKS * SCAN_CHAINS_BANK + SCAN_CHAINS_FETCH + SCAN_CHAINS_TOP_CLK + SCAN_CHAINS_TOP_HCLK;

  // POINTER ROW FIELDS
  localparam int ROW_PI_LSB = 0;
  localparam int ROW_FI_LSB = 16;
  localparam int ROW_CI_LSB = 32;
  localparam int ROW_BASE_LSB = 48;
  localparam int ROW_SIZE_LSB = 92;
  localparam int ROW_CREDIT_LSB = 96;
  localparam int ROW_ERROR_BIT = 112;
  localparam int ROW_WANTED_BIT = 113;   // a consume found no line fetched
  localparam int ROW_DENIES_LSB = 114;   // denies in a row, 3 bits

  // LINE PLACEMENT
  function automatic logic [1:0] line_bank(input logic [QUEUE_BITS-1:0] queue, input logic [INDEX_BITS-1:0] index);
    line_bank = queue[1:0] + index[3:2];
  endfunction

  function automatic logic [SET_BITS-1:0] line_set(input logic [QUEUE_BITS-1:0] queue, input logic [INDEX_BITS-1:0] index);
    logic [13:0] group;
    group = index[15:2];
    line_set = queue[7:2] ^ group[7:2] ^ {group[11:8], queue[9:8]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_word(input logic [QUEUE_BITS-1:0] queue, input logic [INDEX_BITS-1:0] index);
    tag_word = {2'b00, queue, index};
  endfunction

  function automatic logic [1:0] line_extra(input logic [LINE_BITS-1:0] line);
    line_extra = line[9:8];
  endfunction

  // Host address of the group that holds line index of a ring with the given base and log2 size
  function automatic logic [ADDR_BITS-1:0] group_address(input logic [BASE_BITS-1:0] base, input logic [3:0] log2_size,
                                                          input logic [INDEX_BITS-1:0] index);
    logic [13:0] group_mask;
    logic [13:0] group_offset;
    group_mask = 14'h3fff >> (5'd16 - {1'b0, log2_size});
    group_offset = index[15:2] & group_mask;
    group_address = {base + {30'd0, group_offset}, 8'h00};
  endfunction

endpackage
