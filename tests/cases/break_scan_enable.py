"""Copy of a netlist with the scan enable of its first scan flop tied low."""
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"\n SDF\w+ (\S+)\s+\(.*?\);", text, re.S)
if not flop:
    sys.exit("break_scan_enable: no scan flop in " + sys.argv[1])
cell = flop.group(0)
broken, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
if count != 1:
    sys.exit("break_scan_enable: no SE pin on " + flop.group(1))
open(sys.argv[2], "w").write(text.replace(cell, broken, 1))
print("break_scan_enable: SE of " + flop.group(1) + " tied low")
