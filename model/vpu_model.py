# -----------------------------------------------------------------------------
# vpu_model.py : instruction-level reference model of the pool
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

from fp32 import add32, fma32

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CORES         = 8
REGISTERS     = 32
ELEMENTS      = 32
SLICES        = 4
BEAT_ELEMENTS = 8

ONE           = 0x3F800000
NEGATIVE_ZERO = 0x80000000

OPCODE_VECTOR = 0b1010111
OPCODE_LOAD   = 0b0000111
OPCODE_STORE  = 0b0100111

FUNCT3_VV     = 0b001
FUNCT3_VF     = 0b101
FUNCT3_MEMORY = 0b110

FUNCT6_ADD    = 0b000000
FUNCT6_REDSUM = 0b000001
FUNCT6_MUL    = 0b100100
FUNCT6_MACC   = 0b101100

OPERATIONS_VV = {FUNCT6_ADD: "add", FUNCT6_MUL: "mul", FUNCT6_MACC: "macc", FUNCT6_REDSUM: "redsum"}
OPERATIONS_VF = {FUNCT6_ADD: "add", FUNCT6_MUL: "mul", FUNCT6_MACC: "macc"}


# -----------------------------------------------------------------------------
# Dispatch word fields
# -----------------------------------------------------------------------------

@dataclass
class Decoded:
    instruction: int
    scalar:      int
    core:        int
    vl:          int
    reserved:    int
    opcode:      int
    funct3:      int
    funct6:      int
    vm:          int
    vd:          int
    vs1:         int
    vs2:         int
    operation:   str  = "illegal"
    vf:          bool = False

    @property
    def legal(self):
        return self.operation != "illegal"

    @property
    def load_beats(self):
        if self.opcode != OPCODE_LOAD:
            return 0
        return beats_for(min(self.vl, ELEMENTS))


def beats_for(vl):
    return (vl + BEAT_ELEMENTS - 1) // BEAT_ELEMENTS


def dispatch_word(instruction, scalar=0, core=0, vl=32, reserved=0):
    return (reserved << 73) | (vl << 67) | (core << 64) | (scalar << 32) | instruction


def decode(word):
    instruction = word & 0xFFFFFFFF
    fields = Decoded(
        instruction = instruction,
        scalar      = (word >> 32) & 0xFFFFFFFF,
        core        = (word >> 64) & 0x7,
        vl          = (word >> 67) & 0x3F,
        reserved    = (word >> 73) & 0x7F,
        opcode      = instruction & 0x7F,
        funct3      = (instruction >> 12) & 0x7,
        funct6      = (instruction >> 26) & 0x3F,
        vm          = (instruction >> 25) & 0x1,
        vd          = (instruction >> 7) & 0x1F,
        vs1         = (instruction >> 15) & 0x1F,
        vs2         = (instruction >> 20) & 0x1F,
    )
    if fields.vm != 1 or fields.reserved != 0 or fields.vl > ELEMENTS:
        return fields

    # Arithmetic
    if fields.opcode == OPCODE_VECTOR:
        if fields.funct3 == FUNCT3_VV:
            fields.operation = OPERATIONS_VV.get(fields.funct6, "illegal")
        elif fields.funct3 == FUNCT3_VF:
            fields.operation = OPERATIONS_VF.get(fields.funct6, "illegal")
            fields.vf = True
        return fields

    # Unit-stride memory: nf, mew, mop and lumop/sumop all zero
    if fields.opcode in (OPCODE_LOAD, OPCODE_STORE):
        memory_fields = (instruction >> 26) & 0x3F
        if fields.funct3 == FUNCT3_MEMORY and memory_fields == 0 and fields.vs2 == 0:
            fields.operation = "load" if fields.opcode == OPCODE_LOAD else "store"
    return fields


# -----------------------------------------------------------------------------
# Instruction encoders
# -----------------------------------------------------------------------------

def encode_vector(funct6, funct3, vd, vs1, vs2, vm=1):
    return (funct6 << 26) | (vm << 25) | (vs2 << 20) | (vs1 << 15) | (funct3 << 12) | (vd << 7) | OPCODE_VECTOR


def encode_memory(opcode, register, rs1=0, width=FUNCT3_MEMORY, vm=1, upper=0, unit=0):
    return (upper << 26) | (vm << 25) | (unit << 20) | (rs1 << 15) | (width << 12) | (register << 7) | opcode


def vfadd_vv(vd, vs2, vs1):
    return encode_vector(FUNCT6_ADD, FUNCT3_VV, vd, vs1, vs2)


def vfadd_vf(vd, vs2, rs1=0):
    return encode_vector(FUNCT6_ADD, FUNCT3_VF, vd, rs1, vs2)


def vfmul_vv(vd, vs2, vs1):
    return encode_vector(FUNCT6_MUL, FUNCT3_VV, vd, vs1, vs2)


def vfmul_vf(vd, vs2, rs1=0):
    return encode_vector(FUNCT6_MUL, FUNCT3_VF, vd, rs1, vs2)


def vfmacc_vv(vd, vs1, vs2):
    return encode_vector(FUNCT6_MACC, FUNCT3_VV, vd, vs1, vs2)


