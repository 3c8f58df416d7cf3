#!/usr/bin/env bash
# Writes a copy of a DEF with every fifth placed logic cell one site to the right.
set -euo pipefail
python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'( (?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_(?:L|SL|R) \+ PLACED \( )(\d+)( \d+ \))')
count = 0

def move(match):
    global count
    count += 1
    if count % 5:
        return match.group(0)
    return f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"

changed = pattern.sub(move, text)
if count < 5:
    sys.exit("no placed logic cells")
open(sys.argv[2], 'w').write(changed)
PY
