// Block transfer engine: descriptor fetch, node lookup, window check and block sending.
module block_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [7:0]   cfg_route,
  input  logic         engine_open,
  input  logic         fence_global_hold,

  // DESCRIPTOR WINDOW
  input  logic         desc_cfg_valid,
  input  logic         desc_cfg_write,
  input  logic [5:0]   desc_cfg_index,
  input  logic [1:0]   desc_cfg_word,
  input  logic [127:0] desc_cfg_wdata,
  output logic         desc_cfg_done,
  output logic [31:0]  desc_cfg_rdata,

  // CONTROL AND EVENTS
  input  logic         bte_start,
  input  logic [5:0]   bte_start_index,
  output logic         bte_busy,
  output logic [5:0]   bte_current,
  output logic         bte_end,
  output logic [5:0]   bte_end_index,
  output logic         bte_end_irq,
  output logic         bte_error,

  // NODE-MAP LOOKUP
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [7:0]   lookup_node,
  input  logic         lookup_done,
  input  logic         lookup_entry_valid,
  input  logic [7:0]   lookup_route,
  input  logic [7:0]   lookup_key,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [28:0]  lookup_base,     // blocks start at base[28:3]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0]  lookup_size,

  // LOCAL MEMORY READS
  output logic         bte_mem_valid,
  input  logic         bte_mem_ready,
  output logic [28:0]  bte_mem_addr,
  input  logic         bte_mem_rvalid,
  input  logic [63:0]  bte_mem_rdata,

  // BLOCK WRITES
  output logic         bte_valid,
  input  logic         bte_ready,
  output logic [63:0]  bte_flit,
  output logic         bte_tail
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_FETCH,
    ENGINE_LOOKUP,
    ENGINE_LOOKUP_WAIT,
    ENGINE_CHECK_SUM,
    ENGINE_CHECK_COMPARE,
    ENGINE_LOAD,
    ENGINE_TRANSFER
  } engine_state_t;

  engine_state_t engine_state;

  // DESCRIPTOR FIELDS
  logic         fetch_request;
  logic         fetch_done;
  logic         entry_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] entry;                 // reserved fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]  entry_local_block;
`ifdef STRIDE_GATHER_SCATTER
  logic [28:0]  entry_local_address;
  logic [15:0]  entry_stride;
  logic [2:0]   entry_stride_code;
`endif
  logic [25:0]  entry_remote_block;
  logic [15:0]  entry_blocks;
  logic [7:0]   entry_node;
  logic         entry_irq;
  logic         entry_chain;
  logic [5:0]   entry_next;

  assign entry_local_block = entry[28:3];
  assign entry_remote_block = entry[60:35];
  assign entry_blocks = entry[79:64];
  assign entry_node = entry[87:80];
  assign entry_irq = entry[88];
  assign entry_chain = entry[89];
  assign entry_next = entry[95:90];
`ifdef STRIDE_GATHER_SCATTER
  assign entry_local_address = entry[28:0];
  assign entry_stride = entry[111:96];
  assign entry_stride_code = entry[114:112];
`endif

  // The capture register holds the entry from the cycle of fetch_done until
  // the transfer is loaded, and AHB descriptor accesses wait only for that.
  assign entry_hold = (engine_state == ENGINE_FETCH && fetch_done)
                   || engine_state == ENGINE_LOOKUP
                   || engine_state == ENGINE_LOOKUP_WAIT
                   || engine_state == ENGINE_CHECK_SUM
                   || engine_state == ENGINE_CHECK_COMPARE
                   || engine_state == ENGINE_LOAD;

  descriptor_store u_descriptor_store (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .desc_cfg_valid (desc_cfg_valid),
    .desc_cfg_write (desc_cfg_write),
    .desc_cfg_index (desc_cfg_index),
    .desc_cfg_word  (desc_cfg_word),
    .desc_cfg_wdata (desc_cfg_wdata),
    .desc_cfg_done  (desc_cfg_done),
    .desc_cfg_rdata (desc_cfg_rdata),
    .fetch_request  (fetch_request),
    .fetch_index    (bte_current),
    .entry_hold     (entry_hold),
    .fetch_done     (fetch_done),
    .entry          (entry)
  );

  // WINDOW CHECK
  // The transfer passes when the word after its last block is at most the
  // window size, so the last word lies inside the window. The window size
  // is copied into a local flop before the compare, and the compare is
  // registered before the state machine acts on it. Both sums are split in
  // two halves over consecutive states. The window end adds its low half
  // first and its high half with that carry next. The remote block address
  // adds both halves first and the low half's carry into the high half
  // next. The high half of the remote offset is copied beside the adders
  // while the lookup runs, because the entry's capture register sits at the
  // descriptor macros.
  logic        entry_valid;
  logic [29:0] window_size;
  logic [12:0] remote_high;
  logic [12:0] remote_high_sum;        // high halves of base and offset, without the carry
