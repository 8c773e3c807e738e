# Majuro-ADT reference model

from dataclasses import dataclass, field

# Frame schedule
FRAME_CYCLES = 28
OUTPUT_LATENCY = 69
BEAT_WINDOW_LAST = 7
LATE_STROBE_LAST = 13
DROP_MARGIN = 3
LAST_CROSSING = 3563
COUNTER_MASK = 0xFFF

# Network shape
FEATURES = 48
LAYER_SIZES = (48, 24, 16, 8)
COLUMNS = 8
SLOT_WORDS = 32
MODEL_WORDS = 26
SRAM_WORDS = 256

# Ring commands
COMMAND_NONE = 0
COMMAND_WRITE = 1
COMMAND_READ = 2

# Result codes
OK = 0
RUNNING = 1
BAD_ADDRESS = 2
BAD_COMMAND = 3

# Register addresses
ID = 0x0000
CONTROL = 0x0001
MODEL_SLOT = 0x0002
STATUS = 0x0003
CROSSING_OFFSET = 0x0004
SHIFTS = 0x0005
CROSSING = 0x0006
NORM_BASE = 0x0100
BIAS_BASE = 0x0200
THRESHOLD_BASE = 0x0300
PRESCALE_BASE = 0x0310
WEIGHT_BASE = 0x8000
ID_VALUE = 0x4D414A55

# Status bits
DRAINED = 1 << 0
CAPTURING = 1 << 1
STARTED = 1 << 2
STROBE_MISALIGNED = 1 << 8
STROBE_MISSING = 1 << 9
ORBIT_ERROR = 1 << 10
BEAT_ERROR = 1 << 11
EVENTS_DROPPED = 1 << 12
STICKY_BITS = (STROBE_MISALIGNED | STROBE_MISSING | ORBIT_ERROR | BEAT_ERROR
               | EVENTS_DROPPED)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat8(value):
    return max(-128, min(127, value))


def normalize_field(x, offset, shift):
    return sat8((x - offset) >> shift)


def requantize(value, shift, relu):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    if relu:
        value = max(value, 0)
    return sat8(value)


def unpack_object(slot_word):
    pt = slot_word & 0xFFF
    eta = to_signed(slot_word >> 12, 9)
    phi = (slot_word >> 21) & 0xFF
    return pt, eta, phi


def pack_object(pt, eta, phi):
    return (pt & 0xFFF) | ((eta & 0x1FF) << 12) | ((phi & 0xFF) << 21)


def pack_beat(objects):
    data = 0
    for slot, obj in enumerate(objects):
        data |= pack_object(*obj) << (32 * slot)
    return data


def normalize(beats, norm):
    """Turn four beats (None when not received) into the 48 INT8 features."""
    features = [0] * FEATURES
    for beat, data in enumerate(beats):
        if data is None:
            continue
        for slot in range(4):
            fields = unpack_object((data >> (32 * slot)) & 0xFFFFFFFF)
            if fields[0] == 0:
                continue
            for kind in range(3):
                index = 12 * beat + 3 * slot + kind
                offset, shift = norm[index]
                features[index] = normalize_field(fields[kind], offset, shift)
    return features


def layer(weights, biases, activations, shift, relu):
    """Return the outputs and the 24-bit accumulators of one layer."""
    outputs = []
    accumulators = []
    for row, bias in zip(weights, biases):
        total = sum(w * a for w, a in zip(row, activations))
        assert -(1 << 23) <= total < (1 << 23)
        accumulators.append(total)
        value = total + bias
        if shift > 0:
            assert -(1 << 23) <= value + (1 << (shift - 1)) < (1 << 23)
        outputs.append(requantize(value, shift, relu))
    return outputs, accumulators


def score(latents):
    return sum(value * value for value in latents)


# SRAM layout of one model slot
def weight_word_offset(layer_index, group, chunk):
    if layer_index == 0:
        return 6 * group + chunk
    if layer_index == 1:
        return 18 + 3 * group + chunk
    return 24 + chunk


