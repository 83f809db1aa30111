#!/usr/bin/env python3
"""Pins and outline of the block's LEF abstract, written to a list or held to one."""

import argparse
import shlex
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "east", "north", "south")
OUTLINE_KEYS = ("class", "origin", "size", "foreign")
PIN_COLUMNS = ("pin", "direction", "use", "layers", "edge", "order", "shapes")

# statements inside a PIN that give geometry this reader does not take apart
UNREAD_GEOMETRY = ("POLYGON", "VIA", "PATH", "ITERATE")


class Unreadable(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"'{text}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"'{text}' is not a number")
    return value


def um(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def read_lef(path, macro):
    outline = {"origin": "0 0"}
    pins = {}
    order = []
    pin = None
    layer = None
    in_macro = in_port = in_obstruction = ended = False
    with open(path) as lef:
        for count, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{count}"
            keyword = words[0]

            if keyword == "MACRO":
                if len(words) != 2:
                    raise Unreadable(f"{where}: MACRO without a single name")
                if in_macro:
                    raise Unreadable(f"{where}: MACRO {words[1]} inside MACRO {macro}")
                in_macro = words[1] == macro
                if in_macro and ended:
                    raise Unreadable(f"{where}: a second MACRO {macro}")
                continue
            if not in_macro:
                continue

            # outline and macro statements
            if pin is None and not in_obstruction:
                if keyword == "END" and words[1:] == [macro]:
                    in_macro = False
                    ended = True
                elif keyword == "PIN":
                    if len(words) != 2:
                        raise Unreadable(f"{where}: PIN without a single name")
                    if words[1] in pins:
                        raise Unreadable(f"{where}: a second PIN {words[1]}")
                    pin = {"direction": "-", "use": "-", "shapes": []}
                    pins[words[1]] = pin
                    order.append(words[1])
                    layer = None
                elif keyword == "OBS":
                    in_obstruction = True
                elif keyword == "SIZE":
                    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                        raise Unreadable(f"{where}: SIZE is not 'SIZE w BY h ;'")
                    outline["size"] = f"{um(number(words[1]))} BY {um(number(words[3]))}"
                elif keyword == "ORIGIN":
                    if len(words) != 4 or words[3] != ";":
                        raise Unreadable(f"{where}: ORIGIN is not 'ORIGIN x y ;'")
                    outline["origin"] = f"{um(number(words[1]))} {um(number(words[2]))}"
                elif keyword in ("CLASS", "FOREIGN"):
                    if len(words) < 3 or words[-1] != ";":
                        raise Unreadable(f"{where}: {keyword} does not end with ';'")
                    outline[keyword.lower()] = " ".join(words[1:-1])
                elif keyword == "END":
                    raise Unreadable(f"{where}: '{line.strip()}' inside MACRO {macro}")
                continue

            if in_obstruction:
                if words == ["END"]:
                    in_obstruction = False
                continue

            # pin statements
            if keyword == "END" and len(words) == 1:
                if not in_port:
                    raise Unreadable(f"{where}: END outside a PORT of {order[-1]}")
                in_port = False
            elif keyword == "END":
                if words[1:] != [order[-1]]:
                    raise Unreadable(f"{where}: '{line.strip()}' inside PIN {order[-1]}")
                if in_port:
                    raise Unreadable(f"{where}: PIN {order[-1]} ends inside a PORT")
                pin = None
            elif keyword in ("DIRECTION", "USE"):
                if len(words) < 3 or words[-1] != ";":
                    raise Unreadable(f"{where}: {keyword} does not end with ';'")
                pin[keyword.lower()] = " ".join(words[1:-1])
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "LAYER" and in_port:
                if len(words) < 3 or words[-1] != ";":
                    raise Unreadable(f"{where}: LAYER does not end with ';'")
                layer = words[1]
            elif keyword == "RECT" and in_port:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 5 or values[4] != ";":
                    raise Unreadable(f"{where}: RECT is not 'RECT x0 y0 x1 y1 ;'")
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER in PIN {order[-1]}")
                x0, y0, x1, y1 = (number(value) for value in values[:4])
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword in UNREAD_GEOMETRY and in_port:
                raise Unreadable(f"{where}: {keyword} in PIN {order[-1]} is not read")

    if not ended:
        if in_macro:
            raise Unreadable(f"{path}: MACRO {macro} has no END {macro}")
        raise Unreadable(f"{path}: no MACRO {macro}")
    for key in ("class", "size"):
        if key not in outline:
            raise Unreadable(f"{path}: MACRO {macro} has no {key.upper()}")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no PIN")
    for name in order:
        if not pins[name]["shapes"]:
            raise Unreadable(f"{path}: PIN {name} has no RECT")
    return outline, [(name, pins[name]) for name in order]


def edges_of(shapes, outline):
    width, height = (number(value) for value in outline["size"].split(" BY "))
    left, bottom = (number(value) for value in outline["origin"].split())
    left, bottom = -left, -bottom
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 == left:
            touched.add("west")
        if x1 == left + width:
            touched.add("east")
        if y1 == bottom + height:
            touched.add("north")
        if y0 == bottom:
            touched.add("south")
    return [edge for edge in EDGES if edge in touched]


# order counts up from the south end of the west and east edges and from the west end of the
# north and south edges
def pin_rows(outline, pins):
    rows = {}
    along = {edge: [] for edge in EDGES}
    for name, pin in pins:
        shapes = sorted(pin["shapes"])
        edges = edges_of(shapes, outline)
        rows[name] = {
            "direction": pin["direction"],
            "use": pin["use"],
            "layers": ",".join(sorted({shape[0] for shape in shapes})),
            "edge": "+".join(edges) or "-",
            "order": "-",
            "shapes": ", ".join(" ".join([shape[0]] + [um(value) for value in shape[1:]]) for shape in shapes),
        }
        if len(edges) == 1:
            axis = 2 if edges[0] in ("west", "east") else 1
            along[edges[0]].append((min(shape[axis] for shape in shapes), name))
    for edge, placed in along.items():
        for index, (_, name) in enumerate(sorted(placed), 1):
            rows[name]["order"] = str(index)
    return rows


def move_one_pin(outline, pins, pitch):
    for name, pin in pins:
        edges = edges_of(pin["shapes"], outline)
        if len(edges) != 1:
            continue
        dx, dy = (Decimal(0), pitch) if edges[0] in ("west", "east") else (pitch, Decimal(0))
        pin["shapes"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in pin["shapes"]]
        return name, edges[0]
    raise Unreadable("no pin on an edge to move")


def write_list(path, command, source, macro, outline, rows):
    with open(path, "w") as listing:
        listing.write(f"# generated by scripts/lef_pins.py from {source}: {command}\n")
        listing.write(f"macro\t{macro}\n")
        for key in OUTLINE_KEYS:
            if key in outline:
                listing.write(f"{key}\t{outline[key]}\n")
        listing.write("\t".join(PIN_COLUMNS) + "\n")
        for name, row in rows.items():
            listing.write("\t".join([name] + [row[column] for column in PIN_COLUMNS[1:]]) + "\n")


def read_list(path):
    outline = {}
    rows = {}
    macro = None
    in_pins = False
    with open(path) as listing:
        for count, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            if not in_pins:
                if tuple(fields) == PIN_COLUMNS:
                    in_pins = True
                elif len(fields) == 2 and fields[0] == "macro":
                    macro = fields[1]
                elif len(fields) == 2 and fields[0] in OUTLINE_KEYS:
                    outline[fields[0]] = fields[1]
                else:
                    raise Unreadable(f"{where}: '{line.strip()}' is not an outline row")
                continue
            if len(fields) != len(PIN_COLUMNS) or not all(fields):
                raise Unreadable(f"{where}: a pin row needs {len(PIN_COLUMNS)} fields")
            if fields[0] in rows:
                raise Unreadable(f"{where}: a second row for {fields[0]}")
            row = dict(zip(PIN_COLUMNS[1:], fields[1:]))
            row["shapes"] = listed_shapes(row["shapes"], where)
            rows[fields[0]] = row
    if macro is None or "size" not in outline:
        raise Unreadable(f"{path}: no macro or size row")
    if not rows:
        raise Unreadable(f"{path}: no pin rows")
    return macro, outline, rows


def listed_shapes(text, where):
    shapes = []
    for shape in text.split(", "):
        words = shape.split()
        if len(words) != 5:
            raise Unreadable(f"{where}: shape '{shape}' is not 'layer x0 y0 x1 y1'")
        shapes.append(" ".join([words[0]] + [um(number(value)) for value in words[1:]]))
    return ", ".join(shapes)


def compare(outline, rows, listed_outline, listed_rows, listed="the list", read="the LEF"):
    failures = []
    for key in OUTLINE_KEYS:
        if outline.get(key) != listed_outline.get(key):
            failures.append(f"outline {key.upper()} {listed_outline.get(key, 'absent')} in {listed}, "
                            f"{outline.get(key, 'absent')} in {read}")
    for name, was in listed_rows.items():
        row = rows.get(name)
        if row is None:
            failures.append(f"{name} is missing from {read}")
            continue
        for column in ("direction", "use"):
            if row[column] != was[column]:
                failures.append(f"{name} {column} {was[column]} in {listed}, {row[column]} in {read}")
        if row["layers"] != was["layers"]:
            failures.append(f"{name} layer {was['layers']} in {listed}, {row['layers']} in {read}")
        if strip_layers(row["shapes"]) != strip_layers(was["shapes"]):
            failures.append(f"{name} shapes moved: {was['shapes']} in {listed}, {row['shapes']} in {read}")
        if row["edge"] != was["edge"]:
            failures.append(f"{name} edge {was['edge']} in {listed}, {row['edge']} in {read}")
        elif row["order"] != was["order"]:
            failures.append(f"{name} order on the {row['edge']} edge {was['order']} in {listed}, "
                            f"{row['order']} in {read}")
    for name, row in rows.items():
        if name not in listed_rows:
            failures.append(f"{name} is extra in {read} ({row['direction']} on {row['layers']})")
    return failures


def strip_layers(shapes):
    return [shape.split(" ", 1)[1] for shape in shapes.split(", ")]


def summary(outline, rows):
    counts = {}
    for row in rows.values():
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    inside = counts.pop("-", 0)
    sides = [f"{counts.pop(edge)} {edge}" for edge in EDGES if edge in counts]
    sides += [f"{count} {edge}" for edge, count in sorted(counts.items())]
    if inside:
        sides.append(f"{inside} inside the outline")
    layers = ",".join(sorted({layer for row in rows.values() for layer in row["layers"].split(",")}))
    return f"outline {outline['size']} um CLASS {outline['class']}, {len(rows)} pins ({', '.join(sides)}) on {layers}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="a hand-off LEF abstract, once a grade")
    parser.add_argument("--macro", default="dms")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="LIST", help="write the pin list of the LEFs, which must agree")
    action.add_argument("--list", metavar="LIST", help="hold each LEF to a pin list")
    parser.add_argument("--release", help="the release the LEFs come from, for the list's first line")
    parser.add_argument("--grade", action="append", default=[], help="the grade of each LEF, in the same order")
    parser.add_argument("--pitch", type=Decimal, default=Decimal("0.96"), help="pin pitch in um")
    parser.add_argument("--fault", choices=["moved_pin"], help="moves one pin by a pitch along its edge, to see the check fail")
    args = parser.parse_args()
    if args.write and (not args.release or len(args.grade) != len(args.lef)):
        parser.error("--write needs --release and one --grade for each --lef")
    if args.write and args.fault:
        parser.error("--fault goes with --list")

    try:
        read = []
        for path in args.lef:
            outline, pins = read_lef(path, args.macro)
            moved = move_one_pin(outline, pins, args.pitch) if args.fault == "moved_pin" else None
            read.append((path, outline, pin_rows(outline, pins), moved))
        if args.list:
            macro, listed_outline, listed_rows = read_list(args.list)
    except OSError as error:
        print(f"FAIL lef pins: cannot read {error.filename}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"FAIL lef pins: {error}")
        return 1

    # one list serves several grades only while their LEFs agree
    if args.write:
        first, outline, rows, _ = read[0]
        failures = []
        for path, other_outline, other_rows, _ in read[1:]:
            failures += compare(other_outline, other_rows, outline, rows, first, path)
        for failure in failures:
            print(f"FAIL lef pins: {failure}")
        if failures:
            return 1
        grades = " and ".join(args.grade)
        source = f"release {args.release}'s hand-off LEF{'s' if len(read) > 1 else ''} of the " \
                 f"grade{'s' if len(read) > 1 else ''} {grades}"
        command = shlex.join(["python3", "scripts/lef_pins.py"] + sys.argv[1:])
        write_list(args.write, command, source, args.macro, outline, rows)
        print(f"lef pins: {summary(outline, rows)} written to {args.write}")
        return 0

    if macro != args.macro:
        print(f"FAIL lef pins: {args.list} lists the macro {macro}, not {args.macro}")
        return 1
    failed = False
    for path, outline, rows, moved in read:
        if moved:
            print(f"lef pins: {moved[0]} of {path} moved by {um(args.pitch)} um along the {moved[1]} edge")
        failures = compare(outline, rows, listed_outline, listed_rows)
        for failure in failures:
            print(f"FAIL lef pins: {path}: {failure}")
        if not failures:
            print(f"PASS lef pins: {path} as {args.list}: {summary(outline, rows)}, "
                  f"shapes and order along each edge unchanged")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
