import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from oed_model import (  # noqa: E402
    Beat, Control, Decoder, FRAMING, FRAMING_NEXT, LENGTH, SEQUENCE, SESSION, TYPE,
    SESSION_CONTROL, SESSION_SEQUENCE, TYPE_ENTRY, ENABLE, CLEAR, RESTART,
    message_bytes, type_entry,
)

ORDER_TYPE = 0x21


def setup(sessions=(5,), minimum=32, maximum=64):
    events = [Control(TYPE_ENTRY, ORDER_TYPE, True, type_entry(minimum, maximum))]
    for session in sessions:
        events.append(Control(SESSION_CONTROL, session, True, ENABLE))
    return events


def beats(session, stream, sizes, segment_sizes=None):
    """Cut a byte stream into beats; segments end where segment_sizes say."""
    result = []
    position = 0
    for size in sizes:
        result.append(Beat(session, stream[position:position + size]))
        position += size
    assert position == len(stream)
    if segment_sizes is not None:
        ends = set()
        total = 0
        for size in segment_sizes:
            total += size
            ends.add(total)
        position = 0
        for beat in result:
            position += len(beat.payload)
            beat.last = position in ends
    return result


def control_read(decoder, session):
    decoder.control(Control(SESSION_CONTROL, session))
    return decoder.read_data[-1]


# reset state
def test_reset_state():
    decoder = Decoder()
    egress, reads = decoder.run([
        Control(SESSION_CONTROL, 7),
        Control(SESSION_SEQUENCE, 7),
        Control(TYPE_ENTRY, ORDER_TYPE),
        Beat(7, message_bytes(32, ORDER_TYPE, 0)),
    ])
    assert reads == [0, 0, 0]
    assert len(egress) == 1
    assert egress[0].verdict == TYPE | SESSION


# single beat
def test_single_beat_message():
    message = message_bytes(32, ORDER_TYPE, 0, fill=0x40)
    egress, _ = Decoder().run(setup() + [Beat(5, message)])
    assert len(egress) == 1
    beat = egress[0]
    assert beat.session == 5
    assert beat.verdict == 0
    assert beat.data[:32] == message
    assert beat.data[32:] == bytes(32)
    assert beat.keep == (1 << 32) - 1
    assert beat.tuser == 5


# framing across beats and segments
def test_message_across_beats_and_segments():
    message = message_bytes(64, ORDER_TYPE, 0, fill=0x80)
    decoder = Decoder()
    events = setup() + beats(5, message, [1, 20, 32, 11], segment_sizes=[21, 43])
    egress, _ = decoder.run(events[:-1])
    assert egress == []
    assert control_read(decoder, 5) == ENABLE | (53 << 8) | (53 << 16)
    egress, _ = decoder.run(events[-1:])
    assert len(egress) == 1
    assert egress[0].data == message
    assert egress[0].keep == (1 << 64) - 1
    assert egress[0].verdict == 0


def test_header_split_in_length_field():
    first = message_bytes(40, ORDER_TYPE, 0)
    second = message_bytes(33, ORDER_TYPE, 1)
    stream = first + second
    egress, _ = Decoder().run(setup() + beats(5, stream, [32, 9, 32]))
    assert [beat.length for beat in egress] == [40, 33]
    assert egress[1].data[:33] == second
    assert all(beat.verdict == 0 for beat in egress)


# two sessions of one bank alternate
def test_two_sessions_alternating():
    sessions = (8, 12)
    streams = {
        session: b"".join(message_bytes(40, ORDER_TYPE, k, fill=session + k) for k in range(4))
        for session in sessions
    }
    events = setup(sessions)
    for index in range(5):
        for session in sessions:
            events.append(Beat(session, streams[session][32 * index:32 * index + 32]))
    egress, _ = Decoder().run(events)
    assert [beat.session for beat in egress] == [8, 12] * 4
    for session in sessions:
        mine = [beat for beat in egress if beat.session == session]
        assert [beat.data[:40] for beat in mine] == [streams[session][40 * k:40 * k + 40] for k in range(4)]
        assert all(beat.verdict == 0 for beat in mine)


