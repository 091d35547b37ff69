#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import fde_model as fm  # noqa: E402

N = 512
W = fm.W_DEFAULT
LIMIT = 1 << (W - 1)
KIND = {"data": 0, "training": 1, "hold": 2}
PIPELINE = 4                      # input to output register, in cycles


def idle_cycle(**fields):
    cycle = {"rst_n": 1, "flush_n": 1, "valid": 0, "pos": 0, "re": 0, "im": 0,
             "ce_arm": 0, "ce_block": 0, "swap_arm": 0, "swap_block": 0,
             "wt_valid": 0, "wt_addr": 0, "wt_data": 0, "wt_done": 0}
    cycle.update(fields)
    return cycle


class Scenario:
    """Builds the cycle stream. Side requests are queued and placed on the next
    cycles in order, one of each kind per cycle."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.requests = []

    def request(self, **fields):
        self.requests.append(fields)

    def _cycle(self, cycle):
        # Requests of one port (wt, ce or swap) keep their order, one per cycle.
        blocked = set()
        waiting = []
        for request in self.requests:
            port = next(iter(request)).split("_")[0]
            if cycle["rst_n"] == 0 or cycle["flush_n"] == 0 or port in blocked:
                waiting.append(request)
            else:
                cycle.update(request)
            blocked.add(port)
        self.requests = waiting
        self.cycles.append(cycle)

    def idle(self, count, **fields):
        for _ in range(count):
            self._cycle(idle_cycle(**fields))

    def block(self, data, stop=N, bubble=0.2, events=None):
        """Feeds positions 0 to stop - 1. events maps a position to a function
        called before that position is sent."""
        for pos in range(stop):
            if events and pos in events:
                events[pos]()
            while self.rng.random() < bubble:
                self.idle(1)
            self._cycle(idle_cycle(valid=1, pos=pos, re=int(data[pos].real), im=int(data[pos].imag)))

    def load(self, words, done=True):
        for address, word in enumerate(words):
            self.request(wt_valid=1, wt_addr=address, wt_data=word)
        if done:
            self.request(wt_done=1)

    def flush(self, count=3):
        self.idle(count, flush_n=0)

    def reset(self, count=4):
        self.requests = []
        self.idle(count, rst_n=0)


class Protocol:
    """Expected weighting behaviour, cycle by cycle. The arithmetic comes from the
    reference model, the arming, reservation and swap rules from the interface
    note's outcome table, and expectations() holds the scenario to its intent."""

    def __init__(self):
        self.banks = [[None] * 256, [None] * 256]
        self.reset()
        self.outputs = []
        self.tags = []
        self.events = []
        self.captures = []
        self.words = []                  # CE port words, those of abandoned captures too
        self.flags = []
        self.block_index = 0

    def reset(self):
        self.started = False
        self.next_block = 0
        self.active = 0
        self.weights_valid = False
        self.load_complete = False
        self.reserved = False
        self.capturing = False
        self.capture_words = []
        self.ce_armed = False
        self.ce_target = 0
        self.swap_armed = False
        self.swap_target = 0
        self.late_seen = False
        self.training_pending = False
        self.block_weights = None
        self.pipeline = []

    def flush(self):
        self.started = False
        self.next_block = 0
        if self.capturing:
            self.capturing = False
            self.reserved = False
        self.ce_armed = False
        self.swap_armed = False
        self.late_seen = False
        self.training_pending = False
        self.pipeline = []

    def due(self, block):
        return ((block - self.swap_target) % 65536) < 32768

    def step(self, cycle):
        if cycle["rst_n"] == 0:
            self.reset()
            return
        write_allowed = not self.load_complete
        write_bank = self.active ^ 1
        if cycle["flush_n"] == 0:
            self.flush()
            self.take_load(cycle, write_allowed, write_bank, False)
            return
        accept = cycle["valid"] == 1
        pos = cycle["pos"]
        boundary = (accept and pos == 511) or (not self.started and not accept)
        if boundary and self.swap_armed and self.due(self.next_block) and self.load_complete:
            self.active ^= 1
            self.weights_valid = True
            self.load_complete = False
            self.reserved = False
            self.swap_armed = False
            self.late_seen = False
            self.training_pending = True
            self.swap_done_now = True
        else:
            self.swap_done_now = False
        if accept and pos == 0:
            number = self.next_block
            self.next_block = (self.next_block + 1) % 65536
            self.started = True
            hit = self.ce_armed and number == self.ce_target
            kind = "training" if self.training_pending else ("hold" if hit else "data")
            self.training_pending = False
            self.tags.append(KIND[kind])
            if hit:
                self.ce_armed = False
                if self.reserved:
                    self.events.append(("refused", self.block_index))
                else:
                    self.capturing = True
                    self.reserved = True
                    self.capture_words = []
            if self.swap_armed and self.due(number) and not self.late_seen:
                self.events.append(("late", self.block_index))
                self.late_seen = True
            self.block_weights = list(self.banks[self.active]) if self.weights_valid else None
            self.block_index += 1
        if accept:
            if self.capturing:
                self.capture_words.append((cycle["re"], cycle["im"]))
                if pos & 1:
                    self.words.append((pos >> 1, self.capture_words[-2], self.capture_words[-1]))
                if pos == 511:
                    self.capturing = False
                    self.captures.append(self.capture_words)
            self.pipeline.append((pos, cycle["re"], cycle["im"], self.block_weights))
        # Requests of this cycle take effect after the block decisions.
        if cycle["ce_arm"]:
            self.ce_armed = True
            self.ce_target = cycle["ce_block"]
        if cycle["swap_arm"]:
            self.swap_armed = True
            self.swap_target = cycle["swap_block"]
            self.late_seen = False
        self.take_load(cycle, write_allowed, write_bank, self.swap_done_now)
        if accept and pos == 0:
            self.flags.append((int(self.reserved), int(self.load_complete), self.active,
                               int(self.weights_valid), int(self.ce_armed), int(self.swap_armed)))

    def take_load(self, cycle, write_allowed, write_bank, swapped):
        # The inactive bank is locked from load complete until the swap.
        if cycle["wt_valid"] and write_allowed:
            self.banks[write_bank][cycle["wt_addr"]] = cycle["wt_data"]
        if cycle["wt_done"] and not swapped:
            self.load_complete = True


