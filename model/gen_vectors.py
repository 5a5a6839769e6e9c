#!/usr/bin/env python3
"""Turn every case in tests/cases/*.json into a vector file next to it.

Opcodes 0x01 to 0x08 are the common vector format. The testbench must also
play these extensions:

  0x10 BACKGROUND  [135:128] count K. The next K records, each a WRITE or a
                   READ, go to a background AHB player that runs them in
                   order, checked as usual, while the main player goes on
                   with the record after them. The main player issues no AHB
                   transfer of its own until BG_WAIT.
  0x11 BG_WAIT     [127:96] timeout in core cycles. Wait until the
                   background player has finished every record handed to it.
  0x12 POLL_DONE   [133:128] resource d, [127:96] timeout in core cycles.
                   Read DONE_LO (d < 32) or DONE_HI back to back until est_last
                   of resource d has been seen. Every read whose data phase
                   ended before that est_last must return bit d mod 32 clear.
  0x13 BIST_PIN    [143:128] cycles. Drive test_bist_en high for that many
                   core cycles, then low.
  0x14 BIST_PINS   [128] expected test_bist_fail, [127:96] timeout in core
                   cycles. Wait for test_bist_done high, then compare
                   test_bist_fail.
  0x15 CORE_RESET  [143:128] cycles. Drive core_rst_n low for that many core
                   cycles, raise it, and start the next record eight core
                   cycles after the rise.
  0x16 AHB_RESET   [143:128] cycles. Drive ahb_hresetn low for that many
                   fab_clk cycles, then raise it. The next record starts on
                   the following fab_clk edge.

A case is a JSON object with a "title" and a list of "steps". Numbers in a
step may be written as expressions over the variables of enclosing "repeat"
steps (for example "2 * i + 1").
"""

import ast
import json
import operator
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prs_model as pm  # noqa: E402

WRITE, READ, BEATS, IDLE = 0x01, 0x02, 0x03, 0x04
EXPECT_DRAIN, EXPECT_PUNCTURE, WAIT_DRAINED, END = 0x05, 0x06, 0x07, 0x08
BACKGROUND, BG_WAIT, POLL_DONE = 0x10, 0x11, 0x12
BIST_PIN, BIST_PINS, CORE_RESET, AHB_RESET = 0x13, 0x14, 0x15, 0x16

DEFAULT_TIMEOUT = 200000

REGISTERS = {
    "ID": pm.ID, "CONFIG": pm.CONFIG, "COMMAND": pm.COMMAND,
    "CLEAR_RANGE": pm.CLEAR_RANGE, "STATUS": pm.STATUS,
    "IRQ_ENABLE": pm.IRQ_ENABLE, "REFUSED_INDEX": pm.REFUSED_INDEX,
    "OVERRUN_COUNT": pm.OVERRUN_COUNT, "DONE_LO": pm.DONE_LO,
    "DONE_HI": pm.DONE_HI, "SAT_LO": pm.SAT_LO, "SAT_HI": pm.SAT_HI,
    "PENDING_LO": pm.PENDING_LO, "PENDING_HI": pm.PENDING_HI,
}
for _bank, _base in enumerate(pm.BANK_BASE):
    for _offset, _name in enumerate(("SLOT", "MASK_LO", "MASK_HI", "ARM")):
        REGISTERS["BANK%d_%s" % (_bank, _name)] = _base + 4 * _offset
for _macro in range(pm.MACROS):
    REGISTERS["BIST_MACRO_%d" % _macro] = pm.BIST_MACRO + 4 * _macro

STATUS_BITS = {
    "OVERLAP": pm.OVERLAP, "MAP_RESERVED": pm.MAP_RESERVED, "MISS": pm.MISS,
    "OVERRUN": pm.OVERRUN, "CONTEXT_LIMIT": pm.CONTEXT_LIMIT_BIT,
    "REFUSED": pm.REFUSED, "SATURATED": pm.SATURATED,
    "BIST_REFUSED": pm.BIST_REFUSED, "ARM_REFUSED": pm.ARM_REFUSED,
    "BIST_DONE": pm.BIST_DONE, "BIST_RUNNING": pm.BIST_RUNNING,
    "BIST_FAIL": pm.BIST_FAIL, "DRAIN_BUSY": pm.DRAIN_BUSY,
    "CLEAR_BUSY": pm.CLEAR_BUSY, "ACTIVE": pm.ACTIVE,
    "BANK0_ARMED": pm.BANK0_ARMED, "BANK1_ARMED": pm.BANK1_ARMED,
}

