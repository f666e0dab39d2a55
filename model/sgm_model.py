import sys
from dataclasses import dataclass
from typing import NamedTuple

DISPARITIES = 64
CHANGES = 32
CHANGE_OFFSET = 16
EDGE_COST = 24
PATH_LIMIT = 255
PATHS = ("left", "upper_left", "up", "upper_right")
ABSENT = 1 << 12

# slots that a status change needs to reach STATUS, and the spacing below
# which an apply, a reset or a stripe start meet in a free order
SYNC_SLOTS = 4
ORDER_SLOTS = 10

# PENDING still reads 1 in the data phases that end at the first three hclk
# edges after the first one that samples hresetn high
FABRIC_PENDING_SLOTS = 2

# a run begins a few hclk cycles after both power-up resets are released, so
# the reload of the reset set has ended one slot in
POWER_UP_SLOTS = 1

CTRL = 0x000
PENALTY_DISP = 0x004
PENALTY_CHANGE = 0x008
THRESHOLD = 0x00C
GEOMETRY = 0x010
APPLY = 0x014
STATUS = 0x018

REGISTER_RESET = {
    CTRL: 0,
    PENALTY_DISP: (32 << 8) | 8,
    PENALTY_CHANGE: (32 << 8) | 8,
    THRESHOLD: 1023,
    GEOMETRY: (1080 << 16) | 256,
}
REGISTER_BITS = {
    CTRL: 0x1,
    PENALTY_DISP: 0xFFFF,
    PENALTY_CHANGE: 0xFFFF,
    THRESHOLD: 0x3FF,
    GEOMETRY: 0x07FF01FF,
}
WORD = 0xFFFFFFFF

PENDING = 0
ACTIVE = 1
OFF_GRID = 8
STRAY = 9
ROW_ERROR = 10
APPLY_DROPPED = 11
COMPUTE_BITS = (ACTIVE, OFF_GRID, STRAY, ROW_ERROR)


class ModelError(Exception):
    pass


class Pixel(NamedTuple):
    left: int
    right: int
    prior: int
    prior_disp: int = 0
    prior_valid: int = 0


@dataclass(frozen=True)
class Config:
    enable: int = 0
    p1_disp: int = 8
    p2_disp: int = 32
    p1_change: int = 8
    p2_change: int = 32
    threshold: int = 1023
    width: int = 256
    height: int = 1080

    @classmethod
    def from_registers(cls, registers):
        return cls(
            enable=registers[CTRL] & 1,
            p1_disp=registers[PENALTY_DISP] & 0xFF,
            p2_disp=registers[PENALTY_DISP] >> 8 & 0xFF,
            p1_change=registers[PENALTY_CHANGE] & 0xFF,
            p2_change=registers[PENALTY_CHANGE] >> 8 & 0xFF,
            threshold=registers[THRESHOLD] & 0x3FF,
            width=registers[GEOMETRY] & 0x1FF,
            height=registers[GEOMETRY] >> 16 & 0x7FF,
        )

    def registers(self):
        return {
            CTRL: self.enable,
            PENALTY_DISP: self.p2_disp << 8 | self.p1_disp,
            PENALTY_CHANGE: self.p2_change << 8 | self.p1_change,
            THRESHOLD: self.threshold,
            GEOMETRY: self.height << 16 | self.width,
        }


@dataclass
class Result:
    seq: int
    first_col: int
    first_row: int
    disp: int | None = None
    disp_valid: int | None = None
    change: int | None = None
    change_valid: int | None = None
    disp_sum: int | None = None
    change_sum: int | None = None

    @property
    def specified(self):
        return self.disp is not None

    def line(self):
        if not self.specified:
            return f"{self.seq} {self.first_col} {self.first_row} xx x xx x"
        code = self.change & 0x1F
        return (f"{self.seq} {self.first_col} {self.first_row} {self.disp:02x} "
                f"{self.disp_valid} {code:02x} {self.change_valid}")


# matching cost

def disparity_costs(pixels, x):
    left = pixels[x].left
    costs = []
    for d in range(DISPARITIES):
        if x - d >= 0:
            costs.append((left ^ pixels[x - d].right).bit_count())
        else:
            costs.append(EDGE_COST)
    return costs


