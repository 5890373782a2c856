#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Stimulus and expected results of the testbench runs
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import wcp_model as wm  # noqa: E402

# ----------------------------------------------------------------------------
# Command codes, as decoded by tb/noctule_wcp_tb.sv
# ----------------------------------------------------------------------------

OP_SRS = 0x01
OP_REQ = 0x02
OP_WAIT_SRS = 0x03
OP_WAIT_REQ = 0x04
OP_WAIT_PRED = 0x05
OP_WRITE = 0x06
OP_READ = 0x07
OP_POLL = 0x08
OP_WAIT_CYCLES = 0x09
OP_RESET = 0x0A
OP_WAIT_RESET = 0x0B
OP_MODE = 0x0C
OP_PRED_HOLD = 0x0D
OP_REFRESH_WAIT = 0x0E
OP_B2B_START = 0x0F
OP_RATE_START = 0x10
OP_RATE_STOP = 0x11
OP_PRINT = 0x12
OP_SRS_PENDING = 0x13
OP_JUNK = 0x14
OP_CLEAR_RACE = 0x15
OP_READ_WRITE = 0x16
OP_END = 0xFF

MODE_SRS_GAP_PERCENT = 1
MODE_SRS_GAP_MAX = 2
MODE_REQ_GAP_PERCENT = 3
MODE_REQ_GAP_MAX = 4
MODE_PRED_READY_PERCENT = 5
MODE_AXIL_DELAY_PERCENT = 6
MODE_PROBES = 7

TIME_QUIET = 0
TIME_SINGLE = 1
TIME_B2B = 2
TIME_B2B_LAST = 3

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID = 0x000
CONFIG = 0x004
LOAD = 0x008
STATUS = 0x00C
COMMAND = 0x010
DROP_COUNT = 0x014
NOWEIGHTS_COUNT = 0x018
REFRESH_COUNT = 0x01C
USER_STATE = 0x020
LATENCY = 0x024

ID_VALUE = 0x57435031
ALL = 0xFFFFFFFF

CORE_RESET_MIN = 4
AXIL_RESET_MIN = 2

TESTS = ["workload", "resets", "reset_phases", "occasion_faults", "config_live",
         "no_weights", "commit_during_predict", "full_scale", "status_clear",
         "backpressure", "registers"]


# ----------------------------------------------------------------------------
# Channel source
# ----------------------------------------------------------------------------

class Channel:
    """Gauss-Markov channel per user, group and beam, so that weights mean something."""

    def __init__(self, rng, amplitude, rho):
        self.rng = rng
        self.amplitude = amplitude
        self.rho = rho
        self.turn = cmath.exp(1j * rng.uniform(-0.3, 0.3))
        self.state = [[self.draw() for _ in range(wm.BEAMS)] for _ in range(wm.GROUPS)]

    def draw(self):
        return complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1)) / math.sqrt(2)

    def occasion(self):
        beats = []
        spread = math.sqrt(1 - self.rho * self.rho)
        for g in range(wm.GROUPS):
            row = []
            for b in range(wm.BEAMS):
                h = self.rho * self.turn * self.state[g][b] + spread * self.draw()
                self.state[g][b] = h
                row.append((wm.sat(round(self.amplitude * h.real), 16),
                            wm.sat(round(self.amplitude * h.imag), 16)))
            beats.append(row)
        return beats


