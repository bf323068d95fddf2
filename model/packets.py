# ----------------------------------------------------------------
# packets.py  Inbound configuration packet builders
# ----------------------------------------------------------------
from model.tables import pack_word

REG_WRITE = 0x1
REG_READ  = 0x2
TBL_LOAD  = 0x3
TBL_READ  = 0x4

ADDR_ID     = 0x00
ADDR_CTRL   = 0x04
ADDR_STATUS = 0x08


def reg_write(address, data):
    return [(REG_WRITE << 28) | (address & 0xFF), data & 0xFFFFFFFF]


def reg_read(address):
    return [(REG_READ << 28) | (address & 0xFF)]


def ctrl_value(enable, mute):
    return (enable & 0xF) | ((mute & 0xF) << 8)


def tbl_load(branch, first_address, words):
    """words: list of four-field tuples, at most 256."""
    count = len(words)
    if not 1 <= count <= 256:
        raise ValueError(f"TBL_LOAD carries 1 to 256 words, got {count}")
    header = (TBL_LOAD << 28) | ((branch & 3) << 24) | ((count - 1) << 16) | (first_address & 0xFF)
    packet = [header]
    for fields in words:
        packet += pack_word(fields)
    return packet


def tbl_read(channel, branch, field, address):
    return [(TBL_READ << 28) | ((channel & 3) << 26) | ((branch & 3) << 24) | ((field & 3) << 22)
            | (address & 0xFF)]


def load_all(tables):
    """Full load of the four branches of one table set."""
    packets = []
    for branch, words in enumerate(tables):
        packets += tbl_load(branch, 0, list(words))
    return packets
