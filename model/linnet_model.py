# ----------------------------------------------------------------
# linnet_model.py  Cycle-accurate port model of Linnet-DEC
# ----------------------------------------------------------------
import json
import re
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
PKG_FILE  = MODEL_DIR.parent / "rtl" / "dec_pkg.sv"
HB_FILE   = MODEL_DIR / "hb_coeffs.json"

CHANNELS      = 4
LATENCY       = 11
CHAIN_DELAY   = 9
HISTORY       = 2
FIFO_DEPTH    = 16
CTRL_RESET    = 0x00000F00
ID_BASE       = 0x4C440100

REPLY_REGISTER = 0x1
REPLY_TABLE    = 0x2
REPLY_ERROR    = 0xF

BAD_PKT   = 1 << 0
BAD_ADDR  = 1 << 1
RD_LIVE   = 1 << 2
LOAD_NONE = 1 << 3
WR_LOST   = 1 << 4
RD_ABORT  = 1 << 5
TEST_REFUSED = 1 << 6
TABLES_LOST  = 1 << 7

# clk_dsp status, held as bits 15:8
OVERFLOW = 1 << 0
SAT_BASE = 4

# Memory test pipeline, in clk_dsp edges after the top samples its pins
BIST_ACCESS  = 4
BIST_FLAG    = 6
BIST_HISTORY = 8
TEST_HOLD    = 4


class ModelError(Exception):
    pass


class StaleWordError(ModelError):
    pass


