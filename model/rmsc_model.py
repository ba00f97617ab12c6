# ============================================================================
# rmsc_model.py : bit-exact reference model of ribwort-rmsc
# ============================================================================

__all__ = [
    "REGISTERS", "REG_DEFAULTS", "REG_ADDRESS", "Config",
    "SIGNATURE", "STATUS_MARKER", "FLAG_SIGNATURE", "FLAG_CRC", "FLAG_LENGTH",
    "FLAG_DEFERRED", "RELEASES",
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
# (commit deferred) exists from release 1.4 on and reads 0 before.
RELEASES = ("1.3", "1.4")
DEFERRED_FROM = "1.4"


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


def status_line(cfg, frame_number, errors, good, dirs, width, deferred=False):
    flags = (errors & 7) | (FLAG_DEFERRED if deferred else 0)
    words = [STATUS_MARKER, frame_number % 4096, flags, min(good, 4095),
             cfg.win_width, cfg.win_height, cfg.hdr_ratio, cfg.line_delay, dirs]
    return (words + [0] * width)[:width]


# ============================================================================
# Word-level chip model
# ============================================================================

class _Frame:
    def __init__(self, cfg, status, start, other=None):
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
                self._start_frame(index)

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

    # ------------------------------------------------------------------------
    # Frames and lines
    # ------------------------------------------------------------------------

    def _start_frame(self, index):
        old = self._frame
        if old is not None:
            if not old.complete:
                raise ValueError("frame at %d has fewer than WIN_HEIGHT rows"
                                 % old.start)
            if (self.strict and old.period is not None
                    and index - old.last_start < 5 * old.period):
                raise ValueError("vertical blanking before %d is shorter than"
                                 " five line periods" % index)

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
        self._frame = _Frame(cfg.copy(), status, index, other)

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
                           deferred=deferred and self.deferred_flag)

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
        if frame.lines <= frame.height:
            frame.row = []
            frame.last_row_start = index

    def _end_line(self, frame, index):
        frame.line_open = False
        frame.last_fall = index
        if self.strict and index - frame.last_start < frame.width:
            raise ValueError("line at %d holds fewer than WIN_WIDTH words"
                             % frame.last_start)

    def _end_frame(self, frame, index):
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

        self._frame = None
        self._fv = 0
        self._lv = 0
