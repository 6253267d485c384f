"""Texel parity of release 4.0: the 34-bit store word and a cycle model of the parity log on clk."""

import sys

from tmu_model import TexelStore, grant_result, make_slot, sram_of

COUNT_LIMIT = 65535


# Store word

def half_parity(half):
    return bin(half & 0xFFFF).count("1") & 1


def texel_word(texel, inject_halves=0):
    """34-bit word of a texel: bit 32 the even parity of [15:0], bit 33 of [31:16]; inject inverts them."""
    texel &= 0xFFFFFFFF
    word = texel | (half_parity(texel) << 32) | (half_parity(texel >> 16) << 33)
    return word ^ ((inject_halves & 3) << 32)


def word_texel(word):
    return word & 0xFFFFFFFF


def halves_in_error(word):
    """{high half fails, low half fails} of a 34-bit word."""
    low = half_parity(word) ^ ((word >> 32) & 1)
    high = half_parity(word >> 16) ^ ((word >> 33) & 1)
    return (high << 1) | low


def fill_words(data, inject_halves=0):
    """The four words that a fill writes, texel (x0, y0) first."""
    return [texel_word(data >> (32 * index), inject_halves) for index in range(4)]


class ParityStore:
    """The texel store with its parity bits; the texels alone go to the locked model's filter."""

    def __init__(self):
        self.srams = [[None] * 256 for _ in range(8)]

    def fill(self, line, block, data, inject_halves=0):
        words = fill_words(data, inject_halves)
        for j in (0, 1):
            for i in (0, 1):
                sram, word = sram_of(make_slot(line, 2 * (block >> 1) + j, 2 * (block & 1) + i))
                self.srams[sram][word] = words[2 * j + i]

    def read(self, slot):
        sram, word = sram_of(slot)
        return self.srams[sram][word]

    def texels(self):
        store = TexelStore()
        store.srams = [[0 if word is None else word_texel(word) for word in sram] for sram in self.srams]
        return store


# Parity log

class LogState:
    """Registers of the log after one clk edge."""

    FIELDS = ("count", "overflow", "error", "slot", "halves", "enable", "inject_halves", "pending", "flag")

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, values.get(name, 0))

    def copy(self):
        return LogState(**{name: getattr(self, name) for name in self.FIELDS})

    def values(self):
        return tuple(getattr(self, name) for name in self.FIELDS)

    def status(self):
        """PAR_STATUS as read."""
        return (self.count << 16) | (self.overflow << 1) | self.error

    def location(self):
        """PAR_LOCATION as read."""
        return (self.halves << 11) | self.slot

    def control(self):
        """PAR_CONTROL as read."""
        return (self.pending << 4) | (self.inject_halves << 2) | self.enable

    def __repr__(self):
        return " ".join("%s=%d" % (name, getattr(self, name)) for name in self.FIELDS)


class ParityLog:
    """The log, PAR_CONTROL and the core flag, stepped once per clk edge.

    step() takes what lands at the edge: the error vector registered one edge before (per lane
    a tuple (error, halves, slot), lane 0 first), an acknowledge amount (pwdata[31:16] of a
    PAR_STATUS write with bit 0 set) or None, a PAR_CONTROL write (pwdata) or None, whether a
    fill's write data are registered, and whether the log is in reset. It returns the halves
    inverted in that fill, or None when the fill is good or there is no fill.
    """

    def __init__(self):
        self.state = LogState()

    def step(self, lanes=(), acknowledge=None, control=None, fill=False, reset=False):
        before = self.state
        after = before.copy()

        # Inject uses pending and halves as they stood before the edge
        injected = None
        if fill and before.pending:
            injected = before.inject_halves
            after.pending = 0

        # A write that arms at the fill's edge wins, since it arms for the fills after that edge
        if control is not None:
            after.enable = control & 1
            after.inject_halves = (control >> 2) & 3
            if (control >> 1) & 1:
                after.pending = 1

        # Acknowledge first
        if acknowledge is not None:
            after.count = max(before.count - (acknowledge & 0xFFFF), 0)
            if after.count == 0:
                after.error = 0
                after.overflow = 0
                after.slot = 0
                after.halves = 0
            else:
                after.overflow = 1

        # Then the taps in error of this edge
        in_error = [(halves, slot) for error, halves, slot in lanes if error]
        if in_error:
            if after.count == 0:
                after.halves, after.slot = in_error[0]
                after.error = 1
            if any(slot != after.slot for _, slot in in_error):
                after.overflow = 1
            after.count = min(after.count + len(in_error), COUNT_LIMIT)

        after.flag = before.error & before.enable

        if reset:
            after = LogState()

        self.state = after
        return injected


