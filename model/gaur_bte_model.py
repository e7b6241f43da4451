#!/usr/bin/env python3

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
MASK29 = (1 << 29) - 1

# REQUEST CODES
OP_LOAD = 0
OP_STORE = 1
OP_FETCH_ADD = 2
OP_FETCH_AND = 3
OP_FETCH_OR = 4
OP_SWAP = 5
OP_FENCE_NODE = 6
OP_FENCE_GLOBAL = 7
FETCH_OPS = (OP_FETCH_ADD, OP_FETCH_AND, OP_FETCH_OR, OP_SWAP)

# MESSAGE TYPES
MSG_BLOCK_WRITE = 0
MSG_REPLY = 1
MSG_ACK = 2
MSG_LOAD = 3
MSG_FETCH = {OP_FETCH_ADD: 4, OP_FETCH_AND: 5, OP_FETCH_OR: 6, OP_SWAP: 7}
MESSAGE_FLITS = {0: 9, 1: 2, 2: 1, 3: 1, 4: 2, 5: 2, 6: 2, 7: 2}


def init_word(route, waddr):
    """Contents of a memory word that nothing has written yet."""
    mixed = (waddr * 0x9E3779B97F4A7C15) & MASK64
    return mixed ^ ((route << 56) | waddr)


def fetch_apply(op, old, operand):
    if op == OP_FETCH_ADD:
        return (old + operand) & MASK64
    if op == OP_FETCH_AND:
        return old & operand
    if op == OP_FETCH_OR:
        return old | operand
    return operand


def fence_passes(completion, sample):
    """A fence ends when completion minus sample, as a signed 16-bit value, is not negative."""
    return ((completion - sample) & 0xFFFF) < 0x8000


# GATHER AND SCATTER
# The flag final selects the final revision. The base revision ignores the
# local stride S and the remote stride code k wherever they appear.
def remote_stride(final, code):
    return 1 << code if final else 1


def gather_address(final, local, stride, word):
    """Local word address of word j of a transfer."""
    if not final or stride == 0:
        return ((local & ~7) + word) & MASK29
    return (local + word * stride) & MASK29


def scatter_block(final, base, remote, code, index):
    """Block address in the header of block i of a transfer."""
    return ((base + (remote & ~7) + 8 * remote_stride(final, code) * index) & MASK29) >> 3


def placement(final, block, code, word):
    """Word address at which a target writes word w of a block write."""
    return (block * 8 + word * remote_stride(final, code)) & MASK29


def window_passes(final, remote, length, code, size):
    """Window check of a descriptor of one block or more, with the sum taken without wrap."""
    return (remote & ~7 & MASK29) + (8 * length - 1) * remote_stride(final, code) < size


class MapEntry:
    def __init__(self, valid=False, route=0, key=0, base=0, size=0, reserved=0):
        self.valid = valid
        self.route = route
        self.key = key
        self.base = base
        self.size = size
        self.reserved = reserved

    def words(self):
        return [(int(self.valid) | (self.route << 8) | (self.key << 16)),
                self.base & MASK29,
                self.size & ((1 << 30) - 1),
                self.reserved & 0xFFFFFFFF]

    def bits(self):
        value = 0
        for index, word in enumerate(self.words()):
            value |= word << (32 * index)
        return value

    @staticmethod
    def from_bits(value):
        word0 = value & 0xFFFFFFFF
        return MapEntry(bool(word0 & 1), (word0 >> 8) & 0xFF, (word0 >> 16) & 0xFF,
                        (value >> 32) & MASK29, (value >> 64) & ((1 << 30) - 1), (value >> 96) & 0xFFFFFFFF)

    def translate(self, addr):
        """Window check and remote word address of a bridge address."""
        offset = (addr >> 3) & MASK29
        ok = self.valid and offset < self.size
        return ok, (self.base + offset) & MASK29


def short_header(kind, dest, source, tag, key, waddr):
    return (kind << 61) | (dest << 53) | (source << 45) | (tag << 37) | (key << 29) | (waddr & MASK29)


def block_header(dest, source, key, block, mask, code=0):
    return ((MSG_BLOCK_WRITE << 61) | (dest << 53) | (source << 45) | (key << 37) | (block << 11) | (mask << 3)
            | code)


