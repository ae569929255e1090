# Query frame builder

from dsv_model import COOKIE_CODE, OPT_TYPE, ipv4_checksum, udp_checksum

LETTERS = b"abcdefghijklmnopqrstuvwxyz0123456789-"


def encode_name(labels):
    wire = b""
    for label in labels:
        wire += bytes([len(label)]) + bytes(label)
    return wire + b"\x00"


def random_name(rng, length):
    """Return a name of exactly `length` wire bytes (1 or 3 to 255)."""
    if length == 1:
        return b"\x00"
    if length < 3 or length > 255:
        raise ValueError("no name has %d wire bytes" % length)
    remaining = length - 1
    labels = []
    while remaining:
        if remaining <= 64:
            size = remaining - 1
        else:
            size = min(63, remaining - 3, 1 + rng.getrandbits(6))
        labels.append(bytes(LETTERS[rng.getrandbits(8) % len(LETTERS)] for _ in range(size)))
        remaining -= size + 1
    return encode_name(labels)


def option(code, data):
    return code.to_bytes(2, "big") + len(data).to_bytes(2, "big") + bytes(data)


def cookie_option(data):
    return option(COOKIE_CODE, data)


def opt_record(options=b"", udp_size=1232, ext_rcode=0, version=0, flags=0x0000, rdlength=None):
    if rdlength is None:
        rdlength = len(options)
    record = b"\x00" + OPT_TYPE.to_bytes(2, "big") + udp_size.to_bytes(2, "big")
    record += bytes([ext_rcode, version]) + flags.to_bytes(2, "big")
    return record + rdlength.to_bytes(2, "big") + bytes(options)


def dns_message(name, qtype=1, qclass=1, ident=0x1234, flags=0x0100, counts=None, additional=None, tail=b""):
    """Build a query with a question and an optional additional record."""
    if counts is None:
        counts = (1, 0, 0, 0 if additional is None else 1)
    header = ident.to_bytes(2, "big") + flags.to_bytes(2, "big")
    header += b"".join(count.to_bytes(2, "big") for count in counts)
    message = header + bytes(name) + qtype.to_bytes(2, "big") + qclass.to_bytes(2, "big")
    if additional is not None:
        message += additional
    return message + tail


def frame(message, source, destination, source_mac, destination_mac, source_port=40000, destination_port=53,
          tos=0, ident=0, flags_fragment=0x4000, ttl=64, protocol=17, padding=b""):
    """Wrap a DNS message in UDP, IPv4 and Ethernet with correct lengths and checksums."""
    udp = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    udp += (8 + len(message)).to_bytes(2, "big") + b"\x00\x00" + bytes(message)
    udp = udp[:6] + udp_checksum(source, destination, udp).to_bytes(2, "big") + udp[8:]
    ip = bytes([0x45, tos]) + (20 + len(udp)).to_bytes(2, "big") + ident.to_bytes(2, "big")
    ip += flags_fragment.to_bytes(2, "big") + bytes([ttl, protocol, 0, 0]) + bytes(source) + bytes(destination)
    ip = ip[:10] + ipv4_checksum(ip).to_bytes(2, "big") + ip[12:]
    return bytes(destination_mac) + bytes(source_mac) + b"\x08\x00" + ip + udp + bytes(padding)


class Endpoint:
    """Random addressing for one client and the resolver behind the guard."""

    def __init__(self, rng, source=None):
        self.rng = rng
        self.source = source if source is not None else self._address()
        self.destination = bytes([198, 51, 100, 1 + rng.getrandbits(7)])
        self.source_mac = bytes([0x02]) + rng.getrandbits(40).to_bytes(5, "big")
        self.destination_mac = bytes([0x02, 0x00, 0x5E]) + rng.getrandbits(24).to_bytes(3, "big")
        self.source_port = 1024 + rng.getrandbits(15)

    def _address(self):
        return bytes([10 + self.rng.getrandbits(4)]) + self.rng.getrandbits(24).to_bytes(3, "big")

    def frame(self, message, **fields):
        rng = self.rng
        fields.setdefault("tos", rng.getrandbits(8) & 0xFC)
        fields.setdefault("ident", rng.getrandbits(16))
        fields.setdefault("flags_fragment", 0x4000 if rng.getrandbits(1) else 0)
        fields.setdefault("ttl", 32 + rng.getrandbits(7))
        fields.setdefault("source_port", self.source_port)
        return frame(message, self.source, self.destination, self.source_mac, self.destination_mac, **fields)
