// Serves incoming loads, fetch-and-ops and block writes against local memory in arrival order.
module target_service
  import gaur_bte_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_key,

  // EJECTED REQUESTS
  input  logic        ej_req_valid,
  output logic        ej_req_ready,
  input  logic [63:0] ej_req_flit,
  input  logic        ej_req_tail,

  // REPLIES AND ACKS
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [63:0] reply_flit,
  output logic        reply_tail,
  output logic        ev_target_key,

  // MEMORY PORT
  output logic        tgt_mem_valid,
  input  logic        tgt_mem_ready,
  output logic        tgt_mem_write,
  output logic        tgt_mem_lock,
  output logic [28:0] tgt_mem_addr,
  output logic [63:0] tgt_mem_wdata,
  input  logic        tgt_mem_rvalid,
  input  logic [63:0] tgt_mem_rdata,
  input  logic        tgt_mem_taken
);

  localparam int REPLY_DEPTH = 4;   // replies and acks in flight, one read data entry each
  localparam int REPLY_INDEX_BITS = $clog2(REPLY_DEPTH);

  typedef enum logic [2:0] {
    SERVE_HEADER,
    SERVE_BLOCK,
    SERVE_OPERAND,
    SERVE_FETCH_READ,
    SERVE_FETCH_COMPUTE
  } serve_t;

  // RECEIVE STAGING
  logic        head_valid;
  logic        head_ready;
  logic [63:0] head_flit;

  logic        head_load;
  logic        head_block;
  logic        head_key_ok;
  logic [2:0]  head_type;
`ifdef STRIDE_GATHER_SCATTER
  logic [2:0]  head_stride;
`endif

  receive_staging u_receive_staging (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .cfg_key    (cfg_key),
    .in_valid   (ej_req_valid),
    .in_ready   (ej_req_ready),
    .in_flit    (ej_req_flit),
    .in_tail    (ej_req_tail),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_flit   (head_flit),
    .out_load   (head_load),
    .out_block  (head_block),
`ifdef STRIDE_GATHER_SCATTER
    .out_stride (head_stride),
`endif
    .out_key_ok (head_key_ok)
  );

  assign head_type = head_flit[HDR_TYPE_MSB:HDR_TYPE_LSB];

  // REQUEST SLOT
  // One memory request and the reply or ack it owes. The note enters the
  // reply queue when the memory request has been accepted, which keeps the
  // replies in the order of the reads.
  logic       note_valid;
  logic       note_ack;
  logic       note_error;
  logic [7:0] note_dest;
  logic [7:0] note_source;          // the request's destination route
  logic [7:0] note_tag;
  logic       slot_busy;
  logic       slot_done;
  logic       slot_free;

  assign slot_busy = tgt_mem_valid || note_valid;
  assign slot_done = slot_busy && (!tgt_mem_valid || tgt_mem_ready);
  assign slot_free = !slot_busy || slot_done;

  // REPLY RESERVATION
  logic [REPLY_INDEX_BITS:0] replies_reserved;
  logic [REPLY_INDEX_BITS:0] reads_in_flight;
  logic                      reply_room;
  logic                      meta_pop;

  assign reply_room = replies_reserved < (REPLY_INDEX_BITS + 1)'(REPLY_DEPTH);

  // A new note waits for the memory port's ready and a pop for the network
  // interface's, so the count is formed both ways and they only select.
  (* keep *) logic [REPLY_INDEX_BITS:0] reserved_up;
  (* keep *) logic [REPLY_INDEX_BITS:0] reserved_down;

  assign reserved_up = replies_reserved + 1'b1;
  assign reserved_down = replies_reserved - 1'b1;

  // SERVICE SEQUENCE
  serve_t      state;
  serve_t      state_next;
  logic [2:0]  packet_type;
  logic [7:0]  packet_source;
  logic [7:0]  packet_dest;
  logic [7:0]  packet_tag;
  logic [7:0]  packet_mask;
  logic [28:0] packet_addr;
  logic        packet_key_ok;
