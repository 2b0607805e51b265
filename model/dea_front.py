#!/usr/bin/env python3
"""Bit-accurate model of the front datapath: basis streams, FFT and spectra words."""

import math
import sys


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Basis streams

def power(z):
    return (z[0] * z[0] + z[1] * z[1]) >> 15


def modulate(x, p):
    return (sat16((x[0] * p) >> 15), sat16((x[1] * p) >> 15))


def basis_streams(y, x1, x2):
    streams = [[] for _ in range(7)]
    for n in range(256):
        p1 = power(x1[n])
        p2 = power(x2[n])
        streams[0].append(tuple(y[n]))
        streams[1].append(tuple(x1[n]))
        streams[2].append(modulate(x1[n], p1))
        streams[3].append(modulate(x1[n], p2))
        streams[4].append(tuple(x2[n]))
        streams[5].append(modulate(x2[n], p2))
        streams[6].append(modulate(x2[n], p1))
    return streams


# FFT

def twiddle(t, size):
    angle = 2 * math.pi * t / size
    return (round(16384 * math.cos(angle)), round(-16384 * math.sin(angle)))


def rotate(a, w):
    re = (a[0] * w[0] - a[1] * w[1]) >> 14
    im = (a[0] * w[1] + a[1] * w[0]) >> 14
    return (re, im)


def stage_pair(block):
    size = len(block)
    half = size // 2
    quarter = size // 4

    a = list(block)
    for n in range(half):
        u = block[n]
        v = block[n + half]
        a[n] = (u[0] + v[0], u[1] + v[1])
        a[n + half] = (u[0] - v[0], u[1] - v[1])

    for n in range(half + quarter, size):
        a[n] = (a[n][1], -a[n][0])

    b = list(a)
    for base in (0, half):
        for m in range(quarter):
            u = a[base + m]
            v = a[base + m + quarter]
            b[base + m] = (u[0] + v[0], u[1] + v[1])
            b[base + m + quarter] = (u[0] - v[0], u[1] - v[1])

    if size > 4:
        for b1 in range(2):
            for b2 in range(2):
                for m in range(quarter):
                    n = half * b1 + quarter * b2 + m
                    b[n] = rotate(b[n], twiddle(m * (b1 + 2 * b2), size))
    return b


def fft256_positions(samples):
    """Unshifted FFT output in position order (position n holds bin bitrev8(n))."""
    data = [tuple(s) for s in samples]
    size = 256
    while size >= 4:
        result = []
        for start in range(0, 256, size):
            result.extend(stage_pair(data[start:start + size]))
        data = result
        size //= 4
    return data


def fft256(samples, shift):
    positions = fft256_positions(samples)
    bins = [None] * 256
    for n in range(256):
        re, im = positions[n]
        bins[bitrev(n, 8)] = (sat16(re >> shift), sat16(im >> shift))
    return bins


# Spectra words

def pack(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def spectra_words(spectra7):
    rams = ([0] * 256, [0] * 256)
    for stream in range(7):
        for j in range(64):
            word = 0
            for lane in range(4):
                word |= pack(spectra7[stream][j + 64 * lane]) << (32 * lane)
            rams[stream >> 2][64 * (stream % 4) + j] = word
    return rams


# Error budget, the only part that needs numpy

def error_budget(seed=1, blocks=8):
    import numpy as np

    rng = np.random.default_rng(seed)
    full_scale = 32768.0
    rows = []

    def measure(make_block, shift):
        signal = 0.0
        error = 0.0
        clipped = 0
        for _ in range(blocks):
            block = make_block()
            fixed = np.array([complex(*v) for v in fft256(block, shift)])
            exact = np.fft.fft(np.array([complex(*v) for v in block])) / 2.0 ** shift
            signal += float(np.sum(np.abs(exact) ** 2))
            error += float(np.sum(np.abs(fixed - exact) ** 2))
            clipped += int(np.sum((np.abs(exact.real) > 32767) | (np.abs(exact.imag) > 32767)))
        return 10 * math.log10(signal / error), clipped

    def noise():
        rms = full_scale * 10 ** (-10 / 20) / math.sqrt(2)
        values = rng.normal(0.0, rms, (256, 2))
        values = np.clip(np.round(values), -32768, 32767).astype(int)
        return [(int(re), int(im)) for re, im in values]

    def tone():
        bin_number = 37
        phase = rng.uniform(0, 2 * math.pi)
        n = np.arange(256)
        values = 32767 * np.exp(1j * (2 * math.pi * bin_number * n / 256 + phase))
        return [(int(round(v.real)), int(round(v.imag))) for v in values]

    for shift in range(3, 9):
        snr, clipped = measure(noise, shift)
        rows.append(("noise -10 dBFS", shift, snr, clipped))
    for shift in (7, 8):
        snr, clipped = measure(tone, shift)
        rows.append(("tone 0 dBFS", shift, snr, clipped))
    return rows


def main():
    print("input            fft_shift  SNR dB  saturated lanes")
    for name, shift, snr, clipped in error_budget():
        print(f"{name:16s} {shift:9d} {snr:7.1f} {clipped:16d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
