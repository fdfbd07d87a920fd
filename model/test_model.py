#!/usr/bin/env python3
"""Self-test of the AES-GCM code, the reference model and the vector files."""

import argparse
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cryptography.hazmat.primitives.ciphers.aead import AESGCM  # noqa: E402

import aes_gcm  # noqa: E402
import gen_vectors  # noqa: E402
import tlsrx_model as model  # noqa: E402
from tlsrx_model import Engine, InputPacket, Slice, Descriptor, Tail  # noqa: E402

FAULT = {"tag": False}


class CheckFailed(Exception):
    pass


def check(condition, message):
    if not condition:
        raise CheckFailed(message)


# block cipher and GCM

def test_aes_known_answers():
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    key128 = bytes(range(16))
    key256 = bytes(range(32))
    check(aes_gcm.Aes(key128).encrypt_block(plaintext).hex() == "69c4e0d86a7b0430d8cdb78070b4c55a", "FIPS 197 C.1")
    check(aes_gcm.Aes(key256).encrypt_block(plaintext).hex() == "8ea2b7ca516745bfeafc49904b496089", "FIPS 197 C.3")


def test_field_multiply():
    rng = random.Random(11)
    for _ in range(200):
        x = rng.randbytes(16)
        y = rng.randbytes(16)
        fast = aes_gcm.poly_to_block(aes_gcm.GhashKey(y).multiply(aes_gcm.block_to_poly(x)))
        check(fast == aes_gcm.gf_multiply(x, y), "table multiply differs from the bitwise one")


def tls_nonce_and_aad(rng, tls13, iv, number, plain_length, record_type=23):
    if tls13:
        length = plain_length + 16
        nonce = bytes(a ^ b for a, b in zip(iv, bytes(4) + number.to_bytes(8, "big")))
        aad = bytes([record_type, 3, 3, length >> 8, length & 255])
        return nonce, aad, b""
    explicit = rng.randbytes(8)
    nonce = iv[:4] + explicit
    aad = number.to_bytes(8, "big") + bytes([record_type, 3, 3]) + plain_length.to_bytes(2, "big")
    return nonce, aad, explicit


def test_gcm_against_cryptography():
    rng = random.Random(12)
    for key_length in (16, 32):
        for tls13 in (False, True):
            for plain_length in (0, 1, 15, 16, 17, 255, 1448, 4099):
                if tls13 and plain_length == 0:
                    continue
                key = rng.randbytes(key_length)
                iv = rng.randbytes(12)
                number = rng.getrandbits(64)
                nonce, aad, _ = tls_nonce_and_aad(rng, tls13, iv, number, plain_length)
                plaintext = rng.randbytes(plain_length)
                ciphertext, tag = aes_gcm.gcm_encrypt(key, nonce, aad, plaintext)
                expected = AESGCM(key).encrypt(nonce, plaintext, aad)
                if FAULT["tag"]:
                    tag = bytes([tag[0] ^ 1]) + tag[1:]
                check(ciphertext + tag == expected, "GCM encrypt, key %d bytes, %s, %d bytes"
                      % (key_length, "TLS 1.3" if tls13 else "TLS 1.2", plain_length))
                recovered, good = aes_gcm.gcm_decrypt(key, nonce, aad, ciphertext, tag)
                check(good and recovered == plaintext, "GCM decrypt")
                broken = bytes([tag[0] ^ 0x80]) + tag[1:]
                check(not aes_gcm.gcm_decrypt(key, nonce, aad, ciphertext, broken)[1], "bad tag accepted")


def test_gcm_stream_pieces():
    rng = random.Random(13)
    key = rng.randbytes(32)
    nonce = rng.randbytes(12)
    aad = rng.randbytes(13)
    plaintext = rng.randbytes(1000)
    expected = AESGCM(key).encrypt(nonce, plaintext, aad)
    cipher = aes_gcm.Aes(key)
    stream = aes_gcm.GcmStream(cipher, aes_gcm.GhashKey(cipher.encrypt_block(bytes(16))), nonce, aad, decrypt=True)
    ciphertext = expected[:-16]
    pieces = []
    position = 0
    while position < len(ciphertext):
        step = rng.randrange(1, 40)
        pieces.append(stream.process(ciphertext[position:position + step]))
        position += step
    check(b"".join(pieces) == plaintext and stream.tag() == expected[-16:], "GCM in pieces")


# end-to-end packets, records built with the cryptography package

