#!/usr/bin/env python3
# Reference model checks

import os
import random
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsv_model as model
import gen_cases
import queries
import siphash

CASE_DIR = os.path.join(gen_cases.REPO, "tests", "cases")


# Independent ones-complement check: the sum over a correct header or segment,
# checksum included, is 0xFFFF. Folding by the modulus avoids the model's carry loop.
def sums_to_ones(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = sum(int.from_bytes(data[offset:offset + 2], "big") for offset in range(0, len(data), 2))
    return total != 0 and total % 0xFFFF == 0


def ipv4_ok(packet):
    return sums_to_ones(packet[0:20])


def udp_ok(packet):
    length = int.from_bytes(packet[24:26], "big")
    if packet[26:28] == b"\x00\x00":
        return False
    pseudo = packet[12:20] + b"\x00\x11" + length.to_bytes(2, "big")
    return sums_to_ones(pseudo + packet[20:20 + length])


def walk_name(message, offset):
    while message[offset]:
        offset += 1 + message[offset]
    return offset + 1


def check_reply(test, query, reply, tenant_tuser=None):
    """Parse a reply back and hold it to the query, field by field."""
    test.assertEqual(reply[0:6], query[6:12], "destination MAC")
    test.assertEqual(reply[6:12], query[0:6], "source MAC")
    test.assertEqual(reply[12:14], b"\x08\x00")

    packet = reply[14:]
    test.assertEqual(packet[0], 0x45)
    test.assertEqual(packet[1], query[15], "TOS")
    test.assertEqual(int.from_bytes(packet[2:4], "big"), len(packet), "IPv4 total length")
    test.assertEqual(packet[4:8], query[18:22], "ID, flags and offset")
    test.assertEqual(packet[8], 64, "TTL")
    test.assertEqual(packet[9], 17)
    test.assertTrue(ipv4_ok(packet), "IPv4 header checksum")
    test.assertEqual(packet[12:16], query[30:34])
    test.assertEqual(packet[16:20], query[26:30])

    test.assertEqual(packet[20:22], query[36:38], "source port")
    test.assertEqual(packet[22:24], query[34:36], "destination port")
    test.assertEqual(int.from_bytes(packet[24:26], "big"), len(packet) - 20, "UDP length")
    test.assertTrue(udp_ok(packet), "UDP checksum")

    message = packet[28:]
    query_message = query[42:]
    test.assertEqual(message[0:2], query_message[0:2], "DNS ID")
    flags = int.from_bytes(message[2:4], "big")
    query_flags = int.from_bytes(query_message[2:4], "big")
    test.assertEqual(flags & 0x8000, 0x8000, "QR")
    test.assertEqual(flags & 0x7800, query_flags & 0x7800, "opcode")
    test.assertEqual(flags & 0x0400, 0, "AA")
    test.assertEqual(flags & 0x0100, query_flags & 0x0100, "RD")
    test.assertEqual(flags & 0x00E0, 0, "RA, Z, AD")
    test.assertEqual(flags & 0x0010, query_flags & 0x0010, "CD")
    truncated = bool(flags & 0x0200)
    rcode = flags & 0xF
    test.assertEqual(rcode, 0 if truncated else 7)

    question_end = walk_name(message, 12) + 4
    test.assertEqual(message[12:question_end], query_message[12:question_end], "question")
    counts = [int.from_bytes(message[offset:offset + 2], "big") for offset in (4, 6, 8, 10)]
    test.assertEqual(counts[:3], [1, 0, 0])
    query_arcount = int.from_bytes(query_message[10:12], "big")
    if truncated and not query_arcount:
        test.assertEqual(counts[3], 0)
        test.assertEqual(len(message), question_end)
        return None

    test.assertEqual(counts[3], 1)
    opt = message[question_end:]
    test.assertEqual(opt[0:3], b"\x00\x00\x29")
    test.assertEqual(int.from_bytes(opt[3:5], "big"), 1232)
    test.assertEqual(opt[5:9], bytes([0 if truncated else 1, 0, 0, 0]))
    rdlength = int.from_bytes(opt[9:11], "big")
    test.assertEqual(len(opt), 11 + rdlength)
    if truncated:
        test.assertEqual(rdlength, 0)
        return None
    test.assertEqual(((opt[5] << 4) | rcode), 23, "extended RCODE")
    test.assertEqual(opt[11:15], b"\x00\x0a\x00\x18")
    cookie = opt[15:39]
    test.assertEqual(cookie[8:12], b"\x01\x00\x00\x00")
    return cookie


def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != 80:
                raise ValueError("%s: line of %d digits" % (path, len(line)))
            value = int(line, 16)
            records.append({
                "type": value >> 312,
                "tuser": (value >> 304) & 0xFF,
                "last": (value >> 296) & 1,
                "keep": (value >> 256) & 0xFFFFFFFF,
                "data": (value & ((1 << 256) - 1)).to_bytes(32, "little"),
                "zero": value & ((0x7F << 297) | (0xFF << 288)),
                "low": value & ((1 << 312) - 1),
            })
    return records


def record_frames(records, kind):
    frames = []
    current = []
    for record in records:
        if record["type"] != kind:
            continue
        current.append(record)
        if record["last"]:
            frames.append(current)
            current = []
    return frames, current


def packed_bytes(beats):
    data = b""
    for beat in beats:
        data += beat["data"][:bin(beat["keep"]).count("1")]
    return data


class SipHashTest(unittest.TestCase):
    def test_paper_vector(self):
        # SipHash paper (Aumasson and Bernstein, "SipHash: a fast short-input PRF"),
        # Appendix A: key 00..0f, message 00..0e
        print("siphash: checking the paper's Appendix A vector")
        self.assertEqual(siphash.siphash24(bytes(range(16)), bytes(range(15))), 0xA129CA6149BE45E5)

    def test_vector_fails_on_wrong_message(self):
        self.assertNotEqual(siphash.siphash24(bytes(range(16)), bytes(range(14))), 0xA129CA6149BE45E5)
        self.assertNotEqual(siphash.siphash24(bytes(range(1, 17)), bytes(range(15))), 0xA129CA6149BE45E5)

    def test_cookie_hash_takes_twenty_half_rounds(self):
        steps = siphash.trace(1, 2, bytes(20))
        self.assertEqual(len(steps), 20)
        self.assertEqual([step[1] for step in steps].count("m"), 3)
        self.assertEqual(steps[12][1], "f")

    def test_hash_ports(self):
        key = bytes(range(16))
        in_key, in_msg, out_hash = model.hash_ports(key, bytes(range(20)))
        self.assertEqual(in_key, 0x0F0E0D0C0B0A09080706050403020100)
        self.assertEqual(in_msg >> 152, 0x00)
        self.assertEqual(in_msg & 0xFF, 0x13)
        self.assertEqual(out_hash.to_bytes(8, "big"), siphash.siphash24_bytes(key, bytes(range(20))))

    def test_cookie_layout(self):
        # RFC 9018 section 4: hash over client cookie, version, reserved, timestamp, client IP
        message = model.cookie_message(bytes(range(8)), 1, b"\x00\x00\x00", 0x01020304, bytes([192, 0, 2, 1]))
        self.assertEqual(message.hex(), "000102030405060701000000" + "01020304" + "c0000201")


class ChecksumTest(unittest.TestCase):
    def test_model_sum_against_independent_routine(self):
        rng = random.Random(7)
        for length in range(2, 90, 2):
            header = bytearray(rng.getrandbits(8) for _ in range(length))
            header[0:2] = b"\x00\x00"
            header[0:2] = model.ipv4_checksum(bytes(header)).to_bytes(2, "big")
            self.assertTrue(sums_to_ones(bytes(header)), length)

    def test_independent_routine_rejects_corruption(self):
        header = bytearray(bytes.fromhex("450000730000400040110000c0a80001c0a800c7"))
        header[10:12] = model.ipv4_checksum(bytes(header)).to_bytes(2, "big")
        self.assertEqual(bytes(header[10:12]).hex(), "b861")
        self.assertTrue(ipv4_ok(bytes(header)))
        header[3] ^= 0x01
        self.assertFalse(ipv4_ok(bytes(header)))

    def test_udp_zero_becomes_ones(self):
        pseudo_and_header = b"\x00" * 8 + b"\x00\x11\x00\x0a" + b"\x00" * 8
        filler = 0xFFFF - model.ones_sum(pseudo_and_header)
        segment = b"\x00" * 8 + filler.to_bytes(2, "big")
        self.assertEqual(model.udp_checksum(b"\x00" * 4, b"\x00" * 4, segment), 0xFFFF)
        rng = random.Random(3)
        for _ in range(2000):
            segment = bytes(rng.getrandbits(8) for _ in range(10))
            value = model.udp_checksum(b"\x0a\x00\x00\x01", b"\x0a\x00\x00\x02", segment)
            self.assertNotEqual(value, 0)


class MixTest(unittest.TestCase):
    def test_mix_is_bijective(self):
        rng = random.Random(11)
        for _ in range(5000):
            address = rng.getrandbits(32)
            seed = rng.getrandbits(32)
            self.assertEqual(model.unmix(model.mix(address, seed), seed), address)
        self.assertEqual(len({model.mix(value, 0x1234) for value in range(1 << 16)}), 1 << 16)

    def test_fields(self):
        mixed = model.mix(0xC0000201, 0)
        bank, row, fingerprint = model.bucket(0xC0000201, 0)
        self.assertEqual((bank, row, fingerprint), (mixed & 7, (mixed >> 3) & 0xFF, mixed >> 11))
        self.assertLess(fingerprint, 1 << 21)
        self.assertEqual(model.mix(0x01020304, 0xFFFF0000), model.mix(0xFEFD0304, 0))


class AllowListTest(unittest.TestCase):
    def same_bucket(self, count, seed=0):
        return [model.unmix((fingerprint << 11) | (17 << 3) | 2, seed) for fingerprint in range(1, count + 1)]

    def test_insert_refresh_replace(self):
        allow = model.AllowList()
        sources = self.same_bucket(6)
        self.assertFalse(allow.lookup(sources[0], 0))
        self.assertEqual([allow.insert(source, 0) for source in sources[:4]], ["insert"] * 4)
        self.assertEqual(allow.insert(sources[2], 0), "refresh")
        allow.sweep(62)
        allow.sweep(62)
        self.assertTrue(allow.lookup(sources[1], 0))
        allow.sweep(62)
        # ages now 3, 1, 3, 3: the oldest at the lowest index is way 0
        self.assertEqual(allow.insert(sources[4], 0), "replace")
        self.assertEqual(allow.evicted, 1)
        self.assertFalse(allow.lookup(sources[0], 0))
        self.assertEqual(allow.insert(sources[5], 0), "replace")
        self.assertEqual(allow.evicted, 3)
        self.assertTrue(allow.lookup(sources[1], 0))
        self.assertTrue(allow.lookup(sources[3], 0))

    def test_sweep_expiry(self):
        allow = model.AllowList()
        allow.insert(0x0A000001, 0)
        for _ in range(5):
            self.assertEqual(allow.sweep(5), 0)
        self.assertEqual(allow.sweep(5), 1)
        self.assertEqual(allow.live_entries(), 0)
        allow.insert(0x0A000001, 0)
        self.assertEqual(allow.sweep(0), 1)

    def test_seed_moves_entries(self):
        guard = model.Guard()
        self.assertFalse(guard.write(model.REG_SEED, 0x1234))
        guard.allow.insert(0x0A000001, guard.seed)
        self.assertTrue(guard.allow.lookup(0x0A000001, guard.seed))
        self.assertFalse(guard.write(model.REG_SEED, 0x4321))
        self.assertEqual(guard.allow.live_entries(), 0)


class RegisterTest(unittest.TestCase):
    def test_map(self):
        guard = model.Guard()
        self.assertEqual(guard.read(model.REG_ID), (False, 0x44535601))
        self.assertEqual(guard.read(model.REG_MAX_AGE), (False, 62))
        self.assertEqual(guard.read(model.REG_EPOCH_SHIFT), (False, 12))
        self.assertEqual(guard.read(model.REG_WINDOW_BACK), (False, 3600))
        self.assertEqual(guard.read(model.REG_WINDOW_AHEAD), (False, 300))
        self.assertTrue(guard.write(model.REG_MAX_AGE, 63))
        self.assertFalse(guard.write(model.REG_MAX_AGE, 0x100 | 40))
        self.assertEqual(guard.read(model.REG_MAX_AGE), (False, 40))
        self.assertTrue(guard.write(model.REG_ID, 1))
        self.assertTrue(guard.write(0x009, 1))
        self.assertEqual(guard.read(0x030), (True, 0))
        self.assertFalse(guard.write(model.REG_KEY1, 0xABCD))
        self.assertEqual(guard.read(model.REG_KEY1), (False, 0))
        self.assertFalse(guard.write(model.REG_CTRL, 1))
        self.assertTrue(guard.write(model.REG_SEED, 5))
        self.assertTrue(guard.write(model.REG_BIST_CTRL, 1))
        self.assertEqual(guard.read(model.REG_STATUS), (False, 8))

    def test_key_write_merges_slots(self):
        guard = model.Guard()
        first = bytes(range(16))
        second = bytes(range(100, 116))
        for slot, key in ((0, first), (1, second)):
            for offset, word in enumerate(model.key_registers(key)):
                guard.write(model.REG_KEY0 + offset, word)
            guard.write(model.REG_KEY_WRITE, (slot << 8) | 33)
        self.assertEqual(guard.secrets.key(33, 0), first)
        self.assertEqual(guard.secrets.key(33, 1), second)
        self.assertEqual(guard.secrets.rows[33] & 0xFFFFFFFF, 0x03020100)
        self.assertEqual(guard.secrets.key(32, 0), bytes(16))

    def test_bist_clears_keys(self):
        guard = model.Guard()
        guard.secrets.write(4, 0, 1, 2)
        self.assertFalse(guard.write(model.REG_BIST_CTRL, 1))
        self.assertEqual(guard.secrets.rows[4], 0)
        self.assertEqual(guard.read(model.REG_BIST_STATUS), (False, 1 << 16))


class SweepCounterTest(unittest.TestCase):
    def test_release_leaves_them_unmapped(self):
        guard = model.Guard(eco=0)
        self.assertNotIn("sweep_accesses", guard.counters)
        self.assertEqual(guard.read(0x04E), (True, 0))
        self.assertEqual(guard.read(0x04F), (True, 0))
        self.assertTrue(guard.write(0x04E, 1))
        guard.sweep()
        self.assertEqual(guard.read(0x04E), (True, 0))

    def test_rtl_maps_them(self):
        guard = model.Guard()
        self.assertEqual(guard.read(0x04D), (False, 0))
        self.assertEqual(guard.read(0x04E), (False, 0))
        self.assertEqual(guard.read(0x04F), (False, 0))
        self.assertEqual(guard.read(0x050), (True, 0))
        self.assertTrue(guard.write(0x04E, 1))
        guard.allow.insert(0x0A000001, guard.seed)
        guard.sweep()
        guard.sweep()
        self.assertEqual(guard.read(0x04E), (False, 2 * model.BANKS * model.ROWS))
        self.assertEqual(guard.read(0x04F), (False, 0))
        self.assertEqual(guard.read(0x04A), (False, 0))
        guard.reset()
        self.assertEqual(guard.read(0x04E), (False, 0))

    def test_idle_bank(self):
        self.assertEqual(model.bank_sweep(1, [False] * 300), (300, 0))
        self.assertEqual(model.bank_sweep(8, [False] * (256 * 8)), (256, 0))
        self.assertEqual(model.bank_sweep(0, [True, False] * 50), (0, 0))

    def test_full_rows_halve_the_rate(self):
        # reads in two cycles, then the two writes
        self.assertEqual(model.bank_sweep(1, [False] * 400, range(model.ROWS)), (200, 0))

    def test_waits_only_while_due(self):
        taken = [cycle % 4 == 1 for cycle in range(400)]
        self.assertEqual(model.bank_sweep(1, taken), (300, 100))
        # due every fourth cycle from cycle 0, never in a taken cycle
        self.assertEqual(model.bank_sweep(4, taken), (100, 0))
        # one wait at cycle 4, after which the sweep runs a cycle behind the lookups
        taken = [cycle % 4 == 0 and cycle > 0 for cycle in range(400)]
        self.assertEqual(model.bank_sweep(4, taken), (100, 1))

    def test_own_write_is_no_wait(self):
        taken = [False] * 8
        self.assertEqual(model.bank_sweep(1, taken, [0]), (7, 0))
        taken[2] = True
        with self.assertRaises(ValueError):
            model.bank_sweep(1, taken, [0])


class VerdictTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(99)
        self.guard = model.Guard()
        self.key0 = bytes(range(16))
        self.key1 = bytes(range(16, 32))
        self.guard.secrets.write(2, 0, *siphash.key_words(self.key0))
        self.guard.secrets.write(2, 1, *siphash.key_words(self.key1))
        self.guard.write(model.REG_EPOCH_SHIFT, 10)
        self.guard.write(model.REG_WINDOW_BACK, 1500)
        self.guard.write(model.REG_WINDOW_AHEAD, 300)
        self.guard.write(model.REG_CTRL, 1)
        self.guard.set_time((0x1000 << 10) + 600)
        self.assertEqual(self.guard.frame(model.frame_to_beats(bytes(7)), 2).label, "discarded")

    def query(self, endpoint, cookie=None, opt=True):
        additional = None
        if opt:
            additional = queries.opt_record(queries.cookie_option(cookie) if cookie is not None else b"")
        name = queries.random_name(self.rng, 3 + self.rng.getrandbits(5))
        message = queries.dns_message(name, 1, 1, self.rng.getrandbits(16), 0x0110, None, additional)
        return endpoint.frame(message)

    def run_query(self, frame):
        outcome = self.guard.frame(model.frame_to_beats(frame), 2)
        if outcome.stream == "reply":
            self.assertEqual(outcome.tuser, 2)
            return outcome, check_reply(self, frame, outcome.reply)
        self.assertEqual(outcome.beats, model.frame_to_beats(frame))
        return outcome, None

    def test_round_trip(self):
        print("verdicts: fresh cookie round trip")
        endpoint = queries.Endpoint(self.rng)
        client = bytes(range(8))
        outcome, cookie = self.run_query(self.query(endpoint, client))
        self.assertEqual(outcome.label, "BADCOOKIE: client cookie only")
        self.assertEqual(cookie[:8], client)
        self.assertEqual(int.from_bytes(cookie[12:16], "big"), self.guard.now)
        outcome, _ = self.run_query(self.query(endpoint, cookie))
        self.assertEqual((outcome.stream, outcome.tuser, outcome.insert), ("pass", 0x82, "insert"))
        outcome, _ = self.run_query(self.query(endpoint, opt=False))
        self.assertEqual((outcome.label, outcome.tuser), ("listed", 0x02))

    def test_cookie_of_another_source_fails(self):
        first = queries.Endpoint(self.rng)
        second = queries.Endpoint(self.rng)
        _, cookie = self.run_query(self.query(first, bytes(8)))
        outcome, fresh = self.run_query(self.query(second, cookie))
        self.assertEqual(outcome.label, "BADCOOKIE: server cookie hash mismatch, hash reused")
        self.assertEqual(outcome.jobs, 1)
        self.assertNotEqual(fresh[16:24], cookie[16:24])

    def test_window_and_epoch(self):
        now = self.guard.now
        cases = [(-1500, "admitted"), (-1501, "BADCOOKIE: server cookie outside window"),
                 (300, "admitted"), (301, "BADCOOKIE: server cookie outside window"),
                 (-700, "admitted")]
        for delta, expected in cases:
            endpoint = queries.Endpoint(self.rng)
            timestamp = now + delta
            key = self.key0 if (timestamp >> 10) % 2 == 0 else self.key1
            cookie = bytes(8) + model.server_cookie(key, bytes(8), timestamp, endpoint.source)
            outcome, _ = self.run_query(self.query(endpoint, cookie))
            self.assertTrue(outcome.label.startswith(expected), (delta, outcome.label))
        self.guard.set_time((0x1003 << 10) + 100)
        endpoint = queries.Endpoint(self.rng)
        cookie = bytes(8) + model.server_cookie(self.key1, bytes(8), (0x1001 << 10) + 1023, endpoint.source)
        outcome, _ = self.run_query(self.query(endpoint, cookie))
        self.assertEqual(outcome.label, "BADCOOKIE: server cookie epoch refused")

    def test_epoch_zero_accepts_last_epoch(self):
        self.guard.write(model.REG_WINDOW_BACK, 3600)
        self.guard.set_time(20)
        endpoint = queries.Endpoint(self.rng)
        timestamp = (1 << 32) - 30
        cookie = bytes(8) + model.server_cookie(self.key1, bytes(8), timestamp, endpoint.source)
        outcome, _ = self.run_query(self.query(endpoint, cookie))
        self.assertEqual(outcome.label, "admitted")

    def test_hash_reuse_rules(self):
        now = self.guard.now
        for timestamp, reserved, jobs in ((now, b"\x00\x00\x00", 1), (now, b"\x00\x00\x01", 2), (now - 1, b"\x00\x00\x00", 2)):
            endpoint = queries.Endpoint(self.rng)
            cookie = bytes(8) + bytes([1]) + reserved + timestamp.to_bytes(4, "big") + bytes(8)
            outcome, fresh = self.run_query(self.query(endpoint, cookie))
            self.assertEqual(outcome.jobs, jobs)
            expected = model.server_cookie(self.key0 if (now >> 10) % 2 == 0 else self.key1, bytes(8), now, endpoint.source)
            self.assertEqual(fresh[8:], expected)

    def test_classes(self):
        endpoint = queries.Endpoint(self.rng)
        outcome, _ = self.run_query(self.query(endpoint, opt=False))
        self.assertEqual(outcome.label, "TC")
        outcome, _ = self.run_query(self.query(endpoint))
        self.assertEqual(outcome.label, "TC")
        outcome, _ = self.run_query(self.query(endpoint, bytes(12)))
        self.assertEqual((outcome.label, outcome.tuser), ("host: COOKIE length 12", 0x42))
        self.guard.write(model.REG_CTRL, 0)
        outcome, _ = self.run_query(self.query(endpoint, bytes(8)))
        self.assertEqual((outcome.label, outcome.tuser), ("disabled", 0x02))

    def test_reply_check_catches_a_bad_reply(self):
        endpoint = queries.Endpoint(self.rng)
        frame = self.query(endpoint, bytes(8))
        outcome = self.guard.frame(model.frame_to_beats(frame), 2)
        broken = bytearray(outcome.reply)
        broken[-1] ^= 0x80
        with self.assertRaises(AssertionError):
            check_reply(self, frame, bytes(broken))


class CaseFileTest(unittest.TestCase):
    def test_committed_cases(self):
        names = sorted(name for name in os.listdir(CASE_DIR) if name.endswith(".mem"))
        self.assertTrue(names, "no case files")
        for name in names:
            print("cases: checking %s" % name)
            self.check_file(os.path.join(CASE_DIR, name))

    def check_file(self, path):
        records = read_records(path)
        self.assertEqual(records[-1]["type"], gen_cases.RECORD_END)
        self.assertEqual(sum(1 for record in records if record["type"] == gen_cases.RECORD_END), 1)
        inputs, open_input = record_frames(records, gen_cases.RECORD_BEAT)
        self.assertEqual(open_input, [])
        for record in records:
            self.assertIn(record["type"], (1, 2, 3, 0x10, 0x11, 0xFF))
            self.assertEqual(record["zero"], 0)
            if record["type"] in (0x10, 0x11, 0xFF):
                self.assertEqual(record["low"] >> 44, 0)

        # Pair each input frame with the output frame written after it
        pairs = []
        current = []
        for record in records:
            if record["type"] == gen_cases.RECORD_BEAT:
                current.append(record)
                if record["last"]:
                    pairs.append((current, []))
                    current = []
            elif record["type"] in (gen_cases.RECORD_PASS, gen_cases.RECORD_REPLY):
                pairs[-1][1].append(record)
        self.assertEqual(pairs[0][1], [], "the first frame after reset is discarded")
        replies = 0
        for query, output in pairs[1:]:
            self.assertTrue(output)
            self.assertTrue(output[-1]["last"])
            self.assertEqual({beat["type"] for beat in output}, {output[0]["type"]})
            tenant = query[0]["tuser"]
            if output[0]["type"] == gen_cases.RECORD_PASS:
                self.assertEqual([(beat["data"], beat["keep"], beat["last"]) for beat in output],
                                 [(beat["data"], beat["keep"], beat["last"]) for beat in query])
                for beat in output:
                    self.assertEqual(beat["tuser"] & 0x3F, tenant)
                    self.assertNotEqual(beat["tuser"] >> 6, 3)
            else:
                replies += 1
                for index, beat in enumerate(output):
                    self.assertEqual(beat["tuser"], tenant)
                    if index < len(output) - 1:
                        self.assertEqual(beat["keep"], 0xFFFFFFFF)
                    else:
                        self.assertEqual(beat["keep"] & (beat["keep"] + 1), 0)
                check_reply(self, packed_bytes(query), packed_bytes(output))
        self.assertGreater(len(pairs), 1)

    def test_generator_check_mode(self):
        print("cases: regenerating and comparing with the committed files")
        summaries, failures = gen_cases.check(CASE_DIR)
        self.assertEqual(failures, [])
        with tempfile.TemporaryDirectory() as scratch:
            for name in os.listdir(CASE_DIR):
                shutil.copy(os.path.join(CASE_DIR, name), scratch)
            target = os.path.join(scratch, "basic.mem")
            with open(target) as handle:
                lines = handle.readlines()
            lines[-2] = lines[-2].replace("1", "2", 1)
            with open(target, "w") as handle:
                handle.writelines(lines)
            _, failures = gen_cases.check(scratch)
            self.assertEqual(failures, ["basic.mem: differs from the generator output"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
