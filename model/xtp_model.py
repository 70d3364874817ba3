"""Bit-exact reference model of Barwing-XTP at the level of its ports.

The model follows the decision stream in order. Lane words are handed to it
per run, and it returns the estimates, read responses and status words that
the block must send. What depends on timing (drops under back-pressure, the
moment of a lane event) is left to the caller.
"""

import numpy as np

# the RTL default of XTP_LAGS; barwing_xtp12 is built with 12
LAGS = 6
LAGS_ACCEPTED = range(6, 13)
WINDOW_STEPS = 64
HISTORY_WINDOWS = 256
ALIGNER_STEPS = 512

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_LAMBDA = 0x03
REG_EST_DROPS = 0x04
REG_RSP_DROPS = 0x05
REG_WINDOWS = 0x06
REG_READER_MASK = 0x08
REG_TEMPLATE = 0x10

CTRL_START = 1 << 0
CTRL_STOP = 1 << 1
CTRL_CLEAR = 1 << 2

ST_RUNNING = 1 << 0
ST_AFE_RUN = 1 << 1
ST_ERROR = 1 << 2
ST_LANE_RESET = 3
ST_FIFO_OVERFLOW = 6
ST_OVERRUN = 1 << 9
ST_BAD_START = 10
ST_STEP_TIMEOUT = 1 << 13
ST_STICKY = 0x3FFC


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def recip(x):
    assert x >= 1
    n = x.bit_length() - 1
    if n >= 23:
        xn = x >> (n - 23)
    else:
        xn = x << (23 - n)
    i = (xn >> 15) & 255
    r0 = (1 << 25) // (512 + 2 * i + 1)
    a = (xn * r0) >> 23
    r1 = (r0 * ((1 << 17) - a)) >> 16
    return r1, n


def offset_of(theta):
    theta1 = theta[1]
    theta2 = theta[2]
    if theta2 == 0:
        return 0
    r1, n = recip(abs(theta2))
    u = (theta1 * r1) >> (n + 5)
    if theta2 > 0:
        return sat(-u, 16)
    return sat(u, 16)


def quality_of(error_energy, observation_energy):
    if observation_energy == 0 or error_energy >= 2 * observation_energy:
        return 4095
    r1, n = recip(observation_energy)
    if n >= 23:
        scaled = error_energy >> (n - 23)
    else:
        scaled = error_energy << (23 - n)
    return min(4095, (scaled * r1) >> 28)


def shift_of(lambda_register):
    m = lambda_register & 15
    return 1 if m == 0 else m


