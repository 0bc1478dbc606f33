#!/usr/bin/env python3
"""Register lemmas for a flattened comparison top, written back as RTLIL."""

import collections
import fnmatch
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
OUTPUT_PORTS = {"Y", "Q", "X", "CO", "DATA"}
SINK_TYPES = FLOP_TYPES | {"$check", "$assert", "$assume", "$memwr_v2"}


class Cell:
    def __init__(self, kind, name, head, body):
        self.kind = kind
        self.name = name
        self.head = head
        self.parameters = dict(re.findall(r"^    parameter \\(\S+) (.+)$", body, re.M))
        self.connects = dict(re.findall(r"^    connect \\(\S+) (.*)$", body, re.M))
        self.body = body

    def text(self):
        body = re.sub(r"^    connect \\(\S+) (.*)$",
                      lambda match: f"    connect \\{match.group(1)} {self.connects[match.group(1)]}",
                      self.body, flags=re.M)
        return f"{self.head}{body}  end\n"


def wires_in(signal):
    return set(re.findall(r"(\\\S+|\$\S+)", signal))


# Table lines, first match wins:
#   PATTERN from N                     equal from cycle N on (reset is cycle 0)
#   PATTERN loaded                     equal in the cycle after each load of the gated register
#   PATTERN loaded from N              the same, for loads from cycle N - 1 on
#   PATTERN loaded with [!]REGISTER..  the same, for loads while these registers are set (or clear)
#   PATTERN never                      no lemma
def read_table(path):
    rules = []
    with open(path) as table:
        for line in table:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) == 3 and fields[1] == "from" and fields[2].isdigit() and int(fields[2]) > 0:
                rules.append([fields[0], int(fields[2]), 0])
            elif len(fields) == 2 and fields[1] in ("loaded", "never"):
                rules.append([fields[0], (fields[1], 1), 0])
            elif len(fields) == 4 and fields[1:3] == ["loaded", "from"] and fields[3].isdigit() and int(fields[3]) > 0:
                rules.append([fields[0], ("loaded", int(fields[3])), 0])
            elif len(fields) >= 4 and fields[1:3] == ["loaded", "with"]:
                rules.append([fields[0], ("loaded", tuple(fields[3:])), 0])
            else:
                sys.exit(f"{path}: cannot read {line.strip()}")
    return rules