# lengths outside 32 to 64
@pytest.mark.parametrize("length", [0, 6, 31, 65, 65535])
@pytest.mark.parametrize("good_length", [0, 33, 37, 58, 63])
def test_invalid_length_reports_and_halts(length, good_length):
    good = message_bytes(good_length, ORDER_TYPE, 0) if good_length else b""
    bad = length.to_bytes(2, "big") + bytes([ORDER_TYPE, 0, 0, 0, 1]) + bytes(20)
    stream = good + bad
    sizes = [32] * (len(stream) // 32) + ([len(stream) % 32] if len(stream) % 32 else [])
    decoder = Decoder()
    egress, _ = decoder.run(setup() + beats(5, stream, sizes))

    start = len(good)
    beat_index = (start + 1) // 32
    beat_end = min(32 * (beat_index + 1), len(stream))
    same_beat = good_length and (good_length - 1) // 32 == beat_index
    if same_beat:
        assert len(egress) == 1
        assert egress[0].verdict == FRAMING_NEXT
        assert egress[0].data[:good_length] == good
    else:
        assert len(egress) == (2 if good_length else 1)
        report = egress[-1]
        expected = stream[start:min(start + 7, beat_end)]
        assert report.verdict == FRAMING
        assert report.length == len(expected)
        assert report.data[:len(expected)] == expected

    word = control_read(decoder, 5)
    assert word & 0x2
    assert word & 0x20
    assert (word >> 8) & 0x3F == 0
    assert (word >> 16) & 0x3F == len(stream) % 64


def test_invalid_length_split_across_beats():
    good = message_bytes(63, ORDER_TYPE, 0)
    bad = (6).to_bytes(2, "big") + bytes(30)
    stream = good + bad
    egress, _ = Decoder().run(setup() + beats(5, stream, [32, 32, 31]))
    assert [beat.length for beat in egress] == [63, 7]
    assert egress[0].verdict == 0
    assert egress[1].verdict == FRAMING
    assert egress[1].data[:7] == bad[:7]


def test_report_shorter_than_header():
    good = message_bytes(62, ORDER_TYPE, 0)
    bad = (65).to_bytes(2, "big") + bytes(3)
    egress, _ = Decoder().run(setup() + beats(5, good + bad, [32, 30, 5]))
    assert egress[-1].verdict == FRAMING
    assert egress[-1].length == 5


def test_invalid_header_after_message_in_same_beat():
    message = message_bytes(40, ORDER_TYPE, 0)
    header = (10).to_bytes(2, "big") + bytes([ORDER_TYPE, 0, 0, 0, 1])
    stream = message + header
    decoder = Decoder()
    egress, _ = decoder.run(setup() + beats(5, stream, [32, 15]))
    assert len(egress) == 1
    assert egress[0].verdict == FRAMING_NEXT
    assert egress[0].data[:40] == message
    assert egress[0].length == 40
    word = control_read(decoder, 5)
    assert word & 0x2 and word & 0x20


def test_halted_session_drops_bytes():
    bad = (6).to_bytes(2, "big") + bytes(30)
    decoder = Decoder()
    egress, _ = decoder.run(setup() + [Beat(5, bad)] + [Beat(5, message_bytes(32, ORDER_TYPE, 0))] * 3)
    assert len(egress) == 1
    assert (control_read(decoder, 5) >> 16) & 0x3F == 0


# recovery
def test_restart_recovery():
    bad = (65535).to_bytes(2, "big") + bytes(20)
    decoder = Decoder()
    events = setup() + [Beat(5, bad), Beat(5, bytes(17))]
    events += [Control(SESSION_CONTROL, 5, True, ENABLE | RESTART)]
    events += beats(5, message_bytes(48, ORDER_TYPE, 0), [32, 16])
    egress, _ = decoder.run(events)
    assert [beat.verdict for beat in egress] == [FRAMING, 0]
    assert egress[1].length == 48
    word = control_read(decoder, 5)
    assert not word & 0x2
    assert word & 0x20


def test_enable_alone_does_not_restart():
    bad = (6).to_bytes(2, "big") + bytes(20)
    decoder = Decoder()
    events = setup() + [Beat(5, bad), Control(SESSION_CONTROL, 5, True, ENABLE)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 0))]
    egress, _ = decoder.run(events)
    assert len(egress) == 1
    assert control_read(decoder, 5) & 0x2


def test_disabled_session_is_framed():
    decoder = Decoder()
    events = setup(sessions=()) + beats(5, message_bytes(40, ORDER_TYPE, 0) * 2, [32, 32, 16])
    egress, _ = decoder.run(events)
    assert [beat.verdict for beat in egress] == [SESSION, SESSION | SEQUENCE]


