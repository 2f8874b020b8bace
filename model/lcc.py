"""Low-complexity Chase decoding of one RS(240,228) row."""

from dataclasses import dataclass, field

from . import gf
from . import rs

ROW_LENGTH = 240
ROW_ROOTS = 12
ROW_T = 6
LRP_COUNT = 3
GRAY_ORDER = (0, 1, 3, 2, 6, 7, 5, 4)

# Chien point of symbol index i is X^-1 = alpha^(i - 239) = alpha^(i + 16)
CHIEN_POINTS = [gf.alpha_pow(i + 16) for i in range(ROW_LENGTH)]


@dataclass
class PatternResult:
    """One test pattern's candidate."""

    pattern: int
    flips: list
    syndromes: list
    locator: list
    length: int
    roots: list
    valid: bool
    metric: object

    @property
    def root_count(self):
        return len(self.roots)

    @property
    def locator_normalised(self):
        return rs.normalise(self.locator)


@dataclass
class RowResult:
    """Decision of one row."""

    symbols: list
    failed: bool
    pattern: object
    corrected: bool
    lrp: list
    candidates: list = field(repr=False)
    values: dict = field(default_factory=dict)


def least_reliable(rel):
    """The three least reliable symbol indices, ties to the lower index, LRP0 first."""
    return sorted(range(len(rel)), key=lambda i: (rel[i], i))[:LRP_COUNT]


def chien_roots(locator_poly):
    """Symbol indices whose Chien point is a root of the locator."""
    return [i for i in range(ROW_LENGTH) if gf.poly_eval(locator_poly, CHIEN_POINTS[i]) == 0]


def flipped_positions(pattern, lrp):
    return [lrp[j] for j in range(LRP_COUNT) if pattern >> j & 1]


def decode_row(hard, second, rel, correct_en=True):
    """LCC decision of one row; symbols are the row as stored after the row pass."""
    assert len(hard) == len(second) == len(rel) == ROW_LENGTH
    lrp = least_reliable(rel)
    candidates = [None] * 8

    syndrome_list = rs.syndromes(hard, ROW_ROOTS)
    previous = 0
    for pattern in GRAY_ORDER:
        change = pattern ^ previous
        if change:
            position = lrp[change.bit_length() - 1]
            delta = hard[position] ^ second[position]
            x = rs.locator(ROW_LENGTH, position)
            syndrome_list = [s ^ gf.mul(delta, gf.power(x, j + 1)) for j, s in enumerate(syndrome_list)]
        previous = pattern

        # L from the solver, not the locator degree, which can be lower (S3 = 1 alone gives Lambda = 1, L = 3)
        locator_poly, length = rs.ibm(syndrome_list, ROW_T + 1)
        roots = chien_roots(locator_poly)
        flips = flipped_positions(pattern, lrp)
        valid = length <= ROW_T and len(roots) == length
        metric = None
        if valid:
            metric = sum(rel[i] for i in set(flips) | set(roots))
        candidates[pattern] = PatternResult(pattern, flips, list(syndrome_list), locator_poly, length,
                                            roots, valid, metric)

    valid = [c for c in candidates if c.valid]
    if not valid:
        return RowResult(list(hard), True, None, False, lrp, candidates)
    winner = min(valid, key=lambda c: (c.metric, c.pattern))

    test_vector = list(hard)
    for position in winner.flips:
        test_vector[position] = second[position]
    omega_poly = rs.omega(winner.syndromes, winner.locator)
    values = {}
    for position in winner.roots:
        values[position] = rs.forney(omega_poly, winner.locator, rs.locator(ROW_LENGTH, position))

    decided = list(hard)
    for position in set(winner.flips) | set(winner.roots):
        decided[position] = test_vector[position] ^ values.get(position, 0)
    corrected = correct_en and decided != list(hard)
    symbols = decided if correct_en else list(hard)
    return RowResult(symbols, False, winner.pattern, corrected, lrp, candidates, values)


def old_rule_winner(result, rel):
    """Winner under the superseded metric, which scored a flipped root as zero (None if all fail)."""
    best = None
    for candidate in result.candidates:
        if not candidate.valid:
            continue
        score = sum(rel[i] for i in set(candidate.flips) ^ set(candidate.roots))
        if best is None or score < best[0]:
            best = (score, candidate.pattern)
    return None if best is None else best[1]


def decided_word(result, hard, second, pattern):
    """Word reached by one valid candidate, for comparing rules."""
    candidate = result.candidates[pattern]
    word = list(hard)
    for position in candidate.flips:
        word[position] = second[position]
    omega_poly = rs.omega(candidate.syndromes, candidate.locator)
    for position in candidate.roots:
        word[position] ^= rs.forney(omega_poly, candidate.locator, rs.locator(ROW_LENGTH, position))
    return word
