#!/usr/bin/env python3

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = "tests/cases/generate.py"
MODEL_DIR = os.path.join(ROOT, "model")

MAGIC = 0xB01D05E1

# COMMAND CODES
OP_END = 0x0
OP_BEAT = 0x1
OP_WRITE = 0x2
OP_READ = 0x3
OP_RESET = 0x4
OP_WRITE_BG = 0x5
OP_WAIT = 0x6
OP_DRAIN = 0x7
OP_POLICY = 0x8
OP_QUIET = 0x9
OP_FIGURE = 0xA
OP_SYNC = 0xB
OP_READ_BG = 0xC
OP_MEET = 0xD
OP_TIMED = 0xE
OP_HEADER = 0xF

# TIMED COMMANDS AND THEIR EVENTS
TIMED_WRITE = 0x0
TIMED_REPEAT = 0x1
TIMED_IDLE = 0x2
TIMED_HOLD = 0x3
EVENT_BEAT = 1
EVENT_RESULT = 2
RESET_CORE = 1
RESET_CFG = 2

# READY POLICY CHANNELS AND MODES
TREADY = 0
BREADY = 1
RREADY = 2
SOURCE_GAPS = 3
HIGH = 0
RANDOM = 1
STRETCHES = 2
LOW = 3

# REGISTER MAP
REG_ID = 0x00
REG_FORGET = 0x04
REG_MASK_LO = 0x08
REG_MASK_HI = 0x0C
REG_DROP_COUNT = 0x10
REG_UE_COUNT = 0x14
REG_RESULT_COUNT = 0x18
REG_STATUS = 0x1C

OKAY = 0
SLVERR = 2

# COHERENCE CODES
NON_COHERENT = 0
PARTIAL = 1
FULL = 2
RESERVED = 3

BEATS = 256
FULL_SCALE = 2048


def field(value, bits):
    return value & ((1 << bits) - 1)


# CHANNEL SYNTHESIS
# Floating point only draws the inputs. Every expected value comes from the integer model.
class Channel:
    """A few paths with delay, Doppler and random array phases, sampled once per SRS occasion."""

    def __init__(self, rng, doppler=None, paths=3, rms=0.22, noise=0.004, profile=None):
        self.rng = rng
        self.noise = noise
        self.profile = profile          # gain of each port in each subband group
        self.paths = []
        for _ in range(paths):
            gain = cmath.rect(rng.uniform(0.3, 1.0), rng.uniform(-math.pi, math.pi))
            delay = rng.uniform(0.0, 0.4)
            shift = rng.uniform(-0.35, 0.35) if doppler is None else doppler
            rx_phase = [rng.uniform(-math.pi, math.pi) for _ in range(4)]
            port_phase = [rng.uniform(-math.pi, math.pi) for _ in range(4)]
            self.paths.append((gain, delay, shift, rx_phase, port_phase))
        power = sum(abs(p[0]) ** 2 for p in self.paths)
        self.scale = rms / math.sqrt(power)

    def element(self, occasion, subband, rx, port):
        total = 0j
        for gain, delay, shift, rx_phase, port_phase in self.paths:
            phase = (rx_phase[rx] + port_phase[port] - 2 * math.pi * delay * subband
                     + shift * occasion)
            total += gain * cmath.exp(1j * phase)
        total *= self.scale
        if self.profile is not None:
            total *= self.profile[port][subband >> 2]
        total += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        return total

    def frame(self, first_occasion):
        """256 elements, each the tuple (h0, h1, h2) of (i, q) Q1.11 integers."""
        beats = []
        for element in range(BEATS):
            subband = element >> 4
            rx = (element >> 2) & 3
            port = element & 3
            occasions = []
            for n in range(3):
                value = self.element(first_occasion + n, subband, rx, port)
                occasions.append((quantise(value.real), quantise(value.imag)))
            beats.append(tuple(occasions))
        return beats


def quantise(x):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(x * FULL_SCALE))))


def pack_sample(sample):
    i, q = sample
    return (field(q, 16) << 16) | field(i, 16)


def pack_beat(element):
    h0, h1, h2 = element
    return (pack_sample(h2) << 64) | (pack_sample(h1) << 32) | pack_sample(h0)


def pack_user(ue_index, noise_var, coherence, restart):
    return (restart << 26) | (coherence << 24) | (noise_var << 8) | ue_index


# REFERENCE MODEL
class Reference:
    """Drives model/top.py with the same events that the bench applies at the ports."""

    def __init__(self):
        sys.path.insert(0, MODEL_DIR)
        import top
        self.model = top.Boldo()
        self.taken = 0

    def write(self, addr, data, strb):
        return self.model.write(addr, data, strb)

    def read(self, addr):
        return self.model.read(addr)

    def beat(self, tdata, tuser, tlast):
        self.model.beat(tdata, tuser, tlast)

    def reset(self, core, cfg):
        if core:
            self.model.core_reset()
        if cfg:
            self.model.cfg_reset()

    def new_results(self):
        results = self.model.results[self.taken:]
        self.taken = len(self.model.results)
        return results


