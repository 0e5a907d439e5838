# ----------------------------------------------------------------------------
# encoder.py
# GF(2) encoder from the reduced parity-check matrix
# ----------------------------------------------------------------------------

import hashlib
import pathlib

import numpy as np

import ldpc_code

CACHE = ldpc_code.REPOSITORY / "build" / "model"
WORDS = ldpc_code.BITS // 64


def pack_rows(code):
    """Parity-check matrix as rows of 64-bit words, bit n in word n / 64."""
    checks, bits = code.edges()
    rows = np.zeros((ldpc_code.CHECKS, WORDS), dtype=np.uint64)
    np.bitwise_xor.at(rows, (checks, bits // 64), np.left_shift(np.uint64(1), (bits % 64).astype(np.uint64)))
    return rows


def reduce_rows(rows):
    """Reduced row echelon form; returns the pivot rows and their pivot columns."""
    rows = rows.copy()
    pivots = []
    rank = 0
    for column in range(ldpc_code.BITS):
        word = column // 64
        mask = np.uint64(1) << np.uint64(column % 64)
        has_bit = (rows[rank:, word] & mask) != 0
        if not has_bit.any():
            continue
        pivot = rank + int(np.argmax(has_bit))
        if pivot != rank:
            rows[[rank, pivot]] = rows[[pivot, rank]]

        # clear the column in every other row
        others = np.nonzero((rows[:, word] & mask) != 0)[0]
        others = others[others != rank]
        rows[others] ^= rows[rank]
        pivots.append(column)
        rank += 1
        if rank == rows.shape[0]:
            break
    return rows[:rank], np.array(pivots)


class Encoder:
    def __init__(self, code):
        self.code = code
        key = hashlib.sha256(ldpc_code.table_text(code).encode()).hexdigest()[:16]
        path = CACHE / f"reduced_{key}.npz"
        if path.exists():
            stored = np.load(path)
            self.rows, self.pivots = stored["rows"], stored["pivots"]
        else:
            self.rows, self.pivots = reduce_rows(pack_rows(code))
            CACHE.mkdir(parents=True, exist_ok=True)
            np.savez(path, rows=self.rows, pivots=self.pivots)
        free = np.ones(ldpc_code.BITS, dtype=bool)
        free[self.pivots] = False
        self.free = np.nonzero(free)[0]
        self.rank = len(self.pivots)

    @property
    def information_bits(self):
        return len(self.free)

    def encode(self, information):
        """Codeword with the information bits on the free columns."""
        codeword = np.zeros(ldpc_code.BITS, dtype=np.uint8)
        codeword[self.free] = information
        packed = np.packbits(codeword, bitorder="little").view(np.uint64)
        parity = np.bitwise_count(self.rows & packed).sum(axis=1) & 1
        codeword[self.pivots] = parity
        return codeword


def syndrome(code, codeword):
    checks, bits = code.edges()
    counts = np.zeros(ldpc_code.CHECKS, dtype=np.int64)
    np.add.at(counts, checks, codeword[bits])
    return counts & 1
