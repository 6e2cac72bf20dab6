#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py
# Writes the testbench scenarios and expected results
# ---------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import duc_model as signal
import duc_system as system
from duc_system import (CARRIER_ENABLE, DROPS_REPEAT, DROPS_TRUNCATED, DROPS_WINDOW, DSP_PS, FRAMES_ACCEPTED,
                        GAIN, NCO_FREQ, NCO_PHASE, OUTPUT_FORMAT, PAIRS_MUTED, PERIOD_CYCLES, RELEASE_OFFSET,
                        RESET_MIN_PS, SCHEDULER_STATUS, ANTENNA_STATUS, System)

GENERATOR = "tests/cases/gen_cases.py"
CASES = ROOT / "tests" / "cases"

# Fronthaul frames of one period are kept between these cycles after its boundary.
FRAME_WINDOW = (56, PERIOD_CYCLES - 48)
SAMPLE_RATE = 15.36e6
NCO_RATE = 61.44e6

# scan_mode is the bench's pin 4, after the strobe and the three resets
PIN_SCAN_MODE = 4


# ===============================================================
# Signal content
# ===============================================================
def encode_frame(target):
    """Closed-loop choice of the code nearest to each target sample."""
    predictor = 0
    index = 0
    codes = []
    for value in target:
        best = None
        for code in range(16):
            magnitude = code & 7
            delta = ((2 * magnitude + 1) * signal.STEP_TABLE[index]) >> 3
            candidate = signal.sat16(predictor - delta if code & 8 else predictor + delta)
            error = abs(value - candidate)
            if best is None or error < best[0]:
                best = (error, code, candidate)
        codes.append(best[1])
        predictor = best[2]
        index = min(63, max(0, index + signal.tables.INDEX_ADJUST[best[1] & 7]))
    return codes


class Source:
    """Continuous multi-tone baseband of each antenna and carrier, about 9 MHz wide."""

    def __init__(self, seed, amplitude=5000):
        generator = random.Random(seed)
        self.tones = {}
        for antenna in range(4):
            for carrier in range(2):
                tones = []
                for _ in range(4):
                    frequency = generator.uniform(-4.5e6, 4.5e6)
                    level = generator.uniform(0.3, 1.0) * amplitude / 2.6
                    phase = generator.uniform(0, 2 * math.pi)
                    tones.append((frequency, level, phase))
                self.tones[(antenna, carrier)] = tones
        self.cache = {}

    def codes(self, antenna, carrier, period):
        key = (antenna, carrier, period)
        if key not in self.cache:
            in_phase = []
            quadrature = []
            for sample in range(64):
                time = (64 * period + sample) / SAMPLE_RATE
                value = sum(level * complex(math.cos(2 * math.pi * frequency * time + phase),
                                            math.sin(2 * math.pi * frequency * time + phase))
                            for frequency, level, phase in self.tones[(antenna, carrier)])
                in_phase.append(int(round(value.real)))
                quadrature.append(int(round(value.imag)))
            self.cache[key] = (encode_frame(in_phase), encode_frame(quadrature))
        return self.cache[key]


def random_codes(generator):
    return [generator.randrange(16) for _ in range(64)]


def rail_codes(low, settle):
    """Codes that drive the predictor onto a rail with large steps, walk the step index down while it is held
    there, and then step off and back, so that the halfband odd phases land one to four below full scale."""
    sign = 8 if low else 0
    codes = [sign | 7] * 7 + [sign | 3] * 3 + [sign] * settle
    while len(codes) < 64:
        codes += [sign ^ 8, sign]
    return codes[:64]


def frequency_word(hertz):
    return int(round(hertz * (1 << 32) / NCO_RATE)) & 0xFFFFFFFF


# ===============================================================
# Scenario helpers
# ===============================================================
class Feeder:
    """Frames queued by the period in which they are sent."""

    def __init__(self, bench):
        self.bench = bench
        self.queue = {}
        self.leftover = []
        self.noise = ()

    def add(self, period, frames):
        self.queue.setdefault(period, []).extend(frames)

    def pairs(self, period, carriers, target, **options):
        for antenna, carrier in carriers:
            noise = {"source": "noise"} if (antenna, carrier) in self.noise else {}
            self.add(period, self.bench.frame_pair(antenna, carrier, target, **options, **noise))

    def flush(self, period, shuffle=True, start=None, end=None):
        frames = self.queue.pop(period, [])
        if shuffle:
            self.bench.random.shuffle(frames)
        self.leftover = self.bench.send(period, self.leftover + frames, start=start, end=end)

    def check_empty(self):
        if self.leftover or self.queue:
            raise system.ScenarioError(f"{self.bench.name}: frames left unsent")


class Bench:
    def __init__(self, name, seed, hb1_taps, phases=None):
        generator = random.Random(seed)
        phases = phases or (2000, generator.randrange(3000, 15000), generator.randrange(3000, 45000))
        self.system = System(name, hb1_taps, *phases)
        self.random = generator
        self.source = Source(seed)
        self.name = name
        self.free_windows = []

    # -----------------------------------------------------------
    # Ring
    # -----------------------------------------------------------
    def write(self, node, address, value, time, **options):
        return self.system.write(node, address, value, time, **options)

    def read(self, node, address, time, **options):
        return self.system.read(node, address, time, **options)

    def set_words(self, antenna, carrier, freq, phase, gain, time):
        node = antenna + 1
        self.write(node, NCO_FREQ[carrier], freq, time)
        self.write(node, NCO_PHASE[carrier], phase, time)
        self.write(node, GAIN[carrier], gain, time)

    def read_counters(self, time, addresses=None):
        # status last, clear of the time in which it follows a boundary
        for address in addresses or (FRAMES_ACCEPTED, DROPS_WINDOW, DROPS_TRUNCATED, DROPS_REPEAT, PAIRS_MUTED,
                                     SCHEDULER_STATUS):
            self.read(0, address, time)

    def read_status(self, time, antennas=range(4)):
        for antenna in antennas:
            self.read(antenna + 1, ANTENNA_STATUS, time)

    # -----------------------------------------------------------
    # Bring-up
    # -----------------------------------------------------------
    def power_on(self, offset=37):
        """All three resets together at their minimum length, then the offset."""
        model = self.system
        model.reset_together(["dsp", "fh", "ring"], 1000, RESET_MIN_PS)
        start = 1000 + RESET_MIN_PS + 8 * system.RING_PS
        self.write(0, RELEASE_OFFSET, offset, start)
        return start

    def reset(self, domain, time, hold=RESET_MIN_PS, release_after_edge=None):
        """One reset pin low from time; returns the first edge of its own clock after the pin rises."""
        model = self.system
        clock = {"dsp": model.dsp, "fh": model.fh, "ring": model.ring}[domain]
        if release_after_edge is not None:
            edge = clock.first_after(time + hold)
            hold = clock.edge(edge) + release_after_edge - time
        model.reset(domain, time, hold)
        return clock.first_after(time + hold)

    def scan_reset(self, time, pause=400_000):
        """A dsp reset in scan mode while every clock stands still from time. scan_mode stays high until every
        reset synchroniser has seen its clock again, so no synchroniser asserts a reset when it falls."""
        model = self.system
        model.advance(time)
        model.emit(time, f"S {time} {pause}")
        model.emit(time, f"W {time} 20000 {PIN_SCAN_MODE} 1")
        model.emit(time, f"W {time} 50000 {system.PIN_RST_DSP} 0")
        model.emit(time, f"W {time} {50_000 + RESET_MIN_PS} {system.PIN_RST_DSP} 1")
        model.on_reset_assert("dsp", time)
        model.on_reset_release("dsp", time)
        release = model.ring.clear_of_edges(time + 4 * system.RING_PS)
        model.pin(release, PIN_SCAN_MODE, 0)
        return model.dsp.first_after(release)

    def free(self, antenna, period, length):
        """Nothing of antenna is compared for length cycles from boundary period onward."""
        self.free_windows.append((antenna, self.system.boundary_cycle(period), length))

    def read_at_reset(self, earliest, node, address, lead_ps=10_000):
        """A read whose address byte its node takes at the first ring edge after a reset pin falls; returns the
        time at which that pin must fall."""
        model = self.system
        edge = max(model.ring.first_after(earliest), model.ring_free_edge + 1 + node)
        model.packet([0x80 | node, address, 0, 0, 0, 0], 0, first_edge=edge - 1 - node)
        return model.ring.edge(edge) - lead_ps

    def ring_idle_cycle(self):
        """First dsp cycle after every queued ring packet has passed."""
        model = self.system
        return model.dsp.first_after(model.ring.edge(model.ring_free_edge + 8))

    def align(self, cycle, high=8):
        self.system.strobe(cycle, high)
        return cycle

    def at(self, period, cycles=0):
        return self.system.at(period, cycles)

    # -----------------------------------------------------------
    # Frames
    # -----------------------------------------------------------
    def frame_pair(self, antenna, carrier, period, codes=None, source=None, key=None):
        """I and Q frames of one carrier for period (the header carries period mod 2400)."""
        if codes is None and source == "noise":
            generator = random.Random(f"{self.name} {antenna} {carrier} {period if key is None else key}")
            codes = (random_codes(generator), random_codes(generator))
        elif codes is None:
            codes = self.source.codes(*(source or (antenna, carrier)), period if key is None else key)
        sequence = period % system.RADIO_FRAME_PERIODS
        return [dict(antenna=antenna, carrier=carrier, stream=0, sequence=sequence, codes=codes[0]),
                dict(antenna=antenna, carrier=carrier, stream=1, sequence=sequence, codes=codes[1])]

    def send(self, period, frames, gaps=None, start=None, end=None):
        """Frames sent one after another inside the safe window of period; returns those that did not fit."""
        model = self.system
        time = self.at(period, start if start is not None else FRAME_WINDOW[0])
        last = model.boundary_time(period) + (end if end is not None else FRAME_WINDOW[1]) * DSP_PS
        frames = list(frames)
        while frames:
            spec = dict(frames[0])
            if "stray" in spec:
                edge = max(model.fh.first_after(time), model.fh_free_edge)
                if model.fh.edge(edge) > last:
                    break
                model.stray_word(time, spec["stray"])
                frames.pop(0)
                continue
            mask = spec.pop("gaps", None)
            if mask is None:
                mask = self.random.choice((0, 0, 0, 0x1000, 0x1000001, 0x10)) if gaps is None else gaps
            edge = max(model.fh.first_after(time), model.fh_free_edge)
            payload = spec.get("payload_words", 8)
            end_edge = edge + payload + sum((mask >> (4 * word)) & 0xF for word in range(payload + 1))
            if model.fh.edge(end_edge) > last:
                break
            model.frame(time, gaps=mask, **spec)
            frames.pop(0)
        return frames

    def finish(self, time):
        self.system.finish(time)

    def write_files(self, folder=CASES, debug=None):
        model = self.system
        segments = model.dac_segments()
        (folder / f"{self.name}.cmd").write_text(model.command_text(GENERATOR))
        windows = "".join(f"O {antenna} {start} {length}\n" for antenna, start, length in self.free_windows)
        (folder / f"{self.name}.dac").write_text(model.dac_text(GENERATOR, segments) + windows)
        if debug is not None:
            lines = []
            for antenna in range(4):
                for segment in segments[antenna]:
                    lines.append(f"A {antenna} {segment['boundary']}")
                    lines.extend(f"{data:08x}" for _, data in segment["samples"])
            (debug / f"{self.name}.samples").write_text("\n".join(lines) + "\n")
        return segments


