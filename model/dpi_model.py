# dpi reference model

MASK32 = 0xFFFFFFFF
POLY0 = 0x04C11DB7
POLY1 = 0x1EDC6F41
SEED0_RESET = 0x2545F491
SEED1_RESET = 0x9E3779B9
ID_VALUE = 0x44504901

SESSIONS = 128
RULE_SETS = 512
TRACKER_SETS = 512
COLLISION_DEPTH = 8

# reasons
ALLOW = 0
NO_RULE = 1
ACCESS = 2
RANGE = 3
PAGES = 4
STORE_FULL = 5
UNSOLICITED = 6
MALFORMED = 7
DEFAULT = 8
SEQUENCE = 9
BLOCKED = 10
CLOSED = 11

REASON_NAMES = {
    0: "ALLOW", 1: "NO_RULE", 2: "ACCESS", 3: "RANGE", 4: "PAGES",
    5: "STORE_FULL", 6: "UNSOLICITED", 7: "MALFORMED", 8: "DEFAULT",
    9: "SEQUENCE", 10: "BLOCKED", 11: "CLOSED",
}

# item kinds
READ = 0
WRITE = 1
CALL = 2
OTHER = 3

# counters
CNT_SEGMENTS = 0
CNT_ALLOWED = 1
CNT_DENIED = 2
CNT_SEQUENCE = 3
CNT_BLOCKED = 4
CNT_ITEMS = 5
CNT_ITEMS_DENIED = 6
CNT_REQUESTS = 7
CNT_MATCHED = 8
CNT_UNSOLICITED = 9
CNT_STORE_FULL = 10
CNT_EVENTS_LOST = 11
CNT_MALFORMED = 12
NUM_COUNTERS = 13

# register map
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_AGE_PERIOD = 0x000C
REG_SEED0 = 0x0010
REG_SEED1 = 0x0014
REG_STORE_COUNT = 0x0018
REG_RULE_LO = 0x0020
REG_RULE_HI = 0x0024
REG_RULE_INDEX = 0x0028
REG_RULE_CMD = 0x002C
REG_RULE_RD_LO = 0x0030
REG_RULE_RD_HI = 0x0034
REG_COUNTER = 0x0100
REG_SESSION = 0x1000
REG_SEQ = 0x2000

RULE_CMD_WRITE = 1
RULE_CMD_READ = 2
RULE_CMD_INSERT = 3

SESSION_OPEN = 0x01
SESSION_OPCUA = 0x02
SESSION_ALLOW = 0x04
SESSION_BLOCKED0 = 0x08
SESSION_BLOCKED1 = 0x10
SESSION_UNBLOCK0 = 0x20
SESSION_UNBLOCK1 = 0x40
SESSION_BLOCKED = SESSION_BLOCKED0 | SESSION_BLOCKED1

# stim opcodes
OP_END = 0x00
OP_BEAT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_IDLE = 0x04
OP_DRAIN = 0x05
OP_WAIT = 0x06
OP_PEEK = 0x07

NONE_POLICY = b"http://opcfoundation.org/UA/SecurityPolicy#None"


class Ambiguous(Exception):
    """The specification leaves the outcome of this stimulus open."""


class Dead(Exception):
    """Raised inside a parser when its stream can no longer be followed."""


def session_addr(session):
    return REG_SESSION + 4 * session


def seq_addr(session, direction):
    return REG_SEQ + 8 * session + 4 * direction


def counter_addr(n):
    return REG_COUNTER + 4 * n


# CRC and hashes

def crc_bits(c, value, nbits, poly):
    for i in range(nbits - 1, -1, -1):
        feedback = ((c >> 31) ^ (value >> i)) & 1
        c = (c << 1) & MASK32
        if feedback:
            c ^= poly
    return c


def crc32(data, c=0xFFFFFFFF):
    for byte in data:
        c = crc_bits(c, byte, 8, POLY0)
    return c


def rule_hash(seed, poly, key, page):
    c = crc_bits(seed & MASK32, ((key & 0x1FFFFFFF) << 11) | (page & 0x7FF), 40, poly)
    return c & 0x1FF


def rule_set(way, key, page, seed0=SEED0_RESET, seed1=SEED1_RESET):
    if way == 0:
        return rule_hash(seed0, POLY0, key, page)
    return rule_hash(seed1, POLY1, key, page)


def opcua_key(canonical):
    return (1 << 28) | (crc32(canonical) & 0x0FFFFFFF)


