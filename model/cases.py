import argparse
import random
import sys
from pathlib import Path

from station_correlator import (
    CONTROL, ENABLE, LINK_WORD_BITS, OUTPUT_TABLE, PATTERNS, QUALITY_ONLY, ROAD_ADDR, ROAD_COMMIT,
    ROAD_SELECT, SECTORS, SLOTS, STAGING, LinkWord, StationCorrelator, field_of,
    mask_of, output_word, pattern_word, phi_word, road_select_word, theta_word,
)

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
LINK_DIGITS = (LINK_WORD_BITS + 3) // 4
END_OF_WRITES = (0xFFFFFFFF, 0xFFFFFFFF)
END_OF_RESULTS = 0xFFFFFFFFFFFFFFFF


class Case:

    def __init__(self, name, summary, crossings, control=ENABLE, first_crossing_number=0):
        self.name = name
        self.summary = summary
        self.crossings = crossings
        self.control = control
        self.first_crossing_number = first_crossing_number
        self.road_select = {}
        self.output_table = {}
        self.roads = {}
        self.expected_events = []

        # two crossings past the data, so every result appears within the file
        self.words = [LinkWord(bx_start=int(cycle % SLOTS == 0)) for cycle in range((crossings + 2) * SLOTS)]

    def crossing_number(self, crossing):
        return (self.first_crossing_number + crossing) % 4

    def word(self, crossing, slot):
        return self.words[crossing * SLOTS + slot]

    def send(self, crossing, slot, sector, phi=None, theta=None):
        self.word(crossing, slot).send(sector, phi, theta)

    def strobe(self, crossing, slot, level):
        self.word(crossing, slot).bx_start = level

    def fill_output_table(self, rng):
        for patterns in self.roads.values():
            for pattern in patterns:
                fine_eta = field_of(pattern, 22, 15)
                if fine_eta not in self.output_table:
                    self.output_table[fine_eta] = output_word(rng.randrange(1024), rng.randrange(16), rng.getrandbits(18))

    def axi_writes(self):
        writes = [(ROAD_SELECT + 4 * index, data) for index, data in sorted(self.road_select.items())]
        writes += [(OUTPUT_TABLE + 4 * index, data) for index, data in sorted(self.output_table.items())]
        for road, patterns in sorted(self.roads.items()):
            writes.append((ROAD_ADDR, road))
            writes += [(STAGING + 4 * index, pattern) for index, pattern in enumerate(patterns)]
            writes.append((ROAD_COMMIT, 0))
        writes.append((CONTROL, self.control))
        return writes

    def run(self, banks_read=8):
        model = StationCorrelator(banks_read)
        for address, data in self.axi_writes():
            model.axi_write(address, data)
        results = []
        for word in self.words:
            results += model.step(word)
        if model.pending or model.in_flight:
            raise RuntimeError(f"{self.name}: results left after the last link word")
        return model, results


# random content

def random_position(rng, low=0, high=20):
    draw = rng.random()
    if draw < 0.8:
        return rng.randint(low, high)
    if draw < 0.9:
        return 31
    return rng.randint(21, 30)


def random_pattern(rng, fine_etas, low=0, high=20):
    positions = [random_position(rng, low, high) for _ in range(3)]
    valid = int(rng.random() < 0.9)
    return pattern_word(positions, rng.choice(fine_etas), rng.randrange(16), valid, rng.getrandbits(4))


def random_mask(rng, density, low=0, high=20):
    mask = 0
    for station in range(3):
        for position in range(low, high + 1):
            if rng.random() < density:
                mask |= mask_of((station, position))
    return mask


def random_phi(rng, address, crossing):
    return phi_word(address & 0x1F, address >> 5, rng.getrandbits(12), rng.randrange(4),
                    rng.randrange(2), crossing, rng.getrandbits(7))


def random_roads(case, rng, roads, fine_etas):
    for road in roads:
        case.roads[road] = [random_pattern(rng, fine_etas) for _ in range(PATTERNS)]


