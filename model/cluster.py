import heapq

import numpy as np

import vdsp_model as vm

FIELDS = {
    "ls0_op": (0, 2),
    "ls0_mode": (2, 2),
    "ls0_imm": (4, 11),
    "ls0_step": (15, 11),
    "ls0_dst": (26, 5),
    "ls0_rev": (31, 1),
    "ls1_op": (32, 2),
    "ls1_mode": (34, 2),
    "ls1_imm": (36, 11),
    "ls1_step": (47, 11),
    "ls1_src": (58, 5),
    "ls1_rev": (63, 1),
    "mul_op": (64, 2),
    "mul_asrc": (66, 1),
    "mul_a": (67, 5),
    "mul_b": (72, 5),
    "bfy_op": (80, 3),
    "bfy_shift": (83, 2),
    "bfy_r": (85, 5),
    "bfy_dst": (90, 5),
    "bfy_wen": (95, 1),
    "perm_sel": (100, 8),
    "sin_next": (108, 1),
    "sout_next": (109, 1),
    "fft_start": (110, 1),
}

BUNDLE_BITS = 192

# read slot
NOP, LD, FFT, SOUT = 0, 1, 2, 3
# write slot
ST, WB, SIN = 1, 2, 3
# multiply slot
PASS, TWID, VMUL, VMULC = 0, 1, 2, 3
# butterfly slot
B_PASS, B_FFT, R4, R2, ADD, SUB = 0, 1, 2, 3, 4, 5

# Edges after acceptance at which each access happens (four multiplier lanes)
BANK_READ = 3
OPERAND_READ = 3
LOAD_WRITE = 5
SOUT_PUSH = 5
ADDEND_READ = 5
STORE_READ = 7
SIN_TAKE = 8
CHAIN_WRITE = 9
BANK_WRITE = 10

# Work at one edge runs in this order. The chain port writes after the load port
# so that it wins, and bank writes come last because a read never sees a write
# made at its own edge.
WRITE_LOAD, WRITE_CHAIN, READ_REGISTER, READ_BANK, COMPUTE, STREAM, WRITE_BANK = range(7)


def encode(fields):
    word = 0
    for name, value in fields.items():
        low, width = FIELDS[name]
        assert 0 <= value < (1 << width), f"{name} = {value} does not fit"
        word |= value << low
    return word


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


def is_two_pass(fields):
    return fields["mul_op"] in (VMUL, VMULC)


def quad_addresses(base, reverse):
    base &= 0x7FC
    return [vm.rev(base + i) if reverse else base + i for i in range(4)]


class Pointers:
    def __init__(self):
        self.value = [0, 0]

    def base(self, slot, fields):
        prefix = f"ls{slot}_"
        op = fields[prefix + "op"]
        mode = fields[prefix + "mode"]
        imm = fields[prefix + "imm"]
        step = fields[prefix + "step"]
        if op == NOP or (slot == 0 and op == FFT):
            return None
        if slot == 1 and op == WB and fields["ls0_op"] == FFT:
            return None
        if mode in (0, 2):
            base = imm
        else:
            base = self.value[slot]
        if mode == 1:
            self.value[slot] = (self.value[slot] + step) % 2048
        elif mode == 2:
            self.value[slot] = (imm + step) % 2048
        return base


def accesses(fields, lanes):
    """Register-file and bank accesses of one bundle as (kind, resource, edge)."""
    late = 1 if lanes == 3 and is_two_pass(fields) else 0
    result = []
    if fields["ls0_op"] == FFT or fields["bfy_op"] == B_FFT or fields["fft_start"]:
        raise ValueError("transform bundles are not part of a vector program")
    if fields["mul_asrc"]:
        result.append(("r", ("rf", fields["mul_a"]), OPERAND_READ))
    if fields["mul_op"] in (VMUL, VMULC):
        result.append(("r", ("rf", fields["mul_b"]), OPERAND_READ))
    if fields["bfy_op"] in (ADD, SUB):
        result.append(("r", ("rf", fields["bfy_r"]), ADDEND_READ))
        # A two-pass multiply may take its addend one edge later too, so both edges must be safe.
        if late:
            result.append(("r", ("rf", fields["bfy_r"]), ADDEND_READ + late))
    if fields["ls1_op"] == ST:
        result.append(("r", ("rf", fields["ls1_src"]), STORE_READ))
    if fields["ls0_op"] == LD:
        result.append(("w", ("rf", fields["ls0_dst"]), LOAD_WRITE))
    if fields["bfy_wen"]:
        result.append(("w", ("rf", fields["bfy_dst"]), CHAIN_WRITE + late))
    return result