def s7_key(area, db):
    return ((area & 0xFF) << 16) | (db & 0xFFFF)


# rule entries

def rule_word(key, page, first, last, access, valid=True):
    return ((int(valid) << 63) | ((access & 7) << 60) | ((key & 0x1FFFFFFF) << 31)
            | ((page & 0x7FF) << 20) | ((first & 0x3FF) << 10) | (last & 0x3FF))


def rule_fields(word):
    return {
        "valid": (word >> 63) & 1,
        "access": (word >> 60) & 7,
        "key": (word >> 31) & 0x1FFFFFFF,
        "page": (word >> 20) & 0x7FF,
        "first": (word >> 10) & 0x3FF,
        "last": word & 0x3FF,
    }


ACCESS_READ = 1
ACCESS_WRITE = 2
ACCESS_CALL = 4


# output records

def verdict_word(reason, session, direction, index):
    allow = 1 if reason == ALLOW else 0
    return (allow << 31) | (reason << 27) | (session << 20) | (direction << 19) | (index & 0xFFFF)


def event_word(reason, session, direction, kind, key, offset):
    return ((reason << 60) | (session << 53) | (direction << 52) | (kind << 50)
            | ((key & 0x1FFFFFFF) << 21) | (offset & 0x1FFFFF))


def decode_verdict(word):
    return {
        "allow": word >> 31, "reason": (word >> 27) & 0xF, "session": (word >> 20) & 0x7F,
        "direction": (word >> 19) & 1, "index": word & 0xFFFF,
    }


def decode_event(word):
    return {
        "reason": word >> 60, "session": (word >> 53) & 0x7F, "direction": (word >> 52) & 1,
        "kind": (word >> 50) & 3, "key": (word >> 21) & 0x1FFFFFFF, "offset": word & 0x1FFFFF,
    }


# stream parsers

class Parser:
    """Byte-at-a-time parser of one session-direction.

    The parse is a Python generator, so its frame is the resumable state and a
    segment end may fall on any byte. feed() returns the records completed by
    that byte, in the order the decoder makes them.
    """

    def __init__(self, direction):
        self.direction = direction
        self.dead = False
        self.opaque = False
        self.records = []
        self.machine = self.run()
        next(self.machine)

    def feed(self, byte):
        if self.dead:
            return []
        self.records = []
        try:
            self.machine.send(byte)
        except Dead:
            self.dead = True
        return self.records

    def emit(self, record_type, **fields):
        fields["type"] = record_type
        self.records.append(fields)

    def fail(self):
        self.emit("malformed")
        raise Dead()

    def become_opaque(self):
        self.emit("opaque")
        self.opaque = True
        raise Dead()

    # primitive readers

    def skip(self, count):
        for _ in range(count):
            yield

    def read_bytes(self, count):
        data = bytearray()
        for _ in range(count):
            data.append((yield))
        return bytes(data)

    def read_be(self, count):
        value = 0
        for _ in range(count):
            value = (value << 8) | (yield)
        return value

    def read_le(self, count):
        value = 0
        for i in range(count):
            value |= (yield) << (8 * i)
        return value

    def read_int32(self):
        value = yield from self.read_le(4)
        # Counts and lengths of 2^24 or more are not supported: the field never ends, so the
        # message is malformed at its end.
        if 1 << 24 <= value < 1 << 31:
            while True:
                yield
        return value - (1 << 32) if value & 0x80000000 else value

    def run(self):
        raise NotImplementedError


