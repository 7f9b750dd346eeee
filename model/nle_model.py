from dataclasses import dataclass, replace
from functools import cached_property

# SIZES
SYMBOLS_PER_CYCLE = 25
HISTORY_LENGTH = 10
ROW_COUNT = 128
SWEEP_LENGTH = ROW_COUNT * SYMBOLS_PER_CYCLE
GAP_BIT = 500
COUNT_LIMIT = 65535

# WIDTHS
SAMPLE_BITS = 8
ESTIMATE_BITS = 10
WEIGHT_BITS = 20
TABLE_BITS = 18
PRODUCT_BITS = 12
SOFT_BITS = 10
FRACTION_SHIFT = 8
TABLE_ONE = 256

# TIMING IN CORE CYCLES
LATENCY = 6
LOOKUP_CYCLE = 2        # rank-3 lookups of input cycle c read the products of cycle c+2
PRODUCT_DELAY = 3       # products in use during t come from the accumulators during t-3
SWEEP_OFFSET = 2        # symbol m is in step e0 during cycle T(m) = S + 2 + m
WRITE_STEP = 7          # the update of symbol m is written at edge T(m) + 7
SWEEP_CYCLES = SWEEP_OFFSET + WRITE_STEP + SWEEP_LENGTH - 1
CAPTURE_END = 3         # CAPTURE_BUSY clears at edge L + 3, L the input cycle of row 127
PENDING_START = 4       # a sweep that waits for a capture starts at edge L + 4

# RESET VALUES
RESET_SAMPLE_THRESHOLDS = (-64, 0, 64)
RESET_DECISION_THRESHOLDS = (-256, 0, 256)
RESET_LEVELS = (-384, -128, 128, 384)
RESET_TABLE = (-65536, -21760, 21760)
RESET_MU_W = 8
RESET_MU_L = 6

# ERROR MONITOR
MONITOR_ERROR_BITS = 32     # SWEEP_ERROR
MONITOR_COUNT_BITS = 12     # SWEEP_UPDATES


# ARITHMETIC

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(field_value, bits):
    field_value = to_field(field_value, bits)
    if field_value >> (bits - 1):
        return field_value - (1 << bits)
    return field_value


def parity(value, bits):
    return bin(to_field(value, bits)).count("1") & 1


# SETTINGS AND COEFFICIENTS

@dataclass(frozen=True)
class Settings:
    num_taps: int = 9
    sample_thresholds: tuple = RESET_SAMPLE_THRESHOLDS
    decision_thresholds: tuple = RESET_DECISION_THRESHOLDS
    levels: tuple = RESET_LEVELS
    mu_w: int = RESET_MU_W
    mu_l: int = RESET_MU_L


@dataclass(frozen=True)
class Accumulators:
    weights: tuple      # W[k], 20 bits, w[k] = W[k] >>> 8
    table: tuple        # A[0..2], 18 bits, 1.0 is 2^16

    def with_weight(self, index, value):
        weights = list(self.weights)
        weights[index] = saturate(value, WEIGHT_BITS)
        return replace(self, weights=tuple(weights))

    def with_table(self, index, value):
        table = list(self.table)
        table[index] = saturate(value, TABLE_BITS)
        return replace(self, table=tuple(table))


def reset_accumulators(num_taps):
    return Accumulators(weights=(0,) * num_taps, table=RESET_TABLE)


def weights_in_use(accumulators):
    return [weight >> FRACTION_SHIFT for weight in accumulators.weights]


def table_in_use(accumulators):
    return [entry >> FRACTION_SHIFT for entry in accumulators.table] + [TABLE_ONE]


def products(accumulators):
    """P[k][i] for every tap, as the coefficient bank registers them."""
    table = table_in_use(accumulators)
    result = []
    for weight in weights_in_use(accumulators):
        row = [saturate((weight * table[i]) >> FRACTION_SHIFT, PRODUCT_BITS) for i in range(3)]
        row.append(weight)
        result.append(row)
    return result


# FUNCTION

def region(value, thresholds):
    """Number of thresholds at or below the value, for any threshold order."""
    return sum(1 for threshold in thresholds if threshold <= value)


def soft_value(estimate, regions, product_table):
    """y(n) with regions[k] = d(n-k); the sum fits in 16 bits, so only the end saturates."""
    total = estimate
    for k, row in enumerate(product_table):
        total += row[regions[k]]
    return saturate(total, SOFT_BITS)


# DATAPATH

@dataclass
class LaneOutputs:
    valid: list         # fec_valid per core cycle
    soft: list          # fec_soft per core cycle, 25 values
    decision: list      # fec_decision per core cycle, 25 values