# Self-test

def run_log(events):
    """Step a fresh log through a list of step() argument dicts; the states and inject results per edge."""
    log = ParityLog()
    states = []
    injects = []
    for event in events:
        injects.append(log.step(**event))
        states.append(log.state.copy())
    return states, injects


def tap(slot, halves=1):
    return (1, halves, slot)


CLEAN = (0, 0, 0)


def selftest_cases():
    cases = []

    def case(name, got, expected):
        cases.append((name, got, expected))

    # Word layout
    case("word of 0x80402010", texel_word(0x80402010), 0x080402010)
    case("word of 0x000000FF", texel_word(0x000000FF), 0x0000000FF)
    case("word of 0x00000001", texel_word(0x00000001), 0x100000001)
    case("word of 0x00010000", texel_word(0x00010000), 0x200010000)
    case("low half injected", texel_word(0x00000001, 1), 0x000000001)
    case("both halves injected", texel_word(0x80402010, 3), 0x380402010)
    case("good word checks clean", halves_in_error(texel_word(0xDEADBEEF)), 0)
    case("high half injected checks high", halves_in_error(texel_word(0xDEADBEEF, 2)), 2)
    case("upset in bit 3 checks low", halves_in_error(texel_word(0x12345678) ^ 0x8), 1)
    case("upset in bit 33 checks high", halves_in_error(texel_word(0x12345678) ^ (1 << 33)), 2)

    # Results stay the locked model's
    store = ParityStore()
    plain = TexelStore()
    data = 0x44444444333333332222222211111111
    store.fill(5, 3, data, inject_halves=3)
    plain.fill(5, 3, data)
    slots = make_slot(5, 2, 2) | (make_slot(5, 2, 3) << 11) | (make_slot(5, 3, 2) << 22) | (make_slot(5, 3, 3) << 33)
    case("result of injected words", grant_result(store.texels(), slots, 0x40, 0x80, 0),
         grant_result(plain, slots, 0x40, 0x80, 0))
    case("injected word read back", halves_in_error(store.read(make_slot(5, 3, 2))), 3)

    # One tap in error, interrupt enabled before
    states, _ = run_log([{"control": 0x1}, {}, {"lanes": [CLEAN, tap(0x123, 2), CLEAN, CLEAN]}, {}, {}])
    case("first tap: status", states[2].status(), 0x00010001)
    case("first tap: location", states[2].location(), (2 << 11) | 0x123)
    case("flag one edge after error", [state.flag for state in states], [0, 0, 0, 1, 1])

    # Enable written while error stands
    states, _ = run_log([{"lanes": [tap(7)]}, {}, {"control": 0x1}, {}])
    case("flag one edge after enable", [state.flag for state in states], [0, 0, 0, 1])

    # One upset read again by the next sample sets no overflow
    states, _ = run_log([{"lanes": [CLEAN, tap(0x2A)]}, {"lanes": [tap(0x2A), CLEAN, CLEAN, CLEAN]}])
    case("same word twice", states[1].status(), 0x00020001)
    case("same word twice: location", states[1].location(), (1 << 11) | 0x2A)

    # Two words in one read slot
    states, _ = run_log([{"lanes": [CLEAN, tap(0x30, 1), CLEAN, tap(0x31, 2)]}])
    case("two words: lowest lane located", states[0].location(), (1 << 11) | 0x30)
    case("two words: overflow", states[0].status(), 0x00020003)
    states, _ = run_log([{"lanes": [tap(0x40)]}, {"lanes": [tap(0x40), tap(0x41)]}])
    case("second word later: overflow, first location", (states[1].status(), states[1].slot), (0x00030003, 0x40))

    # Acknowledge in the same edge as a tap in error
    states, _ = run_log([{"lanes": [tap(0x10)]}, {"lanes": [tap(0x10)]},
                         {"acknowledge": 2, "lanes": [tap(0x55, 2)]}])
    case("ack to 0 with a new tap: fresh log", (states[2].status(), states[2].location()),
         (0x00010001, (2 << 11) | 0x55))
    states, _ = run_log([{"lanes": [tap(0x10)]}, {"lanes": [tap(0x10)]},
                         {"acknowledge": 2, "lanes": [tap(0x55), tap(0x56)]}])
    case("ack to 0 with two new words", (states[2].status(), states[2].slot), (0x00020003, 0x55))
    states, _ = run_log([{"lanes": [tap(0x10)]}, {"lanes": [tap(0x10)]},
                         {"acknowledge": 1, "lanes": [tap(0x10)]}])
    case("ack leaving 1 with a tap on the location", (states[2].status(), states[2].slot), (0x00020003, 0x10))

    # Acknowledge leaving the count above 0
    states, _ = run_log([{"control": 0x1}, {"lanes": [tap(0x10)]}, {"lanes": [tap(0x10)]}, {"acknowledge": 1}, {},
                         {"acknowledge": 1}, {}, {}])
    case("ack leaving count 1", (states[3].status(), states[3].slot), (0x00010003, 0x10))
    case("second ack clears", (states[5].status(), states[5].location()), (0, 0))
    case("flag falls one edge after the clear", [state.flag for state in states], [0, 0, 1, 1, 1, 1, 0, 0])
    states, _ = run_log([{"lanes": [tap(0x10)]}, {"acknowledge": 0}])
    case("ack of 0 sets overflow", states[1].status(), 0x00010003)
    states, _ = run_log([{"lanes": [tap(0x10)]}, {"acknowledge": 0xFFFF}])
    case("ack above the count clears", states[1].status(), 0)

    # Saturation
    log = ParityLog()
    log.state = LogState(count=65533, error=1, slot=0x22)
    log.step(lanes=[tap(0x22)] * 4)
    case("count saturates", log.state.status(), 0xFFFF0001)
    log.step(lanes=[tap(0x22)])
    case("count stays saturated", log.state.count, COUNT_LIMIT)
    log.step(acknowledge=0xFFFF)
    case("ack of 65535 clears", log.state.status(), 0)

    # Inject armed at L: the fill registered at L is good, the next one is injected
    states, injects = run_log([{"control": 0x6, "fill": True}, {}, {"fill": True}, {"fill": True}])
    case("fill at L good, next injected once", injects, [None, None, 1, None])
    case("pending after L, cleared at the injected fill", [state.pending for state in states], [1, 1, 0, 0])
    case("inject reads 0, pending reads 1", states[0].control(), 0x14)
    states, injects = run_log([{"control": 0x6}, {"fill": True}])
    case("fill at L + 1 injected", injects, [None, 1])

    # Read-modify-write with an injection pending
    states, injects = run_log([{"control": 0xB}, {"control": 0x19}, {"fill": True}, {"fill": True}])
    case("write-back neither re-arms nor cancels", injects, [None, None, 2, None])
    case("write-back keeps the enable", states[1].control(), 0x19)

    # Halves as they stood before W; arming at the fill's edge
    states, injects = run_log([{"control": 0x6}, {"control": 0xA, "fill": True}, {"fill": True}])
    case("old halves at the write's edge, new arm after it", injects, [None, 1, 2])
    case("pending stays for the new arm", [state.pending for state in states], [1, 1, 0])
    states, injects = run_log([{"control": 0x2}, {"fill": True}])
    case("halves 0 spends the injection", (injects, states[1].pending), ([None, 0], 0))

    # APB reset alone
    states, injects = run_log([{"control": 0x7}, {"lanes": [tap(0x10)]}, {}, {"reset": True, "fill": True},
                               {"reset": True, "lanes": [tap(0x11)]}, {"lanes": [tap(0x12)]}])
    case("reset clears the log", states[3].values(), LogState().values())
    case("fill at the first reset edge takes the old arm", injects[3], 1)
    case("taps in reset are lost", states[5].status(), 0x00010001)
    case("location after the reset", states[5].slot, 0x12)

    return cases


def selftest():
    cases = selftest_cases()
    misses = [(name, got, expected) for name, got, expected in cases if got != expected]
    for name, got, expected in misses:
        print("FAIL %s: got %r, expected %r" % (name, got, expected))
    print("%d passed, %d failed" % (len(cases) - len(misses), len(misses)))
    return not misses


if __name__ == "__main__":
    if sys.argv[1:] != ["--self-test"]:
        print("usage: tmu_parity.py --self-test")
        sys.exit(2)
    sys.exit(0 if selftest() else 1)
