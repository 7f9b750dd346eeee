import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
import nle_model as nle

ROOT = Path(__file__).resolve().parent.parent
SILENT = [0] * nle.SYMBOLS_PER_CYCLE


def accumulators(weights, table=nle.RESET_TABLE):
    return nle.Accumulators(tuple(weights), tuple(table))


def snapshot(sample, estimate, estimate_errors=(), sample_errors=(), marked_rows=()):
    """Rows of one repeated symbol, with parity errors planted on their parity bits."""
    rows = []
    for row in range(nle.ROW_COUNT):
        rows.append(nle.make_row([sample] * 25, [estimate] * 25, gap=row in marked_rows))
    for symbol in estimate_errors:
        rows[symbol // 25] ^= 1 << (20 * (symbol % 25) + 19)
    for symbol in sample_errors:
        rows[symbol // 25] ^= 1 << (20 * (symbol % 25) + 18)
    return rows


def only_updating(*symbols):
    return [m for m in range(nle.SWEEP_LENGTH) if m not in symbols]


# SLICER

def test_region_counts_unordered_thresholds():
    assert nle.region(5, (10, 0, 3)) == 2
    assert nle.region(10, (10, 0, 3)) == 3
    assert nle.region(-1, (10, 0, 3)) == 0


def test_region_counts_equal_thresholds():
    assert nle.region(0, (0, 0, 0)) == 3
    assert nle.region(-1, (0, 0, 0)) == 0
    assert nle.region(7, (7, 7, -128)) == 3
    assert nle.region(6, (7, 7, -128)) == 1


def test_decisions_with_unordered_thresholds():
    settings = nle.Settings(num_taps=7, decision_thresholds=(100, -100, 0))
    estimates = [-200, -100, -1, 0, 99, 100, 511] + [0] * 18
    outputs = nle.datapath([1], [SILENT], [estimates], nle.constant_products(
        nle.products(nle.reset_accumulators(7))), settings)
    assert outputs.decision[6][:7] == [0, 1, 1, 2, 2, 3, 3]


# ARITHMETIC

def test_soft_value_saturates_at_both_ends():
    table = [[0, 0, 0, 300]] * 2
    assert nle.soft_value(500, [3, 3], table) == 511
    table = [[-300, 0, 0, 0]] * 2
    assert nle.soft_value(-500, [0, 0], table) == -512
    assert nle.soft_value(-500, [1, 1], table) == -500


def test_product_saturates_at_both_ends():
    largest = nle.products(accumulators([2047 << 8], (130816, 0, 0)))
    assert largest[0][0] == 2047                                   # 2047 * 511 >>> 8 = 4086
    smallest = nle.products(accumulators([-2048 << 8], (130816, 0, 0)))
    assert smallest[0][0] == -2048                                 # -4088 before saturation


def test_product_rounds_negative_values_down():
    table = (-21760, 256, 21760)                                   # L = -85, 1, 85
    row = nle.products(accumulators([-3 << 8], table))[0]
    assert row[:3] == [0, -1, -1]                                  # 255, -3 and -255 over 256
    row = nle.products(accumulators([5 << 8], table))[0]
    assert row[:3] == [-2, 0, 1]                                   # -425, 5 and 425 over 256


def test_product_of_level_three_is_the_weight():
    weights = [-1, 255, -256, 0x7FFFF, -0x80000, 3 << 8, -(7 << 8)]
    for row, weight in zip(nle.products(accumulators(weights)), weights):
        assert row[3] == weight >> 8
    assert nle.products(accumulators([-1]))[0][3] == -1


@pytest.mark.parametrize("top", [True, False])
def test_accumulators_saturate_at_both_ends(top):
    settings = nle.Settings(num_taps=7, mu_w=0, mu_l=0)
    high = (1 << 19) - 100
    sign = 1 if top else -1

    # products (2047, -2048, 3) or (-2048, 2047, 4) in region 0 leave y = -400 and e = -16
    start = accumulators([high, -high, sign * (2 << 8), 0, 0, 0, 0], (sign * ((1 << 17) - 5), 0, 0))
    estimate = -402 if top else -403
    rows = snapshot(sample=-100, estimate=estimate, estimate_errors=only_updating(6))
    result = nle.sweep(rows, settings, start)
    assert result.error[6] == -16

    after = result.trajectory[6]
    if top:
        assert after.weights[:2] == ((1 << 19) - 1, -high + 16 * 511)
        assert after.table[0] == (1 << 17) - 1
    else:
        assert after.weights[:2] == (high - 16 * 512, -(1 << 19))
        assert after.table[0] == -(1 << 17)


# DATAPATH

def test_latency_and_zero_outputs_when_not_valid():
    settings = nle.Settings(num_taps=7)
    estimates = [[10 * j - 120 for j in range(25)]] * 3
    samples = [[0] * 25] * 3
    outputs = nle.datapath([1, 0, 1], samples, estimates, nle.constant_products(
        nle.products(nle.reset_accumulators(7))), settings)
    assert outputs.valid == [0] * 6 + [1, 0, 1]
    assert outputs.soft[6] == estimates[0]
    assert outputs.soft[7] == [0] * 25
    assert outputs.decision[7] == [0] * 25
    assert all(value == 0 for cycle in range(6) for value in outputs.soft[cycle])


def test_history_crosses_a_gap():
    settings = nle.Settings(num_taps=11)
    weights = [0] * 11
    weights[10] = 1 << 8                                           # P[10] = (-1, -1, 0, 1)
    product_table = nle.products(accumulators(weights))
    samples = [
        [-100] * 15 + [100] * 10,                                  # newest ten regions 3
        [-100] * 25,                                               # not valid, must not count
        [0] * 25,
    ]
    estimates = [[0] * 25] * 3
    outputs = nle.datapath([1, 0, 1], samples, estimates, nle.constant_products(product_table), settings)
    soft = outputs.soft[8]
    assert soft[:10] == [1] * 10                                   # tap 10 reaches back to cycle 0
    assert soft[10:] == [0] * 15                                   # region 2 of the cycle itself


def test_history_starts_at_region_zero():
    settings = nle.Settings(num_taps=7)
    weights = [0] * 6 + [1 << 8]
    product_table = nle.products(accumulators(weights))
    outputs = nle.datapath([1], [[100] * 25], [[0] * 25], nle.constant_products(product_table), settings)
    assert outputs.soft[6][:6] == [-1] * 6
    assert outputs.soft[6][6] == 1


def test_coefficient_write_reaches_outputs_seven_cycles_later():
    settings = nle.Settings(num_taps=7)
    cycles = 30
    write = nle.CoefficientWrite(edge=10, kind="weight", index=0, value=5 << 8)
    run = nle.run_lane([1] * cycles, [[100] * 25] * cycles, [[0] * 25] * cycles, settings, writes=[write])
    assert run.outputs.soft[16] == [0] * 25
    assert run.outputs.soft[17] == [5] * 25


# SNAPSHOT

def test_row_fields_and_parity():
    samples = [-128, 127, -1, 0, 3] + [0] * 20
    estimates = [-512, 511, -1, 0, 7] + [0] * 20
    row = nle.make_row(samples, estimates, gap=True)
    assert row >> 500 == 1
    word = row & 0xFFFFF
    assert word == 0x80 | 0x200 << 8 | 1 << 18 | 1 << 19
    for j in range(5):
        symbol = nle.read_symbol(row, j)
        assert (symbol.sample, symbol.estimate) == (samples[j], estimates[j])
        assert not symbol.sample_error and not symbol.estimate_error and symbol.gap
    assert nle.read_symbol(row ^ 1 << 20 * 4, 4).sample_error
    assert nle.read_symbol(row ^ 1 << 20 * 4 + 19, 4).estimate_error


def test_capture_takes_valid_cycles_and_marks_gaps():
    cycles = 140
    valid = [1] * cycles
    valid[5] = 0
    valid[6] = 0
    samples = [[cycle % 100] * 25 for cycle in range(cycles)]
    estimates = [[cycle] * 25 for cycle in range(cycles)]
    rows, row_cycles = nle.capture(valid, samples, estimates, capture_edge=3)
    assert row_cycles[:5] == [2, 3, 4, 7, 8]
    assert [row >> 500 for row in rows[:5]] == [0, 0, 0, 1, 0]
    assert nle.read_symbol(rows[3], 24).estimate == 7
    rows, row_cycles = nle.capture(valid, samples, estimates, capture_edge=1)
    assert [row >> 500 for row in rows[:2]] == [1, 0]
    with pytest.raises(ValueError):
        nle.capture(valid[:100], samples, estimates, capture_edge=3)


# ENGINE

def test_first_update_by_hand():
    settings = nle.Settings(num_taps=7, mu_w=8, mu_l=1)
    start = accumulators([2 << 8, -3 << 8, 0, 0, 0, 0, 1 << 8])
    samples = [-10] * 5 + [-100, 100] + [0] * 18                   # d(0..4) = 1, d(5) = 0, d(6) = 3
    estimates = [0] * 6 + [130] + [0] * 18
    rows = [nle.make_row(samples, estimates, gap=False)] * nle.ROW_COUNT
    result = nle.sweep(rows, settings, start)

    # y = 130 + w0 + P[1][0] + P[6][1] = 130 + 2 + 3 - 1, a = 2, e = 134 - 128
    assert result.soft[6] == 134
    assert result.error[6] == 6
    assert result.first_update == 6

    # S = (-3, 1, 0); e * L = (1536, -1536, -510 ...); e * S = (-18, 6, 0)
    after = result.trajectory[6]
    assert after.weights == (512 - 6, -768 + 6, 2, 2, 2, 2, 256 + 2)
    assert after.table == (-65536 + 9, -21760 - 3, 21760)
    assert result.trajectory[5] == start


def test_error_sees_updates_up_to_eight_symbols_back():
    settings = nle.Settings(num_taps=7, mu_w=0, mu_l=31)
    rows = snapshot(sample=100, estimate=0, estimate_errors=only_updating(20))
    result = nle.sweep(rows, settings, nle.reset_accumulators(7))

    # e(20) = -128 moves every W by 128 * 256, so w = 128 and y saturates once it is seen
    assert result.trajectory[20].weights == (32768,) * 7
    assert result.soft[20:29] == [0] * 8 + [511]


@pytest.mark.parametrize("distance, seen", [(2, False), (3, True)])
def test_weight_sums_lag_two_updates(distance, seen):
    settings = nle.Settings(num_taps=7, mu_w=0, mu_l=2)
    first = 20
    rows = snapshot(sample=-100, estimate=0, estimate_errors=only_updating(first, first + distance))
    result = nle.sweep(rows, settings, nle.reset_accumulators(7))

    # e = -128 at both; the second table update is e * S[0] with S[0] = 7 * -128 once seen
    table_step = result.trajectory[first + distance].table[0] - result.trajectory[first].table[0]
    assert table_step == (-((-128 * 7 * -128) >> 2) if seen else 0)


@pytest.mark.parametrize("distance, seen", [(1, False), (2, True)])
def test_table_in_gradient_lags_one_update(distance, seen):
    settings = nle.Settings(num_taps=7, mu_w=0, mu_l=0)
    first = 20
    rows = snapshot(sample=-100, estimate=0, estimate_errors=only_updating(first, first + distance))
    start = accumulators([1 << 8] * 7)
    result = nle.sweep(rows, settings, start)

    # y = 7 * -1, e = 121, S[0] = 7: A[0] moves by -847 to -66383, so L[0] goes from -256 to -260
    assert result.trajectory[first].table[0] == -66383
    weight_step = result.trajectory[first + distance].weights[0] - result.trajectory[first].weights[0]
    assert weight_step == 121 * (260 if seen else 256)


def test_skip_rules_and_counts():
    settings = nle.Settings(num_taps=7)
    rows = snapshot(sample=40, estimate=200, sample_errors=(100, 103, 2), estimate_errors=(200, 103),
                    marked_rows=(3,))
    result = nle.sweep(rows, settings, nle.reset_accumulators(7))
    updated = result.updated

    assert result.first_update == 9                                # the error at 2 skips 2 to 8
    assert not any(updated[75:81]) and updated[81] and updated[74]
    assert not any(updated[100:110]) and updated[99] and updated[110]
    assert not updated[200] and updated[199] and updated[201]
    assert result.sample_errors == 3
    assert result.estimate_errors == 2
    for m in range(1, nle.SWEEP_LENGTH):
        if not updated[m]:
            assert result.trajectory[m] == result.trajectory[m - 1]
        else:
            assert result.trajectory[m] != result.trajectory[m - 1]


def test_sweep_reaches_lookups_ten_cycles_after_e0():
    settings = nle.Settings(num_taps=9)
    stream = make_cases.channel(5, [1] * 200)
    rows, _ = nle.capture(stream.valid, stream.samples, stream.estimates, capture_edge=1)
    sweep_edge = 40
    quiet = nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, rows=rows)
    run = nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, rows=rows,
                       sweep_edge=sweep_edge)

    # first update: symbol 8 in e0 at S + 10, first lookup at S + 20, on the ports at S + 24
    first_output = sweep_edge + 2 + 8 + 10 - nle.LOOKUP_CYCLE + nle.LATENCY
    assert run.outputs.soft[:first_output] == quiet.outputs.soft[:first_output]
    assert run.outputs.soft[first_output] != quiet.outputs.soft[first_output]
    assert run.timeline.during(sweep_edge + 3300) == run.sweep.trajectory[-1]