def reply_header(dest, source, tag, error):
    return (MSG_REPLY << 61) | (dest << 53) | (source << 45) | (tag << 37) | (int(error) << 36)


def ack_header(dest, source, error):
    return (MSG_ACK << 61) | (dest << 53) | (source << 45) | (int(error) << 36)


class Memory:
    def __init__(self, route):
        self.route = route
        self.words = {}

    def read(self, waddr):
        return self.words.get(waddr, init_word(self.route, waddr))

    def write(self, waddr, value):
        self.words[waddr] = value & MASK64


class RemoteNode:
    """A node on the network serving the engine's requests against its memory."""

    def __init__(self, route, key, final=True):
        self.route = route
        self.key = key
        self.final = final
        self.memory = Memory(route)

    def serve(self, kind, key, waddr, operand=0):
        if key != self.key:
            return True, 0
        old = self.memory.read(waddr)
        if kind in MSG_FETCH.values():
            op = {value: code for code, value in MSG_FETCH.items()}[kind]
            self.memory.write(waddr, fetch_apply(op, old, operand))
        return False, old

    def block_write(self, key, block, mask, data, code=0):
        if key != self.key:
            return True
        for word in range(8):
            if mask >> word & 1:
                self.memory.write(placement(self.final, block, code, word), data[word])
        return False


class Engine:
    """Program-order view of one engine: its node map, its own memory, the
    nodes it talks to, and the counts that fences wait on."""

    def __init__(self, route, key, final=False):
        self.route = route
        self.key = key
        self.final = final
        self.node_map = [MapEntry() for _ in range(256)]
        self.nodes = {}
        self.local = Memory(route)
        self.errors = set()

    def add_node(self, route, key):
        self.nodes[route] = RemoteNode(route, key)

    def bridge(self, op, addr, data=0):
        """Outcome of one bridge request: (has_response, error, data)."""
        entry = self.node_map[(addr >> 32) & 0xFF]
        ok, waddr = entry.translate(addr)
        if op in (OP_FENCE_NODE, OP_FENCE_GLOBAL):
            if op == OP_FENCE_NODE and not entry.valid:
                self.errors.add("map")
            return False, False, 0
        if op == OP_STORE:
            if not ok:
                self.errors.add("map")
                return False, False, 0
            node = self.nodes.get(entry.route)
            if node is None or node.block_write(entry.key, waddr >> 3, 1 << (waddr & 7), [data] * 8):
                self.errors.add("remote")
            return False, False, 0
        if not ok:
            return True, True, 0
        node = self.nodes.get(entry.route)
        kind = MSG_LOAD if op == OP_LOAD else MSG_FETCH[op]
        error, value = node.serve(kind, entry.key, waddr, data)
        if error:
            self.errors.add("remote")
        return True, error, value

    def incoming(self, kind, key, waddr, operand=0, mask=0, data=None, code=0):
        """Target service of a request from another node: (error, reply data)."""
        if key != self.key:
            self.errors.add("target key")
            return True, 0
        if kind == MSG_BLOCK_WRITE:
            for word in range(8):
                if mask >> word & 1:
                    self.local.write(placement(self.final, waddr >> 3, code, word), data[word])
            return False, 0
        old = self.local.read(waddr)
        if kind != MSG_LOAD:
            op = {value: code for code, value in MSG_FETCH.items()}[kind]
            self.local.write(waddr, fetch_apply(op, old, operand))
        return False, old

    def transfer(self, local, node_index, remote, length, stride=0, code=0):
        """A descriptor's local reads and block writes, or None when it fails.

        The blocks are (route, key, block address, stride code, words). The
        model reads and writes in program order, one block after another,
        which is one of the orders that the interface allows when a transfer
        sends to its own node."""
        entry = self.node_map[node_index]
        if length == 0:
            return [], []
        if not entry.valid or not window_passes(self.final, remote, length, code, entry.size):
            self.errors.add("descriptor")
            return None
        sent_code = code if self.final else 0
        reads = [gather_address(self.final, local, stride, word) for word in range(8 * length)]
        blocks = []
        for index in range(length):
            words = [self.local.read(reads[8 * index + word]) for word in range(8)]
            block = scatter_block(self.final, entry.base, remote, code, index)
            blocks.append((entry.route, entry.key, block, sent_code, words))
            if entry.route == self.route:
                self.incoming(MSG_BLOCK_WRITE, entry.key, block * 8, mask=0xFF, data=words, code=sent_code)
            else:
                self.nodes[entry.route].block_write(entry.key, block, 0xFF, words, sent_code)
        return reads, blocks


