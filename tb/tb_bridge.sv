`timescale 1ns/1ps

module tb_bridge
  import gaur_bte_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        pb_req_valid,
  input  logic        pb_req_ready,
  output logic [2:0]  pb_req_op,
  output logic [39:0] pb_req_addr,
  output logic [63:0] pb_req_data,
  input  logic        pb_rsp_valid,
  output logic        pb_rsp_ready,
  input  logic [63:0] pb_rsp_data,
  input  logic        pb_rsp_error
);

  request_t    current;
  bit          holding;
  int          gap;
  bit          response_waiting;
  logic [63:0] held_data;
  logic        held_error;

  function automatic bit has_response(logic [2:0] op);
    return op == OP_LOAD || (op >= OP_FETCH_ADD && op <= OP_SWAP);
  endfunction

  // REQUESTS
  always @(posedge clk) begin
    if (bench_in_reset) begin
      pb_req_valid <= 1'b0;
      pb_req_op <= '0;
      pb_req_addr <= '0;
      pb_req_data <= '0;
      holding = 0;
      gap = 0;
    end else begin
      if (pb_req_valid && pb_req_ready) begin
        holding = 0;
        current.accept_cycle = cycle;
        requests[current.seq] = current;
        accepted++;
        if (has_response(current.op)) begin
          response_queue.push_back(current.seq);
        end
        if (current.map_ok && has_response(current.op)) begin
          short_queue.push_back(current.seq);
        end
        if (current.op == OP_FENCE_NODE || current.op == OP_FENCE_GLOBAL) begin
          foreach (fences[f]) begin
            if (fences[f].epoch == current.epoch) begin
              fences[f].accept_cycle = cycle;
            end
          end
        end
      end

      if (!holding) begin
        if (gap > 0) begin
          gap--;
          pb_req_valid <= 1'b0;
        end else if (program_queue.size() > 0) begin
          current = program_queue.pop_front();
          pb_req_valid <= 1'b1;
          pb_req_op <= current.op;
          pb_req_addr <= current.addr;
          pb_req_data <= current.data;
          holding = 1;
          if (bridge_fixed_gap >= 0) begin
            gap = bridge_fixed_gap;
          end else if (random_percent(bridge_gap_percent, STREAM_BRIDGE)) begin
            gap = 1 + random_below(bridge_gap_max, STREAM_BRIDGE);
          end
        end else begin
          pb_req_valid <= 1'b0;
        end
      end
    end
  end

  // RESPONSES IN ISSUE ORDER
  always @(posedge clk) begin
    if (bench_in_reset) begin
      pb_rsp_ready <= 1'b0;
      response_waiting = 0;
    end else begin
      if (response_waiting && (!pb_rsp_valid || pb_rsp_data != held_data || pb_rsp_error != held_error)) begin
        fail($sformatf("response changed before it was taken: data %016h error %0b became valid %0b data %016h error %0b",
                       held_data, held_error, pb_rsp_valid, pb_rsp_data, pb_rsp_error));
      end
      response_waiting = 0;
      if (pb_rsp_valid && pb_rsp_ready) begin
        check_response(pb_rsp_data, pb_rsp_error);
      end else if (pb_rsp_valid) begin
        response_waiting = 1;
        held_data = pb_rsp_data;
        held_error = pb_rsp_error;
      end
      pb_rsp_ready <= random_percent(response_ready_percent, STREAM_RESPONSE);
    end
  end

  function automatic void check_response(logic [63:0] data, logic error);
    request_t request;
    if (response_queue.size() == 0) begin
      fail($sformatf("response (data %016h error %0b) with no load or fetch-and-op outstanding", data, error));
      return;
    end
    request = requests[response_queue.pop_front()];
    responses++;
    if (request.map_ok && request.inject_cycle >= 0) begin
      tag_busy[request.tag] = 0;
    end
    if (request.expect_error || request.expect_timeout) begin
      if (!error || data != 0) begin
        fail($sformatf("request %0d (%s %010h): expected an error response with zero data, saw error %0b data %016h",
                       request.seq, op_name(request.op), request.addr, error, data));
        return;
      end
    end else if (error) begin
      fail($sformatf("request %0d (%s %010h): expected data %016h, saw an error response",
                     request.seq, op_name(request.op), request.addr, request.expect_data));
      return;
    end else if (request.check_data && data != request.expect_data) begin
      fail($sformatf("request %0d (%s %010h): expected data %016h, saw %016h",
                     request.seq, op_name(request.op), request.addr, request.expect_data, data));
      return;
    end
    last_response_cycle = cycle;
    pass_check();
  endfunction

endmodule
