import random

import pytest

from lychee_model import (
    BEATS_PER_PACKET, COUNT_WRAP, IDENTITY, MASK32, SAMPLES_PER_PACKET, WORDS_PER_PACKET,
    Block, Timebase, beats_packet, check_beats, check_packet, constant_read, delay_value,
    difi_packet, packet_beats, parse_packet, rnd, sample_index, sat16, split_packets,
    table_row, transfer, unpack_iq, waits_for_engine,
)


def ramp(dish, polarization, index, time=None):
    return (index % 1000 - 500 + 100 * dish, 300 - index % 700 - 50 * polarization)


def loud(dish, polarization, index, time=None):
    sample = ramp(dish, polarization, index)
    return (40 * sample[0], 40 * sample[1])


def direct_fir(block, dish, polarization, position, phase):
    total_i = 0
    total_q = 0
    for k in range(block.taps):
        tap = (block.table[dish][phase] >> (16 * k)) & 0xFFFF
        tap -= (tap >> 15) << 16
        sample = ramp(dish, polarization, (position - k) & MASK32)
        total_i += tap * sample[0]
        total_q += tap * sample[1]
    return (sat16(rnd(total_i, 15)), sat16(rnd(total_q, 15)))


def phase_table():
    return [table_row([8192 + 64 * phase, -4096 + 16 * phase, 2048 - 8 * phase, 0])
            for phase in range(256)]


# arithmetic

def test_rounding_half_up():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(-3, 1) == -1
    assert rnd(2, 2) == 1
    assert rnd(-2, 2) == 0
    assert rnd(-6, 2) == -1
    assert rnd(5, 0) == 5


def test_saturation_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768


def test_fir_saturates():
    block = Block(taps=3)
    block.table[0][0] = table_row([-32768, 0, 0])
    block.present = 1
    block.unmasked = 1
    streams = {(0, 0, 10): (-32768, 32767)}
    result = block.run(10, 10, streams)[0]
    assert result.taps[0][0] == (32767, -32767)


# sample index and timebase

def test_index_wraps_at_two_to_the_32():
    last_count = 2**32 - 1 - 63 * COUNT_WRAP
    assert sample_index(63, last_count) == 2**32 - 1
    assert sample_index(63, last_count, 1) == 0
    timebase = Timebase(63, last_count)
    timebase.step()
    assert (timebase.seconds, timebase.count, timebase.time) == (63, last_count + 1, 0)


def test_timebase_second_boundary():
    timebase = Timebase(5, COUNT_WRAP - 1)
    before = timebase.time
    timebase.step()
    assert (timebase.seconds, timebase.count) == (6, 0)
    assert timebase.time == (before + 1) & MASK32 == sample_index(6, 0)
    timebase.advance(-1)
    assert (timebase.seconds, timebase.count) == (5, COUNT_WRAP - 1)
    assert sample_index(5, COUNT_WRAP - 10, 12) == sample_index(6, 2)
    with pytest.raises(ValueError):
        timebase.load(0, 1 << 32)


# Loads at the boundary: seconds and count over the next sample times, from the load on
@pytest.mark.parametrize("count, expected", [
    (67_499_998, [(7, 67_499_998), (7, 67_499_999), (8, 0), (8, 1)]),
    (67_499_999, [(7, 67_499_999), (8, 0), (8, 1), (8, 2)]),
    (67_500_000, [(7, 67_500_000), (8, 0), (8, 1), (8, 2)]),
    (0x7FFFFFFF, [(7, 0x7FFFFFFF), (8, 0), (8, 1), (8, 2)]),
    (0xFFFFFFFF, [(7, 0xFFFFFFFF), (8, 0), (8, 1), (8, 2)]),
])
def test_timebase_load_at_the_boundary(count, expected):
    timebase = Timebase(7, count)
    loaded = timebase.time
    assert loaded == (7 * COUNT_WRAP + count) & MASK32
    seen = []
    for step in range(len(expected)):
        seen.append((timebase.seconds, timebase.count))
        assert timebase.time == (loaded + step) & MASK32
        timebase.step()
    assert seen == expected

    # T runs on by one, and the stamps from T and from the load agree
    later = Timebase(7, count)
    later.advance(1000)
    assert later.time == (loaded + 1000) & MASK32
    lag = 2 if count == 67_499_998 else 1
    assert (later.seconds, later.count) == (8, 1000 - lag)
    assert (later.at(loaded).seconds, later.at(loaded).count) == (7, count)
    stamp = later.at((loaded + 5) & MASK32)
    assert (stamp.seconds, stamp.count) == (8, 5 - lag)


