import functools
import math

import numpy as np


# CODE CONSTANTS

LIFT = 256
LANES = 4
GROUPS = LIFT // LANES
BANK_WORDS = 256
BEATS_PER_POSITION = 128
SLOTS = [(k, j) for k in range(3) for j in range(2)]

DEFAULT_SHIFT_TABLE = (
    60, 163, 52, 114, 215, 251,
    225, 122, 1, 41, 56, 147,
    50, 230, 5, 251, 160, 107,
    203, 128, 178, 182, 192, 39,
    174, 45, 149, 147, 234, 72,
    158, 12, 188, 186, 236, 216,
    46, 204, 255, 59, 217, 251,
    203, 132, 215, 245, 12, 114,
)


# PHI TABLES

def round_half_away(x):
    magnitude = abs(x)
    whole = math.floor(magnitude)
    if magnitude - whole >= 0.5:
        whole += 1
    return int(math.copysign(whole, x)) if whole else 0


def phi(x):
    return -math.log(math.tanh(x / 2.0))


def forward_phi_table():
    table = [255]
    for m in range(1, 128):
        table.append(min(255, round_half_away(32.0 * phi(m / 8.0))))
    return np.array(table, dtype=np.int32)


def inverse_phi_table():
    # A zero sum means every other edge lies where P rounds to 0, so answer the smallest such
    # magnitude rather than 127. Saturating at 127 let confident checks outvote the channel.
    table = [int(np.nonzero(forward_phi_table() == 0)[0][0])]
    for u in range(1, 2048):
        table.append(min(127, round_half_away(8.0 * phi(u / 32.0))))
    return np.array(table, dtype=np.int32)


PHI = forward_phi_table()
INVERSE_PHI = inverse_phi_table()


def inverse_threshold(table=INVERSE_PHI):
    nonzero = np.nonzero(table)[0]
    return int(nonzero[-1]) + 1


# SHIFT TABLE

def shift_table(entries=DEFAULT_SHIFT_TABLE):
    entries = np.asarray(entries, dtype=np.int64)
    if entries.shape != (48,) or entries.min() < 0 or entries.max() > 255:
        raise ValueError("a shift table has 48 entries of 0 .. 255")
    return entries.reshape(8, 3, 2)


def table_entries(table):
    return [int(value) for value in np.asarray(table).reshape(48)]


def complement_shift0(entries=DEFAULT_SHIFT_TABLE):
    entries = list(entries)
    entries[0] ^= 0xFF
    entries[1] ^= 0xFF
    return tuple(entries)


def effective_config(length, iterations):
    length &= 0x3FF
    iterations &= 0x7
    if length < 4:
        length = 4
    if iterations == 0 or iterations > 4:
        iterations = 4
    return length, iterations


# PARITY CHECKS

ROW = np.arange(LIFT)


def edge_variables(r, k, j, table):
    return (ROW + int(table[r % 8, k, j])) % LIFT


def edge_present(r, k, length):
    return 0 <= r - k <= length - 1


def syndrome(codeword, table):
    length = codeword.shape[0]
    checks = np.zeros((length + 2, LIFT), dtype=np.uint8)
    for r in range(length + 2):
        for k, j in SLOTS:
            if edge_present(r, k, length):
                checks[r] ^= codeword[r - k, j, edge_variables(r, k, j, table)]
    return checks


def four_cycles(table, length):
    """Cycles of length four in the lifted graph of a frame, as (r1, r2, (p1, j1), (p2, j2))."""
    found = []
    for r1 in range(length + 2):
        for r2 in range(r1 + 1, min(r1 + 3, length + 2)):
            shared = [(r1 - k, j) for k, j in SLOTS
                      if edge_present(r1, k, length) and 0 <= r2 - (r1 - k) <= 2]
            for a in range(len(shared)):
                for b in range(a + 1, len(shared)):
                    (p1, j1), (p2, j2) = shared[a], shared[b]
                    total = (table[r1 % 8, r1 - p1, j1] - table[r2 % 8, r2 - p1, j1]
                             + table[r2 % 8, r2 - p2, j2] - table[r1 % 8, r1 - p2, j2])
                    if total % LIFT == 0:
                        found.append((r1, r2, shared[a], shared[b]))
    return found


# ENCODER