def pack_model(matrices):
    """Map three weight matrices W[n][i] to {(column, word offset): word}."""
    words = {}
    for layer_index, matrix in enumerate(matrices):
        inputs = LAYER_SIZES[layer_index]
        for neuron, row in enumerate(matrix):
            assert len(row) == inputs
            group, column = divmod(neuron, COLUMNS)
            for chunk in range(inputs // 8):
                word = 0
                for byte in range(8):
                    word |= (row[8 * chunk + byte] & 0xFF) << (8 * byte)
                words[(column, weight_word_offset(layer_index, group, chunk))] = word
    return words


def unpack_layer(sram, slot, layer_index):
    inputs = LAYER_SIZES[layer_index]
    outputs = LAYER_SIZES[layer_index + 1]
    matrix = []
    for neuron in range(outputs):
        group, column = divmod(neuron, COLUMNS)
        row = []
        for chunk in range(inputs // 8):
            address = SLOT_WORDS * slot + weight_word_offset(layer_index, group, chunk)
            word = sram[column][address]
            row.extend(to_signed(word >> (8 * byte), 8) for byte in range(8))
        matrix.append(row)
    return matrix


@dataclass
class Inference:
    features: list
    accumulators: list
    activations: list
    latents: list
    score: int
    passing: list


@dataclass
class Event:
    start: int
    crossing: int
    filled: bool
    beats: list = field(default_factory=lambda: [None] * 4)
    beat_count: int = 0

    @property
    def output_cycle(self):
        return self.start + OUTPUT_LATENCY


@dataclass
class EastOutput:
    cycle: int
    crossing: int
    score: int
    algo: int
    event: Event
    inference: Inference = None


class MajuroModel:
    def __init__(self):
        self.sram = [[0] * SRAM_WORDS for _ in range(COLUMNS)]
        self.reset()

    def reset(self):
        """Core reset: everything but the SRAM contents."""
        self.run = 0
        self.model_slot = 0
        self.crossing_offset = 0
        self.shifts = [0, 0, 0]
        self.norm = [(0, 0)] * FEATURES
        self.bias = [[0] * COLUMNS for _ in range(6)]
        self.threshold = [0] * 8
        self.prescale = [0] * 8
        self.counter = [0] * 8
        self.sticky = 0
        self.cycle = 0
        self.started = False
        self.frame_cycle = 0
        self.frame_by_wrap = False
        self.frame_event = None
        self.crossing = 0
        self.capture = False
        self.in_flight = []
        self.frame_log = []

    # Registers and ring commands

    @property
    def drained(self):
        return not self.run and not self.capture and not self.in_flight

    @property
    def status(self):
        value = self.sticky
        if self.drained:
            value |= DRAINED
        if self.capture:
            value |= CAPTURING
        if self.started:
            value |= STARTED
        return value

    def command(self, command, address, data=0):
        """Carry out one ring command and return (status, data field)."""
        if command == COMMAND_WRITE:
            return self.write(address, data), data
        if command == COMMAND_READ:
            return self.read(address)
        if command == COMMAND_NONE:
            return OK, data
        return BAD_COMMAND, data

    def command_with_core_reset(self, command, address, data, reset_after_load):
        """Carry out an accepted ring command that a core reset meets.

        The specification, section Resets, gives the outcome by the ring_clk
        edge where the core's reset state comes up, against the edge where the
        result loads. At or before that edge the request is still high after
        the reset, so the command is carried out again once the core leaves
        reset, and its result loads again. After that edge the command has
        been carried out once, before the reset, which clears what it wrote to
        a parameter. A command that the core had not yet taken when the reset
        came ends as one carried out twice, since the reset clears all that the
        first one changes but the SRAMs, where the second writes the same word.
        Returns the result (status, data field) that loads last.
        """
        result = self.command(command, address, data)
        self.reset()
        if not reset_after_load:
            result = self.command(command, address, data)
        return result

    def write(self, address, data):
        if address == CONTROL:
            self.run = data & 1
            return OK
        if address == STATUS:
            self.sticky &= ~(data & STICKY_BITS)
            return OK
        target = self._parameter(address)
        if target is None:
            return BAD_ADDRESS
        if not self.drained:
            return RUNNING
        kind, index = target
        if kind == "slot":
            self.model_slot = data & 0x7
        elif kind == "offset":
            self.crossing_offset = data & COUNTER_MASK
        elif kind == "shifts":
            self.shifts = [min((data >> (8 * k)) & 0x1F, 23) for k in range(3)]
        elif kind == "norm":
            self.norm[index] = (to_signed(data, 13), (data >> 16) & 0xF)
        elif kind == "bias":
            self.bias[index // COLUMNS][index % COLUMNS] = to_signed(data, 16)
        elif kind == "threshold":
            self.threshold[index] = data & 0x3FFFF
        elif kind == "prescale":
            self.prescale[index] = data & 0xFFFF
            self.counter[index] = 0
        elif kind == "weight":
            column, word = divmod(index, SRAM_WORDS)
            self.sram[column][word] = data & ((1 << 64) - 1)
        return OK

    def read(self, address):
        if address == ID:
            return OK, ID_VALUE
        if address == CONTROL:
            return OK, self.run
        if address == STATUS:
            return OK, self.status
        if address == CROSSING:
            return OK, self.crossing
        target = self._parameter(address)
        if target is None:
            return BAD_ADDRESS, 0
        kind, index = target
        if kind == "slot":
            return OK, self.model_slot
        if kind == "offset":
            return OK, self.crossing_offset
        if kind == "shifts":
            return OK, sum(value << (8 * k) for k, value in enumerate(self.shifts))
        if kind == "norm":
            offset, shift = self.norm[index]
            return OK, (offset & 0x1FFF) | (shift << 16)
        if kind == "bias":
            return OK, self.bias[index // COLUMNS][index % COLUMNS] & 0xFFFF
        if kind == "threshold":
            return OK, self.threshold[index]
        if kind == "prescale":
            return OK, self.prescale[index]
        if not self.drained:
            return RUNNING, 0
        column, word = divmod(index, SRAM_WORDS)
        return OK, self.sram[column][word]

    @staticmethod
    def _parameter(address):
        if address == MODEL_SLOT:
            return "slot", 0
        if address == CROSSING_OFFSET:
            return "offset", 0
        if address == SHIFTS:
            return "shifts", 0
        if NORM_BASE <= address < NORM_BASE + FEATURES:
            return "norm", address - NORM_BASE
        if BIAS_BASE <= address < BIAS_BASE + 6 * COLUMNS:
            return "bias", address - BIAS_BASE
        if THRESHOLD_BASE <= address < THRESHOLD_BASE + 8:
            return "threshold", address - THRESHOLD_BASE
        if PRESCALE_BASE <= address < PRESCALE_BASE + 8:
            return "prescale", address - PRESCALE_BASE
        if WEIGHT_BASE <= address < WEIGHT_BASE + COLUMNS * SRAM_WORDS:
            return "weight", address - WEIGHT_BASE
        return None

    # Arithmetic

    def layer_biases(self, layer_index):
        rows = {0: (0, 1, 2), 1: (3, 4), 2: (5,)}[layer_index]
        return [value for row in rows for value in self.bias[row]]

    def infer(self, beats):
        features = normalize(beats, self.norm)
        activations = [features]
        accumulators = []
        for layer_index in range(3):
            weights = unpack_layer(self.sram, self.model_slot, layer_index)
            outputs, sums = layer(weights, self.layer_biases(layer_index),
                                  activations[-1], self.shifts[layer_index],
                                  relu=layer_index < 2)
            activations.append(outputs)
            accumulators.append(sums)
        latents = activations[-1]
        value = score(latents)
        passing = [value > limit for limit in self.threshold]
        return Inference(features, accumulators, activations[1:], latents,
                         value, passing)

    def prescale_bits(self, passing):
        """Apply the prescale counters to one filled event's comparisons."""
        algo = 0
        for bit in range(8):
            if self.prescale[bit] == 0 or not passing[bit]:
                continue
            if self.counter[bit] == self.prescale[bit] - 1:
                algo |= 1 << bit
                self.counter[bit] = 0
            else:
                self.counter[bit] += 1
        return algo

    # Frame rules

    def next_crossing(self, number):
        if number in (LAST_CROSSING, COUNTER_MASK):
            return 0
        return number + 1

    def step(self, strobe=0, filled=0, orbit=0, valid=0, data=0):
        """Advance one clk cycle and return the east output of that cycle, if any."""
        kind = None
        if not self.started:
            if strobe:
                kind = "first"
        else:
            self.frame_cycle = (self.frame_cycle + 1) % FRAME_CYCLES
            if strobe:
                if self.frame_cycle == 0:
                    kind = "on time"
                elif self.frame_by_wrap and self.frame_cycle <= LATE_STROBE_LAST:
                    kind = "late"
                else:
                    kind = "early"
            elif self.frame_cycle == 0:
                kind = "wrap"
        if kind:
            self._start_frame(kind, strobe, filled, orbit)

        self._take_beat(valid, data)

        output = None
        if self.in_flight and self.in_flight[0].output_cycle == self.cycle:
            output = self._finish(self.in_flight.pop(0))
        self.cycle += 1
        return output

    def _start_frame(self, kind, strobe, filled, orbit):
        if kind == "first":
            self.started = True
            number = 0
        elif kind == "late":
            number = self.crossing
        else:
            number = self.next_crossing(self.crossing)

        if kind == "wrap":
            self.sticky |= STROBE_MISSING
        if kind in ("late", "early"):
            self.sticky |= STROBE_MISALIGNED
            kept = [e for e in self.in_flight
                    if e.output_cycle < self.cycle + DROP_MARGIN]
            if len(kept) < len(self.in_flight):
                self.sticky |= EVENTS_DROPPED
            self.in_flight = kept

        # The first strobe has no number to compare the offset with.
        if strobe and orbit:
            if kind != "first" and number != self.crossing_offset:
                self.sticky |= ORBIT_ERROR
            number = self.crossing_offset

        self.crossing = number
        self.frame_cycle = 0
        self.frame_by_wrap = kind == "wrap"
        self.frame_log.append((self.cycle, kind, number))

        event = None
        if not self.run:
            self.capture = False
        elif strobe:
            self.capture = True
            event = Event(self.cycle, number, bool(filled))
        elif self.capture:
            event = Event(self.cycle, number, False)
        self.frame_event = event
        if event:
            self.in_flight.append(event)

    def _take_beat(self, valid, data):
        event = self.frame_event
        if event is None:
            return
        if valid:
            if self.frame_by_wrap or self.frame_cycle > BEAT_WINDOW_LAST:
                self.sticky |= BEAT_ERROR
            elif event.beat_count < 4:
                event.beats[event.beat_count] = data
                event.beat_count += 1
            else:
                self.sticky |= BEAT_ERROR

        # An empty crossing sends no beats, so only a filled event can miss one.
        if (self.frame_cycle == BEAT_WINDOW_LAST and event.filled
                and event.beat_count < 4):
            self.sticky |= BEAT_ERROR

    def _finish(self, event):
        if not event.filled:
            return EastOutput(self.cycle, event.crossing, 0, 0, event)
        inference = self.infer(event.beats)
        algo = self.prescale_bits(inference.passing)
        return EastOutput(self.cycle, event.crossing, inference.score, algo,
                          event, inference)


@dataclass
class Record:
    """One crossing of the west stimulus as the case files hold it."""
    base: int
    strobe: bool = True
    filled: bool = False
    orbit: bool = False
    beats: list = field(default_factory=list)

    def beat_cycles(self):
        return [self.base + offset for offset, _ in self.beats]


def expand(records):
    """Turn records into per-cycle west inputs {cycle: [strobe, filled, orbit, valid, data]}."""
    cycles = {}
    for record in records:
        if record.strobe:
            entry = cycles.setdefault(record.base, [0, 0, 0, 0, 0])
            entry[0] = 1
            entry[1] = int(record.filled)
            entry[2] = int(record.orbit)
        for offset, data in record.beats:
            entry = cycles.setdefault(record.base + offset, [0, 0, 0, 0, 0])
            assert not entry[3], f"two beats in cycle {record.base + offset}"
            entry[3] = 1
            entry[4] = data
    return cycles


def simulate(model, records, end_cycle):
    """Run the stimulus from cycle 0 up to end_cycle and return the east outputs."""
    cycles = expand(records)
    outputs = []
    for cycle in range(end_cycle):
        strobe, filled, orbit, valid, data = cycles.get(cycle, (0, 0, 0, 0, 0))
        output = model.step(strobe, filled, orbit, valid, data)
        if output:
            outputs.append(output)
    return outputs
