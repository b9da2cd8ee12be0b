"""Vizela-PCC reference model"""

import math

SYMBOLS = 98304
WORDS = 3072
CODE_RANGE = SYMBOLS * 32 * 64
PHASE_RANGE = CODE_RANGE * 4096
SAMPLE_STEP = 16 * 4096
MASK32 = 0xFFFFFFFF
DELAY_MIN = 131072
DELAY_MAX = 201195520
WARM_UP = 32
VERSION_VALUE = 0x00000102
CLIP = 4
CODE_LIMITS = (2047, -2048)

COS = [math.floor(511 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(256)]
SIN = [math.floor(511 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(256)]

ID = 0x0000
VERSION = 0x0004
COMMIT = 0x0008
STATUS = 0x000C
OWN_CODE = 0x0010
FAR_CODE = 0x0014
LOOP_A = 0x0018
LOOP_B = 0x001C
FINGER_BASE = 0x0100
FAR_BASE = 0x0400
TABLE_BASE = 0x2000

F_CTRL, F_DELAY, F_GAIN, F_FREQ, F_PHASE, F_RATE, F_GAIN_NOW, F_CODE_NOW = range(8)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_values(word):
    return [signed(word >> (8 * t), 8) for t in range(8)]


def pattern_table(word):
    """X for every 8-bit chip pattern, bit t set where chip t is -1."""
    taps = tap_values(word)
    total = sum(taps)
    table = [0] * 256
    for pattern in range(1, 256):
        low = pattern & -pattern
        t = low.bit_length() - 1
        table[pattern] = table[pattern ^ low] - 2 * taps[t]
    return [total + x for x in table]


class Settings:
    """Pending or active copy of the committed registers."""

    def __init__(self, fingers):
        self.own_code = 0
        self.far_code = 0
        self.loop_a = 0
        self.loop_b = 0
        self.finger = [[0] * 6 for _ in range(fingers)]
        self.far_ctrl = [0] * fingers
        self.far_delay = [0] * fingers

    def copy(self):
        other = Settings(0)
        other.own_code = self.own_code
        other.far_code = self.far_code
        other.loop_a = self.loop_a
        other.loop_b = self.loop_b
        other.finger = [list(row) for row in self.finger]
        other.far_ctrl = list(self.far_ctrl)
        other.far_delay = list(self.far_delay)
        return other


class Finger:
    __slots__ = ("enabled", "running", "start", "code", "rho", "theta", "freq",
                 "gain_i", "gain_q", "pending", "acc", "symbol", "chips_i",
                 "chips_q", "code_word")

    def __init__(self):
        self.enabled = False
        self.running = False
        self.start = 0
        self.code = 0
        self.rho = 0
        self.theta = 0
        self.freq = 0
        self.gain_i = 0
        self.gain_q = 0
        self.pending = None
        self.acc = [0] * 6
        self.symbol = -1
        self.chips_i = 0
        self.chips_q = 0
        self.code_word = -1


class FarFinger:
    __slots__ = ("enabled", "waiting", "active", "delay", "acc")

    def __init__(self):
        self.enabled = False
        self.waiting = False
        self.active = False
        self.delay = 0
        self.acc = [0] * 6


class Pcc:
    def __init__(self, fingers=8):
        assert fingers in (4, 8, 12)
        self.fingers = fingers
        self.engines = fingers // 4
        self.pending = Settings(fingers)
        self.active = Settings(fingers)
        self.copy = Settings(fingers)
        self.restart = 0
        self.status = 0
        self.memory = {}
        self.packer = 0
        self.tables = [[[None] * 64 for _ in range(3)] for _ in range(self.engines)]
        self.patterns = [[[None] * 64 for _ in range(3)] for _ in range(self.engines)]
        self.defined = [[[0] * 64 for _ in range(3)] for _ in range(self.engines)]
        self.own = [Finger() for _ in range(fingers)]
        self.far = [FarFinger() for _ in range(fingers)]
        self.sample = 0
        self.trace = None

    # register access

    def engine_idle(self, engine):
        return not any(self.own[f].enabled for f in range(4 * engine, 4 * engine + 4))

    def write(self, address, data):
        """Perform one AHB word write, return True for OKAY and False for ERROR."""
        data &= MASK32
        if address & 3 or address > 0x3FFF:
            return False
        if address == COMMIT:
            self.active = self.pending.copy()
            self.restart |= data & 0x0FFF0FFF
            return True
        if address == STATUS:
            self.status &= ~(data & (1 | CLIP))
            return True
        names = {OWN_CODE: "own_code", FAR_CODE: "far_code", LOOP_A: "loop_a", LOOP_B: "loop_b"}
        if address in names:
            setattr(self.pending, names[address], data)
            return True
        if FINGER_BASE <= address < FINGER_BASE + 0x20 * self.fingers:
            finger = (address - FINGER_BASE) >> 5
            index = ((address - FINGER_BASE) & 0x1F) >> 2
            if index >= F_GAIN_NOW:
                return False
            if index == F_DELAY and not DELAY_MIN <= (data & 0x0FFFFFFF) <= DELAY_MAX:
                return False
            self.pending.finger[finger][index] = data & (1, 0x0FFFFFFF, MASK32, MASK32, MASK32, 0xFFFF)[index]
            return True
        if FAR_BASE <= address < FAR_BASE + 0x10 * self.fingers:
            finger = (address - FAR_BASE) >> 4
            index = ((address - FAR_BASE) & 0xF) >> 2
            if index == 0:
                self.pending.far_ctrl[finger] = data & 1
            elif index == 1:
                self.pending.far_delay[finger] = data & 0x7F
            else:
                return False
            return True
        if TABLE_BASE <= address < TABLE_BASE + 0x600 * self.engines:
            offset = address - TABLE_BASE
            engine, table = divmod(offset >> 9, 3)
            row = (offset >> 3) & 63
            half = (offset >> 2) & 1
            if not self.engine_idle(engine):
                return False
            word = self.tables[engine][table][row] or 0
            word = (word & ~(MASK32 << (32 * half))) | (data << (32 * half))
            self.tables[engine][table][row] = word
            self.defined[engine][table][row] |= 1 << half

            # A row stays undefined until both halves have been written since power-up.
            if self.defined[engine][table][row] == 3:
                self.patterns[engine][table][row] = pattern_table(word)
            return True
        return False

    def read(self, address):
        """Perform one AHB word read, return the data or None for ERROR."""
        if address == ID:
            return 0x50434300 | self.fingers
        if address == VERSION:
            return VERSION_VALUE
        if address == STATUS:
            return self.status | 2
        names = {OWN_CODE: "own_code", FAR_CODE: "far_code", LOOP_A: "loop_a", LOOP_B: "loop_b"}
        if address in names:
            return getattr(self.pending, names[address])
        if FINGER_BASE <= address < FINGER_BASE + 0x20 * self.fingers:
            finger = (address - FINGER_BASE) >> 5
            index = ((address - FINGER_BASE) & 0x1F) >> 2
            state = self.own[finger]
            if index == F_GAIN_NOW:
                return ((state.gain_i >> 8) & 0xFFFF) | (((state.gain_q >> 8) & 0xFFFF) << 16)
            if index == F_CODE_NOW:
                return state.code >> 12
            return self.pending.finger[finger][index]
        if FAR_BASE <= address < FAR_BASE + 0x10 * self.fingers:
            finger = (address - FAR_BASE) >> 4
            index = ((address - FAR_BASE) & 0xF) >> 2
            if index == 0:
                return self.pending.far_ctrl[finger]
            if index == 1:
                return self.pending.far_delay[finger]
            return None
        if TABLE_BASE <= address < TABLE_BASE + 0x600 * self.engines:
            offset = address - TABLE_BASE
            engine, table = divmod(offset >> 9, 3)
            if not self.engine_idle(engine):
                return None
            row = (offset >> 3) & 63
            half = (offset >> 2) & 1
            if not self.defined[engine][table][row] >> half & 1:
                raise RuntimeError("read of table row %d, which was never written" % row)
            return (self.tables[engine][table][row] >> (32 * half)) & MASK32
        return None

    # delay line

    def store(self, n, valid, bit_q, bit_i):
        if not valid:
            return
        symbol = (n >> 7) % SYMBOLS
        slot = symbol & 31
        mask = 3 << (2 * slot)
        self.packer = (self.packer & ~mask) | (((bit_q << 1) | bit_i) << (2 * slot))
        if slot == 31:
            self.memory[(symbol >> 5) % WORDS] = self.packer

    def symbol_bits(self, symbol):
        address = (symbol >> 5) % WORDS
        if address not in self.memory:
            raise RuntimeError("finger reads word %d, which was never written" % address)
        pair = (self.memory[address] >> (2 * (symbol & 31))) & 3
        return pair & 1, pair >> 1

    def load_chips(self, finger, symbol, code):
        words = []
        for part in (0, 1):
            bit_i, bit_q = self.symbol_bits((symbol + part) % SYMBOLS)
            words.append((code ^ (MASK32 if bit_i else 0), code ^ (MASK32 if bit_q else 0)))
        finger.chips_i = words[0][0] | (words[1][0] << 32)
        finger.chips_q = words[0][1] | (words[1][1] << 32)
        finger.symbol = symbol
        finger.code_word = code

    # window start

    def loop_step(self, finger, settings):
        loop_a = settings.loop_a
        loop_b = settings.loop_b
        mu = loop_a & 31
        dll_p = (loop_a >> 8) & 31
        dll_i = (loop_a >> 16) & 31
        pll_p = loop_b & 31
        pll_i = (loop_b >> 8) & 31
        e_i, e_q, p_i, p_q, l_i, l_q = finger.acc
        h_i = finger.gain_i >> 12
        h_q = finger.gain_q >> 12
        e_pll = p_q * h_i - p_i * h_q
        e_dll = (e_i - l_i) * h_i + (e_q - l_q) * h_q
        if loop_b >> 24 & 1:
            dg_i, dg_q = p_i >> mu, p_q >> mu
        else:
            dg_i = dg_q = 0
        if loop_b >> 25 & 1:
            dtheta = (e_pll >> pll_p) & MASK32
            dfreq = (e_pll >> pll_i) & MASK32
        else:
            dtheta = dfreq = 0
        if loop_b >> 26 & 1:
            dcode = sat(e_dll >> dll_p, 16)
            drate = sat(e_dll >> dll_i, 16)
        else:
            dcode = drate = 0
        return (dg_i, dg_q, dtheta, dfreq, dcode, drate, e_pll, e_dll)

    def window_start(self, n):
        old = self.copy
        new = self.active.copy()
        self.copy = new
        restart = self.restart
        self.restart = 0

        for f, finger in enumerate(self.own):
            enable = bool(new.finger[f][F_CTRL] & 1)
            start = enable and (not finger.enabled or restart >> f & 1)
            if finger.running and enable and not start:
                finger.pending = self.loop_step(finger, new)
                if self.trace is not None:
                    self.trace.append((n, f, finger.code, finger.theta, finger.freq,
                                       finger.rho, finger.gain_i, finger.gain_q,
                                       finger.pending))
            else:
                finger.pending = None
            finger.enabled = enable
            if start:
                delay = new.finger[f][F_DELAY] & 0x0FFFFFFF
                gain = new.finger[f][F_GAIN]
                finger.running = True
                finger.start = n
                finger.code = ((16 * n - delay) % CODE_RANGE) << 12
                finger.theta = new.finger[f][F_PHASE] & MASK32
                finger.freq = new.finger[f][F_FREQ] & MASK32
                finger.rho = signed(new.finger[f][F_RATE], 16)
                finger.gain_i = signed(gain, 16) * 256
                finger.gain_q = signed(gain >> 16, 16) * 256
                finger.symbol = -1
            elif not enable:
                finger.running = False
            finger.acc = [0] * 6

        for m, far in enumerate(self.far):
            enable = bool(new.far_ctrl[m] & 1)
            delay = new.far_delay[m] & 0x7F
            if not enable:
                far.waiting = far.active = False
            elif not far.enabled or restart >> (16 + m) & 1 or delay != far.delay:
                far.waiting = True
                far.active = False
            far.enabled = enable
            far.delay = delay

    # sample loop

    def run(self, fe, mod, writes, trace=None):
        """Run samples 0 .. len(fe) - 1 with writes given as (sample, address, data).

        Returns the residuals, the despread results as (finger, tap, q, i)
        and the outcome of every write."""
        self.trace = trace
        res = []
        dsp = []
        outcomes = []
        schedule = sorted(range(len(writes)), key=lambda k: writes[k][0])
        assert schedule == list(range(len(writes))), "writes must be in sample order"
        next_write = 0
        fingers = self.own
        far_fingers = self.far
        cos_table = COS
        sin_table = SIN

        for n in range(len(fe)):
            position = n & 127
            if position == 0:
                self.window_start(n)
                settings = self.copy
                code = settings.own_code & MASK32
                far_code = settings.far_code & MASK32
                engine_patterns = []
                for f in range(self.fingers):
                    engine = self.patterns[f >> 2]
                    engine_patterns.append(engine)
            while next_write < len(writes) and writes[next_write][0] <= n:
                _, address, data = writes[next_write]
                outcomes.append(self.write(address, data))
                next_write += 1

            valid, bit_q, bit_i = mod[n]
            self.store(n, valid, bit_q, bit_i)

            # replica of every running finger
            sum_i = 0
            sum_q = 0
            live = []
            for f in range(self.fingers):
                finger = fingers[f]
                if not finger.running:
                    continue
                if n != finger.start:
                    if position == 64 and finger.pending is not None:
                        dg_i, dg_q, dtheta, dfreq, dcode, drate = finger.pending[:6]
                        finger.pending = None
                        finger.code = (finger.code + SAMPLE_STEP + finger.rho + dcode) % PHASE_RANGE
                        finger.theta = (finger.theta + finger.freq + dtheta) & MASK32
                        finger.rho = sat(finger.rho + drate, 16)
                        finger.freq = (finger.freq + dfreq) & MASK32
                        finger.gain_i = sat(finger.gain_i + dg_i, 24)
                        finger.gain_q = sat(finger.gain_q + dg_q, 24)
                    else:
                        finger.code = (finger.code + SAMPLE_STEP + finger.rho) % PHASE_RANGE
                        finger.theta = (finger.theta + finger.freq) & MASK32
                if n - finger.start < WARM_UP:
                    continue

                phase = finger.code >> 12
                chip = phase >> 6
                row = phase & 63
                symbol = chip >> 5
                j = chip & 31
                if symbol != finger.symbol or code != finger.code_word:
                    self.load_chips(finger, symbol, code)
                pattern_i = (finger.chips_i >> j) & 255
                pattern_q = (finger.chips_q >> j) & 255
                tables = engine_patterns[f]
                early = tables[0][row]
                prompt = tables[1][row]
                late = tables[2][row]
                if early is None or prompt is None or late is None:
                    raise RuntimeError("finger %d uses table row %d, which was never written" % (f, row))
                p_i = prompt[pattern_i]
                p_q = prompt[pattern_q]
                k = finger.theta >> 24
                co = cos_table[k]
                si = sin_table[k]
                r_i = (p_i * co - p_q * si) >> 9
                r_q = (p_i * si + p_q * co) >> 9
                h_i = finger.gain_i >> 12
                h_q = finger.gain_q >> 12
                sum_i += (r_i * h_i - r_q * h_q) >> 10
                sum_q += (r_i * h_q + r_q * h_i) >> 10
                live.append((finger, co, si, early[pattern_i], early[pattern_q],
                             p_i, p_q, late[pattern_i], late[pattern_q]))

            # residual
            x_i, x_q = fe[n]
            res_i = sat(x_i - sum_i, 12)
            res_q = sat(x_q - sum_q, 12)
            res.append((res_i, res_q))

            # A residual at a code limit sets the clip flag after the
            # sample's writes, so a clear in the same sample loses to it.
            if res_i in CODE_LIMITS or res_q in CODE_LIMITS:
                self.status |= CLIP

            # correlations
            for finger, co, si, e_i, e_q, p_i, p_q, l_i, l_q in live:
                z_i = (res_i * co + res_q * si) >> 9
                z_q = (res_q * co - res_i * si) >> 9
                acc = finger.acc
                acc[0] += (z_i * e_i + z_q * e_q) >> 4
                acc[1] += (z_q * e_i - z_i * e_q) >> 4
                acc[2] += (z_i * p_i + z_q * p_q) >> 4
                acc[3] += (z_q * p_i - z_i * p_q) >> 4
                acc[4] += (z_i * l_i + z_q * l_q) >> 4
                acc[5] += (z_q * l_i - z_i * l_q) >> 4

            # despreader bank
            for m in range(self.fingers):
                far = far_fingers[m]
                if not far.enabled:
                    continue
                p = (n - far.delay) & 127
                if far.waiting:
                    if p != 0:
                        continue
                    far.waiting = False
                    far.active = True
                if not far.active:
                    continue
                acc = far.acc
                if p == 0:
                    acc[:] = [0] * 6
                for tap, chip_position in enumerate(((p + 2) & 127, p, (p - 2) & 127)):
                    if far_code >> (chip_position >> 2) & 1:
                        acc[2 * tap] -= res_i
                        acc[2 * tap + 1] -= res_q
                    else:
                        acc[2 * tap] += res_i
                        acc[2 * tap + 1] += res_q
                if p == 127:
                    for tap in range(3):
                        dsp.append((m, tap, sat(acc[2 * tap + 1] >> 3, 16),
                                    sat(acc[2 * tap] >> 3, 16)))

        while next_write < len(writes):
            _, address, data = writes[next_write]
            outcomes.append(self.write(address, data))
            next_write += 1
        self.sample = len(fe)
        return res, dsp, outcomes
