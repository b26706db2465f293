#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist with the named output ports turned into plain wires.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="*")
args = parser.parse_args()
source, target, ports = args.source, args.target, args.ports
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]
for port in ports:
    header, listed = re.subn(r",\s*" + re.escape(port) + r"\b", "", header)
    if not listed:
        header, listed = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header)
    body, declared = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                             r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit(f"output {port} not found in {source}")

open(target, "w").write(header + body)
