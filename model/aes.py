def _xtime(byte):
    byte <<= 1
    if byte & 0x100:
        byte ^= 0x11B
    return byte


def _gf8_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = _xtime(a)
        b >>= 1
    return product


def _rotate_left(byte, count):
    return ((byte << count) | (byte >> (8 - count))) & 0xFF


def _build_sbox():
    table = []
    for x in range(256):
        inverse = 0
        if x:
            inverse = next(y for y in range(1, 256) if _gf8_multiply(x, y) == 1)
        value = 0x63 ^ inverse
        for count in range(1, 5):
            value ^= _rotate_left(inverse, count)
        table.append(value)
    return table


SBOX = _build_sbox()


# A 128-bit value is the byte string in[0..15] with in[0] in bits 127:120,
# which is how FIPS-197 writes its example vectors.
def to_bytes(value):
    return list(value.to_bytes(16, "big"))


def from_bytes(data):
    return int.from_bytes(bytes(data), "big")


def expand_key(key):
    words = [to_bytes(key)[4 * i:4 * i + 4] for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= round_constant
            round_constant = _xtime(round_constant)
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def _shift_rows(state):
    return [state[(r + 4 * (c + r)) % 16] for c in range(4) for r in range(4)]


def _mix_columns(state):
    mixed = []
    for c in range(4):
        a0, a1, a2, a3 = state[4 * c:4 * c + 4]
        mixed += [
            _xtime(a0) ^ _xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ _xtime(a1) ^ _xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ _xtime(a2) ^ _xtime(a3) ^ a3,
            _xtime(a0) ^ a0 ^ a1 ^ a2 ^ _xtime(a3),
        ]
    return mixed


def encrypt(key, block):
    round_keys = expand_key(key)
    state = [a ^ b for a, b in zip(to_bytes(block), round_keys[0])]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if round_index < 10:
            state = _mix_columns(state)
        state = [a ^ b for a, b in zip(state, round_keys[round_index])]
    return from_bytes(state)