`ifdef STRIDE_GATHER_SCATTER
  logic [25:0] span;                   // (8 * blocks - 1) * 2^k
  logic [16:0] end_low;
  logic [29:0] end_word;
`else
  logic [13:0] end_low;
  logic [26:0] end_block;
`endif
  logic [13:0] remote_low;
  logic [25:0] remote_block;
  logic        window_pass;

`ifdef STRIDE_GATHER_SCATTER
  // A scatter spreads the words of a transfer over the span past its first
  // word, so the check works on word addresses. The span is shifted into a
  // register as the descriptor arrives, ahead of the sums.
  assign window_pass = entry_valid && end_word <= window_size;
`else
  assign window_pass = entry_valid && {end_block, 3'd0} <= window_size;
`endif

  // TRANSFER LOAD
  // The load fans out to every transfer register, so it is registered in
  // the compare state and is high for exactly the cycle of ENGINE_LOAD with
  // a passing window. The send staging has a copy of its own, which holds
  // the complement so that synthesis keeps the two flops apart.
  logic load_reads;
  logic load_staging_n;
  logic load_staging;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_reads <= 1'b0;
      load_staging_n <= 1'b1;
    end else begin
      load_reads <= engine_state == ENGINE_CHECK_COMPARE && window_pass;
      load_staging_n <= !(engine_state == ENGINE_CHECK_COMPARE && window_pass);
    end
  end

  assign load_staging = !load_staging_n;

  // CONTROL
  logic transfer_idle;
  logic finish;
  logic end_irq;
  logic end_chain;
  logic [5:0] end_next;
`ifdef STRIDE_GATHER_SCATTER
  logic [28:0] local_following;
`endif

  assign finish = (engine_state == ENGINE_FETCH && fetch_done && entry_blocks == 16'd0)
               || (engine_state == ENGINE_TRANSFER && transfer_idle);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      engine_state <= ENGINE_IDLE;
      bte_busy <= 1'b0;
      bte_current <= 6'd0;
      fetch_request <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_node <= 8'd0;
      end_irq <= 1'b0;
      end_chain <= 1'b0;
      end_next <= 6'd0;
      entry_valid <= 1'b0;
      window_size <= 30'd0;
      remote_high <= 13'd0;
`ifdef STRIDE_GATHER_SCATTER
      span <= 26'd0;
      end_low <= 17'd0;
      end_word <= 30'd0;
      local_following <= 29'd0;
`else
      end_low <= 14'd0;
      end_block <= 27'd0;
`endif
      remote_low <= 14'd0;
      remote_high_sum <= 13'd0;
      remote_block <= 26'd0;
      bte_end <= 1'b0;
      bte_end_index <= 6'd0;
      bte_end_irq <= 1'b0;
      bte_error <= 1'b0;
    end else begin
      fetch_request <= 1'b0;
      bte_end <= 1'b0;
      bte_error <= 1'b0;

      if (finish) begin
        bte_end <= 1'b1;
        bte_end_index <= bte_current;
        bte_end_irq <= engine_state == ENGINE_FETCH ? entry_irq : end_irq;
      end

      unique case (engine_state)
        ENGINE_IDLE: begin
          if (bte_start && engine_open) begin
            engine_state <= ENGINE_FETCH;
            bte_busy <= 1'b1;
            bte_current <= bte_start_index;
            fetch_request <= 1'b1;
          end
        end

        ENGINE_FETCH: begin
          if (fetch_done) begin
            end_irq <= entry_irq;
            end_chain <= entry_chain;
            end_next <= entry_next;
`ifdef STRIDE_GATHER_SCATTER
            span <= 26'({entry_blocks - 16'd1, 3'b111}) << entry_stride_code;
`endif
            if (entry_blocks == 16'd0) begin
              if (entry_chain) begin
                bte_current <= entry_next;
                fetch_request <= 1'b1;
              end else begin
                engine_state <= ENGINE_IDLE;
                bte_busy <= 1'b0;
              end
            end else begin
              engine_state <= ENGINE_LOOKUP;
              lookup_valid <= 1'b1;
              lookup_node <= entry_node;
            end
          end
        end

        ENGINE_LOOKUP: begin
          remote_high <= entry_remote_block[25:13];
`ifdef STRIDE_GATHER_SCATTER
          end_low <= 17'({entry_remote_block[12:0], 3'd0}) + 17'(span[15:0]) + 17'd1;
