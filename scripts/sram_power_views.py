#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:\\.|\\\n|[^"\\\n])*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)


class LibertyError(ValueError):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.children = []

    def walk(self, path=()):
        here = path + (f"{self.kind}({','.join(self.args)})",)
        yield self, here
        for child in self.children:
            yield from child.walk(here)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    index = 0

    def line_of(position):
        return text.count("\n", 0, position) + 1

    def fail(message, at=None):
        position = tokens[min(index if at is None else at, len(tokens) - 1)][2] if tokens else 0
        raise LibertyError(f"line {line_of(position)}: {message}")

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            fail(f"expected {value!r}")
        index += 1
        return tokens[index - 1]

    def statement():
        nonlocal index
        kind, name, start, _ = tokens[index]
        if kind != "word":
            fail(f"expected a name, found {name!r}")
        index += 1
        if index >= len(tokens):
            fail(f"{name} ends the file")

        # Simple attribute
        if tokens[index][1] == ":":
            index += 1
            values = 0
            while index < len(tokens) and tokens[index][0] in ("word", "string"):
                index += 1
                values += 1
            if not values:
                fail(f"attribute {name} has no value")
            expect(";")
            return None

        # Group or complex attribute
        expect("(")
        args = []
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1].strip('"'))
            elif tokens[index][1] != ",":
                fail(f"unexpected {tokens[index][1]!r} in the arguments of {name}")
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][1] == "{":
            group = Group(name, args, start)
            index += 1
            while index < len(tokens) and tokens[index][1] != "}":
                child = statement()
                if child is not None:
                    group.children.append(child)
            if index >= len(tokens):
                fail(f"group {name} is not closed", at=len(tokens) - 1)
            group.end = tokens[index][3]
            index += 1
            if index < len(tokens) and tokens[index][1] == ";":
                group.end = tokens[index][3]
                index += 1
            return group
        # The kit writes some complex attributes, such as values, without the closing semicolon.
        if index < len(tokens) and tokens[index][1] == ";":
            index += 1
        return None

    if not tokens:
        raise LibertyError("empty file")
    library = statement()
    if index != len(tokens):
        fail("text after the library group")
    if library is None or library.kind != "library" or len(library.args) != 1:
        raise LibertyError("the file is not one library group")
    return library


def strip(text, library, kind):
    spans = sorted((group.start, group.end) for group, _ in library.walk() if group.kind == kind)
    pieces = []
    position = 0
    for start, end in spans:
        if start < position:
            continue
        line_start = text.rfind("\n", 0, start) + 1
        if not text[line_start:start].strip():
            start = line_start
        line_end = text.find("\n", end)
        if line_end >= 0 and not text[end:line_end].strip():
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(spans)


def leakage(text):
    return [float(value) for value in re.findall(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", text)]


def main():
    parser = argparse.ArgumentParser(description="A copy of an SRAM's Liberty view without internal power")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    name = os.path.basename(args.source).removesuffix(".lib")

    try:
        with open(args.source) as handle:
            text = handle.read()
        library = parse(text)
        cells = [group for group in library.children if group.kind == "cell"]
        if [cell.args for cell in cells] != [[name]] or library.args != [name]:
            raise LibertyError(f"expected library and one cell named {name}")
        stripped, removed = strip(text, library, "internal_power")
        if not removed:
            raise LibertyError("no internal_power group found")

        # The copy must read back with every other group in place.
        copy = parse(stripped)
        kept = [path for group, path in library.walk() if "internal_power" not in " ".join(path)]
        if [path for _, path in copy.walk()] != kept:
            raise LibertyError("groups other than internal_power changed")
    except (OSError, LibertyError) as error:
        print(f"sram_power_views: {args.source}: {error}", file=sys.stderr)
        return 1

    header = (f"/* Run-time copy of {os.path.basename(args.source)} from the kit without its internal power, written by\n"
              f"   scripts/sram_power_views.py. Sign-off counts the SRAM's power from the limits instead. */\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w") as handle:
        handle.write(header + stripped)
    os.replace(args.output + ".tmp", args.output)
    print(f"sram_power_views: {name}: {removed} internal_power groups removed, "
          f"leakage {' '.join(f'{value:g}' for value in leakage(stripped))} uW kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