# ----------------------------------------------------------------------------
# One run: commands for the bench, expected beats, the model behind both
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(f"{name}:{seed}")
        self.model = wm.WcpModel()
        self.words = []
        self.expected = []
        self.requests = 0
        self.refreshed_at = [0] * wm.USERS
        self.open_requests = set()
        self.unconfirmed = set()
        self.deferred = set()
        self.commit_free = [False] * wm.USERS
        self.refresh_free = {}
        self.channels = [Channel(self.rng, self.rng.choice([1500, 3000, 6000]),
                                 self.rng.uniform(0.7, 0.97)) for _ in range(wm.USERS)]

    # -- raw commands --------------------------------------------------------

    def command(self, op, arg=0, data=0):
        self.words.append((op << 152) | ((arg & 0xFFFFFF) << 128) | (data & ((1 << 128) - 1)))

    def print(self, text):
        raw = text.encode("ascii")[:16]
        self.command(OP_PRINT, 0, int.from_bytes(raw.rjust(16, b"\0"), "big"))

    def mode(self, knob, value):
        self.command(OP_MODE, knob, value)

    def wait_cycles(self, count):
        self.command(OP_WAIT_CYCLES, 0, count)

    def wait_srs(self):
        self.command(OP_WAIT_SRS)

    def wait_requests(self):
        self.command(OP_WAIT_REQ)
        self.open_requests.clear()

    def wait_predictions(self):
        self.command(OP_WAIT_PRED)
        self.open_requests.clear()

    def settle(self):
        self.wait_srs()
        self.wait_predictions()
        self.refresh_wait_all()

    # -- SRS -----------------------------------------------------------------

    # A request must be accepted before a commit of its user, and a commit
    # must be refreshed before a request of its user, or the order at the
    # ports is not the model's.
    def beat(self, user, group, beams, last, refresh=True):
        if user in self.open_requests:
            self.wait_requests()
        self.command(OP_SRS, (int(last) << 6) | (user << 4) | group, wm.pack_beams(beams))
        result = self.model.beat(user, group, beams, last)
        if result == "commit":
            # The engine is free at this commit when the end of every
            # earlier refresh has been waited for before these beats.
            self.commit_free[user] = not self.unconfirmed
            self.unconfirmed.add(user)
            if refresh:
                self.refresh(user)
            else:
                self.deferred.add(user)
        return result

    def occasion(self, user, beats=None, order=None, refresh=True):
        if beats is None:
            beats = self.channels[user].occasion()
        if order is None:
            order = list(range(wm.GROUPS))
        result = None
        for n, g in enumerate(order):
            result = self.beat(user, g, beats[g], n == len(order) - 1, refresh)
        return result

    def drop_beat(self, user, group=0):
        beams = [(self.rng.randint(-9000, 9000), self.rng.randint(-9000, 9000)) for _ in range(wm.BEAMS)]
        assert self.beat(user, group, beams, True) == "drop"

    # -- requests ------------------------------------------------------------

    def request(self, user):
        if user in self.unconfirmed:
            if user in self.deferred:
                raise RuntimeError(f"{self.name}: request of user {user} before its refresh is modelled")
            self.refresh_wait(user)
        self.open_requests.add(user)
        beats, zeros = self.model.predict(user)
        for g, beams in enumerate(beats):
            tuser = (user << 4) | g
            self.expected.append(wm.pack_beams(beams) | (tuser << 128) | (int(g == 15) << 136)
                                 | (int(zeros) << 137))
        self.command(OP_REQ, user, self.requests)
        self.requests += 1

    # -- refresh -------------------------------------------------------------

    def refresh(self, user):
        self.model.refresh(user)
        self.deferred.discard(user)
        self.refreshed_at[user] = self.model.refresh_count
        self.refresh_free[self.model.refresh_count] = self.commit_free[user]

    # A timed refresh counts as single when it started with the engine
    # free, and as back to back otherwise.
    def refresh_wait(self, user, timed=False, count=None, last_of_four=False):
        if count is None:
            count = self.refreshed_at[user]
        kind = TIME_QUIET
        if last_of_four:
            kind = TIME_B2B_LAST
        elif timed:
            kind = TIME_SINGLE if self.refresh_free.get(count, False) else TIME_B2B
        self.command(OP_REFRESH_WAIT, (kind << 4) | user, count)
        for u in list(self.unconfirmed):
            if u not in self.deferred and self.refreshed_at[u] <= count:
                self.unconfirmed.discard(u)

    def refresh_wait_all(self):
        self.refresh_wait(0, count=self.model.refresh_count)

    # -- registers -----------------------------------------------------------

    def write(self, addr, value, strb=0xF):
        self.command(OP_WRITE, addr, (strb << 32) | (value & ALL))
        if addr == CONFIG:
            self.model.write_k(value & 7)
        elif addr == LOAD:
            self.model.write_load(value)
        elif addr == STATUS:
            self.model.status &= ~value & 0x1F
        elif addr == COMMAND and value & 1:
            self.clear_counters()

    def clear_counters(self):
        self.model.drop_count = 0
        self.model.noweights_count = 0
        self.model.refresh_count = 0
        self.refreshed_at = [0] * wm.USERS
        self.refresh_free.clear()

    def read(self, addr, value=None, mask=ALL, other=None):
        if value is None:
            value = self.register(addr)
        data = (mask << 32) | (value & ALL)
        if other is not None:
            data |= ((other & ALL) << 64) | (1 << 96)
        self.command(OP_READ, addr, data)

    def poll(self, addr, value, mask=ALL):
        self.command(OP_POLL, addr, (mask << 32) | value)

    def user_state(self):
        m = self.model
        word = 0
        for u in range(wm.USERS):
            byte = (m.depth[u] | (int(m.cov_valid[u]) << 3) | (int(m.weights_valid[u]) << 4)
                    | (m.bank[u] << 5))
            word |= byte << (8 * u)
        return word

    def register(self, addr):
        m = self.model
        values = {ID: ID_VALUE, CONFIG: m.k, LOAD: m.load, STATUS: m.status, COMMAND: 0,
                  DROP_COUNT: m.drop_count, NOWEIGHTS_COUNT: m.noweights_count,
                  REFRESH_COUNT: m.refresh_count, USER_STATE: self.user_state()}
        return values[addr]

    def check_state(self):
        for addr in (CONFIG, LOAD, STATUS, DROP_COUNT, NOWEIGHTS_COUNT, REFRESH_COUNT, USER_STATE):
            self.read(addr)

    # -- resets --------------------------------------------------------------

    def reset(self, core=CORE_RESET_MIN, axil=AXIL_RESET_MIN, core_delay=0, axil_delay=0,
              background=False):
        data = core | (axil << 16) | (core_delay << 32) | (axil_delay << 48) | (int(background) << 64)
        self.command(OP_RESET, 0, data)
        if core:
            self.model.reset_core()
            self.refreshed_at = [0] * wm.USERS
            self.refresh_free.clear()
            self.open_requests.clear()
            self.unconfirmed.clear()
            self.deferred.clear()
        if axil:
            self.model.reset_axil()

    def wait_reset(self):
        self.command(OP_WAIT_RESET)

    def start(self):
        self.reset()
        self.read(ID)
        self.check_state()

    # -- output --------------------------------------------------------------

    def save(self, folder):
        self.command(OP_END)
        stem = folder / f"{self.name}_s{self.seed}"
        banner = f"// tests/gen_cases.py: {self.name} seed {self.seed}\n"
        with open(f"{stem}.cmd.hex", "w") as out:
            out.write(banner)
            for word in self.words:
                out.write(f"{word:040x}\n")
        with open(f"{stem}.exp.hex", "w") as out:
            out.write(banner)
            for word in self.expected:
                out.write(f"{word:036x}\n")
        return len(self.words), len(self.expected) // 16


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def prime(case, users, occasions=1, timed=False):
    for _ in range(occasions):
        for u in users:
            case.occasion(u)
            case.refresh_wait(u, timed)