# CASE FILES

OWN_ROUTE = 0x5C
OWN_KEY = 0xA7

# node index: (route, key in the map, key at the node, base, size, reply delay)
WORKLOAD_NODES = {
    1: (0x07, 0x31, 0x31, 0x0000100, 0x40000, 6),
    2: (0x09, 0x42, 0x42, 0x0200000, 0x40000, 10),
    3: (0x11, 0x53, 0x53, 0x0010008, 0x08000, 14),
    4: (0x2A, 0x64, 0x64, 0x1FFFF000, 0x10000, 20),
    5: (0x35, 0x75, 0x75, 0x0003000, 0x20000, 60),
    6: (0x6C, 0x86, 0x86, 0x0000000, 0x01000, 8),
    7: (0x6C, 0x97, 0x86, 0x0000000, 0x01000, 8),
}


def workload_engine():
    engine = Engine(OWN_ROUTE, OWN_KEY)
    for index, (route, key, node_key, base, size, _) in WORKLOAD_NODES.items():
        engine.node_map[index] = MapEntry(True, route, key, base, size, 0x1000 + index)
        if route not in engine.nodes:
            engine.add_node(route, node_key)
    return engine


def workload_program(seed):
    """The workload run's bridge program as (phase, op, addr, data)."""
    generator = random.Random(seed)
    program = []

    def address(index, offset):
        return (index << 32) | (offset << 3)

    # phase 0: one load on an idle engine
    program.append((0, OP_LOAD, address(1, 5), 0))

    # phase 1: back-to-back loads to several nodes
    for _ in range(256):
        index = generator.choice([1, 2, 3, 4])
        program.append((1, OP_LOAD, address(index, generator.randrange(0x1000)), 0))
    program.append((1, OP_FENCE_GLOBAL, 0, 0))

    # phase 2: full-block stores, one block after another
    for block in range(48):
        index = [1, 2, 3, 4][block % 4]
        for word in range(8):
            program.append((2, OP_STORE, address(index, 0x2000 + 8 * block + word), generator.getrandbits(64)))
    program.append((2, OP_FENCE_GLOBAL, 0, 0))

    # phase 3: a mix with read-after-write, fetch-and-ops, fences and errors
    written = []
    for _ in range(700):
        choice = generator.random()
        index = generator.choice([1, 2, 3, 4, 5, 6, 7])
        offset = generator.randrange(0x800)
        if written and generator.random() < 0.3:
            index, offset = generator.choice(written)
        addr = address(index, offset)
        if choice < 0.35:
            program.append((3, OP_STORE, addr, generator.getrandbits(64)))
            written.append((index, offset))
        elif choice < 0.70:
            program.append((3, OP_LOAD, addr, 0))
        elif choice < 0.88:
            op = generator.choice(FETCH_OPS)
            program.append((3, op, addr, generator.getrandbits(64)))
            written.append((index, offset))
        elif choice < 0.94:
            program.append((3, OP_FENCE_NODE, address(index, 0), 0))
        elif choice < 0.96:
            program.append((3, OP_FENCE_GLOBAL, 0, 0))
        elif choice < 0.98:
            program.append((3, OP_LOAD, address(index, WORKLOAD_NODES[index][4] + generator.randrange(16)), 0))
        else:
            program.append((3, OP_LOAD, address(generator.choice([0, 8, 200]), offset), 0))
    program.append((3, OP_FENCE_GLOBAL, 0, 0))
    return program


