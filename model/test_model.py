# ----------------------------------------------------------------
# test_model.py  Self-checks of the reference model
# ----------------------------------------------------------------
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import linnet_model as lm
from model import packets
from model import tables

DSP_PERIOD = 8510
FAB_PERIOD = 10000
DSP_FIRST  = 4255
FAB_FIRST  = 5003
RESET_END  = 100000


# ----------------------------------------------------------------
# Scenario building
# ----------------------------------------------------------------
def scenario(cycles, inbound=(), out_ready=None, seeds=(11, 22, 33, 44)):
    return {
        "name": "model_check",
        "dsp_period_ps": DSP_PERIOD, "fab_period_ps": FAB_PERIOD,
        "dsp_first_edge_ps": DSP_FIRST, "fab_first_edge_ps": FAB_FIRST,
        "end_ps": DSP_FIRST + cycles * DSP_PERIOD,
        "rst_dsp": [[0, RESET_END]], "rst_fab": [[0, RESET_END]],
        "mod": {"kind": "xorshift", "seed": list(seeds)},
        "inbound": [list(item) for item in inbound],
        "out_ready": out_ready or {"kind": "always"},
    }


def packet_words(packet_list, earliest=0):
    return [[earliest, word] for word in packet_list]


def edge_time(first, period, edge):
    return first + edge * period


