import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    name = re.escape(port)
    text, count = re.subn(r"\b(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + name + r"\s*;",
                          r"wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"remove_ports.py: port {port} declared {count} times in {source}")
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [item.strip() for item in header.group(1).split(",")]
    kept = [item for item in names if item != port]
    if len(kept) != len(names) - 1:
        sys.exit(f"remove_ports.py: port {port} not in the module header of {source}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

open(target, "w").write(text)
