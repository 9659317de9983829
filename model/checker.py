"""Bit-accurate model of what the lockstep checker reports for a stream of engine beats."""

import re
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "common" / "lsc_pkg.sv"
DEFAULT_SQ_WIDTH = 16

SLICES = 4
CHANNELS = 4
RANGE_BINS = 256
BEATS_PER_CHIRP = 512
COLUMNS = 4096
LOG_WORDS = 64

CRC_POLYNOMIAL = 0xEDB88320
CRC_START = 0xFFFFFFFF

# FAULT_STATUS bits
MISMATCH_RCK = 0
MISMATCH_DCK = 4
PARSEVAL_A = 8
PARSEVAL_B = 12
ENERGY_A = 16
ENERGY_B = 17
DEADLINE = 20

# verdict bits in the expected files
FAIL_A = 1
FAIL_B = 2

# Revisions: 0 is the frozen base, 1 adds the Parseval floor and FIRST_FAIL,
# 2 keeps both and steps the ID register, 3 is a new mask set with
# revision 2's function and a stepping of its own, and 4 is revision 3 with
# the frame alignment, Doppler window and Parseval overflow repaired
BASE_REVISION = 0
ECO_REVISION = 1
STEPPING_REVISION = 2
MASK_SET_REVISION = 3
ALIGNMENT_REVISION = 4
REVISIONS = (BASE_REVISION, ECO_REVISION, STEPPING_REVISION, MASK_SET_REVISION, ALIGNMENT_REVISION)
PARSEVAL_FLOOR = 0x001000

# ID register: the block code "LSC" over the stepping. The stepping is a code,
# not a count, so each revision names its own.
ID_BLOCK = 0x4C5343
ID_STEPPING = {
    BASE_REVISION: 0x01,
    ECO_REVISION: 0x01,
    STEPPING_REVISION: 0x00,
    MASK_SET_REVISION: 0x03,
    ALIGNMENT_REVISION: 0x04,
}

# FIRST_FAIL fields
FIRST_FAIL_SLICE = 12
FIRST_FAIL_VALID = 16


def read_sq_width(package=PACKAGE):
    """SQ_WIDTH from the RTL package, or the planned 16 if the package is not there."""
    try:
        text = Path(package).read_text()
    except FileNotFoundError:
        print(f"{package} not found, using SQ_WIDTH = {DEFAULT_SQ_WIDTH}", file=sys.stderr)
        return DEFAULT_SQ_WIDTH

    match = re.search(r"parameter\s+int\s+SQ_WIDTH\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"{package} has no SQ_WIDTH parameter")
    width = int(match.group(1))
    if not 12 <= width <= 16:
        raise ValueError(f"SQ_WIDTH = {width} is outside 12 to 16")
    return width


def reset_window(sq_width):
    return sq_width - 10


# Beat layout

def pack(samples):
    """Complex int16 samples (..., re/im) in stream order to 64-bit beats."""
    fields = np.asarray(samples, dtype=np.int64).reshape(-1, 4) & 0xFFFF
    fields = fields.astype(np.uint64)
    return (fields[:, 0]
            | (fields[:, 1] << np.uint64(16))
            | (fields[:, 2] << np.uint64(32))
            | (fields[:, 3] << np.uint64(48)))


def unpack(words):
    """64-bit beats to signed fields (..., 4): re and im of the first sample, then of the second."""
    words = np.asarray(words, dtype=np.uint64)
    fields = np.stack([(words >> np.uint64(16 * k)) & np.uint64(0xFFFF) for k in range(4)], axis=-1)
    fields = fields.astype(np.int64)
    return fields - ((fields & 0x8000) << 1)


# Squarers

def squares(values, sq_width):
    truncated = np.asarray(values, dtype=np.int64) >> (16 - sq_width)
    return truncated * truncated


def beat_energy(words, sq_width):
    return squares(unpack(words), sq_width).sum(axis=-1)


# CRC-32

def _crc_tables():
    first = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLYNOMIAL if value & 1 else 0)
        first.append(value)

    # table k advances a byte through k more zero bytes, so a beat takes eight look-ups
    tables = [first]
    for _ in range(7):
        previous = tables[-1]
        tables.append([(value >> 8) ^ first[value & 0xFF] for value in previous])
    return tables


