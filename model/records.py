from dataclasses import dataclass, field

SEARCH_PASS = 1
CONFIRM_PASS = 2
TRACK_PASS = 3
PEAK_LIST = 4
TRACKER_UPDATE = 5

MASK32 = 0xFFFFFFFF


def bits(value, width):
    return int(value) & ((1 << width) - 1)


def header(kind, payload_words, beam, skipped=False, slot=0, cell=0, lag_base=0, cycle=0):
    return (bits(kind, 4) << 60
            | bits(payload_words, 4) << 56
            | bits(beam, 2) << 54
            | bits(skipped, 1) << 53
            | bits(slot, 3) << 50
            | bits(cell, 1) << 49
            | bits(lag_base, 11) << 38
            | bits(cycle, 32))


def parse_header(word):
    return {
        "kind": (word >> 60) & 0xF,
        "payload_words": (word >> 56) & 0xF,
        "beam": (word >> 54) & 0x3,
        "skipped": (word >> 53) & 0x1,
        "slot": (word >> 50) & 0x7,
        "cell": (word >> 49) & 0x1,
        "lag_base": (word >> 38) & 0x7FF,
        "cycle": word & MASK32,
    }


def search_payload(mag, lag, bin_index, last_write_cycle=0):
    return (bits(mag, 16) | bits(lag, 11) << 16 | bits(bin_index, 3) << 27
            | bits(last_write_cycle, 32) << 32)


def confirm_payload(value, row, bin_index, last_write_cycle=0):
    return (bits(value, 16) | bits(row, 6) << 16 | bits(bin_index, 3) << 27
            | bits(last_write_cycle, 32) << 32)


def complex_word(real, imag):
    return bits(real, 32) | bits(imag, 32) << 32


def peak_entry(mag, lag, bin_index, replica_index, valid=True):
    return (bits(mag, 16) | bits(lag, 11) << 16 | bits(bin_index, 3) << 27
            | bits(replica_index, 2) << 30 | bits(valid, 1) << 32)


def update_words(freq, phase, next_start, delay, rate, e_d, e_c):
    return [
        bits(freq, 32) << 32 | bits(phase, 32),
        bits(next_start, 20) << 32 | bits(delay, 32),
        bits(rate, 32) << 32 | bits(e_d, 16) << 16 | bits(e_c, 16),
    ]


@dataclass
class Record:
    kind: int
    beam: int
    cell: int
    words: list = field(default_factory=list)

    @property
    def stream(self):
        return (self.kind, self.beam, self.cell)

    @property
    def header(self):
        return parse_header(self.words[0])
