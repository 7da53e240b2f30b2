"""Fail a stage whose log shows an error or a constraint that matched nothing."""
import re
import sys

PATTERNS = [
    re.compile(r"\[ERROR "),
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-0471\]"),
    re.compile(r"^ERROR:", re.M),
]

text = open(sys.argv[1], errors="replace").read()
hits = [line for line in text.splitlines() if any(p.search(line) for p in PATTERNS)]
for line in hits[:20]:
    print(f"{sys.argv[1]}: {line}")
sys.exit(1 if hits else 0)
