#!/usr/bin/env python3
"""Write hex files of model rows and columns for unit benches."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import column  # noqa: E402
from model import lcc  # noqa: E402
from model import testrows  # noqa: E402

ROW_KINDS = ("clean", "random", "lcc", "fail", "dr3", "mixed")
COLUMN_KINDS = ("clean", "erasures", "many_pass", "many_fail", "unflagged_fail", "low_rel", "mixed")

FORMAT = """
Every file holds one hex value a line, without comments, so that $readmemh reads it directly.
Records follow each other with a fixed number of lines.

Rows (N = --rows):
  row_input.hex    N x 240 lines, 5 digits: [19:16] reliability, [15:8] second, [7:0] hard,
                   symbol index 0 (first received) first
  row_lrp.hex      N x 3 lines: symbol index of LRP0, LRP1, LRP2
  row_status.hex   N lines, 2 digits: [4] failed, [3] corrected, [2:0] winning pattern (0 if failed)
  row_symbols.hex  N x 240 lines: the row as stored after the row pass
  row_pattern.hex  N x 8 records of 23 lines, pattern k = 0 .. 7 in index order (not Gray order):
                   S1 .. S12 of the test vector, Lambda_0 .. Lambda_6 scaled to Lambda_0 = 1,
                   L (length register of the solver), root count among the 240 positions,
                   metric (00 if not valid), valid (1 digit)
                   Lambda and the root count are don't-care when L > 6.

Columns (M = --columns):
  col_input.hex    M x 64 lines: 32 symbols (2 digits, rows 0 .. 31), then 32 reliabilities, 2 digits each
  col_syndrome.hex M lines, 12 digits: {S6, S5, S4, S3, S2, S1}, S1 in the low byte
  col_row_failed.hex M lines, 8 digits: bit r set when row r is flagged
  col_status.hex   M lines, 1 digit: [1] corrected, [0] failed
  col_symbols.hex  M x 32 lines: the column after the column pass (rows 26 .. 31 never change)
  col_detail.hex   M x 4 lines of 8 digits: erased rows (bit r), number of erasures, length L of
                   the error locator from the Forney syndromes, root count of the errata locator

Row kinds: clean (no errors), random (1 to 6 errors), lcc (7 to 9 errors that only a test pattern
corrects), fail (10 errors), dr3 (union and old metric choose differently), mixed (all of these).
Column kinds: clean, erasures (0 to 6 flagged rows with errors, plus errors up to the remaining
capacity), many_pass and many_fail (7 to 10 flagged rows, the check met or not), unflagged_fail
(four or more errors and no flag), low_rel (fails in the base, corrected with --eco), mixed.
"""


def make_row(rng, kind):
    if kind == "mixed":
        kind = rng.choice(ROW_KINDS[:-1])
    if kind == "clean":
        return testrows.random_row(rng, 0)[:3]
    if kind == "random":
        return testrows.random_row(rng, rng.randint(1, lcc.ROW_T))[:3]
    if kind == "lcc":
        nerrors, nfixed = rng.choice([(7, 1), (8, 2), (8, 3), (9, 3)])
        return testrows.lcc_row(rng, nerrors, nfixed)[:3]
    if kind == "fail":
        return testrows.failing_row(rng)[:3]
    return testrows.dr3_row(rng)[:3]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def dump_rows(folder, rows, kind, rng, correct_en):
    inputs, lrps, statuses, symbols, patterns = [], [], [], [], []
    for _ in range(rows):
        hard, second, rel = make_row(rng, kind)
        result = lcc.decode_row(hard, second, rel, correct_en)
        inputs += [rel[i] << 16 | second[i] << 8 | hard[i] for i in range(lcc.ROW_LENGTH)]
        lrps += result.lrp
        pattern = 0 if result.failed else result.pattern
        statuses.append(int(result.failed) << 4 | int(result.corrected) << 3 | pattern)
        symbols += result.symbols
        for candidate in result.candidates:
            patterns += candidate.syndromes
            patterns += candidate.locator_normalised
            patterns += [candidate.length, candidate.root_count, candidate.metric or 0, int(candidate.valid)]

    write_lines(folder / "row_input.hex", inputs, 5)
    write_lines(folder / "row_lrp.hex", lrps, 2)
    write_lines(folder / "row_status.hex", statuses, 2)
    write_lines(folder / "row_symbols.hex", symbols, 2)
    write_lines(folder / "row_pattern.hex", patterns, 2)


def dump_columns(folder, columns, kind, rng, correct_en, eco_erasure):
    inputs, syndromes, flags, statuses, symbols, details = [], [], [], [], [], []
    for _ in range(columns):
        chosen = rng.choice(COLUMN_KINDS[:-1]) if kind == "mixed" else kind
        column_symbols, row_failed, rel, _ = testrows.column_case(rng, chosen, eco_erasure)
        result = column.decode_column(column_symbols, row_failed, rel, correct_en, eco_erasure)
        inputs += column_symbols + rel
        syndromes.append(sum(s << (8 * k) for k, s in enumerate(result.syndromes)))
        flags.append(sum(1 << r for r in range(column.SET_ROWS) if row_failed[r]))
        statuses.append(int(result.corrected) << 1 | int(result.failed))
        symbols += result.symbols
        details += [sum(1 << r for r in result.erasures), len(result.erasures), result.error_length,
                    len(result.roots)]

    write_lines(folder / "col_input.hex", inputs, 2)
    write_lines(folder / "col_syndrome.hex", syndromes, 12)
    write_lines(folder / "col_row_failed.hex", flags, 8)
    write_lines(folder / "col_status.hex", statuses, 1)
    write_lines(folder / "col_symbols.hex", symbols, 2)
    write_lines(folder / "col_detail.hex", details, 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--row-kind", choices=ROW_KINDS, default="mixed")
    parser.add_argument("--columns", type=int, default=0)
    parser.add_argument("--column-kind", choices=COLUMN_KINDS, default="mixed")
    parser.add_argument("--eco", action="store_true", help="revised erasure rule (reliability 1 or less)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-correct", action="store_true", help="model ROW_CORRECT = 0 and COL_CORRECT = 0")
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    dump_rows(arguments.folder, arguments.rows, arguments.row_kind, rng, not arguments.no_correct)
    if arguments.columns:
        dump_columns(arguments.folder, arguments.columns, arguments.column_kind, rng, not arguments.no_correct,
                     arguments.eco)


if __name__ == "__main__":
    main()