# ===============================================================
# Runs
# ===============================================================
def workload(hb1_taps):
    """Every carrier on every antenna, frames 2 to 6 periods ahead, compared sample by sample."""
    bench = Bench("workload", 11, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=37)
    plan = {}
    for antenna in range(4):
        for carrier in range(2):
            offset_hz = (-1) ** (carrier + 1) * bench.random.uniform(4.0e6, 14.0e6)
            plan[(antenna, carrier)] = (frequency_word(offset_hz), bench.random.getrandbits(32),
                                        bench.random.randrange(0x2400, 0x3C00))
            bench.set_words(antenna, carrier, *plan[(antenna, carrier)], start)
    edge = model.dsp.first_after(start) + 600
    bench.align(edge)

    periods = 20
    first_run = 4
    bench.write(0, CARRIER_ENABLE, 0xFF, bench.at(first_run - 2, 100))
    model.measure = (model.boundary_time(first_run + 1), model.boundary_time(periods))

    # frames for period k go out from period k - ahead on, ahead from 2 to 6
    # the last two periods, after the power window, carry signals held just inside full scale
    feeder = Feeder(bench)
    everything = [(antenna, carrier) for antenna in range(4) for carrier in range(2)]
    for target in range(first_run, periods + 2):
        rails = None
        if target >= periods:
            low = target == periods
            rails = (rail_codes(low, 42), rail_codes(low, 45))
        feeder.pairs(max(0, target - (2 + (target * 7) % 5)), everything, target, codes=rails)
    for period in range(0, periods):
        feeder.flush(period)
        if period in (first_run + 2, 14):
            bench.read_status(bench.at(period, 300))
    feeder.check_empty()
    bench.read_counters(bench.at(periods + 1, 60))
    bench.finish(model.boundary_time(periods + 2) + 200 * DSP_PS)
    model.figures = True
    return bench


def frames(hb1_taps):
    """Truncated frames, repeats, bad sequences, late and early frames, frames while unaligned."""
    bench = Bench("frames", 21, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=300)
    running = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1)]
    for antenna, carrier in running:
        offset_hz = (-1) ** carrier * bench.random.uniform(3.0e6, 12.0e6)
        gain = 0xFFFF if (antenna, carrier) == (2, 0) else bench.random.randrange(0x2800, 0x4000)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), gain, start)
    enables = sum(1 << (2 * antenna + carrier) for antenna, carrier in running)
    bench.write(0, CARRIER_ENABLE, enables, start)

    # frames and stray words before the first strobe are dropped or ignored
    time = model.ring.edge(model.ring_free_edge) + 2000
    unaligned = bench.frame_pair(0, 0, 3) + [dict(stray=0x12345678)] + bench.frame_pair(1, 1, 2)
    unaligned.append(dict(stray=0xFFFFFFFF))
    for spec in unaligned:
        if "stray" in spec:
            model.stray_word(time, spec["stray"])
        else:
            model.frame(time, **spec)
    edge = model.fh.edge(model.fh_free_edge) // DSP_PS + 300
    bench.align(edge)
    bench.read(0, SCHEDULER_STATUS, bench.at(0, 200))

    # antenna 2 carries full-scale noise, so every stage saturates
    feeder = Feeder(bench)
    feeder.noise = ((2, 0), (2, 1))
    odd = random.Random(5)
    for target in range(1, 12):
        feeder.pairs(max(0, target - 2), running, target)

    # truncated: a short I frame resent whole, a header alone never resent
    feeder.add(2, [dict(antenna=0, carrier=0, stream=0, sequence=5, codes=random_codes(odd), payload_words=5)])
    feeder.add(2, [dict(antenna=1, carrier=1, stream=1, sequence=6, codes=random_codes(odd), payload_words=0)])
    feeder.add(2, [dict(antenna=2, carrier=1, stream=0, sequence=6, codes=random_codes(odd), payload_words=7)])
    feeder.queue[4] = [spec for spec in feeder.queue[4]
                       if not (spec["antenna"] == 1 and spec["carrier"] == 1 and spec["stream"] == 1)]
    feeder.queue[4] = [spec for spec in feeder.queue[4]
                       if not (spec["antenna"] == 2 and spec["carrier"] == 1 and spec["stream"] == 0)]

    # repeats of written slots, with other codes
    feeder.add(4, [dict(antenna=1, carrier=0, stream=0, sequence=6, codes=random_codes(odd)),
                   dict(antenna=0, carrier=1, stream=1, sequence=6, codes=random_codes(odd))])

    # sequences of 2400 and above
    feeder.add(5, [dict(antenna=0, carrier=0, stream=0, sequence=0, codes=random_codes(odd), header=header)
                   for header in (0x00000960, 0x00000BFF, 0x20000FFF, 0x90000A7F)])

    # late by 17 to 31 and early by 33 to 47 periods, against period 6
    late = [dict(antenna=0, carrier=1, stream=0, sequence=(6 - ahead) % 2400, codes=random_codes(odd))
            for ahead in range(17, 32)]
    early = [dict(antenna=1, carrier=0, stream=1, sequence=6 + ahead, codes=random_codes(odd))
             for ahead in range(33, 48)]
    feeder.add(6, late[:8] + early[:8])
    feeder.add(7, [dict(spec, sequence=(spec["sequence"] + 1) % 2400) for spec in late[8:] + early[8:]])

    # window edges against period 8: 0 and 16 ahead are dropped, 15 ahead is taken
    feeder.add(8, [dict(antenna=2, carrier=1, stream=0, sequence=8, codes=random_codes(odd)),
                   dict(antenna=2, carrier=1, stream=1, sequence=24, codes=random_codes(odd))])
    feeder.add(8, bench.frame_pair(0, 0, 23))

    # a frame for an antenna with no carrier running
    feeder.pairs(3, [(3, 0), (3, 1)], 9)

    for period in range(0, 10):
        feeder.flush(period, shuffle=period not in (2, 4))
        if period == 3:
            bench.read_status(bench.at(period, 300), antennas=(0, 1))

    # realignment in period 10: a frame open across the strobe, frames while unaligned
    feeder.pairs(10, running, 12)
    feeder.flush(10, end=300)
    strobe_edge = model.boundary_cycle(10) + 380
    wide = dict(antenna=0, carrier=0, stream=0, sequence=13, codes=random_codes(odd), gaps=0x22222222, margin=False)
    model.frame(model.dsp.edge(strobe_edge - 14), **wide)
    bench.align(strobe_edge)
    time = model.dsp.edge(strobe_edge + 40)
    for spec in bench.frame_pair(0, 1, 2) + bench.frame_pair(1, 0, 3):
        model.frame(time, margin=False, **spec)
    for target in range(1, 12):
        if target not in (7, 8):
            feeder.pairs(max(0, target - 2), running, target, key=target + 100)
    for period in range(0, 11):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(11, 40))
    bench.read_status(bench.at(11, 300), antennas=(0, 1, 2))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(12, 100))
    bench.finish(model.boundary_time(15) + 100 * DSP_PS)
    return bench