# RUN BUILDER
class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.reference = Reference()
        self.commands = []
        self.expected = []
        self.channels = {}
        self.visits = {}
        self.partial = {}
        self.drained = 0
        self.holding = False
        self.held = 0

    def _collect(self, optional=False):
        for beat in self.reference.new_results():
            self.expected.append((optional, beat))

            # The model counts a result when it is made. While the bench holds the result port
            # closed, the count waits for the handshake instead.
            if self.holding:
                model = self.reference.model
                model.result_count = (model.result_count - 1) & 0xFFFF
                self.held += 1

    # Stream
    def beat(self, tdata, tuser, tlast):
        self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
        self.reference.beat(tdata, tuser, tlast)
        self._collect()

    def frame(self, ue_index, coherence=FULL, noise_var=None, restart=0, cut=None,
              last_at=BEATS - 1, extra=0, elements=None, later=None, idles=None):
        """One UE. cut stops after that many beats, last_at moves TLAST, extra appends beats. later
        is the coherence code on the beats after the first, and idles maps a beat to the idle
        cycles (count, TUSER) driven before it."""
        channel = self.channel(ue_index)
        if noise_var is None:
            noise_var = self.rng.randint(300, 6000)
        visit = self.visits.get(ue_index, 0)
        self.visits[ue_index] = visit + 1
        if elements is None:
            elements = channel.frame(visit)
        tuser = pack_user(ue_index, noise_var, coherence, restart)
        later_user = tuser if later is None else pack_user(ue_index, noise_var, later, restart)
        self.partial[ue_index] = (elements, tuser, later_user)
        count = BEATS + extra
        if cut is not None:
            count = cut
        for n in range(count):
            if idles and n in idles:
                self.idle(*idles[n])
            self.beat(pack_beat(elements[n % BEATS]), tuser if n == 0 else later_user,
                      1 if n == last_at else 0)
        return elements

    def rest_of_frame(self, ue_index, start):
        """The beats of the last frame of this index from start on, as a source that was not reset."""
        elements, tuser, later_user = self.partial[ue_index]
        for n in range(start, BEATS):
            self.beat(pack_beat(elements[n]), tuser if n == 0 else later_user,
                      1 if n == BEATS - 1 else 0)

    def idle(self, cycles, tuser, tdata=0, tlast=0):
        """Idle clk cycles with TVALID low and TDATA, TUSER and TLAST at these values."""
        self.commands.append((OP_TIMED << 124) | (TIMED_IDLE << 120) | (cycles << 96))
        self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)

    def channel(self, ue_index, **options):
        if ue_index not in self.channels:
            self.channels[ue_index] = Channel(self.rng, **options)
        return self.channels[ue_index]

    # Configuration
    def write(self, addr, data, strb=0xF, order=0, skew=0, background=False, may_abort=False):
        resp = self.reference.write(addr, data, strb)
        op = OP_WRITE_BG if background else OP_WRITE
        self.commands.append((op << 124) | (int(may_abort) << 72) | (addr << 64) | (strb << 60)
                             | ((resp or 0) << 58) | (order << 56) | (skew << 48) | field(data, 32))
        return resp

    def write_aborted(self, addr, data, strb=0xF):
        """A background write that a configuration reset cuts short: the model never sees it."""
        self.commands.append((OP_WRITE_BG << 124) | (1 << 72) | (addr << 64) | (strb << 60)
                             | field(data, 32))

    def read(self, addr, mask=0xFFFFFFFF, background=False):
        data, resp = self.reference.read(addr)
        op = OP_READ_BG if background else OP_READ
        self.commands.append((op << 124) | (addr << 88) | (resp << 86) | (mask << 32)
                             | (data & mask))
        return data

    def held_read(self, addr, hold, behind, walk=False):
        """A read whose RREADY stays low for hold cfg_clk cycles after RVALID rises, while ARADDR
        moves to behind from the cycle after the AR handshake, a word further each cycle with walk."""
        data, resp = self.reference.read(addr)
        self.commands.append((OP_TIMED << 124) | (TIMED_HOLD << 120) | (addr << 112)
                             | (resp << 110) | (int(walk) << 109) | (behind << 96) | (hold << 80)
                             | data)
        return data

    def read_expect(self, addr, data, mask=0xFFFFFFFF, resp=OKAY):
        """A read whose value the interface fixes where the UE-level model has no say (reset levels)."""
        self.commands.append((OP_READ << 124) | (addr << 88) | (resp << 86) | (mask << 32)
                             | (data & mask))

    def read_aborted(self, addr):
        """A background read that a configuration reset cuts short."""
        self.commands.append((OP_READ_BG << 124) | (1 << 96) | (addr << 88))

    def meet(self, addr, data, skew):
        """A write of data and a read of the same register skew cfg_clk cycles later."""
        old, _ = self.reference.read(addr)
        self.reference.write(addr, data, 0xF)
        new, _ = self.reference.read(addr)
        self.commands.append((OP_MEET << 124) | (skew << 104) | (addr << 96) | (old << 32) | new)

    def sync(self):
        self.commands.append(OP_SYNC << 124)

    def timed(self, addr, data=0xFFFFFFFF, strb=0xF, event=None, at=0, beat=None, read=None,
              reset=None, answered=True):
        """A write whose BVALID rises at cfg_clk edge E, with one counter event, one read and one
        reset placed around it. at is the event's handshake in clk edges from E, read is
        (cfg_clk edges from E to RVALID, address), reset is (RESET_CORE or RESET_CFG, E0 from E
        in edges of its clock, edges sampled low). answered is False for a write that the
        configuration reset abandons. The model takes them in the order of their clk edges, and
        at one edge the read first, then the clear, then the event."""
        model = self.reference.model
        actions = []
        if answered:
            actions.append((1, 1, "write"))
        if event == EVENT_BEAT:
            assert model.beat_count == 0 or beat[2]
            actions.append((at + 1, 2, "beat"))
        elif event == EVENT_RESULT:
            assert self.holding and self.held > 0
            actions.append((at, 2, "result"))
        if read is not None:
            actions.append((2 * read[0], 0, "read"))
        if reset is not None:
            kind, first, length = reset
            if kind == RESET_CORE:
                assert self.drained == len(self.expected)
                actions.append((first + 3, 1, "core"))
            else:
                actions.append((2 * first, 1, "cfg"))

        resp = OKAY
        value = 0
        for _, _, action in sorted(actions):
            if action == "write":
                resp = model.write(addr, data, strb)
            elif action == "beat":
                self.reference.beat(*beat)
                self._collect()
            elif action == "result":
                model.result_count = (model.result_count + 1) & 0xFFFF
                self.held -= 1
            elif action == "read":
                value, read_resp = model.read(read[1])
                assert read_resp == OKAY and value <= 0xFFFF
            elif action == "core":
                self.reference.reset(True, False)
            else:
                self.reference.reset(False, True)

        word = ((OP_TIMED << 124) | (TIMED_WRITE << 120) | (addr << 112) | (strb << 108)
                | (resp << 106) | (int(answered) << 105) | field(data, 32))
        if event is not None:
            word |= (event << 103) | (field(at, 8) << 95)
        if read is not None:
            word |= (1 << 94) | (field(read[0], 3) << 91) | (read[1] << 83) | (value << 67)
        if reset is not None:
            word |= (reset[0] << 65) | (field(reset[1], 8) << 57) | (reset[2] << 49)
        self.commands.append(word)
        if event == EVENT_BEAT:
            tdata, tuser, tlast = beat
            self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
        return value

    def repeat_beat(self, count, tdata, tuser, tlast):
        """One beat sent count times, on consecutive clk cycles while the intake is ready."""
        self.commands.append((OP_TIMED << 124) | (TIMED_REPEAT << 120) | (count << 96))
        self.commands.append((OP_BEAT << 124) | (tlast << 123) | (tuser << 96) | tdata)
        for _ in range(count):
            self.reference.beat(tdata, tuser, tlast)
        self._collect()

    def hold_results(self):
        self.policy(TREADY, LOW)
        self.holding = True

    def release_results(self):
        self.policy(TREADY, HIGH)
        self.drain()
        model = self.reference.model
        model.result_count = (model.result_count + self.held) & 0xFFFF
        self.held = 0
        self.holding = False

    # Resets
    def reset(self, core=True, cfg=False, phase=0, core_length=None, cfg_length=None, offset=0,
              cfg_first=False, concurrent=False, lose_pending=True):
        core_length = CORE_RESET_CLEAN if core_length is None else core_length
        cfg_length = CFG_RESET_CLEAN if cfg_length is None else cfg_length
        if core and lose_pending:
            # Results not drained before a core reset may be lost with the pipeline
            self.expected = [(opt or (n >= self.drained), beat)
                             for n, (opt, beat) in enumerate(self.expected)]
        boundary = len(self.expected)
        self.commands.append((OP_RESET << 124) | (boundary << 80) | (int(cfg_first) << 64)
                             | (offset << 48) | (cfg_length << 32) | (core_length << 16)
                             | (int(concurrent) << 3) | (phase << 2) | (int(cfg) << 1) | int(core))
        self.reference.reset(core, cfg)
        self._collect()

    # Timing and checks
    def drain(self):
        self.commands.append((OP_DRAIN << 124) | len(self.expected))
        self.drained = len(self.expected)

    def wait(self, cycles):
        self.commands.append((OP_WAIT << 124) | cycles)

    def quiet(self, cycles):
        self.commands.append((OP_QUIET << 124) | cycles)

    def policy(self, channel, mode, prob=255, stretch=0):
        self.commands.append((OP_POLICY << 124) | (stretch << 16) | (prob << 8) | (mode << 4)
                             | channel)

    def figure(self, window):
        self.commands.append((OP_FIGURE << 124) | window)

    def write_files(self, watchdog, quiet_cycles=200):
        self.commands.append((OP_END << 124) | quiet_cycles)
        header = (OP_HEADER << 124) | (MAGIC << 64) | (watchdog << 32) | len(self.expected)
        words = [header] + self.commands
        banner = "// generated by %s, run %s; do not edit\n" % (SCRIPT, self.name)
        with open(os.path.join(CASES, self.name + ".cmd.hex"), "w") as out:
            out.write(banner)
            for word in words:
                out.write("%032x\n" % word)
        with open(os.path.join(CASES, self.name + ".exp.hex"), "w") as out:
            out.write(banner)
            for optional, beat in self.expected:
                out.write("%018x\n" % ((int(optional) << 64) | beat))
        beats = sum(1 for w in words if (w >> 124) == OP_BEAT)
        print("%-12s %5d commands, %5d beats, %3d results (%d may be lost)"
              % (self.name, len(words), beats, len(self.expected),
                 sum(1 for opt, _ in self.expected if opt)))


