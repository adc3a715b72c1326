import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import prs_model as m  # noqa: E402


# HELPERS

def active_beam(avg_shift=0, hold=None, release=None, atten=None):
    beam = m.Beam()
    beam.write(m.REG_AVG_SHIFT, avg_shift)
    if hold is not None:
        beam.write(m.REG_HOLD, hold)
    if release is not None:
        beam.write(m.REG_RELEASE, release)
    if atten is not None:
        beam.write(m.REG_ATTEN, atten)
    beam.write(m.REG_CTRL, 1)
    return beam


def set_mask(beam, bins, **fields):
    for bin_index in bins:
        beam.write(m.N_BINS + bin_index, m.mask_entry(**fields))


def run_frame(beam, data_of_bin, sof=True):
    """Bins 0 to 255 in order; returns the steps."""
    steps = []
    for bin_index in range(m.N_BINS):
        data = data_of_bin.get(bin_index, 0) if isinstance(data_of_bin, dict) else data_of_bin
        steps.append(beam.step(sof and bin_index == 0, bin_index, data))
    return steps


def reports_of(steps):
    return [word for step in steps for _, word in step.reports]


def events_of(steps):
    return [step.event for step in steps if step.event is not None]


# PACKAGE

def test_carrier_count_comes_from_package():
    text = m.PACKAGE_PATH.read_text()
    written = int(re.search(r"N_CARRIERS\s*=\s*(\d+)", text).group(1))
    assert m.N_CARRIERS == written
    assert m.Beam().read(m.REG_PARAM) == written
    assert m.UNITY == 512


# SCALING

def test_unity_passes_every_sample():
    for x in range(m.SAMPLE_MIN, m.SAMPLE_MAX + 1):
        assert m.scale(x, 512) == x
    beam = active_beam()
    data = [m.join_sample(-8192, 8191), m.join_sample(1, -1), m.join_sample(0, 0)]
    for index, value in enumerate(data):
        step = beam.step(index == 0, index, value)
        assert step.out == (index == 0, index, value)
        assert step.event is None and step.reports == []


def test_scaling_rounds_half_up_with_arithmetic_shift():
    # (3*128 + 256) >> 9 = 640 >> 9 = 1 and (-384 + 256) >> 9 = -128 >> 9 = -1
    assert m.scale(3, 128) == 1
    assert m.scale(-3, 128) == -1
    # x * 256 is exactly x / 2: 1 -> 512 >> 9 = 1, -1 -> 0 >> 9 = 0
    assert m.scale(1, 256) == 1
    assert m.scale(-1, 256) == 0
    assert m.scale(200, 128) == 50
    assert m.scale(40, 0x0C0) == 15


def test_scaling_saturates_both_ends():
    # 8191 * 1023 + 256 = 8379649, >> 9 = 16366
    assert m.scale(8191, 1023) == 8191
    # -8192 * 1023 + 256 = -8380160, >> 9 = -16368
    assert m.scale(-8192, 1023) == -8192
    # 8191 * 513 + 256 = 4202239, >> 9 = 8207
    assert m.scale(8191, 513) == 8191
    assert m.scale(-8192, 513) == -8192
    assert m.scale(-8192, 0) == 0


# AVERAGE

def test_average_with_shift_0_is_the_power():
    # p = 3*3 + 4*4 = 25, new = 1000 + (400 - 1000) = 400, level 1
    assert m.average_update(1000, 25, 0) == 400
    assert m.level_of(400) == 1
    # full scale: p = 2^27, avg = 2^31, level 2^23
    p = m.power(-8192, -8192)
    assert p == 1 << 27
    assert m.average_update(12345, p, 0) == 1 << 31
    assert m.level_of(1 << 31) == 1 << 23


def test_average_with_shift_3():
    # (1600 - 0) >> 3 = 200
    assert m.average_update(0, 100, 3) == 200
    # (0 - 200) >> 3 = -25
    assert m.average_update(200, 0, 3) == 175
    # (0 - 201) >> 3 = -26, rounded towards minus infinity
    assert m.average_update(201, 0, 3) == 175
    # (160 - 100) >> 3 = 7
    assert m.average_update(100, 10, 3) == 107


