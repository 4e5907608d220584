"""Multicast engine reference model"""

from dataclasses import dataclass, field

HEADER_BYTES = 32
ROUTE_BYTES = 29
PORTS = 16
TILES = 8
ROWS = 4

KIND_BITMAP = 0b01
KIND_TREE = 0b10

MAP_ENTRY_MASK = 0x1FF
MAP_ENABLE = 0x100

REG_MAP_BROADCAST = 0x80
REG_HEADERS_LINK0 = 0x90
REG_HEADERS_LINK1 = 0x91
REG_COPIES_LINK0 = 0x92
REG_MALFORMED = 0x96
COUNTER_MASK = 0xFFFFFFFF


@dataclass
class Field:
    kind: int
    port_set: int
    ports: list
    lengths: list
    malformed: bool
    reason: str = ""


@dataclass
class Copy:
    """One copy as a tile leaves it: the merge fields are still zero."""
    route: bytes
    port: int
    first: bool
    last: bool
    malformed: bool

    @property
    def length(self):
        return len(self.route)


@dataclass
class Header:
    data: bytes
    sideband: int = 0
    copies: list = field(default_factory=list)


def header_value(data):
    """Pack 32 header bytes into the 256-bit port value, byte 0 on top."""
    assert len(data) == HEADER_BYTES
    return int.from_bytes(data, "big")


def header_bytes(value):
    return value.to_bytes(HEADER_BYTES, "big")


def decode(data):
    """Decode this hop's field and apply the malformed rule."""
    kind = data[0] >> 6
    port_set = (data[1] << 8) | data[2]
    ports = [p for p in range(PORTS) if port_set >> p & 1]
    n = len(ports)
    lengths = []
    if kind == KIND_TREE:
        lengths = list(data[3:3 + n])

    # Check the field
    reason = ""
    if kind not in (KIND_BITMAP, KIND_TREE):
        reason = f"kind {kind:02b}"
    elif n == 0:
        reason = "empty port set"
    elif kind == KIND_TREE and sum(lengths) > ROUTE_BYTES - n:
        reason = f"lengths {sum(lengths)} over {ROUTE_BYTES - n}"
    return Field(kind, port_set, ports, lengths, bool(reason), reason)


def copies(data):
    """Copies of one header in the order they leave, ascending port."""
    hop = decode(data)
    if hop.malformed:
        return [Copy(b"", 0, True, True, True)]

    # Cut each child's route
    routes = []
    if hop.kind == KIND_BITMAP:
        routes = [bytes(data[3:])] * len(hop.ports)
    else:
        start = 3 + len(hop.ports)
        for length in hop.lengths:
            routes.append(bytes(data[start:start + length]))
            start += length

    count = len(hop.ports)
    return [Copy(route, port, k == 0, k == count - 1, False)
            for k, (port, route) in enumerate(zip(hop.ports, routes))]


def encode_copy(copy, sideband=0, tile=0, entry=None):
    """Build the 272-bit copy; with no map entry the merge fields stay zero."""
    route = copy.route + bytes(ROUTE_BYTES - len(copy.route))
    queue = 0
    discard = copy.malformed
    if entry is not None:
        queue = entry & 0xFF
        discard = discard or not entry & MAP_ENABLE
    else:
        tile = 0
    value = sideband << 256
    value |= int.from_bytes(route, "big") << 24
    value |= queue << 16
    value |= copy.port << 12
    value |= tile << 9
    value |= copy.length << 4
    value |= int(copy.last) << 3
    value |= int(copy.first) << 2
    value |= int(copy.malformed) << 1
    value |= int(discard)
    return value


