import random
from dataclasses import dataclass

from bmrx_model import DELIM_DEFAULT, LANES


@dataclass(frozen=True)
class Line:
    amplitude: int
    pre: int
    post: int
    noise: int
    weak: int


def line_for(seed, port, onu):
    rng = random.Random(seed * 1000003 + port * 131 + onu)
    return Line(amplitude=rng.randint(17, 23), pre=rng.randint(-2, 2), post=rng.randint(-3, 3),
                noise=rng.randint(1, 2), weak=rng.choice((12, 16, 24)))


def preamble_bits(words):
    return [1 - (i & 1) for i in range(LANES * words)]


def delimiter_bits(delim=DELIM_DEFAULT):
    return [(delim >> i) & 1 for i in range(LANES)]


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def render(x, start, sections, line, rng):
    """Write a burst into the sample list x from sample index start.

    sections is a list of (bits, weak) pairs. In weak sections one sample in line.weak is pulled
    toward zero, so that the payload decisions and the margin count depend on the equalizer state.
    """
    symbols = []
    weak_flags = []
    for bits, weak in sections:
        for bit in bits:
            symbols.append(1 if bit else -1)
            weak_flags.append(weak)
    count = len(symbols)
    for i, symbol in enumerate(symbols):
        before = symbols[i - 1] if i > 0 else 0
        after = symbols[i + 1] if i + 1 < count else 0
        amplitude = line.amplitude
        if weak_flags[i] and rng.randrange(line.weak) == 0:
            amplitude = rng.randint(1, 6)
        value = amplitude * symbol + line.post * before + line.pre * after
        if line.noise:
            value += rng.randint(-line.noise, line.noise)
        if value == 0:
            value = symbol
        x[start + i] = max(-32, min(31, value))
    return start + count
