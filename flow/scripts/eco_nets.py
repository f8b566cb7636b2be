#!/usr/bin/env python3
"""Net lists around the routing of a metal-only ECO.

access: the net of the pin that the detailed router found without an access
point (DRT-1231) in a route log, appended to a list of nets to route again.
differ: the nets whose connections or wiring differ between two DEFs of the
same design, with the changed nets of the patch, for the final stage.
"""

import argparse
import re
import sys


def fail(message):
    print(f"ECO NETS ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_names(path):
    names = [line.strip() for line in read(path).splitlines() if line.strip()]
    return names


def nets(text, path):
    """Name to (connections, wiring) of each statement in the NETS section."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail(f"no NETS section in {path}")
    result = {}
    current = []
    for line in match.group(2).splitlines():
        current.append(line)
        if line.rstrip().endswith(";"):
            tokens = " ".join(current).split()
            current = []
            if len(tokens) < 2 or tokens[0] != "-":
                fail(f"unexpected net statement in {path}: {' '.join(tokens)[:80]}")
            position = 2
            connections = []
            while position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position)
                connections.append(" ".join(tokens[position + 1:end]))
                position = end + 1
            result[tokens[1]] = (sorted(connections), " ".join(tokens[position:]))
    if current and "".join(current).strip():
        fail(f"the NETS section of {path} ends inside a statement")
    if len(result) != int(match.group(1)):
        fail(f"{path} counts {match.group(1)} nets but holds {len(result)}")
    return result


def access(arguments):
    log = read(arguments.log)
    pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", log)
    if not pins:
        fail(f"{arguments.log} shows no pin without an access point, so another attempt would not help")
    pin = pins[0]
    instance, _, terminal = pin.rpartition("/")
    if not instance:
        fail(f"cannot split the pin {pin}")
    wanted = f"{instance} {terminal}"
    found = [name for name, (connections, _) in nets(read(arguments.def_file), arguments.def_file).items()
             if wanted in connections]
    if len(found) != 1:
        fail(f"pin {pin} is on {len(found)} nets of {arguments.def_file}")
    listed = read_names(arguments.nets) if arguments.nets else []
    if found[0] in listed:
        fail(f"net {found[0]} of pin {pin} was already routed again, and its pin still has no access point")
    with open(arguments.nets, "a") as channel:
        channel.write(found[0] + "\n")
    print(f"pin {pin} without an access point: net {found[0]} is routed again in the next attempt")


def differ(arguments):
    before = nets(read(arguments.start), arguments.start)
    after = nets(read(arguments.final), arguments.final)
    changed = set(read_names(arguments.changed))
    missing = changed - set(after)
    if missing:
        fail(f"changed nets not in {arguments.final}: {' '.join(sorted(missing)[:10])}")
    names = set(changed)
    names |= {name for name in after if name not in before or before[name] != after[name]}
    removed = set(before) - set(after)
    if removed:
        fail(f"nets removed in {arguments.final}: {' '.join(sorted(removed)[:10])}")
    for name in sorted(names):
        print(name)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("access")
    command.add_argument("def_file")
    command.add_argument("log")
    command.add_argument("nets")
    command.set_defaults(run=access)
    command = commands.add_parser("differ")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("changed")
    command.set_defaults(run=differ)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
