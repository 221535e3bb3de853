#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bmrx_model import (ACQ_DEFAULT, DELIM_DEFAULT, GRANT_TAKEN_EDGES, KIND_IDLE, KIND_PREAMBLE, LANES, PORTS,
                        SLOT_FREE_EDGES, Grant, System, Timing)
from channel import Line, delimiter_bits, line_for, preamble_bits, random_bits, render

ALL_ONES = 0xFFFFFFFF
PAD = 256

# bench operation codes
OP_CORE_RST = 0x01
OP_CORE_REL = 0x02
OP_RX_RST = 0x03
OP_RX_REL = 0x04
OP_HRST = 0x05
OP_HREL = 0x06
OP_CORE_PULSE = 0x07
OP_RX_PULSE = 0x08
OP_WRITE = 0x10
OP_READ = 0x11
OP_POLL = 0x13
OP_PON_READ = 0x14
OP_LOAD = 0x20
OP_LOAD_ON_REPORT = 0x21
OP_HOLD_END = 0x22
OP_MEET = 0x23
OP_FLOOD = 0x24
OP_END = 0xFF

RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2

REG_ID = 0x000
REG_STATUS = 0x004
REG_PON_TIME = 0x008
REG_DELIM = 0x010
REG_ACQ = 0x014
REG_CTX_CMD = 0x020
REG_CTX_STATUS = 0x024
REG_CTX_DATA = 0x030
REG_COUNT_A = 0x040
REG_COUNT_B = 0x060

# acquisition opens within this many words around the nominal window word
WINDOW_EARLY = 3
WINDOW_LATE = 9
SILENT_LEAD = 20

VARIANTS = [
    Timing(),
    Timing(report_delay=5, deliver_delay=1, accept_delay=1, config_delay=2, window_shift=-WINDOW_EARLY,
           restart_delay=2),
    Timing(report_delay=20, deliver_delay=8, accept_delay=6, config_delay=20, window_shift=WINDOW_LATE,
           restart_delay=12),
    Timing(report_delay=14, deliver_delay=4, accept_delay=3, config_delay=10, window_shift=4,
           restart_delay=6),
]


class PortPlan:
    def __init__(self, port, case):
        self.port = port
        self.case = case
        self.x = [0] * (case.words * LANES + PAD)
        self.grants = []
        self.bursts = []
        self.segment = 0
        self.rng = random.Random(case.seed * 7919 + port)

    def last(self):
        return self.bursts[-1] if self.bursts and self.bursts[-1]['segment'] == self.segment else None

    def burst(self, onu, length, preamble=20, at=None, guard=64, kind='normal', data_words=16, window=None,
              offer=0, group=0, delim=None, errors=0, line=None, flips=(), decoys=(), pattern=None, tail=()):
        prev = self.last()
        if at is None:
            at = prev['end_sample'] + guard
        line = line or line_for(self.case.seed, self.port, onu)
        training = preamble_bits(preamble)
        # decoys are copies of the delimiter with flipped bits, laid over the preamble
        for start, decoy_flips in decoys:
            bits = delimiter_bits(delim if delim is not None else DELIM_DEFAULT)
            for i in decoy_flips:
                bits[i] ^= 1
            if start < at or start + LANES > at + len(training):
                raise ValueError(f'port {self.port}: decoy at {start} outside the preamble')
            training[start - at:start - at + LANES] = bits
        sections = [(training, False)]
        if kind == 'nodelim':
            sections.append((random_bits(self.rng, LANES * data_words), True))
        else:
            # errors flips that many bits of the delimiter, to sit on either side of DELIM_THR
            bits = delimiter_bits(delim if delim is not None else DELIM_DEFAULT)
            for i in self.rng.sample(range(LANES), errors):
                bits[i] ^= 1
            for i in flips:
                bits[i] ^= 1
            sections.append((bits, False))
            payload = random_bits(self.rng, LANES * length)
            # the payload may end with given bits, such as part of the delimiter
            if tail:
                payload[-len(tail):] = list(tail)
            sections.append((payload, True))
        end = render(self.x, at, sections, line, self.rng)
        # a pattern replaces the preamble samples, lane by lane
        if pattern is not None:
            for n in range(at, at + len(training)):
                self.x[n] = pattern[n % LANES]

        first_word = at // LANES
        payload_word = (at + LANES * (preamble + 1)) // LANES
        if window is None:
            if prev is not None and first_word - prev['end_sample'] // LANES < SILENT_LEAD + 6:
                if prev['kind'] == 'nodelim' or prev['length'] < 12:
                    raise ValueError(f'port {self.port}: no room for the window of burst at {at}')
                window = prev['payload_word'] + WINDOW_EARLY + 1
            else:
                window = first_word - SILENT_LEAD
        grant_id = len(self.grants)
        self.grants.append(Grant(self.port, grant_id, onu, length, window, offer, self.segment))
        info = {'onu': onu, 'length': length, 'start_sample': at, 'end_sample': end, 'kind': kind,
                'payload_word': payload_word, 'segment': self.segment, 'group': group, 'grant_id': grant_id,
                'window': window}
        self.bursts.append(info)
        return info

    def phantom(self, onu, length, window, offer=0):
        # a grant whose burst never arrives, dropped by a reset before its window opens
        self.grants.append(Grant(self.port, len(self.grants), onu, length, window, offer, self.segment))

    def cut(self, word):
        # silence from the given word on, for a receive or core reset in mid-burst
        for n in range(word * LANES, len(self.x)):
            self.x[n] = 0
        self.segment += 1