def main():
    design_path, table_path, out_path = sys.argv[1:4]
    text = open(design_path).read()
    rules = read_table(table_path)

    # One module after flattening: split off its cells, keep the rest as it is
    start = text.index("\nmodule ") + 1
    end = text.index("\nend\n", start) + 1
    module = text[start:end]
    cell_pattern = re.compile(r"((?:^  attribute [^\n]*\n)*^  cell (\S+) (\S+)\n)(.*?)^  end\n", re.S | re.M)
    cells = []
    for match in cell_pattern.finditer(module):
        cells.append(Cell(match.group(2), match.group(3), match.group(1), match.group(4)))
    rest = cell_pattern.sub("", module)
    rest_lines = rest.rstrip("\n").split("\n")
    header, footer = rest_lines[:-1], rest_lines[-1:]
    connects = re.findall(r"^  connect (\S+(?: \[[0-9:]+\])?|\{[^}]*\}) (.*)$", rest, re.M)

    flops = {}
    register_names = {}
    for cell in cells:
        if cell.kind in FLOP_TYPES:
            q = cell.connects.get("Q", "")
            if q.startswith("\\"):
                flops[q[1:]] = cell
                register_names[id(cell)] = q

    # Readers of every wire, through cells and module connections
    readers = collections.defaultdict(list)
    for cell in cells:
        for port, signal in cell.connects.items():
            if port not in OUTPUT_PORTS:
                for wire in wires_in(signal):
                    readers[wire].append((cell, port))
    forwards = collections.defaultdict(set)
    for left, right in connects:
        for wire in wires_in(right):
            forwards[wire] |= wires_in(left)

    widths = {name: int(width or 1) for width, name in
              re.findall(r"^  wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(\S+)$", rest, re.M)}

    def width_of(signal):
        total = 0
        for token in re.findall(r"(\\\S+|\$\S+)(?: \[(\d+)(?::(\d+))?\])?|(\d+)'[01xz]*", signal):
            name, high, low, constant = token
            if constant:
                total += int(constant)
            elif high and low:
                total += int(high) - int(low) + 1
            elif high:
                total += 1
            else:
                total += widths[name]
        return total

    # Every flop, check or memory write that the wire reaches through logic, with the mux selects
    # that pass it on the way. A path condition is a set of (select, value) pairs, and a wire keeps
    # a few of them before it gives up and counts as read in every cycle.
    def sinks_of(wire):
        always = frozenset()
        conditions = collections.defaultdict(set)
        conditions[wire] = {always}
        found = {}
        queue = [wire]

        def reach(target, new_conditions):
            known = conditions[target]
            merged = known | new_conditions
            if always in merged or len(merged) > 8:
                merged = {always}
            if merged != known:
                conditions[target] = merged
                queue.append(target)

        while queue:
            current = queue.pop()
            present = conditions[current]
            for following in forwards[current]:
                reach(following, present)
            for cell, port in readers[current]:
                if cell.kind in SINK_TYPES:
                    entry = found.setdefault(id(cell), (cell, {}))
                    entry[1].setdefault(port, set()).update(present)
                    continue
                literal = None
                other = {"A": "B", "B": "A"}.get(port)
                if cell.kind in ("$mux", "$pmux") and other:
                    literal = (cell.connects["S"], 0 if port == "A" else 1)
                elif cell.kind in ("$logic_and", "$logic_or") and other:
                    literal = (cell.connects[other], 1 if cell.kind == "$logic_and" else 0)
                elif (cell.kind in ("$and", "$or") and other
                      and width_of(cell.connects["A"]) == 1 and width_of(cell.connects["B"]) == 1):
                    literal = (cell.connects[other], 1 if cell.kind == "$and" else 0)
                passed = present
                if literal is not None:
                    passed = {condition | {literal} for condition in present}
                for out_port in OUTPUT_PORTS & set(cell.connects):
                    for target in wires_in(cell.connects[out_port]):
                        reach(target, passed)
        return found.values()

    wires = []
    added = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"\\{prefix}_{counter[0]}"

    def gate(kind, a, b=None, width=1):
        y = fresh("lemma_net")
        wires.append(f"  wire {y}\n")
        ports = f"    connect \\A {a}\n" + (f"    connect \\B {b}\n" if b is not None else "")
        parameters = f"    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width if kind != '$and' else 1}\n"
        if b is not None:
            parameters += f"    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH {width}\n"
        added.append(f"  cell {kind} {fresh('lemma_cell')}\n{parameters}    parameter \\Y_WIDTH 1\n{ports}"
                     f"    connect \\Y {y}\n  end\n")
        return y

    def check(a, enable, label):
        added.append(f"  attribute \\src \"{label}\"\n  cell $assert {fresh('lemma_assert')}\n"
                     f"    connect \\A {a}\n    connect \\EN {enable}\n  end\n")

    def past(signal):
        q = fresh("lemma_past")
        wires.append(f"  attribute \\init 1'0\n  wire {q}\n")
        added.append(f"  cell $dff {fresh('lemma_cell')}\n"
                     f"    parameter \\CLK_POLARITY 1\n    parameter \\WIDTH 1\n    connect \\CLK \\clk\n"
                     f"    connect \\D {signal}\n    connect \\Q {q}\n  end\n")
        return q

    def enable_of(cell):
        enable = cell.connects.get("EN")
        if enable is None:
            return None
        if cell.parameters.get("EN_POLARITY", "1").strip() != "1":
            enable = gate("$not", enable)
        return enable

    after_reset = gate("$not", "\\first")
    guards = {1: after_reset}

    def from_cycle(cycle):
        if cycle not in guards:
            guards[cycle] = gate("$and", after_reset, past(from_cycle(cycle - 1)))
        return guards[cycle]

    # Lemmas, and the second design's registers replaced by the first's in every reader
    substituted = []
    claims = {}
    skipped = []
    count = 0
    for name in sorted(flops):
        if not name.startswith("u_new."):
            continue
        register = name[len("u_new."):]
        old = flops.get("u_old." + register)
        new = flops[name]
        width = int(new.parameters["WIDTH"])
        if old is None or int(old.parameters["WIDTH"]) != width:
            skipped.append(register)
            continue
        kind = None
        for rule in rules:
            if fnmatch.fnmatchcase(register.split(" ")[0], rule[0]):
                rule[2] += 1
                kind = rule[1]
                break
        if kind is None:
            sys.exit(f"{table_path}: no guard for register {register}")
        first_cycle = 1
        condition = None
        if isinstance(kind, tuple):
            kind, first_cycle = kind
            if isinstance(first_cycle, tuple):
                condition, first_cycle = first_cycle, 1
        if kind == "never":
            continue
        enable = enable_of(new)
        if kind == "loaded" and enable is None:
            sys.exit(f"{table_path}: {register} has no enable in the second design, so it has no load")

        count += 1
        old_signal = "\\u_old." + register
        new_signal = "\\u_new." + register
        actual = fresh("lemma_register")
        wires.append(f"  wire width {width} {actual}\n")
        new.connects["Q"] = actual
        if isinstance(kind, int):
            guard = from_cycle(kind)
        else:
            claim = from_cycle(first_cycle - 1) if first_cycle > 1 else "1'1"
            for term in condition or ():
                condition_wire = "\\u_new." + term.lstrip("!")
                if condition_wire[1:] not in flops:
                    sys.exit(f"{table_path}: {register} is loaded with {term}, which is no register")
                if term.startswith("!"):
                    condition_wire = gate("$not", condition_wire)
                claim = gate("$and", claim, condition_wire)
            guard = gate("$and", after_reset, past(gate("$and", enable, claim)))
            claims[id(new)] = claim
        label = f"from cycle {kind}" if isinstance(kind, int) else f"{kind} {' '.join(condition or ()) or first_cycle}"
        check(gate("$eq", old_signal, actual, width), guard, f"lemma {label} {register}")

        # A register that is equal from a given cycle on is read through a mux on that cycle. A loaded
        # register is replaced outright, and every reader must use it only in a cycle when the lemma
        # holds, which is checked below. The first cycle in which a lemma breaks still shows, since
        # its check compares the register's own output.
        if isinstance(kind, int):
            y = fresh("lemma_net")
            wires.append(f"  wire width {width} {y}\n")
            added.append(f"  cell $mux {fresh('lemma_cell')}\n"
                         f"    parameter \\WIDTH {width}\n    connect \\A {actual}\n    connect \\B {old_signal}\n"
                         f"    connect \\S {guard}\n    connect \\Y {y}\n  end\n")
            added.append(f"  connect {new_signal} {y}\n")
        else:
            added.append(f"  connect {new_signal} {old_signal}\n")
            substituted.append((register, new_signal.lstrip("\\"), guard))

    def literal_net(select, value):
        width = width_of(select)
        net = select
        if width != 1:
            net = fresh("lemma_net")
            wires.append(f"  wire {net}\n")
            added.append(f"  cell $reduce_or {fresh('lemma_cell')}\n    parameter \\A_SIGNED 0\n"
                         f"    parameter \\A_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                         f"    connect \\A {select}\n    connect \\Y {net}\n  end\n")
        return net if value else gate("$not", net)

    def condition_net(condition_set):
        terms = []
        for condition in condition_set:
            term = "1'1"
            for select, value in sorted(condition):
                term = gate("$and", term, literal_net(select, value))
            terms.append(term)
        result = terms[0]
        for term in terms[1:]:
            result = gate("$or", result, term)
        return result

    for register, wire, guard in substituted:
        for cell, ports in sinks_of("\\" + wire):
            for port, condition_set in ports.items():
                if cell.kind in FLOP_TYPES:
                    sink_enable = enable_of(cell) if port == "D" else None
                    if port == "D" and "SRST" in cell.connects:
                        reset = cell.connects["SRST"]
                        if cell.parameters.get("SRST_POLARITY", "1").strip() == "1":
                            reset = gate("$not", reset)
                        sink_enable = reset if sink_enable is None else gate("$and", sink_enable, reset)
                    sink = register_names.get(id(cell), cell.name)
                else:
                    sink_enable = cell.connects.get("EN") if port != "EN" else None
                    sink = cell.name
                use = condition_net(condition_set)
                if sink_enable is not None:
                    use = gate("$and", sink_enable, use)

                # A loaded register is compared only after a load that its claim covers, and its readers
                # see the first design's register in its place, so a load outside the claim is free.
                if id(cell) in claims:
                    use = gate("$and", use, claims[id(cell)])
                check(guard, use, f"use of {register} by {sink} port {port}")

    for pattern, kind, matched in rules:
        if matched == 0:
            sys.exit(f"{table_path}: pattern {pattern} ({kind}) matches no register")

    # RTLIL wants every wire declared ahead of the cells that use it
    body = ("\n".join(header) + "\n" + "".join(wires) + "".join(cell.text() for cell in cells)
            + "".join(added) + "\n".join(footer) + "\n")
    with open(out_path, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"{count} lemmas, {len(substituted)} registers replaced in their readers")
    print(f"registers only in one design or of another width: {' '.join(skipped) or 'none'}")


if __name__ == "__main__":
    main()
