#!/usr/bin/env python3
import random
import unittest

import brg_model as model
import gen_cases


class DsiTest(unittest.TestCase):
    def test_header_ecc(self):
        self.assertEqual(model.short_packet(model.DT_VSS)[3], 0x07)
        self.assertEqual(model.short_packet(model.DT_HSS)[3], 0x12)
        self.assertEqual(model.eot_packet()[3], 0x01)

    def test_single_and_double_errors(self):
        packet = model.long_packet(model.DT_RGB888, [1, 2, 3] * 20)
        for bit in range(24):
            status, fixed = model.check_header(model.flip_header_bits(packet, (bit,))[:4])
            self.assertEqual((status, fixed[:3]), ("single", packet[:3]))
        for first in range(24):
            for second in range(first + 1, 24):
                status, _ = model.check_header(model.flip_header_bits(packet, (first, second))[:4])
                self.assertEqual(status, "double")

    def test_crc(self):
        payload = [0xFF, 0x00, 0x00, 0x02, 0xB9, 0xDC, 0xF3, 0x72, 0xBB, 0xD4, 0xB8, 0x5A,
                   0xC8, 0x75, 0xC2, 0x7C, 0x81, 0xF8, 0x05, 0xDF, 0xFF, 0x00, 0x00, 0x01]
        self.assertEqual(model.crc16(payload), 0x00F0)

    def test_lanes(self):
        burst = [random.randrange(256) for _ in range(101)]
        self.assertEqual(model.merge(model.distribute(burst))[:101], burst)

    def test_write_side(self):
        write = model.WriteSide()
        for line in range(4):
            entry = model.HostLine(line, [line] * 30 if line >= 2 else None)
            if line == 3:
                entry.header_bits = (2, 20)
            write.take_burst(model.host_burst(entry, vss=line == 0))
        self.assertEqual([(r.frame, r.line, r.addr) for r in write.records], [(1, 2, 0)])
        self.assertEqual(write.counts["ecc_double"], 1)


class RecordTest(unittest.TestCase):
    def test_row_rules(self):
        queue = [model.LineRecord(0, 2, 0), model.LineRecord(0, 4, 10), model.LineRecord(1, 3, 20)]
        self.assertEqual(model.record_for_row(queue, 0, 3), None)
        self.assertEqual(model.record_for_row(queue, 0, 4).addr, 10)
        self.assertEqual(model.record_for_row(queue, 0, 5), None)
        self.assertEqual(len(queue), 1)

    def test_lock_on_lost_first_line(self):
        queue = [model.LineRecord(0, 5, 0), model.LineRecord(1, 4, 30)]
        locked, parity = model.lock_ready(queue, 0, 3, lambda record: 0, 256)
        self.assertEqual((locked, parity), (True, 1))

    def test_lock_waits_for_watermark(self):
        queue = [model.LineRecord(1, 3, 0)]
        self.assertEqual(model.lock_ready(queue, 0, 3, lambda record: 100, 256), (False, 1))
        self.assertEqual(model.lock_ready(queue, 0, 3, lambda record: 300, 256), (True, 1))


