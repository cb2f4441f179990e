# RTL files of the tree or of a commit

import json
import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def rtl_files(rtl, commit, work, say, fail):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    names = [os.path.basename(path) for path in design.get("files", [])]
    if not names:
        fail("design.json lists no RTL files")

    # Take the files of a commit from git, read-only
    if commit:
        folder = os.path.join(work, "rtl_" + commit[:12])
        os.makedirs(folder, exist_ok=True)
        for name in names:
            result = subprocess.run(["git", "-C", ROOT, "show", "%s:rtl/%s" % (commit, name)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                fail("cannot read rtl/%s at %s: %s" % (name, commit, result.stderr.strip()))
            with open(os.path.join(folder, name), "w") as stream:
                stream.write(result.stdout)
        rtl = folder
    files = [os.path.join(rtl, name) for name in names]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail("missing RTL files: " + ", ".join(missing))
    say("reading %d RTL files from %s" % (len(files), os.path.relpath(rtl, ROOT)))
    return rtl, files, design["top"]
