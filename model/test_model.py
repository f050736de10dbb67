import numpy as np
import pytest

import ldpcd_model as model


DEFAULT = model.shift_table()


def encoded_frame(length, seed, table=DEFAULT):
    rng = np.random.default_rng(seed)
    user = model.random_user_bits(length, rng)
    codeword, rank, changed = model.encode(user, table)
    return rng, user, codeword, rank, changed


# PHI TABLES

def test_table_spot_values():
    assert model.PHI[0] == 255 and model.PHI[1] == 89 and model.PHI[8] == 25
    assert model.PHI[127] == 0
    assert model.INVERSE_PHI[0] == 39 and model.INVERSE_PHI[1] == 33 and model.INVERSE_PHI[32] == 6
    assert model.inverse_threshold() == 111
    assert model.INVERSE_PHI[110] == 1 and not model.INVERSE_PHI[111:].any()
    assert np.all(np.diff(model.PHI) <= 0) and np.all(np.diff(model.INVERSE_PHI) <= 0)


def test_round_half_away():
    assert [model.round_half_away(x) for x in (0.5, 1.5, -0.5, -2.5, 2.49)] == [1, 2, -1, -3, 2]
    values = np.array([0.5, 1.5, -0.5, -2.5, 2.49])
    assert list(model.round_half_away_array(values)) == [1, 2, -1, -3, 2]


# CODE AND ENCODER

def test_default_table_has_no_four_cycles():
    assert model.four_cycles(DEFAULT, 16) == []


@pytest.mark.parametrize("length", [4, 5, 7, 8, 12])
def test_encoder_satisfies_every_check(length):
    _, user, codeword, rank, changed = encoded_frame(length, length)
    assert not model.syndrome(codeword, DEFAULT).any()
    assert 508 <= rank <= 510
    assert changed <= 510 - rank
    assert int((codeword[:length - 2, 0] != user).sum()) == changed
    assert np.array_equal(codeword[:length - 4, 0], user[:length - 4])


def test_flipped_bit_fails_parity():
    _, _, codeword, _, _ = encoded_frame(6, 3)
    codeword[2, 1, 77] ^= 1
    assert int(model.syndrome(codeword, DEFAULT).sum()) == 3


# BANK ADDRESSING

def test_variable_addressing_matches_rows():
    for p in range(3):
        for k, j in model.SLOTS:
            r = p + k
            s = int(DEFAULT[r % 8, k, j])
            for b in range(model.GROUPS):
                for m in range(model.LANES):
                    row = (b + 64 * m - s) % model.LIFT
                    assert model.variable_bank_location(p, k, j, b, m, DEFAULT) == model.bank_location(r, row)


# NODES

def test_check_node_absent_and_negative_zero():
    messages = np.array([0x88, 0x80, 0x10, 0x7F, 0xFF, 0x20])
    present = np.array([True, True, True, True, False, True])
    result = model.check_node(messages, present)
    # negative zero reads as zero, so every edge but the zero one sees a phi of 255 or more
    assert result[1] != 0 and result[1] & 0x80
    assert all(result[e] == 0 for e in (0, 2, 3, 5))
    assert result[4] == 0


def test_variable_node_saturates():
    decision, extrinsic, app = model.variable_node(
        np.uint8(0x40), np.array([0x7F, 0x7F, 0x7F], dtype=np.uint8), np.array([True, True, True]))
    assert app == 64 + 3 * 127 and decision == 0
    assert list(extrinsic) == [127, 127, 127]
    decision, extrinsic, app = model.variable_node(
        np.uint8(0x82), np.array([0x01, 0x80, 0x55], dtype=np.uint8), np.array([True, True, False]))
    assert app == -1 and decision == 1
    assert list(extrinsic) == [0x82, 0x81, 0x81]


# DECODER

def test_high_snr_returns_user_data():
    rng, _, codeword, _, _ = encoded_frame(6, 11)
    raw = model.awgn_llr(codeword, 9.0, rng)
    assert (model.hard_decisions(raw) != codeword).any()
    decided = model.Decoder(1).decode(model.channel_messages(raw), DEFAULT, 4)
    assert np.array_equal(decided, codeword[:4, 0])


def test_stale_banks_do_not_change_decisions():
    rng, _, codeword, _, _ = encoded_frame(5, 21)
    messages = model.channel_messages(model.awgn_llr(codeword, 1.5, rng))
    decoder = model.Decoder(2)
    first = decoder.decode(messages, DEFAULT, 3)
    second = decoder.decode(messages, DEFAULT, 3)
    decoder.scramble()
    third = decoder.decode(messages, DEFAULT, 3)
    fourth = model.Decoder(99).decode(messages, DEFAULT, 3)
    for other in (second, third, fourth):
        assert np.array_equal(first, other)


