"""Reference model tests"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mce_model as m  # noqa: E402


def route_bytes(count, seed=1):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(count))


class DecodeTest(unittest.TestCase):

    def test_byte_order(self):
        data = m.bitmap_header([0, 15], route_bytes(29))
        value = m.header_value(data)
        self.assertEqual(value >> 248, data[0])
        self.assertEqual(value >> 232 & 0xFFFF, 0x8001)
        self.assertEqual(m.header_bytes(value), data)

    def test_bitmap_ports(self):
        hop = m.decode(m.bitmap_header([3, 1, 12], b""))
        self.assertEqual(hop.kind, m.KIND_BITMAP)
        self.assertEqual(hop.ports, [1, 3, 12])
        self.assertFalse(hop.malformed)

    def test_spare_bits_ignored(self):
        plain = m.copies(m.bitmap_header([4], route_bytes(29)))
        spare = m.copies(m.bitmap_header([4], route_bytes(29), spare=0x3F))
        self.assertEqual(plain, spare)

    def test_malformed_kinds(self):
        for kind in (0b00, 0b11):
            hop = m.decode(m.raw_header(kind, 0x0003, b"\x01\x01"))
            self.assertTrue(hop.malformed, kind)

    def test_empty_port_set(self):
        self.assertTrue(m.decode(m.raw_header(m.KIND_BITMAP, 0, b"")).malformed)
        self.assertTrue(m.decode(m.raw_header(m.KIND_TREE, 0, b"")).malformed)

    def test_length_limit(self):
        for n in range(1, 17):
            ports = list(range(n))
            limit = 29 - n
            lengths = [limit // n] * n
            lengths[-1] += limit - sum(lengths)
            fit = m.raw_header(m.KIND_TREE, (1 << n) - 1, bytes(lengths))
            self.assertFalse(m.decode(fit).malformed, n)
            lengths[0] += 1
            over = m.raw_header(m.KIND_TREE, (1 << n) - 1, bytes(lengths))
            self.assertTrue(m.decode(over).malformed, n)
            self.assertEqual(m.decode(fit).ports, ports)

    def test_length_sum_is_not_truncated(self):
        # Sum 256 + 2 would pass an 8-bit adder
        data = m.raw_header(m.KIND_TREE, 0x0003, bytes([255, 3]))
        self.assertTrue(m.decode(data).malformed)


class CopyTest(unittest.TestCase):

    def test_bitmap_copies(self):
        route = route_bytes(29)
        result = m.copies(m.bitmap_header([5, 2], route))
        self.assertEqual([c.port for c in result], [2, 5])
        self.assertEqual([c.route for c in result], [route, route])
        self.assertEqual([c.length for c in result], [29, 29])
        self.assertEqual([(c.first, c.last) for c in result], [(True, False), (False, True)])

    def test_single_copy_flags(self):
        result = m.copies(m.bitmap_header([9], b""))
        self.assertEqual(len(result), 1)
        self.assertTrue(result[0].first and result[0].last)

    def test_tree_subtrees(self):
        subtrees = [b"\xaa\xbb", b"", b"\x11\x22\x33"]
        data = m.tree_header([1, 7, 14], subtrees, filler=b"\xff" * 4)
        result = m.copies(data)
        self.assertEqual([c.port for c in result], [1, 7, 14])
        self.assertEqual([c.route for c in result], subtrees)
        self.assertEqual([c.length for c in result], [2, 0, 3])

    def test_tree_maximum_route(self):
        subtrees = [route_bytes(28)]
        result = m.copies(m.tree_header([0], subtrees))
        self.assertEqual(result[0].route, subtrees[0])
        sixteen = [b""] * 15 + [route_bytes(13)]
        result = m.copies(m.tree_header(range(16), sixteen))
        self.assertEqual(len(result), 16)
        self.assertEqual(result[-1].route, sixteen[-1])
        self.assertTrue(result[-1].last and not result[0].last)

    def test_malformed_single_copy(self):
        result = m.copies(m.raw_header(0b11, 0xFFFF, route_bytes(29)))
        self.assertEqual(result, [m.Copy(b"", 0, True, True, True)])


class EncodeTest(unittest.TestCase):

    def test_descriptor_fields(self):
        copy = m.Copy(b"\x12\x34", 9, True, False, False)
        value = m.encode_copy(copy, sideband=0xBEEF, tile=6, entry=m.MAP_ENABLE | 0x3C)
        fields = m.decode_copy(value)
        self.assertEqual(fields["sideband"], 0xBEEF)
        self.assertEqual(fields["route"][:3], b"\x12\x34\x00")
        self.assertEqual(value >> 248 & 0xFF, 0x12)
        self.assertEqual(fields["queue"], 0x3C)
        self.assertEqual(fields["port"], 9)
        self.assertEqual(fields["tile"], 6)
        self.assertEqual(fields["length"], 2)
        self.assertTrue(fields["first"])
        self.assertFalse(fields["last"] or fields["malformed"] or fields["discard"])

    def test_disabled_entry_discards(self):
        copy = m.Copy(b"", 3, True, True, False)
        fields = m.decode_copy(m.encode_copy(copy, tile=1, entry=0x07))
        self.assertTrue(fields["discard"])
        self.assertEqual(fields["queue"], 7)

    def test_tile_output_leaves_merge_fields_zero(self):
        copy = m.Copy(b"", 0, True, True, True)
        value = m.encode_copy(copy, tile=5)
        self.assertEqual(value >> 16 & 0xFF, 0)
        self.assertEqual(value >> 9 & 0x7, 0)
        self.assertEqual(value & 1, 1)


class EngineTest(unittest.TestCase):

    def test_reset_maps_disabled(self):
        engine = m.Engine()
        self.assertEqual(engine.read(0x00), 0)
        self.assertEqual(engine.read(0x7F), 0)

    def test_map_write_read(self):
        engine = m.Engine()
        engine.write(0x35, 0xFFFF_FF42)
        self.assertEqual(engine.read(0x35), 0x142)
        self.assertEqual(engine.maps[3][5], 0x142)
        self.assertEqual(engine.read(0x34), 0)

    def test_broadcast(self):
        engine = m.Engine()
        engine.write(0x8A, 0x155)
        self.assertEqual([engine.maps[t][10] for t in range(8)], [0x155] * 8)
        engine.write(0x0A, 0x001)
        self.assertEqual(engine.read(0x8A), 0x001)
        self.assertEqual(engine.read(0x7A), 0x155)

    def test_counters_and_clear(self):
        engine = m.Engine()
        engine.accept(0, m.bitmap_header([1, 2], b""))
        engine.accept(1, m.raw_header(0, 1, b""))
        for copy in m.copies(m.bitmap_header([1, 2], b"")):
            engine.merge(copy, 6, 1)
        self.assertEqual([engine.read(a) for a in range(0x90, 0x97)], [1, 1, 0, 0, 2, 0, 1])
        engine.write(0x94, 0x1234)
        self.assertEqual(engine.read(0x94), 0)
        self.assertEqual(engine.read(0x90), 1)

    def test_counter_wraps(self):
        engine = m.Engine()
        engine.headers[0] = m.COUNTER_MASK
        engine.accept(0, m.bitmap_header([0], b""))
        self.assertEqual(engine.read(0x90), 0)

    def test_unused_addresses(self):
        engine = m.Engine()
        engine.write(0x97, 0xFFFF_FFFF)
        engine.write(0xFF, 0xFFFF_FFFF)
        for address in list(range(0x97, 0x100)):
            self.assertEqual(engine.read(address), 0)
        self.assertEqual(engine.read(0x00), 0)

    def test_merge_uses_tile_map(self):
        engine = m.Engine()
        engine.write(0x04, 0x109)
        engine.write(0x54, 0x10C)
        copy = m.copies(m.bitmap_header([4], b""))[0]
        self.assertEqual(m.decode_copy(engine.merge(copy, 0, 7))["queue"], 9)
        self.assertEqual(m.decode_copy(engine.merge(copy, 5, 7))["queue"], 12)
        self.assertEqual(m.link_of_tile(5), 1)

    def test_malformed_uses_port_zero_entry(self):
        engine = m.Engine()
        engine.write(0x80, 0x1AA)
        copy = engine.accept(0, m.raw_header(0b00, 0x0100, b""))[0]
        fields = m.decode_copy(engine.merge(copy, 2, 3))
        self.assertEqual(fields["queue"], 0xAA)
        self.assertTrue(fields["discard"] and fields["malformed"])
        self.assertEqual(fields["port"], 0)
        self.assertEqual(fields["length"], 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
