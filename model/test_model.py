"""Tests of the reference model on hand-built tables."""

import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rxe_model as rxe  # noqa: E402

MASK = rxe.MASK32


def event(engine=0, head=0, tail=0, slot=0, state=0, tail_state=0, byte=0, offset=0, packet=0):
    return ((engine << 61) | (head << 60) | (tail << 59) | (slot << 53) | (state << 45) | (tail_state << 39)
            | (byte << 31) | (offset << 15) | packet)


def configure(cluster, classes, head, state_cfg=None, successor=None, counter_bound=None):
    """Halt every engine, write the tables by broadcast and resume."""
    assert not cluster.apb_write(rxe.broadcast_address(rxe.CTRL), 1)
    for value in range(256):
        assert not cluster.apb_write(rxe.broadcast_address(rxe.CLASS + value), classes.get(value, 0))
    for state, row in head.items():
        for head_class in range(16):
            word = rxe.HEAD + 16 * state + head_class
            assert not cluster.apb_write(rxe.broadcast_address(word), row.get(head_class, 0))
    for j, value in (state_cfg or {}).items():
        assert not cluster.apb_write(rxe.broadcast_address(rxe.STATE_CFG + j), value)
    for j, value in (successor or {}).items():
        assert not cluster.apb_write(rxe.broadcast_address(rxe.SUCCESSOR + 2 * j), value)
    for k, value in (counter_bound or {}).items():
        assert not cluster.apb_write(rxe.broadcast_address(rxe.COUNTER_BOUND + k), value)
    assert not cluster.apb_write(rxe.broadcast_address(rxe.CTRL), 0)


def send(cluster, engine, slot, payload, new=False, last=True):
    """One packet (or its first part when last is False) in beats of 16 bytes."""
    chunks = [payload[index:index + 16] for index in range(0, len(payload), 16)] or [b""]
    for index, chunk in enumerate(chunks):
        final = last and index == len(chunks) - 1
        data = chunk + bytes(16 - len(chunk))
        user = engine | (slot << 3) | (int(new) << 9)
        cluster.beat(data, (1 << len(chunk)) - 1, final, user)


def words(cluster):
    return [word for _, word in cluster.events]


def head_entry(next_state, match=0, handoff=0, entry=0):
    return next_state | (match << 8) | (handoff << 9) | (entry << 10)


def tail_config(select, accept=0, counter=None, mode=0, buffer=0):
    word = select | (accept << 5) | (mode << 9) | (buffer << 11)
    if counter is not None:
        word |= (1 << 6) | (counter << 7)
    return word


# "ab" in the head, with a in class 1, b in class 2 and every other byte in class 0
AB_CLASSES = {ord("a"): 1, ord("b"): 2}
AB_HEAD = {
    0: {1: head_entry(1)},
    1: {1: head_entry(1), 2: head_entry(2, match=1)},
    2: {1: head_entry(1)},
}


def ab_cluster():
    cluster = rxe.Cluster()
    configure(cluster, AB_CLASSES, AB_HEAD)
    return cluster


def test_literal_in_head():
    cluster = ab_cluster()
    send(cluster, 3, 5, b"xabaab")
    b = ord("b")
    assert words(cluster) == [
        event(engine=3, head=1, slot=5, state=2, byte=b, offset=2),
        event(engine=3, head=1, slot=5, state=2, byte=b, offset=5),
    ]
    assert cluster.apb_read(rxe.EVENTS + 0x30)[0] == 2


def test_match_spans_two_packets():
    cluster = ab_cluster()
    send(cluster, 0, 1, b"xa")
    send(cluster, 0, 2, b"b")
    send(cluster, 0, 1, b"b")
    assert words(cluster) == [event(head=1, slot=1, state=2, byte=ord("b"), offset=0, packet=2)]


def test_new_flow_same_slot_and_other_slot():
    cluster = ab_cluster()
    send(cluster, 1, 7, b"a")
    send(cluster, 1, 7, b"b", new=True)
    assert words(cluster) == []

    send(cluster, 1, 7, b"a")
    send(cluster, 1, 9, b"a", new=True)
    send(cluster, 1, 7, b"b")
    send(cluster, 1, 9, b"b")
    b = ord("b")
    assert words(cluster) == [
        event(engine=1, head=1, slot=7, state=2, byte=b, offset=0, packet=4),
        event(engine=1, head=1, slot=9, state=2, byte=b, offset=0, packet=5),
    ]


def test_handoff_into_tail():
    classes = {ord("h"): 1, ord("k"): 2}
    head = {0: {1: head_entry(0, handoff=1, entry=2), 2: head_entry(0, handoff=1, entry=40)}}
    cluster = rxe.Cluster()
    configure(cluster, classes, head, state_cfg={2: tail_config(24, accept=1)})

    # The entry state is a candidate for the byte after the handoff, and 40 is no tail state
    send(cluster, 0, 0, b"hzkzh")
    assert words(cluster) == [event(tail=1, tail_state=2, byte=ord("z"), offset=1)]