def startstop(hb1_taps):
    """Starts and stops in traffic: equal phase, retune, frames buffered across a stop, stop in lead-in."""
    bench = Bench("startstop", 31, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=120)
    shared = (frequency_word(3.1e6), 0x12345678, 0x3000)
    for antenna in range(4):
        bench.set_words(antenna, 0, *shared, start)
        offset_hz = bench.random.uniform(-14.0e6, -4.0e6)
        bench.set_words(antenna, 1, frequency_word(offset_hz), bench.random.getrandbits(32),
                        0x9400 if antenna == 3 else 0x2C00, start)
    bench.align(bench.ring_idle_cycle() + 100)

    enable = 0
    feeder = Feeder(bench)

    def switch(period, cycle, antenna, carrier, on):
        nonlocal enable
        bit = 1 << (2 * antenna + carrier)
        enable = enable | bit if on else enable & ~bit
        bench.write(0, CARRIER_ENABLE, enable, bench.at(period, cycle))

    def feed(antenna, carrier, first, last, ahead=2, skip=(), source=None):
        for target in range(first, last + 1):
            if target not in skip:
                feeder.add(max(0, target - ahead), bench.frame_pair(antenna, carrier, target, source=source))

    # carrier 0 of the four antennas started in turn, one signal for all
    starts = {0: 0, 1: 1, 2: 3, 3: 4}
    for antenna, period in starts.items():
        feed(antenna, 0, period + 2, 12, source=(0, 0))
    feed(0, 0, 13, 30, source=(0, 0))
    feed(2, 0, 13, 13, source=(0, 0))
    feed(3, 0, 13, 30, source=(0, 0))

    # antenna 0 carrier 0 retuned in period 12: a new frequency, enable cleared and set again
    bench_retune = frequency_word(-7.3e6)

    # antenna 1 carrier 0: frames 7 ahead when it stops in period 12, more while it is off, restart in 20
    feed(1, 0, 13, 19, ahead=7, source=(0, 0))
    feed(1, 0, 22, 25, ahead=6, source=(1, 0))
    feed(1, 0, 26, 35, skip=(29, 31, 33, 35), source=(1, 0))

    # antenna 2 carrier 0 stops in period 13 and restarts in 17 with its first release muted
    feed(2, 0, 20, 30, source=(2, 0))

    # antenna 3 carrier 1 stopped in its lead-in, then cleared and set again within a lead-in
    feed(3, 1, 15, 30)

    for period in range(0, 37):
        for antenna, first in starts.items():
            if period == first:
                switch(period, 100, antenna, 0, True)
        if period == 10:
            bench.read_status(bench.at(period, 150))
        if period == 11:
            bench.write(1, NCO_FREQ[0], bench_retune, bench.at(period, 100))
        if period == 12:
            switch(period, 150, 0, 0, False)
            switch(period, 150, 0, 0, True)
            switch(period, 250, 1, 0, False)
        if period == 13:
            switch(period, 200, 2, 0, False)
        if period == 14:
            switch(period, 100, 3, 1, True)
        if period == 15:
            switch(period, 200, 3, 1, False)
            bench.read_status(bench.at(period, 300), antennas=(1,))
        if period == 17:
            switch(period, 100, 2, 0, True)
            switch(period, 150, 3, 1, True)
        if period == 18:
            switch(period, 200, 3, 1, False)
            switch(period, 200, 3, 1, True)
        if period == 20:
            switch(period, 100, 1, 0, True)
        if period == 31:
            enable = 0
            bench.write(0, CARRIER_ENABLE, 0, bench.at(period, 100))
        if period == 34:
            switch(period, 100, 1, 0, True)
        if period == 36:
            switch(period, 100, 1, 0, False)
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(37, 60))
    bench.read_status(bench.at(38, 60))

    # Ring resets from 7.5 to 2.5 cycles before a boundary while carrier 1 of antenna 0 runs. The enable falls
    # at once, so the stop acts at that boundary or the next, and the DAC output of those two periods is not
    # compared. Every trial restarts the carrier, and its run is compared.
    words = (frequency_word(5.3e6), 0x0F1E2D3C, 0x3800)
    bit = 1 << 1
    trials = {42 + 5 * trial: before for trial, before in enumerate((7.5, 6.5, 5.5, 4.5, 3.5, 2.5))}
    last = max(trials) + 4
    feed(0, 1, 41, 41, source=(0, 1))
    for stop in trials:
        feed(0, 1, stop + 4, stop + 4, source=(0, 1))
    for period in range(39, last + 1):
        if period == 39 or period - 2 in trials:
            bench.write(0, CARRIER_ENABLE, bit, bench.at(period, 100))
        if period in trials:
            bench.set_words(0, 1, *words, bench.at(period, 150))
        if period == last:
            bench.write(0, CARRIER_ENABLE, 0, bench.at(period, 100))
        feeder.flush(period)
        if period + 1 in trials:
            bench.free(0, period + 1, 2 * PERIOD_CYCLES + 64)
            bench.reset("ring", model.boundary_time(period + 1) - int(trials[period + 1] * DSP_PS),
                        release_after_edge=10_000)
    feeder.check_empty()
    bench.finish(model.boundary_time(last + 3))

    # carrier 0 of every antenna carries one signal once the last has started
    segments = model.dac_segments()
    first = model.boundary_cycle(max(starts.values()) + 3)
    last = model.boundary_cycle(12)
    outputs = []
    for antenna in range(4):
        samples = {}
        for segment in segments[antenna]:
            for index, (_, data) in enumerate(segment["samples"]):
                samples[segment["boundary"] + index] = data
        outputs.append(samples)
    for cycle in range(first, last):
        if len({outputs[antenna].get(cycle) for antenna in range(4)}) != 1:
            raise system.ScenarioError(f"startstop: antennas differ in the model at cycle {cycle}")
    model.equal_windows.append((0xF, first, last - first))
    return bench


def reset_dsp(hb1_taps):
    """A dsp reset alone in traffic, strobes at the first and fifth edge after it, words fetched again."""
    bench = Bench("reset_dsp", 41, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=64)
    running = [(0, 0), (0, 1), (1, 0), (2, 1), (3, 0)]
    for antenna, carrier in running:
        offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), 0x3400, start)
    bench.align(bench.ring_idle_cycle() + 100)
    bench.write(0, CARRIER_ENABLE, sum(1 << (2 * antenna + carrier) for antenna, carrier in running), bench.at(0, 100))
    feeder = Feeder(bench)
    for target in range(2, 12):
        feeder.pairs(max(0, target - 3), running, target)
    odd = random.Random(7)
    for period in range(0, 9):
        if period == 7:
            bench.write(1, NCO_FREQ[0], frequency_word(-9.9e6), bench.at(period, 30))
            bench.write(1, GAIN[0], 0x2200, bench.at(period, 30))
        feeder.flush(period, end=200 if period == 8 else None)
    feeder.queue.clear()

    # reset with a frame open across it, and the status read at the first ring edge after the pin falls
    wide = dict(antenna=3, carrier=0, stream=1, sequence=12, codes=random_codes(odd), gaps=0x33333333)
    reset_time = bench.read_at_reset(model.dsp.edge(model.boundary_cycle(8) + 260), 0, SCHEDULER_STATUS)
    model.frame(reset_time - 20 * DSP_PS, **wide)
    first = bench.reset("dsp", reset_time, 400_000, release_after_edge=2000)

    # a strobe high from the first edge after the reset is ignored
    bench.align(first, high=12)
    time = model.dsp.edge(first + 40)
    for spec in bench.frame_pair(0, 0, 10) + bench.frame_pair(3, 0, 11):
        model.frame(time, **spec)
    time = model.dsp.edge(first + 200)
    bench.read(0, SCHEDULER_STATUS, time)
    bench.read(0, PAIRS_MUTED, time)
    bench.read(1, ANTENNA_STATUS, time)
    bench.read(1, NCO_FREQ[0], time)

    # a second reset, then a strobe at the fifth edge
    reset_time = model.dsp.edge(bench.ring_idle_cycle() + 50) + 700
    first = bench.reset("dsp", reset_time, RESET_MIN_PS, release_after_edge=2000)
    bench.align(first + 4)
    feeder = Feeder(bench)
    for target in range(1, 8):
        feeder.pairs(max(0, target - 1), running, target)
    for period in range(0, 8):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(8, 40))
    bench.read_status(bench.at(8, 300), antennas=(0, 1))

    # a dsp reset in scan mode while the carriers run, with every clock stopped, so that no flop sees an edge
    # in reset; the design leaves it as from any other dsp reset, and a new alignment restarts the carriers
    first = bench.scan_reset(bench.at(9, 200))
    time = model.dsp.edge(first + 400)
    bench.read(0, SCHEDULER_STATUS, time)
    bench.read(0, PAIRS_MUTED, time)
    bench.read(1, ANTENNA_STATUS, time)
    bench.align(bench.ring_idle_cycle() + 100)
    feeder = Feeder(bench)
    for target in range(1, 4):
        feeder.pairs(max(0, target - 1), running, target, key=100 + target)
    for period in range(0, 4):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(4, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(4, 100))
    bench.finish(model.boundary_time(7))
    return bench