def workload(case):
    case.start()
    case.mode(MODE_SRS_GAP_PERCENT, 20)
    case.mode(MODE_SRS_GAP_MAX, 6)
    case.mode(MODE_REQ_GAP_PERCENT, 30)
    case.mode(MODE_REQ_GAP_MAX, 40)
    case.mode(MODE_PRED_READY_PERCENT, 90)

    # each user alone on a free engine
    case.print("single users")
    prime(case, range(4), 1, timed=True)

    # two users take SRS bursts while the other two are predicted
    for round_index in range(6):
        case.print(f"round {round_index}")
        updating = [0, 1] if round_index % 2 == 0 else [2, 3]
        others = [u for u in range(4) if u not in updating]
        case.mode(MODE_SRS_GAP_PERCENT, 0 if round_index % 3 == 0 else 25)
        for _ in range(8):
            case.request(case.rng.choice(others))
        for u in updating:
            case.occasion(u)
        case.refresh_wait(updating[0], timed=True)
        case.refresh_wait(updating[1], timed=True)
        case.wait_srs()
        case.wait_predictions()

    # four users back to back, each predicted as soon as it is refreshed
    case.print("back to back")
    case.mode(MODE_SRS_GAP_PERCENT, 0)
    case.command(OP_B2B_START, 0)
    for u in range(4):
        case.occasion(u)
    for u in range(4):
        case.refresh_wait(u, timed=True, last_of_four=(u == 3))
        case.request(u)
    case.wait_predictions()

    # spaced commits, each user queued while the next one commits
    case.print("queued users")
    for order in ([3, 2, 1, 0], [0, 1, 2, 3]):
        for u in order:
            case.occasion(u)
            case.wait_srs()
            case.wait_cycles(300)
        for u in order:
            case.refresh_wait(u, timed=True)
        case.request(order[-1])
    case.wait_predictions()

    # prediction rate with the stream always ready
    case.print("prediction rate")
    case.mode(MODE_PRED_READY_PERCENT, 100)
    case.mode(MODE_REQ_GAP_PERCENT, 0)
    case.command(OP_RATE_START)
    for u in [0, 1, 2, 3, 2, 0]:
        case.request(u)
    case.wait_predictions()
    case.command(OP_RATE_STOP)
    case.check_state()