def random_addresses(case, rng, count, first_base, last_base, thresholds=(0, 1, 1, 2, 2, 3)):
    addresses = rng.sample(range(256), count)
    for address in addresses:
        case.road_select[address] = road_select_word(rng.randint(first_base, last_base), rng.choice(thresholds), rng.getrandbits(20))
    return addresses


def random_sector_traffic(case, rng, crossing, sector, addresses, candidates=2, density=0.3, quality_density=1.0):
    number = case.crossing_number(crossing)
    first = rng.randrange(0, SLOTS - 1) if candidates == 2 else rng.randrange(0, SLOTS)
    hits = random_mask(rng, density)
    quality = hits & random_mask(rng, quality_density) | random_mask(rng, 0.2)
    address = rng.choice(addresses)
    case.send(crossing, first, sector, phi=random_phi(rng, address, number), theta=theta_word(hits, quality, number))
    if candidates == 2:
        if rng.random() > 0.5:
            address = rng.choice(addresses)
        case.send(crossing, rng.randrange(first + 1, SLOTS), sector, phi=random_phi(rng, address, number))


# cases

def random_full(seed=11):
    rng = random.Random(seed)
    case = Case("random_full", "Every sector sends both candidates in every crossing, with random "
                "masks, patterns, thresholds and arrival cycles.", crossings=3, first_crossing_number=rng.randrange(4))
    random_roads(case, rng, range(96, 136), fine_etas=list(range(0, 256, 7)))
    addresses = random_addresses(case, rng, 12, 96, 128)
    for crossing in range(case.crossings):
        for sector in range(SECTORS):
            random_sector_traffic(case, rng, crossing, sector, addresses)
    case.fill_output_table(rng)
    case.expected_events = ["found", "not found", "second candidate moved by claim", "tie decided by road offset",
                            "tie decided by pattern index", "below threshold"]
    return case


def random_mixed(seed=23):
    rng = random.Random(seed)
    case = Case("random_mixed", "Each sector sends none, one or two candidates per crossing. One crossing "
                "has every first candidate in slot 0 and every second in slot 27.", crossings=4,
                first_crossing_number=rng.randrange(4))
    random_roads(case, rng, range(600, 632), fine_etas=list(range(3, 256, 11)))
    addresses = random_addresses(case, rng, 10, 600, 624)
    for crossing in range(3):
        for sector in range(SECTORS):
            candidates = rng.choice([0, 1, 1, 2, 2, 2])
            if candidates:
                random_sector_traffic(case, rng, crossing, sector, addresses, candidates, density=0.25)

    crossing = 3
    number = case.crossing_number(crossing)
    for sector in range(SECTORS):
        theta = theta_word(random_mask(rng, 0.3), 0, number)
        case.send(crossing, 0, sector, phi=random_phi(rng, rng.choice(addresses), number), theta=theta)
        case.send(crossing, 27, sector, phi=random_phi(rng, rng.choice(addresses), number))
    case.fill_output_table(rng)
    case.expected_events = ["found", "not found", "second candidate moved by claim"]
    return case


def filler_patterns(rng, count, fine_etas):
    # filler sits at positions 15 to 20, which the directed masks leave clear
    return [pattern_word([rng.randint(15, 20), rng.choice([rng.randint(15, 20), 31]), rng.randint(15, 20)],
                         rng.choice(fine_etas), rng.randrange(16), 1, rng.getrandbits(4)) for _ in range(count)]


def directed_roads(case, rng, roads, placed, fine_etas):
    for road in roads:
        patterns = filler_patterns(rng, PATTERNS, fine_etas)
        for (placed_road, index), pattern in placed.items():
            if placed_road == road:
                patterns[index] = pattern
        case.roads[road] = patterns


