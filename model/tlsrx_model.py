"""Transaction-level reference model of the engine and its flow slices."""

from dataclasses import dataclass, field

from aes_gcm import Aes, GcmStream, GhashKey

NUM_SLICES = 6
SLOTS_PER_SLICE = 64
BEAT_BYTES = 32
INGRESS_BEATS = 64
MAX_CANDIDATES = 4
MAX_RECORD_LENGTH = 16640
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# status kinds
KIND_PASS = 0
KIND_SEGMENT = 1
KIND_INSTALL = 2
KIND_EVICT = 3
KIND_ANSWER = 4
KIND_STALE = 5
KIND_REJECT = 6

# flow states as reported
OFFLOAD = 0
SEARCH = 1
CONFIRM = 2
REQUEST = 3
WAIT = 4
NO_FLOW = 7

STATE_NAMES = {OFFLOAD: "offload", SEARCH: "search", CONFIRM: "confirm", REQUEST: "request", WAIT: "wait", NO_FLOW: "none"}

# descriptor kinds
DESC_PASS = 0
DESC_SEGMENT = 1
DESC_INSTALL = 2
DESC_EVICT = 3
DESC_ANSWER = 4
DESC_REJECT = 5

OPCODE_INSTALL = 1
OPCODE_EVICT = 2
OPCODE_ANSWER = 3

FLAG_AES256 = 1
FLAG_TLS13 = 2


