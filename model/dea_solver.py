"""Bit-accurate model of the solver (dea_solver)."""

OPERAND_MAX = (1 << 23) - 1
WORD_MAX = (1 << 31) - 1

RECIPROCAL_INDEX_BITS = 6
COEFFICIENT_FRACTION = 22
W2_OPERAND_SHIFT = 7


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_word(value):
    return value & 0xFFFFFFFF


def saturate(value, limit):
    return max(-limit, min(limit, value))


def sat24(value):
    return saturate(value, OPERAND_MAX)


def sat32(value):
    return saturate(value, WORD_MAX)


def csat24(value):
    return (sat24(value[0]), sat24(value[1]))


# reciprocal seed table, 1/f at the centre of each interval in Q1.8
RECIPROCAL_TABLE = [round(32768 / (64.5 + index)) for index in range(1 << RECIPROCAL_INDEX_BITS)]


def block_exponent(r11, r22, r33, py):
    merged = 0
    for term in (r11, r22, r33, py):
        if term > 0:
            merged |= term
    return merged.bit_length()


def normalise(term, exponent):
    if exponent >= 23:
        return sat24(term >> (exponent - 23))
    return sat24(term << (23 - exponent))


def denormalise(value, exponent):
    if exponent >= 23:
        return value << (exponent - 23)
    return value >> (23 - exponent)


def reciprocal(pivot):
    """Mantissa m (Q1.22, 1/f) and shift s of a pivot d = f * 2**-s, f in [0.5, 1).

    Two Newton steps from a 64-entry seed table. The pivot must be at least 1.
    """
    shift = 23 - pivot.bit_length()
    fraction = pivot << shift
    seed = RECIPROCAL_TABLE[(fraction >> 16) & 63]
    error0 = (1 << 22) - (fraction >> 10) * seed
    estimate = (seed * error0) >> 15
    error1 = ((1 << 37) - fraction * estimate) >> 12
    mantissa = (estimate << 8) + ((estimate * error1) >> 17)
    return min(mantissa, OPERAND_MAX), shift


def cmul(a, b, conj_a):
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    return (ar * br - ai * bi, ar * bi + ai * br)


def product(a, b, conj_a, shift):
    pr, pi = cmul(a, b, conj_a)
    return (pr >> shift, pi >> shift)


def mac(addend, addend_shift, a, b, conj_a, shift):
    pr, pi = product(a, b, conj_a, shift)
    return ((addend[0] << addend_shift) - pr, (addend[1] << addend_shift) - pi)


def real(value):
    return (value, 0)


def band_info(band):
    return 0 if band == 1 else 1 << 10


def out_of_band_record(bin_index):
    return [0, 0, 0, 0, 0, 0, 0, (bin_index & 0xFF) | 1 << 9]


def solve_bin(record16, bin_index, band, pivot_floor, trace=None):
    """Eight result words of one in-band bin, words 0 to 7."""
    terms = [to_signed32(term) for term in record16]
    r11, r22, r33, py = terms[0:4]
    exponent = block_exponent(r11, r22, r33, py)
    norm = [normalise(term, exponent) for term in terms]
    a11, a22, a33, p = norm[0:4]
    a12 = (norm[4], norm[5])
    a13 = (norm[6], norm[7])
    a32 = (norm[8], sat24(-norm[9]))
    c1 = (norm[10], norm[11])
    c2 = (norm[12], norm[13])
    c3 = (norm[14], norm[15])
    floor = max(pivot_floor & 0xFFFFFF, 1)
    info = (bin_index & 0xFF) | band_info(band)
    ill_words = [0, 0, 0, 0, 0, 0, to_word(denormalise(p, exponent)), info | 1 << 8]
    if trace is not None:
        trace.update(exponent=exponent, norm=norm)

    # first column
    if a11 < floor:
        return ill_words
    m1, s1 = reciprocal(a11)
    h1 = s1 // 2
    u1 = s1 - h1
    mr1 = real(m1)
    l21 = csat24(product(a12, mr1, True, 23 - h1))
    l31 = csat24(product(a13, mr1, True, 23 - h1))
    y1 = csat24(product(c1, mr1, False, 23 - h1))
    d2 = sat24(mac(real(a22), 0, a12, l21, False, 22 - u1)[0])
    v32 = csat24(mac(a32, 0, a12, l31, False, 22 - u1))
    z2 = csat24(mac(c2, 0, c1, l21, False, 22 - u1))
    d3a = sat24(mac(real(a33), 0, a13, l31, False, 22 - u1)[0])
    z3a = csat24(mac(c3, 0, c1, l31, False, 22 - u1))
    resa = sat24(mac(real(p), 0, c1, y1, True, 22 - u1)[0])

    # second column
    if d2 < floor:
        return ill_words
    m2, s2 = reciprocal(d2)
    h2 = s2 // 2
    u2 = s2 - h2
    mr2 = real(m2)
    l32 = csat24(product(v32, mr2, False, 23 - h2))
    y2 = csat24(product(z2, mr2, False, 23 - h2))
    d3 = sat24(mac(real(d3a), 0, v32, l32, True, 22 - u2)[0])
    z3 = csat24(mac(z3a, 0, z2, l32, False, 22 - u2))
    resb = sat24(mac(real(resa), 0, z2, y2, True, 22 - u2)[0])

    # third column
    if d3 < floor:
        return ill_words
    m3, s3 = reciprocal(d3)
    h3 = s3 // 2
    u3 = s3 - h3
    mr3 = real(m3)
    y3 = csat24(product(z3, mr3, False, 23 - h3))
    w3 = product(z3, mr3, False, 23 - s3)
    residual = mac(real(resb), 0, z3, y3, True, 22 - u3)[0]

    # back substitution
    w2 = mac(y2, u2, l32, y3, True, 22 - u2 - u3)
    w2_operand = csat24((w2[0] >> W2_OPERAND_SHIFT, w2[1] >> W2_OPERAND_SHIFT))
    w1a = mac(y1, u1, l21, w2_operand, True, 15 - u1)
    w1 = mac(w1a, 0, l31, y3, True, 22 - u1 - u3)

    if trace is not None:
        trace.update(m1=m1, s1=s1, m2=m2, s2=s2, m3=m3, s3=s3, l21=l21, l31=l31, y1=y1,
                     d2=d2, v32=v32, z2=z2, d3a=d3a, z3a=z3a, resa=resa, l32=l32, y2=y2,
                     d3=d3, z3=z3, resb=resb, y3=y3, w3=w3, residual=residual, w2=w2,
                     w2_operand=w2_operand, w1a=w1a, w1=w1)

    residual = max(0, sat24(residual))
    words = [sat32(w1[0]), sat32(w1[1]), sat32(w2[0]), sat32(w2[1]), sat32(w3[0]), sat32(w3[1])]
    words = [to_word(word) for word in words]
    words.append(to_word(denormalise(residual, exponent)))
    words.append(info)
    return words


def coefficients(words):
    """Complex coefficients (w1, w2, w3) and residual of a result record, as floats."""
    scale = float(1 << COEFFICIENT_FRACTION)
    values = [to_signed32(word) / scale for word in words[0:6]]
    return [complex(values[0], values[1]), complex(values[2], values[3]), complex(values[4], values[5])], words[6]