def claim_conflicts(seed=31):
    rng = random.Random(seed)
    case = Case("claim_conflicts", "Two candidates of one sector on one road window, adjacent sectors with "
                "equal and with overlapping masks, a second candidate on another window, and a first "
                "candidate below its threshold.", crossings=4, first_crossing_number=1)

    even_mask = mask_of((0, 9), (0, 3), (1, 10), (1, 4), (2, 11), (2, 12))
    odd_mask = mask_of((0, 9), (0, 5), (1, 10), (1, 6), (2, 11), (2, 13))
    weak_mask = mask_of((0, 9), (0, 3), (1, 10), (1, 4))
    placed = {
        (200, 0): pattern_word([9, 10, 11], 10, 1),
        (200, 1): pattern_word([9, 10, 31], 11, 2),
        (200, 3): pattern_word([3, 31, 31], 12, 3),
        (201, 2): pattern_word([5, 6, 13], 13, 4),
        (202, 5): pattern_word([9, 4, 12], 14, 5),
        (204, 1): pattern_word([3, 4, 31], 15, 6),
        (206, 0): pattern_word([9, 4, 12], 16, 7),
    }
    directed_roads(case, rng, range(192, 224), placed, fine_etas=list(range(100, 140)))

    same_window = 0x21
    loose_window = 0x22
    other_window = 0x23
    strict_window = 0x24
    case.road_select[same_window] = road_select_word(200, 2)
    case.road_select[loose_window] = road_select_word(200, 1)
    case.road_select[other_window] = road_select_word(203, 1)
    case.road_select[strict_window] = road_select_word(200, 3)

    def pair(crossing, sector, mask, first_address, second_address, first_slot, second_slot):
        number = case.crossing_number(crossing)
        case.send(crossing, first_slot, sector, phi=random_phi(rng, first_address, number), theta=theta_word(mask, 0, number))
        case.send(crossing, second_slot, sector, phi=random_phi(rng, second_address, number))

    for sector in range(SECTORS):
        pair(0, sector, even_mask, same_window, same_window, sector, 14 + sector)
        pair(1, sector, even_mask if sector % 2 == 0 else odd_mask, same_window, same_window, 2, 20)
        if sector % 2 == 0:
            pair(2, sector, weak_mask, strict_window, loose_window, 1 + sector, 3 + sector)
        else:
            pair(2, sector, even_mask, same_window, other_window, 1 + sector, 3 + sector)
        pair(3, sector, odd_mask if sector % 2 == 0 else even_mask, same_window, same_window, 26, 27)

    case.fill_output_table(rng)
    case.expected_events = ["second candidate moved by claim", "tie decided by road offset",
                            "tie decided by pattern index", "below threshold"]
    return case