def test_row_used_before_written_is_caught():
    decoder = model.Decoder(3)
    with pytest.raises(AssertionError):
        decoder.read_row(0, 2, True)


def reference_decode(raw, table, iterations):
    # Straight reading of the window schedule on per-row edge arrays, without bank images.
    length = raw.shape[0]
    channel = 2 * raw
    q_value = {}
    r_value = {}
    decided = np.zeros((length - 2, 256), dtype=np.uint8)
    for t in range(length):
        for iteration in range(iterations):
            fresh = [iteration == 0 and (t == 0 or r == t + 3) for r in range(t, t + 4)]
            for r in range(t, t + 4):
                present = [(k, j) for k, j in model.SLOTS if 0 <= r - k < length]
                if fresh[r - t] or not present:
                    continue
                for edge in present:
                    if r - edge[0] < t:
                        continue
                    others = [q_value[(r,) + other] for other in present if other != edge]
                    total = sum(model.PHI[np.abs(value)] for value in others)
                    negative = np.bitwise_xor.reduce([value < 0 for value in others])
                    magnitude = model.INVERSE_PHI[total]
                    r_value[(r,) + edge] = np.where(negative, -magnitude, magnitude)
            for p in range(t, min(t + 4, length)):
                for j in range(2):
                    incoming = []
                    for k in range(3):
                        r = p + k
                        rows = (np.arange(256) - table[r % 8, k, j]) % 256
                        if r <= t + 3 and not fresh[r - t]:
                            incoming.append(r_value[(r, k, j)][rows])
                        else:
                            incoming.append(np.zeros(256, dtype=np.int64))
                    app = channel[p, j] + sum(incoming)
                    for k in range(3):
                        r = p + k
                        if r <= t + 3:
                            rows = (np.arange(256) - table[r % 8, k, j]) % 256
                            q_value.setdefault((r, k, j), np.zeros(256, dtype=np.int64))[rows] = \
                                np.clip(app - incoming[k], -127, 127)
                    if p == t and j == 0 and t <= length - 3:
                        decided[t] = app < 0
    return decided


def test_matches_plain_schedule():
    rng, _, codeword, _, _ = encoded_frame(6, 31)
    raw = model.awgn_llr(codeword, 1.5, rng)
    raw[4:] = 0
    expected = reference_decode(raw, DEFAULT, 3)
    assert np.array_equal(model.Decoder(4).decode(model.channel_messages(raw, 4), DEFAULT, 3), expected)


# PORT BEATS

def test_effective_config():
    assert model.effective_config(2, 0) == (4, 4)
    assert model.effective_config(16, 5) == (16, 4)
    assert model.effective_config(1023, 2) == (1023, 2)


def test_beat_layout():
    raw = np.random.default_rng(5).integers(-32, 32, size=(4, 2, 256))
    beats = model.llr_beats(raw)
    assert len(beats) == 4 * 128 and beats[0] >> 24 == 1 and not any(beat >> 24 for beat in beats[1:])
    e = 64 + 17
    for n in range(4):
        field = (beats[128 + e] >> (6 * n)) & 0x3F
        assert field - 64 * (field >> 5) == raw[1, 1, 4 * 17 + n]
    assert len(model.llr_beats(raw, cut=(3, 37))) == 3 * 128 + 37

    decided = np.zeros((2, 256), dtype=np.uint8)
    decided[1, 16 * 5 + 3] = 1
    output = model.decision_beats(decided)
    assert len(output) == 32 and output[16 + 5] == 1 << 3 and output[31] == 1 << 16


def test_split_frames_finds_the_cut():
    rng = np.random.default_rng(8)
    first = rng.integers(-32, 32, size=(8, 2, 256))
    second = rng.integers(-32, 32, size=(4, 2, 256))
    beats = [5, 7] + model.llr_beats(first, cut=(3, 37)) + model.llr_beats(second) + [9]
    beats += model.llr_beats(second)
    frames = model.split_frames(beats, [8, 4, 4])
    assert len(frames) == 3
    assert frames[0][1] == 3 and np.array_equal(frames[0][0][:3], first[:3])
    for raw, cut_position in frames[1:]:
        assert cut_position is None and np.array_equal(raw, second)