def vfmacc_vf(vd, vs2, rs1=0):
    return encode_vector(FUNCT6_MACC, FUNCT3_VF, vd, rs1, vs2)


def vfredusum_vs(vd, vs2, vs1):
    return encode_vector(FUNCT6_REDSUM, FUNCT3_VV, vd, vs1, vs2)


def vle32(vd, rs1=0):
    return encode_memory(OPCODE_LOAD, vd, rs1)


def vse32(vs3, rs1=0):
    return encode_memory(OPCODE_STORE, vs3, rs1)


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def pack_beat(elements):
    data = 0
    for j, value in enumerate(elements):
        data |= (value & 0xFFFFFFFF) << (32 * j)
    return data


def unpack_beat(data):
    return [(data >> (32 * j)) & 0xFFFFFFFF for j in range(BEAT_ELEMENTS)]


def tag_of(core, register):
    return (core << 5) | register


# -----------------------------------------------------------------------------
# Reduction order
# -----------------------------------------------------------------------------

def reduce_sum(values, vl, seed, lanes=2):
    """Sum of values[0:vl] plus seed in the slices' fixed association order."""
    groups = 8 // lanes

    def element(s, lane, g):
        e = (g * SLICES + s) * lanes + lane
        return values[e] if e < vl else NEGATIVE_ZERO

    partials = []
    for s in range(SLICES):
        lane_sums = []
        for lane in range(lanes):
            accumulators = []
            for k in range(4):
                total = NEGATIVE_ZERO
                for g in range(k, groups, 4):
                    total = add32(total, element(s, lane, g))
                accumulators.append(total)
            lane_sums.append(add32(add32(accumulators[0], accumulators[1]),
                                   add32(accumulators[2], accumulators[3])))
        if lanes == 1:
            lane_sums.append(NEGATIVE_ZERO)
        partials.append(add32(add32(lane_sums[0], lane_sums[1]), seed if s == 0 else NEGATIVE_ZERO))

    return add32(add32(partials[0], partials[1]), add32(partials[2], partials[3]))


# -----------------------------------------------------------------------------
# Pool
# -----------------------------------------------------------------------------

class UndefinedValue(Exception):
    pass


@dataclass
class Outcome:
    decoded:      Decoded
    load_beats:   list = field(default_factory=list)
    store_beats:  list = field(default_factory=list)
    result:       tuple = None


class Pool:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.registers = [[[None] * ELEMENTS for _ in range(REGISTERS)] for _ in range(CORES)]
        self.staged_beats = [[] for _ in range(CORES)]
        self.illegal = [0] * CORES

    def push_load_beat(self, core, data):
        self.staged_beats[core].append(data)

    def execute(self, word):
        decoded = decode(word)
        core = decoded.core
        outcome = Outcome(decoded)

        # LOAD-FP beats leave the staging whether the load is legal or not
        count = decoded.load_beats
        if len(self.staged_beats[core]) < count:
            raise RuntimeError(f"core {core}: load needs {count} beats, {len(self.staged_beats[core])} staged")
        outcome.load_beats = self.staged_beats[core][:count]
        del self.staged_beats[core][:count]

        if not decoded.legal:
            self.illegal[core] = (self.illegal[core] + 1) & 0xFFFFFFFF
            return outcome
        if decoded.vl == 0:
            return outcome

        registers = self.registers[core]
        vl = decoded.vl
        operation = decoded.operation

        # Load with tail merge
        if operation == "load":
            target = registers[decoded.vd]
            for k, data in enumerate(outcome.load_beats):
                for j, value in enumerate(unpack_beat(data)):
                    if BEAT_ELEMENTS * k + j < vl:
                        target[BEAT_ELEMENTS * k + j] = value
            return outcome

        # Store of whole beats, tails included
        if operation == "store":
            source = registers[decoded.vd]
            for k in range(beats_for(vl)):
                elements = source[BEAT_ELEMENTS * k:BEAT_ELEMENTS * (k + 1)]
                if None in elements:
                    raise UndefinedValue(f"core {core}: store of v{decoded.vd} reads an undefined element")
                outcome.store_beats.append((tag_of(core, decoded.vd), pack_beat(elements)))
            return outcome

        # Reduction into element 0
        if operation == "redsum":
            values = registers[decoded.vs2]
            seed = registers[decoded.vs1][0]
            if seed is None or None in values[:vl]:
                raise UndefinedValue(f"core {core}: reduction reads an undefined element")
            total = reduce_sum(values, vl, seed, self.lanes)
            registers[decoded.vd][0] = total
            outcome.result = (tag_of(core, decoded.vd), total)
            return outcome

        # Element-wise FMA forms
        vs1 = registers[decoded.vs1]
        vs2 = registers[decoded.vs2]
        vd = registers[decoded.vd]
        updated = list(vd)
        for i in range(vl):
            first = decoded.scalar if decoded.vf else vs1[i]
            operands = {
                "add":  (vs2[i], ONE, first),
                "mul":  (vs2[i], first, NEGATIVE_ZERO),
                "macc": (first, vs2[i], vd[i]),
            }[operation]
            if None in operands:
                raise UndefinedValue(f"core {core}: {operation} reads an undefined element {i}")
            updated[i] = fma32(*operands)
        registers[decoded.vd] = updated
        return outcome