def test_timebase_after_a_load_past_the_second():
    timebase = Timebase(7, 67_500_000)
    loaded = timebase.time
    timebase.advance(10)
    assert timebase.time != sample_index(timebase.seconds, timebase.count)
    assert timebase.time == (sample_index(timebase.seconds, timebase.count) + 1) & MASK32
    with pytest.raises(ValueError):
        timebase.at((loaded - 1) & MASK32)

    # A load of a good count restores T = seconds x 67,500,000 + count
    timebase.load(9, 400)
    timebase.advance(COUNT_WRAP)
    assert (timebase.seconds, timebase.count) == (10, 400)
    assert timebase.time == sample_index(10, 400)
    assert timebase.at(sample_index(9, 399)).count == 399


def test_output_packets_after_a_load_past_the_second():
    block = Block(taps=2)
    block.beam_ids = [0x100, 0x101]
    timebase = Timebase(2, 0xFFFFFFFF)
    first = timebase.time
    results = block.run(first, (first + 400) & MASK32, ramp)
    packets = block.pack(results, timebase)
    start = (first + 127) & ~127
    assert [packet.time for packet in packets if packet.beam == 0] == [start, start + 128]
    for packet in packets:
        assert (packet.words[4], packet.words[6]) == (3, packet.time - first - 1)


# delay tracking

@pytest.mark.parametrize("rate, advance", [(0x555555, 0), (-0x555555, 2)])
def test_delay_step_keeps_history_consecutive(rate, advance):
    block = Block(taps=3)
    block.table[1] = phase_table()
    start_delay = delay_value(100, 0x800000)
    block.set_delay(1, start_delay, rate)
    first = 5000
    results = block.run(first, first + 40, ramp)

    advances = set()
    for k, result in enumerate(results):
        delay = (start_delay + rate * k) & ((1 << 40) - 1)
        position = (result.time - (delay >> 24)) & MASK32
        assert result.positions[1] == position
        if k:
            advances.add((position - results[k - 1].positions[1]) & MASK32)
        for polarization in range(2):
            expected = direct_fir(block, 1, polarization, position, (delay >> 16) & 0xFF)
            assert result.taps[1][polarization] == expected
    assert advances == {1, advance}
    assert block.history[1][0] == [ramp(1, 0, (results[-1].positions[1] - k) & MASK32)
                                   for k in range(3)]


def counting(dish, polarization, index, time=None):
    if polarization:
        return (0, 16 * index)
    return (8 * index, -8 * index)


