import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

from bmrx_model import (COLD, LANES, PORTS, TAPS, Config, Engine, EqState, Grant, Stats, System,
                        Timing, TopPort, ZERO_STATS, correlate, engine_apply, engine_directions, equalize, interp)
from channel import delimiter_bits, line_for, preamble_bits, random_bits, render


def samples(words):
    return [0] * (words * LANES + 256)


def test_interpolator_and_cold_equalizer():
    x = samples(4)
    for n in range(LANES, 2 * LANES):
        x[n] = (n % 7) - 3
    assert interp(x, 40, 0) == x[40]
    assert interp(x, 40, 2) == (2 * x[40] + 2 * x[41]) >> 2
    assert interp([-3, 0], 0, 1) == -3
    y = equalize(x, 1, COLD)
    assert y == [16 * x[LANES + j] for j in range(LANES)]


def test_context_packing():
    state = EqState((-32, 31, 5, -1, 0, 7, -8)[:TAPS], 63, 3)
    assert EqState.unpack(state.pack()) == state
    assert state.pack() >> 50 == 0
    stats = Stats(65535, 3, 255, 17, 40000)
    assert Stats.unpack(stats.pack()) == stats


def test_correlator_every_offset():
    cfg = Config()
    for offset in range(LANES):
        x = samples(8)
        at = 2 * LANES + offset
        for i, bit in enumerate(delimiter_bits()):
            x[at + i] = 10 if bit else -10
        hard = 0
        for n, value in enumerate(x):
            if value >= 0:
                hard |= 1 << n
        boundary = (at + LANES) // LANES
        assert correlate(hard, boundary, cfg) == offset
        assert correlate(hard, boundary - 1, cfg) is None


def test_engine_pipeline():
    # directions of word v reach the state used in word v+3
    x = samples(12)
    for n in range(3 * LANES, 12 * LANES):
        x[n] = 20 if (n & 1) == 0 else -20
    cfg = Config()
    engine = Engine(COLD)
    states = []
    directions = {}
    for v in range(3, 10):
        states.append(engine)
        directions[v] = engine_directions(x, v, engine, cfg)
        engine = engine_apply(engine, directions.get(v - 2), cfg)
    assert states[0] == states[1] == states[2]
    assert states[3] == engine_apply(states[2], directions[3], cfg)
    assert states[4] == engine_apply(states[3], directions[4], cfg)


def test_gated_word_changes_nothing():
    x = samples(4)
    x[2 * LANES] = 3
    engine = Engine(COLD)
    assert engine_directions(x, 2, engine, Config()) is None
    assert engine_apply(engine, None, Config()) == engine


def test_silence_drives_taps_to_both_limits():
    # with SIG_THR of 0 every silent word is used: the taps rise to 31 while the gain falls, then sink to -32
    x = samples(120)
    cfg = Config(sig_thr=0)
    engine = Engine(COLD)
    directions = {}
    highest = 0
    for v in range(1, 110):
        directions[v] = engine_directions(x, v, engine, cfg)
        engine = engine_apply(engine, directions.get(v - 2), cfg)
        highest = max(highest, engine.eq.taps[1])
    assert highest == 31
    assert engine.eq.taps == (-32,) * TAPS and engine.eq.gain == 0
    assert not engine.lock


