#!/usr/bin/env python3

# CONSTANTS
MARKER_PATTERN = 0x4D524B5253504C48
MARKER_PERIOD = 256
NUM_LANES = 5
NUM_LOGICAL = 4
WORD_MASK = (1 << 128) - 1
COUNTER_MASK = 0xFFFF

WINDOW = 96
AGE_SUM = WINDOW * (WINDOW - 1) // 2
DEAD_DELTA = 0xFFFF
SCORE_WIDTH = 40

RESET_LIMITS = {
    "err_slope": 0xFFFFFFFF,
    "bias_slope": 0xFFFFFFFF,
    "power_slope": 0xFFFFFFFF,
    "err_sum": 0x00060000,
}
RESET_TIMEOUT = 0x10000

ERROR_DELTA, LASER_BIAS, RX_POWER = 0, 1, 2


def popcount(value):
    return bin(value).count("1")


# MARKER AND BIP-8
def bip8(words):
    parity = 0
    for word in words:
        for byte in range(16):
            parity ^= (word >> (8 * byte)) & 0xFF
    return parity


def marker_word(epoch, bip):
    return (MARKER_PATTERN << 64) | ((epoch & 0xF) << 60) | ((bip & 0xFF) << 48)


def marker_matches(word):
    hits = 0
    for byte in range(8):
        if (word >> (64 + 8 * byte)) & 0xFF == (MARKER_PATTERN >> (8 * byte)) & 0xFF:
            hits += 1
    return hits >= 6


def marker_epoch(word):
    return (word >> 60) & 0xF


def marker_bip(word):
    return (word >> 48) & 0xFF


def bad_bip_mask(bad_bits):
    return (1 << bad_bits) - 1


class LaneFramer:
    """Far-end transmitter of one lane: a marker then 255 data words per period."""

    def __init__(self):
        self.parity = 0

    def period(self, data_words, epoch, bad_bits=0):
        # A marker with bad_bits of its BIP field inverted costs exactly that many
        # counts at the receiver, wherever the errors really came from.
        assert len(data_words) == MARKER_PERIOD - 1
        assert 0 <= bad_bits <= 8
        marker = marker_word(epoch, self.parity ^ bad_bip_mask(bad_bits))
        self.parity = bip8(data_words)
        return [marker] + list(data_words)


def bit_stream(words):
    bits = 0
    for index, word in enumerate(words):
        bits |= (word & WORD_MASK) << (128 * index)
    return bits


def slipped_words(words, slip):
    """Words as they reach the pins when the stream is delayed by slip bits."""
    bits = bit_stream(words) << slip
    return [(bits >> (128 * index)) & WORD_MASK for index in range(len(words) + 1)]


# LANE RECEIVER
HUNT, CHECK, LOCKED = "hunt", "check", "locked"


class LaneReceiver:
    """Aligner, lock and BIP-8 check of one lane, one call per rx_clk cycle."""

    def __init__(self):
        self.previous = 0
        self.current = 0
        self.slip = 0
        self.state = HUNT
        self.hunt_count = 0
        self.place = 0
        self.misses = 0
        self.parity = 0
        self.compare_armed = False
        self.pending = 0
        self.errors = 0

    def aligned(self):
        return (((self.current << 128) | self.previous) >> self.slip) & WORD_MASK

    def _next_slip(self):
        self.slip = (self.slip + 1) % 128
        self.state = HUNT
        self.hunt_count = 0
        self.compare_armed = False

    def cycle(self, word=0, valid=True):
        marker = False
        if valid:
            self.previous, self.current = self.current, word & WORD_MASK
            marker = self._word(self.aligned())

        if self.pending:
            self.pending -= 1
            self.errors = (self.errors + 1) & COUNTER_MASK
        return marker

    def _word(self, word):
        # Hunt
        if self.state == HUNT:
            if marker_matches(word):
                self.state = CHECK
                self.place = 1
                self.parity = 0
                return True
            self.hunt_count += 1
            if self.hunt_count == MARKER_PERIOD:
                self._next_slip()
            return False

        # Check and locked
        if self.place != 0:
            self.place = (self.place + 1) % MARKER_PERIOD
            self.parity ^= bip8([word])
            return False

        self.place = 1
        matched = marker_matches(word)
        if self.state == CHECK:
            if not matched:
                self._next_slip()
                return False
            self.state = LOCKED
            self.misses = 0
        else:
            self.misses = 0 if matched else self.misses + 1
            if self.misses == 4:
                self._next_slip()
                return False
            if self.compare_armed:
                self.pending += popcount(self.parity ^ marker_bip(word))
            self.compare_armed = True
        self.parity = 0
        return True

    @property
    def locked(self):
        return self.state == LOCKED