def change_costs(pixels, x):
    left = pixels[x].left
    width = len(pixels)
    costs = []
    for j in range(CHANGES):
        column = x - (j - CHANGE_OFFSET)
        if 0 <= column < width:
            costs.append((left ^ pixels[column].prior).bit_count())
        else:
            costs.append(EDGE_COST)
    return costs


# path recursion

def path_step(costs, previous, p1, p2):
    if previous is None:
        return list(costs)
    least = min(previous)
    cap = least + p2
    raised = [value + p1 for value in previous]
    lower = [ABSENT] + raised[:-1]
    upper = raised[1:] + [ABSENT]
    result = []
    for cost, a in zip(costs, map(min, previous, lower, upper)):
        if a > cap:
            a = cap
        value = cost + a - least
        result.append(value if value < PATH_LIMIT else PATH_LIMIT)
    return result


# winners and tests

def winner(values):
    return values.index(min(values))


def right_disparities(disparity_sums):
    width = len(disparity_sums)
    result = []
    for column in range(width):
        best = 0
        best_sum = disparity_sums[column][0]
        for d in range(1, min(DISPARITIES, width - column)):
            value = disparity_sums[column + d][d]
            if value < best_sum:
                best = d
                best_sum = value
        result.append(best)
    return result


def left_right_valid(x, disparity, right):
    column = x - disparity
    if column < 0:
        return 0
    return int(abs(right[column] - disparity) <= 1)


def temporal_valid(prior_valid, prior_disp, change, change_sum, threshold):
    in_range = 0 <= prior_disp + change <= DISPARITIES - 1
    return int(bool(prior_valid) and in_range and change_sum <= threshold)


@dataclass
class RowOutcome:
    costs: list
    paths: dict
    sums: list
    right: list
    fields: list


def compute_row(pixels, config, above=None):
    width = len(pixels)
    penalties = ((config.p1_disp, config.p2_disp), (config.p1_change, config.p2_change))
    costs = [(disparity_costs(pixels, x), change_costs(pixels, x)) for x in range(width)]

    # four paths per kind
    paths = {name: [] for name in PATHS}
    for x in range(width):
        previous = {
            "left": paths["left"][x - 1] if x > 0 else None,
            "upper_left": above["upper_left"][x - 1] if above and x > 0 else None,
            "up": above["up"][x] if above else None,
            "upper_right": above["upper_right"][x + 1] if above and x < width - 1 else None,
        }
        for name in PATHS:
            earlier = previous[name]
            step = []
            for kind in range(2):
                p1, p2 = penalties[kind]
                step.append(path_step(costs[x][kind], None if earlier is None else earlier[kind], p1, p2))
            paths[name].append(tuple(step))

    # sums and winners
    sums = []
    for x in range(width):
        kinds = []
        for kind in range(2):
            lanes = [paths[name][x][kind] for name in PATHS]
            kinds.append([sum(values) for values in zip(*lanes)])
        sums.append(kinds)
    right = right_disparities([sums[x][0] for x in range(width)])

    fields = []
    for x in range(width):
        disparity_sums, change_sums = sums[x]
        disparity = winner(disparity_sums)
        index = winner(change_sums)
        change = index - CHANGE_OFFSET
        pixel = pixels[x]
        fields.append((
            disparity,
            left_right_valid(x, disparity, right),
            change,
            temporal_valid(pixel.prior_valid, pixel.prior_disp, change, change_sums[index], config.threshold),
            disparity_sums[disparity],
            change_sums[index],
        ))
    return RowOutcome(costs, paths, sums, right, fields)


# engine

class StatusBit:
    __slots__ = ("value", "known", "visible")

    def __init__(self, value):
        self.value = value
        self.known = value is not None
        self.visible = 0


class Stripe:
    def __init__(self, config):
        self.config = config
        self.rows_started = 0
        self.row = None
        self.above = None
        self.spoiled = False

    @property
    def rows_left(self):
        return self.rows_started < self.config.height


