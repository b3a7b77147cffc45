import argparse
import re
import sys
from collections import Counter
from decimal import Decimal


class LefError(Exception):
    pass


def read_outline(def_path):
    units = None
    points = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [(Decimal(x), Decimal(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or not points:
        raise LefError(f"{def_path} has no UNITS or DIEAREA before its COMPONENTS")
    points = [(x / units, y / units) for x, y in points]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        raise LefError(f"the die area is not an L from the origin: {points}")
    width, height = xs[2], ys[2]
    bend = (xs[1], ys[1])
    if bend not in points or (width, height) in points:
        raise LefError(f"the notch of the die area is not at the northeast corner: {points}")
    return points, width, height, bend


def number(value):
    text = format(value.normalize(), "f")
    return text if "." not in text else text.rstrip("0").rstrip(".")


def inside_l(rect, width, height, bend):
    x0, y0, x1, y1 = rect
    in_box = x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height
    return in_box and not (x1 > bend[0] and y1 > bend[1])


def clip(rect, width, height, bend):
    """Pieces of a rectangle that lie inside the L: the part below the notch
    and the part west of it."""
    x0, y0, x1, y1 = rect
    x0, y0, x1, y1 = max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)
    if x0 >= x1 or y0 >= y1:
        return []
    if not (x1 > bend[0] and y1 > bend[1]):
        return [(x0, y0, x1, y1)]
    pieces = []
    if y0 < bend[1]:
        pieces.append((x0, y0, x1, bend[1]))
    if x0 < bend[0]:
        pieces.append((x0, max(y0, bend[1]), min(x1, bend[0]), y1))
    return pieces


RECT = re.compile(r"^(\s*)RECT\s+(MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)(\s+(SPACING|DESIGNRULEWIDTH)\s+[\d.]+)?\s*;\s*$")


def cut(lef_path, out_path, points, width, height, bend):
    output = []
    section = None
    pin = None
    layer = None
    pending = None
    size_seen = False
    obs_seen = False
    changed = Counter()
    kept = Counter()
    stray_pins = []
    overlap = ["    LAYER OVERLAP ;\n", "      POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in points) + " ;\n"]

    with open(lef_path) as text:
        lines = text.readlines()
    for number_of_line, line in enumerate(lines, 1):
        words = line.split()
        where = f"{lef_path}:{number_of_line}"
        if section == "obs":
            if words == ["END"]:
                section = None
                output.append(line)
                continue
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                if layer == "OVERLAP":
                    raise LefError(f"{where}: the abstract already has an OVERLAP obstruction")
                # a layer statement without shapes after it is a LEF error,
                # so it waits for the first shape that survives the cut
                pending = line
                continue
            found = RECT.match(line)
            if not found or layer is None:
                raise LefError(f"{where}: cannot read obstruction line: {line.strip()}")
            indent, mask = found.group(1), found.group(2) or ""
            rect = tuple(Decimal(found.group(index)) for index in range(3, 7))
            pieces = clip(rect, width, height, bend)
            if pieces != [rect]:
                changed[layer] += 1
            kept[layer] += len(pieces)
            if pieces and pending:
                output.append(pending)
                pending = None
            for piece in pieces:
                output.append(f"{indent}RECT {mask}{' '.join(number(value) for value in piece)} ;\n")
            continue

        if words[:1] == ["SIZE"]:
            if len(words) != 5 or words[2] != "BY" or (Decimal(words[1]), Decimal(words[3])) != (width, height):
                raise LefError(f"{where}: SIZE {' '.join(words[1:4])} differs from the die area {width} x {height}")
            size_seen = True
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[:1] == ["RECT"]:
            found = RECT.match(line)
            if not found:
                raise LefError(f"{where}: cannot read pin shape: {line.strip()}")
            rect = tuple(Decimal(found.group(index)) for index in range(3, 7))
            if not inside_l(rect, width, height, bend):
                stray_pins.append(f"{pin} {' '.join(number(value) for value in rect)}")
        elif pin is not None and words[:1] and words[0] in ("POLYGON", "VIA", "PATH"):
            raise LefError(f"{where}: pin {pin} has a {words[0]} shape, which is not checked against the L")
        elif words == ["OBS"]:
            section = "obs"
            obs_seen = True
            layer = None
            pending = None
            output.append(line)
            output.extend(overlap)
            continue
        elif words[:1] == ["END"] and words[1:2] and words[1] != "LIBRARY" and pin is None and not obs_seen and size_seen:
            output.extend(["  OBS\n"] + overlap + ["  END\n"])
            obs_seen = True
        output.append(line)

    if not size_seen:
        raise LefError(f"{lef_path} has no SIZE")
    if section is not None:
        raise LefError(f"{lef_path} ends inside OBS")
    if stray_pins:
        raise LefError(f"{len(stray_pins)} pin shapes lie outside the L, pins are not moved here: " + "; ".join(stray_pins[:5]))

    with open(out_path, "w") as text:
        text.writelines(output)
    for name in sorted(changed):
        print(f"lef_outline: {name}: {changed[name]} obstructions cut to the L, {kept[name]} shapes kept"
              + ("" if kept[name] else ", layer left out"))
    print(f"lef_outline: wrote {out_path}, OVERLAP {' '.join(f'({number(x)} {number(y)})' for x, y in points)}")


def main():
    parser = argparse.ArgumentParser(description="cut an abstract's obstructions to the die's L and add its OVERLAP outline")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        points, width, height, bend = read_outline(args.def_path)
        cut(args.lef, args.out, points, width, height, bend)
    except (LefError, OSError, ValueError, ArithmeticError) as error:
        print(f"lef_outline: error: {error}")
        return 1
    return 0


sys.exit(main())
