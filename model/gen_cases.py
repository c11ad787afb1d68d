#!/usr/bin/env python3
"""Write the engine testbench's cases into tests/cases/<run>/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spmspv_model import (  # noqa: E402
    LANES, STORE_WORDS, TILES, Engine, Packet, beat_exception, bf16, column_image, entry_exception, matrix_images,
    pointer_entry, slot, vector_beat,
)

COMMAND = "python3 model/gen_cases.py"

# registers
ID = 0x000
CTRL = 0x004
STATUS = 0x008
PLL_DIV = 0x00C

START = 1
SWAP = 2
SNAPSHOT = 4
CLEAR_EXCEPTION = 8

PLL_LOCK = 1 << 0
PLL_BUSY = 1 << 1
CMD_BUSY = 1 << 2
CORE_RESET = 1 << 3
RUNNING = 1 << 4
SWAP_PENDING = 1 << 5
ACTIVE_BUFFER = 1 << 6
SUM_EXCEPTION = 1 << 7

# bench program
OP = {
    "end": 0x00,
    "mat": 0x01,
    "vec": 0x02,
    "wait_mat": 0x03,
    "wait_vec": 0x04,
    "wait_res": 0x05,
    "gaps": 0x06,
    "cycles": 0x07,
    "write": 0x08,
    "write_error": 0x09,
    "read": 0x0A,
    "read_error": 0x0B,
    "wait_status": 0x0C,
    "target": 0x0D,
    "result_target": 0x0E,
    "core_reset": 0x0F,
    "apb_reset": 0x10,
    "pll_div": 0x11,
    "snapshot_check": 0x12,
    "snapshot_live": 0x13,
    "figure": 0x14,
    "before_vec": 0x15,
    "before_mat": 0x16,
    "command_refused": 0x17,
    "expect_vec_stall": 0x18,
    "read_mask": 0x19,
    "ref_clock": 0x1A,
    "pclk_cycles": 0x1B,
    "test_mode_reset": 0x1C,
    "core_period": 0x1D,
    "busy_limit": 0x1E,
    "core_reset_short": 0x1F,
    "exception": 0x20,
    "clear": 0x21,
    "clear_refused": 0x22,
    "hold_result": 0x23,
    "race_clear": 0x24,
    "core_reset_exception": 0x25,
    "apb_reset_status": 0x26,
    "read_delays": 0x27,
    "reset_limits": 0x28,
    "core_reset_pulse": 0x29,
}


def small_value(rng, exponents=(-2, -1, 0, 1, 2), zero=0.0):
    """A BF16 value of the form +-m * 2^e whose products add exactly."""
    if zero and rng.random() < zero:
        return rng.choice([0x0000, 0x8000])
    magnitude = rng.randint(1, 15) * 2.0 ** rng.choice(exponents)
    return bf16(-magnitude if rng.random() < 0.5 else magnitude)


class Run:
    """A bench program with its streams, expected results and counters."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.mat = []
        self.vec = []
        self.res = []
        self.prog = []
        self.counts = []
        self.track = []
        self.track_base = 0

    def op(self, name, a=0, b=0):
        self.prog.append((OP[name], a, b))

    # streams

    def load(self, packets, release=True):
        for packet in packets:
            self.mat.extend(packet.beats())
            self.engine.load(packet)
        if release:
            self.op("mat", len(self.mat))

    def vectors(self, vectors, release=True, send=True):
        for beats in vectors:
            self.vec.extend(beats)
            results = self.engine.vector(beats)
            self.res.extend(results)
            if send:
                self.engine.send(results)
            self.track.append([self.engine.counters.nonzeros, self.engine.counters.results]
                              + list(self.engine.counters.tile_products))
        if release:
            self.op("vec", len(self.vec))

    def wait_all(self):
        self.op("wait_mat", len(self.mat))
        self.op("wait_vec", len(self.vec))
        self.op("wait_res", len(self.res))

    # registers

    def boot(self):
        self.op("wait_status", PLL_LOCK | CORE_RESET | RUNNING, PLL_LOCK)
        self.start()

    def start(self):
        self.op("wait_status", PLL_LOCK | CORE_RESET, PLL_LOCK)
        self.op("write", CTRL, START)
        self.op("wait_status", RUNNING, RUNNING)

    def swap(self, wait=True):
        self.op("write", CTRL, SWAP)
        self.engine.swap()
        if wait:
            self.wait_swap()

    def wait_swap(self):
        self.op("wait_status", SWAP_PENDING | ACTIVE_BUFFER, self.engine.active << 6)

    def exception(self):
        """STATUS.SUM_EXCEPTION once the results so far have left."""
        self.op("wait_res", len(self.res))
        self.op("exception", int(self.engine.sum_exception))

    def clear(self, also=0):
        self.engine.clear_exception()
        self.op("clear", int(self.engine.sum_exception), CLEAR_EXCEPTION | also)

    def snapshot_check(self, name="snapshot_check"):
        self.op(name, len(self.counts))
        self.counts.append(self.engine.counters.values())

    # resets

    def core_reset_state(self, cut_load=False):
        """Engine state after a core reset, with the streams' restart points."""
        if cut_load:
            self.engine.forget_inactive()
        self.engine.core_reset()
        self.op("target", len(self.mat), len(self.vec))
        self.op("result_target", len(self.res))
        self.track_base = len(self.track)

    # matrices

    def load_matrix(self, columns, tiles=range(TILES), chunk=None, reserved=False):
        """Pointer and nonzero packets that write a matrix into the inactive stores."""
        words, pointers = matrix_images(columns)
        packets = []
        for tile in tiles:
            packets += self.packets(tile, 1, pointers[tile], chunk, reserved)
            packets += self.packets(tile, 0, words[tile], chunk, reserved)
        self.load(packets)

    def packets(self, tile, memory, image, chunk=None, reserved=False):
        """Packets for a {address: word} image, in runs of consecutive addresses."""
        packets = []
        addresses = sorted(image)
        run = []
        for address in addresses:
            if run and (address != run[-1] + 1 or (chunk and len(run) >= chunk)):
                packets.append(run)
                run = []
            run.append(address)
        if run:
            packets.append(run)
        result = []
        for run in packets:
            junk = self.rng.getrandbits(256) if reserved else 0
            result.append(Packet(tile, memory, run[0], [image[address] for address in run],
                                 reserved=junk, filler=self.rng if reserved else None))
        return result

    def random_columns(self, column_list, per_tile, exponents=(-2, -1, 0, 1, 2), zero=0.0):
        """Columns with per_tile(tile, column) nonzeros in each tile at random local rows."""
        columns = {}
        for column in column_list:
            entries = []
            for tile in range(TILES):
                for _ in range(per_tile(tile, column)):
                    local_row = self.rng.randrange(1024)
                    entries.append((local_row * TILES + tile, small_value(self.rng, exponents, zero)))
            columns[column] = entries
        return columns

    def random_vector(self, columns, count, distinct=True, exponents=(-2, -1, 0, 1), zero=0.0):
        chosen = self.rng.sample(columns, count) if distinct else [self.rng.choice(columns) for _ in range(count)]
        beats = [vector_beat(column, small_value(self.rng, exponents, zero)) for column in chosen]
        beats[-1] |= 1 << 31
        return beats

    # output

    def write(self, root):
        # every run ends by checking SUM_EXCEPTION against the model
        self.exception()
        self.op("end", len(self.res))
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))
        note = "// generated by %s, do not edit\n" % COMMAND

        def dump(file_name, words, digits):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(note)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        dump("mat.hex", self.mat, 64)
        dump("vec.hex", self.vec, 8)
        dump("res.hex", self.res, 32)
        dump("prog.hex", [(code << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF) for code, a, b in self.prog], 16)
        dump("count.hex", [word for block in self.counts for word in block], 8)
        dump("track.hex", [word & 0xFFFFFFFF for block in self.track for word in block], 8)


