#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from bmrx_model import COLD, LANES, ZERO_STATS, Config, EqState, PortPath, Seed, Stats  # noqa: E402
from channel import delimiter_bits, line_for, preamble_bits, random_bits, render  # noqa: E402

CORE_PS = 709
CORE_FIRST_PS = 354
RX_PS = 1280
RX_FIRST_PS = 437
RESET_CYCLES = 16
SILENT_LEAD = 20
MASK32 = 0xFFFFFFFF

# bit 63 of a seed's state half, which no state uses, marks a state
STATE_HELD = 1 << 63

# seed_ready needs the report of every grant but the two latest taken two core cycles before, so a seed that waits
# on one transfers on the second core edge after that report's transfer
SEED_READY_EDGES = 2


def core_edge_ps(k):
    return CORE_FIRST_PS + (k - 1) * CORE_PS


def rx_edge_ps(e):
    return RX_FIRST_PS + (e - 1) * RX_PS


def core_edge_before(t):
    # last core edge strictly before t
    return (t - CORE_FIRST_PS - 1) // CORE_PS + 1


def rx_edge_after(t):
    return (t - RX_FIRST_PS) // RX_PS + 2


def pack_cfg(cfg):
    return (cfg.delim | (cfg.delim_thr << 32) | (cfg.lock_cnt << 35) | (cfg.sig_thr << 39)
            | (cfg.max_acq << 44))


def pack_ctx(state, stats):
    return (stats.pack() << 64) | (state.pack() if state is not None else 0)


def ctx_of(state, stats):
    held = STATE_HELD | state.pack() if state is not None else 0
    return ((stats if stats is not None else ZERO_STATS).pack() << 64) | held


def model_seed(offer, state, stats, window):
    # the partition counts on from a seed's statistics only when seed_ctx_valid is set, and starts engine A from its
    # state only when bit 63 marks one as well
    has_state = offer.written and state is not None
    return Seed(offer.onu, offer.length, window, has_state, state if has_state else None,
                stats if offer.written else ZERO_STATS, offer.inval, 0)


@dataclass
class Burst:
    onu: int
    length: int
    at: int
    preamble: int = 20
    delim: int = None
    nodelim: bool = False


@dataclass
class Offer:
    onu: int
    length: int
    burst: Burst
    written: bool = False
    state: object = None
    stats: Stats = ZERO_STATS
    inval: bool = False
    offer_word: int = 0
    forward_after: int = 0
    forward_state: object = None
    forward_stats: Stats = None
    drop_cycles: int = 0
    drop_state: object = None
    drop_stats: Stats = None
    gate_report: int = 0
    gate_within: int = 0


@dataclass
class Segment:
    words: int
    pon_start: int = 0
    bursts: list = field(default_factory=list)
    offers: list = field(default_factory=list)
    ready: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    rx_reset: tuple = None
    seed: int = 1
    align: tuple = None


