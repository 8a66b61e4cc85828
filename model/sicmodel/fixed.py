def rne(value, shift):
    """Divide an integer by 2**shift, rounding half to even (shift may be 0 or negative)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    """Saturate to a signed two's complement range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def narrow(value, shift, bits):
    return sat(rne(value, shift), bits)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value
