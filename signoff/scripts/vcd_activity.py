#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    sys.exit(f"vcd_activity: {message}")


UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def read_header(handle, scope):
    # the variables declared directly in the scope, each bit under its own name
    path = []
    bits = {}
    seconds = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(handle).split()
            text = "".join(words[1:words.index("$end")])
            number = text.rstrip("fpnums")
            seconds = int(number) * UNITS[text[len(number):]]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind not in ("wire", "reg"):
                continue
            if width == 1:
                names = [name + (words[5] if len(words) > 6 else "")]
            else:
                high, low = (int(value) for value in words[5].strip("[]").split(":"))
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            bits.setdefault(code, []).append(names)
        elif words[0] == "$enddefinitions":
            if seconds is None:
                fail("no timescale")
            return bits, seconds
    fail("no end of definitions")


def main():
    parser = argparse.ArgumentParser(description="toggle rate and duty of every net of one scope of a VCD")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted scope of the design, such as pims_tb.dut")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.vcd) as handle:
        bits, seconds = read_header(handle, arguments.scope)
        if not bits:
            fail(f"no variable in scope {arguments.scope}")

        # Only values at the close of each time step count, as the zero-delay
        # netlist settles through several steps within one instant. An unknown
        # value leaves the last known one standing.
        width = {code: len(names[0]) for code, names in bits.items()}
        scalar = {code for code, count in width.items() if count == 1}
        settled = {}
        pending = {}
        since = {}
        toggles = {code: [0] * count for code, count in width.items()}
        high = {code: [0] * count for code, count in width.items()}
        time = 0

        def settle(now):
            for code, value in pending.items():
                old = settled.get(code)
                if code in scalar:
                    if value == old or value not in "01":
                        continue
                    if old == "1":
                        high[code][0] += now - since[code]
                    if old is not None:
                        toggles[code][0] += 1
                    settled[code] = value
                    since[code] = now
                    continue
                count = width[code]
                if len(value) < count:
                    value = (value[0] if value[0] in "xz" else "0") * (count - len(value)) + value
                start = since.get(code, 0)
                merged = []
                for bit in range(count):
                    before = old[bit] if old else "x"
                    after = value[bit]
                    if after not in "01":
                        after = before
                    if before == "1":
                        high[code][bit] += now - start
                    if before in "01" and after != before:
                        toggles[code][bit] += 1
                    merged.append(after)
                settled[code] = "".join(merged)
                since[code] = now
            pending.clear()

        for line in handle:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if now != time:
                    settle(time)
                    time = now
            elif first in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in width:
                    pending[code] = first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                if code in width:
                    pending[code] = value.lower()
        settle(time)
        end = time
        if end == 0:
            fail(f"{arguments.vcd} has no time step")

    with open(arguments.out, "w") as output:
        output.write(f"# {arguments.vcd} scope {arguments.scope}, 0 to {end * seconds * 1e9:.3f} ns\n")
        output.write("net\trate\tduty\n")
        for code, names in bits.items():
            value = settled.get(code)
            for bit in range(width[code]):
                level = value[bit] if value else "x"
                on = high[code][bit] + (end - since.get(code, 0) if level == "1" else 0)
                rate = toggles[code][bit] / (end * seconds)
                for alias in names:
                    output.write(f"{alias[bit]}\t{rate:.6g}\t{on / end:.6g}\n")


if __name__ == "__main__":
    main()
