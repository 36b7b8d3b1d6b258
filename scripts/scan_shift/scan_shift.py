#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Chain table, clock gate models and shift check
# ------------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import re
import sys

# ==============================================================================
# Liberty
# ==============================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_group(body):
    """Return the attribute text of a group and its subgroups."""
    own = []
    subgroups = []
    depth = 0
    start = 0
    for brace in re.finditer(r"[{}]", body):
        if brace.group() == "{":
            if depth == 0:
                piece = body[start:brace.start()]
                head = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", piece)
                own.append(piece[:head.start()] if head else piece)
                header = head.groups() if head else ("", "")
                inner = brace.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                subgroups.append((header[0], header[1].strip().strip('"'), body[inner:brace.start()]))
                start = brace.end()
    own.append(body[start:])
    return "".join(own), subgroups


def attributes(text):
    found = {}
    for name, value in re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;", text):
        found[name] = value.strip('"').strip()
    return found


def read_cells(paths, wanted):
    """Pins, flip-flop and clock gate attributes of the wanted cells."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for header in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in re.compile(r"[{}]").finditer(text, header.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            own, subgroups = split_group(text[header.end():brace.start()])
            cell = {"attributes": attributes(own), "pins": {}, "ff": None}
            for kind, argument, body in subgroups:
                if kind == "pin":
                    cell["pins"][argument] = attributes(split_group(body)[0])
                elif kind == "ff":
                    state = [item.strip() for item in argument.split(",")]
                    cell["ff"] = (state, attributes(split_group(body)[0]))
            cells[name] = cell
    return cells


# Boolean functions: ! and postfix ' invert, * & and a space are AND, ^ is
# XOR, + and | are OR
def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens: {expression}")
    return result


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def repeater_inverts(cell, name):
    outputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"]
    inputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "input"]
    if len(outputs) != 1 or len(inputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        raise ValueError(f"{name} is no buffer or inverter")
    function = cell["pins"][outputs[0]]["function"]
    low, high = (evaluate(function, {inputs[0]: value}) for value in (False, True))
    if low == high:
        raise ValueError(f"{name} output does not follow its input: {function}")
    return high is False


def flop_inverts(cell, name, scan_in, scan_out, scan_enable):
    """Polarity from the scan input to the scan output with scan enable high."""
    if cell["ff"] is None:
        raise ValueError(f"{name} has no ff group")
    state, ff = cell["ff"]
    next_state = ff["next_state"]
    others = sorted(names_in(next_state) - {scan_in, scan_enable})
    captured = {}
    for bit in (False, True):
        results = set()
        for combination in itertools.product((False, True), repeat=len(others)):
            values = dict(zip(others, combination))
            values.update({scan_in: bit, scan_enable: True})
            results.add(evaluate(next_state, values))
        if len(results) != 1:
            raise ValueError(f"{name} next state depends on more than {scan_in} in shift")
        captured[bit] = results.pop()
    function = cell["pins"][scan_out]["function"]
    seen = {}
    for bit in (False, True):
        values = {state[0]: captured[bit]}
        if len(state) > 1:
            values[state[1]] = not captured[bit]
        seen[bit] = evaluate(function, values)
    if seen[False] == seen[True]:
        raise ValueError(f"{name} scan output does not follow {scan_in}")
    return seen[True] is False


# ==============================================================================
# Chain table
# ==============================================================================


def read_trace(path):
    flops = chained = None
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "flops":
                flops = int(fields[1])
            elif kind == "chained":
                chained = int(fields[1])
            elif kind == "chain":
                chains.append({"index": int(fields[1]), "members": 0, "ends": [], "issues": []})
            elif kind == "members":
                chains[-1]["members"] = int(fields[1])
            elif kind == "issue":
                chains[-1]["issues"].append(fields[1])
            elif kind == "end":
                chains[-1]["ends"].append({"port": fields[1], "hops": []})
            elif kind == "hop":
                chains[-1]["ends"][-1]["hops"].append(fields[1:])
    return flops, chained, chains


def clock_gate_model(name, cell):
    pins = {}
    for pin, attrs in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if attrs.get(f"clock_gate_{role}_pin", "").lower() == "true":
                pins[role] = pin
    style = cell["attributes"].get("clock_gating_integrated_cell", "")
    if sorted(pins) != ["clock", "enable", "out", "test"] or not style.startswith("latch_posedge"):
        raise ValueError(f"{name}: no model for clock gate style '{style}' with pins {pins}")
    latched = f"{pins['enable']} | {pins['test']}" if style.endswith("precontrol") else pins["enable"]
    opened = "enable_latched" if style.endswith("precontrol") else f"enable_latched | {pins['test']}"
    return f"""
module {name} ({pins['clock']}, {pins['enable']}, {pins['test']}, {pins['out']});
  input  {pins['clock']};
  input  {pins['enable']};
  input  {pins['test']};
  output {pins['out']};
  reg    enable_latched;

  always @*
    if (!{pins['clock']})
      enable_latched = {latched};

  assign {pins['out']} = {pins['clock']} & ({opened});
