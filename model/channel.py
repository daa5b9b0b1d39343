import dataclasses

import numpy as np

from rxeq_model import CODE_LEVEL, HIST_BITS, BackChannel

LEVELS = np.array(CODE_LEVEL)
ECHO_LENGTH = 16 * HIST_BITS    # forward samples spanned by 20 back-channel symbols


# ECHO RESPONSE

def echo_response(amplitude=6.0, reflection=-2.5):
    """Leakage of the back-channel driver and one cable reflection, in ADC LSB."""
    n = np.arange(ECHO_LENGTH)
    direct = (1.0 - np.exp(-n / 4.0)) * np.exp(-n / 70.0)
    bump = np.exp(-0.5 * ((n - 150) / 18.0) ** 2)
    return amplitude * direct + reflection * bump


# CHANNEL SETTINGS

@dataclasses.dataclass
class Channel:
    gain: float = 30.0              # ADC LSB per half level spacing
    pre: tuple = (0.06,)            # pre-cursors relative to the main cursor, nearest first
    post: tuple = (0.2, 0.1)
    precode: bool = False
    echo: np.ndarray = None         # response over 320 samples, ADC LSB
    tones: tuple = ()               # (rad per symbol, amplitude in ADC LSB, phase)
    noise: float = 4.0              # rms, ADC LSB
    seed: int = 1


def reference_channel(seed=1, tones=((0.87, 12.5, 0.3),)):
    """Coax channel of the model tests: outer levels at +-90 LSB, noise of 1/16 spacing."""
    return Channel(echo=echo_response(), tones=tones, seed=seed)


# BACK-CHANNEL LINES

def back_channel_lines(pairs, first=2, off_grid=(), seed=2):
    """Strobe and symbol sampled at edge T(m) - 7 for every pair m.

    A strobe comes every 8 lines from `first` on. Each line in `off_grid`
    gets an early strobe, and the 8-line grid restarts from it.
    """
    rng = np.random.default_rng(seed)
    strobe = np.zeros(pairs, dtype=int)
    symbol = np.zeros(pairs, dtype=int)
    early = sorted(off_grid)
    line = first
    while line < pairs:
        if early and early[0] < line:
            line = early.pop(0)
        strobe[line] = 1
        symbol[line] = rng.integers(0, 2)
        line += 8
    return strobe, symbol


def back_channel_states(strobe, symbol, phase=0):
    """hist, p and the number of symbols sent, as pair m reads them."""
    state = BackChannel(phase)
    hist = np.zeros(len(strobe), dtype=np.int64)
    index = np.zeros(len(strobe), dtype=int)
    sent = np.zeros(len(strobe), dtype=int)
    count = 0
    for m in range(len(strobe)):
        state.edge(strobe[m], symbol[m])
        count += int(strobe[m])
        hist[m] = state.hist
        index[m] = state.phase
        sent[m] = count
    return hist, index, sent


# SIGNAL

def precode(levels, post):
    """Modulo precoder over the post-cursors, output in [-4, 4) half spacings."""
    out = np.zeros(len(levels))
    for n in range(len(levels)):
        value = levels[n]
        for j, tap in enumerate(post, start=1):
            if n >= j:
                value -= tap * out[n - j]
        out[n] = (value + 4.0) % 8.0 - 4.0
    return out


def echo_signal(response, hist, index, sent):
    pairs = len(hist)
    bits = (hist[:, None] >> np.arange(HIST_BITS)[None, :]) & 1
    signs = np.where(bits == 1, 1.0, -1.0)
    signs[np.arange(HIST_BITS)[None, :] >= sent[:, None]] = 0.0
    out = np.zeros(2 * pairs)
    for i in range(2):
        taps = response[16 * np.arange(HIST_BITS)[None, :] + 2 * index[:, None] + i]
        out[i::2] = np.sum(signs * taps, axis=1)
    return out


@dataclasses.dataclass
class Stimulus:
    x: np.ndarray           # ADC samples
    ovr: np.ndarray
    codes: np.ndarray       # transmitted codes, symbol n is decided at pair (n + 2) // 2
    echo: np.ndarray        # echo at the ADC, LSB
    ingress: np.ndarray     # sum of the tones at the ADC, LSB


def generate(channel, pairs, strobe, symbol):
    rng = np.random.default_rng(channel.seed)
    symbols = 2 * pairs
    codes = rng.integers(0, 4, symbols)
    levels = LEVELS[codes].astype(float)
    sent = precode(levels, channel.post) if channel.precode else levels

    # ISI
    taps = np.concatenate((channel.pre[::-1], [1.0], channel.post))
    lead = len(channel.pre)
    padded = np.concatenate((sent, np.zeros(lead)))
    signal = channel.gain * np.convolve(padded, taps)[lead:lead + symbols]

    # echo, ingress, noise
    echo = np.zeros(symbols)
    if channel.echo is not None:
        hist, index, count = back_channel_states(strobe, symbol)
        echo = echo_signal(channel.echo, hist, index, count)
    n = np.arange(symbols)
    ingress = np.zeros(symbols)
    for frequency, amplitude, phase in channel.tones:
        ingress += amplitude * np.cos(frequency * n + phase)
    signal += echo + ingress
    signal += channel.noise * rng.standard_normal(symbols)

    # ADC
    rounded = np.floor(signal + 0.5)
    ovr = ((rounded < -128) | (rounded > 127)).astype(int)
    x = np.clip(rounded, -128, 127).astype(int)
    return Stimulus(x, ovr, codes, echo, ingress)
