#!/usr/bin/env python3
# SLVT share check

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_SUFFIX = "_SL"
LEAF_MASTER = re.compile(r".*_(R|L|SL|SRAM)$")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^(?P<master>{IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?(?P<name>{IDENTIFIER})\s*(?:\[[^\]]*\])?\s*\(.*\)$", re.S)


class InputError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def verilog_statements(text):
    """Yield (line, statement) with comments, attributes and directives taken out."""
    pattern = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|;|[\w$]+|[^\w$;\\/`(]+|.", re.S)
    line = 1
    start = None
    parts = []
    for match in pattern.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*", "(*", "`")):
            line += token.count("\n")
            continue
        if start is None and token.strip():
            start = line
        line += token.count("\n")
        if token == ";" or token == "endmodule":
            if token == "endmodule":
                parts.append(token)
            statement = " ".join("".join(parts).split())
            if statement:
                yield start, statement
            start = None
            parts = []
        else:
            parts.append(token)
    if "".join(parts).strip():
        yield start, " ".join("".join(parts).split())


def parse_verilog(path, text):
    modules = {}
    module = None
    for line, statement in verilog_statements(text):
        keyword = statement.split()[0].rstrip("(")
        if keyword == "module":
            if module is not None:
                raise InputError(f"{path}:{line}: module inside module {module}")
            match = re.match(rf"module\s+({IDENTIFIER})", statement)
            if not match:
                raise InputError(f"{path}:{line}: unparsed module header: {statement[:80]}")
            module = match.group(1)
            modules[module] = Counter()
        elif keyword == "endmodule":
            if module is None:
                raise InputError(f"{path}:{line}: endmodule without module")
            module = None
        elif keyword in DECLARATIONS:
            if module is None:
                raise InputError(f"{path}:{line}: declaration outside a module: {statement[:80]}")
        else:
            match = INSTANCE.match(statement)
            if module is None or not match:
                raise InputError(f"{path}:{line}: unparsed statement: {statement[:80]}")
            modules[module][match.group("master").lstrip("\\")] += 1
    if module is not None:
        raise InputError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def parse_def(path, text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError(f"{path}: no DESIGN or COMPONENTS section")
    counts = Counter()
    body_line = text[:section.start(2)].count("\n") + 1
    for number, statement in enumerate(section.group(2).split(";")):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", statement)
        if not match:
            raise InputError(f"{path}: unparsed component near line {body_line}: {statement[:80]}")
        counts[match.group(2)] += 1
    if sum(counts.values()) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS gives {section.group(1)} and {sum(counts.values())} were read")
    return {design.group(1): counts}


def expand(name, modules, trail=()):
    """Return the leaf cell count of one copy of a module, with its submodules."""
    if name in trail:
        raise InputError(f"module {name} instantiates itself")
    total = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, inner in expand(master, modules, trail + (name,)).items():
                total[leaf] += count * inner
        elif LEAF_MASTER.match(master):
            total[master] += count
        else:
            raise InputError(f"{name} holds {count} of {master}, which is no kit cell, and no netlist or layout of it was given")
    return total


def share(counts):
    logic = {master: count for master, count in counts.items() if not PHYSICAL_MASTER.match(master)}
    cells = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if master.endswith(SLVT_SUFFIX))
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or layout, with its levels")
    parser.add_argument("files", nargs="+", help="netlists (.v) or layouts (.def), one for each level")
    parser.add_argument("--top", help="top module; default: the one that no other instantiates")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    arguments = parser.parse_args()

    # Read every level
    modules = {}
    for path in arguments.files:
        print(f"slvt: reading {path}", flush=True)
        text = read_text(path)
        parsed = parse_def(path, text) if re.search(r"\.def(\.gz)?$", path) else parse_verilog(path, text)
        for name, counts in parsed.items():
            if name in modules and sum(modules[name].values()):
                if sum(counts.values()):
                    raise InputError(f"module {name} is given twice")
                continue
            modules[name] = counts
            print(f"slvt: {path} holds {name} with {sum(counts.values())} instances", flush=True)

    # Find the top
    used = {master for counts in modules.values() for master in counts}
    tops = [arguments.top] if arguments.top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        raise InputError(f"cannot tell the top among {sorted(modules)}; name it with --top")
    top = tops[0]

    # Count each level and the whole
    for name, counts in modules.items():
        if not sum(counts.values()):
            raise InputError(f"module {name} is empty; give the netlist or layout of the level")
        cells, slvt = share({master: count for master, count in counts.items() if LEAF_MASTER.match(master)})
        copies = ""
        if name != top:
            copies = f", {sum(counts[name] for counts in modules.values())} copies in the hierarchy"
        print(f"slvt: level {name}: {slvt} of {cells} own cells are SLVT ({100.0 * slvt / max(cells, 1):.2f}%){copies}", flush=True)
    cells, slvt = share(expand(top, modules))
    if not cells:
        raise InputError(f"{top} holds no logic cell")
    percent = 100.0 * slvt / cells
    verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
    print(f"{verdict} slvt_share: {percent:.2f}% ({slvt} of {cells} cells of {top}), at most {arguments.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL slvt_share: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL slvt_share: crashed: {type(error).__name__}: {error}")
        sys.exit(2)
