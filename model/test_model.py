# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rmsc_model as rm


# ============================================================================
# Stream helpers
# ============================================================================

PERIOD = 40


def small_config(width=16, height=8):
    cfg = rm.Config()
    cfg.win_width = width
    cfg.win_height = height
    return cfg


def random_image(height, width, seed):
    generator = random.Random(seed)
    return [[generator.randrange(4096) for _ in range(width)]
            for _ in range(height)]


def flat_image(height, width, long, short):
    return [[short if (y + x) & 1 else long for x in range(width)]
            for y in range(height)]


def blank(count):
    return [(0, 0, 0)] * count


def packet_line(words):
    return [(0, 1, word) for word in words]


def frame_words(raw, period=PERIOD, lead=0, extra_lines=0, extra_words=0):
    # fv falls after the last line's pixels, then four more line periods
    width = len(raw[0])
    lines = raw + [[0] * width] * extra_lines
    words = [(1, 0, 0)] * lead
    for y, row in enumerate(lines):
        fv = 1 if y < len(lines) - 1 else 0
        words += [(1, 1, v) for v in row] + [(1, 1, 0xABC)] * extra_words
        words += [(fv, 0, 0)] * (period - width - extra_words)
    return words + blank(4 * period)


def frames_of(lines):
    """Each frame as its lines, or as a pair of them for two outcomes."""
    frames = []
    for kind, words in lines:
        if kind == "alternatives":
            frames.append(tuple(words))
        elif kind == "status":
            frames.append([words])
        else:
            frames[-1].append(words)
    return frames


def blanking(placements, length=200):
    """Blank words holding packet lines, each ending `gap` words before the end."""
    words = blank(length)
    for packet, gap in placements:
        last = length - gap
        words[last - len(packet) + 1:last + 1] = packet_line(packet)
    return words


def rows_of(lines):
    return [words for kind, words in lines if kind == "row"]


def statuses_of(lines):
    return [words for kind, words in lines if kind == "status"]


# ============================================================================
# Checks
# ============================================================================

def check_crc(message):
    crc = 0xFFFF
    for byte in message:
        crc = rm.crc_update(crc, byte, bits=8)
    assert crc == 0x29B1, hex(crc)

    # the same 72 bits as six 12-bit words
    bits = int.from_bytes(message, "big")
    words = [(bits >> (60 - 12 * k)) & 0xFFF for k in range(6)]
    assert rm.crc16(words) == 0x29B1, hex(rm.crc16(words))


def check_border(border):
    for height, width in ((8, 16), (12, 20), (8, 1920)):
        for y in range(-2, height + 2):
            for x in range(-2, width + 2):
                y2, x2 = border(y, x, height, width)
                assert 0 <= y2 < height and 0 <= x2 < width, (y, x)
                assert rm._quad_colour(y2, x2) == rm._quad_colour(y, x), (y, x)
                assert (y2 + x2) & 1 == (y + x) & 1, (y, x)

                # rows first, then columns
                y3, x3 = rm.border_row(y, x, height)
                assert (y3, rm.border_column(x3, width)) == (y2, x2), (y, x)

                # only pixels already received
                if 0 <= y < height:
                    assert y2 == y, (y, x)
                if y < 0:
                    assert y2 == 2, (y, x)
                if y >= height:
                    assert y2 in (height - 4, height - 3), (y, x)
                if 0 <= x < width and 0 <= y < height:
                    assert x2 == x, (y, x)


# Sample distances (plus, minus) of the remosaic table, by (y mod 4, x mod 4).
SPEC_SAMPLES = {
    (0, 1): {"H": (1, 2), "V": (2, 1), "M": (1, 1)},
    (0, 2): {"H": (2, 1)},
    (1, 0): {"H": (2, 1), "V": (1, 2), "M": (1, 1)},
    (1, 1): {"M": (1, 2), "A": (2, 2)},
    (1, 3): {"V": (1, 2)},
    (2, 0): {"V": (2, 1)},
    (2, 2): {"M": (2, 1), "A": (2, 2)},
    (2, 3): {"H": (1, 2), "V": (2, 1), "M": (1, 1)},
    (3, 1): {"H": (1, 2)},
    (3, 2): {"H": (2, 1), "V": (1, 2), "M": (1, 1)},
}


