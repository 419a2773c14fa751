#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_tcm_ref.py : self checks of the reference model
# ----------------------------------------------------------------------------
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tcm_ref as ref  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ============================================================================
# Address map and hash
# ============================================================================
@check
def hash_examples():
    # the example of the plan's address map section, worked by hand
    place = ref.sample_place(0x02A5, 0, ref.hash_rows())
    assert (place.bank, place.row, place.half) == (2, 0x15, 1), place
    place = ref.sample_place(0x0200, 0xA5, ref.hash_rows(hash0=0x001))
    assert (place.bank, place.row, place.half) == (3, 0x15, 1), place
    assert ref.tile_of(place.bank) == 1
    assert ref.macro_of(0x115) == (1, 0x15)

    # every row bit in every hash row: w[3:0] = 0xF is inverted to 0
    every = ref.hash_rows(hash0=0x7FFFFFF, hash1=0x1FF)
    assert every == (0x1FF, 0x1FF, 0x1FF, 0x1FF), every
    assert ref.bank_of(0x1FFF, every) == 0
    assert ref.bank_of(0x1FEF, every) == 0xF
    assert ref.bank_of(0x0013, ref.hash_rows(hash0=0x1 << 18)) == 0x7

    # sample addresses wrap at 16384
    assert ref.sample_place(16383, 2, ref.hash_rows()) == ref.Place(0, 0, 1)


@check
def hash_keeps_each_row_a_permutation():
    generator = random.Random(7)
    for _ in range(50):
        rows = tuple(generator.randrange(512) for _ in range(4))
        for row in range(ref.ROWS):
            banks = {ref.bank_of(16 * row + low, rows) for low in range(16)}
            assert len(banks) == 16, (rows, row, banks)


# ============================================================================
# Workload
# ============================================================================
@check
def turbo_interleaver():
    permutation = ref.ctc_interleaver()
    assert sorted(permutation) == list(range(2400))
    assert permutation[:4] == [1, 1320, 131, 1362], permutation[:4]

    # windows of 24 couples, each read from its last couple to its first
    addresses = ref.turbo_addresses()
    assert len(addresses) == 2400
    assert addresses[:2] == [22, 1191], addresses[:2]
    assert addresses[23] == permutation[0] and addresses[24] == permutation[47]
    gathers = ref.turbo_gathers()
    assert len(gathers) == 300 and all(len(indices) == 8 for _, indices in gathers)


# ============================================================================
# Functional model
# ============================================================================
@check
def store_load_and_gather():
    memory = ref.Memory(ref.hash_rows(hash0=0x0A5 | 0x13 << 9, hash1=0x101))
    line = 0x2C3
    data = sum((0x1111111111111111 * (k + 1)) << (64 * k) for k in range(4))
    assert memory.store(line, data, tag=4) == ref.Response(ref.KIND_STORE, 4, 0)
    assert memory.load(line, tag=5) == ref.Response(ref.KIND_LOAD, 5, data)

    # sample 2w + h is half h of word w, lane i at bits [32i+31:32i]
    word = 4 * line + 2
    indices = [2 * word + 1, 2 * word, 0, 2 * word + 1, 1, 2, 3, 2 * word]
    response = memory.gather(0, indices, tag=9)
    lanes = [(response.data >> (32 * lane)) & ref.MASK32 for lane in range(8)]
    assert lanes[0] == 0x33333333 and lanes[1] == 0x33333333 and lanes[2] == 0, lanes
    assert response.kind == ref.KIND_GATHER and response.tag == 9