`ifdef STRIDE_GATHER_SCATTER
  logic [7:0]  packet_step;            // 2^k words
`endif
  logic [2:0]  word;
  logic [1:0]  fetch_step;
  logic        fetch_carry;
  logic        write_word;
  logic        last_word;
  logic        latch_header;
  logic        issue_memory;
  logic        issue_write;
  logic        issue_lock;
  logic [28:0] issue_addr;
  logic        issue_note;
  logic        issue_ack;
  logic        issue_error;
  logic        key_event;

  assign write_word = packet_key_ok && packet_mask[word];
  assign last_word = word == 3'd7;

  // The packet registers follow the head in every cycle of SERVE_HEADER, not
  // only when a header is taken, so their wide enable comes from the state
  // flops. They are read only in the other states, and the last cycle of
  // SERVE_HEADER is the one that takes the header.
  assign latch_header = state == SERVE_HEADER;

  always_comb begin
    state_next = state;
    head_ready = 1'b0;
    issue_memory = 1'b0;
    issue_write = 1'b0;
    issue_lock = 1'b0;
    issue_addr = head_flit[HDR_WADDR_MSB:HDR_WADDR_LSB];
    issue_note = 1'b0;
    issue_ack = 1'b0;
    issue_error = 1'b0;
    key_event = 1'b0;

    case (state)
      SERVE_HEADER: begin
        if (head_valid && head_load) begin
          if (slot_free && reply_room) begin
            head_ready = 1'b1;
            issue_memory = head_key_ok;
            issue_note = 1'b1;
            issue_error = !head_key_ok;
            key_event = !head_key_ok;
          end
        end else if (head_valid) begin
          head_ready = 1'b1;
          key_event = !head_key_ok;
          if (head_block) begin
            state_next = SERVE_BLOCK;
          end else begin
            state_next = SERVE_OPERAND;
          end
        end
      end

      // masked words
      SERVE_BLOCK: begin
`ifdef STRIDE_GATHER_SCATTER
        issue_addr = packet_addr;
`else
        issue_addr = {packet_addr[WORD_ADDR_BITS-1:3], word};
`endif
        if (head_valid && ((!write_word && !last_word) || (slot_free && (!last_word || reply_room)))) begin
          head_ready = 1'b1;
          issue_memory = write_word;
          issue_write = 1'b1;
          issue_note = last_word;
          issue_ack = 1'b1;
          issue_error = !packet_key_ok;
          if (last_word) begin
            state_next = SERVE_HEADER;
          end
        end
      end

      // The locked read waits until every earlier read has returned, so the
      // next read data to arrive is the old word.
      SERVE_OPERAND: begin
        issue_addr = packet_addr;
        if (head_valid && !packet_key_ok) begin
          if (slot_free && reply_room) begin
            head_ready = 1'b1;
            issue_note = 1'b1;
            issue_error = 1'b1;
            state_next = SERVE_HEADER;
          end
        end else if (head_valid && !slot_busy && reads_in_flight == '0 && reply_room) begin
          issue_memory = 1'b1;
          issue_lock = 1'b1;
          issue_note = 1'b1;
          state_next = SERVE_FETCH_READ;
        end
      end

      SERVE_FETCH_READ: begin
        issue_addr = packet_addr;
        if (tgt_mem_rvalid) begin
          state_next = SERVE_FETCH_COMPUTE;
        end
      end

      // The read left the slot before its data returned, so the slot is free.
      SERVE_FETCH_COMPUTE: begin
        issue_addr = packet_addr;
        if (fetch_step == 2'd3) begin
          head_ready = 1'b1;
          issue_memory = 1'b1;
          issue_write = 1'b1;
          state_next = SERVE_HEADER;
        end
      end

      default: begin
        state_next = SERVE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= SERVE_HEADER;
      packet_type <= 3'd0;
      packet_source <= 8'h00;
      packet_dest <= 8'h00;
      packet_tag <= 8'h00;
      packet_mask <= 8'h00;
      packet_addr <= '0;
      packet_key_ok <= 1'b0;
`ifdef STRIDE_GATHER_SCATTER
      packet_step <= 8'd0;
