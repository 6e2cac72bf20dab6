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
                        GAIN, NCO_FREQ, NCO_PHASE, PAIRS_MUTED, PERIOD_CYCLES, RELEASE_OFFSET, RESET_MIN_PS,
                        SCHEDULER_STATUS, ANTENNA_STATUS, System)

GENERATOR = "tests/cases/gen_cases.py"
CASES = ROOT / "tests" / "cases"

# Fronthaul frames of one period are kept between these cycles after its boundary.
FRAME_WINDOW = (56, PERIOD_CYCLES - 48)
SAMPLE_RATE = 15.36e6
NCO_RATE = 61.44e6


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

    def add(self, period, frames):
        self.queue.setdefault(period, []).extend(frames)

    def pairs(self, period, carriers, target, **options):
        for antenna, carrier in carriers:
            self.add(period, self.bench.frame_pair(antenna, carrier, target, **options))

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
        for address in addresses or (SCHEDULER_STATUS, FRAMES_ACCEPTED, DROPS_WINDOW, DROPS_TRUNCATED, DROPS_REPEAT,
                                     PAIRS_MUTED):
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
    def frame_pair(self, antenna, carrier, period, codes=None, source=None):
        """I and Q frames of one carrier for period (the header carries period mod 2400)."""
        if codes is None:
            codes = self.source.codes(*(source or (antenna, carrier)), period)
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

    def write_files(self, debug=None):
        model = self.system
        segments = model.dac_segments()
        (CASES / f"{self.name}.cmd").write_text(model.command_text(GENERATOR))
        (CASES / f"{self.name}.dac").write_text(model.dac_text(GENERATOR, segments))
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
    feeder = Feeder(bench)
    everything = [(antenna, carrier) for antenna in range(4) for carrier in range(2)]
    for target in range(first_run, periods + 2):
        feeder.pairs(max(0, target - (2 + (target * 7) % 5)), everything, target)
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
    running = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 1)]
    for antenna, carrier in running:
        offset_hz = (-1) ** carrier * bench.random.uniform(3.0e6, 12.0e6)
        bench.set_words(antenna, carrier, frequency_word(offset_hz), bench.random.getrandbits(32),
                        bench.random.randrange(0x2800, 0x4000), start)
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

    feeder = Feeder(bench)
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
    late = [dict(antenna=0, carrier=1, stream=stream, sequence=(6 - ahead) % 2400, codes=random_codes(odd))
            for ahead in range(17, 32) for stream in (0,)]
    early = [dict(antenna=1, carrier=0, stream=stream, sequence=6 + ahead, codes=random_codes(odd))
             for ahead in range(33, 48) for stream in (1,)]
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
            feeder.pairs(max(0, target - 2), running, target + 100)
    for period in range(0, 11):
        for spec in feeder.queue.get(period, []):
            spec["sequence"] = (spec["sequence"] - 100) % 2400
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
        bench.set_words(antenna, 1, frequency_word(offset_hz), bench.random.getrandbits(32), 0x2C00, start)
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
    bench.finish(model.boundary_time(40))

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

    # reset with a frame open across it
    wide = dict(antenna=3, carrier=0, stream=1, sequence=12, codes=random_codes(odd), gaps=0x33333333)
    reset_time = model.dsp.edge(model.boundary_cycle(8) + 260) + 1500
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
    bench.write(0, CARRIER_ENABLE, 0, bench.at(9, 100))
    bench.finish(model.boundary_time(12))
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
    reset_time = model.dsp.edge(model.boundary_cycle(6) + 330) + 900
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
    reset_time = model.dsp.edge(model.boundary_cycle(12) + 320) + 400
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
    bench.finish(model.boundary_time(22))
    return bench


RUNS = {
    "workload": workload,
    "frames": frames,
    "startstop": startstop,
    "reset_dsp": reset_dsp,
    "reset_fh": reset_fh,
    "reset_ring": reset_ring,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--hb1-taps", type=int, default=15)
    parser.add_argument("--debug", type=pathlib.Path, help="folder for full expected samples (not committed)")
    arguments = parser.parse_args()
    if arguments.debug:
        arguments.debug.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        bench = RUNS[name](arguments.hb1_taps)
        bench.write_files(arguments.debug)
        for note in bench.system.notes:
            print(f"{name}: {note}")
        print(f"{name}: {len(bench.system.lines)} commands, ends at {bench.system.end_time / 1e6:.1f} us")


if __name__ == "__main__":
    main()
