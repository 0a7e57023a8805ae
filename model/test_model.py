# Reference model tests

import random
from pathlib import Path

import pytest

import lsync_model as model

CASES_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "fir_cases.memh"


def random_samples(count, seed=1):
    rng = random.Random(seed)
    return [rng.randrange(-128, 128) for _ in range(count)]


def octet_index(j, o):
    return model.OCTETS_PER_MF * j + o


# Scrambler

def test_scrambler_zero_history():
    # From s[k] = d[k] ^ s[k-14] ^ s[k-15]: the single 1 returns at bits 14, 15, 28, 30
    scrambler = model.Scrambler(0)
    assert [scrambler.scramble(o) for o in (0x80, 0x00, 0x00, 0x00)] == [0x80, 0x03, 0x00, 0x0A]


def test_scrambler_ones_history():
    # Bits 0 to 13 see two ones and cancel, bit 14 sees s[-1] alone
    scrambler = model.Scrambler(0x7FFF)
    assert [scrambler.scramble(o) for o in (0x00, 0x00)] == [0x00, 0x02]


def test_descrambler_inverts_scrambler_for_any_history():
    rng = random.Random(7)
    for _ in range(200):
        history = rng.randrange(1 << 15)
        data = [rng.randrange(256) for _ in range(40)]
        scrambler = model.Scrambler(history)
        descrambler = model.Descrambler(history)
        sent = [scrambler.scramble(o) for o in data]
        assert [descrambler.descramble(o) for o in sent] == data
        assert scrambler.history == descrambler.history


def test_descrambler_recovers_after_two_octets():
    data = random_samples(16, seed=3)
    scrambler = model.Scrambler(0x1234)
    descrambler = model.Descrambler(0x4321)
    received = [descrambler.descramble(scrambler.scramble(o & 0xFF)) for o in data]
    assert received[2:] == [o & 0xFF for o in data[2:]]
    assert received[:2] != [o & 0xFF for o in data[:2]]


def test_history_includes_control_and_ilas():
    samples = random_samples(64, seed=11)
    octets = model.transmit_lane(samples, sync_boundary=2)
    rx = model.receive_lane(octets, sync_boundary=2)
    first = 32 * 7
    assert rx.samples[first][0] == samples[0]
    assert rx.samples[first + 1][0] == samples[1]

    # Restart the transmit history at the data phase: the first octets break
    tx = model.Transmitter()
    broken = model.Descrambler()
    for octet in octets[:first]:
        broken.descramble(octet.value)
    wrong = [broken.descramble(tx.data_octet(o, samples[o])[0]) for o in range(2)]
    assert wrong != [samples[0] & 0xFF, samples[1] & 0xFF]


# Character replacement

def forced_samples(targets):
    """Data that makes the transmitter send the given scrambled values at given positions."""
    tx = model.Transmitter()
    for _ in range(4):
        tx.control(model.CHAR_K)
    for multiframe in range(4):
        for o in range(32):
            tx.ilas_octet(multiframe, o)
    samples = []
    for index in range(64):
        if index in targets:
            value = model.Descrambler(tx.scrambler.history).descramble(targets[index])
        else:
            value = (37 * index) & 0xFF
        tx.data_octet(index % 32, value)
        samples.append(model.to_signed(value, 8))
    return samples


def test_a_and_f_replacement():
    targets = {3: model.CHAR_A, 5: model.CHAR_F, 31: model.CHAR_A, 63: model.CHAR_F}
    samples = forced_samples(targets)
    octets = model.transmit_lane(samples, sync_boundary=0, first_multiframe=-1)
    data = octets[32 * 6:]
    assert [(data[i].value, data[i].k) for i in sorted(targets)] == [
        (model.CHAR_A, 0), (model.CHAR_F, 1), (model.CHAR_A, 1), (model.CHAR_F, 0)]
    flagged = [i for i, octet in enumerate(data) if octet.k]
    assert flagged == [5, 31]

    rx = model.receive_lane(octets, sync_boundary=0)
    assert rx.state == model.DATA
    assert not rx.errors.align_error
    assert [rx.samples[160 + i][0] for i in range(64)] == samples


# Link configuration

