import filecmp

import pytest

import cases
from cases import Case
from station_correlator import (
    BANKS_READ, CLEAR_COUNTERS, CONTROL, ENABLE, LINK_ERRORS, QUALITY_ONLY, RESYNCHRONIZE, ROAD_ADDR,
    ROAD_READ, SLOTS, STATUS, STROBE_ERRORS, LinkWord, Result, StationCorrelator, UnloadedEntry,
    clear_mask, live_mask, mask_of, match_count, output_word, pattern_word, phi_word, road_location,
    road_select_word, theta_word, vote, window,
)

FILLER = pattern_word([31, 31, 31], 0, 0)


def directed_case(placed, road_select, crossings=2, control=ENABLE, roads=range(200, 216)):
    case = Case("unit", "", crossings, control)
    for road in roads:
        case.roads[road] = [FILLER] * 8
    for (road, index), pattern in placed.items():
        case.roads[road][index] = pattern
    case.road_select.update(road_select)
    for patterns in case.roads.values():
        for pattern in patterns:
            fine_eta = (pattern >> 15) & 0xFF
            case.output_table[fine_eta] = output_word(fine_eta + 500, fine_eta % 16)
    return case


def phi(address, crossing=0, phi_value=0x123):
    return phi_word(address & 0x1F, address >> 5, phi_value, 2, 1, crossing)


