#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import spree_model as model

ALL_LANES = 0b11111


# MARKER AND BIP-8
def framed_stream(rng, periods, epoch, bad_bits):
    framer = model.LaneFramer()
    words = []
    for period in range(periods):
        data = [rng.getrandbits(128) for _ in range(model.MARKER_PERIOD - 1)]
        words += framer.period(data, epoch, bad_bits.get(period, 0))
    return words


def test_marker_match_tolerates_two_bytes():
    marker = model.marker_word(5, 0xA5)
    assert model.marker_matches(marker)
    assert model.marker_epoch(marker) == 5 and model.marker_bip(marker) == 0xA5
    two_bytes = marker ^ (0x01 << 64) ^ (0x80 << 120)
    assert model.marker_matches(two_bytes)
    assert not model.marker_matches(two_bytes ^ (0x10 << 96))


def test_receiver_locks_and_counts_bip_errors():
    rng = random.Random(11)
    bad_bits = {5: 3, 6: 8, 8: 1}
    words = framed_stream(rng, 10, 0, bad_bits)
    for slip in (0, 3):
        receiver = model.LaneReceiver()
        locked_at = None
        for index, word in enumerate(model.slipped_words(words, slip)):
            receiver.cycle(word)
            if receiver.locked and locked_at is None:
                locked_at = index
        for _ in range(16):
            receiver.cycle(valid=False)
        assert receiver.slip == slip
        assert locked_at <= (slip + 2) * model.MARKER_PERIOD
        assert receiver.errors == (12 if slip == 0 else 9)


# SCORING
def steady_beats(bias=0x5A00, power=0x4800):
    return [(bias << 16) | power] * model.NUM_LANES


def test_linear_series_gives_exact_numerator():
    correlator = model.Correlator()
    counters = [0] * model.NUM_LANES
    result = None
    for tick in range(model.WINDOW):
        counters = [(value + 3) & model.COUNTER_MASK for value in counters]
        beats = steady_beats(bias=0x1000 + 2 * tick, power=0x8000 - tick)
        result = correlator.tick(counters, beats)
    fit = result.fits[0]

    # The first tick writes a delta of 0, so the error series is not flat
    assert fit.numerators[model.LASER_BIAS] == 2 * 7077120
    assert fit.numerators[model.RX_POWER] == -7077120
    assert fit.sums[model.ERROR_DELTA] == 3 * 95
    assert fit.numerators[model.ERROR_DELTA] == 96 * 3 * 4560 - 4560 * 3 * 95
    assert all(value % 16 == 0 for value in fit.numerators)


def test_ring_and_ages():
    assert model.ring_location(4, 95) == (1, 48 * 4 + 47)
    assert model.ring_location(0, 0) == (0, 0)
    latest = 200
    ages = sorted((slot - latest - 1) % model.WINDOW for slot in range(model.WINDOW))
    assert ages == list(range(model.WINDOW))
    assert (latest % model.WINDOW - latest - 1) % model.WINDOW == 95


def test_dead_lane_and_counter_wrap():
    correlator = model.Correlator(dict(model.RESET_LIMITS, err_sum=1000))
    counters = [0xFFF0] * model.NUM_LANES
    alive = [True] * model.NUM_LANES
    result = None
    for tick in range(model.WINDOW):
        counters = [(value + 1) & model.COUNTER_MASK for value in counters]
        alive[3] = tick != 50
        result = correlator.tick(counters, steady_beats(), alive)
    assert result.fits[0].sums[model.ERROR_DELTA] == 95
    assert result.fits[3].sums[model.ERROR_DELTA] == 94 + model.DEAD_DELTA
    assert result.flags == 1 << 3
    assert result.lanes_by_rule("err_sum") == [3]

    result = correlator.tick(counters, steady_beats(), [True, True, True, True, False])
    assert result.lanes_by_rule("dead") == [4]


def test_score_formatting():
    assert model.lane_score(1 << 36) == 0x7FFFFFFF
    assert model.lane_score(-(1 << 36)) == 0x80000000
    assert model.lane_score(-16) == 0xFFFFFFFF
    assert model.slope_numerator(0, 1 << 40) == 0


def test_constantly_bad_lane_is_flagged_by_sum():
    passes = gen_vectors.build_cases()[1][4]
    for result in passes:
        assert result.flags == 1 << 1
        assert result.lanes_by_rule("err_sum") == [1]
        assert result.lanes_by_rule("err_slope") == []
    assert [result.fits[1].numerators[model.ERROR_DELTA] for result in passes[1:]] == [0] * 4


