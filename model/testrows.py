"""Rows and columns with chosen errors and reliabilities, for tests and dumps."""

from . import block
from . import column
from . import gf
from . import lcc
from . import rs

ROW_DATA = 228
ROW_ROOTS = 12


def random_codeword(rng, data_length=ROW_DATA, nroots=ROW_ROOTS):
    return rs.encode([rng.randrange(256) for _ in range(data_length)], nroots)


def random_other(rng, symbol, *avoid):
    """A random symbol different from symbol and from every value in avoid."""
    while True:
        value = rng.randrange(256)
        if value != symbol and value not in avoid:
            return value


def make_row(rng, codeword, errors, rel, second=None):
    """Hard decisions with errors {index: nonzero xor value}; second {index: symbol}, else random."""
    hard = list(codeword)
    for index, value in errors.items():
        assert value != 0
        hard[index] ^= value
    second = dict(second or {})
    seconds = [second[i] if i in second else random_other(rng, hard[i]) for i in range(len(hard))]
    return hard, seconds, list(rel)


def background_rel(rng, length=lcc.ROW_LENGTH, low=4, high=15):
    return [rng.randint(low, high) for _ in range(length)]


def random_row(rng, nerrors):
    """Row with up to six errors at low reliability."""
    codeword = random_codeword(rng)
    positions = rng.sample(range(lcc.ROW_LENGTH), nerrors)
    rel = background_rel(rng)
    for index in positions:
        rel[index] = rng.randint(0, 6)
    errors = {index: rng.randrange(1, 256) for index in positions}
    hard, second, rel = make_row(rng, codeword, errors, rel)
    return hard, second, rel, codeword


def lcc_row(rng, nerrors=7, nfixed=1, attempts=50):
    """Row that only a test pattern corrects: nfixed of its errors sit at LRPs with the right second choice."""
    assert nerrors > lcc.ROW_T and nerrors - nfixed <= lcc.ROW_T and 1 <= nfixed <= lcc.LRP_COUNT
    for _ in range(attempts):
        codeword = random_codeword(rng)
        positions = rng.sample(range(lcc.ROW_LENGTH), nerrors + lcc.LRP_COUNT - nfixed)
        fixed = positions[:nfixed]
        other_lrp = positions[nfixed:lcc.LRP_COUNT]
        error_positions = fixed + positions[lcc.LRP_COUNT:]

        rel = background_rel(rng, low=2)
        for index in positions[lcc.LRP_COUNT:]:
            rel[index] = rng.randint(2, 7)
        for index in fixed + other_lrp:
            rel[index] = rng.randint(0, 1)

        errors = {index: rng.randrange(1, 256) for index in error_positions}
        second = {index: codeword[index] for index in fixed}
        hard, second, rel = make_row(rng, codeword, errors, rel, second)
        result = lcc.decode_row(hard, second, rel)
        if not result.failed and result.pattern != 0 and result.symbols == codeword:
            return hard, second, rel, codeword
    raise RuntimeError("no LCC-only row found")


def failing_row(rng, nerrors=10, attempts=50):
    """Too many errors for any pattern; the row fails."""
    for _ in range(attempts):
        codeword = random_codeword(rng)
        positions = rng.sample(range(lcc.ROW_LENGTH), nerrors)
        rel = background_rel(rng)
        for index in positions:
            rel[index] = rng.randint(0, 6)
        errors = {index: rng.randrange(1, 256) for index in positions}
        hard, second, rel = make_row(rng, codeword, errors, rel)
        if lcc.decode_row(hard, second, rel).failed:
            return hard, second, rel, codeword
    raise RuntimeError("no failing row found")


def solve_errors(locators, target):
    """Error values e_k at the given locators X_k with sum over k of e_k X_k^j = target[j-1], j = 1 .. m."""
    size = len(locators)
    assert len(target) == size
    rows = [[gf.power(x, j + 1) for x in locators] + [target[j]] for j in range(size)]
    for pivot in range(size):
        chosen = next(r for r in range(pivot, size) if rows[r][pivot])
        rows[pivot], rows[chosen] = rows[chosen], rows[pivot]
        scale = gf.inv(rows[pivot][pivot])
        rows[pivot] = [gf.mul(scale, value) for value in rows[pivot]]
        for r in range(size):
            factor = rows[r][pivot]
            if r != pivot and factor:
                rows[r] = [value ^ gf.mul(factor, lead) for value, lead in zip(rows[r], rows[pivot])]
    return [rows[k][size] for k in range(size)]


