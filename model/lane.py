import numpy as np

import fde_model as fm

N = fm.N

CLK_CORE_NS = 0.941
FCLK_PERIOD_PS = 2272


# LANE SETTINGS

class LaneSettings:
    def __init__(self, fft_shift=0x1FF, ifft_shift=0, track=None, noise_var=0, weight_shift=0, w=fm.W_DEFAULT):
        self.fft_shift = fft_shift
        self.ifft_shift = ifft_shift
        self.track = track if track is not None else fm.TrackerConfig()
        self.noise_var = noise_var
        self.weight_shift = weight_shift
        self.w = w

    def register_writes(self, lane):
        base = 0x100 + 0x10 * lane
        return [
            (base + 0x1, self.fft_shift),
            (base + 0x2, self.ifft_shift),
            (base + 0x3, self.track.register()),
            (base + 0x4, self.noise_var),
            (base + 0x5, self.weight_shift),
        ]


# BLOCK LEVEL LANE

class LaneCore:
    def __init__(self, settings):
        self.settings = settings
        self.reset()

    def reset(self):
        self.active = None
        self.loaded = None
        self.reserved = False
        self.trained = False
        self.tracker = fm.TrackerState()
        self.block = 0
        self.log = []

    def restart(self):
        self.reserved = self.loaded is not None
        self.block = 0

    def run_block(self, samples, ce=False, swap=False):
        s = self.settings
        spectrum = fm.fft512(samples, s.fft_shift, s.w)
        kind = "data"
        outcome = None
        if ce:
            kind = "hold"
            if self.reserved:
                outcome = "refused"
            else:
                outcome = "captured"
                self.reserved = True
                self.loaded = fm.engine_weights(spectrum, s.noise_var, s.weight_shift, s.w)
        if swap:
            if ce:
                raise ValueError("block %d is both a CE block and a swap block" % self.block)
            if self.loaded is None:
                raise ValueError("swap at block %d without a loaded bank" % self.block)
            kind = "training"
            self.active = self.loaded
            self.loaded = None
            self.reserved = False
        weighted = fm.weighting(spectrum, self.active, s.w)
        time_domain = fm.ifft512(weighted, s.ifft_shift, s.w)
        tracked = fm.track_block(self.tracker, time_domain, kind, s.track, s.w)
        words = []
        if kind == "data" and self.trained:
            words = fm.symbol_words(tracked, s.w)
        if kind == "training":
            self.trained = True
        result = {
            "block": self.block,
            "kind": kind,
            "ce": outcome,
            "spectrum": spectrum,
            "time_domain": time_domain,
            "tracked": tracked,
            "words": words,
        }
        self.log.append({key: result[key] for key in ("block", "kind", "ce")} | {"count": len(words)})
        self.block += 1
        return result


# PIN TIMING

class PinClock:
    def __init__(self, phase_ps, period_ps=FCLK_PERIOD_PS, ppm=0.0):
        self.half_ns = period_ps / 2.0 / (1.0 + ppm * 1e-6) / 1000.0
        self.segments = [(0, phase_ps / 1000.0)]

    def line_time(self, line):
        start_line, start_time = self.segments[0]
        for seg_line, seg_time in self.segments:
            if line >= seg_line:
                start_line, start_time = seg_line, seg_time
        return start_time + (line - start_line) * self.half_ns

    def line_at(self, time_ns):
        start_line, start_time = self.segments[0]
        for seg_line, seg_time in self.segments:
            if time_ns >= seg_time:
                start_line, start_time = seg_line, seg_time
        return start_line + int(np.floor((time_ns - start_time) / self.half_ns))

    def stop(self, time_ns):
        # the current cycle completes, so the last line driven is the odd line of the cycle in progress
        line = self.line_at(time_ns)
        last = line if line % 2 == 1 else line + 1
        offset = (time_ns - self.line_time(line - (line % 2))) / self.half_ns
        if offset < 0.25 or offset > 1.75:
            raise ValueError("FSTOP at %.1f ns is too close to a rising edge" % time_ns)
        return last

    def resume(self, next_line, time_ns):
        self.segments.append((next_line, time_ns + self.half_ns))


# MARGINS

class MarginError(Exception):
    pass


def require(earliest, latest, margin, what):
    if latest - earliest < margin:
        raise MarginError("%s: %.0f ns apart, margin %.0f ns" % (what, latest - earliest, margin))
    return latest - earliest