def thresholds(seed=41):
    rng = random.Random(seed)
    case = Case("thresholds", "Every threshold 0 to 3 against best counts 0 to 3, an invalid pattern, "
                "positions 21 to 31 next to live bits, and no claim below the threshold. The crossing "
                "number is loaded in slot 0.", crossings=4, first_crossing_number=3)

    placed = {
        (300, 0): pattern_word([5, 6, 7], 20, 1, valid=0),
        (302, 3): pattern_word([5, 6, 7], 21, 2),
        (310, 0): pattern_word([9, 21, 11], 22, 3),
        (311, 0): pattern_word([31, 31, 0], 23, 4),
        (313, 0): pattern_word([31, 31, 21], 24, 5),
        (314, 0): pattern_word([21, 31, 31], 25, 6),
        (315, 0): pattern_word([31, 0, 31], 26, 7),
        (316, 2): pattern_word([22, 30, 31], 27, 8),
    }
    directed_roads(case, rng, range(296, 320), placed, fine_etas=list(range(60, 90)))
    for threshold in range(4):
        case.road_select[0x40 | threshold] = road_select_word(300, threshold, rng.getrandbits(20))
    case.road_select[0x50] = road_select_word(310, 1)

    counted = [0, mask_of((0, 5)), mask_of((0, 5), (1, 6)), mask_of((0, 5), (1, 6), (2, 7))]
    combinations = [(threshold, count) for threshold in range(4) for count in range(4)]
    for position, (threshold, count) in enumerate(combinations):
        crossing, sector = divmod(position, SECTORS)
        number = case.crossing_number(crossing)
        first = 0 if sector == 0 else rng.randrange(0, 20)
        case.send(crossing, first, sector, phi=random_phi(rng, 0x40 | threshold, number),
                  theta=theta_word(counted[count], rng.getrandbits(63), number))
        case.send(crossing, first + rng.randint(1, 7), sector, phi=random_phi(rng, 0x41, number))

    # out-of-range positions
    crossing = 2
    number = case.crossing_number(crossing)
    beside = mask_of((0, 9), (2, 0), (2, 11))
    alias = mask_of((1, 0))
    for sector in range(SECTORS):
        mask = beside if sector % 2 == 0 else alias
        case.send(crossing, sector, sector, phi=random_phi(rng, 0x50, number), theta=theta_word(mask, 1, number))
        case.send(crossing, sector + 10, sector, phi=random_phi(rng, 0x50, number))

    # first below threshold, second on the same hits
    crossing = 3
    number = case.crossing_number(crossing)
    for sector in range(SECTORS):
        case.send(crossing, 3, sector, phi=random_phi(rng, 0x43, number), theta=theta_word(counted[2], 0, number))
        case.send(crossing, 9, sector, phi=random_phi(rng, 0x42, number))

    case.fill_output_table(rng)
    case.expected_events = ["found", "not found", "below threshold", "crossing number loaded"]
    return case


def quality_only(seed=53):
    rng = random.Random(seed)
    case = Case("quality_only", "QUALITY_ONLY is set. Directed combinations of hit and quality bits come first, then random "
                "traffic with quality bits on about half of the hits.", crossings=4,
                control=ENABLE | QUALITY_ONLY, first_crossing_number=2)

    placed = {
        (400, 0): pattern_word([2, 3, 4], 30, 1),
        (401, 0): pattern_word([2, 3, 31], 31, 2),
        (403, 0): pattern_word([31, 31, 4], 32, 3),
    }
    directed_roads(case, rng, range(400, 408), placed, fine_etas=list(range(140, 160)))
    random_roads(case, rng, range(408, 440), fine_etas=list(range(160, 200)))
    case.road_select[0x60] = road_select_word(400, 1)
    case.road_select[0x61] = road_select_word(400, 3)
    addresses = random_addresses(case, rng, 8, 408, 432)

    hits = mask_of((0, 2), (1, 3), (2, 4))
    variants = [
        (hits, hits),
        (hits, mask_of((0, 2), (1, 3))),
        (mask_of((0, 2)), hits),
        (hits, 0),
        (0, hits),
        (hits, mask_of((2, 4))),
    ]
    for crossing in range(2):
        number = case.crossing_number(crossing)
        for sector in range(SECTORS):
            hit_bits, quality_bits = variants[(sector + crossing) % len(variants)]
            address = 0x60 if (sector + crossing) % 2 == 0 else 0x61
            case.send(crossing, 2 * sector, sector, phi=random_phi(rng, address, number),
                      theta=theta_word(hit_bits, quality_bits, number))
            case.send(crossing, 2 * sector + 3, sector, phi=random_phi(rng, 0x60, number))
    for crossing in range(2, 4):
        for sector in range(SECTORS):
            random_sector_traffic(case, rng, crossing, sector, addresses, density=0.45, quality_density=0.5)

    case.fill_output_table(rng)
    case.expected_events = ["found", "not found", "hit masked by quality", "second candidate moved by claim"]
    return case


