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

# Parity derivative
PARITY_ID_FLAG     = 0x80
PARITY_ERROR       = 0x1
PARITY_COUNT_MAX   = 0xFFFF
INJECT_HALF0       = 0x0001
INJECT_HALF1       = 0x0002
INJECT_HALVES      = INJECT_HALF0 | INJECT_HALF1
INJECT_BANKS       = 0xFF00
INJECT_FIELDS      = INJECT_HALVES | INJECT_BANKS
FIRST_VALID        = 1 << 31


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


def identification(lanes=LANES, revision=REVISION, parity=False):
    if parity:
        revision |= PARITY_ID_FLAG
    return (ID_PREFIX << 16) | (revision << 8) | lanes


# ----------------------------------------------------------------------------
# Bank words of the parity derivative
# ----------------------------------------------------------------------------

def half_parity(word):
    """Even parity of each 16-bit half of a slice word, half 0 in bit 0."""
    low = bin(word & 0xFFFF).count("1") & 1
    high = bin(word >> 16 & 0xFFFF).count("1") & 1
    return low | high << 1


def bank_word(word, bank, inject=0):
    """The 34-bit word that the load port writes for one slice."""
    return (half_parity(word) ^ injected_halves(inject, bank)) << 32 | word


def injected_halves(inject, bank):
    """Halves that a setting of PARITY_INJECT inverts in one bank."""
    return inject & INJECT_HALVES if inject >> (8 + bank) & 1 else 0


def failed_halves(stored):
    """Halves of a 34-bit bank word whose check fails, half 0 in bit 0."""
    return half_parity(stored & 0xFFFFFFFF) ^ (stored >> 32)


def first_record(index, halves, lane):
    """PARITY_FIRST for a read in error of one slice."""
    return FIRST_VALID | lane << 16 | halves << 12 | (index & 7) << 8 | (index >> 3 & 0xFF)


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


def slice_words(elements):
    """The 1,024 slice words of a token in slice order."""
    words = []
    for start in range(0, TOKEN_ELEMENTS, ELEMENTS_PER_SLICE):
        word = 0
        for element in range(ELEMENTS_PER_SLICE):
            word |= (elements[start + element] & 0xFF) << (8 * element)
        words.append(word)
    return words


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
    marked: bool = False

    @property
    def parity(self):
        return self.marks % SLOTS


class SpeModel:
    # Token k always uses slot k mod 2. It is loaded once token k - 2 is
    # released and released once every lane has marked it, so both are counts.

    def __init__(self, lanes=LANES, parity=False):
        self.lanes = lanes
        self.parity = parity
        self.store = [None] * SLOTS
        self.bank_words = [None] * SLOTS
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
        self.result_marks = []

        # Parity registers, and the reads in error as (beat, lane, index, halves)
        self.token_injects = []
        self.parity_error = False
        self.parity_count = 0
        self.parity_first = 0
        self.parity_inject = 0
        self.error_reads = []
        self.beat_errors = []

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
        return identification(self.lanes, parity=self.parity)

    def clear_flags(self, mask, raised=0):
        # A flag raised at the edge of the clearing write stays set.
        self.flags = (self.flags & ~(mask & STICKY_FLAGS)) | (raised & STICKY_FLAGS)

    # Parity registers

    def parity_status(self):
        return PARITY_ERROR if self.parity_error else 0

    def parity_registers(self):
        """PARITY_STATUS, PARITY_COUNT, PARITY_FIRST and PARITY_INJECT in address order."""
        return [self.parity_status(), self.parity_count, self.parity_first, self.parity_inject]

    def write_parity_inject(self, value):
        self.parity_inject = value & INJECT_FIELDS

    def clear_parity(self, raised=()):
        # Reads in error recorded at the edge of the clearing write are kept,
        # given as (lane, index, halves).
        self.parity_error = False
        self.parity_count = 0
        self.parity_first = 0
        self._record_parity(list(raised))

    # Loading

    def load_token(self, elements, inject=None):
        """Load a token that is ready before the next beat."""
        if self.slot_token[self.load_slot] is not None or self.loaded < len(self.tokens):
            raise StreamError(f"slot {self.load_slot} is not free, so load_ready stays low")
        self.queue_token(elements, inject)

    def queue_token(self, elements, inject=None):
        """Hand a token to the loader, which fills its slot once it is empty.

        With parity, inject is the PARITY_INJECT value written before the
        token loads. Without it the token takes the register as it stands
        when the token loads.
        """
        check_token(elements)
        self.tokens.append(list(elements))
        self.token_injects.append(inject)
        self.token_marks.append(set())
        self._advance_slots()

    def _advance_slots(self):
        while True:
            if self.loaded < min(len(self.tokens), self.released + SLOTS):
                self.store[self.loaded % SLOTS] = self.tokens[self.loaded]
                if self.parity:
                    self._write_bank_words(self.loaded)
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
        self.beat_errors = []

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

        # The reads of one beat count as recorded at one edge.
        self._record_parity(self.beat_errors)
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
            state.marked = False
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
            if self.parity:
                self._check_read(lane, entry.index, state.token)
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
        self.result_marks.append(state.marked)
        self.results_sent += 1
        state.open = False
        return mark

    def _dot(self, vector, token):
        data = self.tokens[token]
        base = ELEMENTS_PER_SLICE * (vector.index & (SLICES_PER_SLOT - 1))
        return sum(weight * data[base + element] for element, weight in enumerate(vector.weights))

    def _write_bank_words(self, token):
        slot = token % SLOTS
        if self.token_injects[token] is not None:
            self.write_parity_inject(self.token_injects[token])
        words = slice_words(self.tokens[token])
        self.bank_words[slot] = (token, [bank_word(word, index & (BANKS - 1), self.parity_inject)
                                         for index, word in enumerate(words)])

    def _check_read(self, lane, index, token):
        held, words = self.bank_words[index >> 10]
        if held != token:
            raise StreamError(f"lane {lane} reads token {token}, but its slot holds token {held}")
        halves = failed_halves(words[index & (SLICES_PER_SLOT - 1)])
        if halves:
            self.lane_state[lane].marked = True
            self.beat_errors.append((lane, index, halves))
            self.error_reads.append((self.beat, lane, index, halves))

    def _record_parity(self, errors):
        if not errors:
            return
        self.parity_error = True
        self.parity_count = min(PARITY_COUNT_MAX, self.parity_count + len(errors))
        if not self.parity_first & FIRST_VALID:
            lane, index, halves = min(errors)
            self.parity_first = first_record(index, halves, lane)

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

def run_stream(beats, tokens, vpr=VPR_RESET, preload=0, lanes=LANES, injects=None):
    """Replay a case. With injects, one PARITY_INJECT value a token, the
    parity derivative is modelled."""
    model = SpeModel(lanes, parity=injects is not None)
    injects = injects or [None] * len(tokens)
    if vpr != VPR_RESET and not model.write_vpr(vpr):
        raise StreamError(f"VPR {vpr} is rejected")
    for elements, inject in zip(tokens[:preload], injects[:preload]):
        model.load_token(elements, inject)
    for elements, inject in zip(tokens[preload:], injects[preload:]):
        model.queue_token(elements, inject)
    model.run(beats)
    return model
