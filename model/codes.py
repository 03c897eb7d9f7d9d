# Flit codes and packet formats

FLIT_BITS = 272
PAYLOAD_BITS = 256
LINK_WORD_BITS = 288

CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF

CONFIG_KEY = 0x464F5243

WORD_COUNT = 5
DATA_BITS = 57
CODE_BITS = 64

PORT_COUNT = 5
LOCAL_PORT = 4
TOP_TARGET = 5


def mask(width):
    return (1 << width) - 1


def field(value, high, low):
    return (value >> low) & mask(high - low + 1)


# CRC-16, one bit per step, most significant bit first
def crc16(value, width, initial=CRC_INITIAL):
    register = initial
    for position in range(width - 1, -1, -1):
        feedback = ((register >> 15) & 1) ^ ((value >> position) & 1)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def flit_crc(flit):
    return crc16(flit & mask(FLIT_BITS), FLIT_BITS)


def link_word(flit, crc=None):
    if crc is None:
        crc = flit_crc(flit)
    return (crc << FLIT_BITS) | (flit & mask(FLIT_BITS))


def split_link_word(word):
    return word & mask(FLIT_BITS), field(word, 287, 272)


def config_crc(payload):
    return crc16(payload >> 16, PAYLOAD_BITS - 16)


# Flit header
def make_header(poison=0, kind=0, injection_slot=0):
    return ((poison & 1) << 15) | ((kind & 7) << 12) | (injection_slot & 0xFF)


def make_flit(header, payload):
    return ((header & 0xFFFF) << PAYLOAD_BITS) | (payload & mask(PAYLOAD_BITS))


def flit_header(flit):
    return field(flit, 271, 256)


def flit_payload(flit):
    return flit & mask(PAYLOAD_BITS)


def flit_poison(flit):
    return field(flit, 271, 271)


def set_poison(flit):
    return flit | (1 << 271)


# SEC-DED (64,57) bit positions
PARITY_POSITIONS = [1, 2, 4, 8, 16, 32]
DATA_POSITIONS = [position for position in range(3, 64) if position & (position - 1)]


def secded_encode(data):
    code = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            code |= 1 << position

    # Set each Hamming parity bit over the positions that have its bit set
    for parity_position in PARITY_POSITIONS:
        parity = 0
        for position in range(1, 64):
            if position & parity_position and position != parity_position:
                parity ^= (code >> position) & 1
        code |= parity << parity_position

    # Set the overall parity over bits 63:1
    overall = bin(code >> 1).count("1") & 1
    return code | overall


def secded_syndrome(code):
    syndrome = 0
    for position in range(1, 64):
        if (code >> position) & 1:
            syndrome ^= position
    return syndrome


def secded_extract(code):
    data = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (code >> position) & 1:
            data |= 1 << index
    return data


def secded_decode(code):
    """Return (data, corrected, uncorrectable)."""
    syndrome = secded_syndrome(code)
    parity = bin(code).count("1") & 1
    if syndrome == 0 and parity == 0:
        return secded_extract(code), False, False
    if parity == 1:
        return secded_extract(code ^ (1 << syndrome)), True, False
    return secded_extract(code), False, True


# Buffer entry: five code words, word w holding flit bits [57w+56:57w]
def flit_to_data_words(flit):
    return [field(flit, DATA_BITS * index + DATA_BITS - 1, DATA_BITS * index)
            for index in range(WORD_COUNT)]


def data_words_to_flit(words):
    flit = 0
    for index, word in enumerate(words):
        flit |= (word & mask(DATA_BITS)) << (DATA_BITS * index)
    return flit & mask(FLIT_BITS)


def encode_entry(flit):
    return [secded_encode(word) for word in flit_to_data_words(flit)]


def decode_entry(codes):
    """Return (flit, any corrected, any uncorrectable)."""
    results = [secded_decode(code) for code in codes]
    flit = data_words_to_flit([result[0] for result in results])
    corrected = any(result[1] for result in results)
    uncorrectable = any(result[2] for result in results)
    return flit, corrected, uncorrectable


