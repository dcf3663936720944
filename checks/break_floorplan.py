import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Turn the first memory placed R0 (N in DEF) upside down.
text, turned = re.subn(r"(- \S+ fakeregfile_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N ;", r"\1S ;", text, count=1)

# Move mem_req_valid from the notch's west edge to the north edge of the die.
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))
text, moved = re.subn(r"(- mem_req_valid \+ NET .*?\+ FIXED \( )-?\d+ -?\d+( \) \w+ ;)",
                      lambda m: "%s%d %d%s" % (m.group(1), 20000, top - 500, m.group(2)), text, count=1, flags=re.S)

if turned != 1 or moved != 1:
    sys.exit("could not break the layout: %d memories turned, %d pins moved" % (turned, moved))
open(target, "w").write(text)