`endif
      word <= 3'd0;
      ev_target_key <= 1'b0;
    end else begin
      state <= state_next;
      ev_target_key <= key_event;
      if (latch_header) begin
        packet_type <= head_type;
        packet_source <= head_flit[HDR_SRC_MSB:HDR_SRC_LSB];
        packet_dest <= head_flit[HDR_DEST_MSB:HDR_DEST_LSB];
        packet_tag <= head_flit[HDR_TAG_MSB:HDR_TAG_LSB];
        packet_mask <= head_flit[HDR_MASK_MSB:HDR_MASK_LSB];
        if (head_block) begin
          packet_addr <= {head_flit[HDR_BADDR_MSB:HDR_BADDR_LSB], 3'b000};
        end else begin
          packet_addr <= head_flit[HDR_WADDR_MSB:HDR_WADDR_LSB];
        end
        packet_key_ok <= head_key_ok;
`ifdef STRIDE_GATHER_SCATTER
        packet_step <= 8'd1 << head_stride;
`endif
        word <= 3'd0;
      end else if (state == SERVE_BLOCK && head_ready) begin
        word <= word + 1'b1;
`ifdef STRIDE_GATHER_SCATTER
        packet_addr <= packet_addr + 29'(packet_step);
`endif
      end
    end
  end

  // FETCH-AND-OP
  // The old word is captured, then combined with the operand 16 bits a
  // cycle, lowest first, rotating through the write data register. The next
  // operand part is registered a cycle ahead, so each cycle holds one 16-bit
  // carry chain between flops.
  logic [63:0] write_data;
  logic [15:0] operand_part;
  logic [15:0] next_operand_part;
  logic [15:0] result_part;
  logic        result_carry;
  logic        fetch_capture;
  logic        fetch_compute;
  logic        load_block_data;
  logic        write_data_clk;

  always_comb begin
    {result_carry, result_part} = {1'b0, write_data[15:0]} + {1'b0, operand_part} + 17'(fetch_carry);
    case (packet_type)
      MSG_FETCH_AND: result_part = write_data[15:0] & operand_part;
      MSG_FETCH_OR: result_part = write_data[15:0] | operand_part;
      MSG_SWAP: result_part = operand_part;
      default: ;
    endcase
  end

  always_comb begin
    case (fetch_step)
      2'd0: next_operand_part = head_flit[31:16];
      2'd1: next_operand_part = head_flit[47:32];
      default: next_operand_part = head_flit[63:48];
    endcase
  end

  // WRITE DATA
  assign fetch_capture = state == SERVE_FETCH_READ && tgt_mem_rvalid;
  assign fetch_compute = state == SERVE_FETCH_COMPUTE;
  assign load_block_data = state == SERVE_BLOCK && issue_memory;

  clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (load_block_data || fetch_capture || fetch_compute),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  // The data select looks at the state alone; the read valid only opens the
  // clock gate.
  always_ff @(posedge write_data_clk) begin
    if (state == SERVE_FETCH_READ) begin
      write_data <= tgt_mem_rdata;
    end else if (fetch_compute) begin
      write_data <= {result_part, write_data[63:16]};
    end else begin
      write_data <= head_flit;
    end
  end

  assign tgt_mem_wdata = write_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_step <= 2'd0;
      fetch_carry <= 1'b0;
      operand_part <= 16'h0000;
    end else if (fetch_capture) begin
      fetch_step <= 2'd0;
      fetch_carry <= 1'b0;
      operand_part <= head_flit[15:0];
    end else if (fetch_compute) begin
      fetch_step <= fetch_step + 1'b1;
      fetch_carry <= result_carry;
      operand_part <= next_operand_part;
    end
  end

  // The request and note registers load on every cycle in which the slot
  // is free, since their old contents have then left, and only the two
  // valid flags wait for the service decision.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tgt_mem_valid <= 1'b0;
      note_valid <= 1'b0;
    end else begin
      if (slot_done) begin
        tgt_mem_valid <= 1'b0;
        note_valid <= 1'b0;
      end
      if (issue_memory) begin
        tgt_mem_valid <= 1'b1;
      end
      if (issue_note) begin
        note_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tgt_mem_write <= 1'b0;
      tgt_mem_lock <= 1'b0;
      tgt_mem_addr <= '0;
      note_ack <= 1'b0;
      note_error <= 1'b0;
      note_dest <= 8'h00;
      note_source <= 8'h00;
      note_tag <= 8'h00;
    end else if (slot_free) begin
      tgt_mem_write <= issue_write;
      tgt_mem_lock <= issue_lock;
      tgt_mem_addr <= issue_addr;
      note_ack <= issue_ack;
      note_error <= issue_error;
      if (state == SERVE_HEADER) begin
        note_dest <= head_flit[HDR_SRC_MSB:HDR_SRC_LSB];
        note_source <= head_flit[HDR_DEST_MSB:HDR_DEST_LSB];
        note_tag <= head_flit[HDR_TAG_MSB:HDR_TAG_LSB];
      end else begin
        note_dest <= packet_source;
        note_source <= packet_dest;
        note_tag <= packet_tag;
      end
    end
  end

  // MEMORY ACCOUNTING
  // An ack is marked with the count of writes accepted up to its own, and
  // leaves once the controller has taken that many. A note leaves the slot
  // only together with the request in it, so the mark counts a write in the
  // slot as accepted, which keeps the memory port's ready out of the mark.
  logic       read_accepted;
  logic       write_accepted;
  logic [7:0] writes_accepted;
  logic [7:0] writes_taken;
  logic [7:0] write_mark;

  assign read_accepted = tgt_mem_valid && tgt_mem_ready && !tgt_mem_write;
  assign write_accepted = tgt_mem_valid && tgt_mem_ready && tgt_mem_write;
  assign write_mark = writes_accepted + 8'(tgt_mem_valid && tgt_mem_write);

  (* keep *) logic [7:0] accepted_following;

  assign accepted_following = writes_accepted + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      replies_reserved <= '0;
      reads_in_flight <= '0;
      writes_accepted <= 8'h00;
      writes_taken <= 8'h00;
    end else begin
      if (issue_note != meta_pop) begin
        replies_reserved <= issue_note ? reserved_up : reserved_down;
      end
      reads_in_flight <= reads_in_flight + (REPLY_INDEX_BITS + 1)'(read_accepted) - (REPLY_INDEX_BITS + 1)'(tgt_mem_rvalid);
      if (write_accepted) begin
        writes_accepted <= accepted_following;
      end
      if (tgt_mem_taken) begin
        writes_taken <= writes_taken + 1'b1;
      end
    end
  end

  // REPLY QUEUE
  // Entries hold ack, error, dest, source, tag and write mark. A reply
  // without error takes the next read data.
  logic [33:0]                 meta_entry [REPLY_DEPTH];
  logic [REPLY_INDEX_BITS-1:0] meta_write_index;
  logic [REPLY_DEPTH-1:0]      meta_read_slot;   // one-hot
  logic [REPLY_INDEX_BITS:0]   meta_count;
  logic                        meta_push;
  logic [33:0]                 front_entry;
  logic                        front_ack;
  logic                        front_error;
  logic [7:0]                  front_dest;
  logic [7:0]                  front_source;
  logic [7:0]                  front_tag;
  logic [REPLY_DEPTH-1:0]      entry_written;
  logic                        front_written;

  assign meta_push = slot_done && note_valid;

  // Every entry compares its own mark with the writes taken, and the front
  // is selected with the one-hot read pointer, so the ack's release is one
  // select after the compare rather than a subtract after the select.
  for (genvar i = 0; i < REPLY_DEPTH; i++) begin : g_entry_written
    logic [7:0] untaken;

    assign untaken = meta_entry[i][7:0] - writes_taken;
    assign entry_written[i] = untaken == 8'h00 || untaken[7];
  end

  always_comb begin
    front_entry = '0;
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      front_entry = front_entry | (meta_entry[i] & {34{meta_read_slot[i]}});
    end
  end

  assign {front_ack, front_error, front_dest, front_source, front_tag} = front_entry[33:8];
  assign front_written = |(entry_written & meta_read_slot);

  (* keep *) logic [REPLY_INDEX_BITS:0] count_up;
  (* keep *) logic [REPLY_INDEX_BITS:0] count_down;

  assign count_up = meta_count + 1'b1;
  assign count_down = meta_count - 1'b1;

  // The entry at the write index is written in every cycle in which a note
  // waits, and the push only moves the index, so the memory port's ready
  // does not reach the entries. That entry is free, because a waiting note
  // holds one of the REPLY_DEPTH reservations.
  always_ff @(posedge clk) begin
    if (note_valid) begin
      meta_entry[meta_write_index] <= {note_ack, note_error, note_dest, note_source, note_tag, write_mark};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_write_index <= '0;
      meta_read_slot <= REPLY_DEPTH'(1);
      meta_count <= '0;
    end else begin
      if (meta_push) begin
        meta_write_index <= meta_write_index + 1'b1;
      end
      if (meta_pop) begin
        meta_read_slot <= {meta_read_slot[REPLY_DEPTH-2:0], meta_read_slot[REPLY_DEPTH-1]};
      end
      if (meta_push != meta_pop) begin
        meta_count <= meta_push ? count_up : count_down;
      end
    end
  end

  // READ DATA QUEUE
  logic [63:0]                 data_entry [REPLY_DEPTH];
  logic [REPLY_INDEX_BITS-1:0] data_write_index;
  logic [REPLY_DEPTH-1:0]      data_read_slot;   // one-hot
  logic [REPLY_INDEX_BITS:0]   data_count;
  logic                        data_pop;
  logic [63:0]                 data_front;

  for (genvar i = 0; i < REPLY_DEPTH; i++) begin : g_data_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (tgt_mem_rvalid && data_write_index == REPLY_INDEX_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= tgt_mem_rdata;
    end

    assign data_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_write_index <= '0;
      data_read_slot <= REPLY_DEPTH'(1);
      data_count <= '0;
    end else begin
      if (tgt_mem_rvalid) begin
        data_write_index <= data_write_index + 1'b1;
      end
      if (data_pop) begin
        data_read_slot <= {data_read_slot[REPLY_DEPTH-2:0], data_read_slot[REPLY_DEPTH-1]};
      end
      data_count <= data_count + (REPLY_INDEX_BITS + 1)'(tgt_mem_rvalid) - (REPLY_INDEX_BITS + 1)'(data_pop);
    end
  end

  // The data flit is selected with the one-hot read pointer, so each select
  // leaves a flop without a decoder in front of its fan-out.
  always_comb begin
    data_front = '0;
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      data_front = data_front | (data_entry[i] & {64{data_read_slot[i]}});
    end
  end

  // REPLY OUTPUT
  // A reply header waits until its data is here, so the two flits leave
  // back to back, and an ack waits until the controller has taken its writes.
  logic        reply_second;
  logic        reply_zero;       // the data flit of an error reply is zero
  logic        reply_advance;
  logic        header_go;
  logic [63:0] header_flit;
  logic        reply_clk;

  assign reply_advance = !reply_valid || reply_ready;
  assign header_go = !reply_second && meta_count != '0 && (front_ack ? front_written : front_error || data_count != '0);
  assign meta_pop = reply_advance && (reply_second || (header_go && front_ack));
  assign data_pop = reply_advance && reply_second && !reply_zero;

  always_comb begin
    header_flit = '0;
    header_flit[HDR_TYPE_MSB:HDR_TYPE_LSB] = front_ack ? MSG_ACK : MSG_REPLY;
    header_flit[HDR_DEST_MSB:HDR_DEST_LSB] = front_dest;
    header_flit[HDR_SRC_MSB:HDR_SRC_LSB] = front_source;
    if (!front_ack) begin
      header_flit[HDR_TAG_MSB:HDR_TAG_LSB] = front_tag;
    end
    header_flit[HDR_ERROR_BIT] = front_error;
  end

  clock_gate u_reply_gate (
    .clk     (clk),
    .enable  (reply_advance && (reply_second || header_go)),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (reply_second) begin
      reply_flit <= reply_zero ? 64'h0 : data_front;
    end else begin
      reply_flit <= header_flit;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
      reply_tail <= 1'b0;
      reply_second <= 1'b0;
      reply_zero <= 1'b0;
    end else if (reply_advance) begin
      reply_valid <= reply_second || header_go;
      if (reply_second) begin
        reply_tail <= 1'b1;
        reply_second <= 1'b0;
      end else if (header_go) begin
        reply_tail <= front_ack;
        reply_second <= !front_ack;
        reply_zero <= front_error;
      end
    end
  end

endmodule