def weighted(y_re, y_im, word, odd):
    if word is None:
        return 0, 0
    half = (word >> 32) if odd else word
    w_re = half & 0xFFFF
    w_im = (half >> 16) & 0xFFFF
    w_re -= (w_re & 0x8000) << 1
    w_im -= (w_im & 0x8000) << 1
    z = fm.weighting(np.full(N, y_re + 1j * y_im), np.full(N, w_re + 1j * w_im), W)
    return int(z[0].real), int(z[0].imag)


def run_protocol(cycles):
    """Applies the protocol and returns every expected stream."""
    protocol = Protocol()
    kept = []
    pending = []                         # (cycle index, pos, re, im, weights)
    for index, cycle in enumerate(cycles):
        before = len(protocol.pipeline)
        protocol.step(cycle)
        # A flush drops samples within PIPELINE cycles of entering. In reset the
        # output of the first reset cycle is not taken either.
        if cycle["rst_n"] == 0:
            pending = [item for item in pending if index - item[0] > PIPELINE]
        elif cycle["flush_n"] == 0:
            pending = [item for item in pending if index - item[0] >= PIPELINE]
        elif len(protocol.pipeline) > before:
            pos, re, im, weights = protocol.pipeline[-1]
            pending.append((index, pos, re, im, weights))
        kept.extend(item for item in pending if index - item[0] >= PIPELINE)
        pending = [item for item in pending if index - item[0] < PIPELINE]
    kept.extend(pending)
    outputs = []
    for _, pos, re, im, weights in kept:
        y_re = re - ((re & (1 << (W - 1))) << 1)
        y_im = im - ((im & (1 << (W - 1))) << 1)
        word = None if weights is None else weights[pos >> 1]
        z_re, z_im = weighted(y_re, y_im, word, pos & 1)
        outputs.append((int(pos == 0), z_re & (2 * LIMIT - 1), z_im & (2 * LIMIT - 1)))
    return protocol, outputs


def random_block(rng, extreme=False):
    if extreme:
        values = rng.choice([-LIMIT, LIMIT - 1, -1, 0], size=(N, 2))
    else:
        values = rng.integers(-LIMIT, LIMIT, size=(N, 2))
    return (values[:, 0] & (2 * LIMIT - 1)) + 1j * (values[:, 1] & (2 * LIMIT - 1))


