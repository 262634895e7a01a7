from kinvara.tables import LOG, RCP


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def lg(value):
    if value <= 1:
        return 0
    top = value.bit_length() - 1
    fraction = value >> (top - 10) if top >= 10 else value << (10 - top)
    return 1024 * top + int(LOG[fraction & 1023])


def mean(values):
    return (sum(values) * int(RCP[len(values)]) + (1 << 14)) >> 15
