# Galago-IVTC test pictures

import numpy as np

TICKER_BASE = 512
TICKER_PICTURES = 256
MOVED_BASE = 768


def moved(columns, lines):
    """Picture id of picture 0 moved left by columns and up by lines field lines."""
    assert 0 <= columns < 64 and 0 <= lines < 4
    return MOVED_BASE + 64 * lines + columns


def picture(k, x, y):
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    k = int(k) & 0x3FF

    # Pictures from MOVED_BASE on are picture 0 moved, so that a search can match them
    if k >= MOVED_BASE:
        x = x + np.uint64((k - MOVED_BASE) % 64)
        y = y + np.uint64(2 * ((k - MOVED_BASE) // 64))
        k = 0

    u = (x + np.uint64(5 * k)) % np.uint64(64)
    tri = np.where(u >= 32, 6 * (31 - (u % np.uint64(32)).astype(np.int64)),
                   6 * (u % np.uint64(32)).astype(np.int64))

    # Hash in unsigned 32-bit arithmetic
    mask = np.uint64(0xFFFFFFFF)
    h = ((x * np.uint64(2654435761)) & mask) ^ ((y * np.uint64(40503)) & mask) ^ np.uint64(k * 97)
    h &= mask

    v = tri + (y % np.uint64(64)).astype(np.int64) // 2 + ((h >> np.uint64(13)) % np.uint64(8)).astype(np.int64) + 8
    return v.astype(np.int64)


def field_samples(k, parity, width, height, ticker=None):
    lines = np.arange(height, dtype=np.int64)[:, None]
    pixels = np.arange(width, dtype=np.int64)[None, :]
    samples = picture(k, pixels, 2 * lines + parity)

    # Replace the bottom region row by the ticker picture
    if ticker is not None:
        first = 3 * height // 4
        samples[first:] = picture(ticker, pixels, 2 * lines[first:] + parity)

    return samples


def field_luma(k, parity, width, height, ticker=None):
    lines = np.arange(height, dtype=np.int64)[:, None]
    pixels = np.arange(width, dtype=np.int64)[None, :]
    return 4 * field_samples(k, parity, width, height, ticker) + (pixels + lines) % 4


def stream_fields(pictures, parity, width, height, tickers=None):
    """Return the 10-bit luma of fields n, n-1 and n-2 as the DMA sends them."""
    parities = (parity, 1 - parity, parity)
    if tickers is None:
        tickers = (None, None, None)
    return tuple(field_luma(k, p, width, height, t)
                 for k, p, t in zip(pictures, parities, tickers))
