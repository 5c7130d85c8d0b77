# ============================================================================
# spe_model.py
# Transaction-level reference model of spe
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes and register fields
# ----------------------------------------------------------------------------

LANES              = 8
BANKS              = 8
SLOTS              = 2
SLICES_PER_SLOT    = 1024
ELEMENTS_PER_SLICE = 4
TOKEN_ELEMENTS     = SLICES_PER_SLOT * ELEMENTS_PER_SLICE
LOAD_BEATS         = 256
ELEMENTS_PER_LOAD  = TOKEN_ELEMENTS // LOAD_BEATS
ENTRY_BITS         = 44
VPR_RESET          = 256
VPR_MAX            = 1024

STATUS_BUSY        = 0x001
STATUS_SLOT0_READY = 0x002
STATUS_SLOT1_READY = 0x004
STATUS_LOAD_SLOT   = 0x008
ERR_HEADER         = 0x100
ERR_VECTOR         = 0x200
ERR_SLOT           = 0x400
ERR_CONFIG         = 0x800
ERROR_FLAGS        = 0xF00
SATURATED          = 0x1000
STICKY_FLAGS       = ERROR_FLAGS | SATURATED

ID_PREFIX          = 0x5350
REVISION           = 0x01


class StreamError(Exception):
    pass


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def rounded_quotient(accumulator, scale, shift):
    if not -(1 << 31) <= accumulator < (1 << 31):
        raise ValueError(f"accumulator {accumulator} is not a signed 32-bit value")
    if not 0 <= scale < (1 << 16):
        raise ValueError(f"scale {scale} is not an unsigned 16-bit value")
    if not 0 <= shift < 64:
        raise ValueError(f"shift {shift} is outside 0 to 63")

    product = accumulator * scale

    quotient = product >> shift
    if shift > 0:
        remainder = product - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1

    return quotient


def requantize(accumulator, scale, shift):
    return max(-128, min(127, rounded_quotient(accumulator, scale, shift)))


def clips(accumulator, scale, shift):
    """Whether the row's value is clipped, which sets the saturated flag."""
    return not -128 <= rounded_quotient(accumulator, scale, shift) <= 127


def identification(lanes=LANES, revision=REVISION):
    return (ID_PREFIX << 16) | (revision << 8) | lanes


# ----------------------------------------------------------------------------
# Weight entries
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Vector:
    index: int
    weights: tuple


@dataclass(frozen=True)
class Header:
    row: int
    scale: int
    shift: int
    last: bool = False


@dataclass(frozen=True)
class Idle:
    last: bool = False


def encode_entry(entry):
    if isinstance(entry, Vector):
        if not 0 <= entry.index < SLOTS * SLICES_PER_SLOT:
            raise ValueError(f"slice index {entry.index} out of range")
        if len(entry.weights) != ELEMENTS_PER_SLICE:
            raise ValueError("a vector holds four weights")
        word = entry.index << 32
        for element, weight in enumerate(entry.weights):
            if not -128 <= weight <= 127:
                raise ValueError(f"weight {weight} is not INT8")
            word |= (weight & 0xFF) << (8 * element)
        return word

    if isinstance(entry, Header):
        if not 0 <= entry.row < (1 << 16):
            raise ValueError(f"row {entry.row} out of range")
        if not 0 <= entry.scale < (1 << 16):
            raise ValueError(f"scale {entry.scale} out of range")
        if not 0 <= entry.shift < 64:
            raise ValueError(f"shift {entry.shift} out of range")
        return ((1 << 43) | (entry.row << 27) | (entry.scale << 11)
                | (entry.shift << 5) | (int(entry.last) << 4))

    if isinstance(entry, Idle):
        return (1 << 43) | (int(entry.last) << 4) | (1 << 3)

    raise TypeError(f"not a weight entry: {entry!r}")


def decode_entry(word):
    if not word >> 43 & 1:
        weights = tuple(to_signed(word >> (8 * element) & 0xFF, 8)
                        for element in range(ELEMENTS_PER_SLICE))
        return Vector(word >> 32 & 0x7FF, weights)

    last = bool(word >> 4 & 1)
    if word >> 3 & 1:
        return Idle(last)
    return Header(word >> 27 & 0xFFFF, word >> 11 & 0xFFFF, word >> 5 & 0x3F, last)


def pack_beat(entries):
    word = 0
    for lane, entry in enumerate(entries):
        word |= encode_entry(entry) << (ENTRY_BITS * lane)
    return word