CRC_TABLES = _crc_tables()


def crc32(words):
    """CRC of a frame of beats, data[7:0] of the first beat first."""
    t0, t1, t2, t3, t4, t5, t6, t7 = CRC_TABLES
    state = CRC_START
    for word in np.asarray(words, dtype=np.uint64).tolist():
        low = (word & 0xFFFFFFFF) ^ state
        high = word >> 32
        state = (t7[low & 0xFF] ^ t6[(low >> 8) & 0xFF] ^ t5[(low >> 16) & 0xFF] ^ t4[low >> 24]
                 ^ t3[high & 0xFF] ^ t2[(high >> 8) & 0xFF] ^ t1[(high >> 16) & 0xFF] ^ t0[high >> 24])
    return state ^ 0xFFFFFFFF


# Verdicts

def parseval_fails(energy_in, energy_out, window, revision=BASE_REVISION):
    energy_in = np.asarray(energy_in, dtype=np.int64)
    energy_out = np.asarray(energy_out, dtype=np.int64)
    difference = np.abs((energy_out << 2) - energy_in)
    fails = difference > (energy_in >> window)
    if revision >= ECO_REVISION:
        fails &= difference >= PARSEVAL_FLOOR
    return fails


def doppler_fails(energy_doppler, energy_range, chirps, window):
    """window may hold one shift a group."""
    expected = chirps * np.asarray(energy_range, dtype=np.int64)
    energy_doppler = np.asarray(energy_doppler, dtype=np.int64)
    return np.abs((energy_doppler << 8) - expected) > (expected >> np.asarray(window, dtype=np.int64))


def straddled_window(old, new, revision=BASE_REVISION):
    """Doppler window of a group whose two shift stages fall on either side of a
    WINDOW write. Up to revision 3 the first stage shifts by the old value's bits
    4:3 and the second by the new value's bits 2:0."""
    if revision >= ALIGNMENT_REVISION:
        return old
    return (old & 0b11000) | (new & 0b00111)


def verdict_bits(fails_a, fails_b):
    return (np.asarray(fails_a, dtype=np.int64) * FAIL_A
            | np.asarray(fails_b, dtype=np.int64) * FAIL_B)


# Copy compare

@dataclass
class Side:
    """One side of one engine copy, one entry per core_clk cycle."""
    valid: np.ndarray
    sof: np.ndarray
    soc: np.ndarray
    data: np.ndarray


def compare(side_a, side_b):
    """Mismatch per cycle of two aligned sides."""
    mismatch = ((side_a.valid != side_b.valid)
                | (side_a.sof != side_b.sof)
                | (side_a.soc != side_b.soc))

    # data only counts while either copy is valid
    either = (side_a.valid != 0) | (side_b.valid != 0)
    return mismatch | (either & (side_a.data != side_b.data))


def beats_differ(words_a, words_b):
    return bool(np.any(np.asarray(words_a, dtype=np.uint64) != np.asarray(words_b, dtype=np.uint64)))


# Signature log

