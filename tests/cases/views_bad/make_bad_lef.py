#!/usr/bin/env python3
"""Clean and faulty LEF abstracts of the L in flow/config.mk, for flow/views_lef_check.py."""

import os
import re
import sys


def read_die_area(config_path):
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values = [float(word) for word in match.group(1).split()]
                return list(zip(values[0::2], values[1::2]))
    sys.exit(f"no DIE_AREA in {config_path}")


def rect(xl, yl, xh, yh):
    return f"RECT {xl:.3f} {yl:.3f} {xh:.3f} {yh:.3f} ;"


def pin(name, direction, use, layer, shape):
    return [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
            f"      LAYER {layer} ;", f"        {shape}", "    END", f"  END {name}"]


def write_lef(path, size, pins, obstructions):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO tdmr_detector",
             "  FOREIGN tdmr_detector 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]
    for entry in pins:
        lines += pin(*entry)
    lines.append("  OBS")
    for layer, shapes in obstructions:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     {shape}" for shape in shapes]
    lines += ["  END", "END tdmr_detector", "", "END LIBRARY"]
    with open(path, "w") as lef:
        lef.write("\n".join(lines) + "\n")


def main():
    config_path, out_dir = sys.argv[1:]
    points = read_die_area(config_path)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    notch_x = min(x for x, y in points if 0 < x < width)
    notch_y = min(y for x, y in points if 0 < y < height)
    bar = rect(0, 0, width, notch_y)
    arm = rect(0, notch_y, notch_x, height)
    layers = [f"M{level}" for level in range(1, 10)]

    # Clean abstract
    pins = [
        ("clk", "INPUT", "SIGNAL", "M4", rect(0, 40.0, 0.192, 40.024)),
        ("llr_valid", "OUTPUT", "SIGNAL", "M4", rect(width - 0.192, 40.0, width, 40.024)),
        ("VDD", "INOUT", "POWER", "M9", rect(10.0, 1.0, 11.6, height - 1.0)),
    ]
    obstructions = [(layer, [bar, arm]) for layer in layers]
    os.makedirs(out_dir, exist_ok=True)
    write_lef(os.path.join(out_dir, "good.lef"), (width, height), pins, obstructions)

    # Faulty copy
    pins[1] = ("llr_valid", "OUTPUT", "SIGNAL", "M4", rect(width - 0.192, notch_y, width, notch_y + 0.024))
    pins[2] = ("VDD", "INOUT", "POWER", "M9", rect(notch_x + 10.0, 1.0, notch_x + 11.6, height - 1.0))
    blocked = {layer: [bar, arm] for layer in layers}
    blocked["M3"].append(rect(notch_x + 5.0, notch_y + 5.0, notch_x + 6.0, notch_y + 6.0))
    blocked["M5"] = [rect(0, 0, width, height)]
    blocked["M6"] = [bar]
    del blocked["M8"]
    write_lef(os.path.join(out_dir, "bad.lef"), (width, notch_y), pins, list(blocked.items()))


if __name__ == "__main__":
    main()
