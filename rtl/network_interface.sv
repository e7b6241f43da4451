// Router port: injection arbitration over two credited VCs and ejection buffering.
module network_interface
  import gaur_bte_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        init_walk,
  input  logic        quiet,

  // ROUTER CROSSBAR
  output logic        rt_inj_valid,
  output logic [63:0] rt_inj_flit,
  output logic        rt_inj_vc,
  output logic        rt_inj_tail,
  input  logic [1:0]  rt_inj_credit,
  input  logic        rt_ej_valid,
  input  logic [63:0] rt_ej_flit,
  input  logic        rt_ej_vc,
  input  logic        rt_ej_tail,
  output logic [1:0]  rt_ej_credit,

  // VC 0 SOURCES
  input  logic        short_soon,
  input  logic        short_valid,
  output logic        short_ready,
  input  logic [63:0] short_flit,
  input  logic        short_tail,
  input  logic        block_valid,
  output logic        block_ready,    // without short_soon, which the coalescer applies
  output logic        vc0_boundary,
  input  logic [63:0] block_flit,
  input  logic        block_tail,
  input  logic        bte_valid,
  output logic        bte_ready,
  input  logic [63:0] bte_flit,
  input  logic        bte_tail,

  // VC 1 SOURCE
  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [63:0] reply_flit,
  input  logic        reply_tail,

  // EJECTED PACKETS
  output logic        ej_req_valid,
  input  logic        ej_req_ready,
  output logic [63:0] ej_req_flit,
  output logic        ej_req_tail,
  output logic        ej_rsp_valid,
  output logic [63:0] ej_rsp_flit,
  output logic        ej_rsp_tail,

  // COUNT EVENTS
  output logic        issue_valid,
  output logic [7:0]  issue_route,
  output logic        vc0_idle,
  input  logic        completion_hold     // the completion table owes an increment
);

  localparam int CREDIT_BITS = 8;
  localparam int EJECT_INDEX_BITS = $clog2(EJECT_DEPTH);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SHORT,
    OWNER_BLOCK,
    OWNER_BTE
  } owner_t;

  // INJECTION CREDITS
  logic [1:0]             credit_return;
  logic [CREDIT_BITS-1:0] vc0_credits;
  logic [CREDIT_BITS-1:0] vc1_credits;
  logic                   vc0_credit_ok;
  logic                   send_vc0;
  logic                   send_vc1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_return <= 2'b00;
    end else begin
      credit_return <= rt_inj_credit;
    end
  end

  // The VC 0 counter takes a spent credit one cycle late, from vc0_spent,
  // because send_vc0 waits for the coalescer's compare and would otherwise
  // run into the counter's adder. The counter therefore holds one credit too
  // many in the cycle after a send. Its two flags, some credit left without
  // and with that late spend, are registered beside it, and vc0_spent picks
  // one, so the arbitration still starts from flops.
  logic                   vc0_spent;
  logic [CREDIT_BITS-1:0] vc0_credits_next;
  logic                   vc0_left_one;
  logic                   vc0_left_two;

  assign vc0_credits_next = vc0_credits + CREDIT_BITS'(credit_return[0]) - CREDIT_BITS'(vc0_spent);
  assign vc0_credit_ok = vc0_spent ? vc0_left_two : vc0_left_one;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc0_credits <= '0;
      vc0_spent <= 1'b0;
      vc0_left_one <= 1'b0;
      vc0_left_two <= 1'b0;
      vc1_credits <= '0;
    end else begin
      vc0_credits <= vc0_credits_next;
      vc0_spent <= send_vc0;
      vc0_left_one <= vc0_credits_next != '0;
      vc0_left_two <= vc0_credits_next[CREDIT_BITS-1:1] != '0;
      vc1_credits <= vc1_credits + CREDIT_BITS'(credit_return[1]) - CREDIT_BITS'(send_vc1);
    end
  end

  // VC 0 SOURCE SELECTION
  // A packet keeps VC 0 until its tail. At a boundary a short request held in
  // cycle 4 (short_soon, from flops) keeps the coalescer and the block engine
  // out. The flit selects and their readies therefore come from flops, and
  // only the send itself waits for short_valid. The coalescer applies
  // short_soon to block_ready itself at vc0_boundary, because short_soon and
  // the block stream both start there.
  owner_t vc0_owner;
  logic   bte_turn;                 // block engine next when both wait
  logic   at_boundary;
  logic   pick_short;
  logic   pick_block;
  logic   pick_bte;
  logic   vc0_offer;

  assign at_boundary = vc0_owner == OWNER_NONE;

  always_comb begin
    if (at_boundary) begin
      pick_short = short_soon;
      pick_block = !short_soon && block_valid && (!bte_valid || !bte_turn);
      pick_bte = !short_soon && bte_valid && (!block_valid || bte_turn);
    end else begin
      pick_short = vc0_owner == OWNER_SHORT;
      pick_block = vc0_owner == OWNER_BLOCK;
      pick_bte = vc0_owner == OWNER_BTE;
    end
  end

  assign vc0_offer = (pick_short && short_valid) || (pick_block && block_valid) || (pick_bte && bte_valid);

  // VC ARBITRATION
  // VC 1 goes first, except right after a VC 1 flit that left VC 0 waiting
  // with a credit. That decision is taken a cycle ahead into vc1_open, so
  // reply_ready and the flit select start from flops.
  logic vc1_open;
  logic vc0_open;

  assign send_vc1 = reply_valid && vc1_open;
  assign vc0_open = vc0_credit_ok && !send_vc1;
  assign send_vc0 = vc0_open && vc0_offer;

  assign reply_ready = vc1_open;
  assign short_ready = vc0_open && (at_boundary || vc0_owner == OWNER_SHORT);
  assign block_ready = vc0_open && (at_boundary ? !bte_valid || !bte_turn : vc0_owner == OWNER_BLOCK);
  assign vc0_boundary = at_boundary;
  assign bte_ready = vc0_open && pick_bte;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc1_open <= 1'b0;
    end else begin
      vc1_open <= (credit_return[1] || vc1_credits[CREDIT_BITS-1:1] != '0 || (vc1_credits[0] && !send_vc1))
               && !(send_vc1 && vc0_offer && vc0_credit_ok);
    end
  end

  // FLIT SELECTION
  logic [63:0] vc0_flit;
  logic        vc0_tail;
  logic [63:0] next_flit;
  logic        next_tail;

  always_comb begin
    vc0_flit = ({64{pick_short}} & short_flit) | ({64{pick_block}} & block_flit) | ({64{pick_bte}} & bte_flit);
    vc0_tail = (pick_short && short_tail) || (pick_block && block_tail) || (pick_bte && bte_tail);
  end

  assign next_flit = send_vc1 ? reply_flit : vc0_flit;
  assign next_tail = send_vc1 ? reply_tail : vc0_tail;

  // The turn moves only when a block packet starts, so it is written
  // without short_valid, which waits for the coalescer's compare.
  logic block_start;

  assign block_start = at_boundary && !short_soon && vc0_open && ((pick_block && block_valid) || (pick_bte && bte_valid));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc0_owner <= OWNER_NONE;
    end else if (send_vc0) begin
      if (vc0_tail) begin
        vc0_owner <= OWNER_NONE;
      end else if (pick_short) begin
        vc0_owner <= OWNER_SHORT;
      end else if (pick_block) begin
        vc0_owner <= OWNER_BLOCK;
      end else begin
        vc0_owner <= OWNER_BTE;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bte_turn <= 1'b0;
    end else if (block_start) begin
      bte_turn <= pick_block;
    end
  end

  // INJECTION REGISTER
  logic inject_clk;

  clock_gate u_inject_gate (
    .clk     (clk),
    .enable  (send_vc0 || send_vc1),
    .scan_en (scan_en),
    .gclk    (inject_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rt_inj_valid <= 1'b0;
    end else begin
      rt_inj_valid <= send_vc0 || send_vc1;
    end
  end

  always_ff @(posedge inject_clk or negedge reset_n) begin
    if (!reset_n) begin
      rt_inj_tail <= 1'b0;
      rt_inj_vc <= 1'b0;
    end else begin
      rt_inj_tail <= next_tail;
      rt_inj_vc <= send_vc1;
    end
  end

  always_ff @(posedge inject_clk) begin
    rt_inj_flit <= next_flit;
  end

  // ISSUE EVENTS
  // The route follows the VC 0 flit on every edge and counts only with
  // issue_valid, so the send decision, which waits for the coalescer's
  // compare, reaches one flop here rather than eight.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_route <= 8'h00;
    end else begin
      issue_valid <= send_vc0 && at_boundary;
      issue_route <= vc0_flit[HDR_DEST_MSB:HDR_DEST_LSB];
    end
  end

  // An accepted flit is in the injection register one edge later and its
  // issue event is on issue_valid in the cycle after, so nothing waits here.
  assign vc0_idle = 1'b1;

  // EJECTION INPUT REGISTER
  logic        ej_in_valid;
  logic [63:0] ej_in_flit;
  logic        ej_in_vc;
  logic        ej_in_tail;
  logic        ej_in_clk;

  clock_gate u_ej_in_gate (
    .clk     (clk),
    .enable  (rt_ej_valid),
    .scan_en (scan_en),
    .gclk    (ej_in_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ej_in_valid <= 1'b0;
    end else begin
      ej_in_valid <= rt_ej_valid;
    end
  end

  always_ff @(posedge ej_in_clk) begin
    ej_in_flit <= rt_ej_flit;
    ej_in_vc <= rt_ej_vc;
    ej_in_tail <= rt_ej_tail;
  end

  // RESPONSE PATH
  // VC 1 is sunk every cycle, so its flits go straight to the response
  // register and return their credit there. Packets whose header arrives
  // in the quiet time are dropped whole.
  logic vc1_arrival;
  logic vc1_in_packet;
  logic vc1_dropping;
  logic vc1_drop;
  logic rsp_clk;

  assign vc1_arrival = ej_in_valid && ej_in_vc;
  assign vc1_drop = vc1_in_packet ? vc1_dropping : quiet;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc1_in_packet <= 1'b0;
      vc1_dropping <= 1'b0;
      ej_rsp_valid <= 1'b0;
    end else begin
      if (vc1_arrival) begin
        vc1_in_packet <= !ej_in_tail;
        vc1_dropping <= vc1_drop;
      end
      ej_rsp_valid <= vc1_arrival && !vc1_drop;
    end
  end

  clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (vc1_arrival && !vc1_drop),
    .scan_en (scan_en),
    .gclk    (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    ej_rsp_flit <= ej_in_flit;
    ej_rsp_tail <= ej_in_tail;
  end

  // REQUEST BUFFER
  logic [64:0]                 vc0_entry [EJECT_DEPTH];
  logic [EJECT_INDEX_BITS-1:0] vc0_write_index;
  logic [EJECT_DEPTH-1:0]      vc0_read_slot;    // one-hot read pointer
  logic [EJECT_INDEX_BITS:0]   vc0_count;
  logic                        vc0_push;
  logic                        vc0_pop;

  assign vc0_push = ej_in_valid && !ej_in_vc;
  assign vc0_pop = vc0_count != '0 && (!ej_req_valid || ej_req_ready);

  for (genvar i = 0; i < EJECT_DEPTH; i++) begin : g_vc0_entry
    logic        entry_clk;
    logic [64:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (vc0_push && vc0_write_index == EJECT_INDEX_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {ej_in_tail, ej_in_flit};
    end

    assign vc0_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc0_write_index <= '0;
      vc0_read_slot <= EJECT_DEPTH'(1);
      vc0_count <= '0;
    end else begin
      if (vc0_push) begin
        vc0_write_index <= vc0_write_index + 1'b1;
      end
      if (vc0_pop) begin
        vc0_read_slot <= {vc0_read_slot[EJECT_DEPTH-2:0], vc0_read_slot[EJECT_DEPTH-1]};
      end
      if (vc0_push && !vc0_pop) begin
        vc0_count <= vc0_count + 1'b1;
      end else if (vc0_pop && !vc0_push) begin
        vc0_count <= vc0_count - 1'b1;
      end
    end
  end

  // REQUEST REGISTER
  // The head entry is selected with the one-hot read pointer, so each select
  // leaves a flop without a decoder in front of its fan-out.
  logic [64:0] vc0_head;
  logic        req_clk;

  always_comb begin
    vc0_head = '0;
    for (int i = 0; i < EJECT_DEPTH; i++) begin
      vc0_head = vc0_head | (vc0_entry[i] & {65{vc0_read_slot[i]}});
    end
  end

  clock_gate u_req_gate (
    .clk     (clk),
    .enable  (vc0_pop),
    .scan_en (scan_en),
    .gclk    (req_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ej_req_valid <= 1'b0;
    end else if (!ej_req_valid || ej_req_ready) begin
      ej_req_valid <= vc0_count != '0;
    end
  end

  always_ff @(posedge req_clk) begin
    {ej_req_tail, ej_req_flit} <= vc0_head;
  end

  // EJECTION CREDITS
  // The full buffer depth is owed on both VCs when the table walk ends; a
  // flit leaving the buffer (or passing on VC 1) returns its credit at once.
  // While the completion table owes an increment, VC 1 credits are kept back
  // and owed instead, so the router runs out of VC 1 credit and the table
  // gets a cycle without a completion.
  localparam int OWED_BITS = EJECT_INDEX_BITS + 1;

  logic                 walk_was_on;
  logic                 walk_end;
  logic [OWED_BITS-1:0] vc0_owed;
  logic [OWED_BITS-1:0] vc1_owed;
  logic                 vc0_credit_pulse;
  logic                 vc1_credit_pulse;

  assign walk_end = walk_was_on && !init_walk;
  assign vc0_credit_pulse = vc0_pop || vc0_owed != '0;
  assign vc1_credit_pulse = !completion_hold && (vc1_arrival || vc1_owed != '0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_was_on <= 1'b0;
      vc0_owed <= '0;
      vc1_owed <= '0;
      rt_ej_credit <= 2'b00;
    end else begin
      walk_was_on <= init_walk;
      if (walk_end) begin
        vc0_owed <= OWED_BITS'(EJECT_DEPTH);
        vc1_owed <= OWED_BITS'(EJECT_DEPTH);
      end else begin
        if (!vc0_pop && vc0_owed != '0) begin
          vc0_owed <= vc0_owed - 1'b1;
        end
        if (completion_hold) begin
          vc1_owed <= vc1_owed + OWED_BITS'(vc1_arrival);
        end else if (!vc1_arrival && vc1_owed != '0) begin
          vc1_owed <= vc1_owed - 1'b1;
        end
      end
      rt_ej_credit <= {vc1_credit_pulse, vc0_credit_pulse};
    end
  end

endmodule