def reset_fh(hb1_taps):
    """An fh reset alone in traffic: buffered frames lost, counters cleared, frames at the first and fifth edge."""
    bench = Bench("reset_fh", 43, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=500)
    running = [(0, 0), (1, 1), (2, 0), (2, 1), (3, 1)]
    for antenna, carrier in running:
        offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), 0x3000, start)
    bench.align(bench.ring_idle_cycle() + 100)
    bench.write(0, CARRIER_ENABLE, sum(1 << (2 * antenna + carrier) for antenna, carrier in running), bench.at(0, 100))
    feeder = Feeder(bench)
    for target in range(2, 11):
        feeder.pairs(max(0, target - 4), running, target)
    for period in range(0, 6):
        feeder.flush(period)
    bench.read_counters(bench.at(6, 40))

    # reset while a frame is open; frames for 7 to 10 are lost with it
    feeder.queue.pop(6, None)
    odd = random.Random(9)
    open_frame = dict(antenna=0, carrier=0, stream=0, sequence=11, codes=random_codes(odd), gaps=0x22222222)
    reset_time = bench.read_at_reset(model.dsp.edge(model.boundary_cycle(6) + 330), 0, FRAMES_ACCEPTED)
    model.frame(reset_time - 12 * DSP_PS, margin=False, **open_frame)
    first = bench.reset("fh", reset_time, 300_000, release_after_edge=3000)
    spec = bench.frame_pair(2, 0, 12)[0]
    model.frame(0, first_edge=first, **spec)

    # resent after the reset: taken, since the written records were cleared too
    feeder = Feeder(bench)
    feeder.pairs(7, running, 9)
    feeder.pairs(8, running, 10)
    for target in range(11, 20):
        if target != 14:
            feeder.pairs(target - 3, running, target)
    bench.read_counters(bench.at(7, 40), (FRAMES_ACCEPTED, DROPS_WINDOW, DROPS_TRUNCATED))
    feeder.flush(7, start=200)
    for period in range(8, 12):
        feeder.flush(period)
    feeder.flush(12, end=250)

    # a second reset at the minimum length with the frame at the fifth edge
    reset_time = bench.read_at_reset(model.dsp.edge(model.boundary_cycle(12) + 320), 0, FRAMES_ACCEPTED)
    first = bench.reset("fh", reset_time, RESET_MIN_PS, release_after_edge=3000)
    for spec in bench.frame_pair(1, 1, 14):
        model.frame(0, first_edge=first + 4 if spec["stream"] == 0 else None, **spec)
        first = None
    for period in range(13, 18):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(18, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(19, 100))
    bench.finish(model.boundary_time(22))
    return bench


def reset_ring(hb1_taps):
    """A ring reset alone in traffic: every carrier stops, a lead-in is cut, packets at the first and fifth edge."""
    bench = Bench("reset_ring", 47, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=230)
    running = [(0, 0), (0, 1), (1, 0), (2, 1)]
    for antenna, carrier in running + [(3, 0)]:
        offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), 0x3000, start)
    bench.align(bench.ring_idle_cycle() + 100)
    enables = sum(1 << (2 * antenna + carrier) for antenna, carrier in running)
    bench.write(0, CARRIER_ENABLE, enables, bench.at(0, 100))
    feeder = Feeder(bench)
    for target in range(2, 9):
        feeder.pairs(max(0, target - 2), running + [(3, 0)], target)
    for period in range(0, 5):
        feeder.flush(period)
        if period == 4:
            bench.write(0, CARRIER_ENABLE, enables | 1, bench.at(period, 100))
    feeder.flush(5, end=150)

    # reset during the lead-in of antenna 3 carrier 0 (node 0 then holds zeros)
    reset_time = model.dsp.edge(model.boundary_cycle(5) + 180) + 3100
    first = bench.reset("ring", reset_time, 300_000, release_after_edge=20_000)
    model.packet([0x00, CARRIER_ENABLE, 0, 0, 0, 0xFF], 0, first_edge=first)
    time = model.ring.edge(first + 10)
    for node, address in ((0, CARRIER_ENABLE), (0, RELEASE_OFFSET), (1, NCO_FREQ[0]), (4, GAIN[0]), (3, NCO_PHASE[1])):
        bench.read(node, address, time)
    for period in range(6, 8):
        feeder.flush(period)
    bench.read_counters(bench.at(8, 40))

    # new words, then a restart: boundaries keep the offset of their strobe
    fresh = [(0, 0), (3, 0)]
    for antenna, carrier in fresh:
        bench.set_words(antenna, carrier, frequency_word(bench.random.uniform(-14e6, 14e6)),
                        bench.random.getrandbits(32), 0x3C00, bench.at(8, 300))
    bench.write(0, CARRIER_ENABLE, 0x41, bench.at(9, 100))
    for target in range(11, 15):
        feeder.pairs(target - 2, fresh, target)
    for period in range(9, 13):
        feeder.flush(period)

    # a second reset at the minimum length, then a gain write at the fifth edge
    reset_time = model.dsp.edge(model.boundary_cycle(13) + 200) + 800
    first = bench.reset("ring", reset_time, RESET_MIN_PS, release_after_edge=30_000)
    model.packet([1, GAIN[0], 0, 0, 0x38, 0x00], 0, first_edge=first + 4)
    time = model.ring.edge(first + 12)
    bench.write(1, NCO_FREQ[0], frequency_word(6.6e6), time)
    bench.write(1, NCO_PHASE[0], 0x0F0F0F0F, time)
    bench.write(0, RELEASE_OFFSET, 17, time)
    bench.write(0, CARRIER_ENABLE, 0x01, bench.at(14, 300))
    for target in range(16, 19):
        feeder.pairs(target - 2, [(0, 0)], target)
    for period in range(14, 18):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(18, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(19, 100))

    # reads cut by a ring reset after 0 to 5 of their bytes have left the ring
    bench.set_words(3, 1, 0x13579BDF, 0x2468ACE0, 0x1234, bench.at(20, 60))
    cuts = [(0, SCHEDULER_STATUS), (4, NCO_FREQ[1]), (0, FRAMES_ACCEPTED), (4, NCO_PHASE[1]), (0, SCHEDULER_STATUS),
            (4, GAIN[1])]
    for returned, (node, address) in enumerate(cuts):
        packet = bench.read(node, address, bench.at(21 + returned, 100))
        bench.reset("ring", model.ring.edge(packet.first_edge + returned + 3) + 35_000)
        if node == 4 and returned < 5:
            bench.set_words(3, 1, 0x13579BDF, 0x2468ACE0, 0x1234, bench.at(21 + returned, 300))
    bench.read_counters(bench.at(27, 100), (SCHEDULER_STATUS, FRAMES_ACCEPTED))
    bench.finish(model.boundary_time(28))
    return bench