def link_errors(seed=61):
    rng = random.Random(seed)
    case = Case("link_errors", "Third candidate, first candidate without theta, theta without a first "
                "candidate, wrong crossing numbers, an error in a late cycle, and early, late and missing "
                "strobes, beside clean sectors.", crossings=4, first_crossing_number=0)
    random_roads(case, rng, range(700, 724), fine_etas=list(range(200, 240)))
    addresses = random_addresses(case, rng, 6, 700, 716)

    def phi(crossing, offset=0):
        return random_phi(rng, rng.choice(addresses), case.crossing_number(crossing) + offset)

    def theta(crossing, offset=0):
        return theta_word(random_mask(rng, 0.3), 0, case.crossing_number(crossing) + offset)

    # clean crossings around the faulty one
    for crossing in (0, 2, 3):
        for sector in range(SECTORS):
            if (crossing, sector) not in ((2, 8), (3, 10)):
                random_sector_traffic(case, rng, crossing, sector, addresses)

    crossing = 1
    case.send(crossing, 2, 0, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing, 5, 0, phi=phi(crossing))
    case.send(crossing, 9, 0, phi=phi(crossing))

    case.send(crossing, 3, 1, phi=phi(crossing))
    case.send(crossing, 6, 1, phi=phi(crossing), theta=theta(crossing))

    case.send(crossing, 1, 2, theta=theta(crossing))
    case.send(crossing, 4, 2, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing, 8, 2, phi=phi(crossing))

    case.send(crossing, 4, 3, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing, 7, 3, phi=phi(crossing), theta=theta(crossing))

    case.send(crossing, 5, 4, phi=phi(crossing, 1), theta=theta(crossing))
    case.send(crossing, 11, 4, phi=phi(crossing))

    case.send(crossing, 6, 5, phi=phi(crossing), theta=theta(crossing, 2))
    case.send(crossing, 12, 5, phi=phi(crossing))

    case.send(crossing, 7, 6, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing, 25, 6, phi=phi(crossing, 3))

    random_sector_traffic(case, rng, crossing, 7, addresses)

    # second candidate arrives in slot 0 of the next crossing
    case.send(crossing, 27, 8, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing + 1, 0, 8, phi=phi(crossing + 1))

    case.send(crossing, 10, 9, phi=phi(crossing), theta=theta(crossing))
    case.send(crossing, 12, 9, phi=phi(crossing))
    case.send(crossing, 14, 9, phi=phi(crossing, 1), theta=theta(crossing, 1))

    random_sector_traffic(case, rng, crossing, 10, addresses)

    case.send(crossing, 0, 11, theta=theta(crossing))
    case.send(crossing, 1, 11, theta=theta(crossing))
    case.send(crossing, 2, 11, theta=theta(crossing))

    # strobes: one early, one late, one missing
    case.strobe(2, 13, 1)
    case.strobe(3, 0, 0)
    case.strobe(3, 2, 1)
    case.send(3, 0, 10, phi=phi(3), theta=theta(3))
    case.send(3, 1, 10, phi=phi(3))
    case.strobe(4, 0, 0)

    case.fill_output_table(rng)
    case.expected_events = [
        "link error, third candidate", "link error, first phi without theta",
        "link error, theta without first phi", "link error, wrong crossing number",
        "candidate absent by link error", "strobe high off slot 0", "strobe missing in slot 0",
    ]
    return case


