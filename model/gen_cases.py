import argparse
import os
import re
import sys
import time

import numpy as np

import channel as ch
import fde_model as fm
import lane as ln
import scenario as sc
import selftest

N = fm.N
CLK = ln.CLK_CORE_NS
SER_LIMIT = 1e-3

ADC_RMS = 32.0
TAP_DELAYS = [0, 2, 5, 9]
TAP_POWERS = [1.0, 0.1, 0.03, 0.01]


# LANE SETTINGS

# The settings were tuned at W = 10. One bit less halves the symbols' scale, so the
# weight exponent, slicer unit and noise term follow it and the loop gains rise.
SCALE = 10 - fm.W_DEFAULT


def settings_for(qam16):
    if qam16:
        track = fm.TrackerConfig(qam16=True, kp=9 + SCALE, ki=3 + SCALE, unit=40 >> SCALE)
    else:
        track = fm.TrackerConfig(qam16=False, kp=10 + SCALE, ki=4 + SCALE, unit=128)
    return ln.LaneSettings(fft_shift=0x155, ifft_shift=0x154, track=track, noise_var=100 >> (2 * SCALE),
                           weight_shift=20 - SCALE)


# A stress lane saturates the datapath on both sides: no FFT or IFFT stage halves its
# sums, the ADC input is twice as strong, the weights are scaled up and both loop gains
# are at their limits. Its symbols carry no data but are exactly defined, so they are
# compared in full and left out of the symbol error rate.
STRESS_RMS = 2 * ADC_RMS


def stress_settings(qam16, noise_var=100 >> (2 * SCALE), weight_shift=24):
    track = fm.TrackerConfig(qam16=qam16, kp=15, ki=15, unit=40 >> SCALE)
    return ln.LaneSettings(fft_shift=0x000, ifft_shift=0x000, track=track, noise_var=noise_var,
                           weight_shift=weight_shift)


def make_stream(seed, qam16, first_block, block_count, cfo=2e-5, phase_noise=0.002, snr_db=32.0, rms=ADC_RMS):
    rng = np.random.default_rng(seed)
    taps = ch.random_taps(rng, TAP_DELAYS, TAP_POWERS)
    amplitude = rms / (np.sqrt(5.0) if qam16 else 1.0)
    transmitter = ch.Transmitter(seed + 1, qam16, amplitude, rms)
    channel = ch.Channel(seed + 2, taps, cfo, phase_noise, snr_db, phase=2 * np.pi * rng.random())
    return sc.AirStream(transmitter, channel, first_block, block_count)


class Lane:
    def __init__(self, lane, qam16, phase_ps, start_count, block_count, seed, ppm=0.0, settings=None, **stream_args):
        self.lane = lane
        self.settings = settings or settings_for(qam16)
        self.run = sc.LaneRun(lane, self.settings, phase_ps, ppm)
        self.zero_line = 4
        self.start_count = start_count
        self.block0_line = start_count + self.zero_line
        self.lead = self.block0_line // N + 2
        self.stream = make_stream(seed, qam16, 0, self.lead + block_count + 3, **stream_args)
        first_air = self.lead * N - self.block0_line
        self.run.add_source(0, (self.lead + block_count + 3) * N, self.stream, first_air)
        self.origin = self.lead
        self.results = []

    # block j is counted from the air block of the first block 0
    def line(self, block, position=0):
        air = (self.origin + block) * N
        for first_line, count, stream, first_air in reversed(self.run.sources):
            if first_air <= air < first_air + count:
                return first_line + air - first_air + position
        raise ValueError("lane %d block %d is not in its file" % (self.lane, block))

    def count_of(self, block):
        return self.line(block) - self.zero_line

    def air(self, block):
        return self.origin + block

    def t_pin(self, block, position=0):
        return self.run.t_line(self.line(block, position))

    def t_fft(self, block, position=0):
        return self.run.t_fft(self.line(block), position)

    def t_tracker(self, block, position=0):
        return self.run.t_tracker(self.line(block), position)

    def stop(self, time_ns):
        return self.run.clock.stop(time_ns)

    def resume(self, last_line, time_ns, lost=0, new_count=False):
        next_line = last_line + 1
        stream, air = self.run.air_of_line(next_line)
        first, count, _, first_air = self.run.sources[-1]
        self.run.sources[-1] = (first, next_line - first, stream, first_air)
        self.run.add_source(next_line, count - (next_line - first) - lost, stream, air + lost)
        self.run.clock.resume(next_line, time_ns)
        if new_count:
            self.zero_line = next_line + 4
        return next_line

    def process(self, first, last, ce=(), swap=(), check=()):
        for block in range(first, last + 1):
            result = self.run.run_block(self.line(block), ce=block in ce, swap=block in swap, check=block in check)
            self.results.append(result)


def end_window(holds):
    earliest = max(lane.t_tracker(hold - 1, ch.DATA) + sc.TRACKER_SLACK_NS for lane, hold in holds)
    latest = min(lane.t_tracker(hold + 1) for lane, hold in holds)
    if latest - earliest < 2 * sc.MID_BLOCK_MARGIN_NS:
        raise ln.MarginError("no common END window: %.0f to %.0f ns" % (earliest, latest))
    return (earliest + latest) / 2


def read_block_count(events, margins, lane, block, first=0, position=256):
    events.read(lane.t_tracker(block, position), sc.lane_base(lane.lane) + sc.REG_BLOCK_COUNT, (block - first) & 0xFFFF,
                0xFFFF)
    what = "block count read: lane %d block %d" % (lane.lane, block)
    margins.before(lane.t_tracker(block) + sc.TRACKER_SLACK_NS, events.cfg_done - sc.TRANSACTION_NS,
                   sc.MID_BLOCK_MARGIN_NS, what)
    margins.before(events.cfg_done, lane.t_tracker(block + 1), sc.MID_BLOCK_MARGIN_NS, what)


# A lane reset in the final hold block cuts no block. Each lane must then show its own
# sticky bits, no live state but "in reset", and block count 0.
def end_checks(events, margins, holds, sticky=None, others=(), end=True):
    sticky = sticky or {}
    earliest = max(lane.t_tracker(hold - 1, ch.DATA) + sc.TRACKER_SLACK_NS for lane, hold in holds)
    latest = min(lane.t_tracker(hold + 1) for lane, hold in holds)
    middle = end_window(holds)
    lanes = sorted([lane for lane, _ in holds] + list(others), key=lambda item: item.lane)
    _, effect = events.write(earliest, sc.LANE_RESET, enable_mask(lanes))
    margins.before(effect, latest, sc.MID_BLOCK_MARGIN_NS, "end reset inside the hold block")
    for lane in lanes:
        value, mask = sticky.get(lane.lane, (sc.STATUS_CE_CAPTURED, sc.STATUS_STICKY))
        events.read(effect, status_addr(lane), sc.STATUS_IN_RESET | value, sc.STATUS_LIVE | mask)
        events.read(effect, sc.lane_base(lane.lane) + sc.REG_BLOCK_COUNT, 0, 0xFFFF)
    end_time = max(middle, events.cfg_done + 10)
    if end:
        events.plain(end_time, "END")
    return end_time


def finish_lines(runs, end_time):
    for run in runs:
        last = run.clock.line_at(end_time) + 16
        run.sources = [(first, min(count, last - first), stream, air)
                       for first, count, stream, air in run.sources if first < last]


def ser_line(name, runs):
    errors = 0
    total = 0
    parts = []
    for run in runs:
        e, t = run.decision_errors()
        errors += e
        total += t
        parts.append("%d:%d/%d" % (run.lane, e, t))
    rate = errors / total if total else 0.0
    print("  %s symbol errors %d of %d (SER %.2e)  %s" % (name, errors, total, rate, " ".join(parts)))
    if total == 0 or rate > SER_LIMIT:
        raise RuntimeError("%s: SER %.2e is above %.0e or nothing was checked" % (name, rate, SER_LIMIT))
    return errors, total


# Counts of full-scale values on each side at the FFT output, IFFT output and tracker
# output of a stress lane, which must all be reached.
def saturation_text(lane):
    top = (1 << (lane.settings.w - 1)) - 1
    parts = []
    for name in ("spectrum", "time_domain", "tracked"):
        values = np.concatenate([np.concatenate([result[name].real, result[name].imag]) for result in lane.results])
        high = int(np.sum(values == top))
        low = int(np.sum(values == -top - 1))
        if high == 0 or low == 0:
            raise RuntimeError("stress lane %d: %s reaches %d and %d times full scale" % (lane.lane, name, high, low))
        parts.append("%s %d/%d" % (name, high, low))
    return ", ".join(parts)


def base_params(lanes_by_index, blocks, latency_block, phases, ppm):
    params = [("fclk_period_ps", ln.FCLK_PERIOD_PS)]
    for k in range(8):
        params.append(("fclk_phase_ps_%d" % k, phases[k]))
    params.append(("fclk_ppm", ppm))
    params.append(("blocks", blocks))
    params.append(("latency_from_block", latency_block))
    for k, lane in sorted(lanes_by_index.items()):
        params.append(("start_count_%d" % k, lane.start_count))
        params.append(("block0_line_%d" % k, lane.block0_line))
    return params


# WORKLOAD

WORKLOAD_PHASES = [0, 271, 542, 813, 1084, 1355, 1626, 1897]
PHASES_PHASES = [1500, 90, 2010, 700, 1250, 333, 1800, 1010]
PHASES_PPM = 100


def configure(events, time, lane, start_count, ce_block, swap_block):
    base = sc.lane_base(lane.lane)
    effect = 0.0
    for addr, data in lane.settings.register_writes(lane.lane):
        effect = events.write(time, addr, data)[1]
    if start_count is not None:
        effect = events.write(time, base + sc.REG_START_COUNT, start_count)[1]
    events.write(time, base + sc.REG_CE_BLOCK, ce_block)
    events.write(time, base + sc.REG_SWAP_BLOCK, swap_block)
    return effect


def build_workload(phases, ppm, check_margins_only=False):
    margins = sc.MarginLog("workload")
    events = sc.Events()
    swap = 10
    last_data = 14
    hold = last_data + 1
    lanes = []
    for k in range(8):
        lanes.append(Lane(k, k >= 4, phases[k], 3800 + 17 * k, hold + 3, seed=100 + 10 * k, ppm=ppm))

    # configuration, S loaded before the lanes leave reset
    start_effect = 0.0
    for lane in lanes:
        start_effect = max(start_effect, configure(events, 0, lane, lane.start_count, 0, swap))
    enable_time, enable_effect = events.write(0, sc.LANE_ENABLE, 0xFF)
    arm_time = enable_effect + 300
    arm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(arm_time, base + sc.REG_CE_ARM, 1)
        arm_effect = events.write(arm_time, base + sc.REG_SWAP_ARM, 1)[1]
    for lane in lanes:
        margins.before(start_effect, lane.t_pin(0), sc.MARGIN_NS, "start count: lane %d" % lane.lane)
        margins.before(enable_effect, lane.t_pin(0), sc.MARGIN_NS, "enable before mark: lane %d" % lane.lane)
        margins.before(arm_effect, lane.t_fft(0), sc.MARGIN_NS, "arm before CE block: lane %d" % lane.lane)

    # weights of all eight lanes, then the swap
    capture_end = max(lane.t_fft(0, N) + sc.FFT_SLACK_NS for lane in lanes)
    load_bound = capture_end + 8 * sc.ENGINE_SERVICE * CLK
    for lane in lanes:
        margins.before(load_bound, lane.t_fft(swap), 300, "load before swap: lane %d" % lane.lane)

    # hold block for the end of the run
    rearm_time = max(lane.t_fft(0, N) for lane in lanes) + 500
    rearm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(rearm_time, base + sc.REG_CE_BLOCK, hold)
        rearm_effect = events.write(rearm_time, base + sc.REG_CE_ARM, 1)[1]
    for lane in lanes:
        margins.before(rearm_effect, lane.t_fft(hold), sc.MARGIN_NS, "arm before CE block: lane %d end" % lane.lane)
        margins.before(rearm_effect, lane.t_fft(swap), sc.MARGIN_NS, "swap arm untouched: lane %d" % lane.lane)

    end_time = end_window([(lane, hold) for lane in lanes])
    events.plain(end_time, "END")
    if check_margins_only:
        return margins

    for lane in lanes:
        lane.stream.set_kind(lane.air(0), "ce")
        lane.stream.set_kind(lane.air(swap), "training")
        lane.stream.render()
        lane.process(0, hold, ce=(0, hold), swap=(swap,), check=range(swap + 1, last_data + 1))
    finish_lines([lane.run for lane in lanes], end_time)
    return lanes, events, margins, end_time


