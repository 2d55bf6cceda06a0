#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"(added|resized|removed|moved|rewired) (\S+) (\S+)( moved)?")


def fail(message):
    print(f"EXCEPT FAIL {message}", file=sys.stderr)
    sys.exit(1)


def moved_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    count = None
    names = []
    for line in lines:
        found = re.fullmatch(r"resized cells that legalization moved: (\d+)", line.strip())
        if found:
            count = int(found[1])
            continue
        found = LINE.fullmatch(line.strip())
        if found and found[4]:
            if found[1] != "resized":
                fail(f"{path}: a {found[1]} cell is marked moved: {line}")
            names.append(found[2].replace("\\", ""))
    if count is None:
        fail(f"{path} gives no count of moved resized cells")
    if count != len(names):
        fail(f"{path} counts {count} moved resized cells and lists {len(names)}")
    # frozen cells that a second repair round moved, the router's diodes aside, and
    # frozen cells that the ECO took out, which the frozen placement counts too
    for line in lines:
        found = LINE.fullmatch(line.strip())
        if found and found[1] == "moved" and "__diode_" not in found[3]:
            names.append(found[2].replace("\\", ""))
        if found and found[1] == "removed":
            names.append(found[2].replace("\\", ""))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the ECO's changes.txt")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail when the list differs, and write nothing")
    args = parser.parse_args()

    names = moved_cells(args.changes)
    text = open(args.config).read()
    pattern = re.compile(r"^except = \[\n(?:    \"[^\"\n]*\",\n)*\]$", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.config} has no single except list in the expected form")
    block = "except = [\n" + "".join(f'    "{name}",\n' for name in names) + "]"
    updated = pattern.sub(lambda _: block, text)
    if args.check:
        if updated != text:
            fail(f"{args.config}: the except list differs from the {len(names)} moved and removed cells of {args.changes}")
        print(f"except list holds the {len(names)} moved and removed cells")
        return
    with open(args.config, "w") as file:
        file.write(updated)
    print(f"except list written with {len(names)} moved and removed cells")


if __name__ == "__main__":
    main()
