#!/usr/bin/env python3
# dpi model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpi_model as dm
import gen_cases as gc

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def polynomial_remainder(value, degree, poly):
    """Remainder of a GF(2) polynomial of the given degree by x^32 + poly."""
    full = (1 << 32) | poly
    for bit in range(degree, 31, -1):
        if value >> bit & 1:
            value ^= full << (bit - 32)
    return value


def check_crc(data, expected):
    got = dm.crc32(data)
    assert got == expected, "crc32(%r) = %#010x, expected %#010x" % (data, got, expected)


# CRC and hashes

def test_crc_check_value():
    # CRC-32/MPEG-2 has this check value: no reflection, no final XOR
    check_crc(b"123456789", 0x0376E6E7)
    check_crc(b"", 0xFFFFFFFF)


def test_wrong_crc_is_rejected():
    try:
        check_crc(b"123456789", 0x0376E6E8)
    except AssertionError:
        return
    raise AssertionError("a wrong CRC value was accepted")


def test_rule_hash_against_polynomial_division():
    # the register form equals (seed * x^40 + v * x^32) mod G
    for seed, poly, way in ((dm.SEED0_RESET, dm.POLY0, 0), (dm.SEED1_RESET, dm.POLY1, 1)):
        for key, page in ((0x84000A, 0), (0x84000A, 1), (0x1ABCDEF0, 0x7FF), (0, 0)):
            value = (seed << 40) ^ (((key << 11) | page) << 32)
            expected = polynomial_remainder(value, 71, poly) & 0x1FF
            assert dm.rule_set(way, key, page) == expected


def test_rule_hash_known_sets():
    # DB10 in area 0x84, page 0, with the reset seeds
    key = dm.s7_key(0x84, 10)
    assert key == 0x84000A
    assert dm.rule_set(0, key, 0) == 496
    assert dm.rule_set(1, key, 0) == 140


def test_opcua_key():
    node = gc.string_id(2, "Line1.Pump.Speed")
    canonical = node.canonical()
    assert canonical == b"\x01\x02\x00" + b"Line1.Pump.Speed"
    assert node.key() == (1 << 28) | (dm.crc32(canonical) & 0x0FFFFFFF)
    assert gc.numeric(2, 1001).canonical() == gc.four_byte(2, 1001).canonical()
    assert gc.two_byte(85).canonical() == b"\x00\x00\x00\x55\x00\x00\x00"


# rule check

def rule_model():
    model = dm.Model()
    key = 0x123456
    model.rules[0][dm.rule_set(0, key, 0)] = dm.rule_word(key, 0, 100, 199, dm.ACCESS_READ)
    model.rules[1][dm.rule_set(1, key, 0)] = dm.rule_word(key, 0, 0, 1023, dm.ACCESS_WRITE)
    model.rules[0][dm.rule_set(0, key, 1)] = dm.rule_word(key, 1, 0, 9, dm.ACCESS_READ)
    return model, key


def item(kind, key, offset, length):
    return {"type": "item", "kind": kind, "key": key, "offset": offset, "length": length}


def test_rule_check_reasons():
    model, key = rule_model()
    assert model.check(item(dm.READ, key, 100, 100)) == dm.ALLOW
    assert model.check(item(dm.WRITE, key, 5, 1)) == dm.ALLOW
    assert model.check(item(dm.READ, key, 99, 2)) == dm.RANGE
    assert model.check(item(dm.CALL, key, 150, 1)) == dm.ACCESS
    assert model.check(item(dm.READ, key + 1, 150, 1)) == dm.NO_RULE
    assert model.check(item(dm.READ, key, 2048, 1)) == dm.NO_RULE
    assert model.check(item(dm.READ, key, 1000, 1100)) == dm.PAGES
    assert model.check(item(dm.WRITE, key, 1020, 8)) == dm.ACCESS
    assert model.check(item(dm.READ, key, 190, 10)) == dm.ALLOW
    # way 0 matches first: its reason wins when neither way allows
    assert model.check(item(dm.READ, key, 300, 1)) == dm.RANGE


