// Tag ring, reorder buffer and in-order responses to the processor bridge.
module remote_load_path
  import gaur_bte_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [23:0] cfg_timeout,

  // tag allocation from cycle 4
  input  logic        tag_request,
  input  logic        tag_local_error,
  output logic        tag_available,
  output logic [7:0]  tag_next,

  // VC 1 flits from ejection
  input  logic        ej_rsp_valid,
  input  logic [63:0] ej_rsp_flit,
  input  logic        ej_rsp_tail,
  output logic        completion_valid,
  output logic [7:0]  completion_route,
  output logic        ev_remote_error,
  output logic        ev_load_timeout,

  // bridge responses
  output logic        pb_rsp_valid,
  input  logic        pb_rsp_ready,
  output logic [63:0] pb_rsp_data,
  output logic        pb_rsp_error
);

  localparam int QUEUE_DEPTH = 3;   // covers the read-ahead loop of three cycles

  // TAG RING
  logic [7:0]      tag_head;
  logic [8:0]      tag_count;
  logic [8:0]      tag_count_next;
  logic            head_retire;
  logic [TAGS-1:0] arrived;
  logic [TAGS-1:0] failed;

  always_comb begin
    tag_count_next = tag_count;
    if (tag_request && !head_retire) begin
      tag_count_next = tag_count + 9'd1;
    end
    if (!tag_request && head_retire) begin
      tag_count_next = tag_count - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_next <= 8'd0;
      tag_head <= 8'd0;
      tag_count <= 9'd0;
      tag_available <= 1'b0;
    end else begin
      if (tag_request) begin
        tag_next <= tag_next + 8'd1;
      end
      if (head_retire) begin
        tag_head <= tag_head + 8'd1;
      end
      tag_count <= tag_count_next;
      tag_available <= (tag_count_next != 9'd256);
    end
  end

  // REPLY ACCEPTANCE
  logic [2:0] header_type;
  logic [7:0] header_source;
  logic [7:0] header_tag;
  logic       header_error;
  logic [7:0] tag_offset;
  logic       tag_outstanding;
  logic       receive_header;       // next flit starts a packet
  logic       receive_accept;       // data flit of an accepted reply expected
  logic [7:0] receive_tag;
  logic       receive_error;
  logic       header_valid;
  logic       reply_accept;
  logic       ack_seen;
  logic       data_accept;

  assign header_type = ej_rsp_flit[HDR_TYPE_MSB:HDR_TYPE_LSB];
  assign header_source = ej_rsp_flit[HDR_SRC_MSB:HDR_SRC_LSB];
  assign header_tag = ej_rsp_flit[HDR_TAG_MSB:HDR_TAG_LSB];
  assign header_error = ej_rsp_flit[HDR_ERROR_BIT];

  assign tag_offset = header_tag - tag_head;
  assign tag_outstanding = ({1'b0, tag_offset} < tag_count);

  assign header_valid = ej_rsp_valid && receive_header;
  assign reply_accept = header_valid && (header_type == MSG_REPLY) && tag_outstanding && !arrived[header_tag];
  assign ack_seen = header_valid && (header_type == MSG_ACK);
  assign data_accept = ej_rsp_valid && !receive_header && receive_accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      receive_header <= 1'b1;
      receive_accept <= 1'b0;
      receive_tag <= 8'd0;
      receive_error <= 1'b0;
      completion_valid <= 1'b0;
      completion_route <= 8'd0;
      ev_remote_error <= 1'b0;
    end else begin
      if (ej_rsp_valid) begin
        receive_header <= ej_rsp_tail;
        receive_accept <= reply_accept;
      end
      if (header_valid) begin
        receive_tag <= header_tag;
        receive_error <= header_error;
      end
      completion_valid <= reply_accept || ack_seen;
      completion_route <= header_source;
      ev_remote_error <= (reply_accept || ack_seen) && header_error;
    end
  end

  // The arrived bit is set as the data flit is registered for the write, one
  // edge before the macro takes it. The first read of that row is sampled two
  // edges later, so it never meets the write. Allocation clears both bits,
  // which also removes any left by a reply to a retired tag.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrived <= '0;
      failed <= '0;
    end else begin
      if (data_accept) begin
        arrived[receive_tag] <= 1'b1;
        failed[receive_tag] <= receive_error;
      end
      if (tag_request) begin
        arrived[tag_next] <= tag_local_error;
        failed[tag_next] <= tag_local_error;
      end
    end
  end

  // REORDER BUFFER WRITE
  logic        store_valid;
  logic [7:0]  store_tag;
  logic [63:0] store_data;
  logic        store_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
      store_tag <= 8'd0;
    end else begin
      store_valid <= data_accept;
      store_tag <= receive_tag;
    end
  end

  clock_gate u_store_gate (
    .clk     (clk),
    .enable  (data_accept),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= ej_rsp_flit;
  end

  // HEAD OF THE RING
  logic [1:0]  credit_count;
  logic        head_valid;
  logic        head_arrived;
  logic        head_failed;
  logic        head_claimed;
  logic        head_timeout;
  logic [23:0] head_timer;
  logic        head_expired;
  logic        queue_push;

  assign head_valid = (tag_count != 9'd0);
  assign head_claimed = receive_accept && !receive_header && (receive_tag == tag_head);
  assign head_timeout = head_valid && !head_arrived && !head_claimed && head_expired;
  assign head_retire = head_valid && (head_arrived || head_timeout) && ((credit_count != 2'd0) || queue_push);

  // HEAD LOOKAHEAD
  // The head's arrived bit is registered a cycle ahead, from the current and
  // the following tag, so the 256-way selects start from flops and only a
  // two-way select waits for the retire decision. An update in this cycle to
  // the tag that will be the head is taken over as the bit itself takes it.
  // The error bit only feeds the read stage and is selected directly.
  logic [7:0] head_following;
  logic [7:0] head_next;
  logic       lookahead_arrived;

  assign head_following = tag_head + 8'd1;
  assign head_next = head_retire ? head_following : tag_head;
  assign head_failed = failed[tag_head];

  // The current and following tags are read as one even-odd pair plus the
  // next even bit, which costs three 128-way selects rather than two 256-way.
  logic [127:0] arrived_even;
  logic [127:0] arrived_odd;
  logic [6:0]   head_pair;
  logic [6:0]   next_pair;
  logic         pair_even;
  logic         pair_odd;
  logic         next_even;
  logic         arrived_current;
  logic         arrived_following;

  for (genvar i = 0; i < TAGS / 2; i++) begin : g_pairs
    assign arrived_even[i] = arrived[2 * i];
    assign arrived_odd[i] = arrived[2 * i + 1];
  end

  assign head_pair = tag_head[7:1];
  assign next_pair = head_pair + 7'd1;
  assign pair_even = arrived_even[head_pair];
  assign pair_odd = arrived_odd[head_pair];
  assign next_even = arrived_even[next_pair];
  assign arrived_current = tag_head[0] ? pair_odd : pair_even;
  assign arrived_following = tag_head[0] ? next_even : pair_odd;

  always_comb begin
    lookahead_arrived = head_retire ? arrived_following : arrived_current;
    if (data_accept && (receive_tag == head_next)) begin
      lookahead_arrived = 1'b1;
    end
    if (tag_request && (tag_next == head_next)) begin
      lookahead_arrived = tag_local_error;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_arrived <= 1'b0;
    end else begin
      head_arrived <= lookahead_arrived;
    end
  end

  // The timer restarts whenever a new tag becomes the head. A TIMEOUT of
  // zero turns the timeout off.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_timer <= 24'd0;
      head_expired <= 1'b0;
    end else if (head_retire || !head_valid || head_arrived) begin
      head_timer <= 24'd0;
      head_expired <= 1'b0;
    end else begin
      if (head_timer != 24'hFF_FFFF) begin
        head_timer <= head_timer + 24'd1;
      end
      head_expired <= (cfg_timeout != 24'd0) && (head_timer >= cfg_timeout);
    end
  end

  // READ AHEAD
  // Credits count the free places in the read, access and queue stages, so
  // every read that is started has a queue entry waiting for its data. An
  // entry leaving the queue lends its place in the same cycle, which keeps
  // the loop to three cycles and the queue to three entries.
  logic       fetch_valid;
  logic       fetch_read;
  logic [7:0] fetch_tag;
  logic       fetch_error;
  logic       access_valid;
  logic       access_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_count <= 2'(QUEUE_DEPTH);
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_tag <= 8'd0;
      fetch_error <= 1'b0;
      access_valid <= 1'b0;
      access_error <= 1'b0;
      ev_load_timeout <= 1'b0;
    end else begin
      if (head_retire && !queue_push) begin
        credit_count <= credit_count - 2'd1;
      end
      if (!head_retire && queue_push) begin
        credit_count <= credit_count + 2'd1;
      end
      fetch_valid <= head_retire;
      fetch_read <= head_retire && head_arrived && !head_failed;
      fetch_tag <= tag_head;
      fetch_error <= head_failed || !head_arrived;
      access_valid <= fetch_valid;
      access_error <= fetch_error;
      ev_load_timeout <= head_retire && !head_arrived;
    end
  end

  logic [31:0] buffer_low;
  logic [31:0] buffer_high;

  sram_2p_256x32 u_buffer_low (
    .clk        (clk),
    .write      (store_valid),
    .write_addr (store_tag),
    .wdata      (store_data[31:0]),
    .read       (fetch_read),
    .read_addr  (fetch_tag),
    .rdata      (buffer_low)
  );

  sram_2p_256x32 u_buffer_high (
    .clk        (clk),
    .write      (store_valid),
    .write_addr (store_tag),
    .wdata      (store_data[63:32]),
    .read       (fetch_read),
    .read_addr  (fetch_tag),
    .rdata      (buffer_high)
  );

  // RESPONSE QUEUE
  // Each entry has its own clock gate, so the macro outputs reach the entry
  // flops with no multiplexer between.
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_error;
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic [1:0]  queue_count;
  logic        skid_valid;
  logic [63:0] queue_out_data;
  logic        queue_out_error;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clock;
    logic [63:0] entry_data;
    logic        entry_error;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (access_valid && (queue_write_index == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {buffer_high, buffer_low};
      entry_error <= access_error;
    end

    assign queue_data[i] = entry_data;
    assign queue_error[i] = entry_error;
  end

  assign queue_push = (queue_count != 2'd0) && !skid_valid;
  assign queue_out_error = queue_error[queue_read_index];
  assign queue_out_data = queue_out_error ? 64'd0 : queue_data[queue_read_index];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (access_valid) begin
        queue_write_index <= (queue_write_index == 2'd2) ? 2'd0 : queue_write_index + 2'd1;
      end
      if (queue_push) begin
        queue_read_index <= (queue_read_index == 2'd2) ? 2'd0 : queue_read_index + 2'd1;
      end
      if (access_valid && !queue_push) begin
        queue_count <= queue_count + 2'd1;
      end
      if (!access_valid && queue_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The queue sees only the registered skid state, so pb_rsp_ready reaches
  // no more than the output clock gate and the two valid flops.
  logic        output_hold;
  logic        output_load;
  logic        output_clock;
  logic        skid_clock;
  logic [63:0] skid_data;
  logic        skid_error;

  assign output_hold = pb_rsp_valid && !pb_rsp_ready;
  assign output_load = !output_hold && (skid_valid || queue_push);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pb_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pb_rsp_valid <= output_hold || skid_valid || queue_push;
      skid_valid <= output_hold && (skid_valid || queue_push);
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (queue_push),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= queue_out_data;
    skid_error <= queue_out_error;
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      pb_rsp_data <= 64'd0;
      pb_rsp_error <= 1'b0;
    end else if (skid_valid) begin
      pb_rsp_data <= skid_data;
      pb_rsp_error <= skid_error;
    end else begin
      pb_rsp_data <= queue_out_data;
      pb_rsp_error <= queue_out_error;
    end
  end

endmodule