def random_weights(rng, extreme=False):
    if extreme:
        rails = rng.choice([-32768, 32767, 0, 1], size=(N, 2))
    else:
        rails = rng.integers(-32768, 32768, size=(N, 2))
    words = []
    for address in range(256):
        low = (int(rails[2 * address, 0]) & 0xFFFF) | ((int(rails[2 * address, 1]) & 0xFFFF) << 16)
        high = (int(rails[2 * address + 1, 0]) & 0xFFFF) | ((int(rails[2 * address + 1, 1]) & 0xFFFF) << 16)
        words.append(low | (high << 32))
    return words


def build(seed):
    """Returns the cycles and the index of each labelled block."""
    rng = np.random.default_rng(seed)
    s = Scenario(rng)
    marks = {}
    count = [0]

    def feed(label=None, stop=N, events=None, extreme=False):
        if label:
            marks[label] = count[0]
        count[0] += 1
        s.block(random_block(rng, extreme), stop=stop, events=events)

    s.reset()
    s.idle(5)
    # No weights yet: zero output. CE at block 2 is captured.
    feed("first", events={100: lambda: s.request(ce_arm=1, ce_block=2)})
    feed()
    feed("capture", extreme=True)
    # CE at block 4 is refused, the reservation being held.
    feed(events={10: lambda: s.request(ce_arm=1, ce_block=4)})
    feed("refused", events={20: lambda: s.load(random_weights(rng))})
    # Swap armed for block 7 with the load complete by then. A write after load
    # complete finds the bank locked.
    feed(events={300: lambda: s.request(swap_arm=1, swap_block=7),
                 400: lambda: s.request(wt_valid=1, wt_addr=5, wt_data=0x1234_5678_9ABC_DEF0)})
    feed()
    feed("swap", extreme=True)
    # Swap armed for block 10 before any load: swap_late at 10. CE at 11, and a
    # load completing in block 13, so the swap follows at block 14.
    feed(events={5: lambda: s.request(swap_arm=1, swap_block=10)})
    feed()
    feed("late", events={400: lambda: s.request(ce_arm=1, ce_block=11)})
    feed("capture after swap")
    feed(events={0: lambda: s.load(random_weights(rng, extreme=True), done=False)})
    feed(events={200: lambda: s.request(wt_done=1)})
    # CE arming for 16 replaced by one for 17 before block 16.
    feed("late swap", events={100: lambda: s.request(ce_arm=1, ce_block=16)})
    feed(events={100: lambda: s.request(ce_arm=1, ce_block=17)})
    feed("replaced")
    feed("replacement")
    feed(events={50: lambda: s.load(random_weights(rng))})
    # Swap and CE on the same block 20: training tag, swap first, then capture.
    feed(events={10: lambda: s.request(swap_arm=1, swap_block=20),
                 11: lambda: s.request(ce_arm=1, ce_block=20)})
    feed("swap and capture")
    # CE armed for a block already passed waits. A swap armed for a passed block
    # takes the next boundary with the load complete.
    feed(events={10: lambda: s.request(ce_arm=1, ce_block=15),
                 30: lambda: s.load(random_weights(rng))})
    feed(events={100: lambda: s.request(swap_arm=1, swap_block=20)})
    feed("passed swap")
    # A swap block 40000 ahead counts as passed: late at once with no load. A new
    # arming 100 ahead replaces it and waits.
    feed(events={100: lambda: s.request(swap_arm=1, swap_block=25 + 40000)})
    feed("far swap", events={100: lambda: s.request(swap_arm=1, swap_block=126)})
    # Flush during a capture: capture abandoned, reservation released, armings
    # cleared, weights kept, numbering restarts.
    feed(events={100: lambda: s.request(ce_arm=1, ce_block=28)})
    feed()
    feed("cut capture", stop=300)
    s.flush()
    s.idle(20)
    feed(events={100: lambda: s.request(ce_arm=1, ce_block=2)})
    feed()
    feed("capture after flush")
    # A flush after a completed capture keeps its reservation, and its load still
    # completes and swaps.
    feed(stop=50)
    s.flush()
    s.idle(10)
    s.load(random_weights(rng))
    s.request(swap_arm=1, swap_block=1)
    feed()
    feed("swap after flush")
    feed(events={100: lambda: s.request(ce_arm=1, ce_block=3)})
    feed()
    feed(events={10: lambda: s.load(random_weights(rng))})
    # Swap armed for block 0 while no block is in flight after a flush: the new
    # bank serves block 0, which is tagged training.
    feed(stop=200)
    s.flush()
    s.idle(30)
    s.request(swap_arm=1, swap_block=0)
    s.idle(10)
    feed("idle swap")
    feed(events={200: lambda: s.request(ce_arm=1, ce_block=3)})
    feed()
    feed()
    # Lane reset in mid-load: everything cleared, weights no longer valid. An
    # arming in the first cycle after the release is taken.
    feed(stop=100, events={50: lambda: s.load(random_weights(rng), done=False)})
    s.reset()
    s.request(ce_arm=1, ce_block=1)
    s.idle(11)
    feed("after reset")
    feed("capture after reset")
    feed()
    s.idle(20)
    return s.cycles, marks


