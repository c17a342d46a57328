#!/usr/bin/env python3
"""Base layer manifest of a layout"""

import argparse
import gzip
import hashlib
import re
import sys
import time

GENERATOR = "scripts/base_manifest.py"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
KINDS = ("missing", "added", "moved", "master", "orientation")
SHOWN = 5


class Fault(Exception):
    pass


PREFIX = {"write": "base-manifest", "check": "base-check"}
command = "write"


def say(message):
    print("%s: %s" % (PREFIX[command], message), flush=True)


def read_components(path):
    """Components of a DEF as {name: (master, x, y, orient)}, in DEF units."""
    components = {}
    expected = None
    section = False
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Fault("cannot read DEF %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if not section:
                if line.startswith("COMPONENTS "):
                    words = line.split()
                    if len(words) < 3 or not words[1].isdigit():
                        raise Fault("%s:%d: cannot read the COMPONENTS header" % (path, number))
                    expected = int(words[1])
                    section = True
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            pending = pending + " " + text if pending else text
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            found = LOCATION.search(match.group(3)) if match else None
            if not found:
                raise Fault("%s:%d: cannot read a placed component in: %s" % (path, number, pending[:120]))
            name = match.group(1)
            if name in components:
                raise Fault("%s:%d: component %s given twice" % (path, number, name))
            components[name] = (match.group(2), int(found.group(2)), int(found.group(3)), found.group(4))
            pending = ""
        else:
            raise Fault("%s: no complete COMPONENTS section" % path)

        # a DEF cut short is no layout to compare
        for line in handle:
            if line.startswith("END DESIGN"):
                break
        else:
            raise Fault("%s: no END DESIGN line" % path)
    if len(components) != expected:
        raise Fault("%s: %d components against the section's count of %d" % (path, len(components), expected))
    return components


def body_lines(components):
    return ["%s %s %d %d %s\n" % ((name,) + components[name]) for name in sorted(components)]


def digest(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode())
    return sha.hexdigest()


def write(args):
    start = time.time()
    say("reading %s" % args.def_file)
    components = read_components(args.def_file)
    lines = body_lines(components)
    header = ["# base layer manifest: name master x y orient (DEF units)\n",
              "# generator %s\n" % GENERATOR,
              "# def %s\n" % args.def_file,
              "# components %d\n" % len(lines),
              "# sha256 %s\n" % digest(lines)]
    # Give the gzip header no file name and no time, so that the same DEF gives the same bytes
    with open(args.out, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
            stream.write("".join(header + lines).encode())
    say("wrote %s: %d components, sha256 %s (%.1f s)" % (args.out, len(lines), digest(lines)[:16], time.time() - start))


def read_manifest(path):
    fields = {}
    lines = []
    try:
        with gzip.open(path, "rt") as stream:
            for line in stream:
                if line.startswith("#"):
                    words = line[1:].split(None, 1)
                    if len(words) == 2 and not lines:
                        fields[words[0]] = words[1].strip()
                    continue
                lines.append(line)
    except (OSError, EOFError) as error:
        raise Fault("cannot read the manifest %s: %s" % (path, error))
    for field in ("generator", "def", "components", "sha256"):
        if field not in fields:
            raise Fault("the manifest %s has no %s header line" % (path, field))
    if fields["generator"] != GENERATOR:
        raise Fault("the manifest %s was written by %s" % (path, fields["generator"]))
    if not fields["components"].isdigit() or int(fields["components"]) != len(lines):
        raise Fault("the manifest %s holds %d components against its count of %s"
                    % (path, len(lines), fields["components"]))
    if digest(lines) != fields["sha256"]:
        raise Fault("the manifest %s was edited: its body hashes to %s, not to its sha256 %s"
                    % (path, digest(lines)[:16], fields["sha256"][:16]))
    components = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5 or words[0] in components:
            raise Fault("the manifest %s has a bad body line %d: %s" % (path, number, line.strip()))
        try:
            components[words[0]] = (words[1], int(words[2]), int(words[3]), words[4])
        except ValueError:
            raise Fault("the manifest %s has a bad body line %d: %s" % (path, number, line.strip()))
    return fields, components


def check(args):
    start = time.time()
    say("reading %s" % args.manifest)
    fields, base = read_manifest(args.manifest)
    say("%d components from %s, sha256 %s" % (len(base), fields["def"], fields["sha256"][:16]))
    say("reading %s" % args.def_file)
    layout = read_components(args.def_file)
    say("%d components" % len(layout))

    # compare component by component
    differences = {kind: [] for kind in KINDS}
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            differences["missing"].append("%s %s is missing" % (name, base[name][0]))
            continue
        if name not in base:
            differences["added"].append("%s %s is added at (%d, %d)" % ((name,) + layout[name][:3]))
            continue
        master, x, y, orient = base[name]
        new_master, new_x, new_y, new_orient = layout[name]
        if (x, y) != (new_x, new_y):
            differences["moved"].append("%s moved from (%d, %d) to (%d, %d)" % (name, x, y, new_x, new_y))
        if master != new_master:
            differences["master"].append("%s is %s, not %s" % (name, new_master, master))
        if orient != new_orient:
            differences["orientation"].append("%s is %s, not %s" % (name, new_orient, orient))

    total = sum(len(found) for found in differences.values())
    counts = ", ".join("%d %s" % (len(differences[kind]), kind) for kind in KINDS)
    if total:
        for kind in KINDS:
            for line in differences[kind][:SHOWN]:
                say("FAIL %s" % line)
        raise Fault("%s differs from the base layers, %d difference%s: %s"
                    % (args.def_file, total, "" if total == 1 else "s", counts))
    say("passed, %s matches the base layers of %s in all %d components (%.1f s)"
        % (args.def_file, fields["def"], len(base), time.time() - start))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the manifest of a DEF")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--out", required=True, help="gzip-compressed manifest")
    checker = commands.add_parser("check", help="compare a DEF with a manifest")
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--manifest", required=True)
    args = parser.parse_args()
    global command
    command = args.command
    try:
        write(args) if args.command == "write" else check(args)
    except Fault as fault:
        say("FAIL %s" % fault)
        sys.exit(1)


if __name__ == "__main__":
    main()