def resets(case):
    # no reset at time zero: random traffic into whatever state the design has
    case.mode(MODE_PROBES, 1)
    case.command(OP_JUNK, 0, 80)

    case.print("both minimum")
    case.reset()
    case.drop_beat(2, 5)
    case.request(1)
    case.read(ID)
    case.wait_predictions()
    case.wait_srs()
    case.check_state()
    for u in range(4):
        case.read(LATENCY + 4 * u, 0)
    prime(case, [0, 1, 3], 2)
    for u in [0, 1, 3, 2]:
        case.request(u)
    case.wait_predictions()
    case.check_state()

    # core alone, with an occasion arriving, a refresh running and predictions out
    case.print("core alone")
    case.write(CONFIG, 3)
    case.write(LOAD, 0x200)
    case.mode(MODE_PRED_READY_PERCENT, 60)
    for u in [0, 1, 0, 1]:
        case.request(u)
    case.occasion(3)
    partial = case.channels[2].occasion()
    for g in range(8):
        case.beat(2, g, partial[g], False)
    case.wait_cycles(700)
    case.reset(core=CORE_RESET_MIN, axil=0)
    case.request(0)
    case.occasion(1)
    case.read(USER_STATE, 0, 0)
    case.wait_predictions()
    case.refresh_wait(1)
    case.check_state()
    case.occasion(0)
    case.refresh_wait(0)
    case.request(0)
    case.request(1)
    case.wait_predictions()
    case.check_state()

    # AXI4-Lite alone, with a read cut, a refresh running and a prediction out
    case.print("axil alone")
    case.write(CONFIG, 6)
    case.write(LOAD, 0x40)
    case.request(0)
    case.request(1)
    case.occasion(3)
    case.wait_srs()
    case.wait_cycles(60)
    case.reset(core=0, axil=AXIL_RESET_MIN, axil_delay=1, background=True)
    case.read(STATUS, 0, 0)
    case.wait_reset()
    case.read(ID)
    case.read(CONFIG)
    case.read(LOAD)
    case.wait_predictions()
    case.refresh_wait(3)
    case.check_state()
    case.occasion(2)
    case.refresh_wait(2)
    for u in range(4):
        case.request(u)
    case.wait_predictions()

    # both at their minimum from a running state, the core one clk later
    case.print("both offset")
    case.occasion(1)
    case.request(3)
    case.wait_cycles(40)
    case.reset(core=CORE_RESET_MIN, axil=AXIL_RESET_MIN, core_delay=1)
    case.request(2)
    case.drop_beat(0, 3)
    case.read(STATUS, 0, 0)
    case.wait_predictions()
    case.wait_srs()
    case.check_state()
    prime(case, [2], 2)
    case.request(2)
    case.wait_predictions()
    case.check_state()

    # core alone in each phase of a refresh
    case.print("core in refresh")
    for offset in (300, 1400, 2200, 3000, 3180):
        case.occasion(0)
        case.wait_srs()
        case.wait_cycles(offset)
        case.reset(core=CORE_RESET_MIN, axil=0)
        case.occasion(0)
        case.refresh_wait(0, timed=True)
        case.request(0)
        case.wait_predictions()
        case.check_state()


