#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_port.py  Netlist copy without one output port
# ----------------------------------------------------------------------

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Port list of the top module, then its declaration as a plain wire
text = re.sub(r"(\bmodule\s+\w+\s*\()(.*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",")
                                              if p.strip() != port) + m.group(3),
              text, count=1, flags=re.S)
text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                      lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output {port} in {source}")
open(target, "w").write(text)