def one_port(grants, x, timing, actions=(), lost_flags=None):
    empty = [samples(len(x) // LANES) for _ in range(PORTS)]
    empty[0] = x
    lists = [[] for _ in range(PORTS)]
    lists[0] = grants
    return System(empty, lists, list(actions), timing, lost_flags).run(len(x) // LANES - 8)


def random_port(seed, count=14):
    rng = random.Random(seed)
    onus = [3, 5, 9]
    x = samples(count * 160 + 100)
    grants = []
    at = 40 * LANES + rng.randrange(LANES)
    prev_payload = None
    for i in range(count):
        onu = rng.choice(onus)
        kind = rng.choice(['normal'] * 6 + ['nodelim', 'short'])
        line = line_for(seed, 0, onu)
        preamble = 2 if kind == 'short' else rng.randint(16, 22)
        length = rng.randint(14, 30)
        sections = [(preamble_bits(preamble), False)]
        if kind == 'nodelim':
            sections.append((random_bits(rng, 8 * LANES), True))
        else:
            sections += [(delimiter_bits(), False), (random_bits(rng, length * LANES), True)]
        end = render(x, at, sections, line, rng)
        window = at // LANES - 20
        grants.append(Grant(0, i, onu, length, window, 0))
        at = (end // LANES + 100) * LANES + rng.randrange(LANES)
    return x, grants


def expected_seed(reports, k):
    # newest state of the ONU and the statistics of its newest burst, with or without a state
    onu = reports[k].onu
    state = None
    stats = None
    for j in range(k - 1, -1, -1):
        r = reports[j]
        if r.onu != onu:
            continue
        if stats is None:
            stats = r.stats
        if state is None and r.state_valid:
            state = r.state
    return state, stats or ZERO_STATS


def test_seed_is_newest_context():
    for seed in range(6):
        x, grants = random_port(seed)
        outcomes = []
        for timing in (Timing(), Timing(report_delay=3, deliver_delay=1), Timing(report_delay=25, deliver_delay=9)):
            system = one_port(grants, x, timing)
            reports = system.reports[0]
            assert len(reports) == len(grants)
            for k, r in enumerate(reports):
                state, stats = expected_seed(reports, k)
                assert r.seed_state == state, (seed, k)
                assert r.seed_stats == stats, (seed, k)
            outcomes.append([(r.flags, r.acq, r.margin, r.stats) for r in reports])
        assert outcomes[0] == outcomes[1] == outcomes[2]


def test_invalidate_makes_the_next_seed_cold():
    # burst 2 is already delivered when ONU 5 is invalidated, burst 3 is still queued
    x, grants = random_port(7, count=6)
    for g in grants:
        g.onu = 5
    system = one_port(grants, x, Timing(), [{'word': grants[2].window - 10, 'op': 'invalidate', 'port': 0, 'onu': 5}])
    reports = system.reports[0]
    assert reports[2].seed_state == expected_seed(reports, 2)[0]
    assert reports[3].seed_state is None
    assert reports[3].seed_stats == ZERO_STATS
    assert system.tops[0].count_discarded == 1

    # without the invalidated flag the partition reuses burst 2, although the top sends no valid context
    lost = one_port(grants, x, Timing(), [{'word': grants[2].window - 10, 'op': 'invalidate', 'port': 0, 'onu': 5}],
                    lost_flags={0: {5}})
    assert lost.reports[0][3].seed_state == reports[2].state
    assert lost.reports[0][3].seed_stats == reports[2].stats


def test_burst_behind_payload():
    # no guard and no preamble: the second burst starts in the word after the first one ends, at any timing
    rng = random.Random(5)
    x = samples(140)
    at = 40 * LANES
    end = render(x, at, [(preamble_bits(18), False), (delimiter_bits(), False), (random_bits(rng, 20 * LANES), True)],
                 line_for(5, 0, 3), rng)
    render(x, end, [(delimiter_bits(), False), (random_bits(rng, LANES), True)], line_for(5, 0, 4), rng)
    grants = [Grant(0, 0, 3, 20, 20, 0), Grant(0, 1, 4, 1, 66, 0)]
    for timing in (Timing(), Timing(report_delay=20, deliver_delay=8, window_shift=9)):
        first, second = one_port(grants, x, timing).reports[0]
        assert second.start_word == first.end_word + 1
        assert second.end_word == first.end_word + 2
        assert second.flags & 1


def test_statistics_without_a_state():
    # bursts of one ONU without a delimiter, far apart so that every seed comes from SRAM, count on
    rng = random.Random(9)
    x = samples(900)
    grants = []
    for i in range(5):
        at = (60 + 160 * i) * LANES
        render(x, at, [(preamble_bits(16), False), (random_bits(rng, 8 * LANES), True)], line_for(9, 0, 3), rng)
        grants.append(Grant(0, 2 * i, 3, 8, at // LANES - 20, 0))
        grants.append(Grant(0, 2 * i + 1, 4 + i, 8, at // LANES + 90, 0))
    system = one_port(grants, x, Timing(), [{'word': 880, 'op': 'host_read', 'port': 0, 'onu': 3}])
    assert [r.stats.bursts for r in system.reports[0] if r.onu == 3] == [1, 2, 3, 4, 5]
    read = system.host[0]
    assert not read['valid'] and read['stats'].bursts == 5 and read['stats'].no_delim == 5

    # the core reset and a host invalidate start the counts again, and a read before any write-back gives 0
    top = TopPort(0)
    report = system.reports[0][-2]
    top.delivered[report.grant_id] = {'onu': 3, 'marked': False}
    top.write_back(report)
    assert top.host_read(3)[2] == report.stats
    top.invalidate(3)
    assert top.host_read(3)[2] == ZERO_STATS
    top.core_reset()
    assert top.host_read(100)[2] == ZERO_STATS


def test_no_hit_in_the_first_word():
    # a payload that ends with the delimiter, then the next burst at the guard time with its window open: the
    # first word of acquisition compares the previous payload's last word at offset 0 and must not hit
    rng = random.Random(11)
    x = samples(140)
    at = 40 * LANES
    payload = random_bits(rng, 19 * LANES) + delimiter_bits()
    end = render(x, at, [(preamble_bits(18), False), (delimiter_bits(), False), (payload, True)],
                 line_for(11, 0, 3), rng)
    render(x, end + 64, [(preamble_bits(18), False), (delimiter_bits(), False), (random_bits(rng, 8 * LANES), True)],
           line_for(11, 0, 4), rng)
    grants = [Grant(0, 0, 3, 20, 20, 0), Grant(0, 1, 4, 8, 64, 0)]
    first, second = one_port(grants, x, Timing()).reports[0]
    assert second.start_word == first.end_word + 1
    assert second.flags & 1 and second.boundary_word == (end + 64) // LANES + 19


def test_window_ends_an_acquisition():
    # the first grant's burst never comes; the second grant's window opens during its acquisition
    rng = random.Random(13)
    x = samples(200)
    at = 80 * LANES + 5
    render(x, at, [(preamble_bits(18), False), (delimiter_bits(), False), (random_bits(rng, 8 * LANES), True)],
           line_for(13, 0, 4), rng)
    grants = [Grant(0, 0, 3, 8, 40, 0), Grant(0, 1, 4, 8, 70, 0)]
    for timing in (Timing(), Timing(window_shift=-3), Timing(window_shift=9)):
        first, second = one_port(grants, x, timing).reports[0]
        assert (first.onu, first.flags, first.stats.no_delim) == (3, 0, 1)
        assert first.end_word == 69 + timing.window_shift and second.start_word == 70 + timing.window_shift
        assert (second.onu, second.flags & 1, second.boundary_word) == (4, 1, 99)


def test_max_acq_lowered_during_an_acquisition():
    # 40 words into an acquisition of MAX_ACQ 200, a MAX_ACQ of 18 ends it in the word where it applies
    x = samples(400)
    grants = [Grant(0, 0, 3, 8, 20, 0)]
    actions = [{'word': 10, 'op': 'config', 'delim': 0xB2C50FA1, 'acq': 0x00C80442},
               {'word': 60, 'op': 'config', 'delim': 0xB2C50FA1, 'acq': 0x00120442}]
    for delay in (0, 5):
        report = one_port(grants, x, Timing(config_delay=delay), actions).reports[0][0]
        assert report.start_word == 20 and report.end_word == 60 + delay and report.flags == 0


def test_access_after_the_last_word():
    x, grants = random_port(3, count=3)
    words = len(x) // LANES - 8
    system = one_port(grants, x, Timing(), [{'word': words + 500, 'op': 'host_read', 'port': 0, 'onu': grants[-1].onu}])
    read = system.host[0]
    assert read['word'] == words + 500
    assert read['stats'] == system.reports[0][-1].stats


def test_counters_clear_by_halves():
    top = TopPort(0)
    top.count_reported, top.count_state, top.count_no_delim, top.count_discarded = 7, 5, 3, 2
    top.clear('a', 0xFFFEFFFE)
    top.clear('b', 0)
    assert (top.count_a(), top.count_b()) == (0x00050007, 0x00020003)
    top.clear('a', 0x00000001)
    assert top.count_a() == 0x00050000 and top.count_b() == 0x00020003
    top.clear('b', 0x8001FFFE)
    assert top.count_b() == 0x00000003 and top.count_a() == 0x00050000
    top.clear('a', 0xFFFFFFFF)
    top.clear('b', 0x00010001)
    assert (top.count_a(), top.count_b()) == (0, 0)


def test_saturated_counter_clears_and_counts_again():
    x, grants = random_port(4, count=3)
    report = one_port(grants, x, Timing()).reports[0][-1]
    top = TopPort(0)
    top.count_reported = 0xFFFF

    def counted():
        top.delivered[report.grant_id] = {'onu': report.onu, 'marked': False}
        top.write_back(report)

    counted()
    assert top.count_reported == 0xFFFF
    top.clear('a', 1)
    assert top.count_reported == 0
    counted()
    assert top.count_reported == 1


def test_clears_against_resets():
    # refused during the core reset, taken during a receive reset and in the first word after either release
    x, grants = random_port(6, count=3)
    words = len(x) // LANES - 8
    last = words + 100
    actions = [
        {'word': last, 'op': 'counters', 'tag': 'before'},
        {'word': last + 1, 'op': 'rx_reset', 'port': 0},
        {'word': last + 2, 'op': 'clear', 'port': 0, 'which': 'a', 'data': 0x00010000},
        {'word': last + 3, 'op': 'rx_release', 'port': 0},
        {'word': last + 3, 'op': 'counters', 'tag': 'rx'},
        {'word': last + 4, 'op': 'core_reset'},
        {'word': last + 5, 'op': 'clear', 'port': 0, 'which': 'a', 'data': 0x00010001},
        {'word': last + 6, 'op': 'core_release'},
        {'word': last + 6, 'op': 'clear', 'port': 0, 'which': 'b', 'data': 0x00010001},
        {'word': last + 7, 'op': 'counters', 'tag': 'core'},
    ]
    host = {h['tag']: h for h in one_port(grants, x, Timing(), actions).host}
    reported = host['before']['count_a'][0] & 0xFFFF
    assert reported == 3 and host['before']['count_a'][0] >> 16 > 0
    assert host['rx']['count_a'][0] == reported
    assert host['core']['count_a'][0] == 0 and host['core']['count_b'][0] == 0


def test_clear_with_a_pending_read():
    x, grants = random_port(3, count=3)
    words = len(x) // LANES - 8
    onu = grants[-1].onu
    clear = {'port': 0, 'which': 'a', 'data': 1}
    plain = one_port(grants, x, Timing(), [{'word': words + 10, 'op': 'host_read', 'port': 0, 'onu': onu}])
    both = one_port(grants, x, Timing(), [{'word': words + 10, 'op': 'host_read', 'port': 0, 'onu': onu,
                                           'clear': clear}])
    assert both.host[0]['stats'] == plain.host[0]['stats'] and both.host[0]['state'] == plain.host[0]['state']
    assert both.tops[0].count_reported == 0 and plain.tops[0].count_reported == 3


if __name__ == '__main__':
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    for test in tests:
        test()
        print(f'{test.__name__}: ok')