def reset_min(hb1_taps):
    """Resets of the minimum length, alone and together, swept over the cycles of each crossing."""
    bench = Bench("reset_min", 53, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=0)
    words = {}
    for antenna, carrier in [(0, 0), (1, 1), (2, 0), (3, 1)]:
        words[(antenna, carrier)] = (frequency_word(bench.random.uniform(-14e6, 14e6)), bench.random.getrandbits(32),
                                     bench.random.randrange(0x2000, 0x4000))
        bench.set_words(antenna, carrier, *words[(antenna, carrier)], start)
    pair = [(0, 0), (1, 1)]
    bench.align(bench.ring_idle_cycle() + 100)
    bench.write(0, CARRIER_ENABLE, 0x09, bench.at(0, 100))
    feeder = Feeder(bench)
    odd = random.Random(13)

    # fh reset swept over a completion event: the slots of the next period are lost every time
    feeder.pairs(0, pair, 2)
    feeder.flush(0)
    period = 1
    for trial in range(10):
        feeder.pairs(period, pair, period + 1)
        feeder.flush(period, shuffle=False, end=300)
        last = model.last_frame
        reset_time = model.fh.edge(last.edges[-1]) + trial * 7_300 + 700
        bench.reset("fh", reset_time)
        feeder.pairs(period + 1, pair, period + 2)
        feeder.flush(period + 1)
        period += 2
    bench.read_counters(bench.at(period, 60), (FRAMES_ACCEPTED, DROPS_WINDOW, PAIRS_MUTED))

    # dsp reset swept over the index update at a boundary and the start of a lead-in fetch,
    # with a completion event in flight and a frame for the old window while unaligned
    trials = [(1, offset) for offset in (0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16)]
    trials += [(0, offset) for offset in (24, 48, 64, 96, 128, 192, 256)]
    boundary = model.boundary_cycle(period + 1)
    feeder.pairs(period, pair, period + 1)
    feeder.flush(period, start=250, end=420)
    index = period + 1

    # In these trials a second frame, for carrier 1, follows the first. Its last word comes on the last fh edge
    # before the pin falls (0) and is handled 10.3 ns or more after the fall, so it is a window drop, or on the
    # edge before that (-1) and is handled 3.6 ns or more before the fall, so it is accepted.
    last_word = {0: 0, 4: -1, 6: -1, 8: 0, 10: -1}
    for trial, (anchor, offset) in enumerate(trials):
        reset_time = model.dsp.edge(boundary + PERIOD_CYCLES * anchor + offset) + (trial * 1_111) % DSP_PS
        if reset_time - 30 * DSP_PS > model.dsp.edge(boundary + 45) and reset_time - 30 * DSP_PS > model.now:
            in_flight = dict(antenna=2, carrier=0, stream=trial % 2, sequence=(index + anchor + 2) % 2400,
                             codes=random_codes(odd))
            # every second frame ends at the first fh edge after the pin falls, and is dropped
            closing = model.fh.first_after(reset_time)
            if trial % 2 == 1 and model.fh.edge(closing) - reset_time > 3_000:
                model.frame(0, first_edge=closing - 8, margin=False, **in_flight)
            elif trial in last_word:
                end = closing - 1 + last_word[trial]
                if end - 17 < model.fh_free_edge:
                    raise system.ScenarioError(f"reset_min: no room for the frames of trial {trial}")
                model.frame(0, first_edge=end - 17, margin=False, **in_flight)
                model.frame(0, first_edge=end - 8, margin=False, **dict(in_flight, carrier=1))
            else:
                model.frame(reset_time - 30 * DSP_PS, margin=False, **in_flight)
        elif trial in last_word:
            raise system.ScenarioError(f"reset_min: no room for the frames of trial {trial}")
        first = bench.reset("dsp", reset_time)
        stale = dict(antenna=0, carrier=0, stream=0, sequence=(index + anchor + 3) % 2400, codes=random_codes(odd))
        model.frame(model.dsp.edge(first + 2), margin=False, **stale)
        if trial % 3 == 0:
            bench.read(0, SCHEDULER_STATUS, model.dsp.edge(first + 30))
            strobe = first + 160
        else:
            strobe = first + 60
        bench.align(strobe)
        boundary = model.boundary_cycle(0)
        index = 0

        # counters of this trial alone, where the next reset is a period away
        if trial + 1 < len(trials) and trials[trial + 1][0] == 1:
            bench.read_counters(bench.at(0, 100), (FRAMES_ACCEPTED, DROPS_WINDOW))
    bench.read(0, SCHEDULER_STATUS, bench.at(0, 100))
    bench.read_counters(bench.at(0, 200), (FRAMES_ACCEPTED, DROPS_WINDOW))

    # the last alignment runs: frames for periods 1 and 2
    for target in range(1, 3):
        feeder.pairs(target - 1, pair, target)
    for period in range(0, 2):
        feeder.flush(period)

    # fh reset swept over the index update of a boundary, with frames at the fifth edge judged against it;
    # the swept periods carry no frames of their own, so the cycle at which the release reads its slots
    # decides nothing
    for trial in range(6):
        period = 3 + 2 * trial
        reset_time = model.boundary_time(period) + trial * 2 * DSP_PS + 1_300
        first = bench.reset("fh", reset_time, release_after_edge=2000)
        late = dict(antenna=1, carrier=1, stream=0, sequence=period, codes=random_codes(odd))
        model.frame(0, first_edge=first + 4, margin=False, **late)
        for spec in bench.frame_pair(0, 0, period + 1) + bench.frame_pair(1, 1, period + 1):
            model.frame(model.boundary_time(period) + 60 * DSP_PS, **spec)
    period = 15
    bench.read_counters(bench.at(period, 60), (FRAMES_ACCEPTED, DROPS_WINDOW, PAIRS_MUTED))

    # ring reset swept over the fetch of a lead-in; two carriers take turns, each then runs with fresh words
    bench.write(0, CARRIER_ENABLE, 0x00, bench.at(period, 350))
    turns = [(2, 0), (3, 1)]
    lead = period + 2
    bench.write(0, CARRIER_ENABLE, 1 << 4, bench.at(lead - 1, 100))
    for trial in range(12):
        antenna, carrier = turns[trial % 2]
        following = turns[(trial + 1) % 2]
        bench.reset("ring", model.boundary_time(lead) + trial * 55_000 + 900)
        fresh = (frequency_word(bench.random.uniform(-14e6, 14e6)), bench.random.getrandbits(32),
                 bench.random.randrange(0x2000, 0x4000))
        bench.set_words(antenna, carrier, *fresh, bench.at(lead + 1, 50))
        bench.write(0, CARRIER_ENABLE, 1 << (2 * antenna + carrier), bench.at(lead + 1, 300))
        bench.write(0, CARRIER_ENABLE, (1 << (2 * antenna + carrier)) | (1 << (2 * following[0] + following[1])),
                    bench.at(lead + 2, 200))
        for spec in bench.frame_pair(antenna, carrier, lead + 3):
            model.frame(model.boundary_time(lead + 2) + 60 * DSP_PS, **spec)
        lead += 3
    period = lead - 1
    bench.reset("ring", model.boundary_time(period + 1) + 2_000)
    bench.read_counters(bench.at(period + 2, 60))

    # all three together in traffic, released apart, then a fresh start
    period += 2
    bench.write(0, CARRIER_ENABLE, 0x09, bench.at(period, 350))
    feeder = Feeder(bench)
    for target in range(period + 2, period + 5):
        feeder.pairs(target - 1, pair, target)
    for flush in range(period, period + 4):
        feeder.flush(flush)
    together = model.boundary_time(period + 4) + 150 * DSP_PS + 3_700
    model.reset_together(["dsp", "fh", "ring"], together,
                         releases={"dsp": together + RESET_MIN_PS + 9_100, "fh": together + RESET_MIN_PS,
                                   "ring": together + RESET_MIN_PS + 31_000})
    time = together + RESET_MIN_PS + 10 * system.RING_PS
    for antenna, carrier in pair:
        bench.set_words(antenna, carrier, *words[(antenna, carrier)], time)
    bench.write(0, RELEASE_OFFSET, 77, time)
    bench.write(0, CARRIER_ENABLE, 0x09, time)
    bench.align(bench.ring_idle_cycle() + 200)
    feeder = Feeder(bench)
    for target in range(2, 5):
        feeder.pairs(target - 1, pair, target)
    for flush in range(0, 4):
        feeder.flush(flush)
    feeder.check_empty()
    bench.read_counters(bench.at(5, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(6, 100))
    bench.finish(model.boundary_time(9))
    return bench


def ring(hb1_taps):
    """Register ring: access order, widths, unmapped and read-only addresses, short packets, refused writes."""
    bench = Bench("ring", 71, hb1_taps)
    model = bench.system
    time = bench.power_on(offset=5)

    # a write and a read of one register in consecutive packets
    for node, address, value in ((1, NCO_FREQ[0], 0xDEADBEEF), (0, RELEASE_OFFSET, 0xFFFFFFFF),
                                 (0, CARRIER_ENABLE, 0xFFFFFFFF), (0, CARRIER_ENABLE, 0), (3, GAIN[1], 0xFFFFFFFF),
                                 (4, NCO_PHASE[1], 0x5A5A5A5A), (2, NCO_FREQ[1], 0x00000001), (0, RELEASE_OFFSET, 5)):
        bench.write(node, address, value, time)
        bench.read(node, address, time)

    # unmapped and read-only addresses, packets for no node, short packets
    for node, address in ((0, 0x08), (0, 0x7F), (1, 0x03), (2, 0x07), (3, 0x09), (4, 0x7F), (4, ANTENNA_STATUS)):
        bench.read(node, address, time)
    for node, address in ((0, 0x10), (0, SCHEDULER_STATUS), (0, FRAMES_ACCEPTED), (0, PAIRS_MUTED), (3, ANTENNA_STATUS),
                          (1, 0x03), (4, 0x40)):
        bench.write(node, address, 0x12345678, time)
        bench.read(node, address, time)
    for node in (5, 6, 7):
        bench.write(node, 0x00, 0xCAFEF00D, time)
        bench.read(node, 0x01, time)
    model.packet([1, NCO_PHASE[0], 0xAA], time)
    model.packet([1, NCO_PHASE[0], 0x11, 0x22, 0x33], time)
    model.packet([0x81, NCO_PHASE[0]], time)
    bench.read(1, NCO_PHASE[0], time)
    for address in (0, 1, 2, 4, 5, 6):
        bench.read(3, address, time)

    # carrier words for the lead-in bursts: frequency 0 and phases that differ below bit 22 only
    base = 0x40000000
    bench.set_words(1, 0, 0, base, 0x3000, time)
    bench.set_words(1, 1, frequency_word(-6.2e6), 0x01234567, 0x2800, time)
    bench.align(bench.ring_idle_cycle() + 100)
    bench.write(0, CARRIER_ENABLE, 0x0C, bench.at(0, 100))
    feeder = Feeder(bench)
    for target in range(2, 21):
        feeder.pairs(target - 2, [(1, 0), (1, 1)], target)

    def burst(tag, lead, shift, pattern="WWWWWWWW"):
        """Phase writes across a lead-in, every seventh ring cycle; reads in the pattern see the last write done."""
        address_edge = model.ring.first_after(model.boundary_time(lead)) - 1 + shift
        edge = address_edge - 3
        for position, kind in enumerate(pattern):
            if kind == "W":
                value = base + (tag << 8) + position + 1
                model.packet([2, NCO_PHASE[0]] + list(value.to_bytes(4, "big")), 0, mode=system.EXPECT_BURST, tag=tag,
                             first_edge=edge)
            else:
                packet = model.packet([0x82, NCO_PHASE[0], 0, 0, 0, 0], 0, mode=system.EXPECT_TRACK, tag=tag,
                                      first_edge=edge)
                track(packet)
            edge += 7

    def track(packet):
        packet.expect[2:6] = list(base.to_bytes(4, "big"))
        packet.mask[2:6] = [0, 0, 0, 0]

    for period in range(0, 19):
        if period == 0:
            burst(1, 1, 0)
        if period in (8, 14):
            bench.write(0, CARRIER_ENABLE, 0x0C, bench.at(period, 200))
        if period == 8:
            burst(2, 9, 3)
        if period == 14:
            burst(3, 15, 1, "WWRWWRWWRWWR")
        if period in (2, 10, 16):
            packet = bench.read(2, NCO_PHASE[0], bench.at(period, 300), mode=system.EXPECT_LAST_DONE,
                                tag={2: 1, 10: 2, 16: 3}[period])
            track(packet)
            bench.read_status(bench.at(period, 300), antennas=(1,))
        if period in (5, 11, 17):
            bench.write(0, CARRIER_ENABLE, 0x08, bench.at(period, 300))
        feeder.flush(period)
    for period in range(19, 21):
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(21, 60))
    bench.finish(model.boundary_time(23))
    return bench