# RECORDS AND THE RING
def record_word(timestamp, error_delta, laser_bias, rx_power):
    return ((timestamp & 0xFFFF) << 48) | ((error_delta & 0xFFFF) << 32) | \
        ((laser_bias & 0xFFFF) << 16) | (rx_power & 0xFFFF)


def record_fields(record):
    return ((record >> 48) & 0xFFFF, (record >> 32) & 0xFFFF,
            (record >> 16) & 0xFFFF, record & 0xFFFF)


def ring_location(lane, slot):
    return slot % 2, 48 * lane + slot // 2


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def slope_numerator(sum_y, sum_xy):
    return to_signed(96 * sum_xy - 4560 * sum_y, SCORE_WIDTH)


def lane_score(numerator):
    shifted = numerator >> 4
    return max(-(1 << 31), min((1 << 31) - 1, shifted)) & 0xFFFFFFFF


class LaneFit:
    def __init__(self, sums, sums_xy, alive, limits):
        self.sums = sums
        self.numerators = [slope_numerator(sums[i], sums_xy[i]) for i in range(3)]
        error_f, bias_f, power_f = self.numerators
        self.rules = {
            "dead": not alive,
            "err_sum": sums[ERROR_DELTA] > limits["err_sum"],
            "err_slope": error_f > 16 * limits["err_slope"],
            "bias_slope": bias_f > 16 * limits["bias_slope"],
            "power_slope": to_signed(-power_f, SCORE_WIDTH) > 16 * limits["power_slope"],
        }
        self.flagged = any(self.rules.values())
        self.score = lane_score(error_f)


class ScorePass:
    def __init__(self, tick, fits):
        self.tick = tick
        self.fits = fits
        self.flags = sum(1 << lane for lane, fit in enumerate(fits) if fit.flagged)
        self.scores = [fit.score for fit in fits]

    def lanes_by_rule(self, rule):
        return [lane for lane, fit in enumerate(self.fits) if fit.rules[rule]]


