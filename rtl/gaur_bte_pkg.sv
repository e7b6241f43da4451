// Message formats, request codes and register map of the engine.
package gaur_bte_pkg;

  // BRIDGE REQUEST CODES
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_FETCH_ADD = 3'd2;
  localparam logic [2:0] OP_FETCH_AND = 3'd3;
  localparam logic [2:0] OP_FETCH_OR = 3'd4;
  localparam logic [2:0] OP_SWAP = 3'd5;
  localparam logic [2:0] OP_FENCE_NODE = 3'd6;
  localparam logic [2:0] OP_FENCE_GLOBAL = 3'd7;

  // MESSAGE TYPES
  // VC 0 carries requests, VC 1 responses
  localparam logic [2:0] MSG_BLOCK_WRITE = 3'd0;
  localparam logic [2:0] MSG_REPLY = 3'd1;
  localparam logic [2:0] MSG_ACK = 3'd2;
  localparam logic [2:0] MSG_LOAD = 3'd3;
  localparam logic [2:0] MSG_FETCH_ADD = 3'd4;
  localparam logic [2:0] MSG_FETCH_AND = 3'd5;
  localparam logic [2:0] MSG_FETCH_OR = 3'd6;
  localparam logic [2:0] MSG_SWAP = 3'd7;

  localparam logic VC_REQUEST = 1'b0;
  localparam logic VC_RESPONSE = 1'b1;

  // HEADER FIELDS
  // common to every message
  localparam int HDR_TYPE_MSB = 63;
  localparam int HDR_TYPE_LSB = 61;
  localparam int HDR_DEST_MSB = 60;
  localparam int HDR_DEST_LSB = 53;
  localparam int HDR_SRC_MSB = 52;
  localparam int HDR_SRC_LSB = 45;

  // load and fetch-and-op requests, then replies
  localparam int HDR_TAG_MSB = 44;
  localparam int HDR_TAG_LSB = 37;
  localparam int HDR_WKEY_MSB = 36;
  localparam int HDR_WKEY_LSB = 29;
  localparam int HDR_WADDR_MSB = 28;
  localparam int HDR_WADDR_LSB = 0;

  // block write
  localparam int HDR_BKEY_MSB = 44;
  localparam int HDR_BKEY_LSB = 37;
  localparam int HDR_BADDR_MSB = 36;
  localparam int HDR_BADDR_LSB = 11;
  localparam int HDR_MASK_MSB = 10;
  localparam int HDR_MASK_LSB = 3;

  // reply and ack
  localparam int HDR_ERROR_BIT = 36;

  // SIZES
  localparam int WORD_ADDR_BITS = 29;
  localparam int BLOCK_ADDR_BITS = 26;
  localparam int BLOCK_WORDS = 8;
  localparam int TAGS = 256;
  localparam int DESCRIPTORS = 64;
  localparam int EJECT_DEPTH = 8;
  localparam int QUIET_CYCLES = 4096;

  // REGISTER MAP
  // byte offsets on the AHB-Lite slave; every register is 32 bits
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_NODE = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ERROR = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_QUIET_LEFT = 16'h0018;
  localparam logic [15:0] REG_FLUSH_IDLE = 16'h001C;
  localparam logic [15:0] REG_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_TRANSFER = 16'h0024;
  localparam logic [15:0] REG_TRANSFER_DONE = 16'h0028;
  localparam logic [15:0] REG_GLOBAL_COUNTS = 16'h002C;

  // tables: entry i, word w at BASE + 16 i + 4 w (count table: BASE + 4 i)
  localparam logic [15:0] TABLE_NODE_MAP = 16'h1000;
  localparam logic [15:0] TABLE_DESCRIPTOR = 16'h2000;
  localparam logic [15:0] TABLE_COUNTS = 16'h3000;

  localparam logic [31:0] ENGINE_ID = 32'h4742_0001;
`ifdef STRIDE_GATHER_SCATTER
  localparam logic [31:0] ENGINE_ID_STRIDE = 32'h4742_0002;
`endif

  // ERROR REGISTER BITS
  localparam int ERR_MAP = 0;
  localparam int ERR_REMOTE = 1;
  localparam int ERR_LOAD_TIMEOUT = 2;
  localparam int ERR_FENCE_TIMEOUT = 3;
  localparam int ERR_DESCRIPTOR = 4;
  localparam int ERR_TARGET_KEY = 5;

endpackage
