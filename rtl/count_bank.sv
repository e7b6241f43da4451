// One table of 16-bit counts per route, updated by read, add and write.
module count_bank (
  input  logic        clk,
  input  logic        reset_n,

  // table walk after reset
  input  logic        walk,
  input  logic [7:0]  walk_index,

  // increments, one per cycle at most
  input  logic        event_valid,
  input  logic [7:0]  event_route,

  // requests for a read slot, ahead of the increments
  input  logic        set_request,
  input  logic        fence_request,
  input  logic [7:0]  fence_route,
  input  logic [15:0] set_value,
  input  logic        config_request,
  input  logic [7:0]  config_route,
  output logic        set_taken,
  output logic        fence_taken,
  output logic        config_taken,

  // value of every operation leaving the adder stage
  output logic        result_valid,
  output logic        result_set,
  output logic        result_fence,
  output logic        result_config,
  output logic [7:0]  result_route,
  output logic [15:0] result_value
);

  localparam logic [1:0] OPERATION_INCREMENT = 2'd0;
  localparam logic [1:0] OPERATION_SET = 2'd1;
  localparam logic [1:0] OPERATION_FENCE = 2'd2;
  localparam logic [1:0] OPERATION_CONFIG = 2'd3;

  // PIPELINE REGISTERS
  logic        read_valid;          // address stage, drives port B
  logic        read_enable;
  logic [1:0]  read_operation;
  logic [1:0]  read_amount;
  logic [7:0]  read_route;
  logic        access_valid;        // macro read in progress
  logic [1:0]  access_operation;
  logic [1:0]  access_amount;
  logic [7:0]  access_route;
  logic        capture_valid;       // read data captured
  logic [1:0]  capture_operation;
  logic [1:0]  capture_amount;      // 0 to 2 added, unless a set
  logic [7:0]  capture_route;
  logic [15:0] capture_data;
  logic        sum_valid;           // sum registered, drives port A
  logic        sum_write;
  logic [1:0]  sum_operation;
  logic [7:0]  sum_route;
  logic [15:0] sum_value;
  logic        written_valid;       // write sampled one edge ago
  logic [7:0]  written_route;
  logic [15:0] written_value;
  logic [15:0] older_value;         // write sampled two edges ago

  logic [15:0] macro_rdata;

  // SLOT SELECTION
  // A request takes the slot ahead of an increment, and the increment it
  // displaces is owed in a deferred register, one route each. The next
  // operation on that route pays it: an increment adds two, a read or fence
  // sample adds one and writes it back, and a set overwrites it. A cycle with
  // no request or increment pays the lowest owed register. A request yields a
  // cycle only to an increment of another owed route, which frees that
  // register, or when no register is free, so no increment is ever lost.
  localparam int DEFERRED = 8;

  logic [DEFERRED-1:0] deferred_valid;
  logic [7:0]          deferred_route [DEFERRED];
  logic [DEFERRED-1:0] event_hit;       // the increment's route is owed
  logic [DEFERRED-1:0] fence_hit;       // the fence's route is owed
  logic [DEFERRED-1:0] config_hit;      // the AHB read's route is owed
  logic [DEFERRED-1:0] request_hit;
  logic [DEFERRED-1:0] drain_pick;
  logic [DEFERRED-1:0] free_pick;
  logic [DEFERRED-1:0] deferred_next;
  logic [7:0]          drain_route;
  logic                request_valid;
  logic                fence_side;      // the fence's route has the request
  logic [1:0]          request_operation;
  logic [7:0]          request_route;
  logic                request_yields;
  logic                request_goes;
  logic                slot_valid;
  logic [1:0]          slot_operation;
  logic [1:0]          slot_amount;
  logic [7:0]          slot_route;
  logic                capture_writes;
  logic                capture_meets_event;
  logic                capture_meets_fence;
  logic                capture_meets_config;
  logic                capture_meets_drain;
  logic                slot_meets_write;

  assign request_valid = set_request || fence_request || config_request;
  assign fence_side = set_request || fence_request;
  assign request_operation = set_request ? OPERATION_SET : (fence_request ? OPERATION_FENCE : OPERATION_CONFIG);
  assign request_route = fence_side ? fence_route : config_route;

  // Each route is compared on its own, so the compares start from flops.
  for (genvar i = 0; i < DEFERRED; i++) begin : g_deferred_match
    assign event_hit[i] = deferred_valid[i] && deferred_route[i] == event_route;
    assign fence_hit[i] = deferred_valid[i] && deferred_route[i] == fence_route;
    assign config_hit[i] = deferred_valid[i] && deferred_route[i] == config_route;
  end

  assign request_hit = fence_side ? fence_hit : config_hit;

  // lowest owed register for a quiet cycle, lowest free one for a new route
  always_comb begin
    drain_pick = '0;
    drain_route = deferred_route[0];
    free_pick = '0;
    for (int i = DEFERRED - 1; i >= 0; i--) begin
      if (deferred_valid[i]) begin
        drain_pick = DEFERRED'(1) << i;
        drain_route = deferred_route[i];
      end else begin
        free_pick = DEFERRED'(1) << i;
      end
    end
  end

  // Each request side decides on its own, and fence_side picks the result
  // last, since it comes from the request flops with a wide fan-out. A free
  // register follows event_route, so a displaced increment needs only its
  // valid bit set. With every register in use, a request yields to any
  // increment but one of its own route, which keeps that route's register.
  logic                no_free;
  logic                fence_yields;
  logic                config_yields;
  logic [DEFERRED-1:0] arrival_take;
  logic [DEFERRED-1:0] fence_next;       // deferred_valid after each kind of slot
  logic [DEFERRED-1:0] config_next;
  logic [DEFERRED-1:0] event_next;
  logic [DEFERRED-1:0] drain_next;

  assign no_free = free_pick == '0;
  assign fence_yields = event_valid && ((event_hit & ~fence_hit) != '0 || (no_free && event_hit == '0));
  assign config_yields = event_valid && ((event_hit & ~config_hit) != '0 || (no_free && event_hit == '0));
  assign request_yields = fence_side ? fence_yields : config_yields;
  assign request_goes = !walk && request_valid && !request_yields;

  assign arrival_take = event_valid ? (event_hit != '0 ? event_hit : free_pick) : '0;
  assign fence_next = (deferred_valid & ~fence_hit) | arrival_take;
  assign config_next = (deferred_valid & ~config_hit) | arrival_take;
  assign event_next = deferred_valid & ~event_hit;
  assign drain_next = deferred_valid & ~drain_pick;

  always_comb begin
    slot_valid = 1'b0;
    slot_operation = OPERATION_INCREMENT;
    slot_amount = 2'd1;
    slot_route = event_route;
    slot_meets_write = capture_meets_event;
    deferred_next = deferred_valid;
    if (request_goes) begin
      slot_valid = 1'b1;
      slot_operation = request_operation;
      slot_amount = {1'b0, request_hit != '0};
      slot_route = request_route;
      slot_meets_write = fence_side ? capture_meets_fence : capture_meets_config;
      deferred_next = fence_side ? fence_next : config_next;
    end else if (!walk && event_valid) begin
      slot_valid = 1'b1;
      slot_amount = event_hit != '0 ? 2'd2 : 2'd1;
      deferred_next = event_next;
    end else if (!walk && deferred_valid != '0) begin
      slot_valid = 1'b1;
      slot_route = drain_route;
      slot_meets_write = capture_meets_drain;
      deferred_next = drain_next;
    end
  end

  assign set_taken = request_goes && set_request;
  assign fence_taken = request_goes && !set_request && fence_request;
  assign config_taken = request_goes && !fence_side;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      deferred_valid <= '0;
      for (int i = 0; i < DEFERRED; i++) begin
        deferred_route[i] <= 8'd0;
      end
    end else begin
      deferred_valid <= deferred_next;
      for (int i = 0; i < DEFERRED; i++) begin
        if (!deferred_valid[i] && event_valid) begin
          deferred_route[i] <= event_route;
        end
      end
    end
  end

  // The operation now in the capture stage writes on the edge at which this
  // slot's read is sampled. A read of that row is not made, because the
  // macro's data would be undefined, and the older stage forwards instead.
  assign capture_writes = capture_valid && ((capture_operation == OPERATION_SET) || (capture_amount != 2'd0));
  assign capture_meets_event = capture_writes && (capture_route == event_route);
  assign capture_meets_fence = capture_writes && (capture_route == fence_route);
  assign capture_meets_config = capture_writes && (capture_route == config_route);
  assign capture_meets_drain = capture_writes && (capture_route == drain_route);

  // ADDRESS STAGE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_operation <= OPERATION_INCREMENT;
      read_amount <= 2'd0;
      read_route <= 8'd0;
    end else begin
      read_valid <= slot_valid;
      read_enable <= slot_valid && (slot_operation != OPERATION_SET) && !slot_meets_write;
      read_operation <= slot_operation;
      read_amount <= slot_amount;
      read_route <= slot_route;
    end
  end

  // ACCESS AND CAPTURE STAGES
  // The forwarding selects of the capture stage are compared a cycle ahead,
  // against the stages that will sit behind it: the sum stage then holds
  // what the capture stage (or the walk) holds now, and each written stage
  // what the stage before it holds now.
  logic forward_sum;
  logic forward_written;
  logic forward_older;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_operation <= OPERATION_INCREMENT;
      access_amount <= 2'd0;
      access_route <= 8'd0;
      capture_valid <= 1'b0;
      capture_operation <= OPERATION_INCREMENT;
      capture_amount <= 2'd0;
      capture_route <= 8'd0;
      forward_sum <= 1'b0;
      forward_written <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_operation <= read_operation;
      access_amount <= read_amount;
      access_route <= read_route;
      capture_valid <= access_valid;
      capture_operation <= access_operation;
      capture_amount <= access_amount;
      capture_route <= access_route;
      forward_sum <= walk ? (walk_index == access_route) : (capture_valid && (capture_route == access_route));
      forward_written <= sum_valid && (sum_route == access_route);
      forward_older <= written_valid && (written_route == access_route);
    end
  end

  // The macro holds its output between reads, so the capture flop loads
  // every cycle and sits straight at the macro pins.
  always_ff @(posedge clk) begin
    capture_data <= macro_rdata;
  end

  // FORWARDING
  // Each source is incremented in parallel (the written stages carry their
  // sums from the sum stage) and the registered selects pick the result, so
  // no adder waits for the selection.
  logic [15:0] current_value;
  logic [15:0] incremented_value;
  logic [15:0] doubled_value;            // value plus two
  (* keep *) logic [15:0] capture_plus;   // kept apart, so the adders are not shared behind a select
  (* keep *) logic [15:0] sum_plus;
  (* keep *) logic [15:0] capture_plus_two;
  (* keep *) logic [15:0] sum_plus_two;
  logic [15:0] written_plus;
  logic [15:0] older_plus;
  logic [15:0] written_plus_two;
  logic [15:0] older_plus_two;

  assign capture_plus = capture_data + 16'd1;
  assign sum_plus = sum_value + 16'd1;
  assign capture_plus_two = {capture_data[15:1] + 15'd1, capture_data[0]};
  assign sum_plus_two = {sum_value[15:1] + 15'd1, sum_value[0]};
  logic [15:0] next_value;

  always_comb begin
    current_value = capture_data;
    incremented_value = capture_plus;
    doubled_value = capture_plus_two;
    if (forward_older) begin
      current_value = older_value;
      incremented_value = older_plus;
      doubled_value = older_plus_two;
    end
    if (forward_written) begin
      current_value = written_value;
      incremented_value = written_plus;
      doubled_value = written_plus_two;
    end
    if (forward_sum) begin
      current_value = sum_value;
      incremented_value = sum_plus;
      doubled_value = sum_plus_two;
    end
  end

  always_comb begin
    next_value = current_value;
    if (capture_amount == 2'd1) begin
      next_value = incremented_value;
    end
    if (capture_amount == 2'd2) begin
      next_value = doubled_value;
    end
    if (capture_operation == OPERATION_SET) begin
      next_value = set_value;
    end
  end

  // SUM STAGE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_write <= 1'b0;
      sum_operation <= OPERATION_INCREMENT;
      sum_route <= 8'd0;
      sum_value <= 16'd0;
    end else if (walk) begin
      sum_valid <= 1'b1;
      sum_write <= 1'b1;
      sum_operation <= OPERATION_INCREMENT;
      sum_route <= walk_index;
      sum_value <= 16'd0;
    end else begin
      sum_valid <= capture_valid;
      sum_write <= capture_writes;
      sum_operation <= capture_operation;
      sum_route <= capture_route;
      sum_value <= next_value;
    end
  end

  // WRITTEN VALUES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
      written_route <= 8'd0;
      written_value <= 16'd0;
      older_value <= 16'd0;
      written_plus <= 16'd1;
      older_plus <= 16'd1;
      written_plus_two <= 16'd2;
      older_plus_two <= 16'd2;
    end else begin
      written_valid <= sum_valid;
      written_route <= sum_route;
      written_value <= sum_value;
      older_value <= written_value;
      written_plus <= sum_plus;
      older_plus <= written_plus;
      written_plus_two <= sum_plus_two;
      older_plus_two <= written_plus_two;
    end
  end

  // TABLE
  sram_2p_256x16 u_table (
    .clk        (clk),
    .write      (sum_write),
    .write_addr (sum_route),
    .wdata      (sum_value),
    .read       (read_enable),
    .read_addr  (read_route),
    .rdata      (macro_rdata)
  );

  // RESULTS
  assign result_valid = sum_valid;
  assign result_set = sum_valid && (sum_operation == OPERATION_SET);
  assign result_fence = sum_valid && (sum_operation == OPERATION_FENCE);
  assign result_config = sum_valid && (sum_operation == OPERATION_CONFIG);
  assign result_route = sum_route;
  assign result_value = sum_value;

endmodule