def check_remosaic_table(table):
    for row in range(4):
        for column in range(4):
            for y, x in ((row, column), (row + 8, column + 12), (row - 4, column - 4)):
                assert rm.remosaic_samples(y, x) == table.get((row, column)), (y, x)

    # two directions fall back to M at (1, 1) and (2, 2)
    fused = [[value * 16 for value in row] for row in random_image(12, 12, 5)]
    bayer = rm.remosaic(fused, dirs=2)
    assert bayer[5][5] == (fused[6][6] + fused[3][3] + 1) >> 1
    assert bayer[6][6] == (fused[8][8] + fused[5][5] + 1) >> 1


COMPAND_KNEES = (
    [512 * s for s in range(8)],
    [0, 300, 900, 1500, 2200, 2900, 3500, 3900],
    [0, 600, 500, 500, 1200, 4095, 3000, 3000],
)


def check_compand(breaks):
    for knees in COMPAND_KNEES:
        knee = knees + [4096]
        for s in range(8):
            assert rm.compand(breaks[s], knees) == knees[s], (knees, s)

            # last code of a segment: one rounded step below the next knee
            delta = max(0, knee[s + 1] - knee[s])
            top = knee[s] + delta - (-(-delta >> rm.COMPAND_SHIFTS[s]))
            assert rm.compand(breaks[s + 1] - 1, knees) == top, (knees, s)
    assert rm.compand(65535, COMPAND_KNEES[0]) == 4095


def check_flat(raw, value):
    cfg = rm.Config()
    fused, ghost = rm.fuse(raw, cfg)
    bayer = rm.remosaic(fused)
    assert all(v == 0 for row in ghost for v in row)
    assert all(v == value for row in fused for v in row)
    assert all(v == value for row in bayer for v in row)


ROUND_TRIP_WRITES = [
    (0x002, 0x40),
    (0x006, 150),
    (0x003, 3000),
    (0x025, 20),
    (0x7FF, 0xABCDEF),
    (0x000, 0xFFF013),
    (0x006, 180),
]


def check_round_trip(packet):
    cfg = small_config()
    expected = cfg.copy()
    expected.hdr_ratio = 0x40
    expected.sat_knee = 3000
    expected.noise[5] = 20
    expected.line_delay = 180

    raw = random_image(8, 16, 1)
    chip = rm.Chip(cfg=cfg)
    lines = chip.run(blank(3) + packet_line(packet) + blank(24) + frame_words(raw))
    assert statuses_of(lines) == [rm.status_line(expected, 0, 0, 1, 4, 16)]
    assert rows_of(lines) == rm.process_frame(raw, expected)
    assert chip.cfg == expected and chip.shadow == expected


# (gap from the packet's last word to the frame start, first frame it
# applies to, None where frame 0 has both outcomes)
COMMIT_CASES = [(100, 0), (24, 0), (23, None), (2, None), (1, 1)]


def check_commit(cases):
    packet = rm.make_packet([(0x002, 0x20)])
    raw = random_image(8, 16, 2)
    for gap, first in cases:
        chip = rm.Chip(cfg=small_config())
        words = (blank(5) + packet_line(packet) + blank(gap - 1)
                 + frame_words(raw, lead=1) + frame_words(raw))
        frames = frames_of(chip.run(words))
        if first is None:
            assert isinstance(frames[0], tuple), gap
            frames = [frames[0][0], frames[0][1], frames[1]]
            uses, counts = [True, False, True], [1, 1, 0]
        else:
            assert not any(isinstance(frame, tuple) for frame in frames), gap
            uses = [frame >= first for frame in range(len(frames))]
            counts = [1, 0]
        for lines, used, count in zip(frames, uses, counts):
            applied = small_config()
            if used:
                applied.hdr_ratio = 0x20
            assert lines[0][6] == applied.hdr_ratio, (gap, used)
            assert lines[0][3] == count, (gap, used)
            assert lines[1:] == rm.process_frame(raw, applied), (gap, used)


def _good():
    return rm.make_packet([(0x002, 0x10), (0x003, 100)])


def _with(words, position, value):
    words = list(words)
    words[position] = value
    return words


def _recrc(words):
    crc = rm.crc16(words[:-2])
    return words[:-2] + [crc >> 8, crc & 0xFF]


