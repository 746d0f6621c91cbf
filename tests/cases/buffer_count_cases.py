import re
import sys
from pathlib import Path

netlist, folder = Path(sys.argv[1]), Path(sys.argv[2])
text = netlist.read_text()
end = text.rindex("endmodule")

# An inverter pair and a buffer behind it, on the first input port
port = re.search(r"^\s*input\s+(?!\[)(\w+)\s*;", text, re.M)
if not port:
    sys.exit(f"no scalar input port in {netlist}")
added = (f" sg13g2_inv_1 case_pair_first (.A({port.group(1)}),\n    .Y(case_pair_net));\n"
         f" sg13g2_inv_1 case_pair_second (.A(case_pair_net),\n    .Y(case_buffer_net));\n"
         f" sg13g2_buf_1 case_buffer (.A(case_buffer_net),\n    .X(case_buffer_out));\n")
(folder / "added.v").write_text(text[:end] + added + text[end:])

# The first buffer's cell renamed to one that no library has
unknown, count = re.subn(r"^(\s*)sg13g2_buf_1(\s)", r"\1sg13g2_buf_99\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no sg13g2_buf_1 in {netlist}")
(folder / "unknown_cell.v").write_text(unknown)
