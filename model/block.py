"""Product-code encoder, output beats and the block-level model."""

from dataclasses import dataclass

from . import column
from . import lcc
from . import rs

SET_ROWS = column.SET_ROWS
DATA_ROWS = column.DATA_ROWS
DATA_COLUMNS = column.DATA_COLUMNS
ROW_LENGTH = lcc.ROW_LENGTH
BEATS_PER_ROW = DATA_COLUMNS // 4
COUNTER_MAX = 0xFFFF

COUNTER_NAMES = ("SETS_OUT", "SETS_DROP_MARKER", "SETS_DROP_FULL", "ROWS_FAILED", "ROWS_CORRECTED",
                 "COLS_FAILED", "COLS_CORRECTED", "ROWS_PATTERN")

TUSER_SET_START = 0x01
TUSER_ROW_START = 0x02
TUSER_ROW_FAILED = 0x04
TUSER_ROW_CORRECTED = 0x08


def encode_set(data):
    """26 x 228 data bytes to the 32 x 240 set: columns first, then every row."""
    assert len(data) == DATA_ROWS and all(len(row) == DATA_COLUMNS for row in data)
    columns = [rs.encode([data[r][j] for r in range(DATA_ROWS)], SET_ROWS - DATA_ROWS)
               for j in range(DATA_COLUMNS)]
    return [rs.encode([columns[j][r] for j in range(DATA_COLUMNS)], ROW_LENGTH - DATA_COLUMNS)
            for r in range(SET_ROWS)]


def output_beats(set_rows, row_failed, row_corrected, col_failed):
    """Beats of one set as (tdata, tuser, tlast)."""
    beats = []
    for r in range(DATA_ROWS):
        for beat in range(BEATS_PER_ROW):
            tdata = 0
            tuser = 0
            for lane in range(4):
                j = 4 * beat + lane
                tdata |= set_rows[r][j] << (8 * lane)
                if col_failed[j]:
                    tuser |= 0x10 << lane
            if r == 0 and beat == 0:
                tuser |= TUSER_SET_START
            if beat == 0:
                tuser |= TUSER_ROW_START
            if row_failed[r]:
                tuser |= TUSER_ROW_FAILED
            if row_corrected[r]:
                tuser |= TUSER_ROW_CORRECTED
            tlast = int(r == DATA_ROWS - 1 and beat == BEATS_PER_ROW - 1)
            beats.append((tdata, tuser, tlast))
    return beats


@dataclass
class SetResult:
    """One set that left the block."""

    index: int
    rows: list
    row_failed: list
    row_corrected: list
    row_pattern: list
    col_failed: list
    col_corrected: list
    beats: list


class BlockModel:
    """Whole block from the accepted symbol stream to the output sets and the status counters.

    A stream is a list of (set_start, row_start, rel, second, hard) tuples, one per symbol with
    rc_valid = 1. Each rc_set_start symbol takes the next set index, and the indices in drop_full are
    set markers that found no pair free. A set marker that drops the set in progress takes that set's
    pair, so drop_full never applies to it. A core reset is modelled by starting a new model.
    counters holds the rows known to be decided. A marker drop can hit the last complete row of the
    set while it is still being decoded, so counters_max also includes that row.
    """

    def __init__(self, row_correct=True, col_correct=True, eco=False):
        self.row_correct = row_correct
        self.col_correct = col_correct
        self.eco = eco
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.counters_max = dict.fromkeys(COUNTER_NAMES, 0)
        self.sets = []
        self.set_count = 0
        self.receiving = False
        self.rows = []
        self.current = []
        self.row_results = []

    def read(self, name):
        """Counter read through the register port, which clears it."""
        value = self.counters[name]
        if name == "ROWS_PATTERN" and not self.eco:
            value = 0
        self.counters[name] = 0
        self.counters_max[name] = 0
        return value

    def _count(self, name, amount=1, certain=True):
        self.counters_max[name] = min(COUNTER_MAX, self.counters_max[name] + amount)
        if certain:
            self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def _count_row(self, result, certain=True):
        self._count("ROWS_FAILED", int(result.failed), certain)
        self._count("ROWS_CORRECTED", int(result.corrected), certain)
        self._count("ROWS_PATTERN", int(not result.failed and result.pattern != 0), certain)

    def _drop_marker(self):
        self._count("SETS_DROP_MARKER")
        for number, result in enumerate(self.row_results):
            self._count_row(result, certain=number < len(self.row_results) - 1)
        self.receiving = False

    def _start_set(self, symbol):
        self.receiving = True
        self.rows = []
        self.row_results = []
        self.current = [symbol]

    def _finish_row(self):
        hard = [s[4] for s in self.current]
        second = [s[3] for s in self.current]
        rel = [s[2] for s in self.current]
        self.rows.append((hard, second, rel))
        self.row_results.append(lcc.decode_row(hard, second, rel, self.row_correct))
        self.current = []

    def _finish_set(self):
        self.receiving = False
        for result in self.row_results:
            self._count_row(result)
        stored = [result.symbols for result in self.row_results]
        rel = [row[2] for row in self.rows]
        row_failed = [result.failed for result in self.row_results]
        row_corrected = [result.corrected for result in self.row_results]
        row_pattern = [result.pattern for result in self.row_results]
        rows, col_failed, col_corrected = column.decode_columns(stored, row_failed, rel, self.col_correct,
                                                                self.eco)
        self._count("COLS_FAILED", sum(col_failed))
        self._count("COLS_CORRECTED", sum(col_corrected))
        self._count("SETS_OUT")
        beats = output_beats(rows, row_failed, row_corrected, col_failed)
        finished = SetResult(self.set_count - 1, rows, row_failed, row_corrected, row_pattern, col_failed,
                             col_corrected, beats)
        self.sets.append(finished)
        return finished

    def run(self, stream, drop_full=()):
        """Feed symbols; returns the beat lists of the sets completed by this stream."""
        completed = []
        for symbol in stream:
            set_start, row_start = symbol[0], symbol[1]
            if set_start:
                index = self.set_count
                self.set_count += 1
                if self.receiving:
                    self._drop_marker()
                elif index in drop_full:
                    self._count("SETS_DROP_FULL")
                    continue
                self._start_set(symbol)
                continue

            if not self.receiving:
                continue
            at_row_start = not self.current
            if at_row_start != bool(row_start):
                self._drop_marker()
                continue
            self.current.append(symbol)
            if len(self.current) == ROW_LENGTH:
                self._finish_row()
                if len(self.rows) == SET_ROWS:
                    completed.append(self._finish_set().beats)
        return completed

    def counter_values(self):
        """Counter values as the register port would read them, without clearing."""
        values = dict(self.counters)
        if not self.eco:
            values["ROWS_PATTERN"] = 0
        return values


def set_stream(hard_rows, second_rows, rel_rows):
    """Symbol stream of one set with correct markers."""
    stream = []
    for r in range(SET_ROWS):
        for i in range(ROW_LENGTH):
            stream.append((int(r == 0 and i == 0), int(r > 0 and i == 0), rel_rows[r][i], second_rows[r][i],
                           hard_rows[r][i]))
    return stream