def beat_count(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


# packed words

@dataclass
class InputPacket:
    data: bytes
    cfg: bool = False
    flow_valid: bool = False
    flow_index: int = 0
    tcp_seq: int = 0
    payload_offset: int = 0
    payload_length: int = 0
    reset_before: bool = False
    start_cycle: int = 0

    def tuser(self):
        return (int(self.cfg)
                | (int(self.flow_valid) << 1)
                | ((self.flow_index & 0x1FF) << 2)
                | ((self.tcp_seq & MASK32) << 11)
                | ((self.payload_offset & 0xFF) << 43)
                | ((self.payload_length & 0xFFFF) << 51))


@dataclass
class Descriptor:
    kind: int
    flow_index: int
    tcp_seq: int
    payload_offset: int
    payload_length: int

    def word(self):
        return (self.kind
                | ((self.flow_index & 0x1FF) << 3)
                | ((self.tcp_seq & MASK32) << 12)
                | ((self.payload_offset & 0xFF) << 44)
                | ((self.payload_length & 0xFFFF) << 52))


@dataclass
class Tail:
    byte_count: int
    candidates: list

    def word(self):
        value = (self.byte_count & 0xFFFF) | (len(self.candidates) << 16)
        for i, (offset, length) in enumerate(self.candidates):
            value |= ((offset & 0x3FFF) | ((length & 0x7FFF) << 14)) << (19 + 29 * i)
        return value


@dataclass
class Status:
    kind: int
    flow_index: int = 0
    state: int = NO_FLOW
    decrypted: bool = False
    seq_mismatch: bool = False
    auth_fail: bool = False
    tags_checked: int = 0
    resync_request: bool = False
    resume: bool = False
    sequence: int = 0

    def word(self):
        return (self.kind
                | ((self.flow_index & 0x1FF) << 3)
                | (self.state << 12)
                | (int(self.decrypted) << 15)
                | (int(self.seq_mismatch) << 16)
                | (int(self.auth_fail) << 17)
                | (min(self.tags_checked, 15) << 18)
                | (int(self.resync_request) << 22)
                | (int(self.resume) << 23)
                | ((self.sequence & MASK32) << 32))


def unpack_status(word):
    return Status(kind=word & 7,
                  flow_index=(word >> 3) & 0x1FF,
                  state=(word >> 12) & 7,
                  decrypted=bool((word >> 15) & 1),
                  seq_mismatch=bool((word >> 16) & 1),
                  auth_fail=bool((word >> 17) & 1),
                  tags_checked=(word >> 18) & 15,
                  resync_request=bool((word >> 22) & 1),
                  resume=bool((word >> 23) & 1),
                  sequence=(word >> 32) & MASK32)


@dataclass
class OutputPacket:
    data: bytes
    status: Status
    decrypted_bytes: int
    epoch: int
    slice_index: int
    descriptor: Descriptor
    tail: Tail
    source: InputPacket
    notes: list = field(default_factory=list)

    @property
    def status_word(self):
        return self.status.word()


# header checks

def header_fields(header):
    return header[0], (header[1] << 8) | header[2], (header[3] << 8) | header[4]


def search_match(header):
    """What the engine's header search accepts: no minimum length."""
    record_type, version, length = header_fields(header)
    return 20 <= record_type <= 23 and version == 0x0303 and length <= MAX_RECORD_LENGTH


def minimum_length(tls13):
    return 17 if tls13 else 24


def plausible(header, tls13):
    return search_match(header) and header_fields(header)[2] >= minimum_length(tls13)


def find_candidates(data, payload_offset, payload_length):
    """First four search hits lying wholly inside the payload, as (payload offset, length)."""
    end = min(len(data), payload_offset + payload_length)
    found = []
    position = payload_offset + 1
    while len(found) < MAX_CANDIDATES:
        position = data.find(b"\x03\x03", position, end - 2)
        if position < 0:
            break
        start = position - 1
        if start >= payload_offset and start + 5 <= end and search_match(data[start:start + 5]):
            found.append((start - payload_offset, (data[start + 3] << 8) | data[start + 4]))
        position += 1
    return found


# record decryption

class RecordCrypto:
    """One record being decrypted from its first body byte."""

    def __init__(self, flow, header, number):
        length = header_fields(header)[2]
        self.flow = flow
        self.number = number & MASK64
        self.header = bytes(header)
        if flow.tls13:
            self.nonce_end = 0
            self.text_end = length - 16
            nonce = bytes(a ^ b for a, b in zip(flow.iv, bytes(4) + self.number.to_bytes(8, "big")))
            self.stream = GcmStream(flow.cipher, flow.ghash_key, nonce, self.header, decrypt=True)
        else:
            self.nonce_end = 8
            self.text_end = length - 16
            self.explicit = bytearray()
            self.stream = None
        self.received_tag = bytearray()

    def start_tls12(self):
        record_type, version, length = header_fields(self.header)
        nonce = bytes(self.flow.iv[:4]) + bytes(self.explicit)
        aad = self.number.to_bytes(8, "big") + bytes([record_type]) + version.to_bytes(2, "big") + (length - 24).to_bytes(2, "big")
        self.stream = GcmStream(self.flow.cipher, self.flow.ghash_key, nonce, aad, decrypt=True)


# flow context of one slot

class FlowContext:
    def __init__(self, flags, tcp_seq, number, static_iv, key, hash_subkey):
        self.aes256 = bool(flags & FLAG_AES256)
        self.tls13 = bool(flags & FLAG_TLS13)
        self.cipher = Aes(key[:32] if self.aes256 else key[:16])
        self.ghash_key = GhashKey(hash_subkey)
        self.iv = bytes(static_iv)
        self.state = OFFLOAD
        self.expected = tcp_seq & MASK32
        self.next_number = number & MASK64
        self.request_seq = None
        self.candidate_seq = None
        self.record_index = 0
        self.resume_pending = False
        self.skip = False
        self.clear_tracker()

    def clear_tracker(self):
        self.header = bytearray()
        self.header_seq = 0
        self.in_body = False
        self.body_length = 0
        self.body_position = 0
        self.crypto = None

    def enter_search(self):
        self.state = SEARCH
        self.request_seq = None
        self.candidate_seq = None
        self.resume_pending = False
        self.skip = False
        self.clear_tracker()

    def begin_body(self, length):
        self.in_body = True
        self.body_length = length
        self.body_position = 0


class SegmentReport:
    def __init__(self):
        self.seq_mismatch = False
        self.auth_fail = False
        self.tags_checked = 0
        self.decrypted_bytes = 0
        self.request = None
        self.request_dropped = False
        self.resume = None
        self.notes = []


# one flow slice

class Slice:
    """Slice behaviour as seen at its ingress and egress ports."""

    def __init__(self, number=0):
        self.number = number
        self.slots = [None] * SLOTS_PER_SLICE

    def reset(self):
        self.slots = [None] * SLOTS_PER_SLICE

    def state_of(self, slot):
        flow = self.slots[slot]
        return NO_FLOW if flow is None else flow.state

    def process(self, descriptor, data, tail):
        """Returns (output bytes, Status, decrypted byte count, notes)."""
        kind = descriptor.kind
        if kind == DESC_PASS:
            return bytes(data), Status(KIND_PASS, descriptor.flow_index), 0, []
        if kind == DESC_SEGMENT:
            return self._segment(descriptor, data, tail)
        return self._command(descriptor, data)

    # configuration commands

    def _command(self, descriptor, data):
        # bytes missing from a short (rejected) command read as zero
        head = bytes(data[:16]) + bytes(max(0, 16 - len(data)))
        tcp_seq = int.from_bytes(head[4:8], "little")
        number = int.from_bytes(head[8:16], "little")
        index = descriptor.flow_index & 0x1FF
        slot = index & (SLOTS_PER_SLICE - 1)
        status = Status(KIND_REJECT, index, NO_FLOW, sequence=tcp_seq)
        notes = []
        if descriptor.kind == DESC_INSTALL:
            # flag bits 2 to 7 are ignored
            flags = data[1]
            self.slots[slot] = FlowContext(flags, tcp_seq, number, data[16:28], data[32:64], data[64:80])
            status.kind = KIND_INSTALL
            status.state = OFFLOAD
        elif descriptor.kind == DESC_EVICT:
            self.slots[slot] = None
            status.kind = KIND_EVICT
        elif descriptor.kind == DESC_ANSWER:
            flow = self.slots[slot]
            reject = data[1] & 1 if len(data) > 1 else 0
            if flow is not None and flow.state == WAIT and flow.request_seq == tcp_seq and reject:
                # the driver found no record start at the requested sequence
                flow.enter_search()
                notes.append(("answer_reject", SEARCH))
                status.kind = KIND_ANSWER
            elif flow is not None and flow.state == WAIT and flow.request_seq == tcp_seq:
                notes.append(("answer_applied", self._apply_answer(flow, number)))
                status.kind = KIND_ANSWER
            else:
                notes.append(("answer_stale", self.state_of(slot)))
                status.kind = KIND_STALE
            status.state = self.state_of(slot)
        return status.word().to_bytes(8, "little"), status, 0, notes

    def _apply_answer(self, flow, number):
        # The confirmed header is record 0 of the count, and the header after
        # the record in progress (or the one at the boundary) gets the next number.
        flow.next_number = (number + flow.record_index + 1) & MASK64
        if not flow.in_body and not flow.header:
            position = "boundary"
        elif not flow.in_body:
            position = "header"
        else:
            position = "body"
        flow.state = OFFLOAD
        flow.request_seq = None
        flow.candidate_seq = None
        flow.skip = position != "boundary"
        flow.resume_pending = True
        flow.crypto = None
        return position

    # data segments

    def _segment(self, descriptor, data, tail):
        slot = descriptor.flow_index & (SLOTS_PER_SLICE - 1)
        flow = self.slots[slot]
        if flow is None:
            return bytes(data), Status(KIND_PASS, descriptor.flow_index), 0, []
        status = Status(KIND_SEGMENT, descriptor.flow_index)
        if descriptor.payload_length == 0:
            status.state = flow.state
            return bytes(data), status, 0, []

        report = SegmentReport()
        out = bytearray(data)
        offset = descriptor.payload_offset
        length = descriptor.payload_length
        started_early = beat_count(len(data)) > INGRESS_BEATS
        available = len(data) - offset
        malformed = available < length

        # A mismatching segment is then handled in search from its first byte,
        # so it can give the candidate itself.
        if descriptor.tcp_seq & MASK32 != flow.expected:
            if flow.state == WAIT:
                report.notes.append(("mismatch_in_wait",))
            flow.enter_search()
            report.seq_mismatch = True
            report.notes.append(("mismatch",))
        flow.expected = (descriptor.tcp_seq + length) & MASK32

        if malformed:
            report.notes.append(("malformed", started_early))
        if malformed and not started_early:
            # The slice sees the end before it starts, so every byte passes and
            # the search takes nothing from this packet.
            flow.enter_search()
            report.seq_mismatch = True
        else:
            end = min(length, max(available, 0))
            candidates = [] if started_early else tail.candidates
            self._walk(flow, out, offset, end, descriptor.tcp_seq, candidates, report)
            if started_early and tail.candidates and flow.state == SEARCH:
                report.notes.append(("long_no_candidates",))
            if malformed:
                if flow.state != SEARCH and flow.state != OFFLOAD:
                    report.notes.append(("ambiguous", "malformed long packet outside offload"))
                if report.request is not None:
                    report.request_dropped = True
                flow.enter_search()
                report.seq_mismatch = True

        status.state = flow.state
        status.seq_mismatch = report.seq_mismatch
        status.auth_fail = report.auth_fail
        status.tags_checked = report.tags_checked
        status.decrypted = report.decrypted_bytes > 0
        if report.request is not None and flow.state == WAIT and not report.request_dropped:
            status.state = REQUEST
            status.resync_request = True
            status.sequence = report.request
        elif report.request is not None:
            report.notes.append(("ambiguous", "request cancelled in the segment that raised it"))
        if report.resume is not None:
            status.resume = True
            if status.resync_request:
                report.notes.append(("ambiguous", "request and resume in one segment"))
            else:
                status.sequence = report.resume
        return bytes(out), status, report.decrypted_bytes, report.notes

    def _walk(self, flow, out, base, end, tcp_seq, candidates, report):
        position = 0
        mismatch_segment = report.seq_mismatch
        while True:
            if flow.state == SEARCH:
                candidate = None
                for entry in candidates:
                    if entry[0] >= position:
                        candidate = entry
                        break
                if candidate is None:
                    return
                offset, length = candidate
                if length < minimum_length(flow.tls13):
                    report.notes.append(("candidate_short", offset))
                    position = offset + 1
                    continue
                report.notes.append(("taken", offset, len(out)))
                if mismatch_segment:
                    report.notes.append(("taken_in_mismatching_segment", offset))
                flow.state = CONFIRM
                flow.candidate_seq = (tcp_seq + offset) & MASK32
                flow.record_index = 0
                flow.clear_tracker()
                flow.begin_body(length)
                position = offset + 5
                continue

            if position >= end:
                return

            if not flow.in_body:
                if not flow.header:
                    flow.header_seq = (tcp_seq + position) & MASK32
                    self._header_start(flow, position, report)
                take = min(5 - len(flow.header), end - position)
                flow.header += out[base + position:base + position + take]
                position += take
                if len(flow.header) < 5:
                    continue
                header_offset = signed32(flow.header_seq - tcp_seq)
                if not plausible(flow.header, flow.tls13):
                    if flow.state == WAIT:
                        report.notes.append(("ambiguous", "header not plausible in wait"))
                    elif flow.state == CONFIRM:
                        report.notes.append(("confirm_failed", header_offset))
                    else:
                        report.notes.append(("offload_header_bad", header_offset))
                        if report.resume is not None and report.resume == header_offset:
                            report.notes.append(("ambiguous", "resume at a header that is not plausible"))
                    if report.request is not None:
                        report.request_dropped = True
                    flow.enter_search()
                    position = max(header_offset + 1, 0)
                    continue
                length = header_fields(flow.header)[2]
                flow.begin_body(length)
                if flow.state == CONFIRM:
                    flow.state = WAIT
                    flow.request_seq = flow.candidate_seq
                    report.request = flow.candidate_seq
                    report.request_dropped = False
                    report.notes.append(("request", flow.candidate_seq))
                elif flow.state == OFFLOAD and not flow.skip:
                    flow.crypto = RecordCrypto(flow, flow.header, flow.next_number)
                    flow.next_number = (flow.next_number + 1) & MASK64
                continue

            take = min(flow.body_length - flow.body_position, end - position)
            if flow.crypto is not None:
                self._decrypt(flow, out, base + position, take, report)
            flow.body_position += take
            position += take
            if flow.body_position == flow.body_length:
                flow.in_body = False
                flow.header = bytearray()
                flow.crypto = None

    def _header_start(self, flow, position, report):
        # resume goes with the segment that holds the first byte of the restart header
        if flow.state == OFFLOAD:
            if flow.resume_pending:
                report.resume = position
                report.notes.append(("resume", position))
                flow.resume_pending = False
                flow.skip = False
        else:
            flow.record_index += 1

    def _decrypt(self, flow, out, index, count, report):
        record = flow.crypto
        position = flow.body_position
        stop = position + count
        while position < stop:
            if position < record.nonce_end:
                take = min(record.nonce_end - position, stop - position)
                record.explicit += out[index:index + take]
                if len(record.explicit) == 8:
                    record.start_tls12()
            elif position < record.text_end:
                take = min(record.text_end - position, stop - position)
                out[index:index + take] = record.stream.process(out[index:index + take])
                report.decrypted_bytes += take
            else:
                take = stop - position
                record.received_tag += out[index:index + take]
                if len(record.received_tag) == 16:
                    report.tags_checked += 1
                    if record.stream.tag() != bytes(record.received_tag):
                        report.auth_fail = True
                        report.notes.append(("auth_fail", record.number))
            position += take
            index += take


# engine top

class Engine:
    def __init__(self, num_slices=NUM_SLICES):
        self.num_slices = num_slices
        self.slices = [Slice(i) for i in range(num_slices)]
        self.epoch = 0
        self.next_pass_slice = 0

    def reset(self):
        for slice_model in self.slices:
            slice_model.reset()
        self.epoch += 1
        self.next_pass_slice = 0

    def _pass_slice(self):
        # The engine deals non-resident packets to the next slice with credit;
        # the model assumes every slice has credit, so the choice is round robin.
        chosen = self.next_pass_slice
        self.next_pass_slice = (chosen + 1) % self.num_slices
        return chosen

    def steer(self, packet):
        """Returns (slice index, Descriptor, Tail) for an input packet."""
        data = packet.data
        if packet.cfg:
            head = bytes(data[:4]) + bytes(max(0, 4 - len(data)))
            opcode = head[0]
            command_index = int.from_bytes(head[2:4], "little")
            index = command_index & 0x1FF
            needed = {OPCODE_INSTALL: 80, OPCODE_EVICT: 16, OPCODE_ANSWER: 16}.get(opcode)
            rejected = (needed is None or len(data) < needed or command_index >> 9
                        or index >= self.num_slices * SLOTS_PER_SLICE)
            kind = DESC_REJECT if rejected else {OPCODE_INSTALL: DESC_INSTALL, OPCODE_EVICT: DESC_EVICT, OPCODE_ANSWER: DESC_ANSWER}[opcode]
            target = index >> 6
            if target >= self.num_slices:
                target = self._pass_slice()
            # the sideband fields ride along unused; the search gives no candidates
            descriptor = Descriptor(kind, index, packet.tcp_seq, packet.payload_offset, packet.payload_length)
            return target, descriptor, Tail(len(data), [])
        candidates = find_candidates(data, packet.payload_offset, packet.payload_length)
        tail = Tail(len(data), candidates)
        resident = packet.flow_valid and packet.flow_index < self.num_slices * SLOTS_PER_SLICE
        if resident:
            descriptor = Descriptor(DESC_SEGMENT, packet.flow_index, packet.tcp_seq, packet.payload_offset, packet.payload_length)
            return packet.flow_index >> 6, descriptor, tail
        index = packet.flow_index if packet.flow_valid else 0
        descriptor = Descriptor(DESC_PASS, index, packet.tcp_seq, packet.payload_offset, packet.payload_length)
        return self._pass_slice(), descriptor, tail

    def process(self, packet):
        if packet.reset_before:
            self.reset()
        if not 1 <= len(packet.data) <= 16383:
            raise ValueError("packet length out of range: %d" % len(packet.data))
        target, descriptor, tail = self.steer(packet)
        data, status, decrypted, notes = self.slices[target].process(descriptor, packet.data, tail)
        return OutputPacket(data, status, decrypted, self.epoch, target, descriptor, tail, packet, notes)


def run(packets, num_slices=NUM_SLICES):
    engine = Engine(num_slices)
    return [engine.process(packet) for packet in packets]