def wrap(hb1_taps):
    """The sequence wrap at 2400, strobes checked against a changed offset, counters past their top bit."""
    bench = Bench("wrap", 61, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=200)
    carriers = [(0, 0), (1, 1), (2, 0), (3, 1)]
    for antenna, carrier in carriers:
        offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), 0x3400, start)
    strobe = bench.ring_idle_cycle() + 100
    bench.align(strobe)
    bench.read(0, SCHEDULER_STATUS, bench.at(1, 100))
    bench.read(0, SCHEDULER_STATUS, bench.at(1201, 100))
    odd = random.Random(17)

    # drop counters past bit 15 and through their wrap: headers out of range, headers alone in the window,
    # and repeats of a written slot, each burst inside the 15 periods for which its sequence stays ahead
    period = 3
    for count in (40000, 30000):
        model.header_burst(bench.at(period, 100), 0, 0, 0, 0xFFF, count)
        period += count * 2 // PERIOD_CYCLES + 2
        bench.read(0, DROPS_WINDOW, bench.at(period - 1, 300))
    for counter, read_after in ((DROPS_TRUNCATED, (9, 18)), (DROPS_REPEAT, (9, 18))):
        for burst in range(19):
            sequence = (period + 15) % system.RADIO_FRAME_PERIODS
            if counter == DROPS_REPEAT:
                model.frame(bench.at(period, 60), 1, 1, 1, sequence, random_codes(odd))
                model.header_burst(bench.at(period, 60), 1, 1, 1, sequence, 3600)
            else:
                model.header_burst(bench.at(period, 100), 0, 0, 0, sequence, 3600)
            if burst in read_after:
                bench.read(0, counter, bench.at(period + 14, 300))
            period += 15

    feeder = Feeder(bench)

    # a short run from period 1302, where the NCO step count has bit 18 set, so a start
    # far into the radio frame must take the whole count into its phase
    bench.write(0, CARRIER_ENABLE, 0x01, bench.at(1300, 100))
    for target in range(1302, 1307):
        feeder.pairs(target - 3, [(0, 0)], target)
    for period in range(1299, 1310):
        if period == 1306:
            bench.write(0, CARRIER_ENABLE, 0, bench.at(period, 100))
        feeder.flush(period)
    feeder.check_empty()

    first = 2386
    bench.write(0, CARRIER_ENABLE, 0x09, bench.at(first, 100))
    for target in range(first + 2, 2420):
        feeder.pairs(target - 3, [(0, 0), (1, 1)], target)
    for target in range(2400, 2420):
        feeder.pairs(target - 2, [(3, 1)], target)
    for target in range(2403, 2420):
        feeder.pairs(target - 2, [(2, 0)], target)

    # window edges across the wrap
    feeder.add(2399, [dict(antenna=1, carrier=1, stream=0, sequence=2399, codes=random_codes(odd)),
                      dict(antenna=0, carrier=0, stream=1, sequence=14, codes=random_codes(odd))])
    feeder.add(2400, [dict(antenna=0, carrier=0, stream=0, sequence=2399, codes=random_codes(odd)),
                      dict(antenna=0, carrier=0, stream=0, sequence=15, codes=random_codes(odd)),
                      dict(antenna=0, carrier=0, stream=1, sequence=16, codes=random_codes(odd))])

    # a new offset, then a strobe where boundary 0 of the next radio frame lies for the new offset:
    # it changes nothing, and the boundaries keep the offset of their alignment
    for period in range(first, 2417):
        if period == 2390:
            bench.write(0, RELEASE_OFFSET, 150, bench.at(period, 200))
        if period == 2398:
            bench.write(0, CARRIER_ENABLE, 0x89, bench.at(period, 100))
        if period == 2401:
            bench.write(0, CARRIER_ENABLE, 0x99, bench.at(period, 100))
        if period == 2405:
            bench.read_status(bench.at(period, 40))
            bench.read(0, SCHEDULER_STATUS, bench.at(period, 200))
        feeder.flush(period, end=300 if period == 2416 else None)
        if period == 2399:
            bench.align(model.boundary_cycle(2400) - system.STROBE_SETTLE - 150)

    # moved strobe: frames buffered for the old periods 2417 to 2419 fall in the new window but are gone
    moved = model.boundary_cycle(2416) + 333
    bench.align(moved)
    for period in range(0, 12):
        if period == 0:
            feeder.queue.clear()
            for target in range(3, 12):
                feeder.pairs(max(0, target - 2), carriers, target, key=target + 3000)
            old = [dict(antenna=0, carrier=0, stream=stream, sequence=2418, codes=random_codes(odd)) for stream in (0, 1)]
            feeder.add(0, old)
        if period == 3:
            bench.read(0, SCHEDULER_STATUS, bench.at(period, 100))
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(12, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(13, 100))

    # a radio frame later, with carriers running and the offset changed, the strobe where the alignment's own
    # offset expects boundary 0 realigns
    first = 2394
    bench.write(0, CARRIER_ENABLE, 0x99, bench.at(first, 100))
    for target in range(first + 2, 2400):
        feeder.pairs(target - 2, carriers, target, key=target + 6000)
    for period in range(first, 2400):
        if period == 2396:
            bench.write(0, RELEASE_OFFSET, 260, bench.at(period, 100))
        feeder.flush(period, end=300 if period == 2399 else None)
    bench.align(moved + system.RADIO_FRAME_CYCLES)
    for target in range(1, 5):
        feeder.pairs(target - 1, carriers, target, key=target + 7000)
    for period in range(0, 4):
        if period == 2:
            bench.read(0, SCHEDULER_STATUS, bench.at(period, 100))
        feeder.flush(period)
    feeder.check_empty()
    bench.read_counters(bench.at(5, 40))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(5, 100))
    bench.finish(model.boundary_time(8))
    return bench


def status_pulse_lost(model, boundary):
    """A strobe edge one cycle before boundary makes the scheduler's status change at the two edges after the
    boundary. True when clk_fh has no edge between those two, the phase at which a toggle crossing without an
    acknowledge loses both changes."""
    start = model.dsp.edge(boundary + 1)
    return model.fh.edge(model.fh.first_after(start)) >= model.dsp.edge(boundary + 2)


def ring_misses_pulse(model, boundary):
    """True when no clk_ring edge lies within EDGE_CLEARANCE_PS of the cycle from edge boundary + 1 to boundary + 2,
    in which the toggle of a crossing without an acknowledge is high after the two status changes."""
    start = model.dsp.edge(boundary + 1) - system.EDGE_CLEARANCE_PS
    stop = model.dsp.edge(boundary + 2) + system.EDGE_CLEARANCE_PS
    return model.ring.edge(model.ring.first_after(start)) > stop


def strobe_for_phase(model, earliest, offset, number, lost):
    """First strobe edge from earliest on whose boundary number, for offset, gives status_pulse_lost the wanted
    value and puts no clk_ring edge in the toggle pulse."""
    for cycle in range(earliest, earliest + 16):
        boundary = cycle + system.STROBE_SETTLE + offset + PERIOD_CYCLES * number
        if status_pulse_lost(model, boundary) == lost and ring_misses_pulse(model, boundary):
            return cycle
    raise system.ScenarioError(f"{model.name}: no strobe edge within 16 cycles of cycle {earliest} has the wanted "
                               f"clk_fh and clk_ring phases")


def strobe_before_boundary(bench, number):
    """Strobe edge one cycle before boundary number of the current alignment; returns that boundary's cycle."""
    model = bench.system
    boundary = model.boundary_cycle(number)
    model.notes.append(f"strobe edge one cycle before the boundary at cycle {boundary}, "
                       f"{'no clk_fh edge' if status_pulse_lost(model, boundary) else 'a clk_fh edge'} "
                       f"between the two status changes, "
                       f"{'no clk_ring edge' if ring_misses_pulse(model, boundary) else 'a clk_ring edge'} "
                       f"in the toggle pulse")
    bench.align(boundary - 1)
    return boundary


def read_kept_status(bench, boundary, cycles=200):
    """SCHEDULER_STATUS while the scheduler waits for boundary 0 after a strobe edge one cycle before boundary. It
    must read unaligned with the index of boundary."""
    model = bench.system

    # A ring copy without an acknowledge keeps the aligned status of the period before when no clk_ring edge
    # samples its toggle pulse, and only such a phase shows the difference.
    if not ring_misses_pulse(model, boundary):
        raise system.ScenarioError(f"{model.name}: a clk_ring edge samples the toggle pulse after the boundary "
                                   f"at cycle {boundary}")
    packet = bench.read(0, SCHEDULER_STATUS, model.dsp.edge(boundary + cycles))
    taken = model.ring.edge(packet.first_edge + 1)
    if taken > model.boundary_time(0) - system.MARGIN_CYCLES * DSP_PS:
        raise system.ScenarioError(f"{model.name}: the status read after the boundary at cycle {boundary} comes "
                                   f"too close to boundary 0")
    model.notes.append(f"SCHEDULER_STATUS read {(taken - model.dsp.edge(boundary + 1)) / 1e6:.3f} us after the "
                       f"scheduler acts, {(model.boundary_time(0) - taken) / 1e6:.3f} us before boundary 0")


