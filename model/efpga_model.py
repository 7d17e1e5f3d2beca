#!/usr/bin/env python3
# ==========================================================================
# efpga_model.py: reference model and bitstream assembler for the array
# ==========================================================================

import os
import random
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ==========================================================================
# Sizes
# ==========================================================================

def read_cluster_count(path=None):
    path = path or os.path.join(ROOT, "rtl", "efpga_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bN_CLUSTERS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("N_CLUSTERS not found in " + path)
    return int(match.group(1))


N_CLUSTERS = read_cluster_count()
N_TILES = 8
TRACKS = 32
SLICE_BITS = 291
XBAR_OUTPUTS = 71
CLUSTER_BITS = 2 * SLICE_BITS + 6 * XBAR_OUTPUTS + 3 * 4 * TRACKS + 3
CFG_BITS = N_CLUSTERS * CLUSTER_BITS
CHAIN_DEPTH = -(-CFG_BITS // 32)
STREAM_WORDS = N_TILES * CHAIN_DEPTH
assert CLUSTER_BITS == 1395

SOUTH, EAST, NORTH, WEST = 0, 1, 2, 3

# Crossbar outputs
WE_INPUT = 70


def lut_input(slice_index, lut, pin):
    assert 1 <= pin <= 6
    return 35 * slice_index + 6 * lut + pin - 1


def bypass_input(slice_index, index):
    return 35 * slice_index + 24 + index


def ce_input(slice_index):
    return 35 * slice_index + 32


def sr_input(slice_index):
    return 35 * slice_index + 33


def cin_input(slice_index):
    return 35 * slice_index + 34


# Crossbar sources
def track_source(side, wire):
    step, rest = divmod(wire - side, 3)
    if rest != 0 or not 0 <= step < 10:
        raise ValueError("wire %d on side %d is not a crossbar input" % (wire, side))
    return 10 * side + step


def track_of_source(source):
    side, step = divmod(source, 10)
    return side, 3 * step + side


def cluster_source(output):
    assert 0 <= output < 24
    return 40 + output


def flop_output(slice_index, flop):
    return 8 * slice_index + flop


def comb_output(slice_index, position):
    return 16 + 4 * slice_index + position


# Switch-box values
def sbox_wire_value(direction, side):
    for value in range(3):
        if (direction + value + 1) % 4 == side:
            return value
    raise ValueError("a wire cannot turn back to its own side")


def sbox_output_values(wire, output):
    return [3 + n for n in range(3) if (wire + 8 * n) % 24 == output]


def wires_for_output(output):
    return [wire for wire in range(TRACKS) if sbox_output_values(wire, output)]


SBOX_ZERO = 6


# ==========================================================================
# Configuration fields
# ==========================================================================

class Slice:
    def __init__(self):
        self.lut = [0] * 4
        self.data_select = [0] * 8
        self.init = [0] * 8
        self.out_select = [0] * 4
        self.ce_used = 0
        self.sr_used = 0
        self.cin_select = 0


class Cluster:
    def __init__(self):
        self.slices = [Slice(), Slice()]
        self.xbar = [cluster_source(0)] * XBAR_OUTPUTS
        self.sbox = [[SBOX_ZERO] * TRACKS for _ in range(4)]
        self.enable = 0
        self.memory_mode = 0


def get_field(bits, offset, width):
    return (bits >> offset) & ((1 << width) - 1)


def encode_slice(slice_config):
    bits = 0
    for lut in range(4):
        bits |= (slice_config.lut[lut] & ((1 << 64) - 1)) << (64 * lut)
    for flop in range(8):
        bits |= (slice_config.data_select[flop] & 3) << (256 + 3 * flop)
        bits |= (slice_config.init[flop] & 1) << (258 + 3 * flop)
    for position in range(4):
        bits |= (slice_config.out_select[position] & 3) << (280 + 2 * position)
    bits |= (slice_config.ce_used & 1) << 288
    bits |= (slice_config.sr_used & 1) << 289
    bits |= (slice_config.cin_select & 1) << 290
    return bits


def decode_slice(bits):
    slice_config = Slice()
    slice_config.lut = [get_field(bits, 64 * lut, 64) for lut in range(4)]
    slice_config.data_select = [get_field(bits, 256 + 3 * flop, 2) for flop in range(8)]
    slice_config.init = [get_field(bits, 258 + 3 * flop, 1) for flop in range(8)]
    slice_config.out_select = [get_field(bits, 280 + 2 * k, 2) for k in range(4)]
    slice_config.ce_used = get_field(bits, 288, 1)
    slice_config.sr_used = get_field(bits, 289, 1)
    slice_config.cin_select = get_field(bits, 290, 1)
    return slice_config


def encode_cluster(cluster):
    bits = encode_slice(cluster.slices[0]) | (encode_slice(cluster.slices[1]) << SLICE_BITS)
    for output in range(XBAR_OUTPUTS):
        bits |= (cluster.xbar[output] & 63) << (582 + 6 * output)
    for direction in range(4):
        for wire in range(TRACKS):
            bits |= (cluster.sbox[direction][wire] & 7) << (1008 + 3 * (32 * direction + wire))
    bits |= (cluster.enable & 1) << 1392
    bits |= (cluster.memory_mode & 3) << 1393
    return bits


def decode_cluster(bits):
    cluster = Cluster()
    cluster.slices = [decode_slice(get_field(bits, 0, SLICE_BITS)),
                      decode_slice(get_field(bits, SLICE_BITS, SLICE_BITS))]
    cluster.xbar = [get_field(bits, 582 + 6 * output, 6) for output in range(XBAR_OUTPUTS)]
    cluster.sbox = [[get_field(bits, 1008 + 3 * (32 * direction + wire), 3) for wire in range(TRACKS)]
                    for direction in range(4)]
    cluster.enable = get_field(bits, 1392, 1)
    cluster.memory_mode = get_field(bits, 1393, 2)
    return cluster


def lut_bit_offset(cluster, slice_index, lut):
    return CLUSTER_BITS * cluster + SLICE_BITS * slice_index + 64 * lut


# ==========================================================================
# Array configuration and frames
# ==========================================================================

class ArrayConfig:
    def __init__(self):
        self.tiles = [[Cluster() for _ in range(N_CLUSTERS)] for _ in range(N_TILES)]

    def cluster(self, tile, cluster):
        return self.tiles[tile][cluster]

    def tile_bits(self, tile):
        bits = 0
        for index, cluster in enumerate(self.tiles[tile]):
            bits |= encode_cluster(cluster) << (CLUSTER_BITS * index)
        return bits

    def all_tile_bits(self):
        return [self.tile_bits(tile) for tile in range(N_TILES)]

    @classmethod
    def from_tile_bits(cls, tile_bits):
        array = cls()
        for tile in range(N_TILES):
            for index in range(N_CLUSTERS):
                array.tiles[tile][index] = decode_cluster(
                    get_field(tile_bits[tile], CLUSTER_BITS * index, CLUSTER_BITS))
        return array

    def stream(self):
        check_loops(self)
        return stream_from_tile_bits(self.all_tile_bits())


def frames_from_tile_bits(tile_bits):
    return [[get_field(tile_bits[tile], 32 * frame, 32) for tile in range(N_TILES)]
            for frame in range(CHAIN_DEPTH)]


def stream_from_tile_bits(tile_bits):
    words = []
    for frame in frames_from_tile_bits(tile_bits):
        words.extend(frame)
    return words


def tile_bits_from_stream(words):
    assert len(words) == STREAM_WORDS
    tile_bits = [0] * N_TILES
    for index, word in enumerate(words):
        frame, tile = divmod(index, N_TILES)
        tile_bits[tile] |= (word & 0xFFFFFFFF) << (32 * frame)
    return tile_bits


# ==========================================================================
# Netlist of the user domain
# ==========================================================================

def tile_row(tile):
    return tile // 4


def tile_column(tile):
    return tile % 4


class Netlist:
    """Combinational graph of a decoded array; leaves are flops, input registers and 0."""

    def __init__(self, array):
        self.array = array

    # wire sources
    def incoming(self, tile, cluster, side, wire):
        if side == SOUTH:
            if cluster > 0:
                return ("ow", tile, cluster - 1, NORTH, wire)
            if tile_row(tile) == 0:
                return ("in", 32 * tile + wire)
            return ("ow", tile - 4, N_CLUSTERS - 1, NORTH, wire)
        if side == NORTH:
            if cluster < N_CLUSTERS - 1:
                return ("ow", tile, cluster + 1, SOUTH, wire)
            if tile_row(tile) == 1:
                return ("zero",)
            return ("ow", tile + 4, 0, SOUTH, wire)
        if side == WEST:
            if tile_column(tile) == 0:
                return ("zero",)
            return ("ow", tile - 1, cluster, EAST, wire)
        if tile_column(tile) == 3:
            return ("zero",)
        return ("ow", tile + 1, cluster, WEST, wire)

    def cluster_output(self, tile, cluster, output):
        if output < 16:
            return ("q", tile, cluster, output // 8, output % 8)
        slice_index, position = divmod(output - 16, 4)
        return ("gate", tile, cluster, slice_index, position)

    def source(self, tile, cluster, source):
        if source < 40:
            side, wire = track_of_source(source)
            return self.incoming(tile, cluster, side, wire)
        return self.cluster_output(tile, cluster, source - 40)

    def xo(self, tile, cluster, output):
        return ("xo", tile, cluster, output)

    def lut_support(self, tile, cluster, slice_index, lut):
        config = self.array.tiles[tile][cluster]
        mode = config.memory_mode if slice_index == 0 else 0
        if mode == 1:
            return list(range(1, 7))
        if mode == 2:
            return list(range(1, 6))
        table = config.slices[slice_index].lut[lut]
        pins = []
        for pin in range(1, 7):
            shift = 1 << (pin - 1)
            for index in range(64):
                if not index & shift and ((table >> index) ^ (table >> (index | shift))) & 1:
                    pins.append(pin)
                    break
        return pins

    def chain_input(self, tile, cluster, slice_index):
        if slice_index == 1:
            return ("cout", tile, cluster, 0)
        if cluster > 0:
            return ("cout", tile, cluster - 1, 1)
        if tile_row(tile) == 1:
            return ("cout", tile - 4, N_CLUSTERS - 1, 1)
        return ("zero",)

    def deps(self, key):
        kind = key[0]
        if kind in ("in", "zero", "q"):
            return []
        tile, cluster = key[1], key[2]
        config = self.array.tiles[tile][cluster]
        if kind == "ow":
            direction, wire = key[3], key[4]
            value = config.sbox[direction][wire]
            if value < 3:
                return [self.incoming(tile, cluster, (direction + value + 1) % 4, wire)]
            if value < 6:
                return [self.cluster_output(tile, cluster, (wire + 8 * (value - 3)) % 24)]
            return []
        if kind == "xo":
            return [self.source(tile, cluster, config.xbar[key[3]])]
        slice_index = key[3]
        slice_config = config.slices[slice_index]
        if kind == "gate":
            return [("comb", tile, cluster, slice_index, key[4])]
        if kind == "comb":
            position = key[4]
            select = slice_config.out_select[position]
            return [self.position_source(tile, cluster, slice_index, position, select)]
        if kind == "lut":
            lut = key[4]
            return [self.xo(tile, cluster, lut_input(slice_index, lut, pin))
                    for pin in self.lut_support(tile, cluster, slice_index, lut)]
        if kind == "f7ab":
            return [("lut", tile, cluster, slice_index, 0), ("lut", tile, cluster, slice_index, 1),
                    self.xo(tile, cluster, bypass_input(slice_index, 1))]
        if kind == "f7cd":
            return [("lut", tile, cluster, slice_index, 2), ("lut", tile, cluster, slice_index, 3),
                    self.xo(tile, cluster, bypass_input(slice_index, 5))]
        if kind == "f8":
            return [("f7ab", tile, cluster, slice_index), ("f7cd", tile, cluster, slice_index),
                    self.xo(tile, cluster, bypass_input(slice_index, 3))]
        if kind == "cin":
            if slice_config.cin_select:
                return [self.xo(tile, cluster, cin_input(slice_index))]
            return [self.chain_input(tile, cluster, slice_index)]
        if kind == "carry":
            position = key[4]
            if position == 0:
                return [("cin", tile, cluster, slice_index)]
            return [self.xo(tile, cluster, lut_input(slice_index, position - 1, 1)),
                    self.xo(tile, cluster, lut_input(slice_index, position - 1, 2)),
                    ("carry", tile, cluster, slice_index, position - 1)]
        if kind == "sum":
            position = key[4]
            return [self.xo(tile, cluster, lut_input(slice_index, position, 1)),
                    self.xo(tile, cluster, lut_input(slice_index, position, 2)),
                    ("carry", tile, cluster, slice_index, position)]
        if kind == "cout":
            return [("carry", tile, cluster, slice_index, 4)]
        raise KeyError(key)

    def wide_key(self, tile, cluster, slice_index, position):
        name = ("f7ab", "f8", "f7cd", "f8")[position]
        return (name, tile, cluster, slice_index)

    def position_source(self, tile, cluster, slice_index, position, select):
        if select == 0:
            return ("lut", tile, cluster, slice_index, position)
        if select == 1:
            return self.wide_key(tile, cluster, slice_index, position)
        if select == 2:
            return ("sum", tile, cluster, slice_index, position)
        return ("cout", tile, cluster, slice_index)

    def all_roots(self):
        for tile in range(N_TILES):
            for cluster in range(N_CLUSTERS):
                for direction in range(4):
                    for wire in range(TRACKS):
                        yield ("ow", tile, cluster, direction, wire)
                for output in range(XBAR_OUTPUTS):
                    yield ("xo", tile, cluster, output)
                for slice_index in range(2):
                    for position in range(4):
                        yield ("gate", tile, cluster, slice_index, position)
                        yield ("lut", tile, cluster, slice_index, position)
                        yield ("sum", tile, cluster, slice_index, position)
                    yield ("f8", tile, cluster, slice_index)
                    yield ("cout", tile, cluster, slice_index)

    def find_loop(self, roots=None):
        """Return one combinational loop as a list of nodes, or None."""
        state = {}
        for root in (roots if roots is not None else self.all_roots()):
            if root in state:
                continue
            stack = [(root, iter(self.deps(root)))]
            path = [root]
            state[root] = 1
            while stack:
                node, children = stack[-1]
                advanced = False
                for child in children:
                    mark = state.get(child)
                    if mark is None:
                        state[child] = 1
                        stack.append((child, iter(self.deps(child))))
                        path.append(child)
                        advanced = True
                        break
                    if mark == 1:
                        return path[path.index(child):]
                if not advanced:
                    state[node] = 2
                    stack.pop()
                    path.pop()
        return None


class LoopError(ValueError):
    pass


def check_loops(array):
    loop = Netlist(array).find_loop()
    if loop is not None:
        raise LoopError("configuration closes a combinational loop: " +
                        " -> ".join(str(node) for node in loop[:12]) +
                        (" ..." if len(loop) > 12 else ""))


# ==========================================================================
# Cycle model of the user domain
# ==========================================================================

def flop_index(tile, cluster, slice_index, flop):
    return ((tile * N_CLUSTERS + cluster) * 2 + slice_index) * 8 + flop


N_FLOPS = N_TILES * N_CLUSTERS * 16


class UserDomain:
    """Array behaviour between user-mode entry and exit, one user edge at a time."""

    def __init__(self, tile_bits, tile_enable=0xFF):
        self.tile_bits = list(tile_bits)
        self.array = ArrayConfig.from_tile_bits(self.tile_bits)
        check_loops(self.array)
        self.netlist = Netlist(self.array)
        self.tile_enable = tile_enable
        self.clocked = [(tile, cluster) for tile in range(N_TILES) for cluster in range(N_CLUSTERS)
                        if (tile_enable >> tile) & 1 and self.array.tiles[tile][cluster].enable]
        self.memories = [(tile, cluster) for (tile, cluster) in self.clocked
                         if self.array.tiles[tile][cluster].memory_mode in (1, 2)]
        self.memory_slot = {}
        for tile in range(N_TILES):
            for cluster in range(N_CLUSTERS):
                if self.array.tiles[tile][cluster].memory_mode in (1, 2):
                    self.memory_slot[(tile, cluster)] = len(self.memory_slot)
        self.step = self.compile()

    # code generation
    def compile(self):
        names = {}
        lines = []
        netlist = self.netlist
        array = self.array

        def name(key):
            if key in names:
                return names[key]
            work = [key]
            while work:
                node = work[-1]
                if node in names:
                    work.pop()
                    continue
                pending = [child for child in netlist.deps(node) if child not in names]
                if pending:
                    work.extend(pending)
                    continue
                work.pop()
                names[node] = emit(node)
            return names[key]

        def assign(expression):
            variable = "v%d" % len(lines)
            lines.append("    %s = %s" % (variable, expression))
            return variable

        def emit(node):
            kind = node[0]
            if kind == "zero":
                return "0"
            if kind == "in":
                return "IN[%d]" % node[1]
            if kind == "q":
                return "F[%d]" % flop_index(*node[1:])
            children = [names[child] for child in netlist.deps(node)]
            if kind in ("ow", "xo"):
                return children[0] if children else "0"
            if kind == "comb":
                return children[0]
            tile, cluster, slice_index = node[1], node[2], node[3]
            config = array.tiles[tile][cluster]
            if kind == "gate":
                return assign("fl & %s" % children[0])
            if kind == "lut":
                lut = node[4]
                pins = netlist.lut_support(tile, cluster, slice_index, lut)
                index = " | ".join("(%s << %d)" % (child, pin - 1) for child, pin in zip(children, pins))
                mode = config.memory_mode if slice_index == 0 else 0
                if mode in (1, 2):
                    slot = self.memory_slot[(tile, cluster)] * 4 + lut
                    return assign("(M[%d] >> (%s)) & 1" % (slot, index))
                table = config.slices[slice_index].lut[lut]
                if not pins:
                    return str(table & 1)
                return assign("(%s >> (%s)) & 1" % (hex(table), index))
            if kind in ("f7ab", "f7cd", "f8"):
                return assign("%s if %s else %s" % (children[1], children[2], children[0]))
            if kind == "cin":
                return children[0]
            if kind == "carry":
                if node[4] == 0:
                    return children[0]
                a, b, c = children
                return assign("(%s & %s) | ((%s ^ %s) & %s)" % (a, b, a, b, c))
            if kind == "sum":
                return assign("%s ^ %s ^ %s" % tuple(children))
            if kind == "cout":
                return children[0]
            raise KeyError(node)

        outputs = [name(("ow", bit // 32, 0, SOUTH, bit % 32)) for bit in range(128)]

        flops = []
        for (tile, cluster) in self.clocked:
            config = array.tiles[tile][cluster]
            for slice_index in range(2):
                slice_config = config.slices[slice_index]
                ce = name(netlist.xo(tile, cluster, ce_input(slice_index))) if slice_config.ce_used else "1"
                sr = name(netlist.xo(tile, cluster, sr_input(slice_index))) if slice_config.sr_used else "0"
                for flop in range(8):
                    position = flop // 2
                    select = slice_config.data_select[flop]
                    if select == 3:
                        data = name(netlist.xo(tile, cluster, bypass_input(slice_index, flop)))
                    else:
                        data = name(netlist.position_source(tile, cluster, slice_index, position, select))
                    index = flop_index(tile, cluster, slice_index, flop)
                    flops.append((index, "%d if %s else (%s if %s else F[%d])"
                                  % (slice_config.init[flop], sr, data, ce, index)))

        writes = []
        for (tile, cluster) in self.memories:
            we = name(netlist.xo(tile, cluster, WE_INPUT))
            address = [name(netlist.xo(tile, cluster, lut_input(0, 3, pin))) for pin in range(1, 7)]
            data = [name(netlist.xo(tile, cluster, bypass_input(0, 2 * lut))) for lut in range(4)]
            writes.append("(%s, %s, (%s))" % (we, " | ".join("(%s << %d)" % (bit, n) for n, bit in enumerate(address)),
                                                ", ".join(data)))

        source = ["def step(F, M, IN, fl):"]
        source.extend(lines)
        source.append("    OUT = [%s]" % ", ".join(outputs))
        source.append("    D = [%s]" % ", ".join(expression for _, expression in flops))
        source.append("    W = [%s]" % ", ".join(writes))
        source.append("    return OUT, D, W")
        self.flop_order = [index for index, _ in flops]
        self.init_values = {}
        for (tile, cluster) in self.clocked:
            for slice_index in range(2):
                for flop in range(8):
                    self.init_values[flop_index(tile, cluster, slice_index, flop)] = \
                        array.tiles[tile][cluster].slices[slice_index].init[flop]
        scope = {}
        exec(compile("\n".join(source), "<efpga_user_domain>", "exec"), scope)
        return scope["step"]

    def memory_tables(self):
        tables = [0] * (4 * len(self.memory_slot))
        for (tile, cluster), slot in self.memory_slot.items():
            for lut in range(4):
                tables[4 * slot + lut] = get_field(self.tile_bits[tile], lut_bit_offset(cluster, 0, lut), 64)
        return tables

    def store_memory(self, tables):
        for (tile, cluster), slot in self.memory_slot.items():
            for lut in range(4):
                offset = lut_bit_offset(cluster, 0, lut)
                mask = ((1 << 64) - 1) << offset
                self.tile_bits[tile] = (self.tile_bits[tile] & ~mask) | (tables[4 * slot + lut] << offset)

    def session(self, inputs, resets, stale=0):
        """Run from the edge after start-up (T+2) on.

        inputs and resets list user_in and the user_rst_n level driven after edges
        T, T+1, T+2, ... (entry 0 is captured at T+1). Returns user_out after edges
        T, T+1, T+2, ... (one per entry) and leaves the memory contents in tile_bits.
        """
        count = len(inputs)
        if isinstance(stale, int) and stale in (0, 1):
            flops = [stale] * N_FLOPS
        else:
            flops = list(stale)
        for index, value in self.init_values.items():
            flops[index] = value
        memory = self.memory_tables()
        memory_modes = [self.array.tiles[tile][cluster].memory_mode for (tile, cluster) in self.memories]
        memory_slots = [self.memory_slot[key] for key in self.memories]

        def bits(value):
            return [(value >> n) & 1 for n in range(128)]

        inreg = bits(inputs[0]) if resets[0] else [0] * 128
        user_rst = 1
        released = resets[0]
        outputs = [0, 0]
        self.last_memory_change = -1
        for entry in range(1, count - 1):
            level = resets[entry]
            # fabric_live is the registered port level (specification 5.4)
            live = released
            out, data, writes = self.step(flops, memory, inreg, live)
            if user_rst:
                for index in self.flop_order:
                    flops[index] = self.init_values[index]
            else:
                for index, value in zip(self.flop_order, data):
                    flops[index] = value
                if live:
                    for (we, address, values), mode, slot in zip(writes, memory_modes, memory_slots):
                        if not we:
                            continue
                        for lut in range(4):
                            table = memory[4 * slot + lut]
                            if mode == 1:
                                table = (table & ~(1 << address)) | (values[lut] << address)
                            else:
                                table = (table & ~0xFFFFFFFF) | (((table << 1) | values[lut]) & 0xFFFFFFFF)
                            if table != memory[4 * slot + lut]:
                                self.last_memory_change = entry + 1
                            memory[4 * slot + lut] = table
            inreg = bits(inputs[entry]) if level else [0] * 128
            user_rst = 0 if (level and released) else 1
            released = level
            if user_rst:
                outputs.append(0)
            else:
                outputs.append(sum(bit << n for n, bit in enumerate(out)))
        self.store_memory(memory)
        self.final_flops = flops
        return outputs


def run_user_session(tile_bits, tile_enable, inputs, resets, stale_runs=8, seed=1, stale=None):
    """Expected user_out, compare mask, memory afterwards and the entry of its last change.

    Bits that depend on flops holding stale values (disabled tiles or clusters) are masked.
    """
    rng = random.Random(seed)
    first = UserDomain(tile_bits, tile_enable)
    known = stale is not None
    expected = first.session(inputs, resets, stale=stale if known else
                             [rng.getrandbits(1) for _ in range(N_FLOPS)])
    mask = [(1 << 128) - 1] * len(expected)
    clocked_all = len(first.clocked) == N_TILES * N_CLUSTERS
    if not clocked_all and not known:
        # Uniform 0 and 1 states hide any even number of stale flops in an XOR,
        # so every further run draws its own random state.
        for run in range(1, stale_runs):
            other = UserDomain(tile_bits, tile_enable)
            stale = [rng.getrandbits(1) for _ in range(N_FLOPS)]
            result = other.session(inputs, resets, stale=stale)
            if other.tile_bits != first.tile_bits:
                raise ValueError("memory contents depend on flops that hold stale values")
            for index, value in enumerate(result):
                mask[index] &= ~(value ^ expected[index])
    return expected, mask, first.tile_bits, first.last_memory_change


# ==========================================================================
# Register port and configuration controller
# ==========================================================================

ID_VALUE = 0x45465041
ADDRESS_ID = 0x0000
ADDRESS_PARAMS = 0x0001
ADDRESS_CONTROL = 0x0002
ADDRESS_STATUS = 0x0003
ADDRESS_FRAME_DATA = 0x0010
ADDRESS_READBACK_START = 0x0011
ADDRESS_READBACK_DATA = 0x0012
PARAMS_VALUE = N_TILES | (N_CLUSTERS << 8) | (CHAIN_DEPTH << 16)
CONTROL_MASK = 0x0000FF01


class Controller:
    """Configuration-domain model, one cfg_clk edge per call.

    The user-mode acknowledge is taken as the request delayed by two edges,
    which holds while three user periods fit in one configuration period.
    """

    def __init__(self):
        # chains[t][p]: p = 0 at cfg_frame_in, CHAIN_DEPTH-1 at cfg_frame_out; None is unknown
        self.chains = [[None] * CHAIN_DEPTH for _ in range(N_TILES)]
        self.request_history = [0, 0]
        self.ack = 0
        self.reset_state()
        self.in_reset = False

    def reset_state(self):
        self.control = 0
        self.error = 0
        self.frame_count = 0
        self.write_index = 0
        self.read_index = 0
        self.staging = [0] * N_TILES
        self.buffer = [0] * N_TILES
        self.readback_active = 0
        self.readback_frame = 0
        self.pending = None

    # chain contents
    def load_tile_bits(self, tile_bits):
        for tile in range(N_TILES):
            for frame in range(CHAIN_DEPTH):
                self.chains[tile][CHAIN_DEPTH - 1 - frame] = get_field(tile_bits[tile], 32 * frame, 32)

    def tile_bits(self):
        result = []
        for tile in range(N_TILES):
            bits = 0
            for frame in range(CHAIN_DEPTH):
                word = self.chains[tile][CHAIN_DEPTH - 1 - frame]
                if word is None:
                    raise ValueError("chain contents of tile %d are unknown" % tile)
                bits |= word << (32 * frame)
            result.append(bits)
        return result

    def config_mode(self):
        return (self.control & 1) == 0 and self.ack == 0

    def status(self):
        request = self.control & 1
        return (self.ack | ((request ^ self.ack) << 1) | (self.readback_active << 2) |
                (self.error << 3) | ((self.frame_count & 0xFFFF) << 16))

    def shift(self, kind):
        for tile in range(N_TILES):
            leaving = self.chains[tile][-1]
            self.buffer[tile] = leaving
            entering = self.staging[tile] if kind == "load" else leaving
            self.chains[tile] = [entering] + self.chains[tile][:-1]
        if kind == "load":
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.read_index = 0

    def advance_ack(self):
        self.ack = self.request_history[0]
        self.request_history = [self.request_history[1], self.control & 1]

    def edge(self, transfer=None, reset=False):
        """One cfg_clk edge. transfer is (write, address, data). Returns (rdata, mask)."""
        if reset:
            if self.pending is not None:
                raise ValueError("a configuration reset on the edge of a pending shift is left open")
            self.reset_state()
            self.in_reset = True
            self.advance_ack()
            return None
        if self.in_reset:
            # the first edge that samples the reset high completes no transfer
            self.in_reset = False
            assert transfer is None
            self.advance_ack()
            return None
        pending = self.pending
        mode = self.config_mode()
        result = (0, 0xFFFFFFFF)
        if pending is not None:
            self.shift(pending)
            self.pending = None
        if transfer is not None:
            write, address, data = transfer
            if write:
                self.write(address, data, mode)
            else:
                result = self.read(address, pending)
        self.advance_ack()
        return result

    def read(self, address, pending):
        mask = 0xFFFFFFFF
        if address == ADDRESS_ID:
            return ID_VALUE, mask
        if address == ADDRESS_PARAMS:
            return PARAMS_VALUE, mask
        if address == ADDRESS_CONTROL:
            return self.control, mask
        if address == ADDRESS_STATUS:
            value = self.status()
            if pending == "load":
                # the count seen in the cycle of the shift itself is left open
                value &= 0x0000FFFF
                mask = 0x0000FFFF
            return value, mask
        if address == ADDRESS_READBACK_DATA:
            word = self.buffer[self.read_index]
            if self.read_index == N_TILES - 1 and self.readback_active:
                if self.readback_frame == CHAIN_DEPTH - 1:
                    self.readback_active = 0
                else:
                    self.pending = "recirc"
                    self.readback_frame += 1
            self.read_index = (self.read_index + 1) % N_TILES
            if word is None:
                return 0, 0
            return word, mask
        return 0, mask

    def write(self, address, data, mode):
        if address == ADDRESS_CONTROL:
            self.control = data & CONTROL_MASK
        elif address == ADDRESS_STATUS:
            if data & 8:
                self.error = 0
        elif address == ADDRESS_FRAME_DATA:
            if not mode:
                self.error = 1
                return
            self.staging[self.write_index] = data & 0xFFFFFFFF
            self.readback_active = 0
            if self.write_index == N_TILES - 1:
                self.write_index = 0
                self.pending = "load"
            else:
                self.write_index += 1
        elif address == ADDRESS_READBACK_START:
            if not mode:
                self.error = 1
                return
            self.write_index = 0
            self.read_index = 0
            self.readback_active = 1
            self.readback_frame = 0
            self.pending = "recirc"