# Taps 1/2, 1/4 and 1/8 with samples 8 x index: f_0 is (4 h0 + 2 h1 + h2, -(4 h0 + 2 h1 + h2))
# and f_1 is (0, 8 h0 + 4 h1 + 2 h2), where h is the history as indexes, with no rounding.
# Before the step s is 102 and the history {102, 101, 100}.
@pytest.mark.parametrize("step, history", [
    (0, [102, 101, 100]),
    (1, [103, 102, 101]),
    (2, [104, 103, 102]),
    (3, [105, 102, 101]),
    (1000, [1102, 102, 101]),
    (-5, [97, 102, 101]),
])
@pytest.mark.parametrize("cause", ["time load", "delay commit"])
def test_history_after_a_step_of_s(step, history, cause):
    block = Block(taps=3)
    block.table[0][0] = table_row([0x4000, 0x2000, 0x1000])
    block.present = 1
    block.unmasked = 1
    block.set_delay(0, delay_value(2000))
    for time in (2100, 2101, 2102):
        result = block.sample(time, counting)
    assert result.positions[0] == 102
    assert result.taps[0] == [(710, -710), (0, 1420)]

    if cause == "time load":
        result = block.sample(2102 + step, counting)
    else:
        block.set_delay(0, delay_value(2001 - step))
        result = block.sample(2103, counting)

    assert result.positions[0] == history[0]
    assert block.history[0][0] == [counting(0, 0, index) for index in history]
    assert block.history[0][1] == [counting(0, 1, index) for index in history]
    expected = {0: 710, 1: 717, 2: 724, 3: 725, 1000: 4713, -5: 693}[step]
    assert 4 * history[0] + 2 * history[1] + history[2] == expected
    assert result.taps[0] == [(expected, -expected), (0, 2 * expected)]


# hub

def test_beam_sum_masks_and_saturates():
    block = Block(taps=2)
    for dish in range(4):
        block.table[dish][0] = table_row([16384, 16384])
        block.weights[0][dish][0] = (32767, 0)
        block.weights[1][dish][1] = (0, 16384)
    block.unmasked = 0b1011
    streams = {}
    for dish in range(4):
        streams[(dish, 0, 99)] = (20000, -100)
        streams[(dish, 0, 100)] = (20000, -300)
        streams[(dish, 1, 100)] = (1000, 2000)
    result = block.run(100, 100, streams)[0]

    assert result.taps[0] == [(20000, -200), (500, 1000)]
    assert result.partials[0][0] == (rnd(20000 * 32767, 10), rnd(-200 * 32767, 10))
    assert result.partials[0][1] == (rnd(-1000 * 16384, 10), rnd(500 * 16384, 10))
    three_i = 3 * rnd(20000 * 32767, 10)
    assert result.beams[0] == (32767, rnd(3 * rnd(-200 * 32767, 10), 5))
    assert result.sums[0][0] == three_i
    assert result.errors[0] == (-32767, -rnd(3 * rnd(-200 * 32767, 10), 5))


# LMS

def lms_block():
    block = Block(taps=3)
    rows = phase_table()
    for dish in range(4):
        block.table[dish] = rows
        for weight_set in range(2):
            for polarization in range(2):
                block.weights[weight_set][dish][polarization] = (
                    3000 + 700 * dish - 900 * weight_set, -1500 + 400 * polarization)
    block.pilots = [[(8000 - 30 * i, 5000 + 20 * i) for i in range(256)],
                    [(-6000 + 10 * i, 7000 - 40 * i) for i in range(256)]]
    block.mu = 2
    block.pilot_enable = True
    block.present = 0b1011
    block.unmasked = 0b1011
    return block


@pytest.mark.parametrize("start_map", [0, 1])
def test_lms_round_slot_order_and_effect_times(start_map):
    block = lms_block()
    block.map = start_map
    block.set_pilot_schedule(32, 16, 0)
    results = block.run(0, 70, loud)

    rounds = [result for result in results if result.round]
    assert [result.time for result in rounds] == [32]
    start = rounds[0]
    assert [update.slot for update in start.updates] == [0, 1, 2, 3, 6, 7, 8, 9, 10, 11, 14, 15]
    for update in start.updates:
        assert update.effect_time == 32 + 8 + 4 * update.weight_set + update.dish

    update = start.updates[5]
    error = start.errors[update.weight_set ^ start.map]
    tap = start.taps[update.dish][update.polarization]
    real = error[0] * tap[0] + error[1] * tap[1]
    imaginary = error[1] * tap[0] - error[0] * tap[1]
    assert update.new == (sat16(update.old[0] + rnd(real, 17)),
                          sat16(update.old[1] + rnd(imaginary, 17)))

    weights = {(u.weight_set, u.dish, u.polarization): u for u in start.updates}
    for result in results[33:60]:
        for dish in (0, 1, 3):
            for beam in range(2):
                weight_set = beam ^ result.map
                total = [0, 0]
                for polarization in range(2):
                    update = weights[(weight_set, dish, polarization)]
                    weight = update.new if result.time >= update.effect_time else update.old
                    tap = result.taps[dish][polarization]
                    total[0] += tap[0] * weight[0] - tap[1] * weight[1]
                    total[1] += tap[0] * weight[1] + tap[1] * weight[0]
                assert result.partials[dish][beam] == (rnd(total[0], 10), rnd(total[1], 10))