class LinkTest(unittest.TestCase):
    def test_scrambler(self):
        scrambler = model.Scrambler()
        self.assertEqual([scrambler.mask() for _ in range(8)], [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82])

    def test_recovery(self):
        rows = model.lfsr_recovery_rows()
        for _ in range(200):
            scrambler = model.Scrambler()
            scrambler.lfsr = random.randrange(1, 1 << 16)
            outputs = scrambler.mask() | (scrambler.mask() << 8)
            state = sum(model.parity(rows[r] & outputs) << r for r in range(16))
            self.assertEqual(state, scrambler.lfsr)

    def test_8b10b(self):
        self.assertEqual(model.encode_8b10b(model.K28_5, 1, -1), (0b0101111100, 1))
        self.assertEqual(model.encode_8b10b(model.D10_2, 0, -1)[0], 0b1010101010)
        table = model.decode_table()
        for k in (0, 1):
            for byte in (model.K_CODES if k else range(256)):
                for start in (-1, 1):
                    code, end = model.encode_8b10b(byte, k, start)
                    self.assertIn(abs(bin(code).count("1") - 5), (0, 1))
                    entry = table[code]
                    self.assertEqual((entry & 0xFF, (entry >> 8) & 1), (byte, k))
                    self.assertTrue(entry >> (9 if start < 0 else 10) & 1)

    def test_pacer(self):
        pacer = model.Pacer(154, 540)
        steps = [pacer.step() for _ in range(540)]
        self.assertEqual(sum(steps) * 540 + pacer.accumulator, 540 * 4 * 154)
        self.assertLessEqual(max(steps), 6)

    def test_staging_window(self):
        # reads as many columns as the window has room for
        for lanes in (1, 2, 4):
            for stage_bytes in range(24, 49):
                self.assertEqual(model.window_shortfalls(stage_bytes, lanes), [])
        self.assertIn((16, 0, 11), model.window_shortfalls(24, 4, read_bytes=16))
        self.assertEqual(model.window_shortfalls(28, 4, read_bytes=16), [])

    def test_late_reads(self):
        # the window keeps at most 5, 8 and 16 bytes on one, two and four lanes, so every
        # STAGE_BYTES holds every run, and no column leaves later than 8 link clocks after its read
        for lanes, largest, kept in ((1, 7, 5), (2, 7, 8), (4, 8, 16)):
            with self.subTest(lanes=lanes):
                self.assertEqual(model.window_shortfalls(kept, lanes, late=True), ([], largest))
                with self.assertRaises(ValueError):
                    model.window_shortfalls(kept - 1, lanes, late=True)

    def test_window_line_ends(self):
        # every line length up to 200 pixels, the buffer holding the whole line
        tu_values = (64 * 1024 - 1, 47 * 1024 + 512, 44128, 17 * 1024 + 100)
        for lanes in (1, 2, 4):
            for stage_bytes in (24, 32, 48):
                with self.subTest(lanes=lanes, stage_bytes=stage_bytes):
                    self.assertEqual(model.line_shortfalls(stage_bytes, lanes, range(1, 201), tu_values, (1, 3)), [])
        # near one data symbol per unit
        for lanes in (1, 2, 4):
            with self.subTest(lanes=lanes):
                self.assertEqual(model.line_shortfalls(24, lanes, range(1, 201, 7), (1024 + 1,), (1,)), [])

    def test_window_line_end_case(self):
        # the bench's line_end case: 106 pixels on four lanes at TU_VALID 43.09
        for stage_bytes in (24, 48):
            underflows, wrong, figures = model.window_line(stage_bytes, 4, 106, 44128)
            self.assertEqual((underflows, wrong, max(figures)), ([], [], 8))
        underflows, wrong, figures = model.window_line(48, 4, 106, 44128, late=False)
        self.assertEqual((underflows, wrong, max(figures)), ([], [], 15))

    def test_tu_counts(self):
        counts = model.tu_counts(int(17.5 * 1024), 1440)
        self.assertEqual(sum(counts), 1440)
        self.assertEqual(set(counts[:-1]), {17, 18})

    def test_lane_padding(self):
        line = list(range(3 * 5))
        self.assertEqual(model.lane_bytes(line, 4, 0), [0, 1, 2, 12, 13, 14])
        self.assertEqual(model.lane_bytes(line, 4, 3), [9, 10, 11, 0, 0, 0])
        self.assertEqual(model.join_lanes([model.lane_bytes(line, 4, n) for n in range(4)], 4, 5), line)

    def test_msa_lanes(self):
        config = gen_cases.configurations()[0][1][0]
        self.assertEqual(len(model.msa_lane_symbols(config, 0)), 12)
        config.lanes = 1
        self.assertEqual(len(model.msa_lane_symbols(config, 0)), 48)

    def test_round_trip(self):
        rows = gen_cases.image_rows()
        config = dict(gen_cases.configurations())["monitor_l2"][0]
        transmitter = model.LinkTransmitter(
            config, lambda frame, row: gen_cases.line_bytes(rows, frame, row, config.h_active), 2)
        decoder = model.LinkDecoder(config.lanes)
        for words, enables in transmitter.run():
            decoder.feed(words, enables)
        self.assertEqual(decoder.errors, [])
        self.assertEqual(len(decoder.lines), 2 * config.v_active)
        for index, line in enumerate(decoder.lines):
            frame, row = divmod(index, config.v_active)
            self.assertEqual(model.join_lanes(line.lane_data, config.lanes, config.h_active),
                             gen_cases.line_bytes(rows, frame, row, config.h_active))

    def test_lane_polarity(self):
        # inverted lanes decode with their polarity undone, and the running
        # disparity holds on the upright symbols only
        rows = gen_cases.image_rows()
        config = dict(gen_cases.configurations())["monitor_l4"][0]
        config.lane_polarity = 0b0101
        self.assertEqual(config.registers()[0x21], 0x05)

        def stream():
            transmitter = model.LinkTransmitter(
                config, lambda frame, row: gen_cases.line_bytes(rows, frame, row, config.h_active), 1)
            return list(transmitter.run())

        upright = model.LinkDecoder(config.lanes, polarity=0b0101)
        plain = model.LinkDecoder(config.lanes)
        for words, enables in stream():
            upright.feed(words, enables)
            plain.feed(words, enables)
        self.assertEqual(upright.errors, [])
        self.assertEqual(len(upright.lines), config.v_active)
        self.assertEqual({lane for lane, _ in plain.errors}, {0, 2})
        for row, line in enumerate(upright.lines):
            self.assertEqual(model.join_lanes(line.lane_data, config.lanes, config.h_active),
                             gen_cases.line_bytes(rows, 0, row, config.h_active))

    def test_configurations_fit(self):
        for name, (config, line_clocks) in gen_cases.configurations():
            self.assertGreaterEqual(model.line_slack(config), 8, name)


