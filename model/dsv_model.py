# Guard reference model

from siphash import siphash24_bytes

MASK32 = 0xFFFFFFFF
BEAT_BYTES = 32
FULL_KEEP = 0xFFFFFFFF
MAX_BEATS = 18
MAX_MESSAGE = 512
QUESTION_OFFSET = 54

# Register map
REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_SEED = 0x003
REG_MAX_AGE = 0x004
REG_SWEEP_INTERVAL = 0x005
REG_EPOCH_SHIFT = 0x006
REG_WINDOW_BACK = 0x007
REG_WINDOW_AHEAD = 0x008
REG_KEY0 = 0x010
REG_KEY1 = 0x011
REG_KEY2 = 0x012
REG_KEY3 = 0x013
REG_KEY_WRITE = 0x014
REG_BIST_CTRL = 0x020
REG_BIST_STATUS = 0x021
REG_COUNTERS = 0x040
ID_VALUE = 0x44535601

COUNTER_NAMES = [
    "frames_in",
    "pass_disabled",
    "pass_host",
    "pass_listed",
    "reply_tc",
    "pass_admitted",
    "reply_badcookie",
    "inserts",
    "replacements",
    "refreshes",
    "expiries",
    "hash_jobs",
    "bank_conflicts",
    "discarded_beats",
]

# Sweep counters at 0x04E and 0x04F, mapped from ECO 1 on
ECO_COUNTER_NAMES = [
    "sweep_accesses",
    "sweep_waits",
]

# Descriptor kinds
KIND_DISABLED = 0
KIND_HOST = 1
KIND_NO_COOKIE = 2
KIND_CLIENT_ONLY = 3
KIND_SERVER_COOKIE = 4

# Verdict actions
ACTION_PASS = 0
ACTION_TC = 1
ACTION_BADCOOKIE = 2

EMPTY_WAY = 0x0000003F
EMPTY_AGE = 63
WAYS = 4
BANKS = 8
ROWS = 256
TENANTS = 64

OPT_TYPE = 41
COOKIE_CODE = 10
REPLY_UDP_SIZE = 1232
BADCOOKIE_RCODE = 23


