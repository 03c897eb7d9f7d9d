#!/usr/bin/env python3
"""Change a copy of the RTL for a mutant's equivalence check"""

import argparse
import re
import sys
from pathlib import Path

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x34"]
FIELDS = ["name", "expected", "instance", "arrays", "file", "text", "replacement"]


def read_mutant(table, name):
    for line in Path(table).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            sys.exit(f"FAIL: {table}: a row needs {len(FIELDS)} fields separated by tabs: {line}")
        if fields[0] == name:
            return dict(zip(FIELDS, fields))
    sys.exit(f"FAIL: no mutant {name} in {table}")


def find_module(folder, module):
    for path in sorted(folder.glob("*.sv")):
        if re.search(r"^\s*module\s+" + re.escape(module) + r"\b", path.read_text(), re.M):
            return path
    sys.exit(f"FAIL: module {module} not found in {folder}")


def module_exists(folder, module):
    return any(re.search(r"^\s*module\s+" + re.escape(module) + r"\b", path.read_text(), re.M)
               for path in folder.glob("*.sv"))


def instance_pattern(module=r"\w+", instance=r"\w+"):
    return re.compile(r"^(\s*)(" + module + r")(\s+(?:#\s*\(.*?\)\s*)?)(" + instance + r")(\s*\()", re.M | re.S)


def clone_module(folder, module, suffix):
    copy = f"{module}_{suffix}"
    source = find_module(folder, module).read_text()
    source = re.sub(r"^(\s*module\s+)" + re.escape(module) + r"\b", r"\g<1>" + copy, source, count=1, flags=re.M)
    path = folder / f"{copy}.sv"
    path.write_text(source)
    return copy, path


def clone_path(folder, top, instances, suffix):
    """Give each module on an instance path a copy of its own, and return the last copy's file"""
    parent = find_module(folder, top)
    for instance in instances:
        text = parent.read_text()
        match = instance_pattern(instance=re.escape(instance)).search(text)
        if not match:
            sys.exit(f"FAIL: instance {instance} not found in {parent.name}")
        copy, path = clone_module(folder, match.group(2), suffix)
        parent.write_text(text[:match.start(2)] + copy + text[match.end(2):])
        parent = path
    return parent


def clone_below(folder, parent, suffix):
    """Copy every module below a module, with each memory macro replaced by its array"""
    text = parent.read_text()
    for match in reversed(list(instance_pattern().finditer(text))):
        module = match.group(2)
        if module in MACROS:
            copy = f"{module}_array"
        elif module_exists(folder, module) and not module.endswith(suffix):
            copy, path = clone_module(folder, module, suffix)
            clone_below(folder, path, suffix)
        else:
            continue
        text = text[:match.start(2)] + copy + text[match.end(2):]
    parent.write_text(text)


def select_arrays(folder, top, path):
    """Write the memories below an instance in a generate loop as arrays where a condition holds"""
    match = re.fullmatch(r"([\w.]+)\.(\w+)\[(.+)\]", path)
    if not match:
        sys.exit(f"FAIL: '{path}' is not PATH.INSTANCE[CONDITION]")
    parent_path, instance, condition = match.groups()
    suffix = "arrays_" + re.sub(r"\W+", "_", path).strip("_")
    parent = clone_path(folder, top, parent_path.split("."), suffix)
    text = parent.read_text()
    found = re.search(r"^( *)(\w+)(\s+)" + re.escape(instance) + r"\s*\(.*?\n\1\);\n", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL: instance {instance} not found in {parent.name}")
    block = found.group(0)
    module = found.group(2)
    copy, copy_path = clone_module(folder, module, suffix)
    clone_below(folder, copy_path, suffix)
    array_block = block.replace(module, copy, 1)
    indent = found.group(1)

    def nest(lines):
        return "".join("  " + line if line.strip() else line for line in lines.splitlines(keepends=True))

    choice = (f"{indent}if ({condition}) begin : g_array\n{nest(array_block)}"
              f"{indent}end else begin : g_macro\n{nest(block)}{indent}end\n")
    parent.write_text(text.replace(block, choice))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("name")
    parser.add_argument("folder", help="copy of the RTL, changed in place")
    parser.add_argument("--top", default="router")
    parser.add_argument("--arrays", action="store_true", help="write the row's memories as arrays")
    parser.add_argument("--mutant", action="store_true", help="apply the row's change")
    parser.add_argument("--strip", default="",
                        help="instance path that the top stands in for, taken off the row's paths")
    args = parser.parse_args()

    mutant = read_mutant(args.table, args.name)
    if args.strip:
        for field in ("instance", "arrays"):
            paths = mutant[field].split(",")
            if not all(path.startswith(args.strip + ".") for path in paths):
                sys.exit(f"FAIL: the row's {field} '{mutant[field]}' does not lie below {args.strip}")
            mutant[field] = ",".join(path[len(args.strip) + 1:] for path in paths)
    folder = Path(args.folder)

    # Change the one text in a copy of the mutated instance's module, before the memories are
    # chosen, so that both sides of a choice carry it
    if args.mutant:
        parent = clone_path(folder, args.top, mutant["instance"].split("."), args.name)
        text = parent.read_text()
        count = text.count(mutant["text"])
        if count != 1:
            sys.exit(f"FAIL: '{mutant['text']}' found {count} times in {parent.name}, not once")
        parent.write_text(text.replace(mutant["text"], mutant["replacement"]))
        print(f"mutant {args.name} in {mutant['instance']} ({parent.stem}), expected {mutant['expected']}")
        print(f"  {mutant['text']}")
        print(f"  {mutant['replacement']}")

    # Replace the memory macros below each listed instance, in both designs alike
    if args.arrays:
        for path in mutant["arrays"].split(","):
            if "[" in path:
                select_arrays(folder, args.top, path)
            else:
                suffix = "arrays_" + path.replace(".", "_")
                clone_below(folder, clone_path(folder, args.top, path.split("."), suffix), suffix)
            print(f"memories below {path} written as arrays")


if __name__ == "__main__":
    main()
