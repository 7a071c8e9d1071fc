"""Give the flops of widened register arrays the element names of the RTL.

Synthesis widens some register arrays into words of several elements
(OPT_MEM_WIDEN) and names their flops after the words, NAME[w][k]_reg, so
that such a name gives another element than the RTL's flop of that name.
From the list of scripts/array_words.tcl (PATH NAME WIDTH SIZE OFFSET
FACTOR a line), each such flop is named NAME[e][b]_reg, with
e = OFFSET + w * FACTOR + k // WIDTH and b = k % WIDTH.

Writes the synthesised netlist with these names, and the renames as lines
of PATH OLD NEW for the final stage, which renames the flops of the routed
database from them (flow/stages/array_names.tcl). PATH is the instance
path below the level with dots between names, "." for the level itself.

Usage: array_names.py DESIGN WORDS NETLIST NETLIST_OUT RENAMES_OUT
"""

import re
import sys

MODULE = re.compile(r"^module \\?(\S+) ?\(")
FLOP = re.compile(r"^(\s+\S+ )\\(\S+)\[(\d+)\]\[(\d+)\]_reg(\s+\(.*)$")
INSTANCE = re.compile(r"^\s+\S+ (\\\S+|[A-Za-z_]\w*)\s+\(")


def fail(message):
    sys.exit(f"array_names: {message}")


def read_words(path):
    words = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or not all(f.lstrip("-").isdigit() for f in fields[2:]):
                fail(f"{path}: line not understood: {line.rstrip()}")
            words[(fields[0], fields[1])] = tuple(int(f) for f in fields[2:])
    return words


def module_path(design, name):
    """The instance path of a module that --keep-hierarchy named MODULE$DESIGN.PATH."""
    if name == design:
        return "."
    prefix = f"${design}."
    if prefix not in name:
        return None
    return name.split(prefix, 1)[1]


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-1])
    design, words_path, netlist_path, netlist_out, renames_out = sys.argv[1:]
    words = read_words(words_path)

    with open(netlist_path) as file:
        lines = file.read().split("\n")

    # First the instance names of each module, to find clashes.
    names = {}
    path = None
    for line in lines:
        match = MODULE.match(line)
        if match:
            path = module_path(design, match.group(1))
            names.setdefault(path, set())
            continue
        match = INSTANCE.match(line)
        if match and path is not None:
            names[path].add(match.group(1).lstrip("\\"))

    renames = []
    new_names = {}
    path = None
    out = []
    for line in lines:
        match = MODULE.match(line)
        if match:
            path = module_path(design, match.group(1))
            out.append(line)
            continue
        match = FLOP.match(line)
        if not match or path is None or (path, match.group(2)) not in words:
            out.append(line)
            continue
        head, name, word, bit, tail = match.groups()
        width, size, offset, factor = words[(path, name)]
        word, bit = int(word), int(bit)
        if factor == 1:
            out.append(line)
            continue
        old = f"{name}[{word}][{bit}]_reg"
        if bit >= width * factor:
            fail(f"{path} {old}: bit {bit} is outside a word of {factor} elements of {width} bits")
        element = offset + word * factor + bit // width
        if element >= offset + size:
            fail(f"{path} {old}: element {element} is outside {name}[{offset} +: {size}]")
        new = f"{name}[{element}][{bit % width}]_reg"
        if new == old:
            out.append(line)
            continue
        new_names.setdefault(path, set())
        if new in new_names[path]:
            fail(f"{path} {new}: two flops get this name")
        new_names[path].add(new)
        renames.append((path, old, new))
        out.append(f"{head}\\{new}{tail}")

    # A new name may be an old name that is itself renamed, but no other.
    renamed = {(path, old) for path, old, _ in renames}
    for path, _, new in renames:
        if new in names[path] and (path, new) not in renamed:
            fail(f"{path} {new}: already the name of another instance")

    with open(netlist_out, "w") as file:
        file.write("\n".join(out))
    with open(renames_out, "w") as file:
        for path, old, new in renames:
            file.write(f"{path} {old} {new}\n")
    print(f"array_names: {len(renames)} flops renamed")


if __name__ == "__main__":
    main()
