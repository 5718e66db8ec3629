#!/usr/bin/env python3
"""Write the port figures of flow/view_ports.tcl into a Liberty from write_timing_model.

usage: lib_ports.py LIBERTY FIGURES...

write_timing_model relates arcs only to clocks on input ports, and the model is written in
mode func. So it gives clk_ing_o (a clock generated on an output) no arc from clk_line,
ing_ready no arc and the west inputs no check against clk_ing_o, and the scan ports
neither arcs nor hold checks. Every timing group of the named pins is replaced by the
figures' groups; the rest of the Liberty stays as written. Stops on a pin that the
Liberty lacks, a figure line it cannot read, or a pin without figures for each edge.
"""
import re
import sys

LOADS = "0.00050,  0.00164,  0.00538,  0.01765,  0.05792,  0.19000,  0.62333"
ARCS = ("rising_edge", "falling_edge")
CHECKS = ("setup_rising", "hold_rising")


def read_figures(paths):
    """{pin: {(kind, related): {edge: values}}} from the figure files"""
    figures = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if len(fields) < 5 or fields[1] not in ARCS + CHECKS or fields[3] not in ("rise", "fall"):
                    sys.exit(f"lib_ports: {path}:{number}: cannot read '{line}'")
                pin, kind, related, edge = fields[:4]
                try:
                    values = [float(value) for value in fields[4:]]
                except ValueError:
                    sys.exit(f"lib_ports: {path}:{number}: a value is not a number: '{line}'")
                wanted = 14 if kind in ARCS else 1
                if len(values) != wanted:
                    sys.exit(f"lib_ports: {path}:{number}: {len(values)} values, {wanted} expected")
                figures.setdefault(pin, {}).setdefault((kind, related), {})[edge] = values
    if not figures:
        sys.exit("lib_ports: no figures read")
    return figures


def table(name, values):
    text = ", ".join(f"{value:.5f}" for value in values)
    return (f"        {name}(template_1) {{\n"
            f"          index_1(\"{LOADS}\");\n"
            f"          values(\"{text}\");\n"
            f"        }}\n")


def timing_groups(pin, groups):
    text = ""
    for (kind, related), edges in sorted(groups.items()):
        text += "      timing() {\n"
        text += f"        related_pin : \"{related}\";\n"
        text += f"        timing_type : {kind};\n"
        if kind in ARCS:
            # clk_ing_o has one edge an arc (it rises on clk_line's rise and falls on its
            # fall); a data output has both edges from its launching edge
            for edge in ("rise", "fall"):
                if edge in edges:
                    text += table(f"cell_{edge}", edges[edge][:7])
                    text += table(f"{edge}_transition", edges[edge][7:])
        else:
            if set(edges) != {"rise", "fall"}:
                sys.exit(f"lib_ports: {pin} {kind} against {related} lacks an edge")
            for edge in ("rise", "fall"):
                text += f"        {edge}_constraint(scalar) {{\n"
                text += f"          values(\"{edges[edge][0]:.5f}\");\n"
                text += "        }\n"
        text += "      }\n"
    return text


def group_end(text, start):
    """index just past the brace that closes the group opening at or after start"""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    sys.exit("lib_ports: unbalanced braces in the Liberty")


def without_timing(body):
    while True:
        match = re.search(r"\n[ \t]*timing\s*\(\s*\)\s*\{", body)
        if not match:
            return body
        end = group_end(body, match.start())
        body = body[:match.start()] + body[end:]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    liberty = sys.argv[1]
    figures = read_figures(sys.argv[2:])
    with open(liberty) as handle:
        text = handle.read()
    for pin, groups in sorted(figures.items()):
        match = re.search(r'\n[ \t]*pin\("' + re.escape(pin) + r'"\)\s*\{', text)
        if not match:
            sys.exit(f"lib_ports: {liberty} has no pin {pin}")
        end = group_end(text, match.start())
        body = without_timing(text[match.start():end - 1]).rstrip(" ")
        text = text[:match.start()] + body + timing_groups(pin, groups) + "    }" + text[end:]
    note = ("/* Arcs and checks of clk_ing_o, ing_ready, the west inputs and the scan ports "
            "written by flow/lib_ports.py from flow/view_ports.tcl's figures. */\n")
    first_end = text.index("\n") + 1
    text = text[:first_end] + note + text[first_end:]
    with open(liberty, "w") as handle:
        handle.write(text)
    print(f"lib_ports: {len(figures)} pins of {liberty} given their arcs and checks")


if __name__ == "__main__":
    main()