def test_pilot_windows_and_errors():
    block = lms_block()
    block.map = 1
    block.set_pilot_schedule(2**32 - 40, 20, 50)
    results = block.run(2**32 - 50, 2**32 + 100, loud)

    inside = [result.time for result in results if result.window]
    expected = [(2**32 - 40 + 50 * n + k) & MASK32 for n in range(3) for k in range(20)]
    assert inside == [time for time in expected if time <= 100 or time >= 2**32 - 50]
    assert [result.time for result in results if result.round] == [2**32 - 32, 16, 64]
    for result in results:
        for beam in range(2):
            pilot = block.pilots[beam ^ 1][result.time % 256] if result.window else (0, 0)
            assert result.pilots[beam] == pilot
            assert result.errors[beam] == (pilot[0] - result.beams[beam][0],
                                           pilot[1] - result.beams[beam][1])

    block.pilot_enable = False
    assert not any(result.window for result in block.run(101, 300, loud))


# beam swap

@pytest.mark.parametrize("length, armed, expected", [
    (16, 20, 20),
    (16, 40, 51),
    (16, 48, 51),
    (16, 55, 55),
    (17, 40, 67),
])
def test_swap_deferral(length, armed, expected):
    block = lms_block()
    block.set_pilot_schedule(32, length, 0)
    block.arm_swap(armed)
    results = block.run(0, 90, ramp)
    assert [result.time for result in results if result.map] == list(range(expected, 91))


# round decisions

def window_block(start, length, mu=5):
    block = lms_block()
    block.mu = mu
    block.set_pilot_schedule(start, length, 0)
    return block


def swap_time(results):
    return next(result.time for result in results if result.map)


@pytest.mark.parametrize("cleared, last_round, swapped", [(144, 128, 147), (145, 144, 163)])
def test_pilot_enable_cleared_at_a_round_start(cleared, last_round, swapped):
    # Window of 200 from 32 with a swap due at 72: a clear that takes effect at 144 leaves
    # the round start 144 out of the window, one at 145 keeps it and its round
    block = window_block(32, 200)
    block.arm_swap(72)
    results = block.run(0, cleared - 1, loud)
    block.pilot_enable = False
    results += block.run(cleared, 260, loud)

    assert [result.time for result in results if result.window] == list(range(32, cleared))
    rounds = [result.time for result in results if result.round]
    assert rounds == list(range(32, last_round + 1, 16))
    assert all(result.round == (result.window and result.time % 16 == 0) for result in results)
    assert swap_time(results) == swapped


def test_mu_is_latched_when_the_round_starts():
    reference = window_block(32, 8, mu=7)
    expected = [result.updates for result in reference.run(0, 60, loud)]

    block = window_block(32, 8, mu=7)
    results = block.run(0, 32, loud)
    block.mu = 0
    results += block.run(33, 60, loud)
    assert [result.updates for result in results] == expected
    assert all(update.new != update.old for update in results[32].updates)


def test_start_written_in_a_window_keeps_its_length():
    block = window_block(32, 48)
    results = block.run(0, 47, loud)
    block.write_pilot_start(3032)
    results += block.run(48, 120, loud)
    assert [result.time for result in results if result.window] == list(range(32, 80))
    assert [result.time for result in results if result.round] == [32, 48, 64]
    assert block.window_next == 3032 and block.window_armed