def expectations(protocol, marks):
    """The outcomes the scenario is written for."""
    tags = protocol.tags
    events = protocol.events
    flags = protocol.flags

    def tag(label, kind):
        return tags[marks[label]] == KIND[kind]

    checks = [
        (tag("first", "data") and flags[marks["first"]][3] == 0, "no weights at first"),
        (tag("capture", "hold"), "CE captured"),
        (tag("refused", "hold") and ("refused", marks["refused"]) in events, "CE refused"),
        (tag("swap", "training") and flags[marks["swap"]][3] == 1, "swap"),
        (("late", marks["late"]) in events and tag("late", "data"), "swap late"),
        (tag("capture after swap", "hold"), "capture after a swap"),
        (tag("late swap", "training"), "late swap when the load completes"),
        (tag("replaced", "data") and tag("replacement", "hold"), "CE arming replaced"),
        (tag("swap and capture", "training") and flags[marks["swap and capture"]][0] == 1, "swap and CE together"),
        (tag("passed swap", "training"), "swap for a passed block"),
        (("late", marks["far swap"]) in events, "far swap block counts as passed"),
        (tag("cut capture", "hold"), "capture cut by a flush"),
        (tag("capture after flush", "hold"), "capture after a flush"),
        (tag("swap after flush", "training"), "swap after a flush"),
        (tag("idle swap", "training"), "swap before block 0"),
        (tag("after reset", "data") and flags[marks["after reset"]][3] == 0, "reset clears weights"),
        (tag("capture after reset", "hold"), "arming in the first cycle after reset"),
        (len(protocol.captures) == 8, "eight captures complete"),
    ]
    for ok, name in checks:
        if not ok:
            raise SystemExit("scenario outcome not met: " + name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=fm.W_DEFAULT)
    args = parser.parse_args()
    global W, LIMIT
    W = args.width
    LIMIT = 1 << (W - 1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cycles, marks = build(args.seed)
    protocol, outputs = run_protocol(cycles)
    expectations(protocol, marks)
    with open(out / "weighting_stimulus.hex", "w") as handle:
        for c in cycles:
            handle.write("%x %x %x %03x %03x %03x %x %04x %x %04x %x %02x %016x %x\n" % (
                c["rst_n"], c["flush_n"], c["valid"], c["pos"], c["re"], c["im"],
                c["ce_arm"], c["ce_block"], c["swap_arm"], c["swap_block"],
                c["wt_valid"], c["wt_addr"], c["wt_data"], c["wt_done"]))
    with open(out / "weighting_outputs.hex", "w") as handle:
        handle.write("%x\n" % len(outputs))
        for start, re, im in outputs:
            handle.write("%x %03x %03x\n" % (start, re, im))
    with open(out / "weighting_blocks.hex", "w") as handle:
        handle.write("%x\n" % len(protocol.tags))
        for tag, flags in zip(protocol.tags, protocol.flags):
            handle.write("%x %x %x %x %x %x %x\n" % ((tag,) + flags))
    with open(out / "weighting_events.hex", "w") as handle:
        handle.write("%x\n" % len(protocol.events))
        for name, index in protocol.events:
            handle.write("%x %x\n" % ({"refused": 0, "late": 1}[name], index))
    with open(out / "weighting_captures.hex", "w") as handle:
        handle.write("%x %x\n" % (len(protocol.captures), len(protocol.words)))
        for address, even, odd in protocol.words:
            handle.write("%02x %03x %03x %03x %03x\n" % (address, odd[1], odd[0], even[1], even[0]))
    print("weighting: %d cycles, %d outputs, %d blocks, %d events, %d captures" % (
        len(cycles), len(outputs), len(protocol.tags), len(protocol.events), len(protocol.captures)))


if __name__ == "__main__":
    main()