class ReaderSolver:
    """theta and P of one reader; P is kept as the full symmetric matrix."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.theta = [0, 0, 0]
        self.p = [[0x400000 if i == j else 0 for j in range(3)] for i in range(3)]

    def turn(self, observations, m):
        lam = (1 << 20) - (1 << (20 - m))
        error_energy = 0
        observation_energy = 0
        for t, y in zip((-1, 0, 1), observations):
            phi = (1, t, t * t)
            prediction = sum(phi[i] * self.theta[i] for i in range(3))
            e = sat(y - prediction, 24)
            pphi = [sat(sum(phi[j] * self.p[i][j] for j in range(3)), 24) for i in range(3)]
            den = lam + sum(phi[i] * pphi[i] for i in range(3))
            if den < (1 << 19):
                den = 1 << 19
            r1, n = recip(den)
            k = [sat((pphi[i] * r1) >> (n - 4), 24) for i in range(3)]
            self.theta = [sat(self.theta[i] + ((k[i] * e) >> 20), 24) for i in range(3)]
            updated = [[0] * 3 for _ in range(3)]
            for i in range(3):
                for j in range(i, 3):
                    q = sat(self.p[i][j] - ((k[i] * pphi[j]) >> 20), 24)
                    value = sat(q + (q >> m) + (q >> (2 * m)), 24)
                    updated[i][j] = value
                    updated[j][i] = value
            self.p = updated
            error_energy += e * e
            observation_energy += y * y
        return offset_of(self.theta), quality_of(error_energy, observation_energy)


def id_value(lags):
    return 0x7B00 | lags


def estimate_word(reader, offset, quality):
    return (reader << 28) | ((offset & 0xFFFF) << 12) | (quality & 0xFFF)


def response_word(address, data):
    return (1 << 30) | ((address & 0xFF) << 16) | (data & 0xFFFF)


def status_word(status):
    return (2 << 30) | (status & 0xFFFF)


class Datapath:
    """Correlators, sliding sums, projections and solvers of one run."""

    def __init__(self, lane_words, lags=LAGS):
        # lane_words: array (3, steps) of 32-bit words, sample j in bits 8j+7:8j
        self.lags = lags
        words = np.asarray(lane_words, dtype=np.int64)
        samples = np.zeros((3, words.shape[1] * 4), dtype=np.int64)
        for j in range(4):
            byte = (words >> (8 * j)) & 0xFF
            samples[:, j::4] = np.where(byte >= 128, byte - 256, byte)
        samples[samples == -128] = -127
        self.samples = samples
        self.bits = np.full((3, lags - 1 + samples.shape[1]), -1, dtype=np.int64)
        self.step = 0
        self.history = []
        self.sliding = np.zeros((3, 3, lags), dtype=np.int64)
        self.solvers = [ReaderSolver() for _ in range(3)]
        self.windows = 0

    def consume(self, word, templates, lambda_register):
        """Consume one decision word; return an estimate word at a window end."""
        k = self.step
        if 4 * (k + 1) > self.samples.shape[1]:
            raise IndexError("decision word %d has no lane word in the case data" % k)
        for track in range(3):
            for j in range(4):
                bit = (word >> (4 * track + j)) & 1
                self.bits[track, self.lags - 1 + 4 * k + j] = 1 if bit else -1
        self.step += 1
        if self.step % WINDOW_STEPS:
            return None
        return self.end_window(templates, lambda_register)

    def window_sums(self, window):
        first = window * WINDOW_STEPS * 4
        last = first + WINDOW_STEPS * 4
        lags = self.lags
        sums = np.zeros((3, 3, lags), dtype=np.int64)
        for lag in range(lags):
            bits = self.bits[:, lags - 1 + first - lag:lags - 1 + last - lag]
            sums[:, :, lag] = self.samples[:, first:last] @ bits.T
        return sums

    def end_window(self, templates, lambda_register):
        window = self.windows
        sums = self.window_sums(window)
        assert np.abs(sums).max() <= 32767
        self.history.append(sums)
        self.sliding += sums
        if window >= HISTORY_WINDOWS:
            self.sliding -= self.history[window - HISTORY_WINDOWS]
            self.history[window - HISTORY_WINDOWS] = None
        assert np.abs(self.sliding).max() < (1 << 23)
        self.windows += 1
        reader = window % 3
        g = [value - 256 if value >= 128 else value for value in templates]
        observations = []
        for track in range(3):
            z = sum(g[lag] * int(self.sliding[reader, track, lag]) for lag in range(self.lags))
            observations.append(sat(z >> 10, 24))
        offset, quality = self.solvers[reader].turn(observations, shift_of(lambda_register))
        return estimate_word(reader, offset, quality)


class Barwing:
    """Stream-level model: parser, registers, start and stop, datapath."""

    def __init__(self, lags=LAGS):
        if lags not in LAGS_ACCEPTED:
            raise ValueError("LAGS is %d, the specification accepts 6 to 12" % lags)
        self.lags = lags
        self.core_reset()

    def core_reset(self):
        self.lambda_register = 4
        self.templates = [16] * self.lags
        self.sticky = 0
        self.est_drops = 0
        self.rsp_drops = 0
        self.windows = 0
        self.reader_mask = 0
        self.running = False
        self.datapath = None
        self.pending_header = None
        self.next_lane_words = None

    def status(self, afe_run=None):
        value = self.sticky
        if self.running:
            value |= ST_RUNNING
            if afe_run is None:
                afe_run = True
        if afe_run:
            value |= ST_AFE_RUN
        return value

    def read(self, address, afe_run=None):
        if address == REG_ID:
            return id_value(self.lags)
        if address == REG_STATUS:
            return self.status(afe_run)
        if address == REG_LAMBDA:
            return self.lambda_register
        if address == REG_EST_DROPS:
            return self.est_drops
        if address == REG_RSP_DROPS:
            return self.rsp_drops
        if address == REG_WINDOWS:
            return self.windows & 0xFFFF
        if address == REG_READER_MASK:
            return self.reader_mask
        if REG_TEMPLATE <= address < REG_TEMPLATE + self.lags:
            return self.templates[address - REG_TEMPLATE]
        return 0

    def write(self, address, data, events):
        if address == REG_CTRL:
            if data & CTRL_CLEAR:
                self.sticky = 0
                self.est_drops = 0
                self.rsp_drops = 0
            if data & CTRL_START:
                self.start()
            elif data & CTRL_STOP:
                self.stop(events)
        elif address == REG_LAMBDA:
            self.lambda_register = data & 15
        elif address == REG_READER_MASK:
            self.reader_mask = data & 7
        elif REG_TEMPLATE <= address < REG_TEMPLATE + self.lags:
            self.templates[address - REG_TEMPLATE] = data & 0xFF

    def start(self):
        if self.next_lane_words is None:
            raise ValueError("start without lane words for the run")
        self.datapath = Datapath(self.next_lane_words, self.lags)
        self.next_lane_words = None
        self.running = True
        self.windows = 0

    def stop(self, events):
        if self.running:
            self.running = False
            events.append(("status", status_word(self.status(False))))

    def error(self, bits, events):
        """A lane or aligner error; ends running with a status word."""
        self.sticky |= bits
        if self.running:
            self.sticky |= ST_ERROR
            self.running = False
            events.append(("status", status_word(self.status(False))))

    def lane_reset(self, lane, events):
        self.error(1 << (ST_LANE_RESET + lane), events)

    def feed(self, word):
        """Process one word of the decision stream; return the words it causes."""
        events = []
        if self.pending_header is not None:
            address = self.pending_header & 0xFF
            self.pending_header = None
            self.write(address, word & 0xFFFF, events)
            return events
        if word & 0x8000:
            address = word & 0xFF
            if word & 0x4000:
                events.append(("rsp", response_word(address, self.read(address))))
            else:
                self.pending_header = word
            return events
        if self.running:
            estimate = self.datapath.consume(word, self.templates, self.lambda_register)
            if estimate is not None:
                self.windows += 1
                # a masked reader's turn still runs, but its estimate is not sent
                if not (self.reader_mask >> (estimate >> 28)) & 1:
                    events.append(("est", estimate))
        return events

    @property
    def consumed(self):
        return self.datapath.step if self.datapath is not None else 0


def parabola_check(turns=12, vertex=0.3):
    solver = ReaderSolver()
    c = -40000
    b = -2 * vertex * c
    a = 300000
    result = None
    for _ in range(turns):
        observations = [int(round(a + b * t + c * t * t)) for t in (-1, 0, 1)]
        result = solver.turn(observations, 4)
    return result


if __name__ == "__main__":
    offset, quality = parabola_check()
    print("parabola vertex 0.3: offset %d (expected near %d), quality %d" % (offset, round(0.3 * 4096), quality))