OPERATORS = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod,
    ast.LShift: operator.lshift, ast.RShift: operator.rshift,
    ast.BitOr: operator.or_, ast.BitAnd: operator.and_,
}


COMPARISONS = {
    ast.Lt: operator.lt, ast.LtE: operator.le, ast.Gt: operator.gt,
    ast.GtE: operator.ge, ast.Eq: operator.eq, ast.NotEq: operator.ne,
}


class CaseError(Exception):
    pass


def evaluate(value, names):
    if isinstance(value, (int, bool)):
        return int(value)
    if not isinstance(value, str):
        raise CaseError("not a number: %r" % (value,))

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id in names:
                return names[node.id]
            if node.id in REGISTERS:
                return REGISTERS[node.id]
            raise CaseError("unknown name %s" % node.id)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.Compare):
            left = walk(node.left)
            for op, right_node in zip(node.ops, node.comparators):
                right = walk(right_node)
                if type(op) not in COMPARISONS or not COMPARISONS[type(op)](left, right):
                    return 0
                left = right
            return 1
        raise CaseError("unsupported expression %r" % value)

    return walk(ast.parse(value, mode="eval"))


def record(opcode, *fields):
    """fields: (value, high bit, low bit)."""
    word = opcode << 184
    for value, high, low in fields:
        width = high - low + 1
        if value < 0 or value >> width:
            raise CaseError("value %d does not fit [%d:%d]" % (value, high, low))
        word |= value << low
    return "%048x" % word


