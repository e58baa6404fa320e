import argparse
import math
import random
import time
from dataclasses import dataclass

from model.mlse import FIRST_DELIVERED, WINDOW_SYMBOLS, UNIT_LEVELS, run_window, saturate

UNIT = 6
SYMBOL_ENERGY = 2 * UNIT * UNIT * sum(v * v for v in UNIT_LEVELS) / 4
BAUD_RATE_GHZ = 129.6
REFERENCE_BANDWIDTH_GHZ = 12.5
WARM_UP = 64


@dataclass
class Channel:
    pole: complex
    tail: complex
    snr_db: float

    @property
    def noise_power(self):
        return SYMBOL_ENERGY / 10 ** (self.snr_db / 10)

    @property
    def osnr_db(self):
        return self.snr_db + 10 * math.log10(BAUD_RATE_GHZ / REFERENCE_BANDWIDTH_GHZ)


# The equalizer ahead leaves the noise coloured by one pole, and the signal
# shaped so that whitening by (1 - pole D) leaves exactly a one-symbol tail.
LOWEST_OSNR_SNR_DB = 13.5
CHANNELS = (
    Channel(pole=complex(-0.50, 0.10), tail=complex(0.42, -0.06), snr_db=LOWEST_OSNR_SNR_DB),
    Channel(pole=complex(-0.45, -0.12), tail=complex(0.40, 0.10), snr_db=LOWEST_OSNR_SNR_DB),
)


def unit_point(code):
    return complex(UNIT * UNIT_LEVELS[code >> 2], UNIT * UNIT_LEVELS[code & 3])


def quantize(value):
    return (saturate(round(value.real), -32, 31), saturate(round(value.imag), -32, 31))


class Line:
    """One polarization of the line, one symbol at a time."""

    def __init__(self, channel, seed, noise=True):
        self.channel = channel
        self.rng = random.Random(seed)
        self.noise = noise
        self.signal = 0j
        self.coloured = 0j
        self.previous = 0j
        self.sent = []
        self.received = []
        self.clean = []
        for _ in range(WARM_UP):
            self.next()
        self.sent.clear()
        self.received.clear()
        self.clean.clear()

    def next(self):
        channel = self.channel
        code = self.rng.randrange(16)
        x = unit_point(code)
        self.signal = x + channel.tail * self.previous + channel.pole * self.signal
        self.previous = x
        sigma = math.sqrt(channel.noise_power * (1 - abs(channel.pole) ** 2) / 2) if self.noise else 0.0
        white = complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
        self.coloured = channel.pole * self.coloured + white
        self.sent.append(code)
        self.clean.append(self.signal)
        self.received.append(quantize(self.signal + self.coloured))
        return code, self.received[-1]


def slicer(symbol):
    def axis(v):
        return 0 if v < -12 else 1 if v < 0 else 2 if v < 12 else 3
    return (axis(symbol[0]) << 2) | axis(symbol[1])


# least squares taps for z = c0 r(k) + c1 r(k-1) = x(k) + h1 x(k-1)

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda i: abs(rows[i][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for i in range(size):
            if i != col:
                f = rows[i][col] / rows[col][col]
                rows[i] = [a - f * b for a, b in zip(rows[i], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def wiener_taps(channel, seed, count=40000):
    line = Line(channel, seed)
    for _ in range(count):
        line.next()
    matrix = [[0j] * 3 for _ in range(3)]
    vector = [0j] * 3
    for k in range(1, count):
        r = complex(*line.received[k])
        r_prev = complex(*line.received[k - 1])
        x = unit_point(line.sent[k])
        x_prev = unit_point(line.sent[k - 1])
        # regressors in tap units: c0 and c1 on r, h1 on -x(k-1)
        regressor = (r, r_prev, -x_prev)
        for i in range(3):
            vector[i] += regressor[i].conjugate() * x
            for j in range(3):
                matrix[i][j] += regressor[i].conjugate() * regressor[j]
    return solve(matrix, vector)


def tap_values(taps):
    values = []
    for tap in taps:
        values += [saturate(round(64 * tap.real), -128, 127), saturate(round(64 * tap.imag), -128, 127)]
    return values


def nominal_taps(channel, seed):
    return tap_values(wiener_taps(channel, seed))


# error rates on back-to-back full-rate windows, fixed taps

def measure(channel, taps, seed, blocks):
    line = Line(channel, seed)
    total = 96 * blocks + 2 * FIRST_DELIVERED + 1
    for _ in range(total):
        line.next()
    errors = 0
    slicer_errors = 0
    for b in range(blocks):
        start = 96 * b
        symbols = line.received[start:start + WINDOW_SYMBOLS + 1]
        result = run_window(symbols, taps)
        sent = line.sent[start + 1 + FIRST_DELIVERED:start + 1 + FIRST_DELIVERED + 96]
        received = line.received[start + 1 + FIRST_DELIVERED:start + 1 + FIRST_DELIVERED + 96]
        errors += sum(a != b for a, b in zip(result.codes, sent))
        slicer_errors += sum(slicer(r) != s for r, s in zip(received, sent))
    return errors / (96 * blocks), slicer_errors / (96 * blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--snr", type=float, nargs="*")
    args = parser.parse_args()

    for polarization, base in enumerate(CHANNELS):
        taps = nominal_taps(base, 100 + polarization)
        print(f"polarization {'XY'[polarization]}: pole {base.pole}, tail {base.tail}, nominal taps {taps}")
        for snr in args.snr or [base.snr_db]:
            channel = Channel(base.pole, base.tail, snr)
            begin = time.time()
            mlse_rate, slicer_rate = measure(channel, taps, 200 + polarization, args.blocks)
            print(f"  SNR {snr:5.2f} dB  OSNR {channel.osnr_db:5.2f} dB  "
                  f"MLSE SER {mlse_rate:.4f}  slicer SER {slicer_rate:.4f}  "
                  f"({96 * args.blocks} symbols, {time.time() - begin:.1f} s)")


if __name__ == "__main__":
    main()
