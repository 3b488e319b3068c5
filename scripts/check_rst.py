#!/usr/bin/env python3
# ===========================================================================
# check_rst.py
# Warnings and errors of the reStructuredText documents
# ===========================================================================

import io
import os
import subprocess
import sys

WARNING = 2


def fail(message):
    print(f"rst: FAIL  {message}")
    sys.exit(1)


try:
    import docutils
    from docutils.core import publish_string
    from docutils.readers import standalone
except ImportError as error:
    fail(f"docutils cannot be imported ({error})")


# Documents are named from the repository root. The failing cases in
# tests/cases are left out, because they are bad on purpose.
def tracked_documents():
    try:
        root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True,
                              capture_output=True, text=True).stdout.strip()
        os.chdir(root)
        listing = subprocess.run(["git", "ls-files", "--", "*.rst", ":(exclude)tests/cases/"], check=True,
                                 capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"the tracked documents cannot be listed ({error})")
    return listing.split()


# Every message is taken from the document's reporter as it is raised. The
# settings keep docutils itself silent, so its own report level and the
# messages that the doctree drops do not hide any.
class Reader(standalone.Reader):
    def __init__(self, collect):
        super().__init__()
        self.collect = collect

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.collect)
        return document


def check(path):
    found = []

    def collect(message):
        if message["level"] >= WARNING:
            found.append(message)

    with open(path, encoding="utf-8") as source:
        text = source.read()
    publish_string(text, source_path=path, reader=Reader(collect), writer_name="html5",
                   settings_overrides={"report_level": 5, "halt_level": 5,
                                       "warning_stream": io.StringIO(),
                                       "output_encoding": "unicode"})

    lines = []
    for message in found:
        place = message.get("source") or path
        line = message.get("line")
        where = f"{place}:{line}" if line else place
        words = " ".join(message.children[0].astext().split()) if message.children else ""
        lines.append(f"{where}: ({message['type']}/{message['level']}) {words}")
    return lines


paths = sys.argv[1:] or tracked_documents()
if not paths:
    fail("no .rst files to check")

problems = 0
for path in paths:
    try:
        lines = check(path)
    except (OSError, UnicodeDecodeError) as error:
        lines = [f"{path}: cannot be read ({error})"]
    except Exception as error:
        lines = [f"{path}: docutils stopped ({type(error).__name__}: {error})"]
    for line in lines:
        print(line)
    problems += len(lines)

print(f"rst: documents {len(paths)}, warnings and errors {problems} (docutils {docutils.__version__})")
if problems:
    fail(f"{problems} warnings or errors")