# x hands off to a{2,3} in state 4 and y to b{1,255} in state 5 (member bit 0 is a, bit 1 is b)
COUNT_CLASSES = {ord("x"): 1, ord("y"): 2, ord("a"): 1 << 4, ord("b"): 2 << 4}
COUNT_HEAD = {0: {1: head_entry(0, handoff=1, entry=4), 2: head_entry(0, handoff=1, entry=5)}}


def count_cluster():
    cluster = rxe.Cluster()
    configure(cluster, COUNT_CLASSES, COUNT_HEAD,
              state_cfg={4: tail_config(0, accept=1, counter=0), 5: tail_config(1, accept=1, counter=1)},
              successor={4: 1 << 4, 5: 1 << 5},
              counter_bound={0: 2 | (3 << 8), 1: 1 | (255 << 8)})
    return cluster


def test_bounded_repetition_lower_and_upper():
    cluster = count_cluster()
    send(cluster, 0, 0, b"xaaaaa xa xaa")
    a = ord("a")
    assert words(cluster) == [
        event(tail=1, tail_state=4, byte=a, offset=2),
        event(tail=1, tail_state=4, byte=a, offset=3),
        event(tail=1, tail_state=4, byte=a, offset=12),
    ]


def test_bounded_repetition_fails_at_255():
    cluster = count_cluster()
    send(cluster, 0, 0, b"y" + b"b" * 260)
    offsets = [(word >> 15) & 0xFFFF for word in words(cluster)]
    assert offsets == list(range(1, 255))

    # The state is gone after the failure and starts again only from a new handoff
    send(cluster, 0, 0, b"bby" + b"b" * 3)
    assert [(word >> 15) & 0xFFFF for word in words(cluster)[254:]] == [3, 4, 5]


def test_counter_across_packets_with_another_flow():
    cluster = count_cluster()
    send(cluster, 2, 1, b"xa")
    send(cluster, 2, 2, b"xaaaa")
    send(cluster, 2, 1, b"aa")
    a = ord("a")
    assert words(cluster) == [
        event(engine=2, tail=1, slot=2, tail_state=4, byte=a, offset=2, packet=1),
        event(engine=2, tail=1, slot=2, tail_state=4, byte=a, offset=3, packet=1),
        event(engine=2, tail=1, slot=1, tail_state=4, byte=a, offset=0, packet=2),
        event(engine=2, tail=1, slot=1, tail_state=4, byte=a, offset=1, packet=2),
    ]


# < hands off to state 0, which records letters (member bit 0) into buffer 0. State 1 takes >
# (member bit 1); state 2 compares every byte with the buffer and accepts when it completes.
CAPTURE_CLASSES = {value: 1 << 4 for value in range(ord("a"), ord("z") + 1)}
CAPTURE_CLASSES.update({ord("<"): 1, ord(">"): 2 << 4})
CAPTURE_HEAD = {0: {1: head_entry(0, handoff=1, entry=0)}}


def capture_cluster():
    cluster = rxe.Cluster()
    configure(cluster, CAPTURE_CLASSES, CAPTURE_HEAD,
              state_cfg={0: tail_config(0, mode=1), 1: tail_config(1), 2: tail_config(24, accept=1, mode=2)},
              successor={0: 0b011, 1: 0b100, 2: 0b100})
    return cluster


def test_capture_and_back_reference():
    cluster = capture_cluster()
    send(cluster, 0, 0, b"<ab>ab <ab>ac <abc>abcabc")
    c = ord("c")
    assert words(cluster) == [
        event(tail=1, tail_state=2, byte=ord("b"), offset=5),
        event(tail=1, tail_state=2, byte=c, offset=21),
        event(tail=1, tail_state=2, byte=c, offset=24),
    ]


def test_capture_buffer_holds_eight_bytes():
    cluster = capture_cluster()
    send(cluster, 0, 0, b"<abcdefgh>abcdefgh <abcdefghi>abcdefghi")
    assert words(cluster) == [event(tail=1, tail_state=2, byte=ord("h"), offset=17)]


def test_back_reference_split_across_packets():
    cluster = capture_cluster()
    send(cluster, 4, 1, b"<ab>a")
    send(cluster, 4, 2, b"<xy>x")
    send(cluster, 4, 1, b"b")
    send(cluster, 4, 2, b"y")
    assert words(cluster) == [
        event(engine=4, tail=1, slot=1, tail_state=2, byte=ord("b"), offset=0, packet=2),
        event(engine=4, tail=1, slot=2, tail_state=2, byte=ord("y"), offset=0, packet=3),
    ]


def test_refused_table_write_to_running_engine():
    cluster = ab_cluster()
    assert cluster.apb_write(rxe.engine_address(2, rxe.CLASS + ord("a")), 0)
    assert cluster.apb_write(rxe.engine_address(2, rxe.STATE_CFG), 0x21)
    assert cluster.apb_read(rxe.engine_address(2, rxe.HEAD))[:2] == (0, True)
    assert cluster.apb_read(rxe.engine_address(2, rxe.STATE_CFG))[:2] == (0, False)

    # A broadcast is refused when one engine runs, and the halted ones keep it
    assert not cluster.apb_write(rxe.engine_address(2, rxe.CTRL), 1)
    assert cluster.apb_write(rxe.broadcast_address(rxe.CLASS + ord("a")), 0)
    assert cluster.apb_read(rxe.engine_address(2, rxe.CLASS + ord("a")))[:2] == (0, False)
    send(cluster, 3, 0, b"ab")
    assert len(cluster.events) == 1