@pytest.mark.parametrize("stop", [9, 500, 1003])
def test_configuration_reset_stops_the_sweep(stop):
    settings = nle.Settings(num_taps=7)
    rows = snapshot(sample=40, estimate=200, sample_errors=(stop - 5, stop - 2), estimate_errors=(stop - 3,))
    full = nle.sweep(rows, settings, nle.reset_accumulators(7))
    stopped = nle.sweep(rows, settings, nle.reset_accumulators(7), stop=stop)

    # updates written at edges up to the stop stand: symbol m is written at S + m + 9
    last = stop - nle.SWEEP_OFFSET - nle.WRITE_STEP
    assert stopped.updated[:last + 1] == full.updated[:last + 1]
    assert not any(stopped.updated[last + 1:])
    assert stopped.after[:last + 2] == full.after[:last + 2]
    assert all(state == full.after[last + 1] for state in stopped.after[last + 1:])
    assert len(stopped.after) == nle.SWEEP_LENGTH + 1

    # symbol m is counted at S + m + 4, so the error at stop - 2 is not
    assert stopped.sample_errors == (1 if stop - 5 >= 0 else 0)
    assert stopped.estimate_errors == 0


def test_stopped_sweep_leaves_the_coefficients_in_use():
    settings = nle.Settings(num_taps=9)
    stream = make_cases.channel(5, [1] * 200)
    rows, _ = nle.capture(stream.valid, stream.samples, stream.estimates, capture_edge=1)
    sweep_edge = 40
    stop_edge = sweep_edge + 90
    run = nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, rows=rows,
                       sweep_edge=sweep_edge, sweep_stop=stop_edge)

    frozen = run.timeline.during(stop_edge)
    assert frozen != nle.reset_accumulators(9)
    assert run.timeline.during(stop_edge - 1) != frozen
    assert all(run.timeline.during(cycle) == frozen for cycle in range(stop_edge, stop_edge + 3300, 97))
    write = nle.CoefficientWrite(edge=stop_edge + 1, kind="weight", index=0, value=300)
    nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, rows=rows,
                 sweep_edge=sweep_edge, sweep_stop=stop_edge, writes=(write,))


