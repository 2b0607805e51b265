"""Bit-accurate model of the accumulator: band selection, per-block terms and records."""

BINS = 256
TERM_SHIFT = 5


def band_of(k, band1, band2):
    """Band of bin k: 1, 2, or 0 for out of band. Band 1 wins an overlap."""
    if band1[0] <= k <= band1[1]:
        return 1
    if band2[0] <= k <= band2[1]:
        return 2
    return 0


def wrap32(value):
    value &= 0xFFFFFFFF
    if value & 0x80000000:
        value -= 1 << 32
    return value


def conj_product(a, b):
    """conj(a) * b as an exact (re, im) pair."""
    re = a[0] * b[0] + a[1] * b[1]
    im = a[0] * b[1] - a[1] * b[0]
    return re, im


def bin_terms(y, u1, u2, u3):
    """The 16 scaled terms of one bin in record order.

    The order is R11, R22, R33, Py, R12, R13, R23, c1, c2, c3, each complex
    term as its real part then its imaginary part.
    """
    r12 = conj_product(u1, u2)
    r13 = conj_product(u1, u3)
    r23 = conj_product(u2, u3)
    c1 = conj_product(u1, y)
    c2 = conj_product(u2, y)
    c3 = conj_product(u3, y)
    exact = [
        conj_product(u1, u1)[0],
        conj_product(u2, u2)[0],
        conj_product(u3, u3)[0],
        conj_product(y, y)[0],
        r12[0], r12[1], r13[0], r13[1],
        r23[0], r23[1], c1[0], c1[1],
        c2[0], c2[1], c3[0], c3[1],
    ]
    return [value >> TERM_SHIFT for value in exact]


def block_terms(spectra7, band1, band2):
    """Per-bin terms of one block.

    spectra7 holds streams 0 to 6, each 256 (re, im) pairs in natural bin
    order. Returns 256 entries, None for an out-of-band bin.
    """
    if len(spectra7) != 7:
        raise ValueError("expected seven streams")
    terms = []
    for k in range(BINS):
        band = band_of(k, band1, band2)
        if band == 0:
            terms.append(None)
            continue
        base = 1 if band == 1 else 4
        y = spectra7[0][k]
        u1 = spectra7[base][k]
        u2 = spectra7[base + 1][k]
        u3 = spectra7[base + 2][k]
        terms.append(bin_terms(y, u1, u2, u3))
    return terms


def accumulate(per_block_terms):
    """Records after the accepted blocks of one estimate.

    The first block writes its terms, later blocks add to the record. Every
    sum is taken modulo 2^32 as the 32-bit record field holds it.
    """
    records = [None] * BINS
    for index, terms in enumerate(per_block_terms):
        for k in range(BINS):
            if terms[k] is None:
                continue
            if index == 0:
                records[k] = [wrap32(value) for value in terms[k]]
            elif records[k] is None:
                raise ValueError("bin %d entered a band after the first block" % k)
            else:
                records[k] = [wrap32(old + new) for old, new in zip(records[k], terms[k])]
    return records


def record_words(terms16):
    """The four 128-bit accumulator macro words of one record, macro 0 first."""
    words = []
    for macro in range(4):
        word = 0
        for lane in range(4):
            word |= (terms16[4 * macro + lane] & 0xFFFFFFFF) << (32 * lane)
        words.append(word)
    return words


def spectra_words(spectra7):
    """Contents of the two spectra macros for one block, by the spectra lane map.

    Returns two lists of 256 words. Bin k of stream s is lane k >> 6 of the
    word at 64 * (s mod 4) + (k & 63) in macro s >> 2. Unused words of
    macro 1 are zero.
    """
    macros = [[0] * BINS, [0] * BINS]
    for stream, values in enumerate(spectra7):
        for k, (re, im) in enumerate(values):
            lane_value = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
            address = 64 * (stream % 4) + (k & 63)
            macros[stream >> 2][address] |= lane_value << (32 * (k >> 6))
    return macros
