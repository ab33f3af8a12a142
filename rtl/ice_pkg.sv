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

  // tile timing, as functions of MACS
  function automatic int element_cycles(int macs);
    return 528 / (12 * macs);
  endfunction

  function automatic int element_bank_free(int macs);
    return element_cycles(macs) + 4;
  endfunction

  function automatic int iterate_after_write(int macs);
    return 2;
  endfunction

endpackage