def test_config_octets_of_this_link():
    assert model.LinkConfig().octets() == [
        0x00, 0x00, 0x00, 0x80, 0x00, 0x1F, 0x00, 0x07, 0x27, 0x20, 0x00, 0x00, 0x00, 0x30]


def test_fchk_sums_fields():
    # 48 from the link fields, plus DID 0x55, BID 3, ADJCNT 2, LID 17, PHADJ 1, ADJDIR 1
    config = model.LinkConfig(did=0x55, bid=3, adjcnt=2, lid=17, phadj=1, adjdir=1)
    octets = config.octets()
    assert octets[1] == 0x23
    assert octets[2] == 0x71
    assert octets[13] == 0x9D
    assert model.fchk(octets) == 0x9D


def test_fchk_wraps_and_skips_reserved():
    assert model.LinkConfig(did=0xFF).octets()[13] == 0x2F
    assert model.LinkConfig(reserved1=0x5A, reserved2=0xA5).octets()[13] == 0x30


def test_config_check_rejects_each_field():
    assert model.LinkConfig().check()
    for name, value in model.EXPECTED_FIELDS.items():
        assert not model.LinkConfig(**{name: value ^ 1}).check(), name
    assert not model.LinkConfig(fchk=0x31).check()
    assert model.LinkConfig(did=9, lid=3).check()


# Code-group sync and ILAS

def test_cgs_needs_four_consecutive_k():
    rx = model.LaneReceiver()
    for edge, (value, k, err) in enumerate([(0xBC, 1, 0)] * 3 + [(0xBC, 0, 0)]
                                           + [(0xBC, 1, 0)] * 2 + [(0xBC, 1, 1)]
                                           + [(0xBC, 1, 0)] * 3):
        rx.octet(edge, value, k, err)
    assert rx.state == model.CGS
    rx.octet(10, 0xBC, 1)
    assert rx.state == model.WAIT


@pytest.mark.parametrize("link_delay", [0, 1, 17, 31, 44])
@pytest.mark.parametrize("sync_boundary", [2, 5])
def test_first_r_is_multiframe_n_plus_1(link_delay, sync_boundary):
    samples = random_samples(96, seed=link_delay)
    octets = model.transmit_lane(samples, e_s=3, sync_boundary=sync_boundary,
                                 link_delay=link_delay)
    rx = model.receive_lane(octets, e_s=3, sync_boundary=sync_boundary)
    first = 32 * (sync_boundary + 5)
    assert rx.sync_boundary == sync_boundary
    assert rx.phases[0].first_sample == first
    assert [rx.samples[first + i][0] for i in range(96)] == samples
    assert rx.errors == model.LaneErrors()


def test_input_slots_follow_link_delay():
    octets = model.transmit_lane([], sync_boundary=0, link_delay=3)
    cycles = model.lane_input_cycles(octets, 3)
    assert cycles[0] == (1, 0xBC << 8, 0b10, 0)
    assert cycles[1] == (2, 0xBCBC, 0b11, 0)
    ilas = [cycle for cycle in cycles if cycle[0] == 17][0]
    assert ilas[1] == 0x1CBC


def test_non_k_before_sync_returns_to_cgs():
    rx = model.LaneReceiver()
    for edge in range(4):
        rx.octet(edge, 0xBC, 1)
    rx.octet(4, model.CHAR_R, 1)
    assert rx.state == model.CGS
    assert not rx.errors.ilas_error


def test_first_octet_not_r_is_ilas_error():
    rx = model.LaneReceiver()
    for edge in range(4):
        rx.octet(edge, 0xBC, 1)
    rx.see_sync(5, True)
    rx.octet(6, 0xBC, 1)
    assert rx.state == model.WAIT
    rx.octet(7, 0x55, 0)
    assert rx.state == model.CGS
    assert rx.errors.ilas_error


@pytest.mark.parametrize("j, o, value, k", [
    (3, 0, 0x1C, 0),
    (4, 0, 0x1C, 0),
    (5, 31, 0x7C, 0),
    (4, 1, 0x9D, 1),
    (4, 7, 0x01, 0),
])
def test_ilas_position_errors(j, o, value, k):
    octets = model.transmit_lane(random_samples(32), sync_boundary=2)
    octets[octet_index(j, o)].value = value
    octets[octet_index(j, o)].k = k
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.ilas_error
    assert rx.state == model.CGS
    assert rx.phases == []