def by_key(results):
    return {(result.cycle // SLOTS - 1, result.sector, result.index): result for result in results}


# claim rule

CLAIM_PATTERNS = {
    (200, 0): pattern_word([9, 10, 11], 10, 1),
    (200, 1): pattern_word([9, 10, 31], 11, 2),
    (201, 2): pattern_word([5, 6, 13], 13, 4),
    (202, 5): pattern_word([9, 4, 12], 14, 5),
    (204, 1): pattern_word([3, 4, 31], 15, 6),
}
EVEN_MASK = mask_of((0, 9), (0, 3), (1, 10), (1, 4), (2, 11), (2, 12))
ODD_MASK = mask_of((0, 9), (0, 5), (1, 10), (1, 6), (2, 11), (2, 13))


def test_second_candidate_votes_on_claimed_mask():
    case = directed_case(CLAIM_PATTERNS, {0x21: road_select_word(200, 2)})
    case.send(0, 3, 4, phi=phi(0x21), theta=theta_word(EVEN_MASK))
    case.send(0, 9, 4, phi=phi(0x21))
    _, results = case.run()

    # road 200 pattern 0 takes stations 9, 10 and 11, then road 202 pattern 5 keeps 4 and 12
    first, second = results
    assert (first.cycle, first.found, first.stations, first.pattern_class, first.global_eta) == (SLOTS + 8 + 8, True, 3, 1, 510)
    assert (second.cycle, second.found, second.stations, second.pattern_class, second.global_eta) == (SLOTS + 10 + 8, True, 2, 5, 514)


def test_adjacent_sector_claim_stays_in_its_sector():
    case = directed_case(CLAIM_PATTERNS, {0x21: road_select_word(200, 2)})
    case.send(0, 2, 2, phi=phi(0x21), theta=theta_word(EVEN_MASK))
    case.send(0, 2, 3, phi=phi(0x21), theta=theta_word(ODD_MASK))
    case.send(0, 20, 2, phi=phi(0x21))
    case.send(0, 20, 3, phi=phi(0x21))
    results = by_key(case.run()[1])

    assert results[(0, 2, 0)].pattern_class == 1
    assert results[(0, 3, 0)].pattern_class == 1
    assert (results[(0, 2, 1)].stations, results[(0, 2, 1)].pattern_class) == (2, 5)
    assert (results[(0, 3, 1)].stations, results[(0, 3, 1)].pattern_class) == (3, 4)


def test_first_below_threshold_claims_nothing():
    weak = mask_of((0, 9), (0, 3), (1, 10), (1, 4))
    case = directed_case(CLAIM_PATTERNS, {0x24: road_select_word(200, 3), 0x22: road_select_word(200, 1)})
    case.send(0, 0, 0, phi=phi(0x24), theta=theta_word(weak))
    case.send(0, 1, 0, phi=phi(0x22))
    first, second = case.run()[1]

    assert (first.found, first.stations, first.pattern_class, first.global_eta, first.eta_quality) == (False, 0, 0, 0, 0)
    assert (second.found, second.stations, second.pattern_class) == (True, 2, 1)


def test_claim_does_not_reach_next_crossing():
    case = directed_case(CLAIM_PATTERNS, {0x21: road_select_word(200, 2)}, crossings=2)
    for crossing in range(2):
        case.send(crossing, 0, 0, phi=phi(0x21, crossing), theta=theta_word(EVEN_MASK, 0, crossing))
        case.send(crossing, 5, 0, phi=phi(0x21, crossing))
    results = by_key(case.run()[1])
    assert results[(0, 0, 0)].stations == results[(1, 0, 0)].stations == 3
    assert results[(0, 0, 1)].pattern_class == results[(1, 0, 1)].pattern_class == 5


def test_clear_mask_takes_positions_up_to_20():
    pattern = pattern_word([9, 21, 20], 0, 0)
    assert clear_mask(pattern) == mask_of((0, 9), (2, 20))
    assert clear_mask(pattern_word([31, 31, 31])) == 0


# ties and window

def roads_from(patterns_by_offset, base):
    roads = {}
    for (offset, index), pattern in patterns_by_offset.items():
        roads.setdefault((base + offset) % 1024, [FILLER] * 8)[index] = pattern
    return lambda road: roads.get(road, [FILLER] * 8)


def test_tie_goes_to_lower_road_offset():
    mask = mask_of((0, 1), (1, 2))
    patterns = {(2, 0): pattern_word([1, 2, 31]), (1, 7): pattern_word([1, 2, 31])}
    winner, _ = vote(mask, 1020, 8, roads_from(patterns, 1020))
    assert (winner.count, winner.offset, winner.index, winner.road) == (2, 1, 7, 1021)


def test_tie_in_one_road_goes_to_lower_index():
    mask = mask_of((0, 1), (1, 2))
    patterns = {(3, 5): pattern_word([1, 2, 31]), (3, 3): pattern_word([1, 31, 7]), (3, 4): pattern_word([1, 2, 9])}
    winner, _ = vote(mask, 0, 8, roads_from(patterns, 0))
    assert (winner.offset, winner.index) == (3, 4)


def test_higher_count_beats_order():
    mask = mask_of((0, 1), (1, 2))
    patterns = {(0, 0): pattern_word([1, 31, 31]), (7, 7): pattern_word([1, 2, 31])}
    winner, _ = vote(mask, 5, 8, roads_from(patterns, 5))
    assert (winner.count, winner.offset, winner.index, winner.road) == (2, 7, 7, 12)


def test_window_wraps_and_ranks_by_offset():
    assert window(1022, 8) == [(0, 1022), (1, 1023), (2, 0), (3, 1), (4, 2), (5, 3), (6, 4), (7, 5)]
    mask = mask_of((0, 1), (1, 2))
    patterns = {(1, 4): pattern_word([1, 2, 31]), (2, 0): pattern_word([1, 2, 31])}
    winner, _ = vote(mask, 1022, 8, roads_from(patterns, 1022))
    assert (winner.road, winner.offset) == (1023, 1)


def test_road_location():
    assert road_location(0) == (0, "a", 0)
    assert road_location(511) == (7, "a", 63)
    assert road_location(512) == (0, "b", 0)
    assert road_location(1023) == (7, "b", 63)


def test_banks_outside_window_never_vote():
    model = StationCorrelator(banks_read=6)
    roads = {road: [FILLER] * 8 for road in range(6)}
    roads[0][0] = pattern_word([1, 31, 31], 0, 1)
    mask = mask_of((0, 1), (1, 2), (2, 3))
    winner, votes = vote(mask, 0, model.banks_read, lambda road: roads[road])
    assert len(votes) == 48
    assert (winner.count, winner.road) == (1, 0)
    with pytest.raises(KeyError):
        vote(mask, 0, 8, lambda road: roads[road])


# thresholds and matching

def threshold_case(threshold, mask):
    case = directed_case({(200, 0): pattern_word([5, 6, 7], 40, 9)}, {0x30: road_select_word(200, threshold)})
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask))
    return case.run()[1][0]