def test_vectors_are_current():
    for case in gen_vectors.build_cases():
        for file_name, text in gen_vectors.case_files(*case).items():
            with open(os.path.join(gen_vectors.CASES_DIR, file_name)) as handle:
                assert handle.read() == text, file_name


# RESTRIPE AND FAILOVER
class Link:
    """Crossbar and failover stepped one marker row per call, 256 core cycles apart."""

    def __init__(self, epoch=2, lanes=model.IDENTITY_MAP, timeout=1000):
        self.crossbar = model.Crossbar(known=True, epoch=epoch, lanes=lanes)
        self.failover = model.Failover(self.crossbar, timeout=timeout, last_requested=epoch)
        self.marker = 0
        self.far = (epoch, tuple(lanes))

    @property
    def now(self):
        return self.marker * model.MARKER_PERIOD

    def send(self, epochs=None, group=ALL_LANES):
        if epochs is None:
            epochs = (self.far[0],) * model.NUM_LANES
        self.failover.advance(self.now)
        events = self.crossbar.marker_row(epochs, group, *self.far)
        self.failover.crossbar_events(self.now, events)
        self.marker += 1
        return events

    def far_end_moves(self, epoch, lanes):
        self.far = (epoch, tuple(lanes))


def test_late_commit_after_timeout_loads_requested_map():
    link = Link()
    request = link.failover.pass_end(link.now, 1 << 1, ALL_LANES, ALL_LANES)
    assert request == (3, (0, 4, 2, 3))

    for _ in range(10):
        assert link.send() == [model.KEEP]
    assert link.failover.events == [model.TIMED_OUT]
    assert link.failover.outstanding and link.crossbar.pending == request

    link.failover.acknowledge(link.now)
    link.far_end_moves(*request)
    assert link.send() == [model.COMMIT]
    assert link.crossbar.row(ALL_LANES) == (True, 3, (0, 4, 2, 3))
    assert not link.failover.outstanding
    assert link.failover.events == [model.TIMED_OUT, model.COMMITTED]


def test_segments_switch_on_first_new_epoch_row():
    crossbar = model.Crossbar(known=True, epoch=7, lanes=model.IDENTITY_MAP)
    epochs = model.far_end_epochs([7, 7, 7, 8, 8])
    segments = model.restripe(epochs, crossbar, actions={1: ("arm", 8, (0, 1, 4, 3))})
    assert [segment.events for segment in segments] == \
        [[model.KEEP]] * 3 + [[model.COMMIT], [model.KEEP]]
    assert model.lanes_on_row(segments, 3 * 256 - 1) == (0, 1, 2, 3)
    assert model.lanes_on_row(segments, 3 * 256) == (0, 1, 4, 3)
    assert segments[3].epoch == 8


def test_vacated_marker_error_does_not_delay_commit():
    for vacated_shows in (None, 11, 2):
        link = Link()
        request = link.failover.pass_end(link.now, 1 << 1, ALL_LANES, ALL_LANES)
        link.send()
        link.failover.acknowledge(link.now)
        link.far_end_moves(*request)

        # Lane 3 is also corrupted, so only three lanes of the new map agree
        epochs = (3, vacated_shows, 3, None, 3)
        assert link.send(epochs) == [model.COMMIT]
        assert link.crossbar.lanes == (0, 4, 2, 3) and link.crossbar.epoch == 3


def test_commit_counts_three_lanes_of_new_map():
    link = Link()
    request = link.failover.pass_end(link.now, 1 << 2, ALL_LANES, ALL_LANES)
    link.far_end_moves(*request)
    assert link.send((3, None, 3, 3, 3), group=0b01111) == [model.NONE]
    # An undecided marker row holds the output invalid
    assert link.crossbar.row(0b01111) == (False, 2, model.IDENTITY_MAP)

    assert link.send(group=0b01111) == [model.COMMIT]
    assert link.crossbar.row(0b01111) == (False, 3, (0, 1, 4, 3))
    assert link.crossbar.row(ALL_LANES) == (True, 3, (0, 1, 4, 3))