def unpack_beat(word, lanes=LANES):
    mask = (1 << ENTRY_BITS) - 1
    return [decode_entry(word >> (ENTRY_BITS * lane) & mask) for lane in range(lanes)]


def slice_index(slot, word, bank):
    return (slot << 10) | (word << 3) | bank


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# ----------------------------------------------------------------------------
# Activation tokens
# ----------------------------------------------------------------------------

def token_load_beats(elements):
    check_token(elements)
    beats = []
    for beat in range(LOAD_BEATS):
        word = 0
        for position in range(ELEMENTS_PER_LOAD):
            word |= (elements[ELEMENTS_PER_LOAD * beat + position] & 0xFF) << (8 * position)
        beats.append(word)
    return beats


def token_from_load_beats(beats):
    if len(beats) != LOAD_BEATS:
        raise ValueError(f"a token is {LOAD_BEATS} load beats, got {len(beats)}")
    return [to_signed(word >> (8 * position) & 0xFF, 8)
            for word in beats for position in range(ELEMENTS_PER_LOAD)]


def check_token(elements):
    if len(elements) != TOKEN_ELEMENTS:
        raise ValueError(f"a token has {TOKEN_ELEMENTS} elements, got {len(elements)}")
    if any(not -128 <= value <= 127 for value in elements):
        raise ValueError("token elements must be INT8")


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

@dataclass
class LaneState:
    open: bool = False
    header: Header = None
    count: int = 0
    slot: int = None
    token: int = None
    accumulator: int = 0
    marks: int = 0

    @property
    def parity(self):
        return self.marks % SLOTS