@pytest.mark.parametrize("threshold, count, found", [
    (0, 0, False), (0, 1, True), (1, 0, False), (1, 1, True), (2, 1, False), (2, 2, True),
    (3, 2, False), (3, 3, True),
])
def test_threshold(threshold, count, found):
    mask = [0, mask_of((0, 5)), mask_of((0, 5), (1, 6)), mask_of((0, 5), (1, 6), (2, 7))][count]
    result = threshold_case(threshold, mask)
    assert result.found == found
    assert result.stations == (count if found else 0)
    assert result.pattern_class == (9 if found else 0)


def test_invalid_pattern_counts_zero():
    mask = mask_of((0, 5), (1, 6), (2, 7))
    assert match_count(pattern_word([5, 6, 7], valid=0), mask) == 0
    assert match_count(pattern_word([5, 6, 7], valid=1), mask) == 3


def test_positions_above_20_never_match():
    # position 21 of station 0 would be bit 21 and position 21 of station 2 would be bit 63
    theta = theta_word(mask_of((1, 0)), quality=1)
    mask = live_mask(theta, False)
    assert match_count(pattern_word([21, 31, 31]), mask) == 0
    assert match_count(pattern_word([31, 31, 21]), live_mask(theta_word(0, 1), False)) == 0
    assert match_count(pattern_word([31, 0, 31]), mask) == 1
    for position in range(21, 32):
        assert match_count(pattern_word([position, position, position]), (1 << 63) - 1) == 0


def test_quality_only_mask():
    theta = theta_word(mask_of((0, 2), (1, 3), (2, 4)), mask_of((0, 2), (2, 4), (2, 5)))
    assert live_mask(theta, False) == mask_of((0, 2), (1, 3), (2, 4))
    assert live_mask(theta, True) == mask_of((0, 2), (2, 4))


def test_quality_only_in_model():
    case = directed_case({(200, 0): pattern_word([2, 3, 4], 40, 9)}, {0x30: road_select_word(200, 1)},
                         control=ENABLE | QUALITY_ONLY)
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 2), (1, 3), (2, 4)), mask_of((0, 2), (1, 3), (2, 5))))
    assert case.run()[1][0].stations == 2


# result word and timing

def test_result_word_fields():
    result = Result(cycle=0, sector=11, index=1, found=True, stations=3, pattern_class=0xA, global_eta=0x2AB,
                    eta_quality=0x5, phi=0xABC, pt=0x1F, charge=1, quality=2, crossing=3)
    assert result.word() == (11 | 1 << 4 | 1 << 5 | 3 << 6 | 0xA << 8 | 0x2AB << 12 | 0x5 << 22
                             | 0xABC << 26 | 0x1F << 38 | 1 << 43 | 2 << 44 | 3 << 46)
    assert result.word() < 1 << 48


def test_candidate_fields_carried():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)})
    case.send(0, 0, 7, phi=phi_word(0x10, 0x1, 0xFED, 3, 1, 0, 0x7F), theta=theta_word(mask_of((0, 5))))
    result = case.run()[1][0]
    assert (result.sector, result.index, result.phi, result.pt, result.charge, result.quality, result.crossing) == (7, 0, 0xFED, 0x10, 1, 3, 0)
    assert (result.global_eta, result.eta_quality) == (540, 40 % 16)


def test_result_cycles_follow_issue_slots():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)})
    for sector in range(12):
        case.send(0, 0, sector, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
        if sector != 11:
            case.send(0, 27, sector, phi=phi(0x30))
    results = case.run()[1]

    expected = {}
    for slot in range(24):
        pair, step = divmod(slot, 4)
        expected[(2 * pair + step % 2, step // 2)] = SLOTS + slot + 8
    del expected[(11, 1)]
    assert {(result.sector, result.index): result.cycle for result in results} == expected
    assert [result.cycle for result in results] == sorted(expected.values())


def test_first_crossing_issues_nothing():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)})
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    results = case.run()[1]
    assert [result.cycle for result in results] == [SLOTS + 8]


def test_disabled_crossing_issues_nothing():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)}, control=0)
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    assert case.run()[1] == []


# link errors

def link_case(crossings=2):
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)}, crossings=crossings)
    return case


def run_counts(case):
    model, results = case.run()
    return model.link_errors, {(result.sector, result.index) for result in results}


