#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Slice inputs that the top drives from its own registers. Their changes reach the slice at its mean
# clock arrival, as the top's tree is balanced to the slice's clock pin. The header inputs come from
# the testbench at the falling edge, and the scan and mode inputs are held, so they keep no delay.
REGISTERED = re.compile(r"^(rst_n|req_credit|cfg_wr_valid|cfg_wr_addr\[\d+\]|cfg_wr_data\[\d+\])$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="the slice's SDF, whose port wires tell which inputs are used")
    parser.add_argument("latency", help="the slice's mean clock arrival in ns")
    parser.add_argument("instance", help="the slice's instance below the SDF's scope")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.sdf).read_text()
    ports = sorted(set(re.findall(r"^\s*\(INTERCONNECT\s+(\S+)\s", text, re.M)))
    ports = [port for port in ports if REGISTERED.match(port)]
    if "rst_n" not in ports or not any(port.startswith("cfg_wr_data") for port in ports):
        sys.exit(f"{args.sdf}: no wires from rst_n and cfg_wr_data")
    try:
        latency = float(Path(args.latency).read_text().split()[0])
    except (OSError, ValueError, IndexError):
        sys.exit(f"{args.latency}: no clock arrival")
    if not 0.0 < latency < 7.69:
        sys.exit(f"{args.latency}: clock arrival {latency} ns")

    # The top's registers that drive these inputs, the slices' reset among them, have no reset of
    # their own and change only at a clock edge, so both edges of each input keep the arrival
    rows = []
    for port in ports:
        rows.append(f"    (PORT {port} ({latency:.4f}::{latency:.4f}) ({latency:.4f}::{latency:.4f}))")
    Path(args.output).write_text(f"""(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "fw_top")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "fw_slice")
  (INSTANCE {args.instance})
  (DELAY
   (ABSOLUTE
{chr(10).join(rows)}
   )
  )
 )
)
""")
    print(f"{args.output}: {len(ports)} inputs of {args.instance} launched {latency:.4f} ns after the clock edge")


if __name__ == "__main__":
    main()
