import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import packets  # noqa: E402
import saffron_model as m  # noqa: E402
import trace_decoder  # noqa: E402


def halt_cycle(registers, transfers, cycles=60):
    pipe, master, outputs = m.run(registers, transfers, cycles)
    return next((i for i, o in enumerate(outputs) if o & 1), None), master


class HaltPipeline(unittest.TestCase):

    def setUp(self):
        self.r = m.reset_registers()
        self.r[m.CTRL] = m.DEBUG_EN
        self.r[m.ROUTE(m.OUT_HALT)] = 1

    def test_address_match_halts_four_cycles_after_completion(self):
        self.r[m.ACMP_VALUE(0)] = 0x2000
        self.r[m.ACMP_CTRL(0)] = m.A_ENABLE | m.A_FETCH
        self.r[m.EVT(0)] = 1
        for waits in range(4):
            transfers = [m.Transfer(0x1000, prot=2, waits=waits), m.Transfer(0x2000, prot=2, waits=waits)]
            halt, master = halt_cycle(self.r, transfers)
            done = [c for c, t in master.completions if t.addr == 0x2000][0]
            self.assertEqual(halt - done, 4)

    def test_range_is_inclusive(self):
        self.r[m.ACMP_VALUE(2)] = 0x100
        self.r[m.ACMP_VALUE(3)] = 0x1FF
        self.r[m.ACMP_CTRL(2)] = m.A_ENABLE | m.A_RANGE | m.A_READ
        inside = m.Transfer(0x1FF, prot=3)
        outside = m.Transfer(0x200, prot=3)
        self.assertEqual(m.address_match(self.r, 2, inside), 1)
        self.assertEqual(m.address_match(self.r, 2, outside), 0)

    def test_data_lanes_and_link(self):
        self.r[m.DCMP_VALUE(0)] = 0xAB
        self.r[m.DCMP_MASK(0)] = 0xFF
        self.r[m.DCMP_CTRL(0)] = m.D_ENABLE | (0 << 1) | m.D_WRITE | m.D_PRIV
        byte = m.Transfer(0x2000_0002, write=1, size=0, prot=3, wdata=0x00AB_0000)
        self.assertEqual(m.data_match_unlinked(self.r, 0, byte), 1)
        self.r[m.DCMP_CTRL(0)] |= m.D_LINK | (13 << 8)
        self.r[m.EVT(0)] = 1 << 12
        halt, _ = halt_cycle(self.r, [byte])
        self.assertIsNone(halt)

    def test_back_to_back_sequence_steps_twice(self):
        self.r[m.ACMP_VALUE(0)] = 0x2000_0100
        self.r[m.ACMP_CTRL(0)] = m.A_ENABLE | m.A_WRITE
        self.r[m.ACMP_VALUE(1)] = 0x6000
        self.r[m.ACMP_CTRL(1)] = m.A_ENABLE | m.A_FETCH
        self.r[m.EVT(0)] = 1
        self.r[m.EVT(1)] = 2
        self.r[m.SEQ(0)] = 0 | (1 << 4) | (7 << 8)
        self.r[m.SEQ(1)] = 1 | (3 << 4) | (7 << 8)
        self.r[m.ROUTE(m.OUT_HALT)] = 1 << 6
        transfers = [m.Transfer(0x2000_0100, write=1, prot=3, waits=2), m.Transfer(0x6000, prot=2)]
        halt, master = halt_cycle(self.r, transfers)
        self.assertEqual(halt - master.completions[1][0], 4)

    def test_counter_terminal_count(self):
        self.r[m.ACMP_VALUE(0)] = 0x3000
        self.r[m.ACMP_MASK(0)] = 0xFFFF_F000
        self.r[m.ACMP_CTRL(0)] = m.A_ENABLE | m.A_FETCH
        self.r[m.EVT(0)] = 1
        self.r[m.CNT_CTRL(0)] = 0x10
        self.r[m.CNT_LIMIT(0)] = 3
        self.r[m.ROUTE(m.OUT_HALT)] = 1 << 4
        transfers = [m.Transfer(0x3000 + 4 * i, prot=2) for i in range(3)]
        halt, master = halt_cycle(self.r, transfers)
        self.assertEqual(halt - master.completions[2][0], 4)


