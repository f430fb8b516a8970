import random
import unittest
import zlib

import erx_model as model


def brute_force_decode(word):
    # The nearest codeword by distance corrects one flip and detects two.
    if model.secded_encode(word & model.mask(56)) == word:
        return word & model.mask(56), "clean"
    for bit in range(64):
        candidate = word ^ (1 << bit)
        if model.secded_encode(candidate & model.mask(56)) == candidate:
            return candidate & model.mask(56), "corrected"
    return word & model.mask(56), "uncorrectable"


class ModelTest(unittest.TestCase):

    def test_crc_matches_zlib(self):
        generator = random.Random(1)
        for length in (0, 1, 27, 28, 100):
            data = bytes(generator.randrange(256) for _ in range(length))
            assert model.crc32(data) == zlib.crc32(data)

    def test_header_crc_covers_bytes_0_to_27(self):
        header = model.make_header(9, 300, 4, 17, 48, 64, software=0x1234)
        assert model.header_crc_good(header)
        assert header >> 224 == zlib.crc32(header.to_bytes(32, "little")[:28])
        assert not model.header_crc_good(header ^ (1 << 100))
        assert model.header_crc_good(header ^ (1 << 230)) is False

    def test_secded_columns(self):
        assert model.SECDED_COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
        assert len(set(model.SECDED_COLUMNS)) == 56

    def test_secded_against_brute_force(self):
        generator = random.Random(2)
        for _ in range(40):
            data = generator.getrandbits(56)
            word = model.secded_encode(data)
            assert model.secded_decode(word) == (data, "clean")
            for bit in range(64):
                assert model.secded_decode(word ^ (1 << bit)) == brute_force_decode(word ^ (1 << bit))
                assert model.secded_decode(word ^ (1 << bit))[0] == data
            first, second = generator.sample(range(64), 2)
            flipped = word ^ (1 << first) ^ (1 << second)
            assert model.secded_decode(flipped)[1] == "uncorrectable"
            assert brute_force_decode(flipped)[1] == "uncorrectable"

    def test_flow_sequence(self):
        flow = model.Flow()
        flow.enabled = 1
        flow.gen = 5
        flow.seq = 0xFFFF
        assert flow.check(5, 0xFFFF) == 0
        assert flow.seq == 0
        assert flow.check(5, 3) == 1
        assert flow.diverting == 1
        assert flow.check(5, 0) == 2
        assert flow.check(7, 0) == 2
        assert flow.check(6, 0) == 0
        assert (flow.gen, flow.seq, flow.diverting) == (6, 1, 0)
        assert flow.check(6, 1) == 0
        assert (flow.packets, flow.failed) == (6, 3)
        flow.gen = 0xFF
        assert flow.check(0, 0) == 0
        assert flow.gen == 0

    def test_direct_eager_and_discard(self):
        engine = model.Engine()
        engine.register_write(0x1000 + 0x20 * 2, 0x8000_0040)
        engine.register_write(0x1000 + 0x20 * 2 + 8, (1 << 31) | 4)
        entry = 0x123 | (0 << 36) | (9 << 40) | (2 << 48) | (1 << 53)
        engine.command(1 | (5 << 16) | (entry << 32))
        engine.command(2 | (3 << 16) | (0xF << 24) | (9 << 48) | (2 << 56) | (1 << 61))
        payload = 0xAB << 8
        engine.flit(model.make_header(3, 5, 9, 0, 100, 2), 1, 0)
        engine.flit(payload, 0, 1)
        assert engine.memory == {0x123000 + 100: 0x00, 0x123000 + 101: 0xAB}
        header = model.make_header(3, 5, 9, 7, 0, 40)
        engine.flit(header, 1, 0)
        engine.flit(1, 0, 0)
        engine.flit(2, 0, 1)
        event = engine.events[-1]
        assert event == model.packet_event(2, 1, 3, 2, 9, 7, 40, 5, 0)
        assert engine.memory[0x8000_0040] == header & 0xFF
        assert engine.rings[2].write == 3
        engine.flit(model.make_header(3, 5, 9, 7, 0, 40, crc_flip=1), 1, 1)
        assert engine.events[-1] == 0x83
        state = engine.flows[3].pack()
        assert engine.command(3 | (3 << 16) | (0x44 << 8)) == model.command_event(
            3, 0x44, low=state & 0xFFFFFFFF, high=state >> 64)

    def test_registers(self):
        for contexts in (8, 16, 20):
            engine = model.Engine(contexts)
            assert engine.register_read(0x0) == (0x45525803, 0)
            assert engine.register_read(0xC) == (contexts, 0)
            assert engine.register_read(0x28) == (0, 0)
            assert engine.register_write(0x28, 0x1234_5678) == 0
            assert engine.register_read(0x28) == (0, 0)
            assert engine.register_read(0x2C) == (0, 2)
            assert engine.register_write(0x2C, 0) == 2
            assert engine.register_read(0x1000 + 0x20 * (contexts - 1) + 0x10) == (0, 0)
            for context in (contexts, 31):
                assert engine.register_write(0x1000 + 0x20 * context + 8, 0x8000_0004) == 2
                assert engine.register_read(0x1000 + 0x20 * context + 8) == (0, 2)
            engine.register_write(0x1000, 0x1234_5678)
            assert engine.register_read(0x1000) == (0x1234_5640, 0)

    def test_context_without_ring(self):
        engine = model.Engine(8)
        engine.command(2 | (4 << 16) | (0xF << 24) | (8 << 56) | (1 << 61) | (1 << 62))
        engine.flit(model.make_header(4, 1, 0, 0, 0, 40), 1, 0)
        engine.flit(0, 0, 0)
        engine.flit(0, 0, 1)
        assert engine.events[-1] == model.packet_event(3, 11, 4, 8, 0, 0, 40, 1)
        assert engine.memory == {}

    def test_ring_discards_count_reason_11_only(self):
        engine = model.Engine(8)
        engine.command(2 | (4 << 16) | (0xF << 24) | (1 << 56) | (1 << 61) | (1 << 62))

        # ring disabled, then ring of 16 slots for a packet of 20
        engine.flit(model.make_header(4, 1, 0, 0, 0, 40), 1, 1)
        engine.register_write(0x1000 + 0x20 * 1 + 8, (1 << 31) | 4)
        engine.flit(model.make_header(4, 1, 0, 0, 0, 600), 1, 1)

        # CRC, length and disabled flow
        engine.flit(model.make_header(4, 1, 0, 0, 0, 40, crc_flip=1), 1, 1)
        engine.flit(model.make_header(4, 1, 0, 0, 0, 0), 1, 1)
        engine.flit(model.make_header(5, 1, 0, 0, 0, 40), 1, 1)

        reasons = [(event >> 4) & 0xF for event in engine.events if event & 0xF == 3]
        assert reasons == [11, 11, 8, 9, 10]
        assert engine.register_read(0x1C) == (5, 0)
        assert engine.register_read(0x28) == (2, 0)
        assert engine.counter_range(0x28) == (2, 2)

    def test_scenario_same_for_every_context_count(self):
        first = model.build_scenario(7, 8)
        for contexts in (16, 20):
            other = model.build_scenario(7, contexts)
            assert other.stimulus_lines() == first.stimulus_lines()
            assert other.event_lines() == first.event_lines()
            assert other.image_lines() == first.image_lines()



if __name__ == "__main__":
    unittest.main()