def test_pending_sweep_starts_four_edges_after_the_last_row():
    stream = make_cases.channel(5, [1] * 60 + [0] * 3 + [1] * 100)
    rows, row_cycles = nle.capture(stream.valid, stream.samples, stream.estimates, capture_edge=2)
    assert nle.pending_sweep_edge(row_cycles) == row_cycles[-1] + 4 == 135
    settings = nle.Settings(num_taps=9)
    with pytest.raises(ValueError):
        nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, capture_edge=2,
                     sweep_edge=134)


@pytest.mark.parametrize("offset, starts", [(-1, False), (0, False), (1, True)])
def test_configuration_reset_at_the_start_of_a_pending_sweep(offset, starts):
    settings = nle.Settings(num_taps=9)
    stream = make_cases.channel(5, [1] * 300)
    quiet = nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, capture_edge=2)
    sweep_edge = nle.pending_sweep_edge(quiet.row_cycles)
    run = nle.run_lane(stream.valid, stream.samples, stream.estimates, settings, capture_edge=2,
                       sweep_edge=sweep_edge, sweep_stop=sweep_edge + offset)

    # a sweep that starts one edge before the stop clears its counts and writes no update
    assert (run.sweep is not None) == starts
    if starts:
        assert not any(run.sweep.updated)
        assert run.sweep.sample_errors == run.sweep.estimate_errors == 0
    assert run.outputs == quiet.outputs