# Ones-complement arithmetic
def ones_sum(data, start=0):
    total = start
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    for offset in range(0, len(data), 2):
        total += (data[offset] << 8) | data[offset + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def udp_checksum(source, destination, segment):
    pseudo = bytes(source) + bytes(destination) + bytes([0, 17]) + len(segment).to_bytes(2, "big")
    value = ~ones_sum(pseudo + bytes(segment)) & 0xFFFF
    return 0xFFFF if value == 0 else value


def question_sum(frame, qend):
    return ones_sum(frame[QUESTION_OFFSET:qend])


# Allow-list address mix
def mix(address, seed):
    x = (address ^ seed) & MASK32
    x ^= x >> 16
    x = (x + (x << 5)) & MASK32
    x ^= x >> 11
    x = (x + (x << 9)) & MASK32
    x ^= x >> 15
    return x


def _undo_xorshift(value, shift):
    result = value
    for _ in range(32 // shift + 1):
        result = value ^ (result >> shift)
    return result & MASK32


def unmix(mixed, seed):
    x = _undo_xorshift(mixed, 15)
    x = (x * pow(1 + (1 << 9), -1, 1 << 32)) & MASK32
    x = _undo_xorshift(x, 11)
    x = (x * pow(1 + (1 << 5), -1, 1 << 32)) & MASK32
    x = _undo_xorshift(x, 16)
    return (x ^ seed) & MASK32


def bucket(address, seed):
    mixed = mix(address, seed)
    return mixed & 0x7, (mixed >> 3) & 0xFF, mixed >> 11


def way_word(fingerprint, age):
    return ((fingerprint & 0x3FFFFFF) << 6) | (age & 0x3F)


class AllowList:
    def __init__(self):
        self.banks = [[[EMPTY_WAY] * WAYS for _ in range(ROWS)] for _ in range(BANKS)]
        self.evicted = None

    def clear(self):
        for rows in self.banks:
            for row in range(ROWS):
                rows[row] = [EMPTY_WAY] * WAYS

    def _find(self, ways, fingerprint):
        for index, word in enumerate(ways):
            if word & 0x3F != EMPTY_AGE and word >> 6 == fingerprint:
                return index
        return None

    def lookup(self, address, seed):
        bank, row, fingerprint = bucket(address, seed)
        ways = self.banks[bank][row]
        index = self._find(ways, fingerprint)
        if index is None:
            return False
        ways[index] = way_word(fingerprint, 0)
        return True

    def insert(self, address, seed):
        bank, row, fingerprint = bucket(address, seed)
        ways = self.banks[bank][row]
        index = self._find(ways, fingerprint)
        if index is not None:
            ways[index] = way_word(fingerprint, 0)
            return "refresh"
        ages = [word & 0x3F for word in ways]
        if EMPTY_AGE in ages:
            ways[ages.index(EMPTY_AGE)] = way_word(fingerprint, 0)
            return "insert"
        oldest = ages.index(max(ages))
        self.evicted = ways[oldest] >> 6
        ways[oldest] = way_word(fingerprint, 0)
        return "replace"

    def sweep(self, max_age):
        expiries = 0
        for rows in self.banks:
            for ways in rows:
                for index, word in enumerate(ways):
                    age = word & 0x3F
                    if age == EMPTY_AGE:
                        continue
                    age += 1
                    if age > max_age:
                        ways[index] = EMPTY_WAY
                        expiries += 1
                    else:
                        ways[index] = (word & ~0x3F) | age
        return expiries

    def live_entries(self):
        return sum(1 for rows in self.banks for ways in rows for word in ways if word & 0x3F != EMPTY_AGE)


def counter_names(eco=1):
    return COUNTER_NAMES + (ECO_COUNTER_NAMES if eco >= 1 else [])


def bank_sweep(interval, taken, live_rows=()):
    """Run one bank's sweep around the cycles that lookups and inserts take its port.

    taken[c] is true when a lookup or insert reads or writes the bank in cycle c.
    The sweep of a row in live_rows writes two cycles after its read. Returns the
    sweep accesses and the cycles in which a due sweep access waited.
    """
    live_rows = set(live_rows)
    countdown = 0
    row = 0
    writes = set()
    accesses = 0
    waits = 0
    for cycle, held in enumerate(taken):
        if cycle in writes and held:
            raise ValueError("cycle %d: a lookup or insert meets the sweep's write" % cycle)
        due = interval != 0 and countdown == 0
        if due and not held and cycle not in writes:
            accesses += 1
            if row in live_rows:
                writes.add(cycle + 2)
            row = (row + 1) % ROWS
            countdown = interval - 1
            continue
        if due and held:
            waits += 1
        if countdown:
            countdown -= 1
    return accesses, waits


class SecretTable:
    def __init__(self):
        self.rows = [0] * TENANTS

    def write(self, tenant, slot, k0, k1):
        key = (k1 << 64) | k0
        shift = 128 * (slot & 1)
        row = self.rows[tenant] & ~(((1 << 128) - 1) << shift)
        self.rows[tenant] = row | (key << shift)

    def key(self, tenant, slot):
        word = (self.rows[tenant] >> (128 * (slot & 1))) & ((1 << 128) - 1)
        k0 = word & ((1 << 64) - 1)
        k1 = word >> 64
        return k0.to_bytes(8, "little") + k1.to_bytes(8, "little")

    def zero(self):
        self.rows = [0] * TENANTS


def key_registers(key):
    """Split a 16-byte secret into the KEY0..KEY3 register values."""
    return [int.from_bytes(key[offset:offset + 4], "little") for offset in (0, 4, 8, 12)]


# Server cookie hash input, as in RFC 9018 (Interoperable Domain Name System
# (DNS) Server Cookies), section 4
def cookie_message(client_cookie, version, reserved, timestamp, source):
    return bytes(client_cookie) + bytes([version]) + bytes(reserved) + timestamp.to_bytes(4, "big") + bytes(source)


def cookie_hash(key, client_cookie, version, reserved, timestamp, source):
    return siphash24_bytes(key, cookie_message(client_cookie, version, reserved, timestamp, source))


def hash_ports(key, message):
    """Return cookie_hash's in_key, in_msg and out_hash values for one job."""
    k0 = int.from_bytes(key[0:8], "little")
    k1 = int.from_bytes(key[8:16], "little")
    digest = siphash24_bytes(key, message)
    return (k1 << 64) | k0, int.from_bytes(message, "big"), int.from_bytes(digest, "big")


def server_cookie(key, client_cookie, timestamp, source):
    digest = cookie_hash(key, client_cookie, 1, b"\x00\x00\x00", timestamp, source)
    return bytes([1, 0, 0, 0]) + timestamp.to_bytes(4, "big") + digest


# Beats
def frame_to_beats(frame):
    beats = []
    for offset in range(0, len(frame), BEAT_BYTES):
        chunk = frame[offset:offset + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        last = offset + BEAT_BYTES >= len(frame)
        beats.append((bytes(chunk) + bytes(BEAT_BYTES - len(chunk)), keep, last))
    return beats


def beats_packed(beats):
    for index, (_, keep, last) in enumerate(beats):
        if index < len(beats) - 1:
            if keep != FULL_KEEP or last:
                return False
        elif not last or keep == 0 or keep & (keep + 1):
            return False
    return True


def beats_to_frame(beats):
    data = b""
    for chunk, keep, _ in beats:
        data += chunk[:bin(keep).count("1")]
    return data


class Descriptor:
    def __init__(self, kind, reason=""):
        self.kind = kind
        self.reason = reason
        self.source = b"\x00" * 4
        self.client_cookie = b""
        self.cookie_length = 0
        self.server = b""
        self.qend = 0
        self.has_opt = False

    @property
    def version(self):
        return self.server[0] if self.server else 0

    @property
    def reserved(self):
        return self.server[1:4]

    @property
    def timestamp(self):
        return int.from_bytes(self.server[4:8], "big")

    @property
    def hash(self):
        return self.server[8:16]


def _host(reason):
    return Descriptor(KIND_HOST, reason)


def parse_name(message, offset):
    """Return the offset after the name, or a host reason string."""
    start = offset
    while True:
        if offset >= len(message):
            return "name runs past the message"
        length = message[offset]
        if length & 0xC0 == 0xC0:
            return "compression pointer"
        if length > 63:
            return "label over 63"
        offset += 1 + length
        if offset - start > 255:
            return "name over 255 bytes"
        if length == 0:
            return offset


def parse_query(frame):
    """Classify a packed frame as the parser does, without the enable and allow-list."""
    if len(frame) < 14 or frame[12:14] != b"\x08\x00":
        return _host("not IPv4")
    if len(frame) < 34:
        return _host("IPv4 header truncated")
    if frame[14] & 0x0F != 5:
        return _host("IHL not 5")
    if int.from_bytes(frame[20:22], "big") & 0x3FFF:
        return _host("fragment")
    if frame[23] != 17:
        return _host("not UDP")
    if len(frame) < 42:
        return _host("UDP header truncated")
    if int.from_bytes(frame[36:38], "big") != 53:
        return _host("UDP port not 53")
    total_length = int.from_bytes(frame[16:18], "big")
    udp_length = int.from_bytes(frame[38:40], "big")
    if udp_length != total_length - 20 or len(frame) < 14 + total_length or udp_length < 8:
        return _host("length mismatch")
    if udp_length - 8 > MAX_MESSAGE:
        return _host("message over 512 bytes")
    message = frame[42:14 + total_length]
    if len(message) < 12:
        return _host("DNS header truncated")
    flags = int.from_bytes(message[2:4], "big")
    counts = [int.from_bytes(message[offset:offset + 2], "big") for offset in (4, 6, 8, 10)]
    if flags & 0x8000:
        return _host("QR set")
    if flags & 0x7800:
        return _host("opcode not 0")
    if counts[0] != 1:
        return _host("QDCOUNT not 1")
    if counts[1] != 0 or counts[2] != 0:
        return _host("answer or authority records")
    if counts[3] > 1:
        return _host("ARCOUNT over 1")
    name_end = parse_name(message, 12)
    if isinstance(name_end, str):
        return _host(name_end)
    question_end = name_end + 4
    if question_end > len(message):
        return _host("question runs past the message")

    descriptor = Descriptor(KIND_NO_COOKIE)
    descriptor.source = frame[26:30]
    descriptor.qend = 42 + question_end
    if counts[3] == 0:
        return descriptor

    # OPT record
    if question_end + 11 > len(message):
        return _host("OPT runs past the message")
    if message[question_end] != 0 or int.from_bytes(message[question_end + 1:question_end + 3], "big") != OPT_TYPE:
        return _host("additional record not OPT")
    rdata_start = question_end + 11
    rdata_end = rdata_start + int.from_bytes(message[question_end + 9:question_end + 11], "big")
    if rdata_end > len(message):
        return _host("OPT RDATA runs past the message")
    if rdata_end < len(message):
        return _host("bytes after OPT")
    descriptor.has_opt = True

    # Options
    cookie = None
    offset = rdata_start
    while offset < rdata_end:
        if offset + 4 > rdata_end:
            return _host("option header runs past RDATA")
        code = int.from_bytes(message[offset:offset + 2], "big")
        length = int.from_bytes(message[offset + 2:offset + 4], "big")
        if offset + 4 + length > rdata_end:
            return _host("option runs past RDATA")
        if code == COOKIE_CODE:
            if cookie is not None:
                return _host("two COOKIE options")
            cookie = message[offset + 4:offset + 4 + length]
        offset += 4 + length
    if cookie is None:
        return descriptor
    if len(cookie) < 8 or 9 <= len(cookie) <= 15 or len(cookie) > 40:
        return _host("COOKIE length %d" % len(cookie))

    descriptor.client_cookie = cookie[:8]
    descriptor.cookie_length = len(cookie)
    if len(cookie) == 24 and cookie[8] == 1:
        descriptor.kind = KIND_SERVER_COOKIE
        descriptor.server = cookie[8:24]
    else:
        descriptor.kind = KIND_CLIENT_ONLY
    return descriptor


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def build_reply(frame, descriptor, action, timestamp=0, digest=b""):
    """Build the TC or BADCOOKIE reply to a parsed query frame."""
    qend = descriptor.qend
    badcookie = action == ACTION_BADCOOKIE
    with_opt = badcookie or descriptor.has_opt

    # DNS header and question
    query_flags = int.from_bytes(frame[44:46], "big")
    flags = 0x8000 | (query_flags & 0x7800) | (query_flags & 0x0100) | (query_flags & 0x0010)
    flags |= (BADCOOKIE_RCODE & 0xF) if badcookie else 0x0200
    header = frame[42:44] + flags.to_bytes(2, "big") + bytes([0, 1, 0, 0, 0, 0, 0, 1 if with_opt else 0])
    message = header + frame[QUESTION_OFFSET:qend]

    # OPT record
    if with_opt:
        message += b"\x00" + OPT_TYPE.to_bytes(2, "big") + REPLY_UDP_SIZE.to_bytes(2, "big")
        message += bytes([BADCOOKIE_RCODE >> 4 if badcookie else 0, 0, 0, 0])
        if badcookie:
            cookie = descriptor.client_cookie + bytes([1, 0, 0, 0]) + timestamp.to_bytes(4, "big") + bytes(digest)
            option = COOKIE_CODE.to_bytes(2, "big") + len(cookie).to_bytes(2, "big") + cookie
            message += len(option).to_bytes(2, "big") + option
        else:
            message += b"\x00\x00"

    # UDP
    source = frame[30:34]
    destination = frame[26:30]
    udp = frame[36:38] + frame[34:36] + (8 + len(message)).to_bytes(2, "big") + b"\x00\x00" + message
    udp = udp[:6] + udp_checksum(source, destination, udp).to_bytes(2, "big") + udp[8:]

    # IPv4
    ip = bytes([0x45, frame[15]]) + (28 + len(message)).to_bytes(2, "big") + frame[18:22]
    ip += bytes([64, 17, 0, 0]) + source + destination
    ip = ip[:10] + ipv4_checksum(ip).to_bytes(2, "big") + ip[12:]

    ethernet = frame[6:12] + frame[0:6] + b"\x08\x00"
    return ethernet + ip + udp


class Outcome:
    def __init__(self):
        self.stream = None
        self.beats = []
        self.tuser = 0
        self.kind = None
        self.label = ""
        self.descriptor = None
        self.reply = b""
        self.timestamp = 0
        self.digest = b""
        self.insert = None
        self.jobs = 0


class Guard:
    def __init__(self, eco=1):
        self.eco = eco
        self.counter_names = counter_names(eco)
        self.reset()

    def reset(self):
        self.registers = {
            REG_CTRL: 0,
            REG_SEED: 0,
            REG_MAX_AGE: 62,
            REG_SWEEP_INTERVAL: 0,
            REG_EPOCH_SHIFT: 12,
            REG_WINDOW_BACK: 3600,
            REG_WINDOW_AHEAD: 300,
        }
        self.staged_key = [0, 0, 0, 0]
        self.bist_status = 0
        self.allow = AllowList()
        self.secrets = SecretTable()
        self.counters = dict.fromkeys(self.counter_names, 0)
        self.now = 0
        self.discarding = True

    # Registers
    @property
    def enabled(self):
        return bool(self.registers[REG_CTRL] & 1)

    @property
    def seed(self):
        return self.registers[REG_SEED]

    def write(self, address, data):
        """Apply a ring write and return its error bit."""
        data &= MASK32
        if address == REG_CTRL:
            self.registers[REG_CTRL] = data & 1
        elif address == REG_SEED:
            if self.enabled:
                return True
            self.registers[REG_SEED] = data
            self.allow.clear()
        elif address == REG_MAX_AGE:
            if data & 0x3F == EMPTY_AGE:
                return True
            self.registers[address] = data & 0x3F
        elif address == REG_SWEEP_INTERVAL:
            self.registers[address] = data & 0xFFFF
        elif address == REG_EPOCH_SHIFT:
            self.registers[address] = data & 0x1F
        elif address in (REG_WINDOW_BACK, REG_WINDOW_AHEAD):
            self.registers[address] = data
        elif REG_KEY0 <= address <= REG_KEY3:
            self.staged_key[address - REG_KEY0] = data
        elif address == REG_KEY_WRITE:
            k0 = self.staged_key[0] | (self.staged_key[1] << 32)
            k1 = self.staged_key[2] | (self.staged_key[3] << 32)
            self.secrets.write(data & 0x3F, (data >> 8) & 1, k0, k1)
        elif address == REG_BIST_CTRL:
            if self.enabled:
                return True
            if data & 1:
                self.run_bist()
        else:
            return True
        return False

    def read(self, address):
        """Return (error, data) for a ring read."""
        if address == REG_ID:
            return False, ID_VALUE
        if address == REG_STATUS:
            return False, self.registers[REG_CTRL] << 3
        if address in self.registers:
            return False, self.registers[address]
        if REG_KEY0 <= address <= REG_KEY_WRITE or address == REG_BIST_CTRL:
            return False, 0
        if address == REG_BIST_STATUS:
            return False, self.bist_status
        if REG_COUNTERS <= address < REG_COUNTERS + len(self.counter_names):
            return False, self.counters[self.counter_names[address - REG_COUNTERS]] & MASK32
        return True, 0

    def run_bist(self):
        # March C- ends with every word at zero, keys included
        self.registers[REG_CTRL] = 0
        self.secrets.zero()
        self.allow.clear()
        self.bist_status = 1 << 16

    def set_time(self, seconds):
        self.now = seconds & MASK32

    def sweep(self):
        expiries = self.allow.sweep(self.registers[REG_MAX_AGE])
        self.counters["expiries"] += expiries
        if self.eco >= 1:
            self.counters["sweep_accesses"] += BANKS * ROWS
        return expiries

    # Frames
    def frame(self, beats, tenant):
        """Run one frame (its beats up to tlast) and return its Outcome."""
        outcome = Outcome()
        if self.discarding:
            self.counters["discarded_beats"] += len(beats)
            self.discarding = not beats[-1][2]
            outcome.label = "discarded"
            return outcome
        self.counters["frames_in"] += 1
        tenant &= 0x3F

        if not self.enabled:
            return self._pass(outcome, beats, tenant, "disabled", KIND_DISABLED)
        if len(beats) > MAX_BEATS:
            return self._pass(outcome, beats, tenant, "host: frame over 18 beats", KIND_HOST, host=True)
        if not beats_packed(beats):
            return self._pass(outcome, beats, tenant, "host: sparse tkeep", KIND_HOST, host=True)
        frame = beats_to_frame(beats)
        descriptor = parse_query(frame)
        outcome.descriptor = descriptor
        if descriptor.kind == KIND_HOST:
            return self._pass(outcome, beats, tenant, "host: " + descriptor.reason, KIND_HOST, host=True)

        outcome.kind = descriptor.kind
        source = int.from_bytes(descriptor.source, "big")
        if self.allow.lookup(source, self.seed):
            return self._pass(outcome, beats, tenant, "listed", descriptor.kind)
        if descriptor.kind == KIND_NO_COOKIE:
            return self._reply(outcome, frame, tenant, ACTION_TC, "TC")
        if descriptor.kind == KIND_CLIENT_ONLY:
            return self._badcookie(outcome, frame, tenant, "client cookie only", 1)
        return self._server_cookie(outcome, frame, beats, tenant, source)

    def _server_cookie(self, outcome, frame, beats, tenant, source):
        descriptor = outcome.descriptor
        shift = self.registers[REG_EPOCH_SHIFT]
        timestamp = descriptor.timestamp
        delta = signed32(timestamp - self.now)
        window_ok = -self.registers[REG_WINDOW_BACK] <= delta <= self.registers[REG_WINDOW_AHEAD]
        epoch_mask = MASK32 >> shift
        epoch_cookie = timestamp >> shift
        epoch_now = self.now >> shift
        epoch_ok = epoch_cookie in (epoch_now, (epoch_now - 1) & epoch_mask)
        if not window_ok:
            return self._badcookie(outcome, frame, tenant, "server cookie outside window (d=%d)" % delta, 1)
        if not epoch_ok:
            return self._badcookie(outcome, frame, tenant, "server cookie epoch refused", 1)

        key = self.secrets.key(tenant, epoch_cookie & 1)
        digest = cookie_hash(key, descriptor.client_cookie, 1, descriptor.reserved, timestamp, descriptor.source)
        if digest == descriptor.hash:
            self.counters["hash_jobs"] += 1
            outcome.jobs = 1
            result = self.allow.insert(source, self.seed)
            outcome.insert = result
            self.counters[{"insert": "inserts", "refresh": "refreshes", "replace": "replacements"}[result]] += 1
            return self._pass(outcome, beats, tenant, "admitted", KIND_SERVER_COOKIE, admitted=True)

        reuse = timestamp == self.now and epoch_cookie == epoch_now and descriptor.reserved == b"\x00\x00\x00"
        if reuse:
            return self._badcookie(outcome, frame, tenant, "server cookie hash mismatch, hash reused", 1, digest)
        return self._badcookie(outcome, frame, tenant, "server cookie hash mismatch", 2)

    def _badcookie(self, outcome, frame, tenant, label, jobs, reused=None):
        key = self.secrets.key(tenant, (self.now >> self.registers[REG_EPOCH_SHIFT]) & 1)
        digest = cookie_hash(key, outcome.descriptor.client_cookie, 1, b"\x00\x00\x00", self.now, outcome.descriptor.source)
        if reused is not None and reused != digest:
            raise AssertionError("reused verification hash differs from the fresh hash")
        self.counters["hash_jobs"] += jobs
        outcome.jobs = jobs
        outcome.timestamp = self.now
        outcome.digest = digest
        return self._reply(outcome, frame, tenant, ACTION_BADCOOKIE, "BADCOOKIE: " + label)

    def _reply(self, outcome, frame, tenant, action, label):
        outcome.reply = build_reply(frame, outcome.descriptor, action, outcome.timestamp, outcome.digest)
        outcome.stream = "reply"
        outcome.beats = frame_to_beats(outcome.reply)
        outcome.tuser = tenant
        outcome.label = label
        self.counters["reply_tc" if action == ACTION_TC else "reply_badcookie"] += 1
        return outcome

    def _pass(self, outcome, beats, tenant, label, kind, host=False, admitted=False):
        outcome.stream = "pass"
        outcome.beats = list(beats)
        outcome.tuser = (int(admitted) << 7) | (int(host) << 6) | tenant
        outcome.kind = kind
        outcome.label = label
        if kind == KIND_DISABLED:
            self.counters["pass_disabled"] += 1
        elif host:
            self.counters["pass_host"] += 1
        elif admitted:
            self.counters["pass_admitted"] += 1
        else:
            self.counters["pass_listed"] += 1
        return outcome
