#!/usr/bin/env python3
"""Copy of a flat layout netlist for the equivalence check."""
import argparse
import hashlib
import re
import sys


def remove_output(text, port):
    head, separator, body = text.partition(");")
    open_at = head.index("(") + 1
    names = [name.strip() for name in head[open_at:].split(",")]
    if port not in names:
        sys.exit(f"netlist_copy: no port {port} in the module header")
    names.remove(port)
    head = head[:open_at] + ",\n    ".join(names)

    # The nets stay as wires, so that the cells driving them still connect.
    pattern = r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s;)" % re.escape(port)
    body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return head + separator + body


def swap_pins(text, cell, first_pin, second_pin):
    pattern = r"^ (%s\S*) (\S+) \((.*?)\);" % re.escape(cell)
    instance = re.search(pattern, text, flags=re.M | re.S)
    if not instance:
        sys.exit(f"netlist_copy: no instance of {cell}")
    pins = instance.group(3)
    nets = {}
    for pin in (first_pin, second_pin):
        connection = re.search(r"\.%s\(([^)]*)\)" % re.escape(pin), pins)
        if not connection:
            sys.exit(f"netlist_copy: {instance.group(2)} has no pin {pin}")
        nets[pin] = connection.group(1)
    if nets[first_pin] == nets[second_pin]:
        sys.exit(f"netlist_copy: {first_pin} and {second_pin} of {instance.group(2)} share a net")

    swapped = re.sub(r"\.(%s|%s)\(([^)]*)\)" % (re.escape(first_pin), re.escape(second_pin)),
                     lambda pin: ".%s(%s)" % (pin.group(1),
                                              nets[second_pin if pin.group(1) == first_pin
                                                   else first_pin]),
                     pins)
    print(f"netlist_copy: {instance.group(1)} {instance.group(2)}: {first_pin} ({nets[first_pin]}) "
          f"and {second_pin} ({nets[second_pin]}) swapped")
    return text[:instance.start(3)] + swapped + text[instance.end(3):]


def rename(text, old, new):
    """An instance takes the name of the RTL register that it holds, escaped as the netlist
    writes register names."""
    escaped = new if re.fullmatch(r"[A-Za-z_]\w*", new) else "\\" + new + " "
    if re.search(r"^ \S+ %s\s*\(" % re.escape(escaped), text, flags=re.M):
        sys.exit(f"netlist_copy: an instance is already named {new}")
    pattern = r"^( \S+ )%s(\s*\()" % re.escape(old)
    text, count = re.subn(pattern, lambda match: match.group(1) + escaped + match.group(2), text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_copy: no instance {old}")
    print(f"netlist_copy: {old} renamed {new}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-pins", nargs=3, metavar=("CELL", "PIN", "PIN"),
                        help="swap two input nets of the first instance of CELL")
    parser.add_argument("--digest", metavar="FILE", help="sha256 of the source as read")
    parser.add_argument("--renames", metavar="FILE",
                        help="lines CELL NAME: instance CELL takes the name NAME, for a spare flop "
                             "that holds register NAME")
    arguments = parser.parse_args()

    with open(arguments.source, "rb") as source:
        data = source.read()
    text = data.decode()

    for port in arguments.remove_output:
        text = remove_output(text, port)
    if arguments.swap_pins:
        text = swap_pins(text, *arguments.swap_pins)
    if arguments.renames:
        pairs = [line.split() for line in open(arguments.renames) if line.strip()]
        if not pairs or any(len(pair) != 2 for pair in pairs):
            sys.exit(f"netlist_copy: {arguments.renames} holds no CELL NAME lines")
        for old, new in pairs:
            text = rename(text, old, new)

    with open(arguments.copy, "w") as copy:
        copy.write(text)
    if arguments.digest:
        with open(arguments.digest, "w") as digest:
            digest.write(hashlib.sha256(data).hexdigest() + "\n")


if __name__ == "__main__":
    main()