# runs


def workload():
    run = Run("workload", 101)
    run.boot()
    columns = run.random_columns(range(128), lambda tile, column: 4)
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    vectors = [run.random_vector(list(columns), 64) for _ in range(10)]
    run.vectors(vectors)
    run.wait_all()
    run.op("figure", len(run.counts))
    run.counts.append(run.engine.counters.values())
    return run


def basic():
    run = Run("basic", 102)
    rng = run.rng
    run.boot()

    # first matrix, with several-word, empty, wrapping and zero-valued columns
    first = run.random_columns(range(0, 40), lambda tile, column: rng.choice([0, 1, 3, 4, 5, 9, 16]), zero=0.1)
    first[40] = []
    first[41] = [(row, bf16(2.0)) for row in (8, 8, 8, 16, 24, 8)]
    first[42] = [(rng.randrange(8192), 0x0000) for _ in range(20)]
    # an eight-word column in every tile, then one-word columns that queue
    # behind it with distinct pointers
    first[44] = [(rng.randrange(1024) * TILES + tile, small_value(rng)) for tile in range(TILES) for _ in range(32)]
    for column in range(45, 49):
        first[column] = [(rng.randrange(1024) * TILES + tile, small_value(rng)) for tile in range(TILES) for _ in range(4)]
    words, pointers = matrix_images(first)

    # tile 5 places column 43 across the end of its store
    wrap_rows = [(rng.randrange(1024), small_value(rng)) for _ in range(14)]
    wrap_words, wrap_pointer = column_image(wrap_rows, 254)
    first[43] = [(local * TILES + 5, value) for local, value in wrap_rows]
    for tile in range(TILES):
        pointers[tile][43] = 0
    pointers[5][43] = wrap_pointer
    for index, word in enumerate(wrap_words):
        words[5][(254 + index) % STORE_WORDS] = word

    # junk in invalid slots and unused beat parts is ignored
    for tile in range(TILES):
        for address, word in words[tile].items():
            for position in range(4):
                if not (word >> (32 * position + 31)) & 1:
                    word |= (rng.getrandbits(31)) << (32 * position)
            words[tile][address] = word

    # tile 2 pointers in one packet whose count of 300 is taken as 256
    full = [pointers[2].get(column, 0) for column in range(256)] + [rng.getrandbits(32)] * 44
    packets = [Packet(2, 1, 0, full, count=300)]
    for tile in range(TILES):
        if tile != 2:
            packets += run.packets(tile, 1, pointers[tile], chunk=13, reserved=True)
        packets += run.packets(tile, 0, words[tile], chunk=7, reserved=True)
    # an empty packet, and a word written twice where the later wins
    packets.append(Packet(4, 0, 17, [], count=0))
    packets.append(Packet(5, 0, 254, [words[5][(254 + index) % STORE_WORDS] for index in range(len(wrap_words))]))
    packets.insert(0, Packet(6, 0, 0, [rng.getrandbits(128) for _ in range(3)]))
    run.load(packets)
    run.op("wait_mat", len(run.mat))
    run.swap()

    used = [column for column in first if column not in (40, 42)]
    vectors = [
        [vector_beat(0, 0, last=True, empty=True)],
        [vector_beat(40, bf16(1.0)), vector_beat(42, bf16(3.0), last=True)],
        [vector_beat(41, bf16(0.5), last=True)],
        [vector_beat(5, bf16(1.0)), vector_beat(7, 0, empty=True, reserved=0x2A), vector_beat(5, bf16(-2.0)),
         vector_beat(43, bf16(0.25), reserved=0x3F), vector_beat(5, bf16(1.0), last=True)],
        [vector_beat(12, 0x0000), vector_beat(13, 0x8000, last=True)],
        [vector_beat(0, 0, last=True, empty=True)],
        [vector_beat(3, bf16(1.0)), vector_beat(1, 0, last=True, empty=True)],
        [vector_beat(44, bf16(1.0)), vector_beat(45, bf16(2.0)), vector_beat(46, bf16(-1.0)),
         vector_beat(47, bf16(0.5)), vector_beat(48, bf16(4.0), last=True)],
    ]
    for _ in range(4):
        beats = [vector_beat(column, small_value(rng), reserved=rng.getrandbits(6))
                 for column in rng.sample(used, 10)]
        beats[-1] |= 1 << 31
        vectors.append(beats)
    run.vectors(vectors)

    # second matrix into the other buffer, then swap back and forth
    second = run.random_columns(range(0, 44), lambda tile, column: rng.choice([0, 2, 4, 8]))
    run.load_matrix(second, chunk=32)
    run.op("wait_mat", len(run.mat))
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(list(second), 12) for _ in range(2)])
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(used, 10) for _ in range(2)])
    run.wait_all()
    run.snapshot_check()
    return run


