// Descriptor table in two single-port macros, shared by the AHB window and the engine.
module descriptor_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // AHB WINDOW
  input  logic         desc_cfg_valid,
  input  logic         desc_cfg_write,
  input  logic [5:0]   desc_cfg_index,
  input  logic [1:0]   desc_cfg_word,
  input  logic [127:0] desc_cfg_wdata,
  output logic         desc_cfg_done,
  output logic [31:0]  desc_cfg_rdata,

  // ENGINE FETCH
  input  logic         fetch_request,
  input  logic [5:0]   fetch_index,
  input  logic         entry_hold,
  output logic         fetch_done,
  output logic [127:0] entry
);

  // PORT SEQUENCER
  // One access is in flight at a time. The AHB window goes ahead of a waiting
  // fetch, and waits only while the engine still reads its entry from the
  // capture register, which an AHB read overwrites.
  logic        port_read;
  logic        port_write;
  logic [5:0]  port_address;
  logic        port_for_fetch;
  logic        capture_due;
  logic        capture_for_fetch;
  logic        fetch_pending;
  logic        cfg_served;
  logic        port_free;
  logic        serve_cfg;
  logic        serve_fetch;

  assign port_free = !port_read && !port_write && !capture_due;
  assign serve_cfg = port_free && desc_cfg_valid && !cfg_served && !entry_hold;
  assign serve_fetch = port_free && fetch_pending && !serve_cfg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_read <= 1'b0;
      port_write <= 1'b0;
      port_address <= 6'd0;
      port_for_fetch <= 1'b0;
      cfg_served <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      port_read <= serve_fetch || (serve_cfg && !desc_cfg_write);
      port_write <= serve_cfg && desc_cfg_write;
      if (serve_cfg) begin
        port_address <= desc_cfg_index;
        port_for_fetch <= 1'b0;
      end else if (serve_fetch) begin
        port_address <= fetch_index;
        port_for_fetch <= 1'b1;
      end

      if (serve_cfg) begin
        cfg_served <= 1'b1;
      end else if (desc_cfg_done) begin
        cfg_served <= 1'b0;
      end

      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end else if (serve_fetch) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // MACROS
  // word 1 and word 0 in the low macro, word 3 and word 2 in the high one
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  sram_1p_64x64 u_low (
    .clk   (clk),
    .read  (port_read),
    .write (port_write),
    .addr  (port_address),
    .wdata (desc_cfg_wdata[63:0]),
    .rdata (low_rdata)
  );

  sram_1p_64x64 u_high (
    .clk   (clk),
    .read  (port_read),
    .write (port_write),
    .addr  (port_address),
    .wdata (desc_cfg_wdata[127:64]),
    .rdata (high_rdata)
  );

  // READ CAPTURE
  logic capture_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_due <= 1'b0;
      capture_for_fetch <= 1'b0;
      desc_cfg_done <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      capture_due <= port_read;
      capture_for_fetch <= port_for_fetch;
      desc_cfg_done <= (capture_due && !capture_for_fetch) || port_write;
      fetch_done <= capture_due && capture_for_fetch;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_due),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    entry <= {high_rdata, low_rdata};
  end

  assign desc_cfg_rdata = entry[32*desc_cfg_word +: 32];

endmodule