def gf2_solve(matrix, rhs):
    rows, columns = matrix.shape
    work = np.concatenate([matrix, rhs[:, None]], axis=1).astype(np.uint8)
    pivots = []
    row = 0
    for column in range(columns):
        candidates = np.nonzero(work[row:, column])[0]
        if candidates.size == 0:
            continue
        pivot = row + candidates[0]
        if pivot != row:
            work[[row, pivot]] = work[[pivot, row]]
        others = np.nonzero(work[:, column])[0]
        others = others[others != row]
        work[others] ^= work[row]
        pivots.append(column)
        row += 1
        if row == rows:
            break
    if np.any(work[row:, columns]):
        raise ValueError("termination system has no solution")
    solution = np.zeros(columns, dtype=np.uint8)
    for index, column in enumerate(pivots):
        solution[column] = work[index, columns]
    return solution, len(pivots)


def parity_from_check(r, values, table, length):
    # Column 1 of position r is the only unknown on the rows of check position r.
    total = None
    for k, j in SLOTS:
        if (k, j) == (0, 1) or not edge_present(r, k, length):
            continue
        term = values(r - k, j)[edge_variables(r, k, j, table)]
        total = term.copy() if total is None else total ^ term
    parity = np.zeros_like(total)
    parity[edge_variables(r, 0, 1, table)] = total
    return parity


def termination_system(codeword, table):
    # Affine form over column 0 of positions L-2 and L-1 (512 unknowns), then changes to column 0
    # of positions L-3 and L-4 (512 unknowns), then a constant column.
    length = codeword.shape[0]
    unknowns = 4 * LIFT
    adjusted = (length - 3, length - 4)
    affine = {}

    def values(p, j):
        if (p, j) not in affine:
            term = np.zeros((LIFT, unknowns + 1), dtype=np.uint8)
            term[:, unknowns] = codeword[p, j]
            affine[(p, j)] = term
        return affine[(p, j)]

    for offset in range(2):
        term = np.zeros((LIFT, unknowns + 1), dtype=np.uint8)
        term[ROW, offset * LIFT + ROW] = 1
        affine[(length - 2 + offset, 0)] = term
    for index, p in enumerate(adjusted):
        change = values(p, 0).copy()
        change[ROW, (2 + index) * LIFT + ROW] = 1
        affine[(p, 0)] = change
    for p in range(length - 4, length):
        affine[(p, 1)] = parity_from_check(p, values, table, length)

    equations = []
    for r in (length, length + 1):
        total = np.zeros((LIFT, unknowns + 1), dtype=np.uint8)
        for k, j in SLOTS:
            if edge_present(r, k, length):
                total ^= values(r - k, j)[edge_variables(r, k, j, table)]
        equations.append(total)
    equations = np.concatenate(equations)
    return equations[:, :unknowns], equations[:, unknowns]


@functools.lru_cache(maxsize=64)
def cached_termination_rank(length, entries):
    codeword = np.zeros((length, 2, LIFT), dtype=np.uint8)
    matrix, _ = termination_system(codeword, shift_table(entries))
    return gf2_solve(matrix[:, :2 * LIFT], np.zeros(matrix.shape[0], dtype=np.uint8))[1]


def termination_rank(length, table):
    return cached_termination_rank(length, tuple(table_entries(table)))


def encode(user, table):
    """Systematic terminated encoding.

    Returns the codeword (L, 2, 256), the rank of the termination system over its 512 unknowns,
    and the number of user bits that had to change.
    """
    user = np.asarray(user, dtype=np.uint8)
    length = user.shape[0] + 2
    codeword = np.zeros((length, 2, LIFT), dtype=np.uint8)
    codeword[:length - 2, 0] = user

    def values(p, j):
        return codeword[p, j]

    for r in range(length - 2):
        codeword[r, 1] = parity_from_check(r, values, table, length)

    # Where the termination system is short of rank 510, one user word in two (rank 509) or three
    # in four (rank 508) leave it without a solution. The solver then sets the user bits of
    # positions L-3 and L-4 whose columns first complete the rank (510 minus the rank of them,
    # bit 0 of L-3 and then of L-4 with the default table), whatever the framer put there.
    matrix, constant = termination_system(codeword, table)
    solution, _ = gf2_solve(matrix, constant)
    rank = termination_rank(length, table)
    codeword[length - 2, 0] = solution[:LIFT]
    codeword[length - 1, 0] = solution[LIFT:2 * LIFT]
    codeword[length - 3, 0] ^= solution[2 * LIFT:3 * LIFT]
    codeword[length - 4, 0] ^= solution[3 * LIFT:]
    for r in range(length - 4, length):
        codeword[r, 1] = parity_from_check(r, values, table, length)

    if syndrome(codeword, table).any():
        raise AssertionError("encoded frame fails a parity check")
    return codeword, rank, int(solution[2 * LIFT:].sum())


