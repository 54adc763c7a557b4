import numpy as np

ROUND_EDGES = 64
FRAME_EDGES = 4
MAX_LAGS = 128
MAX_GROUPS = MAX_LAGS // 8
MIN_LAGS = 96
ACCUMULATE_DELAY = 4

DATA_BITS = 39
CHECK_BITS = 7
CODE_BITS = DATA_BITS + CHECK_BITS
DATA_MASK = (1 << DATA_BITS) - 1
WORD32 = (1 << 32) - 1

INT_ROUNDS_RESET = 19532
BLOCK_ID = 0x41435301

# register map
REG_ID = 0x000
REG_LAGS = 0x004
REG_CTRL = 0x008
REG_INT_ROUNDS = 0x00C
REG_STATUS = 0x010
REG_IRQ_STATUS = 0x014
REG_IRQ_ENABLE = 0x018
REG_SPECTRUM_COUNT = 0x020
REG_OVERRUN_COUNT = 0x024
REG_SEC_COUNT = 0x028
REG_DED_COUNT = 0x02C
REG_VALID_COUNT_LO = 0x030
REG_VALID_COUNT_HI = 0x034
REG_LEVEL_BASE = 0x038
REG_TABLE_ADDR = 0x060
REG_TABLE_WDATA_LO = 0x064
REG_TABLE_WDATA_HI = 0x068
REG_TABLE_RDATA_LO = 0x06C
REG_TABLE_RDATA_HI = 0x070
REG_ERR_INJECT = 0x074

STATUS_SMP_RESET = 1 << 0
STATUS_CFG_BUSY = 1 << 1
STATUS_RUNNING = 1 << 2
STATUS_LAST_DED = 1 << 3

IRQ_SPECTRUM = 1 << 0
IRQ_OVERRUN = 1 << 1
IRQ_SEC = 1 << 2
IRQ_DED = 1 << 3

ERR_INJECT_MASK = 0x033F3F7F
ERR_INJECT_ARM = 1 << 31

STATUS_REGISTERS = (
    REG_SPECTRUM_COUNT, REG_OVERRUN_COUNT, REG_SEC_COUNT, REG_DED_COUNT,
    REG_VALID_COUNT_LO, REG_VALID_COUNT_HI) + tuple(REG_LEVEL_BASE + 4 * i for i in range(8))
READ_ONLY_REGISTERS = (REG_ID, REG_LAGS, REG_STATUS, REG_TABLE_RDATA_LO,
                       REG_TABLE_RDATA_HI) + STATUS_REGISTERS
READ_WRITE_REGISTERS = (REG_CTRL, REG_INT_ROUNDS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                        REG_TABLE_ADDR, REG_TABLE_WDATA_LO, REG_TABLE_WDATA_HI,
                        REG_ERR_INJECT)
MAPPED_REGISTERS = READ_ONLY_REGISTERS + READ_WRITE_REGISTERS


def weight(code):
    return 2 * code - 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


# SEC-DED (46,39) Hsiao code

def _data_columns():
    weight3 = [v for v in range(1 << CHECK_BITS) if bin(v).count("1") == 3]
    return tuple(weight3 + [31, 47, 55, 59])


DATA_COLUMNS = _data_columns()
COLUMNS = DATA_COLUMNS + tuple(1 << j for j in range(CHECK_BITS))
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

_BYTE_CHECK = []
for _byte in range(5):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            _index = 8 * _byte + _bit
            if _value >> _bit & 1 and _index < DATA_BITS:
                _check ^= DATA_COLUMNS[_index]
        _table.append(_check)
    _BYTE_CHECK.append(_table)


def check_bits(data):
    check = 0
    for byte in range(5):
        check ^= _BYTE_CHECK[byte][data >> (8 * byte) & 0xFF]
    return check


def encode(data):
    data &= DATA_MASK
    return data | check_bits(data) << DATA_BITS


def decode(word):
    data = word & DATA_MASK
    syndrome = (word >> DATA_BITS) ^ check_bits(data)
    if syndrome == 0:
        return data, "ok"
    bit = COLUMN_BIT.get(syndrome)
    if bit is None:
        return data, "ded"
    if bit < DATA_BITS:
        data ^= 1 << bit
    return data, "sec"


# lag sums

def sample_weights(codes, valid):
    codes = np.asarray(codes, dtype=np.int64)
    valid = np.asarray(valid, dtype=np.int64)
    return ((2 * codes - 3) * valid[:, None]).reshape(-1)


def block_products(codes, valid, lags=MAX_LAGS):
    # samples before block 0 count as invalid
    weights = sample_weights(codes, valid)
    blocks = len(valid)
    products = np.zeros((lags, blocks), dtype=np.int64)
    for lag in range(lags):
        pair = np.zeros(8 * blocks, dtype=np.int64)
        if lag < 8 * blocks:
            pair[lag:] = weights[lag:] * weights[:8 * blocks - lag]
        products[lag] = pair.reshape(blocks, 8).sum(axis=1)
    return products


class BlockSums:
    def __init__(self, codes, valid, lags=MAX_LAGS):
        codes = np.asarray(codes, dtype=np.int64)
        valid = np.asarray(valid, dtype=np.int64)
        products = block_products(codes, valid, lags)
        self.blocks = len(valid)
        self.products = np.zeros((lags, self.blocks + 1), dtype=np.int64)
        self.products[:, 1:] = np.cumsum(products, axis=1)
        levels = np.stack([(codes == q).sum(axis=1) * valid for q in range(4)])
        self.levels = np.zeros((4, self.blocks + 1), dtype=np.int64)
        self.levels[:, 1:] = np.cumsum(levels, axis=1)

    def lag_sum(self, lag, first, last):
        assert 0 <= first and last < self.blocks
        return int(self.products[lag, last + 1] - self.products[lag, first])

    def level_counts(self, first, last):
        assert 0 <= first and last < self.blocks
        return [int(self.levels[q, last + 1] - self.levels[q, first]) for q in range(4)]


def dump_blocks(round_index, group):
    edge = ROUND_EDGES * round_index + FRAME_EDGES * group
    return edge - ROUND_EDGES + 1 - ACCUMULATE_DELAY, edge - ACCUMULATE_DELAY


def count_blocks(first_round, last_round):
    return (ROUND_EDGES * (first_round - 1) + 1 - ACCUMULATE_DELAY,
            ROUND_EDGES * last_round - ACCUMULATE_DELAY)


# normalization and correction

def reciprocal(count):
    if count == 0:
        return 0, 0
    lead = count.bit_length() - 1
    return (1 << (lead + 32)) // count, lead


def normalize(lag_sum, count):
    if count == 0:
        return 0
    recip, lead = reciprocal(count)
    return sat32((lag_sum * recip) >> (lead + 5))


def correct(normalized, offset, gain):
    difference = normalized - offset
    return sat32((difference * gain) >> 30)


def table_word(gain, offset):
    return (gain & WORD32) << 32 | (offset & WORD32)


def table_fields(word):
    return to_signed(word >> 32, 32), to_signed(word, 32)


def corrected_spectrum(lag_sums, count, table):
    values = []
    for lag, lag_sum in enumerate(lag_sums):
        gain, offset = table_fields(table[lag])
        values.append(correct(normalize(lag_sum, count), offset, gain))
    return values


def pack_beats(values):
    return [(values[2 * b + 1] & WORD32) << 32 | (values[2 * b] & WORD32)
            for b in range(len(values) // 2)]
