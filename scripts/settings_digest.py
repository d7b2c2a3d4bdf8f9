#!/usr/bin/env python3
# ==============================================================================
# settings_digest.py: hash of chosen sections of the layout settings
# ==============================================================================

import hashlib
import re
import sys

RULE = re.compile(r"^# -{20,}\n# (.+)\n# -{20,}\n", re.M)

path, *titles = sys.argv[1:]
text = open(path).read()

heads = list(RULE.finditer(text))
sections = {"": text[: heads[0].start()] if heads else text}
for index, head in enumerate(heads):
    end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
    sections[head.group(1).strip()] = text[head.start() : end]

# With no title given, the whole file counts
chosen = [""] + titles if titles else list(sections)
missing = [title for title in chosen if title not in sections]
if missing:
    sys.exit(f"settings_digest: no section {', '.join(missing)} in {path}")

digest = hashlib.sha256()
for title in chosen:
    digest.update(sections[title].encode())
print(digest.hexdigest())