def third_edge_after(first, period, time):
    """Index of the third edge of a clock strictly after time."""
    next_edge = max(0, (time - first) // period + 1)
    return next_edge + 2


def fourth_edge_after(first, period, time):
    """Index of the fourth edge of a clock strictly after time."""
    return third_edge_after(first, period, time) + 1


def direct_first_stage(words, taps, n):
    total = 0
    for k in range(48):
        word, sample = divmod(4 * n + 3 - k, 4)
        code = (int(words[word]) >> (3 * sample)) & 7
        total += taps[k] * tables.level(code)
    return total


def signed_table(table_set):
    return np.array([[list(word) for word in branch] for branch in table_set], dtype=np.int64)


@pytest.fixture(scope="module")
def fir():
    taps = tables.design_test_fir()
    return taps, tables.build_tables(taps)


# ----------------------------------------------------------------
# DA table path
# ----------------------------------------------------------------
def test_first_stage_matches_direct_convolution(fir):
    taps, table_set = fir
    assert taps != taps[::-1]
    rng = np.random.default_rng(5)
    words = rng.integers(0, 1 << 12, size=400)

    y1 = lm.first_stage(words, signed_table(table_set))

    expected = [direct_first_stage(words, taps, n) for n in range(11, len(words))]
    assert list(y1) == expected


def test_fold_identity(fir):
    taps, table_set = fir
    for branch in range(4):
        full = tables.unfolded_table(taps, branch)
        fields = signed_table(table_set)[branch]
        addresses = np.arange(512)
        folded = lm.folded_terms(fields, addresses)
        for address in range(512):
            assert full[~address & 0x1FF] == tuple(-value for value in full[address])
            assert tables.folded_lookup(table_set[branch], address) == full[address]
            assert tuple(folded[address]) == full[address]


def test_halfband_set():
    hb_taps = lm.read_hb_taps()
    coefficients = lm.load_hb_coefficients(hb_taps)
    assert len(coefficients) == hb_taps
    lm.check_halfband(coefficients)


# ----------------------------------------------------------------
# Rounding, saturation and widths
# ----------------------------------------------------------------
ROUNDING_CASES = [
    (0,                              0,      False),
    ((1 << 20) - 1,                  0,      False),
    (1 << 20,                        1,      False),
    (-(1 << 20),                     0,      False),
    (-(1 << 20) - 1,                 -1,     False),
    (3 << 20,                        2,      False),
    (-(3 << 20),                     -1,     False),
    ((32767 << 21) + (1 << 20) - 1,  32767,  False),
    ((32767 << 21) + (1 << 20),      32767,  True),
    (-(32768 << 21) - (1 << 20),     -32768, False),
    (-(32768 << 21) - (1 << 20) - 1, -32768, True),
    (1 << 36,                        32767,  True),
]


@pytest.mark.parametrize("y2, sample, saturated", ROUNDING_CASES)
def test_round_saturate(y2, sample, saturated):
    result, clipped = lm.round_saturate(np.array([y2], dtype=np.int64))
    assert int(result[0]) == sample
    assert bool(clipped[0]) == saturated


def test_group_sum_of_four_negated_minimum_fields():
    fields = np.full((4, 256, 4), -32768, dtype=np.int64)

    # newest code 7 on every bus sample sets A[8] on every branch
    words = np.full(3, 0o7777, dtype=np.int64)
    folded = lm.group_sums(words, fields)
    assert list(folded[0]) == [131072] * 4

    words = np.full(3, 0, dtype=np.int64)
    plain = lm.group_sums(words, fields)
    assert list(plain[0]) == [-131072] * 4


# ----------------------------------------------------------------
# Settle count against the reach of a sample
# ----------------------------------------------------------------
def enable_scenario(table_set, delay):
    inbound = packet_words(packets.load_all(table_set))
    inbound += packet_words(packets.reg_write(packets.ADDR_CTRL, packets.ctrl_value(0xF, 0)),
                            earliest=11000 + delay)
    return scenario(14200, inbound)


def test_settle_count_covers_reach(fir):
    _, table_set = fir
    hb_taps = lm.read_hb_taps()
    reach = hb_taps + 21
    settle = (hb_taps + 21) // 2
    assert reach == lm.LATENCY + (hb_taps - 1) + lm.CHAIN_DELAY + lm.HISTORY

    phases = set()
    for delay in range(8):
        case = enable_scenario(table_set, delay)
        result = lm.simulate(case)
        assert result["settle_count"] == settle
        ctrl = [command for command in result["commands"] if command[0] == "ctrl"][0]
        effect = ctrl[3]
        first_live = next(edge for edge, live in zip(result["write_edges"], result["live"]) if live)
        writes_after = [edge for edge in result["write_edges"] if edge > effect]
        assert first_live == writes_after[settle]
        assert first_live - reach >= effect + 1
        phases.add(first_live - reach - effect)

        with pytest.raises(lm.StaleWordError):
            lm.simulate(case, settle_count=settle - 1)

    assert phases == {1, 2}


# ----------------------------------------------------------------
# FIFO beat timing
# ----------------------------------------------------------------
def expected_sample_beats(result, ready):
    """Sample beats from the crossing rule, the Y+3 floor, one load per cycle and
    OVERFLOW when the FIFOs are full as seen at the write edge."""
    floor = result["y_edges"][0] + 3
    stored = []
    read_edges = []
    beats = []
    last_accept = -1

    for write_edge in result["write_edges"]:
        time = edge_time(DSP_FIRST, DSP_PERIOD, write_edge)
        seen_reads = sum(1 for read_edge in read_edges
                         if third_edge_after(DSP_FIRST, DSP_PERIOD,
                                             edge_time(FAB_FIRST, FAB_PERIOD, read_edge))
                         <= write_edge)
        if len(stored) - seen_reads == 16:
            beats.append(None)
            continue

        seen = max(third_edge_after(FAB_FIRST, FAB_PERIOD, time), floor)
        present = max(seen, last_accept)
        accept = present + 1
        while accept < len(ready) and not ready[accept]:
            accept += 1
        stored.append(write_edge)
        read_edges.append(present)
        last_accept = accept
        beats.append(accept)
    return beats


@pytest.mark.parametrize("out_ready", [
    {"kind": "always"},
    {"kind": "xorshift", "seed": 99, "percent": 55},
    {"kind": "windows", "low": [[300, 420]]},
])
def test_fifo_beat_timing(out_ready):
    case = scenario(700, out_ready=out_ready)
    result = lm.simulate(case)
    model = lm.LinnetModel(case)
    ready = model.out_ready

    assert result["write_edges"][0] == result["x_edges"][0] + 2
    assert all(b - a == 2 for a, b in zip(result["write_edges"], result["write_edges"][1:]))

    expected = expected_sample_beats(result, ready)
    accepted = [edge for edge in expected if edge is not None and edge < len(ready)]
    beats = [beat[0] for beat in result["beats"] if not beat[1]]
    assert beats == accepted
    assert result["overflow_edges"] == [edge for edge, beat in zip(result["write_edges"], expected)
                                        if beat is None]
    if out_ready["kind"] == "windows":
        assert result["overflow_edges"]


# ----------------------------------------------------------------
# Resets and handshake timing
# ----------------------------------------------------------------
ACK_DELAY = {"ctrl": 0, "sync": 0, "status_read": 0, "status_clear": 0,
             "table_write": 4, "table_read": 5}


def test_reset_and_handshake_timing(fir):
    _, table_set = fir
    inbound = packet_words(packets.reg_read(packets.ADDR_ID))
    inbound += packet_words(packets.tbl_load(2, 250, table_set[2][250:256] + table_set[2][0:3]))
    inbound += packet_words(packets.tbl_read(1, 2, 3, 1))
    inbound += packet_words(packets.reg_write(packets.ADDR_STATUS, 0xFF3F))
    inbound += packet_words(packets.reg_write(packets.ADDR_CTRL, 0x0F05))
    inbound += packet_words(packets.reg_read(packets.ADDR_STATUS))
    result = lm.simulate(scenario(600, inbound))

    release_fab = third_edge_after(FAB_FIRST, FAB_PERIOD, RESET_END) - 1
    x_from_fab = third_edge_after(DSP_FIRST, DSP_PERIOD,
                                  edge_time(FAB_FIRST, FAB_PERIOD, release_fab))
    x_from_dsp = fourth_edge_after(DSP_FIRST, DSP_PERIOD, RESET_END)
    x_edge = max(x_from_fab, x_from_dsp)
    y_edge = third_edge_after(FAB_FIRST, FAB_PERIOD, edge_time(DSP_FIRST, DSP_PERIOD, x_edge))
    assert result["x_edges"] == [x_edge]
    assert result["y_edges"] == [y_edge]

    commands = result["commands"]
    assert commands[0][0] == "sync" and commands[0][2] == y_edge + 1
    for kind, _, sent, start, acknowledged, done, outcome in commands:
        assert outcome == "done"
        assert start == third_edge_after(DSP_FIRST, DSP_PERIOD,
                                         edge_time(FAB_FIRST, FAB_PERIOD, sent))
        assert acknowledged == start + ACK_DELAY[kind]
        assert done == third_edge_after(FAB_FIRST, FAB_PERIOD,
                                        edge_time(DSP_FIRST, DSP_PERIOD, acknowledged))
    assert result["accepts"][0] == commands[0][5] + 1

    replies = [beat for beat in result["beats"] if beat[1]]
    assert [beat[2] >> 60 for beat in replies] == [0x1, 0x2, 0x1]
    assert replies[0][2] & 0xFFFFFFFF == lm.ID_BASE | lm.read_hb_taps()
    assert replies[1][2] & 0xFFFFFFFF == table_set[2][1][3] & 0xFFFF
    assert replies[2][2] & 0xFFFFFFFF == 0


def test_table_readback(fir):
    _, table_set = fir
    rng = np.random.default_rng(8)
    inbound = packet_words(packets.load_all(table_set))
    picks = [tuple(int(value) for value in rng.integers(0, bound))
             for bound in [(4, 4, 4, 256)] * 12]
    for channel, branch, field, address in picks:
        inbound += packet_words(packets.tbl_read(channel, branch, field, address))
    result = lm.simulate(scenario(12500, inbound))

    replies = [beat[2] for beat in result["beats"] if beat[1]]
    assert len(replies) == len(picks)
    for (channel, branch, field, address), reply in zip(picks, replies):
        assert reply >> 60 == lm.REPLY_TABLE
        assert (reply >> 32) & 0x0FFFFFFF == packets.tbl_read(channel, branch, field,
                                                              address)[0] & 0x0FFFFFFF
        assert reply & 0xFFFFFFFF == table_set[branch][address][field] & 0xFFFF


# ----------------------------------------------------------------
# Scan mode reset bypass
# ----------------------------------------------------------------
SCAN_WINDOW = [1500007, 2800007]
PULSE       = [2000007, 2120007]


def dsp_edge_before(time):
    return (time - DSP_FIRST) // DSP_PERIOD


def pulse_scenario(pin, scan):
    inbound = packet_words(packets.reg_write(packets.ADDR_CTRL, packets.ctrl_value(0xF, 0xF)))
    case = scenario(700, inbound)
    case[pin].append(list(PULSE))
    if scan:
        case["scan_mode"] = [list(SCAN_WINDOW)]
    model = lm.LinnetModel(case)
    return model, model.run()


@pytest.mark.parametrize("scan", [False, True])
def test_dsp_reset_in_scan_mode(scan):
    model, result = pulse_scenario("rst_dsp", scan)
    kinds = [command[0] for command in result["commands"]]
    gap = [edge for edge in result["write_edges"]
           if PULSE[0] < edge_time(DSP_FIRST, DSP_PERIOD, edge) <= PULSE[1]]

    if scan:
        # Both crossing resets follow both pins between edges, so both sides are held
        release = dsp_edge_before(PULSE[1])
        fab_release = (PULSE[1] - FAB_FIRST) // FAB_PERIOD
        assert result["x_edges"][1] == release
        assert gap == []
        assert min(edge for edge in result["write_edges"] if edge > release) == release + 2
        assert result["y_edges"][1] == fab_release
        assert kinds == ["sync", "ctrl", "sync"]
        assert result["commands"][2][2] == fab_release + 1
        assert (model.enable, model.mute) == (0xF, 0xF)
    else:
        assert result["x_edges"][1] == fourth_edge_after(DSP_FIRST, DSP_PERIOD, PULSE[1])
        assert len(result["y_edges"]) == 2
        assert kinds == ["sync", "ctrl", "sync"]
        assert (model.enable, model.mute) == (0xF, 0xF)


def test_fab_reset_in_scan_mode():
    model, result = pulse_scenario("rst_fab", True)

    # The clk_dsp side is held through the pulse too, and CTRL sync sends the reset CTRL
    fab_release = (PULSE[1] - FAB_FIRST) // FAB_PERIOD
    assert result["x_edges"][1] == dsp_edge_before(PULSE[1])
    assert result["y_edges"][1] == fab_release
    assert [command[0] for command in result["commands"]] == ["sync", "ctrl", "sync"]
    assert result["commands"][2][2] == fab_release + 1
    assert (model.enable, model.mute) == (0, 0xF)


# ----------------------------------------------------------------
# Memory test access
# ----------------------------------------------------------------
def session(start, commands):
    """bist_en from edge start, commands from start + 1, low two edges after the last."""
    steps = [[start, 1, 0, 0, 0, 0, 0]]
    edge = start + 1
    for write, read, clear, address, data in commands:
        steps.append([edge, 1, write, read, clear, address, data])
        edge += 1
    steps += [[edge, 1, 0, 0, 0, 0, 0], [edge + 1, 0, 0, 0, 0, 0, 0]]
    return steps, edge + 1


def test_bist_flag_timing_and_clear():
    start = 40
    commands = [(1, 0, 0, 7, 0xA), (0, 1, 0, 7, 0xA), (0, 1, 0, 7, 0x5)]
    commands += [(0, 0, 0, 0, 0)] * 12 + [(0, 0, 1, 0, 0)] + [(0, 0, 0, 0, 0)] * 10
    steps, _ = session(start, commands)
    run = scenario(200)
    run["bist"] = steps
    values = lm.simulate(run)["fail_values"]

    # The failing read is sampled at start + 3, the clear at start + 16
    assert all(value == 0 for value in values[:start + 3 + 7])
    assert values[start + 3 + 7] == 0xFFFF
    assert values[start + 16 + 6] == 0xFFFF
    assert values[start + 16 + 7] == 0


def test_bist_write_with_read_and_clear_rules():
    start = 40
    commands = [(1, 0, 0, 7, 0x0), (1, 1, 0, 7, 0xF), (0, 1, 0, 7, 0xF)]
    commands += [(0, 0, 0, 0, 0)] * 10 + [(0, 1, 0, 7, 0x9)] + [(0, 0, 0, 0, 0)] * 10
    commands += [(0, 1, 1, 7, 0x6)] + [(0, 0, 0, 0, 0)] * 10
    steps, low = session(start, commands)
    steps.append([low + 20, 0, 0, 0, 1, 0, 0])
    steps.append([low + 21, 0, 0, 0, 0, 0, 0])
    run = scenario(300)
    run["bist"] = steps
    result = lm.simulate(run)
    values = result["fail_values"]
    assert [access[1] for access in result["bist_accesses"]][:3] == ["write", "write", "read"]

    # Write with read at start + 2, failing reads at start + 14 and, with the clear, start + 25
    assert all(value == 0 for value in values[:start + 14 + 7])
    assert all(value == 0xFFFF for value in values[start + 14 + 7:low + 20 + 7])
    assert all(value == 0 for value in values[low + 20 + 7:])


def test_bist_guard_drops_edge_commands():
    start = 40
    steps, low = session(start, [(1, 0, 0, 9, 0x3), (0, 1, 0, 9, 0x3)])
    steps[0] = [start, 1, 1, 0, 0, 9, 0xC]
    steps[-2] = [low - 1, 1, 0, 1, 0, 9, 0x0]
    run = scenario(200)
    run["bist"] = steps
    result = lm.simulate(run)
    assert [access[1] for access in result["bist_accesses"]] == ["write", "read"]
    assert [access[0] for access in result["bist_accesses"]] == [start + 5, start + 6]
    assert max(result["fail_values"]) == 0


def test_test_mode_mutes_channels():
    fill, _ = session(40, [(1, 0, 0, address, 0x5) for address in range(256)])
    inbound = packet_words(packets.reg_write(packets.ADDR_CTRL, 0x000F), earliest=400)
    inbound += packet_words(packets.reg_read(packets.ADDR_STATUS), earliest=1100)
    inbound += packet_words(packets.reg_read(packets.ADDR_CTRL))
    start = 1000
    test, low = session(start, [(0, 0, 0, 0, 0)] * 20)
    run = scenario(2000, inbound)
    run["bist"] = fill + test
    result = lm.simulate(run)

    written = dict(zip(result["write_edges"], result["samples"]))
    assert any(written[start])
    assert all(samples == [0, 0, 0, 0] for edge, samples in written.items() if edge >= start + 2)
    assert ("enter", start + 1) in result["test_edges"]
    assert ("leave", low + 4) in result["test_edges"]

    replies = [beat[2] for beat in result["beats"] if beat[1]]
    assert replies[0] & 0xFF == lm.TABLES_LOST
    assert replies[1] & 0xFFFF == 0x0F0F