class Sender:
    def __init__(self, rng, index, aes256, tls13, first_number=5):
        self.rng = rng
        self.index = index
        self.aes256 = aes256
        self.tls13 = tls13
        self.key = rng.randbytes(32 if aes256 else 16)
        self.iv = rng.randbytes(12)
        self.number = first_number
        self.first_number = first_number
        self.first_seq = rng.getrandbits(32)
        self.wire = bytearray()
        self.plain = bytearray()
        self.starts = {}

    def record(self, plain_length, corrupt=False):
        nonce, aad, explicit = tls_nonce_and_aad(self.rng, self.tls13, self.iv, self.number, plain_length)
        plaintext = self.rng.randbytes(plain_length)
        sealed = bytearray(AESGCM(self.key).encrypt(nonce, plaintext, aad))
        if corrupt:
            sealed[-1] ^= 0x40
        length = len(explicit) + len(sealed)
        header = bytes([23, 3, 3, length >> 8, length & 255])
        self.starts[len(self.wire)] = self.number
        self.wire += header + explicit + sealed
        self.plain += header + explicit + plaintext + sealed[-16:]
        self.number += 1

    def install(self):
        data = bytearray(80)
        data[0] = 1
        data[1] = int(self.aes256) | (int(self.tls13) << 1)
        data[2:4] = self.index.to_bytes(2, "little")
        data[4:8] = self.first_seq.to_bytes(4, "little")
        data[8:16] = self.first_number.to_bytes(8, "little")
        data[16:28] = self.iv
        data[32:32 + len(self.key)] = self.key
        data[64:80] = aes_gcm.Aes(self.key).encrypt_block(bytes(16))
        return InputPacket(bytes(data), cfg=True)

    def answer(self, seq, reject=False):
        data = bytearray(16)
        data[0] = 3
        data[1] = int(reject)
        data[2:4] = self.index.to_bytes(2, "little")
        data[4:8] = seq.to_bytes(4, "little")
        if not reject:
            offset = (seq - self.first_seq) & 0xFFFFFFFF
            data[8:16] = self.starts[offset].to_bytes(8, "little")
        return InputPacket(bytes(data), cfg=True)

    def segment(self, start, end, header=54):
        seq = (self.first_seq + start) & 0xFFFFFFFF
        frame = bytes(header) + bytes(self.wire[start:end])
        frame += bytes(max(0, 60 - len(frame)))
        return InputPacket(frame, flow_valid=True, flow_index=self.index, tcp_seq=seq,
                           payload_offset=header, payload_length=end - start)


def payload(out):
    packet = out.source
    return out.data[packet.payload_offset:packet.payload_offset + packet.payload_length]


def test_end_to_end_offload():
    rng = random.Random(14)
    engine = Engine()
    for aes256 in (False, True):
        for tls13 in (False, True):
            sender = Sender(rng, rng.randrange(model.NUM_SLICES * model.SLOTS_PER_SLICE), aes256, tls13)
            for size in (40, 1, 700, 0 if not tls13 else 2, 2000):
                sender.record(size)
            out = engine.process(sender.install())
            check(out.status.kind == model.KIND_INSTALL and out.data == out.status.word().to_bytes(8, "little"),
                  "install completion")
            cuts = [0, 3, 9, 30, 700, 701, 1460, 2100, len(sender.wire)]
            for start, end in zip(cuts, cuts[1:]):
                out = engine.process(sender.segment(start, end))
                check(payload(out) == bytes(sender.plain[start:end]), "plaintext of [%d,%d)" % (start, end))
                check(out.status.kind == model.KIND_SEGMENT and out.status.state == model.OFFLOAD
                      and not out.status.auth_fail, "segment status")
            check(engine.process(sender.segment(0, 1)).status.seq_mismatch, "an old segment mismatches")


def test_end_to_end_auth_fail():
    rng = random.Random(15)
    engine = Engine()
    sender = Sender(rng, 3, False, False)
    sender.record(100)
    sender.record(100, corrupt=True)
    engine.process(sender.install())
    out = engine.process(sender.segment(0, len(sender.wire)))
    check(out.status.tags_checked == 2 and out.status.auth_fail and out.status.decrypted, "corrupted tag must fail")
    check(payload(out) == bytes(sender.plain), "plaintext is written even when the tag fails")


