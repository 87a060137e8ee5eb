import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rxp_model as rm  # noqa: E402


def ready_model():
    model = rm.RxpModel()
    model.advance(rm.WHEEL_CLEAR_END)
    return model


def set_base(model, msg_id, base):
    assert not model.apb_write(rm.REG_BASE_HI, base >> 32)
    assert not model.apb_write(rm.REG_BASE_LO, base & 0xFFFF_FFFF)
    assert not model.apb_write(rm.REG_BASE_SET, msg_id)


def arm(model, msg_id, count, slot, gen):
    word = msg_id | (count - 1) << 10 | slot << 18 | gen << 26
    assert not model.apb_write(rm.REG_ARM, word)
    model.advance(1)


def answer_all(model, resp=0):
    while (write := model.take_write()) is not None:
        model.b_response(write.awid, resp)


def records(model):
    found = []
    while (record := model.take_record()) is not None:
        found.append(record)
    return found


# REGISTERS
def test_reset_values():
    model = ready_model()
    assert model.apb_read(rm.REG_ID) == (0x5258_5001, False)
    assert model.apb_read(rm.REG_TICK_INTERVAL) == (1024, False)
    assert model.apb_read(rm.REG_STATUS) == (0x81, False)
    for i in range(8):
        assert model.apb_read(rm.COUNTER_BASE + 4 * i) == (0, False)


def test_tick_interval_floor_and_width():
    model = ready_model()
    model.apb_write(rm.REG_TICK_INTERVAL, 3)
    assert model.apb_read(rm.REG_TICK_INTERVAL)[0] == 16
    model.apb_write(rm.REG_TICK_INTERVAL, 0x0001_0040)
    assert model.apb_read(rm.REG_TICK_INTERVAL)[0] == 0x40


def test_base_lo_low_bits_read_zero():
    model = ready_model()
    model.apb_write(rm.REG_BASE_LO, 0xFFFF_FFFF)
    assert model.apb_read(rm.REG_BASE_LO)[0] == 0xFFFF_FFC0


def test_read_only_and_unmapped_offsets():
    model = ready_model()
    assert model.apb_write(rm.REG_ID, 0)
    assert model.apb_write(rm.COUNTER_BASE, 5)
    assert model.apb_read(rm.COUNTER_BASE)[0] == 0
    assert model.apb_write(rm.REG_DESC_RESULT, 1)
    assert model.apb_write(0x044, 1)
    assert model.apb_read(0x040) == (0, True)


def test_queue_full_during_wheel_clear():
    model = rm.RxpModel()
    for i in range(8):
        assert not model.apb_write(rm.REG_BASE_SET, i)
    assert model.apb_read(rm.REG_STATUS)[0] == 0x00
    assert model.apb_write(rm.REG_BASE_SET, 8)
    model.advance(rm.WHEEL_CLEAR_END)
    assert model.apb_read(rm.REG_STATUS)[0] == 0x81


def test_core_domain_access_in_core_reset():
    model = ready_model()
    model.hold_core_reset(True)
    assert model.apb_read(rm.REG_STATUS) == (0, True)
    assert model.apb_read(rm.REG_TICK_INTERVAL)[1]
    assert model.apb_write(rm.REG_ARM, 1)
    assert model.apb_read(rm.REG_ID) == (0x5258_5001, False)


# MESSAGES
def test_complete_message_writes_and_record():
    model = ready_model()
    set_base(model, 6, 0x12_3456_7000)
    arm(model, 6, 3, 10, 5)
    for frag in (2, 0, 1):
        write = model.fragment(6, frag, 5, frag + 100)
        assert write.addr == 0x12_3456_7000 + 64 * frag
        assert write.awid == 2
        assert write.data == frag + 100
    assert model.take_record() is None
    answer_all(model)
    (record,) = records(model)
    assert (record.msg_id, record.gen, record.count, record.expired, record.holes, record.error) == (
        6, 5, 3, False, 0, False)
    assert model.counter("RECORDS_DONE") == 1


