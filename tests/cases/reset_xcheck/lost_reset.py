import re
import shutil
import sys
from pathlib import Path

# Copy of the RTL in which reg_ack loses its asynchronous reset
root = Path(sys.argv[1])
copy = Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(root / "rtl", copy / "rtl")

path = copy / "rtl" / "sfb_regport.sv"
text = path.read_text()
reset_branch = re.compile(r"(if \(!\w+_rst_n\) begin\n(?:\s*\w+ <= [^;\n]*;\n)*?)\s*reg_ack <= 1'b0;\n")
changed, count = reset_branch.subn(r"\1", text)
if count != 1:
    sys.exit(f"expected one reset of reg_ack in {path}, found {count}")
path.write_text(changed)
print(f"removed the reset of reg_ack in {path}")
