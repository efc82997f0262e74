"""Top datapath model: time of day, t4, differencing, phase error and servo.

Every function returns exactly the integers that tte_tod, tte_diff and tte_servo
produce. Times are in units of 2^-16 ns.
"""

MASK16 = (1 << 16) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

TOD_STEP = 61680
TOD_LAST_PHASE = 16

# T_core x 2^16 truncated (2^36 / 17 = 0xF0F0F0F0.F0...)
CORE_PERIOD_SCALED = 0xF0F0F0F0

# T_sample per 2^-16 sample, x 2^16 (400000/3 units = 133333.33 x 2^16 / 2^16)
SAMPLE_PERIOD_SCALED = 133333

TIME_ERROR_MAX = (1 << 47) - 1
TIME_ERROR_MIN = -(1 << 47)
PHASE_INTEGRATOR_MAX = (1 << 15) - 1
PHASE_INTEGRATOR_MIN = -(1 << 15)
MU_CENTRE = 1 << 15


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


class TimeOfDay:
    """Time-of-day counter as seen on tte_tod's outputs, one call per clock edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tod = 0
        self.phase = TOD_LAST_PHASE
        self.time_valid = False
        self.epoch = 0
        self.load_time = 0
        self.load_strobe = False

    def clock(self, in_time=0, in_strobe=False):
        if self.load_strobe:
            self.tod = self.load_time
            self.phase = TOD_LAST_PHASE
            self.time_valid = True
            self.epoch = (self.epoch + 1) & 0xFF
        else:
            carry = 0 if self.phase == TOD_LAST_PHASE else 1
            self.tod = (self.tod + TOD_STEP + carry) & MASK64
            self.phase = 0 if self.phase == TOD_LAST_PHASE else self.phase + 1
        self.load_time = in_time & MASK64
        self.load_strobe = bool(in_strobe)


def tod_after_load(load_time, cycles):
    """Time of day `cycles` clock edges after the loaded value first appears."""
    return (load_time + (cycles * (1 << 20)) // 17) & MASK64


def latency_product(cross_latency):
    return cross_latency * CORE_PERIOD_SCALED


def summary_fields(beat):
    return {
        "aborted": (beat >> 63) & 1,
        "event": (beat >> 59) & 0xF,
        "lag": (beat >> 54) & 0x1F,
        "count": (beat >> 46) & 0xFF,
        "gap": (beat >> 45) & 1,
        "magnitude": (beat >> 32) & 0x1FFF,
        "fraction": signed(beat >> 16, 16),
        "phase": beat & MASK16,
    }


def make_summary(event, lag, count, fraction, phase, magnitude=0, gap=0):
    return ((event & 0xF) << 59 | (lag & 0x1F) << 54 | (count & 0xFF) << 46 | (gap & 1) << 45
            | (magnitude & 0x1FFF) << 32 | (fraction & MASK16) << 16 | (phase & MASK16))


def arrival_correction(count, lag, fraction, mu, cross_latency):
    """Rounded correction rC added to T_cmd; returns (rC, scaled sum before rounding)."""
    # take off the interpolator's fixed delay of one sample
    position = (lag - 1) * 65536 + 2 * fraction
    scaled = (count * CORE_PERIOD_SCALED - latency_product(cross_latency)
              + position * SAMPLE_PERIOD_SCALED - mu * SAMPLE_PERIOD_SCALED + (1 << 15))
    return scaled >> 16, scaled


def form_t4(command_time, count, lag, fraction, mu, cross_latency):
    correction, _ = arrival_correction(count, lag, fraction, mu, cross_latency)
    return (command_time + correction) & MASK64


def time_error(t1, t2, t3, t4):
    """Offset ((t2 - t1) - (t4 - t3)) / 2, floored, saturated to 48 bits."""
    difference = signed(t2 - t1 + t3 - t4, 64)
    return saturate(difference >> 1, TIME_ERROR_MIN, TIME_ERROR_MAX)


def phase_error(peer_phase, own_phase, half_turn):
    difference = signed(peer_phase - own_phase, 16)
    return signed((difference >> 1) + (half_turn & 1) * (1 << 15), 16)


class Servo:
    """PI loops for time and phase, state per peer. Gains are unsigned Q8.8."""

    def __init__(self, peers=8):
        self.time_integrator = [0] * peers
        self.phase_integrator = [0] * peers

    def update(self, peer, error, phase_err, phase_enable, kp_time, ki_time, kp_phase, ki_phase):
        integrator = self.time_integrator[peer]
        correction = saturate(integrator + (((kp_time + ki_time) * error) >> 8),
                              TIME_ERROR_MIN, TIME_ERROR_MAX)
        self.time_integrator[peer] = saturate(integrator + ((ki_time * error) >> 8),
                                              TIME_ERROR_MIN, TIME_ERROR_MAX)
        mu = None
        if phase_enable:
            phase_integrator = self.phase_integrator[peer]
            mu = saturate(MU_CENTRE + phase_integrator + (((kp_phase + ki_phase) * phase_err) >> 8),
                          0, MASK16)
            self.phase_integrator[peer] = saturate(phase_integrator + ((ki_phase * phase_err) >> 8),
                                                   PHASE_INTEGRATOR_MIN, PHASE_INTEGRATOR_MAX)
        return correction, mu


class Exchange:
    """Message and report records of the differencing unit, per peer (transaction level)."""

    def __init__(self, peers=8):
        self.message = [None] * peers
        self.report = [None] * peers

    def take_message(self, peer, exchange, t1, t2, t3, peer_phase, epoch):
        self.message[peer] = dict(exchange=exchange, t1=t1, t2=t2, t3=t3, phase=peer_phase, epoch=epoch)
        return self._match(peer)

    def take_summary(self, peer, beat, command_time, mu, cross_latency, epoch, time_valid):
        fields = summary_fields(beat)
        if fields["aborted"] or not time_valid:
            return None, None
        t4 = form_t4(command_time, fields["count"], fields["lag"], fields["fraction"], mu, cross_latency)
        self.report[peer] = dict(exchange=fields["event"], t4=t4, phase=fields["phase"], epoch=epoch)
        return t4, self._match(peer)

    def _match(self, peer):
        message = self.message[peer]
        report = self.report[peer]
        if message is None or report is None:
            return None
        if message["exchange"] != report["exchange"] or message["epoch"] != report["epoch"]:
            return None
        self.message[peer] = None
        self.report[peer] = None
        return dict(t1=message["t1"], t2=message["t2"], t3=message["t3"], t4=report["t4"],
                    peer_phase=message["phase"], own_phase=report["phase"])
