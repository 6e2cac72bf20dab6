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

    def read_counters(self, time):
        for address in (SCHEDULER_STATUS, FRAMES_ACCEPTED, DROPS_WINDOW, DROPS_TRUNCATED, DROPS_REPEAT, PAIRS_MUTED):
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

    def align(self, cycle, high=8):
        self.system.strobe(cycle, high)
        return cycle

    def at(self, period, cycles=0):
        return self.system.at(period, cycles)

    # -----------------------------------------------------------
    # Frames
    # -----------------------------------------------------------
    def frame_pair(self, antenna, carrier, sequence, period_source=None, codes=None):
        if codes is None:
            codes = self.source.codes(antenna, carrier, sequence if period_source is None else period_source)
        return [(antenna, carrier, 0, sequence, codes[0]), (antenna, carrier, 1, sequence, codes[1])]

    def send(self, period, frames, gaps=None, start=None):
        """Frames sent one after another inside the safe window of period; returns those that did not fit."""
        model = self.system
        first = start if start is not None else FRAME_WINDOW[0]
        time = self.at(period, first)
        last = model.boundary_time(period) + FRAME_WINDOW[1] * DSP_PS
        frames = list(frames)
        while frames:
            antenna, carrier, stream, sequence, codes = frames[0]
            mask = self.random.choice((0, 0, 0, 0x1000, 0x1000001, 0x10)) if gaps is None else gaps
            edge = max(model.fh.first_after(time), model.fh_free_edge)
            end = edge + 8 + sum((mask >> (4 * word)) & 0xF for word in range(8))
            if model.fh.edge(end) > last:
                break
            model.frame(time, antenna, carrier, stream, sequence, codes, gaps=mask)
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

    # frames for sequence s go out from period s - ahead on, ahead from 2 to 6
    pending = {}
    for sequence in range(first_run, periods + 2):
        ahead = 2 + (sequence * 7) % 5
        for antenna in range(4):
            for carrier in range(2):
                pending.setdefault(max(0, sequence - ahead), []).extend(bench.frame_pair(antenna, carrier, sequence))
    leftover = []
    for period in range(0, periods):
        frames = pending.get(period, [])
        bench.random.shuffle(frames)
        leftover = bench.send(period, leftover + frames)
        if period in (first_run + 2, 14):
            bench.read_status(bench.at(period, 300))
    if leftover:
        raise system.ScenarioError("workload: frames left unsent")
    bench.read_counters(bench.at(periods + 1, 60))
    bench.finish(model.boundary_time(periods + 2) + 200 * DSP_PS)
    model.figures = True
    return bench


RUNS = {
    "workload": workload,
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
