// AHB-Lite register slave with the table windows, reset walk, quiet time and interrupts.
module config_regs
  import gaur_bte_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,     // SEQ and NONSEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq_done,
  output logic         irq_error,

  // SHARED CONFIGURATION
  output logic [7:0]   cfg_route,
  output logic [7:0]   cfg_key,
  output logic [15:0]  cfg_flush_idle,
  output logic [23:0]  cfg_timeout,
  output logic         init_walk,
  output logic [7:0]   init_index,
  output logic         quiet,
  output logic         engine_open,

  // NODE-MAP WINDOW
  output logic         nm_cfg_valid,
  output logic         nm_cfg_write,
  output logic [7:0]   nm_cfg_index,
  output logic [1:0]   nm_cfg_word,
  output logic [127:0] nm_cfg_wdata,
  input  logic         nm_cfg_done,
  input  logic [31:0]  nm_cfg_rdata,

  // DESCRIPTOR WINDOW
  output logic         desc_cfg_valid,
  output logic         desc_cfg_write,
  output logic [5:0]   desc_cfg_index,
  output logic [1:0]   desc_cfg_word,
  output logic [127:0] desc_cfg_wdata,
  input  logic         desc_cfg_done,
  input  logic [31:0]  desc_cfg_rdata,

  // COUNT-TABLE WINDOW
  output logic         ct_cfg_valid,
  output logic [7:0]   ct_cfg_index,
  input  logic         ct_cfg_done,
  input  logic [31:0]  ct_cfg_rdata,
  input  logic [15:0]  global_issue,
  input  logic [15:0]  global_completion,

  // BLOCK ENGINE
  input  logic         bte_busy,
  input  logic [5:0]   bte_current,
  output logic         bte_start,
  output logic [5:0]   bte_start_index,
  input  logic         bte_end,
  input  logic [5:0]   bte_end_index,
  input  logic         bte_end_irq,

  // EVENTS
  input  logic         ev_map_error,
  input  logic         ev_remote_error,
  input  logic         ev_load_timeout,
  input  logic         ev_fence_timeout,
  input  logic         ev_descriptor,
  input  logic         ev_target_key,
  input  logic         fence_waiting
);

  localparam logic [1:0] TABLE_KIND_NODE_MAP = 2'd0;
  localparam logic [1:0] TABLE_KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] TABLE_KIND_COUNTS = 2'd2;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_TABLE,
    BUS_TABLE_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  // RESET WALK AND QUIET TIME
  logic [12:0] quiet_left;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      init_walk <= 1'b1;
      init_index <= 8'd0;
    end else if (init_walk) begin
      init_index <= init_index + 8'd1;
      init_walk <= init_index != 8'hFF;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet_left <= 13'(QUIET_CYCLES);
      quiet <= 1'b1;
    end else if (quiet) begin
      quiet_left <= quiet_left - 13'd1;
      quiet <= quiet_left != 13'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      engine_open <= 1'b0;
    end else begin
      engine_open <= !init_walk && !quiet;
    end
  end

  // ADDRESS PHASE
  // The address phase is sampled raw every cycle, and a transfer start is a
  // single AND of the pins into its own flop, which marks the decode cycle.
  // Only HREADYOUT must fall on the start edge itself.
  logic        transfer_start;
  logic        decode;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;

  assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decode <= 1'b0;
      address <= 16'd0;
      write <= 1'b0;
      size <= 3'd0;
    end else begin
      decode <= transfer_start;
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // DECODE
  logic       in_registers;
  logic       in_node_map;
  logic       in_descriptors;
  logic       in_counts;
  logic       read_only;
  logic       access_error;
  logic [31:0] register_value;

  logic       transfer_busy;
  logic [7:0] node_route;
  logic [7:0] node_key;
  logic [5:0] error_bits;
  logic       irq_status_done;
  logic [1:0] irq_enable;
  logic [15:0] flush_idle;
  logic [23:0] timeout;
  logic [5:0] done_index;
  logic [15:0] done_count;

  // Registers are decoded by their word index, since the offsets run
  // without gaps from 0x000 to 0x02C.
  logic [3:0] register_index;

  assign register_index = address[5:2];
  assign in_registers = address[15:6] == 10'd0 && address[1:0] == 2'd0 && register_index <= REG_GLOBAL_COUNTS[5:2];

  always_comb begin
    unique case (register_index)
      REG_ID[5:2],
      REG_STATUS[5:2],
      REG_QUIET_LEFT[5:2],
      REG_TRANSFER_DONE[5:2],
      REG_GLOBAL_COUNTS[5:2]: read_only = 1'b1;
      default:                read_only = 1'b0;
    endcase
  end

  assign in_node_map = address[15:12] == TABLE_NODE_MAP[15:12];
  assign in_descriptors = address[15:12] == TABLE_DESCRIPTOR[15:12] && address[11:10] == 2'd0;
  assign in_counts = address[15:12] == TABLE_COUNTS[15:12] && address[11:10] == 2'd0;

  assign access_error = size != 3'd2
                     || address[1:0] != 2'd0
                     || !(in_registers || in_node_map || in_descriptors || in_counts)
                     || (write && in_registers && read_only)
                     || (write && in_counts);

  assign transfer_busy = bte_busy || bte_start;

  always_comb begin
    unique case (register_index)