# (name, packet line, truncated by a frame start, expected flags)
BAD_PACKETS = [
    ("signature",       _with(_good(), 0, 0xC5B),                  False, 1),
    ("pixel line",      [0x123] * 10,                              False, 1),
    ("one word",        [0xC5A],                                   False, 4),
    ("data bit",        _with(_good(), 4, _good()[4] ^ 1),         False, 2),
    ("crc top bits",    _with(_good(), -1, _good()[-1] | 0x100),   False, 2),
    ("count 0",         _recrc([0xC5A, 0, 0, 0]),                  False, 4),
    ("count 9",         _recrc(_with(rm.make_packet([(1, 1)] * 8), 1, 9) + [0, 0, 0]),
                                                                   False, 4),
    ("ends early",      _good()[:-1],                              False, 4),
    ("runs long",       _good() + [0],                             False, 4),
    ("frame start",     _good(),                                   True,  4),
    ("signature first", [0x000] + _good()[1:-1],                   True,  1),
    ("length first",    _with(_good()[:-1], -1, 0),                False, 4),
]


def check_flags(cases):
    raw = random_image(8, 16, 3)
    for name, packet, truncated, flags in cases:
        chip = rm.Chip(cfg=small_config())
        words = blank(4) + packet_line(packet)
        if truncated:
            words += [(1, 1, 0)] + frame_words(raw, lead=1)
        else:
            words += blank(30) + frame_words(raw)
        status = statuses_of(chip.run(words))[0]
        assert (status[2], status[3]) == (flags, 0), name
        assert chip.cfg == small_config(), name

    # a good and a bad packet in one blanking
    chip = rm.Chip(cfg=small_config())
    words = (blank(4) + packet_line(_good()) + blank(20)
             + packet_line(_with(_good(), 7, 99)) + blank(30))
    status = statuses_of(chip.run(words + frame_words(raw)))[0]
    assert (status[2], status[3], status[6]) == (2, 1, 0x10)


# Commit deferred
EIGHT_WRITES = [(0x003, 3000), (0x004, 2), (0x005, 3), (0x011, 600), (0x022, 50),
                (0x006, 150), (0x002, 0x30), (0x002, 0x20)]

# (name, packet, gap from its last word to the frame start, word 2 of that
# frame and of the next in release 1.4, first frame that uses the packet)
DEFERRED_CASES = [
    ("one write, gap 1",     rm.make_packet([(0x006, 170)]),       1,   (8, 0), 1),
    ("eight writes, gap 1",  rm.make_packet(EIGHT_WRITES),         1,   (8, 0), 1),
    ("eight writes, gap 24", rm.make_packet(EIGHT_WRITES),         24,  (0, 0), 0),
    ("one write, gap 100",   rm.make_packet([(0x006, 170)]),       100, (0, 0), 0),
    ("bad CRC, gap 1",       _with(_good(), -1, _good()[-1] ^ 1),  1,   (2, 0), None),
]


def check_deferred(release, cases):
    raw = random_image(8, 16, 4)
    for name, packet, gap, flags, first in cases:
        chip = rm.Chip(cfg=small_config(), release=release)
        words = (blank(5) + packet_line(packet) + blank(gap - 1)
                 + frame_words(raw, lead=1) + frame_words(raw))
        lines = chip.run(words)
        statuses = statuses_of(lines)
        assert [status[2] for status in statuses] == list(flags), (release, name)
        for frame, status in enumerate(statuses):
            applied = small_config()
            if first is not None and frame >= first:
                for address, data in rm.check_packet(packet, False)[1]:
                    applied.write(address, data)
            assert status[4:8] == [applied.win_width, applied.win_height,
                                   applied.hdr_ratio, applied.line_delay], (release, name)
            rows = rows_of(lines)[8 * frame:8 * frame + 8]
            assert rows == rm.process_frame(raw, applied), (release, name)


# Frame-start rule, by packets in the blanking before each frame. Each
# packet is (writes, gap), and each expected frame is (packets used, word 2),
# or a pair of those for the two outcomes of a packet in the commit window.
RATIO_1 = [(0x002, 0x30), (0x003, 2000)]
RATIO_2 = [(0x002, 0x50), (0x013, 900)]
RULE_CASES = [
    ("pair 1",
     [[(RATIO_1, 40), (RATIO_2, 1)], []],
     [((0,), 8), ((0, 1), 0)]),
    ("pair 2",
     [[(RATIO_1, 1)], [(RATIO_2, 1)], []],
     [((), 8), ((0,), 8), ((0, 1), 0)]),
    ("pair 1, P2 in the window",
     [[(RATIO_1, 40), (RATIO_2, 5)], []],
     [(((0, 1), 0), ((), 8)), ((0, 1), 0)]),
    ("pair 2, P2 in the window",
     [[(RATIO_1, 1)], [(RATIO_2, 23)], []],
     [((), 8), (((0, 1), 0), ((), 8)), ((0, 1), 0)]),
    ("window, then gap 1",
     [[(RATIO_1, 2)], [(RATIO_2, 1)], []],
     [(((0,), 0), ((), 8)), ((0,), 8), ((0, 1), 0)]),
    ("gap 1 before the window",
     [[(RATIO_1, 24), (RATIO_2, 1)], [(RATIO_1[:1], 12)], []],
     [((0,), 8), (((0, 1, 2), 0), ((0,), 8)), ((0, 1, 2), 0)]),
]