def test_record_waits_for_every_b_response():
    model = ready_model()
    arm(model, 1, 2, 10, 0)
    model.fragment(1, 0, 0, 0)
    model.fragment(1, 1, 0, 0)
    model.b_response(1, 0)
    assert model.take_record() is None
    model.b_response(1, 0)
    assert model.take_record() is not None


def test_drop_order_and_counters():
    model = ready_model()
    assert model.fragment(9, 0, 0, 0) == "unarmed"
    arm(model, 9, 4, 10, 7)
    assert model.fragment(9, 200, 6, 0) == "stale"
    assert model.fragment(9, 4, 7, 0) == "range"
    model.fragment(9, 1, 7, 0)
    assert model.fragment(9, 1, 7, 0) == "duplicate"
    assert [model.counter(n) for n in rm.COUNTER_NAMES[:4]] == [1, 1, 1, 1]


def test_arm_and_base_of_armed_message_rejected():
    model = ready_model()
    set_base(model, 4, 0x1000)
    arm(model, 4, 2, 10, 1)
    set_base(model, 4, 0x8000)
    arm(model, 4, 8, 20, 2)
    model.advance(1)
    assert model.counter("CTL_REJECTED") == 2
    assert model.fragment(4, 1, 1, 0).addr == 0x1000 + 64


# DESCRIPTOR OUTCOMES
def test_desc_result_counts_outcomes_in_queue_order():
    model = ready_model()
    assert model.apb_read(rm.REG_DESC_RESULT) == (0, False)
    set_base(model, 4, 0x1000)
    arm(model, 4, 2, 10, 1)
    arm(model, 5, 2, 10, 1)
    arm(model, 4, 8, 20, 2)
    set_base(model, 4, 0x8000)
    arm(model, 6, 1, 10, 1)
    assert model.apb_read(rm.REG_DESC_RESULT) == (6 | 0b110 << 16, False)


def test_desc_result_waits_for_the_wheel_clear():
    model = rm.RxpModel()
    arm(model, 1, 1, 2, 0)
    assert model.apb_read(rm.REG_DESC_RESULT) == (0, False)
    model.advance(rm.WHEEL_CLEAR_END)
    assert model.apb_read(rm.REG_DESC_RESULT) == (1, False)


def test_desc_result_keeps_sixteen_outcomes_and_wraps():
    model = ready_model()
    model.desc_done = 0xFFFF
    arm(model, 8, 2, 10, 1)
    for _ in range(16):
        arm(model, 8, 2, 10, 1)
    assert model.apb_read(rm.REG_DESC_RESULT) == (16 | 0xFFFF << 16, False)
    arm(model, 12, 2, 10, 1)
    assert model.apb_read(rm.REG_DESC_RESULT) == (17 | 0xFFFE << 16, False)


def test_desc_result_after_each_reset():
    model = ready_model()
    arm(model, 1, 2, 10, 0)
    assert not model.apb_write(rm.REG_ARM, 2 | 1 << 10)
    model.apb_reset()
    model.advance(1)
    assert model.apb_read(rm.REG_DESC_RESULT) == (1, False)
    model.hold_core_reset(True)
    assert model.apb_read(rm.REG_DESC_RESULT) == (0, True)
    model.hold_core_reset(False)
    assert model.apb_read(rm.REG_DESC_RESULT) == (0, False)


def test_expiry_record_holes():
    model = ready_model()
    arm(model, 3, 5, 0, 2)
    model.fragment(3, 0, 2, 0)
    model.fragment(3, 3, 2, 0)
    answer_all(model)
    model.advance(model.next_tick_edge - model.edge)
    (record,) = records(model)
    assert record.expired
    assert record.holes == 0b10110
    assert model.counter("RECORDS_EXPIRED") == 1


def test_stale_expire_ignored():
    model = ready_model()
    arm(model, 2, 1, 0, 0)
    model.fragment(2, 0, 0, 0)
    answer_all(model)
    records(model)
    # A dropped wheel clear leaves the bit of the closed use in row 0
    model.lanes[2].wheel[0] |= 1
    arm(model, 2, 2, 1, 1)
    model.expire(2, 0, 0, 0)
    assert model.lanes[2].messages[0].armed
    model.expire(2, 0, 1, 0)
    assert not model.lanes[2].messages[0].armed


