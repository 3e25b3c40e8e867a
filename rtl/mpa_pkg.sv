// Pool package

`ifndef MPA_NUM_SLICES
`define MPA_NUM_SLICES 8
`endif

package mpa_pkg;

  // Pool size
  localparam int NUM_SLICES = `MPA_NUM_SLICES;
  localparam int LOCAL_BLOCKS = 8;
  localparam int LOCAL_BITS = $clog2(LOCAL_BLOCKS);
  localparam int BLOCKS = LOCAL_BLOCKS * NUM_SLICES;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int TABLES = 64;
  localparam int TABLE_BITS = $clog2(TABLES);
  localparam int ORDINAL_BITS = 6;
  localparam int PORTS = 4;

  // Row format
  localparam int BLOCK_ROWS = 256;
  localparam int ROW_INDEX_BITS = $clog2(BLOCK_ROWS);
  localparam int KEY_BITS = 88;
  localparam int ACTION_BITS = 32;
  localparam int DATA_BITS = KEY_BITS + ACTION_BITS;
  localparam int HAMMING_BITS = 7;
  localparam int CHECK_BITS = HAMMING_BITS + 1;
  localparam int ROW_BITS = DATA_BITS + CHECK_BITS;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int POOL_SCAN_CHAINS = 24;

  // Lookup result of one block or port
  typedef struct packed {
    logic                   hit;
    logic [ACTION_BITS-1:0] action;
    logic                   ecc_error;
    logic                   corrected;
  } lookup_result_t;

  // Codeword position of a data bit
  // Positions run from 1 to 127 and the powers of two hold the Hamming bits, so data bit 0 is
  // at position 3 and data bit 119 at position 127.
  function automatic logic [HAMMING_BITS-1:0] data_position(int index);
    logic [HAMMING_BITS-1:0] result;
    int count;
    result = '0;
    count = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = HAMMING_BITS'(position);
        end
        count++;
      end
    end
    return result;
  endfunction

  // Compute the Hamming bits c6..c0
  function automatic logic [HAMMING_BITS-1:0] hamming_bits(logic [DATA_BITS-1:0] data);
    logic [HAMMING_BITS-1:0] hamming;
    int position;
    hamming = '0;
    position = 2;
    for (int index = 0; index < DATA_BITS; index++) begin
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int bit_index = 0; bit_index < HAMMING_BITS; bit_index++) begin
        if (position[bit_index]) begin
          hamming[bit_index] ^= data[index];
        end
      end
    end
    return hamming;
  endfunction

  // Compute the check byte {c7, c6..c0}
  function automatic logic [CHECK_BITS-1:0] check_byte(logic [DATA_BITS-1:0] data);
    logic [HAMMING_BITS-1:0] hamming;
    hamming = hamming_bits(data);
    return {^data ^ ^hamming, hamming};
  endfunction

endpackage
