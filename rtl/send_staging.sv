// Send staging of block-transfer data and the block writes built from it.
module send_staging
  import gaur_bte_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_route,
  input  logic        fence_global_hold,

  // TRANSFER
  input  logic        load,
  input  logic [15:0] blocks,
  input  logic [7:0]  route,
  input  logic [7:0]  key,
  input  logic [25:0] block_address,
`ifdef STRIDE_GATHER_SCATTER
  input  logic [2:0]  stride_code,
`endif
  output logic        release_word,
  output logic        idle,

  // LOCAL READ DATA
  input  logic        bte_mem_rvalid,
  input  logic [63:0] bte_mem_rdata,

  // BLOCK WRITES
  output logic        bte_valid,
  input  logic        bte_ready,
  output logic [63:0] bte_flit,
  output logic        bte_tail
);

  localparam int FLIT_SLOTS = 5;

  // STAGING WRITE
  // Rows are filled in order, so a block always occupies eight aligned rows.
  logic        write_valid;
  logic [63:0] write_data;
  logic [7:0]  write_pointer;
  logic        block_complete;
  logic        write_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      write_valid <= bte_mem_rvalid;
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (bte_mem_rvalid),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= bte_mem_rdata;
  end

  assign block_complete = write_valid && write_pointer[2:0] == 3'd7;

  // MACROS
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  sram_2p_256x32 u_low (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_pointer),
    .wdata      (write_data[31:0]),
    .read       (read_enable),
    .read_addr  (read_address),
    .rdata      (read_data[31:0])
  );

  sram_2p_256x32 u_high (
    .clk        (clk),
    .write      (write_valid),
    .write_addr (write_pointer),
    .wdata      (write_data[63:32]),
    .read       (read_enable),
    .read_addr  (read_address),
    .rdata      (read_data[63:32])
  );

  assign release_word = read_enable;

  // FLIT ISSUE
  // A header goes out only for a block whose eight words are all staged, so
  // a packet never stalls half way. The last of those words is written on
  // the edge that counts the block, and its read comes at least eight edges
  // later, so a read never meets the write of its own row.
  logic       pop;
  logic       credit;
  logic       headers_pending;          // headers_left is not zero
  logic       blocks_ready;             // staged_blocks is not zero
  logic       header_issue;
  logic       data_issue;
  logic [5:0] staged_blocks;
  logic [15:0] headers_left;
  logic       in_block;
  logic [7:0] read_pointer;
  logic [2:0] slot_count;
  logic       stage1_valid;
  logic       stage1_header;
  logic       stage1_tail;
  logic       stage2_valid;
  logic       stage2_header;
  logic       stage2_tail;
  logic       stage3_valid;
  logic       stage3_header;
  logic       stage3_tail;

  // Every flit in the read pipeline has a slot waiting for it. The check
  // leaves out this cycle's move into the output register, which waits for
  // bte_ready; the fifth slot keeps one flit per cycle.
  assign credit = 4'(slot_count) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(stage3_valid)
               < 4'(FLIT_SLOTS);
  assign header_issue = !in_block && headers_pending && blocks_ready && credit;
  assign data_issue = in_block && credit;

  // The two counts keep their zero tests in flops, so the issue decision
  // starts from registers. A count stays above zero when it holds two or
  // more, or one that is not being taken. The decremented count is formed
  // from the flops, so the issue decision only selects it.
  (* keep *) logic [15:0] headers_following;

  assign headers_following = headers_left - 16'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      headers_pending <= 1'b0;
      blocks_ready <= 1'b0;
    end else begin
      if (load) begin
        headers_pending <= blocks != 16'd0;
      end else begin
        headers_pending <= headers_left[15:1] != 15'd0 || (headers_left[0] && !header_issue);
      end
      blocks_ready <= block_complete || staged_blocks[5:1] != 5'd0 || (staged_blocks[0] && !header_issue);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      headers_left <= 16'd0;
      staged_blocks <= 6'd0;
      in_block <= 1'b0;
      read_pointer <= 8'd0;
      read_enable <= 1'b0;
      read_address <= 8'd0;
    end else begin
      if (load) begin
        headers_left <= blocks;
      end else if (header_issue) begin
        headers_left <= headers_following;
      end
      staged_blocks <= staged_blocks + 6'(block_complete) - 6'(header_issue);

      if (header_issue) begin
        in_block <= 1'b1;
      end else if (data_issue && read_pointer[2:0] == 3'd7) begin
        in_block <= 1'b0;
      end

      if (data_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_enable <= data_issue;
      read_address <= read_pointer;
    end
  end

  // READ PIPELINE
  // stage 1 drives the macro, stage 2 has its data, stage 3 the capture
  logic        capture_clock;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_header <= 1'b0;
      stage1_tail <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_header <= 1'b0;
      stage2_tail <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_header <= 1'b0;
      stage3_tail <= 1'b0;
    end else begin
      stage1_valid <= header_issue || data_issue;
      stage1_header <= header_issue;
      stage1_tail <= data_issue && read_pointer[2:0] == 3'd7;
      stage2_valid <= stage1_valid;
      stage2_header <= stage1_header;
      stage2_tail <= stage1_tail;
      stage3_valid <= stage2_valid;
      stage3_header <= stage2_header;
      stage3_tail <= stage2_tail;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (stage2_valid && !stage2_header),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= read_data;
  end

  // HEADER
  logic [7:0]  header_route;
  logic [7:0]  header_key;
  logic [25:0] header_address;
  logic [63:0] header;

`ifdef STRIDE_GATHER_SCATTER
  // A scatter's blocks start 2^k blocks apart.
  logic [2:0]  header_stride;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header_route <= 8'd0;
      header_key <= 8'd0;
      header_address <= 26'd0;
      header_stride <= 3'd0;
    end else if (load) begin
      header_route <= route;
      header_key <= key;
      header_address <= block_address;
      header_stride <= stride_code;
    end else if (stage3_valid && stage3_header) begin
      header_address <= header_address + (26'd1 << header_stride);
    end
  end

  assign header = {MSG_BLOCK_WRITE, header_route, cfg_route, header_key, header_address, 8'hFF, header_stride};
`else
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header_route <= 8'd0;
      header_key <= 8'd0;
      header_address <= 26'd0;
    end else if (load) begin
      header_route <= route;
      header_key <= key;
      header_address <= block_address;
    end else if (stage3_valid && stage3_header) begin
      header_address <= header_address + 26'd1;
    end
  end

  assign header = {MSG_BLOCK_WRITE, header_route, cfg_route, header_key, header_address, 8'hFF, 3'd0};
`endif

  // FLIT SLOTS
  logic [2:0]            slot_write;
  logic [FLIT_SLOTS-1:0] slot_read;     // one-hot
  logic [63:0]           slot_flit [FLIT_SLOTS];
  logic [FLIT_SLOTS-1:0] slot_tail;
  logic [FLIT_SLOTS-1:0] slot_header;

  for (genvar i = 0; i < FLIT_SLOTS; i++) begin : g_slot
    logic        clock;
    logic [63:0] flit;
    logic        tail;
    logic        is_header;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (stage3_valid && slot_write == 3'(i)),
      .scan_en (scan_en),
      .gclk    (clock)
    );

    always_ff @(posedge clock) begin
      flit <= stage3_header ? header : capture;
      tail <= stage3_tail;
      is_header <= stage3_header;
    end

    assign slot_flit[i] = flit;
    assign slot_tail[i] = tail;
    assign slot_header[i] = is_header;
  end

  // OUTPUT REGISTER
  // The flit on bte_* and its valid leave flops. A header's valid is
  // registered against fence_global_hold, so a header waits from the cycle
  // after the hold rises until the cycle after it falls. The hold rises at
  // least one cycle before fence_start, so a header taken on the edge that
  // ends the start cycle is still held and no header escapes the global
  // fence's count.
  logic out_valid;
  logic out_valid_next;
  logic out_header;
  logic out_header_next;
  logic out_load;
  logic out_clock;

  assign pop = bte_valid && bte_ready;
  assign out_load = slot_count != 3'd0 && (!out_valid || pop);
  assign out_valid_next = (!out_valid || pop) ? slot_count != 3'd0 : out_valid;

  // The output register selects its slot with the one-hot read pointer, so
  // each select leaves a flop without a decoder in front of its fan-out.
  logic [63:0] read_flit;
  logic        read_tail;
  logic        read_header;

  always_comb begin
    read_flit = '0;
    read_tail = 1'b0;
    read_header = 1'b0;
    for (int i = 0; i < FLIT_SLOTS; i++) begin
      read_flit = read_flit | (slot_flit[i] & {64{slot_read[i]}});
      read_tail = read_tail | (slot_tail[i] & slot_read[i]);
      read_header = read_header | (slot_header[i] & slot_read[i]);
    end
  end

  assign out_header_next = out_load ? read_header : out_header;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      bte_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      bte_valid <= out_valid_next && !(out_header_next && fence_global_hold);
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    bte_flit <= read_flit;
    bte_tail <= read_tail;
    out_header <= read_header;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_write <= 3'd0;
      slot_read <= FLIT_SLOTS'(1);
      slot_count <= 3'd0;
    end else begin
      if (stage3_valid) begin
        slot_write <= slot_write == 3'(FLIT_SLOTS - 1) ? 3'd0 : slot_write + 3'd1;
      end
      if (out_load) begin
        slot_read <= {slot_read[FLIT_SLOTS-2:0], slot_read[FLIT_SLOTS-1]};
      end
      slot_count <= slot_count + 3'(stage3_valid) - 3'(out_load);
    end
  end

  assign idle = headers_left == 16'd0 && !in_block && !stage1_valid && !stage2_valid && !stage3_valid
             && slot_count == 3'd0 && !out_valid;

endmodule