`ifdef STRIDE_GATHER_SCATTER
      REG_ID[5:2]:            register_value = ENGINE_ID_STRIDE;
`else
      REG_ID[5:2]:            register_value = ENGINE_ID;
`endif
      REG_NODE[5:2]:          register_value = {16'd0, node_key, node_route};
      REG_STATUS[5:2]:        register_value = {28'd0, fence_waiting, transfer_busy, !quiet, !init_walk};
      REG_ERROR[5:2]:         register_value = {26'd0, error_bits};
      REG_IRQ_STATUS[5:2]:    register_value = {31'd0, irq_status_done};
      REG_IRQ_ENABLE[5:2]:    register_value = {30'd0, irq_enable};
      REG_QUIET_LEFT[5:2]:    register_value = {19'd0, quiet_left};
      REG_FLUSH_IDLE[5:2]:    register_value = {16'd0, flush_idle};
      REG_TIMEOUT[5:2]:       register_value = {8'd0, timeout};
      REG_TRANSFER[5:2]:      register_value = {23'd0, transfer_busy, 2'd0, bte_current};
      REG_TRANSFER_DONE[5:2]: register_value = {done_count, 10'd0, done_index};
      REG_GLOBAL_COUNTS[5:2]: register_value = {global_completion, global_issue};
      default:                register_value = 32'd0;
    endcase
  end

  // DATA PHASE
  bus_state_t  bus_state;
  logic        register_write;
  logic [3:0]  register_select;
  logic        table_write;
  logic [1:0]  table_kind;
  logic [7:0]  table_index;
  logic [1:0]  table_word;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        hold_write;
  logic        rdata_load;
  logic [31:0] rdata_next;

  always_comb begin
    unique case (table_kind)
      TABLE_KIND_NODE_MAP: begin
        table_done = nm_cfg_done;
        table_rdata = nm_cfg_rdata;
      end
      TABLE_KIND_DESCRIPTOR: begin
        table_done = desc_cfg_done;
        table_rdata = desc_cfg_rdata;
      end
      default: begin
        table_done = ct_cfg_done;
        table_rdata = ct_cfg_rdata;
      end
    endcase
  end

  // Words 0 to 2 of a write only fill the holding register; word 3 and every
  // read go to the table.
  assign hold_write = bus_state == BUS_TABLE && !init_walk && table_write && table_word != 2'd3;

  // HREADYOUT is low in reset and rises on the first edge after it, so an
  // address phase offered as the reset ends waits instead of being lost in
  // the synchronizer's cycles. It falls on the edge that starts a transfer,
  // which keeps that one flop two gates from the pins.
  logic ready_next;

  always_comb begin
    if (decode) begin
      ready_next = !access_error && in_registers;
    end else begin
      unique case (bus_state)
        BUS_TABLE:      ready_next = hold_write;
        BUS_TABLE_WAIT: ready_next = table_done;
        default:        ready_next = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= ready_next && !transfer_start;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bus_state <= BUS_IDLE;
      ahb_hresp <= 1'b0;
      register_write <= 1'b0;
      register_select <= 4'd0;
      table_write <= 1'b0;
      table_kind <= TABLE_KIND_NODE_MAP;
      table_index <= 8'd0;
      table_word <= 2'd0;
    end else begin
      register_write <= 1'b0;
      if (decode) begin
        if (access_error) begin
          bus_state <= BUS_ERROR_FIRST;
          ahb_hresp <= 1'b1;
        end else if (in_registers) begin
          bus_state <= BUS_IDLE;
          register_write <= write;
          register_select <= register_index;
        end else begin
          bus_state <= BUS_TABLE;
          table_write <= write;
          if (in_node_map) begin
            table_kind <= TABLE_KIND_NODE_MAP;
            table_index <= address[11:4];
          end else if (in_descriptors) begin
            table_kind <= TABLE_KIND_DESCRIPTOR;
            table_index <= {2'd0, address[9:4]};
          end else begin
            table_kind <= TABLE_KIND_COUNTS;
            table_index <= address[9:2];
          end
          table_word <= address[3:2];
        end
      end else begin
        unique case (bus_state)
          BUS_IDLE: begin
            ahb_hresp <= 1'b0;
          end

          // table accesses wait for the walk
          BUS_TABLE: begin
            if (hold_write) begin
              bus_state <= BUS_IDLE;
            end else if (!init_walk) begin
              bus_state <= BUS_TABLE_WAIT;
            end
          end

          BUS_TABLE_WAIT: begin
            if (table_done) begin
              bus_state <= BUS_IDLE;
            end
          end

          BUS_ERROR_FIRST: begin
            bus_state <= BUS_ERROR_LAST;
          end

          default: begin
            bus_state <= BUS_IDLE;
            ahb_hresp <= 1'b0;
          end
        endcase
      end
    end
  end

  // TABLE REQUESTS
  // The request stays up until its done pulse, and drops on that edge.
  logic table_request;

  assign table_request = bus_state == BUS_TABLE && !init_walk && !hold_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      nm_cfg_valid <= 1'b0;
      desc_cfg_valid <= 1'b0;
      ct_cfg_valid <= 1'b0;
    end else begin
      if (table_request && table_kind == TABLE_KIND_NODE_MAP) begin
        nm_cfg_valid <= 1'b1;
      end else if (nm_cfg_done) begin
        nm_cfg_valid <= 1'b0;
      end
      if (table_request && table_kind == TABLE_KIND_DESCRIPTOR) begin
        desc_cfg_valid <= 1'b1;
      end else if (desc_cfg_done) begin
        desc_cfg_valid <= 1'b0;
      end
      if (table_request && table_kind == TABLE_KIND_COUNTS) begin
        ct_cfg_valid <= 1'b1;
      end else if (ct_cfg_done) begin
        ct_cfg_valid <= 1'b0;
      end
    end
  end

  assign nm_cfg_write = table_write;
  assign nm_cfg_index = table_index;
  assign nm_cfg_word = table_word;
  assign desc_cfg_write = table_write;
  assign desc_cfg_index = table_index[5:0];
  assign desc_cfg_word = table_word;
  assign ct_cfg_index = table_index;

  // WRITE DATA
  logic        wdata_clock;
  logic [31:0] wdata;

  clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (decode),
    .scan_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    wdata <= ahb_hwdata;
  end

  // HOLDING REGISTERS
  // Word 3 is taken from the write-data register on the commit.
  logic [31:0] node_map_hold [3];
  logic [31:0] descriptor_hold [3];

  for (genvar w = 0; w < 3; w++) begin : g_hold
    logic        node_map_clock;
    logic        descriptor_clock;
    logic [31:0] node_map_word;
    logic [31:0] descriptor_word;

    clock_gate u_node_map_gate (
      .clk     (clk),
      .enable  (hold_write && table_kind == TABLE_KIND_NODE_MAP && table_word == 2'(w)),
      .scan_en (scan_en),
      .gclk    (node_map_clock)
    );

    clock_gate u_descriptor_gate (
      .clk     (clk),
      .enable  (hold_write && table_kind == TABLE_KIND_DESCRIPTOR && table_word == 2'(w)),
      .scan_en (scan_en),
      .gclk    (descriptor_clock)
    );

    always_ff @(posedge node_map_clock) begin
      node_map_word <= wdata;
    end

    always_ff @(posedge descriptor_clock) begin
      descriptor_word <= wdata;
    end

    assign node_map_hold[w] = node_map_word;
    assign descriptor_hold[w] = descriptor_word;
  end

  assign nm_cfg_wdata = {wdata, node_map_hold[2], node_map_hold[1], node_map_hold[0]};
  assign desc_cfg_wdata = {wdata, descriptor_hold[2], descriptor_hold[1], descriptor_hold[0]};

  // READ DATA
  logic rdata_clock;

  assign rdata_load = (decode && in_registers && size == 3'd2 && !write)
                   || (!decode && bus_state == BUS_TABLE_WAIT && table_done && !table_write);
  assign rdata_next = decode ? register_value : table_rdata;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reset_n) begin
    if (!reset_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

  // REGISTERS
  logic write_node;
  logic write_error;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_flush_idle;
  logic write_timeout;
  logic write_transfer;

  assign write_node = register_write && register_select == REG_NODE[5:2];
  assign write_error = register_write && register_select == REG_ERROR[5:2];
  assign write_irq_status = register_write && register_select == REG_IRQ_STATUS[5:2];
  assign write_irq_enable = register_write && register_select == REG_IRQ_ENABLE[5:2];
  assign write_flush_idle = register_write && register_select == REG_FLUSH_IDLE[5:2];
  assign write_timeout = register_write && register_select == REG_TIMEOUT[5:2];
  assign write_transfer = register_write && register_select == REG_TRANSFER[5:2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      node_route <= 8'd0;
      node_key <= 8'd0;
      irq_enable <= 2'd0;
      flush_idle <= 16'd64;
      timeout <= 24'h01_0000;
    end else begin
      if (write_node) begin
        node_route <= wdata[7:0];
        node_key <= wdata[15:8];
      end
      if (write_irq_enable) begin
        irq_enable <= wdata[1:0];
      end
      if (write_flush_idle) begin
        flush_idle <= wdata[15:0];
      end
      if (write_timeout) begin
        timeout <= wdata[23:0];
      end
    end
  end

  assign cfg_route = node_route;
  assign cfg_key = node_key;
  assign cfg_flush_idle = flush_idle;
  assign cfg_timeout = timeout;

  // ERROR AND INTERRUPT STATUS
  // An event in the cycle of a clearing write stays set, so no event is lost.
  logic [5:0] error_events;
  logic [5:0] error_clear;

  always_comb begin
    error_events = 6'd0;
    error_events[ERR_MAP] = ev_map_error;
    error_events[ERR_REMOTE] = ev_remote_error;
    error_events[ERR_LOAD_TIMEOUT] = ev_load_timeout;
    error_events[ERR_FENCE_TIMEOUT] = ev_fence_timeout;
    error_events[ERR_DESCRIPTOR] = ev_descriptor;
    error_events[ERR_TARGET_KEY] = ev_target_key;
  end

  assign error_clear = write_error ? wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_bits <= 6'd0;
      irq_status_done <= 1'b0;
      irq_done <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_events;
      if (bte_end && bte_end_irq) begin
        irq_status_done <= 1'b1;
      end else if (write_irq_status && wdata[0]) begin
        irq_status_done <= 1'b0;
      end
      irq_done <= irq_status_done && irq_enable[0];
      irq_error <= (|error_bits) && irq_enable[1];
    end
  end

  // TRANSFER START AND COMPLETION
  // A start goes out only when the engine can take it, so that a read of
  // TRANSFER right after the write already shows busy.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bte_start <= 1'b0;
      bte_start_index <= 6'd0;
    end else begin
      bte_start <= write_transfer && engine_open && !transfer_busy;
      if (write_transfer) begin
        bte_start_index <= wdata[5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_index <= 6'd0;
      done_count <= 16'd0;
    end else if (bte_end) begin
      done_index <= bte_end_index;
      done_count <= done_count + 16'd1;
    end
  end

endmodule
