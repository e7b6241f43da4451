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
  output logic        event_hold,     // a displaced increment is owed
  output logic        fence_owed,     // the owed increment is the fence route's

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
  logic        read_add;
  logic [7:0]  read_route;
  logic        access_valid;        // macro read in progress
  logic [1:0]  access_operation;
  logic        access_add;
  logic [7:0]  access_route;
  logic        capture_valid;       // read data captured
  logic [1:0]  capture_operation;
  logic        capture_add;         // one added, unless a set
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
  // displaces is owed in one route register. While it is owed, event_hold
  // asks the source for a cycle without an increment, which pays it. A read
  // or fence sample of the owed route pays it as well, by adding one and
  // writing the sum back, and a set overwrites it. A request waits only for
  // an increment that arrives while another route is owed, so no increment
  // is ever lost.
  logic       owed_valid;
  logic [7:0] owed_route;
  logic       fence_hit;          // the fence's route is owed
  logic       config_hit;         // the AHB read's route is owed
  logic       request_hit;
  logic       request_valid;
  logic       fence_side;         // the fence's route has the request
  logic [1:0] request_operation;
  logic [7:0] request_route;
  logic       request_goes;
  logic       owed_free;          // the owed register takes event_route
  logic       owed_next;
  logic       slot_valid;
  logic [1:0] slot_operation;
  logic       slot_add;
  logic [7:0] slot_route;
  logic       capture_writes;
  logic       capture_meets_event;
  logic       capture_meets_fence;
  logic       capture_meets_config;
  logic       capture_meets_owed;
  logic       slot_meets_write;

  assign request_valid = set_request || fence_request || config_request;
  assign fence_side = set_request || fence_request;
  assign request_operation = set_request ? OPERATION_SET : (fence_request ? OPERATION_FENCE : OPERATION_CONFIG);
  assign request_route = fence_side ? fence_route : config_route;

  assign fence_hit = owed_valid && owed_route == fence_route;
  assign config_hit = owed_valid && owed_route == config_route;
  assign request_hit = fence_side ? fence_hit : config_hit;

  assign request_goes = !walk && request_valid && (!event_valid || !owed_valid || request_hit);
  assign owed_free = !owed_valid || (request_valid && request_hit);

  always_comb begin
    slot_valid = 1'b0;
    slot_operation = OPERATION_INCREMENT;
    slot_add = 1'b1;
    slot_route = event_route;
    slot_meets_write = capture_meets_event;
    owed_next = owed_valid;
    if (request_goes) begin
      slot_valid = 1'b1;
      slot_operation = request_operation;
      slot_add = request_hit;
      slot_route = request_route;
      slot_meets_write = fence_side ? capture_meets_fence : capture_meets_config;
      owed_next = event_valid || (owed_valid && !request_hit);
    end else if (!walk && event_valid) begin
      slot_valid = 1'b1;
    end else if (!walk && owed_valid) begin
      slot_valid = 1'b1;
      slot_route = owed_route;
      slot_meets_write = capture_meets_owed;
      owed_next = 1'b0;
    end
  end

  assign set_taken = request_goes && set_request;
  assign fence_taken = request_goes && !set_request && fence_request;
  assign config_taken = request_goes && !fence_side;
  assign event_hold = owed_valid;
  assign fence_owed = fence_hit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owed_valid <= 1'b0;
      owed_route <= 8'd0;
    end else begin
      owed_valid <= owed_next;
      if (owed_free) begin
        owed_route <= event_route;
      end
    end
  end

  // The operation now in the capture stage writes on the edge at which this
  // slot's read is sampled. A read of that row is not made, because the
  // macro's data would be undefined, and the older stage forwards instead.
  assign capture_writes = capture_valid && ((capture_operation == OPERATION_SET) || capture_add);
  assign capture_meets_event = capture_writes && (capture_route == event_route);
  assign capture_meets_fence = capture_writes && (capture_route == fence_route);
  assign capture_meets_config = capture_writes && (capture_route == config_route);
  assign capture_meets_owed = capture_writes && (capture_route == owed_route);

  // ADDRESS STAGE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_enable <= 1'b0;
      read_operation <= OPERATION_INCREMENT;
      read_add <= 1'b0;
      read_route <= 8'd0;
    end else begin
      read_valid <= slot_valid;
      read_enable <= slot_valid && (slot_operation != OPERATION_SET) && !slot_meets_write;
      read_operation <= slot_operation;
      read_add <= slot_add;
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
      access_add <= 1'b0;
      access_route <= 8'd0;
      capture_valid <= 1'b0;
      capture_operation <= OPERATION_INCREMENT;
      capture_add <= 1'b0;
      capture_route <= 8'd0;
      forward_sum <= 1'b0;
      forward_written <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_operation <= read_operation;
      access_add <= read_add;
      access_route <= read_route;
      capture_valid <= access_valid;
      capture_operation <= access_operation;
      capture_add <= access_add;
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
  (* keep *) logic [15:0] capture_plus;   // kept apart, so the adders are not shared behind a select
  (* keep *) logic [15:0] sum_plus;
  logic [15:0] written_plus;
  logic [15:0] older_plus;

  assign capture_plus = capture_data + 16'd1;
  assign sum_plus = sum_value + 16'd1;
  logic [15:0] next_value;

  always_comb begin
    current_value = capture_data;
    incremented_value = capture_plus;
    if (forward_older) begin
      current_value = older_value;
      incremented_value = older_plus;
    end
    if (forward_written) begin
      current_value = written_value;
      incremented_value = written_plus;
    end
    if (forward_sum) begin
      current_value = sum_value;
      incremented_value = sum_plus;
    end
  end

  always_comb begin
    next_value = current_value;
    if (capture_add) begin
      next_value = incremented_value;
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
    end else begin
      written_valid <= sum_valid;
      written_route <= sum_route;
      written_value <= sum_value;
      older_value <= written_value;
      written_plus <= sum_plus;
      older_plus <= written_plus;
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
