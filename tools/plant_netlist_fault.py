#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant_netlist_fault.py : invert one LUT in a synthesized netlist copy
# ---------------------------------------------------------------------------
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="prach_top.json written by flow/synth.sh")
    parser.add_argument("out", help="folder for the faulty prach_top.json")
    parser.add_argument("--flop", default="eth.u_mac_tx.tx_data[0]",
                        help="flip-flop output whose data LUT is inverted")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = design["modules"]["prach_top"]

    # Flop output bit
    name, _, index = args.flop.partition("[")
    index = int(index.rstrip("]")) if index else 0
    if name not in top["netnames"]:
        sys.exit("plant_netlist_fault: no net %s in the netlist" % name)
    bit = top["netnames"][name]["bits"][index]

    flops = [cell for cell in top["cells"].values()
             if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [bit]]
    if len(flops) != 1:
        sys.exit("plant_netlist_fault: %d flip-flops drive %s" % (len(flops), args.flop))
    data = flops[0]["connections"]["DI"]

    luts = [(label, cell) for label, cell in top["cells"].items()
            if cell["type"] == "LUT4" and cell["connections"]["Z"] == data]
    if len(luts) != 1:
        sys.exit("plant_netlist_fault: the data input of %s has no LUT4 driver" % args.flop)
    label, lut = luts[0]

    # Inverted truth table
    table = lut["parameters"]["INIT"]
    lut["parameters"]["INIT"] = "".join("1" if b == "0" else "0" for b in table)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "prach_top.json"), "w") as handle:
        json.dump(design, handle)
    print("inverted LUT4 %s (INIT %s to %s) feeding %s"
          % (label, table, lut["parameters"]["INIT"], args.flop))


if __name__ == "__main__":
    main()