def test_halt_waits_for_the_packet_end():
    cluster = ab_cluster()
    send(cluster, 5, 1, b"x" * 15 + b"a", last=False)
    assert not cluster.apb_write(rxe.engine_address(5, rxe.CTRL), 1)
    assert cluster.apb_read(rxe.engine_address(5, rxe.STATUS))[0] & 1 == 0
    assert cluster.apb_write(rxe.engine_address(5, rxe.HEAD + 0x11), 0)
    send(cluster, 5, 1, b"b")
    assert cluster.apb_read(rxe.engine_address(5, rxe.STATUS))[0] & 1 == 1

    # Beats wait while halted and are scanned with the rewritten table after the resume
    send(cluster, 5, 1, b"ab")
    assert len(cluster.events) == 1
    assert not cluster.apb_write(rxe.engine_address(5, rxe.HEAD + 0x12), head_entry(2))
    assert not cluster.apb_write(rxe.engine_address(5, rxe.CTRL), 0)
    assert len(cluster.events) == 1


def test_malformed_beats():
    cluster = ab_cluster()
    user = 6 | (3 << 3)
    cluster.beat(b"a" * 16, 0xFFFF, False, user)
    cluster.beat(b"x" * 16, 0x0F0F, False, user)
    cluster.beat(b"b" * 16, 0xFFFF, False, user)
    cluster.beat(b"a" + bytes(15), 0x0001, False, user)
    cluster.beat(b"b" * 16, 0x0000, False, user)
    cluster.beat(b"b" * 16, 0xFFFE, True, user)

    # The boundary of the malformed last beat holds, so "ab" is a new packet on slot 4
    send(cluster, 6, 4, b"ab")
    b = ord("b")
    assert words(cluster) == [
        event(engine=6, head=1, slot=3, state=2, byte=b, offset=16),
        event(engine=6, head=1, slot=4, state=2, byte=b, offset=1, packet=1),
    ]
    assert cluster.apb_read(rxe.MALFORMED_BEATS)[0] == 4
    assert cluster.apb_read(rxe.DROPPED_BYTES)[0] == 8 + 1 + 0 + 15


def test_registers_and_resets():
    cluster = ab_cluster()
    assert cluster.apb_read(rxe.ID)[:2] == (0x52584531, False)
    assert cluster.apb_read(rxe.CONFIG)[:2] == (0x800 | rxe.TAIL_STATES, False)
    assert cluster.apb_read(rxe.STAT_CLEAR)[:2] == (0, True)
    assert cluster.apb_write(rxe.ID, 0)
    assert cluster.apb_read(0xA0000)[:2] == (0, True)
    assert cluster.apb_read(rxe.broadcast_address(rxe.CTRL))[:2] == (0, True)

    assert not cluster.apb_write(rxe.engine_address(1, rxe.CTRL), 1)
    assert not cluster.apb_write(rxe.engine_address(1, rxe.COUNTER_BOUND), MASK)
    assert not cluster.apb_write(rxe.engine_address(1, rxe.SUCCESSOR + 1), MASK)
    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0xFFFF
    assert cluster.apb_read(rxe.engine_address(1, rxe.SUCCESSOR + 1))[0] == (1 << max(0, rxe.TAIL_STATES - 32)) - 1
    assert cluster.apb_write(rxe.engine_address(1, rxe.STATE_CFG + rxe.TAIL_STATES), 0)

    send(cluster, 0, 0, b"ab")
    cluster.reset(core=False, apb=True)
    assert cluster.apb_read(rxe.EVENTS)[0] == 1
    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0xFFFF

    cluster.reset(core=True, apb=False)
    assert cluster.apb_read(rxe.EVENTS)[0] == 0
    assert cluster.apb_read(rxe.engine_address(1, rxe.COUNTER_BOUND))[0] == 0
    send(cluster, 0, 0, b"ab")
    assert cluster.events[-1] == (2, event(head=1, state=2, byte=ord("b"), offset=1))

    assert not cluster.apb_write(rxe.STAT_CLEAR, 1)
    assert cluster.apb_read(rxe.EVENTS)[0] == 0


def test_tail_states_match_the_rtl():
    package = Path(__file__).resolve().parent.parent / "rtl" / "rxe_pkg.sv"
    found = re.search(r"localparam\s+int\s+TAIL_STATES\s*=\s*(\d+)\s*;", package.read_text())
    assert found, "TAIL_STATES not found in rtl/rxe_pkg.sv"
    assert int(found.group(1)) == rxe.TAIL_STATES


def test_unwritten_table_entry():
    cluster = rxe.Cluster()
    with pytest.raises(rxe.UnknownTableEntry):
        send(cluster, 0, 0, b"a")


