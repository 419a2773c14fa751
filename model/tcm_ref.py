#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tcm_ref.py : functional and cycle reference model of the memory
# ----------------------------------------------------------------------------
import argparse
import collections
import random
import sys

# ============================================================================
# Sizes
# ============================================================================
SAMPLES = 16384
BANKS = 16
ROWS = 512
LANES = 8
SLOTS = 32
LANDING_DEPTH = 6
RETURN_BUFFER_DEPTH = 4
GATHER_QUEUE_DEPTHS = (16, 32, 48)

# response kinds
KIND_GATHER = 0
KIND_LOAD = 1
KIND_STORE = 2

# AXI encodings
BURST_FIXED = 0
BURST_INCR = 1
BURST_WRAP = 2
RESP_OKAY = 0
RESP_SLVERR = 2

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# ============================================================================
# Address map and hash
# ============================================================================
Place = collections.namedtuple("Place", "bank row half")
Response = collections.namedtuple("Response", "kind tag data")


def parity(value):
    return bin(value).count("1") & 1


def hash_rows(hash0=0, hash1=0):
    return (hash0 & 0x1FF, (hash0 >> 9) & 0x1FF, (hash0 >> 18) & 0x1FF, hash1 & 0x1FF)


def bank_of(word, rows):
    row = word >> 4
    bank = 0
    for i in range(4):
        bank |= (((word >> i) & 1) ^ parity(rows[i] & row)) << i
    return bank


def sample_place(base, index, rows):
    sample = (base + index) % SAMPLES
    word = sample >> 1
    return Place(bank_of(word, rows), word >> 4, sample & 1)


def macro_of(row):
    return row >> 8, row & 0xFF


def tile_of(bank):
    return bank >> 1


# ============================================================================
# Functional model
# ============================================================================
class Memory:
    def __init__(self, rows=(0, 0, 0, 0)):
        self.rows = tuple(rows)
        self.banks = [[0] * ROWS for _ in range(BANKS)]

    def fill_random(self, seed):
        generator = random.Random(seed)
        for bank in self.banks:
            for row in range(ROWS):
                bank[row] = generator.getrandbits(64)

    def read_word(self, word):
        return self.banks[bank_of(word, self.rows)][word >> 4]

    def write_word(self, word, value):
        self.banks[bank_of(word, self.rows)][word >> 4] = value & MASK64

    def read_sample(self, place):
        return (self.banks[place.bank][place.row] >> (32 * place.half)) & MASK32

    # core ports
    def gather(self, base, indices, tag=0):
        data = 0
        for lane, index in enumerate(indices):
            data |= self.read_sample(sample_place(base, index, self.rows)) << (32 * lane)
        return Response(KIND_GATHER, tag, data)

    def load(self, line, tag=0):
        data = 0
        for k in range(4):
            data |= self.read_word(4 * line + k) << (64 * k)
        return Response(KIND_LOAD, tag, data)

    def store(self, line, data, tag=0):
        for k in range(4):
            self.write_word(4 * line + k, data >> (64 * k))
        return Response(KIND_STORE, tag, 0)

    # AXI4 slave
    def axi_write(self, address, beats, size, burst):
        """Each beat is (data, strobe) and the size is in bytes. Returns BRESP."""
        if size not in (8, 16) or burst == BURST_FIXED:
            return RESP_SLVERR
        response = RESP_OKAY
        for beat_address, (data, strobe) in zip(burst_addresses(address, len(beats), size, burst), beats):
            first = (beat_address >> 3) & ~1
            words = (first, first + 1) if size == 16 else (beat_address >> 3,)
            enables = [(strobe >> (8 * (word & 1))) & 0xFF for word in words]
            if any(enable not in (0x00, 0xFF) for enable in enables):
                response = RESP_SLVERR
                continue
            for word, enable in zip(words, enables):
                if enable == 0xFF:
                    self.write_word(word, data >> (64 * (word & 1)))
        return response

    def axi_read(self, address, length, size, burst):
        """Returns (RDATA, RRESP) per beat. A size-8 beat returns its whole 16-byte pair."""
        if size not in (8, 16) or burst == BURST_FIXED:
            return [(0, RESP_SLVERR)] * length
        beats = []
        for beat_address in burst_addresses(address, length, size, burst):
            first = (beat_address >> 3) & ~1
            beats.append((self.read_word(first) | (self.read_word(first + 1) << 64), RESP_OKAY))
        return beats