class S7Parser(Parser):
    """TPKT, COTP and S7comm, big-endian."""

    def run(self):
        self.new_pdu()
        while True:
            # TPKT header
            version = yield
            if version != 3:
                self.fail()
            yield
            length = yield from self.read_be(2)
            if length < 7:
                self.fail()
            indicator = yield
            tpdu_type = yield

            # connection management
            if tpdu_type >> 4 != 0xF:
                yield from self.skip(length - 6)
                continue

            # data TPDU
            if indicator != 2:
                self.fail()
            eot = ((yield) >> 7) & 1
            payload = length - 7
            for _ in range(payload):
                byte = yield
                self.pdu_count += 1
                self.pdu.send(byte)
            if eot:
                self.end_pdu()

    def new_pdu(self):
        self.pdu_count = 0
        self.pdu_header_done = False
        self.pdu_total = 0
        self.pdu_rosctr = 0
        self.pdu_reference = 0
        self.pdu = self.run_pdu()
        next(self.pdu)

    def end_pdu(self):
        if not self.pdu_header_done or self.pdu_count != self.pdu_total:
            self.fail()
        if self.pdu_rosctr == 1:
            self.emit("request", reference=self.pdu_reference)
        elif self.pdu_rosctr in (2, 3):
            self.emit("response", reference=self.pdu_reference)
        self.new_pdu()

    def run_pdu(self):
        # header
        protocol = yield
        if protocol == 0x72:
            self.become_opaque()
        if protocol != 0x32:
            self.fail()
        rosctr = yield
        allowed = (1, 7) if self.direction == 0 else (2, 3, 7)
        if rosctr not in allowed:
            self.fail()
        self.pdu_rosctr = rosctr
        if rosctr == 7:
            self.emit("unwalked")
        yield from self.skip(2)
        self.pdu_reference = yield from self.read_be(2)
        parameter_length = yield from self.read_be(2)
        data_length = yield from self.read_be(2)
        header_length = 12 if rosctr in (2, 3) else 10
        if header_length == 12:
            yield from self.skip(2)
        self.pdu_total = header_length + parameter_length + data_length
        self.pdu_header_done = True

        # parameter block of a job
        if rosctr == 1 and parameter_length == 0:
            self.emit("unwalked")
        elif rosctr == 1:
            function = yield
            if function in (0x04, 0x05):
                count = yield
                if count < 1 or parameter_length != 2 + 12 * count:
                    self.fail()
                kind = READ if function == 0x04 else WRITE
                for _ in range(count):
                    yield from self.item(kind)
            else:
                if function != 0xF0:
                    self.emit("unwalked")
                yield from self.skip(parameter_length - 1)
        else:
            yield from self.skip(parameter_length)
        yield from self.skip(data_length)

        # any byte past H + P + D
        yield
        self.fail()

    def item(self, kind):
        if (yield) != 0x12:
            self.fail()
        if (yield) != 0x0A:
            self.fail()
        if (yield) != 0x10:
            self.fail()
        transport = yield
        if transport < 0x01 or transport > 0x08:
            self.fail()
        count = yield from self.read_be(2)
        if count == 0 or (transport == 0x01 and count != 1):
            self.fail()
        db = yield from self.read_be(2)
        area = yield
        address = yield from self.read_be(3)
        if transport == 0x01:
            length = 1
        elif transport in (0x02, 0x03):
            length = count
        elif transport in (0x04, 0x05):
            length = 2 * count
        else:
            length = 4 * count
        self.emit("item", kind=kind, key=s7_key(area, db), offset=address >> 3, length=length)


OPCUA_TYPES = (b"HEL", b"ACK", b"ERR", b"RHE", b"OPN", b"MSG", b"CLO")
OPCUA_FINAL_ONLY = (b"HEL", b"ACK", b"ERR", b"RHE", b"OPN")
OPCUA_SKIPPED_SERVICES = (428, 461, 467, 473, 527, 631)
SERVICE_WRITE = 673
SERVICE_CALL = 712

VARIANT_FIXED = {1: 1, 2: 1, 3: 1, 4: 2, 5: 2, 6: 4, 7: 4, 10: 4, 19: 4,
                 8: 8, 9: 8, 11: 8, 13: 8, 14: 16}


