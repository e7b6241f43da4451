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

  localparam int QUEUE_DEPTH = 4;   // covers the read-ahead loop of four cycles

  // TAG RING
  // The allocation from cycle 4 is registered before anything here uses it,
  // because it comes late in its cycle. The ring takes it a cycle later, and
  // tag_next adds the registered allocation back in, so back-to-back requests
  // still take consecutive tags. The coalescer keeps its own copy of the tail
  // for the headers. tag_available is a flop that counts this cycle's request
  // as already taken.
  logic [7:0]      tag_head;
  logic [7:0]      head_following;     // tag_head + 1
  logic [8:0]      tag_count;
  logic [8:0]      tag_count_next;
  logic            head_retire;
  logic [TAGS-1:0] arrived;
  logic [TAGS-1:0] failed;
  logic            allocated;          // registered tag_request
  logic            allocated_error;
  logic [7:0]      allocated_tag;
  logic [15:0]     allocated_group;    // one-hot, valid with allocated
  logic [15:0]     allocated_lane;
  logic [7:0]      tag_next;
  logic [7:0]      tag_tail;
  logic [7:0]      tag_tail_following;
  logic            head_valid;         // at least one tag outstanding

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      allocated <= 1'b0;
      allocated_error <= 1'b0;
      allocated_tag <= 8'd0;
      allocated_group <= 16'd0;
      allocated_lane <= 16'd0;
    end else begin
      allocated <= tag_request;
      allocated_error <= tag_local_error;
      allocated_tag <= tag_next;
      allocated_group <= 16'd1 << tag_next[7:4];
      allocated_lane <= 16'd1 << tag_next[3:0];
    end
  end

  assign tag_next = allocated ? tag_tail_following : tag_tail;

  // The count and its flags are formed for both outcomes of the retire from
  // flops, and the retire, which comes late, only selects. The request from
  // cycle 4 comes later still and enters tag_available in the last gates.
  (* keep *) logic [8:0] count_kept;
  (* keep *) logic [8:0] count_retired;
  (* keep *) logic       valid_kept;
  (* keep *) logic       valid_retired;
  (* keep *) logic       room_kept;          // fewer than 256 outstanding without a retire
  (* keep *) logic       room_retired;
  (* keep *) logic       last_kept;          // exactly 255 outstanding without a retire
  (* keep *) logic       last_retired;
  logic                  room_next;
  logic                  last_next;

  assign count_kept = tag_count + 9'(allocated);
  assign count_retired = count_kept - 9'd1;
  assign valid_kept = count_kept != 9'd0;
  assign valid_retired = count_retired != 9'd0;
  assign room_kept = count_kept != 9'd256;
  assign room_retired = count_retired != 9'd256;
  assign last_kept = count_kept == 9'd255;
  assign last_retired = count_retired == 9'd255;
  assign room_next = head_retire ? room_retired : room_kept;
  assign last_next = head_retire ? last_retired : last_kept;
  assign tag_count_next = head_retire ? count_retired : count_kept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_tail <= 8'd0;
      tag_tail_following <= 8'd1;
      tag_head <= 8'd0;
      head_following <= 8'd1;
      tag_count <= 9'd0;
      tag_available <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      if (allocated) begin
        tag_tail <= tag_tail_following;
        tag_tail_following <= tag_tail_following + 8'd1;
      end
      if (head_retire) begin
        tag_head <= head_following;
        head_following <= head_following + 8'd1;
      end
      tag_count <= tag_count_next;
      head_valid <= head_retire ? valid_retired : valid_kept;
      tag_available <= room_next && !(last_next && tag_request);
    end
  end

  // RESPONSE INPUT REGISTER
  // VC 1 flits are registered here before the outstanding check, with the
  // tag also decoded one-hot for the lookup of its arrived bit.
  logic        response_valid;
  logic [63:0] response_flit;
  logic        response_tail;
  logic [15:0] response_group;
  logic [15:0] response_lane;
  logic        response_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ej_rsp_valid;
    end
  end

  clock_gate u_response_gate (
    .clk     (clk),
    .enable  (ej_rsp_valid),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_flit <= ej_rsp_flit;
    response_tail <= ej_rsp_tail;
    response_group <= 16'd1 << ej_rsp_flit[HDR_TAG_MSB -: 4];
    response_lane <= 16'd1 << ej_rsp_flit[HDR_TAG_LSB +: 4];
  end

  // REPLY ACCEPTANCE
  // A reply is checked over two cycles. The header cycle tests the tag against
  // the ring and picks the tag's lane out of every group of arrived bits, and
  // the next cycle picks the group from those registered bits and decides.
  // Both steps see the arrived bits of the header cycle, as a one-cycle check
  // would. No data flit is written in a header cycle and an allocation is
  // never an outstanding tag, so no bit of an outstanding tag changes on the
  // edge between. Completions leave one cycle after the decision.
  logic [2:0]  header_type;
  logic [7:0]  header_tag;
  logic [7:0]  tag_offset;
  logic        tag_outstanding;
  logic        receive_header;      // next flit starts a packet
  logic        header_valid;
  logic        header_last;         // the last flit was a header, so this cycle decides
  logic        reply_candidate;     // the last header was a reply to an outstanding tag
  logic        ack_last;            // the last header was an ack
  logic [15:0] lane_hits;
  logic [15:0] lane_arrived;        // the header tag's lane of each group
  logic        accept_now;
  logic        receive_accept;      // the decision, kept until the data flit
  logic        receive_taken;       // the decision of this cycle or the kept one
  logic [7:0]  receive_tag;
  logic [7:0]  receive_source;
  logic [15:0] receive_group;
  logic [15:0] receive_lane;
  logic        receive_error;
  logic        data_accept;
  logic        receive_header_next;
  logic        reply_candidate_next;
  logic        receive_accept_next;
  logic [15:0] receive_group_next;

  assign header_type = response_flit[HDR_TYPE_MSB:HDR_TYPE_LSB];
  assign header_tag = response_flit[HDR_TAG_MSB:HDR_TAG_LSB];

  assign tag_offset = header_tag - tag_head;
  assign tag_outstanding = ({1'b0, tag_offset} < tag_count);
  assign header_valid = response_valid && receive_header;

  for (genvar g = 0; g < 16; g++) begin : g_lane_hits
    assign lane_hits[g] = |(arrived[16*g +: 16] & response_lane);
  end

  assign accept_now = reply_candidate && !(|(lane_arrived & receive_group));
  assign receive_taken = header_last ? accept_now : receive_accept;
  assign data_accept = response_valid && !receive_header && receive_taken;

  assign receive_header_next = response_valid ? response_tail : receive_header;
  assign reply_candidate_next = header_valid && (header_type == MSG_REPLY) && tag_outstanding;
  assign receive_accept_next = header_last ? accept_now : receive_accept;
  assign receive_group_next = header_valid ? response_group : receive_group;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      receive_header <= 1'b1;
      header_last <= 1'b0;
      reply_candidate <= 1'b0;
      ack_last <= 1'b0;
      lane_arrived <= 16'd0;
      receive_accept <= 1'b0;
      receive_tag <= 8'd0;
      receive_source <= 8'd0;
      receive_group <= 16'd0;
      receive_lane <= 16'd0;
      receive_error <= 1'b0;
      completion_valid <= 1'b0;
      completion_route <= 8'd0;
      ev_remote_error <= 1'b0;
    end else begin
      receive_header <= receive_header_next;
      header_last <= header_valid;
      reply_candidate <= reply_candidate_next;
      ack_last <= header_valid && (header_type == MSG_ACK);
      lane_arrived <= lane_hits;
      receive_accept <= receive_accept_next;
      receive_group <= receive_group_next;
      if (header_valid) begin
        receive_tag <= header_tag;
        receive_source <= response_flit[HDR_SRC_MSB:HDR_SRC_LSB];
        receive_lane <= response_lane;
        receive_error <= response_flit[HDR_ERROR_BIT];
      end
      completion_valid <= accept_now || ack_last;
      completion_route <= receive_source;
      ev_remote_error <= (accept_now || ack_last) && receive_error;
    end
  end

  // The arrived bit is set as the data flit is registered for the write, one
  // edge before the macro takes it. The first read of that row is sampled two
  // edges later, so it never meets the write. Allocation clears both bits,
  // which also removes any left by a reply to a retired tag.
  // Both writes are decoded from registered one-hot groups and lanes. The
  // flags are written for a reply to an outstanding tag without waiting for
  // the arrived check. The data flit's write is registered a cycle ahead
  // from the next values of the receive registers, so the 256-wide fan-out
  // starts from flops. A repeated reply then finds its bit set and leaves
  // both bits as they are.
  logic        flag_write;
  logic [15:0] data_group;
  logic [15:0] allocate_group;
  logic        flag_write_next;

  assign flag_write_next = ej_rsp_valid && !receive_header_next
                        && (header_valid ? reply_candidate_next : receive_accept_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flag_write <= 1'b0;
    end else begin
      flag_write <= flag_write_next;
    end
  end

  assign data_group = receive_group & {16{flag_write}};
  assign allocate_group = allocated_group & {16{allocated}};

  for (genvar i = 0; i < TAGS; i++) begin : g_flags
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        arrived[i] <= 1'b0;
        failed[i] <= 1'b0;
      end else if (allocate_group[i / 16] && allocated_lane[i % 16]) begin
        arrived[i] <= allocated_error;
        failed[i] <= allocated_error;
      end else if (data_group[i / 16] && receive_lane[i % 16]) begin
        arrived[i] <= 1'b1;
        failed[i] <= arrived[i] ? failed[i] : receive_error;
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
    store_data <= response_flit;
  end

  // HEAD OF THE RING
  logic [2:0]  credit_count;
  logic        head_arrived;
  logic        head_failed;
  logic        head_claimed;
  logic        head_timeout;
  logic [23:0] head_timer;
  logic        head_expired;
  logic        queue_push;

  logic        credit_open;         // credit_count is not zero

  // HEAD CLAIM
  // The head is claimed while its accepted reply waits for its data flit,
  // which stops the timeout. The flag is registered a cycle ahead, from the
  // tag of the reply being received and the head after this cycle's retire.
  // A new reply header claims without the outstanding and arrived checks: a
  // reply to the head that is dropped holds the timeout for one cycle at most.
  // Both tags are compared with the head before the selects.
  logic header_claims;
  logic receive_claims;
  logic header_current;
  logic header_following;
  logic receive_now_current;
  logic receive_now_following;
  logic claim_header;
  logic claim_receive;

  assign header_claims = receive_header && (header_type == MSG_REPLY) && !response_tail;
  assign receive_claims = receive_taken && !receive_header;
  assign header_current = header_tag == tag_head;
  assign header_following = header_tag == head_following;
  assign receive_now_current = receive_tag == tag_head;
  assign receive_now_following = receive_tag == head_following;
  assign claim_header = header_claims && (head_retire ? header_following : header_current);
  assign claim_receive = receive_claims && (head_retire ? receive_now_following : receive_now_current);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_claimed <= 1'b0;
    end else begin
      head_claimed <= response_valid ? claim_header : claim_receive;
    end
  end

  assign head_timeout = head_valid && !head_arrived && !head_claimed && head_expired;
  assign head_retire = head_valid && (head_arrived || head_timeout) && credit_open;

  // HEAD LOOKAHEAD
  // The head's arrived and error bits are registered a cycle ahead, and only
  // a two-way select waits for the retire decision. The bits of the current
  // head are those registers themselves. The bits of the following tag come
  // from a lookup made a cycle earlier: for each group, the lanes of the two
  // tags after the head were registered, and the updates of that cycle are
  // laid over them by tag. So no 256-way select sits in front of the retire
  // select. An update in this cycle to the tag that will be the head is taken
  // over as the bits take it.
  logic [15:0] following_group;
  logic [15:0] following_lane;
  logic [15:0] beyond_lane;          // lane of the tag after the following one
  logic [15:0] near_arrived;         // per group, the lane after the head
  logic [15:0] near_failed;
  logic [15:0] far_arrived;          // per group, the lane two after the head
  logic [15:0] far_failed;
  logic        retired_last;
  logic        allocated_last;
  logic [7:0]  allocated_last_tag;
  logic        allocated_last_error;
  logic        received_last;
  logic [7:0]  received_last_tag;
  logic        received_last_error;
  logic [1:0]  lookup_arrived;       // following tag's bits, if it is two or one after
  logic [1:0]  lookup_failed;
  logic        arrived_following;
  logic        failed_following;
  logic        receive_current;
  logic        receive_following;
  logic        allocated_current;
  logic        allocated_following;
  logic        lookahead_arrived;
  logic        lookahead_failed;

  assign following_lane = 16'd1 << head_following[3:0];
  assign following_group = 16'd1 << head_following[7:4];
  assign beyond_lane = {following_lane[14:0], following_lane[15]};

  for (genvar g = 0; g < 16; g++) begin : g_lookup
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        near_arrived[g] <= 1'b0;
        near_failed[g] <= 1'b0;
        far_arrived[g] <= 1'b0;
        far_failed[g] <= 1'b0;
      end else begin
        near_arrived[g] <= |(arrived[16*g +: 16] & following_lane);
        near_failed[g] <= |(failed[16*g +: 16] & following_lane);
        far_arrived[g] <= |(arrived[16*g +: 16] & beyond_lane);
        far_failed[g] <= |(failed[16*g +: 16] & beyond_lane);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      retired_last <= 1'b0;
      allocated_last <= 1'b0;
      allocated_last_tag <= 8'd0;
      allocated_last_error <= 1'b0;
      received_last <= 1'b0;
      received_last_tag <= 8'd0;
      received_last_error <= 1'b0;
    end else begin
      retired_last <= head_retire;
      allocated_last <= allocated;
      allocated_last_tag <= allocated_tag;
      allocated_last_error <= allocated_error;
      received_last <= flag_write;
      received_last_tag <= receive_tag;
      received_last_error <= receive_error;
    end
  end

  // The following tag is two after the head of the lookup cycle if the head
  // retired then. Both group selects are made first, so the registered retire
  // selects between two bits only.
  assign lookup_arrived = {|(far_arrived & following_group), |(near_arrived & following_group)};
  assign lookup_failed = {|(far_failed & following_group), |(near_failed & following_group)};

  always_comb begin
    arrived_following = retired_last ? lookup_arrived[1] : lookup_arrived[0];
    failed_following = retired_last ? lookup_failed[1] : lookup_failed[0];
    if (received_last && received_last_tag == head_following) begin
      failed_following = arrived_following ? failed_following : received_last_error;
      arrived_following = 1'b1;
    end
    if (allocated_last && allocated_last_tag == head_following) begin
      arrived_following = allocated_last_error;
      failed_following = allocated_last_error;
    end
  end

  assign receive_current = flag_write && (receive_tag == tag_head);
  assign receive_following = flag_write && (receive_tag == head_following);
  assign allocated_current = allocated && (allocated_tag == tag_head);
  assign allocated_following = allocated && (allocated_tag == head_following);

  always_comb begin
    if (head_retire) begin
      lookahead_arrived = arrived_following;
      lookahead_failed = failed_following;
      if (receive_following) begin
        lookahead_arrived = 1'b1;
        lookahead_failed = arrived_following ? failed_following : receive_error;
      end
      if (allocated_following) begin
        lookahead_arrived = allocated_error;
        lookahead_failed = allocated_error;
      end
    end else begin
      lookahead_arrived = head_arrived;
      lookahead_failed = head_failed;
      if (receive_current) begin
        lookahead_arrived = 1'b1;
        lookahead_failed = head_arrived ? head_failed : receive_error;
      end
      if (allocated_current) begin
        lookahead_arrived = allocated_error;
        lookahead_failed = allocated_error;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_arrived <= 1'b0;
      head_failed <= 1'b0;
    end else begin
      head_arrived <= lookahead_arrived;
      head_failed <= lookahead_failed;
    end
  end

  // The timer restarts whenever a new tag becomes the head. A TIMEOUT of
  // zero turns the timeout off. The restart is written out from the flops
  // rather than through head_retire, to keep the timer off that wide net.
  logic timer_restart;

  assign timer_restart = !head_valid || head_arrived || (credit_open && !head_claimed && head_expired);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_timer <= 24'd0;
      head_expired <= 1'b0;
    end else if (timer_restart) begin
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
  // every read that is started has a queue entry waiting for its data. A
  // place comes back on the edge after its entry leaves, so the retire does
  // not wait for the output stage, and four entries cover that loop.
  logic       fetch_valid;
  logic       fetch_read;
  logic [7:0] fetch_tag;
  logic       fetch_error;
  logic       access_valid;
  logic       access_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_count <= 3'(QUEUE_DEPTH);
      credit_open <= 1'b1;
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_tag <= 8'd0;
      fetch_error <= 1'b0;
      access_valid <= 1'b0;
      access_error <= 1'b0;
      ev_load_timeout <= 1'b0;
    end else begin
      if (head_retire && !queue_push) begin
        credit_count <= credit_count - 3'd1;
        credit_open <= credit_count != 3'd1;
      end
      if (!head_retire && queue_push) begin
        credit_count <= credit_count + 3'd1;
        credit_open <= 1'b1;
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
  logic [2:0]  queue_count;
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

  assign queue_push = (queue_count != 3'd0) && !skid_valid;
  assign queue_out_error = queue_error[queue_read_index];
  assign queue_out_data = queue_out_error ? 64'd0 : queue_data[queue_read_index];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (access_valid) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_push) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      if (access_valid && !queue_push) begin
        queue_count <= queue_count + 3'd1;
      end
      if (!access_valid && queue_push) begin
        queue_count <= queue_count - 3'd1;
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