def test_ilas_bad_fchk_and_capture():
    config = model.LinkConfig(did=0x42, fchk=0x30)
    octets = model.transmit_lane(random_samples(32), sync_boundary=2, config=config)
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.ilas_error
    assert rx.ilas_config == config.octets()


def test_unchecked_ilas_octets():
    octets = model.transmit_lane(random_samples(32), sync_boundary=2)
    for j, o in ((3, 5), (4, 20), (6, 30)):
        octets[octet_index(j, o)].value = 0xBC
        octets[octet_index(j, o)].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.state == model.DATA
    assert not rx.errors.ilas_error


def data_phase_octets(multiframes=3):
    return model.transmit_lane(random_samples(32 * multiframes, seed=5), sync_boundary=2)


def test_one_alignment_error_keeps_data():
    octets = data_phase_octets()
    octets[octet_index(7, 4)].value = model.CHAR_A
    octets[octet_index(7, 4)].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.align_error
    assert rx.state == model.DATA


def test_second_alignment_error_returns_to_cgs():
    octets = data_phase_octets()
    for j, o, char in ((7, 4, model.CHAR_A), (8, 9, model.CHAR_A)):
        octets[octet_index(j, o)].value = char
        octets[octet_index(j, o)].k = 1
    octets[octet_index(7, 31)].k = 0
    octets[octet_index(8, 31)].value = model.CHAR_F
    octets[octet_index(8, 31)].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.state == model.CGS
    assert rx.phases[0].leave_edge == model.boundary(0, 8) + 4


def test_correct_a_clears_alignment_error():
    octets = data_phase_octets()
    for j, o in ((7, 4), (8, 9)):
        octets[octet_index(j, o)].value = model.CHAR_A
        octets[octet_index(j, o)].k = 1
    octets[octet_index(7, 31)].value = model.CHAR_A
    octets[octet_index(7, 31)].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.align_error
    assert rx.state == model.DATA


def test_f_in_position_31_is_alignment_error():
    octets = data_phase_octets()
    octets[octet_index(7, 31)].value = model.CHAR_F
    octets[octet_index(7, 31)].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.align_error


def test_unexpected_k_is_data():
    octets = data_phase_octets()
    index = octet_index(7, 6)
    octets[index].value = model.CHAR_K
    octets[index].k = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.errors.unexpected_k
    assert rx.state == model.DATA

    # Descramble the /K/ with the history of the octets before it
    descrambler = model.Descrambler()
    for octet in octets[:index + 1]:
        expected = descrambler.descramble(octet.value)
    assert rx.samples[32 * 7 + 6][0] == model.to_signed(expected, 8)


@pytest.mark.parametrize("errors, state", [(3, model.DATA), (4, model.CGS)])
def test_four_code_errors(errors, state):
    octets = data_phase_octets()
    for o in range(10, 10 + errors):
        octets[octet_index(8, o)].err = 1
    rx = model.receive_lane(octets, sync_boundary=2)
    assert rx.state == state
    assert rx.errors.code_error
    assert rx.code_errors == errors


def test_sync_fall_holds_off_for_40_cycles():
    octets = data_phase_octets()
    rx = model.receive_lane(octets, sync_boundary=2)
    fall = 200
    rx.see_sync(fall, False)
    assert rx.state == model.CGS
    assert rx.phases[0].leave_edge == fall
    for edge in range(fall, fall + 40):
        rx.octet(edge, 0xBC, 1, 1)
    assert rx.code_errors == 0
    for edge in range(fall + 40, fall + 42):
        rx.octet(edge, 0xBC, 1)
        rx.octet(edge, 0xBC, 1)
    assert rx.state == model.WAIT


# Delay buffer and validity

def released(link_delay, cable_delay=0, multiframes=12, preset=0):
    samples = random_samples(32 * multiframes, seed=link_delay + 100)
    octets = model.transmit_lane(samples, sync_boundary=2, link_delay=link_delay)
    rx = model.receive_lane(octets, sync_boundary=2)
    stream = model.release_samples(rx, 32 * multiframes, preset, cable_delay)
    return samples, rx, stream


