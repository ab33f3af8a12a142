// Eindhoven-ICE shared constants

`ifndef ICE_MACS
`define ICE_MACS 1
`endif

package ice_pkg;

  // tile commands
  localparam logic [2:0] OP_ELEMENT = 3'd1;
  localparam logic [2:0] OP_DRAIN   = 3'd2;
  localparam logic [2:0] OP_PEAKS   = 3'd3;
  localparam logic [2:0] OP_UPDATE  = 3'd4;
  localparam logic [2:0] OP_LOAD    = 3'd5;
  localparam logic [2:0] OP_ITERATE = 3'd6;
  localparam logic [2:0] OP_SAVE    = 3'd7;

  // broadcast kinds
  localparam logic BCAST_WRITE  = 1'b0;
  localparam logic BCAST_HEADER = 1'b1;

  // sample stream kinds
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_HEADER   = 2'd1;
  localparam logic [1:0] KIND_CONFIG   = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // multiply-accumulators in a tile
  localparam int MACS = `ICE_MACS;

  // sizes
  localparam int RECEIVERS = 32;
  localparam int TILES = 12;
  localparam int ENTRIES = 44;
  localparam int SUBBANDS = 8;
  localparam int WORDS = 22;
  localparam int VECTOR_BASE = 176;
  localparam int VECTOR_WORDS = 9;
  localparam int ALIGN_LIMIT = 15;

  // power-mode windows
  localparam int GROUP_ROWS = 4;
  localparam int WINDOW_CYCLES = 11;

  // tile timing in cycles, counted from the cycle in which a command or beat is at
  // the tile's pins to the cycle in which a result is at its pins

  // earliest spacing of ELEMENT commands
  function automatic int element_cycles(int macs);
    return 528 / (12 * macs);
  endfunction

  // earliest kind-0 beat for the bank of an ELEMENT, after the ELEMENT
  function automatic int element_bank_free(int macs);
    return element_cycles(macs) + 3;
  endfunction

  // earliest ITERATE after the last kind-0 beat of its bank; it may come first
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int iterate_after_write(int macs);
    return -2;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // earliest ELEMENT after the last kind-0 beat of its bank; it may come first
  localparam int ELEMENT_AFTER_WRITE = -2;

  // window for the kind-1 beat of a PRB: from this many cycles after the first
  // ELEMENT of the PRB before, up to the cycle of its own first ELEMENT
  localparam int HEADER_AFTER_FIRST = 2;

  // power-mode windows of one lane
  function automatic int lane_windows(int macs);
    return RECEIVERS / (GROUP_ROWS * macs);
  endfunction

  // ITERATE to its first and last row sum
  function automatic int iterate_first_part(int macs);
    return macs == 2 ? 13 : 16;
  endfunction

  function automatic int iterate_last_part(int macs);
    return iterate_first_part(macs) + WINDOW_CYCLES * (lane_windows(macs) - 1) + GROUP_ROWS * macs - 1;
  endfunction

  // PEAKS to its first value; the eight values leave in consecutive cycles
  localparam int PEAKS_FIRST_PART = 2;

  // LOAD to its first vector word, and to its trace and cmd_done without and with the vector
  localparam int LOAD_FIRST_WORD = 11;
  localparam int LOAD_DONE = 26;
  localparam int LOAD_VECTOR_DONE = 35;

  // earliest LOAD after an ITERATE, once the accumulator file is read and before the
  // last row sums leave
  function automatic int iterate_load_spacing(int macs);
    int file_read;
    int parts;
    file_read = WINDOW_CYCLES * lane_windows(macs) - 1;
    parts = iterate_last_part(macs) + 1 - LOAD_FIRST_WORD;
    return file_read > parts ? file_read : parts;
  endfunction

  // earliest ITERATE after a LOAD without and with the vector, before its cmd_done
  localparam int LOAD_ITERATE_SPACING = LOAD_DONE - 4;
  localparam int LOAD_VECTOR_ITERATE_SPACING = LOAD_VECTOR_DONE - 4;

  // UPDATE and SAVE to cmd_done
  localparam int UPDATE_DONE = 53;
  localparam int SAVE_DONE = 11;

  // earliest kind-0 beat for the bank that a SAVE reads, after the SAVE
  /* verilator lint_off UNUSEDPARAM */
  localparam int SAVE_BANK_FREE = 9;
  /* verilator lint_on UNUSEDPARAM */

  // DRAIN to cmd_done at most, when it follows the last ELEMENT by element_cycles
  function automatic int drain_done(int macs);
    return macs == 2 ? 37 : 15;
  endfunction

endpackage
