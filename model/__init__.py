"""Blencathra-EQ reference model"""

from .fixed import rnd, sat, pack, unpack, pack_array, unpack_array
from .codes import (step, chip_value, advance, scramble_register, sequence, slot_state, ovsf, OVSF,
                    mask_codes, SLOT_CHIPS)
from .solver import (precode, covariance, normalize, reciprocal, ldl, rhs, forward, diagonal, back,
                     taps_from, symbol_gain, solve, estimate_words, tap_words)
from .chip import (lane, equalize, despread, despread_all, words, slice_symbols, respread, regenerate,
                   residual)
from .slots import slot_record, record_from_solve, process, slot_words, unspecified_symbols