# CARRIER SUMS

def test_256_bins_at_power_2_24_do_not_wrap():
    # I = 4096: p = 2^24, level 2^20, sum 256 * 2^20 = 2^28
    beam = active_beam()
    set_mask(beam, range(256), ident=0, threshold=0xFF_FFFF)
    beam.load_plan(0, (1 << 28) - 1, 0x100)
    steps = run_frame(beam, m.join_sample(4096, 0))
    assert reports_of(steps) == [0x2010_0000]
    assert steps[-1].reports == [(1, 0x2010_0000)]
    assert beam.flag[0]

    beam = active_beam()
    set_mask(beam, range(256), ident=0, threshold=0xFF_FFFF)
    beam.load_plan(0, 1 << 28, 0x100)
    assert reports_of(run_frame(beam, m.join_sample(4096, 0))) == [0x0010_0000]


def test_256_full_scale_bins_sum_2_31_and_report_saturates():
    # level 2^23 each, sum 2^31 = 0x8000_0000, report 2^23 saturated to 0x7F_FFFF
    beam = active_beam()
    set_mask(beam, range(256), ident=5, threshold=0xFF_FFFF)
    beam.load_plan(5, 0x7FFF_FFFF, 0x3FF)
    full = m.join_sample(-8192, -8192)
    assert reports_of(run_frame(beam, full)) == [0x22FF_FFFF]

    # next frame is over share: weight 0x3FF saturates -8192 and gives event {1, 0, 5, bin, 0x3FF}
    steps = run_frame(beam, full)
    assert steps[0].out == (True, 0, full)
    assert steps[0].event == 0x214_03FF
    assert steps[1].event == 0x214_07FF

    beam = active_beam()
    set_mask(beam, range(256), ident=5, threshold=0xFF_FFFF)
    beam.load_plan(5, 0x8000_0000, 0x3FF)
    assert reports_of(run_frame(beam, full)) == [0x02FF_FFFF]


def test_run_over_2_32_saturates_and_is_flagged():
    # one run of 600 full-scale samples: bins 0 to 199 three times, wrapping without bin 255
    # (sum 600 * 2^23 = 5,033,164,800), closed by unconfigured bin 220
    full = m.join_sample(-8192, -8192)
    for share, word in ((0x8000_0000, 0x267F_FFFF), (0xFFFF_FFFF, 0x067F_FFFF)):
        beam = active_beam()
        set_mask(beam, range(200), ident=12, threshold=0xFF_FFFF)
        beam.load_plan(12, share, m.UNITY)
        steps = [beam.step(True, 0, full)]
        steps += [beam.step(False, bin_index, full) for bin_index in range(1, 200)]
        steps += [beam.step(False, bin_index, full) for _ in range(2) for bin_index in range(200)]
        assert beam.total[12] == 0xFFFF_FFFF
        steps.append(beam.step(False, 220, 0))
        assert reports_of(steps) == [word]
        assert beam.flag[12] == (share != 0xFFFF_FFFF)
        assert not beam.unsettled


def test_one_bin_carrier_at_bin_255_closes_right_after_the_run_before():
    # bins 200-254 carrier 3 at level 256 each (I = 64), bin 255 carrier 4 at level 1024 (I = 128)
    beam = active_beam()
    set_mask(beam, range(200, 255), ident=3, threshold=0xFF_FFFF)
    set_mask(beam, [255], ident=4, threshold=0xFF_FFFF)
    data = {bin_index: m.join_sample(64, 0) for bin_index in range(200, 255)}
    data[255] = m.join_sample(128, 0)
    steps = run_frame(beam, data)
    # 55 * 256 = 14080 -> 55, and 1024 -> 4
    assert steps[255].reports == [(0, 0x0180_0037), (1, 0x0200_0004)]
    assert reports_of(steps) == [0x0180_0037, 0x0200_0004]