def test_page_crossing():
    model, key = rule_model()
    model.rules[1][dm.rule_set(1, key, 0)] = dm.rule_word(key, 0, 1000, 1023, dm.ACCESS_READ)
    assert model.check(item(dm.READ, key, 1000, 34)) == dm.ALLOW
    assert model.check(item(dm.READ, key, 1000, 35)) == dm.RANGE
    assert model.check(item(dm.READ, key, 999, 10)) == dm.RANGE


def test_insert_command():
    model = dm.Model()
    key = dm.s7_key(0x84, 10)
    word = dm.rule_word(key, 0, 0, 9, dm.ACCESS_READ)
    model.write(dm.REG_RULE_LO, word & dm.MASK32)
    model.write(dm.REG_RULE_HI, word >> 32)
    model.write(dm.REG_RULE_CMD, dm.RULE_CMD_INSERT)
    assert model.read(dm.REG_RULE_INDEX)[0] == 496
    model.write(dm.REG_RULE_CMD, dm.RULE_CMD_INSERT)
    assert model.read(dm.REG_RULE_INDEX)[0] == 0x200 | 140
    model.write(dm.REG_RULE_CMD, dm.RULE_CMD_INSERT)
    assert model.read(dm.REG_RULE_INDEX)[0] == 0x200 | 140
    assert model.read(dm.REG_STATUS)[0] == 0x5


# parsers

def s7_stream():
    return (gc.cotp_management()
            + gc.s7_read_job(0x11, [gc.s7_item(0x84, 10, 4, 0x02, 4), gc.s7_item(0x83, 0, 1, 0x01, 1, bit=5)])
            + gc.s7_write_job(0x12, [gc.s7_item(0x84, 10, 20, 0x04, 3)], [bytes(6)])
            + gc.s7_setup_job(0x13))


def opcua_stream():
    values = [gc.write_value(gc.UA_LONG67, 13, gc.data_value(gc.variant_array(15, 2, dimensions=[2]))),
              gc.write_value(gc.UA_RECIPE, 7, gc.data_value(gc.variant(22, 1), status=0, server_ps=3))]
    body = gc.write_request(values)
    return (gc.ua_hello() + gc.ua_open(5) + gc.chunks(6, body, [40, 9])
            + gc.ua_msg(b"F", 7, gc.call_request([gc.call_method(gc.UA_PUMP, gc.UA_START, [gc.variant(12, 1)])])))


def records(protocol, data, cuts=()):
    return [(position, record) for _, position, record in dm.parse_stream(protocol, 0, data, cuts)]


def test_s7_items():
    found = records(0, s7_stream())
    kinds = [dict(record)["type"] for _, record in found]
    assert kinds == ["item", "item", "request", "item", "request", "request"]
    first = dict(found[0][1])
    assert first["key"] == 0x84000A and first["offset"] == 4 and first["length"] == 4
    second = dict(found[1][1])
    assert second["key"] == 0x830000 and second["offset"] == 1 and second["length"] == 1
    assert dict(found[3][1])["length"] == 6


def test_opcua_items():
    found = records(1, opcua_stream())
    kinds = [dict(record)["type"] for _, record in found]
    assert kinds == ["request", "item", "item", "request", "item", "request"]
    assert dict(found[1][1])["key"] == gc.UA_LONG67.key()
    assert dict(found[2][1])["offset"] == 7
    assert dict(found[4][1])["key"] == gc.call_key(gc.UA_PUMP, gc.UA_START)


def test_split_invariance():
    for protocol, data in ((0, s7_stream()), (1, opcua_stream())):
        whole = records(protocol, data)
        for cut in range(1, len(data)):
            assert records(protocol, data, [cut]) == whole, (protocol, cut)
        for cut in range(1, len(data) - 7, 5):
            assert records(protocol, data, [cut, cut + 1, cut + 7]) == whole, (protocol, cut)