# Reset lengths, in edges of the domain's own clock that sample the pin low. The bench changes a pin
# between edges, so a pulse of the minimum length in the interface's reset table (four periods of the
# domain's clock) is sampled low at four edges. Since the first edge after a pin change may sample
# either value, the same pulse can give as few as three, which the resets run drives as well.
CORE_RESET_CLEAN = 4
CFG_RESET_CLEAN = 4
CORE_RESET_MIN = 3
CFG_RESET_MIN = 3

STATUS_IDLE = 0x20             # LANES = 2, nothing busy
STATUS_CORE_RESET = 0x1


# LOOK-AHEAD INTO THE MODEL
def predicted(run, ue_index, elements, restart=0):
    """Final RLS state and predicted channel that the model will give a UE that is not sent yet."""
    import copy
    import predictor
    import rls
    model = run.reference.model
    store = copy.deepcopy(model.store)
    state = rls.run_ue(store.load(ue_index | restart << 8), elements, model.forget_k)
    return state, predictor.predict(state, elements)


def reference_sigma2(run, ue_index, elements, restart=0):
    """Error power of a UE, and the sigma2 at which its largest Gram sum would scale to 2^23
    without a group shift."""
    import gram
    state, samples = predicted(run, ue_index, elements, restart)
    largest = max(abs(v) for g in range(4) for v in gram.group_sums(samples, g))
    return state["errpow"], max(largest >> 17, 1)


# The scaling forms G R from four partial products, with bits 5:0, 11:6, 17:12 and 24:18 of R
PARTIAL_OFFSETS = (0, 6, 12, 18)
PARTIAL_WIDTHS = (6, 6, 6, 7)


def rounding_noise(run, ue_index, elements, coherence, noise_range, partial):
    """First noise variance in the range at which an inverted LSB of one partial product of a Gram
    field changes the result beat, or None. That field's product then lies within the LSB of a
    rounding half."""
    import gram
    import selector
    from codebook import coherence_mask
    from fixed import round_sat
    state, samples = predicted(run, ue_index, elements)
    mask = run.reference.model.cand_mask & coherence_mask(coherence)
    sums = [gram.group_sums(samples, g) for g in range(4)]
    offset = PARTIAL_OFFSETS[partial]
    for noise in noise_range:
        recip, shift = gram.reciprocal(gram.sigma2(noise, state["errpow"]))
        bits = (recip >> offset) & ((1 << PARTIAL_WIDTHS[partial]) - 1)
        groups = None
        for g in range(4):
            group_shift = gram.group_shift(sums[g], shift)
            for i, value in enumerate(sums[g]):
                step = -(1 << offset) if (value * bits) & 1 else 1 << offset
                field = round_sat(value * recip + step, 19 + shift + group_shift, gram.FIELD_BITS)
                if field == gram.scale(value, recip, shift, group_shift):
                    continue
                if groups is None:
                    groups, shifts = gram.scaled_gram(samples, noise, state["errpow"])
                    expected = selector.select(ue_index, mask, groups, shifts)
                changed = [list(fields) for fields in groups]
                changed[g][i] = field
                if selector.select(ue_index, mask, changed, shifts) != expected:
                    return noise
    return None


# RUNS
def run_workload():
    """Back-to-back full-coherence UEs, consumer never stalls, throughput measured at the end."""
    run = Run("workload", 1)
    indices = [3, 17, 42, 99, 128, 200, 231, 255]
    run.figure(8)
    for n in range(24):
        run.frame(indices[n % len(indices)], coherence=FULL)
    run.drain()
    run.read(REG_UE_COUNT)
    run.read(REG_RESULT_COUNT)
    run.read(REG_DROP_COUNT)
    run.write_files(watchdog=60000)


def counters(run):
    run.read(REG_DROP_COUNT)
    run.read(REG_UE_COUNT)
    run.read(REG_RESULT_COUNT)