`else
          end_low <= 14'(entry_remote_block[12:0]) + 14'(entry_blocks[12:0]);
`endif
          if (lookup_ready) begin
            lookup_valid <= 1'b0;
            if (lookup_done) begin
              engine_state <= ENGINE_CHECK_SUM;
            end else begin
              engine_state <= ENGINE_LOOKUP_WAIT;
            end
          end
        end

        ENGINE_LOOKUP_WAIT: begin
          if (lookup_done) begin
            engine_state <= ENGINE_CHECK_SUM;
          end
        end

        ENGINE_CHECK_SUM: begin
          entry_valid <= lookup_entry_valid;
          window_size <= lookup_size;
`ifdef STRIDE_GATHER_SCATTER
          end_word <= {14'(remote_high) + 14'(span[25:16]) + 14'(end_low[16]), end_low[15:0]};
          if (entry_stride == 16'd0) begin
            local_following <= {entry_local_block, 3'd1};
          end else begin
            local_following <= entry_local_address + 29'(entry_stride);
          end
`else
          end_block <= {14'(remote_high) + 14'(entry_blocks[15:13]) + 14'(end_low[13]), end_low[12:0]};
`endif
          remote_low <= 14'(lookup_base[15:3]) + 14'(entry_remote_block[12:0]);
          remote_high_sum <= lookup_base[28:16] + remote_high;
          engine_state <= ENGINE_CHECK_COMPARE;
        end

        ENGINE_CHECK_COMPARE: begin
          remote_block <= {remote_high_sum + 13'(remote_low[13]), remote_low[12:0]};
          engine_state <= ENGINE_LOAD;
        end

        // a failed descriptor ends its chain
        ENGINE_LOAD: begin
          if (load_reads) begin
            engine_state <= ENGINE_TRANSFER;
          end else begin
            engine_state <= ENGINE_IDLE;
            bte_busy <= 1'b0;
            bte_error <= 1'b1;
          end
        end

        default: begin
          if (transfer_idle) begin
            if (end_chain) begin
              engine_state <= ENGINE_FETCH;
              bte_current <= end_next;
              fetch_request <= 1'b1;
            end else begin
              engine_state <= ENGINE_IDLE;
              bte_busy <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // LOCAL READS
  logic release_word;

  read_address_generator u_read_address_generator (
    .clk           (clk),
    .reset_n       (reset_n),
    .load            (load_reads),
`ifdef STRIDE_GATHER_SCATTER
    .local_address   (entry_local_address),
    .stride          (entry_stride),
    .local_following (local_following),
`else
    .local_block     (entry_local_block),
`endif
    .blocks          (entry_blocks),
    .release_word    (release_word),
    .bte_mem_valid   (bte_mem_valid),
    .bte_mem_ready   (bte_mem_ready),
    .bte_mem_addr    (bte_mem_addr)
  );

  // STAGING AND BLOCK WRITES
  send_staging u_send_staging (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_route         (cfg_route),
    .fence_global_hold (fence_global_hold),
    .load              (load_staging),
    .blocks            (entry_blocks),
    .route             (lookup_route),
    .key               (lookup_key),
    .block_address     (remote_block),
`ifdef STRIDE_GATHER_SCATTER
    .stride_code       (entry_stride_code),
`endif
    .release_word      (release_word),
    .idle              (transfer_idle),
    .bte_mem_rvalid    (bte_mem_rvalid),
    .bte_mem_rdata     (bte_mem_rdata),
    .bte_valid         (bte_valid),
    .bte_ready         (bte_ready),
    .bte_flit          (bte_flit),
    .bte_tail          (bte_tail)
  );

endmodule
