import re
from dataclasses import dataclass
from pathlib import Path


def package_taps():
    # the tap count is the RTL's sizing parameter, so the model reads it from the package
    text = (Path(__file__).resolve().parent.parent / "rtl" / "bmrx_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit("bmrx_pkg.sv: no TAPS parameter")
    return int(match.group(1))


TAPS = package_taps()
LANES = 32
PORTS = 8
ONUS = 128

DELIM_DEFAULT = 0xB2C50FA1
ACQ_DEFAULT = (2 << 0) | (4 << 4) | (4 << 8) | (64 << 16)
ACQ_MASK = 0x00FF1FF7

KIND_IDLE = 0
KIND_PREAMBLE = 1
KIND_PAYLOAD = 2
KIND_FIRST = 3

FLAG_DELIM = 1
FLAG_A_LOCK = 2
FLAG_B_LOCK = 4
FLAG_B_SEL = 8

# grant taken behind a burst start: the pending slot frees on the second rx_clk edge after the edge that registers
# the burst's first acquisition word, and a grant that waits on a port holding two grants is taken on the fourth
# clk_core edge after that
SLOT_FREE_EDGES = 2
GRANT_TAKEN_EDGES = 4


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sign(value):
    return 1 if value >= 0 else -1


def interp(x, n, phase):
    return ((4 - phase) * x[n] + phase * x[n + 1]) >> 2


@dataclass(frozen=True)
class Config:
    delim: int = DELIM_DEFAULT
    delim_thr: int = 2
    lock_cnt: int = 4
    sig_thr: int = 4
    max_acq: int = 64

    @staticmethod
    def from_regs(delim, acq):
        return Config(delim=delim & 0xFFFFFFFF, delim_thr=acq & 7, lock_cnt=(acq >> 4) & 15,
                      sig_thr=(acq >> 8) & 31, max_acq=(acq >> 16) & 255)

    def acq_word(self):
        return self.delim_thr | (self.lock_cnt << 4) | (self.sig_thr << 8) | (self.max_acq << 16)

    def acq_limit(self):
        return 256 if self.max_acq == 0 else self.max_acq


@dataclass(frozen=True)
class EqState:
    taps: tuple
    gain: int
    phase: int

    def pack(self):
        word = 0
        for k, coef in enumerate(self.taps):
            word |= (coef & 63) << (6 * k)
        word |= (self.gain & 63) << 42
        word |= (self.phase & 3) << 48
        return word

    @staticmethod
    def unpack(word):
        taps = []
        for k in range(TAPS):
            coef = (word >> (6 * k)) & 63
            taps.append(coef - 64 if coef >= 32 else coef)
        return EqState(tuple(taps), (word >> 42) & 63, (word >> 48) & 3)


COLD = EqState(tuple(16 if k == 1 else 0 for k in range(TAPS)), 16, 0)


@dataclass(frozen=True)
class Stats:
    bursts: int = 0
    state_bursts: int = 0
    no_delim: int = 0
    acq: int = 0
    margin: int = 0

    def pack(self):
        return (self.bursts | (self.state_bursts << 16) | (self.no_delim << 32) | (self.acq << 40)
                | (self.margin << 48))

    @staticmethod
    def unpack(word):
        return Stats(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFF, (word >> 40) & 0xFF,
                     (word >> 48) & 0xFFFF)


ZERO_STATS = Stats()


@dataclass(frozen=True)
class Engine:
    eq: EqState
    acc: int = 0
    run: int = 0
    lock: bool = False
    acq: int = 0


def engine_directions(x, word, engine, cfg):
    phase = engine.eq.phase
    base = LANES * word
    xe = {i: interp(x, base + i, phase) for i in range(2 - TAPS, 2)}
    if abs(xe[0]) < cfg.sig_thr:
        return None

    taps = engine.eq.taps
    ye = sum(taps[k] * xe[1 - k] for k in range(TAPS))
    target = 16 * engine.eq.gain
    error = ye - target if ye >= 0 else ye + target
    steps = tuple(-sign(error) * sign(xe[1 - k]) for k in range(TAPS))

    level = abs(xe[0])
    gain = engine.eq.gain
    gain_step = 1 if level > gain else (-1 if level < gain else 0)

    detector = sign(xe[0]) * xe[-1] - sign(xe[-1]) * xe[0]
    phase_step = 1 if detector > 0 else (-1 if detector < 0 else 0)

    small = abs(error) < target // 2
    return steps, gain_step, phase_step, small


def engine_apply(engine, directions, cfg):
    if directions is None:
        return engine
    steps, gain_step, phase_step, small = directions

    taps = tuple(sat(c + s, 6) for c, s in zip(engine.eq.taps, steps))
    gain = max(0, min(63, engine.eq.gain + gain_step))

    acc = engine.acc + phase_step
    phase = engine.eq.phase
    if acc == 4:
        acc = 0
        phase = min(phase + 1, 3)
    elif acc == -4:
        acc = 0
        phase = max(phase - 1, 0)

    run = min(engine.run + 1, 15) if small else 0
    lock = engine.lock or run >= cfg.lock_cnt
    acq = engine.acq if engine.lock else min(engine.acq + 1, 255)
    return Engine(EqState(taps, gain, phase), acc, run, lock, acq)


def equalize(x, word, state):
    # interpolated samples n-4 .. n+33 around the word
    base = LANES * word
    phase = state.phase
    xi = [interp(x, base + i, phase) for i in range(-(TAPS - 2), LANES + 1)]
    offset = TAPS - 2
    taps = state.taps
    out = []
    for lane in range(LANES):
        out.append(sum(taps[k] * xi[lane + 1 - k + offset] for k in range(TAPS)))
    return out


def correlate(hard, word, cfg):
    # hard is an int of hard decisions, bit n for sample n
    if word >= 1:
        window = (hard >> (LANES * (word - 1))) & ((1 << 64) - 1)
    else:
        window = ((hard << 32) | 0xFFFFFFFF) & ((1 << 64) - 1)
    for offset in range(LANES):
        bits = (window >> offset) & 0xFFFFFFFF
        if (bits ^ cfg.delim).bit_count() <= cfg.delim_thr:
            return offset
    return None


@dataclass
class Seed:
    onu: int
    length: int
    window: int
    ctx_valid: bool
    state: object
    stats: Stats
    inval: bool
    grant_id: int


@dataclass
class Finished:
    onu: int
    state_valid: bool
    state: EqState
    stats: Stats
    reusable: bool = True


@dataclass
class Report:
    port: int
    grant_id: int
    onu: int
    flags: int
    state_valid: bool
    state: object
    stats: Stats
    stamp_word: int
    boundary_word: int
    offset: int
    start_word: int
    end_word: int
    acq: int
    margin: int
    engine_a_seeded: bool
    seed_state: object
    seed_stats: Stats


class PortPath:
    """Receive side of one partition, one call of step() a word."""

    def __init__(self, port, x, cfg):
        self.port = port
        self.x = x
        self.hard = 0
        for n, value in enumerate(x):
            if value >= 0:
                self.hard |= 1 << n
        self.cfg = cfg
        self.reset()

    def reset(self):
        self.ffe = COLD
        self.mode = 'idle'
        self.pending = None
        self.history = []
        self.running = None

    def deliver(self, seed):
        assert self.pending is None
        if seed.inval:
            for item in self.history:
                if item.onu == seed.onu:
                    item.reusable = False
            if self.running is not None and self.running['onu'] == seed.onu:
                self.running['reusable'] = False
        self.pending = seed

    def merged_seed(self, seed):
        state = None
        stats = None
        for item in reversed(self.history):
            if item.onu != seed.onu or not item.reusable:
                continue
            if stats is None:
                stats = item.stats
            if state is None and item.state_valid:
                state = item.state
        if state is None and seed.ctx_valid:
            state = seed.state
        if stats is None:
            stats = seed.stats
        return state, stats

    def start_burst(self, word):
        seed = self.pending
        self.pending = None
        state, stats = self.merged_seed(seed)
        self.running = {
            'seed': seed, 'onu': seed.onu, 'start': word, 'stats': stats, 'reusable': True,
            'a_seeded': state is not None, 'acq_words': 0, 'margin': 0, 'seed_state': state,
        }
        self.engine_a = Engine(state if state is not None else COLD)
        self.engine_b = Engine(COLD)
        self.directions = {}
        self.mode = 'acq'

    def finish(self, word, delim_found):
        run = self.running
        seed = run['seed']
        stats = run['stats']
        if delim_found:
            lock_a = run['lock_a']
            lock_b = run['lock_b']
            state_valid = lock_a or lock_b
            flags = FLAG_DELIM | (FLAG_A_LOCK if lock_a else 0) | (FLAG_B_LOCK if lock_b else 0)
            flags |= 0 if lock_a else FLAG_B_SEL
            selected = run['selected']
        else:
            state_valid = False
            flags = 0
            selected = None
        margin = run['margin'] if delim_found else 0
        new_stats = Stats(
            bursts=min(stats.bursts + 1, 0xFFFF),
            state_bursts=min(stats.state_bursts + (1 if state_valid else 0), 0xFFFF),
            no_delim=min(stats.no_delim + (0 if delim_found else 1), 0xFF),
            acq=selected.acq if state_valid else stats.acq,
            margin=margin,
        )
        new_state = selected.eq if state_valid else None
        report = Report(
            port=self.port, grant_id=seed.grant_id, onu=seed.onu, flags=flags, state_valid=state_valid,
            state=new_state, stats=new_stats,
            stamp_word=run.get('stamp_word', -1), boundary_word=run.get('boundary', -1),
            offset=run.get('offset', 0), start_word=run['start'], end_word=word,
            acq=selected.acq if state_valid else 0, margin=margin, engine_a_seeded=run['a_seeded'],
            seed_state=run['seed_state'], seed_stats=stats)
        self.history.append(Finished(seed.onu, state_valid, new_state, new_stats, run['reusable']))
        self.history = self.history[-2:]
        self.running = None
        self.mode = 'idle'
        return report

    def step(self, word):
        report = None
        cut = None
        # a burst still in acquisition when the pending grant's window opens has no delimiter to come
        if self.mode == 'acq' and self.pending is not None and word >= self.pending.window:
            cut = self.finish(word - 1, False)
        if self.mode == 'idle' and self.pending is not None and word >= self.pending.window:
            self.start_burst(word)

        kind = KIND_IDLE
        offset = 0
        lanes = equalize(self.x, word, self.ffe)

        if self.mode == 'acq':
            run = self.running
            # in the first word of acquisition every offset reaches back into the word before the window
            hit = correlate(self.hard, word, self.cfg) if word > run['start'] else None
            if hit is not None:
                offset = hit
                selected = self.engine_a if self.engine_a.lock else self.engine_b
                new_lanes = equalize(self.x, word, selected.eq)
                lanes = lanes[:offset] + new_lanes[offset:]
                self.ffe = selected.eq
                run['lock_a'] = self.engine_a.lock
                run['lock_b'] = self.engine_b.lock
                run['selected'] = selected
                run['boundary'] = word
                run['offset'] = offset
                run['stamp_word'] = word if offset else word - 1
                run['remaining'] = run['seed'].length + (1 if offset else 0)
                self.mode = 'pay'
                kind = KIND_FIRST
            else:
                kind = KIND_PREAMBLE
                dir_a = engine_directions(self.x, word, self.engine_a, self.cfg)
                dir_b = engine_directions(self.x, word, self.engine_b, self.cfg)
                self.directions[word] = (dir_a, dir_b)
                older = self.directions.pop(word - 2, (None, None))
                self.engine_a = engine_apply(self.engine_a, older[0], self.cfg)
                self.engine_b = engine_apply(self.engine_b, older[1], self.cfg)
                run['acq_words'] += 1
                # a MAX_ACQ written during the acquisition at or below the words already spent ends it here
                if run['acq_words'] >= self.cfg.acq_limit():
                    report = self.finish(word, False)
        elif self.mode == 'pay':
            kind = KIND_PAYLOAD
            offset = self.running['offset']

        if kind in (KIND_FIRST, KIND_PAYLOAD):
            run = self.running
            if abs(lanes[LANES - 1]) < 8 * self.ffe.gain:
                run['margin'] = min(run['margin'] + 1, 0xFFFF)
            run['remaining'] -= 1
            if run['remaining'] == 0:
                report = self.finish(word, True)

        if cut is not None:
            if report is not None:
                raise ValueError(f'port {self.port}: two bursts end in word {word}')
            report = cut

        data = 0
        for lane, value in enumerate(lanes):
            if value >= 0:
                data |= 1 << lane
        return data, (kind << 5) | offset, report


@dataclass
class Grant:
    port: int
    grant_id: int
    onu: int
    length: int
    window: int
    offer: int
    segment: int = 0


@dataclass
class Context:
    state: object = None
    stats: object = None


class TopPort:
    """Core side of one port: grant queue, seeds, write-back and counters."""

    def __init__(self, port, lost_flags=()):
        self.port = port
        self.sram = [Context() for _ in range(ONUS)]
        # ONUs whose invalidated flag never sets, to show that a case depends on the flag
        self.lost_flags = frozenset(lost_flags)
        self.core_reset()

    def core_reset(self):
        self.valid = [False] * ONUS
        # statistics count from the core reset or a host invalidate, with or without a state
        self.counted = [False] * ONUS
        self.invalidated = [False] * ONUS
        self.count_reported = 0
        self.count_state = 0
        self.count_no_delim = 0
        self.count_discarded = 0
        self.rx_reset()

    def rx_reset(self):
        self.queue = []
        self.delivered = {}

    def seed_for(self, grant):
        onu = grant.onu
        ctx = self.sram[onu]
        inval = self.invalidated[onu]
        self.invalidated[onu] = False
        self.delivered[grant.grant_id] = {'onu': onu, 'marked': False}
        return Seed(onu, grant.length, grant.window, self.valid[onu],
                    ctx.state if self.valid[onu] else None, self.stats_of(onu), inval, grant.grant_id)

    def stats_of(self, onu):
        return self.sram[onu].stats if self.counted[onu] else ZERO_STATS

    def invalidate(self, onu):
        self.valid[onu] = False
        self.counted[onu] = False
        self.invalidated[onu] = onu not in self.lost_flags
        for item in self.delivered.values():
            if item['onu'] == onu:
                item['marked'] = True

    def write_back(self, report):
        entry = self.delivered.pop(report.grant_id)
        self.count_reported = min(self.count_reported + 1, 0xFFFF)
        if not report.flags & FLAG_DELIM:
            self.count_no_delim = min(self.count_no_delim + 1, 0xFFFF)
        if entry['marked']:
            self.count_discarded = min(self.count_discarded + 1, 0xFFFF)
            return False
        ctx = self.sram[report.onu]
        if report.state_valid:
            ctx.state = report.state
            self.valid[report.onu] = True
            self.count_state = min(self.count_state + 1, 0xFFFF)
        ctx.stats = report.stats
        self.counted[report.onu] = True
        return True

    def host_read(self, onu):
        return self.valid[onu], self.sram[onu].state, self.stats_of(onu)

    def clear(self, word, data):
        # write-one-to-clear: bit 0 clears the low counter and bit 16 the high one, other bits are ignored
        low = bool(data & 1)
        high = bool(data & (1 << 16))
        if word == 'a':
            if low:
                self.count_reported = 0
            if high:
                self.count_state = 0
        else:
            if low:
                self.count_no_delim = 0
            if high:
                self.count_discarded = 0

    def count_a(self):
        return self.count_reported | (self.count_state << 16)

    def count_b(self):
        return self.count_no_delim | (self.count_discarded << 16)


@dataclass
class Timing:
    """Delays in words that the specification leaves open; results must not depend on them."""
    report_delay: int = 10
    deliver_delay: int = 2
    accept_delay: int = 1
    config_delay: int = 0
    window_shift: int = 0
    restart_delay: int = 4


class System:
    """Word-time model of the whole block for one run."""

    def __init__(self, samples, grants, actions, timing=Timing(), lost_flags=None):
        self.samples = samples
        self.timing = timing
        self.lost_flags = lost_flags or {}
        self.grants = grants
        self.actions = sorted(actions, key=lambda a: a['word'])
        self.cfg = Config()

    def run(self, words):
        timing = self.timing
        self.paths = [PortPath(p, self.samples[p], self.cfg) for p in range(PORTS)]
        self.tops = [TopPort(p, self.lost_flags.get(p, ())) for p in range(PORTS)]
        self.out = [[None] * words for _ in range(PORTS)]
        self.reports = [[] for _ in range(PORTS)]
        self.host = []
        self.in_flight = [[] for _ in range(PORTS)]
        self.next_grant = [0] * PORTS
        self.segment = [0] * PORTS
        self.in_reset = [False] * PORTS
        self.restart = [0] * PORTS
        self.deliver_at = [None] * PORTS
        self.taken = [dict() for _ in range(PORTS)]
        self.finished = [[] for _ in range(PORTS)]
        self.pending_cfg = []
        self.starts = [dict() for _ in range(PORTS)]
        self.core_in_reset = False
        action_index = 0

        for word in range(words):
            while action_index < len(self.actions) and self.actions[action_index]['word'] <= word:
                self.do_action(self.actions[action_index], word)
                action_index += 1

            while self.pending_cfg and self.pending_cfg[0][0] <= word:
                self.cfg = self.pending_cfg.pop(0)[1]
                for path in self.paths:
                    path.cfg = self.cfg

            for p in range(PORTS):
                self.step_port(p, word)

        # accesses after the last word see the final state
        for act in self.actions[action_index:]:
            self.do_action(act, act['word'])
        return self

    def step_port(self, p, word):
        timing = self.timing
        top = self.tops[p]
        path = self.paths[p]

        # reports reach the top
        while self.in_flight[p] and self.in_flight[p][0][0] <= word:
            _, report = self.in_flight[p].pop(0)
            top.write_back(report)
            self.taken[p][report.grant_id] = word
            self.reports[p].append(report)

        if self.in_reset[p] or word < self.restart[p]:
            return

        # grant acceptance
        grants = self.grants[p]
        while (self.next_grant[p] < len(grants) and len(top.queue) < 2
               and grants[self.next_grant[p]].segment == self.segment[p]
               and grants[self.next_grant[p]].offer + timing.accept_delay <= word):
            top.queue.append(grants[self.next_grant[p]])
            self.next_grant[p] += 1

        # delivery waits for every report older than the latest finished burst
        if path.pending is None and top.queue:
            older = self.finished[p][:-1]
            if all(g in self.taken[p] and self.taken[p][g] < word for g in older):
                if self.deliver_at[p] is None:
                    self.deliver_at[p] = word + timing.deliver_delay
                if word >= self.deliver_at[p]:
                    grant = top.queue.pop(0)
                    seed = top.seed_for(grant)
                    seed.window = grant.window + timing.window_shift
                    path.deliver(seed)
                    self.deliver_at[p] = None

        pending = path.pending
        data, tag, report = path.step(word)
        if pending is not None and path.pending is None:
            self.note_start(p, pending.grant_id, word)
        self.out[p][word] = (data, tag)
        if report is not None:
            self.finished[p] = self.finished[p][-7:] + [report.grant_id]
            self.in_flight[p].append((word + timing.report_delay, report))

    def note_start(self, p, grant_id, word):
        # the grant that the freed slot lets in, when it already waits on a full queue
        grants = self.grants[p]
        n = self.next_grant[p]
        waiting = None
        if (len(self.tops[p].queue) == 2 and n < len(grants) and grants[n].segment == self.segment[p]
                and grants[n].offer + self.timing.accept_delay < word):
            waiting = grants[n].grant_id
        self.starts[p][grant_id] = (word, waiting)

    def acceptance(self, p):
        """Waiting grants that the start of a burst lets in, each with the last payload word before that start
        and the word at which the report of the burst before that one was taken."""
        ends = {r.grant_id: r.end_word for r in self.reports[p] if r.flags & FLAG_DELIM}
        taken = self.taken[p]
        result = {}
        for grant_id, (word, waiting) in self.starts[p].items():
            before = grant_id - 1
            if waiting is None or before not in ends or ends[before] >= word:
                continue
            result[waiting] = (grant_id, ends[before], taken.get(before - 1), word)
        return result

    def reset_port(self, p, word, core):
        self.in_reset[p] = True
        self.paths[p].reset()
        if core:
            self.tops[p].core_reset()
        else:
            self.tops[p].rx_reset()
        if self.in_flight[p]:
            raise ValueError(f'port {p}: report in flight at a reset in word {word}')
        self.deliver_at[p] = None
        self.finished[p] = []

    def release_port(self, p, word):
        self.in_reset[p] = False
        self.segment[p] += 1
        self.restart[p] = word + self.timing.restart_delay
        self.skip_segment(p)

    def do_action(self, act, word):
        op = act['op']
        if op == 'core_reset':
            self.core_in_reset = True
            for p in range(PORTS):
                self.reset_port(p, word, True)
            self.cfg = Config()
            self.pending_cfg.clear()
            for path in self.paths:
                path.cfg = self.cfg
        elif op == 'core_release':
            self.core_in_reset = False
            for p in range(PORTS):
                self.release_port(p, word)
        elif op == 'rx_reset':
            self.reset_port(act['port'], word, False)
        elif op == 'rx_release':
            self.release_port(act['port'], word)
        elif op == 'invalidate':
            self.tops[act['port']].invalidate(act['onu'])
        elif op == 'clear':
            # refused with ERROR during the core reset, which clears the counters anyway
            if not self.core_in_reset:
                self.tops[act['port']].clear(act['which'], act['data'])
        elif op == 'host_read':
            if act.get('clear') is not None:
                self.do_action(dict(act['clear'], op='clear'), word)
            top = self.tops[act['port']]
            valid, state, stats = top.host_read(act['onu'])
            self.host.append({'word': word, 'port': act['port'], 'onu': act['onu'], 'valid': valid,
                              'state': state, 'stats': stats, 'tag': act.get('tag')})
        elif op == 'counters':
            ports = act.get('ports', range(PORTS))
            self.host.append({'word': word, 'tag': act.get('tag'),
                              'count_a': {p: self.tops[p].count_a() for p in ports},
                              'count_b': {p: self.tops[p].count_b() for p in ports}})
        elif op == 'config':
            cfg = Config.from_regs(act['delim'], act['acq'])
            self.pending_cfg.append((word + self.timing.config_delay, cfg))

    def skip_segment(self, port):
        grants = self.grants[port]
        while (self.next_grant[port] < len(grants)
               and grants[self.next_grant[port]].segment < self.segment[port]):
            self.next_grant[port] += 1