def swap_mid_packet():
    run = Run("swap_mid_packet", 103)
    rng = run.rng
    run.boot()
    tile = 4

    # tile 4 gets 256 words of 32 columns of 8 words in one 129-beat packet
    def matrix(seed_offset):
        columns = run.random_columns(range(64), lambda t, column: 0 if t == tile else rng.choice([1, 4, 6]))
        for column in range(32):
            columns[column] += [(rng.randrange(1024) * TILES + tile, small_value(rng)) for _ in range(32)]
        return columns

    first = matrix(0)
    words, pointers = matrix_images(first)
    packets = []
    for other in range(TILES):
        packets += run.packets(other, 1, pointers[other])
        if other != tile:
            packets += run.packets(other, 0, words[other])
    run.load(packets)
    big = Packet(tile, 0, 0, [words[tile][address] for address in range(256)])
    header = len(run.mat)
    run.mat.extend(big.beats())
    run.engine.load(big)
    if len(big.beats()) != 129:
        raise ValueError("the long packet must have 129 beats")

    # the swap is requested after data beat 40, and the next packets wait for it
    run.op("mat", len(run.mat))
    run.op("wait_mat", header + 41)
    run.op("write", CTRL, SWAP)
    run.op("before_mat", header + 129)
    run.engine.swap()
    second = matrix(1)
    words, pointers = matrix_images(second)
    packets = []
    for other in range(TILES):
        packets += run.packets(other, 0, words[other], chunk=40)
        packets += run.packets(other, 1, pointers[other])
    run.load(packets)
    run.wait_swap()

    run.vectors([run.random_vector(list(range(64)), 10) for _ in range(2)])
    run.op("wait_mat", len(run.mat))
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(list(range(64)), 10) for _ in range(2)])
    run.wait_all()
    return run


def swap_uneven():
    run = Run("swap_uneven", 104)
    rng = run.rng
    run.boot()
    column = 9

    def matrix(long_tile, short_tile):
        def per_tile(tile, col):
            if col != column:
                return rng.choice([1, 2, 4])
            return {long_tile: 256, short_tile: 4}.get(tile, 4)
        return run.random_columns(range(16), per_tile, exponents=(-1, 0))

    first = matrix(3, 6)
    run.load_matrix(first)
    run.op("wait_mat", len(run.mat))
    run.swap()
    second = matrix(6, 3)
    run.load_matrix(second)
    run.op("wait_mat", len(run.mat))

    def long_vector():
        beats = [vector_beat(column, small_value(rng, (0,))) for _ in range(24)]
        beats[-1] |= 1 << 31
        return beats

    for _ in range(2):
        # hold the long vector open at the port until the swap is requested,
        # whatever the depth of the tiles' queues
        start = len(run.vec)
        run.vectors([long_vector()], release=False)
        end = len(run.vec)
        run.op("vec", start + 12)
        run.op("wait_vec", start + 2)
        run.op("write", CTRL, SWAP)
        run.op("wait_status", CMD_BUSY, 0)
        run.op("before_vec", end)
        run.op("vec", end)
        run.engine.swap()
        run.vectors([run.random_vector(list(range(16)), 8), long_vector()])
        run.wait_swap()
        run.op("wait_vec", len(run.vec))
    run.wait_all()
    return run


def core_reset():
    run = Run("core_reset", 105)
    rng = run.rng
    run.boot()
    columns = run.random_columns(range(32), lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))

    # long vectors on few rows, and a rewrite of the same matrix in flight
    hot = list(range(8))
    lead = [run.random_vector(list(columns), 16) for _ in range(2)]
    run.vectors(lead)
    run.op("wait_res", len(run.res))
    victim = [vector_beat(rng.choice(hot), small_value(rng, (0,))) for _ in range(40)]
    victim[-1] |= 1 << 31
    start = len(run.vec)
    run.load(run_packets(run, columns))
    run.vectors([victim, run.random_vector(list(columns), 16)])
    run.op("gaps", (30 << 16) | (20 << 8) | 10)
    run.op("wait_vec", start + 12)
    run.core_reset_state()
    run.op("core_reset", 25, 373)
    run.op("read", ID, 0x53504D56)
    run.op("read", PLL_DIV, 9)
    run.op("read_mask", STATUS, RUNNING << 16)

    # same rows again, with both senders waiting well past the clear for START
    run.op("gaps", 0)
    run.vectors([victim, run.random_vector(list(columns), 16)], release=False)
    run.op("vec", len(run.vec))
    other = run.random_columns(range(32), lambda tile, column: rng.choice([1, 4]))
    run.load_matrix(other)
    run.op("cycles", 400)
    run.start()
    run.op("wait_mat", len(run.mat))
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(list(other), 16) for _ in range(2)])
    run.wait_all()
    run.snapshot_check()

    # Reset briefly while every tile's drain waits on a stalled result port.
    # Six rows in words 0 to 5 fill the path to the port, so the drain stops
    # on word 6 with eight rows still to send. Rows left over from before the
    # reset would show up among the next vector's results.
    held = [8 * word for word in range(6)] + list(range(48, 64))
    stalled = {
        0: [(local * TILES + tile, small_value(rng, (0,))) for tile in range(TILES) for local in held],
        1: [(local * TILES + tile, small_value(rng, (0,))) for tile in range(TILES)
            for local in rng.sample(range(512, 1024), 16)],
    }
    run.load_matrix(stalled)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.op("gaps", 100 << 16)
    run.vectors([[vector_beat(0, small_value(rng, (0,)), last=True)]])
    run.op("wait_vec", len(run.vec))
    run.op("cycles", 400)
    run.core_reset_state()
    run.op("core_reset_short", 1, 611)
    run.op("gaps", 0)
    run.vectors([[vector_beat(1, small_value(rng, (0,)), last=True)]], release=False)
    run.op("vec", len(run.vec))
    run.start()
    run.wait_all()
    run.snapshot_check()
    return run


def run_packets(run, columns):
    words, pointers = matrix_images(columns)
    packets = []
    for tile in range(TILES):
        packets += run.packets(tile, 1, pointers[tile])
        packets += run.packets(tile, 0, words[tile])
    return packets


# A core reset pulse is (rising clk_core edges inside it, its fall in ps after
# the edge before it, its rise in ps after the last edge before the rise). The
# stalled ones leave results, a vector beat and a header waiting at the ports.
PULSES_DIV_9 = ((0, 150, 961, True), (0, 600, 1000, False))
PULSES_DIV_1 = ((0, 300, 9700, True), (0, 5300, 9600, False), (0, 200, 4700, False), (0, 4800, 5300, True))
PULSES_TEST_MODE = ((2, 2500, 4000, True), (2, 7000, 600, False))
PULSES_ONE_EDGE = ((1, 2500, 4000), (1, 7000, 600))


def rewrite_inactive(run):
    """Packets that write the inactive stores again with the words they hold."""
    inactive = 1 - run.engine.active
    packets = []
    for tile in range(TILES):
        pointers = {address: word for address, word in enumerate(run.engine.pointer_store[tile][inactive])
                    if word is not None}
        words = {address: word for address, word in enumerate(run.engine.nonzero_store[tile][inactive])
                 if word is not None}
        packets += run.packets(tile, 1, pointers) + run.packets(tile, 0, words)
    return packets


