"""Function-level reference model of the order-entry decoder's egress stream."""

from dataclasses import dataclass, field

SESSIONS = 1024
TYPES = 256
BEAT_BYTES = 32
RING_BYTES = 64
HEADER_BYTES = 7
MIN_LENGTH = 32
MAX_LENGTH = 64

# verdict bits, m_axis_tuser[15:10]
LENGTH = 1 << 0
TYPE = 1 << 1
SEQUENCE = 1 << 2
SESSION = 1 << 3
FRAMING = 1 << 4
FRAMING_NEXT = 1 << 5

# control operation kinds
SESSION_CONTROL = 0
SESSION_SEQUENCE = 1
TYPE_ENTRY = 2

# SESSION_CONTROL write bits
ENABLE = 1 << 0
CLEAR = 1 << 1
RESTART = 1 << 2

ID_VALUE = 0x0ED00001


@dataclass
class Beat:
    session: int
    payload: bytes
    last: bool = True


@dataclass
class Control:
    kind: int
    index: int
    write: bool = False
    data: int = 0


@dataclass
class EgressBeat:
    session: int
    verdict: int
    data: bytes
    keep: int

    @property
    def length(self):
        return bin(self.keep).count("1")

    @property
    def tuser(self):
        return self.session | (self.verdict << 10)


@dataclass
class SessionState:
    enable: bool = False
    halted: bool = False
    carry: bytearray = field(default_factory=bytearray)
    ring_pos: int = 0
    expected: int = 0
    sticky: int = 0


def message_bytes(length, message_type, sequence, fill=0):
    header = length.to_bytes(2, "big") + bytes([message_type]) + sequence.to_bytes(4, "big")
    body = bytes((fill + k) & 0xFF for k in range(max(length - HEADER_BYTES, 0)))
    return (header + body)[:max(length, HEADER_BYTES)]


def type_entry(minimum, maximum, enable=True):
    return (minimum & 0x7F) | ((maximum & 0x7F) << 8) | (int(enable) << 31)


class Decoder:

    def __init__(self, window_depth=4):
        self.window_depth = window_depth
        self.sessions = [SessionState() for _ in range(SESSIONS)]
        self.types = [0] * TYPES
        self.egress = []
        self.read_data = []

    def run(self, events):
        for event in events:
            if isinstance(event, Beat):
                self.beat(event)
            else:
                self.control(event)
        return self.egress, self.read_data

    # beats
    def beat(self, beat):
        count = len(beat.payload)
        if not 1 <= count <= BEAT_BYTES:
            raise ValueError("beat carries 1 to 32 bytes")
        state = self.sessions[beat.session]
        output = None

        if not state.halted:
            for position, byte in enumerate(beat.payload):
                state.carry.append(byte)

                if len(state.carry) == 2:
                    length = int.from_bytes(state.carry[:2], "big")
                    if not MIN_LENGTH <= length <= MAX_LENGTH:
                        output = self.framing_error(beat, state, output, position)
                        break

                if len(state.carry) >= 2:
                    length = int.from_bytes(state.carry[:2], "big")
                    if len(state.carry) == length:
                        if output is not None:
                            raise AssertionError("two messages end in one beat")
                        output = self.message(beat.session, state, bytes(state.carry))
                        state.carry = bytearray()

        state.ring_pos = (state.ring_pos + count) % RING_BYTES
        if output is not None:
            self.egress.append(output)

    def framing_error(self, beat, state, output, position):
        if output is not None:
            output.verdict |= FRAMING_NEXT
        else:
            available = bytes(state.carry) + beat.payload[position + 1:]
            output = make_beat(beat.session, FRAMING, available[:HEADER_BYTES])
        state.sticky |= FRAMING
        state.halted = True
        state.carry = bytearray()
        return output

    def message(self, session, state, data):
        length = len(data)
        entry = self.types[data[2]]
        verdict = 0
        if entry >> 31 & 1:
            if not (entry & 0x7F) <= length <= (entry >> 8 & 0x7F):
                verdict |= LENGTH
        else:
            verdict |= TYPE
        sequence = int.from_bytes(data[3:7], "big")
        if sequence != state.expected:
            verdict |= SEQUENCE
        state.expected = (sequence + 1) & 0xFFFFFFFF
        if not state.enable:
            verdict |= SESSION
        state.sticky |= verdict & (LENGTH | TYPE | SEQUENCE)
        return make_beat(session, verdict, data)

    # control operations, in stream order with the beats
    def control(self, operation):
        if operation.kind == SESSION_CONTROL:
            state = self.sessions[operation.index]
            if operation.write:
                state.enable = bool(operation.data & ENABLE)
                if operation.data & CLEAR:
                    state.sticky = 0
                if operation.data & RESTART:
                    state.halted = False
                    state.carry = bytearray()
            else:
                self.read_data.append(self.control_word(state))
        elif operation.kind == SESSION_SEQUENCE:
            state = self.sessions[operation.index]
            if operation.write:
                state.expected = operation.data & 0xFFFFFFFF
            else:
                self.read_data.append(state.expected)
        elif operation.kind == TYPE_ENTRY:
            if operation.write:
                self.types[operation.index & 0xFF] = operation.data & 0xFFFFFFFF
            else:
                self.read_data.append(self.types[operation.index & 0xFF])
        else:
            raise ValueError("unknown control operation")

    @staticmethod
    def control_word(state):
        sticky = state.sticky
        word = int(state.enable)
        word |= int(state.halted) << 1
        word |= int(bool(sticky & LENGTH)) << 2
        word |= int(bool(sticky & TYPE)) << 3
        word |= int(bool(sticky & SEQUENCE)) << 4
        word |= int(bool(sticky & FRAMING)) << 5
        word |= len(state.carry) << 8
        word |= state.ring_pos << 16
        return word

    # APB address map
    def apb(self, address, write=False, data=0, strobe=0xF, ready=True):
        """Return (prdata, pslverr) for one access; core accesses are applied at once."""
        address &= 0xFFFC
        if address == 0x0000 and not write:
            return ID_VALUE, False
        if address == 0x0004 and not write:
            return int(ready) | (self.window_depth << 8), False
        if write and strobe != 0xF:
            return 0, True
        operation = decode_address(address, write, data)
        if operation is None or not ready:
            return 0, True
        reads = len(self.read_data)
        self.control(operation)
        return (self.read_data[-1] if len(self.read_data) > reads else 0), False


def decode_address(address, write=False, data=0):
    if 0x4000 <= address < 0x8000:
        index, offset = divmod(address - 0x4000, 16)
        if offset == 0:
            return Control(SESSION_CONTROL, index, write, data)
        if offset == 4:
            return Control(SESSION_SEQUENCE, index, write, data)
        return None
    if 0x8000 <= address < 0x8400:
        return Control(TYPE_ENTRY, (address - 0x8000) // 4, write, data)
    return None


def make_beat(session, verdict, data):
    length = len(data)
    return EgressBeat(session, verdict, bytes(data) + bytes(RING_BYTES - length), (1 << length) - 1)