@check
def axi_bursts():
    memory = ref.Memory()
    beats = [((0xB0 + n) << 64 | (0xA0 + n), 0xFFFF) for n in range(4)]
    assert memory.axi_write(0x100, beats, 16, ref.BURST_INCR) == ref.RESP_OKAY
    assert [memory.read_word(0x20 + n) for n in range(8)] == [0xA0, 0xB0, 0xA1, 0xB1, 0xA2, 0xB2, 0xA3, 0xB3]

    # wrap at 64 bytes from 0x130: 0x130, 0x100, 0x110, 0x120
    assert ref.burst_addresses(0x130, 4, 16, ref.BURST_WRAP) == [0x130, 0x100, 0x110, 0x120]
    read = memory.axi_read(0x130, 4, 16, ref.BURST_WRAP)
    assert [data & 0xFF for data, _ in read] == [0xA3, 0xA0, 0xA1, 0xA2], read

    # an 8-byte read returns the whole 16-byte pair
    assert memory.axi_read(0x108, 1, 8, ref.BURST_INCR) == [(0xB0 << 64 | 0xA0, ref.RESP_OKAY)]

    # 8-byte writes take the byte lanes of their address
    assert memory.axi_write(0x108, [(0xC0 << 64 | 0xDEAD, 0xFF00)], 8, ref.BURST_INCR) == ref.RESP_OKAY
    assert memory.read_word(0x21) == 0xC0 and memory.read_word(0x20) == 0xA0

    # a beat with a partial word strobe is not written, the others are
    beats = [(0x11 << 64 | 0x10, 0xFFFF), (0x21 << 64 | 0x20, 0x0FFF), (0x31 << 64 | 0x30, 0xFF00)]
    assert memory.axi_write(0x100, beats, 16, ref.BURST_INCR) == ref.RESP_SLVERR
    assert [memory.read_word(0x20 + n) for n in range(6)] == [0x10, 0x11, 0xA1, 0xB1, 0xA2, 0x31]

    # size 4 and FIXED write nothing and read nothing
    assert memory.axi_write(0x100, [(0, 0xFFFF)], 4, ref.BURST_INCR) == ref.RESP_SLVERR
    assert memory.axi_write(0x100, [(0, 0xFFFF)], 16, ref.BURST_FIXED) == ref.RESP_SLVERR
    assert memory.read_word(0x20) == 0x10
    assert memory.axi_read(0x100, 2, 16, ref.BURST_FIXED) == [(0, ref.RESP_SLVERR)] * 2


# ============================================================================
# Cycle model
# ============================================================================
@check
def conflict_free_latency():
    memory = ref.Memory()
    for first in range(ref.BANKS):
        indices = [2 * ((first + lane) % ref.BANKS) for lane in range(8)]
        result = ref.Pipeline(memory).run([(0, indices)])
        assert ref.latency(result) == 14, (first, ref.latency(result))


@check
def pipeline_matches_functional_model():
    memory = ref.Memory(ref.hash_rows(hash0=0x1234567, hash1=0x0F3))
    memory.fill_random(3)
    gathers = ref.random_gathers(400, seed=5) + ref.turbo_gathers()[:100]
    result = ref.Pipeline(memory, gather_queue_depth=16).run(gathers, ready=lambda edge: edge % 7 != 3)
    assert [response.tag for response in result.responses] == list(range(len(gathers)))
    for response, (base, indices) in zip(result.responses, gathers):
        assert response == memory.gather(base, indices, tag=response.tag), response.tag


@check
def credit_loops_set_the_peak_rate():
    memory = ref.Memory()
    gathers = ref.peak_gathers(600)
    rate = ref.gathers_per_cycle(ref.Pipeline(memory).run(gathers))
    assert rate > 0.97, rate

    # a return credit comes back in six cycles, so four landing entries give 4/6
    rate = ref.gathers_per_cycle(ref.Pipeline(memory, landing_depth=4).run(gathers))
    assert 0.64 < rate < 0.69, rate

    # two-beat room with the SRAM stage counted: two entries give one grant in two
    rate = ref.gathers_per_cycle(ref.Pipeline(memory, return_buffer_depth=2).run(gathers))
    assert 0.48 < rate < 0.52, rate


@check
def turbo_rate_meets_the_target():
    memory = ref.Memory()
    for depth in ref.GATHER_QUEUE_DEPTHS:
        rate = ref.gathers_per_cycle(ref.Pipeline(memory, depth).run(ref.turbo_gathers()))
        assert rate >= 0.6, (depth, rate)


@check
def response_stall_keeps_order():
    memory = ref.Memory()
    memory.fill_random(11)
    gathers = ref.random_gathers(100, seed=13)
    result = ref.Pipeline(memory).run(gathers, ready=lambda edge: edge > 120)
    assert len(result.responses) == 100
    assert result.accepted[30] < 120 < result.accepted[31], result.accepted[29:33]
    assert [response.tag for response in result.responses] == list(range(100))


# ============================================================================
# Run
# ============================================================================
def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
