#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice_nets: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    """First and last line index of a section's body, and its count."""
    start = next((at for at, line in enumerate(lines) if re.match(rf"{name} (\d+) ;$", line)), None)
    end = next((at for at, line in enumerate(lines) if line.rstrip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no {name} section")
    return start + 1, end, int(lines[start].split()[1])


def statements(lines, first, last, path):
    """The section's statements in order, each as (name, lines)."""
    found, current = [], None
    for at in range(first, last):
        line = lines[at]
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"{path} line {at + 1}: expected a new statement, read {line.strip()[:60]}")
            current = (match[1], [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        fail(f"{path}: the statement of {current[0]} is not closed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF that keeps every other net")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in read(args.nets) if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    start, scratch = read(args.start), read(args.scratch)

    first, last, count = section(start, "NETS", args.start)
    kept = statements(start, first, last, args.start)
    if len(kept) != count:
        fail(f"{args.start} declares {count} nets and holds {len(kept)}")
    scratch_first, scratch_last, _ = section(scratch, "NETS", args.scratch)
    routed = dict(statements(scratch, scratch_first, scratch_last, args.scratch))
    missing = [name for name in names if name not in routed]
    if missing:
        fail(f"{args.scratch} has no regular net {', '.join(missing)}")

    # Vias that the router made for the changed nets come along with them.
    via_first, via_last, via_count = section(start, "VIAS", args.start)
    start_vias = {name for name, _ in statements(start, via_first, via_last, args.start)}
    scratch_vias = dict(statements(scratch, *section(scratch, "VIAS", args.scratch)[:2], args.scratch))
    used = {word for name in names for word in re.findall(r"\)\s+(\S+)", "".join(routed[name])) if word in scratch_vias}
    new_vias = sorted(used - start_vias)

    replaced = {name for name, _ in kept} & set(names)
    added = sorted(set(names) - replaced)
    merged = [(name, routed[name] if name in replaced else body) for name, body in kept]
    for name in added:
        at = next((at for at, (other, _) in enumerate(merged) if other.encode() > name.encode()), len(merged))
        merged.insert(at, (name, routed[name]))

    output = start[:via_first - 1]
    output.append(f"VIAS {via_count + len(new_vias)} ;\n")
    output += start[via_first:via_last]
    output += [line for name in new_vias for line in scratch_vias[name]]
    output += start[via_last:first - 1]
    output.append(f"NETS {count + len(added)} ;\n")
    output += [line for _, body in merged for line in body]
    output += start[last:]
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice_nets: {len(replaced)} nets replaced ({', '.join(sorted(replaced))}), "
          f"{len(added)} added ({', '.join(added)}), {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