def test_carrier_in_two_runs_reports_the_total():
    # carrier 2 in bins 10-13 and 20-23 at level 256, bins 14-19 unconfigured
    beam = active_beam(hold=0, release=512)
    set_mask(beam, list(range(10, 14)) + list(range(20, 24)), ident=2, threshold=0xFF_FFFF)
    beam.load_plan(2, 1500, 0x100)
    data = {bin_index: m.join_sample(64, 0) for bin_index in range(10, 24)}
    steps = run_frame(beam, data)
    # first close 1024 <= 1500, second close 2048 > 1500
    assert reports_of(steps) == [0x0100_0004, 0x2100_0008]
    assert steps[14].reports == [(0, 0x0100_0004)]
    assert steps[24].reports == [(0, 0x2100_0008)]
    assert events_of(steps) == []


def test_first_close_flag_reaches_the_second_run_of_the_frame():
    beam = active_beam(hold=0, release=512)
    set_mask(beam, list(range(10, 14)) + list(range(20, 24)), ident=2, threshold=0xFF_FFFF)
    beam.load_plan(2, 1000, 0x100)
    data = {bin_index: m.join_sample(64, 0) for bin_index in range(10, 24)}
    steps = run_frame(beam, data)
    assert reports_of(steps) == [0x2100_0004, 0x2100_0008]
    # bins 20-23 over share: event {1, 0, 2, bin, 0x100}, sample 64 -> 32
    assert events_of(steps) == [0x208_5100, 0x208_5500, 0x208_5900, 0x208_5D00]
    assert steps[20].out == (False, 20, m.join_sample(32, 0))
    assert steps[13].out == (False, 13, m.join_sample(64, 0))


def test_flag_written_after_bin_255_reaches_bin_0():
    beam = active_beam(hold=0, release=512)
    set_mask(beam, [0, 255], ident=4, threshold=0xFF_FFFF)
    beam.load_plan(4, 1000, 0x100)

    # I = 200 at bin 255: level 2500 > 1000
    steps = run_frame(beam, {255: m.join_sample(200, 0)})
    assert reports_of(steps) == [0x0200_0000, 0x2200_0009]

    steps = run_frame(beam, {})
    assert steps[0].event == 0x210_0100
    assert reports_of(steps) == [0x0200_0000, 0x0200_0000]
    assert steps[255].event is None

    steps = run_frame(beam, {})
    assert steps[0].event == 0x010_0200


def test_sums_restart_after_bin_255_without_start_of_frame():
    # carrier 2 in bins 10-11 at level 256; the second frame has no sof
    beam = active_beam()
    set_mask(beam, [10, 11], ident=2, threshold=0xFF_FFFF)
    data = {10: m.join_sample(64, 0), 11: m.join_sample(64, 0)}
    assert reports_of(run_frame(beam, data)) == [0x0100_0002]
    assert reports_of(run_frame(beam, data, sof=False)) == [0x0100_0002]
    assert beam.unsettled == []


def test_over_share_comes_before_hold():
    # HOLD 4: bins 10-11 over their mask (level 2500) set hold, the close flags the carrier
    beam = active_beam()
    set_mask(beam, [10, 11], ident=2, threshold=1000)
    beam.load_plan(2, 1000, 0x100)
    steps = run_frame(beam, {10: m.join_sample(200, 0), 11: m.join_sample(200, 0)})
    assert reports_of(steps) == [0x2100_0013]

    # level 100: under the mask, over share wins over the held ATTEN
    steps = run_frame(beam, {10: m.join_sample(40, 0), 11: m.join_sample(40, 0)})
    assert steps[10].event == 0x208_2900
    assert steps[10].out[2] == m.join_sample(20, 0)
    assert beam.hold_count[10] == 4


