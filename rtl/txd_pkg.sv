// Zofingen-TXD constants
package txd_pkg;

  // word and slot geometry
  localparam int WORD_BITS = 512;
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 64;
  localparam int MAX_FRAME_WORDS = 32;

  // opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_FETCH_ADD = 4'h2;
  localparam logic [3:0] OP_SWAP = 4'h3;
  localparam logic [3:0] OP_CMP_SWAP = 4'h4;
  localparam logic [3:0] OP_WRITE = 4'h8;

  // drop causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_MAC = 3'd1;
  localparam logic [2:0] CAUSE_PARITY = 3'd2;
  localparam logic [2:0] CAUSE_FRAMING = 3'd3;
  localparam logic [2:0] CAUSE_OVERSIZE = 3'd4;
  localparam logic [2:0] CAUSE_HEADER = 3'd5;
  localparam logic [2:0] CAUSE_REQUEST = 3'd6;
  localparam logic [2:0] CAUSE_LENGTH = 3'd7;

  // input FIFO and frame FIFO
  localparam int INPUT_FIFO_DEPTH = 8;
  localparam int FRAME_TAG_BITS = 4;

  // receive bits of one port: data, parity, valid, sop, eop, mty, status
  localparam int RX_BITS = 532;

  // An outer port's whole receive bus passes through an inner partition,
  // packed as {status, mty, eop, sop, valid, par, data}.
  localparam int FEEDTHROUGH_BITS = 532;

  // register map
  localparam logic [31:0] BLOCK_ID = 32'h5A54_0001;

endpackage
