from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

LANES = 32
P_LIMIT = 127
MAGNITUDE_LIMIT = 15
GRAPHS = {1: {"columns": 68, "systematic": 22}, 2: {"columns": 52, "systematic": 10}}


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def table_layers(entries, lift):
    """Layers as lists of (column, shift) in table order."""
    width = lift // LANES
    layers = []
    for value in entries:
        if value >> 18 & 1:
            layers.append([])
        column = value & 0x7F
        shift = (value >> 7 & 0x1F) * width + (value >> 12 & 0xF)
        layers[-1].append((column, shift))
    return layers


@dataclass
class Result:
    hard: np.ndarray
    iterations: int
    converged: bool
    history: list = field(default_factory=list)

    @property
    def status(self):
        return self.iterations | int(self.converged) << 8


class Decoder:
    def __init__(self, layers, lift, offset=1, max_iterations=8, m2_old_sign_lanes=()):
        self.lift = lift
        self.offset = offset
        self.max_iterations = max_iterations
        rows = np.arange(lift)
        self.layers = []
        for layer in layers:
            columns = np.array([column for column, _ in layer])
            shifts = np.array([shift for _, shift in layer])
            self.layers.append((columns[:, None], (rows[None, :] + shifts[:, None]) % lift))
        self.columns = 1 + max(int(columns.max()) for columns, _ in self.layers)

        # a faulty phase 2 for the case search: the old sign rebuilt with m2 at every position
        self.m2_old_sign_rows = np.isin(rows // (lift // LANES), list(m2_old_sign_lanes))

    def decode(self, channel):
        """channel: (columns, Z) array of 6-bit LLRs; returns the final P signs and the status."""
        channel = np.asarray(channel, dtype=np.int16)
        if channel.shape != (self.columns, self.lift) or channel.min() < -32 or channel.max() > 31:
            raise ValueError("channel LLRs must be 6-bit values, one row per column")
        posterior = channel.copy()
        records = [None] * len(self.layers)
        history = []
        for iteration in range(1, self.max_iterations + 1):
            parity_held = True
            changed = False
            for number, (columns, positions) in enumerate(self.layers):
                old = posterior[columns, positions]
                degree = old.shape[0]
                slots = np.arange(degree)[:, None]

                # phase 1
                if records[number] is None:
                    q = old
                else:
                    q = np.clip(old - messages(records[number], slots), -P_LIMIT, P_LIMIT)
                magnitude = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
                index = np.argmin(magnitude, axis=0)
                min1 = np.take_along_axis(magnitude, index[None, :], axis=0)[0]
                masked = magnitude.copy()
                np.put_along_axis(masked, index[None, :], MAGNITUDE_LIMIT + 1, axis=0)
                min2 = masked.min(axis=0)
                record = (np.maximum(min1 - self.offset, 0), np.maximum(min2 - self.offset, 0), index, q < 0)
                parity_held &= not np.bitwise_xor.reduce(old < 0, axis=0).any()

                # phase 2
                new = np.clip(q + messages(record, slots), -P_LIMIT, P_LIMIT)
                old_negative = old < 0
                if records[number] is not None and self.m2_old_sign_rows.any():
                    rebuilt = q + messages(records[number], slots, self.m2_old_sign_rows) < 0
                    old_negative = np.where(self.m2_old_sign_rows[None, :], rebuilt, old_negative)
                changed |= bool(((new < 0) != old_negative).any())
                posterior[columns, positions] = new
                records[number] = record

            history.append((parity_held, changed))
            if parity_held and not changed:
                break
        hard = (posterior < 0).astype(np.uint8)
        return Result(hard, iteration, parity_held and not changed, history)


def messages(record, slots, m2_rows=False):
    """Check messages of every circulant of a layer from its row record."""
    m1, m2, index, signs = record
    parity = np.bitwise_xor.reduce(signs, axis=0)
    magnitude = np.where((slots == index[None, :]) | m2_rows, m2, m1)
    return np.where(signs ^ parity[None, :], -magnitude, magnitude).astype(np.int16)
