// Memory controller port shared by the block engine and the target service.
module memory_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // MEMORY CONTROLLER
  output logic        mc_req_valid,
  input  logic        mc_req_ready,
  output logic        mc_req_write,
  output logic [28:0] mc_req_addr,
  output logic [63:0] mc_req_wdata,
  input  logic        mc_rd_valid,
  output logic        mc_rd_ready,
  input  logic [63:0] mc_rd_data,

  // BLOCK ENGINE READS
  input  logic        bte_mem_valid,
  output logic        bte_mem_ready,
  input  logic [28:0] bte_mem_addr,
  output logic        bte_mem_rvalid,
  output logic [63:0] bte_mem_rdata,

  // TARGET SERVICE
  input  logic        tgt_mem_valid,
  output logic        tgt_mem_ready,
  input  logic        tgt_mem_write,
  input  logic        tgt_mem_lock,
  input  logic [28:0] tgt_mem_addr,
  input  logic [63:0] tgt_mem_wdata,
  output logic        tgt_mem_rvalid,
  output logic [63:0] tgt_mem_rdata,
  output logic        tgt_mem_taken
);

  localparam int READS_IN_FLIGHT = 16;
  localparam int OWNER_INDEX_BITS = $clog2(READS_IN_FLIGHT);

  // REQUEST SKIDS
  // Each requester's ready is a flop, the complement of its skid flag. A
  // request offered while it is high is taken, straight into the arbiter or,
  // when the arbiter passes it over, into that requester's skid register,
  // which the arbiter serves first.
  logic        target_skid_valid;
  logic        target_skid_write;
  logic        target_skid_lock;
  logic [28:0] target_skid_addr;
  logic [63:0] target_skid_wdata;
  logic        bte_skid_valid;
  logic [28:0] bte_skid_addr;
  logic        target_offer;
  logic        target_write;
  logic        target_lock;
  logic [28:0] target_addr;
  logic [63:0] target_wdata;
  logic        bte_offer;
  logic [28:0] bte_addr;


  assign target_offer = target_skid_valid || tgt_mem_valid;
  assign target_write = target_skid_valid ? target_skid_write : tgt_mem_write;
  assign target_lock = target_skid_valid ? target_skid_lock : tgt_mem_lock;
  assign target_addr = target_skid_valid ? target_skid_addr : tgt_mem_addr;
  assign target_wdata = target_skid_valid ? target_skid_wdata : tgt_mem_wdata;
  assign bte_offer = bte_skid_valid || bte_mem_valid;
  assign bte_addr = bte_skid_valid ? bte_skid_addr : bte_mem_addr;

  // ARBITRATION
  // From a locked read's grant to the target's next write grant only the
  // target is served, so nothing reaches the controller between the two.
  logic                      hold_valid;
  logic [OWNER_INDEX_BITS:0] reads_pending;
  logic                      read_room;
  logic                      locked;
  logic                      target_turn;
  logic                      bte_eligible;
  logic                      target_eligible;
  logic                      grant_bte;
  logic                      grant_target;
  logic                      take;
  logic                      take_write;
  logic [28:0]               take_addr;

  assign read_room = reads_pending < (OWNER_INDEX_BITS + 1)'(READS_IN_FLIGHT);
  assign bte_eligible = bte_offer && read_room && !locked;
  assign target_eligible = target_offer && (target_write || read_room);
  assign grant_bte = !hold_valid && bte_eligible && (!target_eligible || !target_turn);
  assign grant_target = !hold_valid && target_eligible && (!bte_eligible || target_turn);
  assign take = grant_bte || grant_target;
  assign take_write = grant_target && target_write;
  assign take_addr = grant_target ? target_addr : bte_addr;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      target_turn <= 1'b0;
    end else begin
      if (grant_target && target_write) begin
        locked <= 1'b0;
      end else if (grant_target && target_lock) begin
        locked <= 1'b1;
      end
      if (grant_bte) begin
        target_turn <= 1'b1;
      end else if (grant_target) begin
        target_turn <= 1'b0;
      end
    end
  end

  // skid registers
  logic target_skid_load;
  logic bte_skid_load;
  logic target_skid_clk;
  logic bte_skid_clk;

  assign target_skid_load = !target_skid_valid && tgt_mem_valid && !grant_target;
  assign bte_skid_load = !bte_skid_valid && bte_mem_valid && !grant_bte;

  // Each ready is a flop of its own beside the skid flag, which also drives
  // the skid's wide selects, so the ready reaches its requester without
  // waiting behind that fan-out.
  logic target_skid_next;
  logic bte_skid_next;

  assign target_skid_next = target_skid_valid ? !grant_target : target_skid_load;
  assign bte_skid_next = bte_skid_valid ? !grant_bte : bte_skid_load;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      target_skid_valid <= 1'b0;
      bte_skid_valid <= 1'b0;
      tgt_mem_ready <= 1'b1;
      bte_mem_ready <= 1'b1;
    end else begin
      target_skid_valid <= target_skid_next;
      bte_skid_valid <= bte_skid_next;
      tgt_mem_ready <= !target_skid_next;
      bte_mem_ready <= !bte_skid_next;
    end
  end

  clock_gate u_target_skid_gate (
    .clk     (clk),
    .enable  (target_skid_load),
    .scan_en (scan_en),
    .gclk    (target_skid_clk)
  );

  always_ff @(posedge target_skid_clk) begin
    target_skid_write <= tgt_mem_write;
    target_skid_lock <= tgt_mem_lock;
    target_skid_addr <= tgt_mem_addr;
    target_skid_wdata <= tgt_mem_wdata;
  end

  clock_gate u_bte_skid_gate (
    .clk     (clk),
    .enable  (bte_skid_load),
    .scan_en (scan_en),
    .gclk    (bte_skid_clk)
  );

  always_ff @(posedge bte_skid_clk) begin
    bte_skid_addr <= bte_mem_addr;
  end

  // REQUEST STAGE
  // The request register and a hold register keep mc_req_ready one mux away
  // from the flops, and the grants above depend on flops only.
  logic        hold_write;
  logic [28:0] hold_addr;
  logic [63:0] hold_wdata;
  logic        hold_clk;

  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (take && !hold_valid),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= take_addr;
    hold_wdata <= target_wdata;
  end

  // Only the target writes, so every write taken by the controller is its own.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tgt_mem_taken <= 1'b0;
    end else begin
      tgt_mem_taken <= mc_req_valid && mc_req_write && mc_req_ready;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mc_req_valid <= 1'b0;
      mc_req_write <= 1'b0;
      hold_valid <= 1'b0;
      hold_write <= 1'b0;
    end else begin
      if (!hold_valid) begin
        hold_write <= take_write;
      end
      if (mc_req_ready) begin
        mc_req_valid <= hold_valid || take;
        mc_req_write <= hold_valid ? hold_write : take_write;
        hold_valid <= 1'b0;
      end else begin
        if (!mc_req_valid) begin
          mc_req_valid <= take;
          mc_req_write <= take_write;
        end
        hold_valid <= hold_valid || (mc_req_valid && take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_req_ready) begin
      mc_req_addr <= hold_valid ? hold_addr : take_addr;
      mc_req_wdata <= hold_valid ? hold_wdata : target_wdata;
    end else if (!mc_req_valid) begin
      mc_req_addr <= take_addr;
      mc_req_wdata <= target_wdata;
    end
  end

  // READ OWNERS
  // One bit per read in controller order: 1 for the target service.
  logic [READS_IN_FLIGHT-1:0]  owner;
  logic [OWNER_INDEX_BITS-1:0] owner_write_index;
  logic [OWNER_INDEX_BITS-1:0] owner_read_index;
  logic                        read_taken;
  logic                        read_returned;
  logic                        owner_next;

  assign read_taken = take && !take_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      owner <= '0;
      owner_write_index <= '0;
      owner_read_index <= '0;
      reads_pending <= '0;
    end else begin
      if (read_taken) begin
        owner[owner_write_index] <= grant_target;
        owner_write_index <= owner_write_index + 1'b1;
      end
      if (read_returned) begin
        owner_read_index <= owner_read_index + 1'b1;
      end
      reads_pending <= reads_pending + (OWNER_INDEX_BITS + 1)'(read_taken) - (OWNER_INDEX_BITS + 1)'(read_returned);
    end
  end

  // The index still points at a read that returned on the last edge, so the
  // owner of the next one is taken a place further on. Its bit was written
  // at least an edge before the controller could return it.
  assign owner_next = read_returned ? owner[owner_read_index + 1'b1] : owner[owner_read_index];

  // READ RETURN
  // Each requester's read valid leaves its own flop.
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (mc_rd_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mc_rd_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mc_rd_ready <= 1'b0;
      read_valid <= 1'b0;
      bte_mem_rvalid <= 1'b0;
      tgt_mem_rvalid <= 1'b0;
    end else begin
      mc_rd_ready <= 1'b1;
      read_valid <= mc_rd_valid && mc_rd_ready;
      bte_mem_rvalid <= mc_rd_valid && mc_rd_ready && !owner_next;
      tgt_mem_rvalid <= mc_rd_valid && mc_rd_ready && owner_next;
    end
  end

  assign read_returned = read_valid;
  assign bte_mem_rdata = read_data;
  assign tgt_mem_rdata = read_data;

endmodule
