import os
import shutil
import subprocess
import sys

import klayout.db as db

# arguments: level, work folder, then the LEF and GDS of each block, as flow/gds.py takes them
level, work = sys.argv[1:3]
blocks = [os.path.abspath(path) for path in sys.argv[3:]]
root = os.getcwd()
source = os.environ.get("SOURCE", f"build/{level}")
final = f"{source}/final.gds"


def fail(text):
    print(f"gds {level}: FAIL, {text}")
    sys.exit(1)


# The GDS merge runs again on the routed DEF in a folder of its own, where it finds the DEF at its usual
# path, and its layout must equal the signed-off GDS. The dates of the two files say nothing, because a
# repeated finishing stage rewrites the DEF unchanged.
stream = os.path.join(work, "gds")
shutil.rmtree(stream, ignore_errors=True)
os.makedirs(os.path.join(stream, "build", level))
os.symlink(os.path.join(root, source, "final.def"), os.path.join(stream, "build", level, "final.def"))
environment = dict(os.environ, KIT=os.path.abspath(os.environ.get("KIT", "build/kit")))
with open(os.path.join(work, "gds.log"), "w") as log:
    merge = subprocess.run([sys.executable, os.path.join(root, "flow", "gds.py"), level, *blocks],
                           cwd=stream, env=environment, stdout=log, stderr=subprocess.STDOUT)
if merge.returncode != 0:
    fail(f"the GDS merge of final.def failed, see {work}/gds.log")

signed = db.Layout()
signed.read(final)
fresh = db.Layout()
fresh.read(os.path.join(stream, "build", level, "final.gds"))
if not db.LayoutDiff().compare(signed, fresh, db.LayoutDiff.Silent):
    fail(f"{final} differs from the GDS merge of {source}/final.def")
shutil.rmtree(stream)
print(f"gds {level}: PASS, {final} equals the GDS merge of {source}/final.def")