class OpcuaParser(Parser):
    """OPC UA binary chunks and the Write and Call request walks, little-endian."""

    def run(self):
        self.new_message()
        while True:
            # chunk header
            message_type = yield from self.read_bytes(3)
            if message_type not in OPCUA_TYPES:
                self.fail()
            chunk_type = yield
            if chunk_type not in b"FCA":
                self.fail()
            if message_type in OPCUA_FINAL_ONLY and chunk_type != ord("F"):
                self.fail()
            size = yield from self.read_le(4)
            if size < 8 or size > 0xFFFFFF:
                self.fail()
            if message_type in (b"MSG", b"CLO") and size < 24:
                self.fail()

            if message_type == b"OPN":
                yield from self.opn_chunk(size - 8)
            elif message_type == b"MSG":
                yield from self.msg_chunk(chunk_type, size - 8)
            else:
                yield from self.skip(size - 8)

    def new_message(self):
        self.walk_done = False
        self.walk = self.run_walk()
        next(self.walk)

    def opn_chunk(self, remaining):
        self.opn_done = False
        self.opn_request_id = 0
        fields = self.run_opn(remaining)
        next(fields)
        for _ in range(remaining):
            fields.send((yield))
        if not self.opn_done:
            self.fail()
        self.emit("request" if self.direction == 0 else "response", reference=self.opn_request_id)

    def run_opn(self, remaining):
        yield from self.skip(4)
        length = yield from self.read_int32()
        uri = yield from self.read_bytes(max(length, 0))
        # A chunk that ends with its policy URI lacks the certificate fields.
        if 8 + max(length, 0) >= remaining:
            self.fail()
        if uri != NONE_POLICY:
            self.become_opaque()
        for _ in range(2):
            length = yield from self.read_int32()
            yield from self.skip(max(length, 0))
        yield from self.skip(4)
        self.opn_request_id = yield from self.read_le(4)
        self.opn_done = True
        while True:
            yield

    def msg_chunk(self, chunk_type, remaining):
        yield from self.skip(12)
        request_id = yield from self.read_le(4)
        body = remaining - 16
        walked = self.direction == 0 and chunk_type != ord("A")
        for _ in range(body):
            byte = yield
            if walked:
                self.walk.send(byte)

        # chunk end
        if chunk_type == ord("A"):
            self.new_message()
        elif chunk_type == ord("F"):
            if self.direction == 0:
                if not self.walk_done:
                    self.fail()
                self.emit("request", reference=request_id)
            else:
                self.emit("response", reference=request_id)
            self.new_message()

    # message body walk, direction 0

    def run_walk(self):
        service = yield from self.type_id()
        if service == SERVICE_WRITE:
            yield from self.request_header()
            count = yield from self.read_int32()
            for _ in range(count):
                yield from self.write_value()
        elif service == SERVICE_CALL:
            yield from self.request_header()
            count = yield from self.read_int32()
            for _ in range(count):
                yield from self.call_method()
        elif service not in OPCUA_SKIPPED_SERVICES:
            self.emit("unwalked")
        self.walk_done = True
        while True:
            yield

    def type_id(self):
        first = yield
        if first == 0x00:
            return (yield)
        if first == 0x01:
            if (yield) != 0:
                self.fail()
            return (yield from self.read_le(2))
        if first == 0x02:
            if (yield from self.read_le(2)) != 0:
                self.fail()
            return (yield from self.read_le(4))
        self.fail()

    def request_header(self):
        yield from self.node_id()
        yield from self.skip(16)
        yield from self.string()
        yield from self.skip(4)
        yield from self.extension_object()

    def write_value(self):
        canonical = yield from self.node_id()
        attribute = yield from self.read_le(4)
        if attribute >= 1 << 21:
            self.fail()
        self.emit("item", kind=WRITE, key=opcua_key(canonical), offset=attribute, length=1)
        yield from self.string()
        yield from self.data_value()

    def call_method(self):
        object_id = yield from self.node_id()
        method_id = yield from self.node_id()
        self.emit("item", kind=CALL, key=opcua_key(object_id + method_id), offset=0, length=1)
        count = yield from self.read_int32()
        for _ in range(count):
            yield from self.variant()

    # encodings

    def string(self):
        length = yield from self.read_int32()
        yield from self.skip(max(length, 0))

    def node_id(self, expanded=False):
        first = yield
        flags = first & 0xC0
        code = first & 0x3F
        if flags and not expanded:
            self.fail()
        if code == 0:
            namespace = 0
            identifier = yield
            canonical = bytes([0]) + namespace.to_bytes(2, "little") + identifier.to_bytes(4, "little")
        elif code == 1:
            namespace = yield
            identifier = yield from self.read_le(2)
            canonical = bytes([0]) + namespace.to_bytes(2, "little") + identifier.to_bytes(4, "little")
        elif code == 2:
            namespace = yield from self.read_le(2)
            identifier = yield from self.read_le(4)
            canonical = bytes([0]) + namespace.to_bytes(2, "little") + identifier.to_bytes(4, "little")
        elif code in (3, 5):
            namespace = yield from self.read_le(2)
            length = yield from self.read_int32()
            identifier = yield from self.read_bytes(max(length, 0))
            canonical = bytes([1 if code == 3 else 3]) + namespace.to_bytes(2, "little") + identifier
        elif code == 4:
            namespace = yield from self.read_le(2)
            identifier = yield from self.read_bytes(16)
            canonical = bytes([2]) + namespace.to_bytes(2, "little") + identifier
        else:
            self.fail()
        if flags & 0x80:
            yield from self.string()
        if flags & 0x40:
            yield from self.skip(4)
        return canonical

    def extension_object(self):
        yield from self.node_id()
        encoding = yield
        if encoding in (1, 2):
            length = yield from self.read_int32()
            yield from self.skip(max(length, 0))
        elif encoding != 0:
            self.fail()

    def data_value(self):
        mask = yield
        if mask & 0xC0:
            self.fail()
        if mask & 0x01:
            yield from self.variant()
        if mask & 0x02:
            yield from self.skip(4)
        if mask & 0x04:
            yield from self.skip(8)
        if mask & 0x10:
            yield from self.skip(2)
        if mask & 0x08:
            yield from self.skip(8)
        if mask & 0x20:
            yield from self.skip(2)

    def variant(self):
        encoding = yield
        vtype = encoding & 0x3F
        array = encoding & 0x80
        dimensions = encoding & 0x40
        if vtype == 0:
            if array or dimensions:
                self.fail()
            return
        if vtype > 22 or (dimensions and not array):
            self.fail()
        if not array:
            yield from self.variant_value(vtype)
            return
        count = yield from self.read_int32()
        for _ in range(count):
            yield from self.variant_value(vtype)
        if dimensions:
            count = yield from self.read_int32()
            yield from self.skip(4 * max(count, 0))

    def variant_value(self, vtype):
        if vtype in VARIANT_FIXED:
            yield from self.skip(VARIANT_FIXED[vtype])
        elif vtype in (12, 15, 16):
            yield from self.string()
        elif vtype == 17:
            yield from self.node_id()
        elif vtype == 18:
            yield from self.node_id(expanded=True)
        elif vtype == 20:
            yield from self.skip(2)
            yield from self.string()
        elif vtype == 21:
            mask = yield
            if mask & ~0x03:
                self.fail()
            if mask & 0x01:
                yield from self.string()
            if mask & 0x02:
                yield from self.string()
        elif vtype == 22:
            yield from self.extension_object()
        else:
            self.fail()


