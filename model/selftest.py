#!/usr/bin/env python3
"""Self-test of the reference model."""

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import block  # noqa: E402
from model import column  # noqa: E402
from model import gf  # noqa: E402
from model import lcc  # noqa: E402
from model import rs  # noqa: E402
from model import testrows  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def textbook_bm(syndrome_list):
    """Berlekamp-Massey with inversion, Lambda_0 = 1, as an independent check of the solver."""
    locator_poly = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(len(syndrome_list)):
        discrepancy = syndrome_list[r]
        for i in range(1, length + 1):
            if i < len(locator_poly):
                discrepancy ^= gf.mul(locator_poly[i], syndrome_list[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, last_discrepancy)
        term = [0] * shift + [gf.mul(scale, c) for c in previous]
        updated = [0] * max(len(locator_poly), len(term))
        for i, c in enumerate(locator_poly):
            updated[i] ^= c
        for i, c in enumerate(term):
            updated[i] ^= c
        if 2 * length <= r:
            previous = locator_poly
            length = r + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator_poly = updated
    return locator_poly, length


def shift_and_add(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= gf.POLY << (bit - 8)
    return product


@test
def field_arithmetic():
    assert gf.alpha_pow(8) == 0x1D
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == shift_and_add(a, b)
    rng = random.Random(1)
    for _ in range(2000):
        a, b, c = (rng.randrange(256) for _ in range(3))
        assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
        assert gf.mul(gf.mul(a, b), c) == gf.mul(a, gf.mul(b, c))
        if a:
            assert gf.mul(a, gf.inv(a)) == 1


@test
def encoder_zero_syndromes():
    rng = random.Random(2)
    data = [[rng.randrange(256) for _ in range(block.DATA_COLUMNS)] for _ in range(block.DATA_ROWS)]
    encoded = block.encode_set(data)
    assert len(encoded) == 32 and all(len(row) == 240 for row in encoded)
    assert all(encoded[r][:228] == data[r] for r in range(26))
    for row in encoded:
        assert rs.syndromes(row, 12) == [0] * 12
    for j in range(240):
        assert rs.syndromes([encoded[r][j] for r in range(32)], 6) == [0] * 6


@test
def solver_matches_textbook():
    rng = random.Random(3)
    for _ in range(200):
        hard, second, rel, _ = testrows.random_row(rng, rng.randint(0, 8))
        syndrome_list = rs.syndromes(hard, 12)
        locator_poly, length = rs.ibm(syndrome_list, 7)
        reference, reference_length = textbook_bm(syndrome_list)
        assert length == reference_length
        if length <= 6:
            assert rs.normalise(locator_poly) == (reference + [0] * 7)[:7]


@test
def row_up_to_six_errors():
    rng = random.Random(4)
    for nerrors in list(range(7)) * 4:
        hard, second, rel, codeword = testrows.random_row(rng, nerrors)
        result = lcc.decode_row(hard, second, rel)
        assert not result.failed and result.pattern == 0
        assert result.symbols == codeword
        assert result.corrected == (nerrors > 0)


@test
def row_only_a_pattern_corrects():
    rng = random.Random(5)
    for nerrors, nfixed in [(7, 1), (8, 2), (8, 3), (9, 3)]:
        hard, second, rel, codeword = testrows.lcc_row(rng, nerrors, nfixed)
        result = lcc.decode_row(hard, second, rel)
        assert not result.failed and result.pattern != 0 and result.corrected
        assert result.symbols == codeword
        assert not result.candidates[0].valid or result.candidates[0].metric > result.candidates[result.pattern].metric


@test
def row_fails():
    rng = random.Random(6)
    for _ in range(3):
        hard, second, rel, _ = testrows.failing_row(rng)
        result = lcc.decode_row(hard, second, rel)
        assert result.failed and result.pattern is None and not result.corrected
        assert result.symbols == hard


def locator_degree(locator_poly):
    return max(i for i, c in enumerate(locator_poly) if c)


@test
def row_length_rule():
    rng = random.Random(16)
    for _ in range(3):
        hard, second, rel, _ = testrows.length_rule_row(rng)
        assert rs.syndromes(hard, 12) == [0, 0, 1] + [0] * 9
        result = lcc.decode_row(hard, second, rel)
        first = result.candidates[0]
        assert first.length == 3 and first.root_count == 0 and rs.normalise(first.locator) == [1] + [0] * 6
        assert result.failed and result.symbols == hard and not result.corrected

        # Taking the locator's degree for L would pass pattern 0 with no flip and no correction
        assert all(locator_degree(c.locator) == c.root_count != c.length for c in result.candidates)


@test
def row_length_seven():
    """A candidate can end with L = 7 but never has seven roots.

    Lambda keeps degree 0 to 6 and its constant term is the product of the gammas, never 0, so it has
    at most six roots among the 240 distinct Chien points. A limit of L <= 7 instead of 6 would
    therefore pass no further candidate. Pattern 0 of a row with S7 = 1 alone ends with L = 7 and
    Lambda = 1, and rows with many errors give L = 7 at random.
    """
    target = [0] * 12
    target[6] = 1
    errors = testrows.parity_errors(target, lcc.ROW_LENGTH, 12)
    rng = random.Random(18)
    codeword = testrows.random_codeword(rng)
    hard, second, rel = testrows.make_row(rng, codeword, errors, testrows.background_rel(rng))
    first = lcc.decode_row(hard, second, rel).candidates[0]
    assert first.length == 7 and first.root_count == 0 and rs.normalise(first.locator) == [1] + [0] * 6

    seen = 0
    for _ in range(400):
        hard, second, rel, _ = testrows.random_row(rng, rng.randint(7, 14))
        for candidate in lcc.decode_row(hard, second, rel).candidates:
            assert candidate.locator[0] != 0 and len(candidate.locator) == 7
            assert candidate.root_count <= 6
            if candidate.length == 7:
                seen += 1
                assert not candidate.valid
    assert seen > 0


@test
def column_length_rule():
    rng = random.Random(17)
    for _ in range(3):
        symbols, row_failed, rel, _ = testrows.length_rule_column(rng)
        result = column.decode_column(symbols, row_failed, rel)
        assert result.syndromes == [0, 0, 1, 0, 0, 0]
        assert result.error_length == 3 and result.roots == [] and 2 * result.error_length <= 6
        assert result.failed and not result.corrected and result.symbols == symbols
        error_locator, _ = rs.ibm(result.syndromes, 7)
        assert locator_degree(error_locator) == 0


@test
def row_correct_disabled():
    rng = random.Random(7)
    hard, second, rel, codeword = testrows.lcc_row(rng, 7, 1)
    result = lcc.decode_row(hard, second, rel, correct_en=False)
    assert not result.failed and result.pattern != 0
    assert result.symbols == hard and not result.corrected


@test
def row_union_metric():
    rng = random.Random(8)
    hard, second, rel, a_word, b_word = testrows.dr3_row(rng)
    result = lcc.decode_row(hard, second, rel)
    old = lcc.old_rule_winner(result, rel)
    assert result.pattern == 0 and result.symbols == a_word
    assert old != 0 and lcc.decided_word(result, hard, second, old) == b_word != a_word


@test
def column_erasures_and_errors():
    rng = random.Random(9)
    seen = set()
    for _ in range(300):
        symbols, row_failed, rel, codeword = testrows.column_case(rng, "erasures")
        result = column.decode_column(symbols, row_failed, rel)
        assert not result.failed and not result.checked
        assert result.symbols == codeword[:26] + symbols[26:]
        assert result.corrected == (result.symbols != symbols)
        seen.add(sum(row_failed))
    assert seen == set(range(7))


@test
def column_many_flagged_rows():
    rng = random.Random(10)
    for _ in range(50):
        symbols, row_failed, rel, codeword = testrows.column_case(rng, "many_pass")
        result = column.decode_column(symbols, row_failed, rel)
        assert result.checked and len(result.erasures) == 5 and not result.failed
        assert result.symbols[:26] == codeword[:26]

        symbols, row_failed, rel, codeword = testrows.column_case(rng, "many_fail")
        result = column.decode_column(symbols, row_failed, rel)
        assert result.checked and result.failed and not result.corrected and result.symbols == symbols

    flagged = [r in (1, 4, 6, 9, 12, 17, 30) for r in range(32)]
    rel = [7] * 32
    rel[17] = 3
    rel[30] = 3
    erasures, checked = column.choose_erasures(flagged, rel)
    assert checked and erasures == [1, 4, 6, 17, 30]


@test
def column_unflagged_errors_fail():
    rng = random.Random(11)
    for _ in range(20):
        symbols, row_failed, rel, _ = testrows.column_case(rng, "unflagged_fail")
        result = column.decode_column(symbols, row_failed, rel)
        assert result.failed and result.symbols == symbols


@test
def column_revised_erasure_rule():
    rng = random.Random(12)
    for _ in range(20):
        symbols, row_failed, rel, codeword = testrows.column_case(rng, "low_rel")
        assert column.decode_column(symbols, row_failed, rel).failed
        result = column.decode_column(symbols, row_failed, rel, eco_erasure=True)
        assert not result.failed and result.symbols[:26] == codeword[:26]

    flagged = [r in (0, 3) for r in range(32)]
    rel = [5] * 32
    for r in (2, 7, 8, 20, 21):
        rel[r] = 1
    assert column.choose_erasures(flagged, rel, True) == ([0, 2, 3, 7, 8, 20], False)
    assert column.choose_erasures(flagged, rel, False) == ([0, 3], False)
    many = [r < 8 for r in range(32)]
    assert column.choose_erasures(many, rel, True) == column.choose_erasures(many, rel, False)


def failing_set(rng):
    """Set with seven failed rows, corrected rows, and column 100 failed by row 24."""
    data = [[rng.randrange(256) for _ in range(block.DATA_COLUMNS)] for _ in range(block.DATA_ROWS)]
    flagged = [2, 5, 9, 14, 20, 24, 28]
    corrected_rows = {0: 1, 7: 3, 25: 2, 30: 2}
    columns = rng.sample([j for j in range(block.DATA_COLUMNS) if j != 100], 10 * len(flagged))
    rel_rows = [testrows.background_rel(rng) for _ in range(32)]
    errors = {}
    for number, r in enumerate(flagged):
        chosen = columns[10 * number:10 * number + 10]
        if r == 24:
            chosen[0] = 100
        errors[r] = {j: rng.randrange(1, 256) for j in chosen}
        for j in chosen:
            rel_rows[r][j] = 0
    for r, count in corrected_rows.items():
        errors[r] = {j: rng.randrange(1, 256) for j in rng.sample(range(240), count)}
    for r in flagged:
        rel_rows[r][100] = rng.randint(4, 10)
    rel_rows[24][100] = 15
    hard, second, rel, _ = testrows.build_set(rng, data, errors, rel_rows)
    for r in flagged:
        assert lcc.decode_row(hard[r], second[r], rel[r]).failed
    return data, hard, second, rel, flagged, corrected_rows, errors


@test
def output_beats_and_status():
    rng = random.Random(13)
    data, hard, second, rel, flagged, corrected_rows, errors = failing_set(rng)
    model = block.BlockModel()
    sets = model.run(block.set_stream(hard, second, rel))
    assert len(sets) == 1
    beats = sets[0]
    assert len(beats) == 1482

    expected = [list(row) for row in data]
    expected[24][100] = hard[24][100]
    for r in range(26):
        for beat in range(57):
            tdata, tuser, tlast = beats[r * 57 + beat]
            assert tdata == sum(expected[r][4 * beat + lane] << (8 * lane) for lane in range(4))
            assert tuser & 0x01 == int(r == 0 and beat == 0)
            assert tuser >> 1 & 1 == int(beat == 0)
            assert tuser >> 2 & 1 == int(r in flagged)
            assert tuser >> 3 & 1 == int(r in corrected_rows)
            assert tuser >> 4 == (1 if beat == 25 else 0)
            assert tlast == int(r == 25 and beat == 56)

    written = {j for r in flagged if r < 26 for j in errors[r] if j != 100}
    counters = model.counter_values()
    assert counters == {"SETS_OUT": 1, "SETS_DROP_MARKER": 0, "SETS_DROP_FULL": 0, "ROWS_FAILED": 7,
                        "ROWS_CORRECTED": 4, "COLS_FAILED": 1, "COLS_CORRECTED": len(written),
                        "ROWS_PATTERN": 0}
    assert model.read("ROWS_FAILED") == 7 and model.read("ROWS_FAILED") == 0


def marked(stream, index, set_start=None, row_start=None):
    symbol = list(stream[index])
    if set_start is not None:
        symbol[0] = set_start
    if row_start is not None:
        symbol[1] = row_start
    stream[index] = tuple(symbol)


@test
def marker_rules():
    rng = random.Random(14)
    clean = []
    for _ in range(4):
        data = [[rng.randrange(256) for _ in range(block.DATA_COLUMNS)] for _ in range(block.DATA_ROWS)]
        hard, second, rel, _ = testrows.build_set(rng, data, {})
        clean.append(block.set_stream(hard, second, rel))
    data = [[rng.randrange(256) for _ in range(block.DATA_COLUMNS)] for _ in range(block.DATA_ROWS)]
    hard, second, rel, _ = testrows.build_set(rng, data, {1: {3: 5}, 4: {7: 9}})
    corrected = block.set_stream(hard, second, rel)

    early = list(corrected)
    marked(early, 5 * 240 + 100, row_start=1)
    missing = list(clean[0])
    marked(missing, 3 * 240, row_start=0)
    repeated = list(clean[0][:2 * 240 + 17])
    outside = clean[1][5:400]
    stream = (clean[0] + early[:5 * 240 + 101] + clean[1][:300] + clean[1] + outside + missing + repeated
              + clean[2] + clean[2][:500] + clean[3] + clean[0])

    model = block.BlockModel()
    sets = model.run(stream, drop_full={7})
    expected = []
    for stream_of_set in (clean[0], clean[1], clean[2], clean[3], clean[0]):
        expected += block.BlockModel().run(stream_of_set)
    assert sets == expected

    low = model.counter_values()
    high = dict(model.counters_max)
    assert low["SETS_OUT"] == 5 and low["SETS_DROP_MARKER"] == 4 and low["SETS_DROP_FULL"] == 1
    assert low["ROWS_CORRECTED"] == 1 and high["ROWS_CORRECTED"] == 2

    # A set marker that drops a set takes its pair, even with no other pair free
    for name in block.COUNTER_NAMES:
        model.read(name)
    first = model.set_count
    stream = clean[0][:3000] + clean[1] + clean[2][:10] + clean[3][:20] + clean[0][:7679] + clean[3]
    assert model.run(stream, drop_full={first + 1, first + 2, first + 4, first + 5}) == expected[1:2] + expected[3:4]
    low = model.counter_values()
    assert low["SETS_DROP_MARKER"] == 3 and low["SETS_DROP_FULL"] == 1 and low["SETS_OUT"] == 2


@test
def counters_saturate_and_pattern_count():
    rng = random.Random(15)
    data = [[rng.randrange(256) for _ in range(block.DATA_COLUMNS)] for _ in range(block.DATA_ROWS)]
    encoded = block.encode_set(data)
    hard, second, rel = [], [], []
    for r in range(32):
        if r in (3, 11):
            row = testrows.lcc_row(rng, 7, 1)
            encoded_row = row[3]
        else:
            row = testrows.make_row(rng, encoded[r], {}, testrows.background_rel(rng))
            encoded_row = encoded[r]
        hard.append(row[0])
        second.append(row[1])
        rel.append(row[2])
        encoded[r] = encoded_row
    stream = block.set_stream(hard, second, rel)

    base = block.BlockModel()
    base.run(stream)
    assert base.counter_values()["ROWS_PATTERN"] == 0
    revised = block.BlockModel(eco=True)
    revised.counters["ROWS_CORRECTED"] = 0xFFFE
    revised.run(stream)
    assert revised.counter_values()["ROWS_PATTERN"] == 2
    assert revised.counter_values()["ROWS_CORRECTED"] == 0xFFFF


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