# ----------------------------------------------------------------
# Design parameters
# ----------------------------------------------------------------
def read_hb_taps(path=PKG_FILE):
    match = re.search(r"localparam\s+int\s+HB_TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ModelError(f"no HB_TAPS localparam in {path}")
    return int(match.group(1))


def signed_digits(value):
    value = abs(value)
    count = 0
    while value:
        if value & 1:
            count += 1
            value = value - 1 if (value & 3) == 1 else value + 1
        value >>= 1
    return count


def check_halfband(coefficients):
    taps = len(coefficients)
    centre = (taps - 1) // 2
    if taps not in (35, 39, 43, 47, 51):
        raise ModelError(f"halfband length {taps} is not one of 35, 39, 43, 47, 51")
    if list(coefficients) != list(coefficients)[::-1]:
        raise ModelError("halfband coefficients are not symmetric")
    if coefficients[centre] != 1 << 16:
        raise ModelError("halfband centre tap is not 2^16")
    for k, value in enumerate(coefficients):
        if k != centre and (k - centre) % 2 == 0 and value != 0:
            raise ModelError(f"halfband tap {k} at even distance from the centre is not zero")
        if k != centre and signed_digits(value) > 4:
            raise ModelError(f"halfband tap {k} = {value} needs more than four signed digits")


def load_hb_coefficients(hb_taps, path=HB_FILE):
    data = json.loads(Path(path).read_text())
    coefficients = [int(value) for value in data["coefficients"][str(hb_taps)]]
    if len(coefficients) != hb_taps:
        raise ModelError(f"{path}: set {hb_taps} has {len(coefficients)} taps")
    check_halfband(coefficients)
    return coefficients


# ----------------------------------------------------------------
# Channel datapath arithmetic
# ----------------------------------------------------------------
def signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


def branch_addresses(words, branch):
    """9-bit address of each word from index 2 on (newest sample in bits 8:6)."""
    codes = (words >> (3 * (3 - branch))) & 7
    return (codes[2:] << 6) | (codes[1:-1] << 3) | codes[:-2]


def folded_terms(fields, addresses):
    """fields: signed [256, 4]; returns the folded partial sums [n, 4]."""
    negate = (addresses >> 8) == 1
    index = np.where(negate, ~addresses & 0xFF, addresses & 0xFF)
    terms = fields[index]
    return np.where(negate[:, None], -terms, terms)


def group_sums(words, table):
    """S0..S3 of word i + 2, table signed [4, 256, 4]."""
    return sum(folded_terms(table[branch], branch_addresses(words, branch)) for branch in range(4))


def first_stage(words, table):
    """y1 of word i + 11 for words[0..n-1]."""
    words = np.asarray(words, dtype=np.int64)
    sums = group_sums(words, table)
    n = len(words)
    return sums[9:, 0] + sums[6:n - 5, 1] + sums[3:n - 8, 2] + sums[0:n - 11, 3]


def halfband(y1, coefficients):
    """y2 of y1 index i + taps - 1, full precision."""
    taps = len(coefficients)
    length = len(y1) - taps + 1
    y2 = np.zeros(max(length, 0), dtype=np.int64)
    for k, value in enumerate(coefficients):
        if value:
            y2 += value * y1[taps - 1 - k:taps - 1 - k + length]
    return y2


def round_saturate(y2):
    rounded = (np.asarray(y2, dtype=np.int64) + (1 << 20)) >> 21
    sample = np.clip(rounded, -32768, 32767)
    return sample, sample != rounded


# ----------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------
def xorshift_stream(seed, count):
    state = seed & 0xFFFFFFFF
    values = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values.append(state)
    return values


def modulator_words(spec, count):
    """[count, 4] words captured at clk_dsp edges 0..count-1, -1 where none is given."""
    words = np.full((count, CHANNELS), -1, dtype=np.int64)
    if spec["kind"] == "xorshift":
        for channel, seed in enumerate(spec["seed"]):
            words[:, channel] = np.array(xorshift_stream(seed, count), dtype=np.int64) & 0xFFF
    elif spec["kind"] == "list":
        given = np.array(spec["words"], dtype=np.int64).reshape(-1, CHANNELS)[:count]
        words[:len(given)] = given & 0xFFF
    else:
        raise ModelError(f"unknown mod kind {spec['kind']}")

    codes = spec.get("codes")
    if codes:
        mapping = np.array([codes[sample % len(codes)] for sample in range(8)], dtype=np.int64)
        known = words >= 0
        mapped = np.zeros_like(words)
        for k in range(4):
            mapped |= mapping[(words >> (3 * k)) & 7] << (3 * k)
        words = np.where(known, mapped, -1)
    return words


def ready_pattern(spec, count):
    if spec["kind"] == "always":
        return [True] * count
    if spec["kind"] == "xorshift":
        return [value % 100 < spec["percent"] for value in xorshift_stream(spec["seed"], count)]
    if spec["kind"] == "windows":
        ready = [True] * count
        for first, last in spec["low"]:
            for edge in range(max(first, 0), min(last, count)):
                ready[edge] = False
        return ready
    raise ModelError(f"unknown out_ready kind {spec['kind']}")


def bist_pins(steps, count):
    """Memory test pins sampled at clk_dsp edges 0..count-1, from (edge, en, wen, ren,
    clear, addr, data) steps that hold from their edge on."""
    pins = [(0, 0, 0, 0, 0, 0)] * count
    steps = sorted((list(step) for step in steps), key=lambda step: step[0])
    for number, step in enumerate(steps):
        last = steps[number + 1][0] if number + 1 < len(steps) else count
        value = tuple(int(item) for item in step[1:7])
        for edge in range(max(step[0], 0), min(last, count)):
            pins[edge] = value
    return pins


def background(data):
    nibble = data & 0xF
    return nibble * 0x1111


def edge_times(first, period, end):
    return list(range(first, end, period))


def pin_low(intervals, time):
    return any(start <= time < stop for start, stop in intervals)


def inside(windows, time):
    return any(start <= time < stop for start, stop in windows)


# ----------------------------------------------------------------
# Handshake commands
# ----------------------------------------------------------------
CMD_CTRL         = "ctrl"
CMD_SYNC         = "sync"
CMD_STATUS_READ  = "status_read"
CMD_STATUS_CLEAR = "status_clear"
CMD_TABLE_WRITE  = "table_write"
CMD_TABLE_READ   = "table_read"

SYNC_PENDING = 0
SYNC_SENT    = 1
SYNC_DONE    = 2


class Command:
    __slots__ = ("kind", "header", "value", "channels", "channel", "branch", "field", "address",
                 "fields", "lost", "sent", "start", "acknowledged", "done", "outcome", "refused")

    def __init__(self, kind, header=0, value=0, channels=0, channel=0, branch=0, field=0,
                 address=0, fields=(0, 0, 0, 0)):
        self.kind = kind
        self.header = header
        self.value = value
        self.channels = channels
        self.channel = channel
        self.branch = branch
        self.field = field
        self.address = address
        self.fields = fields
        self.lost = []
        self.sent = self.start = self.acknowledged = self.done = None
        self.outcome = None
        self.refused = False

    def record(self):
        return [self.kind, self.header, self.sent, self.start, self.acknowledged, self.done,
                self.outcome]


def reply_beat(kind, header, data):
    return (kind << 60) | ((header & 0x0FFFFFFF) << 32) | (data & 0xFFFFFFFF)


def sample_beat(samples):
    data = 0
    for channel, value in enumerate(samples):
        data |= (int(value) & 0xFFFF) << (16 * channel)
    return data


# ----------------------------------------------------------------
# Channel partition state
# ----------------------------------------------------------------
class Channel:
    def __init__(self, index):
        self.index = index
        self.fields = np.zeros((4, 256, 4), dtype=np.int64)
        self.written = np.zeros((4, 256, 4), dtype=bool)
        self.version = 0

        # table port register, macro output, read register, readback register
        self.port = None
        self.macro_out = None
        self.read_reg = None
        self.rdata = 0

        # last edge at which the datapath clock did not run or rst_n was low
        self.last_stale = -1
        self.last_access = -1 << 30

        # memory test fail flags, one per branch
        self.flags = 0

        # precomputed samples of the current live run
        self.chunk_first = None
        self.chunk_version = None
        self.chunk_samples = None
        self.chunk_saturated = None
        self.chunk_unwritten = None


# ----------------------------------------------------------------
# Block model
# ----------------------------------------------------------------
class LinnetModel:
    CHUNK = 4096

    def __init__(self, scenario, hb_coefficients=None, settle_count=None):
        self.scenario = scenario
        self.hb_taps = read_hb_taps()
        if hb_coefficients is None:
            hb_coefficients = scenario.get("hb_coeffs") or load_hb_coefficients(self.hb_taps)
        check_halfband(hb_coefficients)
        self.hb = list(hb_coefficients)
        self.hb_taps = len(self.hb)
        self.reach = LATENCY + (self.hb_taps - 1) + CHAIN_DELAY + HISTORY
        self.settle = (self.hb_taps + 21) // 2 if settle_count is None else settle_count
        self.id_value = ID_BASE | self.hb_taps

        end = scenario["end_ps"]
        self.dsp_times = edge_times(scenario["dsp_first_edge_ps"], scenario["dsp_period_ps"], end)
        self.fab_times = edge_times(scenario["fab_first_edge_ps"], scenario["fab_period_ps"], end)
        self.rst_dsp = [tuple(pair) for pair in scenario.get("rst_dsp", [])]
        self.rst_fab = [tuple(pair) for pair in scenario.get("rst_fab", [])]
        self.scan_mode = [tuple(pair) for pair in scenario.get("scan_mode", [])]
        self.mod = modulator_words(scenario["mod"], len(self.dsp_times))
        self.out_ready = ready_pattern(scenario.get("out_ready", {"kind": "always"}),
                                       len(self.fab_times))
        self.inbound = [(int(edge), int(word) & 0xFFFFFFFF)
                        for edge, word in scenario.get("inbound", [])]
        self.bist = bist_pins(scenario.get("bist", []), len(self.dsp_times))

        # reset synchronizers, all flops start in reset
        self.rd1 = self.rd2 = self.rd3 = self.fsd1 = self.fsd2 = self.dxr = 0
        self.dxr_history = [0, 0]
        self.rf1 = self.rf2 = self.dsf1 = self.dsf2 = self.fxr = 0
        self.last_x = self.last_fx = 0

        # clk_dsp side of the handshake
        self.rq1 = self.rq2 = self.rq_seen = 0
        self.ack_toggle = 0
        self.ack_status = 0
        self.ack_rdata = None
        self.ack_command = None

        # table command sequencer and its partition port registers
        self.sequence = None
        self.table_port = None

        # dsp_ctrl
        self.enable = 0
        self.mute = 0
        self.settle_count = [0] * CHANNELS
        self.phase = 0
        self.dsp_status = 0
        self.status_before = 0
        self.wptr = 0
        self.rs1 = self.rs2 = 0
        self.fifo = [None] * FIFO_DEPTH

        self.channels = [Channel(c) for c in range(CHANNELS)]

        # memory test: pin samples by edge (None while held in reset), fail pins,
        # the top's test mode register and its clk_fab synchronizer
        self.bist_samples = {}
        self.bist_fail = 0
        self.test_mode = 0
        self.fts1 = self.fts2 = self.fab_seen = 0
        self.bist_pending = {}
        self.fail_values = []
        self.test_edges = []
        self.bist_accesses = []

        # clk_fab side of the handshake
        self.req_toggle = 0
        self.payload = None
        self.as1 = self.as2 = self.ack_seen = 0
        self.busy = None
        self.sync_state = SYNC_PENDING

        # cfg_parser and cfg_regs
        self.parse_state = ("header",)
        self.waiting = None
        self.slot = None
        self.ctrl = CTRL_RESET
        self.fab_status = 0

        # FIFO read side and out_framer
        self.ws1 = self.ws2 = self.rptr = 0
        self.beat_valid = False
        self.beat_reply = 0
        self.beat_data = 0

        # stimulus progress and results
        self.in_index = 0
        self.last_accept = -1
        self.beats = []
        self.accepts = []
        self.write_edges = []
        self.live = []
        self.written_samples = []
        self.overflow_edges = []
        self.x_edges = []
        self.y_edges = []
        self.unreported_losses = []
        self.commands = []

        for name, intervals in (("rst_dsp", self.rst_dsp), ("rst_fab", self.rst_fab)):
            if not any(start <= 0 < stop for start, stop in intervals):
                raise ModelError(f"{name} must be asserted from time 0: the model starts in reset")

    # ------------------------------------------------------------
    # Edge loop
    # ------------------------------------------------------------
    def run(self):
        dsp_times, fab_times = self.dsp_times, self.fab_times
        d = f = 0
        while d < len(dsp_times) or f < len(fab_times):
            if f >= len(fab_times) or (d < len(dsp_times) and dsp_times[d] < fab_times[f]):
                self.dsp_edge(d, dsp_times[d])
                d += 1
            else:
                if d < len(dsp_times) and dsp_times[d] == fab_times[f]:
                    raise ModelError(f"clk_dsp edge {d} and clk_fab edge {f} coincide "
                                     f"at {fab_times[f]} ps")
                self.fab_edge(f, fab_times[f])
                f += 1
        return self.results()

    def results(self):
        return {
            "beats": self.beats,
            "accepts": self.accepts,
            "write_edges": self.write_edges,
            "live": self.live,
            "samples": self.written_samples,
            "overflow_edges": self.overflow_edges,
            "x_edges": self.x_edges,
            "y_edges": self.y_edges,
            "unreported_losses": self.unreported_losses,
            "commands": [command.record() for command in self.commands],
            "fail_values": self.fail_values,
            "test_edges": self.test_edges,
            "bist_accesses": self.bist_accesses,
            "status": self.fab_status | (self.dsp_status << 8),
            "hb_taps": self.hb_taps,
            "settle_count": self.settle,
            "latency_cycles": LATENCY,
            "dsp_edges": len(self.dsp_times),
            "fab_edges": len(self.fab_times),
        }

    # ------------------------------------------------------------
    # Synchronized resets
    # ------------------------------------------------------------
    # In scan mode the synchronizers are bypassed: dsp_rst_n and dsp_xrst_n
    # follow rst_dsp_n, fab_rst_n and fab_xrst_n follow rst_fab_n. The pins and
    # scan_mode never move at a clock edge, so their level at an edge is the
    # level on both sides of it.
    def dsp_rst_out(self, time):
        if inside(self.scan_mode, time):
            return 0 if pin_low(self.rst_dsp, time) else 1
        return self.rd3

    def dsp_x_out(self, time):
        if inside(self.scan_mode, time):
            return 0 if pin_low(self.rst_dsp, time) or pin_low(self.rst_fab, time) else 1
        return self.dxr

    def fab_rst_out(self, time):
        if inside(self.scan_mode, time):
            return 0 if pin_low(self.rst_fab, time) else 1
        return self.rf2

    def fab_x_out(self, time):
        if inside(self.scan_mode, time):
            return 0 if pin_low(self.rst_dsp, time) or pin_low(self.rst_fab, time) else 1
        return self.fxr

    # ------------------------------------------------------------
    # clk_dsp edge
    # ------------------------------------------------------------
    def dsp_edge(self, edge, time):
        # reset synchronizers
        pre_rst, pre_x = self.dsp_rst_out(time), self.dsp_x_out(time)
        self.rd1, self.rd2, self.rd3, self.fsd1, self.fsd2, self.dxr = (
            0 if pin_low(self.rst_dsp, time) else 1, self.rd1, self.rd2, self.fab_rst_out(time), self.fsd1,
            pre_rst & self.fsd2)
        post_rst, post_x = self.dsp_rst_out(time), self.dsp_x_out(time)

        # X is the edge after which the logic runs; a bypassed release between
        # edges counts as the edge before it
        if post_x and not pre_x:
            self.x_edges.append(edge)
        elif pre_x and not self.last_x:
            self.x_edges.append(edge - 1)
        self.last_x = post_x

        # clk_dsp logic is reset synchronously: it works normally at the edge at which its
        # reset falls. The write pointer and the acknowledge toggle clear two edges later.
        x_live = pre_x
        late_clear = not pre_x and not self.dxr_history[0]
        self.dxr_history = [self.dxr_history[1], pre_x]

        # handshake receive; the request synchronizer has no reset
        start = self.payload if self.rq2 != self.rq_seen else None
        if start is not None and pre_x:
            start.start = edge
        rq2_before = self.rq2
        self.rq1, self.rq2 = self.req_toggle, self.rq1
        if x_live:
            if start is not None:
                self.rq_seen = rq2_before
        else:
            self.rq_seen = 0

        # memory test pipeline
        self.bist_edge(edge, pre_rst)
        testing = self.in_test_mode(edge - 1)

        # table command sequencer, reset synchronously. A table command is refused at
        # its start in test mode, with no access, or refused in progress when bist_en
        # is sampled high before its acknowledge, with its accesses as they fall.
        port_before = self.table_port
        acknowledge = None
        if pre_x and pre_rst:
            sequence = self.sequence
            if start is not None and start.kind in (CMD_TABLE_WRITE, CMD_TABLE_READ):
                if sequence is not None:
                    raise ModelError(f"clk_dsp edge {edge}: table command while one is running")
                sequence = [start, 0]
            port = None
            if sequence is not None and sequence[1] == 0 and testing:
                sequence[0].refused = True
                acknowledge = (sequence[0], 0, None)
                sequence = None
            if sequence is not None and self.bist_en_at(edge):
                last = 4 if sequence[0].kind == CMD_TABLE_WRITE else 5
                if sequence[1] < last:
                    sequence[0].refused = True
            if sequence is not None:
                command, step = sequence
                if command.kind == CMD_TABLE_WRITE:
                    if step < 4:
                        port = ("write", command.channels, command.branch, step, command.address,
                                command.fields[step] & 0xFFFF, command)
                    if step == 4:
                        acknowledge = (command, 0, None)
                        sequence = None
                    else:
                        sequence = [command, step + 1]
                else:
                    if step == 0:
                        port = ("read", 1 << command.channel, command.branch, command.field,
                                command.address, 0, command)
                    if step == 5:
                        acknowledge = (command, 0, None if command.refused
                                       else self.channels[command.channel].rdata)
                        sequence = None
                    else:
                        sequence = [command, step + 1]
            self.sequence, self.table_port = sequence, port
        else:
            self.sequence, self.table_port = None, None

        # dsp_ctrl
        enable_before = self.enable
        if x_live:
            self.dsp_ctrl_edge(edge, start, pre_rst, testing)
            if start is not None and start.kind in (CMD_CTRL, CMD_SYNC, CMD_STATUS_CLEAR):
                acknowledge = (start, 0, None)
            if start is not None and start.kind == CMD_STATUS_READ:
                acknowledge = (start, self.status_before, None)
        else:
            self.enable = self.mute = 0
            self.settle_count = [0] * CHANNELS
            self.phase = 0
            self.dsp_status = 0
            self.rs1, self.rs2 = self.rptr, self.rs1
        if late_clear:
            self.wptr = 0

        # handshake acknowledge; its payload has no reset, because a completion seen by
        # clk_fab can outlive the clk_dsp side by two clk_fab edges
        if x_live:
            if acknowledge is not None:
                acknowledge[0].acknowledged = edge
                self.ack_toggle ^= 1
                self.ack_command, self.ack_status, self.ack_rdata = acknowledge
        if late_clear:
            self.ack_toggle = 0

        # partitions
        for channel in self.channels:
            self.partition_edge(channel, edge, port_before, enable_before, pre_rst, post_rst)

    # ------------------------------------------------------------
    # Memory test access
    # ------------------------------------------------------------
    def bist_en_at(self, edge):
        sample = self.bist_samples.get(edge)
        return sample is not None and sample[0] == 1

    def functional_allowed(self, edge):
        """A_MEN may be high at macro edge e only when bist_en was sampled low at the
        three edges that would carry a test access to edge e - 1, e and e + 1."""
        return not any(self.bist_en_at(edge - k) for k in (3, 4, 5))

    def bist_edge(self, edge, pre_rst):
        pins = self.bist[edge]
        self.bist_samples[edge] = pins if pre_rst else None
        self.bist_samples.pop(edge - BIST_HISTORY - 4, None)

        # fail pins from the flags as held before this edge
        before = 0
        for channel in self.channels:
            before |= channel.flags << (4 * channel.index)
        self.bist_fail = before if pre_rst else 0

        # test access at the macros, of the command sampled at s = edge - 4
        first = edge - BIST_ACCESS
        command = self.bist_samples.get(first)
        carried = (command is not None and (command[1] or command[2])
                   and all(self.bist_en_at(first + k) for k in (-1, 0, 1))
                   and all(self.bist_samples.get(first + k) is not None for k in range(0, 4)))
        # bist_wen with bist_ren is a write. The macro writes through, so its read
        # register takes the written word and the compare finds no mismatch.
        mismatch = [0] * CHANNELS
        if carried and pre_rst:
            _, write, read, _, address, data = command
            word = background(data)
            self.bist_accesses.append((edge, "write" if write else "read", address, data))
            for channel in self.channels:
                if write:
                    channel.fields[:, address, :] = signed16(word)
                    channel.written[:, address, :] = True
                    channel.version += 1
                    continue
                for branch in range(4):
                    if not channel.written[branch, address].all():
                        raise ModelError(f"clk_dsp edge {first}: memory test read of word "
                                         f"{address} of channel {channel.index} branch {branch}, "
                                         "which holds a field never written")
                    stored = channel.fields[branch, address] & 0xFFFF
                    if any(int(value) != word for value in stored):
                        mismatch[channel.index] |= 1 << branch
            self.bist_pending[edge - BIST_ACCESS + BIST_FLAG] = mismatch

        # fail flags, a read sampled with or after a clear is flagged after it
        flagged = self.bist_pending.pop(edge, [0] * CHANNELS)
        cleared = self.bist_samples.get(edge - BIST_FLAG)
        clear = cleared is not None and cleared[3] == 1
        for channel in self.channels:
            if not pre_rst:
                channel.flags = 0
                continue
            if clear:
                channel.flags = 0
            channel.flags |= flagged[channel.index]

        # datapath reads that the macros do not serve
        if not self.functional_allowed(edge):
            for channel in self.channels:
                channel.last_access = edge

        # top test mode register: any of the four pin samples before this edge high
        was = self.test_mode
        recent = any(self.bist_en_at(edge - k) for k in range(1, TEST_HOLD + 1))
        self.test_mode = int(pre_rst and recent)
        if self.test_mode and not was:
            self.test_edges.append(("enter", edge))
        elif was and not self.test_mode:
            self.test_edges.append(("leave", edge))
        self.fail_values.append(self.bist_fail)

    def in_test_mode(self, edge):
        """The clk_dsp side is in test mode after edge e when bist_en was sampled high at
        one of the edges e-4 to e."""
        return any(self.bist_en_at(edge - k) for k in range(0, TEST_HOLD + 1))

    def dsp_ctrl_edge(self, edge, start, partitions_running, muting=False):
        self.status_before = self.dsp_status

        events = 0

        # FIFO write
        write = self.phase == 1
        self.phase ^= 1
        if write:
            samples = [0] * CHANNELS
            live_mask = 0
            for c in range(CHANNELS):
                if (self.enable >> c) & 1 and not (self.mute >> c) & 1 and self.settle_count[c] == 0:
                    live_mask |= 1 << c
                    # the partitions' datapath is cleared just after rst_n falls, one edge
                    # before dsp_xrst_n, so a live channel writes zero at that edge
                    if not partitions_running:
                        continue
                    samples[c], saturated = self.live_sample(c, edge)
                    if saturated:
                        events |= 1 << (SAT_BASE + c)
            self.write_edges.append(edge)
            self.live.append(live_mask)
            if ((self.wptr - self.rs2) & 31) == FIFO_DEPTH:
                events |= OVERFLOW
                self.overflow_edges.append(edge)
                self.written_samples.append(None)
            else:
                self.fifo[self.wptr & 15] = tuple(samples)
                self.wptr = (self.wptr + 1) & 31
                self.written_samples.append(samples)
            for c in range(CHANNELS):
                if self.settle_count[c]:
                    self.settle_count[c] -= 1
        self.rs1, self.rs2 = self.rptr, self.rs1

        # commands taking effect at D
        clear = 0
        if start is not None and start.kind in (CMD_CTRL, CMD_SYNC):
            enable = start.value & 0xF
            mute = ((start.value >> 8) & 0xF) | (0xF if muting else 0)
            was_on = self.enable & ~self.mute & 0xF
            now_on = enable & ~mute & 0xF
            for c in range(CHANNELS):
                if (now_on >> c) & 1 and not (was_on >> c) & 1:
                    self.settle_count[c] = self.settle
            self.enable, self.mute = enable, mute
        if muting:
            self.mute = 0xF
        if start is not None and start.kind == CMD_STATUS_CLEAR:
            clear = start.value & 0xFF
        self.dsp_status = (self.dsp_status & ~clear) | events

    def partition_edge(self, channel, edge, port_before, enable_before, pre_rst, post_rst):
        c = channel.index
        if not ((enable_before >> c) & 1 and pre_rst and post_rst):
            channel.last_stale = edge

        # macro access from the port register; the partition drops it next to a change
        # of A_BIST_EN
        macro_out = None
        access = channel.port
        if access is not None and not self.functional_allowed(edge):
            if access[0] == "write":
                access[5].lost.append((c, access[1], access[3], access[2]))
            access = None
        if access is not None:
            kind, branch, field, address, data, command = access
            channel.last_access = edge
            if kind == "write":
                channel.fields[branch, address, field] = signed16(data)
                channel.written[branch, address, field] = True
                channel.version += 1
            else:
                value = None
                if channel.written[branch, address, field]:
                    value = int(channel.fields[branch, address, field]) & 0xFFFF
                macro_out = ("table", value)

        # read register and readback register
        if pre_rst and post_rst:
            if channel.read_reg is not None:
                channel.rdata = channel.read_reg[1]
            channel.read_reg = channel.macro_out
        else:
            channel.read_reg = None
            channel.rdata = 0
        channel.macro_out = macro_out

        # table port register, reset synchronously
        targeted = None
        if port_before is not None and (port_before[1] >> c) & 1:
            kind, _, branch, field, address, data, command = port_before
            targeted = (kind, branch, field, address, data, command)
        if pre_rst:
            channel.port = targeted
        else:
            channel.port = None
            if targeted is not None and targeted[0] == "write":
                targeted[5].lost.append((c, targeted[1], targeted[3], targeted[2]))

    # ------------------------------------------------------------
    # Live samples
    # ------------------------------------------------------------
    def live_sample(self, c, edge):
        channel = self.channels[c]
        oldest = edge - self.reach
        if channel.last_stale >= oldest:
            raise StaleWordError(
                f"channel {c} sample at write edge {edge} uses the word of edge {oldest}, "
                f"but its datapath clock or rst_n was off at edge {channel.last_stale}")
        if channel.last_access >= oldest + 3:
            raise ModelError(
                f"channel {c} sample at write edge {edge} uses a datapath read replaced by the "
                f"table access at edge {channel.last_access}")

        chunk_valid = (channel.chunk_first is not None
                       and channel.chunk_version == channel.version
                       and edge >= channel.chunk_first
                       and (edge - channel.chunk_first) % 2 == 0
                       and (edge - channel.chunk_first) // 2 < len(channel.chunk_samples))
        if not chunk_valid:
            self.compute_chunk(channel, edge)
        index = (edge - channel.chunk_first) // 2
        if channel.chunk_unwritten[index]:
            raise ModelError(f"channel {c} sample at write edge {edge} reads a table field "
                             "that was never written")
        return int(channel.chunk_samples[index]), bool(channel.chunk_saturated[index])

    def compute_chunk(self, channel, first):
        base = first - self.reach
        given = self.mod[base:, channel.index] >= 0
        known = len(given) if given.all() else int(np.argmin(given))
        count = min(self.CHUNK, (known - self.reach + LATENCY - 1) // 2 + 1)
        if count < 1:
            raise ModelError(f"channel {channel.index} needs the modulator word of edge "
                             f"{base + known}, which the scenario does not give")
        words = self.mod[base:first + 2 * (count - 1) - LATENCY + 1, channel.index]

        table = channel.fields
        y1 = first_stage(words, table)
        y2 = halfband(y1, self.hb)[0::2][:count]
        samples, saturated = round_saturate(y2)

        # unwritten fields feeding each sample
        unwritten_y1 = np.zeros(len(y1), dtype=bool)
        for branch in range(4):
            addresses = branch_addresses(words, branch)
            negate = (addresses >> 8) == 1
            index = np.where(negate, ~addresses & 0xFF, addresses & 0xFF)
            missing = ~channel.written[branch][index]
            n = len(words)
            unwritten_y1 |= (missing[9:, 0] | missing[6:n - 5, 1] | missing[3:n - 8, 2]
                             | missing[0:n - 11, 3])
        window = np.concatenate(([0], np.cumsum(unwritten_y1)))
        taps = self.hb_taps
        starts = np.arange(count) * 2
        unwritten = (window[starts + taps] - window[starts]) > 0

        channel.chunk_first = first
        channel.chunk_version = channel.version
        channel.chunk_samples = samples
        channel.chunk_saturated = saturated
        channel.chunk_unwritten = unwritten

    # ------------------------------------------------------------
    # clk_fab edge
    # ------------------------------------------------------------
    def fab_edge(self, edge, time):
        # reset synchronizers
        pre_frst, pre_fx = self.fab_rst_out(time), self.fab_x_out(time)
        self.rf1, self.rf2, self.dsf1, self.dsf2, self.fxr = (
            0 if pin_low(self.rst_fab, time) else 1, self.rf1, self.dsp_x_out(time), self.dsf1,
            pre_frst & self.dsf2)
        post_frst, post_fx = self.fab_rst_out(time), self.fab_x_out(time)
        if post_fx and not pre_fx:
            self.y_edges.append(edge)
        elif pre_fx and not self.last_fx:
            self.y_edges.append(edge - 1)
        self.last_fx = post_fx
        fx_live = pre_fx and post_fx

        # inbound word
        ready = (pre_frst and pre_fx and self.waiting is None and self.sync_state == SYNC_DONE
                 and self.slot is None)
        word = None
        if self.in_index < len(self.inbound):
            earliest, value = self.inbound[self.in_index]
            if edge >= earliest and edge > self.last_accept and ready:
                word = value
                self.in_index += 1
                self.last_accept = edge
                self.accepts.append(edge)

        # outbound beat
        accepted = self.beat_valid and self.out_ready[edge]
        if accepted:
            self.beats.append([edge, self.beat_reply, self.beat_data])

        # completion and FIFO state as seen before the edge
        completion = None
        if pre_fx and self.busy is not None and self.as2 != self.ack_seen:
            completion = self.busy
        nonempty = pre_fx and self.ws2 != self.rptr

        # out_framer, from the reply slot as held before the edge
        took_sample = False
        took_reply = False
        if pre_frst and (not self.beat_valid or accepted):
            if nonempty:
                self.beat_valid, self.beat_reply = True, 0
                self.beat_data = sample_beat(self.fifo[self.rptr & 15])
                took_sample = True
            elif self.slot is not None:
                self.beat_valid, self.beat_reply = True, 1
                self.beat_data = reply_beat(*self.slot)
                took_reply = True
            else:
                self.beat_valid = False

        # cfg_parser and cfg_regs; the parser only loads an empty slot
        send = None
        testing = self.fts2
        if pre_frst:
            send, loaded = self.parser_edge(edge, word, completion, pre_fx, testing)
            if send is not None:
                self.commands.append(send)
            if loaded is not None:
                if self.slot is not None:
                    raise ModelError(f"clk_fab edge {edge}: reply slot loaded while full")
                self.slot = loaded
            elif took_reply:
                self.slot = None
        if pre_frst and post_frst:
            self.fts1, self.fts2 = self.test_mode, self.fts1
            self.fab_seen = testing
        if not post_frst:
            self.fab_seen = 0
            self.parse_state = ("header",)
            self.waiting = None
            self.slot = None
            self.ctrl = CTRL_RESET
            self.fab_status = 0
            self.beat_valid = False
            self.fts1 = self.fts2 = 0

        # clk_fab side of the handshake and FIFO read side
        if fx_live:
            as2_before = self.as2
            self.as1, self.as2 = self.ack_toggle, self.as1
            if completion is not None:
                completion.done = edge
                completion.outcome = completion.outcome or "done"
                self.ack_seen = as2_before
                if completion.kind == CMD_SYNC:
                    self.sync_state = SYNC_DONE
                self.busy = None
            if send is not None:
                send.sent = edge
                self.req_toggle ^= 1
                self.payload = send
                self.busy = send
            elif self.sync_state == SYNC_PENDING:
                self.payload = Command(CMD_SYNC, value=self.ctrl)
                self.payload.sent = edge
                self.commands.append(self.payload)
                self.req_toggle ^= 1
                self.busy = self.payload
                self.sync_state = SYNC_SENT
            self.ws1, self.ws2 = self.wptr, self.ws1
            if took_sample:
                self.rptr = (self.rptr + 1) & 31
        else:
            self.req_toggle = 0
            self.as1 = self.as2 = self.ack_seen = 0
            self.busy = None
            self.sync_state = SYNC_PENDING
            self.ws1 = self.ws2 = self.rptr = 0

    def parser_edge(self, edge, word, completion, pre_fx, testing=0):
        send = None
        slot = None
        events = 0
        clear = 0
        waiting = self.waiting
        ctrl_before = self.ctrl

        # completion seen at G
        if completion is not None and completion is waiting:
            if completion.kind == CMD_STATUS_READ:
                data = (self.fab_status & 0xFF) | ((self.ack_status & 0xFF) << 8)
                slot = (REPLY_REGISTER, completion.header, data)
            elif completion.refused:
                events |= TEST_REFUSED
                if completion.kind == CMD_TABLE_READ:
                    slot = (REPLY_ERROR, completion.header, 0)
            elif completion.kind == CMD_TABLE_READ:
                if self.ack_rdata is None:
                    raise ModelError(f"clk_fab edge {edge}: table readback of a field "
                                     "that was never written")
                slot = (REPLY_TABLE, completion.header, self.ack_rdata & 0xFFFF)
            if completion.lost:
                for lost in completion.lost:
                    self.unreported_losses.append([edge] + list(lost))
            waiting = None

        # cut-off by a reset of the clk_dsp side
        if waiting is not None and not pre_fx:
            waiting.done = edge
            waiting.outcome = "cut off"
            if waiting.kind == CMD_TABLE_WRITE:
                events |= WR_LOST
            elif waiting.kind in (CMD_TABLE_READ, CMD_STATUS_READ):
                events |= RD_ABORT
                slot = (REPLY_ERROR, waiting.header, 0)
            waiting = None

        # accepted word
        if word is not None:
            state = self.parse_state
            if state[0] == "header":
                opcode = word >> 28
                address = word & 0xFF
                if opcode == 0x1:
                    self.parse_state = ("write_data", word)
                elif opcode == 0x2:
                    if address == 0x00:
                        slot = (REPLY_REGISTER, word, self.id_value)
                    elif address == 0x04:
                        slot = (REPLY_REGISTER, word, ctrl_before)
                    elif address == 0x08:
                        send = Command(CMD_STATUS_READ, header=word)
                    else:
                        slot = (REPLY_ERROR, word, 0)
                        events |= BAD_ADDR
                elif opcode == 0x3:
                    count = ((word >> 16) & 0xFF) + 1
                    mask = (ctrl_before >> 8) & 0xF
                    if mask:
                        self.parse_state = ("load", mask, (word >> 24) & 3, count, address, None)
                    else:
                        events |= LOAD_NONE
                        self.parse_state = ("drop", 2 * count)
                elif opcode == 0x4:
                    channel = (word >> 26) & 3
                    if (ctrl_before >> (8 + channel)) & 1:
                        send = Command(CMD_TABLE_READ, header=word, channel=channel,
                                       branch=(word >> 24) & 3, field=(word >> 22) & 3,
                                       address=address)
                    else:
                        slot = (REPLY_ERROR, word, 0)
                        events |= RD_LIVE
                else:
                    events |= BAD_PKT
            elif state[0] == "write_data":
                address = state[1] & 0xFF
                if address == 0x04:
                    self.ctrl = (word & 0x0F0F) | (0xF00 if testing else 0)
                    send = Command(CMD_CTRL, header=state[1], value=self.ctrl)
                elif address == 0x08:
                    clear = word & 0xFF
                    send = Command(CMD_STATUS_CLEAR, header=state[1], value=(word >> 8) & 0xFF)
                else:
                    events |= BAD_ADDR
                self.parse_state = ("header",)
            elif state[0] == "load":
                _, mask, branch, count, address, first = state
                if first is None:
                    self.parse_state = ("load", mask, branch, count, address, word)
                else:
                    fields = (first & 0xFFFF, first >> 16, word & 0xFFFF, word >> 16)
                    send = Command(CMD_TABLE_WRITE, channels=mask, branch=branch,
                                   address=address, fields=fields)
                    if count == 1:
                        self.parse_state = ("header",)
                    else:
                        self.parse_state = ("load", mask, branch, count - 1, (address + 1) & 0xFF,
                                            None)
            elif state[0] == "drop":
                remaining = state[1] - 1
                self.parse_state = ("drop", remaining) if remaining else ("header",)

        # test mode first seen by clk_fab
        if testing and not self.fab_seen:
            self.ctrl |= 0xF00
            events |= TABLES_LOST

        if send is not None:
            waiting = send
        self.waiting = waiting
        self.fab_status = (self.fab_status & ~clear) | events
        return send, slot


# ----------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------
def simulate(scenario, hb_coefficients=None, settle_count=None):
    return LinnetModel(scenario, hb_coefficients, settle_count).run()