def burst_addresses(address, length, size, burst):
    if burst == BURST_WRAP:
        if length not in (2, 4, 8, 16):
            raise ValueError("WRAP burst of %d beats" % length)
        span = size * length
        lower = address - address % span
        aligned = address - address % size
        return [lower + (aligned - lower + n * size) % span for n in range(length)]
    aligned = address - address % size
    return [(aligned + n * size) & 0xFFFF for n in range(length)]


# ============================================================================
# Workloads
# ============================================================================
def ctc_interleaver(couples=2400, p0=53, p1=66, p2=24, p3=2):
    half = couples // 2
    offsets = (1, 1 + half + p1, 1 + p2, 1 + half + p3)
    return [(p0 * j + offsets[j % 4]) % couples for j in range(couples)]


def turbo_addresses(window=24, **parameters):
    """Interleaved addresses read window by window, each window from its last couple."""
    permutation = ctc_interleaver(**parameters)
    order = []
    for start in range(0, len(permutation), window):
        order.extend(permutation[j] for j in reversed(range(start, min(start + window, len(permutation)))))
    return order


def turbo_gathers():
    addresses = turbo_addresses()
    return [(0, addresses[k:k + LANES]) for k in range(0, len(addresses), LANES)]


def random_gathers(count, seed=1):
    generator = random.Random(seed)
    return [(0, [generator.randrange(SAMPLES) for _ in range(LANES)]) for _ in range(count)]


def peak_gathers(count):
    """Lane i always meets bank i (H = 0), on rows that change every gather."""
    return [(0, [32 * (k % ROWS) + 2 * lane + (k & 1) for lane in range(LANES)]) for k in range(count)]


# ============================================================================
# Cycle model
# ============================================================================
Element = collections.namedtuple("Element", "slot lane bank row half")
Beat = collections.namedtuple("Beat", "slot lane data")
Result = collections.namedtuple("Result", "responses accepted answered conflicts")