# ERROR MONITOR

def test_monitor_figures_by_hand():
    settings = nle.Settings(num_taps=7, mu_w=31, mu_l=31)
    rows = snapshot(sample=100, estimate=0, estimate_errors=only_updating(20, 21))
    result = nle.sweep(rows, settings, nle.reset_accumulators(7))

    # y = 0 with every weight near zero, a = 2, e = 0 - 128 at both symbols
    assert result.error[20] == result.error[21] == -128
    assert result.figures == nle.Figures(2 * 128 * 128, 2)


def test_monitor_counts_only_symbols_that_update():
    settings = nle.Settings(num_taps=7)
    rows = snapshot(sample=40, estimate=200, sample_errors=(100, 103, 2), estimate_errors=(200, 103),
                    marked_rows=(3,))
    result = nle.sweep(rows, settings, nle.reset_accumulators(7))
    counted = [m for m in range(nle.SWEEP_LENGTH) if result.updated[m]]

    assert result.figures.updates == len(counted) == nle.SWEEP_LENGTH - 9 - 6 - 10 - 1
    assert result.figures.error_sum == sum(result.error[m] ** 2 for m in counted)
    assert result.counted[100] == result.counted[110]               # the sample errors skip 100 to 109
    assert result.counted[201] == result.counted[200]               # the estimate error at 200