def constant_products(product_table):
    return lambda cycle: product_table


def datapath(valid, samples, estimates, products_in_use, settings):
    """Outputs of every core cycle 0 .. len(valid)+5 for input cycles 0 .. len(valid)-1.

    products_in_use(t) gives the product table in use during core cycle t. The pipeline and
    the region history start empty, as after a core reset.
    """
    cycles = len(valid)
    outputs = LaneOutputs(
        valid=[0] * (cycles + LATENCY),
        soft=[[0] * SYMBOLS_PER_CYCLE for _ in range(cycles + LATENCY)],
        decision=[[0] * SYMBOLS_PER_CYCLE for _ in range(cycles + LATENCY)],
    )
    history = [0] * HISTORY_LENGTH      # history[i] is the region i+1 symbols before symbol 0

    for cycle in range(cycles):
        if not valid[cycle]:
            continue

        # regions of the cycle
        regions = [region(sample, settings.sample_thresholds) for sample in samples[cycle]]
        newest_first = regions[::-1] + history

        # lookup, sum and decision
        product_table = products_in_use(cycle + LOOKUP_CYCLE)
        out = cycle + LATENCY
        outputs.valid[out] = 1
        for j in range(SYMBOLS_PER_CYCLE):
            position = SYMBOLS_PER_CYCLE - 1 - j
            taps = newest_first[position:position + settings.num_taps]
            soft = soft_value(estimates[cycle][j], taps, product_table)
            outputs.soft[out][j] = soft
            outputs.decision[out][j] = region(soft, settings.decision_thresholds)

        history = newest_first[:HISTORY_LENGTH]

    return outputs


# SNAPSHOT

@dataclass(frozen=True)
class SnapshotSymbol:
    sample: int
    estimate: int
    sample_error: bool
    estimate_error: bool
    gap: bool


def make_row(samples, estimates, gap):
    """512-bit row as a capture writes it, with even parity for each field."""
    row = 0
    for j in range(SYMBOLS_PER_CYCLE):
        sample = to_field(samples[j], SAMPLE_BITS)
        estimate = to_field(estimates[j], ESTIMATE_BITS)
        word = sample
        word |= estimate << 8
        word |= parity(sample, SAMPLE_BITS) << 18
        word |= parity(estimate, ESTIMATE_BITS) << 19
        row |= word << (20 * j)
    row |= int(bool(gap)) << GAP_BIT
    return row


def read_symbol(row, j):
    word = (row >> (20 * j)) & 0xFFFFF
    sample = word & 0xFF
    estimate = (word >> 8) & 0x3FF
    return SnapshotSymbol(
        sample=to_signed(sample, SAMPLE_BITS),
        estimate=to_signed(estimate, ESTIMATE_BITS),
        sample_error=parity(sample, SAMPLE_BITS) != (word >> 18) & 1,
        estimate_error=parity(estimate, ESTIMATE_BITS) != (word >> 19) & 1,
        gap=bool((row >> GAP_BIT) & 1),
    )


def capture(valid, samples, estimates, capture_edge, valid_before=False):
    """Rows and their input cycles for a capture applied at core edge capture_edge.

    The first 128 valid cycles presented in cycle capture_edge-1 or later are stored. A row is
    marked when the cycle before its own was not valid; valid_before stands for the cycle
    before the stream.
    """
    rows = []
    row_cycles = []
    for cycle in range(max(capture_edge - 1, 0), len(valid)):
        if len(rows) == ROW_COUNT:
            break
        if not valid[cycle]:
            continue
        previous = valid[cycle - 1] if cycle > 0 else valid_before
        rows.append(make_row(samples[cycle], estimates[cycle], gap=not previous))
        row_cycles.append(cycle)
    if len(rows) < ROW_COUNT:
        raise ValueError(f"capture needs {ROW_COUNT} valid cycles, the stream has {len(rows)}")
    return rows, row_cycles


def pending_sweep_edge(row_cycles):
    """Start edge of a sweep that waited for the capture whose rows came from row_cycles."""
    return row_cycles[-1] + PENDING_START


# LMS ENGINE

@dataclass(frozen=True)
class Figures:
    error_sum: int              # SWEEP_ERROR, sum of e(m)^2 over the symbols that updated
    updates: int                # SWEEP_UPDATES, number of those symbols


NO_FIGURES = Figures(0, 0)