@pytest.mark.parametrize("expire_first", [False, True])
def test_last_fragment_meets_expiry(expire_first):
    model = ready_model()
    arm(model, 5, 2, 0, 0)
    model.fragment(5, 0, 0, 0)
    if expire_first:
        model.expire(1, 1, 0, 0)
        assert model.fragment(5, 1, 0, 0) == "unarmed"
    else:
        model.fragment(5, 1, 0, 0)
        model.expire(1, 1, 0, 0)
    answer_all(model)
    (record,) = records(model)
    assert record.expired == expire_first
    assert record.holes == (0b10 if expire_first else 0)


def test_error_responses_set_flag_and_count():
    model = ready_model()
    arm(model, 0, 2, 10, 0)
    arm(model, 4, 1, 10, 0)
    model.fragment(0, 0, 0, 0)
    model.fragment(0, 1, 0, 0)
    model.fragment(4, 0, 0, 0)
    model.b_response(0, 1)
    model.b_response(0, 3)
    model.b_response(0, 0)
    first, second = records(model)
    assert (first.msg_id, first.error) == (0, True)
    assert (second.msg_id, second.error) == (4, False)
    assert model.counter("WRITE_ERRORS") == 1


def test_records_round_robin_over_lanes():
    model = ready_model()
    for msg_id in (0, 4, 1):
        arm(model, msg_id, 1, 10, 0)
    for msg_id in (0, 4, 1):
        model.fragment(msg_id, 0, 0, 0)
    answer_all(model)
    assert [r.msg_id for r in records(model)] == [0, 1, 4]


# WHEEL
def test_tick_schedule_and_interval_change():
    model = ready_model()
    assert model.next_tick_edge == model.tick_edge(0) == 258 + 1024
    model.advance(100)
    model.apb_write(rm.REG_TICK_INTERVAL, 40)
    model.advance(model.next_tick_edge - model.edge)
    assert model.ticks == 1 and model.edge == 258 + 1024
    assert model.next_tick_edge == 258 + 1024 + 40


def test_expires_lowest_index_first_per_lane():
    model = ready_model()
    for msg_id in (8, 0, 4):
        arm(model, msg_id, 1, 0, 0)
    model.advance(model.next_tick_edge - model.edge)
    assert [r.msg_id for r in records(model)] == [0, 4, 8]


def test_set_before_and_after_the_scan_of_its_row():
    model = ready_model()
    model.apb_write(rm.REG_TICK_INTERVAL, 16)
    model.advance(model.next_tick_edge - model.edge)
    arm(model, 0, 1, 0, 0)
    model.advance(model.next_tick_edge - model.edge - 1)
    arm(model, 4, 1, 1, 0)
    assert [r.msg_id for r in records(model)] == [4]
    model.advance(256 * 16)
    assert [r.msg_id for r in records(model)] == [0]


def hold_scanner_behind(model, lane_number, ticks):
    model.apb_write(rm.REG_TICK_INTERVAL, 16)
    model.advance(model.next_tick_edge - model.edge)
    model.hold_walk(lane_number, True)
    model.advance(ticks * 16)


def ticking_model():
    model = ready_model()
    model.apb_write(rm.REG_TICK_INTERVAL, 16)
    model.advance(model.next_tick_edge - model.edge)
    return model


def take_ticks_until(model, n):
    while model.ticks <= n:
        model.advance(model.next_tick_edge - model.edge)


def test_arm_behind_the_scanner_keeps_its_deadline():
    model = ready_model()
    hold_scanner_behind(model, 3, 20)
    deadline = model.ticks + 250
    arm(model, 7, 2, deadline % 256, 0)
    model.hold_walk(3, False)
    assert model.lanes[3].messages[1].armed
    assert model.lanes[3].wheel[deadline % 256] == 1 << 1
    take_ticks_until(model, deadline - 1)
    assert model.lanes[3].messages[1].armed
    take_ticks_until(model, deadline)
    (record,) = records(model)
    assert record.expired and record.holes == 0b11


