# ============================================================================
# rmsc_model.py : bit-exact reference model of ribwort-rmsc
# ============================================================================

__all__ = [
    "REGISTERS", "REG_DEFAULTS", "REG_ADDRESS", "Config",
    "SIGNATURE", "STATUS_MARKER", "FLAG_SIGNATURE", "FLAG_CRC", "FLAG_LENGTH",
    "FLAG_DEFERRED", "RELEASES", "MEM_TEST", "TEST_ACCESSES", "memtest_bounds",
    "crc_update", "crc16", "make_packet", "check_packet",
    "border_column", "border_row", "border",
    "fuse", "remosaic_samples", "remosaic", "compand", "process_frame",
    "status_line", "Chip",
]

SIGNATURE      = 0xC5A
STATUS_MARKER  = 0x5A5
FLAG_SIGNATURE = 1
FLAG_CRC       = 2
FLAG_LENGTH    = 4
FLAG_DEFERRED  = 8
COMMIT_WINDOW  = 24

# Releases the model can stand for, oldest first. Status word 2 bit 3
# (commit deferred) exists from release 1.4 on and reads 0 before, and the
# memory self-test from release 2.1 on.
RELEASES = ("1.3", "1.4", "2.1")
DEFERRED_FROM = "1.4"
MEMTEST_FROM = "2.1"

# Memory self-test
MEM_TEST      = 0x008
TEST_ACCESSES = 2 * 10 * 512
TEST_MACROS   = 10
INJECT_NONE   = 15
RESET_WORDS   = 20

# CORE_CLK over PCLK_IN period, bounds in ten-thousandths
RATIO_LEAST   = 6313
RATIO_MOST    = 6314