# Placements the model refuses, with a word of its message
RULE_REFUSED = [
    ("two in the window",      [[(RATIO_1, 20), (RATIO_2, 2)]],               "two packets"),
    ("window and gap 1",       [[(RATIO_1, 12), (RATIO_2, 1)]],               "word before"),
    ("window twice in a row",  [[(RATIO_1, 3)], [(RATIO_2, 3)]],              "depends on the outcome"),
    ("window changes height",  [[([(0x001, 12)], 3)]],                       "window or LINE_DELAY"),
    ("window changes delay",   [[([(0x006, 200)], 3)]],                      "window or LINE_DELAY"),
]


def rule_words(blankings, raw):
    words = []
    for placements in blankings:
        packets = [(rm.make_packet(writes), gap) for writes, gap in placements]
        words += blanking(packets) + frame_words(raw, lead=1)
    return words


def check_rule(release, cases):
    raw = random_image(8, 16, 6)
    for name, blankings, frames in cases:
        writes = [w for placements in blankings for w, _ in placements]
        chip = rm.Chip(cfg=small_config(), release=release)
        seen = frames_of(chip.run(rule_words(blankings, raw)))
        assert len(seen) == len(frames), (release, name)
        for lines, wanted in zip(seen, frames):
            pairs = zip(lines, wanted) if isinstance(lines, tuple) else [(lines, wanted)]
            assert isinstance(lines, tuple) == isinstance(wanted[1], tuple), (release, name)
            for outcome, (used, flags) in pairs:
                applied = small_config()
                for index in used:
                    for address, data in writes[index]:
                        applied.write(address, data)
                if release == "1.3":
                    flags &= ~rm.FLAG_DEFERRED
                status = outcome[0]
                assert status[2] == flags, (release, name, used)
                assert status[4:8] == [applied.win_width, applied.win_height,
                                       applied.hdr_ratio, applied.line_delay], (release, name, used)
                assert outcome[1:] == rm.process_frame(raw, applied), (release, name, used)


def check_refused(cases):
    raw = random_image(8, 16, 7)
    for name, blankings, message in cases:
        try:
            rm.Chip(cfg=small_config()).run(rule_words(blankings + [[]], raw))
        except ValueError as error:
            assert message in str(error), (name, error)
            continue
        raise AssertionError("%s was accepted" % name)


def release_1_3(cases):
    """The cases as release 1.3 reads them, with bit 3 of word 2 always 0."""
    return [(name, packet, gap, tuple(flag & ~rm.FLAG_DEFERRED for flag in flags), first)
            for name, packet, gap, flags, first in cases]


def check_frames(heights):
    cfg = small_config(64, 16)
    chip = rm.Chip(cfg=cfg)
    period = 100
    images = [random_image(height, 64, 10 + k) for k, height in enumerate(heights)]
    lines = []
    for image in images:
        lines += chip.run(frame_words(image, period, extra_lines=2, extra_words=3))

    # a frame dropped by a PCLK_IN reset still takes a frame number
    lines += chip.run(frame_words(images[0], period)[:5 * period])
    chip.pclk_reset()
    lines += chip.run(frame_words(images[0], period))

    assert [status[1] for status in statuses_of(lines)] == [0, 1, 3]
    expected = []
    for image in images + [images[0]]:
        expected += rm.process_frame(image, cfg)
    assert rows_of(lines) == expected


# Memory self-test, in 16x8 frames at PERIOD words a line
OPENS, OPEN_UNTIL, CLOSED = rm.memtest_bounds(PERIOD, 16)
LAST_ROW = 7 * PERIOD
DROP = 6 * PERIOD


def memtest_packet(inject, more=()):
    return rm.make_packet([(rm.MEM_TEST, inject << 4 | 1)] + list(more))


