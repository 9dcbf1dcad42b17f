"""Block floating point compression and the eCPRI packet bytes."""

from dataclasses import dataclass

PRBS = 66
SUBCARRIERS_PER_PRB = 12
MANTISSA_BITS = 9
MANTISSA_MIN = -(1 << (MANTISSA_BITS - 1))
MANTISSA_MAX = (1 << (MANTISSA_BITS - 1)) - 1
MAX_EXPONENT = 7
PRB_BYTES = 1 + 2 * SUBCARRIERS_PER_PRB * MANTISSA_BITS // 8

HEADER_BYTES = 32
PACKET_BYTES = HEADER_BYTES + PRBS * PRB_BYTES
BEAT_BYTES = 16
BEATS = -(-PACKET_BYTES // BEAT_BYTES)
COMMON_HEADER_END = 18
PAYLOAD_SIZE = PACKET_BYTES - COMMON_HEADER_END
SEQUENCE_OFFSET = 20

ETHERTYPE = 0xAEFE
ECPRI_REVISION = 0x10
MESSAGE_IQ_DATA = 0x00
SEQUENCE_CONTROL = 0x80
UPLINK_VERSION_FILTER = 0x10
UD_COMP_HDR = (MANTISSA_BITS << 4) | 1


# MAC addresses from their register pairs

def mac_address(high, low):
    """Six bytes from a *_HI / *_LO pair, HI[15:8] sent first."""
    return ((high & 0xFFFF) << 32 | (low & 0xFFFF_FFFF)).to_bytes(6, "big")


@dataclass(frozen=True)
class Settings:
    mac_dst_hi: int = 0x0200
    mac_dst_lo: int = 0x0000_0001
    mac_src_hi: int = 0x0200
    mac_src_lo: int = 0x0000_0002

    @property
    def destination(self):
        return mac_address(self.mac_dst_hi, self.mac_dst_lo)

    @property
    def source(self):
        return mac_address(self.mac_src_hi, self.mac_src_lo)


# Block floating point

def bfp_exponent(values):
    """Least e in 0 to 7 for which every v >>> e lies in [-256, 255]."""
    for e in range(MAX_EXPONENT + 1):
        if all(MANTISSA_MIN <= (v >> e) <= MANTISSA_MAX for v in values):
            return e
    raise ValueError("value outside 16 bits")


def compress_prb(real, imag):
    """Exponent and the 24 mantissas (I then Q per resource element) of one PRB."""
    values = [int(v) for pair in zip(real, imag) for v in pair]
    e = bfp_exponent(values)
    return e, [v >> e for v in values]


def pack_prb(exponent, mantissas):
    bits = 0
    for m in mantissas:
        bits = (bits << MANTISSA_BITS) | (m & ((1 << MANTISSA_BITS) - 1))
    return bytes([exponent & 0x0F]) + bits.to_bytes(PRB_BYTES - 1, "big")


def unpack_prb(data):
    exponent = data[0] & 0x0F
    bits = int.from_bytes(data[1:PRB_BYTES], "big")
    count = 2 * SUBCARRIERS_PER_PRB
    mantissas = []
    for n in range(count):
        m = (bits >> (MANTISSA_BITS * (count - 1 - n))) & ((1 << MANTISSA_BITS) - 1)
        mantissas.append(m - (1 << MANTISSA_BITS) if m & (1 << (MANTISSA_BITS - 1)) else m)
    return exponent, mantissas


def compress(real, imag):
    """The 1,848 payload bytes of the 792 subcarriers, in subcarrier order."""
    if len(real) != PRBS * SUBCARRIERS_PER_PRB or len(imag) != len(real):
        raise ValueError("792 subcarriers expected")
    payload = bytearray()
    for prb in range(PRBS):
        span = slice(SUBCARRIERS_PER_PRB * prb, SUBCARRIERS_PER_PRB * (prb + 1))
        payload += pack_prb(*compress_prb(real[span], imag[span]))
    return bytes(payload)


# Packet

def header(frame_id, subframe_id, slot_id, symbol_id, eaxc_id, sequence, settings=Settings()):
    data = bytearray()
    data += settings.destination
    data += settings.source
    data += ETHERTYPE.to_bytes(2, "big")
    data += bytes([ECPRI_REVISION, MESSAGE_IQ_DATA])
    data += PAYLOAD_SIZE.to_bytes(2, "big")
    data += (eaxc_id & 0xFFFF).to_bytes(2, "big")
    data += bytes([sequence & 0xFF, SEQUENCE_CONTROL, UPLINK_VERSION_FILTER, frame_id & 0xFF])
    data += bytes([((subframe_id & 0xF) << 4) | ((slot_id >> 2) & 0xF),
                   ((slot_id & 0x3) << 6) | (symbol_id & 0x3F)])
    # sectionId 0, rb 0, symInc 0, startPrbu 0, then numPrbu
    data += bytes([0, 0, 0, PRBS])
    data += bytes([UD_COMP_HDR, 0])
    return bytes(data)


def ecpri_packet(real, imag, frame_id, subframe_id, slot_id, symbol_id, eaxc_id, sequence=0,
                 settings=Settings()):
    """Packet of one carrier-symbol from its 792 subcarriers."""
    packet = header(frame_id, subframe_id, slot_id, symbol_id, eaxc_id, sequence, settings)
    return packet + compress(real, imag)


def beats(packet):
    """(tdata, tkeep, tlast) per beat, packet byte 0 in tdata[7:0]."""
    result = []
    for n in range(0, len(packet), BEAT_BYTES):
        chunk = packet[n:n + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        last = n + BEAT_BYTES >= len(packet)
        result.append((int.from_bytes(chunk, "little"), keep, last))
    return result


@dataclass
class Decoded:
    destination: bytes
    source: bytes
    ethertype: int
    revision: int
    message_type: int
    payload_size: int
    eaxc_id: int
    sequence: int
    sequence_control: int
    direction_version_filter: int
    frame_id: int
    subframe_id: int
    slot_id: int
    symbol_id: int
    section_word: int
    start_prb: int
    prbs: int
    compression_header: int
    reserved: int
    exponents: list
    mantissas: list


def decode(packet):
    """Fields of a packet, read back by offset."""
    payload = packet[HEADER_BYTES:]
    exponents = []
    mantissas = []
    for prb in range(len(payload) // PRB_BYTES):
        e, m = unpack_prb(payload[PRB_BYTES * prb:PRB_BYTES * (prb + 1)])
        exponents.append(e)
        mantissas.append(m)
    return Decoded(
        destination=packet[0:6],
        source=packet[6:12],
        ethertype=int.from_bytes(packet[12:14], "big"),
        revision=packet[14],
        message_type=packet[15],
        payload_size=int.from_bytes(packet[16:18], "big"),
        eaxc_id=int.from_bytes(packet[18:20], "big"),
        sequence=packet[20],
        sequence_control=packet[21],
        direction_version_filter=packet[22],
        frame_id=packet[23],
        subframe_id=packet[24] >> 4,
        slot_id=((packet[24] & 0xF) << 2) | (packet[25] >> 6),
        symbol_id=packet[25] & 0x3F,
        section_word=int.from_bytes(packet[26:28], "big"),
        start_prb=((packet[27] & 0x3) << 8) | packet[28],
        prbs=packet[29],
        compression_header=packet[30],
        reserved=packet[31],
        exponents=exponents,
        mantissas=mantissas,
    )