class Run:
    def __init__(self, name):
        self.name = name
        self.core_events = {0: 0}
        self.ready = {0: 1}
        self.pon = [(0, 0, 0)]
        self.samples = {1: 0}
        self.resets = [(0, 0)]
        self.seeds = []
        self.configs = []
        self.reports = []
        self.next_ps = 0
        self.note = []

    def add(self, segment):
        # core and receive resets together, then word 0 of the segment on the seventh receive edge after release
        start = core_edge_before(self.next_ps) + 2
        release = start + RESET_CYCLES
        self.core_events[start] = 0
        self.core_events[release] = 1
        self.ready[start] = 1
        self.pon.append((start, 0, 0))
        rx_release_ps = core_edge_ps(release) + 300
        self.resets.append((core_edge_ps(start) + 300, 0))
        self.resets.append((rx_release_ps, 1))
        base = rx_edge_after(rx_release_ps) + 6

        def word_ps(w):
            return rx_edge_ps(base + w)

        def count_at(w):
            k = core_edge_before(word_ps(w) + 1)
            return (segment.pon_start + (k - release) // 4) & MASK32

        if segment.align is not None:
            word, count = segment.align
            segment.pon_start = 0
            segment.pon_start = (count - count_at(word)) & MASK32
        self.pon.append((release, 1, segment.pon_start))

        x = [0] * (segment.words * LANES + 256)
        rng = random.Random(segment.seed)
        for burst in segment.bursts:
            line = line_for(segment.seed, 0, burst.onu)
            sections = [(preamble_bits(burst.preamble), False)]
            if burst.nodelim:
                sections.append((random_bits(rng, LANES * 16), True))
            else:
                sections.append((delimiter_bits(burst.delim if burst.delim is not None else 0xB2C50FA1), False))
                sections.append((random_bits(rng, LANES * burst.length), True))
            render(x, burst.at * LANES, sections, line, rng)
        for w in range(segment.words):
            word = 0
            for j in range(LANES):
                word |= (x[w * LANES + j] & 63) << (6 * j)
            self.samples[base + w] = word
        self.samples[base + segment.words] = 0

        # model, one word at a time, with seeds delivered in order once the slot is free
        cfg = Config()
        path = PortPath(0, x, cfg)
        pending = list(segment.offers)
        last_start = -1
        configs = sorted(segment.configs, key=lambda item: item[1])
        segment_reports = []
        for w in range(segment.words):
            while configs and configs[0][1] <= w:
                path.cfg = configs.pop(0)[2]
            if segment.rx_reset is not None and w == segment.rx_reset[0]:
                path.reset()
                path.cfg = Config()
            if pending and path.pending is None and w > last_start and w >= pending[0].offer_word + 8:
                offer = pending.pop(0)
                state, stats = offer.state, offer.stats
                if offer.forward_after:
                    state, stats = offer.forward_state, offer.forward_stats
                if offer.drop_cycles:
                    state, stats = offer.drop_state, offer.drop_stats
                window = offer.burst.at - SILENT_LEAD
                path.deliver(model_seed(offer, state, stats, window))
            was = path.running
            _, _, report = path.step(w)
            if path.running is not None and path.running is not was:
                last_start = w
            if report is not None:
                segment_reports.append(report)

        first_report = len(self.reports)
        for report in segment_reports:
            delim = report.flags & 1
            stamp_edge = base + report.stamp_word if delim else 0
            ctx = pack_ctx(report.state if report.state_valid else None, report.stats)
            self.reports.append((report.onu, report.flags, int(report.state_valid), ctx, delim, stamp_edge))
            self.note.append(f"report onu {report.onu} flags {report.flags:x} state {int(report.state_valid)} "
                             f"end word {report.end_word} count {count_at(report.stamp_word) if delim else 0:08x}")

        for offer in segment.offers:
            start = count_at(offer.burst.at - SILENT_LEAD)
            cycle = core_edge_before(word_ps(offer.offer_word)) + 1
            self.seeds.append((cycle, offer.onu, start, offer.length, int(offer.written), int(offer.inval),
                               ctx_of(offer.state, offer.stats), offer.forward_after,
                               ctx_of(offer.forward_state, offer.forward_stats), offer.drop_cycles,
                               ctx_of(offer.drop_state, offer.drop_stats),
                               first_report + offer.gate_report if offer.gate_report else 0, offer.gate_within))
        for offer_word, _, cfg_new in segment.configs:
            self.configs.append((core_edge_before(word_ps(offer_word)) + 1, pack_cfg(cfg_new)))
        for w, mode in segment.ready:
            self.ready[core_edge_before(word_ps(w)) + 1] = mode
        if segment.rx_reset is not None:
            w, length = segment.rx_reset
            self.resets.append((word_ps(w) - 200, 0))
            self.resets.append((word_ps(w + length) - 200, 1))
        self.next_ps = word_ps(segment.words)

    def write(self, out):
        folder = out / self.name
        folder.mkdir(parents=True, exist_ok=True)
        end_ps = self.next_ps + 20 * CORE_PS
        core_count = core_edge_before(end_ps)
        (folder / "params.hex").write_text(f"{CORE_FIRST_PS:x} {CORE_PS:x} {end_ps:x} {core_count:x} 0\n")
        lines = []
        for k in sorted(self.core_events):
            lines.append(f"{k:x} {(self.core_events[k] << 240) | (1 << 239):061x}")
        (folder / "core_in.hex").write_text("\n".join(lines) + "\n")
        (folder / "ready.hex").write_text("".join(f"{k:x} {self.ready[k]}\n" for k in sorted(self.ready)))
        (folder / "pon.hex").write_text("".join(f"{k:x} {mode} {value:08x}\n" for k, mode, value in self.pon))
        lines = []
        previous = None
        for e in sorted(self.samples):
            if self.samples[e] != previous:
                lines.append(f"{e:x} {self.samples[e]:048x}")
                previous = self.samples[e]
        (folder / "samples.hex").write_text("\n".join(lines) + "\n")
        (folder / "rx_clock.hex").write_text(f"1 {RX_FIRST_PS:x}\n")
        (folder / "rx_reset.hex").write_text("".join(f"{t:x} {v}\n" for t, v in sorted(self.resets)))
        (folder / "expect.hex").write_text("")
        (folder / "reports.hex").write_text("")
        (folder / "seeds.hex").write_text("".join(
            f"{s[0]:x} {s[1]:x} {s[2]:08x} {s[3]:x} {s[4]:x} {s[5]:x} {s[6]:032x} {s[7]:x} {s[8]:032x} {s[9]:x} "
            f"{s[10]:032x} {s[11]:x} {s[12]:x}\n" for s in self.seeds))
        (folder / "configs.hex").write_text("".join(f"{k:x} {data:013x}\n" for k, data in self.configs))
        (folder / "expect_reports.hex").write_text("".join(
            f"{r[0]:x} {r[1]:x} {r[2]:x} {r[3]:032x} {r[4]:x} {r[5]:x}\n" for r in self.reports))
        return folder


def state_of(seed):
    rng = random.Random(seed)
    taps = tuple(rng.randint(-6, 6) if k != 1 else rng.randint(12, 20) for k in range(len(COLD.taps)))
    return EqState(taps, rng.randint(12, 22), rng.randint(0, 3))


def stats_of(seed):
    rng = random.Random(seed)
    return Stats(rng.randint(1, 900), rng.randint(1, 500), rng.randint(0, 200), rng.randint(0, 255),
                 rng.randint(0, 3000))


def waits_on(grant):
    # grant n of a segment waits on the report of grant n - 3, given from 1 as gate_report is
    return grant - 2


def three_waiting(toggle, onus, pon_start, seed):
    # three bursts end behind a report that the top does not take, then the reports leave one at a time
    segment = Segment(words=2300, pon_start=pon_start, seed=seed)
    at = 60
    bursts = []
    for i, onu in enumerate(onus[:3]):
        bursts.append(Burst(onu, 12 + 8 * i, at))
        at += 20 + 1 + 12 + 8 * i + 30
    low_from = bursts[0].at + 10
    release = low_from + 1800
    bursts.append(Burst(onus[3], 16, release + 80))
    bursts.append(Burst(onus[4], 10, release + 160))
    segment.bursts = bursts
    segment.offers = [
        Offer(onus[0], 12, bursts[0], offer_word=0),
        Offer(onus[1], 20, bursts[1], offer_word=1, written=True, state=state_of(seed), stats=stats_of(seed)),
        Offer(onus[2], 28, bursts[2], offer_word=2),
        Offer(onus[3], 16, bursts[3], offer_word=release - 40, gate_report=waits_on(3), gate_within=SEED_READY_EDGES),
        Offer(onus[4], 10, bursts[4], offer_word=release - 30),
    ]
    segment.ready = [(low_from, 0)]
    if toggle:
        # every other cycle, from the first
        segment.ready.append((release, 2))
    else:
        segment.ready.append((release, 3))
    segment.ready.append((release + 60, 1))
    return segment


def pon_crossing(bit, onus, seed):
    # delimiters a few counts either side of the count at which the given bit first rises
    target = (1 << bit) & MASK32
    segment = Segment(words=420, align=(120, (target - 1) & MASK32), seed=seed)
    bursts = [Burst(onus[0], 8, 40), Burst(onus[1], 8, 100), Burst(onus[2], 8, 160, nodelim=True),
              Burst(onus[0], 8, 250)]
    segment.bursts = bursts
    segment.offers = [Offer(b.onu, b.length, b, offer_word=i) for i, b in enumerate(bursts)]
    segment.ready = [(0, 1)]
    return segment


def coinciding_ends(seed):
    # burst 1 ends in the receive cycle that starts burst 2, while burst 0's report waits and grant 3 is offered, so
    # the slot frees in the cycle in which a second report starts to wait
    segment = Segment(words=420, pon_start=0x00100000, seed=seed)
    bursts = [Burst(5, 12, 40), Burst(9, 40, 110), Burst(5, 12, 180), Burst(9, 16, 330)]
    segment.bursts = bursts
    segment.offers = [
        Offer(5, 12, bursts[0], offer_word=0),
        Offer(9, 40, bursts[1], offer_word=1, written=True, state=state_of(seed), stats=stats_of(seed)),
        Offer(5, 12, bursts[2], offer_word=2),
        Offer(9, 16, bursts[3], offer_word=150),
    ]
    segment.ready = [(0, 1), (50, 0), (250, 1)]
    return segment


def run_crossing():
    run = Run("directed_xing")
    run.add(coinciding_ends(61))
    return run


def run_reports():
    run = Run("directed_reports")
    run.add(three_waiting(False, [5, 9, 5, 9, 5], 0x000001F0, 11))
    run.add(three_waiting(True, [17, 17, 17, 3, 17], 0x1FFFFE00, 12))
    for bit, seed in ((29, 21), (30, 22), (31, 23), (32, 24)):
        run.add(pon_crossing(bit, [40 + bit, 90, 40 + bit], seed))
    return run


def run_seeds():
    run = Run("directed_seeds")
    u, v = 33, 71
    s1, s2 = state_of(31), state_of(32)
    t1, t2 = stats_of(31), stats_of(32)

    # invalidate after two bursts of the ONU, with and without a written context, and an ONU with statistics but no
    # state. the array keeps its words across a reset or an invalidate, so an unwritten ONU's seed can still hold an
    # old state and statistics
    segment = Segment(words=1000, pon_start=0x00400000, seed=31)
    bursts = [Burst(u, 12, 40), Burst(u, 16, 110, nodelim=True), Burst(u, 12, 180), Burst(v, 10, 250),
              Burst(u, 12, 320), Burst(u, 20, 390), Burst(u, 12, 460), Burst(v, 12, 530), Burst(u, 14, 600),
              Burst(u, 10, 670)]
    segment.bursts = bursts
    segment.offers = [
        Offer(u, 12, bursts[0], offer_word=0, written=True, state=s1, stats=t1),
        Offer(u, 16, bursts[1], offer_word=1, written=True, state=s2, stats=t2),
        Offer(u, 12, bursts[2], offer_word=2),
        Offer(v, 10, bursts[3], offer_word=3, written=True, stats=t1),
        Offer(u, 12, bursts[4], offer_word=4, written=True, state=s2, stats=t2, inval=True),
        Offer(u, 20, bursts[5], offer_word=5),
        Offer(u, 12, bursts[6], offer_word=6, state=s2, stats=t2, inval=True),
        Offer(v, 12, bursts[7], offer_word=7, written=True, state=s1, stats=t2,
              forward_after=20, forward_state=s2, forward_stats=t1),
        Offer(u, 14, bursts[8], offer_word=8, written=True, state=s1, stats=t1,
              drop_cycles=4, drop_state=s2, drop_stats=t2),
        Offer(u, 10, bursts[9], offer_word=9, written=True, state=s2, stats=t1),
    ]
    segment.ready = [(0, 1)]
    run.add(segment)

    # configuration while cfg_ready is low, a receive reset in mid-payload, and one during a configuration. the first
    # seed after the reset is unwritten but holds a state and statistics
    other = Config(delim=0x5A3C96E1, delim_thr=1, lock_cnt=5, sig_thr=4, max_acq=48)
    last = Config(delim=0x3C5A69E1, delim_thr=2, lock_cnt=4, sig_thr=3, max_acq=60)
    segment = Segment(words=900, pon_start=0x00800000, seed=41)
    bursts = [Burst(u, 12, 60, delim=other.delim), Burst(v, 40, 130, delim=last.delim),
              Burst(u, 12, 330, delim=last.delim), Burst(v, 12, 420),
              Burst(u, 12, 560, delim=last.delim), Burst(v, 10, 650, delim=last.delim)]
    segment.bursts = bursts
    segment.configs = [(2, 10, other), (3, 12, last)]
    segment.offers = [
        Offer(u, 12, bursts[0], offer_word=0),
        Offer(v, 40, bursts[1], offer_word=1, written=True, state=s1, stats=t1),
        Offer(u, 12, bursts[2], offer_word=2, written=True, state=s2, stats=t2),
        Offer(v, 12, bursts[3], offer_word=400, state=s1, stats=t1),
        Offer(u, 12, bursts[4], offer_word=500),
        Offer(v, 10, bursts[5], offer_word=501),
    ]
    segment.rx_reset = (190, 12)
    # the configuration is offered during the reset, so it waits for cfg_ready
    segment.configs.append((196, 230, last))
    segment.ready = [(0, 1)]
    run.add(segment)

    # statistics that saturate, from the seeds' own contexts
    segment = Segment(words=260, pon_start=0x00C00000, seed=51)
    bursts = [Burst(u, 12, 40), Burst(v, 16, 110, nodelim=True)]
    segment.bursts = bursts
    segment.offers = [
        Offer(u, 12, bursts[0], offer_word=0, written=True, state=s1, stats=Stats(0xFFFF, 0xFFFF, 0xFF, 7, 100)),
        Offer(v, 16, bursts[1], offer_word=1, written=True, state=s2, stats=Stats(0xFFFF, 0xFFFE, 0xFF, 9, 5)),
    ]
    segment.ready = [(0, 1)]
    run.add(segment)
    return run


def main():
    parser = argparse.ArgumentParser(description="directed cases of the partition's bench, from the model")
    parser.add_argument("--out", default="tests/cases/port")
    parser.add_argument("--notes", action="store_true")
    args = parser.parse_args()
    for run in (run_reports(), run_seeds(), run_crossing()):
        folder = run.write(ROOT / args.out)
        print(f"{run.name}: {len(run.seeds)} seeds, {len(run.reports)} reports, {folder}")
        if args.notes:
            print("\n".join(run.note))


if __name__ == "__main__":
    main()
