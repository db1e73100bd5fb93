from collections import Counter, deque
from dataclasses import dataclass, field

SECTORS = 12
SLOTS = 28
CANDIDATE_SLOTS = 24
LATENCY = 8
STATIONS = 3
POSITIONS = 21
MASK_BITS = 63
MASK = (1 << MASK_BITS) - 1
ROADS = 1024
BANKS = 8
PATTERNS = 8
COUNTER_LIMIT = 255
LINK_WORD_BITS = 1945

# register map
CONTROL = 0x000
STATUS = 0x004
BANKS_READ = 0x008
COMMAND = 0x00C
ROAD_ADDR = 0x010
ROAD_COMMIT = 0x014
STAGING = 0x020
LINK_ERRORS = 0x040
STROBE_ERRORS = 0x070
ROAD_READ = 0x080
ROAD_SELECT = 0x400
OUTPUT_TABLE = 0x800

ENABLE = 0x1
QUALITY_ONLY = 0x2
CLEAR_COUNTERS = 0x1
RESYNCHRONIZE = 0x2


class UnloadedEntry(LookupError):
    pass


def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# word builders

def phi_word(pt, station_class, phi, quality=0, charge=0, crossing=0, unused=0):
    return ((pt & 0x1F)
            | (station_class & 0x7) << 5
            | (phi & 0xFFF) << 8
            | (quality & 0x3) << 20
            | (charge & 0x1) << 22
            | (crossing & 0x3) << 23
            | (unused & 0x7F) << 25)


def theta_word(hits, quality=0, crossing=0):
    return (hits & MASK) | (quality & MASK) << MASK_BITS | (crossing & 0x3) << 126


def position_bit(station, position):
    return POSITIONS * station + position


def mask_of(*positions):
    mask = 0
    for station, position in positions:
        mask |= 1 << position_bit(station, position)
    return mask


def pattern_word(positions, fine_eta=0, pattern_class=0, valid=1, unused=0):
    first, second, third = positions
    return ((first & 0x1F)
            | (second & 0x1F) << 5
            | (third & 0x1F) << 10
            | (fine_eta & 0xFF) << 15
            | (pattern_class & 0xF) << 23
            | (valid & 0x1) << 27
            | (unused & 0xF) << 28)


def road_select_word(base, threshold, unused=0):
    return (base & 0x3FF) | (threshold & 0x3) << 10 | (unused & 0xFFFFF) << 12


def output_word(global_eta, eta_quality, unused=0):
    return (global_eta & 0x3FF) | (eta_quality & 0xF) << 10 | (unused & 0x3FFFF) << 14


def road_location(road):
    word = road // BANKS
    return road % BANKS, "b" if word & 0x40 else "a", word & 0x3F


# matching

def live_mask(theta, quality_only):
    hits = theta & MASK
    if quality_only:
        hits &= (theta >> MASK_BITS) & MASK
    return hits


def pattern_positions(pattern):
    return [field_of(pattern, 5 * station + 4, 5 * station) for station in range(STATIONS)]


def match_count(pattern, mask):
    if not field_of(pattern, 27, 27):
        return 0
    count = 0
    for station, position in enumerate(pattern_positions(pattern)):
        if position < POSITIONS and mask >> position_bit(station, position) & 1:
            count += 1
    return count


def clear_mask(pattern):
    mask = 0
    for station, position in enumerate(pattern_positions(pattern)):
        if position < POSITIONS:
            mask |= 1 << position_bit(station, position)
    return mask


def window(base, banks_read):
    return [(offset, (base + offset) % ROADS) for offset in range(banks_read)]


@dataclass(frozen=True)
class Vote:
    count: int
    offset: int
    index: int
    road: int
    pattern: int


def vote(mask, base, banks_read, road_patterns):
    votes = []
    for offset, road in window(base, banks_read):
        for index, pattern in enumerate(road_patterns(road)):
            votes.append(Vote(match_count(pattern, mask), offset, index, road, pattern))
    winner = min(votes, key=lambda entry: (-entry.count, entry.offset, entry.index))
    return winner, votes


def issue_operation(slot):
    if slot >= CANDIDATE_SLOTS:
        return None
    pair, step = divmod(slot, 4)
    return 2 * pair + step % 2, step // 2


# link and result words