def crossing_numbers(seed=71):
    rng = random.Random(seed)
    case = Case("crossing_numbers", "The crossing number is loaded in slot 2 from the lowest sector with a "
                "theta word while a higher sector disagrees, then advances and wraps from 3 to 0.",
                crossings=3, first_crossing_number=2)
    random_roads(case, rng, range(800, 824), fine_etas=list(range(40, 60)))
    addresses = random_addresses(case, rng, 6, 800, 816)

    def phi(crossing, number=None):
        return random_phi(rng, rng.choice(addresses), case.crossing_number(crossing) if number is None else number)

    def theta(crossing, number=None):
        number = case.crossing_number(crossing) if number is None else number
        return theta_word(random_mask(rng, 0.3), 0, number)

    # loading cycle
    case.send(0, 1, 0, phi=phi(0, 1))
    case.send(0, 4, 0, phi=phi(0), theta=theta(0))
    case.send(0, 2, 5, phi=phi(0), theta=theta(0))
    case.send(0, 2, 9, phi=phi(0, 3), theta=theta(0, 3))
    case.send(0, 2, 6, phi=phi(0, 0), theta=theta(0))
    for sector in (5, 6, 9):
        case.send(0, 15, sector, phi=phi(0))
    for sector in (1, 2, 3, 4, 7, 8, 10, 11):
        case.send(0, 3 + sector, sector, phi=phi(0), theta=theta(0))
        case.send(0, 20, sector, phi=phi(0))

    for crossing in (1, 2):
        for sector in range(SECTORS):
            if (crossing, sector) not in ((1, 4), (2, 3)):
                random_sector_traffic(case, rng, crossing, sector, addresses)

    # stale numbers after the advance
    case.send(1, 0, 4, phi=phi(1), theta=theta(1))
    case.send(1, 26, 4, phi=phi(1, 2))
    case.send(2, 5, 3, phi=phi(2, 3), theta=theta(2, 3))
    case.send(2, 8, 3, phi=phi(2, 3))

    case.fill_output_table(rng)
    case.expected_events = ["crossing number loaded", "link error, wrong crossing number",
                            "link error, first phi without theta"]
    return case


def road_wrap(seed=83):
    rng = random.Random(seed)
    case = Case("road_wrap", "Road bases from 1016 to 1023 whose windows wrap to road 0, ties across "
                "the wrap, and a window across the SRAM a to b boundary at road 511.", crossings=4,
                first_crossing_number=0)

    pair = [1, 2, 31]
    placed = {
        (1023, 4): pattern_word(pair, 50, 1),
        (0, 0): pattern_word(pair, 51, 2),
        (1, 7): pattern_word(pair, 52, 3),
        (3, 1): pattern_word([1, 2, 17], 53, 4),
        (1018, 2): pattern_word(pair, 54, 5),
        (1021, 6): pattern_word([1, 31, 31], 55, 6),
        (2, 3): pattern_word([31, 31, 5], 56, 7),
        (1019, 0): pattern_word([31, 31, 5], 57, 8),
        (1022, 5): pattern_word([31, 31, 5], 58, 9),
        (509, 0): pattern_word([1, 31, 31], 59, 10),
        (511, 1): pattern_word(pair, 60, 11),
        (512, 1): pattern_word(pair, 61, 12),
        (513, 2): pattern_word([31, 31, 5], 62, 13),
    }
    roads = list(range(1016, 1024)) + list(range(0, 16)) + list(range(504, 520))
    directed_roads(case, rng, roads, placed, fine_etas=list(range(64, 96)))
    bases = {0x70: 1023, 0x71: 1020, 0x72: 1017, 0x73: 1016, 0x74: 508, 0x75: 0, 0x76: 1022}
    for address, base in bases.items():
        case.road_select[address] = road_select_word(base, 2 if base == 1022 else 1)

    mask = mask_of((0, 1), (1, 2), (2, 5))
    addresses = sorted(bases)
    for crossing in range(3):
        number = case.crossing_number(crossing)
        for sector in range(SECTORS):
            address = addresses[(sector + 5 * crossing) % len(addresses)]
            first = rng.randrange(0, 20)
            case.send(crossing, first, sector, phi=random_phi(rng, address, number), theta=theta_word(mask, 0, number))
            case.send(crossing, first + rng.randint(1, 7), sector, phi=random_phi(rng, address, number))

    # random masks over the same roads
    crossing = 3
    for sector in range(SECTORS):
        random_sector_traffic(case, rng, crossing, sector, addresses, density=0.4)

    case.fill_output_table(rng)
    case.expected_events = ["window wraps past road 1023", "tie decided by road offset", "tie decided by pattern index",
                            "second candidate moved by claim"]
    return case


CASES = [random_full, random_mixed, claim_conflicts, thresholds, quality_only, link_errors, crossing_numbers, road_wrap]


# files