class SpeModel:
    # Token k always uses slot k mod 2. It is loaded once token k - 2 is
    # released and released once every lane has marked it, so both are counts.

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.store = [None] * SLOTS
        self.reset()

    def reset(self):
        # Core reset keeps the SRAM contents but no slot is ready afterwards.
        self.vpr = VPR_RESET
        self.flags = 0
        self.results_sent = 0
        self.tokens = []
        self.token_marks = []
        self.loaded = 0
        self.released = 0
        self.beat = 0
        self.lane_state = [LaneState() for _ in range(self.lanes)]
        self.results = [[] for _ in range(self.lanes)]
        self.result_stream = []
        self.result_clips = []

    # Registers

    def busy(self):
        return any(state.open for state in self.lane_state)

    @property
    def slot_token(self):
        held = [None] * SLOTS
        for token in range(self.released, self.loaded):
            held[token % SLOTS] = token
        return held

    @property
    def load_slot(self):
        return self.loaded % SLOTS

    def status(self):
        word = self.flags
        if self.busy():
            word |= STATUS_BUSY
        if self.slot_token[0] is not None:
            word |= STATUS_SLOT0_READY
        if self.slot_token[1] is not None:
            word |= STATUS_SLOT1_READY
        if self.load_slot:
            word |= STATUS_LOAD_SLOT
        return word

    def write_vpr(self, value):
        if self.busy() or not 1 <= value <= VPR_MAX:
            self.flags |= ERR_CONFIG
            return False
        self.vpr = value
        return True

    def identification(self):
        return identification(self.lanes)

    def clear_flags(self, mask, raised=0):
        # A flag raised at the edge of the clearing write stays set.
        self.flags = (self.flags & ~(mask & STICKY_FLAGS)) | (raised & STICKY_FLAGS)

    # Loading

    def load_token(self, elements):
        """Load a token that is ready before the next beat."""
        if self.slot_token[self.load_slot] is not None or self.loaded < len(self.tokens):
            raise StreamError(f"slot {self.load_slot} is not free, so load_ready stays low")
        self.queue_token(elements)

    def queue_token(self, elements):
        """Hand a token to the loader, which fills its slot once it is empty."""
        check_token(elements)
        self.tokens.append(list(elements))
        self.token_marks.append(set())
        self._advance_slots()

    def _advance_slots(self):
        while True:
            if self.loaded < min(len(self.tokens), self.released + SLOTS):
                self.store[self.loaded % SLOTS] = self.tokens[self.loaded]
                self.loaded += 1
            elif self.released < self.loaded and len(self.token_marks[self.released]) == self.lanes:
                self.released += 1
            else:
                return

    # Weight stream

    def issue(self, entries):
        if len(entries) != self.lanes:
            raise ValueError(f"a beat holds {self.lanes} entries, got {len(entries)}")
        entries = [decode_entry(entry) if isinstance(entry, int) else entry for entry in entries]

        # Streams that the specification leaves undefined
        for lane, entry in enumerate(entries):
            self._check_entry(lane, entry)

        # Entries issue once nothing holds them. A mark of one lane can free
        # the entry of another lane in the same beat.
        waiting = list(range(self.lanes))
        while waiting:
            ready = [lane for lane in waiting if not self._held(lane, entries[lane])]
            if not ready:
                lanes = ", ".join(str(lane) for lane in waiting)
                raise StreamError(f"beat {self.beat}: lanes {lanes} wait for a release or load "
                                  f"that no earlier entry can give")
            for lane in ready:
                if self._issue_entry(lane, entries[lane]):
                    self._record_mark(lane)
                waiting.remove(lane)

        self.beat += 1

    def run(self, beats):
        for entries in beats:
            self.issue(entries)

    def _gives_mark(self, state, entry):
        if isinstance(entry, Idle):
            return entry.last
        if isinstance(entry, Header):
            return state.open and state.header.last
        return state.open and state.count + 1 == self.vpr and state.header.last

    def _check_entry(self, lane, entry):
        state = self.lane_state[lane]
        if not isinstance(entry, Vector) or not state.open:
            return
        slot = entry.index >> 10
        where = f"beat {self.beat} lane {lane}"

        if state.count == 0 and slot != state.parity:
            raise StreamError(f"{where}: row reads slot {slot}, but the lane's parity names slot {state.parity}")
        if state.count > 0 and slot == state.slot and state.marks != state.token:
            raise StreamError(f"{where}: row reads slot {slot} after the lane's mark on it")

    def _held(self, lane, entry):
        state = self.lane_state[lane]
        first = isinstance(entry, Vector) and state.open and state.count == 0

        # A first vector waits for its token, a mark for the release of the
        # lane's previous mark on the same slot.
        if first and state.marks >= self.loaded:
            return True
        return self._gives_mark(state, entry) and state.marks >= self.released + SLOTS

    def _issue_entry(self, lane, entry):
        """Issue one entry and return whether it gives a token end mark."""
        state = self.lane_state[lane]

        if isinstance(entry, Idle):
            return entry.last

        if isinstance(entry, Header):
            mark = self._gives_mark(state, entry)
            if state.open:
                self.flags |= ERR_HEADER
            state.open = True
            state.header = entry
            state.count = 0
            state.slot = None
            state.token = None
            state.accumulator = 0
            return mark

        if not state.open:
            self.flags |= ERR_VECTOR
            return False

        mark = self._gives_mark(state, entry)
        slot = entry.index >> 10
        if state.count == 0:
            state.slot = slot
            state.token = state.marks
        if slot == state.slot:
            state.accumulator += self._dot(entry, state.token)
        else:
            self.flags |= ERR_SLOT
        state.count += 1

        if state.count < self.vpr:
            return False

        header = state.header
        value = requantize(state.accumulator, header.scale, header.shift)
        clipped = clips(state.accumulator, header.scale, header.shift)
        if clipped:
            self.flags |= SATURATED
        self.results[lane].append((header.row, value))
        self.result_stream.append((lane, header.row, value))
        self.result_clips.append(clipped)
        self.results_sent += 1
        state.open = False
        return mark

    def _dot(self, vector, token):
        data = self.tokens[token]
        base = ELEMENTS_PER_SLICE * (vector.index & (SLICES_PER_SLOT - 1))
        return sum(weight * data[base + element] for element, weight in enumerate(vector.weights))

    def _record_mark(self, lane):
        # A mark for a token that is still loading, or not yet handed to the
        # loader, is kept until the token is loaded.
        state = self.lane_state[lane]
        while len(self.token_marks) <= state.marks:
            self.token_marks.append(set())
        self.token_marks[state.marks].add(lane)
        state.marks += 1
        self._advance_slots()


# ----------------------------------------------------------------------------
# Case replay
# ----------------------------------------------------------------------------

def run_stream(beats, tokens, vpr=VPR_RESET, preload=0, lanes=LANES):
    model = SpeModel(lanes)
    if vpr != VPR_RESET and not model.write_vpr(vpr):
        raise StreamError(f"VPR {vpr} is rejected")
    for elements in tokens[:preload]:
        model.load_token(elements)
    for elements in tokens[preload:]:
        model.queue_token(elements)
    model.run(beats)
    return model
