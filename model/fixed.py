"""Fixed-point helpers shared by the reference model."""


def round_shift(x, n):
    """x * 2^-n, rounded half to even."""
    if n <= 0:
        return x << (-n)
    q = x >> n
    r = x - (q << n)
    half = 1 << (n - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat(x, bits):
    """Signed saturation to a two's complement field of the given width."""
    hi = (1 << (bits - 1)) - 1
    lo = -(1 << (bits - 1))
    return hi if x > hi else lo if x < lo else x


def usat(x, bits):
    """Unsigned saturation to the given width."""
    hi = (1 << bits) - 1
    return hi if x > hi else 0 if x < 0 else x


def round_sat(x, n, bits):
    """Round half to even by n bits, then saturate to a signed field."""
    return sat(round_shift(x, n), bits)


def to_signed(x, bits):
    """Read the low bits of x as a two's complement number."""
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def to_field(x, bits):
    """Two's complement encoding of x in the given width."""
    return x & ((1 << bits) - 1)
