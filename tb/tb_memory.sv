`timescale 1ns/1ps

module tb_memory
  import gaur_bte_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mc_req_valid,
  output logic        mc_req_ready,
  input  logic        mc_req_write,
  input  logic [28:0] mc_req_addr,
  input  logic [63:0] mc_req_wdata,
  output logic        mc_rd_valid,
  input  logic        mc_rd_ready,
  output logic [63:0] mc_rd_data
);

  typedef struct {
    logic [63:0] data;
    longint      due;
  } read_t;

  read_t       reads [$];
  longint      last_due;
  bit          request_waiting;
  logic        held_write;
  logic [28:0] held_addr;
  logic [63:0] held_wdata;

  // REQUESTS AND READ RETURN
  always @(posedge clk) begin
    if (bench_in_reset) begin
      mc_req_ready <= 1'b0;
      mc_rd_valid <= 1'b0;
      mc_rd_data <= '0;
      reads.delete();
      last_due = 0;
      request_waiting = 0;
    end else begin
      // a request must stay unchanged until it is taken
      if (request_waiting && mc_req_valid
          && (mc_req_write != held_write || mc_req_addr != held_addr || (mc_req_write && mc_req_wdata != held_wdata))) begin
        fail($sformatf("memory request changed while waiting: %s %07h became %s %07h",
                       held_write ? "write" : "read", held_addr, mc_req_write ? "write" : "read", mc_req_addr));
      end
      if (request_waiting && !mc_req_valid) begin
        fail($sformatf("memory request to %07h withdrawn before it was taken", held_addr));
      end

      if (mc_req_valid) begin
        last_port_activity = cycle;
      end
      if (mc_req_valid && mc_req_ready) begin
        request_waiting = 0;
        if (memory_log) begin
          memory_log_cycle.push_back(cycle);
          memory_log_write.push_back(mc_req_write);
          memory_log_addr.push_back(mc_req_addr);
        end
        if (mc_req_write) begin
          local_memory[mc_req_addr] = mc_req_wdata;
          local_touched[mc_req_addr] = 1;
          memory_writes++;
        end else begin
          read_t entry;
          entry.data = local_read(mc_req_addr);
          entry.due = cycle + memory_latency_min
                      + random_below(memory_latency_max - memory_latency_min + 1, STREAM_MEMORY);
          if (random_percent(memory_long_percent, STREAM_MEMORY)) begin
            entry.due += 40 + random_below(80, STREAM_MEMORY);
          end
          if (entry.due < last_due) begin
            entry.due = last_due;
          end
          last_due = entry.due;
          reads.push_back(entry);
          memory_reads++;
        end
      end else if (mc_req_valid) begin
        request_waiting = 1;
        held_write = mc_req_write;
        held_addr = mc_req_addr;
        held_wdata = mc_req_wdata;
      end
      mc_req_ready <= random_percent(memory_ready_percent, STREAM_MEMORY);

      if (mc_rd_valid && mc_rd_ready) begin
        void'(reads.pop_front());
      end
      if (mc_rd_valid && !mc_rd_ready) begin
        mc_rd_valid <= 1'b1;
      end else if (reads.size() > 0 && reads[0].due <= cycle && !memory_hold_reads) begin
        mc_rd_valid <= 1'b1;
        mc_rd_data <= reads[0].data;
      end else begin
        mc_rd_valid <= 1'b0;
        mc_rd_data <= '0;
      end
    end
  end

  // NO REQUEST IN RESET
  always @(posedge clk) begin
    if (!rst_n && mc_req_valid && cycle > 2) begin
      fail("mc_req_valid high while rst_n is low");
    end
    if (!rst_n && mc_rd_ready && cycle > 2) begin
      fail("mc_rd_ready high while rst_n is low");
    end
  end

endmodule