def parse_stream(protocol, direction, data, cuts=()):
    """Return (segment number, byte position, record) for every record of a stream cut at cuts."""
    parser = S7Parser(direction) if protocol == 0 else OpcuaParser(direction)
    cuts = sorted(set(cuts))
    out = []
    segment = 0
    for position, byte in enumerate(data):
        while segment < len(cuts) and position >= cuts[segment]:
            segment += 1
        for record in parser.feed(byte):
            out.append((segment, position, tuple(sorted(record.items()))))
    return out


# the block

class SessionDirection:
    def __init__(self):
        self.expected = 0
        self.expected_known = False
        self.parser = None
        self.parser_protocol = None
        self.opaque = False
        self.block_pending = False
        self.uncertain = False


class Tracker:
    def __init__(self):
        self.sets = [[None, None] for _ in range(TRACKER_SETS)]
        self.store = [None] * COLLISION_DEPTH

    @staticmethod
    def set_index(session, reference):
        return (session << 2) | (reference & 3)

    def insert(self, session, reference, time):
        entries = self.sets[self.set_index(session, reference)]
        for way in range(2):
            if entries[way] is None:
                entries[way] = (session, reference, time)
                return True
        for slot in range(COLLISION_DEPTH):
            if self.store[slot] is None:
                self.store[slot] = (session, reference, time)
                return True
        return False

    def remove(self, session, reference):
        entries = self.sets[self.set_index(session, reference)]
        for way in range(2):
            entry = entries[way]
            if entry is not None and entry[0] == session and entry[1] == reference:
                entries[way] = None
                return entry
        for slot in range(COLLISION_DEPTH):
            entry = self.store[slot]
            if entry is not None and entry[0] == session and entry[1] == reference:
                self.store[slot] = None
                return entry
        return None

    def store_count(self):
        return sum(1 for entry in self.store if entry is not None)

    def clear(self):
        self.__init__()