def case_workload(root):
    lanes, events, margins, end_time = build_workload(WORKLOAD_PHASES, 0)
    alternative = build_workload(PHASES_PHASES, PHASES_PPM, check_margins_only=True)
    ser_line("workload", [lane.run for lane in lanes])
    params = base_params({lane.lane: lane for lane in lanes}, 16, 11, WORKLOAD_PHASES, 0)
    readme = """Generated by model/gen_cases.py (case workload), do not edit.

All eight lanes at 880 Msym/s, multipath with phase noise and a small carrier
offset, lanes 0 to 3 QPSK and 4 to 7 16-QAM. Every lane captures block 0 as
channel estimate, swaps at block 10 (training) and delivers data blocks 11 to 14.
Block 15 is armed as channel estimate so that END falls in a block that is not
delivered. FIGURE latency_cycles counts from block 11.
"""
    readme = readme.rstrip() + "\n" + settings_text(lanes)
    folder = sc.write_case(root, "workload", {lane.lane: lane.run for lane in lanes}, events, params, readme)
    print("  workload margins: %s" % margins.report())
    print("  phases margins:   %s" % alternative.report())
    return folder, end_time


def case_phases(root, workload_folder):
    folder = os.path.join(root, "phases")
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(folder):
        os.remove(os.path.join(folder, entry))
    for name in sorted(os.listdir(workload_folder)):
        if name.endswith(".hex") or name == "events.txt":
            os.symlink(os.path.join("..", "workload", name), os.path.join(folder, name))
    with open(os.path.join(workload_folder, "params.txt")) as handle:
        lines = handle.read().splitlines()
    params = []
    for line in lines:
        key, value = line.split()
        if key.startswith("fclk_phase_ps_"):
            value = str(PHASES_PHASES[int(key.rsplit("_", 1)[1])])
        if key == "fclk_ppm":
            value = str(PHASES_PPM)
        params.append("%s %s" % (key, value))
    with open(os.path.join(folder, "params.txt"), "w") as handle:
        handle.write("\n".join(params) + "\n")
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("""Generated by model/gen_cases.py (case phases), do not edit.

The workload stimulus and expected symbols (links to the workload folder) with
other fclk phases and fclk at +100 ppm. The symbols must equal those of the
workload run.
""")


# COMMON START

# A lane whose fclk was stopped while it was configured is enabled once fclk runs
# again and the latest S has crossed.
FCLK_SETTLE_NS = 200.0


def first_start_count(lane_count):
    enable_effect = (8 * lane_count + 1) * sc.TRANSACTION_NS + sc.EFFECT_NS
    arm_effect = enable_effect + 300 + 2 * lane_count * sc.TRANSACTION_NS
    sample_ns = ln.FCLK_PERIOD_PS / 2000.0
    first = max(enable_effect + sc.MARGIN_NS + 100, arm_effect + sc.MARGIN_NS + 100 - N * sample_ns)
    return int(first / sample_ns) - 4


def enable_mask(lanes):
    mask = 0
    for lane in lanes:
        mask |= 1 << lane.lane
    return mask


def standard_start(events, margins, lanes, swap, time=0.0, mask=None, fclk_start=None):
    start_effect = 0.0
    for lane in lanes:
        start_effect = max(start_effect, configure(events, time, lane, lane.count_of(0), 0, swap))
    if fclk_start:
        for lane in sorted(lanes, key=lambda item: fclk_start[item.lane]):
            events.plain(fclk_start[lane.lane], "FSTART %d" % lane.lane)
        time = max(fclk_start.values()) + FCLK_SETTLE_NS
    _, enable_effect = events.write(time, sc.LANE_ENABLE, enable_mask(lanes) if mask is None else mask)
    arm_time = enable_effect + 300
    arm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(arm_time, base + sc.REG_CE_ARM, 1)
        arm_effect = events.write(arm_time, base + sc.REG_SWAP_ARM, 1)[1]
    for lane in lanes:
        margins.before(start_effect, lane.t_pin(0), sc.MARGIN_NS, "start count: lane %d" % lane.lane)
        margins.before(enable_effect, lane.t_pin(0), sc.MARGIN_NS, "enable before mark: lane %d" % lane.lane)
        margins.before(arm_effect, lane.t_fft(0), sc.MARGIN_NS, "arm before CE block: lane %d" % lane.lane)
    return arm_effect


def check_load(margins, lanes, ce_block, swap, sharing=None):
    sharing = len(lanes) if sharing is None else sharing
    capture_end = max(lane.t_fft(ce_block, N) + sc.FFT_SLACK_NS for lane in lanes)
    bound = capture_end + sharing * sc.ENGINE_SERVICE * CLK
    for lane in lanes:
        margins.before(bound, lane.t_fft(swap), 300, "load before swap: lane %d" % lane.lane)
    return bound


def arm_ce(events, margins, time, lane, block, after_block=None, margin=sc.MARGIN_NS, first=0):
    base = sc.lane_base(lane.lane)
    time = events.write(time, base + sc.REG_CE_BLOCK, block - first)[0]
    effect = events.write(time, base + sc.REG_CE_ARM, 1)[1]
    margins.before(effect, lane.t_fft(block), margin, "arm before CE block: lane %d block %d" % (lane.lane, block))
    if after_block is not None:
        margins.before(lane.t_fft(after_block, N) + sc.FFT_SLACK_NS, time, margin if margin < sc.MARGIN_NS else 200,
                       "arm after earlier CE: lane %d block %d" % (lane.lane, after_block))
    return effect


def arm_swap(events, margins, time, lane, block, margin=sc.MARGIN_NS, first=0):
    base = sc.lane_base(lane.lane)
    events.write(time, base + sc.REG_SWAP_BLOCK, block - first)
    effect = events.write(time, base + sc.REG_SWAP_ARM, 1)[1]
    margins.before(effect, lane.t_fft(block), margin, "arm before swap block: lane %d block %d" % (lane.lane, block))
    return effect


def status_addr(lane):
    return sc.lane_base(lane.lane) + sc.REG_STATUS


# FCLK STOPS

def fclk_stop_time(lane, near):
    line = lane.run.clock.line_at(near)
    line -= line % 2
    return float(np.ceil(lane.run.t_line(line) + lane.run.clock.half_ns / 4))


def stop_lanes(events, lanes, near):
    # FSTOP lands a quarter period or more after a rising edge, so the last line is known
    planned = sorted((max(fclk_stop_time(lane, near), events.last_time), lane.lane, lane) for lane in lanes)
    last_lines = {}
    for when, _, lane in planned:
        stamped = events.plain(when, "FSTOP %d" % lane.lane)
        last_lines[lane.lane] = lane.stop(stamped)
    return last_lines


def params_for(lanes, blocks, latency_block, phases, ppm=0):
    table = [0] * 8
    for lane in lanes:
        table[lane.lane] = phases[lane.lane]
    return base_params({lane.lane: lane for lane in lanes}, blocks, latency_block, table, ppm)


def settings_text(lanes, channel=True):
    rows = ["", "lane  S (first)  FFT_SHIFT  IFFT_SHIFT  TRACK_CFG  NOISE_VAR  WEIGHT_SHIFT  modulation"]
    for lane in sorted(lanes, key=lambda item: item.lane):
        s = lane.settings
        rows.append("%-4d  %-9d  %03x        %03x         %08x   %-9d  %-12d  %s"
                    % (lane.lane, lane.start_count, s.fft_shift, s.ifft_shift, s.track.register(),
                       s.noise_var, s.weight_shift, "16-QAM" if s.track.qam16 else "QPSK"))
    if not channel:
        return "\n".join(rows)
    rows.append("")
    rows.append("Channel: taps at delays %s with powers %s, Wiener phase noise 0.002 rad per"
                % (TAP_DELAYS, TAP_POWERS))
    rows.append("sample, carrier offset 2e-5 rad per sample unless stated above, AWGN at 32 dB,")
    rows.append("ADC rms %d LSB per rail unless stated above, 8-bit clipping." % ADC_RMS)
    return "\n".join(rows)


def write(root, name, lanes, events, params, readme, margins):
    readme = readme.rstrip() + "\n" + settings_text(lanes)
    sc.write_case(root, name, {lane.lane: lane.run for lane in lanes}, events, params, readme)
    print("  %s margins: %s" % (name, margins.report()))


# READY STALL

# A stall's outcome depends on where it starts within the read side's pattern of
# pairs, which repeats every FCLK_PERIOD_PS / CLK_CORE_NS cycles per pair. The
# densest alignment lies in a phase interval about 0.04 of a pair wide. The stalls
# are spread over that phase until no gap between them exceeds SWEEP_GAP, so one of
# them meets it wherever the pattern lies in the run.
SWEEP_GAP = 0.028
SWEEP_SPACING = 125        # cycles from one stall's start to the next
SWEEP_CHOICES = 60         # start cycles offered to each stall


def ready_cycle(time_ns):
    return int(np.ceil(time_ns / CLK - 0.75))


def ready_time(cycle):
    time = int(np.floor((cycle + 0.75) * CLK))
    offset = time / CLK - 0.75
    if ready_cycle(time) != cycle or abs(offset - round(offset)) < 0.05:
        return None
    return time


def phase_gaps(phases):
    ordered = sorted(phases)
    gaps = [b - a for a, b in zip(ordered, ordered[1:])] + [ordered[0] + 1.0 - ordered[-1]]
    index = int(np.argmax(gaps))
    return gaps[index], (ordered[index] + gaps[index] / 2) % 1.0


def sweep_stalls(lane, blocks, cycles):
    pair = ln.FCLK_PERIOD_PS / 1000.0 / CLK
    windows = [(lane.t_tracker(block) + sc.TRACKER_SLACK_NS, lane.t_tracker(block, ch.DATA) - (cycles + 2) * CLK)
               for block in blocks]
    stalls = []
    phases = []
    cycle = ready_cycle(windows[0][0])
    while not phases or phase_gaps(phases)[0] > SWEEP_GAP:
        target = phase_gaps(phases)[1] if phases else 0.0
        choices = []
        while len(choices) < SWEEP_CHOICES:
            time = ready_time(cycle)
            if time is None:
                pass
            elif time > windows[-1][1]:
                raise ln.MarginError("lane %d: stall phases cover the pair with a gap of %.3f"
                                     % (lane.lane, phase_gaps(phases)[0]))
            elif any(start <= time <= end for start, end in windows):
                choices.append((abs((cycle / pair - target + 0.5) % 1.0 - 0.5), cycle, time))
            cycle += 1
        _, chosen, time = min(choices)
        stalls.append((time, lane.lane, cycles))
        phases.append((chosen / pair) % 1.0)
        cycle = chosen + SWEEP_SPACING
    return stalls, phase_gaps(phases)[0]


