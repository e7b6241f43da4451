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

  // ARBITRATION
  // From a locked read's grant to the target's next write grant only the
  // target is served, so nothing reaches the controller between the two.
  logic                    skid_valid;
  logic [OWNER_INDEX_BITS:0] reads_pending;
  logic                    read_room;
  logic                    locked;
  logic                    target_turn;
  logic                    bte_eligible;
  logic                    target_eligible;
  logic                    grant_bte;
  logic                    grant_target;
  logic                    take;
  logic                    take_write;
  logic [28:0]             take_addr;

  assign read_room = reads_pending < (OWNER_INDEX_BITS + 1)'(READS_IN_FLIGHT);
  assign bte_eligible = bte_mem_valid && read_room && !locked;
  assign target_eligible = tgt_mem_valid && (tgt_mem_write || read_room);
  assign grant_bte = !skid_valid && bte_eligible && (!target_eligible || !target_turn);
  assign grant_target = !skid_valid && target_eligible && (!bte_eligible || target_turn);
  assign take = grant_bte || grant_target;
  assign take_write = grant_target && tgt_mem_write;
  assign take_addr = grant_target ? tgt_mem_addr : bte_mem_addr;

  assign bte_mem_ready = grant_bte;
  assign tgt_mem_ready = grant_target;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      target_turn <= 1'b0;
    end else begin
      if (grant_target && tgt_mem_write) begin
        locked <= 1'b0;
      end else if (grant_target && tgt_mem_lock) begin
        locked <= 1'b1;
      end
      if (grant_bte) begin
        target_turn <= 1'b1;
      end else if (grant_target) begin
        target_turn <= 1'b0;
      end
    end
  end

  // REQUEST STAGE
  // The request register and a skid register keep mc_req_ready one mux away
  // from the flops, and the grants above depend on flops only.
  logic        skid_write;
  logic [28:0] skid_addr;
  logic [63:0] skid_wdata;
  logic        skid_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (take && !skid_valid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= take_addr;
    skid_wdata <= tgt_mem_wdata;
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
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (!skid_valid) begin
        skid_write <= take_write;
      end
      if (mc_req_ready) begin
        mc_req_valid <= skid_valid || take;
        mc_req_write <= skid_valid ? skid_write : take_write;
        skid_valid <= 1'b0;
      end else begin
        if (!mc_req_valid) begin
          mc_req_valid <= take;
          mc_req_write <= take_write;
        end
        skid_valid <= skid_valid || (mc_req_valid && take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_req_ready) begin
      mc_req_addr <= skid_valid ? skid_addr : take_addr;
      mc_req_wdata <= skid_valid ? skid_wdata : tgt_mem_wdata;
    end else if (!mc_req_valid) begin
      mc_req_addr <= take_addr;
      mc_req_wdata <= tgt_mem_wdata;
    end
  end

  // READ OWNERS
  // One bit per read in controller order: 1 for the target service.
  logic [READS_IN_FLIGHT-1:0]  owner;
  logic [OWNER_INDEX_BITS-1:0] owner_write_index;
  logic [OWNER_INDEX_BITS-1:0] owner_read_index;
  logic                        read_taken;
  logic                        read_returned;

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

  // READ RETURN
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
    end else begin
      mc_rd_ready <= 1'b1;
      read_valid <= mc_rd_valid && mc_rd_ready;
    end
  end

  assign read_returned = read_valid;
  assign bte_mem_rvalid = read_valid && !owner[owner_read_index];
  assign tgt_mem_rvalid = read_valid && owner[owner_read_index];
  assign bte_mem_rdata = read_data;
  assign tgt_mem_rdata = read_data;

endmodule