def test_arm_behind_the_scanner_completes_from_its_fragments():
    model = ready_model()
    hold_scanner_behind(model, 3, 20)
    arm(model, 7, 2, (model.ticks + 250) % 256, 0)
    model.hold_walk(3, False)
    model.fragment(7, 0, 0, 0)
    model.fragment(7, 1, 0, 0)
    answer_all(model)
    (record,) = records(model)
    assert not record.expired


def test_held_scanner_expires_late_but_on_its_own_revolution():
    model = ticking_model()
    deadline = model.ticks + 5
    arm(model, 2, 1, deadline % 256, 0)
    model.hold_walk(2, True)
    take_ticks_until(model, deadline + 3)
    assert records(model) == []
    model.hold_walk(2, False)
    (record,) = records(model)
    assert record.expired


def test_scanner_held_over_a_revolution_reads_its_rows_a_revolution_later():
    model = ticking_model()
    start = model.ticks
    arm(model, 2, 1, (start + 100) % 256, 0)
    model.hold_walk(2, True)
    take_ticks_until(model, start + 300)
    model.hold_walk(2, False)
    assert records(model) == []
    take_ticks_until(model, start + 355)
    assert records(model) == []
    take_ticks_until(model, start + 356)
    (record,) = records(model)
    assert record.expired


def test_row_left_unread_through_dropped_revolutions_closes_at_its_first_scan():
    model = ticking_model()
    start = model.ticks
    arm(model, 2, 1, (start + 100) % 256, 0)
    for lane_number in range(rm.LANES):
        model.hold_walk(lane_number, True)
    take_ticks_until(model, start + 66000)
    model.hold_walk(2, False)
    (record,) = records(model)
    assert record.expired


@pytest.mark.parametrize("gap, early", [(0, False), (1, True), (2, True), (3, False), (256, False), (510, False),
                                        (511, False)])
def test_expire_revolution_window(gap, early):
    model = ready_model()
    arm(model, 0, 1, 9, 0)
    model.lanes[0].messages[0].revolution = gap
    model.lanes[0].wheel[9] = 0
    model.expire(0, 0, 9, 0)
    assert model.lanes[0].messages[0].armed == early
    assert model.lanes[0].wheel[9] == int(early)


# RESETS
def test_core_reset_alone():
    model = ready_model()
    set_base(model, 1, 0x4000)
    arm(model, 1, 2, 10, 0)
    model.fragment(5, 0, 0, 0)
    model.apb_write(rm.REG_TICK_INTERVAL, 64)
    model.hold_core_reset(True)
    model.hold_core_reset(False)
    assert model.apb_read(rm.REG_BASE_LO)[0] == 0x4000
    assert model.apb_read(rm.REG_STATUS)[0] & 1 == 0
    model.advance(rm.WHEEL_CLEAR_END)
    assert model.apb_read(rm.REG_TICK_INTERVAL)[0] == 1024
    assert model.counter("DROP_UNARMED") == 0
    assert model.fragment(1, 0, 0, 0) == "unarmed"


def test_arms_after_core_reset_wait_for_wheel_clear():
    model = rm.RxpModel()
    arm(model, 1, 1, 2, 0)
    assert not model.lanes[1].messages[0].armed
    model.advance(rm.WHEEL_CLEAR_END)
    assert model.lanes[1].messages[0].armed
    assert model.lanes[1].wheel[2] == 1


def test_apb_reset_alone():
    model = ready_model()
    arm(model, 1, 2, 10, 0)
    model.fragment(2, 0, 0, 0)
    model.apb_write(rm.REG_BASE_LO, 0x40)
    model.apb_write(rm.REG_TICK_INTERVAL, 64)
    assert not model.apb_write(rm.REG_ARM, 2 | 1 << 18)
    model.apb_reset()
    assert model.apb_read(rm.REG_BASE_LO)[0] == 0
    assert model.apb_read(rm.REG_TICK_INTERVAL)[0] == 64
    assert model.counter("DROP_UNARMED") == 1
    model.advance(1)
    assert not model.lanes[2].messages[0].armed
    assert model.lanes[1].messages[0].armed


def test_counters_wrap():
    model = ready_model()
    model.counters[0] = 0xFFFF_FFFF
    model.fragment(1, 0, 0, 0)
    assert model.counter("DROP_UNARMED") == 0
