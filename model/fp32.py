"""FP32 reference arithmetic of the interpolator

Values are 32-bit integers holding binary32 encodings. Every operation rounds to nearest even
with an unbounded exponent, flushes a result below 2^-126 to a signed zero, and takes inputs
with a zero exponent field as zeros.
"""

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000


def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0


def zero(sign):
    return sign << 31


def infinity(sign):
    return NEG_INF if sign else POS_INF


def significand(x):
    """Return (integer significand, power of two) of a finite nonzero input."""
    return (fraction_of(x) | 0x800000, exponent_of(x) - 150)


def round_rational(sign, numerator, denominator, power):
    """Round sign * numerator / denominator * 2**power to FP32."""
    if numerator == 0:
        return zero(sign)

    # find t with 2**t <= numerator/denominator < 2**(t+1)
    t = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -t)) < (denominator << max(0, t)):
        t -= 1

    # scale so that the integer part has 24 bits
    shift = t - 23
    scaled_numerator = numerator << max(0, -shift)
    scaled_denominator = denominator << max(0, shift)
    mantissa, remainder = divmod(scaled_numerator, scaled_denominator)

    # round to nearest, ties to even
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        shift += 1

    biased = shift + power + 150
    if biased < 1:
        return zero(sign)
    if biased > 254:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (mantissa - (1 << 23))


def from_int(value):
    """Convert a signed integer exactly held in 51 bits."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    return round_rational(sign, abs(value), 1, 0)


def mul(a, b):
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN
        return infinity(sign)
    if is_zero(a) or is_zero(b):
        return zero(sign)
    ma, ea = significand(a)
    mb, eb = significand(b)
    return round_rational(sign, ma * mb, 1, ea + eb)


def add(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return zero(sign_of(a) & sign_of(b))
    if is_zero(a):
        return b
    if is_zero(b):
        return a
    ma, ea = significand(a)
    mb, eb = significand(b)
    low = min(ea, eb)
    total = (ma << (ea - low)) * (-1 if sign_of(a) else 1) + (mb << (eb - low)) * (-1 if sign_of(b) else 1)
    if total == 0:
        return 0
    return round_rational(1 if total < 0 else 0, abs(total), 1, low)


def sub(a, b):
    if is_nan(b):
        return NAN
    return add(a, b ^ 0x80000000)


def recip(a):
    sign = sign_of(a)
    if is_nan(a):
        return NAN
    if is_inf(a):
        return zero(sign)
    if is_zero(a):
        return infinity(sign)
    ma, ea = significand(a)
    return round_rational(sign, 1, ma, -ea)


def maximum(a, b):
    """Larger of two values that are never negative, NaN if either is NaN."""
    if is_nan(a) or is_nan(b):
        return NAN
    return a if (a & 0x7FFFFFFF) >= (b & 0x7FFFFFFF) else b


def lod(m):
    """Signed 8.8 LOD, log2pl(m)/2, of a value that is never negative."""
    if is_nan(m) or is_inf(m):
        return 0x7FFF
    if is_zero(m):
        return 0x8000
    scaled = (exponent_of(m) - 127) * (1 << 23) + fraction_of(m)
    return ((scaled + (1 << 15)) >> 16) & 0xFFFF