def case_ready_stall(root):
    margins = sc.MarginLog("ready_stall")
    events = sc.Events()
    start = first_start_count(5)
    swap = 7
    sweep_first = 12
    hold = 32
    blocks = hold + 3
    exact = Lane(1, False, 700, start, blocks, seed=300)
    stress = Lane(3, True, 1300, start + 20, blocks, seed=320, settings=stress_settings(True), rms=STRESS_RMS)
    lossy = Lane(7, True, 1900, start + 40, blocks, seed=310)
    stress_qpsk = Lane(0, False, 700, start + 60, blocks, seed=330, settings=stress_settings(False), rms=STRESS_RMS)
    stress_late = Lane(6, True, 1900, start + 80, blocks, seed=340, settings=stress_settings(True, 0xFFFFFF, 31),
                       rms=STRESS_RMS)
    lanes = [exact, stress, lossy, stress_qpsk, stress_late]
    stress_lanes = [stress, stress_qpsk, stress_late]
    standard_start(events, margins, lanes, swap)
    check_load(margins, lanes, 0, swap)
    events.plain(events.cfg_done + 10, "CHECK %d subseq" % lossy.lane)
    arm_time = max(lane.t_fft(0, N) for lane in lanes) + 300
    for lane in lanes:
        arm_ce(events, margins, arm_time, lane, hold, after_block=0)

    stalls = []
    for lane, cycles in ((exact, 16), (lossy, 17)):
        stalls.append((lane.t_tracker(8, 200), lane.lane, cycles))
        stalls.append((lane.t_tracker(9) - 10, lane.lane, cycles))
    stalls.append((exact.t_tracker(10, 300), exact.lane, 16))
    stalls.append((lossy.t_tracker(10, 200), lossy.lane, 100))
    stalls.append((lossy.t_tracker(11) - 10, lossy.lane, 100))
    stalls.append((exact.t_tracker(11) - 10, exact.lane, 16))

    # phase sweep
    exact_sweep, exact_gap = sweep_stalls(exact, range(sweep_first, hold - 1), 16)
    lossy_sweep, lossy_gap = sweep_stalls(lossy, range(sweep_first, hold - 1), 17)
    stalls += exact_sweep + lossy_sweep
    print("  ready_stall sweep: lane %d %d of 16 cycles (largest phase gap %.3f), lane %d %d of 17 cycles (%.3f)"
          % (exact.lane, len(exact_sweep), exact_gap, lossy.lane, len(lossy_sweep), lossy_gap))
    for when, k, cycles in sorted(stalls):
        events.plain(when, "RDY %d %d" % (k, cycles))

    for lane in sorted(lanes, key=lambda item: item.t_tracker(hold - 1)):
        read_block_count(events, margins, lane, hold - 1)
    end_time = end_window([(lane, hold) for lane in lanes])
    events.read(end_time - 400, status_addr(lossy), sc.STATUS_SYM_DROP, sc.STATUS_SYM_DROP)
    events.read(end_time - 400, status_addr(exact), 0, sc.STATUS_SYM_DROP | sc.STATUS_BLOCK_CUT)
    sticky = {lossy.lane: (sc.STATUS_SYM_DROP | sc.STATUS_CE_CAPTURED, sc.STATUS_STICKY)}
    end_time = end_checks(events, margins, [(lane, hold) for lane in lanes], sticky)

    for lane in lanes:
        lane.stream.set_kind(lane.air(0), "ce")
        lane.stream.set_kind(lane.air(swap), "training")
        lane.stream.render()
        lane.process(0, hold, ce=(0, hold), swap=(swap,), check=range(swap + 1, hold))
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("ready_stall", [exact.run, lossy.run])
    for lane in stress_lanes:
        print("  ready_stall stress lane %d saturation: %s" % (lane.lane, saturation_text(lane)))
    readme = """Generated by model/gen_cases.py (case ready_stall), do not edit.

Lane 1 (QPSK) gets sym_ready low for 16 cycles four times, mid-block and near a
block's first symbol, and must lose nothing (CHECK exact). Lane 7 (16-QAM) gets
17 and 100 cycles mid-block and near a first symbol, under CHECK subseq, and
must report sym_drop. These stalls fall in data blocks 8 to 11.

From block %d on, lane 1 gets %d more stalls of 16 cycles and lane 7 %d more of
17 cycles. They start mid-block, at least %d cycles apart, and their start
cycles step through the phase of the read side's pair pattern (%d ps fclk
against %.3f ns clk_core) with no gap above %.3f of a pair. Each lane thus meets
the densest burst of symbols, 16 in 18 cycles, wherever the pattern lies.

Lanes 0 (QPSK), 3 and 6 (16-QAM) are stress lanes with sym_ready high: ADC rms
64 LSB, no halving in the FFT or IFFT, KP and KI 15. Lanes 0 and 3 have
WEIGHT_SHIFT 24. Lane 6 has NOISE_VAR 0xFFFFFF, so the engine's denominator
saturates, and WEIGHT_SHIFT 31, so its weights saturate. The FFT, IFFT and
tracker outputs of the stress lanes reach full scale on both sides, so their
symbols are compared exactly but carry no data and are left out of the symbol
error rate.

All five lanes capture block 0, swap at block 7 and deliver data blocks 8 to
%d. BLOCK_COUNT is read while block %d is at the tracker. All lanes are reset
inside the hold block and must then read no live status and block 0.
""" % (sweep_first, len(exact_sweep), len(lossy_sweep), SWEEP_SPACING, ln.FCLK_PERIOD_PS, CLK, SWEEP_GAP,
       hold - 1, hold - 1)
    write(root, "ready_stall", lanes, events,
          params_for(lanes, hold + 1, swap + 1, [700] * 3 + [1300] * 3 + [1900] * 2), readme, margins)


# CE RACE

def case_ce_race(root):
    margins = sc.MarginLog("ce_race")
    events = sc.Events()
    phases = [150, 2100, 880, 1330, 40, 1700, 600, 1210]
    start = first_start_count(8)
    lanes = [Lane(k, k % 2 == 1, phases[k], start, 18, seed=400 + 10 * k) for k in range(8)]
    late = [lanes[3], lanes[5]]
    second = lanes[7]
    locked = lanes[1]
    swap = 10
    hold = 15
    late_swap = 1
    for lane in late:
        events.plain(0, "CHECK %d none" % lane.lane)
    start_effect = 0.0
    for lane in lanes:
        start_effect = max(start_effect, configure(events, 0, lane, lane.count_of(0), 0,
                                                   late_swap if lane in late else swap))
    _, enable_effect = events.write(0, sc.LANE_ENABLE, 0xFF)
    arm_time = enable_effect + 300
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(arm_time, base + sc.REG_CE_ARM, 1)
        effect = events.write(arm_time, base + sc.REG_SWAP_ARM, 1)[1]
        margins.before(effect, lane.t_fft(0), sc.MARGIN_NS, "arm before CE block: lane %d" % lane.lane)
        margins.before(start_effect, lane.t_pin(0), sc.MARGIN_NS, "start count: lane %d" % lane.lane)
    checked = [lane for lane in lanes if lane not in late]
    bound = check_load(margins, checked, 0, swap, sharing=8)

    # The late lanes are read first, while no load can be complete: swap armed, swap_late,
    # active bank and weights unchanged. The engine bits are left out, since the order of
    # service is not known.
    capture_end = max(lane.t_fft(0, N) for lane in lanes) + sc.FFT_SLACK_NS
    captured = capture_end + 100
    first_load = min(lane.t_fft(0, N) for lane in lanes) + N * CLK
    for lane in late:
        events.read(captured, status_addr(lane), sc.STATUS_SWAP_ARMED | sc.STATUS_RESERVED | sc.STATUS_CE_CAPTURED |
                    sc.STATUS_SWAP_LATE, sc.STATUS_STICKY | 0xFF00)
    margins.before(events.cfg_done, first_load, 150, "swap still armed read")
    for lane in checked:
        events.read(captured, status_addr(lane), sc.STATUS_SWAP_ARMED | sc.STATUS_RESERVED | sc.STATUS_CE_CAPTURED,
                    sc.STATUS_STICKY | (0xFF00 & ~sc.STATUS_LOAD_COMPLETE))
    second_time = (second.t_fft(1) + second.t_fft(3)) / 2
    arm_ce(events, margins, second_time, second, 3, after_block=0, margin=400)
    events.read(second.t_fft(4) + 200, status_addr(second), sc.STATUS_CE_REFUSED, sc.STATUS_CE_REFUSED)
    hold_time = max(lane.t_fft(3, N) for lane in lanes) + 300
    for lane in checked:
        if lane is not locked:
            arm_ce(events, margins, hold_time, lane, hold, after_block=3 if lane is second else 0)
    locked_time = locked.t_fft(5)
    arm_ce(events, margins, locked_time, locked, swap - 1, after_block=0)
    load_read = max(bound + 50, locked.t_fft(swap - 1) + 100)
    margins.before(load_read, locked.t_fft(swap) - sc.TRANSACTION_NS * 2, 150, "load complete read: lane %d" % locked.lane)
    events.read(load_read, status_addr(locked), sc.STATUS_LOAD_COMPLETE, sc.STATUS_LOAD_COMPLETE)
    hold_time = locked.t_fft(swap - 1, N) + 300
    arm_ce(events, margins, hold_time, locked, hold, after_block=swap - 1)
    events.read(hold_time + 600, status_addr(locked), sc.STATUS_CE_REFUSED, sc.STATUS_CE_REFUSED)
    events.read(hold_time + 600, status_addr(lanes[0]), 0, sc.STATUS_CE_REFUSED | sc.STATUS_SWAP_LATE)

    # block counts in two groups, so that each group fits inside one block
    for group, block in ((lanes[:4], hold - 2), (lanes[4:], hold - 1)):
        for lane in sorted(group, key=lambda item: item.t_tracker(block)):
            read_block_count(events, margins, lane, block)

    # The late swap has taken place once the last lane's load is complete, and its
    # training block has passed the tracker.
    load_bound = capture_end + 8 * sc.ENGINE_SERVICE * CLK
    for lane in late:
        swap_late_block = next(block for block in range(late_swap, hold) if lane.t_fft(block) > load_bound)
        trained_time = lane.t_tracker(swap_late_block + 1) + sc.TRACKER_SLACK_NS
        events.read(lane.t_tracker(hold - 1, 300), status_addr(lane),
                    sc.STATUS_TRAINED | sc.STATUS_WEIGHTS_VALID | sc.STATUS_ACTIVE_BANK | sc.STATUS_CE_CAPTURED |
                    sc.STATUS_SWAP_LATE, sc.STATUS_ALL)
        margins.before(trained_time, events.cfg_done - sc.TRANSACTION_NS, sc.MID_BLOCK_MARGIN_NS,
                       "late swap done: lane %d" % lane.lane)

    refused = sc.STATUS_CE_REFUSED | sc.STATUS_CE_CAPTURED
    sticky = {second.lane: (refused, sc.STATUS_STICKY), locked.lane: (refused, sc.STATUS_STICKY)}
    for lane in late:
        sticky[lane.lane] = (sc.STATUS_SWAP_LATE | sc.STATUS_CE_CAPTURED, sc.STATUS_STICKY & ~sc.STATUS_BLOCK_CUT)
    end_time = end_checks(events, margins, [(lane, hold) for lane in checked], sticky, others=late)

    for lane in lanes:
        lane.stream.set_kind(lane.air(0), "ce")
        if lane not in late:
            lane.stream.set_kind(lane.air(swap), "training")
        lane.stream.render()
    for lane in checked:
        ce = (0, hold)
        if lane is second:
            ce = (0, 3, hold)
        if lane is locked:
            ce = (0, swap - 1, hold)
        lane.process(0, hold, ce=ce, swap=(swap,), check=range(swap + 1, hold))
        outcomes = [entry["ce"] for entry in lane.run.core.log if entry["ce"]]
        if lane in (second, locked) and outcomes != ["captured", "refused", "captured"]:
            raise RuntimeError("ce_race: lane %d outcomes %s" % (lane.lane, outcomes))
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("ce_race", [lane.run for lane in checked])
    readme = """Generated by model/gen_cases.py (case ce_race), do not edit.

All eight lanes capture block 0 as channel estimate with the same start count.
Lane 7 arms a second capture at block 3, which is refused (ce_refused) and held.
Lane 1 arms a capture at block 9, after its load completes and before its swap at
block 10, which is refused and held. Lanes 3 and 5 arm their swap at block 1,
before their loads complete. Their status is read while block 1 is at the
weighting input and no load can be complete yet (swap_late set, swap still
armed, active bank 0), and again near the end (swap done, trained). Their swap
block depends on the engine, so they run under CHECK none and have no expected
symbols. The other lanes swap at block 10 and deliver blocks 11 to 14.
BLOCK_COUNT is read during blocks 13 and 14, and all lanes are reset inside the
hold block.
"""
    write(root, "ce_race", lanes, events, params_for(lanes, hold + 1, swap + 1, phases), readme, margins)


# TRAINING