def run_resets():
    """Each reset alone and both together, mid-traffic, at the minimum lengths, in both clk phases."""
    run = Run("resets", 2)

    # Core reset alone in the middle of a UE, with two more in flight, then a beat at once
    run.write(REG_FORGET, 6)
    run.frame(10)
    run.frame(11)
    run.frame(12, cut=100)
    run.reset(core=True, phase=0)
    counters(run)
    run.rest_of_frame(12, start=100)
    run.frame(10)
    run.drain()
    counters(run)
    run.read(REG_FORGET)

    # Configuration reset alone in the middle of a UE, while the source keeps sending
    run.write(REG_MASK_LO, 0x0F0F0F0F)
    run.frame(20)
    run.frame(21, cut=60)
    run.reset(core=False, cfg=True, phase=1, concurrent=True)
    run.rest_of_frame(21, start=60)
    run.frame(22)
    run.read(REG_FORGET)
    run.read(REG_MASK_LO)
    run.drain()
    counters(run)

    # Both together in the other phase, the configuration reset a cycle later
    run.write(REG_FORGET, 7)
    run.frame(30)
    run.frame(31, cut=200)
    run.reset(core=True, cfg=True, phase=1, offset=1)
    counters(run)
    run.read(REG_FORGET)
    run.rest_of_frame(31, start=200)
    run.frame(31)
    run.drain()
    counters(run)

    # Both together, configuration reset first
    run.frame(40, cut=255)
    run.reset(core=True, cfg=True, offset=2, cfg_first=True)
    run.rest_of_frame(40, start=255)
    run.frame(41)
    run.drain()
    counters(run)

    # A long configuration reset while a UE streams in and a read waits for the port
    run.write(REG_MASK_HI, 0x00FF00FF)
    run.frame(45, cut=30)
    run.reset(core=False, cfg=True, cfg_length=12, concurrent=True)
    run.rest_of_frame(45, start=30)
    run.read(REG_MASK_HI)
    run.frame(46)
    run.drain()
    counters(run)

    # A configuration write in flight while the core resets, in each clk cycle of the write
    for offset in range(8):
        run.write(REG_FORGET, 3 + offset % 5, background=True)
        run.wait(offset)
        run.reset(core=True, phase=offset & 1)
        run.sync()
        run.read(REG_FORGET)
    run.frame(50)
    run.drain()

    # A configuration reset in each cfg_clk cycle of a write and of a read
    for offset in range(6):
        run.write_aborted(REG_FORGET, 7)
        run.wait(offset)
        run.reset(core=False, cfg=True, phase=offset & 1)
        run.sync()
        run.read(REG_FORGET)
    for offset in range(6):
        run.read_aborted(REG_DROP_COUNT)
        run.wait(offset)
        run.reset(core=False, cfg=True, phase=offset & 1)
        run.sync()
        run.read(REG_MASK_HI)

    # Counters read while the core resets, in each clk cycle of the read
    run.frame(60, last_at=20, cut=21)
    for offset in range(6):
        run.read(REG_DROP_COUNT, mask=0, background=True)
        run.wait(offset)
        run.reset(core=True, phase=offset & 1)
        run.sync()
        counters(run)

    # The core reset level is seen in STATUS while the core is held, and clears after
    run.reset(core=True, core_length=40, concurrent=True)
    run.wait(12)
    run.read_expect(REG_STATUS, STATUS_CORE_RESET, mask=STATUS_CORE_RESET)
    run.wait(60)
    run.read_expect(REG_STATUS, STATUS_IDLE, mask=0xFFFFFFFF)
    run.frame(61)
    run.drain()
    counters(run)

    # The fewest clean samples that a minimum-length pulse can give, each reset alone and both,
    # with a beat and a register read offered in the first cycle after release
    run.write(REG_FORGET, 5)
    run.frame(70)
    run.frame(71, cut=128)
    run.reset(core=True, core_length=CORE_RESET_MIN, phase=0)
    run.rest_of_frame(71, start=128)
    run.frame(72)
    run.drain()
    counters(run)
    for phase in (0, 1):
        run.reset(core=False, cfg=True, cfg_length=CFG_RESET_MIN, phase=phase)
        run.read(REG_FORGET)
        run.write(REG_FORGET, 6)
    for offset in range(6):
        run.read_aborted(REG_DROP_COUNT)
        run.wait(offset)
        run.reset(core=False, cfg=True, cfg_length=CFG_RESET_MIN, phase=offset & 1)
        run.sync()
        run.read(REG_MASK_HI)
    run.write(REG_FORGET, 6)
    run.frame(73, cut=50)
    run.reset(core=True, cfg=True, core_length=CORE_RESET_MIN, cfg_length=CFG_RESET_MIN, phase=1)
    run.rest_of_frame(73, start=50)
    run.frame(74)
    run.read(REG_FORGET)
    run.drain()
    counters(run)
    run.write_files(watchdog=150000, quiet_cycles=3000)


def run_intake():
    """Framing on TLAST: core resets at several beats of a UE, TLAST early, late and missing."""
    run = Run("intake", 3)
    run.frame(1)

    # Core reset alone after beat 0, beat 128, beat 254 and beat 255 of a UE
    for cut in (1, 129, 255, 256):
        run.frame(2, cut=cut)
        run.reset(core=True, phase=cut & 1)
        if cut < BEATS:
            run.rest_of_frame(2, start=cut)
        run.frame(3)
        run.drain()
        counters(run)

    # TLAST early, then a good UE
    run.frame(4, last_at=99, cut=100)
    run.frame(5)
    run.drain()
    counters(run)

    # TLAST late: beat 255 without TLAST, and the frame runs on to beat 299
    run.frame(6, last_at=299, extra=44)
    run.frame(7)
    run.drain()
    counters(run)

    # TLAST missing: the next UE is discarded through its TLAST, the one after is processed
    run.frame(8, last_at=None)
    run.frame(9)
    run.frame(10)
    run.drain()
    counters(run)

    # One-beat frames on consecutive clk cycles, each counted
    for _ in range(5):
        run.frame(11, last_at=0, cut=1)
    run.frame(12)
    run.drain()
    counters(run)

    # The same with source gaps, and a short frame followed straight by a good UE
    run.policy(SOURCE_GAPS, RANDOM, prob=64)
    run.frame(13, last_at=3, cut=4)
    run.frame(13)
    run.frame(14, last_at=0, cut=1)
    run.frame(15)
    run.drain()
    counters(run)
    run.write_files(watchdog=80000)


