#!/usr/bin/env python3
"""Spoilt copies of the tile's abstracts, for the checks' own test.

    spoil.py move LEF OUT PIN UM        one signal pin shifted east
    spoil.py rename LEF OUT PIN NAME    one signal pin renamed
    spoil.py delay LIB OUT PIN PS       the clock-to-output delays of one pin raised
"""

import re
import sys


def move(text, pin, shift):
    block = re.search(rf"(  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n)", text, re.S)
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                   lambda match: "RECT  {:.3f} {} {:.3f} {}".format(
                       float(match.group(1)) + shift, match.group(2), float(match.group(3)) + shift, match.group(4)),
                   block.group(1))
    return text.replace(block.group(1), moved)


def rename(text, pin, name):
    block = re.search(rf"(  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n)", text, re.S)
    renamed = block.group(1).replace(f"PIN {pin}\n", f"PIN {name}\n").replace(f"END {pin}\n", f"END {name}\n")
    return text.replace(block.group(1), renamed)


def delay(text, pin, extra):
    start = text.index(f'    pin("{pin}") {{')
    end = text.index('\n    pin(', start + 1)
    block = text[start:end]

    def raise_table(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + extra:g}", match.group(2))
        return match.group(1) + values + match.group(3)

    spoilt = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", raise_table, block, flags=re.S)
    if spoilt == block:
        raise SystemExit(f"pin {pin} has no delay table")
    return text[:start] + spoilt + text[end:]


def main():
    mode, source, target, pin, value = sys.argv[1:6]
    text = open(source).read()
    if mode == "move":
        text = move(text, pin, float(value))
    elif mode == "rename":
        text = rename(text, pin, value)
    elif mode == "delay":
        text = delay(text, pin, float(value))
    else:
        raise SystemExit(__doc__)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