def unaligned_after_boundary(bench):
    """Strobe edges one cycle before a boundary, with RELEASE_OFFSET 511, at both clk_fh phases; frames sent while
    the scheduler waits for the new boundary 0 are window drops, and SCHEDULER_STATUS keeps the index."""
    model = bench.system
    codes = random.Random(f"{bench.name} unaligned")
    bench.write(0, RELEASE_OFFSET, 511, bench.at(4, 100))
    earliest = model.boundary_cycle(5) + 200
    for lost in (True, False):
        bench.align(strobe_for_phase(model, earliest, 511, 2, lost))
        boundary = strobe_before_boundary(bench, 2)
        for stream, ahead in ((0, 4), (1, 5)):
            model.frame(model.dsp.edge(boundary + 60), 0, 0, stream, 2 + ahead, random_codes(codes))
        read_kept_status(bench, boundary)
        bench.read_counters(model.dsp.edge(boundary + 200), (FRAMES_ACCEPTED, DROPS_WINDOW))
        earliest = model.boundary_cycle(1) + 200
    bench.read_counters(bench.at(1, 60))
    bench.finish(model.boundary_time(2))


def stale_frame_after_boundary(bench):
    """A strobe edge one cycle before a boundary while carrier 0 of antenna 0 runs, with RELEASE_OFFSET 511, at the
    clk_fh phase of status_pulse_lost. SCHEDULER_STATUS keeps the index, a frame of the old timeline, open across
    the new boundary 0, is a window drop, and the new timeline's frames for its slot are released."""
    model = bench.system
    codes = random.Random(f"{bench.name} stale")
    number = 5
    bench.write(0, RELEASE_OFFSET, 511, bench.at(4, 100))
    bench.align(strobe_for_phase(model, model.boundary_cycle(5) + 200, 511, number, True))
    feeder = Feeder(bench)
    bench.write(0, CARRIER_ENABLE, 0x01, bench.at(0, 100))
    for target in range(2, number + 1):
        feeder.pairs(target - 1, [(0, 0)], target, key=300 + target)
    for period in range(0, number):
        feeder.flush(period)
    boundary = strobe_before_boundary(bench, number)
    read_kept_status(bench, boundary)

    # the old frame ends 46 cycles after the new boundary 0, five idle fh cycles after each word
    sequence = number + 14
    model.frame(model.dsp.edge(model.boundary_cycle(0) - 50), 0, 0, 0, sequence, random_codes(codes),
                gaps=0x55555555)
    target = sequence % system.SLOT_CLASSES
    for period in (target, target + 1):
        feeder.pairs(0, [(0, 0)], period, key=400 + period)
    feeder.flush(0, shuffle=False, start=120)
    feeder.check_empty()
    bench.write(0, CARRIER_ENABLE, 0, bench.at(target + 1, 100))
    bench.read_counters(bench.at(target + 2, 60))
    bench.finish(model.boundary_time(target + 4))


def realign(hb1_taps, name="realign", trials=None, early=(28, 29, 30, 31), after_boundary=unaligned_after_boundary):
    """Moved strobes while carriers run, over offsets of 0 to 18, strobes just after the carriers start, and strobes
    one cycle before a boundary."""
    bench = Bench(name, 67, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=40)
    carriers = [(0, 0), (1, 1), (2, 0), (2, 1), (3, 1)]
    for antenna, carrier in carriers:
        offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32), 0x3400, start)
    enables = sum(1 << (2 * antenna + carrier) for antenna, carrier in carriers)
    bench.write(0, CARRIER_ENABLE, enables, start)
    bench.align(bench.ring_idle_cycle() + 100)

    # each alignment runs its carriers from period 1 and is moved in period 2; antenna 3 is in its drain with
    # the enable low at every second strobe, so its valid falls after the strobe edge whatever the offset
    if trials is None:
        trials = [(17, 150), (16, 270), (1, 333), (8, 201), (0, 444), (12, 97), (15, 390), (18, 260), (2, 120),
                  (5, 480)]
    for trial, (offset, cycle) in enumerate(trials):
        draining = trial % 2 == 1
        feeder = Feeder(bench)
        for target in range(1, 3):
            feeder.pairs(target - 1, carriers, target, key=100 * trial + target)
        if trial > 0 and not draining:
            bench.write(0, CARRIER_ENABLE, enables, bench.at(0, 100))
        feeder.flush(0)
        bench.write(0, RELEASE_OFFSET, offset, bench.at(1, 200))
        if draining:
            bench.write(0, CARRIER_ENABLE, enables & ~0x80, bench.at(1, 300))
        feeder.flush(1)
        bench.align(model.boundary_cycle(2) + cycle)

    # strobes just after the boundary at which the carriers enter run, around the rise of dacN_valid
    bench.write(0, CARRIER_ENABLE, enables, bench.at(0, 100))
    for trial, cycle in enumerate(early):
        feeder = Feeder(bench)
        feeder.pairs(0, carriers, 1, key=200 * trial + 1)
        bench.write(0, RELEASE_OFFSET, 40 + trial, bench.at(0, 200))
        feeder.flush(0)
        bench.align(model.boundary_cycle(1) + cycle)
    feeder = Feeder(bench)
    bench.write(0, CARRIER_ENABLE, enables, bench.at(0, 100))
    for target in range(1, 4):
        feeder.pairs(target - 1, carriers, target, key=5000 + target)
    for period in range(0, 3):
        feeder.flush(period)
    bench.read_counters(bench.at(3, 60))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(3, 100))
    after_boundary(bench)
    return bench


def realign_early(hb1_taps):
    """Moved strobes less than 28 cycles after the carriers enter run, before dacN_valid has risen, and a frame
    of the old timeline across the new boundary 0 after a strobe one cycle before a boundary."""
    return realign(hb1_taps, "realign_early", trials=[(5, 200)], early=(27, 10, 0),
                   after_boundary=stale_frame_after_boundary)