def memtest_frames(raw, gaps, packets=(), lead=1):
    """Frames whose starts lie `gaps` words after the last line start of the
    frame before, with packet lines (frame, words, gap before that start)."""
    words = blank(40)
    for frame, gap in enumerate([None] + list(gaps)):
        if gap is not None:
            words += blank(gap - PERIOD)
        for at, packet, before in packets:
            if at == frame:
                last = len(words) - before
                words[last - len(packet) + 1:last + 1] = packet_line(packet)
        words += [(1, 0, 0)] * lead
        for y, row in enumerate(raw):
            words += [(1, 1, v) for v in row]
            words += [(1 if y < len(raw) - 1 else 0, 0, 0)] * (PERIOD - len(row))
    return words + blank(4 * PERIOD)


def memtest_statuses(chip, words):
    lines = chip.run(words)
    drops = [line for kind, line in lines if kind == "dropped"]
    return [(status[1], status[2], status[3], status[9], status[10])
            for status in statuses_of(lines)], len(drops)


# (name, gaps between frames, packets, expected (frame number, word 2,
# word 3, word 9, word 10) of each status line, frames dropped)
MEMTEST_CASES = [
    ("pass, nothing dropped",
     [5 * PERIOD, CLOSED, 5 * PERIOD], [(1, memtest_packet(15), 40)],
     [(0, 0, 0, 0, 0), (1, 0, 1, 0, 0), (2, 0, 0, 0xC00, 0), (3, 0, 0, 0x400, 0)], 0),
    ("inject 2, one dropped, its blanking reported",
     [5 * PERIOD, DROP, CLOSED - DROP - 1 - LAST_ROW],
     [(1, memtest_packet(2), 24), (2, memtest_packet(8), 30),
      (2, _with(_good(), -1, _good()[-1] ^ 1), 60)],
     [(0, 0, 0, 0, 0), (1, 0, 1, 0, 0), (2, 2, 1, 0xC04, 1)], 1),
    ("request on the word before a frame start",
     [5 * PERIOD, 5 * PERIOD, CLOSED], [(1, memtest_packet(9, [(0x002, 0x44)]), 1)],
     [(0, 0, 0, 0, 0), (1, 8, 1, 0, 0), (2, 0, 0, 0, 0), (3, 0, 0, 0xE00, 0)], 0),
    ("two requests in one packet, then 0",
     [5 * PERIOD, CLOSED],
     [(1, rm.make_packet([(rm.MEM_TEST, 0x051), (rm.MEM_TEST, 0x031),
                          (rm.MEM_TEST, 0)]), 80), (1, memtest_packet(7), 30)],
     [(0, 0, 0, 0, 0), (1, 0, 2, 0, 0), (2, 0, 0, 0xC20, 0)], 0),
    ("inject 12 names no macro, two frames dropped",
     [5 * PERIOD, DROP, 5 * PERIOD, CLOSED - DROP - 5 * PERIOD - 2 * (1 + LAST_ROW)],
     [(1, memtest_packet(12), 30)],
     [(0, 0, 0, 0, 0), (1, 0, 1, 0, 0), (2, 0, 0, 0xC00, 2)], 2),
]


def check_memtest(cases):
    raw = random_image(8, 16, 11)
    for name, gaps, packets, statuses, drops in cases:
        chip = rm.Chip(cfg=small_config())
        seen = memtest_statuses(chip, memtest_frames(raw, gaps, packets))
        assert seen == (statuses, drops), (name, seen)


def check_inject():
    raw = random_image(8, 16, 12)
    for inject in range(16):
        chip = rm.Chip(cfg=small_config())
        seen, _ = memtest_statuses(chip, memtest_frames(raw, [5 * PERIOD, CLOSED],
                                                         [(1, memtest_packet(inject), 40)]))
        assert seen[-1][3] == 0xC00 | (1 << inject if inject < 10 else 0), (inject, seen)
    chip = rm.Chip(cfg=small_config(), release="1.4")
    seen, _ = memtest_statuses(chip, memtest_frames(raw, [5 * PERIOD, CLOSED],
                                                     [(1, memtest_packet(3), 40)]))
    assert [status[3:] for status in seen] == [(0, 0)] * 3, seen