class Trace(unittest.TestCase):

    def trace_registers(self):
        r = m.reset_registers()
        r[m.CTRL] = m.DEBUG_EN | m.TRACE_EN | m.PROG_TRACE | m.DATA_TRACE | m.TS_EN
        return r

    def test_word_groups_write_one_word_per_cycle(self):
        transfers = [m.Transfer(0x2000_0000 + 4 * i, prot=3, rdata=i) for i in range(300)]
        pipe, _, _ = m.run(self.trace_registers(), transfers, 300)
        self.assertGreaterEqual(pipe.buffer.written, 290)

    def test_decoder_reads_a_wrapped_buffer(self):
        transfers = []
        for i in range(1800):
            if i % 7 == 0:
                transfers.append(m.Transfer(0x1000 + 0x40 * (i % 50), prot=2))
            else:
                transfers.append(m.Transfer(0x2000_0000 + 4 * i, write=i % 2, prot=3, wdata=i, rdata=i))
        pipe, _, _ = m.run(self.trace_registers(), transfers, 1850)
        self.assertTrue(pipe.buffer.wrapped)
        image = {i: pipe.buffer.word_value(i)[0] for i in pipe.buffer.words}
        decoded = trace_decoder.without_syncs(
            trace_decoder.decode_buffer(image, pipe.buffer.pointer, pipe.buffer.wrapped))
        records = pipe.buffer.records
        first = next(i for i in range(len(records)) if records[i:i + len(decoded)] == decoded[:len(records) - i])
        self.assertEqual(decoded, records[first:first + len(decoded)])
        self.assertIn(("overflow",), pipe.buffer.records)

    def test_first_group_carries_start_and_full_branch(self):
        r = self.trace_registers()
        r[m.ACMP_VALUE(0)] = 0x0001_2344
        r[m.ACMP_CTRL(0)] = m.A_ENABLE | m.A_FETCH
        r[m.EVT(0)] = 1
        r[m.ROUTE(m.OUT_START)] = 1
        pipe, _, _ = m.run(r, [m.Transfer(0x0001_2344, prot=2)], 20)
        group = pipe.groups[0]
        self.assertEqual(group.data[0], 0x60)
        self.assertEqual(group.data[8], 0x14)

    def test_sync_held_for_the_last_groups(self):
        r = m.reset_registers()
        r[m.CTRL] = m.DEBUG_EN | m.TRACE_EN | m.DATA_TRACE | m.TS_EN
        r[m.ACMP_VALUE(1)] = 0x2000_8000
        r[m.ACMP_CTRL(1)] = m.A_ENABLE | m.A_READ
        r[m.EVT(1)] = 1 << 1
        r[m.ROUTE(m.OUT_STOP)] = 1 << 1
        r[m.POST_COUNT] = 3

        # the sync falls due with the last group, then with the one before it
        for reads in (62, 63):
            with self.subTest(reads=reads):
                transfers = [m.Transfer(0x2000_0000 + 4 * i, prot=3, rdata=i) for i in range(reads)]
                transfers.append(m.Transfer(0x2000_8000, prot=3))
                transfers += [m.Transfer(0x2000_1000 + 4 * i, prot=3, rdata=i) for i in range(8)]
                pipe, _, _ = m.run(r, transfers, len(transfers) + 64)
                self.assertEqual(pipe.trace, m.STOPPED)
                self.assertTrue(pipe.packer.held_syncs)
                self.assertFalse(pipe.overflow[0])
                self.assertEqual(sum(len(group.data) >= 16 for group in pipe.groups), reads + 4)
                self.assertTrue(all(group.result == "appended" for group in pipe.groups))


class Packets(unittest.TestCase):

    def test_header_fields(self):
        word = packets.header(packets.BUF_READ, 0, 0x5A, packets.buf_read_argument(3, 100))
        self.assertEqual(packets.fields(word)["opcode"], 3)
        self.assertEqual(packets.fields(word)["argument"], (3 << 14) | 100)
        response = packets.response_header(word, packets.OK, 3)
        self.assertEqual(response, 0x3C5A_0000 | (3 << 14) | 100)


if __name__ == "__main__":
    unittest.main()
