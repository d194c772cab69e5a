#!/usr/bin/env python3
import re
import sys

# the netlist without one output port, whose nets stay as wires, for an equivalence check against a
# reference that lacks the port
port = sys.argv[1]
text = sys.stdin.read()
header, _, body = text.partition(");")
header = re.sub(r",\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(port), "", header)
header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
body, count = re.subn(r"^(\s*)output(\s+\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, body, flags=re.M)
if count != 1:
    sys.exit("drop_port: no output declaration of %s" % port)
sys.stdout.write(header + ");" + body)