def test_carrier_id_at_or_above_n_is_never_a_carrier():
    beam = active_beam()
    set_mask(beam, [30, 31], ident=63, threshold=1000)
    set_mask(beam, [40], ident=m.N_CARRIERS, threshold=1000)
    beam.load_plan(m.N_CARRIERS, 0, 0x3FF)
    # I = 200: level 2500 > 1000, weight ATTEN 0x80, 200 -> 50
    data = {30: m.join_sample(200, 0), 31: m.join_sample(200, 0), 40: m.join_sample(200, 0)}
    steps = run_frame(beam, data)
    assert reports_of(steps) == []
    assert steps[30].event == 0x1FC_7880
    assert steps[31].event == 0x1FC_7C80
    assert steps[30].out == (False, 30, m.join_sample(50, 0))
    assert m.event_fields(steps[40].event)["ident"] == m.N_CARRIERS
    assert m.event_fields(steps[40].event)["over_share"] == 0
    assert not any(beam.total)


def test_edge_state_suppresses_down_to_the_trailing_edge():
    beam = active_beam()
    set_mask(beam, range(50, 54), ident=6, threshold=1000)
    # only bin 50 over its mask, bins 51-53 at level 100
    data = {50: m.join_sample(200, 0)}
    data.update({bin_index: m.join_sample(40, 0) for bin_index in (51, 52, 53)})
    set_mask(beam, [54], ident=7, threshold=1000)
    data[54] = m.join_sample(40, 0)
    steps = run_frame(beam, data)
    assert [steps[b].out[2] for b in range(50, 55)] == \
        [m.join_sample(x, 0) for x in (50, 10, 10, 10, 40)]


def test_hold_then_release():
    # HOLD 4, RELEASE 0x40, ATTEN 0x80; over at level 2500 once, then level 100
    beam = active_beam()
    set_mask(beam, [7], ident=63, threshold=1000)
    weights = []
    outputs = []
    events = 0
    for frame in range(12):
        data = m.join_sample(200 if frame == 0 else 40, 0)
        step = beam.step(True, 7, data)
        weights.append(beam.weight[7])
        outputs.append(m.split_sample(step.out[2])[0])
        events += step.event is not None
    assert weights == [0x80] * 5 + [0xC0, 0x100, 0x140, 0x180, 0x1C0, 0x200, 0x200]
    assert outputs == [50, 10, 10, 10, 10, 15, 20, 25, 30, 35, 40, 40]
    assert events == 7


def test_blank_bin_goes_to_zero():
    beam = active_beam(hold=0, release=0x100)
    set_mask(beam, [9], blank=True, ident=63, threshold=1000)
    first = beam.step(True, 9, m.join_sample(200, -200))
    assert first.out[2] == 0 and first.event == 0x1FC_2400
    second = beam.step(True, 9, m.join_sample(40, 0))
    assert second.event == 0x0FC_2500
    assert second.out[2] == m.join_sample(20, 0)


# ENABLE AND TRACKING

def test_enable_waits_for_start_of_frame_and_fresh_plan():
    beam = m.Beam()
    set_mask(beam, [3], ident=63, threshold=0)
    sample = m.join_sample(100, 0)

    # before the first start of frame: unchanged, average untouched
    step = beam.step(False, 3, sample)
    assert step.out == (False, 3, sample) and beam.average[3] == 0
    assert beam.read(m.REG_STATUS) == 0x2

    # tracking and idle: average moves, weight stays unity
    step = beam.step(True, 3, sample)
    assert beam.average[3] == 20000 and step.out[2] == sample and step.event is None
    assert beam.read(m.REG_STATUS) == 0x6

    beam.write(m.REG_CTRL, 1)
    step = beam.step(False, 3, sample)
    assert step.event is None and not beam.active
    step = beam.step(True, 3, sample, plan_fresh=False)
    assert step.event is None and not beam.active

    step = beam.step(True, 3, sample, plan_fresh=True)
    assert beam.active and beam.read(m.REG_STATUS) == 0x7
    assert step.event == 0x1FC_0C80 and step.out[2] == m.join_sample(25, 0)

    # disable takes effect at the next start of frame; weights stay in the SRAM
    beam.write(m.REG_CTRL, 0)
    assert beam.step(False, 3, sample).out[2] == m.join_sample(25, 0)
    assert beam.step(True, 3, sample).out[2] == sample
    assert beam.weight[3] == 0x80 and beam.hold_count[3] == 4