@pytest.mark.parametrize("written, window", [(31, []), (32, list(range(32, 80)))])
def test_start_written_at_an_opening(written, window):
    # Taken before the opening's sample time, the new start replaces it. Taken in it, the
    # window opens for its whole length and the new start only sets the next opening.
    block = window_block(32, 48)
    results = block.run(0, written - 1, loud)
    block.write_pilot_start(3032)
    results += block.run(written, 120, loud)
    assert [result.time for result in results if result.window] == window


# absent dish

RATE = 0x0AE3C4


def test_absent_dish_delay_moves_at_its_rate():
    block = Block(taps=3)
    block.present = 0b0111
    block.unmasked = 0b0111
    start = delay_value(86)
    block.set_delay(3, start, RATE)
    block.set_delay(2, start, RATE)
    block.run(1000, 1886, ramp)
    mask = (1 << 40) - 1
    assert block.delay[3] == (start + 887 * RATE) & mask
    assert block.delay[3] >> 24 == 86 + (887 * RATE >> 24)
    assert block.delay[3] == block.delay[2]

    # Across a time load both move by one step
    block.run(1950, 1950, ramp)
    assert block.delay[3] == (start + 888 * RATE) & mask
    assert block.delay[2] == (start + 888 * RATE) & mask


# round starts after a time load

def test_round_start_close_to_the_last_is_skipped():
    reference = window_block(32, 195, mu=4)
    expected = [result for result in reference.run(0, 73, loud) if result.round]

    # T jumps from 74 to 96, so the round start 96 comes 10 sample times after 64
    block = window_block(32, 195, mu=4)
    results = block.run(0, 73, loud) + block.run(96, 260, loud)
    rounds = [result for result in results if result.round]
    assert [result.time for result in rounds] == [32, 48, 64] + list(range(112, 241, 16))
    assert [result.updates for result in rounds[:3]] == [result.updates for result in expected]
    skipped = next(result for result in results if result.time == 96)
    assert skipped.window and not skipped.round

    # Rounds 16 apart are unchanged, and the skip counts sample times run, not T
    assert all(later.step - earlier.step >= 16 for earlier, later in zip(rounds, rounds[1:]))


# register accesses

@pytest.mark.parametrize("address, write, waits", [
    (0x0800 + 4 * 17, False, False),
    (0x0C00 + 4 * 200, False, False),
    (0x0800 + 4 * 17, True, True),
    (0x0C00 + 4 * 255, True, True),
    (0x0100, False, False),
    (0x0100, True, False),
    (0x1000 + 0x80C, False, False),
])
def test_only_pilot_writes_wait_for_the_engine(address, write, waits):
    assert waits_for_engine(address, write) == waits


# packets

def test_packet_round_trip_through_beats():
    generator = random.Random(7)
    samples = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
               for _ in range(SAMPLES_PER_PACKET)]
    words = difi_packet(0x1235, 63, 2**32 - 63 * COUNT_WRAP - 5, samples,
                        packet_count=9, oui=0xABCDEF)
    assert len(words) == WORDS_PER_PACKET
    assert words[0] == 0x18590087

    beats = packet_beats(words)
    assert len(beats) == BEATS_PER_PACKET
    assert beats[0] == ((words[1] << 32) | words[0], 0xFF, False)
    assert beats[-1] == (words[134], 0x0F, True)
    assert all(tkeep == 0xFF and not tlast for _, tkeep, tlast in beats[:-1])
    assert beats_packet(beats) == words
    assert check_beats(beats) == (True, "ok")

    packet = parse_packet(beats_packet(beats))
    assert (packet.stream_id, packet.polarization, packet.packet_count) == (0x1235, 1, 9)
    assert packet.index == 2**32 - 5
    assert packet.samples == samples
    assert [unpack_iq(word) for word in words[7:]] == samples