class Engine:
    def __init__(self):
        self.shadow = dict(REGISTER_RESET)
        self.applied = dict(REGISTER_RESET)
        self.config = Config.from_registers(REGISTER_RESET)
        self.results = []
        self.pixel_count = 0
        self.slot = 0
        self.finished = False

        self.copy_due = False
        self.status = {bit: StatusBit(0) for bit in (PENDING, APPLY_DROPPED) + COMPUTE_BITS}
        self.pending_reason = None
        self._settle_pending(POWER_UP_SLOTS, "in the first slot of a run")

        self.grid = False
        self.disabled = False
        self.stripe = None

        self.last_apply = None
        self.last_write = None
        self.last_copy = None
        self.reload_end = None
        self.reload_held_until = None
        self.fabric_reset_end = None
        self.lost_apply_until = None

    # status bits

    def _set_status(self, bit, value, delayed=True):
        entry = self.status[bit]
        known = value is not None
        if entry.value != value or entry.known != known:
            entry.value = value
            entry.known = known
            entry.visible = max(entry.visible, self.slot + SYNC_SLOTS if delayed else self.slot)

    def _settle_pending(self, until, reason):
        entry = self.status[PENDING]
        entry.value = 0
        entry.known = True
        entry.visible = max(entry.visible, until)
        self.pending_reason = reason

    def _flag(self, bit):
        self._set_status(bit, 1)

    def read(self, address):
        if address % 4:
            raise ModelError(f"unaligned word read at {address:03x}")
        if address in REGISTER_BITS:
            return self.shadow[address], WORD
        if address != STATUS:
            return 0, WORD
        value = 0
        unknown = 0
        for bit, entry in self.status.items():
            if entry.value:
                value |= 1 << bit
            if not entry.known or self.slot < entry.visible:
                unknown |= 1 << bit
        return value & ~unknown, WORD & ~unknown

    # fabric side

    def write(self, address, data):
        if address % 4:
            raise ModelError(f"unaligned word write at {address:03x}")
        self.last_write = self.slot
        if address in REGISTER_BITS:
            self.shadow[address] = data & REGISTER_BITS[address]
        elif address == APPLY and data & 1:
            self._apply()
        elif address == STATUS and data >> APPLY_DROPPED & 1:
            self._set_status(APPLY_DROPPED, 0, delayed=False)

    def _apply(self):
        self._too_close(self.last_copy, "an apply after a configuration copy")
        if self.slot < self.status[PENDING].visible:
            raise ModelError(f"an apply {self.pending_reason} meets an unsettled PENDING, so the order is free")
        self.last_apply = self.slot
        if self.status[PENDING].value:
            self._set_status(APPLY_DROPPED, 1, delayed=False)
            return
        self.applied = dict(self.shadow)
        self.copy_due = True
        self._set_status(PENDING, 1, delayed=False)

    def fabric_reset(self, cycles):
        self._too_close(self.last_write, "a fabric reset after a write")
        if self.reload_end is not None and self.slot < self.reload_end:
            raise ModelError(f"a fabric reset within {ORDER_SLOTS} slots of the end of a compute reset "
                             "leaves the reloaded set free")

        # a fabric reset queued behind another starts when that one ends
        start = max(self.slot, self.fabric_reset_end or 0)
        end = start + cycles // 2 + 1
        self.fabric_reset_end = end

        self.shadow = dict(REGISTER_RESET)
        self.applied = dict(REGISTER_RESET)
        if self.copy_due:
            self.copy_due = False
            self.lost_apply_until = end + ORDER_SLOTS
        self._settle_pending(end + FABRIC_PENDING_SLOTS, "just after a fabric reset")
        self._set_status(APPLY_DROPPED, 0, delayed=False)

        # hresetn clears the synchronizers of the compute-side bits, so they show late
        for bit in COMPUTE_BITS:
            entry = self.status[bit]
            entry.visible = max(entry.visible, end + SYNC_SLOTS)

    def _too_close(self, event, what):
        if event is not None and self.slot - event < ORDER_SLOTS:
            raise ModelError(f"{what} within {ORDER_SLOTS} slots leaves the order free")

    # compute side

    def compute_reset(self, cycles):
        self._too_close(self.last_apply, "a compute reset after an apply")
        if self.stripe and self.stripe.row is not None:
            self._interrupt_row()
        self.stripe = None
        self.grid = False
        self.disabled = False
        for bit in COMPUTE_BITS:
            self._set_status(bit, 0)
        self.slot += max(1, (cycles + 4) // 6)

        # the reload takes the applied set as it stands when both resets are
        # high, a pending apply included, so no copy is left for a stripe start
        self.config = Config.from_registers(self.applied)
        self.copy_due = False
        end = self.slot

        # hresetn still low holds the reload until it rises
        if self.fabric_reset_end is not None and self.fabric_reset_end > end:
            end = self.fabric_reset_end
            self.reload_held_until = end + SYNC_SLOTS
        self.reload_end = end + ORDER_SLOTS
        self._settle_pending(self.reload_end, f"within {ORDER_SLOTS} slots of the end of a compute reset")

    def pixel(self, first_col, first_row, pixel):
        self._running()
        seq = self.pixel_count
        self.pixel_count += 1
        inside = self.stripe is not None and self.stripe.row is not None
        if first_col and first_row:
            self._stripe_start(pixel, seq)
        elif self.disabled or not self.grid:
            pass
        elif first_col:
            if inside:
                self._cut_row()
            if self.stripe and self.stripe.rows_left:
                self._start_row(pixel, seq)
            else:
                self._flag(STRAY)
        elif inside:
            self._accept(pixel, seq, 0, 0)
        else:
            self._flag(STRAY)
        self.slot += 1

    def idle(self, count):
        self._running()
        if count and self.stripe and self.stripe.row is not None:
            self._cut_row()
        self.slot += count

    def off_grid(self, cycles, first_col, first_row, pixel):
        self._running()
        if not 1 <= cycles <= 5:
            raise ModelError(f"off-grid offset {cycles} is not 1 to 5")
        if not self.grid:
            if first_col and first_row:
                raise ModelError("a stripe start between slots before the grid is set is taken there")
            self.slot += 1
            return
        if self.stripe and self.stripe.row is not None:
            self._cut_row()
        self._flag(OFF_GRID)
        self.slot += 1

    def wait(self, count):
        if self.stripe and self.stripe.row is not None and count == 0:
            raise ModelError("a wait of no slots inside a row")
        self.idle(count)

    def check(self, address, mask, expected):
        self._running()
        if self.stripe and self.stripe.row is not None:
            raise ModelError("a register read inside a row")
        value, known = self.read(address)
        if mask & ~known:
            raise ModelError(f"C {address:03x}: bits {mask & ~known:08x} are not determinate here")
        if value & mask != expected & mask:
            raise ModelError(f"C {address:03x}: model reads {value & mask:08x}, line expects {expected & mask:08x}")

    def finish(self):
        self._running()
        if self.stripe and self.stripe.row is not None:
            self._cut_row()
        self.finished = True
        return self.results

    def _running(self):
        if self.finished:
            raise ModelError("line after the end of the run")

    def _stripe_start(self, pixel, seq):
        self._too_close(self.last_apply, "an apply before a stripe start")
        if self.lost_apply_until is not None and self.slot < self.lost_apply_until:
            raise ModelError("stripe start too soon after a fabric reset that dropped a pending apply")
        if self.reload_held_until is not None and self.slot < self.reload_held_until:
            raise ModelError("stripe start while hresetn may still hold a reload")
        if self.copy_due:
            self.config = Config.from_registers(self.applied)
            self.copy_due = False
            self.last_copy = self.slot
            self._set_status(PENDING, 0)
        if self.stripe and self.stripe.row is not None:
            self._cut_row()
        self.stripe = None
        self._set_status(ACTIVE, 0)
        if not self.config.enable:
            self.disabled = True
            return
        config = self.config
        if not 32 <= config.width <= 256 or not 1 <= config.height <= 2047:
            raise ModelError(f"stripe geometry {config.width} x {config.height} gives unspecified results")
        self.grid = True
        self.disabled = False
        self.stripe = Stripe(config)
        self._set_status(ACTIVE, 1)
        self._start_row(pixel, seq)

    def _end_stripe(self, active=0):
        if self.stripe is not None:
            self.stripe = None
            self._set_status(ACTIVE, active)

    def _start_row(self, pixel, seq):
        stripe = self.stripe
        first_row = int(stripe.rows_started == 0)
        stripe.rows_started += 1
        stripe.row = []
        self._accept(pixel, seq, 1, first_row)

    def _accept(self, pixel, seq, first_col, first_row):
        stripe = self.stripe
        result = Result(seq, first_col, first_row)
        self.results.append(result)
        stripe.row.append((pixel, result))
        if len(stripe.row) == stripe.config.width:
            self._finish_row()

    def _finish_row(self):
        stripe = self.stripe
        if not stripe.spoiled:
            pixels = [pixel for pixel, _ in stripe.row]
            outcome = compute_row(pixels, stripe.config, stripe.above)
            for (_, result), fields in zip(stripe.row, outcome.fields):
                _fill(result, fields)
            stripe.above = outcome.paths
        stripe.row = None
        if not stripe.rows_left:
            self._end_stripe()

    def _cut_row(self):
        stripe = self.stripe
        stripe.spoiled = True
        stripe.row = None
        self._flag(ROW_ERROR)

        # the last pixel of a cut last row is never accepted, and whether ACTIVE
        # falls then is not stated, so the bit is left unknown
        if not stripe.rows_left:
            self._end_stripe(active=None)

    def _interrupt_row(self):
        # a compute reset inside a row delivers only results that are due before
        # it, and those depend on columns up to 63 past their own, so the last
        # 64 columns received are left unspecified
        stripe = self.stripe
        if not stripe.spoiled:
            pixels = [pixel for pixel, _ in stripe.row]
            outcome = compute_row(pixels, stripe.config, stripe.above)
            for x, ((_, result), fields) in enumerate(zip(stripe.row, outcome.fields)):
                if x + DISPARITIES < len(pixels):
                    _fill(result, fields)
        stripe.row = None

    # stimulus lines

    def execute(self, fields):
        word = fields[0]
        values = fields[1:]
        if word == "P":
            self.pixel(_bit(values[0]), _bit(values[1]), _pixel(values[2:7]))
        elif word == "I":
            self.idle(int(values[0], 16))
        elif word == "X":
            self.off_grid(int(values[0], 16), _bit(values[1]), _bit(values[2]), _pixel(values[3:8]))
        elif word == "W":
            self.write(int(values[0], 16), int(values[1], 16))
        elif word == "A":
            self.write(APPLY, 1)
        elif word == "C":
            self.check(int(values[0], 16), int(values[1], 16), int(values[2], 16))
        elif word == "T":
            self.wait(int(values[0], 16))
        elif word == "R":
            self.compute_reset(int(values[0], 16))
        elif word == "H":
            self.fabric_reset(int(values[0], 16))
        elif word == "E":
            self.finish()
        else:
            raise ModelError(f"unknown line {' '.join(fields)}")


def _fill(result, fields):
    (result.disp, result.disp_valid, result.change, result.change_valid,
     result.disp_sum, result.change_sum) = fields


def _bit(text):
    if text not in ("0", "1"):
        raise ModelError(f"flag field {text} is not 0 or 1")
    return int(text)


def _pixel(values):
    pixel = Pixel(int(values[0], 16), int(values[1], 16), int(values[2], 16), int(values[3], 16), _bit(values[4]))
    if max(pixel.left, pixel.right, pixel.prior) >> 24 or pixel.prior_disp >> 6:
        raise ModelError("pixel field out of range")
    return pixel


def run_stim(lines):
    engine = Engine()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            engine.execute(fields)
        except ModelError as error:
            raise ModelError(f"line {number}: {error}") from None
        except (IndexError, ValueError):
            raise ModelError(f"line {number}: malformed line {line.strip()}") from None
    if not engine.finished:
        engine.finish()
    return engine


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 model/sgm_model.py STIM", file=sys.stderr)
        return 2
    with open(arguments[0]) as stim:
        try:
            engine = run_stim(stim)
        except ModelError as error:
            print(f"{arguments[0]}: {error}", file=sys.stderr)
            return 1
    for result in engine.results:
        print(result.line())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