# TOP

def test_report_queue_drops_behind_the_telemetry_buffer():
    top = m.Top()
    top.set_ready(0)
    top.take_reports([(0, 0, 0x11), (1, 0, 0x12)], 256)
    words = [(cycle, 1, 0x100 + cycle) for cycle in range(m.N_CARRIERS + 5)]
    top.take_reports(words, 256)
    assert top.beams[1].rpt_drops == 5
    top.set_ready(1)
    assert top.delivered[0] == [0x11, 0x12]
    assert top.delivered[1] == [0x100 + cycle for cycle in range(m.N_CARRIERS)]
    assert top.unsettled == []


def test_layouts():
    assert m.mask_entry(True, False, 3, 0x12_3456) == 0x8312_3456
    assert m.mask_entry(True, True, 63, 0xFF_FFFF) == 0xFFFF_FFFF
    assert m.mask_fields(0xC512_3456) == (True, True, 5, 0x12_3456)
    assert m.report_word(True, 31, 0xFFFF_FFFF) == 0x2FFF_FFFF
    assert m.report_word(False, 1, 0x1234_5600) == 0x0092_3456
    assert m.telemetry_word(3, 0x2FFF_FFFF) == 0xEFFF_FFFF
    assert m.telemetry_word(2, 0x0092_3456) == 0x8092_3456
    assert m.event_word(1, 1, 63, 255, 0x3FF) == 0x3FF_FFFF
    assert m.event_word(0, 1, 33, 30, 0x80) == 0x184_7880
    assert m.log_low_word(1, 0x3FF_FFFF) == 0x43FF_FFFF
    assert m.plan_words(0xFFFF_FFFF, 512) == (0xFFFF_FFFF, 0x200)
    assert m.join_sample(-1, 1) == 0xFFF_C001
    assert m.split_sample(0x800_1FFF) == (-8192, 8191)


def test_plan_staging_and_read_latch():
    top = m.Top()
    assert top.apb_read(m.plan_address(1, 2)) == (0xFFFF_FFFF, 0xFFFF_FFFF)
    assert top.apb_read(m.plan_address(1, 2, high=True)) == (0x200, 0xFFFF_FFFF)
    top.apb_write(m.plan_address(1, 2), 0x1234)
    assert top.apb_read(m.plan_address(1, 2))[0] == 0xFFFF_FFFF
    top.apb_write(m.plan_address(1, 2, high=True), 0xABC0_0155)
    assert top.beams[1].share[2] == 0x1234 and top.beams[1].share_weight[2] == 0x155
    assert top.apb_read(m.plan_address(1, 2)) == (0x1234, 0xFFFF_FFFF)
    assert top.apb_read(m.plan_address(0, 0))[0] == 0xFFFF_FFFF
    assert top.apb_read(m.plan_address(1, 2, high=True)) == (0x200, 0xFFFF_FFFF)
    top.apb_read(m.plan_address(1, 2))
    assert top.apb_read(m.plan_address(1, 2, high=True)) == (0xABC0_0155, 0xFFFF_FFFF)


def test_valid_gap_keeps_the_run_open():
    top = m.Top()
    top.plan_fresh = True
    beam = top.beams[0]
    set_mask(beam, [1, 2], ident=9, threshold=0xFF_FFFF)
    beam.write(m.REG_CTRL, 1)
    sample = m.join_sample(64, 0)
    lines = [(1, 1, 0, 0), (1, 0, 1, sample), (0, 1, 7, 0), (0, 0, 0, 0), (1, 0, 2, sample), (1, 0, 3, 0)]
    idle = [(0, 0, 0, 0)] * len(lines)
    outputs, reports, _ = top.stream([lines, idle, idle, idle])
    assert len(outputs[0]) == 4
    # default shift 3: each bin level 32 -> sum 64, one report after bin 3 at cycle 5
    assert reports == [(5, 0, 0x0480_0000)]
    assert top.unsettled == []