def test_packet_checks_refuse_bad_packets():
    words = difi_packet(2, 1, 1000, [(0, 0)] * SAMPLES_PER_PACKET)
    beats = packet_beats(words)

    early = list(beats)
    early[30] = (early[30][0], 0xFF, True)
    assert check_beats(early) == (False, "tlast")
    assert [len(packet) for packet in split_packets(early)] == [31, 37]

    narrow = list(beats)
    narrow[-1] = (narrow[-1][0], 0xFF, True)
    assert check_beats(narrow) == (False, "tkeep")

    cases = [(0, words[0] & ~(1 << 27), "class present"),
             (0, words[0] ^ (1 << 28) ^ (2 << 28), "type"),
             (0, words[0] & ~(3 << 20) | (2 << 20), "tsf"),
             (0, words[0] & ~0xFFFF | 134, "size"),
             (3, 0x00000001, "packet class"),
             (5, 1, "fraction upper"),
             (6, COUNT_WRAP, "count")]
    for position, value, reason in cases:
        bad = list(words)
        bad[position] = value
        assert check_packet(bad) == (False, reason)
    assert check_packet(words[:-1]) == (False, "length")


def test_output_packets():
    block = Block(taps=2)
    block.table[0][0] = table_row([32767, 0])
    block.weights[0][0][0] = (32767, 0)
    block.weights[1][0][0] = (0, 32767)
    block.present = 1
    block.unmasked = 1
    block.beam_ids = [0x100, 0x101]
    block.oui = 0x123456
    timebase = Timebase(2, COUNT_WRAP - 200)
    first = timebase.time
    results = block.run(first, first + 600, ramp)
    packets = block.pack(results, timebase, packet_counts=(15, 3), dropped=[(1, (first + 600) // 128 - 3)])

    numbers = [(packet.beam, packet.number) for packet in packets]
    start = -(-first // 128)
    assert numbers == [(0, start), (1, start), (0, start + 1), (0, start + 2), (1, start + 2),
                       (0, start + 3), (1, start + 3)]
    assert [packet.packet_count for packet in packets] == [15, 3, 0, 1, 5, 2, 6]

    for packet in packets:
        words = packet.words
        assert check_packet(words) == (True, "ok")
        stamp = timebase.at(packet.number * 128)
        assert (words[4], words[6]) == (stamp.seconds, stamp.count)
        assert words[1] == 0x100 + packet.beam
        assert words[2] == 0x123456
        assert (words[0] >> 16) & 0xF == packet.packet_count
        offset = packet.number * 128 - first
        assert [unpack_iq(word) for word in words[7:]] == [
            results[offset + k].beams[packet.beam] for k in range(128)]
    assert {packet.words[4] for packet in packets} == {2, 3}


# registers

def test_revision_reads_base_and_metal_revision():
    assert constant_read(0x000C) == 0x00000400
    assert constant_read(0x000C) >> 16 == 0
    assert (constant_read(0x000C) >> 8) & 0xFF == 4
    assert constant_read(0x000C) & 0xFF == 0
    assert constant_read(0x0000) == IDENTITY
    assert constant_read(0x0008) is None


def test_revision_write_is_ignored_with_okay():
    assert transfer(0x000C) == ("OKAY", False)
    assert transfer(0x000C, write=True) == ("OKAY", False)
    assert transfer(0x0000, write=True) == transfer(0x000C, write=True)
    assert transfer(0x000C, size=1) == ("ERROR", False)
    assert transfer(0x000E) == ("ERROR", False)


@pytest.mark.parametrize("address", [0x002C, 0x0038, 0x003C, 0x004C, 0x0060, 0x00FC, 0x0140,
                                     0x07FC, 0x5000, 0x7FFC])
def test_unmapped_addresses_get_error(address):
    assert transfer(address) == ("ERROR", False)
    assert transfer(address, write=True) == ("ERROR", False)


@pytest.mark.parametrize("address, stored", [(0x0004, True), (0x0008, False), (0x0018, True),
                                             (0x013C, True), (0x0FFC, True), (0x1000, True),
                                             (0x1808, True), (0x180C, False), (0x4FFC, False)])
def test_writes_to_mapped_addresses(address, stored):
    assert transfer(address, write=True) == ("OKAY", stored)