def test_monitor_counts_each_symbol_with_its_update():
    settings = nle.Settings(num_taps=9)
    case = make_cases.adapt_default(9)
    result = case.result
    last = nle.SWEEP_LENGTH - 1
    assert result.updated[last] and result.error[last] != 0

    # symbol m is counted at edge S + m + 9; a read with its rvalid edge there misses it
    for m in (8, 9, 1000, last):
        assert result.figures_during(m + 9) == result.counted[m + 1]
        assert result.figures_during(m + 8) == result.counted[m]
    assert result.figures_during(nle.SWEEP_CYCLES) == result.figures
    assert result.figures_during(nle.SWEEP_CYCLES - 1).updates == result.figures.updates - 1
    assert result.figures_during(0) == nle.NO_FIGURES
    assert nle.sweep(case.rows, settings, case.start).figures == result.figures


@pytest.mark.parametrize("stop", [9, 500, 1003])
def test_monitor_keeps_what_a_stop_leaves(stop):
    settings = nle.Settings(num_taps=7)
    rows = snapshot(sample=40, estimate=200, sample_errors=(stop - 5,), estimate_errors=(stop - 3,))
    full = nle.sweep(rows, settings, nle.reset_accumulators(7))
    stopped = nle.sweep(rows, settings, nle.reset_accumulators(7), stop=stop)

    # the last symbol counted is the last whose update stands, written at S + m + 9
    last = stop - nle.SWEEP_OFFSET - nle.WRITE_STEP
    assert stopped.figures == full.counted[last + 1]
    assert all(figures == stopped.figures for figures in stopped.counted[last + 1:])


def test_monitor_figures_need_no_saturation():
    largest_error = (1 << (nle.SOFT_BITS - 1)) - 1 - -(1 << (nle.SOFT_BITS - 1))
    assert nle.SWEEP_LENGTH * largest_error ** 2 < 1 << nle.MONITOR_ERROR_BITS
    assert nle.SWEEP_LENGTH < 1 << nle.MONITOR_COUNT_BITS


# CASE FILES

def test_case_files_are_up_to_date():
    folders = sorted(make_cases.CASES.glob("k*"))
    rtl_taps = re.search(r"parameter int NUM_TAPS = (\d+)", (ROOT / "rtl" / "nle.sv").read_text())
    assert rtl_taps, "rtl/nle.sv gives no NUM_TAPS"
    assert make_cases.CASES / f"k{rtl_taps[1]}" in folders, "no cases for the RTL's tap count"
    for folder in folders:
        taps = int(folder.name[1:])
        expected = make_cases.file_texts(taps)
        present = {path.name for path in folder.glob("*.mem")}
        assert present == set(expected), f"{folder} holds other files"
        for name, text in expected.items():
            assert (folder / name).read_text() == text, f"{folder / name} is out of date"