class Pipeline:
    """Steps one clock edge at a time. Every stage reads the state left by the previous edge."""

    def __init__(self, memory, gather_queue_depth=32, landing_depth=LANDING_DEPTH,
                 return_buffer_depth=RETURN_BUFFER_DEPTH):
        self.memory = memory
        self.gather_queue_depth = gather_queue_depth
        self.landing_depth = landing_depth
        self.return_buffer_depth = return_buffer_depth

    def run(self, gathers, ready=lambda edge: True, limit=None):
        memory = self.memory
        rows = memory.rows
        limit = limit or 64 * len(gathers) + 200

        # front and sorter
        input_register = None
        sorter = None
        sorter_out = []
        request_station = []
        tile_input = []
        gq_credit = [self.gather_queue_depth] * BANKS
        gq_returns = collections.defaultdict(lambda: [0] * BANKS)
        conflicts = [0] * BANKS

        # banks and return channels
        gather_queue = [collections.deque() for _ in range(BANKS)]
        sram_stage = [[] for _ in range(BANKS)]
        return_buffer = [collections.deque() for _ in range(BANKS)]
        tile_output = [None] * BANKS
        return_station = [None] * BANKS
        return_credit = [self.landing_depth] * BANKS
        return_returns = collections.defaultdict(lambda: [0] * BANKS)
        landing = [collections.deque() for _ in range(BANKS)]
        lane_pointer = [0] * LANES
        lane_write = [None] * LANES

        # retire
        head = tail = count = outstanding = 0
        alloc_ok = True
        lane_written = [0] * SLOTS
        lane_data = [[0] * LANES for _ in range(SLOTS)]
        slot_tag = [None] * SLOTS
        read_stage = None
        response = None

        pending = collections.deque((tag, base, indices) for tag, (base, indices) in enumerate(gathers))
        responses, accepted, answered = [], [], []

        for edge in range(limit):
            # response port
            resp_fire = response is not None and ready(edge)
            if resp_fire:
                responses.append(Response(KIND_GATHER, response[0], response[1]))
                answered.append(edge)
            stage_moves = read_stage is not None and (response is None or resp_fire)
            head_complete = count > 0 and lane_written[head] == (1 << LANES) - 1
            retire = head_complete and (read_stage is None or stage_moves)
            next_response = read_stage if stage_moves else (None if resp_fire else response)
            if retire:
                data = 0
                for lane in range(LANES):
                    data |= lane_data[head][lane] << (32 * lane)
                next_read_stage = (slot_tag[head], data)
            else:
                next_read_stage = None if stage_moves else read_stage

            # lane write stage: the beat that a lane arbiter took at the
            # previous edge is written now, with its lane-written bit
            for lane in range(LANES):
                beat = lane_write[lane]
                if beat is not None:
                    assert slot_tag[beat.slot] is not None, "lane data for a free slot"
                    assert not lane_written[beat.slot] >> lane & 1, "lane written twice"
                    lane_written[beat.slot] |= 1 << lane
                    lane_data[beat.slot][lane] = beat.data

            # lane arbiters, round robin over the landing FIFO heads
            lane_write = [None] * LANES
            for lane in range(LANES):
                for step in range(BANKS):
                    bank = (lane_pointer[lane] + step) % BANKS
                    if landing[bank] and landing[bank][0].lane == lane:
                        beat = landing[bank].popleft()
                        lane_write[lane] = beat
                        return_returns[edge + 3][bank] += 1
                        lane_pointer[lane] = (bank + 1) % BANKS
                        break

            # landing FIFOs
            for bank in range(BANKS):
                if return_station[bank] is not None:
                    landing[bank].append(return_station[bank])
                    assert len(landing[bank]) <= self.landing_depth, "landing FIFO overflow"
            return_station = tile_output

            # bank arbiters: a grant needs room for two beats, counting the
            # beats already granted and not yet sent
            granted = [None] * BANKS
            for bank in range(BANKS):
                room = self.return_buffer_depth - len(return_buffer[bank]) - len(sram_stage[bank])
                if gather_queue[bank] and room >= 2:
                    granted[bank] = gather_queue[bank].popleft()
                    gq_returns[edge + 3][bank] += 1

            # tile output register: the oldest waiting beat, straight from
            # the SRAM stage when the return buffer is empty
            next_tile_output = [None] * BANKS
            for bank in range(BANKS):
                return_credit[bank] += return_returns[edge][bank]
                waiting = list(return_buffer[bank]) + sram_stage[bank]
                if waiting and return_credit[bank] > 0:
                    next_tile_output[bank] = waiting.pop(0)
                    return_credit[bank] -= 1
                assert len(waiting) <= self.return_buffer_depth, "return buffer overflow"
                return_buffer[bank] = collections.deque(waiting)
            tile_output = next_tile_output
            return_returns.pop(edge, None)

            # SRAM stage
            for bank in range(BANKS):
                element = granted[bank]
                if element is None:
                    sram_stage[bank] = []
                else:
                    word = memory.banks[bank][element.row]
                    sram_stage[bank] = [Beat(element.slot, element.lane, (word >> (32 * element.half)) & MASK32)]

            # gather queues, tile input registers, request stations
            for element in tile_input:
                gather_queue[element.bank].append(element)
                assert len(gather_queue[element.bank]) <= self.gather_queue_depth, "gather queue overflow"
            tile_input = request_station
            request_station = sorter_out

            # sorter: up to two elements per bank a cycle, each with a credit
            for bank in range(BANKS):
                gq_credit[bank] += gq_returns[edge][bank]
            gq_returns.pop(edge, None)
            sorter_out = []
            if sorter is not None:
                sent_to = [0] * BANKS
                held = []
                for element in sorter:
                    if sent_to[element.bank] < 2 and gq_credit[element.bank] > 0:
                        sent_to[element.bank] += 1
                        gq_credit[element.bank] -= 1
                        sorter_out.append(element)
                    else:
                        held.append(element)
                for bank in {element.bank for element in held}:
                    conflicts[bank] += 1
                sorter = held or None
            input_moves = sorter is None and input_register is not None
            if input_moves:
                sorter = input_register
                input_register = None

            # gather port: ready needs the input register free and alloc_ok
            accept = pending and alloc_ok and input_register is None
            if accept:
                tag, base, indices = pending.popleft()
                slot = tail
                input_register = [Element(slot, lane, *sample_place(base, index, rows))
                                  for lane, index in enumerate(indices)]
                slot_tag[slot] = tag
                tail = (tail + 1) % SLOTS
                accepted.append(edge)

            # retire and slot count
            if retire:
                lane_written[head] = 0
                slot_tag[head] = None
                head = (head + 1) % SLOTS
            count += int(bool(accept)) - int(retire)
            outstanding += int(bool(accept)) - int(resp_fire)
            assert outstanding <= SLOTS, "more requests outstanding than slots"
            alloc_ok = SLOTS - outstanding >= 2
            read_stage = next_read_stage
            response = next_response

            if len(responses) == len(gathers):
                break
        else:
            raise RuntimeError("pipeline did not drain in %d cycles" % limit)

        return Result(responses, accepted, answered, conflicts)


