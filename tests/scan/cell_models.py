#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships behavioural models for RVT only. The LVT and SLVT cells share their
# logic, so each model is repeated under the other two names, without the
# primitives, which may be declared once.
FAMILIES = ("SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020", "AO_RVT_TT_201020",
            "OA_RVT_TT_201020")
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.S | re.M)
MODULE_NAME = re.compile(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py MODEL_DIR OUT")
    folder, out = Path(sys.argv[1]), Path(sys.argv[2])
    texts = []
    for family in FAMILIES:
        path = folder / f"asap7sc7p5t_{family}.v"
        if not path.is_file():
            sys.exit(f"cell_models.py: no {path}")
        texts.append(path.read_text())
    models = list(texts)
    for tag in ("L", "SL"):
        for text in texts:
            models.append(MODULE_NAME.sub(lambda m: m.group(1) + tag, PRIMITIVE.sub("", text)))
    out.write_text("\n".join(models))


if __name__ == "__main__":
    main()
