# ----------------------------------------------------------------------------
# fixed.py
# Rounding, saturation and complex word packing
# ----------------------------------------------------------------------------


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if value > high:
        return high
    if value < low:
        return low
    return value


def to_signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        return word - (1 << bits)
    return word


def split_complex(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


def join_complex(real, imag, bits):
    mask = (1 << bits) - 1
    return (real & mask) | ((imag & mask) << bits)