def write_case(case, directory, banks_read=8):
    model, results = case.run(banks_read)
    missing = [event for event in case.expected_events if not model.events[event]]
    if missing:
        raise RuntimeError(f"{case.name}: never reached {', '.join(missing)}")

    with open(directory / f"{case.name}.axi.mem", "w") as stream:
        for address, data in case.axi_writes() + [END_OF_WRITES]:
            stream.write(f"{address:08x} {data:08x}\n")
    with open(directory / f"{case.name}.links.mem", "w") as stream:
        for word in case.words:
            stream.write(f"{word.pack():0{LINK_DIGITS}x}\n")
    with open(directory / f"{case.name}.results.mem", "w") as stream:
        for result in results:
            if result.cycle > 0xFFFF:
                raise RuntimeError(f"{case.name}: result cycle {result.cycle} does not fit 16 bits")
            stream.write(f"{result.cycle:04x}{result.word():012x}\n")
        stream.write(f"{END_OF_RESULTS:016x}\n")
    return model, results


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_readme(directory, summary, banks_read=8):
    contents = [(case.name, case.summary) for case, _, _ in summary]
    sizes = [(case.name, len(case.words), len(results), len(case.roads),
              "yes" if case.control & QUALITY_ONLY else "no") for case, _, results in summary]
    counts = [(case.name, " ".join(str(count) for count in model.link_errors), model.strobe_errors)
              for case, model, _ in summary]

    text = f"""Replay cases
============

The files in this folder are generated by ``model/cases.py`` from the reference
model ``model/station_correlator.py`` and are not edited by hand. They are
written again with ``python3 model/cases.py``.

Files
-----

Every case NAME has three files, all read with ``$readmemh``.

{table(("File", "Word", "Content"), [
    ("NAME.axi.mem", "32-bit address, 32-bit data", "AXI writes made before the first bx_start, ended by ffffffff ffffffff"),
    ("NAME.links.mem", "1945 bits, 487 digits", "{bx_start, theta_valid, phi_valid, theta_data, phi_data} per clk cycle from the first bx_start"),
    ("NAME.results.mem", "64 bits", "{16-bit cycle, 48-bit result_data} in order of appearance, ended by ffffffffffffffff"),
])}

The writes load the road-select entries, the output-table entries and the
roads (ROAD_ADDR, STAGING[0] to STAGING[7], ROAD_COMMIT) that the case reads,
and set CONTROL last. Every road in the window of a present candidate and
every output-table entry named by a loaded pattern is written, because SRAM
contents start unknown. BANKS_READ is taken as {banks_read}.
``python3 model/cases.py --banks-read N --output FOLDER`` writes the same cases
with the results that the model gives for N (6 to 8) into FOLDER.

``bx_start`` is high in slot 0 of every crossing except where a case tests
strobe errors. The link file runs two crossings past the last crossing with
data, so every result appears within it. The result cycle counts from the
first bx_start (cycle 0).

Cases
-----

{table(("Case", "Content"), contents)}

{table(("Case", "Link words", "Results", "Roads", "QUALITY_ONLY"), sizes)}

Error counters
--------------

The counts below stand after the last link word. An idle testbench (all
inputs 0) adds one strobe error in every slot 0 after it, and the link-error
counts do not change.

{table(("Case", "LINK_ERRORS[0] to [11]", "STROBE_ERRORS"), counts)}
"""
    (directory / "README.rst").write_text(text)


def generate(directory, banks_read=8):
    directory.mkdir(parents=True, exist_ok=True)
    summary = []
    for build in CASES:
        case = build()
        model, results = write_case(case, directory, banks_read)
        summary.append((case, model, results))
    write_readme(directory, summary, banks_read)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("--banks-read", type=int, choices=(6, 7, 8), default=8)
    arguments = parser.parse_args()
    for case, model, results in generate(arguments.output, arguments.banks_read):
        events = ", ".join(f"{name} {count}" for name, count in sorted(model.events.items()))
        print(f"{case.name}: {len(case.words)} link words, {len(results)} results; {events}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