class Builder:
    def __init__(self, name, case):
        self.name = name
        self.case = case
        self.engine = pm.Engine(lanes=case.get("lanes", pm.LANES_DEFAULT))
        self.lines = []
        self.seed = 0x2545F491
        self.background = None
        self.bg_open = False

    # Output

    def comment(self, text):
        self.lines.append("// " + text)

    def emit(self, line):
        if self.background is not None:
            self.background.append(line)
        else:
            self.lines.append(line)

    # Access records

    def main_line_access(self):
        if self.bg_open and self.background is None:
            raise CaseError("AHB access on the main line before BG_WAIT")

    def write(self, addr, data, expect=None):
        self.main_line_access()
        error = self.engine.write(addr, data)
        if (expect == "error") != error:
            raise CaseError("write 0x%03x: model gives %s, case expects %s"
                            % (addr, "ERROR" if error else "OKAY", (expect or "okay").upper()))
        self.emit(record(WRITE, (addr, 172, 160), (data & pm.MASK32, 159, 128),
                         (int(error), 127, 127)))

    def read(self, addr, step=None, names=None):
        self.main_line_access()
        data, mask, error = self.engine.read(addr)
        self.check_read(addr, data, mask, error, step or {}, names)
        self.emit(record(READ, (addr, 172, 160), (data, 159, 128), (mask, 127, 96),
                         (int(error), 95, 95)))
        return data, mask

    def check_read(self, addr, data, mask, error, step, names):
        if (step.get("expect") == "error") != error:
            raise CaseError("read 0x%03x: model gives %s, case expects %s"
                            % (addr, "ERROR" if error else "OKAY",
                               step.get("expect", "okay").upper()))
        if "value" in step:
            value = evaluate(step["value"], names)
            want = evaluate(step["mask"], names) if "mask" in step else mask
            if not want or mask & want != want or data & want != value & want:
                raise CaseError("read 0x%03x: model gives 0x%08x under mask 0x%08x, "
                                "case expects 0x%08x" % (addr, data, mask, value))
        for wanted, polarity in (("set", 1), ("clear", 0)):
            for bit_name in step.get(wanted, []):
                bit = STATUS_BITS[bit_name]
                if not mask & bit:
                    raise CaseError("read 0x%03x: model cannot predict %s"
                                    % (addr, bit_name))
                if bool(data & bit) != bool(polarity):
                    raise CaseError("read 0x%03x: model gives %s = %d"
                                    % (addr, bit_name, int(not polarity)))

    def write_word(self, base, word, value):
        addr = base + 8 * word
        self.write(addr, value & pm.MASK32)
        self.write(addr + 4, value >> 32)

    # Steps

    def run(self, steps, names):
        for step in steps:
            if "when" in step and not evaluate(step["when"], names):
                continue
            handler = getattr(self, "op_" + step["op"], None)
            if handler is None:
                raise CaseError("unknown op %s" % step["op"])
            handler(step, names)

    def value(self, step, key, names, default=None):
        if key not in step:
            if default is None:
                raise CaseError("op %s needs %s" % (step["op"], key))
            return default
        return evaluate(step[key], names)

    def address(self, step, names):
        return evaluate(step["addr"], names)

    def frame_slot(self, step, names):
        if "at" in step:
            count = evaluate(step["at"], names)
            period = 1024 * self.engine.slots_per_frame
            count %= period
            return count // self.engine.slots_per_frame, count % self.engine.slots_per_frame
        return self.value(step, "frame", names), self.value(step, "slot", names)

    def op_comment(self, step, names):
        self.comment(step["text"])

    def op_repeat(self, step, names):
        variable = step.get("var", "i")
        for index in range(self.value(step, "count", names)):
            inner = dict(names)
            inner[variable] = index
            self.run(step["steps"], inner)

    def op_write(self, step, names):
        self.write(self.address(step, names), self.value(step, "data", names),
                   step.get("expect"))

    def op_read(self, step, names):
        self.read(self.address(step, names), step, names)

    def op_status(self, step, names):
        self.read(pm.STATUS, step, names)

    def op_results(self, step, names):
        for addr in (pm.DONE_LO, pm.DONE_HI, pm.SAT_LO, pm.SAT_HI,
                     pm.PENDING_LO, pm.PENDING_HI):
            self.read(addr)

    def op_clear_status(self, step, names):
        self.write(pm.STATUS, pm.STICKY_MASK)

    def op_check_id(self, step, names):
        self.read(pm.ID)

    def op_config(self, step, names):
        mu = self.value(step, "mu", names)
        bwp = self.value(step, "bwp_start", names, 0)
        self.write(pm.CONFIG, (bwp << 16) | mu)

    def op_clear(self, step, names):
        first = self.value(step, "first", names)
        last = self.value(step, "last", names)
        self.write(pm.CLEAR_RANGE, (last << 8) | first)
        self.write(pm.COMMAND, 2)
        self.idle(pm.clear_bound(last - first + 1) + 16)
        self.read(pm.STATUS, {"clear": ["CLEAR_BUSY"]}, names)

    def op_descriptor(self, step, names):
        index = self.value(step, "index", names)
        symbols = step.get("symbols", [0])
        if isinstance(symbols, list):
            mask = sum(1 << evaluate(s, names) for s in symbols)
        else:
            mask = evaluate(symbols, names)
        word0, word1 = pm.encode_descriptor(
            p_start=self.value(step, "p_start", names),
            n=self.value(step, "n", names),
            comb=self.value(step, "comb", names),
            k_offset=self.value(step, "k_offset", names, 0),
            symbols=mask,
            n_id=self.value(step, "n_id", names, 0),
            repetitions=self.value(step, "repetitions", names, 1),
            scale=self.value(step, "scale", names, 0),
            base_block=self.value(step, "base_block", names),
            phase0=self.value(step, "phase0", names, 0xE000),
            step_sc=self.value(step, "step_sc", names, 0),
            step_sym=self.value(step, "step_sym", names, 0))
        word0 |= self.value(step, "extra0", names, 0)
        word1 |= self.value(step, "extra1", names, 0)
        self.write_word(pm.DESC_BASE, 2 * index, word0)
        self.write_word(pm.DESC_BASE, 2 * index + 1, word1)

    def op_map(self, step, names):
        bank = self.value(step, "bank", names)
        symbols = [evaluate(s, names) for s in step["symbols"]]
        words = {}
        for symbol in symbols:
            for word in range(9):
                words[9 * symbol + word] = 0
        for entry in step.get("codes", []):
            symbol, first, last, code = (evaluate(v, names) for v in entry)
            if symbol not in symbols:
                raise CaseError("map code for symbol %d, which is not written" % symbol)
            for prb in range(first, last + 1):
                offset = prb - self.engine.bwp_start
                if not 0 <= offset < 288:
                    raise CaseError("map code for PRB %d outside the map" % prb)
                word = 9 * symbol + offset // 32
                shift = 2 * (offset % 32)
                words[word] = (words[word] & ~(3 << shift)) | (code << shift)
        for word in sorted(words):
            self.write_word(pm.MAP_BASE[bank], word, words[word])

    def op_map_code(self, step, names):
        bank = self.value(step, "bank", names)
        symbol = self.value(step, "symbol", names)
        first = self.value(step, "prb", names)
        last = self.value(step, "last", names, first)
        code = self.value(step, "code", names)
        words = {}
        for prb in range(first, last + 1):
            offset = prb - self.engine.bwp_start
            word = 9 * symbol + offset // 32
            if word not in words:
                words[word] = self.engine.maps[bank][word]
                if words[word] is None:
                    raise CaseError("map word %d of bank %d is not known" % (word, bank))
            shift = 2 * (offset % 32)
            words[word] = (words[word] & ~(3 << shift)) | (code << shift)
        for word in sorted(words):
            self.write_word(pm.MAP_BASE[bank], word, words[word])

    def op_arm(self, step, names):
        bank = self.value(step, "bank", names)
        frame, slot = self.frame_slot(step, names)
        base = pm.BANK_BASE[bank]
        self.write(base, (frame << 8) | slot)
        if "mask" in step:
            mask = sum(1 << evaluate(d, names) for d in step["mask"])
            self.write(base + 4, mask & pm.MASK32)
            self.write(base + 8, mask >> 32)
        self.write(base + 12, 1, step.get("expect"))

    def op_disarm(self, step, names):
        self.write(pm.BANK_BASE[self.value(step, "bank", names)] + 12, 0)

    def op_clear_done(self, step, names):
        mask = sum(1 << evaluate(d, names) for d in step["resources"])
        if mask & pm.MASK32:
            self.write(pm.DONE_LO, mask & pm.MASK32)
        if mask >> 32:
            self.write(pm.DONE_HI, mask >> 32)

    def op_beats(self, step, names):
        frame, slot = self.frame_slot(step, names)
        symbol = self.value(step, "symbol", names)
        prb = self.value(step, "prb", names)
        count = self.value(step, "count", names)
        spacing = self.value(step, "spacing", names, 4 // self.engine.lanes)
        if "seed" in step:
            seed = self.value(step, "seed", names)
        else:
            self.seed = (self.seed * 1103515245 + 12345) & pm.MASK32
            seed = self.seed
        if not 1 <= count <= 288:
            raise CaseError("BEATS record of %d PRBs" % count)
        if self.background is not None:
            raise CaseError("beats inside a background group")
        punctured, finished = self.engine.beats(frame, slot, symbol, prb, count,
                                                spacing, seed)
        for drain in finished:
            self.emit(record(EXPECT_DRAIN, (drain.index, 133, 128),
                             (drain.length, 127, 112), (drain.hash, 111, 80)))
        self.emit(record(BEATS, (frame, 177, 168), (slot, 167, 160),
                         (symbol, 159, 156), (prb, 155, 144), (count, 143, 135),
                         (spacing, 134, 128), (seed, 127, 96)))
        self.emit(record(EXPECT_PUNCTURE, (len(punctured), 143, 128),
                         (pm.index_hash(punctured), 127, 96)))
        expected = step.get("punctured")
        if expected is not None and evaluate(expected, names) != len(punctured):
            raise CaseError("beats %d.%d.%d: model punctures %d beats, case expects %s"
                            % (frame, slot, symbol, len(punctured), expected))
        for drain in finished:
            self.comment("resource %d completes, %d words" % (drain.index, drain.length))

    def idle(self, cycles):
        self.engine.idle(cycles)
        self.emit(record(IDLE, (cycles, 159, 128)))

    def op_idle(self, step, names):
        self.idle(self.value(step, "cycles", names))

    def op_wait_drained(self, step, names):
        resources = step.get("resources")
        if resources is None:
            indices = sorted(self.engine.drains)
        else:
            indices = [evaluate(d, names) for d in resources]
        timeout = self.value(step, "timeout", names, DEFAULT_TIMEOUT)
        for index in indices:
            self.engine.wait_drained(index, timeout)
            self.emit(record(WAIT_DRAINED, (index, 133, 128), (timeout, 127, 96)))
        self.idle(32)

    def op_poll_done(self, step, names):
        index = self.value(step, "resource", names)
        timeout = self.value(step, "timeout", names, DEFAULT_TIMEOUT)
        self.engine.wait_drained(index, timeout)
        self.emit(record(POLL_DONE, (index, 133, 128), (timeout, 127, 96)))
        self.idle(32)

    def op_background(self, step, names):
        if self.background is not None:
            raise CaseError("nested background group")
        saved = self.engine.lo, self.engine.hi
        self.background = []
        self.run(step["steps"], names)
        group = self.background
        self.background = None
        for line in group:
            if int(line[:2], 16) not in (WRITE, READ):
                raise CaseError("only WRITE and READ may run in the background")
        self.bg_end = self.engine.lo, self.engine.hi
        self.engine.lo, self.engine.hi = saved
        self.emit(record(BACKGROUND, (len(group), 135, 128)))
        self.lines.extend(group)
        self.bg_open = True

    def op_bg_wait(self, step, names):
        timeout = self.value(step, "timeout", names, DEFAULT_TIMEOUT)
        self.engine.lo = max(self.engine.lo, self.bg_end[0])
        self.engine.hi = max(self.engine.hi, self.bg_end[1])
        self.emit(record(BG_WAIT, (timeout, 127, 96)))
        self.bg_open = False

    def op_bist_start(self, step, names):
        self.write(pm.COMMAND, 1)

    def op_bist_pin(self, step, names):
        cycles = self.value(step, "cycles", names, 4)
        self.engine.bist_pin(cycles)
        self.emit(record(BIST_PIN, (cycles, 143, 128)))

    def op_bist_pins(self, step, names):
        timeout = self.value(step, "timeout", names, 20000)
        self.engine.settle()
        if self.engine.bist is not None:
            start = self.engine.bist
            self.engine.lo = max(self.engine.lo, start[0] + pm.BIST_CYCLES)
            self.engine.hi = max(self.engine.hi, start[3] + pm.BIST_CYCLES + 64)
            self.engine.finish_bist()
        fail = int(any(r & 1 for r in self.engine.bist_results))
        self.emit(record(BIST_PINS, (fail, 128, 128), (timeout, 127, 96)))

    def op_core_reset(self, step, names):
        cycles = self.value(step, "cycles", names, 4)
        self.engine.core_reset(cycles)
        self.emit(record(CORE_RESET, (cycles, 143, 128)))

    def op_ahb_reset(self, step, names):
        cycles = self.value(step, "cycles", names, 2)
        self.engine.ahb_reset(cycles)
        self.emit(record(AHB_RESET, (cycles, 143, 128)))

    # Whole case

    def build(self):
        self.comment("generated by model/gen_vectors.py from tests/cases/%s.json"
                     % self.name)
        self.comment(self.case["title"])
        self.read(pm.ID)
        self.run(self.case["steps"], {})
        if self.bg_open:
            raise CaseError("background group left open")
        if self.engine.drains:
            self.op_wait_drained({"op": "wait_drained"}, {})
        self.read(pm.STATUS)
        self.lines.append(record(END))
        return "\n".join(self.lines) + "\n"


def generate(path):
    name = os.path.splitext(os.path.basename(path))[0]
    with open(path) as handle:
        case = json.load(handle)
    try:
        text = Builder(name, case).build()
    except (CaseError, pm.ModelError) as error:
        raise SystemExit("%s: %s" % (path, error))
    target = os.path.splitext(path)[0] + ".vec"
    with open(target, "w") as handle:
        handle.write(text)
    return target, text.count("\n")


def main(argv):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, "tests", "cases")
    paths = argv[1:] or sorted(os.path.join(folder, f) for f in os.listdir(folder)
                               if f.endswith(".json"))
    if not paths:
        raise SystemExit("no cases in %s" % folder)
    for path in paths:
        target, lines = generate(path)
        print("%s: %d records" % (os.path.relpath(target, root), lines))


if __name__ == "__main__":
    main(sys.argv)