def check_memtest_resets():
    raw = random_image(8, 16, 13)
    words = memtest_frames(raw, [5 * PERIOD], [(1, memtest_packet(4), 40)])

    # pclk_rst_n in row 5 of frame 1, the frame the test waits for: the test
    # waits for frame 2's start, so frame 2 is processed and frame 3 dropped
    chip = rm.Chip(cfg=small_config())
    chip.run(words[:40 + 1 + 8 * PERIOD + 4 * PERIOD + 1 + 5 * PERIOD + 5])
    chip.pclk_reset()
    seen, drops = memtest_statuses(chip, memtest_frames(raw, [DROP, CLOSED - DROP - 1 - LAST_ROW]))
    assert (seen, drops) == ([(2, 0, 0, 0, 0), (3, 0, 0, 0xC10, 1)], 1), seen

    # pclk_rst_n while the window is open: the test runs on
    chip = rm.Chip(cfg=small_config())
    chip.run(words + blank(1000))
    chip.pclk_reset()
    seen, drops = memtest_statuses(chip, blank(CLOSED) + frame_words(raw))
    assert (seen, drops) == ([(2, 0, 0, 0xC10, 0)], 0), seen

    # rst_n while the window is open stops the test and clears everything
    chip = rm.Chip(cfg=small_config())
    chip.run(words + blank(1000))
    chip.core_reset()
    assert (chip.tests_ended, chip.tests_stopped, chip.test_state) == (0, 1, None)


# Placements the model refuses, by gap from the last line start of the
# frame the test waits for, with a word of its message
MEMTEST_REFUSED = [
    ("frame start between the bounds", [5 * PERIOD, OPEN_UNTIL + 1], [(1, memtest_packet(1), 40)], "no single outcome"),
    ("frame start one word short of B", [5 * PERIOD, CLOSED - 1], [(1, memtest_packet(1), 40)], "no single outcome"),
    ("request 10 words before a frame start", [5 * PERIOD], [(1, memtest_packet(1), 10)], "request ends 10"),
]


def check_memtest_refused(cases):
    raw = random_image(8, 16, 14)
    for name, gaps, packets, message in cases:
        try:
            rm.Chip(cfg=small_config()).run(memtest_frames(raw, gaps, packets))
        except ValueError as error:
            assert message in str(error), (name, error)
            continue
        raise AssertionError("%s was accepted" % name)

    # A frame start near the test start, with a line of 32 words for 16 pixels
    chip = rm.Chip(cfg=small_config())
    words = blank(20) + packet_line(memtest_packet(1)) + blank(30)
    frame = [(1, 1, 0)] * 16 + [(1, 0, 0)] * 16
    words += frame * 7 + [(1, 1, 0)] * 16 + [(0, 0, 0)] * 16 + blank(4 * 32) + frame
    try:
        chip.run(words)
    except ValueError as error:
        assert "160 words after" in str(error) and "no single outcome" in str(error), error
    else:
        raise AssertionError("a frame start 32 words after the last line start was accepted")


# ============================================================================
# Tests
# ============================================================================

def test_crc():
    check_crc(b"123456789")


def test_border():
    check_border(rm.border)


def test_remosaic_table():
    check_remosaic_table(SPEC_SAMPLES)


def test_compand():
    check_compand(rm.COMPAND_BREAKS)


def test_flat_grey():
    check_flat(flat_image(16, 32, 800, 100), 800)
    check_flat(flat_image(16, 32, 4000, 500), 4000)


def test_packet_round_trip():
    check_round_trip(rm.make_packet(ROUND_TRIP_WRITES))


def test_commit_window():
    check_commit(COMMIT_CASES)


def test_bad_packets():
    check_flags(BAD_PACKETS)


def test_frames():
    check_frames([16, 16])


def test_frame_start_rule():
    check_rule("1.4", RULE_CASES)
    check_rule("1.3", RULE_CASES)


def test_refused_placements():
    check_refused(RULE_REFUSED)


def test_memtest():
    check_memtest(MEMTEST_CASES)


def test_memtest_inject():
    check_inject()


def test_memtest_resets():
    check_memtest_resets()


def test_memtest_refused():
    check_memtest_refused(MEMTEST_REFUSED)


def test_deferred_flag():
    check_deferred("1.4", DEFERRED_CASES)
    check_deferred("1.3", release_1_3(DEFERRED_CASES))
    try:
        rm.Chip(release="1.2")
    except ValueError:
        return
    raise AssertionError("release 1.2 was accepted")


# ============================================================================
# Deliberately wrong inputs
# ============================================================================