def parity_errors(target, n, nroots):
    """Errors {index: value} over the nroots parity symbols of a length-n word that give the target syndromes."""
    positions = range(n - nroots, n)
    values = solve_errors([rs.locator(n, index) for index in positions], target)
    return {index: value for index, value in zip(positions, values) if value}


def length_rule_row(rng, attempts=50):
    """Codeword plus an error over its 12 parity symbols with S3 = 1 and every other syndrome 0.

    The solver gives Lambda = 1 with L = 3 for the hard decision, so that pattern has no roots and
    fails only because its root count differs from L. Returns hard, second, rel, codeword; the LRPs
    are drawn so that every pattern fails and the row is flagged.
    """
    target = [0] * ROW_ROOTS
    target[2] = 1
    errors = parity_errors(target, lcc.ROW_LENGTH, ROW_ROOTS)
    for _ in range(attempts):
        codeword = random_codeword(rng)
        hard, second, rel = make_row(rng, codeword, errors, background_rel(rng))
        for index in rng.sample(range(lcc.ROW_LENGTH), lcc.LRP_COUNT):
            rel[index] = rng.randint(0, 2)
        if lcc.decode_row(hard, second, rel).failed:
            return hard, second, rel, codeword
    raise RuntimeError("no length-rule row found")


def length_rule_column(rng):
    """Column codeword plus errors over its six parity rows with syndromes (0, 0, 1, 0, 0, 0) and no flag."""
    target = [0, 0, 1, 0, 0, 0]
    codeword = rs.encode([rng.randrange(256) for _ in range(column.DATA_ROWS)], column.COLUMN_ROOTS)
    symbols = list(codeword)
    for r, value in parity_errors(target, column.SET_ROWS, column.COLUMN_ROOTS).items():
        symbols[r] ^= value
    rel = [rng.randint(2, 15) for _ in range(column.SET_ROWS)]
    return symbols, [False] * column.SET_ROWS, rel, codeword


def minimum_weight_codeword(rng, support):
    """Codeword of weight 13 on the given 13 symbol indices."""
    word = [0] * lcc.ROW_LENGTH
    word[support[0]] = rng.randrange(1, 256)
    return rs.fill_erasures(word, support[1:], ROW_ROOTS)


def dr3_row(rng, attempts=20):
    """Row on which the union metric and the old metric (flipped root scored zero) pick different codewords.

    Codewords A and B differ in 13 symbols. The hard decisions agree with B on six of them and with A
    on the other seven, which include LRPs p1 and p2. The second choice at p1 is B's symbol and at p2
    a third symbol. Pattern 0 reaches A, and the pattern flipping p1 and p2 reaches B with a root at
    p2. The union metric scores A 30 and B 31, while the old metric scores B 27.
    Returns hard, second, rel, A, B.
    """
    for _ in range(attempts):
        a_word = random_codeword(rng)
        positions = rng.sample(range(lcc.ROW_LENGTH), 14)
        support = positions[:13]
        p3 = positions[13]
        difference = minimum_weight_codeword(rng, support)
        b_word = [x ^ y for x, y in zip(a_word, difference)]

        near_a = support[:7]
        near_b = support[7:]
        p1, p2 = near_a[0], near_a[1]
        hard = list(a_word)
        for index in near_b:
            hard[index] = b_word[index]

        rel = background_rel(rng, low=5)
        rel[p1] = 1
        rel[p2] = 4
        rel[p3] = 2
        for index in near_a[2:6]:
            rel[index] = 5
        rel[near_a[6]] = 6
        for index in near_b:
            rel[index] = 5

        second = [random_other(rng, hard[i]) for i in range(lcc.ROW_LENGTH)]
        second[p1] = b_word[p1]
        second[p2] = random_other(rng, hard[p2], b_word[p2])

        result = lcc.decode_row(hard, second, rel)
        old = lcc.old_rule_winner(result, rel)
        if result.failed or old is None or result.symbols != a_word:
            continue
        if lcc.decided_word(result, hard, second, old) == b_word:
            return hard, second, rel, a_word, b_word
    raise RuntimeError("no DR-3 row found")