def pulse_segment(run, pulse):
    """Traffic up, a core reset pulse, then START and checked traffic.

    Buffer 0 holds the same matrix throughout, so the vectors after the reset
    find it active. A new matrix is then loaded into buffer 1 and swapped in.
    Loads before the reset only write the inactive stores again with what
    they hold, so a load cut by the reset changes nothing.
    """
    rng = run.rng
    edges, fall, rise, stalled = pulse
    used = list(range(32))
    start = len(run.vec)
    if stalled:
        # The first vector's results wait at a port that never takes them, so
        # the second vector stays open and its beats back up to vec_ready. A
        # swap then waits for that vector's end and holds off the next header.
        run.op("gaps", 100 << 16)
        long = [vector_beat(rng.choice(used), small_value(rng, (0,))) for _ in range(120)]
        long[-1] |= 1 << 31
        run.vectors([run.random_vector(used, 16), long])
        run.op("wait_vec", start + 60)
        run.op("cycles", 100)
        run.op("write", CTRL, SWAP)
        run.engine.swap()
        run.op("wait_status", CMD_BUSY, 0)
        run.op("read_mask", STATUS, (SWAP_PENDING << 16) | SWAP_PENDING)
        run.load(rewrite_inactive(run))
        run.op("cycles", 20)
    else:
        run.op("gaps", (40 << 16) | (20 << 8) | 10)
        run.load(rewrite_inactive(run))
        run.vectors([run.random_vector(used, 12) for _ in range(5)])
        run.op("wait_vec", start + 30)

    # The streams after the reset are offered from its assertion on.
    run.core_reset_state()
    run.vectors([run.random_vector(used, 12) for _ in range(2)], release=False)
    after = run.random_columns(used, lambda tile, column: rng.choice([1, 2, 4]))
    run.load(run_packets(run, after), release=False)
    run.op("reset_limits", len(run.mat), len(run.vec))
    run.op("core_reset_pulse", edges, (rise << 16) | fall)
    run.op("cycles", 300)
    run.op("read_mask", STATUS, RUNNING << 16)
    run.start()
    run.op("wait_mat", len(run.mat))
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(used, 12) for _ in range(2)])
    run.wait_all()
    run.snapshot_check()
    return after


def one_edge_segment(run, pulse):
    """A test mode pulse over one clk_core edge, then a reset of two edges.

    Results wait at the result port while the matrix and vector ports stand
    open and idle, so from the assertion on every port has a beat to pass.
    The state after the short pulse is unpredictable, so the model takes its
    core reset from the two-edge pulse that follows, and both stores are
    loaded again before any vector reads them. The vectors offered across the
    pulses are empty, so their results do not depend on the stores.
    """
    rng = run.rng
    edges, fall, rise = pulse
    used = list(range(32))
    run.op("gaps", 100 << 16)
    run.vectors([run.random_vector(used, 16)])
    run.op("wait_vec", len(run.vec))
    run.op("cycles", 100)

    run.core_reset_state()
    run.vectors([[vector_beat(0, 0, last=True, empty=True)] for _ in range(2)], release=False)
    first = run.random_columns(used, lambda tile, column: rng.choice([1, 2, 4]))
    run.load(run_packets(run, first), release=False)
    run.op("reset_limits", len(run.mat), len(run.vec))
    run.op("core_reset_pulse", edges, (rise << 16) | fall)
    run.op("cycles", 200)
    run.op("core_reset_pulse", 2, (4000 << 16) | 2500)
    run.op("cycles", 300)
    run.op("read_mask", STATUS, RUNNING << 16)
    run.start()
    run.op("wait_mat", len(run.mat))
    run.op("wait_vec", len(run.vec))
    run.swap()
    run.vectors([run.random_vector(used, 12) for _ in range(2)])
    second = run.random_columns(used, lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(second)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.vectors([run.random_vector(used, 12) for _ in range(2)])
    run.wait_all()
    run.snapshot_check()


def core_reset_pulse():
    run = Run("core_reset_pulse", 112)
    rng = run.rng
    run.boot()
    columns = run.random_columns(range(32), lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))

    for pulse in PULSES_DIV_9:
        pulse_segment(run, pulse)

    # clk_core at 100 MHz, where a pulse of up to 10 ns fits between two edges
    run.core_reset_state()
    run.op("pll_div", 1)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)
    run.op("read_delays", 4, 5)
    run.start()
    for pulse in PULSES_DIV_1:
        pulse_segment(run, pulse)

    # test mode bypasses the reset synchronizers, so a pulse holds two edges
    run.core_reset_state()
    run.op("test_mode_reset", 6)
    run.start()
    for pulse in PULSES_TEST_MODE:
        pulse_segment(run, pulse)

    # a shorter pulse in test mode must still keep the ports closed
    for pulse in PULSES_ONE_EDGE:
        one_edge_segment(run, pulse)
    return run


def apb_reset():
    run = Run("apb_reset", 106)
    rng = run.rng
    run.boot()
    run.core_reset_state()
    run.op("pll_div", 8)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET, PLL_LOCK)
    run.start()
    run.op("read", PLL_DIV, 8)

    columns = run.random_columns(range(32), lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.vectors([run.random_vector(list(columns), 16)])
    run.op("wait_res", len(run.res))

    # reset the APB domain with loads and vectors in flight
    run.load(run_packets(run, columns))
    start = len(run.vec)
    run.vectors([run.random_vector(list(columns), 12, distinct=False) for _ in range(4)])
    run.op("gaps", (30 << 16) | (20 << 8) | 10)
    run.op("wait_vec", start + 20)
    run.core_reset_state()
    run.op("apb_reset", 7, 4130)
    run.op("read", ID, 0x53504D56)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)

    run.op("gaps", 0)
    run.vectors([run.random_vector(list(columns), 12) for _ in range(2)])
    run.op("cycles", 400)
    run.start()
    run.op("wait_vec", len(run.vec))
    run.wait_all()
    run.snapshot_check()
    return run