@dataclass
class SweepResult:
    after: list                 # after[n]: accumulators once the updates of symbols 0..n-1 are written
    updated: list               # symbol m updated the coefficients
    soft: list                  # y(m) as the engine formed it
    decision: list              # a(m)
    error: list                 # e(m)
    sample_errors: int
    estimate_errors: int

    @property
    def trajectory(self):
        """Accumulators after the update of each symbol, as they stand in cycle T(m)+7."""
        return self.after[1:]

    @property
    def first_update(self):
        return self.updated.index(True) if True in self.updated else None

    @cached_property
    def counted(self):
        """counted[n]: error monitor figures once symbols 0..n-1 are counted, each at edge T(m)+7."""
        figures = [NO_FIGURES]
        for m in range(SWEEP_LENGTH):
            last = figures[-1]
            if m < len(self.updated) and self.updated[m]:
                last = Figures(last.error_sum + self.error[m] ** 2, last.updates + 1)
            figures.append(last)
        return figures

    @property
    def figures(self):
        """SWEEP_ERROR and SWEEP_UPDATES from the SWEEP_DONE edge S+3208, or what a stop leaves."""
        return self.counted[-1]

    def figures_during(self, cycle):
        """Figures held during cycle S + cycle, which a read with its rvalid edge at S + cycle + 1 returns."""
        index = cycle - (SWEEP_OFFSET + WRITE_STEP) + 1
        return self.counted[min(max(index, 0), SWEEP_LENGTH)]