def test_malformed_stops_the_stream():
    data = gc.tpkt(gc.s7_pdu(1, 1, bytes([0x04, 1]) + gc.s7_item(0x84, 10, 0, transport=0x09))) + s7_stream()
    found = records(0, data)
    assert [dict(record)["type"] for _, record in found] == ["malformed"]
    assert found[0][0] == 7 + 10 + 2 + 3


# the block

def test_tracker_order():
    tracker = dm.Tracker()
    for _ in range(3):
        assert tracker.insert(5, 0x40, 0)
    assert tracker.store_count() == 1
    assert tracker.remove(5, 0x40) is not None
    assert tracker.insert(5, 0x44, 0)
    assert tracker.sets[dm.Tracker.set_index(5, 0x44)][0][1] == 0x44
    assert tracker.remove(5, 0x40) is not None
    assert tracker.store_count() == 1
    assert tracker.remove(5, 0x40) is not None
    assert tracker.store_count() == 0
    assert tracker.remove(5, 0x40) is None
    assert tracker.remove(6, 0x44) is None


def test_words():
    assert dm.verdict_word(dm.ALLOW, 3, 1, 0x1234) == 0x80381234
    assert dm.verdict_word(dm.CLOSED, 127, 0, 0xFFFF) == 0x5FF0FFFF
    word = dm.event_word(dm.RANGE, 1, 0, dm.WRITE, 0x84000A, 600)
    assert word == 0x3024108001400258
    assert dm.decode_event(word)["offset"] == 600


def test_segment_verdicts():
    model = dm.Model()
    model.write(dm.seq_addr(1, 0), 1000)
    model.write(dm.seq_addr(1, 1), 0)
    model.write(dm.session_addr(1), dm.SESSION_OPEN)
    job = gc.s7_read_job(7, [gc.s7_item(0x84, 10, 0)])
    assert dm.decode_verdict(model.segment(1, 0, 1000, job))["reason"] == dm.NO_RULE
    assert model.read(dm.session_addr(1))[0] == dm.SESSION_OPEN | dm.SESSION_BLOCKED0
    assert dm.decode_verdict(model.segment(1, 0, 5, job))["reason"] == dm.BLOCKED
    assert dm.decode_verdict(model.segment(2, 0, 0, job))["reason"] == dm.CLOSED
    model.write(dm.seq_addr(1, 0), 2000)
    model.write(dm.session_addr(1), dm.SESSION_OPEN | dm.SESSION_ALLOW | dm.SESSION_UNBLOCK0)
    assert dm.decode_verdict(model.segment(1, 0, 1999, job))["reason"] == dm.SEQUENCE
    assert model.events == [dm.event_word(dm.NO_RULE, 1, 0, dm.READ, 0x84000A, 0)]
    assert model.counters[dm.CNT_SEGMENTS] == 4
    assert model.counters[dm.CNT_BLOCKED] == 2


