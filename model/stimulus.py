# QPSK carriers for the channelizer input

import numpy as np

SAMPLE_RATE = 1.1e9


def rrc(t, rolloff):
    """Root-raised-cosine pulse, t in symbol periods, peak 1 - rolloff + 4 rolloff / pi."""
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * rolloff)) < 1e-9
    rest = ~(centre | edge)
    x = t[rest]
    out[rest] = ((np.sin(np.pi * x * (1 - rolloff)) + 4 * rolloff * x * np.cos(np.pi * x * (1 + rolloff)))
                 / (np.pi * x * (1 - (4 * rolloff * x) ** 2)))
    out[centre] = 1 - rolloff + 4 * rolloff / np.pi
    angle = np.pi / (4 * rolloff)
    out[edge] = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(angle) + (1 - 2 / np.pi) * np.cos(angle))
    return out


def qpsk_symbols(rng, count):
    return (rng.integers(0, 2, count) * 2 - 1) + 1j * (rng.integers(0, 2, count) * 2 - 1)


def carrier(samples, channel, symbols, first_slot, baud=250e6, ppm=0.0, centre=0.0,
            amplitude=1.0, rolloff=0.1, span=12):
    """Baseband QPSK of symbols[k] at slot first_slot + k, shifted to channel centre.

    Slot s has its centre at input sample centre + s * period, period in input samples.
    """
    period = SAMPLE_RATE / (baud * (1 + ppm * 1e-6))
    n = np.arange(samples, dtype=float)
    signal = np.zeros(samples, dtype=complex)
    slots = first_slot + np.arange(len(symbols))
    for slot, symbol in zip(slots, symbols):
        start = centre + (slot - span) * period
        stop = centre + (slot + span) * period
        lo = max(0, int(np.ceil(start)))
        hi = min(samples, int(np.floor(stop)) + 1)
        if lo >= hi:
            continue
        offset = (n[lo:hi] - centre) / period - slot
        signal[lo:hi] += symbol * rrc(offset, rolloff)
    rotation = np.array([1, 1j, -1, -1j])[(channel * np.arange(samples)) % 4]
    return amplitude * signal * rotation


def quantize(signal):
    i = np.round(signal.real).astype(np.int64)
    q = np.round(signal.imag).astype(np.int64)
    return i, q
