#!/usr/bin/env python3
"""Error budget of the fixed-point solver against a float64 solution of the same records."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dea_solver as solver  # noqa: E402

BAND1 = (20, 60)
BAND2 = (150, 200)


def sat16(values):
    return np.clip(values, -32768, 32767)


def quantise(values):
    return sat16(np.round(values.real)) + 1j * sat16(np.round(values.imag))


def band_signal(rng, count, bins, rms):
    spectrum = np.zeros(count, dtype=complex)
    spectrum[bins[0]:bins[1] + 1] = rng.normal(size=bins[1] - bins[0] + 1) + 1j * rng.normal(size=bins[1] - bins[0] + 1)
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def modulate(x, y):
    # m(x, p(y)) of the basis generator, in full-scale units
    return x * np.abs(y) ** 2 / 32768.0 ** 2


def estimate_records(rng, blocks, gain, self_im, cross_im, noise_rms, idle_band2=False):
    """Accumulated records of every bin for one estimate, built as the accumulator does."""
    records = np.zeros((256, 16), dtype=np.int64)
    shift = 3
    for block in range(blocks):
        x1 = quantise(band_signal(rng, 256, BAND1, 32768 * 0.2))
        x2 = np.zeros(256, dtype=complex) if idle_band2 else quantise(band_signal(rng, 256, BAND2, 32768 * 0.2))
        noise = noise_rms * (rng.normal(size=256) + 1j * rng.normal(size=256))
        y = gain * (x1 + x2) + self_im * (modulate(x1, x1) + modulate(x2, x2)) + cross_im * (modulate(x1, x2) + modulate(x2, x1)) + noise
        streams = [quantise(y), x1, quantise(modulate(x1, x1)), quantise(modulate(x1, x2)),
                   x2, quantise(modulate(x2, x2)), quantise(modulate(x2, x1))]
        spectra = [quantise(np.fft.fft(stream) / (1 << shift)) for stream in streams]
        for k in range(256):
            basis = spectra[1:4] if k < 128 else spectra[4:7]
            u = [int(b[k].real) + 1j * int(b[k].imag) for b in basis]
            yk = int(spectra[0][k].real) + 1j * int(spectra[0][k].imag)
            terms = term_products(u, yk)
            if block == 0:
                records[k] = terms
            else:
                records[k] += terms
    return records


def term_products(u, y):
    def conj_product(a, b):
        ar, ai, br, bi = int(a.real), int(a.imag), int(b.real), int(b.imag)
        return ((ar * br + ai * bi) >> 5, (ar * bi - ai * br) >> 5)

    r11 = conj_product(u[0], u[0])[0]
    r22 = conj_product(u[1], u[1])[0]
    r33 = conj_product(u[2], u[2])[0]
    py = conj_product(y, y)[0]
    r12 = conj_product(u[0], u[1])
    r13 = conj_product(u[0], u[2])
    r23 = conj_product(u[1], u[2])
    c1 = conj_product(u[0], y)
    c2 = conj_product(u[1], y)
    c3 = conj_product(u[2], y)
    return [r11, r22, r33, py, r12[0], r12[1], r13[0], r13[1], r23[0], r23[1], c1[0], c1[1], c2[0], c2[1], c3[0], c3[1]]


def float_solution(record):
    t = [float(v) for v in record]
    r = np.array([[t[0], t[4] + 1j * t[5], t[6] + 1j * t[7]],
                  [t[4] - 1j * t[5], t[1], t[8] + 1j * t[9]],
                  [t[6] - 1j * t[7], t[8] - 1j * t[9], t[2]]])
    c = np.array([t[10] + 1j * t[11], t[12] + 1j * t[13], t[14] + 1j * t[15]])
    w = np.linalg.solve(r, c)
    residual = t[3] - np.real(np.vdot(c, w))
    return r, c, t[3], w, residual


def compare(record, floor):
    band = 1
    words = solver.solve_bin([int(v) for v in record], 0, band, floor)
    if words[7] & (1 << 8):
        return None
    w_fixed, residual_fixed = solver.coefficients(words)
    r, c, py, w, residual = float_solution(record)
    delta = np.array(w_fixed) - w
    excess = float(np.real(np.vdot(delta, r @ delta)))
    relative = np.abs(delta) / np.maximum(np.abs(w), 1e-3)
    return {
        "excess_db": 10 * np.log10(max(excess, 1e-30) / py),
        "residual_db": 10 * np.log10(max(residual, 1e-30) / py),
        "residual_error_db": 10 * np.log10(max(abs(residual_fixed - residual), 1e-30) / py),
        "coefficient_error": float(np.max(np.abs(delta)) / np.max(np.abs(w))),
        "coefficient": float(np.max(np.abs(w))),
    }


def reciprocal_error(step):
    worst = 0.0
    for fraction in range(1 << 22, 1 << 23, step):
        mantissa, shift = solver.reciprocal(fraction)
        exact = float(1 << 45) / fraction
        worst = max(worst, abs(mantissa - exact))
    return worst


def summary(name, results):
    kept = [result for result in results if result is not None]
    print(f"{name}: {len(kept)} bins solved, {len(results) - len(kept)} ill-conditioned")
    if not kept:
        return
    excess = max(result["excess_db"] for result in kept)
    residual_error = max(result["residual_error_db"] for result in kept)
    coefficient_error = max(result["coefficient_error"] for result in kept)
    residual = np.median([result["residual_db"] for result in kept])
    largest = max(result["coefficient"] for result in kept)
    print(f"  worst excess error {excess:6.1f} dB of Py, worst residual error {residual_error:6.1f} dB of Py,"
          f" median residual {residual:6.1f} dB of Py")
    print(f"  worst coefficient error {coefficient_error:.1e} of the bin's largest |w|, largest |w| {largest:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--step", type=int, default=1, help="stride of the reciprocal sweep over f")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    floor = 0x100

    print("reciprocal: worst |m - 2^45/f| over f in [2^22, 2^23): %.2f LSB of Q1.22" % reciprocal_error(args.step))

    cases = [
        ("gain 1.0, 8 blocks", dict(blocks=8, gain=1.0 + 0.1j, self_im=-0.05 + 0.02j, cross_im=-0.1 + 0.03j, noise_rms=30.0)),
        ("gain 1.5, 8 blocks", dict(blocks=8, gain=1.5 - 0.2j, self_im=-0.08, cross_im=0.05j, noise_rms=30.0)),
        ("gain 0.9, 16 blocks, low noise", dict(blocks=16, gain=0.9, self_im=-0.05, cross_im=-0.02, noise_rms=1.0)),
        ("gain 1.0, 3 blocks", dict(blocks=3, gain=1.0, self_im=-0.05, cross_im=-0.1, noise_rms=30.0)),
        ("gain 1.0, 2 blocks (rank 2)", dict(blocks=2, gain=1.0, self_im=-0.05, cross_im=-0.1, noise_rms=30.0)),
        ("band 2 idle", dict(blocks=8, gain=1.0, self_im=-0.05, cross_im=-0.1, noise_rms=30.0, idle_band2=True)),
    ]
    for name, settings in cases:
        records = estimate_records(rng, **settings)
        bins = list(range(BAND1[0], BAND1[1] + 1)) + list(range(BAND2[0], BAND2[1] + 1))
        summary(name, [compare(records[k], floor) for k in bins])


if __name__ == "__main__":
    main()