def pll():
    run = Run("pll", 107)
    rng = run.rng
    run.boot()
    run.op("core_period", 1111)
    run.op("write_error", PLL_DIV, 0)
    run.op("read", PLL_DIV, 9)
    run.op("write", PLL_DIV, 9)
    run.op("read_mask", STATUS, ((PLL_BUSY | RUNNING) << 16) | RUNNING)

    columns = run.random_columns(range(32), lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))

    # divider change under traffic
    start = len(run.vec)
    run.vectors([run.random_vector(list(columns), 12) for _ in range(3)])
    run.op("gaps", (20 << 16) | (10 << 8))
    run.op("wait_vec", start + 20)
    run.core_reset_state()
    run.op("pll_div", 8)
    run.op("write_error", PLL_DIV, 7)
    run.op("write_error", PLL_DIV, 0)
    run.op("read", PLL_DIV, 8)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)
    run.op("gaps", 0)
    run.vectors([run.random_vector(list(columns), 12) for _ in range(2)])
    run.start()
    run.op("core_period", 1250)
    run.op("wait_vec", len(run.vec))
    run.op("wait_res", len(run.res))

    # back to 9, with the reference stopped until the 64 pclk cycles of the
    # divider change are over, so the core waits for a late lock
    run.core_reset_state()
    run.op("pll_div", 9)
    run.op("wait_status", PLL_LOCK, 0)
    run.op("ref_clock", 0)
    run.op("pclk_cycles", 100)
    run.op("read_mask", STATUS, ((PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING) << 16) | PLL_BUSY | CORE_RESET)
    run.op("ref_clock", 1)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)
    run.op("read", PLL_DIV, 9)
    run.vectors([run.random_vector(list(columns), 12) for _ in range(2)])
    run.start()
    run.wait_all()
    run.op("core_period", 1111)
    run.snapshot_check()

    # test mode runs the core on ref_clk, and a divider write there leaves
    # the core and its traffic alone
    run.core_reset_state()
    run.op("test_mode_reset", 6)
    run.start()
    run.op("core_period", 10000)
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.op("gaps", (20 << 16) | (10 << 8))
    run.vectors([run.random_vector(list(columns), 12) for _ in range(4)])
    run.op("wait_vec", len(run.vec) - 30)
    run.op("write", PLL_DIV, 8)
    run.op("read_mask", STATUS, ((CORE_RESET | RUNNING) << 16) | RUNNING)
    run.op("wait_status", PLL_BUSY | CORE_RESET | RUNNING, RUNNING)
    run.op("read", PLL_DIV, 8)
    run.wait_all()
    run.snapshot_check()
    return run


def backpressure():
    run = Run("backpressure", 108)
    rng = run.rng
    run.boot()
    columns = run.random_columns(range(48), lambda tile, column: rng.choice([2, 4, 6]))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    run.op("gaps", (75 << 16) | (5 << 8))
    run.vectors([run.random_vector(list(columns), rng.choice([2, 6, 10])) for _ in range(24)])
    run.wait_all()
    run.op("expect_vec_stall")
    run.snapshot_check()
    return run


