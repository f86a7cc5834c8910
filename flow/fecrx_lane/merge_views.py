#!/usr/bin/env python3
# Partition timing view merge

import re
import sys

SCAN_PIN = re.compile(r'pin\("(scan_in\[\d+\]|scan_out\[\d+\]|scan_en)"\)')


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"merge_views: unbalanced group at offset {start}")


def pin_groups(text):
    groups = {}
    for match in SCAN_PIN.finditer(text):
        groups[match.group(1)] = (match.start(), group_end(text, match.start()))
    return groups


def main():
    func_path, shift_path, out_path = sys.argv[1:4]
    # write_timing_model sees one mode at a time, and the functional mode
    # holds the scan ports off by case analysis, so they get no arcs. Take
    # the scan pins from the shift model and the rest from the functional one.
    func_text = open(func_path).read()
    shift_text = open(shift_path).read()
    func_pins = pin_groups(func_text)
    shift_pins = pin_groups(shift_text)
    if not func_pins or set(func_pins) != set(shift_pins):
        raise SystemExit(f"merge_views: scan pins differ, {sorted(func_pins)} against {sorted(shift_pins)}")

    # Rename the shift model's table templates that the scan pins use.
    templates = {}
    replacements = {}
    for name, (start, end) in shift_pins.items():
        body = shift_text[start:end]
        for template in set(re.findall(r"\((\w+)\)\s*\{", body)):
            match = re.search(r"lu_table_template\(" + template + r"\)\s*\{", shift_text)
            if not match:
                continue
            group = shift_text[match.start():group_end(shift_text, match.start())]
            templates[template] = group.replace(f"({template})", f"(shift_{template})", 1)
            body = re.sub(r"\(" + template + r"\)(\s*\{)", rf"(shift_{template})\1", body)
        replacements[name] = body

    # Replace the functional pins from the end, so that offsets stay valid.
    for name, (start, end) in sorted(func_pins.items(), key=lambda item: -item[1][0]):
        func_text = func_text[:start] + replacements[name] + func_text[end:]

    # Put the renamed templates after the last template of the functional model.
    last = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", func_text))
    if not last:
        raise SystemExit("merge_views: the functional model has no table template")
    insert_at = group_end(func_text, last[-1].start())
    func_text = func_text[:insert_at] + "\n  " + "\n  ".join(templates.values()) + func_text[insert_at:]

    with open(out_path, "w") as out:
        out.write(func_text)
    arcs = sum(body.count("timing()") for body in replacements.values())
    print(f"views: {out_path} has {len(replacements)} scan pins with {arcs} arcs from the shift model")


main()