def run_backpressure():
    """Ready held high, random and low for long stretches on the result and response channels."""
    run = Run("backpressure", 4)

    # Held high, with register traffic whose responses meet a ready that never falls
    run.frame(1)
    for n in range(4):
        run.write(REG_MASK_LO, 0xFFFFFFFF - n, order=n % 3, skew=n)
        run.read(REG_MASK_LO)
    run.frame(2)
    run.write(REG_MASK_LO, 0xFFFFFFFF)

    # Random readies and source gaps
    run.policy(TREADY, RANDOM, prob=128)
    run.policy(BREADY, RANDOM, prob=100)
    run.policy(RREADY, RANDOM, prob=100)
    run.policy(SOURCE_GAPS, RANDOM, prob=40)
    for n in range(3):
        run.frame(3 + n)
        run.read(REG_ID)
        run.write(REG_FORGET, 3 + n)
        run.read(REG_FORGET)
    run.drain()
    counters(run)

    # Long low stretches: the result queue fills and the intake is held back
    run.policy(SOURCE_GAPS, HIGH, prob=0)
    run.policy(TREADY, STRETCHES, prob=16, stretch=1500)
    run.policy(BREADY, STRETCHES, prob=64, stretch=20)
    run.policy(RREADY, STRETCHES, prob=64, stretch=20)
    for n in range(5):
        run.frame(10 + n)
    run.read(REG_UE_COUNT, mask=0)
    run.write(REG_FORGET, 5)
    run.read(REG_FORGET)
    run.drain()

    # Held low: nothing leaves, then every result leaves once in order
    run.policy(TREADY, LOW)
    for n in range(4):
        run.frame(20 + n)
    run.quiet(6000)
    run.read_expect(REG_STATUS, 0x08, mask=0x08)
    run.policy(TREADY, HIGH)
    run.policy(BREADY, HIGH)
    run.policy(RREADY, HIGH)
    run.drain()
    counters(run)
    run.wait(200)
    run.read_expect(REG_STATUS, STATUS_IDLE)
    run.write_files(watchdog=120000)


def run_context():
    """Coherence codes and indices alternate back to back, register writes land inside UEs."""
    run = Run("context", 5)
    codes = [FULL, NON_COHERENT, PARTIAL, 3, FULL, NON_COHERENT, FULL, PARTIAL, NON_COHERENT, FULL,
             3, FULL]
    writes = [
        (REG_FORGET, 0x0000_0006, 0xF),
        (REG_MASK_LO, 0x5555_5555, 0xF),
        (REG_FORGET, 0x0000_0000, 0xF),        # stores 3
        (REG_MASK_HI, 0x2AAA_AAAA, 0x3),
        (REG_FORGET, 0x0000_00C8, 0x1),        # stores 7
        (REG_MASK_LO, 0xFFFF_0000, 0xC),
        (REG_FORGET, 0xFFFF_FF05, 0xF),
        (REG_MASK_HI, 0x3FFF_FFFF, 0xF),
        (REG_MASK_LO, 0xFFFF_FFFF, 0xF),
        (REG_FORGET, 0x0000_0004, 0x2),        # no byte 0, keeps 5
        (REG_FORGET, 0x0000_0003, 0xF),
    ]
    for n, code in enumerate(codes):
        index = 30 + 7 * n
        if n % 3 == 2:
            # A write completes just before the UE's first beat, so it applies to this UE
            addr, data, strb = writes[n % len(writes)]
            run.write(addr, data, strb)
            run.frame(index, coherence=code)
        else:
            # A write lands in the middle of the UE, so it applies from the next one
            addr, data, strb = writes[n % len(writes)]
            where = run.rng.randint(1, 254)
            run.frame(index, coherence=code, restart=n % 5 == 4, cut=where)
            run.write(addr, data, strb)
            run.rest_of_frame(index, start=where)

    # A UE whose first beat comes after BVALID has risen but before the B handshake
    run.policy(BREADY, LOW)
    run.write(REG_FORGET, 7, background=True)
    run.wait(40)
    run.frame(120, coherence=FULL)
    run.policy(BREADY, HIGH)
    run.sync()
    run.drain()
    for addr in (REG_FORGET, REG_MASK_LO, REG_MASK_HI):
        run.read(addr)
    counters(run)
    run.write_files(watchdog=60000)


def run_priority():
    """Starting state after a core reset: the same index twice, with and without restart, and three times."""
    run = Run("priority", 6)
    cases = [
        [(9, 0), (9, 0)],
        [(9, 0), (9, 1)],
        [(9, 1), (9, 0)],
        [(9, 0), (9, 0), (9, 0)],
        [(9, 0), (5, 0), (9, 0), (5, 0)],
    ]
    for ues in cases:
        run.reset(core=True)
        for index, restart in ues:
            run.frame(index, restart=restart, coherence=FULL)
        run.drain()
    run.write_files(watchdog=60000)


def run_empty():
    """A mask that leaves no candidate gives one result of rank 0, and the pipeline goes on."""
    run = Run("empty", 7)
    from codebook import coherence_mask
    full_only = ((1 << 62) - 1) & ~coherence_mask(PARTIAL)
    run.write(REG_MASK_LO, full_only & 0xFFFFFFFF)
    run.write(REG_MASK_HI, full_only >> 32)
    run.frame(70, coherence=NON_COHERENT)
    run.frame(71, coherence=PARTIAL)
    run.frame(72, coherence=FULL)
    run.write(REG_MASK_LO, 0)
    run.write(REG_MASK_HI, 0)
    run.frame(73, coherence=FULL)
    run.write(REG_MASK_LO, 0xFFFFFFFF)
    run.write(REG_MASK_HI, 0x3FFFFFFF)
    run.frame(74, coherence=NON_COHERENT)

    # Port 1 rises or falls from group 0 to group 3, so the second candidate, the first job of lane 1
    # after the lanes have gone idle, scores differently on every group
    rising = [[1, 1, 1, 1], [0.2, 0.6, 1.2, 2.0], [1, 1, 1, 1], [1, 1, 1, 1]]
    falling = [[1, 1, 1, 1], [2.0, 1.2, 0.6, 0.2], [1, 1, 1, 1], [1, 1, 1, 1]]
    run.channel(75, doppler=0.0, paths=2, rms=0.1, noise=0.002, profile=rising)
    run.channel(76, doppler=0.0, paths=2, rms=0.1, noise=0.002, profile=falling)
    run.frame(75, coherence=NON_COHERENT, noise_var=2000)
    run.frame(76, coherence=3, noise_var=2000)
    run.drain()
    counters(run)
    run.write_files(watchdog=40000)