@pytest.mark.parametrize("link_delay", [0, 9, 44])
def test_in_time_up_to_44_octets(link_delay):
    samples, rx, stream = released(link_delay)
    first = 32 * 7
    assert [s.valid for s in stream] == [s.slot >= first for s in stream]
    assert [s.value for s in stream[first:]] == samples[:len(stream) - first]
    assert not rx.errors.late


def test_late_from_64_octets():
    _, rx, stream = released(64)
    data = stream[32 * 7:]
    assert all(s.late and not s.valid and s.value == 0 for s in data)
    assert not any(s.late for s in stream[:32 * 7])
    assert rx.errors.late


def test_read_before_data_state_is_invalid():
    # At 80 octets the first samples are read before the lane enters DATA
    _, rx, stream = released(80)
    data = stream[32 * 7:]
    assert not any(s.valid or s.value for s in data)
    assert not data[0].late
    assert data[-1].late
    assert rx.errors.late


@pytest.mark.parametrize("link_delay", range(45, 55))
def test_link_delays_45_to_54_in_time(link_delay):
    samples, rx, stream = released(link_delay)
    first = 32 * 7
    assert all(s.valid for s in stream[first:])
    assert [s.value for s in stream[first:]] == samples[:len(stream) - first]
    assert not rx.errors.late


