# ----------------------------------------------------------------------------
# decoder.py
# Layered min-sum decoder with the stopping rule
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import ldpc_code

POSTERIOR_CAP = 127
MESSAGE_CAP = 31


@dataclass
class Iteration:
    posteriors: np.ndarray
    converged: bool
    odd_rows: int
    zero_reads: int
    sign_changes: int
    zero_writes: int
    end_syndrome: int

    @property
    def parity_as_read(self):
        return self.odd_rows == 0 and self.zero_reads == 0


class Decoder:
    def __init__(self, code):
        self.code = code
        rows = np.arange(ldpc_code.CIRCULANT)[:, None]
        self.positions = []
        for circulants in code.layers:
            blocks = np.array([block for block, _ in circulants])
            shifts = np.array([shift for _, shift in circulants])
            self.positions.append(blocks[None, :] * ldpc_code.CIRCULANT
                                  + (rows + shifts[None, :]) % ldpc_code.CIRCULANT)

    def syndrome_weight(self, posteriors):
        hard = (posteriors < 0).astype(np.int64)
        return int(sum(np.count_nonzero(hard[positions].sum(axis=1) & 1) for positions in self.positions))

    def run_round(self, llr, limit, early_stop):
        """Iterations of one decode round, without admission limits."""
        posteriors = np.asarray(llr, dtype=np.int64).copy()
        messages = [None] * len(self.positions)
        iterations = []
        for _ in range(limit):
            counts = np.zeros(4, dtype=np.int64)
            for layer, positions in enumerate(self.positions):
                read = posteriors[positions]
                edges = np.arange(positions.shape[1])[None, :]

                # old check message
                if messages[layer] is None:
                    old = np.zeros_like(read)
                else:
                    minimum1, minimum2, index, product, signs = messages[layer]
                    magnitude = np.where(edges == index[:, None], minimum2[:, None], minimum1[:, None])
                    old = np.where(product[:, None] ^ signs, -magnitude, magnitude)

                # minima and signs
                extrinsic = np.clip(read - old, -POSTERIOR_CAP, POSTERIOR_CAP)
                magnitude = np.minimum(np.abs(extrinsic), MESSAGE_CAP)
                index = np.argmin(magnitude, axis=1)
                minimum1 = magnitude.min(axis=1)
                others = magnitude.copy()
                others[np.arange(len(index)), index] = MESSAGE_CAP
                minimum2 = others.min(axis=1)
                signs = extrinsic < 0
                product = np.bitwise_xor.reduce(signs, axis=1)

                # new message and write-back
                selected = np.where(edges == index[:, None], minimum2[:, None], minimum1[:, None])
                new = np.where(product[:, None] ^ signs, -selected, selected)
                written = np.clip(extrinsic + new, -POSTERIOR_CAP, POSTERIOR_CAP)
                posteriors[positions] = written
                messages[layer] = (minimum1, minimum2, index, product, signs)

                # stopping rule terms
                read_signs = read < 0
                counts += (np.count_nonzero(np.bitwise_xor.reduce(read_signs, axis=1)),
                           np.count_nonzero(read == 0),
                           np.count_nonzero((written < 0) != read_signs),
                           np.count_nonzero(written == 0))

            converged = not counts.any()
            iterations.append(Iteration(posteriors.copy(), converged, *(int(value) for value in counts),
                                        self.syndrome_weight(posteriors)))
            if early_stop and converged:
                break
        return iterations
