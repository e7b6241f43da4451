// Issue and completion counts per route and in total, and the fence service.
module count_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [23:0] cfg_timeout,
  input  logic        init_walk,
  input  logic [7:0]  init_index,

  // count events
  input  logic        issue_valid,
  input  logic [7:0]  issue_route,
  input  logic        completion_valid,
  input  logic [7:0]  completion_route,
  output logic        issue_hold,
  output logic        completion_hold,

  // fence
  input  logic        fence_start,
  input  logic        fence_global,
  input  logic [7:0]  fence_route,
  output logic        fence_done,
  output logic        fence_waiting,
  output logic        ev_fence_timeout,

  // AHB read of one row
  input  logic        ct_cfg_valid,
  input  logic [7:0]  ct_cfg_index,
  output logic        ct_cfg_done,
  output logic [31:0] ct_cfg_rdata,
  output logic [15:0] global_issue,
  output logic [15:0] global_completion
);

  localparam logic [1:0] FENCE_IDLE = 2'd0;
  localparam logic [1:0] FENCE_NODE = 2'd1;
  localparam logic [1:0] FENCE_GLOBAL = 2'd2;
  localparam logic [1:0] FENCE_CORRECT = 2'd3;

  // FENCE AND CONFIGURATION STATE
  logic [1:0]  fence_state;
  logic [7:0]  fence_node;
  logic        issue_read_request;
  logic        completion_read_request;
  logic        correct_request;
  logic        sample_known;
  logic [15:0] issue_sample;
  logic        completion_known;
  logic [15:0] completion_seen;
  logic [23:0] fence_timer;
  logic        fence_expired;

  logic        config_active;
  logic [7:0]  config_route;
  logic        config_issue_request;
  logic        config_completion_request;
  logic        config_issue_known;
  logic        config_completion_known;

  // BANK RESULTS
  logic        issue_fence_taken;
  logic        issue_config_taken;
  logic        issue_result_fence;
  logic        completion_owed;
  logic        issue_result_config;
  logic [15:0] issue_result_value;

  logic        completion_fence_taken;
  logic        completion_config_taken;
  logic        completion_set_taken;
  logic        completion_result_valid;
  logic        completion_result_set;
  logic        completion_result_config;
  logic [7:0]  completion_result_route;
  logic [15:0] completion_result_value;

  // The issue table is never set, and its fence sample pays an owed
  // increment of its route itself. The fence reads of the completion table
  // are matched by route like any other value.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        issue_set_taken;
  logic        issue_result_valid;
  logic        issue_result_set;
  logic [7:0]  issue_result_route;
  logic        completion_result_fence;
  logic        issue_fence_owed;
  /* verilator lint_on UNUSEDSIGNAL */

  // TABLE WALK
  // Registered here, because the flags come from across the die and steer
  // the whole read slot. No count event can arrive this soon after the walk.
  logic       walk;
  logic [7:0] walk_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk <= 1'b1;
      walk_index <= 8'd0;
    end else begin
      walk <= init_walk;
      walk_index <= init_index;
    end
  end

  // ISSUE TABLE
  count_bank u_issue (
    .clk            (clk),
    .reset_n        (reset_n),
    .walk           (walk),
    .walk_index     (walk_index),
    .event_valid    (issue_valid),
    .event_route    (issue_route),
    .set_request    (1'b0),
    .fence_request  (issue_read_request),
    .fence_route    (fence_node),
    .set_value      (16'd0),
    .config_request (config_issue_request),
    .config_route   (config_route),
    .set_taken      (issue_set_taken),
    .fence_taken    (issue_fence_taken),
    .config_taken   (issue_config_taken),
    .event_hold     (issue_hold),
    .fence_owed     (issue_fence_owed),
    .result_valid   (issue_result_valid),
    .result_set     (issue_result_set),
    .result_fence   (issue_result_fence),
    .result_config  (issue_result_config),
    .result_route   (issue_result_route),
    .result_value   (issue_result_value)
  );

  // COMPLETION TABLE
  count_bank u_completion (
    .clk            (clk),
    .reset_n        (reset_n),
    .walk           (walk),
    .walk_index     (walk_index),
    .event_valid    (completion_valid),
    .event_route    (completion_route),
    .set_request    (correct_request),
    .fence_request  (completion_read_request),
    .fence_route    (fence_node),
    .set_value      (issue_sample),
    .config_request (config_completion_request),
    .config_route   (config_route),
    .set_taken      (completion_set_taken),
    .fence_taken    (completion_fence_taken),
    .config_taken   (completion_config_taken),
    .event_hold     (completion_hold),
    .fence_owed     (completion_owed),
    .result_valid   (completion_result_valid),
    .result_set     (completion_result_set),
    .result_fence   (completion_result_fence),
    .result_config  (completion_result_config),
    .result_route   (completion_result_route),
    .result_value   (completion_result_value)
  );

  // COMPARISONS
  logic        node_met;
  logic        global_met;
  logic        node_result_seen;
  logic        global_correct;

  // A completion of the fence's route that a request displaced is missing
  // from the last value seen, so it is added back while it is owed.
  logic [15:0] completion_margin;

  assign completion_margin = completion_seen - issue_sample;
  assign node_met = sample_known && completion_known
                 && (!completion_margin[15] || (completion_owed && completion_margin == 16'hFFFF));
  assign global_met = ($signed(global_completion - global_issue) >= 16'sd0);
  assign global_correct = (fence_state == FENCE_GLOBAL) && !global_met && fence_expired;

  // Every value that leaves the completion adder for the fence's route is
  // that row's count at its place in the pipeline, so the latest one seen is
  // current once the read or any increment of the route has passed.
  assign node_result_seen = completion_result_valid && (completion_result_route == fence_node);

  // GLOBAL COUNTS
  // A global fence waits for the live issue count rather than its sample, so
  // a header that was already on its way when the hold rose is waited for as
  // well. The sample is kept for the timeout.
  logic [15:0] global_issue_next;

  assign global_issue_next = issue_valid ? global_issue + 16'd1 : global_issue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      global_issue <= 16'd0;
      global_completion <= 16'd0;
    end else begin
      global_issue <= global_issue_next;
      if (global_correct) begin
        global_completion <= issue_sample;
      end else if (completion_valid) begin
        global_completion <= global_completion + 16'd1;
      end
    end
  end

  // FENCE SEQUENCE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fence_state <= FENCE_IDLE;
      fence_node <= 8'd0;
      issue_read_request <= 1'b0;
      completion_read_request <= 1'b0;
      correct_request <= 1'b0;
      sample_known <= 1'b0;
      completion_known <= 1'b0;
      fence_done <= 1'b0;
      fence_waiting <= 1'b0;
      ev_fence_timeout <= 1'b0;
    end else begin
      fence_done <= 1'b0;
      ev_fence_timeout <= 1'b0;

      if (issue_fence_taken) begin
        issue_read_request <= 1'b0;
      end
      if (completion_fence_taken) begin
        completion_read_request <= 1'b0;
      end
      if (completion_set_taken) begin
        correct_request <= 1'b0;
      end
      if (issue_result_fence) begin
        sample_known <= 1'b1;
      end
      if (node_result_seen) begin
        completion_known <= 1'b1;
      end

      case (fence_state)
        FENCE_IDLE: begin
          if (fence_start) begin
            fence_node <= fence_route;
            fence_waiting <= 1'b1;
            sample_known <= 1'b0;
            completion_known <= 1'b0;
            if (fence_global) begin
              fence_state <= FENCE_GLOBAL;
            end else begin
              fence_state <= FENCE_NODE;
              issue_read_request <= 1'b1;
              completion_read_request <= 1'b1;
            end
          end
        end

        FENCE_NODE: begin
          if (node_met) begin
            fence_state <= FENCE_IDLE;
            fence_done <= 1'b1;
            fence_waiting <= 1'b0;
            completion_read_request <= 1'b0;
          end else if (fence_expired && sample_known) begin
            fence_state <= FENCE_CORRECT;
            correct_request <= 1'b1;
            completion_read_request <= 1'b0;
          end
        end

        FENCE_GLOBAL: begin
          if (global_met || fence_expired) begin
            fence_state <= FENCE_IDLE;
            fence_done <= 1'b1;
            fence_waiting <= 1'b0;
            ev_fence_timeout <= !global_met;
          end
        end

        FENCE_CORRECT: begin
          if (completion_result_set) begin
            fence_state <= FENCE_IDLE;
            fence_done <= 1'b1;
            fence_waiting <= 1'b0;
            ev_fence_timeout <= 1'b1;
          end
        end

        default: begin
          fence_state <= FENCE_IDLE;
        end
      endcase
    end
  end

  // SAMPLE AND COMPLETION VALUES
  always_ff @(posedge clk) begin
    if ((fence_state == FENCE_IDLE) && fence_start && fence_global) begin
      issue_sample <= global_issue_next;
    end
    if (issue_result_fence) begin
      issue_sample <= issue_result_value;
    end
    if (node_result_seen) begin
      completion_seen <= completion_result_value;
    end
  end

  // FENCE TIMER
  // The wait is counted from the sample, which for a node fence is the
  // issue table's read. A TIMEOUT of zero turns the timeout off.
  logic fence_counting;

  assign fence_counting = (fence_state == FENCE_GLOBAL) || ((fence_state == FENCE_NODE) && sample_known);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fence_timer <= 24'd0;
      fence_expired <= 1'b0;
    end else if (!fence_counting) begin
      fence_timer <= 24'd0;
      fence_expired <= 1'b0;
    end else begin
      if (fence_timer != 24'hFF_FFFF) begin
        fence_timer <= fence_timer + 24'd1;
      end
      fence_expired <= (cfg_timeout != 24'd0) && (fence_timer >= cfg_timeout);
    end
  end

  // AHB READ
  // Both halves are read through the adder stage, so a row with increments
  // in flight returns its current count.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_active <= 1'b0;
      config_route <= 8'd0;
      config_issue_request <= 1'b0;
      config_completion_request <= 1'b0;
      config_issue_known <= 1'b0;
      config_completion_known <= 1'b0;
      ct_cfg_done <= 1'b0;
    end else begin
      ct_cfg_done <= 1'b0;
      if (issue_config_taken) begin
        config_issue_request <= 1'b0;
      end
      if (completion_config_taken) begin
        config_completion_request <= 1'b0;
      end
      if (issue_result_config) begin
        config_issue_known <= 1'b1;
      end
      if (completion_result_config) begin
        config_completion_known <= 1'b1;
      end

      if (!config_active && !ct_cfg_done && ct_cfg_valid) begin
        config_active <= 1'b1;
        config_route <= ct_cfg_index;
        config_issue_request <= 1'b1;
        config_completion_request <= 1'b1;
        config_issue_known <= 1'b0;
        config_completion_known <= 1'b0;
      end
      if (config_active && config_issue_known && config_completion_known) begin
        config_active <= 1'b0;
        ct_cfg_done <= 1'b1;
      end
    end
  end

  logic config_clock;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (issue_result_config || completion_result_config),
    .scan_en (scan_en),
    .gclk    (config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      ct_cfg_rdata <= 32'd0;
    end else begin
      if (issue_result_config) begin
        ct_cfg_rdata[15:0] <= issue_result_value;
      end
      if (completion_result_config) begin
        ct_cfg_rdata[31:16] <= completion_result_value;
      end
    end
  end

endmodule
