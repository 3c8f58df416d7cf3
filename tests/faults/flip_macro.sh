#!/usr/bin/env bash
# Writes a copy of a placed DEF with the first data macro turned from S (R180) to N (R0).
set -euo pipefail
python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r'(fakeram_256x128 \+ (?:FIXED|PLACED) \( \d+ \d+ \)) S ;')
changed, count = pattern.subn(r'\1 N ;', text, count=1)
if count != 1:
    sys.exit("no data macro in orientation S")
open(sys.argv[2], 'w').write(changed)
PY