def test_third_candidate():
    case = link_case()
    case.send(0, 1, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    case.send(0, 2, 0, phi=phi(0x30))
    case.send(0, 3, 0, phi=phi(0x30))
    case.send(0, 4, 1, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    counts, present = run_counts(case)
    assert counts[0] == 1 and counts[1] == 0
    assert present == {(1, 0)}


def test_first_phi_without_theta():
    case = link_case()
    case.send(0, 1, 2, phi=phi(0x30))
    case.send(0, 2, 2, phi=phi(0x30))
    counts, present = run_counts(case)
    assert counts[2] == 1
    assert present == set()


def test_theta_without_first_phi():
    case = link_case()
    case.send(0, 1, 3, theta=theta_word(mask_of((0, 5))))
    case.send(0, 4, 4, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    case.send(0, 6, 4, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    counts, present = run_counts(case)
    assert counts[3] == 1 and counts[4] == 1
    assert present == set()


def test_theta_alone_then_first_phi_counts_once():
    case = link_case()
    case.send(0, 1, 3, theta=theta_word(mask_of((0, 5))))
    case.send(0, 2, 3, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    counts, present = run_counts(case)
    assert counts[3] == 1
    assert present == set()


def test_wrong_crossing_number_on_phi_and_theta():
    case = link_case()
    case.send(0, 0, 0, phi=phi(0x30, 0), theta=theta_word(mask_of((0, 5)), 0, 0))
    case.send(0, 1, 1, phi=phi(0x30, 2), theta=theta_word(mask_of((0, 5)), 0, 0))
    case.send(0, 1, 2, phi=phi(0x30, 0), theta=theta_word(mask_of((0, 5)), 0, 1))
    case.send(0, 3, 3, phi=phi(0x30, 0), theta=theta_word(mask_of((0, 5)), 0, 0))
    case.send(0, 27, 3, phi=phi(0x30, 1))
    counts, present = run_counts(case)
    assert counts[:4] == [0, 1, 1, 1]
    assert present == {(0, 0)}


def test_several_conditions_in_one_cycle_count_once():
    case = link_case()
    case.send(0, 0, 5, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    case.send(0, 1, 5, phi=phi(0x30))
    case.send(0, 2, 5, phi=phi(0x30, 3), theta=theta_word(0, 0, 3))
    counts, _ = run_counts(case)
    assert counts[5] == 1


def test_link_error_clears_at_next_crossing():
    case = link_case(crossings=2)
    case.send(0, 0, 6, theta=theta_word(0))
    case.send(0, 1, 6, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    case.send(1, 1, 6, phi=phi(0x30, 1), theta=theta_word(mask_of((0, 5)), 0, 1))
    model, results = case.run()
    assert model.link_errors[6] == 1
    assert [(result.cycle // SLOTS, result.sector) for result in results] == [(2, 6)]


def test_link_counter_saturates():
    case = link_case(crossings=11)
    for cycle in range(300):
        case.words[cycle].send(7, theta=theta_word(0))
    model, _ = case.run()
    assert model.link_errors[7] == 255
    assert model.axi_read(LINK_ERRORS + 4 * 7) == 255


def test_clear_in_cycle_of_error_loses_it():
    model = StationCorrelator()
    model.axi_write(CONTROL, ENABLE)
    word = LinkWord(bx_start=1)
    word.send(1, theta=theta_word(0))
    model.step(word)
    word = LinkWord()
    word.send(1, theta=theta_word(0))
    model.step(word, command=CLEAR_COUNTERS)
    assert model.link_errors[1] == 1
    model.step(word)
    assert model.link_errors[1] == 0
    model.step(LinkWord())
    assert model.link_errors[1] == 1


def test_link_words_judged_in_next_cycle():
    model = StationCorrelator()
    word = LinkWord(bx_start=1)
    word.send(2, phi=phi(0x30, 3), theta=theta_word(0, 0, 3))
    word.send(6, theta=theta_word(0, 0, 3))
    model.step(word)
    assert (model.crossing_loaded, model.link_errors[6]) == (False, 0)
    model.step(LinkWord())
    assert (model.crossing_loaded, model.crossing_reference, model.link_errors[6]) == (True, 3, 1)


# strobe errors

def strobe_case():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)}, crossings=2)
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    case.send(1, 0, 1, phi=phi(0x30, 1), theta=theta_word(mask_of((0, 5)), 0, 1))
    case.send(1, 5, 1, phi=phi(0x30, 1))
    return case


def test_strobes_counted_without_moving_the_counter():
    clean_model, clean = strobe_case().run()
    assert clean_model.strobe_errors == 0

    early = strobe_case()
    early.strobe(0, 13, 1)
    late = strobe_case()
    late.strobe(1, 0, 0)
    late.strobe(1, 2, 1)
    missing = strobe_case()
    missing.strobe(2, 0, 0)

    for case, count in ((early, 1), (late, 2), (missing, 1)):
        model, results = case.run()
        assert model.strobe_errors == count
        assert model.axi_read(STROBE_ERRORS) == count
        assert results == clean


def test_nothing_happens_before_first_strobe():
    model = StationCorrelator()
    model.axi_write(CONTROL, ENABLE)
    word = LinkWord()
    word.send(0, phi=phi(0x30), theta=theta_word(0, 0, 2))
    model.step(word)
    assert (model.running, model.crossing_loaded, model.link_errors[0], model.strobe_errors) == (False, False, 0, 0)


# crossing number

def crossing_model():
    # left disabled, so nothing is issued and no table is needed
    return StationCorrelator()


def test_crossing_number_loads_from_lowest_sector():
    model = crossing_model()
    model.step(LinkWord(bx_start=1))
    word = LinkWord()
    word.send(9, phi=phi(0x30, 3), theta=theta_word(0, 0, 3))
    word.send(4, phi=phi(0x30, 1), theta=theta_word(0, 0, 1))
    model.step(word)
    model.step(LinkWord())
    assert (model.crossing_loaded, model.crossing_reference) == (True, 1)
    assert model.link_errors[4] == 0 and model.link_errors[9] == 1
    assert model.axi_read(STATUS) == 0b0111


def test_crossing_number_advances_and_wraps():
    model = crossing_model()
    word = LinkWord(bx_start=1)
    word.send(0, phi=phi(0x30, 2), theta=theta_word(0, 0, 2))
    model.step(word)
    references = []
    for cycle in range(1, 3 * SLOTS):
        model.step(LinkWord(bx_start=int(cycle % SLOTS == 0)))
        references.append(model.crossing_reference)
    assert references[SLOTS - 2] == 2
    assert references[SLOTS - 1] == 3
    assert references[2 * SLOTS - 1] == 0


def test_load_in_slot_0_is_not_advanced():
    model = crossing_model()
    word = LinkWord(bx_start=1)
    word.send(3, phi=phi(0x30, 2), theta=theta_word(0, 0, 2))
    word.send(5, phi=phi(0x30, 3), theta=theta_word(0, 0, 3))
    model.step(word)
    model.step(LinkWord())
    assert model.crossing_reference == 2
    assert model.link_errors[3] == 0 and model.link_errors[5] == 1


def test_resynchronize_unloads_until_next_theta():
    model = crossing_model()
    word = LinkWord(bx_start=1)
    word.send(0, phi=phi(0x30, 1), theta=theta_word(0, 0, 1))
    model.step(word)

    word = LinkWord()
    word.send(1, phi=phi(0x30, 2), theta=theta_word(0, 0, 2))
    model.step(word, command=RESYNCHRONIZE)
    model.step(LinkWord())
    assert model.link_errors[1] == 1
    assert not model.crossing_loaded

    word = LinkWord()
    word.send(2, phi=phi(0x30, 2), theta=theta_word(0, 0, 2))
    model.step(word)
    model.step(LinkWord())
    assert (model.crossing_loaded, model.crossing_reference, model.link_errors[2]) == (True, 2, 0)


def test_load_in_slot_27_takes_the_next_number():
    model = crossing_model()
    model.step(LinkWord(bx_start=1))
    for cycle in range(1, SLOTS - 1):
        model.step(LinkWord())
    word = LinkWord()
    word.send(7, phi=phi(0x30, 1), theta=theta_word(0, 0, 1))
    word.send(8, phi=phi(0x30, 2), theta=theta_word(0, 0, 2))
    model.step(word)
    model.step(LinkWord(bx_start=1))
    assert (model.crossing_loaded, model.crossing_reference) == (True, 2)
    assert model.link_errors[7:9] == [0, 1]


# tables

def test_unloaded_entries_are_refused():
    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {0x30: road_select_word(200, 1)}, roads=range(200, 207))
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    with pytest.raises(UnloadedEntry):
        case.run()

    case = directed_case({(200, 0): pattern_word([5, 31, 31], 40, 9)}, {})
    case.send(0, 0, 0, phi=phi(0x30), theta=theta_word(mask_of((0, 5))))
    with pytest.raises(UnloadedEntry):
        case.run()


def test_road_commit_and_read_back():
    model = StationCorrelator()
    case = directed_case({(203, 6): pattern_word([5, 31, 31], 40, 9)}, {})
    for address, data in case.axi_writes():
        model.axi_write(address, data)
    model.axi_write(ROAD_ADDR, 203)
    assert model.axi_read(ROAD_READ + 4 * 6) == pattern_word([5, 31, 31], 40, 9)
    assert model.axi_read(BANKS_READ) == 8


# link word and files

def test_link_word_layout():
    word = LinkWord(bx_start=1)
    word.send(11, phi=0x89ABCDEF, theta=(1 << 127) | 1)
    value = word.pack()
    assert value >> 1944 == 1
    assert value >> 1932 & 0xFFF == 1 << 11
    assert value >> 1920 & 0xFFF == 1 << 11
    assert value >> (384 + 128 * 11) & ((1 << 128) - 1) == (1 << 127) | 1
    assert value >> (32 * 11) & 0xFFFFFFFF == 0x89ABCDEF
    assert value < 1 << 1945
    assert LinkWord.unpack(value) == word


def read_pairs(path):
    words = [int(token, 16) for token in path.read_text().split()]
    pairs = list(zip(words[0::2], words[1::2]))
    assert pairs[-1] == (0xFFFFFFFF, 0xFFFFFFFF)
    return pairs[:-1]


def replay(directory, name, banks_read=8):
    model = StationCorrelator(banks_read)
    for address, data in read_pairs(directory / f"{name}.axi.mem"):
        model.axi_write(address, data)
    results = []
    for line in (directory / f"{name}.links.mem").read_text().split():
        results += model.step(LinkWord.unpack(int(line, 16)))
    expected = [int(token, 16) for token in (directory / f"{name}.results.mem").read_text().split()]
    assert expected[-1] == 0xFFFFFFFFFFFFFFFF
    return [result.cycle << 48 | result.word() for result in results], expected[:-1]


@pytest.mark.parametrize("build", cases.CASES, ids=lambda build: build.__name__)
def test_case_files_replay(build):
    results, expected = replay(cases.CASES_DIRECTORY, build.__name__)
    assert results == expected
    assert expected


def test_case_files_are_current(tmp_path):
    cases.generate(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, cases.CASES_DIRECTORY, names, shallow=False)
    assert not mismatch and not errors
    assert len(match) == 3 * len(cases.CASES) + 1


# banks read per candidate

@pytest.mark.parametrize("banks_read", [6, 7, 8])
def test_banks_read_register(banks_read):
    assert StationCorrelator(banks_read).axi_read(BANKS_READ) == banks_read


@pytest.mark.parametrize("banks_read", [5, 9])
def test_banks_read_outside_6_to_8_refused(banks_read):
    with pytest.raises(ValueError):
        StationCorrelator(banks_read)


@pytest.mark.parametrize("banks_read", [6, 7])
def test_cases_for_fewer_banks(tmp_path, banks_read):
    cases.generate(tmp_path, banks_read)
    assert f"BANKS_READ is taken as {banks_read}." in (tmp_path / "README.rst").read_text()
    changed = []
    for build in cases.CASES:
        name = build.__name__
        for kind in ("axi", "links"):
            assert filecmp.cmp(tmp_path / f"{name}.{kind}.mem", cases.CASES_DIRECTORY / f"{name}.{kind}.mem", shallow=False)
        results, expected = replay(tmp_path, name, banks_read)
        assert results == expected
        if expected != replay(cases.CASES_DIRECTORY, name)[1]:
            changed.append(name)

    # the random cases must tell the window apart, or the simulation at this value proves little
    assert {"random_full", "quality_only", "link_errors"} <= set(changed)