@dataclass
class LinkWord:
    bx_start: int = 0
    theta_valid: int = 0
    phi_valid: int = 0
    theta_data: list = field(default_factory=lambda: [0] * SECTORS)
    phi_data: list = field(default_factory=lambda: [0] * SECTORS)

    def send(self, sector, phi=None, theta=None):
        if phi is not None:
            self.phi_valid |= 1 << sector
            self.phi_data[sector] = phi
        if theta is not None:
            self.theta_valid |= 1 << sector
            self.theta_data[sector] = theta

    def pack(self):
        value = 0
        for sector in range(SECTORS):
            value |= (self.phi_data[sector] & 0xFFFFFFFF) << (32 * sector)
            value |= (self.theta_data[sector] & ((1 << 128) - 1)) << (384 + 128 * sector)
        value |= (self.phi_valid & 0xFFF) << 1920
        value |= (self.theta_valid & 0xFFF) << 1932
        value |= (self.bx_start & 1) << 1944
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            bx_start=field_of(value, 1944, 1944),
            theta_valid=field_of(value, 1943, 1932),
            phi_valid=field_of(value, 1931, 1920),
            theta_data=[field_of(value, 384 + 128 * s + 127, 384 + 128 * s) for s in range(SECTORS)],
            phi_data=[field_of(value, 32 * s + 31, 32 * s) for s in range(SECTORS)],
        )


@dataclass(frozen=True)
class Result:
    cycle: int
    sector: int
    index: int
    found: bool
    stations: int
    pattern_class: int
    global_eta: int
    eta_quality: int
    phi: int
    pt: int
    charge: int
    quality: int
    crossing: int

    def word(self):
        return (self.sector
                | self.index << 4
                | int(self.found) << 5
                | self.stations << 6
                | self.pattern_class << 8
                | self.global_eta << 12
                | self.eta_quality << 22
                | self.phi << 26
                | self.pt << 38
                | self.charge << 43
                | self.quality << 44
                | self.crossing << 46)


@dataclass
class SectorBuffer:
    phi: list = field(default_factory=list)
    theta: int = None
    link_error: bool = False

    def present(self, index):
        return index < len(self.phi) and self.theta is not None and not self.link_error


@dataclass
class Operation:
    issue_cycle: int
    sector: int
    index: int
    buffer: SectorBuffer