def format_all(hb1_taps):
    """Output format: every pair on every antenna, writes while stopped, in a lead-in, while running and after the
    output, each reset with a format held, readback, writes swept over the end of a lead-in, and writes that land
    just after a lone carrier enters run."""
    bench = Bench("format_all", 83, hb1_taps)
    model = bench.system
    start = bench.power_on(offset=50)
    words = {}
    for antenna in range(4):
        for carrier in range(2):
            offset_hz = (-1) ** carrier * bench.random.uniform(2.0e6, 13.0e6)
            words[(antenna, carrier)] = (frequency_word(offset_hz), bench.random.getrandbits(32),
                                         bench.random.randrange(0x3000, 0x4000))
            bench.set_words(antenna, carrier, *words[(antenna, carrier)], start)

    # readback: bits above 1 are dropped, 0x07 stays unmapped, and nothing reaches the DAC before a lead-in
    for node, value in ((1, 0x1), (2, 0x2), (3, 0x3), (4, 0xFFFFFFFF), (4, 0xFFFFFFFC), (1, 0x12345672)):
        bench.write(node, OUTPUT_FORMAT, value, start)
        bench.read(node, OUTPUT_FORMAT, start)
    for node in range(1, 5):
        bench.write(node, 0x07, 0xFFFFFFFF, start)
        bench.read(node, 0x07, start)
    bench.align(bench.ring_idle_cycle() + 100)
    feeder = Feeder(bench)
    everyone = [(antenna, 0) for antenna in range(4)]

    def set_formats(formats, time):
        for antenna, value in formats.items():
            bench.write(antenna + 1, OUTPUT_FORMAT, value, time)

    def read_formats(time):
        for antenna in range(4):
            bench.read(antenna + 1, OUTPUT_FORMAT, time)

    # Each pair on each antenna in turn, so that two antennas swap I and Q in every round. A round writes while
    # the gates are closed, starts carrier 0 everywhere in its next period and runs it for one period. Round 1
    # also writes antenna 0 in its lead-in, antenna 1 while it runs, antenna 2 while it drains and antenna 3
    # after its output has ended with the gate still open, each flipping bit 0 so that the idle value shows it.
    for round_number in range(4):
        period = 4 * round_number
        formats = {antenna: (antenna + round_number) % 4 for antenna in range(4)}
        set_formats(formats, bench.at(period, 160))
        bench.write(0, CARRIER_ENABLE, 0x55, bench.at(period, 340))
        feeder.pairs(period + 1, everyone, period + 2)
        for offset in range(4):
            if round_number == 1 and offset == 1:
                set_formats({0: formats[0] ^ 3}, bench.at(period + 1, 200))
            if offset == 2:
                bench.write(0, CARRIER_ENABLE, 0, bench.at(period + 2, 100))
            if round_number == 1 and offset == 2:
                set_formats({1: formats[1] ^ 1}, bench.at(period + 2, 250))
            if round_number == 1 and offset == 3:
                set_formats({2: formats[2] ^ 1}, bench.at(period + 3, 250))
                tail = model.dsp.edge(model.boundary_cycle(period + 4) + 60)
                model.packet([4, OUTPUT_FORMAT, 0, 0, 0, formats[3] ^ 1], 0,
                             first_edge=model.ring.first_after(tail) - 6 - 4)
            feeder.flush(period + offset)
    read_formats(bench.at(16, 60))

    # fh reset while every antenna runs: later frames are sent again and the pairs stay
    period = 16
    bench.write(0, CARRIER_ENABLE, 0x55, bench.at(period, 340))
    for target in (18, 19):
        feeder.pairs(target - 1, everyone, target)
    feeder.flush(16)
    feeder.flush(17)
    feeder.flush(18)
    bench.reset("fh", bench.at(19, 20))
    feeder.pairs(19, everyone, 20)
    feeder.flush(19, start=120)
    read_formats(bench.at(19, 420))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(20, 100))
    feeder.flush(20)

    # ring reset while antennas 0 and 1 run and 2 and 3 stand with their gates closed: the register clears at
    # once, the running antennas keep their pair to the end of the output, the others to their next lead-in
    set_formats({0: 1, 1: 3}, bench.at(22, 160))
    bench.write(0, CARRIER_ENABLE, 0x05, bench.at(22, 340))
    for target in (24, 25):
        feeder.pairs(target - 1, everyone[:2], target)
    for period in range(22, 25):
        feeder.flush(period)
    bench.reset("ring", bench.at(25, 250))
    read_formats(bench.at(26, 60))
    bench.write(0, RELEASE_OFFSET, 50, bench.at(26, 60))
    for antenna, carrier in everyone[2:]:
        bench.set_words(antenna, carrier, *words[(antenna, carrier)], bench.at(26, 60))
    bench.write(0, CARRIER_ENABLE, 0x50, bench.at(27, 340))
    for antenna, carrier in everyone[:2] + [(0, 1), (1, 1), (2, 1)]:
        bench.set_words(antenna, carrier, *words[(antenna, carrier)], bench.at(28, 60))
    feeder.pairs(28, everyone[2:], 29)
    for period in range(25, 30):
        if period == 29:
            bench.write(0, CARRIER_ENABLE, 0, bench.at(period, 300))
        feeder.flush(period)

    # dsp reset with offset binary held on every antenna: antennas 0 to 2 run, antenna 3 stands with its gate
    # closed; every DAC bus reads zero until the next lead-in, and antenna 3 never starts again
    set_formats({0: 1, 1: 3, 2: 3, 3: 1}, bench.at(31, 160))
    bench.write(0, CARRIER_ENABLE, 0x55, bench.at(31, 340))
    for target in range(33, 37):
        feeder.pairs(target - 1, everyone[:3] + (everyone[3:] if target == 33 else []), target)
    for period in range(31, 36):
        if period == 33:
            bench.write(0, CARRIER_ENABLE, 0x15, bench.at(period, 100))
        feeder.flush(period)
    bench.reset("dsp", bench.at(36, 250))
    feeder.queue.clear()
    time = max(model.now, model.dsp.edge(bench.ring_idle_cycle())) + 20 * DSP_PS
    read_formats(time)
    set_formats({1: 1, 2: 1}, time)

    # Antenna 0 keeps 0x1 through the reset and starts first. The last edge of the reset takes bit 0 into the
    # first synchroniser stage, so the pair must load one edge earlier than after a write while stopped.
    bench.write(0, CARRIER_ENABLE, 0x01, time)

    # Design review E1: antennas 0 to 2 take turns with their two carriers, and each lead-in ends with a write
    # that flips both bits of the pair, landing from 8 cycles before to 3 after the boundary at which the carrier
    # enters run. The pair of the run must be the old or the new one, never a mix, and the new one is held
    # once the output has ended. Ring edges fall on nearly the same cycles of every third period, so the
    # writes are spread over two alignments whose strobes are chosen to reach every cycle.
    wanted = list(range(-8, 4))
    landed = []

    def reachable(edge, offsets=wanted):
        found = {}
        for ring_edge in range(model.ring.first_after(model.dsp.edge(edge + min(offsets) - 4)),
                               model.ring.first_after(model.dsp.edge(edge + max(offsets) + 2))):
            time = model.ring.edge(ring_edge)
            phase = (time - model.dsp.phase) % DSP_PS
            if min(phase, DSP_PS - phase) >= system.EDGE_CLEARANCE_PS:
                offset = model.dsp.first_after(time) - edge
                if offset in offsets:
                    found[offset] = ring_edge
        return found

    def pick(found, taken):
        return min(found, key=lambda offset: (offset in taken, abs(offset + 2)))

    def trial_boundaries(strobe):
        origin = strobe + system.STROBE_SETTLE + model.offset
        return [origin + PERIOD_CYCLES * (1 + antenna + 3 * trial) for trial in range(2) for antenna in range(3)]

    def coverage(strobe):
        taken = list(landed)
        for edge in trial_boundaries(strobe):
            found = reachable(edge)
            if found:
                taken.append(pick(found, taken))
        return len(set(taken)), -strobe

    pair = {antenna: 1 for antenna in range(3)}
    for group in range(2):
        if group == 1:
            bench.write(0, CARRIER_ENABLE, 0x01, bench.at(last + 3, 60))
        earliest = bench.ring_idle_cycle() + 100
        bench.align(max(range(earliest, earliest + 12), key=coverage))
        trials = []
        for trial in range(2):
            for antenna in range(3):
                trials.append((1 + antenna + 3 * trial, antenna, trial % 2))
        last = max(boundary for boundary, _, _ in trials)
        enable = model.enable
        for period in range(0, last + 1):
            value = 0
            for boundary, antenna, carrier in trials:
                if boundary - 2 <= period < boundary:
                    value |= 1 << (2 * antenna + carrier)
            if value != enable:
                bench.write(0, CARRIER_ENABLE, value, bench.at(period, 100))
                enable = value
            for boundary, antenna, carrier in trials:
                if boundary == period + 1:
                    feeder.pairs(period, [(antenna, carrier)], boundary)
            feeder.flush(period)
            for boundary, antenna, carrier in trials:
                if boundary != period + 1:
                    continue
                found = reachable(model.boundary_cycle(boundary))
                if not found:
                    raise system.ScenarioError("format_all: no ring edge lands near the end of a lead-in")
                offset = pick(found, landed)
                landed.append(offset)
                pair[antenna] ^= 3
                model.packet([antenna + 1, OUTPUT_FORMAT, 0, 0, 0, pair[antenna]], 0,
                             first_edge=found[offset] - 6 - (antenna + 1))
        bench.write(0, CARRIER_ENABLE, 0, bench.at(last + 1, 100))
        feeder.flush(last + 1)
        read_formats(bench.at(last + 2, 60))
    missing = sorted(set(wanted) - set(landed))
    if missing:
        raise system.ScenarioError(f"format_all: no write lands at {missing} cycles from the end of a lead-in")
    model.notes.append("writes land at " + " ".join(f"{offset:+d}" for offset in landed) + " cycles from the boundary")

    # Each carrier of each antenna runs alone for a period, and a write that flips both bits lands 6 to 20 cycles
    # after it enters run, before dacN_valid rises. The run keeps the old pair because either car_run bit alone
    # blocks the load, and the new pair is held after the next full stop.
    first = last + 4
    trials = [(first + 4 * carrier + antenna, antenna, carrier) for carrier in range(2) for antenna in range(4)]
    last = max(boundary for boundary, _, _ in trials)
    landed = []
    enable = 0

    # antenna 3 still has the 0x1 written before the dsp reset
    pair[3] = 1
    for period in range(first - 2, last + 1):
        value = 0
        for boundary, antenna, carrier in trials:
            if boundary - 2 <= period < boundary:
                value |= 1 << (2 * antenna + carrier)
        if value != enable:
            bench.write(0, CARRIER_ENABLE, value, bench.at(period, 100))
            enable = value
        for boundary, antenna, carrier in trials:
            if boundary == period + 1:
                feeder.pairs(period, [(antenna, carrier)], boundary)
        feeder.flush(period)
        for boundary, antenna, carrier in trials:
            if boundary != period + 1:
                continue
            found = reachable(model.boundary_cycle(boundary), range(6, 21))
            if not found:
                raise system.ScenarioError("format_all: no ring edge lands early in a run")
            offset = min(found, key=lambda offset: abs(offset - 12))
            landed.append(offset)
            pair[antenna] ^= 3
            model.packet([antenna + 1, OUTPUT_FORMAT, 0, 0, 0, pair[antenna]], 0,
                         first_edge=found[offset] - 6 - (antenna + 1))
    bench.write(0, CARRIER_ENABLE, 0, bench.at(last + 1, 100))
    feeder.flush(last + 1)
    read_formats(bench.at(last + 2, 60))
    model.notes.append("writes in a run land at " + " ".join(f"{offset:+d}" for offset in landed) + " cycles")
    feeder.check_empty()
    bench.finish(model.boundary_time(last + 4))
    return bench


RUNS = {
    "workload": workload,
    "frames": frames,
    "startstop": startstop,
    "reset_dsp": reset_dsp,
    "reset_fh": reset_fh,
    "reset_ring": reset_ring,
    "reset_min": reset_min,
    "ring": ring,
    "wrap": wrap,
    "realign": realign,
    "realign_early": realign_early,
    "format_all": format_all,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--hb1-taps", type=int, default=11)
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder for the case files")
    parser.add_argument("--debug", type=pathlib.Path, help="folder for full expected samples (not committed)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.debug:
        arguments.debug.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        bench = RUNS[name](arguments.hb1_taps)
        bench.write_files(arguments.out, arguments.debug)
        for note in bench.system.notes:
            print(f"{name}: {note}")
        print(f"{name}: {len(bench.system.lines)} commands, ends at {bench.system.end_time / 1e6:.1f} us")


if __name__ == "__main__":
    main()