def bank_accesses(fields, read_addresses, write_addresses, lanes):
    late = 1 if lanes == 3 and is_two_pass(fields) and fields["ls1_op"] == WB else 0
    result = [("r", ("bank", a), BANK_READ) for a in read_addresses]
    result += [("w", ("bank", a), BANK_WRITE + late) for a in write_addresses]
    return result


def decode_one(word, pointers):
    fields = decode(word)
    reads = []
    writes = []
    base = pointers.base(0, fields)
    if base is not None and fields["ls0_op"] in (LD, SOUT):
        reads = quad_addresses(base, fields["ls0_rev"])
    base = pointers.base(1, fields)
    if base is not None:
        writes = quad_addresses(base, fields["ls1_rev"])
    return fields, reads, writes


def decode_program(program):
    pointers = Pointers()
    return [decode_one(word, pointers) for word in program]


def acceptance_edges(fields_list, lanes, gaps=None):
    edges = []
    edge = 0
    for index, fields in enumerate(fields_list):
        if gaps is not None:
            edge += gaps[index]
        edges.append(edge)
        edge += 1
        if lanes == 3 and is_two_pass(fields):
            edge += 1
    return edges


def hazards(decoded, last_only=False, window=16):
    """Pairs of accesses whose outcome depends on stalls, for both lane counts."""
    found = []
    for lanes in (4, 3):
        edges = acceptance_edges([d[0] for d in decoded], lanes)
        by_resource = {}
        for index, (fields, reads, writes) in enumerate(decoded):
            for kind, resource, offset in accesses(fields, lanes) + bank_accesses(fields, reads, writes, lanes):
                by_resource.setdefault(resource, []).append((index, kind, edges[index] + offset))
        for resource, items in by_resource.items():
            bank_like = resource[0] == "bank"
            for first in items:
                for second in items:
                    if not (first[0] < second[0] <= first[0] + window):
                        continue
                    if last_only and second[0] != len(decoded) - 1:
                        continue
                    problem = None
                    if first[1] == "w" and second[1] == "r":
                        seen = first[2] < second[2] if bank_like else first[2] <= second[2]
                        if not seen:
                            problem = "read too early after write"
                    elif first[1] == "r" and second[1] == "w":
                        seen = second[2] < first[2] if bank_like else second[2] <= first[2]
                        if seen:
                            problem = "read sees a later write"
                    elif first[1] == "w" and second[1] == "w":
                        if second[2] <= first[2]:
                            problem = "writes land out of order"
                    if problem:
                        found.append((lanes, resource, first[0], second[0], problem))
    return found


def schedule(bundles):
    """Insert the fewest NOP bundles that make every dependence stall-proof, then set stream hints."""
    pointers = Pointers()
    nop = (decode(0), [], [])
    decoded = []
    program = []

    # The first stream bundle needs a bundle before it to carry the hint
    first = decode(bundles[0])
    if first["ls0_op"] == SOUT or first["ls1_op"] == SIN:
        bundles = [0] + list(bundles)

    for word in bundles:
        entry = decode_one(word, pointers)
        while hazards(decoded[-16:] + [entry], last_only=True):
            decoded.append(nop)
            program.append(0)
        decoded.append(entry)
        program.append(word)

    for index in range(1, len(program)):
        fields = decode(program[index])
        if fields["ls1_op"] == SIN:
            program[index - 1] |= 1 << FIELDS["sin_next"][0]
        if fields["ls0_op"] == SOUT:
            program[index - 1] |= 1 << FIELDS["sout_next"][0]
    return program


