# ---------------------------------------------------------------------------
# ethernet.py : report, register and Ethernet frame bytes
# ---------------------------------------------------------------------------
import struct
import zlib

from . import fixed

ETHERTYPE = 0x88B5
VERSION = 0x01
MSG_DETECTION = 0x01
MSG_DROP = 0x02
MSG_REQUEST = 0x10
MSG_REPLY = 0x11

HEADER_BYTES = 48
ENTRY_BYTES = 8
MAX_ROOTS = 8
MIN_FRAME = 64
PREAMBLE = bytes([0x55] * 7 + [0xD5])

HOST_MAC = bytes([0xFF] * 6)
BOARD_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])

DROP_TIMEOUT = 1
DROP_NEWER = 2
DROP_LINK = 3
DROP_HEADER = 4
DROP_OVERRUN = 5
DROP_CRC = 6
DROP_REPLAY = 7


def float_format(value):
    """Float format of an unsigned value: exponent in bits 31:24, mantissa in 23:0."""
    return fixed.float_field(value)


def float_value(word):
    """Lower bound m * 2^e that a float-format word stands for."""
    return (word & 0xFFFFFF) << (word >> 24)


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
def report_header(message, sequence, reason, format_code, scs, streams, repetitions,
                  thresholds=(), entry_count=0, discarded=0, flags=0):
    """The 48-byte header shared by detection and drop reports."""
    header = struct.pack(">BBHHBBBBBBBBH", message, VERSION, sequence & 0xFFFF,
                         discarded & 0xFFFF, flags, reason, format_code, scs, streams,
                         repetitions, len(thresholds), entry_count, 0)
    words = [float_format(t) for t in thresholds] + [0] * (MAX_ROOTS - len(thresholds))
    return header + struct.pack(">8I", *words)


def entry_bytes(entry):
    """The 8 bytes of one entry (index, delay, TA, power); bit 7 marks a second peak."""
    first = (entry["index"] & 0x3F) | (0x80 if entry.get("second") else 0)
    return struct.pack(">BBHI", first, entry["delay"], entry["ta"], float_format(entry["power"]))


def detection_payload(sequence, config, thresholds, entries, discarded=0, flags=0):
    """Detection report payload: header, one float threshold per root, then the entries."""
    header = report_header(MSG_DETECTION, sequence, 0, config.format_code, config.scs,
                           config.streams, config.repetitions, thresholds, len(entries),
                           discarded, flags)
    return header + b"".join(entry_bytes(entry) for entry in entries)


def drop_payload(sequence, reason, format_code, scs, streams, repetitions, discarded=0, flags=0):
    """Drop report payload: header with the reason, no roots, no thresholds, no entries."""
    return report_header(MSG_DROP, sequence, reason, format_code, scs, streams, repetitions,
                         (), 0, discarded, flags)


def deadline(time_us, scs):
    """Report deadline, one slot after time_us, modulo 65536."""
    return (time_us + (500 if scs else 1000)) & 0xFFFF


def tx_record(payload, deadline_us):
    """Report-builder record as 9-bit words {last, byte}, discarded count zeroed."""
    body = bytearray(payload)
    body[4:6] = b"\x00\x00"
    data = [deadline_us >> 8 & 0xFF, deadline_us & 0xFF] + list(body)
    return [byte | (0x100 if i == len(data) - 1 else 0) for i, byte in enumerate(data)]


# ---------------------------------------------------------------------------
# Register requests and replies
# ---------------------------------------------------------------------------
def request_payload(sequence, operations):
    """Register request payload; operations are (opcode, address, data), opcode 0 read, 1 write."""
    body = struct.pack(">BBHB3x", MSG_REQUEST, VERSION, sequence & 0xFFFF, len(operations))
    for opcode, address, data in operations:
        body += struct.pack(">BxHI", opcode, address, data)
    return body


def reply_payload(sequence, operations, status=0):
    """Register reply payload; operations are (opcode, address, returned data)."""
    body = struct.pack(">BBHBBxx", MSG_REPLY, VERSION, sequence & 0xFFFF, len(operations), status)
    for opcode, address, data in operations:
        body += struct.pack(">BxHI", opcode, address, data)
    return body


# ---------------------------------------------------------------------------
# Ethernet frames
# ---------------------------------------------------------------------------
def mac_frame(payload, destination=HOST_MAC, source=BOARD_MAC, ethertype=ETHERTYPE):
    """Frame from destination to FCS, padded to 64 bytes, FCS least significant byte first."""
    frame = bytes(destination) + bytes(source) + struct.pack(">H", ethertype) + bytes(payload)
    frame += bytes(max(0, MIN_FRAME - 4 - len(frame)))
    return frame + struct.pack("<I", zlib.crc32(frame))


def ethernet_frame(payload, destination=HOST_MAC, source=BOARD_MAC, ethertype=ETHERTYPE):
    """Whole frame on the wire: preamble, SFD, MAC frame with padding and FCS."""
    return PREAMBLE + mac_frame(payload, destination, source, ethertype)


def parse_frame(frame):
    """Split a wire frame into destination, source, EtherType and padded payload; checks the FCS."""
    if frame[:8] != PREAMBLE:
        raise ValueError("bad preamble or SFD")
    body = frame[8:]
    if len(body) < MIN_FRAME:
        raise ValueError("frame shorter than 64 bytes")
    if struct.unpack("<I", body[-4:])[0] != zlib.crc32(body[:-4]):
        raise ValueError("bad FCS")
    return {
        "destination": body[0:6],
        "source": body[6:12],
        "ethertype": struct.unpack(">H", body[12:14])[0],
        "payload": body[14:-4],
    }


def parse_report(payload):
    """Fields of a detection or drop report payload, entries included."""
    fields = struct.unpack(">BBHHBBBBBBBBH", payload[:16])
    names = ("message", "version", "sequence", "discarded", "flags", "reason", "format_code",
             "scs", "streams", "repetitions", "roots", "entry_count", "reserved")
    report = dict(zip(names, fields))
    report["thresholds"] = list(struct.unpack(">8I", payload[16:48]))
    report["entries"] = []
    for i in range(report["entry_count"]):
        offset = HEADER_BYTES + ENTRY_BYTES * i
        first, delay, ta, power = struct.unpack(">BBHI", payload[offset:offset + ENTRY_BYTES])
        report["entries"].append({"index": first & 0x3F, "second": first >> 7, "delay": delay,
                                  "ta": ta, "power": power})
    return report