def sweep(rows, settings, start, stop=None):
    """One sweep over the snapshot from the accumulators as they stand at its start edge S.

    Cycles below are counted from S, so symbol m is in e0 during cycle T = m + 2. A configuration
    reset stops the sweep at edge stop: updates written up to that edge stand and the later ones are
    dropped, and a symbol is counted for parity at edge T + 2. The error monitor counts a symbol at the
    edge that writes its update, so its figures follow updated and error.
    """
    taps = settings.num_taps
    after = [start]
    history = [0] * (HISTORY_LENGTH + 1)        # history[k] is d(m-k)
    last_sample_error = None
    sample_errors = 0
    estimate_errors = 0
    result = SweepResult(after, [], [], [], [], 0, 0)

    def during(cycle):
        index = cycle - (SWEEP_OFFSET + WRITE_STEP) + 1
        return after[max(index, 0)]

    for m in range(SWEEP_LENGTH):
        step_e0 = SWEEP_OFFSET + m

        # symbols not yet counted when a configuration reset stops the sweep
        if stop is not None and step_e0 + 2 > stop:
            after.extend([after[-1]] * (SWEEP_LENGTH - m))
            result.updated.extend([False] * (SWEEP_LENGTH - m))
            break

        # e0: symbol and parity
        symbol = read_symbol(rows[m // SYMBOLS_PER_CYCLE], m % SYMBOLS_PER_CYCLE)
        if symbol.sample_error:
            last_sample_error = m
            sample_errors = min(sample_errors + 1, COUNT_LIMIT)
        if symbol.estimate_error:
            estimate_errors = min(estimate_errors + 1, COUNT_LIMIT)

        # e1: region and history
        history = [region(symbol.sample, settings.sample_thresholds)] + history[:-1]

        # e2, e3: lookup with the products in use during T+2
        product_table = products(during(step_e0 + 2 - PRODUCT_DELAY))
        soft = soft_value(symbol.estimate, history, product_table)

        # e4: decision, error and weight sums from w during T+4
        decision = region(soft, settings.decision_thresholds)
        error = soft - settings.levels[decision]
        weights = weights_in_use(during(step_e0 + 4))
        sums = [0, 0, 0]
        for k in range(taps):
            if history[k] < 3:
                sums[history[k]] += weights[k]

        # e5: gradients with L during T+5
        table = table_in_use(during(step_e0 + 5))
        weight_gradients = [error * table[history[k]] for k in range(taps)]
        table_gradients = [error * sums[i] for i in range(3)]

        # skip rules
        skip = m < taps - 1
        skip |= symbol.gap and m % SYMBOLS_PER_CYCLE < taps - 1
        skip |= last_sample_error is not None and m - last_sample_error < taps
        skip |= symbol.estimate_error
        skip |= stop is not None and step_e0 + WRITE_STEP > stop

        # e6: update of the accumulators during T+6, written at edge T+7
        current = during(step_e0 + 6)
        if skip:
            after.append(current)
        else:
            weights_new = tuple(
                saturate(current.weights[k] - (weight_gradients[k] >> settings.mu_w), WEIGHT_BITS)
                for k in range(taps)
            )
            table_new = tuple(
                saturate(current.table[i] - (table_gradients[i] >> settings.mu_l), TABLE_BITS)
                for i in range(3)
            )
            after.append(Accumulators(weights_new, table_new))

        result.updated.append(not skip)
        result.soft.append(soft)
        result.decision.append(decision)
        result.error.append(error)

    result.sample_errors = sample_errors
    result.estimate_errors = estimate_errors
    return result


# LANE

@dataclass(frozen=True)
class CoefficientWrite:
    edge: int           # core edge at which the accumulator changes
    kind: str           # "weight" or "table"
    index: int
    value: int          # accumulator value, two's complement


class CoefficientTimeline:
    """Accumulators during every core cycle, from writes and at most one sweep."""

    def __init__(self, start, writes=(), sweep_edge=None, sweep_result=None, sweep_stop=None):
        self.start = start
        self.writes = sorted(writes, key=lambda write: write.edge)
        self.sweep_edge = sweep_edge
        self.sweep_result = sweep_result
        self.sweep_end = None
        if sweep_edge is not None:
            end = sweep_edge + SWEEP_CYCLES
            if sweep_stop is not None:
                end = min(end, sweep_stop)
            self.sweep_end = end
            for write in self.writes:
                if sweep_edge < write.edge <= end:
                    raise ValueError(f"coefficient write at edge {write.edge} meets the sweep")
        self.cache = {}

    def apply(self, state, after_edge, up_to_edge):
        for write in self.writes:
            if (after_edge is None or after_edge < write.edge) and write.edge <= up_to_edge:
                if write.kind == "weight":
                    state = state.with_weight(write.index, write.value)
                else:
                    state = state.with_table(write.index, write.value)
        return state

    def during(self, cycle):
        if cycle in self.cache:
            return self.cache[cycle]
        sweeping = self.sweep_edge is not None and cycle > self.sweep_edge
        if not sweeping:
            state = self.apply(self.start, None, cycle)
        else:
            updates = cycle - self.sweep_edge - (SWEEP_OFFSET + WRITE_STEP) + 1
            updates = min(max(updates, 0), SWEEP_LENGTH)
            state = self.sweep_result.after[updates]
            state = self.apply(state, self.sweep_end, cycle)
        self.cache[cycle] = state
        return state

    def products_in_use(self, cycle):
        return products(self.during(cycle - PRODUCT_DELAY))


@dataclass
class LaneRun:
    outputs: LaneOutputs
    rows: list
    row_cycles: list
    sweep: SweepResult
    timeline: CoefficientTimeline


def run_lane(valid, samples, estimates, settings, start=None, writes=(),
             capture_edge=None, rows=None, sweep_edge=None, valid_before=False, sweep_stop=None):
    """Ports of the lane for a stream that starts in core cycle 0 after a core reset.

    A capture applied at capture_edge takes its rows from the stream, otherwise rows are the
    snapshot as loaded. A sweep applied at sweep_edge starts from the accumulators as they
    stand then, and its first update reaches the lookups in cycle S+12. A configuration reset that
    stops the sweep does so at core edge sweep_stop; a sweep that would start at that edge or later
    is dropped.
    """
    if start is None:
        start = reset_accumulators(settings.num_taps)
    row_cycles = []
    if capture_edge is not None:
        rows, row_cycles = capture(valid, samples, estimates, capture_edge, valid_before)

    if sweep_edge is not None and sweep_stop is not None and sweep_stop <= sweep_edge:
        sweep_edge = None
        sweep_stop = None

    result = None
    if sweep_edge is not None:
        if rows is None:
            raise ValueError("a sweep needs a snapshot")
        if row_cycles and sweep_edge < pending_sweep_edge(row_cycles):
            raise ValueError("the sweep starts before the capture has ended")
        before = CoefficientTimeline(start, writes)
        stop = None if sweep_stop is None else sweep_stop - sweep_edge
        result = sweep(rows, settings, before.during(sweep_edge), stop)

    timeline = CoefficientTimeline(start, writes, sweep_edge, result, sweep_stop)
    outputs = datapath(valid, samples, estimates, timeline.products_in_use, settings)
    return LaneRun(outputs, rows, row_cycles, result, timeline)


# CONFIGURATION ACCESS
# These are the decisions of releases 2.1 and 3.0. Release 2.0 answers OKAY to CTRL.SWEEP while a sweep
# is busy or pending, and SLVERR at REVISION.

OKAY = 0
SLVERR = 2
REVISION = 0x0000_0301      # [15:8] major, [7:0] minor
INFO_TAG = 0x4E4C45
TABLE3_WORD = 0x10000

FIXED_ADDRESSES = {
    0x000: "INFO",
    0x004: "CTRL",
    0x008: "STATUS",
    0x00C: "PARITY",
    0x010: "ROW_SELECT",
    0x014: "STEP",
    0x018: "SWEEP_ERROR",
    0x01C: "SWEEP_UPDATES",
    0x08C: "TABLE3",
    0x0FC: "REVISION",
}
READ_ONLY = {"INFO", "STATUS", "PARITY", "SWEEP_ERROR", "SWEEP_UPDATES", "TABLE3", "REVISION"}


def register_name(address, num_taps):
    """Register at a byte address, or None where the access answers SLVERR."""
    if address % 4:
        return None
    if address in FIXED_ADDRESSES:
        return FIXED_ADDRESSES[address]
    if 0x020 <= address <= 0x028:
        return "SAMPLE_THRESHOLD"
    if 0x030 <= address <= 0x038:
        return "DECISION_THRESHOLD"
    if 0x040 <= address <= 0x04C:
        return "LEVEL"
    if 0x080 <= address <= 0x088:
        return "TABLE"
    if 0x100 <= address < 0x100 + 4 * num_taps:
        return "WEIGHT"
    if 0x200 <= address <= 0x23C:
        return "WINDOW"
    return None


@dataclass(frozen=True)
class Activity:
    """Capture and sweep state held in the core cycle that ends at a decision edge."""
    capture_busy: bool = False
    sweep_pending: bool = False
    sweep_busy: bool = False

    @property
    def sweep_active(self):
        return self.sweep_pending or self.sweep_busy


def activity_at(decision_edge, capture_edge=None, row_cycles=(), pending_edge=None, sweep_edge=None,
                sweep_stop=None):
    """What a request decided at a core edge sees.

    A capture applied at capture_edge is busy until L + 3, L the input cycle of its last row. A sweep
    command applied at pending_edge while that capture is busy is pending until the sweep starts at
    L + 4. A sweep applied at sweep_edge is busy until S + 3208. A configuration reset that stops the
    engine at sweep_stop clears both sweep bits there.
    """
    held = decision_edge - 1
    stop = float("inf") if sweep_stop is None else sweep_stop
    capture_busy = False
    sweep_pending = False
    sweep_busy = False
    if capture_edge is not None:
        capture_busy = capture_edge <= held < row_cycles[-1] + CAPTURE_END
    if pending_edge is not None:
        sweep_pending = pending_edge <= held < min(pending_sweep_edge(row_cycles), stop)
    if sweep_edge is not None:
        sweep_busy = sweep_edge <= held < min(sweep_edge + SWEEP_CYCLES, stop)
    return Activity(capture_busy, sweep_pending, sweep_busy)


@dataclass(frozen=True)
class WriteOutcome:
    response: int
    performed: bool = False     # a register, coefficient or window word takes the strobed bytes
    capture: bool = False       # a capture starts at the command edge
    sweep: str = None           # "start" at the command edge, or "pending" behind a capture


@dataclass(frozen=True)
class ReadOutcome:
    response: int
    data: int = None            # None where the read returns a register's present value


def write_outcome(address, data, strobe, activity, num_taps=9):
    """Response and effect of a write, from the state that its decision edge sees."""
    name = register_name(address, num_taps)
    if name is None:
        return WriteOutcome(SLVERR)
    if name in READ_ONLY:
        return WriteOutcome(OKAY)

    if name == "CTRL":
        capture_request = bool(strobe & 1 and data & 1)
        sweep_request = bool(strobe & 1 and data & 2)
        if (capture_request or sweep_request) and activity.sweep_active:
            return WriteOutcome(SLVERR)
        capture = capture_request and not activity.capture_busy
        sweep = None
        if sweep_request:
            sweep = "pending" if capture or activity.capture_busy else "start"
        return WriteOutcome(OKAY, capture=capture, sweep=sweep)

    if name in ("TABLE", "WEIGHT") and activity.sweep_active:
        return WriteOutcome(SLVERR)
    if name == "WINDOW" and (activity.capture_busy or activity.sweep_active):
        return WriteOutcome(SLVERR)
    return WriteOutcome(OKAY, performed=True)


def read_outcome(address, activity, num_taps=9):
    """Response of a read, with the data of the fixed words."""
    name = register_name(address, num_taps)
    if name is None:
        return ReadOutcome(SLVERR, 0)
    if name == "WINDOW" and activity.capture_busy:
        return ReadOutcome(SLVERR, 0)
    fixed = {
        "INFO": INFO_TAG << 8 | num_taps,
        "CTRL": 0,
        "TABLE3": TABLE3_WORD,
        "REVISION": REVISION,
    }
    return ReadOutcome(OKAY, fixed.get(name))
