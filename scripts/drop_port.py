#!/usr/bin/env python3
import re
import sys

port, netlist = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header_end = text.index(");")
header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,?", " ", text[:header_end], count=1)
header = re.sub(r",\s*$", "", header.rstrip())
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text[header_end:], count=1)
sys.stdout.write(header + "\n" + body)