def test_end_to_end_resync():
    rng = random.Random(16)
    engine = Engine()
    sender = Sender(rng, (2 << 6) | 7, True, True)
    for size in (300, 3000, 400, 500, 600, 700, 800):
        sender.record(size)
    engine.process(sender.install())
    engine.process(sender.segment(0, 1000))
    out = engine.process(sender.segment(2000, 3000))
    check(out.status.seq_mismatch and out.status.state == model.SEARCH, "loss moves the flow to search")
    requests = []
    position = 3000
    while not requests:
        out = engine.process(sender.segment(position, position + 500))
        position += 500
        if out.status.resync_request:
            requests.append(out.status.sequence)
    check(((requests[0] - sender.first_seq) & 0xFFFFFFFF) in sender.starts, "request at a true header")
    out = engine.process(sender.answer(requests[0]))
    check(out.status.kind == model.KIND_ANSWER and out.status.state == model.OFFLOAD, "answer applied")
    out = engine.process(sender.answer(requests[0]))
    check(out.status.kind == model.KIND_STALE, "repeated answer is stale")
    resumed = False
    while position < len(sender.wire):
        end = min(position + 500, len(sender.wire))
        out = engine.process(sender.segment(position, end))
        if out.status.resume:
            resumed = True
            restart = out.status.sequence
            check(position + restart in sender.starts, "resume offset at a header")
            check(payload(out)[restart:] == bytes(sender.plain[position + restart:end]), "plaintext after resume")
        elif resumed:
            check(payload(out) == bytes(sender.plain[position:end]) and not out.status.auth_fail, "offload after resume")
        position = end
    check(resumed, "flow resumed")


def test_end_to_end_reject():
    rng = random.Random(17)
    engine = Engine()
    sender = Sender(rng, (1 << 6) | 4, False, False)
    for size in (300, 2500, 400, 500, 600, 700, 800, 900):
        sender.record(size)
    engine.process(sender.install())
    out = engine.process(sender.answer(sender.first_seq, reject=True))
    check(out.status.kind == model.KIND_STALE and out.status.state == model.OFFLOAD, "reject in offload is stale")
    engine.process(sender.segment(0, 1000))
    position = 2000
    requests = []
    while len(requests) < 2:
        out = engine.process(sender.segment(position, position + 500))
        position += 500
        if not out.status.resync_request:
            continue
        requests.append(out.status.sequence)
        if len(requests) == 1:
            out = engine.process(sender.answer(requests[0] ^ 1, reject=True))
            check(out.status.kind == model.KIND_STALE and out.status.state == model.WAIT,
                  "reject of another sequence is stale")
            out = engine.process(sender.answer(requests[0], reject=True))
            check(out.status.kind == model.KIND_ANSWER and out.status.state == model.SEARCH,
                  "reject sends the flow to search")
            out = engine.process(sender.answer(requests[0], reject=True))
            check(out.status.kind == model.KIND_STALE and out.status.state == model.SEARCH, "second reject is stale")
    out = engine.process(sender.answer(requests[1]))
    check(out.status.kind == model.KIND_ANSWER and out.status.state == model.OFFLOAD, "answer after a reject")
    resumed = False
    while position < len(sender.wire):
        end = min(position + 500, len(sender.wire))
        out = engine.process(sender.segment(position, end))
        resumed = resumed or out.status.resume
        check(not out.status.auth_fail and out.status.state == model.OFFLOAD, "offload after a reject and an answer")
        position = end
    check(resumed and payload(out) == bytes(sender.plain[position - len(payload(out)):position]),
          "flow resumed after a reject")


def test_commands():
    engine = Engine()
    rejected = [bytes([0]) + bytes(15), bytes([2]) + bytes(14), bytes([1]) + bytes(78),
                bytes([2, 0, 0x05, 0x02]) + bytes(12)]
    for data in rejected:
        out = engine.process(InputPacket(data, cfg=True))
        check(out.status.kind == model.KIND_REJECT and out.status.state == model.NO_FLOW, "rejected command")
    out = engine.process(InputPacket(bytes([2, 0, 0x05, 0x01]) + bytes([1, 2, 3, 4]) + bytes(8), cfg=True))
    check(out.status.kind == model.KIND_EVICT and out.status.flow_index == 0x105 and out.status.sequence == 0x04030201,
          "evict of a free slot")
    check(model.unpack_status(int.from_bytes(out.data, "little")) == out.status, "completion carries the status word")
    out = engine.process(InputPacket(bytes(100), flow_valid=False, flow_index=77, payload_offset=54, payload_length=46))
    check(out.status.kind == model.KIND_PASS and out.status.flow_index == 0 and out.data == bytes(100), "pass-through")