def memtest_bounds(period, width):
    """Words after the last line start of the frame a test waits for.

    Returns (opens, open_until, closed): a frame-start word from opens to
    open_until is always dropped, and one from closed on never is."""
    base = 4 * period + width
    open_until = base + (TEST_ACCESSES - 16) * RATIO_LEAST // 10000
    closed = base + 12 - (-(TEST_ACCESSES + 32) * RATIO_MOST // 10000)
    return base + 32, open_until, closed


# ============================================================================
# Registers
# ============================================================================

REGISTERS = (
    # name            address  mask   reset
    ("WIN_WIDTH",      0x000,  0xFFC, 1920),
    ("WIN_HEIGHT",     0x001,  0xFFC, 1080),
    ("HDR_RATIO",      0x002,  0x0FF, 0x80),
    ("SAT_KNEE",       0x003,  0xFFF, 3584),
    ("SAT_SHIFT",      0x004,  0x007, 4),
    ("MOTION_SHIFT",   0x005,  0x007, 6),
    ("LINE_DELAY",     0x006,  0xFFF, 220),
) + tuple(
    ("COMPAND_%d" % s, 0x010 + s, 0xFFF, 512 * s) for s in range(8)
) + tuple(
    ("NOISE_%d" % i,   0x020 + i, 0xFFF, 64 + 16 * i) for i in range(33)
)

REG_DEFAULTS = {name: reset for name, _, _, reset in REGISTERS}
REG_ADDRESS = {name: address for name, address, _, _ in REGISTERS}


def _field(name, mask):
    base, _, suffix = name.rpartition("_")
    if base in ("COMPAND", "NOISE"):
        return base.lower(), int(suffix), mask
    return name.lower(), None, mask


# address -> (attribute, list index or None, mask)
_FIELDS = {address: _field(name, mask) for name, address, mask, _ in REGISTERS}


class Config:
    def __init__(self):
        self.compand = [0] * 8
        self.noise = [0] * 33
        for _, address, _, reset in REGISTERS:
            self.write(address, reset)

    def write(self, addr, data):
        field = _FIELDS.get(addr)
        if field is None:
            return
        attribute, index, mask = field
        if index is None:
            setattr(self, attribute, data & mask)
        else:
            getattr(self, attribute)[index] = data & mask

    def copy(self):
        other = Config.__new__(Config)
        other.__dict__.update(self.__dict__)
        other.compand = list(self.compand)
        other.noise = list(self.noise)
        return other

    def __eq__(self, other):
        return isinstance(other, Config) and vars(self) == vars(other)

    def __repr__(self):
        return "Config(%s)" % ", ".join(
            "%s=%r" % item for item in sorted(vars(self).items()))


# ============================================================================
# Packets
# ============================================================================

def crc_update(crc, word, bits=12):
    for bit in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(words):
    crc = 0xFFFF
    for word in words:
        crc = crc_update(crc, word)
    return crc


def make_packet(writes):
    writes = list(writes)
    if not 1 <= len(writes) <= 8:
        raise ValueError("a packet holds 1 to 8 writes")
    words = [SIGNATURE, len(writes)]
    for address, data in writes:
        if not (0 <= address <= 0xFFF and 0 <= data <= 0xFFFFFF):
            raise ValueError("write (%r, %r) out of range" % (address, data))
        words += [address, data >> 12, data & 0xFFF]
    crc = crc16(words)
    return words + [crc >> 8, crc & 0xFF]


def check_packet(words, truncated=False):
    """Return (flag, writes) for one packet line, flag 0 when good."""
    if not words or words[0] != SIGNATURE:
        return FLAG_SIGNATURE, []
    if truncated or len(words) < 2:
        return FLAG_LENGTH, []

    count = words[1]
    if not 1 <= count <= 8 or len(words) != 4 + 3 * count:
        return FLAG_LENGTH, []

    crc = crc16(words[:2 + 3 * count])
    if words[-2] != crc >> 8 or words[-1] != crc & 0xFF:
        return FLAG_CRC, []

    writes = [(words[2 + 3 * k], (words[3 + 3 * k] << 12) | words[4 + 3 * k])
              for k in range(count)]
    return 0, writes


# ============================================================================
# Border fill
# ============================================================================

def border_column(x, width):
    if x < 0:
        return x + 4
    if x >= width:
        return x - 4
    return x


def border_row(y, x, height):
    if y == -2:
        return 2, x
    if y == -1:
        return 2, x ^ 1
    if y >= height:
        return y - 4, x
    return y, x


def border(y, x, H, W):
    if not (-2 <= y < H + 2 and -2 <= x < W + 2):
        raise ValueError("(%d, %d) is more than two pixels outside the frame"
                         % (y, x))
    return border_row(y, border_column(x, W), H)


def _frame_size(image):
    height = len(image)
    width = len(image[0]) if height else 0
    if height < 4 or width < 4 or height % 4 or width % 4:
        raise ValueError("frame %dx%d is not a multiple of 4 in both sizes"
                         % (width, height))
    if any(len(row) != width for row in image):
        raise ValueError("rows of unequal length")
    return height, width


def _pad(image, height, width):
    return [[image[y2][x2]
             for y2, x2 in (border(y, x, height, width)
                            for x in range(-2, width + 2))]
            for y in range(-2, height + 2)]


# ============================================================================
# Fusion
# ============================================================================

def fuse(raw, cfg):
    height, width = _frame_size(raw)
    ratio = cfg.hdr_ratio
    knee = cfg.sat_knee
    noise_table = cfg.noise

    # 5x5 maximum after border fill
    padded = _pad(raw, height, width)
    row_max = [list(map(max, zip(row, row[1:], row[2:], row[3:], row[4:])))
               for row in padded]
    sat_max = [list(map(max, zip(*row_max[y:y + 5]))) for y in range(height)]

    # exposures and ghost weight
    long_rows, scaled_rows, ghost = [], [], []
    for y in range(height):
        row, mate_row = raw[y], raw[y ^ 1]
        long_row, scaled_row, ghost_row = [], [], []
        for x in range(width):
            own = row[x]
            other = (row[x ^ 1] + mate_row[x] + 1) >> 1
            if (y + x) & 1:
                long, short = other, own
            else:
                long, short = own, other
            scaled = (short * ratio) >> 4

            weight = 0
            if long < knee:
                i, f = long >> 7, long & 127
                noise = noise_table[i] + (
                    ((noise_table[i + 1] - noise_table[i]) * f) >> 7)
                difference = abs(long - scaled)
                if difference > noise:
                    weight = min(15, (difference - noise) >> cfg.motion_shift)

            long_row.append(long)
            scaled_row.append(scaled)
            ghost_row.append(weight)
        long_rows.append(long_row)
        scaled_rows.append(scaled_row)
        ghost.append(ghost_row)

    # 3x3 maximum of ghost weights, zero outside the frame
    zero_row = [0] * (width + 2)
    framed = [zero_row] + [[0] + row + [0] for row in ghost] + [zero_row]
    ghost_max = [list(map(max, zip(row, row[1:], row[2:]))) for row in framed]
    filtered = [list(map(max, zip(*ghost_max[y:y + 3]))) for y in range(height)]

    # blend
    fused = []
    for y in range(height):
        fused_row = []
        for x in range(width):
            level = sat_max[y][x]
            w_sat = 0 if level < knee else min(16, (level - knee) >> cfg.sat_shift)
            w_mot = 16 if filtered[y][x] == 15 else filtered[y][x]
            w = max(w_sat, w_mot)
            fused_row.append((long_rows[y][x] * (16 - w)
                              + scaled_rows[y][x] * w + 8) >> 4)
        fused.append(fused_row)
    return fused, ghost


# ============================================================================
# Remosaic
# ============================================================================

DIRECTIONS = (("H", 0, 1), ("V", 1, 0), ("M", 1, 1), ("A", 1, -1))


def _colour(row_bit, column_bit):
    if row_bit == column_bit:
        return "B" if row_bit else "R"
    return "G"


def _bayer_colour(y, x):
    return _colour(y & 1, x & 1)


def _quad_colour(y, x):
    return _colour((y >> 1) & 1, (x >> 1) & 1)


def remosaic_samples(y, x):
    """Sample distances {direction: (plus, minus)} at (y, x), None for a copy."""
    target = _bayer_colour(y, x)
    if _quad_colour(y, x) == target:
        return None
    samples = {}
    for name, dy, dx in DIRECTIONS:
        plus = [k for k in (1, 2) if _quad_colour(y + k * dy, x + k * dx) == target]
        minus = [k for k in (1, 2) if _quad_colour(y - k * dy, x - k * dx) == target]
        if plus and minus:
            samples[name] = (plus[0], minus[0])
    return samples


def _remosaic_plan(dirs):
    # per (y mod 4, x mod 4): None, or offsets (plus dy, dx, minus dy, dx)
    built = [name for name, _, _ in DIRECTIONS[:dirs]]
    steps = {name: (dy, dx) for name, dy, dx in DIRECTIONS}
    plan = {}
    for row in range(4):
        for column in range(4):
            samples = remosaic_samples(row, column)
            if samples is None:
                plan[row, column] = None
                continue
            names = [name for name in built if name in samples] or ["M"]
            offsets = []
            for name in names:
                (dy, dx), (plus, minus) = steps[name], samples[name]
                offsets.append((plus * dy, plus * dx, -minus * dy, -minus * dx))
            plan[row, column] = offsets
    return plan


_PLANS = {dirs: _remosaic_plan(dirs) for dirs in (2, 3, 4)}


def remosaic(fused, dirs=4):
    if dirs not in _PLANS:
        raise ValueError("REMOSAIC_DIRS must be 2, 3 or 4")
    height, width = _frame_size(fused)
    plan = _PLANS[dirs]
    padded = _pad(fused, height, width)

    bayer = []
    for y in range(height):
        out_row = []
        for x in range(width):
            offsets = plan[y & 3, x & 3]
            if offsets is None:
                out_row.append(fused[y][x])
                continue
            best_gradient = best_estimate = None
            for plus_y, plus_x, minus_y, minus_x in offsets:
                a = padded[y + 2 + plus_y][x + 2 + plus_x]
                b = padded[y + 2 + minus_y][x + 2 + minus_x]
                gradient = abs(a - b)
                if best_gradient is None or gradient < best_gradient:
                    best_gradient, best_estimate = gradient, (a + b + 1) >> 1
            out_row.append(best_estimate)
        bayer.append(out_row)
    return bayer


# ============================================================================
# Companding and status line
# ============================================================================

COMPAND_BREAKS = (0, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536)
COMPAND_SHIFTS = (9, 9, 10, 11, 12, 13, 14, 15)


def _compand(v, knee):
    s = 0 if v < 512 else v.bit_length() - 9
    delta = max(0, knee[s + 1] - knee[s])
    return min(4095, knee[s] + (((v - COMPAND_BREAKS[s]) * delta)
                                >> COMPAND_SHIFTS[s]))


def compand(v, knees):
    if not 0 <= v <= 0xFFFF:
        raise ValueError("compand input %r is not 16 bits" % v)
    if len(knees) != 8:
        raise ValueError("compand takes the eight COMPAND knees")
    return _compand(v, list(knees) + [4096])


def process_frame(raw, cfg, dirs=4):
    fused, _ = fuse(raw, cfg)
    knee = list(cfg.compand) + [4096]
    return [[_compand(v, knee) for v in row] for row in remosaic(fused, dirs)]


def status_line(cfg, frame_number, errors, good, dirs, width, deferred=False,
                memtest=(0, 0)):
    flags = (errors & 7) | (FLAG_DEFERRED if deferred else 0)
    words = [STATUS_MARKER, frame_number % 4096, flags, min(good, 4095),
             cfg.win_width, cfg.win_height, cfg.hdr_ratio, cfg.line_delay, dirs,
             memtest[0], min(memtest[1], 4095)]
    return (words + [0] * width)[:width]


# ============================================================================
# Word-level chip model
# ============================================================================

class _Frame:
    def __init__(self, cfg, status, start, other=None, dropped=False):
        self.dropped = dropped
        self.cfg = cfg
        self.status = status
        self.other = other
        self.width = cfg.win_width
        self.height = cfg.win_height
        self.start = start
        self.rows = []
        self.row = None
        self.lines = 0
        self.line_open = False
        self.last_start = None
        self.last_fall = None
        self.last_row_start = None
        self.period = None
        self.complete = False


class Chip:
    def __init__(self, dirs=4, cfg=None, strict=True, release=RELEASES[-1]):
        if dirs not in _PLANS:
            raise ValueError("REMOSAIC_DIRS must be 2, 3 or 4")
        if release not in RELEASES:
            raise ValueError("release must be one of %s" % ", ".join(RELEASES))
        self.dirs = dirs
        self.release = release
        self.deferred_flag = RELEASES.index(release) >= RELEASES.index(DEFERRED_FROM)
        self.cfg = cfg.copy() if cfg is not None else Config()
        self.cfg_other = None
        self.shadow = self.cfg.copy()
        self.frame_number = 0
        self.errors = 0
        self.good = 0
        self.strict = strict

        self._index = 0
        self._fv = 0
        self._lv = 0
        self._frame = None
        self._packet = None
        self._packet_start = None
        self._packet_end = None
        self._good_ends = []

        # Memory self-test: state None, "start" (waits for a frame start) or
        # "end" (waits for the end of test_frame, then runs)
        self.memtest = RELEASES.index(release) >= RELEASES.index(MEMTEST_FROM)
        self.test_state = None
        self.test_inject = INJECT_NONE
        self.test_request = None
        self.test_frame = None
        self.test_slop = 0
        self.test_result = 0
        self.test_ended = False
        self.test_new = False
        self.test_dropped = 0
        self.tests_ended = 0
        self.tests_stopped = 0
        # Words that resets may have added to the stream since the chip began
        self._slop = 0

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def run(self, words):
        lines = []
        for fv, lv, data in words:
            if fv not in (0, 1) or lv not in (0, 1) or not 0 <= data <= 0xFFF:
                raise ValueError("bad word (%r, %r, %r) at %d"
                                 % (fv, lv, data, self._index))
            index = self._index
            lv_rise = lv and not self._lv
            lv_fall = self._lv and not lv

            # packet line ends on lv falling or, truncated, on fv rising
            if self._packet is not None:
                if lv and not fv:
                    self._packet.append(data)
                else:
                    self._end_packet(truncated=bool(lv))

            if fv and not self._fv:
                lines += self._start_frame(index)

            frame = self._frame
            if frame is not None:
                if fv and lv_rise:
                    self._start_line(frame, index)
                if lv_fall and frame.line_open:
                    self._end_line(frame, index)
                if frame.row is not None:
                    if self.strict and not lv:
                        raise ValueError("sen_lv low inside row %d" % len(frame.rows))
                    frame.row.append(data)
                    if len(frame.row) == frame.width:
                        frame.rows.append(frame.row)
                        frame.row = None
                        if len(frame.rows) == frame.height:
                            lines += self._finish_frame(frame)
                if self._fv and not fv:
                    self._end_frame(frame, index)

            if lv_rise and not fv:
                self._packet = [data]
                self._packet_start = index

            self._fv, self._lv = fv, lv
            self._index += 1
        return lines

    def _end_packet(self, truncated):
        words, self._packet = self._packet, None
        self._packet_end = self._index - 1
        flag, writes = check_packet(words, truncated)
        if flag:
            self.errors |= flag
            return
        self.good += 1
        self._good_ends.append((self._packet_end, self.shadow.copy()))
        for address, data in writes:
            self.shadow.write(address, data)
        requests = [data for address, data in writes if address == MEM_TEST and data & 1]
        if self.memtest and requests:
            self._request(self._packet_end, (requests[0] >> 4) & 15)

    # ------------------------------------------------------------------------
    # Memory self-test
    # ------------------------------------------------------------------------

    def _request(self, end, inject):
        # A request while a test waits or runs is ignored, with its INJECT
        if self.test_state == "end" and self._test_phase(end, "request") == "closed":
            self._close_test()
        if self.test_state is not None:
            return
        self.test_state = "start"
        self.test_inject = inject
        self.test_request = end

    def _test_phase(self, index, event):
        """Where word `index` falls for the test waiting on test_frame's end.

        Returns "before" (the frame's end has not come), "open" or "closed",
        and refuses the words whose outcome depends on the clocks' phase."""
        frame = self.test_frame
        if not frame.complete:
            return "before"
        if frame.lines != frame.height or frame.period is None:
            raise ValueError("frame at %d before a memory test has %d lines for"
                             " WIN_HEIGHT %d" % (frame.start, frame.lines, frame.height))
        opens, open_until, closed = memtest_bounds(frame.period, frame.width)
        least = index - frame.last_row_start
        most = least + self._slop - self.test_slop
        if event == "request":
            # Its commit writes up to 15 CORE_CLK cycles after its last word
            most += 16
        elif event == "reset":
            most += RESET_WORDS
        if least >= closed:
            return "closed"
        if event != "frame" and most < 4 * frame.period:
            return "before"
        if event == "request" and most <= open_until:
            return "before" if most < opens else "open"
        if least >= opens and most <= open_until:
            return "open"
        raise ValueError("%s at word %d, %d words after the last line start of"
                         " the frame before a memory test, has no single outcome"
                         " (always dropped from %d to %d, never from %d)"
                         % (event, index, least, opens, open_until, closed))

    def _close_test(self):
        self.test_state = None
        self.test_result = 1 << self.test_inject if self.test_inject < TEST_MACROS else 0
        self.test_ended = True
        self.test_new = True
        self.tests_ended += 1

    def _memtest_words(self):
        word = self.test_result | (0x400 if self.test_ended else 0) | (0x800 if self.test_new else 0)
        return word, self.test_dropped

    def core_reset(self):
        """Account for a test that rst_n at the current word stops or follows."""
        if self.test_state == "end":
            phase = self._test_phase(self._index, "reset")
            if phase == "closed":
                self._close_test()
            elif phase == "open":
                self.tests_stopped += 1
        self.test_state = None

    def finish(self):
        """End of the stream: every requested test must have ended."""
        if self.test_state == "end" and self._test_phase(self._index, "frame") == "closed":
            self._close_test()
        if self.test_state is not None:
            raise ValueError("a memory test is still waiting or running at the"
                             " end of the stream (word %d)" % self._index)

    # ------------------------------------------------------------------------
    # Frames and lines
    # ------------------------------------------------------------------------

    def _start_frame(self, index):
        old = self._frame
        if old is not None:
            if not old.complete and not old.dropped:
                raise ValueError("frame at %d has fewer than WIN_HEIGHT rows"
                                 % old.start)
            if (self.strict and old.period is not None
                    and index - old.last_start < 5 * old.period):
                raise ValueError("vertical blanking before %d is shorter than"
                                 " five line periods" % index)

        # A frame start while the test window is open drops the frame whole:
        # no status, no load, no frame number, collectors kept
        if self.test_state == "end":
            phase = self._test_phase(index, "frame")
            if phase == "closed":
                self._close_test()
            elif phase == "open":
                self.test_dropped += 1
                self._frame = _Frame(self.cfg.copy(), None, index, dropped=True)
                return [("dropped", index)]
            else:
                raise ValueError("frame start %d while a memory test waits for"
                                 " the end of the frame at %d" % (index, self.test_frame.start))

        # Good packets near the frame start. A commit that begins on the
        # frame-start tick has written nothing yet, so the frame loads the
        # shadows as they stood before that packet.
        last = None
        band = []
        for end, before in self._good_ends:
            distance = index - end
            if distance == 1:
                last = before
            elif distance < COMMIT_WINDOW:
                band.append(end)
        self._good_ends = []
        if len(band) > 1:
            raise ValueError("two packets end inside the commit window before"
                             " frame start %d" % index)
        if band and last is not None:
            raise ValueError("packets end inside the commit window and on the"
                             " word before frame start %d" % index)

        # After a frame start with two outcomes, this one must give the same
        # result from either set in force, or later frames would have four.
        outcomes = self._outcomes(self.cfg, last, band)
        if self.cfg_other is not None and self._outcomes(self.cfg_other, last, band) != outcomes:
            raise ValueError("frame start %d depends on the outcome of the"
                             " frame start before it" % index)

        for cfg, _ in outcomes:
            if not (16 <= cfg.win_width <= 1920 and 8 <= cfg.win_height):
                raise ValueError("window %dx%d out of range at frame start %d"
                                 % (cfg.win_width, cfg.win_height, index))
        (cfg, deferred), other = outcomes[0], outcomes[1:]
        if other:
            cfg_other = other[0][0]
            if ((cfg.win_width, cfg.win_height, cfg.line_delay)
                    != (cfg_other.win_width, cfg_other.win_height, cfg_other.line_delay)):
                raise ValueError("packet inside the commit window before frame"
                                 " start %d changes the window or LINE_DELAY" % index)
            other = (cfg_other.copy(), self._status(cfg_other, True))
        else:
            other = None
        self.cfg = cfg
        self.cfg_other = other[0].copy() if other else None

        status = self._status(cfg, deferred)
        self.frame_number = (self.frame_number + 1) % 4096
        self.errors = 0
        self.good = 0
        self.test_new = False
        self.test_dropped = 0
        self._frame = _Frame(cfg.copy(), status, index, other)

        # A request counts from the first frame start after its write. A
        # commit that begins on the word after the packet writes on or after
        # this edge when the packet ends on the word before.
        if self.test_state == "start":
            if self.test_request is None or index - self.test_request >= COMMIT_WINDOW:
                self.test_state = "end"
                self.test_frame = self._frame
                self.test_slop = self._slop
            elif index - self.test_request > 1:
                raise ValueError("memory test request ends %d words before frame"
                                 " start %d" % (index - self.test_request, index))
        return []

    def _outcomes(self, in_force, last, band):
        """[(set in force, deferred)] for each outcome of a frame start.

        A packet ending inside the commit window gives two, one where its
        commit has ended (A) and one where it is part-way and the frame keeps
        the set in force (B)."""
        if band:
            return [(self.shadow.copy(), False), (in_force.copy(), True)]
        if last is not None:
            return [(last.copy(), True)]
        return [(self.shadow.copy(), False)]

    def _status(self, cfg, deferred):
        return status_line(cfg, self.frame_number, self.errors, self.good,
                           self.dirs, cfg.win_width,
                           deferred=deferred and self.deferred_flag,
                           memtest=self._memtest_words())

    def _start_line(self, frame, index):
        if self.strict and frame.last_start is not None:
            period = index - frame.last_start
            if index - frame.last_fall < 16:
                raise ValueError("horizontal blanking before %d is under 16 words"
                                 % index)
            if period > 4095 or frame.period not in (None, period):
                raise ValueError("line period %d at %d differs or exceeds 4095"
                                 % (period, index))
            frame.period = period
        elif frame.last_start is not None:
            frame.period = index - frame.last_start

        frame.last_start = index
        frame.line_open = True
        frame.lines += 1
        if frame.lines <= frame.height and not frame.dropped:
            frame.row = []
            frame.last_row_start = index

    def _end_line(self, frame, index):
        frame.line_open = False
        frame.last_fall = index
        if self.strict and index - frame.last_start < frame.width:
            raise ValueError("line at %d holds fewer than WIN_WIDTH words"
                             % frame.last_start)

    def _end_frame(self, frame, index):
        if frame.dropped:
            return
        if frame.lines < frame.height:
            raise ValueError("frame at %d has fewer than WIN_HEIGHT lines"
                             % frame.start)
        if (self.strict and frame.period is not None
                and index - frame.last_start > frame.period):
            raise ValueError("sen_fv falls at %d, over a line period after the"
                             " last line start" % index)

    def _finish_frame(self, frame):
        frame.complete = True
        rows = process_frame(frame.rows, frame.cfg, self.dirs)
        if frame.other is None:
            return [("status", frame.status)] + [("row", row) for row in rows]

        # Both outcomes of a packet inside the commit window, A first
        cfg_other, status_other = frame.other
        rows_other = process_frame(frame.rows, cfg_other, self.dirs)
        return [("alternatives", ([frame.status] + rows, [status_other] + rows_other))]

    # ------------------------------------------------------------------------
    # Reset of the PCLK_IN domain
    # ------------------------------------------------------------------------

    def pclk_reset(self):
        # Refuse resets whose outcome depends on FIFO timing: a packet edge
        # or the tail of a frame output still in flight when the FIFO clears.
        index = self._index
        if self._packet is not None:
            if index - self._packet_start < COMMIT_WINDOW:
                raise ValueError("packet starts too close to the reset")
            self._end_packet(truncated=True)
        elif self._packet_end is not None and index - self._packet_end < COMMIT_WINDOW:
            raise ValueError("packet ends too close to the reset")

        frame = self._frame
        if frame is not None and frame.complete:
            drain = (4 * (frame.period or 0) + frame.cfg.line_delay
                     + 2 * frame.width + 64)
            if index - frame.last_row_start < drain:
                raise ValueError("reset before the output of the last frame ends")

        # A test that waits for the end of a frame waits for a frame start again
        if self.test_state == "end":
            phase = self._test_phase(index, "reset")
            if phase == "closed":
                self._close_test()
            elif phase == "before":
                self.test_state = "start"
                self.test_request = None

        self._frame = None
        self._fv = 0
        self._lv = 0
        self._slop += RESET_WORDS