# sticky errors
def test_sticky_errors_and_clear():
    decoder = Decoder()
    events = setup(minimum=32, maximum=40)
    events += [Control(TYPE_ENTRY, 0x22, True, type_entry(32, 64, enable=False))]
    events += [Beat(5, message_bytes(32, 0x22, 0))]
    events += beats(5, message_bytes(48, ORDER_TYPE, 1), [32, 16])
    events += [Control(SESSION_CONTROL, 5)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 2))]
    events += [Control(SESSION_CONTROL, 5, True, ENABLE | CLEAR), Control(SESSION_CONTROL, 5)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 9)), Control(SESSION_CONTROL, 5)]
    egress, reads = decoder.run(events)
    assert [beat.verdict for beat in egress] == [TYPE, LENGTH, 0, SEQUENCE]
    assert reads[0] & 0x3C == 0x04 | 0x08
    assert reads[1] & 0x3C == 0
    assert reads[2] & 0x3C == 0x10


def test_sticky_errors_survive_good_messages():
    decoder = Decoder()
    events = setup() + [Beat(5, message_bytes(32, ORDER_TYPE, 3))]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, k)) for k in range(4, 8)]
    egress, _ = decoder.run(events)
    assert [beat.verdict for beat in egress] == [SEQUENCE, 0, 0, 0, 0]
    assert control_read(decoder, 5) & 0x10


# sequence tracking
def test_sequence_mismatch_and_resync():
    decoder = Decoder()
    events = setup() + [Control(SESSION_SEQUENCE, 5, True, 100)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 100))]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 205))]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 206))]
    events += [Control(SESSION_SEQUENCE, 5, True, 0xFFFFFFFF)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 0xFFFFFFFF))]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 0))]
    events += [Control(SESSION_SEQUENCE, 5)]
    egress, reads = decoder.run(events)
    assert [beat.verdict for beat in egress] == [0, SEQUENCE, 0, 0, 0]
    assert reads == [1]


def test_framing_report_keeps_expected_sequence():
    decoder = Decoder()
    events = setup() + [Beat(5, message_bytes(32, ORDER_TYPE, 0))]
    events += [Beat(5, (6).to_bytes(2, "big") + bytes(5))]
    events += [Control(SESSION_CONTROL, 5, True, ENABLE | RESTART)]
    events += [Beat(5, message_bytes(32, ORDER_TYPE, 1))]
    egress, _ = decoder.run(events)
    assert [beat.verdict for beat in egress] == [0, FRAMING, 0]


# type table checks
def test_type_entry_bounds_and_readback():
    decoder = Decoder()
    raw = type_entry(36, 44) | 0x7FFF8080
    events = setup(minimum=36, maximum=44) + [Control(TYPE_ENTRY, 3, True, raw), Control(TYPE_ENTRY, 3)]
    for length in (35, 36, 44, 45):
        events.append(Beat(5, message_bytes(length, ORDER_TYPE, 0)[:32]))
        events.append(Beat(5, message_bytes(length, ORDER_TYPE, 0)[32:]))
        events.append(Control(SESSION_SEQUENCE, 5, True, 0))
    egress, reads = decoder.run(events)
    assert reads == [raw]
    assert [beat.verdict for beat in egress] == [LENGTH, 0, 0, LENGTH]


# register map
def test_apb_map():
    decoder = Decoder()
    assert decoder.apb(0x0000) == (0x0ED00001, False)
    assert decoder.apb(0x0004) == (1 | (4 << 8), False)
    assert decoder.apb(0x4008) == (0, True)
    assert decoder.apb(0x4000 + 16 * 9, write=True, data=ENABLE, strobe=0x3) == (0, True)
    assert decoder.apb(0x4000 + 16 * 9) == (0, False)
    assert decoder.apb(0x4000 + 16 * 9, write=True, data=ENABLE) == (0, False)
    assert decoder.apb(0x4000 + 16 * 9) == (ENABLE, False)
    assert decoder.apb(0x4004 + 16 * 9, ready=False) == (0, True)
    assert decoder.apb(0x8000 + 4 * 255, write=True, data=0x80002820) == (0, False)
    assert decoder.apb(0x8000 + 4 * 255) == (0x80002820, False)
