#!/usr/bin/env python3
"""Hold a block's hand-off LEF to a reference LEF for a drop-in: outline, pins and obstruction layers."""

import argparse
import collections
import decimal
import sys

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS")


class LefError(Exception):
    pass


class Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0]
                self.words.extend((word, number) for word in line.replace(";", " ; ").split())
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement or block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return

    def error(self, message):
        line = self.words[min(self.position, len(self.words)) - 1][1] if self.words else 0
        return LefError(f"{self.path}, line {line}: {message}")


def number(word, words):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise words.error(f"'{word}' is not a number") from None


def text(value):
    return format(value.normalize(), "f") if isinstance(value, decimal.Decimal) else value


def shape(kind, values, words):
    mask = None
    if values[:1] == ["MASK"]:
        mask = values[1]
        values = values[2:]
    if kind in ("RECT", "POLYGON", "PATH"):
        coordinates = [number(value, words) for value in values if value not in ("(", ")")]
        if kind == "RECT":
            if len(coordinates) != 4:
                raise words.error("RECT without four coordinates")
            x1, y1, x2, y2 = coordinates
            coordinates = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        return (kind, mask, tuple(coordinates))
    return (kind, mask, tuple(values))


def geometry(words):
    shapes = []
    layer = None
    while True:
        word = words.next()
        if word == "END":
            return shapes
        values = words.statement()
        if word == "LAYER":
            if not values:
                raise words.error("LAYER without a name")
            layer = values[0]
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise words.error(f"{word} before any LAYER")
            shapes.append((layer,) + shape(word, values, words))
        elif word == "VIA":
            shapes.append(("", "VIA", None, tuple(values)))


def pin(words, name):
    attributes = {}
    ports = []
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise words.error(f"pin {name} closed by another name")
            return {"attributes": attributes, "ports": ports}
        if word == "PORT":
            ports.append(tuple(sorted(geometry(words), key=repr)))
            continue
        values = words.statement()
        if word in PIN_STATEMENTS:
            attributes[word] = " ".join(values)


def macro(words, name):
    attributes = {}
    pins = {}
    obstructions = []
    while True:
        word = words.next()
        if word == "END":
            if words.next() != name:
                raise words.error(f"macro {name} closed by another name")
            return {"attributes": attributes, "pins": pins, "obstructions": obstructions}
        if word == "PIN":
            pin_name = words.next()
            if pin_name in pins:
                raise words.error(f"pin {pin_name} given twice")
            pins[pin_name] = pin(words, pin_name)
            continue
        if word == "OBS":
            obstructions.extend(geometry(words))
            continue
        values = words.statement()
        if word in ("SIZE", "ORIGIN"):
            values = [text(number(value, words)) if value != "BY" else value for value in values]
        if word == "FOREIGN":
            values = values[:1] + [text(number(value, words)) for value in values[1:3]] + values[3:]
        if word in MACRO_STATEMENTS:
            attributes[word] = " ".join(values)


def read(path, macro_name):
    try:
        words = Words(path)
    except OSError as problem:
        raise LefError(f"cannot read {path}: {problem.strerror}") from None
    if not words.words:
        raise LefError(f"{path} is empty")
    found = None
    while words.peek() is not None:
        word = words.next()
        if word == "MACRO":
            name = words.next()
            block = macro(words, name)
            if name == macro_name:
                found = block
        elif word == "END":
            if words.next() == "LIBRARY":
                break
        elif word in NAMED_BLOCKS:
            name = words.peek()
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                words.skip_block(word)
            else:
                words.next()
                words.skip_block(name)
        else:
            words.statement()
    if found is None:
        raise LefError(f"{path} has no macro {macro_name}")
    return found


def shape_text(item):
    layer, kind, mask, values = item
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {' '.join(text(value) for value in values)}"


