# ==============================================================================
# drop_port.py : turn an output port of a netlist into a wire
# ==============================================================================
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+cht\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name != port)
text = text[: header.start(1)] + "\n    " + kept + text[header.end(1) :]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output {port}")

sys.stdout.write(text)