def run_registers():
    """Reset values, FORGET clamping, byte strobes, read-only and unmapped addresses, AW and W order."""
    run = Run("registers", 8)
    for addr in range(0, 0x20, 4):
        run.read(addr)
    for value in list(range(0, 10)) + [255, 0x12345603, 0x000000FF]:
        run.write(REG_FORGET, value)
        run.read(REG_FORGET)
    run.write(REG_FORGET, 0x06, strb=0xE)
    run.read(REG_FORGET)
    for strb in range(16):
        run.write(REG_MASK_LO, 0xA5C3_9617 ^ (strb * 0x1111_1111), strb=strb)
        run.read(REG_MASK_LO)
        run.write(REG_MASK_HI, 0x1234_5678 ^ (strb * 0x0F0F_0F0F), strb=strb)
        run.read(REG_MASK_HI)
    for addr in (REG_ID, REG_DROP_COUNT, REG_UE_COUNT, REG_RESULT_COUNT, REG_STATUS, 0x20, 0x24,
                 0x40, 0x80, 0xFC):
        run.write(addr, 0xFFFFFFFF)
        run.read(addr)
    for addr in (0x01, 0x06, 0x0B, 0x0D, 0x1F, 0x23):
        run.read(addr)
    for order in range(3):
        for skew in range(4):
            run.write(REG_FORGET, 3 + (order + skew) % 5, order=order, skew=skew)
            run.read(REG_FORGET)
    run.policy(BREADY, STRETCHES, prob=128, stretch=8)
    run.policy(RREADY, RANDOM, prob=96)
    for n in range(8):
        run.write(REG_MASK_LO, 0x01010101 << (n % 8), order=n % 3, skew=n % 3)
        run.read(REG_MASK_LO)
    run.policy(BREADY, HIGH)
    run.policy(RREADY, HIGH)
    for skew in range(8):
        run.meet(REG_MASK_LO, 0x1000_0001 * (skew + 1), skew)
        run.meet(REG_FORGET, 3 + skew % 5, skew)
    run.policy(BREADY, LOW)
    run.write(REG_MASK_HI, 0x0000FFFF, background=True)
    run.wait(200)
    run.policy(BREADY, HIGH)
    run.sync()
    run.read(REG_MASK_HI)
    run.write_files(watchdog=40000)


# Quarter-octave steps of sigma2, in units of 2^-10
QUARTER_OCTAVES = [1024, 1218, 1448, 1722, 2048, 2435, 2896, 3444]


def gram_limits(run):
    """A strong static UE swept over two octaves of sigma2 from the point at which its largest
    Gram field would reach 2^23 without a shift, or from its error power where that is higher, so
    that the group shifts step down towards 0, and weak UEs at noise variances that leave a Gram
    product at a rounding half."""

    # Every visit restarts, so only sigma2 changes along the sweep
    channel = run.channel(110, doppler=0.0, paths=3, rms=0.3, noise=0.0)
    errpow, full = reference_sigma2(run, 110, channel.frame(0), restart=1)
    for step in QUARTER_OCTAVES:
        run.frame(110, noise_var=max(((full * step) >> 10) - errpow, 0), restart=1)

    # Rounding from within one LSB of the upper two partial products of G R. Weak channels are
    # drawn until one has such a noise variance.
    for index, partial in ((111, 2), (112, 2), (113, 3)):
        for _ in range(40):
            channel = Channel(run.rng, rms=0.02, noise=0.003)
            elements = channel.frame(0)
            noise = rounding_noise(run, index, elements, FULL, range(64, 4096), partial)
            if noise is not None:
                break
        else:
            raise RuntimeError("no weak channel rounds at a half for UE %d" % index)
        run.channels[index] = channel
        run.frame(index, noise_var=noise, elements=elements)


def run_stress(k, name, seed, limits=False):
    """A static and a constant-Doppler UE, alternating over twenty visits each at one k, then the
    Gram scaling at its limits, the high-SNR visits and the rank-deficient pairs where asked."""
    run = Run(name, seed)
    run.write(REG_FORGET, k)
    run.channel(100, doppler=0.0, paths=2)
    run.channel(101, doppler=0.3, paths=1)
    for visit in range(20):
        run.frame(100, noise_var=400)
        run.frame(101, noise_var=400)
    if limits:
        gram_limits(run)
        run.drain()
        high_snr_visits(run)
        rank_deficient_pairs(run)
    run.drain()
    counters(run)
    run.write_files(watchdog=140000)


# COUNTER CLEAR
DROP_LIMIT = 0xFFFF
COUNTERS = (REG_DROP_COUNT, REG_UE_COUNT, REG_RESULT_COUNT)
RESULT_WAIT = 4000              # clk cycles from a UE's last beat until its result waits on the port


def one_beat(ue_index=90):
    """A frame with TLAST on its first beat, dropped at once."""
    return (0, pack_user(ue_index, 1000, FULL, 0), 1)


def last_beat(run, ue_index):
    elements, tuser, _ = run.partial[ue_index]
    return (pack_beat(elements[BEATS - 1]), tuser, 1)


