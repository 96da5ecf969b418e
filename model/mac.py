import aes

WORD_MASK = (1 << 64) - 1
ADDRESS_MASK = (1 << 34) - 1

# bit i of a word is the coefficient of x^i, with no bit reflection
POLYNOMIAL = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 64:
            a ^= POLYNOMIAL
    return product


def power(h, exponent):
    result = 1
    for _ in range(exponent):
        result = multiply(result, h)
    return result


def hash_horner(words, h):
    accumulator = 0
    for word in words:
        accumulator = multiply(accumulator ^ word, h)
    return accumulator


def hash_chains(words, h):
    h_squared = multiply(h, h)
    even = 0
    odd = 0
    for i in range(0, 8, 2):
        even = multiply(even ^ words[i], h_squared)
    for i in range(1, 7, 2):
        odd = multiply(odd ^ words[i], h_squared)

    # the odd chain ends with a multiply by H, not H^2
    odd = multiply(odd ^ words[7], h)
    return even, odd


def hash_split(words, h):
    even, odd = hash_chains(words, h)
    return even ^ odd


def pad_block(key_id, address):
    return ((key_id & 0xFF) << 120) | (address & ADDRESS_MASK)


def pad(mac_key, key_id, address):
    return aes.encrypt(mac_key, pad_block(key_id, address)) & WORD_MASK


def mac(words, h, line_pad):
    return hash_horner(words, h) ^ line_pad
