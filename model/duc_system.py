# ---------------------------------------------------------------
# duc_system.py
# Period-level system model of the top level
# ---------------------------------------------------------------

import heapq
import itertools

import duc_model as signal

# ---------------------------------------------------------------
# Timeline
# ---------------------------------------------------------------
DSP_PS = 8138
FH_PS = 16276
RING_PS = 50000
EDGE_CLEARANCE_PS = 400

# A frame whose last word is handled this long or more after rst_dsp_n falls is a window drop.
RESET_FALL_DROP_PS = 8000
# A frame whose last word is handled this long or more before rst_dsp_n falls is accepted.
RESET_FALL_ACCEPT_PS = 2000

PERIOD_CYCLES = 512
RADIO_FRAME_PERIODS = 2400
RADIO_FRAME_CYCLES = PERIOD_CYCLES * RADIO_FRAME_PERIODS
STROBE_SETTLE = 16
WINDOW_AHEAD = 15
SLOT_CLASSES = 16
RESET_MIN_PS = 200_000
OFFSET_SETTLE_PS = 1_000_000

# Edges after the boundary at which an antenna's first carrier enters run: HB3 takes the I value of combined
# sample m at HB3_TAKE_EDGE + 2m, and sample 0 leaves at DAC_FIRST_EDGE. A realignment zeroes what HB3 takes
# from REALIGN_ZERO_EDGE after the strobe edge, and dacN_valid falls at REALIGN_VALID_EDGE after it.
HB3_TAKE_EDGE = 28
DAC_FIRST_EDGE = 32
REALIGN_ZERO_EDGE = 5
REALIGN_VALID_EDGE = 35

# Crossings are kept this far from a boundary, so their latency never decides an outcome.
MARGIN_CYCLES = 40

# SCHEDULER_STATUS follows a change of the scheduler's status within this time.
STATUS_FOLLOW_PS = 500_000

# The receiver's aligned flag falls within MARGIN_CYCLES of the edge at which the scheduler acts on a strobe,
# STROBE_ACT_EDGE after the strobe edge.
STROBE_ACT_EDGE = 2

# The antenna gate passes edges from one before the boundary at which a port bit rises to GATE_LAST_EDGE after
# the one at which the last falls. A realignment moves the ports REALIGN_PORT_EDGE after the strobe edge.
GATE_LAST_EDGE = 129
REALIGN_PORT_EDGE = 3

# A format change that reaches the partition at least FORMAT_SETTLE cycles before the last cycle in which the
# held pair can load is taken, one that comes later may be taken or not.
FORMAT_SETTLE = 8

# A change that reaches the partition while the antenna gate is closed, at least FORMAT_QUIET cycles from any
# gated edge, is loaded at an exact edge: the two synchroniser stages, format_settled and the held pair each
# take one gated edge. The last edge of a dsp reset counts as the first of them when the change came before it.
FORMAT_QUIET = 2
FORMAT_LOAD_EDGE = 4

CHUNK = 32
HASH_START = 0xCBF29CE484222325
HASH_PRIME = 0x100000001B3
MASK64 = (1 << 64) - 1

# ---------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------
NODES = 5

CARRIER_ENABLE = 0x00
RELEASE_OFFSET = 0x01
SCHEDULER_STATUS = 0x02
FRAMES_ACCEPTED = 0x03
DROPS_WINDOW = 0x04
DROPS_TRUNCATED = 0x05
DROPS_REPEAT = 0x06
PAIRS_MUTED = 0x07

NCO_FREQ = (0x00, 0x04)
NCO_PHASE = (0x01, 0x05)
GAIN = (0x02, 0x06)
OUTPUT_FORMAT = 0x03
ANTENNA_STATUS = 0x08
FORMAT_WIDTH = 2

NODE0_WIDTHS = {CARRIER_ENABLE: 8, RELEASE_OFFSET: 9}
NODE0_READ_ONLY = (SCHEDULER_STATUS, FRAMES_ACCEPTED, DROPS_WINDOW, DROPS_TRUNCATED, DROPS_REPEAT, PAIRS_MUTED)
ANTENNA_WIDTHS = {0x00: 32, 0x01: 32, 0x02: 16, 0x04: 32, 0x05: 32, 0x06: 16}

# Ring expectation modes understood by the bench
EXPECT_PASS = 0
EXPECT_NOTHING = 1
EXPECT_BURST = 2
EXPECT_LAST_DONE = 3
EXPECT_ANY = 4
EXPECT_TRACK = 5

# Bench pin numbers
PIN_STROBE = 0
PIN_RST_DSP = 1
PIN_RST_FH = 2
PIN_RST_RING = 3

OFF, LEAD, RUN, DRAIN = "off", "lead", "run", "drain"


# Counter that every header of a burst steps, by the outcome of the first
BURST_COUNTERS = {"window": DROPS_WINDOW, "repeat": DROPS_REPEAT, "accepted": DROPS_TRUNCATED}


class ScenarioError(Exception):
    pass


def chunk_hash(samples):
    value = HASH_START
    for sample in samples:
        value = ((value ^ sample) * HASH_PRIME) & MASK64
    return value


def first_dependent_sample():
    """DAC index of the first sample whose halfband sum holds carrier input 0 (odd phase, tap b[0])."""
    index = 0
    for _ in range(3):
        index = 2 * index + 1
    return index


class Clock:
    def __init__(self, period, phase):
        self.period = period
        self.phase = phase

    def edge(self, number):
        return self.phase + number * self.period

    def first_after(self, time):
        if time < self.phase:
            return 0
        return (time - self.phase) // self.period + 1

    def last_at_or_before(self, time):
        return (time - self.phase) // self.period

    def clear_of_edges(self, time):
        """A time at least EDGE_CLEARANCE_PS away from every edge of this clock."""
        half = self.period // 2
        while True:
            offset = (time - self.phase) % half
            if EDGE_CLEARANCE_PS <= offset <= half - EDGE_CLEARANCE_PS:
                return time
            time += EDGE_CLEARANCE_PS


# ---------------------------------------------------------------
# Bench items
# ---------------------------------------------------------------
class Packet:
    def __init__(self, time, data, mode=EXPECT_PASS, tag=0):
        self.time = time
        self.data = list(data)
        self.expect = list(data)
        self.mask = [0xFF] * len(data)
        self.mode = mode
        self.tag = tag
        self.first_edge = None
        self.returned = len(self.data)
        self.cut = False

    def line(self):
        data = self.data + [0] * (6 - len(self.data))
        expect = self.expect + [0] * (6 - len(self.expect))
        mask = self.mask + [0] * (6 - len(self.mask))
        fields = [f"R {self.time} {len(self.data)}"]
        fields += [f"{byte:02x}" for byte in data]
        fields += [str(self.mode)]
        fields += [f"{byte:02x}" for byte in expect]
        fields += [f"{byte:02x}" for byte in mask]
        fields += [str(self.tag), str(self.returned)]
        return " ".join(fields)