class Model:
    """Transaction-level model of the dpi block.

    Segments are processed whole and in order. Register accesses and DRAIN are
    points at which every earlier segment has its verdict. With strict set, a
    stimulus whose outcome the specification leaves open raises Ambiguous.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.reset()

    def reset(self):
        self.pause = 0
        self.age_period = 0
        self.seed0 = SEED0_RESET
        self.seed1 = SEED1_RESET
        self.rule_lo = 0
        self.rule_hi = 0
        self.rule_index = 0
        self.rule_rd = 0
        self.rule_rd_known = True
        self.no_fit = 0
        self.rules = [[0] * RULE_SETS for _ in range(2)]
        self.rule_written = [[False] * RULE_SETS for _ in range(2)]
        self.counters = [0] * NUM_COUNTERS
        self.counter_known = [True] * NUM_COUNTERS
        self.session_bits = [0] * SESSIONS
        self.sd = [SessionDirection() for _ in range(2 * SESSIONS)]
        self.tracker = Tracker()
        self.segment_index = 0
        self.verdicts = []
        self.events = []
        self.reads = []
        self.time = 0

    # An upper estimate of elapsed core cycles, used only to keep responses
    # clear of the aging sweep.
    def advance(self, cycles):
        self.time += cycles

    # register port

    def drain(self):
        for sd in self.sd:
            sd.block_pending = False
        self.advance(400)

    def write(self, address, data):
        self.drain()
        self.advance(200)
        address &= 0xFFFC
        data &= MASK32
        if address == REG_CONTROL:
            self.pause = data & 1
        elif address == REG_AGE_PERIOD:
            self.age_period = data
        elif address == REG_SEED0:
            self.seed0 = data
        elif address == REG_SEED1:
            self.seed1 = data
        elif address == REG_RULE_LO:
            self.rule_lo = data
        elif address == REG_RULE_HI:
            self.rule_hi = data
        elif address == REG_RULE_INDEX:
            self.rule_index = data & 0x3FF
        elif address == REG_RULE_CMD:
            self.rule_command(data)
        elif REG_SESSION <= address < REG_SESSION + 4 * SESSIONS:
            # bits 3 and 4 set the blocked bits and bits 5 and 6 clear them, the clear winning
            session = (address - REG_SESSION) >> 2
            blocked = (self.session_bits[session] | data) & SESSION_BLOCKED & ~(data >> 2)
            self.session_bits[session] = (data & 0x07) | blocked
        elif REG_SEQ <= address < REG_SEQ + 8 * SESSIONS:
            number = (address - REG_SEQ) >> 2
            sd = self.sd[number]
            sd.expected = data
            sd.expected_known = True
            sd.parser = None
            sd.opaque = False
            sd.uncertain = False

    def rule_command(self, command):
        staged = (self.rule_hi << 32) | self.rule_lo
        way = (self.rule_index >> 9) & 1
        index = self.rule_index & 0x1FF
        if command == RULE_CMD_WRITE:
            self.rules[way][index] = staged
            self.rule_written[way][index] = True
        elif command == RULE_CMD_READ:
            self.rule_rd = self.rules[way][index]
            self.rule_rd_known = self.rule_written[way][index]
        elif command == RULE_CMD_INSERT:
            fields = rule_fields(staged)
            for way in range(2):
                index = rule_set(way, fields["key"], fields["page"], self.seed0, self.seed1)
                if not (self.rules[way][index] >> 63):
                    self.rules[way][index] = staged
                    self.rule_written[way][index] = True
                    self.rule_index = (way << 9) | index
                    self.no_fit = 0
                    return
            self.no_fit = 1

    def read(self, address):
        """Return (value, mask) of a register read; mask clears bits the model cannot know."""
        self.drain()
        self.advance(200)
        address &= 0xFFFC
        value, mask = self.read_value(address)
        self.reads.append((address, value, mask))
        return value, mask

    def read_value(self, address):
        full = MASK32
        if address == REG_ID:
            return ID_VALUE, full
        if address == REG_CONTROL:
            return self.pause, full
        if address == REG_STATUS:
            return 1 | (self.pause << 1) | (self.no_fit << 2), full
        if address == REG_AGE_PERIOD:
            return self.age_period, full
        if address == REG_SEED0:
            return self.seed0, full
        if address == REG_SEED1:
            return self.seed1, full
        if address == REG_STORE_COUNT:
            if self.strict and self.age_period and self.tracker.store_count():
                raise Ambiguous("STORE_COUNT read while aging may be removing store entries")
            return self.tracker.store_count(), full
        if address == REG_RULE_LO:
            return self.rule_lo, full
        if address == REG_RULE_HI:
            return self.rule_hi, full
        if address == REG_RULE_INDEX:
            return self.rule_index, full
        if address == REG_RULE_RD_LO:
            return self.rule_rd & MASK32, full if self.rule_rd_known else 0
        if address == REG_RULE_RD_HI:
            return self.rule_rd >> 32, full if self.rule_rd_known else 0x80000000
        if REG_COUNTER <= address < REG_COUNTER + 4 * NUM_COUNTERS:
            n = (address - REG_COUNTER) >> 2
            return self.counters[n], full if self.counter_known[n] else 0
        if REG_SESSION <= address < REG_SESSION + 4 * SESSIONS:
            return self.session_bits[(address - REG_SESSION) >> 2], full
        if REG_SEQ <= address < REG_SEQ + 8 * SESSIONS:
            sd = self.sd[(address - REG_SEQ) >> 2]
            known = sd.expected_known and not sd.uncertain
            return sd.expected, full if known else 0
        return 0, full

    def idle(self, cycles):
        self.advance(cycles)
        if self.age_period and cycles >= 2 * self.age_period + 2048:
            self.tracker.clear()

    # intake

    def count(self, n):
        self.counters[n] = (self.counters[n] + 1) & MASK32

    def segment(self, session, direction, seq, data):
        """Process one segment and return its verdict word."""
        beats = (len(data) + 3) // 4
        self.advance(beats + 3)
        assert 0 < len(data)
        index = self.segment_index
        self.segment_index = (index + 1) & 0xFFFF
        bits = self.session_bits[session]
        sd = self.sd[2 * session + direction]
        blocked_bit = SESSION_BLOCKED0 if direction == 0 else SESSION_BLOCKED1

        # classify
        if not bits & SESSION_OPEN:
            reason = CLOSED
        elif bits & blocked_bit and sd.block_pending:
            # in flight when the block landed: inspected or classified blocked
            if seq != sd.expected:
                raise Ambiguous("segment in flight behind a denial with a sequence number off the chain")
            sd.expected = (sd.expected + len(data)) & MASK32
            sd.uncertain = True
            self.counter_known[CNT_ITEMS] = False
            reason = BLOCKED
        elif bits & blocked_bit:
            reason = BLOCKED
        elif self.strict and not sd.expected_known:
            raise Ambiguous("segment on a session-direction whose SEQ was never written")
        elif seq != sd.expected:
            reason = SEQUENCE
        else:
            if self.strict and sd.uncertain:
                raise Ambiguous("inspected segment on a session-direction with an uncertain parser state")
            sd.expected = (sd.expected + len(data)) & MASK32
            reason = self.inspect(session, direction, bits, sd, data)

        # verdict and counters
        if ALLOW < reason <= DEFAULT:
            self.session_bits[session] |= blocked_bit
            sd.block_pending = True
        self.count(CNT_SEGMENTS)
        if reason == ALLOW:
            self.count(CNT_ALLOWED)
        elif reason <= DEFAULT:
            self.count(CNT_DENIED)
        elif reason == SEQUENCE:
            self.count(CNT_SEQUENCE)
        else:
            self.count(CNT_BLOCKED)
        word = verdict_word(reason, session, direction, index)
        self.verdicts.append(word)
        return word

    def inspect(self, session, direction, bits, sd, data):
        protocol = 1 if bits & SESSION_OPCUA else 0
        default_allow = bool(bits & SESSION_ALLOW)
        if sd.parser is None:
            sd.parser = S7Parser(direction) if protocol == 0 else OpcuaParser(direction)
            sd.parser_protocol = protocol
        elif self.strict and sd.parser_protocol != protocol:
            raise Ambiguous("protocol changed without a SEQ write")

        denied = ALLOW
        if sd.opaque:
            if not default_allow:
                self.event(DEFAULT, session, direction, OTHER, 0, 0)
                return DEFAULT
            return ALLOW

        # A failed stream cannot resume, so it stays malformed until SEQ is written.
        if sd.parser.dead:
            self.event(MALFORMED, session, direction, OTHER, 0, 0)
            return MALFORMED

        for byte in data:
            records = sd.parser.feed(byte)
            if not records:
                continue
            record_reason = ALLOW
            event = None

            # decoder
            for record in records:
                if record["type"] == "malformed":
                    record_reason = record_reason or MALFORMED
                elif record["type"] == "opaque":
                    sd.opaque = True
                    if not default_allow:
                        record_reason = record_reason or DEFAULT
                elif record["type"] == "unwalked" and not default_allow:
                    record_reason = record_reason or DEFAULT
            if record_reason:
                event = (record_reason, OTHER, 0, 0)

            # policy
            item = None
            for record in records:
                if record["type"] == "item":
                    item = record
                    self.count(CNT_ITEMS)
                    if record_reason:
                        if self.strict:
                            raise Ambiguous("item in the same record as a decoder denial")
                        continue
                    result = self.check(record)
                    if result:
                        record_reason = result
                        event = (result, record["kind"], record["key"], record["offset"])

            # tracker
            for record in records:
                if record["type"] not in ("request", "response"):
                    continue
                if denied or record_reason:
                    continue
                reference = record["reference"]
                if record["type"] == "request":
                    if self.tracker.insert(session, reference, self.time):
                        self.count(CNT_REQUESTS)
                        continue
                    record_reason = STORE_FULL
                else:
                    entry = self.tracker.remove(session, reference)
                    if entry is not None:
                        if self.strict and self.age_period and self.time - entry[2] > self.age_period - 1024:
                            raise Ambiguous("response may fall after its request aged out")
                        self.count(CNT_MATCHED)
                        continue
                    record_reason = UNSOLICITED
                event = (record_reason, OTHER, reference & 0x1FFFFFFF, 0)

            if record_reason:
                self.event(*((event[0], session, direction) + event[1:]))
                if not denied:
                    denied = record_reason
            if sd.parser.dead:
                break
        return denied

    def event(self, reason, session, direction, kind, key, offset):
        if reason in (NO_RULE, ACCESS, RANGE, PAGES):
            self.count(CNT_ITEMS_DENIED)
        elif reason == UNSOLICITED:
            self.count(CNT_UNSOLICITED)
        elif reason == STORE_FULL:
            self.count(CNT_STORE_FULL)
        elif reason == MALFORMED:
            self.count(CNT_MALFORMED)
        self.events.append(event_word(reason, session, direction, kind, key, offset))

    # rule check

    def check(self, item):
        offset = item["offset"]
        end = offset + item["length"] - 1
        first_page = offset >> 10
        last_page = end >> 10
        if last_page > first_page + 1:
            return PAGES
        access_bit = 1 << item["kind"]
        for page in range(first_page, last_page + 1):
            low = offset & 0x3FF if page == first_page else 0
            high = end & 0x3FF if page == last_page else 0x3FF
            matches = []
            allowed = False
            for way in range(2):
                index = rule_set(way, item["key"], page, self.seed0, self.seed1)
                rule = rule_fields(self.rules[way][index])
                if rule["valid"] and rule["key"] == item["key"] and rule["page"] == page:
                    matches.append(rule)
                    if rule["access"] & access_bit and rule["first"] <= low and high <= rule["last"]:
                        allowed = True
            if allowed:
                continue
            if not matches:
                return NO_RULE
            return ACCESS if not matches[0]["access"] & access_bit else RANGE
        return ALLOW

    # stim words

    def run(self, words):
        """Apply stim words; return (verdicts, events, read mismatches)."""
        mismatches = []
        beats = []
        for word in words:
            opcode = word >> 120
            if opcode == OP_END:
                break
            if opcode == OP_BEAT:
                beats.append(word)
                if (word >> 112) & 1:
                    first = beats[0]
                    tuser = (first >> 64) & ((1 << 40) - 1)
                    data = bytearray()
                    for beat in beats:
                        count = bin((beat >> 104) & 0xF).count("1")
                        data += (beat & MASK32).to_bytes(4, "little")[:count]
                    self.segment(tuser & 0x7F, (tuser >> 7) & 1, tuser >> 8, bytes(data))
                    beats = []
            elif opcode == OP_WRITE:
                self.write((word >> 64) & 0xFFFF, word & MASK32)
            elif opcode == OP_READ:
                address = (word >> 64) & 0xFFFF
                mask = (word >> 32) & MASK32
                expected = word & MASK32
                value, known = self.read(address)
                if (value ^ expected) & mask & known:
                    mismatches.append((address, expected, value, mask))
            elif opcode in (OP_IDLE, OP_WAIT):
                self.idle(word & MASK32)
            elif opcode == OP_PEEK:
                # a counter read under traffic, checked against the counter rows of the case
                pass
            elif opcode == OP_DRAIN:
                self.drain()
            else:
                raise ValueError("unknown stim opcode %#x" % opcode)
        return self.verdicts, self.events, mismatches
