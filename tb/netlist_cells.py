#!/usr/bin/env python3
"""Write simulation models of the ASAP7 L and SL cells from the kit's RVT models."""
import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--out", required=True, help="folder for the models")
    parser.add_argument("--flavour", action="append", default=[], help="threshold suffix (L, SL)")
    parser.add_argument("--skip", action="append", default=[],
                        help="cell whose model the testbench brings (for example ICGx1_ASAP7_75t_L)")
    args = parser.parse_args()

    source = pathlib.Path(args.platform) / "verilog" / "stdcell"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flavours = args.flavour or ["L", "SL"]

    # The RVT text is only renamed. A module the testbench models itself is left out, since two
    # definitions of one module are an error.
    module_block = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
    written = []
    for flavour in flavours:
        for name in KIT_FILES:
            path = source / name
            if not path.is_file():
                sys.exit(f"netlist_cells: {path} not found")
            text = path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            text = module_block.sub(lambda m: "" if m.group(1) in args.skip else m.group(0), text)
            target = out / f"{pathlib.Path(name).stem}_{flavour}.v"
            target.write_text(text)
            written.append(target)

    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"netlist_cells: {len(written)} model files in {out}")


if __name__ == "__main__":
    main()