class Frame:
    def __init__(self, antenna, carrier, stream, sequence, codes, payload_words, header=None):
        self.antenna = antenna
        self.carrier = carrier
        self.stream = stream
        self.sequence = sequence
        self.codes = codes
        self.header = header if header is not None else header_word(antenna, carrier, stream, sequence)
        self.words = [self.header] + pack_codes(codes)[:payload_words]
        self.edges = []
        self.state = None
        self.complete = False
        self.cut_by_realign = False

    @property
    def slot(self):
        return slot_of(self.sequence, self.carrier, self.stream)


def header_word(antenna, carrier, stream, sequence):
    return (antenna << 30) | (carrier << 29) | (stream << 28) | (sequence & 0xFFF)


def pack_codes(codes):
    words = []
    for word in range(8):
        value = 0
        for position in range(8):
            value |= (codes[8 * word + position] & 0xF) << (4 * position)
        words.append(value)
    return words


def slot_of(sequence, carrier, stream):
    return ((sequence % SLOT_CLASSES) << 2) | (carrier << 1) | stream


class Carrier:
    def __init__(self):
        self.state = OFF
        self.stop = False
        self.fetched = (0, 0, 0)
        self.run = None


class Run:
    def __init__(self, antenna, carrier, epoch, start, words):
        self.antenna = antenna
        self.carrier = carrier
        self.epoch = epoch
        self.start = start
        self.freq, self.phase, self.gain = words
        self.blocks = []
        self.stop = None
        self.cut = None


