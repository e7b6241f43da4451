// Arrival-order flit queue for incoming requests, held in two 256 x 32 macros.
module receive_staging
  import gaur_bte_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_key,

  // EJECTED REQUESTS
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_flit,
  input  logic        in_tail,

  // QUEUE HEAD
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_flit,
  output logic        out_load,      // header decode, valid while a header is at the head
  output logic        out_block,
`ifdef STRIDE_GATHER_SCATTER
  output logic [2:0]  out_stride,    // stride code of a block write, zero for other headers
`endif
  output logic        out_key_ok
);

  localparam int ROW_BITS = 8;
  localparam int ROWS = 1 << ROW_BITS;
  localparam int PREFETCH_DEPTH = 4;

  // PACKET FILTER
  // Only request types are staged. A response that strays onto VC 0 is
  // consumed up to its tail and discarded, so the queue stays parseable.
  logic       in_packet;
  logic       drop_packet;
  logic [2:0] header_type;
  logic       type_ok;
  logic       keep_flit;
  logic       accept;
  logic       stage;

  assign header_type = in_flit[HDR_TYPE_MSB:HDR_TYPE_LSB];
  assign type_ok = header_type != MSG_REPLY && header_type != MSG_ACK;
  assign keep_flit = in_packet ? !drop_packet : type_ok;
  assign accept = in_valid && in_ready;
  assign stage = accept && keep_flit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      drop_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !in_tail;
      drop_packet <= !keep_flit;
    end
  end

  // ROW POINTERS
  // Pointers carry a wrap bit. A row is free again once its read is issued.
  logic [ROW_BITS:0] fill_pointer;
  logic [ROW_BITS:0] written_pointer;
  logic [ROW_BITS:0] read_pointer;
  logic [ROW_BITS:0] rows_used;
  logic              read_issue;

  // The count leaves out both this cycle's flit and this cycle's read, so
  // the ready path starts from the pointers alone.
  assign rows_used = fill_pointer - read_pointer;

  // The stage decision comes from the network interface's register across
  // the die, so the next fill pointer is formed from flops and the decision
  // only selects it.
  (* keep *) logic [ROW_BITS:0] fill_following;

  assign fill_following = fill_pointer + 1'b1;

  // WRITE REGISTER
  logic                write_row_valid;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         write_data;
  logic                write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (stage),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= in_flit;
  end

  // Ready is registered with two rows of margin, one for the flit accepted
  // while the count is decided and one for the flit after it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_pointer <= '0;
      written_pointer <= '0;
      write_row_valid <= 1'b0;
      write_row <= '0;
      in_ready <= 1'b0;
    end else begin
      if (stage) begin
        fill_pointer <= fill_following;
      end
      write_row_valid <= stage;
      if (stage) begin
        write_row <= fill_pointer[ROW_BITS-1:0];
      end
      if (write_row_valid) begin
        written_pointer <= written_pointer + 1'b1;
      end
      in_ready <= rows_used < (ROW_BITS + 1)'(ROWS - 2);
    end
  end

  // STAGING MACROS
  logic                read_row_valid;
  logic [ROW_BITS-1:0] read_row;
  logic [31:0]         read_low;
  logic [31:0]         read_high;

  sram_2p_256x32 u_low (
    .clk        (clk),
    .write      (write_row_valid),
    .write_addr (write_row),
    .wdata      (write_data[31:0]),
    .read       (read_row_valid),
    .read_addr  (read_row),
    .rdata      (read_low)
  );

  sram_2p_256x32 u_high (
    .clk        (clk),
    .write      (write_row_valid),
    .write_addr (write_row),
    .wdata      (write_data[63:32]),
    .read       (read_row_valid),
    .read_addr  (read_row),
    .rdata      (read_high)
  );

  // READ ISSUE
  // A read is issued only when the prefetch queue has a place for it after
  // the two reads that may already be in the macro pipeline. The count
  // leaves out this cycle's refill of the head, which keeps the decision on
  // flops, and four places still give one flit per cycle.
  logic            read_capture;
  logic [2:0]      prefetch_count;
  logic [2:0]      prefetch_claimed;
  logic            refill;
  (* keep *) logic [2:0] count_kept;   // prefetch count if the head takes no entry
  (* keep *) logic [2:0] count_taken;  // prefetch count if it takes one
  (* keep *) logic [1:0] read_index_following;

  assign prefetch_claimed = prefetch_count + 3'(read_row_valid) + 3'(read_capture);
  assign read_issue = written_pointer != read_pointer && prefetch_claimed < 3'(PREFETCH_DEPTH);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_row_valid <= 1'b0;
      read_row <= '0;
      read_capture <= 1'b0;
    end else begin
      read_pointer <= read_pointer + (ROW_BITS + 1)'(read_issue);
      read_row_valid <= read_issue;
      if (read_issue) begin
        read_row <= read_pointer[ROW_BITS-1:0];
      end
      read_capture <= read_row_valid;
    end
  end

  // PREFETCH QUEUE
  // Macro outputs go straight into these flops; the gated clock selects the entry.
  logic [63:0] prefetch_entry [PREFETCH_DEPTH];
  logic [1:0]  prefetch_write_index;
  logic [1:0]  prefetch_read_index;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (read_capture && prefetch_write_index == 2'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {read_high, read_low};
    end

    assign prefetch_entry[i] = entry;
  end

  // The refill waits for the service decision, so the count is formed both
  // ways from flops and the refill only selects.
  assign count_kept = prefetch_count + 3'(read_capture);
  assign count_taken = count_kept - 3'd1;
  assign read_index_following = prefetch_read_index + 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prefetch_write_index <= '0;
      prefetch_read_index <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_capture) begin
        prefetch_write_index <= prefetch_write_index + 1'b1;
      end
      if (refill) begin
        prefetch_read_index <= read_index_following;
      end
      prefetch_count <= refill ? count_taken : count_kept;
    end
  end

  // HEAD REGISTER
  // The head flit and its header decode leave flops, so the service decision
  // starts from registers and not from the prefetch select.
  logic [63:0] next_flit;
  logic [2:0]  next_type;
  logic [7:0]  next_key;
  logic        head_clk;

  assign refill = prefetch_count != '0 && (!out_valid || out_ready);
  assign next_flit = prefetch_entry[prefetch_read_index];
  assign next_type = next_flit[HDR_TYPE_MSB:HDR_TYPE_LSB];
  assign next_key = next_type == MSG_BLOCK_WRITE ? next_flit[HDR_BKEY_MSB:HDR_BKEY_LSB] : next_flit[HDR_WKEY_MSB:HDR_WKEY_LSB];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= prefetch_count != '0;
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (refill),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_flit <= next_flit;
    out_load <= next_type == MSG_LOAD;
    out_block <= next_type == MSG_BLOCK_WRITE;
    out_key_ok <= next_key == cfg_key;
`ifdef STRIDE_GATHER_SCATTER
    out_stride <= next_type == MSG_BLOCK_WRITE ? next_flit[2:0] : 3'd0;
`endif
  end

endmodule