class StationCorrelator:

    def __init__(self, banks_read=8):
        if not 6 <= banks_read <= 8:
            raise ValueError("banks_read must be 6 to 8")
        self.banks_read = banks_read

        # tables and registers, kept through resets
        self.road_select = {}
        self.output_table = {}
        self.roads = {}
        self.staging = [None] * PATTERNS
        self.road_address = None
        self.control = 0

        # core state after a core reset
        self.running = False
        self.cycle = None
        self.slot = None
        self.crossing_loaded = False
        self.crossing_reference = 0
        self.receive = [SectorBuffer() for _ in range(SECTORS)]
        self.issue = [SectorBuffer() for _ in range(SECTORS)]
        self.issuing = False
        self.in_flight = deque()
        self.pending = deque()
        self.unjudged = None
        self.unjudged_command = 0
        self.first_claim = {}
        self.link_errors = [0] * SECTORS
        self.strobe_errors = 0
        self.events = Counter()

    # register port

    def axi_write(self, address, data):
        if self.running:
            raise RuntimeError("register writes are modelled before the first bx_start only")
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & (ENABLE | QUALITY_ONLY)
        elif address == COMMAND:
            self._command(data)
        elif address == ROAD_ADDR:
            self.road_address = data & 0x3FF
        elif address == ROAD_COMMIT:
            if self.road_address is None or None in self.staging:
                raise UnloadedEntry("road commit with ROAD_ADDR or STAGING never written")
            self.roads[self.road_address] = list(self.staging)
        elif STAGING <= address < STAGING + 4 * PATTERNS:
            self.staging[(address - STAGING) // 4] = data
        elif ROAD_SELECT <= address < ROAD_SELECT + 0x400:
            self.road_select[(address - ROAD_SELECT) // 4] = data
        elif OUTPUT_TABLE <= address < OUTPUT_TABLE + 0x400:
            self.output_table[(address - OUTPUT_TABLE) // 4] = data

    def axi_read(self, address):
        address &= 0xFFC
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return (int(self.running)
                    | int(self.crossing_loaded) << 1
                    | (self.crossing_reference if self.crossing_loaded else 0) << 2
                    | int(self.issuing) << 4)
        if address == BANKS_READ:
            return self.banks_read
        if address == ROAD_ADDR:
            return self._loaded(self.road_address, "ROAD_ADDR")
        if STAGING <= address < STAGING + 4 * PATTERNS:
            return self._loaded(self.staging[(address - STAGING) // 4], "STAGING")
        if LINK_ERRORS <= address < LINK_ERRORS + 4 * SECTORS:
            return self.link_errors[(address - LINK_ERRORS) // 4]
        if address == STROBE_ERRORS:
            return self.strobe_errors
        if ROAD_READ <= address < ROAD_READ + 4 * PATTERNS:
            road = self._loaded(self.road_address, "ROAD_ADDR")
            return self._road(road)[(address - ROAD_READ) // 4]
        if ROAD_SELECT <= address < ROAD_SELECT + 0x400:
            return self._entry(self.road_select, (address - ROAD_SELECT) // 4, "road-select")
        if OUTPUT_TABLE <= address < OUTPUT_TABLE + 0x400:
            return self._entry(self.output_table, (address - OUTPUT_TABLE) // 4, "output-table")
        return 0

    def _loaded(self, value, name):
        if value is None:
            raise UnloadedEntry(f"{name} read before it was written")
        return value

    def _entry(self, table, index, name):
        if index not in table:
            raise UnloadedEntry(f"{name} entry {index} read before it was written")
        return table[index]

    def _road(self, road):
        if road not in self.roads:
            raise UnloadedEntry(f"road {road} read before it was committed")
        return self.roads[road]

    def _command(self, command):
        if command & CLEAR_COUNTERS:
            self.link_errors = [0] * SECTORS
            self.strobe_errors = 0
        if command & RESYNCHRONIZE:
            self.crossing_loaded = False

    # one clk cycle

    # The core registers link events at the pins and judges them in the next cycle, so the words
    # and command of one step are judged at the start of the next.
    def step(self, word, command=0):
        self._judge()
        self.unjudged_command = command
        if not self.running:
            if not word.bx_start:
                return []
            self.running = True
            self.cycle = 0
            self.slot = 0
            strobe_error = False
        else:
            self.cycle += 1
            self.slot = (self.slot + 1) % SLOTS
            strobe_error = bool(word.bx_start) != (self.slot == 0)
            if strobe_error:
                self.events["strobe high off slot 0" if word.bx_start else "strobe missing in slot 0"] += 1

        # crossing boundary
        if self.slot == 0:
            self.issue = self.receive
            self.receive = [SectorBuffer() for _ in range(SECTORS)]
            self.issuing = bool(self.control & ENABLE)
            if self.crossing_loaded:
                self.crossing_reference = (self.crossing_reference + 1) % 4

        # issue and read
        operation = issue_operation(self.slot) if self.issuing else None
        if operation is not None:
            sector, index = operation
            self.in_flight.append(Operation(self.cycle, sector, index, self.issue[sector]))
        # the hit mask is fetched in S3, so the vote and claim are taken three cycles after issue
        while self.in_flight and self.in_flight[0].issue_cycle + 3 == self.cycle:
            self._evaluate(self.in_flight.popleft())

        # receive
        self._receive(word)

        if strobe_error:
            self.strobe_errors = min(self.strobe_errors + 1, COUNTER_LIMIT)

        results = []
        while self.pending and self.pending[0].cycle == self.cycle:
            results.append(self.pending.popleft())
        return results

    def _receive(self, word):
        framing = []
        for sector in range(SECTORS):
            buffer = self.receive[sector]
            phi_valid = bool(word.phi_valid >> sector & 1)
            theta_valid = bool(word.theta_valid >> sector & 1)
            first_phi = phi_valid and not buffer.phi
            reasons = []

            if phi_valid and len(buffer.phi) >= 2:
                reasons.append("third candidate")
            if first_phi and not theta_valid:
                reasons.append("first phi without theta")
            if theta_valid and not first_phi:
                reasons.append("theta without first phi")

            if phi_valid:
                buffer.phi.append(word.phi_data[sector])
            if first_phi and theta_valid:
                buffer.theta = word.theta_data[sector]
            framing.append((buffer, reasons))
        self.unjudged = word, framing

    # the crossing number of the last step's words, their link errors and the last step's command
    def _judge(self):
        if self.unjudged is not None:
            word, framing = self.unjudged
            self.unjudged = None
            if not self.crossing_loaded and word.theta_valid:
                lowest = (word.theta_valid & -word.theta_valid).bit_length() - 1
                self.crossing_reference = field_of(word.theta_data[lowest], 127, 126)
                self.crossing_loaded = True
                self.events["crossing number loaded"] += 1

            for sector, (buffer, reasons) in enumerate(framing):
                phi_valid = bool(word.phi_valid >> sector & 1)
                theta_valid = bool(word.theta_valid >> sector & 1)
                if self.crossing_loaded:
                    phi_wrong = phi_valid and field_of(word.phi_data[sector], 24, 23) != self.crossing_reference
                    theta_wrong = theta_valid and field_of(word.theta_data[sector], 127, 126) != self.crossing_reference
                    if phi_wrong or theta_wrong:
                        reasons = reasons + ["wrong crossing number"]
                if reasons:
                    buffer.link_error = True
                    self.link_errors[sector] = min(self.link_errors[sector] + 1, COUNTER_LIMIT)
                    self.events.update(f"link error, {reason}" for reason in reasons)
        self._command(self.unjudged_command)
        self.unjudged_command = 0

    def _evaluate(self, operation):
        sector = operation.sector
        index = operation.index
        buffer = operation.buffer
        if not buffer.present(index):
            if index == 0:
                self.first_claim[sector] = None
            if buffer.link_error and index < len(buffer.phi):
                self.events["candidate absent by link error"] += 1
            return

        phi = buffer.phi[index]
        entry = self._entry(self.road_select, phi & 0xFF, "road-select")
        base = field_of(entry, 9, 0)
        threshold = max(field_of(entry, 11, 10), 1)

        fresh = live_mask(buffer.theta, self.control & QUALITY_ONLY)
        if self.control & QUALITY_ONLY and fresh != buffer.theta & MASK:
            self.events["hit masked by quality"] += 1
        mask = fresh
        if index == 1 and self.first_claim.get(sector) is not None:
            mask = self.first_claim[sector]

        winner, votes = vote(mask, base, self.banks_read, self._road)
        found = winner.count >= threshold
        claimed = mask & ~clear_mask(winner.pattern) if found else mask
        if index == 0:
            self.first_claim[sector] = claimed
        self._note(winner, votes, found, threshold, base, index, mask, fresh)

        table = self._entry(self.output_table, field_of(winner.pattern, 22, 15), "output-table")
        self.pending.append(Result(
            cycle=operation.issue_cycle + LATENCY,
            sector=sector,
            index=index,
            found=found,
            stations=winner.count if found else 0,
            pattern_class=field_of(winner.pattern, 26, 23) if found else 0,
            global_eta=field_of(table, 9, 0) if found else 0,
            eta_quality=field_of(table, 13, 10) if found else 0,
            phi=field_of(phi, 19, 8),
            pt=field_of(phi, 4, 0),
            charge=field_of(phi, 22, 22),
            quality=field_of(phi, 21, 20),
            crossing=field_of(phi, 24, 23),
        ))

    def _note(self, winner, votes, found, threshold, base, index, mask, fresh):
        self.events["found" if found else "not found"] += 1
        if 0 < winner.count < threshold:
            self.events["below threshold"] += 1
        if base + self.banks_read > ROADS:
            self.events["window wraps past road 1023"] += 1
        ties = [entry for entry in votes if entry.count == winner.count and entry is not winner]
        if winner.count and any(entry.offset != winner.offset for entry in ties):
            self.events["tie decided by road offset"] += 1
        if winner.count and any(entry.offset == winner.offset for entry in ties):
            self.events["tie decided by pattern index"] += 1
        if index == 1 and mask != fresh:
            unclaimed, _ = vote(fresh, base, self.banks_read, self._road)
            if (unclaimed.count, unclaimed.offset, unclaimed.index) != (winner.count, winner.offset, winner.index):
                self.events["second candidate moved by claim"] += 1