class MemoryTestTest(unittest.TestCase):
    def test_registers(self):
        self.assertEqual(model.MAP_VERSION, 0x04)
        self.assertEqual(model.BLOCK_ID, 0xB6)

    def test_clean_run(self):
        test = model.MemoryTest().run()
        self.assertEqual(test.enable_clocks, 5134)
        self.assertEqual(test.registers()[0x34], 0x02)
        self.assertEqual(test.fail_map, 0)

    def test_stuck_bit(self):
        # bit 3 of word 0x21 of macro 5 stuck at 1: first seen by the r0 of element 1
        def stuck(macro, address, word):
            return word | 0x08 if (macro, address) == (5, 0x21) else word

        registers = model.MemoryTest(stuck).run().registers()
        self.assertEqual(registers[0x34], 0x06)
        self.assertEqual(registers[0x36], 0x20)
        self.assertEqual(registers[0x37], 0x15)
        self.assertEqual(registers[0x38], 0x21)
        self.assertEqual([registers[address] for address in range(0x39, 0x3D)], [0x08, 0, 0, 0])

    def test_lowest_macro_first(self):
        def stuck(macro, address, word):
            return word & ~0x100 if macro in (2, 6) and address == 7 else word

        test = model.MemoryTest(stuck).run()
        self.assertEqual(test.fail_map, 0x44)
        self.assertEqual(test.first[0], 2)

    def test_fail_flag_once(self):
        flag = model.MemoryTestFlag()
        flag.start()
        flag.results(True, 0x20)
        self.assertEqual(flag.status, 0x40)
        flag.write_status(0x40)
        flag.results(True, 0x20)
        self.assertEqual(flag.status, 0)
        flag.ring_reset()
        flag.results(True, 0x20)
        self.assertEqual(flag.status, 0)
        flag.start()
        flag.results(True, 0x20)
        self.assertEqual(flag.status, 0x40)


if __name__ == "__main__":
    unittest.main()