# ---------------------------------------------------------------
# System
# ---------------------------------------------------------------
class System:
    def __init__(self, name, hb1_taps=15, dsp_phase=2000, fh_phase=5317, ring_phase=11911):
        self.name = name
        self.hb1_taps = hb1_taps
        self.dsp = Clock(DSP_PS, dsp_phase)
        self.fh = Clock(FH_PS, fh_phase)
        self.ring = Clock(RING_PS, ring_phase)
        self.now = 0
        self.queue = []
        self.order = itertools.count()
        self.lines = []
        self.notes = []
        self.figures = False
        self.measure = None
        self.equal_windows = []

        # pins
        self.in_reset = {"dsp": False, "fh": False, "ring": False}
        self.release_edge = {"dsp": None, "fh": None, "ring": None}

        # ring registers
        self.enable = 0
        self.enable_time = None
        self.offset = 0
        self.offset_time = None
        self.words = [[[0, 0, 0] for _ in range(2)] for _ in range(4)]
        self.output_format = [0] * 4
        self.ring_free_edge = 0
        self.in_flight = []

        # scheduler
        self.aligned = False
        self.epoch = 0
        self.next_boundary = None
        self.boundaries = {}
        self.pairs_muted = 0
        self.realign_edge = None
        self.kept_index = 0
        self.status_time = None

        # receiver and slot tables
        self.records = [[False] * 64 for _ in range(4)]
        self.valid = [[False] * 64 for _ in range(4)]
        self.buffer = [[None] * 64 for _ in range(4)]
        self.accepted = 0
        self.drops_window = 0
        self.drops_truncated = 0
        self.drops_repeat = 0
        self.fh_free_edge = 0
        self.frame_in_progress = None
        self.last_frame = None
        self.last_complete = None
        self.counter_change = {}
        self.counter_read = {}
        self.bursts_open = set()

        # carriers
        self.carriers = [[Carrier() for _ in range(2)] for _ in range(4)]
        self.runs = []

        # output format: register changes and port history per antenna, dsp resets
        self.format_changes = [[] for _ in range(4)]
        self.port_log = [[] for _ in range(4)]
        self.dsp_resets = []
        self.format_windows = []

    # -----------------------------------------------------------
    # Event queue
    # -----------------------------------------------------------
    def schedule(self, time, action):
        heapq.heappush(self.queue, (time, next(self.order), action))

    def advance(self, time):
        if time < self.now:
            raise ScenarioError(f"{self.name}: time goes back from {self.now} to {time}")
        while True:
            event_time = self.queue[0][0] if self.queue else None
            boundary_time = self.boundary_time(self.next_boundary) if self.next_boundary is not None else None
            candidates = [value for value in (event_time, boundary_time) if value is not None and value <= time]
            if not candidates:
                break
            if boundary_time is not None and boundary_time in candidates and (event_time is None or boundary_time <= event_time):
                self.now = boundary_time
                self.on_boundary(self.next_boundary)
            else:
                event_time, _, action = heapq.heappop(self.queue)
                self.now = event_time
                action()
        self.now = time

    def emit(self, time, text):
        self.lines.append((time, len(self.lines), text))

    # -----------------------------------------------------------
    # Boundaries and their times
    # -----------------------------------------------------------
    def boundary_cycle(self, number, epoch=None):
        if epoch is None:
            epoch = self.epoch
        edge, offset = self.boundaries[epoch]
        return edge + STROBE_SETTLE + offset + PERIOD_CYCLES * number

    def boundary_time(self, number, epoch=None):
        return self.dsp.edge(self.boundary_cycle(number, epoch))

    def at(self, number, cycles=0, clock=None):
        """Time in period number of the current alignment, cycles after its boundary, clear of clock edges."""
        time = self.dsp.edge(self.boundary_cycle(number) + cycles) + DSP_PS // 2 + 300
        return (clock or self.dsp).clear_of_edges(time)

    def current_period(self):
        if self.next_boundary is None or self.next_boundary == 0:
            return None
        return self.next_boundary - 1

    def index(self, number):
        return number % RADIO_FRAME_PERIODS

    def distance_to_boundary(self, time):
        """Cycles from time to the nearest boundary of the current alignment (None when there is none)."""
        if self.epoch not in self.boundaries:
            return None
        edge, offset = self.boundaries[self.epoch]
        origin = self.dsp.edge(edge + STROBE_SETTLE + offset)
        if time < origin - PERIOD_CYCLES * DSP_PS:
            return None
        phase = (time - origin) % (PERIOD_CYCLES * DSP_PS)
        return min(phase, PERIOD_CYCLES * DSP_PS - phase) / DSP_PS

    def where(self, time=None):
        time = self.now if time is None else time
        period = self.current_period()
        if period is None:
            return f"at {time / 1e6:.3f} us, unaligned"
        return f"at {time / 1e6:.3f} us, period {period}, {(time - self.boundary_time(period)) / DSP_PS:.0f} cycles in"

    def check_margin(self, time, what, margin=MARGIN_CYCLES):
        distance = self.distance_to_boundary(time)
        if distance is not None and self.next_boundary is not None and distance < margin:
            period = self.current_period()
            raise ScenarioError(f"{self.name}: {what} lies {distance:.1f} cycles from a boundary (period {period}, "
                                f"{(time - self.boundary_time(period)) / DSP_PS:.0f} cycles in)")

    # -----------------------------------------------------------
    # Pins
    # -----------------------------------------------------------
    def pin(self, time, number, value):
        self.advance(time)
        self.emit(time, f"P {time} {number} {value}")

    def strobe(self, cycle, high=8):
        """Frame strobe first sampled high at dsp edge cycle, held for high cycles."""
        rise = self.dsp.edge(cycle) - DSP_PS // 2
        fall = self.dsp.edge(cycle + high) - DSP_PS // 2
        self.pin(rise, PIN_STROBE, 1)
        self.schedule(self.dsp.edge(cycle), lambda: self.on_strobe_edge(cycle))
        self.advance(fall)
        self.pin(fall, PIN_STROBE, 0)

    def on_strobe_edge(self, cycle):
        if self.in_reset["dsp"]:
            return
        released = self.release_edge["dsp"]
        if released is not None:
            if cycle == released:
                return
            if cycle < released + 4:
                raise ScenarioError(f"{self.name}: strobe edge {cycle - released + 1} after a dsp reset has no fixed outcome")
        if self.offset_time is not None and self.now - self.offset_time < OFFSET_SETTLE_PS:
            raise ScenarioError(f"{self.name}: RELEASE_OFFSET changed less than 1 us before the strobe edge at cycle {cycle}")
        if self.expected_strobe(cycle):
            self.notes.append(f"expected strobe at cycle {cycle}, offset {self.offset}")
            return
        self.realign(cycle)

    def expected_strobe(self, cycle):
        """The edge lies 16 + RELEASE_OFFSET (current value) before a later boundary with index 0."""
        if not self.aligned:
            return False
        edge, kept = self.boundaries[self.epoch]
        distance = (cycle + STROBE_SETTLE + self.offset) - (edge + STROBE_SETTLE + kept)
        return distance > 0 and distance % RADIO_FRAME_CYCLES == 0

    def realign(self, cycle):
        if self.enable_time is not None and self.now - self.enable_time < MARGIN_CYCLES * DSP_PS:
            raise ScenarioError(f"{self.name}: enable change just before the strobe edge at cycle {cycle}")

        # A boundary at the edge after the strobe edge comes before the scheduler acts. The index and the
        # carriers step there, and the release that it would start is stopped before its first code.
        if self.next_boundary is not None and self.boundary_cycle(self.next_boundary) == cycle + 1:
            self.on_boundary(self.next_boundary, release=False)

        if self.aligned:
            self.kept_index = self.index(self.current_period())
            self.status_time = self.dsp.edge(cycle + STROBE_ACT_EDGE)
        self.cut_everything(cycle, realign=True)
        self.aligned = False
        self.clear_slot_tables()
        self.receiver_aligned_fall(realign=True)
        self.realign_edge = cycle + STROBE_ACT_EDGE
        self.epoch += 1
        self.boundaries[self.epoch] = (cycle, self.offset)
        self.next_boundary = 0
        self.notes.append(f"alignment {self.epoch} at strobe edge {cycle}, offset {self.offset}")

    def reset(self, domain, time, hold=RESET_MIN_PS):
        """One reset pin low from time for hold ps."""
        number = {"dsp": PIN_RST_DSP, "fh": PIN_RST_FH, "ring": PIN_RST_RING}[domain]
        self.pin(time, number, 0)
        self.on_reset_assert(domain, time)
        self.advance(time + hold)
        self.pin(time + hold, number, 1)
        self.on_reset_release(domain, time + hold)

    def reset_together(self, domains, time, hold=RESET_MIN_PS, releases=None):
        numbers = {"dsp": PIN_RST_DSP, "fh": PIN_RST_FH, "ring": PIN_RST_RING}
        for domain in domains:
            self.pin(time, numbers[domain], 0)
            self.on_reset_assert(domain, time)
        releases = releases or {domain: time + hold for domain in domains}
        for domain in sorted(domains, key=lambda name: releases[name]):
            self.advance(releases[domain])
            self.pin(releases[domain], numbers[domain], 1)
            self.on_reset_release(domain, releases[domain])

    def on_reset_assert(self, domain, time):
        if self.bursts_open and domain in ("fh", "dsp"):
            raise ScenarioError(f"{self.name}: {domain} reset during a header burst")
        self.in_reset[domain] = True
        if domain == "dsp":
            self.receiver_reset_fall(time)
            self.dsp_resets.append([self.dsp.last_at_or_before(time), None])
            self.cut_everything(self.dsp.last_at_or_before(time))
            for antenna in range(4):
                for carrier in range(2):
                    self.carriers[antenna][carrier].fetched = (0, 0, 0)
            self.aligned = False
            self.next_boundary = None
            self.kept_index = 0
            self.status_time = None
            self.clear_slot_tables()
            self.pairs_muted = 0
            self.receiver_aligned_fall()
        elif domain == "fh":
            self.frame_in_progress = None
            self.records = [[False] * 64 for _ in range(4)]
            self.accepted = 0
            self.drops_window = 0
            self.drops_truncated = 0
            self.drops_repeat = 0
            self.clear_slot_tables()
        else:
            self.cut_packets(time)
            self.set_enable(0, time)
            self.offset = 0
            self.offset_time = time
            self.words = [[[0, 0, 0] for _ in range(2)] for _ in range(4)]
            for antenna in range(4):
                self.set_format(antenna, 0, time)

    def on_reset_release(self, domain, time):
        self.in_reset[domain] = False
        clock = {"dsp": self.dsp, "fh": self.fh, "ring": self.ring}[domain]
        self.release_edge[domain] = clock.first_after(time)
        if domain == "dsp":
            self.dsp_resets[-1][1] = self.dsp.first_after(time)

    # -----------------------------------------------------------
    # Ring
    # -----------------------------------------------------------
    def packet(self, data, earliest, mode=EXPECT_PASS, tag=0, first_edge=None):
        """Queue a ring packet at its first free slot not before earliest; returns the Packet."""
        if first_edge is None:
            first_edge = max(self.ring.first_after(earliest), self.ring_free_edge)
        fire = self.ring.edge(first_edge) - RING_PS // 2
        if fire < self.now:
            raise ScenarioError(f"{self.name}: packet placed in the past")
        packet = Packet(fire, data, mode, tag)
        packet.first_edge = first_edge
        self.ring_free_edge = first_edge + len(data) + 1
        self.in_flight.append(packet)
        self.schedule(self.ring.edge(first_edge), lambda: self.on_packet_start(packet))
        self.emit(fire, packet)
        return packet

    def on_packet_start(self, packet):
        released = self.release_edge["ring"]
        first_edge = packet.first_edge
        if released is not None and released < first_edge < released + 4:
            raise ScenarioError(f"{self.name}: packet at ring edge {first_edge - released + 1} after a reset")
        if self.in_reset["ring"] or (released is not None and first_edge == released):
            packet.mode = EXPECT_NOTHING
        elif len(packet.data) == 6:
            self.schedule_packet(packet)
        elif packet.mode == EXPECT_PASS:
            packet.mode = EXPECT_ANY

    def cut_packets(self, time):
        """A ring reset at time: bytes that left node 4 before it come out, the rest never do."""
        waiting = []
        for packet in self.in_flight:
            launches = [self.ring.edge(packet.first_edge + position + 4) for position in range(len(packet.data))]
            if time > launches[-1] + RING_PS:
                continue
            waiting.append(packet)
            if time < self.ring.edge(packet.first_edge):
                continue
            for launch in launches:
                if launch - EDGE_CLEARANCE_PS <= time <= launch + RING_PS // 2 + EDGE_CLEARANCE_PS:
                    raise ScenarioError(f"{self.name}: ring reset too close to the launch of a packet byte")
            returned = sum(1 for launch in launches if launch + RING_PS // 2 < time)
            if returned == len(packet.data):
                continue
            if packet.mode not in (EXPECT_PASS, EXPECT_ANY, EXPECT_NOTHING):
                raise ScenarioError(f"{self.name}: ring reset cuts a tracked packet")
            packet.cut = True
            packet.returned = returned
            if returned == 0:
                packet.mode = EXPECT_NOTHING
        self.in_flight = waiting

    def schedule_packet(self, packet):
        node = packet.data[0] & 7
        is_read = bool(packet.data[0] & 0x80)
        address = packet.data[1] & 0x7F
        if node >= NODES:
            return
        packet.expect[1] |= 0x80
        address_time = self.ring.edge(packet.first_edge + 1 + node)
        write_time = self.ring.edge(packet.first_edge + 6 + node)
        if is_read:
            self.schedule(address_time, lambda: self.on_read(packet, node, address))
        else:
            value = int.from_bytes(bytes(packet.data[2:6]), "big")
            self.schedule(address_time, lambda: self.on_write_address(packet, node, address))
            self.schedule(write_time, lambda: self.on_write(packet, node, address, value))

    def on_read(self, packet, node, address):
        if packet.cut:
            return
        if self.in_reset["ring"]:
            raise ScenarioError(f"{self.name}: read cut by a ring reset")
        value = self.read_register(node, address, packet)
        if packet.mode == EXPECT_PASS:
            packet.expect[2:6] = list(value.to_bytes(4, "big"))

    def on_write_address(self, packet, node, address):
        if packet.cut:
            return
        if node >= 1 and address in ANTENNA_WIDTHS:
            antenna = node - 1
            carrier = address >> 2
            state = self.carriers[antenna][carrier].state
            run = self.carriers[antenna][carrier].run
            just_started = (state == RUN and run.start == self.current_period()
                            and self.now - self.boundary_time(run.start) < 2 * MARGIN_CYCLES * DSP_PS)
            if state == LEAD or just_started or self.lead_starts_soon(antenna, carrier):
                if packet.mode != EXPECT_BURST:
                    raise ScenarioError(f"{self.name}: word write to antenna {antenna} carrier {carrier} during its lead-in")

    def lead_starts_soon(self, antenna, carrier):
        if self.next_boundary is None:
            return False
        if self.carriers[antenna][carrier].state != OFF:
            return False
        distance = self.boundary_time(self.next_boundary) - self.now
        return distance < MARGIN_CYCLES * DSP_PS and bool(self.enable >> (2 * antenna + carrier) & 1)

    def on_write(self, packet, node, address, value):
        if packet.cut:
            return
        if self.in_reset["ring"]:
            raise ScenarioError(f"{self.name}: write cut by a ring reset")
        if packet.mode == EXPECT_BURST:
            packet.mask[1] &= 0x7F
        if node == 0:
            if address in NODE0_WIDTHS:
                value &= (1 << NODE0_WIDTHS[address]) - 1
                if address == CARRIER_ENABLE:
                    self.check_margin(self.now + 4 * DSP_PS, "enable change")
                    self.set_enable(value, self.now)
                else:
                    self.offset = value
                    self.offset_time = self.now
        elif address in ANTENNA_WIDTHS:
            antenna = node - 1
            carrier = address >> 2
            position = address & 3
            self.words[antenna][carrier][position] = value & ((1 << ANTENNA_WIDTHS[address]) - 1)
        elif address == OUTPUT_FORMAT:
            self.set_format(node - 1, value & ((1 << FORMAT_WIDTH) - 1), self.now)

    def read_register(self, node, address, packet):
        if node == 0:
            if address == CARRIER_ENABLE:
                return self.enable
            if address == RELEASE_OFFSET:
                return self.offset
            if address in NODE0_READ_ONLY:
                self.check_margin(self.now, "status read")
                if address in self.bursts_open:
                    raise ScenarioError(f"{self.name}: counter {address} read during a header burst")
                changed = self.counter_change.get(address)
                if changed is not None and self.now - changed < MARGIN_CYCLES * DSP_PS:
                    raise ScenarioError(f"{self.name}: counter {address} read just after it changed ({self.where()})")
                self.counter_read[address] = self.now
            if address == SCHEDULER_STATUS:
                if self.status_time is not None and self.now - self.status_time < STATUS_FOLLOW_PS:
                    raise ScenarioError(f"{self.name}: status read {(self.now - self.status_time) / 1e3:.0f} ns "
                                        f"after the scheduler's status changed ({self.where()})")
                if self.aligned:
                    return (self.index(self.current_period()) << 16) | 1
                return self.kept_index << 16
            if address == FRAMES_ACCEPTED:
                return self.accepted & 0xFFFF
            if address == DROPS_WINDOW:
                return self.drops_window & 0xFFFF
            if address == DROPS_TRUNCATED:
                return self.drops_truncated & 0xFFFF
            if address == DROPS_REPEAT:
                return self.drops_repeat & 0xFFFF
            if address == PAIRS_MUTED:
                return self.pairs_muted & 0xFFFF
            return 0
        antenna = node - 1
        if address in ANTENNA_WIDTHS:
            return self.words[antenna][address >> 2][address & 3]
        if address == OUTPUT_FORMAT:
            return self.output_format[antenna]
        if address == ANTENNA_STATUS:
            self.check_margin(self.now, "antenna status read")
            value = 0
            for carrier in range(2):
                state = self.carriers[antenna][carrier].state
                if state in (RUN, DRAIN):
                    value |= 1 << carrier
                if state == LEAD or (state == RUN and self.carriers[antenna][carrier].run.start == self.current_period()):
                    packet.mask[5] &= ~(1 << (2 + carrier)) & 0xFF
            return value
        return 0

    def write(self, node, address, value, earliest, mode=EXPECT_PASS, tag=0):
        return self.packet([node, address] + list((value & 0xFFFFFFFF).to_bytes(4, "big")), earliest, mode, tag)

    def read(self, node, address, earliest, mode=EXPECT_PASS, tag=0):
        return self.packet([0x80 | node, address, 0, 0, 0, 0], earliest, mode, tag)

    def set_format(self, antenna, value, time):
        """OUTPUT_FORMAT of antenna changes at time, and the partition can see it from the next dsp edge on."""
        if value != self.output_format[antenna]:
            self.format_changes[antenna].append((self.dsp.first_after(time), value))
        self.output_format[antenna] = value

    def set_enable(self, value, time):
        previous = self.enable
        self.enable = value
        self.enable_time = time
        for antenna in range(4):
            for carrier in range(2):
                bit = 2 * antenna + carrier
                if (previous >> bit) & 1 and not (value >> bit) & 1:
                    state = self.carriers[antenna][carrier].state
                    if state in (LEAD, RUN):
                        self.carriers[antenna][carrier].stop = True

    # -----------------------------------------------------------
    # Fronthaul
    # -----------------------------------------------------------
    def frame(self, earliest, antenna, carrier, stream, sequence, codes, payload_words=8, gaps=0, header=None,
              first_edge=None, margin=True):
        """Queue one frame on the fronthaul; nibble i of gaps is the number of idle cycles after word i."""
        gaps &= (1 << (4 * payload_words)) - 1
        frame = Frame(antenna, carrier, stream, sequence, codes, payload_words, header)
        if first_edge is None:
            first_edge = max(self.fh.first_after(earliest), self.fh_free_edge)
        edge = first_edge
        for position in range(len(frame.words)):
            frame.edges.append(edge)
            edge += 1 + ((gaps >> (4 * position)) & 0xF)
        self.fh_free_edge = frame.edges[-1] + 1
        self.last_frame = frame
        fire = self.fh.edge(first_edge) - FH_PS // 2
        if fire < self.now:
            raise ScenarioError(f"{self.name}: frame placed in the past")
        self.emit(fire, f"F {fire} 1 {len(frame.words)} {gaps:x} " + " ".join(f"{word:08x}" for word in frame.words))
        header_time = self.fh.edge(frame.edges[0])
        self.schedule(header_time, lambda: self.on_header(frame, margin))
        if payload_words == 8:
            self.schedule(self.fh.edge(frame.edges[-1]), lambda: self.on_complete(frame, margin))
        return frame

    def stray_word(self, earliest, data):
        """One word with fh_valid high and fh_sof low, sent only where no frame is open."""
        if self.last_frame is not None and len(self.last_frame.words) < 9:
            raise ScenarioError(f"{self.name}: a stray word would extend a short frame")
        edge = max(self.fh.first_after(earliest), self.fh_free_edge)
        self.fh_free_edge = edge + 1
        fire = self.fh.edge(edge) - FH_PS // 2
        self.emit(fire, f"F {fire} 0 1 0 {data:08x}")

    def on_header(self, frame, margin):
        released = self.release_edge["fh"]
        edge = frame.edges[0]
        previous = self.frame_in_progress
        if previous is not None and previous.state == "accepted" and not previous.complete:
            self.drops_truncated += 1
            self.touch(DROPS_TRUNCATED)
        self.frame_in_progress = None
        if self.in_reset["fh"] or (released is not None and edge == released):
            frame.state = "ignored"
            return
        if released is not None and released < edge < released + 4:
            raise ScenarioError(f"{self.name}: frame at fh edge {edge - released + 1} after a reset")
        if margin:
            self.check_margin(self.now, f"header of frame {frame.antenna}/{frame.carrier}/{frame.stream}/{frame.sequence}")
            self.check_receiver_fall(self.now, f"header of frame {frame.sequence}")
        self.frame_in_progress = frame
        frame.state = self.judge(frame)

        # a frame dropped at its header stays dropped, whatever the index does while it lasts
        if margin and frame.state == "accepted":
            self.check_margin(self.fh.edge(frame.edges[-1]) + 4 * DSP_PS, "end of a frame")
            if self.next_boundary is not None and self.fh.edge(frame.edges[-1]) > self.boundary_time(self.next_boundary):
                raise ScenarioError(f"{self.name}: frame {frame.sequence} spans a boundary")
        if frame.state == "window":
            self.drops_window += 1
            self.touch(DROPS_WINDOW)
        elif frame.state == "repeat":
            self.drops_repeat += 1
            self.touch(DROPS_REPEAT)

    def judge(self, frame):
        period = self.current_period()
        if not self.aligned or frame.sequence >= RADIO_FRAME_PERIODS:
            return "window"
        if not 1 <= (frame.sequence - self.index(period)) % RADIO_FRAME_PERIODS <= WINDOW_AHEAD:
            return "window"
        if self.records[frame.antenna][frame.slot]:
            return "repeat"
        return "accepted"

    def header_burst(self, earliest, antenna, carrier, stream, sequence, count, header=None):
        """Headers alone on count consecutive fh edges; every header after the first is judged like it."""
        first = Frame(antenna, carrier, stream, sequence, [0] * 64, 0, header)
        last = Frame(antenna, carrier, stream, sequence, [0] * 64, 0, header)
        edge = max(self.fh.first_after(earliest), self.fh_free_edge)
        first.edges = [edge]
        last.edges = [edge + count - 1]
        self.fh_free_edge = edge + count
        self.last_frame = last
        fire = self.fh.edge(edge) - FH_PS // 2
        if fire < self.now:
            raise ScenarioError(f"{self.name}: burst placed in the past")
        self.emit(fire, f"B {fire} {count} {first.header:08x}")
        self.schedule(self.fh.edge(first.edges[0]), lambda: self.on_burst_start(first))
        self.schedule(self.fh.edge(last.edges[0]), lambda: self.on_burst_end(first, last, count))
        return last

    def on_burst_start(self, first):
        self.on_header(first, True)
        if first.state == "ignored":
            raise ScenarioError(f"{self.name}: header burst during an fh reset")
        self.bursts_open.add(BURST_COUNTERS[first.state])

    def on_burst_end(self, first, last, count):
        state = self.judge(last)
        if self.in_reset["fh"] or state != first.state or self.frame_in_progress is not first:
            raise ScenarioError(f"{self.name}: header burst {first.sequence} changes its outcome ({self.where()})")
        self.check_margin(self.now, f"end of header burst {first.sequence}")
        address = BURST_COUNTERS[state]
        self.bursts_open.discard(address)
        if state == "window":
            self.drops_window += count - 1
        elif state == "repeat":
            self.drops_repeat += count - 1
        else:
            self.drops_truncated += count - 1
            last.state = "accepted"
            self.frame_in_progress = last
        self.touch(address)

    def on_complete(self, frame, margin):
        if margin and frame.cut_by_realign:
            self.check_receiver_fall(self.now, f"end of frame {frame.sequence}")
        if frame.state != "accepted" or self.frame_in_progress is not frame:
            return
        frame.complete = True
        self.frame_in_progress = None
        self.last_complete = frame
        self.accepted += 1
        self.touch(FRAMES_ACCEPTED)
        self.records[frame.antenna][frame.slot] = True
        arrival = self.now + 4 * DSP_PS
        if margin:
            self.check_margin(arrival, "completion event")
        period = self.current_period()
        if self.aligned and 1 <= (frame.sequence - self.index(period)) % RADIO_FRAME_PERIODS <= WINDOW_AHEAD:
            self.valid[frame.antenna][frame.slot] = True
            self.buffer[frame.antenna][frame.slot] = frame.codes

    def touch(self, address):
        """A counter changes now; a read of it must not lie within the margin."""
        self.counter_change[address] = self.now
        read = self.counter_read.get(address)
        if read is not None and self.now - read < MARGIN_CYCLES * DSP_PS:
            raise ScenarioError(f"{self.name}: counter {address} changes just after a read of it ({self.where()})")

    def receiver_aligned_fall(self, realign=False):
        frame = self.frame_in_progress
        if frame is not None and frame.state == "accepted" and not frame.complete:
            self.drops_window += 1
            self.touch(DROPS_WINDOW)
            frame.state = "window"
            frame.cut_by_realign = realign
        self.records = [[False] * 64 for _ in range(4)]

    def receiver_reset_fall(self, time):
        """The receiver handles each payload word at the fh edge after the one that takes it, and the fall of
        rst_dsp_n reaches its logic later than that edge does. Between the two limits the count is free, so a
        frame accepted at its header whose last word is handled there refuses the scenario."""
        for frame in (self.frame_in_progress, self.last_complete):
            if frame is None or frame.state != "accepted" or len(frame.words) < 9:
                continue
            handled = self.fh.edge(frame.edges[-1] + 1) - time
            if -RESET_FALL_ACCEPT_PS < handled < RESET_FALL_DROP_PS:
                raise ScenarioError(f"{self.name}: the last word of frame {frame.sequence} is handled "
                                    f"{handled / 1e3:+.3f} ns from the fall of rst_dsp_n ({self.where()})")

        # completed on the last fh edge before the fall, but handled after it
        frame = self.last_complete
        if frame is None or frame.state != "accepted":
            return
        if self.fh.edge(frame.edges[-1] + 1) - time >= RESET_FALL_DROP_PS:
            self.accepted -= 1
            self.drops_window += 1
            self.touch(DROPS_WINDOW)
            frame.state = "window"

    def check_receiver_fall(self, time, what):
        """The receiver takes the unaligned status of a realignment from its crossing, so a header, or the end
        of a frame open at the strobe, must not lie between the strobe edge and MARGIN_CYCLES after the act."""
        if self.realign_edge is None:
            return
        first = self.dsp.edge(self.realign_edge - STROBE_ACT_EDGE)
        last = self.dsp.edge(self.realign_edge + MARGIN_CYCLES)
        if first <= time < last:
            raise ScenarioError(f"{self.name}: {what} lies {(time - self.dsp.edge(self.realign_edge)) / DSP_PS:.1f} "
                                f"cycles from the edge at which the scheduler acts on a strobe")

    def clear_slot_tables(self):
        self.valid = [[False] * 64 for _ in range(4)]

    # -----------------------------------------------------------
    # Boundary
    # -----------------------------------------------------------
    def on_boundary(self, number, release=True):
        index = self.index(number)
        self.status_time = self.boundary_time(number)
        if number == 0:
            self.aligned = True
            self.records = [[False] * 64 for _ in range(4)]
        else:
            previous = self.index(number - 1) % SLOT_CLASSES
            for antenna in range(4):
                for low in range(4):
                    self.records[antenna][(previous << 2) | low] = False

        for antenna in range(4):
            for carrier in range(2):
                self.step_carrier(antenna, carrier, number)
            self.log_ports(antenna, self.boundary_cycle(number))

        for antenna in range(4):
            released = any(self.carriers[antenna][carrier].state == RUN for carrier in range(2))
            for carrier in range(2):
                state = self.carriers[antenna][carrier]
                if state.state == RUN and not release:
                    state.run.blocks.append(None)
                elif state.state == RUN:
                    first = slot_of(index, carrier, 0)
                    second = slot_of(index, carrier, 1)
                    if released and self.valid[antenna][first] and self.valid[antenna][second]:
                        in_phase = signal.decode_frame(self.buffer[antenna][first])
                        quadrature = signal.decode_frame(self.buffer[antenna][second])
                        state.run.blocks.append(list(zip(in_phase, quadrature)))
                    else:
                        state.run.blocks.append(None)
                        self.pairs_muted += 1
                elif state.state == DRAIN:
                    state.run.blocks.append(None)
            for low in range(4):
                self.valid[antenna][((index % SLOT_CLASSES) << 2) | low] = False
        self.next_boundary = number + 1

    def step_carrier(self, antenna, carrier, number):
        state = self.carriers[antenna][carrier]
        enabled = bool(self.enable >> (2 * antenna + carrier) & 1)
        if state.state == OFF:
            if enabled and self.aligned:
                state.state = LEAD
                state.fetched = tuple(self.words[antenna][carrier])
        elif state.state == LEAD:
            if state.stop:
                state.state = OFF
                state.stop = False
            else:
                state.state = RUN
                state.run = Run(antenna, carrier, self.epoch, number, state.fetched)
                self.runs.append(state.run)
        elif state.state == RUN:
            if state.stop:
                state.state = DRAIN
        else:
            state.state = OFF
            state.stop = False
            state.run.stop = number
            state.run = None

    def cut_everything(self, cycle, realign=False):
        """Stop every carrier at cycle, by a realignment at its strobe edge or by a dsp reset."""
        for antenna in range(4):
            for carrier in range(2):
                state = self.carriers[antenna][carrier]
                if state.run is not None:
                    state.run.stop = state.run.start + len(state.run.blocks)
                    state.run.cut = (cycle, realign)
                state.state = OFF
                state.stop = False
                state.run = None
            self.log_ports(antenna, cycle + REALIGN_PORT_EDGE if realign else cycle)

    def log_ports(self, antenna, cycle):
        """Port bits of the partition from edge cycle on: any carrier out of off, any in run or drain."""
        states = [self.carriers[antenna][carrier].state for carrier in range(2)]
        entry = (cycle, any(state != OFF for state in states), any(state in (RUN, DRAIN) for state in states))
        log = self.port_log[antenna]
        if not log or log[-1][1:] != entry[1:]:
            log.append(entry)

    # -----------------------------------------------------------
    # Output format
    # -----------------------------------------------------------
    def load_edges(self, antenna, valid, end):
        """Intervals [start, stop) of clk_dsp edges at which the held pair of antenna can load, with what ends
        each: "run" for a carrier start, "reset" for a dsp reset, "gate" for the antenna gate or the run's end,
        and for an interval that starts where the gate opens, the last edge before it that the partition saw
        out of reset and whether that was the last edge of a dsp reset.
        An edge can load when the antenna gate passes it and, in the cycle before it, rst_dsp_n is high, both
        registered car_run bits are low and dacN_valid is low."""
        resets = [cycle for cycle, _ in self.dsp_resets]
        gate = []
        running = []
        active_from = None
        running_from = None
        for cycle, active, run in self.port_log[antenna]:
            if active and active_from is None:
                active_from = cycle - 1
            elif not active and active_from is not None:
                gate.append([active_from, cycle + GATE_LAST_EDGE + 1])
                active_from = None
            if run and running_from is None:
                running_from = cycle
            elif not run and running_from is not None:
                running.append((running_from, cycle))
                running_from = None
        if active_from is not None:
            gate.append([active_from, end])
        if running_from is not None:
            running.append((running_from, end))

        # a dsp reset ends the gate's count
        for interval in gate:
            for cycle in resets:
                if interval[0] <= cycle < interval[1]:
                    interval[1] = cycle

        # the partition's car_run registers follow the ports one edge later
        blocked = [(start + 2, stop + 2) for start, stop in running]
        blocked += [(rise + 1, fall + 1) for rise, fall in valid]
        blocked += [(cycle, (release if release is not None else end) + 4) for cycle, release in self.dsp_resets]
        run_starts = {start + 2 for start, _ in running}

        edges = []
        for start, stop in sorted(gate):
            pieces = [(start, stop)]
            for low, high in blocked:
                pieces = [part for first, last in pieces
                          for part in ((first, min(last, low)), (max(first, high), last)) if part[0] < part[1]]
            edges.extend(pieces)
        edges.sort()
        merged = []
        for start, stop in edges:
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], stop)
            else:
                merged.append([start, stop])

        # edges the partition sees: the gate's, and in each dsp reset the third edge after the release
        seen = [(first, last - 1, False) for first, last in gate]
        seen += [(release + 2, release + 2, True) for _, release in self.dsp_resets if release is not None]
        in_reset = [(cycle, release + 2, True) for cycle, release in self.dsp_resets if release is not None]

        def opening(start):
            if not any(first == start for first, _ in gate):
                return None
            if any(first <= start - 1 <= last for first, last, _ in seen + in_reset):
                return None
            before = [(last, by_reset) for _, last, by_reset in seen if last < start]
            return max(before) if before else (None, False)

        return [(start, stop, "run" if stop in run_starts else "reset" if stop in resets else "gate", opening(start))
                for start, stop in merged]

    def exact_load(self, start, stop, opening, changed):
        """Edge at which a change reaching the partition at cycle changed is loaded, for a load interval from
        start to stop, or None where it may land on more than one edge."""
        if opening is None:
            return None
        previous, by_reset = opening
        if changed > start - FORMAT_QUIET:
            return None
        if previous is None or changed >= previous + FORMAT_QUIET:
            edge = start + FORMAT_LOAD_EDGE - 1
        elif by_reset and changed <= previous - FORMAT_QUIET:
            edge = start + FORMAT_LOAD_EDGE - 2
        else:
            return None
        return edge if edge < stop else None

    def format_timeline(self, antenna, valid, end):
        """Windows (start, end, new, either) of antenna: in cycles start to end - 1 dacN_data, while dacN_valid is
        low, may move once from the zero of the held pair to that of new, and from end on it shows new. With either
        set the pair may also stay, and the bench takes whichever it sees at end. Also returns the pairs that
        can be held from each cycle on."""
        events = []
        for start, stop, how, opening in self.load_edges(antenna, valid, end):
            events.append((start, 2, "open", (stop, opening)))
            events.append((stop, 0, "close", how))
        for cycle, value in self.format_changes[antenna]:
            events.append((cycle, 1, "change", value))
        for cycle, _ in self.dsp_resets:
            events.append((cycle, 3, "reset", None))
        events.sort(key=lambda event: event[:2])

        held = (0,)
        register = 0
        changed = -FORMAT_QUIET
        exact_end = -FORMAT_SETTLE
        stop = None
        window = None
        windows = []
        history = [(-1, held)]

        def settle(cycle, new, either=False):
            nonlocal held, window
            windows.append((window["start"], cycle, new, either))
            held = (held[0], new) if either else (new,)
            history.append((cycle, held))
            window = None

        def problem(text, cycle):
            return ScenarioError(f"{self.name}: antenna {antenna} format at cycle {cycle}: {text}")

        for cycle, _, kind, data in events:
            if kind == "change":
                register = data
                changed = cycle
                if stop is None:
                    if window is not None:
                        raise problem("a change while the previous one waits for the gate", cycle)
                    continue
                if cycle < exact_end + FORMAT_SETTLE:
                    raise problem("a change while the gate opens for the one before", cycle)
                if window is not None:
                    if cycle - window["ready"] < FORMAT_SETTLE:
                        raise problem("two changes too close to each other", cycle)
                    settle(cycle, window["new"])
                if held != (register,):
                    window = {"start": cycle, "ready": cycle, "new": register, "late": cycle + FORMAT_SETTLE > stop}
            elif kind == "open":
                stop, opening = data
                load = self.exact_load(cycle, stop, opening, changed)
                if window is not None:
                    window["ready"] = cycle
                    window["late"] = cycle + FORMAT_SETTLE > stop
                elif held != (register,) and load is not None:
                    # the DAC register shows the new zero from the edge after the load, and not before
                    window = {"start": load + 1}
                    settle(load + 1, register)
                    exact_end = load + 1
                elif held != (register,):
                    window = {"start": cycle, "ready": cycle, "new": register, "late": cycle + FORMAT_SETTLE > stop}
            elif kind == "close":
                stop = None
                if window is None:
                    continue
                if not window["late"]:
                    settle(cycle + 1, window["new"])
                elif data == "run":
                    if len(held) != 1 or not (held[0] ^ window["new"]) & signal.OFFSET_BINARY:
                        raise problem("a change at the end of a lead-in whose outcome the idle value cannot show",
                                      cycle)
                    settle(cycle + 1, window["new"], either=True)
                elif data == "reset":
                    raise problem("a dsp reset while a change is being taken", cycle)
            else:
                if window is not None:
                    raise problem("a dsp reset while a change waits", cycle)
                if held != (0,):
                    window = {"start": cycle}
                    settle(cycle + 2, 0)

        for start, stop_cycle, _, _ in windows:
            for rise, fall in valid:
                if start < fall and rise < stop_cycle:
                    raise ScenarioError(f"{self.name}: antenna {antenna} format window {start} to {stop_cycle} "
                                        f"overlaps valid output from {rise} to {fall}")
        return windows, history

    def apply_formats(self, segments):
        """Held pairs of every segment and their hashes; the window records for the bench."""
        end = self.dsp.last_at_or_before(self.end_time) + 1
        self.format_windows = []
        for antenna in range(4):
            valid = []
            for segment in segments[antenna]:
                rise = segment["boundary"] + DAC_FIRST_EDGE
                fall = rise + len(segment["samples"])
                if segment["cut"] is not None and not segment["cut"][1]:
                    fall = min(fall, segment["cut"][0])
                valid.append((rise, fall))
            windows, history = self.format_timeline(antenna, valid, end)
            self.format_windows.extend((antenna,) + window for window in windows)
            for segment, (rise, _) in zip(segments[antenna], valid):
                formats = [held for cycle, held in history if cycle <= rise][-1]
                segment["formats"] = formats
                segment["format_hashes"] = {}
                for output_format in formats:
                    words = [signal.format_word(data, output_format) for _, data in segment["samples"]]
                    segment["format_hashes"][output_format] = [chunk_hash(words[position:position + CHUNK])
                                                               for position in range(0, len(words), CHUNK)]

    # -----------------------------------------------------------
    # Expected DAC output
    # -----------------------------------------------------------
    def dac_segments(self):
        """Per antenna, segments (boundary cycle, hashes, cut, held pairs) of valid DAC samples."""
        segments = {antenna: [] for antenna in range(4)}
        groups = {}
        for run in self.runs:
            if run.stop is None:
                raise ScenarioError(f"{self.name}: run of antenna {run.antenna} carrier {run.carrier} never ends")
            groups.setdefault((run.antenna, run.epoch), []).append(run)
        for (antenna, epoch), runs in sorted(groups.items()):
            runs.sort(key=lambda run: run.start)
            streams = []
            for run in runs:
                if streams and run.start <= max(other.stop for other in streams[-1]):
                    streams[-1].append(run)
                else:
                    streams.append([run])
            for stream in streams:
                segments[antenna].extend(self.stream_segments(antenna, epoch, stream))
        self.apply_formats(segments)
        return segments

    def stream_segments(self, antenna, epoch, stream):
        origin = min(run.start for run in stream)
        carrier_runs = []
        cut = None
        for run in stream:
            length = run.stop - run.start
            blocks = (run.blocks + [None] * length)[:length]
            carrier_runs.append(signal.CarrierRun(run.carrier, run.start - origin, run.stop - origin, blocks,
                                                  run.freq, run.phase, run.gain, run.start))
            if run.cut is not None:
                cut = run.cut
        zero_from = None
        valid_end = None
        if cut is not None and cut[1]:
            first = self.boundary_cycle(origin, epoch)
            zero_from = cut[0] + REALIGN_ZERO_EDGE - first - HB3_TAKE_EDGE
            valid_end = cut[0] + REALIGN_VALID_EDGE - first - DAC_FIRST_EDGE
        samples = self.antenna_samples(carrier_runs, zero_from, valid_end)
        found = []
        position = 0
        while position < len(samples):
            if not samples[position][0]:
                position += CHUNK
                continue
            start = position
            hashes = []
            while position < len(samples) and samples[position][0]:
                chunk = samples[position:position + CHUNK]
                valid = [flag for flag, _ in chunk]
                if not all(valid) and (position + valid.index(False) != valid_end or any(valid[valid.index(False):])):
                    raise ScenarioError(f"{self.name}: valid changes inside a chunk")
                length = valid.index(False) if not all(valid) else len(chunk)
                hashes.append(chunk_hash([data for _, data in chunk[:length]]))
                position += length
            period, rest = divmod(start, 2 * signal.NCO_STEPS_PER_PERIOD)
            boundary = self.boundary_cycle(origin + period, epoch) + rest
            found.append({"boundary": boundary, "hashes": hashes, "cut": cut, "samples": samples[start:position],
                          "epoch": epoch, "period": origin + period})
            position = (position + CHUNK - 1) // CHUNK * CHUNK
        return found

    def antenna_samples(self, runs, zero_from=None, valid_end=None):
        """DAC samples of one antenna; a realignment zeroes HB3's input from half-sample slot zero_from (2m for
        the I value of combined sample m, 2m + 1 for its Q value) and ends valid at sample valid_end."""
        if zero_from is None:
            return signal.antenna_stream(runs, self.hb1_taps)
        periods = max(run.stop for run in runs)
        length = signal.NCO_STEPS_PER_PERIOD * periods
        carriers = [[(0, 0)] * length for _ in range(2)]
        for run in runs:
            stream = signal.carrier_stream(run.blocks, run.freq, run.phase, run.gain, run.k0, self.hb1_taps)
            first = signal.NCO_STEPS_PER_PERIOD * run.start
            last = signal.NCO_STEPS_PER_PERIOD * run.stop
            carriers[run.carrier][first:last] = stream[: last - first]
        combined = []
        for index, (a, b) in enumerate(zip(carriers[0], carriers[1])):
            in_phase = 0 if 2 * index >= zero_from else signal.sat16(a[0] + b[0])
            quadrature = 0 if 2 * index + 1 >= zero_from else signal.sat16(a[1] + b[1])
            combined.append((in_phase, quadrature))
        out = []
        for n, (in_phase, quadrature) in enumerate(signal.halfband(combined, signal.tables.HB3_TAPS)):
            valid = n < valid_end and any(signal.DAC_SAMPLES_PER_PERIOD * run.start <= n
                                          < signal.DAC_SAMPLES_PER_PERIOD * run.stop for run in runs)
            data = ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF) if valid else 0
            out.append((valid, data))
        return out

    # -----------------------------------------------------------
    # Output files
    # -----------------------------------------------------------
    def finish(self, end_time):
        self.advance(end_time)
        for antenna in range(4):
            for carrier in range(2):
                state = self.carriers[antenna][carrier]
                if state.run is not None:
                    state.run.stop = state.run.start + len(state.run.blocks) + 1
        self.end_time = end_time

    def command_text(self, generator):
        lines = [f"# {self.name}.cmd, generated by {generator}, do not edit"]
        lines.append(f"H {self.dsp.phase} {self.fh.phase} {self.ring.phase} {self.end_time} {int(self.figures)}")
        if self.measure:
            lines.append(f"M {self.measure[0]} {self.measure[1]}")
        for time, _, item in sorted(self.lines, key=lambda entry: (entry[0], entry[1])):
            lines.append(item.line() if isinstance(item, Packet) else item)
        return "\n".join(lines) + "\n"

    def dac_text(self, generator, segments):
        lines = [f"# {self.name}.dac, generated by {generator}, do not edit"]
        lines.append(f"D {first_dependent_sample()} {CHUNK}")
        for antenna in range(4):
            for segment in segments[antenna]:
                cut_cycle, realign = segment["cut"] if segment["cut"] is not None else (-1, False)
                reset_cut = -1 if realign else cut_cycle
                lines.append(f"A {antenna} {segment['boundary']} {len(segment['samples'])} {reset_cut} {int(realign)}")
                first, *others = segment["formats"]
                lines.extend(f"{value:016x}" for value in segment["format_hashes"][first])
                for output_format in others:
                    lines.append(f"K {antenna} {output_format}")
                    lines.extend(f"{value:016x}" for value in segment["format_hashes"][output_format])
        for mask, start, length in self.equal_windows:
            lines.append(f"Q {mask} {start} {length}")
        for antenna, start, stop, new, either in self.format_windows:
            lines.append(f"F {antenna} {start} {stop} {new} {int(either)}")
        return "\n".join(lines) + "\n"