def column_case(rng, kind, eco_erasure=False, attempts=50):
    """One column (symbols, row_failed, rel, codeword) of the given kind.

    Kinds: clean, erasures (0 to 6 flagged rows with errors, and errors in unflagged rows up to the
    remaining capacity), many_pass (7 to 10 flagged rows, errors only in the five least reliable),
    many_fail (7 to 10 flagged rows, an error in a flagged row that is not erased), unflagged_fail
    (no flagged row, four or more errors), low_rel (flagged rows and errors in unflagged symbols of
    reliability 0 or 1 that fail in the base and are corrected with the revised erasure rule).
    """
    for _ in range(attempts):
        codeword = rs.encode([rng.randrange(256) for _ in range(column.DATA_ROWS)], column.COLUMN_ROOTS)
        rel = [rng.randint(2, 15) for _ in range(column.SET_ROWS)]
        row_failed = [False] * column.SET_ROWS
        errors = {}

        if kind == "erasures":
            count = rng.randint(0, column.ERASURE_LIMIT)
            extra = rng.randint(0, (column.COLUMN_ROOTS - count) // 2)
            rows = rng.sample(range(column.SET_ROWS), count + extra)
            for r in rows[:count]:
                row_failed[r] = True
            for r in rows:
                errors[r] = rng.randrange(1, 256)
        elif kind in ("many_pass", "many_fail"):
            rows = rng.sample(range(column.SET_ROWS), rng.randint(7, 10))
            for r in rows:
                row_failed[r] = True
            erased = sorted(rows, key=lambda r: (rel[r], r))[:column.ERASURE_LIMIT - 1]
            for r in rng.sample(erased, rng.randint(1, len(erased))):
                errors[r] = rng.randrange(1, 256)
            if kind == "many_fail":
                errors[rng.choice([r for r in rows if r not in erased])] = rng.randrange(1, 256)
        elif kind == "unflagged_fail":
            for r in rng.sample(range(column.SET_ROWS), rng.randint(4, 6)):
                errors[r] = rng.randrange(1, 256)
        elif kind == "low_rel":
            rows = rng.sample(range(column.SET_ROWS), rng.randint(2, 6))
            flagged = rng.randint(0, len(rows) - 2)
            for number, r in enumerate(rows):
                if number < flagged:
                    row_failed[r] = True
                else:
                    rel[r] = rng.randint(0, 1)
                errors[r] = rng.randrange(1, 256)

        symbols = list(codeword)
        for r, value in errors.items():
            symbols[r] ^= value
        if kind == "low_rel":
            base = column.decode_column(symbols, row_failed, rel, True, False)
            revised = column.decode_column(symbols, row_failed, rel, True, True)
            if base.failed and revised.symbols[:column.DATA_ROWS] == codeword[:column.DATA_ROWS]:
                return symbols, row_failed, rel, codeword
            continue
        result = column.decode_column(symbols, row_failed, rel, True, eco_erasure)
        if result.failed == (kind in ("many_fail", "unflagged_fail")):
            return symbols, row_failed, rel, codeword
    raise RuntimeError(f"no column of kind {kind} found")


def build_set(rng, data, errors, rel_rows=None):
    """Hard, second and rel rows of an encoded set with errors {row: {column: xor value}}."""
    encoded = block.encode_set(data)
    if rel_rows is None:
        rel_rows = [background_rel(rng) for _ in range(len(encoded))]
    hard_rows, second_rows = [], []
    for r, codeword in enumerate(encoded):
        hard, second, _ = make_row(rng, codeword, errors.get(r, {}), rel_rows[r])
        hard_rows.append(hard)
        second_rows.append(second)
    return hard_rows, second_rows, rel_rows, encoded