def signatures(in_words, chirps):
    """Per-chirp signatures of one Doppler frame from copy A's cube reads."""
    fields = unpack(np.asarray(in_words).reshape(COLUMNS, chirps // 2)) & 0xFFFF
    folded = (fields[..., 0::2] ^ fields[..., 1::2]).reshape(COLUMNS, chirps)

    signature = np.zeros(chirps, dtype=np.int64)
    for column in range(COLUMNS):
        rotated = ((signature << 1) | (signature >> 15)) & 0xFFFF
        signature = rotated ^ folded[column]
    return signature


def log_words(signature):
    """Four signatures a word, chirp 4w in bits 15:0. Words past the frame's chirps hold 0."""
    words = np.zeros(LOG_WORDS, dtype=np.uint64)
    padded = np.zeros(4 * LOG_WORDS, dtype=np.uint64)
    padded[:len(signature)] = np.asarray(signature, dtype=np.uint64)
    padded = padded.reshape(LOG_WORDS, 4)
    for lane in range(4):
        words |= padded[:, lane] << np.uint64(16 * lane)
    return words


# Range checker

@dataclass(frozen=True)
class SliceFrame:
    """How one slice takes a range frame.

    count is the chirp count that the slice latched at its first cube write, or
    0 if it skipped or missed the frame. The frame completes only if count is
    at most the engine's chirps, and a larger count leaves it to be abandoned
    at the next sof. paired is false if the Parseval queue never held the
    frame's first input chirp, so the frame gets no verdicts. overflows lists
    the verdicts before which the queue dropped an input energy, counted from
    the sof's realignment, and the frame's chirp count stands for a drop after
    its last verdict.
    """
    count: int
    paired: bool = True
    overflows: tuple = ()


@dataclass
class RangeFrame:
    chirps: int
    completed: bool
    bank_set: int
    energy_in: np.ndarray
    energy_out: np.ndarray
    parseval: np.ndarray
    bank: np.ndarray
    crc: tuple
    mismatch: bool


class RangeSlice:
    def __init__(self, sq_width, window, revision=BASE_REVISION):
        self.sq_width = sq_width
        self.window = window
        self.revision = revision
        self.active_set = 0
        self.banks = [np.zeros(RANGE_BINS, dtype=np.int64) for _ in range(2)]
        self.crc = (CRC_START, CRC_START)
        self.checked = 0
        self.frame_chirps = 0
        self.faults = 0
        self.dropped = False

    def chirp_energy(self, words, chirps):
        return beat_energy(np.asarray(words).reshape(chirps, BEATS_PER_CHIRP), self.sq_width).sum(axis=-1)

    def bin_energy(self, out_words, chirps):
        fields = unpack(np.asarray(out_words).reshape(chirps, CHANNELS, BEATS_PER_CHIRP // CHANNELS))
        energy = squares(fields, self.sq_width)
        per_sample = energy[..., 0::2] + energy[..., 1::2]
        return per_sample.sum(axis=(0, 1)).reshape(RANGE_BINS)

    def lost_verdicts(self, chirps, overflows):
        """Verdicts that fail because the queue dropped an input energy before them."""
        lost = np.zeros(chirps, dtype=bool)
        pending = self.dropped and self.revision < ALIGNMENT_REVISION
        for chirp in set(overflows) | ({0} if pending else set()):
            if chirp < chirps:
                lost[chirp] = True
        self.dropped = chirps in overflows
        return lost

    def frame(self, chirps, in_a, out_a, in_b=None, out_b=None, take=None):
        """chirps is the engine's chirp count, take a SliceFrame (all chirps by default)."""
        in_b = in_a if in_b is None else in_b
        out_b = out_a if out_b is None else out_b
        take = SliceFrame(chirps) if take is None else take

        # compare
        mismatch = beats_differ(in_a, in_b) or beats_differ(out_a, out_b)
        if mismatch:
            self.faults |= 1 << MISMATCH_RCK

        # Parseval per chirp and copy
        energy_in = np.stack([self.chirp_energy(in_a, chirps), self.chirp_energy(in_b, chirps)])
        energy_out = np.stack([self.chirp_energy(out_a, chirps), self.chirp_energy(out_b, chirps)])
        if take.paired:
            fails = parseval_fails(energy_in, energy_out, self.window, self.revision)
            fails |= self.lost_verdicts(chirps, take.overflows)
            self.checked = (self.checked + chirps) & 0xFFFF
        else:
            fails = np.zeros((2, 0), dtype=bool)
            self.dropped |= bool(take.overflows)
        parseval = verdict_bits(fails[0], fails[1])
        if fails[0].any():
            self.faults |= 1 << PARSEVAL_A
        if fails[1].any():
            self.faults |= 1 << PARSEVAL_B

        # A frame that does not complete leaves the set, the CRCs and the stored
        # bank alone. Its partial sums are dropped, because the next frame on
        # that set overwrites them with its first chirp.
        bank_set = self.active_set
        completed = 0 < take.count <= chirps
        bank = None
        if completed:
            beats = take.count * BEATS_PER_CHIRP
            bank = self.bin_energy(out_a[:beats], take.count)
            self.banks[bank_set] = bank
            self.active_set ^= 1
            self.crc = (crc32(out_a[:beats]), crc32(out_b[:beats]))
            self.frame_chirps = take.count

        return RangeFrame(chirps=take.count, completed=completed, bank_set=bank_set,
                          energy_in=energy_in, energy_out=energy_out, parseval=parseval,
                          bank=bank, crc=self.crc, mismatch=mismatch)


# Doppler checker

GROUPS = COLUMNS // CHANNELS


@dataclass(frozen=True)
class WindowWrite:
    """A Doppler window write during a frame. Groups before group keep the old
    value and later groups take the new one. The write reaches group itself
    before its limits are made, unless between is true, when it comes between
    the group's two shift stages."""
    group: int
    value: int
    between: bool = False


@dataclass
class DopplerFrame:
    column_beats: int
    checked: bool
    bank_set: int
    chirps: int
    energy_doppler: np.ndarray
    energy_range: np.ndarray
    energy: np.ndarray
    window: np.ndarray
    crc: tuple
    signature: np.ndarray
    log: np.ndarray
    mismatch: bool


class DopplerChecker:
    def __init__(self, sq_width, window, revision=BASE_REVISION):
        self.sq_width = sq_width
        self.window = window
        self.revision = revision
        self.expected_set = 0
        self.ready = [[False] * SLICES for _ in range(2)]
        self.set_chirps = [0, 0]
        self.crc = (CRC_START, CRC_START)
        self.checked = 0
        self.log = np.zeros(LOG_WORDS, dtype=np.uint64)
        self.faults = 0

    def range_done(self, slice_index, bank_set, chirps):
        self.ready[bank_set][slice_index] = True
        if slice_index == 0:
            self.set_chirps[bank_set] = chirps

    def set_ready(self, bank_set):
        return all(self.ready[bank_set])

    def group_energy(self, out_words, column_beats):
        energy = beat_energy(np.asarray(out_words).reshape(COLUMNS, column_beats), self.sq_width)
        return energy.sum(axis=-1).reshape(GROUPS, CHANNELS).sum(axis=-1)

    def group_windows(self, write):
        windows = np.full(GROUPS, self.window, dtype=np.int64)
        if write is None:
            return windows
        windows[write.group:] = write.value
        if write.between:
            windows[write.group] = straddled_window(self.window, write.value, self.revision)
        self.window = write.value
        return windows

    def frame(self, fetch, in_a, out_a, in_b=None, out_b=None, window_write=None):
        """fetch(slice, bin, set) returns the stored range energy."""
        in_b = in_a if in_b is None else in_b
        out_b = out_a if out_b is None else out_b
        column_beats = len(in_a) // COLUMNS

        mismatch = beats_differ(in_a, in_b) or beats_differ(out_a, out_b)
        if mismatch:
            self.faults |= 1 << MISMATCH_DCK

        # groups run range bin major, then slice
        bank_set = self.expected_set
        checked = self.set_ready(bank_set)
        chirps = self.set_chirps[bank_set]
        energy_doppler = np.stack([self.group_energy(out_a, column_beats),
                                   self.group_energy(out_b, column_beats)])
        energy_range = np.array([fetch(group % SLICES, group // SLICES, bank_set)
                                 for group in range(GROUPS)], dtype=np.int64)
        windows = self.group_windows(window_write)

        energy = np.zeros(GROUPS, dtype=np.int64)
        if checked:
            fails = doppler_fails(energy_doppler, energy_range, chirps, windows)
            energy = verdict_bits(fails[0], fails[1])
            if fails[0].any():
                self.faults |= 1 << ENERGY_A
            if fails[1].any():
                self.faults |= 1 << ENERGY_B
            self.ready[bank_set] = [False] * SLICES
            self.expected_set ^= 1
            self.checked = (self.checked + 1) & 0xFFFF

        self.crc = (crc32(in_a), crc32(in_b))
        signature = signatures(in_a, 2 * column_beats)
        self.log = log_words(signature)

        return DopplerFrame(column_beats=column_beats, checked=checked, bank_set=bank_set,
                            chirps=chirps, energy_doppler=energy_doppler,
                            energy_range=energy_range, energy=energy, window=windows,
                            crc=self.crc, signature=signature, log=self.log, mismatch=mismatch)


# Registers

REGISTERS = {
    "ID": 0x000,
    "CHIRPS": 0x004,
    "WINDOW": 0x008,
    "DEADLINE": 0x00C,
    "FAULT_STATUS": 0x010,
    "FAULT_MASK": 0x014,
    "FAULT_INJECT": 0x018,
    "CHIRP_INDEX": 0x01C,
    "STATUS": 0x020,
    **{f"R{k}_{name}": 0x100 + 16 * k + 4 * index
       for k in range(SLICES)
       for index, name in enumerate(["CRC_A", "CRC_B", "CHECKED", "FRAME_CHIRPS"])},
    "D_CRC_A": 0x140,
    "D_CRC_B": 0x144,
    "D_CHECKED": 0x148,
}

ECO_REGISTERS = {
    "FIRST_FAIL": 0x024,
}


def register_map(revision=BASE_REVISION):
    if revision >= ECO_REVISION:
        return {**REGISTERS, **ECO_REGISTERS}
    return dict(REGISTERS)


def id_value(revision=BASE_REVISION):
    """ID of a revision. Revisions 0 and 1 share stepping 1, revision 2 reads
    stepping 0, and revisions 3 and 4 read their own number."""
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision} is not one of {REVISIONS}")
    return (ID_BLOCK << 8) | ID_STEPPING[revision]


def reset_registers(sq_width, revision=BASE_REVISION):
    window = reset_window(sq_width)
    values = {
        "ID": id_value(revision),
        "CHIRPS": 256,
        "WINDOW": window | (window << 8),
        "DEADLINE": 0xFFFFFF,
        "FAULT_STATUS": 0,
        "FAULT_MASK": 0,
        "FAULT_INJECT": 0,
        "CHIRP_INDEX": 0,
        "STATUS": 0,
        "D_CRC_A": CRC_START,
        "D_CRC_B": CRC_START,
        "D_CHECKED": 0,
    }
    for k in range(SLICES):
        values.update({f"R{k}_CRC_A": CRC_START, f"R{k}_CRC_B": CRC_START,
                       f"R{k}_CHECKED": 0, f"R{k}_FRAME_CHIRPS": 0})
    if revision >= ECO_REVISION:
        values["FIRST_FAIL"] = 0
    return values


# ID read in the first cfg_clk cycle after a reset pin rises

RESP_OKAY = 0b00
RESP_SLVERR = 0b10

# cfg_clk cycles of the register block's internal reset after cfg_rst_n rises
CFG_RELEASE_CYCLES = 4

RESET_CORE = "core"
RESET_CFG = "cfg"
RESET_BOTH = "both"
RESETS = (RESET_CORE, RESET_CFG, RESET_BOTH)


@dataclass(frozen=True)
class IdRead:
    """Answer to an ID read, and how many cfg_clk cycles its address handshake
    may come later than on an idle slave (fewest and most)."""
    value: int
    response: int
    extra_cycles: tuple


def id_read_after_reset(revision, reset):
    """ID read presented in the first cfg_clk cycle after the core reset alone,
    the register block reset alone or both together are released.

    ID is a constant of the revision, so every read answers OKAY with it. A core
    reset leaves the register block running, so the read is taken as on an idle
    slave. After cfg_rst_n the ready outputs stay low until the internal reset
    ends, so the read may wait that long and no longer.
    """
    if reset not in RESETS:
        raise ValueError(f"reset {reset!r} is not one of {RESETS}")
    wait = (0, 0) if reset == RESET_CORE else (0, CFG_RELEASE_CYCLES)
    return IdRead(id_value(revision), RESP_OKAY, wait)


class FirstFail:
    """FIRST_FAIL of revision 1, stepped at each core edge where it may change."""

    def __init__(self):
        self.core_reset()

    def core_edge(self, failures=(), clear=False):
        """failures holds (slice, chirp) for each slice whose Parseval failure is
        taken at this edge, and clear is true at the edge where a W1C acts."""
        if failures and (clear or not self.valid):
            self.valid = True
            self.slice, chirp = min(failures)
            self.chirp = chirp & 0x3FF
        elif clear:
            self.valid = False

    def core_reset(self):
        self.valid = False
        self.slice = 0
        self.chirp = 0

    def cfg_reset(self):
        """The register lives on core_clk, so a register block reset leaves it alone."""

    @property
    def word(self):
        if not self.valid:
            return 0
        return (1 << FIRST_FAIL_VALID) | (self.slice << FIRST_FAIL_SLICE) | self.chirp

    @staticmethod
    def write_clears(data, strobes):
        return bool(strobes & 0b100) and bool((data >> FIRST_FAIL_VALID) & 1)


# Chirp count of the slices

FRAME_WINDOW = 1024

# A slice's first cube write latches the count made from the input sofs that
# were sampled at least this many cycles before it
COUNT_DELAY = 2


class ChirpCount:
    """The count that the top drives to the slices' cfg_chirps, stepped at each core edge."""

    def __init__(self, revision=BASE_REVISION, chirps=256):
        self.revision = revision
        self.core_reset(chirps)

    def core_reset(self, chirps):
        """An edge with the core in reset. Up to revision 3 the count follows CHIRPS
        through the reset, and from revision 4 it is 0 until a frame starts."""
        self.open = False
        self.aligned = False
        self.seen = 0
        self.elapsed = 0
        self.count = int(chirps) if self.revision < ALIGNMENT_REVISION else 0

    def core_edge(self, starts, chirps):
        """starts holds the slices whose copy A input sof is taken at this edge."""
        if self.revision < ALIGNMENT_REVISION:
            if 0 in starts:
                self.count = int(chirps)
            return

        mask = sum(1 << k for k in set(starts))
        if not self.open:
            if mask:
                self.open = True
                self.seen = mask
                self.elapsed = 0
                self.count = int(chirps)
            return

        # frame window
        self.seen |= mask
        closing = self.elapsed == FRAME_WINDOW - 1
        self.elapsed += 1
        if self.seen == (1 << SLICES) - 1:
            self.open = False
            self.aligned = True
        elif closing:
            self.open = False
            if not self.aligned:
                self.count = 0


@dataclass(frozen=True)
class FrameStart:
    """Core cycles of one range frame's copy A input sof and first cube write in
    each slice, None where the engine sends none. Cycle 0 is the first edge after
    the core reset, and earlier cycles fall in the reset."""
    sofs: tuple
    writes: tuple


def take_frames(starts, revision=BASE_REVISION, chirps=256, chirps_writes=()):
    """How every slice takes each frame of starts, one list of SliceFrame a frame.

    chirps is CHIRPS at the first cycle, and chirps_writes holds (cycle, value)
    for later writes, which the count sees from that cycle on. A slice skips
    the frame if the count it latched is 0, or if the count falls to 0 before
    the frame's last chirp can end.
    """
    sofs = [cycle for start in starts for cycle in start.sofs if cycle is not None]
    writes = [cycle - COUNT_DELAY for start in starts for cycle in start.writes if cycle is not None]
    first = min([-COUNT_DELAY, *sofs, *writes, *(cycle for cycle, _ in chirps_writes)])
    last = max([0, *sofs, *writes]) + FRAME_WINDOW + 1

    # CHIRPS by cycle
    register = np.full(last - first + 1, chirps, dtype=np.int64)
    for cycle, value in sorted(chirps_writes):
        register[cycle - first:] = value

    # input sofs by cycle, lost in the reset
    taken = {}
    for start in starts:
        for k, cycle in enumerate(start.sofs):
            if cycle is not None and cycle >= 0:
                taken.setdefault(cycle, set()).add(k)

    # count after each edge
    top = ChirpCount(revision, chirps)
    counts = np.zeros(last - first + 1, dtype=np.int64)
    for cycle in range(first, last + 1):
        if cycle < 0:
            top.core_reset(register[cycle - first])
        else:
            top.core_edge(taken.get(cycle, ()), register[cycle - first])
        counts[cycle - first] = top.count

    frames = []
    for start in starts:
        takes = []
        for sof, write in zip(start.sofs, start.writes):
            count = 0
            if write is not None and write >= 0:
                latch = write - COUNT_DELAY - first
                count = int(counts[latch])
                if counts[latch:latch + count * BEATS_PER_CHIRP].min(initial=count) == 0:
                    count = 0
            takes.append(SliceFrame(count, paired=sof is not None and sof >= 0))
        frames.append(takes)
    return frames


# Whole checker

class LockstepChecker:
    def __init__(self, sq_width, parseval_window=None, doppler_window=None, revision=BASE_REVISION):
        self.sq_width = sq_width
        self.revision = revision
        parseval_window = reset_window(sq_width) if parseval_window is None else parseval_window
        doppler_window = reset_window(sq_width) if doppler_window is None else doppler_window
        self.slices = [RangeSlice(sq_width, parseval_window, revision) for _ in range(SLICES)]
        self.dck = DopplerChecker(sq_width, doppler_window, revision)
        self.first_fail = FirstFail()
        self.last_chirps = 0

    def range_frame(self, chirps, in_words, out_words, takes=None):
        """One range frame of the given chirps on every slice, copies equal. Returns
        the results by slice.

        takes holds one SliceFrame a slice (from take_frames, for example), and by
        default every slice takes the whole frame. FIRST_FAIL takes the failures
        chirp by chirp, which is their order in time when the engines start in
        slice order and within one chirp of each other.
        """
        takes = [SliceFrame(chirps)] * SLICES if takes is None else takes
        results = []
        for index, rck in enumerate(self.slices):
            results.append(rck.frame(chirps, in_words[index], out_words[index], take=takes[index]))
        for index, result in enumerate(results):
            if result.completed:
                self.dck.range_done(index, result.bank_set, result.chirps)
        if self.revision >= ECO_REVISION:
            for chirp in range(chirps):
                failures = [(k, chirp) for k, result in enumerate(results)
                            if chirp < len(result.parseval) and result.parseval[chirp]]
                self.first_fail.core_edge(failures)
        self.last_chirps = chirps
        return results

    def fetch(self, slice_index, range_bin, bank_set):
        return int(self.slices[slice_index].banks[bank_set][range_bin])

    def doppler_frame(self, in_words, out_words, in_b=None, out_b=None, window_write=None):
        return self.dck.frame(self.fetch, in_words, out_words, in_b, out_b, window_write)

    @property
    def fault_status(self):
        status = self.dck.faults
        for index, rck in enumerate(self.slices):
            status |= (rck.faults & (1 << MISMATCH_RCK)) << index
            status |= (rck.faults & ((1 << PARSEVAL_A) | (1 << PARSEVAL_B))) << index
        return status

    def registers(self):
        """Register values after the traffic, read before any deadline expires."""
        values = reset_registers(self.sq_width, self.revision)
        values["FAULT_STATUS"] = self.fault_status
        if self.revision >= ECO_REVISION:
            values["FIRST_FAIL"] = self.first_fail.word

        # a set that is ready also has its deadline timer running
        ready = [self.dck.set_ready(bank_set) for bank_set in range(2)]
        values["STATUS"] = sum((1 << p) | (1 << (2 + p)) for p in range(2) if ready[p])
        if self.last_chirps:
            values["CHIRP_INDEX"] = self.last_chirps - 1

        for k, rck in enumerate(self.slices):
            values[f"R{k}_CRC_A"], values[f"R{k}_CRC_B"] = rck.crc
            values[f"R{k}_CHECKED"] = rck.checked
            values[f"R{k}_FRAME_CHIRPS"] = rck.frame_chirps

        values["D_CRC_A"], values["D_CRC_B"] = self.dck.crc
        values["D_CHECKED"] = self.dck.checked
        return values
