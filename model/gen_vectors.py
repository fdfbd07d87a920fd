#!/usr/bin/env python3
"""Write the engine and slice bench vectors of every run."""

import argparse
import os
import random
import struct
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aes_gcm import Aes, GcmStream, GhashKey  # noqa: E402
import tlsrx_model as model  # noqa: E402
from tlsrx_model import Engine, InputPacket  # noqa: E402

MASK32 = 0xFFFFFFFF
SLICES = model.NUM_SLICES
MAX_PAYLOAD = {54: 1460, 66: 1448}
SLICE_START_LIMIT = 1 << 18
FLAG_REJECT = 1


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


# Ethernet, IPv4 and TCP framing

def inet_checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


class Endpoint:
    def __init__(self, rng):
        self.dst_mac = bytes([0x02]) + rng.randbytes(5)
        self.src_mac = bytes([0x02]) + rng.randbytes(5)
        self.src_ip = bytes([10]) + rng.randbytes(3)
        self.dst_ip = bytes([10]) + rng.randbytes(3)
        self.src_port = 1024 + rng.randrange(60000)
        self.dst_port = 443
        self.ack = rng.getrandbits(32)
        self.ident = rng.randrange(65536)
        self.timestamp = rng.getrandbits(32)


def build_frame(endpoint, payload, tcp_seq, header_bytes, padding=b""):
    """Frame of header_bytes (54, or 66 with the TCP timestamp option) plus payload, padded to 60."""
    tcp_length = header_bytes - 34
    endpoint.ident = (endpoint.ident + 1) & 0xFFFF
    endpoint.timestamp = (endpoint.timestamp + 1) & MASK32
    ip = bytearray(struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + tcp_length + len(payload), endpoint.ident,
                               0x4000, 64, 6, 0, endpoint.src_ip, endpoint.dst_ip))
    ip[10:12] = struct.pack("!H", inet_checksum(bytes(ip)))
    options = b""
    if tcp_length == 32:
        options = b"\x01\x01\x08\x0a" + struct.pack("!II", endpoint.timestamp, endpoint.timestamp ^ 0x5A5A)
    tcp = bytearray(struct.pack("!HHIIBBHHH", endpoint.src_port, endpoint.dst_port, tcp_seq & MASK32, endpoint.ack,
                                (tcp_length // 4) << 4, 0x18 if payload else 0x10, 1024, 0, 0) + options)
    pseudo = endpoint.src_ip + endpoint.dst_ip + struct.pack("!BBH", 0, 6, tcp_length + len(payload))
    tcp[16:18] = struct.pack("!H", inet_checksum(pseudo + bytes(tcp) + bytes(payload)))
    frame = endpoint.dst_mac + endpoint.src_mac + b"\x08\x00" + bytes(ip) + bytes(tcp) + bytes(payload)
    if len(frame) < 60:
        frame += (bytes(padding) + bytes(60))[:60 - len(frame)]
    return frame


# TLS record streams of one flow

class Record:
    def __init__(self, start, number, length, text_start, text_length, corrupt):
        self.start = start
        self.number = number
        self.length = length
        self.text_start = text_start
        self.text_length = text_length
        self.corrupt = corrupt

    @property
    def end(self):
        return self.start + 5 + self.length

    @property
    def tag_start(self):
        return self.end - 16


class TlsStream:
    """Sender side of one flow: records, their TCP sequence and the packets that carry them."""

    def __init__(self, rng, index, aes256=False, tls13=False, header_bytes=66, first_seq=None, first_number=None):
        self.rng = rng
        self.index = index
        self.aes256 = aes256
        self.tls13 = tls13
        self.header_bytes = header_bytes
        self.key_field = rng.randbytes(32)
        self.key = self.key_field[:32 if aes256 else 16]
        self.iv = rng.randbytes(12)
        self.cipher = Aes(self.key)
        self.hash_subkey = self.cipher.encrypt_block(bytes(16))
        self.ghash_key = GhashKey(self.hash_subkey)
        self.first_seq = rng.getrandbits(32) if first_seq is None else first_seq
        self.next_number = rng.getrandbits(40) if first_number is None else first_number
        self.endpoint = Endpoint(rng)
        self.wire = bytearray()
        self.plain = bytearray()
        self.records = []
        self.record_at = {}
        self.checked = False

    def seq(self, offset):
        return (self.first_seq + offset) & MASK32

    def offset_of(self, seq):
        return (seq - self.first_seq) & MASK32

    def add_record(self, plain_length, record_type=23, corrupt=False, explicit=None, patches=None, limit=None):
        """Append one record. patches maps text offsets to bytes the ciphertext must show there.

        With limit (a stream offset), only the wire bytes before it are built.
        """
        number = self.next_number
        self.next_number = (number + 1) & ((1 << 64) - 1)
        start = len(self.wire)
        if self.tls13:
            require(plain_length >= 1, "TLS 1.3 record needs an inner content type byte")
            length = plain_length + 16
            header = bytes([record_type, 3, 3, length >> 8, length & 255])
            nonce = bytes(a ^ b for a, b in zip(self.iv, bytes(4) + number.to_bytes(8, "big")))
            aad = header
            prefix = header
        else:
            length = plain_length + 24
            header = bytes([record_type, 3, 3, length >> 8, length & 255])
            explicit = self.rng.randbytes(8) if explicit is None else bytes(explicit)
            nonce = self.iv[:4] + explicit
            aad = number.to_bytes(8, "big") + header[:3] + plain_length.to_bytes(2, "big")
            prefix = header + explicit
        require(length <= model.MAX_RECORD_LENGTH, "record too long")
        record = Record(start, number, length, start + len(prefix), plain_length, corrupt)
        text_needed = plain_length
        if limit is not None:
            text_needed = max(0, min(plain_length, limit - record.text_start))
        plaintext = bytearray(self.rng.randbytes(text_needed))
        if patches:
            keystream = GcmStream(self.cipher, self.ghash_key, nonce, b"", decrypt=False).process(bytes(text_needed))
            for offset, pattern in patches.items():
                require(offset + len(pattern) <= text_needed, "patch outside the ciphertext")
                for i, value in enumerate(pattern):
                    plaintext[offset + i] = value ^ keystream[offset + i]
        stream = GcmStream(self.cipher, self.ghash_key, nonce, aad, decrypt=False)
        ciphertext = stream.process(bytes(plaintext))
        if text_needed == plain_length:
            tag = bytearray(stream.tag())
            if corrupt:
                tag[self.rng.randrange(16)] ^= 1 << self.rng.randrange(8)
            if not self.checked and not corrupt:
                cross_check(self.key, nonce, aad, bytes(plaintext), ciphertext + bytes(tag))
                self.checked = True
        else:
            tag = bytearray()
        self.wire += prefix + ciphertext + bytes(tag)
        self.plain += prefix + bytes(plaintext) + bytes(tag)
        self.records.append(record)
        self.record_at[start] = record
        return record

    def add_bytes(self, data):
        """Append bytes that belong to no record, such as a header that fails the check."""
        self.wire += data
        self.plain += data

    def install(self, offset=0, extra=b""):
        record = self.record_at[offset]
        flags = (model.FLAG_AES256 if self.aes256 else 0) | (model.FLAG_TLS13 if self.tls13 else 0)
        data = bytearray(80)
        data[0] = model.OPCODE_INSTALL
        data[1] = flags
        data[2:4] = self.index.to_bytes(2, "little")
        data[4:8] = self.seq(offset).to_bytes(4, "little")
        data[8:16] = record.number.to_bytes(8, "little")
        data[16:28] = self.iv
        data[32:64] = self.key_field
        data[64:80] = self.hash_subkey
        return config_packet(bytes(data) + bytes(extra), self.rng)

    def answer(self, seq, number=None):
        if number is None:
            offset = self.offset_of(seq)
            require(offset in self.record_at, "request at 0x%08x is not a record header" % seq)
            number = self.record_at[offset].number
        return command_packet(model.OPCODE_ANSWER, self.index, seq, number, self.rng)

    def reject(self, seq):
        require(self.offset_of(seq) not in self.record_at, "reject of a record header at 0x%08x" % seq)
        return command_packet(model.OPCODE_ANSWER, self.index, seq, 0, self.rng, flags=FLAG_REJECT)

    def evict(self):
        return command_packet(model.OPCODE_EVICT, self.index, self.seq(len(self.wire)), 0, self.rng)

    def segment(self, start, end, padding=b"", truncate=None, header_bytes=None):
        header_bytes = self.header_bytes if header_bytes is None else header_bytes
        require(0 <= start < end <= len(self.wire), "segment outside the stream")
        frame = build_frame(self.endpoint, self.wire[start:end], self.seq(start), header_bytes, padding)
        if truncate is not None:
            frame = frame[:truncate]
        packet = InputPacket(frame, flow_valid=True, flow_index=self.index, tcp_seq=self.seq(start),
                             payload_offset=header_bytes, payload_length=end - start)
        packet.origin = (self, start, end)
        return packet

    def ack(self, offset, padding=b""):
        frame = build_frame(self.endpoint, b"", self.seq(offset), 54, padding)
        return InputPacket(frame, flow_valid=True, flow_index=self.index, tcp_seq=self.seq(offset),
                           payload_offset=54, payload_length=0)

    def cuts(self, points=(), limit=None):
        """Segments (start, end) over the stream, cut at the given points and at the payload limit."""
        limit = MAX_PAYLOAD[self.header_bytes] if limit is None else limit
        marks = sorted(set(p for p in points if 0 < p < len(self.wire)) | {0, len(self.wire)})
        segments = []
        for start, end in zip(marks, marks[1:]):
            while end - start > limit:
                segments.append((start, start + limit))
                start += limit
            segments.append((start, end))
        return segments


def cross_check(key, nonce, aad, plaintext, expected):
    """Compare one record with an independent AES-GCM implementation."""
    from cryptography.hazmat.primitives.ciphers.aead import AESGCM
    require(AESGCM(key).encrypt(nonce, plaintext, aad) == expected, "record differs from the cryptography package")


def config_packet(data, rng, garbage_sideband=False):
    packet = InputPacket(bytes(data), cfg=True)
    if garbage_sideband:
        packet.flow_valid = True
        packet.flow_index = rng.randrange(512)
        packet.tcp_seq = rng.getrandbits(32)
        packet.payload_offset = rng.randrange(256)
        packet.payload_length = rng.randrange(65536)
    return packet


def command_packet(opcode, index, seq, number, rng, length=16, flags=0):
    data = bytearray(max(length, 16))
    data[0] = opcode
    data[1] = flags
    data[2:4] = index.to_bytes(2, "little")
    data[4:8] = (seq & MASK32).to_bytes(4, "little")
    data[8:16] = number.to_bytes(8, "little")
    return config_packet(bytes(data[:length]), rng)


def foreign_packet(rng, length=64, header_bytes=54, flow_valid=False, flow_index=None, payload=None):
    """Packet of a flow that is not resident: flow_valid low, or a slot that is not installed."""
    endpoint = Endpoint(rng)
    if length < header_bytes:
        frame = rng.randbytes(length)
        payload_length = 0
    else:
        payload_length = length - header_bytes if payload is None else len(payload)
        body = rng.randbytes(payload_length) if payload is None else payload
        frame = build_frame(endpoint, body, rng.getrandbits(32), header_bytes)
        if len(frame) > length:
            payload_length = max(0, length - header_bytes)
        frame = frame[:length]
    index = rng.randrange(512) if flow_index is None else flow_index
    return InputPacket(frame, flow_valid=flow_valid, flow_index=index, tcp_seq=rng.getrandbits(32),
                       payload_offset=header_bytes, payload_length=payload_length)


def fake_header(record_type, length):
    return bytes([record_type, 3, 3, length >> 8, length & 255])


# scenario bookkeeping

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.outputs = []
        self.reset_pending = False
        self.requests = {}

    def send(self, packet):
        if self.reset_pending:
            packet.reset_before = True
            self.reset_pending = False
        out = self.engine.process(packet)
        self.outputs.append(out)
        if not packet.cfg:
            self.check_bytes(out)
        status = out.status
        if status.resync_request:
            self.requests.setdefault(status.flow_index, []).append(status.sequence)
        for note in out.notes:
            if note[0] == "ambiguous":
                raise GenerationError("%s: packet %d meets an open point: %s" % (self.name, len(self.outputs) - 1, note[1]))
        return out

    def reset(self):
        self.reset_pending = True

    def check_bytes(self, out):
        """Bytes outside the payload pass; payload bytes are either as sent or the sender's plaintext."""
        packet = out.source
        end = packet.payload_offset + packet.payload_length
        require(len(out.data) == len(packet.data), "%s: output length" % self.name)
        require(out.data[:packet.payload_offset] == packet.data[:packet.payload_offset]
                and out.data[end:] == packet.data[end:], "%s: bytes outside the payload changed" % self.name)
        origin = getattr(packet, "origin", None)
        if origin is None:
            require(out.data == packet.data and out.decrypted_bytes == 0, "%s: foreign packet changed" % self.name)
            return
        stream, start, stop = origin
        got = out.data[packet.payload_offset:end]
        wire = stream.wire[start:start + len(got)]
        plain = stream.plain[start:start + len(got)]
        replaced = 0
        possible = 0
        for g, w, p in zip(got, wire, plain):
            require(g == w or g == p, "%s: payload byte neither sent nor plaintext" % self.name)
            replaced += g != w
            possible += g == p
        require(replaced <= out.decrypted_bytes <= possible, "%s: decrypted count" % self.name)

    def notes(self, name):
        return [note for out in self.outputs for note in out.notes if note[0] == name]

    def expect_decrypted(self, stream, start, end, out, tags=None):
        """Check a segment in offload: payload equals the sender's plaintext view."""
        offset = out.source.payload_offset
        payload = out.data[offset:offset + end - start]
        require(payload == bytes(stream.plain[start:end]), "%s: segment [%d,%d) of flow %d not decrypted as sent"
                % (self.name, start, end, stream.index))
        require(out.status.kind == model.KIND_SEGMENT and out.status.state == model.OFFLOAD
                and not out.status.seq_mismatch, "%s: segment of flow %d not in offload" % (self.name, stream.index))
        corrupt = any(r.corrupt and start < r.end <= end for r in stream.records)
        require(out.status.auth_fail == corrupt, "%s: auth_fail differs from the corrupted tags" % self.name)
        if tags is not None:
            require(out.status.tags_checked == min(tags, 15), "%s: tag count" % self.name)


def interleave(rng, queues):
    """Merge per-flow packet lists at random, keeping each list's order."""
    queues = [list(q) for q in queues if q]
    merged = []
    while queues:
        weights = [len(q) for q in queues]
        pick = rng.choices(range(len(queues)), weights)[0]
        merged.append(queues[pick].pop(0))
        if not queues[pick]:
            queues.pop(pick)
    return merged


def send_offload(sc, items):
    """Send (stream, start, end) segments and other packets, checking that segments decrypt."""
    for item in items:
        if isinstance(item, InputPacket):
            sc.send(item)
            continue
        stream, start, end = item[:3]
        packet = stream.segment(start, end, padding=item[3] if len(item) > 3 else b"")
        out = sc.send(packet)
        tags = sum(1 for r in stream.records if start < r.end <= end)
        sc.expect_decrypted(stream, start, end, out, tags)


# runs

def run_smoke(sc):
    rng = sc.rng
    a = TlsStream(rng, (0 << 6) | 1, aes256=False, tls13=False, header_bytes=66)
    b = TlsStream(rng, (1 << 6) | 2, aes256=True, tls13=True, header_bytes=54)
    c = TlsStream(rng, (0 << 6) | 3, aes256=True, tls13=False, header_bytes=54)
    for size in (300, 1000, 50, 2000):
        a.add_record(size)
    for size in (200, 700, 1, 1500):
        b.add_record(size)
    c.add_record(400)
    c.add_record(600, corrupt=True)
    c.add_record(0)
    for stream in (a, b, c):
        sc.send(stream.install(0))
    sc.send(foreign_packet(rng, 100))
    items = interleave(rng, [[(s, start, end) for start, end in s.cuts()] for s in (a, b, c)])
    send_offload(sc, items[:3])
    sc.send(a.ack(a.cuts()[1][0], padding=b"\x17\x03\x03\x00\x20"))
    sc.send(foreign_packet(rng, 80, flow_valid=True, flow_index=(0 << 6) | 40))
    beyond = sc.send(foreign_packet(rng, 200, flow_valid=True, flow_index=(SLICES << 6) | 1))
    require(beyond.status.kind == model.KIND_PASS and beyond.status.flow_index == (SLICES << 6) | 1,
            "smoke: an index beyond the last slice must pass")
    send_offload(sc, items[3:])
    sc.send(a.answer(a.seq(0), 5))
    sc.send(config_packet(bytes([7]) + bytes(15), rng))
    sc.send(c.evict())
    sc.send(c.segment(0, 100))
    sc.send(foreign_packet(rng, 1))

    # loss, search, confirm, request, answer and resume
    r = TlsStream(rng, (2 << 6) | 9, aes256=False, tls13=False, header_bytes=66)
    for size in (300, 5000, 500, 700, 900, 400):
        r.add_record(size)
    sc.send(r.install(0))
    run_scripts(sc, [FlowScript(sc, r, r.cuts(), ["seg", "skip", "seg", "until_request", "answer", "rest"])])
    require(len(sc.notes("auth_fail")) == 1, "smoke: one tag must fail")
    require(len(sc.notes("resume")) == 1, "smoke: flow must resume")
    run_slice_sweep(sc)


# A flow in every slice goes through the same story, so that every slice
# instance sees every feature
SWEEP_SLOT = 20
SWEEP_MALFORMED_PAYLOAD = 2400
SWEEP_MALFORMED_KEPT = 2150
SWEEP_LONG_RECORD = 3000
# Per slice: payload offset of the short-offset segment, bytes of the previous
# record ahead of the header H in it, and the start of a header pattern in front
# of the payload. Together they put H and the pattern at twelve places of the
# first beat.
SWEEP_SHORT = [(8, 3, 1), (12, 0, 7), (16, 4, 11), (9, 5, 0), (20, 7, 15), (24, 2, 19)]
# A header of the malformed packet starts 3 bytes before the end of its 66th
# beat, in the part of the packet that arrives only as the slice frees its buffer
SWEEP_STRADDLE = 66 * 32 - 3


def offset_segment(stream, start, end, prefix):
    """Segment whose payload follows a short prefix in place of the Ethernet, IPv4 and TCP headers."""
    packet = InputPacket(bytes(prefix) + bytes(stream.wire[start:end]), flow_valid=True, flow_index=stream.index,
                         tcp_seq=stream.seq(start), payload_offset=len(prefix), payload_length=end - start)
    packet.origin = (stream, start, end)
    return packet


def fill_sizes(length, overhead):
    """Plaintext sizes of records of about 700 bytes that take exactly length bytes of the stream."""
    count = max(1, round(length / 700))
    sizes = [(length - count * overhead) // count] * count
    sizes[-1] += length - count * overhead - sum(sizes)
    require(min(sizes) >= 100, "sweep: record layout")
    return sizes


def sweep_story(sc, slice_index):
    """Packets of one slice's flow, sent one per step; yields after each packet."""
    rng = sc.rng
    tls13 = slice_index % 2 == 1
    aes256 = slice_index % 3 == 2
    header_bytes = 54 if slice_index % 2 == 0 else 66
    overhead = 21 if tls13 else 29
    prefix = 5 if tls13 else 13
    short_offset, short_lead, pattern_at = SWEEP_SHORT[slice_index]

    # Record layout: four records in offload, then records up to the header H
    # that lies a few bytes into the short-offset segment after the malformed one
    sizes = [rng.randrange(150, 400) for _ in range(4)]
    r3_start = sum(sizes[:3]) + 3 * overhead
    malformed_start = r3_start + prefix + 50
    straddle = malformed_start + SWEEP_STRADDLE - header_bytes
    header_h = malformed_start + SWEEP_MALFORMED_PAYLOAD + short_lead
    sizes += fill_sizes(straddle - (r3_start + sizes[3] + overhead), overhead)
    sizes += fill_sizes(header_h - straddle, overhead)
    # The answer's number at H is 2^64 - 1, so the counted records carry
    # through every 16-bit part of the sum and wrap
    first_number = ((1 << 64) - 1 - len(sizes)) & ((1 << 64) - 1)
    stream = TlsStream(rng, (slice_index << 6) | (SWEEP_SLOT + slice_index), aes256=aes256, tls13=tls13,
                       header_bytes=header_bytes, first_number=first_number)
    for size in sizes:
        stream.add_record(size)
    require(len(stream.wire) == header_h and straddle in stream.record_at, "sweep: record layout")
    require(64 * 32 < SWEEP_STRADDLE and SWEEP_STRADDLE + prefix <= header_bytes + SWEEP_MALFORMED_KEPT
            and pattern_at + 5 <= short_offset and short_offset + short_lead + 5 <= 32,
            "sweep: header positions in slice %d" % slice_index)
    stream.add_record(250)
    stream.add_record(300)
    long_record = stream.add_record(SWEEP_LONG_RECORD)
    for _ in range(8):
        stream.add_record(rng.randrange(250, 350))
    records = stream.records
    require(stream.record_at[header_h].number == (1 << 64) - 1, "sweep: record number at the answer")

    sc.send(stream.install(0))
    yield

    # offload with boundaries in a ciphertext block, a header, a tag and a ciphertext block again
    cuts = [records[0].text_start + 37, records[1].start + 3, records[2].tag_start + 9, malformed_start]
    start = 0
    for end in cuts:
        out = sc.send(stream.segment(start, end))
        tags = sum(1 for r in records if start < r.end <= end)
        sc.expect_decrypted(stream, start, end, out, tags)
        start = end
        yield

    # a zero-length payload with an old sequence and a stale answer change nothing
    out = sc.send(stream.ack(0))
    require(out.status.kind == model.KIND_SEGMENT and out.status.state == model.OFFLOAD and not out.status.seq_mismatch,
            "sweep: zero-length payload in slice %d" % slice_index)
    yield
    out = sc.send(stream.answer(stream.seq(records[1].start)))
    require(out.status.kind == model.KIND_STALE and out.status.state == model.OFFLOAD,
            "sweep: stale answer in slice %d" % slice_index)
    yield

    # a malformed packet longer than the ingress buffer is decrypted up to its end
    end = malformed_start + SWEEP_MALFORMED_PAYLOAD
    out = sc.send(stream.segment(malformed_start, end, truncate=header_bytes + SWEEP_MALFORMED_KEPT))
    require(("malformed", True) in out.notes and out.decrypted_bytes > 2000 and out.status.seq_mismatch
            and out.status.state == model.SEARCH, "sweep: long malformed packet in slice %d" % slice_index)
    yield

    # search takes H from the first beat of a segment with a short payload offset,
    # behind a header pattern that lies before the payload
    short_end = header_h + 5 + stream.record_at[header_h].length + 60
    before = bytearray(rng.randbytes(short_offset))
    before[pattern_at:pattern_at + 5] = fake_header(23, 0x20)
    out = sc.send(offset_segment(stream, end, short_end, before))
    require(any(note[0] == "taken" and note[1] == short_lead for note in out.notes),
            "sweep: header after the short payload offset in slice %d" % slice_index)
    require(out.status.resync_request and out.status.sequence == stream.seq(header_h),
            "sweep: request in slice %d" % slice_index)
    yield

    # a segment in wait counts records and ends inside a long record, then the answer is applied
    position = short_end + 600
    require(long_record.start < position < long_record.end, "sweep: wait segment must end in the long record")
    out = sc.send(stream.segment(short_end, position))
    require(out.status.state == model.WAIT, "sweep: wait in slice %d" % slice_index)
    yield
    out = sc.send(stream.answer(stream.seq(header_h)))
    require(("answer_applied", "body") in out.notes and out.status.state == model.OFFLOAD,
            "sweep: answer in slice %d" % slice_index)
    yield

    # the long record passes and decryption resumes at the next header, in the
    # part of a long segment that arrives only as the slice frees its buffer
    end = long_record.end + 200
    out = sc.send(stream.segment(position, end))
    require(out.status.resume and out.decrypted_bytes > 0 and len(out.data) > 64 * 32
            and long_record.end - position + header_bytes > 64 * 32, "sweep: resume in slice %d" % slice_index)
    position = end
    yield
    out = sc.send(stream.segment(position, position + 500))
    sc.expect_decrypted(stream, position, position + 500, out)
    position += 500
    yield

    # after the evict the flow's segments pass
    out = sc.send(stream.evict())
    require(out.status.kind == model.KIND_EVICT, "sweep: evict in slice %d" % slice_index)
    yield
    out = sc.send(stream.segment(position, position + 200))
    require(out.status.kind == model.KIND_PASS and out.status.state == model.NO_FLOW and out.slice_index == slice_index,
            "sweep: segment after the evict in slice %d" % slice_index)


def run_slice_sweep(sc):
    stories = [sweep_story(sc, s) for s in range(SLICES)]
    while stories:
        for story in list(stories):
            try:
                next(story)
            except StopIteration:
                stories.remove(story)


WORKLOAD_FLOWS = 64
SEGMENT_BYTES = 1448
RECORD_BYTES = 16384
RECORD_WIRE_BYTES = RECORD_BYTES + 29
STEADY_BYTES_PER_BLOCK = RECORD_BYTES / (RECORD_BYTES // 16 + 1)
CEILING_TOLERANCE = 0.001

# Window rule of the engine and slice benches, mirrored here to compute the
# workload's own ceiling over the same packets
WINDOW_OPEN_PERCENT = 20
WINDOW_CLOSE_PERCENT = 90


def keystream_blocks(stream, start, end):
    """AES blocks that a slice computes for stream bytes [start, end) of a TLS 1.2 flow in offload."""
    blocks = 0
    for record in stream.records:
        text_end = record.text_start + record.text_length
        low = max(start, record.text_start)
        high = min(end, text_end)
        if low < high:
            blocks += (high - record.text_start + 15) // 16 - (low - record.text_start + 15) // 16
        if start < text_end <= end:
            blocks += 1
    return blocks


def bench_window(counts, round_length):
    """Packets (first, last] of the benches' steady window over the decrypted byte counts."""
    total = sum(counts)
    mark_start = max(1, (total * WINDOW_OPEN_PERCENT + 99) // 100)
    mark_end = total * WINDOW_CLOSE_PERCENT // 100
    measured = 0
    opened = None
    packets = 0
    for number, count in enumerate(counts):
        measured += count
        if opened is not None:
            packets += 1
        if opened is None and measured >= mark_start:
            opened = number
            packets = 0
        if opened is not None and measured >= mark_end and packets % round_length == 0:
            return opened, number
    raise GenerationError("workload: no steady window")


def record_end_turns(rounds, flow_counts):
    """Turns of a slice, the same in every slice, whose segment ends a record.

    They follow one another at the steady rate of one per 16,413 bytes of slice
    traffic, moved to the nearest turn that falls on a flow without a record end yet.
    """
    spacing = RECORD_WIRE_BYTES / SEGMENT_BYTES
    turns = []
    ideal = spacing / 2
    while ideal < rounds:
        free = [turn for turn in range(rounds)
                if all(turn % count != other % count for count in flow_counts for other in turns)]
        require(bool(free), "workload: no flow left for a record end")
        turns.append(min(free, key=lambda turn: (abs(turn - ideal), turn)))
        ideal += spacing
    return turns


def run_workload(sc, aes256, rounds):
    """rounds: full segments per slice. Each round sends one segment to every slice, in slice order."""
    rng = sc.rng
    members = [[f for f in range(WORKLOAD_FLOWS) if f % SLICES == s] for s in range(SLICES)]
    end_turns = record_end_turns(rounds, sorted({len(m) for m in members}))
    order = []
    count = [0] * WORKLOAD_FLOWS
    end_segment = [None] * WORKLOAD_FLOWS
    for round_index in range(rounds):
        for flows_of_slice in members:
            f = flows_of_slice[round_index % len(flows_of_slice)]
            if round_index in end_turns:
                end_segment[f] = count[f]
            order.append((f, count[f]))
            count[f] += 1
    require(min(count) > 0, "workload: a flow without segments")

    # Record layout. A flow's full segments start at a ciphertext offset of 0
    # or 8 modulo 16 (13 or 5 before a record end, which moves it by 3), picked
    # by the flow's place in its slice's turns so that the segments of a slice
    # take 91 and 90 counter blocks in turn. The first record holds whole blocks.
    flows = []
    spans = []
    for f in range(WORKLOAD_FLOWS):
        index = ((f % SLICES) << 6) | (f // SLICES)
        even = (f // SLICES) % 2 == 0
        crossing = end_segment[f] is not None
        skew = (13 if even else 5) if crossing else (0 if even else 8)
        warmup = 13 + skew
        full_end = warmup + count[f] * SEGMENT_BYTES
        if crossing:
            segment_text = skew + end_segment[f] * SEGMENT_BYTES
            first_length = (segment_text + SEGMENT_BYTES // 2) // 16 * 16
            tail_text = full_end - (13 + first_length + 29)
            require(segment_text < first_length <= segment_text + SEGMENT_BYTES - 29,
                    "workload: a record end and the next header must share a segment")
        else:
            lowest = (full_end - 13 + 16 + 15) // 16 * 16
            first_length = lowest + (RECORD_BYTES - lowest) * f // WORKLOAD_FLOWS // 16 * 16
            tail_text = full_end - 13
        require(tail_text >= 0 and first_length <= RECORD_BYTES, "workload: record layout")
        drain = -tail_text % 16
        stream = TlsStream(rng, index, aes256=aes256, tls13=False, header_bytes=66)
        stream.add_record(first_length, limit=full_end + drain)
        while len(stream.wire) < full_end + drain:
            stream.add_record(RECORD_BYTES, limit=full_end + drain)
        flows.append(stream)
        spans.append((warmup, full_end, drain))

    for stream in flows:
        sc.send(stream.install(0))
    send_offload(sc, [(flows[f], 0, spans[f][0]) for f in range(WORKLOAD_FLOWS)])
    first_full = len(sc.outputs)
    send_offload(sc, [(flows[f], spans[f][0] + k * SEGMENT_BYTES, spans[f][0] + (k + 1) * SEGMENT_BYTES)
                      for f, k in order])
    first_drain = len(sc.outputs)
    send_offload(sc, [(flows[f], spans[f][1], spans[f][1] + spans[f][2])
                      for f in range(WORKLOAD_FLOWS) if spans[f][2]])
    full = sc.outputs[first_full:first_drain]
    require(all(len(o.data) == 1514 for o in full), "workload frames are 1514 bytes")
    require(all(o.slice_index == i % SLICES for i, o in enumerate(full)), "workload: one segment per slice a round")
    workload_ceiling(sc, aes256, first_full, first_drain)


def workload_ceiling(sc, aes256, first_full, first_drain):
    """Decrypted bytes per AES block in the benches' windows, against the 16 KiB steady state."""
    cycles_per_block = 14 if aes256 else 10
    lines = []

    def judge(label, window, slices):
        bytes_of = [0] * SLICES
        blocks_of = [0] * SLICES
        for out in window:
            stream, start, end = out.source.origin
            bytes_of[out.slice_index] += out.decrypted_bytes
            blocks_of[out.slice_index] += keystream_blocks(stream, start, end)
        ratios = [bytes_of[s] / blocks_of[s] for s in slices]
        overall = sum(bytes_of) / sum(blocks_of)
        for name, ratio in [("slice %d" % s, r) for s, r in zip(slices, ratios)] + [("all slices", overall)]:
            require(abs(ratio / STEADY_BYTES_PER_BLOCK - 1) <= CEILING_TOLERANCE,
                    "workload: %s window, %s needs %.4f bytes per AES block, %+.3f%% from the 16 KiB steady state"
                    % (label, name, ratio, 100 * (ratio / STEADY_BYTES_PER_BLOCK - 1)))
        rate = overall * 8 * 1.06 / cycles_per_block
        line = "%s window %d packets, %d bytes in %d AES blocks: %.4f bytes per block (%+.3f%%), %.3f Gb/s per slice" % (
            label, len(window), sum(bytes_of), sum(blocks_of), overall, 100 * (overall / STEADY_BYTES_PER_BLOCK - 1), rate)
        if len(slices) > 1:
            line += ", %.3f Gb/s in all, slices %.4f to %.4f bytes per block" % (rate * len(slices), min(ratios), max(ratios))
        lines.append(line)

    outputs = sc.outputs
    opened, closed = bench_window([out.decrypted_bytes for out in outputs], SLICES)
    require(first_full <= opened and closed < first_drain, "workload: engine window outside the full segments")
    judge("engine", outputs[opened + 1:closed + 1], range(SLICES))

    own = [(number, out) for number, out in enumerate(outputs) if out.slice_index == 0]
    opened, closed = bench_window([out.decrypted_bytes for _, out in own], 1)
    require(first_full <= own[opened][0] and own[closed][0] < first_drain, "workload: slice window outside the full segments")
    judge("slice", [out for _, out in own[opened + 1:closed + 1]], [0])
    sc.ceiling = lines


def run_small_packets(sc):
    rng = sc.rng
    for i in range(2000):
        packet = foreign_packet(rng, 64)
        packet.start_cycle = 64 + (i * 71) // 10
        sc.send(packet)


def boundary_specs(tls13):
    """Every boundary position of a record, by field (text: offset inside a cipher block)."""
    return ([("header", k) for k in range(6)]
            + ([("nonce", k) for k in range(1, 9)] if not tls13 else [])
            + [("text", k) for k in range(16)]
            + [("tag", k) for k in range(17)])


def boundary_of(stream, point):
    """Fields and positions of a segment boundary (a record end is also the next header's byte 0)."""
    names = set()
    for record in stream.records:
        if record.start <= point <= record.start + 5:
            names.add(("header", point - record.start))
        if not stream.tls13 and record.start + 5 < point <= record.text_start:
            names.add(("nonce", point - record.start - 5))
        if record.text_start < point < record.tag_start:
            names.add(("text", (point - record.text_start) % 16))
        if record.tag_start <= point <= record.end:
            names.add(("tag", point - record.tag_start))
    return names


def split_points(stream, rng, specs):
    """Cut points that put a segment boundary at each given position, several per record.

    A record takes at most one header, nonce and tag position per pass, and its
    text positions go to different cipher blocks.
    """
    pending = list(specs)
    rng.shuffle(pending)
    points = []
    used_blocks = {}
    for _ in range(4):
        for index, record in enumerate(stream.records):
            taken = set()
            for spec in list(pending):
                where, k = spec
                if where in taken and where != "text":
                    continue
                if where == "header":
                    point = record.start + k
                    if index == 0 and k == 0:
                        continue
                elif where == "nonce":
                    point = record.start + 5 + k
                elif where == "tag":
                    point = record.tag_start + k
                    if index == len(stream.records) - 1 and k == 16:
                        continue
                else:
                    blocks = [b for b in range((record.text_length + 15) // 16)
                              if 0 < 16 * b + k < record.text_length and (index, b) not in used_blocks]
                    if not blocks:
                        continue
                    block = rng.choice(blocks)
                    used_blocks[(index, block)] = True
                    point = record.text_start + 16 * block + k
                points.append(point)
                taken.add(where)
                pending.remove(spec)
    require(not pending, "splits: no room for boundaries %s" % sorted(pending))
    return points


def run_splits(sc):
    rng = sc.rng
    layout = [(0, 1, False, False, 66), (0, 2, True, False, 54), (0, 3, False, True, 54), (0, 4, True, True, 66),
              (2, 7, False, False, 54), (3, 8, True, True, 66), (5, 9, False, True, 66), (4, 10, True, False, 54)]
    streams = []
    for slice_index, slot, aes256, tls13, header_bytes in layout:
        first_seq = (1 << 32) - 900 if slot == 2 else None
        stream = TlsStream(rng, (slice_index << 6) | slot, aes256, tls13, header_bytes, first_seq=first_seq)
        # slice 0 takes the boundary positions and the other slices the longer records
        sizes = [0, 0, 1, 15, 16, 17, 31, 32, 33, 100, 255, 500]
        sizes += [] if slice_index == 0 else [1000, 2000]
        rng.shuffle(sizes)
        for i, size in enumerate(sizes):
            size = max(size, 1) if tls13 else size
            record_type = rng.choice((20, 21, 22, 23)) if i % 5 == 0 else 23
            stream.add_record(size, record_type=record_type, corrupt=(i % 13 == 7))
        streams.append(stream)
        sc.send(stream.install(0))

    # each boundary position once per version, shared by the slice 0 flows of that version
    assigned = {}
    for version in (False, True):
        owners = [s for s in streams if s.tls13 == version and s.index >> 6 == 0]
        specs = boundary_specs(version)
        rng.shuffle(specs)
        for i, stream in enumerate(owners):
            assigned[stream.index] = specs[i::len(owners)]

    queues = []
    for stream in streams:
        if stream.index in assigned:
            points = split_points(stream, rng, assigned[stream.index])
        else:
            points = split_points(stream, rng, [rng.choice(boundary_specs(stream.tls13)) for _ in stream.records])
        # one header delivered a byte at a time, and a few 2- to 5-byte payloads
        byte_record = stream.records[len(stream.records) // 2]
        points += [byte_record.start + k for k in range(6)]
        small_record = stream.records[len(stream.records) // 3]
        points += [small_record.start, small_record.start + 2, small_record.start + 5,
                   small_record.start + 9, small_record.start + 14]
        queue = []
        for start, end in stream.cuts(points):
            padding = b""
            if stream.header_bytes + end - start < 60:
                padding = rng.choice([b"", fake_header(23, 32) + rng.randbytes(8), rng.randbytes(8)])
            queue.append((stream, start, end, padding))
            if rng.random() < 0.15:
                queue.append(stream.ack(end, padding=fake_header(23, 40)))
        queues.append(queue)
    for version in (False, True):
        covered = set()
        for stream, queue in zip(streams, queues):
            if stream.tls13 == version and stream.index >> 6 == 0:
                for item in queue:
                    if not isinstance(item, InputPacket):
                        covered |= boundary_of(stream, item[1])
        missing = set(boundary_specs(version)) - covered
        require(not missing, "splits: boundaries not covered in slice 0: %s" % sorted(missing))

    items = interleave(rng, queues)
    for i in range(0, len(items), 40):
        items.insert(i, foreign_packet(rng, rng.choice((60, 64, 300, 1514))))

    # last, a record of the largest length, cut where its ciphertext offset passes 16 KiB
    long_stream = streams[0]
    long_record = long_stream.add_record(model.MAX_RECORD_LENGTH - 24)
    points = [long_record.start, long_record.text_start + 16384, long_record.text_start + 16407]
    items += [(long_stream, start, end) for start, end in long_stream.cuts(points) if start >= long_record.start]
    send_offload(sc, items)
    require(len(sc.notes("auth_fail")) >= 8, "splits: corrupted tags must fail")
    wrapped = [o for o in sc.outputs if o.source.flow_valid and o.source.flow_index == 2
               and o.source.tcp_seq + o.source.payload_length > 1 << 32]
    require(any(o.status.decrypted for o in wrapped), "splits: no segment across the sequence wrap")
    late = [o for o in sc.outputs if getattr(o.source, "origin", (None, 0))[0] is long_stream
            and o.source.origin[1] - long_record.text_start >= 16384]
    require(len(late) == 2 and all(o.status.decrypted and o.status.state == model.OFFLOAD for o in late)
            and late[-1].status.tags_checked == 1, "splits: ciphertext beyond 16 KiB")


class FlowScript:
    """Scripted driver of one flow: loss, reordering and answers to its requests."""

    def __init__(self, sc, stream, segments, actions, padding=None):
        self.sc = sc
        self.padding = padding or {}
        self.stream = stream
        self.segments = segments
        self.actions = list(actions)
        self.cursor = 0
        self.last_end = 0
        self.last_out = None
        self.seen = 0

    def requests(self):
        return self.sc.requests.get(self.stream.index, [])

    def send_next(self, truncate=None):
        require(self.cursor < len(self.segments), "%s: flow %d ran out of segments" % (self.sc.name, self.stream.index))
        start, end = self.segments[self.cursor]
        self.cursor += 1
        self.last_end = end
        packet = self.stream.segment(start, end, padding=self.padding.get(start, b""), truncate=truncate)
        self.last_out = self.sc.send(packet)

    def step(self):
        """Send one packet; returns False when the script is done."""
        while self.actions:
            action = self.actions[0]
            if action == "seg":
                self.actions.pop(0)
                self.send_next()
                return True
            if action == "skip":
                self.actions.pop(0)
                self.cursor += 1
                continue
            if action == "trunc":
                self.actions.pop(0)
                self.send_next(truncate=self.stream.header_bytes + 3)
                return True
            if action == "retransmit":
                self.actions.pop(0)
                start, end = self.segments[self.cursor - 2]
                self.sc.send(self.stream.segment(start, end))
                return True
            if action == "duplicate":
                self.actions.pop(0)
                start, end = self.segments[self.cursor - 1]
                self.last_out = self.sc.send(self.stream.segment(start, end))
                return True
            if action in ("until_request", "until_request_boundary", "until_request_header"):
                ready = len(self.requests()) > self.seen
                if ready and action == "until_request_boundary":
                    ready = self.last_end in self.stream.record_at
                if ready and action == "until_request_header":
                    ready = any(r.start < self.last_end < r.start + 5 for r in self.stream.records)
                if ready:
                    self.seen = len(self.requests())
                    self.actions.pop(0)
                    continue
                self.send_next()
                return True
            if action in ("answer", "answer_old", "answer_wrong", "reject"):
                self.actions.pop(0)
                requests = self.requests()
                if action == "reject":
                    self.sc.send(self.stream.reject(requests[-1]))
                elif action == "answer":
                    self.sc.send(self.stream.answer(requests[-1]))
                elif action == "answer_old":
                    self.sc.send(self.stream.answer(requests[-2]))
                else:
                    self.sc.send(self.stream.answer((requests[-1] + 1) & MASK32, 77))
                return True
            if action == "rest":
                # stop after the first segment that is decrypted from its start
                status = None if self.last_out is None else self.last_out.status
                done = (status is not None and status.state == model.OFFLOAD and status.decrypted
                        and not status.resume and not status.seq_mismatch)
                if done or self.cursor >= len(self.segments):
                    self.actions.pop(0)
                    continue
                self.send_next()
                return True
            raise GenerationError("unknown action %s" % action)
        return False


def run_scripts(sc, scripts):
    active = list(scripts)
    while active:
        for script in list(active):
            if not script.step():
                active.remove(script)


RESYNC_REJECT_PAYLOAD = 700


def run_resync(sc):
    rng = sc.rng

    # A: the mismatching segment itself holds headers; a malformed segment later
    a = TlsStream(rng, (0 << 6) | 5, aes256=False, tls13=False, header_bytes=66)
    for _ in range(30):
        a.add_record(rng.randrange(300, 1100))
    script_a = FlowScript(sc, a, a.cuts(), ["seg", "seg", "skip", "seg", "until_request", "answer", "seg",
                                            "trunc", "until_request", "seg", "answer", "rest"])

    # B: loss during wait, then the old answer, a repeated answer and a wrong one
    b = TlsStream(rng, (1 << 6) | 3, aes256=True, tls13=True, header_bytes=54)
    for _ in range(40):
        b.add_record(rng.randrange(300, 1200))
    script_b = FlowScript(sc, b, b.cuts(), ["seg", "seg", "skip", "until_request", "skip", "seg", "answer_old",
                                            "until_request", "answer", "answer", "answer_wrong", "rest"])

    # C: true header late in a full-size packet, false candidates ahead of it
    c = TlsStream(rng, (2 << 6) | 11, aes256=True, tls13=False, header_bytes=66)
    c.add_record(500)
    record = c.records[-1]
    record_start = record.end
    text_start = record_start + 13
    late_header = 3 * 1448 + 1200
    segment3 = 3 * 1448
    patches = {segment3 + 200 - text_start: fake_header(23, 16),
               segment3 + 400 - text_start: fake_header(22, 100)}
    c.add_record(late_header - record_start - 29, patches=patches)
    c.add_record(5 * 1448 + 300 - late_header - 29)
    for _ in range(20):
        c.add_record(rng.randrange(500, 1500))
    script_c = FlowScript(sc, c, c.cuts(), ["seg", "skip", "seg", "seg", "until_request", "seg", "seg",
                                            "answer", "rest"])

    # D: answer after a new mismatch is stale; the next answer lands on a record boundary
    d = TlsStream(rng, (3 << 6) | 0, aes256=False, tls13=True, header_bytes=66)
    for _ in range(40):
        d.add_record(rng.randrange(300, 1300))
    script_d = FlowScript(sc, d, d.cuts([r.end for r in d.records]),
                          ["seg", "skip", "seg", "until_request", "seg", "retransmit", "answer", "until_request_boundary",
                           "answer", "rest"])

    # E: answer with a wrong sequence, then the right one in the middle of a header
    e = TlsStream(rng, (0 << 6) | 9, aes256=True, tls13=False, header_bytes=66)
    for _ in range(40):
        e.add_record(rng.randrange(300, 1300))
    script_e = FlowScript(sc, e, e.cuts([r.start + 2 for r in e.records[::3]]),
                          ["seg", "skip", "seg", "until_request_header", "answer_wrong", "answer", "rest"])

    # F: four false candidates hide the true header; candidates in padding are ignored
    f = TlsStream(rng, (0 << 6) | 12, aes256=False, tls13=True, header_bytes=54)
    f.add_record(600)
    hidden = 1460 * 2 + 1000
    text_start = f.records[-1].end + 5
    f.add_record(hidden - f.records[-1].end - 21,
                 patches={1460 * 2 + 100 * k - text_start: fake_header(23, 5) for k in range(1, 5)})
    text_start = f.records[-1].end + 5
    f.add_record(1460 * 3 + 400 - f.records[-1].end - 21, patches={1460 * 3 - text_start: b"\x17\x03"})
    for _ in range(20):
        f.add_record(rng.randrange(500, 1300))
    padding = {1460 * 3: b"\x03\x00\x30\x00", 1460 * 3 + 2: fake_header(23, 48)}
    script_f = FlowScript(sc, f, f.cuts([1460 * 3 + 2, 1460 * 3 + 3]),
                          ["seg", "skip", "seg", "seg", "seg", "until_request", "answer", "rest"], padding)

    for stream in (a, b, c, d, e, f):
        sc.send(stream.install(0))
    run_scripts(sc, [script_a, script_b, script_c, script_d, script_e, script_f])

    # coverage of the scripted stories
    taken = sc.notes("taken")
    applied = [note[1] for note in sc.notes("answer_applied")]
    require(sc.notes("candidate_short"), "resync: no short false candidate")
    require(sc.notes("confirm_failed"), "resync: no failed confirm")
    require(any(note[1] >= 900 and note[2] >= 1500 for note in taken), "resync: no late true header")
    require(sc.notes("mismatch_in_wait"), "resync: no loss during wait")
    require(len(sc.notes("answer_stale")) >= 4, "resync: too few stale answers")
    require({"boundary", "header", "body"} <= set(applied), "resync: answers at %s" % applied)
    require(len(sc.notes("resume")) >= len(applied), "resync: a resume is missing")
    require(sc.notes("malformed"), "resync: no malformed segment")
    require(sc.notes("taken_in_mismatching_segment"), "resync: no candidate in a mismatching segment")
    short_packets = [o for o in sc.outputs if o.source.flow_index == f.index and o.source.payload_length in (1, 2)]
    require(len(short_packets) == 2 and not any(n[0] == "taken" for o in short_packets for n in o.notes)
            and all(o.status.state == model.SEARCH for o in short_packets), "resync: padding must give no candidate")
    hidden_packet = next(o for o in sc.outputs if o.source.flow_index == f.index and o.status.seq_mismatch)
    require(len(hidden_packet.tail.candidates) == 4 and hidden_packet.status.state == model.SEARCH,
            "resync: true header must hide behind four candidates")
    for script in (script_a, script_b, script_c, script_d, script_e, script_f):
        last = [o for o in sc.outputs if o.source.flow_valid and o.source.flow_index == script.stream.index][-1]
        require(last.status.state == model.OFFLOAD and last.status.decrypted,
                "resync: flow %d did not return to offload" % script.stream.index)

    # G runs alone after the others. It takes a false candidate whose length
    # lands on a true header, then a chain of two false candidates, and the
    # driver rejects both requests. A duplicate segment then costs one resync.
    g = TlsStream(rng, (0 << 6) | 14, aes256=False, tls13=False, header_bytes=66)
    g.add_record(300)
    g.add_record(700)
    segment2 = 2 * RESYNC_REJECT_PAYLOAD
    first_end = segment2 + 600
    text_start = g.records[-1].end + 13
    false_one = segment2 + 40
    g.add_record(first_end - g.records[-1].end - 29,
                 patches={false_one - text_start: fake_header(23, first_end - false_one - 5)})
    segment3 = 3 * RESYNC_REJECT_PAYLOAD
    chain_end = segment3 + 600
    text_start = g.records[-1].end + 13
    chain_a = segment3 + 30
    chain_b = segment3 + 300
    g.add_record(chain_end - g.records[-1].end - 29,
                 patches={chain_a - text_start: fake_header(23, chain_b - chain_a - 5),
                          chain_b - text_start: fake_header(22, chain_end - chain_b - 5)})
    for _ in range(20):
        g.add_record(rng.randrange(300, 700))
    sc.send(g.install(0))
    first = len(sc.outputs)
    script_g = FlowScript(sc, g, g.cuts(limit=RESYNC_REJECT_PAYLOAD),
                          ["seg", "skip", "seg", "until_request", "reject", "until_request", "reject", "until_request",
                           "answer", "rest", "duplicate", "until_request", "answer", "rest"])
    run_scripts(sc, [script_g])
    story = [o for o in sc.outputs[first:] if o.source.flow_valid or o.status.flow_index == g.index]
    require(first_end in g.record_at and chain_end in g.record_at, "resync: false candidates must land on true headers")
    requests = [o.status.sequence for o in story if o.status.resync_request]
    require([g.offset_of(r) for r in requests[:2]] == [false_one, chain_a], "resync: requests of flow %d at %s"
            % (g.index, [g.offset_of(r) for r in requests]))
    rejects = [o for o in story if o.source.cfg and o.source.data[1] & FLAG_REJECT]
    require(len(rejects) == 2 and all(o.status.kind == model.KIND_ANSWER and o.status.state == model.SEARCH
                                      for o in rejects), "resync: rejects must send the flow to search")
    require(len(requests) == 4 and all(g.offset_of(r) in g.record_at for r in requests[2:]),
            "resync: flow %d must come back with one request before and one after the duplicate" % g.index)
    mismatches = [i for i, o in enumerate(story) if o.status.seq_mismatch]
    require(len(mismatches) == 2 and sum(o.status.resync_request for o in story[mismatches[1]:]) == 1,
            "resync: the duplicate costs one resync")
    resumed = next(i for i, o in enumerate(story) if o.status.resume)
    require(not any(o.status.auth_fail for o in story) and story[-1].status.state == model.OFFLOAD
            and story[-1].status.decrypted and sum(o.status.resume for o in story) == 2
            and sum(o.status.tags_checked for o in story[resumed:]) >= 3, "resync: flow %d after its answers" % g.index)

    # H runs last. After a loss inside a record of 16,401 bytes, the first
    # candidate is the header of the next record of 16,401 bytes, so the length
    # that the search hands on has bit 14 set. The flow confirms it only if the
    # next header is checked 16,406 bytes on, and the request carries its
    # sequence.
    h = TlsStream(rng, (0 << 6) | 17, aes256=True, tls13=True, header_bytes=54)
    h.add_record(600)
    h.add_record(16385)
    long_candidate = h.add_record(16385)
    for _ in range(12):
        h.add_record(rng.randrange(300, 1300))
    sc.send(h.install(0))
    first = len(sc.outputs)
    script_h = FlowScript(sc, h, h.cuts(), ["seg", "skip", "seg", "until_request", "answer", "rest"])
    run_scripts(sc, [script_h])
    story = [o for o in sc.outputs[first:] if o.source.flow_valid or o.status.flow_index == h.index]
    carrier = [o for o in story if o.source.flow_valid and o.tail is not None
               and any(h.offset_of(o.source.tcp_seq) + offset == long_candidate.start
                       for offset, _ in o.tail.candidates)]
    require(long_candidate.length >= 1 << 14 and len(carrier) == 1
            and carrier[0].tail.candidates[0] == (long_candidate.start - h.offset_of(carrier[0].source.tcp_seq),
                                                  long_candidate.length), "resync: flow %d must see the long header "
            "as its packet's first candidate" % h.index)
    requests = [h.offset_of(o.status.sequence) for o in story if o.status.resync_request]
    require(requests == [long_candidate.start], "resync: flow %d must request the long record's header, not %s"
            % (h.index, requests))
    require(story[-1].status.state == model.OFFLOAD and story[-1].status.decrypted
            and not any(o.status.auth_fail for o in story), "resync: flow %d after its answer" % h.index)


CONFIG_PAYLOAD = 300


def run_config(sc):
    rng = sc.rng
    a = TlsStream(rng, 5, aes256=False, tls13=False, header_bytes=66)
    c = TlsStream(rng, 6, aes256=True, tls13=True, header_bytes=54)
    d = TlsStream(rng, 7, aes256=False, tls13=True, header_bytes=66)
    g = TlsStream(rng, (4 << 6) | 7, aes256=True, tls13=False, header_bytes=66)
    for stream in (a, d, g):
        for _ in range(25):
            stream.add_record(rng.randrange(200, 3000))
    for _ in range(60):
        c.add_record(rng.randrange(1, 40))
    # short segments keep the run short, since slice 0 decrypts nearly all of it
    seg_a = a.cuts(limit=CONFIG_PAYLOAD)
    seg_c = c.cuts(limit=10)
    seg_d = d.cuts(limit=CONFIG_PAYLOAD)
    seg_g = g.cuts(limit=CONFIG_PAYLOAD)

    sc.send(c.install(0))
    sc.send(d.install(0))
    sc.send(config_packet(g.install(0).data, rng, garbage_sideband=True))
    send_offload(sc, [(c, *seg_c[0]), (d, *seg_d[0]), (g, *seg_g[0]), (d, *seg_d[1])])
    sc.send(a.install(0))
    send_offload(sc, [(g, *seg_g[1]), (c, *seg_c[1])])

    # segments of one slot with short packets of other slots between them
    ci = 2
    for k in range(6):
        send_offload(sc, [(a, *seg_a[k])])
        for _ in range(rng.randrange(1, 4)):
            send_offload(sc, [(c, *seg_c[ci])])
            ci += 1
        sc.send(d.ack(seg_d[2][0], padding=rng.randbytes(6)))
        if k % 2:
            sc.send(foreign_packet(rng, 60))

    # evict right behind a segment, then the flow's next segment passes
    send_offload(sc, [(a, *seg_a[6])])
    sc.send(a.evict())
    out = sc.send(a.segment(*seg_a[7]))
    require(out.status.kind == model.KIND_PASS and out.status.state == model.NO_FLOW, "config: evicted flow must pass")

    # evict and reinstall a slot whose segment is still in flight, all back to back
    b = TlsStream(rng, 7, aes256=True, tls13=False, header_bytes=54)
    for _ in range(10):
        b.add_record(rng.randrange(100, 2000))
    seg_b = b.cuts(limit=CONFIG_PAYLOAD)
    first = len(sc.outputs)
    send_offload(sc, [(d, *seg_d[2])])
    sc.send(d.evict())
    sc.send(b.install(0))
    send_offload(sc, [(b, *seg_b[0]), (c, *seg_c[ci]), (b, *seg_b[1])])
    ci += 1
    kinds = [o.status.kind for o in sc.outputs[first:first + 4]]
    require(kinds == [model.KIND_SEGMENT, model.KIND_EVICT, model.KIND_INSTALL, model.KIND_SEGMENT]
            and sc.outputs[first + 3].status.decrypted, "config: segment, evict, install and segment back to back")

    # install over an installed slot
    c2 = TlsStream(rng, 6, aes256=False, tls13=False, header_bytes=66)
    for _ in range(10):
        c2.add_record(rng.randrange(100, 2000))
    seg_c2 = c2.cuts(limit=CONFIG_PAYLOAD)
    sc.send(c2.install(0, extra=rng.randbytes(16)))
    send_offload(sc, [(c2, *seg_c2[0])])

    # rejected commands change nothing
    beyond = bytearray(c2.install(0).data)
    beyond[2:4] = ((SLICES << 6) | 6).to_bytes(2, "little")
    rejected = [
        config_packet(bytes([0]) + bytes(15), rng),
        config_packet(bytes([4]) + bytes(15), rng),
        config_packet(bytes([255]) + bytes(31), rng, garbage_sideband=True),
        config_packet(c2.install(0).data[:79], rng),
        config_packet(c2.evict().data[:15], rng),
        config_packet(c2.answer(c2.seq(0)).data[:15], rng),
        command_packet(model.OPCODE_EVICT, 6 | (1 << 9), c2.seq(0), 0, rng),
        command_packet(model.OPCODE_INSTALL, 6 | (1 << 15), c2.seq(0), 0, rng, length=80),
        config_packet(bytes(beyond), rng),
        config_packet(bytes([1]), rng),
    ]
    for i, packet in enumerate(rejected):
        out = sc.send(packet)
        require(out.status.kind == model.KIND_REJECT, "config: command must be rejected")
        if i == 0:
            send_offload(sc, [(c2, *seg_c2[1])])
        if i == 4:
            send_offload(sc, [(c2, *seg_c2[2]), (b, *seg_b[2])])

    # commands to free slots and stale answers
    out = sc.send(command_packet(model.OPCODE_EVICT, 20, 0x12345678, 0, rng))
    require(out.status.kind == model.KIND_EVICT, "config: evict of a free slot")
    out = sc.send(command_packet(model.OPCODE_ANSWER, 21, 0x1000, 9, rng))
    require(out.status.kind == model.KIND_STALE and out.status.state == model.NO_FLOW, "config: answer to a free slot")
    out = sc.send(c2.answer(c2.seq(seg_c2[3][0]), 3))
    require(out.status.kind == model.KIND_STALE and out.status.state == model.OFFLOAD, "config: answer in offload")

    # reinstall the evicted flow at a later record
    later = next(r for r in a.records if r.start >= seg_a[9][0])
    sc.send(a.install(later.start))
    resume = [(s, e) for s, e in a.cuts([later.start], limit=CONFIG_PAYLOAD) if s >= later.start]
    send_offload(sc, [(a, *resume[0]), (g, *seg_g[2]), (a, *resume[1]), (c2, *seg_c2[3]), (g, *seg_g[3])])

    # install whose sequence the next segment misses
    e = TlsStream(rng, 8, aes256=False, tls13=False, header_bytes=66)
    for size in (300, 4000, 4000):
        e.add_record(size)
    sc.send(e.install(0))
    out = sc.send(e.segment(*e.cuts()[1]))
    require(out.status.seq_mismatch and out.status.state == model.SEARCH, "config: install sequence must be checked")
    for stream, segments in ((b, seg_b[3:6]), (c2, seg_c2[4:6])):
        send_offload(sc, [(stream, s, t) for s, t in segments])

    # a full segment of slot 5, a short one of slot 7, then slot 5 again, back to back
    # (a lead-in segment places a record end in the second one, so that it checks a tag)
    position = resume[1][1]
    record_end = next(r.end for r in a.records if r.end > position + 1448 + CONFIG_PAYLOAD)
    lead_in = max(position + 1, record_end - 2896)
    lead = a.cuts([position, lead_in], limit=CONFIG_PAYLOAD)
    send_offload(sc, [(a, s, t) for s, t in lead if position <= s < lead_in])
    first = len(sc.outputs)
    send_offload(sc, [(a, lead_in, lead_in + 1448), (b, seg_b[5][1], seg_b[5][1] + 64),
                      (a, lead_in + 1448, lead_in + 2896)])
    require([o.source.flow_index for o in sc.outputs[first:]] == [5, 7, 5]
            and sc.outputs[-1].status.tags_checked > 0, "config: slot 5, 7, 5 back to back")

    # The old flow of slot 9 requests sequence S and is evicted with its request
    # pending; the new flow has the same record layout from the same sequence, so
    # it requests S too. Only the new flow's answer is sent.
    old = TlsStream(rng, 9, aes256=False, tls13=False, header_bytes=54)
    for _ in range(12):
        old.add_record(rng.randrange(200, 500))
    new = TlsStream(rng, 9, aes256=True, tls13=True, header_bytes=54, first_seq=old.first_seq)
    for record in old.records:
        new.add_record(record.length - 16)
    require(sorted(new.record_at) == sorted(old.record_at), "config: the two flows of slot 9 differ in layout")
    segments = old.cuts(limit=CONFIG_PAYLOAD)
    sc.send(old.install(0))
    run_scripts(sc, [FlowScript(sc, old, segments, ["seg", "skip", "seg", "until_request"])])
    pending = sc.requests[old.index][-1]
    require(sc.outputs[-1].status.resync_request, "config: the old flow of slot 9 must have a request pending")
    sc.send(old.evict())
    sc.send(new.install(0))
    first = len(sc.outputs)
    script = FlowScript(sc, new, segments, ["seg", "skip", "seg", "until_request", "answer", "rest"])
    script.seen = len(sc.requests[new.index])
    run_scripts(sc, [script])
    story = sc.outputs[first:]
    answers = [o for o in story if o.source.cfg]
    require(sc.requests[new.index][-1] == pending and len(answers) == 1 and answers[0].status.kind == model.KIND_ANSWER
            and answers[0].source.data[8:16] == new.record_at[new.offset_of(pending)].number.to_bytes(8, "little"),
            "config: the new flow of slot 9 must request the same sequence and take its own answer")
    require(any(o.status.resume for o in story) and not any(o.status.auth_fail for o in story)
            and story[-1].status.state == model.OFFLOAD and story[-1].status.tags_checked > 0,
            "config: the new flow of slot 9 after its answer")


def run_bursts(sc):
    rng = sc.rng
    long_flows = []
    for slice_index in range(SLICES):
        stream = TlsStream(rng, (slice_index << 6) | 0, aes256=True, tls13=slice_index % 2 == 1, header_bytes=66)
        for _ in range(3):
            stream.add_record(rng.randrange(3000, 12000))
        long_flows.append(stream)
        sc.send(stream.install(0))
    short_flows = []
    for slot in range(1, 8):
        stream = TlsStream(rng, slot, aes256=False, tls13=slot % 2 == 0, header_bytes=54)
        for _ in range(40):
            stream.add_record(rng.randrange(1, 30))
        short_flows.append(stream)
        sc.send(stream.install(0))
    long_segments = [iter(s.cuts()) for s in long_flows]
    short_segments = [iter(s.cuts(limit=rng.randrange(1, 10))) for s in short_flows]

    def short_burst(count):
        for _ in range(count):
            pick = rng.randrange(len(short_flows))
            stream = short_flows[pick]
            choice = rng.random()
            if choice < 0.5:
                start, end = next(short_segments[pick])
                send_offload(sc, [(stream, start, end, rng.randbytes(8))])
            elif choice < 0.8:
                sc.send(stream.ack(0, padding=rng.randbytes(6)))
            else:
                sc.send(stream.answer(stream.seq(0), 1))

    # descriptor queue of slice 0 behind one long segment
    for _ in range(2):
        send_offload(sc, [(long_flows[0], *next(long_segments[0]))])
        short_burst(24)

    # order queue behind a long segment, non-resident packets dealt to every slice
    send_offload(sc, [(long_flows[0], *next(long_segments[0]))])
    for _ in range(200):
        sc.send(foreign_packet(rng, rng.choice((1, 60, 60, 64))))

    # a slow head packet in one slice must not be overtaken by ready packets of other slices
    near = []
    for slice_index in range(SLICES):
        stream = TlsStream(rng, (slice_index << 6) | 9, aes256=False, tls13=False, header_bytes=54)
        for _ in range(20):
            stream.add_record(rng.randrange(0, 20))
        near.append((stream, iter(stream.cuts(limit=40))))
        sc.send(stream.install(0))
    for head in (0, SLICES - 1, SLICES // 2, SLICES // 2 - 1):
        send_offload(sc, [(long_flows[head], *next(long_segments[head]))])
        for other in sorted(range(SLICES), key=lambda s: -abs(s - head)):
            if other != head:
                stream, segments = near[other]
                send_offload(sc, [(stream, *next(segments))])
        sc.send(foreign_packet(rng, 60))

    # every slice busy with a long segment, then short packets to all of them, some to
    # the free slot 50 of a slice and some to flow indices beyond the last slice
    send_offload(sc, [(s, *next(it)) for s, it in zip(long_flows, long_segments)])
    for _ in range(80):
        if rng.random() < 0.5:
            short_burst(1)
        else:
            sc.send(foreign_packet(rng, 60, flow_valid=True, flow_index=rng.randrange(0, 512, 64) | 50))
    beyond = [o for o in sc.outputs if o.source.flow_valid and o.source.flow_index >= SLICES * model.SLOTS_PER_SLICE]
    require(beyond and all(o.status.kind == model.KIND_PASS for o in beyond), "bursts: indices beyond the last slice")


def run_ready_random(sc):
    rng = sc.rng
    streams = []
    for slice_index in range(SLICES):
        for slot in (3, 17):
            stream = TlsStream(rng, (slice_index << 6) | slot, aes256=rng.random() < 0.5, tls13=rng.random() < 0.5,
                               header_bytes=rng.choice((54, 66)))
            for _ in range(4):
                stream.add_record(rng.randrange(1, 1500))
            streams.append(stream)
            sc.send(stream.install(0))
    queues = []
    for stream in streams:
        sizes = stream.cuts(limit=MAX_PAYLOAD[stream.header_bytes])
        points = []
        for start, end in sizes:
            points.append(rng.randrange(start, end))
        queue = [(stream, s, e) for s, e in stream.cuts(points)][:8]
        for i in range(len(queue) - 1, 0, -3):
            queue.insert(i, stream.ack(queue[i - 1][2]))
        queues.append(queue)
    queues.append([foreign_packet(rng, rng.randrange(1, 1515)) for _ in range(16)])
    send_offload(sc, interleave(rng, queues))


RESET_PAYLOAD = 300


def run_reset(sc):
    rng = sc.rng

    def epoch_flows(slots):
        streams = []
        for slice_index, slot in slots:
            stream = TlsStream(rng, (slice_index << 6) | slot, aes256=rng.random() < 0.5, tls13=rng.random() < 0.5)
            for _ in range(8):
                stream.add_record(rng.randrange(100, 1500))
            streams.append(stream)
        return streams

    first = epoch_flows([(0, 1), (0, 2), (1, 1), (2, 5)])
    for stream in first:
        sc.send(stream.install(0))
    items = interleave(rng, [[(s, a, b) for a, b in s.cuts(limit=RESET_PAYLOAD)[:6]] for s in first]
                       + [[foreign_packet(rng, 200) for _ in range(6)]])
    send_offload(sc, items)

    # reset in mid-traffic; the first packet after it is a segment of a flow that no longer exists
    send_offload(sc, [(s, *s.cuts(limit=RESET_PAYLOAD)[6]) for s in (first[0], first[2])])
    sc.reset()
    out = sc.send(first[1].segment(*first[1].cuts(limit=RESET_PAYLOAD)[6]))
    require(out.status.kind == model.KIND_PASS and out.epoch == 1, "reset: slot must be cleared")

    second = epoch_flows([(0, 1), (0, 3), (3, 1)])
    for stream in second:
        sc.send(stream.install(0))
    send_offload(sc, interleave(rng, [[(s, a, b) for a, b in s.cuts(limit=RESET_PAYLOAD)[:5]] for s in second]))

    # reset with an install as the first packet after it
    send_offload(sc, [(second[0], *second[0].cuts(limit=RESET_PAYLOAD)[5])])
    sc.reset()
    third = epoch_flows([(0, 1), (5, 2)])
    for stream in third:
        sc.send(stream.install(0))
    send_offload(sc, interleave(rng, [[(s, a, b) for a, b in s.cuts(limit=RESET_PAYLOAD)[:5]] for s in third]
                                + [[foreign_packet(rng, 64) for _ in range(5)]]))


def run_jumbo(sc):
    rng = sc.rng
    j1 = TlsStream(rng, (0 << 6) | 2, aes256=False, tls13=False, header_bytes=66)
    j2 = TlsStream(rng, (3 << 6) | 4, aes256=False, tls13=True, header_bytes=54)
    for stream in (j1, j2):
        for _ in range(4):
            stream.add_record(rng.choice((16384, 9000, 3000, 700)))
    sc.send(j1.install(0))
    sc.send(j2.install(0))
    sc.send(foreign_packet(rng, 9014))
    send_offload(sc, [(j2, 0, 9014 - 54)])
    sc.send(foreign_packet(rng, 64))
    sc.send(j1.ack(0))
    sc.send(foreign_packet(rng, 9014, flow_valid=True, flow_index=(0 << 6) | 30))
    sc.send(foreign_packet(rng, 16383))
    sc.send(foreign_packet(rng, 60))

    # longest packet of a resident flow, then a long packet that ends before its payload does
    big = (0, 16383 - 66)
    send_offload(sc, [(j1, *big)])
    out = sc.send(j1.segment(big[1], big[1] + 8948, truncate=2500))
    require(out.status.seq_mismatch and out.decrypted_bytes > 0 and out.status.state == model.SEARCH,
            "jumbo: malformed long packet")

    # A flow in search takes no candidate from a packet longer than the ingress
    # buffer: the jumbo frame holds true headers at 3,029, 8,000 and 9,100, and
    # the flow finds the next one in the first short segment after it.
    j3 = TlsStream(rng, (0 << 6) | 4, aes256=False, tls13=False, header_bytes=66)
    j3.add_record(3000)
    j3.add_record(8000 - j3.records[-1].end - 29)
    j3.add_record(9100 - j3.records[-1].end - 29)
    jumbo_end = 2896 + 8948
    j3.add_record(jumbo_end + 200 - j3.records[-1].end - 29)
    for _ in range(10):
        j3.add_record(rng.randrange(300, 800))
    sc.send(j3.install(0))
    segments = [(0, 600), (600, 2896), (2896, jumbo_end)]
    segments += [(s, t) for s, t in j3.cuts([jumbo_end], limit=600) if s >= jumbo_end]
    run_scripts(sc, [FlowScript(sc, j3, segments, ["seg", "skip", "seg", "until_request", "answer", "rest"])])
    require(sc.notes("long_no_candidates"), "jumbo: long packet in search")
    require(not any(n[0] == "taken" and n[2] > 2048 for n in sc.notes("taken")), "jumbo: candidate from a long packet")
    sc.send(foreign_packet(rng, 64))

    # 64 beats may still carry candidates, 65 beats may not
    for length, slot in ((2048, 5), (2049, 6)):
        stream = TlsStream(rng, slot, aes256=False, tls13=True, header_bytes=54)
        for size in (300, 1000, 3000):
            stream.add_record(size)
        sc.send(stream.install(0))
        sc.send(stream.segment(0, 100))
        sc.send(stream.segment(150, 200))
        out = sc.send(stream.segment(200, 200 + length - 54))
        require(len(out.data) == length, "jumbo: boundary packet length")
        taken = [n for n in out.notes if n[0] == "taken"]
        require(bool(taken) == (length == 2048), "jumbo: candidate rule at %d bytes" % length)
    sc.send(foreign_packet(rng, 64))


# Corner cases on slice 0, after the smoke traffic, in slots that it leaves free
CORNER_SLOT = 48
CORNER_CARRIES = [0xFFFE, 0xFFFF_FFFE, 0xFFFF_FFFF_FFFE, (1 << 64) - 2]
CORNER_COMMAND_BYTES = 2600
CORNER_BURSTS = 6
CORNER_PASS_SLOT = 40


def split_bad_header(stream, confirmed):
    """Record, then a header that fails the check (version 0x0302).

    A plausible candidate after it starts a confirm, which ends at a header
    that passes or fails the check. Returns the offset of the bad header.
    """
    stream.add_record(150)
    header_at = len(stream.wire)
    stream.add_bytes(bytes([23, 3, 2, 0, 40]) + bytes(7))
    stream.add_bytes(fake_header(23, 40) + bytes(40))
    if confirmed:
        stream.add_bytes(fake_header(23, 50) + bytes(50))
    else:
        stream.add_bytes(bytes([0x99, 3, 3, 0, 50]) + bytes(60))
    return header_at


def run_corners(sc):
    run_smoke(sc)
    rng = sc.rng

    # more than 15 tags in one segment: one-byte TLS 1.3 records, and TLS 1.2
    # records without ciphertext, whose 29-byte stride puts headers at every
    # byte of an entry
    short13 = TlsStream(rng, CORNER_SLOT + 1, aes256=False, tls13=True, header_bytes=54)
    short12 = TlsStream(rng, CORNER_SLOT + 2, aes256=True, tls13=False, header_bytes=66)
    for _ in range(18):
        short13.add_record(1)
    for _ in range(20):
        short12.add_record(0)
    short13.add_record(300)
    short12.add_record(300)
    for stream in (short13, short12):
        sc.send(stream.install(0))
        start, end = stream.cuts()[0]
        out = sc.send(stream.segment(start, end))
        sc.expect_decrypted(stream, start, end, out)
        require(len(stream.records) == out.status.tags_checked > 15 and (out.status_word >> 18) & 15 == 15,
                "corners: tag count must saturate")

    # record numbers that carry into every 16-bit part and wrap
    for i, number in enumerate(CORNER_CARRIES):
        stream = TlsStream(rng, CORNER_SLOT + 3 + i, aes256=i % 2 == 1, tls13=i % 2 == 0, header_bytes=54,
                           first_number=number)
        for _ in range(4):
            stream.add_record(rng.randrange(40, 120))
        sc.send(stream.install(0))
        send_offload(sc, [(stream, s, e) for s, e in stream.cuts(limit=200)])

    # commands longer than the ingress buffer, which the slice starts before their end
    long_flow = TlsStream(rng, CORNER_SLOT + 7, aes256=True, tls13=True, header_bytes=66)
    for _ in range(3):
        long_flow.add_record(rng.randrange(200, 600))
    out = sc.send(long_flow.install(0, extra=rng.randbytes(CORNER_COMMAND_BYTES - 80)))
    require(out.status.kind == model.KIND_INSTALL, "corners: long install")
    send_offload(sc, [(long_flow, s, e) for s, e in long_flow.cuts()])
    out = sc.send(command_packet(model.OPCODE_ANSWER, long_flow.index, long_flow.seq(0), 1, rng,
                                 length=CORNER_COMMAND_BYTES))
    require(out.status.kind == model.KIND_STALE, "corners: long stale answer")
    out = sc.send(config_packet(bytes([9, 0, long_flow.index, 0]) + rng.randbytes(CORNER_COMMAND_BYTES - 4), rng))
    require(out.status.kind == model.KIND_REJECT, "corners: long rejected command")
    out = sc.send(command_packet(model.OPCODE_EVICT, long_flow.index, long_flow.seq(len(long_flow.wire)), 0, rng,
                                 length=CORNER_COMMAND_BYTES))
    require(out.status.kind == model.KIND_EVICT, "corners: long evict")

    # bursts that fill the egress buffer while the output is slow, so that the
    # completion behind each one can find no room
    for _ in range(CORNER_BURSTS):
        for _ in range(3):
            sc.send(foreign_packet(rng, 1500, flow_valid=True, flow_index=CORNER_PASS_SLOT))
        out = sc.send(command_packet(model.OPCODE_EVICT, CORNER_PASS_SLOT, rng.getrandbits(32), 0, rng))
        require(out.status.kind == model.KIND_EVICT and out.slice_index == 0, "corners: evict behind a burst")

    # headers that fail the check in offload: inside a segment, and split across two
    inside = TlsStream(rng, CORNER_SLOT + 8, aes256=False, tls13=False, header_bytes=54)
    inside.add_record(200)
    inside.add_bytes(fake_header(23, 10) + rng.randbytes(100))
    sc.send(inside.install(0))
    out = sc.send(inside.segment(0, len(inside.wire)))
    require(("offload_header_bad", 229) in out.notes and out.status.state == model.SEARCH,
            "corners: bad header in offload")
    split = TlsStream(rng, CORNER_SLOT + 9, aes256=True, tls13=True, header_bytes=66)
    header_at = split_bad_header(split, False)
    sc.send(split.install(0))
    send_offload(sc, [(split, 0, header_at + 2)])
    out = sc.send(split.segment(header_at + 2, len(split.wire)))
    require(("offload_header_bad", -2) in out.notes and ("confirm_failed", 55) in out.notes
            and out.status.state == model.SEARCH, "corners: split bad header and failed confirm")
    sc.send(foreign_packet(rng, 64))
    run_header_wrap(sc, CORNER_SLOT + 10)


def run_header_wrap(sc, slot=9):
    """A header that fails the check after four of its bytes came in the previous
    segment, in a segment whose payload starts at byte 1: the search restarts
    at the start of the payload, takes the candidate behind the header and
    confirms it."""
    rng = sc.rng
    stream = TlsStream(rng, slot, aes256=True, tls13=True, header_bytes=66)
    header_at = split_bad_header(stream, True)
    sc.send(stream.install(0))
    send_offload(sc, [(stream, 0, header_at + 4)])
    out = sc.send(offset_segment(stream, header_at + 4, len(stream.wire), bytes(1)))
    require(("offload_header_bad", -4) in out.notes and out.status.resync_request
            and out.status.sequence == stream.seq(header_at + 12), "header_wrap: request after a split header")
    sc.send(foreign_packet(rng, 64))


RUNS = {
    "smoke": (1, run_smoke),
    "workload_aes128": (2, lambda sc: run_workload(sc, False, 34)),
    "workload_aes256": (3, lambda sc: run_workload(sc, True, 24)),
    "small_packets": (4, run_small_packets),
    "splits": (5, run_splits),
    "resync": (6, run_resync),
    "config": (7, run_config),
    "bursts": (8, run_bursts),
    "ready_random": (9, run_ready_random),
    "reset": (10, run_reset),
    "jumbo": (11, run_jumbo),
    "corners": (1, run_corners),
    "header_wrap": (12, run_header_wrap),
}


# vector files

def data_beats(data):
    for i in range(0, len(data), 32):
        chunk = data[i:i + 32]
        yield int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, i + 32 >= len(data)


def engine_input_words(outputs):
    for out in outputs:
        packet = out.source
        first = True
        for data, keep, last in data_beats(packet.data):
            word = data | (keep << 256) | (int(last) << 288)
            if first:
                word |= (packet.tuser() << 289) | (int(packet.reset_before) << 356) | (packet.start_cycle << 360)
            first = False
            yield word


def output_words(out, epoch):
    for data, keep, last in data_beats(out.data):
        word = data | (keep << 256) | (int(last) << 288) | (epoch << 369)
        if last:
            word |= (out.status_word << 289) | (out.decrypted_bytes << 353)
        yield word


def slice_traffic(outputs, slice_index):
    """Packets of one slice with the slice's own reset flags and epochs."""
    chosen = []
    epoch = 0
    slice_epoch = 0
    reset_due = False
    for out in outputs:
        if out.epoch != epoch:
            epoch = out.epoch
            reset_due = True
        if out.slice_index != slice_index:
            continue
        if reset_due:
            slice_epoch += 1
        chosen.append((out, reset_due, slice_epoch))
        reset_due = False
    return chosen


def slice_input_words(traffic):
    for out, reset_before, _ in traffic:
        packet = out.source
        first = True
        require(packet.start_cycle < SLICE_START_LIMIT, "start cycle too large for the slice vectors")
        for data, keep, last in data_beats(packet.data):
            word = data | (keep << 256) | (int(first) << 288) | (int(last) << 289)
            if first:
                word |= (out.descriptor.word() << 290) | (int(reset_before) << 493) | (packet.start_cycle << 494)
            if last:
                word |= out.tail.word() << 358
            first = False
            yield word


def write_hex(path, words, digits):
    words = list(words)
    limit = 1 << (4 * digits)
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            require(0 <= word < limit, "word too wide for %s" % path)
            handle.write("%0*x\n" % (digits, word))
    return len(words)


def generate(name, out_dir):
    seed, body = RUNS[name]
    began = time.time()
    sc = Scenario(name, seed)
    body(sc)
    outputs = sc.outputs
    sizes = {}
    sizes["in"] = write_hex(os.path.join(out_dir, name + ".in.hex"), engine_input_words(outputs), 96)
    sizes["out"] = write_hex(os.path.join(out_dir, name + ".out.hex"),
                             (w for out in outputs for w in output_words(out, out.epoch)), 96)
    traffic = slice_traffic(outputs, 0)
    sizes["slice_in"] = write_hex(os.path.join(out_dir, "slice_" + name + ".in.hex"), slice_input_words(traffic), 128)
    sizes["slice_out"] = write_hex(os.path.join(out_dir, "slice_" + name + ".out.hex"),
                                   (w for out, _, epoch in traffic for w in output_words(out, epoch)), 96)
    kinds = [0] * 7
    for out in outputs:
        kinds[out.status.kind] += 1
    summary = {
        "packets": len(outputs),
        "slice_packets": len(traffic),
        "kinds": kinds,
        "decrypted_bytes": sum(out.decrypted_bytes for out in outputs),
        "tags": sum(out.status.tags_checked for out in outputs),
        "auth_fail": sum(out.status.auth_fail for out in outputs),
        "requests": sum(out.status.resync_request for out in outputs),
        "resumes": sum(out.status.resume for out in outputs),
        "epochs": outputs[-1].epoch + 1,
        "seconds": round(time.time() - began, 2),
    }
    return name, sizes, summary, getattr(sc, "ceiling", [])


def describe(number, out):
    packet = out.source
    status = out.status
    flags = "".join(letter for letter, value in (("D", status.decrypted), ("M", status.seq_mismatch),
                                                  ("A", status.auth_fail), ("R", status.resync_request),
                                                  ("S", status.resume)) if value)
    notes = " ".join(":".join(str(part) for part in note) for note in out.notes)
    return ("%5d e%d s%d %-4s idx %3d seq %08x len %5d pay %5d | kind %d %-7s tags %d %-3s seq %08x dec %5d %s" % (
        number, out.epoch, out.slice_index, "cfg" if packet.cfg else ("res" if packet.flow_valid else "-"),
        status.flow_index, packet.tcp_seq, len(packet.data), packet.payload_length, status.kind,
        model.STATE_NAMES[status.state], status.tags_checked, flags, status.sequence, out.decrypted_bytes, notes))


def trace(name):
    seed, body = RUNS[name]
    sc = Scenario(name, seed)
    try:
        body(sc)
    finally:
        for number, out in enumerate(sc.outputs):
            print(describe(number, out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/vectors", help="output directory")
    parser.add_argument("--runs", nargs="*", default=list(RUNS), help="runs to write (default: all)")
    parser.add_argument("--jobs", type=int, default=4, help="parallel processes")
    parser.add_argument("--trace", metavar="RUN", help="print one line per packet of a run and write nothing")
    args = parser.parse_args()
    if args.trace:
        trace(args.trace)
        return 0
    unknown = [name for name in args.runs if name not in RUNS]
    if unknown:
        parser.error("unknown run: " + ", ".join(unknown))
    os.makedirs(args.out, exist_ok=True)
    failed = False
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(name, pool.submit(generate, name, args.out)) for name in args.runs]
        for name, future in futures:
            try:
                _, sizes, summary, ceiling = future.result()
            except Exception as error:
                print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
                failed = True
                continue
            print("%-16s in %6d out %6d slice_in %5d slice_out %5d  %s" % (
                name, sizes["in"], sizes["out"], sizes["slice_in"], sizes["slice_out"],
                " ".join("%s=%s" % item for item in summary.items())))
            for line in ceiling:
                print("%-16s ceiling: %s" % ("", line))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