def hazards():
    run = Run("hazards", 109)
    rng = run.rng
    run.boot()
    columns = {}
    for tile_column in range(8):
        columns[tile_column] = []
    for tile in range(TILES):
        one_row = rng.randrange(1024)
        base = rng.randrange(0, 1024, 8)
        bank = rng.randrange(4)
        for _ in range(16):
            columns[0].append((one_row * TILES + tile, small_value(rng, (0,))))
        for index in range(16):
            local = (bank + 4 * rng.randrange(256))
            columns[1].append((local * TILES + tile, small_value(rng, (0,))))
        for index in range(16):
            local = base + 4 * (index % 2)
            columns[2].append((local * TILES + tile, small_value(rng, (0,))))
        for index in range(8):
            local = base + (index % 4) + 4 * ((index // 4) % 2)
            columns[3].append((local * TILES + tile, small_value(rng, (0,))))
        for index in range(4):
            columns[4].append((one_row * TILES + tile, small_value(rng, (0,))))
            columns[5].append(((base + 4) * TILES + tile, small_value(rng, (0,))))
    columns.update(run.random_columns(range(8, 24), lambda tile, column: 4))
    words, pointers = matrix_images(columns)
    conflict_columns(random.Random(1091), words, pointers)
    packets = []
    for tile in range(TILES):
        packets += run.packets(tile, 1, pointers[tile])
        packets += run.packets(tile, 0, words[tile])
    run.load(packets)
    run.op("wait_mat", len(run.mat))
    run.swap()

    def vector(pattern):
        beats = [vector_beat(column, small_value(rng, (0,))) for column in pattern]
        beats[-1] |= 1 << 31
        return beats

    vectors = [
        vector([0] * 12),
        vector([4] * 16),
        vector([1] * 8),
        vector([2] * 8 + [5] * 8),
        vector([3, 2, 3, 2, 5, 5, 3, 2]),
        vector([0, 4, 1, 2, 3, 5] * 3),
    ]
    vectors += [vector([rng.choice([0, 1, 2, 3, 4, 5] + list(range(8, 24))) for _ in range(16)]) for _ in range(4)]
    run.vectors(vectors)
    run.wait_all()
    run.snapshot_check()

    # one bank per vector under a persistent conflict, with lane 3 on one hot row
    for bank in range(4):
        run.vectors([vector([CONFLICT_COLUMN + bank])])
        run.wait_all()
        run.snapshot_check()
        run.op("busy_limit", conflict_busy_limit())
    return run


CONFLICT_COLUMN = 24
WRITE_LATENCY = 4
CONFLICT_WORDS = 32
CONFLICT_HOT_EVERY = 4


def conflict_columns(rng, words, pointers):
    """Add columns whose words load one bank from every lane.

    Column CONFLICT_COLUMN + b holds, in every tile, CONFLICT_WORDS words whose
    slots 0 to 2 go to distinct rows of bank b and whose slot 3 goes to one hot
    row of bank b in every CONFLICT_HOT_EVERY-th word and is invalid in the
    others.
    """
    for tile in range(TILES):
        address = max(words[tile]) + 1 if words[tile] else 0
        for bank in range(4):
            rows = rng.sample(range(bank, 1024, 4), 3 * CONFLICT_WORDS + 1)
            hot = rows.pop()
            pointers[tile][CONFLICT_COLUMN + bank] = pointer_entry(address, CONFLICT_WORDS)
            for index in range(CONFLICT_WORDS):
                word = 0
                for position in range(3):
                    word |= slot(rows[3 * index + position], small_value(rng, (0,))) << (32 * position)
                if index % CONFLICT_HOT_EVERY == 0:
                    word |= slot(hot, small_value(rng, (0,))) << 96
                words[tile][address] = word
                address += 1


def conflict_busy_limit():
    """Busy cycles allowed for one conflict column.

    The bank grants in every cycle, since lanes 0 to 2 never wait for a row
    and the hot row comes back only after its write, so the tile is busy for
    its products plus the write latency. One round of the grant rule (LANES
    cycles) is allowed on top.
    """
    products = 3 * CONFLICT_WORDS + -(-CONFLICT_WORDS // CONFLICT_HOT_EVERY)
    return products + WRITE_LATENCY + LANES


def arith():
    run = Run("arith", 110)
    rng = run.rng
    run.boot()

    one = bf16(1.0)
    inf = 0x7F80
    nan = 0x7FC1
    cases = [
        ((bf16(2 ** 24), one), (one, one)),
        ((bf16(2 ** 24), one), (bf16(3.0), one)),
        ((bf16(-2 ** 24), one), (bf16(-1.0), one)),
        ((bf16(2 ** 24), one), (bf16(1.0078125), one)),
        ((bf16(2 ** 25), one), (bf16(2.0), one)),
        ((bf16(2 ** 25), one), (bf16(6.0), one)),
        ((bf16(3.0), one), (bf16(-3.0), one)),
        ((bf16(1.5), bf16(2.0)), (bf16(-3.0), one)),
        ((0x8000, one), (0x8000, one)),
        ((0x8000, one), (0x0000, one)),
        ((bf16(2.0 ** 127), bf16(4.0)),),
        ((bf16(-2.0 ** 127), bf16(2.0)),),
        ((bf16(1.5 * 2.0 ** 127), one), (bf16(1.5 * 2.0 ** 127), one)),
        ((bf16(2.0 ** 127), one), (bf16(2.0 ** 127), one)),
        ((0x7F7F, one), (bf16(2.0 ** 120), one)),
        ((bf16(-1.5 * 2.0 ** 127), one), (bf16(-2.0 ** 127), one)),
        ((bf16(2.0 ** -100), bf16(2.0 ** -30)), (bf16(5.0), one)),
        ((bf16(2.0 ** -100), bf16(2.0 ** -26)),),
        ((bf16(2.0 ** -126), bf16(0.5)),),
        ((bf16(1.5 * 2.0 ** -100), bf16(2.0 ** -26)), (bf16(-2.0 ** -100), bf16(2.0 ** -26))),
        ((bf16(1.25 * 2.0 ** -125), one), (bf16(-2.0 ** -125), one)),
        ((bf16(1.5 * 2.0 ** -125), one), (bf16(-2.0 ** -126), one)),
        ((inf, one), (0xFF80, one)),
        ((inf, 0x0000),),
        ((0x0000, inf),),
        ((inf, one), (bf16(-5.0), one)),
        ((nan, one),),
        ((0xFFC1, one), (one, one)),
        ((one, nan),),
        ((0x7F81, one), (inf, one)),
        ((0x0001, bf16(2.0 ** 100)), (one, one)),
        ((bf16(2.0 ** 100), 0x8001),),
        ((bf16(-2.0 ** 100), bf16(2.0 ** 27)),),
    ]
    # random pairs with nearby exponents exercise rounding and cancellation
    for _ in range(60):
        exponent = rng.randint(-20, 20)
        first = (rng.getrandbits(1) << 15) | ((exponent + 127) << 7) | rng.getrandbits(7)
        second = (rng.getrandbits(1) << 15) | ((exponent + rng.randint(-26, 26) + 127) << 7) | rng.getrandbits(7)
        cases.append(((first, rng.choice([one, bf16(1.5), bf16(-1.25), bf16(0.75)])),
                      (second, rng.choice([one, bf16(1.5), bf16(-1.25), bf16(0.75)]))))

    # one column for each vector value, rows spread over tiles and banks
    column_of = {}
    columns = {}
    rows = rng.sample(range(8192), len(cases))
    for row, case in zip(rows, cases):
        for matrix_value, vector_value in case:
            column = column_of.setdefault(vector_value, len(column_of))
            columns.setdefault(column, []).append((row, matrix_value))

    # products that give NaN in every lane of every tile: four rows of each
    # tile in a column of their own
    taken = set(rows)
    for matrix_value, vector_value in ((inf, 0x0000), (0x0000, inf), (nan, bf16(3.0)), (one, nan)):
        column = column_of.setdefault(vector_value, len(column_of))
        for tile in range(TILES):
            free = [local * TILES + tile for local in range(1024) if local * TILES + tile not in taken]
            for row in rng.sample(free, 4):
                taken.add(row)
                columns.setdefault(column, []).append((row, matrix_value))
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    # the second vector gives each row its products in the other order
    pairs = list(column_of.items())
    forward = [vector_beat(column, value) for value, column in pairs]
    backward = list(reversed(forward))
    forward[-1] |= 1 << 31
    backward[-1] |= 1 << 31
    run.vectors([forward, backward])
    run.wait_all()
    return run


def counters():
    run = Run("counters", 111)
    rng = run.rng
    run.boot()
    run.op("read", ID, 0x53504D56)
    run.op("read", CTRL, 0)
    run.op("write_error", ID, 1)
    run.op("write_error", STATUS, 0)
    run.op("write_error", 0x010, 5)
    run.op("write_error", 0x044, 5)
    run.op("read_error", 0x020)
    run.op("read_error", 0x080)
    run.op("read_error", 0xFFC)
    run.op("write_error", 0x03C, 1)
    run.snapshot_check()

    columns = run.random_columns(range(32), lambda tile, column: rng.choice([1, 2, 4]))
    run.load_matrix(columns, chunk=24)
    run.op("wait_mat", len(run.mat))
    run.snapshot_check()
    run.swap()
    run.vectors([run.random_vector(list(columns), 8) for _ in range(3)])
    run.wait_all()
    run.snapshot_check()

    # a snapshot under traffic must be consistent with one core edge
    run.op("gaps", (25 << 16) | (10 << 8))
    run.vectors([run.random_vector(list(columns), rng.choice([4, 12, 16])) for _ in range(8)])
    run.op("wait_vec", len(run.vec) - 30)
    run.op("snapshot_live", run.track_base, len(run.track) - run.track_base)
    run.op("command_refused")
    run.op("wait_res", len(run.res) - 10)
    run.op("snapshot_live", run.track_base, len(run.track) - run.track_base)
    run.wait_all()
    run.snapshot_check()
    run.op("read", ID, 0x53504D56)
    return run


def random_mix(seed):
    run = Run("random_seed%d" % seed, seed)
    rng = run.rng
    run.boot()
    run.op("gaps", (rng.randint(10, 50) << 16) | (rng.randint(5, 40) << 8) | rng.randint(5, 40))
    column_count = 48
    for phase in range(4):
        matrix = run.random_columns(range(column_count), lambda tile, column: rng.choice([0, 1, 2, 3, 5, 9]))
        words, pointers = matrix_images(matrix, first_word=[rng.randrange(256) for _ in range(TILES)])
        packets = []
        for tile in rng.sample(range(TILES), TILES):
            if words[tile] and rng.random() < 0.3:
                junk = [rng.getrandbits(128) for _ in range(rng.randint(1, 6))]
                packets.append(Packet(tile, 0, min(words[tile]), junk))
            packets += run.packets(tile, 1, pointers[tile], chunk=rng.randint(8, 64))
            packets += run.packets(tile, 0, words[tile], chunk=rng.randint(4, 80))
        run.load(packets, release=False)
        run.op("mat", len(run.mat))
        if phase:
            run.vectors([run.random_vector(list(range(column_count)), rng.randint(1, 20), distinct=rng.random() < 0.5)
                         for _ in range(rng.randint(2, 5))])
        run.op("wait_mat", len(run.mat))
        run.op("wait_vec", len(run.vec))
        run.swap()
        if rng.random() < 0.5:
            run.op("gaps", (rng.randint(0, 60) << 16) | (rng.randint(0, 40) << 8) | rng.randint(0, 40))
    run.vectors([run.random_vector(list(range(column_count)), rng.randint(1, 20)) for _ in range(3)])
    run.wait_all()
    run.snapshot_check()
    return run


# SUM_EXCEPTION runs

ONE = bf16(1.0)
FOUR = bf16(4.0)
TOP = bf16(2.0 ** 127)
INF = 0x7F80
NEG_INF = 0xFF80
NAN = 0x7FC1
NEG_NAN = 0xFFC1
EXCEPTION_GAPS = (30 << 16) | (20 << 8) | 10


def vector_of(pairs):
    beats = [vector_beat(column, value) for column, value in pairs]
    beats[-1] |= 1 << 31
    return beats


def exception_places(results):
    """(beat, entry) of every infinite or NaN entry."""
    return [(index, half) for index, beat in enumerate(results) for half in range(2)
            if entry_exception((beat >> (64 * half)) & ((1 << 64) - 1))]


def send_checked(run, pairs, places, send=True):
    """Send one vector whose results must hold exceptions at exactly these places."""
    first = len(run.res)
    run.vectors([vector_of(pairs)], send=send)
    found = exception_places(run.res[first:])
    if found != places:
        raise ValueError("%s: exceptions at %s, planned at %s" % (run.name, found, places))


def exception_boot(run, columns, both=False):
    """Boot, check the bit is low, and load the matrix into the active buffer.

    With both, the other buffer gets the same matrix, so that the matrix
    survives a core reset, which makes buffer 0 active again.
    """
    run.boot()
    run.exception()
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    if both:
        run.load_matrix(columns)
        run.op("wait_mat", len(run.mat))


def finite_column(run, count):
    return [(run.rng.randrange(8192), small_value(run.rng)) for _ in range(count)]


def exception_inf():
    run = Run("exception_inf", 201)
    columns = {
        0: finite_column(run, 12),
        1: [(100, ONE), (101, TOP)],
        2: [(200, TOP), (201, ONE)],
        3: [(400, bf16(1.5 * 2.0 ** 127)), (400, bf16(1.5 * 2.0 ** 127))],
        4: [(500, bf16(-2.0 ** 127))],
        5: [(600, INF), (601, bf16(2.0)), (602, bf16(3.0))],
        6: [(700, ONE), (701, bf16(-2.0 ** 127))],
    }
    exception_boot(run, columns)
    run.op("gaps", 0)

    send_checked(run, [(0, ONE)], [])
    run.exception()

    # product overflow in entry 1 and entry 0, then overflow of a sum
    for pairs, places in (([(1, FOUR)], [(0, 1)]), ([(2, FOUR)], [(0, 0)]), ([(3, ONE)], [(0, 0)]),
                          ([(6, FOUR)], [(0, 1)])):
        send_checked(run, pairs, places)
        run.exception()
        run.clear()
        run.exception()

    # the bit stays set over later finite results
    send_checked(run, [(4, FOUR)], [(0, 0)])
    send_checked(run, [(0, bf16(2.0))], [])
    run.exception()
    run.clear()

    # an infinite input
    send_checked(run, [(5, ONE)], [(0, 0)])
    run.wait_all()
    run.exception()
    return run


def exception_nan():
    run = Run("exception_nan", 202)
    columns = {
        0: finite_column(run, 12),
        1: [(101, INF)],
        2: [(200, 0x0000)],
        3: [(300, INF), (300, NEG_INF)],
        4: [(400, bf16(2.0)), (401, NAN)],
        5: [(500, NEG_NAN)],
        6: [(600, ONE), (601, bf16(2.0)), (602, bf16(3.0)), (603, NAN)],
        7: [(100, bf16(3.0))],
    }
    exception_boot(run, columns)
    run.op("gaps", 0)

    send_checked(run, [(0, ONE)], [])
    run.exception()

    # infinity times zero either way, opposite infinities, and NaN inputs
    for pairs, places in (([(7, ONE), (1, 0x0000)], [(0, 1)]), ([(2, INF)], [(0, 0)]), ([(3, ONE)], [(0, 0)]),
                          ([(4, ONE)], [(0, 1)]), ([(5, ONE)], [(0, 0)]), ([(6, ONE)], [(1, 1)])):
        send_checked(run, pairs, places)
        run.exception()
        run.clear()
        run.exception()

    send_checked(run, [(1, 0x8000), (0, ONE)], [(0, 0)])
    run.wait_all()
    run.exception()
    return run


def exception_finite():
    run = Run("exception_finite", 203)

    # one exponent bit low in each, in entry 0 and in entry 1 of a beat
    large = []
    for bit in range(8):
        value = ((0xFF ^ (1 << bit)) << 7) | 0x7F
        for row in (1000 + 2 * bit, 1001 + 2 * bit):
            large.append((row, value | (0x8000 if row % 3 == 0 else 0)))
    columns = {
        0: finite_column(run, 12),
        1: large,
        2: [(1100, TOP), (1100, bf16(2.0 ** 126))],
        3: [(1200, bf16(3.0)), (1200, bf16(-3.0)), (1201, bf16(2.0 ** -100))],
        4: finite_column(run, 16),
    }
    exception_boot(run, columns)
    run.op("gaps", EXCEPTION_GAPS)

    send_checked(run, [(1, ONE)], [])
    send_checked(run, [(1, bf16(-1.0))], [])
    send_checked(run, [(2, ONE)], [])
    run.exception()
    send_checked(run, [(3, bf16(2.0 ** -30))], [])
    send_checked(run, [(0, 0x0000)], [])
    for _ in range(4):
        send_checked(run, [(column, small_value(run.rng)) for column in (0, 4)], [])
    run.vectors([[vector_beat(0, 0, last=True, empty=True)]])
    run.wait_all()
    run.exception()
    return run


def exception_clear():
    run = Run("exception_clear", 204)
    columns = {0: finite_column(run, 12), 1: [(100, ONE), (101, TOP)]}
    run.boot()
    run.exception()

    # clears with nothing set
    run.clear()
    run.clear(also=SNAPSHOT)
    run.op("read", 0x010, 0)
    run.load_matrix(columns)
    run.op("wait_mat", len(run.mat))
    run.swap()
    send_checked(run, [(0, ONE)], [])
    run.exception()
    run.clear()

    # a clear refused while another command is on its way has no effect
    send_checked(run, [(1, FOUR)], [(0, 1)])
    run.exception()
    run.op("clear_refused", int(run.engine.sum_exception))
    run.op("write", CTRL, 0xFFFFFFF0)
    run.exception()

    # a clear and a snapshot in one write act together
    run.clear(also=SNAPSHOT)
    run.op("read", 0x010, run.engine.counters.vectors)
    run.clear()

    # and so do a clear and START, which has no effect while the ports are open
    send_checked(run, [(1, FOUR)], [(0, 1)])
    run.exception()
    run.clear(also=START)
    run.op("read_mask", STATUS, (RUNNING << 16) | RUNNING)
    send_checked(run, [(0, bf16(2.0))], [])
    run.wait_all()
    return run


# Offsets 7 to -2 send the exception from four clk_core edges before the
# write completes to five after it.
RACE_OFFSETS = (3, 2, 4, 1, 0, 5, 6, 7, -1, -2)


def exception_race():
    run = Run("exception_race", 205)
    columns = {0: finite_column(run, 12), 1: [(100, TOP)], 2: [(200, ONE), (201, TOP)]}
    exception_boot(run, columns)
    run.op("gaps", 0)

    # The exception's beat waits at the port until the bench sends it at
    # edge n - offset, where n is the edge at which the clear acts.
    for index, offset in enumerate(RACE_OFFSETS):
        if run.engine.sum_exception:
            raise ValueError("a race starts with the bit clear")
        run.op("hold_result", len(run.res))
        column = 1 + index % 2
        send_checked(run, [(column, FOUR)], [(0, index % 2)], send=False)
        run.engine.clear_exception([offset])
        run.op("race_clear", offset, int(run.engine.sum_exception))
        run.exception()
        if run.engine.sum_exception:
            run.clear()
        send_checked(run, [(0, ONE)], [])
    run.wait_all()
    run.exception()
    return run


def exception_first():
    run = Run("exception_first", 206)
    columns = {0: finite_column(run, 12), 1: [(100, TOP), (101, ONE)], 2: [(200, ONE), (201, NAN)]}
    exception_boot(run, columns, both=True)

    # the first result after START
    send_checked(run, [(1, FOUR)], [(0, 0)])
    run.exception()

    # and again after a core reset, in entry 1
    run.core_reset_state()
    run.op("core_reset", 25, 373)
    run.exception()
    run.vectors([vector_of([(2, ONE)])], release=False)
    if exception_places(run.res[-1:]) != [(0, 1)]:
        raise ValueError("the first result after the reset must hold the exception in entry 1")
    run.op("vec", len(run.vec))
    run.start()
    run.exception()
    run.clear()
    run.wait_all()
    return run


def exception_traffic(run, columns):
    """The bit set, then finite traffic left running with gaps."""
    send_checked(run, [(1, FOUR)], [(0, 0)])
    run.exception()
    run.op("gaps", EXCEPTION_GAPS)
    start = len(run.vec)
    run.vectors([run.random_vector([0, 2, 3], 3) for _ in range(6)])
    run.op("wait_vec", start + 8)


def exception_after_reset(run):
    """Finite results leave the bit low until an exception sets it again."""
    run.op("gaps", 0)
    run.exception()
    run.vectors([vector_of([(0, ONE), (2, bf16(2.0))])], release=False)
    run.op("vec", len(run.vec))
    run.op("cycles", 400)
    run.start()
    run.exception()
    send_checked(run, [(1, FOUR)], [(0, 0)])
    run.exception()
    run.clear()
    run.wait_all()
    run.snapshot_check()


def exception_core_reset():
    run = Run("exception_core_reset", 207)
    columns = {0: finite_column(run, 24), 1: [(100, TOP)], 2: finite_column(run, 24), 3: finite_column(run, 24)}
    exception_boot(run, columns, both=True)
    exception_traffic(run, columns)
    run.core_reset_state()
    run.op("core_reset_exception", 60, 373)
    exception_after_reset(run)
    return run


def exception_apb_reset():
    run = Run("exception_apb_reset", 208)
    columns = {0: finite_column(run, 24), 1: [(100, TOP)], 2: finite_column(run, 24), 3: finite_column(run, 24)}
    exception_boot(run, columns, both=True)
    exception_traffic(run, columns)
    run.core_reset_state()
    run.op("apb_reset_status", 7, 4130)
    run.op("read", ID, 0x53504D56)
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)
    exception_after_reset(run)
    return run


def exception_divider():
    run = Run("exception_divider", 209)
    columns = {0: finite_column(run, 12), 1: [(100, TOP), (101, ONE)], 2: [(200, ONE), (201, NAN)]}
    exception_boot(run, columns, both=True)
    run.op("gaps", 0)
    send_checked(run, [(1, FOUR)], [(0, 0)])
    run.exception()

    # a divider change resets the core, which clears the bit
    run.core_reset_state()
    run.op("pll_div", 1)
    run.op("pclk_cycles", 3)
    run.exception()
    run.op("wait_status", PLL_LOCK | PLL_BUSY | CORE_RESET | RUNNING, PLL_LOCK)
    run.exception()

    # At a divider of 1 the bit shows four pclk cycles after a transfer and
    # reads 0 five pclk cycles after a core reset asserts.
    run.op("read_delays", 4, 5)
    run.start()
    send_checked(run, [(2, ONE)], [(0, 1)])
    run.exception()
    run.clear()
    send_checked(run, [(0, ONE)], [])
    run.exception()
    send_checked(run, [(1, bf16(-4.0))], [(0, 0)])
    run.exception()
    run.core_reset_state()
    run.op("core_reset_exception", 8, 3730)
    run.vectors([vector_of([(0, ONE), (2, bf16(2.0))])], release=False)
    run.op("vec", len(run.vec))
    run.start()
    run.wait_all()
    run.exception()
    return run


RUNS = {
    "workload": workload,
    "basic": basic,
    "swap_mid_packet": swap_mid_packet,
    "swap_uneven": swap_uneven,
    "core_reset": core_reset,
    "core_reset_pulse": core_reset_pulse,
    "apb_reset": apb_reset,
    "pll": pll,
    "backpressure": backpressure,
    "hazards": hazards,
    "arith": arith,
    "counters": counters,
    "random": lambda: random_mix(7),
    "exception_inf": exception_inf,
    "exception_nan": exception_nan,
    "exception_finite": exception_finite,
    "exception_clear": exception_clear,
    "exception_race": exception_race,
    "exception_first": exception_first,
    "exception_core_reset": exception_core_reset,
    "exception_apb_reset": exception_apb_reset,
    "exception_divider": exception_divider,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    for name in args.runs:
        run = RUNS[name]()
        run.write(args.out)
        print("%-20s mat %5d  vec %5d  res %6d  prog %4d" % (run.name, len(run.mat), len(run.vec), len(run.res), len(run.prog)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
