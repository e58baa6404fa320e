#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module\b.*?^endmodule\b", re.S | re.M)
INPUTS = re.compile(r"^\s*input\s+([^;]*);", re.M)
UDP_CALL = re.compile(r"^(\s*)(altos_\w+)\s*\(", re.M)
DIRECTIVE = re.compile(r"^\s*`(timescale|celldefine|endcelldefine|ifdef|else|define|endif)\b[^\n]*\n", re.M)


def tie_delayed(module):
    # the timing checks drive the delayed_ copies of the inputs, and
    # verilator drops them, so each copy is tied to its input
    ties = []
    for group in INPUTS.findall(module):
        for name in (part.strip() for part in group.split(",")):
            if re.search(rf"\bdelayed_{name}\b", module):
                ties.append(f"\tassign delayed_{name} = {name};\n")
    if not ties:
        return module
    body, end = module.rsplit("endmodule", 1)
    return body + "".join(ties) + "endmodule" + end


def convert(text):
    text = PRIMITIVE.sub("", text)
    text = SPECIFY.sub("", text)
    text = DIRECTIVE.sub("", text)
    text = MODULE.sub(lambda match: tie_delayed(match.group(0)), text)
    count = 0

    def name_call(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{match.group(2)} u_table{count} ("

    return UDP_CALL.sub(name_call, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    rvt = []
    for name in KIT_FILES:
        path = args.kit_dir / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        rvt.append(convert(path.read_text()))
    rvt = "\n".join(rvt)

    modules = re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", rvt, re.M)
    if len(modules) < 200:
        sys.exit(f"cell_models: only {len(modules)} cells found in {args.kit_dir}")

    flavours = [rvt]
    for tag in ("L", "SL"):
        flavours.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", rvt))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(flavours))
    print(f"cell_models: {len(modules)} cells in three flavours to {args.output}")


if __name__ == "__main__":
    main()
