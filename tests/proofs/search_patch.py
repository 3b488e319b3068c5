#!/usr/bin/env python3
# ===========================================================================
# search_patch.py
# Applies a patch by searching for its changed lines
# ===========================================================================
"""Usage: search_patch.py PATCH DIRECTORY

For an RTL whose lines around a change have moved or been edited. Each hunk
is applied where its removed lines, with as much of its context as still
matches, stand exactly once in the file. Fails on a hunk found nowhere or
in more than one place.
"""
import re
import sys


def fail(message):
    print(f"search_patch: FAIL  {message}")
    sys.exit(1)


def read_hunks(path):
    files = []
    old_left = new_left = 0
    for line in open(path).read().split("\n"):
        if old_left or new_left:
            kind, text = (line[:1] or " "), line[1:]
            files[-1][1][-1].append((kind, text))
            old_left -= kind != "+"
            new_left -= kind != "-"
        elif line.startswith("+++ "):
            files.append((re.sub(r"^b/", "", line[4:].split("\t")[0].strip()), []))
        elif line.startswith("@@"):
            counts = re.match(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@", line)
            if not counts or not files:
                fail(f"unreadable hunk header {line}")
            old_left = int(counts.group(1) or 1)
            new_left = int(counts.group(2) or 1)
            files[-1][1].append([])
    return files


def places(lines, block):
    return [i for i in range(len(lines) - len(block) + 1) if lines[i:i + len(block)] == block]


# Context is dropped from both ends, one line at a time, until the rest
# stands exactly once
def apply_hunk(lines, hunk, name):
    changed = [i for i, (kind, _) in enumerate(hunk) if kind != " "]
    before, after = changed[0], len(hunk) - 1 - changed[-1]
    for trim in range(max(before, after) + 1):
        part = hunk[min(trim, before):len(hunk) - min(trim, after)]
        old = [text for kind, text in part if kind != "+"]
        new = [text for kind, text in part if kind != "-"]
        if not old:
            break
        found = places(lines, old)
        if len(found) == 1:
            return lines[:found[0]] + new + lines[found[0] + len(old):], trim
        if len(found) > 1:
            fail(f"{name}: a hunk stands in {len(found)} places")
    fail(f"{name}: a hunk is found nowhere")


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    try:
        files = read_hunks(sys.argv[1])
    except OSError as error:
        fail(str(error))
    if not any(hunks for _, hunks in files):
        fail(f"{sys.argv[1]} holds no hunk")
    for name, hunks in files:
        path = f"{sys.argv[2]}/{name}"
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            fail(str(error))
        for hunk in hunks:
            lines, trim = apply_hunk(lines, hunk, name)
            print(f"search_patch: {name}: hunk applied with {trim} context lines dropped at each end")
        open(path, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