def decode_copy(value):
    """Split a 272-bit copy into its named fields."""
    length = value >> 4 & 0x1F
    return {
        "sideband": value >> 256 & 0xFFFF,
        "route": (value >> 24 & (1 << 232) - 1).to_bytes(ROUTE_BYTES, "big"),
        "queue": value >> 16 & 0xFF,
        "port": value >> 12 & 0xF,
        "tile": value >> 9 & 0x7,
        "length": length,
        "last": bool(value >> 3 & 1),
        "first": bool(value >> 2 & 1),
        "malformed": bool(value >> 1 & 1),
        "discard": bool(value & 1),
    }


def link_of_tile(tile):
    """Link k carries tile k and tile 4 + k."""
    return tile % ROWS


class Engine:
    """Register map and counters, with the copy merge's map lookup."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.maps = [[0] * PORTS for _ in range(TILES)]
        self.headers = [0, 0]
        self.copies_sent = [0] * ROWS
        self.malformed = 0

    def write(self, address, data):
        address &= 0xFF
        entry = data & MAP_ENTRY_MASK
        if address < 0x80:
            self.maps[address >> 4][address & 0xF] = entry
        elif address < 0x90:
            for tile in range(TILES):
                self.maps[tile][address & 0xF] = entry
        elif address in (REG_HEADERS_LINK0, REG_HEADERS_LINK1):
            self.headers[address - REG_HEADERS_LINK0] = 0
        elif REG_COPIES_LINK0 <= address < REG_COPIES_LINK0 + ROWS:
            self.copies_sent[address - REG_COPIES_LINK0] = 0
        elif address == REG_MALFORMED:
            self.malformed = 0

    def read(self, address):
        address &= 0xFF
        if address < 0x80:
            return self.maps[address >> 4][address & 0xF]
        if address < 0x90:
            return self.maps[0][address & 0xF]
        if address in (REG_HEADERS_LINK0, REG_HEADERS_LINK1):
            return self.headers[address - REG_HEADERS_LINK0]
        if REG_COPIES_LINK0 <= address < REG_COPIES_LINK0 + ROWS:
            return self.copies_sent[address - REG_COPIES_LINK0]
        if address == REG_MALFORMED:
            return self.malformed
        return 0

    def accept(self, link, data, sideband=0):
        """Count an accepted header and return its copies before the merge."""
        self.headers[link] = self.headers[link] + 1 & COUNTER_MASK
        result = copies(data)
        if result[0].malformed:
            self.malformed = self.malformed + 1 & COUNTER_MASK
        return result

    def merge(self, copy, tile, sideband):
        """Apply the map of the tile that made the copy, and count it."""
        link = link_of_tile(tile)
        self.copies_sent[link] = self.copies_sent[link] + 1 & COUNTER_MASK
        return encode_copy(copy, sideband, tile, self.maps[tile][copy.port])


# Header builders

def bitmap_header(ports, route, spare=0):
    """Bitmap field for the given ports followed by 29 route bytes."""
    port_set = sum(1 << p for p in ports)
    route = bytes(route) + bytes(ROUTE_BYTES - len(route))
    return bytes([KIND_BITMAP << 6 | spare & 0x3F, port_set >> 8, port_set & 0xFF]) + route[:ROUTE_BYTES]


def tree_header(ports, subtrees, filler=b"", spare=0):
    """Tree field with one subtree per port, ascending, then filler bytes."""
    ports = sorted(ports)
    assert len(ports) == len(subtrees)
    port_set = sum(1 << p for p in ports)
    body = bytes([KIND_TREE << 6 | spare & 0x3F, port_set >> 8, port_set & 0xFF])
    body += bytes(len(s) for s in subtrees) + b"".join(subtrees)
    body += bytes(filler)
    body = body[:HEADER_BYTES]
    return body + bytes(HEADER_BYTES - len(body))


def raw_header(kind, port_set, tail):
    """Any descriptor and port set, followed by raw bytes."""
    body = bytes([kind << 6, port_set >> 8 & 0xFF, port_set & 0xFF]) + bytes(tail)
    body = body[:HEADER_BYTES]
    return body + bytes(HEADER_BYTES - len(body))