# vector files

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    check(count == len(lines) - 1, "%s: count line" % path)
    return [int(line, 16) for line in lines[1:]]


def bytes_of(data, keep):
    length = bin(keep).count("1")
    check(keep == (1 << length) - 1, "keep bits must be contiguous from byte 0")
    return data.to_bytes(32, "little")[:length]


def replay_engine(words):
    packets = []
    current = None
    for word in words:
        data = word & ((1 << 256) - 1)
        keep = (word >> 256) & 0xFFFFFFFF
        last = (word >> 288) & 1
        if current is None:
            user = (word >> 289) & ((1 << 67) - 1)
            current = InputPacket(b"", cfg=bool(user & 1), flow_valid=bool((user >> 1) & 1),
                                  flow_index=(user >> 2) & 0x1FF, tcp_seq=(user >> 11) & 0xFFFFFFFF,
                                  payload_offset=(user >> 43) & 0xFF, payload_length=(user >> 51) & 0xFFFF,
                                  reset_before=bool((word >> 356) & 1), start_cycle=word >> 360)
        current.data += bytes_of(data, keep)
        if last:
            packets.append(current)
            current = None
    check(current is None, "input ends inside a packet")
    return packets


def output_packets(words):
    packets = []
    current = bytearray()
    for word in words:
        current += bytes_of(word & ((1 << 256) - 1), (word >> 256) & 0xFFFFFFFF)
        if (word >> 288) & 1:
            packets.append((bytes(current), (word >> 289) & ((1 << 64) - 1), (word >> 353) & 0xFFFF, (word >> 369) & 63))
            current = bytearray()
    return packets


def test_vector_round_trip():
    with tempfile.TemporaryDirectory() as directory:
        gen_vectors.generate("smoke", directory)
        engine_in = replay_engine(read_hex(os.path.join(directory, "smoke.in.hex")))
        expected = output_packets(read_hex(os.path.join(directory, "smoke.out.hex")))
        engine = Engine()
        got = [(o.data, o.status_word, o.decrypted_bytes, o.epoch) for o in map(engine.process, engine_in)]
        check(got == expected, "engine vectors do not replay")

        slice_model = Slice(0)
        slice_expected = output_packets(read_hex(os.path.join(directory, "slice_smoke.out.hex")))
        slice_got = []
        data = b""
        for word in read_hex(os.path.join(directory, "slice_smoke.in.hex")):
            if (word >> 288) & 1:
                descriptor_word = (word >> 290) & ((1 << 68) - 1)
                descriptor = Descriptor(descriptor_word & 7, (descriptor_word >> 3) & 0x1FF,
                                        (descriptor_word >> 12) & 0xFFFFFFFF, (descriptor_word >> 44) & 0xFF,
                                        descriptor_word >> 52)
                data = b""
            data += bytes_of(word & ((1 << 256) - 1), (word >> 256) & 0xFFFFFFFF)
            if (word >> 289) & 1:
                tail_word = (word >> 358) & ((1 << 135) - 1)
                count = (tail_word >> 16) & 7
                candidates = [(((tail_word >> (19 + 29 * i)) & 0x3FFF), (tail_word >> (33 + 29 * i)) & 0x7FFF)
                              for i in range(count)]
                check((tail_word & 0xFFFF) == len(data), "tail byte count")
                out, status, decrypted, _ = slice_model.process(descriptor, data, Tail(len(data), candidates))
                slice_got.append((out, status.word(), decrypted, 0))
        check(slice_got == slice_expected, "slice vectors do not replay")


TESTS = [
    test_aes_known_answers,
    test_field_multiply,
    test_gcm_against_cryptography,
    test_gcm_stream_pieces,
    test_end_to_end_offload,
    test_end_to_end_auth_fail,
    test_end_to_end_resync,
    test_end_to_end_reject,
    test_commands,
    test_vector_round_trip,
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-tag", action="store_true", help="flip a tag bit before comparing (the test must fail)")
    args = parser.parse_args()
    FAULT["tag"] = args.bad_tag
    failures = 0
    for test in TESTS:
        try:
            test()
            print("PASS", test.__name__)
        except Exception as error:
            failures += 1
            print("FAIL", test.__name__, "-", error)
            if not isinstance(error, CheckFailed):
                traceback.print_exc()
    print("%d of %d tests failed" % (failures, len(TESTS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
