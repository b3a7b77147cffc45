import argparse
import os
import re
import shutil
import sys

PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"\\]+|[ \t\r]+|(.)', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Reader:
    def __init__(self, text):
        self.items = []
        line = 1
        for match in TOKEN.finditer(text):
            token = match.group(0)
            if match.group(1) is not None:
                raise Unreadable(f"line {line}: unexpected {token!r}")
            if token == "\n" or not (token.startswith("/*") or token.startswith("\\") or token.isspace()):
                self.items.append((token, line))
            line += token.count("\n")
        self.position = 0

    def next(self, newlines=False):
        while self.position < len(self.items):
            token, line = self.items[self.position]
            self.position += 1
            if token != "\n" or newlines:
                return token, line
        return None, None

    def back(self):
        self.position -= 1

    def body(self, group, closed):
        while True:
            token, line = self.next()
            if token is None:
                if closed:
                    raise Unreadable(f"the file ends inside {group.kind} {group.name}")
                return
            if token == "}":
                if not closed:
                    raise Unreadable(f"line {line}: closing brace outside every group")
                return
            if not re.fullmatch(r"\w+", token):
                raise Unreadable(f"line {line}: expected a name, found {token!r}")
            self.statement(group, token, line)

    def statement(self, group, name, line):
        token, _ = self.next()
        if token == ":":
            words = []
            while True:
                token, _ = self.next(newlines=True)
                if token in (None, ";", "\n"):
                    break
                if token in ("}", "{", "(", ")", ":", ","):
                    self.back()
                    break
                words.append(token.strip('"'))
            if not words:
                raise Unreadable(f"line {line}: {name} has no value")
            if name in group.simple:
                raise Unreadable(f"line {line}: second {name} in {group.kind} {group.name}")
            group.simple[name] = " ".join(words)
            return
        if token != "(":
            raise Unreadable(f"line {line}: expected ':' or '(' after {name}")
        arguments = []
        words = []
        while True:
            token, _ = self.next()
            if token is None or token in ("{", "}", "(", ";", ":"):
                raise Unreadable(f"line {line}: unclosed arguments of {name}")
            if token in (",", ")"):
                if words:
                    arguments.append(" ".join(words))
                words = []
                if token == ")":
                    break
                continue
            words.append(token.strip('"'))
        token, _ = self.next()
        if token == "{":
            child = Group(name, arguments, line)
            group.groups.append(child)
            self.body(child, True)
            return
        if token is not None and token != ";":
            self.back()
        group.complex.append((name, arguments))


def read_liberty(path):
    with open(path) as text:
        reader = Reader(text.read())
    top = Group(None, [], 0)
    reader.body(top, False)
    if [group.kind for group in top.groups] != ["library"] or top.simple or top.complex:
        raise Unreadable(f"expected exactly one library group, found {[group.kind for group in top.groups]}")
    return top.groups[0]


def read_lef_supplies(path):
    macros = []
    uses = {}
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macros.append(words[1])
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
                uses[pin] = "SIGNAL"
            elif pin and words[:1] == ["USE"]:
                uses[pin] = words[1].rstrip(";")
            elif pin and words == ["END", pin]:
                pin = None
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, expected 1")
    supplies = {name: use for name, use in uses.items() if use in PG_TYPES}
    if sorted(set(supplies.values())) != ["GROUND", "POWER"]:
        raise Unreadable(f"{path} needs a USE POWER and a USE GROUND pin, has {sorted(supplies.items())}")
    return macros[0], supplies


