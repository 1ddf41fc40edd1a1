import random

import pytest

import fbc_model as m


def gradient_line(width, line):
    return [m.make_pixel([0xFF, x // 64 + line, (x // 32 + 2 * line) % 256, (x // 32 + 3 * line) % 256])
            for x in range(width)]


def noise_line(width, generator):
    return [generator.getrandbits(32) for _ in range(width)]


def test_zigzag_order_and_inverse():
    assert [m.zigzag(v % 256) for v in (0, -1, 1, -2, 2, 127, -128)] == [0, 1, 2, 3, 4, 254, 255]
    assert sorted(m.zigzag(v) for v in range(256)) == list(range(256))
    assert all(m.unzigzag(m.zigzag(v)) == v for v in range(256))


def test_header_and_field_placement():
    above = [0] * 256
    pixels = [0] * 256
    pixels[0] = 0x01000000
    pixels[1] = 0x000000FF
    encoded = m.encode_segment(pixels, above)
    # group 0: alpha codes 2,0,0,0 in 2 bits each, blue codes 0,1,0,0 in 1 bit each
    assert encoded.fits and encoded.residual_bits == 12
    assert int.from_bytes(encoded.slot[0:2], "little") == 0x1002
    assert encoded.slot[2:128] == bytes(126)
    fields = int.from_bytes(encoded.slot[128:130], "little")
    assert fields & 0xFF == 0b00000010
    assert (fields >> 8) & 0xF == 0b0010
    assert encoded.slot[130:] == bytes(512 - 130)
    assert encoded.written_beats() == [4, 0, 1, 2, 3]


def test_fit_boundary():
    above = gradient_line(256, 0)
    exact = [m.add_channels(p, 0x02020202) for p in above]
    encoded = m.encode_segment(exact, above)
    assert encoded.residual_bits == 3072 and encoded.fits
    assert encoded.written_beats() == list(range(4, 16)) + [0, 1, 2, 3]
    over = list(exact)
    over[17] = m.add_channels(above[17], 0x02020204)
    encoded = m.encode_segment(over, above)
    assert encoded.residual_bits == 3076 and not encoded.fits
    assert encoded.written_beats() == []


def test_flat_segment_writes_headers_only():
    line = gradient_line(256, 4)
    encoded = m.encode_segment(line, line)
    assert encoded.fits and encoded.residual_bits == 0
    assert encoded.slot == bytes(512)
    assert encoded.written_beats() == [0, 1, 2, 3]


@pytest.mark.parametrize("count", [256, 120, 4])
def test_round_trip(count):
    generator = random.Random(count)
    for trial in range(20):
        above = gradient_line(count, trial) if trial % 2 else noise_line(count, generator)
        pixels = [m.add_channels(p, generator.choice([0, 0x01FF0102, 0x00030000, 0xFEFEFEFE])) for p in above]
        encoded = m.encode_segment(pixels, above)
        assert encoded.fits
        assert m.decode_slot(encoded.slot, above) == pixels
        groups = count // 4
        assert encoded.slot[2 * groups:128] == bytes(128 - 2 * groups)


def test_noise_does_not_fit():
    generator = random.Random(7)
    encoded = m.encode_segment(noise_line(256, generator), [0] * 256)
    assert not encoded.fits and encoded.residual_bits > 3072


def test_line_zero_predicts_from_zero():
    line = gradient_line(256, 0)
    encoded = m.encode_segment(line, [0] * 256)
    assert encoded.fits
    assert m.decode_slot(encoded.slot, [0] * 256) == line


def test_addresses():
    plane = m.Plane(base=0x12_3400_0000, stride=6784, width=1680, height=4, cbuf=0x20_0000_0200)
    plane.check()
    assert plane.segments() == 7 and plane.segment_pixels(6) == 144
    assert plane.raw_address(1, 2) == plane.base + 6784 + 2048
    assert len(plane.raw_requests(1, 6)) == 5
    assert plane.raw_requests(0, 0)[-1] == plane.base + 7 * 128
    assert plane.slot_address(3, 5) == plane.cbuf + 512 * (48 + 5)
    assert plane.slot_of(plane.cbuf + 512 * 53 + 96) == (3, 5, 96)
    assert plane.slot_of(plane.cbuf - 32) is None
    assert plane.slot_of(plane.cbuf + 512 * 16 * 4) is None


def test_snoop_mapping():
    plane = m.Plane(base=0x40_0000_0000, stride=6784, width=1680, height=4, cbuf=0)
    first = plane.base >> 6
    assert m.snoop_line(first, plane) == 0
    assert m.snoop_line(first + 6784 // 64 - 1, plane) == 0
    assert m.snoop_line(first + 6784 // 64, plane) == 1
    assert m.snoop_line(first + 4 * 6784 // 64 - 1, plane) == 3
    assert m.snoop_line(first + 4 * 6784 // 64, plane) is None
    assert m.snoop_line(first - 1, plane) is None
    assert m.snoop_line(first, plane, enabled=False) is None


@pytest.mark.parametrize("stride", [1024, 6784, 8192, 16256, 16384])
def test_reciprocal_exact_over_plane(stride):
    plane = m.Plane(base=0x1_0000_0000, stride=stride, width=256, height=2560, cbuf=0)
    first = plane.base >> 6
    blocks_per_line = stride // 64
    for line in list(range(0, 40)) + list(range(2520, 2560)):
        for block in (0, 1, blocks_per_line - 1):
            address = first + line * blocks_per_line + block
            assert m.reciprocal_line(address, plane) == m.snoop_line(address, plane) == line


def test_table_transitions():
    table = m.SegmentTable()
    assert table.lookup(5, 3) == m.INVALID
    assert table.states[5][3] == m.PENDING
    assert table.lookup(5, 3) == m.PENDING
    assert not table.update(5, 3, fits=True)
    table.lookup(4, 3)
    assert table.update(5, 3, fits=True)
    assert table.lookup(5, 3) == m.COMPRESSED
    assert table.lookup(6, 3, claim=False) == m.INVALID
    assert table.states[6][3] == m.INVALID
    table.lookup(6, 4)
    assert table.update(6, 4, fits=False) and table.states[6][4] == m.RAW
    assert table.lookup(6, 4) == m.RAW

    # a queued snoop on line 4 hides lines 4 and 5 from lookups
    table.queue_snoop(4)
    assert table.lookup(5, 3, claim=False) == m.INVALID
    assert table.lookup(6, 4, claim=False) == m.RAW
    table.drain()
    assert table.states[4] == [m.INVALID] * 16 and table.states[5] == [m.INVALID] * 16
    table.mark(2559)
    assert table.compressed_count == 2 and table.raw_count == 1


def test_update_after_mark_is_dropped():
    table = m.SegmentTable()
    table.lookup(3, 0)
    table.mark(3)
    assert not table.update(3, 0, fits=True)
    assert table.states[3][0] == m.INVALID


def test_raw_update_keeps_mark():
    table = m.SegmentTable()
    table.lookup(0, 2)
    table.lookup(1, 2)
    table.mark(0)
    assert not table.update(0, 2, fits=False)
    assert table.states[0][2] == m.INVALID and table.raw_count == 1
    table.lookup(1, 2)
    assert not table.update(1, 2, fits=True)
    assert table.states[1][2] == m.PENDING and table.compressed_count == 1


def test_update_blocked_by_invalid_line_above():
    table = m.SegmentTable()
    for line in range(4):
        table.lookup(line, 1)
        assert table.update(line, 1, fits=True)
    # line 2 is snooped after its fetch, and line 3 is looked up and compressed against the old line 2
    table.mark(2)
    table.lookup(3, 1)
    assert not table.update(3, 1, fits=True)
    assert table.states[3][1] == m.PENDING
    table.lookup(2, 1)
    assert table.update(2, 1, fits=True)
    assert table.update(3, 1, fits=True)


def fill(memory, plane, lines):
    for line, pixels in enumerate(lines):
        memory.write_pixels(plane.base + line * plane.stride, pixels)


def mixed_plane():
    generator = random.Random(3)
    plane = m.Plane(base=0x80_0000, stride=2048, width=512, height=4, cbuf=0x100_0000)
    lines = []
    for line in range(4):
        pixels = gradient_line(256, line) + noise_line(256, generator)
        lines.append(pixels)
    memory = m.Memory()
    fill(memory, plane, lines)
    return memory, plane


def test_scanout_compress_then_expand():
    memory, plane = mixed_plane()
    scanout = m.Scanout(memory, plane)
    first = scanout.run_frame()
    assert first.pixels == scanout.expected_frame()
    assert first.kinds == ["raw"] * 8
    assert scanout.table.compressed_count == 4 and scanout.table.raw_count == 4
    second = scanout.run_frame()
    assert second.pixels == scanout.expected_frame()
    assert second.kinds == ["slot", "raw"] * 4
    assert second.slot_writes == []
    for address, data in first.slot_writes:
        line, segment, offset = plane.slot_of(address)
        assert segment == 0 and offset % 32 == 0


def test_write_between_frames_is_refetched():
    memory, plane = mixed_plane()
    scanout = m.Scanout(memory, plane)
    scanout.run_frame()
    scanout.run_frame()
    new = [m.add_channels(p, 0x01010101) for p in memory.line(plane, 1)]
    scanout.write_and_snoop(plane.base + plane.stride, new)
    third = scanout.run_frame()
    assert third.pixels == scanout.expected_frame()
    assert third.kinds == ["slot", "raw", "raw", "raw", "raw", "raw", "slot", "raw"]
    fourth = scanout.run_frame()
    assert fourth.pixels == scanout.expected_frame()
    assert fourth.kinds == ["slot", "raw"] * 4


def test_snoop_on_line_above_before_lookup_below():
    memory, plane = mixed_plane()
    scanout = m.Scanout(memory, plane)
    new = [m.add_channels(p, 0x00020000) for p in memory.line(plane, 1)]

    def write_line_one(unit):
        unit.write_and_snoop(plane.base + plane.stride, new)

    # line 1 is read, then written and snooped before line 2 is looked up
    first = scanout.run_frame({("lookup", 2, 0): write_line_one})
    assert first.pixels[512:1024] != new
    assert scanout.table.states[2][0] == m.PENDING
    second = scanout.run_frame()
    assert second.pixels == scanout.expected_frame()
    third = scanout.run_frame()
    assert third.pixels == scanout.expected_frame()
    assert third.kinds == ["slot", "raw"] * 4


def raw_over_mark_plane():
    generator = random.Random(5)
    plane = m.Plane(base=0x40_0000, stride=2048, width=512, height=2, cbuf=0x80_0000)
    noise = noise_line(256, generator)
    lines = [noise + gradient_line(256, 0), [m.add_channels(p, 0x00010100) for p in noise] + gradient_line(256, 1)]
    memory = m.Memory()
    fill(memory, plane, lines)
    return memory, plane


def test_write_before_raw_update_refetches_line_below():
    memory, plane = raw_over_mark_plane()
    scanout = m.Scanout(memory, plane)
    new = [m.add_channels(p, 0x01030205) for p in memory.read_pixels(plane.base, 256)]

    def write_line_zero(unit):
        unit.write_and_snoop(plane.base, new)

    # line 0 segment 0 does not fit and is written after its raw read, before its RAW update
    first = scanout.run_frame({("update", 0, 0): write_line_zero})
    assert first.pixels[:256] != new
    assert scanout.table.states[0][0] == m.INVALID and scanout.table.states[1][0] == m.PENDING
    assert scanout.table.raw_count == 1
    second = scanout.run_frame()
    assert second.pixels == scanout.expected_frame()
    assert second.kinds[2] == "raw"
    assert scanout.table.states[0][0] == m.RAW and scanout.table.states[1][0] == m.COMPRESSED
    third = scanout.run_frame()
    assert third.pixels == scanout.expected_frame()
    assert third.kinds == ["raw", "slot", "slot", "slot"]
    assert scanout.table.raw_count == 2


def test_single_line_write_before_late_update():
    plane = m.Plane(base=0x10_0000, stride=1024, width=256, height=1, cbuf=0x20_0000)
    memory = m.Memory()
    fill(memory, plane, [[m.make_pixel([0xFF, 1, 1, x % 2]) for x in range(256)]])
    scanout = m.Scanout(memory, plane)
    new = [m.add_channels(p, 0x00010000) for p in memory.line(plane, 0)]

    def write_line_zero(unit):
        unit.write_and_snoop(plane.base, new)

    # the slot of frame F is written, then line 0 changes before F's update; F + 1 needs no update of F
    first = scanout.run_frame({("update", 0, 0): write_line_zero})
    assert first.kinds == ["raw"] and first.slot_writes
    assert scanout.table.states[0][0] == m.INVALID
    second = scanout.run_frame()
    assert second.kinds == ["raw"] and second.pixels == new
    third = scanout.run_frame()
    assert third.kinds == ["slot"] and third.pixels == new
    assert scanout.table.compressed_count == 2


def narrow_plane(height=16):
    generator = random.Random(11)
    plane = m.Plane(base=0x200_0000, stride=1024, width=256, height=height, cbuf=0x300_0000)
    lines = [gradient_line(256, line) for line in range(height)]
    lines[10] = noise_line(256, generator)
    for line in range(11, 14):
        lines[line] = [m.add_channels(p, 0x00010001 * (line - 10)) for p in lines[10]]
    memory = m.Memory()
    fill(memory, plane, lines)
    return memory, plane


def test_write_before_raw_read_after_lookahead():
    memory, plane = narrow_plane()
    scanout = m.Scanout(memory, plane, lookahead=4)
    scanout.run_frame()
    states = [scanout.table.states[line][0] for line in range(16)]
    assert states[10] == m.RAW and states[11:14] == [m.COMPRESSED] * 3
    new = [m.add_channels(p, 0x01010101) for p in memory.line(plane, 10)]

    def write_line_ten(unit):
        unit.write_and_snoop(plane.base + 10 * plane.stride, new)

    # lines 11 to 14 were looked up before line 10 is read
    frame = scanout.run_frame({("read", 10, 0): write_line_ten})
    assert frame.pixels == scanout.expected_frame()
    assert frame.kinds[10:12] == ["raw", "raw"]
    assert frame.kinds[12:14] == ["slot", "slot"]
    for later in range(3):
        frame = scanout.run_frame()
        assert frame.pixels == scanout.expected_frame()
    assert frame.kinds[10:14] == ["raw", "slot", "slot", "slot"]
    assert scanout.table.states[14][0] == m.RAW


def test_reconfigure_sweeps():
    memory, plane = mixed_plane()
    scanout = m.Scanout(memory, plane)
    scanout.run_frame()
    scanout.reconfigure(m.Plane(plane.base, 4096, 512, 2, plane.cbuf))
    frame = scanout.run_frame()
    assert frame.kinds == ["raw"] * 4
    assert frame.pixels == scanout.expected_frame()