class Cluster:
    """Bundle-level model with the fixed edges of every slot, for four or three multiplier lanes."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.bank = {}
        self.rf = [None] * 32
        self.out_beats = []

    def run(self, program, in_beats, gaps=None):
        decoded = decode_program(program)
        edges = acceptance_edges([d[0] for d in decoded], self.lanes, gaps)
        queue = []
        beats = iter(in_beats)
        order = 0

        def at(edge, priority, action):
            nonlocal order
            heapq.heappush(queue, (edge, priority, order, action))
            order += 1

        for index, (fields, reads, writes) in enumerate(decoded):
            self._schedule_bundle(at, edges[index], fields, reads, writes, beats)

        while queue:
            _, _, _, action = heapq.heappop(queue)
            action()

        leftover = list(beats)
        if leftover:
            raise ValueError(f"{len(leftover)} input beats were not taken")
        return self.out_beats

    def _schedule_bundle(self, at, edge, fields, reads, writes, beats):
        late = 1 if self.lanes == 3 and is_two_pass(fields) else 0
        state = {}

        def read_rf(quarter):
            value = self.rf[quarter]
            if value is None:
                raise ValueError(f"quarter {quarter} read before it was written")
            return value

        def read_bank():
            if reads:
                words = []
                for address in reads:
                    if address not in self.bank:
                        raise ValueError(f"sample {address} read before it was written")
                    words.append(self.bank[address])
                re, im = vm.unpack(np.array(words))
                perm = fields["perm_sel"]
                take = [(i + ((perm >> (2 * i)) & 3)) % 4 for i in range(4)]
                state["lanes"] = (re[take], im[take])
            else:
                state["lanes"] = (np.zeros(4, dtype=np.int64), np.zeros(4, dtype=np.int64))

        def multiply():
            a = read_rf(fields["mul_a"]) if fields["mul_asrc"] else state["lanes"]
            op = fields["mul_op"]
            if op in (PASS, TWID):
                state["y"] = a
            else:
                b = read_rf(fields["mul_b"])
                state["y"] = vm.cmul(a[0], a[1], b[0], b[1], conjugate=(op == VMULC))

        def butterfly():
            y_re, y_im = state["y"]
            op = fields["bfy_op"]
            if op == R4:
                z = vm.radix4(y_re, y_im)
            elif op == R2:
                z = vm.radix2(y_re, y_im)
            elif op in (ADD, SUB):
                r_re, r_im = read_rf(fields["bfy_r"])
                sign = 1 if op == ADD else -1
                z = (y_re + sign * r_re, y_im + sign * r_im)
            else:
                z = (y_re, y_im)
            state["chain"] = vm.chain_result(z[0], z[1], fields["bfy_shift"])

        def load_write():
            self.rf[fields["ls0_dst"]] = state["lanes"]

        def sout_push():
            self.out_beats.append(state["lanes"])

        def store_read():
            state["store"] = read_rf(fields["ls1_src"])

        def sin_take():
            beat = next(beats, None)
            if beat is None:
                raise ValueError("SIN with no input beat left")
            state["store"] = beat

        def chain_write():
            self.rf[fields["bfy_dst"]] = state["chain"]

        def bank_write():
            re, im = state["store"] if fields["ls1_op"] != WB else state["chain"]
            for lane, address in enumerate(writes):
                self.bank[address] = int(vm.pack(re[lane], im[lane]))

        at(edge + BANK_READ, READ_BANK, read_bank)
        at(edge + OPERAND_READ, COMPUTE, multiply)
        at(edge + ADDEND_READ + late, COMPUTE, butterfly)
        if fields["ls0_op"] == LD:
            at(edge + LOAD_WRITE, WRITE_LOAD, load_write)
        if fields["ls0_op"] == SOUT:
            at(edge + SOUT_PUSH, STREAM, sout_push)
        if fields["ls1_op"] == ST:
            at(edge + STORE_READ, READ_REGISTER, store_read)
        if fields["ls1_op"] == SIN:
            at(edge + SIN_TAKE, STREAM, sin_take)
        if fields["bfy_wen"]:
            at(edge + CHAIN_WRITE + late, WRITE_CHAIN, chain_write)
        if fields["ls1_op"] != NOP:
            wb_late = late if fields["ls1_op"] == WB else 0
            at(edge + BANK_WRITE + wb_late, WRITE_BANK, bank_write)