def reset_phases(case):
    case.start()
    case.mode(MODE_PROBES, 1)
    transfers = ["config", "status", "command", "read"]
    kinds = ([("core", d, 0) for d in range(8)] + [("axil", 0, d) for d in range(4)]
             + [("both", d, d // 2) for d in range(8)])
    for transfer in transfers:
        case.print(f"during {transfer}")
        for kind, core_delay, axil_delay in kinds:
            # some events, so that a false clear would show
            case.drop_beat(case.rng.randrange(4), case.rng.randrange(16))
            case.request(case.rng.randrange(4))
            case.wait_predictions()
            case.wait_srs()
            before = dict(status=case.model.status, drop=case.model.drop_count,
                          noweights=case.model.noweights_count)
            core = CORE_RESET_MIN if kind in ("core", "both") else 0
            axil = AXIL_RESET_MIN if kind in ("axil", "both") else 0
            case.reset(core=core, axil=axil, core_delay=core_delay, axil_delay=axil_delay,
                       background=True)
            k_new = case.rng.choice([2, 3, 5, 6])
            if transfer == "config":
                case.command(OP_WRITE, CONFIG, (0xF << 32) | k_new)
                if not axil:
                    case.model.write_k(k_new)
            elif transfer == "status":
                case.command(OP_WRITE, STATUS, (0xF << 32) | 0x1)
            elif transfer == "command":
                case.command(OP_WRITE, COMMAND, (0xF << 32) | 0x1)
            else:
                case.read(REFRESH_COUNT, 0, 0)
            case.wait_reset()
            case.wait_predictions()
            if core:
                case.check_state()
            else:
                # the command may have acted before the reset or been cut by it
                case.read(CONFIG)
                case.read(LOAD)
                status_after = before["status"] & ~1 if transfer == "status" else None
                case.read(STATUS, before["status"], other=status_after)
                zero = 0 if transfer == "command" else None
                case.read(DROP_COUNT, before["drop"], other=zero)
                case.read(NOWEIGHTS_COUNT, before["noweights"], other=zero)
                case.read(USER_STATE)
                case.write(STATUS, 0x1F)
                case.write(COMMAND, 1)
                case.check_state()
            case.request(case.rng.randrange(4))
            case.wait_predictions()

    case.print("working after")
    prime(case, [0, 1], 2)
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()


def occasion_faults(case):
    case.start()
    case.mode(MODE_SRS_GAP_PERCENT, 30)
    case.mode(MODE_SRS_GAP_MAX, 5)
    prime(case, range(4), 1)

    case.print("missing group")
    beats = case.channels[0].occasion()
    order = [g for g in range(16) if g != 5]
    assert case.occasion(0, beats, order) == "drop"
    case.settle()
    case.check_state()
    case.request(0)

    case.print("repeated group")
    beats = case.channels[0].occasion()
    order = [g for g in range(16) if g != 12]
    order.insert(10, 9)
    assert case.occasion(0, beats, order) == "drop"
    case.settle()
    case.check_state()

    case.print("repeat then full")
    beats = case.channels[0].occasion()
    for g in range(16):
        case.beat(0, g, beats[g], False)
    assert case.beat(0, 3, case.channels[0].occasion()[3], True) == "commit"
    case.refresh_wait(0)
    case.check_state()
    case.request(0)

    case.print("out of order")
    order = list(range(16))
    case.rng.shuffle(order)
    assert case.occasion(1, None, order) == "commit"
    case.refresh_wait(1)
    case.request(1)
    case.wait_predictions()

    case.print("interleaved")
    a = case.channels[2].occasion()
    b = case.channels[3].occasion()
    for g in range(16):
        case.beat(2, g, a[g], g == 15)
        case.beat(3, 15 - g, b[15 - g], g == 15)
        if g == 7:
            case.drop_beat(1, 4)
    case.settle()
    case.check_state()
    for u in [2, 3, 1]:
        case.request(u)

    case.print("abandoned")
    beats = case.channels[1].occasion()
    for g in range(7):
        case.beat(1, g, beats[g], False)
    assert case.occasion(1) == "commit"
    case.settle()
    case.check_state()
    case.drop_beat(1, 0)
    case.request(1)
    case.wait_predictions()

    case.print("core reset mid")
    for u in range(3):
        case.occasion(u)
    beats = case.channels[3].occasion()
    for g in range(7):
        case.beat(3, g, beats[g], False)
    case.wait_srs()
    case.reset(core=CORE_RESET_MIN, axil=0)
    for g in range(7, 16):
        case.beat(3, g, beats[g], g == 15)
    case.settle()
    case.check_state()
    prime(case, [3, 0], 2)
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()


def config_live(case):
    case.start()
    prime(case, range(4), 2)

    case.print("write in refresh")
    case.occasion(0)
    case.wait_srs()
    case.wait_cycles(100)
    case.write(CONFIG, 2)
    case.write(LOAD, 5000)
    case.read(USER_STATE, 1 << 6, 1 << 6)
    case.refresh_wait(0)
    case.occasion(1)
    case.refresh_wait(1)
    for u in [0, 1]:
        case.request(u)
    case.wait_predictions()
    case.check_state()

    case.print("axil reset in refresh")
    case.occasion(2)
    case.wait_srs()
    case.wait_cycles(100)
    case.reset(core=0, axil=AXIL_RESET_MIN)
    case.read(USER_STATE, 1 << 22, 1 << 22)
    case.read(CONFIG)
    case.read(LOAD)
    case.refresh_wait(2)
    case.occasion(3)
    case.refresh_wait(3)
    for u in [2, 3]:
        case.request(u)
    case.wait_predictions()
    case.check_state()

    case.print("write with queue")
    case.write(CONFIG, 6)
    case.write(LOAD, 30)
    case.occasion(0)
    case.occasion(1, refresh=False)
    case.wait_srs()
    case.wait_cycles(100)
    case.write(CONFIG, 3)
    case.write(LOAD, 0x1234)
    case.read(USER_STATE, 0x4040, 0x4040)
    case.refresh(1)
    case.refresh_wait(1)
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()


def no_weights(case):
    case.start()
    case.mode(MODE_PRED_READY_PERCENT, 70)
    case.print("before refresh")
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()

    case.print("one user")
    case.request(1)
    case.wait_requests()
    case.occasion(1)
    case.wait_srs()
    for u in [0, 2, 3]:
        case.request(u)
    case.refresh_wait(1)
    case.wait_predictions()
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()

    # zero beats at full rate, with the stream always ready
    case.print("after core reset")
    case.reset(core=CORE_RESET_MIN, axil=0)
    case.mode(MODE_PRED_READY_PERCENT, 100)
    case.request(1)
    case.request(2)
    case.wait_predictions()
    case.mode(MODE_PRED_READY_PERCENT, 70)
    case.check_state()
    prime(case, [2], 2)
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()


def commit_during_predict(case):
    case.start()
    case.print("history")
    for _ in range(5):
        case.occasion(2)
    for _ in range(2):
        case.occasion(1)
    case.refresh_wait_all()
    case.check_state()

    # one commit while a stalled prediction of the same user is out
    case.print("one commit")
    case.command(OP_PRED_HOLD, 0, 3)
    case.request(2)
    case.wait_requests()
    case.occasion(2)
    case.refresh_wait(2)
    case.wait_cycles(200)
    case.command(OP_PRED_HOLD, 0, ALL)
    case.wait_predictions()
    case.request(2)
    case.wait_predictions()

    # three occasions offered while the prediction holds: the first two go
    # to free slots, the third must wait for the prediction to end
    case.print("three offered")
    case.command(OP_PRED_HOLD, 0, 1)
    case.request(2)
    case.wait_requests()
    count = case.model.refresh_count
    for _ in range(3):
        case.occasion(2)
    case.refresh_wait(2, count=count + 1)
    case.wait_cycles(9000)
    case.read(REFRESH_COUNT, count + 1)
    case.command(OP_SRS_PENDING, 0, 12)
    case.command(OP_PRED_HOLD, 0, ALL)
    case.wait_predictions()
    case.settle()
    case.check_state()
    for u in [2, 1, 2]:
        case.request(u)
    case.wait_predictions()

    # long back-pressure on another user while this one commits twice
    case.print("other user")
    case.command(OP_PRED_HOLD, 0, 5)
    case.request(1)
    case.wait_requests()
    case.occasion(2)
    case.occasion(2)
    case.refresh_wait(2)
    case.command(OP_PRED_HOLD, 0, ALL)
    case.wait_predictions()
    case.request(2)
    case.wait_predictions()
    case.check_state()

    # A zero prediction at depth 0 still latches four slots. The first
    # occasion after a core reset must avoid them, so that all 16 beats are
    # taken and the occasion commits while the prediction waits.
    case.print("after core reset")
    case.reset(core=CORE_RESET_MIN, axil=0)
    case.command(OP_PRED_HOLD, 0, 0)
    case.request(0)
    case.wait_requests()
    case.wait_cycles(4)
    case.occasion(0)
    case.wait_cycles(64)

    # committed while held
    case.read(USER_STATE, 1, 0xFFFFFF07)
    case.read(STATUS, 1 << 3, 0x9)
    case.read(DROP_COUNT, 0)
    case.read(NOWEIGHTS_COUNT, 1)

    # zero beats, then refresh
    case.command(OP_PRED_HOLD, 0, ALL)
    case.wait_predictions()
    case.refresh_wait(0)
    case.check_state()
    case.request(0)
    case.wait_predictions()

    # second occasion, read with the first
    case.occasion(0)
    case.refresh_wait(0)
    case.request(0)
    case.wait_predictions()
    case.check_state()


def full_scale(case):
    case.start()
    extremes = [(32767, -32768), (-32768, 32767), (32767, 32767), (-32768, -32768)]
    static = [list(extremes) for _ in range(16)]

    case.print("largest load")
    case.write(LOAD, 0xFFFF)
    for _ in range(5):
        case.occasion(0, static)
    case.settle()
    case.check_state()
    case.request(0)
    case.write(STATUS, 0x1F)

    case.print("load one")
    case.write(LOAD, 1)
    for _ in range(5):
        case.occasion(1, static)
    case.settle()
    case.check_state()
    case.request(1)
    case.write(STATUS, 0x1F)

    case.print("load zero")
    case.write(LOAD, 0)
    for _ in range(3):
        case.occasion(2, static)
    case.settle()
    case.check_state()
    case.request(2)
    case.write(STATUS, 0x1F)

    # one active beam, 1000 then 8000 in every group: the weight is about 8
    case.print("1000 then 8000")
    case.write(LOAD, 1)
    for level in (1000, 8000):
        beats = [[(level, 0), (0, 0), (0, 0), (0, 0)] for _ in range(16)]
        case.occasion(3, beats)
    q = case.model.weights[3][case.model.bank[3]]
    shift = case.model.shift[3][case.model.bank[3]]
    weight = q[(0, 0)][0] / (1 << shift)
    if not 7.9 < weight < 8.01:
        raise SystemExit(f"model weight {weight} for 1000 then 8000, expected about 8")
    case.settle()
    case.check_state()
    case.request(3)
    case.wait_predictions()

    case.print("1000 then 3000")
    case.reset(core=CORE_RESET_MIN, axil=0)
    for level in (1000, 3000):
        beats = [[(level, -level // 2), (0, 0), (0, 0), (0, 0)] for _ in range(16)]
        case.occasion(3, beats)
    case.settle()
    case.check_state()
    case.request(3)

    case.print("full then small")
    case.write(LOAD, 0xFFFF)
    case.occasion(0, static)
    case.occasion(0)
    case.occasion(0, static)
    case.settle()
    case.request(0)
    case.wait_predictions()
    case.check_state()

    # A strong beam in the oldest occasion alone, weighted in at K = 2, puts
    # the largest covariance entry in the last word of the exponent scan for
    # several refreshes.
    case.print("oldest dominant")
    case.reset(core=CORE_RESET_MIN, axil=0)
    case.write(LOAD, 1)
    case.write(CONFIG, 6)
    strong = [[(0, 0), (0, 0), (0, 0), (32767, -32768)] for _ in range(16)]
    case.occasion(1, strong)
    for _ in range(3):
        case.occasion(1)
    case.refresh_wait(1)
    case.write(CONFIG, 2)
    for _ in range(8):
        case.occasion(1)
        case.request(1)
    case.wait_predictions()
    case.check_state()


def status_clear(case):
    case.start()
    case.print("clear race")
    case.mode(MODE_REQ_GAP_PERCENT, 60)
    case.mode(MODE_REQ_GAP_MAX, 50)
    case.mode(MODE_SRS_GAP_PERCENT, 80)
    case.mode(MODE_SRS_GAP_MAX, 70)
    # requests and drops on separate users, so that no drop waits behind a
    # prediction's latched slots
    for _ in range(50):
        case.request(case.rng.randrange(2))
    for _ in range(40):
        case.drop_beat(2 + case.rng.randrange(2), case.rng.randrange(16))
    case.command(OP_CLEAR_RACE, 0x09, 60)
    case.wait_predictions()
    case.wait_srs()
    case.read(DROP_COUNT)
    case.read(NOWEIGHTS_COUNT)

    case.print("counter race")
    for _ in range(50):
        case.request(case.rng.randrange(2))
    for _ in range(40):
        case.drop_beat(2 + case.rng.randrange(2), case.rng.randrange(16))
    case.command(OP_CLEAR_RACE, 0x100 | 0x09, 60)
    case.wait_predictions()
    case.wait_srs()
    case.write(COMMAND, 1)
    case.write(STATUS, 0x1F)
    case.check_state()
    case.mode(MODE_REQ_GAP_PERCENT, 0)
    case.mode(MODE_SRS_GAP_PERCENT, 0)

    for clears in (1, 2, 3):
        case.print(f"{clears} clears")
        for _ in range(clears):
            case.write(STATUS, 0x1F)
            case.write(COMMAND, 1)
        case.drop_beat(0, 1)
        case.request(3)
        case.wait_predictions()
        case.wait_srs()
        case.check_state()

        case.reset(core=0, axil=AXIL_RESET_MIN)
        case.wait_cycles(20)
        case.check_state()
        case.drop_beat(1, 2)
        case.wait_srs()
        case.check_state()

        # an event in the first cycles after a core reset must survive
        case.reset(core=CORE_RESET_MIN, axil=0)
        case.request(2)
        case.drop_beat(1, 7)
        case.wait_predictions()
        case.wait_srs()
        case.wait_cycles(20)
        case.check_state()

    case.print("working after")
    prime(case, [1], 2)
    case.request(1)
    case.wait_predictions()
    case.check_state()


def backpressure(case):
    case.start()
    case.mode(MODE_SRS_GAP_PERCENT, 50)
    case.mode(MODE_SRS_GAP_MAX, 8)
    case.mode(MODE_REQ_GAP_PERCENT, 50)
    case.mode(MODE_REQ_GAP_MAX, 30)
    case.mode(MODE_PRED_READY_PERCENT, 35)
    case.mode(MODE_AXIL_DELAY_PERCENT, 50)
    prime(case, [0, 1], 1)
    for round_index in range(4):
        case.print(f"round {round_index}")
        updating = [2, 3] if round_index % 2 == 0 else [0, 1]
        others = [u for u in range(4) if u not in updating]
        for _ in range(4):
            case.request(case.rng.choice(others))
        for u in updating:
            case.occasion(u)
        case.refresh_wait(updating[0])
        case.refresh_wait(updating[1])
        case.wait_srs()
        case.wait_predictions()
        case.check_state()
    for u in range(4):
        case.request(u)
    case.wait_predictions()
    case.check_state()


def registers(case):
    case.start()
    for u in range(4):
        case.read(LATENCY + 4 * u, 0)
    for addr in (0x034, 0x038, 0x0FC, 0x100, 0x800, 0xFFC):
        case.read(addr, 0)

    case.print("config")
    for value in (0, 1, 2, 3, 5, 6, 7, 4, 0xFFFFFFF3, 0x13, 0x18):
        case.write(CONFIG, value)
        case.read(CONFIG)
    case.write(CONFIG, 5, strb=0x0)
    case.read(CONFIG)

    case.print("load")
    for value in (0xFFFFABCD, 0, 0xFFFF, 1, 0x00010100):
        case.write(LOAD, value)
        case.read(LOAD)
    case.write(LOAD, 0x2222, strb=0x1)
    case.read(LOAD)

    case.print("events")
    case.write(LOAD, 0x100)
    case.drop_beat(0, 0)
    case.request(0)
    prime(case, [0], 1)
    case.request(0)
    case.wait_predictions()
    case.check_state()

    case.print("read only")
    for addr in (ID, DROP_COUNT, NOWEIGHTS_COUNT, REFRESH_COUNT, USER_STATE, LATENCY, LATENCY + 12):
        case.write(addr, 0xA5A5A5A5)
        case.check_state()
    case.read(ID)
    case.read(LATENCY + 12, 0)

    case.print("status")
    case.write(STATUS, 0)
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFE0)
    case.read(STATUS)
    case.write(STATUS, 1 << 3)
    case.read(STATUS)
    case.write(STATUS, 1 << 4)
    case.read(STATUS)
    case.write(STATUS, 0x1F)
    case.read(STATUS)

    case.print("command")
    case.read(COMMAND, 0)
    case.write(COMMAND, 0)
    case.check_state()
    case.write(COMMAND, 0xFFFFFFFE)
    case.check_state()
    case.write(COMMAND, 1)
    case.read(COMMAND, 0)
    case.check_state()

    case.print("unmapped")
    for addr in (0x034, 0x040, 0x100, 0x7FC, 0xFFC):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr, 0)
    case.check_state()

    case.print("same cycle")
    for addr, value in ((CONFIG, 6), (LOAD, 0x0BEE), (CONFIG, 2), (LOAD, 0x5A5A)):
        old = case.register(addr)
        if addr == CONFIG:
            case.model.write_k(value)
        else:
            case.model.write_load(value)
        case.command(OP_READ_WRITE, addr, value | (old << 32) | (case.register(addr) << 64))
        case.read(addr)

    case.mode(MODE_AXIL_DELAY_PERCENT, 60)
    for _ in range(20):
        value = case.rng.getrandbits(32)
        case.write(LOAD, value)
        case.read(LOAD)
    case.check_state()


SCENARIOS = {
    "workload": workload,
    "resets": resets,
    "reset_phases": reset_phases,
    "occasion_faults": occasion_faults,
    "config_live": config_live,
    "no_weights": no_weights,
    "commit_during_predict": commit_during_predict,
    "full_scale": full_scale,
    "status_clear": status_clear,
    "backpressure": backpressure,
    "registers": registers,
}

RUNS = [(name, 1) for name in TESTS] + [("backpressure", 2)]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, seed in RUNS:
        if args.only and name not in args.only:
            continue
        case = Case(name, seed)
        SCENARIOS[name](case)
        commands, requests = case.save(folder)
        print(f"{name}_s{seed}: {commands} commands, {requests} requests")


if __name__ == "__main__":
    main()