def _mirror(y, x, height, width):
    return (-y if y < 0 else 2 * height - 2 - y if y >= height else y,
            -x if x < 0 else 2 * width - 2 - x if x >= width else x)


def _bumped():
    image = flat_image(16, 32, 800, 100)
    image[6][8] = 801
    return image


def _bad_table():
    table = dict(SPEC_SAMPLES)
    table[0, 2] = {"H": (1, 2)}
    return table


# Every case below was run with `python3 model/test_model.py --bad` and its
# check failed, by AssertionError or, for the commit window and the short
# frame, by the model's own ValueError.
BAD_CASES = [
    ("memtest, B - 1 as never dropped", lambda: check_memtest([
        ("B - 1", [5 * PERIOD, CLOSED - 1, 5 * PERIOD], [(1, memtest_packet(15), 40)],
         [(0, 0, 0, 0, 0), (1, 0, 1, 0, 0), (2, 0, 0, 0xC00, 0), (3, 0, 0, 0x400, 0)], 0)])),
    ("memtest, dropped frame numbered", lambda: check_memtest([
        (name, gaps, packets, [statuses[0], statuses[1], (3,) + statuses[2][1:]], drops)
        for name, gaps, packets, statuses, drops in MEMTEST_CASES[1:2]])),
    ("memtest, gap 1 counts its frame", lambda: check_memtest([
        (name, gaps, packets, [(0, 0, 0, 0, 0), (1, 8, 1, 0, 0), (2, 0, 0, 0, 0), (3, 0, 0, 0xC00 | 0x200, 0)][:2]
         + [(3, 0, 0, 0xE00, 0)], 1)
        for name, gaps, packets, statuses, drops in MEMTEST_CASES[2:3]])),
    ("memtest, collectors cleared", lambda: check_memtest([
        (name, gaps, packets, statuses[:2] + [(2, 0, 0, 0xC04, 1)], drops)
        for name, gaps, packets, statuses, drops in MEMTEST_CASES[1:2]])),
    ("crc, message 123456780",  lambda: check_crc(b"123456780")),
    ("border, whole mirror",    lambda: check_border(_mirror)),
    ("remosaic, (0, 2) H 1, 2", lambda: check_remosaic_table(_bad_table())),
    ("compand, breaks - 1",     lambda: check_compand(
        [0] + [b - 1 for b in rm.COMPAND_BREAKS[1:]])),
    ("flat, one pixel 801",     lambda: check_flat(_bumped(), 800)),
    ("round trip, data word",   lambda: check_round_trip(
        _with(rm.make_packet(ROUND_TRIP_WRITES), 4, 0x41))),
    ("commit, gap 23 as good",  lambda: check_commit([(23, 0)])),
    ("rule, gap 1 keeps P1 out", lambda: check_rule("1.4", [
        ("pair 1", RULE_CASES[0][1], [((), 8), ((0, 1), 0)])])),
    ("rule, B takes P1",        lambda: check_rule("1.4", [
        ("pair 2", RULE_CASES[3][1], [((), 8), (((0, 1), 0), ((0,), 8)), ((0, 1), 0)])])),
    ("refused, gap 24 as band", lambda: check_refused([("gap 24", [[(RATIO_1, 24), (RATIO_2, 2)]],
                                                        "two packets")])),
    ("flags, good as bad CRC",  lambda: check_flags([("good", _good(), False, 2)])),
    ("frames, 13 rows",         lambda: check_frames([16, 13])),
    ("deferred, 1.4 as 1.3",    lambda: check_deferred("1.4", release_1_3(DEFERRED_CASES))),
    ("deferred, 1.3 as 1.4",    lambda: check_deferred("1.3", DEFERRED_CASES)),
    ("deferred, gap 1 in time", lambda: check_deferred("1.4", [
        (name, packet, gap, flags, 0) for name, packet, gap, flags, _ in DEFERRED_CASES[:1]])),
]


def main():
    failures = 0
    if "--bad" in sys.argv:
        for name, case in BAD_CASES:
            try:
                case()
            except (AssertionError, ValueError) as error:
                print("fails as it should  %-26s %s: %s"
                      % (name, type(error).__name__, error))
            else:
                print("PASSES ON BAD INPUT %s" % name)
                failures += 1
        return failures

    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass  %s" % name)
            except Exception as error:
                print("FAIL  %s  %s: %s" % (name, type(error).__name__, error))
                failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