def gathers_per_cycle(result):
    """Gathers over the cycles from the first request accepted to the last response taken."""
    return len(result.responses) / (result.answered[-1] - result.accepted[0])


def latency(result, which=0):
    return result.answered[which] - result.accepted[which]


# ============================================================================
# Reports
# ============================================================================
def report_rates(depths=GATHER_QUEUE_DEPTHS, random_count=2000, peak_count=2000):
    memory = Memory()
    memory.fill_random(1)
    workloads = (
        ("turbo interleaver", turbo_gathers()),
        ("random gathers", random_gathers(random_count)),
        ("banks 0 to 7", peak_gathers(peak_count)),
    )
    print("gathers per cycle, landing FIFO depth %d, return buffer depth %d"
          % (LANDING_DEPTH, RETURN_BUFFER_DEPTH))
    print("%-20s %8s" % ("workload", "gathers") + "".join("   depth %2d" % depth for depth in depths))
    for name, gathers in workloads:
        line = "%-20s %8d" % (name, len(gathers))
        for depth in depths:
            line += "   %8.3f" % gathers_per_cycle(Pipeline(memory, depth).run(gathers))
        print(line)


def report_loops(count=2000):
    memory = Memory()
    gathers = peak_gathers(count)
    print("gathers per cycle on banks 0 to 7, gather queue depth 32")
    for depth in (4, 5, 6):
        result = Pipeline(memory, landing_depth=depth).run(gathers)
        print("  landing FIFO depth %d, return buffer depth %d   %8.3f"
              % (depth, RETURN_BUFFER_DEPTH, gathers_per_cycle(result)))
    for depth in (2, 3, 4):
        result = Pipeline(memory, return_buffer_depth=depth).run(gathers)
        print("  landing FIFO depth %d, return buffer depth %d   %8.3f"
              % (LANDING_DEPTH, depth, gathers_per_cycle(result)))


def report_latency():
    memory = Memory()
    latencies = set()
    for first in range(BANKS):
        banks = [(first + step) % BANKS for step in range(LANES)]
        indices = [2 * bank for bank in banks]
        latencies.add(latency(Pipeline(memory).run([(0, indices)])))
    for odd in (0, 1):
        indices = [2 * (2 * lane + odd) for lane in range(LANES)]
        latencies.add(latency(Pipeline(memory).run([(0, indices)])))
    print("conflict-free gather latency: %s cycles, spread %d"
          % (", ".join(str(value) for value in sorted(latencies)), max(latencies) - min(latencies)))


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=("rates", "latency", "loops"), nargs="?", default="rates")
    arguments = parser.parse_args(argv)
    if arguments.report == "rates":
        report_latency()
        report_rates()
    elif arguments.report == "loops":
        report_loops()
    else:
        report_latency()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