def check(lib_path, macro, supplies):
    label = os.path.basename(lib_path)
    results = []

    def report(good, name, detail):
        results.append((good, f"{label} {name}", detail))

    try:
        library = read_liberty(lib_path)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        report(False, "parse", f"cannot read {error}")
        return results
    cells = [cell for cell in library.children("cell") if cell.name == macro]
    if len(cells) != 1:
        report(False, "parse", f"library {library.name} has {len(cells)} cells named {macro}, expected 1")
        return results
    cell = cells[0]
    buses = cell.children("bus")
    signals = [(pin, None) for pin in cell.children("pin")] + [(pin, bus) for bus in buses for pin in bus.children("pin")]
    report(True, "parse", f"library {library.name}, cell {macro}, {len(signals)} pins, {len(buses)} buses, "
           f"{len(cell.children('pg_pin'))} pg_pins")

    # voltage map
    voltages = {}
    for name, arguments in library.complex:
        if name == "voltage_map" and len(arguments) == 2:
            voltages[arguments[0]] = arguments[1]
    faults = []
    try:
        nominal = float(library.simple.get("nom_voltage", ""))
    except ValueError:
        nominal = None
    for supply, use in sorted(supplies.items()):
        if supply not in voltages:
            faults.append(f"{supply} has no entry")
            continue
        try:
            voltage = float(voltages[supply])
        except ValueError:
            faults.append(f"{supply} at {voltages[supply]}")
            continue
        if use == "GROUND" and voltage != 0:
            faults.append(f"ground {supply} at {voltage} V")
        elif use == "POWER" and voltage != nominal:
            faults.append(f"power {supply} at {voltage} V, nom_voltage {library.simple.get('nom_voltage')}")
    report(not faults, "voltage_map", ", ".join(faults) if faults else
           ", ".join(f"{supply} {voltages[supply]} V" for supply in sorted(supplies)))

    # supplies as pg_pin
    pg_pins = {pin.name: pin for pin in cell.children("pg_pin")}
    faults = []
    for supply, use in sorted(supplies.items()):
        pin = pg_pins.get(supply)
        if pin is None:
            faults.append(f"{supply} is no pg_pin")
            continue
        pg_type = pin.simple.get("pg_type")
        if pg_type != PG_TYPES[use]:
            faults.append(f"{supply} is USE {use} in the LEF but pg_type {pg_type}")
        if pin.simple.get("voltage_name") not in voltages:
            faults.append(f"{supply} has voltage_name {pin.simple.get('voltage_name')}, which no voltage_map names")
    faults += [f"{name} is no supply pin of the LEF" for name in sorted(pg_pins) if name not in supplies]
    report(not faults, "pg_pins", "; ".join(faults) if faults else
           ", ".join(f"{name} {pin.simple['pg_type']}" for name, pin in sorted(pg_pins.items())))

    # no supply among the signal pins
    plain = [group.name for group in [pin for pin, _ in signals] + buses if group.name in supplies]
    report(not plain, "plain pins", f"supply {' and '.join(plain)} given as plain pin" if plain
           else f"no pin or bus carries one of {', '.join(sorted(supplies))}")

    # related supplies, inherited from the bus where the pin has none
    powers = {name for name, pin in pg_pins.items() if pin.simple.get("pg_type") == "primary_power" and supplies.get(name) == "POWER"}
    grounds = {name for name, pin in pg_pins.items() if pin.simple.get("pg_type") == "primary_ground" and supplies.get(name) == "GROUND"}
    signals = [(pin, bus) for pin, bus in signals if pin.name not in supplies]
    unrelated = []
    for pin, bus in signals:
        inherited = bus.simple if bus is not None else {}
        power = pin.simple.get("related_power_pin", inherited.get("related_power_pin"))
        ground = pin.simple.get("related_ground_pin", inherited.get("related_ground_pin"))
        if power not in powers or ground not in grounds:
            unrelated.append(f"{pin.name} ({power}, {ground})")
    report(not unrelated, "related supplies", f"{len(unrelated)} of {len(signals)} signal pins without a related power "
           f"and ground pg_pin" + (f": {', '.join(unrelated[:3])}" if unrelated else ""))
    return results


def damage(lib_path, work_dir, supplies):
    """Damaged copies of a view, each with the check that must fail."""
    with open(lib_path) as text:
        view = text.read()
    os.makedirs(work_dir, exist_ok=True)
    power = min(name for name, use in supplies.items() if use == "POWER")
    ground = min(name for name, use in supplies.items() if use == "GROUND")
    cases = []

    def write(name, pattern, replacement, target):
        damaged, count = re.subn(pattern, replacement, view, count=1, flags=re.M)
        if count != 1:
            raise Unreadable(f"{lib_path} has no {pattern} to damage for {name}")
        path = os.path.join(work_dir, f"{name}.lib")
        with open(path, "w") as text:
            text.write(damaged)
        cases.append((name, path, target))

    write("ground_as_power", r"pg_type\s*:\s*primary_ground", "pg_type : primary_power", "pg_pins")
    write("ground_unmapped", rf'^\s*voltage_map\s*\(\s*"?{re.escape(ground)}"?\s*,.*\n', "", "voltage_map")
    write("power_as_signal", rf'pg_pin\s*\(\s*"?{re.escape(power)}"?\s*\)', f'pin("{power}")', "plain pins")
    write("pin_unrelated", r"^\s*related_power_pin\s*:.*\n", "", "related supplies")
    write("unread_line", r"^(\s*pg_pin\b)", r"  #\n\1", "parse")
    cases.append(("lib_missing", os.path.join(work_dir, "missing.lib"), "parse"))
    return cases


def main():
    parser = argparse.ArgumentParser(description="hold the block's Liberty views to the supply pins of its LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--raw", action="append", default=[], help="write_timing_model output, which must fail")
    parser.add_argument("--selftest", action="store_true", help="also check the raw output and damaged copies, each of which must fail")
    parser.add_argument("--work", default="build/checks/liberty")
    args = parser.parse_args()

    try:
        macro, supplies = read_lef_supplies(args.lef)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL lef: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS lef: macro {macro}, supplies {', '.join(f'{name} {use}' for name, use in sorted(supplies.items()))}")

    results = [result for path in args.lib for result in check(path, macro, supplies)]
    for good, name, detail in results:
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    failed = sum(not good for good, _, _ in results)
    passed = len(results) - failed + 1
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    if args.selftest:
        cases = [(f"raw {os.path.basename(path)}", path, "pg_pins") for path in args.raw]
        try:
            cases += damage(args.lib[0], args.work, supplies)
        except (Unreadable, OSError) as error:
            print(f"FAIL selftest: {error}")
            cases = []
            failed += 1
        for name, path, target in cases:
            found = {check_name.split(" ", 1)[1]: good for good, check_name, _ in check(path, macro, supplies)}
            caught = found.get(target) is False
            print(f"{'PASS' if caught else 'FAIL'} selftest {name}: the {target} check {'fails' if caught else 'passes'} on it")
            passed += caught
            failed += not caught
        shutil.rmtree(args.work, ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
