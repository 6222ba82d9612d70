# Spectrogram ring

import numpy as np

from channelizer import BANKS, BINS, BINS_PER_BANK, pack_bank

COLUMNS = 2048


class Ring:
    def __init__(self):
        self.words = np.zeros((BANKS, COLUMNS), dtype=np.uint64)
        self.bins = np.zeros((COLUMNS, BINS, 2), dtype=np.int64)
        self.pointer = 0

    def clear(self):
        self.words[:, :] = 0
        self.bins[:, :, :] = 0

    def write_word(self, column, bank, word):
        column %= COLUMNS
        self.words[bank, column] = np.uint64(word)
        for i in range(BINS_PER_BANK):
            field = (word >> (10 * i)) & 0x3FF
            self.bins[column, bank * BINS_PER_BANK + i, 0] = _signed5(field & 31)
            self.bins[column, bank * BINS_PER_BANK + i, 1] = _signed5(field >> 5)

    def read_word(self, column, bank):
        return int(self.words[bank, column % COLUMNS])

    def write_column(self, column_bins):
        """Column write from the channelizer at the pointer, which then advances."""
        for bank in range(BANKS):
            self.write_word(self.pointer, bank, pack_bank(column_bins, bank))
        self.pointer = (self.pointer + 1) % COLUMNS

    def newest(self):
        return (self.pointer - 1) % COLUMNS

    def bin_value(self, column, bin_index):
        """Bins at 48 or above read as zero."""
        if bin_index >= BINS:
            return 0, 0
        value = self.bins[column % COLUMNS, bin_index]
        return int(value[0]), int(value[1])

    def padded(self):
        """Bins with 32 zero bins appended, for vector reads of bins up to 54."""
        out = np.zeros((COLUMNS, BINS + 32, 2), dtype=np.int64)
        out[:, :BINS] = self.bins
        return out


def _signed5(value):
    return value - 32 if value > 15 else value