def random_user_bits(length, rng):
    return rng.integers(0, 2, size=(length - 2, LIFT), dtype=np.uint8)


# CHANNEL

def round_half_away_array(values):
    magnitude = np.abs(values)
    whole = np.floor(magnitude)
    whole += (magnitude - whole) >= 0.5
    return (np.sign(values) * whole).astype(np.int64)


def quantize_llr(llr):
    return np.clip(round_half_away_array(4.0 * llr), -32, 31)


def awgn_llr(codeword, ebn0_db, rng, rate=0.5):
    sigma2 = 1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))
    symbols = 1.0 - 2.0 * codeword.astype(np.float64)
    received = symbols + rng.normal(0.0, math.sqrt(sigma2), size=codeword.shape)
    return quantize_llr(2.0 * received / sigma2)


def hard_decisions(raw):
    return (np.asarray(raw) < 0).astype(np.uint8)


# MESSAGE FORMATS

def llr_message(raw):
    raw = np.asarray(raw, dtype=np.int64)
    magnitude = 2 * np.abs(raw)
    return np.where(raw < 0, 0x80 | magnitude, magnitude).astype(np.uint8)


def message_value(message):
    message = np.asarray(message, dtype=np.int64)
    magnitude = message & 0x7F
    return np.where(message & 0x80, -magnitude, magnitude)


def sign_magnitude(value):
    value = np.asarray(value, dtype=np.int64)
    return np.where(value < 0, 0x80 | -value, value).astype(np.uint8)


# NODE ARITHMETIC

def check_node(messages, present):
    # messages and present carry the six slots on the last axis
    messages = np.asarray(messages, dtype=np.int64)
    present = np.asarray(present, dtype=bool)
    magnitude = messages & 0x7F
    phi_value = np.where(present, PHI[magnitude], 0)
    sign = present & ((messages >> 7) & 1).astype(bool) & (magnitude != 0)
    total = phi_value.sum(axis=-1, keepdims=True)
    parity = np.bitwise_xor.reduce(sign, axis=-1, keepdims=True)
    result_magnitude = INVERSE_PHI[np.minimum(total - phi_value, 2047)]
    result_sign = (parity ^ sign) & (result_magnitude != 0)
    return (result_magnitude | (result_sign.astype(np.int64) << 7)).astype(np.uint8)


def variable_node(llr, messages, valid):
    # llr is the converted channel message, messages and valid carry R_0 .. R_2 on the last axis
    channel = message_value(llr)
    incoming = np.where(valid, message_value(messages), 0)
    app = channel + incoming.sum(axis=-1)
    extrinsic = np.clip(app[..., None] - incoming, -127, 127)
    return (app < 0).astype(np.uint8), sign_magnitude(extrinsic), app


# EDGE BANKS

def bank_location(r, i):
    return (r % 4) * GROUPS + (i % GROUPS), i // GROUPS


