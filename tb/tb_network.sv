`timescale 1ns/1ps

module tb_network
  import gaur_bte_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rt_inj_valid,
  input  logic [63:0] rt_inj_flit,
  input  logic        rt_inj_vc,
  input  logic        rt_inj_tail,
  output logic [1:0]  rt_inj_credit,
  output logic        rt_ej_valid,
  output logic [63:0] rt_ej_flit,
  output logic        rt_ej_vc,
  output logic        rt_ej_tail,
  input  logic [1:0]  rt_ej_credit
);

  typedef struct {
    logic [63:0] flit [9];
    int          length;
    int          seq;
  } packet_t;

  // INJECTION SIDE STATE
  int          engine_credit [2];     // credits the engine holds
  int          owed [2];              // credits still to return to the engine
  bit          buffered [2][$];       // tail flags of the flits in the router
  packet_t     parsed [2][$];
  packet_t     assembling [2];
  int          assembled [2];
  longint      starve_until;
  longint      header_start [2];      // cycle of the header of the packet being assembled

  // EJECTION SIDE STATE
  int          eject_credit [2];      // engine buffer space the router may use
  bit          eject_middle [2];
  int          credits_returned [2];

  // INJECTION AND CREDIT RETURN
  always @(posedge clk) begin
    if (bench_in_reset) begin
      rt_inj_credit <= 2'b00;
      for (int vc = 0; vc < 2; vc++) begin
        engine_credit[vc] = 0;
        owed[vc] = router_depth;
        buffered[vc].delete();
        parsed[vc].delete();
        assembled[vc] = 0;
      end
      starve_until = 0;
    end else begin
      if (rt_inj_valid) begin
        last_port_activity = cycle;
        take_flit(rt_inj_vc, rt_inj_flit, rt_inj_tail);
      end

      if (random_percent(starve_percent, STREAM_INJECT)) begin
        starve_until = cycle + 20 + random_below(60, STREAM_INJECT);
      end

      // forward one flit per VC and owe its credit back
      for (int vc = 0; vc < 2; vc++) begin
        if (buffered[vc].size() > 0 && cycle >= starve_until
            && !random_percent(credit_hold_percent, STREAM_INJECT)) begin
          if (buffered[vc].pop_front()) begin
            deliver(vc, parsed[vc].pop_front());
          end
          owed[vc]++;
        end
      end

      for (int vc = 0; vc < 2; vc++) begin
        if (owed[vc] > 0 && cycle >= starve_until && cycle >= release_cycle + credit_start_delay
            && !random_percent(credit_hold_percent, STREAM_INJECT)) begin
          rt_inj_credit[vc] <= 1'b1;
          owed[vc]--;
          engine_credit[vc]++;
        end else if (early_credit && cycle == release_cycle + credit_start_delay - 1) begin
          rt_inj_credit[vc] <= 1'b1;
        end else begin
          rt_inj_credit[vc] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && rt_inj_valid && cycle > 2) begin
      fail("rt_inj_valid high while rst_n is low");
    end
    if (!rst_n && rt_ej_credit != 0 && cycle > 2) begin
      fail("ejection credit returned while rst_n is low");
    end
  end

  function automatic void take_flit(logic vc, logic [63:0] flit, logic tail);
    int expected;
    if (engine_credit[vc] == 0) begin
      fail($sformatf("flit %016h injected on VC %0d without a credit", flit, vc));
    end else begin
      engine_credit[vc]--;
    end
    injected_flits[vc]++;
    buffered[vc].push_back(tail);
    if (assembled[vc] == 0) begin
      header_start[vc] = cycle;
    end
    assembling[vc].flit[assembled[vc]] = flit;
    assembled[vc]++;
    expected = message_flits(assembling[vc].flit[0][63:61]);
    if (tail && assembled[vc] != expected) begin
      fail($sformatf("packet of type %0d on VC %0d ended after %0d flits, its type has %0d",
                     assembling[vc].flit[0][63:61], vc, assembled[vc], expected));
      void'(buffered[vc].pop_back());
      buffered[vc].push_back(1'b0);
      assembled[vc] = 0;
    end else if (!tail && assembled[vc] == expected) begin
      fail($sformatf("packet of type %0d on VC %0d has no tail on flit %0d", assembling[vc].flit[0][63:61], vc, expected));
      assembled[vc] = 0;
    end else if (tail) begin
      assembling[vc].length = assembled[vc];
      assembled[vc] = 0;
      parse_injected(vc, assembling[vc]);
    end
  endfunction

  // CHECKS AT INJECTION
  function automatic void parse_injected(logic vc, packet_t packet);
    logic [63:0] header;
    logic [2:0]  kind;
    logic [7:0]  dest;
    header = packet.flit[0];
    kind = header[63:61];
    dest = header[60:53];
    packet.seq = -1;
    if (header[52:45] != own_route) begin
      fail($sformatf("header %016h carries source %02h, the engine's route is %02h", header, header[52:45], own_route));
    end
    if (vc == 1'b0) begin
      if (kind == MSG_REPLY || kind == MSG_ACK) begin
        fail($sformatf("%s %016h injected on VC 0", kind == MSG_REPLY ? "reply" : "ack", header));
      end
      global_issue++;
      issue_count[dest]++;
      header_cycle.push_back(header_start[0]);
      if (kind == MSG_BLOCK_WRITE) begin
        check_block(packet);
      end else if (kind != MSG_REPLY && kind != MSG_ACK) begin
        packet.seq = check_short(packet);
      end
    end else begin
      if (kind != MSG_REPLY && kind != MSG_ACK) begin
        fail($sformatf("request %016h injected on VC 1", header));
      end
      if (header[35:0] != 0 || (kind == MSG_ACK && header[44:37] != 0)) begin
        fail($sformatf("unused bits set in %s header %016h", kind == MSG_ACK ? "ack" : "reply", header));
      end
    end
    parsed[vc].push_back(packet);
  endfunction

  function automatic void check_block(packet_t packet);
    logic [63:0] header;
    logic [25:0] block;
    logic [7:0]  mask;
    int          message_epoch;
    header = packet.flit[0];
    block = header[36:11];
    mask = header[10:3];
    if (bte_block(block)) begin
      logic [575:0] whole;
      for (int i = 0; i < 9; i++) begin
        whole[64 * i +: 64] = packet.flit[i];
      end
      bte_packets.push_back(whole);
      bte_blocks++;
      bte_header_cycle.push_back(header_start[0]);
      return;
    end
    if (header[2:0] != 0) begin
      fail($sformatf("coalescer block write %016h with stride code %0d, the coalescer sends code 0", header,
                     header[2:0]));
    end
    coalescer_blocks++;
    block_header_cycle.push_back(header_start[0]);
    block_header_where.push_back({header[60:53], block});
    block_header_mask.push_back(mask);
    last_block_mask = mask;
    route_blocks[header[60:53]]++;
    route_block_mask[header[60:53]] = mask;
    last_block_cycle[header[60:53]] = header_start[0];
    if (mask == 0) begin
      fail($sformatf("block write %016h with an empty word mask", header));
    end
    message_epoch = 0;
    for (int i = 0; i < 8; i++) begin
      if (!mask[i] && packet.flit[i + 1] != 0) begin
        fail($sformatf("block write to route %02h block %07h: word %0d is not in the mask but is sent as %016h, not zero",
                       header[60:53], block, i, packet.flit[i + 1]));
      end
      if (mask[i]) begin
        if (!store_epoch.exists(packet.flit[i + 1])) begin
          fail($sformatf("block write to route %02h block %07h word %0d carries %016h, which no store wrote",
                         header[60:53], block, i, packet.flit[i + 1]));
        end else if (store_epoch[packet.flit[i + 1]] > message_epoch) begin
          message_epoch = store_epoch[packet.flit[i + 1]];
        end
      end
    end
    check_fences(message_epoch, $sformatf("block write to route %02h block %07h", header[60:53], block));
  endfunction

  function automatic int check_short(packet_t packet);
    logic [63:0] header;
    logic [2:0]  kind;
    logic [2:0]  wanted;
    request_t    request;
    int          seq;
    bit          first;
    bit          second;
    header = packet.flit[0];
    kind = header[63:61];
    if (short_queue.size() == 0) begin
      fail($sformatf("request header %016h injected with no load or fetch-and-op outstanding", header));
      return -1;
    end
    seq = short_queue.pop_front();
    request = requests[seq];
    wanted = request.op == OP_LOAD ? MSG_LOAD : 3'(request.op + 2);
    first = kind == wanted && header[60:53] == request.route && header[36:29] == request.key && header[28:0] == request.waddr;
    second = request.ambiguous && request.map_ok_b && kind == wanted && header[60:53] == request.route_b
             && header[36:29] == request.key_b && header[28:0] == request.waddr_b;
    if (!first && !second) begin
      fail($sformatf("request %0d (%s %010h): header %016h, expected type %0d route %02h key %02h word %07h%s",
                     seq, op_name(request.op), request.addr, header, wanted, request.route, request.key, request.waddr,
                     request.ambiguous ? $sformatf(" or route %02h key %02h word %07h", request.route_b,
                                                   request.key_b, request.waddr_b) : ""));
    end
    if (second && !first) begin
      resolve_second(seq);
      request = requests[seq];
    end else if (first && request.ambiguous && switched_entry) begin
      fail($sformatf("request %0d used the old node-map entry after an earlier request had used the new one", seq));
    end
    if (kind != MSG_LOAD && packet.flit[1] != request.data) begin
      fail($sformatf("request %0d (%s): operand %016h, expected %016h", seq, op_name(request.op), packet.flit[1],
                     request.data));
    end
    if (tag_busy[header[44:37]]) begin
      fail($sformatf("tag %02h reused while a reply to it is outstanding", header[44:37]));
    end
    tag_busy[header[44:37]] = 1;
    tag_owner[header[44:37]] = seq;
    requests[seq].inject_cycle = cycle;
    requests[seq].tag = header[44:37];
    short_header_cycle.push_back(cycle);
    check_fences(request.epoch, $sformatf("request %0d (%s)", seq, op_name(request.op)));
    pass_check();
    return seq;
  endfunction

  // The request met the rewritten node-map entry: move its expectation there.
  function automatic void resolve_second(int seq);
    request_t    request;
    logic [36:0] where;
    request = requests[seq];
    shorts_pushed[request.route]--;
    shorts_pushed[request.route_b]++;
    request.route = request.route_b;
    request.key = request.key_b;
    request.waddr = request.waddr_b;
    request.ambiguous = 0;
    where = {request.route, request.waddr};
    request.expect_error = !node_present[request.route] || node_key[request.route] != request.key;
    request.expect_data = request.expect_error ? 64'd0 : shadow_read(where);
    requests[seq] = request;
    switched_entry = 1;
  endfunction

  // REMOTE NODES AND PEERS
  function automatic void deliver(int vc, packet_t packet);
    logic [7:0] dest;
    dest = packet.flit[0][60:53];
    if (dest == own_route) begin
      loop_back(vc, packet);
      return;
    end
    if (vc == 0) begin
      if (!node_present[dest]) begin
        fail($sformatf("request %016h sent to route %02h, where no node is", packet.flit[0], dest));
        return;
      end
      serve(packet);
    end else begin
      check_peer(packet);
    end
  endfunction

  // A packet to the engine's own route comes back on its ejection port. The
  // engine's answer to itself counts as a completion from its own route.
  function automatic void loop_back(int vc, packet_t packet);
    flit_t      flit;
    logic [2:0] kind;
    kind = packet.flit[0][63:61];
    flit.ready = 0;
    flit.effect = -1;
    if (vc == 0 && kind == MSG_BLOCK_WRITE && bte_block(packet.flit[0][36:11])) begin
      logic [25:0] block;
      block = packet.flit[0][36:11];
      if (check_bte_block(own_route, packet)) begin
        for (int i = 0; i < 8; i++) begin
          local_shadow[placement(STRIDE_REVISION, block, packet.flit[0][2:0], i)] = packet.flit[i + 1];
        end
      end
    end
    for (int i = 0; i < packet.length; i++) begin
      flit.flit = packet.flit[i];
      flit.tail = i == packet.length - 1;
      if (vc == 1 && flit.tail) begin
        flit.effect = new_effect(kind == MSG_REPLY ? 1 : 2, own_route);
        effects[flit.effect].tag = packet.flit[0][44:37];
      end
      eject_queue[vc].push_back(flit);
    end
    looped_packets++;
  endfunction

  function automatic void enqueue(logic [7:0] route, logic [63:0] first, logic [63:0] second, int length,
                                  int effect, int extra);
    flit_t  flit;
    longint ready;
    ready = cycle + node_delay[route] + extra;
    if (ready < node_last_ready[route]) begin
      ready = node_last_ready[route];
    end
    node_last_ready[route] = ready;
    flit.ready = ready;
    flit.flit = first;
    flit.tail = length == 1;
    flit.effect = length == 1 ? effect : -1;
    node_queue[route].push_back(flit);
    if (length == 2) begin
      flit.flit = second;
      flit.tail = 1;
      flit.effect = effect;
      node_queue[route].push_back(flit);
    end
  endfunction

  function automatic void serve(packet_t packet);
    logic [63:0] header;
    logic [2:0]  kind;
    logic [7:0]  route;
    logic [7:0]  source;
    bit          key_ok;
    int          effect;
    header = packet.flit[0];
    kind = header[63:61];
    route = header[60:53];
    source = header[52:45];
    if (kind == MSG_BLOCK_WRITE) begin
      logic [25:0] block;
      key_ok = header[44:37] == node_key[route];
      block = header[36:11];
      effect = new_effect(2, route);
      if (bte_block(block)) begin
        void'(check_bte_block(route, packet));
      end
      // the bench's nodes place a block write as the final revision does
      if (key_ok) begin
        effects[effect].block = block;
        effects[effect].code = header[2:0];
        effects[effect].mask = header[10:3];
        for (int i = 0; i < 8; i++) begin
          effects[effect].data[i] = packet.flit[i + 1];
          if (header[3 + i]) begin
            remote_memory[{route, placement(1'b1, block, header[2:0], i)}] = packet.flit[i + 1];
          end
        end
      end
      if (node_drop_acks[route] > 0) begin
        node_drop_acks[route]--;
        effects.delete(effect);
        return;
      end
      enqueue(route, ack_header(source, route, !key_ok), '0, 1, effect, 0);
    end else begin
      logic [28:0] waddr;
      logic [7:0]  tag;
      logic [63:0] old;
      logic [2:0]  op;
      request_t    request;
      bit          late;
      waddr = header[28:0];
      tag = header[44:37];
      key_ok = header[36:29] == node_key[route];
      old = remote_read({route, waddr});
      op = kind == MSG_LOAD ? OP_LOAD : 3'(kind - 2);
      effect = new_effect(1, route);
      effects[effect].tag = tag;
      if (packet.seq >= 0) begin
        request = requests[packet.seq];
        if (key_ok == request.expect_error) begin
          fail($sformatf("request %0d: route %02h key %02h against node key %02h, bench expected %s",
                         packet.seq, route, header[36:29], node_key[route], request.expect_error ? "a key error" : "a match"));
        end
        if (key_ok && request.check_data && old != request.expect_data) begin
          fail($sformatf("request %0d (%s) read %016h at route %02h word %07h, program order gives %016h",
                         packet.seq, op_name(request.op), old, route, waddr, request.expect_data));
        end
      end
      if (key_ok && kind != MSG_LOAD) begin
        logic [63:0] updated;
        updated = fetch_apply(op, old, packet.flit[1]);
        remote_memory[{route, waddr}] = updated;
        effects[effect].block = waddr[28:3];
        effects[effect].mask = 8'(1 << waddr[2:0]);
        effects[effect].data[waddr[2:0]] = updated;
      end
      if (node_drop_replies[route] > 0) begin
        node_drop_replies[route]--;
        dropped_replies++;
        effects.delete(effect);
        return;
      end
      late = node_late_replies[route] > 0;
      if (late) begin
        node_late_replies[route]--;
        effects[effect].kind = 3;
      end
      enqueue(route, reply_header(source, route, tag, !key_ok), key_ok ? old : 64'd0, 2, effect,
              late ? late_reply_delay : 0);
      if (node_repeat_replies[route] > 0) begin
        node_repeat_replies[route]--;
        enqueue(route, reply_header(source, route, tag, !key_ok), key_ok ? ~old : 64'd0, 2, new_effect(3, route), 0);
      end
    end
  endfunction

  // A block of a descriptor transfer against what the descriptor's reads
  // found in local memory, with its full mask and its stride code.
  function automatic bit check_bte_block(logic [7:0] route, packet_t packet);
    logic [63:0] header;
    logic [25:0] block;
    logic [33:0] where;
    header = packet.flit[0];
    block = header[36:11];
    where = {route, block};
    if (!bte_expected.exists(where)) begin
      fail($sformatf("block transfer wrote route %02h block %07h, which no descriptor covers", route, block));
      return 0;
    end
    for (int i = 0; i < 8; i++) begin
      logic [63:0] wanted;
      wanted = bte_expected[where][64 * i +: 64];
      if (bte_alternate_mask.exists(where) && bte_alternate_mask[where][i]
          && packet.flit[i + 1] == bte_alternate[where][64 * i +: 64]) begin
        alternate_second_seen++;
      end else if (packet.flit[i + 1] != wanted) begin
        fail($sformatf("block transfer to route %02h block %07h word %0d: %016h, local memory held %016h", route,
                       block, i, packet.flit[i + 1], wanted));
      end else if (bte_alternate_mask.exists(where) && bte_alternate_mask[where][i]) begin
        alternate_first_seen++;
      end
    end
    if (header[10:3] != 8'hFF) begin
      fail($sformatf("block transfer header %016h without a full mask", header));
    end
    if (header[2:0] != bte_code[where]) begin
      fail($sformatf("block transfer header %016h to route %02h carries stride code %0d, expected %0d", header,
                     route, header[2:0], bte_code[where]));
    end
    bte_expected.delete(where);
    bte_code.delete(where);
    bte_alternate.delete(where);
    bte_alternate_mask.delete(where);
    pass_check();
    return 1;
  endfunction

  function automatic void check_peer(packet_t packet);
    logic [63:0]  header;
    logic [7:0]   dest;
    peer_expect_t wanted;
    header = packet.flit[0];
    dest = header[60:53];
    if (peer_expect[dest].size() == 0) begin
      fail($sformatf("engine sent %016h to route %02h, which has nothing outstanding", header, dest));
      return;
    end
    wanted = peer_expect[dest].pop_front();
    if (header[63:61] != wanted.kind || header[36] != wanted.error
        || (wanted.kind == MSG_REPLY && (header[44:37] != wanted.tag || packet.flit[1] != wanted.data))) begin
      fail($sformatf("answer to route %02h: header %016h data %016h, expected %s tag %02h error %0b data %016h",
                     dest, header, packet.length > 1 ? packet.flit[1] : 64'd0,
                     wanted.kind == MSG_REPLY ? "reply" : "ack", wanted.tag, wanted.error, wanted.data));
      return;
    end
    peer_replies++;
    pass_check();
  endfunction

  // EJECTION
  always @(posedge clk) begin
    if (bench_in_reset) begin
      rt_ej_valid <= 1'b0;
      rt_ej_flit <= '0;
      rt_ej_vc <= 1'b0;
      rt_ej_tail <= 1'b0;
      for (int vc = 0; vc < 2; vc++) begin
        eject_credit[vc] = 0;
        credits_returned[vc] = 0;
        while (eject_middle[vc] && eject_queue[vc].size() > 0) begin
          flit_t dropped;
          dropped = eject_queue[vc].pop_front();
          eject_middle[vc] = !dropped.tail;
        end
        eject_middle[vc] = 0;
      end
      eject_queue[0].delete();
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        if (rt_ej_credit[vc]) begin
          eject_credit[vc]++;
          credits_returned[vc]++;
          if (eject_credit[vc] > EJECT_DEPTH) begin
            fail($sformatf("engine returned more than %0d ejection credits on VC %0d", EJECT_DEPTH, vc));
          end
          if (cycle < release_cycle + WALK_CYCLES) begin
            fail($sformatf("ejection credit on VC %0d returned %0d cycles after reset release, before the walk ended",
                           vc, cycle - release_cycle));
          end
        end
      end

      // replies and acks leave their nodes in order
      foreach (node_routes[n]) begin
        int route;
        route = node_routes[n];
        if (!node_hold[route] && node_queue[route].size() > 0 && node_queue[route][0].ready <= cycle) begin
          flit_t flit;
          do begin
            flit = node_queue[route].pop_front();
            eject_queue[1].push_back(flit);
          end while (!flit.tail && node_queue[route].size() > 0);
        end
      end

      rt_ej_valid <= 1'b0;
      rt_ej_tail <= 1'b0;
      if (!random_percent(eject_gap_percent, STREAM_EJECT)) begin
        bit ready0;
        bit ready1;
        int vc;
        ready0 = eject_queue[0].size() > 0 && eject_credit[0] > 0;
        ready1 = eject_queue[1].size() > 0 && eject_credit[1] > 0;
        if (ready0 || ready1) begin
          flit_t flit;
          vc = ready0 && ready1 ? random_below(2, STREAM_EJECT) : (ready1 ? 1 : 0);
          flit = eject_queue[vc].pop_front();
          rt_ej_valid <= 1'b1;
          rt_ej_flit <= flit.flit;
          rt_ej_vc <= 1'(vc);
          rt_ej_tail <= flit.tail;
          eject_credit[vc]--;
          ejected_flits[vc]++;
          eject_middle[vc] = !flit.tail;
          if (flit.tail && flit.effect >= 0) begin
            apply_effect(flit.effect);
          end
        end
      end
    end
  end

  // The engine has taken a reply or ack whole: count it as the engine should.
  function automatic void apply_effect(int id);
    effect_t effect;
    effect = effects[id];
    effects.delete(id);
    if (effect.generation != generation || effect.kind == 3 || in_quiet()) begin
      return;
    end
    completion_count[effect.route]++;
    global_completion++;
    if (effect.kind == 1) begin
      // The engine may give the tag to a new request as soon as it holds the
      // reply, which can be before the bridge has taken the response.
      tag_busy[effect.tag] = 0;
      replies_ejected[effect.route]++;
    end else begin
      last_ack_cycle[effect.route] = cycle;
      ack_eject_cycle.push_back(cycle);
    end
    for (int i = 0; i < 8; i++) begin
      if (effect.mask[i]) begin
        remote_acked[{effect.route, placement(1'b1, effect.block, effect.code, i)}] = effect.data[i];
      end
    end
  endfunction

endmodule
