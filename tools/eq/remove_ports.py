import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",")]
missing = [n for n in names if n not in ports]
if missing:
    sys.exit("no such port: " + " ".join(missing))
kept = ", ".join(p for p in ports if p not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit("no output declaration of " + name)

sys.stdout.write(text)