# Slot-table entry
def parity(value):
    return bin(value).count("1") & 1


def make_table_entry(rx_we=0, rx_addr=0, tx_re=0, tx_addr=0, tx_port=0, bypass=0):
    entry = (rx_we & 1) | ((rx_addr & 0x7F) << 1) | ((tx_re & 1) << 8)
    entry |= ((tx_addr & 0x7F) << 9) | ((tx_port & 7) << 16) | ((bypass & 1) << 19)
    entry |= parity(field(entry, 7, 0)) << 20
    entry |= parity(field(entry, 19, 8)) << 21
    return entry


REVISIONS = ("base", "final")


class TableAction:
    """Decoded entry. Bit 19 is illegal in the base and the bypass select in the final drop."""

    def __init__(self, entry, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        self.entry = entry & mask(34)
        self.rx_we = field(entry, 0, 0)
        self.rx_addr = field(entry, 7, 1)
        self.tx_re = field(entry, 8, 8)
        self.tx_addr = field(entry, 15, 9)
        self.tx_port = field(entry, 18, 16)
        self.bypass = field(entry, 19, 19)
        low_good = parity(field(entry, 7, 0)) == field(entry, 20, 20)
        high_good = parity(field(entry, 19, 8)) == field(entry, 21, 21)
        self.error = not (low_good and high_good) or self.tx_port > LOCAL_PORT
        if revision == "base" and self.bypass:
            self.error = True

    @property
    def receive(self):
        return bool(self.rx_we) and not self.error

    @property
    def transmit(self):
        return bool(self.tx_re) and not self.error

    @property
    def bypassed(self):
        return self.transmit and bool(self.bypass)

    def __repr__(self):
        return ("TableAction(rx_we=%d, rx_addr=%d, tx_re=%d, tx_addr=%d, tx_port=%d, bypass=%d, error=%s)"
                % (self.rx_we, self.rx_addr, self.tx_re, self.tx_addr, self.tx_port, self.bypass,
                   self.error))


# Configuration commands and packets
COMMAND_TABLE = 0
COMMAND_REGISTER = 1


def make_command(target, kind, address, data, valid=1):
    return (((valid & 1) << 47) | ((target & 7) << 44) | ((kind & 3) << 42)
            | ((address & 0xFF) << 34) | (data & mask(34)))


def split_command(command):
    return {
        "valid": field(command, 47, 47),
        "target": field(command, 46, 44),
        "kind": field(command, 43, 42),
        "address": field(command, 41, 34),
        "data": field(command, 33, 0),
    }


def make_config_payload(commands, key=CONFIG_KEY, corrupt_crc=False):
    if len(commands) > 4:
        raise ValueError("a configuration packet holds at most four commands")
    commands = list(commands) + [0] * (4 - len(commands))
    payload = (key & mask(32)) << 224
    for index, command in enumerate(commands):
        payload |= (command & mask(48)) << (176 - 48 * index)
    crc = config_crc(payload)
    if corrupt_crc:
        crc ^= 1
    return payload | crc


def parse_config_payload(payload):
    """Return the list of valid commands, or None when the packet must be dropped."""
    if field(payload, 255, 224) != CONFIG_KEY:
        return None
    if field(payload, 15, 0) != config_crc(payload):
        return None
    commands = []
    for index in range(4):
        command = field(payload, 223 - 48 * index, 176 - 48 * index)
        parts = split_command(command)
        if not parts["valid"]:
            continue
        if parts["target"] > TOP_TARGET or parts["kind"] > COMMAND_REGISTER:
            return None
        commands.append(parts)
    return commands


def config_packets_for_writes(commands):
    """Pack a list of commands four to a packet."""
    return [make_config_payload(commands[index:index + 4]) for index in range(0, len(commands), 4)]
