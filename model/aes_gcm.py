"""AES-128/256, GHASH and GCM for the reference model (FIPS 197, SP 800-38D)."""

import struct

MASK128 = (1 << 128) - 1


# S-box from the multiplicative inverse and the affine map

def _rotl8(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def _make_sbox():
    sbox = [0] * 256
    p = 1
    q = 1
    while True:
        p = p ^ ((p << 1) & 0xFF) ^ (0x1B if p & 0x80 else 0)
        q ^= q << 1
        q ^= q << 2
        q ^= q << 4
        q &= 0xFF
        if q & 0x80:
            q ^= 0x09
        sbox[p] = q ^ _rotl8(q, 1) ^ _rotl8(q, 2) ^ _rotl8(q, 3) ^ _rotl8(q, 4) ^ 0x63
        if p == 1:
            break
    sbox[0] = 0x63
    return sbox


def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


SBOX = _make_sbox()

# round tables: SubBytes, ShiftRows column pick and MixColumns in one lookup
TE0 = []
for _s in SBOX:
    _s2 = _xtime(_s)
    TE0.append((_s2 << 24) | (_s << 16) | (_s << 8) | (_s2 ^ _s))
TE1 = [((t >> 8) | (t << 24)) & 0xFFFFFFFF for t in TE0]
TE2 = [((t >> 16) | (t << 16)) & 0xFFFFFFFF for t in TE0]
TE3 = [((t >> 24) | (t << 8)) & 0xFFFFFFFF for t in TE0]
SB0 = [s << 24 for s in SBOX]
SB1 = [s << 16 for s in SBOX]
SB2 = [s << 8 for s in SBOX]
SB3 = SBOX


def _sub_word(word):
    return (SBOX[word >> 24] << 24) | (SBOX[(word >> 16) & 255] << 16) | (SBOX[(word >> 8) & 255] << 8) | SBOX[word & 255]


class Aes:
    """AES block cipher with a 16- or 32-byte key."""

    def __init__(self, key):
        key = bytes(key)
        if len(key) not in (16, 32):
            raise ValueError("AES key must be 16 or 32 bytes")
        nk = len(key) // 4
        self.rounds = nk + 6
        words = list(struct.unpack(">%dI" % nk, key))
        rcon = 1
        for i in range(nk, 4 * (self.rounds + 1)):
            temp = words[i - 1]
            if i % nk == 0:
                temp = _sub_word(((temp << 8) | (temp >> 24)) & 0xFFFFFFFF) ^ (rcon << 24)
                rcon = _xtime(rcon)
            elif nk == 8 and i % nk == 4:
                temp = _sub_word(temp)
            words.append(words[i - nk] ^ temp)
        self.round_keys = words

    def encrypt_int(self, block):
        """Encrypt a block given as a 128-bit big-endian integer."""
        rk = self.round_keys
        s0 = ((block >> 96) & 0xFFFFFFFF) ^ rk[0]
        s1 = ((block >> 64) & 0xFFFFFFFF) ^ rk[1]
        s2 = ((block >> 32) & 0xFFFFFFFF) ^ rk[2]
        s3 = (block & 0xFFFFFFFF) ^ rk[3]
        k = 4
        for _ in range(self.rounds - 1):
            t0 = TE0[s0 >> 24] ^ TE1[(s1 >> 16) & 255] ^ TE2[(s2 >> 8) & 255] ^ TE3[s3 & 255] ^ rk[k]
            t1 = TE0[s1 >> 24] ^ TE1[(s2 >> 16) & 255] ^ TE2[(s3 >> 8) & 255] ^ TE3[s0 & 255] ^ rk[k + 1]
            t2 = TE0[s2 >> 24] ^ TE1[(s3 >> 16) & 255] ^ TE2[(s0 >> 8) & 255] ^ TE3[s1 & 255] ^ rk[k + 2]
            t3 = TE0[s3 >> 24] ^ TE1[(s0 >> 16) & 255] ^ TE2[(s1 >> 8) & 255] ^ TE3[s2 & 255] ^ rk[k + 3]
            s0, s1, s2, s3 = t0, t1, t2, t3
            k += 4
        r0 = SB0[s0 >> 24] ^ SB1[(s1 >> 16) & 255] ^ SB2[(s2 >> 8) & 255] ^ SB3[s3 & 255] ^ rk[k]
        r1 = SB0[s1 >> 24] ^ SB1[(s2 >> 16) & 255] ^ SB2[(s3 >> 8) & 255] ^ SB3[s0 & 255] ^ rk[k + 1]
        r2 = SB0[s2 >> 24] ^ SB1[(s3 >> 16) & 255] ^ SB2[(s0 >> 8) & 255] ^ SB3[s1 & 255] ^ rk[k + 2]
        r3 = SB0[s3 >> 24] ^ SB1[(s0 >> 16) & 255] ^ SB2[(s1 >> 8) & 255] ^ SB3[s2 & 255] ^ rk[k + 3]
        return (r0 << 96) | (r1 << 64) | (r2 << 32) | r3

    def encrypt_block(self, block):
        return self.encrypt_int(int.from_bytes(block, "big")).to_bytes(16, "big")


# GHASH works on bit-reflected integers: bit i holds the coefficient of x^i,
# so the field product is a carry-less multiply and a shift-based reduction.

_REVERSE8 = bytes(int("{:08b}".format(i)[::-1], 2) for i in range(256))


def block_to_poly(block):
    return int.from_bytes(bytes(block).translate(_REVERSE8), "little")


def poly_to_block(value):
    return value.to_bytes(16, "little").translate(_REVERSE8)


def _reduce(product):
    high = product >> 128
    product = (product & MASK128) ^ high ^ (high << 1) ^ (high << 2) ^ (high << 7)
    high = product >> 128
    return (product & MASK128) ^ high ^ (high << 1) ^ (high << 2) ^ (high << 7)


class GhashKey:
    """Multiplier by a fixed hash subkey H, eight bits at a time."""

    def __init__(self, h):
        poly = block_to_poly(h)
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ (poly << (low.bit_length() - 1))
        self.table = table

    def multiply(self, x):
        table = self.table
        product = 0
        shift = 0
        while x:
            product ^= table[x & 255] << shift
            x >>= 8
            shift += 8
        return _reduce(product)


def gf_multiply(x_block, y_block):
    """Field product of two 16-byte blocks, written straight from SP 800-38D."""
    x = int.from_bytes(x_block, "big")
    v = int.from_bytes(y_block, "big")
    z = 0
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            z ^= v
        if v & 1:
            v = (v >> 1) ^ (0xE1 << 120)
        else:
            v >>= 1
    return z.to_bytes(16, "big")


class Ghash:
    """Incremental GHASH over AAD and ciphertext, with zero padding of each part."""

    def __init__(self, key):
        self.key = key
        self.state = 0
        self.pending = bytearray()
        self.aad_bytes = 0
        self.text_bytes = 0

    def _absorb(self, data):
        multiply = self.key.multiply
        state = self.state
        for i in range(0, len(data), 16):
            state = multiply(state ^ block_to_poly(data[i:i + 16]))
        self.state = state

    def _flush(self):
        if self.pending:
            self._absorb(bytes(self.pending) + bytes(16 - len(self.pending)))
            self.pending = bytearray()

    def update_aad(self, aad):
        self._absorb(aad[:len(aad) - len(aad) % 16])
        self.pending += aad[len(aad) - len(aad) % 16:]
        self.aad_bytes += len(aad)
        self._flush()

    def update_text(self, data):
        self.text_bytes += len(data)
        if self.pending:
            take = min(16 - len(self.pending), len(data))
            self.pending += data[:take]
            data = data[take:]
            if len(self.pending) < 16:
                return
            self._absorb(bytes(self.pending))
            self.pending = bytearray()
        whole = len(data) - len(data) % 16
        self._absorb(data[:whole])
        self.pending += data[whole:]

    def digest(self):
        self._flush()
        lengths = ((self.aad_bytes * 8) << 64) | (self.text_bytes * 8)
        self._absorb(lengths.to_bytes(16, "big"))
        return poly_to_block(self.state)


class GcmStream:
    """GCM with a 96-bit nonce, fed in pieces of any size.

    decrypt=True hashes the input (ciphertext), decrypt=False the output.
    """

    def __init__(self, cipher, ghash_key, nonce, aad, decrypt):
        if len(nonce) != 12:
            raise ValueError("nonce must be 12 bytes")
        self.cipher = cipher
        self.prefix = int.from_bytes(nonce, "big") << 32
        self.counter = 2
        self.keystream = b""
        self.ghash = Ghash(ghash_key)
        self.ghash.update_aad(bytes(aad))
        self.decrypt = decrypt

    def _next_keystream(self, count):
        blocks = []
        encrypt = self.cipher.encrypt_int
        while count > 0:
            blocks.append(encrypt(self.prefix | self.counter).to_bytes(16, "big"))
            self.counter = (self.counter + 1) & 0xFFFFFFFF
            count -= 16
        return b"".join(blocks)

    def process(self, data):
        data = bytes(data)
        need = len(data) - len(self.keystream)
        if need > 0:
            self.keystream += self._next_keystream(need)
        stream = self.keystream[:len(data)]
        self.keystream = self.keystream[len(data):]
        result = (int.from_bytes(data, "big") ^ int.from_bytes(stream, "big")).to_bytes(len(data), "big")
        self.ghash.update_text(data if self.decrypt else result)
        return result

    def tag(self):
        mask = self.cipher.encrypt_int(self.prefix | 1)
        return (int.from_bytes(self.ghash.digest(), "big") ^ mask).to_bytes(16, "big")


def hash_subkey(key):
    return Aes(key).encrypt_block(bytes(16))


def gcm_encrypt(key, nonce, aad, plaintext):
    cipher = Aes(key)
    stream = GcmStream(cipher, GhashKey(cipher.encrypt_block(bytes(16))), nonce, aad, decrypt=False)
    ciphertext = stream.process(plaintext)
    return ciphertext, stream.tag()


def gcm_decrypt(key, nonce, aad, ciphertext, tag):
    """Returns (plaintext, tag_ok)."""
    cipher = Aes(key)
    stream = GcmStream(cipher, GhashKey(cipher.encrypt_block(bytes(16))), nonce, aad, decrypt=True)
    plaintext = stream.process(ciphertext)
    return plaintext, stream.tag() == bytes(tag)