endmodule
"""


def prepare(arguments):
    flops, chained, chains = read_trace(arguments.trace)
    with open(arguments.masters) as handle:
        used = {line.strip() for line in handle if line.strip()}
    with open(arguments.models) as handle:
        modelled = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", handle.read(), re.M))

    wanted = set(used)
    for chain in chains:
        for end in chain["ends"]:
            wanted.update(hop[2] for hop in end["hops"])
    cells = read_cells(arguments.liberty, wanted)

    # Clock gates that read_liberty leaves out
    problems = []
    with open(arguments.clock_gates, "w") as handle:
        handle.write("// Generated by scan_shift.py from the Liberty clock gate attributes\n")
        for name in sorted(used - modelled):
            if name in cells and "clock_gating_integrated_cell" in cells[name]["attributes"]:
                handle.write(clock_gate_model(name, cells[name]))
            else:
                problems.append(f"no simulation model for {name}")

    for chain in chains:
        for end in chain["ends"]:
            inversions = 0
            for kind, _, master in end["hops"]:
                if master not in cells:
                    raise ValueError(f"{master} is in no Liberty file")
                if kind == "flop":
                    inverts = flop_inverts(cells[master], master, arguments.scan_in_pin,
                                           arguments.scan_out_pin, arguments.scan_enable_pin)
                else:
                    inverts = repeater_inverts(cells[master], master)
                inversions += inverts
            end["flops"] = sum(hop[0] == "flop" for hop in end["hops"])
            end["inversions"] = inversions
            end["repeaters"] = len(end["hops"]) - end["flops"]
            del end["hops"]

    table = {"flops": flops, "chained": chained, "chains": chains, "problems": problems}
    with open(arguments.table, "w") as handle:
        json.dump(table, handle, indent=1)
    for problem in problems:
        print(f"scan_shift: {problem}", file=sys.stderr)
    return 1 if problems else 0


# ==============================================================================
# Check
# ==============================================================================


def read_simulation(path, count):
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                finished = True
                continue
            if len(fields) != 3:
                continue
            for field, record in ((fields[1], inputs), (fields[2], outputs)):
                bits = field[::-1]
                for chain in range(count):
                    record[chain].append(bits[chain] if chain < len(bits) else "x")
    return inputs, outputs, finished


def matching_delay(sent, received, limit):
    """Smallest delay and inversion under which the output repeats the input."""
    for delay in range(0, limit + 1):
        for inverted in (False, True):
            compared = range(delay, len(received))
            if len(compared) > 0 and all(
                    received[cycle] in "01"
                    and (received[cycle] != sent[cycle - delay]) == inverted for cycle in compared):
                return delay, inverted
    return None


def check(arguments):
    with open(arguments.table) as handle:
        table = json.load(handle)
    chains = table["chains"]
    inputs, outputs, finished = read_simulation(arguments.simulation, len(chains))
    cycles = len(outputs[0]) if chains else 0
    longest = max((chain["members"] for chain in chains), default=0)
    failures = 0

    for chain in chains:
        index = chain["index"]
        length = chain["members"]
        reasons = list(chain["issues"])
        own_end = [end for end in chain["ends"] if end["port"] == f"scan_out[{index}]"]
        reasons += [f"reaches {end['port']}" for end in chain["ends"] if end not in own_end]
        inversions = own_end[0]["inversions"] if own_end else 0
        if not own_end:
            reasons.append(f"scan_out[{index}] is not reached")
        if length == 0:
            reasons.append("holds no flop")

        sent, received = inputs[index], outputs[index]
        compared = range(length, cycles)
        if len(compared) <= max(length, 32):
            reasons.append(f"only {len(compared)} cycles compared")
        inverted = inversions % 2 == 1
        wrong = [cycle for cycle in compared
                 if received[cycle] not in "01" or (received[cycle] != sent[cycle - length]) != inverted]
        if wrong:
            found = matching_delay(sent, received, 2 * longest)
            seen = "no delay" if found is None else \
                f"a delay of {found[0]}{', inverted' if found[1] else ''}"
            reasons.append(f"{len(wrong)} of {len(compared)} bits wrong from cycle {wrong[0]}, "
                           f"scan_out matches {seen}")

        verdict = "FAIL" if reasons else "PASS"
        failures += bool(reasons)
        print(f"{verdict} chain {index}: {length} flops, {inversions} inversions to scan_out "
              f"({'inverting' if inverted else 'non-inverting'}), {len(compared)} bits compared"
              + (f": {'; '.join(reasons)}" if reasons else ""))

    overall = []
    if not finished:
        overall.append("simulation did not finish")
    if len(chains) != arguments.chains:
        overall.append(f"{len(chains)} scan inputs, {arguments.chains} expected")
    if table["chained"] != table["flops"]:
        overall.append(f"{table['flops'] - table['chained']} of {table['flops']} scan flops are on no chain")
    overall += table["problems"]
    verdict = "FAIL" if failures or overall else "PASS"
    print(f"SCAN SHIFT {verdict} {arguments.level}: {len(chains)} chains, "
          f"{table['chained']} of {table['flops']} scan flops, {cycles} cycles"
          + (f": {'; '.join(overall)}" if overall else ""))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    table = steps.add_parser("prepare")
    table.add_argument("--trace", required=True)
    table.add_argument("--masters", required=True)
    table.add_argument("--models", required=True)
    table.add_argument("--clock-gates", required=True)
    table.add_argument("--table", required=True)
    table.add_argument("--scan-in-pin", required=True)
    table.add_argument("--scan-out-pin", required=True)
    table.add_argument("--scan-enable-pin", required=True)
    table.add_argument("liberty", nargs="+")

    result = steps.add_parser("check")
    result.add_argument("--table", required=True)
    result.add_argument("--simulation", required=True)
    result.add_argument("--chains", type=int, required=True)
    result.add_argument("--level", required=True)

    arguments = parser.parse_args()
    return prepare(arguments) if arguments.step == "prepare" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