def write_hex(path, generator_line, records, digits):
    with open(path, "w") as handle:
        handle.write("// Generated by model/gaur_bte_model.py (%s); do not edit.\n" % generator_line)
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def reference_vectors(seed):
    generator = random.Random(seed)
    records = []
    # translation
    for _ in range(64):
        entry = MapEntry(generator.random() < 0.85, generator.getrandbits(8), generator.getrandbits(8),
                         generator.getrandbits(29), generator.choice([0, 1, 8, 0x1000, generator.getrandbits(30)]),
                         generator.getrandbits(32))
        addr = generator.getrandbits(40)
        if generator.random() < 0.5 and entry.size:
            addr = (addr & ~(MASK29 << 3)) | ((generator.randrange(min(entry.size + 4, MASK29 + 1)) & MASK29) << 3)
        ok, waddr = entry.translate(addr)
        records.append((1 << 248) | (entry.bits() << 120) | (addr << 80) | (int(ok) << 72)
                       | (entry.route << 64) | (entry.key << 56) | waddr)
    # fetch-and-ops
    for _ in range(32):
        op = generator.choice(FETCH_OPS)
        old = generator.getrandbits(64)
        operand = generator.getrandbits(64)
        records.append((2 << 248) | (op << 240) | (old << 176) | (operand << 112) | fetch_apply(op, old, operand))
    records.append((2 << 248) | (OP_FETCH_ADD << 240) | (MASK64 << 176) | (1 << 112) | 0)
    # headers
    for _ in range(32):
        kind = generator.randrange(8)
        dest, source, tag, key = (generator.getrandbits(8) for _ in range(4))
        error = generator.getrandbits(1)
        mask = generator.getrandbits(8)
        where = generator.getrandbits(29)
        if kind == MSG_BLOCK_WRITE:
            where >>= 3
            flit = block_header(dest, source, key, where, mask)
        elif kind == MSG_REPLY:
            flit = reply_header(dest, source, tag, error)
        elif kind == MSG_ACK:
            flit = ack_header(dest, source, error)
        else:
            flit = short_header(kind, dest, source, tag, key, where)
        records.append((3 << 248) | (kind << 240) | (dest << 232) | (source << 224) | (tag << 216) | (key << 208)
                       | (error << 200) | (mask << 192) | (where << 160) | flit)
    # initial memory contents
    for _ in range(16):
        route = generator.getrandbits(8)
        waddr = generator.getrandbits(29)
        records.append((4 << 248) | (route << 240) | (waddr << 208) | init_word(route, waddr))
    # fence comparison
    for completion, sample in [(0, 0), (5, 6), (6, 5), (0, 0xFFFF), (0xFFFF, 0), (0x8000, 0), (0x7FFF, 0), (3, 0x8003)]:
        records.append((5 << 248) | (completion << 232) | (sample << 216) | int(fence_passes(completion, sample)))
    return records + stride_vectors(seed)


def stride_vectors(seed):
    """Gather addresses, scatter headers, target placement and the window
    check, for both revisions, with the edges of every field."""
    generator = random.Random(seed + 1)
    records = []
    for final in (0, 1):
        # gather address
        for count in range(24):
            local = generator.choice([generator.getrandbits(29), MASK29 - generator.randrange(64), 0x1FFFFFF0])
            stride = [0, 1, 0xFFFF, 5][count] if count < 4 else generator.choice([generator.getrandbits(16), 1, 0xFFFF])
            word = generator.choice([0, 1, 7, generator.randrange(8 * 0xFFFF), 8 * 0xFFFF - 1])
            records.append((6 << 248) | (final << 247) | (local << 216) | (stride << 200) | (word << 181)
                           | gather_address(final, local, stride, word))
        # scatter header
        for count in range(24):
            base = generator.choice([generator.getrandbits(29), MASK29 - generator.randrange(4096), 0])
            remote = generator.getrandbits(29)
            code = count % 8
            index = generator.choice([0, 1, generator.getrandbits(16), 0xFFFE])
            dest, source, key = (generator.getrandbits(8) for _ in range(3))
            block = scatter_block(final, base, remote, code, index)
            flit = block_header(dest, source, key, block, 0xFF, code if final else 0)
            records.append((7 << 248) | (final << 247) | (base << 216) | (remote << 187) | (code << 184)
                           | (index << 168) | (dest << 160) | (source << 152) | (key << 144) | flit)
        # target placement
        for count in range(24):
            block = generator.choice([generator.getrandbits(26), (1 << 26) - 1 - generator.randrange(32)])
            code = count % 8
            word = generator.randrange(8)
            records.append((8 << 248) | (final << 247) | (block << 218) | (code << 215) | (word << 212)
                           | placement(final, block, code, word))
        # window check, at the boundary and beside it
        for count in range(32):
            code = count % 8
            length = generator.choice([1, 2, generator.randrange(1, 1 << 16), 0xFFFF])
            remote = generator.getrandbits(29) & ~7
            end = remote + (8 * length - 1) * (1 << code)
            size = (end + generator.choice([0, 1, 2, -1, 1 << 20])) & ((1 << 30) - 1)
            records.append((9 << 248) | (final << 247) | (remote << 216) | (length << 200) | (code << 197)
                           | (size << 166) | int(window_passes(final, remote, length, code, size)))
    return records