class Correlator:
    """Tick records into the two ring RAMs and score the last 96 ticks."""

    def __init__(self, limits=None, scoring=True):
        self.limits = dict(RESET_LIMITS if limits is None else limits)
        self.scoring = scoring
        self.rams = [[0] * 256, [0] * 256]
        self.ticks = 0
        self.passes = 0
        self.baseline = None
        self.alive = [True] * NUM_LANES

    def tick(self, counters, beats, alive=None):
        alive = [True] * NUM_LANES if alive is None else list(alive)
        slot = self.ticks % WINDOW
        for lane in range(NUM_LANES):
            if not alive[lane]:
                delta = DEAD_DELTA
            elif self.baseline is None:
                delta = 0
            else:
                delta = (counters[lane] - self.baseline[lane]) & COUNTER_MASK
            ram, address = ring_location(lane, slot)
            self.rams[ram][address] = record_word(
                self.ticks, delta, beats[lane] >> 16, beats[lane])
        self.baseline = [value & COUNTER_MASK for value in counters]
        self.alive = alive
        latest = self.ticks
        self.ticks += 1

        if self.scoring and self.ticks >= WINDOW:
            self.passes += 1
            return self.score(latest)
        return None

    def score(self, latest):
        fits = []
        for lane in range(NUM_LANES):
            sums = [0, 0, 0]
            sums_xy = [0, 0, 0]

            # One chunk of 48 records per RAM
            for ram in range(2):
                for half in range(WINDOW // 2):
                    slot = 2 * half + ram
                    age = (slot - latest - 1) % WINDOW
                    fields = record_fields(self.rams[ram][48 * lane + half])[1:]
                    for series, value in enumerate(fields):
                        sums[series] += value
                        sums_xy[series] += age * value

            fits.append(LaneFit(sums, sums_xy, self.alive[lane], self.limits))
        return ScorePass(latest, fits)


def score_ticks(errors, beats, limits, alive=None):
    """Score a run of ticks from injected error counts, as the testbench drives it."""
    correlator = Correlator(limits)
    counters = [0] * NUM_LANES
    passes = []
    for tick in range(len(errors)):
        counters = [(counters[lane] + errors[tick][lane]) & COUNTER_MASK
                    for lane in range(NUM_LANES)]
        result = correlator.tick(counters, beats[tick],
                                 None if alive is None else alive[tick])
        if result is not None:
            passes.append(result)
    return passes


# MAPS
IDENTITY_MAP = (0, 1, 2, 3)


def pack_map(lanes):
    return sum((lane & 7) << (3 * k) for k, lane in enumerate(lanes))


def unpack_map(value):
    return tuple((value >> (3 * k)) & 7 for k in range(NUM_LOGICAL))


def spare_of(lanes):
    return (set(range(NUM_LANES)) - set(lanes)).pop()


def failover_map(lanes, vacated):
    spare = spare_of(lanes)
    return tuple(spare if lane == vacated else lane for lane in lanes)


def fec_word(words, lanes):
    return sum(words[lane] << (128 * k) for k, lane in enumerate(lanes))


# RESTRIPE CROSSBAR
COMMIT, KEEP, RESYNC, ACQUIRE, NONE = "commit", "keep", "resync", "acquire", "none"


class Crossbar:
    """Map decision on marker rows; a core reset leaves the map unknown."""

    def __init__(self, known=False, epoch=0, lanes=IDENTITY_MAP):
        self.known = known
        self.epoch = epoch
        self.lanes = tuple(lanes)
        self.pending = None
        self.resyncs = 0
        self.hold = False

    def arm(self, epoch, lanes):
        self.pending = (epoch & 0xF, tuple(lanes))

    def disarm(self):
        self.pending = None

    @staticmethod
    def showing(lanes, epochs, group, epoch):
        return sum(1 for lane in lanes
                   if group >> lane & 1 and epochs[lane] == epoch)

    def marker_row(self, epochs, group, far_epoch=None, far_lanes=None):
        """epochs[l] is lane l's marker epoch on this row, None when it is no marker."""
        events = []
        if self.known:
            # Commit
            if self.pending is not None:
                pending_epoch, pending_lanes = self.pending
                if self.showing(pending_lanes, epochs, group, pending_epoch) >= 3:
                    self.epoch, self.lanes = self.pending
                    self.pending = None
                    self.hold = False
                    return [COMMIT]

            # Keep
            if self.showing(self.lanes, epochs, group, self.epoch) >= 3:
                self.hold = False
                return [KEEP]

            # Unknown epoch
            pending_epoch = None if self.pending is None else self.pending[0]
            foreign = sum(1 for lane in self.lanes
                          if group >> lane & 1 and epochs[lane] is not None
                          and epochs[lane] not in (self.epoch, pending_epoch))
            if foreign < 3:
                # An undecided row leaves the far end's epoch in doubt, so the
                # output stays invalid until a marker row decides again.
                self.hold = True
                return [NONE]
            self.known = False
            self.pending = None
            self.resyncs += 1
            events.append(RESYNC)

        # Acquire from the far end
        if far_lanes is not None and \
                self.showing(far_lanes, epochs, group, far_epoch & 0xF) >= 3:
            self.known = True
            self.epoch = far_epoch & 0xF
            self.lanes = tuple(far_lanes)
            self.hold = False
            events.append(ACQUIRE)
        return events or [NONE]

    def row(self, group):
        """Output of a row under the map now in force."""
        valid = self.known and not self.hold and all(group >> lane & 1 for lane in self.lanes)
        return valid, self.epoch, self.lanes


class Segment:
    def __init__(self, marker, events, valid, epoch, lanes):
        self.marker = marker
        self.events = events
        self.valid = valid
        self.epoch = epoch
        self.lanes = lanes


def restripe(marker_epochs, crossbar=None, groups=None, far=None, actions=None):
    """Run marker rows through the crossbar.

    marker_epochs[m][l] is the epoch that lane l shows on marker row m, or None.
    groups[m] is the group mask, far[m] the (epoch, lanes) on fov_far_ and
    actions[m] is ("arm", epoch, lanes) or ("disarm",), applied before row m.
    Segment m holds for rows 256 m up to 256 m + 255.
    """
    crossbar = Crossbar() if crossbar is None else crossbar
    segments = []
    for marker, epochs in enumerate(marker_epochs):
        action = (actions or {}).get(marker)
        if action is not None and action[0] == "arm":
            crossbar.arm(action[1], action[2])
        elif action is not None:
            crossbar.disarm()

        group = (1 << NUM_LANES) - 1 if groups is None else groups[marker]
        far_epoch, far_lanes = (None, None) if far is None else far[marker]
        events = crossbar.marker_row(epochs, group, far_epoch, far_lanes)
        valid, epoch, lanes = crossbar.row(group)
        segments.append(Segment(marker, events, valid, epoch, lanes))
    return segments


def lanes_on_row(segments, row):
    segment = segments[row // MARKER_PERIOD]
    return segment.lanes if segment.valid else None


def far_end_epochs(epoch_per_marker, silent=()):
    """Every lane carries the far end's epoch; lanes in silent show no marker."""
    return [tuple(None if lane in silent else epoch for lane in range(NUM_LANES))
            for epoch in epoch_per_marker]


# FAILOVER CONTROLLER
TIMED_OUT, COMMITTED, NO_ACK, WITHDRAWN, STRAY_ACK = \
    "timed_out", "committed", "no_ack", "withdrawn", "stray_ack"


class Failover:
    """Request side of the failover, stepped by core cycle numbers."""

    def __init__(self, crossbar, timeout=RESET_TIMEOUT, enabled=True, last_requested=0):
        self.crossbar = crossbar
        self.last_requested = last_requested
        self.timeout = timeout
        self.enabled = enabled
        self.request = None
        self.start = 0
        self.ack_seen = False
        self.commit_seen = False
        self.timed_out = False
        self.events = []
        self.committed = 0

    @property
    def outstanding(self):
        return self.request is not None

    def _send(self, now, vacated):
        lanes = failover_map(self.crossbar.lanes, vacated)
        # A withdrawn epoch may still be committed by the far end, so it is
        # never reused; the current epoch is skipped as well.
        epoch = (self.last_requested + 1) & 0xF
        if epoch == self.crossbar.epoch:
            epoch = (epoch + 1) & 0xF
        self.last_requested = epoch
        self.request = (epoch, lanes)
        self.crossbar.arm(*self.request)
        self.start = now
        self.ack_seen = self.commit_seen = self.timed_out = False
        return self.request

    def _spare_usable(self, alive, group):
        spare = spare_of(self.crossbar.lanes)
        return alive >> spare & 1 and group >> spare & 1, spare

    def pass_end(self, now, flags, alive, group):
        if not self.enabled or self.outstanding or not self.crossbar.known:
            return None
        flagged = [lane for lane in sorted(self.crossbar.lanes) if flags >> lane & 1]
        usable, spare = self._spare_usable(alive, group)
        if not flagged or not usable or flags >> spare & 1:
            return None
        return self._send(now, flagged[0])

    def force(self, now, lane, alive, group):
        if self.outstanding or not self.crossbar.known or lane not in self.crossbar.lanes:
            return None
        usable, _ = self._spare_usable(alive, group)
        return self._send(now, lane) if usable else None

    def _end(self, event=None):
        if event is not None:
            self.events.append(event)
        self.request = None

    def advance(self, now):
        if not self.outstanding or self.timed_out or now - self.start < self.timeout:
            return
        self.timed_out = True
        if self.commit_seen:
            self._end(NO_ACK)
        else:
            self.events.append(TIMED_OUT)

    def acknowledge(self, now):
        self.advance(now)
        if not self.outstanding or self.ack_seen:
            self.events.append(STRAY_ACK)
            return
        self.ack_seen = True
        if self.commit_seen:
            self._end()

    def crossbar_events(self, now, events):
        self.advance(now)
        if COMMIT in events:
            self.committed += 1
            self.events.append(COMMITTED)
            if not self.outstanding:
                return
            self.commit_seen = True
            if self.ack_seen:
                self._end()
            elif self.timed_out:
                self._end(NO_ACK)
        if RESYNC in events and self.outstanding:
            self._end(WITHDRAWN)

    def cancel(self, now):
        self.advance(now)
        if self.outstanding:
            self.crossbar.disarm()
            self._end(WITHDRAWN)