@pytest.mark.parametrize("cable_delay", [0, 1, 2, 3, 4, 5, 6, 7, 8, 37])
def test_late_threshold_follows_cable_delay(cable_delay):
    in_time = 54 + 4 * -(-cable_delay // 4)
    _, rx, stream = released(in_time, cable_delay)
    data = stream[32 * 7 + cable_delay:]
    assert all(s.valid and not s.late for s in data)
    assert not rx.errors.late
    _, rx, stream = released(in_time + 1, cable_delay)
    data = stream[32 * 7 + cable_delay:]
    assert all(s.late and not s.valid for s in data)
    assert rx.errors.late


def test_group_deadline_edges():
    for j in (0, 5, 40):
        for o in range(32):
            for d in (0, 1, 4, 5, 959):
                expected = 16 * (j + 2) + 2 * (o // 4) + 2 * -(-d // 4) - 4
                assert model.group_deadline(0, 32 * j + o, d) == expected
    assert model.group_deadline(7, 0, 0) == 7 + 32 - 4


def test_group_is_late_as_a_whole():
    # At 54 octets the last octet of each group meets its deadline exactly
    samples, rx, _ = released(54)
    group = 32 * 9 + 4 * 3
    value, edge = rx.samples[group + 3]
    assert edge == model.group_deadline(0, group, 0)
    rx.samples[group + 3] = (value, edge + 1)
    stream = model.release_samples(rx, 32 * 12)
    late = [s.slot for s in stream if s.late]
    assert late == [group, group + 1, group + 2, group + 3]
    assert stream[group - 1].valid and stream[group + 4].valid
    assert rx.errors.late


def test_early_octets_of_a_group_do_not_decide():
    # The first three octets may arrive as late as the last one
    samples, rx, _ = released(54)
    group = 32 * 9 + 4 * 5
    deadline = model.group_deadline(0, group, 0)
    for u in range(group, group + 3):
        rx.samples[u] = (rx.samples[u][0], deadline)
    stream = model.release_samples(rx, 32 * 12)
    assert all(s.valid for s in stream[32 * 7:])
    assert not rx.errors.late


def test_cable_delay_absorbs_link_delay():
    samples, rx, stream = released(60, cable_delay=20)
    assert not rx.errors.late
    assert stream[32 * 7 + 20].value == samples[0]


def test_cable_delay_limit():
    with pytest.raises(ValueError):
        released(0, cable_delay=960)


def test_data_phase_ends_with_link():
    samples, rx, _ = released(0)
    rx.see_sync(model.read_edge(0, 32 * 9), False)
    stream = model.release_samples(rx, 32 * 12)
    valid = [s.slot for s in stream if s.valid]
    assert valid == list(range(32 * 7, 32 * 9))


# Filter

@pytest.mark.parametrize("total, rounded", [
    (128, 1), (-128, -1), (384, 2), (-384, -2), (640, 3), (-640, -3),
    (127, 0), (-127, 0), (129, 1), (-129, -1), (256, 1), (-256, -1), (-1, 0),
])
def test_round_half_away(total, rounded):
    assert model.round_half_away(total) == rounded


def test_saturation():
    assert model.round_half_away(32639) == 127
    assert model.round_half_away(32640) == 128
    assert model.round_half_away(-32896) == -129
    assert [model.saturate(v) for v in (128, 127, -128, -129, 2028)] == [127, 127, -128, -128, 127]
    assert model.fir_output([511] * 8, [127] * 8) == 127
    assert model.fir_output([511] * 8, [-128] * 8) == -128
    assert model.fir_output([-512] * 8, [-128] * 8) == 127


def test_identity_and_delay():
    samples = random_samples(40)
    assert model.fir_block(model.reset_coefficients(), samples) == samples
    assert model.fir_block([0, 0, 0, 256, 0, 0, 0, 0], samples) == [0, 0, 0] + samples[:-3]


def test_fir_sums_taps():
    # 100*10 - 37*20 + 3*(-128) = -124, rounds to -0.48 -> 0; +256 more gives 1
    assert model.fir_output([100, -37, 3], [10, 20, -128]) == 0
    assert model.fir_output([100, -37, 3, 256], [10, 20, -128, 1]) == 1


def test_fir_cases_file():
    lines = CASES_FILE.read_text().splitlines()
    assert lines[0] == "// Generated by model/make_fir_cases.py, do not edit"
    words = [model.to_signed(int(line, 16), 32) for line in lines[1:]]
    assert all(len(line) == 8 for line in lines[1:])
    count = words[0]
    size = model.TAPS + 128
    assert count >= 8
    assert len(words) == 1 + count * size
    for case in range(count):
        block = words[1 + case * size:1 + (case + 1) * size]
        coefficients = block[:model.TAPS]
        samples = block[model.TAPS:model.TAPS + 64]
        expected = block[model.TAPS + 64:]
        assert all(-512 <= c < 512 for c in coefficients)
        assert all(-128 <= x < 128 for x in samples)
        assert model.fir_block(coefficients, samples) == expected, f"case {case}"


# Coefficient sets

def test_commit_copies_at_next_boundary():
    bank = model.CoefficientBank(e_s=5)
    bank.write(1, 0x3FF)
    assert bank.shadow[:2] == [256, -1]
    assert bank.commit(model.boundary(5, 10) + 3) == 11
    assert bank.commit(model.boundary(5, 12)) == 13
    assert bank.for_release(8) == model.reset_coefficients()
    assert bank.for_release(9)[:2] == [256, -1]


def test_commit_before_alignment_covers_every_release():
    bank = model.CoefficientBank(e_s=600)
    bank.write(0, 0x200)
    assert bank.commit(35) == 0
    assert bank.for_release(0)[0] == -512


def test_each_released_multiframe_uses_one_set():
    samples = random_samples(32 * 6, seed=21)
    octets = model.transmit_lane(samples, sync_boundary=2)
    rx = model.receive_lane(octets, sync_boundary=2)
    stream = model.release_samples(rx, 32 * 13)
    bank = model.CoefficientBank()
    for index, value in enumerate([0, 256, 0, 0, 0, 0, 0, 0]):
        bank.write(index, value)
    bank.commit(model.boundary(0, 10) + 7)
    outputs = model.filter_stream(stream, bank)

    # Multiframes released at B_10 and earlier pass, later ones are delayed by one
    values = [s.value for s in stream]
    for output in outputs[32 * 7:]:
        shift = 1 if output.slot // 32 >= 9 else 0
        assert output.value == values[output.slot - shift], output.slot


def test_output_follows_newest_input():
    samples = random_samples(64, seed=4)
    octets = model.transmit_lane(samples, sync_boundary=2)
    rx = model.receive_lane(octets, sync_boundary=2)
    stream = model.release_samples(rx, 32 * 10, preset=96)
    bank = model.CoefficientBank()
    bank.shadow = [0, 0, 0, 256, 0, 0, 0, 0]
    bank.commit(-1)
    outputs = model.filter_stream(stream, bank)
    first = outputs[32 * 7]
    assert first.valid and first.time == 96 + 32 * 7
    assert first.value == 0
    assert outputs[32 * 7 + 3].value == samples[0]


# Lane output

def test_pack_earliest_in_low_bits():
    assert model.pack_samples([1, 2, 3, 4, 5, 6, 7, 8]) == 0x0807060504030201
    assert model.pack_samples([-1, -128, 0, 0, 0, 0, 0, 127]) == 0x7F0000000000_80FF
    assert model.unpack_word(0x7F0000000000_80FF) == [-1, -128, 0, 0, 0, 0, 0, 127]


def test_out_edges():
    for e_s in (0, 5, 1234):
        for j in (0, 7, 100):
            edges = [model.lane_word_edge(e_s, j, i) for i in range(4)]
            assert edges[0] == e_s + 16 * (j + 2) + 19
            assert [edge - edges[0] for edge in edges] == [0, 4, 8, 12]
            assert all((edge - e_s) % 4 == 3 for edge in edges)


@pytest.mark.parametrize("cable_delay", [0, 3, 37])
def test_out_time_and_valid(cable_delay):
    preset = 320
    samples = random_samples(32 * 8, seed=cable_delay)
    octets = model.transmit_lane(samples, sync_boundary=2)
    rx = model.receive_lane(octets, sync_boundary=2)
    stream = model.release_samples(rx, 32 * 14, preset, cable_delay)
    words = model.pack_words(model.filter_stream(stream, model.CoefficientBank()))
    for word in words:
        first_sample = 32 * word.release + 8 * word.index - cable_delay
        if word.valid:
            assert word.time == preset + first_sample
            offset = first_sample - 32 * 7
            assert model.unpack_word(word.data) == samples[offset:offset + 8]
        else:
            assert word.data == 0 and word.time == 0
        assert word.valid == (first_sample >= 32 * 7)
        assert word.first == (word.index == 0)


def test_out_time_wraps():
    preset = (1 << 48) - 32 * 8
    _, rx, stream = released(0, preset=preset)
    words = model.pack_words(model.filter_stream(stream, model.CoefficientBank()))
    times = [w.time for w in words if w.first and w.valid]
    assert times[:3] == [(1 << 48) - 32, 0, 32]


# Corner turn

def test_corner_turn_word_numbers():
    assert model.corner_turn_word(0, 0) == (0, 0)
    assert model.corner_turn_word(63, 3) == (0, 255)
    assert model.corner_turn_word(64, 0) == (1, 0)
    assert model.corner_turn_word(130, 1) == (2, 9)


def test_corner_turn_addresses():
    assert model.corner_turn_location(0, 0, 0) == ("A", 0, 0)
    assert model.corner_turn_location(1, 0, 0) == ("A", 1, 64)
    assert model.corner_turn_location(3, 5, 1) == ("B", 0, 193)
    assert model.corner_turn_location(2, 255, 2) == ("A", 1, 191)


def test_every_fill_cycle_writes_each_bank_once():
    cells = set()
    for w in range(256):
        banks = {model.corner_turn_location(lane, w, 0)[1] for lane in range(4)}
        assert banks == {0, 1, 2, 3}
        cells |= {model.corner_turn_location(lane, w, 0) for lane in range(4)}
    assert len(cells) == 1024


def test_write_edges():
    edges = model.write_edges(7, 10, 2)
    assert edges == {"landing": 7 + 192 + 28, "bank_register": 7 + 192 + 32,
                     "sram_write": 7 + 192 + 36}
    assert model.write_edges(7, 64, 0)["sram_write"] == model.block_first_write(7, 1)
    assert model.block_first_write(7, 1) == 7 + 1024 + 60


def test_drain_edges():
    assert model.drain_edge(0, 0, 0, 0) == 1089
    assert model.drain_edge(0, 1, 3, 255) == 1024 + 60 + 1029 + 768 + 255
    assert model.drain_edge(10, 2, 1, 6) == 10 + 2048 + 60 + 1029 + 256 + 6
    edges = [model.drain_edge(0, k, lane, w) for k in range(3) for lane in range(4)
             for w in range(256)]
    assert edges == list(range(1089, 1089 + 3 * 1024))


def test_drain_starts_after_last_write():
    for k in range(3):
        last_write = model.write_edges(0, 64 * k + 63, 3)["sram_write"]
        assert model.drain_edge(0, k, 0, 0) - last_write == 9


def test_drain_reads_fit_between_fills():
    # Reads of block k must use the clk_qtr edges after its last write and before
    # block k+2 writes the same set, and there are exactly enough of them
    last_write = model.write_edges(0, 63, 3)["sram_write"]
    next_fill = model.block_first_write(0, 2)
    read_edges = range(last_write + 4, next_fill, 4)
    assert len(read_edges) == 256


def run_four_lanes(link_delays=(0, 15, 31, 44), cable_delays=(0, 0, 0, 0),
                   enabled=(1, 1, 1, 1), e_s=0):
    lanes = [model.LaneStimulus(random_samples(32 * 121, seed=lane), link_delays[lane],
                                cable_delays[lane], preset=64, enabled=bool(enabled[lane]))
             for lane in range(4)]
    return lanes, model.run_block(lanes, blocks=2, e_s=e_s)


def test_end_to_end_identity():
    lanes, (results, corner_turn, port) = run_four_lanes()
    block = [word for word in port if word.edge >= model.drain_edge(0, 1, 0, 0)]
    assert len(block) == 1024
    for lane in range(4):
        part = block[256 * lane:256 * (lane + 1)]
        assert all(word.lane == lane and word.valid for word in part)
        assert [word.start for word in part] == [True] + [False] * 255
        samples = []
        for word in part:
            samples += model.unpack_word(word.data)
        offset = 32 * 64 - 32 * 7
        assert samples == lanes[lane].samples[offset:offset + 2048]
    assert corner_turn.blocks[1].lane_valid == [True] * 4
    assert corner_turn.blocks[1].lane_time == [64 + 2048] * 4


def test_first_block_invalid_and_zero():
    _, (_, corner_turn, port) = run_four_lanes()
    assert corner_turn.blocks[0].lane_valid == [False] * 4
    assert corner_turn.blocks[0].lane_time == [0] * 4
    first = port[:1024]
    assert not any(word.valid or word.data for word in first)
    assert [word.lane for word in first if word.start] == [0, 1, 2, 3]


def test_bf_valid_per_lane_part():
    _, (_, corner_turn, port) = run_four_lanes(link_delays=(0, 64, 0, 0), enabled=(1, 1, 1, 0))
    block = port[1024:]
    valid = [block[256 * lane].valid for lane in range(4)]
    assert valid == [True, False, True, False]
    assert corner_turn.blocks[1].lane_valid == [True, False, True, True]
    for lane in (1, 3):
        assert not any(word.data for word in block[256 * lane:256 * (lane + 1)])
        assert block[256 * lane].start and block[256 * lane].lane == lane


def test_block_times_follow_cable_delay():
    _, (_, corner_turn, _) = run_four_lanes(link_delays=(0, 0, 0, 0), cable_delays=(0, 3, 37, 8))
    assert corner_turn.blocks[1].lane_time == [64 + 2048 - d for d in (0, 3, 37, 8)]


def test_corner_turn_memory_holds_rotated_words():
    _, (results, corner_turn, _) = run_four_lanes()
    for lane, w in ((0, 0), (1, 5), (2, 130), (3, 255)):
        memory_set, bank, address = model.corner_turn_location(lane, w, 1)
        word = results[lane].words[4 * 64 + w]
        assert corner_turn.memory[memory_set][bank][address] == word.data


# Latency

def test_latency_of_last_sample():
    for e_s in (0, 3, 1001):
        for j in (0, 5, 64):
            assert model.latency(j, 31, 0, e_s) == 72
    table = model.latency_table()
    assert [row[1] for row in table] == [32, 19, 1, 4, 4, 12]
    assert [row[2] for row in table] == [32, 51, 52, 56, 60, 72]
    assert len(model.latency_table(0, 7)) == 5


def test_latency_other_samples():
    assert model.latency(0, 0) == 60
    assert model.latency(0, 7) == 60
    assert model.latency(0, 8) == 64
    assert model.latency(0, 31, cable_delay=1) == 76
    assert max(model.latency(0, o) for o in range(32)) <= 80


def test_latency_matches_end_to_end():
    for e_s in (0, 9):
        _, (results, corner_turn, _) = run_four_lanes(e_s=e_s)
        for lane in range(4):
            j = 70
            last_word = [w for w in results[lane].words if w.release == j and w.index == 3][0]
            write = model.write_edges(e_s, last_word.release, last_word.index)["sram_write"]
            assert write - model.boundary(e_s, j) == 72