def generate(folder):
    command = "python3 model/gaur_bte_model.py --write tests/cases"
    write_hex(os.path.join(folder, "reference_vectors.hex"), command, reference_vectors(11) + [(0xFF << 248)], 64)

    engine = workload_engine()
    config = []
    for index, (route, key, node_key, base, size, delay) in WORKLOAD_NODES.items():
        config.append((1 << 152) | (index << 144) | (engine.node_map[index].bits() << 8))
    for route, node in sorted(engine.nodes.items()):
        delay = [entry[5] for entry in WORKLOAD_NODES.values() if entry[0] == route][0]
        config.append((2 << 152) | (route << 144) | (node.key << 136) | (delay << 104))
    config.append((3 << 152) | (OWN_ROUTE << 144) | (OWN_KEY << 136))
    config.append(0xFF << 152)
    write_hex(os.path.join(folder, "workload_config.hex"), command, config, 40)

    program = workload_program(5)
    requests = []
    responses = []
    for phase, op, addr, data in program:
        has_response, error, value = engine.bridge(op, addr, data)
        requests.append((phase << 120) | (op << 112) | (addr << 72) | (int(has_response) << 64) | data)
        if has_response:
            responses.append((int(error) << 64) | value)
    requests.append(0xFF << 120)
    responses.append(0xFF << 64)
    write_hex(os.path.join(folder, "workload_program.hex"), command, requests, 32)
    write_hex(os.path.join(folder, "workload_responses.hex"), command, responses, 18)

    memory = []
    for route, node in sorted(engine.nodes.items()):
        for waddr, value in sorted(node.memory.words.items()):
            memory.append((route << 96) | (waddr << 64) | value)
    memory.append(0xFF << 96)
    write_hex(os.path.join(folder, "workload_memory.hex"), command, memory, 26)
    print("wrote %d requests, %d responses, %d memory words, errors %s"
          % (len(program), len(responses), len(memory) - 1, sorted(engine.errors)))


def self_check():
    """Worked cases of the specification's rules."""
    entry = MapEntry(True, 0x07, 0x31, MASK29 - 3, 16)
    assert entry.translate(0x01_0000_0000 | (8 << 3)) == (True, 4)
    assert entry.translate(16 << 3) == (False, (MASK29 - 3 + 16) & MASK29)
    assert fetch_apply(OP_FETCH_ADD, MASK64, 2) == 1
    assert fence_passes(0, 0xFFFF) and not fence_passes(0xFFFF, 0)
    engine = workload_engine()
    addr = (1 << 32) | (7 << 3)
    engine.bridge(OP_STORE, addr, 99)
    assert engine.bridge(OP_LOAD, addr) == (True, False, 99)
    assert engine.bridge(OP_SWAP, addr, 5) == (True, False, 99)
    assert engine.bridge(OP_LOAD, (7 << 32) | (7 << 3)) == (True, True, 0)
    assert engine.incoming(MSG_FETCH[OP_SWAP], OWN_KEY, 40, 1) == (False, init_word(OWN_ROUTE, 40))
    assert engine.incoming(MSG_BLOCK_WRITE, OWN_KEY, 40, mask=0x01, data=[0] * 8) == (False, 0)
    assert engine.local.read(40) == 0
    assert engine.incoming(MSG_LOAD, OWN_KEY ^ 1, 40) == (True, 0)
    assert engine.transfer(0, 1, 0x3FFF8, 2) is None
    assert len(engine.transfer(0, 1, 0, 2)[1]) == 2
    assert engine.transfer(0, 9, 0, 0) == ([], [])
    stride_self_check()