def case_training(root):
    margins = sc.MarginLog("training")
    events = sc.Events()
    start = first_start_count(2)
    swap_a = 8
    ce_b = 12
    swap_b = 16
    hold = 19
    drift = np.deg2rad(126.0) / (N * swap_a)
    lanes = [Lane(1, False, 1000, start, hold + 2, seed=500, cfo=drift),
             Lane(5, True, 300, start + 24, hold + 2, seed=510, cfo=drift)]
    standard_start(events, margins, lanes, swap_a)
    check_load(margins, lanes, 0, swap_a)
    arm_time = max(lane.t_fft(0, N) for lane in lanes) + 300
    for lane in lanes:
        arm_ce(events, margins, arm_time, lane, ce_b, after_block=0)
    arm_time = max(lane.t_fft(swap_a) for lane in lanes) + 300
    for lane in lanes:
        arm_swap(events, margins, arm_time, lane, swap_b)
    check_load(margins, lanes, ce_b, swap_b)
    hold_time = max(lane.t_fft(ce_b, N) for lane in lanes) + 300
    for lane in lanes:
        arm_ce(events, margins, hold_time, lane, hold, after_block=ce_b)
    for lane in sorted(lanes, key=lambda item: item.t_tracker(hold - 1)):
        read_block_count(events, margins, lane, hold - 1)
    end_time = end_checks(events, margins, [(lane, hold) for lane in lanes])

    for index, lane in enumerate(lanes):
        station_b = make_stream(600 + 10 * index, lane.settings.track.qam16, 0, len(lane.stream.kinds),
                                cfo=-0.6 * drift)
        switch_line = lane.line(ce_b)
        for stream in (lane.stream, station_b):
            stream.set_kind(lane.air(0), "ce")
            stream.set_kind(lane.air(swap_a), "training")
            stream.set_kind(lane.air(ce_b), "ce")
            stream.set_kind(lane.air(swap_b), "training")
            stream.render()
        first, count, stream, first_air = lane.run.sources[0]
        lane.run.sources = [(first, switch_line - first, stream, first_air),
                            (switch_line, count - (switch_line - first), station_b,
                             first_air + switch_line - first)]
        checked = list(range(swap_a + 1, ce_b)) + list(range(swap_b + 1, hold))
        lane.process(0, hold, ce=(0, ce_b, hold), swap=(swap_a, swap_b), check=checked)
    finish_lines([lane.run for lane in lanes], end_time)
    print("  phase drift between CE block and swap: %.0f degrees (station A)" % np.rad2deg(drift * N * swap_a))
    ser_line("training", [lane.run for lane in lanes])
    readme = """Generated by model/gen_cases.py (case training), do not edit.

Lane 1 (QPSK) and lane 5 (16-QAM) see a carrier offset that turns the phase by
126 degrees between the channel-estimate block (0) and the swap (block 8). From
block 12 a second station with another channel, phase and offset is received.
Its channel estimate is block 12 and its swap block 16. Blocks 13 to 15 carry the
second station's data through the first station's weights and are compared like
any other block. Data blocks 9 to 11 and 17 to 18 are decided correctly.
BLOCK_COUNT is read during block 18, and both lanes are reset inside the hold
block.
"""
    write(root, "training", lanes, events, params_for(lanes, hold + 1, swap_a + 1, [1000] * 4 + [300] * 4),
          readme, margins)


# ENABLE MID-STREAM AND RE-ENABLE

def enable_write(events, time, lanes_on):
    return events.write(time, sc.LANE_ENABLE, enable_mask(lanes_on))


def mark_times(lane, first, last):
    return [lane.t_pin(block) for block in range(first, last + 1)]


def case_enable_mid(root):
    margins = sc.MarginLog("enable_mid")
    events = sc.Events()
    start = first_start_count(3)
    early = Lane(2, False, 1400, start, 24, seed=700)
    late = Lane(3, False, 1400, start, 24, seed=700)
    again = Lane(5, True, 420, start + 32, 24, seed=720)
    lanes = [early, late, again]
    hold = 21

    # lane 5 from the start, block 0 at grid block 0
    start_effect = 0.0
    for lane in lanes:
        start_effect = max(start_effect, configure(events, 0, lane, lane.count_of(0), 0, 5))
    _, effect = enable_write(events, 0, [again])
    margins.before(effect, again.t_pin(0), sc.MARGIN_NS, "enable before mark: lane 5")
    margins.before(start_effect, again.t_pin(0), sc.MARGIN_NS, "start count: lane 5")
    base = sc.lane_base(again.lane)
    events.write(effect + 300, base + sc.REG_CE_ARM, 1)
    arm_effect = events.write(effect + 300, base + sc.REG_SWAP_ARM, 1)[1]
    margins.before(arm_effect, again.t_fft(0), sc.MARGIN_NS, "arm before CE block: lane 5")

    # lanes 2 and 3 enabled mid-stream at different offsets, block 0 at grid blocks 2 and 3
    enable_2 = early.t_pin(1, 256)
    _, effect = enable_write(events, enable_2, [again, early])
    margins.clear_of((enable_2, effect), mark_times(early, 0, 4), sc.MID_BLOCK_MARGIN_NS, "mid-stream enable: lane 2")
    enable_3 = late.t_pin(2, 170)
    _, effect_3 = enable_write(events, enable_3, [again, early, late])
    margins.clear_of((enable_3, effect_3), mark_times(late, 0, 5), sc.MID_BLOCK_MARGIN_NS, "mid-stream enable: lane 3")
    ce_grid = 6
    swap_grid = 11
    arm_time = effect_3 + 300
    events.write(arm_time, sc.lane_base(2) + sc.REG_CE_BLOCK, ce_grid - 2)
    events.write(arm_time, sc.lane_base(3) + sc.REG_CE_BLOCK, ce_grid - 3)
    events.write(arm_time, sc.lane_base(2) + sc.REG_CE_ARM, 1)
    events.write(arm_time, sc.lane_base(3) + sc.REG_CE_ARM, 1)
    events.write(arm_time, sc.lane_base(2) + sc.REG_SWAP_BLOCK, swap_grid - 2)
    events.write(arm_time, sc.lane_base(3) + sc.REG_SWAP_BLOCK, swap_grid - 3)
    events.write(arm_time, sc.lane_base(2) + sc.REG_SWAP_ARM, 1)
    effect = events.write(arm_time, sc.lane_base(3) + sc.REG_SWAP_ARM, 1)[1]
    margins.before(effect, late.t_fft(ce_grid), sc.MARGIN_NS, "arm before CE block: lanes 2 and 3")
    check_load(margins, [again], 0, 5, sharing=1)
    check_load(margins, [early, late], ce_grid, swap_grid, sharing=3)

    # lane 5: hold block 8, disabled during it, enabled again mid-block 11, block 0 at grid 12
    arm_ce(events, margins, again.t_fft(0, N) + 300, again, 8, after_block=0)
    disable_time = again.t_tracker(8, 256)
    _, effect = enable_write(events, disable_time, [early, late])
    margins.before(again.t_tracker(8) + sc.TRACKER_SLACK_NS, disable_time, sc.MID_BLOCK_MARGIN_NS,
                   "disable inside hold block: lane 5")
    margins.before(effect, again.t_tracker(9), sc.MID_BLOCK_MARGIN_NS, "disable inside hold block: lane 5")
    events.read(effect + 100, status_addr(again), sc.STATUS_IN_RESET | sc.STATUS_CE_CAPTURED, sc.STATUS_ALL)
    enable_time = again.t_pin(11, 300)
    _, effect = enable_write(events, enable_time, [early, late, again])
    margins.clear_of((enable_time, effect), mark_times(again, 9, 13), sc.MID_BLOCK_MARGIN_NS, "re-enable: lane 5")
    zero = 12
    events.write(effect + 300, base + sc.REG_CE_BLOCK, 3)
    events.write(effect + 300, base + sc.REG_SWAP_BLOCK, 6)
    events.write(effect + 300, base + sc.REG_CE_ARM, 1)
    arm_effect = events.write(effect + 300, base + sc.REG_SWAP_ARM, 1)[1]
    margins.before(arm_effect, again.t_fft(zero + 3), sc.MARGIN_NS, "arm before CE block: lane 5 again")
    check_load(margins, [again], zero + 3, zero + 6, sharing=1)

    hold_time = max(again.t_fft(zero + 3, N), early.t_fft(ce_grid, N)) + 300
    firsts = ((early, 2), (late, 3), (again, zero))
    for lane, first in firsts:
        arm_ce(events, margins, hold_time, lane, hold, first=first)
    for lane, first in sorted(firsts, key=lambda item: item[0].t_tracker(hold - 1)):
        read_block_count(events, margins, lane, hold - 1, first)
    end_time = end_checks(events, margins, [(lane, hold) for lane in lanes])

    for lane in lanes:
        lane.stream.set_kind(lane.air(ce_grid), "ce")
        lane.stream.set_kind(lane.air(swap_grid), "training")
    again.stream.kinds = ["data"] * len(again.stream.kinds)
    for grid in (0, zero + 3):
        again.stream.set_kind(again.air(grid), "ce")
    for grid in (5, zero + 6):
        again.stream.set_kind(again.air(grid), "training")
    for lane in lanes:
        lane.stream.render()
    early.process(2, hold, ce=(ce_grid, hold), swap=(swap_grid,), check=range(swap_grid + 1, hold))
    late.process(3, hold, ce=(ce_grid, hold), swap=(swap_grid,), check=range(swap_grid + 1, hold))
    again.process(0, 8, ce=(0, 8), swap=(5,), check=(6, 7))
    again.run.core.reset()
    again.process(zero, hold, ce=(zero + 3, hold), swap=(zero + 6,), check=range(zero + 7, hold))
    if early.run.words != late.run.words:
        raise RuntimeError("enable_mid: lanes 2 and 3 expect different symbols")
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("enable_mid", [lane.run for lane in lanes])
    readme = """Generated by model/gen_cases.py (case enable_mid), do not edit.

Lanes 2 and 3 receive the same samples with the same start count and are enabled
mid-stream at different offsets, so their block 0 falls on different marks. Both
capture the same block as channel estimate, swap on the same block and must
deliver identical symbols. Lane 5 (16-QAM) runs from the start, is disabled
while its hold block is at the tracker and enabled again mid-block with the same
start count. It then waits for the next mark (its new block 0), captures block 3,
swaps at block 6 and delivers blocks 7 and 8. BLOCK_COUNT is read during the last
data block, and all three lanes are reset inside the hold block.
"""
    write(root, "enable_mid", lanes, events, params_for(lanes, hold + 1, swap_grid - 1, [1400] * 5 + [420] * 3),
          readme, margins)


# LANE RESET

