import numpy as np

WINDOW_SAMPLES = 2048
WINDOW_WORDS = 256
CHIPS = 512
SUBBLOCK = 64
SUBBLOCKS = 8
REPLICA_WORDS = 32
BINS = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    array = np.asarray(values)
    if array.size and (array.min() < low or array.max() > high):
        raise OverflowError(f"{what} exceeds {bits} bits")


# sample words

def unpack_samples(word):
    i_values = []
    q_values = []
    for k in range(8):
        byte = (word >> (8 * k)) & 0xFF
        i_values.append(signed(byte & 0xF, 4))
        q_values.append(signed(byte >> 4, 4))
    return i_values, q_values


def pack_samples(i_values, q_values):
    word = 0
    for k in range(8):
        byte = (int(i_values[k]) & 0xF) | ((int(q_values[k]) & 0xF) << 4)
        word |= byte << (8 * k)
    return word


def words_to_samples(words):
    i_values = np.zeros(8 * len(words), dtype=np.int64)
    q_values = np.zeros(8 * len(words), dtype=np.int64)
    for index, word in enumerate(words):
        i_part, q_part = unpack_samples(word)
        i_values[8 * index:8 * index + 8] = i_part
        q_values[8 * index:8 * index + 8] = q_part
    return i_values, q_values


def samples_to_words(i_values, q_values):
    if len(i_values) % 8:
        raise ValueError("sample count must be a multiple of 8")
    return [pack_samples(i_values[k:k + 8], q_values[k:k + 8])
            for k in range(0, len(i_values), 8)]


# replica words

def replica_words(chip_i, chip_q):
    if len(chip_i) != CHIPS or len(chip_q) != CHIPS:
        raise ValueError("a replica has 512 chips")
    words = []
    for w in range(REPLICA_WORDS):
        word = 0
        for i in range(16):
            if chip_i[16 * w + i] < 0:
                word |= 1 << i
            if chip_q[16 * w + i] < 0:
                word |= 1 << (16 + i)
        words.append(word)
    return words


def replica_chips(words):
    chip_i = np.ones(CHIPS, dtype=np.int64)
    chip_q = np.ones(CHIPS, dtype=np.int64)
    for w, word in enumerate(words):
        for i in range(16):
            if (word >> i) & 1:
                chip_i[16 * w + i] = -1
            if (word >> (16 + i)) & 1:
                chip_q[16 * w + i] = -1
    return chip_i, chip_q


# products and sub-block sums

def subblock_sums(window_i, window_q, chip_i, chip_q, lag_base, lags):
    """S_l[m] for l < lags, m < 8, as (real, imag) arrays of shape (lags, 8)."""
    if lag_base < 0 or lag_base + lags - 1 + CHIPS > WINDOW_SAMPLES:
        raise ValueError(f"lag base {lag_base} leaves the window")
    index = lag_base + np.arange(lags)[:, None] + np.arange(CHIPS)[None, :]
    x_i = np.asarray(window_i, dtype=np.int64)[index]
    x_q = np.asarray(window_q, dtype=np.int64)[index]
    c_i = np.asarray(chip_i, dtype=np.int64)[None, :]
    c_q = np.asarray(chip_q, dtype=np.int64)[None, :]
    real = (x_i * c_i + x_q * c_q).reshape(lags, SUBBLOCKS, SUBBLOCK).sum(axis=2)
    imag = (x_q * c_i - x_i * c_q).reshape(lags, SUBBLOCKS, SUBBLOCK).sum(axis=2)
    check_width(real, 12, "sub-block sum")
    check_width(imag, 12, "sub-block sum")
    return real, imag


# doppler fft

def twiddle_round(value):
    return (value * 181 + 128) >> 8


def _times_minus_j(pair):
    real, imag = pair
    return imag, -real


def _add(a, b):
    return a[0] + b[0], a[1] + b[1]


def _sub(a, b):
    return a[0] - b[0], a[1] - b[1]


def fft8_stages(real, imag):
    """Decimation-in-frequency stages over the last axis (length 8)."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    x = [(real[..., n], imag[..., n]) for n in range(8)]

    u = [_add(x[n], x[n + 4]) for n in range(4)]
    d = [_sub(x[n], x[n + 4]) for n in range(4)]
    v = [
        d[0],
        (twiddle_round(d[1][0] + d[1][1]), twiddle_round(d[1][1] - d[1][0])),
        _times_minus_j(d[2]),
        (twiddle_round(d[3][1] - d[3][0]), twiddle_round(-d[3][0] - d[3][1])),
    ]
    for value in u + v:
        check_width(value, 13, "fft stage 1")

    p = [_add(u[0], u[2]), _add(u[1], u[3])]
    q = [_sub(u[0], u[2]), _times_minus_j(_sub(u[1], u[3]))]
    p_odd = [_add(v[0], v[2]), _add(v[1], v[3])]
    q_odd = [_sub(v[0], v[2]), _times_minus_j(_sub(v[1], v[3]))]
    for value in p + q + p_odd + q_odd:
        check_width(value, 14, "fft stage 2")

    out = [None] * 8
    out[0] = _add(p[0], p[1])
    out[4] = _sub(p[0], p[1])
    out[2] = _add(q[0], q[1])
    out[6] = _sub(q[0], q[1])
    out[1] = _add(p_odd[0], p_odd[1])
    out[5] = _sub(p_odd[0], p_odd[1])
    out[3] = _add(q_odd[0], q_odd[1])
    out[7] = _sub(q_odd[0], q_odd[1])
    for value in out:
        check_width(value, 15, "fft output")

    return {"u": u, "d": d, "v": v, "p": p, "q": q,
            "p_odd": p_odd, "q_odd": q_odd, "out": out}


def fft8(real, imag):
    """FFT outputs X_k in natural order k, as (real, imag) over the last axis."""
    out = fft8_stages(real, imag)["out"]
    return (np.stack([pair[0] for pair in out], axis=-1),
            np.stack([pair[1] for pair in out], axis=-1))


def bin_of_output(k):
    return (k + 4) % 8


def doppler_bins(real, imag):
    """Bins in bin order b (bin 4 is 0 Hz), as (real, imag) over the last axis."""
    x_real, x_imag = fft8(real, imag)
    order = [(b + 4) % 8 for b in range(BINS)]
    return x_real[..., order], x_imag[..., order]


def magnitude(real, imag):
    a = np.abs(np.asarray(real, dtype=np.int64))
    b = np.abs(np.asarray(imag, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def pass_bins(window_i, window_q, chip_i, chip_q, lag_base, lags):
    """Complex bins and magnitudes of one pass, each of shape (lags, 8)."""
    s_real, s_imag = subblock_sums(window_i, window_q, chip_i, chip_q, lag_base, lags)
    b_real, b_imag = doppler_bins(s_real, s_imag)
    return b_real, b_imag, magnitude(b_real, b_imag)