def test_case_config_words():
    case = make_cases.adapt_parity(9)
    words = make_cases.config_words(case)
    assert words[0] == 9 and words[1] == 0x0608
    assert words[2:5] == [0xC2, 0x02, 0x42]
    assert words[26:29] == [7, 6, 15]
    assert words[29:] == [0, 0, 0]
    line = make_cases.trajectory_line(nle.reset_accumulators(9))
    assert line == "05500" + "fab00" + "f0000" + "00000" * 11
    assert make_cases.monitor_line(nle.Figures(774130, 3184)) == "c70000bcff2"


# CONFIGURATION ACCESS

QUIET = nle.Activity()
CAPTURING = nle.Activity(capture_busy=True)
PENDING = nle.Activity(capture_busy=True, sweep_pending=True)
SWEEPING = nle.Activity(sweep_busy=True)


@pytest.mark.parametrize("activity", [PENDING, SWEEPING, nle.Activity(sweep_pending=True)])
def test_sweep_command_refused_while_a_sweep_is_busy_or_pending(activity):
    assert nle.write_outcome(0x004, 0x2, 0xF, activity) == nle.WriteOutcome(nle.SLVERR)
    assert nle.write_outcome(0x004, 0x3, 0xF, activity) == nle.WriteOutcome(nle.SLVERR)
    assert nle.write_outcome(0x004, 0x1, 0x1, activity) == nle.WriteOutcome(nle.SLVERR)


def test_sweep_command_behind_a_capture_is_pending():
    assert nle.write_outcome(0x004, 0x2, 0xF, CAPTURING) == nle.WriteOutcome(nle.OKAY, sweep="pending")
    assert nle.write_outcome(0x004, 0x3, 0xF, CAPTURING) == nle.WriteOutcome(nle.OKAY, sweep="pending")
    assert nle.write_outcome(0x004, 0x1, 0xF, CAPTURING) == nle.WriteOutcome(nle.OKAY)
    assert nle.write_outcome(0x004, 0x3, 0xF, QUIET) == nle.WriteOutcome(nle.OKAY, capture=True, sweep="pending")
    assert nle.write_outcome(0x004, 0x2, 0xF, QUIET) == nle.WriteOutcome(nle.OKAY, sweep="start")


@pytest.mark.parametrize("activity", [QUIET, CAPTURING, PENDING, SWEEPING])
def test_control_without_its_low_strobe_gives_no_command(activity):
    assert nle.write_outcome(0x004, 0x3, 0xE, activity) == nle.WriteOutcome(nle.OKAY)


def test_sweep_command_refused_through_the_last_edge_of_a_sweep():
    sweep_edge = 100

    def outcome(offset):
        activity = nle.activity_at(sweep_edge + offset, sweep_edge=sweep_edge)
        return nle.write_outcome(0x004, 0x2, 0x1, activity)

    # SWEEP_BUSY clears at S+3208, which a decision at that edge does not yet see
    assert nle.SWEEP_CYCLES == 3208
    for offset in (1, 2, 1000, 3207, 3208):
        assert outcome(offset).response == nle.SLVERR
    assert outcome(3209) == nle.WriteOutcome(nle.OKAY, sweep="start")


def capture_rows(cycles):
    stream = make_cases.channel(5, [1] * cycles)
    return nle.capture(stream.valid, stream.samples, stream.estimates, capture_edge=2)[1]


def test_sweep_command_refused_while_one_waits_for_a_capture():
    row_cycles = capture_rows(140)
    start = nle.pending_sweep_edge(row_cycles)

    def activity(edge):
        return nle.activity_at(edge, capture_edge=2, row_cycles=row_cycles, pending_edge=20, sweep_edge=start)

    assert nle.write_outcome(0x004, 0x2, 0x1, activity(20)) == nle.WriteOutcome(nle.OKAY, sweep="pending")
    for edge in (21, start - 1, start, start + 1, start + 3208):
        assert nle.write_outcome(0x004, 0x2, 0x1, activity(edge)).response == nle.SLVERR, edge
    assert activity(start - 1) == nle.Activity(capture_busy=True, sweep_pending=True)
    assert activity(start) == nle.Activity(capture_busy=False, sweep_pending=True)
    assert nle.write_outcome(0x004, 0x2, 0x1, activity(start + 3209)).response == nle.OKAY