def test_failed_stream_stays_malformed():
    s7_setup = bytes.fromhex("03000019 02F080 31010000 00030008 0000F000 00010001 03C0")
    s7_write = bytes.fromhex("03000021 02F080 32010000 0005000E 00020501 120A1002 00020063 84000000 0102")
    ua_chunk = gc.ua_chunk(b"MSX", b"F", bytes(24))
    ua_node = gc.numeric(3, 77)
    ua_write = gc.ua_msg(b"F", 0x32, gc.write_request([gc.write_value(ua_node)]))
    protocols = [(0, s7_setup, s7_write, dm.event_word(dm.NO_RULE, 10, 0, dm.WRITE, 0x840063, 0)),
                 (dm.SESSION_OPCUA, ua_chunk, ua_write, dm.event_word(dm.NO_RULE, 10, 0, dm.WRITE, ua_node.key(), 13))]
    for protocol, failing, request, item in protocols:
        for default in (0, dm.SESSION_ALLOW):
            bits = dm.SESSION_OPEN | protocol | default
            model = dm.Model()
            model.write(dm.seq_addr(10, 0), 100)
            model.write(dm.seq_addr(10, 1), 200)
            model.write(dm.session_addr(10), bits)
            assert dm.decode_verdict(model.segment(10, 0, 100, failing))["reason"] == dm.MALFORMED
            assert model.read(dm.session_addr(10))[0] == bits | dm.SESSION_BLOCKED0

            # clear the block alone, twice, then rewrite SEQ as well
            seq = 100 + len(failing)
            for _ in range(2):
                model.write(dm.REG_CONTROL, 1)
                model.write(dm.session_addr(10), bits | dm.SESSION_UNBLOCK0)
                model.write(dm.REG_CONTROL, 0)
                assert dm.decode_verdict(model.segment(10, 0, seq, request))["reason"] == dm.MALFORMED
                assert model.read(dm.session_addr(10))[0] == bits | dm.SESSION_BLOCKED0
                seq += len(request)
            model.write(dm.seq_addr(10, 0), 0x1000)
            model.write(dm.session_addr(10), bits | dm.SESSION_UNBLOCK0)
            assert dm.decode_verdict(model.segment(10, 0, 0x1000, request))["reason"] == dm.NO_RULE
            assert model.events == [dm.event_word(dm.MALFORMED, 10, 0, dm.OTHER, 0, 0)] * 3 + [item]
            assert model.counters[dm.CNT_MALFORMED] == 3


def test_session_write_keeps_blocked_bits():
    model = dm.Model()
    address = dm.session_addr(1)
    model.write(address, dm.SESSION_OPEN | dm.SESSION_BLOCKED1)
    model.write(address, dm.SESSION_OPEN | dm.SESSION_ALLOW)
    assert model.read(address)[0] == dm.SESSION_OPEN | dm.SESSION_ALLOW | dm.SESSION_BLOCKED1
    model.write(address, dm.SESSION_OPEN | dm.SESSION_BLOCKED0 | dm.SESSION_UNBLOCK0 | dm.SESSION_UNBLOCK1)
    assert model.read(address)[0] == dm.SESSION_OPEN
    model.write(address, 0xFFFFFFFF)
    assert model.read(address)[0] == dm.SESSION_OPEN | dm.SESSION_OPCUA | dm.SESSION_ALLOW


def test_in_flight_off_chain_is_ambiguous():
    model = dm.Model()
    model.write(dm.seq_addr(1, 0), 0)
    model.write(dm.seq_addr(1, 1), 0)
    model.write(dm.session_addr(1), dm.SESSION_OPEN)
    job = gc.s7_read_job(7, [gc.s7_item(0x84, 10, 0)])
    model.segment(1, 0, 0, job)
    try:
        model.segment(1, 0, 3, job)
    except dm.Ambiguous:
        return
    raise AssertionError("an off-chain segment in flight was accepted")


def test_cases_replay():
    names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
    assert names, "no cases under tests/cases"

    def load(path):
        with open(path) as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]

    for name in names:
        folder = os.path.join(CASES, name)
        stim = load(os.path.join(folder, "stim.mem"))
        model = dm.Model(strict=False)
        rows = [list(model.counters)]
        segment = model.segment

        # keep the counters after each verdict, as the case's counter rows
        def counted(*args, segment=segment, model=model, rows=rows):
            verdict = segment(*args)
            rows.append(list(model.counters))
            return verdict

        model.segment = counted
        verdicts, events, mismatches = model.run(stim)
        assert verdicts == load(os.path.join(folder, "expect_vd.mem")), name
        assert events == load(os.path.join(folder, "expect_ev.mem")), name
        assert not mismatches, (name, mismatches[:3])
        peeks = any(word >> 120 == dm.OP_PEEK for word in stim)
        meta = load(os.path.join(folder, "meta.mem"))
        assert meta == [len(stim), len(verdicts), len(events), len(rows) if peeks else 0], name
        if peeks:
            expected = [value for row in rows for value in row]
            assert load(os.path.join(folder, "expect_cnt.mem")) == expected, name


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, "-", repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