def case_lane_reset(root):
    margins = sc.MarginLog("lane_reset")
    events = sc.Events()
    stop_near = 60.0
    fclk_start = {2: 700.0, 6: 701.0}
    gap = int((fclk_start[2] - stop_near) / (ln.FCLK_PERIOD_PS / 2000.0))
    start = first_start_count(2) + 400 - gap
    target = Lane(2, False, 1111, start, 26, seed=800)
    other = Lane(6, True, 222, start + 48, 26, seed=810)
    lanes = [target, other]
    swap = 4
    ce_cut = 8
    zero = 12
    ce_again = zero + 3
    swap_again = zero + 6
    hold = zero + 9
    base = sc.lane_base(target.lane)

    # Both fclks stop once their capture side has left reset, so the second START_COUNT
    # write comes well within the crossing's round trip and must replace the first,
    # which is half a block off.
    last_lines = stop_lanes(events, lanes, stop_near)
    for lane in lanes:
        lane.resume(last_lines[lane.lane], fclk_start[lane.lane])
    for lane in lanes:
        events.write(events.last_time, sc.lane_base(lane.lane) + sc.REG_START_COUNT,
                     (lane.count_of(0) + N // 2) & 0xFFFFFF)
    standard_start(events, margins, lanes, swap, time=events.last_time, fclk_start=fclk_start)
    check_load(margins, lanes, 0, swap)
    arm_time = max(lane.t_fft(0, N) for lane in lanes) + 300
    arm_ce(events, margins, arm_time, target, ce_cut, after_block=0)

    # reset while block 8 is captured and block 7 is delivered
    events.plain(target.t_tracker(6, ch.DATA) + sc.TRACKER_SLACK_NS + 10, "CHECK 2 subseq")
    reset_time = target.t_pin(ce_cut + 1, 256)
    _, reset_effect = events.write(reset_time, sc.LANE_RESET, 1 << target.lane)
    margins.before(target.t_fft(ce_cut) + sc.FFT_SLACK_NS, reset_time, sc.MID_BLOCK_MARGIN_NS, "reset during capture: lane 2")
    margins.before(reset_effect, target.t_fft(ce_cut, N), sc.MID_BLOCK_MARGIN_NS, "reset during capture: lane 2")
    margins.before(target.t_tracker(ce_cut - 1) + sc.TRACKER_SLACK_NS, reset_time, sc.MID_BLOCK_MARGIN_NS,
                   "reset during delivery: lane 2")
    margins.before(reset_effect, target.t_tracker(ce_cut - 1, ch.DATA), sc.MID_BLOCK_MARGIN_NS,
                   "reset during delivery: lane 2")
    events.read(reset_effect + 100, base + sc.REG_STATUS,
                sc.STATUS_IN_RESET | sc.STATUS_BLOCK_CUT | sc.STATUS_CE_CAPTURED, sc.STATUS_ALL)
    events.write(reset_effect + 150, base + sc.REG_CE_BLOCK, ce_again - zero)
    events.write(reset_effect + 150, base + sc.REG_SWAP_BLOCK, swap_again - zero)

    # release mid-block, then an arm and a configuration write at once
    release_time = target.t_pin(zero - 1, 220)
    _, release_effect = events.write(release_time, sc.LANE_RESET, 0)
    events.write(release_time, base + sc.REG_CE_ARM, 1)
    new_track = fm.TrackerConfig(False, kp=9 + SCALE, ki=4 + SCALE, unit=128)
    arm_effect = events.write(release_time, base + 0x3, new_track.register())[1]
    margins.clear_of((release_time, release_effect), mark_times(target, zero - 2, zero + 1), sc.MID_BLOCK_MARGIN_NS,
                     "release: lane 2")
    margins.before(arm_effect, target.t_fft(ce_again), sc.MARGIN_NS, "arm before CE block: lane 2 again")
    events.read(arm_effect + 100, base + sc.REG_STATUS,
                sc.STATUS_BLOCK_CUT | sc.STATUS_CE_CAPTURED | sc.STATUS_CE_ARMED, sc.STATUS_ALL)
    swap_effect = events.write(arm_effect + 200, base + sc.REG_SWAP_ARM, 1)[1]
    margins.before(swap_effect, target.t_fft(swap_again), sc.MARGIN_NS, "arm before swap block: lane 2 again")
    check_load(margins, [target], ce_again, swap_again, sharing=1)

    hold_time = target.t_fft(ce_again, N) + 300
    arm_ce(events, margins, hold_time, target, hold, after_block=ce_again, first=zero)
    arm_ce(events, margins, hold_time, other, hold)
    for lane, first in sorted(((target, zero), (other, 0)), key=lambda item: item[0].t_tracker(hold - 1)):
        read_block_count(events, margins, lane, hold - 1, first)
    sticky = {target.lane: (sc.STATUS_BLOCK_CUT | sc.STATUS_CE_CAPTURED, sc.STATUS_STICKY)}
    end_time = end_checks(events, margins, [(lane, hold) for lane in lanes], sticky)

    target.stream.set_kind(target.air(0), "ce")
    target.stream.set_kind(target.air(swap), "training")
    target.stream.set_kind(target.air(ce_again), "ce")
    target.stream.set_kind(target.air(swap_again), "training")
    other.stream.set_kind(other.air(0), "ce")
    other.stream.set_kind(other.air(swap), "training")
    for lane in lanes:
        lane.stream.render()
    target.process(0, ce_cut - 1, ce=(0,), swap=(swap,), check=range(swap + 1, ce_cut))
    target.run.core.reset()
    target.run.core.settings = ln.LaneSettings(target.settings.fft_shift, target.settings.ifft_shift, new_track,
                                               target.settings.noise_var, target.settings.weight_shift)
    target.process(zero, hold, ce=(ce_again, hold), swap=(swap_again,), check=range(swap_again + 1, hold))
    other.process(0, hold, ce=(0, hold), swap=(swap,), check=range(swap + 1, hold))
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("lane_reset", [lane.run for lane in lanes])
    readme = """Generated by model/gen_cases.py (case lane_reset), do not edit.

Lane 2 is reset while block 8 is captured as channel estimate and block 7 is
being delivered, so block 7 is cut (block_cut) and the lane runs under CHECK
subseq from just before. LANE_RESET is released mid-block, and CE_ARM and a
TRACK_CFG write (KP 9) follow at once. The lane takes its next mark as block 0,
captures block 3, swaps at block 6 and delivers blocks 7 and 8 (grid blocks 19
and 20). Lane 6 runs undisturbed and delivers blocks 5 to 20.

Both fclks are stopped about 60 ns after time 0 and start again at 700 ns. While
they are stopped, START_COUNT of each lane is written twice, first half a block
off and then with the real S, so the marks must follow the second write. The
lanes are enabled after fclk has started. BLOCK_COUNT is read during the last
data block, and both lanes are reset inside the hold block.
"""
    write(root, "lane_reset", lanes, events, params_for(lanes, hold + 1, swap + 1, [1111] * 6 + [222] * 2),
          readme, margins)


# CAPTURE RESTART AND STOPPED FCLK

def restart_lanes(offset):
    start = first_start_count(5)
    new_phase = Lane(0, False, 640, start, 40, seed=1000)
    lost = Lane(3, True, 1720, start, 40, seed=1010)
    abandoned = Lane(4, False, 1720, start, 40, seed=1030)
    waiting = Lane(6, False, 1260, start + offset, 40, seed=1020)
    odd_count = start + offset + 1
    odd_count += 1 - odd_count % 2
    boundary = Lane(7, True, 1260, odd_count, 40, seed=1040)
    return new_phase, lost, abandoned, waiting, boundary


# With an odd S, sample 511 of a block is the even sample of a pair that ends in
# the next block. A stop in the fclk cycle that carries it holds that pair back,
# so the tracker starts a block before the weighting sees the next one.
def boundary_block(lane, near):
    block = 0
    while lane.t_pin(block + 1, 511) < near:
        block += 1
    return block


def boundary_stop_time(lane, block):
    rising = lane.line(block, 511)
    if rising % 2:
        raise RuntimeError("restart: lane %d has sample 511 on a falling edge" % lane.lane)
    return float(np.ceil(lane.run.t_line(rising) + lane.run.clock.half_ns / 4))


def case_restart(root):
    lost_samples = {0: 2613, 3: 1000, 4: 1000}
    swap = 5
    ce_second = 7
    stop_block = 12
    abandoned_block = stop_block - 1
    boundary_ce = 6
    for offset in range(first_start_count(5) % 2, N, 16):
        margins = sc.MarginLog("restart")
        events = sc.Events()
        new_phase, lost, abandoned, waiting, boundary = restart_lanes(offset)
        lanes = [new_phase, lost, abandoned, waiting, boundary]
        restarted = [new_phase, lost, abandoned]
        reloaded = [new_phase, lost]
        started = [new_phase, lost, waiting]

        # lane 7 is first trained by the block that its tracker starts with one tag queued
        stop_near = new_phase.t_pin(stop_block, 470)
        boundary_stop_block = boundary_block(boundary, stop_near - 100)
        boundary_swap = boundary_stop_block - 1
        configure(events, 0, abandoned, abandoned.count_of(0), abandoned_block, 0)
        configure(events, 0, boundary, boundary.count_of(0), boundary_ce, boundary_swap)
        standard_start(events, margins, started, swap, mask=enable_mask(lanes))
        check_load(margins, started, 0, swap)
        arm_time = max(lane.t_fft(0, N) for lane in started) + 300
        for lane in reloaded:
            arm_ce(events, margins, arm_time, lane, ce_second, after_block=0)
        arm_ce(events, margins, arm_time, abandoned, abandoned_block, after_block=0)
        arm_ce(events, margins, arm_time, boundary, boundary_ce)
        arm_swap(events, margins, arm_time, boundary, boundary_swap)
        check_load(margins, [boundary], boundary_ce, boundary_swap, sharing=1)
        capture_end = max(lane.t_fft(ce_second, N) for lane in reloaded) + sc.FFT_SLACK_NS
        load_bound = capture_end + 2 * sc.ENGINE_SERVICE * CLK

        # stop while the tracker is in the guard of block 10 and lane 4 captures block 11,
        # and lane 6 at the same position of its own block
        margins.before(load_bound, stop_near, 300, "second load before stop: lanes 0 and 3")
        wait_stop_block = min(range(stop_block - 2, stop_block + 3),
                              key=lambda block: abs(waiting.t_pin(block, 470) - stop_near))
        planned = [(fclk_stop_time(lane, stop_near), lane) for lane in restarted]
        planned.append((fclk_stop_time(waiting, waiting.t_pin(wait_stop_block, 470)), waiting))
        planned.append((boundary_stop_time(boundary, boundary_stop_block), boundary))
        last_lines = {}
        for when, lane in sorted(planned, key=lambda item: (item[0], item[1].lane)):
            last_lines[lane.lane] = lane.stop(events.plain(max(when, events.last_time), "FSTOP %d" % lane.lane))
        if last_lines[boundary.lane] != boundary.line(boundary_stop_block, 511) + 1:
            raise RuntimeError("restart: lane 7 does not stop in the cycle of sample 511")
        for lane in restarted:
            position = last_lines[lane.lane] - lane.line(stop_block)
            if not 456 <= position <= 500:
                raise ln.MarginError("restart: lane %d stops at position %d" % (lane.lane, position))
        for lane in reloaded:
            events.plain(events.last_time, "CHECK %d count" % lane.lane)
        restart_time = events.last_time + 1000
        events.write(restart_time, sc.CAPTURE_RESTART, enable_mask(restarted))
        start_time = restart_time + 1000
        for lane in lanes:
            lane.resume(last_lines[lane.lane], start_time, lost=lost_samples.get(lane.lane, 0),
                        new_count=lane in restarted)
            events.plain(start_time, "FSTART %d" % lane.lane)

        # new start counts, then the swap to the weights loaded before the restart
        write_time = start_time + 1000
        zero = {}
        for lane in restarted:
            first_after = None
            for grid in range(stop_block, 40):
                try:
                    when = lane.t_pin(grid)
                except ValueError:
                    continue
                if lane.line(grid) > lane.zero_line and when > write_time + 600 + sc.MARGIN_NS:
                    first_after = grid
                    break
            zero[lane.lane] = first_after
        effects = []
        for lane in restarted:
            base = sc.lane_base(lane.lane)
            effects.append(events.write(write_time, base + sc.REG_START_COUNT, lane.count_of(zero[lane.lane]))[1])
        for lane in reloaded:
            base = sc.lane_base(lane.lane)
            events.write(write_time, base + sc.REG_SWAP_BLOCK, 2)
            effects.append(events.write(write_time, base + sc.REG_SWAP_ARM, 1)[1])

        # the abandoned capture left no reservation, no load and no arming
        events.read(write_time, status_addr(abandoned), 0,
                    sc.STATUS_RESERVED | sc.STATUS_LOAD_COMPLETE | sc.STATUS_CE_ARMED)
        base = sc.lane_base(abandoned.lane)
        events.write(write_time, base + sc.REG_CE_BLOCK, 0)
        effects.append(events.write(write_time, base + sc.REG_CE_ARM, 1)[1])
        events.write(write_time, base + sc.REG_SWAP_BLOCK, 3)
        effects.append(events.write(write_time, base + sc.REG_SWAP_ARM, 1)[1])
        for lane in restarted:
            margins.before(max(effects), lane.t_pin(zero[lane.lane]), sc.MARGIN_NS, "start count: lane %d" % lane.lane)
        events.read(write_time + 300, status_addr(new_phase), sc.STATUS_RESERVED | sc.STATUS_LOAD_COMPLETE,
                    sc.STATUS_RESERVED | sc.STATUS_LOAD_COMPLETE)
        first = zero[abandoned.lane]
        check_load(margins, [abandoned], first, first + 3, sharing=1)

        hold = {lane.lane: zero[lane.lane] + 5 for lane in restarted}
        hold_time = write_time + 600
        for lane in reloaded:
            arm_ce(events, margins, hold_time, lane, hold[lane.lane], first=zero[lane.lane])
        holds = [(lane, hold[lane.lane]) for lane in restarted]
        try:
            end_time = end_window(holds)
        except ln.MarginError:
            continue
        wait_hold = None
        for grid in range(stop_block, 40):
            try:
                end_window(holds + [(waiting, grid), (boundary, grid)])
            except (ln.MarginError, ValueError):
                continue
            wait_hold = grid
            break
        if wait_hold is None:
            continue
        holds += [(waiting, wait_hold), (boundary, wait_hold)]
        end_time = end_window(holds)
        arm_ce(events, margins, hold_time, waiting, wait_hold, after_block=0)
        arm_ce(events, margins, hold_time, boundary, wait_hold, after_block=boundary_ce)
        arm_ce(events, margins, abandoned.t_fft(first, N) + sc.FFT_SLACK_NS + 600, abandoned, hold[abandoned.lane],
               after_block=first, margin=600, first=first)
        exact_time = {}
        for lane in reloaded:
            exact_time[lane.lane] = lane.t_tracker(zero[lane.lane] + 2, 256)
        for lane in sorted(reloaded, key=lambda item: exact_time[item.lane]):
            events.plain(exact_time[lane.lane], "CHECK %d exact" % lane.lane)
        counts = [(lane, hold[lane.lane] - 1, zero[lane.lane]) for lane in restarted]
        counts += [(waiting, wait_hold - 1, 0), (boundary, wait_hold - 1, 0)]
        for lane, block, first_block in sorted(counts, key=lambda item: item[0].t_tracker(item[1])):
            read_block_count(events, margins, lane, block, first_block)
        end_time = end_checks(events, margins, holds)
        break
    else:
        raise ln.MarginError("restart: no offset of lane 6 gives a common END window")

    for lane in started:
        lane.stream.set_kind(lane.air(0), "ce")
        lane.stream.set_kind(lane.air(swap), "training")
    for lane in reloaded:
        lane.stream.set_kind(lane.air(ce_second), "ce")
        lane.stream.set_kind(lane.air(zero[lane.lane] + 2), "training")
    abandoned.stream.set_kind(abandoned.air(abandoned_block), "ce")
    abandoned.stream.set_kind(abandoned.air(first), "ce")
    abandoned.stream.set_kind(abandoned.air(first + 3), "training")
    boundary.stream.set_kind(boundary.air(boundary_ce), "ce")
    boundary.stream.set_kind(boundary.air(boundary_swap), "training")
    for lane in lanes:
        lane.stream.render()
    for lane in reloaded:
        lane.process(0, stop_block - 2, ce=(0, ce_second), swap=(swap,),
                     check=[b for b in range(swap + 1, stop_block - 1) if b != ce_second])
        lane.run.core.restart()
        restart_first = zero[lane.lane]
        lane.process(restart_first, restart_first + 5, ce=(restart_first + 5,), swap=(restart_first + 2,),
                     check=(restart_first + 3, restart_first + 4))
    abandoned.process(0, stop_block - 2)
    abandoned.run.core.restart()
    abandoned.process(first, first + 5, ce=(first, first + 5), swap=(first + 3,), check=(first + 4,))
    waiting.process(0, wait_hold, ce=(0, wait_hold), swap=(swap,), check=range(swap + 1, wait_hold))
    boundary.process(0, wait_hold, ce=(boundary_ce, wait_hold), swap=(boundary_swap,),
                     check=range(boundary_swap + 1, wait_hold))
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("restart", [lane.run for lane in lanes])
    print("  lane 6 start count offset %d, lane 7 stop in block %d, hold block %d"
          % (offset, boundary_stop_block, wait_hold))
    readme = """Generated by model/gen_cases.py (case restart), do not edit.

Lanes 0, 3 and 6 capture block 0 and swap at block 5. Lanes 0 and 3 also
capture block 7, whose load completes before the stop. Lane 4 has no weights
and is armed for block 11. The fclks of lanes 0, 3, 4 and 6 are stopped for 2 us
while the tracker is in the guard of block 10 (every symbol of block 10 has been
delivered), so lane 4 is in the middle of its capture of block 11. During the
stop lanes 0, 3 and 4 get a capture restart. On FSTART lane 0 resumes 2,613
samples later (a new block phase) and lanes 3 and 4 1,000 samples later. Each
gets a new START_COUNT, so the pair of the fifth line after FSTART has count 0
and the marks follow the new S. On lanes 0 and 3 blocks 0 and 1 after the
restart are delivered with the old weights under CHECK count, because the loop
state at the restart depends on how many guard symbols of block 10 the tracker
saw. The swap to the block 7 weights at block 2 resets the loop, and blocks 3
and 4 are compared exactly. Lane 4's abandoned capture must leave no
reservation, load or arming, so lane 4 captures block 0 after the restart
without a refusal, swaps at block 3 and delivers block 4. Lanes 6 and 7 get no
restart, so their blocks wait and every symbol is compared. Lane 7 captures
block %d and swaps at block %d, its first training block. Its S is odd, and its
fclk stops earlier, in the cycle that carries sample 511 of block %d, so the
pair of that sample is not written before FSTART. The tracker then starts the
training block %d with only its own tag queued, before the weighting sees block
%d. BLOCK_COUNT is read during the last data block, which is block 4 after the
restart on lanes 0, 3 and 4, and all five lanes are reset inside the hold block.
""" % (boundary_ce, boundary_swap, boundary_stop_block, boundary_swap, boundary_stop_block)
    write(root, "restart", lanes, events, params_for(lanes, 30, swap + 1, [640] * 3 + [1720] * 3 + [1260] * 2),
          readme, margins)


# STOPPED FCLK THROUGH A CHIP RESET

# The fclk_stopped case runs four parts one after the other. Every part runs its
# fclks first, so the fclk side holds state from that traffic when its clock stops
# before the part's chip reset.
STOPPED_RUN_CYCLES = 1500
STOPPED_CE = 1
STOPPED_SWAP = 10
STOPPED_HOLD = 15
PART_RESET_CYCLES = 16
PART_START_CYCLES = 128     # release to the next part's first FSTART

COUNT_PHASES = [200, 1750, 930, 60, 1480, 2150, 610, 1320]
START_OFFSETS = {0: 0, 1: 5, 2: 2, 3: 7, 4: 4, 5: 1, 6: 6, 7: 3}
RESTART_OFFSETS = {0: 3, 1: 6, 2: 1, 3: 4, 4: 7, 5: 2, 6: 5, 7: 0}
DISABLED_OFFSETS = {1: 2, 4: 5}


# A lane's file over the parts. Each part's lines end at the lane's last stop, so the
# next part's first line is the one driven after its FSTART.
class JoinedRun:
    def __init__(self):
        self.runs = []

    def adc_lines(self):
        return [word for run in self.runs for word in run.adc_lines()]

    @property
    def words(self):
        return [word for run in self.runs for word in run.words]


def cut_lines(run, count):
    run.sources = [(first, min(length, count - first), stream, air)
                   for first, length, stream, air in run.sources if first < count]
    if run.line_count() != count:
        raise RuntimeError("lane %d: the file has %d lines, the stop needs %d" % (run.lane, run.line_count(), count))


# Every fclk of the part stops low and the chip is reset, as at the start of a run.
def end_part(events, lanes, end_time):
    last_lines = stop_lanes(events, lanes, end_time)
    for lane in lanes:
        cut_lines(lane.run, last_lines[lane.lane] + 1)
    reset_time = events.reset(events.last_time + 100, PART_RESET_CYCLES)
    return float(np.ceil(reset_time + (PART_RESET_CYCLES + 1 + PART_START_CYCLES) * CLK))


# After a stop low the first rising edge comes half an fclk period after FSTART, so
# each lane's pin phase follows from its FSTART time.
def start_part(events, time, offsets):
    phases = {}
    for k in sorted(offsets, key=lambda lane: offsets[lane]):
        start = events.plain(time + offsets[k], "FSTART %d" % k)
        phases[k] = 1000.0 * start + ln.FCLK_PERIOD_PS / 2
    return phases, events.last_time


def resume_at_start_count(lanes, last_lines, start_time, start_counts):
    # Samples lost during the stop put an air block edge on the line of count S.
    zero = 0
    for lane in lanes:
        _, air = lane.run.air_of_line(last_lines[lane.lane] + 1)
        zero = max(zero, -(-(air + 4 + start_counts[lane.lane]) // N) - lane.origin)
    for lane in lanes:
        _, air = lane.run.air_of_line(last_lines[lane.lane] + 1)
        lost = (lane.origin + zero) * N - air - 4 - start_counts[lane.lane]
        lane.resume(last_lines[lane.lane], start_time, lost=lost, new_count=True)
        lane.start_count = start_counts[lane.lane]
        lane.block0_line = lane.line(zero)
        if lane.block0_line != lane.zero_line + lane.start_count:
            raise RuntimeError("lane %d: block 0 is not on count S" % lane.lane)
    return zero


# Block 0 at count S, CE block 1, swap at block 10, then data up to a hold block that
# each lane reaches at about the same time.
def stopped_traffic(events, margins, lanes, zero):
    ce = zero + STOPPED_CE
    swap = zero + STOPPED_SWAP
    check_load(margins, lanes, ce, swap)
    latest = max(lane.t_tracker(zero + STOPPED_HOLD) for lane in lanes)
    block_ns = N * ln.FCLK_PERIOD_PS / 2000.0
    hold = {}
    for lane in lanes:
        behind = (latest - lane.t_tracker(zero + STOPPED_HOLD)) / block_ns
        hold[lane.lane] = zero + STOPPED_HOLD + int(round(behind))
    hold_time = max(lane.t_fft(ce, N) for lane in lanes) + 300
    for lane in lanes:
        arm_ce(events, margins, hold_time, lane, hold[lane.lane], after_block=ce, first=zero)
    for lane in sorted(lanes, key=lambda item: item.t_tracker(hold[item.lane] - 1)):
        read_block_count(events, margins, lane, hold[lane.lane] - 1, zero)
    end_time = end_checks(events, margins, [(lane, hold[lane.lane]) for lane in lanes], end=False)

    for lane in lanes:
        lane.stream.set_kind(lane.air(ce), "ce")
        lane.stream.set_kind(lane.air(swap), "training")
        lane.stream.render()
        lane.process(zero, hold[lane.lane], ce=(ce, hold[lane.lane]), swap=(swap,),
                     check=range(swap + 1, hold[lane.lane]))
    finish_lines([lane.run for lane in lanes], end_time)
    return hold, end_time


def hold_text(lanes, hold, zero):
    blocks = sorted(set(hold[lane.lane] - zero for lane in lanes))
    if len(blocks) == 1:
        return "block %d on every lane" % blocks[0]
    return ", ".join("lane %d block %d" % (lane.lane, hold[lane.lane] - zero) for lane in lanes)


# SAMPLE COUNT PART

# This part comes first, because its fclks start with the run at the phases of
# params.txt.
def part_count(events, phases):
    lanes = [Lane(k, False, phases[k], 0, 16, seed=1100 + 10 * k) for k in range(8)]
    half = lanes[0].run.clock.half_ns

    # even lanes stop low and odd lanes high
    planned = []
    for lane in lanes:
        line = 2 * (STOPPED_RUN_CYCLES + 140 * lane.lane)
        if lane.lane % 2:
            planned.append((float(np.ceil(lane.run.t_line(line) - 0.5)), lane.lane, line))
        else:
            planned.append((fclk_stop_time(lane, lane.run.t_line(line) + 0.5), lane.lane, None))
    last_lines = {}
    for when, k, line in sorted(planned):
        if events.plain(when, "FSTOP %d%s" % (k, " high" if line is not None else "")) != when:
            raise ln.MarginError("fclk_stopped count: lane %d stops late" % k)
        last_lines[k] = line if line is not None else lanes[k].stop(when)

    # SAMPLE_COUNT 40 and 440 cycles after the release, with every fclk stopped
    reset_cycles = 19
    reset_time = events.reset(events.last_time + 100, reset_cycles)
    first_read = reset_time + (reset_cycles + 1 + 40) * CLK
    for lane in lanes:
        events.read(first_read, sc.lane_base(lane.lane) + sc.REG_SAMPLE_COUNT, 0, 0xFFFFFF)
    second_read = first_read + 400 * CLK
    if events.cfg_done > second_read:
        raise ln.MarginError("fclk_stopped count: the first reads end after the second begin")
    for lane in lanes:
        events.read(second_read, sc.lane_base(lane.lane) + sc.REG_SAMPLE_COUNT, 0, 0xFFFFFF)

    # Once the fclks run, count 0 falls on line 5 or 6 after FSTART. The reads may be
    # 8 cycles old and lie anywhere in their transaction, so they must find 600 to 991.
    start_time = events.cfg_done + 100
    for lane in lanes:
        lane.resume(last_lines[lane.lane], start_time)
        events.plain(start_time, "FSTART %d" % lane.lane)
    count_time = float(np.ceil(start_time + 6 * half + 8 * CLK + 600 * half))
    for lane in lanes:
        events.read(count_time, sc.lane_base(lane.lane) + sc.REG_SAMPLE_COUNT, 0x200, 0xFFFE00)
    if (events.cfg_done - start_time - 5 * half) / half > 1023 - 32:
        raise ln.MarginError("fclk_stopped count: the last count read may pass 991")
    end_time = events.cfg_done + 100
    for lane in lanes:
        lane.stream.render()
    finish_lines([lane.run for lane in lanes], end_time)
    print("  fclk_stopped count part: %d events" % len(events.lines))

    text = """Part 1, sample count. All eight fclks run from time 0, lane k for %d + 140 k
cycles, and then stop. Even lanes stop low and odd lanes high (FSTOP k high). The
chip is reset for %d cycles with every fclk stopped, and SAMPLE_COUNT of every
lane must read 0 from 40 cycles after the release and again 400 cycles later. The
fclks then start again, and some 600 samples after count 0 each SAMPLE_COUNT must
lie between 512 and 1,023. No lane is enabled and no symbols are expected.
""" % (STOPPED_RUN_CYCLES, reset_cycles)
    return lanes, end_time, text


# START COUNT PART

def part_start(events, begin, phases):
    margins = sc.MarginLog("fclk_stopped start")
    lanes = [Lane(k, k % 2 == 1, phases[k], 700 + 64 * k, 40, seed=1200 + 10 * k) for k in range(8)]

    # START_COUNT crosses once with the fclks running, then stop and chip reset
    for lane in lanes:
        events.write(begin, sc.lane_base(lane.lane) + sc.REG_START_COUNT, lane.start_count)
    last_lines = stop_lanes(events, lanes, begin + STOPPED_RUN_CYCLES * ln.FCLK_PERIOD_PS / 1000.0)
    events.reset(events.last_time + 100, 12)

    # settings, enable and armings with the fclks still stopped
    counts = {lane.lane: 1100 + 24 * lane.lane for lane in lanes}
    config_time = events.cfg_done
    start_effect = 0.0
    for lane in lanes:
        effect = configure(events, config_time, lane, counts[lane.lane], STOPPED_CE, STOPPED_SWAP)
        start_effect = max(start_effect, effect)
    _, enable_effect = events.write(config_time, sc.LANE_ENABLE, 0xFF)
    arm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(config_time, base + sc.REG_CE_ARM, 1)
        arm_effect = events.write(config_time, base + sc.REG_SWAP_ARM, 1)[1]

    start_time = arm_effect + 1000
    zero = resume_at_start_count(lanes, last_lines, start_time, counts)
    for lane in lanes:
        events.plain(start_time, "FSTART %d" % lane.lane)
    for lane in lanes:
        margins.before(start_effect, lane.t_pin(zero), sc.MARGIN_NS, "start count: lane %d" % lane.lane)
        margins.before(enable_effect, lane.t_pin(zero), sc.MARGIN_NS, "enable before mark: lane %d" % lane.lane)
        margins.before(arm_effect, lane.t_fft(zero + STOPPED_CE), sc.MARGIN_NS,
                       "arm before CE block: lane %d" % lane.lane)
    hold, end_time = stopped_traffic(events, margins, lanes, zero)
    ser_line("fclk_stopped start", [lane.run for lane in lanes])
    print("  fclk_stopped start part margins: %s" % margins.report())

    text = """Part 2, start count. All eight fclks run, and START_COUNT of every lane is
written once while they run. After about %d fclk cycles they stop, and the chip
is reset for 12 cycles. With the fclks still stopped every lane gets its settings,
START_COUNT = 1100 + 24 k, CE_BLOCK 1 and SWAP_BLOCK 10, then LANE_ENABLE 0xFF and
both armings. At FSTART the pair of the fifth line gets count 0, so block 0 must
start S samples later. Each lane captures block 1, swaps at block 10 and delivers
data blocks up to its hold block, %s. Every symbol is compared.
BLOCK_COUNT is read during the last data block, and all lanes are reset inside
the hold block.
""" % (STOPPED_RUN_CYCLES, hold_text(lanes, hold, zero))
    return lanes, end_time, text.rstrip() + "\n" + settings_text(lanes, channel=False)


# CAPTURE RESTART PART

def part_restart(events, begin, phases):
    margins = sc.MarginLog("fclk_stopped restart")
    lanes = [Lane(k, k % 2 == 0, phases[k], 0, 40, seed=1300 + 10 * k) for k in range(8)]
    half = lanes[0].run.clock.half_ns

    # Every lane gets a capture restart while enabled, and its fclk stops while the
    # handshake runs. The last rising edges fall 8 to 17 cycles after the last word,
    # spread over the lanes, since the acknowledge is not seen at the pins.
    events.write(begin, sc.LANE_ENABLE, 0xFF)
    restart_time = float(np.ceil(begin + STOPPED_RUN_CYCLES * ln.FCLK_PERIOD_PS / 1000.0))
    if events.cfg_done > restart_time:
        raise ln.MarginError("fclk_stopped restart: the restart waits for another request")
    events.write(restart_time, sc.CAPTURE_RESTART, 0xFF)
    last_word = (np.ceil(restart_time / CLK - 0.5) + 2.5) * CLK
    planned = []
    for lane in lanes:
        centre = 9.2 + 6.6 * lane.lane / 7
        planned.append((fclk_stop_time(lane, last_word + (centre + 1.2) * CLK), lane.lane))
    last_lines = {}
    delays = {}
    for when, k in sorted(planned):
        if events.plain(when, "FSTOP %d" % k, quiet=False) != when:
            raise ln.MarginError("fclk_stopped restart: lane %d stops late" % k)
        last_lines[k] = lanes[k].stop(when)
        delays[k] = (lanes[k].run.t_line(last_lines[k] - 1) - last_word) / CLK
    if min(delays.values()) < 8 or max(delays.values()) > 17:
        raise ln.MarginError("fclk_stopped restart: stops %.1f to %.1f cycles after the last word"
                             % (min(delays.values()), max(delays.values())))
    events.reset(events.last_time + 60 * CLK, 16)

    # settings, enable and a capture restart with the fclks still stopped
    config_time = events.cfg_done
    for lane in lanes:
        configure(events, config_time, lane, None, STOPPED_CE, STOPPED_SWAP)
    _, enable_effect = events.write(config_time, sc.LANE_ENABLE, 0xFF)
    _, restart_effect = events.write(enable_effect + 100 * CLK, sc.CAPTURE_RESTART, 0xFF)
    start_time = restart_effect + 100

    # START_COUNT 100 cycles after FSTART puts S about 1,200 samples ahead of the count
    write_time = float(np.ceil(start_time + 100 * CLK))
    counts = {}
    effect = write_time
    for lane in lanes:
        effect = max(write_time, effect - sc.EFFECT_NS) + sc.TRANSACTION_NS + sc.EFFECT_NS
        counts[lane.lane] = int((effect - start_time - 5 * half) / half) + 1200
    zero = resume_at_start_count(lanes, last_lines, start_time, counts)
    for lane in lanes:
        events.plain(start_time, "FSTART %d" % lane.lane)
    for lane in lanes:
        effect = events.write(write_time, sc.lane_base(lane.lane) + sc.REG_START_COUNT, counts[lane.lane])[1]
        margins.before(effect, lane.t_pin(zero), 1000, "start count: lane %d" % lane.lane)
    arm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(write_time, base + sc.REG_CE_ARM, 1)
        arm_effect = events.write(write_time, base + sc.REG_SWAP_ARM, 1)[1]
    for lane in lanes:
        margins.before(arm_effect, lane.t_fft(zero + STOPPED_CE), 1000, "arm before CE block: lane %d" % lane.lane)
    hold, end_time = stopped_traffic(events, margins, lanes, zero)
    ser_line("fclk_stopped restart", [lane.run for lane in lanes])
    print("  fclk_stopped restart part margins: %s" % margins.report())
    print("  fclk_stopped restart part: last rising edges %s cycles after the restart's last word"
          % " ".join("%d:%.1f" % (k, delays[k]) for k in sorted(delays)))

    text = """Part 3, capture restart. All eight lanes are enabled with their fclks running.
After about %d fclk cycles a capture restart of every lane is written, and each
fclk stops while its handshake runs. The last rising fclk edges fall %.1f to %.1f
cycles after the request's last word, spread over the lanes. 60 cycles after the
last stop the chip is reset for 16 cycles. With the fclks still stopped every lane
gets its settings, CE_BLOCK 1 and SWAP_BLOCK 10, then LANE_ENABLE 0xFF, and 100
cycles later a capture restart. The fclks start, so the pair of the fifth line
gets count 0. START_COUNT follows 100 cycles later, about 1,200 samples ahead of
the count, with both armings after it. Block 0 must start at count S. Each lane
captures block 1, swaps at block 10 and delivers data blocks up to its hold
block, %s. Every symbol is compared. BLOCK_COUNT is read during
the last data block, and all lanes are reset inside the hold block.
""" % (STOPPED_RUN_CYCLES, min(delays.values()), max(delays.values()), hold_text(lanes, hold, zero))
    return lanes, end_time, text.rstrip() + "\n" + settings_text(lanes, channel=False)


# DISABLED THROUGH CHIP RESET PART

def part_disabled_reset(events, begin, phases):
    margins = sc.MarginLog("fclk_stopped disabled reset")
    keep = Lane(1, False, phases[1], 6000, 30, seed=900)
    cycle = Lane(4, True, phases[4], 6000 + 56, 30, seed=910)
    lanes = [keep, cycle]

    # before the chip reset: lane 4 disabled, lane 1 enabled without marks
    for lane in lanes:
        configure(events, begin, lane, 0xFFFFFF, 0, 0)
    events.write(begin, sc.LANE_ENABLE, 0x12)
    events.write(events.cfg_done + 300, sc.LANE_ENABLE, 0x02)
    last_lines = stop_lanes(events, lanes, events.cfg_done + 500)
    reset_time = events.last_time + 300
    events.reset(reset_time, 32)

    # after the chip reset every register is at its reset value
    config_time = events.cfg_done
    events.read(config_time, sc.LANE_ENABLE, 0, 0xFF)

    # Both lanes are configured, enabled and armed while their fclks are still stopped.
    # S keeps its reset value 0, so block 0 starts with the first pair that each capture
    # side writes into its FIFO after FSTART.
    for lane in lanes:
        configure(events, config_time, lane, None, 0, 4)
    _, enable_effect = events.write(config_time, sc.LANE_ENABLE, 0x12)
    arm_time = enable_effect + 300
    arm_effect = 0.0
    for lane in lanes:
        base = sc.lane_base(lane.lane)
        events.write(arm_time, base + sc.REG_CE_ARM, 1)
        arm_effect = events.write(arm_time, base + sc.REG_SWAP_ARM, 1)[1]
    start_time = arm_effect + sc.MARGIN_NS

    # Samples lost during the stop put an air block edge on the line of count 0.
    resume_air = {}
    for lane in lanes:
        _, air = lane.run.air_of_line(last_lines[lane.lane] + 1)
        resume_air[lane.lane] = air
    zero = max(-(-(resume_air[lane.lane] + 4) // N) - lane.origin for lane in lanes)
    for lane in lanes:
        lost = (lane.origin + zero) * N - resume_air[lane.lane] - 4
        lane.resume(last_lines[lane.lane], start_time, lost=lost, new_count=True)
        if lane.line(zero) != lane.zero_line:
            raise RuntimeError("fclk_stopped disabled reset: lane %d block %d is not on count 0" % (lane.lane, zero))
        lane.start_count = 0
        lane.block0_line = lane.zero_line
        events.plain(start_time, "FSTART %d" % lane.lane)
    swap = zero + 4
    cut = zero + 6
    again = zero + 10
    ce_again = again + 3
    swap_again = again + 6
    hold = again + 9
    for lane in lanes:
        margins.before(enable_effect, lane.t_pin(zero), sc.MARGIN_NS, "enable before mark: lane %d" % lane.lane)
        margins.before(arm_effect, lane.t_fft(zero), sc.MARGIN_NS, "arm before CE block: lane %d" % lane.lane)
    check_load(margins, lanes, zero, swap)

    # lane 4 disabled while block 6 is delivered, enabled again mid-block
    events.plain(cycle.t_tracker(cut - 1, ch.DATA) + sc.TRACKER_SLACK_NS + 10, "CHECK 4 subseq")
    disable_time = cycle.t_pin(cut + 2, 256)
    _, disable_effect = events.write(disable_time, sc.LANE_ENABLE, 0x02)
    margins.before(cycle.t_tracker(cut) + sc.TRACKER_SLACK_NS, disable_time, sc.MID_BLOCK_MARGIN_NS,
                   "disable during delivery: lane 4")
    margins.before(disable_effect, cycle.t_tracker(cut, ch.DATA), sc.MID_BLOCK_MARGIN_NS,
                   "disable during delivery: lane 4")
    base = sc.lane_base(cycle.lane)
    events.read(disable_effect + 100, base + sc.REG_STATUS,
                sc.STATUS_IN_RESET | sc.STATUS_BLOCK_CUT | sc.STATUS_CE_CAPTURED, sc.STATUS_ALL)
    enable_time = cycle.t_pin(again - 1, 250)
    _, effect = events.write(enable_time, sc.LANE_ENABLE, 0x12)
    margins.clear_of((enable_time, effect), mark_times(cycle, again - 2, again + 1), sc.MID_BLOCK_MARGIN_NS,
                     "re-enable: lane 4")
    events.write(effect + 300, base + sc.REG_CE_BLOCK, ce_again - again)
    events.write(effect + 300, base + sc.REG_SWAP_BLOCK, swap_again - again)
    events.write(effect + 300, base + sc.REG_CE_ARM, 1)
    arm_effect = events.write(effect + 300, base + sc.REG_SWAP_ARM, 1)[1]
    margins.before(arm_effect, cycle.t_fft(ce_again), sc.MARGIN_NS, "arm before CE block: lane 4 again")
    check_load(margins, [cycle], ce_again, swap_again, sharing=1)

    hold_time = cycle.t_fft(ce_again, N) + 300
    arm_ce(events, margins, hold_time, cycle, hold, after_block=ce_again, first=again)
    arm_ce(events, margins, hold_time, keep, hold, first=zero)
    for lane, first in sorted(((keep, zero), (cycle, again)), key=lambda item: item[0].t_tracker(hold - 1)):
        read_block_count(events, margins, lane, hold - 1, first)
    sticky = {cycle.lane: (sc.STATUS_BLOCK_CUT | sc.STATUS_CE_CAPTURED, sc.STATUS_STICKY)}
    end_time = end_checks(events, margins, [(lane, hold) for lane in lanes], sticky, end=False)

    for lane in lanes:
        lane.stream.set_kind(lane.air(zero), "ce")
        lane.stream.set_kind(lane.air(swap), "training")
    cycle.stream.set_kind(cycle.air(ce_again), "ce")
    cycle.stream.set_kind(cycle.air(swap_again), "training")
    for lane in lanes:
        lane.stream.render()
    keep.process(zero, hold, ce=(zero, hold), swap=(swap,), check=range(swap + 1, hold))
    cycle.process(zero, cut, ce=(zero,), swap=(swap,), check=range(swap + 1, cut + 1))
    cycle.run.core.reset()
    cycle.process(again, hold, ce=(ce_again, hold), swap=(swap_again,), check=range(swap_again + 1, hold))
    finish_lines([lane.run for lane in lanes], end_time)
    ser_line("fclk_stopped disabled reset", [lane.run for lane in lanes])
    print("  fclk_stopped disabled reset part margins: %s" % margins.report())

    text = """Part 4, disabled through chip reset. Only the fclks of lanes 1 and 4 start.
Both lanes are enabled, then lane 4 is disabled. Both fclks are stopped and the
chip is reset for 32 cycles. While the fclks are still stopped, both lanes are
configured from reset values, enabled and armed. S keeps its reset value 0, so
the pair of the fifth line after FSTART gets count 0 and the start mark, and
block 0 begins with the first pair each lane writes after FSTART. Both lanes
capture block 0, swap at block 4 and deliver data. Lane 4 is disabled while
block 6 is delivered (block_cut, CHECK subseq from just before) and enabled again
mid-block. It takes its next mark as block 0, captures block 3, swaps at block 6
and delivers blocks 7 and 8. Lane 1 delivers blocks 5 to 18. BLOCK_COUNT is read
during the last data block, and both lanes are reset inside the hold block.
"""
    return lanes, end_time, text.rstrip() + "\n" + settings_text(lanes, channel=False)


# ONE RUN OVER THE PARTS

def case_fclk_stopped(root):
    events = sc.Events()
    files = {k: JoinedRun() for k in range(8)}
    texts = []
    lanes, end_time, text = part_count(events, COUNT_PHASES)
    for build, offsets in ((part_start, START_OFFSETS), (part_restart, RESTART_OFFSETS),
                           (part_disabled_reset, DISABLED_OFFSETS)):
        for lane in lanes:
            files[lane.lane].runs.append(lane.run)
        texts.append(text)
        if any(line.split()[1] == "CHECK" for line in events.lines):
            raise RuntimeError("fclk_stopped: a CHECK mode would carry into the next part")
        first_start = end_part(events, lanes, end_time)
        phases, begin = start_part(events, first_start, offsets)
        lanes, end_time, text = build(events, begin, phases)
    for lane in lanes:
        files[lane.lane].runs.append(lane.run)
    texts.append(text)
    events.plain(end_time, "END")

    readme = """Generated by model/gen_cases.py (case fclk_stopped), do not edit.

Four parts check the lane's fclk side across a chip reset applied while the fclks
are stopped. They run one after the other. Every part runs its fclks first, so
the fclk side holds state from that traffic when its clocks stop. After each part
every running fclk stops low, and the chip is reset for %d cycles. The next part
starts %d cycles after the release, as a run does, with the FSTART of its lanes
spread over 8 ns. Times below count from the start of each part.

%s

Channel: taps at delays %s with powers %s, Wiener phase noise 0.002 rad per
sample, carrier offset 2e-5 rad per sample, AWGN at 32 dB, ADC rms %d LSB per
rail, 8-bit clipping.
""" % (PART_RESET_CYCLES, PART_START_CYCLES, "\n\n".join(text.rstrip() for text in texts), TAP_DELAYS, TAP_POWERS,
       ADC_RMS)
    sc.write_case(root, "fclk_stopped", files, events, base_params({}, 0, 0, COUNT_PHASES, 0), readme)
    print("  fclk_stopped: %d events, END at %.0f ns" % (len(events.lines), end_time))


# CONFIGURATION

ID_VALUE = 0x46444531
LANE_DEFAULTS = [
    (0x0, 0x00000000, 0x00FFFFFF),
    (0x1, 0x000001FF, 0x000001FF),
    (0x2, 0x00000000, 0x000001FF),
    (0x3, 0x00800060, 0x01FF0FF1),
    (0x4, 0x00000000, 0x00FFFFFF),
    (0x5, 0x00000000, 0x0000001F),
    (0x6, 0x00000000, 0x0000FFFF),
    (0x7, 0x00000000, 0x00000000),
    (0x8, 0x00000000, 0x0000FFFF),
    (0x9, 0x00000000, 0x00000000),
    (0xA, 0x00000100, 0x00000000),
    (0xB, 0x00000000, 0x00000000),
    (0xC, 0x00000000, 0x00000000),
]


def case_config(root):
    events = sc.Events()
    full = 0xFFFFFFFF
    t = 0
    events.read(t, 0x0000, ID_VALUE, full)
    for addr in (0x0001, 0x0002, 0x0003, 0x0004):
        events.read(t, addr, 0, full)
    # SAMPLE_COUNT reads 0 until the fclk domain has left reset, and no fclk runs
    # before test mode below, so every count read here must find 0.
    for lane in (0, 7):
        base = sc.lane_base(lane)
        for offset, value, _ in LANE_DEFAULTS:
            events.read(t, base + offset, value, full)
    for addr in (0x0005, 0x00FF, 0x010D, 0x010F, 0x0180, 0x0800, 0xFFFF):
        events.read(t, addr, 0, full)

    # writes and read-backs, fields only
    base = sc.lane_base(3)
    patterns = (full, 0xA5A5A5A5, 0x5A5A5A5A, 0)
    for offset, _, mask in LANE_DEFAULTS:
        if mask == 0:
            continue
        for pattern in patterns:
            events.write(t, base + offset, pattern)
            events.read(t, base + offset, pattern & mask, full)
    for offset, value, mask in LANE_DEFAULTS:
        if mask:
            events.write(t, base + offset, value)
    for offset in (0x7, 0x9, 0xA, 0xB, 0xC):
        events.write(t, base + offset, full)
        events.read(t, base + offset, 0x00000100 if offset == 0xA else 0, full)
    for lane in range(8):
        events.write(t, sc.lane_base(lane) + 0x0, 0x111111 * (lane + 1) & 0xFFFFFF)
    for lane in range(8):
        events.read(t, sc.lane_base(lane) + 0x0, 0x111111 * (lane + 1) & 0xFFFFFF, full)
    events.write(t, 0x0000, 0x12345678)
    events.read(t, 0x0000, ID_VALUE, full)
    events.write(t, sc.LANE_RESET, 0xFFFFFF5A)
    events.read(t, sc.LANE_RESET, 0x5A, full)
    events.write(t, sc.LANE_RESET, 0)
    events.write(t, sc.CAPTURE_RESTART, 0xFF)
    events.read(t, sc.CAPTURE_RESTART, 0, full)
    events.write(t, 0x0004, full)
    events.read(t, 0x0004, 0, full)
    events.write(t, sc.LANE_ENABLE, 0xFFFFFF00)
    events.read(t, sc.LANE_ENABLE, 0, full)

    # malformed requests have no effect
    target = sc.lane_base(1) + 0x4
    events.write(t, target, 0x000ABC)
    events.packet(t, [0x00000000, 0x00000000], 0xC0000000)
    events.packet(t, [target, 0, 0], 0xC0000000 | target)
    events.packet(t, [0x80000000 | target], 0xC0000000 | target)
    events.packet(t, [0x80000000 | target, 0x55, 0x66], 0xC0000000 | target)
    events.read(t, target, 0x000ABC, full)
    events.packet(t, [0x80000000 | target, 0x77], 0x80000000 | target)
    events.packet(t, [target], 0x77)
    events.packet(t, [0x00000000], ID_VALUE)

    # chip reset, then a read in the first cycle the decoder accepts
    events.write(t, sc.lane_base(5) + 0x4, 0x1234)
    events.write(t, sc.LANE_RESET, 0x81)
    when = events.cfg_done + 100
    events.reset(when, 20)
    events.read(when, 0x0000, ID_VALUE, full)
    events.read(when, sc.lane_base(5) + 0x4, 0, full)
    events.read(when, sc.LANE_RESET, 0, full)
    events.read(when, sc.lane_base(3) + 0x0, 0, full)

    # Test mode puts clk_core on every fclk branch while the bench holds the fclk pins
    # high, so each sample counter must advance by two per cycle from the chip reset.
    # The reads fall between 1,044 and 2,068 cycles after the release, where the count
    # lies between 2,048 and 4,095.
    test_time = events.cfg_done + 100
    events.plain(test_time, "TEST 1")
    reset_time = test_time + 10 * CLK
    events.reset(reset_time, 16)
    count_time = reset_time + 1200 * CLK
    for lane in range(8):
        events.read(count_time, sc.lane_base(lane) + sc.REG_SAMPLE_COUNT, 0x800, 0xFFF800)
    if events.cfg_done > count_time + 300 * CLK:
        raise ln.MarginError("config: sample count reads end %.0f ns after the first" % (events.cfg_done - count_time))
    events.plain(events.cfg_done + 100, "TEST 0")
    events.read(events.last_time + 100, 0x0000, ID_VALUE, full)
    events.plain(events.cfg_done + 200, "END", quiet=False)

    readme = """Generated by model/gen_cases.py (case config), do not edit.

Configuration only, no fclk runs and no symbols are expected. The case reads ID
and every reset value, writes and reads back each field of lane 3, checks that
W1P and read-only registers read as specified, sends malformed requests (read of
two or three words, write of one or three words) and checks that they have no
effect, then resets the chip and reads in the first cycle the decoder accepts.
Bits outside the listed fields read 0. Last, in test mode with every fclk pin held
high, the chip is reset again and SAMPLE_COUNT of every lane must lie between
2,048 and 4,095 some 1,200 cycles later.
"""
    params = base_params({}, 0, 0, [0] * 8, 0)
    sc.write_case(root, "config", {}, events, params, readme)
    print("  config: %d events" % (len(events.lines)))


# MAIN

CASES = ["workload", "ready_stall", "ce_race", "training", "enable_mid", "lane_reset", "restart", "fclk_stopped",
         "config"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()
    started = time.time()
    package = os.path.join(os.path.dirname(__file__), "..", "rtl", "common", "fde_pkg.sv")
    declared = re.search(r"localparam int W = (\d+);", open(package).read())
    if declared is None or int(declared.group(1)) != fm.W_DEFAULT:
        print("GEN_CASES FAIL (the model's W differs from fde_pkg::W)")
        return 1
    if selftest.main() != 0:
        print("GEN_CASES FAIL (self-test)")
        return 1
    os.makedirs(args.out, exist_ok=True)
    selected = args.only or CASES
    for name in selected:
        print("case %s" % name)
        if name == "workload":
            folder, _ = case_workload(args.out)
            case_phases(args.out, folder)
        else:
            globals()["case_" + name](args.out)
    print("GEN_CASES PASS in %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