def test_configuration_reset_ends_the_refusal_at_the_stop_edge():
    stop = 900
    before = nle.activity_at(stop, sweep_edge=100, sweep_stop=stop)
    after = nle.activity_at(stop + 1, sweep_edge=100, sweep_stop=stop)
    assert before == SWEEPING and after == QUIET
    assert nle.write_outcome(0x004, 0x2, 0x1, after) == nle.WriteOutcome(nle.OKAY, sweep="start")

    # a pending sweep is dropped at the stop while its capture goes on
    stop = 60
    row_cycles = capture_rows(140)
    after = nle.activity_at(stop + 1, capture_edge=2, row_cycles=row_cycles, pending_edge=20, sweep_stop=stop)
    assert after == CAPTURING
    assert nle.write_outcome(0x004, 0x2, 0x1, after) == nle.WriteOutcome(nle.OKAY, sweep="pending")


@pytest.mark.parametrize("activity", [QUIET, CAPTURING, PENDING, SWEEPING])
def test_revision_reads_its_number_and_ignores_writes(activity):
    assert nle.read_outcome(0x0FC, activity) == nle.ReadOutcome(nle.OKAY, 0x0000_0301)
    assert (nle.REVISION >> 8 & 0xFF, nle.REVISION & 0xFF, nle.REVISION >> 16) == (3, 1, 0)
    assert nle.write_outcome(0x0FC, 0xFFFF_FFFF, 0xF, activity) == nle.WriteOutcome(nle.OKAY)


@pytest.mark.parametrize("address", [0x0FD, 0x0FE, 0x0FF, 0x0F8, 0x005])
def test_unaligned_and_unmapped_addresses_answer_slverr(address):
    assert nle.read_outcome(address, QUIET) == nle.ReadOutcome(nle.SLVERR, 0)
    assert nle.write_outcome(address, 0xFFFF_FFFF, 0xF, QUIET) == nle.WriteOutcome(nle.SLVERR)


def test_register_map_edges():
    names = {address: nle.register_name(address, 9) for address in range(0, 0x400, 4)}
    assert names[0x028] == "SAMPLE_THRESHOLD" and names[0x02C] is None
    assert names[0x038] == "DECISION_THRESHOLD" and names[0x03C] is None
    assert names[0x04C] == "LEVEL" and names[0x050] is None
    assert names[0x088] == "TABLE" and names[0x08C] == "TABLE3"
    assert names[0x120] == "WEIGHT" and names[0x124] is None
    assert nle.register_name(0x124, 11) == "WEIGHT"
    assert names[0x23C] == "WINDOW" and names[0x240] is None
    assert sum(name is not None for name in names.values()) == 8 + 3 + 3 + 4 + 4 + 1 + 9 + 16
    assert nle.read_outcome(0x000, QUIET) == nle.ReadOutcome(nle.OKAY, 0x4E4C4509)


def test_other_requests_that_meet():
    for address in (0x080, 0x100):
        assert nle.write_outcome(address, 5, 0xF, PENDING) == nle.WriteOutcome(nle.SLVERR)
        assert nle.write_outcome(address, 5, 0xF, SWEEPING) == nle.WriteOutcome(nle.SLVERR)
        assert nle.write_outcome(address, 5, 0xF, CAPTURING) == nle.WriteOutcome(nle.OKAY, performed=True)
    for activity in (CAPTURING, SWEEPING):
        assert nle.write_outcome(0x200, 5, 0xF, activity) == nle.WriteOutcome(nle.SLVERR)
    assert nle.write_outcome(0x200, 5, 0xF, QUIET) == nle.WriteOutcome(nle.OKAY, performed=True)
    assert nle.read_outcome(0x204, CAPTURING) == nle.ReadOutcome(nle.SLVERR, 0)
    assert nle.read_outcome(0x204, SWEEPING) == nle.ReadOutcome(nle.OKAY)
    assert nle.write_outcome(0x018, 5, 0xF, SWEEPING) == nle.WriteOutcome(nle.OKAY)