def variable_bank_location(p, k, j, b, m, table):
    # Variable phase addressing of lane m in group b, with the lane rotation of the read.
    r = p + k
    s = int(table[r % 8, k, j])
    rotation = (s // GROUPS + (1 if b < s % GROUPS else 0)) % LANES
    return (r % 4) * GROUPS + (b - s) % GROUPS, (m - rotation) % LANES


def fresh_row(r, t, iteration):
    return iteration == 0 and (t == 0 or r == t + 3)


class Decoder:
    def __init__(self, seed=0):
        self.rng = np.random.default_rng(seed)
        self.banks = self.rng.integers(0, 256, size=(6, BANK_WORDS, LANES), dtype=np.uint8)
        self.owner = np.full((6, 4), -1)

    def scramble(self):
        self.banks = self.rng.integers(0, 256, size=self.banks.shape, dtype=np.uint8)

    # Rows of one check position in one slot, indexed by i'. A row that is used must have been
    # written for the same check position in the current frame, so stale words never reach a result.
    def read_row(self, slot, r, used):
        if used and self.owner[slot, r % 4] != r:
            raise AssertionError(f"row {r} slot {SLOTS[slot]} used before it was written in this frame")
        base = (r % 4) * GROUPS
        return self.banks[slot, base:base + GROUPS].T.reshape(LIFT)

    def write_row(self, slot, r, row):
        base = (r % 4) * GROUPS
        self.banks[slot, base:base + GROUPS] = np.asarray(row, dtype=np.uint8).reshape(LANES, GROUPS).T
        self.owner[slot, r % 4] = r

    def check_phase(self, t, iteration, length):
        for r in range(t, t + 4):
            present = np.array([edge_present(r, k, length) for k, j in SLOTS])
            if fresh_row(r, t, iteration) or not present.any():
                continue
            messages = np.stack([self.read_row(slot, r, present[slot]) for slot in range(6)], axis=-1)
            result = check_node(messages, np.broadcast_to(present, messages.shape))
            for slot, (k, j) in enumerate(SLOTS):
                if present[slot] and r - k >= t:
                    self.write_row(slot, r, result[:, slot])

    def variable_phase(self, t, iteration, length, table, channel):
        decisions = None
        for p in range(t, min(t + 4, length)):
            for j in range(2):
                messages = np.zeros((LIFT, 3), dtype=np.uint8)
                valid = np.zeros(3, dtype=bool)
                edges = []
                for k in range(3):
                    r = p + k
                    slot = 2 * k + j
                    valid[k] = r <= t + 3 and not fresh_row(r, t, iteration)
                    rows = (ROW - int(table[r % 8, k, j])) % LIFT
                    row = self.read_row(slot, r, valid[k])
                    messages[:, k] = row[rows]
                    edges.append((slot, r, row.copy(), rows))
                decision, extrinsic, _ = variable_node(
                    channel[p, j], messages, np.broadcast_to(valid, messages.shape))

                # rows t+4 and t+5 alias rows t and t+1, which still hold the last Q of decided variables
                for k, (slot, r, row, rows) in enumerate(edges):
                    if r <= t + 3:
                        row[rows] = extrinsic[:, k]
                        self.write_row(slot, r, row)
                if p == t and j == 0:
                    decisions = decision
        return decisions

    def decode(self, channel, table, iterations=4):
        """Decode one frame of converted channel messages (L, 2, 256); returns (L-2, 256) decisions."""
        channel = np.asarray(channel, dtype=np.uint8)
        table = np.asarray(table).reshape(8, 3, 2)
        length = channel.shape[0]
        if not 4 <= length <= 1023 or not 1 <= iterations <= 4:
            raise ValueError("frame length or iteration count out of range")
        self.owner[:] = -1
        decided = np.zeros((length - 2, LIFT), dtype=np.uint8)
        for t in range(length):
            for iteration in range(iterations):
                self.check_phase(t, iteration, length)
                decisions = self.variable_phase(t, iteration, length, table, channel)
            if t <= length - 3:
                decided[t] = decisions
        return decided


def channel_messages(raw, cut_position=None):
    messages = llr_message(raw)
    if cut_position is not None:
        messages[cut_position:] = 0
    return messages


# PORT BEATS

def llr_beats(raw, cut=None):
    """Beats of one frame as (llr_first << 24) | llr_data. cut = (position, beats sent in it)."""
    raw = np.asarray(raw, dtype=np.int64)
    weights = np.array([1 << (6 * n) for n in range(4)], dtype=np.int64)
    words = ((raw & 0x3F).reshape(raw.shape[0], 2, 64, 4) * weights).sum(axis=-1)
    beats = words.reshape(-1)
    if cut is not None:
        position, sent = cut
        beats = beats[:position * BEATS_PER_POSITION + sent]
    beats = beats.copy()
    beats[0] |= 1 << 24
    return [int(beat) for beat in beats]


def decision_beats(decided):
    """Output beats of one frame as (dec_last << 16) | dec_data."""
    decided = np.asarray(decided, dtype=np.int64)
    weights = np.array([1 << n for n in range(16)], dtype=np.int64)
    beats = (decided.reshape(-1, 16) * weights).sum(axis=-1)
    beats[-1] |= 1 << 16
    return [int(beat) for beat in beats]


def split_frames(beats, lengths):
    """Loader view of a beat stream: per frame the raw LLRs (L, 2, 256) and the cut position or None."""
    frames = []
    current = None
    received = 0
    for beat in beats:
        first = (beat >> 24) & 1
        if first and current is not None:
            frames.append((current, received // BEATS_PER_POSITION))
            current = None
        if current is None:
            if not first:
                continue
            if len(frames) == len(lengths):
                break
            current = np.zeros((lengths[len(frames)], 2, LIFT), dtype=np.int64)
            received = 0
        position, index = divmod(received, BEATS_PER_POSITION)
        column, group = divmod(index, GROUPS)
        for n in range(4):
            field = (beat >> (6 * n)) & 0x3F
            current[position, column, 4 * group + n] = field - 64 * (field >> 5)
        received += 1
        if received == current.shape[0] * BEATS_PER_POSITION:
            frames.append((current, None))
            current = None
    if current is not None:
        frames.append((current, received // BEATS_PER_POSITION))
    return frames
