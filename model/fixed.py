"""Fixed-point helpers"""

import numpy as np


def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def shift(value, amount):
    """Round right by amount, or shift left by -amount."""
    if amount >= 0:
        return rnd(value, amount)
    return value << -amount


def clz32(value):
    return 32 - value.bit_length()


# Complex values as (re, im) pairs of Python ints

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmulc(a, b):
    """a times the conjugate of b"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cshift(a, amount):
    return (shift(a[0], amount), shift(a[1], amount))


# Word packing, I in bits 31:16 and Q in bits 15:0

def pack(value):
    return ((int(value[0]) & 0xFFFF) << 16) | (int(value[1]) & 0xFFFF)


def unpack(word):
    word = int(word)
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def pack_array(values):
    """Pack an int array of shape (..., 2) into uint32 words."""
    values = np.asarray(values, dtype=np.int64)
    return ((values[..., 0] & 0xFFFF) << 16) | (values[..., 1] & 0xFFFF)


def unpack_array(words):
    words = np.asarray(words, dtype=np.int64)
    re = (words >> 16) & 0xFFFF
    im = words & 0xFFFF
    re = np.where(re >= 0x8000, re - 0x10000, re)
    im = np.where(im >= 0x8000, im - 0x10000, im)
    return np.stack([re, im], axis=-1)


# Array forms for the chip-rate datapath

def rnd_array(values, s):
    values = np.asarray(values, dtype=np.int64)
    if s <= 0:
        return values
    return (values + (1 << (s - 1))) >> s


def sat_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def wrap_array(values, bits):
    half = np.int64(1 << (bits - 1))
    return ((values + half) & np.int64((1 << bits) - 1)) - half
