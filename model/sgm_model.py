# Mokolo-SGM reference model

from collections import namedtuple
from dataclasses import dataclass

DISPARITIES = 64
LANES = 8
CHUNKS = DISPARITIES // LANES
STRIPES = 2
COST_BITS = 7
COST_MAX = (1 << COST_BITS) - 1
PATH_MAX = 255
SUM_MAX = 4 * PATH_MAX
CONFIDENCE_MAX = 255
GRADIENT_LIMIT = 2

LEFT, TOP_LEFT, TOP, TOP_RIGHT = range(4)
PATHS = (LEFT, TOP_LEFT, TOP, TOP_RIGHT)

# predecessor offsets per path
PREDECESSOR_COLUMN = (-1, -1, 0, 1)
PREDECESSOR_ROW = (0, -1, -1, -1)

Beat = namedtuple("Beat", "data stripe row_end")
Result = namedtuple("Result", "data stripe row_end")
PathState = namedtuple("PathState", "costs winner gradient")
PixelRecord = namedtuple(
    "PixelRecord",
    "frame row stripe column disparity confidence winners gradients largest_path largest_sum",
)
PixelPosition = namedtuple("PixelPosition", "frame row stripe column")


class ModelError(ValueError):
    pass


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    p1: int
    p2: int

    def __post_init__(self):
        if not 3 <= self.width <= 128:
            raise ModelError(f"width {self.width} outside 3..128")
        if not 1 <= self.height <= 4095:
            raise ModelError(f"height {self.height} outside 1..4095")
        if not 0 <= self.p1 < self.p2 <= 128:
            raise ModelError(f"penalties P1={self.p1} P2={self.p2} break P1 < P2 <= 128")


def clamp_gradient(value):
    return max(-GRADIENT_LIMIT, min(GRADIENT_LIMIT, value))


def minimum_and_winner(values):
    minimum = min(values)
    return minimum, values.index(minimum)


def path_step(cost, previous, gradient, p1, p2):
    minimum = min(previous)
    result = []
    for d in range(DISPARITIES):
        centre = d - gradient

        # collect present candidates
        candidates = [minimum + p2]
        if 0 <= centre < DISPARITIES:
            candidates.append(previous[centre])
        if 0 <= centre - 1 < DISPARITIES:
            candidates.append(previous[centre - 1] + p1)
        if 0 <= centre + 1 < DISPARITIES:
            candidates.append(previous[centre + 1] + p1)

        value = cost[d] + min(candidates) - minimum
        if not 0 <= value <= PATH_MAX:
            raise ModelError(f"path cost {value} at d={d} does not fit 8 bits")
        result.append(value)
    return result


def combine(path_costs):
    sums = [sum(costs[d] for costs in path_costs) for d in range(DISPARITIES)]
    best, disparity = minimum_and_winner(sums)
    runner_up = min(sums[d] for d in range(DISPARITIES) if abs(d - disparity) > 1)
    confidence = min(CONFIDENCE_MAX, runner_up - best)
    return disparity, confidence, sums


def encode_result(disparity, confidence):
    return (confidence << 8) | disparity


def decode_result(result):
    return result.data & 0x3F, (result.data >> 8) & 0xFF


def check_costs(costs):
    if len(costs) != DISPARITIES:
        raise ModelError(f"pixel has {len(costs)} costs, not {DISPARITIES}")
    for value in costs:
        if not 0 <= value <= COST_MAX:
            raise ModelError(f"cost {value} does not fit {COST_BITS} bits")


def predecessor(path, column, row, width):
    column += PREDECESSOR_COLUMN[path]
    row += PREDECESSOR_ROW[path]
    if 0 <= column < width and row >= 0:
        return column, row
    return None


def aggregate_frame(volume, config):
    """Return the results in stream order, and the path costs and winners as
    [stripe][path][row][column], for volume[stripe][row][column] = 64 costs."""
    width, height = config.width, config.height
    path_costs = []
    path_winners = []
    sums = {}

    for stripe in range(STRIPES):
        costs = [[[None] * width for _ in range(height)] for _ in PATHS]
        winners = [[[None] * width for _ in range(height)] for _ in PATHS]

        for row in range(height):
            for column in range(width):
                cost = volume[stripe][row][column]
                check_costs(cost)

                for path in PATHS:
                    before = predecessor(path, column, row, width)
                    if before is None:
                        values = list(cost)
                    else:
                        before_column, before_row = before
                        earlier = predecessor(path, before_column, before_row, width)
                        gradient = 0
                        if earlier is not None:
                            gradient = clamp_gradient(
                                winners[path][before_row][before_column]
                                - winners[path][earlier[1]][earlier[0]]
                            )
                        values = path_step(
                            cost, costs[path][before_row][before_column], gradient, config.p1, config.p2
                        )
                    costs[path][row][column] = values
                    winners[path][row][column] = minimum_and_winner(values)[1]

                sums[stripe, row, column] = combine([costs[path][row][column] for path in PATHS])

        path_costs.append(costs)
        path_winners.append(winners)

    # order results as the stream does
    results = []
    for row in range(height):
        for column in range(width):
            for stripe in range(STRIPES):
                disparity, confidence, _ = sums[stripe, row, column]
                row_end = int(column == width - 1)
                results.append(Result(encode_result(disparity, confidence), stripe, row_end))
    return results, path_costs, path_winners


