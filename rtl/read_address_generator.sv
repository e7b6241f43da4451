// Local-memory read requests of a block transfer, paced by free send staging.
module read_address_generator #(
  parameter int STAGING_WORDS = 256
) (
  input  logic        clk,
  input  logic        reset_n,

  // TRANSFER
  input  logic        load,
`ifdef STRIDE_GATHER_SCATTER
  input  logic [28:0] local_address,
  input  logic [15:0] stride,          // zero for a plain transfer
  input  logic [28:0] local_following, // second read address, formed by the engine
`else
  input  logic [25:0] local_block,
`endif
  input  logic [15:0] blocks,
  input  logic        release_word,

  // LOCAL MEMORY READS
  output logic        bte_mem_valid,
  input  logic        bte_mem_ready,
  output logic [28:0] bte_mem_addr
);

  localparam int RESERVED_BITS = $clog2(STAGING_WORDS + 1);

  logic                     accept;
  logic [18:0]              words_left;
  logic                     last_word;
  logic [RESERVED_BITS-1:0] reserved;
  logic                     staging_full;

  assign accept = bte_mem_valid && bte_mem_ready;

  // ADDRESSES
  // The request address is copied from a register that already holds the
  // address after it, so no adder sits between the handshake and the port.
  logic [28:0] next_address;

`ifdef STRIDE_GATHER_SCATTER
  // The stride adder runs from flops into next_address. A plain transfer
  // steps by one word from its block-aligned start.
  logic        gather;
  logic [15:0] step;

  assign gather = stride != 16'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bte_mem_addr <= 29'd0;
      next_address <= 29'd0;
      step <= 16'd0;
    end else if (load) begin
      bte_mem_addr <= gather ? local_address : {local_address[28:3], 3'd0};
      next_address <= local_following;
      step <= gather ? stride : 16'd1;
    end else if (accept) begin
      bte_mem_addr <= next_address;
      next_address <= next_address + 29'(step);
    end
  end
`else
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bte_mem_addr <= 29'd0;
      next_address <= 29'd0;
    end else if (load) begin
      bte_mem_addr <= {local_block, 3'd0};
      next_address <= {local_block, 3'd1};
    end else if (accept) begin
      bte_mem_addr <= next_address;
      next_address <= next_address + 29'd1;
    end
  end
`endif

  // REQUEST COUNT AND STAGING ROOM
  // A request is offered only when its word has a staging row, because read
  // data cannot be held back. The room is judged from the registered count
  // with one row of margin for the request taken in this cycle, which keeps
  // the count's adder out of the valid decision.
  assign last_word = words_left == 19'd1;
  assign staging_full = reserved >= RESERVED_BITS'(STAGING_WORDS - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      words_left <= 19'd0;
      reserved <= '0;
      bte_mem_valid <= 1'b0;
    end else begin
      reserved <= reserved + RESERVED_BITS'(accept) - RESERVED_BITS'(release_word);
      if (load) begin
        words_left <= {blocks, 3'd0};
        bte_mem_valid <= blocks != 16'd0;
      end else begin
        if (accept) begin
          words_left <= words_left - 19'd1;
        end
        if (bte_mem_valid && !accept) begin
          bte_mem_valid <= 1'b1;
        end else if (accept) begin
          bte_mem_valid <= !last_word && !staging_full;
        end else begin
          bte_mem_valid <= words_left != 19'd0 && !staging_full;
        end
      end
    end
  end

endmodule