def compare(reference, candidate, names):
    differences = []
    notes = []

    for key in MACRO_STATEMENTS:
        left = reference["attributes"].get(key)
        right = candidate["attributes"].get(key)
        if left != right:
            differences.append(f"macro {key}: {names[0]} {left or 'none'}, {names[1]} {right or 'none'}")

    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"pin {name}: only in {names[0]}")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"pin {name}: only in {names[1]}")

    for name in sorted(set(reference_pins) & set(candidate_pins)):
        left = reference_pins[name]
        right = candidate_pins[name]
        for key in PIN_STATEMENTS:
            left_value = left["attributes"].get(key)
            right_value = right["attributes"].get(key)
            if left_value != right_value:
                differences.append(f"pin {name}: {key} {names[0]} {left_value or 'none'}, "
                                   f"{names[1]} {right_value or 'none'}")
        if sorted(left["ports"]) == sorted(right["ports"]):
            continue
        left_layers = sorted({item[0] for port in left["ports"] for item in port})
        right_layers = sorted({item[0] for port in right["ports"] for item in port})
        if left_layers != right_layers:
            differences.append(f"pin {name}: layers {names[0]} {' '.join(left_layers)}, "
                               f"{names[1]} {' '.join(right_layers)}")
        left_shapes = collections.Counter(item for port in left["ports"] for item in port)
        right_shapes = collections.Counter(item for port in right["ports"] for item in port)
        only_left = sorted((left_shapes - right_shapes).elements(), key=repr)
        only_right = sorted((right_shapes - left_shapes).elements(), key=repr)
        if only_left or only_right:
            differences.append(f"pin {name}: shapes differ, {len(only_left)} only in {names[0]}, "
                               f"{len(only_right)} only in {names[1]}")
            differences.extend(f"  {names[0]} {shape_text(item)}" for item in only_left)
            differences.extend(f"  {names[1]} {shape_text(item)}" for item in only_right)
        else:
            differences.append(f"pin {name}: same shapes in {len(left['ports'])} and {len(right['ports'])} ports")

    # Obstruction shapes follow the layout inside the block, so only their
    # layers must match. Changed shapes are noted without counting.
    left_obstructions = collections.Counter(item[0] for item in reference["obstructions"])
    right_obstructions = collections.Counter(item[0] for item in candidate["obstructions"])
    for layer in sorted(set(left_obstructions) - set(right_obstructions)):
        differences.append(f"obstruction layer {layer}: only in {names[0]}")
    for layer in sorted(set(right_obstructions) - set(left_obstructions)):
        differences.append(f"obstruction layer {layer}: only in {names[1]}")
    left_sets = collections.defaultdict(collections.Counter)
    right_sets = collections.defaultdict(collections.Counter)
    for item in reference["obstructions"]:
        left_sets[item[0]][item] += 1
    for item in candidate["obstructions"]:
        right_sets[item[0]][item] += 1
    for layer in sorted(set(left_obstructions) & set(right_obstructions)):
        if left_sets[layer] != right_sets[layer]:
            notes.append(f"note  obstruction layer {layer}: {left_obstructions[layer]} shapes in {names[0]}, "
                         f"{right_obstructions[layer]} in {names[1]}, "
                         f"{sum((left_sets[layer] - right_sets[layer]).values())} of them moved or gone")
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--names", default="reference,candidate")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    names = args.names.split(",")

    try:
        reference = read(args.reference, args.macro)
        candidate = read(args.candidate, args.macro)
    except LefError as problem:
        print(f"DROP-IN LEF FAIL: {problem}")
        return 2

    print(f"{names[0]}: {args.reference}")
    print(f"{names[1]}: {args.candidate}")
    differences, notes = compare(reference, candidate, names)
    for line in differences:
        print(line)
    for line in notes:
        print(line)

    count = sum(1 for line in differences if not line.startswith(" "))
    if count:
        print(f"DROP-IN LEF FAIL: {count} difference{'s' if count > 1 else ''}")
        return 1
    size = candidate["attributes"].get("SIZE", "none").replace(" BY ", " x ")
    layers = len({item[0] for item in candidate["obstructions"]})
    print(f"DROP-IN LEF PASS: {args.macro} {size} um, {len(candidate['pins'])} pins with the same direction, use, "
          f"layers and shapes, obstructions on the same {layers} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
