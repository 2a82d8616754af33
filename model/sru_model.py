# ==========================================================================
# sru_model.py : Pirapora-SRU bit-exact reference model
# ==========================================================================

from dataclasses import dataclass, field

# --------------------------------------------------------------------------
# Network constants
# --------------------------------------------------------------------------

LAYERS = 4
DILATION = (1, 2, 4, 1)
FEATURE_LOW, FEATURE_HIGH = -128, 127
OUTPUT_LOW, OUTPUT_HIGH = 0, 1023
QUAD_POSITIONS = 4
BORDER = 8

WEIGHT_BASE = (0x100, 0x200, 0x300, 0x400)
SETTINGS_BASE = 0x500
SETTINGS_STRIDE = 0x40


def layer_shape(ch, n):
    """Input and output channel counts of layer n (0 to 3)."""
    inputs = 1 if n == 0 else ch
    outputs = QUAD_POSITIONS if n == LAYERS - 1 else ch
    return inputs, outputs


def layer_range(n):
    if n == LAYERS - 1:
        return OUTPUT_LOW, OUTPUT_HIGH
    return FEATURE_LOW, FEATURE_HIGH


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------------------
# Coefficient set
# --------------------------------------------------------------------------

class CoefficientSet:
    """Weights w[n][o][i][ky][kx] and per-channel bias, mult, slope, shift."""

    def __init__(self, ch):
        if ch not in (3, 4):
            raise ValueError(f"CH = {ch} is not supported")
        self.ch = ch
        self.weights = []
        self.bias, self.mult, self.slope, self.shift = [], [], [], []
        for n in range(LAYERS):
            inputs, outputs = layer_shape(ch, n)
            self.weights.append([[[[0] * 3 for _ in range(3)]
                                  for _ in range(inputs)]
                                 for _ in range(outputs)])
            self.bias.append([0] * outputs)
            self.mult.append([0] * outputs)
            self.slope.append([0] * outputs)
            self.shift.append([0] * outputs)

    def __eq__(self, other):
        return (isinstance(other, CoefficientSet) and self.ch == other.ch
                and self.weights == other.weights and self.bias == other.bias
                and self.mult == other.mult and self.slope == other.slope
                and self.shift == other.shift)

    def check(self):
        for n in range(LAYERS):
            for o, kernel in enumerate(self.weights[n]):
                for taps in kernel:
                    for row in taps:
                        for w in row:
                            if not -128 <= w <= 127:
                                raise ValueError(f"L{n + 1} weight {w}")
                if not -32768 <= self.bias[n][o] <= 32767:
                    raise ValueError(f"L{n + 1} bias {self.bias[n][o]}")
                if not 0 <= self.mult[n][o] <= 65535:
                    raise ValueError(f"L{n + 1} mult {self.mult[n][o]}")
                if not -128 <= self.slope[n][o] <= 127:
                    raise ValueError(f"L{n + 1} slope {self.slope[n][o]}")
                if not 0 <= self.shift[n][o] <= 31:
                    raise ValueError(f"L{n + 1} shift {self.shift[n][o]}")

    # Register image

    def layer_bytes(self, n):
        inputs, outputs = layer_shape(self.ch, n)
        flat = []
        for o in range(outputs):
            for i in range(inputs):
                for ky in range(3):
                    flat.extend(self.weights[n][o][i][ky])
        return flat

    def words(self):
        """APB writes (address, data) of every weight and settings word."""
        self.check()
        writes = []
        for n in range(LAYERS):
            flat = self.layer_bytes(n)
            for index in range(0, len(flat), 4):
                data = 0
                for lane, w in enumerate(flat[index:index + 4]):
                    data |= (w & 0xFF) << (8 * lane)
                writes.append((WEIGHT_BASE[n] + index, data))
        for n in range(LAYERS):
            for o in range(len(self.bias[n])):
                address = SETTINGS_BASE + SETTINGS_STRIDE * n + 8 * o
                first = (self.mult[n][o] << 16) | (self.bias[n][o] & 0xFFFF)
                second = (self.shift[n][o] << 8) | (self.slope[n][o] & 0xFF)
                writes.append((address, first))
                writes.append((address + 4, second))
        return writes

    @classmethod
    def from_words(cls, ch, writes):
        """Rebuild a set from (address, data) pairs that cover every word."""
        coef = cls(ch)
        expected = {address for address, _ in coef.words()}
        image = {}
        for address, data in writes:
            if address not in expected:
                raise ValueError(f"address 0x{address:03X} is not a coefficient word")
            image[address] = data & 0xFFFFFFFF
        missing = expected - set(image)
        if missing:
            raise ValueError(f"{len(missing)} coefficient words missing")

        for n in range(LAYERS):
            inputs, outputs = layer_shape(ch, n)
            for b in range(9 * inputs * outputs):
                word = image[WEIGHT_BASE[n] + 4 * (b // 4)]
                value = signed(word >> (8 * (b % 4)), 8)
                kx = b % 3
                ky = (b // 3) % 3
                i = (b // 9) % inputs
                o = b // (9 * inputs)
                coef.weights[n][o][i][ky][kx] = value
            for o in range(outputs):
                address = SETTINGS_BASE + SETTINGS_STRIDE * n + 8 * o
                coef.bias[n][o] = signed(image[address], 16)
                coef.mult[n][o] = image[address] >> 16
                coef.slope[n][o] = signed(image[address + 4], 8)
                coef.shift[n][o] = (image[address + 4] >> 8) & 0x1F
        return coef


# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

def activate(acc, slope, mult, shift, low, high):
    """PReLU, requantization with round-half-up, clamp."""
    p = acc if acc >= 0 else (acc * slope) >> 7
    t = p * mult
    u = (t + (1 << (shift - 1))) >> shift if shift > 0 else t
    return min(max(u, low), high)


def convolve(planes, kernel, bias, dilation):
    """Accumulators of one layer; taps outside the map read zero."""
    height = len(planes[0])
    width = len(planes[0][0])
    accs = []
    for o, taps in enumerate(kernel):
        acc = [[bias[o]] * width for _ in range(height)]
        for i, plane in enumerate(planes):
            for ky in range(3):
                dy = dilation * (ky - 1)
                for kx in range(3):
                    dx = dilation * (kx - 1)
                    w = taps[i][ky][kx]
                    if w == 0:
                        continue
                    first = max(0, -dx)
                    last = min(width, width - dx)
                    if first >= last:
                        continue
                    for r in range(max(0, -dy), min(height, height - dy)):
                        source = plane[r + dy]
                        row = acc[r]
                        row[first:last] = [a + w * x for a, x in
                                           zip(row[first:last],
                                               source[first + dx:last + dx])]
        accs.append(acc)
    return accs


def run_layer(coef, n, planes):
    """Output planes of layer n (0 to 3) from its input planes."""
    low, high = layer_range(n)
    accs = convolve(planes, coef.weights[n], coef.bias[n], DILATION[n])
    outputs = []
    for o, acc in enumerate(accs):
        slope, mult, shift = coef.slope[n][o], coef.mult[n][o], coef.shift[n][o]
        outputs.append([[activate(a, slope, mult, shift, low, high) for a in row]
                        for row in acc])
    return outputs


def run_network(coef, image):
    """Planes of every layer for one H x W picture, the quads in the last."""
    planes = [image]
    layers = []
    for n in range(LAYERS):
        planes = run_layer(coef, n, planes)
        layers.append(planes)
    return layers


def quad_word(values):
    data = 0
    for k, value in enumerate(values):
        data |= value << (10 * k)
    return data


def quad_plane(coef, image):
    """40-bit quad words of a picture, as rows of columns."""
    outputs = run_network(coef, image)[-1]
    return [[quad_word([outputs[k][r][c] for k in range(QUAD_POSITIONS)])
             for c in range(len(image[0]))]
            for r in range(len(image))]


# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------

@dataclass
class FrameSettings:
    """Register state taken by one frame when its first pixel starts it."""
    width: int
    height: int
    coef: int = 0
    drop: bool = False


@dataclass
class Entry:
    """One frame, or one run of stray pixels (width 0)."""
    pixels: int = 0
    quads: int = 0
    drop: bool = False
    error: bool = False
    coef: int = 0
    height: int = 0
    width: int = 0


@dataclass
class Quad:
    """Output transfer: m_axis_tuser, m_axis_tlast and the 40-bit quad."""
    tuser: int
    tlast: int
    data: int


@dataclass
class _Frame:
    entry: Entry
    image: list = field(default_factory=list)
    row: int = 0
    column: int = 0
    open: bool = True


def slot_index(width, row, column):
    return row * (width + BORDER) + column


def frame_quads(coef, width, height, image, limit=None):
    """Quads that leave a frame whose slots stop before slot index limit.

    The quad at (r, c) is complete once slot (r+8, c+8) has run. Its field
    lies wholly before that slot, so pixels never received do not reach it.
    """
    if limit is None:
        limit = slot_index(width, height + BORDER, 0)
    if limit <= slot_index(width, BORDER, BORDER):
        return []
    words = quad_plane(coef, image)
    quads = []
    for r in range(height):
        for c in range(width):
            if slot_index(width, r + BORDER, c + BORDER) >= limit:
                return quads
            quads.append(Quad(int(r == 0 and c == 0), int(c == width - 1),
                              words[r][c]))
    return quads


def run_stream(pixels, settings, coef_sets):
    """Entries and output quads of an input stream.

    pixels holds (tuser, tlast, data) per accepted input transfer. Every
    pixel with tuser = 1 takes the next FrameSettings. coef_sets maps the
    set number K to a CoefficientSet.
    """
    entries, quads = [], []
    pending = iter(settings)
    frame = None
    stray = None

    def close(frame, limit):
        entry = frame.entry
        frame.open = False
        frame_out = frame_quads(coef_sets[entry.coef], entry.width,
                                entry.height, frame.image, limit)
        entry.quads = len(frame_out)
        quads.extend(frame_out)

    for tuser, tlast, data in pixels:
        if tuser:
            if frame is not None and frame.open and not frame.entry.drop:
                frame.entry.error = True
                close(frame, slot_index(frame.entry.width, frame.row,
                                        frame.column))
            try:
                setting = next(pending)
            except StopIteration:
                raise ValueError("more frames in the stream than settings") from None
            frame = _Frame(Entry(drop=bool(setting.drop), coef=setting.coef,
                                 height=setting.height, width=setting.width))
            frame.image = [[0] * setting.width for _ in range(setting.height)]
            entries.append(frame.entry)
            stray = None

        # Between frames, including after a complete frame
        if frame is None or not frame.open and not frame.entry.error:
            if stray is None:
                stray = Entry()
                entries.append(stray)
                frame = None
            stray.pixels += 1
            continue

        entry = frame.entry
        entry.pixels += 1
        if entry.drop or not frame.open:
            continue

        if bool(tlast) != (frame.column == entry.width - 1):
            entry.error = True
            close(frame, slot_index(entry.width, frame.row, frame.column))
            continue

        frame.image[frame.row][frame.column] = data & 0x3FF
        frame.column += 1
        if frame.column == entry.width:
            frame.column = 0
            frame.row += 1
            if frame.row == entry.height:
                close(frame, None)

    # Padding slots run on up to the pixel that never came
    if frame is not None and frame.open and not frame.entry.drop:
        close(frame, slot_index(frame.entry.width, frame.row, frame.column))

    return entries, quads