def test_two_flagged_lanes_move_one_at_a_time():
    link = Link(timeout=100000)
    flags = (1 << 1) | (1 << 2)
    first = link.failover.pass_end(link.now, flags, ALL_LANES, ALL_LANES)
    assert first == (3, (0, 4, 2, 3))
    assert link.failover.pass_end(link.now + 300, flags, ALL_LANES, ALL_LANES) is None

    link.far_end_moves(*first)
    link.send()
    link.failover.acknowledge(link.now)
    assert not link.failover.outstanding

    # The vacated lane is the spare now and is still flagged
    assert model.spare_of(link.crossbar.lanes) == 1
    assert link.failover.pass_end(link.now, flags, ALL_LANES, ALL_LANES) is None

    second = link.failover.pass_end(link.now, 1 << 2, ALL_LANES, ALL_LANES)
    assert second == (4, (0, 4, 1, 3))
    link.failover.acknowledge(link.now)
    link.far_end_moves(*second)
    assert link.send() == [model.COMMIT]
    assert link.failover.committed == 2 and not link.failover.outstanding


def test_no_move_without_usable_spare():
    link = Link()
    assert link.failover.pass_end(0, (1 << 0) | (1 << 4), ALL_LANES, ALL_LANES) is None
    assert link.failover.pass_end(0, 1 << 0, 0b01111, ALL_LANES) is None
    assert link.failover.pass_end(0, 1 << 0, ALL_LANES, 0b01111) is None
    assert link.failover.pass_end(0, 1 << 4, ALL_LANES, ALL_LANES) is None
    assert link.failover.force(0, 4, ALL_LANES, ALL_LANES) is None
    assert link.failover.force(0, 2, ALL_LANES, ALL_LANES) == (3, (0, 1, 4, 3))


def test_timeout_after_commit_reports_missing_acknowledge():
    link = Link(timeout=1000)
    request = link.failover.pass_end(link.now, 1 << 0, ALL_LANES, ALL_LANES)
    link.far_end_moves(*request)
    link.send()
    assert link.failover.outstanding
    link.failover.advance(1000)
    assert not link.failover.outstanding
    assert link.failover.events == [model.COMMITTED, model.NO_ACK]
    link.failover.acknowledge(1200)
    assert link.failover.events[-1] == model.STRAY_ACK


def test_cancelled_map_committed_far_away_resyncs():
    link = Link()
    request = link.failover.pass_end(link.now, 1 << 3, ALL_LANES, ALL_LANES)
    link.send()
    link.failover.cancel(link.now)
    assert link.crossbar.pending is None
    assert link.failover.events == [model.WITHDRAWN]

    link.far_end_moves(*request)
    assert link.send() == [model.RESYNC, model.ACQUIRE]
    assert link.crossbar.known and link.crossbar.lanes == (0, 1, 2, 4)
    assert link.crossbar.resyncs == 1


def test_resync_withdraws_request_and_waits_for_far_end():
    link = Link()
    link.failover.pass_end(link.now, 1 << 0, ALL_LANES, ALL_LANES)
    assert link.send((9,) * 5) == [model.RESYNC]
    assert not link.crossbar.known and not link.failover.outstanding
    assert link.failover.events == [model.WITHDRAWN]
    assert link.crossbar.row(ALL_LANES)[0] is False

    link.far_end_moves(9, (3, 2, 1, 0))
    assert link.send((9,) * 5) == [model.ACQUIRE]
    assert link.crossbar.row(ALL_LANES) == (True, 9, (3, 2, 1, 0))


def test_keep_survives_one_bad_marker_and_reset_acquires():
    link = Link()
    assert link.send((2, None, 2, 2, 2)) == [model.KEEP]
    assert link.send((2, 5, 5, 2, 2)) == [model.NONE]
    assert link.crossbar.known

    crossbar = model.Crossbar()
    assert crossbar.row(ALL_LANES)[0] is False
    far_map = (1, 2, 3, 4)
    assert crossbar.marker_row((6, 6, None, None, 6), ALL_LANES, 6, far_map) == [model.NONE]
    assert crossbar.marker_row((6, 6, 6, 6, 6), 0b11011, 6, far_map) == [model.ACQUIRE]
    assert crossbar.row(0b11011) == (False, 6, far_map)
    assert model.unpack_map(model.pack_map(far_map)) == far_map
    assert model.pack_map(model.IDENTITY_MAP) == 0o3210


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        test()
        print("pass", name)
    print("%d tests passed" % len(tests))


if __name__ == "__main__":
    main()