def pack_costs(costs):
    check_costs(costs)
    words = []
    for chunk in range(CHUNKS):
        word = 0
        for lane in range(LANES):
            word |= costs[chunk * LANES + lane] << (COST_BITS * lane)
        words.append(word)
    return words


def unpack_costs(word):
    return [(word >> (COST_BITS * lane)) & COST_MAX for lane in range(LANES)]


def frame_beats(volume, config):
    beats = []
    for row in range(config.height):
        for column in range(config.width):
            for stripe in range(STRIPES):
                words = pack_costs(volume[stripe][row][column])
                for chunk, word in enumerate(words):
                    row_end = int(chunk == CHUNKS - 1 and column == config.width - 1)
                    beats.append(Beat(word, stripe, row_end))
    return beats


def stream_beats(volumes, config):
    beats = []
    for volume in volumes:
        beats.extend(frame_beats(volume, config))
    return beats


def beat_index(config, frame, row, stripe, column, chunk):
    pixel = ((frame * config.height + row) * config.width + column) * STRIPES + stripe
    return pixel * CHUNKS + chunk


def beat_word(beat):
    return (beat.row_end << 57) | (beat.stripe << 56) | beat.data


def beat_from_word(word):
    return Beat(word & ((1 << 56) - 1), (word >> 56) & 1, (word >> 57) & 1)


def result_word(result):
    return (result.row_end << 17) | (result.stripe << 16) | result.data


def result_from_word(word):
    return Result(word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 1)


class StreamModel:
    """Beat-level model of the sequencer and datapath, one beat per push()."""

    def __init__(self, config):
        self.config = config
        self.results = []
        self.pixels = []
        self.void_pixels = []
        self.tag_error = False
        self.frame = 0
        self.row = 0
        self.column = 0
        self.stripe = 0
        self.chunk = 0
        self.discarding = False
        self.open_costs = []

        # per stripe, the row above as [column][path] and the row being built
        self.above = [None, None]
        self.current = [[], []]

    def push(self, beat):
        if not (0 <= beat.data < (1 << 56) and beat.stripe in (0, 1) and beat.row_end in (0, 1)):
            raise ModelError(f"malformed beat {beat}")

        # drop beats until the stripe-1 row end
        if self.discarding:
            if beat.row_end and beat.stripe == 1:
                self._realign()
            return

        # check both tags
        expected_end = self.chunk == CHUNKS - 1 and self.column == self.config.width - 1
        if beat.stripe != self.stripe or bool(beat.row_end) != expected_end:
            self.tag_error = True
            self.void_pixels.append(PixelPosition(self.frame, self.row, self.stripe, self.column))
            self.open_costs = []
            if beat.row_end and beat.stripe == 1:
                self._realign()
            else:
                self.discarding = True
            return

        self.open_costs.extend(unpack_costs(beat.data))
        if self.chunk < CHUNKS - 1:
            self.chunk += 1
            return
        self._finish_pixel()

    def _finish_pixel(self):
        width = self.config.width
        stripe, column = self.stripe, self.column
        cost = self.open_costs
        self.open_costs = []
        left = self.current[stripe][column - 1] if column > 0 else None
        above = self.above[stripe]

        # step every path from its predecessor
        states = []
        gradients = []
        for path in PATHS:
            before = None
            if path == LEFT:
                if left is not None:
                    before = left[LEFT]
            elif above is not None:
                index = column + PREDECESSOR_COLUMN[path]
                if 0 <= index < width:
                    before = above[index][path]

            if before is None:
                values = list(cost)
                gradients.append(0)
            else:
                values = path_step(cost, before.costs, before.gradient, self.config.p1, self.config.p2)
                gradients.append(before.gradient)
            winner = minimum_and_winner(values)[1]
            successor = clamp_gradient(winner - before.winner) if before is not None else 0
            states.append(PathState(values, winner, successor))
        self.current[stripe].append(states)

        # sum, winner and confidence
        disparity, confidence, sums = combine([state.costs for state in states])
        row_end = int(column == width - 1)
        self.results.append(Result(encode_result(disparity, confidence), stripe, row_end))
        self.pixels.append(
            PixelRecord(
                self.frame,
                self.row,
                stripe,
                column,
                disparity,
                confidence,
                tuple(state.winner for state in states),
                tuple(gradients),
                max(max(state.costs) for state in states),
                max(sums),
            )
        )

        # advance to the next pixel
        self.chunk = 0
        if stripe == 0:
            self.stripe = 1
            return
        self.stripe = 0
        self.column += 1
        if self.column == width:
            self.above = self.current
            self._next_row()

    def _realign(self):
        self.discarding = False
        self.open_costs = []

        # The row after a broken row is processed as a first row, because the
        # broken row left no complete predecessors.
        self.above = [None, None]
        self._next_row()

    def _next_row(self):
        self.current = [[], []]
        self.column = 0
        self.stripe = 0
        self.chunk = 0
        self.row += 1
        if self.row == self.config.height:
            self.row = 0
            self.frame += 1
            self.above = [None, None]


def run_stream(beats, config):
    stream = StreamModel(config)
    for beat in beats:
        stream.push(beat)
    return stream