def run_clear():
    """Counter clears mid-traffic, at saturation, beside events, reads and each reset."""
    run = Run("clear", 11)
    run.read(REG_ID)

    # Mid-traffic, between the beats of a UE and while results leave
    run.frame(1)
    run.frame(2, last_at=40, cut=41)
    run.frame(3, cut=120)
    run.write(REG_UE_COUNT, 0x1234)
    counters_without_result(run)
    run.write(REG_DROP_COUNT, 0, strb=0x2)
    counters_without_result(run)
    run.rest_of_frame(3, start=120)
    run.frame(4, last_at=0, cut=1)
    run.frame(5)
    run.drain()
    counters(run)

    # Results held on the port while the result count is cleared, then sent
    run.hold_results()
    run.frame(6)
    run.frame(7, cut=90)
    run.write(REG_RESULT_COUNT, 0, strb=0x8)
    run.rest_of_frame(7, start=90)
    run.wait(RESULT_WAIT)
    counters(run)
    run.release_results()
    counters(run)

    # Each counter with its event at C1 and one edge before, read at E and at E+1
    cases = ((0, 1), (0, 0), (-1, 0), (-1, 1))
    for at, read_at in cases:
        run.frame(9, last_at=0, cut=1)
        run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=at, beat=one_beat(),
                  read=(read_at, REG_DROP_COUNT))
        counters(run)
    run.hold_results()
    for n, (at, read_at) in enumerate(cases):
        run.frame(20 + n, cut=BEATS - 1)
        run.timed(REG_UE_COUNT, event=EVENT_BEAT, at=at, beat=last_beat(run, 20 + n),
                  read=(read_at, REG_UE_COUNT))
        counters_without_result(run)
        run.wait(RESULT_WAIT)
        run.timed(REG_RESULT_COUNT, event=EVENT_RESULT, at=at + 1, read=(read_at, REG_RESULT_COUNT))
        counters(run)
    run.release_results()

    # No strobe, and the addresses that still return SLVERR, beside an event at C1
    for addr in COUNTERS:
        run.frame(10, last_at=0, cut=1)
        run.timed(addr, strb=0, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, addr))
        counters(run)
    for addr in (REG_ID, REG_STATUS, 0x20, 0xFC):
        run.timed(addr, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, REG_DROP_COUNT))
        counters(run)
    run.read(REG_ID)

    # Back to back, the second clearing what came after the first
    run.frame(11, last_at=0, cut=1)
    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=-1, beat=one_beat(), read=(1, REG_DROP_COUNT))
    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
    counters(run)
    run.frame(12)
    run.drain()
    run.timed(REG_UE_COUNT, read=(0, REG_UE_COUNT))
    run.timed(REG_UE_COUNT, read=(1, REG_UE_COUNT))
    counters(run)

    # The clear acts once BVALID has risen, before the B handshake
    run.policy(BREADY, LOW)
    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(1, REG_DROP_COUNT))
    run.wait(40)
    run.read(REG_DROP_COUNT)
    run.policy(BREADY, HIGH)
    run.wait(8)
    counters(run)

    # DROP_COUNT at saturation from one-beat frames on consecutive cycles, cleared with a drop at C1
    model = run.reference.model
    run.repeat_beat(DROP_LIMIT - model.drop_count, *one_beat())
    run.read(REG_DROP_COUNT)
    run.repeat_beat(3, *one_beat())
    run.read(REG_DROP_COUNT)
    run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=0, beat=one_beat(), read=(0, REG_DROP_COUNT))
    run.read(REG_DROP_COUNT)
    run.repeat_beat(2, *one_beat())
    run.read(REG_DROP_COUNT)

    # It saturates again, and is cleared there with no event
    run.repeat_beat(DROP_LIMIT - model.drop_count, *one_beat())
    run.read(REG_DROP_COUNT)
    run.repeat_beat(1, *one_beat())
    run.timed(REG_DROP_COUNT, read=(0, REG_DROP_COUNT))
    run.read(REG_DROP_COUNT)
    run.frame(13, last_at=0, cut=1)
    counters(run)

    # Configuration reset alone at its minimum length, E0 from E-2 to E+2 of a clear
    for first in (-2, -1, 0, 1, 2):
        run.frame(30 + first, last_at=0, cut=1)
        run.timed(REG_DROP_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
        counters(run)
        run.frame(14)
        run.drain()
        run.timed(REG_UE_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
        counters(run)
        run.timed(REG_RESULT_COUNT, reset=(RESET_CFG, first, CFG_RESET_CLEAN), answered=first >= -1)
        counters(run)
        run.frame(40 + first, last_at=0, cut=1)
        counters(run)

    # BVALID at E falls at E+1 under the configuration reset with no B handshake, and the clear acts
    run.policy(BREADY, LOW)
    run.timed(REG_DROP_COUNT, reset=(RESET_CFG, -1, CFG_RESET_CLEAN))
    run.policy(BREADY, HIGH)
    counters(run)

    # A configuration reset with no write changes no counter, whatever the toggles hold
    for repeats in (1, 2, 3):
        run.frame(15, last_at=0, cut=1)
        run.frame(16)
        run.drain()
        for addr in COUNTERS:
            for _ in range(repeats):
                run.write(addr, 0)
        run.frame(17, last_at=0, cut=1)
        run.frame(18)
        run.drain()
        counters(run)
        run.reset(core=False, cfg=True, cfg_length=CFG_RESET_MIN if repeats == 3 else CFG_RESET_CLEAN,
                  phase=repeats & 1)
        counters(run)
        run.frame(19, last_at=0, cut=1)
        counters(run)

    # Core reset alone at its minimum length around a clear, with a drop at the first edge that
    # takes a beat after it (F0+5)
    for first in (-12, -10, -9, -8, -6, -4, -3, -2, -1, 0, 2):
        run.frame(50, last_at=0, cut=1)
        run.timed(REG_DROP_COUNT, event=EVENT_BEAT, at=first + CORE_RESET_CLEAN + 5,
                  beat=one_beat(), reset=(RESET_CORE, first, CORE_RESET_CLEAN))
        counters(run)
        run.frame(51, last_at=0, cut=1)
        counters(run)
    for first in (-9, -2, 0, 2):
        run.frame(52)
        run.drain()
        run.timed(REG_UE_COUNT, reset=(RESET_CORE, first, CORE_RESET_CLEAN))
        counters(run)
        run.frame(53)
        run.drain()
        run.timed(REG_RESULT_COUNT, reset=(RESET_CORE, first, CORE_RESET_CLEAN))
        counters(run)
        run.frame(54)
        run.drain()
        counters(run)
    run.write_files(watchdog=400000)


def counters_without_result(run):
    run.read(REG_DROP_COUNT)
    run.read(REG_UE_COUNT)


# RESERVED COHERENCE CODE
IDLE_USER = pack_user(0xFF, 0xFFFF, RESERVED, 1)


def run_reserved():
    """Code 3 allows no candidate: alone, beside the other codes, on later beats and idle cycles
    while other UEs' contexts are held, between mask writes, under held reads and a
    configuration reset."""
    run = Run("reserved", 12)
    run.read(REG_ID)
    run.held_read(REG_ID, hold=6, behind=REG_FORGET, walk=True)

    # Alone, with and without restart, then the same index with every candidate
    run.frame(80, coherence=RESERVED)
    run.drain()
    counters(run)
    run.frame(80, coherence=RESERVED, restart=1)
    run.frame(80, coherence=FULL)
    run.drain()
    counters(run)

    # Back to back beside codes 0, 1 and 2. From the third UE on each first beat waits for a bank
    # while the source offers the next beat, whose code differs in some UEs.
    plan = [
        (FULL, None, 0), (RESERVED, None, 0), (NON_COHERENT, None, 0), (RESERVED, FULL, 0),
        (PARTIAL, None, 1), (RESERVED, None, 1), (RESERVED, NON_COHERENT, 0), (FULL, None, 1),
        (PARTIAL, RESERVED, 0), (NON_COHERENT, RESERVED, 1), (RESERVED, PARTIAL, 0),
        (FULL, RESERVED, 0), (PARTIAL, RESERVED, 1), (RESERVED, RESERVED, 0),
    ]
    for n, (code, later, restart) in enumerate(plan):
        run.frame(81 + n % 5, coherence=code, later=later, restart=restart)
    run.drain()
    counters(run)

    # Code 3 on idle cycles and on later beats while the contexts of earlier UEs of codes 0 and 2
    # are held, first waiting for the engine and then in it, in each bank in turn
    run.frame(100, coherence=FULL)
    run.frame(101, coherence=NON_COHERENT, later=RESERVED)
    run.idle(600, IDLE_USER)
    gaps = {n: (12, pack_user(102, 500, RESERVED, 0)) for n in range(1, BEATS, 32)}
    run.frame(102, coherence=FULL, later=RESERVED, idles=gaps)
    run.idle(300, IDLE_USER, tdata=(1 << 96) - 1)
    run.frame(103, coherence=NON_COHERENT, idles={n: (20, IDLE_USER) for n in (1, 64, 128, 255)})
    run.idle(400, IDLE_USER)
    run.frame(104, coherence=FULL, later=RESERVED, idles={1: (40, IDLE_USER)})
    run.frame(105, coherence=NON_COHERENT, later=RESERVED)
    run.idle(900, IDLE_USER)
    run.drain()
    counters(run)

    # Mask writes before, between and after code 3 UEs, some inside a UE
    run.write(REG_MASK_LO, 0)
    run.write(REG_MASK_HI, 0)
    run.frame(110, coherence=RESERVED)
    run.frame(111, coherence=FULL)
    run.write(REG_MASK_LO, 0x0000_0001)             # candidate 0
    run.write(REG_MASK_HI, 1 << (50 - 32))          # and candidate 50
    run.frame(112, coherence=RESERVED)
    run.frame(113, coherence=NON_COHERENT)
    run.frame(114, coherence=RESERVED, cut=100)
    run.write(REG_MASK_LO, 0xFFFF_FFFF)
    run.write(REG_MASK_HI, 0x3FFF_FFFF)
    run.rest_of_frame(114, start=100)
    run.frame(115, coherence=PARTIAL, cut=50)
    run.write(REG_MASK_HI, 0, strb=0x3)
    run.rest_of_frame(115, start=50)
    run.frame(116, coherence=RESERVED)
    run.frame(117, coherence=FULL)
    run.write(REG_MASK_HI, 0x3FFF_FFFF)
    run.frame(118, coherence=RESERVED)
    run.frame(119, coherence=FULL)
    run.drain()
    run.read(REG_MASK_LO)
    run.read(REG_MASK_HI)

    # Held reads with ARADDR moving to another register behind them, ID among them
    run.write(REG_FORGET, 6)
    run.held_read(REG_FORGET, hold=8, behind=REG_ID)
    run.held_read(REG_ID, hold=3, behind=0xFC)
    run.held_read(REG_MASK_HI, hold=5, behind=REG_ID)
    run.held_read(0x20, hold=4, behind=REG_ID)
    run.held_read(REG_ID, hold=12, behind=REG_ID, walk=True)

    # Configuration reset inside a code 3 UE and inside a code 2 UE whose later beats carry code 3
    run.write(REG_MASK_LO, 0x0F0F_0F0F)
    run.write(REG_FORGET, 7)
    run.frame(120, coherence=FULL)
    run.frame(121, coherence=RESERVED, cut=60)
    run.reset(core=False, cfg=True, phase=1, concurrent=True)
    run.rest_of_frame(121, start=60)
    run.read(REG_ID)
    run.frame(122, coherence=FULL)
    run.write(REG_MASK_LO, 0x0F0F_0F0F)
    run.frame(123, coherence=FULL, later=RESERVED, cut=30)
    run.reset(core=False, cfg=True, phase=0, concurrent=True)
    run.rest_of_frame(123, start=30)
    run.frame(124, coherence=RESERVED)
    run.frame(125, coherence=FULL)
    run.read(REG_ID)
    run.read(REG_FORGET)
    run.read(REG_MASK_LO)
    run.held_read(REG_ID, hold=4, behind=REG_MASK_LO)
    run.drain()
    counters(run)
    run.write_files(watchdog=150000)


# HIGH SNR
def polynomial_elements():
    """A static channel about 5 dB below full scale, the same at all three occasions. At
    noise_var 64 its groups take a shift of 2 or 3, and without one their largest field would
    come near 2^25."""
    elements = []
    for element in range(BEATS):
        sample = (((49 * element * element + 11 * element + 5) % 2801) - 1400,
                  ((91 * element * element + 7 * element + 19) % 2801) - 1400)
        elements.append((sample, sample, sample))
    return elements


def high_snr_visits(run):
    """Two visits of a strong static UE, the first with restart, at a low noise variance and
    again at a higher one, where rank 4 is the best choice at both. FORGET must be 3."""
    elements = polynomial_elements()
    for noise_var in (64, 1024):
        run.frame(100, noise_var=noise_var, restart=1, elements=elements)
        run.frame(100, noise_var=noise_var, elements=elements)


# RANK-DEFICIENT PAIRS
RANK_ONE_ROW = ((-2048, -2048), (1500, -1200), (-1800, 1300), (1100, 2000))
SECOND_ROW = ((1900, 1024), (-1300, -1700), (1200, -2000), (-1600, 1400))


def row_elements(even_row, odd_row):
    """Row n = 4 subband + rx carries even_row or odd_row by the parity of n, as (I, Q) of ports 0
    to 3, the same at all three occasions."""
    elements = []
    for element in range(BEATS):
        sample = (odd_row if (element >> 2) & 1 else even_row)[element & 3]
        elements.append((sample, sample, sample))
    return elements


def rank_deficient_pairs(run):
    """Two visits of UE 157 at a time, the first with restart and the second straight after its
    last beat: every row the same vector at noise_var 1 and 0, then rows alternating between two
    vectors at noise_var 4. Every pair starts on a drained pipeline, so that both banks are free
    and each UE enters on 256 consecutive cycles. FORGET must be 3 and the masks at reset."""
    for noise_var, odd_row in ((1, RANK_ONE_ROW), (0, RANK_ONE_ROW), (4, SECOND_ROW)):
        elements = row_elements(RANK_ONE_ROW, odd_row)
        run.drain()
        run.frame(157, noise_var=noise_var, restart=1, elements=elements)
        run.frame(157, noise_var=noise_var, elements=elements)


def run_highsnr():
    """The high-SNR visits alone. The bench takes twelve runs at most, so sign-off runs the same
    visits at the end of stress_k3, and this case runs by hand (+test=highsnr)."""
    run = Run("highsnr", 13)
    run.write(REG_FORGET, 3)
    high_snr_visits(run)
    run.drain()
    counters(run)
    run.write_files(watchdog=20000)


RUNS = {
    "workload": run_workload,
    "resets": run_resets,
    "intake": run_intake,
    "backpressure": run_backpressure,
    "context": run_context,
    "priority": run_priority,
    "empty": run_empty,
    "registers": run_registers,
    "stress_k3": lambda: run_stress(3, "stress_k3", 9, limits=True),
    "stress_k7": lambda: run_stress(7, "stress_k7", 10),
    "clear": run_clear,
    "reserved": run_reserved,
    "highsnr": run_highsnr,
}

def main():
    parser = argparse.ArgumentParser(
        description="Write the command and expected-result files of the top-level bench runs.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    for name in args.runs or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main()
