// Eindhoven-ICE shared constants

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

  // sizes
  localparam int RECEIVERS = 32;
  localparam int TILES = 12;
  localparam int ENTRIES = 44;
  localparam int SUBBANDS = 8;
  localparam int WORDS = 22;
  localparam int VECTOR_BASE = 176;
  localparam int VECTOR_WORDS = 9;
  localparam int ALIGN_F = 15;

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

  // ITERATE to its first and last partial row sum
  localparam int ITERATE_FIRST_PART = 11;

  function automatic int iterate_last_part(int macs);
    return ITERATE_FIRST_PART + 3 * (32 / macs - 1) + (macs == 2 ? 1 : 0);
  endfunction

  // PEAKS to its first value; the eight values leave in consecutive cycles
  localparam int PEAKS_FIRST_PART = 5;

  // LOAD to its first vector word and to cmd_done, without and with the vector
  localparam int LOAD_FIRST_WORD = 28;
  localparam int LOAD_DONE = 28;
  localparam int LOAD_VECTOR_DONE = 37;

  // UPDATE and SAVE to cmd_done
  localparam int UPDATE_DONE = 56;
  localparam int SAVE_DONE = 13;

  // DRAIN to cmd_done at most, when it follows the last ELEMENT by element_cycles
  function automatic int drain_done(int macs);
    return macs == 2 ? 37 : 16;
  endfunction

endpackage