def stride_self_check():
    """The stride cases of the specification with their expected outcomes."""
    # across the wrap, reads and the target's writes
    assert [gather_address(1, 0x1FFFFFF0, 5, j) for j in range(8)] == \
        [0x1FFFFFF0, 0x1FFFFFF5, 0x1FFFFFFA, 0x1FFFFFFF, 0x4, 0x9, 0xE, 0x13]
    assert [placement(1, 0x3FFFFFF, 2, w) for w in range(8)] == \
        [0x1FFFFFF8, 0x1FFFFFFC, 0x0, 0x4, 0x8, 0xC, 0x10, 0x14]
    assert [placement(0, 0x3FFFFFF, 2, w) for w in range(8)] == list(range(0x1FFFFFF8, 0x20000000))

    # unit stride against a plain transfer
    assert [gather_address(1, 0x3000, 1, j) for j in range(32)] == [gather_address(1, 0x3000, 0, j) for j in range(32)]
    assert gather_address(1, 0x3005, 1, 0) == 0x3005 and gather_address(1, 0x3005, 0, 0) == 0x3000
    assert gather_address(0, 0x3005, 9, 3) == 0x3003

    # largest stride, with the last word the last of the window
    assert window_passes(1, 0xF880, 2, 7, 0x10001) and not window_passes(1, 0xF880, 2, 7, 0x10000)
    assert scatter_block(1, 0x900000, 0xF880, 7, 1) - scatter_block(1, 0x900000, 0xF880, 7, 0) == 128
    assert gather_address(1, 0x100000, 0xFFFF, 15) == 0x100000 + 15 * 0xFFFF

    # error descriptor at the boundary, one word larger, and with k = 0
    assert not window_passes(1, 0x100, 2, 3, 0x100 + 15 * 8)
    assert window_passes(1, 0x100, 2, 3, 0x100 + 15 * 8 + 1)
    assert window_passes(1, 0x100, 2, 0, 0x100 + 15 * 8)
    assert window_passes(0, 0x100, 2, 3, 0x100 + 15 * 8)

    # the window sum does not wrap at 29 bits
    assert not window_passes(1, 0x1FFFFFF8, 2, 7, 0x20000010)
    assert window_passes(0, 0x1FFFFFF8, 2, 7, 0x20000010)

    # no two words of one scatter meet
    assert (8 * 0xFFFF - 1) * 128 + 1 < 1 << 26

    # a whole descriptor in each revision, with the scatter written at a final-revision node
    for final in (0, 1):
        engine = Engine(OWN_ROUTE, OWN_KEY, final=bool(final))
        engine.node_map[1] = MapEntry(True, 0x07, 0x31, 0x800000, 0x10000)
        engine.add_node(0x07, 0x31)
        reads, blocks = engine.transfer(0x4003, 1, 0x100, 2, stride=3, code=2)
        step = 3 if final else 1
        first = 0x4003 if final else 0x4000
        assert reads == [first + step * j for j in range(16)]
        assert [block[2] for block in blocks] == [0x100020, 0x100024 if final else 0x100021]
        assert [block[3] for block in blocks] == [2 * final, 2 * final]
        target = engine.nodes[0x07].memory
        assert target.read(0x800100 + (4 if final else 1) * 9) == engine.local.read(first + step * 9)


def main():
    parser = argparse.ArgumentParser(description="Gaur-BTE reference model and case generator")
    parser.add_argument("--write", metavar="FOLDER", help="write the case files into FOLDER")
    arguments = parser.parse_args()
    self_check()
    if arguments.write:
        generate(arguments.write)
    return 0


if __name__ == "__main__":
    sys.exit(main())