class Case:
    def __init__(self, name, words, seed, load=0xFFFFFE00):
        self.name = name
        self.words = words
        self.seed = seed
        self.load = load
        self.ports = [PortPlan(p, self) for p in range(PORTS)]
        self.actions = []
        self.window = (0, 0)
        self.end_word = words - 40

    def act(self, word, op, **fields):
        entry = {'word': word, 'op': op}
        entry.update(fields)
        self.actions.append(entry)

    def bench(self, word, code, port=0, a=0, b=0, c=0):
        self.act(word, 'bench', code=code, port=port, a=a, b=b, c=c)

    def read(self, word, addr, value, mask=ALL_ONES, resp=RESP_OKAY, size=0):
        self.actions.append(ahb_read(word, addr, value, mask, resp, size))

    def write(self, word, addr, value, resp=RESP_OKAY, size=0):
        self.actions.append(ahb_write(word, addr, value, resp, size))

    def load_on_report(self, word, group, value):
        self.bench(word, OP_LOAD_ON_REPORT, a=value, c=group)

    def pon_read(self, word):
        self.bench(word, OP_PON_READ, a=REG_PON_TIME)

    def ctx_read(self, word, port, onu, tag=None, clear=None):
        self.act(word, 'host_read', port=port, onu=onu, tag=tag, clear=clear)

    def counters(self, word, tag=None, ports=range(PORTS), which='ab'):
        self.act(word, 'counters', tag=tag, ports=list(ports), which=which)

    def clear(self, word, port, which, data, resp=RESP_OKAY):
        self.act(word, 'clear', port=port, which=which, data=data, resp=resp)

    def core_pulse(self, word, cycles, load=None):
        # the bench holds core_rst_n low for exactly that many clk_core cycles and releases it itself
        self.act(word, 'core_reset', cycles=cycles, load=load)
        self.act(word + 3 + cycles // 2, 'core_release', load=load, pulse=True)

    def rx_pulse(self, word, port, cycles):
        self.act(word, 'rx_reset', port=port, cycles=cycles)
        self.act(word + 2 + cycles, 'rx_release', port=port, pulse=True)

    def invalidate(self, word, port, onu):
        self.act(word, 'invalidate', port=port, onu=onu)

    def config(self, word, delim, acq):
        self.act(word, 'config', delim=delim, acq=acq)


def ahb_write(word, addr, value, resp=RESP_OKAY, size=0, timed=False):
    # size selects 0: word, 1: byte, 2: halfword, 3: doubleword
    return dict(op='bench', word=word, code=OP_WRITE, port=resp | (size << 2), a=addr, b=value, c=0, timed=timed)


def ahb_read(word, addr, value=0, mask=ALL_ONES, resp=RESP_OKAY, size=0):
    return dict(op='bench', word=word, code=OP_READ, port=resp | (size << 2), a=addr, b=value & mask, c=mask)


def clear_write(word, clear):
    base = REG_COUNT_A if clear['which'] == 'a' else REG_COUNT_B
    return ahb_write(word, base + 4 * clear['port'], clear['data'], clear.get('resp', RESP_OKAY))


def host_delayed(actions, delay):
    shifted = []
    for act in actions:
        act = dict(act)
        if act['op'] in ('host_read', 'counters', 'invalidate', 'clear'):
            act['word'] += delay
        shifted.append(act)
    return shifted


def simulate(case):
    samples = [plan.x for plan in case.ports]
    grants = [plan.grants for plan in case.ports]
    results = []
    for index, timing in enumerate(VARIANTS):
        delay = (4, 2, 30, 16)[index]
        model_actions = [a for a in case.actions if a['op'] != 'bench']
        system = System(samples, grants, host_delayed(model_actions, delay), timing)
        results.append(system.run(case.words))
    return results


def report_key(r):
    return (r.onu, r.flags, r.acq, r.margin, r.stamp_word, r.state_valid,
            r.state.pack() if r.state else None, r.stats.pack(), r.grant_id)


def host_key(h):
    if 'count_a' in h:
        return (tuple(h['count_a'].items()), tuple(h['count_b'].items()))
    return (h['valid'], h['state'].pack() if h['state'] else None, h['stats'].pack() if h['stats'] else None)


def merge_variants(case, results):
    """Compare the timing variants and build the per-word expectation with its masks."""
    base = results[0]
    expect = []
    for p in range(PORTS):
        rows = []
        busy = [any(case.ports[p].x[k * LANES:(k + 1) * LANES]) for k in range(case.words)]
        for k in range(case.words):
            outs = [r.out[p][k] for r in results]
            if any(o is None for o in outs):
                rows.append(None)
                continue
            datas = {o[0] for o in outs}
            tags = {o[1] for o in outs}
            if len(datas) != 1:
                raise ValueError(f'{case.name}: port {p} word {k}: data depends on timing: {datas}')
            data = outs[0][0]
            either = False
            if len(tags) != 1:
                # a word of silent samples may still carry the equalizer's tail of the payload before
                kinds_ok = all((t >> 5) in (KIND_IDLE, KIND_PREAMBLE) and (t & 31) == 0 for t in tags)
                if not kinds_ok or (data != ALL_ONES and busy[k]):
                    raise ValueError(f'{case.name}: port {p} word {k}: tag depends on timing: {tags}')
                either = True
            rows.append([data, outs[0][1], either])
        expect.append(rows)

    # silent words from a window's earliest opening to the next burst's first sample
    for p, plan in enumerate(case.ports):
        busy = [any(plan.x[k * LANES:(k + 1) * LANES]) for k in range(case.words)]
        for g in plan.grants:
            k = max(g.window - WINDOW_EARLY, 0)
            while k < case.words and not busy[k]:
                row = expect[p][k]
                if row is not None and row[0] == ALL_ONES and (row[1] >> 5) in (KIND_IDLE, KIND_PREAMBLE):
                    row[2] = True
                k += 1

    for p in range(PORTS):
        keys = [[report_key(r) for r in res.reports[p]] for res in results]
        for other in keys[1:]:
            if other != keys[0]:
                for a, b in zip(keys[0], other):
                    if a != b:
                        raise ValueError(f'{case.name}: port {p}: report depends on timing: {a} / {b}')
                raise ValueError(f'{case.name}: port {p}: report count depends on timing')
    for i, h in enumerate(base.host):
        for res in results[1:]:
            if host_key(res.host[i]) != host_key(h):
                raise ValueError(f'{case.name}: host access {i} ({h.get("tag")}) depends on timing: '
                                 f'{host_key(h)} / {host_key(res.host[i])}')
    return expect


def acceptance_checks(case, results):
    """Grants that wait on a full queue when a burst start frees the pending slot, in every variant, each with the
    last payload word before that start; the bench times their transfer from the start it sees in the tags."""
    nearby = [a for a in case.actions if a['op'] in ('host_read', 'invalidate', 'core_reset', 'core_release',
                                                     'rx_reset', 'rx_release')]
    checks = []
    for p, plan in enumerate(case.ports):
        found = [res.acceptance(p) for res in results]
        chosen = {}
        for waiting, (freeing, end, _, _) in found[0].items():
            if any(waiting not in f or f[waiting][:2] != (freeing, end) for f in found[1:]):
                continue
            # every older report is taken well before the slot frees
            if any(f[waiting][2] is None or f[waiting][2] > end - 4 for f in found):
                continue
            # no host command or reset near it, which would make the top read the head seed again or drop it
            last_start = max(f[waiting][3] for f in found)
            if any(end - 60 < a['word'] < last_start + 30 and a.get('port', p) == p for a in nearby):
                continue
            # the write-back of the burst that has just ended must not hit the head seed either
            if plan.grants[freeing + 1].onu == plan.grants[freeing - 1].onu:
                continue
            chosen[waiting] = end
        checks.append(chosen)
    return checks


def judged_rows(case, expect):
    """Words compared in order: from each segment's first non-silent word to its cut."""
    cuts = [[] for _ in range(PORTS)]
    for act in case.actions:
        if act['op'] == 'core_reset':
            for p in range(PORTS):
                cuts[p].append(act['word'])
        elif act['op'] == 'rx_reset':
            cuts[act['port']].append(act['word'])
    table = []
    for p in range(PORTS):
        rows = []
        anchored = False
        cut_iter = sorted(cuts[p])
        for k in range(case.words):
            row = expect[p][k]
            judged = False
            anchor = False
            if row is None:
                anchored = False
            elif any(k >= c - 24 and k < c + 1 for c in cut_iter):
                anchored = False
            else:
                if not anchored and row[0] != ALL_ONES:
                    anchored = True
                    anchor = True
                judged = anchored
            in_window = case.window[0] <= k < case.window[1]
            if in_window and not judged:
                raise ValueError(f'{case.name}: port {p} word {k} is in the window but not judged')
            data, tag, either = row if row is not None else (0, 0, False)
            rows.append((data, tag, either, anchor, judged, in_window))
        table.append(rows)
    return table


def host_expectations(case, base):
    """Turn the model's host reads into bench accesses."""
    lookup = {}
    for h in base.host:
        lookup.setdefault((h['word'], h.get('tag')), h)
    actions = []
    for act in case.actions:
        if act['op'] == 'bench':
            actions.append(act)
            continue
        word = act['word']
        if act['op'] == 'invalidate':
            actions.append(ahb_write(word, REG_CTX_CMD, act['onu'] | (act['port'] << 8) | (1 << 16), timed=True))
        elif act['op'] == 'config':
            actions.append(ahb_write(word, REG_DELIM, act['delim'], timed=True))
            actions.append(ahb_write(word, REG_ACQ, act['acq']))
        elif act['op'] == 'host_read':
            h = next(x for x in base.host if x.get('tag') == act.get('tag') and x['port'] == act['port']
                     and x['onu'] == act['onu'] and x['word'] >= word)
            actions.append(ahb_write(word, REG_CTX_CMD, act['onu'] | (act['port'] << 8) | (1 << 17), timed=True))
            # a clear in the first cycle after the command's response, while the read may still be pending
            if act.get('clear') is not None:
                actions.append(clear_write(word, act['clear']))
            # poll until bit 0 clears, then check the valid bit of the same read
            valid = 2 if h['valid'] else 0
            actions.append(dict(op='bench', word=word, code=OP_POLL, port=0, a=REG_CTX_STATUS, b=valid << 16,
                                c=(2 << 16) | 1))
            state = h['state'].pack() if h['state'] is not None else None
            stats = h['stats'].pack() if h['stats'] is not None else None
            for i in range(4):
                half = state if i < 2 else stats
                if half is None:
                    value, mask = 0, 0
                else:
                    value, mask = (half >> (32 * (i & 1))) & ALL_ONES, ALL_ONES
                actions.append(ahb_read(word, REG_CTX_DATA + 4 * i, value, mask))
        elif act['op'] == 'counters':
            h = next(x for x in base.host if 'count_a' in x and x.get('tag') == act.get('tag'))
            for p in act.get('ports', range(PORTS)):
                if 'a' in act.get('which', 'ab'):
                    actions.append(ahb_read(word, REG_COUNT_A + 4 * p, h['count_a'][p]))
                if 'b' in act.get('which', 'ab'):
                    actions.append(ahb_read(word, REG_COUNT_B + 4 * p, h['count_b'][p]))
        elif act['op'] == 'clear':
            actions.append(clear_write(word, act))
        elif act['op'] == 'core_reset' and act.get('cycles'):
            load = act.get('load')
            actions.append(dict(op='bench', word=word, code=OP_CORE_PULSE, a=act['cycles'], b=load or 0,
                                c=0 if load is None else 1, timed=True))
        elif act['op'] == 'core_reset':
            actions.append(dict(op='bench', word=word, code=OP_CORE_RST, timed=True))
        elif act['op'] == 'core_release' and not act.get('pulse'):
            load = act.get('load')
            actions.append(dict(op='bench', word=word, code=OP_CORE_REL, a=load or 0, c=0 if load is None else 1,
                                timed=True))
        elif act['op'] == 'rx_reset' and act.get('cycles'):
            actions.append(dict(op='bench', word=word, code=OP_RX_PULSE, port=act['port'], a=act['cycles'],
                                timed=True))
        elif act['op'] == 'rx_reset':
            actions.append(dict(op='bench', word=word, code=OP_RX_RST, port=act['port'], timed=True))
        elif act['op'] == 'rx_release' and not act.get('pulse'):
            actions.append(dict(op='bench', word=word, code=OP_RX_REL, port=act['port'], timed=True))
    actions.append(dict(op='bench', word=case.end_word, code=OP_END))
    order = {id(a): i for i, a in enumerate(actions)}
    actions.sort(key=lambda a: (a['word'], order[id(a)]))
    check_schedule(case, actions)
    return actions


# upper bounds of the bench's own time for each operation, in receive words
DURATION = {OP_CORE_RST: 4, OP_CORE_REL: 1, OP_RX_RST: 4, OP_RX_REL: 3, OP_HRST: 2, OP_HREL: 2, OP_CORE_PULSE: 9,
            OP_RX_PULSE: 15,
            OP_WRITE: 9, OP_READ: 9, OP_POLL: 36, OP_PON_READ: 9, OP_LOAD: 2, OP_LOAD_ON_REPORT: 0, OP_HOLD_END: 0,
            OP_MEET: 0, OP_FLOOD: 0, OP_END: 0}


# words that a host access takes when accesses follow back to back
ACCESS_WORDS = 12


def check_schedule(case, actions):
    # accesses that the model times must start on time, so nothing may still be running before them
    busy = 0
    for a in actions:
        start = max(a['word'], busy)
        if a.get('timed') and start > a['word'] + 1:
            raise ValueError(f'{case.name}: operation {a["code"]:#x} at word {a["word"]} starts late at {start}: '
                             f'{[(b["word"], hex(b["code"])) for b in actions if a["word"] - 100 < b["word"] <= a["word"]]}')
        busy = start + DURATION[a['code']]
    if busy > max(case.words, case.end_word) + 400:
        raise ValueError(f'{case.name}: operations run to word {busy}')


def write_case(case, root):
    results = simulate(case)
    expect = merge_variants(case, results)
    table = judged_rows(case, expect)
    checks = acceptance_checks(case, results)
    base = results[0]
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith('.hex'):
            os.remove(os.path.join(folder, name))

    for p, plan in enumerate(case.ports):
        # silent words are left out, since the bench clears its memory first
        with open(os.path.join(folder, f'samples_p{p}.hex'), 'w') as f:
            skipped = True
            for k in range(case.words):
                word = 0
                for lane in range(LANES):
                    word |= (plan.x[k * LANES + lane] & 63) << (6 * lane)
                if word == 0:
                    skipped = True
                    continue
                if skipped:
                    f.write(f'@{k:x}\n')
                    skipped = False
                f.write(f'{word:048x}\n')
        with open(os.path.join(folder, f'expect_p{p}.hex'), 'w') as f:
            for data, tag, either, anchor, judged, in_window in table[p]:
                flags = int(either) | (int(anchor) << 1) | (int(judged) << 2) | (int(in_window) << 3)
                f.write(f'{(flags << 40) | (tag << 32) | data:011x}\n')
        with open(os.path.join(folder, f'grants_p{p}.hex'), 'w') as f:
            for g in plan.grants:
                line = (g.segment << 80) | (g.offer << 60) | (g.window << 40) | (g.onu << 16) | g.length
                if g.grant_id in checks[p]:
                    line |= (checks[p][g.grant_id] << 89) | (1 << 88)
                f.write(f'{line:028x}\n')
        groups = {b['grant_id']: b['group'] for b in plan.bursts}
        with open(os.path.join(folder, f'reports_p{p}.hex'), 'w') as f:
            for r in base.reports[p]:
                check = 1 if r.flags & 1 else 0
                stamp_word = max(r.stamp_word, 0)
                line = ((check << 72) | (groups.get(r.grant_id, 0) << 64) | (stamp_word << 44) | (r.margin << 28)
                        | (r.acq << 20) | (r.flags << 16) | r.onu)
                f.write(f'{line:019x}\n')

    actions = host_expectations(case, base)
    with open(os.path.join(folder, 'actions.hex'), 'w') as f:
        for a in actions:
            line = ((a['word'] << 108) | (a['code'] << 100) | (a.get('port', 0) << 96) | (a.get('a', 0) << 64)
                    | (a.get('b', 0) << 32) | a.get('c', 0))
            f.write(f'{line:032x}\n')

    params = [case.words, len(actions), case.window[0], case.window[1],
              1 if case.load is not None else 0, case.load or 0]
    params += [len(plan.grants) for plan in case.ports]
    params += [len(base.reports[p]) for p in range(PORTS)]
    params += [case.end_word, int(any(a['code'] == OP_HOLD_END for a in actions))]
    params += [SLOT_FREE_EDGES, GRANT_TAKEN_EDGES]
    with open(os.path.join(folder, 'params.hex'), 'w') as f:
        for value in params:
            f.write(f'{value & ALL_ONES:08x}\n')
    return base, table, checks


def back_to_back(plan, onus, count, rng, first_at, lengths=(16, 48), preambles=(16, 24)):
    for i in range(count):
        length = rng.randint(*lengths)
        preamble = rng.randint(*preambles)
        onu = onus[i % len(onus)]
        if i == 0:
            plan.burst(onu, length, preamble, at=first_at)
        else:
            plan.burst(onu, length, preamble)


def late_b_pair(plan, onu, at):
    # try strong lines for the second burst until the model selects engine B with a count of 12 to 31
    rng = random.Random(plan.case.seed * 31 + plan.port)
    for _ in range(200):
        line = Line(rng.randint(24, 31), 0, rng.choice((-1, 0, 1)), 1, 16)
        lane = rng.randrange(LANES)
        trial = Case('trial', words=200, seed=plan.case.seed)
        scratch = trial.ports[plan.port]
        scratch.rng = random.Random(plan.case.seed + lane)
        scratch.burst(onu, 20, 20, at=30 * LANES + lane)
        scratch.burst(onu, 20, 36, at=(scratch.last()['end_sample'] // LANES + 30) * LANES + lane, line=line)
        grants = [[] for _ in range(PORTS)]
        grants[plan.port] = scratch.grants
        samples = [scratch.x] * PORTS
        report = System(samples, grants, [], VARIANTS[0]).run(trial.words).reports[plan.port][-1]
        if report.flags == 0b1101 and 12 <= report.acq < 32:
            plan.rng = random.Random(plan.case.seed + lane)
            first = plan.burst(onu, 20, 20, at=at + lane)
            plan.burst(onu, 20, 36, at=(first['end_sample'] // LANES + 30) * LANES + lane, line=line)
            return
    raise ValueError(f'port {plan.port}: no late lock of engine B found')


def case_workload():
    case = Case('workload', words=1400, seed=11)
    rng = random.Random(11)
    single = rng.sample(range(128), PORTS)
    for p, plan in enumerate(case.ports):
        onus = rng.sample([onu for onu in range(128) if onu != single[p]], 3)
        first = (30 + rng.randrange(8)) * LANES + rng.randrange(LANES)
        plan.burst(single[p], rng.randint(20, 40), rng.randint(16, 24), at=first)
        count = 1
        while plan.last()['end_sample'] <= (case.words - 260) * LANES:
            length = 600 if p == 3 and count == 4 else rng.randint(20, 60)
            plan.burst(rng.choice(onus), length, rng.randint(16, 24), errors=2 if count % 4 == 2 else 0)
            count += 1
    case.window = (100, 1100)
    # contexts read during traffic, while the other ONUs' seeds are read
    for p in range(PORTS):
        case.ctx_read(560 + 85 * p, p, single[p], tag=f'single{p}')
    case.counters(case.words - 60, tag='final')
    case.end_word = case.words - 40
    return case


def nibble_flips(rng, nibble, count):
    return [4 * nibble + i for i in rng.sample(range(4), count)]


def case_offsets():
    case = Case('offsets', words=1340, seed=23)
    rng = random.Random(23)
    for p, plan in enumerate(case.ports):
        # every offset once; the two errors of a delimiter share a nibble but not a pair, and the four decoys of
        # each preamble, which must not hit, take every offset and odd nibble once over the port's bursts
        for j in range(LANES):
            offset = (4 * p + j) % LANES
            nibble = rng.randrange(7)
            flips = [4 * nibble + rng.randrange(2), 4 * nibble + 2 + rng.randrange(2)]
            preamble = rng.randint(16, 18)
            if j == 0:
                at = 40 * LANES + offset
            else:
                end = plan.last()['end_sample']
                at = end + 64 + ((offset - (end + 64)) % LANES)
            first = at // LANES
            decoys = []
            for d in range(4):
                odd = 2 * d + 1
                other = rng.choice([n for n in range(8) if n != odd])
                decoy_flips = nibble_flips(rng, odd, 2) + nibble_flips(rng, other, 1)
                decoys.append(((first + 1 + 3 * d) * LANES + (j + 8 * d) % LANES, decoy_flips))
            plan.burst(rng.randrange(128), rng.randint(13, 16), preamble, at=at, flips=flips, decoys=decoys)
        # a one-word payload, then silence before the next window
        end = plan.last()['end_sample']
        at = (end // LANES + 32) * LANES + (p * 5) % LANES
        plan.burst(rng.randrange(128), 1, 16, at=at)
        end = plan.last()['end_sample']
        at = (end // LANES + 30) * LANES + (p * 11 + 3) % LANES
        plan.burst(rng.randrange(128), 3, 16, at=at)
    case.end_word = case.words - 40
    return case


def case_seed():
    case = Case('seed', words=1100, seed=37)
    rng = random.Random(37)
    patterns = {
        0: [5, 5, 5, 5, 5, 5],
        1: [5, 9, 5, 9, 5, 9, 5],
        2: [5, 9, 17, 5, 9, 17, 5, 9, 17],
        3: [9, 5, 9, 5, 5, 9, 9, 5],
        4: [40, 41, 40, 42, 41, 40],
        5: [5, 5, 9, 5, 17, 17, 5],
        6: [100, 101, 102, 100, 101, 100],
        7: [5, 9, 5, 17, 5],
    }
    for p, plan in enumerate(case.ports):
        onus = patterns[p]
        at = (30 + p) * LANES + rng.randrange(LANES)
        for i, onu in enumerate(onus):
            length = rng.randint(12, 40) if p != 5 else rng.randint(12, 16)
            preamble = rng.randint(16, 22)
            if i == 0:
                plan.burst(onu, length, preamble, at=at)
            else:
                plan.burst(onu, length, preamble)
    # contexts after the traffic, by host read
    word = 390
    for p, onu in ((0, 5), (1, 5), (2, 5), (3, 5), (4, 40), (5, 17), (6, 100), (7, 5)):
        case.ctx_read(word, p, onu, tag=f'end{p}_{onu}')
        word += 85
    case.end_word = case.words - 40
    return case


def case_fresh():
    # lines of the invalidated ONUs are drawn again where a lost flag would not show
    attempts = {}
    for _ in range(8):
        case, hidden = fresh_attempt(attempts)
        if not hidden:
            return case
        for key in hidden:
            attempts[key] = attempts.get(key, 0) + 1
    raise ValueError(f'fresh: a lost flag shows on no line of {hidden}')


def fresh_attempt(attempts):
    case = Case('fresh', words=3600, seed=41)
    rng = random.Random(41)
    # port 0: X written, then invalidated while X runs, X is pending and X is queued
    plan = case.ports[0]
    plan.burst(3, 30, 20, at=30 * LANES + 5)
    plan.burst(7, 40, 20)
    b0 = plan.burst(3, 60, 20)
    plan.burst(3, 30, 18)
    plan.burst(3, 30, 18)
    plan.burst(8, 30, 18)
    plan.burst(3, 30, 18)
    plan.burst(8, 30, 18)
    plan.burst(3, 30, 18)
    case.invalidate(b0['payload_word'] + 20, 0, 3)
    case.ctx_read(b0['end_sample'] // LANES + 30, 0, 3, tag='after_b0')
    # port 1: invalidate of an idle ONU between two of its bursts
    plan = case.ports[1]
    plan.burst(3, 30, 18, at=30 * LANES + 17)
    plan.burst(3, 30, 18)
    last = plan.last()
    case.invalidate(last['end_sample'] // LANES + 30, 1, 3)
    plan.burst(3, 30, 18, at=(last['end_sample'] // LANES + 90) * LANES + 9)
    plan.burst(3, 30, 18)
    # port 2: invalidate of an ONU whose next seed waits in the grant queue
    plan = case.ports[2]
    plan.burst(60, 24, 18, at=34 * LANES)
    plan.burst(61, 24, 18)
    plan.burst(62, 24, 18)
    last = plan.last()
    case.invalidate(last['end_sample'] // LANES + 8, 2, 60)
    plan.burst(63, 24, 18, at=(last['end_sample'] // LANES + 70) * LANES + 21)
    plan.burst(60, 24, 18)
    plan.burst(60, 24, 18)
    # other ports: grants of never-written ONUs only, every ONU once
    for p in range(3, PORTS):
        plan = case.ports[p]
        onus = rng.sample(range(128), 10)
        back_to_back(plan, onus, 10, rng, (30 + p) * LANES + rng.randrange(LANES), lengths=(16, 40))
    word = 620
    for p, onu in ((0, 3), (1, 3), (2, 60)):
        case.ctx_read(word, p, onu, tag=f'end{p}_{onu}')
        word += 85
    case.counters(word, tag='final', ports=range(4))

    # every ONU of one group of sixteen, and the eighth ONU of every other group, invalidated while a burst of it
    # runs, then granted again right behind it
    sweep = {0: 6, 3: 2, 5: 4, 7: 0}
    onus = {p: [16 * group + m for m in range(16)] + [16 * g + 7 for g in range(8) if g != group]
            for p, group in sweep.items()}
    for p in onus:
        rng.shuffle(onus[p])
    end, hidden = invalidate_sweep(case, word + 60, word + 100, onus, rng, attempts)
    case.words = end + 80
    case.end_word = case.words - 40
    # port 1 is quiet by then; the bench takes ONUs from 10 up for its own grants
    case.bench(case.end_word, OP_MEET, port=1, a=10)
    return case, hidden


def invalidate_sweep(case, start, bus, onus, rng, attempts):
    """On each port, a burst of ONU u that is invalidated once the burst runs, and a second burst of u right behind
    it, granted only after the invalidate. The second seed must carry seed_inval, so that the partition does not
    reuse the first burst. Returns the word after the last burst and the ONUs on which a lost flag would not show."""
    seconds = {p: [] for p in onus}
    cursor = {p: None for p in onus}
    order = [(p, v[i]) for i in range(max(len(v) for v in onus.values())) for p, v in onus.items() if i < len(v)]
    for p, onu in order:
        plan = case.ports[p]
        # pre- and post-cursors that keep a cold engine from the shortest lock, so that a reused state shows
        draw = random.Random(case.seed * 1000003 + 1000 * p + onu + 100000 * attempts.get((p, onu), 0))
        line = Line(draw.randint(17, 23), draw.choice((-2, -1, 1, 2)), draw.choice((-3, -2, 2, 3)), 1, 12)
        if cursor[p] is None:
            first = plan.burst(onu, 40, 18, at=(start + 5 * p) * LANES + rng.randrange(LANES), line=line)
        else:
            first = plan.burst(onu, 40, 18, line=line)
        # the invalidate takes the next free bus slot once the first burst has started in every timing
        inval = max(bus, first['start_sample'] // LANES + 2)
        bus = inval + ACCESS_WORDS
        case.invalidate(inval, p, onu)
        offer = inval + 24
        at = max(first['end_sample'] + 64, (offer + 34) * LANES + rng.randrange(LANES))
        second = plan.burst(onu, rng.randint(12, 24), 18, at=at, offer=offer, line=line)
        seconds[p].append(second['grant_id'])
        cursor[p] = second['end_sample']
    hidden = flags_hidden(case, seconds, {p: set(v) for p, v in onus.items()})
    return max(cursor.values()) // LANES + 40, hidden


def flags_hidden(case, seconds, onus):
    """Second bursts whose report at the pins stays the same when the seed comes without seed_inval."""
    samples = [plan.x for plan in case.ports]
    grants = [plan.grants for plan in case.ports]
    actions = [a for a in case.actions if a['op'] != 'bench']
    good = System(samples, grants, actions, VARIANTS[0]).run(case.words)
    lost = System(samples, grants, actions, VARIANTS[0], lost_flags=onus).run(case.words)
    hidden = []
    for p, ids in seconds.items():
        for grant_id in ids:
            mine = [r for r in good.reports[p] if r.grant_id == grant_id]
            other = [r for r in lost.reports[p] if r.grant_id == grant_id]
            if not mine or not other:
                raise ValueError(f'{case.name}: port {p}: grant {grant_id} not reported')
            a, b = mine[0], other[0]
            if a.engine_a_seeded:
                raise ValueError(f'{case.name}: port {p}: grant {grant_id} reuses a burst after the invalidate')
            if (a.flags, a.acq, a.margin) == (b.flags, b.acq, b.margin):
                hidden.append((p, a.onu))
    return hidden


def case_nodelim():
    case = Case('nodelim', words=3200, seed=53)
    rng = random.Random(53)
    # port 0: ONU 20 never written; no delimiter, then again by SRAM and by the partition
    plan = case.ports[0]
    plan.burst(20, 30, 16, at=30 * LANES + 3, kind='nodelim', data_words=16)
    end = plan.last()['end_sample'] // LANES
    plan.burst(20, 30, 18, at=(end + 90) * LANES + 11)
    plan.burst(21, 30, 18)
    plan.burst(22, 30, 18)
    plan.burst(23, 30, 18)
    plan.burst(20, 30, 18)
    # port 1: ONU 30 valid first, then a burst with neither engine locked, then again
    plan = case.ports[1]
    plan.burst(30, 30, 20, at=30 * LANES + 19)
    plan.burst(31, 30, 20)
    plan.burst(30, 20, 2, at=200 * LANES + 7)
    last = plan.last()
    plan.burst(30, 30, 20, at=(last['end_sample'] // LANES + 60) * LANES + 7)
    plan.burst(31, 30, 20)
    # port 2: never-written ONU with neither engine locked, then its next bursts
    plan = case.ports[2]
    plan.burst(40, 20, 2, at=32 * LANES + 28)
    last = plan.last()
    plan.burst(41, 30, 18, at=(last['end_sample'] // LANES + 30) * LANES + 1)
    plan.burst(42, 30, 18)
    plan.burst(43, 30, 18)
    plan.burst(40, 30, 18)
    # port 3: no delimiter right after a payload, then the same ONU at once
    plan = case.ports[3]
    plan.burst(50, 30, 20, at=30 * LANES + 12)
    plan.burst(50, 30, 16, kind='nodelim', data_words=12)
    last = plan.last()
    plan.burst(50, 30, 20, at=(last['end_sample'] // LANES + 60) * LANES + 12)
    plan.burst(51, 30, 20)
    # port 4: three delimiter errors, one more than DELIM_THR, right after a payload
    plan = case.ports[4]
    plan.burst(60, 30, 20, at=34 * LANES + 9)
    plan.burst(61, 20, 16, errors=3)
    last = plan.last()
    plan.burst(61, 30, 20, at=(last['end_sample'] // LANES + 70) * LANES + 9)
    plan.burst(60, 30, 20, errors=2)
    # other ports: strong lines and long preambles, so that lock comes late
    for p in range(5, PORTS):
        plan = case.ports[p]
        at = (30 + p) * LANES + rng.randrange(LANES)
        for i in range(4):
            line = Line(rng.randint(24, 31), 0, rng.choice((-1, 0, 1)), 1, 16)
            onu = rng.randrange(128)
            plan.burst(onu, rng.randint(16, 30), 36, at=at, line=line)
            at = plan.last()['end_sample'] + 30 * LANES

    # every port: a seeded engine A that does not lock while engine B locks late
    for p, plan in enumerate(case.ports):
        late_b_pair(plan, 90 + p, (plan.last()['end_sample'] // LANES + 40) * LANES)

    case.ctx_read(case.ports[2].bursts[0]['end_sample'] // LANES + 22, 2, 40, tag='nolock_fresh')
    case.ctx_read(case.ports[0].bursts[0]['end_sample'] // LANES + 98, 0, 20, tag='nodelim_fresh')
    case.ctx_read(case.ports[1].bursts[2]['end_sample'] // LANES + 25, 1, 30, tag='nolock_valid')
    word = 520
    for p, onu in ((0, 20), (1, 30), (2, 40), (3, 50)):
        case.ctx_read(word, p, onu, tag=f'end{p}_{onu}')
        word += 85
    case.counters(word, tag='final', ports=range(4))

    # the bench reads the counters one after the other, so no new report may land before the last one
    end = nodelim_tails(case, max(quiet_after(case, 30), word + 8 * ACCESS_WORDS), rng)
    end = max_acq_lowered(case, end)
    case.words = end + 60
    case.end_word = case.words - 40
    return case


# (boundary offset of the burst before, bits of the delimiter that end its payload): each payload's end meets the
# guard's silence so that some offset of the next burst's first word of acquisition compares within DELIM_THR
PAYLOAD_TAILS = [(0, 32), (0, 31), (0, 30), (0, 28), (0, 27), (31, 31), (29, 29), (30, 27)]


def nodelim_tails(case, start, rng):
    """Per port: a payload that ends with the delimiter or part of it, then a burst at the guard time; a grant whose
    burst never comes, then the next ONU's burst where the schedule puts it; on ports 0 and 4 five bursts of one ONU
    without a delimiter, each followed by two other ONUs, then a read of its context."""
    for p, plan in enumerate(case.ports):
        offset, bits = PAYLOAD_TAILS[p]
        first = start + 3 * p
        if p in (0, 4):
            # the seed of every burst of ONU 104 comes from SRAM; the next window opens once its acquisition is over
            at = first
            for _ in range(5):
                alone = plan.burst(104, 16, 16, at=at * LANES + rng.randrange(LANES), kind='nodelim', data_words=8)
                begin = alone['start_sample'] // LANES
                plan.burst(105, 16, 16, at=(begin + 68) * LANES + rng.randrange(LANES), window=begin + 48)
                plan.burst(106, rng.randint(12, 20), 16)
                at = plan.last()['end_sample'] // LANES + 30
            first = at
        plan.burst(100, rng.randint(12, 20), 16, at=first * LANES + offset, tail=delimiter_bits()[:bits])
        plan.burst(101, rng.randint(12, 20), 16)

        # ONU 102 stays silent; 103's window opens where 102's payload would begin, which ends that acquisition,
        # and 103's preamble follows at the guard time after 102's payload. the model opens a window up to nine words
        # late, so the preamble must not come sooner than that, which needs a length of 8 or more
        window = plan.last()['end_sample'] // LANES + 30
        length = rng.randint(8, 12)
        payload = window + 4 + 16 + 1
        plan.phantom(102, length, window)
        plan.burst(103, rng.randint(12, 20), 16, at=(payload + length + 1) * LANES + rng.randrange(LANES),
                   window=payload)
    # the silent ONU's context on two ports while ports 0 and 4 still run
    word = max(case.ports[p].last()['end_sample'] for p in (1, 5)) // LANES + 20
    for p in (1, 5):
        case.ctx_read(word, p, 102, tag=f'silent{p}')
        word += 85
    word = max(word, quiet_after(case, 20))
    for p in (0, 4):
        case.ctx_read(word, p, 104, tag=f'alone{p}')
        word += 85
    case.counters(word, tag='tails')
    return word + ACCESS_WORDS * 2 * PORTS


def max_acq_lowered(case, start):
    """A grant whose burst never comes on every port, with MAX_ACQ of 200 lowered to 18 some 40 words into its
    acquisition. The counters are read after 230 words, when the old or the new limit has ended it, but an
    acquisition that runs on to 274 words has not."""
    long = 2 | (4 << 4) | (4 << 8) | (200 << 16)
    short = 2 | (4 << 4) | (4 << 8) | (18 << 16)
    case.config(start, DELIM_DEFAULT, long)
    window = start + 30
    for plan in case.ports:
        plan.phantom(107, 8, window, offer=start + 10)
    case.config(window + 40, DELIM_DEFAULT, short)
    case.counters(window + 230, tag='max_acq', which='b')
    case.config(window + 330, DELIM_DEFAULT, ACQ_DEFAULT)
    for plan in case.ports:
        plan.burst(108, 16, 16, at=(window + 370 + plan.port) * LANES + 7, offer=window + 340)
    return quiet_after(case, 20)


def traffic_through(plan, word, onus, rng, tail=60):
    """Back-to-back bursts, then a long burst whose payload holds the given word well after the
    previous report has left."""
    while True:
        prev = plan.last()
        if prev is None or prev['end_sample'] // LANES >= word - 70:
            break
        plan.burst(rng.choice(onus), rng.randint(20, 40), rng.randint(16, 20))
    prev = plan.last()
    start = prev['end_sample'] // LANES
    plan.burst(rng.choice(onus), word - start + tail, rng.randint(16, 20))


def case_resets():
    case = Case('resets', words=5200, seed=61)
    rng = random.Random(61)
    onus = [[rng.randrange(128) for _ in range(3)] for _ in range(PORTS)]
    for p, plan in enumerate(case.ports):
        plan.burst(onus[p][0], rng.randint(20, 40), 18, at=(30 + p) * LANES + rng.randrange(LANES))

    # each receive reset alone in mid-payload; queued grants are dropped
    for p in range(PORTS):
        plan = case.ports[p]
        cut = 170 + 100 * p
        traffic_through(plan, cut, onus[p], rng)
        plan.phantom(onus[p][1], 20, cut + 60)
        plan.phantom(onus[p][2], 20, cut + 120)
        case.act(cut, 'rx_reset', port=p)
        if p < PORTS - 1:
            case.read(cut + 10, REG_STATUS, 0, mask=1 << p)
            release = cut + 20
        else:
            # the configuration is written again while the port is in reset, so that its slice holds the offer
            # until the port is back
            case.config(cut + 4, DELIM_DEFAULT, ACQ_DEFAULT)
            case.read(cut + 24, REG_STATUS, 0, mask=1 << p)
            release = cut + 40
        case.act(release, 'rx_release', port=p)
        # a clear in the first cycle after the release, of one half or both
        case.clear(release, p, 'a', (0x00000001, 0x00010000, 0x00010001)[p % 3])
        case.counters(release, tag=f'rx_release{p}', ports=[p], which='a')
        plan.cut(cut)
        plan.burst(onus[p][0], 30, 18, at=(cut + 60) * LANES + rng.randrange(LANES), offer=cut + 20)
        plan.burst(onus[p][1], 30, 18)

    # core reset in mid-payload on every port
    core = 1080
    for p in range(PORTS):
        traffic_through(case.ports[p], core, onus[p], rng)
        case.ports[p].phantom(onus[p][1], 20, core + 80)
    case.counters(core - 50, tag='before_core', ports=range(2))
    case.act(core, 'core_reset')
    case.read(core + 5, REG_ID, 0, resp=RESP_ERROR)
    case.act(core + 16, 'core_release')
    case.read(core + 16, REG_ID, 0x424D5258, resp=RESP_EITHER)
    case.read(core + 24, REG_ID, 0x424D5258)
    for p in range(PORTS):
        plan = case.ports[p]
        plan.cut(core)
        # ONUs written before the reset start cold again
        at = (core + 70 + p) * LANES + rng.randrange(LANES)
        plan.burst(onus[p][0], rng.randint(20, 40), 18, at=at, offer=core + 16)
        for i in range(4):
            plan.burst(onus[p][(i + 1) % 3], rng.randint(20, 40), rng.randint(16, 20))
    case.ctx_read(core + 34, 0, onus[0][0], tag='after_core')
    case.counters(core + 200, tag='after_core', ports=range(2))

    # hresetn alone in mid-traffic, then an access in its first cycle
    hreset = core + 330
    case.bench(hreset, OP_HRST)
    case.bench(hreset + 6, OP_HREL)
    case.clear(hreset + 6, 2, 'a', 0x00010001)
    case.read(hreset + 6, REG_DELIM, DELIM_DEFAULT)
    case.read(hreset + 6, REG_ACQ, ACQ_DEFAULT)
    case.counters(hreset + 6, tag='hreset', ports=[2], which='a')

    # a new configuration written while ports 3 and 6 are in reset, so that their slices hold the first write's
    # word on offer when the second arrives, and again when rx_active rises. that word still carries a MAX_ACQ of 1,
    # which would end at once a burst that starts on it, and each held port is granted from its release with its
    # window open, so that its first burst starts as early as the interface allows
    quiet = max(quiet_after(case, 30), hreset + 60)
    short = 2 | (4 << 4) | (4 << 8) | (1 << 16)
    case.config(quiet, DELIM_DEFAULT, short)
    delim = 0x4E1D3B69
    acq = 0 | (6 << 4) | (6 << 8) | (48 << 16)
    held = (3, 6)
    for i, p in enumerate(held):
        case.act(quiet + 30 + 5 * i, 'rx_reset', port=p)
        case.ports[p].cut(quiet + 30 + 5 * i)
    case.config(quiet + 40, delim, acq)
    case.read(quiet + 60, REG_STATUS, 0, mask=(1 << 3) | (1 << 6))
    for i, p in enumerate(held):
        case.act(quiet + 75 + 5 * i, 'rx_release', port=p)

    # the other ports run on the new configuration while the held ports still offer theirs; every port then has a
    # delimiter of one flipped bit, which DELIM_THR of 0 refuses
    for p, plan in enumerate(case.ports):
        if p in held:
            release = quiet + 75 + 5 * held.index(p)
            first = release + 20
            plan.burst(onus[p][0], rng.randint(20, 30), 18, at=first * LANES + rng.randrange(LANES), delim=delim,
                       window=release + 1, offer=release)
        else:
            first = quiet + 100 + 2 * p
            plan.burst(onus[p][0], rng.randint(20, 30), 18, at=first * LANES + rng.randrange(LANES), delim=delim)
        plan.burst(onus[p][1], 30, 18, delim=delim, flips=(rng.randrange(LANES),))
        plan.burst(onus[p][2], rng.randint(20, 30), 18, delim=delim, guard=30 * LANES)
        plan.burst(onus[p][0], rng.randint(20, 30), 18, delim=delim)
    case.read(quiet_after(case, 10), REG_DELIM, delim)
    case.read(quiet_after(case, 10), REG_ACQ, acq)

    # a four-cycle core reset with every port idle and a grant offered from the first cycle after the release,
    # whose window opens at the first count (the bench's own count restarts at the release, so the window word lies
    # after it)
    core = quiet_after(case, 40)
    case.core_pulse(core, 4)
    for p, plan in enumerate(case.ports):
        plan.cut(core)
        plan.burst(onus[p][2], 20, 18, at=(core + 40 + p) * LANES + rng.randrange(LANES), window=core + 8,
                   offer=core)
        plan.burst(onus[p][0], 20, 18)
    start = pulse_sweep(case, quiet_after(case, 30), rng)

    # a four-cycle core reset with a time load from the first cycle after the release, then bursts stamped with it
    core = start
    case.core_pulse(core, 4, load=0x7FFFFF00)
    case.pon_read(core + 20)
    for p, plan in enumerate(case.ports):
        plan.cut(core)
        plan.burst(onus[p][1], 20, 18, at=(core + 60 + p) * LANES + rng.randrange(LANES), offer=core)
    case.words = quiet_after(case, 60)
    case.end_word = case.words - 40
    return case


def pulse_sweep(case, start, rng):
    """Core resets of 4 to 11 clk_core cycles, then receive resets of 4 to 10 receive cycles, each while ports run
    short bursts at the guard time with grants queued. Each reset falls within a few words of a window that opens
    on an idle port (the grant's burst never comes), so that over the ports and resets its first cycle meets the
    word in which burst control takes the grant. No report is on its way to the top when a reset starts."""
    onus = (110, 111, 112, 113, 114)

    def traffic(plan, first, window):
        plan.burst(onus[0], rng.randint(12, 14), 16, at=first * LANES + rng.randrange(LANES))
        plan.burst(onus[1], rng.randint(12, 14), 16)
        if window is None:
            window = plan.last()['end_sample'] // LANES + 30
        plan.phantom(onus[2], 8, window)
        plan.phantom(onus[3], 8, window + 40)
        plan.phantom(onus[4], 8, window + 80)
        return window

    core = start + 120
    for k, cycles in enumerate(range(4, 12)):
        for p, plan in enumerate(case.ports):
            traffic(plan, core - 110 + 2 * p, core - ((3 * k + p) % 12 - 4))
        case.core_pulse(core, cycles)
        for plan in case.ports:
            plan.cut(core)
        core += 160

    begin = core - 60
    for r in range(3):
        for p, plan in enumerate(case.ports):
            window = traffic(plan, begin + 230 * r + 28 * p, None)
            reset = window + (5 * r + 3 * p) % 12 - 4
            case.rx_pulse(reset, p, 4 + (3 * r + p) % 7)
            plan.cut(reset)
    for plan in case.ports:
        plan.burst(onus[0], 16, 16, at=(begin + 690 + 28 * plan.port) * LANES + rng.randrange(LANES))
    return quiet_after(case, 30)


def quiet_after(case, gap=30):
    return max(plan.last()['end_sample'] for plan in case.ports if plan.bursts) // LANES + gap


def counter_traffic(case, start, onus, rng):
    # every counter of every port nonzero: bursts reported, with a state, without a delimiter, and one whose
    # write-back is discarded because its ONU is invalidated in mid-payload
    for p, plan in enumerate(case.ports):
        normal, other, nodelim, dropped = onus[p]
        at = (start + 12 * p) * LANES + rng.randrange(LANES)
        plan.burst(normal, 20, 18, at=at)
        plan.burst(nodelim, 30, 16, kind='nodelim', data_words=12)
        long = plan.burst(dropped, 70, 18, guard=30 * LANES)
        case.invalidate(long['payload_word'] + 20, p, dropped)
        for _ in range(1 + p % 3):
            plan.burst(other, 16, 18)


def clear_phase(case, rng, used):
    onus = [rng.sample([onu for onu in range(128) if onu not in used[p]], 4) for p in range(PORTS)]
    counter_traffic(case, quiet_after(case, 40), onus, rng)

    # one half at a time, with a write that clears nothing first; odd ports set the other bits of hwdata
    word = quiet_after(case, 30)
    for p in range(PORTS):
        for which in 'ab':
            none = 0 if (p + (which == 'b')) % 2 == 0 else 0xFFFEFFFE
            low = 0x00000001 if p % 2 == 0 else (0xFFFE0001 if which == 'a' else 0x7FFE0001)
            case.clear(word, p, which, none)
            case.counters(word + ACCESS_WORDS, tag=f'none{p}{which}', ports=[p], which=which)
            case.clear(word + 2 * ACCESS_WORDS, p, which, low)
            case.counters(word + 3 * ACCESS_WORDS, tag=f'low{p}{which}', ports=[p], which=which)
            word += 4 * ACCESS_WORDS
    case.counters(word, tag='round1')

    # refilled, then the high half or both halves
    counter_traffic(case, word + ACCESS_WORDS * 2 * PORTS + 20, onus, rng)
    word = quiet_after(case, 30)
    for p in range(PORTS):
        for which in 'ab':
            if p % 2 == 0:
                data = 0x00010000 if which == 'a' else 0x00010001
            else:
                data = 0xFFFFFFFF if which == 'a' else 0x8001FFFE
            case.clear(word, p, which, data)
            case.counters(word + ACCESS_WORDS, tag=f'high{p}{which}', ports=[p], which=which)
            word += 2 * ACCESS_WORDS
    case.counters(word, tag='round2')
    word += ACCESS_WORDS * 2 * PORTS

    # a clear right after a context read command, of the same port and of another
    case.ctx_read(word, 3, onus[3][0], tag='pending3', clear=dict(port=3, which='b', data=0x00000001))
    word += 10 * ACCESS_WORDS
    case.ctx_read(word, 2, onus[2][1], tag='pending2', clear=dict(port=6, which='a', data=0x00000001))
    word += 10 * ACCESS_WORDS
    case.counters(word, tag='pending')
    word += ACCESS_WORDS * 2 * PORTS

    # core reset: a clear during it is refused, and from its first cycle a clear may be refused until the fabric
    # side sees the release
    core = word
    case.act(core, 'core_reset')
    case.clear(core + 5, 4, 'a', 0x00010001, resp=RESP_ERROR)
    case.act(core + 20, 'core_release')
    case.clear(core + 20, 4, 'b', 0x00010001, resp=RESP_EITHER)
    case.clear(core + 20, 4, 'a', 0x00010001, resp=RESP_EITHER)
    case.counters(core + 20, tag='core_release', ports=[4])
    for p, plan in enumerate(case.ports):
        plan.cut(core)
        normal, other, nodelim, dropped = onus[p]
        plan.burst(normal, 20, 18, at=(core + 70 + p) * LANES + rng.randrange(LANES), offer=core + 20)
        plan.burst(nodelim, 30, 16, kind='nodelim', data_words=12)
    # a burst without a delimiter reports only at the end of MAX_ACQ words
    word = quiet_after(case, 90)
    case.counters(word, tag='final_clear')
    word += ACCESS_WORDS * 2 * PORTS

    # a receive reset with a clear during it and in its first cycle
    case.act(word, 'rx_reset', port=5)
    case.clear(word + 5, 5, 'a', 0x00000001)
    case.act(word + 20, 'rx_release', port=5)
    case.clear(word + 20, 5, 'a', 0x00010000)
    case.counters(word + 20, tag='rx_reset5', ports=[5])
    case.ports[5].cut(word)
    return word + 60


def case_ahb():
    case = Case('ahb', words=5000, seed=71, load=0x12345678)
    rng = random.Random(71)
    # registers after reset, the counters before the first report
    for p in range(PORTS):
        case.read(4, REG_COUNT_A + 4 * p, 0)
        case.read(4, REG_COUNT_B + 4 * p, 0)
    case.read(4, REG_ID, 0x424D5258)
    case.read(4, REG_STATUS, 0x0FF)
    case.read(4, REG_DELIM, DELIM_DEFAULT)
    case.read(4, REG_ACQ, ACQ_DEFAULT)
    case.read(4, REG_CTX_STATUS, 0)
    for i in range(4):
        case.read(4, REG_CTX_DATA + 4 * i, 0)
    case.pon_read(4)

    # phase one, default configuration
    onus = [[rng.randrange(128) for _ in range(3)] for _ in range(PORTS)]
    for p, plan in enumerate(case.ports):
        back_to_back(plan, onus[p], 4, rng, (150 + p) * LANES + rng.randrange(LANES), lengths=(16, 30))

    # refused accesses change nothing
    case.write(200, REG_DELIM, 0x11111111, resp=RESP_ERROR, size=1)
    case.write(200, REG_ACQ, 0x11111111, resp=RESP_ERROR, size=2)
    case.read(200, REG_DELIM, 0, resp=RESP_ERROR, size=2)
    case.read(200, REG_ID, 0, resp=RESP_ERROR, size=3)
    case.read(200, 0x00C, 0, resp=RESP_ERROR)
    case.read(200, 0x011, 0, resp=RESP_ERROR)
    case.read(200, 0x100, 0, resp=RESP_ERROR)
    case.write(200, 0x7FC, 0, resp=RESP_ERROR)
    case.read(200, REG_DELIM, DELIM_DEFAULT)
    case.read(200, REG_ACQ, ACQ_DEFAULT)

    # a new configuration while no burst is in progress
    quiet = quiet_after(case)
    delim = 0x4E1D3B69
    acq = 1 | (5 << 4) | (6 << 8) | (56 << 16)
    case.write(quiet, REG_ACQ, 0xFFFFFFFF)
    case.read(quiet, REG_ACQ, 0x00FF1FF7)
    case.config(quiet + 20, delim, acq)
    case.read(quiet + 20, REG_DELIM, delim)
    case.read(quiet + 20, REG_ACQ, acq)
    start = quiet + 80
    for p, plan in enumerate(case.ports):
        at = (start + p) * LANES + rng.randrange(LANES)
        for i in range(3):
            if i == 0:
                plan.burst(onus[p][i], rng.randint(16, 30), rng.randint(16, 20), at=at, delim=delim)
            else:
                plan.burst(onus[p][i], rng.randint(16, 30), rng.randint(16, 20), delim=delim)
    case.ctx_read(quiet_after(case, 30), 3, onus[3][0], tag='phase2')

    # core reset with accesses during it, a time load in the first cycle after it
    core = quiet_after(case, 180)
    case.counters(core - 45, tag='before_core', ports=(0, 5))
    case.act(core, 'core_reset')
    case.read(core + 5, REG_STATUS, 0, mask=0, resp=RESP_ERROR)
    case.write(core + 5, REG_DELIM, 0x0, resp=RESP_ERROR)
    case.act(core + 24, 'core_release', load=0xFFFFFF40)
    case.read(core + 24, REG_ID, 0x424D5258, resp=RESP_EITHER)
    case.read(core + 34, REG_DELIM, DELIM_DEFAULT)
    case.read(core + 34, REG_ACQ, ACQ_DEFAULT)
    case.read(core + 34, REG_STATUS, 0x0FF)
    case.read(core + 34, REG_COUNT_A, 0)
    case.pon_read(core + 34)
    case.ctx_read(core + 90, 3, onus[3][0], tag='after_core')
    for p, plan in enumerate(case.ports):
        plan.cut(core)
        at = (core + 80 + p) * LANES + rng.randrange(LANES)
        back_to_back(plan, onus[p], 3, rng, at, lengths=(16, 30))

    # hresetn, then an access in its first cycle
    hreset = core + 200
    case.bench(hreset, OP_HRST)
    case.bench(hreset + 4, OP_HREL)
    case.write(hreset + 4, REG_DELIM, DELIM_DEFAULT)
    case.read(hreset + 4, REG_DELIM, DELIM_DEFAULT)
    case.pon_read(hreset + 4)
    case.counters(quiet_after(case, 30), tag='final', ports=(0, 3))

    end = clear_phase(case, random.Random(72), onus)
    case.words = end + 40
    case.end_word = end
    return case


def simultaneous(case, word, group, rng, onus, length=None, preamble=18):
    # every port's delimiter ends in the same word and lane
    lane = rng.randrange(1, LANES)
    length = length or rng.randint(16, 30)
    for plan in case.ports:
        plan.burst(rng.choice(onus[plan.port]), length, preamble, at=(word - preamble - 1) * LANES + lane,
                   group=group)


def case_time():
    case = Case('time', words=900, seed=83, load=None)
    rng = random.Random(83)
    onus = [[rng.randrange(128) for _ in range(3)] for _ in range(PORTS)]
    case.pon_read(10)
    simultaneous(case, 60, 1, rng, onus)
    simultaneous(case, 160, 2, rng, onus, length=30)
    # the load follows the first report of group 2, so the others leave after it
    case.load_on_report(150, 2, 0xFFFFFF80)
    end = quiet_after(case, 0)
    case.pon_read(end + 60)
    simultaneous(case, end + 110, 3, rng, onus)
    simultaneous(case, end + 200, 4, rng, onus)
    simultaneous(case, end + 420, 5, rng, onus)
    for plan in case.ports:
        for b in plan.bursts:
            if b['group'] >= 3:
                plan.grants[b['grant_id']].offer = end + 40
    case.pon_read(end + 480)
    case.end_word = case.words - 40
    return case


def case_reports():
    case = Case('reports', words=1920, seed=97)
    rng = random.Random(97)
    onus = [[rng.randrange(128) for _ in range(2)] for _ in range(PORTS)]
    # bursts that end in the same word on every port
    for group, word in ((1, 60), (2, 150), (3, 240)):
        simultaneous(case, word, group, rng, onus, length=24)

    # a one-word burst right behind every payload, with no guard, so that two bursts end two or three words apart
    # and the partition holds two reports for the top. behind a boundary offset other than 0 the delimiter would end
    # in the first word of acquisition, where no hit counts, so odd ports put one word of preamble before it
    start = quiet_after(case, 20)
    for plan in case.ports:
        lane = 0 if plan.port % 2 == 0 else 3 + 4 * plan.port
        plan.burst(onus[plan.port][0], 24, 18, at=start * LANES + lane)
        plan.burst(onus[plan.port][plan.port % 2], 1, plan.port % 2, guard=0)

    # one-word acquisitions without a delimiter, as fast as the reports can leave
    quiet = quiet_after(case)
    acq = 2 | (4 << 4) | (4 << 8) | (1 << 16)
    case.config(quiet, DELIM_DEFAULT, acq)
    for plan in case.ports:
        first, second = onus[plan.port]
        for onu in (first, first, second, first, second, second, first, first):
            plan.phantom(onu, 4, quiet + 60, offer=quiet + 40)
    case.config(quiet + 260, DELIM_DEFAULT, ACQ_DEFAULT)
    for plan in case.ports:
        plan.burst(onus[plan.port][0], 20, 18, at=(quiet + 310 + plan.port) * LANES + rng.randrange(LANES),
                   offer=quiet + 280)
        plan.burst(onus[plan.port][1], 20, 18)

    # windows that open early in the payload of the burst before, or from one word before to four words after its
    # last payload word, so that the pending slot frees while that burst's report is at the slicer or on its way to
    # the top; three grants are queued behind each. a window that opened before the boundary would end that burst
    # without a delimiter, so the earliest one stays clear of the model's early opening
    start = quiet_after(case, 20)
    for plan in case.ports:
        spare = [onu for onu in range(128) if onu not in onus[plan.port]]
        behind = rng.sample(spare, 3)
        plan.burst(behind[0], 16, 16, at=(start + plan.port) * LANES + rng.randrange(LANES))
        for i in range(7):
            prev = plan.last()
            last = (prev['end_sample'] - 1) // LANES
            shift = (i + plan.port) % 7
            window = prev['payload_word'] + WINDOW_EARLY + 1 if shift == 6 else last + shift - 1
            plan.burst(behind[(i + 1) % 3], 16, 16, at=(last + 26) * LANES + rng.randrange(LANES), window=window)
        for i in range(3):
            plan.burst(behind[(i + 8) % 3], rng.randint(16, 24), 16)

    word = quiet_after(case)
    for p in (0, 3):
        for onu in onus[p]:
            case.ctx_read(word, p, onu, tag=f'end{p}_{onu}')
            word += 85
    case.counters(word, tag='final')
    case.end_word = case.words - 40
    return case


def dc_pattern(level):
    # one sample a word, at lane 0: once the engines settle, every word gives a small error
    return [level if lane == 0 else 0 for lane in range(LANES)]


def phase_pattern():
    # lane 31 above lanes 0 and 1: the phase detector steps up in every word
    return [20 if lane == 31 else 10 for lane in range(LANES)]


def case_hold():
    case = Case('hold', words=1100, seed=113, load=0x40000000)
    rng = random.Random(113)
    written = []
    # one ONU of every group of sixteen written on every port
    for p, plan in enumerate(case.ports):
        onus = [16 * g + rng.randrange(16) for g in range(8)]
        written.append(onus)
        back_to_back(plan, onus, 8, rng, (30 + p) * LANES + rng.randrange(LANES), lengths=(16, 24),
                     preambles=(18, 22))

    # a burst right behind a payload starts acquisition in a known word; its training lifts the phase to 3
    quiet = quiet_after(case, 20)
    for p, plan in enumerate(case.ports):
        first = quiet + 40 + p
        plan.burst(written[p][(p + 1) % 8], 20, 18, at=first * LANES + rng.randrange(LANES))
        plan.burst(120 + p, 16, 24, guard=0, pattern=phase_pattern())

    # LOCK_CNT of 15: a cold engine A locks on a run of 15, and one seeded at phase 3 locks after engine B
    quiet = quiet_after(case, 20)
    case.config(quiet, DELIM_DEFAULT, 2 | (15 << 4) | (4 << 8) | (64 << 16))
    levels = [10, 14, 18, 22, 26, 31, 12, 28]
    for p, plan in enumerate(case.ports):
        first = quiet + 40 + p
        plan.burst(100 + p, 16, 40, at=first * LANES + rng.randrange(LANES), window=first - 12,
                   pattern=dc_pattern(levels[p]))
        first = plan.last()['end_sample'] // LANES + 30
        plan.burst(120 + p, 16, 40, at=first * LANES + rng.randrange(LANES), window=first - 12,
                   pattern=dc_pattern(levels[7 - p]))

    # SIG_THR of 0 and MAX_ACQ of 256: a hundred silent words drive the taps up to 31 and then down to -32,
    # where the engines stay, so the word at which acquisition starts does not matter
    quiet = quiet_after(case, 20)
    case.config(quiet, DELIM_DEFAULT, 2 | (4 << 4) | (0 << 8) | (0 << 16))
    for p, plan in enumerate(case.ports):
        first = quiet + 130 + p
        plan.burst(110 + p, 16, 2, at=first * LANES + rng.randrange(LANES), window=first - 110)

    # every port read back on the final state, while ptm_ready is held after the initial load: a never-written
    # ONU, then a written one of each group, so that the valid bit changes between reads on every port
    final = System([plan.x for plan in case.ports], [plan.grants for plan in case.ports],
                   [a for a in case.actions if a['op'] != 'bench'], VARIANTS[0]).run(case.words)
    word = case.words
    for p in range(PORTS):
        valid = [onu for onu in range(128) if final.tops[p].valid[onu]]
        unused = [onu for onu in range(128) if final.tops[p].sram[onu].stats is None]
        reads = [rng.choice(unused)]
        reads += [rng.choice([onu for onu in valid if onu // 16 == g]) for g in range(8)]
        for onu in reads:
            case.ctx_read(word, p, onu, tag=f'sweep{p}_{onu}')
            word += 85
    case.counters(word, tag='final')
    word += 150
    # end of the hold, then a second load
    case.bench(word, OP_HOLD_END)
    case.bench(word, OP_LOAD, a=0x7FFFFF00)
    case.pon_read(word)
    # 65,542 one-word bursts without a delimiter of an ONU that port 5 has not seen
    unused = [onu for onu in range(128) if final.tops[5].sram[onu].stats is None]
    case.bench(word, OP_FLOOD, port=5, a=unused[-1])
    case.end_word = word + 20
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests',
                                                      'cases'))
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    builders = {f.__name__[5:]: f for f in (case_workload, case_offsets, case_seed, case_fresh, case_nodelim, case_resets,
                                                    case_ahb, case_time, case_reports, case_hold)}
    names = args.cases or list(builders)
    for name in names:
        case = builders[name]()
        base, table, checks = write_case(case, args.out)
        reports = sum(len(r) for r in base.reports)
        timed = sum(len(c) for c in checks)
        print(f'{name}: {case.words} words, {reports} reports, {timed} grants timed')


if __name__ == '__main__':
    main()
